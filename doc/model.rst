Reference model
===============

The reference model is a Python 3 program in ``model/`` (NumPy is its only package). It holds the twelve codes of
IEEE Std 802.11-2020, Annex F, encodes test codewords, decodes them with the bit-exact arithmetic of the
specification, orders the control words of every code for the interlock, and writes the test vectors in
``tests/cases/``, which the testbench reads with ``$readmemh``. The vectors are committed together with their
generator, and the self-test fails when they are stale.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/gen_vectors.py``
     - rewrites every file in ``tests/cases/`` (deterministic, fixed seeds, about 2 s)
   * - ``python3 model/selftest.py``
     - checks the codes, the encoder and the decoder, and compares ``tests/cases/`` with a fresh generation; exit
       status 1 on any failure (about 4 s)
   * - ``python3 model/fer.py``
     - the frame-error-rate run below (about 85 s on one core)

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ldpc_codes.py``
     - base matrices, code sizes, systematic encoder, syndrome, structure check
   * - ``decoder.py``
     - layered offset min-sum decoder, early termination and parity result
   * - ``schedule.py``
     - control-word format, interlock stall count, block ordering
   * - ``channel.py``
     - seeded information bits, BPSK over AWGN, LLR quantization
   * - ``streams.py``
     - packing of LLRs into input beats and of information bits into output beats
   * - ``gen_vectors.py``, ``selftest.py``, ``fer.py``
     - the three commands above

Codes
-----

The base matrices are typed from IEEE Std 802.11-2020, Annex F, HT LDPC matrix definitions, Tables F-1 to F-3 (n = 648,
1296 and 1944). No copy of the standard was at hand, so the tables were taken from public transcriptions and compared
between independent ones. One entry, the shift 22 at block row 3, column 10 of the 1296-bit rate-2/3 code, rests on that
comparison alone. Each block row is written as the list of its nonzero blocks, column and shift. A block (c, s) in block
row l connects check row l x Z + i with codeword bit c x Z + (i + s) mod Z, so its Z x Z block is the identity with its
columns shifted right by s. Codes are numbered length code x 4 + rate code.

The encoder is systematic, so codeword bit i is information bit i for i below K x Z. It sums each block row over the
information columns, takes the first parity column as the sum of all rows (its three blocks have shifts 1, 0 and 1,
which add to the identity) and solves the dual diagonal row by row.

Decoder
-------

``decoder.decode`` follows the Decoding section of the specification, with its Arithmetic and Early termination and
parity result subsections, and is driven by the control words of the code. The APP values are kept in lane order, so the
stored rotation of the engine is not modelled. The rotation cannot change a result, because every read takes lane i of a
block (c, s) from APP[(i + s) mod Z]. Each layer is computed in one step over all its blocks and lanes.

* V2C = sat7(APP_rot - C2V_old), with C2V_old = 0 in the first iteration.
* min1, idx (first position of min1), min2 and sprod over the layer's blocks, and the layer syndrome on the hard
  decisions of APP_rot.
* The C2V magnitude is min2 at idx and min1 elsewhere, less the offset with a floor of 0, limited to 15. Its sign is
  sprod XOR (V2C < 0). APP_new = sat7(V2C + C2V_new).
* ``changed`` when the sign of APP_new differs from that of APP_rot.

After each iteration the model applies the three stopping rules of the specification in order and reports one of
the following outcomes with the parity result and the iteration count.

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - parity_ok
   * - early termination
     - early termination on and a clean iteration
     - 1
   * - limit, clean
     - limit reached with a clean iteration (early termination off)
     - 1
   * - limit, unchanged
     - limit reached, no decision changed, some layer not satisfied
     - 0
   * - limit, parity pass
     - limit reached and some decision changed
     - syndrome of the final decisions

The generator asserts on every codeword that parity_ok equals the syndrome check of the delivered decisions. The
result does not depend on the order of the blocks within a layer, because each block of a layer has its own column
and a tie for min1 gives min2 = min1.

Control words and stalls
------------------------

