Partition run 7
===============

``wl_port`` built by ``make finish-wl_port`` from its RTL, and three
builds ahead of it on the route of partition trial 6's build 6e. Sign-off
runs 8 and 9 ran in a separate worktree on build 6e's files with the
partition's pending rows taken out, so their verdicts are not in
``runs/signoff.csv``; sign-off run 10 on run 7 was recorded there.

What changed since partition trial 6
------------------------------------

- The shift stage holds ``scan_en`` at 1 on the scan flops' SE pins alone
  (1d9af55). The kit's clock gate passes no edge in the timer while its SE
  pin is held at 1, so case analysis on the port had left every register
  behind a clock gate untimed there. On trial 6's tree the repair found 360
  endpoints against 331, and put 339 hold cells against 331.
- A swap stage between the route and the final stage (43cc8c4, 4bdf6cf,
  4302352): RVT cells on the routed setup paths under 5 ps go to their
  LVT twins, then LVT cells on the paths still short go to SLVT; the twins
  keep every wire, so no router runs. A swap that costs a hold endpoint its
  10 ps margin is taken back.

Build 6e routed and swapped
---------------------------

Build 6e's global route (the flow of 85bbee5 through the global route,
before the shift-stage change) was routed with ``flow/route.tcl`` in 3,432
s (21.0 GB), with 0 violations. Its final stage read setup -37.0 ps at SS
(TNS -267.8 ps) and met hold.

Sign-off run 8 on that route: every check passes except slack, and the
``clocks`` and ``electrical`` rows of ``signoff/pending`` fail because
nothing fails under them any more:

.. code-block:: text

   fail setup/func/SS: -0.036986 ns, u_stage.g_queue[1].late_seen to
        u_release.g_lane[2].data[8]/D; 18 of 21022 endpoints miss
   fail output_setup/func/SS: -0.007031 ns, u_release.g_lane[2].data[39]
        to rp_data[167]; 8 of 598 endpoints miss
   PASS clocks 13 of 13, electrical 13 of 13

The swap stage on this route, first with LVT alone (build 6e-swap-a), then
with the SLVT phase (build 6e-swap-b):

.. code-block:: text

   swap: R to L, round 1, 49 paths under the margin, 140 cells swapped, 139 in all, 1 taken back, worst setup -7.0 ps
   swap: R to L, round 3, 19 paths under the margin and no R cell left on them
   swap: L to SL, round 1, 19 paths under the margin, 57 cells swapped, 201 in all, 3 taken back, worst setup 4.9 ps
   swap: L to SL, round 2, 1 paths under the margin, 3 cells swapped, 204 in all, 3 taken back, worst setup 5.2 ps
   swap: 147 R to L, 60 L to SL swaps (a cell may be swapped twice), 204 kept, 3 taken back; LVT 15.9%, SLVT 0.10% of 60177 cells

The paths left at -7.0 ps after the LVT phase were ``rp_data`` outputs
from the release lanes: the lane flop (SDFHx4, LVT) is clocked at 286.1 ps,
and its inverter and output buffer (``output13101``, BUFx6f, 25 um from the
inverter and 6 um from the pin) take 141 ps of the 420 ps left after the
550 ps budget and the 30 ps uncertainty.

The final stage first stopped on the swapped database with ``DPL-0050 No
fillers found for SLVTN``, so it now places SLVT fillers where SLVT cells
stand (4302352). Sign-off run 9 on build 6e-swap-b:

.. code-block:: text

   SIGNOFF PASS wl_port: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

``lock`` did not apply there only because the worktree had no locked
limits beside it.

Partition run 7
---------------

``make finish-wl_port`` built synthesis to the tree stage with the flow of
85bbee5 and was restarted after the tree stage with 4302352, whose stage
inputs through the tree are the same, so that the shift stage change and
the swap stage came in. Figures from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree
     - port registers 610 over 25 ps of the mean to 0 in three rounds (202
       pad buffers, 81 clock pins tapped higher); setup -16.7 ps, TNS
       -211.9 ps
   * - shift
     - 10,281 scan flop SE pins held, 510 clock gate SE pins free; 360
       hold endpoints, 339 hold cells
   * - global route
     - setup -70.1 ps before the repairs, -39.7 ps (TNS -546.1 ps) after;
       slew misses 10, then 0 after two rounds; 9,008 um2, 71%; 271 s
   * - route
     - 0 violations, 2,467 s, 21.2 GB
   * - swap
     - setup -52.5 ps (TNS -404.8 ps) to +5.2 ps: 180 cells to LVT, 69 to
       SLVT, 1 taken back; LVT 15.9%, SLVT 0.11% of 60,177 cells
   * - final
     - setup and hold met in the functional mode on the extracted routes

