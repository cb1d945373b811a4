Wavellite-NIR interface
=======================

Wavellite-NIR records, for each of eight CPU clusters, the inputs that a
deterministic replay cannot reproduce: six crossing-FIFO pushes, the
interrupt vector and 32 pins. This page gives every port, record format and
register of the two levels, ``wl_top`` and the hardened partition
``wl_port``, fully enough to verify the design from it. Widths are in bits,
times in port or log cycles.

Clocks and resets
-----------------

All clocks are asynchronous to one another.

.. list-table::
   :header-rows: 1

   * - Clock port
     - Period
     - Domain
   * - ``clk_log``
     - 1.111 ns
     - top logic, log banks, AXI master, each partition's log slice
   * - ``clk_port0`` .. ``clk_port7`` (``clk_port`` in ``wl_port``)
     - 1.000 ns or longer (DVFS)
     - partition i
   * - ``clk_tb``
     - 4.000 ns
     - system timebase
   * - ``clk_mesh``
     - 1.000 ns
     - mesh pass-through
   * - ``clk_apb``
     - 10.00 ns
     - APB registers

In the ``shift`` mode every clock port carries one 100 MHz shift clock.

.. list-table::
   :header-rows: 1

   * - Reset port
     - Domain
     - What a reset of this domain alone does
   * - ``rst_log_n``
     - ``clk_log``
     - Empties the log, the links and the log halves of all 16 buffers.
       Words in the log and in flight in the buffers are lost. AXI bursts
       already issued are completed (see AXI4 master).
   * - ``rst_port0_n`` .. ``rst_port7_n`` (``rst_port_n``)
     - ``clk_port<i>``
     - Empties that port's capture stage, queues, packer and both halves of
       its two buffers. Events in them are lost.
   * - ``rst_tb_n``
     - ``clk_tb``
     - Clears the timebase and lowers its valid bit.
   * - ``rst_apb_n``
     - ``clk_apb``
     - Returns every register to its reset value and the mode to idle.

Reset ports are asynchronous and active low. Each reaches only a two-flop
reset synchronizer (``wl_sync``); the flops behind it reset synchronously.
The pass-through has no reset. After any reset the mode of a domain is idle
until ``wl_apb_regs`` sends the setting again.

Top-level ports
---------------

``<i>`` is 0 to 7. Event and replay ports are timed on ``clk_port<i>``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``port<i>_ev_start``
     - in
     - 1
     - The cluster's cycle zero: the port cycle count is zero at the edge
       that samples it high. One cycle wide.
   * - ``port<i>_ev_push``
     - in
     - 6
     - Push into crossing FIFO c in this cycle.
   * - ``port<i>_ev_data``
     - in
     - 384
     - Data of FIFO c in bits 64c+63 .. 64c.
   * - ``port<i>_ev_irq``
     - in
     - 32
     - Interrupt vector (levels).
   * - ``port<i>_ev_pins``
     - in
     - 32
     - Pin inputs (levels).
   * - ``port<i>_throttle``
     - out
     - 1
     - Registered. While the cluster samples it high, it starts no new
       push and changes neither ``ev_irq`` nor ``ev_pins``.
   * - ``port<i>_rp_push``
     - out
     - 6
     - Replay of ``ev_push``: high for one cycle at each released push.
   * - ``port<i>_rp_data``
     - out
     - 384
     - Replay of ``ev_data``, valid with ``rp_push``; holds otherwise.
   * - ``port<i>_rp_irq``
     - out
     - 32
     - Replay of ``ev_irq`` (levels).
   * - ``port<i>_rp_pins``
     - out
     - 32
     - Replay of ``ev_pins`` (levels).
   * - ``mesh_in``
     - in
     - 576
     - Mesh link from the west cache cluster, ``clk_mesh``.
   * - ``mesh_out``
     - out
     - 576
     - ``mesh_in`` delayed by exactly two ``clk_mesh`` cycles.
   * - ``axi_*``
     - both
     -
     - AXI4 master, 256-bit data, ``clk_log`` (table below).
   * - ``apb_*``
     - both
     -
     - APB slave, 32-bit, ``clk_apb`` (table below).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - Chains 4i .. 4i+3 run through partition i; 32 is ``clk_log``,
       33 ``clk_mesh``, 34 ``clk_tb`` and 35 ``clk_apb`` of the top.

AXI4 master
~~~~~~~~~~~

The master uses one transaction ID, so the ID signals are left to the
interconnect. ``axi_awsize`` and ``axi_arsize`` are always 5 (32 bytes) and
``axi_awburst`` and ``axi_arburst`` always INCR.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``axi_awaddr``, ``axi_araddr``
     - out
     - 40
   * - ``axi_awlen``, ``axi_arlen``
     - out
     - 8
   * - ``axi_awsize``, ``axi_arsize``
     - out
     - 3
   * - ``axi_awburst``, ``axi_arburst``
     - out
     - 2
   * - ``axi_awvalid``, ``axi_arvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``, ``axi_rready``
     - out
     - 1
   * - ``axi_awready``, ``axi_arready``, ``axi_wready``, ``axi_bvalid``, ``axi_rvalid``, ``axi_rlast``
     - in
     - 1
   * - ``axi_wdata``
     - out
     - 256
   * - ``axi_wstrb``
     - out
     - 32
   * - ``axi_bresp``, ``axi_rresp``
     - in
     - 2
   * - ``axi_rdata``
     - in
     - 256

Bursts are at most 16 beats and never cross a 512-byte boundary. A beat
carries two log words, the earlier one in bits 127..0. The trace region is
``TRACE_BASE`` to ``TRACE_BASE + TRACE_SIZE``, used circularly.

APB slave
~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite`` (1 each), ``apb_paddr`` (12),
``apb_pwdata`` (32) in; ``apb_prdata`` (32), ``apb_pready``,
``apb_pslverr`` (1 each) out.

Record format
-------------

A port turns events into records and packs records into 128-bit words.

Record header byte:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3..0
     - kind
     - 0 to 5 FIFO channel, 6 interrupt vector, 7 pins, 8 sync with a valid
       timebase, 9 sync with an invalid timebase, 10 base, 11 start, 15 pad
   * - 5..4
     - delta size
     - 0: 1 byte, 1: 2 bytes, 2: 4 bytes, 3: no delta
   * - 7..6
     - payload size
     - 0: none, 1: 4 bytes, 2: 8 bytes

The header is followed by the delta and then the payload, each least
significant byte first. A record is 1 to 13 bytes long.

.. list-table::
   :header-rows: 1

   * - Kind
     - Delta
     - Payload
     - Released in replay as
   * - FIFO channel c (0..5)
     - 1, 2 or 4 bytes
     - 8 bytes: the pushed data
     - ``rp_push[c]`` for one cycle with ``rp_data`` lane c
   * - interrupt vector (6)
     - 1, 2 or 4 bytes
     - 4 bytes: the whole new vector
     - ``rp_irq`` takes the value
   * - pins (7)
     - 1, 2 or 4 bytes
     - 4 bytes: the whole new pin value
     - ``rp_pins`` takes the value
   * - sync (8, 9)
     - 1, 2 or 4 bytes
     - 8 bytes: the 64-bit timebase (binary)
     - nothing
   * - base (10)
     - none
     - 8 bytes: bits 47..0 the port count, bit 63 set while the count has
       no origin (after a port reset, until ``ev_start``), other bits zero
     - nothing; sets the stamp
   * - start (11)
     - none
     - none
     - nothing; its stamp is 0
   * - pad (15)
     - none
     - none; the rest of the word is ignored
     - nothing

Stamps
~~~~~~

The port cycle count is 48 bits and wraps. It is zero at the edge that
samples ``ev_start`` high and counts one per ``clk_port`` edge. An event
sampled at the edge numbered n has the stamp n. The delta of a record is its
stamp less the stamp of the record before it in the port's stream, modulo
2^48, in the smallest of 1, 2 or 4 bytes that holds it.

Records leave a port oldest stamp first. Records with equal stamps leave in
channel order 0 to 7, then the sync record. The sync record falls due at every
stamp whose low 8 bits are zero while the port records.

A port starts a stream with a base record and, at the base's stamp, an
interrupt record and a pin record that carry the current levels whether or not
they changed. Records of that stamp keep the tie order, so a push sampled in
the same cycle comes between the base and those two. The port does so when
recording starts, and again each time its queues leave their held-empty state
after a reset of either side, so that only the lost events are missing from
replay. When the cluster samples ``ev_start`` high while recording, the port
writes a start record, and the count restarts at zero. The tie order of all
kinds is base, start, channels 0 to 7, sync.

The cluster starts no push and changes neither ``ev_irq`` nor ``ev_pins`` at
the edge that samples ``ev_start``. Replay cannot know that edge a cycle
ahead, so a record stamped 0 is released one cycle late and sets ``sts_late``.
A sync record never sets ``sts_late``.

Words
~~~~~

