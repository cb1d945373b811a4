Wavellite-NIR top
=================

``wl_top`` joins the eight port partitions to the log. On ``clk_log`` each
port's link moves words out of the partition's outbound buffer, the merge
writes up to two of them a cycle into the eight log banks, and the drain
writes the log to trace memory in 256-bit AXI4 bursts. In replay the drain
reads the trace region, sends every word to its port's queue in the log, and
each link moves its port's words into the partition's inbound buffer. The
timebase, the register block and the mesh pass-through run on their own
clocks. Ports, registers and formats are those of the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``wl_port_link`` (``u_link0`` .. ``u_link7``)
     - ``clk_log``
     - log half of one port's buffers: ready handshake, outbound read
       pointer and requests, inbound write pointer and queue reads,
       ``lg_rst_n``
   * - ``wl_merge``
     - ``clk_log``
     - grants, log space, filler word, multiplexer into the bank write
       registers
   * - ``wl_log``
     - ``clk_log``
     - 8 banks (``wl_log_bank`` around ``fakeram_256x128``), bank write
       registers, bank control, replay queues and pass registers
   * - ``wl_drain``
     - ``clk_log``
     - log-side settings, burst planner, trace position and
       ``TRACE_COUNT``, distributor
   * - ``wl_drain_axi``
     - ``clk_log``
     - AXI4 channels, beat queue, outstanding bursts, completion after a
       log reset
   * - ``wl_timebase``
     - ``clk_tb``
     - 64-bit counter, one Gray launch register and valid bit per partition
   * - ``wl_apb_regs``
     - ``clk_apb``
     - register map, update lines, status synchronizers
   * - ``wl_mesh_pipe``
     - ``clk_mesh``
     - two 576-bit register stages

The top's own logic maps to 22,887 cells (4,524 flops and 16 clock gates)
with ``flow/synth.tcl`` on the ASAP7 SS libraries, with ``wl_port`` and the
banks as black boxes and the registers marked ``keep`` kept apart. The
generic count after ``synth`` is 22,839. The mesh stages take 1,152 of the
flops, the timebase launch registers 520, the beat queue 1,024 and the replay
pass registers 256. The pass registers and the selects in front of the
links' read data account for about 2,900 of the cells.

Record path
-----------

A word is in the partition's outbound storage once the port's write pointer
has moved. Its Gray copy takes 2 to 3 ``clk_log`` cycles through the link's
synchronizer, and the link then registers two requests: at least one word
pending and at least two words pending, both from the read pointer before
any grant of the current cycle. From there the word takes four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - The merge grants up to two ports from the registered requests. At
       the end of the cycle each granted link advances its read pointer and
       its Gray copy, and registers ``lg_ob_rd`` and ``lg_ob_raddr`` with
       the entry before the advance. The merge reserves one log word for
       each grant.
   * - 1
     - The partition loads its read register from ``lg_ob_raddr``.
   * - 2
     - The merge multiplexer puts the first granted word into bank write
       register A and the second into B. ``wl_log`` registers each bank's
       enable, write enable, row and A/B select.
   * - 3
     - The banks write. A drain read decided in this cycle or later sees
       the word.

Word w of the log is in bank w mod 8, row (w / 8) mod 256. The two words
of one cycle are consecutive, so they never share a bank.

Merge arbitration
~~~~~~~~~~~~~~~~~

A port is eligible on its one-word request, or on its two-word request if it
was granted in the previous cycle, because that grant is not yet in the
registered requests. The eligible ports are taken in round-robin order from
the start port, and the first two are granted, the first into slot A (the
earlier log word) and the second into slot B. The start then moves to the
port after the last one granted. When more than two ports are eligible, the
others wait; a port is never granted twice in one cycle, so every port's
words reach the log in the port's order, and a port with words waits for at
most three grant cycles while all eight are eligible.

