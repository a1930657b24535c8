Surplus delay cells on the tile's inputs
========================================

Run tile-trim-1 asked why the bus into tile 0 misses setup at SS in flat timing (-6.1 ps, run
flat-timing-1) while the tile passes alone, and tried a tile stage that sets the hold of the tile's
inputs on the extraction. It read the routed tile of run full-1 (equal to tile-final-4) in OpenROAD,
one corner a session, with the tile's ``func`` constraints and the flow's extraction.

Cause
-----

The bus inputs carry 448 delay cells on 256 ports. On the routed tile their hold at FF is 9.8 ps at
the worst port, 36.3 ps on the mean, and over 40 ps on 82 ports, against a repair margin of 12 ps.
The port that misses in flat timing is one of these::

   819.8 ^ input external delay                          (SS, setup)
   901.5 ^ hold3674/Y (HB2xp67_ASAP7_75t_R)         76.1
   985.5 ^ hold2923/Y (HB2xp67_ASAP7_75t_L)         84.0
  1063.3 ^ port_buffer_bus_in_data_69_/Y (BUFx2_ASAP7_75t_L)
  1090.3 ^ bus_out_data[69]_reg/D
    14.1   slack (MET)                               hold at FF on the same port: +75.6 ps

After the clock-tree stage this port had one delay cell and 16.6 ps of hold at FF on the placement
estimate. The repair at global route added the second, and the extraction then read 59 ps more hold
than the margin. Each such cell costs about twice its FF delay in setup at SS, and the bus into
tile 0 has the least setup of all the cluster's boundary paths, because tile 0's registers are
clocked 46 ps before the top's mean at SS.

A separate count over all inputs gave the dsp inputs a worst hold of 14.3 ps at FF and 25.7 ps on
the mean, which is where flat timing with the mean measured again misses (dsp_sample into tiles 15
and 14).

The stage
---------

``flow/trim_hold.tcl`` (``make LEVEL=cdr_tile trim``) reads the routed tile and its extraction with
the views' 5% derate, pads each short dsp input with a delay cell at its register, takes out every
delay cell whose loads keep their hold at FF without it, and routes and extracts the tile again. An
internal path keeps the repair margin (12 ps); a path from an input port keeps 12 ps more (24 ps),
since flat timing read the tile's inputs up to 20 ps worse at FF than the tile alone. A cell whose
removal leaves a load short is put back. The trimmed tile goes to ``build/cdr_tile/trim`` and is not
read by the cluster or the sign-off.

Three versions were run at 4 threads on full-1's routed tile, each from the same database. The first
and second are kept on the branch ``tile-hold-trim`` (commits 268ee60 and aee0725), the third is
the committed stage. The flat figures come from ``scripts/check_flat_timing.tcl`` with the trimmed
tile's netlist and extraction from the stage in place of the tile's sign-off products. The first
two were read with the cluster of cluster-final-6 and the third with full-1's cluster, each beside
the untrimmed tile read the same way. ``make check_flat_timing_trim`` repeats the third reading from
``build/cdr_tile/trim``; it was run here by hand with the same script and inputs.

==================================  ===========  ===========  =================  ===========
tile                                full-1       first        second             third
==================================  ===========  ===========  =================  ===========
inputs padded                       0            0            404, every input   256, dsp
delay cells taken out               0            50           46                 46
port margin at FF, ps                            22           24                 24
tile sign-off                       PASS, 27     PASS, 28     FAIL (slack)       PASS, 28
setup at SS, sign-off, ps           +22.4        +26.0        -11.7              +25.9
hold at FF, sign-off, ps            +8.4         +8.7         +11.1              +9.0
cell area, um2                      2,361.7      2,358.0      2,381.9            2,373.3
utilization with taps, %            58.3         58.2         58.7               58.5
power, bench workload, mW           11.07        11.06        11.18              11.15
==================================  ===========  ===========  =================  ===========

====================================  ===============  ===========  ===========  ===============  ===========
flat timing, worst slack, ps          cluster-final-6  first        second       full-1           third
                                      with its tile                              with its tile
====================================  ===============  ===========  ===========  ===============  ===========
sign-off budgets, setup at SS         -6.1 FAIL        +3.2         -27.3 FAIL   -6.0 FAIL        +3.6
sign-off budgets, hold at FF          +4.9             +4.9         +4.9         +2.8             +2.8
mean measured again, setup at SS      +3.2             +3.2         -27.3 FAIL   +3.6             +3.6
mean measured again, hold at FF       -6.1 FAIL        -6.1 FAIL    +0.8         -6.5 FAIL        +0.9
====================================  ===============  ===========  ===========  ===============  ===========

The first version only took cells out (41 of the 50 on bus inputs) and lifted the bus into tile 0
from -6.1 to +6.4 ps (``bus_in_data[118]``), so that the worst flat path at SS became the top's own.
It left the dsp inputs alone, and flat hold with the mean measured again still missed.

The second version padded every input short of 24 ps, 351 of them, in three rounds. Flat hold then
passed, but the tile's own sign-off failed setup on ``ring_in_index[6]`` (-11.7 ps), where two
padding cells took 58 ps at SS, and setup into tile 0 fell to -27.3 ps. The stage routes the whole
tile again, and the wire from ``port_buffer_bus_in_data_125_`` to its delay cell at mid-height came
out longer (7.3 to 10.0 fF, 136 to 170 ps at SS).

The third version pads only the dsp inputs, and only where setup at SS has room for the cell. All
four flat readings pass with full-1's cluster: the bus into tile 0 at +3.7 ps at SS with the
sign-off's budgets and +0.9 ps at FF with the mean measured again (``bus_in_data[214]``), and
``dsp_sample`` into tile 15 at +2.4 ps, from -6.5 ps. The tile's sign-off passes with 28 checks, at
58.5% utilization, and its abstract is byte-identical to full-1's, so the cluster's database needs
no change to take it.

The cluster's sign-off was run on full-1's database with the third tile's views (written one corner
a session by ``flow/views.tcl``) and its GDS streamed into the cluster's, in a folder of its own. It
gave SIGNOFF OPEN with 29 checks passed and only the port-buffer 'tool:' row open, as in full-1.
Setup and hold are those of full-1 (+3.6 ps at SS and +2.8 ps at FF, both on the top's own paths),
the bus into tile 0 reads +145.0 ps of setup at TT, power rose from 213.0 to 214.1 mW (16 tiles at
11.15 mW) and IR drop stayed at 1.12%.

Not done
--------

The trimmed tile is not part of the flow, and neither level has been signed off with it by
``make signoff``. The stage routes the whole tile again rather than only
the changed nets, and a route at another thread count gives other wires, so the stage keeps 4
threads. The margins at FF with the mean measured again are thin (+0.9 ps). The views with the
tile's own derate (``make views_ocv``) are still not read by the cluster.
