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
     - placed top ``build/wl_top/placed.odb``, after the partition has been
       routed and its views written
   * - ``make place``
     - both levels
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on both placed databases
   * - ``make check-floorplan-selftest``
     - the same check on a broken copy of the partition, which must fail
   * - ``make finish-wl_port``
     - the partition's clock tree, routes, ``final.odb``, ``final.gds`` and its
       views for the top in ``build/wl_port/views``
   * - ``make finish-wl_top``
     - the top's clock trees, routes, ``final.odb`` and ``final.gds``, with
       the partition's GDS merged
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
   * - anchor
     - ``flow/anchors.py``
     - crossing registers placed and fixed at their pins
   * - outputs
     - ``flow/anchor_outputs.py``
     - synchronizers of the partitions' status outputs placed and fixed at
       their pins (top only)
   * - global
     - ``flow/place.tcl``
     - timing-driven global placement
   * - stitch
     - ``flow/scan_stitch.py``
     - scan chains by location
   * - placed
     - ``flow/repair.tcl``
     - a tie cell for each constant load, port buffers, repair of slew and
       setup, legalization, timing reports
   * - abstract
     - ``flow/abstract.tcl``
     - LEF and slow-corner Liberty of the placed partition
   * - cts
     - ``flow/cts.tcl``
     - clock trees, port delays from the trees, setup and hold repair
   * - grt
     - ``flow/grt.tcl``
     - global route, repair of slew, setup and hold on the routes with the
       incremental global route, slack on the routes
   * - route
     - ``flow/route.tcl``
     - detailed route
   * - final
     - ``flow/final.tcl``
     - fillers, extraction, final timing, ``final.odb``, DEF and netlist
   * - gds
     - ``flow/gds.py`` (KLayout)
     - ``final.gds``
   * - views_slow, views_typical, views_fast
     - ``flow/views.tcl``
     - the partition's Liberty model of one corner each, its LEF, netlist and
       SPEF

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
(``ICGx1_ASAP7_75t_R``) come only from the RTL's ``wl_clock_gate``. A
register that drives a wire marked ``keep`` in the RTL is kept as well,
because ``opt_merge`` would otherwise merge equal copies that the RTL keeps
apart on purpose: the 64-bit timebase launch register of each partition
(512 flops, which had become 64) and the reset register of each link.

The synthesis also lists every ``wl_sync`` instance in
``build/LEVEL/sync_instances.txt``. The scan stitch and the floorplan check
use it to find the synchronizers' first stages.

Partition floorplan
-------------------

The outline is 2:1 and is computed from the synthesized cell area ``A`` (the
sum of the cell areas in ``synth.v``). The die height ``H`` grows in steps of
1.08 um (four rows) until the core, inset by 1.08 um on every side, holds
``A`` at 54% utilization:

.. math::

   (2H - 2.16)(H - 2.16) \cdot 0.54 \ge A

The die width is ``2H``. The synthesis buffers are removed after the
floorplan is sized, and the scan swap adds 0.073 um2 to every flop, so the
utilization at placement is a few points above the figure at the floorplan.
The clock tree, its gate copies and hold repair add about seven points more.
Sized at 58%, the partition reached 75% after the tree and global routing on
M2 to M5 did not converge, so the outline is sized at 54%, inside the
specification's 58%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 50,956 (10,281 flops, 63 clock gates)
   * - synthesized cell area ``A``
     - 6,807 um2
   * - die
     - 164.16 x 82.08 um
   * - core
     - 162.00 x 79.92 um (12,947 um2)
   * - utilization at floorplan
     - 52.6%

The cluster edge is north. It holds every ``ev_*``, ``rp_*``,
``throttle`` and ``rst_port_n`` pin and the scan pins, with ``clk_port`` at its
middle. The scan pins sit on this edge because it faces a die edge at the
top, so the top's scan ports reach them across the 10 um channel. The log
edge is south with ``lg_*``, ``timebase_*``, ``cfg_*`` and ``sts_*``, and
``clk_log`` at its middle. From west to east it holds the inbound buffer's
pins, the pointers, read strobe and address of the outbound buffer, the
flags, ``sts_*``, ``cfg_*``, ``timebase_*`` and last ``lg_ob_rdata``. This
order puts ``cfg_mode`` and ``cfg_update`` about 10 um from the middle of
the edge. At the top one register drives each of them into all eight
partitions from the center of the band, and a pin at the middle of the edge
keeps the farthest partition about 240 um away, where a pin at the east end
would put ``u_port3`` 300 um away. Signal pins alternate between M3 and M5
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

