Cluster placement with the ring stages' own resets
==================================================

Commit da034ad (RTL of 757b5a7), ``make cluster_place`` at 6 threads in a separate build folder,
with stand-in tile views written from the tile's clock-tree database. SS corner, ideal clocks, 5%
derates and 10% on the SRAMs.

Cause and fix
-------------

In cluster-place-2 the worst path ran from ``u_reset_tree.core_reset_n_reg`` at the north end of
the strip to the last stage of the ring's downward path beside tile 0, about 1.5 mm through 18
buffers (-74.6 ps). Each downward stage's valid register now takes its reset from a register beside
it (``u_reset_tree.g_ring_stage[s]``), fed by the reset leaf of the nearest tile. A leaf lies as many
register stages behind the synchronizer as the top's own leaf, so each copy equals the core reset in
every cycle and the function is unchanged. The cluster bench passed all 14 items after the change.

The stages stand at four fifths to one fifth of the way from tile 0 to the foot of the SRAM stack::

    stage 0: 47 flops at y 1021.03 to 1022.22 um
    stage 1: 47 flops at y 767.93 to 769.23 um
    stage 2: 47 flops at y 514.84 to 515.97 um
    stage 3: 47 flops at y 261.74 to 262.98 um

Figures
-------

Setup slack at SS by path class (flow SDC)::

    paths             WNS, ps      TNS, ps    failing
    top to top            5.9          0.0          0
    top to tile         151.0          0.0          0
    tile to top         123.3          0.0          0
    tile to tile        > 200          0.0          0
    test controls        77.9          0.0          0

===============================  ===============  ===============
figure                           cluster-place-2  cluster-place-3
===============================  ===============  ===============
top to top WNS, ps               -74.6            +5.9
top to top TNS, ps               -92.2            0.0
top cells placed                 7,388            7,464
top cell area, um2               1,042            1,022.5
===============================  ===============  ===============

The tile views are stand-ins from the tile's clock-tree database, so the paths to and from the tiles
are estimates until the routed tile's views are used. Hold, the clock tree and routing were not part
of this run.
