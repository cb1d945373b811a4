Wavellite-NIR specification
===========================

Wavellite-NIR records the inputs of a compute die that a second run cannot
reproduce, so that an emulator or the die itself can re-execute the run cycle
for cycle. One recorder serves a compute die. It watches eight CPU clusters,
each through a hardened port partition (``wl_port``, instances ``u_port0`` to
``u_port7``) on that cluster's own clock, and merges their records in the top
(``wl_top``) into a 32 KB circular log on the 900 MHz log clock. An AXI4
master drains the log to a trace region in memory. In replay the same master
reads the trace back, and each port drives the recorded events into its
cluster on the cycles at which they were recorded.

The principle is the one given in "Acquiring an Exhaustive, Continuous and
Real-Time Trace from SoCs", section III: if the replaying machine starts from
the same state and runs the same code, only the inputs whose value or timing
the program cannot determine need to be carried across, and everything else
follows. For a cluster those inputs are the pushes into its six crossing
FIFOs (64-bit data each), its 32-bit interrupt vector and its 32 pin inputs.
Every such event is stamped with the port's 48-bit cycle count, so replay can
release it on the same cluster cycle.

The ports, registers, record kinds and word layout are tabulated in the
interface document ("Wavellite-NIR interface"). This specification gives the
rules behind them, the pipelines, clocking, resets, crossings and floorplan,
and derives the sizes and margins. The units are described in detail in
"Port partition design" and "Wavellite-NIR top", the constraints in
"Wavellite-NIR constraints", the flow in "Physical design flow" and the test
plan in "Verification".

Operation
---------

You select the mode in ``CTRL``: idle, record or replay. The setting reaches
each clock domain through a held value and a toggled update line.

In record mode every port opens its stream with a base record, an interrupt
record and a pin record, which give the current count and the current levels.
From then on it writes one record for every FIFO push, every change of the
interrupt vector and every change of the pins, and a sync record every 256
port cycles. When the cluster asserts ``port<i>_ev_start`` on its cycle zero,
the port writes a start record and its count restarts at zero. Writing idle
stops the recording. Every port then closes its partial word with a pad
record, and the merge completes the last 256-bit beat with a filler word.
``STATUS`` shows the drain busy until the last beat is in trace memory and
``TRACE_COUNT`` holds its final value.

In replay mode the drain reads ``REPLAY_LEN`` bytes of the trace region. Each
port releases the records ahead of its first start record as soon as it has
unpacked them, so ``rp_irq`` and ``rp_pins`` take the levels that the
recording started from. It then waits for ``ev_start`` from the cluster and
releases every later record so that the cluster samples it at the edge whose
count equals the record's stamp.

Record and replay formats
-------------------------

The record header, the kinds and the word header are tabulated in the
interface document. The rules below decide what a port writes and in which
order.

Stamps and deltas
~~~~~~~~~~~~~~~~~

The port count is zero at the edge that samples ``ev_start`` high and
advances by one at every ``clk_port`` edge. An event sampled at edge n has
stamp n. A record carries the difference between its stamp and the stamp of
the record before it in the port's stream, modulo 2^48, in the smallest of 1,
2 or 4 bytes that holds it. Replay rebuilds the stamps from the last base or
start record by adding the deltas in turn.

Because a sync record falls due every 256 cycles while the port records, no
delta in a recorded stream exceeds 256 unless the outbound buffer stalls the
encoder for a long time. The 4-byte form is written only after such a stall
of more than 65,535 cycles.

Order
~~~~~

Records leave a port oldest stamp first. The encoder follows capture order
(with a short tag, see "Port partition design"), not a compare of stamps, so
order holds across the wrap of the count and across a restart of the count.
Records with equal stamps leave in the tie order of the interface: base,
start, FIFO 0 to 5, interrupt vector, pins, sync. A start record
divides the stream: every record stamped before the edge that sampled
``ev_start`` leaves before it, and every record stamped at or after that edge
leaves after it.

The sync record is a ninth source. It is stamped on the cycle on which it
falls due (every stamp whose low 8 bits are zero), joins the oldest-first
order and is taken in the same encoder cycle as an event record, so it never
takes an event's slot. It carries the 64-bit system timebase in binary. Its
kind is 8 when the timebase was valid and 9 when it was not (see Timebase
valid rule below).

Base and start records
~~~~~~~~~~~~~~~~~~~~~~

A base record (kind 10) carries the current 48-bit port count in its 64-bit
payload and has no delta. A port writes one, followed by an interrupt record
and a pin record with the full current levels whether or not they changed:

