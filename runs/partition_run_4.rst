Partition run 4
===============

The fourth pass of ``wl_port`` from RTL to GDS, on the flow of 920c01f and
the frozen RTL (89918b6). The machine was new, so the build cache was
empty and every stage ran from the committed files. It answers three
weaknesses of partition run 3: the shift stage's hold repair broke the
functional ``set_max_delay`` bound on ``cfg_mode`` (-60.9 ps), the eco
stage's full reroute did not end in two hours and forty minutes, and that
route kept its messages until it returned.

What changed
------------

- The shift stage (db01e55, 920c01f) repairs hold in shift mode as before,
  then reads the functional SDC's bounds that name only ports (ten on the
  partition), each raised by the shift SDC's own port delay, read off the
  worst path's report. The delay cells that the repair put on an endpoint
  whose bound then failed are taken out, and each such endpoint still
  short of hold gets BUFx2 cells while its bound has room. A first try
  read the bounds ahead of the repair: ``repair_timing -hold`` then stopped
  after one buffer (RSZ-0064) and left all 70 endpoints, and a second try
  that set the bounded ports' maximum delays to 0 also replaced their
  minimum delays' reference pin (hold read -256 ps). Neither was kept.
- The eco stage (db01e55) reroutes only the changed nets and those of the
  cells within a micron of a changed cell, counts a swap between threshold
  voltages as no change (the three flavours' LEFs differ only in implant
  layers), retries up to five times on DRT-1231 with both wordings of the
  router's message, and writes the router's messages to its log as they
  come.

Placement, tree and shift
-------------------------

Synthesis to the tree gave the figures of run 3 exactly (same flow up to
there): ``clk_port`` -4.1 ps at placement, -7.6 ps after the tree,
insertion 223.8 to 253.0 ps on ``clk_port`` and 159.1 to 190.0 ps on
``clk_log``, 8,703 um2 (69%). The tree stage took 47 minutes.

.. list-table::
   :header-rows: 1

   * - Shift stage
     - Run 3
     - Run 4
   * - hold before repair, FF / SS (ps)
     - -18.9 / -22.9
     - -18.9 / -22.9
   * - hold repair
     - 70 delay cells
     - 70 delay cells, of which 69 sat on bounded endpoints (64
       ``u_timebase_sync`` first stages, ``rst_port_n``, ``timebase_valid``,
       ``cfg_update``) and broke their 150 ps bounds; taken out again
   * - small buffers under the bounds
     - none
     - 138 BUFx2 (two an endpoint)
   * - hold after the stage, FF and SS
     - met
     - met on the stage's estimate
   * - worst functional port bound (SS)
     - -60.9 ps at global route (``cfg_mode``)
     - +10.6 ps on the stage's estimate
   * - area
     - 8,858 um2, 70%
     - 8,861 um2, 70%

The stage's count of "delay cells taken out" reads 135, since the instance
names of the timing graph escape brackets and 66 first-stage flops were
counted with the 69 buffers; ``remove_buffers`` refused the flops
(RSZ-0097) and removed the 69 buffers.

Global and detailed routing
---------------------------

The global route converged with no overflow in 110 s (M2 65%, M3 60%,
M4 60%, M5 26%). On the global routes at SS, ``clk_port`` read -162.3 ps
(TNS -10.3 ns, against -265.4 ps in run 3, which carried the 109 ps delay
cells on the bounded inputs), ``clk_log`` -15.4 ps and hold at FF -8.1 ps.
The flow's slack table read 0.0 for the ``path delay`` group again, while
its path report gave -47.1 ps at ``u_log_ready_sync.first_stage`` (a bound
that names a clock, which the shift stage does not read); on the shift
stage's database with placement parasitics the same table gives -45.2 ps,
so the table fails only on the global route's parasitics. Why was not
found.

The detailed route ended with no violation after 53 minutes on twelve
threads (20.6 GB): 30,199, 8,542, 8,082, 769, 248, 93, 54, 12, 1, 1, 1,
then 0. It ran beside a CI rehearsal and the shift-stage trials, so the
time is not comparable with run 3's 27 minutes.

Final database without the eco stage
------------------------------------

