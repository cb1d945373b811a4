Physical design flow
====================

Wavellite-NIR is built in two levels: the port partition ``wl_port``, which
is hardened once and placed eight times, and the top ``wl_top``, which holds
the eight partitions, the eight log banks (``fakeram_256x128``) and its own
logic. Each level goes from RTL to a placed database through the project's
own stages: a Yosys script, OpenROAD Tcl scripts and Python scripts on
OpenDB. The kit is ASAP7, read in place from ``$FLOW_HOME/platforms/asap7``.
Timing is judged at the slow corner (SS, 0.63 V, 100 C).

Running the flow
----------------

You run the flow with make from the repository root:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-wl_port``, ``make synth-wl_top``
     - synthesized netlist ``build/LEVEL/synth.v``
   * - ``make place-wl_port``
     - placed partition ``build/wl_port/placed.odb`` and its abstract
       (``wl_port.lef``, ``wl_port_slow.lib``)
   * - ``make place-wl_top``
     - placed top ``build/wl_top/placed.odb``
   * - ``make place``
     - both levels
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on both placed databases
   * - ``make check-floorplan-selftest``
     - the same check on a broken copy of the partition, which must fail
   * - ``make STAGE-LEVEL``
     - one stage and the stages before it, for example ``make pins-wl_top``

Every stage writes its database or netlist and a log to ``build/LEVEL/``,
and the next stage starts from that file. A stage runs again only when the
content of its inputs changes: before each stage, ``flow/stamp.sh`` hashes
its scripts, settings, SDC and input file into ``STAGE.hash`` and rewrites
that file only when the hash differs. A fresh checkout with an old
``build/`` therefore rebuilds nothing, and a clean machine rebuilds every
result from the committed files.

OpenROAD runs on 8 threads, pinned with ``set_thread_count 8``, so that runs
repeat exactly. A stage stops with a non-zero exit on an unconstrained
endpoint (``check_setup``), on an SDC line that matches nothing (any
"not found" warning of ``read_sdc``), on an illegal or overlapping macro or
an unplaced cell (``check_placement`` and the macro check), and on an
unconnected supply pin.

The SDC of each level is ``constraints/LEVEL.func.sdc``. To try other
constraints, name them on the command line, for example
``make place-wl_port SDC_wl_port=build/wl_port/trial.sdc``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synth
     - ``flow/synth.tcl`` (Yosys)
     - flat synthesis, listing of the synchronizers
   * - floorplan
     - ``flow/floorplan.tcl``
     - outline, rows, tracks, removal of synthesis buffers, taps (partition)
   * - macros
     - ``flow/macros.py``
     - partitions, banks, halos, blockages, mesh fences, taps (top only)
   * - pins
     - ``flow/pins.py``
     - pin placement
   * - pdn
     - ``flow/pdn.tcl``, ``flow/LEVEL/grid.tcl``
     - power grid
   * - scan
     - ``flow/scan_swap.py``
     - flops to ``SDFHx1_ASAP7_75t_R``
   * - global
     - ``flow/place.tcl``
     - timing-driven global placement
   * - stitch
     - ``flow/scan_stitch.py``
     - scan chains by location
   * - placed
     - ``flow/repair.tcl``
     - port buffers, repair of slew and setup, legalization, timing reports
   * - abstract
     - ``flow/abstract.tcl``
     - LEF and slow-corner Liberty of the placed partition

Settings are grouped by stage in ``flow/LEVEL/settings.tcl``. The power grid
of each level is in ``flow/LEVEL/grid.tcl`` and the top's outline in
``flow/wl_top/outline.tcl``. Platform files and the cell lists are in
``flow/platform.tcl``.

Synthesis
---------

Each level is synthesized flat. The top reads ``wl_port`` as a black box, and
the banks come in as black boxes from their Liberty file. Mapping follows
what holds timing for ASAP7 designs above 20,000 cells:

- no adder map, and a Kogge-Stone carry look-ahead for the adders,
- ``synth -noabc`` followed by one ABC run with a delay-driven mapping
  script (``flow/abc.script``) and a 1,000 ps target,
