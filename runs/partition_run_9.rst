Partition run 9
===============

``wl_port`` built by ``make finish-wl_port`` on the RTL freeze of 516d060,
with the flow of partition run 8 unchanged. The partition's RTL changed in
the unpacker (its two stages hold their records while the replay buffer is
full, and an event and the sync record behind it are one step even when the
pair ends on the window's last byte) and in the inbound buffer (leftover
words of an ended replay are discarded until the buffer has been empty for
eight cycles). The build began at 8a30e93, whose RTL files equal those of
516d060.

Figures from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 9
   * - synthesis
     - 50,697 cells, 120 s
     - 50,629 cells (10,129 flops, 63 clock gates), 187 s
   * - placement repair
     - ``clk_port`` -8.2 ps (TNS -46.2 ps), 7,898 um2, 63%
     - ``clk_port`` -10.8 ps (TNS -33.1 ps)

The tree stage had not ended at this record. Its setup repair started from
-268.1 ps over 3,372 endpoints under its 100 ps margin (run 8: -240.6 ps over
3,296), the worst again at the enable of a clone of the unpacker's first-word
clock gate (``u_unpack.u_first_gate``). In run 8 that repair took 5,100 s.
The build folder keeps every stage that ended, so ``make finish-wl_port`` goes
on from the last one.
