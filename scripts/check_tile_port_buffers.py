"""Cluster ports wired straight to a tile pin, each met by a buffer inside the tile.

The sign-off's electrical check wants a buffer or pad at each port of the cluster, and it sees
the tile only through its Liberty view. A port that joins a tile pin with no cell between is
buffered inside the tile, by the tile's own port buffers. This check reads both layouts and
stands in for that item:

    openroad -python -no_splash -exit scripts/check_tile_port_buffers.py \\
        build/cdr_cluster/6_final.odb build/cdr_tile/6_final.odb

An input of the tile passes when every cell that its net reaches is a buffer or an inverter
(delay cells included), an output when its driver is one. A tile input that reaches no cell
is reported as unread and passes, since nothing behind it switches. Anything else, or a
missing database, fails.
"""
import re
import sys

import odb

TILE_MASTER = "cdr_tile"
BUFFER = re.compile(r"^(BUF|INV|HB)")


def load(path):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:  # a missing or broken file
        fail(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def fail(message):
    print(f"check_tile_port_buffers: FAIL, {message}")
    sys.exit(1)


def tile_ports(block):
    """Each tile port's state: buffered, unread or the cells that meet it."""
    states = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        cells = []
        if net is not None:
            for iterm in net.getITerms():
                inward = iterm.isInputSignal() if bterm.getIoType() == "INPUT" else iterm.isOutputSignal()
                if inward:
                    cells.append(iterm.getInst().getMaster().getName())
        if not cells:
            states[bterm.getName()] = "unread" if bterm.getIoType() == "INPUT" else "undriven"
        elif all(BUFFER.match(cell) for cell in cells):
            states[bterm.getName()] = "buffered"
        else:
            states[bterm.getName()] = "meets " + ", ".join(sorted(set(cells))[:3])
    return states


def main():
    if len(sys.argv) != 3:
        fail("usage: check_tile_port_buffers.py CLUSTER.odb TILE.odb")
    cluster = load(sys.argv[1])
    tile = load(sys.argv[2])
    if tile.getName() != TILE_MASTER:
        fail(f"{sys.argv[2]} holds {tile.getName()}, not {TILE_MASTER}")
    states = tile_ports(tile)

    straight = 0
    misses = []
    unread = 0
    for bterm in cluster.getBTerms():
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        iterms = list(net.getITerms())
        if not iterms or any(iterm.getInst().getMaster().getName() != TILE_MASTER for iterm in iterms):
            continue
        straight += 1
        for iterm in iterms:
            pin = iterm.getMTerm().getName()
            state = states.get(pin)
            if state is None:
                misses.append(f"{bterm.getName()}: tile pin {pin} is not a port of {sys.argv[2]}")
            elif state == "unread":
                unread += 1
            elif state != "buffered":
                misses.append(f"{bterm.getName()}: tile pin {pin} {state}")
    if straight == 0:
        fail(f"no port of {sys.argv[1]} is wired straight to a tile pin")
    for miss in misses[:10]:
        print(f"  {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"check_tile_port_buffers: {verdict}, {straight} ports wired straight to tile pins, "
          f"{len(misses)} tile pins without a buffer, {unread} unread inside the tile")
    sys.exit(1 if misses else 0)


main()
