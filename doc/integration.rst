Wavellite-NIR integration
=========================

Wavellite-NIR is placed once on each compute die, between the die's eight
CPU clusters, the mesh link from the west cache cluster to the east one, and
the interconnect that leads to trace memory. You receive one hardened top,
``wl_top``, which contains eight copies of the hardened port partition
``wl_port`` and the eight log banks. Each cluster connects to the pins of its
own partition across a die edge. The log, the AXI4 master, the APB slave and
the mesh pass-through sit in the band between the two rows of partitions.
The ports and registers are specified in "Wavellite-NIR interface", and the
rules behind them in "Wavellite-NIR specification".

The figures on this page come from the databases that the hand-off rests on
and from the whole sign-off runs on them:

- partition run 4, whose final database is taken straight from the route
  without the eco stage, and its partition sign-off run 5
- top back end 5, built on the views of partition run 4, and its whole
  sign-off run

Neither level is signed off. Both sign-off runs ended SIGNOFF OPEN, the
partition's with 24 checks passed and the top's with 25. The open items are
listed under `What is not signed off`_.

Outline and placement
---------------------

The die of ``wl_top`` is 698.112 x 297.000 um and the outline of ``wl_port``
162.00 x 81.00 um. Both were fixed at RTL freeze. The placement below was
read from the final database of top back end 5 with OpenROAD's Python
interface (odb).

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Orientation
     - Lower-left corners (um)
   * - ``u_port0`` .. ``u_port3`` (north row)
     - ``wl_port``
     - R0
     - x = 9.936, 181.872, 353.952, 525.888 at y = 205.740
   * - ``u_port4`` .. ``u_port7`` (south row)
     - ``wl_port``
     - MX
     - the same x at y = 9.990
   * - ``u_log.u_bank0.u_ram`` .. ``u_bank7.u_ram``
     - ``fakeram_256x128``
     - MY and R0 alternately, pins facing in pairs
     - x = 245.088 to 436.032 at y = 105.840

MX mirrors a partition about its horizontal axis, so the cluster edge of
every partition faces its die edge. The channels between the partitions and
the die edges are 9.9 to 10.3 um wide, and each holds the port buffers of the
cluster pins that cross it.

Pins
----

Every signal pin is 0.2 um deep, on the die edge. In the top, each port that
belongs to one partition (``port<i>_*``, ``clk_port<i>``, ``rst_port<i>_n``
and ``scan_in``/``scan_out`` of chains 4i to 4i+3) is placed directly across
the channel from its partner pin on the partition, on the same layer. The
shared clocks and their resets stand 1.0 um apart on M5 in the middle channel
of the north edge. The east and west groups are spread evenly along their
spans and alternate between M4 and M6. The rules are in ``flow/pins.py`` and
the ``Pins`` settings of ``flow/wl_top/settings.tcl`` and
``flow/wl_port/settings.tcl``.

Top pins
~~~~~~~~

The top has 9,275 signal pins. Positions are pin centres along the edge, read
from the final database of top back end 5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - north
     - the cluster ports of ports 0 to 3 with their clock, reset and four
       scan chains
     - 920 a port, 3,680
     - M3 and M5 alternately, with ``clk_port<i>``, ``rst_port<i>_n`` and
       ``port<i>_throttle`` on M5
     - x = partition corner plus the offset in the partition table below,
       to within 0.05 um
   * - north
     - ``rst_log_n``, ``clk_log``, ``clk_tb``, ``rst_tb_n``, ``clk_mesh``
     - 5
     - M5
     - x = 346.956, 347.916, 348.924, 349.932, 350.940, in the middle
       channel (343.872 to 353.952)
   * - south
     - the same for ports 4 to 7
     - 920 a port, 3,680
     - as on the north edge
     - as on the north edge
   * - east
     - ``rst_apb_n``, ``apb_*``, ``clk_apb``, ``axi_*``
     - 1 + 81 + 1 + 666
     - M4 and M6 alternately, with ``clk_apb`` and ``rst_apb_n`` on M4
     - y = 89.196 (``rst_apb_n``), 89.360 to 102.032 (``apb_*``), 102.204
       (``clk_apb``), 102.352 to 207.852 (``axi_*``)
   * - east
     - ``mesh_out``
     - 576
     - M4 and M6 alternately
     - y = 6.108 to 290.960, south and north of the AXI and APB group
   * - west
     - ``mesh_in``, ``scan_en``, ``scan_in[35:32]``, ``scan_out[35:32]``
     - 576 + 1 + 4 + 4
     - M4 and M6 alternately
     - y = 6.204 to 286.480 (``mesh_in``), 286.956 (``scan_en``), 287.440 to
       290.844 (scan)

The clock pins of the partitions lie at these positions:

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Position (um)
   * - ``clk_port0`` .. ``clk_port3``
     - north
     - M5
     - x = 90.972, 262.908, 434.988, 606.924
   * - ``clk_port4`` .. ``clk_port7``
     - south
     - M5
     - x = 90.924, 262.860, 434.940, 606.876
   * - ``clk_apb``
     - east
     - M4
     - y = 102.204

Partition pins
~~~~~~~~~~~~~~

