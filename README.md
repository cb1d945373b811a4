# Wavellite-NIR

Wavellite-NIR is a deterministic-replay input recorder for a server processor, built in ASAP7. It records, for each of the eight CPU clusters of a compute die, only what a replay cannot reproduce: six crossing-FIFO pushes with 64-bit data, the 32-bit interrupt vector and 32 pin inputs. Eight hardened port partitions (`wl_port`) stamp and encode the events on their clusters' clocks and pack them into 128-bit words. The top (`wl_top`) merges up to two words a cycle into a 32 KB circular log of eight SRAM banks on the 900 MHz log clock and drains it to trace memory over a 256-bit AXI4 master. In replay the same path runs backwards, and each port releases every recorded event on the cycle that its stamp names.

![Routed top of back end 7: partitions, band, banks, mesh stages and the top's units marked](runs/pictures/wl_top_readme.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Log throughput | at least 2,000 words per 1,000 `clk_log` cycles | 2,000 | bench `workload` in the CI rehearsal of 2d3ea13 |
| Port burst rate | at least 1,000 events per 1,000 port cycles | 1,000 | bench `workload` in the CI rehearsal of 2d3ea13 |
| Testbench mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 26 of 30, 14 of 20 on the freeze of c0161b7; partition 28 of 30, 19 of 20 on the freeze of 516d060, not yet drawn on c0161b7 (the survivors are argued or listed in [verification](doc/verification.rst), Survivors) | sign-off `mutants` in the CI rehearsal of c0161b7 (top) and the partition's mutants check alone at b1ff89c ([verification](doc/verification.rst), Status) |
| Coverage | 90% of lines and branches | passes; 99.8% lines, 99.3% branches on the freeze of c0161b7 | sign-off `coverage` in the CI rehearsal of c0161b7 |
| Partition cells | estimate 27,000, ceiling 54,000 | 53,802 after synthesis of the c0161b7 freeze (50,629 on 516d060): the unpacker's second pick of a whole record over the window adds about 3,200 | `make synth-wl_port` in [partition run 10](runs/partition_run_10.rst); partition sign-off run 4 in [partition run 2](runs/partition_run_2.rst) |
| Top cells of its own | estimate 16,000, ceiling 32,000 (sign-off's size check allows 1.5 times) | 40,917 after synthesis of the c0161b7 freeze, over the ceiling: the links' hold registers (2,048 flops) and the deferred slot of the freeze of 516d060 add 7,548 cells to the 33,184 of 39ccbde, whose striped queues and skid register had added about 1,400 flops to 23,914 | `make synth-wl_top` in [partition run 10](runs/partition_run_10.rst); top sign-off run 1 in [top back end 2](runs/top_backend_2.rst) |
| Partition utilization | 58% | freeze of c0161b7: 53.1% at floorplan, 63% after placement repair, 70% after the shift stage; freeze of an earlier RTL: 57.4% on the placed netlist (scan flops in, before the tree) and 70.0% routed | floorplan, placed and shift stage logs of [partition run 10](runs/partition_run_10.rst); `make check-utilization` in [partition run 4](runs/partition_run_4.rst) |
| Setup, `clk_port` (1.0 ns), placed | slack at least -50 ps at placement | partition -7.1 ps on the freeze of c0161b7, top met on an earlier freeze | [partition run 10](runs/partition_run_10.rst), [top back end 4](runs/top_backend_4.rst) |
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

**The RTL freeze is declared at c0161b7** (before it, at 516d060, 39ccbde and 89918b6). The RTL of both levels is the one to be signed off, and any later RTL change needs a new freeze and new runs of both levels. It holds the mends of the freeze of 516d060 and two more, each with a bench case that fails on the RTL of 516d060 and passes on this one ([verification](doc/verification.rst)):

| Mend | Cases |
|---|---|
| A sync record that cannot pair with the record ahead of it leads a pair with the event record behind it, so a port that records one FIFO record a cycle replays on its stamps however long the burst ([partition](doc/partition.rst), Replay). | `replay_long_burst` (40 us, 16,196 of 40,000 records late before, 0 now), `replay_sync_behind_fifo` (2,304 of 10,534 late before, 0 now) |
| Each replay queue is striped over the banks in the order 0, 1, 7, 2, 6, 3, 5, 4, offset by the port, so links whose heads meet in a bank part after their reads and do not stay in step ([top](doc/top.rst), Replay rate). | `log_heads_in_step` of the log's unit bench (distributor 1,140 words per 1,000 cycles before, 1,998 now, against 1,950) |

The top-level run `replay_full_rate` (eight ports recorded at the log's full rate and replayed from full queues) passes on both RTLs, because its links never fall into step, so the top-level bench has no case that fails on the old bank stripe. A probe with every head in one bank under the new order delivered 1,870 words per 1,000 cycles over 3,000 cycles before its queues emptied ([verification](doc/verification.rst), Log unit bench). On this freeze sign-off's bench, coverage (99.8% of lines, 99.3% of branches) and mutants (26 of 30, 14 of 20) checks pass on the top in the CI rehearsal of c0161b7.

**Neither level of this freeze is laid out to the end.**

- `wl_port`, [partition run 10](runs/partition_run_10.rst), `make finish-wl_port` on the RTL of c0161b7: synthesis 53,802 cells (ceiling 54,000), placement -7.1 ps at 63%, tree -66.5 ps on `rp_data` outputs whose budget counts from the clock pin (940 hold buffers), shift-mode hold -0.5 ps at FF after the shift stage. Its global route read -281.6 ps before its repairs, and its repair rounds were still running at this commit, so this partition has no routed database or sign-off yet.
- `wl_top`: not laid out on this freeze, because its floorplan takes the routed partition's views. Its synthesis gives 40,917 cells. The horizontal M6 overflow across the middle of the bank row that stopped the full global route of the previous freeze's top ([top trial 16](runs/top_trial_16.rst) to [top trial 18](runs/top_trial_18.rst)) is not mended, and neither is the tree's worst path, `axi_wready` into an AXI skid-buffer clock gate. `make check-output-hold-shift` has not run on a routed top of any freeze.

The last layouts that did finish are these:

| Level | Run | Built at | Result |
|---|---|---|---|
| `wl_port` | [partition run 8](runs/partition_run_8.rst), freeze of 39ccbde | 34bf3ed, sign-off at 9cc9a19 | sign-off run 13: **SIGNOFF PASS**, setup +4.5 ps at SS, hold +1.5 ps at FF in func, +0.2 ps in shift |
| `wl_top` | [top back end 7](runs/top_backend_7.rst), on partition run 5's views | the flow of 3ee77ac | routed; sign-off without `drc`, `mutants` and `coverage`: setup -438.5 ps at SS, output budgets -145.4 ps, hold -13.7 ps at FF |
| `wl_top` | [top trial 9](runs/top_trial_9.rst), on partition build 6e's views | the shift stage of 1d9af55 | routed, swap and holdeco stages; partial sign-off: setup met at every corner, output budgets -47.8 ps, hold -16.2 ps at FF |

The scripts in `scripts/trials/` are probes that no stage or CI runs: `grt_probe.sh`, `congestion_bins.py` and `cut_counts.tcl` read the top databases of trials 16 and 17 and run at 210d196, and `judge_port.tcl` and `partition_cts_variant.tcl` build the partition variants of [partition trial 2](runs/partition_trial_2.rst) and run at 19c36c9. The eco stage (`ECO=yes`) stays out of the default build. Every open item is in `signoff/pending` with its figure and cause, and [runs](runs/runs.rst) lists every run.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, ORFS's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which CI runs (`.ci/run`): sign-off's lock, design, bench and mutant checks, every bench run (`make sim`), the partition's flow through placement, the floorplan check, the flow's slack-table selftest, the selftest of the shift-mode output hold check, and sign-off's early checks of both levels |
| `make sim` | builds the testbench with Verilator and runs every run: sign-off's twelve and the twenty-two runs of the replay, drain and register rules (sign-off's bench takes at most twelve), then the three runs of the log's unit bench |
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