- when recording starts, and
- each time its queues leave the held-empty state after a reset of either
  side of its buffers.

Replay loads its stamp from the base record, so the records that follow a
reset keep their true stamps, and the levels are known again even if they
changed while the port was held.

A start record (kind 11) has no delta and no payload. Its stamp is zero. It
marks the cluster's cycle zero. ``ev_start`` restarts the count in record
and in replay, and in record the port writes the start record. The cluster
presents no event at that edge, as the interface requires. It must also
leave at least 8 x ``STAGE_DEPTH`` + 4 port cycles between two ``ev_start``
pulses, because the port holds one start record at a time. A second pulse
that arrives while the first start record still waits is not written and
sets ``sts_lost``.

Words, pad and filler
~~~~~~~~~~~~~~~~~~~~~

A port packs records into 128-bit words: one header byte and 15 stream bytes.
Records run across word boundaries. The header gives the port index and the
offset of the first record that starts in the word, so a reader can find a
record boundary in any word.

A partial word is closed with a pad record (kind 15) after 8 port cycles
without a new record, and when recording stops. The rest of a padded word is
ignored. No record therefore waits for later traffic.

A filler word (header 0x80, the rest zero) is written by the merge outside
recording when the log holds an odd number of words and no port has
requested for 64 cycles, so that the drain's last beat is whole. The drain
drops filler words in replay.

Units and pipelines
-------------------

Partition
~~~~~~~~~

=======================  ==================================================
Unit                     Function
=======================  ==================================================
``wl_port_capture``      registers the event inputs, detects interrupt and
                         pin changes, keeps the 48-bit count and stamps
                         every event
``wl_port_stage``        one queue per channel (6 FIFOs, interrupt, pins),
                         ``STAGE_DEPTH`` entries each; in replay the same
                         entries form one buffer in stream order
``wl_port_encode``       takes the oldest record and a due sync record each
                         cycle, forms deltas and packs bytes into words
``wl_port_throttle``     the registered throttle to the cluster
``wl_port_obuf``         outbound buffer storage (8 words), write pointer,
                         and the read slice on ``clk_log``
``wl_port_ibuf``         inbound buffer storage (8 words) and read pointer;
                         in replay the idle outbound storage is a second
                         stage behind it
``wl_port_unpack``       words back to records in replay
``wl_port_release``      per-channel comparators that release records
                         on their stamp cycle
=======================  ==================================================

The record path in port cycles, for an event sampled at edge n:

======  ==========================================================
Edge    Step
======  ==========================================================
n       event sampled, the count equals n
n+1     staging entry written with stamp n, throttle register loaded
n+2     earliest entry picked into the encoder and popped
n+3     delta formed and record bytes registered, with a due sync
        record taken in the same pick
n+4     bytes appended to the packer
n+5     completed word written to outbound storage, Gray write
        pointer advanced
======  ==========================================================

The encoder takes one event record a cycle, so a record waits in staging for
every older record. The packer writes at most one word a cycle. A cycle adds
at most two records (an event and a due sync record, 13 bytes each at most)
to at most 14 bytes waiting in a partial word, so the packer holds 40 bytes.
While a port records no delta exceeds 2 bytes, so in practice a record is at
most 11 bytes.

In replay the unpacker rebuilds records in stream order, two a cycle when one
of them is a sync record. Each cycle the release unit releases the group of
records at the head of the stream whose stamps equal the count, at most one a
channel. A record whose stamp the count has already passed is released at
once and sets ``sts_late``, so replay never waits for an equality that cannot
come.

Top
~~~

=======================  ==================================================
Unit                     Function
=======================  ==================================================
``wl_port_link`` x 8     the ``clk_log`` half of a port's two buffers:
                         pointer synchronizers, read pointer, registered
                         requests, inbound writes
``wl_merge``             grants up to two ports a cycle, round-robin, and
                         writes filler words
``wl_log``               8 banks (``wl_log_bank``), the circular log in
                         record and the per-port replay queues in replay
``wl_drain``             burst planner, trace position and ``TRACE_COUNT``,
                         replay distributor
``wl_drain_axi``         AXI4 channels, outstanding bursts, completion
                         after a log reset
``wl_timebase``          64-bit timebase counter on ``clk_tb`` with one Gray
                         launch register per port and the valid bit
``wl_apb_regs``          registers on ``clk_apb`` and the setting crossings
``wl_mesh_pipe``         576-bit pass-through, two ``clk_mesh`` stages
=======================  ==================================================

