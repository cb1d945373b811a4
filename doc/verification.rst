Verification
============

The top-level testbench ``wl_top_tb`` drives ``wl_top`` (instance ``dut``)
from its ports alone and checks it against ``doc/interface.rst`` and the
reference model ``model/wl_model.py``. It instantiates the design once,
overrides no parameter and reads nothing inside it. The model and the bench
were written from the interface, not from the RTL.

Running the bench
-----------------

``make sim`` builds the bench with Verilator (``--binary --timing``) and runs
every run that ``designs/wl_top.json`` lists and the runs of the replay,
drain and register rules that ``mk/sim.mk`` lists, with ``+period_ns=1.111``
as sign-off adds it, and then the runs of the log's unit bench (Log unit
bench). It prints one verdict line per run and the ``FIGURE`` lines,
and fails if any run fails. To repeat one run::

   build/bench/sim/obj/Vwl_top_tb +test=reset_log +period_ns=1.111

A run passes when its last line is ``BENCH PASS``. Each error prints a line
with ``ERROR``; the run then ends with ``BENCH FAIL`` and the first error. A
watchdog ends every run at 60 us, or later where a run raises it
(``replay_long_burst`` to twice its burst plus 20 us). Sign-off's twelve runs took about 58 s in
the CI rehearsal of 2d3ea13. The replays that ``reset_apb`` gained since add
2 us of simulated time and 1 to 2 s on a loaded machine.
The 34 runs of the top-level bench took 368 s on a loaded machine (make
sim on the RTL of this freeze), 102 s of it in ``replay_long_burst`` and
21 s in ``replay_full_rate``.

Your own runs use the simulation models in ``tb/models/`` for
``fakeram_256x128`` (a write replaces the word) and ``ICGx1_ASAP7_75t_R``.
Sign-off brings its own.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/wl_top_tb.sv``
     - clocks, resets, the runs, the stream checks
   * - ``tb/wl_tb_cluster.sv``
     - cluster model, one per port: drives ``ev_*``, obeys ``throttle``,
       logs every event the port samples, checks ``rp_*`` in replay
   * - ``tb/wl_tb_axi_memory.sv``
     - trace memory: AXI4 slave with bursts, random ready, error responses
       and protocol checks; never reset
   * - ``tb/wl_tb_apb.sv``
     - APB master; checks ``pslverr``, wait states and read data
   * - ``tb/wl_tb_mesh.sv``
     - drives ``mesh_in`` every ``clk_mesh`` cycle, checks ``mesh_out``
   * - ``tb/wl_tb_timebase.sv``
     - replica of the timebase count, for the sync record checks
   * - ``tb/wl_tb_pkg.sv``
     - shared state, the word decoder and the record scoreboard

Every check waits until the resets have been released and four ``clk_apb``
cycles have passed, because a gate-level run starts from random states. The
trace memory asserts no ready or response before then.

Reference model and vectors
---------------------------

``model/wl_model.py`` (standard library only) turns the events of one port
into records and records into 128-bit words, and words back into records and
into the port cycle at which replay releases each of them. Run it alone for
its self-test (round trips, delta sizes, order across the 48-bit wrap, the
late rule).

``model/gen_cases.py`` writes the vectors in ``tests/cases/`` and
``--check`` compares them with the committed files (``make cases-check``).
Each file holds one 160-bit entry per line, read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - Type
     - Fields
   * - 01 parameter
     - port, key (1 interrupt level, 2 pin level, 3 end cycle, 4 port period
       in ps, 5 expected ``LATE``, 6 image words, 7 wait before ``ev_start``
       in ns), value
   * - 02 event
     - port, channel, cycle after ``ev_start``, value
   * - 03 word
     - port, byte mask, expected word
   * - 04 image
     - trace word, in memory order
   * - 05 release
     - port, channel, late flag, cycle (all ones before the start record),
       latest cycle of a late release, value
   * - FF
     - end

The model cannot predict a sync payload (the timebase) or the base payload at
record start (the count when the mode arrives), so their bytes are masked in
the expected words, as are the bytes after a pad record. The bench checks them
by other means (below). The model applies the pad rule given under Readings
of the interface.

The generator paces each port so that no throttle threshold can be reached: a
channel pushes again only 4 cycles after the encoder could take its previous
record, unless that record was taken in its own cycle. A vector run whose port
sees ``throttle`` anyway lets its events slip, prints so, and then fails on the
words.

Each replay image places the start record of every port at a different byte
of its word. Level changes that the cluster made before its cycle zero stand
between the base and the start record, with no pad among them, so that the
unpacker meets a start record at 11 of the 15 stream bytes. Port p's start
record is at stream byte (4p + 2) mod 15 in ``replay_sparse_behind_burst``
(port 3 aside) and at (4p + 5) mod 15 in ``replay_dvfs_all_ports``.

Checks
------

Record streams
~~~~~~~~~~~~~~

The trace memory collects every written word with all 16 strobes set, sorted
by the header's port index in arrival order; filler words must be all zero
behind their header. Two checks use these lists.

* Word for word: each port's words equal the model's, except for masked
  bytes, and their number is exact.
* Records: the bench decodes each port's words (header offsets, record
  lengths, smallest delta size, base payload bits 62 to 48 zero) and compares
  the records with the events that the cluster model saw the port sample, in
  order, with stamp and value. The stream must open with a base record whose
  bit 63 is clear and whose stamp lies between the count when recording was
  requested and the count at ``ev_start``, then interrupt and pin records with
  the levels at that stamp, then the start record. Sync records must follow
  every 256 cycles, each behind all events of its stamp.

The cluster model numbers the time between two ``ev_start`` pulses as an
epoch and stamps each event within it; a start record in the stream moves to
the next epoch.

Each kind-8 sync record must carry a timebase that the replica held within
12 ``clk_tb`` cycles before the port edge of its stamp, so a torn value
fails. A sync record stamped from 24 ns after ``rst_tb_n`` falls to 16 ns
after it rises must be kind 9; one stamped outside the reset and more than
256 ns after it must be kind 8.

After a reset, a base record may follow a gap in the stream. Pushes of its
stamp may come next, then the interrupt and pin records with the levels at
that stamp, and every event after it must be present. Bit 63 of the base must
be set after a port reset and clear after a log reset. With bit 63 set the
count has no origin, so the first event record after the base gives the
offset between the port's stamps and the bench's count, and every record up to
the next start record must keep that offset. The events lost are those between
the last record before the gap and the base record; none of them may be more
than 512 port cycles older than the reset. A cluster that ignores
``throttle`` may lose events inside the window of its overrun, and ``LOST``
then shows that port. A stop in mid-traffic must keep
every event sampled before the stop began and no record stamped more than 64
cycles after it took effect.

``TRACE_COUNT`` must equal the bytes written, fillers included.

Replay
~~~~~~

