Kilkeel-CDR specification
=========================

Kilkeel-CDR is the baud-rate clock and data recovery cluster of one x16 PCIe 7.0 receive port. It is
built in the ASAP7 kit and runs at 1.000 GHz. Each of its 16 lanes takes one vector of 64 PAM4 symbols
per cycle from the RX DSP (64 GBd, 128 Gb/s a lane) and returns a 7-bit Gray-coded phase interpolator
code each cycle. The phase of a lane is recovered by sign-sign Mueller-Muller detectors on the
baud-rate samples, a vote tree and a second-order loop filter.

The lane tile ``cdr_tile`` is hardened once and placed 16 times in one column along the DSP. The top
``cdr_cluster`` holds that column and, in a strip on its east side, the register ring controller, the
lock and status collection, the histogram engines and six 256x32 SRAMs. Each tile also carries one
stage of a 257-bit pass-through bus that belongs to the neighbouring port, a stop of the register ring
and a segment of the monitor chain. The tile never stalls and has no backpressure.

The ports and registers, and everything that can be observed at them, are defined in the Kilkeel-CDR
interface.

Modules
-------

===================  =========  =====================================================================
module               instances  contents
===================  =========  =====================================================================
``cdr_cluster``      1          top level with the tile column, ring controller, status, histograms
``cdr_tile``         16         lane datapath, clock gate, bus stage, ring stop, monitor segment
``cdr_ring_ctrl``    1          host interface on ``clk_ring``, ring master on ``clk_core``
``cdr_status``       1          lock vector, loss-of-lock flags, summary
``cdr_hist_eye``     1          eye histogram, two SRAM banks
``cdr_hist_error``   1          four error histogram engines, one SRAM each
``cdr_sram_256x32``  6          wrapper of the platform macro ``fakeram7_256x32``
``cdr_clock_gate``   16         wrapper of ``ICGx1_ASAP7_75t_L``, one per tile
``cdr_sync``                    two-flop synchronizer built from scan flops
``cdr_reset_sync``   3          two-stage reset synchronizer built from ``DFFASRHQNx1_ASAP7_75t_L``
===================  =========  =====================================================================

``cdr_tile`` has one parameter, ``DETECTORS``, the number of phase detectors. It accepts 32 to 64 and
is set to 64. Observations per cycle always equal ``DETECTORS``. The value is the one that brings the
tile nearest its estimate of 24,000 cells. At 64 detectors the tile synthesizes to 18,324 cells, and
each detector costs about 141 cells (run tile-synth-1), so the estimate would need about 104
detectors. The nearest allowed value is therefore 64.

Clocks and modes
----------------

=============  ===========  ============  =========================  ================================
clock          ``func``     ``shift``     uncertainty setup / hold   use
=============  ===========  ============  =========================  ================================
``clk_core``   1.000 ns     10.0 ns       30 ps / 8 ps               tiles, ring master, histograms
``clk_ring``   10.0 ns      10.0 ns       300 ps / 300 ps            host side of the ring controller
=============  ===========  ============  =========================  ================================

``clk_ring`` exists only at the cluster and is asynchronous to ``clk_core``. In ``func`` both
``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1. Setup is timed at the SS corner
(0.63 V, 100 C) and hold at the FF corner, with 5% on-chip variation on cells and nets.

Targets
-------

The table gives the specification's limits. The sign-off configuration of each level holds the limits
that the sign-off command measures, and the project's scripts check the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - ``cdr_tile``
     - ``cdr_cluster``
     - note
   * - ``clk_core`` period in ``func``
     - 1.000 ns
     - 1.000 ns
     - 64 GBd over 64 symbols
   * - symbols taken per cycle
     - 64
     - 1024
     - bench figure ``symbols_per_cycle``
   * - loop latency
     - at most 8 cycles
     - at most 8 cycles
     - 7 by design, bench figure ``loop_latency_cycles``
   * - pass-through bus latency
     - exactly 1 cycle
     - exactly 16 cycles
     - bench figure ``bus_latency_cycles``
   * - cells
     - at most 48,000
     - top logic at most 24,000
     - 18,324 and 5,577 at synthesis
   * - SLVT share of cells
     - at most 25%
     - at most 25%
     - LVT is the main flavour
   * - core utilization
     - 58%
     -
     -
   * - gap between tiles
     -
     - at most 10 um
     - 2.43 um channels
   * - signal layers
     - M1 to M6
     - M1 to M7
     -
   * - supply layers
     - M1 to M6
     - up to M9
     -
   * - static IR drop per rail
     - 0.8%
     - 2.2%
     - 3% in total
   * - SRAM power
     -
     - 2.5 mW each
     - for the IR analysis
   * - scripted registers
     - within 1 um of site
     -
     - in the routed tile

The port budgets below are the time outside the cluster. They are counted from the mean clock arrival
at the registers on the port's paths and bind in ``func``. Every input is driven by
``BUFx2_ASAP7_75t_L``.

