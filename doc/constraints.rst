Kilkeel-CDR constraints
=======================

The timing constraints of ``cdr_tile`` and ``cdr_cluster`` are written in SDC in the units of the ASAP7
libraries (ps and fF). Each level has one file that holds every constraint, arranged by clock and
interface, and a short file for each mode that names the mode and reads it. The clocks, periods,
uncertainties, corners and the cluster's port budgets are the specification's, as given in the
Kilkeel-CDR specification, sections Clocks and modes and Targets. The constraints add the tile's port
budgets, the budgets of the scan ports and the timing exceptions, each with its reason.

Files
-----

======================================  ==============================================================
file                                    use
======================================  ==============================================================
``constraints/cdr_tile.sdc``            every constraint of the tile, for the mode named by the caller
``constraints/cdr_tile_func.sdc``       sign-off, mode ``func``
``constraints/cdr_tile_shift.sdc``      sign-off, mode ``shift``
``constraints/cdr_tile_flow.sdc``       the OpenROAD flow, with ``scan_en`` and ``test_mode`` free
``constraints/cdr_tile_views.sdc``      timing views of the tile, as ``func`` without driving cells
``constraints/cdr_cluster.sdc``         every constraint of the cluster
``constraints/cdr_cluster_func.sdc``    sign-off, mode ``func``
``constraints/cdr_cluster_shift.sdc``   sign-off, mode ``shift``
``constraints/cdr_cluster_flow.sdc``    the OpenROAD flow, with ``scan_en`` and ``test_mode`` free
======================================  ==============================================================

The flow SDC times ``clk_core`` at 1.000 ns with both scan controls free, so placement, the clock tree
and timing repair see the functional paths and the scan shift paths together. Hold repair then also
covers the shift paths, which have the least hold margin. Sign-off reads the mode files, which hold the
scan controls by case analysis.

The tile's timing views for the cluster must be written with the views SDC. The cluster drives every
tile pin with its own cells, and a driving cell in the tile's SDC would be counted into every arc of
the view a second time.

Common settings
---------------

* On-chip variation is the specification's, early and late on cell and net delays. The six
  ``fakeram7_256x32`` SRAMs of the cluster have only a typical view and get 10% on their cell delays.
* Every input port of both levels, clocks included, is driven by ``BUFx2_ASAP7_75t_L``. Outputs carry
  10 fF on the bus and 4 fF elsewhere.
* Port delays count from the mean clock arrival at the registers of the level, which the SDC takes from
  the sign-off library (``at_mean_arrival``). Before the clock tree this is the ideal clock. A flow must
  read the SDC again between clock tree synthesis and timing repair, with ``::clock_tree_built`` set to
  1, so that the budgets then count from the built tree.
* Minimum delays are 0 at the cluster ports, as in the specification's budgets, and -20 ps at every
  data port of the tile (see Hold).

Tile port budgets
-----------------

The tile's budgets are derived from the cluster's and are not locked. For an input with delay ``Y``
the tile keeps ``T - u - Y`` for its path from the pin to the register, setup included. For an output
with delay ``X`` it keeps ``T - u - X`` from the clock to the pin. ``T`` is the 1,000 ps period and
``u`` the 30 ps setup uncertainty.

The ``dsp_*`` and ``pi_code`` pins face the cluster's west ports, the bus enters tile 0 from the
cluster's south edge, and tile 15's bus outputs leave at the cluster's north edge. These budgets are
the cluster's plus 50 ps. Of that, 20 ps is for the offset of a tile's clock from the cluster's mean
arrival, as the trunk leaves it, and 30 ps for the cluster's port buffer and the short wire from the
cluster port to the facing tile pin.

Between tiles the bus, ring, monitor and scan ports abut, and the flat path from a register of one
tile to a register of the next must fit in one period. With ``O`` kept for the output of the tile
below and ``I`` for the input of the tile above, the condition is ``O + I + s + w <= T - u``, where
``s`` is the clock skew between the two tiles and ``w`` the wire across a channel of at most 10 um.
The last column gives the room left for ``s + w``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 6 9 9 34

   * - ports
     - edge
     - dir
     - delay
     - kept
     - derived from
   * - ``dsp_*``
     - west
     - in
     - 450 ps
     - 520 ps
     - cluster's 400 ps + 50 ps
   * - ``pi_code``
     - west
     - out
     - 450 ps
     - 520 ps
     - cluster's 400 ps + 50 ps
   * - ``bus_in_*``
     - south
     - in
     - 600 ps
     - 370 ps
     - cluster's 550 ps + 50 ps at tile 0, 230 ps left between tiles
   * - ``bus_out_*``
     - north
     - out
     - 600 ps
     - 370 ps
     - cluster's 550 ps + 50 ps at tile 15
   * - ``ring_in_*``, ``mon_in_*``, ``scan_in``
     - south
     - in
     - 400 ps
     - 570 ps
     - abutment, 80 ps left between tiles
   * - ``ring_out_*``, ``mon_out_*``, ``scan_out``
     - north
     - out
     - 650 ps
     - 320 ps
     - abutment
   * - ``rst_core_n``
     - east
     - in
     - 600 ps
     - 370 ps
     - one register behind the pin
   * - ``scan_en``, ``test_mode``
     - east
     - in
     - 500 ps
     - 470 ps
     - binds in the flow only