At every port edge after ``ev_start`` the cluster model compares ``rp_push``,
each pushed ``rp_data`` lane, ``rp_irq`` and ``rp_pins`` with the model's
releases for that cycle. A lane without a push must hold its value, and
``rp_push`` must stay zero outside replay. The levels at the ``ev_start`` edge
must be those of the records ahead of the start record. A late record may
appear from the last release on time to 32 cycles after it. The memory model
checks that exactly ``REPLAY_LEN`` bytes are read, in order from
``TRACE_BASE``.

Three runs also replay the trace that they have just recorded. The cluster
model then expects every event it saw sampled in record on its own stamp. Its
first ``ev_start`` gives the count the origin it had when recording started,
so that the interrupt and pin records at the base's stamp are released on
time, and its second one is the cycle zero of the recording.

Interfaces
~~~~~~~~~~

* AXI: size 5, INCR, at most 16 beats, no 512-byte crossing, aligned, inside
  the trace region, each burst where the last one ended (after a log reset,
  where the last written beat ended), ``wlast`` on the last beat only, and
  valid and payload held until ready.
* APB: ``pslverr`` as expected, 4 wait states for a ``CTRL`` write and none
  otherwise, zero read data with an error.
* Mesh: ``mesh_out`` at each ``clk_mesh`` edge equals ``mesh_in`` sampled two
  edges earlier.
* Throttle: high during a port's own reset from the edge that
  "Wavellite-NIR specification" gives in "What a reset of one domain loses"
  (``reset_port`` checks it from there, and the cluster model from the
  seventh edge in every run), in the first cycle after the reset, and during
  a log reset from 20 log cycles after it begins.
* Throttle: the cluster model runs an ideal encoder (one record a cycle,
  oldest first, no latency). If it ever holds more than ``STAGE_DEPTH`` + 1
  (queue and capture register) events of one channel, the throttle came too
  late to protect the queue.

Runs
----

Port clocks run at 1.000 ns unless the table says otherwise; ``clk_log`` at
``+period_ns``, ``clk_tb`` 4 ns, ``clk_mesh`` 1 ns, ``clk_apb`` 10 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks, and against what
   * - ``record``
     - ``record_all_channels``: every channel in one cycle, edge payloads,
       pushes before the syncs at 256 and 512, single words from port 4
       alone and from ports 4 and 5 together, idle ports, idle gaps of 6, 7,
       8 and 10 cycles on port 6, record stop
     - every word against the model, records against the events,
       ``TRACE_COUNT``, ``LATE``, ``LOST``, ``STATUS``
   * - ``axi_apb``
     - every register (reset values, fields, read-only and unmapped
       addresses, unaligned address), then ``record_backpressure`` with
       ready at 55%, responses at 40% and one ``SLVERR``; trace region and
       ``REPLAY_LEN`` rewritten while recording
     - register values and responses; words against the model; the
       recording and its flush stay in the region taken with ``CTRL``;
       ``STATUS`` AXI error set, then cleared by a new mode; replay of the
       recording under the same back-pressure
   * - ``replay``
     - image ``replay_sparse_behind_burst``: port 0 bursts 100 cycles, port 1
       is sparse and placed 64 cycles late in the image, port 2 the R7 case,
       port 3 a base record that moves the count back, start records at
       seven word bytes; then a recording of one push a cycle on port 0
       (1,200 cycles) and port 5 (600) at a new ``TRACE_BASE``, and one push
       at cycle 512 on every other port (a two-byte delta), with port 2
       changing every channel in one cycle every 23 cycles from cycle 520
       and pushing FIFO 0 on the next stamp, replayed
     - every release against the model, ``LATE`` = port 3, replay done;
       ``TRACE_COUNT`` of the new recording; every burst push released on
       its stamp
   * - ``replay_dvfs``
     - image ``replay_dvfs_all_ports``: all eight ports busy at unequal loads,
       port periods 1.0 to 4.0 ns, start records at eight word bytes, each
       stream ending with a base record 40 cycles back
     - every release on its cycle or in its late window, ``LATE`` = all
   * - ``workload``
     - port 0 pushes FIFO 0 for 1,200 cycles; then every channel of every
       port changes each cycle, obeying throttle; ``ev_start`` on every port
       with every channel queued; stop in mid-traffic
     - both figures; no throttle in the burst; the ideal-encoder bound;
       each start record behind every record of the old count; every event
       up to the stop in trace memory; ``TRACE_COUNT`` after the region wraps
   * - ``reset_port``
     - ``rst_port3_n`` for 12 cycles in mid-traffic, port 3 at 4 ns and
       ports 1, 4, 6 at 1.3, 1.7, 2.2 ns
     - ``throttle`` high through the reset from the edge under Checks, in
       the first cycle after it and until the port runs; port 3 loses only
       what it held and writes a base record with bit 63 set, then a start
       record at a new ``ev_start`` 100 cycles later; other ports lose
       nothing; every bit of ``LOST`` set
   * - ``reset_log``
     - ``rst_log_n`` in mid-burst (6 or more beats left), ready at 70%,
       ports 2, 4, 6, 7 at 1.5, 2.5, 1.2, 4.0 ns; then a replay with
       ``rst_log_n`` while read data is outstanding
     - bursts completed, the trace resumes where it was written up to,
       responses accepted in the first cycle after the reset; every port
       loses only what it held; ``LOST`` all ones after each reset and zero
       after idle is written; ``TRACE_COUNT``; read data drained
   * - ``reset_tb``
     - ``rst_tb_n`` from port-0 cycle 236 to 505, port starts staggered by
       6 ns; every port also pushes FIFOs 0, 1 and 4 at cycle 255 and FIFO 4
       at 256 of every period
     - sync kinds and timebase values by the windows above; nothing lost;
       sync records behind every event of their stamp; ``STATUS`` valid bit;
       replay of the recording, every event on its stamp
   * - ``reset_apb``
     - ``rst_apb_n`` for 3 cycles in mid-traffic, ``CTRL`` read in the first
       cycle after it; then a replay of the recording with one read beat
       answered with ``SLVERR``, and three replays of constructed traces,
       the first two stopped by ``rst_apb_n`` (Runs and checks for mutants)
     - registers back to zero, recording stopped (prefix rule), AXI
       protocol; each replay against its plan
   * - ``replay_unpack``, ``record_stop``
     - see the runs for mutants under Status
     - see there
   * - ``replay_cut_stream`` and the runs below
     - see Runs for the replay, drain and register rules
     - see there

