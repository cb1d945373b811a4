Wavellite-NIR integration
=========================

Wavellite-NIR is placed once per compute die, between the die's eight CPU
clusters, the mesh link from the west cache cluster to the east one, and the
interconnect that reaches trace memory. It is delivered as one hardened top
(``wl_top``) that contains eight instances of the hardened port partition
(``wl_port``). You connect it as described here. The ports and registers are
tabulated in "Wavellite-NIR interface", and the rules behind them in
"Wavellite-NIR specification".

Clocks
------

All clocks are asynchronous to one another, and the block contains no clock
multiplexer.

================  ==================================  ======================
Clock             Source                              Entry
================  ==================================  ======================
``clk_log``       SoC clock generator, 900 MHz        north edge, middle
                                                      channel
``clk_port<i>``   the clock of cluster i, 1.0 GHz or  over or under the
                  lower under DVFS, never below       clock pin of partition
                  250 MHz while recording or          i (north row over,
                  replaying                           south row under)
``clk_tb``        the system timebase reference,      north edge, middle
                  250 MHz, not scaled by DVFS         channel
``clk_mesh``      the mesh link's clock, 1.0 GHz      north edge, middle
                                                      channel
``clk_apb``       the APB bridge's clock, 100 MHz     east edge
================  ==================================  ======================

Each ``clk_port<i>`` must be the clock on which cluster i launches its
events and samples ``throttle`` and ``rp_*``. If the cluster's event logic
runs on a divided clock, deliver that divided clock, or a clock of the same
phase, at the pin. The replay lookahead is sized for the 250 MHz floor, and
below it replay can release records late.

In the ``shift`` mode your clock generator drives one 100 MHz shift clock
into every clock port. The 36 scan chains are listed in the interface
document. Each chain stays in one clock domain.

Resets
------

Each domain has its own asynchronous, active-low reset, synchronized inside
the block. You may release them in any order, because the two halves of every
buffer wait for each other. The usual order is:

1. Assert every reset at power-up with the clocks running.
2. Release ``rst_apb_n`` and ``rst_log_n`` together with the reset of the
   AXI port that the drain connects to. The drain's AXI bookkeeping is reset
   only while both are asserted, so assert both whenever that AXI port is
   reset, and never reset the AXI port alone while the block runs.
3. Release ``rst_tb_n`` and each ``rst_port<i>_n``. Tie ``rst_port<i>_n`` to
   the reset of cluster i's event logic, or release it first.
4. Wait until ``STATUS`` shows every ready bit and the timebase valid before
   you write ``CTRL``.

``rst_log_n``, ``rst_apb_n``, ``rst_tb_n`` and ``rst_port<i>_n`` may each be
asserted alone at any time. The block completes its AXI bursts and loses only
the records listed in the specification. After a port reset, have the
cluster assert ``ev_start`` again on its cycle zero if you need its stamps
to line up with a replay.

Cluster side
------------

``port<i>_ev_start``
   Drive it high for one ``clk_port<i>`` cycle on the cluster's cycle zero,
   in record and in replay. The count is zero at the edge that samples it.
   The cluster must present no event at that edge, and must leave at least
   8 x ``STAGE_DEPTH`` + 4 cycles (36 at the planned depth) between two
   pulses. In replay, assert it only after the trace has been loaded (see
   below).

``port<i>_throttle``
   It is registered. When the cluster samples it high, it must start no new
   push and hold ``ev_irq`` and ``ev_pins`` until it samples it low. It is
   high from the first cycle of a port or log reset until the port runs
   again.

``port<i>_rp_*``
   In replay you select these in place of the live cluster inputs. The
   selection is outside the block. ``rp_irq`` and ``rp_pins`` hold the
   recorded levels, and ``rp_push`` is high for one cycle at each recorded
   push, with ``rp_data`` valid in that cycle.

AXI master and trace region
---------------------------

The master uses one transaction ID, so you can tie off or leave the ID
signals to the interconnect. Every transfer is 32 bytes wide (``AxSIZE`` 5)
and INCR. Bursts are at most 16 beats and never cross a 512-byte boundary.
Addresses are 40 bits.

