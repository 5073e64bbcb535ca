Top ECO rounds on sign-off's parasitics
=======================================

The top's last recorded sign-off run (stages of commit 6231354, after the hold buffer round; see the record of the
top's clock and hold rework) left setup at SS (-98.5 ps, 406 endpoints), clock pin slew at TT (101.1 ps against
60 ps, 5 pins) and data slew at SS (3 pins up to 0.368 ns) open. This record covers the ECO stages that replaced
the hold buffer round, and two trial rounds of them on that layout.

Causes found
------------

- The hold buffer round only took buffers out of a line that runs straight into a failing register input, and
  charged each buffer an assumed 18 ps of FF hold. The worst path, ``s_axis_tlast`` into ``u_llr_in.ready_q``,
  carried five hold buffers spread along the logic (between the input buffer, the OA21, the AO221 and the
  inverter), none of them in such a line, so it was never touched. Sign-off's sessions on the same parasitics
  read FF hold slack of +35.5 ps on that endpoint and +45.7 ps through the largest of the five buffers, whose
  measured FF delay is 17 ps (11 to 12 ps for the others) against 25 to 40 ps at SS.
- The internal misses (``u_gather.acc`` from ``buffer_read_pointer``, -19 ps; ``u_llr_pack.hold`` from
  ``u_llr_in.head_user``, -23 ps) run through regular-threshold cells and one hold buffer.
- The clock slew misses are leaf nets of the register tree in the channel between the engine columns whose sinks
  lie 60 to 150 um from their leaf buffer (``clknet_leaf_25``, ``_28``, ``_30``, ``_63``, ``_115``), and the south
  port branch's leaf that reaches ``u_pwr_seq.request`` 100 um away.
- The data slew misses are AND2x2 isolation outputs of station 3 driving lockup latches 140 um away.

The stages
----------

``make top-eco-gds`` runs two rounds; each reads the layout before it and sign-off's extraction of that layout
(``signoff run --only parasitics``), one corner and mode a session:

- ``eco_timing`` (SS, func): every path under +3 ps into a register input (up to 40 per endpoint), with each hold
  buffer and each regular-threshold combinational cell on it and its delay there; the worst hold slack through
  each of those cells and its delay on that path; setup slack of every register input; register inputs under the
  hold margin; clock pins over 60 ps and data pins over 300 ps of slew at SS.
- ``eco_timing_fast`` and ``eco_timing_shift`` (FF, func and shift): the same cells' hold slack and delay, and
  the register inputs under the hold margin.
- ``eco``: worst path first, takes hold buffers out (setup gain taken as 85% of the buffer's SS delay on the
  path, hold cost as 110% of its FF delay plus 1 ps), then swaps regular-threshold cells to their low-threshold
  twins (same outline and pins, so no wire changes; gain 15%, cost 30% of the delay), until the path's need is met.
  A change is made only if every hold path through the cell keeps 6 ps at SS and at FF in func and shift, bounded
  from below: such a path runs through some of the changed cells in the cell's combinational fan-in and fan-out,
  had at least the largest of their worst hold slacks, and loses at most the costs of those whose slack is no
  larger. Clock pins over the mark get BUFx4 repeaters no more than 55 um apart from their leaf buffer; data pins
  over the mark get a BUFx4 halfway from their driver; register inputs under the hold margin get BUFx2 of the low
  threshold before them where setup stays above 0. New cells are legalised with every other cell locked, the
  changed nets rerouted.
- ``eco_final``: the final report and the final files into ``eco/final`` and ``eco2/final``; the GDS of the second
  round is the top's GDS.

The hold margin was 3 ps in the first trial round and is 6 ps in the stages as committed: after that round, the
flow's FF shift session read +2.4 ps on ``u_llr_in.skid_data[72]`` where sign-off read -1.3 ps.

Trial rounds on the recorded layout
-----------------------------------

Both rounds ran on the final layout of the stages of commit 6231354 (after its hold buffer round), with the
engine snapshot that its sign-off run used. The first round ran with the 3 ps margin and with clock buffer
insertion failing for pins whose names hold brackets (four of six groups stayed as they were; mended before the
second round). Figures from ``signoff run --only parasitics,slack,clocks,electrical`` on each result:

=====================  ===========  =================  =================
                       before       after round 1      after round 2
