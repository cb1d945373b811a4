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

You receive release 1.0 (commit ``f82b79c``, tag ``v1.0``). Its layouts are
those of two runs:

- partition run 4, whose final database is taken straight from the route
  without the eco stage
- top back end 6, built on the views of partition run 4

A figure on this page comes from the release's own ``make signoff`` (its
sign-off runs of both levels and the project's own checks) unless it names
another run. That ``make signoff`` rebuilt no stage, so it read exactly the
databases of the two runs above, and the partition's figures equal those of
partition sign-off run 5.

Neither level is signed off. In the release's ``make signoff`` both levels
ended SIGNOFF OPEN, the partition with 25 checks passed and the top with 26.
Both release runs (``signoff run ... --release``) fail, because every open
item fails a release bar. The partition's release run read SIGNOFF FAIL with
26 checks passed. The open items are listed under `What is not signed off`_.

Outline and placement
---------------------

The die of ``wl_top`` is 698.112 x 297.000 um and the outline of ``wl_port``
162.00 x 81.00 um. Both were fixed at RTL freeze. The placement below was
read from the layout of top back end 6 that release 1.0's sign-off run
exported (``build/signoff/wl_top/layout/final.def``), and it is the same as
on top back end 5.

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
the die edges are 9.94 to 10.26 um wide (``make check-channels``, limit
12 um), and each holds the port buffers of the cluster pins that cross it.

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
from the same layout of top back end 6. They are those of top back end 5.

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
from the partition's abstract in the release's hand-off
(``build/handoff/wl_port/wl_port.lef``, written from the final database of
partition run 4 and identical to ``build/wl_port/views/wl_port.lef``). It is
a block of 162 by 81 um with 638 signal pins on M3, 640 on M5, and metal
obstructions on M1 to M5.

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
     - ``ev_start`` (M3), ``throttle`` (M5)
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
registers from its clock pins. The release's hand-off lists them in
``build/handoff/wl_port/wl_port_clock_insertion.csv``. The rising arcs are
listed below. The falling arcs are up to 8.2 ps longer.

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
both levels (``make check-insertion`` and ``make check-skew`` in release
1.0's ``make signoff``), every domain is within its limits:

.. list-table::
   :header-rows: 1

   * - Clock
     - Arrival at SS
     - Skew at SS
     - Limits (insertion, skew)
   * - ``clk_log``
     - 468.5 to 556.7 ps over 12,290 sinks
     - 88.3 ps
     - 600 ps, 100 ps
   * - ``clk_port<i>``
     - 229.1 to 272.5 ps over 9,129 sinks each
     - 43.4 ps
     - 350 ps, 80 ps
   * - ``clk_mesh``
     - 267.7 to 301.5 ps over 1,152 sinks
     - 33.8 ps
     - 350 ps, 80 ps
   * - ``clk_tb``
     - 297.8 to 354.4 ps over 589 sinks
     - 56.6 ps
     - none, 80 ps
   * - ``clk_apb``
     - 656.2 to 734.4 ps over 202 sinks
     - 78.2 ps
     - none, 80 ps

These flat figures were measured at SS only. The top's flat earliest and
latest arrivals at TT and FF have not been measured. The flat read takes each
level's SPEF apart, so it leaves out the wire beyond each partition pin (see
`Nets across the partition pins`_), and the ``clk_log`` arrivals inside the
partitions have not been read with those nets joined. ``clk_apb`` reaches its
registers 180 ps later than on top back end 5, for a cause not yet traced,
and its skew is 1.8 ps inside the limit. At every corner, the release's
sign-off runs give the mean arrival at each level's own registers, which is
also the reference of that level's port budgets (below):

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - SS
     - TT
     - FF
   * - ``clk_port``
     - partition
     - 258.7 ps
     - 191.6 ps
     - 154.7 ps
   * - ``clk_log``
     - partition
     - 187.3 ps
     - 138.0 ps
     - 110.7 ps
   * - ``clk_shift``
     - partition
     - 250.7 ps
     - 185.6 ps
     - 149.7 ps
   * - ``clk_log``
     - top
     - 508.3 ps
     - 385.6 ps
     - 315.6 ps
   * - ``clk_mesh``
     - top
     - 277.6 ps
     - 217.5 ps
     - 184.0 ps
   * - ``clk_tb``
     - top
     - 322.7 ps
     - 243.1 ps
     - 198.5 ps
   * - ``clk_apb``
     - top
     - 696.7 ps
     - 520.9 ps
     - 419.3 ps
   * - ``clk_shift``
     - top
     - 441.0 ps
     - 335.6 ps
     - 275.8 ps

