Top trial 14
============

``make place-wl_top`` in a build folder of its own, on the views of
partition run 8, with the flow of trial 13 and one setting changed: each
pair of banks faces its pins across 34 um instead of 14 um
(``bank_pin_gap`` in ``flow/wl_top/settings.tcl``).

Cause and fix
-------------

Trial 13's full route ran nearly all of its detours at the bank row, the
longest on the banks' read data (top trial 13, Figures). Both banks of a
pair put their pins into the one channel between them, and above the banks
M6 is the only horizontal layer, so whatever the channel could not carry
went over the banks. A 34 um channel gives the vertical layers about 2.4
times the tracks, and the row grows by 80 um, into the west and east parts
of the band, which held few cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 12 (14 um)
     - Trial 14 (34 um)
   * - bank row
     - x 245.1 to 452.7 um
     - x 205.1 to 492.8 um
   * - placement repair, ``clk_log``, ``clk_mesh``, crossing bounds
     - met, -13.1, met
     - met, met, met
   * - placement repair stage time
     - 898 s
     - 491 s
   * - cell area after placement repair
     - 124,209 um2, 61%
     - 124,159 um2, 61%

The picture shows the top's logic spread into the wider channels:

.. image:: pictures/wl_top_trial_14_placed.png

Global route
------------

``make finish-wl_top`` then took the build through the tree, shift and
global route stages (6,237 s for the global route, 5.1 GB). The detailed
route had started when the build was stopped, because the RTL of the next
freeze was ready (top trial 15).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 13 (14 um)
     - Trial 14 (34 um)
   * - full route wire length
     - 2,386,223 um
     - 2,310,249 um
   * - ``clk_log`` before the repairs
     - -765.6 ps (TNS -205,853.9 ps)
     - -509.0 ps (TNS -106,443.7 ps)
   * - ``clk_mesh`` before the repairs
     - -69.6 ps
     - -13.5 ps
   * - bounded paths before the repairs
     - -346.9 ps
     - -201.9 ps
   * - ``clk_log`` after the repairs
     - -663.3 ps
     - -218.0 ps (TNS -28,155.8 ps)
   * - bounded paths after the repairs
     - -161.8 ps
     - -61.6 ps (``u_regs.cfg_mode[1]`` into ``u_port0``)
   * - hold at FF after the repairs
     - met (84 hold cells)
     - ``clk_log`` -9.5 ps (110 hold cells)
   * - slew misses left on the routes
     - 1,072
     - 594
   * - cell area
     - 126,061 um2, 61%
     - 125,958 um2, 61%

The wider channels took 3% off the full route's wire and more than half off
every slack, but they did not remove the detours. The mesh nets over the
north partition row still run about 390 um in the full route against about
210 um routed alone (``mesh_over_north_288`` 210.3 to 392.7 um), and a
``clk_log`` leaf net 92.3 to 392.2 um. Why the full route takes these nets
round was not traced in this build.
