Make signoff from a clean checkout
==================================

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` in a fresh clone of commit 9df6fbf with an
empty build folder, in one call that was not stopped or resumed: both levels from synthesis to GDS, the engine's
views, the engine's full sign-off run beside the top's build, the top's two ECO rounds, the top's full sign-off
run, and the project's checks. It started at 14:38 and ended after 9,764 s (2 h 43 min) with exit status 2, since
the project's checks failed (below). Two CI runs of ``.ci/run`` in other clones ran beside its first half hour. The
build was not kept in the repository.

Engine
------

SIGNOFF PASS with 29 checks. The engine's RTL and stages did not change, and its final database is byte for byte
that of the runs of f99e1eb and 1fba2ed: outline 118.8 x 189.54 um (22,517 um2), setup +30.7 ps at SS, hold +7.5 ps
at FF, static drop VDD_DEC 0.240% and VSS 0.232% (of 0.40%), clock pin slew 34.6 ps at TT, DRC on 46 of 228 windows
and LVS pass. ``signoff run --release`` was not run.

Top
---

SIGNOFF FAIL with 26 checks passed; ``slack``, ``clocks``, ``electrical`` and ``record`` failed.

Timing is met in every mode at every corner: setup at SS 0.0 ps (a lockup latch that borrows; +1.4 ps in sleep),
+73.2 ps at TT and +120.5 ps at FF; hold +18.1 ps at SS, +9.5 ps at TT and +2.4 ps at FF; recovery +240.1 ps on
``rst_n`` at SS; every output budget met (worst ``dec_pwr_req`` +7.5 ps at SS; ``s_axis_tready`` +86.8 ps at TT). The
``slack`` check fails only because its pending row (``ldpc_top:slack``) had nothing left under it, which it asks to
remove; the row is gone. The mean clock arrival of the core clock's registers is 576.6 ps at SS (about 790 ps in the
run of 1fba2ed).

.. code-block:: text

   fail port_skew/func/SS/clk: 0.071084 ns (at most 0.04444), u_clock_div.phase$_SDFF_PN0_/CLK at 0.6477,
        mean 0.5766; 2 of 243 port registers over
   fail port_skew/func/FF/clk: 0.053862 ns (at most 0.04444), u_clock_div.phase$_SDFF_PN0_/CLK at 0.4027,
        mean 0.3489; 1 of 243 port registers over
   fail slew/func/SS: 2 pins over; worst u_station_3.g_engine[0].u_iso.g_output[90].u_and/A 0.3535 ns
        (at most 0.32), u_station_3.g_engine[0].u_iso.g_output[94].u_and/A 0.3322 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_station_3.g_engine[0].u_iso.g_output[90].u_and/A 0.3215 ns

The same items fail in sleep, and the port skew fails at TT too (61.0 ps); in shift only the slew items fail.

- ``clocks``: the register that drives ``cfg_phase`` sits on a leaf of the south branch 71.1 ps after the mean of
  all registers at SS. The branch's delay line brings the branch's mean to the stations', and the global route
  stage adds lines only ahead of early port leaves, so a late leaf stays late. In the run of 1fba2ed the register
  root waited for the configuration clock and every register came about 200 ps later, which this leaf followed.
- ``electrical``: two scan outputs of ``u_engine_6`` reach their clamp gates with 353.5 and 332.2 ps of slew at SS
  (limit 320 ps). An engine output takes no buffer before its clamp, and the ECO rounds leave such a pin as it is.
- ``record``: the recorded figures were those of the run of 1fba2ed (setup -106.5 ps, cell area 4,455.2 um2,
  20,662 synthesized cells, 28,711 timed endpoints); renewed from this run afterwards.

Every other check passes: clock pin slew 53.7 ps at TT, ``cfg_clk`` port registers within 11.2 ps, IR (VDD 0.89%,
VDD_DEC 1.98%, VSS 1.99% of 2.00% at the workload's power, estimates), LVS, DRC on 503 of 2,511 windows (1,478,434
markers in 19 rules that stock blocks break too are not judged), equivalence, crossings, bench, gate-level
simulation, coverage (lines 99.8%, branches 99.2%) and mutants (the four survivors answered before).

The ECO rounds: the first took out 91 hold buffers, swapped 14 cells to the low threshold, moved or buffered 11
clock pins, put in 8 slew buffers and 130 hold buffers, with 13 endpoints short of the setup target by its plan and
133 changes refused for hold; the second took out 12, swapped 3, moved one clock pin and put in one slew buffer and 9
hold buffers. The flow's reading of sign-off's extraction gave setup at SS -45.8 ps on 86 endpoints (the LLR
capture registers) before the rounds and -1.3 ps on 4 after the first, with hold at FF -0.5 ps on 2.

Project checks
--------------

Run by ``make signoff`` after the two sign-off runs (``signoff-scripts``), each on the final data that sign-off read.

=============================================  ======  ==========================================================
check                                          result  figures
=============================================  ======  ==========================================================
check-final-clamps                             pass    97 outputs of each engine clamped at the pin, 0 behind
                                                       buffers, 156 data inputs gated
check-final-rails                              pass    32,186 top cells and 55,511 engine cells of the final
                                                       netlists in the databases, every cell on its rail
check-final-xsim                               pass    2,399 cycles, 8 codewords compared after power-up, the
                                                       engine's proof of its layout against the RTL passed
check-final-xreset                             pass    328 cycles, both resets and each alone
check-flat-timing                              fail    setup and hold met in every mode at SS and FF (setup
                                                       0.0 ps, hold +2.4 ps at FF); every path into and out of
                                                       the engines passes (worst +24.5 ps, hold out of
                                                       ``u_engine_4`` at FF); station and engine port registers
                                                       up to 96.2 ps apart at SS and 62.0 ps at FF (30 ps)
check-clock-tree                               pass    top clock-network slew at most 153.1 ps at SS, engine
                                                       128.4 ps; no clock-path limit in the SDC
check-utilization                              pass    engine 52.59%, SLVT 0% at both levels
check-scan-levels                              pass    engine: 8 chains of 726 and 727 flops; top: 8 chains of
                                                       6,383 to 6,391 stages, all 4,599 top scan flops and all
                                                       64 engine chains (SCAN PASS)
check-top-floorplan                            pass    302.62 x 805.14 um, channels 11.34 um, rows on the M4 pitch
=============================================  ======  ==========================================================

The flat check's 30 ps rule: with less insertion the engines' port registers now come 38 to 59 ps after their
stations' on mean at SS for six of the eight engines (the tree stage balanced them within 10 ps on placement
estimates), and each station's registers spread over 60 to 85 ps.

Hand-off and record
-------------------

``make handoff HANDOFF_THREADS=2`` ran on this build after ``make signoff``, in 888 s: every view of both levels was
written, and the load and timing checks of both levels at SS, TT and FF in each mode and the UPF checks passed.
``signoff run --only
size,placement,goals,parasitics,slack,power,routing --record`` on the top's final layout renewed runs/signoff.csv;
that partial run reads ``goals`` as failed for want of the figures of the checks it leaves out.

Not run
-------

``signoff run --release`` was not run on either level, since the top does not pass and the engine is unchanged.

The run before: 1fba2ed
-----------------------

The same call on commit 1fba2ed (3 h 15 min) gave the engine SIGNOFF PASS with the same database and the top SIGNOFF
OPEN with 28 checks passed: setup at SS -106.5 ps on 818 endpoints (34.41 ns), worst ``s_axis_tvalid`` into the
TREADY register, ``s_axis_tready`` -30.2 ps, hold at FF -6.9 ps on one register, port registers within 20.5 ps; flat
timing failed on the top's own misses and on station and engine port registers 79.5 ps apart, and the top's scan
check could not run (a limit of its chain tracing, since mended). Its causes and the changes that followed are in
runs/top_closure.rst.