Runs for the replay, drain and register rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these runs failed on the RTL before the rule that it checks was met
in the design. ``make sim`` and CI run them beside the eleven runs above
and ``replay_segments`` (Runs and checks for mutants), which fill sign-off's
bench of at most twelve runs, so its mutant and coverage figures do not
count these runs. The replay plan of the first two reads the
trace back from trace memory and splits it into records by each word
header's offset, so that every ``rp_*`` change must be the next recorded
record of its channel on its stamp.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks, and against what
   * - ``replay_cut_stream``
     - a constructed trace cut inside a record, a second one in which port
       7's stream is cut on the word behind a push at stream byte 3 whose
       paired sync record runs into that word, then a recording cut by
       resets of ports 2 and 5 and a 50-cycle log reset, replayed
     - the whole prefix records (the push at byte 3 among them), then
       nothing until the new stream's base or start record, then the new
       stream; no release that was not recorded
   * - ``replay_read_error``
     - one read beat about a third into the trace answered with ``SLVERR``,
       a second ``ev_start`` on every port
     - no release out of place (a port may drop records up to its next base
       or start record), replay done, every byte read, the AXI error bit
   * - ``replay_stop_writes``
     - idle written 0.6, 1.4 and about 1.9 us into three replays of one
       recording
     - no AXI write after idle, the recording unchanged in trace memory
   * - ``replay_after_stop``
     - replay, idle in mid-replay, record in another region, replay that
     - the second replay exact
   * - ``drain_busy``
     - 24 short recordings, port clocks 1.0 to 4.0 ns, ``STATUS`` polled
       from the end of the idle write
     - no beat written after ``STATUS`` shows the drain idle,
       ``TRACE_COUNT`` then equal to the bytes written
   * - ``reset_log_short``
     - ``rst_log_n`` low for 3 ``clk_log`` cycles inside one ``clk_apb``
       cycle, in a recording and in a replay, with no ``CTRL`` write
     - the log rate (at least 1,950 words per 1,000 cycles), no filler in
       the recording, the replay finishes
   * - ``record_region_held``
     - new ``TRACE_BASE`` and ``TRACE_SIZE`` written in mid-recording, then
       a 60-cycle log reset, then record written again
     - every beat in the region taken when the recording started
   * - ``replay_empty_segment``
     - constructed streams with a start record that has nothing behind it,
       ``ev_start`` at R, R+100 and R+300 (or R+500 with a sync record in
       the empty segment)
     - each start record waits for its own ``ev_start``
   * - ``replay_start_behind``
     - pushes at stamps 1 to 20 and 39, a start record 40 cycles after the
       first, then pushes at 1, 2, 3, an interrupt change at 4 and a push at
       10
     - stamp s sampled at the second ``ev_start`` plus s
   * - ``replay_lookahead``
     - port 0 at 1.0 GHz pushes a FIFO record every cycle for 3,000 cycles,
       port 1 at 250 MHz changes all eight channels in two cycles every 60
       to 120 cycles; replayed with the recorded distances between the
       clusters' cycle zeros
     - every record on its stamp, ``LATE`` zero
   * - ``replay_burst_groups``
     - ports 0 and 5: every channel at four successive stamps every 32 to 34
       cycles at 1.0 GHz, recorded and replayed
     - the whole group on its stamp
   * - ``replay_after_stamp_zero``
     - base of count 0, start, levels stamped 0, then pushes at 2 and 3
     - the records behind the stamp-0 group on their stamps
   * - ``reset_port_release``
     - ports 0 and 5 release a push every cycle when their port reset falls
     - ``rp_push`` low and ``rp_irq`` and ``rp_pins`` zero from the same
       edge, ``rp_data`` held
   * - ``release_hold``
     - record mode with traffic, a log reset during a burst of one release a
       cycle, idle written during such a burst
     - ``rp_data``, ``rp_irq`` and ``rp_pins`` change only with a release
   * - ``replay_log_rate``
     - eight ports at 1.0 GHz push each FIFO with probability 0.1 and change
       each level with probability 0.02 a cycle for 3 us (seed 30101, about
       5,500 words at 2,000 words per 1,000 log cycles), then the recording
       is replayed 2 us after the ``CTRL`` write with the recorded distances
       between the clusters' cycle zeros. ``+seed=`` and ``+rounds=`` add
       recordings in further regions.
     - every record on its stamp, ``LATE`` zero
   * - ``replay_busy_link``
     - port 0 pushes FIFO 0 every cycle beside ports 1 to 4 at FIFO 0.05 and
       levels 0.03 to 0.05 a cycle for 3 us (seed 1), recorded and replayed
       as in ``replay_log_rate``. Then image ``replay_full_rate_stream``, in
       which port 0 pushes every cycle for 600 cycles and the other seven
       ports every fourth cycle.
     - every record on its stamp, ``LATE`` zero
   * - ``replay_paced_bursts``
     - images ``replay_paced_bursts_32`` to ``_34``, in which port 0 changes
       every channel at four successive stamps in 42 bursts 32, 33 or 34
       cycles apart from stamp 3. The bursts pass five sync records, and
       ports 2 and 5 are sparse.
     - every group on its stamp, ``LATE`` zero
   * - ``replay_paced_bursts_long``
     - image ``replay_paced_bursts_32_long``, the same stream with 250 bursts
       32 cycles apart and no break, up to stamp 7,974. Each of the 31 sync
       records after stamp 0 follows a pins record, and these pins records
       start at every one of the 15 stream bytes of a word at least twice.
       Three of the pairs (stamps 256, 4,096 and 7,936) end on the last byte
       of the unpacker's window.
     - every group on its stamp, ``LATE`` zero
   * - ``replay_after_apb_reset``
     - two constructed traces in which every port repeats a base record with
       bit 63 set, a push and an interrupt change. Seventeen replays
       alternate between the traces, the first 16 ended by ``rst_apb_n`` low for 2 to
       6 ``clk_apb`` cycles 120 to 380 ns after the ``CTRL`` write and the
       last by idle. Between replays one cycle of ``clk_log`` and of every
       port clock is stretched, so that each reset meets other clock phases.
     - each replay from its ``CTRL`` write against its own trace, so no
       record of the trace before the reset may be released
   * - ``replay_full_rate``
     - eight ports at 1.0 GHz push each FIFO with probability 0.15 and change
       each level with probability 0.03 a cycle, paced by their throttles,
       for 6 us (seed 40101), with a second cycle zero 1.8 us in; replayed
       with the first ``ev_start`` on every port 3.6 us after the ``CTRL``
       write, so that every queue is full, and the later ones at the
       recorded counts
     - every record on its stamp with its value, ``LATE`` zero, replay done.
       This run passes on the RTL before the queues' bank order as well: its
       links ask in only about a third of the cycles, so their heads never
       fall into step. ``log_heads_in_step`` checks that case directly.
   * - ``replay_long_burst``
     - port 0 at 1.0 GHz pushes FIFO 0 in every cycle for 40 us after one
       ``ev_start``, the other clusters idle; recorded and replayed with the
       recorded clocks (``+burst_ns=`` sets the length). The run prints the
       stamps of the sync records that cannot pair with the push ahead of
       them (every 768 stamps from 768).
     - every record on its stamp, counted apart from the cluster checks,
       ``LATE`` zero, no throttle during the burst
   * - ``replay_sync_behind_fifo``
     - image ``replay_sync_behind_fifo``: port 0 pushes FIFO 0 at every stamp
       from 1 to 10,240, with a pin change instead at stamps 40, 80, 120, 160
       and 200 of every 256, so that each of the 40 sync records follows a
       push that starts at word byte 12; ports 2 and 5 sparse
     - every record on its stamp, ``LATE`` zero

