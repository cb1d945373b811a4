Slack tables on the global routes
=================================

The flow's slack tables (``report_slack`` in the common flow script, and the
same loop in the placement stage) give the worst and total negative slack of
every clock's path group and of the ``path delay`` group. On the global
routes of partition run 4 they read 0.0 for ``path delay`` while the stage's
path report gave -47.1 ps at ``u_log_ready_sync.first_stage``. This record
gives the cause, the fix and the figures before and after it.

Reproduction
------------

A scratch session on ``build/wl_port/grt.odb`` was set up as the global
route stage sets itself up (both corners, the constraints read after the
tree, the platform's RC, ``estimate_parasitics -global_routing``), without
routing again. It gave the stage's table exactly::

   timing: slow    max  clk_port   WNS   -162.3 ps  TNS   -10254.5 ps
   timing: slow    max  path delay WNS      0.0 ps  TNS        0.0 ps
   worst slack max -162.3
   tns max -10379.5

The groups of the table add up to -10,332.4 ps, 47.1 ps short of
``report_tns``. The query was then run with one option changed at a time:

.. list-table::
   :header-rows: 1

   * - ``find_timing_paths -path_group {"path delay"} -corner slow``
     - Paths
     - Worst slack
   * - no further option
     - 1
     - -47.1 ps
   * - ``-group_path_count 100000 -endpoint_path_count 1``
     - 1,241
     - -47.1 ps
   * - ``-slack_max 0``, with or without the counts or ``-corner``
     - 0
     -
   * - ``-slack_max 50``
     - 12
     - -47.1 ps

The group name, the corner and the path counts are therefore not the
cause, and the design has no ``group_path``. Only ``-slack_max`` loses the
path, and it loses it although the path's slack is far below the limit.

Cause
-----

OpenSTA screens each path end against ``-slack_max`` by its slack without
clock reconvergence pessimism removal before it computes the real slack
(``PathGroup::saveable``). For a ``set_max_delay -ignore_clock_latency``
path that ends at a register, that first figure is measured against the
capture clock's arrival (its latency less uncertainty and setup time), and
neither the bound nor the source clock's arrival is counted. A bounded
path is therefore kept only while its data arrives later than the capture
clock less uncertainty and setup, whatever its real slack.

On the partition the flag arrives 173.8 ps after the ``clk_log`` edge,
and the ``clk_port`` tree reaches ``first_stage`` at 270.8 ps on the global
routes and at 259.9 ps on the placement estimate of the shift database
(launch side, late derate). A bisection of ``-slack_max`` on that endpoint
gave the lowest limit that keeps the path:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Slack
     - Lowest ``-slack_max`` that keeps it
   * - ``wl_port`` shift, placement estimate
     - -45.2 ps
     - -1.5 ps
   * - ``wl_port`` grt, global routes
     - -47.1 ps
     - +6.3 ps

The 11 ps of later clock on the routes moved the screening figure across
zero. The placement estimate read the miss only because its clock arrived
early enough, with 1.5 ps to spare. A two-flop case on ASAP7 cells (three
HB4xp67 cells in the clock, about 238 ps) showed the same screen: the
lowest limit that kept the bounded path was 159.0 ps both with a 20 ps
bound (slack -12.0 ps) and with a 100 ps bound (slack +68.0 ps), and with
ideal clocks it was the path's own slack. A clock group's check is not
affected, since pessimism removal only raises slack, so a path that fails
without it is never screened out too early.

Fix
---

The fix takes every endpoint of the group
(``-group_path_count 100000 -endpoint_path_count 1`` without
``-slack_max``) in both loops and adds only the failing ones. No other line
changes. The common script is an input of every stage at both levels, so
the fix goes in with the next rebuild of both levels and is not yet in the
flow. The figures below were read with the fixed loops in scratch sessions.
The shift stage's count of broken functional bounds uses the same screen
and is changed with it. In ``report_slack`` the change reads::

   foreach path [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1] {
     set slack [get_property $path slack]
     if {$slack < 0} {
       set total [expr {$total + $slack}]
       set worst [expr {min($worst, $slack)}]
     }
   }

Until then ``make selftest-slack-tables`` fails on the committed flow, as
it must, and the miss is listed with the flow's reports.

Figures
-------

Each database was read in a scratch session, with the functional SDC after
the tree for the shift and grt databases and before it for the placed one,
and both procs were run at both corners for setup and hold. Every row of
the new table agreed with ``report_checks -path_group`` to 0.05 ps, and
each corner's worst and total, with every failing endpoint counted once,
agreed with ``worst_slack`` and ``total_negative_slack`` at that corner.

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - ``path delay`` at SS, old table
     - New table
     - ``report_checks``
   * - ``wl_port`` placed, placement estimate
     - 0.0
     - 0.0
     - +14.5 ps
   * - ``wl_port`` shift, placement estimate
     - -45.2 ps (TNS -45.2)
     - -45.2 ps (TNS -45.2)
     - -45.2 ps
   * - ``wl_port`` grt, placement estimate
     - -45.2 ps (TNS -45.2)
     - -45.2 ps (TNS -45.2)
     - -45.2 ps
   * - ``wl_port`` grt, global routes
     - 0.0 (TNS 0.0)
     - -47.1 ps (TNS -47.1)
     - -47.1 ps
   * - ``wl_top`` grt, placement estimate
     - -80.2 ps (TNS -223.5)
     - -80.2 ps (TNS -223.5)
     - -80.2 ps
   * - ``wl_top`` grt, global routes
     - -146.4 ps (TNS -4,448.1)
     - -146.4 ps (TNS -4,448.1)
     - -146.4 ps

On the partition's global routes the new groups add up to -10,379.5 ps at
SS, as ``report_tns`` reads. Every other row, clock groups and hold at
both corners included, was the same before and after. On the top the
bounded paths arrive later than its capture clocks less uncertainty and
setup, so the old table already read them. Its groups add up to more than
``total_negative_slack`` at SS (-101,133.8 ps against -99,981.0 ps on the
global routes) because 26 failing endpoints lie in two groups, a bound and
a clock. Counted once each, they give the timer's figure exactly.

Self-test
---------

``make selftest-slack-tables`` times the case in ``tests/cases`` (a
synchronizer behind four HB4xp67 clock cells, whose bounded input misses
its 100 ps bound by 23.3 ps at SS) with ``report_slack`` as the common
script holds it, or as ``COMMON_TCL`` names it. It fails when a row differs from ``report_checks`` or a
corner's total from ``total_negative_slack``, and when the log does not end
in a pass. The proc from before the fix, given by ``COMMON_TCL``, read 0.0
for ``path delay`` there and failed::

   slack tables: slow max path delay table WNS     0.0 ps, report_checks -23.336 ps, DISAGREE
   slack tables: FAIL 2 rows disagree with the timer or could not be read

Not checked
-----------

No flow stage was run again, so the stage tables in the build cache still
hold the old figures. The installed OpenSTA's own source was not read; the
screen is known from its behaviour above and from the public source of its
path groups. The placement stage's loop, old and new, was run only on the
placed database as that stage sets it up (slow corner alone, ideal
clocks), where both read ``clk_port`` -4.1 ps (TNS -6.8) and 0.0 for
``path delay``, as ``report_worst_slack`` and ``report_tns`` do. A bounded
path cannot be screened out there, since the ideal clocks carry no latency
before the tree is built.

The shift stage still counts its broken bounds with ``-slack_max 0`` in
the ``path delay`` group, so it can miss a bound that fails behind a late
clock. On the top grt database the scratch session read ``clk_log`` at
-361.1 ps (TNS -46.2 ns) at SS, where the stage's own table reads -313.1 ps
(TNS -78.7 ns), and hold at FF -3.3 ps, where the stage reads -75.3 ps on
``clk_apb``. The partition's session gave its stage's figures exactly, and
the top's difference was not looked into. A group with more than 100,000
failing endpoints would be cut short in the tables, which neither level
comes near.