The bus pair keeps 370 + 370 = 740 ps of the 970 ps. The bus register sits in the north band, so the
input keeps the crossing of the tile height and the output only the register and its inverter. The
ring, monitor and scan pairs keep 570 + 320 = 890 ps. Their inputs get the larger share, because a
ring packet is decoded between the pin and the configuration registers that it writes. In the first
placed tile (run tile-place-1) these write paths had the least setup slack of the tile. Tile 0's inputs come from the cluster's
own registers and tile 15's outputs go to them, and the cluster times those paths through the tile's
timing view.

``rst_core_n`` is registered once near its pin, so it needs little time inside. ``scan_en`` and
``test_mode`` are held by case analysis in both sign-off modes, and their budget binds only in the
flow, where it sizes the scan enable tree.

The same delays apply in ``shift``. The paths are then timed against 10.0 ns, so the tile keeps 9 ns
more on every port.

Hold
~~~~

Every data port of the tile has a minimum delay of -20 ps, inputs and outputs alike. An input path must
then be 20 ps longer than the register's hold time and the 8 ps hold uncertainty require, and an output
must not change within 28 ps of the clock edge. Each tile alone therefore tolerates a neighbour, or the
cluster's mean, clocked up to 20 ps from its own clock. Between tiles 7 and 8, which lie on different
halves of the trunk, the two sides together cover 48 ps of skew.

Cluster port budgets
--------------------

The functional budgets, drivers and loads are the specification's and apply in both modes. The scan
ports and scan controls have the budgets below, with a minimum delay of 0.

=============================  ====  ============  ==========  ===========  ======  =====================
ports                          dir   clock         ``func``    ``shift``    load    note
=============================  ====  ============  ==========  ===========  ======  =====================
``scan_in[8:0]``               in    ``clk_core``  100 ps      4.0 ns               chains 0 to 8
``scan_out[8:0]``              out   ``clk_core``  100 ps      4.0 ns       4 fF
``scan_in[9]``                 in    ``clk_ring``  4.0 ns      4.0 ns               chain 9
``scan_out[9]``                out   ``clk_ring``  4.0 ns      4.0 ns       4 fF
``scan_en``, ``test_mode``     in    ``clk_core``  100 ps      100 ps               binds in the flow only
=============================  ====  ============  ==========  ===========  ======  =====================

In ``shift`` the scan ports have 4.0 ns of the 10 ns period, as the host ring port has, for a tester at
the shift clock. In ``func`` they carry no data. The kit's ``SDFH`` checks setup on ``SI`` whatever the
scan enable is, so the budgets of 100 ps stay in the SDC, but the paths from ``scan_in[8:0]`` and to
``scan_out[8:0]`` are false in ``func`` (see Exceptions). Timed in ``func``, the two end registers of
chain 8 counted as port registers and lay 96.3 and 66.7 ps after the mean arrival at SS, against the
specification's 50 ps (run cluster-final-2).

Exceptions
----------

Each exception in the SDC has its reason written above it, and none covers every path of a clock.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - exception
     - level
     - reason
   * - case analysis on ``scan_en`` and ``test_mode``, 0 in ``func`` and 1 in ``shift``
     - both
     - static within a mode, changed only between test patterns
   * - ``set_false_path`` from ``scan_in[8:0]`` and to ``scan_out[8:0]``, in ``func`` only
     - cluster
     - with ``scan_en`` at 0 each scan flop that a scan input reaches loads ``D``, and its next state
       does not depend on ``SI``. ``make check_scan_ports`` (``scripts/check_scan_ports.tcl``) shows
       this on the routed netlists of both levels. Every endpoint of each scan input is an ``SI`` pin,
       its flop's ``SE`` simulates to 0 under the mode's case analysis, and the flop's Liberty next
       state with ``SE`` at 0 is the same for both values of ``SI``. With the shift SDC the check
       fails. Each scan output sees one register through buffers only, and it is read only while
       shifting.
   * - ``set_max_delay -ignore_clock_latency 1000`` and ``set_false_path -hold`` from ``rst_core_n`` and
       ``rst_ring_n``
     - cluster
     - asserted without a clock and released through ``cdr_reset_sync``
   * - ``set_max_delay -ignore_clock_latency 1000`` and ``set_false_path -hold`` from the crossing
       registers of ``u_ring_ctrl.u_host`` to ``clk_core``
     - cluster
     - request, hold and the held request word, host side to core side
   * - ``set_max_delay -ignore_clock_latency 1000`` and ``set_false_path -hold`` from the crossing
       registers of ``u_ring_ctrl.u_master`` to ``clk_ring``
     - cluster
     - acknowledge, core ready and the held response word, core side to host side

