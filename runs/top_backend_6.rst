Top back end 6
==============

The sixth pass of ``wl_top``, from synthesis to GDS on the views of
partition run 4, with the flow of ad988e6. It takes on four misses of top
back end 5 at their causes, each read from that run's routed database and
sign-off reports.

Causes and fixes
----------------

Gray pointer merged with the binary pointer
    The top bit of a Gray pointer equals the binary pointer's top bit, so
    both flops have one D input and ``opt_merge`` folds them into one. On
    back end 5 the netlist held three flops of ``ob_rptr_gray`` and three of
    ``ib_wptr_gray`` in each link, and the Gray top bit left from
    ``u_link<i>.ob_rptr[3]`` or ``u_link<i>.ib_wptr[3]``, which the anchors
    do not place at the partition pins (``u_port4/lg_ob_rptr_gray``: 233.0 ps
    of skew). ``opt_merge`` keeps two equal cells apart only when both carry
    ``keep``, so the synthesis script now marks both the Gray and the binary
    pointer registers of ``wl_port_link`` (``synth_keep_registers``). Each
    link now has four flops of each Gray pointer and four of each binary
    pointer. The partition's synthesized netlist is byte-identical with the
    change, so the partition was not rebuilt.

Clock slew at the typical corner
    An own session on back end 5's netlist and TT extraction found the same
    52 clock pins over 60 ps as sign-off. They sit on 14 nets: leaves whose
    far sinks lie up to 73 um from their buffer (``clknet_leaf_13_clk_log_regs``,
    177.7 ps at ``u_link1.ob_rptr[0]``), leaves that drive two banks as well
    (``clknet_leaf_9_clk_log_regs``, 103.1 ps), and repeater nets of
    ``repair_clock_nets`` that reach a few far registers. The tree stage now
    gives banks, and sinks more than 25 um from their leaf buffer, a
    ``BUFx8`` of their own at their centre, before the branches are padded.

Hold delay on setup-critical inputs
    The resizer's hold repair inserts delay at the first driver of a hold
    path whose hold-violating loads allow it, and it judges that by the best
    setup slack among those loads. For ``axi_wready`` that was the port
    itself, so three HB4 cells (429 ps at SS) sat on the worst setup path of
    back end 5, ``axi_wready`` to ``u_drain.u_axi.axi_wlast``. The tree stage
    now first finds every hold endpoint whose path runs through a pin with
    less than 150 ps of setup slack and puts its delay in front of the
    endpoint alone, while the endpoint's own setup slack allows it.

Long signal nets after the tree
    The tree stage's design repair now repeats signal nets over 100 um.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 20 s
     - 24,028 cells (back end 5: 23,930)
   * - cts
     - 492 s
     - 48 groups of far sinks split off on ``clk_log``; 5,531 long wires
       given 6,328 repeaters; 56 hold endpoints behind setup-critical pins,
       43 of them delayed at the endpoint with 44 HB4 cells; 11,855 hold
       buffers from the resizer (back end 5: 11,754)
   * - grt
     - 2,128 s
     - no overflow after 20 extra iterations (back end 5: 3); 2,111,273 um
       of wire (back end 5: 1,979,022 um)
