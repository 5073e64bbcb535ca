Ataraxy-LDPC interface
======================

``ldpc_top`` takes codewords on an AXI4-Stream input and returns the decoded information bits on an AXI4-Stream
output, both on ``clk``. Software sets it up through an AXI4-Lite slave on ``cfg_clk``, which is ``clk`` divided by
two inside the block. Two pins connect it to the board's regulator for VDD_DEC. The streams follow the AMBA 4
AXI4-Stream Protocol Specification (ARM IHI 0051A), 2.2, and the configuration port follows the AMBA AXI and ACE
Protocol Specification (ARM IHI 0022E), Part B. The decoding function, the codes and the error handling are given in
the specification.

Top ports
---------

==================  ====  =====  ===========  ===================================================================
port                dir   width  clock        function
==================  ====  =====  ===========  ===================================================================
``clk``             in    1                   core clock, 1.125 GHz, 100 MHz in scan shift
``rst_n``           in    1      async        reset of the whole block, active low
``test_mode``       in    1      static       1 in scan test
``scan_en``         in    1      ``clk``      scan shift enable
``scan_in``         in    8      ``clk``      scan chains, stitched by the flow
``scan_out``        out   8      ``clk``      scan chains, through the engines in the RTL
``s_axis_tdata``    in    128    ``clk``      LLRs, packed densely
``s_axis_tuser``    in    16     ``clk``      codeword fields, read on the first beat
``s_axis_tlast``    in    1      ``clk``
``s_axis_tvalid``   in    1      ``clk``
``s_axis_tready``   out   1      ``clk``      registered, 0 from the moment ``rst_n`` asserts
``m_axis_tdata``    out   64     ``clk``      information bits
``m_axis_tuser``    out   16     ``clk``      answer fields, the same on every beat of a packet
``m_axis_tlast``    out   1      ``clk``
``m_axis_tvalid``   out   1      ``clk``      0 from the moment ``rst_n`` asserts
``m_axis_tready``   in    1      ``clk``
``s_axil_aresetn``  in    1      async        reset of the ``cfg_clk`` domain alone, active low
``s_axil_awaddr``   in    12     ``cfg_clk``  byte address, bits 1:0 at 0
``s_axil_awvalid``  in    1      ``cfg_clk``
``s_axil_awready``  out   1      ``cfg_clk``  0 while the ``cfg_clk`` domain is in reset, like every ready and valid
                                              output of this port
``s_axil_wdata``    in    32     ``cfg_clk``
``s_axil_wstrb``    in    4      ``cfg_clk``
``s_axil_wvalid``   in    1      ``cfg_clk``
``s_axil_wready``   out   1      ``cfg_clk``
``s_axil_bresp``    out   2      ``cfg_clk``  00 OKAY, 10 SLVERR
``s_axil_bvalid``   out   1      ``cfg_clk``
``s_axil_bready``   in    1      ``cfg_clk``
``s_axil_araddr``   in    12     ``cfg_clk``  byte address, bits 1:0 at 0
``s_axil_arvalid``  in    1      ``cfg_clk``
``s_axil_arready``  out   1      ``cfg_clk``
``s_axil_rdata``    out   32     ``cfg_clk``
``s_axil_rresp``    out   2      ``cfg_clk``  00 OKAY, 10 SLVERR
``s_axil_rvalid``   out   1      ``cfg_clk``
``s_axil_rready``   in    1      ``cfg_clk``
``cfg_phase``       out   1      ``clk``      register, 1 in each ``clk`` cycle that ends on a rising edge of
                                              ``cfg_clk``, except the first such edge after ``rst_n``
``dec_pwr_req``     out   1      ``clk``      request for VDD_DEC, a register ORed with ``test_mode``
``dec_pgood``       in    1      async        supply-good of VDD_DEC, through a two-stage synchronizer
==================  ====  =====  ===========  ===================================================================

The supplies are VDD (always on), VDD_DEC (engines) and VSS, all at 0.7 V.

