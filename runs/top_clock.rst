Top clock branches, hold after global route and the hold buffer round
=====================================================================

The top's second sign-off run (see the record of its routing) failed setup at SS and hold at FF on the LLR input,
the 5% rule on port registers (73.8 ps against 44.4 ps), output timing on ``dec_pwr_req`` and on the AXI4-Lite read
data in shift, slew, and LVS wells. This round rebuilt the top on the engine's views after its grid via change
(see the record of the engine's grid vias), from the taps onwards, with 6 threads.

Causes found
------------

The sign-off paths of the LLR input showed three things. The north port registers were clocked 46 to 73 ps after
the mean of all registers at SS and 32 to 59 ps after it at FF, on leaves that the tree builder hung 90 to 125 um
from their level-4 buffer, so the tree's estimates placed them on time and the routed wires did not. Port budgets
count from the register that stands for the mean, and sign-off gives that register and the port register no
common-path credit, so 5% derates on each side of about 0.72 ns of insertion delay take some 70 ps of the LLR
input's 311 ps at SS. Hold at FF was repaired only before global route, with placement estimates.

The wells failure lay in the tap cells: the engines are tapped with ``TAPCELL_ASAP7_75t_L`` and the top placed
``TAPCELL_ASAP7_75t_R``. Sign-off's wells check counts as taps only the masters that the top's own database
places, so no n-well of any engine was tapped (1,928 = 8 x 241, every n-well of every engine). With one top tap
switched to the L master, in database and GDS, the count fell to 0. Drawing each standard cell once in the GDS
changed nothing.

Changes
-------

- Tree stage: the registers on port paths that take the core clock directly get two branches of their own, one
  at each end of the spine (296 north, 88 south), each with a line of BUFx4 after its root that brings the
  branch's mean to 10 ps before the mean of all registers. The sixteen clock gates of the gather buffer get lines
  of BUFx2 ahead of their clock pins, to the same lead. The per-leaf trim of input registers now serves only the
  configuration clock.
- Global route: after the first route, each leaf buffer of a port register that leads the mean by more than
  10 ps gets BUFx4 ahead of it (27 buffers). ``repair_design`` keeps a 20% slew and 10% capacitance margin.
- Two stages after global route repair hold at the fast corner alone, on global-route parasitics, in func
  (margin 15 ps) and in shift (10 ps), since in shift the configuration registers take the core clock through
  the bypass and the func repair never saw those paths. Both corners in one session would take the divided
  configuration clock's fast latency as the slow one up to its divider, and the first try did so: it found fast
  hold misses of -241 ps that are not there and inserted 368 buffers.
- The clock pin moved from the south end to the west edge, in the channel between the middle rows of engines, to
  shorten its trunk. The clock reached the register branch's root at 0.147 ns at SS instead of 0.255 ns (sign-off
  paths), but the mean insertion delay did not fall (0.723 ns against 0.695 ns), because the engines' branch sets
  it and the register branch's delay line grew by the same amount.
- Taps use the L master, like the engines'.
- An ECO round on the final layout (``make top-eco-gds``) reads sign-off's SS and FF parasitics and, for every
  register input that misses setup at SS, takes hold buffers out of the line just before it while the hold slacks
  at SS and FF keep 5 ps (at FF the lesser of func and shift), at an assumed 25 ps (SS) and 18 ps (FF) of hold
  and 19 ps of setup for each buffer. It then reroutes incrementally and places fill again.

Tree and global route
---------------------

.. code-block:: text

   cts: 296 north and 88 south registers on port paths
   cts: 13 delay buffers at the north port registers, which lead the core registers by 293.9 ps, then 0.2 ps
   cts: 14 delay buffers at the south port registers, which lead the core registers by 333.0 ps, then 1.2 ps
   cts: 64 buffers ahead of 16 clock gates, gated registers less core registers: -7.1 -7.7 -4.8 ... -7.4 ps
   global_route: 27 buffers ahead of the leaves of early port registers

Port registers against the mean of all registers after global route (``reports/5_1_grt_ports.tsv`` and
``5_1_grt_hold_ports.tsv``): -26.3 to +2.7 ps at the slow corner and -22.4 to -2.7 ps at the fast corner. Global
route left -19.9 ps of setup at the slow corner on the LLR input. The hold stages inserted 316 buffers (func) and
21 (shift) and ended at +15.1 and +8.3 ps of hold at the fast corner on their estimates. Detailed routing ended
with no violation.

Sign-off before the hold buffer round
-------------------------------------

The full sign-off run of the final layout before the ECO round ended SIGNOFF FAIL with 24 checks passed:

=====================================  ================  ================
figure                                 second run        this round
=====================================  ================  ================
setup slack, SS                        -58.5 ps          -98.6 ps
hold slack, FF / TT / SS               -27.6 / -13.2 /   +3.2 / +8.5 /
                                       +10.7 ps          +12.1 ps
output setup and hold                  -21.3 / -13.1 ps  pass
port registers from their mean, SS     73.8 ps           14.9 ps
clock pin slew, TT                     78.9 ps           101.1 ps
pins over the slew limit, SS           69                3
static drop VDD / VDD_DEC / VSS        1.73/1.95/1.96%   0.94/1.95/1.96%
LVS wells                              1,928 untapped    pass
DRC M4.W.3 / M9.W.5                    17,862 / 31       pass / pass
=====================================  ================  ================

The setup misses are the LLR input (the skid and head registers, ``ready_q``, ``at_boundary``) at -35 to -99 ps,
where the hold lines and the fast-corner repair left more delay than setup allows, and ``u_gather.acc`` (-19 ps)
and ``u_llr_pack.hold`` (-23 ps) on internal paths. At ``u_llr_in.skid_data[88]`` the run gave -69.5 ps of setup at
SS with +36.8 ps of hold at FF and +103 ps at SS, the slack that the ECO round spends.

The run also showed two new layout faults. LVS found one short of VSS to three signal nets on M4 at
(152.772, 720.876) um, where the database has no metal, and DRC found 236 markers of M4.AUX.3 and 1,597 of M4.S.1 in
the spine. Both levels hold a via definition named ``VIA45_1_2_58_58``: the top's has a 0.024 um M4 landing and
the engine's, since its grid change, a 0.072 um one. The merged GDS kept one cell of that name, so the top's own
via stacks took the engine's taller landing. The stream now renames the engine's via cells with an
``ldpc_engine_`` prefix before the merge.

The clock pin slew at TT comes from the south port branch. Its leaf ``clknet_3_5__leaf_clock_south`` reaches
``u_pwr_seq.request`` 100 um north of the rest of the leaf's registers. The three pins over the slew limit at SS
are the D pins of lockup latches in station 3, behind engine scan outputs.

Hold buffer round and the final sign-off run
--------------------------------------------

The parasitics come from ``signoff run --only parasitics`` on the final layout; its SPEF equals that of the full
run but for the date line. The round's own sessions found 409 register inputs that miss setup at SS, the worst
``u_llr_in.ready_q`` at -94.8 ps, against sign-off's 407 and -98.6 ps.

At first each buffer was taken to cost 13 ps of hold at FF, and the hold slack at FF was read in func only. That
round took out 165 buffers and left 344 inputs at -95.6 ps (5.61 ns in all), but sign-off found two shift hold
misses at FF (-0.5 ps at ``u_llr_in.skid_last``): the line's buffer had cost about 18 ps of shift hold. That run
was stopped at 448 s, when its 14 parallel jobs ran the machine out of memory. The round now reads hold in shift
too and takes 18 ps a buffer, and takes out 50 buffers:

.. code-block:: text

   eco: 50 hold buffers taken out of the lines of 409 register inputs that miss setup
   [INFO DRT-0199]   Number of violations = 0.

The full sign-off run with ``--record`` on that layout, with 8 jobs, gives:

.. code-block:: text

   SIGNOFF OPEN ldpc_top (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  slack   fail setup/func/SS: -0.098546 ns (at least 0), s_axis_tlast to u_llr_in.ready_q$_SDFF_PN0_/D;
                 406 of 9878 endpoints miss, by 8.772 ns in all
   PASS  lvs     7 of 7 items passed
   PASS  drc     3 of 3 items passed (the deck ran on 515 of the die's 2573 windows)

=====================================  ================  ================
figure                                 before the round  after the round
=====================================  ================  ================
setup slack, SS                        -98.6 ps          -98.5 ps
failing setup endpoints, TNS           407, -9.86 ns     406, -8.77 ns
hold slack, FF                         +3.2 ps           +3.2 ps
LVS shorts                             1                 0
DRC M4.AUX.3 / M4.S.1                  236 / 1,597       pass
=====================================  ================  ================

The worst setup path, ``s_axis_tlast`` into ``ready_q``, has no hold buffer in front of its register, so the round
cannot reach it, and at 18 ps a buffer the hold slack at FF allowed few removals elsewhere. The remaining misses stand in
signoff/pending: setup at SS, 5 clock pins over 60 ps of slew at TT and 3 data pins over 0.32 ns at SS. The
figures went to runs/signoff.csv.

Not done: the hold lines of the tree stage and the fast-corner repair after global route are still sized without
the slow corner's setup in view, which is what left the LLR input's buffers; the engines' branch of the tree,
which sets the 0.72 ns of insertion delay, was not rebuilt by hand; DRC ran on its sampled windows only.
