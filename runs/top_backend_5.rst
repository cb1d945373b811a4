Top back end 5
==============

The fifth pass of ``wl_top``, from the global route to GDS, on the flow of
the commit that routes the clock nets and the Gray buses first
(``flow/top_grt.tcl``). Every stage up to the shift stage is top back end
4's, taken from the build cache by content, with the views of partition run
4; only the global route, the detailed route, the final stage and the GDS
ran again. It answers the main miss of back end 4: the router had taken the
clock nets that cross the bank row over the partitions, and ``clk_log``
spread from 433.7 to 671.4 ps on the routes.

The cause
---------

Read on the routed database of back end 4 (wire shapes per net against the
span of its pins):

- 47 clock nets over 40 um ran more than 1.6 times their span; the worst
  were trunk nets of the band: ``clknet_2_1__leaf_clk_log`` 329.9 um for
  101.9 um, ``clknet_0_clk_log_regs`` 299.2 um for 77.7 um (189 um of it on
  M7), ``clknet_0_clk_apb_regs`` 263.4 um for 76.8 um. Their wires left the
  band, ran along M6 over the north partitions (y = 229 to 263 um) and
  came back on M7.
- The global route's guides already held these detours. It had needed 14
  passes to remove overflow, and the fakeram LEF blocks M1 to M4 over each
  bank, so M6 is the only horizontal layer over the row.
- M6 over the band (x 245 to 453 um, y 105.8 to 189.8 um) carried 140,716
  um of signal wire, 52% of its tracks, within 45% to 55% in every 6 um
  strip from south to north: bank pins (33,112 um), placement buffers
  (59,587 um) and the synthesized logic. The row had room; the router's
  order and overflow passes put the clock nets elsewhere.
- One bit of ``u_port6/lg_ob_rptr_gray``, the launching flop's QN net,
  ran 219 um for 79 um, which gave that bus its 344.6 ps of skew.

The change: the clock nets (1,376) and the Gray bus nets on partition
pins with the nets behind them through buffers and inverters (1,236) are
routed alone first, every other signal net held back as special; then the
full route; then those nets get back the guides of their own route.

Global and detailed routing
---------------------------

The first route took 4 s; the full route 18 min (a trial with the clock nets
alone first took 15 min for it), with no overflow. The 2,612 nets' guides came to 31,737 um alone against 36,114 um
in the full route (``clknet_0_clk_log_regs`` 79.2 um against 269.0 um,
``delaynet_13_clk_log`` 54.7 against 204.6, the Gray bit ``_00928_`` 79.2
against 228.0). The stage's own timing estimate reads the full route's
paths for these nets, so its figures (``clk_log`` -313.1 ps) say nothing
of the change.

The detailed route ended with no violation after 66 minutes on fourteen
threads (24.0 GB peak): 25,159, 6,058, 5,162, 835, 288, 147, 109, 84, 69,
31, 12, 11, 11, 1, 1, 1, then 0, with no antenna violation. On the routed
database no clock net over 40 um is longer than 1.6 times its span (47 in
back end 4); the longest, ``clknet_4_13_0_clk_log_regs``, runs 174.9 um
for 145.2 um.

The final stage
---------------

On the extracted routes at SS and FF (the flow's final stage), against
back end 4:

.. list-table::
   :header-rows: 1

   * - Group
     - Top back end 4
     - Top back end 5
   * - ``clk_log`` setup, SS (WNS, TNS)
     - -408.9 ps, -227.3 ns
     - -309.5 ps, -55.1 ns
   * - ``clk_mesh`` setup, SS
     - -209.8 ps, -12.1 ns
     - -153.7 ps, -3.1 ns
   * - ``clk_port<i>`` setup, SS
     - -204.6 ps
     - -205.0 ps
   * - bounds (``path delay``), SS
     - -154.9 ps, -0.3 ns
     - -161.6 ps, -3.5 ns
   * - hold at FF: ``clk_log``, ``clk_apb``, ``clk_mesh``
     - -108.7, -128.4, -29.9 ps
     - -7.8 ps, met, met
   * - hold at SS: ``clk_log``, ``clk_apb``
     - -71.6, -32.1 ps
     - -16.4 ps, met

The worst ``clk_log`` path now runs from ``axi_wready`` to
``u_drain.u_axi.axi_wlast``: three HB4 delay cells that the tree stage's
hold repair put on the input (107.5, 119.2 and 202.5 ps) take 429 ps of
it. The worst bound is the quasi-static ``u_regs.cfg_mode[1]`` to
``u_drain.axi_error`` (700 ps), with one HB4 (105.8 ps) at its end. Both
are hold buffers in setup-critical paths, which the next pass has to
address in the tree stage's hold repair. The final stage took 165 s and the
GDS 113 s.

.. figure:: pictures/wl_top_routed_5.png

   The routed top of this run (final database), drawn by
   ``scripts/layout_picture.py``.

Whole sign-off run
------------------

``signoff run signoff/wl_top.toml -j 8 --record`` ran every check on this
layout in 6,047 s, with only the own checks below and the layout picture
beside it. It ended **SIGNOFF OPEN** with
25 checks passed and four open, as back end 4's whole run did, but with
smaller misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Top back end 4
     - Top back end 5
   * - ``slack``
     - 20 of 36 items; setup -408.9 ps at SS (1,769 endpoints), hold
       -128.4 ps at FF (763), -241.1 ps at SS in shift (211)
     - 24 of 36 items; setup -334.0 ps at SS (822 endpoints, ``axi_wready``
       to ``u_drain.u_axi.axi_wlast``), output budgets -205.0 ps, hold
       -7.8 ps at FF (14), -55.5 ps at SS in shift (85), output hold
       -51.0 ps in shift on the partitions' ``rp_*``
   * - ``clocks``
     - 12 of 19 items; port skew 118.1 ps on ``clk_log`` (55.6 ps
       allowed) and 58.7 ps on ``clk_mesh`` (50 ps)
     - 17 of 19 items; every port skew item passes; clock slew 178.1 ps
       at TT against 60 ps on 52 pins (``u_link1.ob_rptr[0]/CLK``) in
       both modes
   * - ``electrical``
     - slew over 0.32 ns on 2,299 pins at SS, up to 1.10 ns
     - 2,247 pins at SS (942 at TT, 684 at FF), up to 0.96 ns at
       ``place21276/A``
   * - ``levels``
     - open: the partition's sign-off run 5 is OPEN
     - the same
   * - ``ir``
     - 1.01% (7.07 mV)
     - 0.90% (6.31 mV) against 1.4%
   * - ``drc``, ``lvs``, ``routing``, ``sdc``, ``constrained``,
       ``exceptions``, ``crossings``, ``equiv``, ``gatesim``, ``power``,
       ``grid``, ``macros`` and the RTL checks
     - pass
     - pass

The run's 15 figures were written to ``runs/signoff.csv`` (wire length
1.8402e+06 um, power 186.4 mW).

