Wire RC correlation
===================

On partition run 4, ``wl_port`` read -4.1 ps of setup at placement and
-193.3 ps routed, and the top of back end 5 read -120.6 ps placed and
-334.0 ps at sign-off. Repairs judged on the placement estimate did not hold
once routed. This record compares the flow's two wire estimates with the
sign-off extraction net by net, on the worst routed paths of both levels,
and derives the wire RC in ``flow/wire_rc.tcl``. No stage sources that file
yet, and no stage was rerun.

Method
------

``scripts/rc_correlation.tcl`` reads a level as the final stage does (both
corners, the partition's views and the bank at the top, the SDC after the
tree, four threads) and times the slow corner in functional mode under one
of three parasitics:

- ``placement``: ``set_placement_rc`` and ``estimate_parasitics -placement``
  on the final database, which estimates from pin locations only.
- ``global_routing``: the platform's ``setRC.tcl`` and
  ``estimate_parasitics -global_routing`` on the level's ``grt.odb``, whose
  guides are that run's and whose cells are the final database's less fill.
- ``spef``: the sign-off ``SS.spef`` on the final database.

The SPEF session picks the 20 worst setup endpoints and writes each path
pin by pin with its transitions. Every other session reports exactly those
arcs (``-rise_through`` and ``-fall_through`` at every pin), launch and
capture clock paths included. ``scripts/rc_correlation.py`` then reads the
reports, the routed length of each net per layer and its vias from the final
database (odb's wire decoder, within 5% of the wire's own length on every
net), and each net's total resistance and wire capacitance from the SPEF.
For each driver and load pin on a path it tabulates the wire delay to that
load, the net's total and wire capacitance, and the driver's delay::

  LEVEL=wl_port BUILD_DIR=build/rc_work/wl_port SDC_FILE=constraints/wl_port.func.sdc \
    PARASITICS=spef openroad -no_splash -no_init -threads 4 -exit scripts/rc_correlation.tcl
  openroad -python -no_splash scripts/rc_correlation.py lengths build/wl_port/final.odb \
    build/rc_work/wl_port/nets.tcl build/rc_work/wl_port/lengths.csv
  python3 scripts/rc_correlation.py spef build/signoff/wl_port/parasitics/SS.spef \
    build/rc_work/wl_port/nets.tcl build/rc_work/wl_port/spef_nets.csv
  python3 scripts/rc_correlation.py table build/rc_work/wl_port wl_port \
    spef,placement,global_routing build/rc_work/wl_port/nets.csv
  python3 scripts/rc_correlation.py fit build/rc_work/wl_port/nets.csv spef,placement,global_routing

``WIRE_RC`` names settings sourced after the flow's own, and ``TAG`` keeps
that session's reports apart. The full tables are
``build/rc_work/wl_port/nets.csv`` (180 stages on 141 nets) and
``build/rc_work/wl_top/nets.csv`` (169 stages on 132 nets), with the fits in
``fit.txt`` beside them.

The sessions gave the flow's own figures: -193.3 ps on ``clk_port`` with the
SPEF and -162.3 ps on the global route (partition), -309.5 ps on ``clk_log``
with the SPEF (top, as in the final stage's report). Sign-off's own timing
reads -334.0 ps on the top from the same SPEF; that difference lies in the
timing setup and was not traced. The partition's 20 paths all end on
``clk_port`` (-193.3 to -106.7 ps, through ``u_stage``'s ``late_seen``
registers into ``u_release``), and the top's all on ``clk_log`` (-309.5 to
-238.2 ps, from ``axi_wready`` and ``scan_in[32]``).

Cause
-----

