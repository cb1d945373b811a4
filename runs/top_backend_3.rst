Top back end 3
==============

The third pass of ``wl_top``. It starts with two studies on the first
routed top of top back end 2 (its databases, its partition views and its
sign-off results), whose fixes go into this run: the static IR drop and the
routed clock latency. The run itself takes the top from synthesis to GDS on
the views of partition run 2.

IR drop on the first routed top
-------------------------------

Sign-off read 1.95% (VDD, 13.7 mV at ``place20785``) and 1.70% (VSS,
11.9 mV at ``delaybuf_20_clk_log``) against 1.4%. Both worst points lie in
the bank row, at the east end of the 14 um pin channel between a facing
bank pair, beside the bank's pin edge. OpenROAD's solver on that layout,
with the bump points of ``signoff/wl_top.power.toml`` as 1.6 um sources and
sign-off's instance powers (3.5 mW a bank, 11.55 mW a partition, 187.2 mW in
all), read 1.95% on VDD, equal to sign-off, and 1.97% and 1.70% with the
fillers taken out. The worst path from a bump to the cell splits as follows
(mV):

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD
     - VSS
   * - bump along its M9 strap
     - 2.45
     - 0.11
   * - M9 to M8
     - 1.93
     - 3.80
   * - M8 down to M5 (V7, M7, V6, M6, V5)
     - 3.91
     - 1.75
   * - M5 strap
     - 0.55
     - 0.53
   * - M5 down to the rails
     - 1.11
     - 1.32
   * - along the rails
     - 3.95
     - 4.46

The upper mesh carries 40 to 50% of the drop and the rail ends 30 to 37%:
the 5.4 um M5 pattern leaves 3.5 to 5.4 um of rail fed from one side where
a row ends at a bank or a partition, and the clock, hold and mesh buffers
stand exactly there. Grid trials on that database, each rebuilt with
``pdngen`` and solved for both rails:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - unchanged
     - 1.97%
     - 1.70%
   * - M8 and M9 2.0 um wide every 10.8 um
     - 1.43%
     - 1.35%
   * - the same with M7 every 5.4 um
     - 1.35%
     - 1.28%
   * - an M5 pair inside every row end without a strap within 2 um
     - 1.34%
     - 1.20%
   * - M8 and M9 2.0 um every 10.8 um, M5 doubled everywhere
     - 0.98%
     - 0.83%
   * - M8 and M9 2.0 um every 10.8 um, row-end M5 pairs
     - 0.92%
     - 0.83%
   * - M8 and M9 1.6 um every 10.8 um, row-end M5 pairs (taken)
     - 1.02%
     - 0.92%

The grid now takes the last, which keeps the 1.6 um strap width that passed
the deck. The row ends need 14 M5 pairs (about 0.85% of the band's M5
tracks). The bump lattice stays at 43.2 um, so the feed points are unchanged.

Clock latency on the routed top
-------------------------------

In top back end 2 ``clk_log`` reached the top's registers at 472 to 889 ps
where the tree stage estimated 504 to 544 ps. The clock nets were the same
from the tree stage to the final database (1,322 nets, no cell added or
resized), and almost the whole gain appeared at global route. A few long
nets took it, each routed far around the bank row:

.. list-table::
   :header-rows: 1

   * - Net
     - Length, estimate to routed (um)
     - Wire delay, estimate to routed (ps)
     - Slew (ps)
   * - ``net33953``, port net with the builder's repeaters
     - 155 to 324, 160 on M2 to M4
     - 38 to 117
     - 116 to 351
   * - ``clknet_2_1__leaf_clk_log``
     - 168 to 396
     - 39 to 150
     - 122 to 452
   * - ``clknet_leaf_10_clk_log``, four clock gates across the bank row
     - 126 to 420
     - 12 to 108
     - 67 to 332

Per routed micron the extraction gave about 22 ohm and 0.19 fF, against the
M5 estimate's 19.3 ohm and 0.17 fF, so the estimate's resistance was not the
cause: length was. Branches that cross the band leave it to find M6, the
only horizontal layer of M5 to M7, which the log's buses fill over the bank
row (523 to 807 signal nets in a straight cut, against 1,312 M6 tracks), and
M4 and below are blocked over the banks. At global route ``clk_log``'s wire
ran 1.51 times its half-perimeter, 36% of it on M2 to M4.

