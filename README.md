# Wavellite-NIR

Wavellite-NIR is a deterministic-replay input recorder for a server processor, built in ASAP7. It records, for each of the eight CPU clusters of a compute die, only what a replay cannot reproduce: six crossing-FIFO pushes with 64-bit data, the 32-bit interrupt vector and 32 pin inputs. Eight hardened port partitions (`wl_port`) stamp and encode the events on their clusters' clocks and pack them into 128-bit words. The top (`wl_top`) merges up to two words a cycle into a 32 KB circular log of eight SRAM banks on the 900 MHz log clock and drains it to trace memory over a 256-bit AXI4 master. In replay the same path runs backwards, and each port releases every recorded event on the cycle that its stamp names.

![Placed top: four partitions in each row, the banks in the band between](runs/pictures/wl_top_placed_crossings.png)

The design is **not signed off**. Both levels are routed at full size and streamed to GDS, and each has had a whole sign-off run. The partition's run ends OPEN with 24 checks passed and misses setup by 288 ps, hold in shift by 31 ps and slew on its unbuffered `scan_en` net ([partition run 1](runs/partition_run_1.rst), sign-off run 3). The top routes with 3 router violations at the `clk_apb` pin and passes DRC, LVS, equivalence, the grid and placement, but misses setup on `clk_log` by 560 ps, hold by up to 677 ps, static IR drop (1.95% against 1.4%), `clk_log` port skew, slew on long routed nets and gate-level simulation ([top back end 2](runs/top_backend_2.rst)). RTL freeze is not declared: the top's gate-level runs need a guard on the partition's throttle assertion, and that change renumbers the partition's synthesized netlist, so it goes in with the partition's next rebuild. Open items are listed in `signoff/pending` with their figures.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Log throughput | at least 2,000 words per 1,000 `clk_log` cycles | 2,000 | bench `workload` in the CI run of 0eeb431 |
| Port burst rate | at least 1,000 events per 1,000 port cycles | 1,000 | bench `workload` in the CI run of 0eeb431 |
| Testbench mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 27 of 30, 19 of 20; partition 27 of 30, 18 of 20 | sign-off `mutants` in top sign-off run 1 ([top back end 2](runs/top_backend_2.rst)) and partition sign-off run 3 ([partition run 1](runs/partition_run_1.rst)) |
| Coverage | 90% of lines and branches | passes; 99.8% lines, 99.4% branches on 54d82f0 | sign-off `coverage` on 54d82f0 and in the CI rehearsal of 2412884 |
| Partition cells | estimate 27,000, ceiling 54,000 | 50,956 | [partition run 1](runs/partition_run_1.rst) |
| Top cells of its own | estimate 16,000, ceiling 32,000 | 23,914 after synthesis | top sign-off run 1 in [top back end 2](runs/top_backend_2.rst) |
| Partition utilization | 58% | 52.6% at floorplan, 67.3% routed | `make check-utilization` in [partition run 1](runs/partition_run_1.rst) |
| Setup, `clk_port` (1.0 ns), placed | slack at least -50 ps at placement | partition -2.0 ps, top met | [partition run 1](runs/partition_run_1.rst), [placement trial 2](runs/placement_trial_2.rst) |
| Setup, `clk_log` (1.111 ns), placed | slack at least -56 ps at placement | top -122.6 ps, partition met | [top back end 2](runs/top_backend_2.rst), [partition run 1](runs/partition_run_1.rst) |
| Setup, `clk_mesh` (1.0 ns), placed | slack at least -50 ps at placement | -63.6 ps | [top back end 2](runs/top_backend_2.rst) |
| Crossing bounds, placed | every `set_max_delay` met | partition -24.7 ps, top +3.0 ps | [placement trial 2](runs/placement_trial_2.rst) |
| Gray bus delay and skew | 700 ps, 150 ps | routed: 401.9 ps worst delay; worst skew 151.7 ps (`u_port4` `lg_ob_rptr_gray`, the only bus over) | `make check-gray` in [top back end 2](runs/top_backend_2.rst) |
| Clock insertion | 350 ps `clk_port` and `clk_mesh`, 600 ps `clk_log` | flat, routed: `clk_port<i>` 298.5 ps, `clk_mesh` 346.7 ps, `clk_log` 888.6 ps | `make check-insertion` in [top back end 2](runs/top_backend_2.rst) |
| Clock skew | 80 ps per domain, 100 ps `clk_log` across levels | flat, routed: `clk_log` 416.2 ps across levels, `clk_apb` 333.4 ps, `clk_tb` 85.2 ps, `clk_port<i>` 81.7 ps, `clk_mesh` 60.9 ps; at the top's tree stage `clk_log` 78.8 ps and `clk_apb` 41.8 ps | `make check-skew` in [top back end 2](runs/top_backend_2.rst) |
| SLVT share | at most 28% | 0% in both routed levels | `make check-slvt` in [top back end 2](runs/top_backend_2.rst) |
| Scan shift | every chain flushed on the final netlists | all 36 chains of the top's final netlist, with the partition's, pass | `make check-scan-shift CHECK_STAGE=final` in [top back end 2](runs/top_backend_2.rst) |
| Four-state reset | no control output unknown after reset | 0 of 24 unknown | `make check-fourstate` on 26173a3 |
| Static IR drop | 0.5% partition, 1.4% top | partition 0.26% (VSS), 0.26% (VDD) at 11.55 mW; top 1.70% (VSS), 1.95% (VDD) | partition sign-off run 3 in [partition run 1](runs/partition_run_1.rst), top sign-off run 1 in [top back end 2](runs/top_backend_2.rst) |
| Setup and hold, SS and FF, both modes | no violation | partition: setup -288.4 ps at SS in func (938 endpoints), hold -31.2 ps at SS in shift (69 endpoints); top: setup -560.2 ps at SS in func (1,709 endpoints), hold -205.6 ps at FF in func and -677.4 ps at SS in shift | partition sign-off run 3 in [partition run 1](runs/partition_run_1.rst), top sign-off run 1 in [top back end 2](runs/top_backend_2.rst) |

At the top, sign-off counts the budgets of the partitions' `port<i>_*` pins from the clock port, because `clk_port<i>` reaches no register of the top's own and the mean clock arrival leaves out a block's registers. Those budgets are timed from the partition's registers in the partition's own run, and across both levels by `make check-flat-timing`.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, ORFS's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which CI runs (`.ci/run`): sign-off's lock, design, bench and mutant checks, the partition's flow through placement, the floorplan check, and sign-off's early checks of both levels |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make place` | synthesizes and places both levels; the top waits for the routed partition's views |
| `make finish-wl_port` | takes the partition through clock tree, routing, GDS and its views |
| `make finish-wl_top` | takes the top through clock trees, scan enable and shift repair, routing and GDS, with the partition's layout merged |
| `make signoff` | rebuilds both levels to GDS, runs sign-off on each, the own checks and the runs table (hours; not in CI) |
| `make model` | checks the Murphi models of the buffer handshake and the merge (not in CI) |
| `make checks` | the project's own checks beyond sign-off |

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst), [partition](doc/partition.rst) and [top](doc/top.rst) units
- [Constraints](doc/constraints.rst), [flow](doc/flow.rst), [verification](doc/verification.rst), [model checking](doc/model_checking.rst)
- [Design review](doc/design_review.rst), [integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
