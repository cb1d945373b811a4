Partition trial 2
=================

Trials of ``wl_port`` from synthesis to global route, each in a build
folder of its own, on the flow of the release commit with the changes
below. They were judged at global route, none of them is in the default
build, and only trial 2b was routed afterwards. A session of the clock tree alone tried the tree
builder's options for the partition's clock insertion. The figures before
are those of partition run 4.

Changes
-------

Chains restitched in clock tree order (2, 2b, 2c)
    ``flow/scan_restitch.tcl``, written for partition trial 1, is sourced
    by the tree stage after the tree is built.

Slack tables without the screen (2, 2b, 2c)
    ``report_slack`` in the flow's common script, the placement stage's
    loop and the shift stage's search for missed bounds take every endpoint
    and keep the failing ones in Tcl, in place of ``find_timing_paths
    -slack_max 0`` (slack tables record).

Wire RC from the correlation (2, 2b)
    The estimates' RC is set by ``flow/wire_rc.tcl`` (RC correlation
    record) at placement, after the tree and at global route, in place of
    the platform's values and the M5 clock wire.

Release outputs anchored (2 only)
    ``rp_data``, ``rp_irq``, ``rp_pins``, ``rp_push`` and ``throttle`` join
    the ports whose registers are placed at their pins. The anchor stage
    put all 455 registers within 4.12 um of their pins.

Results
-------

Each global route is judged in a fresh session
(``scripts/trials/judge_port.tcl``) on the
proposed RC, which is what trials 2 and 2b were repaired on. Partition run 4's global route on
the same RC reads as in the RC correlation record.

Tree stage (each build's own log; the after-tree figure is on the estimate
that the build repairs on):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 4
     - Trial 2
     - Trial 2b
     - Trial 2c
   * - hold buffers inserted by the tree stage
     - 2,445
     - 851
     - 878
     - 935
   * - tree stage's time
     - 2,795 s
     - 1,534 s (a sign-off run beside it)
     - not comparable (three builds and the release runs side by side)
     - not comparable
   * - setup after the tree, ``clk_port``
     - -7.6 ps (platform RC)
     - -68.3 ps (proposed RC)
     - -42.4 ps (proposed RC)
     - -7.3 ps (platform RC)
   * - global route wire length
     - 522,961 um
     - 540,606 um
     - 532,646 um
     - 528,664 um

