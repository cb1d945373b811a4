Top trial 9
===========

``wl_top`` built from its RTL to the global route, in a build folder of its
own, on the routed views of partition build 6e (the route of partition
trial 6's build 6e, before the swap stage, written as the partition's
final stage writes them; see :doc:`partition_run_7`). It runs the flow of
top trial 8 (hold delay of a shared input in front of its endpoint, early
port registers padded to the mean, repair on the global routes) with the
shift stage of 1d9af55, which holds ``scan_en`` at 1 on the scan flops'
SE pins alone, so that the registers behind clock gates are timed and
repaired in shift mode. The stages ran one by one with the commands that
make gives them, with ``PARTITION_DIR`` naming build 6e's views.

Those views differ from partition run 7's: run 7 has the later shift stage
(8 more hold cells) and the swap stage, which makes its ``rp_*`` outputs
faster. The LEF abstracts have the same pins and outline and differ only in
the bloated obstructions.

Figures
-------

Slow-corner setup and fast-corner hold from each stage's own report
(``report_slack``), in ps. Top back end 7 rests on partition run 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top back end 7
     - Trial 9
   * - placement, ``clk_log`` and ``clk_mesh`` (aims -56 and -50 ps)
     - -182.3, -118.2
     - met, -41.7 (TNS -103.0)
   * - tree stage, ``clk_log``; bounded paths
     - 
     - -81.4 (TNS -1,786); -343.3 (``sts_late`` of each partition into
       ``u_regs.u_port_late_sync``, an unbuffered 380 ps wire on the
       placement estimate)
   * - shift stage, hold in shift at SS before and after its repair
     - not repaired (sign-off -174.1 ps on 137 endpoints)
     - -269.6 (TNS -32,229) to -158.1 (TNS -162.5); 1,875 hold cells on
       1,732 endpoints
   * - global route before its repairs: ``clk_log``, ``clk_port<i>``,
       ``clk_mesh``, bounded paths
     - 
     - -425.0, -70.1 to -75.0, -112.0, -93.2
   * - global route after its repairs
     - 
     - -143.8 (TNS -14,461), -44.4 to -52.6, -86.7 (TNS -9,856), -44.8
   * - hold at FF after the repairs
     - 
     - ``clk_log`` -21.4 (TNS -30.7), every other group met
   * - slew and capacitance misses on the global routes
     - 
     - 1,274 and 0 before the repairs, 54 and 0 after four rounds
   * - cell area, utilization
     - 
     - 124,910 um2, 61%

The global-route stage took 72 minutes (4,297 s); the design repair
inserted 1,366 buffers in its first round and the hold repair 551 cells on
540 endpoints.

Reading
-------

- On routed partition views the top meets its placement aims for the first
  time: ``clk_log`` met and ``clk_mesh`` -41.7 ps, against -182.3 and
  -118.2 ps on back end 7.
- The worst ``clk_log`` path after the repairs runs from the input
  ``axi_wready`` into the enable of a clone of the AXI entry clock gate
  (``u_drain.u_axi.u_entry2_gate.u_icg_clone13/ENA``). The input budget
  counts from the mean arrival at the registers (625.0 ps), while the clock
  gate is clocked at 424.5 ps, so the gate loses 200 ps of the period, and
  its path carries a BUFx12f hold cell at the port (``hold48289``), an
  AND3 and a chain of repair buffers. This is back end 7's setup miss at TT
  (``axi_wready`` to ``u_entry3_gate``), now the worst at SS. The cause is
  the gate's early clock against the mean reference; it was not changed
  in this trial.
- The bounded crossings ``sts_late`` and ``sts_ready`` into
  ``u_regs`` read -44.8 and -18.9 ps after the repairs (-343.3 ps at the
  tree stage, where the wire from each partition to the die centre is
  unbuffered on the estimate).
- The shift stage now repairs the ``clk_apb`` registers behind clock gates
  (-269.6 ps before the repair), which back end 7 left to sign-off.

Route and swap
--------------

The detailed route of this trial's global route (``flow/top_route.tcl``,
14 threads) took 5,780 s and 24.3 GB and ended with 0 violations and no
antenna violation.

The swap stage stopped on that route. Before its swaps it read, on the
extracted routes, ``clk_log`` -98.2 ps (TNS -6,594 ps), ``clk_port<i>``
-38.5 to -45.3 ps, ``clk_mesh`` -57.3 ps (TNS -729.5 ps), the bounded paths
-48.2 ps and hold at FF -21.3 ps on ``clk_log`` (141 hold endpoints under
the 10 ps margin). It swapped 692 cells on 308 paths in its first round,
and the timer then stopped in the hold check:

.. code-block:: text

   /usr/include/c++/14/bits/stl_vector.h:1149: ... std::vector<sta::TableBlock<sta::Edge>*> ...
   Assertion '__n < this->size()' failed.
   Signal 6 received

A copy of the stage that swapped with the timer's ``replace_cell`` in place
of the database's ``swapMaster`` stopped in the same place. The cause was
not found, so the top's make build stops at the swap stage for now. The
final stage was run on the route itself, without the swap, for the
sign-off figures below.

Partial sign-off of the unswapped route
---------------------------------------

``signoff run signoff/wl_top.toml --only slack,clocks,electrical -j 4`` in
a worktree whose ``build/wl_top`` held this trial's synthesis netlist and
final database, with partition run 7's views and layout:

