Top trial 13
============

The global-route stage of top trial 12 run again, in a build folder of its
own, from trial 12's shift-stage database, with two changes to
``flow/top_grt.tcl`` (9b91b20 and 9565112). Every other stage is trial 12's.

Cause and fix
-------------

Two things made the global-route stage of back end 9 and trial 12 slow and
its figures hard to read.

- The stage routes the clock, mesh and Gray bus nets first, alone, and
  gives them those guides back for the detailed route, but its timing read
  the full route, which takes those nets through its congestion passes as
  well. In back end 9 that clocked ``u_log.pass_second_b[3]`` 788.7 ps after
  the source, where the tree stage gives at most 529.8 ps for any
  ``clk_log`` register, and the repairs then chased setup and hold misses
  that the routed design does not have (``clk_log`` -1,152.7 ps and
  -321.9 ps of hold at FF before them).
- ``repair_design`` on the global-route estimate reruns the incremental
  router over the whole grid for every repeater. Back end 9's first one
  took about 70 minutes for 2,679 repeaters, and its setup and hold repair
  on that estimate had run another 50 minutes without ending at this
  record.

The stage now writes the estimate of the first pass's routes to SPEF, and
each estimate on the full route writes its own SPEF, replaces those nets'
parasitics in it by the first pass's (``flow/spef_merge.py``, since
read_spef drops every net's estimate, not only the nets that it reads) and
reads the result over a placement estimate. Nets that a repair makes or
changes are then estimated from their Steiner trees until the next
incremental route, and the incremental route starts ahead of each repair so
that it knows the new nets.

Trials on the partition
-----------------------

The mechanism was tried first on the partition's shift-stage database
(partition run 8), in scratch sessions, with the first pass routing the
clock nets alone as the top does:

.. list-table::
   :header-rows: 1

   * - Session
     - Reading
   * - read_spef of the first pass's file alone, after the full route
     - a register-to-register path's data arrival fell from 862.0 to
       673.4 ps, its value without signal routes, so read_spef replaces
       every net's estimate
   * - merged file over the full-route estimate
     - the same path 851.1 ps, the clock arrivals those of the first pass
       (201.5 and 236.5 ps against 199.2 and 235.7 on the full route)
   * - merged file over a placement estimate, repairs, then the
       incremental route
     - ``repair_design`` and six setup passes in 59 s, -73.8 ps to met on
       that estimate, -16.4 ps on the incremental route afterwards; the
       incremental route crashed (``GlobalRouter::addDirtyNet``) when it
       was started after the repairs, and ran clean when started before
       them

The partition's clock nets take few detours, so these sessions show the
mechanism, not the gain.

Figures
-------

Slow-corner setup and fast-corner hold on the global routes, in ps, from
the stage's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Back end 9
     - Trial 12
     - Trial 13
   * - before the repairs: ``clk_log``, ``clk_mesh``, bounded paths
     - -1,152.7, -134.8, -272.5
     - -784.2, -224.7, -351.0
     - -765.6, -69.6, -346.9
   * - before the repairs: hold at FF
     - ``clk_log`` -321.9, ``clk_apb`` -35.3
     - ``clk_log`` -229.8, ``clk_apb`` -130.3, ``clk_mesh`` -93.8
     - met
   * - slew misses before the repairs
     - 3,546
     - 3,802
     - 3,506
   * - first ``repair_design``
     - about 70 min, 2,679 buffers
     - over an hour
     - minutes, 918 buffers on 1,844 nets
   * - setup repair, on its own estimate
     - -534.4 to -315.2 in about 40 min
     - stopped
     - -800.0 to -140.5 in minutes (81 endpoints left, ``axi_wready``
       into an AXI entry gate clone)
   * - hold repair
     - 2,029 endpoints at -329.2, stopped after an hour
     - not reached
     - 94 endpoints at -24.3 (scan inputs), 84 hold buffers
   * - after the repairs and four rounds: ``clk_log``, ``clk_mesh``,
       bounded paths
     -
     -
     - -663.3 (TNS -54,839.3), -116.1, -161.8; hold met at FF
   * - slew misses after the rounds
     -
     -
     - 1,297, 1,116, 1,074, 1,072
   * - stage time, cell area
     -
     -
     - 7,385 s (full route 1 h 30 min); 126,061 um2, 61%

The merged parasitics give the clock nets their first-pass arrivals, and
the hold misses of the old estimate are gone: the hold repair put 84 cells
on 94 endpoints, where back end 9's started on 2,029. Setup does not hold:
the repairs judged the nets that they changed on their Steiner trees, and
each incremental route put those nets back on detours. The worst path after
the rounds runs from ``u_log.read_data_pair[1]`` into
``u_drain.u_axi.entry0[79]`` with two stages of 483.8 ps (``_36115_``, an
AO22x1) and 342.9 ps (``_36117_``, an AO21x1) on routed wires. For the same
reason the slew rounds stall near 1,070 misses: ``repair_design`` finds
each miss on the merged parasitics but re-estimates the net from its tree,
where it meets the limit, and adds almost nothing (14 buffers for 1,141
misses in the last round).

The full route detours heavily. The clock and Gray bus nets take 141,815 um
of guides routed alone and 205,295 um in the full route, with
``clknet_leaf_5_clk_log`` at 63.8 um alone and 484.5 um in the full route.
Signal nets detour alike, and they keep their full-route guides in the
detailed route. The top's own logic grew by about 40% with the freeze of
39ccbde (33,168 cells after synthesis against 23,914), mostly the striped
replay queues, whose link read registers and multiplexers reach every bank.
The final congestion report shows no overflow, and M2 carries 32.8% of its
derated tracks over the whole die, but the detours sit at the bank row. A
session on the stage's database summed each signal net's guides (long side
less short side, as the stage counts them) against its half-perimeter:
2,107,773 um of guides for 1,737,835 um over 75,855 nets. Of the excess on
nets that run 20 um or more over, 114,868 um lies on nets centered in x 300
to 400 um and y 100 to 150 um, and nearly all of it between x 300 and
500 um, the bank row and the logic east of it. The longest are the banks'
read data: ``u_log.bank_rdata[214]`` takes 649.8 um of guides for 103.3 um
between its three pins, and ten of the thirty worst are ``bank_rdata``
bits. Each pair of banks faces its pins across a 14 um gap
(``bank_pin_gap``), so that channel carries both banks' pins, and over the
banks M6 is the only horizontal layer. The striped replay queues read every
bank, so the read data now fans out to more places than before the freeze.
The picture of the stage's database (``scripts/layout_picture.py``)
shows the top's own cells packed around the bank row in the middle of the
band and east of it, while the band's west half holds few:

.. image:: pictures/wl_top_trial_13_grt.png

The route stage of this build started when the stage ended, on 14
threads. It had 35,042 violations at 20% of its first iteration (top trial
9 ended that iteration with 28,374) and was stopped there, since the
detours above call for another bank row before the top is routed.
