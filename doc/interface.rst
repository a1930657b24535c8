Kilkeel-CDR interface
=====================

Besides its clocks and resets, ``cdr_cluster`` has four groups of ports. Each lane takes one vector of
64 symbols per cycle from the RX DSP and returns a phase interpolator code, a neighbouring port's bus
passes through, a host reaches every register over a ring port on its own clock, and scan ports serve
the tester. The cluster is built from 16 copies of the lane tile ``cdr_tile``, whose ports and
registers are given here too.

Conventions
-----------

Every port is synchronous to ``clk_core`` unless the tables say otherwise. Lane buses are packed
vectors, and lane ``l`` of a bus of width ``W`` per lane uses bits ``[l*W +: W]``. Symbol ``k`` of a
lane (0 to 63, symbol 0 the earliest) uses sample bits ``[k*8 +: 8]`` and decision bits ``[k*2 +: 2]``
of that lane's slice. A sample is 8-bit two's complement. A decision is Gray coded as follows.

=========  ===========  =============
decision   PAM4 level   level index
=========  ===========  =============
``2'b00``  -3           0
``2'b01``  -1           1
``2'b11``  +1           2
``2'b10``  +3           3
=========  ===========  =============

Bit 1 of a decision is its sign (1 for +1 and +3).

Cluster ports
-------------

====================  =====  ===========  ========  ================================================
port                  dir    width        clock     description
====================  =====  ===========  ========  ================================================
``clk_core``          in     1                      core clock, 1.000 GHz
``clk_ring``          in     1                      host ring clock, 100 MHz, asynchronous to clk_core
``rst_core_n``        in     1            async     core reset, active low, asserted asynchronously
``rst_ring_n``        in     1            async     host interface reset, active low
``dsp_sample``        in     16 x 512     clk_core  64 samples per lane per cycle
``dsp_decision``      in     16 x 128     clk_core  64 decisions per lane per cycle
``dsp_tap1_sign``     in     16 x 1       clk_core  sign of the first DFE tap (1 = negative)
``dsp_valid``         in     16 x 1       clk_core  vector valid, low for one cycle at a ppm absorb
``pi_code``           out    16 x 7       clk_core  Gray-coded phase interpolator code
``bus_in_data``       in     256          clk_core  pass-through bus, south
``bus_in_valid``      in     1            clk_core
``bus_out_data``      out    256          clk_core  pass-through bus, north, 16 cycles later
``bus_out_valid``     out    1            clk_core
``ring_req_valid``    in     1            clk_ring  host request
``ring_req_write``    in     1            clk_ring  1 for a write
``ring_req_addr``     in     16           clk_ring  word address
``ring_req_wdata``    in     32           clk_ring
``ring_req_ready``    out    1            clk_ring  a request is taken when valid and ready are high
``ring_rsp_valid``    out    1            clk_ring  one-cycle response strobe
``ring_rsp_rdata``    out    32           clk_ring  read data (0 for a write or an error)
``ring_rsp_error``    out    1            clk_ring  the access was refused or abandoned
``scan_en``           in     1                      scan shift enable, 0 in functional mode
``test_mode``         in     1                      1 in scan modes, 0 in functional mode
``scan_in``           in     10                     chains 0 to 7 run through the 16 tiles
``scan_out``          out    10                     chain 8 holds the top's clk_core flops, 9 its clk_ring flops
====================  =====  ===========  ========  ================================================

``pi_code`` of lane ``l`` uses bits ``[l*7 +: 7]``. ``dsp_tap1_sign[l]`` and ``dsp_valid[l]`` belong
to lane ``l``.

Tile ports
----------

