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

Not yet read at this record.
