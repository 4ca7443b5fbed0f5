#!/usr/bin/env bash
# Input cases of the check scripts

set -euo pipefail

if ! command -v python3 > /dev/null; then
    echo "run_cases: FAIL python3 is not installed"
    exit 1
fi
cd "$(dirname "${BASH_SOURCE[0]}")/.."

cases=tests/cases
scripts=(clock_regions ir_map bumps slvt_share scan_input_cone fourstate scan_shift gds_image)
tcl_scripts=(flat_timing)
case_timeout=60
count=0
misses=()
wrong=()
declare -A used

stop() {
    echo "run_cases: FAIL $*"
    exit 1
}

# programs, scripts and case folders
for program in klayout yosys iverilog vvp verilator sta; do
    command -v "$program" > /dev/null || stop "$program is not installed"
done
python=$(python3 -c 'import sys; print(sys.executable)')
for script in "${scripts[@]}"; do
    [ -f "tools/$script.py" ] || stop "tools/$script.py is missing"
    [ -d "$cases/$script" ] || stop "$cases/$script is missing"
    [ -n "$(ls -A "$cases/$script")" ] || stop "$cases/$script holds no case"
done
for script in "${tcl_scripts[@]}"; do
    [ -f "tools/$script.tcl" ] || stop "tools/$script.tcl is missing"
    [ -d "$cases/$script" ] || stop "$cases/$script is missing"
done
for folder in "$cases"/*/; do
    folder=${folder%/}
    [[ " ${scripts[*]} ${tcl_scripts[*]} " == *" ${folder##*/} "* ]] || stop "$folder belongs to no script"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set, so the flat timing cases have no Liberty"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir "$scratch/bin" "$scratch/home" "$scratch/empty_kit"
echo "run_cases: python $python, scratch $scratch"

