Top trial 17
============

Top trial 16 with a band of 135 um instead of 115 um (``band_height`` in the
top settings, changed in the trial's folder alone), so that the rows above and below the bank row carry more
horizontal tracks past the banks (:doc:`top_trial_16` traces the full
route's overflow to horizontal M6 across the middle of the bank row). The
die grows from 698.1 x 297.0 um to 698.1 x 317.5 um. Same RTL, views and
other settings as trial 16, ``make shift-wl_top`` and then ``make
grt-wl_top`` in a folder of its own, held to three cores up to the shift
stage and seven (at the lowest priority) after it, beside partition run 9
and a CI rehearsal, so its stage times are not comparable with trial 15's.

.. image:: pictures/wl_top_trial_17_placed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 16 (115 um band)
     - Trial 17 (135 um band)
   * - placement repair, ``clk_log``
     - -35.4 ps (TNS -404.5 ps)
     - -36.9 ps (TNS -412.0 ps)
   * - cell area after placement repair
     - 125,583 um2, 61%
     - 125,633 um2, 57%
   * - tree, ``clk_log``
     - -145.9 ps (TNS -5,337.2 ps)
     - -212.9 ps (TNS -13,459.6 ps)
   * - shift-mode hold after the shift stage
     - met
     - met
   * - cell area after the shift stage
     - 127,555 um2, 62%
     - 127,500 um2, 58%

Global-route probe of three congestion passes
(``scripts/trials/grt_probe.sh``, three threads), overflow by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Trial 14
     - Trial 16
     - Trial 17
   * - M2
     - 297
     - 1,327
     - 54
   * - M4
     - 1,845
     - 4,983
     - 260
   * - M5
     - 902
     - 628
     - 2,445
   * - M6
     - 41,156
     - 54,890
     - 25,604
   * - all layers
     - 44,637
     - 62,091
     - 28,902
   * - wire
     - 2,006,979 um
     - 2,129,610 um
     - 2,144,749 um

The taller band halves the overflow after three passes against trial 16,
and leaves about two thirds of trial 14's, whose full route converged in 23
passes. The overflowing bins still lie between x = 300 and 450 um, now
mostly at y = 100 and 175 um, the rows just below and above the banks
(congestion report: 595 horizontal against 12,030 in trial 16).

The tree's ``clk_log`` slack is worse: the worst path is again ``axi_wready``
into the enable of a clone of the AXI skid buffer's entry clock gate
(``u_drain.u_axi.u_entry1_gate.u_icg_clone4``). In this placement the
drain's logic spreads from bank 4 to bank 7 while its AXI pins and a part
of its cells sit at the east edge (picture): the gate stands at x = 387.6 um
and the ``axi_wready`` pin at x = 697.9 um, so the input crosses about
310 um of the band before it reaches the gate. That path varied from
-137.7 ps (trial 14) to -212.9 ps over these trials and is the top's worst at
the tree in each; it is not a routing matter and has not been mended.

The global-route stage (``make grt-wl_top``) then ran on this database. Its
full route converged after 14 congestion passes in 17 minutes 43 seconds,
with 2,220,054 um of wire (trial 14: 23 passes, 79 minutes, 2,310,249 um;
trial 15 had not converged after 32 passes and about three hours). Before
the repairs the routes read ``clk_log`` -366.4 ps (TNS -22,075.3 ps; trial
14: -509.0 ps), ``clk_mesh`` -190.7 ps (TNS -53,058.0 ps), the bounded paths
-22.6 ps (``u_regs.cfg_mode[0]`` into clones of the drain's settings gate),
hold -10.1 ps at FF, and 768 slew and 3 capacitance misses.

The stage was stopped in its repairs, because this outline breaks the
specification: its goals cap the top's die at 207,339.3 um2, the outline of
698.112 x 297.000 um, and 698.112 x 317.520 um is 221,665 um2. So the trial
is a probe: it shows that the horizontal tracks past the banks are what the
full route lacks, and that about 20 um more of them let it converge quickly.
Within the outline those tracks have to come from elsewhere (the 10 um
channels between the partition rows and the die edges, which hold the port
buffers, are one place, tried in :doc:`top_trial_18`), or the demand across
the middle of the row has to fall, which has not been tried.
