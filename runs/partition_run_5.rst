Partition run 5
===============

The fifth pass of ``wl_port`` from RTL to GDS, on the flow of de43fea and
the frozen RTL. It is the build of partition trial 2b: the trial's changes
to the flow went into de43fea unchanged, and the trial's build folder was
copied into the build cache, where ``make finish-wl_port`` on de43fea
rebuilt no stage, since every stage's stamp matched the committed files.

What changed
------------

Against partition run 4 (flow of 920c01f, as released in 1.0):

- The tree stage restitches each chain in clock tree order once the tree
  is built, so that neighbours on a chain share a leaf.
- The flow's estimates take their wire RC from the correlation with the
  extraction (RC correlation record), at placement, after the tree and on
  the global routes, in place of the platform's 51 ohm/um clock wires.
- The slack tables and the shift stage's search for missed bounds take
  every endpoint and keep the failing ones in Tcl, since ``-slack_max``
  dropped bounded paths into a late capture clock (slack tables record).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition run 4
     - Partition run 5
   * - tree stage, hold buffers
     - 2,445
     - 878
   * - tree stage, ``clk_port`` insertion at SS
     - 223.8 to 253.0 ps
     - 217.0 to 261.8 ps
   * - global route, ``clk_port`` setup at SS (proposed RC)
     - -191.4 ps
     - -154.3 ps (TNS -17.4 ns)
   * - global route, bounded paths at SS
     - 0.0 (old screen), -48.0 ps without it
     - -50.2 ps
   * - global route, hold at FF
     - -8.2 ps
     - -16.7 ps
   * - detailed route
     - 0 violations, 3,195 s, 20.6 GB
     - 0 violations, 2,880 s, 20.9 GB
   * - final stage, ``clk_port`` setup at SS
     - -193.3 ps, TNS -16.5 ns
     - -152.0 ps, TNS -10.9 ns
   * - final stage, hold at FF (``clk_port`` / ``clk_log``)
     - -8.0 / -0.6 ps
     - -13.1 / -5.5 ps

The tree stage took 4,172 s against 2,795 s, because it ran beside three
other builds of trial 2; on a quieter machine trial 2 took 1,534 s.

Sign-off run 6
--------------

``signoff run signoff/wl_port.toml -j 6 --record --out build/signoff/wl_port``
on the final database, every check in both modes at every corner:

.. code-block:: text

   SIGNOFF OPEN wl_port (not signed off): 25 passed; open: slack,
   electrical; not applicable: frozen, macros, antenna, rebuilt, levels,
   faults, record

   fail setup/func/SS: -0.152 ns, u_stage.g_queue[4].late_seen$_DFF_P_/QN
        to u_encode.pick_payload[6]$_DFF_P_/D; 279 of 21022 endpoints miss
   fail output_setup/func/SS: -0.076506 ns, u_release.g_lane[1].data[2]
        to rp_data[66]; 186 of 598 endpoints miss
   fail hold/func/FF: -0.01314 ns, u_encode.pick_timebase[21] to
        u_encode.delta_timebase[21]/D; 21 of 20954 endpoints miss
   fail hold/shift/FF: -0.016493 ns, timebase_gray[1] to
        u_timebase_sync.first_stage[1]/D; 105 of 21022 endpoints miss
   fail hold/shift/TT: -0.010413 ns, scan_in[0] to
        u_stage.g_queue[0].g_entry[2].stamp[45]/SI; 78 endpoints
   fail slew/func/SS: 171 pins over; worst u_unpack.second_info[152]/D
        0.95 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off run 5 (partition run 4)
     - Sign-off run 6 (partition run 5)
   * - setup, func, SS
     - -193.3 ps, 361 endpoints
     - -152.0 ps, 279 endpoints, 6.0 ns in all
   * - setup, func, TT and FF
     - met
     - +23.4 and +61.9 ps
   * - output budgets, func, SS
     - -56.5 ps, 132 of 598
     - -76.5 ps, 186 of 598
   * - hold, func, FF / TT / SS
     - -8.0 ps (72) / -4.6 ps / -4.7 ps
     - -13.1 ps (21) / -5.0 ps (3) / -1.7 ps (1)
   * - hold, shift, FF / TT / SS
     - -8.0 ps (76) / not recorded / -4.7 ps
     - -16.5 ps (105) / -10.4 ps (78) / -10.6 ps (1)
   * - slew over 0.32 ns, SS / TT / FF
     - 413 / 156 / 122 pins, up to 1.06 ns
     - 171 / 75 / 99 pins, up to 0.95 ns
   * - cells, area, utilization
     - 8,818 um2
     - 57,979 cells, 8,905 um2, 71.0%
   * - power, static IR drop
     - 11.54 mW, 0.27%
     - 11.80 mW, 0.26% (1.80 mV)
   * - clock insertion, skew at the port registers, clock slew
     -
     - 268.8 ps mean at SS, 93.9 ps, 24.6 ps at TT
   * - coverage, mutants, DRC, LVS
     - 99.6% / 98.9%, 27 of 30, clean
     - the same

Reading
-------

- Setup on the core paths gains 41 ps and a fifth of the failing
  endpoints, and slew misses fall by more than half. Trial 2 found that
  placements of the same netlist move this figure by about 100 ps, so the
  gain is not credited to one of the three changes.
- The worst path is the structure that the trial found. The launch
  register ``u_stage.g_queue[4].late_seen`` is clocked at 307.0 ps through
  the four root delay buffers of the free registers (77 ps), and the
  gated capture register ``u_encode.pick_payload[6]`` at 238.5 ps. The
  data path itself takes 1,005 ps, with an ``INVx1`` (``_51282_``) behind a
  33.8 fF net of ``place8361`` at 138 ps, so the path misses even at zero
  skew.
- The output budgets lose 20 ps, from the release lanes as before.
- Hold at FF and in shift mode reads worse, since fewer hold cells leave
  less slack once routed. The shift-mode misses at ``timebase_gray`` into
  the synchronizer first stages are back (-16.5 ps at FF).
- The bounded path ``lg_log_ready`` to ``u_log_ready_sync.first_stage``
  misses by 45.5 ps on the final stage, through an HB4 cell that the tree
  stage's hold repair put there, and the shift stage's search does not
  read this bound, since it names a clock.

.. figure:: pictures/wl_port_routed_5.png

   The routed partition of this run (final database), drawn by
   ``scripts/layout_picture.py``.

Not done in this run
--------------------

- The eco stage was left out (``ECO=no``), as in run 4.
- No stage repairs the design between the tree and the detailed route.
- The top was not rebuilt on this run's views within the run itself; top
  back end 7 is.
