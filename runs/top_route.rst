Top scan chains, clock tree, routing and GDS
============================================

``make top-gds`` takes the placed top through scan stitching, the clock tree, hold repair at the fast corner,
global and detailed routing, fill, the final database with extracted parasitics, and the GDS with the engine's own
GDS merged into each of its eight copies. The run below used the engine's routed views and GDS of its signed-off
database, 6 threads, and the engine's workload power of 155 mW for the grid. Every stage runs again from committed
files whenever one of its inputs changes.

Scan
----

``scan_swap`` runs after the floorplan and swaps every flop for the scan flop of its edge, drive and threshold,
except the two plain flops of the ``dec_pgood`` synchronizer. The reset synchronizers are asynchronous flops with no
scan twin and are left alone:

.. code-block:: text

   scan_swap: 4292 flops swapped, 2 synchronizer flops kept

The RTL chains each ``scan_in[k]`` through chain k of engines 6, 4, 2, 0, 1, 3, 5 and 7, with a lockup latch after
each engine, and drives ``scan_out[k]`` from the last latch. ``scan_chains`` puts the top's own flops between that
latch and the output buffer of ``scan_out[k]``, so the engines' inputs are those of the synthesized netlist. Flops
are grouped by the clock net that they have at stitching: the core clock, the configuration clock and the sixteen
gated clocks of the gather buffer. Branches of up to half a chain go whole to the shortest chain and the core
clock is cut into slices across the spine. Each segment runs north from its south end through every other flop and
comes back through the rest, because the chains start and end at the south end. A lockup latch (DLLx1, transparent
while its clock is low) clocked by the branch that it leaves stands after the last flop of each branch. The divider
of the configuration clock is a branch of its own, because the tree clocks it a quarter period ahead of every other
flop; it takes a latch on its own clock after it and none before it. ``reports/scan_chains.tsv`` records each chain
in shift order with its latches, clock nets and places.

.. code-block:: text

   scan_chains: 4292 top flops, 17 lockup latches between branches

With ``scan_en`` at 0 the engines' scan flops take their functional inputs, but the engine's view puts no condition
on its ``scan_in`` checks, so func timed the shift paths through the engines' lockup latches at the full clock
(``u_engine_7/scan_in[7]`` at -242 ps). The constraints now cut the paths to ``u_engine_*/scan_in*`` in func and
sleep. Shift times them at 10 ns.

Power grid at the engine's measured power
-----------------------------------------

