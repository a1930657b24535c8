#!/usr/bin/env python3
"""Hold a placed or routed level to its floorplan and scan targets.

    python3 scripts/check_floorplan.py --level cdr_tile build/cdr_tile/3_place.odb

Exit status 0 when every item holds, 1 on any miss or on an input that can't be read.
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# floorplan and scan targets
TARGETS = {
    "cdr_tile": {
        "utilization": 0.58,
        "aspect_ratio": (1.6, 2.5),
        "scan_chains": 8,
        "symbol_bands": 64,
        "sides": [
            (r"dsp_.*|pi_code\[.*", "west"),
            (r"(bus|ring|mon)_in_.*|scan_in\[.*", "south"),
            (r"(bus|ring|mon)_out_.*|scan_out\[.*", "north"),
            (r"clk_core|rst_core_n|scan_en|test_mode", "east"),
        ],
        "west_layers": {"M4", "M6"},
        "bus_layers": {"M5"},
        "east_end": r"(ring|mon)_(in|out)_.*|scan_(in|out)\[.*",
        "mid_height": r"clk_core|rst_core_n|scan_en|test_mode",
        "twins": r"(bus|ring|mon)_out_.*|scan_out\[.*",
        "macros": {},
        "unscanned": None,
        "sync_first_stage": None,
    },
    "cdr_cluster": {
        "utilization": None,
        "aspect_ratio": None,
        "scan_chains": 10,
        "symbol_bands": None,
        "sides": [
            (r"dsp_.*|pi_code\[.*", "west"),
            (r"bus_in_.*", "south"),
            (r"bus_out_.*", "north"),
            (r"clk_core|clk_ring|rst_core_n|rst_ring_n|ring_.*|scan_.*|test_mode", "east"),
        ],
        "west_layers": None,
        "bus_layers": None,
        "east_end": None,
        "mid_height": r"clk_core",
        "twins": r"bus_out_.*",
        "macros": {"fakeram7_256x32": {"R0"}, "cdr_tile": {"R0"}},
        "tile_channel_um": 10.0,
        "unscanned": r".*reset_sync.*",
        "sync_first_stage": r".*_sync\.stage1.*",
    },
}

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, good, detail=""):
        print(f"{'PASS' if good else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if not good:
            self.misses += 1

    def fatal(self, message):
        print(f"FAIL  {message}")
        self.misses += 1
        finish(self)


def finish(report):
    print(f"check_floorplan: {'FAIL' if report.misses else 'PASS'} ({report.misses} misses)")
    sys.stdout.flush()
    os._exit(1 if report.misses else 0)


def read_settings(path):
    """The `set NAME VALUE` lines of a flow settings file, array elements as NAME(KEY)."""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            settings[match[1]] = match[2].strip("{}\"")
    return settings


def side_of(box, die):
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides


def pin_shapes(bterm):
    return [(box, box.getTechLayer().getName()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driven_net(inst):
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return outputs[0] if len(outputs) == 1 else None


def reach(net, pin_pattern):
    """Pins matching pin_pattern and output ports reached from net through buffers and inverters."""
    found, ports, seen = [], [], set()
    queue = deque([net])
    while queue:
        net = queue.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in sinks(net):
            inst = iterm.getInst()
            if re.fullmatch(pin_pattern, iterm.getMTerm().getName()):
                found.append(iterm)
            elif PASS_THROUGH.match(inst.getMaster().getName()) and driven_net(inst):
                queue.append(driven_net(inst))
    return found, ports


def check_settings(report, target, settings):
    if target["utilization"] is not None:
        value = settings.get("core_utilization")
        report.item("settings: core utilization", value is not None and abs(float(value) - target["utilization"]) < 1e-6,
                    f"flow {value}, target {target['utilization']}")
    value = settings.get("scan_chains")
    report.item("settings: scan chains", value == str(target["scan_chains"]),
                f"flow {value}, target {target['scan_chains']}")


def check_outline(report, target, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    print(f"      die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")
    if target["aspect_ratio"]:
        low, high = target["aspect_ratio"]
        ratio = core.dy() / core.dx()
        report.item("outline: aspect ratio", low <= ratio <= high, f"{ratio:.3f}, target {low} to {high}")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.item("placement: every instance placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")

    if target["utilization"] is None:
        return
    blocked = sum(area(inst.getBBox()) for inst in macros)
    blocked += sum(area(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft())
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    utilization = used / (core.area() - blocked)

    # before the tree the utilization must leave room for the flow's growth allowance, since a
    # tile already at the target would end above it
    growth = float(settings.get("growth_allowance", "nan"))
    goal = target["utilization"]
    if has_clock_tree(block):
        low, high, stage = goal - 0.02, goal + 0.02, "after the clock tree"
    else:
        low, high, stage = goal / growth - 0.01, goal, "before the clock tree"
    report.item("outline: core utilization", low <= utilization <= high,
                f"{100 * utilization:.2f}% {stage}, window {100 * low:.2f}% to {100 * high:.2f}%")


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def has_clock_tree(block):
    """Whether the clock port drives anything but register clock pins and clock gates."""
    bterm = block.findBTerm("clk_core")
    if bterm is None or bterm.getNet() is None:
        return False
    for iterm in sinks(bterm.getNet()):
        name = iterm.getInst().getMaster().getName()
        if not (FLOP.match(name) or name.startswith("ICG") or iterm.getInst().getMaster().isBlock()):
            return True
    return False


def check_keepouts(report, block):
    core = block.getCoreArea()
    outside, overlaps = [], []
    fences = [(blockage.getBBox(), "blockage") for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            halo = inst.getTransformedHalo() if inst.getHalo() else None
            fences.append((halo or inst.getBBox(), inst.getName()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        if not inside:
            outside.append(inst.getName())
        for fence, owner in fences:
            if box.xMin() < fence.xMax() and fence.xMin() < box.xMax() and box.yMin() < fence.yMax() and fence.yMin() < box.yMax():
                overlaps.append(f"{inst.getName()} in {owner}")
    report.item("keep-outs: cells inside the core", not outside, f"{len(outside)} outside {outside[:5]}")
    report.item("keep-outs: no cell on a blockage or macro halo", not overlaps, f"{len(overlaps)} overlaps {overlaps[:5]}")


def check_pins(report, target, block, top_layer):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    shapes = {name: pin_shapes(bterm) for name, bterm in bterms.items()}

    unplaced = sorted(name for name, found in shapes.items() if not found)
    report.item("pins: every port has a shape", not unplaced, f"{len(unplaced)} without {unplaced[:5]}")

    for pattern, side in target["sides"]:
        names = [name for name in bterms if re.fullmatch(pattern, name)]
        wrong = [name for name in names if shapes[name] and any(side not in side_of(box, die) for box, _ in shapes[name])]
        report.item(f"pins: {pattern} on the {side} edge", names and not wrong,
                    f"{len(names)} ports, {len(wrong)} elsewhere {wrong[:5]}")

    high = [name for name, found in shapes.items() if any(level(block, layer) > level(block, top_layer) for _, layer in found)]
    report.item(f"pins: no shape above {top_layer}", not high, f"{high[:5]}")

    if target["west_layers"]:
        wrong = [name for name in bterms if name.startswith("dsp_") and any(layer not in target["west_layers"] for _, layer in shapes[name])]
        report.item("pins: dsp inputs on " + " and ".join(sorted(target["west_layers"])), not wrong, f"{wrong[:5]}")
    if target["bus_layers"]:
        wrong = [name for name in bterms if name.startswith("bus_") and any(layer not in target["bus_layers"] for _, layer in shapes[name])]
        report.item("pins: bus on " + " and ".join(sorted(target["bus_layers"])), not wrong, f"{wrong[:5]}")

    # north outputs continue the south inputs of the tile above
    outputs = [name for name in bterms if re.fullmatch(target["twins"], name)]
    unmatched = []
    for name in outputs:
        twin = name.replace("_out", "_in", 1)
        if twin not in shapes or not shapes[twin] or not shapes[name]:
            unmatched.append(f"{name} has no placed twin")
            continue
        x_out = x_center(shapes[name][0][0])
        x_in = x_center(shapes[twin][0][0])
        if x_out != x_in:
            unmatched.append(f"{name} {(x_out - x_in) / dbu:+.3f} um")
    report.item("pins: outputs at the x of their input twins", outputs and not unmatched,
                f"{len(outputs)} outputs, {len(unmatched)} off {unmatched[:5]}")

    if target["east_end"]:
        middle = (die.xMin() + die.xMax()) / 2
        west = [name for name in bterms if re.fullmatch(target["east_end"], name) and shapes[name] and x_center(shapes[name][0][0]) < middle]
        report.item("pins: ring, monitor and scan in the east half", not west, f"{west[:5]}")

    if target["mid_height"]:
        low = die.yMin() + 0.4 * die.dy()
        high = die.yMin() + 0.6 * die.dy()
        far = [name for name in bterms if re.fullmatch(target["mid_height"], name) and shapes[name]
               and not low <= y_center(shapes[name][0][0]) <= high]
        report.item("pins: clock and controls at mid-height", not far, f"{far[:5]}")

    if target["symbol_bands"]:
        core = block.getCoreArea()
        bands = target["symbol_bands"]
        pitch = core.dy() / bands
        lanes = {"dsp_sample": 8, "dsp_decision": 2}
        off = []
        for name, found in shapes.items():
            match = re.fullmatch(r"(dsp_sample|dsp_decision)\[(\d+)\]", name)
            if not match or not found:
                continue
            symbol = int(match[2]) // lanes[match[1]]
            y = y_center(found[0][0])
            # pins are spread over the die height, which can exceed the rows by one row at each end
            slack = row_height(block)
            if not core.yMin() + symbol * pitch - slack <= y <= core.yMin() + (symbol + 1) * pitch + slack:
                off.append(f"{name} in band {int((y - core.yMin()) // pitch)}")
        report.item("pins: each symbol's dsp inputs in its band", not off, f"{len(off)} off {off[:5]}")

        middle = core.yMin() + bands // 2 * pitch
        far = [name for name in bterms if name.startswith("pi_code") and shapes[name]
               and abs(y_center(shapes[name][0][0]) - middle) > pitch]
        report.item("pins: pi_code between symbols 31 and 32", not far, f"{far[:5]}")


def row_height(block):
    rows = block.getRows()
    return rows[0].getSite().getHeight() if rows else 0


def x_center(box):
    return (box.xMin() + box.xMax()) / 2


def y_center(box):
    return (box.yMin() + box.yMax()) / 2


def level(block, name):
    layer = block.getTech().findLayer(name)
    return layer.getRoutingLevel() if layer else 99


def check_macros(report, target, block):
    wanted = target["macros"]
    seen = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        seen.setdefault(master.getName(), []).append(inst)
        allowed = wanted.get(master.getName())
        report.item(f"macros: {inst.getName()} orientation", allowed is not None and inst.getOrient() in allowed,
                    f"{inst.getOrient()}, allowed {sorted(allowed) if allowed else 'none'}")
    for name in wanted:
        report.item(f"macros: {name} present", name in seen, f"{len(seen.get(name, []))} instances")
    if not wanted:
        report.item("macros: none at this level", not seen, f"{sorted(seen)}")

    tiles = sorted(seen.get("cdr_tile", []), key=lambda inst: inst.getBBox().yMin())
    if tiles:
        dbu = block.getDbUnitsPerMicron()
        gaps = [(upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu for lower, upper in zip(tiles, tiles[1:])]
        wide = [f"{gap:.2f}" for gap in gaps if gap < 0 or gap > target["tile_channel_um"]]
        report.item(f"macros: tile channels within {target['tile_channel_um']} um", not wide, f"{wide}")
        column = {inst.getBBox().xMin() for inst in tiles}
        report.item("macros: tiles in one column", len(column) == 1, f"{len(column)} x positions")


def check_scan(report, target, block):
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    scan_in = sorted((name for name in bterms if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda name: int(name[8:-1]))
    report.item("scan: chain count", len(scan_in) == target["scan_chains"], f"{len(scan_in)} scan_in ports, target {target['scan_chains']}")

    # every scan enable pin hangs on scan_en
    enable = bterms.get("scan_en")
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        enabled = {iterm.getInst().getName() for iterm in reach(enable.getNet(), r"SE|scan_en")[0]}
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    loose = [inst.getName() for inst in scan_flops if inst.getName() not in enabled]
    report.item("scan: every SE on scan_en", enable is not None and not loose, f"{len(loose)} loose {loose[:5]}")

    stitched = set()
    lengths = []
    for name in scan_in:
        chain, problem = trace(block, bterms[name], name.replace("_in", "_out"))
        # a chain that ends on a synchronizer's first stage would shift into it from another domain
        if problem is None and chain and target["sync_first_stage"] and re.fullmatch(target["sync_first_stage"], chain[-1]):
            problem = f"ends on the synchronizer stage {chain[-1]}"
        stitched.update(chain)
        lengths.append(len(chain))
        report.item(f"scan: chain {name[8:-1]}", problem is None, f"{len(chain)} flops{'  ' + problem if problem else ''}")
    if lengths:
        print(f"      chain lengths {lengths}")
    report.item("scan: no flop on two chains", sum(lengths) == len(stitched), f"{sum(lengths) - len(stitched)} repeated")

    exempt = target["unscanned"]
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    off = [inst.getName() for inst in flops if inst.getName() not in stitched and not (exempt and re.fullmatch(exempt, inst.getName()))]
    report.item("scan: every flop on a chain", flops and not off, f"{len(flops)} flops, {len(off)} off the chains {off[:5]}")
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())
             and not (exempt and re.fullmatch(exempt, inst.getName()))]
    report.item("scan: no plain flop outside the reset synchronizers", not plain, f"{plain[:5]}")


def trace(block, start, end_name):
    """The flops of one chain from its scan_in port to its scan_out port, and the first problem met."""
    chain, visited = [], set()
    net = start.getNet()
    while net is not None:
        # a hardened tile continues the chain from its scan_in pin
        steps, ports = reach(net, r"SI|scan_in\[\d+\]")
        names = [port.getName() for port in ports]
        if end_name in names and not steps:
            return chain, None
        if ports and not steps:
            return chain, f"ends at {names}, not {end_name}"
        if len(steps) != 1:
            return chain, f"{len(steps)} scan inputs after {chain[-1] if chain else start.getName()}"
        step = steps[0]
        inst = step.getInst()
        if inst.getMaster().isBlock():
            out = inst.findITerm(step.getMTerm().getName().replace("scan_in", "scan_out"))
            net = out.getNet() if out else None
            continue
        if inst.getName() in visited:
            return chain, f"loops at {inst.getName()}"
        visited.add(inst.getName())
        chain.append(inst.getName())
        net = inst.findITerm("QN").getNet() if inst.findITerm("QN") else None
    return chain, f"broken after {chain[-1] if chain else start.getName()}"


def check_layers(report, block, routing, settings):
    top_signal, top_supply = routing["top_layer"], routing["top_supply_layer"]
    limit = level(block, top_signal)
    tech = block.getTech()

    setting = settings.get("max_routing_layer")
    report.item(f"settings: routing layers up to {top_signal}", setting is not None and level(block, setting) <= limit,
                f"flow max_routing_layer {setting}")
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        name = tech.findRoutingLayer(stored).getName()
        report.item(f"layers: database routing limit at or below {top_signal}", stored <= limit, name)

    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                high.update(layer.getName() for layer in layers if layer.getRoutingLevel() > level(block, top_supply))
    report.item(f"layers: supply shapes at or below {top_supply}", not high, f"{sorted(high)}")

    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > limit:
                high.add(guide.getLayer().getName())
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.add(layer.getName())
    report.item(f"layers: signal wires and guides at or below {top_signal}", not high, f"{routed} routed nets, above: {sorted(high)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", help="flow settings (default flow/settings/LEVEL.tcl)")
    parser.add_argument("--limits", help="locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("database")
    args = parser.parse_args()

    report = Report()
    target = TARGETS[args.level]
    settings_path = Path(args.settings) if args.settings else ROOT / "flow" / "settings" / f"{args.level}.tcl"
    limits_path = Path(args.limits) if args.limits else ROOT / "signoff" / f"{args.level}.limits.toml"
    for path in (Path(args.database), settings_path, limits_path):
        if not path.is_file():
            report.fatal(f"input: {path} is missing")

    settings = read_settings(settings_path)
    routing = tomllib.loads(limits_path.read_text()).get("routing")
    if not routing or "top_layer" not in routing or "top_supply_layer" not in routing:
        report.fatal(f"input: {limits_path} has no [routing] layers")

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None or database.getChip() is None or database.getChip().getBlock() is None:
        report.fatal(f"input: {args.database} holds no design")
    block = database.getChip().getBlock()
    if block.getName() != args.level:
        report.fatal(f"input: {args.database} holds {block.getName()}, not {args.level}")

    check_settings(report, target, settings)
    check_outline(report, target, block, settings)
    check_keepouts(report, block)
    check_pins(report, target, block, routing["top_layer"])
    check_macros(report, target, block)
    check_scan(report, target, block)
    check_layers(report, block, routing, settings)
    finish(report)


try:
    import odb
except ImportError:
    # plain python: run again inside openroad, which brings the database module
    if __name__ == "__main__":
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
        try:
            run = subprocess.run(command, timeout=900, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  openroad: {error}")
            print("check_floorplan: FAIL")
            sys.exit(1)
        print(run.stdout, end="")
        # a crash inside openroad can still exit 0, so only the printed verdict counts
        passed = run.returncode == 0 and run.stdout.rstrip().endswith("(0 misses)")
        if run.returncode == 0 and not passed:
            print("check_floorplan: FAIL (openroad ended without a verdict)")
        sys.exit(0 if passed else 1)

if __name__ == "__main__":
    main()
