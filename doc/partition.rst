Port partition design
=====================

``wl_port`` records the crossings of one CPU cluster on the cluster's clock
and replays them. In record mode the capture stage stamps every event with the
48-bit port count, the staging queues hold the records, and the encoder packs
them, oldest first, into 128-bit words in the outbound buffer. In replay the
same storage runs backwards: words arrive in the inbound buffer, the unpacker
rebuilds the records, and the release unit drives them onto ``rp_*`` on the
cycle that their stamps name. Ports, record format and handshake are those of
the interface document. This page describes the units and the figures that
verification relies on.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells
   * - ``wl_port_control``
     - mode capture, ready handshake, replay hand-over, sticky status
     - 119
   * - ``wl_port_capture``
     - input registers, port count, change detection, ordering tag,
       timebase Gray to binary
     - 1,846
   * - ``wl_port_stage``
     - 8 queues of ``STAGE_DEPTH`` entries (stamp, payload, 7-bit tag or
       replay flags), one clock gate per entry, each queue's read side
       registered with and without a late pop
     - 9,865
   * - ``wl_port_encode``
     - pick, base, start and sync sources, deltas, record bytes, packer
     - 12,965
   * - ``wl_port_throttle``
     - throttle register and its 3-cycle assertion
     - 55
   * - ``wl_port_obuf``
     - outbound storage, write pointer, log-side read register
     - 5,108
   * - ``wl_port_ibuf``
     - inbound storage, read pointer, second inbound stage pointers
     - 2,820
   * - ``wl_port_unpack``
     - word window with decoded bytes, record boundaries, stamp rebuild
     - 12,978
   * - ``wl_port_release``
     - stream-order head, alignment state, stamp match, channel outputs
     - 7,553

Cell counts are from ``yosys -c scripts/unit_cells.tcl``, which maps the
partition with the flow's libraries and ABC script at ``STAGE_DEPTH`` 4 but
keeps each unit a module of its own. A unit's clock gates and synchronizers
are not in its row. Kept apart the units and their glue come to 55,270 cells.
Mapped flat, as the flow's synthesis does, the partition has 50,629 cells
(10,129 flops, 63 clock gates), because ABC then shares logic across the
units.

Record path
-----------

For an event sampled at edge n:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - n
     - input registers loaded, count equals n
   * - n+1
     - staging entry written with stamp n and the capture tag, throttle
       register loaded
   * - n+2
     - earliest pick into the encoder's first stage, entry popped
   * - n+3
     - deltas and their field sizes registered, with a sync record taken
       in the same pick
   * - n+4
     - record bytes registered, the sync record placed behind the event
       record
   * - n+5
     - bytes appended to the packer
   * - n+6
     - the completed word written to outbound storage, Gray write pointer
       advanced

Order is kept with a 7-bit tag instead of the stamps. The capture stage
advances the tag once for every cycle that writes at least one record, and
every record of that cycle (base, start, channel and sync records) carries it.
The encoder compares tags modulo 128, so the order holds while fewer than 64
tags wait. At most 8 x ``STAGE_DEPTH`` + 4 records wait (48 + 4 at depth 6), so
the window is never exceeded. Because the tag follows capture order, a start
record divides the stream without a stamp compare across the restart of the
count. Ties go to the base record, then the start record, then channels 0 to
7, and the sync record comes last. The encoder sees only the head of each
queue, so a sync record is taken in the same pick as an event record only when
every other waiting record has a newer tag and the picked record has the sync
record's tag or a newer one. A picked record with an older tag can hide a
record of the sync record's own cycle behind it in the same queue. The sync
record then waits for the next pick, which can always carry it, so it never
costs an event slot.

The base and start sources hold one record each. A request that meets an
occupied source is not recorded and sets ``sts_lost``, so you must leave at
least as many cycles between two ``ev_start`` pulses as the staging queues
take to drain (at most 8 x ``STAGE_DEPTH`` + 4 port cycles while the log keeps
up). Two sync records can wait. A third that falls due while both wait is not
written, which needs an outbound stall of more than 256 port cycles.

