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
189.54 um), both from the GDS that `make signoff` built from a clean checkout of commit 478ff42 (runs/release.rst).
The memories have no layout in the kit and show as gaps. The clock enters on the west edge, in the channel between
the middle rows of engines.

**Release 1.0 is commit 478ff42.** `make signoff` ran once, uninterrupted, from a clean checkout of that commit at
pinned thread counts (3 h 22 min; runs/release.rst). Both levels' full `signoff run` give **SIGNOFF PASS**: the
engine with 29 checks, the top with 30 (setup and hold met in every mode at every corner, port registers within
31.2 ps, DRC, LVS, IR, equivalence, mutants and the recorded figures among them). `signoff run --release` on the same build gives SIGNOFF PASS at both levels too.

**The top is not signed off in full**: one project check fails. Flat timing across both levels meets setup and hold
in every mode, but its rule that station and engine port registers lie within 30 ps of each other (the architecture's
budget for the engine boundary) fails: up to 96.3 ps apart at SS and 64.4 ps at FF. Four attempts did not close it
(runs/top_closure.rst); it stands in signoff/pending with its cause. Every path across the engine boundary passes
flat all the same (worst +22.3 ps). All other project checks pass: the exit checks on the final netlists (clamps,
rails, four-state power cycle and reset), the clock trees, utilization and SLVT share, scan shift through both levels
and the floorplans. `make handoff` on the release build wrote every view of both levels and its load, timing and UPF checks passed.

## Targets and results

Figures are from the `make signoff` run of commit 478ff42 (runs/release.rst) unless a row names another run. Sign-off
times setup and hold at SS, TT and FF, with extracted parasitics, 25 ps setup and 10 ps hold uncertainty and 5% OCV.