The engine draws 155 mW at the workload (129 mW of it the memories' estimates), not the 47 mW that the grid was
sized for. ``make top-ir-grid`` at 155 mW (193.75 mW at 1.25 times) on the grid as it was:

.. code-block:: text

   VDD         3.41 mV  0.49 % at 1.25 times,  0.39 % at the workload's power
   VDD_DEC    28.07 mV  4.01 % at 1.25 times,  3.21 % at the workload's power, at u_engine_0 (73.0350, 719.3730)
   VSS        32.56 mV  4.65 % at 1.25 times,  3.72 % at the workload's power, at u_engine_7 (236.0610, 102.8610)

The top's limit is 2.00% at the workload's power. The drop analysis draws each engine's current from the middle
of each of its 36 M6 supply straps, all on the engine's centre line, 18.5 and 31.5 um from the two columns of bumps
over the engine. The current therefore crosses the column on M8, the only thick horizontal layer, and VSS first ran
2.7 um along the 0.288 um engine strap to the nearest VSS strap on M7. Halving one layer's resistance at a time, on
VDD_DEC at 1.25 times:

==============================  ========
change                          VDD_DEC
==============================  ========
none                            4.01%
M6 (the engine's pins)          3.44%
M7                              3.77%
M8                              2.95%
M9                              3.63%
V6, V7 or V8 at a quarter       3.80 to 3.86%
==============================  ========

Variants of the grid, each run through pdn, bumps and the drop analysis (drops at 1.25 times the power):

=======================================================================  ========  ========
grid                                                                     VDD_DEC   VSS
=======================================================================  ========  ========
as sized for 47 mW                                                       4.01%     4.65%
M7 VDD_DEC and VSS side by side around the pins' middle                  4.64%     3.08%
the same, pairs every 2.7 um                                             4.24%     2.86%
pairs every 5.4 um, M8 VDD_DEC in 4 of 10, M9 straps 5 um                4.36%     3.13%
the same with pads 25 um across                                          3.64%     2.46%
pairs every 1.8 um, pads 25 um                                           3.03%     2.20%
pairs every 1.4 um, pads 25 um                                           2.90%     2.20%
the same, M8 VDD_DEC in 5 of 10                                          2.51%     2.65%
pairs every 1.4 um at 0.072 um, M8 11 of 12 for the engines' rails,      2.45%     2.43%
M9 straps 8 um, pads 25 um
=======================================================================  ========  ========

The last is the grid of the routed database below. A variant with M8 of its own over each engine (a macro grid) left
the east column's VDD_DEC unconnected and was dropped. M8 straps are at most 2 um wide in the technology LEF, so only
the share of straps can grow there. The pads are 25 um across, half the bump pitch, in place of 20 um. The LEF sets
no largest width on M9, but the deck does (``M9.W.5``, 2 um), so the 8 um straps break it; the flow now draws M9 at
2 um again, which this database does not have yet. The grid-only run on that grid:

.. code-block:: text

   VDD         4.36 mV  0.62 % at 1.25 times,  0.50 % at the workload's power
   VDD_DEC    16.97 mV  2.42 % at 1.25 times,  1.94 % at the workload's power, at u_engine_1 (236.0610, 719.3730)
   VSS        17.05 mV  2.44 % at 1.25 times,  1.95 % at the workload's power, at u_engine_6 (73.0350, 102.8610)

.. code-block:: text

   VDD         4.83 mV  0.69 % at 1.25 times,  0.55 % at the workload's power
   VDD_DEC    17.18 mV  2.45 % at 1.25 times,  1.96 % at the workload's power, at u_engine_6 (73.0350, 103.2450)
   VSS        17.02 mV  2.43 % at 1.25 times,  1.95 % at the workload's power, at u_engine_7 (236.0610, 102.8610)

These are estimates: the engines' power rests on the memories' estimated 1.6, 1.9 and 0.9 mW a macro, and the top's
own 16 mW is the plan's estimate. The margin is 0.04 points. The drop is set by where the analysis injects the
engine's current, so an engine abstract whose supply straps are cut into shorter pins would spread that current
over the engine's width.

Clock tree
----------

``cts`` builds the tree with the slow corner alone, and ``cts_hold`` repairs hold with the fast corner alone.
With both corners in one session the configuration clock, which is divided from the core clock, took the slow
latency up to its divider at the fast corner too, so the fast corner showed hold misses of -559 ps that a session
of one corner does not (-181 ps), and the slow corner showed setup misses into that clock that it does not have.

The two roots are BUFx12 cells at the middle of the spine, fed by the tree builder's repeaters from the clock pin
at the south end. The early root drives the eight engine clock gates and a buffer beside the divider of the
configuration clock, which also drives the test bypass of its mux. The register root drives everything else. Each
engine clock pin is driven by a BUFx12 beside it, because the ICGx1 of the clock gate wrapper gave the pin 225 ps
of slew at the slow corner through the channel. The tree is of BUFx12 with the clock wire estimated on M5. After the
tree, buffers go between the register root and its tree until no engine is clocked after its station's registers,
and then each engine, and the configuration clock, gets a line of BUFx2 ahead of its clock gate (or its divider)
until its registers meet the registers they talk to. The engine's insertion delay is read from its slow view, the
largest ``max_clock_tree_path`` of its clock pin (294.9 ps, and 290.7 ps after the
engine was routed again).

.. code-block:: text

   cts: engine registers less station registers and configuration registers less core registers before the delay lines: 124.1 121.1 39.6 36.3 -42.5 -45.4 -210.8 -216.6 -169.9 ps
   cts: 89 delay buffers, engine registers less station registers and configuration registers less core registers: -3.7 -6.7 1.8 -1.5 -9.2 5.2 -5.5 6.1 -0.7 ps

The early branch came out unbalanced: the tree builder cloned its root next to the clock pin, so the southern
engines were clocked 340 ps ahead of the northern ones before their lines.

Four faults of the first trees, each fixed in the stage:

- Hold repair buffered the divider's output, which is data to the timer and the source of the configuration clock,
  and moved that clock 400 ps. The divider's output nets are now ``dont_touch``, and the phase register, which
  samples the divider a quarter period after it is clocked, gets a line of its own at its input.
- The divider, clocked early, drove the next flop of its chain with -351 ps of hold at the fast corner. It is now a
  branch of its own in ``scan_chains`` with a lockup latch on its own clock after it.
- The input ports drove their registers with no buffer, so hold repair could not reach those paths, and sign-off
  wants a buffer at each port. ``buffer_ports -inputs`` runs before repair.
- The llr input ports feed both the skid registers, which miss hold, and the head registers, which have no setup
  slack, and repair stopped on them. Each such input path gets a line of buffers ahead of its own register pin, no
  longer than the setup slack of every path into that pin allows (``hold_lines.tcl``).

Clock tree and hold figures (placement parasitics):

.. code-block:: text

   cts: 18 buffers ahead of the phase register, hold slack 23.0 ps
   cts: 1205 buffers in hold lines of the input registers
   [INFO RSZ-0032] Inserted 467 hold buffers.                 (slow corner)
   [INFO RSZ-0032] Inserted 6033 hold buffers.                (fast corner)

=====================================  ==============  ==============
figure                                 before repair   after repair
=====================================  ==============  ==============
setup WNS, SS                          -218.4 ps       -40.4 ps
hold WNS, SS                           -303.0 ps       -33.5 ps
hold WNS, FF (own stage)               -59.1 ps        +19.7 ps
setup WNS, FF (own stage)              +56.1 ps        +50.6 ps
=====================================  ==============  ==============

``reports/4_cts_arrivals.tsv`` gives the slow-corner arrivals after the lines (engines at their pin arrival plus
the view's insertion delay):

====================  =================  ========  ========
group                 mean               min       max
====================  =================  ========  ========
engines 0 to 7        825.2 to 860.8 ps
station 0 registers   834.5 ps           814.6 ps  866.3 ps
station 1 registers   828.3 ps           814.1 ps  910.3 ps
station 2 registers   830.9 ps           815.8 ps  865.0 ps
station 3 registers   840.6 ps           816.6 ps  877.1 ps
north port registers  872.2 ps           823.4 ps  882.8 ps
south port registers  868.8 ps           834.3 ps  878.5 ps
====================  =================  ========  ========

The station means lie within 10 ps of their engines, but the tree leaves 50 to 95 ps between a station's earliest
and latest registers, so not every station register lies within 30 ps of the engine's port registers. The port
registers at the north end are clocked about 40 ps after the mean of all registers, and the 5% derates on about
870 ps of latency close the llr input's window: its paths miss setup or hold by tens of picoseconds whichever way
they are buffered.

Global route
------------

The top's cells fill under a tenth of the spine, and the route has no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2027995        110907            5.47%             0 /  0 /  0
   M3             2415391        452897           18.75%             0 /  0 /  0
   M4             1814439         52365            2.89%             0 /  0 /  0
   M5             1785527        100936            5.65%             0 /  0 /  0
   M6             1167933          4917            0.42%             0 /  0 /  0
   M7             1012666          6321            0.62%             0 /  0 /  0
   Total         10223951        728343            7.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 471465 um

Before the first route the stage gives each load of a tie cell more than 20 um away a tie of its own (six, at the
reset synchronizers), and lifts the case analysis of ``scan_en`` and ``test_mode`` while ``repair_design`` runs,
since repair leaves constant nets alone: ``scan_en`` reached 4,324 scan-enable pins unbuffered, with 288 ns of
slew (372 buffers now). The stage repairs setup with ``-skip_buffer_removal``, because an earlier run removed 726
buffers, most of them the fast corner's hold buffers, which this slow-corner session cannot see.

=====================================  ==============  ==============
figure                                 before repair   after repair
=====================================  ==============  ==============
setup WNS, SS                          -201.2 ps       -114.1 ps
setup TNS, SS                          -46.4 ns        -16.7 ns
hold WNS, SS                           +7.1 ps         +5.3 ps
=====================================  ==============  ==============

The setup misses are the llr input paths at the north end, where the fast corner's hold buffers now lie on paths
that the slow corner needs. ``test_mode`` still reaches the stations' gates along the spine with up to 1.9 ns of
slew: the lifted repair ran before any parasitics were estimated, so it saw only ``scan_en``. The technology has no
antenna rules and the platform no diode cell, so ``check_antennas`` is a check that stays empty.

Detailed route, fill, final and GDS
-----------------------------------

The router converged in five passes without a change of settings, and 117,757 fill and decap cells then fill the
spine's rows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8507.
   [INFO DRT-0199]   Number of violations = 1305.
   [INFO DRT-0199]   Number of violations = 864.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:03:57, elapsed time = 00:11:53, memory = 6708.22 (MB), peak = 8448.87 (MB)

The final stage writes the database, DEF and netlist, extracts with the platform's rules and reads the SPEF once
for each corner. Its first netlist could not be read by sign-off: ``insert_buffer`` appends the same number to the
names given for a buffer and its net, so 1,312 nets shared a name with a cell (``clock_delay_07844``). The stage now
gives each such net a suffix before it writes anything. The GDS merges the cells' layouts and the engine's own GDS,
whose memories have no layout and stay empty cells.

With both corners in one session, the final report still carries the configuration clock's mixed latency at the
fast corner, so its fast hold figure is not sign-off's:

.. code-block:: text

   slow setup worst slack -160.6 ps
   slow hold worst slack -93.8 ps
   fast setup worst slack 66.7 ps
   fast hold worst slack -320.2 ps
   tns max -11377.00
   tns min -19170.06

=====================  ==========
stage                  time
=====================  ==========
scan swap              4 s
placement              143 s
scan chains            5 s
clock tree             236 s
hold at FF             340 s
global route           445 s
detailed route         791 s
fill                   7 s
final                  43 s
GDS                    11 s
grid-only IR           309 s
=====================  ==========

Sign-off
--------

``signoff run signoff/ldpc_top.toml -j 8`` ran on this database with the engine's views and GDS of its signed-off
run, whose report the top's run reads for its levels and decks (``-D top``, ``-D engine`` and ``-D
engine_report``). Time ran short, so it ran whole at once, drc included, and not first without drc. Its first
attempt stopped at the netlist (a net and a cell of one name) and was restarted after the final stage's fix.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 24 s
           fail constant_output: 21 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rdata[16], s_axil_rdata[17], s_axil_rdata[18], s_axil_rdata[19] and 16 more
   PASS  equiv        6 of 6 items passed, 102 s
   FAIL  electrical   9 of 19 items passed, 125 s
           fail slew/func/SS: 39 pins over; worst _28038_/A 1.837 ns (at most 0.32), _28046_/B 1.829 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: s_axil_arready, s_axil_awready, s_axil_bvalid, s_axil_rvalid, s_axil_wready
   FAIL  slack        42 of 54 items passed, 127 s
           fail setup/func/SS: -0.072794 ns (at least 0), s_axis_tdata[88] to u_llr_in.skid_data[88]$_DFF_P_/D; 318 of 9878 endpoints miss, by 5.416 ns in all
           fail hold/func/SS: -0.047534 ns (at least 0), u_regs.engine_idle_q[6]$_SDFF_PN0_/QN to u_regs.status_idle[6]$_SDFF_PN0_/D; 10 of 9877 endpoints miss, by 0.291 ns in all
           fail hold/func/FF: -0.028506 ns (at least 0), s_axis_tdata[126] to u_llr_in.skid_data[126]$_DFF_P_/D; 240 of 9877 endpoints miss, by 2.6 ns in all
           fail hold/shift/FF: -0.030121 ns (at least 0), s_axis_tdata[126] to u_llr_in.skid_data[126]$_DFF_P_/D; 266 of 9941 endpoints miss, by 3.024 ns in all
           fail output_hold/shift/FF: -0.018128 ns (at least 0), u_regs.s_axil_rdata[2]$_SDFFE_PN0P_/QN to s_axil_rdata[2]; 19 of 112 endpoints miss, by 0.2672 ns in all
   FAIL  clocks       12 of 21 items passed, 389 s
           fail port_skew/func/SS/clk: 0.072658 ns (at most 0.04444), u_llr_in.head_data[71]$_DFFE_PP_/CLK at 0.7674, mean 0.6947; 331 of 389 port registers over
           fail slew/func/TT: 78.883 ps (at most 60), u_station_1.res_out_data[2]$_DFF_P_/CLK; 1 of 4381 pins over
   FAIL  lvs          6 of 7 items passed, 698 s
           fail wells: 1928 n-wells reach no tap (fill every row): 241.623,454.986 um, 236.061,471.726 um, 236.061,462.006 um, 241.623,457.146 um, 241.623,453.906 um and 1923 more
   PASS  ir           3 of 3 items passed, 751 s

The 21 constant outputs are bit 0 of both AXI4-Lite responses, which carry only OKAY and SLVERR, and the read data
bits that no register has (31:16 and 7:5). They are now listed under ``[[allow]]``, and ``--only structure`` then
passed (7 of 7 items). Drops at the measured power, against 2.00%: VDD 1.80%, VDD_DEC 1.97%, VSS 1.95%, with the
top at 13.3 mW and each engine at its own run's 155.4 mW.

Open
----

- The llr input misses setup at SS (-72.8 ps) and hold at FF (-30.1 ps), and the port registers lie up to 72.7 ps
  from the mean arrival. The tree's latency of about 0.7 ns under 5% derates leaves that input, whose budget keeps
  311 ps inside the top, no window. A shallower tree, with the engines' offset taken from the register branch's
  own delay line instead of from a second branch, is the next step.
- The split of slow and fast corners into sessions lets the fast corner's hold buffers cost the slow corner's
  setup, and the slow corner's hold repair run before the extracted parasitics: ten paths from the core clock into
  the configuration registers miss hold by up to 47.5 ps at SS.
- ``test_mode`` to the stations' gates (1.84 ns of slew), five handshake outputs without a buffer, and one clock
  pin at 78.9 ps of slew at TT.
- The n-wells that lvs finds untapped lie inside the east engines; the engine's own run finds them tapped.
- drc: 17,862 M4 shapes of an even multiple of the least width by the east engines' pins (``M4.W.3``), not traced,
  and the 8 um M9 straps (``M9.W.5``), which the flow now draws at 2 um without a routed run behind it.
- The flat timing of station and engine registers, the clock slew script and the scan shift simulation of the top
  were not run here.

The rest of the run:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2872 s
           fail rule/M4.W.3: 17862 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (179.31, 423.22) in ldpc_top, (177.15, 423.22) in ldpc_top, (177.36, 423.22) in ldpc_top and 17859 more; stock blocks have none
           fail rule/M9.W.5: 31 of 'Max. width of M9 : 2000nm' at (146.05, 411.58) in ldpc_top, (155.05, 413.08) in ldpc_top, (164.05, 411.58) in ldpc_top and 28 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ldpc_top (not signed off): 23 passed; failed: structure, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing,
power, ir, corners, parasitics, sdc, constrained, exceptions, levels and goals passed. The misses stand in the
pending list.

Second round
------------

The second round reran the top from the grid stage (M9 straps now 2 um) with four changes:

- ``cts``: ``buffer_ports -outputs`` beside ``buffer_ports -inputs``, for the five AXI4-Lite handshake outputs that
  their reset gates drove directly.
- ``global_route``: the repair of slew and capacitance after the first global route lifts the case analysis of
  ``scan_en`` and ``test_mode`` too, as the repair before the tree split does. That earlier repair runs before any
  parasitics are estimated, so it saw only ``scan_en``; ``test_mode`` reached the stations' gates at 1.84 ns.
- ``global_route``: hold lines into the configuration clock. The ten paths from the core clock into the status
  registers that missed hold at SS by up to 47.5 ps had 24 ps of slack at global route. On the extracted wires the
  launching branch of the core clock came out 110 ps faster than on the estimates, the capturing branch of the
  configuration clock only 50 ps. Each path from a core clock register into a
  configuration clock register below 100 ps of hold there takes buffers ahead of its register pin, at 20 ps each
  and no more than its setup slack allows.
- No change for the clock pin at 78.9 ps of slew: it is the only load of a long-wire buffer that repair put after
  its leaf buffer, which no leaf split reaches.

.. code-block:: text

   [INFO RSZ-0028] Inserted 113 BUFx2_ASAP7_75t_R output buffers.
   [INFO RSZ-0038] Inserted 372 buffers in 1 nets.
   [INFO RSZ-0038] Inserted 37 buffers in 14 nets.
   global_route: 289 buffers in hold lines into the configuration clock

======================  ========  ========  ==========  ==========  ========  ========  ======  =========  =====
round                   grid      place     cts         cts_hold    grt       route     fill    final      gds
======================  ========  ========  ==========  ==========  ========  ========  ======  =========  =====
first                   221 s     143 s     236 s       340 s       445 s     791 s     7 s     43 s       11 s
second                  270 s     132 s     268 s       367 s       467 s     832 s     8 s     48 s       14 s
======================  ========  ========  ==========  ==========  ========  ========  ======  =========  =====

The grid column is pdn and bumps together. The second round took 40 minutes from the grid to the GDS, with 0
violations after detailed routing.

=================================  ==================  ==================
figure                             first round         second round
=================================  ==================  ==================
global route, slow setup WNS       -114.1 ps           -71.6 ps
global route, slow hold WNS        +5.3 ps             +4.7 ps
final report, slow setup WNS       -160.6 ps           -127.9 ps
final report, slow hold WNS        -93.8 ps            -88.3 ps
sign-off setup, SS                 -72.8 ps            -58.5 ps
sign-off hold, SS                  -47.5 ps            met
sign-off hold, FF                  -28.5 ps            -27.6 ps
sign-off output hold, shift FF     -18.1 ps            -13.1 ps
sign-off output setup, SS          met                 -21.3 ps
sign-off slew, SS                  39 pins, 1.84 ns    69 pins, 0.39 ns
sign-off port buffers              5 ports             0 ports
sign-off port skew, SS             72.7 ps             73.8 ps
sign-off clock slew, TT            78.9 ps             78.9 ps
sign-off drop VDD, VDD_DEC, VSS    1.80, 1.97, 1.95%   1.73, 1.95, 1.96%
sign-off untapped n-wells          1,928               1,928
=================================  ==================  ==================

The final report times both corners in one session, so its hold figures are not sign-off's.

The output buffers cost ``dec_pwr_req`` its setup at SS: it misses by 21.3 ps behind its new BUFx2, the one output
of 113 that does. The read data ports in shift gained about 5 ps of output hold from them, and 17 still miss; the
flow's repair times func only, where those ports have no hold budget. The slew that remains is on routed wires
that global routing's repair judged under the limit: 62 of the 69 pins are inputs of the stations' isolation gates.

Of the layout misses, ``M4.W.3`` lies in all eight engines (10,003 markers west, 7,859 east), on the 0.216 by 0.096
um M4 landings of the engine's own grid vias (``VIA_via4_5_216_96_2_1_250_58``), four times the least width. The
engine's GDS holds 7,413 such landings and none falls in the windows of its own run, so the fix is in the engine's
grid. The untapped n-wells listed lie inside ``u_engine_3``. The engine's layout appears there unchanged, but the
top's GDS holds each standard cell that the engine also uses twice over: the library's layout and the engine's copy
of one name, merged into one cell. Whether that is the cause has not been shown.

Of the second round's sign-off run, lock, design, bench, coverage, gatesim, size, structure, equiv, rtl, crossings,
placement, macros, grid, routing, power, ir, corners, parasitics, sdc, constrained and exceptions passed; slack and
electrical failed, and clocks and lvs are open under the pending rows. drc, mutants and the checks that wait on them
had not finished when this was written, and the run then stopped without a verdict (its log ends after routing, at
1,120 s; 119 of the deck's windows had run). So ``M9.W.5`` on the 2 um straps has not been judged, and the drc,
mutants and record figures of the top stand from the first run.
