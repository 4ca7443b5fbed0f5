#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level"""

import argparse
import glob
import os
import pathlib
import re
import shutil
import subprocess
import sys

NAME = "scan_shift"
TILE_CHAINS = 16
TOP_CHAINS = 8
TILES = 8
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:L|R|SL))\s", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
CELL_INSTANCE = re.compile(r"^(\s*\w+_ASAP7_75t_(?:L|R|SL)\s+)(\\\S+|\w+)(\s*\()", re.M)

# The clock-gate cell has a state table that read_liberty leaves out. Its
# latch is open while the clock is low, and SE forces the enable in shift.
GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"{NAME}: FAIL {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"{NAME}: {message}", flush=True)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{pathlib.Path(command[0]).name} did not finish in {timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} could not start: {error}")
    return result.returncode


def module_text(path, top):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "cluster"))
    parser.add_argument("--tile-netlist", default="build/signoff/tile/layout/final.v")
    parser.add_argument("--cluster-netlist", default="build/signoff/cluster/layout/final.v")
    parser.add_argument("--sram-models", default="tb/cells/fakeram*.sv")
    parser.add_argument("--bench", default="tests/scan/scan_tb.sv")
    parser.add_argument("--out", default="build/h_scripts/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # tools and inputs
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    lib_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    netlists = [arguments.tile_netlist]
    if arguments.level == "cluster":
        netlists.append(arguments.cluster_netlist)
    sram_models = sorted(glob.glob(arguments.sram_models))
    if not sram_models:
        fail(f"no SRAM models match {arguments.sram_models}")
    for path in netlists + [arguments.bench]:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    out = pathlib.Path(arguments.out) / arguments.level
    out.mkdir(parents=True, exist_ok=True)

    # expected chains from the scan flops of each level
    tile_body = module_text(arguments.tile_netlist, "abt_tile")
    tile_flops = len(SCAN_FLOP.findall(tile_body))
    groups = [("tile", TILE_CHAINS, tile_flops, range(0, TILE_CHAINS))]
    used_cells = set(INSTANCE.findall(tile_body))
    if arguments.level == "cluster":
        cluster_body = module_text(arguments.cluster_netlist, "abt_cluster")
        top_flops = len(SCAN_FLOP.findall(cluster_body))
        groups = [(f"u_tile{tile}", TILE_CHAINS, tile_flops, range(TILE_CHAINS * tile, TILE_CHAINS * (tile + 1)))
                  for tile in range(TILES)]
        groups.append(("top", TOP_CHAINS, top_flops, range(TILE_CHAINS * TILES, TILE_CHAINS * TILES + TOP_CHAINS)))
        used_cells |= set(INSTANCE.findall(cluster_body))
        step(f"{tile_flops} scan flops in abt_tile, {top_flops} in the top of abt_cluster")
    else:
        step(f"{tile_flops} scan flops in abt_tile")
    chains = sum(len(group[3]) for group in groups)

    # Cell models from the kit's Liberty, written afresh for each run
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in CELL_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"found {len(found)} Liberty files of {group} {vt} at SS in {lib_dir}")
            libraries += found
    cells = out / "cells.v"
    step(f"writing cell models from {len(libraries)} Liberty files")
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}" for path in libraries)
    if run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], out / "cells.log", arguments.timeout) != 0:
        fail(f"yosys could not read the Liberty, see {out / 'cells.log'}")
    modelled = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    for path in sram_models:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    modelled |= {"abt_tile", "abt_cluster"}

    # own models for the clock gates, empty ones for cells without pins
    extra = []
    for cell in sorted(used_cells - modelled):
        if cell.startswith("ICG"):
            extra.append(GATE_MODEL.format(name=cell))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model for cell {cell}")
    gates = out / "own_cells.v"
    gates.write_text("".join(extra))
    step(f"{len(extra)} own models ({', '.join(sorted(used_cells - modelled)) or 'none'})")

    # Verilator refuses an instance named like a net, which the flow's
    # buffer trees produce, so the bench reads copies with every cell
    # instance renamed.
    # Both levels' netlists may share a file name, so each copy is numbered.
    copies = []
    for index, path in enumerate(netlists):
        copy = out / f"netlist{index}_{pathlib.Path(path).name}"
        text = pathlib.Path(path).read_text()
        text = CELL_INSTANCE.sub(lambda match: f"{match.group(1)}{match.group(2)}_cell{match.group(3)}", text)
        copy.write_text(text)
        copies.append(str(copy))

    # Keep the tile a module of its own rather than inlining its eight
    # copies into the cluster.
    config = out / "scan.vlt"
    config.write_text('`verilator_config\nno_inline -module "abt_tile"\n')

    # build
    longest = max(-(-flops // count) for _, count, flops, _ in groups)
    cycles = 2 * longest + 64
    defines = ["+define+SCAN_CLUSTER"] if arguments.level == "cluster" else []
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
               "--top-module", "scan_tb", "--Mdir", str(build), "-o", "scan_tb"] + defines + \
              [str(config), str(cells), str(gates)] + sram_models + copies + [arguments.bench]
    step(f"building with verilator, {chains} chains")
    if run(command, out / "verilator.log", arguments.timeout) != 0:
        print("\n".join((out / "verilator.log").read_text().splitlines()[-20:]))
        fail(f"verilator could not build the bench, see {out / 'verilator.log'}")

    # shift
    trace = out / "trace.txt"
    step(f"shifting {cycles} cycles")
    status = run([str(build / "scan_tb"), f"+cycles={cycles}", f"+trace={trace}", f"+seed={arguments.seed}"],
                 out / "simulation.log", arguments.timeout)
    if status != 0 or "scan_tb: done" not in (out / "simulation.log").read_text():
        fail(f"the bench stopped (exit {status}), see {out / 'simulation.log'}")

    # read the bit streams
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(trace.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or re.search(r"[^0-9a-f]", fields[1] + fields[2]):
            fail(f"{trace} line {number} is not understood: {line[:60]}")
        scan_in = int(fields[1], 16)
        scan_out = int(fields[2], 16)
        for chain in range(chains):
            inputs[chain].append((scan_in >> chain) & 1)
            outputs[chain].append((scan_out >> chain) & 1)
    if len(inputs[0]) != cycles:
        fail(f"{trace} holds {len(inputs[0])} cycles, not {cycles}")

    # Find each chain's length as the delay at which scan_out repeats
    # scan_in, straight or inverted, over every cycle after the first bit
    # has arrived. A random pattern matches at one delay only.
    measured = {}
    for chain in range(chains):
        found = None
        for delay in range(1, cycles - 32):
            sent = inputs[chain][:cycles - delay]
            seen = outputs[chain][delay:]
            if seen == sent:
                found = (delay, False)
            elif seen == [1 - bit for bit in sent]:
                found = (delay, True)
            if found:
                break
        measured[chain] = found

    # Every SDFH inverts, so a chain of an odd number of flops inverts.
    misses = []
    summary = []
    for name, count, flops, members in groups:
        lengths = []
        for chain in members:
            found = measured[chain]
            if found is None:
                misses.append(f"scan_out[{chain}] ({name}) never repeats scan_in")
                continue
            length, inverted = found
            lengths.append(length)
            step(f"chain {chain} ({name}) {length} flops, {'inverted' if inverted else 'straight'}")
            if inverted != bool(length % 2):
                misses.append(f"chain {chain} ({name}) of {length} flops is {'inverted' if inverted else 'straight'}")
        if len(lengths) == count:
            if sum(lengths) != flops:
                misses.append(f"{name} chains hold {sum(lengths)} flops, the netlist {flops} scan flops")
            if max(lengths) - min(lengths) > 1:
                misses.append(f"{name} chains run from {min(lengths)} to {max(lengths)} flops")
            summary.append(f"{name} {count} chains of {min(lengths)} to {max(lengths)}")
        else:
            summary.append(f"{name} {len(lengths)} of {count} chains")

    figure = f"{arguments.level}: {sum(1 for found in measured.values() if found)} of {chains} chains flushed ({'; '.join(summary)})"
    if misses:
        for miss in misses:
            step(miss)
        print(f"{NAME}: FAIL {figure}", flush=True)
        sys.exit(1)
    print(f"{NAME}: PASS {figure}", flush=True)


if __name__ == "__main__":
    main()
