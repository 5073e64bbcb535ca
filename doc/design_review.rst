Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Each row
gives a fault with the case that shows it, the fix in the specification and the check that covers it. Rows 18 to 22
were found when the fixed plan was read a second time. Rows 23 and 24 are changes of the floorplan and the clock
pin after first synthesis. Rows 25 to 29 were found when the engine outline at 53% and the top's clock tree with a
branch for each engine's station registers were reviewed, with only the requirements and the revised floorplan,
timing budget, clocking and IR sections in hand, and that review also covered rows 23 and 24. Rows 31 to 33 were found
in review of the specification when it placed the stations in bands beside their engines. Rows 34 to 38 were found in
the review of release 1.2's statistics counters and ECO plan, with only the requirements and the revised register,
counter, reset, clocking and ECO sections in hand, and row 39 when the testbench was written from those sections.
Testbench runs are named by their run name.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``rst_n`` and ``s_axil_aresetn`` both low, the divider was held and ``cfg_clk`` stopped, so the
       synchronously reset ``cfg_clk`` flops kept old or unknown values, and ``pwr_seq`` and ``dispatch`` read them
       after release.
     - serious
     - ``rst_n`` resets the whole block, and after its release the ``clk`` domain holds the ``cfg_clk`` domain in
       reset for 8 ``clk`` cycles and waits for it. ``s_axil_aresetn`` never stops the divider.
     - resets (both resets from a random start at the minimum length, ``s_axil_aresetn`` 0 to 3 cycles after
       ``rst_n``), four-state reset simulation
   * - 2
     - A master on ``clk`` could not tell which ``clk`` edge is a ``cfg_clk`` edge, and in the wrong phase the
       AXI4-Lite budgets left 0 ps inside the block in both directions.
     - serious
     - The registered output ``cfg_phase`` marks the ``clk`` cycles that end on a ``cfg_clk`` rising edge, and the
       interface specification states the master's rule.
     - every testbench run (the AXI4-Lite master runs on ``clk`` and uses only ``cfg_phase``)
   * - 3
     - The control memories lost their words in power save while both slots stayed valid. After power-up the next
       codeword matched a slot and the sequencer stepped through random words, giving wrong bits with a normal
       status.
     - serious
     - A power-down clears ENABLE and both VALID bits, and codewords wait while the decoder is disabled. Control-word
       writes are refused unless drained (row 19).
     - power (power down and up with a codeword waiting, then reload), four-state power-cycle simulation with the
       control memories unknown while off
   * - 4
     - The input gating covered the engine clock and reset, so the clock was held low for the whole reset, the
       synchronous resets saw no edge, and a plain gate on the clock cut a short first pulse.
     - serious
     - The engine clock goes through an ICG and the engine reset comes from an always-on ``pwr_seq`` register. The
       clock starts with the reset asserted for 16 cycles, and the clamps open 16 cycles after its release.
     - four-state power-up simulation from unknown engine state, power (down and up in mid-traffic)
   * - 5
     - The clamp and ``dec_pwr_req`` registers are scan flops, so a shift pattern clamped the engine chains on about
       half the cycles and switched VDD_DEC during test.
     - serious
     - While ``test_mode`` is 1, logic after these registers holds the clamps and gating off and ``dec_pwr_req``
       high. The ``shift`` case analysis follows from that.
     - scan shift simulation with a pattern that sets every clamp register
   * - 6
     - At about 3 W/mm2 in the engines, with VDD_DEC and VSS on one 50 um bump grid, the scaled kit figures put the
       top's drop well above its share of 1.76%.
     - serious
     - The engine takes 0.5% and the top 2.5% of the 3% (0.40% and 2.00% at the workload's power). Bumps alternate
       over the engines, a bump column lies on the spine's center line, and wide M8 and M9 straps are fed under each
       whole pad.
     - grid-only IR run before placement, then the IR check of sign-off at both levels
   * - 7
     - The engine outline was sized from the synthesized count. About 6,100 scan flops, the rotator's multiplexers
       and several thousand hold buffers left no room in 99 x 158 um at 53%.
     - serious
     - The outline is sized from the placed area after clock tree and hold repair at 53% and 1:1.6, the macro clock
       pins hang on the register tree, and one tie serves each write mask. The figures are in row 23.
     - floorplan check script (utilization of the placed engine), the die area goal at RTL freeze
   * - 8
     - The lane's update was one stage of about 1,020 ps at the slow corner.
     - minor
     - The lane has two stages, and the write lands 6 cycles after the read, inside the 7 allowed.
     - placed timing at SS
   * - 9
     - The macro rows did not leave the stated channels, and the control macro did not fit under the lanes.
     - minor
     - The control macro sits at the east end of the south row, and banks need not align with their lanes. Hard
       placement blockages fill the channels, and the rows stop 2.7 um short of the macros.
     - floorplan check script, global-route congestion map
   * - 10
     - Skew between the station registers and the engine port registers had no budget. A stock tree clocked a
       block's flops 85 ps after the top's.
     - minor
     - The top's tree clocks the stations at the engine's insertion delay from its final views, within 30 ps of the
       engine port registers.
     - flat-timing script (planned)
   * - 11
     - The clamp registers were fixed by case analysis in every fast mode, so their long fanout was never timed at
       speed.
     - minor
     - One clamp register per station, timed as data in ``func`` and fixed only in ``sleep``.
     - ``func`` timing at both corners
   * - 12
     - A registered handshake completed a transfer in the first cycle of a reset.
     - minor
     - The handshake outputs are ANDed with the reset synchronizer, so they are 0 from the first cycle of a reset.
     - resets (a transfer offered in the cycle each reset asserts)
   * - 13
     - The throughput figure depended on the length of the run, because loads are serialized at 76 cycles each.
     - minor
     - ``FIGURE codeword_cycles`` is the largest spacing between the last beats of codewords k and k + 8 in a run of
       at least 32 codewords.
     - throughput
   * - 14
     - The block-ordering rule of the plan could not be met at rate 1/2.
     - minor
     - The specification states the exact condition, (d - p) + k >= 8, and software keeps stalls few under it.
     - the model's stall count for every code, compared with the engine in codes
   * - 15
     - The platform's macro models have other ports than the LEF and Liberty views and OR a write into the old data.
     - minor
     - The project writes its own models to the LEF pins.
     - the macros check of sign-off, every testbench run
   * - 16
     - The LANES rule could set LANES below 81, where the cycle budget cannot hold.
     - minor
     - At first no change was made. The rule was then dropped, and LANES is 81 (row 20).
     - throughput
   * - 17
     - The registered TREADY against a clock pin at the far end of the top was raised as a 70 ps miss.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, so the launch latency cancels. The real
       need, port registers at both ends within 5% of the period of their mean, is met by a root at the middle of the
       spine.
     - port budgets and skew at port registers in sign-off timing
   * - 18
     - After a power-down, or a reset, the regulator still held ``dec_pgood`` at 1 for a while. A power-up requested
       then took that level as the new supply-good and released the reset and clamps on an unpowered rail.
     - serious
     - Fixed. After ``dec_pwr_req`` falls for any reason, ``pwr_seq`` keeps it low and the clamps on until the
       synchronized ``dec_pgood`` has been seen low.
     - power (power-up requested while ``dec_pgood`` is still high), resets (``rst_n`` with ``dec_pgood`` high)
   * - 19
     - Control words written just after a disable were accepted, but the engines still decoding were not idle and
       did not take them, so their next codewords used the old words.
     - serious
     - Fixed. A window write gets SLVERR unless DRAINED (decoder disabled, engines on, dispatch stopped for 16
       cycles, all idle, no load in progress, no answer pending), and STATUS shows DRAINED.
     - errors (window writes while enabled, busy and off), power (window write while off)
   * - 20
     - Choosing LANES by cell count breaks the limits. Below 81 lanes a 1944-bit, rate-5/6 codeword takes at least
       2,660 cycles, which gives at most 5.48 Gbit/s.
     - serious
     - Fixed. LANES is fixed at 81. The cell count is reported against the estimate of 26,000.
     - throughput (fails above 2,000 cycles a codeword)
   * - 21
     - A codeword held at the input across a code change kept the slot match made on its arrival, and was decoded
       with the words of the new code.
     - serious
     - Fixed. The match is made when the codeword's dispatch starts, with the decoder enabled, and the descriptor is
       held until its load ends.
     - codes (a code change with a codeword waiting)
   * - 22
     - The result handshake was undefined across the registers at the engine boundary, so a late ready could lose or
       repeat a beat.
     - serious
     - Fixed. ``res_credit`` grants exactly one beat. ``gather``'s buffer holds 16 beats, and its beats plus credits
       outstanding never exceed 16.
     - backpressure
   * - 23
     - Outline grown after first synthesis. The engine netlist has about 49,900 logic cells, 1.9 times the estimate
       of 26,000. At 105 x 168 um it was about 67% full as placed and about 72% after clock tree and hold repair.
     - serious
     - Fixed. The engine is sized from its routed area at 53%: 118.8 x 189.54 um (1:1.60, 22,517 um2), and the top
       follows at 302.6 x 805.1 um (243,648 um2), both within the limits of the specification. The review found the
       top's outline closes only on the smaller engine and leaves little room for a larger one (row 26).
     - the limits' die_area_um2 goals at both levels, utilization script on the final engine, top IR at sign-off
   * - 24
     - Clock pin at the south end. Its trunk to the roots at the middle of the spine took 0.3 ns at SS, and every
       port path pays 5% derates on the whole insertion delay on each side, since sign-off gives no common-path credit
       against the register that stands for the mean.
     - serious
     - Fixed. The clock pin is on the west edge in the middle channel. The review measured the trunk at 151 um, 133 um
       of it where no cell can stand, about 10 ps more than the 134 um first given, which fails nothing; the
       specification gives 151 um.
     - top sign-off slack and clocks, check-top-floorplan (pins)
   * - 25
     - ``s_axis_tready`` is gated by a reset. Taken from the synchronizer at the south end, its release would cross
       the spine inside the LLR input's budget (about 700 ps against 223 ps).
     - serious
     - The top already has its own ``rst_n`` synchronizer for ``llr_in`` (Resets). The placed layout still stood it
       away from the pin, and the ``tready`` output missed by about 42 ps at placement with ideal clocks, so the
       placement stage now puts the synchronizer and the ``tready`` register under the ``tready`` pin (+155 ps).
     - top sign-off output timing on ``s_axis_tready``, top placement report
   * - 26
     - The top's outline fits its limit only with the engine at its new outline. An engine core above about
       22,426 um2 puts the top over 248,000 um2, and the one engine that had been routed (23,100 um2) gives
       254,560 um2.
     - minor
     - No change. The engine's outline is fixed at 22,517 um2 by its own limit, and its routed utilization is
       measured on its own run (runs/). The 12 um outer margins stay, since the top meets its limit with them.
     - die_area_um2 goals, utilization script
   * - 27
     - Engine rows on a pitch of 199.74 um would put three of the four rows' M4 pins off the top's 0.048 um M4
       tracks, which the kit's M4 rules (on-grid, rectangles only) do not let the router reach cleanly.
     - serious
     - Fixed. The rows stand on a pitch of 200.88 um, a multiple of 2.16 um (the row height and the M4 pitch), so the
       channels are 11.34 um.
     - check-top-floorplan (pin_tracks, seen failing on a row moved by one row height)
   * - 28
     - The eight engine clock gates are on the earliest branch, about 0.31 ns before the registers that launch their
       enables, and an enable from ``pwr_seq`` at the south end would miss setup at the north engines by about 86 ps.
     - minor
     - No change. Each engine's clock enable is a register of its own station (``clock_enable_q``), beside its gate,
       on the station branch.
     - top sign-off clock gating checks
   * - 29
     - The LLR input's budget after derates was given as 223 ps, which leaves out the 10 ps lead of the north port
       registers: 213 ps.
     - minor
     - Fixed in the specification, which gives 204 ps at the 0.72 ns of insertion of the tree as built (row 30).
     - top sign-off setup on the LLR input
   * - 30
     - The reviewed tree, with a branch for the station registers facing each engine balanced to that engine's port
       registers, was not shown to fail on paper. Built once, it left the shared register branch spread over 460 ps
       at SS, 18,000 hold buffers and overflow at global route.
     - serious
     - Not built. The tree stays as before, with the stations on the engines' latest register, and the 30 ps
       between station and engine port registers stays open.
     - top tree stage report, flat-timing script (arrival)
   * - 31
     - No point was given after which a first beat of a codeword is refused following ``s_axil_aresetn``, a loss of
       supply or a write that clears ENABLE, while the testbench forbids one from 8 cycles after the event. Counted on
       the RTL, a first beat can still be taken at the 8th or 9th ``clk`` edge after ``s_axil_aresetn`` falls and at
       the 9th after ``dec_pgood`` falls.
     - serious
     - Fixed in the interface specification (Where requests meet), which gives for each event the ``clk`` edge from
       which a first beat is refused, counted through the registers between the event and ``s_axis_tready``.
     - bench run ``window``, which offers a first beat on each edge around the bound after each event
   * - 32
     - The specification said that ``s_axis_tready`` can first rise about 15 cycles after ``rst_n`` rises. After
       ``rst_n`` the engines are off and ENABLE is 0, so TREADY cannot rise until software has powered up and enabled
       the decoder.
     - minor
     - Fixed. Resets now gives that ``llr_in``, ``llr_pack`` and ``dispatch`` leave reset 14 ``clk`` cycles after
       ``rst_n`` rises and that ``s_axis_tready`` then follows the rule for first beats.
     - resets, with the testbench's check that no first beat is taken while the decoder is disabled or the engines
       are off
   * - 33
     - The skew allowance of 65 ps between the ends of a hop was derived wrongly. A station lies within 30 ps of its
       engines, their port registers within 34 ps of another row's, and that row's station within 30 ps of its own,
       up to 94 ps. The result valid and the credit hops also left out their reset gate, and came to 632 ps and
       637 ps against the 622 ps (70% of the cycle) that the specification then allowed.
     - serious
     - Fixed. The estimate counts 94 ps of skew, 50 ps of clock derates and every gate of the path, and a stage must
       fit the cycle less the 25 ps of setup uncertainty and the estimate's error of 70 ps. Only the registers on the
       paths to and from the engine pins stand in the bands, the relay registers stay with the placer, and every hop
       fits (the tightest 46 ps inside the limit), so no register stage is added.
     - the estimate in the specification (Load bus and relays), then flat timing and setup at SS in the top's
       sign-off on the first layout with the bands
   * - 34
     - Two clears performed at ``cfg_clk`` edges 10 and 12 would hold ``count_clear`` high from 10 to 14, so only edge
       11 would act and an answer accepted at 11 would survive the second clear.
     - none
     - Not a fault of the design: after a performed write both ready outputs stay 0 until the response is taken, so
       performed writes are at least two ``cfg_clk`` cycles apart and ``count_clear`` falls between two clears. The
       specification (Statistics counters) now says so.
     - bench run ``errors`` (clears at W - 1, W and W + 1 around answers, back to back), the wrap proof's model of the
       clear (``make eco-formal``)
   * - 35
     - A last beat presented with parity_ok 1 and error 0 and held by ``m_axis_tready`` while the supply is lost
       either changes its TUSER under TVALID or is counted as no failure, against the text that a cut answer counts
       in both counters.
     - minor
     - Fixed in the interface specification: an answer whose last beat had already been formed in ``gather``'s output
       stage is not cut, keeps its TUSER and is counted by its own fields.
     - bench run ``power`` (answers cut by a loss of supply counted in FAIL_COUNT), and the scoreboard's check of every
       counter read against the beats seen on ``m_axis``
   * - 36
     - The plan routed only nets without wires, so the new leaf buffers on existing clock nets and the cones' loads on
       existing register and port nets would stay open, and a new leaf buffer of the reference's cell would carry a
       different load.
     - serious
     - Fixed in the plan: every net whose pins changed loses its wires and is routed again, and no new leaf buffer
       drives more flops than the reference's leaf buffer.
     - sign-off's routing check of the ECO (no open net), its clock and port skew checks, the project's clock tree
       check, all passing in runs/release_1_2.rst
   * - 37
     - The plan called the new flops' segments single-branch although ``counted`` and ``failed`` follow the south port
       branch and the counters the register branch, and nothing would check the chains.
     - minor
     - Fixed in the plan: a segment stays on one clock net of the stitching stage, as release 1.1's segments do, and
       the project's scan shift simulation runs through every chain of the final netlist.
     - the scan shift simulation and check-scan-levels on the ECO's final netlist, which pass, and sign-off's shift
       hold, which misses on the new links (runs/release_1_2.rst)
   * - 38
     - The plan left the size of the change and the [frozen] goals unwritten, and nothing showed that the ECO's start
       is the database that release 1.1's sign-off judged.
     - minor
     - Fixed: the size and the goals are derived in the specification (Release 1.2 ECO), and ``make signoff`` checks
       the start's digest against release 1.1's sign-off report.
     - ``make signoff``, not yet run with the ECO; the same comparison on the build of runs/release_1_2.rst matched
   * - 39
     - In simulation ``cfg_clk`` rises a delta after ``clk``, so a counter that changes at a ``cfg_clk`` edge was read
       with its new value: a read at B + 1 showed an answer accepted at B, one edge earlier than the layout and the
       interface specification give.
     - serious
     - Fixed in the RTL: the counters change only at the ``clk`` edges between ``cfg_clk`` edges, and a beat taken at a
       ``cfg_clk`` edge is held until the next edge.
     - bench runs ``errors`` and ``throughput`` (reads at B - 1 to B + 3), the wrap proof
