Release 1.2 ECO
===============

First build on release 1.1's rebuilt top
----------------------------------------

Release 1.1 was rebuilt in a fresh clone of 942a43b with an empty build folder by ``make THREADS=8 ENGINE_THREADS=8
TOP_THREADS=6 CHECK_THREADS=3 signoff``. It ran in one call from 20:49 to 23:42 (2 h 53 min, with the ECO's bench
run beside it for 12 minutes) and reported no error. The engine gave SIGNOFF PASS with 29 checks and release 1.1's top
SIGNOFF PASS with 30, and every project check passed. The flow's inputs at 942a43b are those of release 1.1.

The ECO's stages then ran on that build from the tree of d3afb9c, by ``make BUILD=... ENGINE_VIEWS=views
TOP_THREADS=6 eco-gds``, and the ECO's full sign-off run by ``signoff run signoff/ldpc_top_eco.toml -j 12`` with the
build's folders given by -D. The ECO's start, ``eco2/final/6_final.odb`` of the top, has the digest that release 1.1's
sign-off report records, which is the comparison that make signoff makes.

.. code-block:: text

   eco_cone: 90 new registers, 15 changed registers, 36 ports, 572 gates in their cones
   eco_cone: gates first reached from ports 35, u_regs 210, u_stats 327
   netlist: 17 ports keep their drivers
   netlist: 90 new registers, 555 gates, 0 tie cells, 124 inputs and ports joined to their new cones,
            111 cells of the old cones removed
   place: 646 new cells placed, largest move from the target 4.34 um
   clock_scan: 20 flops on cfg_clk into chain 0 between u_regs.s_axil_bresp\[1\]$_SDFFE_PN0P_ and
               u_regs.aw_addr_q\[10\]$_DFF_P_, 1.0 um from the segment, 575 to 595 top flops
   clock_scan: 70 flops on clk into chain 7 between u_gather.acc\[42\]$_SDFFE_PN0P_ and
               u_gather.u_output.skid_data\[48\]$_DFF_P_, 21.0 um from the segment, 574 to 644 top flops
   clock_scan: 14 leaf buffers for 90 new flops
   route: 786 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The stages took 6, 6, 12, 12, 655 and 67 s (registers, netlist, place, clock and scan, route, final). The resynthesized
patched RTL has 21,683 cells against release 1.1's 21,031.

Routing
~~~~~~~

The first trial of the route stage, on an earlier build, left 660 nets open, all of them nets that the netlist and
clock stages had created: the incremental global route had made no guides for them. A test on the saved database
showed that ``global_route -end_incremental`` reroutes only nets that change in its own session (``rerouting 0 nets``
after taking a net off its pins and putting it back, ``rerouting 2 nets`` after moving its pins to a new net). The route
stage now moves each touched net's pins to a new net of the same kind and name, and the detailed route ends with 0
violations and no open net.

Sign-off
~~~~~~~~

SIGNOFF FAIL with 27 checks passed. Equivalence of the final netlist with the resynthesized patched RTL, the RTL
comparison, the patched bench on the RTL and on both netlists (gatesim, 24 items), coverage, mutants, routing, DRC on
503 of 2,511 windows, LVS, IR, clocks, crossings and the ECO's goals pass. ``frozen`` failed in this run on the 111
removed cells and the 104 new clock-tree sinks and buffers, which its except list did not yet name. With the list now
in signoff/ldpc_top_eco.toml, ``--only frozen`` on the same build passes (7 items). ``record`` has no row for the ECO.

.. code-block:: text

   fail setup/func/SS: -0.25509 ns (at least 0), u_regs.count_clear$_SDFF_PN0_/QN to
        u_stats.fail_count[31]$_SDFFE_PN0N_/D; 353 of 10672 endpoints miss, by 39.74 ns in all
   fail output_setup/func/SS: -0.081218 ns (at least 0), u_clock_div.phase$_SDFF_PN0_/QN to cfg_phase
   fail hold/func/FF: -0.065768 ns (at least 0), u_stats.failed_held$_SDFF_PN0_/QN to
        u_stats.clear_seen$_SDFF_PN0_/SI; 8 of 10671 endpoints miss
   fail slew/func/SS: 256 pins over; worst u_stats.cw_count[2]$_SDFFE_PN0N_/SE 0.6335 ns (at most 0.32)

==========================  ==================  ==================  =========
figure                      release 1.1         ECO                 goal
==========================  ==================  ==================  =========
cells added                 .                   660                 740
cells removed               .                   111                 220
cells moved                 .                   0                   0
nets rerouted               .                   1,046               1,125
setup at SS                 0.0 ps              -255.1 ps
hold at FF                  +12.1 ps            -65.8 ps
worst output setup at SS    +33.8 ps            -81.2 ps
data slew at SS             284.4 ps            633.5 ps            320 ps
static drop (VDD_DEC)       1.785%              1.785%              2%
port skew, clk at SS        .                   21.5 ps             44.4 ps
cell area                   4,210.0 um2         4,290.3 um2
wire length                 438,049 um          450,332 um
==========================  ==================  ==================  =========

The causes, from the paths:

