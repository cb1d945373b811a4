Partition run 6
===============

The sixth pass of ``wl_port`` from RTL to GDS: the build of partition
trial 5, on the flow of 0c257a7 and the frozen RTL. Its synthesis, floorplan
and global placement are run 5's (their stamps matched); placement repair
and every later stage ran again. The causes and the figures up to the
global route are in the record of partition trials 3 to 5.

What changed
------------

- The placement repair gives every constant load a tie cell of its own
  (47 ``TIELOx1`` and 3 ``TIEHIx1``), in place of one tie cell per level.
- The clock tree is built without the builder's insertion delay, so the
  free registers are no longer held 77 ps back for the gated ones.
- The global-route stage repairs slew, setup and hold on the routes'
  parasitics with the incremental global route, and repeats the design
  repair on the new routes until no slew or capacitance miss is left.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition run 5
     - Partition run 6
   * - tree, ``clk_port`` insertion at SS
     - 217.0 to 261.8 ps
     - 164.4 to 268.9 ps
   * - tree stage, hold buffers
     - 878
     - 613
   * - global route after its repairs, ``clk_port`` setup
     - -154.3 ps, TNS -17.4 ns (no repair)
     - -77.2 ps, TNS -2.0 ns
   * - global route, bounded paths and hold at FF
     - -50.2 ps, -16.7 ps
     - met, met
   * - detailed route
     - 0 violations, 2,880 s, 20.9 GB
     - 0 violations after 13 iterations (33,302, 9,561, 8,665, 1,343, 496,
       140, 89, 74, 47, 47, 11, 2, 2, 0), 3,468 s, 21.1 GB
   * - final stage, ``clk_port`` setup at SS
     - -152.0 ps, TNS -10.9 ns
     - -54.8 ps, TNS -0.40 ns
   * - final stage, bounded paths, hold at FF and SS
     - -45.5 ps; -13.1 / -1.5 ps
     - all met
   * - cells
     - 8,905 um2, 71%
     - 9,007 um2, 71%

The route ran beside top back end 7's sign-off run and the own checks.

Sign-off run 7
--------------

``signoff run signoff/wl_port.toml -j 6 --record`` on the final database,
every check in both modes at every corner, in the build folder of the run:

.. code-block:: text

   SIGNOFF FAIL wl_port (not signed off): 24 passed; failed: clocks; open:
   slack, electrical; not applicable: frozen, macros, antenna, rebuilt,
   levels, faults, record

   fail port_skew/func/SS/clk_port: 0.082534 ns (at most 0.05),
        u_release.rp_push[2]$_SDFF_PN0_/CLK at 0.1883, mean 0.2708;
        32 of 1029 port registers over (TT 63.6 ps, FF 53.2 ps)

   fail setup/func/SS: -0.024061 ns, u_stage.g_queue[3].read_choice[3]$_SDFF_PP0_/QN
        to u_release.g_lane[5].data[21]$_DFF_P_/D; 15 of 21022 endpoints miss
   fail output_setup/func/SS: -0.054752 ns, u_release.g_lane[1].data[47]
        to rp_data[111]; 14 of 598 endpoints miss
   fail output_hold/shift/FF: -0.006219 ns, u_obuf.lg_ob_rdata[70] to
        lg_ob_rdata[70]; 75 of 598 endpoints miss
   fail slew/func/SS: 2 pins over; worst place9249/A 0.3211 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off run 6 (partition run 5)
     - Sign-off run 7 (partition run 6)
   * - setup, func, SS
     - -152.0 ps, 279 endpoints, 6.0 ns in all
     - -24.1 ps, 15 endpoints, 0.17 ns in all
   * - output budgets, func, SS
     - -76.5 ps, 186 of 598
     - -54.8 ps, 14 of 598
   * - hold, func, FF / TT / SS
     - -13.1 ps (21) / -5.0 ps (3) / -1.7 ps (1)
     - met
   * - hold, shift
     - -16.5 ps at FF (105), -10.4 ps at TT (78), -10.6 ps at SS (1)
     - met on registers; output hold -6.2 ps at FF on ``lg_ob_rdata`` (75)
   * - slew over 0.32 ns at SS
     - 171 pins, up to 0.95 ns
     - 2 pins, 0.3211 ns
   * - port skew at the port registers, SS
     - passes (93.9 ps over all registers)
     - 82.5 ps against 50 ps, a miss (32 of 1,029)
   * - cells, power, static IR drop
     - 57,979 cells, 8,905 um2, 11.80 mW, 0.26%
     - 58,485 cells, 8,964 um2, 11.41 mW, 0.24% (1.66 mV)
   * - DRC, LVS, coverage, mutants
     - clean, clean, 99.6% / 98.9%, 27 of 30
     - the same

Reading
-------

- Setup on the core paths is within 24.1 ps on 15 endpoints, and hold in
  the functional mode and on the shift-mode registers is met, so the three
  changes reach the placement-stage figures on the routes for the first
  time. Trial 4 was stopped, so the three changes were not judged one at
  a time on the routes, and the gain is not split between them.
- The run fails ``clocks`` on a new miss. Without the root delay buffers
  the free registers are clocked from about 164 ps and the gated ones up
  to 270 ps (tree stage), and the port registers among the free ones (``rp_push``,
  ``throttle``) sit up to 82.5 ps before the mean arrival that their port
  budgets count from. The release lanes, gated, launch ``rp_data`` late and
  still miss their output budget by 54.8 ps. Both point at the same fix:
  the port registers of one interface clocked together, the free ones
  padded up to the gated ones at the ports, or the gated lanes moved
  earlier. That was not built in this run.
- The top was not rebuilt on this run's views, so top back end 7 still
  rests on partition run 5.