LLR input
---------

A codeword is one AXI4-Stream packet. TUSER is taken from the first beat and ignored on the others.

=======  ===============  ==================================================================
bits     field            values
=======  ===============  ==================================================================
1:0      length           0: 648 bits (Z 27), 1: 1296 (Z 54), 2: 1944 (Z 81), 3: reserved
3:2      rate             0: 1/2, 1: 2/3, 2: 3/4, 3: 5/6
7:4      iteration limit  1 to 15, or 0 for the ITER_LIMIT register
15:8     tag              returned with the answer
=======  ===============  ==================================================================

LLR i (i = 0 to n - 1) is at bits 5i + 4 to 5i of the packet's bit stream, and stream bit j is ``s_axis_tdata[j mod
128]`` of beat j div 128. Each LLR is 5-bit two's complement. The bits above the last LLR in the last beat are ignored.

======  ========================
n       beats, ceil(5n / 128)
======  ========================
648     26
1296    51
1944    76
======  ========================

``s_axis_tready`` comes from a register; the beats go into capture registers and then a queue of three beats. Beats of a codeword whose dispatch has
started are taken as the load proceeds, at up to one beat a cycle. A codeword's dispatch starts only when the conditions
of the specification (Codeword flow) hold. The first beat of a codeword is taken only while an engine is free, because
the registered TREADY cannot see whether that beat belongs to an error codeword, so error codewords also wait for an
idle engine. Up to four beats of a codeword can enter the block before its dispatch starts, and the codeword then
waits at the input. A codeword that has not started is matched against the slots only in the cycle before its dispatch
starts, and its first beat waits at least one cycle at the head of the queue. The
handling of an early or late TLAST and of error codewords is given in the specification (Error handling).

Result output
-------------

Answers leave in the order in which their codewords arrived. An answer is one packet.

=======  ===============  ==================================================================
bits     field            values
=======  ===============  ==================================================================
7:0      tag              the codeword's tag
8        parity_ok        1 when the delivered hard decisions satisfy every check
12:9     iterations       iterations used, 1 to 15, or 0 in an error answer
13       error            1 for an error answer, a TLAST out of place or a loss of supply
15:14                     0
=======  ===============  ==================================================================

In an answer with error 1 because of an early or late TLAST, parity_ok and iterations are those of the decoding.
``m_axis_tuser`` is the same on every beat of a packet, except in a packet cut by a loss of ``dec_pgood``. Its remaining
beats carry error 1 and ``m_axis_tdata`` 0, with the other fields as before, and the packet keeps its full length and
its TLAST.

Information bit i (i = 0 to K x Z - 1, codeword bits in order) is ``m_axis_tdata[i mod 64]`` of beat i div 64. The
unused high bits of the last beat are 0, and TLAST is set on the last beat. An error answer is one beat with tdata 0
and TLAST 1.

=====  =====  =====  =====  =====
n      1/2    2/3    3/4    5/6
=====  =====  =====  =====  =====
648    6      7      8      9
1296   11     14     16     17
1944   16     21     23     26
=====  =====  =====  =====  =====

The table gives the beats of an answer, ceil(K x Z / 64), for each length and rate. The output can be held by
``m_axis_tready`` for any time without loss. While it is held, the engines keep their results, new codewords wait at the
input once every engine is busy, and a power-down waits until every result has left the engines for ``gather``. DRAINED,
which a control-word write needs, also waits until the last answer has left the output.

Configuration port
------------------

``cfg_clk`` is internal, so a master runs on ``clk`` and uses ``cfg_phase``. It launches its inputs and samples the
outputs only at ``clk`` rising edges that end a cycle in which ``cfg_phase`` is 1. Those are the ``cfg_clk`` rising
edges, and the 889 ps budgets of this port hold only for them. A master that uses ``cfg_phase`` as the enable of its
own registers meets the rule.

The slave holds at most one write and one read outstanding. The write and read channels are independent, and the write
address and write data may come in either order. A write is performed at the ``cfg_clk`` edge at which the later of its
address and data handshakes completes, and ``s_axil_bvalid`` rises in the next cycle. A read returns the value that the
register held at the edge of its address handshake, and ``s_axil_rvalid`` rises in the next cycle. The ready outputs
rise when the slave can take a new address or data, and a master must not depend on their timing. Every field of a
read-write register lies in byte 0, and a register write takes effect only when ``s_axil_wstrb[0]`` is 1. A register
write with ``s_axil_wstrb[0]`` at 0 changes nothing and is answered OKAY. A control-word window write is performed
whatever its strobes, and its unstrobed bytes, byte 0 included, are written as 0. A transaction in progress when the
``cfg_clk`` domain enters reset is dropped without a response.

While ``test_mode`` is 1, ``cfg_clk`` is ``clk`` itself, so every ``clk`` rising edge is a ``cfg_clk`` edge and a
master launches and samples at every edge. ``cfg_phase`` does not mark these edges. It comes from the divider, which
keeps running in test mode, so it goes on alternating as in the functional modes. During scan shift its register is
in a scan chain like every other flop, and ``cfg_phase`` then carries chain data.

Registers
---------

=======  ===========  =====  =========================================================
address  name         type   reset
=======  ===========  =====  =========================================================
0x000    CTRL         RW     ENABLE 0, ET_ENABLE 1
0x004    STATUS       RO
0x008    POWER        RW     0
0x00C    OFFSET       RW     1
0x010    ITER_LIMIT   RW     8
0x014    CW_COUNT     RO     0, by ``rst_n`` only, cleared by a write (release 1.2)
0x018    FAIL_COUNT   RO     0, by ``rst_n`` only, cleared by a write (release 1.2)
0x020    SLOT0        RW     0
0x024    SLOT1        RW     0
0x400    CW window    WO     256 words, to 0x7FC
=======  ===========  =====  =========================================================

Bits not named below read 0 and are ignored on a write. Any address not in the table, and any address whose bits 1:0 are
not 0, reads 0 with SLVERR and ignores a write with SLVERR. A write to STATUS is ignored with OKAY, and a read of the
control-word window returns 0 with OKAY. A write to CW_COUNT or FAIL_COUNT clears both counters whatever its data, is
answered OKAY, and, like every register write, takes effect only when ``s_axil_wstrb[0]`` is 1.

==============  =====  ===========  =========================================================================
register        bits   field        function
==============  =====  ===========  =========================================================================
CTRL            0      ENABLE       1 lets codewords start. Cleared by a power-down and by a loss of
                                    supply.
CTRL            1      ET_ENABLE    early termination, sampled when a codeword's dispatch starts
STATUS          0      PWR_ON       1 while ``pwr_seq`` is in ON (engines powered, reset released, unclamped)
STATUS          1      DRAINED      ENABLE is 0, PWR_ON is 1, dispatch has been stopped for 16 ``clk``
                                    cycles, every engine is idle, no load is in progress and no answer is
                                    pending in ``gather``
STATUS          2      PGOOD        ``dec_pgood`` after its synchronizer
STATUS          3      PGOOD_LOST   set by a loss of supply (``pwr_seq`` LOST), sticky, cleared by a write
                                    of POWER with bit 0 at 1 and by ``s_axil_aresetn``
STATUS          4      PWR_BUSY     0 only while ``pwr_seq`` rests in OFF with POWER_REQ at 0 or in ON with
                                    POWER_REQ at 1
STATUS          15:8   ENGINE_IDLE  bit 8 + e is the idle output of engine e after its clamp, as seen at
                                    the south end of the spine, so 0 while clamped
