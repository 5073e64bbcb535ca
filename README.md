# Ataraxy-LDPC

Ataraxy-LDPC is the LDPC decoder array of a Wi-Fi 7 baseband modem, built in ASAP7 for 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C). It decodes the twelve IEEE 802.11 LDPC codes (n = 648, 1296 and 1944; rates 1/2 to 5/6) from
5-bit LLRs on a 128-bit AXI4-Stream input and returns tagged information bits with a parity result on a 64-bit
AXI4-Stream output. Eight identical engines (`ldpc_engine`, 81 offset min-sum lanes and 17 SRAM macros each) sit on
the switched rail VDD_DEC. The top (`ldpc_top`) on the always-on rail VDD packs the LLRs, loads idle engines over a
shared bus, gathers the answers in input order, and holds the AXI4-Lite registers, the power sequencer and the clamps.

<img src="doc/images/ldpc_top.png" height="420" alt="routed top: eight engines beside the central spine">
<img src="doc/images/ldpc_engine.png" height="420" alt="routed engine: APP banks north, C2V banks south">

The pictures show M2 to M4 of the routed top (left, 309 x 825 um; `make top-picture`, from the GDS that `make
signoff` built at commit 67ecd0c, after both ECO rounds) and of the routed engine (right, 122 x 195.2 um; `make
engine-picture`, from the GDS of the engine stages at commit 1ec3a3d, which the same run rebuilt with the same sign-off figures). The memories have no layout in the kit and show
as gaps. The clock enters on the west edge, in the channel between the middle rows of engines.

**The engine is signed off; the top is not.** The RTL is frozen at commit 013999d (runs/rtl_freeze.rst). `make
signoff` ran from a clean checkout (runs/release.rst; resumed twice in the same folder, at commits d5ee72e and
67ecd0c, after a make fault and stale pending rows): the engine's full `signoff run` gives SIGNOFF PASS (29 checks),
the same figures as its recorded run; the top's, on its layout after two ECO rounds, gives SIGNOFF OPEN: 29 checks
pass (DRC on 515 of 2,573 windows, LVS, IR, hold, clocks, electrical and the rest) and slack is open on setup at SS
alone, with its figure in signoff/pending. runs/signoff.csv holds both levels' recorded figures (the top's slack
figures renewed from this layout).

## Targets and results

Figures are from the `make signoff` run of runs/release.rst (commit 67ecd0c; the engine's equal those of its stages
at commit 1ec3a3d, runs/engine_grid_vias.rst), the project's checks from the same run; bench figures from the
top's sign-off run. Sign-off times setup and hold at SS, TT and FF, with
extracted parasitics, 25 ps setup and 10 ps hold uncertainty and 5% OCV.

| target | specification | measured | from |
|---|---|---|---|
| core clock, engine | 0.8888 ns at SS | setup +34.5 ps at SS, hold +7.5 ps at FF, TNS 0, func and shift; slack check passes | engine sign-off |
| core clock, top | 0.8888 ns at SS | hold passes at every corner and mode (worst +3.3 ps); setup -59.4 ps at SS on 146 endpoints, all on the LLR input, pending | top sign-off |
| flat timing across the levels | every mode and corner | func SS setup -53.3 ps (`dec_pwr_req`), hold -31.0 ps at SS and -39.6 ps at FF on the LLR input; into the engines setup and hold pass (worst +7.8 ps); out of them hold at FF misses by up to 4.1 ps, before the ECO rounds too | check-flat-timing |
| station and engine port registers | within 30 ps | 74 to 143 ps apart; fails | check-flat-timing |
| one engine, 1944 bits, rate 5/6, 8 iterations | at most 2,000 cycles with load and unload | 1,398 cycles (`FIGURE codeword_cycles`) | bench run `throughput` |
| throughput, eight engines | at least 7.29 Gbit/s | 10.4 Gbit/s at 0.8888 ns | top sign-off figure |
| LLR input | 578 ps in, 578 ps out on ready | missed by up to 59.4 ps at SS (`s_axis_tuser[2]` into `head_user[2]`); 5% derates on about 0.72 ns of insertion delay take some 70 ps of the 311 ps inside the top | top sign-off |
| port registers | within 5% of the period of their mean arrival | 43.7 ps at SS against 44.4 ps (`u_pwr_seq.request`, behind a clock repeater) | top sign-off, check-clock-tree |
| clock pin slew | 60 ps at TT | engine 35.1 ps; top 52.3 ps | sign-off runs |
| SLVT share | at most 35% of cells per level | 0% at both levels (LVT and RVT only) | check-utilization |
| engine outline | near 1:1.6 at 53% | 122 x 195.2 um (1:1.60), 50.1% after routing | engine sign-off |
| engine cells | estimate 26,000, limit 52,000 | 49,450 synthesized; 55,700 placed with tree, hold and tap cells | engine sign-off |
| top cells | estimate 15,000, limit 30,000 | 19,051 synthesized | top sign-off |
| scan | every flop a scan flop but the synchronizers; lockup latches | 8 top chains of 6,345 to 6,353 stages through every engine; every chain shifts | check-scan-levels |
| top floorplan | two columns of four, channels at most 12 um | 309.1 x 824.6 um, channels 10.0 to 10.3 um, spine 41 um; pins pass | check-top-floorplan |
| static IR, engine | 0.40% at the workload's power | VDD_DEC 0.235%, VSS 0.223% (estimate) | engine sign-off |
| static IR, top | 2.00% at the workload's power | VDD 0.91%, VDD_DEC 1.95%, VSS 1.96% with each engine at its 155 mW (estimate) | top sign-off |
| power, workload | 47 mW an engine planned | 155.4 mW an engine, 129 mW of it the memories' estimates; 1,256 mW for the block (estimate) | both sign-off runs |
| DRC and LVS, engine | no error beyond a stock block's | pass (DRC on 52 of 260 windows) | engine sign-off |
| DRC and LVS, top | no error beyond a stock block's | DRC passes on 515 of 2,573 windows (1.68 million markers in 20 rules that stock blocks break too, not judged); LVS passes | top sign-off |
| bench | every run passes | 11 of 11 runs pass on the RTL and on both netlists | top sign-off, checks bench and gatesim |
| coverage | 90% of lines and branches | lines 99.8%, branches 99.4% | top sign-off |
| mutants | 26 of 30 and 14 of 20 in control logic | 27 of 30 and 19 of 20 (top); 30 of 30 and 17 of 20 (engine) | sign-off runs |