The record path in ``clk_log`` cycles, from a word in a partition's outbound
storage to the word in a bank:

===========================================  ======
Step                                         Cycles
===========================================  ======
Gray write pointer crosses into ``clk_log``  2 to 3
link request register                        1
grant and read pointer update                1
partition read register (``lg_ob_rdata``)    1
merge multiplexer into bank write register   1
bank write                                   1
total                                        7 to 8
===========================================  ======

Each link registers two requests: at least one word and at least two words
pending, both net of a grant in flight. A port granted in the last cycle is
granted again only on its second request, so a port with one word is never
read twice. The read address is registered with the grant, so the read
register is loaded from the granted entry and not from the advanced pointer.
A port gets at most one word a cycle, which keeps its order in the log.

Word w of the log lives in bank w mod 8, row (w / 8) mod 256. Each cycle the
log takes up to two writes and one drain read of two words. A bank conflict
delays the read, never a write. The merge grants nothing while the log holds
2,044 or more words that the drain has not read. The ports' outbound buffers
then fill and their throttles rise, so a slow trace memory never costs a
record.

In replay each port has a queue of 256 words, striped over the eight banks
(slot s of port p in bank (b + p) mod 8, b being the (s mod 8)-th term of the
bank order 0, 1, 7, 2, 6, 3, 5, 4). The distributor takes each word of
a read beat to the queue named by its header's port index and stalls only
when that queue is full. Each link moves its queue into the port's inbound
buffer.

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the protocol before the RTL is written: one of the
outbound buffer crossing with the reset handshake between its halves
(``model/murphi/buffers.m``), and one of the merge's grant and read pipeline,
cycle by cycle (``model/murphi/merge.m``). ``make model`` runs them. What they
check, what they leave out and the handshake rules that they forced are
recorded in "Model checking of the buffers and the merge", and the rules are
part of the interface's reset handshake. Two points that the models leave to
this specification are settled here: the length of the ready hold (under
Resets) and what the merge does when the log is full (below).

Clocking
--------

All clocks are asynchronous to one another.

================  ========  ===============================  =========  ======
Clock             Period    Sinks                            Insertion  Skew
================  ========  ===============================  =========  ======
``clk_log``       1.111 ns  top logic, 8 banks, every        600 ps     100 ps
                            partition's log slice
``clk_port<i>``   1.000 ns  partition i (DVFS lowers it,     350 ps     80 ps
                            250 MHz minimum)
``clk_tb``        4.000 ns  timebase counter and its launch  none       80 ps
                            registers
``clk_mesh``      1.000 ns  the two pass-through stages      350 ps     80 ps
``clk_apb``       10.00 ns  APB registers                    none       80 ps
================  ========  ===============================  =========  ======

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. In the
``shift`` mode every clock port carries the one 100 MHz ``clk_shift`` from
the SoC. The block has no clock multiplexers. Clock gates are
``wl_clock_gate`` (``ICGx1_ASAP7_75t_R``) with ``scan_en`` on the test
enable.

Insertion and skew by level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_log`` is the only clock whose tree spans both levels. It enters the die
at the north edge in the middle channel. The farthest partition clock pin
(``u_port0`` or ``u_port3``, middle of the log edge) lies about 85 um down the
channel and 210 um along the band with the estimated outline, about 300 um
Manhattan. Inside a partition
the log slice (inbound storage, read register, link-side pointers, about
1,200 flops) sits directly behind the pin. The 600 ps limit is split as
follows:

==================  =============  ============  =======================
Clock               Partition      Top           Skew
==================  =============  ============  =======================
``clk_log``         200 ps, pin    400 ps,       100 ps flat, 40 ps
                    to sink        entry to pin  inside a partition
                                   and to the
                                   top's sinks
``clk_port<i>``     330 ps         20 ps         80 ps, all in the
                                                 partition
``clk_mesh``        none           350 ps        80 ps
==================  =============  ============  =======================

The top balances its ``clk_log`` tree against the partition's measured
insertion, taken from the partition's timing model as the latency of its
clock pin, so the flat skew between any two ``clk_log`` sinks stays within
100 ps. The ``clk_port<i>`` pin of the top lies directly over or under the
partition's clock pin across the 10 um channel, so the top's share is a wire
and at most one buffer.

``clk_mesh`` drives 1,152 flops in two stages. With both stages within about
150 um of its entry, the trunk and tree come to about 250 ps against the
350 ps limit (finding R9). Figures measured on the routed design are in the
run records. No clock tree has been built yet.

Resets
------

