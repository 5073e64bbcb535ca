# Ataraxy-LDPC

Ataraxy-LDPC is the LDPC decoder array of a Wi-Fi 7 baseband modem, built in ASAP7 for 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C). It decodes the twelve IEEE 802.11 LDPC codes (n = 648, 1296 and 1944; rates 1/2 to 5/6) from
5-bit LLRs on a 128-bit AXI4-Stream input and returns tagged information bits with a parity result on a 64-bit
AXI4-Stream output. Eight identical engines (`ldpc_engine`, 81 offset min-sum lanes and 17 SRAM macros each) sit on
the switched rail VDD_DEC. The top (`ldpc_top`) on the always-on rail VDD packs the LLRs, loads idle engines over a
shared bus, gathers the answers in input order, and holds the AXI4-Lite registers, the power sequencer and the clamps.

<img src="doc/images/ldpc_top.png" height="420" alt="routed top: eight engines beside the central spine">
<img src="doc/images/ldpc_engine.png" height="420" alt="routed engine: APP banks north, C2V banks south">

The pictures show M2 to M4 of the routed top (left, 309 x 825 um; `make top-picture`, from the GDS of the top stages
at commit 3d44af5) and of the routed engine (right, 122 x 195.2 um; `make engine-picture`, from the GDS of the engine
stages at commit d71acee). The memories have no layout in the kit and show as gaps.

**The engine is signed off; the top is not.** The RTL is frozen at commit 013999d (runs/rtl_freeze.rst). The engine's
full `signoff run` gives SIGNOFF PASS (28 checks) on the database that the engine stages of commit d71acee build,
and its figures are recorded in runs/signoff.csv by that run (`--record`). The top is routed to GDS by its own stages;
its second full `signoff run` (stages of commit 3d44af5) fails slack, clocks, electrical and lvs (wells), each with
its figure in signoff/pending; it stopped before its drc and mutants checks ended, so those and the record stand from
the first run (stages of commit 2161a45), which failed drc and record and passed mutants.

## Targets and results

Engine figures are from its sign-off run on the stages of commit d71acee (runs/engine_close.rst); top figures from
the top's second full sign-off run on the stages of commit 3d44af5 (runs/top_route.rst); the project's checks from
runs/top_checks.rst; bench figures from the top's sign-off run. Sign-off times setup at SS and hold at FF, with
extracted parasitics, 25 ps setup and 10 ps hold uncertainty and 5% OCV.

| target | specification | measured | from |
|---|---|---|---|
| core clock, engine | 0.8888 ns at SS | setup +29.2 ps at SS, hold +2.2 ps at FF, TNS 0, func and shift; slack check passes | engine sign-off |
| core clock, top | 0.8888 ns at SS | setup -58.5 ps (330 LLR input endpoints), hold -27.6 ps at FF on the LLR input; fails, pending | top sign-off |
| flat timing across the levels | every mode and corner | func SS -62.8 ps and FF hold -42.3 ps, both on the LLR input; every engine copy meets setup and hold at its boundary | check-flat-timing |
| station and engine port registers | within 30 ps | 52 to 126 ps apart at SS; fails | check-flat-timing |
| one engine, 1944 bits, rate 5/6, 8 iterations | at most 2,000 cycles with load and unload | 1,398 cycles (`FIGURE codeword_cycles`) | bench run `throughput` |
| throughput, eight engines | at least 7.29 Gbit/s | 10.4 Gbit/s at 0.8888 ns | top sign-off figure |
| LLR input | 578 ps in, 578 ps out on ready | missed by 58.5 ps at SS: 311 ps are left inside the top, and the port registers are clocked up to 74 ps after their mean | top sign-off |
| port registers | within 5% of the period of their mean arrival | 73.8 ps at SS against 44.4 ps; fails, pending | top sign-off, check clocks |
| SLVT share | at most 35% of cells per level | 0% at both levels (LVT and RVT only) | `make engine-vt`, check-utilization |
| engine outline | near 1:1.6 at 53% | 122 x 195.2 um (1:1.60), 50.1% after routing | engine sign-off, runs/engine_close.rst |
| engine cells | estimate 26,000, limit 52,000 | 49,450 synthesized; 55,638 placed with tree, hold and tap cells | engine sign-off |
| top cells | estimate 15,000, limit 30,000 | 19,051 synthesized | top sign-off |
| scan | every flop a scan flop but the synchronizers; lockup latches | 8 top chains of 6,345 to 6,353 stages through every engine; every chain shifts | check-scan-levels |
| top floorplan | two columns of four, channels at most 12 um | 309.1 x 824.6 um, channels 10.0 to 10.3 um, spine 41 um | check-top-floorplan |
| static IR, engine | 0.40% at the workload's power | VDD_DEC 0.234%, VSS 0.242% (estimate) | engine sign-off |
| static IR, top | 2.00% at the workload's power | VDD 1.73%, VDD_DEC 1.95%, VSS 1.96% with each engine at its 155 mW (estimate) | top sign-off |
| power, workload | 47 mW an engine planned | 155.4 mW an engine, 129 mW of it the memories' estimates; 1,257 mW for the block (estimate) | both sign-off runs |
| DRC and LVS, engine | no error beyond a stock block's | pass | engine sign-off |
| DRC and LVS, top | no error beyond a stock block's | DRC (first run): M4.W.3, 17,862 markers on the engine's own grid vias in every copy, and M9.W.5, 31 on 8 um straps since drawn at 2 um; the second run's drc did not finish. LVS: 1,928 untapped n-wells in both runs; pending | top sign-off runs |
| bench | every run passes | 11 of 11 runs pass on the RTL and on both netlists | top sign-off, checks bench and gatesim |
| coverage | 90% of lines and branches | lines 99.8%, branches 99.4% | top sign-off |
| mutants | 26 of 30 and 14 of 20 in control logic | 27 of 30 and 19 of 20 (top, first run); 30 of 30 and 17 of 20 (engine) | sign-off runs |

