Ataraxy-LDPC verification
=========================

The top-level testbench ``ldpc_tb`` drives ``ldpc_top`` only through its ports and checks every answer against the
vectors of the reference model. It is written from the interface specification and the specification, not from the
RTL. Each engine is tested where it stands, as ``dut.u_engine_0`` to ``dut.u_engine_7``, and the power of
``u_engine_0`` is taken from the workload run.

Testbench
---------

The testbench is SystemVerilog for Verilator 5 (``--binary --timing``) and also runs in Icarus Verilog 13. It uses no
DPI, writes no files, overrides no parameter and reads nothing inside ``dut``. The files are the following.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - tb/ldpc_tb.sv
     - top module ``ldpc_tb``: clock, drivers, checkers, register and power procedures, and the runs
   * - tb/ldpc_tb_pkg.sv
     - register addresses, field positions and sizes of the vector memories
   * - tb/ldpc_tb_regulator.sv
     - model of the board's regulator for ``dec_pwr_req`` and ``dec_pgood``

The clock period comes from ``+period_ns`` (0.8888 ns by default). ``+test=NAME`` selects the run and ``+seed=N`` the
random sequence, which the testbench draws from its own generator so that every simulator sees the same stimulus.
``+vectors=NAME`` runs another vector set, ``+count=N`` uses only the first N codewords and ``+cases=DIR`` reads the
vectors from another folder.

Drivers
~~~~~~~

Every input changes half a cycle after a rising edge of ``clk`` and every output is sampled at the rising edge. The
AXI4-Stream source sends the codewords of a list in order, with random gaps between beats in some runs, and holds a
beat until it is taken. While TVALID is 0, TDATA, TUSER and TLAST carry random values, and TUSER is random on every
beat after the first as well, because it is read on the first beat only. The AXI4-Stream sink drives ``m_axis_tready``
at 1 or at random, and in the backpressure run it also waits for TVALID before it raises TREADY, as a slave may.

The AXI4-Lite master runs on ``clk``. It launches and samples only at the ``clk`` edges that end a cycle in which
``cfg_phase`` is 1. While ``test_mode`` is 1, ``cfg_clk`` is ``clk`` itself, so the master then uses every ``clk``
edge and ignores ``cfg_phase``. It has one write and one read in flight at most, can present the address and the
data of a write in either order, and can delay BREADY and RREADY at random or hold them until the response is valid.
A reset drops the transaction in progress.

The regulator model follows ``dec_pwr_req`` with ``dec_pgood`` after a delay of 40 cycles up and 30 cycles down,
which single steps of the runs lengthen to 400, 500 and 600 cycles. A fault input drops ``dec_pgood`` at once.

Programming
~~~~~~~~~~~

Every run starts with both resets released at time 0 and asserted 0.2 ns later, so that every asynchronous reset
sees an edge from any start state, and held for 10 cycles. The testbench then writes POWER = 1, waits for PWR_ON,
writes the control words and the slot descriptors, OFFSET and ITER_LIMIT from the vector set, and CTRL with ENABLE
and ET_ENABLE. The control-word window is written only after STATUS shows DRAINED, and only the words of a code up to
its code-end word. A vector set is run in groups of codewords with the same slot contents. Between groups the
decoder is disabled, the slots whose code changes are reloaded, and the decoder is enabled again. Slots that keep their
code are not rewritten.

Checks
~~~~~~

The following checks apply in every run.

* Every output beat is compared with the vectors (TDATA, TUSER and TLAST), and answers must come in input order. An
  answer with no codeword outstanding, a missing answer or a wrong beat count is an error.
* A beat on ``m_axis`` and a response on the AXI4-Lite port stay unchanged until they are taken.
* Every AXI4-Lite response is checked for OKAY or SLVERR as the interface specification gives, and a response with no
  transaction outstanding is an error. Registers read back with the values written.
* A write response must be valid in the ``cfg_clk`` cycle after the later of the address and data handshakes, and a
  read response in the cycle after the address handshake.