The merge grants nothing while the log holds 2,044 or more words that the
drain has not read, and nothing in replay. Outside recording (idle, or
replay waiting for the log to empty), when no link has requested for 64
cycles and the log holds an odd number of words, the merge writes a filler
word (header 0x80, the rest zero) behind the last one, so that the drain's
last beat is whole. A word that arrives later is written after the filler
and padded the same way.

Bank conflicts
~~~~~~~~~~~~~~

Each bank does one access a cycle. While recording, the drain reads a pair
of words (banks 2k and 2k+1, one row) in one cycle. If either bank is
written in that cycle, the read waits a cycle; the merge always wins. Once
the drain and the merge both move at one pair a cycle, their distance stays
the same and they do not meet again.

In replay each port's queue of 256 words is striped over the eight banks
(slot s of port p in bank (b + p) mod 8, row 32p + s/8, b being the
(s mod 8)-th term of the bank order 0, 1, 7, 2, 6, 3, 5, 4). The distributor's
writes take their banks first, and the links share the banks that are left
with a rotating priority in each bank (see Replay). The queue's tail and head
pointers and its empty flag clear whenever replay is not active.

Drain
-----

The drain keeps an offset in the trace region and cuts bursts at 512-byte
blocks, so a burst has at most 16 beats and never crosses a block. While
recording, a write burst is issued only when the rest of its block is in the
log. In a flush (idle, or replay waiting), the drain issues whatever whole
pairs the log holds. A burst is issued only after the offset has held for two
cycles, so at most one burst every three cycles; the next burst's ``AWVALID``
is raised while the current burst's beats are still being sent.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - write bursts accepted and waiting for their beats
     - 2
   * - write responses outstanding
     - 8
   * - read bursts outstanding
     - 4
   * - beat queue (256-bit entries)
     - 4

``BREADY`` is always high. The W channel sends the beats of accepted bursts
only, from the head of the beat queue, with ``WSTRB`` all ones. The drain
reads a pair from the log for every beat of an issued burst while the queue
has a free entry, counting the two cycles that a bank read takes, so with a
memory that takes a beat every cycle the drain writes one beat a cycle.

A response other than OKAY on B or R sets the sticky AXI error bit
(``STATUS`` bit 11). It is kept through a log reset and clears when the log
domain takes a mode that differs from the one it took last.

Replay
~~~~~~

When replay is written, the drain waits until no link has requested a word
for 64 cycles, the log is empty and every write burst has its response, then
reads ``REPLAY_LEN`` bytes from
``TRACE_BASE`` in bursts of up to 16 beats, wrapping at ``TRACE_SIZE``. Each
beat is taken into the distributor register once both words of the beat
before it have gone to their banks. A beat that arrives while the
distributor register is full is held in a skid register of one beat, and the
distributor register takes the held beat before any beat from the R channel.
``RREADY`` is driven by a flop and is high while the skid register is empty.
It falls at the clock edge that fills the skid register and rises at the
edge at which the distributor register takes the held beat, so no path leads
from ``RVALID`` to ``RREADY`` within a cycle. A word goes to the queue
of the port in its header (bits 6..4) if that queue has a free entry. Slot s
of port p's queue is in bank (b + p) mod 8, row 32p + s/8, b being the
(s mod 8)-th term of the bank order 0, 1, 7, 2, 6, 3, 5, 4. Every eight
consecutive words of a port are therefore in eight different banks, and
queues whose heads or tails stand at the same slot, as every queue does when
a replay starts, use eight different banks. Both words of a beat for one port are written in
the same cycle when the queue has two free entries. A word whose bank is
taken in that cycle by the other word of its beat, or by the deferred write,
is still taken and goes to the deferred slot register, which writes it in
the next cycle ahead of any other access to that bank. Only a second word
for another port whose bank is that of both the first word and the deferred
write waits a cycle, because the deferred slot holds one word. Filler words,
and both words of a beat with an error response, are dropped. The dropped
words may have belonged to any port, so the drain then sets header bit 7 of
the next word that it sends to each port. A port that receives such a word
drops the record it was completing and resumes at the next base or start
record, so it releases nothing that was not recorded and loses only the
records up to that point, which can be the rest of the trace. Replay done
(``STATUS`` bit 12) is set when every byte has been read and the skid and
distributor registers are empty, whether or not a beat had an error.