POWER           0      POWER_REQ    1 requests the engines on. Cleared by a loss of supply.
OFFSET          3:0    OFFSET       offset of the min-sum update, sampled when a codeword's dispatch starts
ITER_LIMIT      3:0    ITER_LIMIT   iteration limit for a TUSER limit of 0, sampled in the cycle before a
                                    codeword's dispatch starts. With both at 0 the codeword is an error codeword.
CW_COUNT        31:0   COUNT        answers delivered, modulo 2^32: one for each ``clk`` edge at which
                                    ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast`` are all 1
FAIL_COUNT      31:0   COUNT        those answers whose ``m_axis_tuser`` at that edge has parity_ok 0 or
                                    error 1, modulo 2^32
SLOT0, SLOT1    0      VALID        the slot holds a code. Cleared by a power-down and by a loss of
                                    supply.
SLOT0, SLOT1    2:1    LENGTH       the slot's length code, as in TUSER
SLOT0, SLOT1    4:3    RATE         the slot's rate code, as in TUSER
CW window       31:0   word         word k = (address - 0x400) / 4 is control-memory word k of every engine
==============  =====  ===========  =========================================================================

A write of POWER with bit 0 at 0 while POWER_REQ is 1 clears ENABLE and both VALID bits at the same edge, and
starts the power-down. A write of POWER with bit 0 at 1 clears PGOOD_LOST. A loss of supply wins over a software
write in the same ``cfg_clk`` cycle. The states of ``pwr_seq`` and the loss of supply are given in the specification
(Power sequence).

A control-word window write is broadcast to the control memory of all eight engines only when DRAINED is 1 at the
edge that performs it. Otherwise it is dropped and answered with SLVERR, which covers a decoder that is enabled,
engines that are off or powering up or down, a busy engine and a load in progress. The control-word format and the
slot layout are given in the specification (Control words and code slots).

Statistics counters
~~~~~~~~~~~~~~~~~~~

CW_COUNT and FAIL_COUNT are registers of the ``clk`` domain in the always-on top (unit ``stats``), added in release 1.2.
Each counts the answers whose last beat is accepted and wraps from 2^32 - 1 to 0, so software takes differences. A
read reaches them without a synchronizer, because ``cfg_clk`` is derived from ``clk``. The read data register of the
``cfg_clk`` domain samples the selected counter at the edge of the address handshake, as for every other register.

A read whose address handshake completes at a ``cfg_clk`` edge shows every answer whose last beat was accepted at
least two ``clk`` edges earlier, and none accepted at the edge before or later. A last beat held by ``m_axis_tready``
at 0 is counted once, at the edge that accepts it.

A clear performed at ``cfg_clk`` edge W drops every answer accepted before W and keeps every answer accepted at W or
later, so an answer accepted at the clearing edge itself is counted once after the clear, and one accepted at the edge
before W is shown by no read. A read with its address handshake at W returns the counts from before the clear, and a
read at any later edge returns the counts after it.

``rst_n`` clears both counters. While it is asserted the AXI4-Lite port is in reset too and accepts no read, and no
answer can be delivered before software has powered the engines up again, so the first read after ``rst_n`` returns 0.
``s_axil_aresetn`` alone leaves the counters alone. They go on counting the answers that are still delivered, no read
is accepted while it is asserted, and the first read after it returns every answer delivered since the last clear. A
clear whose write was performed before ``s_axil_aresetn`` asserted takes effect even when its response is dropped.

The counters are on VDD, so they keep their values through a power-down and a loss of supply. An answer cut by a loss
of supply keeps its length and its TLAST, and its remaining beats, the last one included, carry error 1, so it is
counted once in both counters. An answer whose last beat leaves as decoded after a loss of supply, by the rule given
in the specification (Power sequence), is not cut. A beat of it held by ``m_axis_tready`` keeps its TUSER, and the
answer is counted by its own fields.
The two counters are read by two transactions, and their values can differ by the answers delivered between the two
address handshakes. The share of failures over an interval is the ratio of the two counters' differences, and is exact
only to within the answers delivered between the reads.

Software brings the decoder up as follows.

