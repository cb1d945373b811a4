Top back end 6
==============

The sixth pass of ``wl_top``, from synthesis to GDS on the views of
partition run 4, with the flow of ad988e6. It takes on four misses of top
back end 5 at their causes, each read from that run's routed database and
sign-off reports.

Causes and fixes
----------------

Gray pointer merged with the binary pointer
    The top bit of a Gray pointer equals the binary pointer's top bit, so
    both flops have one D input and ``opt_merge`` folds them into one. On
    back end 5 the netlist held three flops of ``ob_rptr_gray`` and three of
    ``ib_wptr_gray`` in each link, and the Gray top bit left from
    ``u_link<i>.ob_rptr[3]`` or ``u_link<i>.ib_wptr[3]``, which the anchors
    do not place at the partition pins (``u_port4/lg_ob_rptr_gray``: 233.0 ps
    of skew). ``opt_merge`` keeps two equal cells apart only when both carry
    ``keep``, so the synthesis script now marks both the Gray and the binary
    pointer registers of ``wl_port_link`` (``synth_keep_registers``). Each
    link now has four flops of each Gray pointer and four of each binary
    pointer. The partition's synthesized netlist is byte-identical with the
    change, so the partition was not rebuilt.

Clock slew at the typical corner
    An own session on back end 5's netlist and TT extraction found the same
    52 clock pins over 60 ps as sign-off. They sit on 14 nets: leaves whose
    far sinks lie up to 73 um from their buffer (``clknet_leaf_13_clk_log_regs``,
    177.7 ps at ``u_link1.ob_rptr[0]``), leaves that drive two banks as well
    (``clknet_leaf_9_clk_log_regs``, 103.1 ps), and repeater nets of
    ``repair_clock_nets`` that reach a few far registers. The tree stage now
    gives banks, and sinks more than 25 um from their leaf buffer, a
    ``BUFx8`` of their own at their centre, before the branches are padded.

Hold delay on setup-critical inputs
    The resizer's hold repair inserts delay at the first driver of a hold
    path whose hold-violating loads allow it, and it judges that by the best
    setup slack among those loads. For ``axi_wready`` that was the port
    itself, so three HB4 cells (429 ps at SS) sat on the worst setup path of
    back end 5, ``axi_wready`` to ``u_drain.u_axi.axi_wlast``. The tree stage
    now first finds every hold endpoint whose path runs through a pin with
    less than 150 ps of setup slack and puts its delay in front of the
    endpoint alone, while the endpoint's own setup slack allows it.

Long signal nets after the tree
    The tree stage's design repair now repeats signal nets over 100 um.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 20 s
     - 24,028 cells (back end 5: 23,930)
   * - cts
     - 492 s
     - 48 groups of far sinks split off on ``clk_log``; 5,531 long wires
       given 6,328 repeaters; 56 hold endpoints behind setup-critical pins,
       43 of them delayed at the endpoint with 44 HB4 cells; 11,855 hold
       buffers from the resizer (back end 5: 11,754)
   * - grt
     - 2,128 s
     - no overflow after 20 extra iterations (back end 5: 3); 2,111,273 um
       of wire (back end 5: 1,979,022 um)
   * - route
     - 6,604 s, 24.6 GB on 14 threads
     - 0 violations after 23 iterations (30,898, 8,786, 8,191, 1,901, 933,
       628, 507, 444, 373, 301, 194, 111, 83, 54, 27, 22, 22, 22, 7, 5, 1,
       1, 0), no antenna violation
   * - final
     - 181 s
     - see below
   * - gds
     - 122 s
     - partition layout merged

A second build of the tree stage on the same placement, without the 100 um
signal repeaters, was taken to global route for comparison and not routed
(``grt`` 2,078 s, 16 extra iterations, 2,016,424 um). Both global routes
were read in a fresh session on their databases, where the clock and Gray
nets carry the guides of their own route, against back end 5 read the same
way:

.. list-table::
   :header-rows: 1

   * - Global route, SS setup
     - Back end 5
     - Back end 6
     - Without the repeaters
   * - ``clk_log`` WNS, TNS, endpoints
     - -361.1 ps, -46.2 ns, 503
     - -420.0 ps, -159.7 ns, 1,321
     - -419.6 ps, -74.6 ns, 721
   * - ``clk_mesh``
     - -100.2 ps
     - -172.3 ps
     - -175.0 ps
   * - bounds (``path delay``)
     - -146.4 ps
     - -194.3 ps
     - -134.6 ps
   * - hold at FF, ``clk_log``
     - -3.3 ps
     - met
     - met

The repeaters double the failing ``clk_log`` endpoints on the global
routes and add 94,849 um of wire, so the 100 um limit is no gain at this
stage. Both builds share the worst path, ``axi_rvalid`` to
``u_drain.axi_error``, which carries five HB4 cells (700 ps at SS) from the
resizer's hold repair.

Why the inputs need hold delay
------------------------------

