Own checks
==========

Wavellite-NIR is signed off level by level: ``signoff`` times the partition
``wl_port`` on its own and the top ``wl_top`` with the partitions as hard
macros. Some targets of the specification span both levels or are not
measured by sign-off at all. The scripts in ``scripts/checks/`` measure
them, and the design is signed off only when these checks pass as well. Each
check prints its figures, ends with a ``PASS`` or ``FAIL`` line and exits
with 1 on a miss or when it cannot run (a missing database, view, tool or
report section).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``make`` target
     - Script
     - Reads
   * - Gray-bus datapath delay and bit-to-bit skew, every one of the 40 buses
     - 700 ps, 150 ps
     - ``check-gray``
     - ``gray_buses.tcl`` (sta)
     - both levels, flat
   * - Clock skew per domain
     - 80 ps, ``clk_log`` 100 ps across both levels
     - ``check-skew``
     - ``clock_skew.tcl`` (sta)
     - both levels, flat
   * - Clock insertion delay to every sink
     - ``clk_port<i>`` and ``clk_mesh`` 350 ps, ``clk_log`` 600 ps
     - ``check-insertion``
     - ``clock_insertion.tcl`` (sta)
     - both levels, flat
   * - SLVT share of the standard cells, per level
     - 28%
     - ``check-slvt``
     - ``slvt_share.py`` (OpenDB)
     - each level's database
   * - Partition utilization
     - 58%
     - ``check-utilization``
     - ``utilization.py`` (OpenDB)
     - the partition's database
   * - Top channel widths
     - 12 um
     - ``check-channels``
     - ``channels.py`` (OpenDB)
     - the top's database
   * - Scan shift through every chain
     - every chain flushes its pattern
     - ``check-scan-shift``
     - ``scan_shift.py`` (Verilator)
     - netlists with scan stitched
   * - Shift-mode hold exception at synchronizer first stages
     - every first stage an SDFH enabled from ``scan_en``
     - ``check-shift-exceptions``
     - ``shift_exceptions.py`` (OpenDB)
     - each level's database
   * - Functional-mode exceptions on the scan paths
     - every scan input reaches only SI pins of SDFH cells enabled from
       ``scan_en``, and every scan output comes from a chain's last flop
     - ``check-scan-exceptions``
     - ``scan_exceptions.py`` (OpenDB)
     - each level's database
   * - Control outputs after reset
     - none X or Z
     - ``check-fourstate``
     - ``fourstate_reset.py`` (Icarus)
     - the RTL
   * - Setup and hold across both levels
     - no negative slack
     - ``check-flat-timing``
     - ``flat_timing.tcl`` (sta)
     - routed netlists and SPEF
   * - Shift-mode output hold of every top output, the cluster outputs
       counted from the clock pins
     - no negative slack at SS and FF
     - ``check-output-hold-shift``
     - ``output_hold_shift.tcl`` (OpenROAD)
     - the top's database, sign-off's SPEF, the partition's timing models
   * - ``cfg_mode`` steady at the ``clk_apb`` edge after every toggle of an
       update line
     - no change at that edge other than by a reset, proved unbounded
     - ``check-mode-hold``
     - ``mode_hold_proof.sby`` (SymbiYosys)
     - ``wl_apb_regs``, its clock-gate cells cut

Running the checks
------------------

``make checks`` runs every check, going on past a failing one, and lists the
checks that failed. ``make check-gray`` and the other targets run one check.
Scratch files, logs and reports go to ``build/checks/``. The checks read the
flow's databases and never rebuild them, so run the flow first.

The checks on the layout read the newest database that exists:

=====================  ============================================================
Variable               Meaning
=====================  ============================================================
``CHECK_STAGE``        Stage whose databases the checks read before routing
                       (default ``placed``, so ``build/LEVEL/placed.odb``). The
                       SLVT, utilization and channel checks read
                       ``build/LEVEL/final.odb`` instead once it exists.
``CLOCK_STAGE``        Stage read by the clock checks: ``cts`` once
                       ``build/wl_port/cts.odb`` exists, else ``CHECK_STAGE``.