The top's means count only the top's own registers. ``clk_port<i>`` reaches
no register of the top, so the top has no mean arrival for it.

Port budgets and their reference
--------------------------------

Sign-off counts a port budget from the mean clock arrival at the level's own
registers, so the budgets follow the tree ("Wavellite-NIR constraints" gives
the SDC, and ``signoff help timing`` the rule). At each corner the
constraints take the register whose clock arrival is nearest that mean as the
reference pin (``u_drain.trace_base[13]`` for ``clk_log`` at SS). The table
gives the reference as the top's sign-off run of release 1.0 read it (the
port delays in its ``timing/func/SS`` and ``timing/shift/SS`` constraints).
Every minimum delay is 0 ps.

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
     - the mean ``clk_log`` arrival at the top's registers (508.3 ps at SS)
   * - ``mesh_in`` (west), ``mesh_out`` (east)
     - ``clk_mesh``
     - 550 ps in and out
     - the mean ``clk_mesh`` arrival (277.6 ps at SS)
   * - ``apb_*``
     - ``clk_apb``
     - 4 ns in and out
     - the mean ``clk_apb`` arrival (696.7 ps at SS)
   * - ``scan_in``, ``scan_out`` in ``func``, where they are idle
     - the chain's clock
     - not timed, since no SI pin is selected while ``scan_en`` is low; a
       500 ps delay only anchors each port
     - chains 4i to 4i+2 the ``clk_port<i>`` pin, the others the mean
       arrival of their clock
   * - every port in ``shift``
     - ``clk_shift``
     - 4 ns in and out
     - the mean ``clk_shift`` arrival at the top's registers (441.0 ps at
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
top's hold repair covers the 0 ps minimum delay (top back end 6 put 11,855
hold buffers on 4,426 endpoints, mostly on these inputs). In the top's
sign-off run of release 1.0 the event inputs meet hold by 6.8 ps at FF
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
     - From the fourth ``clk_port<i>`` edge after the fall, the cluster
       samples ``port<i>_throttle`` high, ``port<i>_rp_push`` low and
       ``port<i>_rp_irq`` and ``port<i>_rp_pins`` zero. ``throttle`` stays
       high until both halves of the port's buffers run again, at least 32
       port cycles after the release. ``rp_data`` holds. Bit i of ``LOST`` is set if ``CTRL`` holds record.
       No other port, the AXI master and the APB slave are touched.
     - every event that port i held, and those it sampled until the cluster
       saw ``throttle``
     - ``reset_port``, ``reset_port_release``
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
   during a port or log reset until the port runs again (`A reset of one
   domain alone`_ gives when it rises).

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

A recording runs as follows. Set the region, write record to ``CTRL`` and
let each cluster assert ``ev_start``. Read ``LOST`` before you write idle,
because a change of mode clears it ("Wavellite-NIR interface", section
"Registers"). Then write idle, wait for the drain busy bit of ``STATUS``
(bit 10) to fall, and read ``TRACE_COUNT``. Start a new recording only while
``STATUS`` shows the drain idle.