The top of this pass had to start before the eco stage could end, so the
partition's views for the top came from a final stage taken straight from
the route (``make finish-wl_port ECO=no``, in a second checkout of the same
commit). On its extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure (flow's final stage)
     - Value
   * - setup at SS, ``clk_port``
     - -193.3 ps (TNS -16.5 ns)
   * - setup at SS, ``clk_log``
     - -7.2 ps
   * - ``path delay`` bounds at SS
     - -44.7 ps (path report)
   * - hold at FF, ``clk_port`` / ``clk_log``
     - -8.0 ps (TNS -159.7 ps) / -0.6 ps

The final stage took 102 s, the GDS 37 s and the three timing views 37 to
58 s each, one corner a session.

The eco stage
-------------

In the first checkout the eco stage ran on the same routed database. Its
repairs took four minutes:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - before any repair, extracted routes
     - setup -193.3 ps at SS (TNS -16.5 ns), hold -8.0 ps at FF
   * - ``repair_design``
     - 65 slew misses: 43 buffers, 14 cells resized
   * - setup repair
     - 705 cells resized, 14 buffers, 28 pin swaps; -26.0 ps (TNS
       -126.9 ps, 25 endpoints), worst at ``rp_data[357]``
   * - hold repair
     - 741 endpoints inside the 10 ps margin, 736 hold buffers, met on its
       estimate
   * - in all
     - 793 cells added, 647 resized; 8,953 um2, 71%

Leaving threshold-voltage swaps out, 2,512 nets changed and 1,719 of them
had wires to take off; the cells within a micron of a changed cell gave
22,481 more nets, 39% of the block. The detailed route on the rest went
44,650, 13,273 and then 56,833 violations in its first three passes (37
minutes, 23.2 GB at its peak) and was stopped, since the top's route
needed the memory and the count was rising. No DRT-1231 came up this
time. The eco stage is therefore left out of the default build
(``ECO ?= no`` in the Makefile); its repairs show what the routed
partition could gain (setup from -193.3 to -26.0 ps on the estimate).

.. figure:: pictures/wl_port_routed_4.png

   The routed partition of this run (final database, ECO=no), drawn by
   ``scripts/layout_picture.py``.

Sign-off run 5
--------------

``signoff run signoff/wl_port.toml --record -j 3`` on the final database
of the second checkout (ECO=no), a whole run of every check in both modes
at every corner, in 44 minutes:

.. code-block:: text

   SIGNOFF OPEN wl_port (not signed off): 24 passed; open: slack,
   electrical; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

   fail setup/func/SS: -0.19332 ns, u_stage.g_queue[6].late_seen$_DFF_P_/QN
        to u_release.rp_irq[13]$_SDFF_PN0_/D; 361 of 21022 endpoints miss
   fail output_setup/func/SS: -0.056495 ns, u_release.g_lane[1].data[35]
        to rp_data[99]; 132 of 598 endpoints miss
   fail hold/func/FF: -0.008032 ns, u_capture.push[1] to
        u_stage.g_queue[1].g_entry[2].aux[4]/SI; 72 of 20954 endpoints miss
   fail hold/shift/FF: -0.008032 ns, the same path; 76 of 21022 miss
   fail hold/func/SS and hold/shift/SS: -0.004668 ns, u_encode.fill[2] to
        u_encode.pack_length[3]/SI; 1 endpoint
   fail slew/func/SS: 413 pins over; worst u_unpack.second_info[30]/D
        1.064 ns (at most 0.32); 156 pins at TT, 122 at FF

Against sign-off run 4 (partition run 2): the shift-mode hold misses at the
ports into synchronizer first stages (-48.8 ps, 73 endpoints) are gone,
``constrained`` passes, and the crossing bounds pass; setup is 9.7 ps
worse (-193.3 against -183.6 ps) on fewer endpoints (361 against 459), and
hold at FF is 2.6 ps better. Static IR drop is 0.27% (1.92 mV, limit
0.5%), power 11.54 mW, coverage 99.6% of lines and 98.9% of branches,
mutants 27 of 30 (18 of 20 in control logic), DRC and LVS clean.

Not done in this run
--------------------

- The eco stage's route did not converge, so the slew misses on long
  routed wires and the setup that its repairs reached stay out of the
  final database.
- The flow's slack table still reads 0.0 for the ``path delay`` group on
  the global route's parasitics.
- The stage count of removed delay cells counts refused flops, as said
  above.
