Partition run 8
===============

``wl_port`` built by ``make finish-wl_port`` on the RTL freeze of 39ccbde,
with the flow of partition run 7 unchanged. The partition's RTL changed in
the unpacker (the header offset of every new word is checked against the
record being completed, a marked word resynchronizes the stream, and the
field decode moved ahead of the first stage so that a record reaches the
replay buffer a cycle earlier), in the inbound buffer (words that an ended
replay leaves are discarded), in the release unit (each start record waits
for its own ``ev_start``, the due flags behind markers and stamp-0 groups,
``rp_*`` loaded only by a release) and in ``wl_port`` (the encoder is kept
off the staging entries until replay has left them). The partition's RTL
files did not change after the build began at 34bf3ed, so the build is of
the freeze.

Figures from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 7
     - Run 8
   * - synthesis
     - 50,854 cells
     - 50,697 cells, 120 s
   * - placement repair
     - -4.1 ps (run 4)
     - ``clk_port`` -8.2 ps (TNS -46.2 ps), 7,898 um2, 63%
   * - tree
     - port registers 610 over 25 ps of the mean to 0 in three rounds;
       setup -16.7 ps, TNS -211.9 ps
     - port registers 621 over 25 ps of the mean to 0 in three rounds; setup
       -240.6 ps over 3,296 endpoints before the repair and -36.0 ps (TNS
       -1,438.7 ps) after it; 8,735 um2, 69%; 8,083 s
   * - shift
     - 360 hold endpoints, 339 hold cells
     - 323 hold cells; fast-corner hold -11.4 ps on one endpoint after the
       repair; 8,926 um2, 71%; 299 s
   * - global route
     - -70.1 ps before the repairs, -39.7 ps (TNS -546.1 ps) after
     - -70.5 ps before the repairs, -75.4 ps (TNS -654.1 ps) after; 518 s
   * - route
     - 0 violations, 2,467 s, 21.2 GB
     - 0 violations after 19 iterations, 7,604 s, 21.0 GB; no antenna
       violation
   * - swap
     - -52.5 ps (TNS -404.8 ps) to +5.2 ps: 180 cells to LVT, 69 to SLVT
     - -17.8 ps to +4.5 ps: 170 cells to LVT, 15 to SLVT, none taken back;
       LVT 13.6%, SLVT 0.02% of 60,165 cells; 187 s
   * - holdeco
     - 4 hold cells on two scan inputs
     - 1 hold cell, routed with 0 violations; 1,665 s
   * - final
     - setup and hold met in the functional mode on the extracted routes
     - setup and hold met in the functional mode at both corners on the
       extracted routes; 8,958 um2, 71%

The tree stage took 8,083 s, against 2,795 to 5,584 s in earlier runs. Its
setup repair starts from 3,296 endpoints under its 100 ps margin, against
2,809 for the RTL of run 7 rebuilt on this machine the same morning (-230.2
ps before the repair, a build that was stopped in the repair when the new
RTL was ready). The worst path before the repair ends at the enable of a clone of the
unpacker's first-stage clock gate (``u_unpack.u_first_gate``); on the RTL of
run 7 it ended at the second-stage gate, which the new RTL no longer has.
The stage's log shows where the time goes: the setup repair took 5,100
moves over the 3,296 endpoints (WNS -240.6 to -59.2 ps, 4,019 cells resized,
332 buffers, 20 clones) and ended at -13.2 ps, and the hold repair that
follows put 961 hold buffers in and left -36.0 ps. Why this RTL needs so
many more moves than run 7's was not traced further. The stage ends 19.3 ps
worse than run 7's (-36.0 against -16.7 ps); the routes made that up (below).

The global route stage read setup -70.5 ps (TNS -5,633.6 ps) on the routes
before its repairs and -75.4 ps (TNS -654.1 ps) after them, against run 7's
-70.1 and -39.7 ps; its slew misses went from 12 to 0 in two rounds. The
extracted detailed route read only -17.8 ps, so the swap stage needed fewer
cells than in run 7.

