# Wavellite-NIR

Wavellite-NIR is a deterministic-replay input recorder for a server processor, built in ASAP7. It records, for each of the eight CPU clusters of a compute die, only what a replay cannot reproduce: six crossing-FIFO pushes with 64-bit data, the 32-bit interrupt vector and 32 pin inputs. Eight hardened port partitions (`wl_port`) stamp and encode the events on their clusters' clocks and pack them into 128-bit words. The top (`wl_top`) merges up to two words a cycle into a 32 KB circular log of eight SRAM banks on the 900 MHz log clock and drains it to trace memory over a 256-bit AXI4 master. In replay the same path runs backwards, and each port releases every recorded event on the cycle that its stamp names.

![Placed top: four partitions in each row, the banks in the band between](runs/pictures/wl_top_placed_crossings.png)

The design is **not signed off**. Both levels are routed at full size and streamed to GDS. The partition's whole sign-off run 4 ended FAIL on its shift SDC, which cut the hold of ports into synchronizers (fixed; `constrained` then passes), and stays open on setup (-183.6 ps), small hold misses and slew on long routed nets ([partition run 2](runs/partition_run_2.rst)). The top of [top back end 3](runs/top_backend_3.rst) passes static IR drop (0.99% against 1.4%), gate-level simulation, DRC, LVS, equivalence, structure, crossings, the grid and placement, but misses setup on `clk_log` by 390 ps and hold by 124 ps, because the routed `clk_log` tree spreads from 513 to 796 ps. Its sign-off was run in groups of checks, and the group with slack, clocks, electrical and routing had not finished when this state was recorded. The eco stage, which repairs the routed database, did not route through on the partition (DRT-1231), so both final databases come straight from detailed routing (`ECO=no`). The flow has changed since those layouts (87faa21: hold repair on every shift-mode endpoint, an eco stage that reroutes every net, and partition output budgets counted from the clock pin), and its third partition pass ([partition run 3](runs/partition_run_3.rst)) repaired setup on the extracted routes from -220.7 to -20.9 ps on its estimate, but the eco stage's full reroute ran over two hours and forty minutes without ending; no layout of the present flow has reached GDS yet. Open items are listed in `signoff/pending` with their figures.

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
| Partition utilization | 58% | 53.9% at floorplan, 69.6% routed | `make check-utilization` in [partition run 2](runs/partition_run_2.rst) |
| Setup, `clk_port` (1.0 ns), placed | slack at least -50 ps at placement | partition -4.1 ps, top met | [partition run 2](runs/partition_run_2.rst), [top back end 3](runs/top_backend_3.rst) |
| Setup, `clk_log` (1.111 ns), placed | slack at least -56 ps at placement | top -122.6 ps, partition met | [top back end 3](runs/top_backend_3.rst), [partition run 2](runs/partition_run_2.rst) |
| Setup, `clk_mesh` (1.0 ns), placed | slack at least -50 ps at placement | -79.5 ps | [top back end 3](runs/top_backend_3.rst) |
| Crossing bounds, placed | every `set_max_delay` met | partition -24.7 ps, top +3.0 ps | [placement trial 2](runs/placement_trial_2.rst) |
| Gray bus delay and skew | 700 ps, 150 ps | routed: all 40 buses pass, worst delay 402.8 ps, worst skew 127.3 ps | `make check-gray` in [top back end 3](runs/top_backend_3.rst) |
| Clock insertion | 350 ps `clk_port` and `clk_mesh`, 600 ps `clk_log` | flat, routed: `clk_port<i>` 279.2 ps, `clk_mesh` 342.3 ps, `clk_log` 796.1 ps | `make check-insertion` in [top back end 3](runs/top_backend_3.rst) |
| Clock skew | 80 ps per domain, 100 ps `clk_log` across levels | flat, routed: `clk_log` 283.4 ps across levels, `clk_apb` 253.2 ps, `clk_tb` 83.1 ps, `clk_port<i>` 54.5 ps, `clk_mesh` 60.0 ps; at the top's tree stage `clk_log` 66.7 ps and `clk_apb` 34.3 ps | `make check-skew` in [top back end 3](runs/top_backend_3.rst) |
| SLVT share | at most 28% | 0% in both routed levels | `make check-slvt` in [top back end 3](runs/top_backend_3.rst) |
| Scan shift | every chain flushed on the final netlists | all 36 chains of the top's final netlist, with the partition's, pass | `make check-scan-shift CHECK_STAGE=final` in [top back end 3](runs/top_backend_3.rst) |
| Four-state reset | no control output unknown after reset | 0 of 24 unknown | `make check-fourstate` on 26173a3 |
| Static IR drop | 0.5% partition, 1.4% top | partition 0.28% at 11.55 mW; top 0.99% | partition sign-off run 4 in [partition run 2](runs/partition_run_2.rst), sign-off `ir` in [top back end 3](runs/top_backend_3.rst) |
| Setup and hold, SS and FF, both modes | no violation | partition: setup -183.6 ps at SS in func (459 endpoints), hold -10.6 ps at FF in func and -48.8 ps at SS in shift; top (flow's final stage): setup -390.0 ps on `clk_log`, hold -124.1 ps at FF | partition sign-off run 4 in [partition run 2](runs/partition_run_2.rst), [top back end 3](runs/top_backend_3.rst) |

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