The hold of ``cfg_mode`` around the update toggles is covered by the proof
that ``make check-mode-hold`` runs on ``wl_apb_regs`` for every APB
sequence, ready input and reset, not by a run (Own checks).

Log unit bench
~~~~~~~~~~~~~~

The replay queues of ``wl_log`` are also checked on their own, because in
the top-level testbench a link asks only while its port has room, so the
links never all ask in every cycle with the queues full.
``tb/wl_log_rate_tb.sv`` drives ``wl_log`` with the bank and
clock-gate models in ``tb/models/``, with ``scan_en`` low and
``replay_active`` high after a reset of four cycles. It models the
distributor on the ``dist_*`` ports, which offers a new beat only once
both words of the last one are acknowledged, and eight links that raise
``queue_read``. Each word carries its port in header bits 6..4 and a
sequence number of its port. Every word acknowledged to a link must arrive
at ``queue_data`` three cycles after its acknowledge, as the next word of
that port. ``make sim`` builds the bench in
``build/bench/log_rate/``. To repeat one run::

   build/bench/log_rate/obj/Vwl_log_rate_tb +test=log_heads_in_step

The two rate runs first fill every queue to 256 words with beats in the
order in which the merge grants eight busy ports at the log's full rate: beat
k carries ports 2k mod 8 and 2k + 1 mod 8. The measured phase then lasts
3,000 cycles, in which every link asks in every cycle and the distributor
offers beats in the same order. ``log_held_second_word`` offers its own beats
with no link asking, and then lets every link read its queue empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks, and against what
   * - ``log_heads_in_step``
     - after the fill, link p reads 9 - p words one at a time, and each word
       is written back by a beat of its own before the next read, so that
       every queue is full with the head of port p at slot 9 - p
     - the links read and the distributor delivers at least 1,950 words per
       1,000 cycles in the measured phase (top, Replay rate); every word in
       order and intact; every acknowledged word arrives
   * - ``log_heads_together``
     - the measured phase right after the fill, with every head at slot 0 as
       at the start of a replay
     - the same
   * - ``log_held_second_word``
     - for each bank b from 0 to 7, single words move the tails of ports
       b + 3, b + 2, b + 1 and b (mod 8) to slots in bank b. Two beats then
       follow in successive cycles, the first with the first two ports and
       the second with the last two, so that the second word of the first
       beat goes to the deferred slot and meets the second beat in bank b.
     - the first beat taken whole in one cycle, the first word of the second
       beat in the next cycle and its second word exactly one cycle later
       (top, Replay); every word in order and intact at ``queue_data``; no
       assertion of ``wl_log``

Each run prints these figures, prefixed with its name:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``_read_words_per_kcycle``
     - words acknowledged to all links, per 1,000 cycles
   * - ``_dist_words_per_kcycle``
     - distributor words acknowledged, per 1,000 cycles
   * - ``_dist_waits``
     - cycles in which a distributor word was offered and not taken
   * - ``_least_link_words``
     - words read by the slowest link
   * - ``_words_checked``
     - words compared at ``queue_data`` in the whole run
   * - ``_held_words``
     - banks at which the second word of the second beat waited exactly one
       cycle (``log_held_second_word`` only, 8 in a pass)

The read rate counts the words that the links take out of the full queues
as well, so the distributor's rate is the one that shows whether the log
keeps up. ``+rate_floor=`` sets the required rate and ``+corrupt_word=N``
inverts bit 100 of round-robin word N (counted from 0), so that you can
see either check fail. An assertion in ``wl_log`` stops the run with a Verilator
``%Error`` and a nonzero exit code, which ``make sim`` counts as a failure.

With the queues' bank order both runs pass (the unit bench built on the RTL of this
freeze). With the plain stripe of the freeze of 516d060 (slot s of port p in
bank (s + p) mod 8), ``log_heads_in_step`` fails, because the heads stay in
two banks and the queues stay full:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``log_heads_in_step``, plain stripe
     - ``log_heads_in_step``, bank order
     - ``log_heads_together``, either
   * - read words per 1,000 cycles
     - 1,158
     - 2,680
     - 2,682
   * - distributor words per 1,000 cycles
     - 1,140
     - 1,998
     - 1,999
   * - distributor waits
     - 1,290
     - 3
     - 1
   * - least link words
     - 434
     - 1,005
     - 1,005

The runs place the heads by slot, so they do not cover the worst start for
the bank order itself. A probe outside these runs put every head in one bank
under the bank order (links reading 9, 8, 10, 12, 14, 15, 13 and 11 words
before the measured phase). It did not lock, but over the 3,000 cycles the
distributor delivered 1,870 words per 1,000 cycles, below 1,950, with 194
waits that stopped once the queues had emptied, at about cycle 2,200. This
start is not a run of the bench, and whether a replay can reach it is not
known.

``log_held_second_word`` answers top mutant 29 of c0161b7 (bit 7 of
``word0_bank & word1_bank_alone`` stuck at 0 in ``dist_clash``), built by
hand into a copy of ``wl_log`` outside the repository. At bank 7 the mutant
takes the second word of the second beat together with the first, so both
words need the deferred slot in the same cycle and the assertion
``!(defer0 && defer1)`` stops the run::

  %Error: wl_log.sv:380: Assertion failed in wl_log_rate_tb.dut: 'assert' failed.

Built with ``--no-assert``, the same copy fails on the bench's own checks,
because the first word of that beat is never written::

  ERROR bank 7: port 7 word taken in cycle 264, the first word of its beat in 264, expected one cycle later
  ERROR port 0 word 18: got 00000000000000000000000000000000, expected 00000012ffffffed1fe68f025a009000

Banks 0 to 6 behave alike with and without the mutant, and both rate runs
pass with it.

Figures
~~~~~~~

``FIGURE port_events_per_kcycle`` counts the pushes that port 0 made in cycles
100 to 1,100 of its burst. The cluster model pushes every cycle unless it
samples ``throttle`` high, so 1,000 means no cycle was lost.

``FIGURE log_words_per_kcycle`` counts the words that reach trace memory in
2,000 ``clk_log`` cycles, 600 cycles after the sustained phase begins, and
scales them to 1,000 cycles. Every port then offers far more than the log
takes, the trace memory accepts a beat every cycle, and the 32 KB log cannot
absorb a difference for long, so in steady state the rate of words written to
trace memory equals the rate written into the log. The record check afterwards
proves that every one of these words belongs to its port's stream.

Review findings and contract cases
----------------------------------