Byte 0 of a word is its header; bytes 1 to 15 carry the stream. Byte k is in
bits 8k+7 .. 8k. Records run across word boundaries.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 3..0
     - Byte offset (1 to 15) of the first record that starts in this word,
       0 if none does
   * - 6..4
     - Port index
   * - 7
     - In trace memory, 1 for a filler word (header 0x80, the rest zero),
       which the drain drops in replay. On a word that the drain sends to a
       port in replay, 1 when words were lost ahead of it (a read beat with
       an error response), so the port drops the record in progress and
       resumes at a base or start record

A port closes a partial word with a pad record after 8 port cycles without
a new record, and when recording stops, so that no record waits for later
traffic.

Partition ports
---------------

``wl_port`` is hardened once and placed eight times. It has no parameter
override. North-edge (cluster) ports are ``clk_port``, ``rst_port_n``,
``ev_*``, ``throttle`` and ``rp_*`` with the meanings above. South-edge (log)
ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_log``
     - in
     - 1
     -
     - log clock
   * - ``lg_rst_n``
     - in
     - 1
     - ``clk_log``
     - synchronous reset of the log slice, from the link
   * - ``lg_log_ready``
     - in
     - 1
     - ``clk_log``
     - log half ready; synchronized on ``clk_port``
   * - ``lg_port_ready``
     - out
     - 1
     - ``clk_port``
     - port half ready; synchronized by the link
   * - ``lg_ob_wptr_gray``
     - out
     - 4
     - ``clk_port``
     - outbound write pointer, Gray
   * - ``lg_ob_rptr_gray``
     - in
     - 4
     - ``clk_log``
     - outbound read pointer, Gray; synchronized on ``clk_port``
   * - ``lg_ob_rd``
     - in
     - 1
     - ``clk_log``
     - load the read register from entry ``lg_ob_raddr``
   * - ``lg_ob_raddr``
     - in
     - 3
     - ``clk_log``
     - outbound entry to read
   * - ``lg_ob_rdata``
     - out
     - 128
     - ``clk_log``
     - outbound read register
   * - ``lg_ib_we``
     - in
     - 1
     - ``clk_log``
     - write ``lg_ib_wdata`` into inbound entry ``lg_ib_waddr``
   * - ``lg_ib_waddr``
     - in
     - 3
     - ``clk_log``
     - inbound entry to write
   * - ``lg_ib_wdata``
     - in
     - 128
     - ``clk_log``
     - inbound word
   * - ``lg_ib_wptr_gray``
     - in
     - 4
     - ``clk_log``
     - inbound write pointer, Gray; synchronized on ``clk_port``
   * - ``lg_ib_rptr_gray``
     - out
     - 4
     - ``clk_port``
     - inbound read pointer, Gray
   * - ``timebase_gray``
     - in
     - 64
     - ``clk_tb``
     - system timebase, Gray; synchronized on ``clk_port``
   * - ``timebase_valid``
     - in
     - 1
     - ``clk_tb``
     - timebase valid; synchronized on ``clk_port``
   * - ``cfg_port_id``
     - in
     - 3
     - static
     - port index written into word headers (tied at the top)
   * - ``cfg_mode``
     - in
     - 2
     - ``clk_apb``, held
     - 0 idle, 1 record, 2 replay, 3 idle
   * - ``cfg_update``
     - in
     - 1
     - ``clk_apb``
     - toggles after each new ``cfg_mode``; synchronized on ``clk_port``
   * - ``sts_late``
     - out
     - 1
     - ``clk_port``
     - sticky: a record was released after its stamp
   * - ``sts_lost``
     - out
     - 1
     - ``clk_port``
     - sticky: events were lost to a reset or an overflow
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -
     - chains 0 to 2 on ``clk_port``, chain 3 on ``clk_log``

Buffer pointers are 4 bits: three address bits and a wrap bit. A buffer holds
8 words. The outbound storage is written on ``clk_port`` and read into the
read register on ``clk_log``; the inbound storage is written on ``clk_log``
and read on ``clk_port``. Storage is only read under a synchronized pointer.

Reset handshake between the halves
----------------------------------

The port half of a port's two buffers lives in ``wl_port`` on ``clk_port``;
the log half lives in its ``wl_port_link`` on ``clk_log``. Each half drives a
ready flag (``lg_port_ready``, ``lg_log_ready``) and synchronizes the other's.
A half runs once its own ready has been high for the hold time and it sees the
other half's ready high. Every half follows the same rules, which the
buffer model (see Model checking of the buffers and the merge) was checked
against.

- It lowers ready in the first cycle of its own reset, and whenever it sees
  the other half's ready fall, whether or not it was running.
