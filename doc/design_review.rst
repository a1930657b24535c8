Kilkeel-CDR design review
=========================

The plan of Kilkeel-CDR, which is now the Kilkeel-CDR specification, was reviewed against its
requirements before any design work. Concrete cases were worked through it step by step for ordinary
operation, for limits and mode changes, and for budgets (area and pin counts against the floorplan,
timing across boundaries and corners, and the clock and power plans). Only faults that could be shown
with a failing case were kept, and the plan was changed for each of them. The later changes to the loop
filter and the clock gate were reviewed in the same way, and gave rows R2-1 and R2-2.

Faults
------

The last column names the bench runs and checks that cover each fault. A bench run is named by its
``test`` plusarg. A row marked open is not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The eye banks swapped on the sample count alone. A window of 2,000 samples lasts 4 us, while
       reading 256 bins over the ring takes longer. A swap then lands in the middle of a readout, the
       third window is added onto the uncleared first, or a clear and a read-modify-write meet on the
       single-port SRAM in one cycle.
     - high
     - The banks swap only between sample slots, and only when the inactive bank has been cleared since
       it was last active. A full active bank stops counting, and ``EYE_OVERRUN`` counts the skipped
       samples. A ready flag tells the host that a full bank can be read.
     - Cluster runs ``test=eye`` and ``test=timed``, and ``make test_hist_eye``, which compares
       ``cdr_hist_eye`` with the model in every cycle.
   * - DR2
     - The error engines counted without end, so every host read and clear of them was refused. The
       SRAMs were never cleared, so counts after power-up started from random words.
     - high
     - An engine counts a programmed number of words or until stopped, and is read and cleared while
       stopped. Every core reset clears all six SRAMs before the first word is counted.
     - Cluster runs ``test=error``, ``test=error_count`` and ``test=timed``, the gate-level runs,
       which start the SRAMs from random contents, and ``make test_hist_error``, which compares
       ``cdr_hist_error`` with the model in every cycle.
   * - DR3
     - The integral gain was applied as ``floor(S / 2**ki)`` ahead of the integrator. Sums of 0 to +64
       then gave 0 and sums of -1 to -64 gave -1, so zero-mean votes walked the integrator down to
       saturation.
     - medium
     - The integrator adds the vote sum without rounding, and no shift discards bits ahead of an
       accumulator. The specification gives the lock point for zero-mean votes. The form of the
       integral gain was changed again by R2-1.
     - Tile run ``test=zero_mean``.
   * - DR4
     - A disabled lane that was being monitored froze with its valid bit at 1. One eye bin and one
       error bin then counted every second cycle, the lock bit still read locked, and enabling the lane
       again fed seven stale vectors into the loop. After reset the unreset history held unknown values
       that reached the loop.
     - medium
     - The monitor valid bit and the lock bit are qualified by the lane enable on the free clock. On
       disable the input valid is forced low, and the clock gate closes only after the pipeline has
       drained. A history valid bit, cleared by reset, zeroes the votes that reach into an unloaded
       history. The code register is reset.
     - Tile run ``test=disable``, cluster run ``test=lane_disable``, and the four-state reset check
       (``scripts/check_reset.py``).
   * - DR5
     - A level of +112 against a sample of -20 gives an error of -132, which wrapped to +124 in 8 bits
       and flipped both the detector's error sign and the histogram tail.
     - low
     - The slicer subtracts in 9 bits and the detector takes the sign from bit 8. The error sent to the
       histograms saturates to 8 bits.
     - Tile run ``test=extremes``.
   * - DR6
     - A core reset alone arrived during an accepted ring write. The core side left reset still seeing
       the held request and performed the write a second time, while the host got an error, and the
       late response was taken as the answer to the next access. A packet could also be lost in a tile
       that was still in reset, which hung the ring master.
     - high
     - The request and acknowledge form a four-phase handshake. The ring side withdraws its request
       through its own synchronized copy of the core reset, and the core side serves only after it
       has seen the request low. Packets carry a sequence bit, and stale returns are discarded. The
       ring master starts only after all tiles are out of reset.
     - Cluster runs ``test=core_reset``, ``test=ring_reset`` and ``test=host_reset``.
   * - DR7
     - A core reset cleared the bus valid bit in each tile. The neighbouring port then lost the 16
       words in flight and every word sent during the reset, although its link has nothing to do with
       this reset.
     - high
     - The bus stage has neither a reset nor a clock gate. Its valid bit flushes from ``bus_in_valid``
       within 16 cycles.
     - Cluster run ``test=bus_reset``, tile run ``test=reset``, and the four-state reset check.
   * - DR8
     - Asynchronously reset control flops have no scan twin in ASAP7. ``DFFASRHQNx1`` is the only flop
       with a reset, and no ``SDFH`` cell has one, so about 300 flops a tile stayed off the chains.
     - high
     - All resets are synchronous. ``DFFASRHQNx1`` is used only inside ``cdr_reset_sync``, off the
       chains, and ``test_mode`` forces its output released.
     - The scan shift check (``scripts/check_scan.py``), and the floorplan check's rule that no plain
       flop lies outside the reset synchronizers.
   * - DR9
     - The proportional shift, the frequency add, the clamp to 4096 and the 16-bit phase add in series
       in one cycle took about 1.13 ns at the SS corner with default carry logic.
     - high
     - The integrator and the clamped increment are registered at edge 6, and the phase accumulator and
       the code register load together at edge 7. The latency stays 7 cycles. Parallel-prefix adders
       are used where needed.
     - Placed timing of the tile (run ``tile-place-2``), and the bench figure
       ``loop_latency_cycles`` = 7.
   * - DR10
     - With the bus band at the south edge of the tile, the 110 um crossing lay on the launch side,
       where the tile's clock latency counts against the 550 ps output budget at tile 15.
     - medium
     - The bus band is at the north edge. The crossing is then on the capture side, and tile 15
       launches at the cluster's north edge.
     - Cluster timing of the bus ports at sign-off (run ``cluster-final-6``), where the tile inputs
       keep 27.6 ps of setup at SS in the final report.
   * - DR11
     - The tile area sum had dropped its 10% for clock tree and repair. 3,170 um2 of cells on a
       50 x 100 um core is 63% utilization, not 58%.
     - medium
     - The allowance is kept in the sum, and the outline is derived from the scan netlist's cell
       area with the growth measured after the clock tree and hold repair.
     - The floorplan check, which reads 54.4% placed, 57.9% after the clock tree and 58.3% routed
       (run ``tile-final-2``).
   * - DR12
     - Seven rows at the tile width hold about 6,500 sites, but the 257 bus flops with their inverters
       need about 7,200 sites, and about 12,400 at 58%.
     - medium
     - The bus band holds the bus cells at 58% over the span of the bus pins, which takes 21 rows.
     - The slice-map site check (``scripts/check_slice_sites.py``). After the clock tree every
       scripted register is 0.000 um from its site.
   * - R2-1
     - Changing the integral gain on a running lane rescaled the learned frequency, because the
       frequency term was ``F >> ki``. With ``ki`` at 8 and ``F`` at 102,400 the frequency term was 400.
       A write of ``ki`` 12 made it 25, a drift of 375 phase units per cycle until the integrator had
       learned the frequency again.
     - high
     - The arithmetic uses a fixed binary point. The integrator adds ``S * 2**ki``, a left shift that
       discards nothing, and the frequency term is ``F >>> 11``, a constant shift. A change of ``ki``
       changes the loop's response and keeps its frequency.
     - Tile run ``test=gain_change``.
   * - R2-2
     - A closed datapath clock gate blocked the synchronous reset of a disabled lane. Every lane is
       disabled at power-up, so the integrator, the phase, ``pi_code`` and the history valid bit kept
       old or random values through reset.
     - high
     - The gate is open while the tile's registered reset is asserted. A reset lasts at least two
       cycles at the tile, so at least one gated edge falls inside it. The history valid bit is
       cleared whenever the lane is disabled.
     - Tile run ``test=disable`` (reset while disabled) and cluster run ``test=bus_reset``.

Cases that close
----------------

The following cases were worked through and close on the plan's numbers.

* the vote tree at edge 4
* the history path from symbols 62 and 63 across the tile height
* the histogram read-modify-write, which rests on the typical-only SRAM view
* the DSP and interpolator port budgets
* the 7-cycle loop latency
* the count of west-edge pins on M4 and M6
* the bus's share of the M5 tracks

The split of the static IR drop between tile and cluster (0.8% and 2.2% of a 3% total) is checked by
the IR analysis of each level's sign-off. Run ``tile-final-2`` read 0.55% in the tile and run
``cluster-final-5`` 0.99% in the cluster, 1.54% together.