===================================  ===========  ============  ======
ports                                input        output        load
===================================  ===========  ============  ======
``dsp_*``                            400 ps                     4 fF
``pi_code``                                       400 ps        4 fF
``bus_in_*``, ``bus_out_*``          550 ps       550 ps        10 fF
``ring_*``                           4.0 ns       4.0 ns        4 fF
===================================  ===========  ============  ======

Tile datapath
-------------

The datapath is a fixed pipeline of eight register stages. Edge 0 is the capture of a vector in the
input register, and the code that it causes leaves the code register at edge 7.

=====  =====================  ========================================================================
edge   stage                  registers
=====  =====================  ========================================================================
0      input register         64 x (8-bit sample, 2-bit decision), tap-1 sign, valid
1      error slicer           64 x (9-bit error, 2-bit decision), tap-1 sign, valid
2      detectors              ``DETECTORS`` votes of 2 bits, valid, and the history
3      vote tree, stage 1     8 group sums of 8 votes, 5 bits each, valid
4      vote tree, stage 2     2 partial sums (symbols 0 to 31 and 32 to 63), 7 bits each, valid
5      vote sum               vote sum ``S`` (10 bits, saturating), proportional term ``P``, valid
6      loop filter            frequency integrator ``F`` (24 bits, saturating), increment (14 bits)
7      phase and code         phase accumulator (16 bits, wrapping), ``pi_code`` (7 bits)
=====  =====================  ========================================================================

The loop latency is therefore 7 cycles, one less than the limit in Targets. The spare cycle is held in
reserve for the vote tree or for the return of the code to the west edge. The integrator and the phase
accumulator each close their recurrence in one cycle. The adders of the vote tree and the loop filter
are parallel-prefix structures where the default carry logic does not close at the SS corner.

``valid`` travels with each stage as one bit and is not a register enable in the datapath. The input
register captures ``dsp_valid`` only while the lane is enabled and out of reset, and otherwise captures
the vector as invalid. The votes of an invalid vector are 0, so the integrator holds and the phase
still advances by the frequency term. A dropped cycle at a ppm absorb loses no symbols, and the loop
simply sees no votes for it.

Error slicer
~~~~~~~~~~~~

The error of symbol ``k`` is the sample minus the level of its decision (register ``LEVELS``),
computed in 9 bits as ``e = sample - level[index(decision)]``. Both operands are 8-bit two's
complement, so ``e`` lies in -255 to +255 and never wraps. For example, a sample of -20 against a level
of +112 gives -132, which 8 bits would have turned into +124. The detectors take the sign from bit 8 of
``e``. The monitor segment forms the error that it sends to the histograms in the same way from its own
registers (section Registers, ring and monitor).

Detectors
~~~~~~~~~

Detector ``j`` observes symbol ``k = floor(j * 64 / DETECTORS)``. With 64 detectors detector ``j``
observes symbol ``j``, and with 32 it observes the even symbols. Each detector sees a three-symbol
window ``k-2``, ``k-1``, ``k`` of the decision stream, whatever the other detectors observe.

Let ``s(e)`` be -1 for a negative error and +1 otherwise (an error of zero counts +1), and let ``s(d)``
be +1 when bit 1 of the decision is 1 (levels +1 and +3) and -1 otherwise. The vote is

``vote = (s(e[k]) * s(d[k-1]) - s(e[k-1]) * s(d[k])) / 2``

which takes the following values. It is stored as 2-bit two's complement.

================================  ================================  ======
``s(e[k]) * s(d[k-1])``           ``s(e[k-1]) * s(d[k])``           vote
================================  ================================  ======
+1                                +1                                0
+1                                -1                                +1
-1                                +1                                -1
-1                                -1                                0
================================  ================================  ======

A vote is forced to 0 unless all of the following hold:

* bit ``{tap1_sign, d[k-2], d[k-1], d[k]}`` of the 128-bit mask is 1,
* the vector at stage 1 is valid,
* for ``k`` below 2, the history is valid.

The 7-bit mask index has the tap-1 sign in bit 6, decision ``k-2`` in bits 5:4, decision ``k-1`` in
bits 3:2 and decision ``k`` in bits 1:0. Index ``i`` is bit ``i mod 32`` of register ``MASK0`` to
``MASK3`` number ``i / 32``, so the tap-1 sign selects ``MASK0`` and ``MASK1`` (tap positive) or
``MASK2`` and ``MASK3`` (tap negative). For example, a negative tap with decisions +3, -1, +1 (``10``,
``01``, ``11``) gives index ``7'b1100111`` (103), which is bit 7 of ``MASK3``. The mask resets to all
ones, so all patterns qualify until it is programmed.

