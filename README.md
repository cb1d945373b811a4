# Wavellite-NIR

Wavellite-NIR is a deterministic-replay input recorder for a server processor, built in ASAP7. It records, for each of the eight CPU clusters of a compute die, only what a replay cannot reproduce: six crossing-FIFO pushes with 64-bit data, the 32-bit interrupt vector and 32 pin inputs. Eight hardened port partitions (`wl_port`) stamp and encode the events on their clusters' clocks and pack them into 128-bit words. The top (`wl_top`) merges up to two words a cycle into a 32 KB circular log of eight SRAM banks on the 900 MHz log clock and drains it to trace memory over a 256-bit AXI4 master. In replay the same path runs backwards, and each port releases every recorded event on the cycle that its stamp names.

![Placed top: four partitions in each row, the banks in the band between](runs/pictures/wl_top_placed_crossings.png)

The design is **not signed off**. Both levels are routed at full size. The partition of [partition run 4](runs/partition_run_4.rst) (flow of 920c01f, GDS and views without the eco stage) has a whole sign-off run, run 5: OPEN, with 24 checks passed and slack and electrical open: setup -193.3 ps at SS on long routed wires (361 endpoints), output budgets -56.5 ps, hold -8.0 ps at FF on scan inputs, and slew up to 1.06 ns on 413 pins; static IR drop 0.27%, DRC and LVS clean. Its shift stage now meets shift-mode hold at the ports into synchronizer first stages and keeps the functional port bounds. The eco stage, which repairs the routed database, reached -26.0 ps on its own estimate, but its detailed route has not converged (partition runs 3 and 4), and a fresh global route of its repaired netlist read -354.3 ps on the routes, so the default build leaves it out (`ECO=no`). The top of [top back end 4](runs/top_backend_4.rst), built on those partition views, has a whole sign-off run: OPEN with 25 checks passed, among them DRC, LVS, routing, static IR drop (1.01% against 1.4%), equivalence, gate-level simulation, crossings, the grid and the SDC checks. Its routed `clk_log` spread from 433.7 to 671.4 ps because the router took the clock nets that cross the bank row over the partitions. [Top back end 5](runs/top_backend_5.rst) routes the clock nets and the Gray buses first: `clk_log` now reaches its sinks at 438.5 to 543.8 ps (skew 105.3 ps against 100, insertion within 600), `clk_mesh`, `clk_tb` and `clk_apb` meet their skew limits, setup on `clk_log` improves from -408.9 to -334.0 ps at sign-off and hold at FF from -128.4 to -7.8 ps, and one Gray bus of 40 misses its skew limit (233.0 ps). Its whole sign-off run is OPEN with the same 25 checks passed (static IR drop 0.90%); slack, clock slew at TT on 52 `clk_log` pins, slew on long routed nets and the partition's open run keep it from passing. Open items are listed in `signoff/pending` with their figures.