Every domain has its own asynchronous, active-low reset: ``rst_log_n``,
``rst_port0_n`` to ``rst_port7_n``, ``rst_tb_n`` and ``rst_apb_n``. Each
reaches only a two-flop reset synchronizer, and the flops behind it reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. A
reset of one domain is passed, synchronized, to every domain that shares a
buffer with it. The pass-through has no reset.

Handshake
~~~~~~~~~

The two halves of a port's buffers (port half on ``clk_port``, log half in the
link on ``clk_log``) each drive a ready flag and synchronize the other's. The
rules, as the buffer model forced them, are in the interface document. In
short, a half lowers ready on its own reset or whenever it sees the other
half's ready fall, clears its pointers only while both readies are low,
holds the synchronizers that receive the other's pointers in reset while it
is not running, and raises ready again after a hold of at least 32 of its own
cycles. A pointer jump is therefore never sampled, and
nothing is read from or written to buffer storage while either side is in
reset. The partition takes its log-side reset as ``lg_rst_n`` from its link.

The hold must cover the time the other half takes to see the low through its
synchronizer, clear its pointer, and let that jump settle on the bus. The
log half is the tight case, against the slowest port clock:

=========================================  ==========  ==========
Other half's step                          250 MHz     1.0 GHz
                                           port        port
=========================================  ==========  ==========
see the low (synchronizer, 2 to 3 cycles)  12 ns       3 ns
clear its pointer (1 cycle)                4 ns        1 ns
bus settling (Gray bus bound)              0.7 ns      0.7 ns
total                                      16.7 ns     4.7 ns
=========================================  ==========  ==========

A hold of 32 ``clk_log`` cycles is 35.6 ns, twice the 250 MHz case. The port
half's hold of 32 port cycles (32 ns or more) is far above the 5.1 ns that
the log half needs. A hold of 16 cycles would leave only 1.1 ns at 250 MHz.
The hold sets a second floor under the port clock, next to the replay
lookahead.

``throttle`` rises in a port reset (see the next section) and after the port
half sees the log half's ready low, and it stays high until both halves run
again.

What a reset of one domain loses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In record mode:

``rst_port<i>_n``
   Port i's capture stage, queues, packer and both halves of its two buffers
   are emptied, and the port's count, mode and sticky status are cleared.
   Because the reset passes a two-flop synchronizer, the cluster samples
   ``throttle`` high from the fourth ``clk_port<i>`` edge after
   ``rst_port<i>_n`` falls. Lost are every event that port i had sampled and
   whose word its link had not granted when the link saw ``lg_port_ready``
   fall, and every event sampled after that until the cluster sees
   ``throttle``. The log therefore holds a prefix of the port's stream,
   followed by a new stream that opens with a base, an interrupt and a pin
   record once the port is ready and has received the record mode again.
   Other ports lose nothing.
   Until the cluster restarts the count with ``ev_start``, the stamps after
   the base record count from the reset. The port cannot flag this loss,
   because the reset clears ``sts_lost``. The trace shows it as a base
   record in mid-stream.

``rst_log_n``
   The log, the links and the log halves of all 16 buffers are emptied. Every
   port sees the log half's ready fall and holds its queues and packer empty.
   Lost are every word in the log not yet written to trace memory and, for
   every port, every record that had not reached the log. Every recording
   port sets ``sts_lost``. Each port's count runs on. When the log half is
   ready again every port writes a base, an interrupt and a pin record, so
   later stamps are right and only the lost events are missing.

   The drain's AXI bookkeeping, its position in the trace region and
   ``TRACE_COUNT`` are not reset by ``rst_log_n``, so the trace continues
   behind the last word written before the reset. Write bursts already
   issued are completed with ``WSTRB`` all zero (a beat already presented
   keeps its strobes) and their responses accepted, and outstanding read
   data is taken and dropped, before the drain starts again. It then writes
   from the first beat that went out without data, so the region holds no
   gap.

``rst_tb_n``
   The timebase clears and its valid bit falls. Nothing else is lost. Sync
   records written while the valid bit is low carry kind 9.

``rst_apb_n``
   Every register returns to its reset value, and every domain becomes idle
   when it receives the update. A recording then stops as if idle had been
   written: the ports close their words, and the drain writes the rest of
   the log to the trace region that it took when the recording started.
   Nothing already sampled is lost, and later events are not recorded. The
   drain's AXI bookkeeping is reset only while ``rst_apb_n`` and
   ``rst_log_n`` are both asserted (each synchronized into ``clk_log``), so
   a reset of either alone never cuts a burst. The APB slave
   keeps ``apb_pready`` low while its synchronized reset is asserted, so an
   access in the first cycle after ``rst_apb_n`` rises waits until the
   registers are out of reset.