The tile's ring, monitor, bus, scan and reset ports are joined tile to tile by the cluster. Tile 0 takes
its south inputs from the top (the bus from the cluster's own ports), and tile 15's north outputs go to
the top (the bus to the cluster's own ports).

=======================  =====  =========  ==========================================================
port                     dir    width      description
=======================  =====  =========  ==========================================================
``clk_core``             in     1          core clock
``rst_core_n``           in     1          synchronous reset, active low, registered once in the tile
``dsp_sample``           in     512        west edge
``dsp_decision``         in     128        west edge
``dsp_tap1_sign``        in     1          west edge
``dsp_valid``            in     1          west edge
``pi_code``              out    7          west edge
``bus_in_data``          in     256        south edge
``bus_in_valid``         in     1          south edge
``bus_out_data``         out    256        north edge, registered
``bus_out_valid``        out    1          north edge, registered
``ring_in_valid``        in     1          south edge, ring packet (see Register ring)
``ring_in_write``        in     1
``ring_in_sequence``     in     1
``ring_in_done``         in     1
``ring_in_error``        in     1
``ring_in_hop``          in     4
``ring_in_index``        in     8
``ring_in_data``         in     32
``ring_out_*``           out    as above   north edge, registered
``mon_in_valid``         in     1          south edge, monitor word
``mon_in_sample``        in     8
``mon_in_decision``      in     2
``mon_in_error``         in     8
``mon_in_lock``          in     16         lock vector
``mon_out_*``            out    as above   north edge, registered
``scan_en``              in     1          east edge
``test_mode``            in     1          east edge
``scan_in``              in     8          south edge
``scan_out``             out    8          north edge
=======================  =====  =========  ==========================================================

The tile's scan ports exist in the RTL with ``scan_out`` driven low. Scan replacement and stitching
connect them in the layout.

Tile datapath
-------------

A vector captured by the input register at edge 0 reaches the code register at edge 7, so the loop
latency is 7 cycles. Edges in this document are counted from that capture. The error slicer, the
detectors with their mask and history, the vote sum and the loop filter that lead from the samples to
``pi_code`` are defined in the Kilkeel-CDR specification, section Tile datapath.

Lane enable, clock gate and reset
---------------------------------

While ``CONTROL.enable`` is 0 the tile captures every vector as invalid. When it falls, the datapath
clock gate stays open for 8 more cycles so that the pipeline drains, then closes. ``pi_code``,
``FREQUENCY`` and ``PHASE`` then hold. The gate is also open in every cycle in which the tile's
registered reset is asserted, and in the cycle that loads a ``FREQUENCY`` write. A reset therefore
also clears a disabled lane.

``rst_core_n`` of the tile is sampled by one register. While that register is asserted, the tile
resets its control state as follows.

==================================  ===================================
state                               after reset
==================================  ===================================
configuration registers             reset values of the register map
stage valid bits, history valid     0
frequency integrator                0
increment, vote sum, proportional   0
phase accumulator                   0
``pi_code``                         0
lock detector and lock bit          0
ring and monitor valid bits         0
lock vector (``mon_out_lock``)      0
pass-through bus                    not reset
==================================  ===================================

Datapath registers other than these are not reset and may hold any value. They never reach an output
until a valid vector has passed. The other fields of ``ring_out_*`` and ``mon_out_*`` are not reset
either and are free while the reset is asserted.

Pass-through bus
----------------

``bus_out_data`` and ``bus_out_valid`` are ``bus_in_data`` and ``bus_in_valid`` one cycle later, in every
cycle, in reset too. The stage is never reset and never gated. After 16 cycles of ``bus_in_valid`` low
at the cluster, ``bus_out_valid`` is low and known.

Register ring
-------------

A ring packet carries the fields of the ``ring_*`` tile ports. Every tile registers the packet once
(``ring_out_*``), so a packet takes one cycle per tile. A tile acts only on a packet with ``valid``
high and ``done`` low. If ``hop`` is not 0, the tile passes the packet on with ``hop - 1``.

If ``hop`` is 0, the tile serves the packet and sets ``done``. For a read, ``data`` becomes the value
that the register holds in the cycle in which the tile serves the packet. For a write, ``data`` passes
unchanged, and the register takes the written value one edge after the edge that registers the served
packet in ``ring_out_*``. An unmapped index, or a write to a read-only register, sets ``done`` and
``error``, passes ``data`` unchanged and changes nothing.

Packets with ``done`` high, and packets with ``valid`` low, pass unchanged. ``sequence`` always passes
unchanged.

Monitor chain
-------------

A tile with ``CONTROL.enable`` and ``CONTROL.monitor`` both 1 drives its own monitor word onto
``mon_out_*``, in place of the word on ``mon_in_*``. Every other tile passes ``mon_in_*`` on one cycle
later. The northmost such tile therefore wins. The top drives 0 into tile 0's ``mon_in_*``, so no
word is counted while no tile monitors. The word is the selected symbol's sample, decision, saturated
8-bit error (``e`` limited to -128 to +127) and the valid bit of its vector.

The input register of a vector is edge 0. The tile's own word leaves ``mon_out_*`` at edge 2, and
every tile to the north adds one cycle. The monitor valid is 0 whenever the tile's lane is disabled.

Every tile shifts its lock bit into the lock vector and registers it as
``mon_out_lock = {lock, mon_in_lock[15:1]}``. The lock bit is 0 while the lane is disabled. At the top,
bit ``l`` of the vector is lane ``l``.

Tile registers
--------------

Tile registers are 32 bits wide. Unlisted bits read 0 and ignore writes.

======  ===============  ====  ==========  ======================================================
index   name             kind  reset       fields
======  ===============  ====  ==========  ======================================================
0x00    ``CONTROL``      RW    0           [0] enable, [1] monitor, [13:8] monitor symbol
0x01    ``GAINS``        RW    0x004       [3:0] proportional shift ``kp``, [11:8] integral
                                           shift ``ki``
0x02    ``LEVELS``       RW    0x6020E0A0  [7:0] level of -3, [15:8] of -1, [23:16] of +1,
                                           [31:24] of +3, each signed
0x03    ``LOCK``         RW    0x00400008  [6:0] quiet threshold, [25:16] noisy limit
0x04    ``MASK0``        RW    all ones    mask bits 31 to 0
0x05    ``MASK1``        RW    all ones    mask bits 63 to 32
0x06    ``MASK2``        RW    all ones    mask bits 95 to 64
0x07    ``MASK3``        RW    all ones    mask bits 127 to 96
0x08    ``FREQUENCY``    RW    0           reads the integrator sign-extended to 32 bits,
                                           a write of bits [23:0] loads it
0x09    ``PHASE``        RO    0           [15:0] phase accumulator, [22:16] ``pi_code``
0x0A    ``STATUS``       RO    0           [0] lock bit, [1] history valid
======  ===============  ====  ==========  ======================================================

A write to ``FREQUENCY`` loads the integrator at the edge after the one that registers the served
packet, and replaces that edge's integrator update. The increment registered at the following edge
already uses the written value.

Lock detector
-------------

The detector counts cycles with a valid vote sum. Of those, a cycle is noisy when ``|S|`` exceeds the
quiet threshold. After every 1024 valid cycles the lock bit becomes 1 if the noisy count of that window
is at most the noisy limit, and 0 otherwise, and both counts restart. The lock bit changes at the
edge that counts the 1024th valid vote sum of a window, which is edge 7 of its vector. The windows
restart when the lane is enabled.

Host interface
--------------

The host interface runs on ``clk_ring``. A request is taken in a cycle in which ``ring_req_valid`` and
``ring_req_ready`` are both high. Exactly one access is in flight, so ``ring_req_ready`` is low from
the next cycle and, without a reset, high again in the third ``clk_ring`` cycle after the cycle of
``ring_rsp_valid``. Every taken request gets exactly one response, except one abandoned by a reset of
``clk_ring`` alone. An access has taken effect when its response appears. A response carries
``ring_rsp_error`` 1 when the access was refused, and then changes nothing. Outside
``ring_rsp_valid``, ``ring_rsp_rdata`` and ``ring_rsp_error`` are 0.

Address map
~~~~~~~~~~~

=================  =================================================================
address            target
=================  =================================================================
0x0000 to 0x0FFF   tile ``addr[11:8]``, register ``addr[7:0]``
0x1000 to 0x10FF   top registers
0x2000 to 0x20FF   eye histogram bank 0, bin ``addr[7:0]``, read-only
0x2100 to 0x21FF   eye histogram bank 1
0x2200 to 0x25FF   error histogram of level ``addr[10:8] - 2`` (0 for -3 up to 3 for +3)
other              refused
=================  =================================================================

Top registers
~~~~~~~~~~~~~

======  ==================  ====  ======  =========================================================
addr    name                kind  reset   fields
======  ==================  ====  ======  =========================================================
0x1000  ``LOCK_VECTOR``     RO    0       [15:0] lock bit of each lane
0x1001  ``LOSS_OF_LOCK``    W1C   0       [15:0] set when a lane's lock bit falls from 1 to 0
0x1002  ``SUMMARY``         RO    0       [0] all 16 lanes locked, [1] any loss of lock,
                                          [2] eye ready, [3] any error engine stopped with samples,
                                          [4] histogram clear in progress
0x1010  ``EYE_CONTROL``     RW    0       [0] run
0x1011  ``EYE_COUNT``       RW    0       [31:0] samples per window (0 and 1 both mean one)
0x1012  ``EYE_STATUS``      RO    0       [0] ready, [1] active bank, [2] clearing, [3] active full
0x1013  ``EYE_COMMAND``     WO            [0] write 1 to clear the inactive bank
0x1014  ``EYE_OVERRUN``     RW    0       samples skipped while the active bank was full,
                                          saturating, cleared by any write
0x1015  ``EYE_SAMPLES``     RO    0       samples in the active bank
0x1020  ``ERROR_CONTROL``   RW    0       written [3:0] start, [7:4] stop and [11:8] clear engine
                                          n, read [3:0] running and [7:4] clearing
0x1021  ``ERROR_COUNT``     RW    0       [31:0] samples per run of each engine, 0 for no limit
0x1022  ``ERROR_SAMPLES0``  RO    0       samples of engine 0 in its current or last run
0x1023  ``ERROR_SAMPLES1``  RO    0
0x1024  ``ERROR_SAMPLES2``  RO    0
0x1025  ``ERROR_SAMPLES3``  RO    0
======  ==================  ====  ======  =========================================================

A write to a read-only register, a read of ``EYE_COMMAND`` and any unlisted top address are refused.
``LOSS_OF_LOCK`` bits written with 1 clear, unless the same bit is set in that cycle, which wins.

Histograms
----------

The histograms count the monitor words that reach the top. A word is taken only in a sample slot. The
slot bit is 0 in the first cycle after the top's core reset ends and toggles every cycle, and a slot is
a cycle in which it is 1. A valid word in any other cycle is not counted. Each taken word is counted by
read-modify-write. Its bin is read at the end of the slot and written with the saturated increment
(bins stop at 2**32 - 1) at the end of the next cycle. The bin of a sample or error value ``v`` is
``v + 128`` (offset binary).

From the cluster's ``dsp_*`` inputs of lane ``l`` at edge 0, the monitor word reaches the top's
monitor register at edge ``18 - l``, and a slot at the top's monitor register takes it.

Eye histogram
~~~~~~~~~~~~~

The eye histogram counts the sample value in the active bank. With ``EYE_CONTROL.run`` set, each taken
word is counted until the active bank holds ``EYE_COUNT`` samples. The bank is then full. The bank is also
full when ``EYE_COUNT`` is lowered to ``EYE_SAMPLES`` or below. The banks swap, only while ``run`` is set,
at the first cycle after a slot in which the active bank is full and the inactive bank has been cleared
since it was last active. A swap sets ``ready`` (the full bank is now inactive and can be read), resets
``EYE_SAMPLES`` and marks the new inactive bank as not cleared. The word that fills the bank is
counted, and the banks can swap at the end of that same slot, so no word is lost there. While ``run``
is set and the active bank is full, the word of every slot that begins with the bank already full is
skipped and increments ``EYE_OVERRUN``, the slot at whose end the banks swap included.

A clear command writes zeros to the 256 bins of the inactive bank, one per cycle, and then marks it
cleared and drops ``ready``. A clear command during a clear is refused.

After a core reset, bank 0 is active and empty, and bank 1 is cleared. Clearing ``EYE_CONTROL.run``
stops counting. The active bank then becomes readable, and a later ``run`` continues where it stopped.

Error histograms
~~~~~~~~~~~~~~~~

Engine ``n`` counts the saturated error of taken words whose decision is level ``n``. It runs from a
start command until it has counted ``ERROR_COUNT`` words (0 for no limit) or a stop command arrives,
and then stops. A start command sets its sample count to 0 and does not clear its bins. A clear command
to a stopped engine writes 256 zeros, one per cycle. Commands to a running engine other than stop, and
a start or clear during a clear, are ignored. Within one write, stop wins over start, and a clear is
taken only for an engine that was stopped and is not started by the same write. ``ERROR_SAMPLES``
saturates at 2**32 - 1.

Access rules
~~~~~~~~~~~~

=============================================  ============================================
request                                        outcome
=============================================  ============================================
read of the eye bank that is active, with run  refused, SRAM untouched
read of any bank during its clear              refused, SRAM untouched
read of a running error engine's bank          refused, SRAM untouched
read of a stopped or inactive bank             bin value
write to any bin address                       refused
read or write during the reset clear           refused
=============================================  ============================================

A read that meets a sample update on one bank cannot happen, since an SRAM is read by the host only
while its engine does not write it. A bin read is served in the first sample slot after the top
executes the request, and the rules above are applied with the state of that slot, before any swap
at its end. A swap, the end of a clear or an engine's stop between the request and that slot
therefore decides the outcome.

After every core reset the top clears all six SRAMs, which takes 256 cycles, before the first word is
counted. During that reset clear, ``EYE_STATUS.clearing``, the clearing bits of ``ERROR_CONTROL``
and ``SUMMARY[4]`` read 1, an ``EYE_COMMAND`` clear is refused, and error start and clear commands are
ignored. Top registers stay accessible.

Requests that meet
------------------

Requests meet at the top registers, at the histogram banks and at the tile registers. The host has
exactly one access in flight, so two host requests never meet. The rules for ``LOSS_OF_LOCK`` (Top
registers), for a ``FREQUENCY`` write (Tile registers), for the commands of one ``ERROR_CONTROL``
write (Error histograms), for bin reads (Access rules), for the monitor chain (Monitor chain) and for
a reset during an access (Resets) are given there. The remaining cases follow.

A write to a top register takes effect at the edge that ends the cycle in which the top executes it.
A word in the slot of that cycle is taken and counted under the state before the write.

=================================================  ======================================================
requests                                           outcome
=================================================  ======================================================
``EYE_OVERRUN`` write and a word skipped in the    the register holds 1 after the write
same cycle
clear command in a cycle in which the banks        no swap is made in that cycle. The clear writes the bank
would swap                                         that was inactive when it was commanded, and the swap
                                                   waits until that bank has been cleared.
clear command while the inactive bank is already   taken. The bank is cleared again and counts as not
cleared                                            cleared until its last zero is written.
``ERROR_COUNT`` written at or below the samples    that engine takes no further word and stops, as when it
of a running engine                                reaches its count. ``ERROR_COUNT`` is common to the four
                                                   engines.
stop command in the cycle in which a running       the engine stops. Either request alone would stop it,
engine reaches its count                           so the order is free.
=================================================  ======================================================

Resets
------

============================  ====================================================================
reset asserted                effect
============================  ====================================================================
``rst_ring_n`` alone          the host interface is held with ``ring_req_ready`` low. A taken
                              access is abandoned, and its packet is discarded when it returns.
                              Because the reset asserts without a clock, a response can still
                              appear at the first ``clk_ring`` edge after ``rst_ring_n`` falls,
                              carrying the access's own result, and none appears later. Tiles,
                              histograms and the bus keep running.
``rst_core_n`` alone          tiles, ring master, status and histograms reset. A taken access that
                              has not been answered gets a response with ``ring_rsp_error`` within
                              two ``clk_ring`` cycles. Because the ring side registers the core
                              reset once before acting, an access whose acknowledge has already
                              crossed gets its own result, not an error, at the first ``clk_ring``
                              edge after ``rst_core_n`` falls. ``ring_req_ready`` stays low until
                              the core side and every tile are out of reset. The bus keeps running.
both                          both of the above
============================  ====================================================================

Both resets are asserted asynchronously and released through the top's reset synchronizers (two
stages). The core reset then reaches every tile through the same number of register stages, so all
tiles leave reset in the same cycle. A request in the first ``clk_ring`` cycle in which
``ring_req_ready`` is high again after either reset is served normally.

Test mode
---------

With ``test_mode`` at 1 every reset synchronizer holds its output released, so scan shift and capture
are not disturbed by the asynchronous resets. The release acts on the synchronizer's output, so when
``test_mode`` rises during a reset, ``ring_req_ready`` rises two ``clk_ring`` edges sooner than after a
release of ``rst_ring_n``. ``scan_en`` opens every clock gate.
