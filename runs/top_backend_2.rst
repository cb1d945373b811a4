Top back end, second pass
=========================

The second pass took the top from a new floorplan to detailed routing,
with the routed partition's views (partition run 1, one Liberty file a
corner). It changed the band, the path of the mesh, the banks' height, the
clock trees and the global route, in that order, each for the cause that
the run before had shown.

Band and mesh
-------------

In top back end 1 the log's buses crossed the bank row only on M6, since
the banks block M1 to M4. A count of the nets that cross vertical cuts
through the bank row in that run's placement gave 1,924 to 2,558 nets a
cut, 563 of them the mesh wires between the two stages, against about
1,100 free M6 tracks over a bank:

.. code-block:: text

   cut x (um)   nets   mesh   bank write slots   pass registers   port words
   290          1,924  563    270                30               231
   342          2,463  563    284                255              392
   395          2,558  562    484                171              480

The mesh now leaves the band. Each bit passes a ``BUFx6f`` launch buffer
beside the west stage, runs over a partition row on M6 to a fixed repeater
in that row's middle channel, and goes on to the east stage. The net
between the two buffers is dont_touch, so that the repairs cannot route it
back through the band. The band grows from 95 to 115 um, which gives the
rows above and below the banks 15.5 um each of M2 and M4. Both changes
were judged at global routing after two congestion passes, from the same
tree:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow after two passes (M2, M4, M6)
   * - 95 um band, mesh in the band (top back end 1)
     - about 150,000 after one pass
   * - 95 um band, mesh over the rows
     - 66,048 (4,897, 15,268, 45,563)
   * - 115 um band, mesh over the rows
     - 2,942 (93, 975, 1,868)

The die is now 706.752 x 299.160 um, the core 704.592 x 297.000 um (inset
1.08 um). The floorplan check passes on the new placement.

Global routing
--------------

From the 115 um band, global routing with the 0.3 adjustment on M2 to M5
was still in its congestion passes after 16 of them (25 minutes),
and so were the earlier trials. The router also dropped the tree's
non-default rules one net at a time, each after another round of passes,
as it had on the partition. With the rules taken off and M2 to M5 derated
by 0.15, it converged with no overflow in 22 minutes (1,997,177 um of
wire). Its timing on the routes then showed clock wires routed on M2 and
M3: at the fast corner the ``clk_apb`` leaf of a reset synchronizer
arrived at 782 ps and that of the register it samples at 370 ps, which the
tree had put within 54 ps of each other, and hold read
-311.3 ps on ``clk_apb`` and -159.2 ps on ``clk_log`` at the fast corner.
Clock nets now take M5 to M7, the layer that the tree stage estimates.

Bank pins
---------

Detailed routing on that route stopped after four minutes with DRT-0255 on
56 bank pins. The 115 um band had put the banks at y = 107.19 um, where
their 24 nm M4 pins lie 6 nm off the M4 tracks (0.048 um pitch from
0.012 um). The banks now stand on a 2.16 um step, the common step of rows
and M4 tracks, at y = 105.84 um, and the macros stage fails on any bank
signal pin off the tracks.

Clock trees
-----------

The cts stage now pads every branch whose latest sink is 40 ps or more
ahead of the tree's latest, and lines the partitions' log registers up
with the top's latest sink. At the slow corner, on this placement:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Top back end 1
     - Limits (insertion, skew)
   * - ``clk_log``, top registers, banks and partitions
     - 464.8 to 543.6 ps
     - 78.8 ps
     - 147 ps
     - 600 ps, 100 ps
   * - ``clk_log``, top registers
     - 504.3 to 543.6 ps
     - 39.3 ps
     -
     - 80 ps
   * - ``clk_apb``
     - 642.6 to 684.4 ps
     - 41.8 ps
     - 318 ps
     - none, 80 ps
   * - ``clk_mesh``
     - 237.4 to 277.2 ps
     - 39.8 ps
     - 49 ps
     - 350 ps, 80 ps
   * - ``clk_tb``
     - 286.1 to 316.9 ps
     - 30.8 ps
     - 58 ps
     - none, 80 ps
   * - ``clk_port<i>``, with the partition's inside
     - 217.6 to 313.3 ps
     - 95.7 ps
     - 57 ps
     - 350 ps, 80 ps

