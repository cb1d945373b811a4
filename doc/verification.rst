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
every run that ``designs/wl_top.json`` lists, with ``+period_ns=1.111`` as
sign-off adds it. It prints one verdict line per run and the ``FIGURE`` lines,
and fails if any run fails. To repeat one run::

   build/bench/sim/obj/Vwl_top_tb +test=reset_log +period_ns=1.111

A run passes when its last line is ``BENCH PASS``. Each error prints a line
with ``ERROR``; the run then ends with ``BENCH FAIL`` and the first error. A
watchdog ends every run at 60 us. All nine runs take about 14 s on the RTL.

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
       in ps, 5 expected ``LATE``, 6 image words), value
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
by other means (below).

The model takes the pad rule as "a pad after 8 idle encoder cycles". The exact
last cycle depends on the pipeline, so the generator refuses an idle gap of 7
to 9 cycles; port 6 of ``record_all_channels`` has gaps of 6 and 10. It also paces each port so that no throttle threshold can be
reached: a channel pushes again only 4 cycles after the encoder could take its
previous record, unless that record was taken in its own cycle. A vector run
whose port sees ``throttle`` anyway lets its events slip, prints so, and then
fails on the words.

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
than 512 port cycles older than the reset. A stop in mid-traffic must keep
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

Two runs also replay the trace that they have just recorded. The cluster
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
* Throttle: high from the seventh cycle of a port's own reset, in the first
  cycle after it, and during a log reset from 20 log cycles after it begins.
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
       alone and from ports 4 and 5 together, idle ports, pads, record stop
     - every word against the model, records against the events,
       ``TRACE_COUNT``, ``LATE``, ``LOST``, ``STATUS``
   * - ``axi_apb``
     - every register (reset values, fields, read-only and unmapped
       addresses, unaligned address), then ``record_backpressure`` with
       ready at 55%, responses at 40% and one ``SLVERR``
     - register values and responses; words against the model; ``STATUS``
       AXI error set, then cleared by a new mode; replay of the recording
       under the same back-pressure
   * - ``replay``
     - image ``replay_sparse_behind_burst``: port 0 bursts 100 cycles, port 1
       is sparse and placed 64 cycles late in the image, port 2 the R7 case,
       port 3 a base record that moves the count back; then a recording of
       one push a cycle on port 0 (1,200 cycles) and port 5 (600), replayed
     - every release against the model, ``LATE`` = port 3, replay done;
       every burst push released on its stamp
   * - ``replay_dvfs``
     - image ``replay_dvfs_all_ports``: all eight ports busy at unequal loads,
       port periods 1.0 to 4.0 ns, each stream ending with a base record 40
       cycles back
     - every release on its cycle or in its late window, ``LATE`` = all
   * - ``workload``
     - port 0 pushes FIFO 0 for 1,200 cycles; then every channel of every
       port changes each cycle, obeying throttle; stop in mid-traffic
     - both figures; no throttle in the burst; the ideal-encoder bound;
       every event up to the stop in trace memory
   * - ``reset_port``
     - ``rst_port3_n`` for 12 cycles in mid-traffic, port 3 at 4 ns and
       ports 1, 4, 6 at 1.3, 1.7, 2.2 ns
     - ``throttle`` high from 3 cycles into the reset, in the first cycle
       after it and until the port runs; port 3 loses only what it held and
       writes a base record with bit 63 set, then a start record at a new
       ``ev_start`` 100 cycles later; other ports lose nothing; ``LOST``
   * - ``reset_log``
     - ``rst_log_n`` in mid-burst (6 or more beats left), ready at 70%,
       ports 2, 4, 6, 7 at 1.5, 2.5, 1.2, 4.0 ns; then a replay with
       ``rst_log_n`` while read data is outstanding
     - bursts completed, the trace resumes where it was written up to,
       responses accepted in the first cycle after the reset; every port
       loses only what it held; read data drained
   * - ``reset_tb``
     - ``rst_tb_n`` from port-0 cycle 236 to 505, port starts staggered by
       6 ns; every port also pushes FIFOs 0, 1 and 4 at cycle 255 and FIFO 4
       at 256 of every period
     - sync kinds and timebase values by the windows above; nothing lost;
       sync records behind every event of their stamp; ``STATUS`` valid bit;
       replay of the recording, every event on its stamp
   * - ``reset_apb``
     - ``rst_apb_n`` for 3 cycles in mid-traffic, ``CTRL`` read in the first
       cycle after it
     - registers back to zero, recording stopped (prefix rule), AXI
       protocol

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

Assumptions
-----------

The interface leaves these points open; the bench takes the reading below.

* ``ev_start`` sets the count to zero in every mode. Each run pulses it once
  before recording starts, so that the count has an origin and no sync record
  falls due before the start record.
* The trace images start each port with a base record whose bit 63 is set (no
  ``ev_start`` before recording), so one ``ev_start`` aligns replay. A base
  with bit 63 clear ahead of the first start record would need a second
  ``ev_start``, which no image holds.
* The cluster needs no sign that replay is ready for ``ev_start``; the bench
  waits 1 us after writing ``CTRL``.
* Every read/write register resets to zero.
* After a log reset, the drain continues at the first address it has not
  written, so the trace holds no hole and overwrites nothing.
* Events sampled before recording stops are recorded.

Status
------

On the current RTL eight runs pass; ``workload`` gives 1,000 events and 2,000
words per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause
   * - ``replay``
     - fails
     - The replay of a burst of one push a cycle falls behind after about
       150 cycles and then releases every second cycle, late. In 300 cycles
       of port 0 the link writes 89 words into the inbound buffer, 0.3 words
       a port cycle, where the burst needs 0.67.

Two faults that earlier RTL showed are covered by the runs named: a port held
in reset longer than the link's low phase never ran again (``reset_port``),
and a sync record overtook an event of its own stamp queued behind the record
taken with it (``reset_tb``).

With all runs passing on the previous RTL, sign-off's mutants check caught 20
of 30 mutants over all modules (the bar is 26) and passed the control draw.
The survivors sit mostly in the unpacker and release of single ports, in the
merge's second pick, and in bits of long counters that no short run reaches.