A replay runs as follows. Write the ``TRACE_COUNT`` of the recording to
``REPLAY_LEN``, write replay to ``CTRL``, wait until the port queues have
been filled, then let the clusters start, each asserting ``ev_start``. No
status bit shows the queues full, so wait a fixed time. Each port holds 274
words of lookahead (its 256-word queue, its link's two hold registers, its
inbound buffer and the second stage), and the drain moves two words a
``clk_log`` cycle, so filling all eight ports takes about 1,100 cycles
(1.2 us) plus the memory's read latency.
Records that a port holds ahead of its first start record add to the wait,
because the port releases them only as it unpacks them, one record a port
cycle, and their words pass through the drain as well. Add one cycle of the
slowest port clock for each such record, counted over all ports because a
full queue holds up the drain for every port, and one ``clk_log`` cycle for
every two words that these records fill.
Read ``LATE`` when ``STATUS`` shows replay done (bit 12).

The replay reproduces the recording's timing only as far as the lookahead
reaches. With ``STAGE_DEPTH`` 4 the recording needs at most 206 of each
port's 274 words ("Wavellite-NIR specification", section "Record-to-log lag
and replay lookahead"), which leaves 68 words. A port that logs at the full
rate of 0.67 words/ns uses them up in about 101 ns. Start each cluster within
about 95 ns of its recorded distance from the others, and keep each port
clock at its recorded frequency, so that the time by which a cluster runs
ahead of or behind its recording, relative to the others, never passes that
figure. Ports that logged at a lower rate tolerate proportionally more (66
words at their own rate). Beyond the limit the records are released late
with ``sts_late``, never out of order.

Scan chains
-----------

The top has 36 chains. Chains 4i to 4i+3 run through partition i, and chains
32 to 35 through the top's own flops. Every flop was swapped to
``SDFHx1_ASAP7_75t_R`` after synthesis (``flow/scan_swap.py``) and stitched by
location in stripes 5.4 um tall, one clock domain to a chain
(``flow/scan_stitch.py``), so no chain needs a lockup latch and none ends on
a synchronizer's first stage. The lengths below are those that ``make
check-scan-shift`` traced and flushed without error on the final netlists of
partition run 4 and top back end 6 (``CHECK_STAGE=final``), and again on
their placed netlists in release 1.0's ``make signoff``.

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
     - 3,066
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