On the partition the placement estimate gave the data nets about half the
extracted wire delay and three quarters of the wire capacitance. The routes
run 5% longer than the placement's Steiner tree on short nets and 42% on the
long ones (medians), and a few nets far longer. Net ``_15479_`` on the worst
path is routed over 163.8 um (126.6 um of it on M5) where the tree is 33.0 um
long, so its AO221x1 drives 32.4 fF in place of 7.9 fF and takes 253.9 ps in
place of 111.6 ps. The global route already holds that detour (31.0 fF,
246.0 ps), which is why it reads -162.3 ps where placement reads -17.7 ps on
the same cells. No value per um can predict such a net, so the fitted values
close the median gap and leave these outliers.

The extracted resistance is linear in the routed length per layer: with vias
at the platform's resistance, which sign-off's extraction also uses, the
fit's median error is under 1% on both levels, and the two levels agree to
4%. The platform's M2 and M3 resistances are 56% and 14% above it. The
capacitance per um depends on the neighbourhood: the partition fits with a
median error of 7%, while the top's fit spreads by 15% and gives M3 and M5
lower values than the partition.

On the top the placement estimate already agrees with the extraction (total
capacitance medians 1.01 to 1.10, long-net wire delay 0.84), and the routes
follow the tree (routed over Steiner length 1.00 to 1.02). On the final
database the estimate reads -352.3 ps against -309.5 ps routed, so the top's
loss from placement to route is not in the wire estimate. What else changed
between the placed and the final database (the tree and the repairs) was not
separated here.

Fitted values
-------------

Resistance in ohm/um and capacitance in fF/um, each with its standard error
over all nets longer than 1 um (clock and data):

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R
     - Fitted R, partition / top / both
     - Platform C
     - Fitted C, partition / top
   * - M2
     - 46.2
     - 30.76 ± 0.20 / 29.74 ± 0.03 / 29.70 ± 0.04
     - 0.185
     - 0.197 ± 0.014 / 0.191 ± 0.009
   * - M3
     - 36.3
     - 32.27 ± 0.11 / 31.56 ± 0.05 / 31.81 ± 0.06
     - 0.154
     - 0.193 ± 0.008 / 0.118 ± 0.016
   * - M4
     - 20.3
     - 18.34 ± 0.06 / 18.38 ± 0.07 / 18.42 ± 0.06
     - 0.189
     - 0.194 ± 0.004 / 0.258 ± 0.021
   * - M5
     - 19.3
     - 19.05 ± 0.04 / 19.14 ± 0.07 / 19.10 ± 0.04
     - 0.172
     - 0.180 ± 0.003 / 0.141 ± 0.020
   * - M6
     - 11.9
     - no routes / 11.99 ± 0.03 / 11.99 ± 0.03
     - 0.176
     - no routes / 0.200 ± 0.009

