# Ataraxy-LDPC

Ataraxy-LDPC is the LDPC decoder array of a Wi-Fi 7 baseband modem, built in ASAP7 for 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C). It decodes the twelve IEEE 802.11 LDPC codes (n = 648, 1296 and 1944; rates 1/2 to 5/6) from
5-bit LLRs on a 128-bit AXI4-Stream input and returns tagged information bits with a parity result on a 64-bit
AXI4-Stream output. Eight identical engines (`ldpc_engine`, 81 offset min-sum lanes and 17 SRAM macros each) sit on
the switched rail VDD_DEC. The top (`ldpc_top`) on the always-on rail VDD packs the LLRs, loads idle engines over a
shared bus, gathers the answers in input order, and holds the AXI4-Lite registers, the power sequencer and the clamps.

<img src="doc/images/ldpc_top.png" height="420" alt="routed top: eight engines beside the central spine">
<img src="doc/images/ldpc_engine.png" height="420" alt="routed engine: APP banks north, C2V banks south">

The pictures show M2 to M4 of the routed top (left, 302.6 x 805.1 um) and of the routed engine (right, 118.8 x
189.54 um) of release 1.1. The top's was drawn from the GDS of the make signoff of bfa217d and the engine's from that
of f99e1eb; drawn again from the GDS that the make signoff of release 1.1 (086de78, runs/release.rst) built, both
came out the same, pixel for pixel. The top's picture differs from release 1.0's. The memories have no layout in the
kit and show as gaps. The picture of release 1.2's ECO (doc/images/ldpc_top_eco.png, `make eco-picture`
from the GDS of its second build in runs/release_1_2.rst) shows no difference at this scale, since the ECO's 674
cells stand in free sites of the spine's south end (x 145 to 159 um, y 4 to 142 um), beside the logic that they join. The clock enters on the west edge, in the channel between the middle rows of
engines.

**Release 1.1 is commit 086de78, and it is signed off in full.** `make signoff` ran once, uninterrupted, from a clean
checkout of that commit with an empty build folder at pinned thread counts (2 h 20 min; runs/release.rst, "Release
1.1"). Both levels' full `signoff run` give **SIGNOFF PASS**: the engine with 29 checks, the top with 30 (setup and
hold met in every mode at every corner, port registers within 15.2 ps, DRC, LVS, IR, equivalence, mutants and the
recorded figures among them). Every project check passes, flat timing's rule that station and engine port registers
lie within 30 ps included (21.9 ps at SS, 24.4 ps at FF). `signoff run --release` on the same build gives SIGNOFF
PASS at both levels (engine 29 checks, top 30), and `make handoff` on it passes (every view of both
levels written; load, timing and UPF checks of both levels). signoff/pending was empty at that commit.

**Release 1.2 is not built in full and not signed off.** It adds two read-only statistics counters, CW_COUNT
(0x014) and FAIL_COUNT (0x018), as a functional ECO on release 1.1's routed top. The RTL and bench changes are
patches in eco/ that make applies to a copy under the build folder, so rtl/ and tb/ stay release 1.1's, and the ECO
is a sequence of scripted stages on release 1.1's final top database (mk/eco.mk, flow/eco/). The patched bench passes
with coverage and mutants (`make bench-eco`, in CI), and the counters' wrap is proved (`make eco-formal`). The latest
build of the ECO, by stage commands on a rebuild of release 1.1 (runs/release_1_2.rst, ECO scripts
of 8c7ee9c), routes with no open net and passes equivalence with the resynthesized patched RTL, the patched bench on
both netlists, DRC, LVS, IR, clocks, frozen and the ECO's own goals (674 cells added, 111 removed, 0 moved, 1,057 nets
rerouted). It misses setup by 274.6 ps at SS in the counters' increment, hold by 41.3 ps at FF where the new scan
segment joins its chain and by 25.2 ps at SS on `m_axis_tready` into the counters, the `cfg_phase` output by 77.6 ps,
and slew at the counters' gates (548.5 ps against 320 ps), because no ECO stage repairs the synthesized gates
yet. These misses stand in signoff/pending, with the causes and the planned repair in the run record. Release 1.1 stays the signed-off
release, and `make signoff` now builds the ECO after it and fails until the ECO closes.

