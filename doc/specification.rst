Ataraxy-LDPC specification
==========================

Ataraxy-LDPC is the LDPC decoder array of a Wi-Fi 7 baseband modem. It decodes the LDPC codes of IEEE Std 802.11-2020,
19.3.11.7 and Annex F, with 24 block columns, a lifting size Z of 27, 54 or 81 and the rates 1/2, 2/3, 3/4 and 5/6.
Codewords arrive as 5-bit LLRs on a 128-bit AXI4-Stream input, and the information bits leave with a tag and a parity
result on a 64-bit AXI4-Stream output. Software configures the block through a 32-bit AXI4-Lite port.

The design is built in ASAP7 at 1.125 GHz (period 0.8888 ns) on two levels. The engine ``ldpc_engine`` is hardened once
and placed eight times, as ``u_engine_0`` to ``u_engine_7``, on the switched rail VDD_DEC. The top ``ldpc_top`` holds
the shared logic on the always-on rail VDD. Both rails are 0.7 V and share VSS. The planned size is 26,000 cells for
each engine and 15,000 for the top, 223,000 in all, with 136 SRAM macros (17 in each engine and none in the top). The
synthesized engine has about 49,900 logic cells, 1.9 times the estimate (81 lanes of about 465 cells, the rotator about
7,900 and the sequencer about 2,850), and its outline is sized from its placed area (see Floorplan).

The ports, the registers and the formats seen at them are specified in the interface specification. This document
gives the function behind them, the sizes and margins of the design, its clocks, resets and power sequence.

Codes
-----

A code is selected by a length code and a rate code, which a codeword carries in its TUSER. Its base matrix has 24
block columns, and the information columns come first.

===========  ========  ========  =========  ======  ======  ==========================
length code  Z         n (bits)  rate code  rate    layers  information columns K
===========  ========  ========  =========  ======  ======  ==========================
0            27        648       0          1/2     12      12
1            54        1296      1          2/3     8       16
2            81        1944      2          3/4     6       18
3            reserved            3          5/6     4       20
===========  ========  ========  =========  ======  ======  ==========================

All twelve pairs of length and rate are codes. A codeword carries K x Z information bits, which are codeword bits 0 to
K x Z - 1. The reference model numbers the twelve codes as length code x 4 + rate code.

No copy of the standard was at hand when the base matrices were typed. They were compared between independent public
transcriptions of Tables F-1 to F-3, and one entry (1296 bits, rate 2/3, block row 3, column 10, shift 22) rests on
that comparison alone. It remains an open risk until it is checked against the standard. No test can find a wrong
entry, because the reference model, its control words and the test vectors all take the matrix from the same table,
and the engine decodes whatever words it is given. Every run would pass, while codewords of that code from another
encoder would fail to decode. The engines hold no matrix, so a correction changes only the model's table and the
control words that software loads for that code.

Decoding
--------

Each engine runs a layered offset min-sum decoder with 81 lanes. Lane i holds the messages of row i of each Z x Z
block, and lanes Z to 80 are unused for Z below 81. An unused lane reads and writes zero and takes no part in the
parity check or the decision flags.

Layers are processed in base-matrix row order 0 to L - 1, and one iteration is all L layers. Each layer is processed
in two passes over its d nonzero blocks, because the APP memory has one read port. The blocks of a layer are taken in
the order of its control words, and block position b (0 to d - 1) refers to that order.

Arithmetic
~~~~~~~~~~

The following is bit exact, and the reference model and the RTL must agree bit for bit.

* The input LLR is 5-bit two's complement (-16 to 15). A positive value means that bit 0 is more likely.
* The hard decision of a value v is 1 when v < 0 and 0 otherwise. The sign of v is the same test.
* The APP value is 7-bit two's complement and is loaded as the sign-extended LLR. sat7(x) clamps x to the range
  -63 to +63, so -64 is never produced.
* A check-to-variable (C2V) message is a sign and a 4-bit magnitude. It is stored in 5 bits (bit 4 the sign, 1 for
  negative, and bits 3:0 the magnitude), and its value is -magnitude when the sign is 1. In the first iteration
  each old C2V message reads as 0, because the memory is not cleared between codewords.
* The offset is the 4-bit unsigned value of the OFFSET register, sampled when the codeword is dispatched.

For each lane i of each block b, the variable-to-check message is V2C = sat7(APP_rot - C2V_old), where APP_rot is
lane i of the block's rotated APP column.

The minimum pass reads all blocks of the layer and keeps, for each lane, the following state.

* m = \|V2C\| (0 to 63).
* min1 is the smallest m, and idx is the first block position at which m equals min1.
* min2 is the smallest m among the other blocks (63 when d is 1, which no code of the standard has).
* sprod is the XOR of the signs of the V2C messages.

The update pass reads the same words again and, for each lane of each block b, forms the new messages.

* The magnitude is min2 when b equals idx and min1 otherwise. It is reduced by the offset with a floor of 0 and then
  limited to 15.
* The sign is sprod XOR (V2C_b < 0). A zero magnitude keeps the sign bit as computed.
* C2V_new is that sign and magnitude, and APP_new = sat7(V2C_b + value(C2V_new)).

The lanes compare the magnitudes after the offset and the limit to 15 have been applied, and keep those 4-bit values
as min1 and min2. The reduction keeps the order of magnitudes, so the messages are the same as under the rules above.

Early termination and parity result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the minimum pass of layer l, syndrome_l[i] is the XOR over the layer's blocks of the hard decision of APP_rot in
lane i. The layer is satisfied when syndrome_l is zero in lanes 0 to Z - 1. In the update pass the flag ``changed``
is set when, in any lane below Z of any block, the sign of APP_new differs from the sign of APP_rot as read. An
iteration is clean when every layer was satisfied and nothing changed in it.

After iteration t (t = 1, 2 and so on) the engine decides as follows.

#. When early termination is enabled and the iteration was clean, decoding stops with parity_ok = 1 and
   iterations = t.
#. Otherwise, when t equals the iteration limit, decoding stops with iterations = limit. The parity result is 1 for
   a clean iteration, and 0 when nothing changed but some layer was not satisfied. When something changed, one parity
   pass reads every block once more without an update, and parity_ok is 1 exactly when every layer's syndrome is
   zero on the final decisions.
#. Otherwise the next iteration starts.

A clean iteration computes all syndromes on decisions that did not change afterwards. parity_ok therefore always
equals "the delivered hard decisions satisfy all checks", which the reference model checks on each codeword.

With early termination enabled, the next iteration starts while the decision on the last one is pending. When
decoding stops, every block in flight is cancelled before its write and its rotation are committed, so the
cancelled reads change nothing. An iteration therefore takes the same number of cycles with early termination on or
off: exactly 2B + S + E, where B is the code's number of nonzero blocks, S its stall cycles per iteration under the
interlock rule and E its number of layers of a single block, which no code of the standard has.

The iteration limit of a codeword is its TUSER limit, or the ITER_LIMIT register when that field is 0, sampled at
dispatch. The effective limit is 1 to 15, and a codeword whose effective limit is 0 is an error codeword. Early
termination is enabled by ET_ENABLE in CTRL, also sampled at dispatch.

Control words and code slots
----------------------------

A code is described by one control word for each nonzero block of its base matrix, in layer order. Software writes
the words through the control-word window, and each engine keeps them in its control memory.

=====  =========  =======================================================
bits   field      content
=====  =========  =======================================================
4:0    column     block column, 0 to 23
11:5   shift      the standard's cyclic shift for this Z, 0 to Z - 1
12     layer end  1 on the last block of a layer
13     code end   1 on the last word of the code, together with layer end
31:14             0
=====  =========  =======================================================

The largest code of the standard has 88 nonzero blocks, so each of the two code slots holds 128 words. Slot s
occupies control-memory words s x 128 to s x 128 + 127. The words of a code are in layer order, and the order of the
blocks within a layer is free. Software orders them to keep interlock stalls few under the rule below. The engine
decodes any words by these rules, not only the standard's codes, as long as no layer names a column twice and a code
has at most 128 words.

Interlock
~~~~~~~~~

A block read is issued in one cycle, and its APP and C2V words are written back through the pipeline given under Engine.
The write of a block issued in the update pass in cycle t lands at the clock edge that ends cycle t + 6, one cycle
inside the t + 7 that the interlock allows, and an APP read issued in cycle t + 8 or later sees it. The sequencer stalls
every APP read (minimum pass, parity pass and unload) of a column until 8 cycles after the issue of that column's last
update-pass read. It counts 8 cycles whatever the pipeline's depth, so the stall count does not depend on the
implementation.

The update pass of layer l issues position p at cycle T + p, and the minimum pass of the next layer issues position k at
cycle T + d + k, and at T + 2 + k after a layer of one block. This holds because the update pass reads the lane state
in the same stage in which the next minimum pass writes it, so one copy of the state serves both passes. A column at
position p of a layer of d blocks can therefore be read at position k of the next layer without a stall when its
distance (d - p) + k, plus the idle cycle after a layer of one block, is at least 8. The same rule holds from the last
layer of an iteration to the first layer of the next. Two layers apart the distance is at least the degree of the layer
between, which is 7 or more in every code of the standard, so in those codes only adjacent layers can stall.

