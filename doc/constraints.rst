Wavellite-NIR constraints
=========================

Wavellite-NIR is timed at two levels. The port partition ``wl_port`` is
signed off on its own, and the top ``wl_top`` is then timed with the eight
partitions as hard macros, each described by the partition's timing model.
Each level has a functional mode (``func``, shared by record and replay) and
a scan shift mode (``shift``), with one SDC file each. Times in the SDC are in
picoseconds and capacitances in femtofarads, as in the ASAP7 libraries.

==========  ==========  =================================  ==========================
Level       Mode        SDC                                Sign-off configuration
==========  ==========  =================================  ==========================
partition   ``func``    ``constraints/wl_port.func.sdc``   ``signoff/wl_port.toml``
partition   ``shift``   ``constraints/wl_port.shift.sdc``
top         ``func``    ``constraints/wl_top.func.sdc``    ``signoff/wl_top.toml``
top         ``shift``   ``constraints/wl_top.shift.sdc``
==========  ==========  =================================  ==========================

Each SDC sources ``/opt/signoff/sdc.tcl`` and gives its port delays against
the mean clock arrival at the registers (``at_mean_arrival``). Before the
clock tree is built this is the clock's edge at its port. After it, the flow
must set ``clock_tree_built`` to 1 and read the SDC again, so that the port
delays follow the tree.

Clocks
------

Clock names equal the clock ports. Every clock is asynchronous to every other.

===================  ===============  =============  ============
Clock                Period           Setup          Hold
                                      uncertainty    uncertainty
===================  ===============  =============  ============
``clk_log``          1111 ps          33.33 ps       8 ps
``clk_port<i>``      1000 ps          30 ps          8 ps
(``clk_port``)
``clk_tb``           4000 ps          120 ps         8 ps
``clk_mesh``         1000 ps          30 ps          8 ps
``clk_apb``          10000 ps         300 ps         8 ps
``clk_shift``        10000 ps         300 ps         8 ps
===================  ===============  =============  ============

Setup uncertainty is 3% of each period. Both levels derate every cell and
net by 5% early and late. The top derates the banks (``fakeram_256x128``) by
10% each way on cell delay, because their only timing view is typical.

The partition also declares ``clk_tb`` and ``clk_apb`` as virtual clocks.
They launch the timebase and the settings at the top, and the partition's
inputs from them take their delay against these clocks.

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``, one
100 MHz clock ``clk_shift`` is created on all clock ports of the level and
``scan_en`` is held at 1, so every flop takes its scan input and every clock
gate is open.

Port budgets of the top
-----------------------

The top's budgets are the specification's. The minimum delays are 0 ps.

===============================  =================  =========  ==========
Ports                            Clock              Input      Output
===============================  =================  =========  ==========
``port<i>_ev_*``                 ``clk_port<i>``    450 ps
``port<i>_throttle``,            ``clk_port<i>``               500 ps
``port<i>_rp_*``
``axi_*``                        ``clk_log``        450 ps     450 ps
``mesh_in``, ``mesh_out``        ``clk_mesh``       550 ps     550 ps
``apb_*``                        ``clk_apb``        4000 ps    4000 ps
``scan_in``, ``scan_out``        chain's clock      500 ps     500 ps
===============================  =================  =========  ==========

