#!/usr/bin/env bash
# Tile slew ECO in rounds: each round buffers the nets over the slew margin
# on the extraction of the round before (flow/tile/eco_slew.tcl), routes the
# changed nets with every other net held (flow/tile/eco_slew_route.tcl) and
# extracts the result. The last round's database and SPEF become
# 5_5_slew.odb and 5_5_slew.spef, which flow/tile/eco_slew_report.tcl reports.
#
# usage: flow/tile/eco_slew.sh ROUNDS THREADS

set -euo pipefail
rounds=$1
threads=$2
dir=build/tile
db=$dir/5_4_swap.odb
spef=$dir/5_3_eco.spef
for round in $(seq 1 "$rounds"); do
    export ECO_SLEW_IN=$db ECO_SLEW_SPEF=$spef ECO_SLEW_REPORTS=$dir/reports/eco_slew_$round
    export ECO_SLEW_PLACED=$dir/5_5_slew_${round}_placed.odb ECO_SLEW_OUT=$dir/5_5_slew_$round.odb
    echo "eco_slew: round $round on $db"
    openroad -exit -no_splash -threads "$threads" flow/tile/eco_slew.tcl > "$dir/logs/eco_slew_$round.log" 2>&1 \
        || { tail -20 "$dir/logs/eco_slew_$round.log"; exit 1; }
    grep -E "^eco_slew:" "$dir/logs/eco_slew_$round.log"
    openroad -exit -no_splash -threads "$threads" flow/tile/eco_slew_route.tcl > "$dir/logs/eco_slew_route_$round.log" 2>&1 \
        || { tail -20 "$dir/logs/eco_slew_route_$round.log"; exit 1; }
    grep -E "^(eco_slew|route):" "$dir/logs/eco_slew_route_$round.log"
    EXTRACT_DB=$ECO_SLEW_OUT EXTRACT_SPEF=$dir/5_5_slew_$round.spef \
        openroad -exit -no_splash flow/tile/extract.tcl > "$dir/logs/eco_slew_extract_$round.log" 2>&1 \
        || { tail -20 "$dir/logs/eco_slew_extract_$round.log"; exit 1; }
    db=$ECO_SLEW_OUT
    spef=$dir/5_5_slew_$round.spef
done
cp "$db" $dir/5_5_slew.odb
cp "$spef" $dir/5_5_slew.spef
export ECO_SLEW_OUT=$dir/5_5_slew.odb ECO_SLEW_SPEF=$dir/5_5_slew.spef
openroad -exit -no_splash -threads "$threads" flow/tile/eco_slew_report.tcl > "$dir/logs/eco_slew_report.log" 2>&1 \
    || { tail -20 "$dir/logs/eco_slew_report.log"; exit 1; }
grep -E "^eco_slew:" "$dir/logs/eco_slew_report.log"