For ``k`` below 2 the window reaches into the previous valid vector. Symbol ``-1`` is symbol 63 and
symbol ``-2`` is symbol 62 of that vector. The history register holds the decisions of symbols 62 and
63 and the error sign of symbol 63, which is the only error sign the window needs. It loads at edge 2
from stage 1, only when stage 1 is valid, so no detector waits for the next vector. Its valid bit is
set by that load and cleared by reset and at every gated edge while the lane is disabled. The clear
wins over a load, so the last valid vector in flight when a lane is disabled loses the votes of symbols
0 and 1. Until the first valid vector has loaded the history, the votes of symbols 0 and 1 are 0.

Vote sum
~~~~~~~~

The first vote tree stage adds groups of 8 votes, and the second adds the group sums into two partial
sums. Edge 5 adds those into the vote sum ``S``, a 10-bit two's-complement value that saturates at
-512 and +511.

The saturation cannot act. Each vote lies in -1 to +1 and there are ``DETECTORS`` of them, so
``|S| <= DETECTORS <= 64``, and in the same way a group sum stays within -8 to +8 and a partial sum
within -32 to +32. This is shown by the bound, not by a test. The saturating branch costs only a few
gates and is kept. It is excluded from code coverage (see Verification), and a mutant that changes it
and keeps it unreachable is equivalent to the design.

Loop filter
~~~~~~~~~~~

The gains ``kp`` and ``ki`` are 4-bit shifts (0 to 15) from register ``GAINS``. The arithmetic uses a
fixed binary point. The integrator adds the vote sum itself, and no shift discards bits ahead
of an accumulator. Right shifts are arithmetic with floor rounding.

* Edge 5 registers ``S`` and the proportional term ``P = floor(S * 2**kp / 16)``.
* Edge 6 registers the integrator ``F = sat24(F + S * 2**ki)``, saturating at ``-2**23`` and
  ``2**23 - 1``, and the increment ``clamp(P + (F >>> 11), -4096, +4096)``. The increment uses ``F``
  from before this edge's update.
* Edge 7 registers ``phase = (phase + increment) mod 2**16`` and ``pi_code = gray(phase[15:9])`` of
  the new phase, where ``gray(x) = x ^ (x >> 1)``.

The frequency term ``F >>> 11`` is a constant shift. Changing ``ki`` on a running lane therefore
changes how fast the integrator learns and leaves the learned frequency unchanged. ``S * 2**ki`` is a
left shift of at most 15 places into a 24-bit accumulator, and nothing is lost ahead of it.

The phase accumulator counts in units of 1/512 of a code step. ``P`` places ``S`` at phase bit
``kp - 4``, so ``kp`` of 4 gives one phase unit per vote and ``kp`` below 4 floors ``P``. ``F`` holds
the frequency in phase units per cycle with 11 fraction bits. The clamp keeps the increment within
eight code steps, so ``pi_code`` moves by at most eight steps in a cycle. The widths below are the
least that hold each range.

=================================  =====================  ===========================  =======
quantity                           alignment              range                        width
=================================  =====================  ===========================  =======
``S``                              votes                  -64 to +64                   10
``P``                              phase units            -131,072 to +131,072         19
``S * 2**ki``                      ``F`` units            -2**21 to +2**21             23
``F``                              2**-11 phase unit      -2**23 to 2**23 - 1          24
``F >>> 11``                       phase units            -4096 to +4095               13
``P + (F >>> 11)``                 phase units            -135,168 to +135,167         19
increment                          phase units            -4096 to +4096               14
phase                              1/512 code step        0 to 65,535                  16
``pi_code``                        Gray code step         0 to 127                     7
=================================  =====================  ===========================  =======

``P`` may be limited to -8192 to +8192 before the increment adder. That changes no increment, because
the frequency term lies within -4096 to +4095 and the sum is clamped at 4096.

A write to ``FREQUENCY`` loads ``F`` one edge after the edge that registers the served packet in
``ring_out_*``, and replaces that edge's update. The increment registered at the load edge still uses
the old ``F``, and the next one uses the written value. After reset ``F``, the increment, the phase and
``pi_code`` are 0. The increment register is reset because the phase adds it at the first edge after
reset.

Lock point
~~~~~~~~~~

For zero-mean votes the integrator has no drift, because it adds ``S`` without rounding. With ``S``
at 0 in every cycle the increment is ``F >>> 11``, so the phase is stationary exactly when ``F`` lies
in 0 to 2047. This range, and not one centred on 0, is the lock point of a lane without frequency
offset.

A lane that tracks a frequency offset holds ``F`` where the mean increment equals the offset. In
steady state the mean of ``S`` is 0, so for ``kp`` of 4 or more the mean of ``F >>> 11`` equals the
offset, and ``F`` lies between 2048 times the offset and 2048 above it. For ``kp`` below 4 the floor of
``P`` biases the increment negative on zero-mean votes, and the integrator absorbs that bias by
settling higher.

Lane enable and clock gate
--------------------------