``b`` is 115 um: the banks are 84 um tall, and 15.5 um above and below them
hold rows whose M2 and M4 carry the log's buses past the bank row. Over the
banks, which block M1 to M4, only M6 runs east to west. In top back end 1's
placement, 1,400 to 2,000 nets of the log (the bank write registers, the
pass registers, read data and the links' words) crossed each vertical cut
through the bank row, besides the 576 mesh wires, against about 1,100 free
M6 tracks over a bank. With a 95 um band, as the design review had set it, global routing
overflowed by about 150,000 after its first pass and did not converge (top
back end 1), and by 66,048 after two passes with the mesh taken out of the
band. With 115 um the same two passes left 2,942 (top back end 2). ``W`` and ``H`` are rounded up to
0.432 um and 0.54 um, and partition origins lie on a 0.144 um step, where the
M3 and M5 tracks of both levels line up, so a top pin sits on the same track
as the partition pin that it faces.

The band holds, west to east: the west mesh stage, the eight banks, the east
mesh stage, and then the drain and register logic at the east edge. The
banks keep orientation N or FN, because their pins are M4 squares on one
edge. They stand in four pairs, the west bank of each pair flipped so that
the pins of both face the 34 um gap between them, which holds the pair's
bank control. Pairs are 6 um apart. With a 14 um gap, the full route of top
trial 13 took the banks' read data over the banks on long detours, since
the gap could not carry both banks' pins (top trial 14). The bank row is centered under the middle
channel, where ``clk_log``, ``clk_tb`` and ``clk_mesh`` enter.

The two mesh stages are found by query (the flops whose data comes from
``mesh_in``, and the flops that these drive) and packed, bit by bit from south
to north, into 4 um wide columns, the west one directly west of the bank row
and the east one 30 um east of its halo (``mesh_east_offset``). The places
are derived below. They are placed by script because the
global placer diverged on region fences among the macros. They stay fixed
through global placement and are released to legalization before repair,
since the resizer may widen them.

The 576 wires from stage 1 to stage 2 do not cross the band. Each bit goes
through a ``BUFx6f`` launch buffer in a 4 um column west of stage 1, up or
down into a partition row, along M6 over two partitions to a ``BUFx6f``
repeater in that row's middle channel, and on to stage 2. The lower half of
the bits takes the south row, the upper half the north row, and both keep
the column's order so that the paths do not cross. The launch buffers and
repeaters are fixed, and the net between them is marked dont_touch, so that
the repairs can neither move the repeater nor buffer that net in the band.
The legs on either side are repaired as usual.

Mesh stage places
~~~~~~~~~~~~~~~~~

Each leg of the pass-through has 420 ps inside the top: the 1000 ps period
less 30 ps of uncertainty and the 550 ps port budget. The ``clk_mesh`` tree
must stay under 350 ps of insertion and 80 ps of skew, from its entry in the
middle channel of the north edge (x = 329 um, y = 266 um).

.. list-table::
   :header-rows: 1

   * - Leg
     - Fixed delay
     - Left for wire
   * - ``mesh_in`` to stage 1
     - setup, about 55 ps
     - about 365 ps
   * - stage 2 to ``mesh_out``
     - clock to QN (about 100 ps), the inverter behind QN and the
       ``BUFx6f`` port buffer (about 30 ps each)
     - about 260 ps
   * - stage 1 to stage 2
     - clock to QN and setup
     - about 800 ps

At placement a buffered wire costs about 80 ps per 100 um here, so the input
leg can span about 450 um and the output leg about 320 um. The ``mesh_out``
pins lie at both ends of the east edge, because the AXI and APB ports hold
its middle, so an output path also runs up to 83 um north or south. With
stage 2 directly east of the bank row (x = 435 um) the longest output path
was about 300 um and missed by 14 ps; 30 um further east it is about 270 um.
Stage 1 directly west of the bank row keeps its worst input path at 41 ps of
slack.

The clock pays for the offset. The farthest stage 2 flop lies 138 um east
and 178 um south of the entry (316 um of trunk), the farthest stage 1 flop
114 um west and 178 um south (292 um). The design review's estimate of 275
to 355 ps for a trunk of about 400 um with the 576-sink tree puts both under
300 ps, and the tree builder balances the two columns to within the 80 ps
skew. Moving the stages further toward the die edges would lengthen the
trunk by as much as it shortens the legs, toward the 350 ps cap, so both
stay beside the bank row.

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

Crossing registers
------------------

Every crossing that the constraints bound to a short part inside one level
needs its register next to the pin. The anchor stage finds these registers
in the netlist and places and fixes them before global placement, in the
free sites nearest to their target. Like the mesh stages, they are released
to legalization in the repair stage.

In the partition the ports are listed in ``anchor_ports``. For an output the
register is the flop that drives the port through buffers and inverters (the
launch registers of ``lg_ob_wptr_gray``, ``lg_ib_rptr_gray``,
``lg_port_ready`` and ``sts_*``). For an input they are the flops whose data
input the port reaches within three gates (the first stages of the pointer,
timebase, ready, update and reset synchronizers, and the registers that take
``cfg_mode``). The 150 ps share of each crossing then holds a clock-to-output
time, an inverter and the port buffer, or the port buffer and a setup time.
Each register lands within about 2.5 um of its pin.

At the top ``anchor_partition_pins`` names partition pins and a fraction. A
register that drives such pins is placed at the middle of those pins, pulled
toward the center of the band by the fraction:

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Fraction
     - Reason
   * - ``timebase_gray``, ``timebase_valid``, ``lg_ib_wptr_gray``,
       ``lg_log_ready``, ``cfg_update``
     - 0
     - bounded crossings into one partition, launched next to its pins
   * - ``cfg_mode``
     - 1
     - one register drives all eight partitions
   * - ``lg_ob_rptr_gray``, ``lg_ob_raddr``
     - 0.3
     - the merge's grant updates them in the same cycle
   * - ``lg_ib_wdata``
     - 0
     - the link's first hold register drives the pins; left free, the placer
       pulled the west and east links' hold registers into the bank row
       (top trial 16)

The mode register therefore sits at the center of the band, and the update
toggles under their partitions, not with the rest of ``wl_apb_regs`` at the
east edge. From the east edge the mode reached ``u_port0`` through about
550 um of wire and missed its 350 ps bound by 259 ps. From the center it
still needs more than a Gray bus gets, so it takes the larger bound for held
settings described in the constraints guide. The APB ports keep their 4 ns
budgets, which cover the longer wires between the east edge and these
registers.

The link's read pointer and read address end the merge's single-cycle grant
path and start paths into the partition (a Gray bus bounded at 350 ps at the
partition pin, and the read address, for which the partition's read mux
leaves about 430 ps of the ``clk_log`` cycle). With the registers at the
partition pins, the grant path to ``u_link7``, about 200 um from the merge,
missed by 61 ps while the read address kept 57 ps. Pulling the registers 30%
of the way toward the merge moves about 60 um of wire from the first path to
the second.

The partitions' status outputs cross to synchronizers in the top, on a
path bounded from the partition pin to the first stage. The top's
``outputs`` stage (``flow/anchor_outputs.py``), between the anchor stage and
global placement, puts the first stage behind each pin named in
``anchor_partition_outputs`` (``lg_port_ready``, ``sts_late`` and
``sts_lost``) at that pin and its second stage beside it, so the
synchronized value has a whole period of its clock to reach the register
block or the log. Left to global placement, the ``clk_apb`` synchronizers
sat with the register block at the east edge, and the bound from
``u_port0/lg_port_ready`` missed by 389.8 ps after the tree (top back end
9); with the stage every bounded path met after the tree (top trial 12).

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
stage first gives every constant load a tie cell of its own
(``repair_tie_fanout``), since synthesis maps each constant to one tie cell
per level and ``repair_design`` leaves constant nets alone: on partition run
5 one ``TIELOx1`` in a corner drove 47 D pins over 77 fF, the worst slew of
its sign-off run. It then buffers the ports, repairs slew, capacitance and fanout, repairs setup,
and legalizes. Inputs take a ``BUFx2`` port buffer, outputs a ``BUFx6f``
(``output_buffer``). A ``BUFx2`` took about 60 ps into the 10 fF load of an
output, a ``BUFx6f`` takes about 27 ps, which the short crossing shares and
the ``mesh_out`` leg need. The top repairs setup with a 20 ps margin, the
partition with none, since its worst paths are in the RTL's encode and
unpack logic and a margin there only lengthens the run. Wires take the
figures of the RC correlation record (``flow/wire_rc.tcl``) in place of the
platform's, which estimated clock wires at 51 ohm/um. The stage writes ``placed_paths.rpt``
(``report_checks``), ``placed_slack.txt`` (worst and total slack per clock),
``placed_cells.rpt`` and the design area.

The partition's abstract is written from the placed database: a LEF that
blocks every layer the partition uses, and a slow-corner Liberty from
``write_timing_model``. The model is written from a copy of the SDC without
``set_driving_cell``, since a driving cell would be counted into every arc,
and in a session with one corner. Timing at the top therefore rests on an
abstract of an unrouted partition with ideal clocks, and is an estimate.

Partition after placement
-------------------------

``make finish-wl_port`` takes the placed partition to its final database,
GDS and views. Every stage from the clock tree on reads both corners (SS and
FF) and the same SDC.

The tree builder hangs a clock gate near the root of its tree and buffers the
gate's registers below it. A gate with about a hundred registers was then
clocked 160 ps ahead of them, and its enable lost that time. The gates stage
(``flow/gate_clones.py``) therefore splits each gate's registers into groups
of at most 16 by location (``clock_gate_group``) and puts a copy of the gate,
with the same enable and test enable, at the middle of each group. The 63
gates of the partition become 510 (partition run 1). The gap between a gate's clock and its
registers' clock fell to about 100 ps.

The clock trees of ``clk_port`` and ``clk_log`` are built from
``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT, with a ``BUFx12f`` at the root,
and clock wires are estimated on M5. The builder adds no insertion delay:
its root delay buffers held the free registers 77 ps back to meet the gated
ones, and most failing paths of partition run 5 ran from a free register
into a gated one (partition trials 3 to 5). The stage then sets
``clock_tree_built`` to 1 and reads the SDC again, so that the port delays
count from the mean arrival at the registers. It repairs setup for at most
ten passes (``cts_setup_passes``) with a 100 ps margin
(``cts_setup_margin``), because in partition run 1b setup read 170 ps worse
on the global routes than on the tree stage's estimate, and then hold at
both corners with a 10 ps margin (``hold_margin``). Only hold repair may use the HB delay cells,
which give more delay for their area than buffers. With them, hold took
2,145 cells where plain buffers took 4,719 in placement trial 2.

Clock insertion of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times ``port<i>_ev_*`` from the clock port, and the partition
captures them one insertion later, so every picosecond of the partition's
``clk_port`` insertion is hold delay on the top's event inputs. What the
block needs, at SS with the flow's LVT clock buffers:

- Distance. The clock pin lies on the north edge, so the farthest sink is
  about 80 um down and 80 um along, 160 um of route. Unbuffered on M5
  (19 ohm/um, about 0.18 fF/um) that wire alone costs
  0.5 x 19 ohm/um x 0.18 fF/um x (160 um)^2, about 44 ps; cut into 40 um stages it costs
  about 3 ps each, and a lightly loaded ``BUFx12f`` stage about 19 ps
  (the root buffers of partition run 4's tree read 16.8 to 19.3 ps).
- Fan-out. About 10,300 sinks (9,129 on ``clk_port``, 1,152 on
  ``clk_log`` in partition run 4), with a leaf buffer driving about nine
  registers as the builder's leaves do, need four levels of fan-out of
  about ten, and the stages that span the distance are the same levels.
  With the port's own 15 ps, free registers need about 15 + 5 x 25, or
  140 ps, and at most 165 ps.
- Clock gates. A gate copy stands in for one level of its branch, with
  about 20 to 30 ps more delay than a buffer, so gated registers need about
  165 to 190 ps.

The derived insertion is therefore about 190 ps at SS, with the gated and
free registers within 30 ps of each other. The builder gives 220 to 255 ps
(on partition run 4's placement; 218 to 272 ps routed), about 65 ps more,
for two reasons read in its log: the 438 gate copies get a tree of their
own of depth 4 with four gates a leaf and 123 um of average sink wire, and
every gate's branch gets two more buffer levels even where its 10 registers
lie within 10 um; the builder then delays the free registers by four root
buffers (77 ps) to match. The builder's own options did not reach the
derived figure (partition trial 2 record). From partition trial 4 on, the
tree is built without the root delay buffers, which moves the free
registers earlier and leaves the gated ones where they are.

Without the root delay buffers the port registers spread around the mean
arrival that their port budgets count from: in partition run 6 the free
``rp_push`` registers were clocked 82.5 ps before it and the gated release
lanes 51 ps after it, where sign-off allows 50 ps (5% of the period).
After the tree and the chain restitch, ``flow/port_skew.tcl`` therefore
measures every register on a port path at SS on the placement estimate.
An early one gets a ``BUFx4`` on its clock pin, shared with the early port
registers of its leaf net. A late one is tapped one stage higher in the
tree, its clock gate's clock pin where it is gated and its own on a free
leaf. Each round measures again, until every port register lies within
25 ps of the mean or five rounds have run.

The tree's non-default rules (double spacing) are taken off before global
routing. With them the router dropped one rule at a time, each after another
round of congestion iterations, and did not finish in an hour. Global
routing uses M2 to M5 for signals and clocks with a 0.25 adjustment on every
layer (at 0.3 the repaired partition of trial 6 overflowed), so that nothing but the M5 supply pins lies above M5. On the
routes' parasitics the stage then repairs slew and capacitance with 20%
margins (a 30% slew margin added more buffers and slew misses in
partition trial 6), setup for six passes without removing buffers (the hold cells of
the tree and shift stages serve the other mode too) and hold with the 10 ps
margin, each followed by legalization and the incremental global route.
A net that the reroute lengthens after the repair has judged it can leave a
weak driver on a long wire, as the 67 um net on an ``INVx1`` of partition
run 1b and the 54.4 fF net of a new repeater in partition trial 3 did, so
the design repair runs again on the new routes until no slew or capacitance
miss is left, four rounds at most. The rounds stop early once the misses
no longer fall, since in partition trial 6 they rose from 189 to 201 and
the third round's incremental route had not ended after 38 minutes.

Between the tree and global routing, the shift stage (``flow/shift.tcl``,
shared with the top and described there) buffers ``scan_en``, whose 10,800
pins no repair sees under case analysis, and repairs hold in shift mode.

Detailed routing runs the router's 64 passes and keeps its database when
violations are left, so that sign-off lists them.

The eco stage (``flow/eco.tcl``) repairs the routed database. It runs only
with ``make ... ECO=yes``: its detailed route has not converged on the
partition (partition runs 3 and 4), so the default build takes the swap
stage straight from the route. It extracts
the routes in a session of its own, since extraction drops the router's
patches from the database that it runs on, and times every untouched net on
that SPEF. Within an incremental global route it repairs slew and
capacitance, setup with a 20 ps margin (the changed nets are timed on their
placement estimate) and hold, bounded to 0.5% more cells for setup and 2%
for hold. The top runs the same stage with its own routing layers. The
new and resized cells are legalized with the others locked, and the changed
nets are routed globally again. A swap between threshold voltages counts as
no change, since the kit's cell LEFs of the three flavours differ only in
their implant layers. Only the changed nets and those of every cell within
a micron of a changed cell lose their wires (``eco_reroute changed``). When
the router stops on a pin without an access point (DRT-1231), as it did
twice on the partition about 14 minutes in, on scan inputs of flops that no
repair had touched (``u_encode.sync_value[75]``,
``u_unpack.first_bytes[40]``), the nets of that pin's cell lose their wires
and the route runs again, up to five times. The router's messages reach the
stage's log as they come. The other mode, ``eco_reroute all``, takes every
net's wires off and routes the whole block again on the guides; in
partition run 3 that ran over two hours and forty minutes without ending.
The
stage then extracts the new routes and reports the slack.

The swap stage (``flow/vt_swap.tcl``) runs on every build, at both levels,
between the route (or the eco stage) and the final stage. The kit's RVT,
LVT and SLVT cells of one name differ only in their implant layers, so a
swapped cell keeps every pin and wire, and the stage needs no router. It
extracts the routes in a session of its own and, on that SPEF, swaps every
RVT cell on each setup path under 5 ps of slack at SS to its LVT twin, for
up to 12 rounds, and then every LVT cell on the paths still under 5 ps to
its SLVT twin. The SLVT cells are read from ``flow/slvt.tcl`` by this stage
and by every later reader of the databases and netlists (final stage, GDS,
views, the flat checks and the hand-off). Clock-tree cells, hold cells and
partitions are never swapped, so the clock arrivals that the port budgets
count from stay as routed. After each round it reads the hold endpoints
under the 10 ps hold margin at both corners, and takes back the swaps on
the path of any endpoint that has fallen below that margin, or below its
own slack before the stage where that was already less; a cell taken back
is not swapped again. Each hold path is read as soon as it is found,
since the timer frees the paths of one search when the next begins: kept
from the fast corner's search past the slow corner's, they pointed at
freed memory, and on the route of top trial 9 the timer stopped there on
an assertion (``std::vector ... TableBlock<sta::Edge> ... Assertion '__n <
this->size()' failed``, signal 6) in the first hold check after 692 swaps.
A last phase swaps clock gates, RVT to LVT and then LVT to SLVT, but only
those whose own enable check is still under the margin: once every cell on
such a path is SLVT, the gate's setup time (89 ps for an RVT ``ICGx1`` on
the top's ``axi_wready`` paths) is what is left to gain. A gate also clocks
its registers a few ps earlier, so a gate round is taken back whole if the
worst setup gets worse, and a gate is taken back if a hold path that its
registers launch loses its margin; a hold path that no swapped gate
launches counts only when it loses more than 1 ps, since a swapped gate
loads its clock driver differently and moves the driver's other sinks by a
fraction of a ps, and scan inputs are left to the holdeco stage, which
follows. The stage writes the swapped cells to ``swap_cells.txt`` and the
slack before and after to ``swap_before.txt`` and ``swap_after.txt``. On
the route of partition build 6e it took setup at SS from -37.0 ps (TNS
-267.8 ps) to +5.2 ps in two minutes: 147 RVT cells went to LVT, which
left -7.0 ps on ``rp_data`` outputs whose paths were LVT already, then 60
to SLVT (0.10% of the cells), with 3 swaps taken back for hold; on partition
run 7's route the stage of this commit writes the same database as the one
of partition run 7, byte for byte. Run on the route of top trial 9 as a
trial of the stage, it took ``clk_log`` from -98.2 ps on its own
extraction to met in 2 minutes: 692 cells to LVT, 163 to SLVT and 32 clock
gates to LVT, 25 taken back, SLVT 0.22% of the cells. What it left were
the ``clk_port<i>`` outputs behind the shift stage's hold cells (down to
-39.6 ps, see the shift stage) and hold at FF and SS on scan inputs of
``u_log`` (-21.4 and -30.5 ps), which the holdeco stage takes.

The holdeco stage (``flow/hold_eco.tcl``) follows the swap stage at both
levels. No stage after the shift stage times the shift mode, and the routes
move hold in both modes: partition run 7, routed and swapped, met every
functional check in sign-off and missed shift-mode hold at FF by 1.6 ps on
one scan input (``scan_in[0]`` to
``u_stage.g_queue[0].g_entry[2].stamp[45]/SI``), and the route of top
trial 9 missed functional hold at FF by 21.3 ps on 111 scan inputs of
``u_log`` after the global route's last slew repairs, and shift-mode hold
by 38.6 ps from ``rst_apb_n`` into ``u_apb_reset_sync.first_stage/D``. The
stage reads the shift SDC, holds ``scan_en`` at 1 on the scan flops' SE
pins alone as the shift stage does, and times the extracted routes; each
round it also times the functional mode on the round's database in a
session of its own (``flow/hold_eco_func.tcl``, with the functional SDC
and the same parasitics). It puts hold cells in front of each SI pin under 5 ps of hold slack in
either mode at either corner and, at the top, in front of each register D
pin and each input pin of a partition or bank under that margin whose
setup has room for them in both modes (below, "D pins"). The partitions'
input pins were added after the partial sign-off of top trial 9's
holdeco database read hold -16.2 ps at FF on 100 of them
(``port3_ev_data[79]`` into ``u_port3``); on that database with partition
run 7's views, the stage then took 285 of them in its round, which kept
77.4 to 292.6 ps of functional setup on the estimate (a trial stopped
before the route). A pin
takes the smallest of ``HB1xp67`` to ``HB4xp67`` whose delay covers its
shortfall at both corners, or an ``HB4xp67`` and then the smallest that
covers the rest (17.3 to 40.8 ps at FF and 31.8 to 78.3 ps at SS for a
20 ps input slew and a 0.72 fF load, from the kit's RVT Liberty). A D pin's
room for a set of cells is their delay at SS plus 60.9 ps, the spread that
100 ps leaves over one ``HB1xp67`` (which adds 22 to 60 ps at SS for input
slews up to 40 ps and loads up to 2.9 fF); where the covering set does not
fit, the D pin takes the largest single cell that does, if any. After the
insertion each D pin that took a cell is timed again in both modes; the
stage stops if one is short of setup, and lists those under the 5 ps
margin. These later figures read the net in front of each new cell on the
placement estimate, since the routes' SPEF no longer matches its pins, so
the top makes one round: on top trial 9's swapped route a second round's
shortfalls moved both ways (``u_drain.dist_word1[54]/D`` from 1.6 to
22.1 ps short at FF behind a new ``HB1xp67``, ``u_drain.u_axi.stamped/D``
from 38.4 to 2.9 ps behind an ``HB4xp67``). The partition keeps its rule of
partition run 7, one ``HB1xp67`` a round for up to three rounds, on SI pins
alone: there the stage's shift timing lists D pins short that sign-off
passes (``u_capture.data`` and the synchronizers' first stages, 41 pins on
the route of partition run 7, a difference not traced), and a trial put
286 hold cells on them in two rounds. The stage then places the new cells
with every other cell locked, takes the wires off the changed nets and off
the nets of every cell within a micron of a new cell, and routes them
globally and in detail, with the same retry on DRT-1231 as the eco stage.
A route that ends with violations stops the stage. With no pin short of
the margin it writes the database unchanged and runs no router. Other
hold misses are listed in its log and left to sign-off.

On partition run 7 the stage put 4 hold cells on two scan inputs and
routed 120 nets with no violation in 15 minutes, with 23.8 GB of memory at
its peak; the two-mode stage with one ``HB1xp67`` a round wrote the same
database there, byte for byte (a run in a scratch folder; the sized cells
leave the partition's rule as it was, and that version was not run there
again). Trials on top trial 9's swapped route: with one ``HB1xp67`` a round
for three rounds the stage put 349 cells on 146, 111 and 92 pins (127 D
pins, which kept 86.1 to 551.5 ps of functional setup on the estimate),
took the wires off 2,835 nets and routed them with no violation in 55
minutes, with 28.5 GB at its peak; with the sized cells in one round it put
165 cells on 146 pins (97 ``HB1xp67``, 20 ``HB2xp67``, 17 ``HB3xp67``, 31
``HB4xp67``), stopped before the route as a trial, and listed 11 D pins
without the setup room, ``u_drain.u_axi.length_tail/D`` (34.8 ps of
functional setup) the least.

The setupeco stage (``flow/setup_eco.tcl``) follows the holdeco stage at
both levels. The swap stage changes threshold voltages only, so a path that
is still short once every cell on it is SLVT needs a larger cell or a
buffer, which changes footprints and wires. The stage extracts the routes of
the holdeco database in a session of its own, reads the placement estimate
under that SPEF for the nets that it changes, and lists the endpoints under
5 ps of setup slack at SS. With none it writes the database unchanged and
runs no router. Otherwise it runs ``repair_timing -setup`` with that margin,
up to 10 passes and without removing buffers (the hold cells of the earlier
stages serve the other mode too), places the new and resized cells with
every other cell locked, reports the slack on the estimate, takes the wires
off the changed nets and off the nets of every cell within a micron of a
changed cell, and routes them globally and in detail with the holdeco
stage's retry on DRT-1231. A route that ends with violations stops the
stage. The final stage's extraction then times the result.

The slew stage (``flow/slew_swap.tcl``) follows the setupeco stage at both
levels. It extracts the routes in a session of its own, tightens the
kit's 320 ps slew limit at SS by 10 ps, and swaps the driver of each net
over it to its faster twin (RVT to LVT, then LVT to SLVT) in up to three
rounds. Clock-tree cells, clock gates, hold cells and macros keep their
flavour. A twin keeps every pin and wire, so no router runs. A round is
taken back whole if the worst hold at either corner falls under the hold
margin and below its figure before the round. On partition run 8 it took
``place9059`` (a BUFx6f driving four pins at 326.9 ps, which partition
sign-off run 12 failed on) to SLVT in two rounds and left no pin over the
limit (162 s).

The final stage places
fillers and writes the database, the DEF and the netlist before it extracts
the routes, because extraction drops the router's patches. It then writes
``wl_port.spef`` and reports the slack on the extracted routes.

The GDS is streamed by KLayout with the platform's layer map, from
``final.def`` and the cells' own layouts. No LEF geometry is taken, so a cell
without a layout stops the stage.

The views for the top are written to ``build/wl_port/views``: the abstract
LEF, the netlist, the SPEF and one Liberty model a corner
(``wl_port_slow.lib``, ``wl_port_typical.lib``, ``wl_port_fast.lib``). Each
model is written in a session of its own with only that corner's libraries
loaded, from a copy of the SDC without ``set_driving_cell``, with the trees
propagated and the extracted parasitics read.

Top after placement
-------------------

``make finish-wl_top`` takes the placed top to ``final.odb`` and
``final.gds``. Every stage of the top from the floorplan on reads the routed
partition's views from ``build/wl_port/views``, the timing stages at both
corners (``wl_port_slow.lib`` at SS,
``wl_port_fast.lib`` at FF), so they run again when the partition's views
change. Note that an abstract written at placement, with ideal clocks, gives
the partition's clock pins the capacitance and delay of an unbuffered tree,
so the top's ``clk_port<i>`` timing means little until the partition's
trees are built.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - gates
     - ``flow/gate_clones.py``
     - clock gates cloned to drive at most 16 registers each
   * - cts
     - ``flow/top_tree.tcl``
     - clock trees, the partitions' ``clk_log`` feed, setup and hold repair
   * - shift
     - ``flow/shift.tcl``
     - scan enable buffer tree, hold repair in shift mode
   * - grt
     - ``flow/top_grt.tcl``
     - global route, repair of slew, setup and hold on the routes, slack on
       the routes
   * - route
     - ``flow/top_route.tcl``
     - detailed route, then the antenna check
   * - eco
     - ``flow/eco.tcl``
     - slew, setup and hold repair on the extracted routes, changed nets routed again
   * - final
     - ``flow/final.tcl``
     - fillers, extraction, final timing
   * - gds
     - ``flow/gds.py``
     - ``final.gds`` with the partition's layout merged

The tree builder would put the banks, the partitions' ``clk_log`` pins and
the clock gates on one macro tree and pad the register tree to the
partitions' insertion, which took the top's registers past 800 ps. The cts
stage therefore takes the banks and the partitions off ``clk_log`` and
builds the trees of the registers and clock gates alone. Each bank is then
connected to the nearest leaf net of the register tree, so that it is
clocked with its registers. Each partition gets a buffer chain of its own
from one ``BUFx12f`` at the ``clk_log`` port, down the middle channel and
along the row strip between the partitions and the bank row, with a
``BUFx12f`` every 60 um. The shorter chains are padded at the partition pin
with ``BUFx4`` cells to the longest. Last, ``BUFx4`` cells go in front of
whichever side is early, the register tree or the partition feed, until the
mean arrival at the top's registers and the mean arrival at the partitions'
registers (pin arrival plus the mean insertion that the partition's model
gives for ``clk_log``) differ by less than 15 ps. The SDC is then read again
with ``clock_tree_built`` set. Just before that, early port registers
are padded with ``BUFx4`` cells on their leaf nets to within 25 ps of their
clock's mean arrival at SS (``port_skew_tolerance``), measured with the
procedures of ``flow/port_skew.tcl``. Late ones are only reported, because
the net above a leaf at the top is often a long repeater net of the tree,
and registers tapped onto it read later (top trial 8). The banks and the
partitions are macros and count neither as port registers nor in the
mean. Before the repairs, every other load of a
Gray launch net into a partition (``lg_ob_rptr_gray``, ``lg_ib_wptr_gray``,
``timebase_gray``) gets a ``BUFx2`` of its own at the launch flop, so that
the flop's net runs to the partition pin alone; on back end 6 the link's
compare gates drew two bits of ``u_port5/lg_ob_rptr_gray`` 50 um off and
the bus read 155.8 ps of skew. Setup and hold are then repaired as in the
partition, with no wire length limit on the design repair, since the
100 um limit of back end 6 doubled the failing ``clk_log`` endpoints on the
global routes (top back ends 6 and 7). Hold delay for a path that runs
through a pin with less than 150 ps of setup slack (``hold_setup_guard``),
or that starts at an input port with more than one endpoint, goes in front
of its endpoint alone. The resizer would put it at the port's own buffer,
where it also delays the port's other endpoints: in top trial 8 an HB4 for
``u_drain.u_axi.write_responses[0]`` sat on the setup path from
``axi_bvalid`` into ``u_drain.axi_error``. Hold repair may add up to 40%
more cells, because the partitions' event inputs need up to 150 ps of hold
at their pins.

Both modes hold ``scan_en`` by case analysis, so no repair sees its fanout
of about 5,100 pins. The shift stage frees it, lets ``repair_design`` build
its buffer tree and reads the shift SDC, in which every clock port carries
``clk_shift``. The crossings between domains are then timed against trees
of different insertion, and a partition's outputs leave about 200 ps before
the top's ``clk_log`` registers capture. While ``scan_en`` is high every
scan flop takes SI and the neighbours shift too, so the D pins and the functional outputs
capture nothing while the chains shift. Sign-off still times their hold
checks, so the stage repairs hold on every endpoint of the shift mode: the
chains, the ports into the synchronizers' first stages, the crossings and
the outputs. Its margin is ``shift_hold_margin``, 10 ps at both levels.
At the top the partitions' cluster outputs (``port<i>_rp_*`` and
``port<i>_throttle``, 3,640 endpoints) are left out of this repair by a
hold false path in the stage's own session. The shift SDC counts them from
the mean ``clk_shift`` arrival at the top's registers while the partitions
launch them (:doc:`constraints`, section Cluster ports in shift); counted
from the clock pin, as sign-off cannot yet be told to, their hold is met by
over 300 ps. Repaired against the mean, they got hold cells that their
functional output budgets cannot carry: in top trial 9, 45 of them missed
the budget at SS, ``port3_throttle`` by 53.7 ps behind a 120.8 ps
``HB4xp67``. Their shift-mode output hold stays a listed miss of sign-off.
A 20 ps margin at the partition, tried against the 6.2 ps shift-mode output
hold miss of partition run 6, added 578 hold cells against 331 and crowded
the global route (partition trial 6). Setting the D pins and outputs aside, as the stage did in
partition run 2, left 73 endpoints of the partition and 396 of the top
late in shift mode at sign-off. The functional SDC's bounds that name only
ports (``set_max_delay`` on quasi-static, reset and Gray ports) are read
into the shift session too, with the bounded ports' maximum delays set to
0 as in the functional SDC, so that hold repair, which keeps setup slack,
does not break them; in partition run 3, without them, a 109 ps delay cell
on ``cfg_mode`` broke its 150 ps bound by 60.9 ps. Bounds that name clocks,
or variables of a loop (the top's ``rst_port<i>_n``), are not read there.

Global routing uses M2 to M7 for signals and M5 to M7 for clocks. M8 and M9
carry supply only. Above the banks and the partitions M6 is the only free
horizontal layer, so M6 and M7 keep their full capacity. M2 to M5 take an
adjustment of 0.15, half the partition's, since with 0.3 the buses east of
the bank row were still over after 16 congestion passes, while 0.15
converged with no overflow (top back end 2). The tree's non-default rules
come off first, as in the partition. Clock wires are estimated on M5 when
the trees are built, so clock nets take M5 to M7. Routed on M2 to M7,
``clk_apb`` hold read -311.3 ps at the fast corner on the routes'
parasitics, and on M5 to M7 it reads -131.0 ps. The routes still put the
``clk_log`` branch of the replay pass registers about 280 ps later than the
tree stage's estimate (828 ps against at most 544 ps), so setup on
``clk_log`` reads -453.7 ps there (top back end 2). The top's
detailed route writes its database before the antenna check, which took
over half an hour on the partition's unbuffered ``scan_en``.

The clock nets and the Gray buses between the top and the partitions are
routed first. Over the bank row the banks block M2 and M4, so M6 is the only
horizontal layer there, and the router's overflow passes (14 in top back end
4) detour whatever nets cross the row: in the routed top of back end 4,
``clknet_0_clk_log_regs`` ran 299 um for 78 um between its pins, over the
north partitions on M6 and M7, and one bit of ``u_port6/lg_ob_rptr_gray``
ran 219 um for 79 um. M6 over the row carried 52% of its tracks there, evenly
from south to north, so the row has room for these nets; what it lacks is a
route order. ``flow/top_grt.tcl`` therefore marks every other signal net
special, which the global router skips, and routes the clock nets and the
bus nets (every net on a partition pin named ``*_gray*`` and the nets behind
or after it through buffers and inverters) alone, in seconds. It then
clears the marks, routes every net, and gives each of those nets back the
guides of its first route, which the detailed router follows. The stage
times these nets on their first route too. ``read_spef`` drops every net's
estimate, not only the nets that it reads, so each estimate writes the full
route's parasitics to SPEF, ``flow/spef_merge.py`` puts the first route's in
place of those nets', and the stage reads the merged file at each corner.
Timed on the full route, back end 9 clocked a ``u_log`` register 788.7 ps
after the source, where the tree stage gives at most 529.8 ps, and read
-321.9 ps of hold at FF that the layout would not have. On the merged
parasitics, top trial 13 read clock arrivals near the tree stage's and no
hold miss before the repairs.

The mesh pass-through's long nets (``mesh_over_*``, from each launch buffer
beside the west stage to its repeater in the row's middle channel, about
190 um between the pins) are routed in that first pass too, as clock nets
for this stage alone so that they take the clock layers M5 to M7, and are
signal nets with ``dont_touch`` again before the database is written. In
the full route of top trial 9, 283 of the 576 took detours of over 20 um
and 108 reached their repeater with a slew over the 320 ps limit at SS in
sign-off (``mesh_repeater_268/A`` 595 ps after 265 um of wire). No net of
198 um or less was over, while some of 260 to 272 um met the limit, so the
layers that a route takes weigh as much as its length: M2 to M4 have 1.05
to 2.4 times M5's resistance per um in the kit's RC table, and M6 and M7
0.6 times. The layers of each route were not read.

After the full route, the stage repairs the design on those parasitics,
read over a placement estimate, so that the nets that a repair makes or
changes are estimated from their Steiner trees until the next incremental
route. On the global route's own estimate, each new repeater reran the
incremental router over the whole grid, and back end 9's first design
repair took about 70 minutes. Note that the Steiner estimate misses the
full route's detours: in top trial 13 setup repair reached -140.5 ps on its
own estimate and read -663.3 ps once the changed nets were routed again, and
the slew rounds stalled near 1,070 misses, which ``repair_design`` sees but
judges met on the nets' trees. The repairs follow the partition's
global-route stage: slew and
capacitance with 20% margins, six passes of setup repair that keep
every buffer, and hold with the 10 ps margin, each followed by legalization
and the incremental global route, and then the design repair again until no
slew or capacitance miss is left, four rounds at most, stopping early once
the misses no longer fall. The clock nets and
the Gray bus nets are marked ``dont_touch`` for the repairs, and their
buffers, clock gates and bus cells are held in place while the new cells
are legalized. The registers on the clock nets stay free, because hold
repair skips a load on a ``dont_touch`` cell. The guides of the first route
go back after the repairs, since every incremental route writes the guides
of all nets again, and the stage reports how many of those nets the
repairs changed.
In top back end 5 the first route took 2,612 nets (1,376 clock nets and
1,236 bus nets) and their guides came to 31,737 um against 36,114 um in the
full route; after the detailed route no clock net was longer than 1.6 times
the span of its pins (47 were, over 40 um, in back end 4), and on the
extracted routes ``clk_log`` setup went from -408.9 to -309.5 ps and its
hold at FF from -108.7 to -7.8 ps (the final stage's figures).

The top's GDS merges the partition's ``build/wl_port/final.gds``. The
banks have no layout in the platform, so ``fakeram_256x128`` stays an empty
cell in the GDS, as in the platform's own flow.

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

Hand-off views
--------------

Chip integration reads each level as a hard block: the partition for its
eight placements and the top for the die. ``make handoff`` writes the views
of both levels from their final databases into ``build/handoff/wl_port/``
and ``build/handoff/wl_top/``, and lists them in
``build/handoff/manifest.txt``. It depends on ``finish-wl_port`` and
``finish-wl_top``, so it rebuilds a stage only where those targets would.
Each step runs in a session of its own on 4 threads and keeps its log in
``build/handoff/run/LEVEL/``. Run it as ``make -j2 handoff`` to have two
sessions at a time. The target runs outside CI, and its files are never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Command
     - Source database
   * - routed layout
     - ``LEVEL.gds``
     - copy, once ``scripts/handoff/layout.py`` has read it with KLayout
     - ``build/LEVEL/final.gds``, written from ``final.odb`` (the top's with
       ``build/wl_port/final.gds`` merged)
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - ``build/LEVEL/final.odb``
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one session per corner
     - ``build/LEVEL/final.odb`` with ``LEVEL.spef``
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog -remove_cells`` (fill and tap cells)
     - ``build/LEVEL/final.odb``
   * - LVS netlist
     - ``LEVEL.lvs.v``
     - ``write_verilog -include_pwr_gnd``
     - ``build/LEVEL/final.odb``
   * - parasitics
     - ``LEVEL.spef``, linked as ``LEVEL_slow.spef``, ``LEVEL_typical.spef``
       and ``LEVEL_fast.spef``
     - ``extract_parasitics`` with ``rcx_patterns.rules``
     - ``build/LEVEL/final.odb``
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` after ``read_constraints_after_tree``
     - ``build/LEVEL/final.odb`` with ``LEVEL.spef``
   * - clock insertion
     - ``wl_port_clock_insertion.csv`` (partition only)
     - ``scripts/handoff/insertion.py``
     - the partition's three models

The timing models are of the functional mode. A session loads its own
corner alone, because with several corners loaded the fast model takes the
slow delays and hides hold at the top. It reads the committed SDC without
its ``set_driving_cell`` lines, which ``write_timing_model`` would count
into every arc. The top's models read the partition's hand-off model of the
same corner and the banks' ``fakeram_256x128.lib``, which has a typical view
only and serves at every corner under the SDC's 10% derate. The top's slow
and fast arcs through the banks are therefore estimates. A clock pin's
model holds its insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``: the earliest and latest register arrival at that
corner, without the SDC's derates, which the reading timer applies itself.

The kit gives one extraction rule file with one density model and no RC
corners, so the parasitics are the same at every corner and the corners
differ only in their cell libraries. One SPEF is written, and the corner
names link to it. It matches the final stage's ``build/LEVEL/LEVEL.spef``
except for the date line, as do the sign-off's SS, TT and FF files.

The SDC of each mode is the committed one as the timer holds it after the
tree. Every clock is propagated, and each port delay names the register
nearest the clock's mean arrival with ``-reference_pin``, picked on the
routed parasitics. An integration flow reads it without the sign-off's
``sdc.tcl`` and without ``clock_tree_built``. Because the port budgets
follow the tree, a level that is routed again needs its SDC written again.
A second session reads the written SDC back and must find the same worst and
total slack, setup and hold, as under the committed one.

The LVS netlist keeps every fill and tap cell with its ``VDD`` and ``VSS``
connections. The flow places no decap cells.

Each step fails on a non-zero exit and on an ``ERROR`` line in its log. The
layout step requires the level as the only top cell and layout in every cell
but the banks, and at the top it requires ``wl_port`` placed eight times
with the same extent and shape count on every layer as in the partition's
own GDS. The timing steps stop on a driver without parasitics and on an SDC
line that matches nothing. The manifest gives the size of every file and its
source database with the first digits of that stage's content stamp, and
fails when a file is missing or empty. ``make handoff-selftest`` shows the
manifest rejecting a missing and an empty view, the layout step rejecting a
top with an empty partition cell, and the SDC read-back rejecting a written
SDC with a faster ``clk_port``.

``make handoff`` also builds ``gray-report``, the per-bus report of Gray-bus
delay and skew, which is defined in ``mk/gray_report.mk``. While that file
is absent, the views and the manifest are still written and the target then
fails with a message that names it.

The hand-off of partition run 4 and top back end 5 (``make -j2 handoff``,
837 s on the whole) took these times and peak memories:

=====================  ====================  ====================
Step                   ``wl_port``           ``wl_top``
=====================  ====================  ====================
layout                 3 s, 0.3 GB           28 s, 1.9 GB
physical               14 s, 0.7 GB          92 s, 5.0 GB
parasitics             32 s, 0.4 GB          50 s, 1.7 GB
model, each corner     75 to 86 s, 1.2 GB    162 to 176 s, 2.6 GB
SDC, each mode         71 to 81 s, 1.3 GB    89 to 119 s, 2.7 GB
SDC read-back, each    53 to 54 s, 1.1 GB    75 to 82 s, 2.6 GB
=====================  ====================  ====================

The partition's clock insertion in that run, rising edge, from its models:

=========  ===============  ===============  ===============
Clock pin  Slow (ps)        Typical (ps)     Fast (ps)
=========  ===============  ===============  ===============
clk_port   215.1 to 273.7   161.1 to 204.5   130.6 to 166.4
clk_log    151.6 to 196.0   113.4 to 147.9   92.1 to 121.4
=========  ===============  ===============  ===============

The partition's own STA at the slow corner, on the same parasitics and
without derates, gives the same clk_port and clk_log figures. The partition's
three models are identical to those of ``build/wl_port/views``, which the
top's own timing read. Every port bit of both levels has arcs in every model
except the ports that are constant in the functional mode: ``scan_en`` of
both levels, and the top's 29 tied AXI outputs (``axi_awsize``,
``axi_arsize``, ``axi_awburst``, ``axi_arburst``, ``axi_awaddr[4:0]``,
``axi_araddr[4:0]``, ``axi_awlen[7:4]``, ``axi_arlen[7:4]`` and
``axi_bready``). The clock ports carry only their insertion.
