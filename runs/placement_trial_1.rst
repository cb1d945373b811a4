Placement trial 1
=================

Both levels were taken through global placement, scan stitching and
placement repair at full size, with the committed constraints (RTL of
b868a03, flow of b8446d2, 8 threads). Timing is the slow corner (SS,
0.63 V, 100 C) with 5% derates and 3% setup uncertainty, ideal clocks and
placement parasitics. The top reads the partition as an abstract from its
placed database.

.. image:: pictures/wl_top_placed.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wl_port``
     - ``wl_top``
   * - Die
     - 151.2 x 75.6 um
     - 654.9 x 266.2 um
   * - Cell area after repair, utilization
     - 7,405 um2, 68%
     - 107,822 um2 with macros, 63%
   * - Scan chains (flops)
     - 2,744, 2,744, 2,745, 1,152
     - 2,740 (``clk_log``), 1,152 (``clk_mesh``), 134 (``clk_tb``), 202 (``clk_apb``)
   * - WNS / TNS ``clk_port``
     - -65.1 / -40,817 ps
     - met on all eight
   * - WNS / TNS ``clk_log``
     - met
     - -61.0 / -2,339 ps
   * - WNS / TNS ``clk_mesh``
     -
     - -97.2 / -17,606 ps
   * - Worst ``set_max_delay`` slack
     - -54.0 ps
     - -259.4 ps
   * - Runtime
     - about 19 min
     - about 23 min

The floorplan check (``scripts/check_floorplan.py``) passed on both
databases, and its self-test rejected a broken copy of the partition.

Worst paths
-----------

From ``placed_paths.rpt`` of each level:

.. code-block:: text

   Startpoint: u_mesh.east_stage[506]$_DFF_P_
   Endpoint: mesh_out[506] (output port clocked by clk_mesh)
        1   10.3   85.6  208.5  518.4 ^ output33443/Y (BUFx2_ASAP7_75t_R)
                             -99.3   slack (VIOLATED)

   Startpoint: u_regs.cfg_mode[0]$_SDFFE_PN0P_
   Endpoint: u_port0 (rising edge-triggered flip-flop clocked by clk_port0)
                            -279.9   slack (VIOLATED)

Causes:

- Partition ``clk_port``: the encoder's pick of the oldest record feeds the
  packer's byte placement in one cycle (about 32 cells), and the unpacker's
  window shift is 33 cells deep (1,013 ps arrival). Both are RTL depth.
- Top ``clk_log``: the merge's grant and the links' pointer update, the plan's
  single-cycle path, spans the band from the merge to the end links.
- Top ``clk_mesh``: the second mesh stage sits about 220 um from the east
  edge, because the die is 655 um wide, and the output port's buffer is a
  BUFx2 of about 208 ps.
- Top ``set_max_delay``: the mode setting leaves ``wl_apb_regs`` at the east
  edge and must reach the partitions at the west end within the top's share
  of the crossing bound.
- Partition ``set_max_delay``: the Gray pointer launch flops are placed away
  from the south edge, against the partition's 150 ps share.

What follows
------------

The encoder and unpacker are pipelined in the RTL; the top's floorplan moves
the register block to the band's middle, sizes the port buffers and places
the links by the merge's timing; the partition's crossing flops are placed
at its south edge. Hold was not looked at in this trial.
