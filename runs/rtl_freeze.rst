RTL freeze
==========

The RTL of both levels is frozen at commit 013999d, the last commit that changed rtl/. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit message and in a record here.

What the frozen RTL has been through
------------------------------------

========================================  ==========================================================================
run                                       result on the frozen RTL
========================================  ==========================================================================
bench, top configuration                  11 runs pass; lines 99.8%, branches 99.4%; mutants 27 of 30 and 19 of 20
                                          (sign-off run of the top, check groups bench, coverage and mutants)
bench, engine configuration               14 of 14 items; mutants 30 of 30 and 17 of 20 (the engine's sign-off run)
engine, full sign-off                     SIGNOFF PASS, 28 checks, on the routed engine of commit d71acee
top, full sign-off                        SIGNOFF FAIL, 23 checks pass; the misses are rows of signoff/pending
                                          (the top's first routed run, recorded in top_route.rst)
equivalence and RTL against layout        pass at both levels (checks equiv and rtl of the two runs above)
clamp check on the synthesized top        97 outputs clamped and 156 inputs gated per engine, scan_en and scan_in
                                          among them
four-state reset and power cycle          check-xreset and check-xsim pass on the synthesized top
========================================  ==========================================================================

The last changes before the freeze were those that the first routed runs called for: the top's scan chains pass
through the engines in the RTL, with the engines' scan_in and scan_en behind the stations' input gating and each
engine's scan_out behind its clamp and a lockup latch, so that the synthesized and the final netlists give the
engines the same inputs and the flow adds only the top's own flops.

The outline of each level joined its sign-off configuration at the freeze as a die_area_um2 goal (beside, not
inside, the locked limits, which the project copies unchanged): 23,815 um2 for the engine
(122 x 195.2 um) and 254,875 um2 for the top (309.096 x 824.58 um). The engine's goal was run with the check groups
lock, placement and goals on its signed-off database, and passes at 23,814 um2.

What the freeze leaves open
---------------------------

The misses of the top's sign-off run are in the clock tree, hold repair, buffering and grid of the flow, not in the
RTL (signoff/pending). The engine outline and the top's die grew after the first synthesis, and that floorplan change
has not had the review that the plan had (doc/design_review.rst).

Changes after the freeze
------------------------

The top's sign-off report of the f99e1eb release run (runs/release.rst) placed every setup miss on the codeword
start and the LLR input: from ``llr_in``'s head registers through the slot compare into ``llr_pack``, ``dispatch``
and the head enables, and from the LLR pins through the skid multiplexer and the head enable. Flow changes could not
shorten those paths (runs/top_closure.rst), so three RTL changes of the top followed, each named in its commit.

=======  =======================  ======================================================================
commit   unit                     change
=======  =======================  ======================================================================
454f214  ``llr_pack``             slot match, effective limit and error decision registered a cycle before
                                  the start; a first beat waits at least one cycle at the head
454f214  ``llr_in``               capture registers at the pins, a queue of three beats behind them, and a
                                  TREADY register whose room count does not wait for tvalid
513d6b6  ``dispatch``             the engines' idle flags registered before the start decision
=======  =======================  ======================================================================

After them the top bench passes every run (one cycle more a codeword), coverage passes, and the mutants check
passes; its one new survivor, on the queue's second shift, is caught by the marginal set's new codewords (c979e6c).
The engine's RTL is unchanged. The equivalence, gate-level and four-state checks of the changed top run in the
``make signoff`` of runs/release.rst.

The top's sign-off report of the 1fba2ed release run placed its worst setup paths on ``s_axis_tvalid`` and
``s_axis_tlast`` into the TREADY and boundary registers of ``llr_in`` (-106.5 ps and -96.5 ps at SS), through four
gates and a buffer after the input's hold delay. One more change of the top followed.

=======  =======================  ======================================================================
commit   unit                     change
=======  =======================  ======================================================================
6552f79  ``llr_in``               the next TREADY written as a choice of TVALID and TLAST between three
                                  kept terms of the registers, with the reset folded into them, and the
                                  boundary and capture-valid registers likewise; same function
=======  =======================  ======================================================================

Its next-state functions are those of the RTL before it: a Yosys equivalence run (``equiv_make`` of the module
before and after, with the registers as cut points, then ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and
``equiv_status -assert``) proves all 737 equivalence points, and fails on one point (``ready_q``) for a copy in
which the last-beat term lacks ``start_allowed``. The top's bench passes every run (1,400 cycles a codeword, as
before), coverage passes, and the mutants check passes with the survivors of the run before (7, 25, 28 and 103),
all from the top's sign-off configuration with the check groups lock, design, bench, coverage and mutants. In the
synthesized netlist TVALID reaches the TREADY register through three gates and the boundary register through two.

Stations beside their engines
-----------------------------

The flat-timing check of the release layout fails its rule that station registers and their engines' port registers
lie within 30 ps of each other (Flat timing across the hierarchy, and the check of the release build)::

   FAIL arrival func SS: station and engine port registers of 8 engines spread over more than 30 ps, worst u_engine_5 96.3 ps (pair 94.9 ps, u_station_2.ld_out_data[49]$_DFF_P_/CLK and u_engine_5/beat_data[49]$_DFF_P_/CLK)
   FAIL arrival func FF: station and engine port registers of 8 engines spread over more than 30 ps, worst u_engine_5 64.4 ps (pair 42.4 ps, u_station_2.ld_out_data[49]$_DFF_P_/CLK and u_engine_5/beat_data[49]$_DFF_P_/CLK)
   FLAT FAIL

One cause is placement. Each station's registers lay over some 450 um of the spine, and their leaves alone spread over
35 to 85 ps (Top closure trials at the 53% engine). The specification now places the registers that the check counts,
those on the paths to and from the engine pins, in a band of the spine beside those pins, and leaves the registers that
only relay (the reset release, the credit relay, ``relay_up`` and ``relay_down``) to the placer as before
(specification, Floorplan and Load bus and relays). Every hop of the band registers fits a cycle at SS on the estimate
there, with 94 ps of skew, 50 ps of clock derates and the estimate's error of 70 ps, and the tightest, the credit relay
into band 0 where the release layout placed it, leaves 46 ps. The change needs no RTL change, and no latency at the
ports changes. It is a change of the top's placement and clock tree stages. Flat timing and the top's sign-off on the
first layout with the bands show whether the stations come within 30 ps (Top closure trials).

TREADY register: TLAST's choice kept apart
------------------------------------------

The top's sign-off of a layout with the LLR capture branch (the build of dd11d10 on the placed database of
6c2099a, runs/top_closure.rst) fails on setup alone, worst on the TREADY register::

   fail setup/func/SS: -0.014704 ns (at least 0), s_axis_tvalid to u_llr_in.ready_q$_DFF_P_/D; 4 of 10492 endpoints miss, by 0.0254 ns in all

TVALID reached the register through three gates (an AND3, a NOR2 and an OA21; 108 ps at SS), and the register's
hold paths at FF ran through the last two of them with 5.7 ps of slack, so neither the hold buffers on TVALID's
input nor the gates' threshold could be traded for setup. ``llr_in`` now keeps TLAST's choice between the last-beat
and the next-beat terms as a net of its own (``ready_taken``), so that TVALID selects between it and the
register-side term in the last gate. The function is unchanged: the register still loads
``s_axis_tvalid ? (s_axis_tlast ? ready_last : ready_more) : ready_stay``. The sign-off run of the build with this
change (its equivalence, bench, coverage and mutants checks among them) is the measure; its figures are in
runs/top_closure.rst.