Deltas are taken on the low 32 bits of the stamps. While the port records, a
sync record every 256 cycles keeps every delta at 256 or less, so the 2-byte
form is the largest written unless the outbound buffer stalls the encoder for
more than 65,535 cycles.

Packer
~~~~~~

The packer holds 40 stream bytes and writes a word from its registers when it
holds at least 15 and the outbound buffer has room. New records are appended
behind the bytes that remain after that word. A pair of records (event and
sync) is at most 26 bytes and is appended at a position of at most 14, so with
room in the outbound buffer the packer never stalls the encoder. Without room
it stalls the pick, and the delta and format stages with it, until the records
fit. The format stage places the second record of a pair behind the first, so
the packer shifts one block of bytes by its fill and decides from the fill and
the registered pair length whether the block fits.

A partial word is closed with a pad record (0x3F) on the eighth consecutive
cycle without a new record, and at once when recording has stopped and every
source and pipeline stage is empty. The pad fills the rest of the word with
zero.

Throttle
~~~~~~~~

The throttle register is loaded at edge n+1 from the occupancy that each queue
will have after that edge (entries, plus the captured event, less the pop). It
rises when any queue reaches ``STAGE_DEPTH`` - 2 entries, or when the outbound
words pending plus the whole words in the packer reach 8. After it rises at
edge t the cluster samples it at t+1, so events sampled at t and t+1 still
arrive and a queue peaks at ``STAGE_DEPTH``. With every channel active on
every cycle from cycle 0 the pins queue holds 1, 2, 3 and 4 entries after
edges 1 to 4, the throttle rises at edge 2 and no event is lost. A single
channel at one event a cycle holds one entry, so it never reaches the
threshold. Entries leave the queues at the pick, so the delta and format
stages behind it add nothing to the skid and the thresholds above need no
margin for them. Records in those stages are not counted against the outbound
term. They wait there while the packer stalls and are never dropped. The
register is also high while the partition is in reset or not running.
``wl_port_throttle`` asserts that a crossing of the threshold is followed by a
high throttle within 3 port cycles. The assertion is the only
synthesizable check in the partition; remove it before mapping (Yosys
``chformal -remove``).

Replay path
-----------

Words leave the inbound storage under the synchronized write pointer into the
outbound storage, which is idle in replay and forms a second stage of 8 words.
The unpacker keeps a window of two words and finds the record at its current
byte position in one cycle, together with a sync record next to it. A sync
record that directly follows an event, base or start record is taken in that
record's step whenever both lie in the valid words of the window. Otherwise
the sync record leads the next step, and the event record behind it is taken
in the same step if it lies in the valid words. A pair that ends on the last
byte of the second word consumes both words, and the next step starts at byte
0 of the word behind them, which the window loads as its first word. Every byte is
decoded as its word enters the window (record length one-hot, sync and pad
kinds), the position is one-hot, and the words are loaded on gated clocks, so
the step from one record to the next is a chain of AND-OR selects that ends at
two clock enables and at the select of the first word's input. Its two stages
register the decoded fields, then the rebuilt stamp. The second stage writes
the replay buffer whenever the buffer has a free entry, and each stage holds
its record while the stage behind it is full, so the unpacker goes on stepping
with the buffer full until both stages hold a record. A record that makes no
entry (a sync record that did not pair, or an event before the first stamp)
leaves the first stage without waiting. A record that is not held reaches the
buffer three cycles after its step. The step depends only on flops, the buffer
count among them, and never on a release in the same cycle. Stamps restart from
every base and start record and add the deltas in turn, two deltas a cycle when
a sync record is paired. An event behind a leading sync record takes the sum
of both deltas as its stamp.