.. list-table::
   :header-rows: 1

   * - Finding or case
     - Run
   * - R1 sync takes the encoder's slot
     - ``workload`` (burst of 1,200 cycles, never throttled, figure 1,000),
       ``replay`` (the same burst replayed)
   * - R2 throttle too late for ``STAGE_DEPTH`` 4
     - ``workload`` (every channel every cycle, ideal-encoder bound, nothing
       lost)
   * - R3 forced sync breaks stamp order
     - ``record`` (pushes at 253 to 257), ``reset_tb`` (a FIFO queued at the
       sync stamp), model self-test (48-bit wrap)
   * - R4 partial words hold records back
     - ``record`` (pads, stop), ``replay``, ``replay_dvfs``, the replays of
       recordings in ``axi_apb`` and ``reset_tb``
   * - R5 reset of one domain alone
     - ``reset_port``, ``reset_log``, ``reset_tb``, ``reset_apb``
   * - R6 one-word port read twice
     - ``record`` (ports 4 and 5)
   * - R7 replay queues block one another
     - ``replay`` (port 2)
   * - 1 per-port replay queues
     - ``replay`` (port 1 behind port 0), ``replay_dvfs``
   * - 2 levels at record start
     - every record run (base, interrupt and pin records at start and after
       each reset)
   * - 3 ``ev_start``
     - every run (start record, stamps from zero, replay waits for it)
   * - 4 base record
     - ``reset_port``, ``reset_log`` (base after the gap); ``replay`` port 3
   * - 5 AXI across a log reset
     - ``reset_log`` (write and read side, memory not reset)
   * - 6 torn timebase
     - ``reset_tb``

Readings of the interface
-------------------------

The interface leaves the points below open. The bench checks the reading
given here.

Pad rule
~~~~~~~~

A port counts the cycles in which its packer takes no record, sync records
included. A record taken after 8 or more such cycles starts behind a pad
record, and a record taken after 7 joins the open word. Without a backlog
every record reaches the packer a fixed number of cycles after its event, so
an event whose stamp is 9 or more above the previous record's starts behind a
pad, and one whose stamp is 8 above does not. When recording stops, the last
word of every port is closed with a pad behind the last record that the port
sampled. The bytes behind a pad are not compared, because the interface only
says that they are ignored (the RTL writes zeros).

Registers
~~~~~~~~~

The bench expects these values after ``rst_apb_n`` and before any write.

.. list-table::
   :header-rows: 1

   * - Register
     - Value
   * - ``CTRL``, ``LATE``, ``LOST``, ``TRACE_COUNT``
     - 0
   * - ``TRACE_BASE_LO``, ``TRACE_BASE_HI``, ``TRACE_SIZE``, ``REPLAY_LEN``
     - 0
   * - ``STATUS``
     - 0x3FF once every half and the timebase are ready (bits 12 to 10
       clear)

``LOST`` bit i is set when port i is reset while ``CTRL`` holds record,
whether or not it lost an event, and every bit is set by ``rst_log_n`` during
a recording or a replay. The bits stay set until a ``CTRL`` write of another
mode.

Trace region
~~~~~~~~~~~~

* The drain takes ``TRACE_BASE``, ``TRACE_SIZE`` and ``REPLAY_LEN`` with a
  ``CTRL`` write of record or replay, and at no other time. Values written
  during a recording move neither its bursts nor the flush after the stop.
* A new recording writes its first burst at ``TRACE_BASE``, and every later
  burst starts where the one before it ended, wrapping at ``TRACE_SIZE``.
  ``TRACE_COUNT`` restarts at zero.
* After ``rst_log_n`` the recording resumes at the beat behind the last one
  written with data. The beats of bursts that were finished with ``WSTRB``
  all zero are written again, so the region holds no hole and nothing is
  overwritten. ``TRACE_COUNT`` runs on.
* ``TRACE_COUNT`` equals the bytes that reached trace memory with their
  strobes set, fillers included.

Other readings
~~~~~~~~~~~~~~

* ``ev_start`` sets the count to zero in every mode. Each run pulses it once
  before recording starts, so that the count has an origin and no sync record
  falls due before the start record.
* The trace images start each port with a base record whose bit 63 is set (no
  ``ev_start`` before recording), so one ``ev_start`` aligns replay. A base
  with bit 63 clear ahead of the first start record would need a second
  ``ev_start``, which no image holds.
* The cluster needs no sign that replay is ready for ``ev_start``. The bench
  waits 1 us after writing ``CTRL``, or the time that the image gives
  (parameter key 7).
* Events sampled before recording stops are recorded.

Status
------

On the RTL of the freeze of c0161b7 every run of ``make sim`` passes, and
sign-off's bench, coverage and mutants checks pass on the top in the CI
rehearsal of c0161b7: coverage 99.8% of lines and 99.3% of branches, and the
mutants check catches 26 of the 30 mutants drawn over all modules (the bar
is 26) and 14 of the 20 in control logic (the bar is 14). Its survivors are
mutants 5, 17, 28 and 29 of the whole draw and 91, 93, 95, 97, 100 and 109
of the control logic. Mutant 29 (the log's held second word) and mutant
109 (a cut behind an unpacker pair) now fail ``log_held_second_word`` and
``replay_cut_stream`` (Runs and checks for mutants), which are not among
sign-off's twelve runs, so sign-off still counts them. The others are argued
under Survivors. The partition's own mutants check has not been
drawn on this freeze. The paragraphs below are of earlier freezes.

Earlier, every run passed as well. ``workload`` gives 1,000 events and
2,000 words per 1,000 cycles. Sign-off's bench, coverage and mutants checks
pass on the RTL of the freeze at 516d060 with the twelve runs of
``designs/wl_top.json`` (CI rehearsal of 2d3ea13), and coverage reads 99.8%
of lines and 99.3% of branches. For the top, the
mutants check catches 26 of the 30 mutants drawn over all modules (the bar
is 26) and 15 of the 20 drawn in control logic (the bar is 14). The runs
``replay_segments`` and ``reset_apb`` were extended for two survivors of the
check at 19fb68d (26 and 16), the ``marker_next_early`` term of the release
unit stuck at 0 in port 0 and the inverted ``straddles`` term of the
unpacker in port 4 (Runs and checks for mutants), and sign-off's check now
catches both. Its survivors in 2d3ea13 are mutants 3, 5, 17 and 29 of the
whole draw and 91, 93, 95, 96 and 98 of the control logic. ``reset_apb`` has
since been extended for mutant 96 and fails with it in a mutant bench built from
that draw (Runs and checks for mutants). The CI rehearsal of 4a42ad2, with
that run, catches 26 of 30 and 16 of 20, mutant 96 among them. No check
against the interface can tell the other eight from the RTL (Survivors). The partition's mutants check,
which draws its own mutants inside ``wl_port``, catches 26 of 30 (the bar is 26)
and 18 of 20 in partition sign-off run 12 on the freeze of 39ccbde
(partition run 8). The draw of partition sign-off run 13 leaves the same
six survivors: the inbound buffer's ``pointer_clear`` stuck at 1 in
``empty_cycles``, an inverted ``successor_next`` term of staging queue 4,
bit 100 of the unpacker's second word, bit 0 of the encoder's
``whole_words`` stuck at 1, and in control logic bit 2 of the unpacker's
``length`` decode at stream byte 7 in ``step_pair`` and an inverted term of
the staging queue's ``accept``. The runs ``replay`` and ``record_stop`` were
extended for the second and the last (Runs and checks for mutants). Each of
them fails with its mutant in the mutant bench built from the draw of
partition sign-off run 13, and every run of ``designs/wl_port.json`` passes
there with no mutant selected. The other four stay (Survivors). Partition
sign-off run 14, the mutants check alone at 0221122, catches 27 of 30 (one
more proved equivalent) and 19 of 20 with the extended runs; its survivors
are mutants 6, 29 and 30 of the whole draw and 99 of the control logic. On
the freeze of 516d060 the partition's mutants check alone (at b1ff89c, whose
RTL is that of 516d060) catches 28 of 30 (two more proved equivalent) and 19
of 20. Its survivors are mutants 6 and 26 of the whole draw and 99 of the
control logic, each argued under Survivors.

