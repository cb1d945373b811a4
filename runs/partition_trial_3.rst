Partition trials 3 to 5
=======================

Three builds on partition run 5, each judged at global route in a build
folder of its own. Trial 3 repairs the design on the global route's
parasitics, trial 4 adds a clock tree without the builder's insertion
delay, and trial 5 adds a tie cell for each constant load.

Trial 3: repair on the global routes
------------------------------------

The global-route stage of the flow had no repair, since partition run 1b
had lost setup there (a 67 um net left on an ``INVx1``). Trial 3 runs, on
the global route's parasitics, ``repair_design`` with 20% slew and
capacitance margins, six passes of setup repair that keep every buffer
(the tree and shift stages' hold cells serve the other mode), and hold
repair, each followed by legalization and the incremental global route.

In its first build (3a) the stage read worse setup after the repairs than
before them. The setup repair itself had reached -71.1 ps on its own
estimate, and the loss came after it:

.. code-block:: text

   wire16088/Y (BUFx16f_ASAP7_75t_R)  5 loads  54.4 fF   52.8 ps
   _52505_/B1 (AO32x1_ASAP7_75t_R)    slew 661.2 ps     219.8 ps of wire

The last ``repair_design`` had put ``wire16088`` at (51, 41) um, 60 um
from its five loads at x = 93 to 111 um, and the incremental route gave
the new net 54.4 fF. No later step read that net again. This is the same
kind of fault as run 1b's ``INVx1``: a net that the reroute lengthens
after the repair has judged it. The second build (3b) therefore repeats
the design repair on the new routes until no slew or capacitance miss is
left, up to four rounds. The rounds read 187, 69, 49 and 47 slew misses;
the 25 worst of the 47 that stay, which were read, are D pins of one tie
net with 47 loads (see trial 5).

.. list-table::
   :header-rows: 1

   * - Global route, SS setup and FF hold
     - Run 5, no repair
     - Trial 3a
     - Trial 3b
   * - ``clk_port`` setup WNS, TNS
     - -154.3 ps, -17.4 ns
     - -188.0 ps, -13.0 ns
     - -166.0 ps, -10.8 ns
   * - bounded paths
     - -50.2 ps
     - -2.0 ps
     - -2.6 ps
   * - ``clk_port`` hold at FF, WNS and TNS
     - -16.7 ps, -242.0 ps
     - -1.1 ps, -2.4 ps
     - -2.2 ps, -4.7 ps
   * - ``clk_log`` hold at FF
     - -3.3 ps
     - met
     - met
   * - stage time
     - 223 s
     - 573 s
     - 725 s

The worst path of trial 3b runs from ``u_encode.base_tag[0]``, a free
register clocked at 321.1 ps, through seven ``rebuffer`` BUFx6f cells in
series that the tree stage's setup repair left, and through a long-wire
repeater (``wire16070``, 143.9 ps at the next ``AO221``) into the gated
``u_encode.pick_payload[27]`` clocked at 254.8 ps.

Why the free registers launch late
----------------------------------

An own session on trial 3b's global routes classified each endpoint with
less than 80 ps of setup slack by whether its launch and capture registers
hang on the free register tree (``clk_port_regs``) or behind a clock gate:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Failing endpoints
     - Endpoints under 80 ps
   * - free to gated
     - 272
     - 1,310
   * - gated to an output port
     - 55
     - 448
   * - free to free
     - 32
     - 391
   * - input port to free
     - 0
     - 80
   * - others
     - 7
     - 88

The builder delays the free registers with four root buffers (77 ps) so
that they meet the gated ones, and 272 of the 366 failing endpoints run
from a free register into a gated one. Taken to first order, the free
registers 77 ps earlier would leave 206 of those 2,317 endpoints failing,
with the worst at -89.0 ps; the input ports into free registers and the
reference of the port budgets move as well, which this count leaves out.

Trial 4: no insertion delay
---------------------------

Trial 4 builds the tree with ``-no_insertion_delay`` on trial 3b. It was
stopped during its tree stage, once the tie net of trial 5 was found,
since trial 5 contains it.

Trial 5: a tie cell for each constant load
------------------------------------------

The slew misses that no repair round removed are D pins of
``u_unpack.second_info``, on one net from one ``TIELOx1`` at
(4, 78) um in the far corner, with loads at x = 137 to 160 um:

.. code-block:: text

   Net _47836_  Wire capacitance: 76.9  Total capacitance: 96.3-100.8
   Number of loads: 47   Driver pins: _88346_/L output (TIELOx1_ASAP7_75t_L)
   u_unpack.second_info[220]$_DFF_P_/D   320.0 2171.5 -1851.5 (VIOLATED)

Synthesis maps every constant to one tie cell per level (``hilomap
-singleton``), and ``repair_design`` does not buffer constant nets. The
same pins are the sign-off's worst slew in partition run 5 (0.95 ns at
SS). The placement repair now runs ``repair_tie_fanout`` for both tie
cells after global placement, which on the partition gave 47 ``TIELOx1``
and 3 ``TIEHIx1`` cells. The global placement is the same as run 5's, and
trial 5 takes trial 4's tree and trial 3b's repairs at global route.

Trial 5 at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 5
     - Trial 3b
     - Trial 5
   * - tree, ``clk_port`` insertion at SS
     - 217.0 to 261.8 ps
     - the same
     - 164.4 to 268.9 ps
   * - tree stage: setup before repair (100 ps margin), endpoints
     - -326.1 ps, 3,685
     - the same
     - -230.2 ps, 2,736
   * - tree stage: hold buffers
     - 878
     - the same
     - 613
   * - tree stage: ``clk_port`` setup after it
     - -42.4 ps, TNS -2.9 ns
     - the same
     - -13.4 ps, TNS -45.5 ps
   * - global route before repair: ``clk_port`` setup, hold at FF
     - -154.3 ps, -16.7 ps
     - the same
     - -224.2 ps (TNS -17.8 ns), -41.9 ps
   * - design repair rounds on the routes (slew misses)
     -
     - 187, 69, 49, 47
     - 65, 13, 0
   * - global route after repair: ``clk_port`` setup WNS, TNS
     - no repair
     - -166.0 ps, -10.8 ns
     - -77.2 ps, -2.0 ns
   * - bounded paths, hold at FF
     - -50.2 ps, -16.7 ps
     - -2.6 ps, -2.2 ps
     - met, met
   * - cells after the stage
     - 9,041 um2, 72%
     - 9,041 um2, 72%
     - 9,007 um2, 71%

The tree without the root delay buffers takes the free registers down to
164 ps, and setup after the tree improves by 96 ps before repair. On the
global routes the unrepaired figure reads worse than run 5's (the gated
capture registers are now the late ones, and hold at FF needs more), but
the repairs there bring setup to -77.2 ps with hold and the bounds met, and
no slew miss is left once the tie net is split. The worst path is now an
output budget, ``u_release.g_lane[1].data[47]`` to ``rp_data[111]``, from a
gated release-lane register clocked at 322.4 ps, so the lanes' late gated
clock is what the output budgets still miss by.

Trial 5 was taken through detailed routing as partition run 6; its record
follows the route. The trials' stage times ran beside top back end 7 and are
not comparable with run 5's (trial 5's tree stage took 5,584 s).