Each link asks for a queue word while its inbound entries, its two hold
registers, the words in flight and its pending request add up to fewer than
10. The log acknowledges the request in the same cycle,
from the bank that holds the queue's head slot if the queue holds a word and
that bank is free, or from the distributor if the queue is empty and the
distributor has a word for that port. Such a word passes the bank without
being written. One of two pass registers (one for each word of the
distributor register) holds it until the cycle in which bank read data would
arrive, so words keep their order. In the next cycle a register at each link
takes the word from any of the eight banks or either pass register, and in
the cycle after that the word enters the link's first free hold register.
The link writes the first held word into the inbound entry at its write
pointer whenever the inbound buffer has room, and advances the pointer and
its Gray copy. It drops its held and arriving words when the log leaves
replay or the link stops, so nothing reaches the port after the log domain
has left replay.

Each bank takes one access a cycle. The deferred write and the
distributor's writes go first, and the links share the banks that they leave
free, with a rotating priority in each bank. All of these choices are taken
from flops (queue room and empty flags, the tails' banks, the deferred
write's bank, the words' ports and the links' requests), because the
distributor's acknowledge decides in the same cycle whether the distributor
register takes a beat and whether the skid register loads. The distributor
therefore never waits for a link, and a distributor word waits only while its
queue is full, or for one cycle in the case above. A link that asks without a
break waits at most 18 cycles: at most 7 other links are served first, and
every write moves its port's tail to the next bank, so the distributor writes
one bank in at most (2n + 57) / 8 of any n cycles. ``lg_ib_wdata`` is driven
by the link's first hold register.

Replay rate
~~~~~~~~~~~

A link moves at most one word a ``clk_log`` cycle into its port's inbound
buffer. Its 10 credits (8 inbound entries and 2 hold registers) must cover
the round trip of a word, from the cycle in which the link asks for it until
its inbound entry is free again as seen by the link. With ``T`` the port
period in log cycles (0.9 at 1.0 GHz, 3.6 at 250 MHz) and ``w`` the cycles
that the request waits for its bank:

.. list-table::
   :header-rows: 1

   * - Step
     - Log cycles
   * - request and acknowledge
     - 1 + w
   * - bank read or pass register, read register, hold register
     - 4
   * - inbound write, Gray crossing into the port, move to the second stage
     - 2T to 3T
   * - Gray crossing back
     - 2 to 3
   * - round trip
     - 7 + 2T + w to 8 + 3T + w

With a port that empties the buffer every port cycle, the link therefore
sustains at least the smaller of 1 and 10 / (8 + 3T + w) words a log cycle,
and the port takes 1/T. At 1.0 GHz that is 0.93 without waits. A port at
1.0 GHz that pushes one FIFO record every cycle needs 0.74, which the link
still sustains with an average wait of 2.8 cycles for every word. A wait
costs nothing while the holds are full, because the link writes the inbound
buffer from the holds and asks again behind them. A port never needs more
than 2/3 of a word a port cycle, and at lower port clocks T grows faster
than the need: at 500 MHz (T of 1.8) the link keeps up with an average wait
of 13 cycles.

A request waits for its bank only while the deferred write, the
distributor or another link takes that bank, at most 18 cycles as derived
under Replay. Queues that stand at the same slot use different banks, so
evenly loaded ports, whose heads and tails advance together, ask for
different banks. Heads that do meet in a bank part after their reads,
because the bank order steps by a different distance after every slot (1, 6,
3, 4, 5, 2 and 7 banks, and 4 from the eighth slot to the first). The link
served second therefore does not follow the first into its next bank, and
links that ask in every cycle do not gather in a few banks. Only a head at
the fourth slot and one at the eighth both step by 4, and they part after the
next bank. With every queue full, the heads in step and every link asking in
every cycle, the distributor keeps 1,998 words per 1,000 cycles
(``log_heads_in_step`` of the log's unit bench, see "Verification"). A port's reads and the distributor's writes to its queue
spread over all eight banks. A port at 1.0 GHz that pushes one FIFO record
every cycle uses 1.48 of the 8 bank accesses a cycle, and all links and the
distributor together use at most 4 at the log's full rate of two words a
cycle.

The distributor sustains two words a cycle, one beat, because a word whose
bank is taken is written a cycle later from the deferred slot. It waits only
when both words of a beat are for different ports and their banks and the
deferred write's are one and the same.

Settings and status
-------------------

Settings are held in ``wl_apb_regs``. A ``CTRL`` write takes the new mode in
its first access cycle, toggles the log's update line in the second and the
ports' lines in the third, and completes after 4 wait states, so the log
domain always has a new mode before any port. A domain's line also toggles
when ``wl_apb_regs`` sees that domain's ready rise (``lg_port_ready`` of a
port, the log domain's own ready for the log). A rise seen in a ``CTRL``
write's setup cycle, or in its access before the write toggles that domain's
line, is carried by the write's own toggle. ``cfg_mode`` therefore changes
only on the edge of a toggle or at least two ``clk_apb`` edges (20 ns) after
one, while a 250 MHz port samples it up to 12.5 ns after its toggle and the
value reaches its pins within 0.6 ns.

The log domain takes the mode on every update. It takes ``TRACE_BASE``,
``TRACE_SIZE`` and ``REPLAY_LEN`` only when a recording or a replay starts,
so a recording and a replay stay in the region taken when they started, and
a flush after a stop stays in the region of the recording. A recording starts (the
offset, the trace position and ``TRACE_COUNT`` clear) only when record
follows another mode; the same holds for a replay, whose offset and length
are taken when it becomes active. The mode that the log domain last took is
held through a log reset, so a setting sent again after that reset resumes
the recording or the replay. Start a new recording only while ``STATUS``
shows the drain idle, because the trace position restarts at zero while the
bursts of an unfinished flush still count against it.

Status bits cross into ``clk_apb`` through ``wl_sync``. ``TRACE_COUNT``
crosses with a handshake: the log domain holds a copy and toggles a request,
``wl_apb_regs`` copies the held value when it sees the request change and
returns the request as its acknowledge, and the log domain then holds a new
copy. A read of ``TRACE_COUNT`` is therefore at most a few ``clk_apb``
cycles old.

The drain busy bit (``STATUS`` bit 10) is high while the log holds words or a
burst is owed, while a replay is active and not done, in a flush until no
link has requested for 64 cycles, and until the register block holds the
current ``TRACE_COUNT``. The ports take a new mode after the log domain, and
a 250 MHz port's last word is requested about 30 ns after the log domain
takes idle, inside the 64 cycles (71 ns). A ``TRACE_COUNT`` read after
``STATUS`` shows the drain idle is therefore final.

A port reset clears the port's own ``sts_lost``, so ``wl_apb_regs`` keeps a
second sticky bit for each port. It is set when the synchronized
``lg_port_ready`` of that port falls while ``CTRL`` holds record, and cleared
by a ``CTRL`` write of a different mode or by ``rst_apb_n``. ``LOST`` reads
the two bits ORed. A log reset lowers every port's ready, so during a
recording it sets every bit of ``LOST``, as each port's own ``sts_lost`` does.

Timebase
--------

The counter counts every ``clk_tb`` cycle. Each partition has its own 64-bit
Gray launch register and valid flop, loaded from the counter one cycle later,
so each of the eight buses is closed on its own. After a reset the valid
flops fall one cycle before the launch registers jump to zero, and they stay
low for the first four values that the launch registers take after the jump. The launch registers and the links'
reset registers carry ``keep``; the synthesis script must keep registers so
marked as separate cells, because their inputs are identical.

Resets
------

Each reset input reaches one ``wl_sync`` in its own domain (``rst_apb_n`` a
second one in ``clk_log``), and each unit registers the synchronized reset
once more. The AXI bookkeeping is reset only while both the log reset and
the register reset are asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the top loses
   * - ``rst_log_n``
     - The log, the merge pipeline, the links and the distributor are
       emptied and the log domain's mode becomes idle. Each link lowers
       ``lg_log_ready`` and drives ``lg_rst_n`` low. The log domain's ready
       (``STATUS`` bit 8) stays low for 16 ``clk_log`` cycles after the
       reset, longer than one period of the slowest ``clk_apb``, so
       ``wl_apb_regs`` sees it rise and sends the setting again, which
       resumes the recording or the replay in its own region. The trace position,
       ``TRACE_COUNT``, the AXI error bit, the region settings and the last
       mode taken are kept.
   * - ``rst_port<i>_n``
     - Link i sees ``lg_port_ready`` fall, lowers its own ready, clears its
       pointers and raises ready again after 32 cycles. A word granted
       before the fall is still logged. ``wl_apb_regs`` sets bit i of
       ``LOST`` if the mode is record. Nothing else in the top is touched.
   * - ``rst_tb_n``
     - The counter clears and the valid bits fall.
   * - ``rst_apb_n``
     - Every register returns to its reset value. The reset clears every
       update line, and each line toggles again at the first edge after the
       reset unless a ``CTRL`` write's own toggle follows, so each ready
       domain becomes idle whatever its line held. ``apb_pready`` stays low
       while the synchronized reset is asserted.

Link handshake
~~~~~~~~~~~~~~

Each link runs the log half of the reset handshake of the interface document
for both of its port's buffers. The port half's ready passes
``u_port_ready_sync`` and a third flop (``port_seen``), which is the link's
view of it. None of them is reset by the log reset, and neither are the read
pointer of the outbound buffer and the write pointer of the inbound one.

.. list-table::
   :header-rows: 1

   * - Step
     - Condition
   * - lower ``lg_log_ready``
     - first cycle of the link's registered log reset, or the view falls
   * - clear both pointers
     - ``lg_log_ready`` low and the view low, in reset or not
   * - raise ``lg_log_ready``
     - out of reset, both pointers zero, ready low for 32 cycles
   * - run
     - ready high for 32 cycles and the view high

The synchronizer output shows a fall one cycle before the view does. The link
registers its merge requests and its queue reads only when it will still run
in the next cycle, so the merge never grants a link that has stopped, and the
request path to the merge still starts at flops. A word granted in the last
running cycle is read and logged. The inbound buffer is written only while
the link runs, so a queue word that arrives after the link stops is dropped.

AXI completion after a log reset
--------------------------------

From the first cycle of a log reset until every issued burst is finished,
the AXI side completes what it owes and the drain issues nothing:

- an address still waiting with ``AWVALID`` or ``ARVALID`` stays valid until
  accepted;
- every beat of an accepted write burst is sent, with ``WSTRB`` all zero,
  except a beat that was already presented when the reset came, which keeps
  its strobes until accepted;
- every write response is accepted;
- ``RREADY`` is high and all read data is dropped.

A recording then goes on from the beat behind the last one written with data,
so the bursts finished without data are written again and the trace region
holds no gap. A replay goes on behind its last issued burst; the words in the
queues, the inbound buffers and the dropped read data are lost.

Scan
----

Chains 4i to 4i+3 run through partition i. The top's own chains 32 to 35 are
stitched after synthesis, so ``scan_out[35:32]`` is tied low in the RTL.
Every clock gate takes ``scan_en`` as its test enable.