Each tile has one clock gate for its datapath (edges 0 to 7, the history and the lock detector). The
ring stop, the configuration registers, the monitor segment and the bus stage run on the free clock.
The gate is the kit's ``ICGx1_ASAP7_75t_L`` behind ``cdr_clock_gate``, with its scan enable tied to
``scan_en``. It is open in a cycle when any of the following holds:

* ``CONTROL.enable`` is 1,
* the drain count is not 0 (eight cycles after ``enable`` falls),
* the tile's registered reset is asserted,
* the ring stop holds a served ``FREQUENCY`` write, so that the edge that loads it is clocked.

When the lane is disabled, the input register captures every vector as invalid and the gate stays
open for eight more cycles. Eight edges flush the seven stages behind the input register, so all
stage valid bits are 0 when the gate closes, and no stale vector reaches the loop after the lane is
enabled again. What the ports show while the gate is closed is given in the Kilkeel-CDR interface,
section Lane enable, clock gate and reset.

The phase accumulator and the code register load only while the lane is enabled, draining or in reset.
In a cycle that opens the gate only for a ``FREQUENCY`` write, they hold, so ``pi_code`` does not move
on a disabled lane. The other datapath registers take that edge as usual. Their stages capture invalid
vectors, and the increment register loads from the integrator before the write.

A synchronous reset needs a clock edge, so the gate is open while the registered reset is asserted.
A reset that reaches a tile lasts at least two cycles, because the reset synchronizer holds its
output asserted over at least two edges after the reset input is released. At least one gated edge
therefore falls inside it, and a reset also clears the integrator, the increment, the phase,
``pi_code`` and the history valid bit of a disabled lane.

Lock detector
-------------

The lock detector counts the cycles with a valid vote sum at edge 5 and, of those, the noisy cycles,
in which ``|S|`` exceeds the quiet threshold. Its window rule and thresholds are given in the
Kilkeel-CDR interface, section Lock detector. The valid bit and the noisy flag of each vote sum are
registered once more before they are counted, and the lock bit is written at the edge that counts
the 1024th valid vote sum of a window, which is edge 7 of its vector. The lock bit, both counts and
the registered valid flag are cleared while the lane is disabled, so a lane that is enabled again
reports unlocked until its first full window of 1024 valid cycles. Because the lock bit falls to 0
on disable, disabling a locked lane sets its ``LOSS_OF_LOCK`` flag at the top.

Registers, ring and monitor
---------------------------

The tile registers, their reset values and fields are given in the Kilkeel-CDR interface, section Tile
registers. A ring packet is addressed by hop count, so tiles need no lane-number straps, and the ring
stop reads ``FREQUENCY``, ``PHASE`` and ``STATUS`` from the live registers. The packet format and the
action of a stop are in the Kilkeel-CDR interface, section Register ring.

The ring stop registers the write strobe, the index and the data of a served write, and the
configuration register takes the value at the next edge, one edge after the edge that registers the
served packet in ``ring_out_*``. Without that register, the path from the ring input pins through the
serve decode to the configuration registers was the placed tile's worst path, at -12.2 ps (run
tile-place-1).

The monitor segment selects one symbol of the vector at the input register (``CONTROL.monitor``
symbol) and registers its sample and decision at edge 1. At edge 2 it drives the word onto
``mon_out_*`` with the error of that registered sample and decision, formed as in the error slicer
against ``LEVELS`` as it stands in the cycle before edge 2 and saturated to -128 to +127, so that
the two end bins of an error histogram collect the overflow. The valid bit of the word and the lock
bit are qualified by the lane enable on the free clock. The chain, the lock vector and their timing
are in the Kilkeel-CDR interface, section Monitor chain.

Pass-through bus
----------------

The tile holds one register stage of the 257-bit bus (``bus_in_*`` south, ``bus_out_*`` north). The
stage carries another port's traffic, so it has neither a reset nor a clock gate, and a reset of this
cluster never drops a word. Its valid bit is unknown after power-up and flushes from ``bus_in_valid``
within 16 cycles of the clock starting. Each bit is an ``SDFH`` scan flop followed by an inverter,
because the flop has only a ``QN`` output. The bus takes 16 cycles across the cluster, with no
register outside the tiles.

Cluster top
-----------

Register ring controller
~~~~~~~~~~~~~~~~~~~~~~~~

``cdr_ring_ctrl`` has a ring side on ``clk_ring`` and a core side on ``clk_core``. The ring side takes
one host request at a time and holds its address and data in a register. It raises a request level
that crosses to the core through ``cdr_sync``, and the core side answers with an acknowledge level that
crosses back. The handshake is four-phase, and the held words are stable whenever the levels that
announce them are, so no multi-bit value is synchronized. The response word and its error bit are
registered on ``clk_ring`` and load 0 in every cycle without a response.

