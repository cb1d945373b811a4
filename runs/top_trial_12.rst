Top trial 12
============

``make finish-wl_top`` in a build folder of its own, on the views of
partition run 8, with the flow of 54585bf: top back end 9's flow plus a new
stage between the anchor stage and global placement.

Cause and fix
-------------

In back end 9 the bounded paths from the partitions' status outputs to
their synchronizers read -389.8 ps after the tree. The first stages sat
with the register block at the east edge, up to about 600 um from the west
partitions, and the last wire into ``u_regs.u_port_ready_sync.first_stage[0]``
took 368.2 ps. The new ``outputs`` stage (``flow/anchor_outputs.py``) puts
the first stage behind each ``lg_port_ready``, ``sts_late`` and
``sts_lost`` pin at the pin and its second stage beside it, and fixes them
through global placement:

.. code-block:: text

   anchors: 16 first and 16 second stages at the partition outputs lg_port_ready, pulled 0.00 to the center, farthest 3.48 um from the target
   anchors: 8 first and 8 second stages at the partition outputs sts_late, pulled 0.00 to the center, farthest 3.42 um from the target
   anchors: 8 first and 8 second stages at the partition outputs sts_lost, pulled 0.00 to the center, farthest 3.57 um from the target

``lg_port_ready`` feeds two synchronizers, one on ``clk_apb`` for the
register block and one on ``clk_log`` for the log. The synchronized values
then have a whole period of their clock (10 ns on ``clk_apb``, 1.111 ns on
``clk_log``) to reach their loads.

Figures
-------

Slow-corner setup and hold from each stage's own report, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Back end 9
     - Trial 12
   * - placement repair
     - ``clk_log`` met, ``clk_mesh`` -6.6, crossing bounds -19.0; 1,063 s
     - ``clk_log`` met, ``clk_mesh`` -13.1, crossing bounds met; 898 s
   * - tree, setup
     - ``clk_log`` -115.9, ``clk_mesh`` -5.4, bounded paths -389.8
     - ``clk_log`` -109.7 (TNS -5,674.3), ``clk_mesh`` -52.4, bounded
       paths met; 1,022 s
   * - tree, hold
     - met at FF and SS
     - ``clk_log`` -22.9 at FF, -5.8 at SS (one endpoint each)
   * - shift, hold in shift after its repair
     - -226.1 at SS, -171.9 at FF (bounded ``rst_*`` inputs)
     - met at SS and FF; 427 s
   * - cell area after the shift stage
     - 125,755 um2, 61%
     - 125,772 um2, 61%

The worst ``clk_log`` path is still ``axi_wready`` into the enable of a
clone of the AXI entry gate, which the swap stage took to SLVT in trial 9.
The ``clk_mesh`` miss is ``mesh_in[20]`` into ``u_mesh.west_stage[20]``,
whose 250.3 ps wire from a BUFx16f leaves a slew that costs 137.1 ps of
setup at the flop; the west stage has no anchor at its pins.

Global route
------------

The global-route stage of this build ran with the flow of back end 9
(``flow/top_grt.tcl`` of 61c8c9e). Its full route took 1 h 38 min, and
before the repairs it read:

.. code-block:: text

   grt: 3802 slew and 9 capacitance misses on the full route
   slow max clk_log     WNS  -784.2 ps  TNS -257081.7 ps
   slow max clk_mesh    WNS  -224.7 ps
   slow max path delay  WNS  -351.0 ps   (u_regs.cfg_mode[0] into u_port4)
   fast min clk_log     WNS  -229.8 ps
   fast min clk_apb     WNS  -130.3 ps

The ``cfg_mode`` register at the center of the band, which met its bound
after the tree, reaches ``u_port4`` through a 339.0 ps stage on the full
route. As in back end 9, the first ``repair_design`` on the global-route
estimate took over an hour; the stage was stopped in its setup repair
(from -534.2 ps), and top trial 13 ran it again with the repairs on merged
parasitics.