#. Write POWER with 1 and poll STATUS until it shows PWR_ON and DRAINED.
#. Write the control words of each code through the window.
#. Write SLOT0 and SLOT1.
#. Write CTRL with ENABLE at 1.

To change a code, software clears ENABLE, polls STATUS until DRAINED is 1, writes the words and the slot, and sets
ENABLE again. DRAINED rises no earlier than 16 ``clk`` cycles after ENABLE falls, so a window write made without
polling gets SLVERR.
The block does not check that a valid slot's words were loaded.

Power pins
----------

``dec_pwr_req`` at 1 asks the regulator for VDD_DEC, and ``dec_pgood`` at 1 reports that VDD_DEC is within its range.
``dec_pwr_req`` rises only on the step from OFF to UP_WAIT, after the synchronized ``dec_pgood`` has been seen 0 since
``dec_pwr_req`` last fell. It falls at the end of a drain or of a withdrawn power-up, at once on a loss of supply, and
at the second ``clk`` edge after ``rst_n`` asserts. After it falls it stays 0, and the clamps stay on, until the
synchronized ``dec_pgood`` has been seen 0. A ``dec_pgood`` level must last at least 3 ``clk`` cycles to be seen by the
two-stage synchronizer. While ``test_mode`` is 1, ``dec_pwr_req`` is 1.

On a power-up ``pwr_seq`` enters ON at the 50th ``clk`` edge after the first synchronizer stage takes ``dec_pgood``
at 1. PWR_ON then passes a ``clk`` register and a ``cfg_clk`` register, so a read shows it from no earlier than the
53rd and no later than the 55th edge, by the phase of ``cfg_clk``.

Test mode
---------

``test_mode`` is 1 only in scan test, where ``scan_en`` is 1 to shift and 0 to capture. It must change only while
``rst_n`` is asserted, because it selects ``cfg_clk`` in a mux without glitch protection. While it is 1, ``cfg_clk``
is ``clk``, ``dec_pwr_req`` is 1, and the station clamps and input gating are held open whatever the clamp registers
hold. The engine clocks and resets still come from ``pwr_seq``: an engine clock runs while the sequencer enables it or
while ``scan_en`` is 1, and the engine reset follows the sequencer.

``test_mode`` at 1 with ``scan_en`` at 0 is the capture cycle of a scan test, not a functional mode. Every flop loads
its functional input, and the registers can be written and read at every ``clk`` edge. The rest of the block runs as in
``func`` with ``cfg_clk`` equal to ``clk``. Because the clamps are open, the outputs of engines that ``pwr_seq`` holds
in reset with their clocks stopped reach the top unclamped, so ENGINE_IDLE, the dispatch of codewords and the result
stream can see arbitrary values. It is meant for the scan clock of 100 MHz, and no timing mode covers it: ``func``
times the functional paths with ``cfg_clk`` from the divider, at half the rate of ``clk``, and ``shift`` times only the
shift paths with ``cfg_clk`` through the bypass.

Engine ports
------------

Each engine port except ``scan_en`` is registered inside the engine next to its pin. Inputs enter a flop first and
outputs come straight from a flop, and the latencies below are at the engine pins. ``scan_en`` drives the test
enables of the engine's clock gates without a register, because that register would sit in the chains it shifts.

=================  ====  =====  ========================================================================================
port               dir   width  function
=================  ====  =====  ========================================================================================
``clk``            in    1      engine clock, gated in the top
``rst_n``          in    1      synchronous reset, active low, registered at the pin
``ld_sel``         in    1      a load-bus beat for this engine in this cycle
``ld_kind``        in    2      0 header, 1 LLR beat, 2 control word, 3 ignored
``ld_addr``        in    8      LLR beat: bits 4:0 column and 6:5 sub-block u (lanes 27u to 27u + 26). Control word:
                                word address.
``ld_data``        in    135    LLR beat: LLR j at bits 5j + 4 to 5j (j = 0 to 26). Control word: bits 31:0. Header:
                                below.