M1 and M7 carry under 20 um on these nets and were not fitted. The
placement estimate's values follow from the extraction over the Steiner
length (the flow's wire capacitance divided by its value per um). Medians,
with the range over the class:

.. list-table::
   :header-rows: 1

   * - Level, nets
     - Short (<10 um) C / R
     - Medium C / R
     - Long (>50 um) C / R
   * - partition, data
     - 0.208 (0.170 to 0.279) / 84
     - 0.219 (0.179 to 0.280) / 37
     - 0.286 (0.213 to 0.916) / 73
   * - partition, clock
     - 0.183 (0.126 to 0.233) / 81
     - 0.194 (0.141 to 0.253) / 45
     - 0.200 (0.160 to 0.291) / 31
   * - top, data
     - 0.158 (0.082 to 0.297) / 86
     - 0.132 (0.097 to 0.212) / 45
     - 0.175 (0.094 to 0.251) / 29
   * - top, clock
     - 0.154 (0.105 to 0.192) / 86
     - 0.170 (0.096 to 0.251) / 25
     - 0.199 (0.102 to 0.242) / 18

The resistance of short nets is mostly their vias. The proposal was settled
in three trials on the partition (signal 55, 60 and 58 ohm/um at 0.23, 0.23
and 0.22 fF/um, clock 35 and 25 ohm/um), checked against the per-net ratios
below:

.. list-table::
   :header-rows: 1

   * - Setting
     - Flow
     - Proposed
   * - partition, signal R and C
     - 32.3 ohm/um, 0.173 fF/um
     - 58 ohm/um, 0.22 fF/um
   * - partition, clock R and C
     - 19.3 ohm/um, 0.172 fF/um (M5)
     - 25 ohm/um, 0.185 fF/um
   * - partition, layer C (M2 to M5)
     - platform's
     - fitted partition values, platform's resistance
   * - top, signal R and C
     - 32.3 ohm/um, 0.173 fF/um
     - 38 ohm/um, 0.173 fF/um
   * - top, clock and layers
     - M5, platform's
     - unchanged

The extraction's own layer resistance was tried first for the global-route
estimate. It took the long data nets' wire delay to 0.75 of the extraction on
the partition (from 0.81) and to 0.80 on the top (from 1.06), and the top's
``clk_mesh`` from -100.2 ps to -36.8 ps against -153.7 ps routed, so the
platform's resistance was kept. A doubled via resistance brought the
partition's data nets to 0.85 to 1.16 but put its clock nets' wire delay at
1.2 to 2.1 times the extraction, and was not kept either.

Agreement
---------

Median and, in parentheses, worst ratio of estimate to SPEF, flow's values
against the proposal. Nets driven by a port are left out, and so are wire
delays under 0.05 ps from the delay ratios.

.. list-table::
   :header-rows: 1

   * - Estimate, level, nets
     - Wire delay, flow
     - Wire delay, proposed
     - Total cap, flow
     - Total cap, proposed
   * - placement, partition, data short
     - 0.53 (0.41)
     - 0.84 (0.52)
     - 0.95 (0.80)
     - 1.01 (1.22)
   * - placement, partition, data medium
     - 0.56 (0.28)
     - 1.09 (0.50)
     - 0.80 (0.70)
     - 0.96 (0.83)
   * - placement, partition, data long
     - 0.47 (0.08)
     - 0.90 (0.17)
     - 0.82 (0.24)
     - 0.97 (0.29)
   * - placement, partition, clock short
     - 1.09 (0.40)
     - 1.19 (2.42)
     - 0.99 (0.93)
     - 1.00 (1.08)
   * - placement, partition, clock medium
     - 0.87 (0.28)
     - 1.06 (0.47)
     - 0.95 (0.84)
     - 1.03 (0.87)
   * - placement, partition, clock long
     - 0.78 (0.27)
     - 0.99 (0.34)
     - 0.89 (0.65)
     - 0.93 (0.69)
   * - global route, partition, data short
     - 0.99 (2.14)
     - 1.06 (2.24)
     - 1.04 (1.49)
     - 1.06 (1.55)
   * - global route, partition, data medium
     - 0.80 (0.54)
     - 0.83 (0.56)
     - 0.94 (0.86)
     - 0.98 (1.16)
   * - global route, partition, data long
     - 0.81 (0.60)
     - 0.89 (0.65)
     - 0.96 (0.84)
     - 1.00 (1.05)
   * - global route, partition, clock long
     - 1.06 (2.05)
     - 1.08 (2.13)
     - 1.00 (1.09)
     - 1.03 (1.12)
   * - placement, top, data short
     - 0.59 (0.27)
     - 0.67 (0.30)
     - 1.01 (1.14)
     - 1.01 (1.14)
   * - placement, top, data medium
     - 1.02 (0.48)
     - 1.19 (0.55)
     - 1.10 (1.39)
     - 1.10 (1.40)
   * - placement, top, data long
     - 0.84 (0.61)
     - 0.91 (0.69)
     - 1.01 (0.72)
     - 1.01 (0.72)
   * - placement, top, clock long
     - 1.01 (2.04)
     - 1.01 (2.04)
     - 0.92 (1.55)
     - 0.92 (1.55)

At placement the medians now come within about 10% on capacitance in every
class, and on wire delay for the long nets and the partition's medium nets.
The top's ten medium nets read 1.19. Short nets' wire delays (a few tenths
of a picosecond) stay 15 to 35% low, since their vias do not scale with
length. The worst ratios on the partition's long nets are the detoured nets,
which no setting reaches. The partition's global route comes within 6% on
capacitance but stays 11 to 17% short on the wire delay of medium and long
data nets, and reads 1.24 to 1.35 on short and medium clock nets with either
setting. The top's global route keeps the flow's figures, which read 1.27 on
short and medium data nets (wire capacitance 1.38 to 1.48) and 1.06 on long
ones. Driver delays follow the capacitance: on the partition's data nets at
placement their medians were 0.86 to 0.93 with the flow's values and are 0.95
to 0.98 with the proposal.

Worst path of the partition, data nets (``u_stage.g_queue[6].late_seen`` to
``u_release.rp_irq[13]``), each figure given as placement with the flow's
values / placement proposed / global route / SPEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed (um)
     - Wire delay (ps)
     - Total cap (fF)
     - Driver delay (ps)
   * - ``_00210_``
     - SDFHx4_L
     - 17.5
     - 5.4 / 9.6 / 8.9 / 8.8
     - 14.1 / 14.8 / 14.8 / 14.9
     - 74.8 / 74.4 / 74.6 / 74.7
   * - ``net8750``
     - BUFx6f_R
     - 4.3
     - 0.4 / 0.6 / 1.0 / 0.9
     - 6.4 / 6.6 / 6.9 / 6.4
     - 45.3 / 47.6 / 47.4 / 46.8
   * - ``_12866_``
     - NOR2x2_L
     - 1.3
     - 0.1 / 0.2 / 0.3 / 0.2
     - 2.6 / 2.7 / 2.9 / 2.6
     - 16.9 / 17.3 / 18.1 / 17.1
   * - ``net8640``
     - BUFx2_R
     - 8.4
     - 0.7 / 1.3 / 1.3 / 1.1
     - 8.1 / 8.4 / 8.5 / 8.5
     - 58.3 / 59.6 / 60.0 / 59.5
   * - ``_12867_``
     - INVx1_R
     - 8.9
     - 0.8 / 1.5 / 1.0 / 1.4
     - 5.7 / 6.1 / 6.2 / 6.3
     - 58.0 / 60.7 / 61.6 / 61.7
   * - ``_12868_``
     - NAND2x1_L
     - 4.0
     - 0.2 / 0.3 / 0.4 / 0.3
     - 3.1 / 3.3 / 3.4 / 3.3
     - 42.8 / 44.9 / 45.9 / 45.5
   * - ``net7676``
     - BUFx2_R
     - 84.8
     - 9.6 / 20.2 / 5.3 / 8.0
     - 15.6 / 18.9 / 18.9 / 19.9
     - 87.7 / 93.2 / 100.7 / 101.3
   * - ``net7674``
     - BUFx3_L
     - 78.5
     - 17.8 / 33.5 / 35.3 / 42.4
     - 27.8 / 31.2 / 28.7 / 30.7
     - 76.8 / 76.7 / 71.5 / 72.7
   * - ``_15479_``
     - AO221x1_R
     - 163.8
     - 5.4 / 11.1 / 55.4 / 61.1
     - 7.9 / 9.5 / 31.0 / 32.4
     - 111.6 / 125.5 / 246.0 / 253.9
   * - ``net6991``
     - BUFx3_R
     - 3.5
     - 0.2 / 0.3 / 0.3 / 0.3
     - 2.3 / 2.5 / 2.5 / 2.6
     - 57.0 / 62.4 / 106.5 / 110.3
   * - ``_30972_``
     - NAND2x1_R
     - 0.1
     - 0.0 / 0.0 / 0.0 / 0.0
     - 0.5 / 0.5 / 0.6 / 0.5
     - 14.7 / 15.1 / 17.7 / 17.4
   * - ``_30977_``
     - AND5x1_R
     - 1.6
     - 0.1 / 0.1 / 0.2 / 0.1
     - 1.2 / 1.2 / 1.3 / 1.2
     - 38.0 / 40.0 / 39.5 / 39.3
   * - ``_10467_``
     - AOI21x1_R
     - 22.5
     - 1.6 / 3.5 / 1.9 / 2.4
     - 4.0 / 5.0 / 4.8 / 5.2
     - 41.1 / 47.0 / 46.7 / 48.6

``net6991``'s driver is slow under the global route and the SPEF
because of the slew that ``_15479_`` hands it.

Slack
-----

Worst setup slack at SS (ps), with the flow's values and with
``flow/wire_rc.tcl`` sourced after them. The tree's database line is the
scratch session ``build/rc_work/wl_port/cts_trial.tcl`` on
``build/wl_port/cts.odb``; routed figures are the SPEF sessions on the final
databases (TNS from the partition's final stage):

.. list-table::
   :header-rows: 1

   * - Level, database, estimate
     - Group
     - Flow
     - Proposed
     - Routed
   * - partition, cts.odb, placement
     - ``clk_port``
     - -7.6 (TNS -15.2)
     - -77.1 (TNS -3,878.7)
     - -193.3 (TNS -16,512.4)
   * - partition, cts.odb, placement
     - ``clk_log``
     - 0.0
     - -54.6 (TNS -2,533.3)
     - -7.2 (TNS -14.2)
   * - partition, final.odb, placement
     - ``clk_port`` / ``clk_log``
     - -17.7 / +29.9
     - -77.9 / -60.6
     - -193.3 / -7.2
   * - partition, grt.odb, global route
     - ``clk_port`` / ``clk_log``
     - -162.3 / -15.4
     - -191.4 / -41.5
     - -193.3 / -7.2
   * - top, final.odb, placement
     - ``clk_log`` / ``clk_mesh`` / path delay
     - -352.3 / -108.7 / -80.2
     - -359.6 / -162.8 / -107.5
     - -309.5 / -153.7 / -161.6
   * - top, grt.odb, global route
     - ``clk_log`` / ``clk_mesh`` / path delay
     - -361.1 / -100.2 / -146.4
     - unchanged
     - -309.5 / -153.7 / -161.6

With the proposal the partition's worst placement-estimate paths (``clk_port``)
move 70 ps toward the routed figure and the global route comes within 2 ps
of it. ``clk_log`` on the partition moves past its routed figure: its worst
path, from ``lg_ob_raddr[2]`` through fanouts of 18, 44 and 42, reads 9 to
15% more capacitance on those three nets than the SPEF, and 16 to 18 ps more
wire delay on two of them (``build/rc_work/wl_port/clk_log_proposed.rpt``
against ``clk_log_spef.rpt``). Nets with that many loads are rare on the 20
worst paths, so the fit does not represent them. On the top the signal
resistance takes ``clk_mesh`` to 9 ps past its routed figure, moves the
path-delay group 27 ps toward its own, and takes ``clk_log`` 7 ps further
past its own.

Not checked
-----------

- No stage was run with the proposal, so whether repairs judged on it hold
  once routed is not known. The trials estimated the cts and final
  databases as they stand.
- The sample is the 20 worst paths of each level, which on the partition
  lie in one cone of ``clk_port`` and hold few high-fanout nets. The
  partition's ``clk_log`` shows what that leaves out.
- Only the slow corner in functional mode. Hold, the fast corner and
  shift mode were not compared.
- The global route's own layer lengths and via counts were not read from
  the guides, so the via explanation above rests on the one trial.
- The top's global route under the extraction's resistance comes from an
  earlier version of the proposal (kept as
  ``build/rc_work/wl_top/fit_extraction_r.txt`` and
  ``slack_global_routing_extraction_r.rpt``).
- The 24.5 ps between these sessions and sign-off's timing of the top on the
  same SPEF was not traced.
- The detour of ``_15479_`` (126.6 um on M5) was not traced to its cause in
  the global route.
