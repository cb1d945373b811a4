Release 1.0
===========

Release 1.0 is commit ``f82b79c`` (tag ``v1.0``). **It is not signed off**:
both levels read SIGNOFF OPEN in the release's own ``make signoff``, and
the release runs (``signoff run ... --release``) fail, because every open
item in ``signoff/pending`` fails a release bar: both read SIGNOFF FAIL. The figures
below come from these runs alone.

How it was made
---------------

The release commit was cloned afresh and ``build/`` linked to the build
cache, whose stages were those of partition run 4 and top back end 6. Every
stage's content stamp matched the commit's inputs, so ``make signoff``
rebuilt no stage and went straight to the sign-off runs. In that clone, in
this order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 10"``: 9,863 s, exit 2
   (``signoff: missed in signoff-checks``).
2. ``make handoff``: 2,541 s, exit 0.
3. ``signoff run signoff/wl_port.toml --release -j 5 --out
   build/release/wl_port`` and ``signoff run signoff/wl_top.toml --release
   -j 9 --out build/release/wl_top``, side by side.

``make signoff``'s own checks stopped the flat timing after its first
session (func at SS), because the checks target ran each check without
``-k``. The three other sessions were then run in the same clone with
``make -k check-flat-timing-func-fast check-flat-timing-shift-slow
check-flat-timing-shift-fast``; the checks target now passes ``-k`` (commit
after the release), so a later ``make signoff`` runs all four.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``wl_port``
     - ``wl_top``
   * - ``make signoff``, sign-off run
     - SIGNOFF OPEN, 25 passed; open: slack, electrical (753 s)
     - SIGNOFF OPEN, 26 passed; open: slack, electrical, levels (6,207 s)
   * - ``signoff run --release``
     - SIGNOFF FAIL, 26 passed; failed: slack, electrical (2,153 s)
     - SIGNOFF FAIL, 27 passed; failed: slack, electrical, levels

The top's clocks check passes in full now that the stale clock-slew row is
out of ``signoff/pending`` (top back end 6's whole run had failed only on
that row), and its goals check passes.

Sign-off figures
----------------

Both levels' figures equal those of partition sign-off run 5 and top back
end 6's whole run, since the layouts are the same:

.. list-table::
   :header-rows: 1

   * - Item
     - ``wl_port``
     - ``wl_top``
   * - setup, func, SS
     - -193.3 ps (361 of 21,022 endpoints)
     - -501.9 ps (1,839 of 16,645)
   * - output budgets, func, SS
     - -56.5 ps (132 of 598)
     - -255.0 ps (1,141 of 4,657)
   * - setup, func, TT / FF
     - met
     - -76.0 / -25.9 ps, scan_in to SI pins
   * - hold, func, FF
     - -8.0 ps (72 endpoints)
     - -5.2 ps (4)
   * - hold, shift, SS
     - -4.7 ps (1)
     - -213.1 ps (110)
   * - output hold, shift, SS
     - met
     - -99.4 ps (3,639 of 4,657)
   * - slew over 0.32 ns, SS
     - 413 pins, up to 1.06 ns
     - 2,020 pins, up to 0.98 ns; one pin 95.8 fF against 92.16 fF
   * - power (sign-off figure)
     - 11.5 mW
     - 192.1 mW
   * - wire length
     - 407,870 um
     - 1,946,800 um

``gatesim`` passed at both levels (22 of 22 items at the top), which runs
the bench on ``files.synth`` and on the final netlist from three random
starts and from all ones, with the cells' Liberty functions and no delay.
That is the gate-level run of the final netlists; no run with annotated
delays was made.

Own checks
----------

From the release's ``make signoff`` (and the three flat sessions above):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-gray``
     - FAIL: 40 of 40 buses measured, 1 over a limit
       (``u_port5/lg_ob_rptr_gray``, 155.8 ps of skew, limit 150)
   * - ``check-skew``, ``check-insertion``
     - PASS
   * - ``check-slvt``, ``check-utilization``, ``check-channels``
     - PASS (widest channel 10.26 um, limit 12)
   * - ``check-scan-shift``
     - PASS: 4 chains of ``wl_port``, 36 of ``wl_top``
   * - ``check-shift-exceptions``
     - PASS
   * - ``check-fourstate``
     - PASS: 0 of 24 control outputs X or Z after reset
   * - ``check-flat-timing``, func SS
     - FAIL: 12,514 failing endpoints; ``clk_log`` -501.9 ps (4,495),
       ``clk_port<i>`` -274.6 to -282.5 ps (974 or 975 each), ``clk_mesh``
       -136.8 ps (123)
   * - ``check-flat-timing``, func FF
     - FAIL: 368 failing endpoints; hold ``clk_log`` -5.2 ps (6), each
       ``clk_port<i>`` -7.3 ps (45); setup ``clk_log`` -5.7 ps and
       ``clk_mesh`` -25.9 ps (one endpoint each)
   * - ``check-flat-timing``, shift SS / FF
     - FAIL: hold -303.5 ps (6 endpoints) / -222.4 ps (26)

Hand-off views
--------------

``make handoff`` wrote 27 files under ``build/handoff`` (manifest
``build/handoff/manifest.txt``): for each level the GDS (the top's with the
partition's layout merged), LEF, the netlist and the LVS netlist, SPEF at
each corner, Liberty at SS, TT and FF each from a session of its own, the
SDC of both modes, and the partition's clock insertion; and the Gray-bus
report. The longest steps were the Gray-bus report (381 s a corner) and the
top's models (183 to 201 s each).

The partition's clock insertion as the models give it (ps, rise):

.. code-block:: text

   model,clock_pin,min_rise_ps,min_fall_ps,max_rise_ps,max_fall_ps
   wl_port_slow,clk_log,151.6,154.4,196.0,199.7
   wl_port_slow,clk_port,215.1,218.6,273.7,277.1
   wl_port_fast,clk_log,92.1,93.5,121.4,127.8
   wl_port_fast,clk_port,130.6,133.9,166.4,174.6

Gray-bus report, its summary and the missing bus (``gray_report.txt``):

.. code-block:: text

   gray report: buses within both limits: 39 of 40 at the slow corner, 40 of 40 at the fast corner
   gray report: 1 misses of the limits: u_port5/lg_ob_rptr_gray at slow (skew, 428.5 ps delay, 152.2 ps skew)
   u_port5/lg_ob_rptr_gray       4  clk_log       428.5    152.2      158.9  u_port5/lg_ob_rptr_gray[0]   MISS skew
   u_port5/lg_ob_rptr_gray       4  clk_log       185.7     57.7       64.3  u_port5/lg_ob_rptr_gray[0]   pass

What is open
------------

Every item that fails is in ``signoff/pending`` with its best figure and
cause: slack and electrical at both levels, levels at the top (the
partition is not PASS), and the project's own rows (Gray bus, flat timing,
top hold cells, placed slack, flow reports, eco route, clock tree). No lock
limit was found to misstate the requirements.