At rates 2/3 to 5/6 the order of the standard has no stall. At rate 1/2 every order stalls in each iteration, and
the best orders found take 8 cycles (648 bits), 2 (1296) and 3 (1944, the workload's code). The 648-bit code cannot
do better, because its columns 0, 4 and 8 are in all 12 layers. The reference model orders each layer under this
rule and lists the stall count of each code in its documentation, and the testbench compares that count with the
engine.

Stored rotation
~~~~~~~~~~~~~~~

Each APP column c is stored rotated by r[c], with stored[j] = APP[(j + r[c]) mod Z], and r[c] is 0 after the load. A
block (c, s) needs lane i to hold APP[(i + s) mod Z], and the sequencer gives the rotator delta = (s - r[c]) mod Z, and
the rotator computes out[i] = in[(i + delta) mod Z] for i below Z. The update pass writes the column back in lane order,
which sets r[c] = s. The unload reads column c with delta = (Z - r[c]) mod Z.

Cycle budget and throughput
---------------------------

An engine is loaded only while idle and holds one codeword, and its load, decoding and unload add. The worst case is a
1944-bit, rate-5/6 codeword at 8 iterations, which has 79 nonzero blocks in 4 layers.

==============================================================================  ============
step                                                                            cycles
==============================================================================  ============
load, 9,720 LLR bits at 128 bits a cycle                                        76
8 iterations of 2 x 79 block reads                                              1,264
interlock, at most 7 for each of 32 layer changes                               0 to 224
parity pass, 79 + 9, only when the last iteration changed a decision            0 to 88
load bus, pipeline and unload latency                                           about 30
unload, 1,620 bits at 64 bits a cycle                                           26
total                                                                           1,396 to 1,708
==============================================================================  ============

A parity pass starts after the decision on the last iteration and adds B + 9 cycles. The cycles from a codeword's last
LLR beat to its first answer beat are free and can differ between engines by a few cycles. On each engine an
iteration takes the cycles given under Early termination and parity result.

The limit is 2,000 cycles for each engine, load and unload included. Eight engines then deliver 8 x 1,620 bits in
2,000 x 0.8888 ns = 1,777.6 ns, which is 7.29 Gbit/s. The loads share one input, but 8 x 76 = 608 cycles of load in
2,000 leave the input free most of the time, and the engines do not wait for each other in steady state.

The testbench prints ``FIGURE codeword_cycles N`` from a sustained run of at least 32 rate-5/6, 1944-bit codewords at
an iteration limit of 8 with early termination off. N is the largest number of cycles between the last output beats
of codewords k and k + 8, for k from 8 on, which is one engine's time for one codeword in steady state. Throughput is
8 x 1,620 / (N x 0.8888 ns).

LANES is fixed at 81, and no other value is built. With fewer lanes each Z = 81 column takes two passes, which doubles
the 1,264 cycles of block reads. The total then starts at 2,660 cycles, above the limit, and gives at most 5.48 Gbit/s.
The synthesized cell count of the engine (about 49,900) is reported against the estimate of 26,000 cells and is not used
to size the lanes.

Engine
------

=============  =======================================================================================================
unit           function
=============  =======================================================================================================
``seq``        Steps through the control words of the selected slot, runs both passes of each layer, keeps r[c] for
               the 24 columns and issues the shift difference, applies the interlock, counts iterations, stops on
               the parity result or the limit, and cancels the blocks in flight on an early stop.
``rot``        Rotates a block column of Z x 7 bits by any shift from 0 to Z - 1, for Z of 27, 54 and 81. It is 567
               bits wide and one cycle from register to register.
``lane`` (81)  The offset min-sum node in two pipeline stages, with one copy of the minimum-pass state. The update
               pass reads it in the stage in which the next layer's minimum pass writes it, so that pass can start
               at once.
``par``        Layer syndromes and the ``changed`` flag, and the iteration's clean decision.
``app_mem``    Nine ``fakeregfile_64x64`` behind a wrapper.
``c2v_mem``    Seven ``fakeregfile_128x64`` behind a wrapper.
``ctl_mem``    One ``fakeram7_256x32`` behind a wrapper, written from the load bus only while the engine is idle.
``ld_if``      Writes each load beat of 27 LLRs, sign-extended to 7 bits, into three APP banks.
``res_if``     Reads each information column through ``rot`` with the shift that undoes its stored rotation, and sends
               the Z hard decisions of the column in one result beat for each credit. Its credit counter has 5 bits.
=============  =======================================================================================================

Memory maps
~~~~~~~~~~~

=======  ========================  =====================================================  ==========================
memory   macros                    word layout                                            address
=======  ========================  =====================================================  ==========================
APP      9 ``fakeregfile_64x64``   bank k holds lanes 9k to 9k + 8, lane 9k + m at bits   block column, 0 to 23
                                   7m + 6 to 7m, bit 63 unused (0)
C2V      7 ``fakeregfile_128x64``  bank j holds lanes 12j to 12j + 11, lane 12j + m at    block index in the code,
                                   bits 5m + 4 to 5m, bits 63:60 unused                   0 to 127 (at most 88 used)
control  1 ``fakeram7_256x32``     one control word                                       slot x 128 + word index
=======  ========================  =====================================================  ==========================

A load beat for sub-block u of column c carries lanes 27u to 27u + 26, which are exactly APP banks 3u, 3u + 1 and
3u + 2. The APP and C2V macros are 1R1W. Their read data is registered by the read clock one cycle after the address,
a read of the word being written in the same cycle returns the old word, and a write changes only the bits whose mask
bit is 1. The control macro has one port, and the read data of a write cycle is the old word. Both clocks of each
macro take the engine clock, and one tie cell holds each write mask at all ones.

The platform's Verilog models of these macros have other ports than their LEF and Liberty views and OR new data into
old. The project therefore uses its own models, written to the LEF pins with the behaviour above, under the macro
names.

Block pipeline
~~~~~~~~~~~~~~

=====  =============================================================================
cycle  stage, registered at the end of the cycle
=====  =============================================================================
t      issue: the sequencer forms the column, the C2V index and the shift difference
t + 1  macro read: addresses at the APP and C2V macros, word registered in the macro
t + 2  read register, beside the macros
t + 3  rotation
t + 4  lane stage 1: V2C
t + 5  lane stage 2: min1, min2, idx and sprod in the minimum pass, C2V_new and APP_new in the update pass, into
       the lane's write registers
t + 6  write: the APP and C2V words are written at the edge that ends the cycle
=====  =============================================================================

The lane has two stages because the update (two 7-bit additions and two saturations in series) would take about 1,020 ps
at the slow corner in one stage. The minimum state and the write registers of each APP bank's nine lanes are clock
gated, and the cycle t + 6 carries the wire from the write registers to the macros.

Top
---

====================  ===============================================================================================
unit                  function
====================  ===============================================================================================
``llr_in``            Capture registers at the north pins, a queue of three beats and a registered TREADY. It
                      offers the first beat of a codeword only while an engine is free.
``llr_pack``          Decodes TUSER on the first beat, matches the code slots and repacks the dense LLRs into load
                      beats of 27 LLRs.
``dispatch``          Sends the job header and the load beats to an idle, powered engine, chosen round-robin, and
                      records each codeword in the order queue.
``ld_station``        The load bus, result, idle, credit and relay registers, the clamp, engine reset and clock
                      enable registers, the reset release and the clock gates of one row of two engines. The
                      registers on the paths to and from the engines' pins stand in the band of the spine beside
                      those pins.
``gather``            Grants the result credits in the order of the queue, buffers up to 16 result beats and packs
                      the 81-bit columns into 64-bit beats.
``regs``              The AXI4-Lite slave and the registers, on ``cfg_clk``.
``stats``             The statistics counters CW_COUNT and FAIL_COUNT, on ``clk`` (release 1.2).
``pwr_seq``           The power sequencer, always on.
``iso``               One clamp gate on each engine output and one gating gate on each engine data input, built
                      from plain cells beside each engine's pins.
``clock_div``         The divide-by-two for ``cfg_clk``, behind a wrapper like the units below.
``clock_mux``         The test bypass of ``cfg_clk``.
``select_gate``       A two-way choice in one and-or cell, for the TREADY register's next value in ``llr_in``.
``reset_sync``        A reset synchronizer, two stages.
``reset_release``     Holds the ``clk`` domain and the ``cfg_clk`` domain in reset for 8 ``clk`` cycles after the
                      ``rst_n`` synchronizer releases.
``bit_sync``          The two-stage ``dec_pgood`` synchronizer.
====================  ===============================================================================================

Load bus and relays
~~~~~~~~~~~~~~~~~~~

The buses of the top run along the spine through the four stations, and each station is one register stage of every bus
that passes it. The load bus carries 135 data bits, an 8-bit address, a 2-bit kind and one select line for each engine
from ``dispatch`` south to station 3. Control words are written to all engines at once. Results run south to ``gather``,
and each station merges the beats of its two engines into the bus by OR, because ``gather`` grants credits to one engine
at a time. The register values, the control-word pulses, ``run``, ``engines_on`` and ``queue_pop`` (``relay_up``,
63 bits), the credits, the clamp, the engine reset, the clock enable and the reset release travel north one station a
cycle. The order-queue entries, the error mark and ``drained`` (``relay_down``, 19 bits) travel south the same way. The
idle flags travel both ways, north to a register of ``dispatch`` and south to a register of ``regs``.

The registers of a station fall into two groups. The band registers lie on the paths to and from its engines' pins
other than the clock and scan pins, which the flat-timing check counts, and they stand in the station's band beside
those pins (see Floorplan). The relay registers pass a value on to the next station or to an end unit, and the placer
puts them between the bands and the ends, as on release 1.0's layout. ``clock_enable_q`` feeds only the engines' clock
gates and goes with the relay registers.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - register
     - bits
     - group
     - reset
   * - ``ld_out_sel``
     - 8
     - band
     - 0
   * - ``ld_out_kind``, ``ld_out_addr``, ``ld_out_data``
     - 145
     - band
     - none
   * - ``res_out_valid``
     - 1
     - band
     - 0
   * - ``res_out_data``, ``res_out_last``, ``res_out_parity_ok``, ``res_out_iters``
     - 87
     - band
     - none
   * - ``idle_up_out``, ``idle_down_out``
     - 16
     - band
     - 0
   * - ``credit_q``, the credit of each of the two engines
     - 2
     - band
     - 0
   * - ``clamp_q``
     - 1
     - band
     - 1, clamped
   * - ``engine_reset_q_n``
     - 1
     - band
     - 0, engine reset asserted
   * - ``clock_enable_q``
     - 1
     - relay
     - 0
   * - ``reset_n``, the reset release
     - 1
     - relay
     - none, it is the reset of the station
   * - ``credit_out_valid``
     - 1
     - relay
     - 0
   * - ``credit_out_engine``
     - 3
     - relay
     - none
   * - ``relay_up_out``
     - 63
     - relay
     - 0
   * - ``relay_down_out``
     - 19
     - relay
     - 0

Two paths cross from the relay registers into the band. ``reset_n`` is the synchronous reset of every register of its
station, and ``credit_q`` is decoded from the credit relay registers of the station to the south, or from the credit
registers of ``gather`` in station 3. The credit relay registers of station 0 drive nothing and are removed in
synthesis.

With the band registers in their bands and the end units beyond the outer bands, a hop between bands is at most 292 um
(255 um along the spine and 37 um across it), a hop between band 0 and a north unit at most 151 um, and one between
band 3 and a south unit at most 177 um. A stage is estimated at SS from these parts.

* 80 ps of clock to output and 45 ps of setup of the scan flop, or 82 ps for the enable of a clock gate, as release
  1.0's layout gives them with their loads.
* Every gate of the path. A register with a synchronous reset has a reset gate (60 ps), the result lines pass the merge
  (90 ps) and the engine credits the decode of their station (95 ps), so the result valid and the engine credits pass
  two gates.
* 90 ps for each 100 um of placed length, as the flow buffers the relays for slew and load on release 1.0's layout.
* 94 ps of skew between the two ends of a hop. A station lies within 30 ps of its engines' port registers, the mean
  arrivals of the port registers of different engines lie up to 34 ps apart at SS on release 1.0's layout, and the other
  row's station lies within 30 ps of its own engines. The tree clocks the registers of the end units and the relay
  registers with the stations (see Clock tree), so the same 94 ps hold for a hop to an end unit. Two band registers of
  one station lie within 30 ps of each other.
* 50 ps of derates on the clock paths, 5% on the parts of the two paths that are not shared. On release 1.0's layout they
  came to at most 50 ps between registers whose clocks part at the root of their branch.

A stage must fit the cycle at SS with the 25 ps of setup uncertainty and the error of the estimate. On release 1.0's
layout the estimate fell short of the timed path (clock to output, data and setup at SS with derates) by at most 70 ps
on nine in ten of the 506 relay paths of 100 um or more. Every path that it missed by more had at least 277 ps of slack,
and the largest miss, 173 ps, was on a load-bus line with 420 ps of slack that the flow had buffered for slew and load
only. A stage therefore fits when its estimate is at most 888.8 - 25 - 70 = 793.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 26 20

   * - hop
     - longest
     - estimate at SS
     - left of 793.8 ps
   * - load bus, ``dispatch`` to station 0
     - 151 um
     - 465 ps, select line
     - 329 ps
   * - load bus, station to station
     - 292 um
     - 592 ps, select line
     - 202 ps
   * - result bus, station to station
     - 292 um
     - 682 ps, valid through the merge and the reset gate
     - 112 ps
   * - result bus, station 3 into ``gather``'s write and credit pointers
     - 177 um
     - 714 ps, valid through 283 ps of ``gather``'s logic as on release 1.0's layout
     - 80 ps
   * - idle flags, station to station
     - 292 um
     - 592 ps
     - 202 ps
   * - idle flags, station 0 to ``dispatch``'s idle register, station 3 to that of ``regs``
     - 151 um, 177 um
     - 465 ps, 488 ps
     - 306 ps
   * - clamp, engine reset and clock enable, ``pwr_seq`` to station 3, then station to station
     - 177 um, 292 um
     - 488 ps, 592 ps
     - 202 ps
   * - engine credits, ``gather`` to station 3
     - 177 um
     - 583 ps, through the decode and the reset gate
     - 211 ps
   * - engine credits, credit relay register of the station to the south into ``credit_q``
     - 360 um
     - 748 ps, and 793.8 ps at 411 um
     - 46 ps
   * - clamp register through the clamp gates and the merge into the station's result registers, in the band
     - 180 um
     - 618 ps, with 30 ps of skew in one station
     - 176 ps
   * - reset release into every register of its station, up to 113 loads
     - 330 um
     - 726 ps, with 100 ps of buffering for the fanout
     - 68 ps
   * - scan chains, an engine's ``scan_out`` through its clamp and lockup latch to the next engine's ``scan_in``
     - 260 um
     - about 0.5 ns, in shift at 100 MHz
     - about 9.5 ns of the 10 ns period

The two paths from relay registers into the band are the tightest, because the placer sets their length. On release
1.0's layout the credit relay of station 1 stood 360 um from the far end of band 0, and that hop fits up to 411 um.
The reset register of a station stands among its relay registers, and on release 1.0's layout the registers of each
station lay within 316 um of it. Band 0 reaches up to 33 um beyond the stretch of spine that station 0 covered there,
and the other bands lie inside the stretches of their stations. The flow buffered that reset tree for slew only, and it
took up to 744 ps, with at least 107 ps of slack at the skew of that layout.

The relay registers keep the placement of release 1.0's layout, where every path through them met at SS. ``relay_up``
reached the north units through ``dispatch``'s start decision in up to 831 ps with at least 64 ps of slack, the reset
release reached the north units in up to 727 ps with 97 ps, ``relay_down`` reached ``gather``'s queue entries in up to
611 ps with 209 ps, and the relay hops between stations had at least 204 ps. Every hop fits, so no stage is added and no
latency changes.

Every register of a station takes its reset from ``reset_n``. The select lines, the result valid, the credit valid and
the engine credits, ``relay_up``, ``relay_down`` and the idle flags reset to 0, the clamp to 1, the engine reset to
asserted and the clock enable to 0. The load-bus kind, address and data, the credit engine and the result data, last,
parity and iterations are not reset.

The stations give the following latencies.

========================================================================  ==========
path                                                                      clk cycles
========================================================================  ==========
load beat, from ``dispatch``'s register to station r                      r + 1
credit or power control, from its register at the south end to station r  4 - r
result beat, from station r to ``gather``                                 4 - r
idle flag of row r, to ``dispatch``'s idle register                       r + 1
idle flag of row r, to the idle register of ``regs``                      4 - r
``relay_down``, from ``dispatch`` to the south end                        4
``relay_up``, from the south end to the north end                         4
reset release, from ``reset_release`` to the north units                  4
credit round trip of row 0                                                15
========================================================================  ==========

The result path has no back-pressure of its own. ``gather`` sends one credit for each beat, and it counts the beats in
its buffer and its credits outstanding together, at most 16. A beat in a station belongs to an outstanding credit, so no
station needs an enable and no beat can be lost. While ``m_axis_tready`` holds the output, the buffer fills, ``gather``
stops sending credits and the engines keep their results. The 16 entries of the buffer cover the credit round trip of
row 0, from ``gather`` to an engine and back with its result beat. After a loss of supply ``gather`` takes no beat
while the engines are off, so beats still in the stations are dropped.

``dispatch`` counts an engine as busy from the cycle it sends the header until the engine's own idle flag, back through
the stations and its idle register, reads 0, and from then on by that flag alone. This holds for any depth of the load
bus and of the idle path, because an engine that has taken a header stays busy for its whole decoding, which lasts far
longer than the round trip of at most 12 cycles (row 3, from the header at ``dispatch`` to its idle flag back there).
The report of idle engines in ``relay_down`` reaches the south end after ENGINE_IDLE does, so DRAINED reads 1 only after
ENGINE_IDLE shows every engine idle.

After ``run`` falls, the last codeword that ``dispatch`` can start reaches ``gather``'s order queue at most 9 cycles
later, inside the 16 cycles for which DRAINED waits. The clamp, the engine reset and the clock enable pass the stations
with one stage each, so the north row follows the south row 3 cycles later.

Codeword flow
~~~~~~~~~~~~~

A codeword's dispatch starts only when the decoder is enabled (ENABLE in CTRL), the engines are on (PWR_ON in STATUS),
an engine is idle and the order queue has room. ``llr_in`` takes the first beat of a codeword only while ``dispatch``
reports that an engine is free and the queue has room, because its TREADY is registered and cannot see whether the beat
at the pins is an error codeword. Up to four beats of the codeword, three in the queue and one in the capture
registers, can enter ``llr_in`` before its dispatch starts.
``llr_pack`` matches the length and rate of the beat at the head of the queue against the slot descriptors, slot 0
first and then slot 1, and registers the match, the effective iteration limit and the error decision. A slot matches
when it is valid and its length and rate equal those of TUSER. A first beat is offered for a start only in a cycle
after one in which it stood at the head without being taken, so it waits at least one cycle there, and the slot, the
iteration limit and the error decision of a start are those of the cycle before it. Z, rate, offset and
early-termination enable are taken at the start, at the north end of the spine, and the matched descriptor is held
until the codeword's load ends. A register write therefore applies only to codewords whose dispatch starts after it
(SLOT0, SLOT1 and ITER_LIMIT: at least one cycle after it), and the interface specification gives the exact boundary.

``dispatch`` picks the next idle engine in round-robin order and sends one header and then the 24 x Z / 27 LLR beats
of the codeword, column 0 sub-block 0 first. It counts an engine as busy from the cycle it sends the header, because
the engine's idle output falls only up to 2 cycles later and reaches ``dispatch`` through the station registers and
a register of its own. The order queue has eight entries, each with the engine, the tag, the number of information
bits and the error flags of one codeword. An entry frees when the last beat of its answer enters ``gather``'s output
stage.

The engine starts decoding after its last LLR beat. When it is done, ``gather`` takes its result only when its entry
is at the head of the order queue, so answers leave in input order whatever order the engines finish in. An engine
holds its result, and stays busy, until its last result beat has left, and it can take the next load after that.

Error handling
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - handling
     - answer
   * - reserved length, no matching slot, or effective iteration limit 0
     - Error codeword. Its first beat waits like any other, for the decoder enabled, the engines on, an idle engine
       and room in the order queue. It is consumed up to its TLAST, and nothing is dispatched.
     - one beat, in order, with tdata 0, tlast 1, the tag, error 1, parity_ok 0 and iterations 0
   * - TLAST before the expected beat count
     - Every LLR not completely received is taken as 0, an LLR split across the last received beat included, and
       the codeword is decoded.
     - normal packet with error 1 on every beat, and parity_ok and iterations of the decoding
   * - no TLAST on the expected last beat
     - The codeword ends at its expected beat count. Further beats up to and including the next TLAST are consumed
       and dropped.
     - normal packet with error 1 on every beat, and parity_ok and iterations of the decoding
   * - loss of ``dec_pgood`` while the engines are on
     - Given under Power sequence.
     - error 1, as given there
   * - control-word write when not drained
     - The write is dropped.
     - SLVERR on the write

A reserved length is an error even when a slot holds length code 3. While the decoder is disabled no codeword is
started, error codewords included.

Statistics counters
-------------------

Release 1.2 adds CW_COUNT and FAIL_COUNT, whose behaviour at the registers is given in the interface specification
(Statistics counters). ``stats`` holds both counters on ``clk`` in the always-on top, beside ``gather`` and ``regs`` at
the south end.

``stats`` first registers the accepted last beat, as ``counted`` (``m_axis_tvalid``, ``m_axis_tready`` and
``m_axis_tlast`` at 1) and ``failed`` (the same with parity_ok 0 or error 1). This keeps ``m_axis_tready``, which
arrives 400 ps into the cycle, off the 32-bit carry chains.

The counters change only at the ``clk`` edges between ``cfg_clk`` edges, which end a cycle with ``cfg_phase`` at 0.
At a ``cfg_clk`` edge the registered beat moves to ``counted_held`` and the counters keep their values, and at the
next edge each counter adds both bits. The read data register samples a counter only at ``cfg_clk`` edges, so it
never samples it at an edge that changes it. In a zero-delay simulation ``cfg_clk`` rises a delta after ``clk``,
because it comes from the divider register, and a register that changed at that ``clk`` edge would be read with its
new value, one edge earlier than in the layout. With the counters still at those edges, simulation and layout agree.

The clear is ``count_clear``, a register of ``regs`` on ``cfg_clk`` that is set for one ``cfg_clk`` cycle by a
performed write to either address with ``s_axil_wstrb[0]`` at 1. Outside test mode it lasts two ``clk`` cycles, so
``stats`` keeps its last value in ``clear_seen`` and acts only in the first cycle that sees it, which ends on the edge
after the write's ``cfg_clk`` edge W. At that edge each counter loads the registered bit of the beat accepted at W and
drops the held bit of the beat accepted at W - 1, so a beat accepted at W is counted after the clear and every earlier
beat is cleared. In test mode ``cfg_clk`` is ``clk`` and ``count_clear`` lasts one cycle. A clear that falls in a cycle
that ends on a held edge is kept in ``clear_held`` and acts at the next edge, so it is taken once but one edge later.
Two clears never merge, because the slave performs at most one write in two ``cfg_clk`` cycles: after a performed
write both ready outputs are 0 until the response has been taken, so ``count_clear`` is 0 for at least one
``cfg_clk`` cycle between two clears and ``clear_seen`` falls in between.

A read selects the counter in the read multiplexer of ``regs``, and ``s_axil_rdata`` samples it at the ``cfg_clk``
edge of the address handshake. A counter is launched at the ``clk`` edge before that ``cfg_clk`` edge, so the path
from a counter to ``s_axil_rdata`` is an ordinary ``clk`` to ``cfg_clk`` path of one ``clk`` period, timed with no
multicycle exception.

``stats`` is reset with the ``clk`` domain of the top (``release_n``), and ``count_clear`` with the ``cfg_clk`` domain.
A clear performed before ``s_axil_aresetn`` asserts has already set ``count_clear``, and ``stats`` takes it at the next
``clk`` edge, because that reset clears ``count_clear`` only at a ``cfg_clk`` edge.

The size of the change, from the synthesis of the patched RTL with release 1.1's settings, is given under Release 1.2
ECO.

Floorplan
---------

Engine
~~~~~~

The engine's outline is sized from its routed area, so that cells, taps and macros fill 53% of the core at an
aspect ratio near 1:1.6. The routed area includes the clock tree and the hold repair, which are a large share of the
cells at the macro inputs.

==========================================================  =============
item                                                        area (um2)
==========================================================  =============
9 ``fakeregfile_64x64`` of 8.36 x 28.0 um                   2,107
7 ``fakeregfile_128x64`` of 8.36 x 33.6 um                  1,966
1 ``fakeram7_256x32`` of 8.36 x 42.0 um                     351
cells and taps, routed (57,630 cells)                       7,160
routed area                                                 11,584
==========================================================  =============

At 53% the core needs 11,584 / 0.53 = 21,857 um2. The core is 116.64 x 187.38 um (2,160 sites by 694 rows), which is
21,856 um2, and a margin of four rows on each side gives an outline of 118.8 x 189.54 um (1:1.60) and 22,517 um2.
The routed area was measured on the engine routed in a core of 23,100 um2 (50.2%), and a denser core needs some more
hold and repair cells, so the routed utilization of the smaller outline is a result of its own run (runs/). The
macros' clock pins hang on the register tree, and one tie cell serves each write mask, to keep the hold buffers and
ties at the macros few.

The nine APP banks stand in a row along the north edge, and the seven C2V banks in a row along the south edge with
the control macro at its east end. Each macro has its pins on its west edge on M4, so the macros are placed in facing
pairs, MY to the west and R0 to the east, with both pin edges of a pair facing one channel. The channels share the
free width of the row, about 8 um in the north row and 12 um in the south row. A hard placement blockage fills each
channel up to the top of the shorter macro of its pair, and the rows stop 2.7 um short of the macros. The row pieces
left in the channels are too short for tap cells and are removed. The macros carry no halo, because odb keeps an
instance halo as one box and halos on both sides made the global placer diverge.

The 255 signal pins lie on M4 along the long east edge, which faces the spine, between the two macro rows. Signals use
M1 to M6. The VDD_DEC and VSS grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um, with the M6 straps as
the block's supply pins, and M5 straps at a pitch of 2.7 um over each memory down to its M4 supply pins.

Top
~~~

The engines stand in two columns of four beside a central spine. The west column is at R0 and the east column at MY,
so each pin edge faces the spine. The outline follows from the engine's abstract.

* Width: 2 x 118.8 um of engines, a 41 um spine and a margin of 12 um outside each column give 302.6 um, and the top
  is 302.616 um wide on the site grid.
* Height: the engine rows stand on a pitch of 200.88 um, the first multiple of 2.16 um (the least common multiple of
  the row height and the M4 pitch) that leaves a channel of at least 10.2 um, so that every engine's pins lie on the
  top's M4 tracks. This gives channels of 11.34 um, and with 6.48 um at each end the top is 805.14 um tall.

The top's outline is then 243,648 um2, against the limit of 248,000 um2.

The channels and margins are at most 12 um. Rows exist only in the spine, starting 2 um from the engine edges, so
every cell of the top is placed there. The clamp and gating gates of each engine stand in the spine beside its pins,
and the 255 engine pins face them on M4.

The spine runs the full 805.1 um from the north pins to the south pins, and the load bus and the result lines cross
the 792 um of the engine rows. Above the bottom row about 750 signals cross it: 153 load bus lines, 6 x 89 result and
status lines and the scan, clamp and credit lines, if each engine's result runs to ``gather`` on its own. A 41 um
spine has 1,138 vertical tracks on M3, 854 on M5 and 640 on M7, so the long runs on M5 and M7 use about half of their
1,494 tracks. The cells of the top fill about a tenth of the spine, and its width is set by routing.

The LLR input pins and ``llr_in`` are at the north end of the spine, and the output, AXI4-Lite, reset, power and test
pins at the south end. The clock pin is on the west edge, on M4, in the channel between the two middle rows of
engines, so that its trunk runs 151 um to the middle of the spine, 133 um of it across the margin and the engine
beside the channel, where no cell can stand. Top signals use up to M7, and M8 and M9 carry both
rails.

The band registers of each station (see Load bus and relays) stand in a band of the spine beside its two engines, so
that they lie together next to the engines' port registers, where the tree can clock them at the same time. The band
spans the rows from 10 um below the lowest to 10 um above the highest of the two engines' data, reset and clock pins,
which lie 90.49 to 124.67 um above an engine's south edge. Each band is therefore 54.18 um tall and as wide as the
37.04 um of rows.

===  =================================  ================  ================
row  engines                            pins (um)         band (um)
===  =================================  ================  ================
0    ``u_engine_0`` and ``u_engine_1``  699.61 to 733.79  689.61 to 743.79
1    ``u_engine_2`` and ``u_engine_3``  498.73 to 532.91  488.73 to 542.91
2    ``u_engine_4`` and ``u_engine_5``  297.85 to 332.03  287.85 to 342.03
3    ``u_engine_6`` and ``u_engine_7``  96.97 to 131.15   86.97 to 141.15
===  =================================  ================  ================

The flow places the band registers in the band, each at its place across the spine and in the order along the spine
that the first placement pass gave it, and fixes them there while the rest is placed. The clamp and gating gates of
the engines' pins, the gates that synthesis flattens into the top between them (the result merge, the reset gates and
the credit decode) and the buffers on their nets follow them there. The clock gates with the BUFx12 at each engine's
clock pin stand beside the clock pins. The scan pins lie 18 to 34 um south of the band, and their gates and the
lockup latches are left to the placer. The relay
registers of the stations are placed by the placer between the bands and the ends, as on release 1.0's layout. On release
1.0's layout a station's cells took 280 to 360 um2 with their buffers, relay registers included, and a band has
2,007 um2 of rows.