The ``clk_port`` skew lies inside the partition, whose routed view gives
``clk_port`` 201.3 to 297.0 ps of its own insertion. Setup after the tree
reads -192.5 ps on ``clk_log``, -90.8 ps on ``clk_mesh``, -320.0 ps on the
bounded crossings and -265.4 ps on each ``clk_port<i>``. The last is the
partition's ``rp_data`` output budget: at the top, ``clk_port<i>`` reaches
no register of the top's own, so the budget counts from the clock port and
the partition's 250 ps of insertion falls inside it. Hold repair added
10,886 HB cells, most of them on the partitions' event inputs, as in top
back end 1.

Shift mode
----------

The new shift stage buffers ``scan_en`` (5,133 pins, 265 buffers) and reads
the shift SDC. There, before any repair, hold missed by up to 260.5 ps at
the fast corner, nearly all at the scan flops' D pins and at the
partitions' ``rp_*`` outputs, where a partition launches about 200 ps
before the top's ``clk_log`` registers capture. With those set aside in the
stage's session, 15 endpoints on the chains took 52 hold cells.

Detailed routing and final timing
---------------------------------

Detailed routing on 14 threads took 44 minutes (23.3 GB peak). It left 3
violations after its 64 passes, all Rect Only on M5 at the ``clk_apb`` pin
on the east edge, where the clock pin layer M5 runs along the edge:

.. code-block:: text

   pass        0       1      2      3    4   5   6   7 ... 63
   violations  21,867  5,848  5,219  807  181 86  22  11 ... 3

The antenna check found no violation (the kit's LEF has no antenna rules).
On the extracted routes at the slow corner, setup reads -560.2 ps on
``clk_log``, -262 to -263 ps on ``clk_port<i>``, -66.2 ps on ``clk_mesh``
and -164.6 ps on the bounded crossings. Hold at the fast corner reads
-205.6 ps on ``clk_log`` and -144.1 ps on ``clk_apb``. The worst setup path
runs from the merge's ``last_grant[5]`` (clocked at 673 ps, 433.7 ps clock
to output into its fanout) to port 4's link at the west end of the band,
with 330 ps in one long wire segment. The routes' clock latency, not the
logic, decides most of these figures, as the flat checks below show.

.. image:: pictures/wl_top_routed.png

Own checks on the routed design
-------------------------------

The flat checks read both levels' final netlists and the extracted SPEF of
the sign-off runs (partition sign-off run 3, top sign-off run 1), with
each partition's SPEF read into its instance.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - scan shift, ``make check-scan-shift CHECK_STAGE=final``
     - 36 chains of the top's final netlist flushed, 0 errors
     - every chain
   * - Gray buses, ``make check-gray``
     - 40 buses, worst delay 401.9 ps, worst skew 151.7 ps
       (``u_port4`` ``lg_ob_rptr_gray``, the only miss)
     - 700 ps, 150 ps
   * - clock skew, ``make check-skew``
     - ``clk_log`` 416.2 ps across the levels (472.4 to 888.6 ps),
       ``clk_apb`` 333.4 ps, ``clk_tb`` 85.2 ps, ``clk_port<i>`` 81.7 ps,
       ``clk_mesh`` 60.9 ps
     - 100 ps ``clk_log``, 80 ps each other domain
   * - clock insertion, ``make check-insertion``
     - ``clk_log`` 888.6 ps, ``clk_mesh`` 346.7 ps, ``clk_port<i>``
       298.5 ps
     - 600 ps, 350 ps, 350 ps
   * - SLVT share, ``make check-slvt``
     - 0% in both levels
     - 28%
   * - channels, ``make check-channels``
     - 9.94 to 10.26 um
     - 10 to 12 um
   * - flat timing, func, SS
     - setup -560.2 ps ``clk_log``, -291.5 ps ``clk_port<i>``, -75.1 ps
       ``clk_mesh``, -50.4 ps bounded crossings; hold -194.6 ps
       ``clk_log``, -38.8 ps ``clk_apb``
     - no violation
   * - flat timing, func, FF
     - setup -28.2 ps ``clk_log``; hold -213.6 ps ``clk_log``, -144.1 ps
       ``clk_apb``, -4.5 ps ``clk_mesh``
     - no violation
   * - flat timing, shift, SS
     - hold -704.2 ps (175 endpoints)
     - no violation