``schedule.py`` writes one word per nonzero block in the format of the specification (column in bits 4:0, shift
in bits 11:5, layer end in bit 12, code end in bit 13). It counts the stall cycles of each layer change with the
rule that a column at position p of a layer of d blocks is free at position k of the next layer when
(d - p) + k >= 8. A stall delays the remaining reads of that minimum pass, and the update pass that follows runs
without gaps, so the count of one layer change depends only on the two layers. The stalls per iteration are the sum
over the L layer changes, the last layer to the first included.

The order of the blocks within every layer is found by simulated annealing (seed 1000 + code) and compared with a lower
bound. A column that stays in layers l and l + 1 must move at least 8 - d_l positions later when d_l is below 8, and
only stall cycles can undo that. A column kept by a run of consecutive layers therefore needs at least the sum of 8 - d
over the run, less the room left in the last layer, in stall cycles. In the 648-bit rate-1/2 code the columns 0, 4 and 8
are in all 12 layers and 8 layers have 7 blocks, so every order costs at least 8 cycles an iteration. Every order found
meets its bound, so it is the best under the rule. At rates 2/3 to 5/6 the order of the standard already has no stall
and is kept.

.. list-table::
   :header-rows: 1

   * - code
     - n
     - rate
     - layers
     - blocks
     - stalls per iteration
     - of which last to first layer
   * - 0
     - 648
     - 1/2
     - 12
     - 88
     - 8
     - 0
   * - 1
     - 648
     - 2/3
     - 8
     - 88
     - 0
     - 0
   * - 2
     - 648
     - 3/4
     - 6
     - 88
     - 0
     - 0
   * - 3
     - 648
     - 5/6
     - 4
     - 88
     - 0
     - 0
   * - 4
     - 1296
     - 1/2
     - 12
     - 86
     - 2
     - 1
   * - 5
     - 1296
     - 2/3
     - 8
     - 88
     - 0
     - 0
   * - 6
     - 1296
     - 3/4
     - 6
     - 88
     - 0
     - 0
   * - 7
     - 1296
     - 5/6
     - 4
     - 85
     - 0
     - 0
   * - 8
     - 1944
     - 1/2
     - 12
     - 86
     - 3
     - 0
   * - 9
     - 1944
     - 2/3
     - 8
     - 88
     - 0
     - 0
   * - 10
     - 1944
     - 3/4
     - 6
     - 85
     - 0
     - 0
   * - 11
     - 1944
     - 5/6
     - 4
     - 79
     - 0
     - 0

The last column is the stall of the change from the last layer to the first.

Channel
-------

Information bits and noise come from Python's ``random.Random`` with a fixed seed for each vector set, because its
``random()`` sequence is kept across Python versions. Bit 0 is sent as +1 and bit 1 as -1 over AWGN with
sigma^2 = 1 / (2 R Eb/N0), where R is the code rate. The LLR 2y / sigma^2 is quantized as round(2 x LLR) and
saturated to -16 to 15, so one LLR step is 0.5. A noiseless codeword has the LLRs 15 (bit 0) and -16 (bit 1).

Vector files
------------

``tests/cases/codes.hex`` holds the control words of code c at lines c x 128 to c x 128 + 127, zero after the
code-end word, and ``stalls.hex`` holds one line per code with the stalls per iteration in bits 15:0 and the stall of
the last-to-first layer change in bits 31:16. Every file begins with the comment line
``// generated by model/gen_vectors.py``. Each vector set NAME has the following files, in lower-case hex with one
item a line.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - NAME.cfg.hex
     - 1
     - [0] ET_ENABLE, [7:4] OFFSET, [11:8] ITER_LIMIT, [23:16] number of codewords
   * - NAME.cw.hex
     - one a codeword
     - [31:16] s_axis_tuser, [15:0] input beats sent, with TLAST on the last
   * - NAME.in.hex
     - one an input beat
     - 128-bit s_axis_tdata, every codeword in order
   * - NAME.res.hex
     - one a codeword
     - [31:16] expected m_axis_tuser, [15:0] expected output beats
   * - NAME.out.hex
     - one an output beat
     - 64-bit m_axis_tdata, in order
   * - NAME.slot.hex
     - one a codeword
     - [15:0] SLOT0 and [31:16] SLOT1 register values that the codeword expects ([0] valid, [2:1] length, [4:3] rate)

