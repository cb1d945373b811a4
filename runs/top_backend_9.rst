Top back end 9
==============

``wl_top`` built by ``make finish-wl_top`` on the views of partition run 8
(the freeze of 39ccbde), started at 8962ca6. Its flow differs from back end
8 in the macro stage, which places the east mesh stage's output inverters
beside the stage (top trial 11). 9cc9a19 changes only a simulation check in
the RTL, and the top's synthesized netlist of that commit is byte-identical
to the one this build used, so a later ``make`` reruns synthesis and keeps
every stage after it.

Figures
-------

Slow-corner setup from each stage's own report, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Back end 8 (previous freeze)
     - Back end 9
   * - placement repair
     - ``clk_log`` met, ``clk_mesh`` -17.5
     - ``clk_log`` met, ``clk_mesh`` -6.6, crossing bounds -19.0
       (``cfg_mode`` into ``u_port0``); 1,063 s
   * - tree
     - ``clk_log`` -82.3, bounded paths -492.8
     - ``clk_log`` -115.9 (TNS -5,155.9), ``clk_mesh`` -5.4, bounded paths
       -389.8 (TNS -2,007.3), hold met at both corners; every port
       register within 25 ps of its clock's mean (worst +20.8 ps); 849 s
   * - shift
     - hold in shift -328.8 to -218.4 at SS
     - hold in shift -339.7 to -226.1 at SS, -224.6 to -171.9 at FF; 543 s

The worst bounded path at the tree stage is ``u_port0/lg_port_ready`` into
``u_regs.u_port_ready_sync.first_stage[0]``, whose last wire from a repair
buffer in the band to the synchronizer at the register block takes 368.2 ps
and leaves a slew that costs 182.3 ps of setup at the flop:

.. code-block:: text

   327.1  327.1 ^ u_port0/lg_port_ready (wl_port)
    99.7  539.3 ^ place25799/Y (BUFx6f_ASAP7_75t_L)
   368.2  907.5 ^ u_regs.u_port_ready_sync.first_stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  -389.8   slack (VIOLATED)

The synchronizers' first stages of the partitions' status outputs sit with
the register block at the east edge, up to about 600 um from the west
partitions; no script places them, as ``flow/anchors.py`` does for the
launch registers of the partitions' inputs. The worst ``clk_log`` path is
``axi_wready`` into the enable of a clone of the AXI entry gate, as in back
end 7 and trial 9, where the swap stage took it to SLVT.

Global route
------------

The global-route stage ran twice: once at the end of the session that
started the build, when it was cut short, and again from the shift stage's
database with the flow of 61c8c9e, which adds reports of the worst paths
and slew misses ahead of the repairs. Its full route took 1 h 16 min and
ended without overflow after 21 of its congestion passes (M2 at 32.8% of
its derated tracks, 2,381,291 um of wire). On that route, before the
repairs:

.. code-block:: text

   grt: 3546 slew and 14 capacitance misses on the full route
   slow max clk_log     WNS -1152.7 ps  TNS -331572.5 ps
   slow max clk_mesh    WNS  -134.8 ps
   slow max path delay  WNS  -272.5 ps   (u_regs.u_port_lost_sync.first_stage[0])
   fast min clk_log     WNS  -321.9 ps  TNS -105194.5 ps

Back end 8 read -615.0 ps on ``clk_log`` and 1,255 slew misses at the same
point. The worst path runs from ``u_log.pass_second_b[3]`` to
``u_log.return_word[497]``, and its launch register is clocked 788.7 ps
after the source, where the tree stage's report gives at most 529.8 ps for
any ``clk_log`` register. That is the full route's detours of the clock
nets, which the detailed route does not get (it follows the guides of the
clock nets' first pass). The path also crosses the select tree of the
return-word multiplexer, where ``_15624_`` (an INVx4 to six buffers, 126 um
between its pins) reaches ``place22907/A`` with a slew of 1,833.5 ps.

The stage's first ``repair_design`` took about 70 minutes (2,679 buffers
on 1,849 nets, 611 cells resized, from 2,036 slew misses with the 20%
margin). Its stack, read three times with gdb while it ran,
was each time in the incremental global router's full-grid passes
(``FastRouteCore::getOverflow3D``, ``check2DEdgesUsage``,
``rebuildUsedGrids``) under ``EstimateParasitics::ensureWireParasitic``,
which ``RepairDesign::makeRepeater`` calls for every new repeater when the
parasitics come from the global route. The setup repair then took
``clk_log`` from -534.4 to -315.2 ps (730 endpoints left) in about 40
minutes, and the hold repair started on 2,029 endpoints at -329.2 ps at FF,
misses of the detoured clock nets. It had run for an hour when the stage
was stopped, since top trial 13 takes the repairs off that estimate. The
route, swap, holdeco, slew and final stages and sign-off of this build did
not run.