R9 of the design review is met on the routed top: ``clk_mesh`` reaches its
latest flop at 346.7 ps against the 350 ps cap, with 60.9 ps of skew.

The flat ``clk_port<i>`` setup figure is the partition's own miss
(-288.4 ps in its sign-off) plus a few ps. The ``clk_log`` figures follow
from the routed tree: the top's registers reach 888.6 ps where the tree
stage had them at 504 to 544 ps, while the partitions' log registers stay
at 472 to 550 ps. The first flat run named its report after the top SDC's
own variable ``mode``, which the script had also used, and left out the
partition crossings' bounds; the script's variable is renamed and the
figures above are from the second run.

Top sign-off run 1
------------------

The first whole run of ``signoff run signoff/wl_top.toml`` (commit cf6be8d,
99 minutes) ends FAIL with 20 checks passed:

.. code-block:: text

   PASS  equiv rtl design bench coverage mutants size placement macros grid
         drc lvs parasitics corners power constrained exceptions sdc goals lock
   FAIL  gatesim      0 of 22 items passed
   FAIL  structure    6 of 7 items passed
   FAIL  crossings    9 of 11 items passed
   FAIL  ir           0 of 2 items passed
   FAIL  clocks       14 of 19 items passed
   FAIL  electrical   1 of 13 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  slack        19 of 36 items passed
   OPEN  levels       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - Figure and cause
   * - gatesim
     - every run stops on seed 1 at the throttle assertion of the
       partition, which the top's runs simulate as RTL, on random start
       values; the guard waits for the partition's next rebuild, since it
       changes the partition's synthesized netlist
   * - structure
     - 19 constant AXI outputs not listed (address bits 0 to 4, length bits
       4 to 7, ``axi_bready``); listed since, and the check then passes
       alone
   * - crossings
     - two synchronizer crossings into ``clk_apb`` named by registers that
       synthesis merges; the entry names the merged registers since, and
       the check then passes alone
   * - ir
     - 1.70% on VSS and 1.95% on VDD against 1.4%, at 187.2 mW, both in the
       band east of the bank row
   * - clocks
     - ``clk_log`` port skew 247.9 ps against 55.6 ps, clock slew 276.9 ps
       at TT on 56 pins
   * - electrical
     - slew up to 11.6 ns at the buffers into each partition's ``scan_en``
       pin, whose view carries the partition's unbuffered load, and 0.32 to
       1.3 ns on long routed nets; 3 capacitance misses
   * - routing
     - the 3 Rect Only markers at the ``clk_apb`` pin; no open net among
       64,545
   * - slack
     - setup -560.2 ps (SS, func), hold -205.6 ps (FF, func) and
       -677.4 ps (SS, shift)
   * - levels
     - the partition's run is OPEN

Equivalence to the synthesized netlist and to the RTL is proved for all
4,650 outputs and every register, DRC passes all 258 rules of the deck and
LVS passes, with the partition's GDS merged. The figures went into
``runs/signoff.csv``.

Not done in this run
--------------------

- No repair after global routing or detailed routing. The routed clock
  latency of ``clk_log`` and ``clk_apb`` is the largest cause of the timing
  and clock misses, and the slew misses on long nets need a repair on the
  routes, which the ECO stage tried on the partition did not survive.
- The shift-mode hold misses at the scan flops' D pins and the partitions'
  outputs were set aside in the flow's shift stage and are not repaired.
- The top's grid was not strengthened for the IR drop.
- The ``clk_apb`` pin on M5 along the east edge, which leaves the 3 router
  markers, was not moved to a horizontal layer.