After a reset or a mode change the unpacker skips words until a header shows a
record start, and drops records until a base or start record gives a stamp. In
the cycle after a word becomes the first word of the window, its header offset
is compared with the end of the record that crossed into it. The second word of
a pair that ends on the last byte of the window never becomes the first word,
so such a pair is only taken when that word's header offset equals the start
of the pair's second record and its bit 7 is clear. Otherwise the first record
is taken alone, and the word is checked when it becomes the first word.
A word that disagrees, or whose header bit 7 is set (words were lost ahead of
it), cuts the stream: the record that took bytes of it is dropped, parsing
resumes at the header's offset, and records are dropped until a base or start
record gives a stamp. A cut that falls exactly on a record boundary of a word
whose first record starts at byte 1 cannot be seen. It needs no repair, because
the stream that follows a reset opens with a base record. Outside replay the
inbound buffer discards the words that an ended replay left, one a cycle, until
it has been empty for eight cycles, so the next replay starts on its own words.
The log half can leave replay after the port: after ``rst_apb_n`` both take
the idle mode from update lines that toggle at the same ``clk_apb`` edge, and
at 1 GHz the log's replay flag can fall up to 2.5 port cycles after the
port's. The link writes nothing once the log has left replay, and its last
write shows here 2 to 3 cycles later, inside the eight. A replay that follows
sends its first word at least 64 log cycles after the log left replay (the
drain waits for the links to be quiet), after the window has closed.

A burst of 8 x ``STAGE_DEPTH`` records fills the replay buffer, and the two
stages then hold the first two records of the next burst. The throttle gives
the specification's worst case (every channel at four successive stamps) such
bursts at least 32 cycles apart. If the first group of a burst is chosen in
cycle c, the buffer takes one record of the next burst a cycle from c + 1
while words wait at the unpacker, so its last record is in the buffer at
c + 33. With bursts P cycles apart, P being 32 or more, that record's group
is chosen at c + P + 3, which leaves P - 30 cycles, 2 at the throttle's
spacing. Bursts closer than 32 cycles, which the throttle never lets
through, fall further behind with every burst, because the buffer takes one
record a cycle.

A sync record never takes a step of its own while the records around it
have deltas below 256, as they do in every stream that carries a record a
cycle. Such records are at most 10 bytes long. A sync record that starts at
byte 11 or later of the first word has the record ahead of it in the same
word (a record that crossed into the word would be at least 12 bytes long),
so that pair ends by byte 24 of the window and is taken. A sync record that
starts at byte 10 or earlier leads a pair that ends by byte 30. The release
unit therefore gets one record a cycle however long a burst lasts, and the
worst case above, in which every sync record follows a pins record, keeps its
margin as well. A sync record can still take a step of its own next to a
pad, within one record of another sync record, or beside a record whose
delta is 256 or more. Such a record follows a gap of at least 256 cycles, in
which the buffer regains its lead.

The staging entries form the replay buffer. Entry i is written to queue i mod
8, so the eight records at the head of the stream are the eight queue heads and
each queue needs only its normal read port. Every entry carries its channel, a
marker flag, a same-stamp flag and a successor flag (stamp one above the entry
before it). Base and start records are written as marker entries, which keep
the low bits of the kind in the channel field and the base payload with its
bit 63, so that they change the release state in stream order. Each cycle the
release unit pops a marker at the head or releases the group at the head: the
head entry and every following entry with the same-stamp flag, up to 8, never
across a marker. A marker takes one cycle and one entry. A start record that
reaches the head while the port waits at an earlier start record stays there
until that start's ``ev_start`` has been taken, so every start record waits
for its own ``ev_start``. The head bank is held
one-hot, and a bank takes part in the group when its queue is not empty, which
the round-robin order makes the same as the entry count reaching it.

A port in replay is either unaligned to the cluster's cycle zero (the free
state) or aligned to it (wait and timed). It starts free, so the levels
recorded before the cluster's ``ev_start`` are applied as soon as they are
unpacked. Once aligned, it waits for ``ev_start`` and then releases by stamp.

