Partition trial 6
=================

A build of ``wl_port`` from RTL, on the flow of a319b77 and 2de9ef3, meant
as partition run 7. It was judged at the global route and its detailed
route was stopped, since setup there read -627.1 ps. Two builds of the
global-route stage alone (6a and 6b) then started from its shift stage.

What changed
------------

Against partition run 6 (trial 5):

- The tree stage brings the port registers within 25 ps of their clock's
  mean arrival at SS on the placement estimate (``flow/port_skew.tcl``),
  since sign-off run 7 failed ``clocks`` on port skew: free port registers
  up to 82.5 ps early, the gated release lanes 51 ps late.
- The shift stage repairs hold with a 20 ps margin (``shift_hold_margin``),
  since sign-off run 7 missed shift-mode output hold at FF by 6.2 ps.
- The global-route stage repairs slew with a 30% margin, since two pins
  read 1.1 ps over the limit once routed.

Tree stage
----------

The step found 2,181 port registers (the capture registers of inputs with
a port budget and the startpoints of outputs with one, as sign-off takes
them). Three rounds took them inside 25 ps:

.. code-block:: text

   port skew before: 2181 port registers, 610 over 25.0 ps of the mean, worst u_release.rp_push[2]$_SDFF_PN0_/CLK at -64.5 ps
   port skew round 1: 2181 port registers, 503 over 25.0 ps of the mean, worst u_release.rp_push[2]$_SDFF_PN0_/CLK at -41.2 ps
   port skew round 2: 2181 port registers, 19 over 25.0 ps of the mean, worst u_capture.data[62]$_DFF_P_/CLK at -25.8 ps
   port skew round 3: 2181 port registers, 0 over 25.0 ps of the mean, worst u_capture.data[120]$_DFF_P_/CLK at -24.9 ps
   port skew: 202 pad buffers, 81 clock pins tapped higher