``res_credit``     in    1      each cycle at 1 grants exactly one result beat
``res_valid``      out   1      a result beat
``res_data``       out   81     hard decisions of lanes 0 to Z - 1 of one information column (bit j is codeword bit
                                column x Z + j), and 0 from bit Z up
``res_last``       out   1      on the beat of column K - 1
``res_parity_ok``  out   1      parity result, valid with every beat
``res_iters``      out   4      iterations used, valid with every beat
``eng_idle``       out   1      1 when out of reset and holding no job. 0 from at most 2 cycles after a header reaches
                                the pins until after the last result beat has left.
``scan_en``        in    1      scan shift enable, not registered
``scan_in``        in    8      scan chains, stitched by the flow, unused in the RTL
``scan_out``       out   8      scan chains, 0 in the RTL
=================  ====  =====  ========================================================================================

=======  ===================  =====================================
bits     header field         values
=======  ===================  =====================================
0        slot                 0 or 1
2:1      Z select             0: Z 27, 1: Z 54, 2: Z 81
4:3      rate code            0 to 3
8:5      iteration limit      1 to 15
12:9     offset               0 to 15
13       early termination    1 enabled
134:14                        0
=======  ===================  =====================================

A load is one header and then 24 x Z / 27 LLR beats (24, 48 or 72), column 0 sub-block 0 first, then column 0
sub-block 1 and so on, one a cycle or with gaps. The engine starts decoding after the last LLR beat. Control-word
beats are taken only while the engine is idle, and the top sends them to all eight engines at once and only while
drained. The engine never refuses a beat and can take one every cycle.

After decoding, the engine sends K result beats, column 0 first, one for each credit. Credits that arrive before the
result is ready are kept in a counter of 5 bits, which holds the largest K of 20. The top grants exactly K credits
for each codeword in all, so no credit is left over for the next. Because one credit is one beat, the beat count
does not depend on the register stages between ``gather`` and the engine. ``gather``'s result buffer holds 16 beats,
and the beats in it plus its credits outstanding never exceed 16, so it never has to refuse a beat. The credit round
trip of row 0, the farthest from ``gather``, is 15 cycles.