The tile's ``rst_core_n`` comes from the cluster's reset pipeline and is an ordinary synchronous input.

Crossings
~~~~~~~~~

``clk_ring`` and ``clk_core`` are asynchronous. Clock groups or full false paths would leave the
crossings without any bound, so each is bounded instead by one ``clk_core`` period, measured without
clock latency, and only its hold check is removed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - launching registers
     - scheme
   * - ``u_ring_ctrl.u_host.request``
     - level into ``u_ring_ctrl.u_request_sync``
   * - ``u_ring_ctrl.u_host.hold``
     - level into ``u_ring_ctrl.u_hold_sync``
   * - ``u_ring_ctrl.u_host.request_write``, ``request_address`` and ``request_wdata``
     - held word, captured into ``u_ring_ctrl.u_master.access_*`` once the synchronized request is
       seen
   * - ``u_ring_ctrl.u_master.acknowledge``
     - level into ``u_ring_ctrl.u_acknowledge_sync``
   * - ``u_ring_ctrl.u_master.core_ready``
     - level into ``u_ring_ctrl.u_core_ready_sync``
   * - ``u_ring_ctrl.u_master.response_rdata`` and ``response_error``
     - held word while the acknowledge is high, captured into ``ring_rsp_rdata`` and
       ``ring_rsp_error``

In ``func`` the scan inputs of chains 0 to 7, which reach tile 0's pins without a register of the
cluster, are untimed by the exception above, so the sign-off's crossing search takes them as
asynchronous inputs. They are listed there as static, with that exception as the reason.

Each synchronizer is a ``cdr_sync`` of two flops. A held word reaches its capture register within one
core period of its launch. The core side captures the request word no earlier than two core edges
after the request has reached the first synchronizer stage, so the word is settled by then. In the
other direction the synchronizer runs at 10 ns, which leaves far more. The bound on ``rst_core_n`` and
``rst_ring_n`` covers the recovery checks at ``u_core_reset_sync``, ``u_ring_reset_sync`` and
``u_core_reset_ring_sync``, and the asynchronous assertion through them to the registers that sample
the synchronized resets.

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` holds a placed or routed database and the flow's settings to the
floorplan and scan targets of the Kilkeel-CDR specification. CI runs it on the placed tile::

    python3 scripts/check_floorplan.py --level cdr_tile build/cdr_tile/3_place.odb

It reads the database through ``openroad -python``, prints one line for each item, and exits with 1 on
any miss, on a missing or unreadable input, or when OpenROAD ends without a verdict.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - item
     - rule
   * - settings
     - ``core_utilization`` and ``scan_chains`` in the flow's settings equal the targets, and
       ``max_routing_layer`` is at or below the level's top signal layer
   * - outline
     - core aspect ratio 1.6 to 2.5 (tile), every instance placed, core utilization within the window
       below
   * - keep-outs
     - every cell inside the core, and none on a hard blockage or a macro's halo
   * - pins
     - each port on its edge, ``dsp_*`` on M4 and M6 in the band of its symbol, ``pi_code`` between
       symbols 31 and 32, the bus on M5, each north output at exactly the x of its south input, ring,
       monitor and scan pins in the east half, clock and controls at mid-height, no pin above the top
       signal layer
   * - macros
     - none in the tile, and at the cluster the SRAMs and tiles in R0, the tiles in one column with
       channels of at most 10 um
   * - scan
     - one chain for each ``scan_in`` bit, each traced through buffers and inverters from
       ``scan_in[i]`` to ``scan_out[i]``, every flop on exactly one chain except the reset
       synchronizers, every ``SE`` pin on ``scan_en``
   * - layers
     - the database's routing limit, supply shapes, signal wires and routing guides at or below the
       level's top layers

A band is one 64th of the core height. The pins are spread over the die, which can extend one row
beyond the core at each end, so a pin may lie up to one row outside its band.

The target utilization of 58% is that of the finished tile. The flow sizes the core from the scan
netlist with the growth measured from that netlist to the tile after the clock tree and hold repair
(``growth_allowance``, 1.165), so a tile placed without a tree reads at least 58 / 1.165 = 49.8%. The
core width is rounded up to the placement grid (0.432 um in about 44.5 um), which can take up to one
point more. Before the tree the window is therefore 48.8% to 58%. Below it the outline is larger than
the netlist needs, and above it the allowance is already spent. After the tree the window is 56% to
60%. Two points either side are 3.4% of the core area, or about 1.5 um of the tile's width at its
fixed height, and a larger miss means that the outline must be redone from the latest netlist. The
check tells the two stages apart by the clock net, because before the tree the ``clk_core`` port drives
only register clock pins and clock gates.

The aspect ratio is checked between 1.6 and 2.5 rather than at 2. The height is fixed at 341 rows,
which puts the tile on the cluster's 95.04 um pitch, and the width follows from the cell area, so the
ratio moves with the netlist.