The cts stage now keeps clusters to 10 registers within 30 um and puts
repeaters on clock wires over 100 um (``repair_clock_nets``). On the
placement of top back end 2, at global route (SS, one corner):

.. list-table::
   :header-rows: 1

   * - Clock
     - Back end 2
     - Repeaters at 60 um
     - Repeaters at 100 um (taken)
   * - ``clk_log`` insertion, skew (ps)
     - 574 to 839, 264
     - 594 to 821, 227
     - 499 to 698, 199
   * - ``clk_apb`` insertion, skew (ps)
     - 674 to 977, 303
     - 768 to 923, 155
     - 650 to 793, 143
   * - ``clk_mesh`` insertion (ps)
     - 267 to 322
     - 405 to 432
     - 270 to 312
   * - ``clk_tb`` skew (ps)
     - 71
     - 77
     - 73
   * - setup WNS ``clk_log`` (ps)
     - -453.7
     - -439.5
     - -574.8
   * - hold WNS ``clk_log`` at FF (ps)
     - -175.2
     - -149.4
     - -98.1

At 60 um the repeaters on ``clk_mesh``'s port net took it over its 350 ps.
The worst setup path at 100 um starts at ``u_merge.last_grant[5]``, whose
QN drives a long net at 400 ps, a capacitance miss that no stage after the
tree repairs until the eco stage. The detours are not gone: clock slew
still reaches 402 ps on ``clk_log`` and 220 ps on ``clk_apb`` at SS. Giving
the clocks M4 as well (M4 to M7) took ``clk_log`` to 580 to 758 ps but setup
to -607.6 ps and was not taken.

The run
-------