- LVT libraries first, then RVT. SLVT is not offered to synthesis or repair,
  so the SLVT share stays at 0, far under the specification's 28%.

Flops are mapped to ``DFFHQNx1`` to ``DFFHQNx3``, which all have the scan twin
``SDFHx1``. ``DFFHQx4`` and the other flops without a scan twin
(negative-edge, asynchronous set and reset, latches) are marked dont-use. Each
flop keeps the name of its register bit (``splitnets``, then
``rename -wire``), which helps equivalence checking. Clock gates
(``ICGx1_ASAP7_75t_R``) come only from the RTL's ``wl_clock_gate``.

The synthesis also lists every ``wl_sync`` instance in
``build/LEVEL/sync_instances.txt``. The scan stitch and the floorplan check
use it to find the synchronizers' first stages.

Partition floorplan
-------------------

The outline is 2:1 and is computed from the synthesized cell area ``A`` (the
sum of the cell areas in ``synth.v``). The die height ``H`` grows in steps of
1.08 um (four rows) until the core, inset by 1.08 um on every side, holds
``A`` at 58% utilization:

.. math::

   (2H - 2.16)(H - 2.16) \cdot 0.58 \ge A

The die width is ``2H``. The synthesis buffers are removed after the
floorplan is sized, and the scan swap adds 0.073 um2 to every flop, so the
utilization at placement is a few points above the figure at the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 47,029 (9,385 flops, 57 clock gates)
   * - synthesized cell area ``A``
     - 6,229 um2
   * - die
     - 151.20 x 75.60 um
   * - core
     - 149.04 x 73.44 um (10,946 um2)
   * - utilization at floorplan
     - 56.9%

The cluster edge is north. It holds every ``ev_*``, ``rp_*``,
``throttle`` and ``rst_port_n`` pin and the scan pins, with ``clk_port`` at its
middle. The scan pins sit on this edge because it faces a die edge at the
top, so the top's scan ports reach them across the 10 um channel. The log
edge is south with ``lg_*``, ``timebase_*``, ``cfg_*`` and ``sts_*``, and
``clk_log`` at its middle. Signal pins alternate between M3 and M5
on the routing tracks, and a clock pin on M5 keeps 1 um clear on each side.

The grid has M1 and M2 rails and M5 straps (0.12 um wide, 5.4 um pitch),
which are also the supply pins, so that nothing of the partition lies above
M5.

Top floorplan
-------------

The top is built around the placed partition. Four partitions form the north
row (``u_port0`` to ``u_port3``, west to east, R0) and four the south row
(``u_port4`` to ``u_port7``, MX), so that every cluster edge faces its die edge
across a channel. With partitions of ``Wp`` x ``Hp``, a channel ``c`` of 10 um
and a band ``b`` between the rows:

.. math::

   W = 4 W_p + 5c, \qquad H = 2 (c + H_p) + b

``b`` is 95 um: the banks are 84 um tall, and 5.5 um above and below them
hold a row strip with the macro halo. ``W`` and ``H`` are rounded up to
0.432 um and 0.54 um, and partition origins lie on a 0.144 um step, where the
M3 and M5 tracks of both levels line up, so a top pin sits on the same track
as the partition pin that it faces.

The band holds, west to east: the west mesh stage, the eight banks, the east
mesh stage, and then the drain and register logic at the east edge. The
banks keep orientation N or FN, because their pins are M4 squares on one
edge. They stand in four pairs, the west bank of each pair flipped so that
the pins of both face the 14 um gap between them, which holds the pair's
bank control. Pairs are 6 um apart. The bank row is centered under the middle
channel, where ``clk_log``, ``clk_tb`` and ``clk_mesh`` enter.

The two mesh stages are found by query (the flops whose data comes from
``mesh_in``, and the flops that these drive) and packed, bit by bit from south
to north, into 4 um wide columns directly west and east of the bank row, which
keeps the ``clk_mesh`` tree short. They are placed by script because the
global placer diverged on region fences among the macros. They stay fixed
through global placement and are released to legalization before repair,
since the resizer may widen them.

Every macro has a 2 um halo, kept free of cells by a placement blockage and
by the tap insertion. The rows left in the 6 um gaps between bank pairs are
only 2 um long and hold little more than their end caps.