The power and IR figures rest on the specification's SRAM power estimates (1.6, 1.9 and 0.9 mW a macro); they are
estimates. The engine's measured 155 mW is over three times the planned 47 mW; the top's grid was widened for it.

## Closed and open

Closed: the specification and interface documents, the review table, the reference model and its vectors, the RTL
of both levels at full size, frozen; the self-checking bench with coverage, mutants and the four-state checks in CI;
constraints for every mode; the engine from synthesis to GDS and views by its own stages, signed off; the top from
synthesis to GDS by its own stages, with scan chains through the engines and lockup latches, its tree, hold repair,
routing with no overflow and no router violation, and equivalence, RTL, gate-level, crossings, IR, routing and
levels checks passing; the project's checks (doc/verification.rst), of which scan shift through every chain of both
levels, the engine's clock tree, utilization, the SLVT share and the top's floorplan pass on the routed levels
(runs/top_checks.rst).

Open (signoff/pending has each sign-off miss with its figure):
- the top's clock tree is about 0.7 ns deep and leaves 50 to 95 ps within each station, so the LLR input misses
  setup at SS and hold at FF, the port registers spread over more than 5% of the period, and the station and engine
  port registers lie up to 126 ps apart against 30 ps; the tree needs a shallower register branch;
- 69 pins over the 0.32 ns slew limit at SS (worst 0.39 ns, 62 of them on the stations' isolation gates), one clock
  pin at 78.9 ps of slew at TT against 60 ps, output setup -21.3 ps on dec_pwr_req, and output hold -13.1 ps on 17
  AXI4-Lite read data ports in shift;
- DRC: M4.W.3 on the M4 landings of the engine's own grid vias (found by the top's DRC in every engine copy; the
  engine's GDS holds 7,413 of them, and its own sign-off run, which samples 52 of its 260 windows, drew none of
  them, so the engine's DRC pass does not cover them); LVS: 1,928 n-wells without a tap inside the engines of the
  top's GDS, not yet traced;
- the top's figures are not recorded in runs/signoff.csv yet (`--record` on a passing run);
- the engine outline grew from the planned 105 x 168 um to 122 x 195.2 um because the engine is 1.9 times its cell
  estimate, and the top grew with it; that floorplan change has not had the review that the plan had
  (doc/design_review.rst);
- `make signoff` has not been run in one piece from a clean checkout; the figures above come from the same stages and
  sign-off runs, run level by level on this machine.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's self-test, the bench with coverage and mutants through `signoff`, the engine from synthesis to
global placement with its floorplan, supply and SLVT checks, the top's synthesis on views of the placed engine,
`signoff run --early` on both levels, and the clamp, four-state reset and four-state power-cycle checks on the top's
netlist. It takes about 15 minutes with `make -j 2 THREADS=6 ci`.

Other targets: `make signoff` (both levels from synthesis to GDS and views, both full `signoff run`s, then the
project's flat timing, clock tree, utilization, floorplan and scan shift checks on sign-off's outputs; several hours),
`make all` (both levels to GDS), `make place` (both levels to global placement), `make vectors` (regenerates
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