The units at the ends stay beyond the outer bands. ``llr_in``, ``llr_pack`` and ``dispatch`` stand in the 60 um of rows
north of band 0 (2,222 um2) and in the rows of band 0 that station 0 leaves free. They took about 1,380 um2 on release
1.0's layout. ``gather``, ``regs``, ``pwr_seq``, the clock divider and the synchronizers at the south end stand in the
86 um of rows south of band 3 (3,181 um2) and in the free rows of band 3, and took about 1,730 um2. These places set the
lengths of the hops (see Load bus and relays). On release 1.0's layout each station's registers lay over some 450 um of
the spine, pulled towards the units they relay to. A trial that moved the stations into their bands after placement
left their relays to the ends of the spine long (setup -361.7 ps with ideal clocks), so the end units and the relay
registers are placed with the band registers already in their bands.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the top's registers, so the launch latency cancels, but for its
derates. Sign-off gives no common-path credit between the register that stands for the mean and a port register, so
5% of the insertion delay on each side comes off every port budget. The top's tree (see Clock tree) puts the mean
insertion at about 0.72 ns at SS, which costs the LLR input about 72 ps of its 311 ps, and every port register lies
within 5% of the period (44 ps) of the mean.

=====================================================  ===============  ==============
interface                                              outside the top  inside the top
=====================================================  ===============  ==============
LLR input, data in and TREADY out                      578 ps (65%)     311 ps
result output                                          400 ps           489 ps
AXI4-Lite, on ``cfg_clk``                              889 ps           889 ps
``cfg_phase``, ``dec_pwr_req``, test and other ports   444 ps           445 ps
every port in scan shift, at 100 MHz                   3 ns             7 ns
=====================================================  ===============  ==============

The demapper drives the LLR inputs and samples TREADY unregistered, to meet its acknowledgment turnaround, so this
port has the largest outside share.

The LLR input leaves 888.8 - 578 = 311 ps inside the top, 286 ps after the 25 ps of setup uncertainty and about
204 ps after the derates and the 10 ps lead of the north port registers, for the input buffer, the wire, any hold
delay and the setup of the first flop. The data pins of ``llr_in`` therefore go straight into capture registers that
load in every cycle, with no multiplexer or enable ahead of them, and the queue takes the captured beat one cycle
later; TVALID and TLAST only select, in one gate or two, between values that registers give for the TREADY and
TLAST-tracking registers. For the TREADY register the last of these is a ``select_gate`` (an inverter and an AO22
instantiated like ``clock_mux``), since synthesis mapped the same choice to three gates from TVALID. At FF the derates on about 0.43 ns of insertion ask for about 43 ps of data delay from the
pin to the register, and 53 ps with the hold uncertainty, of which the input buffer gives part, so hold repair adds a
few tens of picoseconds on these paths, which the 204 ps at SS can carry. The ``tready`` register and the north reset
synchronizer that gates it are placed under the ``tready`` pin by the flow. Its TREADY comes straight from a flop,
gated only by the reset (see Resets), and the queue has room for the beat in the capture registers and for the beat
that arrives in the cycle after TREADY is computed to fall.

The AXI4-Lite budgets are half of the ``cfg_clk`` period of 1,777.6 ps. They hold only for a master that launches and
samples on the ``clk`` edges that are ``cfg_clk`` rising edges, which ``cfg_phase`` marks. A master that used the
other ``clk`` edges would have 0 ps inside the block.

The engine's budget is 55% of the period outside its pins on each side, which is 489 ps for the top's wire from a
station register to an engine pin or back, and 400 ps inside the engine. Each engine port except ``scan_en`` is
registered inside the engine next to its pin, and each top register on these paths stands at the station beside the
engine. ``scan_en`` drives the test enables of the engine's clock gates directly, because a register at its pin would
sit in the chains that it shifts; at the top it passes the station's input gating, like the engine's other inputs. The
top's tree is to clock the band registers of the stations at the arrival of their engines' port registers, which the
engine's final slow view carries after its clock pin, about 40 ps before its latest register (see Clock tree). The plan
asks for station and engine port registers within 30 ps of each other, which the flat-timing script checks across the
hierarchy. In its band (see Floorplan) a band register reaches its engines' pins, or is reached from them, through at
most about 100 um of wire and one or two gates, about 260 ps at SS on the estimate of Load bus and relays, against the
489 ps.

Clocking
--------

===========  =================================  ==============================  ======================================
clock        source                             period                          domain
===========  =================================  ==============================  ======================================
``clk``      port                               0.8888 ns, 10 ns in scan shift  engines, streams, load bus, stations,
                                                                                ``gather``, ``pwr_seq``
``cfg_clk``  ``clk`` divided by two in the top  1.7776 ns                       AXI4-Lite slave and registers
===========  =================================  ==============================  ======================================

``cfg_clk`` is the output of a divider register on ``clk``, taken through the test bypass mux ``clock_mux``. Both
clocks come from one root and are timed as related, so the paths between them are ordinary synchronous paths with no
synchronizer. ``cfg_phase`` is a ``clk`` register that is 1 in each ``clk`` cycle that ends on a rising edge of
``cfg_clk``, with one exception after reset. The divider and ``cfg_phase`` are reset to 0 by the ``rst_n``
synchronizer at the south end. ``cfg_clk`` rises at the first ``clk`` edge after that synchronizer releases, and
``cfg_phase`` is still 0 in the cycle that ends on it, so this first rising edge is not marked. Every later rising
edge of ``cfg_clk`` is marked. The unmarked edge comes while the ``cfg_clk`` domain is still held in reset (see
Resets).

Uncertainty is 25 ps for setup and 10 ps for hold, with 5% OCV on cells and 10% on the macros, which have only a
typical view. Each engine's clock comes from an ICG cell behind the ``clock_gate`` wrapper in the top, enabled by
``pwr_seq``. The gate's test enable is ``scan_en``, and the engine clock runs through the whole shift.