On the global routes before any repair (an own session on the shift
stage's database), 43 port registers lay more than 25 ps from the mean,
and the worst, ``u_stage.g_queue[0].g_entry[2].stamp[45]``, 50.0 ps after
it, at the sign-off limit. Total setup slack of the tree before repair
moved from -124.0 to -129.0 ns with the step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5 (run 6)
     - Trial 6
   * - tree stage: setup before repair (100 ps margin), endpoints
     - -230.2 ps, 2,736
     - -230.2 ps, 2,809
   * - tree stage: ``clk_port`` setup after its repairs
     - -13.4 ps, TNS -45.5 ps
     - -16.7 ps, TNS -211.9 ps
   * - hold buffers: tree stage, shift stage
     - 613, not recorded
     - 32, 578
   * - cells after the shift stage
     - not recorded
     - 9,014 um2, 72%
   * - global route before repair: ``clk_port`` setup
     - -224.2 ps, TNS -17.8 ns
     - -433.7 ps, TNS -35.3 ns
   * - design repair rounds on the routes (slew misses)
     - 65, 13, 0
     - 189, 201 (stopped)
   * - global route after repair: ``clk_port`` setup
     - -77.2 ps, TNS -2.0 ns
     - -627.1 ps, TNS -32.5 ns
   * - global route after repair: bounds, hold at FF
     - met, met
     - -10.8 ps, -11.9 ps
   * - cells after the global-route stage
     - 9,007 um2, 71%
     - 9,131 um2, 72%

Reading
-------

The release lanes now capture earlier: on the global routes,
``u_release.g_lane[0].data[5]`` is clocked at 265.1 ps and its launch
register ``u_stage.g_queue[0].read_choice[6]`` at 276.5 ps, where trial 5
clocked the lanes at about 322 ps. The stage-to-lane paths, the partition's
deepest, lose that useful skew. The setup repair on the global routes
reached -128.3 ps in its own table, against -77.2 ps in trial 5.

What set the final figure is the route, not the skew. After the repairs
the worst path spends 853.8 ps on one net:

.. code-block:: text

    49.9   896.7 ^ place8341/Y (BUFx6f_ASAP7_75t_R)
   853.8  1750.5 ^ place8340/Y (BUFx2_ASAP7_75t_R)
  -627.1  slack (VIOLATED)   u_stage.g_queue[3].late_seen to u_release.g_lane[5].data[1]

   place8341 net net8333: 8 pins, bbox 71.1 x 1.1 um, guides 696.0 um on M2 117 M3 115 M1 8 M4 110 M5 31

The net's eight pins lie in one row, and its guides run almost ten times
its length. The first global route needed 18 extra iterations to clear its
overflow (M2 at 69.9%), and the incremental routes after each repair put
the changed nets around the crowded rows. Each repair round then found
more slew misses than the one before (189, then 201), and the third
round's incremental route had not ended after 38 minutes, so the rounds
now stop once the misses no longer fall (2de9ef3). Before any repair the
same kind of net was already there (``place9114`` to ``place9112``, 531.2 ps),
so trial 5's repairs cleared what this build's could not.

Compared with trial 5 this build carries 202 pad buffers, 578 shift-stage
hold buffers with the larger margin, and the design repair's larger slew
margin, all in the same rows. Which of them tips the global route is not
known from this build.

Builds 6a and 6b
----------------

Both started from this build's shift stage, each with the global-route
stage alone in a folder of its own, beside each other and the CI
rehearsal.

- 6a keeps the 20% slew margin of trial 5. Its repair rounds found 119
  and then 127 slew misses and stopped; setup read -509.0 ps (TNS
  -30.5 ns), the bounds -7.1 ps and hold at FF was met, in 695 s against
  3,433 s for trial 6's stage. Its worst path again crosses detoured nets
  (330.7 ps behind ``place11051``, a ``BUFx3``, and 584.9 ps into an
  ``AO32x1``).
- 6b takes every incremental route out: after each repair the design is
  legalized and routed again in full. Its first round found 133 slew
  misses, and the full route after that round's repair stopped with
  overflow:

  .. code-block:: text

     [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 25%
     [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report of that route names horizontal congestion among the
event input nets ``ev_data[114]`` to ``ev_data[167]``, whose pins lie on the
north edge. So the repaired partition no longer fits the routing resources at the
0.3 layer adjustment, and the incremental route only hides that as
detours. The larger slew margin makes it worse and slower but is not the
cause alone, so the flow goes back to the 20% margin.

Builds 6c to 6e
---------------

Three more builds of the global-route stage, with the 20% slew margin, on
the two causes that the reading left: the routing room and the shift
stage's hold cells. 6c routes with the 0.25 adjustment that GRT-0704 asked
for. 6d runs the shift stage again from the tree stage's database with the
10 ps margin (331 hold cells against 578). 6e does both.

.. list-table::
   :header-rows: 1

   * - Build
     - Before the repairs (WNS, TNS)
     - Slew misses by round
     - After the repairs (WNS, TNS)
     - Stage time
   * - 6a: 0.3, shift margin 20 ps
     - -433.7 ps, -35.3 ns
     - 119, 127
     - -509.0 ps, -30.5 ns
     - 695 s
   * - 6c: 0.25, shift margin 20 ps
     - -114.4 ps, -4.6 ns
     - 16, 20
     - -171.5 ps, -0.97 ns
     - 331 s
   * - 6d: 0.3, shift margin 10 ps
     - -170.4 ps, -16.5 ns
     - 49, 24, 5, 29
     - -219.8 ps, -7.9 ns
     - 521 s
   * - 6e: 0.25, shift margin 10 ps
     - -84.1 ps, -3.2 ns
     - 10, 0
     - -33.3 ps, -0.36 ns
     - 317 s

In 6c the worst path after the repairs is an event input, ``ev_irq[8]``
into ``u_capture.irq[8]``, behind an HB4 hold cell of 292.2 ps at SS; 6d
still crosses a detoured net (604.3 ps into an ``AO21x1``). 6e leaves no
slew miss, meets the bounds and hold at FF, and its worst path is the
output budget of ``rp_irq[29]``, at 9,009 um2 (71%). That is 43.9 ps better
than trial 5's -77.2 ps with the port registers balanced, within the
range where the flow document starts a detailed route. The flow now
takes both settings: the 0.25 adjustment and the 10 ps shift-stage
margin. Build 6e was not routed.

Not run
-------

- The detailed route (started, then stopped after a few minutes), the
  final stage, the views and sign-off, for this build and for 6e. Port skew, rp_data's output budget
  and the shift-mode output hold were therefore not read on routes.
- The top was not rebuilt.
