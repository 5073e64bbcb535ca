Releases
========

Release 1.1: make signoff of 086de78
------------------------------------

Release 1.1 is commit 086de78. ``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` ran in a
fresh clone of that commit with an empty build folder, in one call that was not stopped or resumed: both levels from
synthesis to GDS, the engine's views, the engine's full sign-off run beside the top's build, the top's two ECO rounds,
the top's full sign-off run, and the project's checks. It started at 21:29 and ended after 8,381 s (2 h 20 min) with
exit status 0: both sign-off runs gave SIGNOFF PASS and every project check passed, flat timing's 30 ps rule
included. The engine's views were written 29 minutes in, the top's routed layout 60 minutes in and its final layout
after the ECO rounds 86 minutes in; the engine's sign-off run ended 51 minutes in, the top's took 41 minutes and the
project's checks 12. The engine's ``signoff run --release`` (below) ran beside it from 47 to 68 minutes in.

The flow's inputs are those of bfa217d; the commits after it change documents and the recorded figures only. The
top's final layout after both ECO rounds is byte for byte the database of the make signoff of bfa217d
(runs/top_closure.rst, "The make signoff of bfa217d"), whose engine build had been copied in from an earlier run; the
engine's final database is byte for byte that build's. The layout pictures in the README, drawn again from this
run's GDS of each level with scripts/layout_picture.py, are the same files, pixel for pixel, as those committed from
the earlier runs.

Engine
~~~~~~

SIGNOFF PASS with 29 checks, every figure as in release 1.0: outline 118.8 x 189.54 um (22,517 um2), setup +30.7 ps
at SS, hold +7.5 ps at FF, port registers within 13.3 ps of their mean, static drop VDD_DEC 0.240% and VSS 0.232%
(of 0.40%), clock pin slew 34.6 ps at TT, coverage lines 100% and branches 98.98%, mutants 30 of 30 and 18 of 20 in
control logic, DRC on 46 of 228 windows and LVS pass.

Top
~~~

SIGNOFF PASS with 30 checks; frozen, antenna, rebuilt and faults not applicable. The ``record`` check, the only
failure of the make signoff of bfa217d, passes against the figures recorded from that run.

.. code-block:: text

   slack | setup/func/SS | 0 ns (at least 0), u_station_2.clamp_out$_SDFF_PN1_/QN to
           u_station_2.g_engine[1].g_lockup[0].u_lockup.u_cell/D
   slack | setup/sleep/SS | 0.00111 ns (at least 0), s_axis_tdata[41] to u_llr_in.capture[41]$_DFF_P_/D
   slack | hold/func/FF | 0.012149 ns (at least 0), u_llr_pack.hold[29]$_SDFF_PP0_/QN to
           u_llr_pack.hold[163]$_SDFF_PP0_/SI
   clocks | port_skew/func/SS/clk | 0.015195 ns (at most 0.04444), u_gather.u_output.out_data[15]$_DFFE_PP_/CLK
            at 0.6656, mean 0.6504; 0 of 243 port registers over
   ir | drop/VDD_DEC | 1.7849 % (at most 2), 12.5 mV at u_engine_0 (71.392, 702.897)
   ir | drop/VSS | 1.7426 % (at most 2), 12.2 mV at u_engine_7 (231.228, 99.873)
   electrical | slew/func/SS | 0 pins over; worst place7974/A 0.2844 ns (at most 0.32)

- Setup: 0.0 ps at SS in func, on lockup latches after ``u_station_2.clamp_out`` that borrow 41.8 to 50.4 ps; the
  worst flop-to-flop path +2.6 ps (``u_gather.buffer_read_pointer[2]`` to ``u_gather.acc[58]``, runs/top_closure.rst);
  +1.1 ps in sleep on the LLR input ``s_axis_tdata[41]``; +77.1 ps at TT and +118.5 ps at FF; ``s_axis_tready``
  +33.8 ps at SS; recovery +170.1 ps on ``s_axil_aresetn`` at SS.
- Hold: +12.2 ps at SS, +14.8 ps at TT, +12.1 ps at FF, in every mode.
- Clocks: port registers within 15.2 ps of the mean at SS (18.1 ps at TT, 21.5 ps at FF; 44.4 ps allowed),
  ``cfg_clk``'s within 11.1 ps; mean arrival 650.4 ps at SS, 483.1 ps at TT and 387.2 ps at FF; clock pin slew
  52.0 ps at TT.
- Electrical: worst data slew 284.4 ps at SS (of 320 ps); no capacitance miss.
- IR at the workload's power (estimates): VDD 0.90%, VDD_DEC 1.78%, VSS 1.74% of 2.00%.
- DRC on 503 of 2,511 windows (1,587,399 markers in 19 rules that stock blocks break too are not judged), LVS,
  equivalence, crossings, bench, gate-level simulation, coverage (lines 99.83%, 1,158 of 1,160; branches 99.17%,
  477 of 481), mutants (27 of 30, one set aside, and 19 of 20 in control logic, one proved equivalent; survivors 7,
  26, 29 and 103), power (1,255.4 mW on the workload at TT, estimates), goals (1,400 cycles a codeword,
  10.4 Gbit/s, 243,648 um2) and ``record`` (cell area 4,210 um2, 21,031 synthesized cells, wire 438,049 um) pass.

The mutant draw numbers its sites over the design, and the select gate of c0a8354 added sites, so release 1.0's
survivors 25 and 28 are this draw's 26 and 29: the same two mutations at the same cells (the test enable inverted at
the SE pin of ``u_engine_3.g_bank[2].u_write_gate``, and the input of a lockup latch after an engine's chain stuck
at 0), answered in the verification record.

Project checks
~~~~~~~~~~~~~~

Run by ``make signoff`` after the two sign-off runs (``signoff-scripts``), each on the final data that sign-off read.

=============================================  ======  ==========================================================
check                                          result  figures
=============================================  ======  ==========================================================
check-final-clamps                             pass    97 outputs of each engine clamped at the pin, 0 behind
                                                       buffers, 156 data inputs gated
check-final-rails                              pass    32,033 top cells and 55,511 engine cells of the final
                                                       netlists in the databases, every cell on its rail
check-final-xsim                               pass    2,399 cycles, 8 codewords compared after power-up, the
                                                       engine's proof of its layout against the RTL passed
check-final-xreset                             pass    328 cycles, both resets and each alone
check-flat-timing                              pass    setup 0.0 ps at SS (+1.1 ps in sleep), hold +10.4 ps at
                                                       FF in func and +4.7 ps in shift (``scan_in[1]`` into
                                                       engine 6's chain); every path into and out of the
                                                       engines passes (worst +6.8 ps, setup into
                                                       ``u_engine_1`` at SS); station and engine port
                                                       registers within 21.9 ps at SS and 24.4 ps at FF (30 ps)
check-clock-tree                               pass    top clock-network slew at most 199.7 ps at SS, engine
                                                       128.4 ps
check-utilization                              pass    engine 52.59%, SLVT 0% at both levels
check-scan-levels                              pass    engine: 8 chains of 726 and 727 flops; top: 8 chains of
                                                       6,383 to 6,391 stages through the engines' chains
                                                       (SCAN PASS)
check-top-floorplan                            pass    302.62 x 805.14 um, channels 11.34 um, rows on the M4 pitch
=============================================  ======  ==========================================================

Release bars
~~~~~~~~~~~~

Both levels' release runs read this build, each with its own output folder.
``signoff run signoff/ldpc_engine.toml --release -j 4`` gave SIGNOFF PASS with 29 checks in 1,296 s (from 22:16,
beside the top's build and the engine's sign-off run), with the engine's figures of the full run; under the release
bars its mutant score counts the design's own bench alone: 17 of 20 in control logic (85%, at least 70%), survivors
102, 106 and 108, as in release 1.0.

``signoff run signoff/ldpc_top.toml --release -j 10`` (with the engine's build and report) started once ``make
signoff`` had ended, beside ``make handoff``, and gave SIGNOFF PASS with 30 checks in 2,002 s (frozen, antenna,
rebuilt and faults not applicable): every item and figure of its report as in the top's run in ``make signoff`` but
the RTL simulation's run time, the same mutant survivors (7, 26, 29 and 103; 27 of 30 and 19 of 20 by the design's
own bench), DRC on the same 503 windows, ended last at 1,998 s.

Hand-off
~~~~~~~~

``make HANDOFF_THREADS=2 handoff`` ran on this build after ``make signoff``, in 703 s, beside the top's
``--release`` run: every view of both levels was written (GDS, LEF, Liberty at SS, TT and FF one corner a session,
netlists, SPEF by corner, SDC by mode and corner, UPF). The load and timing checks passed for the engine in func and
shift and for the top in func, sleep and shift, each at SS, TT and FF (15 checks). The top's worst slack in each
equals its sign-off run's (setup +118.5 ps and hold +12.1 ps at FF in func; in shift the worst setup-side path is
the recovery path from ``rst_n``, +264.7 ps at SS, which sign-off lists under recovery), and the engine's that of
its run (setup +30.7 ps at SS, hold +7.5 ps at FF), and both UPF checks passed (the top's: 9 domains,
19 supply ports, 776 clamps).

CI
~~

``.ci/run`` passed with an empty HOME in a fresh clone of 246cc12, the commit that declares this release, in 536 s.

Not run
~~~~~~~

DRC ran on the windows that sign-off draws (46 of 228 of the engine, 503 of 2,511 of the top); no other seed was
drawn. The formal proofs behind the mutants (``make formal``) are not part of ``make signoff`` and were not run on
this commit.

Release 1.0: make signoff of 478ff42
------------------------------------

Release 1.0 is commit 478ff42. ``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` ran in a
fresh clone of that commit with an empty build folder, in one call that was not stopped or resumed: both levels from
synthesis to GDS, the engine's views, the engine's full sign-off run beside the top's build, the top's two ECO rounds,
the top's full sign-off run, and the project's checks. It started at 00:25 and ended after 12,149 s (3 h 22 min)
with exit status 2, since the project's flat timing check failed on its 30 ps rule (below); both sign-off runs gave
SIGNOFF PASS. A CI run of ``.ci/run`` in another clone ran beside it in its first 12 minutes, and the two
``signoff run --release`` calls (below) in its last 17 minutes, while the project's checks ran.
The engine's views were written 41 minutes in, the top's routed layout 92 minutes in, its final layout after the ECO
rounds at 2 h 05 min; the top's sign-off run took 59 minutes, with DRC the last check to end (57 minutes), and
the project's checks 19 minutes.