The unused bits of the last input beat of a codeword carry random bits, which the decoder must ignore. The tag of a
codeword is its index in the set plus the set's base, so tags are distinct within a set and across sets.

Sets
~~~~

.. list-table::
   :header-rows: 1

   * - set
     - codes
     - codewords
     - ET
     - OFFSET
     - ITER_LIMIT
     - Eb/N0 (dB)
     - tag base
     - input beats
     - output beats
   * - workload
     - 1944 rate 1/2
     - 16
     - off
     - 1
     - 8
     - 2.0
     - 0x00
     - 1216
     - 256
   * - throughput
     - 1944 rate 5/6
     - 40
     - off
     - 1
     - 8
     - 4.0
     - 0x10
     - 3040
     - 1040
   * - codes
     - all 12
     - 24
     - on
     - 1
     - 8
     - 2.5, 3.0, 3.5, 4.0 by rate
     - 0x40
     - 1224
     - 348
   * - et
     - 648 rate 1/2, 1296 rate 3/4
     - 24
     - on
     - 2
     - 12
     - noiseless to -4.0
     - 0x60
     - 924
     - 264
   * - errors
     - 1944 rate 1/2 and error cases
     - 12
     - on
     - 1
     - 0
     - 3.0
     - 0x80
     - 652
     - 132
   * - backpressure
     - 648 rate 1/2 and 1944 rate 5/6, then 1296 rate 5/6 and 1944 rate 1/2
     - 12
     - on
     - 0
     - 8
     - 2.5 (rate 1/2), 4.0 (rate 5/6)
     - 0xA0
     - 687
     - 195

The decoded codewords of each set end as follows.

.. list-table::
   :header-rows: 1

   * - set
     - decoded
     - parity_ok 1
     - outcomes
   * - workload
     - 16
     - 16
     - limit, clean at 8 iterations (with early termination they would take 5 to 8)
   * - throughput
     - 40
     - 40
     - limit, clean at 8 iterations
   * - codes
     - 24
     - 21
     - early termination after 1 to 8 iterations, and 3 parity passes with parity_ok 0 (TUSER limits 1 and 2)
   * - et
     - 24
     - 16
     - early termination 15, parity pass with parity_ok 1 once and 0 four times, limit unchanged 4
   * - errors
     - 8 of 12
     - 5
     - early termination 5, limit unchanged 2 (both TLAST early), parity pass with parity_ok 0 once, and 4 error
       beats
   * - backpressure
     - 12
     - 12
     - early termination after 3 to 6 iterations

The codewords of a set fall into groups that need at most two codes, and ``NAME.slot.hex`` gives the slot contents
of each. Between groups the testbench clears ENABLE, waits for DRAINED, writes the control words of the new codes
from ``codes.hex`` and the slot registers, and enables the decoder again.

* workload and throughput use slot 0 alone, and errors uses slot 0 for 1944 rate 1/2 and leaves slot 1 invalid.
* codes has six groups of four codewords. Group g (0 to 5) holds code g in slot 0 and code g + 6 in slot 1, and its
  codewords alternate between them (g, g + 6, g, g + 6), so every group mixes two lifting sizes. TUSER limits of
  1 to 15 are mixed with limit 0, which selects ITER_LIMIT.
* et alternates 648 rate 1/2 (slot 0) and 1296 rate 3/4 (slot 1). The 1296-bit codeword of each pair is sent at
  1.5 dB more than the 648-bit one. The set covers every outcome that early termination allows: four noiseless
  codewords (two of them with TUSER limit 1), limits 2 and 3 that end in a parity pass with parity_ok 1 and 0, and
  undecodable codewords that end unchanged or after a parity pass with parity_ok 0.
* backpressure has two groups of six codewords, 648 rate 1/2 and 1944 rate 5/6 in slots 0 and 1, then 1296 rate 5/6
  and 1944 rate 1/2, so Z changes from each codeword to the next.

