Partition run 1
===============

The first pass of ``wl_port`` from RTL to GDS. It started from the
pipelined partition RTL of fe835a8 with the floorplan at 54% utilization,
the clock gate copies and the HB hold cells of f7ca5a1 (8 threads). A first
attempt (run 1a) reached detailed routing and showed that the encoder's
pick gate could not meet setup after the tree. Its enable was changed in the
RTL (f016d1e), and run 1b went through to GDS with the flow of 01e9eca.

Run 1a
------

Placement repair left ``clk_port`` at -1.4 ps. After the tree, setup repair
(four passes) left 11 endpoints, all on the copies of the encoder's pick
gate, at -74.3 ps:

.. code-block:: text

   1118.7   data arrival time     (u_encode.u_pick_gate.u_icg_clone5/ENA)
    143.1   clock network delay   (gate's clock pin)
    246.7   clock network delay   (launching register)
    -74.3   slack (VIOLATED)

The gate copies had cut the gap between a gate's clock and its registers'
clock from about 160 ps to about 100 ps, and every other gate met setup
after repair. The pick gate's enable, however, came from the oldest-first
compare tree, about 870 ps of logic, and the registers that the gate clocks
launch paths with only 30 ps to spare, so no clock skew could absorb the
gap. The enable now comes from the valid bits alone, since a load without a
pick is never read.

Global routing with the tree's non-default rules did not finish: the router
dropped the rule of one clock net at a time, each after another round of 50
congestion iterations. With the rules taken off, it converged in about six
minutes with no overflow. Setup repair on the routes' parasitics then ran
for half an hour without finishing its first pass and was stopped. A
detailed route of the unrepaired global route was stopped after two passes
(21,012 and 29,072 violations) to free memory for run 1b.

Run 1b
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1a
     - Run 1b
   * - cells after synthesis
     - 52,279
     - 50,956
   * - utilization at floorplan
     - 53.4%
     - 52.6%
   * - ``clk_port`` slack at placement (ps)
     - -1.4
     - -2.0
   * - ``clk_port`` slack after the tree (ps)
     - -74.3
     - -2.2
   * - hold cells after the tree
     - 2,131
     - 2,145
   * - utilization after the tree
     - 68%
     - 67%
   * - insertion, ``clk_port`` (ps)
     - 220 to 252
     - 220 to 263
   * - insertion, ``clk_log`` (ps)
     - 168 to 210
     - 160 to 201

Global routing of run 1b converged in 404 s with no overflow (M2 63%, M3
61%, M4 55%, M5 20% of the derated tracks). On the routes' parasitics setup
read -171.6 ps on ``clk_port`` and hold -32.1 ps at FF. The repairs on the
routes then made setup worse, to -298.4 ps: repair of slew and hold and the
incremental reroute of the nets that moved left a 67 um net on an
``INVx1`` (``_50304_``, five loads) at 225 ps, and the buffer behind it at
262 ps. Hold repair stopped with RSZ-0064 after one cell, because the hold
paths had no setup margin to give. A trial with more reserve on M2 (0.5, M3
0.35, M4 0.2, M5 0.1) moved 42,000 of demand from M2 to M4 and M5 and read
-169.7 ps before the repairs and -487.5 ps after, on the same net. The
repairs on the global routes are therefore a loss as they stand, and the
setup and hold misses are left to an ECO on the extracted routes.

Detailed routing took 1 h 46 min on 8 threads (peak 19.4 GB) and ended with
no violation:

.. code-block:: text

   iteration     0       1      2    3   4   5   6   7   8   9
   violations 30,551  7,304  6,639  528  74  15  14  14   6   0

The route stage then ran ``check_antennas``, which the kit's LEF gives no
rules for, and spent over half an hour on one net (``scan_en``, 10,792
pins) before the database was written.

.. image:: pictures/wl_port_routed.png
   :width: 100%

The picture shows the routed partition (164.16 x 82.08 um, cluster edge at
the top). The denser areas toward the west and east ends are the unpacker
and release logic behind the north pins.

Final timing and sign-off
-------------------------

The first final stage stopped on rows of LVT cells (DPL-0050, no fillers
for LVTN), since only the RVT fillers were named; the stage now fills with
both. On the extracted routes (flow's final stage, SS, one RC corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - ``clk_port``
     - -288.4
     - -54,385
     - met
   * - ``clk_log``
     - -12.0
     - -25
     - met
   * - crossing bounds
     - met
     - met
     - met

The first whole sign-off run (``signoff run signoff/wl_port.toml``, about 20
minutes) on this database ended FAIL. Equivalence of the final netlist to
the synthesized one, structure, crossings, placement, grid, routing,
antennas, DRC, LVS, corners, parasitics, clocks and the SDC checks passed,
and failed only because their pending rows from before routing were still
listed. The bench drove ``clk_log`` at 1.0 ns, because sign-off passes the
first clock's period and ``clk_port`` came first in the partition's design
file, so power and IR could not run either.

The second whole run, on e8b31a9 with the rows removed and ``clk_log``
listed first, took 27 minutes and ended FAIL with 21 checks passed, gate
simulation failed and four checks open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -288.45 ps at SS in func, 938 of 21,022 endpoints (worst from
       ``u_stage.g_queue[2].late_seen`` to ``u_encode.pick_payload[31]``),
       met at TT (+55.4 ps) and FF (+79.8 ps); ``rp_data[166]`` output
       budget -2.2 ps; hold met in func (+3.0 ps at FF), -31.2 ps at SS in
       shift, 69 endpoints from input ports to synchronizer first stages
   * - electrical
     - slew up to 409 ns on the ``scan_en`` net (10,792 pins), against
       0.32 ns. The functional SDC holds ``scan_en`` by case analysis, so the
       flow's port buffering and repair never touch it
   * - rtl
     - 916 of 10,265 registers' next states differ from the RTL over random
       cycles (``u_unpack.first_bytes`` and others)
   * - mutants
     - 24 of 30 caught in the partition's own draw (bar 26), 18 of 20 in
       control logic
   * - gatesim
     - every run stopped at 0 ns on the log's empty-flag assertion, which
       fired on random register values before the reset; the assertion now
       starts one cycle after the first edge inside a reset, and
       ``signoff run signoff/wl_port.toml --only gatesim`` then passed all
       22 items (489 s)

Passing figures of the second run: power 12.16 mW at TT on the workload
(5.11 mW clock), static IR drop 0.26% on VSS and VDD (1.84 mV, limit 0.5%),
0 DRC violations against the deck's 258 rules, 0 router violations and no
open net, 402,228 um of wire, clock latency 265 ps and port skew 93 ps. The
figures went into ``runs/signoff.csv``. Sign-off's clock skew figure for the
partition is 141.5 ps, over the 80 ps that the project holds each domain to.

The flow's own checks on the routed partition: the scan shift simulation
passes through all four chains of the final netlist (3,043, 3,043, 3,043
and 1,152 flops), utilization is 52.6% at the floorplan and 67.3% placed,
and no SLVT cell is used.

Sign-off run 3
--------------

The third whole run (commit d9bcb76, on the same layout) followed two
changes to the sign-off configuration and the bench. Bits 17 of the
unpacker's ``first_info`` and ``second_info`` are listed under
``[[retimed]]``, since synthesis merges them into other registers. The rtl
check then proves all 594 outputs and every register, and rests 917 compare
points on random cycles. The bench's three steps for earlier survivors lift
the mutant draw to 27 of 30 (18 of 20 in control logic). The run ends OPEN
with 24 checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        25 of 30 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF OPEN wl_port (not signed off): 24 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - -288.4 ps, 938 of 21,022 endpoints
   * - output budget, func, SS
     - -2.2 ps at ``rp_data[166]``
   * - hold, shift
     - -31.2 ps at SS (69 endpoints), -30.4 ps at TT and -28.1 ps at FF
       (78 each), input ports to synchronizer first stages
   * - slew, both modes
     - 11,033 pins of the unbuffered ``scan_en`` net over at SS, up to
       409.5 ns at FF
   * - power, TT, workload
     - 11.55 mW
   * - static IR drop
     - 0.26% on VSS, 0.26% on VDD
   * - port skew
     - ``clk_port`` 35.9 ps (limit 50), ``clk_log`` 29.8 ps (limit 55.6)

Not done in this run
--------------------

- An ECO stage on the routed database (extraction, setup and hold repair,
  legalization of the changed cells, global and detailed routing of the
  changed nets) was tried twice. With the incremental global router started
  first, repair stopped with RSZ-0074 on a net that the router had no route
  for; without it, repair crashed (signal 11) in the router's callback for a
  swapped cell. The setup misses above are therefore unrepaired.
- The routed partition's views were written to ``build/wl_port/views``, but
  no top has been built with them yet.