# Run one case of $tool. The outcome is fail, pass or miss, where a miss is
# a bad input that the script is known to pass. The fragment must appear in
# the case's output in every outcome.
run_case() {
    local outcome=$1 name=$2 fragment=$3
    shift 3
    local log="$scratch/$tool.$name.log"
    local status=0 found=yes word

    for word in "$@"; do
        word=${word#*=}
        if [[ $word == $cases/* && -f $word ]]; then
            used[$word]=1
        fi
    done

    timeout "$case_timeout" "$@" > "$log" 2>&1 || status=$?
    grep -qF -- "$fragment" "$log" || found=no

    if [ "$status" -eq 124 ]; then
        wrong+=("$tool/$name")
        echo "run_cases: $tool/$name did not finish in $case_timeout s"
    elif [ "$outcome" = miss ] && [ "$status" -eq 0 ] && [ "$found" = yes ]; then
        misses+=("$tool/$name")
        echo "run_cases: $tool/$name MISS, exit 0 on a bad input (known)"
    elif [ "$outcome" = miss ] && [ "$status" -ne 0 ]; then
        wrong+=("$tool/$name")
        echo "run_cases: $tool/$name now fails (exit $status), so list it as a failing case"
    elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && [ "$found" = yes ]; then
        count=$((count + 1))
        echo "run_cases: $tool/$name fails as it must (exit $status)"
    elif [ "$outcome" = pass ] && [ "$status" -eq 0 ] && [ "$found" = yes ]; then
        count=$((count + 1))
        echo "run_cases: $tool/$name passes (exit 0)"
    else
        wrong+=("$tool/$name")
        echo "run_cases: $tool/$name expected $outcome with '$fragment', got exit $status and these last lines:"
        tail -n 5 "$log" | sed 's/^/    /'
    fi
}

# clock regions
tool=clock_regions
folder=$cases/$tool
run_case pass layout "clk_top_tap_0 2 registers" "$python" tools/$tool.py "$folder/layout.def" "$folder/timing.tsv"
run_case fail no_nets "no nets in" "$python" tools/$tool.py "$folder/no_nets.def" "$folder/timing.tsv"
run_case fail truncated "ends inside its NETS section" "$python" tools/$tool.py "$folder/truncated.def" "$folder/timing.tsv"
run_case fail no_tap "first u_top_regs.run_q" "$python" tools/$tool.py "$folder/no_tap.def" "$folder/timing.tsv"
run_case fail no_sinks "no sink of clk" "$python" tools/$tool.py "$folder/layout.def" "$folder/no_sinks.tsv"
run_case fail bad_arrival "ValueError" "$python" tools/$tool.py "$folder/layout.def" "$folder/bad_arrival.tsv"
run_case fail short_row "IndexError" "$python" tools/$tool.py "$folder/layout.def" "$folder/short_row.tsv"
run_case fail missing "FileNotFoundError" "$python" tools/$tool.py "$folder/layout.def" "$scratch/absent.tsv"
run_case fail no_end_nets "ends inside its NETS section" "$python" tools/$tool.py "$folder/no_end_nets.def" "$folder/timing.tsv"
run_case fail cut_table "registers under the taps have no arrival" "$python" tools/$tool.py "$folder/layout.def" "$folder/cut_table.tsv"

# IR map
tool=ir_map
folder=$cases/$tool
run_case pass voltage "ir_map: wrote" "$python" tools/$tool.py "$folder/voltage.csv" --supply 0.63 --layer M1 --out "$scratch/map.png"
run_case fail no_supply "so --supply is needed" "$python" tools/$tool.py "$folder/voltage.csv" --out "$scratch/map.png"
run_case fail no_layer "no points on M9" "$python" tools/$tool.py "$folder/voltage.csv" --supply 0.63 --layer M9 --out "$scratch/map.png"
run_case fail no_xy "has no x, y and drop or voltage columns" "$python" tools/$tool.py "$folder/no_xy.csv" --supply 0.63 --out "$scratch/map.png"
run_case fail header_only "no points on any layer" "$python" tools/$tool.py "$folder/header_only.csv" --supply 0.63 --out "$scratch/map.png"
run_case fail truncated "TypeError" "$python" tools/$tool.py "$folder/truncated.csv" --supply 0.63 --out "$scratch/map.png"
run_case fail bad_value "could not convert string to float" "$python" tools/$tool.py "$folder/bad_value.csv" --supply 0.63 --out "$scratch/map.png"
run_case fail nan_voltage "NaN" "$python" tools/$tool.py "$folder/nan_voltage.csv" --supply 0.63 --out "$scratch/map.png"
run_case fail missing "FileNotFoundError" "$python" tools/$tool.py "$scratch/absent.csv" --supply 0.63 --out "$scratch/map.png"

# bump map
tool=bumps
folder=$cases/$tool
run_case pass straps "bumps: wrote" "$python" tools/$tool.py --straps "$folder/straps.csv" --out "$scratch/bumps"
run_case fail no_die "has no die line" "$python" tools/$tool.py --straps "$folder/no_die.csv" --out "$scratch/bumps"
run_case fail no_vss "has no VSS straps" "$python" tools/$tool.py --straps "$folder/no_vss.csv" --out "$scratch/bumps"
run_case fail one_strap "covers 1 whole VDD straps" "$python" tools/$tool.py --straps "$folder/one_strap.csv" --out "$scratch/bumps"
run_case fail truncated "TypeError" "$python" tools/$tool.py --straps "$folder/truncated.csv" --out "$scratch/bumps"
run_case fail missing "FileNotFoundError" "$python" tools/$tool.py --straps "$scratch/absent.csv" --out "$scratch/bumps"

# SLVT share
tool=slvt_share
folder=$cases/$tool
run_case pass tile "PASS SLVT share tile 30.0%, cluster 25.0%" "$python" tools/$tool.py --tile "$folder/tile.v" --cluster "$folder/cluster.v"
run_case fail over_limit "FAIL SLVT share tile 40.0%" "$python" tools/$tool.py --tile "$folder/over_limit.v" --cluster "$folder/cluster.v"
run_case fail unknown_cell "cell abt_half_adder is neither" "$python" tools/$tool.py --tile "$folder/unknown_cell.v" --cluster "$folder/cluster.v"
run_case fail unparsed "of abt_tile is not understood" "$python" tools/$tool.py --tile "$folder/unparsed.v" --cluster "$folder/cluster.v"
run_case fail truncated "has no module abt_tile" "$python" tools/$tool.py --tile "$folder/truncated.v" --cluster "$folder/cluster.v"
run_case fail seven_tiles "holds 7 abt_tile instances, not 8" "$python" tools/$tool.py --tile "$folder/tile.v" --cluster "$folder/seven_tiles.v"
run_case fail missing "FAIL cannot read" "$python" tools/$tool.py --tile "$folder/tile.v" --cluster "$scratch/absent.v"

# scan input cones
tool=scan_input_cone
folder=$cases/$tool
run_case pass tile "scan_input_cone: PASS" "$python" tools/$tool.py --tile "$folder/tile.v" --cluster "$folder/cluster.v"
run_case fail second_load "scan_in[3] reaches 2 pins" "$python" tools/$tool.py --tile "$folder/second_load.v" --cluster "$folder/cluster.v"
run_case fail wrong_end "scan_in[5] ends on DFFHQNx1" "$python" tools/$tool.py --tile "$folder/wrong_end.v" --cluster "$folder/cluster.v"
run_case fail open_input "tile: found scan_in bits" "$python" tools/$tool.py --tile "$folder/open_input.v" --cluster "$folder/cluster.v"
run_case fail truncated "no module abt_tile" "$python" tools/$tool.py --tile "$folder/truncated.v" --cluster "$folder/cluster.v"
run_case fail seven_tiles "cluster: found scan_in bits" "$python" tools/$tool.py --tile "$folder/tile.v" --cluster "$folder/seven_tiles.v"
run_case fail missing "FAIL cannot read" "$python" tools/$tool.py --tile "$folder/tile.v" --cluster "$scratch/absent.v"
run_case fail assign_load "among them assign scan_tap = scan_in[3]" "$python" tools/$tool.py --tile "$folder/assign_load.v" --cluster "$folder/cluster.v"

# four-state simulation, stopped before the simulation itself
tool=fourstate
folder=$cases/$tool
run_case fail no_tools "yosys is not installed" env PATH="$scratch/bin" "$python" tools/$tool.py --out "$scratch/$tool"
run_case fail no_top "cannot read the RTL list" "$python" tools/$tool.py --design "$folder/no_top.json" --out "$scratch/$tool"
run_case fail truncated "cannot read the RTL list" "$python" tools/$tool.py --design "$folder/truncated.json" --out "$scratch/$tool"
run_case fail missing_source "missing rtl/abt_reset_filter.sv" "$python" tools/$tool.py --design "$folder/missing_source.json" --out "$scratch/$tool"
run_case fail two_modules "holds 2 modules, expected one" "$python" tools/$tool.py --models "$folder/two_modules.sv" --out "$scratch/$tool"
run_case fail no_models "no cell models match" "$python" tools/$tool.py --models "$scratch/cells/*.sv" --out "$scratch/$tool"
run_case fail timeout "yosys did not finish in 0 s" "$python" tools/$tool.py --timeout 0 --out "$scratch/$tool"

# Scan shift, stopped before the build. Empty Liberty files take the
# script as far as its first yosys call, which the zero time-out stops.
tool=scan_shift
folder=$cases/$tool
kit=$scratch/kit
mkdir -p "$kit/platforms/asap7/lib/NLDM"
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        touch "$kit/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_0.lib"
    done
done
run_case fail no_tools "yosys is not installed" env PATH="$scratch/bin" FLOW_HOME="$kit" "$python" tools/$tool.py tile --tile-netlist "$folder/tile.v" --out "$scratch/scan"
run_case fail no_flow_home "FLOW_HOME is not set" env -u FLOW_HOME "$python" tools/$tool.py tile --tile-netlist "$folder/tile.v" --out "$scratch/scan"
run_case fail missing "missing $scratch/absent.v" env FLOW_HOME="$kit" "$python" tools/$tool.py tile --tile-netlist "$scratch/absent.v" --out "$scratch/scan"
run_case fail missing_cluster "missing $scratch/absent.v" env FLOW_HOME="$kit" "$python" tools/$tool.py cluster --tile-netlist "$folder/tile.v" --cluster-netlist "$scratch/absent.v" --out "$scratch/scan"
run_case fail no_sram_models "no SRAM models match" env FLOW_HOME="$kit" "$python" tools/$tool.py tile --tile-netlist "$folder/tile.v" --sram-models "$scratch/cells/*.sv" --out "$scratch/scan"
run_case fail truncated "has no module abt_tile" env FLOW_HOME="$kit" "$python" tools/$tool.py tile --tile-netlist "$folder/truncated.v" --out "$scratch/scan"
run_case fail no_liberty "found 0 Liberty files of AO LVT at SS" env FLOW_HOME="$scratch/empty_kit" "$python" tools/$tool.py tile --tile-netlist "$folder/tile.v" --out "$scratch/scan"
run_case fail timeout "yosys did not finish in 0 s" env FLOW_HOME="$kit" "$python" tools/$tool.py tile --tile-netlist "$folder/tile.v" --timeout 0 --out "$scratch/scan"

# GDS picture, with a scratch home so that KLayout writes no settings
tool=gds_image
folder=$cases/$tool
klayout=(env HOME="$scratch/home" klayout -b -r tools/$tool.py)
run_case pass metal "gds_image: wrote" "${klayout[@]}" -rd gds="$folder/metal.gds.txt" -rd out="$scratch/metal.png"
run_case fail no_metal "no metal layer of the ASAP7 map" "${klayout[@]}" -rd gds="$folder/no_metal.gds.txt" -rd out="$scratch/metal.png"
run_case fail truncated "Unexpected end of file" "${klayout[@]}" -rd gds="$folder/truncated.gds.txt" -rd out="$scratch/metal.png"
run_case fail unknown_layer "no layer named M10" "${klayout[@]}" -rd gds="$folder/metal.gds.txt" -rd out="$scratch/metal.png" -rd layers=M10
run_case fail absent_layer "no metal layer of the ASAP7 map" "${klayout[@]}" -rd gds="$folder/metal.gds.txt" -rd out="$scratch/metal.png" -rd layers=M9
run_case fail boundary_only "no shape on any metal layer drawn" "${klayout[@]}" -rd gds="$folder/boundary_only.gds.txt" -rd out="$scratch/metal.png"

# Flat timing on a small cluster of eight one-register tiles, whose
# registers are clocked later than the top's one register. The port
# budgets must count from the top's register.
tool=flat_timing
folder=$cases/$tool
flat=(timeout 120 sta -threads 1 -no_init -no_splash -exit tools/$tool.tcl)
flat_case() {
    local outcome=$1 name=$2 fragment=$3 cluster=$4 sdc=$5
    shift 5
    run_case "$outcome" "$name" "$fragment" env FLAT_MODE=shift TILE_NETLIST="$folder/tile.v" \
        CLUSTER_NETLIST="$cluster" TILE_SPEF="$folder/tile.spef" CLUSTER_SPEF="$folder/cluster.spef" \
        FLAT_SDC="$sdc" "$@" "${flat[@]}"
}
flat_case pass references "clk port reference t/CLK at 53.3 ps, nearest the mean 53.3 ps of 1 top registers (137.4 ps over all 9)" \
    "$folder/cluster.v" "$folder/two_references.sdc"
flat_case fail hold_miss "FAIL shift SS final: setup WNS 378.0 ps TNS 0.0 ps, hold WNS -38.6 ps" \
    "$folder/cluster.v" "$folder/hold_miss.sdc"
flat_case fail one_reference "expected two at_mean_arrival references" "$folder/cluster.v" "$folder/one_reference.sdc"
flat_case fail no_top_register "no register of the top has an arrival of clk" \
    "$folder/no_top_register.v" "$folder/two_references.sdc"
flat_case fail missing "missing $scratch/absent.spef" "$folder/cluster.v" "$folder/two_references.sdc" \
    TILE_SPEF="$scratch/absent.spef"
run_case fail no_flow_home "FLOW_HOME is not set" env -u FLOW_HOME FLAT_MODE=shift TILE_NETLIST="$folder/tile.v" \
    CLUSTER_NETLIST="$folder/cluster.v" TILE_SPEF="$folder/tile.spef" CLUSTER_SPEF="$folder/cluster.spef" \
    FLAT_SDC="$folder/two_references.sdc" "${flat[@]}"
flat_case pass placed "flat_timing: PASS shift SS placed" "$folder/cluster.v" "$folder/two_references.sdc" FLAT_STAGE=placed

# every case file must be read by a case
for file in "$cases"/*/*; do
    if [ -z "${used[$file]:-}" ]; then
        wrong+=("$file")
        echo "run_cases: $file is read by no case"
    fi
done

echo "run_cases: $count cases as expected, ${#misses[@]} known misses (${misses[*]})"
if [ "${#wrong[@]}" -ne 0 ]; then
    stop "${#wrong[@]} wrong: ${wrong[*]}"
fi
echo "run_cases: PASS"