While ``res_valid`` is 0, ``res_last`` is 0 and ``res_data`` holds the hard decisions of the last beat sent, or 0
after reset. ``res_parity_ok`` and ``res_iters`` follow the engine's current codeword. They keep their values until the
third cycle after its header is at the pins, read 0 from then until decoding ends, and from then on carry the result
that its beats will carry, until the next header. A codeword that ends with a parity pass shows its iteration count
before its parity result. Each station masks all three with ``res_valid`` before the result bus, so the top never uses
them while ``res_valid`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - control-word write while the decoder is enabled, within 16 ``clk`` cycles of the stop of dispatch, while an
       engine is busy, a load is in progress or an answer is pending, or while the engines are not on
     - SLVERR, and no engine's control memory changes
   * - control-word write while drained, with a codeword waiting at the input
     - written, and the codeword keeps waiting until ENABLE is set
   * - two writes to one control word
     - the later write wins
   * - control-word write followed at once by a write of CTRL with ENABLE at 1
     - the word reaches every engine before the first codeword is dispatched
   * - write of CTRL, SLOT0, SLOT1, OFFSET or ITER_LIMIT against the start of a dispatch
     - A codeword whose dispatch starts at or before the ``cfg_clk`` edge that performs the write uses the old
       value, and one that starts six or more ``clk`` cycles after that edge uses the new value, because the values
       reach the north end of the spine through four stations. Between the two the order is free. A codeword
       already dispatched keeps its values to the end.
   * - first beat of a codeword against a write that clears ENABLE (CTRL, or POWER with bit 0 at 0 while POWER_REQ is
       1), or a write of CTRL that sets it
     - The beat can be taken up to the 7th ``clk`` edge after the ``cfg_clk`` edge that performs the write, and it is
       refused from the 8th on. ENABLE passes seven registers to ``s_axis_tready``: its ``clk`` copy in the registers,
       the four stations, the start condition in ``dispatch`` and the TREADY register of ``llr_in``. A write that sets
       ENABLE passes the same seven registers, so a first beat can be taken from the 8th ``clk`` edge after the
       ``cfg_clk`` edge that performs it.
   * - first beat of a codeword against ``s_axil_aresetn``
     - ENABLE reads 0 from the first ``cfg_clk`` edge that takes ``s_axil_aresetn`` low. The reset synchronizer
       asserts at once, so this is the 1st or 2nd ``clk`` edge after the fall. The seven registers of the row above
       follow, and the beat can be taken up to the 7th ``clk`` edge after that ``cfg_clk`` edge and is refused from
       the 8th on, which is the 9th or 10th ``clk`` edge after the fall.
   * - first beat of a codeword against a loss of ``dec_pgood`` while PWR_ON is 1
     - Counted from the ``clk`` edge at which the first synchronizer stage takes ``dec_pgood`` low, the beat can be
       taken up to the 8th edge and is refused from the 9th on. The loss then passes eight registers to
       ``s_axis_tready``: the second synchronizer stage, the state register of ``pwr_seq``, the four stations, the
       start condition in ``dispatch`` and the TREADY register. When the first edge after the fall takes it, the beat
       is refused from the 10th ``clk`` edge after the fall.
   * - a codeword waiting at the input while a code is changed
     - matched against the slots in force when its dispatch starts, after ENABLE is set again
   * - two engines finishing in the same cycle, or a later codeword finishing first
     - answers in input order, and the later engine holds its result until its turn
   * - write of POWER with 0 during traffic
     - ENABLE and both VALID bits clear at the write. A load in progress completes, every dispatched codeword is
       decoded and answered normally, codewords not started wait, and the engines then power down.
   * - write of POWER with 1 during a drain
     - the power-down completes, and a power-up follows
   * - write of POWER with 0 during a power-up
     - the sequencer clamps, resets and powers down without waiting
   * - loss of ``dec_pgood`` in UP_RESET, UP_SETTLE, UP_OPEN, ON or DRAIN
     - LOST, with the answers given in the specification (Power sequence)
   * - loss of ``dec_pgood`` in OFF, UP_WAIT, DOWN_CLAMP, DOWN_RESET or DOWN_STOP
     - not a loss of supply, because the engines are clamped. The sequencer goes on, and in UP_WAIT it waits for
       ``dec_pgood`` at 1.
   * - a software write and a loss of supply in the same ``cfg_clk`` cycle
     - the loss wins. ENABLE, POWER_REQ and both VALID bits are 0 and PGOOD_LOST is 1 after that edge.
   * - a read whose address handshake is at the edge that performs a write to the same register
     - both are served, and the read returns the value before the write
   * - write address and write data in different cycles
     - the write is performed when the later one is taken
   * - ``rst_n`` during a transfer on any port
     - the transfer is lost. No handshake completes from the first cycle of the reset.
   * - ``s_axil_aresetn`` during an AXI4-Lite transaction
     - dropped without a response. A control-word beat already on the load bus completes, and its content is unused
       because both slots are invalid.
   * - ``s_axil_aresetn`` during traffic
     - dispatched codewords are answered normally, others wait, and the engines drain and power down
   * - ``s_axil_aresetn`` or ``rst_n`` in any cycle of a transfer between ``clk`` and ``cfg_clk``
     - no port completes a transfer during the reset, and the ``cfg_clk`` domain leaves reset only after the ``clk``
       domain's 8-cycle hold when ``rst_n`` was asserted
   * - result credits before the result is ready
     - kept and used for the first beats
   * - ``m_axis_tready`` held at 0
     - no loss, and the input stalls once every engine is busy or the order queue is full