The top was built from synthesis to GDS with ``make finish-wl_top ECO=no``
on the views of partition run 2, on the flow of eafd1fd (the shift SDC of
that commit). The partition's outline shrank to 162 x 81 um, so the die is
698.112 x 297.000 um (core 695.952 x 294.840 um). The grid found 15 row
ends for M5 pairs. At the tree stage (SS, placement estimate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
   * - ``clk_log``, top registers
     - 508.7 to 561.1
     - 52.4
   * - ``clk_log``, across both levels
     - 503.2 to 569.9
     - 66.7
   * - ``clk_apb``
     - 599.6 to 633.9
     - 34.3
   * - ``clk_mesh``
     - 241.5 to 280.9
     - 39.4
   * - ``clk_tb``
     - 302.4 to 344.6
     - 42.2
   * - ``clk_port<i>``, across both levels
     - 223.6 to 293.0
     - 69.4

The clock wire repair put 39 buffers on 23 nets. Hold repair took 13,075
HB cells (10,886 in back end 2), most of them again on the partitions'
event inputs. The partition's ``scan_en`` pin now loads the top's scan
enable tree with one buffer, and the shift stage added 43 hold cells on the
chains.

Global routing converged in 19 minutes with no overflow (M2 32%, M3 18%,
M4 22%, M5 12%, M6 16%, M7 4%). Detailed routing took 63 minutes on 14
threads (peak 23.9 GB) and left one violation, a metal spacing on M2 at a
pin of bank 5 (``lg_ib_wdata[821]``); the three Rect Only markers at the
``clk_apb`` pin are gone with the pin on a horizontal layer. No ECO ran on
the routed database. On the extracted routes (flow's final stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Back end 2
     - Back end 3
   * - setup WNS ``clk_log``, SS (ps)
     - -560.2
     - -390.0
   * - setup WNS ``clk_port<i>``, SS (ps)
     - -263.2
     - -204.7
   * - setup WNS ``clk_mesh``, SS (ps)
     - -66.2
     - -113.1
   * - setup WNS bounded paths, SS (ps)
     - -164.6
     - -85.2
   * - hold WNS ``clk_log``, FF (ps)
     - -205.6
     - -124.1
   * - hold WNS ``clk_apb``, FF (ps)
     - -144.1
     - -66.8
   * - global route (min)
     - 26
     - 19
   * - router violations
     - 3
     - 1

.. image:: pictures/wl_top_routed_3.png
   :width: 100%

The worst setup path on ``clk_log`` now runs from ``u_log.read_data_pair``
to the drain's AXI entries: launched at 674 ps and captured at 484 ps, with
gates of 200 to 240 ps on long routed nets that no stage after the tree
repairs. The picture shows the routed top without its supply grid: the two
partition rows, the eight banks in the band and the top's own cells around
them.

Sign-off in groups
------------------

A whole sign-off run of the top takes about 100 minutes, so the checks were
run in four groups at once, each with its own ``--out``
(``signoff run signoff/wl_top.toml --only ...``). Only a whole run signs
off; these give the figures. In the order they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``ir``
     - 0.99% (6.96 mV) against 1.4%, at the 112 VDD and 96 VSS bumps; the
       check failed only because ``signoff/pending`` still listed it
   * - ``gatesim``
     - 23 of 23 items with random start values, which needed the throttle
       assertion's reset guard; failed only on its pending row
   * - ``bench``, ``coverage``, ``mutants``
     - pass; 99.8% of lines, 99.4% of branches, 27 of 30 mutants caught
       (19 of 20 in control logic)
   * - ``drc``
     - pass on the new grid (72 minutes)
   * - ``structure``, ``crossings``
     - pass (both failed in top sign-off run 1)
   * - ``size``, ``design``, ``equiv``, ``rtl``, ``placement``, ``lvs``,
       ``power``, ``grid``, ``macros``, ``parasitics``, ``corners``
     - pass
   * - ``slack``
     - open, 20 of 36 items: setup -390.1 ps at SS (1,799 endpoints),
       output budgets -204.7 ps, hold -124.1 ps at FF in func and
       -194.5 ps at SS in shift (ports into synchronizer first stages)
   * - ``electrical``
     - open, 7 of 13 items: slew over 0.32 ns on 2,258 pins at SS, up to
       1.02 ns on long routed nets; ``scan_en`` is no longer among them

The shift-mode hold at the partitions' outputs into first stages, -677.4 ps
in run 1, is set aside by the top's shift SDC, and the ports into first
stages keep theirs. The group with ``clocks``, ``routing``, the SDC checks
and ``levels`` had not ended when this record was written.

Own checks on the routed design
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Back end 2
     - Back end 3
   * - ``clk_log`` skew across both levels, SS (limit 100 ps)
     - 416.2 ps
     - 283.4 ps
   * - ``clk_log`` insertion (limit 600 ps)
     - 888.6 ps
     - 796.1 ps
   * - ``clk_apb`` skew (limit 80 ps)
     - 333.4 ps
     - 253.2 ps
   * - ``clk_tb`` skew (limit 80 ps)
     - 85.2 ps
     - 83.1 ps
   * - ``clk_port<i>`` skew, insertion
     - 81.7 ps, 298.5 ps
     - 54.5 ps, 279.2 ps
   * - ``clk_mesh`` skew, insertion (R9)
     - 60.9 ps, 346.7 ps
     - 60.0 ps, 342.3 ps
   * - Gray buses, worst delay and skew
     - 401.9 ps, 151.7 ps (one bus over)
     - 402.8 ps, 127.3 ps (all 40 pass)
   * - flat setup at SS in func, ``clk_log`` / ``clk_port<i>``
     - -560.2 / -291.5 ps
     - -390.0 / -300.2 ps
   * - flat hold at SS in func, ``clk_log``
     - -194.6 ps
     - -100.6 ps
   * - flat hold at FF in func, ``clk_log``
     - -213.6 ps
     - -124.1 ps
   * - flat hold at SS in shift
     - -704.2 ps
     - -403.7 ps (64 endpoints)
   * - scan shift, 36 chains of the final netlists
     - pass
     - pass
   * - SLVT share, channels
     - 0%, 9.94 to 10.26 um
     - 0%, 9.94 to 10.26 um

In shift mode at FF, flat timing missed on 81 endpoints.

Not done in this run
--------------------

- No ECO on the routed top, so the slew misses and the unrepaired long
  nets (``u_log.read_data_pair``, ``u_merge.last_grant``) stay.
- The detours of clock nets over the bank row remain the main cause of the
  ``clk_log`` and ``clk_apb`` spread; keeping M6 over the bank row free for
  clocks, or moving the log's buses off it, was not tried.
- The partition views came from a partition without its ECO, and the
  partition's output budgets at the top still count from the clock port.