The input budgets count from the mean clock arrival through a reference
register, and at the fast corner the tree does not keep that register at
the mean. On the tree stage's database of this run, ``axi_rvalid`` counts
from ``u_log.slot_b[10]``, a register behind the clock gate
``u_log.u_slot_b_gate``, whose clock arrives at 284.8 ps at FF, while the
capture register ``u_drain.u_axi.read_bursts[2]`` is clocked at 335.5 ps.
The gated branch is balanced to the others at the slow corner, where the
padding is measured, and runs 50 ps early at the fast one, so every input
into ungated registers needs about 50 ps of delay at FF, several HB4 cells
at SS. The padding has to balance the tree at both corners, or gated and
free branches have to be built of the same cells, before the input paths
lose their hold cells.

The final stage
---------------

On the extracted routes (the flow's final stage), against back end 5:

.. list-table::
   :header-rows: 1

   * - Group
     - Back end 5
     - Back end 6
   * - ``clk_log`` setup, SS (WNS, TNS)
     - -309.5 ps, -55.1 ns
     - -501.9 ps, -273.8 ns
   * - ``clk_mesh`` setup, SS
     - -153.7 ps
     - -136.0 ps
   * - ``clk_port<i>`` setup, SS
     - -205.0 ps
     - -204.8 ps
   * - bounds (``path delay``), SS
     - -161.6 ps
     - -173.6 ps
   * - hold at FF, ``clk_log``
     - -7.8 ps
     - -5.2 ps

The worst ``clk_log`` path now runs from ``u_log.read_data_pair[0]``
(clocked at 583.1 ps) to ``u_drain.u_axi.entry0[139]`` (457.3 ps), and
its cells drive detoured routes in the band: the two-pin net of
``_22184_`` (AO21x1, 279.0 ps) spans 57.4 um and is routed over 217.2 um,
and the register's own output net spans 24.8 by 39.4 um and is routed over
151.1 um. The global route of this run needed 20 extra iterations against
back end 5's three, with 6.7% more wire, so the band is more crowded than
in back end 5 and its routes detour.

.. figure:: pictures/wl_top_readme.png

   The routed top of this run (final database), drawn by
   ``scripts/readme_picture.py`` with the units' registers shaded.

Whole sign-off run
------------------

``signoff run signoff/wl_top.toml -j 12 --record`` ran every check on this
layout in 5,631 s, beside the own checks below. It ended
**SIGNOFF FAIL**, with 25 checks passed, slack, electrical and levels
open, and clocks failed only on a stale row of ``signoff/pending`` (every
clocks item passed). Against back end 5's whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Top back end 5
     - Top back end 6
   * - ``slack``
     - 24 of 36 items; setup -334.0 ps at SS (822 endpoints), output
       budgets -205.0 ps, TT -175.3 ps and FF -107.2 ps on ``scan_in`` to
       SI, hold -7.8 ps at FF (14), -55.5 ps at SS in shift (85), output
       hold -51.0 ps in shift (2,130)
     - 24 of 36 items; setup -501.9 ps at SS (1,839 endpoints,
       ``u_log.read_data_pair[0]`` to ``u_drain.u_axi.entry0[139]``),
       output budgets -255.0 ps (``axi_rready``), TT -76.0 ps and FF
       -25.9 ps on ``scan_in`` to SI, hold -5.2 ps at FF (4), -213.1 ps at
       SS in shift (110, ``clk_log`` into ``clk_apb`` registers), output
       hold -99.4 ps in shift (3,639)
   * - ``clocks``
     - 17 of 19 items; clock slew 178.1 ps at TT on 52 pins
     - every clock item passes: clock slew at TT 35.9 ps (0 of 5,009
       pins over) and every port skew item; the one failing item is the
       pending row that still listed the clock slew of back end 5, which
       is now removed
   * - ``electrical``
     - slew over 0.32 ns on 2,247 pins at SS, up to 0.96 ns
     - 2,020 pins at SS (861 at TT, 566 at FF), up to 0.98 ns at
       ``_30630_/A2``; one pin 95.8 fF against 92.16 fF
   * - ``levels``
     - open: the partition's sign-off run 5 is OPEN
     - the same
   * - ``ir``
     - 0.90% (6.31 mV)
     - 0.93% on VDD (6.50 mV), 0.84% on VSS, against 1.4%
   * - ``drc`` (420 of 2,100 windows), ``lvs``, ``routing``, ``sdc``,
       ``constrained``, ``exceptions``, ``crossings``, ``equiv``,
       ``gatesim``, ``power``, ``grid``, ``macros``, ``placement`` and the
       RTL checks
     - pass
     - pass

Own checks
----------

On the routed top of this run, read flat with the partition's routed
views:

.. list-table::
   :header-rows: 1

   * - Check
     - Top back end 5
     - Top back end 6
   * - ``make check-skew``, ``clk_log`` across the levels
     - 105.3 ps (438.5 to 543.8 ps), miss
     - 88.3 ps (468.5 to 556.7 ps), pass
   * - ``make check-skew``, other domains
     - ``clk_mesh`` 43.3, ``clk_tb`` 47.7, ``clk_apb`` 60.6, ``clk_port<i>``
       43.4 ps
     - ``clk_mesh`` 33.8, ``clk_tb`` 56.6, ``clk_apb`` 78.2 (limit 80),
       ``clk_port<i>`` 43.4 ps
   * - ``make check-insertion``
     - ``clk_log`` 543.8, ``clk_mesh`` 330.0, ``clk_port<i>`` 272.5 ps
     - ``clk_log`` 556.7, ``clk_mesh`` 301.5, ``clk_port<i>`` 272.5 ps;
       ``clk_apb`` 734.4 ps (no limit)
   * - ``make check-gray``
     - 1 of 40 over: ``u_port4/lg_ob_rptr_gray`` 233.0 ps skew
     - 1 of 40 over: ``u_port5/lg_ob_rptr_gray`` 155.8 ps skew, 413.6 ps
       delay; ``u_port4`` 51.3 ps
   * - ``make -k check-flat-timing``, func SS
     - setup ``clk_log`` -357.6, ``clk_port<i>`` -282.3, ``clk_mesh``
       -142.5, bounds -161.6 ps; hold met
     - setup ``clk_log`` -501.9, ``clk_port<i>`` -282.5, ``clk_mesh``
       -136.8, bounds -173.6 ps; hold met
   * - func FF
     - hold ``clk_log`` -7.8, ``clk_port<i>`` -7.3 ps
     - hold ``clk_log`` -5.2 (6), ``clk_port<i>`` -7.3 ps (45 each)
   * - shift SS, FF
     - hold -81.7, -59.2 ps
     - hold -303.5 (6), -222.4 ps (26)
   * - ``make check-slvt``, ``check-channels``, ``check-shift-exceptions``
     - pass
     - pass: SLVT 0%, channels 9.94 to 10.26 um, 76 of 76 and 108 of 108
       first stages enabled from ``scan_en``

The u_port5 Gray bus has its four launch flops together now, within
5.3 um, but bits 0 and 1 also feed the link's own pointer compare, and
their nets run 69.5 and 48.6 um against 19.5 um for bits 2 and 3.

The shift-mode hold misses grew with ``clk_apb``, whose registers are
clocked up to 734.4 ps, 180 ps later than in back end 5, so the shift
clock's paths from ``clk_log`` registers into them need more delay than the
shift stage gave. The ``rp_*`` output hold in shift counts from the mean
arrival of the top's registers, while partition registers launch those
outputs, so it grows with the top's insertion. Neither cause was fixed in
this run.

Not run or not checked
----------------------

The two-stage route of the clock and Gray nets was kept as in back end 5.
The variant without the 100 um repeaters was not routed. The flat checks
read each level's SPEF apart and so leave out the wire beyond each
partition pin (see the Gray-bus report); their ``clk_log`` figures into the
partitions were not read again with the nets joined.

The run's figures were written to ``runs/signoff.csv`` (wire length
1.9468e+06 um, power 192.1 mW).