Engine
~~~~~~

SIGNOFF PASS with 29 checks. The engine's final database is byte for byte that of the runs of d4bcb22 and before:
outline 118.8 x 189.54 um (22,517 um2), setup +30.7 ps at SS, hold +7.5 ps at FF, port registers within 13.3 ps of
their mean, static drop VDD_DEC 0.240% and VSS 0.232% (of 0.40%), clock pin slew 34.6 ps at TT, coverage lines 100%
and branches 98.98%, mutants 30 of 30 and 18 of 20 in control logic, DRC on 46 of 228 windows and LVS pass.

Top
~~~

SIGNOFF PASS with 30 checks; frozen, antenna, rebuilt and faults not applicable. Every stage up to the top's routed
and filled layout came out byte for byte as in the run of d4bcb22, and the final layout after both ECO rounds byte
for byte as in the judging run of the rounds' rules of 1c4d51a on that build (runs/top_eco.rst), so the rounds made
the same changes: the first moved ``u_pwr_seq.request`` to a leaf near the mean and swapped the LLR input's 40 ps
hold buffer to the low threshold.

.. code-block:: text

   slack | setup/func/SS | 0 ns (at least 0), u_station_0.clamp_out$_SDFF_PN1_/QN to
           u_station_0.g_engine[1].g_lockup[1].u_lockup.u_cell/D
   slack | hold/func/FF | 0.00612 ns (at least 0), u_reset_release.release_n$_SDFF_PN0_/QN to
           u_gather.columns_left[2]$_SDFFE_PN0P_/D
   clocks | port_skew/func/SS/clk | 0.031236 ns (at most 0.04444), u_reset_sync_core.u_second/CLK at 0.6085,
            mean 0.5773; 0 of 243 port registers over
   ir | drop/VDD_DEC | 1.9763 % (at most 2), 13.8 mV at u_engine_6 (71.392, 100.257)
   ir | drop/VSS | 1.9894 % (at most 2), 13.9 mV at u_engine_3 (231.228, 501.633)

