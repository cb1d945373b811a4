Top trial 8
===========

Two builds of ``wl_top`` to the global route, on the same placement and
the same partition views, in a build folder of their own. The baseline
runs the flow of c4c4c63. The trial changes the tree stage (early port
registers padded to the mean, input hold delay at its endpoints) and the
global-route stage (repair on the routes' parasitics).

The partition views are the placed partition's abstracts of the same
commit (its stages ``abstract``, ``abstract_typical`` and
``abstract_fast``). They have ideal clocks, so the partition's clock pins
carry an unbuffered tree: ``clk_log`` reads 277.2 to 379.2 ps inside the
partition, and ``clk_port<i>`` 1.3 to 2.4 ns. The ``clk_port<i>`` figures
below (setup about -1.06 ns, hold about -0.71 ns at FF) and the bounds into
the partitions therefore mean little, and the two builds are compared only
with each other, never with a routed back end.

The shift stage failed on these views in both builds (``RSZ-0060 Max buffer
count reached`` after 6,462 hold buffers, with shift hold at the partitions'
event inputs of -695.6 ps at SS). The global route therefore reads the tree
stage's database in both builds, and ``scan_en`` has no buffer tree there.

Hold delay on axi_bvalid
------------------------

On the baseline's tree stage ``axi_bvalid`` carries two HB4 cells: one
between the port and its input buffer, and one on the branch into
``u_drain.axi_error``. Both come from ``repair_timing -hold``, not from the
endpoint rule (their names are ``hold41406`` and ``hold41644``). With both
taken out in an own session on the tree stage's database, the worst hold
path through the port is at FF:

.. code-block:: text

   380.9  clock network delay (propagated)       u_log.pass_a[0] (reference)
   438.8  data arrival time                      write_responses[0]/D
   423.0  clock network delay (propagated)       write_responses[0]/CLK
     4.3  slack (MET)                            against a 10 ps margin

At SS the same path reads +35.2 ps, and the path into ``axi_error`` +72.9 ps
(FF +17.9 ps). So the hold check that asks for the delay is
``u_drain.u_axi.write_responses[0]`` at FF, which misses the flow's 10 ps
hold margin by 5.7 ps, not sign-off's own bound. The resizer puts the cell
at the first driver, the port, so it also delays ``axi_error``, whose setup
goes from +287.5 to +64.5 ps on the tree stage's estimate.

The input budget counts from ``u_log.pass_a[0]``, the register nearest the
mean, a gated register in the log. In each corner the input arrival is
that register's own early arrival (631.1 ps at SS, 380.9 ps at FF), and no
mixing of corners was seen in this two-corner session. Without derates the
reference and the capture are clocked within 2 ps of each other at FF. The
42 ps between them come from the 5% early and late derates, and the part on
the shared trunk (about 17 ps) gets no reconvergence credit, because the
launch is an input delay on a reference pin.

Back end 7's eight HB4 cells were not seen again on these views, and that
database was not available to this trial.

The tree stage now also puts the hold delay of a path from an input port
with more than one endpoint in front of the endpoint, while the endpoint
keeps 150 ps of setup slack (``hold_setup_guard``). Rebuilt with it, the
tree stage delayed 163 endpoints (79 in the baseline), the HB4 at the port
went to ``write_responses[0]`` (``endhold_10640382``), and the setup of
``axi_bvalid`` into ``axi_error`` went from +64.5 to +166.3 ps on the tree
stage's estimate, with its hold at FF +71.8 ps. One HB4 of the hold repair
(``hold41699``, 119 ps at SS) still sits on the branch into ``axi_error``;
which endpoint asks for it was not traced. Slack per group at the tree
stage did not change (``clk_log`` -323.6 ps, TNS -70.7 ns against
-70.8 ns). This version of the tree stage was not taken to the global
route. A first version, which looked only at each endpoint's worst hold
path and kept 300 ps of setup, left both cells in place.

Port registers and the mean
---------------------------

On the baseline's tree stage every port register lies within 25 ps of its
clock's mean at SS (``clk_log`` at most +15.8 ps, ``clk_mesh`` +25.0 ps) and
within 36 ps at FF, well inside sign-off's 5%. ``flow/port_skew.tcl`` at
c4c4c63 stops in this OpenROAD (``invalid command name "all_fanout"``); the
trial read the working copy of that file (md5 4a28a605) that the partition
build used.

With the partition's ``port_skew_balance`` at 25 ps the top diverged:

.. code-block:: text

   port skew before: 1982 port registers, 5 over 25.0 ps of the mean, worst ... at +25.0 ps
   port skew round 3: 1982 port registers, 70 over 25.0 ps of the mean, worst ... at +81.6 ps
   port skew round 5: 1982 port registers, 624 over 25.0 ps of the mean, worst ... at +91.9 ps
   port skew: 1 pad buffers, 463 clock pins tapped higher

A late ``clk_mesh`` west-stage register sits on a ``BUFx8`` leaf of ten
registers within 2 um, and the net above that leaf is a repeater net of the
tree (``net38753``, eight pins over 57 by 19 um). Tapped there, the register
takes that wire and loads the seven other leaves of the net, so it reads
later, not earlier. The tree stage of the top therefore pads only early
port registers, with the balance buffer and the procedures of
``flow/port_skew.tcl`` for the measure, and reports late ones. On this
build nothing was early by more than 14.9 ps, so the pad rounds added no
buffer.

Repair on the global routes
---------------------------

The baseline's global route reads 6,176 slew and 8 capacitance misses, and
its worst ``clk_log`` path runs from ``u_log.pass_b[17]`` to
``u_port0/lg_ib_wdata[17]`` through three placement repeaters of 96 to 137
ps each. The trial's global-route stage repairs on the routes as the
partition's stage does, with the clock and Gray bus nets held (2,795 nets
and 2,945 cells).