The log fills at up to 28.8 GB/s, which is one 256-bit beat every
``clk_log`` cycle. The path to trace memory must sustain that rate on
average. The 32 KB log absorbs about 1.1 us of stall at the full rate. A
longer stall throttles the clusters but loses nothing. An error response sets
the sticky AXI error bit in ``STATUS``.

You set the trace region in ``TRACE_BASE_LO``, ``TRACE_BASE_HI`` and
``TRACE_SIZE``, on 512-byte boundaries. It is written circularly. A replay
needs the whole recording, from the opening base records on, so make the
region larger than the longest recording you intend to replay, and check that
``TRACE_COUNT`` did not exceed ``TRACE_SIZE``.

A recording runs as follows: set the region, write record mode to ``CTRL``,
let each cluster assert ``ev_start``, and later write idle. Wait for the
drain busy bit in ``STATUS`` to fall, then read ``TRACE_COUNT``, ``LOST``
and ``LATE``.

A replay runs as follows: write ``TRACE_COUNT`` of the recording to
``REPLAY_LEN``, write replay mode to ``CTRL``, wait until the port queues
have been filled, then let the clusters start, each asserting ``ev_start``.
No status bit shows the queues full, so wait a fixed time: filling 272 words
for each of eight ports at two words a cycle takes about 1,090 ``clk_log``
cycles (1.2 us) plus the memory's read latency. Read ``LATE`` when
``STATUS`` shows replay done.

A port's replay queue passes at most 6.75 bytes/ns, so a port that recorded
one FIFO push every cycle at 1 GHz for more than about 1,250 cycles is
replayed with late releases, which ``LATE`` shows.

Port budgets
------------

================================  =================  ==================
Ports                             Clock              Budget
================================  =================  ==================
``port<i>_ev_*``                  ``clk_port<i>``    450 ps input delay
``port<i>_throttle``, ``rp_*``    ``clk_port<i>``    500 ps output delay
``axi_*``                         ``clk_log``        450 ps in and out
``mesh_in``                       ``clk_mesh``       550 ps, west edge
``mesh_out``                      ``clk_mesh``       550 ps, east edge
``apb_*``                         ``clk_apb``        4 ns in and out
================================  =================  ==================

Budgets count from the mean clock arrival at the block's port registers, so
your tree should deliver each clock to the entry pin on time with the block's
own insertion taken from its timing model. The drive strengths and loads
assumed at each port are in "Wavellite-NIR constraints". ``mesh_out`` is
``mesh_in`` delayed by exactly two ``clk_mesh`` cycles, with no reset.

Power
-----

The block takes its supplies from flip-chip bumps over the die onto M9 and
M8, which carry power only. Its static IR drop is 1.4% in the top plus 0.5%
in a partition, under 2% in all, measured from the bumps with the bump
pattern given in "Wavellite-NIR constraints" (a staggered lattice with a
bump of each rail every 50 um) and 3.5 mW charged to every bank. Your
package and grid must deliver the supply at the bumps, so any drop ahead of
them is outside this budget.

Hand-off views
--------------

The hand-off set for each design (``wl_top``, ``wl_port``) is listed below,
under ``build/handoff/<design>/``. The flow runs to placement so far (see
"Physical design flow"). The only views built today are the partition's
abstract and slow-corner model from ``make place-wl_port``
(``build/wl_port/wl_port.lef``, ``build/wl_port/wl_port_slow.lib``), which
rest on an unrouted partition. The target for the whole set
(``make handoff``) is not yet in the Makefile.

=======================  =============================================
View                     File
=======================  =============================================
layout                   ``<design>.gds``
abstract                 ``<design>.lef``
timing model             ``<design>_slow.lib``, ``<design>_fast.lib``
netlist                  ``<design>.v``
parasitics               ``<design>.spef``
constraints              ``<design>.func.sdc``, ``<design>.shift.sdc``
Gray bus report          ``wl_top.gray_bus.rpt``, delay and skew of
                         each of the 40 buses against 700 ps and 150 ps
=======================  =============================================

The bank timing comes from a typical-only SRAM model, so the timing models
and any figure that rests on them are estimates. Whether each level has been
signed off is stated in the README.