The core side serves top registers and histogram bins itself. For a tile address it builds a packet
with ``hop = addr[11:8]`` and ``index = addr[7:0]`` and launches it into the south end of tile 0. The
path from the controller at the north end of the strip down to tile 0 is about 1,500 um long and is
pipelined by four registers. The packet returns from the north end of tile 15 through one register, so
a tile access spends about 21 cycles of ``clk_core`` on the ring. With the two crossings, a host access
takes on the order of ten ``clk_ring`` cycles.

Each access toggles a sequence bit that travels in its packet. A returning packet whose sequence bit
does not match the outstanding access, or that arrives when no access is outstanding, is discarded.
One bit is enough, because at most one further access can be launched before an abandoned packet
returns. The packet is back within about 21 cycles of ``clk_core``, and each new access needs a host
request and a handshake on ``clk_ring``, which take at least two ``clk_ring`` cycles (20 cycles of
``clk_core``). A core reset clears the packets on the ring together with the sequence bit.

Status
~~~~~~

``cdr_status`` registers the lock vector from tile 15, keeps a sticky loss-of-lock flag per lane and
forms the summary. Lane ``l`` reaches bit ``l`` of the vector after passing through the tiles north of
it. The register fields are in the Kilkeel-CDR interface, section Top registers.

Histogram engines
~~~~~~~~~~~~~~~~~

The histograms count the words of the monitored lane that reach the top's monitor register. A word is
taken only in a sample slot, which is every second cycle, and each engine counts it by
read-modify-write on its single-port SRAM. The bin is read at the edge that ends the slot and
written with the saturated increment at the next edge. The next slot's read comes one edge after that
write, so a word that hits the bin just counted reads the updated value and no forwarding is needed.
The saturated 32-bit increment sits between the SRAM read data and its write data in one cycle.

Each SRAM has one user at a time. The engine writes only the bank that it is counting into, a clear
writes only a bank that the engine does not count into, and the host reads only a bank that neither
touches. The access rules that enforce this are in the Kilkeel-CDR interface, section Access rules.
After every core reset the engines clear all six SRAMs together before the first word is counted, so
bins never start from the random contents of a powered-up SRAM. That section also gives the length of
the clear.

The eye histogram counts the sample value in one of two banks, and its protocol follows from the time
that a host needs to read a bank. At about ten ``clk_ring`` cycles per access, reading 256 bins takes
about 25 us, while a window of 2,000 samples lasts 4 us. The banks are therefore not swapped on a count
alone. They swap only between slots, when the active bank is full and the inactive bank has been
cleared since it was last active, and the swap tells the host that the full bank can be read. The host
clears the inactive bank after reading it. A clear writes one bin per cycle, and the bank counts as
cleared only when the last zero is written. When the active bank is full and no swap is possible, the
engine stops counting and counts the skipped words in ``EYE_OVERRUN``, so that a slow host loses
samples visibly. Clearing ``EYE_CONTROL.run`` stops counting and makes the active bank readable, and
setting it again continues in the same bank.

The four error engines, one per decision level, count the saturated error of the words whose decision
is their level. An engine runs from a start command until it has counted ``ERROR_COUNT`` words or a
stop command arrives. It is read and cleared only while stopped, and a start does not clear it, so
several runs can be added into one histogram. The rules of both histograms are in the Kilkeel-CDR
interface, section Histograms.

The compare of an engine's sample count with ``ERROR_COUNT`` is made on the next values of both and
registered, which gives the same stop decision in every cycle. Made on the registered values, it was
the cluster's worst placed path, at -62.3 ps into the SRAM address (run cluster-place-1).

Resets
------

Both resets are active low and asserted asynchronously at the cluster ports. Each is released through
``cdr_reset_sync``, two stages of ``DFFASRHQNx1_ASAP7_75t_L``, and everything behind the
synchronizers resets synchronously. The three synchronizers release ``rst_core_n`` on ``clk_core``,
``rst_ring_n`` on ``clk_ring``, and a copy of ``rst_core_n`` on ``clk_ring`` for the ring side of the
controller. The synchronized core reset is pipelined down the strip with the same number of register
stages to every tile, and each tile registers it once more, so all 16 tiles leave reset in the same
cycle. The core side of the ring controller leaves reset no earlier than the tiles.

A reset clears only control state, which is the valid bits, the history valid bit, the loop filter
registers, the code register, the lock detector, the configuration registers and the ring and monitor
valid bits. Datapath registers are not reset, and nothing they hold reaches an output until a valid
vector has passed. The bus stage has no reset.

No port accepts a transfer while the logic behind it is in reset. The host port is held not ready, and
a tile in reset captures each vector as invalid. The bus stage is not behind either reset.

Each clock domain can be reset alone. The outcome at the ports is given in the Kilkeel-CDR interface,
section Resets, and is reached as described below.

Core reset alone
~~~~~~~~~~~~~~~~