Gray-bus report
---------------

``make gray-report`` on this run's routed views, with the bus nets joined
across the partition pins (an excerpt of ``build/handoff/gray_report.txt``)::

   u_port0/lg_ob_wptr_gray       4  clk_port0     155.8      5.0        5.4  u_port0/lg_ob_wptr_gray[2]   pass
   u_port0/lg_ob_rptr_gray       4  clk_log       318.6     32.7       49.6  u_port0/lg_ob_rptr_gray[0]   pass
   u_port4/lg_ob_rptr_gray       4  clk_log       353.0     71.3       71.4  u_port4/lg_ob_rptr_gray[2]   pass
   u_port4/lg_ib_wptr_gray       4  clk_log       192.1      6.5        6.6  u_port4/lg_ib_wptr_gray[0]   pass
   u_port4/lg_ib_rptr_gray       4  clk_port4     181.4     14.9       15.1  u_port4/lg_ib_rptr_gray[0]   pass
   u_port4/timebase_gray        64  clk_tb        294.7     98.2       95.8  u_port4/timebase_gray[0]     pass
   u_port5/lg_ob_wptr_gray       4  clk_port5     157.9      3.9        5.1  u_port5/lg_ob_wptr_gray[2]   pass
   u_port5/lg_ob_rptr_gray       4  clk_log       428.5    152.2      158.9  u_port5/lg_ob_rptr_gray[0]   MISS skew
   u_port5/lg_ib_wptr_gray       4  clk_log       189.3      4.9        4.9  u_port5/lg_ib_wptr_gray[1]   pass
      ...
   gray report: buses within both limits: 39 of 40 at the slow corner, 40 of 40 at the fast corner
   gray report: 1 misses of the limits: u_port5/lg_ob_rptr_gray at slow (skew, 428.5 ps delay, 152.2 ps skew)

Scan shift
----------

``make check-scan-shift CHECK_STAGE=final`` flushed all 36 chains of the
top's final netlist with the partition's: PASS. Chain 32 now holds 3,066
flops (3,050 in back end 5), since the Gray pointers' top bits have flops
of their own.

Hand-off views
--------------

``make handoff`` then wrote every view of both levels from the final
databases (partition run 4 and this run), with the Gray-bus report and the
manifest, and ended without error.