Scan chains 4i to 4i+2 are timed on ``clk_port<i>``, chains 4i+3 and 32
on ``clk_log``, chain 33 on ``clk_mesh``, 34 on ``clk_tb`` and 35 on
``clk_apb``. In ``func`` these delays only anchor the scan ports, because
their paths are set aside in that mode (see "Scan ports in the functional
mode" below). The budgets that bind the scan ports are those of ``shift``.
The resets are asynchronous and are bounded as crossings (see below).

Port budgets of the partition
-----------------------------

The partition's budgets count from its own mean clock arrival. They are the
top's budgets carried across the top's wiring to the partition pin.

Cluster edge
~~~~~~~~~~~~

Every cluster edge faces its die edge across a 10 um channel. A top-level
event input reaches the partition pin through one port buffer in the channel
and about 10 um of wire. At the slow corner a ``BUFx4_ASAP7_75t_R`` driving
the pin and 10 um of M4 (about 3 fF) takes about 25 ps, and the wire adds
about 1 ps. The constraints allow 50 ps for the channel, which covers a
second buffer or a pin that is not directly opposite its die pin.

=============================  =============  =============  ===============
Ports                          Top            Channel        Partition
=============================  =============  =============  ===============
``ev_*`` (input delay)         450 ps         \+ 50 ps       500 ps
``throttle``, ``rp_*``         500 ps         \+ 50 ps       550 ps
(output delay)
=============================  =============  =============  ===============

An input arrives 50 ps later at the partition pin than at the die pin, and an
output must leave the partition pin 50 ps earlier. The inputs count from the
mean clock arrival at the partition's registers, so after the 30 ps of
uncertainty the partition keeps 470 ps from an event pin to its capture
register. The outputs count from the ``clk_port`` pin (``against = "pin"``
in the partition's sign-off configuration), because the top's
``clk_port<i>`` reaches no register of the top's own and the partition's
views hide its registers: there the budget runs from the clock port, and the
partition's clock insertion (about 265 ps at SS) is part of the path. The
partition therefore keeps 420 ps from the ``clk_port`` pin, insertion
included, to ``throttle`` or ``rp_*``. Counted from the mean arrival, as in
partition run 2, the outputs met the partition's budget but reached the
top's ports 197 ps late (top back end 3). The minimum delays stay at 0 ps,
which is below the channel's fast-corner delay and so is safe for hold.

Log edge
~~~~~~~~

The ``clk_log`` ports on the south edge meet the port's link
(``wl_port_link``) in the band under or over the partition and the merge.
``lg_ib_wdata`` comes from a read register at the link, which takes the word
from any of the eight banks. The top side of each path is estimated at the slow corner from
these parts:

=====================================================  ===========
Part                                                   Estimate
=====================================================  ===========
clock to output of a link or merge register            60 ps
clock to output of a bank (218 ps typical, +10%)       240 ps
channel crossing, with the pin's buffer                30 ps
band route from a link, bank or merge to the pin       80 ps
(up to about 150 um, buffered)
8:1 merge mux and setup at the bank write register     100 ps
``clk_log`` skew between the levels                    100 ps
=====================================================  ===========

The skew term is the specification's 100 ps flat limit for ``clk_log``. It
is added because the partition counts from its own mean arrival, and the
top's registers may be clocked up to 100 ps apart from it.

=========================================  ========================  ==========  ========
Ports                                      Top side                  Estimate    Budget
=========================================  ========================  ==========  ========
``lg_rst_n``, ``lg_ob_rd``,                link register, band,      270 ps      400 ps
``lg_ob_raddr``, ``lg_ib_we``,             channel, skew
``lg_ib_waddr`` (input)
``lg_ib_wdata`` (input)                    link read register,       270 ps      550 ps
                                           band, channel, skew
``lg_ob_rdata`` (output)                   channel, band, merge      310 ps      400 ps
                                           mux, setup, skew
=========================================  ========================  ==========  ========

Each budget rounds its estimate up by about 100 ps for the top. The partition
keeps at least 528 ps of the 1078 ps left after uncertainty, for paths that
end in its storage or start at its read register behind the log edge.

Drivers and loads
-----------------

The drivers and loads are those of a block inside the SoC. Each input is
driven by a mid-size buffer of the neighbouring block, and each output sees
about 50 um of route (0.19 fF/um on M4 and M5) and a receiver's input.
Inside the top the partition pins see the top's channel buffers and band
repeaters.

=====================================  ========================  =========
Ports                                  Driver                    Load
=====================================  ========================  =========
clock ports, both levels               ``BUFx8_ASAP7_75t_R``
other top inputs                       ``BUFx4_ASAP7_75t_R``
top outputs                                                      10 fF
partition inputs                       ``BUFx4_ASAP7_75t_R``
``throttle``, ``rp_*`` (partition)                               3 fF
other partition outputs                                          10 fF
=====================================  ========================  =========

The 3 fF at the cluster edge is the channel buffer's input (0.5 fF) and
10 um of wire (1.9 fF), rounded up. The 10 fF on the log edge is one repeater
span of about 50 um into the band. Each sign-off configuration lists the same
drivers and loads under ``[[timing.port]]``, so that sign-off holds the SDC
to them. The partition's timing model must be written from a copy of its SDC
without ``set_driving_cell``, because the model would otherwise count the
clock port's driver into every arc.

Crossings
---------

Every crossing keeps a bound: a ``set_max_delay -ignore_clock_latency`` on
its datapath, with a ``set_false_path -hold`` wherever the timer has a hold
check across the clocks. No false path or clock group removes a setup bound,
and no bound exceeds the specification's 700 ps.

An asynchronous input also takes a zero input delay against the clock that
launches it at the other level, or against its capturing clock where none
does (the raw resets and ``cfg_port_id``). The delay only anchors the path
at the pin, so that the timer does not count its endpoint as unconstrained;
the bound replaces the path's setup check.

Gray buses
~~~~~~~~~~

Every buffer pointer and the timebase cross as Gray buses, five a port and
40 in all. Each bus runs from a launch register in one level, through a
partition pin and a channel, to the first synchronizer stage in the other
level. The specification splits its 700 ps of datapath delay and its 150 ps
of bit-to-bit skew:

=============================  =========  ===========  ======
Portion                        Partition  Top          Sum
=============================  =========  ===========  ======
delay to the first sync stage  150 ps     550 ps       700 ps
bit-to-bit skew                30 ps      120 ps       150 ps
=============================  =========  ===========  ======

The partition holds its own part exactly. Its SDC bounds each incoming bus
from the pin to the first synchronizer stage (setup included) and each
outgoing bus from the launch register's clock pin to the pin, at 150 ps.

The top times the partition through the partition's timing model, which
folds the partition's ``clk_port`` insertion I into its arcs, so the top
cannot read its own part alone. Let O be the partition's own part of a bus
and W the top's. With the clocks propagated, as in sign-off, the top reads:

=====================  ===========================  ========================
Direction              The top reads                Bound at the top
=====================  ===========================  ========================
into the partition     W + (O - I), the model's     350 ps
(``lg_ob_rptr_gray``,  setup arc taking back the
``lg_ib_wptr_gray``,   insertion
``timebase_gray``)
out of the partition   (I + O) + W, the model's     700 ps
(``lg_ob_wptr_gray``,  output arc adding it
``lg_ib_rptr_gray``)
=====================  ===========================  ========================

The bus is O + W. Into the partition it equals the top's reading plus I,
and I is at most 350 ps (the specification's ``clk_port`` insertion limit),
so a bound of 700 - 350 = 350 ps at the top keeps every such bus within
700 ps. Out of the partition it equals the top's reading less I, so a bound
of 700 ps keeps the bus within 700 ps less the insertion. Both bounds are
stricter than the bus needs. With ideal clocks, as in an early run, the
timer takes the model's clock insertion out of its output arcs, and the
outgoing reading falls to about O + W. The exact split, and the skew, which
no SDC command bounds, are measured flat for every bus by the Gray-bus report
of the hand-off (``wl_top.gray_bus.rpt``).

At the top the bounds name the partition pins as leaf pins of the macros
(``u_port0/lg_ob_rptr_gray[0]``). Into a partition a bound ends at the pin,
which the model gives a setup check. Out of a partition it runs through the
pin from the model's clock pin, so that the path keeps its launch clock.

Flags, settings, status and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ready flags, the settings and their update toggles, the status bits and
the raw resets are bounded by the same rule as the Gray buses. A setting is a
held value that the receiving domain captures only after its synchronized
update toggle changes, so its datapath is bounded like the toggle.

======================================  =========  =====================
Signal                                  Partition  Top
======================================  =========  =====================
``lg_log_ready``, ``timebase_valid``,   150 ps     350 ps to the pin
``cfg_update``
``cfg_mode``                            150 ps     450 ps to the pin
``lg_port_ready``, ``sts_late``,        150 ps     700 ps through the pin
``sts_lost``
``rst_port<i>_n``                       150 ps     350 ps to the pin
``rst_log_n``, ``rst_tb_n``,                       700 ps to the
``rst_apb_n``                                      synchronizers
``cfg_port_id``                         700 ps     tied
======================================  =========  =====================

``cfg_mode`` takes a larger share at the top than a Gray bus. It is held:
a partition takes it only on a ``clk_port`` edge after its synchronized
``cfg_update`` has changed, at least one port cycle after the toggle
arrives, so the mode has settled long before it is sampled. One register at
the center of the band drives it into all eight partitions, about 240 um to
the farthest pin, and inside the partition it passes three gates before its
registers, which take about 130 ps of the partition's 150 ps. That leaves
200 ps at the top under the Gray-bus rule, less than a clock-to-output time
and 240 um of repeated wire need.

The top reads W + (O - I) for it, like any bus into a partition, so the
whole crossing is the top's reading plus I, the ``clk_port`` insertion at the
partition's mode registers. A bound of 450 ps keeps the crossing within
700 ps while I stays under 250 ps. The partition's tree gives 218 to 246 ps
at its ``clk_port`` registers (its clock tree stage reports the insertion),
and the flat Gray-bus report measures the crossing exactly. A Gray bus keeps 350 ps, which holds
for any insertion up to the specification's 350 ps.

``cfg_port_id`` is tied to a constant at the top. In the partition it is
bounded like an asynchronous input, so that it is not left unconstrained.

Buffer storage
~~~~~~~~~~~~~~

Words never cross as pointers do. The outbound storage is written on
``clk_port`` and read into the read register on ``clk_log``; the inbound
storage is written on ``clk_log`` and read on ``clk_port``. An entry is read
only under a synchronized pointer that shows it written, at least two
reading cycles after the write. The partition bounds each storage read at
700 ps and drops the hold check between the two clocks, which cannot fail
while the entry is held.

The inbound read is listed as a qualified crossing, since the partition holds
the synchronizer of the inbound write pointer. The outbound read is listed as
scheme other in the partition's configuration: its strobe and address
(``lg_ob_rd``, ``lg_ob_raddr``) come from the link, which synchronizes the
outbound write pointer at the top, so the partition's netlist alone cannot
show the qualification.

The top's own crossings
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========  ======================  ======
Crossing                               From         To                      Bound
=====================================  ===========  ======================  ======
mode, trace region, replay length      ``clk_apb``  drain, ``clk_log``      700 ps
(held)
update toggle, count acknowledge       ``clk_apb``  drain synchronizers     700 ps
log ready, drain status, count         ``clk_log``  register synchronizers  700 ps
request
timebase valid                         ``clk_tb``   register synchronizer   700 ps
trace count (held)                     ``clk_log``  copy on ``clk_apb``     700 ps
=====================================  ===========  ======================  ======

Each bound names the registers or synchronizer stages by instance, so it
covers only its bus.

Exceptions
----------

Every exception carries its reason in the SDC, above it.

=========  ======================================  ==============================  ==================================
Level      Objects                                 Exception                       Reason
=========  ======================================  ==============================  ==================================
both       ``scan_en``                             case analysis 0 (``func``),     the mode never shifts, or only
                                                   1 (``shift``)                   shifts
partition  pins to first stages of the pointer,    max delay 150 ps, hold cut      Gray buses, flags, settings and
           timebase, ready and update                                              reset, own part
           synchronizers; ``cfg_mode``;
           ``rst_port_n``
partition  launch registers to ``lg_*_gray``,      max delay 150 ps                Gray buses and flags, own part
           ``lg_port_ready``, ``sts_*``
partition  ``cfg_port_id``                         max delay 700 ps, hold cut      static strap
partition  outbound storage to read register       max delay 700 ps, hold cut      qualified by the pointer
partition  inbound storage to ``clk_port``         max delay 700 ps, hold cut      qualified by the pointer
top        launch registers to partition pins      max delay 350 ps, hold cut      Gray buses, flags, update toggle,
                                                                                   via the model
top        mode register to ``cfg_mode`` pins      max delay 450 ps, hold cut      held setting, via the model
top        ``rst_port<i>_n`` to partition pins     max delay 350 ps, hold cut      raw reset, via the model
top        through partition output pins           max delay 700 ps, hold cut      Gray buses, flags, status, via the
                                                                                   model
top        ``rst_log_n``, ``rst_tb_n``,            max delay 700 ps, hold cut      raw resets
           ``rst_apb_n``
top        the top's own crossings (above)         max delay 700 ps, hold cut      synchronized or qualified
top        ``scan_in`` to SI pins and to the       setup and hold cut (``func``)   SI is not selected while
           partitions' ``scan_in`` pins                                            ``scan_en`` is 0
top        paths into ``scan_out``                 setup and hold cut (``func``)   a chain's last flop, read only in
                                                                                   ``shift``
=========  ======================================  ==============================  ==================================

The partition's ``shift`` SDC has no path exception. The top's has one:
hold is set aside on paths from the partitions' outputs to the D pins of
the synchronizers' first stages (``*_sync.first_stage*/D``). Each first
stage is a scan flop (SDFH) inside a chain, so with ``scan_en`` high it
takes its scan input, and the library gives QN = !(SE ? SI : D): the value
at D is never captured in this mode. The timer still keeps that hold check
under case analysis, and in top sign-off run 1 it missed by up to 677.4 ps
there, since the partitions launch about 200 ps before the top's
``clk_log`` registers capture. Ports into first stages keep their hold
check, because sign-off times a clocked port's hold: with hold cut on every
path into a first stage, partition sign-off run 4 failed ``constrained`` on
76 ports. Setup keeps the functional bound. ``make check-shift-exceptions``
confirms on each level's final netlist that every first stage is an SDFH
cell whose SE pin is driven from ``scan_en``, and it fails on a netlist
where one is not.

Scan ports in the functional mode
---------------------------------

In ``func``, ``scan_en`` is held at 0 and every scan flop is an
``SDFHx*_ASAP7_75t_R``, which gives QN = !(SE ? SI : D). A value that reaches
an SI pin is therefore never captured in this mode, and ``scan_out`` shows the
state of the last flop of its chain, a functional register that nothing
outside reads while ``scan_en`` is low. The top's ``func`` SDC sets setup and
hold aside on the paths from the ``scan_in`` ports to the SI pins and to the
partitions' ``scan_in`` pins, and on every path into a ``scan_out`` port. The
500 ps delays stay on the ports, so that sign-off finds a delay on every port.
The same paths are timed in ``shift`` against ``clk_shift`` with the 4 ns
budgets, and that is where the scan ports must meet their budgets. The
exception is taken for the ports alone. SI pins inside a chain keep their
``func`` checks, because the same paths are timed alike in ``shift``: the
hold miss at FF on ``u_link7.hold_count[2]/SI`` (-5.2 ps) reads the same in
both modes of the sign-off run, so it must be repaired in any case.

At TT and FF the scan inputs were the worst setup paths of the mode. The
table gives the sign-off run of top back end 6 before the exception and own
sessions after it, on the same layout (that run's ``layout/final.odb`` and
SPEF, the cell views that sign-off read and the partition's views of
partition run 4). The SS session without the exception read the same figures
as sign-off to 0.1 ps.

======================  ================================  ================================
Corner, check           Before                            After
======================  ================================  ================================
SS setup, scan paths    ``scan_in`` -188.0 ps (6 of 36),  none timed
                        ``scan_out`` -204.8 ps (25)
SS setup, all           -501.9 ps, 3,010 endpoints        -501.9 ps, 2,979 endpoints
TT setup                -76.0 ps, ``scan_in[32]`` to      -40.9 ps, 5 endpoints
                        ``u_drain.count_value[12]/SI``    (``axi_rvalid`` to
                                                          ``u_drain.axi_error``)
TT output setup         -2.9 ps, 8 ``scan_out``           +12.3 ps
                        endpoints
FF setup                -25.9 ps, ``scan_in[33]`` to      +86.6 ps
                        ``u_mesh.east_stage[11]/SI``
hold, SS, TT and FF     +18.0, +6.5 and -5.2 ps           the same
                        (``u_link7.hold_count`` at FF)
======================  ================================  ================================

``make check-scan-exceptions`` is the proof. On each level's final database
it follows every ``scan_in`` port through buffers and inverters and fails
unless each pin reached is the SI pin of an SDFH cell whose SE pin is driven
from ``scan_en`` through non-inverting buffers, or a partition's
``scan_in`` pin. The partition is read first, so its own chain heads are
checked behind those pins, and every partition's ``scan_en`` pin must follow
the top's ``scan_en`` port. Every ``scan_out`` port must be driven, through
buffers, by the QN pin of an SDFH cell or by a partition's ``scan_out`` pin.
On partition run 4 and top back end 6 it found 4 chain heads in the partition,
and 4 chain heads and 32 partition scan inputs at the top, with all 36
scan outputs driven by chain ends. Its selftest moves the SE pin of the first
flop of the partition's chain 0 onto a net of its own, and the check then
fails on that flop.

An early sign-off run on the top's tree database of back end 6
(``signoff run signoff/wl_top.toml --early build/wl_top/cts.odb``) passed
``lock``, ``sdc``, ``constrained`` (``port_hold`` and ``inputs`` among its
items) and ``exceptions`` with the exception in place. It counted 27
exceptions and 2,036 excepted endpoints, against 25 and 1,964 in the whole
run of back end 6, so the next whole run will show the two in its ``record``
check until its figures are recorded. No whole run has judged the exception
on the routed layout yet.

The partition keeps timing its scan ports in ``func``. Its ``func`` SDC is
also the SDC from which the flow writes the partition's timing models, and
the top's ``shift`` mode times the partition's chains through those models.
A slow model written in an own session on the final database of partition
run 4, with the same two false paths added to the partition's ``func`` SDC,
had no setup or hold arc left on any ``scan_in`` pin (``scan_out`` kept its
clock-to-output arc). The top could then no longer check the partition's
scan inputs in either mode. The partition's hold miss from ``scan_in[0]`` to
an SI pin (-1.7 ps at SS in ``func``) therefore stays a repair item of the
partition's layout. The partition could take the exception only if the flow
wrote its models from a copy of the SDC without it, as it already does
without ``set_driving_cell``.

For chip integration this means that ``scan_in`` and ``scan_out`` carry no
functional budget. Drive ``scan_in`` and read ``scan_out`` only from test
logic that shifts while ``scan_en`` is high, and time them in your own scan
shift mode with the budgets under "Scan shift".

Scan shift
----------

In ``shift`` the chains run at 100 MHz. ``scan_in`` and ``scan_out`` have
4000 ps input and output delays against ``clk_shift``, the same 40% of the
period that APB has. Every other port is timed against ``clk_shift`` with the
same budget, because the neighbouring blocks shift on the same clock.

Sign-off searches crossings in ``func`` only: with ``scan_en`` held at 1
every flop takes its scan input, and a mode that only shifts is not
searched. The raw resets are therefore listed for ``func`` alone, and the
shift mode has no entry of its own.

Cluster ports in shift
~~~~~~~~~~~~~~~~~~~~~~

Every port of ``shift`` counts from the mean ``clk_shift`` arrival at the
top's registers (441.0 ps at SS, 275.8 ps at FF on top back end 6). For the
cluster ports (``port<i>_ev_*``, ``port<i>_throttle``, ``port<i>_rp_*``) that
reference belongs to no register on their paths. The partitions' registers
launch ``throttle`` and ``rp_*`` and capture ``ev_*``, and the cluster's
registers on the other side are balanced to the ``clk_port<i>`` pin, which
is why ``func`` counts these ports from that pin. In ``shift`` the outputs
must then hold until 441 ps after the edge at the pin, while the partitions
launch them about 350 ps after it, and sign-off of top back end 6 reads
output hold -99.4 ps at SS on 3,639 of these endpoints (-84.6 ps at TT,
-75.0 ps at FF).

The constraint that fits is the ``func`` reference: count the cluster ports
in ``shift`` from the ``clk_shift`` edge at the clock pins, which the SDC
gives by naming ``clk_shift`` without a reference pin, with the same 4 ns
budgets and 0 ps minimum delays. Sign-off must then be told to judge them
against the pin, by an entry with ``against = "pin"`` for these ports in
``shift``. That entry cannot stand in ``signoff/wl_top.toml``: an early run
with it failed ``lock``, because a file that is not locked may not set
``against`` where the locked limits give these ports a budget. The change
therefore waits for the locked limits to carry the entry, and the SDC keeps
the mean until then. Own sessions on the layout of top back end 6, with the
SDC changed in this way:

=====================================  ==================  ==================
Check in ``shift``                     Mean (committed)    Pin (proposed)
=====================================  ==================  ==================
SS ``rp_*`` output hold                -99.4 ps (3,631)    +347.1 ps
SS ``throttle`` output hold            -88.5 ps (8)        +358.0 ps
SS ``ev_*`` input hold                 +542.4 ps           +95.9 ps
SS ``rp_*``, ``throttle`` setup        +5676.8 ps          +5166.1 ps
SS hold endpoints below 0              3,749               110
FF ``rp_*`` output hold                -75.0 ps            +200.9 ps
FF ``ev_*`` input hold                 +282.7 ps           +6.8 ps
FF hold endpoints below 0              3,762               122
=====================================  ==================  ==================

The FF figures of the committed SDC are those of the sign-off run, which the
SS session reproduced to 0.1 ps.

The input hold at FF is then the ``func`` figure (+6.8 ps at
``port0_ev_pins[16]``), because both modes count from the same edge through
the same tree and the partition's model. What stays below 0 is the hold into
the ``clk_apb`` registers (below) and, at TT and FF, ``scan_out[4i]``.

Until the locked limits carry the entry, ``make check-output-hold-shift``
stands in for sign-off's shift-mode output hold, which the list of open
items sets aside for every output of the top. It times the routed top with
sign-off's parasitics and the partition's timing model, one session at SS
and one at FF. The cluster outputs ``port<i>_rp_*`` and ``port<i>_throttle``
are counted from the clock pins as proposed here, and every other output
from the mean arrival as the SDC has it. The check fails on any output hold
miss and on an output that is neither timed nor constant. Its report
(``build/checks/output_hold_shift/CORNER.rpt``) lists the cluster outputs
apart from ``scan_out``, ``mesh_out``, ``axi_*`` and ``apb_*``.
``make signoff`` runs it with the project's own checks. It has not yet timed
a routed top, and ``make selftest-output-hold-shift`` shows it on a small
top with one partition model.

For chip integration the change means that in ``shift`` ``port<i>_throttle``
and ``port<i>_rp_*`` change no earlier than the ``clk_shift`` edge at the
``clk_port<i>`` pin and settle 4 ns before the next edge there, and
``port<i>_ev_*`` may change at that edge and must settle 4 ns before the
next. Today's notes count them from the mean arrival, 441.0 ps later at SS.
Every other port keeps the mean. The scan ports of the partitions' chains
(``scan_out[4i]`` misses output hold by 19 to 28 ps at TT and FF in the
sign-off run) are left on the mean, because their far side is the test
logic and not the cluster.

Hold into the ``clk_apb`` registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other shift-mode misses of top back end 6 are 110 hold endpoints at SS
(-213.1 ps, ``u_drain.count_value[19]`` to ``u_regs.count_copy[19]``). They
are 27 endpoints of ``count_copy`` behind ``clk_log`` registers, 81 behind
``apb_*`` inputs in ``base_low``, ``base_high``, ``cfg_trace_size`` and
``cfg_replay_len``, and two synchronizer first stages. In ``func`` the first
group is a bounded crossing and the second counts from the mean ``clk_apb``
arrival. In ``shift`` one clock reaches both trees, so the paths are timed as
if synchronous, and they fail because the ``clk_apb`` registers are clocked
late. No constraint is proposed for them. The D pins of these SDFH cells are
not selected while ``scan_en`` is high, but most of the paths start at
clocked ports, which keep their hold check. The layout can meet all of them
at no cost, because in ``func`` they are held to a 700 ps bound or a 4 ns
budget, far above their delays.

The own SS session on top back end 6 reads ``count_copy[19]`` clocked at
770.4 ps and ``count_value[19]`` at 471.9 ps. Two causes in the top's flow
add up:

- The pad rounds of the tree stage fix each tree's target at its latest sink
  and pad every earlier branch up to it. The ``clk_apb`` port is on the
  east edge (x = 697.9 um), beside the APB registers and their clock gates,
  but the register tree's root stands at the die centre (x = 378.7 um) and
  its latest sink is ``u_regs.port_update[0]`` at x = 83.4 um, behind four
  long-wire repeaters and a split buffer (727.8 ps at the split buffer). The tree stage's log
  reads ``clk_apb round 0, 202 sinks 392.2 to 725.9 ps against 725.9 ps``,
  and 128 pad buffers lift the earlier branches to it, nine of them in
  front of the clock gates' own tree, which the builder had already given
  21 delay buffers. ``clk_log`` ends at 479.8 to 527.9 ps. A feed of its own
  from the port for the far ``clk_apb`` registers, like the partitions'
  ``clk_log`` feeds, would take the target down to about the ``clk_log``
  insertion. Back end 5's database was not read, so the 180 ps against that
  run is not split between this and the far-sink split buffers that back
  end 6 added.
- The shift stage's hold repair never sees these endpoints. All 108 of the
  register paths end behind ``clk_apb`` clock gates, and the ICG view of the
  kit conditions its clock arc (``when : "(ENA) + (!ENA * SE)"``), so with
  ``SE`` held at 1 OpenSTA passes no edge to their registers. The same
  session with the flow's cell views instead of sign-off's reads no path into
  ``count_copy`` and only 63 of the 144 ``apb_*`` input endpoints, and misses
  hold on two endpoints alone (``rst_apb_n`` into
  ``u_apb_reset_sync.first_stage`` the worst, -224.7 ps). The shift stage
  needs the clock gate's view without that condition, as sign-off reads it.
  Its hold repair then has to put up to about 215 ps of delay at SS on these
  108 paths, less once the tree is shortened.

Supply bumps
------------

The top takes its supplies from flip-chip micro-bumps over the die onto the
M9 straps, which the grid lays in VSS and VDD pairs every 10.8 um (the VSS
strap centred 4.0 um into the core, the VDD strap 2.0 um east of it). Each
rail has a bump on every fourth strap pair, every 43.2 um along it, and the
rails are offset by half that step in both directions, so each rail sees a
43.2 um square lattice and neighbouring bumps of the two rails are about
29 um apart.

The pitch follows from the top's share of the IR drop, 1.4% (9.8 mV at
0.7 V). The drop of a mesh fed at point sources grows with the current
density and with the square of the bump pitch. The sign-off tool's notes on
ASAP7 give about 1.3% for a grid up to M9 fed at 1.6 W/mm2 from bumps 50 um
apart on each rail, with each pad modelled along its strap. A 43.2 um pitch
scales that to about 1.0%, which leaves room for a denser top. A pad is about 16 um across, so each bump
is given to sign-off as three feed points 8 um apart on its strap. Feeding
the grid at every strap would hide the drop between bumps and is not used.

The feed points are written to ``signoff/wl_top.power.toml`` by
``scripts/bump_sources.py`` (``make bumps``) from the M9 straps of the top's
grid, by the rules above: VDD bumps on the VDD straps 43.2 um apart at
y = 12.0 + 43.2n um, VSS bumps on the VSS strap 19.6 um east and 21.6 um
north of them. The lattice belongs to the package, so a denser M9 grid keeps
the same bumps. The present list covers the die of 698.112 x 297.000 um (top back end 3). When the die or the M9
grid changes, the list must be written again. The top's drop is measured by sign-off at the
typical corner, with 3.5 mW charged to every bank.

Checks
------

You check the constraints with sign-off:

- ``signoff validate`` on each configuration;
- ``signoff run signoff/wl_port.toml --early build/wl_port/placed.odb`` and
  ``signoff run signoff/wl_top.toml --early build/wl_top/synth.v``, which hold
  each SDC to the limits and find unconstrained or unbounded paths in both
  modes;
- the whole runs, once the layouts exist, which time every mode at the slow
  and fast corners with extracted parasitics and check the crossings in the
  final netlists.

The top needs the partition's timing models at all three corners
(``wl_port_slow.lib``, ``wl_port_typical.lib``, ``wl_port_fast.lib`` in
``build/wl_port``), each written in a session of its own. Without any model
the top's early run cannot see paths into or out of the partitions, and
judges its bounds at the partition pins only in the whole run. An early run
can be pointed at models elsewhere with ``-D partition=FOLDER``.

Checks that cannot pass before the layouts exist are listed in
``signoff/pending``.
