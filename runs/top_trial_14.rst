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

Whether the channels remove the detours is a question for the global
route, which did not run in this build.
