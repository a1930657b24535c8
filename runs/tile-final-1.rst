Tile to GDS, views and sign-off
===============================

Commit da034ad, ``make LEVEL=cdr_tile place image cts route final gds views routed_image`` at 6
threads from an empty build folder, then ``signoff run signoff/cdr_tile.toml --record -j 4`` (commit
f1f0f46 for its configuration) and ``make checks_tile``. The flow differs from tile-rt-8 in three
ways: setup is repaired with 15 ps of margin after the tree and again at global route, the filler
cells are offered in every threshold flavour, and the nets that the flow adds are named apart from
their instances.

Flow
----

=================================  ========  ========  ========  ==========
stage                              setup     hold      overflow  runtime, s
=================================  ========  ========  ========  ==========
clock tree, repaired               +21.6     +9.2      -         124
global route                       +3.3      +3.2      0         
global route, repaired             +22.0     +7.6      0         
detailed route and extraction      +22.0     +6.5      -         4,285 and 97
=================================  ========  ========  ========  ==========

Setup is at SS and hold at FF, in ps. Detailed routing converged in 8 iterations::

    markers by iteration   9,796  2,640  2,214  271  124  49  5  0

The first sign-off run on the routed tile had failed structure on two unread inputs,
``mon_in_lock[0]`` and ``test_mode``. Both are unread by design (the lock vector shifts by one per
tile, and the tile has no reset synchronizer) and are now listed under ``[[allow]]`` with their
reasons.

Sign-off
--------

``SIGNOFF PASS cdr_tile: 27 passed``, with frozen, macros, antenna, rebuilt, levels, faults and record
not applicable. The run took 20 minutes, and runs/signoff.csv holds its figures.

=================================  ===================
figure                             value
=================================  ===================
setup slack, func and shift, SS    +25.7 ps
hold slack, func and shift, FF     +7.3 ps
clock latency at SS                194.4 ps
clock skew                         22.8 ps
port skew                          13.7 ps
power, bench workload              11.58 mW
static IR drop                     0.66% (4.6 mV)
die                                41.904 x 92.610 um
cells placed, taps and fill aside  19,927 (1,721 flops)
cell area                          2,412.2 um2
utilization with taps              63.2%
wire length                        129,852 um
router markers, DRC                0 and 0
=================================  ===================

The DRC ran on 36 of the die's 50 windows, and 16,812 markers in 14 rules that stock blocks break too
were not judged (the command's notes). LVS traced metal and vias to the cells' pins, since the kit
has no LVS deck.

Own checks
----------

``make checks_tile`` passed on ``6_final.odb``: scan shift through the 8 chains (1,721 flops), the
four-state reset simulation of the RTL and of the routed netlist, the SLVT share (1.47%) and the slice
sites (1,623 mapped registers, none beyond 1 um).

Open
----

The utilization with taps is 63.2% against the specification's 58% (signoff/pending). The hold margin
of 6.5 to 7.3 ps leaves little for the few ps by which a block's hold reads worse in flat timing; the
flat timing check of the cluster will show it.