``rst_n``, ``s_axil_aresetn`` and ``dec_pgood`` are asynchronous. They enter only their synchronizers, their wires
are bounded to one period, and they have no hold check. These are the only timing exceptions of the functional
modes besides the case analysis below.

==========  ===============================================  ==================================================
mode        case analysis                                    timed
==========  ===============================================  ==================================================
``func``    ``test_mode`` 0, ``scan_en`` 0                   engines on, clamp registers timed as data
``sleep``   as ``func``, station clamp registers at 1        engines off, the top alone
``shift``   ``test_mode`` 1, ``scan_en`` 1                   scan shift at 100 MHz on ``clk``, ``cfg_clk`` equal
                                                             to ``clk`` through the bypass
==========  ===============================================  ==================================================

The clamp registers drive long nets to the clamp gates of two engines. They are timed as data in ``func`` at both
corners and fixed only in ``sleep``. While ``test_mode`` is 1, logic after the clamp registers and after the
``dec_pwr_req`` register holds the clamps and gating off and ``dec_pwr_req`` at 1, so that scan shift can neither
clamp the engine chains nor switch VDD_DEC.

All flops are scan flops except the reset and ``dec_pgood`` synchronizers. All flops have synchronous resets except the
reset synchronizers, because no ASAP7 scan flop has an asynchronous one. A reset synchronizer is two of the kit's
``DFFASRHQNx1_ASAP7_75t_R``. The first stage has the reset on its RESETN pin and D tied to 1, and the second has the
reset on its SETN pin and the first stage's QN as D. The second stage's QN is the released reset, so no inverter stands
between the stages. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper.

There are eight chains in each engine and eight at the top's pins. Top chain *k* enters at ``scan_in[k]`` and passes
chain *k* of every engine, in the order 6, 4, 2, 0 (north along the west column) and 1, 3, 5, 7 (south along the east
column), then the top's own flops, and leaves at ``scan_out[k]``. The RTL holds the part through the engines: each
engine's ``scan_in`` and ``scan_en`` pass the station's input gating like data, and each ``scan_out`` passes the
station's clamp and then a lockup latch (``scan_lockup``, the kit's ``DLLx1_ASAP7_75t_R``, open while ``clk`` is low)
on its way to the next engine or to the top's flops. The flow stitches the engines' chains and the top's flops by
location. No chain ends on the first stage of a synchronizer. A lockup latch stands wherever a chain passes from an
engine to the top, and the flow adds one wherever a chain of the top's flops passes between clock branches.

Clock tree
~~~~~~~~~~

The clock pin is on the west edge in the channel between the two middle rows of engines. Its net crosses the margin
and the channel, 133 um with no cell beside it, to the spine's west edge, where one BUFx12 (the trunk buffer) takes it
and drives the roots of the branches at the middle of the spine, about 20 um away. The trunk buffer and the roots are
fixed in place, and the two nets of the trunk may not be touched by repair, so that the tree builder neither moves a
root towards its registers nor repeats the wire behind it.

==========================  =======================================  ==================  ======================
part                        wire and load                            driver              arrival at SS
==========================  =======================================  ==================  ======================
pin's net                   133 um of M4 alone in the channel,       the port's BUFx2    about 48 ps at the
                            9.7 fF, and the trunk buffer's 1.2 fF                        trunk buffer
trunk net                   about 20 um, and ten roots' 11.6 fF      trunk buffer        about 90 ps at the roots
roots                       their branches' first nets               BUFx12 each         about 120 ps
==========================  =======================================  ==================  ======================

Both nets take the wire's minimum width. The pin's net has no neighbour in its channel, so a spacing rule would gain
nothing, and its delay is the port's driving cell into the net's capacitance, which a wider wire would raise. The
trunk net is too short to matter. The figures are the tree stage's estimate on the layout of the first build with this
trunk, which takes these nets with sign-off's extracted capacitance of a wire with few neighbours (runs/).

=====================  ==========================================  ==============================================
branch                 sinks                                       arrival
=====================  ==========================================  ==============================================
engine                 the eight engine clock gates, with a        no added delay, the earliest branch
                       BUFx12 at each engine's clock pin, and the
                       ``cfg_clk`` divider and bypass
station 0 to 3         the band registers of one station (see      the mean of its two engines' port registers
                       Load bus and relays)
register               every other register of the top             the mean of the band registers
north and south port   the registers on port paths at each end     10 ps before the mean of the band registers
LLR capture            the registers that the LLR input ports      10 ps before the mean of the band registers
                       drive, under their pins
=====================  ==========================================  ==============================================

Each branch is built by the tree builder from its root, and delay lines of buffers at the roots then set the
arrivals in the table, measured on the placed tree at SS. The lines of the port branches and of the LLR capture
branch are laid along the spine from the root to the branch's first tree buffer at the end of the spine, a buffer at
each equal step, and replace the repeaters that the tree builder put on that way: a line bunched at the root drove the
last 140 um as one wire, whose delay scales less between SS and FF than a cell's. The LLR capture registers have a
branch of their own because the input paths see the two corners at once: setup at SS pays the derates on the tree,
and hold at FF asks for delay on the path as far as the capture register comes after the mean. On the north branch,
whose tree spans 220 um with leaf nets of up to 18 loads, they came 10 ps before the mean at SS and 26 to 38 ps after
it at FF, and the hold delay for FF cost up to 56 ps of setup at SS. Their own tree is as small as a station's. An engine whose port registers come before its station's
band registers gets buffers of its own ahead of its clock gate. The ``cfg_clk`` domain follows the mean of the
``clk`` registers through a line ahead of the divider. A station's band registers stand within its 54 by 37 um band,
so its branch is small and its leaves lie within about 15 ps of each other on the placed tree, where the register
branch, which spans the die, spreads its leaves over 100 ps.

The least insertion is set by the engines. At SS the trunk and the roots take about 0.12 ns, the spine run of up to
300 um to the farthest engine's clock gate and pin buffer about 0.25 ns at the 60 ps per 100 um of repeated M5 wire
that the tree builder gives, and the engine's own tree about 0.24 ns to its port registers, so the stations and with
them the mean of all registers come at about 0.65 to 0.70 ns at SS.

The routed layout moves the branches against the tree stage's estimate by amounts that differ from net to net,
since the extraction's capacitance depends on the neighbours of each wire. A station's band registers keep their
spread, so the ECO rounds on the routed layout read sign-off's extraction and move each station that lies more than
12 ps from its engines' port registers as a whole, taking buffers out of its root's delay line or putting more in,
at the delay of one buffer (about 26 ps at SS). The tree stage, each ECO round and the final layout report each
station's registers against its engines' port registers at SS and FF.

Resets
------

A reset asserts asynchronously through its synchronizer and releases after two edges of its clock. The handshake
outputs of each port behind a reset are ANDed with the synchronizer's output. They are therefore 0 from the moment
the reset asserts until the logic behind them has left reset, and no port accepts a transfer while that logic is in
reset. ``rst_n`` has one synchronizer at each end of the spine, so ``s_axis_tready`` at the north pins and
``m_axis_tvalid`` at the south pins fall at once without a path along the spine. The synchronizer of the ``cfg_clk``
domain is asserted by either ``s_axil_aresetn`` or ``rst_n``, so the AXI4-Lite handshakes also fall at once on
``rst_n``, while ``cfg_clk`` is stopped.

After ``rst_n`` rises, the south synchronizer releases after 2 ``clk`` edges, and ``reset_release`` holds the
``clk`` domain of the top and the ``cfg_clk`` domain in reset for 8 more ``clk`` cycles, so both leave reset 10
``clk`` cycles after ``rst_n`` rises. The release reaches the north end of the spine through the four stations 4 cycles
later, so ``llr_in``, ``llr_pack`` and ``dispatch`` leave reset 14 ``clk`` cycles after ``rst_n`` rises. From then on
``s_axis_tready`` follows the rule for first beats (see Codeword flow). After ``rst_n`` the engines are off and ENABLE
is 0, so it stays 0 until software has powered the engines up and set ENABLE.

.. list-table::
   :header-rows: 1

   * - reset
     - scope and effect
     - minimum length
   * - ``rst_n``
     - The whole block. It also resets the divider, so ``cfg_clk`` stops low. After release the ``clk`` domain holds
       the ``cfg_clk`` domain in reset for 8 ``clk`` cycles (4 ``cfg_clk`` cycles) and stays in reset itself until
       then. All codewords and answers in flight are lost without an answer. The engines end off, with
       ``dec_pwr_req`` 0, the clamps on and the engine clocks stopped, and the next power-up waits until
       ``dec_pgood`` has been seen 0.
     - 4 ``clk`` cycles
   * - ``s_axil_aresetn``
     - The ``cfg_clk`` domain alone. It never stops the divider. The registers take their reset values, so ENABLE
       and POWER_REQ are 0 and both slots invalid. A transaction in progress is dropped without a response. The
       ``clk`` domain goes on: codewords already dispatched are decoded and answered in order, codewords not started
       wait at the input, and ``pwr_seq`` drains the engines and powers them down.
     - 4 ``cfg_clk`` cycles (8 ``clk`` cycles)
   * - engine reset
     - One engine's flops. It comes from an always-on register of ``pwr_seq`` and is asserted whenever the engine is
       off. The engine registers it at its pin, and its flops reset synchronously.
     - 4 ``clk`` cycles, held 16 at power-up

