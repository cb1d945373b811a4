Wavellite-NIR design review
===========================

Before design work started, the plan was given, with the requirements alone,
to readers who had no part in it. Their task was to break it. They worked
concrete cases through it step by step (area and pins against the floorplan,
timing budgets across the levels and corners, the clock and power plans, and
the design's own hazards), recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was fixed for each fault
(R1 to R10), and two readings were not taken (N1, N2). A second review of the
fixed plan found six more cases (C1 to C6), and the plan was fixed for those
as well. When the replay path changed (queues striped over the banks, the
mark after a read error, the drain busy window and the ready hold after a log
reset), the change was reviewed in the same way and three more cases were
found (D1 to D3). The fixes are part of "Wavellite-NIR specification".

Each finding is covered by a run of the top-level testbench (``make sim``,
runs as named in "Verification"), by the Murphi models (``make model``), or by
a flow script on the routed design.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A sync record took the encoder's only slot, so a channel pushing every
       cycle got at most 997 slots in 1,000 cycles and the burst rate of one
       event a cycle was missed.
     - serious
     - A due sync record is encoded, and unpacked in replay, in the same
       cycle as an event record. The packer holds 40 bytes and writes one
       word a cycle.
     - ``workload``: a FIFO 0 burst of 1,200 cycles that must never
       throttle, and the burst figure of 1,000.
   * - R2
     - With every channel active every cycle and a 3-cycle throttle, 6
       entries reached a 4-entry queue. A threshold of one entry throttled
       every single-channel burst.
     - serious
     - Throttle register loaded one cycle after capture from the next
       cycle's occupancy. Threshold ``STAGE_DEPTH`` - 2, skid of 2, so depths
       4 to 6.
     - ``workload``: every channel of every port active each cycle, no
       event lost, the ideal-encoder bound on the throttle.
   * - R3
     - A sync forced at cycle 256 ahead of a record stamped 255 needed a
       delta of -1. Comparing stamps by magnitude failed the same way at the
       48-bit wrap.
     - serious
     - The sync is a ninth source stamped when due, oldest first, last on
       ties. Order follows capture order, not a magnitude compare of
       stamps, so it holds across the 48-bit wrap.
     - ``record`` (pushes in the cycles before the syncs at 256 and
       512), ``reset_tb``, and the reference model's self-test across the
       48-bit wrap.
   * - R4
     - A quiet port's record waited in a partial word for up to 512 cycles
       while a busy port logged about 170 words ahead of it, and replay
       missed its cycle. The last partial word was lost at record stop.
     - serious
     - Pad after 8 idle port cycles and at record stop. Lag bound derived.
       A record past its stamp is released at once and flagged in
       ``sts_late``. The 16-word replay lookahead of this fix was extended
       by C1.
     - ``record`` (pads, record stop), ``replay`` (a sparse port behind
       a bursting one), ``replay_dvfs`` (eight ports at unequal loads).
   * - R5
     - A reset of one domain alone corrupted the split buffers: a pointer
       jumped under a running reader, merged words were logged twice, the
       timebase could be torn, an APB setting was lost, and a push at the
       reset edge was dropped with throttle low.
     - serious
     - Both halves, the queues and the packer held empty until both sides
       are ready, receiving synchronizers held in reset across a pointer
       jump; ``lg_rst_n`` into the partition; throttle high from the
       fourth port edge after a port reset falls (the integration notes'
       reset table) and during a log reset; timebase valid bit; settings sent again; the
       losses of each reset listed.
     - ``reset_port``, ``reset_log``, ``reset_tb``, ``reset_apb``, each in
       mid-traffic with an access in the first cycle after the reset; the
       Murphi model of the buffer crossing with the reset handshake.
   * - R6
     - Port 2 wrote one word. The merge granted it, the stale request still
       showed a word, and it was granted again: a stale entry was logged and
       the occupancy wrapped to 15.
     - serious
     - Each link registers "at least one" and "at least two" words pending
       net of the grant in flight. A port granted last cycle is granted
       again only on the second.
     - ``record`` (single words from port 4, and from ports 4 and 5);
       the Murphi model of the merge's grant and read pipeline.
   * - R7
     - In replay FIFO 0's full queue blocked the unpacker at cycle 104, and
       the other channels' records of that cycle were released late.
     - serious
     - In replay the staging entries form one buffer in stream order, and
       the group at its head whose stamps equal the count is released each
       cycle.
     - ``replay`` (port 2 runs that case).
   * - R8
     - The read register, addressed from the read pointer after the grant
       had advanced it, skipped word p and read p+1.
     - minor
     - The granted address is registered with the grant.
     - Every record run, word for word against the reference model; the
       merge model's broken rule 2.
   * - R9
     - Mesh stage 1 at the band's west end, about 400 um from the clock
       entry, put ``clk_mesh`` insertion at 275 to 355 ps against 350 ps.
     - minor
     - Both stages within about 150 um of the entry, beside the bank row.
       (A reading that ``mesh_out`` missed its 550 ps budget by counting
       insertion was not taken: port budgets count from the mean clock
       arrival at the registers.)
     - Clock insertion script on the routed top: 301.5 ps at the slow
       corner, skew 33.8 ps (top back end 6); 330.0 ps and 43.3 ps in top
       back end 5, with the clock nets routed first; 387.6 ps and 88.3 ps
       in top back end 4, 342.3 ps and 60.0 ps in top back end 3.
   * - R10
     - A 122 um band held 14,000 um2 of 68,000 um2.
     - minor
     - Band height set by the banks, about 95 um. Banks stay N and FN to
       keep M4 access to their pins. The 95 um band did not route, since
       only M6 crosses the banks and the log's buses need more tracks past
       them (top back end 1). The band is 115 um and the mesh runs over the
       partition rows (top back end 2).
     - Floorplan run and ``scripts/check_floorplan.py``: utilization,
       channels and die figures; global routing of top back end 2.
   * - C1
     - In replay port A (1 GHz, one 10-byte record a cycle) logged 64 words
       while port B (250 MHz) held its last record about 96 ns in staging
       and the pad wait. A held only 37 words, so the shared stream stalled
       on A and B's record was late. Second review.
     - serious
     - In replay each port has its own 256-word queue, striped over the
       eight banks in the bank order 0, 1, 7, 2, 6, 3, 5, 4 offset by the
       port index, and the distributor stalls only when the addressed queue
       is full. The order steps by a different distance after every slot,
       so heads that meet in a bank part after their reads and links that
       ask in every cycle do not stay in step. Each bank
       serves the deferred write and the distributor's writes first and the
       links in rotation. A word whose bank is taken is written a cycle
       later, and each link holds two words ahead of its inbound buffer, so
       a port that needs 0.74 words a log cycle keeps its queue full while
       all ports replay two words a cycle. Lag sized at a 250 MHz minimum
       port clock, staging wait included: at most 260 of 274 words.
     - ``replay`` (port 1 placed 64 cycles late behind port 0's burst),
       ``replay_dvfs`` (port clocks from 1.0 to 4.0 ns),
       ``replay_lookahead`` (a 1 GHz port at one FIFO record a cycle for
       3,000 cycles beside a 250 MHz port), ``replay_log_rate`` (eight
       ports recorded and replayed at the log's full rate),
       ``replay_busy_link`` (a 1 GHz port at one FIFO record a cycle beside
       four busy ports, and a constructed stream), ``replay_full_rate``
       (eight 1 GHz ports recorded at the log's full rate and replayed from
       full queues), ``log_heads_in_step`` of the log's unit bench (full
       queues, heads in step, every link asking in every cycle),
       ``model/murphi/queues.m``.
   * - C2
     - Interrupt and pin levels already set at record start were never
       recorded, and an interrupt change during a log-only reset was
       dropped. Second review.
     - serious
     - At record start, and each time a port's queues leave the held-empty
       state, the port writes a base record, then an interrupt and a pin
       record with the full current levels.
     - Every record run (base, interrupt and pin records at record
       start, levels set before it); ``reset_log`` and ``reset_port``
       (the records after each reset).
   * - C3
     - The port count had no repeatable origin relative to the cluster, so
       replay could not align stamps with the cluster's cycles. Second
       review.
     - serious
     - New input ``port<i>_ev_start``, asserted by the cluster on its cycle
       zero, sets the count to zero in record and replay. A start record
       (kind 11) marks it.
     - Every run: start record, stamps from zero, replay waiting for
       ``ev_start``.
   * - C4
     - After a log-only reset the stamps of every later record were wrong.
       Second review.
     - serious
     - A base record (kind 10, the 48-bit count) at record start and after
       every reset that empties a buffer. Replay loads its stamp from it.
     - ``reset_port`` and ``reset_log`` (base record after the gap),
       ``replay`` (port 3, a base record that moves the count back).
   * - C5
     - A log-domain reset in mid-burst broke the AXI protocol. Second
       review.
     - serious
     - The drain's AXI bookkeeping is not reset by ``rst_log_n``; it is
       reset only while ``rst_apb_n`` is asserted as well. After a log reset
       it finishes issued write bursts with ``WSTRB`` zero, takes their
       responses and drains outstanding read data before restarting.
     - ``reset_log``, in mid-write burst and with read data outstanding,
       against a memory model that is never reset.
   * - C6
     - A timebase reset could put a torn timebase into a sync record marked
       valid. Second review.
     - serious
     - ``timebase_valid`` held low for at least 4 ``clk_tb`` cycles after the
       counter restarts. A sync record is valid only if the synchronized
       valid bit is high in its sample and in the next.
     - ``reset_tb``: sync kinds and timebase values around the reset,
       with staggered port starts.
   * - D1
     - ``axi_rready`` followed the log's acknowledge in the same cycle, from
       a link's request through the queue flags and the bank check, across
       the band and to the east edge: about 708 ps against the 628 ps that
       the 450 ps output delay leaves, and earlier layouts had missed this
       budget by 145 to 255 ps. Third review.
     - serious
     - ``axi_rready`` comes from a flop: a skid register of one read beat
       sits between the R channel and the distributor register.
     - The top's output budgets in sign-off, once the new freeze is laid
       out; every replay run of the bench.
   * - D2
     - The top's bank conflict paragraph and the interface's replay
       paragraph still gave each port one bank, with the link first. Third
       review.
     - minor
     - Both describe the striped queues, with the distributor first.
     - Documents only.
   * - D3
     - The inbound buffer's round trip left out the wait for a bank that the
       distributor writes, up to 18 cycles. Third review.
     - minor
     - The wait is in the derivation, and each link holds two words ahead
       of the inbound buffer and asks again behind them, so a wait costs the
       port nothing while the holds are full. An average wait of 2.8 cycles
       a word still gives the 0.74 words a log cycle that a 1.0 GHz port at
       one FIFO record a cycle needs (top, Replay rate). The average wait
       stays that low only because heads that meet in a bank part after
       their reads, which the queues' bank order gives (top, Replay rate).
     - ``replay_lookahead``, ``replay_busy_link``, ``replay_log_rate``,
       ``replay_full_rate``, ``log_heads_in_step``.
   * - N1
     - The cell ceiling of 54,000 does not fit the outline at 58%.
     - none
     - No change. The ceiling only bounds synthesis settings; the outline is
       set from the measured count at the chosen ``STAGE_DEPTH``.
     - Floorplan run from the first synthesis.
   * - N2
     - Charging 3.5 mW to all eight banks counts twice the four active in one
       cycle.
     - none
     - No change. Any bank can be the active one in a given cycle, so static
       IR charges each its active current.
     - IR drop run of the top.