In its own frame the partition has 1,278 signal pins on its north (cluster)
and south (log) edges and none on the east and west edges. The table was read
from the final database of partition run 4. Its abstract
``build/wl_port/views/wl_port.lef`` agrees: a block of 162 by 81 um with 638
signal pins on M3, 640 on M5, and obstructions on M1 to M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Offset from the west side (um)
   * - north
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - 3.357 to 4.689
   * - north
     - ``rst_port_n`` (M5)
     - 1
     - 4.860
   * - north
     - ``ev_data``, ``ev_irq``, ``ev_pins``, ``ev_push``
     - 384, 32, 32, 6
     - 5.013 to 82.620, in that order
   * - north
     - ``clk_port`` (M5)
     - 1
     - 81.036
   * - north
     - ``ev_start``, ``throttle`` (M5)
     - 1, 1
     - 82.773, 82.956
   * - north
     - ``rp_data``, ``rp_irq``, ``rp_pins``, ``rp_push``
     - 384, 32, 32, 6
     - 83.097 to 158.700, in that order
   * - south
     - ``lg_ib_rptr_gray``, ``lg_ib_waddr``, ``lg_ib_wdata``, ``lg_ib_we``,
       ``lg_ib_wptr_gray``
     - 4, 3, 128, 1, 4
     - 3.465 to 63.420, in that order
   * - south
     - ``lg_ob_rptr_gray``, ``lg_ob_wptr_gray``, ``lg_ob_raddr``,
       ``lg_ob_rd``, ``lg_log_ready``, ``lg_port_ready``, ``lg_rst_n``,
       ``sts_late``, ``sts_lost``, ``cfg_mode``, ``cfg_port_id``,
       ``cfg_update``
     - 23
     - 63.837 to 73.341, in that order
   * - south
     - ``timebase_gray``, ``timebase_valid``
     - 64, 1
     - 73.788 to 103.356
   * - south
     - ``clk_log`` (M5)
     - 1
     - 80.988
   * - south
     - ``lg_ob_rdata``
     - 128
     - 103.761 to 158.556

Signal pins alternate between M3 and M5, and the clock pins are on M5. The
supply pins are described under `Supplies and IR drop`_.

Clocks
------

All clocks are asynchronous to one another, and the block contains no clock
multiplexer. The sign-off configurations of both levels assume that a
``BUFx8_ASAP7_75t_R`` drives every clock pin.

.. list-table::
   :header-rows: 1

   * - Clock port
     - Frequency
     - You supply
     - Sinks in the block
   * - ``clk_log``
     - 900 MHz (1.111 ns)
     - the SoC clock generator's log clock
     - the top's logic, the eight banks, the log slice of every partition
   * - ``clk_port<i>``
     - 1.0 GHz, lowered by DVFS, never below 250 MHz while recording or
       replaying
     - the clock on which cluster i launches its events and samples
       ``throttle`` and ``rp_*``
     - partition i
   * - ``clk_tb``
     - 250 MHz (4.0 ns), not scaled by DVFS
     - the system timebase reference
     - the timebase counter and its launch registers
   * - ``clk_mesh``
     - 1.0 GHz
     - the mesh link's clock
     - the two pass-through stages
   * - ``clk_apb``
     - 100 MHz (10.0 ns)
     - the APB bridge's clock
     - the APB registers
   * - ``clk_shift`` (``shift`` mode)
     - 100 MHz
     - one shift clock, driven into all twelve clock ports
     - every scan flop