The power and IR figures rest on the specification's SRAM power estimates (1.6, 1.9 and 0.9 mW a macro); they are
estimates. The engine's measured 155 mW is over three times the planned 47 mW; the top's grid was widened for it.

## Closed and open

Closed: the specification and interface documents, the review table, the reference model and its vectors, the RTL
of both levels at full size, frozen; the self-checking bench with coverage, mutants and the four-state checks in CI;
constraints for every mode; the engine from synthesis to GDS and views by its own stages, signed off; the top from
synthesis to GDS by its own stages, with scan chains through the engines and lockup latches, port clock branches,
hold repair after global route in func and shift, routing with no overflow and no router violation, two scripted
ECO rounds on the routed layout (runs/top_eco.rst), and every sign-off check but setup passing; `make signoff`
from a clean checkout; the project's checks (doc/verification.rst), of which scan shift through every chain of both
levels, both clock trees, utilization, the SLVT share and the top's floorplan pass on the routed levels
(runs/release.rst).

Open (signoff/pending has each sign-off miss with its figure):
- setup at SS on the LLR input (-59.4 ps on 146 head and skid register inputs of `u_llr_in`): the ECO rounds took
  out the hold buffers that hold allows, and the ones left carry the hold at FF of shorter paths from the same
  ports. About 0.72 ns of insertion delay, set by the engines' branch and their own 277 ps, carries 5% derates on
  each side that the port budget pays in full; the top needs a shallower, hand-built engines' branch, or hold
  delay moved from the shared segments onto the short paths (runs/top_eco.rst);
- the station and engine port registers lie 74 to 143 ps apart in flat timing against the plan's 30 ps, since the
  tree balances the stations to the engine's latest register (its Liberty's largest insertion delay), not to its
  port registers; flat timing also counts the port budgets from another mean than sign-off and shows -31.0 ps (SS)
  and -39.6 ps (FF) of hold on the LLR input and -53.3 ps of setup on `dec_pwr_req` that sign-off does not;
- out of the engines, flat timing shows hold at FF missing by up to 4.1 ps (`u_engine_1`, `_6`, `_7` into station
  result registers), before the ECO rounds as well (-4.0 ps); sign-off passes them on the engine's Liberty view;
  the cause was not traced;
- the port register `u_pwr_seq.request` sits 43.7 ps from the mean against 44.4 ps, and its output keeps +4.4 ps,
  after the ECO round's clock repeater;
- the engine grid change also gave the core grid's M2 to M5 stacks 0.072 um M4 landings, which was not intended
  (runs/engine_grid_vias.rst); the engine's LVS and sampled DRC pass;
- the engine outline grew from the planned 105 x 168 um to 122 x 195.2 um, and the clock pin moved to the west
  edge; neither change has had the review that the plan had (doc/design_review.rst);
- the `make signoff` run was resumed twice in its folder (runs/release.rst); no single uninterrupted call has run
  all of it.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's self-test, the bench with coverage and mutants through `signoff`, the engine from synthesis to
global placement with its floorplan, supply and SLVT checks, the top's synthesis on views of the placed engine,
`signoff run --early` on both levels, and the clamp, four-state reset and four-state power-cycle checks on the top's
netlist. It takes about 15 minutes with `make -j 2 THREADS=6 ci`.

Other targets: `make signoff` (both levels from synthesis to GDS and views, both full `signoff run`s, then the
project's flat timing, clock tree, utilization, floorplan and scan shift checks on sign-off's outputs; several hours),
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