The errors set has ITER_LIMIT 0, so each of its codewords gives its own TUSER limit except the one that tests limit
0.

.. list-table::
   :header-rows: 1

   * - tag
     - codeword
     - beats sent
     - answer
   * - 0x80, 0x82
     - normal, limit 8
     - 76
     - decoded
   * - 0x81
     - TLAST early
     - 40
     - decoded with the missing LLRs as 0, error 1
   * - 0x83
     - TLAST late
     - 79
     - decoded from the first 76 beats, error 1
   * - 0x84
     - normal, limit 15
     - 76
     - decoded
   * - 0x85
     - reserved length (TUSER[1:0] = 3)
     - 4
     - one error beat
   * - 0x86
     - 1296 rate 2/3, in no slot
     - 51
     - one error beat
   * - 0x87
     - TUSER limit 0 with ITER_LIMIT 0
     - 76
     - one error beat
   * - 0x88
     - TLAST on the first beat
     - 1
     - decoded with LLRs 25 to 1943 as 0, error 1
   * - 0x89
     - reserved length
     - 1
     - one error beat
   * - 0x8A
     - TLAST late
     - 96
     - decoded from the first 76 beats, error 1
   * - 0x8B
     - normal, limit 2
     - 76
     - decoded

An LLR that crosses the last beat of an early TLAST is sent as 0, so the answer is the same whether the engine
reads it as 0 or takes its received low bits with zero high bits. A codeword with error 1 from TLAST keeps its own
parity_ok and iteration count. An error beat has tdata 0, tuser tag with error 1, parity_ok 0 and iterations 0.

Frame error rate
----------------

The table is a model figure for the 1944-bit rate-1/2 code at an iteration limit of 8, OFFSET 1 and early
termination on, with 2,000 frames a point, and its BER counts information bits. It was made by
``python3 model/fer.py``. No frame was delivered wrong with parity_ok 1.

.. list-table::
   :header-rows: 1

   * - Eb/N0 (dB)
     - frame errors
     - FER
     - BER
     - mean iterations
   * - 1.25
     - 1462 / 2000
     - 7.3e-01
     - 1.9e-02
     - 7.98
   * - 1.50
     - 700 / 2000
     - 3.5e-01
     - 3.8e-03
     - 7.84
   * - 1.75
     - 197 / 2000
     - 9.9e-02
     - 5.6e-04
     - 7.39
   * - 2.00
     - 18 / 2000
     - 9.0e-03
     - 2.5e-05
     - 6.64
   * - 2.25
     - 5 / 2000
     - 2.5e-03
     - 3.6e-06
     - 5.97

Self-test
---------

``python3 model/selftest.py`` checks the following and prints PASS or FAIL for each group.

* Every base matrix has 24 columns, 12, 8, 6 or 4 rows, no repeated column in a row, every shift in 0 to Z - 1, the
  first parity column with shifts 1, 0 and 1, the dual diagonal of shift 0 and no empty information column. The
  count of nonzero blocks and the sum of shifts of every code equal the values counted from the transcriptions of
  the standard's tables, so a mistyped shift fails.
* Random information bits encode to codewords whose syndrome is zero on a parity-check matrix expanded element by
  element, the information bits come first, and a flipped bit gives a nonzero syndrome.
* Noisy codewords of several codes, limits, offsets and noise levels decode to the same bits, parity result and
  iteration count with the generated block order, the reversed order and a random order. For Z of 27 and 54 the
  result also equals that of a second form of the arithmetic written check row by check row.
* The control words parse back to the base matrix with one layer end a layer and the code end on the last word, and
  their stalls equal ``stalls.hex``, the lower bound and a cycle count of every APP read over three iterations.
* The files of every set agree with each other in codeword and beat counts, tags are distinct and answered in
  order, every decoded codeword has its code in a slot, every error codeword is answered by one beat, and the codes
  set holds every code twice.
* A fresh generation in a temporary folder equals ``tests/cases/`` file for file.
