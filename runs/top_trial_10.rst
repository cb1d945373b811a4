Top trial 10
============

The first placement of the top on the RTL freeze of 39ccbde, whose top adds
a read register at each link and the striped replay queues' bank selects in
``wl_log`` and a one-beat skid register in front of the distributor. It ran
the top's stages from the floorplan to the placement repair by hand, with
the flow of 39ccbde, in a scratch folder, on timing models and an abstract
of partition run 8's placed database written by ``flow/abstract.tcl`` (one
corner a session), because the routed partition of that freeze did not
exist yet. The figures therefore rest on placed partition views, whose
clock latency and pin timing differ from a routed partition's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top back end 8 (previous freeze, make)
     - Trial 10
   * - cells after synthesis
     - 
     - 33,168 standard cells, 61 s
   * - placement repair, ``clk_log``
     - met
     - met
   * - placement repair, ``clk_mesh``
     - -17.5 ps
     - -86.0 ps (TNS -639.2 ps)
   * - placement repair, crossing bounds (path delay)
     - 
     - -61.4 ps (TNS -222.0 ps)
   * - area, utilization
     - 
     - 124,303 um2, 61%
   * - stage times
     - 
     - pdn 353 s, global placement 789 s, repair 1,096 s

``clk_log`` meets at placement, so neither the new selects behind the banks
nor ``axi_rready`` limits the log clock on the placement estimate.

The worst ``clk_mesh`` path is the east stage's register to its
``mesh_out`` pin, 506 ps of which 242 ps are two wire buffers, against 420 ps
after the 550 ps output delay:

.. code-block:: text

   u_mesh.east_stage[481]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   85.3   85.3
   wire37913/Y (BUFx16f_ASAP7_75t_L)                        66.4  348.4
   wire4180/Y (BUFx16f_ASAP7_75t_L)                        126.8  475.1
   mesh_out[481] (out)                                       1.1  506.0
   -86.0   slack (VIOLATED)

The worst crossing bound is ``cfg_mode`` from ``u_regs`` at the east edge to
``u_port0`` at the west end of the north row: 424.8 ps of wire and buffers
against the 450 ps bound less the placed partition's setup at its pin (86.6
ps). Neither path changed in the RTL. Where the larger band logic moved the
east mesh stage and the register block was not read from the layout.

Nothing after the placement repair ran.