- Setup: 0.0 ps at SS in func (a lockup latch that borrows), +3.2 ps in sleep, +86.1 ps at TT, +129.1 ps at FF;
  the LLR input ``s_axis_tdata[110]``, 0.65 ps short in the run of d4bcb22, passes; ``s_axis_tready`` +12.3 ps at
  SS; recovery +239.9 ps on ``rst_n`` at SS.
- Hold: +17.9 ps at SS, +8.6 ps at TT, +6.1 ps at FF, in every mode.
- Clocks: port registers within 31.2 ps of the mean at SS (25.3 ps at TT, 21.7 ps at FF; 44.4 ps allowed),
  ``cfg_clk``'s within 10.5 ps; clock pin slew 53.8 ps at TT.
- Electrical: worst data slew 294.6 ps at SS (of 320 ps) on a clamp gate's input; no capacitance miss.
- IR at the workload's power (estimates): VDD 0.89%, VDD_DEC 1.98%, VSS 1.99% of 2.00%.
- DRC on 503 of 2,511 windows (1,478,345 markers in 19 rules that stock blocks break too are not judged), LVS,
  equivalence, crossings, bench, gate-level simulation, coverage (lines 99.83%, 1,157 of 1,159; branches 99.17%,
  479 of 483), mutants (27 of 30, one set aside, and 19 of 20 in control logic, one proved equivalent), power
  (1,256 mW on the workload at TT, estimates), goals (1,400 cycles a codeword, 10.4 Gbit/s, 243,648 um2) and
  ``record`` pass.

