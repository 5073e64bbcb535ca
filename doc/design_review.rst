Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Each row
gives a fault with the case that shows it, the fix in the specification and the check that covers it. Rows 18 to 22
were found when the fixed plan was read a second time. Row 23 is a change of the floorplan after first synthesis,
which has not been reviewed yet and stays open until it is. Testbench runs are named by their run name.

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
       of 26,000 (81 lanes of about 465, rotator about 7,900, sequencer about 2,850). At 105 x 168 um it was about
       67% full as placed and about 72% after clock tree and hold repair.
     - open
     - Not yet reviewed. The engine is sized again from its placed area by the same rule: 122 x 195.2 um (1:1.6),
       core 23,100 um2, 48.9% placed, about 52.3% after clock tree and hold repair (estimate). The top grows to
       309.1 x 824.6 um, and its 41 um spine runs 824.6 um, 811 um of it along the engine rows. An engine's 47 mW
       (estimate) gives about 2.0 W/mm2. The grid-only IR run on the grown floorplan at the estimated workload power
       gives 0.97% on VDD_DEC, 1.13% on VSS and 0.39% on VDD, against 2.00%.
     - not tested yet by any testbench run. Floorplan check script on the placed engine and grid-only IR run of the
       top, with the IR check of sign-off to follow.
   * - 24
     - Clock pin at the south end. Its trunk to the roots at the middle of the spine took 0.3 ns at SS, and every
       port path pays 5% derates on the whole insertion delay on each side, since sign-off gives no common-path credit
       against the register that stands for the mean. The LLR input's TREADY register missed setup by 63 ps at
       global route.
     - open
     - Not yet reviewed. The clock pin moves to the west edge, in the channel between the middle rows of engines
       (trunk 134 um). The port registers at each end get a clock branch of their own with a delay line. The
       trunk then reached the register branch at 0.147 ns instead of 0.255 ns at SS, but the mean insertion delay
       stayed at 0.72 ns, since the engines' branch sets it, and the LLR input still misses setup.
     - top sign-off slack and clocks, check-top-floorplan (pins)