These lengths are long enough for the following reasons.

* The synchronizers assert at once, so the handshake outputs fall in the first cycle of any reset, however short.
* A synchronous flop needs one clock edge with its reset asserted. A synchronizer's output stays asserted for the
  pulse and two more edges, so a 4-cycle ``rst_n`` gives each ``clk`` flop at least five edges of reset, and the
  hold after release adds eight more.
* The ``cfg_clk`` domain cannot see ``rst_n`` while its clock is stopped. The divider restarts when the ``rst_n``
  synchronizer releases, and the 8-cycle hold that follows gives the ``cfg_clk`` flops 4 ``cfg_clk`` edges of reset.
  The ``clk`` domain of the top, which reads the registers, is released by the same hold, so it never acts on a
  register that is still being reset.
* ``s_axil_aresetn`` gives the ``cfg_clk`` flops at least five ``cfg_clk`` edges of reset in the same way. The
  ``clk`` domain sees the registers' reset values from the first ``cfg_clk`` edge of the reset. A control-word write
  already on the load bus is one beat and completes, and its content is not used, because both slots are invalid.
* The stations clear the result bus while the top is in reset, because ``gather``'s result buffer loads the bus in every
  cycle of its reset and must hold no unknown value. Station 0 clears the bus 6 cycles after the ``clk`` domain of the
  top enters reset, once its clamp register has taken the reset relayed from the south end, and the cleared bus reaches
  the buffer 10 cycles after that domain enters reset. A 4-cycle ``rst_n`` holds the domain in reset for 13 cycles. The
  north units enter and leave reset 4 cycles after the south end, so they are held for as long.
* The engine registers its reset at the pin. Each engine flop resets at the next edge, or through at most two
  further register stages where the reset tree is pipelined, so 4 cycles reset all engine flops. At power-up
  ``pwr_seq`` holds the reset for 16 cycles, so that the first pulses of the restarted clock and the stations'
  registers are covered with margin.

``rst_n`` and ``s_axil_aresetn`` may be asserted and released in any order and at any time, including in each cycle of
a transfer between ``clk`` and ``cfg_clk``. With both asserted the ``cfg_clk`` domain leaves reset only after both are
released and the 8-cycle hold after ``rst_n`` has passed.

Power
-----

The UPF has two domains, the always-on top on VDD and the eight engines on VDD_DEC. The board's regulator cuts
VDD_DEC in power save on the request ``dec_pwr_req`` and reports supply-good on the asynchronous ``dec_pgood``. The
library has no isolation cells. Each engine output is clamped to 0 and each engine data input driven low by
plain gates of the top on VDD beside the engine's pins, under the station's clamp register. A clamped engine reads as
busy with no result (idle 0, result valid 0). The engine clock is gated by the ICG and the engine reset comes from
``pwr_seq``, because input gating of the clock would leave the engine without reset edges at power-up.

Power sequence
~~~~~~~~~~~~~~

``pwr_seq`` is on ``clk`` in the always-on domain. In the table, clamp means engine outputs read 0 and engine data
inputs driven 0, and clock means the engine clock gate's enable. The clamp, the engine reset and the clock enable leave
``pwr_seq`` at the south end and travel north one station a cycle, so the north row follows the south row 3 cycles
later. A count of N cycles is N ``clk`` cycles in the state.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - state
     - outputs
     - next state
   * - OFF
     - ``dec_pwr_req`` 0, clamp 1, engine reset 1, clock 0
     - UP_WAIT when POWER_REQ is 1 and the synchronized ``dec_pgood`` has been seen 0 since ``dec_pwr_req`` last
       fell
   * - UP_WAIT
     - ``dec_pwr_req`` 1, clamp 1, engine reset 1, clock 0
     - UP_RESET when the synchronized ``dec_pgood`` is 1, which starts the clock. DOWN_CLAMP when POWER_REQ is 0.
   * - UP_RESET
     - clock 1, engine reset 1, clamp 1
     - UP_SETTLE after 16 cycles, which releases the engine reset
   * - UP_SETTLE
     - clock 1, engine reset 0, clamp 1
     - UP_OPEN after 16 cycles, which releases the clamps
   * - UP_OPEN
     - clock 1, engine reset 0, clamp 0
     - ON after 16 cycles, in which the stations open their clamps and the idle flags cross the spine, so PWR_ON and
       DRAINED never read 1 before the idle flags are valid. DOWN_CLAMP when POWER_REQ is 0, which clamps again.
   * - ON
     - PWR_ON 1, clamp 0, engine reset 0, clock 1
     - DRAIN when POWER_REQ is 0
   * - DRAIN
     - PWR_ON 0, clamp 0, engine reset 0, clock 1, so dispatch stops at a codeword boundary
     - DOWN_CLAMP, which clamps, once dispatch has been stopped for 16 cycles, no load is in progress, every engine
       is idle and ``gather`` has no result pending from an engine
   * - DOWN_CLAMP
     - clamp 1
     - DOWN_RESET after one cycle, which asserts the engine reset
   * - DOWN_RESET
     - clamp 1, engine reset 1, clock 1
     - DOWN_STOP after 4 cycles, which stops the clock
   * - DOWN_STOP
     - clamp 1, engine reset 1, clock 0
     - OFF after one cycle, which drops ``dec_pwr_req`` and clears the flag of OFF

A write of POWER with bit 0 at 0 reaches ``pwr_seq`` at the 2nd ``clk`` edge after the ``cfg_clk`` edge that performs
it. Dispatch counts as stopped from the first ``clk`` edge at which ``run`` is 0, so with nothing to drain
``dec_pwr_req`` falls at the 9th edge after the write when ``run`` had been 0 for 16 cycles, and at the 24th when the
write itself cleared ENABLE.

In UP_RESET, UP_SETTLE, UP_OPEN, ON and DRAIN, a synchronized ``dec_pgood`` of 0 is a loss of supply (LOST). LOST is
a transition of one cycle to OFF, in which the clamps close, the engine reset asserts, the clock stops and
``dec_pwr_req`` falls together. A ``dec_pgood`` of 0 in UP_WAIT is not a loss, because the engines are not yet
supplied. If POWER_REQ falls during a power-up, the sequencer goes to DOWN_CLAMP, and there is nothing to drain. If
POWER_REQ rises again during DRAIN, the power-down completes, and the sequencer powers up from OFF as usual.

The flag of OFF is cleared whenever ``dec_pwr_req`` falls, for any reason including ``rst_n``, and set when the
synchronized ``dec_pgood`` is seen 0. Until then ``dec_pwr_req`` stays 0 and the clamps stay on. A supply-good left
over from before a power-down is therefore never taken as a new one.

A power-down clears ENABLE and both slot valid bits, because the control memories lose their contents when VDD_DEC is
cut. After power-up software reloads the control words and the slots while the decoder is drained, and then enables
it. A control-word write is accepted only while drained: ENABLE 0, engines on, dispatch stopped for 16 cycles, all
engines idle, no load in progress and no answer pending in ``gather``. A write therefore cannot be lost in a busy or
unpowered engine. Because DRAINED needs the 16 cycles, software polls DRAINED before it writes the window.

A loss of supply also clears POWER_REQ and sets PGOOD_LOST, and the answers are as follows.

* The load in progress is cut, and the codeword is consumed from the input to its end.
* ``gather``'s result buffer is discarded.
* A packet already started at the output is completed with zero data and error 1 on its remaining beats.
  ``gather``'s output stage holds two beats, the one on ``m_axis`` and one behind it. Counted from the ``clk`` edge at
  which the first synchronizer stage takes ``dec_pgood`` low, a beat that has entered the output stage by the 3rd edge
  leaves as decoded, and every later beat of the packet is cut.
* Every other codeword that was dispatched and not yet started at the output is answered in order by a single error
  beat, as an error codeword. This includes codewords whose results had already reached ``gather``, and a codeword
  dispatched in the 4 cycles before the loss reaches the north end of the spine.

IR drop
~~~~~~~

The static IR limit is 3% per rail at 1.25 times the power of eight engines decoding rate-1/2, 1944-bit codewords back
to back with early termination off. The sign-off command measures at the workload's power, and static drop scales
with current, and the limits are divided by 1.25. The drops of the two levels add, and the 3% is shared out.

========  ====================  ===============================  ==========
level     share at 1.25 times   limit at the workload's power    at 0.7 V
========  ====================  ===============================  ==========
engine    0.5%                  0.40%                            2.8 mV
top       2.5%                  2.00%                            14.0 mV
========  ====================  ===============================  ==========