* ``s_axis_tready``, ``m_axis_tvalid``, ``s_axil_awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` are
  sampled every ``clk`` cycle and must be 0 while a reset behind them is asserted, and also 10 ps after the reset
  asserts.
* No first beat of a codeword may be taken while the decoder is disabled or the engines are off. The event reaches
  ``s_axis_tready`` through registers, so the check starts at the ``clk`` edge that the interface specification gives
  for it (Where requests meet), as in the table below, and at once for ``rst_n``.
* ``dec_pwr_req`` may rise only two or more cycles after ``dec_pgood`` was seen 0, counted from when ``dec_pwr_req``
  last fell.
* ``cfg_phase`` alternates while ``rst_n`` is released, and no control output is unknown after the first reset.
* Every STATUS read is held against the ports: PGOOD equals ``dec_pgood`` when that has been stable for 16 cycles,
  PWR_ON never comes earlier than 32 cycles after ``dec_pgood`` rose, and while ``dec_pwr_req`` has been 0 for 24
  cycles PWR_ON, DRAINED and ENGINE_IDLE are 0. Away from a power change DRAINED implies PWR_ON and all eight
  ENGINE_IDLE bits.
* A window write after the decoder is enabled, and one while the engines are off, must get SLVERR. A window write
  made while an accepted codeword has not yet left its first beat must get SLVERR as well, unless at most four beats
  of that codeword have been taken. It can then be waiting at the input, where the write is performed once DRAINED
  is 1.
* A watchdog stops a run that passes its cycle limit or sees no handshake on any port for 60,000 cycles.

.. list-table::
   :header-rows: 1

   * - event
     - edge 0 of the count
     - first edge that must refuse a first beat
   * - write of CTRL with ENABLE at 0, or of POWER with POWER_REQ at 0
     - the edge of the write response
     - 6
   * - ``s_axil_aresetn`` asserted
     - the last edge before it falls
     - 10
   * - loss of ``dec_pgood``
     - 1.5 cycles before ``dec_pgood`` falls
     - 11

A run passes when its last line is ``BENCH PASS``. It prints ``BENCH FAIL`` after an error, and stops after 20
errors. Every run prints ``FIGURE cycles N`` with its length in ``clk`` cycles.

Vectors
-------

The vectors are written by the reference model (model/gen_vectors.py) into tests/cases/, in ``$readmemh`` text.

.. list-table::
   :header-rows: 1

   * - file
     - one line each
   * - codes.hex
     - control word; code c (length code x 4 + rate code) at lines c x 128 to c x 128 + 127
   * - stalls.hex
     - stall cycles of code c an iteration in bits 15:0, and those of the step from the last layer to the first in
       bits 31:16
   * - NAME.cfg.hex
     - bit 0 ET_ENABLE, bits 7:4 OFFSET, bits 11:8 ITER_LIMIT, bits 23:16 codeword count
   * - NAME.cw.hex
     - codeword: bits 31:16 ``s_axis_tuser``, bits 15:0 input beats, TLAST on the last
   * - NAME.in.hex
     - 128-bit input beat
   * - NAME.res.hex
     - codeword: bits 31:16 expected ``m_axis_tuser``, bits 15:0 expected output beats
   * - NAME.out.hex
     - 64-bit expected output beat
   * - NAME.slot.hex
     - codeword: slot 1 descriptor in bits 31:16 and slot 0 descriptor in bits 15:0, as the model assumed

Runs
----

All runs together take 24 to 36 s of Verilator simulation on the design with eight 81-lane engines, depending on
the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 14 46 24 16

   * - run
     - stimulus and checks
     - rules covered
     - time
   * - ``+test=workload``
     - The 16 rate-1/2, 1944-bit codewords of the workload set back to back to all eight engines at iteration limit 8
       with early termination off, sink always ready. It prints ``FIGURE workload_start_ns`` (the load of the eighth
       codeword ends) and ``FIGURE workload_end_ns`` (the load of the last ends), between which every engine decodes.
     - Decoding, Arithmetic, Output, Power (activity for power and IR)
     - 0.3 s
   * - ``+test=throughput``
     - 40 rate-5/6, 1944-bit codewords back to back at limit 8, early termination off. It prints ``FIGURE
       codeword_cycles N``, the largest number of cycles between the last output beats of codewords k and k + 8 for
       k from 8 on, and fails when N is above 2,000.
     - Cycle budget and throughput
     - 0.4 s
   * - ``+test=codes``
     - All 12 codes, two to a group in both slots, over six groups. The first codeword of each group is released while
       the decoder is disabled, so it waits across the code change. Codewords are sent one at a time, and each group is
       sent as A1, B1, three copies each of A1 and B1 in turn, A2, B2, so that A1 and A2, and B1 and B2, are decoded
       on one engine. Odd groups load their control words with byte strobes 0 and 1 only and junk in the upper bytes.
       Iteration cycles are compared (see below).
     - Control words and code slots, Interlock, Codeword flow, Registers (window writes and strobes)
     - 2.2 s
   * - ``+test=et``
     - The 24 codewords of the early-termination set (codes 0 and 6, limit from TUSER or 12), sent one at a time, so
       that codewords n and n + 8 share an engine. Iteration counts and parity results come from the vectors.
       Then a round of 24 codewords, again one at a time: eight of the first higher-rate codeword that stops early,
       then sixteen of the first rate-1/2 codeword that stops early. Iteration cycles are compared (see below).
     - Early termination and parity result, Interlock
     - 1.5 s
   * - ``+test=errors +seed=5``
     - Register tests before power-up: reset values, field widths, byte strobes, unmapped addresses (0x014, 0x018,
       0x01C, 0x028, 0x100, 0x3FC, 0x800, 0xFFC answer SLVERR and read 0), a STATUS write (OKAY, no effect), window
       reads (0, OKAY), and a read launched beside a write (the read returns the old value when it is taken at or
       before the write's edge). Then the error set: TLAST early (40 and 1 beats) and late (79 and 96 beats),
       reserved length (4 and 1 beats), unprogrammed code, limit 0 with ITER_LIMIT 0, with slot 1 holding the
       reserved length code 3. The decoder is disabled once with codewords in flight, which must refuse a window
       write. Last, the sink holds the final beat of an answer after the engine has finished, and with the decoder
       disabled DRAINED must read 0 and a window write must get SLVERR.
     - Registers, Error handling, Codeword flow
     - 0.3 s
   * - ``+test=backpressure +seed=3``
     - The backpressure set (codes 0, 11, 7 and 8, two groups) with ``m_axis_tready`` 0 in 40% of cycles and gaps
       before 30% of input beats, random AXI4-Lite order and ready delays. Short and long codes alternate, so engines
       finish out of order. The sink raises TREADY only while TVALID is 1.
     - Output order, result credits, AXI4-Stream handshakes
     - 0.3 s
   * - ``+test=resets +seed=7``
     - Traffic of the decoded codewords of the first group of the et set, with input gaps and output stalls. In order:
       ``rst_n`` alone for 4 cycles with codewords in flight, while the regulator still holds ``dec_pgood`` high for
       500 cycles; ``s_axil_aresetn`` alone for 8 cycles in mid-packet, after which every codeword in flight must be
       answered, the engines power down and the next codeword waits; both resets four times from a random point of
       the traffic at their minimum lengths, ``s_axil_aresetn`` 0 to 3 cycles after ``rst_n``; and a reset
       asserted in each cycle of a window write and of a STATUS read, from the launch to the response and one cycle
       after, once with ``rst_n`` and once with ``s_axil_aresetn``. After every reset a STATUS read is launched at
       the first ``cfg_clk`` edge, a codeword is waiting at the input, the register reset values are checked, and
       the decoder is powered up and programmed again and must answer correctly.
     - Resets, Clocking (``cfg_phase``), Power sequence (flag of OFF)
     - 5.5 to 9 s
   * - ``+test=power +seed=11``
     - ``test_mode`` = 1 in reset must drive ``dec_pwr_req`` to 1. Both resets are then released with ``test_mode`` at 1
       and ``scan_en`` at 0, and the master, on every ``clk`` edge, checks the register reset values, writes and reads
       back OFFSET, ITER_LIMIT and SLOT1, and gets SLVERR at 0x014 and 0x018, every response in the cycle after its
       handshake. Both resets are asserted again before ``test_mode`` returns to 0. Then, with traffic: POWER written 1
       again while on; POWER written 0 and at once 1 with codewords in flight (the power-down completes, every codeword
       is answered, a power-up follows, ENABLE and VALID are cleared); a power-down with a codeword waiting at the
       input, after which ENABLE, both VALID bits and POWER read 0, a window write gets SLVERR and the slots are
       reloaded; a loss of ``dec_pgood`` with codewords in flight, one being loaded and one answer being sent, after
       which ``dec_pwr_req`` must fall within 8 cycles, the codeword being loaded is consumed to its end, every codeword
       in flight is answered in order (complete, cut, or a single error beat), STATUS shows PGOOD_LOST, a write of POWER
       = 0 keeps it and POWER = 1 clears it; a power-down and at once a power-up while the regulator takes 600 cycles to
       drop ``dec_pgood``, in which ``dec_pwr_req`` must stay 0 until ``dec_pgood`` has fallen; POWER withdrawn while
       the regulator takes 400 cycles to raise ``dec_pgood``, with PWR_BUSY read 1 meanwhile; and POWER withdrawn 0 to
       60 cycles after ``dec_pgood`` rose, in steps of 4, so that every stage of the power-up and the first cycles of ON
       are left, each time with ``dec_pwr_req`` back at 0 within 400 cycles.
     - Power sequence, Registers (POWER, PGOOD_LOST, PWR_BUSY), interface section on ``test_mode``, Clocking
       (``cfg_clk`` bypass)
     - 1.6 to 2 s
   * - ``+test=backpressure +vectors=codes +seed=9``
     - The stimulus of the backpressure run on the codes set, so that all 12 codes are decoded with the output stalled
       and engines finishing out of order.
     - Output order, result credits, Control words and code slots
     - 0.9 s
   * - ``+test=marginal``
     - The 56 codewords of the marginal set back to back at offset 0. The first 24, four of each of codes 8, 9, 10 and
       11 (Z = 81) and 0 and 4, lie near and below the decoding threshold at limits 3 to 8 from TUSER or ITER_LIMIT.
       21 of them reach their limit without converging, so their delivered bits, parity results and iteration counts
       rest on every step of the arithmetic in every lane. The last 32, of the rate-1/2 codes 0, 4 and 8 at
       -4 to -2 dB and limits 8 to 15, are noise to the decoder, so an LLR bit held at 0 or 1 on the input path, in
       any beat, changes the answer of nearly half of them. They come in groups of eight, as pairs whose first
       codeword ends with TLAST one beat early. The second then waits at the head of the input queue while the first
       is padded, so that its first three beats fill the queue and the third passes through both of its shifts.
     - Arithmetic, Early termination and parity result, Codeword flow (every LLR bit of the input path), Error
       handling (TLAST early)
     - 1.5 s
   * - ``+test=codes +order=shuffle +seed=13``
     - The codes run with the blocks of every layer of every code in a random order (``+order=shuffle``), which
       raises the stalls from 0 to 8 cycles an iteration to 10 to 50. The vectors stay valid, because the order of the
       blocks within a layer does not change the result. The stalls of each shuffled code are counted by the bench
       for the iteration-cycle check.
     - Control words and code slots (order free), Interlock
     - 2.8 s
   * - ``+test=window``
     - The decoded codewords of the first group of the et set, with no input gaps, output stalls or AXI4-Lite delays.
       For each event of the table under Checks, with every engine idle and ``s_axis_tready`` at 1, the first beat of
       a codeword is offered from edge k on and held until it is taken, for k from three edges before the event's
       bound to two edges after it. Each trial prints the edge at which the beat was taken. The check of the first
       beat fails a beat taken at or after the bound, and one taken earlier is allowed. A write is performed only at
       a ``cfg_clk`` edge, so the writes have one phase, while ``s_axil_aresetn`` and the loss of ``dec_pgood`` come
       after each value of ``cfg_phase``, in 36 trials. After each event the decoder is powered up, programmed and
       enabled again as the event requires, and the codeword taken in the window, which waits at the input, or the
       one refused must then be answered.
     - Codeword flow, Resets, Power sequence, interface section Where requests meet (first beats)
     - 5 to 7.5 s

Iteration cycles
~~~~~~~~~~~~~~~~

The specification fixes the issue of every block read, so an iteration of a code with B blocks and S stall cycles
takes 2B + S cycles, since no code of the standard has a layer of a single block. For two codewords of one code that stopped early (fewer iterations than their limit, so with no
parity pass) on the same engine, alone in the decoder, the time from the last input beat to the first output beat
must differ by exactly (t2 - t1)(2B + S). B is counted from the control words and S read from stalls.hex. The
dispatch is round-robin and every engine is idle when a codeword arrives, so the n-th codeword sent goes to the same
engine as the (n + 8)-th. With the present vectors this compares codes 0, 2, 6 and 7 with different iteration
counts, and codes 0, 3, 5 and 11 with equal ones. The other codes have no pair that stopped early with different
counts, and code 11 is measured by the throughput run. With ``+order=shuffle`` the bench counts the stall cycles of
each shuffled code itself. With the update reads of a layer of d blocks at cycles 0 to d - 1, the column read at
cycle p is ready at cycle p + 8. Each block of the next minimum pass issues at the later of its column's ready cycle
and the cycle after the block before it, the first no earlier than cycle d, and the stalls are the cycles gained.

The et run adds pairs from its last round. The rate-1/2 code 0 has a first layer of 7 blocks, so its early stop falls
in the update pass of that layer, while code 6 (15 blocks) stops in the minimum pass. In the round every engine takes
one code-6 codeword and then the same code-0 codeword twice, so it starts that codeword once after a stop in each
pass, and both decodes must take the same time. This gives 34 pairs in the et run, 23 of them with different
iteration counts.

Answers after a loss of supply-good
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every codeword in flight when ``dec_pgood`` is dropped, or taken before the first beat is refused (see Checks), may
be answered in one of three forms, in order: complete and equal to the vectors; cut, with the first beats equal to
the vectors and the rest with TDATA 0, the tag, error 1 and TLAST on the expected last beat; or one error beat (TDATA
0, TLAST, the tag, error 1, parity_ok 0, iterations 0). After the first answer that is not complete, every later one
must be cut or a single beat, and in the power run at least one answer must be. Parity_ok and iterations on the cut
beats are not checked, because the specification gives only the error bit.

Design review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - row
     - finding
     - run
   * - 1
     - both resets together never reset the ``cfg_clk`` domain
     - resets (both resets from a random start at the minimum lengths, ``s_axil_aresetn`` 0 to 3 cycles after
       ``rst_n``)
   * - 2
     - no ``cfg_clk`` edge marker for a master on ``clk``
     - every run (the master uses only ``cfg_phase``, which must alternate)
   * - 3
     - control words lost in power save with the slots still valid
     - power (power-down with a codeword waiting, ENABLE and VALID cleared, SLVERR while off, reload)
   * - 4
     - engines never reset at power-up
     - power and resets (every power-up is followed by decoding checked against the vectors, and PWR_ON may not come
       before the 32 cycles of engine reset and wait)
   * - 5
     - scan shift toggled the clamps and ``dec_pwr_req``
     - power (``dec_pwr_req`` is 1 with ``test_mode`` 1, registers on ``clk`` through the bypass); the scan shift
       simulation covers the clamps
   * - 6 to 11, 17
     - IR split, outline, lane stages, macro rows, skew, clamp register timing, TREADY budget
     - none (layout, timing and IR); the workload run gives the activity for the IR analysis
   * - 12
     - a registered handshake completed a transfer in the first cycle of a reset
     - resets (handshake outputs sampled every cycle and 10 ps after each reset asserts, a reset in each cycle of a
       transfer)
   * - 13
     - the throughput figure depended on the run length
     - throughput
   * - 14
     - the block-ordering rule could not be met at rate 1/2
     - codes and et (iteration cycles against the model's stall count)
   * - 15
     - the platform's macro models
     - every run (decoding through the project's models checked against the vectors)
   * - 16, 20
     - LANES below 81
     - throughput
   * - 18
     - a supply-good left over from before a power-down
     - power (power-up requested while ``dec_pgood`` is still high), resets (``rst_n`` with ``dec_pgood`` high)
   * - 19
     - control words written just after a disable were lost in busy engines
     - errors (window writes while enabled, while codewords are in flight and while off), codes, power
   * - 21
     - a codeword held across a code change kept its old slot match
     - codes (the first codeword of each group waits at the input while the slots change)
   * - 22
     - result handshake across the engine boundary
     - backpressure
   * - 31
     - no edge given after which a first beat is refused following a disabling event
     - window (a first beat offered at every edge from three before each event's bound to two after it)

Mutants
-------

The table gives the full sign-off runs of the ``make signoff`` call of release 1.1, commit 086de78 (runs/release.rst).
The mutant draw numbers its sites over the design: the select gate of c0a8354 added sites, so the top's survivors
25 and 28 of release 1.0 (478ff42) are 26 and 29 here, the same mutations at the same cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - configuration
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
     - survivors
   * - ``ldpc_engine``
     - 100% (488 of 488)
     - 98.98% (194 of 196)
     - 30 of 30
     - 18 of 20 (17 by the design's own bench alone; the engine's unit bench, an extra bench of this
       configuration, catches 106)
     - 102, 108
   * - ``ldpc_top``
     - 99.83% (1,158 of 1,160)
     - 99.17% (477 of 481)
     - 27 of 30, 1 set aside
     - 19 of 20, 1 proved equivalent
     - 7, 26, 29, 103

Some mutants are caught by one check of one run only, and some cannot be caught from the ports. Each of the following
was read against the RTL and the specification. The formal checks named in the tables are described below them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``clock_mux`` select stuck at 0
     - caught by the power run: in test mode ``cfg_clk`` stays at half rate, so a response comes late or a handshake
       that the master takes on an edge between two ``cfg_clk`` edges is lost
   * - ``seq`` keeps ``pass_update`` when a header arrives
     - caught by the et run: after a stop in the update pass the next codeword skips the minimum pass of its first
       layer and takes 7 cycles less than the same codeword after a stop in the minimum pass
   * - test enable of a lane write gate inverted (top survivor 26, 25 in release 1.0)
     - not observable. The gate then runs in ``func``, and the lane's write registers load in every cycle. Memory
       writes come exactly one cycle after each cycle in which the gate is enabled, so every write takes the value
       loaded in the cycle before, as without the mutant. With ``scan_en`` at 1 the gate follows its enable, which
       gives the same outputs, and the lane registers reach no port through a chain in the RTL. This is reasoning.
   * - bit 3 of the position register after the issue stage inverted (top survivor 7)
     - equivalent. ``position.sby`` proves that the mutant's ``pipeline_control`` gives the outputs of the design's,
       except that bit 3 of ``lane_position`` and ``lane_next_position`` is inverted in every bank. The lanes only
       store these positions (``smallest_position``) and compare them for equality (``position_match``), in the
       minimum and update passes alike, so the inversion changes no comparison.
   * - ``res_data`` of an engine loaded while ``res_valid`` is 0 (top survivor 103)
     - observable at the engine pins only. The station masks each engine's ``res_data`` with its ``res_valid``
       before the spine, so neither ``gather`` nor another engine's beats see it, and the bench reads no engine pin.
       The engine's unit bench fails on this mutant (``error: res_data ... without res_valid``); the engine's
       configuration runs that bench, but this mutant is drawn only by the top's, which does not.
   * - ``res_iters`` of an engine kept from the codeword before until the end of decoding (``seq``, the header arm
       of ``result_iterations``, engine mutant 106)
     - observable at the engine pins only, for the same reason: the station masks ``res_iters`` and
       ``res_parity_ok`` with ``res_valid`` as well, and every result beat carries the new value. The unit bench
       checks that both read 0 from the third cycle after a header and fails on this mutant (``error: parity 0
       iterations 1 three cycles after a header``). The engine's configuration runs the unit bench as an extra bench,
       which catches it and gives 18 of 20 in control logic.
   * - input of a scan lockup latch after an engine's chain stuck at 0 (top survivor 29, 28 in release 1.0)
     - not observable in the RTL. The engine's ``scan_out`` is 0 in its RTL, so every bit that a chain carries out of
       an engine is 0 before the clamp and the latch. The chains through the engines exist only after stitching, and
       the scan shift simulation covers them.

The engine's own configuration draws its mutants over the engine's modules alone. Its first draw left five more
survivors, which are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - lane 62: the carry-in of a negative V2C lost in the offset-reduced magnitude
     - caught by the marginal run. The reduced magnitude of a negative V2C in lane 62 is one too small, which changes
       the minimum state whenever the magnitude lies between the offset and the offset plus 15. Lane 62 exists only at
       Z = 81, and every codeword at Z = 81 in the other sets converges, so its delivered bits do not change. The first
       24 codewords of the marginal set lie near and below the decoding threshold at offset 0, 16 of them at Z = 81,
       and most reach their limit without converging, so every delivered bit depends on exact arithmetic.
   * - lane 1: the position match for the next block always taken from the stored minimum position
     - caught by the marginal run. When the last block of a minimum pass is the new strict minimum and the old one was
       block 0, the first update block, which follows at once, is matched against the old position and gets its own
       magnitude in place of the new minimum. Only a codeword that does not converge delivers different bits.
   * - ``seq_fetch``: entry 3 of the fetch queue loaded whenever entry 2 is filled and nothing is popped
     - caught by the codes run with shuffled block orders. The word loaded is a copy of the youngest entry, because
       the read data and its index hold while no read is issued. The queue keeps the copy only when a pop from a full
       queue with no read in flight is followed by a cycle without a pop and then by a pop before the next word lands,
       which needs a minimum-pass stall of three cycles or more followed by one of one or two cycles. The orders of the
       vectors keep stalls few (at most 8 cycles an iteration) and never give that pattern. With ``+order=shuffle``
       the bench loads every code with the blocks of each layer in a random order, which the specification allows and
       which does not change the decoded result. This gives 10 to 50 stall cycles an iteration. The bench counts the
       stalls of the new order by the rule of the interlock, so the iteration-cycle check stays exact.
   * - ``seq``: ``issue_last`` of an update block taken from its control word's code-end bit, and that of a minimum
       block from the end of the last layer (survivor 102)
     - not observable for any control words that the specification allows, proved in two parts. ``seq_last.sby``
       proves that the design issues an update block with ``issue_last`` exactly when the block's control word has
       the code-end bit, which is the value that the mutant gives it. Parity blocks take the code-end bit in both,
       and unload blocks take it from the other arm. ``pipeline_last.sby`` proves that ``pipeline_control`` and
       ``res_if`` give the same outputs whatever ``issue_last`` is on a minimum block or in a cycle without an
       issue. A code-end bit on a word without the layer-end bit would tell the two apart, but such words are outside
       the control-word format, and ``seq_last.sby`` fails when it allows them.
   * - ``seq``: the fetch not stopped when the iteration limit is reached with no decision changed and a check
       unsatisfied (survivor 108)
     - not observable. ``seq_stop.sby`` proves that the mutant's ``seq`` gives the design's job state, result fields,
       cancel and issue flag in every cycle, and the same kind and fields for every block that it issues. Every
       control-memory read of the design is made by the mutant at the same address in the same cycle, and the
       mutant's further reads never come while the engine is idle, when the memory takes its writes. The rest is
       reasoning on the RTL that follows ``seq``. The block fields of a cycle without an issue, and the index,
       position and flags of an unload block, load only registers whose values are used for minimum, update and
       parity blocks. A read changes nothing in the control memory, and the design reads every word that it uses in
       the cycle before, so the mutant's further reads reach no output.

Formal checks
~~~~~~~~~~~~~

The checks are SymbiYosys jobs in tests/unit, run by ``tests/unit/run_formal.sh`` (not by ``make`` or CI) in 7 to 9
minutes. Each has a prove task and a fault task that checks a changed copy and must fail. The script fails when a
prove task does not pass, a fault task does not fail or a cover task is not reached. Yosys builds each mutant from
the RTL with its own ``mutate`` command in the check's Tcl script, so no copy of the RTL is kept. Every check starts
in reset, takes every input as free unless the table says otherwise, and allows a reset in any later cycle.
``pipeline_last.sby`` and ``position.sby`` start their two copies from unrelated states, because ``pipeline_control``
has registers without reset, and compare them after 8 cycles of reset. ``seq_stop.sby`` compares its copies from the
first cycle after reset, and the block fields only where a block is issued.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - job
     - claim
     - inputs constrained
     - result
   * - ``pipeline_last.sby``
     - ``pipeline_control`` and ``res_if`` give the same outputs when ``issue_last`` of a minimum block and of a
       cycle without an issue is replaced by a free input. ``beat_last`` is compared through ``res_last``, its only
       reader.
     - none
     - passes (``abc pdr``) in 16 s. Fails in 15 s when update blocks are replaced too (``iteration_end``
       differs).
   * - ``position.sby``
     - ``pipeline_control`` with bit 3 of ``p2_position`` inverted gives the outputs of the design's, with bit 3 of
       ``lane_position`` and ``lane_next_position`` inverted in all nine banks.
     - none
     - passes (``abc pdr``) in 13 s. Fails in 10 s when the mutant inverts bit 2 instead.
   * - ``seq_stop.sby``
     - ``seq`` with ``!report_changed`` of the fetch stop held at 0 gives the claims of the outcome above. An unload
       block is compared on its column, shift, rotation and last flag, the only fields that it uses.
     - a header only while idle, LLR beats only while loading, columns 0 to 23 in every control word read and every
       unload. The two copies share one read data input, which the address check makes sound.
     - passes (``abc pdr``) in 5 to 7 minutes. Fails in 14 s when the term is inverted instead (the design reads for
       a parity pass that the mutant does not start).
   * - ``seq_last.sby``
     - in ``seq``, an update block is issued with ``issue_last`` exactly when its control word has the code-end bit.
       One control-memory word at a free address is tracked, so the claim covers every word.
     - the tracked word has the code-end bit only with the layer-end bit and changes only while the engine is idle.
       Every other read is free. Headers and LLR beats as above. Every layer has 7 to 24 blocks, the last layer
       starts at word 7 or later, and every issued word lies below word 100, as in every code of the standard
       (at most 88 words). The interlock flags and the settle, iteration and load counts are cut to free inputs,
       which only widens the claim.
     - passes by k-induction of depth 4 (``smtbmc yices``) in 13 s, with invariants of the fetch queue, the
       captured words and the passes asserted beside the claim. The cover task reaches the last update block of a
       code at step 33 in 45 s. Fails at step 13, in 4 s, when the tracked word may have the code-end bit without
       the layer-end bit.

A column above 23 reads an undefined stored rotation in the RTL, which a check of two copies would take
independently in each, so ``seq_stop.sby`` keeps columns in range. Its fault task maps the memories of ``seq`` and
sets that read to 0, because the trace of a failing run cannot be written for the unnamed inputs that an undefined
read leaves.

Engine unit bench
~~~~~~~~~~~~~~~~~

The engine's unit bench, ``engine_tb`` in tests/unit/engine_tb.sv, drives one engine at its pins with 26 jobs of
eight codes from the model's vectors (tests/cases/engine_*.hex, written by tests/unit/engine_vectors.py). It checks
every result beat, the result pins while ``res_valid`` is 0 as the interface specification gives them, and that no
output is unknown after reset. It keeps to the rules of a sign-off bench, takes ``+period_ns`` and ends on ``BENCH
PASS``. ``tests/unit/run_engine.sh`` runs it inside ``engine_stalls`` (tests/unit/engine_stalls.sv), which also
compares the interlock stalls of each job with early termination off against the model's count by reading the
sequencer, and ``run_engine.sh icarus`` runs the same in Icarus Verilog. It passes in 0.2 s of Verilator simulation
and 40 s in Icarus. With the expected stall count of the last job raised by one it fails (``error: 12 stalls,
expected 13``), and it fails on engine mutant 106 and top survivor 103 as the tables above give.

Release 1.2 counters
--------------------

Release 1.2's testbench is release 1.1's with the patch eco/tb.patch, which make applies to a copy under the build
folder (``make eco-src``). The ECO's configuration, signoff/ldpc_top_eco.toml, runs it on the patched RTL and on both
netlists, and on the first routed ECO (runs/release_1_2.rst) it passes on both netlists (gatesim, 24 items). It keeps release 1.1's twelve runs and adds no run, because the bench may have at most twelve.

A scoreboard watches the AXI4-Lite handshakes at the ports, not the bench's own master, and records every last beat
taken on ``m_axis`` with its ``clk`` edge and its failure condition. Every read of CW_COUNT or FAIL_COUNT in every run
is checked against that record: a read whose address is taken at edge R must show the answers taken from the last
clear up to edge R - 2 and none after. A clear counts at the edge of the later of its address and data handshakes and
only with ``s_axil_wstrb[0]`` at 1, ``rst_n`` clears the record and ``s_axil_aresetn`` does not. Any mismatch, or a
counter response other than OKAY, fails the run. While a test waits for traffic the counters are also read at random
gaps, which gives 17 to 351 checked reads a run. Each run ends by reading both counters and checks that the cases
below that it holds were reached.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - added stimulus and checks
   * - ``codes``, ``codes`` shuffled, ``backpressure`` with the codes set
     - counts over all twelve codes, with failures at iteration limit 1 (8 seen)
   * - ``marginal``
     - parity failures from the noisy vectors (37)
   * - ``errors``
     - counters read 0 after reset and are cleared by writes; answers with error 1 from early and late TLAST and
       from error codewords, a late-TLAST answer with parity_ok 1 included; a last beat held for over 200 cycles and
       counted once; 20 timed trials with reads at B - 1 to B + 3 and clears with an answer at W - 1, W and W + 1 and a
       read at the clear's own edge; a write with ``s_axil_wstrb[0]`` at 0 and writes to 0x016 and 0x01A clear
       nothing; bursts of 2 to 8 one-beat answers held and released on each phase, so that last beats fall at
       consecutive edges (44 pairs ending on a ``cfg_clk`` edge, 41 starting on one), with reads between and after
       them and clears beside them
   * - ``backpressure``
     - random TREADY stalls, on last beats too
   * - ``resets``
     - the first access after ``rst_n`` alone and after ``s_axil_aresetn`` alone, each in mid-traffic, is a CW_COUNT
       read; a clear whose response ``s_axil_aresetn`` drops still takes effect
   * - ``power``
     - counter accesses in test mode, with the engines off and just after power-up; answers cut by a loss of supply
       counted in FAIL_COUNT

The ``errors`` and ``power`` runs of release 1.1 expected SLVERR at 0x014 and 0x018. They now expect OKAY there, and
their unmapped addresses include 0x016 and 0x019 instead. The whole bench took 32.7 s of simulation against 32.2 s for
release 1.1's.

The scoreboard was seen to fail on four faults put into a copy of ``stats``: failures counted without the error bit,
a clear that drops the answer at its own edge, counting without TREADY, and both edges of a clear acting. It also
fails on a draft of ``stats`` that added two held beats as 0 (``errors``: ``CW_COUNT read with its address taken at
cycle 5329 returned 00000004 (00), expected 00000008``). The wrap from 2^32 - 1 to 0 is not reached by a test. It
is proved by ``make eco-formal`` (eco/stats_wrap.sby, ``smtbmc z3``): the prove task shows by induction, from any
state, that each counter changes only at an edge that ends a cycle with ``cfg_phase`` at 0, by the beats taken at
the two edges before it, modulo 2^32, and to the last beat alone after a clear; the cover task reaches both wraps; and
the fault task, with a saturating model in place of the wrap, fails at step 5. The same proof refuted a draft of the
adder whose two one-bit terms were summed in one bit.

On the patched RTL (``make bench-eco``, runs/release_1_2.rst), coverage is 1,192 of 1,194 lines and 486 of 490
branches, and mutants 26 of 30 over all modules and 19 of 20 in control logic. The draw moves with
the new module: release 1.1's survivors 7, 26, 29 and 103 are 7, 27, 30 and 103 here, the same mutations, and one
more survives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``s_axil_wstrb[3]`` stuck at 0 in the held strobe of a write whose data came before its address (survivor 9)
     - not observable. The strobes gate only the bytes of a control-word window write, and byte 3 of a control word
       holds bits 31:24, which the control-word format leaves at 0 and ``seq_fetch`` never reads (it takes bits 13:0).
       The mutant changes only those stored bits. This is reasoning.

Not covered
-----------

The testbench does not check the clamps themselves, scan shift or the four-state behaviour of the engines while off
(the project checks below do), nor a loss of ``dec_pgood`` during a power-up or a drain. The stall count is compared
only for the codes listed under Iteration cycles and for the shuffled orders. While ``test_mode`` is 1 the bench
requires ``dec_pwr_req`` at 1 and ``cfg_phase`` alternating once ``rst_n`` has been released for 8 cycles, and the
power run uses the registers at every ``clk`` edge with ``scan_en`` at 0. The values of the engine's result pins while
``res_valid`` is 0 are checked by the engine's unit bench (see Mutants), which the engine's sign-off configuration runs
as an extra bench and the top's does not. The formal checks under Mutants are not run by ``make`` or CI.

Project checks
--------------

The following checks are the project's own scripts. Each runs from one make target in ``mk/checks.mk``, writes under
``CHECK_BUILD`` (``build/checks`` by default) and exits non-zero when it fails or cannot run, for example when a
netlist, database, Liberty file or tool is missing or a netlist line cannot be parsed. The inputs are make variables
whose defaults are the flow's latest netlists and databases.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - target
     - scripts and benches
     - what it checks
   * - ``check-clamps``, ``check-rails``
     - scripts/check_isolation.py, scripts/netlist.py, scripts/check_rails.tcl
     - On the top netlist (``ISOLATION_NETLIST``), every load of every engine output pin is a clamp gate, and every
       engine data input (``ld_*``, ``res_credit``, ``scan_en``, ``scan_in``) is driven by a gating gate, through buffers or inverters at
       most. A gate qualifies when its other inputs depend only on station clamp registers (``u_station_*clamp*``)
       and ``test_mode``, and its Liberty function gives 0 with the register at 1 and ``test_mode`` at 0, and passes
       the data with the register at 0 or ``test_mode`` at 1. The gated data of each engine's ``scan_en`` pin must be
       the port ``scan_en`` through buffers, not inverted, so that the pin is 0 whenever the port is; the false path
       to the engines' ``scan_in`` pins in ``func`` and ``sleep`` (sdc/ldpc_top.sdc) rests on this. It was seen to
       fail on a copy of the synthesized top in which that gate of ``u_engine_3`` took ``s_axis_tlast`` instead
       ("gated data is port s_axis_tlast, not the port scan_en"). Every pin that fails is listed. On the top database
       (``RAILS_TOP_DB``) every engine instance has its power pins on VDD_DEC and every other instance on VDD, and on
       the engine database (``RAILS_ENGINE_DB``) every instance is on VDD_DEC, with every ground pin on VSS. The
       global connections stored in each database are printed.
   * - ``check-final-clamps``, ``check-final-rails``, ``check-final-xsim``, ``check-final-xreset``
     - the scripts above, scripts/engine_proof.py, tests/xsim/xsim_tb.sv
     - The exit checks, on the final data that sign-off read (each level's ``layout/final.v`` and
       ``layout/final.odb`` of its sign-off run), run first by ``make signoff``. On the final netlist a buffer or
       inverter between an engine output and its clamp gate is itself a fault. The rail check also requires the
       database and the netlist to hold the same cells with the same masters. The power cycle runs the top's final
       netlist with the engines' RTL, and passes only when the engine's sign-off run proved its layout equal to that
       RTL (its ``rtl`` and ``equiv`` checks, on the same layout and sources by SHA-256). Inputs, results and the
       bad inputs each was seen to fail on are in runs/exit_checks.rst.
   * - ``check-kit-cells``
     - tests/xsim/kit_cells_tb.sv
     - The kit's Verilog of DFFASRHQNx1, DFFHQNx1, SDFHx1 and ICGx1 behaves in Icarus Verilog as its Liberty
       function says: asynchronous reset and set (SETN wins), data and scan data inverted at QN, and the clock gate's
       enable latched while the clock is low.
   * - ``check-xsim``
     - tests/xsim/xsim_tb.sv (``+test=power``), scripts/xsim_prepare.py
     - Four-state run of the top netlist (``XSIM_NETLIST``) with the engines' RTL in place of the hardened engine.
       The always-on flops start at 0 or 1 drawn from a seed (``XSIM_SEED``, 1 by default), not unknown (see
       below). While VDD_DEC is off, every engine output is forced unknown. From 16 cycles after reset the run requires that
       no top output and no output of any always-on flop of the netlist is unknown, in every cycle. Software then
       powers the engines up through POWER, loads the control words of both slots and decodes the first 8 codewords
       of the ``et`` set, one on each engine, which are compared beat by beat with the vectors. Last, the engines are
       powered down and the check continues for 200 cycles with their outputs unknown again. The run takes 2,397
       cycles and about 30 s in all, preparation and compilation included. A beat not taken in 2,000 cycles, an
       answer missing 5,000 cycles after the last input, 20 errors or 20,000 cycles end it with ``XSIM FAIL``.
   * - ``check-xreset``
     - tests/xsim/xsim_tb.sv (``+test=reset``)
     - On the RTL and on the top netlist, with the engines off, ``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, every ready, valid and response output of the AXI4-Lite port, ``cfg_phase`` and
       ``dec_pwr_req`` are never unknown from the fourth cycle after the release of both resets (8 cycles) on, and
       through ``s_axil_aresetn`` alone (8 cycles) and ``rst_n`` alone (4 cycles). During the first reset the same
       outputs are checked from its fourth cycle, except the two responses, which are ``cfg_clk`` registers and
       stay unknown until ``cfg_clk`` runs again after ``rst_n``.
   * - ``check-scan``, ``check-scan-levels``
     - scripts/scan_chains.py, tests/xsim/scan_tb.sv, scripts/write_netlist.tcl
     - Traces each chain from ``scan_in[k]`` to ``scan_out[k]`` through the SI pins of the scan flops, buffers,
       inverters, gates held open in shift and lockup latches of a stitched netlist (``SCAN_NETLIST``, or one written
       from ``SCAN_DB``). A gate is held open when its other inputs, followed back through gates to ``scan_en`` and
       ``test_mode`` at 1, pass the chain's bit whatever the flops and data inputs hold; this is how the chains cross
       the stations' clamps and gating. It fails when a scan flop is on no chain. In shift (``scan_en`` 1,
       ``test_mode`` 1 where the level has it) at 100 MHz it shifts a random pattern through every chain and requires
       each bit to leave ``scan_out`` exactly the chain's length later, inverted where the chain inverts (every SDFH
       stage inverts). A hardened block on a chain is given by the ``scan_summary.tsv`` of its own run
       (``SCAN_SEGMENTS``). The simulation takes the block as a module of the same name and the ports of its
       Liberty view (written to scan_blocks.v), whose chains are shift registers of the summary's lengths and
       inversions, clocked by its ``clk`` while its ``scan_en`` is 1, with every other output at 0. The check also
       fails when a chain of a block instance lies on no chain of the level, or on more than one. Where a chain's
       net feeds several cells, the chain goes on through the one whose cells, passed in shift, reach a scan input,
       a lockup latch, a block's chain or the chain's port, however many buffers stand between (hold repair strings
       over eight on some chains); the check fails when none or more than one does.
       ``check-scan-levels`` (part of ``signoff-scripts``) runs it on the engine's final netlist of sign-off and then
       on the top's, with the summary just written for the engine (ldpc_engine_SS.lib of the routed engine's views
       for the ports). On the signed-off engine the chains hold 726 flops (chain 0) and 727 (chains 1 to 7), all
       5,815 scan flops. On the routed top the chains pass chain k of the eight engines and then the top's own
       flops: on sign-off's final netlist of the 1fba2ed release run, 6,383 flops on chain 0, 6,391 on chains 1 to 6
       and 6,390 on chain 7, with all 4,599 scan flops of the top and all 64 engine chains (SCAN PASS); the 8 flops
       without scan are the reset and power-good synchronizers. Both levels took 2 min 20 s together.
       On that netlist the script of 1fba2ed stopped: the net after a flop of chain 2 fed a placement buffer into a
       functional register and a string of more than eight hold buffers to the next scan input, and its search of
       eight cells found neither. Two copies of that netlist fail the present script: one with that hold string
       cut ("none of which reaches a scan stage"), and one with an added buffer from the same net to the SI pin of
       an added scan flop ("not exactly one stage"). A copy of the top netlist in which the lockup latch after chain 2 of
       ``u_engine_2`` took its D from the chain before that engine failed: chain 2 traced at 5,626 flops and
       "u_engine_2 chain 2 is on 0 chains". A copy in which that latch's clock was tied to 1 failed in simulation
       with ``scan_out[2]`` unknown (``SCAN FAIL (64 errors)``). A summary with a wrong length is not found by the
       top's run, whose model and expected length both come from it; ``check-scan-levels`` writes the summary from
       the engine's netlist in the same run.

Four-state power cycle
~~~~~~~~~~~~~~~~~~~~~~

``check-xsim`` passes on a netlist without unknowns in about 30 s. It once took over 40 minutes, only on netlists
that failed. A profile of Icarus (perf on ``vvp``) put over 80% of the time in the bench's check of the always-on
flops: the compare-and-jump chain of ``flop_name``, a case over all 4,364 flops, and the copies of the wide
``flop_q`` vector behind each variable bit select. The check looked up the name of every unknown flop in every cycle,
even after it had stopped printing them, and with a stuck dispatch 1,633 flops were unknown. The stream source also
waited for ``s_axis_tready`` without a limit, so such a run went on to the 200,000-cycle time limit with the RTL of
eight engines clocked, at about 6 ms a cycle. The bench now searches the flops only while it prints reports and then
counts the cycles, gives up on a beat after 2,000 cycles and stops at 20,000 cycles. The engines' own RTL is not the
cause: with a clean netlist their decoding takes about 15 ms a cycle for eight engines.

The check was run on a copy of a synthesized top netlist that passes (in 29 s), with the clamp gate of ``eng_idle``
of ``u_engine_2`` tied open. It failed in 14 s: the unknown ``eng_idle`` reached the idle flags of the stations,
``regs`` and ``dispatch``, and STATUS never showed the engines off.

Gate-level four-state simulation is pessimistic where synthesis folds a synchronous reset into logic that also
feeds back the flop's own output. A flop whose next value in reset reduces to the complement of (Q or not Q) stays
unknown from the start, although the hardware resets it. On the top netlist synthesized from the present RTL this is
``u_dispatch.pointer[1]``: started from all unknown, it never cleared, the unknown spread to ``load_engine[1]`` and
``push_engine[1]`` of the dispatch and to the relays of the stations, and the run failed with 7,072 errors. This is a
weakness of four-state netlist simulation, not of the netlist.

``check-xsim`` therefore starts every always-on flop of the top, as real flops power up, at 0 or 1, drawn from a
seeded random generator (``XSIM_SEED``, 1 by default; seed 1 sets 2,207 of the 4,364 flops to 1), before reset acts.
The bench forces each flop's data net inside the kit cell, pulses the clock nets inside the top (``cfg_clk`` and the
clock gates' outputs) and the lockup latches' own clocks once, and releases the data just after the first rising edge
of ``clk``. The clock gates' latches are not set: they are open while ``clk`` is low and take their enable from the
flops. The engines' outputs are still forced unknown while VDD_DEC is off, and from 16 cycles after reset no top
output and no always-on flop may be unknown. ``check-xreset`` still starts from all unknown, as it must.

On that netlist (engine view ``ldpc_engine_SS.lib`` of the frozen engine) the check passes with seed 1 in 27 s,
preparation and compilation included, over 2,397 cycles. A copy with the clamp gate of ``eng_idle`` of ``u_engine_2``
tied open fails in 13 s with 5,005 errors: ``u_regs.engine_idle_q[2]``, ``u_regs.status_idle[2]`` and the idle flags
of the stations turn unknown in the first checked cycle, and STATUS never shows the engines off.

Checks after sign-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff-scripts`` runs the four checks below on what the sign-off runs of both levels leave under
``build/signoff/ldpc_engine`` and ``build/signoff/ldpc_top``: each level's ``layout/final.v`` and ``layout/final.odb``
and its ``parasitics/SS.spef`` and ``FF.spef``. Every check runs even when one before it fails, and the target fails
when any of them does. The timing checks run OpenSTA (``sta``), one session for each mode and corner, two at a time
(``CHECK_THREADS``). Every path and input is a make variable, listed at the head of the block in ``mk/checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - target
     - scripts
     - what it checks
   * - ``check-flat-timing``
     - scripts/flat_timing.py, scripts/flat_timing.tcl, scripts/sta_session.py
     - Setup and hold across the hierarchy in ``func``, ``sleep`` and ``shift`` at SS and FF, with the top's netlist
       linked to the engine's netlist in all eight copies, and the worst path into and out of each copy. Fails on any
       negative slack, and when the station registers at an engine's pins and the engine's own port registers of that
       copy spread over more than 30 ps in clock arrival.
   * - ``check-clock-tree``
     - scripts/clock_tree.py, scripts/clock_tree.tcl, scripts/sta_session.py
     - For each level, mode and corner: insertion delay at the register clock pins (least, greatest, mean) and its
       spread, the same at the memories' clock pins, and the worst slew over every pin of the clock network. Fails on
       any clock-network pin over a ``set_max_transition -clock_path`` limit that the SDC sets. The distance of the
       port registers from their mean arrival is sign-off's own item (clocks, port skew) and is not judged here; the
       script's ``--port-rule-pct`` option, which judged it, is no longer given by ``make``.
   * - ``check-utilization``
     - scripts/utilization.tcl, scripts/vt_share.tcl
     - Cells, taps and macros over the core of each level's final database, filler and decap cells aside, and the
       share of the rows that the standard cells take. The engine fails outside 50% to 56% (``UTILIZATION_ENGINE_PCT``,
       the plan's 53% within 3 points), and either level fails with SLVT over 35% of its cells. The top has no
       utilization target and only prints its figures.
   * - ``check-top-floorplan``
     - scripts/check_top_floorplan.tcl
     - The top's database (``TOP_FLOORPLAN_DB``, the placed top by default and the final one in
       ``signoff-scripts``) against its floorplan: eight engines in two columns of four, ``u_engine_0`` and
       ``u_engine_1`` at the north end, west at R0 and east at MY and fixed, channels between engine rows at most
       12 um, every engine signal pin on the abstract edge that faces the spine, rows and cells only in the spine and
       2 um clear of the engines, ``s_axis_*`` pins on the north edge and every other signal pin on the south edge
       within the spine on M5, the supply pins under the bumps with VDD_DEC over the engine columns only and VDD
       over the spine only, signals up to M7 and clocks on M4 to M7 (also in the wires of a routed database), VDD,
       VDD_DEC and VSS straps on both M8 and M9, and no unconnected supply pin.

The flat timing reads the SDC of the top once in each session, with the mode in ``SIGNOFF_MODE`` and the clocks
propagated, and the kit's SS or FF views with the memories' typical views, as sign-off does. In ``func`` and
``sleep`` it adds a false path through the engines' ``scan_in`` pins: the SDC's false path to those pins names the
engine's boundary, where no path ends in a flat netlist, and without it the first flat run counted the shift paths
into the engines' first scan flops at the full clock (-283 ps at SS). Two inputs are read
from altered copies. The clock gates' Liberty is read from a copy without the condition on the clock arc,
because OpenSTA passes no rising edge through an ICG whose enable is held by case analysis. The SPEF files, which
sign-off writes with ``|`` as the divider from a flat database, are read from copies with ``/`` as the divider and an
escaped ``/`` in each name, because the netlist keeps ``/`` as part of a flat name. A SPEF name that matches nothing
makes the check fail. The arrival of a register is taken midway between its early and late clock arrival, so that the
5% derates, which both sides share, do not count as skew. Station registers are those outside the engine in the
fan-in of an engine input or the fan-out of an engine output (the clock and scan pins aside), and port registers are
those inside it. A session set up in the same way on the engine alone gives an SS setup slack of +39.70 ps and
hold slack of +21.98 ps, where the engine's sign-off run gives +39.70 ps and +21.91 ps, and the clock tree check gives
the same mean insertion delay (294.9 ps) and register skew (59.9 ps) as that run.

Each check was run on the inputs at hand, with these results.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - target
     - inputs and result
     - bad input it was seen to fail on
   * - ``check-flat-timing``
     - The routed engine's sign-off outputs and a netlist written from the placed top (no clock tree, no scan, no
       SPEF for the top, so its nets have no wire delay). It fails, as it must before the top's tree exists: the
       top's clock port drives 1.3 pF directly, so station registers arrive at 3,729 ps and the engines' port
       registers at 4,525 to 4,536 ps at SS (807 ps apart, 232 ps at FF), with setup WNS -4,488 ps and hold WNS
       -2,061 ps in ``func`` at SS. Each session took about 6.5 minutes and 5 GB. A SPEF of the placed top written
       by ``estimate_parasitics -placement`` was read as well, in ``func`` at SS: every name matched, and 568 drivers
       were left without parasitics, against 21,512 without it.
     - The placed top above, which fails on slack and on the 30 ps rule. An engine parasitics folder without
       ``SS.spef``, and the placed engine's netlist with the routed engine's SPEF, whose names do not match: both
       stop the check as unable to run.
   * - ``check-clock-tree``
     - The routed engine passes: 5,815 registers at 267.8 to 327.7 ps (mean 294.9 ps) at SS and 148.5 to 191.4 ps
       at FF, the 17 memories at 271.9 to 317.6 ps at SS, worst clock-network slew 120.5 ps at the root buffer's
       input at SS. Neither SDC sets a clock-path slew limit. The placed top fails in ``shift`` at SS, where the
       ``cfg_clk`` registers, clocked through the bypass mux, lie 849 ps from the mean of the port registers against
       500 ps.
     - tests/cases/clock_slew_limit.sdc, the engine's SDC with a clock-path limit of 60 ps: 28 pins over at SS and
       17 at FF.
   * - ``check-utilization``
     - The routed engine: 50.19% (57,741 cells, 17 macros, 23,100 um2 of core), SLVT 0 of 55,811 cells. The placed
       top: 76.7% of the core with the engines, 10.3% of the spine's rows, SLVT 0 of 21,916 cells.
     - The placed engine (3_place.odb, before the tree and hold repair), at 47.16%. A missing database, on which
       both scripts stop.
   * - ``check-top-floorplan``
     - The placed top passes every item: channels 10.00 to 10.29 um, spine 41.01 um, 147 pins on the north edge and
       213 on the south edge, 120 VDD_DEC and 24 VDD supply pins. The margins beside the engines (12.04 um west and
       east, 6.48 and 6.77 um at the ends) are printed, not judged.
     - The top's floorplan database (2_1_floorplan.odb), which has no pins placed, no M8 and M9 straps, no bumps
       and no supply connections, and fails on those four items.

Paths at the top's pins count in the flat slack, but their budgets are taken from the mean clock arrival over every
register of the session, which flat includes the engines' registers, so their slack is not sign-off's, which judges
the port budgets. The flat timing does not apply the engine's own constraints, and covers neither signal integrity
nor the typical corner. The clock tree check
takes the insertion delay of the rising edge only and does not look at pulse width or duty cycle. The floorplan check
does not check the bump pitch, scan chains (``check-scan`` does) or congestion, and the utilization check sets no
limit on the top.