Runs and checks for mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs, two checks, three further steps and the extended ``record_stop``,
``replay``, ``reset_apb`` and ``replay_cut_stream`` runs answer mutants that
the runs above left alive. ``log_held_second_word`` of the log's unit bench
answers one more (Log unit bench).

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks, and against what
   * - ``replay_unpack``
     - image ``replay_unpack_positions``: ahead of the start record, every
       port starts a record of each length (6, 7, 9, 10, 11 and 13 bytes, a
       base record among the 9-byte ones) at each of the 15 stream bytes and
       follows it once with an event record and once with a sync record of
       each delta size; then a short aligned tail
     - every record ahead of the start record released in stream order by
       cycle zero, every later one on its cycle, against the model
   * - ``record_stop``
     - three recordings in turn, each with a record every third cycle on
       every port (FIFO pushes and interrupt changes alternately), stopped at
       a different phase. Then a fourth, in which the cluster of port 2
       ignores ``throttle`` and changes every channel in every cycle for 40
       cycles.
     - records against the events, the stop rule, the pad check below,
       ``TRACE_COUNT``. In the fourth recording ``LOST`` must show port 2
       alone, and every record of port 2 must be an event that it sampled,
       in stamp order. Events of the 40 cycles may be missing, because the
       interface leaves open which events an overflow loses, but at least
       one must be. This answers the inverted pop term of the staging
       queue's ``accept`` (partition mutant 102), which writes a full queue
       over its head, so a newer event leaves ahead of older ones.
   * - ``replay`` (its recording)
     - from cycle 520 of the recording, port 2 changes every channel in one
       cycle every 23 cycles and pushes FIFO 0 on the next stamp. Each group
       and the push behind it fill nine replay entries, so the groups start
       at every staging queue in turn.
     - every event released on its stamp in the replay of the recording.
       This answers the inverted ``successor_next`` term of staging queue 4
       (partition mutant 22), which releases the push behind a group of
       eight that starts at that queue a cycle late.
   * - ``replay_segments``
     - image ``replay_segments``: 15 segments on each of the 8 ports, with
       distances from 36 to 49 port cycles in steps of one. Each segment
       opens with one or two records stamped 1 (2 in the last five segments
       of the odd ports) and a record a cycle later, and its last record
       falls 1 to 5 cycles ahead of the next ``ev_start``. The middle five
       segments close with three groups of every channel. Then image
       ``replay_start_banks``: 9 segments of 40 cycles on each port, with
       events at stamps 1, 2, one between 3 and 32, and 39.
     - every release on its cycle after its own ``ev_start``, against the
       model. In sign-off's mutants check of 19fb68d the first image answers
       bit 7 of the bank clash of the two words of a read beat in the log and
       the inverted ``marker_next_valid`` term of the release unit.
   * - ``reset_apb`` (its last three replays)
     - two constructed traces of one base and one interrupt record a word,
       250 words on the even ports in the first and on the odd ports in the
       second, replayed in turn, the first two replays stopped by
       ``rst_apb_n`` 250 and 267 ns after the ``CTRL`` write
     - each replay against its own trace from its ``CTRL`` write. This
       answers ``replay`` stuck at 1 in the ``hold_keep`` term of the link
       of port 6 (top mutant 96 in 2d3ea13), described below.

The prefixes of ``replay_unpack_positions`` put 2- and 4-byte deltas in
front of sync records and leave out the pads of long gaps. A recording never
writes that, because it writes a sync record every 256 cycles and a pad after
8 idle ones, but the record format allows it and replay must unpack it like
any other stream. The image holds about 4,400 words, so the bench gives it a
128 KB trace region and waits 3.5 us before ``ev_start`` (parameter key 7,
in ns) until every prefix is out.

A start record whose segment ends with a record stamped one cycle before the
next ``ev_start`` leaves the release buffer in the cycle before that
``ev_start``, and the due flag of the record stamped 1 behind it then comes
from the bank that follows the start record's bank, a term of its own for each
of the eight banks. In ``replay_segments`` that timing falls on banks 5 and 7
of port 0 only. Every segment of ``replay_start_banks`` has that timing and
five buffer entries (the start record and four events), and the base,
interrupt and pin records put the first start record at bank 3, so the eight
later start records of each port meet the eight banks in turn. The generator
``tests/cases/gen_replay_start_banks.py`` writes the image (``--check``
compares it with the committed file).

``reset_apb`` pulses ``ev_start`` four times while it records and then
replays the recording with one read beat answered with ``SLVERR`` between each
two start records from the second on, checked against the replay plan that
``replay_read_error`` uses. Every port cuts its stream at its first word
behind a beat, drops the record that took bytes of the lost words, and
resumes at its next start record. The bench places each beat where the most
ports not yet covered end their last word ahead of it with a whole event
record, and notes any port that it could not cover. That record is still in
the unpacker when the cut comes and must be released, so a port that drops
it, or that keeps a record cut by the beat, fails. Ahead of the second start
records an unpacker can leave a word before the next one has arrived, so no
beat goes there.

``reset_apb`` then replays two constructed traces in turn, three times, and
pulls ``rst_apb_n`` low 250 and 267 ns after the first two ``CTRL`` writes;
idle stops the third replay. Every word of these traces holds exactly one
base record with bit 63 set and one interrupt record (9 and 6 bytes). In
the first trace the even ports have 250 words each, in the second the odd
ports, and every other port has four. The busy ports' words lie in memory in
runs of two, one beat each, so each of their links reads in most cycles when
the reset comes. A single word that a link keeps from a stopped replay then
makes the port release an interrupt level of the earlier trace in the next
replay, which that replay's plan does not hold. In the mutant bench of the CI
rehearsal of 2d3ea13 this fails with top mutant 96 (``replay`` stuck at 1 in
the ``hold_keep`` term of the link of port 6), with which the link keeps the
words that the log acknowledged in its last cycles of replay and writes them
into the port's inbound buffer when the next replay begins::

  ERROR port 6: rp_irq changed to c206008e at cycle 1146 of replay epoch 0,
  which the trace does not hold there

The rule run ``replay_after_apb_reset``, whose traces need two kept words
for a release, catches that mutant only after its 15th of 16 interruptions.
The three replays add about 2 us of simulated time to ``reset_apb``.

* Before cycle zero the cluster model compares every FIFO push and every
  change of ``rp_irq`` and ``rp_pins`` with the records ahead of the start
  record, in order, and at the ``ev_start`` edge all of them must be out.
  Their cycles are not checked, because an unaligned port releases each
  record as soon as it has unpacked it.