The block holds 87,257 scan flops: 10,281 in each partition and 5,009 in the
top. Chain 32 is 16 flops longer than on top back end 5, because the top bit
of every Gray pointer in the links now has a flop of its own. The longest
chain has 3,066 flops, so one load or unload takes 3,066 shift cycles
(30.7 us at 100 MHz). The ``SDFH`` flops have only an inverting output, and
the top's wiring adds no inverter to any chain, so a bit comes out of a chain
inverted when the chain has an odd number of flops, as the last column says.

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
     - ``build/signoff/wl_top/layout/final.def`` (top back end 6, as
       release 1.0's sign-off run exported it), ``flow/wl_top/grid.tcl``
   * - ``wl_port``
     - ``VDD`` and ``VSS`` on 30 M5 straps each, 0.12 um wide, every 5.4 um,
       over the full height of the outline, joined by the top from its M6
       straps
     - ``build/handoff/wl_port/wl_port.lef`` of release 1.0 (partition
       run 4), ``flow/wl_port/grid.tcl``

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
folder, the script wrote exactly the committed list. It was not run again on
top back end 6, but every one of the 624 points lies on an M9 strap of its
rail in the layout of top back end 6 named above. Any drop in your package
and grid ahead of the bumps is outside the figures below.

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
     - 0.27% (1.92 mV) on ``VSS`` at 11.54 mW, 0.23% on ``VDD``
     - its 30 M5 pins of each rail, taken as ideal supplies
     - release 1.0, as partition sign-off run 5
   * - top
     - 1.4% (9.8 mV)
     - 0.93% (6.50 mV) on ``VDD``, 0.84% on ``VSS``, with 3.5 mW charged
       to every bank and each partition at 11.54 mW
     - the 336 ``VDD`` and 288 ``VSS`` feed points of the bump list
     - release 1.0
   * - sum
     - 1.9% (13.3 mV), under 2% (14 mV)
     - 1.20% (8.42 mV), the worse rail of each level added
     -
     -

The top's sign-off run gives 192.1 mW for the block at TT on the
testbench's ``workload`` activity. The activity comes from a run without
cell delays, so glitch power is left out.

Figures that are estimates
--------------------------

The bank macro ``fakeram_256x128`` has only a typical timing view, the
platform's ``fakeram_256x128.lib``, which the flow and sign-off read at every
corner (``signoff/wl_top.toml`` gives the macro no views of its own). The
top's SDC derates the banks' cell delays by 10% each way for this reason. The
following figures rest on that view and are therefore estimates:

- the top's setup and hold on every path that starts or ends at a bank, at
  every corner (sign-off notes it in the ``slack`` check of the top's run),
  and the flat checks' figures on such paths
- the top's power (192.1 mW) and static IR drop (0.93%), because a bank's
  power is only what its Liberty and the 3.5 mW charged to every bank state
- the top's paths from every bank to the links' read registers, which
  carry the replay words across the band

The worst setup path of the top (``u_log.read_data_pair[0]`` to
``u_drain.u_axi.entry0[139]``) runs from register to register and touches no
bank. The partition contains no macro, so its own sign-off figures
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
applied. In release 1.0's ``make handoff`` each session took about 6.3
minutes and 5.6 GB on 4 threads.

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
was lost that way on top back end 5, 20.4 ps in a session of the top alone
with the partition's timing model. That figure was not measured again on top
back end 6. ``scripts/handoff/gray_stitch.py`` therefore joins the 640
Gray-bus nets of both SPEF files at the pins, and the script reads them after
the levels. A bit whose path still has a driver with loads outside its
parasitics fails. The other nets across the pins (clocks, flags, data) stay
as read, and ``make check-gray`` and the other flat checks read all of them
without the join.

In the report of release 1.0 the join adds 0.8 to 51.8 ps to a bus's delay at
the slow corner. The report first times the bits as read, which gives exactly
the figures of ``make check-gray``, and lists both at the slow corner (delay,
then skew):

===========================  ===================  ===================
Bus (slow corner)            check-gray reading   gray-report
===========================  ===================  ===================
``u_port5/lg_ob_rptr_gray``  413.6 ps, 155.8 ps   428.5 ps, 152.2 ps
``u_port6/lg_ob_rptr_gray``  406.4 ps, 136.5 ps   421.4 ps, 140.6 ps
``u_port7/lg_ib_wptr_gray``  290.5 ps, 115.7 ps   308.2 ps, 123.9 ps
``u_port4/lg_ob_rptr_gray``  301.2 ps, 51.3 ps    353.0 ps, 71.3 ps
===========================  ===================  ===================

The check's skew is the spread of the D-pin arrivals. The report's skew is
the spread of the bit delays, without the launch clock. Only
``u_port5/lg_ob_rptr_gray`` misses the skew limit, either way, and at the
slow corner only (57.7 ps at the fast corner). Its four launch flops sit
within 5.3 um of one another, but bits 0 and 1 also drive the link's own
pointer compare, and their nets run 69.5 and 48.6 um against 19.5 um for
bits 2 and 3 (top back end 6). That makes 39 of 40 buses within both limits
at the slow corner and 40 of 40 at the fast corner. The ASAP7 extraction has
one RC set, so ``SS.spef`` and ``FF.spef`` are the same and the corners
differ in their libraries only.

What is not signed off
----------------------

In the release's ``make signoff`` the partition is OPEN on ``slack`` and
``electrical``, and the top on ``slack``, ``electrical`` and ``levels``.
Every ``clocks`` item of the top passes, clock slew at TT included. The
project's own checks list further misses. Every item stands in
``signoff/pending``, one row each here, with the figure of the databases
that you receive.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``wl_port`` slack
     - Setup -193.3 ps at SS in ``func`` (361 of 21,022 endpoints,
       ``u_stage.g_queue[6].late_seen`` to ``u_release.rp_irq[13]``, long
       routed wires), output budgets -56.5 ps at SS (132 of 598,
       ``rp_data`` from the release lanes), hold -8.0 ps at FF (72 endpoints
       in ``func``, 76 in ``shift``, scan inputs such as
       ``u_stage.g_queue[1].g_entry[2].aux[4]/SI``), -4.6 ps at TT and
       -4.7 ps at SS (``u_encode.pack_length[3]/SI``). The ports into
       synchronizer first stages meet shift-mode hold.
     - release 1.0, as partition sign-off run 5 (partition run 4)
   * - ``wl_port`` electrical
     - slew over 0.32 ns on 413 pins at SS (156 at TT, 122 at FF), up to
       1.06 ns at ``u_unpack.second_info`` D pins on long routed nets, which
       no stage repairs after the tree while the eco stage is left out
     - release 1.0, as partition sign-off run 5 (partition run 4)
   * - ``wl_top`` slack
     - Setup -501.9 ps at SS in ``func`` (1,839 of 16,645 endpoints,
       ``u_log.read_data_pair[0]`` to ``u_drain.u_axi.entry0[139]``, whose
       cells drive routes detoured through the crowded band, such as a
       57.4 um net routed over 217.2 um), -76.0 ps at TT and -25.9 ps at FF
       on ``scan_in`` to SI pins. Output budgets -255.0 ps at SS (1,141 of
       4,657, ``u_log.queue_space[1]`` to ``axi_rready``) and -2.9 ps at TT
       (8 ``scan_out`` endpoints). Hold -5.2 ps at FF in ``func`` (4
       endpoints, ``u_link7.hold_count``) and -213.1 ps at SS in ``shift``
       (110 endpoints, ``u_drain.count_value[19]`` to
       ``u_regs.count_copy[19]``, ``clk_log`` into ``clk_apb`` registers,
       whose tree reaches 734.4 ps). Output hold -99.4 ps in ``shift`` on
       the partitions' ``rp_*`` outputs (3,639 endpoints at SS), because the
       shift SDC counts them from the mean arrival of the top's registers
       while partition registers launch them.
     - release 1.0, as the whole sign-off run of top back end 6 (back end 5:
       setup -334.0 ps)
   * - ``wl_top`` electrical
     - slew over 0.32 ns on 2,020 pins at SS (861 at TT, 566 at FF), up to
       0.98 ns at ``_30630_/A2``, and 95.8 fF against 92.16 fF at
       ``_29573_/Y``, on long and detoured routed nets, which no stage after
       the tree repairs while the eco stage is left out
     - release 1.0, as the whole sign-off run of top back end 6
   * - ``wl_top`` levels
     - The partition's run is not PASS. It is open on slack and electrical,
       and every other check passes.
     - release 1.0
   * - setup at placement
     - ``clk_log`` -117.6 ps and ``clk_mesh`` -52.1 ps against the -56 and
       -50 ps aims. The table's ``path delay`` row reads 0.0 for the reason
       given under the flow's slack tables. The partition meets its aim
       (-4.1 ps).
     - top back end 6, partition run 4
   * - clock tree
     - Every domain is within its limits at SS, ``clk_log`` with 88.3 ps of
       skew across the levels (limit 100) and 556.7 ps of insertion (limit
       600), ``clk_apb`` with 78.2 ps of skew (limit 80). The ``clk_log``
       figure into the partitions has not been read with the nets across the
       pins joined, and the cause of the ``clk_apb`` insertion of 734.4 ps,
       180 ps later than on back end 5, has not been traced.
     - ``make check-skew`` and ``make check-insertion``, release 1.0
   * - Gray buses
     - 1 of 40 over the 150 ps skew limit: ``u_port5/lg_ob_rptr_gray``
       155.8 ps (413.6 ps of delay, within 700 ps), 152.2 ps in the Gray-bus
       report. Bits 0 and 1 also drive the link's own pointer compare, and
       their nets are the longer ones.
     - ``make check-gray``, release 1.0
   * - hold repair at the top
     - 11,855 hold buffers on 4,426 endpoints, mostly on the partitions'
       event inputs, which the budgets count from the ``clk_port<i>`` pin
       while the partition holds them against registers about 250 ps later.
       On ``clk_log`` inputs the reference register sat behind a clock gate
       that runs 50 ps early at FF (``u_log.slot_b[10]`` at 284.8 ps against
       335.5 ps at the capture register on the tree stage's database), so
       inputs such as ``axi_rvalid`` carry up to five HB4 cells (700 ps at
       SS) into setup-critical paths. The tree stage's delay at the endpoint
       moved only 43 endpoints. The partition's ``clk_port`` insertion was
       not lowered (215.1 to 273.7 ps at SS in its model, against about
       190 ps derived in "Wavellite-NIR flow"), because no tree option tried
       in partition trial 2, which is not part of the release, moved its
       latest registers, which are gated, below 255 ps.
     - top back end 6
   * - flat timing
     - In ``func`` at SS, setup -501.9 ps on ``clk_log`` (4,495 endpoints),
       -274.6 to -282.5 ps on ``clk_port<i>`` (974 or 975 each, the
       partition's own paths), -136.8 ps on ``clk_mesh`` (123) and
       -173.6 ps on the bounded crossings (97), hold met. In ``func`` at FF,
       hold -5.2 ps on ``clk_log`` (6) and -7.3 ps on each ``clk_port<i>``
       (45 each, inside the partition), setup -5.7 ps on ``clk_log`` and
       -25.9 ps on ``clk_mesh`` (one endpoint each). In ``shift``, hold
       -303.5 ps at SS (6) and -222.4 ps at FF (26). The flat read leaves
       out the wire beyond each partition pin.
     - ``make -k check-flat-timing``, all four sessions, release 1.0
   * - the flow's slack tables
     - 0.0 for the ``path delay`` group on the partition's global routes,
       where the path report gives -47.1 ps. ``find_timing_paths`` screens
       each path against ``-slack_max`` before its real slack is known, and
       drops a ``set_max_delay -ignore_clock_latency`` path into a late
       capture clock. The fix goes in with the next rebuild of both levels,
       and ``make selftest-slack-tables`` fails on the committed flow until
       then. Partition trial 2, which is not part of the release, ran the fix
       and read the bounded group at -48.0 ps on partition run 4's global
       routes.
     - partition run 4, slack tables
   * - the eco stage's route
     - The detailed route does not converge on the partition. Rerouting
       every net ran over 2 h 40 min without ending, and rerouting the 1,719
       changed nets with 22,481 neighbours went 44,650, 13,273, then 56,833
       violations and was stopped. Its repairs reached -26.0 ps of setup on
       their own estimate, but a fresh global route of the repaired
       partition read -354.3 ps against -162.3 ps without the repairs. The
       default build leaves the stage out (``ECO=no``), so slew and the setup
       on long routed wires stay unrepaired.
     - partition runs 3 and 4

Some checks passed with limits that sign-off notes in its report. You
should know them before you rely on the pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Note in the release's sign-off runs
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
   * - ``gatesim``
     - The testbench ran on the synthesized and on the final netlist of each
       level, from three random starts and from all ones, with the cells'
       Liberty functions and no delay (22 of 22 items at each level). No run
       with annotated delays was made.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/wl_port/`` and ``build/handoff/wl_top/``,
with the Gray-bus report and a manifest (``build/handoff/manifest.txt``).
For release 1.0 it wrote 27 files from the final databases of partition
run 4 and top back end 6.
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
     - ``LEVEL.spef``, with ``LEVEL_slow.spef``, ``LEVEL_typical.spef`` and
       ``LEVEL_fast.spef`` linked to it, since the kit has one set of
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