RTL freeze is declared at 89918b6: the RTL of both levels is the one signed off from then on, and any later RTL change needs a new freeze and new runs of both levels. Coverage runs in CI (99.8% of lines, 99.4% of branches).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Log throughput | at least 2,000 words per 1,000 `clk_log` cycles | 2,000 | bench `workload` in the CI run of 0eeb431 |
| Port burst rate | at least 1,000 events per 1,000 port cycles | 1,000 | bench `workload` in the CI run of 0eeb431 |
| Testbench mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 27 of 30, 19 of 20; partition 27 of 30, 18 of 20 | sign-off `mutants` in [top back end 3](runs/top_backend_3.rst) and partition sign-off run 3 ([partition run 1](runs/partition_run_1.rst)) |
| Coverage | 90% of lines and branches | passes; 99.8% lines, 99.4% branches on 54d82f0 | sign-off `coverage` on 54d82f0 and in the CI rehearsal of 2412884 |
| Partition cells | estimate 27,000, ceiling 54,000 | 50,854 | partition sign-off run 4 in [partition run 2](runs/partition_run_2.rst) |
| Top cells of its own | estimate 16,000, ceiling 32,000 | 23,914 after synthesis | top sign-off run 1 in [top back end 2](runs/top_backend_2.rst) |
| Partition utilization | 58% | 57.4% on the placed netlist (scan flops in, before the tree); 53.9% at floorplan, 61.1% after placement repair, 70.0% routed | cell area of the scan and placed databases, and `make check-utilization`, in [partition run 4](runs/partition_run_4.rst) |
| Setup, `clk_port` (1.0 ns), placed | slack at least -50 ps at placement | partition -4.1 ps, top met | [partition run 4](runs/partition_run_4.rst), [top back end 4](runs/top_backend_4.rst) |
| Setup, `clk_log` (1.111 ns), placed | slack at least -56 ps at placement | top -120.6 ps, partition met | [top back end 4](runs/top_backend_4.rst), [partition run 4](runs/partition_run_4.rst) |
| Setup, `clk_mesh` (1.0 ns), placed | slack at least -50 ps at placement | -68.5 ps | [top back end 4](runs/top_backend_4.rst) |
| Crossing bounds, placed | every `set_max_delay` met | partition -24.7 ps, top +3.0 ps | [placement trial 2](runs/placement_trial_2.rst) |
| Gray bus delay and skew | 700 ps, 150 ps | routed: 39 of 40 buses pass; `u_port4/lg_ob_rptr_gray` 233.0 ps skew (461.2 ps delay), its top bit merged with the binary pointer's flop | `make check-gray` in [top back end 5](runs/top_backend_5.rst) |
| Clock insertion | 350 ps `clk_port` and `clk_mesh`, 600 ps `clk_log` | flat, routed: `clk_port<i>` 272.5 ps, `clk_mesh` 330.0 ps, `clk_log` 543.8 ps | `make check-insertion` in [top back end 5](runs/top_backend_5.rst) |
| Clock skew | 80 ps per domain, 100 ps `clk_log` across levels | flat, routed: `clk_log` 105.3 ps across levels, `clk_mesh` 43.3 ps, `clk_tb` 47.7 ps, `clk_apb` 60.6 ps, `clk_port<i>` 43.4 ps | `make check-skew` in [top back end 5](runs/top_backend_5.rst) |
| SLVT share | at most 28% | 0% in both routed levels | `make check-slvt` in [top back end 4](runs/top_backend_4.rst) |
| Scan shift | every chain flushed on the final netlists | all 36 chains of the top's final netlist, with the partition's, pass | `make check-scan-shift CHECK_STAGE=final` in [top back end 4](runs/top_backend_4.rst) |
| Four-state reset | no control output unknown after reset | 0 of 24 unknown | `make check-fourstate` on 26173a3 |
| Static IR drop | 0.5% partition, 1.4% top | partition 0.27% at 11.54 mW; top 0.90% (VDD, 6.31 mV) | partition sign-off run 5 in [partition run 4](runs/partition_run_4.rst), sign-off `ir` in [top back end 5](runs/top_backend_5.rst) |
| Setup and hold, SS and FF, both modes | no violation | partition: setup -193.3 ps at SS in func (361 endpoints), hold -8.0 ps at FF on scan inputs in both modes; top: setup -334.0 ps at SS on `clk_log`, hold -7.8 ps at FF, -55.5 ps at SS in shift | partition sign-off run 5 in [partition run 4](runs/partition_run_4.rst), sign-off `slack` in [top back end 5](runs/top_backend_5.rst) |

At the top, sign-off counts the budgets of the partitions' `port<i>_*` pins from the clock port, because `clk_port<i>` reaches no register of the top's own and the mean clock arrival leaves out a block's registers. The partition therefore counts its `throttle` and `rp_*` output budgets from its clock pin as well (`-max 550 -min 0` against `clk_port`, read by sign-off against the pin), so that its tree insertion falls inside the budget; its input budgets are timed from its registers in its own run, and across both levels by `make check-flat-timing`.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, ORFS's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which CI runs (`.ci/run`): sign-off's lock, design, bench and mutant checks, the partition's flow through placement, the floorplan check, and sign-off's early checks of both levels |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make place` | synthesizes and places both levels; the top waits for the routed partition's views |
| `make finish-wl_port` | takes the partition through clock tree, shift-mode repair, routing, GDS and its views, the final database straight from routing; `ECO=yes` puts the eco stage between them, whose route has not yet ended on the partition |
| `make finish-wl_top` | takes the top through clock trees, scan enable and shift repair, routing and GDS, with the partition's layout merged |
| `make signoff` | rebuilds both levels to GDS, runs sign-off on each, the own checks and the runs table (hours; not in CI) |
| `make model` | checks the Murphi models of the buffer handshake and the merge (not in CI) |
| `make checks` | the project's own checks beyond sign-off |

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst), [partition](doc/partition.rst) and [top](doc/top.rst) units
- [Constraints](doc/constraints.rst), [flow](doc/flow.rst), [verification](doc/verification.rst), [model checking](doc/model_checking.rst)
- [Design review](doc/design_review.rst), [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