If the cluster's event logic runs on a divided clock, deliver that divided
clock, or a clock of the same phase, at ``clk_port<i>``. The replay lookahead
and the hold of the reset handshake are both sized for the 250 MHz floor
("Wavellite-NIR specification", sections "Record-to-log lag and replay
lookahead" and "Handshake"), so a recording port must not run slower.

Insertion inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's tree is described by its timing models
(``build/wl_port/views/wl_port_{slow,typical,fast}.lib``, written from the
final database of partition run 4), whose ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs give the earliest and latest arrival at its
registers from its clock pins. The rising arcs are listed. The falling arcs
are up to 8.2 ps longer.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_port`` min
     - ``clk_port`` max
     - ``clk_log`` min
     - ``clk_log`` max
   * - SS (0.63 V, 100 C)
     - 215.1 ps
     - 273.7 ps
     - 151.6 ps
     - 196.0 ps
   * - TT
     - 161.1 ps
     - 204.5 ps
     - 113.4 ps
     - 147.9 ps
   * - FF
     - 130.6 ps
     - 166.4 ps
     - 92.1 ps
     - 121.4 ps

The top's ``clk_log`` tree is balanced against the partition's ``clk_log``
insertion in this model. Measured flat across both levels, from the top's
clock pins to every register, on sign-off's netlists and SS parasitics of
both levels (``make check-insertion`` and ``make check-skew`` in top back end
5):

.. list-table::
   :header-rows: 1

   * - Clock
     - Arrival at SS
     - Skew at SS
     - Limits (insertion, skew)
   * - ``clk_log``
     - 438.5 to 543.8 ps over 12,274 sinks
     - 105.3 ps
     - 600 ps, 100 ps: the skew misses
   * - ``clk_port<i>``
     - latest 272.5 ps
     - 43.4 ps
     - 350 ps, 80 ps
   * - ``clk_mesh``
     - latest 330.0 ps
     - 43.3 ps
     - 350 ps, 80 ps
   * - ``clk_tb``
     - not recorded
     - 47.7 ps
     - none, 80 ps
   * - ``clk_apb``
     - not recorded
     - 60.6 ps
     - none, 80 ps

These flat figures were measured at SS only. The top's flat earliest and
latest arrivals at TT and FF have not been measured. At every corner, sign-off
gives the mean arrival at each level's own registers, which is also the
reference of that level's port budgets (below):

.. list-table::
   :header-rows: 1

   * - Clock
     - Level and run
     - SS
     - TT
     - FF
   * - ``clk_port``
     - partition, sign-off run 5
     - 258.7 ps
     - 191.6 ps
     - 154.7 ps
   * - ``clk_log``
     - partition, sign-off run 5
     - 187.3 ps
     - 138.0 ps
     - 110.7 ps
   * - ``clk_shift``
     - partition, sign-off run 5
     - 250.7 ps
     - 185.6 ps
     - 149.7 ps
   * - ``clk_log``
     - top, top back end 5
     - 468.2 ps
     - 355.2 ps
     - 291.1 ps
   * - ``clk_mesh``
     - top, top back end 5
     - 300.6 ps
     - 235.0 ps
     - 198.2 ps
   * - ``clk_tb``
     - top, top back end 5
     - 309.0 ps
     - 236.3 ps
     - 195.1 ps
   * - ``clk_apb``
     - top, top back end 5
     - 498.9 ps
     - 373.9 ps
     - 303.3 ps
   * - ``clk_shift``
     - top, top back end 5
     - 412.0 ps
     - 314.2 ps
     - 258.8 ps

The top's means count only the top's own registers. ``clk_port<i>`` reaches
no register of the top, so the top has no mean arrival for it.

Port budgets and their reference
--------------------------------

Sign-off counts a port budget from the mean clock arrival at the level's own
registers, so the budgets follow the tree ("Wavellite-NIR constraints" gives
the SDC, and ``signoff help timing`` the rule). The table gives the reference
as sign-off read it in the top's whole run of top back end 5 (the port delays
in its ``timing/func/SS`` and ``timing/shift/SS`` constraints). Every minimum
delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``port<i>_ev_*``
     - ``clk_port<i>``
     - 450 ps input delay
     - the ``clk_port<i>`` edge at the top's ``clk_port<i>`` pin
   * - ``port<i>_throttle``, ``port<i>_rp_*``
     - ``clk_port<i>``
     - 500 ps output delay
     - the same edge
   * - ``axi_*``
     - ``clk_log``
     - 450 ps in and out
     - the mean ``clk_log`` arrival at the top's registers (468.2 ps at SS)
   * - ``mesh_in`` (west), ``mesh_out`` (east)
     - ``clk_mesh``
     - 550 ps in and out
     - the mean ``clk_mesh`` arrival (300.6 ps at SS)
   * - ``apb_*``
     - ``clk_apb``
     - 4 ns in and out
     - the mean ``clk_apb`` arrival (498.9 ps at SS)
   * - ``scan_in``, ``scan_out`` in ``func``, where they are idle
     - the chain's clock
     - 500 ps in and out
     - chains 4i to 4i+2 the ``clk_port<i>`` pin, the others the mean
       arrival of their clock
   * - every port in ``shift``
     - ``clk_shift``
     - 4 ns in and out
     - the mean ``clk_shift`` arrival at the top's registers (412.0 ps at
       SS)
   * - ``rst_log_n``, ``rst_tb_n``, ``rst_apb_n``
     - asynchronous
     - 700 ps to their synchronizers
     -
   * - ``rst_port<i>_n``
     - asynchronous
     - 350 ps to the partition pin, then 150 ps inside
     -

The drivers and loads assumed at each port are given in "Wavellite-NIR
constraints", section "Drivers and loads". ``mesh_out`` is ``mesh_in``
delayed by exactly two ``clk_mesh`` cycles, with no reset.

The cluster's launch
~~~~~~~~~~~~~~~~~~~~

Because ``clk_port<i>`` reaches no register of the top, the mean arrival of
the rule above is the clock's edge at the top's ``clk_port<i>`` pin itself.
Your cluster's launch of ``port<i>_ev_*`` therefore counts from that edge,
not from the partition's registers. An event must reach the block's pin at
most 450 ps after the edge at ``clk_port<i>`` and may change at the edge
itself. The partition captures it on registers that its own tree clocks
215.1 to 273.7 ps after the pin at SS. That insertion is part of the block's
own path: the timing model folds it into its setup and hold arcs, and the
top's hold repair covers the 0 ps minimum delay (top back end 4 put 11,754
hold buffers on 4,342 endpoints, mostly on these inputs). In the top's whole
run of top back end 5 the event inputs meet hold by 6.8 ps at FF
(``port0_ev_pins[16]``), 39.4 ps at TT and 95.8 ps at SS.
In the same way, ``throttle`` and ``rp_*`` change no earlier than the edge
at the pin and settle 500 ps before the next one.

For the cluster's own timing this means the following:

- Balance the ``clk_port<i>`` pin as a plain sink, at the same arrival as the
  cluster's registers that launch the events and capture ``throttle`` and
  ``rp_*``. Your registers' clock-to-output and the wire to the pin then have
  450 ps, and your capture of ``throttle`` and ``rp_*`` has 500 ps before the
  next edge.
- Do not let your tree builder pull the pin earlier by the model's
  ``max_clock_tree_path``, as it does for a macro pin whose registers it
  balances. If the pin is clocked an insertion I ahead of your registers, the
  events lose I of their 450 ps (about 176 to 235 ps would remain at SS),
  and your capture of ``throttle`` and ``rp_*`` gains I of setup but must
  cover I of hold with its own delay.
- The budgets are absolute times, so a longer port period under DVFS only
  adds setup margin.

The partition's own sign-off counts the same ports differently, which does
not change what you see at the top. Its ``ev_*`` inputs take 500 ps from its
mean ``clk_port`` arrival, and its ``throttle`` and ``rp_*`` outputs 550 ps
from its ``clk_port`` pin, so that its insertion falls inside the top's
budget ("Wavellite-NIR constraints", section "Cluster edge").

Scan shift
~~~~~~~~~~

In the ``shift`` mode you drive one 100 MHz clock into all twelve clock
ports, and hold ``scan_en`` high. The SDC creates ``clk_shift`` on all the
clock ports at once, so the block is timed as if the same edge reached every
clock pin. Deliver it with as little skew between the pins as your tree
allows. ``scan_en`` is held constant by case analysis in both modes, so no
path from it is timed. Change it only while the clocks are stopped, or leave
it the time to settle that your test protocol gives it. ``scan_en`` is also
the test enable of every clock gate.

Resets
------

Each domain has its own asynchronous, active-low reset. ``rst_log_n``,
``rst_tb_n`` and ``rst_apb_n`` each reach a two-flop synchronizer
(``wl_sync``) in their own domain, and ``rst_apb_n`` a second one on
``clk_log`` for the drain's AXI bookkeeping. ``rst_port<i>_n`` runs straight
to partition i's ``rst_port_n`` pin, behind which the partition's own
synchronizer sits. Because ASAP7 has no scan flop with an asynchronous reset,
the synchronizer takes both edges of a reset on its clock. Keep the clocks
running while a reset is asserted, and hold each reset low for at least two
cycles of its own clock, or it may not be seen. The specification gives no
other minimum width. The shortest resets in the testbench are 3 ``clk_apb``
cycles (``reset_apb``) and 6 port cycles (``reset_port``).

Power-up order
~~~~~~~~~~~~~~

You may release the resets in any order, because the two halves of every
buffer wait for each other. The testbench's runs, and the usual order, are:

1. Assert every reset at power-up with the clocks running (the testbench
   holds them for 100 ns).
2. Release ``rst_apb_n``, then ``rst_tb_n`` and ``rst_log_n``, together with
   the reset of the AXI port that the drain is connected to.
3. Release each ``rst_port<i>_n``. Tie it to the reset of cluster i's event
   logic, or release it before that reset.
4. Read ``STATUS`` until bits 9 to 0 are all set (every port half and the log
   half ready, timebase valid), and only then write ``CTRL``.

The drain's AXI bookkeeping is reset only while both ``rst_log_n`` and
``rst_apb_n`` are asserted. Assert both whenever you reset the AXI port that
the drain is connected to, and never reset that port alone while the block
runs, because the drain would then wait for responses that never come.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any reset may be asserted alone at any time. No port accepts a transfer while
the logic behind it is in reset. The table gives what you see at the ports,
from the RTL and "Wavellite-NIR specification", section "What a reset of one
domain loses". Each row is covered by the testbench run named in it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports
     - Lost
     - Run
   * - ``rst_port<i>_n``
     - ``port<i>_throttle`` is high from two port cycles after the fall (the
       testbench checks it from the third) until both halves of the port's
       buffers run again, at least 32 port cycles after the release.
       ``port<i>_rp_push`` is low, and ``port<i>_rp_irq`` and
       ``port<i>_rp_pins`` are driven to zero while the reset lasts.
       ``rp_data`` holds. Bit i of ``LOST`` is set if ``CTRL`` holds record.
       No other port, the AXI master and the APB slave are touched.
     - every event that port i held, and those it sampled until the cluster
       saw ``throttle``
     - ``reset_port``
   * - ``rst_log_n``
     - Every port's ``throttle`` rises (the testbench checks it from 20
       ``clk_log`` cycles into the reset). On AXI, an address already valid
       stays valid until accepted, the remaining beats of accepted write
       bursts are sent with ``WSTRB`` all zero (a beat already presented
       keeps its strobes), ``BREADY`` and ``RREADY`` are high and read data
       is dropped. No new burst is issued until they are done. ``STATUS``
       bit 8 falls, and every bit of ``LOST`` is set while recording.
     - the words in the log and in flight in the buffers
     - ``reset_log``
   * - ``rst_tb_n``
     - Nothing at the cluster or AXI ports. ``STATUS`` bit 9 falls, and sync
       records carry kind 9 until the timebase is valid again, at least 4
       ``clk_tb`` cycles after the counter restarts.
     - nothing
     - ``reset_tb``
   * - ``rst_apb_n``
     - ``apb_pready`` stays low while the synchronized reset is asserted, so
       an access in the first cycle after the release waits. Every register
       returns to its reset value and every domain becomes idle, so a
       recording stops as if idle had been written and the drain writes the
       rest of the log to trace memory.
     - nothing already sampled
     - ``reset_apb``

The mesh pass-through has no reset, so ``mesh_out`` follows ``mesh_in``
through every reset. After a port reset the port's count has no origin
until the cluster asserts ``port<i>_ev_start`` again, so have the cluster
pulse it on its cycle zero if you need its stamps to line up with a replay.
In replay, a reset of a port or of the log discards the words in that port's
inbound path, and the port releases nothing until a base or start record
gives it a stamp again.

Cluster side
------------

``port<i>_ev_start``
   Drive it high for one ``clk_port<i>`` cycle on the cluster's cycle zero,
   in record and in replay. The port count is zero at the edge that samples
   it. The cluster must present no event at that edge, and must leave at
   least 8 x ``STAGE_DEPTH`` + 4 port cycles (36 at the built depth of 4)
   between two pulses. In replay, assert it only once the trace has been
   loaded (see below).

``port<i>_throttle``
   It is registered. While the cluster samples it high, the cluster must
   start no new push and must hold ``ev_irq`` and ``ev_pins``. It is high
   from the first cycle of a port or log reset until the port runs again.

``port<i>_rp_*``
   In replay you select these in place of the live cluster inputs. The
   selection is outside the block. ``rp_irq`` and ``rp_pins`` carry the
   recorded levels, and ``rp_push`` is high for one cycle at each recorded
   push, with ``rp_data`` valid in that cycle.

AXI master and trace region
---------------------------

The master uses one transaction ID, so you can leave the ID signals to the
interconnect. Every transfer is 32 bytes wide (``AxSIZE`` 5) and INCR.
Bursts are at most 16 beats and never cross a 512-byte boundary, and
``BREADY`` is always high. Addresses are 40 bits.

The log fills at up to 28.8 GB/s, one 256-bit beat every ``clk_log`` cycle,
and the path to trace memory must sustain that rate on average. The 32 KB
log absorbs about 1.14 us of stall at the full rate. A longer stall
throttles the clusters but loses nothing. An error response sets the sticky
AXI error bit (``STATUS`` bit 11).

You set the trace region in ``TRACE_BASE_LO``, ``TRACE_BASE_HI`` and
``TRACE_SIZE``, on 512-byte boundaries. It is written circularly. A replay
needs the whole recording from its opening base records on, so make the
region larger than the longest recording that you intend to replay, and
check that ``TRACE_COUNT`` did not exceed ``TRACE_SIZE``.

A recording runs as follows. Set the region, write record to ``CTRL``, let
each cluster assert ``ev_start``, and later write idle. Wait for the drain
busy bit of ``STATUS`` (bit 10) to fall, then read ``TRACE_COUNT``, ``LOST``
and ``LATE``. Start a new recording only while ``STATUS`` shows the drain
idle.

A replay runs as follows. Write the ``TRACE_COUNT`` of the recording to
``REPLAY_LEN``, write replay to ``CTRL``, wait until the port queues have
been filled, then let the clusters start, each asserting ``ev_start``. No
status bit shows the queues full, so wait a fixed time. Each port holds 272
words of lookahead (its 256-word queue, its inbound buffer and the second
stage), and the drain moves two words a ``clk_log`` cycle, so filling all
eight ports takes about 1,090 cycles (1.2 us) plus the memory's read latency.
Read ``LATE`` when ``STATUS`` shows replay done (bit 12).

Scan chains
-----------

The top has 36 chains. Chains 4i to 4i+3 run through partition i, and chains
32 to 35 through the top's own flops. Every flop was swapped to
``SDFHx1_ASAP7_75t_R`` after synthesis (``flow/scan_swap.py``) and stitched by
location in stripes 5.4 um tall, one clock domain to a chain
(``flow/scan_stitch.py``), so no chain needs a lockup latch and none ends on
a synchronizer's first stage. The lengths below were counted on the final
databases of partition run 4 and top back end 5, by following each chain
from ``scan_in`` through the scan inputs, buffers and partition pins to
``scan_out``. They equal the stitch stages' own counts and the lengths that
``make check-scan-shift CHECK_STAGE=final`` flushed without error on the
final netlists of top back end 4, whose netlist top back end 5 keeps.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Output
   * - 4i, 4i+1, 4i+2 (i = 0 to 7)
     - ``clk_port<i>``
     - 3,043
     - inverted
   * - 4i+3
     - ``clk_log``, in partition i's log slice
     - 1,152
     - true
   * - 32
     - ``clk_log``
     - 3,050
     - true
   * - 33
     - ``clk_mesh``
     - 1,152
     - true
   * - 34
     - ``clk_tb``
     - 589
     - inverted
   * - 35
     - ``clk_apb``
     - 202
     - true