The detailed route took three times run 7's 2,467 s. The first iterations
went 35,628, 12,008 and 11,940 violations before the router's later passes
brought them down, and the last ten iterations ran on about one core each
(8 minutes of CPU in 7 minutes for the iteration at 55 violations), so most
of the time went into a few stubborn tiles. Where they lay was not read.

The holdeco stage's shift timing lists 15 D pins short (u_reset_sync's first
stage -18.6 ps at FF, the others 1.1 to 4.7 ps above zero), which this stage
leaves to sign-off at the partition, as in run 7.

The views were written one corner a session (70, 64 and 61 s).

Sign-off
--------

Sign-off run 12 (``signoff run signoff/wl_port.toml -j 4 --record``) on the
holdeco database through the final stage read SIGNOFF FAIL, with 25 checks
passed and two failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1425 s
         fail slew/func/SS: 4 pins over; worst _52810_/B 0.3269 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 1426 s
   FAIL  gatesim      0 of 22 items passed, 2823 s
         fail synth/test=record: fails from seed3, ones: %Error: wl_drain.sv:460:
         Assertion failed in wl_top_tb.dut.u_drain: 'assert' failed.
   PASS  mutants      2 of 2 items passed, 3194 s

Slack passes at every corner in both modes. The four slew pins are the
loads of one net, ``net9051``, behind an RVT BUFx6f (``place9059``), which the
swap stage's own report also listed. A new slew stage between holdeco and
final (``flow/slew_swap.tcl``, 8962ca6) swaps the driver of each net over
the limit less 10 ps to its faster twin without a router; here it took
``place9059`` to LVT and then SLVT and left no pin over 320 ps (162 s). The
final stage and the views were then written again from its database, and
the three timing views and the abstract came out byte-identical to the
first ones.

Gatesim failed on the top's RTL around the partition, not on the partition:
the skid-state check in ``wl_drain`` fired at the first ``clk_log`` edge when
the simulator starts every flop at one, before the reset synchronizer had
cleared ``rst_q``. 9cc9a19 starts that check after the first reset in
simulation; both levels' synthesized netlists are byte-identical to those
of 39ccbde, so no layout changes.

Mutants caught 26 of 30 (bar 26) and 18 of 20 in control logic; the
survivors are listed in the verification document (Status). Coverage read
99.6% of lines and 99.0% of branches.

Sign-off run 13 (same command, at 9cc9a19, on the database of the slew
stage) reads **SIGNOFF PASS** with 27 checks passed (electrical 13 of 13,
gatesim 22 of 22, slack 30 of 30; 3,528 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 13
   * - setup at SS, func and shift
     - +4.5 ps, +5,017.1 ps
   * - hold at FF, func and shift
     - +1.5 ps, +0.2 ps
   * - port skew, clock skew, clock slew
     - 69.0 ps, 121.1 ps, 38.8 ps
   * - cell area, utilization, router violations, DRC
     - 8,914.8 um2, 71.1%, 0, 0
   * - IR drop, power at the workload
     - 0.24% (1.7 mV), 11.44 mW
   * - coverage, mutants
     - 99.6% of lines, 99.0% of branches; 26 of 30, 18 of 20

Hold passes by 1.5 ps in func and 0.2 ps in shift at FF, thinner than run
7's 6.4 and 0.6 ps; flat timing across both levels, which read hold inside
a block a few ps worse than alone elsewhere, has not run on this partition.

The project's own checks on the final database (``make check-scan-shift
check-utilization CHECK_STAGE=final`` and the partition halves of
``check-slvt``, ``check-shift-exceptions`` and ``check-scan-exceptions``,
whose top halves fail for want of a routed top): all four chains shift
(2,991, 2,992, 2,992 and 1,152 flops, 0 errors), utilization 53.4% at the
floorplan (limit 58%), SLVT 0.0% of 58,700 cells (15 cells), 76 of 76
first stages scan flops enabled from ``scan_en``, 4 of 4 scan outputs from
chain ends. They ran before the slew stage swapped one more buffer.

