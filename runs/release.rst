Make signoff from a clean checkout
==================================

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` in a fresh clone of commit 1fba2ed with an
empty build folder, in one call that was not stopped or resumed: both levels from synthesis to GDS, the engine's
views, the engine's full sign-off run beside the top's build, the top's two ECO rounds, the top's full sign-off
run, and the project's checks. It started at 09:10 and ended after 11,679 s (3 h 15 min) with exit status 2, since the project's checks failed
(below). The build was not kept in the repository.

Engine
------

SIGNOFF PASS with 29 checks. The engine's RTL and stages did not change since the run of f99e1eb, and its final
database is byte for byte that run's, so its figures are those of that run: outline 118.8 x 189.54 um
(22,517 um2), setup +30.7 ps at SS, hold +7.5 ps at FF, static drop VDD_DEC 0.240% and VSS 0.232% (of 0.40%),
clock pin slew 34.6 ps at TT, DRC on 46 of 228 windows and LVS pass. ``signoff run --release`` was not run again.

Top
---

SIGNOFF OPEN with 28 checks passed and ``slack`` and ``record`` open, both on signoff/pending. ``record`` compared
the figures with those of the f99e1eb run (cell area 4,455.2 against 4,140.7 um2, setup -106.5 against -156.1 ps,
synthesized cells 20,662 against 19,051, timed endpoints and wire length) and was renewed afterwards with
``--only size,placement,goals,parasitics,slack,power,routing --record`` on this build. Every other check passes:
electrical, clocks (port registers within 20.5 ps of their mean at SS against 44.4 ps, where the f99e1eb run read
43.2 ps; clock pin slew 50.8 ps at TT), IR (VDD 1.05%, VDD_DEC 1.98%, VSS 1.99% of 2.00% at the workload's power,
estimates), LVS, DRC on 503 of 2,511 windows (1,519,567 markers in 19 rules that stock blocks break too are not
judged), equivalence, crossings, bench, gate-level simulation, coverage (lines 99.8%, branches 99.2%) and mutants
(the queue's survivor of the judging runs is caught; the four left are those answered before).

.. code-block:: text

   fail setup/func/SS: -0.10648 ns, s_axis_tvalid to u_llr_in.ready_q$_SDFF_PN0_/D; 818 of 10492 endpoints miss,
        by 34.41 ns in all
   fail output_setup/func/SS: -0.030156 ns, u_reset_sync_north.u_second/QN to s_axis_tready
   fail hold/func/FF: -0.006855 ns, u_station_0.relay_up_out[60]$_SDFF_PN0_/QN to u_dispatch.ld_data[13]$_DFF_P_/D

The same items fail in sleep, and hold at FF in shift too. Setup at TT now passes (+17.0 ps; -15.5 ps before).
Against the f99e1eb run the worst setup went from -156.1 to -106.5 ps and its total from 49.65 to 34.41 ns, and
the TREADY output from -48.4 to -30.2 ps. The start decision out of ``llr_pack`` no longer appears among the misses.
The classes left:

- the LLR input: the capture registers and the TREADY register take the pins through hold delay only, but before
  the ECO rounds one input had 13 buffers ahead of its capture register with 57 ps of hold slack left at FF, and the
  first round took out 276 hold buffers in all; after both rounds ``s_axis_tvalid`` into the TREADY and
  boundary registers misses by 106.5 and 96.5 ps;
- the queue's control: ``u_dispatch.idle`` and the station 0 relay reach the queue's entry enables through the start
  decision, ``head_pop`` and the queue's count (-86.2 ps after the first round);
- TREADY's output, from the synchronizer 150 um south of the pin.

The ECO rounds: the first took out 276 hold buffers, swapped 672 cells to the low threshold and put in 134 hold
buffers, with 815 endpoints short of the setup target by its plan and 3,594 changes refused for hold; the second
took out 21, swapped 57 and put in 7, with 812 short. Sign-off read setup at SS -213.3 ps before the rounds,
-106.5 ps after the first and -106.5 ps after the second.

Project checks
--------------

Run by ``make signoff`` after the two sign-off runs (``signoff-scripts``), each on the final data that sign-off read.

=============================================  ======  ==========================================================
check                                          result  figures
=============================================  ======  ==========================================================
check-final-clamps                             pass    97 outputs of each engine clamped at the pin, 0 behind
                                                       buffers, 156 data inputs gated
check-final-rails                              pass    33,778 top cells and 55,511 engine cells of the final
                                                       netlists in the databases, every cell on its rail
check-final-xsim                               pass    2,399 cycles, 8 codewords compared after power-up, the
                                                       engine's proof of its layout against the RTL passed
check-final-xreset                             pass    328 cycles, both resets and each alone
check-flat-timing                              fail    setup -106.5 ps at SS, hold -6.9 ps at FF (the top's own
                                                       misses); every path into and out of the engines passes
                                                       (worst +8.2 ps into ``u_engine_6`` at SS); station and
                                                       engine port registers up to 79.5 ps apart at SS and
                                                       46.2 ps at FF
check-clock-tree                               pass    top clock-network slew at most 146.7 ps at SS, engine
                                                       128.4 ps; no clock-path limit in the SDC
check-utilization                              pass    engine 52.59%, SLVT 0% at both levels
check-scan-levels                              fail    engine chains pass; the top's check cannot run: on the
                                                       chain from ``scan_in[2]`` the net ``net11234`` feeds two
                                                       buffers (``hold10930``, ``place6625``) that both lead on to
                                                       a scan stage within eight cells
check-top-floorplan                            pass    302.62 x 805.14 um, channels 11.34 um, rows on the M4 pitch
=============================================  ======  ==========================================================

The station registers now lie on the engines' port registers on mean, so the spread of the pairs fell from 119.8 to
79.5 ps at SS; what is left is each station's own spread on the register branch. The scan check's stop is a limit
of its chain tracing (it follows exactly one stage from each net), met on a netlist with more hold buffers on the
top's chains; which of the two buffers carries the chain was not traced, so the top's chains were not shifted.

Hand-off and record
-------------------

``make handoff`` ran on this build after ``make signoff``, the engine's views once its sign-off run had ended and the
top's after the top's: every view of both levels was written, and the load and timing checks of both levels at SS, TT
and FF in each mode and the UPF checks passed. ``signoff run --only size,placement,goals,parasitics,slack,power,routing
--record`` on the top's final layout renewed runs/signoff.csv; that partial run reads ``goals`` as failed for want of
the figures of the checks it leaves out.

Not run
-------

``signoff run --release`` was not run on either level this time, since the top does not pass and the engine is
unchanged.