.. list-table::
   :header-rows: 1

   * - State
     - Entered at
     - Release
   * - free
     - the start of replay, or a base record with bit 63 set
     - the head group every cycle
   * - wait
     - a start record, or a base record with bit 63 clear in the free state
     - the head group with stamp 0 or 1, at the edge that samples
       ``ev_start``
   * - timed
     - ``ev_start`` in the wait state, or a marker that aligns the port after
       an ``ev_start`` that it remembered
     - the head group whose stamp equals the count at which the cluster will
       sample it, or at once if that stamp has passed

A base record with bit 63 clear in the wait or timed state only sets the
stamp, as after a reset of the log half. A stream that begins with such a base
record was recorded after the cluster's cycle zero, so its first records wait
for ``ev_start`` and then leave on their stamps. A base record with bit 63 set
(the recorded port was reset) returns the port to the free state until the
next start record.

A group chosen in cycle t is loaded into the output registers at edge t+1 and
sampled by the cluster at t+2, so the release unit compares against the count
plus 2. The due flag of the next head is registered. It comes from a compare
of the head stamp when the head stays, from the successor flag when an
on-time group has just left, and from a compare of the written stamp when the
head is written in that cycle. Behind a marker, or behind a group that leaves
at ``ev_start``, it comes from a compare of every bank's head stamp with 0, 1
and 2. Behind a marker that leaves the port timed without ``ev_start``, a head
already in the queues is compared one cycle later. ``ev_start`` only selects
between prepared flags and enables the release in the wait state. A head whose
stamp has passed is found one cycle later and released with ``sts_late``, and
a head with the successor flag behind a late group is late as well and leaves
in the next cycle. Records stamped 0 are
released one cycle after the edge that samples ``ev_start``, because that edge
cannot be known in advance, and set ``sts_late``.

``ev_start`` arrives 500 ps into the port cycle, so it only enables the
output registers and selects between prepared results. The release unit
registers its head bank and entry count, and each queue its read pointer, entry
count and head flags, both as they are with a release at ``ev_start`` and
without one. The registered ``ev_start`` picks one of the two in the next cycle.
In every state but the wait state both are equal.

An ``ev_start`` that comes outside the wait state is remembered until the next
marker that aligns the port, and that marker then goes straight to the timed
state. Stamps then count from the remembered ``ev_start``, so a stream whose
first base record reaches the head after ``ev_start`` is still released by
stamp. In the timed state the records ahead of that marker are released at
once with ``sts_late``. A base record with bit 63 set keeps the remembered
``ev_start``.

Resets and status
-----------------

``rst_port_n`` reaches only the two-flop reset synchronizer ``u_reset_sync``.
The throttle register, ``rp_push``, ``rp_irq`` and ``rp_pins`` therefore take
their reset values at the third ``clk_port`` edge after ``rst_port_n`` falls,
and the cluster samples them from the fourth. The release unit loads
``rp_data`` only when it releases a record in replay, so ``rp_data`` holds its
value in record mode, in a reset and after a replay ends. ``rp_irq`` and
``rp_pins`` hold their values outside a reset. ``lg_rst_n`` gates the inbound storage
writes and the outbound read register.

Handshake
~~~~~~~~~

``wl_port_control`` runs the port half of the reset handshake of the
interface document, once for both buffers. The log half's ready passes
``u_log_ready_sync`` and a third flop (``log_seen``), which is the port's view
of it. The synchronizer output shows a fall one cycle before the view does, so
``lg_port_ready`` falls at the same edge as the view and the port never runs
on a view that has already fallen. None of the three flops is reset by
``rst_port_n``, and neither are the buffer pointers.

.. list-table::
   :header-rows: 1

   * - Step
     - Condition
   * - lower ``lg_port_ready``
     - first cycle of the synchronized port reset, or the view falls
   * - clear both pointers
     - ``lg_port_ready`` low and the view low, in reset or not
   * - raise ``lg_port_ready``
     - out of reset, outbound write and inbound read pointers zero, ready
       low for ``READY_LOW_CYCLES`` (32) cycles
   * - run
     - ready high for 32 cycles and the view high

