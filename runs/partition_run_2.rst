Partition run 2
===============

The second pass of ``wl_port`` from RTL to GDS, on the flow of 828be3e and
the RTL whose throttle assertion waits for a reset (89918b6). It answers
the misses of partition sign-off run 3: setup (-288.4 ps), the unbuffered
``scan_en`` (slew up to 409.5 ns) and hold in shift mode at the
synchronizers' first stages (-31.2 ps).

What changed
------------

- The tree stage repairs setup with a 100 ps margin
  (``cts_setup_margin``), for the gap between the tree stage's estimate
  and the global routes measured in run 1b (-2.2 against -171.6 ps).
- The partition gets the shift stage that the top had (``flow/shift.tcl``).
  With case analysis freed, ``repair_design`` buffered ``scan_en``: the
  port now drives 20 pins, through 464 buffers.
- The grt stage no longer repairs on the global routes, which took setup
  from -171.6 to -298.4 ps in run 1b.
- The shift SDC sets hold aside at the first stages' D pins, which
  ``scan_en`` deselects (``make check-shift-exceptions``).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1b
     - Run 2
   * - cells after synthesis
     - 50,956
     - 51,507 placed
   * - ``clk_port`` slack at placement (ps)
     - -2.0
     - -4.1
   * - setup repair after the tree
     - 10 passes, no margin, -2.2 ps
     - 10 passes, 100 ps margin, +20.0 ps (635 endpoints under the margin)
   * - hold cells after the tree
     - 2,145
     - 2,391
   * - utilization after the tree
     - 67%
     - 69%, 70% after the shift stage
   * - insertion, ``clk_port`` (ps)
     - 220 to 263
     - 220 to 253
   * - insertion, ``clk_log`` (ps)
     - 160 to 201
     - 159 to 190

Global routing
--------------

With clocks and signals on M2 to M5, setup read -204.2 ps on the global
routes (TNS -33.6 ns) and FF hold -25.7 ps. The launching ``late_seen``
registers were clocked at 315.6 ps where the tree stage had placed every
``clk_port`` sink between 220 and 253 ps, since the trees were built
against clock wires estimated on M5 and the router put the branches on M2
and M3. Routed on M4 and M5 alone, the clocks kept closer to the estimate:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Setup WNS (ps)
     - Setup TNS (ns)
     - FF hold WNS (ps)
     - M2 / M3 / M4 / M5 use
   * - M2 to M5
     - -204.2
     - -33.6
     - -25.7
     - 67 / 62 / 58 / 24%
   * - M4 to M5
     - -153.1
     - -10.3
     - -16.1
     - 65 / 59 / 60 / 26%

Both converged with no overflow in under three minutes. The grt stage now
routes clocks on M4 and M5. The worst path still runs from a ``late_seen``
register to the release lanes, 53 ps of clock skew against it and three
stages over 120 ps on long wires:

.. code-block:: text

   285.6  285.6   clock network delay (propagated)
    91.3  376.9 v u_stage.g_queue[0].late_seen$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   120.7  783.1 ^ place7360/Y (BUFx6f_ASAP7_75t_R)
   164.3  947.4 ^ _49658_/Y (AO221x1_ASAP7_75t_L)
   151.0 1098.4 ^ place7167/Y (BUFx2_ASAP7_75t_R)
   109.4 1255.1 ^ _53233_/Y (OR5x1_ASAP7_75t_L)
  1281.2   data arrival time
   232.8 1232.8   clock network delay (propagated)
  -153.1   slack (VIOLATED)

Detailed routing on 12 threads took 38 minutes (peak 20.5 GB) and ended
with no violation (iterations 0 to 2: 29,266, 8,626, then 32 down to 0).

ECO on the routed database
--------------------------

On the extracted routes, before any repair, setup read -183.6 ps at SS
(TNS -21.9 ns) and hold -10.6 ps at FF and -6.5 ps at SS. The new eco stage
(``flow/eco.tcl``) was tried four times on this database:

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
   * - 1
     - ``repair_design`` buffered 63 slew misses (42 buffers); setup repair
       reached +3.2 ps on its own estimate (253 cells resized, 12 buffers);
       hold repair stopped with RSZ-0060 at its bound of half a percent
       (294 buffers, 554 endpoints inside the margin) and the stage failed.
   * - 2
     - With hold bounded at 2%, hold took 542 buffers (+0.6% area); 596
       cells added and 263 resized in all, 2,066 nets changed. The detailed
       route stopped on the first pass with DRT-1231 at
       ``u_encode.sync_value[75]/SI``, a pin of an untouched net beside new
       cells, and the stage could not tell the pin from the error.
   * - 3
     - Nets of every cell in 4 um bins around a changed cell lost their
       wires, 40,084 nets, nearly a whole route; stopped by hand.
   * - 4
     - Only cells within 1 um of a changed cell: 21,502 nets lost their
       wires. The route ran three passes in 25 minutes (5,478 to 4,564
       violations) and stopped with DRT-1231 at
       ``u_unpack.first_bytes[40]/SI``, whose cell the stage looked up
       without the backslashes that the database keeps in its name.

The final database of this run is therefore taken straight from the
detailed route (``make finish-wl_port ECO=no``), and the ECO's misses above
are not in it.