| target | specification | measured | from |
|---|---|---|---|
| core clock, engine | 0.8888 ns at SS | setup +30.7 ps at SS, hold +7.5 ps at FF, TNS 0, func and shift | engine sign-off |
| core clock, top | 0.8888 ns at SS | setup 0.0 ps at SS (a lockup latch that borrows; +3.2 ps in sleep), +86.1 ps at TT, +129.1 ps at FF; hold +17.9 ps at SS, +6.1 ps at FF; func, sleep and shift; mean clock arrival 577.3 ps at SS | top sign-off |
| LLR input | 578 ps in, 578 ps out on ready | inputs met at every corner (`s_axis_tdata[110]`, 0.65 ps short in the run of d4bcb22, passes); `s_axis_tready` +12.3 ps at SS | top sign-off |
| flat timing across the levels | every mode and corner | setup 0.0 ps at SS (+3.2 ps in sleep), hold +6.1 ps at FF; every path into and out of the engines passes (worst +22.3 ps, hold out of `u_engine_4` at FF) | check-flat-timing |
| station and engine port registers | within 30 ps | up to 96.3 ps apart at SS, 64.4 ps at FF; fails (four attempts, runs/top_closure.rst) | check-flat-timing |
| one engine, 1944 bits, rate 5/6, 8 iterations | at most 2,000 cycles with load and unload | 1,400 cycles (`FIGURE codeword_cycles`) | bench run `throughput` |
| throughput, eight engines | at least 7.29 Gbit/s | 10.4 Gbit/s at 0.8888 ns | top sign-off figure |
| port registers | within 5% of the period of their mean arrival | top 31.2 ps at SS against 44.4 ps, 0 of 243 over (`u_pwr_seq.request`, 49.8 ps in the run of d4bcb22, moved to a leaf near the mean by the first ECO round); engine 13.3 ps | sign-off runs |
| clock pin slew | 60 ps at TT | engine 34.6 ps; top 53.8 ps | sign-off runs |
| data slew | 320 ps (the Liberty's limit) | engine 251.9 ps; top 294.6 ps at SS | sign-off runs |
| SLVT share | at most 35% of cells per level | 0% at both levels (LVT and RVT only) | check-utilization |
| engine outline | near 1:1.6 at 53%, at most 22,525 um2 | 118.8 x 189.54 um (1:1.60, 22,517 um2), 52.6% after routing | engine sign-off, check-utilization |
| top outline | at most 248,000 um2 | 302.6 x 805.1 um (243,648 um2), channels 11.34 um, engine rows on the M4 pitch | top sign-off, check-top-floorplan |
| engine cells | estimate 26,000, limit 52,000 | 49,450 synthesized; 57,344 routed with tree, hold and tap cells | engine sign-off, check-utilization |
| scan | every flop a scan flop but the synchronizers; lockup latches | engine: 8 chains of 726 and 727 flops pass; top: 8 chains of 6,383 to 6,391 stages through the engines' chains shift (SCAN PASS) | check-scan-levels |
| static IR, engine | 0.40% at the workload's power | VDD_DEC 0.240%, VSS 0.232% (estimate) | engine sign-off |
| static IR, top | 2.00% at the workload's power | VDD 0.89%, VDD_DEC 1.98%, VSS 1.99% (estimate) | top sign-off |
| power, workload | 47 mW an engine planned | 155.2 mW an engine, most of it the memories' estimates | engine sign-off |
| DRC and LVS, engine | no error beyond a stock block's | pass (DRC on 46 of 228 windows) | engine sign-off |
| DRC and LVS, top | no error beyond a stock block's | DRC passes on 503 of 2,511 windows (1,478,345 markers in 19 rules that stock blocks break too, not judged); LVS passes | top sign-off |
| isolation and rails on the final netlists | every engine output through a clamp, every cell on its rail | pass: 97 outputs of each engine clamped at the pin, no buffer between; the 32,176 top cells and 55,511 engine cells of the final netlists in the databases, every one on its rail | check-final-clamps, check-final-rails |
| four-state checks on the final netlist | no unknown at top outputs or always-on flops; decode after power-up; no unknown control output after reset | pass: 2,399 cycles of power cycle with 8 codewords compared (engines by their RTL, backed by the engine's proof of its layout); reset run of 328 cycles passes | check-final-xsim, check-final-xreset |
| bench | every run passes | every run passes on the RTL and on both netlists | sign-off runs, checks bench and gatesim |
| coverage | 90% of lines and branches | top lines 99.8%, branches 99.2%; engine lines 100%, branches 99.0% | sign-off runs |
| mutants | 26 of 30 and 14 of 20 in control logic | pass at both levels (top 27 of 30 and 19 of 20; engine 30 of 30 and 18 of 20); every survivor answered by a test, a proof or written reasoning (doc/verification.rst) | sign-off runs |

The power and IR figures rest on the specification's SRAM power estimates (1.6, 1.9 and 0.9 mW a macro); they are
estimates. The engine's measured 155 mW is over three times the planned 47 mW; the top's grid was widened for it.

## Closed and open

Closed: the specification and interface documents, the review table (with the review of the 53% outline and the
clock plan, rows 23 to 30), the reference model and its vectors, the RTL of both levels at full size; the
self-checking bench with coverage, mutants and the four-state checks in CI; proofs behind the mutants that no bench
can tell apart (`make formal`); constraints for every mode; the engine at the specification's 53% outline, from
synthesis to GDS and views by its own stages, SIGNOFF PASS; the top from synthesis to GDS by its own stages with two
scripted ECO rounds, SIGNOFF PASS, its timing met at sign-off in every mode at every corner and flat across the
levels; scan shift through both levels on the final netlists; `make signoff` from a clean checkout in one call; exit
checks on the final netlists run by `make signoff`; `make handoff` (views of both levels from the databases that
sign-off judged, with their own load and timing checks); the integration notes (doc/integration.rst). After the
release: the top's parasitics fitted to sign-off's extraction, the ECO rounds' timing of scan shift as sign-off
times it, and the bench's first-beat bounds by event with their run.

Open in release 1.0 (signoff/pending then had the 30 ps row alone):
- flat timing's 30 ps rule, 96.3 ps at SS and 64.4 ps at FF; the commits after the release meet it on a trial
  layout (below) but not yet on a build of one commit;
- small margins that one layout change can break: top setup 0.0 ps at SS (a lockup latch that borrows), hold
  +6.1 ps at FF, VDD_DEC and VSS drop 1.98% and 1.99% of 2.00% (estimates), data slew 294.6 of 320 ps;
- the engine's own stages read their constraints before their parasitics, as the top's did until 1e01089; the
  engine is signed off and its stages were left as they are;
- DRC samples 46 of 228 windows of the engine and 503 of 2,511 of the top.

Open on main after the release (signoff/pending has both misses with their figures and causes):
- the LLR input misses setup by 55.6 ps at SS on the trial layout with the station branches, since the tree's mean
  arrival rose from 577 ps to 679 ps at SS; the tree needs a mean that comes earlier, or the input's hold delay
  placed where it sees less of the derates;
- the AXI4-Lite outputs miss hold by up to 12.1 ps at FF in shift on that layout; the ECO rounds list register
  inputs for hold and not output ports;
- the estimates of single clock leaves still lie up to 23 ps (tree stage) and 29 ps (global route) from sign-off's
  extraction, against the 15 ps aimed for; the ECO rounds correct the stations on sign-off's extraction;
- at FF the stations come up to 18 ps before their engines where they sit on them at SS, since the delay lines and
  the engines' own trees scale differently between the corners;
- the margins aimed for (+10 ps of setup and hold, 1.90% drop, 300 ps of data slew) are not yet shown on a routed
  layout; the new grid has not been through the router;
- the engine's estimates lie +20 ps from its extraction at global route, a near-uniform offset; its stages keep the
  platform's values.

## Work after the release

Release 1.0 stays as above, buildable from 478ff42; every figure of the table comes from it. The commits after it
work towards a release 1.1 in which the top is signed off in full, with margin, and change the top's flow, the
bench and the documents. None of them is signed off yet.

- Parasitics: the top's layer resistances and capacitances are fitted net by net to sign-off's extraction of the
  release layout, and the clock pin's net, which crosses an empty channel, takes the capacitance of a wire without
  neighbours (runs/parasitic_correlation.rst). On the release layout the tree stage's estimate of the leaves moved
  from +109 ps to +2 ps of sign-off's extraction on average; on the first layout with the trunk it lies +1.4 ps from
  it (-22.6 to +23.3 ps), and the global-route estimate +11.2 ps (-13.7 to +29.2 ps).
- Clock tree: a designed trunk (the pin's net to one fixed buffer at the spine's edge, then fixed roots at the
  middle of the spine, kept from repair) puts the roots at about 120 ps at SS; each station's band registers, the
  registers that the flat check counts, stand in a band beside their engines' pins and hang on a root of their own,
  delayed to the engines' port registers; the ECO rounds move a whole station by buffers of that delay line
  (specification, Clock tree and Load bus and relays). No RTL change is needed: every hop of the band registers fits
  a cycle at SS on the specification's estimate, and no latency at the ports changes.
- ECO rounds: their sessions time scan shift as sign-off does, since the clock gates' views no longer disable their
  arc (runs/top_hold_correlation.rst), and they aim at +10 ps of setup and hold and 300 ps of data slew.
- Bench: the first-beat check starts at the edge that the interface gives for each event (6 after a write response,
  10 after `s_axil_aresetn`, 11 after a supply loss); it was 8 for all, which the design misses by up to three
  edges after a reset or a loss, in a window that no run had offered a beat in. A new run, `window`, offers a first
  beat on each edge around each bound, and fails on the old bounds.
- Specification: the bands and the relays, the trunk, and three findings of a review of those sections (review
  table rows 31 to 33).
- Grid: the engines' M7 strap pairs centred on their pins and VDD on one M8 strap in 24; sign-off's IR check on the
  release layout with that grid reads VDD_DEC 1.78% and VSS 1.74% (1.98% and 1.99%) (runs/top_ir_grid.rst). No
  layout has been routed with it yet.

The first build with these changes (runs/top_closure.rst, "First build with the trunk, the bands and the station
branches") stopped in its second ECO round on a fault of the station step of that time, which has since been
replaced. The present ECO rounds, run on that build's final layout, took the whole of that layout to sign-off in a
trial (its stages up to the final layout are those of 785aa67, its ECO rounds those of b120727). Sign-off fails on
slack and on the record's figures and passes every other check, DRC, LVS and mutants included: setup -55.6 ps at SS
on the LLR input (135 endpoints), and output hold -12.1 ps at FF in shift on `s_axil_rresp`, which the ECO rounds do
not repair. The mean clock arrival at SS came to 679 ps against 577 ps, since every register now follows stations
that follow the engines' port registers, and the LLR input budget pays the derates on it. Flat timing on that layout
passes its 30 ps rule for the first time (stations and their engines' port registers within 12.6 ps at SS and
26.0 ps at FF in every mode, against 96.3 ps and 64.4 ps in release 1.0) and fails on the same setup and hold.
Both misses stand in signoff/pending. No build has yet been made by one call from a commit with all of these
changes, and `signoff run --release` and `make handoff` have not run on one. CI passed with an empty HOME on 5b37d96 (12 minutes).

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's self-test, the bench with coverage and mutants through `signoff`, the engine from synthesis to
global placement with its floorplan, supply and SLVT checks, the top's synthesis on views of the placed engine,
`signoff run --early` on both levels, and the clamp, four-state reset and four-state power-cycle checks on the top's
netlist. It takes about 15 minutes with `make -j 2 THREADS=6 ci`.

Other targets: `make signoff` (both levels from synthesis to GDS and views, the engine's full `signoff run` beside
the top's build, the top's, then the project's exit checks on the final netlists and its flat timing, clock tree,
utilization, floorplan and scan shift checks on sign-off's outputs; 2 h 40 min in the run of d4bcb22 and 3 h 22 min in that of 478ff42, with other runs beside it, at 8 threads),
`make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and UPF of both levels from the
databases that sign-off judged, under build/handoff), `make formal` (the sequencer proofs, outside CI),
`make all` (both levels to GDS, the top through two ECO rounds, each of which reads the parasitics of a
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
| rtl/ | SystemVerilog: rtl/engine, rtl/top, rtl/common (package, wrappers of clock gates, synchronizers and the clock mux), rtl/macros (own models of the SRAM macros at their LEF pins) |
| tb/ | the self-checking top-level bench |
| model/ | the bit-exact reference model, the control-word generator and the vector generator |
| tests/ | tests/cases (vectors written by the model), tests/unit (engine unit check), tests/xsim (four-state and scan benches) |
| sdc/, upf/ | constraints by mode for both levels, and the power intent |
| flow/ | ORFS synthesis settings and the own stages of both levels |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, review table, integration notes, model and verification |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |
