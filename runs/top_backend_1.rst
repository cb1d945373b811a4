Top back end, first pass
========================

The first pass took the top from placement through its clock trees to
global routing, with the partition at 164.16 x 82.08 um. Most trials read
the partition's abstract written at placement with ideal clocks, and the
last one read a model written with the partition's trees built. Global
routing did not converge, so the top was neither detail-routed nor
streamed.

Clock trees
-----------

With the tree builder's own handling, the banks, the partitions' ``clk_log``
pins and the 122 clock gates of ``clk_log`` shared one macro tree, and the
register tree was padded with 28 ``BUFx12f`` to meet the partitions'
insertion. On the previous placed top (with the earlier partition) the
top's registers then sat at 754 to 883 ps and one bank at 336 ps. The cts
stage now builds the register trees alone and feeds the partitions itself
(flow guide, "Top after placement"). The first feed, one net buffered by
``repair_clock_nets``, reached the partition pins between 205 and 510 ps.
The buffer chains of the second reached them between 295 and 320 ps.

.. list-table::
   :header-rows: 1

   * - Slow corner, after repair
     - One feed net
     - Buffer chains
   * - ``clk_log`` registers
     - 622 to 771 ps
     - 549 to 698 ps
   * - ``clk_log`` partition pins
     - 205 to 510 ps
     - 295 to 320 ps
   * - hold buffers
     - 2,778
     - 1,468
   * - setup WNS ``clk_log``
     - -281.5 ps
     - -234.3 ps
   * - hold WNS ``clk_log``, fast corner
     - -19.1 ps
     - -21.4 ps

The partition's model gives ``clk_log`` 277 to 379 ps of its own insertion,
so the partitions' registers are clocked up to about 700 ps and the 600 ps
cap is missed until the routed partition's views replace it. Its
``clk_port`` pin has 1,205 fF in this model, which the port's ``BUFx8``
drives in about 1.4 ns, so every ``clk_port`` group misses setup by about
1.2 ns and hold by about 0.85 ns. Neither figure means anything for the
top's own logic. At a placement density of 0.25 the hold repair chased
these misses at the ``ev_*`` pins and stopped with RSZ-0060 after 11,749
buffers.

With the model of the partition's built trees (``clk_log`` 145 to 200 ps
and ``clk_port`` 194 to 251 ps inside, at the slow corner) the trees came
out as follows, after repair.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Limits (insertion, skew)
   * - ``clk_log``, top registers and partitions
     - 411 to 559 ps
     - 147 ps
     - 600 ps, 100 ps
   * - ``clk_port<i>``, across the partition
     - 212 to 269 ps
     - 57 ps
     - 350 ps, 80 ps
   * - ``clk_mesh``
     - 223 to 271 ps
     - 49 ps
     - 350 ps, 80 ps
   * - ``clk_tb``
     - 252 to 310 ps
     - 58 ps
     - none, 80 ps
   * - ``clk_apb``
     - 372 to 690 ps
     - 318 ps
     - none, 80 ps

Hold was then met at both corners, but the repair took 12,248 HB cells
and needed ``-max_buffer_percent 40``. Of these, 10,962 sit in the
channels along the die edges, on the partitions' 3,640 event inputs, and
about 1,250 in the band, most of them at the banks' inputs. The top's SDC
times ``port<i>_ev_*`` from the mean arrival of ``clk_port<i>`` at the top,
which is the partition pin, while the partition's model asks for hold
against its registers, 194 to 251 ps later. The same buffers cost the
event inputs their setup (``clk_port<i>`` at -98 ps). Setup at the slow
corner was -173.7 ps on ``clk_log``, -90.9 ps on ``clk_mesh`` and -377.2 ps
on the bounded crossings, the worst being ``sts_late`` of ``u_port4`` into its
synchronizer in ``u_regs`` at the east edge.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Placement density
     - Adjustment M2 to M5, M6 and M7
     - Iterations
     - Overflow (M2, M4, M6)
   * - 0.60
     - 0.3, 0.3
     - 2
     - 287,239 (47,025, 101,206, 126,826)
   * - 0.45
     - 0.3, 0
     - 1
     - 146,145 (30,792, 93,634, 21,646)
   * - 0.25, before the tree
     - 0.3, 0
     - 1
     - 147,955 (39,352, 85,611, 22,910)
   * - 0.60, model with trees
     - 0.3, 0
     - 1
     - 150,324 (34,567, 93,272, 22,413)

Runs allowed 15 to 50 iterations were stopped after 20 to 45 minutes
without converging. The overflow lies over the bank row (x = 249 to
457 um) and nowhere else. Above the banks only M6 carries horizontal wires,
since the banks block M1 to M4, and the wires that cross them are the
banks' read data (``u_log.bank_rdata``), the 576 wires from the west mesh
stage to the east one, and the repair buffers on the log buses. A lower
placement density took the logic in the gaps between the banks from about
50% to about 40% of their rows but left the overflow as it was. The remedy
lies in the floorplan, which must give the band more horizontal tracks
where it passes the banks (a taller band, whose rows above and below the
banks bring M2 and M4) or take the mesh pass-through out of the bank row.
