Runs
====

Each run that decided something, newest last. Slack is the slow corner's
worst setup slack in ps over the level's clocks; hold, overflow and DRC
are given once a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`first_synthesis`
     - ``wl_port``
     - synthesis
     -
     -
     -
     -
     -
     - 6,229 um2
   * - :doc:`placement_trial_1`
     - ``wl_port``
     - placement repair
     - -65.1
     - -40,817
     - not measured
     -
     -
     - 7,405 um2
   * - :doc:`placement_trial_1`
     - ``wl_top``
     - placement repair
     - -97.2
     - -19,945
     - not measured
     -
     -
     - 107,822 um2
   * - :doc:`placement_trial_2`
     - ``wl_port``
     - clock tree; global route stopped
     - -53.1 (placed), -270.1 (after tree)
     -
     - met at SS and FF after the tree
     - not cleared
     -
     - 75% utilization
   * - :doc:`placement_trial_2`
     - ``wl_top``
     - placement repair
     - -23.7
     -
     - not measured
     -
     -
     -
   * - :doc:`top_backend_1`
     - ``wl_top``
     - clock tree; global route stopped
     - -377.2 (after tree)
     -
     - met at SS and FF after the tree
     - 146,145 to 287,239
     -
     - 64% utilization
   * - :doc:`partition_run_1`
     - ``wl_port``
     - GDS and views; whole sign-off FAIL (21 checks passed)
     - -2.2 (after tree), -298.4 (global route), -288.4 (sign-off)
     - -54,420 (sign-off)
     - met in func; -31.2 at SS in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 8,707 um2, 67.6%
   * - :doc:`partition_run_1` (sign-off run 3)
     - ``wl_port``
     - whole sign-off OPEN (24 checks passed)
     - -288.4 (sign-off)
     - -54,420 (sign-off)
     - met in func; -31.2 at SS in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 8,707 um2, 67.6%
   * - :doc:`top_backend_2`
     - ``wl_top``
     - GDS; whole sign-off run 1 FAIL
     - -192.5 (after tree), -453.7 (global route), -560.2 (final)
     - -217,376 (final)
     - -205.6 at FF in func, -677.4 at SS in shift (sign-off)
     - 0
     - 3 router (Rect Only at the ``clk_apb`` pin), 0 in the deck
     - 61% utilization with the macros
   * - :doc:`partition_run_2`
     - ``wl_port``
     - GDS and views without ECO; whole sign-off run 4 FAIL (23 checks
       passed, constrained fixed since)
     - +20.0 (after tree, 100 ps margin), -153.1 (global route), -183.6
       (sign-off)
     - -21,906 (sign-off)
     - -10.6 at FF in func, -48.8 at SS in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 8,767 um2, 69.6%
   * - :doc:`top_backend_3`
     - ``wl_top``
     - GDS without ECO; sign-off in groups (IR and gate-level simulation
       pass)
     - -207.1 (after tree), -365.6 (global route), -390.1 (sign-off)
     - -181,349 (final)
     - -124.1 at FF in func, -194.5 at SS in shift (sign-off)
     - 0
     - 1 router (M2 spacing at a bank 5 pin)
     - 61% utilization with the macros
   * - :doc:`partition_run_3`
     - ``wl_port``
     - eco stage's detailed route, not finished
     - -7.6 (after tree), -265.4 (global route), -220.7 (route, extracted),
       -20.9 (eco repair's estimate)
     - -31,339 (global route), -41,866 (route)
     - -10.1 at FF (global route); met at FF and SS on the eco repair's
       estimate
     - 0
     - route stage: 0 router violations (7,887 to 0 in five passes)
     - 8,948 um2, 71% after the eco repair
   * - :doc:`partition_run_4`
     - ``wl_port``
     - GDS and views without ECO; whole sign-off run 5 OPEN (24 checks
       passed, slack and electrical open); eco route stopped, not
       converging
     - -7.6 (after tree), -162.3 (global route), -193.3 (final and
       sign-off), -26.0 (eco repair's estimate)
     - -16,512 (final)
     - -8.0 at FF in func and shift, -4.7 at SS (sign-off)
     - 0
     - 0 (router and deck)
     - 8,818 um2 cells (sign-off), 70%
   * - :doc:`top_backend_4`
     - ``wl_top``
     - GDS without ECO on the views of partition run 4; sign-off in groups,
       then a whole run: OPEN, 25 checks passed (``drc`` included)
     - -191.0 (after tree), -325.4 (global route), -408.9 (final and
       sign-off)
     - -227,320 (final, ``clk_log``)
     - -128.4 at FF in func, -241.1 at SS in shift (sign-off)
     - 0
     - 0 router violations
     - 124,427 um2, 61% utilization with the macros
   * - :doc:`top_backend_5`
     - ``wl_top``
     - GDS with the clock nets and Gray buses routed first, from back end
       4's shift stage; whole sign-off run OPEN, 25 checks passed
     - -313.1 (global route, full-route clocks), -309.5 (final), -334.0
       (sign-off)
     - -55,057 (final, ``clk_log``)
     - -7.8 at FF in func, -55.5 at SS in shift (sign-off)
     - 0
     - 0 router violations
     - 124,427 um2, 61% utilization with the macros
   * - :doc:`partition_trial_1`
     - ``wl_port``
     - global route, in a build folder of its own, not routed; chains
       restitched in tree order, 60 um repeaters, repair on the global
       routes
     - -3.4 (placed), -5.6 (after tree), -124.2 (global-route repair's
       estimate), -544.3 (after the incremental route)
     - -60,077 (global route)
     - -14.1 at FF (global route); 932 hold buffers from the tree stage
       against 2,445
     - 0
     -
     - 9,056 um2, 72%
   * - :doc:`top_backend_6`
     - ``wl_top``
     - GDS from synthesis on the views of partition run 4; whole sign-off
       run SIGNOFF FAIL, 25 checks passed, clocks failed only on a stale
       pending row (every clocks item passed)
     - -181.0 (after tree), -420.0 (global route, fresh session), -501.9
       (final), -501.9 (sign-off)
     - -273,797 (final, ``clk_log``)
     - -5.2 at FF in func (final), -5.2 at FF in func, -213.1 at SS in shift (sign-off)
     - 0
     - 0 router violations
     - 125,619 um2, 61% utilization with the macros
   * - :doc:`release_1.0`
     - ``wl_port``
     - release 1.0's own ``make signoff`` on partition run 4's layout:
       SIGNOFF OPEN, 25 checks passed; release run SIGNOFF FAIL (slack,
       electrical)
     - -193.3 (sign-off)
     - -14,390 (sign-off)
     - -8.0 at FF (sign-off)
     - 0
     - 0 router violations
     - 8,818 um2 of cells
   * - :doc:`release_1.0`
     - ``wl_top``
     - release 1.0's own ``make signoff`` on top back end 6's layout:
       SIGNOFF OPEN, 26 checks passed; release run SIGNOFF FAIL (slack, electrical, levels)
     - -501.9 (sign-off)
     - -277,600 (sign-off)
     - -5.2 at FF in func, -213.1 at SS in shift (sign-off)
     - 0
     - 0 router violations
     - 125,619 um2, 61% utilization with the macros
   * - :doc:`partition_trial_2`
     - ``wl_port``
     - global route, three builds of their own, not routed; chains
       restitched in tree order, fixed slack tables, with the proposed wire
       RC (2, 2b) and anchored release outputs (2)
     - -260.6 (2), -154.3 (2b), both on the proposed RC; -268.4 (2c,
       platform RC)
     - -64,795 (2), -17,399 (2b), -33,792 (2c)
     - -48.5 (2), -16.7 (2b), -28.1 (2c) at FF on the global routes; 851,
       878 and 935 hold buffers from the tree stage against 2,445
     - 0
     -
     -
   * - :doc:`partition_run_5`
     - ``wl_port``
     - GDS and views (the routed build of trial 2b); whole sign-off run 6
       OPEN (25 checks passed, slack and electrical open)
     - -154.3 (global route), -152.0 (final and sign-off)
     - -10,895 (final), -6,001 (sign-off)
     - -13.1 at FF in func, -16.5 at FF in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 8,905 um2 cells (sign-off), 71%
   * - :doc:`partition_trial_3`
     - ``wl_port``
     - global route, builds of their own: repair on the global routes (3a,
       3b), the tree without insertion delay (4, stopped) and a tie cell per
       constant load (5)
     - -188.0 (3a), -166.0 (3b), -77.2 (5), against -154.3 for run 5
     - -12,976 (3a), -10,751 (3b), -2,033 (5)
     - -1.1 (3a), -2.2 (3b), met (5) at FF on the global routes
     - 0
     -
     - 9,007 um2 (5), 71%
   * - :doc:`top_backend_7`
     - ``wl_top``
     - GDS on partition run 5's views; a second build (7b) to global route
     - -469.7 (global route), -454.8 (final)
     - -56,401 (global route), -95,389 (final)
     - -1.1 at FF on ``clk_log``, -11.9 on ``clk_port<i>`` (final)
     - 0
     - 0 router violations
     - 124,853 um2 at global route, 61%
   * - :doc:`partition_run_6`
     - ``wl_port``
     - GDS and views (the build of trial 5); whole sign-off run 7
     - -77.2 (global route), -54.8 (final), -24.1 (sign-off)
     - -402 (final), -166 (sign-off)
     - met in func; -6.2 at FF on shift-mode output hold (sign-off)
     - 0
     - 0 router violations
     - 9,007 um2 cells, 71%
   * - :doc:`top_trial_8`
     - ``wl_top``
     - global route on the placed partition's views (ideal clocks), a
       baseline and a trial with repair on the routes (stopped in its hold
       repair); the shift stage failed on those views in both
     - -572.9 (baseline), -581.0 (trial, before its repairs)
     - -374,900 (baseline), -339,300 (trial)
     - -149.5 at FF on ``clk_log`` (baseline)
     -
     -
     -
   * - :doc:`partition_trial_6`
     - ``wl_port``
     - global route (port registers to the mean, shift hold margin 20 ps,
       slew margin 30%); the detailed route was stopped; builds 6a to 6e
       of the global-route stage alone
     - -16.7 (tree), -627.1 (global route), -509.0 (6a), -33.3 (6e: 0.25
       adjustment, shift margin 10 ps)
     - -212 (tree), -32,499 (global route), -30,546 (6a), -361 (6e)
     - -11.9 at FF (global route), met (6a, 6e)
     - 0 at the first global route; 6b overflowed after a repair
     -
     - 9,131 um2, 72% (6e: 9,009 um2, 71%)
   * - :doc:`partition_run_7`
     - ``wl_port``
     - sign-off: build 6e routed (run 8), build 6e routed and swapped
       (run 9, SIGNOFF PASS), partition run 7 routed and swapped (run 10,
       SIGNOFF FAIL on one shift-mode hold), and with the holdeco stage
       (run 11, SIGNOFF PASS)
     - -37.0 (6e), +5.2 (6e swapped), +5.2 (run 7)
     - -268 (6e), 0 (swapped)
     - +4.1 at FF (6e); run 7 +3.4 at FF in func, -1.6 at FF in shift on
       ``scan_in[0]``
     - 0
     - 0 router violations, 0 DRC
     - 8,965 um2, 71%
   * - :doc:`top_trial_9`
     - ``wl_top``
     - global route on build 6e's routed views, with the shift stage that
       times the registers behind clock gates
     - met (placed, ``clk_log``), -81.4 (tree), -425.0 (global route
       before its repairs), -143.8 (after)
     - -193,432 (before), -14,461 (after)
     - -21.4 at FF on ``clk_log`` (after the repairs)
     - 0
     -
     - 124,910 um2, 61%
   * - :doc:`top_trial_9`
     - ``wl_top``
     - route, then the mended swap stage, the two-mode holdeco stage and
       the final stage, in scratch folders
     - -98.2 (before the swap), met (after it), -1.2 (final, on
       ``clk_log``); ``clk_port<i>`` -39.6 behind the shift stage's
       hold cells
     - -6,594 (before the swap), -1.2 (final, ``clk_log``)
     - -21.3 at FF before the swap, met after holdeco (349 cells)
     - 0
     - 0 router violations after holdeco's route of 2,835 nets
     -
   * - :doc:`top_backend_8`
     - ``wl_top``
     - detailed route, not ended at the record (``make finish-wl_top`` on
       partition run 7's views)
     - met (placed, ``clk_log``), -82.3 (tree), -615.0 (global route
       before its repairs), -218.1 (after)
     - -309,705 (before), -13,935 (after)
     - -42.9 at FF on ``clk_log`` (after the repairs)
     - 0
     - 1,559 router violations after 14 iterations
     - 124,894 um2, 61%
   * - :doc:`partition_run_8`
     - ``wl_port``
     - sign-off run 13, SIGNOFF PASS (``make finish-wl_port`` on the freeze
       of 39ccbde, with the slew stage)
     - -8.2 (placed), -36.0 (tree), -75.4 (global route), -17.8 (route),
       +4.5 (swap; sign-off)
     - -46.2 (placed), -1,438.7 (tree), -654.1 (global route)
     - +1.5 at FF in func, +0.2 at FF in shift (sign-off)
     - 0
     - 0
     - 8,914.8 um2, 71.1%
   * - :doc:`top_trial_10`
     - ``wl_top``
     - placement repair, on partition run 8's placed views (freeze of
       39ccbde)
     - met (``clk_log``), -86.0 (``clk_mesh``), -61.4 (crossing bounds)
     - -639.2 (``clk_mesh``), -222.0 (crossing bounds)
     - not measured
     -
     -
     - 124,303 um2, 61%
   * - :doc:`top_trial_11`
     - ``wl_top``
     - tree stage, on partition run 8's placed views (freeze of 39ccbde),
       east mesh stage's output inverters placed beside it
     - met (``clk_log``), -15.2 (``clk_mesh``), -29.8 (crossing bounds) at
       placement
     - -17.5 (``clk_mesh``), -67.2 (crossing bounds) at placement
     - not measured on these views
     -
     -
     - 124,248 um2, 61%
   * - :doc:`top_backend_9`
     - ``wl_top``
     - global route, stopped in its hold repair (``make finish-wl_top`` on
       partition run 8's views)
     - met (``clk_log``) and -6.6 (``clk_mesh``) placed; -115.9
       (``clk_log``) and -389.8 (bounded paths) at the tree; -1,152.7
       before the global route's repairs, -315.2 after its setup repair
     - -5,155.9 (``clk_log``), -2,007.3 (bounded paths) at the tree
     - met at FF after the tree stage; -329.2 at FF on the full route
       (detoured clock nets)
     - 0
     -
     - 125,755 um2, 61% (after the shift stage)
   * - :doc:`top_trial_12`
     - ``wl_top``
     - global route, stopped in its setup repair; the partitions' status
       synchronizers placed at their pins
     - met (``clk_log``), -13.1 (``clk_mesh``) placed; -109.7
       (``clk_log``), -52.4 (``clk_mesh``), bounded paths met at the tree;
       -784.2 before the global route's repairs
     - -5,674.3 (``clk_log``) at the tree
     - -22.9 at FF at the tree; shift met after the shift stage
     - 0
     -
     - 125,772 um2, 61% (after the shift stage)
   * - :doc:`top_trial_13`
     - ``wl_top``
     - global route with repairs on merged route parasitics (trial 12's
       database); detailed route stopped in its first iteration
     - -765.6 before the repairs, -663.3 after (``clk_log``); -116.1
       (``clk_mesh``), -161.8 (bounded paths)
     - -54,839.3 (``clk_log``, after the repairs)
     - met at FF on the global routes (84 hold cells)
     - 0
     -
     - 126,061 um2, 61%
   * - :doc:`top_trial_14`
     - ``wl_top``
     - global route, bank pairs facing across 34 um; detailed route
       stopped at its start
     - met (``clk_log``, ``clk_mesh`` and crossing bounds) placed; -509.0
       before the global route's repairs, -218.0 after (``clk_log``),
       -61.6 (bounded paths)
     - -28,155.8 (``clk_log``, after the repairs)
     - -9.5 at FF on the global routes (110 hold cells)
     - 0
     -
     - 125,958 um2, 61%
   * - :doc:`partition_run_9`
     - ``wl_port``
     - detailed route and swap; the holdeco stage stopped twice in its
       route and was running again at this record
     - -10.8 placed, -110.7 routed, -41.2 after the swap
     - -67.5 (after the swap)
     - -7.3 at FF (``clk_log``, after the swap)
     -
     - 0 after the route
     - 8,977 um2, 71% (global route)
   * - :doc:`top_trial_15`
     - ``wl_top``
     - tree and shift stages, top RTL of the new freeze on partition run
       8's views; global route still in its full route's extra iterations
       after three hours
     - -16.8 placed, -172.8 at the tree (``clk_log``)
     - -9,439.9 (``clk_log``, at the tree)
     - shift met after the shift stage
     -
     -
     - 127,344 um2, 62%
   * - :doc:`top_trial_16`
     - ``wl_top``
     - tree and shift stages, trial 15 with the links' ``lg_ib_wdata``
       launch registers anchored at the partition pins; global-route
       probes of three congestion passes on trials 14, 15 and 16
     - -35.4 placed, -145.9 at the tree (``clk_log``)
     - -5,337.2 (``clk_log``, at the tree)
     - shift met after the shift stage
     - 62,091 after three passes of the full route (trial 15: 57,637;
       trial 14: 44,637)
     -
     - 127,555 um2, 62%
   * - :doc:`top_trial_17`
     - ``wl_top``
     - global route's full route (converged after 14 passes), stopped in
       its repairs; trial 16 with a 135 um band, over the die-area goal
     - -36.9 placed, -212.9 at the tree, -366.4 on the routes before the
       repairs (``clk_log``); -190.7 (``clk_mesh``)
     - -13,459.6 (``clk_log``, at the tree)
     - shift met after the shift stage
     - 28,902 after three passes of the full route; 0 after 14
     -
     - 127,500 um2, 58%
   * - :doc:`top_trial_18`
     - ``wl_top``
     - tree stage failed in legalization (404 cells); trial 16 with 5 um
       edge channels and a 125 um band in the same outline
     -
     -
     -
     -
     -
     -
   * - :doc:`partition_run_10`
     - ``wl_port``
     - global route, freeze of c0161b7; its repair rounds were still
       running at this record
     - -7.1 placed, -66.5 at the tree, -281.6 on the global routes before
       their repairs
     - -2,144.2 (at the tree)
     - -0.5 at FF in shift after the shift stage
     -
     -
     - 9,351 um2, 70% (shift)