.. code-block:: text

   PASS  clocks       16 of 16
   OPEN  slack        25 of 36
     setup/func/SS        -76.2 ps, axi_arready to u_drain.u_axi.read_bursts[0]/D; 217 of 16,609
     output_setup/func/SS -53.7 ps, u_port3/throttle to port3_throttle; 45 of 4,621
     hold/func/FF         -21.3 ps, u_log.pass_second_b[0] to u_log.pass_a[47]/SI; 111 endpoints
     hold/shift/FF        -38.6 ps, rst_apb_n to u_apb_reset_sync.first_stage/D; 14 endpoints
     output_hold/shift/SS -99.4 ps, u_port3/rp_data[110] to port3_rp_data[110]; 3,640 of 4,657
   OPEN  electrical    7 of 13
     slew/func/SS         233 pins over 0.32 ns, worst mesh_repeater_268/A 0.595 ns

Against top back end 7 (setup -438.5 ps at SS, slew on 1,980 pins), setup
and slew fall by about a factor of six, and ``clocks`` passes. The
shift-mode output hold on ``rp_*`` is the tool row of ``signoff/pending``.

Swap and holdeco on the route, with the later stages
----------------------------------------------------

After this record the swap stage was mended (16be097) and the holdeco
stage extended to both modes (7af5dfe). Both ran on this trial's route in
scratch folders, with the stages' commands and build 6e's views, as trials
of the stages before the make build of the top reaches them
(:doc:`top_backend_8`).

The swap stage ran to its end in 2 minutes. The assertion above came from
its hold check: it kept the paths of the fast corner's search past the slow
corner's, and the timer frees one search's paths when the next begins, so
they pointed at freed memory. With each path read at once:

.. code-block:: text

   swap: R to L, round 1, 308 paths under the margin, 692 cells swapped, 668 in all, 24 taken back, worst setup -93.7 ps
   swap: L to SL, round 2, 94 paths under the margin, 10 cells swapped, 815 in all, 24 taken back, worst setup -39.6 ps
   swap: clock gates R to L, round 1, 1 gates taken back for hold
   swap: clock gates R to L, round 1, 32 gates swapped, worst setup -39.6 ps
   swap: 692 R to L, 163 L to SL, 32 clock gates swaps (a cell may be swapped twice), 847 kept, 25 taken back; LVT 18.2%, SLVT 0.22% of 75181 cells

On its own extraction ``clk_log`` went from -98.2 ps (TNS -6,594) to met,
``clk_mesh`` from -57.3 ps and the bounded paths from -48.2 ps to met.
Before the clock-gate phase, ``axi_wready`` into
``u_drain.u_axi.u_entry0_gate.u_icg`` was left at -30.5 ps with every
cell on its path SLVT, against the RVT gate's 89.3 ps setup time. What it
left were the ``clk_port<i>`` outputs behind the shift stage's hold cells
(-32.7 to -39.6 ps, which back end 8's shift stage no longer puts there) and
hold on ``u_log`` scan inputs (-21.4 ps at FF, -30.5 ps at SS).

The holdeco stage of 7af5dfe (one ``HB1xp67`` a round, three rounds) then
put 349 cells on 146, 111 and 92 pins, 127 of them on D pins, took the
wires off 2,835 nets and routed them with 0 violations in 55 minutes, with
28.5 GB at its peak. The final stage on its database read, on the
extracted routes:

.. list-table::
   :header-rows: 1

   * - Group
     - Before the swap
     - After swap, holdeco and final
   * - ``clk_log`` setup at SS
     - -98.2 (TNS -6,594)
     - -1.2 (one endpoint)
   * - ``clk_port<i>`` setup at SS
     - -38.5 to -45.3
     - -32.7 to -39.6
   * - ``clk_mesh`` setup at SS, bounded paths
     - -57.3, -48.2
     - met, met
   * - hold at FF and at SS (functional SDC)
     - ``clk_log`` -21.3 at FF, -30.5 at SS
     - met at both

A partial sign-off of that final database, ``signoff run
signoff/wl_top.toml --only slack,clocks,electrical -j 4`` in a worktree of
5784d9a whose ``build/wl_top`` held this trial's synthesis netlist and the
new final database, with partition run 7's views and layout:

.. code-block:: text

   OPEN  slack        30 of 36 items passed, 1319 s
     output_setup/func/SS -47.8 ps, u_port3/throttle to port3_throttle; 43 of 4,621
     hold/func/FF         -16.2 ps, port3_ev_data[79] to u_port3/ev_data[79]; 100 of 15,860
     output_hold/shift/SS -99.0 ps, u_port3/rp_data[110] to port3_rp_data[110]; 3,640 of 4,657
     hold/shift/FF         -2.9 ps, rst_apb_n to u_apb_reset_sync.first_stage/D; 1 of 16,061
   OPEN  electrical    7 of 13 items passed, 1319 s
     slew/func/SS         233 pins over 0.32 ns, worst mesh_repeater_268/A 0.595 ns
   PASS  clocks       16 of 16 items passed, 4502 s

Setup at SS passes by 2.8 ps (``u_port0/sts_late`` into
``u_regs.u_port_late_sync.first_stage[0]``, a bounded crossing), and hold
at SS in both modes by 16.0 ps.

Against the unswapped route above: setup passes at every corner in both
modes (-76.2 ps at SS on 217 endpoints before), the functional hold on the
``u_log`` scan inputs passes, and the shift-mode hold from ``rst_apb_n``
falls from -38.6 ps on 14 endpoints to -2.9 ps on one. The output budgets
still miss behind the shift stage's hold cells, which back end 8's shift
stage no longer puts there. The functional hold misses now lie on the
partitions' event inputs at their pins (``port<i>_ev_*`` into
``u_port<i>``), which the holdeco stage does not repair, since it repairs
SI and register D pins; this trial's stages timed build 6e's views, while
sign-off read partition run 7's, so the two saw different hold
requirements at those pins. The mesh repeaters' slew is unchanged, as this
route predates the mesh nets' first-pass route.
