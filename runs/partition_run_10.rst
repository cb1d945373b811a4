Partition run 10
================

``wl_port`` built by ``make finish-wl_port`` on the RTL freeze of c0161b7,
with the flow of partition run 9 unchanged. The partition's RTL changed in
the unpacker: a sync record that cannot pair with the record ahead of it
leads a pair with the event record behind it, whose bytes are picked at full
width from the window. The log's bank order changes only the top, but every
RTL file is an input of the synthesis stage. The build began on the working
tree of f03ac04 with the log's change in it, whose RTL files equal those of
c0161b7 (same content hash of the synthesis stage's inputs).

Figures from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 9 (freeze of 516d060)
     - Run 10 (freeze of c0161b7)
   * - synthesis
     - 50,629 cells (10,129 flops, 63 clock gates), 187 s
     - 53,802 cells (10,159 flops, 63 clock gates), 88 s
   * - floorplan
     -
     - 7,066 um2 in a core of 13,297 um2, 53.1%
   * - placement repair
     - ``clk_port`` -10.8 ps (TNS -33.1 ps)
     - ``clk_port`` -7.1 ps (TNS -127.8 ps), 8,332 um2, 63%; 227 s
   * - tree
     - port registers 599 over 25 ps of the mean to 0 in four rounds; setup
       -268.1 ps before the repair and -31.8 ps (TNS -214.6 ps) after it;
       951 hold buffers; 8,735 um2, 69%; 8,682 s
     - port registers 435 over 25 ps of the mean to 0 in five rounds; setup
       -268.6 ps over 3,528 endpoints before the repair, -21.7 ps at its
       end, and -66.5 ps (TNS -2,144.2 ps) in the stage's closing report
       after 940 hold buffers; 9,169 um2, 69%; 6,563 s
   * - shift
     - 338 hold buffers; fast-corner hold -1.9 ps on one endpoint after the
       repair; 8,926 um2, 71%; 335 s
     - 238 hold buffers; shift-mode hold -0.5 ps at FF and bounded paths
       -1.8 ps at SS after the repair; 9,351 um2, 70%; 239 s
   * - global route
     - -196.9 ps before the repairs, -83.1 ps (TNS -2,323.3 ps) after; 785 s
     - -281.6 ps (TNS -44,308.5 ps) before the repairs; after the repair
       rounds' first two reroutes the routes held 234
       and then 93 slew misses, and the incremental reroute after the
       second round's repair (71 buffers in 50 nets) had run for over two
       hours without ending at this record

The unpacker's second record pick (104 bits over the 30 window positions)
and its lead-pair decode add 3,173 cells to synthesis, 198 short of the
ceiling, and the placement repair ends at 63% against 61% in run 9. The
placement's setup is no worse (-7.1 against -10.8 ps). The tree stage's
repair starts on an unpacker clock-gate enable as in run 9 (-268.6 ps at a
clone of ``u_unpack.u_second_gate`` against -268.1 ps at ``u_first_gate``),
and after the repair the worst paths are the ``rp_data`` outputs, whose
budget counts from the clock pin:

::

   Startpoint: u_release.g_lane[3].data[40]$_DFF_P_
   Endpoint: rp_data[232] (output port clocked by clk_port)
    283.2  283.2   clock network delay (propagated)
    103.8  387.1 v u_release.g_lane[3].data[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     59.9  447.0 ^ _56902_/Y (INVx1_ASAP7_75t_R)
     36.6  483.6 ^ output16840/Y (BUFx6f_ASAP7_75t_L)
   -550.0  420.0   output external delay
           -66.5   slack (VIOLATED)

``make synth-wl_top`` on the same RTL gives the top 40,917 cells of its own
(40,732 on the freeze of 516d060); the queues' bank order is a small table
in front of each bank select.

The tree is 32 minutes shorter than run 9's, with 940 hold buffers against
951. The global route reads -281.6 ps before its repairs (run 9: -196.9 ps)
at 70% against 71%.

The incremental reroute after the second round's repair had not ended two
hours after it began, where run 9's whole global route stage took 785 s. Its
log shows nothing after the placement legalization that precedes it, so the
cause (congestion at 70% or a router that does not converge on the changed
nets) is not known. The stage writes its database only at its end, so a new
build must begin again from the shift stage's database.

Not done at this record: the global route stage's repair rounds, the
detailed route, the swap, holdeco, setupeco, slew and final stages, the GDS,
the views, and sign-off. The partition of this freeze therefore has no
routed database, and the top of the freeze, whose floorplan takes the
routed partition's views, was not started. The last partition layout that
finished is run 8 (freeze of 39ccbde, sign-off run 13, SIGNOFF PASS).
