Cluster detailed routing on the global-route database of run cluster-gr-3
=========================================================================

Commit 5ad1760's database (run cluster-gr-3: no overflow, setup -44.5 ps and hold -2.6 ps at global
route), ``flow/cluster/detail_route.tcl`` at 8 threads with a marker report after each iteration
(``-drc_report_iter_step 1``). The first attempt, in the session before, was stopped in its second
iteration; its first iteration matches this one.

==========  ========  ===========================================
iteration   markers   within 20 um of the host ports' corner
==========  ========  ===========================================
0           5,163     not written
1           3,199     2,851
2           3,114     2,892
==========  ========  ===========================================

Each iteration took about 20 to 35 minutes. The run was stopped in its fourth iteration, since the
markers away from that corner had fallen from about 2,300 to 220 while those at it did not fall.

Where the markers lie
---------------------

Binned by the centre of each marker, 2,851 of 3,199 after the second iteration lay between y = 1,250
and 1,270 um and x = 46 and 58 um, where the east edge meets the lowest SRAM. The nets named most
often were the ring controller's request and the port buffers of ``ring_req_addr`` and
``ring_req_wdata``. The pin plan put the host group (``clk_ring``, ``rst_ring_n``, chain 9 and 85
``ring_*`` ports) on every second M4 track, 89 pins in 8.5 um of the edge, with their port buffers and
the ring controller's registers behind them. Types, first report::

    Lef58EolKeepOut M4 473, M2 438, M3 351, M5 146
    Short           M3 259, M2 218, M4 155
    Metal spacing   M3 196
    CutSpacingTable V3 117, V4 84

The lowest SRAM's column held 90 markers, and every SRAM signal pin was reported off its M4 track
(DRT-0418, DRT-0419), as the probe of the session before had found.

Changes that followed
---------------------

- The SRAM stack lies on a 2.16 um grid at a pitch of 43.2 um, which puts all 444 SRAM signal pins on
  M4 tracks; the floorplan stage refuses an SRAM pin off its track (commit d337557).
- The host group lies below the SRAM stack as placed, on every eighth track over 34 um; the floorplan
  stage refuses a port under an SRAM or its halo. With the stack's new pitch, the old plan put the
  group's last pins under the lowest SRAM, as a reading of the port positions showed; the run begun
  from that floorplan was stopped in its clock-tree stage and is not recorded further.
- Detailed routing runs at 12 threads and writes its markers after each iteration, at most 24.

A shortened copy of this run (two iterations) was started on the same database to try the final
report, the GDS stream, the cluster's views and the sign-off configuration on a routed cluster.
