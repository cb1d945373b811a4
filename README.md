# Wavellite-NIR

Wavellite-NIR is a deterministic-replay input recorder for a server processor, built in ASAP7. It records, for each of the eight CPU clusters of a compute die, only what a replay cannot reproduce: six crossing-FIFO pushes with 64-bit data, the 32-bit interrupt vector and 32 pin inputs. Eight hardened port partitions (`wl_port`) stamp and encode the events on their clusters' clocks and pack them into 128-bit words. The top (`wl_top`) merges up to two words a cycle into a 32 KB circular log of eight SRAM banks on the 900 MHz log clock and drains it to trace memory over a 256-bit AXI4 master. In replay the same path runs backwards, and each port releases every recorded event on the cycle that its stamp names.

![Routed top of back end 7: partitions, band, banks, mesh stages and the top's units marked](runs/pictures/wl_top_readme.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Log throughput | at least 2,000 words per 1,000 `clk_log` cycles | 2,000 | bench `workload` in the CI rehearsal of 2d3ea13 |
| Port burst rate | at least 1,000 events per 1,000 port cycles | 1,000 | bench `workload` in the CI rehearsal of 2d3ea13 |
| Testbench mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 26 of 30, 16 of 20; partition 28 of 30, 19 of 20; both on the freeze of 516d060 (the survivors are argued or listed in [verification](doc/verification.rst), Survivors) | sign-off `mutants` in the CI rehearsal of 4a42ad2 (top) and the partition's mutants check alone at b1ff89c ([verification](doc/verification.rst), Status) |
| Coverage | 90% of lines and branches | passes; 99.8% lines, 99.3% branches on the freeze of 516d060 | sign-off `coverage` in the CI rehearsal of 2d3ea13 |
| Partition cells | estimate 27,000, ceiling 54,000 | 50,629 after synthesis of the 516d060 freeze (50,697 on 39ccbde) | `make synth-wl_port` in [partition run 9](runs/partition_run_9.rst); partition sign-off run 4 in [partition run 2](runs/partition_run_2.rst) |
| Top cells of its own | estimate 16,000, ceiling 32,000 (sign-off's size check allows 1.5 times) | 40,732 after synthesis of the 516d060 freeze, over the ceiling: the links' hold registers (2,048 flops) and the deferred slot add 7,548 cells to the 33,184 of 39ccbde, whose striped queues and skid register had added about 1,400 flops to 23,914 | `make synth-wl_top` in [top trial 15](runs/top_trial_15.rst); top sign-off run 1 in [top back end 2](runs/top_backend_2.rst) |
| Partition utilization | 58% | 57.4% on the placed netlist (scan flops in, before the tree); 53.9% at floorplan, 61.1% after placement repair, 70.0% routed | cell area of the scan and placed databases, and `make check-utilization`, in [partition run 4](runs/partition_run_4.rst) |
| Setup, `clk_port` (1.0 ns), placed | slack at least -50 ps at placement | partition -4.1 ps, top met | [partition run 4](runs/partition_run_4.rst), [top back end 4](runs/top_backend_4.rst) |
| Setup, `clk_log` (1.111 ns), placed | slack at least -56 ps at placement | top met in back end 8, built by make on partition run 7's views; partition met | [top back end 8](runs/top_backend_8.rst), [partition run 5](runs/partition_run_5.rst) |
| Setup, `clk_mesh` (1.0 ns), placed | slack at least -50 ps at placement | -17.5 ps in top back end 8 | [top back end 8](runs/top_backend_8.rst) |
| Crossing bounds, placed | every `set_max_delay` met | partition -24.7 ps, top +3.0 ps | [placement trial 2](runs/placement_trial_2.rst) |
| Gray bus delay and skew | 700 ps, 150 ps | routed: 40 of 40 buses pass, worst `u_port5/lg_ob_rptr_gray` 142.5 ps of skew and 408.0 ps of delay, now that each Gray launch net runs to its partition pin alone | `make check-gray` in [top back end 7](runs/top_backend_7.rst) |
| Clock insertion | 350 ps `clk_port` and `clk_mesh`, 600 ps `clk_log` | flat, routed: `clk_port<i>` 310.0 ps, `clk_mesh` 294.4 ps, `clk_log` 567.7 ps | `make check-insertion CLOCK_STAGE=final` in [top back end 7](runs/top_backend_7.rst) |
| Clock skew | 80 ps per domain, 100 ps `clk_log` across levels | flat, routed: `clk_log` 96.1 ps across levels, `clk_mesh` 24.3 ps, `clk_tb` 64.1 ps, `clk_apb` 65.0 ps; `clk_port<i>` 87.4 ps, a miss (partition run 5) | `make check-skew CLOCK_STAGE=final` in [top back end 7](runs/top_backend_7.rst) |
| SLVT share | at most 28% | partition 0.03% (16 cells from the swap and slew stages, partition run 8); top 0% in back end 6 | swap and slew stage logs of [partition run 8](runs/partition_run_8.rst); `make check-slvt` in [top back end 6](runs/top_backend_6.rst) |
| Scan shift | every chain flushed on the final netlists | all 36 chains of the top's final netlist, with the partition's, pass | `make check-scan-shift CHECK_STAGE=final` in [top back end 6](runs/top_backend_6.rst) |
| Four-state reset | no control output unknown after reset | 0 of 24 unknown | `make check-fourstate` on 26173a3 |
| Static IR drop | 0.5% partition, 1.4% top | partition 0.27% at 11.54 mW; top 0.93% (VDD, 6.50 mV) | partition sign-off run 5 in [partition run 4](runs/partition_run_4.rst), sign-off `ir` in [top back end 6](runs/top_backend_6.rst) |
| Setup and hold, SS and FF, both modes | no violation | partition run 8 (freeze of 39ccbde): SIGNOFF PASS, setup +4.5 ps at SS, hold +1.5 ps at FF in func, +0.2 ps at FF in shift; the top on that freeze is not routed yet; on the previous freeze, partition run 7: SIGNOFF PASS, setup +5.2 ps at SS, hold +6.4 ps at FF in func, +0.6 ps at FF in shift; top, trial 9 through the swap and holdeco stages: setup met at every corner, output budgets -47.8 ps, hold -16.2 ps at FF, -2.9 ps at FF in shift, and the shift-mode `rp_*` output hold of the tool row (-99.0 ps); back end 7 (make): setup -438.5 ps at SS | sign-off run 13 in [partition run 8](runs/partition_run_8.rst), sign-off run 11 in [partition run 7](runs/partition_run_7.rst), partial sign-off in [top trial 9](runs/top_trial_9.rst), sign-off `slack` in [top back end 7](runs/top_backend_7.rst) |

At the top, sign-off counts the budgets of the partitions' `port<i>_*` pins from the clock port, because `clk_port<i>` reaches no register of the top's own and the mean clock arrival leaves out a block's registers. The partition therefore counts its `throttle` and `rp_*` output budgets from its clock pin as well (`-max 550 -min 0` against `clk_port`, read by sign-off against the pin), so that its tree insertion falls inside the budget; its input budgets are timed from its registers in its own run, and across both levels by `make check-flat-timing`.

## Hand-off

`make handoff` writes the views of both levels from their final databases, each step in a session of its own, and lists them in `build/handoff/manifest.txt`. It runs outside CI, and its files are not committed. [Flow, Hand-off views](doc/flow.rst) describes each file, and the [integration notes](doc/integration.rst) tell you how to place the block.

| View | Command | Where it lands |
|---|---|---|
| routed GDS, the partition's merged into the top's | `make handoff` | `build/handoff/LEVEL/LEVEL.gds` |
| LEF abstract | `make handoff` | `build/handoff/LEVEL/LEVEL.lef` |
| Liberty models at SS, TT and FF, one session each | `make handoff` | `build/handoff/LEVEL/LEVEL_{slow,typical,fast}.lib` |
| netlist, and with physical cells for LVS | `make handoff` | `build/handoff/LEVEL/LEVEL.v`, `LEVEL.lvs.v` |
| SPEF at each corner (one extraction serves them all) | `make handoff` | `build/handoff/LEVEL/LEVEL_{slow,typical,fast}.spef`, `LEVEL.spef` |
| SDC of `func` and `shift` after the tree | `make handoff` | `build/handoff/LEVEL/LEVEL.func.sdc`, `LEVEL.shift.sdc` |
| the partition's clock insertion at each corner | `make handoff` | `build/handoff/wl_port/wl_port_clock_insertion.csv` |
| Gray-bus report, 40 buses at SS and FF | `make gray-report` (part of `make handoff`) | `build/handoff/gray_report.csv`, `gray_report.txt` |

## Status

**The design is not signed off.** Release 1.0 ([record](runs/release_1.0.rst)) is commit f82b79c, tag `v1.0`: its own `make signoff` read SIGNOFF OPEN at both levels and its release runs SIGNOFF FAIL.

**A new RTL freeze is declared at 516d060.** It keeps the mends of the freeze of 39ccbde and adds three more, each with a bench run that fails on 39ccbde and passes now ([verification](doc/verification.rst)): the replay queues feed the links at the log's full rate of two words a cycle (`replay_log_rate`, `replay_busy_link`), because each queue's stripe starts at its own bank, a word whose bank is taken is written a cycle later from a deferred slot, and each link holds two words ahead of its inbound buffer; throttle-paced bursts of the specification's worst case leave on their stamps (`replay_paced_bursts`), because the unpacker's two stages hold their records while the replay buffer is full and a sync record is always paired with the event ahead of it; and no word of a replay that `rst_apb_n` ended reaches the next replay (`replay_after_apb_reset`). The design review's C1 and D3 rows and the Murphi model of the queues cover the new queue rules. Neither level of this freeze is laid out to the end yet:

- `wl_port`, [partition run 9](runs/partition_run_9.rst), `make finish-wl_port` on 516d060's RTL: routed with 0 violations (13 iterations, 8,278 s). The swap stage took setup at SS from -110.7 ps to -41.2 ps and left six `rp_data` outputs short on paths that are SLVT already, so the flow gets a setupeco stage after holdeco (0fce882) that repairs them with larger cells or buffers and routes only the changed nets. The holdeco stage's route first stopped on a DRT-1231 wording that its retry did not read (mended in the same commit). Run again with a retry that reads both wordings, it stopped on the same pin and then left 208 violations; since 6a37de1 a retry also takes the changed nets' wires off and clears the nets of leftover violations once. Its third run still read the same 208 violations after their nets had lost their wires, and it was still routing at this commit, so this partition has no sign-off yet.
- `wl_top`, [top trial 15](runs/top_trial_15.rst): the new top RTL on partition run 8's views, through the tree and shift stages. The links' hold registers and the deferred slot add 7,548 cells (40,732); placement reads `clk_log` -16.8 ps at 61%, the tree -172.8 ps (trial 14: -137.7 ps). Its full global route was still removing overflow after three hours, where trial 14's took about 100 minutes.
- `wl_top`, [top trial 16](runs/top_trial_16.rst): global-route probes of three congestion passes trace that to horizontal M6 overflow across the middle of the bank row, where M6 is the only horizontal layer over the banks and the partitions. The deferred slot register's word is a third 128-bit bus to all eight banks, and it raises the nets across the middle of the row by 7.5 to 10.6% over trial 14. Anchoring the links' `lg_ib_wdata` registers at their partition pins (now in the flow) moves the links out of the bank row and improves the tree's `clk_log` from -172.8 to -145.9 ps, but leaves the overflow where it was (62,091 after three passes; trial 14: 44,637).
- `wl_top`, [top trial 17](runs/top_trial_17.rst), a probe: a 135 um band instead of 115 um halves that overflow (28,902 after three passes), and its full route converges after 14 passes in 18 minutes (`clk_log` -366.4 ps and `clk_mesh` -190.7 ps on the routes before the repairs). That outline is 6.9% over the specification's die-area goal, so the flow keeps the 115 um band and the stage was stopped; the tracks must come from inside the outline or the demand across the row must fall. Its tree reads `clk_log` -212.9 ps, on `axi_wready` into an AXI skid-buffer clock gate about 310 um from the pin, the top's worst path at the tree in every trial so far (-137.7 to -212.9 ps), which has not been mended.
- `wl_top`, [top trial 18](runs/top_trial_18.rst), a probe: a 125 um band in the same outline, with 5 um channels at the die edges. Its tree stage could not legalize 404 hold and input buffers. The demand across the row has not been lowered in any trial.

The runs on the freeze of 39ccbde are these. Their layouts must be built again on the new freeze.

- `wl_port`, [partition run 8](runs/partition_run_8.rst), `make finish-wl_port`: routed with 0 violations (7,604 s), setup -17.8 ps on the extracted route and +4.5 ps after the swap stage (170 cells to LVT, 15 to SLVT). Sign-off run 12 passed slack at every corner in both modes and failed electrical on one net 6.9 ps over the slew limit and gatesim on a simulation check in the top's RTL that fired before reset; a new slew stage (`flow/slew_swap.tcl`) and 9cc9a19, which leaves both netlists byte-identical, mend them. **Sign-off run 13 on the result reads SIGNOFF PASS** (27 checks): setup +4.5 ps at SS, hold +1.5 ps at FF in func and +0.2 ps at FF in shift, mutants 26 of 30 and 18 of 20.
- `wl_top`, [top back end 9](runs/top_backend_9.rst), `make finish-wl_top` on run 8's views: placement `clk_log` met and `clk_mesh` -6.6 ps once the east mesh stage's output inverters stand beside it ([top trial 11](runs/top_trial_11.rst)); at the tree stage `clk_log` -115.9 ps and the bounded paths from the partitions' status outputs to their synchronizers at the register block -389.8 ps. Its global-route stage read `clk_log` -1,152.7 ps before its repairs, mostly from the full route's clock detours, and its repairs on the global-route estimate ran for hours.
- `wl_top`, [top trial 12](runs/top_trial_12.rst): a new `outputs` stage places those synchronizers at their partition pins, and the tree stage then meets every bounded path (`clk_log` -109.7 ps, `clk_mesh` -52.4 ps); shift-mode hold is met after the shift stage.
- `wl_top`, [top trial 13](runs/top_trial_13.rst): trial 12's global route, timed and repaired on the first-pass parasitics of the clock, mesh and Gray bus nets merged into the full route's, over a placement estimate. Before the repairs it reads no hold miss at FF (back end 9: -321.9 ps) and clock arrivals near the tree stage's; `clk_log` setup still reads -765.6 ps there, on routed data nets whose placement-stage drivers are too weak (3,506 slew misses). Its first design repair took minutes instead of about 70, and hold needed 84 cells. Setup does not hold, though: repairs judged on the changed nets' Steiner trees went back onto the full route's detours, so after the repairs `clk_log` reads -663.3 ps and 1,072 slew misses remain. The full route detours heavily, nearly all of it at the bank row, where the banks' read data leave through the 14 um pin channels of the bank pairs (`u_log.bank_rdata[214]`: 649.8 um of guides for 103.3 um between its pins), and the top's own logic is 40% larger with this freeze. Its detailed route was stopped in its first iteration (35,042 violations at 20%); the top of this freeze has no route or sign-off yet.
- `wl_top`, [top trial 14](runs/top_trial_14.rst): the bank pairs now face their pins across 34 um instead of 14 um; placement meets `clk_log`, `clk_mesh` and every crossing bound. Its global route reads `clk_log` -509.0 ps before the repairs and -218.0 ps after them (trial 13: -765.6 and -663.3 ps), the bounded paths -61.6 ps and 594 slew misses; the mesh nets over the north row still take about 390 um in the full route against 210 um alone. Its detailed route was stopped at its start when the new freeze was declared.

The runs on the previous freeze are these.

- `wl_port`, [partition run 7](runs/partition_run_7.rst), built by `make finish-wl_port`: **sign-off run 11 reads SIGNOFF PASS** (27 checks passed), setup +5.2 ps at SS, hold +6.4 ps at FF in func and +0.6 ps at FF in shift. The tree stage puts every port register within 25 ps of its clock's mean, the swap stage takes routed setup misses to LVT and, where the paths are LVT already, SLVT cells, which keep every wire (-52.5 to +5.2 ps, 249 cells), and the holdeco stage put 4 hold cells on two scan inputs on the routes (sign-off run 10, before it, missed that hold by 1.6 ps). The top is being built on run 7's views (back end 8 below).
- `wl_top`, [top back end 7](runs/top_backend_7.rst) on partition run 5's views: a sign-off run without `drc`, `mutants` and `coverage`, whose last checks had not ended at this commit, reads setup -438.5 ps at SS (985 endpoints, the input `axi_bvalid` behind eight HB4 hold cells), output budgets -145.4 ps, hold -13.7 ps at FF on the event inputs, shift-mode hold -174.1 ps into the `clk_apb` registers and -88.7 ps on the `rp_*` outputs, and slew on 1,980 pins; levels stays open while the partition is not PASS. All 40 Gray buses now pass (`u_port5` 142.5 ps).
- `wl_top`, [top trial 8](runs/top_trial_8.rst), on the placed partition's views: hold delay for a shared input port now goes in front of its endpoint (`axi_bvalid` to `u_drain.axi_error` setup +64.5 to +166.3 ps at the tree stage), early port registers are padded to the mean, and the global-route stage repairs on the routes.
- `wl_top`, [top trial 9](runs/top_trial_9.rst), on build 6e's routed partition views, routed with 0 violations. The swap stage now runs there (the timer had stopped on paths that its next search had freed): on its own extraction `clk_log` went from -98.2 ps to met with 847 cells swapped, 32 of them clock gates whose enable checks were still short with every cell on the path SLVT. The holdeco stage, which now times both modes, put 349 hold cells on scan inputs and D pins and rerouted 2,835 nets with 0 violations; the final stage then reads `clk_log` -1.2 ps and hold met at FF and SS on the extracted routes. A partial sign-off of that database (slack, clocks and electrical, with partition run 7's views): setup passes at every corner in both modes, for the first time at the top; output budgets miss by 47.8 ps behind the shift stage's hold cells on `throttle` (no longer put there in back end 8), hold by 16.2 ps at FF on 100 partition event inputs (which the holdeco stage now takes too) and by 2.9 ps in shift on `rst_apb_n`, and slew on 233 pins, 108 of them mesh repeaters.
- `wl_top`, [top back end 8](runs/top_backend_8.rst), the first `make finish-wl_top` on partition run 7's views: placement meets both aims (`clk_log` met, `clk_mesh` -17.5 ps), the shift stage leaves the partitions' `rp_*` and `throttle` outputs out of its hold repair (573 hold cells against 1,875 in trial 9, and every `clk_port<i>` group meets setup on the global routes), and the mesh nets are routed first on M5 to M7. Its detailed route converges more slowly than trial 9's (1,559 violations after 14 iterations) and had not ended at this commit, so the top has no sign-off on run 7's views yet.
- The functional SDC of the top now sets the scan ports' paths aside while `scan_en` is low ([constraints](doc/constraints.rst)); this came after back end 7 was built, so `make` rebuilds the top.
- Every open item is in `signoff/pending` with its figure and cause.

RTL freeze is declared at 516d060 (before it, at 39ccbde and 89918b6): the RTL of both levels is the one to be signed off from then on, and any later RTL change needs a new freeze and new runs of both levels. Coverage runs in CI.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, ORFS's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which CI runs (`.ci/run`): sign-off's lock, design, bench and mutant checks, every bench run (`make sim`), the partition's flow through placement, the floorplan check, the flow's slack-table selftest, the selftest of the shift-mode output hold check, and sign-off's early checks of both levels |
| `make sim` | builds the testbench with Verilator and runs every run: sign-off's twelve and the twenty-two runs of the replay, drain and register rules (sign-off's bench takes at most twelve), then the two runs of the log's unit bench |
| `make place` | synthesizes and places both levels; the top waits for the routed partition's views |
| `make finish-wl_port` | takes the partition through clock tree, shift-mode repair, routing, the threshold-voltage swap, the hold repair and the slew swap on the routes, GDS and its views; `ECO=yes` puts the eco stage between them, whose route has not yet ended on the partition |
| `make finish-wl_top` | takes the top through clock trees, scan enable and shift repair, routing, the threshold-voltage swap, the hold repair on the routes in both modes, the slew swap, and GDS, with the partition's layout merged |
| `make signoff` | rebuilds both levels to GDS, runs sign-off on each, the own checks and the runs table (hours; not in CI) |
| `make model` | checks the Murphi models of the buffer handshake and the merge (not in CI) |
| `make checks` | the project's own checks beyond sign-off |
| `make handoff` | writes the hand-off views of both levels and the Gray-bus report into `build/handoff` (not in CI) |
| `make gray-report` | the per-bus Gray report from the flat routed views, at SS and FF |
| `make readme-picture` | draws the routed top for this page from `build/wl_top/final.odb` |

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst), [partition](doc/partition.rst) and [top](doc/top.rst) units
- [Constraints](doc/constraints.rst), [flow](doc/flow.rst), [verification](doc/verification.rst), [model checking](doc/model_checking.rst)
- [Design review](doc/design_review.rst), [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
