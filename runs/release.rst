Make signoff from a clean checkout
==================================

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` in a fresh clone of commit d4bcb22 with an
empty build folder, in one call that was not stopped or resumed: both levels from synthesis to GDS, the engine's
views, the engine's full sign-off run beside the top's build, the top's two ECO rounds, the top's full sign-off
run, and the project's checks. It started at 19:35 and ended after 9,608 s (2 h 40 min) with exit status 2, since
the top's sign-off and the project's checks failed (below). A CI run of ``.ci/run`` in another clone ran beside it
from its 17th minute for 13 minutes; in its last 40 minutes a third ECO round with its partial sign-off run, a second
CI run and the first stages of the next ``make signoff`` ran beside it. The build was not kept in the repository. A first call of the same target on 04d806b was stopped after 35 minutes, in the top's floorplan, once
its pending list was seen to hold two rows that the run would leave empty; d4bcb22 takes them out. A call on
1c4d51a, with the rules of the third round below, was stopped after 25 minutes, in the engine's detail route, since
its recorded figures still held the older endpoint count (see ``record``) and it could not end before this record
was written.

Engine
------

SIGNOFF PASS with 29 checks. The engine's RTL and stages did not change, and its final database is byte for byte
that of the runs of 9df6fbf and before: outline 118.8 x 189.54 um (22,517 um2), setup +30.7 ps at SS, hold +7.5 ps
at FF, static drop VDD_DEC 0.240% and VSS 0.232% (of 0.40%), clock pin slew 34.6 ps at TT, DRC on 46 of 228 windows
and LVS pass. ``signoff run --release`` was not run.

Top
---

SIGNOFF FAIL with 27 checks passed; ``slack``, ``clocks`` and ``record`` failed, each on one item or figure.

.. code-block:: text

   fail setup/func/SS: -0.000654 ns (at least 0), s_axis_tdata[110] to u_llr_in.capture[110]$_DFF_P_/D;
        1 of 10492 endpoints miss, by 0.000654 ns in all
   fail port_skew/func/SS/clk: 0.049811 ns (at most 0.04444), u_pwr_seq.request$_SDFFE_PP0P_/CLK at 0.6271,
        mean 0.5772; 1 of 243 port registers over
   fail timed_endpoints: 30553, recorded as 28711 (within 574)

The same setup and port skew items fail in sleep; TT and FF pass.

- ``slack``: one LLR input misses setup at SS by 0.65 ps. Its path holds a 40 ps hold buffer and eight hold-line
  buffers of 18 ps, with +15.5 ps of hold at FF through them, so the ECO rounds could take none out within their
  6 ps hold margin and kept the endpoint short of their target. Elsewhere setup is met: +88.2 ps at TT and
  +129.1 ps at FF; hold +17.9 ps at SS, +8.6 ps at TT, +5.3 ps at FF; recovery +240.0 ps on ``rst_n`` at SS; every
  output budget (worst ``dec_pwr_req`` +9.1 ps at SS, ``s_axis_tready`` +86.3 ps at TT).
- ``clocks``: ``u_pwr_seq.request`` comes 49.8 ps after the mean clock arrival at SS (40.2 ps at TT, 33.6 ps at FF)
  against 44.4 ps. The global route stage read it 28.5 ps after the mean, under its 30 ps mark for moving a late
  port register; the ``cfg_phase`` register, which that stage now moves, passes. Clock pin slew 53.8 ps at TT.
- ``record``: runs/signoff.csv still held the 28,711 timed endpoints of the run of 1fba2ed, since the renewal after
  the run of 9df6fbf ran only some checks and left that figure (that run had 30,553 too); renewed from this run
  afterwards with every check that gives a recorded figure.

Every other check passes, ``electrical`` among them (worst data slew 294.6 ps at SS, on an input clamp gate; the
first ECO round moved three clamp gates towards their engine pins): IR (VDD 0.89%, VDD_DEC 1.98%, VSS 1.99% of 2.00%
at the workload's power, estimates), LVS, DRC on 503 of 2,511 windows (1,478,350 markers in 19 rules that stock
blocks break too are not judged), equivalence, crossings, bench, gate-level simulation, coverage (lines 99.8%, branches 99.2%) and
mutants (27 of 30 and 19 of 20 in control logic caught).

The ECO rounds: the first took out 100 hold buffers, swapped 17 cells to the low threshold, moved or buffered 11
clock pins, put in 7 slew buffers and 126 hold buffers and moved 3 clamp gates, with 7 endpoints short of the setup
target by its plan and 58 changes refused for hold; the second took out 13, swapped 4, moved one clock pin and put
in one slew buffer and 14 hold buffers, with 2 endpoints short and 20 changes refused.

The two misses were then met by a third round, outside this run, on its final layout (runs/top_eco.rst): with the
rules of 1c4d51a it moved ``u_pwr_seq.request`` to a leaf near the mean and swapped the 40 ps hold buffer to the low
threshold, and sign-off's ``slack``, ``clocks`` and ``electrical`` passed on the result (setup 0.0 ps at SS on a
borrowing latch, hold +4.9 ps at FF, port registers within 31.2 ps). No ``make signoff`` has run with those rules.

Project checks
--------------

Run by ``make signoff`` after the two sign-off runs (``signoff-scripts``), each on the final data that sign-off read.

=============================================  ======  ==========================================================
check                                          result  figures
=============================================  ======  ==========================================================
check-final-clamps                             pass    97 outputs of each engine clamped at the pin, 0 behind
                                                       buffers, 156 data inputs gated
check-final-rails                              pass    32,174 top cells and 55,511 engine cells of the final
                                                       netlists in the databases, every cell on its rail
check-final-xsim                               pass    2,399 cycles, 8 codewords compared after power-up, the
                                                       engine's proof of its layout against the RTL passed
check-final-xreset                             pass    328 cycles, both resets and each alone
check-flat-timing                              fail    setup -0.7 ps at SS (the LLR input of sign-off), hold
                                                       +5.3 ps at FF; every path into and out of the engines
                                                       passes (worst +22.3 ps, hold out of ``u_engine_4`` at
                                                       FF); station and engine port registers up to 96.3 ps
                                                       apart at SS and 64.4 ps at FF (30 ps)
check-clock-tree                               pass    top clock-network slew at most 150.9 ps at SS
check-utilization                              pass    engine 52.59%, SLVT 0% at both levels
check-scan-levels                              pass    engine: 8 chains of 726 and 727 flops; top: 8 chains of
                                                       6,383 to 6,391 stages through the engines' chains
                                                       (SCAN PASS)
check-top-floorplan                            pass    302.62 x 805.14 um, channels 11.34 um, rows on the M4 pitch
=============================================  ======  ==========================================================

The flat check's 30 ps rule: the stations and engines stand as in the run of 9df6fbf (each station's registers over
60 to 85 ps of arrival, six engines' port registers 38 to 59 ps after their stations'). The trials at it are in
runs/top_closure.rst.

Hand-off and record
-------------------

``signoff run --only lock,design,bench,size,placement,routing,power,parasitics,slack,corners,constrained,exceptions,sdc,goals --record``
with ``-D top=build/ldpc_top/eco2`` on the top's final layout of this build renewed runs/signoff.csv (the timed
endpoints from 28,711 to 30,553; the partial run fails ``slack`` on the same endpoint as the full run). A first try
without that setting read the flow's layout before the ECO rounds (setup -47.4 ps at SS on 97 endpoints) and was
stopped before it wrote the file.

``make handoff HANDOFF_THREADS=2`` ran on this build after ``make signoff``, in 825 s: every view of both levels was
written, and the load and timing checks of both levels at SS, TT and FF in each mode and the UPF checks passed.

Not run
-------

``signoff run --release`` was not run on either level, since the top does not pass and the engine is unchanged.

The run before: 9df6fbf
-----------------------

The same call on commit 9df6fbf (2 h 43 min) gave the engine SIGNOFF PASS with the same database and the top SIGNOFF
FAIL with 26 checks passed: timing met in every mode at every corner (setup 0.0 ps at SS on a lockup latch that
borrows, hold +2.4 ps at FF); ``clocks`` failed on the ``cfg_phase`` register (71.1 ps after the mean at SS, a late
leaf of the south branch), ``electrical`` on two clamp gates of ``u_engine_6``'s scan outputs (353.5 and 332.2 ps of
slew at SS) and ``slack`` only on a pending row with nothing left under it. The global route stage's move of late
port registers (04d806b) and the ECO rounds' clamp-gate rule (28ee97f) answer the first two, and this run passes
both. ``make handoff`` on that build passed in 888 s.

The run before: 1fba2ed
-----------------------

The same call on commit 1fba2ed (3 h 15 min) gave the engine SIGNOFF PASS with the same database and the top SIGNOFF
OPEN with 28 checks passed: setup at SS -106.5 ps on 818 endpoints (34.41 ns), worst ``s_axis_tvalid`` into the
TREADY register, ``s_axis_tready`` -30.2 ps, hold at FF -6.9 ps on one register, port registers within 20.5 ps; flat
timing failed on the top's own misses and on station and engine port registers 79.5 ps apart, and the top's scan
check could not run (a limit of its chain tracing, since mended). Its causes and the changes that followed are in
runs/top_closure.rst.