In replay a reset of a port or of the log discards the words in that port's
inbound path. The port then drops words until a word header shows a record
start and drops records until a base or start record gives it a stamp. It
releases nothing in between.

Timebase valid rule
~~~~~~~~~~~~~~~~~~~

After a ``clk_tb`` reset the counter restarts from zero, a jump in every bit
of the Gray bus. ``wl_timebase`` holds ``timebase_valid`` low for at least 4
``clk_tb`` cycles (16 ns) after the counter restarts. A port samples the bus
and the valid bit through two-flop synchronizers. At the 250 MHz minimum
port clock it sees a change within 3 port cycles (12 ns), so every port has
sampled the settled bus before valid rises.

A port marks a sync record valid (kind 8) only if its synchronized valid bit
is high both in the sample that gave the timebase and in the next port
sample. When the reset enters, valid falls no later than the bus jumps, but
the two synchronizers can resolve one port cycle apart, so a torn bus can be
sampled with valid still high. The second sample catches that case.

Settings after a reset
~~~~~~~~~~~~~~~~~~~~~~

Settings live in the ``clk_apb`` domain. A domain out of reset is idle until
it receives the setting. ``wl_apb_regs`` toggles a domain's update line after
every ``CTRL`` write and again whenever the domain's ready rises outside a
``CTRL`` write, so a domain that leaves reset gets the current setting once
more. A rise during a write is carried by the write's own toggle, so
``cfg_mode`` is stable for at least 20 ns after every toggle, more than the
12.6 ns in which a 250 MHz port samples it. A ``CTRL`` write takes 4
wait states (50 ns for the whole access), more than the 3 cycles of the
slowest receiver (12 ns at 250 MHz), so each setting has reached every domain
before the next can be written.

Crossings
---------

Every pointer and the timebase cross as Gray buses. Each port has five: the
outbound write and read pointers, the inbound write and read pointers (4 bits
each) and the 64-bit timebase, 40 buses in all. Each one runs from a register
in one level through a partition pin and a channel to a register in the
other, so its limits span the hierarchy:

=============================  =========  ===========  ======
Portion                        Partition  Top          Sum
=============================  =========  ===========  ======
delay to the first sync stage  150 ps     550 ps       700 ps
bit-to-bit skew                30 ps      120 ps       150 ps
=============================  =========  ===========  ======

The pointer registers and the synchronizers sit directly behind the
partition's log-edge pins, and each link and each timebase launch register
sits in the band under or over its partition, so both shares are short wires.
The bounds keep a bus settled well inside one period of its fastest writer
(1.0 ns), so no more than one bit of a pointer is in flight when it is
sampled. The per-bus report of the hand-off checks the flat sum for every
bus.

Words never cross as pointers do. Storage is read only under a synchronized
pointer that shows the entry written (a qualified crossing). Ready flags,
status bits and the settings' update lines use ``wl_sync``. No scan chain or
logic path ends on a synchronizer's first stage.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is 2:1. The specification allows 58% utilization, and the
outline is sized at 54%, because the clock tree, the copies of the clock
gates and hold repair add about seven points and routing on M1 to M5 needs
the room. For a synthesized cell area A the
core is about sqrt(A / (0.54 x 2)) high and twice that wide, and the flow adds
a margin of four rows (1.08 um) on each side, growing the outline in steps of
four rows. The estimate of 27,000 cells (about 4,750 um2) gives about
128 x 64 um. The outline is set from the first synthesis at the chosen
``STAGE_DEPTH`` and fixed at RTL freeze. The figure is in that run's record.

The frozen outline is 162.00 x 81.00 um, with a core of 159.84 x 78.84 um
(12,602 um2). The 58% is judged on the netlist that is placed, with the scan
flops in and before the tree: in partition run 4 its cells take 7,233 um2,
57.4% of the core, so the outline meets the target. The synthesized cells,
before the scan flops replace the plain ones, take 53.9% at floorplan, and
the placement repair brings the cells to 61.1% before the tree.

In the partition's own frame the north edge faces the cluster and carries
every ``ev_*``, ``rp_*`` and ``throttle`` pin, with ``clk_port`` at its
middle: 912 pins, an average pitch of 140 nm on a 128 um edge,
alternating between the vertical layers M3 and M5. The south edge faces the log and carries ``lg_*``,
``timebase_gray``, ``timebase_valid``, ``cfg_*`` and ``sts_*``, with
``clk_log`` at its middle and the log slice behind it. Signals route on M1 to
M5, and the supply pins are on M5.

