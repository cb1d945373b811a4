Top back end 8
==============

``wl_top`` built by ``make finish-wl_top`` in the repository's build folder
on the views of partition run 7 (``build/wl_port/views``, the partition
that sign-off run 11 passes), the first make build of the top on them.
The make run started at 4b86ce4, whose flow differs from top trial 9 in
two stages that run before the route:

- the shift stage leaves the partitions' cluster outputs
  (``port<i>_rp_*`` and ``port<i>_throttle``) out of its hold repair,
  since the shift SDC counts them from the mean register arrival while the
  partitions launch them; in trial 9 that repair put hold cells on 45 of
  them that broke their functional output budgets;
- the global route takes the 576 mesh nets (``mesh_over_*``) in its first
  pass with the clock nets, on the clock layers M5 to M7, since 108 mesh
  repeaters of trial 9 were over the slew limit after detours.

Make reads each stage's script when the stage starts, so the swap and
holdeco stages of this build will run the scripts of the later commits
(16be097 and 088d408). The Makefile that the run parsed is that of
4b86ce4; 7af5dfe later adds ``flow/hold_eco_func.tcl`` and the functional
SDC to the holdeco stage's inputs, so a later ``make`` runs both levels'
holdeco stages again. 955065b changes a comment in ``flow/top_grt.tcl``,
so a later ``make`` also runs the top's global route and every stage after
it again.

Figures
-------

Slow-corner setup and fast-corner hold from each stage's own report
(``report_slack``), in ps, against top trial 9 (same flow before the two
changes, on build 6e's views, its stages run one by one).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 9
     - Back end 8
   * - placement, ``clk_log`` and ``clk_mesh`` (aims -56 and -50 ps)
     - met, -41.7
     - met, -17.5 (TNS -35.4)
   * - tree stage, ``clk_log``; bounded paths
     - -81.4; -343.3
     - -82.3 (TNS -2,866); -492.8 (TNS -1,410)
   * - shift stage, hold in shift at SS before and after its repair
     - -269.6 to -158.1; 1,875 hold cells
     - -328.8 to -218.4 (TNS -272.4); 573 hold cells; 3,640 cluster
       outputs left out
   * - global route before its repairs: ``clk_log``, ``clk_port<i>``,
       ``clk_mesh``, bounded paths
     - -425.0, -70.1 to -75.0, -112.0, -93.2
     - -615.0, met, -96.5, -207.2
   * - global route after its repairs
     - -143.8, -44.4 to -52.6, -86.7, -44.8
     - -218.1 (TNS -13,935), met, -77.6 (TNS -4,067), -130.3
   * - hold at FF after the repairs
     - ``clk_log`` -21.4
     - ``clk_log`` -42.9 (TNS -268.5), every other group met
   * - slew and capacitance misses on the global routes
     - 54 and 0
     - 51 and 0 after three rounds (1,255 and 1 before the repairs)
   * - cell area, utilization after the global route
     - 124,910 um2, 61%
     - 124,894 um2, 61%
   * - global-route stage time
     - 4,297 s
     - 5,172 s

The shift stage's worst after its repair is the bounded ``rst_*`` inputs
(two endpoints, whose delay cells it takes out again for the functional
700 ps bound). The clock and mesh nets routed alone came to 137,100 um of
guides, against 158,339 um in the full route; the ten longest in the full
route include eight mesh nets at about 296 um for about 180 um alone. The
stage's timing reads the full route's guides, with their detours, while
the detailed route gets the guides of the first pass.

Reading
-------

- The make build of the top meets both placement aims on partition run 7's
  views, which trial 9 showed only with commands run by hand.
- The shift stage no longer pays for the cluster outputs: 573 hold cells
  against 1,875, and every ``clk_port<i>`` group meets setup on the global
  routes, where trial 9 read -44.4 to -52.6 ps on outputs behind those
  cells.
- The global route reads worse than trial 9 on ``clk_log`` (-218.1 against
  -143.8 ps after the repairs). The worst path,
  ``u_link4.queue_read`` to ``axi_rready``, launches at 735.5 ps on the
  estimate against a 579.4 ps capture reference; the stage's timing reads
  the clock nets' full-route detours, so its clock arrivals are later than
  the detailed route's (trial 9's -143.8 ps read -98.2 ps on its extracted
  route). Whether the mesh nets on M5 to M7 also crowd the other long
  nets there was not read.

Route
-----

The detailed route (``flow/top_route.tcl``, 14 threads) had not ended at
this record. It converges more slowly than trial 9's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Trial 9
     - Back end 8
   * - 0
     - 28,374
     - 40,945
   * - 1
     - 6,420
     - 11,810
   * - 2
     - 5,693
     - 10,614
   * - 3
     - 959
     - 4,462
   * - 9
     - 100
     - 2,522
   * - 10
     - 39
     - 2,197
   * - 13
     -
     - 1,559 (the last before this record)

Trial 9 went on to 0 in 5,780 s. Back end 8's iterations from the 6th
take 5 to 9 minutes each and the count falls by 7 to 13% an iteration, so the route, the swap and holdeco stages and
the top's sign-off did not fit in this session. Where the violations lie
was not read (the router writes its report at the end).