Project checks
~~~~~~~~~~~~~~

Run by ``make signoff`` after the two sign-off runs (``signoff-scripts``), each on the final data that sign-off read.

=============================================  ======  ==========================================================
check                                          result  figures
=============================================  ======  ==========================================================
check-final-clamps                             pass    97 outputs of each engine clamped at the pin, 0 behind
                                                       buffers, 156 data inputs gated
check-final-rails                              pass    32,176 top cells and 55,511 engine cells of the final
                                                       netlists in the databases, every cell on its rail
check-final-xsim                               pass    2,399 cycles, 8 codewords compared after power-up, the
                                                       engine's proof of its layout against the RTL passed
check-final-xreset                             pass    328 cycles, both resets and each alone
check-flat-timing                              fail    setup 0.0 ps at SS (+3.2 ps in sleep), hold +6.1 ps at
                                                       FF, in every mode; every path into and out of the
                                                       engines passes (worst +22.3 ps, hold out of
                                                       ``u_engine_4`` at FF); station and engine port
                                                       registers up to 96.3 ps apart at SS and 64.4 ps at FF
                                                       (30 ps)
check-clock-tree                               pass    top clock-network slew at most 153.1 ps at SS, engine
                                                       128.4 ps
check-utilization                              pass    engine 52.59%, SLVT 0% at both levels
check-scan-levels                              pass    engine: 8 chains of 726 and 727 flops; top: 8 chains of
                                                       6,383 to 6,391 stages through the engines' chains
                                                       (SCAN PASS)
check-top-floorplan                            pass    302.62 x 805.14 um, channels 11.34 um, rows on the M4 pitch
=============================================  ======  ==========================================================