Top die
~~~~~~~

The die is four partition widths and five 10 um channels wide, and two
partition heights, two channels and the band tall, rounded up to whole sites
and rows. With 128 x 64 um partitions that is about 562 x 243 um (the first
estimate was about 560 x 260 um). The figure is set by the floorplan run.

- North row: ``u_port0`` to ``u_port3``, west to east, R0. South row:
  ``u_port4`` to ``u_port7``, MX. Every cluster edge faces its die edge across
  a 10 um channel, which holds the buffers of the cluster ports. The
  channels between partitions are 10 um (at most 12 um by the specification).
- The band between the rows is about 95 um tall, set by the banks (84 um)
  and their halos. From west to east it holds mesh stage 1 directly west of
  the bank row, the eight banks in facing pairs (pins toward each other) with
  the merge and bank control between each pair, mesh stage 2 directly east of
  the bank row, and ``wl_drain`` toward the east edge, which carries the AXI
  and APB pins. ``wl_apb_regs`` answers the APB pins from the east edge, but
  its mode register sits in the band's middle, because it drives all eight
  partitions within the crossing bound (placement trial 2); the APB's 4 ns
  budgets cover the longer wires.
- The banks stay N and FN. Their pins are 24 nm M4 squares on one edge and
  lose M4 access when turned. Four pairs of 16.72 um banks, 34 um apart at
  their pins and 6 um between pairs, make a row about 288 um wide, centered
  under the clock entry, so each mesh stage lies about 150 um from it.
- Each ``wl_port_link`` and the timebase launch register of its port sit in
  the band under or over their partition.
- ``clk_log``, ``clk_tb`` and ``clk_mesh`` enter at the north edge in the
  middle channel, ``clk_apb`` at the east edge, and each ``clk_port<i>`` over
  or under its partition's clock pin.
- Both mesh stages lie within about 150 um of the ``clk_mesh`` entry.
  ``mesh_in`` enters at the west edge and ``mesh_out`` leaves at the east
  edge. The mesh nets run on M6 and M7 over the partition rows, repeated in
  the channels, and leave the band's M6 and M7 to the top's spine.
- The top routes M1 to M7. M8 and M9 carry power only, and the top joins
  each partition's M5 supply pins from M6 and M7.

Derived sizes and margins
-------------------------

Throttle and staging depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

``throttle`` is a register loaded one cycle after the capture stage from the
occupancy that the next cycle will have (entries, plus captured events, less
the pop). It rises when either of the following holds, and falls when
neither does:

- any staging queue will hold at least ``STAGE_DEPTH`` - 2 entries;
- the outbound words pending, as the port sees them, plus whole words in the
  packer reach 8.

After the register rises at edge t, the cluster samples it at edge t+1 and
launches no push from then on, so the port still samples events at edges t
and t+1. Each queue gains at most one entry a cycle, so it peaks at the
threshold plus 2, which is ``STAGE_DEPTH``.

The worst case has all six FIFOs, the interrupt vector and the pins changing
on every cycle from cycle 0. Oldest first and ties by channel, the pins queue
(channel 7) is first served at edge 9. For ``STAGE_DEPTH`` 4:

=====  ========================  ========
Edge   Pins queue after edge     Throttle
=====  ========================  ========
1      1                         low
2      2 (threshold reached)     high
3      3                         high
4      4 (last event sampled     high
       at edge 3)
9      3 (first pop)             high
=====  ========================  ========

A single channel at one event a cycle holds one entry (written at n+1, popped
at n+2), so a threshold of 2 or more never throttles it, while a threshold of
1 would throttle every single-channel burst. A threshold of at least 2 plus
the skid of 2 needs a depth of at least 4. Depths 2 and 3 fail under any
threshold, so ``STAGE_DEPTH`` is 4 to 6 (thresholds 2 to 4). The package
sets 4. The value kept is the one chosen at the first synthesis and is
recorded with that run.

The outbound term never has to prevent a loss, because a full packer stalls
the encoder and the staging term then throttles. It is set at 8 so that one
port with the merge to itself never throttles: over the pointer round trip
(below) a burst has at most 6.4 words pending and the packer at most one whole
word.

In the worst case the cluster is paused while the port drains 8 x
``STAGE_DEPTH`` records at one a cycle, so one event a port cycle is a burst
rate, and the sustained rate is bounded by the log (below).

Throughput
~~~~~~~~~~