* The counters' increment. The path from ``count_clear`` passes an AO21 with 37 loads (183 ps) and nine gates of the
  carry chain. The clear and the beats taken at the last edges are single-cycle paths into the counters, and the
  increment is added at bit 0, so the carry chain lies on them. The ECO copies synthesis's gates with no repair.
* The scan links between new flops. Consecutive flops of the ``clk`` segment hang on different new leaf buffers and
  their links have no hold buffer.
* ``cfg_phase``. ``u_clock_div.phase`` now also drives the counters' logic.
* The scan enable pins. Each new flop's scan enable joins the net of its chain neighbour's, with no buffer of its own.

The next steps are a repair stage on the ECO's cells (a scan enable buffer for each group of new flops, repair of
slew and fanout, hold buffers on the new links and a buffer that keeps the counters' load off the ``cfg_phase``
driver) and, for the counters' setup, an increment whose carry chain depends on the counters alone, with the count
plus one and plus two formed from the counters and the beats and the clear only selecting among them. Those chains
then start and end at registers that change only at the ``clk`` edges with ``cfg_phase`` at 0, which the wrap proof
already shows, and can take a two-cycle path with that proof as its reason.

Project checks on the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-scripts`` on the first build's sign-off outputs: clamps, rails, the four-state power-cycle and reset runs,
clock tree, utilization, SLVT share, floorplan and scan shift pass. Scan shift ran through all eight chains of the
final netlist, chain 0 with 6,403 flops and chain 7 with 6,460, the new flops included. Flat timing fails on the same
setup and hold misses as sign-off; its 30 ps rule passes (stations within 24.5 ps of their engines at FF).

Flat timing lists 578 drivers without parasitics in every mode and corner, in two classes, and neither carries a timed
path:

* 576 in the engines, 72 in each: the 70 read data bits of the memories that no logic reads, and two placement
  buffers whose outputs drive nothing. The engine's SPEF writes no net without a load.
* 2 in the top: the AND3 cells of ``u_llr_in``'s ``ready_more`` and ``ready_last``, whose outputs drive nothing.

The script of this commit, run on release 1.1's sign-off outputs of the same build, gives the same two classes and
passes (FLAT PASS).

Not run on the ECO: ``make signoff`` from a clean checkout with the ECO, ``signoff run --release`` and ``make
handoff``.

Scan enable buffers and scan order
----------------------------------

The clock and scan stage now gives each group of new flops that shares a new leaf buffer a scan enable buffer
(BUFx4) beside it, fed from the net that the netlist stage used, and orders each scan segment one leaf's flops after
another, so that a link changes leaf only between groups. The stages from clock and scan onwards (8c7ee9c) ran again on the
same build (10 min 50 s), and ``signoff run --only frozen,goals,routing,parasitics,slack,electrical,clocks`` on the
result, then the full run (below). Scan shift (``check-scan-levels``) passes through all eight chains of its final
netlist.

.. code-block:: text

   clock_scan: 14 leaf buffers and 14 scan enable buffers for 90 new flops
   fail slew/func/SS: 191 pins over; worst eco_cell_191/A2 0.5485 ns (at most 0.32)
   fail setup/func/SS: -0.27458 ns (at least 0), u_regs.count_clear$_SDFF_PN0_/QN to
        u_stats.fail_count[31]$_SDFFE_PN0N_/D; 354 of 10672 endpoints miss, by 38.85 ns in all
   fail hold/func/FF: -0.041277 ns (at least 0), u_gather.acc[42]$_SDFFE_PN0P_/QN to
        u_stats.cw_count[16]$_SDFFE_PN0N_/SI; 5 of 10671 endpoints miss
   fail hold/func/SS: -0.024212 ns (at least 0), m_axis_tready to u_stats.counted$_SDFF_PN0_/D

==========================  ==================  ==================
figure                      first build         scan enable buffers
==========================  ==================  ==================
cells added                 660                 674
nets rerouted               1,046               1,057
setup at SS                 -255.1 ps           -274.6 ps
hold at FF                  -65.8 ps            -41.3 ps
hold at SS                  -36.8 ps            -25.2 ps (shift)
cfg_phase output at SS      -81.2 ps            -77.6 ps
slew at SS                  633.5 ps, 256 pins  548.5 ps, 191 pins
slew at TT                  625.8 ps, 141 pins  361.4 ps, 70 pins
slew at FF                  648.1 ps, 71 pins   267.7 ps, none over
==========================  ==================  ==================

The scan enable pins are no longer over the limit. The slew that remains is on the inputs of the counters' own
gates (``eco_cell_191`` is an OA222 of ``fail_count``'s read path), driven by synthesis's gates of high fanout that no
stage repairs. Hold now misses where the segment joins the chain (``u_gather.acc[42]`` into the first counter bit) and
on ``m_axis_tready`` into ``u_stats.counted``, whose new gate taps the input after release 1.1's hold buffer. Setup
lost 19.5 ps on the same path, which the legalization of 14 more cells beside the counters' gates changed. The
planned repair stage still stands, with the increment built from the counters alone.

The full run gives SIGNOFF OPEN with 28 checks passed, DRC on 503 of 2,511 windows and LVS among them, and only
slack, electrical and record open, each on its row of signoff/pending.

.. code-block:: text

   SIGNOFF OPEN ldpc_top_eco (not signed off): 28 passed; open: slack, electrical, record