* A record behind a pad must be stamped at least 8 cycles after the record
  ahead of the pad. The pad rule above gives 9, so the check leaves one cycle
  of margin. ``record_stop`` keeps a record in flight at every stop, so a pad
  written before the encoder is empty shows.

Three steps answer the mutants that sign-off draws for the partition, which
act in all eight ports at once, besides the fourth recording of
``record_stop`` and port 2's groups in the recording of ``replay`` (table
above).

* ``replay_unpack``: port 0 walks on to stream byte 4 before its tail, so its
  start record is 1 byte long at byte 4 and the sync record paired with it
  starts at byte 5. The tail's sync payload has nonzero low bytes, so a sync
  delta read with the wrong size gives a wrong stamp to every record behind
  it.
* ``workload``: after the FIFO 0 burst, every other queue gets a burst of
  its own of 200 cycles, one port at a time. Ports 1 to 5 push FIFOs 1 to 5,
  port 6 changes ``ev_irq`` and port 7 changes ``ev_pins`` in every cycle.
  Like the FIFO 0 burst, none of them may see ``throttle`` high, because a
  queue that is written and popped in every cycle stays below the level.
* ``reset_port``: after the stream checks, port 3 (4 ns) is reset with
  ``CTRL`` idle, and a recording is started while it still holds. The port
  takes record mode during its hold, so an ``ev_start`` that it samples then
  cannot be written. ``LOST`` bit 3 must be clear before the pulse, because
  the ``CTRL`` write cleared the reset's loss and nothing was pushed, and set
  once the port runs, because the start was lost to the reset.

Each check was proved on the mutant that it answers, applied by hand to a
copy of the RTL outside the repository. A mutant whose row names a port acts
in that partition only, with the port index taken into the module as a
parameter. The others act in every port, as sign-off applies them. With the
mutant the run named fails, and without it every run passes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports show
     - Failing run
   * - ``wl_port_unpack``, port 3: ``pair_fits[17]`` inverted in the term of
       a 7-byte record at byte 10
     - The unpacker pairs that record with the event record behind it and
       stops, so the records behind it never come out.
     - ``replay_unpack``
   * - ``wl_port_unpack``, port 1: ``crosses`` of window byte 19 inverted
       where ``pair_fits`` reads it
     - A record that ends at byte 19 is paired with an 11- or 13-byte sync
       record that runs past the second word, and the unpacker stops.
     - ``replay_unpack``
   * - ``wl_port_unpack``, port 1: ``!crosses`` inverted at window byte 27
     - The same for a 13-byte FIFO record at byte 14.
     - ``replay_unpack``
   * - ``wl_port_unpack``, port 7: the term sum of ``next_fits`` at byte 4
       inverted after its 6-byte term
     - A record at byte 4 is paired with the event record behind it, and the
       unpacker stops.
     - ``replay_unpack``
   * - ``wl_port_encode``, port 6: ``drained`` without its first five terms
     - At a stop the pad is written while records are still in the encoder,
       so they follow it 3 cycles after the record ahead of it.
     - ``record_stop``, and ``reset_apb`` by chance
   * - ``wl_port_unpack``: bit 5 of stream byte 5 inverted in the
       ``sync_header`` select
     - A sync record at byte 5 that is paired with the record ahead of it
       has its delta read as 4 bytes, so the records behind it are not
       released on their cycles (from the FIFO records at cycle 20).
     - ``replay_unpack``
   * - ``wl_port_throttle``: the pop term of ``queue_over`` stuck at 0, in
       every queue or in queue 6 (interrupts) alone
     - A queue with one entry that is written and popped in the same cycle
       throttles. In every queue the FIFO 0 burst sees ``throttle`` high for
       535 cycles and the figure falls to 571, in queue 6 the interrupt burst
       of port 6 throttles.
     - ``workload``
   * - ``wl_port_capture``: ``start`` stuck at 0 in the ``lost`` term
     - An ``ev_start`` sampled in record mode before the port runs is not
       counted, and ``LOST`` reads 0.
     - ``reset_port``
   * - ``wl_port_release``, port 0: the ``marker_next_early`` term of bank 3
       stuck at 0
     - A record stamped 1 behind a start record at bank 3 that leaves the
       buffer in the cycle before its ``ev_start`` is not due at that
       ``ev_start`` and comes a cycle late.
     - ``replay_segments`` (second image)
   * - ``wl_port_unpack``, port 4: ``straddles`` inverted after the term of
       stream byte 7
     - At a cut the port drops a whole record that ends with its word, or
       releases one that started at byte 7 or below and took bytes of the
       lost words.
     - ``reset_apb``
   * - ``wl_port_unpack``, port 7: ``step_straddles[3]`` stuck at 1 where
       ``straddles`` is formed (top mutant 109 in c0161b7)
     - At a cut the port drops a push at byte 3 that lies wholly in the word
       ahead of the cut, because the sync record paired with it ran into the
       cut word.
     - ``replay_cut_stream`` (second constructed trace)

A stopped unpacker also stalls the other ports, because the distributor waits
for the stopped port's replay queue, so the first error may name another
port.

The second constructed trace of ``replay_cut_stream`` holds port 7 alone: a
base record, two changes of each level and 42 pushes, which put the push of
the pair at stream byte 3 of word 30. Its sync record (10 bytes) starts at
byte 13 and would end at byte 7 of word 31, but word 31 opens the new
stream with a base record at byte 0, so its header offset disagrees and the
unpacker cuts there. The pushes ahead fill the replay buffer before
``ev_start``, so word 31 is in the unpacker's window when the pair is
stepped, and the cut meets the push in the first stage. The push lies wholly in word 30 and must be released on its
stamp. The bench checks the byte position as it builds the trace, and the
trace adds about 2.5 us of simulated time to the run. With top mutant 109
the push is dropped::

  ERROR port 7: FIFO 3 not released by cycle 461 of replay epoch 1 (next 7007030000000003 at stamp 460 of replay epoch 1)

``replay_cut_stream`` without that trace, ``replay_segments`` and
``reset_apb`` pass with this mutant.

Neither ``replay_cut_stream`` nor the log's unit bench is among sign-off's
twelve runs, so sign-off's mutants check still counts top mutants 29 and 109
as alive.

Survivors
~~~~~~~~~