**Release 1.0 is commit 478ff42** and stays buildable from it. Both levels gave SIGNOFF PASS there, also under the
release bars, but the project's flat timing check failed on the 30 ps rule (96.3 ps at SS, 64.4 ps at FF), so its
top was not signed off in full.

## Targets and results

Figures are from the `make signoff` run of commit 086de78, release 1.1 (runs/release.rst), unless a row names another
run. Sign-off times setup and hold at SS, TT and FF, with extracted parasitics, 25 ps setup and 10 ps hold
uncertainty and 5% OCV. The last column gives release 1.0's figure (478ff42) where it differs. The margins marked
"aim" are the release's own aims beyond the specification's limits, and are not signed off.

| target | specification | release 1.1 | release 1.0, where different | from |
|---|---|---|---|---|
| core clock, engine | 0.8888 ns at SS | setup +30.7 ps at SS, hold +7.5 ps at FF, TNS 0, func and shift | | engine sign-off |
| core clock, top, setup | 0.8888 ns at SS; aim +10 ps at SS on every flop-to-flop path | 0.0 ps at SS in func, on lockup latches after `u_station_2.clamp_out` that borrow 41.8 to 50.4 ps; worst flop-to-flop path +2.6 ps (`u_gather.buffer_read_pointer[2]` to `u_gather.acc[58]`), **aim not met**; +1.1 ps in sleep; +77.1 ps at TT, +118.5 ps at FF | 0.0 ps at SS (a borrowing latch; flop to flop not reported), +3.2 ps in sleep, +86.1 ps at TT, +129.1 ps at FF | top sign-off, flop to flop from its endpoint table |
| core clock, top, hold | met at every corner; aim +10 ps at FF | +12.1 ps at FF, +14.8 ps at TT, +12.2 ps at SS, every mode | +6.1 ps at FF, +17.9 ps at SS | top sign-off |
| LLR input | 578 ps in, 578 ps out on ready | inputs met at every corner (worst `s_axis_tdata[41]`, +1.1 ps at SS); `s_axis_tready` +33.8 ps at SS | `s_axis_tready` +12.3 ps | top sign-off |
| flat timing across the levels | every mode and corner; aim +10 ps of hold | setup 0.0 ps at SS (+1.1 ps in sleep); hold +10.4 ps at FF in func and +4.7 ps in shift (`scan_in[1]` into engine 6's chain), **aim not met in shift**; every path into and out of the engines passes (worst +6.8 ps, setup into `u_engine_1` at SS) | hold +6.1 ps; engine paths worst +22.3 ps | check-flat-timing |
| station and engine port registers | within 30 ps | 21.9 ps at SS, 24.4 ps at FF; passes | 96.3 ps at SS, 64.4 ps at FF; failed | check-flat-timing |
| one engine, 1944 bits, rate 5/6, 8 iterations | at most 2,000 cycles with load and unload | 1,400 cycles (`FIGURE codeword_cycles`) | | bench run `throughput` |
| throughput, eight engines | at least 7.29 Gbit/s | 10.4 Gbit/s at 0.8888 ns | | top sign-off figure |
| port registers | within 5% of the period of their mean arrival | top 15.2 ps at SS (18.1 ps at TT, 21.5 ps at FF) against 44.4 ps, 0 of 243 over; engine 13.3 ps | top 31.2 ps | sign-off runs |
| mean clock arrival, top | | 650.4 ps at SS, 483.1 ps at TT, 387.2 ps at FF | 577.3, 431.4, 349.4 ps | top sign-off |
| clock pin slew | 60 ps at TT | engine 34.6 ps; top 52.0 ps | top 53.8 ps | sign-off runs |
| data slew | 320 ps (the Liberty's limit); aim 300 ps | engine 251.9 ps; top 284.4 ps at SS | top 294.6 ps | sign-off runs |
| SLVT share | at most 35% of cells per level | 0% at both levels (LVT and RVT only) | | check-utilization |
| engine outline | near 1:1.6 at 53%, at most 22,525 um2 | 118.8 x 189.54 um (1:1.60, 22,517 um2), 52.6% after routing | | engine sign-off, check-utilization |
| top outline | at most 248,000 um2 | 302.6 x 805.1 um (243,648 um2), channels 11.34 um, engine rows on the M4 pitch | | top sign-off, check-top-floorplan |
| engine cells | estimate 26,000, limit 52,000 | 49,450 synthesized; 57,344 routed with tree, hold and tap cells | | engine sign-off, check-utilization |
| top cells | | 21,031 synthesized; cell area 4,210 um2; wire 438,049 um | 21,691; 4,316 um2; 428,131 um | top sign-off (record) |
| scan | every flop a scan flop but the synchronizers; lockup latches | engine: 8 chains of 726 and 727 flops pass; top: 8 chains of 6,383 to 6,391 stages through the engines' chains shift (SCAN PASS) | | check-scan-levels |
| static IR, engine | 0.40% at the workload's power | VDD_DEC 0.240%, VSS 0.232% (estimate) | | engine sign-off |
| static IR, top | 2.00% at the workload's power; aim 1.90% on VDD_DEC and VSS | VDD 0.90%, VDD_DEC 1.78%, VSS 1.74% (estimate) | 0.89%, 1.98%, 1.99% | top sign-off |
| power, workload | 47 mW an engine planned | 155.2 mW an engine, most of it the memories' estimates; 1,255.4 mW in all, 13.5 mW of it on VDD | 1,256 mW in all | sign-off runs |
| DRC and LVS, engine | no error beyond a stock block's | pass (DRC on 46 of 228 windows) | | engine sign-off |
| DRC and LVS, top | no error beyond a stock block's | DRC passes on 503 of 2,511 windows (1,587,399 markers in 19 rules that stock blocks break too, not judged); LVS passes | 1,478,345 unjudged markers | top sign-off |
| isolation and rails on the final netlists | every engine output through a clamp, every cell on its rail | pass: 97 outputs of each engine clamped at the pin, no buffer between; the 32,033 top cells and 55,511 engine cells of the final netlists in the databases, every one on its rail | 32,176 top cells | check-final-clamps, check-final-rails |
| four-state checks on the final netlist | no unknown at top outputs or always-on flops; decode after power-up; no unknown control output after reset | pass: 2,399 cycles of power cycle with 8 codewords compared (engines by their RTL, backed by the engine's proof of its layout); reset run of 328 cycles passes | | check-final-xsim, check-final-xreset |
| bench | every run passes | every run passes on the RTL and on both netlists | | sign-off runs, checks bench and gatesim |
| coverage | 90% of lines and branches | top lines 99.8% (1,158 of 1,160), branches 99.2% (477 of 481); engine lines 100%, branches 99.0% | top 1,157 of 1,159 and 479 of 483 | sign-off runs |
| mutants | 26 of 30 and 14 of 20 in control logic | pass at both levels (top 27 of 30 and 19 of 20; engine 30 of 30 and 18 of 20); every survivor answered by a test, a proof or written reasoning (doc/verification.rst) | the same scores; the top's survivors 25 and 28 are numbered 26 and 29 now | sign-off runs |
| release bars | `signoff run --release` passes | engine SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks); `make handoff` passes | | runs/release.rst |

The power and IR figures rest on the specification's SRAM power estimates (1.6, 1.9 and 0.9 mW a macro); they are
estimates. The engine's measured 155 mW is over three times the planned 47 mW; the top's grid was widened for it.

## Closed and open

Closed: the specification and interface documents, the review table (rows 1 to 33), the reference model and its
vectors, the RTL of both levels at full size; the self-checking bench with coverage, mutants and the four-state
checks in CI; proofs behind the mutants that no bench can tell apart (`make formal`); constraints for every mode;
the engine at the specification's 53% outline, from synthesis to GDS and views by its own stages, SIGNOFF PASS; the
top from synthesis to GDS by its own stages with two scripted ECO rounds, SIGNOFF PASS; scan shift through both
levels on the final netlists; exit checks on the final netlists and flat timing across both levels, 30 ps rule
included, run by `make signoff`; `make handoff`; the integration notes (doc/integration.rst); release 1.0 (478ff42)
and release 1.1 (086de78); release 1.2's function, its patches, bench and wrap proof, its ECO stages, sign-off
configuration and [frozen] table, and the flat timing check's classes of drivers without parasitics (576 unloaded
memory read bits and placement buffers in the engines and 2 unloaded gates in the top, none on a timed path). Of
release 1.1's own aims: hold +12.1 ps at FF (aim +10 ps), static drop at most 1.78%
(aim 1.90%), data slew 284.4 ps (aim 300 ps); the top's parasitics fitted to sign-off's extraction; the ECO rounds
timing scan shift as sign-off does and repairing output ports.

Open in release 1.2, each a row of signoff/pending: the ECO's setup, hold and output misses and the slew at the
counters' gates above, the ECO's recorded figures, flat timing on the ECO (the same misses), and one `make signoff` from a
clean checkout with the ECO, `signoff run --release` and `make handoff` on the ECO'd top, none of which has run.
The ECO has no repair stage yet.

Open in release 1.1 (none of these is a sign-off limit):
- setup margin at SS: +2.6 ps flop to flop (`u_gather.buffer_read_pointer[2]` to `u_gather.acc[58]`) and +1.1 ps
  on the LLR input against the +10 ps aimed for. The ECO rounds trade hold buffers and thresholds only up to the
  hold margin, and their estimates of a swap's gain run high (13.6 ps estimated, about 7 ps measured). The lockup
  latches after `u_station_2.clamp_out` borrow up to 50.4 ps and report 0.0 ps;
- flat timing's hold in shift, +4.7 ps from `scan_in[1]` into engine 6's chain, against +10 ps aimed for; the top's
  sign-off reads this path through the engine's views;
- the estimates of single clock leaves lie up to 23 ps (tree stage) and 29 ps (global route) from sign-off's
  extraction, against the 15 ps aimed for; the ECO rounds correct the stations on sign-off's extraction at both
  corners;
- the engine's estimates lie +20 ps from its extraction at global route, a near-uniform offset; its stages keep the
  platform's values; the engine's own stages read their constraints before their parasitics;
- the divergence hold step of the ECO rounds reads setup in func only; shift's setup, which has large slack, is not
  checked there;
- DRC samples 46 of 228 windows of the engine and 503 of 2,511 of the top;
- the SRAM powers, and the power and IR figures built on them, are estimates.

## Changes in release 1.1

Release 1.0 stays as above, buildable from 478ff42. Release 1.1 changes the top's RTL in one place, its flow, the
bench and the documents:

- Parasitics: the top's layer resistances and capacitances fitted net by net to sign-off's extraction, and the clock
  pin's net, which crosses an empty channel, with the capacitance of a wire without neighbours
  (runs/parasitic_correlation.rst).
- Clock tree: a designed trunk to fixed roots at the middle of the spine; each station's band registers in a band
  beside their engines' pins, on a root of their own delayed to the engines' port registers; the LLR capture
  registers on a branch of their own; the port branches' delay lines laid along the spine to their trees
  (specification, Clock tree).
- ECO rounds: scan shift timed as sign-off times it (runs/top_hold_correlation.rst); output ports in the hold step;
  hold delay before the cell input nearest an endpoint on its hold path where the endpoint has no setup room; each
  station moved by buffers of its root's delay line to the nearest of its engines at the worse of SS and FF.
- RTL: TVALID selects the TREADY register's next value in one and-or cell (`select_gate`), where synthesis had
  three gates (runs/rtl_freeze.rst); the bench passes unchanged.
- Bench: the first-beat check starts at the edge that the interface gives for each event, with a run `window` that
  offers a first beat on each edge around each bound.
- Grid: the engines' M7 strap pairs centred on their pins and VDD on one M8 strap in 24 (runs/top_ir_grid.rst).

The trials on the way (runs/top_closure.rst) found, in order: the LLR input's setup at SS and hold at FF could not
both be met while the north branch's wires put the capture registers 26 to 38 ps after the mean at FF; the TREADY
register's three gates; and station 2 within the station step's mark at SS but 29.2 ps before its engines at FF.
CI (`.ci/run` with an empty HOME) passed on 246cc12, the commit that declares release 1.1, in 9 minutes; the
commits after it change documents only.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's self-test, the bench with coverage and mutants through `signoff`, release 1.2's patched bench
with coverage and mutants through the ECO's configuration, the counters' wrap proof, the engine from synthesis to
global placement with its floorplan, supply and SLVT checks, the top's synthesis on views of the placed engine,
`signoff run --early` on both levels, and the clamp, four-state reset and four-state power-cycle checks on the top's
netlist. It takes about 21 minutes with `make -j 2 THREADS=6 ci` (a clean clone of d3afb9c with an empty HOME, with other runs on the machine).

Other targets: `make signoff` (both levels from synthesis to GDS and views, the engine's full `signoff run` beside
the top's build, release 1.2's ECO beside release 1.1's top sign-off, a check that the ECO started from the database
that sign-off judged, the ECO's full `signoff run`, then the project's exit checks on the final netlists and its flat
timing, clock tree, utilization, floorplan and scan shift checks on the engine's and the ECO's sign-off outputs; not
yet run with the ECO, and 2 h 20 min without it in that of 086de78, release 1.1, at 8 threads),
`make eco-gds` (release 1.2's ECO stages: patched copy, synthesis, cones, placement, clock and scan, route, final views
and GDS, each saving a database), `make bench-eco` and `make eco-formal` (release 1.2's bench and wrap proof),
`make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and UPF of both levels from the
databases that sign-off judged, under build/handoff), `make formal` (the sequencer proofs, outside CI),
`make all` (both levels to GDS, the top through two ECO rounds and release 1.2's ECO, each of which reads the parasitics of a
`signoff run --only parasitics` of the layout before it), `make place` (both levels to global placement), `make vectors` (regenerates
tests/cases from the model), `make pictures`, `make project-checks` (the netlist checks, on the latest databases).

Build results go to `build/` (a plain folder, or a link to a cache folder); nothing under it is committed.

## Tools

The project needs the `signoff` command (sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME` (synthesis only; the later stages are the project's own Tcl in `flow/`), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make and ImageMagick
(`convert`, for the pictures).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog: rtl/engine, rtl/top, rtl/common (package, wrappers of clock gates, synchronizers, the clock mux and the select gate), rtl/macros (own models of the SRAM macros at their LEF pins) |
| tb/ | the self-checking top-level bench |
| eco/ | release 1.2's RTL and bench patches against release 1.1, and the counters' wrap proof |
| model/ | the bit-exact reference model, the control-word generator and the vector generator |
| tests/ | tests/cases (vectors written by the model), tests/unit (engine unit check), tests/xsim (four-state and scan benches) |
| sdc/, upf/ | constraints by mode for both levels, and the power intent |
| flow/ | ORFS synthesis settings and the own stages of both levels, and release 1.2's ECO stages (flow/eco) |
| mk/ | make rules of the project checks, the hand-off and release 1.2's ECO |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, review table, integration notes, model and verification |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |
