Engine scan chains and clock tree
=================================

``make engine-chains`` stitches the 5,816 scan flops of the placed engine into eight chains, and
``make engine-cts`` builds the clock tree, hangs the memories on it and repairs setup and hold at
SS and FF. Figures are from placement parasitics, with the 5% and 10% derates of the SDC.

Scan chains
-----------

The flops are cut by height into eight bands of equal count, chain 0 at the south. Each band is
walked as a serpentine of eight strips that leaves the east edge going west and comes back to it,
so both ends of every chain lie near the scan pins. ``scan_in`` gets an input buffer beside its
pin, and the end of each chain takes the tied input of the output buffer of ``scan_out``.

.. code-block:: text

   scan_chains: chain 0 of 726 flops, 209 changes of clock branch, upright at scan_out
   scan_chains: chain 1 of 727 flops, 164 changes of clock branch, inverted at scan_out
   scan_chains: chain 7 of 727 flops, 35 changes of clock branch, inverted at scan_out

SDFH has only QN, so each stage inverts and a bit reaches ``scan_out`` inverted once for every
flop of its chain. The chains pass between the ungated tree and the 18 gated branches 1,254 times
in all. The engine has one clock and the branches are timed together, so no lockup latch is
placed. The order, clock net and place of every flop are in ``reports/scan_chains.tsv``, which a
shift simulation reads.

Memories on the register tree
-----------------------------

The memories' clock pins leave the clock net before ``clock_tree_synthesis`` and join the
finished tree afterwards. The tree is of BUFx12 with the clock wire on M5. The first attempts:

1. Each memory pin on the nearest leaf net. The leaves lie 28 to 41 um from the app banks' clock
   pins, whose two pins load 50 fF, so the pins were clocked 100 to 170 ps after the registers,
   and hold repair ran out of buffers:

   .. code-block:: text

      -201.46 hold skew  (wclk of app bank 0 at 453.53 ps, registers at 282.07 ps)
      final |  4 | 10088 | 0 | +6.7% | -25.438 | -194.686 | u_app_mem/g_bank[0].u_macro/wdata_in[22]
      [ERROR RSZ-0060] Max buffer count reached.

2. A BUFx12 for each memory, beside the nearest leaf buffer, left to the legalizer. The strip
   under the app row is full, so the buffers landed up to 70 um from the pins. The tree was
   complete, at 8,980 hold buffers (+5.9% area), with the app banks still 104 ps late.

3. The buffer fixed at the row nearest the pins, one level above the leaf buffers. The app
   banks' clock pins sit at the top of the macros, 26 um above the nearest row, and two 25 fF pins
   at the end of that wire gave 89 ps of slew at FF. 7,628 hold buffers.

4. One buffer for each pin, side by side in that row, clear of the taps (a first try overlapped
   two taps, ``DPL-0033``). This is the stage as it stands.

=============================  ============  ============  ============
figure                         trial 2       trial 3       stage
=============================  ============  ============  ============
memory buffers                 17            17            33
setup WNS, SS, before repair   +49.4 ps      +44.3 ps      +45.8 ps
hold WNS, FF, before repair    -73.6 ps      -58.8 ps      -39.2 ps
hold TNS, before repair        -52.0 ns      -38.4 ns      -25.8 ns
hold buffers                   8,980         7,628         6,541
hold WNS, SS and FF, repaired  +23.8, +14.3  +22.7, +11.7  +27.2, +12.3
=============================  ============  ============  ============

Trials 2 and 3 had earlier RTL. The memory clock pins now arrive 150 to 171 ps after the clock
port at FF, while the registers that read them take theirs near 199 ps, so the memories are
clocked about 30 ps early. Setup into the memories had 200 ps to spare.

Clock gates
-----------

The tree builder puts the 18 clock gates on a tree of their own (``Clock net "clk" for macros has
18 sinks``), and their branches come out short:

.. code-block:: text

    344.15 source latency u_pipeline_control/g_lane_copy[5].u_copy/q[13]$_DFF_P_/CLK ^
   -166.16 target latency g_bank[5].u_state_gate/u_cell/CLK ^
    202.99 setup skew

That skew lies on the enable paths into the gates, which still meet setup, and on paths from gated
to ungated registers. It is not balanced further here. ``-balance_levels`` is obsolete in this
version of the tree builder (``CTS-0132``), and its dummy load cell has no layout (``CTS-0118``),
so the tree is built with ``-dont_use_dummy_load``.

Result
------

==================================  ==============
figure                              after the tree
==================================  ==============
setup WNS, SS                       +45.8 ps
setup WNS, FF                       +200.0 ps
hold WNS, SS                        +27.2 ps
hold WNS, FF (margin 15 ps)         +12.3 ps
TNS, setup and hold                 0
cell area                           11,552 um2
utilization                         50%
stage time (8 threads)              100-111 s
==================================  ==============

On the routed database, sign-off's ``clocks`` check passed (10 of 10 items), with 36.0 ps of clock
slew at TT, 59.9 ps of skew, 14.8 ps of port skew and 295 ps of mean latency. The gated branches
were not balanced further.