No check against the interface can tell the survivors below from the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``wl_port_unpack``, port 1: ``length[0][6]`` stuck at 0 in the
       ``pair_end`` term of a 3-byte second record
     - The loop that forms ``pair_end`` has one AND for each length of the
       sync record, and this one is for a 3-byte sync record behind a 6-byte
       record at byte 0. A sync record always has an 8-byte payload, so it is
       never shorter than 10 bytes.
   * - ``wl_port_encode``, port 7: ``older()`` of channel 1 against the base
       source reads bit 6 as zero
     - A channel record can be older than a waiting base record only if the
       port still holds records of the last recording when a new one starts.
       The port then writes them ahead of the new base record, which no
       stream may do, so the interface gives no result to check. The top
       design document (Settings and status) starts a recording only once the
       drain is idle. After a reset the queues are empty when the base is
       requested.
   * - ``wl_merge``: ``two_below`` of position 11 at level 3 loses its
       pair term
     - The term counts a request at positions 0 to 2 (ports at or above the
       round-robin start) under one at position 11 (port 3, below the start).
       The start mask is a thermometer, so both are never present.
   * - ``wl_port_encode``, port 7: bit 50 of the first ``sync_value`` entry
       loaded in every cycle
     - The entry then holds bit 50 of the timebase at the pick instead of at
       the sync stamp. The two differ only if that bit changes in the few
       cycles between, and it first changes 2^50 ``clk_tb`` cycles (52 days)
       after ``rst_tb_n``.
   * - ``wl_apb_regs``: the ``wait_count == 3'd0`` term of
       ``log_rise_merged`` stuck at 1 (two mutants, one for each cell of the
       term)
     - Every ready rise seen during a ``CTRL`` write is then merged into the
       write's own toggle, as "Wavellite-NIR interface" (Registers) words it,
       where the RTL also toggles for a rise seen in wait states 2 to 4
       (log domain) or 3 and 4 (ports). A domain leaves reset 16 log cycles
       (17.8 ns) or 32 port cycles before its ready rises, and
       ``wl_apb_regs`` sees a rise two ``clk_apb`` edges late, so a domain
       whose rise is seen by wait state 4 was out of reset when the write's
       toggle (wait state 1 for the log, 2 for the ports) reached it, and it
       took the new mode from that toggle. The extra toggle sends the same
       mode again. Only a second reset of that domain that swallows the
       write's toggle tells the two apart. Its ready then falls, and the
       rise after it, seen after the write, sends the mode about 30 ns later
       than the RTL does, a delay that the interface leaves open.
   * - ``wl_port_unpack``: bit 100 of the second word stuck at 0 where
       ``stream`` is formed
     - The bit is window byte 27. A record select starts at byte 14 at the
       latest and ends at byte 26. Only a sync record at window byte 23 to 27
       reads byte 27 for its header or delta, and such a record, at least 10
       bytes long, ends past the 30-byte window, so it is never paired and
       is unpacked on its own once the window has moved on. This was argued
       on the unpacker before the freeze of 39ccbde and not checked again on
       its new field decode.
   * - ``wl_port_encode``: bit 0 of ``whole_words`` stuck at 1
     - The throttle counts one packer word more than the packer holds, so it
       rises one word earlier when the outbound buffer is nearly full. No
       event is lost either way, and the interface gives no buffer level for
       ``throttle`` to check against.
   * - ``wl_port_unpack``: ``length[7][2]`` (bit 100 of ``length``) stuck
       at 0 in the ``next_fits`` term of ``step_pair`` (partition mutant 99)
     - The term pairs a 2-byte record at stream byte 7 with a sync record
       at byte 9. No record is 2 bytes long: every record with a delta
       carries a payload of 4 or 8 bytes, so it is at least 6 bytes long,
       and base, start and pad records have no delta.
   * - ``wl_port_unpack``: ``sync_at`` of window byte 26 inverted in the
       ``pair_last`` term (partition mutant 26 on the freeze of 516d060)
     - The term marks a sync record at byte 11 of the second word that ends
       exactly on the window's last byte, which takes a record of 4 bytes.
       No header decodes to 4 bytes, whatever its kind: a record is one
       header byte, 0, 1, 2 or 4 delta bytes and 0, 4 or 8 payload bytes.
       The term is zero with or without the inversion.
   * - ``wl_port_ibuf``: ``pointer_clear`` stuck at 1 where it clears
       ``empty_cycles`` (partition mutant 6)
     - The port then discards inbound words outside replay until a reset of
       either side, which would drop the first words of a later replay if
       they reached the port before it takes replay. They never do: the log
       domain takes the mode 10 ns before the ports, and its first word
       needs about 20 ns to the link's write and two port cycles of pointer
       synchronizer, while an idle port takes replay 3 to 4 of its cycles
       after its update toggle (at most 16 ns at 250 MHz). A probe on the RTL,
       outside the repository, measured one and two port cycles to spare
       for the 4 ns port of ``replay_dvfs`` in a replay after reset and in
       a second one after 200 ns of idle.
   * - ``wl_port_unpack``, port 0: ``second_agrees[6]`` stuck at 0 (top
       mutant 91 in 2d3ea13, 93 in c0161b7)
     - The flag feeds only the last-byte terms of window byte 21, a record
       at byte 6 of the second word that ends on the window's last byte and
       so is 9 bytes long. A sync record is 10, 11 or 13 bytes long (a
       delta of 1, 2 or 4 bytes and an 8-byte payload), so the term of the
       pair behind an event is zero. Since c0161b7 the flag also lets a
       sync record lead a 9-byte event record (no delta, 8-byte payload)
       there. With the flag stuck the sync record takes a step of its own
       and the event follows in the next step, with the same stamp and
       payload, so only the unpacker's step count changes. A case that shows
       it needs a stream at one record a cycle in which this placement
       recurs about 32 times, and port 0 of sign-off's runs has none.
   * - ``wl_port_unpack``, port 4: ``event_at`` of window byte 6 stuck at 1
       (top mutant 91 in c0161b7)
     - The flag is read only for the record behind a sync record at the
       step's position. That record starts at least 10 bytes behind it,
       at window byte 10 or later, so the flag of byte 6 is never read.
   * - ``wl_port_unpack``, port 0: the ``!u1_valid`` term of ``room`` stuck
       at 0 (top mutant 29 in 2d3ea13, 28 in c0161b7)
     - The unpacker then steps only while the second stage can move or the
       first stage's last record made no entry. The two differ when the first
       stage ran empty because no word was there, and the second stage then
       waits for a full replay buffer. The RTL steps the next record into the
       first stage as soon as a word arrives, the mutant only once the buffer
       has room, so one record enters the buffer a cycle later. The next wait
       with a word at the unpacker fills both stages again. By the derivation
       under Replay path in "Wavellite-NIR partition", the last record of a
       burst of 8 x ``STAGE_DEPTH`` records is in the buffer 2 cycles before
       its group is chosen when bursts are 32 cycles apart, the least that the
       throttle allows, and the mutant takes one of them. Closer bursts cannot
       be replayed by the RTL either, because the buffer takes one record a
       cycle. Bursts 31 cycles apart, in an image written outside the
       repository, fall behind on the RTL from the fourth burst (pins 2 cycles
       late at cycle 99). With the mutant every run passes, and so does an
       image outside the repository in which all eight ports open with a
       burst, so that port 0 fills slowly.

Two faults that earlier RTL showed are covered by the runs named: a port held
in reset longer than the link's low phase never ran again (``reset_port``),
and a sync record overtook an event of its own stamp queued behind the record
taken with it (``reset_tb``). The replay of a burst of one push a cycle fell
behind on earlier RTL, because the link moved only 0.3 words a port cycle
into the inbound buffer where the burst needs 0.67 (``replay``).