Pins follow the data flow. A top port that feeds a partition
(``port<i>_*``, ``clk_port<i>``, ``rst_port<i>_n``, and the scan ports of the
partition chains, found by their nets) is placed on the die edge straight
across the channel from its partition pin, on the same layer. The west edge
holds ``mesh_in``, ``scan_en`` and the scan ports of the top's own chains. The east edge holds
``mesh_out`` at both ends and the AXI and APB ports, ``clk_apb`` and
``rst_apb_n`` between them, level with the band. ``clk_log``, ``rst_log_n``,
``clk_tb``, ``rst_tb_n`` and ``clk_mesh`` sit in the middle channel of the
north edge. Top signals use M3 to M7 for pins.

The top grid runs from M1 rails to M9. M6 straps join each partition's M5
supply pins, M5 straps cross the banks' M4 supply pins, and M8 and M9 carry
supply only. V6 and V8 cuts are spaced with ``-cut_pitch`` 0.078 um and
0.114 um, since pdngen's default arrays break the deck's cut spacing there.
The M9 straps are the top's supply pins.

Scan
----

After the power grid, every ``DFFHQN*`` flop is replaced by
``SDFHx1_ASAP7_75t_R`` (pins D, SI, SE, CLK, QN), keeping its name and nets,
and its SE pin joins ``scan_en``. After global placement the chains are
stitched by location. Each flop's clock is traced back through clock gates to
its clock port, and each clock domain is ordered in 5.4 um stripes that run
east and west in turn and cut into its chains:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - ``wl_port``
     - 0, 1, 2
     - ``clk_port``
   * - ``wl_port``
     - 3
     - ``clk_log``
   * - ``wl_top``
     - 4i to 4i+3
     - partition i, passed through
   * - ``wl_top``
     - 32, 33, 34, 35
     - ``clk_log``, ``clk_mesh``, ``clk_tb``, ``clk_apb``

A chain never ends on a synchronizer's first stage. Because SDFH has only a
QN output, each chain inverts at every flop, and the scan shift test must
count the inversions.

Placement and timing
--------------------

Global placement is timing driven, with a target density 0.08 above the
utilization (at least 0.68 in the partition and 0.60 at the top). The repair
stage buffers the ports, repairs slew, capacitance and fanout, repairs setup,
and legalizes. Signal wires take the platform's estimate, and clock wires
take M5 (19 ohm/um in place of the platform's 51). The stage writes ``placed_paths.rpt``
(``report_checks``), ``placed_slack.txt`` (worst and total slack per clock),
``placed_cells.rpt`` and the design area.

The partition's abstract is written from the placed database: a LEF that
blocks every layer the partition uses, and a slow-corner Liberty from
``write_timing_model``. The model is written from a copy of the SDC without
``set_driving_cell``, since a driving cell would be counted into every arc,
and in a session with one corner. Timing at the top therefore rests on an
abstract of an unrouted partition with ideal clocks, and is an estimate.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed database and prints each figure
against its target:

- utilization of the partition at the floorplan (at most 58%) and its 2:1
  outline,
- no cell inside a macro's halo or outside the core,
- the top's edge channels and the channels between partitions (10 to 12 um),
  and the orientation of partitions (R0 north, MX south) and banks (N or FN,
  each facing a partner),
- pin sides: the partition's cluster and log edges with their clocks at the
  middle, and at the top every ``port<i>_*`` pin over partition i on its
  edge, ``mesh_in`` west, ``mesh_out``, AXI, APB and ``clk_apb`` east, and the
  three clocks in the north middle channel,
- routing layers: no signal pin above M5 (partition) or M7 (top), the level's
  routing-layer setting, and supply wires up to M5 (partition) or M9 (top),
- scan chains: each chain traced from ``scan_in`` to ``scan_out`` through one
  clock domain, never ending on a synchronizer's first stage, with every
  scan flop on a chain and no flop left without scan.

It exits with 1 on any miss. ``make check-floorplan-selftest`` runs
``tests/cases/floorplan_bad.py``, which moves one cluster pin to the log edge
and takes one flop off its chain, and shows that the check rejects the result.