- While it is not running, it holds the synchronizers that receive the other
  half's pointers in reset (output zero), starts no new read or write of
  buffer storage, and the port half keeps its queues and packer empty. A word
  already granted when the log half stops running is still written to the
  log.
- It clears the pointers it drives only while its own ready is low and it
  sees the other half's ready low. The other half is then not running, so a
  pointer jump is never sampled. A pointer that is already zero needs no
  clear. Pointer registers are cleared only this way, never by the domain
  reset, and the synchronizer of the other half's ready is not reset by its
  own domain.
- It raises ready once it is out of reset, its pointers are zero, and it has
  held ready low for at least 32 of its own cycles. The hold covers the other
  half's synchronizer (3 of its cycles), its clear (1 cycle) and 700 ps of
  bus settling: 16.7 ns with a 250 MHz port clock against 35.6 ns for 32
  cycles of ``clk_log``.
- Words that a half writes on a stale high view of the other's ready are
  dropped by the next round's clear and counted in ``sts_lost``.
- The port half raises ``throttle`` in either reset and keeps it high until
  it runs again.

Replay
------

In replay the AXI master reads the trace region, and a distributor sends each
word by its header's port index into that port's replay queue of 256 words,
which is striped over the log's eight banks. Each link moves its port's words into
the inbound buffer. A port unpacks words back to records in stream order,
rebuilds each stamp from the base and the deltas, and releases each record
so that the cluster samples it at the edge whose count equals its stamp. A
record whose stamp the count has passed is released at once and sets
``sts_late``.

A port in replay is in one of two states. It starts unaligned: each record is
released as soon as it is unpacked, which applies the levels recorded before
the cluster's cycle zero. A start record, or a base record whose bit 63 is
clear, aligns it: the port waits for ``ev_start`` and then releases by stamp.
A base record whose bit 63 is set (the recorded port was reset) makes it
unaligned again until the next start record. A base record with bit 63 clear
in an aligned stream only sets the stamp, as after a reset of the log side.

A reset of a port alone clears its count, so the count has no origin until
the cluster asserts ``ev_start`` again. Successive ``ev_start`` pulses are at
least 8 x ``STAGE_DEPTH`` + 4 port cycles apart, because the port holds one
start record at a time.

Registers
---------

The registers live on ``clk_apb``. Every access completes without wait
states, except a write to ``CTRL``, which takes 4 wait states so that one
setting has reached every domain before the next is sent. An address that is
not listed, or a write to a read-only register, answers with ``apb_pslverr``
high and changes nothing; a read then returns zero.

The read/write registers reset to 0. The read-only registers follow the other
domains, and after a reset of every domain they read 0, except the ready and
timebase bits of ``STATUS``, which rise as the domains leave reset. Bits
outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``CTRL``
     - read/write
     - 1..0 mode: 0 idle, 1 record, 2 replay (3 reads back as written and
       acts as idle)
   * - 0x004
     - ``STATUS``
     - read
     - 7..0 port half ready of each port, 8 log half ready, 9 timebase
       valid, 10 drain busy, 11 AXI error (sticky), 12 replay done
   * - 0x008
     - ``LATE``
     - read
     - 7..0 ``sts_late`` of each port
   * - 0x00C
     - ``LOST``
     - read
     - 7..0 ``sts_lost`` of each port
   * - 0x010
     - ``TRACE_BASE_LO``
     - read/write
     - 31..9 address bits 31..9
   * - 0x014
     - ``TRACE_BASE_HI``
     - read/write
     - 7..0 address bits 39..32
   * - 0x018
     - ``TRACE_SIZE``
     - read/write
     - 31..9 region size in bytes, a multiple of 512 (0 means 4 GiB)
   * - 0x01C
     - ``REPLAY_LEN``
     - read/write
     - 31..5 bytes to read in replay, a multiple of 32
   * - 0x020
     - ``TRACE_COUNT``
     - read
     - 31..5 bytes written in the current or last recording

Each setting crosses to its domain as a held value with a toggling update
line, which the domain synchronizes. ``wl_apb_regs`` toggles a domain's update
line after each write of ``CTRL`` and again whenever that domain's ready rises
outside a ``CTRL`` write, so a domain that leaves reset receives the setting
once more. A rise seen during a ``CTRL`` write is carried by the write's own
toggle. Status bits are
synchronized into ``clk_apb``; ``TRACE_COUNT`` crosses as a held value with a
handshake. The sticky bits clear when a domain takes a mode that differs from
its current one, so a setting sent again after a reset keeps them.