The plan put an engine at about 47 mW (estimate). The engine's sign-off run measures 155.4 mW at the workload
(estimate, 129.2 mW of it in the macros), or about 6.9 W/mm2 over its 118.8 x 189.54 um outline, which makes the top's
grid the hard part; the top's grid is drawn for that figure. The VDD
rail has no engine share below it, and it is held to the same 2.00%. Over the engines the bumps alternate between
VDD_DEC and VSS, the bump grid's origin puts one column on the spine's center line, M8 and M9 are wide straps for both
rails, and each bump feeds the straps under its whole pad. A grid-only IR run at the estimated currents comes before
placement.

The drop analysis draws each engine's current from the middle of its 35 M6 supply pins, which lie on a line through
the engine's center, 20 um from one bump column and 30 um from the other. The worst nodes of both rails are these
pin middles. Most of their drop lies in the M8 straps that carry the current across the engine column to the bump
columns, and the next largest part in the engine's M6 pins between their middle and the nearest M7 strap of the same
rail. M8 and M9 already use the deck's widest strap (2 um) at its least spacing (1 um), so the top's grid takes its
margin from two choices.

* The M7 pair over each engine straddles the pins' middle, so each rail's strap begins 0.04 um from the point where
  the rail's current enters. The straps keep their width and pitch and lie over the engines only, where the top
  routes no signal.
* VDD needs M8 only to join its M7 and M9 straps in the spine, so it takes one M8 strap in 24, and VSS and VDD_DEC
  alternate in the other 23.

The first grid placed the M7 pair with the VSS strap on the pins' middle and the VDD_DEC strap 0.31 um away, and gave
VDD one M8 strap in 12, VDD_DEC six and VSS five. On release 1.0's layout it came within 0.02% of the limit.

=========  ====================  =======================  =======
rail       first grid (1.0)      this grid                limit
=========  ====================  =======================  =======
VDD        0.89%                 0.87%                    2.00%
VDD_DEC    1.98%                 1.78%                    2.00%
VSS        1.99%                 1.74%                    2.00%
=========  ====================  =======================  =======

Both columns are sign-off's drop at the workload's power (estimates). The second is release 1.0's layout with its grid
from M7 up replaced by this one. The M9 straps keep their places and widths (their ends follow the outermost M8
strap of their rail), the bumps and their pads are the same, and the vias keep their cut pitches. Release 1.1's
own layout with this grid reads VDD 0.90%, VDD_DEC 1.78% and VSS 1.74% in its sign-off run.

The SRAM powers are estimates of 1.6 mW (``fakeregfile_64x64``), 1.9 mW (``fakeregfile_128x64``) and 0.9 mW
(``fakeram7_256x32``) a macro, added to what the macros' Liberty gives. Power and IR figures that rest on them
are marked as estimates, and so are timing figures on macro paths, because the macros have only a typical
view.

Release 1.2 ECO
---------------

Release 1.1 is frozen. Release 1.2 changes its top by a functional ECO on release 1.1's routed top database, and the
engines are not touched. The RTL and testbench changes are patches in eco/ against release 1.1's files, which make
applies to a copy under the build folder, so rtl/ and tb/ stay those of release 1.1 and make still rebuilds release
1.1's databases.

The size of the change comes from the synthesis of the patched RTL with release 1.1's settings and the routed engine's
views (21,683 cells against release 1.1's 21,031 in runs/release_1_2.rst). The cones are traced by
``scripts/eco_cone.py`` back to register outputs, ports and constants, with synthesis's buffers left out.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - part
     - new flops
     - gates
     - replaces
   * - ``stats``: 64 counter bits, ``counted``, ``failed``, ``counted_held``, ``failed_held``, ``clear_seen``,
       ``clear_held``; the two adders with their clears
     - 70
     - 327
     - nothing
   * - ``regs``: ``count_clear``, and ``s_axil_rdata`` bits 5 to 7 and 16 to 31, which read 0 in release 1.1; the
       read multiplexer with words 5 and 6, the write decode of both addresses
     - 20
     - 210
     - the cones of ``s_axil_rdata`` bits 0 to 4 and 8 to 15, ``s_axil_rresp[1]`` and ``s_axil_bresp[1]`` (128 gates
       in release 1.1's synthesis, of which those that drive nothing else go), and the tie cells of the 19 read data
       outputs that were constant
   * - drivers of the 36 read data and response outputs
     - 0
     - 35
     - the 16 drivers of release 1.1; a driver that is the same cell on the same nets stays
   * - total
     - 90
     - 572
     - at most 144 gates, the flow's buffers on those paths and 19 tie cells

The 15 flops whose next state changes (``s_axil_rdata`` bits 0 to 4 and 8 to 15, ``s_axil_rresp[1]``,
``s_axil_bresp[1]``) keep their cells and places and take new cones. ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` stay
constant.

The [frozen] goals follow from these counts.

=================  =========  =================================================================================
figure             goal       derivation
=================  =========  =================================================================================
``cells_added``    740        90 flops, 572 gates, up to 8 leaf buffers (one for each 16 flops of a group at the
                              usual leaf load), and 10% for delay buffers of an ECO timing round
``cells_removed``  220        the 144 gates of release 1.1's cones, 19 tie cells, and one buffer of the flow's
                              repair for each of the 51 registers and outputs whose cones change
``cells_moved``    0          every existing cell is locked
``nets_rerouted``  1,125      572 gate outputs and 90 flop outputs, 125 nets of registers and ports that the cones
                              read, up to 97 nets of release 1.1's cones that lose a pin, 14 clock and scan nets,
                              and 25% for neighbours that the detailed router moves
=================  =========  =================================================================================

The ECO is a sequence of scripted stages on the routed database, each of which saves a database.

#. The start is release 1.1's final top database, the one that release 1.1's sign-off judged, as make rebuilds it.
   make signoff runs release 1.1's sign-off on that same file, and compares the digest that sign-off's report records
   with the start's before it runs the ECO's sign-off.
#. The patched RTL is synthesized with release 1.1's synthesis settings and the same engine views.
#. The fan-in cones of the changed registers, and of the output ports that they drive, are copied from the new
   netlist into the database. Register and port names match between the two, and gate and net names do not, so each
   cone is traced back to register outputs, ports and constants and joined to the database's nets there. The
   changed registers' old cones then drive nothing and are removed, with the tie cells of the output bits that read 0
   in release 1.1.
#. The new cells are placed in free sites beside the logic that they join. Every existing cell is LOCKED, fill is
   taken out only in the windows where new cells go, and only the new cells are legalized.
#. The new flops become scan flops of their drive and threshold, as in release 1.1. Release 1.1 stitched its chains
   before the tree was built and changes chains only between the clock nets of that stage (``clk``, ``cfg_clk`` and
   the divider), with a lockup latch at each change. The new flops on ``clk`` form one segment and those on
   ``cfg_clk`` another, each inserted between two consecutive flops of the same clock net, so no chain changes clock
   net there and no lockup latch is needed. Within a segment the tree's branches differ by at most the 10 ps by which
   the port branches lead the register branch, as they do in release 1.1's segments, and sign-off times shift hold on
   every link. Each segment goes into the shortest chain that passes a flop of its clock net near the new flops.
#. Each new flop is clocked by a new leaf buffer of the same cell as the leaf buffer of a reference register of its
   group, driven from the same net, and no new leaf buffer drives more flops than the reference's leaf buffer does, so
   its insertion delay follows that branch. The ``clk`` flops of ``stats`` follow the register branch of ``regs``,
   ``counted`` and ``failed``, which read ``m_axis_tready``, follow the south port branch, and the ``cfg_clk`` flops
   follow the leaf of the existing ``s_axil_rdata`` flops.
#. Every net whose pins changed loses its wires, the clock nets that feed the new leaf buffers included, and only
   these nets are routed again, by an incremental global route and a detailed route. Antenna repair and fill of the
   freed sites follow.
#. An ECO timing round on sign-off's extraction follows only if sign-off's timing of the routed ECO misses. The
   first routed ECO misses (runs/release_1_2.rst), and the flow has no such round yet.

The ECO's sign-off configuration includes the same limits as the top, runs the patched testbench on the patched RTL
and on both netlists, with coverage and mutants, proves the final netlist equal to the resynthesized RTL, and holds
the layout to release 1.1's by a [frozen] table, whose goals are derived below. Sign-off's routing check finds any net
left open, and the project's scan shift simulation runs through every chain of the final netlist, the new flops
included.

Sign-off levels
---------------

================  =============================  ==============================================================
level             design                         configuration
================  =============================  ==============================================================
``ldpc_engine``   designs/ldpc_engine.json       signoff/ldpc_engine.toml, with signoff/ldpc_engine.limits.toml
``ldpc_top``      design.json                    signoff/ldpc_top.toml, with signoff/ldpc_top.limits.toml
``ldpc_top_eco``  design.json of the patched     signoff/ldpc_top_eco.toml, with signoff/ldpc_top.limits.toml
                  copy, written by make
================  =============================  ==============================================================

``ldpc_top`` is release 1.1's top and ``ldpc_top_eco`` release 1.2's, the same top after the ECO (see Release 1.2
ECO).

The engine is tested where it stands by the top's testbench, and its power is that of ``u_engine_0`` in the top's
workload run. SLVT must be at most 35% of the cells of each level, which the project's own script measures.