=====================  ===========  =================  =================
changes                             134 buffers out,   1 buffer out,
                                    219 swaps, 2       37 swaps, 5 clock
                                    clock buffers,     buffers, 1 slew
                                    4 slew buffers     and 1 hold buffer
setup SS (func)        -98.5 ps     -53.3 ps           -50.5 ps
endpoints over         406          183                111
TNS                    8.77 ns      1.68 ns            1.00 ns
hold FF (func)         pass         +3.1 ps            +3.2 ps
hold FF (shift)        pass         -1.3 ps            +0.6 ps
clock slew TT          101.1 ps     77.3 ps (3 pins)   52.3 ps (0 pins)
data slew SS           0.368 ns     0.318 ns (pass)    0.300 ns (pass)
port skew SS           14.9 ps      43.8 ps            43.6 ps (of 44.4)
=====================  ===========  =================  =================

Every remaining setup miss is an LLR input path into ``u_llr_in``'s head and skid registers (worst
``s_axis_tuser[5]`` into ``head_user[5]``). The plan of the second round left 142 endpoints short, refusing 554
changes for hold: the buffers left on those paths carry the hold of shorter paths from the same ports. The worst
path still has one hold buffer (32 ps) and a 107 ps stage where a place buffer drives a long wire to the AO21
beside the register. Moving hold delay from the shared segments onto the short paths' own inputs, and repeating
that wire, are not done.

The port skew figure rose because ``u_pwr_seq.request`` is now clocked through a repeater: 43.6 ps against the
rule's 44.4 ps, and its output path to ``dec_pwr_req`` keeps +4.8 ps at SS. A different layout can fail both.

Not done here: DRC, LVS and the other checks on these trial layouts (the full sign-off run belongs to the run of
``make signoff``, see the record of that run).

In the clean build
------------------

``make signoff`` ran both rounds, as committed (6 ps hold margin, names mended), on a final layout byte-identical
to the one above (see the record of that run). First round: 126 buffers out, 239 swaps, 7 clock repeaters for 9
pins and one pin moved, 4 slew and 4 hold buffers; second round: 4 buffers out, 70 swaps, 1 slew buffer. The full
sign-off run on the result: setup -59.4 ps on 146 endpoints (1.307 ns), hold +3.3 ps worst (shift, FF), clock
slew 52.3 ps, data slew 0.2995 ns, port skew 43.7 ps, output ``dec_pwr_req`` +4.4 ps, DRC, LVS and IR pass. With
the wider hold margin the rounds took fewer buffers out than the trial (130 against 135) and ended 8.9 ps worse.
Flat timing (a project check) shows hold at FF out of three engines missing by up to 4.1 ps after the rounds,
and -4.0 ps on the worst of those paths before them; sign-off on the engine's Liberty view passes them, and the
rounds judge hold on that view alone.

Clamp gates of engine outputs over the slew limit
-------------------------------------------------

The release run of 9df6fbf failed sign-off's ``electrical`` check on two pins: the clamp gates of ``u_engine_6``'s
``scan_out[1]`` and ``scan_out[5]`` stood 167 um from the engine's pins, beside the lockup latches of the next
engine's chain, with 353.5 and 332.2 ps of slew at SS against 320 ps. An engine output takes no buffer before its
clamp, and the ECO rounds left such a pin with a note. The rounds now move the clamp gate of such a pin halfway
from where it stands to the engine's pin, destroy the wires of its two nets and route them again; the clamp's own
output, which may be buffered, takes the other half of the wire.

The rule was judged by a third round on the release run's final layout (eco2 of that build), outside ``make
signoff``, with the tables of the flow's timing sessions on sign-off's extraction of that layout: it moved three
clamp gates (the third at 313.5 ps, over the flow's mark), took out two hold buffers and put in one. ``signoff run
--only lock,parasitics,electrical,slack,clocks`` on the result:

- electrical passes in every mode and corner, worst slew 298.7 ps at SS on an input clamp gate
  (``u_station_2.g_engine[1].u_iso.g_input[18].u_and/A``);
- timing stays met: setup +1.4 ps at SS (``s_axis_tdata[57]`` into its capture register), +82.5 ps at TT; hold
  +5.6 ps at FF (shift), +6.1 ps in func;
- clocks fails as in the release run (the ``cfg_phase`` register, 71.1 ps), which the rule does not touch.

DRC, LVS and the other checks were not run on that layout, and no ``make signoff`` has run with the rule yet.

In the release run of d4bcb22 the first round moved three clamp gates towards their pins and sign-off's
``electrical`` check passed (worst 294.6 ps at SS, on an input clamp gate).

Late port registers and kept hold buffers
-----------------------------------------

The release run of d4bcb22 (runs/release.rst) failed sign-off on two items, each one register or one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.000654 ns (at least 0), s_axis_tdata[110] to u_llr_in.capture[110]$_DFF_P_/D;
        1 of 10492 endpoints miss, by 0.000654 ns in all
   fail port_skew/func/SS/clk: 0.049811 ns (at most 0.04444), u_pwr_seq.request$_SDFFE_PP0P_/CLK at 0.6271,
        mean 0.5772; 1 of 243 port registers over

- ``u_pwr_seq.request`` stood 28.5 ps after the mean at the global route stage, under that stage's 30 ps mark for
  moving a late port register, and 49.8 ps after it once routed (the phase register went from 44.4 to 71.1 ps in
  the run before). The rounds now move each port register more than 34.4 ps after the mean, read on sign-off's
  extraction, to the nearest leaf net within 40 um whose registers lie within 10 ps of the mean, fed from the same
  root, with fewer than 24 sinks and no clock pin over the slew mark (the table ``ports.slow.tsv`` of the timing
  session, the moves in the round).
- The LLR input's path runs through a 40 ps hold buffer (``hold15311``, BUFx2 of the regular threshold) and eight
  hold-line buffers of 18 ps; hold at FF through them is +15.5 ps in func, so taking out any of them left under the
  6 ps margin, and the second round kept the endpoint short of its target. The plan now tries, after the removals
  and swaps of a path, the low-threshold swap of each regular-threshold hold buffer that it kept: here 6.0 ps of
  setup for 4.8 ps of hold at FF. The gain of a cell already changed for an earlier path now counts by the change
  made, not by the kind that the later path lists.

Judged by a third round on that run's final layout (eco2 of its build), outside ``make signoff``, with the tables
of the flow's timing sessions on sign-off's extraction of that layout: the round moved ``u_pwr_seq.request`` to
``clknet_leaf_105_clock_register_regs`` (50.4 ps after the mean by the round's reading), swapped ``hold15311``, took
out two hold buffers and put in one. ``signoff run --only lock,parasitics,electrical,slack,clocks`` on the result
passes all five:

- slack: setup 0.0 ps at SS (``u_engine_2/scan_out[6]`` into a lockup latch that borrows), +86.1 ps at TT,
  +129.1 ps at FF; hold +17.9 ps at SS, +8.6 ps at TT, +4.9 ps at FF; ``s_axis_tready`` +12.3 ps at SS;
- clocks: port registers within 31.2 ps of the mean at SS (``u_reset_sync_core.u_second``), 25.3 ps at TT, 21.8 ps
  at FF;
- electrical: worst data slew 294.6 ps at SS.

DRC, LVS and the other checks were not run on that layout. A ``make signoff`` of 1c4d51a, which carries both rules,
was started after it; its result is not in this record.

The rules in the flow's own rounds
----------------------------------

Both ECO rounds of the flow, with the rules of 1c4d51a, were then run by ``make top-eco-gds`` on a copy of the top's
build of the d4bcb22 release run (every stage up to the final layout unchanged by its digests, so the same layout),
at the release's thread count (6), outside ``make signoff``. The first round moved ``u_pwr_seq.request`` (47.6 ps
after the mean by its reading) to ``clknet_leaf_105_clock_register_regs`` and swapped ``hold15311``, with 100 hold
buffers out, 18 swaps, 11 clock pins moved or buffered, 7 slew buffers, 3 clamp gates moved and 126 hold buffers
put in. The full ``signoff run`` of the top on the result, with the engine of that build, passed every check but
two, which failed only on the pending rows ``ldpc_top:slack`` and ``ldpc_top:clocks`` that then had nothing under
them: setup 0.0 ps at SS (func, on a lockup latch that borrows; +3.2 ps in sleep), +86.1 ps at TT and +129.1 ps at
FF; hold +17.9 ps at SS, +8.6 ps at TT, +6.1 ps at FF; port registers within 31.2 ps of the mean at SS; DRC (on
503 of 2,511 windows), LVS, IR, mutants and ``record`` (against the renewed figures) pass: 28 checks passed in
3,179 s. Those two rows are taken out; the next ``make signoff`` is the measure.