Sign-off run 10 (``signoff run signoff/wl_port.toml -j 4 --record``):

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         fail hold/shift/FF: -0.001642 ns, scan_in[0] to
         u_stage.g_queue[0].g_entry[2].stamp[45]$_DFF_P_/SI; 1 of 21022
         endpoints miss
   SIGNOFF FAIL wl_port (not signed off): 26 passed; failed: slack;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 6 (sign-off run 7)
     - Partition run 7 (sign-off run 10)
   * - setup at SS, func
     - -24.1 ps (15 endpoints)
     - +5.2 ps
   * - output budgets at SS
     - -54.8 ps (14 of 598)
     - met
   * - hold, func, FF
     - met
     - +3.4 ps
   * - hold, shift, FF
     - output hold -6.2 ps (75, ``lg_ob_rdata``)
     - -1.6 ps on one scan input, outputs met
   * - slew over 0.32 ns at SS
     - 2 pins
     - none
   * - clocks (port skew of the port registers)
     - fail, 82.5 ps against 50 ps
     - pass
   * - clock latency, skew over all registers, clock slew
     - 
     - 259.4 ps, 134.8 ps, 35.1 ps
   * - cells, area, power, static IR drop
     - 58,485 cells, 8,964 um2, 11.41 mW, 0.24%
     - 58,711 cells, 8,965 um2, 11.97 mW, 0.24% (1.66 mV)
   * - DRC, LVS, coverage, mutants
     - clean, clean, 99.6% / 98.9%, 27 of 30
     - clean, clean, 99.6% / 98.9%, 27 of 30 (90%, 90% in control logic)

``make check-utilization`` on run 7's final database: 53.9% at the
floorplan (limit 58%), 71.1% of the core in cells now.

Reading
-------

- The port-skew step of the tree stage holds on the routes: ``clocks``
  passes, where partition run 6 failed it by 32.5 ps.
- The swap stage closes the routed setup and the ``rp_data`` output
  budgets without a router. Run 7 needed more swaps than build 6e (180 and
  69 against 147 and 60), since its route read -52.5 ps against -37.0 ps.
- The one miss left is a shift-mode hold at FF on a scan input, by 1.6 ps.
  The input counts from the mean-arrival register
  (``u_obuf.g_entry[3].data[109]``, clocked at 141.7 ps at FF), while the
  capture flop sits behind a stage clock gate at 198.5 ps, and no stage
  after the shift stage timed the shift mode. Build 6e, whose shift stage
  did not time the gated registers, met this hold by 4.9 ps. The new
  holdeco stage times the shift mode on the routes; on run 7's swapped
  database its own timing found two SI pins under 5 ps and put 4 hold cells
  in three rounds (120 nets lost their wires), and it stopped before its
  detailed route for lack of memory while the top routed beside it. Its
  own timing also lists 196 D pins of ``u_capture`` short of hold at FF in
  shift (down to -7.9 ps) that sign-off does not report; that difference
  was not traced.
- The clock skew over all registers reads 134.8 ps in sign-off's figures;
  sign-off sets no limit on it, and the project's skew target (80 ps per
  domain) is judged flat at the top, which was not built on this run.

Holdeco stage and sign-off run 11
---------------------------------

``make finish-wl_port`` then ran the holdeco stage (6141302) on run 7's
swapped database and the stages after it. The stage put 4 hold cells on
two scan inputs in three rounds and routed 120 nets in 15 minutes with 0
violations (23.8 GB at its peak); one scan input was still under its 5 ps
margin in the stage's own timing after the third round.

Sign-off run 11 (``signoff run signoff/wl_port.toml -j 6 --record``, with
the pending row of the shift-mode hold taken out):

.. code-block:: text

   SIGNOFF PASS wl_port: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Setup +5.2 ps at SS, hold +6.4 ps at FF in func and +0.6 ps at FF in shift,
58,715 cells, 8,965 um2, 11.97 mW, static IR drop 0.24% (1.66 mV), clock
latency 259.4 ps, clock slew 35.1 ps. Partition run 7 is the first layout
of ``wl_port`` that sign-off passes from a make build of the committed
flow. The shift-mode hold at FF passes by 0.6 ps, so the margin there is
thin.