Own checks on the routed design
-------------------------------

On sign-off's netlist and parasitics of this layout (the whole run below)
and the partition's of sign-off run 5:

.. list-table::
   :header-rows: 1

   * - Check
     - Top back end 4
     - Top back end 5
   * - ``clk_log`` skew across the levels, SS (limit 100 ps)
     - 237.7 ps (433.7 to 671.4 ps)
     - 105.3 ps (438.5 to 543.8 ps over 12,274 sinks): still over
   * - ``clk_log`` insertion (600 ps)
     - 671.4 ps
     - 543.8 ps: passes
   * - ``clk_mesh`` skew and insertion (80, 350 ps)
     - 88.3 ps, 387.6 ps
     - 43.3 ps, 330.0 ps: pass
   * - ``clk_tb`` and ``clk_apb`` skew (80 ps)
     - 84.9 ps, 246.9 ps
     - 47.7 ps, 60.6 ps: pass
   * - ``clk_port<i>`` skew and insertion (80, 350 ps)
     - 43.4 ps, 272.5 ps
     - 43.4 ps, 272.5 ps
   * - Gray buses (700 ps, 150 ps)
     - 3 of 40 over the skew limit
     - 1 of 40 over: ``u_port4/lg_ob_rptr_gray`` 233.0 ps skew (461.2 ps
       delay); ``u_port6`` 136.5 ps and ``u_port7`` 133.6 ps now pass

The remaining Gray miss is structural, not a detour: synthesis merged the
bus's top bit with the binary pointer's top bit into one flop
(``u_link4.ob_rptr[3]``), which sits 87 um from the other three bits' flops,
so that bit runs through a BUFx2 and an 87 um net before it joins the
others' path. The same merge stands on every link, and on ``u_port4`` the
flop landed farthest. Keeping the Gray register apart in synthesis is the
next step.

The netlist is back end 4's (the global route changes no cell), so the
scan flush, the SLVT share (0%), the utilization and the channel figures of
:doc:`top_backend_4` stand for this pass; they were not run again.

Flat timing across the levels (``make -k check-flat-timing``, both levels'
sign-off netlists and parasitics, all four sessions):

.. list-table::
   :header-rows: 1

   * - Session
     - Top back end 4
     - Top back end 5
   * - func at SS, setup
     - ``clk_log`` -408.9 ps (4,738 endpoints), ``clk_port<i>`` -282.3 ps,
       ``clk_mesh`` -148.1 ps, bounds -154.9 ps
     - ``clk_log`` -357.6 ps (994), ``clk_port<i>`` -282.3 ps (the
       partition's own paths), ``clk_mesh`` -142.5 ps, bounds -161.6 ps (88)
   * - func at SS, hold
     - ``clk_log`` -69.5 ps, ``clk_apb`` -20.2 ps
     - met (``clk_log`` +12.0 ps)
   * - func at FF, hold
     - ``clk_log`` -108.7 ps (780), ``clk_apb`` -128.4 ps,
       ``clk_mesh`` -29.9 ps, ``clk_port<i>`` -7.3 ps
     - ``clk_log`` -7.8 ps (14), ``clk_port<i>`` -7.3 ps (45 each, inside
       the partition), ``clk_apb`` and ``clk_mesh`` met
   * - func at FF, setup
     - ``clk_log`` -125.0 ps, ``clk_mesh`` -27.9 ps
     - ``clk_log`` -129.0 ps, ``clk_mesh`` -23.4 ps (one endpoint each)
   * - shift, hold at SS and FF
     - -203.5 ps (66), -193.5 ps (151)
     - -81.7 ps (6), -59.2 ps (20)
