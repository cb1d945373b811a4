Top back end 4
==============

The fourth pass of ``wl_top`` from synthesis to GDS, on the flow of 920c01f
(the Makefile's ``ECO=no``) and the views of partition run 4, taken
straight from the partition's route. The machine was new and the build
cache empty, so every stage ran from the committed files, in a second
checkout of the same commit whose ``build`` folder held the ECO=no
partition. What changed against top back end 3: the partition's views
(output budgets counted from the clock pin, shift-mode hold met at its
ports), and the shift stage, which now reads the functional port bounds
(one at the top: the 700 ps bound on ``rst_log_n``, ``rst_tb_n`` and
``rst_apb_n``).

Placement, trees and shift
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Top back end 3
     - Top back end 4
   * - ``clk_log`` / ``clk_mesh`` slack at placement (ps)
     - -122.6 / -79.5
     - -120.6 / -68.5
   * - ``clk_log`` setup after the tree (ps, estimate)
     - not kept
     - -191.0
   * - ``clk_port<i>`` setup after the tree (ps)
     - -207.1
     - -207.6 (the partitions' ``rp_*`` outputs)
   * - ``path delay`` bounds after the tree (ps)
     - not kept
     - -240.2 (slack table)
   * - hold buffers of the tree stage
     - 13,075
     - 11,754 (4,342 endpoints)
   * - ``clk_log`` insertion and skew, top registers (ps)
     - 508.7 to 561.1, 52.4
     - 448.4 to 508.8, 60.4
   * - ``clk_log`` across both levels (ps)
     - 503.2 to 569.9, 66.7
     - 448.1 to 521.1, 73.1
   * - ``clk_apb``, ``clk_mesh``, ``clk_tb`` skew (ps)
     - 34.3, 39.4, 42.2
     - 35.9, 38.4, 30.1
   * - ``clk_port<i>`` across both levels (ps)
     - 223.6 to 293.0, 69.4
     - 232.6 to 291.2, 58.6
   * - area after the shift stage
     - 61%
     - 124,427 um2, 61%

The shift stage met shift-mode hold with 796 buffers (791 endpoints, worst
-153.7 ps at SS before repair); the one functional port bound kept 173.8 ps
of slack and no delay cell had to come out. Stage times on eight threads:
placement 6 minutes, tree 7, shift 3, global route 20.

Global routing
--------------

No overflow (M2 31%, M3 18%, M4 22%, M5 12%, M6 16%, M7 4%). On the
global routes at SS: ``clk_log`` -325.4 ps (TNS -110.0 ns), ``clk_port<i>``
-207.1 ps, ``clk_mesh`` -169.1 ps, bounds -125.9 ps (table); hold at FF
-73.7 ps on ``clk_log`` and -147.2 ps on ``clk_apb``. The detours of the
clock nets over the bank row are still there: the tree's 448 to 521 ps on
``clk_log`` grows on the routes as in back end 3.

Detailed routing and the final stage
------------------------------------

The detailed route ended with no violation after 81 minutes on fourteen
threads (23.7 GB): 24,215, 6,211, 5,520, 922, 279, 156, 72, 71, 71, 18, 18,
2, 2, then 0. It ran beside the partition's eco stage and sign-off run 5
for its first half hour and beside a CI rehearsal later, so the time is not
comparable with back end 3's 63 minutes. The final stage took 216 s and the
GDS, with the partition's layout merged, 145 s.

On the extracted routes at SS (the flow's final stage): ``clk_log``
-408.9 ps (TNS -227.3 ns), ``clk_port<i>`` -204.6 ps, ``clk_mesh``
-209.8 ps, bounds -154.9 ps; hold at FF -108.7 ps on ``clk_log`` and
-128.4 ps on ``clk_apb``, at SS -71.6 ps on ``clk_log``. The worst
``clk_log`` path runs from ``u_log.read_data_pair[1]`` to
``u_drain.u_axi.entry0[82]``: launched at 680.8 ps and captured at 412.9 ps,
so 268 ps of the miss is the tree's spread on the routes, and placement
buffers on long nets (``place21080`` 157.6 ps) take the rest.

.. figure:: pictures/wl_top_routed_4.png

   The routed top of this run (final database), drawn by
   ``scripts/layout_picture.py``: four partitions in each row and the eight
   banks in the band between them.

Sign-off in groups
------------------

A whole sign-off run of the top takes about 100 minutes (top back end 3),
which did not fit between the end of the GDS (22:25) and the end of this
session, so the checks were run in three groups, each with its own
``--out``: the RTL checks (``lock,design,rtl,bench,coverage,mutants``)
during the route, and a timing group and a layout group at once after
the GDS. ``drc`` was left out of all three for time: it passed on the
grid of back end 3 (72 minutes), and this layout has not been through it.
Only a whole run signs off; these give the figures. As they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``, ``coverage``, ``mutants``, ``design``, ``lock``
     - pass; 99.8% of lines, 99.4% of branches, 27 of 30 mutants caught
       (19 of 20 in control logic)
   * - ``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``,
       ``gatesim``, ``placement``, ``lvs``, ``power``, ``grid``, ``macros``,
       ``parasitics``, ``corners``
     - pass
   * - ``slack``
     - open, 20 of 36 items: setup -408.9 ps at SS (1,769 endpoints),
       output budgets -208.7 ps, setup -203.8 ps at TT on
       ``scan_in[32]`` to ``u_drain.trace_base[14]/SI``, hold -128.4 ps at
       FF (763 endpoints, scan inputs), -241.1 ps at SS in shift (211
       endpoints), output hold -77.0 ps in shift on the partitions'
       ``rp_*`` outputs and -83.7 ps at FF on ``apb_prdata``
   * - ``electrical``
     - open, 7 of 13 items: slew over 0.32 ns on 2,299 pins at SS, up to
       1.10 ns at ``place23755/A``
   * - ``ir``
     - pass: 1.01% on VDD (7.07 mV) and 0.86% on VSS (6.00 mV) against
       1.4%, at the bumps of ``signoff/wl_top.power.toml``
   * - ``drc``
     - not run on this layout (time)

The layout group ended FAIL on three checks, none of them a layout miss:
``routing`` passed every item but the pending row of back end 3's one
router violation, which this layout no longer has (the row is removed);
``goals`` could not read the bench's throughput figures, which the bench
measures only in the run that holds it (the RTL group, where they pass at
2,000 and 1,000); ``record`` found the wire length (1.8428e+06 um) off the
recorded 1.8897e+06 um, since no recorded whole run of the top exists for
this layout. ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
``levels`` (timing group) had not ended when this record was written.

Whole sign-off run
------------------

In the next session, on the same build cache, ``signoff run
signoff/wl_top.toml -j 8 --record`` ran every check on this layout in
7,240 s (two hours, beside a global and a detailed route of the next
pass). It ended **SIGNOFF OPEN** with 25 checks passed and four open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``drc``, ``routing``, ``sdc``, ``constrained``, ``exceptions``,
       ``goals`` and the checks that passed in groups
     - pass (``drc`` in 2,354 s of the run, ``routing`` 6 of 6 items)
   * - ``slack``
     - open, 20 of 36 items, the figures of the groups above: setup
       -408.9 ps at SS, hold -128.4 ps at FF (763 endpoints) and -241.1 ps
       at SS in shift, output hold -77.0 ps in shift on ``rp_*``
   * - ``electrical``
     - open, 7 of 13 items: slew on 2,299 pins at SS, up to 1.10 ns at
       ``place23755/A``
   * - ``clocks``
     - open, 12 of 19 items: port skew on ``clk_log`` 118.1 ps at SS
       against 55.6 ps (208 of 672 port registers, ``u_link5.queue_read``
       at 640.5 ps against a mean of 522.5 ps), on ``clk_mesh`` 58.7 ps
       against 50 ps (70 of 1,152, ``u_mesh.west_stage``); clock slew
       175.6 ps at TT against 60 ps on 44 pins (``u_link1.ob_rptr[0]``)
   * - ``levels``
     - open: the partition's whole run (sign-off run 5) is OPEN
   * - ``record``
     - the run's 15 figures were written to ``runs/signoff.csv``

The ``exceptions`` check names the shift SDC's false paths inside one
clock (``constraints/wl_top.shift.sdc``, line 55) as needing the project's
proof. The argument is the SDC's comment there (in shift mode every
synchronizer first stage is an SDFH inside a chain, which takes its scan
input while ``scan_en`` is high, so its D pin selects nothing), and ``make check-shift-exceptions`` on this
pass's final databases confirmed its premise: 76 of 76 first stages in the
partition and 108 of 108 at the top are scan flops enabled from
``scan_en``.

Own checks on the routed design
-------------------------------

On sign-off's netlists and SS parasitics of both levels (the partition's
from its sign-off run 5, the top's from the timing group):

.. list-table::
   :header-rows: 1

   * - Check
     - Top back end 3
     - Top back end 4
   * - ``clk_log`` skew across the levels, SS (limit 100 ps)
     - 283.4 ps
     - 237.7 ps (433.7 to 671.4 ps over 12,274 sinks)
   * - ``clk_log`` insertion (limit 600 ps)
     - 796.1 ps
     - 671.4 ps
   * - ``clk_mesh`` skew and insertion (80, 350 ps)
     - 60.0 ps, 342.3 ps
     - 88.3 ps, 387.6 ps
   * - ``clk_tb`` skew (80 ps)
     - 83.1 ps
     - 84.9 ps
   * - ``clk_port<i>`` skew and insertion (80, 350 ps)
     - 54.5 ps, 279.2 ps
     - 43.4 ps, 272.5 ps
   * - Gray buses (700 ps, 150 ps)
     - all 40 pass, 402.8 ps, 127.3 ps
     - 3 of 40 over the skew limit: ``u_port6/lg_ob_rptr_gray`` 344.6 ps
       skew and 616.0 ps delay, ``u_port4`` 193.9 ps, ``u_port7``
       162.3 ps, all launched at the top's ``u_link<i>.ob_rptr_gray``
   * - SLVT share (28%)
     - 0%
     - 0% in both levels
   * - channels (12 um)
     - 9.94 to 10.26 um
     - 9.94 to 10.26 um
   * - partition utilization (58%)
     - 53.9% at floorplan
     - 53.9% at floorplan, 70.0% routed

``make check-gray`` stopped at first on this pass because nothing had
made ``build/checks`` when the routed views stood in for the estimates;
the target now makes it.

The chain flush on this pass's final netlists (``make check-scan-shift
CHECK_STAGE=final``) passed: the partition's chains, then all 36 chains of
the top with the partitions' inside (lengths 3,043, 1,152, 3,050, 589 and
202), 0 errors. Flat timing across the levels (``make check-flat-timing``,
both levels' sign-off netlists and SS parasitics) ran its first session,
functional mode at SS: setup -408.9 ps on ``clk_log`` (4,738 endpoints),
-282.3 ps on ``clk_port<i>`` (the partition's own paths, against -193.3 ps
alone), -148.1 ps on ``clk_mesh``, -154.9 ps on the bounds; hold -69.5 ps on
``clk_log`` and -20.2 ps on ``clk_apb``. Make stopped at that failing
session; the other three ran afterwards with ``make -k
check-flat-timing`` on the same views:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func at FF
     - -125.0 ps on ``clk_log`` and -27.9 ps on ``clk_mesh`` (one
       endpoint each); ``clk_port<i>`` +109.1 ps or more
     - -108.7 ps on ``clk_log`` (780 endpoints), -128.4 ps on ``clk_apb``
       (35), -29.9 ps on ``clk_mesh`` (9), -7.3 ps on each ``clk_port<i>``
       (45 each)
   * - shift at SS
     - +542.7 ps
     - -203.5 ps (66 endpoints)
   * - shift at FF
     - +1112.4 ps
     - -193.5 ps (151 endpoints)

Not done in this run
--------------------

- No whole sign-off run, and no ``drc`` on this layout.
- No eco stage: the slew misses and the long unrepaired nets stay.
- The ``clk_log`` detours over the bank row are not fixed; the spread is
  smaller than in back end 3 (237.7 against 283.4 ps) but still over the
  limit, and it sets most of the setup miss.