The trial's stage did not end in the time of this trial and was stopped
58 minutes in, during the hold repair, so it has no figures after the
repairs. Its log shows where the time went:

.. code-block:: text

   grt: 6151 slew and 8 capacitance misses on the full route
   [INFO RSZ-0034] Found 1406 slew violations.
   [INFO RSZ-0038] Inserted 1744 buffers in 1211 nets.
   final |  0 |  300 | ... | -1067.827 | ... | 5672 | port2_rp_push[2]
   [INFO RSZ-0046] Found 4400 endpoints with hold violations.

The design repair took about 28 minutes on the global-route parasitics.
The setup passes only resized 300 cells, since the worst paths are the
``clk_port<i>`` paths of the ideal views. The hold repair then worked on
4,400 endpoints, mostly the partitions' event inputs at -1.18 ns on these
views, and had not finished after 13 minutes. Both the setup and the hold
repair spend their time on paths that only the placement views create, so
the stage needs routed partition views to be judged. ``scan_en`` also had
no buffer tree, because the shift stage failed.

Figures
-------

Global route, SS setup and FF hold, from each stage's own session. The
trial's figures are those before its repairs, in the same session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trial 8, before the repairs
   * - ``clk_log`` setup WNS, TNS
     - -572.9 ps, -374.9 ns
     - -581.0 ps, -339.3 ns
   * - ``clk_mesh`` setup
     - -80.8 ps, -13.8 ns
     - -86.2 ps, -17.9 ns
   * - bounded paths (``path delay``)
     - -321.6 ps, -1.5 ns
     - -246.1 ps, -2.1 ns
   * - ``clk_log`` hold at FF
     - -149.5 ps, -21.4 ns
     - -155.8 ps, -35.4 ns
   * - ``clk_mesh``, ``clk_apb`` hold at FF
     - -18.7 ps, -72.7 ps
     - -11.9 ps, -22.6 ps
   * - slew and capacitance misses on the routes
     - 6,176 and 8
     - 6,151 and 8
   * - stage time
     - 739 s
     - stopped after 58 min

The differences before the repairs come from the route alone, since the
tree stage of that trial build read the same slack as the baseline's.

The tree stages read the same slack in all builds (``clk_log`` -323.6 ps
at SS, hold -69.8 ps at FF). HB cells in the whole design: 1,665 in the
baseline, 1,720 with the final tree stage.

Not run
-------

- The shift stage (failed on the placement views in both builds), the
  detailed route, the sign-off run and flat timing.
- No build on routed partition views, so the effect on ``clk_port<i>``
  and on the event inputs' hold is not known.
- The repair at the global route has no figures after its repairs, and
  the check that it leaves the clock and Gray bus nets unchanged (the
  stage's ``held nets rewired`` line) never ran.
- The final tree stage was not taken to the global route.
