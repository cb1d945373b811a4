Partition trial 1
=================

A trial of ``wl_port`` from floorplan to global route, in a build folder of
its own, on the flow of this session with three changes in the
partition's scripts. It was judged at global route and not routed, and its
changes are not in the default build. The figures before are those of
partition run 4.

Changes
-------

Scan chains in clock tree order
    After the tree is built, each chain is stitched again: its flops are
    taken leaf by leaf, each leaf's flops in nearest-neighbour order from
    the chain's scan input, the last flop kept. Consecutive flops on a chain
    then share a leaf net far more often (leaf changes along the four chains
    2,276, 2,595, 2,501 and 1,003 before, 415, 524, 395 and 145 after), so
    their QN to SI paths see almost no skew.

Repeaters on long nets
    ``repair_design -max_wire_length 60`` at placement and after the tree,
    for the 96 um ten-pin net on a ``BUFx6f`` that cost 504.8 ps once routed
    in partition run 4.

Repair on the global route's parasitics
    Design repair, setup repair (four passes), hold repair and design
    repair again, between ``global_route -start_incremental`` and
    ``-end_incremental``, with ``detailed_placement`` before the incremental
    route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 4
     - Trial 1
   * - placement repair, ``clk_port`` WNS
     - -4.1 ps
     - -3.4 ps (504 repeaters on 488 long nets)
   * - hold endpoints before the tree stage's hold repair
     - 2,927
     - 1,413
   * - hold buffers inserted by the tree stage
     - 2,445
     - 932
   * - HB cells in the global route's database
     - 2,446
     - 1,065
   * - setup after the tree, ``clk_port``
     - -7.6 ps
     - -5.6 ps
   * - global route, setup ``clk_port`` on its parasitics
     - -162.3 ps (333 endpoints)
     - -220.3 ps after the design repair there; the setup repair reached
       -124.2 ps (162 endpoints) on that estimate; after the incremental
       route -544.3 ps (829 endpoints)
   * - global route, hold ``clk_port`` at FF
     - -8.1 ps (62 endpoints)
     - -14.1 ps (9 endpoints)
   * - slew and capacitance violations on the global routes
     - 301
     - 214
   * - wire length, global route
     - 522,961 um
     - 549,323 um
   * - cell area at global route
     - 8,861 um2 (70%)
     - 9,056 um2 (72%)

The figures after the incremental route were read twice, by the stage and
by a fresh session on its database, with the same result.

What the trial shows
--------------------

The restitch is a clear gain: the tree stage's hold repair needs 62% fewer
buffers, and the global route's database holds 1,065 HB cells against
2,446. The restitch is kept in ``flow/scan_restitch.tcl``, which the
partition's tree stage sources from its next run on, after the tree and
ahead of the repairs.

The repair on the global route's parasitics fails again, as in partition
run 1b. Its worst path after the incremental route runs from ``ev_irq[2]``
through a hold buffer that the grt-stage hold repair put on the port
(``hold11324``, 324.0 ps) and the port's input buffer (``input9338``,
274.9 ps) to ``u_capture.irq[2]`` (228.0 ps of wire). The port and the
capture flop both sit at x = 69 um in the top row, but legalization after
the repair moved ``input9338`` from x = 51.3 um to 39.7 um along that row,
and the two nets' routes came back with 145 and 240 guide boxes. The top
rows under the north edge, which carries the ``ev_*``, ``rp_*``,
``throttle`` and scan pins, are too full for the repair's new cells to land
near their nets. The stage stays without repair until those rows have room
(a keep-out or lower density under the north pins).

Setup on the global routes read -220.3 ps before the setup repair, after
the 60 um repeaters and the design repair there, against -162.3 ps in
partition run 4 without either. The trial does not separate the two
shares, so the limit is not taken over as it stands.

Output registers of ``rp_*`` and ``throttle``
---------------------------------------------

``scripts/port_registers.py`` read partition run 4's final database: every
``rp_*`` and ``throttle`` bit leaves from a register through two buffers or
inverters, so no RTL change is needed. The registers are not placed at
their pins, because the anchors do not cover these ports::

   rp_data: 384 bits, 0 not from a register, register to pin 1.6 to 75.2 um, mean 15.1 um
   rp_irq: 32 bits, 0 not from a register, register to pin 19.9 to 37.8 um, mean 28.0 um
   rp_pins: 32 bits, 0 not from a register, register to pin 20.2 to 40.7 um, mean 30.1 um
   rp_push: 6 bits, 0 not from a register, register to pin 30.3 to 45.6 um, mean 37.1 um
   throttle: 1 bits, 0 not from a register, register to pin 48.5 to 48.5 um, mean 48.5 um

The farthest, ``u_release.g_lane[5].data[34]`` for ``rp_data[354]``, lies
75.2 um from its pin. Anchoring these registers at their pins is the fix
for the 56.5 ps output budget miss. It was not tried here, and it adds to
the crowding of the north rows described above.

Not run
-------

The trial was not routed, not extracted and not signed off, and its
views were not written. The shift-mode figures were not compared.
