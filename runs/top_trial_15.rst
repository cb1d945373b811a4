Top trial 15
============

The top's RTL of the new freeze (offset queue stripes, the deferred bank
write and the links' hold registers) laid out by ``make grt-wl_top`` in a
build folder of its own, on the views of partition run 8 and the flow of
trial 14. The partition's own RTL of the freeze was not in this build: its
views are those of run 8, and its pins are unchanged. The build answers
whether the top's new logic fits and meets timing where trial 14 did, before
the partition of the freeze is routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 14 (RTL of 39ccbde)
     - Trial 15 (RTL of the new freeze)
   * - top cells after synthesis
     - 33,184 (6,443 flops)
     - 40,732 (8,661 flops)
   * - cell area after synthesis
     - 15,400 um2
     - 16,535 um2
   * - placement repair, ``clk_log``
     - met
     - -16.8 ps (TNS -76.5 ps)
   * - placement repair, ``clk_mesh`` and crossing bounds
     - met
     - met
   * - placement repair stage time
     - 491 s
     - 954 s
   * - cell area after placement repair
     - 124,159 um2, 61%
     - 125,531 um2, 61%
   * - tree, ``clk_log``
     - -137.7 ps (TNS -6,964.2 ps)
     - -172.8 ps (TNS -9,439.9 ps)
   * - tree, bounded paths
     - met
     - -4.3 ps (``u_regs.cfg_mode[0]`` into ``u_port0``)
   * - tree stage time
     - 948 s
     - 1,256 s
   * - shift-mode hold after the shift stage (3,640 cluster outputs left
       out of the repair in both)
     - -147.8 ps at FF (TNS -201.4 ps)
     - met
   * - cell area after the shift stage
     - 125,696 um2, 61%
     - 127,344 um2, 62%

The hold registers of the eight links (2,048 flops with their clock gates),
the deferred slot register and the third input of each bank's write
multiplexer add 7,548 cells and 1,135 um2 after synthesis, and 1,372 um2
after placement repair. The picture shows the links (light blue) at their
partitions' pins along both edges of the band, as before:

.. image:: pictures/wl_top_trial_15_placed.png

The global route had not ended at this record. Its first pass, the clock,
mesh and Gray bus nets alone, had ended, and the full route was in its 32nd
extra iteration to remove overflow after about three hours (trial 14's full
route took about 100 minutes in all). The route was stopped. :doc:`top_trial_16`
traces the cause: horizontal overflow on M6 across the middle of the bank
row, where the deferred slot register's word adds a third 128-bit bus to
every bank.
