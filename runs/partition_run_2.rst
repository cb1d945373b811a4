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

Final timing and sign-off
-------------------------

.. image:: pictures/wl_port_routed_2.png
   :width: 100%

The picture shows the routed partition without its supply grid, cluster
edge at the top.

The partition's outline follows its synthesized area and is now
162.00 x 81.00 um (core 159.84 x 78.84 um), down from 164.16 x 82.08 um.
On the extracted routes the flow's final stage read setup -183.6 ps at SS
(TNS -21.9 ns) and hold -10.6 ps at FF.

Sign-off run 4 (``signoff run signoff/wl_port.toml``, 33 minutes, on the
layout of this run and the configuration of c23850e) ended FAIL with 23
checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        23 of 30 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   FAIL  constrained  18 of 19 items passed
   SIGNOFF FAIL wl_port (not signed off): 23 passed; failed: constrained; open: slack, electrical

``constrained`` failed because the shift SDC cut hold on every path into a
synchronizer's first stage, which for 76 ports (``cfg_update``,
``lg_ib_wptr_gray`` and others) cut the hold check of a clocked port. The
exception was taken out of the partition's shift SDC (a67e7a7), and
``signoff run --only constrained,slack`` then passed ``constrained``
(19 of 19) and left slack open:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 3
     - Run 4
   * - setup, func, SS
     - -288.4 ps, 938 endpoints
     - -183.6 ps, 459 endpoints
   * - hold, func, FF
     - met (+3.0 ps)
     - -10.6 ps, 23 endpoints (scan inputs)
   * - hold, shift, SS
     - -31.2 ps, 69 endpoints
     - -48.8 ps, 73 endpoints (``rst_port_n`` and other ports into first
       stages)
   * - slew over 0.32 ns, SS
     - 11,033 pins (``scan_en``), up to 409.5 ns
     - 389 pins on long routed nets, up to 1.17 ns
   * - static IR drop
     - 0.26%
     - 0.28% (1.94 mV)
   * - power at TT
     - 11.55 mW
     - 11.55 mW
   * - gate-level simulation
     - 22 of 22
     - 22 of 22 with the throttle assertion's reset guard

The gate-level runs now start with random register values and pass.
Routing, DRC, LVS, equivalence, crossings, clocks, the grid and the mutant
draw passed as in run 3.

Not done in this run
--------------------

- The eco stage did not route through, so the setup, hold and slew misses
  that it repaired on its estimate remain. Its detailed route stopped twice
  with DRT-1231 on pins of untouched flops beside moved or new cells. Why
  their access points vanish was not found; the next try should look at the
  legalization around them (one-site gaps) before the route.
- The shift stage sets aside the hold of every D pin, so ports into
  synchronizer first stages miss hold in shift mode.