One counter holds the cycles since ready last changed, so the same 32-cycle
hold applies before ready rises and before the port runs. While the port does
not run, the pointer synchronizers are held at zero, neither pointer moves,
the queues, encoder and packer are held empty, and ``throttle`` is high. A
word that the packer offers in the cycle in which the port stops is not
written.

After a port reset longer than the link's hold, the link is ready again first.
The port has then cleared its pointers during the reset, raises ready 32
cycles after the reset ends and runs 32 cycles later, so ``throttle`` stays
high for about 70 port cycles after ``rst_port_n`` rises.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect in the partition
   * - ``rst_port_n``
     - count (which then has no origin), tag, mode (idle), sticky status and
       handshake reset; queues, encoder, packer and replay state held empty;
       throttle high
   * - log half not ready
     - ready lowered, same holding as above; ``sts_lost`` set if the mode was
       record or replay
   * - ready again in record mode
     - base, interrupt and pin records written at the current count
   * - ``ev_start``
     - count cleared, and it has an origin from then on
   * - mode changed
     - ``sts_late`` and ``sts_lost`` cleared one cycle after the new mode is
       taken, flags of that cycle included; a setting sent again with the
       same mode clears nothing
   * - record to replay
     - replay takes the storage once the staging queues, encoder, packer and
       outbound buffer are empty

A base record written while the count has no origin carries bit 63 of its
payload set. In replay such a record returns the release unit to the free
state.

Note that a port reset clears ``sts_lost`` with the rest of the partition, so
the events that it loses are not flagged by the port. ``wl_apb_regs`` sets the
port's bit in ``LOST`` instead (see the top design).

Timing structure
----------------

The partition meets the 1.0 GHz port clock at the slow corner only with the
structures below, so keep them when you change the RTL. ABC maps for the depth
of the deepest cone and then recovers area on every other path up to that
depth, and it takes every input as arriving at the clock edge. One deep cone
therefore slows the whole partition, and a late input that ends up deep in a
cone misses its budget. Selects of late signals are written as AND-OR,
because Yosys turns a ``?:`` between two operators with a shared input into one
operator behind a mux. A net that must stay a net, such as the decoded read
select or the release enable, carries the ``keep`` attribute, which ABC treats
as a boundary.

.. list-table::
   :header-rows: 1

   * - Path
     - Structure
   * - unpacker step, window to window
     - bytes decoded as a word is loaded, with flags for a record there that
       ends in its word or crosses into the next, one-hot position, lengths
       and ends, words loaded on gated clocks
   * - encoder pick to record bytes
     - delta stage, differences of both pair orders formed in parallel, order
       decided at the pick, field sizes registered
   * - packer accept and header offsets
     - accept from the fill and the registered pair length, offsets set
       before the word shift
   * - release group to ``rp_data``
     - one-hot head bank, group formed per bank from the queues' own flags,
       group size and next head taken from the group's last bank
   * - ``ev_start``
     - clock enables of the output registers, and a select between results
       registered both ways (release head bank and count, queue read side),
       the encoder reading the queue heads without that select
   * - pops into the queues and the throttle
     - both outcomes formed first, the pop as the last select
   * - staging write data
     - selected by ``replay_on`` of the previous cycle, from a flop
   * - run flag
     - loaded from the next values of its terms
   * - ``cfg_mode``
     - sampled behind the enable mux alone, and compared with the old mode one
       cycle later
   * - ``lg_ob_raddr`` to ``lg_ob_rdata``
     - address decoded to a one-hot select at the pins, kept as a net, AND-OR
       read
   * - ``lg_ob_wptr_gray``, ``lg_ib_rptr_gray``, ``lg_port_ready``,
       ``sts_late``, ``sts_lost``
     - launch flops hold the inverted value, so the scan flop's QN output
       drives the pin, and the three flags have their own launch flops
