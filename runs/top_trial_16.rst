Top trial 16
============

Top trial 15 again, with one flow change: the registers that launch the
partitions' ``lg_ib_wdata`` pins (the links' ``hold_word0``, 1,024 flops)
are anchored at those pins, like the other launch registers of partition
inputs (``anchor_partition_pins`` in the top settings, fraction 0.0). The
build ran ``make shift-wl_top`` in a folder of its own on the top RTL of the
freeze of 516d060 and the views of partition run 8, with the other settings
of trial 15. The build was held to three cores beside partition run 9, so its
stage times are not comparable with trial 15's.

The record also traces why trial 15's full global route converged so
slowly, with short global-route probes on the databases of trials 14, 15
and 16.

Why the links were anchored
---------------------------

In trial 15 the placer pulled most of each west and east link's hold
registers into the bank row, next to the log's return registers that feed
them, far from the partition pins that they drive. Mean places of the
``u_linkN.hold*`` cells after the shift stage (``x`` in um from the die's
west edge; the ``lg_ib_wdata`` pins of ``u_port0`` and ``u_port4`` lie between
x = 16 and 71 um, those of ``u_port3`` between 532 and 587 um):

.. list-table::
   :header-rows: 1

   * - Link
     - Trial 15
     - Trial 16 (after global placement)
   * - ``u_link0``
     - 298 (78 to 315)
     - 57 (16 to 106)
   * - ``u_link4``
     - 276 (80 to 300)
     - 53 (16 to 82)
   * - ``u_link3``
     - 511 (500 to 529)
     - 511 (452 to 587)

.. image:: pictures/wl_top_trial_16_placed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 15
     - Trial 16
   * - placement repair, ``clk_log``
     - -16.8 ps (TNS -76.5 ps)
     - -35.4 ps (TNS -404.5 ps)
   * - cell area after placement repair
     - 125,531 um2, 61%
     - 125,583 um2, 61%
   * - tree, ``clk_log``
     - -172.8 ps (TNS -9,439.9 ps)
     - -145.9 ps (TNS -5,337.2 ps)
   * - tree, bounded paths
     - -4.3 ps
     - met (+12.8 ps)
   * - shift-mode hold after the shift stage
     - met
     - met
   * - cell area after the shift stage
     - 127,344 um2, 62%
     - 127,555 um2, 62%

The worst path after placement repair runs from ``u_link7.queue_read``
through 37 cells of the log's queue accounting to
``u_log.queue_room_two[5]``; its wire is short. The worst path after the
tree is the same kind as in trials 14 and 15: ``axi_wready``, with its input
budget counted from the mean register arrival (545.7 ps at SS), into the
enable of a clone of the AXI skid buffer's entry clock gate, which the tree
clocks about 150 ps before the mean.

Why the full route converges slowly
-----------------------------------

``scripts/trials/grt_probe.sh`` runs the top's global-route stage up to its
full route and ends that after three congestion passes with the overflow
allowed (three threads). The probes of trials 14 and 15 and the trial 16
variants ran from a scratch copy of the script before it was written out;
the probe of trial 16 as built was run again with the committed script and
gave the same figures. Overflow after three passes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Trial 14 (RTL of 39ccbde)
     - Trial 15
     - Trial 16
     - Trial 16, M2 to M5 adjustment 0.0
     - Trial 16, signals on M8 too
   * - M2
     - 297
     - 1,408
     - 1,327
     - 759
     - 0
   * - M4
     - 1,845
     - 6,773
     - 4,983
     - 2,144
     - 0
   * - M6
     - 41,156
     - 48,485
     - 54,890
     - 60,277
     - 0
   * - all layers
     - 44,637
     - 57,637
     - 62,091
     - 64,959
     - 0 (after two passes)
   * - wire
     - 2,006,979 um
     - 2,154,045 um
     - 2,129,610 um
     - 2,132,832 um
     - 2,038,216 um

Almost all of it is horizontal overflow on M6 (trial 16's congestion report:
12,030 horizontal against 57 vertical), and every overflowing 50 x 25 um bin
lies between x = 300 and 450 um, the middle of the bank row, over the whole
height of the band and the partition edges beside it
(``scripts/trials/congestion_bins.py``). There M6 is the only horizontal
layer over the banks, which block M1 to M4, and over the partitions, which
route M1 to M5. Freeing the derated 15% of M2 to M5 changed little, so the
rows above and below the banks are not what is short. Routing signals on M8
as well removed the overflow in two passes, which shows that horizontal
tracks across the middle of the bank row are the bound; the specification
keeps M8 and M9 for power, so that probe is not a layout option.

``scripts/trials/cut_counts.tcl`` counts the nets whose pins lie on both sides
of a vertical cut, by the register or port behind each net's driver:

.. list-table::
   :header-rows: 1

   * - Source
     - Trial 14, x = 350
     - Trial 16, x = 350
     - Trial 14, x = 400
     - Trial 16, x = 400
   * - all nets
     - 3,038
     - 3,267
     - 3,017
     - 3,337
   * - mesh west stage
     - 583
     - 583
     - 583
     - 583
   * - slot registers ``slot_a``, ``slot_b``, ``slot_c``
     - 314
     - 513
     - 330
     - 480
   * - partitions' outbound words (``u_port0``, 1, 4, 5)
     - 512
     - 512
     - 512
     - 512
   * - bank read data (``u_bankN.u_ram``)
     - 597
     - 661
     - 398
     - 392
   * - return registers and their bank selects
     - 112
     - 116
     - 139
     - 144
   * - AXI skid buffer entries
     - under 5
     - under 5
     - 46
     - 101

The freeze's deferred slot register ``slot_c`` is a third 128-bit word that
goes to the write multiplexer of every bank, so it crosses the whole bank
row as ``slot_a`` and ``slot_b`` do. With it the nets across the middle of the
row rose by 7.5% at x = 350 um and 10.6% at x = 400 um over trial 14, whose
full route already needed 23 passes and 79 minutes. That is where trial 15's
full route spent its three hours.

Anchoring the links moved their hold registers out of the bank row and
improved the tree's ``clk_log`` slack by 26.9 ps and its TNS by 43%, but it
left the overflow about where it was.

Next: top trial 17 keeps the anchor and raises the band from 115 to 135 um.
The 20 um of rows that this adds above and below the banks carry about
1,100 more horizontal tracks across each cut after the flow's adjustments
(M2 at 0.039 um, M4 at 0.048 um and M6 at 0.064 um pitch), against the
200 to 320 nets that the freeze added there. It costs 6.7% of die height.
