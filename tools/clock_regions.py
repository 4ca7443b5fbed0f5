"""Clock arrival of the cluster's register regions, by tap

python3 tools/clock_regions.py LAYOUT.def STA.tsv

Traces each top register's clock pin in the sign-off run's layout DEF back
through the clock buffers to its tap (clk_top_tap_N, clk_stage_tap_N), and
prints the count, mean, least and greatest arrival of each tap's registers
from the sign-off run's timing table (its 'sink' rows of clk). It fails when
a file is missing or ends inside its nets, when the table has no sink of
clk, when a register reaches no tap, or when a register under a tap has no
arrival in the table.
"""

import collections
import re
import statistics
import sys


def read_def(path):
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = "end"
                break
            if section != "nets":
                continue
            line = line.replace("\\", "")
            if line.lstrip().startswith("- "):
                net = line.split()[1]
                nets[net] = []
            if net is None:
                continue
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst != "PIN":
                    nets[net].append((inst, pin))
            if line.rstrip().endswith(";"):
                net = None
    if not nets:
        sys.exit(f"clock_regions: no nets in {path}")
    if section != "end":
        sys.exit(f"clock_regions: {path} ends inside its NETS section")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nets = read_def(sys.argv[1])
    driver = {}
    input_net = {}
    clocked = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                driver[net] = inst
            elif pin in ("A", "CLK"):
                input_net.setdefault(inst, net)
                if pin == "CLK":
                    clocked.add(inst)
    arrivals = {}
    with open(sys.argv[2]) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and fields[1] == "clk":
                arrivals[fields[2]] = float(fields[3])
    if not arrivals:
        sys.exit(f"clock_regions: no sink of clk in {sys.argv[2]}")
    taps = {}

    # follow the clock net up to its tap, remembering every net passed
    def tap_of(net):
        passed = []
        found = None
        while net is not None:
            if net in taps:
                found = taps[net]
                break
            inst = driver.get(net)
            if inst is None:
                break
            if re.match(r"clk_(top|stage)_tap_\d+$", inst):
                found = inst
                break
            passed.append(net)
            net = input_net.get(inst)
        for name in passed:
            taps[name] = found
        return found

    groups = collections.defaultdict(list)
    lost = []
    for pin, arrival in arrivals.items():
        inst = pin.rsplit("/", 1)[0]
        tap = tap_of(input_net.get(inst))
        if tap is None:
            lost.append(pin)
        else:
            groups[tap].append(arrival * 1000)
    if lost:
        sys.exit(f"clock_regions: {len(lost)} registers reach no tap, first {lost[0]}")

    # every register under a tap needs its arrival
    drivers = set(driver.values())
    unmeasured = sorted(f"{inst}/CLK" for inst in clocked if inst not in drivers and
                        f"{inst}/CLK" not in arrivals and tap_of(input_net.get(inst)) is not None)
    if unmeasured:
        sys.exit(f"clock_regions: {len(unmeasured)} registers under the taps have no arrival, first {unmeasured[0]}")
    for tap in sorted(groups):
        values = groups[tap]
        print(f"clock_regions: {tap} {len(values)} registers, mean {statistics.mean(values):.1f} ps, "
              f"{min(values):.1f} to {max(values):.1f} ps")


if __name__ == "__main__":
    main()
