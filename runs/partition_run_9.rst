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
   * - tree
     - port registers 621 over 25 ps of the mean to 0 in three rounds; setup
       -240.6 ps over 3,296 endpoints before the repair and -36.0 ps (TNS
       -1,438.7 ps) after it; 8,735 um2, 69%; 8,083 s
     - port registers 599 over 25 ps of the mean to 0 in four rounds; setup
       -268.1 ps over 3,372 endpoints before the repair and -31.8 ps (TNS
       -214.6 ps) after it; 951 hold buffers; 8,735 um2, 69%; 8,682 s
   * - shift
     - 323 hold cells; fast-corner hold -11.4 ps on one endpoint after the
       repair; 8,926 um2, 71%; 299 s
     - 338 hold buffers, 70 taken out again, 137 on bounded endpoints;
       fast-corner hold -1.9 ps on one endpoint after the repair; 8,926 um2,
       71%; 335 s
   * - global route
     - -70.5 ps before the repairs, -75.4 ps (TNS -654.1 ps) after; 518 s
     - -196.9 ps (TNS -38,554.3 ps) before the repairs, -83.1 ps (TNS
       -2,323.3 ps) after; 78 hold buffers; slew misses 42, then 0; 8,977 um2,
       71%; 785 s
   * - route
     - 0 violations after 19 iterations, 7,604 s, 21.0 GB; no antenna
       violation
     - 0 violations after 13 iterations (36,488, 12,109, 12,245, 1,966, ...),
       8,278 s, 21.0 GB; no antenna violation
   * - swap
     - -17.8 ps to +4.5 ps: 170 cells to LVT, 15 to SLVT, none taken back;
       LVT 13.6%, SLVT 0.02% of 60,165 cells; 187 s
     - -110.7 ps (TNS -2,714.5 ps) to -41.2 ps (TNS -67.5 ps): 507 cells to
       LVT, 251 to SLVT, 5 taken back; LVT 14.9%, SLVT 0.41% of 60,266 cells;
       159 s

The tree stage's setup repair took 5,100 moves, as in run 8, from -268.1 ps
at the enable of a clone of the unpacker's first-word clock gate
(``u_unpack.u_first_gate``) to -44.8 ps, and its last pass ended at -31.8 ps
on ``rp_pins[3]``; the hold repair that follows put 951 hold buffers in
and met hold. The stage took 8,682 s (run 8: 8,083 s).

The global route stage reads setup worse before its repairs than run 8
(-196.9 against -70.5 ps) and about the same after them (-83.1 against -75.4
ps, TNS -2,323.3 against -654.1 ps). In run 8 the extracted detailed route
read -17.8 ps, 57.6 ps better than this stage's estimate; in run 9 it read
-110.7 ps, 27.6 ps worse.

The swap stage left six ``rp_data`` outputs short (``rp_data[32]`` -41.2 ps,
``rp_data[23]`` -19.8 ps, four more between -2.7 and -0.8 ps), with every
cell on their paths SLVT. On ``rp_data[32]`` the lane register
``u_release.g_lane[0].data[32]`` (clocked 328.4 ps after the clock pin at
SS) drives 20.5 fF through about 24 um of wire to its output inverter, an
``INVx3`` of 54.8 ps, and the output budget counts from the clock pin. A
larger cell changes footprint and wires, so the flow gets a setupeco stage
after holdeco (``flow/setup_eco.tcl``, 0fce882), which repairs the short
endpoints with ``repair_timing`` and routes the changed nets alone.

The holdeco stage put 5 hold cells on scan inputs in two rounds and took
the wires off 124 nets. Its detailed route stopped on DRT-1231 (``Pin
u_capture.data\[61\]$_DFF_P_/SE does not have access point``), which its
retry did not read, since it knew only the router's other wording of that
error; 0fce882 reads both. Run again, the stage stopped on the same pin,
took the wires off that cell's five nets and routed again, and 208
violations (87 shorts, 80 end-of-line keep-outs and 41 spacing, on M2 to M4
between x = 8 and 91 um and y = 8 and 76 um) stayed through 44
iterations, so the stage failed after 1,620 s. Since 6a37de1 a retry takes
the wires off every changed net as well, and a route that ends with
violations runs once more with the wires of the nets in its DRC report
taken off. In its third run the stage stopped on the same pin again, its
second route again ended with the same 208 violations, and with the wires
of their 114 nets taken off the third route still read 208 at 20% of its
first iteration at this record. Only 1 of the 208 lies within 0.3 um of a
cell that the swap stage changed. Why that flop's scan-enable pin loses its
access point, and where the 208 violations come from when the route stage
ended with none, was not traced.

The setupeco, slew, final, GDS and views stages have not run, so the
partition of this freeze has no sign-off yet. ``make finish-wl_port`` goes on
from the swap stage.
