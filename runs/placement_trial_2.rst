Placement trial 2
=================

The second trial attacked the causes that trial 1 named, by floorplan,
placement and constraints, with the partition's RTL of b868a03 and the top's
of 435fb07 (flow of af3c0d5, 8 threads). The partition was then taken
through its clock tree, and global routing was tried.

.. image:: pictures/wl_top_placed_crossings.png
   :width: 100%

The picture shows the placed top: partitions hatched in two rows, the banks
in facing pairs in the band, the crossing registers (red) anchored by their
partition pins, the mode register (black) in the band's middle, the mesh
stages (blue bars) beside the bank row, and the drain (green) toward the east
edge.

Changes
-------

- An anchor stage fixes every crossing register beside its partition pin
  before global placement; legalization may still move it.
- The mode register sits in the middle of the band. From ``wl_apb_regs`` at
  the east edge it travelled about 550 um to ``u_port0``.
- Synthesis keeps the eight timebase launch registers (it had merged them
  into one), each placed by its own partition.
- The links' read pointer and address sit 30% of the way from the partition
  pins toward the merge, to share the wire between the grant path and the
  read-address path.
- Output ports get BUFx6f buffers (about 27 ps into 10 fF, against 60 ps for
  the BUFx2), and the top repairs setup with a 20 ps margin.
- Mesh stage 2 sits 30 um east of the bank row, which shortens the longest
  ``mesh_out`` wire from about 300 to 270 um.
- In the top's SDC the held mode setting takes a 450 ps share of its bound
  (the toggle keeps 350 ps), with the reason beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slack, slow corner (ps)
     - Trial 1
     - Trial 2
   * - ``wl_port`` ``clk_port``
     - -65.1
     - -53.1
   * - ``wl_port`` ``set_max_delay``
     - -54.0
     - -24.7
   * - ``wl_top`` ``clk_log``
     - -61.0
     - +17.2
   * - ``wl_top`` ``clk_mesh``
     - -97.2
     - -23.7
   * - ``wl_top`` ``set_max_delay``
     - -259.4
     - +3.0

The top's worst ``clk_mesh`` path is now ``scan_out[33]``: the mesh chain
ends in the east stage while its port is on the west edge. The worst
``mesh_out`` path is -0.4 ps. The partition's ``clk_port`` miss is the
encoder and unpacker depth, which the RTL must cut. Its ``set_max_delay``
miss is an RVT x1 launch flop with an inverter, a placement buffer and the
port buffer: 175 ps against the partition's 150 ps share.

Clock tree and routing of the partition
---------------------------------------

The clock tree took 505 s. Insertion is 218 to 246 ps on ``clk_port`` and 172
to 186 ps on ``clk_log``. Hold is met at both corners with a 10 ps margin,
using 4,719 hold buffers (4.4% more area, 75% utilization). Setup after the
tree reads -270.1 ps on ``clk_port``, on clock-gate enable checks: the gates
are clocked at about 93 ps, their enable flops at about 250 ps. Setup repair
after the tree did not progress in 10 minutes and was taken out of the stage.

Global routing was stopped after 28 minutes and 68 extra iterations without
clearing its overflow. The likely cause is 75% utilization on M2 to M5 after
the hold buffers. Detailed routing, fill, GDS and the partition's views were
not run.

Not checked: hold at the top, the top's clock trees, and any routed figure.