Global route, judged on the proposed RC (WNS, endpoints, TNS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 4
     - Trial 2
     - Trial 2b
   * - setup ``clk_port``, SS
     - -191.4 ps, 556, -19,601.6 ps
     - -260.6 ps, 1,117, -64,794.5 ps
     - -154.3 ps, 624, -17,398.6 ps
   * - setup ``clk_log``, SS
     - -41.5 ps, 87
     - met
     - met
   * - bounded paths (``path delay``), SS
     - -48.0 ps, 1
     - -102.4 ps, 26
     - -50.2 ps, 1
   * - hold ``clk_port``, FF
     - -8.2 ps, 69
     - -48.5 ps, 269
     - -16.7 ps, 58
   * - hold ``clk_log``, FF
     - met
     - -10.3 ps, 121
     - -3.3 ps, 39
   * - worst output setup ``rp_data`` / ``rp_irq`` / ``rp_pins``
     - -61.9 / -22.9 / -19.3 ps
     - -43.0 / -21.8 / -28.9 ps
     - -84.2 / -38.5 / -9.8 ps
   * - worst output setup ``rp_push`` / ``throttle``
     - +21.1 / +27.1 ps
     - -23.7 / -45.5 ps
     - -24.5 / -0.8 ps
   * - HB cells
     - 2,446
     - 860
     - 879

Global route, judged on the platform's RC:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 4
     - Trial 2c
   * - setup ``clk_port``, SS
     - -162.3 ps, 333, -10,254.5 ps
     - -268.4 ps, 807, -33,792.2 ps
   * - setup ``clk_log``, SS
     - -15.4 ps, 17
     - -5.2 ps, 2
   * - bounded paths, SS
     - -47.1 ps, 1
     - -47.4 ps, 1
   * - hold ``clk_port``, FF
     - -8.1 ps, 62
     - -28.1 ps, 82
   * - worst output setup ``rp_data`` / ``rp_irq`` / ``rp_pins``
     - -53.5 / -15.1 / -11.1 ps
     - -73.3 / -16.4 / -20.7 ps
   * - worst output setup ``rp_push`` / ``throttle``
     - +26.9 / +31.2 ps
     - -16.7 / -20.7 ps
   * - HB cells
     - 2,446
     - 936

The judge's figures for partition run 4 and trial 2c on the platform's RC
equal the flows' own global-route tables, and trial 2's equal its own on the
proposed RC, so the fresh session and the stages agree.

Reading
-------

- The restitch holds in every trial: the tree stage inserts 851 to 935
  hold buffers against 2,445, and in trial 2, with only a sign-off run
  beside it, the stage took 1,534 s against 2,795 s.
- Setup on the global routes is set by one structure in every build:
  ``u_stage.g_queue[*].late_seen``, a gated register clocked 40 to 80 ps
  after its capture registers (275.6 to 313.7 ps at SS on the routes), into
  the release lanes through an ``AO221`` and a placement buffer that drives
  a long net (``place7052``, a ``BUFx2``, 379.9 ps in trial 2c;
  ``place9543``, 417.9 ps in trial 2). Its figure moves by about 100 ps
  between placements of the same netlist (-154.3 to -268.4 ps), more than
  any one change explains, so these trials do not rank the wire RC on its
  own: trial 2b on the proposed RC reads 37 ps better than partition run
  4's routes on that RC, and trial 2c on the platform's reads 106 ps worse
  than run 4 on the platform's.
- Anchoring the release outputs is rejected: ``rp_data`` gains 19 ps, but
  the lanes' own paths grow (1,117 failing endpoints, TNS -64.8 ns) and
  ``rp_push`` and ``throttle`` lose their margin. The output misses are not
  a matter of distance alone; the late launch clock of the lanes counts as
  much.
- With fewer hold cells, hold at FF on the routes reads worse (-16.7 to
  -48.5 ps against -8.2 ps): the tree stage repairs hold on the placement
  estimate with a 10 ps margin, and the routes move it further than that.
- The fixed slack tables now show the bounded group's miss in the flow's
  own tables (-47.4 ps in trial 2c; partition run 4's table read 0.0 for its -47.1 ps miss).
- Trial 2b (restitch, proposed RC, fixed tables) is the candidate for the
  next partition run, and its changes to the flow are kept as
  ``runs/partition_trial_2b.patch``.

Trial 2b routed
---------------

After these figures, trial 2b was taken through detailed routing (0
violations), the final stage and its views in its own build. The final
stage's tables on its extracted routes, against partition run 4's:

.. list-table::
   :header-rows: 1

   * - Figure (final stage, SPEF)
     - Partition run 4
     - Trial 2b
   * - setup ``clk_port``, SS
     - -193.3 ps, TNS -16,512.4 ps
     - -152.0 ps, TNS -10,894.9 ps
   * - setup ``clk_log``, SS
     - -7.2 ps
     - met
   * - bounded paths, SS
     - 0.0 (read through the old screen)
     - -45.5 ps
   * - hold ``clk_port`` / ``clk_log``, FF
     - -8.0 / -0.6 ps
     - -13.1 / -5.5 ps
   * - hold ``clk_port``, SS
     - -4.7 ps
     - -1.5 ps

Its sign-off run was started at the end of this record and is not part of
it.

Clock insertion
---------------

Sessions of the tree builder alone on partition run 4's ``gates.odb``
(no repair, placement estimate, insertion over every register's clock pin
as the port budgets take it; ``scripts/trials/partition_cts_variant.tcl``):

.. list-table::
   :header-rows: 1

   * - Builder options
     - ``clk_port`` SS (ps)
     - ``clk_port`` FF (ps)
     - ``clk_log`` SS (ps)
     - Delay / clock buffers
   * - the flow's (stock)
     - 220.6 to 254.4, mean 237.8
     - 126.4 to 156.0
     - 159.0 to 187.2
     - 33 / 2,023
   * - ``-no_insertion_delay``
     - 161.6 to 258.2, mean 227.5
     - 95.3 to 150.4
     - 162.2 to 185.9
     - 0 / 2,032
   * - ``-macro_clustering_size 16 -macro_clustering_max_diameter 30``
     - 215.4 to 270.3, mean 251.6
     - 122.7 to 165.6
     - 159.0 to 187.2
     - 20 / 1,939
   * - the same with ``-no_insertion_delay``
     - 161.6 to 258.2 (as without the clustering options)
     - 95.3 to 150.4
     - 162.2 to 185.9
     - 0 / 2,032
   * - ``-clk_nets {clk_port clk_log}`` (no tree behind the gates)
     - 187.4 to 361.7, mean 259.4
     - 106.4 to 188.1
     - 153.5 to 239.7
     - 5 / 469
   * - the same, each gate sized to its registers (x1 to x4)
     - 187.4 to 269.8, mean 225.2
     - 106.4 to 165.4
     - 133.8 to 167.0
     - 5 / 469

The stock tree reaches the 438 gate copies of ``clk_port`` through a tree
of their own (depth 4, 110 leaf buffers, 123 um of average sink wire) and
gives every gate's registers two more buffer levels, even for 10 registers
within 10 um; it then delays the free registers by four root buffers (77 ps,
``delaybuf_26`` to ``_29`` in partition run 4) to meet the gated ones. The
latest registers are always gated ones, near 255 to 270 ps at SS, so no
option brings the maximum down: without the delay buffers only the free
registers move earlier (skew 97 ps), and gates that drive their registers
directly are as slow as the two buffer levels they replace. The insertion
that the flow document derives for this block, about 190 ps at SS, needs
the gates themselves clocked earlier, about 75 ps after the pin rather than
135 ps, from a shallower tree of their own. That tree was not built; the
stage keeps the stock tree, and the top's padding of the event inputs
stays as in top back end 6.

Not checked
-----------

- Only trial 2b was routed, and its sign-off run is not in this record;
  the other figures are the global route's estimate.
- The variants' clock-pin slew against the 60 ps limit at TT was not read.
- Hold in shift mode and the top's side of the event inputs were not
  read for any trial.