``FLAT_STAGE``         Times the estimates of this stage in ``check-flat-timing``
                       (unset by default).
``CHANNELS_DB``        Database read by ``check-channels`` (default the top's).
=====================  ============================================================

Views of both levels
~~~~~~~~~~~~~~~~~~~~

The flat checks read each level's netlist and parasitics and link
``wl_top`` with its eight partitions, reading the partition's parasitics into
each of ``u_port0`` to ``u_port7``. Once sign-off has extracted both routed
levels, they read its views:

- ``build/signoff/LEVEL/layout/final.v``
- ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``

Before that, ``scripts/checks/views.tcl`` writes a netlist and a slow-corner
SPEF from each level's database, with the parasitics estimated from the
placement as the flow estimates them (the platform's layer values, clock
nets on M5). They are written to ``build/checks/LEVEL/STAGE.v`` and
``STAGE_slow.spef``, and ``make`` refreshes them when the database changes.
Every flat check prints which parasitics it read. Figures from estimates are
estimates, and the banks' figures rest on their typical view at both corners.

Gray buses
----------

Each port has five Gray buses: the outbound write and read pointers
(``lg_ob_wptr_gray``, ``lg_ob_rptr_gray``), the inbound write and read
pointers (``lg_ib_wptr_gray``, ``lg_ib_rptr_gray``) and the timebase
(``timebase_gray``), 40 buses and 640 bits in all. The check traces every
bit from its partition pin back to exactly one launch register and forward
to exactly one capture pin, which must be the D pin of a synchronizer's first
stage. A bit that reaches another register, or more than one, fails.

For each bit it takes the late arrival at the D pin at the slow corner, with
the constraints' 5% late derate:

- The datapath delay is that arrival less the arrival of the clock at the
  launch register's clock pin. The bus's delay is that of its slowest bit.
- The bit-to-bit skew is the latest arrival less the earliest over the bus,
  with the launch clock's latency included.

Before the clock tree is built the clocks are ideal, so the launch clocks
arrive together. On routed views the clocks are propagated. The table is
written to ``build/checks/wl_top.gray_bus.rpt``, the Gray-bus report of the
hand-off, with the launch register and capture pin of each bus's slowest
bit.

Clock skew and insertion delay
------------------------------

Both checks create every clock on its port with the constraints' driver,
propagate them, and take the late arrival of the rising edge at every sink
at the slow corner. Sinks are the clock pins of registers and banks. Clock
gates belong to the tree and are not sinks.

- The skew of a domain is its latest sink less its earliest. ``clk_log`` is
  one domain across the top's registers, the eight banks and every
  partition's log slice.
- The insertion delay of a clock is its latest sink, counted from the clock
  port of the top.

A database without a clock tree fails, and the check says so. The test is
the widest clock net: a net that drives more than 64 clock pins has no tree
(before synthesis of the tree, ``clk_port`` of each partition drives
thousands). With ``LEVELS=wl_port`` in the environment the scripts measure
the partition alone, which is useful while only the partition has a tree,
but the checks then fail because ``clk_log`` across the hierarchy is not
measured.

SLVT share, utilization and channels
------------------------------------

``slvt_share.py`` counts the standard cells of each level by the suffix of
their master (``_SL``, ``_L``, ``_R``). Macros and physical-only cells
(taps, fillers, end caps) are not counted.

``utilization.py`` judges the partition's utilization at the floorplan, the
figure from which the outline was sized: the synthesized cell area, which
the floorplan stage records in the database as ``synth_cell_area``, over the
core area of the database read. It also prints the utilization of the cells
now placed, which scan, repair and the clock tree raise by about ten points.

``channels.py`` measures, in each row of partitions, the channels between
neighbours, from the row's ends to the west and east die edges, and from
each partition to its die edge (north row to the north edge, south row to
the south edge). A channel must lie between 0 and 12 um.

Scan shift
----------

``scan_shift.py`` reads the netlists that ``views.tcl`` writes, traces every
chain from ``scan_in[k]`` to ``scan_out[k]`` through buffers and inverters,
and counts its flops and inversions. At the top, chains 0 to 31 pass through
the partitions, and each partition's chain is traced in its own netlist.
``SDFHx1_ASAP7_75t_R`` has only a ``QN`` output, so every flop inverts, and
the parity of a chain is the parity of its flops plus its inverters.

It then builds the netlist with Verilator, with cell models that Yosys writes
from the kit's Liberty files and models of its own for the clock gate
(``scripts/checks/scan_cells.v``) and the banks (``tb/models/``). With every
clock port on one clock and ``scan_en`` high, each chain shifts a
pseudo-random stream. From the cycle at which the stream's first bit reaches
``scan_out``, 256 bits must come out equal to the stream delayed by the
chain's length and inverted by its parity. The check prints each chain's
length, parity and error count. It shifts the top too once
``build/wl_top/CHECK_STAGE.odb`` exists, and says when it does not. The
partition builds and shifts in about three minutes, the top in about
twenty.

Four-state reset
----------------

``fourstate_reset.py`` simulates ``wl_top`` with its eight ``wl_port``
instances in Icarus Verilog, where every register starts at X, and checks
that no control output is X or Z after reset. ``make check-fourstate`` takes
about a minute and a half, of which the simulation takes 10 to 20 s, and
writes its files to ``build/checks/fourstate/``.

Icarus 13 cannot elaborate a variable index into a packed array inside a
loop, which ``wl_port_release`` and ``wl_port_unpack`` use, so the check
does not simulate the RTL files themselves. Yosys reads every RTL file of
``designs/wl_top.json`` with ``read_slang`` and writes the design back as a
Verilog netlist (``wl_top.v``), which Icarus simulates:

- Registers stay registers and logic stays word-level operators and muxes.
  No technology mapping is run, and the hierarchy is kept.
- Every ``if`` and every ``case`` is written as a mux or a chain of muxes.
  An unknown select therefore gives an unknown result wherever the inputs
  differ, where RTL simulation would take the ``else`` or ``default``
  branch. The check is more pessimistic than an RTL simulation and closer to
  the gates.
- The clock gate and the banks are black boxes in the translation and are
  simulated with the models in ``tb/models/``.

Before it simulates, the script checks the translation. Yosys folds each
reset or clear into its flop, in the elaborated RTL and in the netlist read
back, and counts the flop bits with and without one and the instances of
``ICGx1_ASAP7_75t_R`` and ``fakeram_256x128``. The script prints both
counts, and any difference fails the check.

The testbench drives the inputs of ``wl_top`` as follows:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Value
   * - Every clock
     - its period in ``designs/wl_top.json``
   * - Every reset
     - low from time zero for 20 periods of the slowest clock (200 ns),
       then high
   * - Data (``port<i>_ev_data``, ``port<i>_ev_irq``, ``port<i>_ev_pins``,
       ``mesh_in``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``,
       ``axi_bresp``, ``apb_paddr``, ``apb_pwdata``, ``apb_pwrite``,
       ``scan_in``)
     - X
   * - Every valid, ready, select, enable and start, and ``scan_en``
     - 0

These control outputs are sampled at every falling edge of ``clk_log``
from time zero until 2 us after the release:

- ``port<i>_throttle`` and ``port<i>_rp_push``
- ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``,
  ``axi_rready`` and ``axi_wlast``
- ``apb_pready`` and ``apb_pslverr``

Cycles are counted from time zero, so the reset is released after cycle 180
and the last sample is cycle 1980. For each output the script prints its
value at the release and at the end, the number of samples at X or Z and
the first and last of them. An output that is X or Z at the last cycle in reset or at any later
sample fails the check. A passing run names the cycle from which every
control output is known.

``--replace FILE=STAND_IN`` swaps one RTL file for another before the
translation, which the self-test uses.

A pass does not cover the following:

- ``scan_out`` is not judged, because it shows the flops' contents.
- The simulation has no delays. Each synchronizer takes exactly its two
  cycles, and every reset is released at the same instant.
- The inputs do not toggle, so only the idle design after reset is
  checked.
- The bank model takes an unknown chip enable or write enable as low, where
  a gate-level model would make the word or the output unknown.
- The synthesized netlists, with scan, are not simulated.

Flat timing
-----------

``flat_timing.tcl`` times both levels flat in one session per mode and
corner: ``func`` and ``shift``, each at ``slow`` (SS) and ``fast`` (FF).
``make check-flat-timing`` runs the four sessions, which ``make -j4`` can run
side by side. Each session reads the routed views, the top's constraints
(``constraints/wl_top.MODE.sdc``) with ``clock_tree_built`` set, and
propagates the clocks. It prints the setup and hold WNS, TNS and failing
endpoints of every clock and of the ``path delay`` group, and writes the
worst paths to ``build/checks/flat_MODE_CORNER.rpt``.

The top's constraints see each partition through its timing model, so they
leave out what the partition's own constraints bound inside it. In
``func`` the script adds them for each partition: every Gray bus, flag,
setting and status bit through the partition pins is bounded at 700 ps from
its launch register to its capture register, and the storage reads of both
buffers at 700 ps, each without a hold check. The top's bounds that end at
partition pins end no path in the flat design, so the timer's warnings about
them are suppressed in this session.

Without routed views the check fails and lists the views that are missing.
``FLAT_STAGE=placed`` times the estimates instead (slow corner only). That
run also fails, even without a violation, because estimates cannot sign off.

Self-test
---------

``make checks-selftest`` runs each check on a bad input and fails unless the
check fails there, for the reason that the input plants:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - ``gray``
     - ``checks_gray_slow_bit.tcl`` slows the top's last cell ahead of
       ``u_port3/timebase_gray[17]`` twelvefold
     - ``u_port3/timebase_gray`` over a limit
   * - ``skew``, ``insertion``
     - ``checks_clock_slow_buffer.tcl`` slows one leaf clock buffer
       twelvefold; before the tree, the database itself
     - a domain over its limit, or no clock tree
   * - ``slvt``
     - ``checks_slvt_swap.py`` swaps every third cell of the partition to
       SLVT
     - the partition's share
   * - ``utilization``
     - ``checks_utilization_short_core.py`` lowers the partition's core by
       ten rows
     - the floorplan utilization
   * - ``channels``
     - ``checks_channels_wide.py`` moves ``u_port1`` 4 um east
     - the channel from ``u_port0`` to ``u_port1``
   * - ``scan-shift``
     - ``checks_scan_tied_enable.py`` ties ``SE`` of one flop low
     - the chain holding that flop
   * - ``shift-exceptions``
     - ``checks_shift_exception_tied_enable.py`` moves ``SE`` of one
       partition first stage onto a net of its own
     - that first stage not enabled from ``scan_en``
   * - ``scan-exceptions``
     - ``checks_scan_exception_tied_enable.py`` moves ``SE`` of the first
       flop of the partition's chain 0 onto a net of its own
     - that flop not enabled from ``scan_en``
   * - ``fourstate``
     - ``checks_fourstate_stuck_sync.sv`` replaces ``wl_sync`` with one whose
       second stage holds itself
     - control outputs at X
   * - ``flat-timing``
     - ``checks_flat_timing_tight_clock.tcl`` redefines ``clk_log`` at
       300 ps; before routing, the missing views
     - ``clk_log`` setup, or no routed views
   * - ``output-hold-shift``
     - on the small top ``output_hold_shift_top.v``:
       ``checks_output_hold_shift_mesh_budget.tcl`` (200 ps hold budget on
       ``mesh_out``), ``checks_output_hold_shift_mean_reference.tcl``
       (cluster outputs counted from the mean arrival), a missing SPEF
     - ``mesh_out`` or a cluster output short of hold, or the missing file
   * - ``mode-hold``
     - ``wl_apb_regs`` of commit e4e2372, which toggles a port's line on a
       ready rise in a ``CTRL`` write's setup cycle
     - ``hold_after_toggle`` disproved