The ring side's copy of the core reset asserts asynchronously, without waiting for the two
synchronizer stages, and the ring side acts on it within two ``clk_ring`` cycles. It withdraws its
request, answers an unanswered access with ``ring_rsp_error`` and keeps ``ring_req_ready`` low. After
its reset the core side serves a request only after it has seen the request level low, so a request
word held from before the reset is never served twice. Packets that were on the ring are lost in the
tiles' reset or discarded by the sequence bit when they return. The ring side raises
``ring_req_ready`` only when the core side reports, through a synchronizer, that it and every tile are
out of reset.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring side drops its request and holds ``ring_req_ready`` low. The core side abandons the access
when it sees the request fall, and a packet still on the ring is discarded when it returns. The
synchronizer outputs assert without a clock, so the ring side registers each of them once before its
logic acts on them, and drops ``ring_req_ready`` from them directly. A response can therefore still
leave at the first ``clk_ring`` edge after ``rst_ring_n`` falls, and none leaves later. The
registered ring reset clears ``ring_rsp_valid``, ``ring_rsp_rdata`` and ``ring_rsp_error`` together,
so the response fields are 0 in every cycle without a response, from the second ``clk_ring`` edge
after power-up. An abandoned access may already have been performed, so after a ring reset the host
repeats any write that it needs. After its reset the ring side raises ``ring_req_ready`` only once
it sees the acknowledge low. Tiles, histograms and the bus keep running.

Scan and clock gating
---------------------

The design is full scan. All registers except the six flops of the reset synchronizers are mapped to
``DFFHQN`` cells, and each is replaced by its ``SDFH`` scan twin after synthesis. The asynchronous
``DFFASRHQNx1`` has no scan twin, so the reset synchronizers stay off the chains, and ``test_mode``
forces their outputs released so that shift and capture are not disturbed by the asynchronous resets.
The force acts on the synchronizer's output without waiting for its two stages, and its effect on
``ring_req_ready`` is given in the Kilkeel-CDR interface, section Test mode. Scan replacement and
stitching are done by the project's odb script, because ``scan_replace`` fails on ASAP7.

=======  ===================================================  ======================================
chain    registers                                            ports
=======  ===================================================  ======================================
0 to 7   tile registers, stitched through tiles 0 to 15       ``scan_in[7:0]``, ``scan_out[7:0]``
8        the top's ``clk_core`` registers                     ``scan_in[8]``, ``scan_out[8]``
9        the top's ``clk_ring`` registers                     ``scan_in[9]``, ``scan_out[9]``
=======  ===================================================  ======================================

Each tile stitches its 8 chains by location after global placement, from ``scan_in`` at the south edge
to ``scan_out`` at the north edge, so the chains run tile to tile up the column. The RTL drives the
``scan_out`` ports of the tiles and ``scan_out[9:8]`` of the top low, and stitching connects them in the
layout. ``SDFH`` has only a ``QN`` output, so each stage inverts the shifted data, and the scan shift
simulation expects the inversion of each chain. A tile holds 1,721 registers, about 215 a chain, so
chains 0 to 7 each hold about 3,440 registers across the column, and one load takes about 34 us at the
10 ns shift clock. The stitched lengths are given in the Kilkeel-CDR integration, section Scan.

``scan_en`` drives the scan enable of the clock gates, so all registers shift in ``shift``
regardless of the functional gate enable. The six SRAMs are not on the chains. The logic between the
engine registers and the macro pins is tested only functionally.

Floorplan
---------

Tile
~~~~

Data flows from west to east. The outline is derived from the synthesized tile as follows.

=============================================  ==============================
item                                           value
=============================================  ==============================
cells at synthesis                             18,324 (1,721 flops)
cell area of the scan netlist, no buffers      about 2,030 um2
with 16.5% for port cells, tree and repair     about 2,367 um2
core area at 58% utilization                   about 4,080 um2
core, 341 rows tall                            44.496 x 92.070 um
die                                            44.496 x 92.610 um
=============================================  ==============================

The core is 824 sites wide and 341 rows tall, made of 64 symbol bands of 5 rows and a bus band of 21
rows. The die keeps one empty row inside it at the south and north edges, because pdngen drops the vias
of a rail that lies on the die edge. The height is fixed, since the 16 tiles stand on a 95.04 um pitch
in the cluster's column, and the width follows from the area. The growth of 16.5% is that of the port
cells, the clock tree, the hold repair and the taps, which took the tile from 2,031 um2 to 2,365 um2
after the clock tree on the previous outline (run tile-final-2). The routed tile of that run reads
58.25%.

===========================================  ===========
stage                                        utilization
===========================================  ===========
target                                       58%
placed                                       54.4%
after the clock tree and hold repair         57.9%
routed                                       58.25%
===========================================  ===========

