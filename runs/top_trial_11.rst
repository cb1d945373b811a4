Top trial 11
============

A second placement of the top on the freeze of 39ccbde, to test one change
to the mesh stages before the top is built by make on the routed partition.
It reran top trial 10's stages from the macro placement to the placement
repair by hand, in a scratch folder, with the flow of 8458ca8 and on the
same placed partition views of partition run 8 (four threads).

Cause and fix
-------------

Trial 10's worst ``clk_mesh`` path ran from the east stage's register at
the band (487.5, 158.8 um) to the inverter that drives ``mesh_out[481]``,
which global placement had put in the channel above the north row (485.1,
288.9 um), then back down to the pin at 263.8 um on the east edge. The
inverter is there because the scan flop (SDFH) has only QN. The macro stage
now places each of the 576 output inverters in a column beside the east
stage and fixes it until the placement repair, as it does for the stages
themselves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 10
     - Trial 11
   * - placement repair, ``clk_mesh``
     - -86.0 ps (TNS -639.2 ps), ``mesh_out[481]``
     - -15.2 ps (TNS -17.5 ps), ``mesh_in[30]`` into the west stage
   * - placement repair, crossing bounds (path delay)
     - -61.4 ps
     - -29.8 ps, ``cfg_mode`` into ``u_port0``
   * - placement repair, ``clk_log``
     - met
     - met
   * - area, utilization
     - 124,303 um2, 61%
     - 124,248 um2, 61%

The crossing bound on ``cfg_mode`` reads the placed partition's model, whose
setup at the pin leaves out the partition's clock insertion, so it reads
about that insertion (218 to 246 ps in the partition's tree stage) worse than
it will on routed views (Wavellite-NIR constraints, section Flags,
settings, status and resets).

Tree stage on placed views
--------------------------

The tree stage (``flow/top_tree.tcl``, 833 s) ran on the same views. Its
figures rest on partition models without a clock tree and are not a
prediction of the make build: every ``clk_port<i>`` group reads about -1,150
ps of setup and -850 ps of hold at FF, and ``clk_log`` -276.4 ps. The
crossing bound on ``u_port0/sts_late`` into its synchronizer read -210.2 ps
behind six BUFx3 of 90 to 176 ps each. Whether that chain holds on routed
views was not read. Nothing after the tree stage ran.