=====================================  =====================================
Figure                                 Derivation
=====================================  =====================================
log, sustained                         2 words x 128 bits x 900 MHz =
                                       28.8 GB/s
AXI write or read                      256 bits x 900 MHz = 28.8 GB/s, one
                                       beat a cycle
one port, burst                        one FIFO record of 10 bytes a cycle
                                       (1 header, 1 delta, 8 data) = 2/3 of
                                       a 15-byte word; 0.667 words/ns at
                                       1 GHz
one port, merge limit                  one word a log cycle, 0.9 words/ns
all ports requesting                   each granted at least once every 4
                                       log cycles, 0.225 words/ns each
sync records                           at most 11 bytes per 256 cycles, in
                                       the event's cycle, so no event slot
                                       is lost
=====================================  =====================================

The AXI side exactly matches the log, so the drain must issue a beat every
cycle to sustain two words a cycle. The 32 KB log (2,048 words) absorbs about
1,024 cycles (1.14 us) of stall at full rate, after which the merge stops and
the ports throttle without loss. Writes go to two consecutive banks and the
drain reads an aligned pair of banks. A read that meets a write waits a
cycle, and while both then move at two words a cycle their distance stays the
same, so they do not meet again.

The log takes 1.8 words/ns, so about 2.7 ports can burst at full rate at
once. The top bench's ``workload`` run measures ``log_words_per_kcycle`` (at
least 2,000) and ``port_events_per_kcycle`` (at least 1,000). Its results are
given in "Verification".

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

Each buffer holds 8 words. It sustains a stream if the words written during
one pointer round trip fit in it. At 1.0 GHz (port) and 0.9 GHz (log):

==================================  ===================  =================
Step                                Outbound             Inbound
==================================  ===================  =================
writer's pointer register           1 port cycle         1 log cycle
Gray crossing to the reader         2 to 3 log cycles    2 to 3 port
                                                         cycles
reader's decision                   request and grant,   none (the move
                                    2 log cycles         takes the
                                                         crossing's second
                                                         cycle)
Gray crossing back                  2 to 3 port cycles   2 to 3 log cycles
writer's next write                 none                 none while the
                                                         link's two hold
                                                         registers are
                                                         full (top, Replay
                                                         rate)
round trip                          7.4 to 9.6 ns        5.3 to 7.4 ns
words in flight at 0.667 words/ns   5.0 to 6.4           3.6 to 5.0
==================================  ===================  =================

Both fit in 8 words. The inbound stream is further limited by its link to
one word a log cycle and by the link's reads from the banks (see Replay rate
per port). At a lower port clock the port cycles lengthen but the
port's word rate falls in proportion, so the need stays below the 1 GHz
figures.

Record-to-log lag and replay lookahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Replay reads the trace in log order. If port B's record waits long before
its word reaches the log, a busy port A logs many words in between, and in
replay A must hold all of them that are not yet due while B's word is fetched
behind them. Each port therefore has its own replay queue of 256 words
(striped over the eight banks, see Replay rate per port), behind which sit
its link's two hold registers, its inbound buffer and the second stage, 274
words of lookahead in all. The distributor stalls only when the
queue that a word is addressed to is full.

The largest lag L from a record's stamp to its word in the log, for a port at
the specification's minimum port clock of 250 MHz (4 ns), with
``STAGE_DEPTH`` 6 and the log draining. At most 8 x ``STAGE_DEPTH`` + 4
records wait in a port (the queues, a base, a start and two sync records):

=============================================  ==========  =======
Step                                           Cycles      ns
=============================================  ==========  =======
capture to staging                             1 port      4
staging wait (52 records ahead, one a cycle)   52 port     208
pick, bytes, packer, outbound write            4 port      16
pad wait                                       9 port      36
Gray crossing                                  3 log       3.3
outbound wait (10 words, 4 cycles a grant)     40 log      44.4
request, grant, read, multiplexer, bank write  5 log       5.6
L                                                          317
=============================================  ==========  =======

A port at 1 GHz that shares the merge with seven others is bounded by the
merge instead: at most 49 words ahead (51 waiting records of up to 11 bytes,
3 words in the packer, 8 in the buffer) at 0.225 words/ns take 218 ns, and
with the pipeline and pad wait L is about 241 ns. The 250 MHz case is the
larger.

The words of port A logged behind B's record that are not yet due when B's
record is:

=====================================================  ======
Term                                                   Words
=====================================================  ======
A's production during L (0.67 words/ns x 317 ns)       213
the word that straddles B's stamp                      1
A's own buffering, logged late after a log-full stall  46
total                                                  260
=====================================================  ======