The largest single part of the growth is at the 640 input registers, about 116 um2. Each takes its
sample straight from its pin against a minimum input delay of -20 ps, and is about 35 ps short of
hold at FF. The port buffer of each ``dsp_*`` input is an ``HB4xp67`` RVT delay cell, which covers most
of that, and hold repair adds one small delay cell (``HB2xp67``) for the rest.

The detector slices are 64 horizontal register bands of 5 rows (1.35 um), symbol 0 at the south,
below the bus band. The west edge is divided into 64 pin bands over the whole core height, at a pitch
of 1.44 um. A symbol's 8 sample pins lie on M4 in its pin band, which offers about 30 M4 tracks, and
its 2 decision pins on M6, where the straps leave as few as 8 free tracks in a band. The whole west edge
carries 649 pins (640 for the symbols, ``dsp_tap1_sign``, ``dsp_valid`` and 7 for ``pi_code``). The
input, slicer and detector registers of each symbol form a bit-slice column near the west edge inside
its register band, which lies at most about 5.6 um south of its pins (symbol 63). The registers of each
vote tree stage stand in one column at the centre of their group of bands. The vote sum, loop filter
and code registers sit at mid-height, and ``pi_code`` leaves the west edge between symbols 31 and 32.
The history of symbols 62 and 63 is used by the detectors of symbols 0 and 1, so its wire spans the
tile height within one cycle, and the history registers are placed at the south end.

The bus register forms a band at the north edge, and each bus bit runs straight north on M5 at its
x, with its south and north pins at the same offset. The long crossing from the south pins then lies on
the capture side, where the tile's clock latency helps, and tile 15 launches right at the cluster's
north edge. The ring, monitor and scan pins hold the east end of the M5 tracks, so the bus pins span
about 31 um of the width, and the bus cells stay under them. The band is sized to hold those cells at
about 58%, and its 21 whole rows come to about 60%.

==========================================  =========================================
item                                        value
==========================================  =========================================
cells per bit                               ``SDFHx1`` (25 sites) and ``INVx1`` (3)
row length for 257 bits                     about 389 um
row length at 58%                           about 670 um
rows over the 31 um span                    21 (5.67 um, 651 um of row, about 60%)
==========================================  =========================================

Spread over the whole width, the bus cells would fit in 14 rows. Over the span of the bus pins, 14 rows
would be about 90% full with the bus cells alone.

The ring, monitor and scan pins lie near the east end of the south and north edges, each output directly
above its input. ``clk_core``, ``rst_core_n``, ``scan_en`` and ``test_mode`` enter the east edge at
mid-height. A project script places the scripted registers (input, slicer, detector, vote tree and bus)
from a slice map and fixes them before global placement. In the routed tile each must lie within 1 um of
its site.

Cluster
~~~~~~~

The 16 tiles stand in one column at a pitch of 95.04 um, flush with the west and south edges of the
cluster's core, so the ``dsp_*`` and ``pi_code`` ports face their tile pins and the bus enters tile 0
and leaves tile 15 directly. The pitch is 11 steps of 8.64 um, the least common multiple of the row
height and the M4 and M6 track pitches, so the tile pins and the cluster's west ports lie on the
cluster's M4 and M6 tracks. It leaves channels of 2.43 um between the tiles. Channels of 8.64 um
below tile 0 and above tile 15 turn the ring, the monitor chain and the scan chains into the strip.

The strip east of the column is 17.7 um wide. It carries the clock trunk, the downward ring path with
its pipeline registers and, near the north end, the ring controller, the status logic, the histogram
engines and the six SRAMs. The SRAMs are ``fakeram7_256x32`` (8.36 x 42 um, single port, all signal
pins on the west edge on M4). They stand at a pitch of 43.2 um, on a 2.16 um grid that is common to the
rows and the M4 tracks, in a stack of 258.0 um at the east side of the strip, near its north end, in orientation R0, so their pins face west towards the engines. The strip
width is derived like the tile's outline. The top's cells after synthesis (about 864 um2) with the 10%
allowance, and five hold buffers on each SRAM input, fill 58% of 7.1 um beside the stack. With the
macro halos and the SRAM width this gives 17.7 um.

The downward ring path from the controller to tile 0 has four pipeline stages, placed as rows of
flops at four fifths, three fifths, two fifths and one fifth of the way from tile 0 to the foot of the
SRAM stack, beside tiles 10, 8, 5 and 2. Each stage's valid register takes its reset from a register
beside it that the leaf of that tile feeds. A leaf lies as many register stages behind the reset
synchronizer as the top's own leaf, so each copy equals the top's core reset in every cycle, and no
reset net spans the strip within one cycle. When the stages took the top's core reset directly, that
net reached the last stage across 1.5 mm and missed setup by 74.6 ps there (run cluster-place-2).