Flat timing reads the top's SPEF and one engine SPEF a copy, one corner a session, with 579 drivers without
parasitics in each session (the same count in the run of d4bcb22). A session of ``report_parasitic_annotation
-report_unannotated`` on the same netlists and SPEF at SS, run after the release, lists them: 560 data outputs of
the engines' memory macros, two placement buffers in each engine (``place2960``, ``place3013``) and three gates of
the top (``u_llr_in.ready_stay``, ``ready_more``, ``ready_last``). The netlists give the three top nets and the
two buffers' nets no load; the macro outputs were not traced one by one. Its 30 ps rule: the stations and engines stand as
in the runs of 9df6fbf and d4bcb22 (each station's registers over 60 to 85 ps of arrival, six engines' port
registers 38 to 59 ps after their stations'); the four attempts at it are in runs/top_closure.rst, and the row
stands in signoff/pending.

Release bars
~~~~~~~~~~~~

Both levels' release runs read this build, each with its own output folder.
``signoff run signoff/ldpc_engine.toml --release -j 4`` gave SIGNOFF PASS with
29 checks in 1,986 s. Under the release bars the mutant score counts the design's own bench alone, so the engine's
unit bench (an extra bench) does not count: 17 of 20 in control logic (85%, at least 70%), survivors 102, 106 and
108, each answered in the verification record.

The top's ``signoff run --release -j 4`` was started beside the engine's at the same time, while the project's flat
timing check ran, and was killed by the kernel's out-of-memory handler after 538 s (its main process held 13.4 GB);
every check that had ended by then had passed. A second call at ``-j 4``, started once ``make signoff`` had ended,
was stopped after 61 minutes with every check passed but ``mutants`` and ``drc``, since its DRC had run 141 of 503
windows and would have ended too late to be recorded. A third call, ``-j 10``, alone on the machine but for the last seconds of a
CI run and a short annotation session, gave SIGNOFF PASS with 30 checks in 3,097 s (frozen, antenna,
rebuilt and faults not applicable): every figure of its report as in the top's run in ``make signoff`` but the RTL
simulation's run time, the same mutant survivors
(7, 25, 28 and 103; 27 of 30 and 19 of 20 by the design's own bench), DRC on the same 503 windows.

Hand-off and record
~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_THREADS=2`` ran on this build after ``make signoff``, in 1,249 s (beside the top's
``--release`` run): every view of both levels was written (GDS, LEF, Liberty at SS, TT and FF one corner a
session, netlists, SPEF by corner, SDC by mode and corner, UPF), the load and timing checks of both levels passed
in each mode at SS, TT and FF, and both UPF checks passed (the top's: 9 domains, 19 supply ports, 776 clamps).

The recorded figures (runs/signoff.csv) were renewed from the top's final layout of the d4bcb22 build after that
run, and the ``record`` check of both levels passes against them in this run; they were not renewed again.

Not run
~~~~~~~

DRC ran on the windows that sign-off draws (46 of 228 of the engine, 503 of 2,511 of the top); no other seed was
drawn. The formal proofs behind the mutants (``make formal``) are not part of ``make signoff``.

The run before: d4bcb22
~~~~~~~~~~~~~~~~~~~~~~~

The same call on commit d4bcb22 (2 h 40 min, exit status 2) gave the engine SIGNOFF PASS with the same database and
the top SIGNOFF FAIL with 27 checks passed: ``slack`` failed on one LLR input (``s_axis_tdata[110]``, -0.65 ps at SS
through a 40 ps hold buffer and eight hold-line buffers, +15.5 ps of hold at FF through them), ``clocks`` on
``u_pwr_seq.request`` (49.8 ps after the mean at SS against 44.4 ps; 28.5 ps at the global route stage, under its
30 ps mark), and ``record`` on the timed-endpoint count of an older run (renewed from that run's layout). Electrical
and the ``cfg_phase`` register, the misses of the run of 9df6fbf, passed. The ECO rounds' rules of 1c4d51a (move a
port register over 34.4 ps on sign-off's extraction to a leaf near the mean; swap a kept regular-threshold hold
buffer to the low threshold) answer both misses, and were judged on that build before this run (runs/top_eco.rst).
Flat timing failed on the same LLR input (-0.7 ps) and the 30 ps rule (96.3 ps). ``make handoff`` on that build
passed in 825 s. A first call on 04d806b was stopped after 35 minutes, once its pending list was seen to hold two
rows that the run would leave empty, and a call on 1c4d51a after 25 minutes, since its recorded figures still held
an older endpoint count.

The run before: 9df6fbf
~~~~~~~~~~~~~~~~~~~~~~~

The same call on commit 9df6fbf (2 h 43 min) gave the engine SIGNOFF PASS with the same database and the top SIGNOFF
FAIL with 26 checks passed: timing met in every mode at every corner (setup 0.0 ps at SS on a lockup latch that
borrows, hold +2.4 ps at FF); ``clocks`` failed on the ``cfg_phase`` register (71.1 ps after the mean at SS, a late
leaf of the south branch), ``electrical`` on two clamp gates of ``u_engine_6``'s scan outputs (353.5 and 332.2 ps of
slew at SS) and ``slack`` only on a pending row with nothing left under it. The global route stage's move of late
port registers (04d806b) and the ECO rounds' clamp-gate rule (28ee97f) answer the first two, and this run passes
both. ``make handoff`` on that build passed in 888 s.

The run before: 1fba2ed
~~~~~~~~~~~~~~~~~~~~~~~

The same call on commit 1fba2ed (3 h 15 min) gave the engine SIGNOFF PASS with the same database and the top SIGNOFF
OPEN with 28 checks passed: setup at SS -106.5 ps on 818 endpoints (34.41 ns), worst ``s_axis_tvalid`` into the
TREADY register, ``s_axis_tready`` -30.2 ps, hold at FF -6.9 ps on one register, port registers within 20.5 ps; flat
timing failed on the top's own misses and on station and engine port registers 79.5 ps apart, and the top's scan
check could not run (a limit of its chain tracing, since mended). Its causes and the changes that followed are in
runs/top_closure.rst.