A produces 10 bytes a cycle at 1 GHz plus a sync record every 256 cycles,
0.67 words/ns. Its own buffering is 8 outbound words, 3 in the packer and 52
waiting records of 10 bytes (35 words). It counts because while the log is full the merge
stops for every port, and A's words produced then are logged ahead of B's
once it resumes.

260 words fit in 274 with 14 to spare (68 with ``STAGE_DEPTH`` 4, where L is
253 ns and the total 206). The bound adds every wait at its worst, so the
margin is a floor. The lag depends on the slowest port, so you must
not run a recording port below 250 MHz.

In the case that showed the need (second review, C1), port B at 250 MHz kept
its last record about 96 ns in staging and the pad wait while port A at
1 GHz logged 64 words. A had only 16 words of lookahead and 21 of staging,
37 in all, so its records came late. With the per-port queues A holds 274.

Replay rate per port
~~~~~~~~~~~~~~~~~~~~

A replay queue is striped over the eight banks in the bank order 0, 1, 7, 2,
6, 3, 5, 4, offset by the port index, so queues that stand at the same slot,
as they do when a replay starts and while ports are evenly loaded, use
different banks. From one slot to the next the order steps by 1, 6, 3, 4, 5,
2 and 7 banks, and by 4 from the eighth slot back to the first. Two heads in
one bank stand at different places in the order, so after their reads they
move to different banks. Only a head at the fourth slot and one at the eighth
both step by 4, and they part after the next bank. A link that waits behind
another therefore does not follow it from bank to bank, and links that ask in
every cycle do not stay in step with their heads in a few banks.

Each word that waits in a queue takes two bank accesses (the distributor's
write and the link's read), so a port at 1 GHz with one event a cycle needs
1.48 of the 8 accesses that the banks give each cycle, and the log's full
rate of two words a cycle needs 4. The distributor's writes take their banks
first. A word whose bank is taken is written a cycle later from a deferred
slot, so the distributor keeps one beat a cycle. The links share the rest
with a rotating priority. When the queue is empty the distributor's word
passes straight to the link. Each link holds up to two words ahead of its
port's inbound buffer and asks again behind them, so a wait for a bank costs
the port nothing while the holds are full. The link then sustains
min(1, 10 / (8 + 3T + w)) words a log cycle, T being the port period in log
cycles and w the average wait for a bank: 0.93 at 1 GHz without waits, where
one event a cycle needs 0.74, which allows an average wait of 2.8 cycles.
The derivation is in the top's unit description.

Clock insertion per level
~~~~~~~~~~~~~~~~~~~~~~~~~

The split is given under Clocking. ``clk_log`` is 600 ps to every sink: at
most 400 ps in the top from the north-edge entry to a partition pin 300 um
away (buffered trunk) and to the banks and top flops, and at most 200 ps in
the partition for a tree of about 1,200 flops behind the pin. ``clk_port<i>``
is 350 ps: 20 ps of top wire and 330 ps for the partition's tree. The figures
on the routed design come from the clock insertion script and are recorded
with those runs.

IR drop per level
~~~~~~~~~~~~~~~~~

The drops of the two levels add along the path from the bumps to a
partition's cells, so the specification's 2% is shared:

==========  ======  ==========================================
Level       Limit   At 0.7 V
==========  ======  ==========================================
partition   0.5%    3.5 mV, from its M5 supply pins
top         1.4%    9.8 mV, from the bumps to every cell and
                    partition pin
sum         1.9%    13.3 mV, under 2% (14 mV)
==========  ======  ==========================================

The top charges 3.5 mW to every bank, 28 mW (40 mA at 0.7 V) in all, because
any bank can be the active one in a given cycle. The supplies are fed at a
flip-chip bump pattern, not at every strap. The pattern and the pitch that
the top's share sets are given in "Wavellite-NIR constraints". The banks have a typical view
only, so bank power and timing figures are estimates.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

The cluster ports have 450 ps input delay and 500 ps output delay on
``clk_port<i>``, AXI 450 ps on ``clk_log``, the mesh 550 ps at each edge on
``clk_mesh`` and APB 4 ns on ``clk_apb``. Port budgets count from the mean
clock arrival at the port's registers. The partition's cluster-edge budgets
are the top's carried across 50 ps of channel (500 ps input delay, 550 ps
output delay). The driving cells and loads assumed at
each port, and the partition's own port budgets, are in "Wavellite-NIR
constraints".