=============================================  ================================  ===============
item                                           value                             run
=============================================  ================================  ===============
top's cells at synthesis, no buffers or ties   5,577 (estimate 12,000)           cluster-place-1
cells counting 16 tiles, at synthesis          262,601                           cluster-place-1
core                                           62.208 x 1,518.210 um             cluster-final-6
die                                            63.504 x 1,535.490 um             cluster-final-6
=============================================  ================================  ===============

Clock plan
----------

``clk_core`` enters the east edge of the cluster at mid-height, between tiles 7 and 8. A balanced
binary trunk in the strip feeds the 16 tile clock pins, which lie at mid-height on each tile's east
edge. Its four levels branch at 4, 2, 1 and 0.5 tile pitches from the level above, so every tile pin is
reached by 7.5 tile pitches (about 713 um) of equal wire and an equal number of buffers. The arrivals at
the 16 tiles must agree closely, because the DSP and interpolator budgets are counted from the mean
arrival. Since the tile is one layout, its internal insertion delay is the same in all of them, and the
spread between tiles is the spread of the trunk alone. The tile budgets in the Kilkeel-CDR
constraints, section Tile port budgets, state how far from the mean a tile's arrival may lie, and the
project's skew script checks the built trunk against that.

Tiles 7 and 8 lie on different halves of the trunk. The short tile-to-tile paths of the ring, the
monitor chain and the scan chains face the whole trunk skew there, and their hold margin at the FF
corner must cover it. The Kilkeel-CDR constraints, section Hold, give the share of each side.

The top's registers and the clock pins of the six SRAMs hang on one register tree that branches
from the trunk root. The SRAMs get no separate macro tree. ``clk_ring`` enters the east edge next to the
ring controller and drives a small local tree for the ring side of the controller and its
synchronizers.

Power plan
----------

===============  ===================  ========================  ========  =====================
level            rails                straps                    mesh      supply enters at
===============  ===================  ========================  ========  =====================
``cdr_tile``     M1 and M2            M5 and M6                           M6 pins
``cdr_cluster``  M1 and M2 in strip   M5 and M6 in strip, M7    M8, M9    supply sites on M9
===============  ===================  ========================  ========  =====================

The cluster's M7 straps connect to the M6 supply pins of the tiles and to the M5 and M6 straps of the
strip. The SRAMs' M4 supply stripes are reached by straps over the macros. The M8 and M9 mesh is fed at
122 bump sites of 16 um, in two columns in which each rail has a site every 50 um. The cluster's
power-grid script places and lists them.

The drops of the two levels add, so the static IR drop limit of each rail is split between the tile,
from its M6 pins to its rails, and the cluster, from the mesh to the tile pins. The shares and the
power assumed for each SRAM are given in Targets. The power of the tiles comes from the activity of the
sustained workload bench run.

The SRAM macros have a typical-only Liberty view and an abstract model. Timing through their pins, the
histogram read-modify-write and the power and IR drop that rest on them are estimates, and are reported
as such. The platform's simulation model of the macro ORs writes and its SystemVerilog view is a
stub, so the project uses a model of its own for ``fakeram7_256x32`` in simulation, behind
``cdr_sram_256x32`` in the RTL.

Port budgets
------------

The cluster's budgets in Targets are locked. The tile's budgets are derived from them and are not
locked. The ``dsp_*`` and ``pi_code`` pins of a tile face the cluster ports on the west edge, and the
bus enters tile 0 from the cluster's south edge and leaves tile 15 at its north edge, so these budgets
carry over from the cluster with little change. Between tiles, the bus, ring, monitor and scan ports
abut. The time that one tile keeps inside for an output and the next tile keeps inside for the matching
input must together fit in one period, less uncertainty and setup. The derivation and the tile's
budgets, with every timing exception and its reason, are in the Kilkeel-CDR constraints, section Tile
port budgets.

Verification
------------

The bench of each level measures the figures named in Targets in its sustained workload run
(``FIGURE symbols_per_cycle``, ``FIGURE loop_latency_cycles``, ``FIGURE bus_latency_cycles``). Each
fault of the design review has a bench run or flow run that covers it, listed in the Kilkeel-CDR design
review. The project's scripts run a scan shift simulation through all chains and a short
four-state reset simulation in which no control output, ``pi_code`` included, is unknown after reset.

Logic that no bench run can reach is excluded from code coverage, with the reasons below.

=====================================  ==============================================================
logic                                  reason
=====================================  ==============================================================
vote sum saturation                    unreachable, ``|S| <= 64`` by the bound above
histogram bin saturation               needs 2**32 words in one bin, about 8.6 s of ``clk_core``
``EYE_OVERRUN`` saturation             needs 2**32 skipped words, about 8.6 s of ``clk_core``
=====================================  ==============================================================

The last two are reachable in silicon. No bench run of either level reaches them, so they are
simulated only in the unit tests of ``cdr_hist_error`` and ``cdr_hist_eye``, from bins,
``ERROR_SAMPLES`` and ``EYE_OVERRUN`` loaded a few counts below 2**32 - 1.
