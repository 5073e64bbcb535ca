Make signoff from a clean checkout
==================================

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` in a fresh clone of commit f99e1eb with an
empty build folder, in one call that was not stopped or resumed: both levels from synthesis to GDS, the engine's
views, the engine's full sign-off run beside the top's build, the top's two ECO rounds, the top's full sign-off
run, and the project's checks. It started at 03:28 and ended after 10,476 s (2 h 55 min) with exit status 2, since the project's
checks failed (below). The build was not kept in the repository.

A first clone, of 3d04362, was stopped during its engine routing, because a trial of the same top stages on the
same engine (runs/top_closure.rst) had just shown that the LLR registers pinned under their pins broke the top at
global route; f99e1eb took that placement out again, and the run started over from an empty folder.

Engine
------

SIGNOFF PASS with 29 checks, and SIGNOFF PASS with 29 checks again under ``signoff run --release`` on the same
build. The engine's final database is byte for byte the one that the engine stages of df108cf built in their own
folder at the same thread count (runs/engine_53.rst), so its figures equal that record: outline 118.8 x 189.54 um
(22,517 um2), setup +30.7 ps at SS, hold +7.5 ps at FF, static drop VDD_DEC 0.240% and VSS 0.232% (of 0.40%),
clock pin slew 34.6 ps at TT, port registers within 13.3 ps of their mean, DRC on 46 of 228 windows and LVS pass.
The extra bench (the engine's unit bench) passes; sign-off does not count it at a release.

Top
---

SIGNOFF FAIL with 28 checks passed and ``slack`` and ``record`` failed. ``record`` compared the new outline and
slack with the last run's record and was renewed afterwards with ``--only size,placement,goals,parasitics,slack,power,routing --record``
on this build; the misses of ``slack`` were not on signoff/pending at f99e1eb and are now. Every other check passes: electrical, clocks, IR (VDD 0.80%, VDD_DEC 1.98%, VSS 1.99% of 2.00%
at the workload's power, estimates), LVS, DRC on 503 of 2,511 windows (1,525,515 markers in 19 rules that stock blocks break too are not judged), equivalence, crossings, bench, gate-level simulation,
coverage and mutants.

.. code-block:: text

   fail setup/func/SS: -0.15608 ns, u_llr_in.head_user[1]$_DFFE_PP_/QN to u_llr_pack.hold[181]$_SDFF_PP0_/D;
        756 of 9878 endpoints miss, by 49.65 ns in all
   fail setup/func/TT: -0.015513 ns, s_axis_tuser[3] to u_llr_in.head_user[3]$_DFFE_PP_/D; 1 of 9878 endpoints miss
   fail output_setup/func/SS: -0.048435 ns, u_reset_sync_north.u_second/QN to s_axis_tready; 1 of 113 endpoints miss
   fail hold/func/FF: -0.002317 ns, u_gather.u_output.skid_data[52]$_DFF_P_/QN to u_gather.u_output.out_data[52]$_DFFE_PP_/D

The same items fail in sleep, and hold at FF in shift too. Against the last run (commit 67ecd0c, engine at
122 x 195.2 um), which missed only the LLR input at SS (-59.4 ps, 146 endpoints), the top lost ground:

- Inside the top, ``llr_in``'s head registers into ``llr_pack`` (about 0.9 ns of logic from the tag and length
  fields) now miss by up to 156 ps. The head registers are on the north port branch, which the tree brings to
  10 ps before the mean of all registers, while ``llr_pack``'s registers are clocked about 90 ps earlier than them
  on the register branch, so the skew takes 90 ps of the path (the same path in the trial of runs/top_closure.rst:
  launch 0.796 ns, capture 0.704 ns).
- ``s_axis_tready`` is gated by the north reset synchronizer, which the placer put away from the pin.
- The ECO rounds planned 751 and 719 endpoints short of the setup target and refused 1,180 and 700 changes for
  hold; the first round put in 1,283 hold buffers, against 4 in the last run.

The top's outline is 302.616 x 805.14 um (243,648 um2, within 248,000 um2), with the engine rows on a 2.16 um pitch.
Neither change of the floorplan nor the keep-out of repair cells from the engine outputs was measured on its own,
so which of them moved these paths is not known.

Project checks
--------------

Run by ``make signoff`` after the two sign-off runs (``signoff-scripts``), each on the final data that sign-off read.

=============================================  ======  ==========================================================
check                                          result  figures
=============================================  ======  ==========================================================
check-final-clamps                             pass    97 outputs of each engine clamped at the pin, 0 behind
                                                       buffers, 156 data inputs gated
check-final-rails                              pass    31,864 top cells and 55,511 engine cells of the final
                                                       netlists in the databases, every cell on its rail
check-final-xsim                               pass    2,397 cycles, 8 codewords compared after power-up, the
                                                       engine's proof of its layout against the RTL passed
check-final-xreset                             pass    328 cycles, both resets and each alone
check-flat-timing                              fail    setup -156.1 ps at SS, hold -2.3 ps at FF (the top's own
                                                       misses), into ``u_engine_5`` -2.7 ps at SS, station and
                                                       engine port registers up to 119.8 ps apart
check-clock-tree                               fail    engine passes; top port registers up to 70.1 ps from the
                                                       mean at SS against 44.4 ps (sign-off's item: 43.2 ps)
check-utilization                              pass    engine 52.59%, SLVT 0% at both levels
check-scan-levels                              pass    8 top chains of 6,345 to 6,353 stages through every engine
check-top-floorplan                            pass    302.62 x 805.14 um, channels 11.34 um, rows on the M4 pitch
=============================================  ======  ==========================================================

Flat timing now counts the port budgets from the top's own registers and reads the parasitics as whole networks
(runs/flat_timing.rst), and its figures for the top's paths equal sign-off's. The clamp check passes where the last
build had 720 hold buffers between engine outputs and their clamps.

Not run
-------

``make handoff`` was not run on this build; the hand-off views and their checks were run on the build of 67ecd0c.
``signoff run --release`` was run on the engine only, since the top does not pass.