The block holds 87,241 scan flops: 10,281 in each partition and 4,993 in the
top. The longest chain has 3,050 flops, so one load or unload takes 3,050
shift cycles (30.5 us at 100 MHz). ``SDFHx1`` has only an inverting output,
and the top's wiring adds no inverter to any chain, so a bit comes out of a
chain inverted when the chain has an odd number of flops, as the last column
says.

The partitions' chains pass through the top's ``scan_in[31:0]`` and
``scan_out[31:0]`` pins on the north and south edges, across the channel from
each partition's scan pins, and the top's own chains through
``scan_in[35:32]`` and ``scan_out[35:32]`` on the west edge. No
test-pattern generation has been run.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` (0.7 V nominal) with ``VSS``, and no power
domain. You feed it from flip-chip bumps over the die onto the top's M9
straps. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Read from
   * - ``wl_top``
     - ``VDD`` and ``VSS`` on the M9 straps, 1.6 um wide, a ``VSS`` and
       ``VDD`` pair every 10.8 um (64 ``VDD`` and 65 ``VSS`` shapes), the
       ``VDD`` strap 2.0 um east of its ``VSS`` strap
     - final database of top back end 5, ``flow/wl_top/grid.tcl``
   * - ``wl_port``
     - ``VDD`` and ``VSS`` on 30 M5 straps each, 0.12 um wide, every 5.4 um,
       over the full height of the outline, joined by the top from its M6
       straps
     - ``build/wl_port/views/wl_port.lef`` of partition run 4,
       ``flow/wl_port/grid.tcl``

Bump pattern
~~~~~~~~~~~~

The top's IR figure assumes the bump lattice derived in "Wavellite-NIR
constraints", section "Supply bumps". Your package must place its bumps on
this lattice, or the top's drop must be measured again with your pattern.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
   * - ``VDD``
     - 112 (16 x 7)
     - 7.08 + 43.2 m, m = 0 to 15
     - 12.0 + 43.2 n, n = 0 to 6
   * - ``VSS``
     - 96 (16 x 6)
     - 26.68 + 43.2 m, m = 0 to 15
     - 33.6 + 43.2 n, n = 0 to 5

Each rail sees a 43.2 um square lattice, and the ``VSS`` lattice is offset
19.6 um east and 21.6 um north of the ``VDD`` one. Because a pad is about
16 um across, each bump is given to sign-off as three feed points on its
strap, 8 um apart (336 ``VDD`` and 288 ``VSS`` points). The points stand in
``signoff/wl_top.power.toml``, written by ``scripts/bump_sources.py``
(``make bumps``). Run on the final database of top back end 5 into a scratch
folder, the script wrote exactly the committed list, so the list matches the
routed grid. Any drop in your package and grid ahead of the bumps is outside
the figures below.

IR drop by level
~~~~~~~~~~~~~~~~

The drops of the two levels add along the path from a bump to a partition's
cells, so the specification shares the 2% between them. Both figures are
static drops from sign-off's ``ir`` check, on the instance powers of its
``power`` check.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Fed from
     - Run
   * - partition
     - 0.5% (3.5 mV)
     - 0.27% (1.92 mV) at 11.54 mW
     - its 30 M5 pins of each rail, taken as ideal supplies
     - partition sign-off run 5 (partition run 4)
   * - top
     - 1.4% (9.8 mV)
     - 0.90% (6.31 mV), with 3.5 mW charged to every bank and each
       partition at 11.54 mW
     - the 336 ``VDD`` and 288 ``VSS`` feed points of the bump list
     - whole sign-off run of top back end 5
   * - sum
     - 1.9% (13.3 mV), under 2% (14 mV)
     - 1.17% (8.23 mV)
     -
     -

The top's whole run gives 186.4 mW for the block on the testbench's
``workload`` activity.

Figures that are estimates
--------------------------

The bank macro ``fakeram_256x128`` has only a typical timing view, the
platform's ``fakeram_256x128.lib``, which the flow and sign-off read at every
corner (``signoff/wl_top.toml`` gives the macro no views of its own). The
top's SDC derates the banks' cell delays by 10% each way for this reason. The
following figures rest on that view and are therefore estimates:

- the top's setup and hold on every path that starts or ends at a bank, at
  every corner (sign-off notes it in the ``slack`` check of the top's whole
  run), and the flat checks' figures on such paths
- the top's power (186.4 mW) and static IR drop (0.90%), because a bank's
  power is only what its Liberty and the 3.5 mW charged to every bank state
- the partition's ``lg_ib_wdata`` input budget of 550 ps, which was derived
  from the bank's 218 ps typical clock-to-output plus 10% ("Wavellite-NIR
  constraints", section "Log edge")

The worst setup path of the top (``axi_wready`` to ``u_drain.u_axi.axi_wlast``)
touches no bank. The partition contains no macro, so its own sign-off figures
do not rest on the bank's view.

Gray-bus report
---------------

Every buffer pointer and the timebase cross between the top and a partition
as a Gray bus, four pointers and the timebase for each of ``u_port0`` to
``u_port7``. The requirements hold each of the 40 buses, top to partition
included, to 700 ps of datapath delay and 150 ps of bit-to-bit skew
("Wavellite-NIR partition hand-off", Targets; "Wavellite-NIR architecture",
Crossings). The report gives you both figures for every bus at the slow and
the fast corner, with the registers that launch and capture it.

``make gray-report`` writes it from the sign-off views of both routed levels
(``build/signoff/LEVEL/layout/final.v`` with ``parasitics/SS.spef`` or
``FF.spef``), read flat in one sta session a corner, as the own checks read
them. The partition's SPEF is read into each of the eight instances. Clocks
are propagated from their ports and the constraints' 5% late derate is
applied. Each session takes about 6.5 minutes and 5.5 GB on 4 threads.

========================  ================================================
Column                    Content
========================  ================================================
``bus``                   partition pin bus, such as
                          ``u_port4/lg_ob_rptr_gray``
``direction``             into or out of the partition
``launch_registers``      the launching flops, with their side (``top``
                          or the partition) and clock
``capture_registers``     the first synchronizer stages that capture them
``*_delay_ps``            the slowest bit's delay, from the launch
                          register's clock pin to the capture D pin, clock
                          insertion excluded
``*_skew_ps``             the largest less the smallest bit delay of the
                          bus
``*_arrival_spread_ps``   the spread of the D-pin arrivals, launch clock
                          latency included, for reference only
``*_worst_bit``           the bit with the largest delay
``*_verdict``             ``pass``, or ``MISS`` with the limit missed
========================  ================================================

The delay limit is read from ``[timing] max_delay_ns`` of
``signoff/wl_top.limits.toml``. That file has no key for the skew, so the
150 ps is taken from the requirements. The text report ends with the number
of buses within both limits at each corner and a line that lists every miss.

The script fails, and writes no table, when a corner's views cannot be
read, when a bus has a bit pin too few or a bit without a timing path, when
a bit does not run from exactly one register to exactly one first stage
across its pin, or when fewer than 40 buses come out at a corner. Misses of
the limits do not fail it. ``make selftest-gray-report`` cuts
``u_port5/lg_ib_wptr_gray[2]`` from its synchronizer
(``tests/cases/gray_report_cut_bit.tcl``) and requires both steps to reject
the result.

Nets across the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When each level's SPEF is read apart, a net that crosses a partition pin
keeps the parasitics of the top's side only in one level and of the
partition's side only in the other. The timer takes the network of the
driver's side and times every load beyond the pin with no wire delay. On
``u_port4/lg_ob_rptr_gray[3]`` the top's wire from ``place23041`` to the pin
is lost that way, 20.4 ps in a session of the top alone with the partition's
timing model. ``scripts/handoff/gray_stitch.py`` therefore
joins the 640 Gray-bus nets of both SPEF files at the pins, and the script
reads them after the levels. A bit whose path still has a driver with loads
outside its parasitics fails. The other nets across the pins (clocks, flags,
data) stay as read, and ``make check-gray`` and the other flat checks read
all of them without the join.

On top back end 5 and partition run 4 the join adds 1.0 to 45.7 ps to a
bus's delay at the slow corner. The report first times the bits as read, which gives exactly the
figures of ``make check-gray``, and lists both at the slow corner:

===========================  ===================  ===================
Bus (slow corner)            check-gray reading   gray-report
===========================  ===================  ===================
``u_port4/lg_ob_rptr_gray``  461.2 ps, 233.0 ps   487.0 ps, 187.4 ps
``u_port7/lg_ob_rptr_gray``  437.5 ps, 133.6 ps   466.2 ps, 140.8 ps
``u_port6/lg_ob_rptr_gray``  407.4 ps, 136.5 ps   423.7 ps, 139.5 ps
``u_port7/lg_ob_wptr_gray``  155.6 ps, 6.5 ps     201.3 ps, 31.0 ps
===========================  ===================  ===================

The check's skew is the spread of the D-pin arrivals. The report's skew is
the spread of the bit delays, without the launch clock. The four launch
flops of ``u_port4/lg_ob_rptr_gray`` are clocked 34.0 ps apart
(``u_link4.ob_rptr[3]`` last), so its arrival spread is 221.3 ps. The bus
misses the skew limit either way, at the slow corner only (73.2 ps at the
fast corner). That makes 39 of 40 buses within both limits at the slow
corner and 40 of 40 at the fast corner. The ASAP7 extraction has one RC
set, so ``SS.spef`` and ``FF.spef`` are the same and the corners differ in
their libraries only.

What is not signed off
----------------------

The partition's sign-off run 5 is OPEN on ``slack`` and ``electrical``, and
the top's whole run of top back end 5 is OPEN on ``slack``, ``clocks``,
``electrical`` and ``levels``. The project's own checks list further misses.
Every item stands in ``signoff/pending``, one row each here, with the figure
of the databases that you receive.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``wl_port`` slack
     - Setup -193.3 ps at SS in ``func`` (361 of 21,022 endpoints, long
       routed wires), output budgets -56.5 ps at SS (132 of 598, ``rp_data``),
       hold -8.0 ps at FF (72 endpoints in ``func``, 76 in ``shift``, scan
       inputs) and -4.7 ps at SS. Partition sign-off run 4 read -183.6 ps of
       setup on an earlier database that failed other checks.
     - partition sign-off run 5 (partition run 4)
   * - ``wl_port`` electrical
     - slew over 0.32 ns on 413 pins at SS (156 at TT, 122 at FF), up to
       1.06 ns at ``u_unpack.second_info`` D pins
     - partition sign-off run 5 (partition run 4)
   * - ``wl_top`` slack
     - Setup -334.0 ps at SS in ``func`` (822 of 16,613 endpoints,
       ``axi_wready`` to ``u_drain.u_axi.axi_wlast`` through 429 ps of hold
       delay cells), -175.3 ps at TT and -107.2 ps at FF (``scan_in[32]``).
       Output budgets -205.0 ps at SS on ``scan_out`` (idle in ``func``),
       -115.9 ps on ``mesh_out`` and up to -62.8 ps on ``rp_data``. Hold
       -7.8 ps at FF in ``func`` (14 endpoints), -55.5 ps at SS in
       ``shift`` (85), and output hold -51.0 ps in ``shift`` on the
       partitions' ``rp_*`` (2,130 endpoints at SS).
     - whole sign-off run of top back end 5 (back end 4: setup -408.9 ps,
       hold -128.4 ps at FF)
   * - ``wl_top`` clocks
     - clock slew 178.1 ps at TT against 60 ps on 52 ``clk_log`` pins
       (``u_link1.ob_rptr[0]/CLK``), in both modes
     - whole sign-off run of top back end 5
   * - ``wl_top`` electrical
     - slew over 0.32 ns on 2,247 pins at SS (942 at TT, 684 at FF), up to
       0.96 ns at ``place21276/A``
     - whole sign-off run of top back end 5
   * - ``wl_top`` levels
     - the partition's run is OPEN, not PASS
     - partition sign-off run 5
   * - ``clk_log`` skew across the levels
     - 105.3 ps against 100 ps (438.5 to 543.8 ps at SS)
     - ``make check-skew``, top back end 5 (back end 4: 237.7 ps)
   * - Gray buses
     - 1 of 40 over the 150 ps skew limit: ``u_port4/lg_ob_rptr_gray``
       233.0 ps (461.2 ps of delay, within 700 ps)
     - ``make check-gray``, top back end 5
   * - flat timing
     - In ``func`` at SS, setup -357.6 ps on ``clk_log`` (994 endpoints),
       -282.3 ps on ``clk_port<i>``, -142.5 ps on ``clk_mesh`` and -161.6 ps
       on the bounded crossings. In ``func`` at FF, hold -7.8 ps on
       ``clk_log`` and -7.3 ps on each ``clk_port<i>``. In ``shift``, hold
       -81.7 ps at SS and -59.2 ps at FF.
     - ``make -k check-flat-timing``, top back end 5
   * - setup at placement
     - ``clk_log`` -120.6 ps and ``clk_mesh`` -68.5 ps against the -56 and
       -50 ps aims
     - top back end 4
   * - hold repair at the top
     - 11,754 hold buffers on 4,342 endpoints, mostly on the event inputs
     - top back end 4
   * - the flow's slack tables
     - 0.0 for the ``path delay`` group on the global route's parasitics,
       where the path report gives -47.1 ps. The cause has not been found.
     - partition run 4
   * - the eco stage's route
     - The detailed route does not converge on the partition. Its repairs
       reached -26.0 ps of setup on their own estimate, and a fresh global
       route of the repaired netlist read -354.3 ps.
     - partition runs 3 and 4

Some checks passed with limits that sign-off notes in its report. You
should know them before you rely on the pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Note in the whole runs
   * - ``drc``
     - The deck ran on 36 of the partition's 153 windows and on 420 of the
       top's 2,100. The banks are black boxes, taken as their LEF pins.
   * - ``lvs``
     - ASAP7 has no LVS deck, so the metal and vias of the GDS were traced to
       the cells' pins and no device was extracted. At the top the partitions
       were traced to their pins, not inside.
   * - ``equiv``
     - compared only with ``scan_en`` at 0, with the ``scan_out`` outputs
       left out
   * - ``crossings``
     - At the top, the crossings inside ``wl_port`` are not seen, and the
       ``shift`` mode was not searched. The partition's own run checks its
       crossings.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/wl_port/`` and ``build/handoff/wl_top/``,
with the Gray-bus report and a manifest (``build/handoff/manifest.txt``).
"Wavellite-NIR flow", section "Hand-off views", lists every file and how it
is made.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/LEVEL/``
   * - routed layout
     - ``LEVEL.gds``, the top's with the partition's layout merged
   * - abstract
     - ``LEVEL.lef``
   * - timing models, one per corner
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - netlists
     - ``LEVEL.v``, and ``LEVEL.lvs.v`` with the physical cells and supplies
   * - parasitics
     - ``LEVEL.spef``, the same at every corner, since the kit has one set of
       extraction rules
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, as the timer holds them after
       the tree
   * - clock insertion
     - ``wl_port_clock_insertion.csv``, the partition's earliest and latest
       register arrival at each clock pin and corner
   * - Gray-bus report
     - ``build/handoff/gray_report.csv`` and ``gray_report.txt``

The top's models read the partition's model of the same corner and the
banks' typical-only view, so their arcs through the banks are estimates.
Read the partition either through its timing models, as the top's sign-off
does, or flat through its own netlist and parasitics, as the project's flat
checks do.
