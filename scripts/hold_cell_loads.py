"""Count what the hold stage's delay cells drive in a routed cluster netlist.

Reads a netlist written by write_verilog (such as 6_final.v), takes each delay cell whose name
starts with the prefix (hold_eco, the hold stage's), and counts the input pins on its output net
by the top-level unit they sit in: SRAM pins, tile pins, another delay cell, or the unit's name.
It reports only; it judges nothing.

    python3 scripts/hold_cell_loads.py build/cdr_cluster/6_final.v [--prefix hold_eco]
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN"}


def group(instance):
    name = instance.replace("\\", "")
    if name.startswith("hold"):
        return "another delay cell"
    if ".u_sram." in name:
        return "SRAM pins"
    if name.startswith("g_lane"):
        return "tile pins"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold_eco")
    args = parser.parse_args()
    text = open(args.netlist).read()
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        for pin, nets in PIN.findall(body):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if name.startswith(args.prefix) and master.startswith("HB") and pin == "Y":
                    drivers[name] = net
                elif pin not in OUTPUTS:
                    loads[net].append(name)
    if not drivers:
        sys.exit(f"no delay cell named {args.prefix}* in {args.netlist}")
    counts = collections.Counter(group(load) for net in drivers.values() for load in loads.get(net, []))
    print(f"{len(drivers)} delay cells named {args.prefix}*, {sum(counts.values())} input pins on their outputs")
    for name, count in counts.most_common():
        print(f"  {name:24s} {count:5d}")


if __name__ == "__main__":
    main()
