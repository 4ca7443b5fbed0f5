"""Scan input cones of the final netlists

python3 tools/scan_input_cone.py [--tile FILE] [--cluster FILE]

Follows each scan_in port of the tile and of the cluster through cells with
one input and one load (buffers and inverters) and passes only where every
port ends on exactly one pin: the SI pin of a scan flop, or at the cluster
also a tile's scan_in pin. An assign of one bit to another is followed like
a buffer and counts as a load. The check fails on a net that it cannot
follow: one named in any other assign (a bus, a concatenation or a
constant), or one that an assign drives besides its own driver. The func
mode's setup exception on the scan inputs rests on this.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
BIT = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?")


def fail(message):
    print(f"scan_input_cone: FAIL {message}")
    sys.exit(1)


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    loads = {}
    outputs = {}
    count = 0
    for cell, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        count += 1
        for pin, expression in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            # a bus is joined most significant bit first
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                connections = [(f"{pin}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits)]
            else:
                connections = [(pin, expression)]
            for pin_name, net in connections:
                if not net:
                    continue
                if pin_name in OUTPUT_PINS or cell == "abt_tile" and pin_name.startswith("scan_out"):
                    outputs[name] = net
                else:
                    loads.setdefault(net, []).append((cell, name, pin_name))
    if count == 0:
        fail(f"no instances in {top} of {path}")

    # assigns
    buses = set()
    for names in re.findall(r"\b(?:input|output|inout|wire)\s*\[[^\]]*\]\s*([^;]*);", body):
        buses.update(name.strip() for name in names.split(","))
    driven = {}
    opaque = {}
    for left, right in re.findall(r"\n\s*assign\s+([^;]*?)\s*=\s*([^;]*?)\s*;", body):
        statement = f"assign {left} = {right}"
        if all(BIT.fullmatch(side) and side not in buses for side in (left, right)):
            loads.setdefault(right, []).append(("assign", statement, "="))
            outputs[statement] = left
            driven[left] = statement
            continue
        for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*", f"{left} {right}"):
            opaque.setdefault(word, statement)
    return loads, outputs, driven, opaque


def port_names(loads):
    found = {}
    for net in loads:
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            found[int(match.group(1))] = net
    return found


def check(level, path, top, width, endpoints):
    loads, outputs, driven, opaque = read_netlist(path, top)
    ports = port_names(loads)
    if sorted(ports) != list(range(width)):
        fail(f"{level}: found scan_in bits {sorted(ports)[:4]}... ({len(ports)}), not 0 to {width - 1}")
    ends = {}
    for index in range(width):
        net = ports[index]
        cell = None
        for _ in range(64):
            # Fail on a net that an assign drives besides its own driver,
            # because the loads of the assign's source are then its loads too.
            base = re.sub(r"\s*\[\d+\]$", "", net)
            if base in opaque or cell != "assign" and net in driven:
                statement = opaque.get(base) or driven[net]
                fail(f"{level}: scan_in[{index}] cannot be followed through {statement} on net {net}")
            reached = loads.get(net, [])
            statements = [name for cell, name, _ in reached if cell == "assign"]
            if len(reached) > 1 and statements:
                fail(f"{level}: scan_in[{index}] reaches {len(reached)} loads on net {net}, among them {statements[0]}")
            if len(reached) != 1:
                fail(f"{level}: scan_in[{index}] reaches {len(reached)} pins on net {net}")
            cell, name, pin = reached[0]
            if (PASS_THROUGH.match(cell) or cell == "assign") and name in outputs:
                net = outputs[name]
                continue
            if not endpoints(cell, pin):
                fail(f"{level}: scan_in[{index}] ends on {cell} {name}/{pin}")
            ends[index] = f"{name}/{pin}"
            break
        else:
            fail(f"{level}: scan_in[{index}] runs through more than 64 cells")
    if len(set(ends.values())) != width:
        fail(f"{level}: two scan inputs end on one pin")
    print(f"scan_input_cone: {level}: each of {width} scan inputs reaches one chain head through buffers only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/tile/layout/final.v")
    parser.add_argument("--cluster", default="build/signoff/cluster/layout/final.v")
    arguments = parser.parse_args()

    print(f"scan_input_cone: tile {arguments.tile}, cluster {arguments.cluster}")
    check("tile", arguments.tile, "abt_tile", 16,
          lambda cell, pin: cell.startswith("SDFH") and pin == "SI")
    check("cluster", arguments.cluster, "abt_cluster", 136,
          lambda cell, pin: cell.startswith("SDFH") and pin == "SI"
          or cell == "abt_tile" and re.fullmatch(r"scan_in\[\d+\]", pin) is not None)
    print("scan_input_cone: PASS every scan input of both levels reaches only a chain head")


if __name__ == "__main__":
    main()
