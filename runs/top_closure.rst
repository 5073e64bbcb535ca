Top closure trials at the 53% engine
====================================

Trials of the top on the engine built by the stages of df108cf (118.8 x 189.54 um), each on its own build, judged
at the clock tree or global route before any detailed route. Two of them failed and were taken out again; the
figures below are from the trials' own reports.

Station registers on a branch for each engine
---------------------------------------------

The engine's slow view now carries the clock arrival of its port registers after its clock pin, as a comment that the
tree stage can read (``port_register_arrival_ps count 237 mean 238.1``, against 277 ps for its latest register).
The trial gave the station registers facing each engine a root of their own, split by the side of the spine, and
delayed each to its engine's port registers, the register branch to their mean and the port branches to 10 ps
before the mean of all registers. The engines' branch reached the eight clock gates 185 ps apart, so the engines
were first lined up on the latest with buffers ahead of their gates::

   cts: engine port registers less the latest engine's before the delay lines: -52.2 -56.4 -185.2 -188.7 -104.9 -108.7 0.0 -3.5 ps
   cts: 135 delay buffers, engine registers less station registers ...: -8.1 9.5 -3.1 -4.9 9.7 2.7 6.4 0.1 37.9 ps
   cts: 1638 buffers in hold lines of the input registers

Stations and engines lined up within 10 ps on placement estimates, but the mean came out at 0.75 ns instead of the
planned 0.65 ns, since the latest engine sets it, and the register branch, now without the stations, was spread
from 459 to 921 ps. Setup before repair read -400 ps (``u_gather`` registers) and hold -313 ps; after repair
-199.8 ps and -118.5 ps, with about 18,600 hold cells in the layout, and global routing ended with overflow
(GRT-0116, 320 edges on M2 to M7). The trial was stopped there and the tree stage went back to the stations on the
engines' latest register. The view's comment stays, for the next attempt, which needs an engines' branch that
reaches the gates together and a register branch balanced on its own.

LLR input registers under their pins
------------------------------------

The placement stage pinned the 296 head and skid registers of ``llr_in``, the ``tready`` register and the north
reset synchronizer in a band of 18 rows under their pins before timing-driven placement. At placement with ideal
clocks the LLR input paths improved (worst +108 ps on ``s_axis_tvalid``, the head registers within 5 um of their
pins, where the last build had a 107 ps wire to them), and ``s_axis_tready`` went from about -42 ps to +155 ps. At
the tree stage the hold lines of the input registers grew from 397 to 506 buffers, and the head registers' enable
from ``llr_pack`` missed setup by 69.7 ps. At global route the head registers' outputs ran about 400 um to
``llr_pack`` on thin layers::

   u_llr_in.head_user[4] -> place7241 (BUFx3, 93.6 fF) -> _16413_ (AND3x2) 1130.5 ps -> ... u_llr_pack.hold[144]
   slow setup worst slack -120.0 ps   (before repair at global route)
   slow setup worst slack -1065.4 ps  (after repair)

The band was taken out of the placement stage (f99e1eb). Moving the LLR registers to the pins needs ``llr_pack``'s
first stage placed with them, or a planned route of the 145 head outputs, and is open.

Codeword start and LLR input in the RTL
---------------------------------------

The release run of f99e1eb missed setup at SS by 156.1 ps on 756 endpoints, all of them starting at the LLR input
or at ``llr_in``'s head registers. The worst path ran from ``u_llr_in.head_user[1]`` through the slot compare
(XOR, OR5, AO222) into ``start_error``, then into ``take`` and the 262 load enables of ``llr_pack``'s hold register,
0.92 ns of logic and buffers with the head register clocked 90 ps after ``llr_pack``'s. The same decision reached
``dispatch`` (153 endpoints) and ``llr_in``'s own head enables through ``head_pop`` (135). The LLR input itself
missed by up to 111.6 ps, through the skid multiplexer, the head enable and a 145 ps wire to the head register::

   u_llr_in.head_user[1] (CLK 0.793 ns) -> ... -> u_llr_pack.hold[181] (CLK 0.703 ns)   -0.1561   slack (VIOLATED)
   s_axis_tuser[3] -> hold, input, hold buffers -> OA21 -> BUFx12f -> AO21 (145.6 ps) -> u_llr_in.head_user[3]   -111.60

Three changes went into the RTL (454f214, 513d6b6). ``llr_pack`` registers the slot match, the effective limit and
the error decision from the head beat and offers a first beat for a start only after it has stood a cycle at the
head, so the start decision leaves registers. ``llr_in`` takes the pins into capture registers that load in every
cycle, with no multiplexer or enable in front, and a queue of three beats behind them; its TREADY register counts
room as if the current TREADY took a beat, so that tvalid and tlast only select at its input. ``dispatch`` registers
the idle flags from the spine. The bench passes, with one cycle more a codeword (1,400 against 1,398 codeword
cycles in the workload run). The mutants check passed with one new survivor on the queue's second shift, which the
extended marginal set now catches (c979e6c).

The judging runs below all read the engine views of the f99e1eb release build and went to global route.

==============================  ==========  ==============================  ==============================
build                           threads     tree stage (setup, TNS at SS)   global route (setup, TNS)
==============================  ==========  ==============================  ==============================
f99e1eb (release build)         6           -108.9 ps, 19,466 ps            -142.1 ps, 25,049 ps
queue, first form, TREADY and   8           -66.0 ps, 79 ps                 -67.3 ps, 13,137 ps, no overflow
synchronizer under the pin
queue with the kept room net    6           -133.4 ps, 60,712 ps            not run
and dispatch's idle register
the same, end units on the      8 and 6     -132.2 ps, 86,378 ps            not run
end branches against the mean
end branches against the        6           -58.8 ps, 13,114 ps             -64.3 ps, 36,588 ps, no overflow
station registers (c999a0a)
==============================  ==========  ==============================  ==============================

The second build traded the tvalid path for one from ``u_llr_in.valid[0]``, which the tree clocked at 0.88 ns on a
far leaf of the register branch, into the TREADY register on the north port branch at 0.72 ns (163 ps apart with
the derates). The register branch spans the die, and its leaves spread over 100 ps at the tree stage, so the
control paths inside ``llr_in``, ``llr_pack``, ``dispatch`` and ``gather``, whose two ends lie a few tens of microns
apart, drew their skew from it. The third build put every register of those units on the branch of its end of the
spine, but held the branches to the mean of all registers, which the moved registers themselves pulled down: the
north registers came 100 ps before the stations, and the relay from station 0 into the queue missed by 132 ps.
Held to the station registers instead, the end branches came within 10 ps of the stations (north port registers
at 921.6 ps, stations 912.6 to 925.3 ps on mean), and the build reached -58.8 ps at the tree stage.

The insertion delay grew with it, from about 0.80 ns to 0.92 ns at the stations, since the register branch, now
without the end units, needed 139 delay buffers where it had needed 53 to 79. The LLR input pays the derates on it:
at global route the capture registers miss by up to 63.9 ps with five hold-line buffers and two hold buffers on
each input, which the fast corner's hold asks for (+21.4 ps at FF with them at the tree stage). That miss, TREADY's
tvalid path (-64.3 ps) and the relay from station 0 into the queue's enables (-63.8 ps) are the open classes.

The TREADY register first stood under its pin with the north reset synchronizer beside it. The synchronizer takes
rst_n from the south end within one period, and that bound then fell from +65.4 ps to -97.6 ps between two builds
of the same floorplan, as the placer's buffers on rst_n changed; 150 um south of the pin it keeps 109.4 ps at
placement (c999a0a).

Kept
----

- Engine rows on a 2.16 um pitch, so that their pins lie on the top's M4 tracks: the trials' floorplans placed the
  rows on the pitch, and the floorplan check's ``pin_tracks`` item fails on a copy with two engines moved by one row
  height (``FAIL pin_tracks: off the M4 pitch: u_engine_2 at y 406.350, u_engine_3 at y 406.350``).
- Engine output nets are ``dont_touch`` in every stage that repairs, so that no cell stands between an engine output
  and its clamp gate (the build of 67ecd0c had 720 hold buffers there, found by the exit check on the final
  netlist, runs/exit_checks.rst).
- Each ECO round keeps its logs in its own folder.

Trials after the release run of 1fba2ed
---------------------------------------

The release run of 1fba2ed (runs/release.rst) missed setup at SS by 106.5 ps, worst on ``s_axis_tvalid`` into the
TREADY register. Its report gave the reference register of the port budgets, the register nearest the mean
arrival, at 0.84 ns, and the stations at about 0.90 ns of insertion, against the 0.43 ns that the specification's
budget of the LLR input assumed. Four causes were found, in this order, each from a path or a log of the runs
below, which all read the engine views of the 1fba2ed release build and ran from the same floorplan.

- The register root's delay line waited for the configuration clock as well as for the engines. The divider hangs
  on the engine branch at the south end, and its registers' gap of 190 ps asked for ten buffers there where the
  engines asked for four; the engines' lines then followed. Without it the stations came to 688 ps at the tree
  stage (a0db604).
- Every stage read the constraints before it estimated the wires, so the port budgets took as reference the
  register nearest the mean on a tree without wires: in the first trial a station register that the wires then put
  at 844 ps, 150 ps after the mean, so the flow's repairs saw every input path 150 ps short in setup and long in
  hold (1e01089).
- The scan flops were never sized: the dont-use list of synthesis, which keeps it off them until the scan swap, also
  held in the layout stages, so the result buffer's read pointer and the stations' clamp registers drove their nets
  of 10 fF and more from SDFHx1 with up to 130 ps of slew.
- Dispatch's idle registers, the start of the paths into the input queue's 435 entry enables, stood by the station
  relays 250 um south of the queue, behind a clock leaf of their own 185 ps after the queue's (6810a6b, with the
  sizing).

==============================  ==========  ==============================  ==============================
build                           threads     tree stage (setup, TNS at SS)   global route (setup, TNS)
==============================  ==========  ==============================  ==============================
1fba2ed (release build)         6           -58.8 ps, 13,114 ps             -63.7 ps, 20,707 ps, no overflow
llr_in's TREADY terms and the   6           -55.9 ps, 21,452 ps             stopped once its constraints
register root without the                                                   were found read without wires
configuration clock
the same, constraints read on   6           -55.9 ps, 21,499 ps             -66.4 ps, 26,464 ps, no overflow
the estimated wires
the same, scan flops sized and  6           -8.3 ps, 10 ps                  -38.6 ps, 660 ps, no overflow
idle registers by llr_pack
==============================  ==========  ==============================  ==============================

In the second build the reference register of the tree stage was ``u_station_1.res_out_data[5]``, read on the tree
without wires, and the worst paths came from the ports: ``m_axis_tready`` into the output registers at -129.3 ps and
``s_axis_tdata`` into the capture registers at -80.8 ps. Read on the wires, the input paths left the list; the
queue's entry enables from the idle registers (413 endpoints, -55.9 ps), the result buffer's read pointer into its
accumulator (95, -50.5 ps) and the stations' clamp registers into the engines' load inputs (38, -34.8 ps) stayed,
and the fourth build took them out. At its global route the worst paths are the LLR data inputs into the capture
registers; the power-good synchronizer, which the tree hung on a leaf 33 um north of it, came 48.6 ps after the mean
of all registers, over the port registers' 44.4 ps. The flow counts it as a port register; sign-off does not, since
it takes ``dec_pgood`` as timed by ``set_max_delay`` alone, with no port budget.

A trial that gave each end-branch register over 20 um from its leaf a leaf buffer of its own, beside it on the leaf's
input net (53 registers), made the south port registers later at the tree stage (latest 753.0 ps against 730.3 ps,
mean 703.9 against 697.5 ps), since the wire then stands ahead of the new buffer; it was stopped there and not kept.

The release run of 9df6fbf (runs/release.rst) took the fourth build to a routed layout through the two ECO rounds:
sign-off meets setup and hold in every mode at every corner (setup 0.0 ps at SS on a borrowing lockup latch, hold
+2.4 ps at FF), and misses the port-register skew on the ``cfg_phase`` register (71.1 ps at SS), a late leaf of the
south branch, and the slew at two clamp gates of ``u_engine_6``'s scan outputs (353.5 ps at SS).

Late port registers onto a leaf near the mean
---------------------------------------------

The global route stage now moves, before its first route, the clock pin of each port register that lies more than
30 ps after the mean of all registers on placement estimates to the nearest leaf within 60 um whose registers lie
within 10 ps of the mean, at most four to a leaf (04d806b). Run from the tree stage of the 9df6fbf release build on
its own build, it moved two::

   global_route: port register u_pgood_sync.first_q$_DFF_P_/CLK 45.7 ps after the mean, clock pin moved to clkbuf_leaf_25_clock_south 21.5 um away
   global_route: port register u_clock_div.phase$_SDFF_PN0_/CLK 44.4 ps after the mean, clock pin moved to clkbuf_leaf_25_clock_south 11.1 um away

At the end of that stage the latest port register lay 28.5 ps after the mean (``u_pwr_seq.request``), against
48.6 ps in the release build, and the worst setup slack was -32.9 ps (TNS 631 ps) against -38.6 ps (660 ps). A first
version with a 20 ps threshold moved 61 registers, 57 of them LLR capture registers onto one leaf, and was narrowed
before it ran further: those registers lay 20 to 25 ps after the mean there and within the limit once routed, and
moving them earlier takes setup slack from the LLR inputs. Moving the pins inside the incremental route of the
port-leaf step stopped the stage with EST-0104 (stale parasitics of the moved nets); before the first route, with
the moved nets estimated again, it runs.

Stations beside their engines, and station branches again
---------------------------------------------------------

The flat check's 30 ps rule (runs/flat_timing.rst) failed on the release layout of 9df6fbf with each station's
registers over 60 to 85 ps of arrival, since they lay on some 60 leaves each, and with the engines' port registers
38 to 59 ps after six of the stations. Two causes were read on that build:

- Placement: a station's registers lay over 450 um of the spine (station 3's from 2 to 360 um, where its engines'
  data pins span 97 to 131 um), pulled towards the units they relay to.
- Estimates against extraction: on the routed layout the leaves of the north half arrive 148 to 165 ps earlier in
  sign-off's extraction than in the flow's global-route estimate, those of the south half 110 to 127 ps, and the
  engines' clock pins 95 to 120 ps (midway arrivals at SS). The clock port's own net, estimated at 25.3 fF of wire,
  has 9.75 fF in the extraction. A tree balanced on the estimates is therefore off by tens of picoseconds once
  routed, and not by one offset.

Two trials on their own build, from the placement of that release build's top:

- Each station's cells held in the band of the spine between its engines that spans their data, reset and clock
  pins and 10 um beyond. As a region of the global placer the whole engine height left no room for the rest
  (GPL-0301, 173% utilization of the top-level region), and the 54 um band made the top-level placement diverge
  (GPL-0305, overflow held at 0.45). Moved into the band after timing-driven placement, in their order along the
  spine, the stations left their relay paths to the ends of the spine long: setup with ideal clocks at placement
  read -361.7 ps (TNS 5,980 ps, 1,285 endpoints, worst ``u_station_0.res_out_data[73]``) against -113.3 ps in the
  release build, and setup repair stopped on ODB-0373, connecting to an engine output net that may not be touched
  (``u_station_0.g_engine[0].u_iso.engine_res_data[17]``).
- Each station's registers on a root of their own, delayed to the mean of its two engines' port registers, the
  engines lined up on the latest with lines ahead of their clock gates, the register branch to the engines' mean.
  On placement estimates at the tree stage the stations' means came within 0.8 to 4.9 ps of their engines, but each
  station's registers spread over 71.6, 50.6, 71.8 and 34.6 ps (670.4 to 747.8 ps), against 64.8, 66.1, 47.9 and
  45.7 ps on the register branch of the release build, so the rule could not be met by the branches' means; the
  register root's line reached its 40 buffers 173.9 ps short of the engines, and the registers behind the other
  clock gates came 22 to 127 ps after the core mean. This is the trial of the section above, on the 53% engine,
  with the same outcome.

Both were stopped at the stage named and not kept. With the earlier trials (the stations on the engines' latest
register, then on their port registers, then station branches on the 53% engine), this is the fourth attempt at the
rule; each station's own spread, 35 to 85 ps on estimates and after routing, is above the 30 ps on its own, and the
rule stays pending. It needs a station placed beside its engines with its relay to the spine's ends pipelined, and a
tree whose station leaves are balanced on the extracted layout.

Trunk, bands and station branches
---------------------------------

Three trials on their own builds, all on the engine views of the 478ff42 release build and the parasitics of
runs/parasitic_correlation.rst, each from synthesis to the end of the global route stage at 6 or 8 threads.

- Trunk and parasitics alone: the clock pin's net to one fixed buffer at the spine's edge and fixed roots at the
  middle. The first call stopped at the tree stage on a root that the flow had made untouchable while the tree
  builder had to reconnect it (``ODB-0370``, the configuration root), and the second on the trunk buffer placed over
  a tap cell at the row's end (``DPL-0033``); both were fixed in the tree stage. It was stopped at the tree stage when
  the next trial superseded it.
- Bands: each station's band registers placed in a band that spanned every signal pin of its two engines (98 um, the
  scan pins included), on the register branch as before. At the tree stage setup read -3.8 ps and hold -0.3 ps at
  SS after repair, and the stations against their engines spread over 29.6 to 82.6 ps at SS.
- Bands and station branches: the band spans the pins other than the scan pins (54 um, as the specification gives
  it), and each station's band registers hang on a root of their own with a delay line to the mean of its engines'
  port registers. At the tree stage the band registers of one station lie within 8 to 13 ps of each other at SS
  (station 0 698.5 to 707.3 ps, station 1 626.6 to 639.9 ps, station 2 663.5 to 676.8 ps, station 3 694.8 to
  702.6 ps), and each engine's port registers within -1.0 to +8.3 ps of its station's mean after the engine lines.
  Setup read +0.1 ps at SS after repair, and hold at FF +19.7 ps after the hold stage.

=================================  ===============================  ===============================  =========
trial                              global route, before repair      global route, after repair       overflow
=================================  ===============================  ===============================  =========
bands                              -172.6 ps, TNS 35,656 ps         -86.1 ps, TNS 6,328 ps           none
bands and station branches         -177.8 ps, TNS 14,963 ps         -94.0 ps, TNS 5,686 ps           none
=================================  ===============================  ===============================  =========

In both, the worst paths at global route are the LLR data inputs into ``llr_in``'s capture registers, with ten hold
buffers on each input from the tree stage and the input budget's reference register on the south port branch 44 ps
after the mean of all registers (``u_gather.u_output.out_data[67]`` at 719.7 ps against a mean of 675.5 ps). The
repair at global route had put buffers (``wire8701``, ``wire8702``) on the long nets from the port branches' delay
lines at the middle of the spine to the branches' first buffers, and the estimate then took those nets with the
layers' values, not the trunk's, so the two branches, balanced at the tree stage, came 64 ps apart. The trunk's
nets in ``flow/top/rc.tcl`` now take in the buffers that repair puts on them.

First build with the trunk, the bands and the station branches
--------------------------------------------------------------

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` ran on a checkout of 785aa67 with the
engine's build of the 478ff42 release copied in (its stages all read "inputs unchanged"). The engine's sign-off run
gave SIGNOFF PASS with its release figures. The top went from synthesis through the first ECO round and stopped in
the second:

.. code-block:: text

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'u_station_0.ld_out_data\[15\]$_DFF_P_/CLK' is not connected to net 'clknet_leaf_4_clock_north'.
   Error: eco.tcl, 352 ODB-1200

The ECO rounds then moved each band register more than 12 ps from its engines onto a leaf near them. The first round
moved 231, all of station 0 and some of station 3, onto leaves of the north port branch, which came later once they
carried them: station 0 spread from 729.9 to 735.8 ps over 682.6 to 818.0 ps. The second round planned a clock-slew
buffer on a pin that its own station step had just moved. The rounds now move a whole station by buffers of its
root's delay line instead.

Station and engine port registers on that build, at SS (ps, station mean less engines' mean, and the spread of both
as the flat check counts it):

====================================  ==========================  ==========================
layout, parasitics                    station less engines        spread
====================================  ==========================  ==========================
tree stage, placement estimate        -8.8 to +3.9                12.7 to 19.2
final layout, sign-off's extraction   +25.5 to +53.9              37.4 to 65.7
====================================  ==========================  ==========================

The tree stage had taken the long nets from the delay lines at the middle of the spine to the branches with the
capacitance of a wire with few neighbours, and they extract at 0.10 to 0.22 fF/um (runs/parasitic_correlation.rst).
Its setup at the tree stage read 0.0 ps after repair and at global route -89.9 ps (TNS 4,525 ps), worst on the LLR
inputs, with seven to ten hold buffers on each from the tree stage. The mean clock arrival at SS is 679 ps on
sign-off's extraction, against 577 ps in the release, since every register now follows stations that follow the
engines' port registers, and the LLR input pays the derates on it.

The first ECO round with the station lines (b120727) ran on the final layout of that build and sign-off's extraction
of it, in a folder of its own, and the second round, sign-off and flat timing followed there (below). That layout is
a trial: its stages up to the final layout are those of 785aa67, and its rounds those of b120727. The first round took two buffers
out of the lines of stations 0 and 3 and one out of those of stations 1 and 2, at the 26.1 to 26.5 ps that its
timing stage measured for one. On the flow's own extraction of the result:

======  =========================  =========================  =========================  =========================
corner  station 0 (engines 0, 1)   station 1 (engines 2, 3)   station 2 (engines 4, 5)   station 3 (engines 6, 7)
======  =========================  =========================  =========================  =========================
SS      -1.4 ps, spread 10.9 ps    +2.6 ps, spread 15.0 ps    +1.1 ps, spread 13.0 ps    +1.9 ps, spread 13.6 ps
FF      -2.2 ps, spread 8.5 ps     -6.2 ps, spread 15.8 ps    -18.2 ps, spread 25.5 ps   -3.9 ps, spread 10.5 ps
======  =========================  =========================  =========================  =========================

Every station now lies within 30 ps of its engines' port registers at both corners on that extraction. The delay
lines at the roots scale with the corner as the engines' own trees do not: at FF station 2 comes 18.2 ps before its
engines where it sits on them at SS. The LLR inputs still missed setup by up to 57.8 ps at SS after that round
(``s_axis_tvalid`` into ``u_llr_in.at_boundary``). The flow's final timing report reads about -190 ps on paths into
the configuration registers, at both corners; it loads both corners in one session, where the divided clock takes
the other corner's latency up to its divider (the tree stage's first comment), and sign-off, one corner a session,
is the measure for those paths.

The second round moved no station (each within 2.6 ps of its engines on sign-off's extraction of the first round's
layout), put in 677 hold buffers for the 12 ps margin and left 132 endpoints short of its setup target. Sign-off of
the result (``signoff run signoff/ldpc_top.toml -j 8`` on the trial's layout and the engine of the make signoff
above) fails on slack alone, with every other check that had run passing:

.. code-block:: text

   FAIL  slack        49 of 54 items passed, 269 s
           fail setup/func/SS: -0.05561 ns (at least 0), s_axis_tvalid to u_llr_in.at_boundary$_DFF_P_/D; 135 of 10492 endpoints miss, by 4.561 ns in all
           fail setup/sleep/SS: -0.05561 ns (at least 0), s_axis_tvalid to u_llr_in.at_boundary$_DFF_P_/D; 135 of 9149 endpoints miss, by 4.561 ns in all
           fail output_hold/shift/SS: -0.007731 ns (at least 0), u_regs.s_axil_rresp[1]$_SDFFE_PN0P_/QN to s_axil_rresp[1]; 8 of 112 endpoints miss, by 0.03119 ns in all
           fail output_hold/shift/TT: -0.009324 ns (at least 0), u_regs.s_axil_rresp[1]$_SDFFE_PN0P_/QN to s_axil_rresp[1]; 14 of 112 endpoints miss, by 0.07072 ns in all
           fail output_hold/shift/FF: -0.012085 ns (at least 0), u_regs.s_axil_rresp[1]$_SDFFE_PN0P_/QN to s_axil_rresp[1]; 18 of 112 endpoints miss, by 0.1242 ns in all

The LLR inputs lose the setup that the deeper tree costs in derates; the ECO rounds list register inputs for hold
and not output ports, so the AXI4-Lite outputs in shift, whose reference register moved with the mean, were not
repaired. Static drop on that layout is 1.48% on VDD, 1.98% on VDD_DEC and 1.99% on VSS, on the release grid.
DRC passed on 503 of 2,511 windows and LVS, IR, equivalence, gate-level simulation and mutants all passed; the
record check fails on the figures that the layout changed (cell area 4,464.4 um2 against 4,315.8, wire length
452,780 um against 428,130, and the setup slack). The flat timing check on the same outputs passes its 30 ps rule
for the first time, and fails on the same setup and shift hold as sign-off:

.. code-block:: text

   mode   corner engine      station: count    min      max     mean  engine: count    min      max     mean   spread    pair
   func   SS     u_engine_0             238    678.7    685.1    682.3           237    680.4    691.3    687.7     12.6    12.3
   func   FF     u_engine_4             238    383.8    391.7    388.0           237    401.4    409.8    407.0     26.0    24.6
   FAIL setup func SS: worst -55.6 ps, TNS -4560.9 ps, s_axis_tvalid to u_llr_in.at_boundary$_DFF_P_/D
   FAIL hold shift FF: worst -12.1 ps, TNS -124.2 ps, u_regs.s_axil_rresp[1]$_SDFFE_PN0P_/QN to s_axil_rresp[1]
   FLAT FAIL

Across every mode and corner the stations and their engines' port registers now spread over at most 12.6 ps at SS
and 26.0 ps at FF (96.3 ps and 64.4 ps in release 1.0). What remains is the insertion: the LLR inputs need either a
tree whose mean comes earlier or hold delay that sees less of the derates, and the ECO rounds have to take in the
output ports' hold.

The LLR input between SS and FF
-------------------------------

On the trial layout above (its sign-off run's netlist and extraction, one corner a session, as sign-off times it), the
LLR input paths were read at SS for setup and at FF for hold. The worst ones:

==================================================  =========  ========  ========  ======================
path                                                setup, SS  hold, SS  hold, FF  hold buffers (SS / FF)
==================================================  =========  ========  ========  ======================
``s_axis_tvalid`` to ``u_llr_in.at_boundary``       -55.6 ps   +91.6 ps  +22.1 ps  8, 153.9 ps / 72.3 ps
``s_axis_tdata[78]`` to ``u_llr_in.capture[78]``    -51.0 ps   +99.2 ps  +16.4 ps  9, 207.4 ps / 93.6 ps
``s_axis_tdata[114]`` to ``u_llr_in.capture[114]``  -50.7 ps   +97.5 ps  +19.8 ps  10, 207.2 ps / 96.3 ps
==================================================  =========  ========  ========  ======================

A hold buffer that the round takes out gives about 20 ps of setup at SS and costs about 9 ps of hold at FF, so no
trade of hold buffers could meet both: each of these paths needed some 20 ps more than the two corners together
left. At FF the capture register came late against the budget's reference, the register nearest the mean:

.. code-block:: text

   383.42 ^ u_gather.g_buffer[12].entry[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)       reference, early
   469.99 ^ u_llr_in.capture[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)                 capture, late
   mean 409.31716638273053

At SS the same capture register came 10 ps before the mean, as the tree stage had set it. The north branch's clock
ran through the trunk and root (131 ps at SS, 74 ps at FF), the delay line bunched at the root (276 / 157 ps), one
repeater of the tree builder and 140 um of wire to the branch's first tree buffer (171 / 127 ps) and a tree that
spans 220 um of the spine with leaf nets of up to 18 loads (132 / 112 ps). The cells scale by about 0.57 between the
corners and the wires by 0.74 to 0.85, while the mean, set mostly by the stations' small trees and cell lines,
scales by 0.60; so the LLR capture registers came 26 to 38 ps after the mean at FF, and the hold delay that FF asked
of every input path cost its setup at SS twice over.

Two changes followed (dd11d10). The port branches' delay lines are laid along the spine from the root to the
branch's first tree buffer, a buffer at each equal step, and take the place of the tree builder's repeater; and the
LLR capture registers (148: the registers that the LLR input ports drive) have a root and a branch of their own,
whose tree under the pins is as small as a station's. Both runs below started from the placed database of 6c2099a
(the trunk-only parasitics and the new grid) with the engine of the 478ff42 release:

==============================  ==========  ============================  ============================  ===============
trial                           hold lines  global route, before repair   global route, after repair    latest port
                                                                                                        register at FF
==============================  ==========  ============================  ============================  ===============
the trial above (bunched        915         -196.5 ps, TNS 15,584 ps      -89.9 ps, TNS 4,525 ps        +26.0 ps
lines, 785aa67)
lines spread as far as the      824         -138.1 ps, TNS 11,664 ps      -61.0 ps, TNS 3,247 ps        +25.9 ps
repeater (6c2099a and a first
form of the change)
LLR capture branch, lines       768         -37.6 ps, TNS 1,644 ps        -10.8 ps, TNS 11.5 ps         +5.9 ps
spread to the tree (dd11d10)
==============================  ==========  ============================  ============================  ===============

The first form of the change found the tree builder's repeater (``wire8592``) on the line's way and spread the line
only as far as that, so the 140 um beyond it stayed one wire; with the repeater taken out and the LLR capture
registers on their own branch the ports' latest register at FF came from 25.9 ps to 5.9 ps after the mean at global
route, and setup from -61.0 ps to -10.8 ps, worst on ``s_axis_tdata[116]`` into its capture register. The global
route's figures are estimates; the trial's layout gained about 34 ps from there to sign-off on the same paths.

Output ports in the ECO rounds
------------------------------

The rounds' hold step took register inputs only, so the AXI4-Lite outputs, which miss hold in shift on the trial
layout, were never repaired. The timing stage now names an output port by the input of the buffer that drives it,
in the hold and setup tables, and the round puts delay buffers before that input. A third round on the trial's layout
and its sign-off extraction (the ECO rounds of dd11d10, in a folder of its own) listed 20 such inputs under its 12 ps
margin in shift at FF and put in one to four buffers before each (55 in all)::

   hold	output9052/A	eco_hold_4818749 eco_hold_4918750 eco_hold_5018751 eco_hold_5118752	724.3 ps of setup
   hold	output9040/A	eco_hold_5218753 eco_hold_5318754 eco_hold_5418755	725.0 ps of setup

That round's result was not extracted or signed off; the build below is the measure.

Sign-off of the build with the LLR capture branch
-------------------------------------------------

The build of dd11d10 on the placed database of 6c2099a (the second row of the global-route table above) went on
through routing, the final stage and both ECO rounds, at six threads, and ``signoff run signoff/ldpc_top.toml -j 8``
then ran on its layout with the engine of the 478ff42 release. It fails on slack and record and passes the other 27
checks, DRC (on 503 of 2,511 windows), LVS, IR, equivalence, gate-level simulation and mutants among them:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 121 s
           fail setup/func/SS: -0.014704 ns (at least 0), s_axis_tvalid to u_llr_in.ready_q$_DFF_P_/D; 4 of 10492 endpoints miss, by 0.0254 ns in all
           fail setup/sleep/SS: -0.014704 ns (at least 0), s_axis_tvalid to u_llr_in.ready_q$_DFF_P_/D; 4 of 9149 endpoints miss, by 0.0254 ns in all
   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 4.402e+05, recorded as 4.2813e+05 (within 8.56e+03)

Hold is met in every mode at every corner (+4.1 ps at FF in shift, +4.3 ps in func, +12.5 ps at SS), the AXI4-Lite
outputs in shift among them; the worst static drop is 1.78% (the new grid's first routed layout); cell area
4,324.5 um2 against 4,315.8 in release 1.0. The LLR capture registers' setup, -51.0 ps on the trial layout, is met;
the four endpoints that miss are the TREADY register (-14.7 ps) and three others by 3.0 to 4.6 ps
(``u_gather.acc[136]``, ``u_llr_pack.hold[84]``, ``u_llr_in.capture[77]``). Flat timing on the same layout (the
engine of the 478ff42 release) misses setup by the same 14.7 ps, meets hold (+4.1 ps), and misses its 30 ps rule at
FF by 0.8 ps on station 1, which the second round left at -9.3 ps at SS and -20.8 ps at FF:

.. code-block:: text

   func   FF     u_engine_2             238    352.8    363.3    359.2           237    375.1    383.6    380.7     30.8    28.5
   FAIL arrival func FF: station and engine port registers of 2 engines spread over more than 30 ps, worst u_engine_2 30.8 ps (pair 28.5 ps, u_station_1.res_out_data[9]$_DFF_P_/CLK and u_engine_2/u_res_i
   FLAT FAIL

At SS every station lay within 24.4 ps of its engines' port registers and at FF the others within 18.7 ps.

Three changes followed, each from these figures:

- The TREADY register. TVALID reached it through three gates (an AND3, a NOR2 and an OA21, 108 ps at SS), and its
  hold paths at FF ran through the last two with 5.7 ps of slack, so the round could neither take hold buffers off
  TVALID's input nor swap the gates' threshold. A kept net for TLAST's choice alone did not change the depth
  (AND3, AO21, OA21 in the synthesis of 5729e1b), so ``llr_in`` now selects with a ``select_gate``, an inverter and
  an AO22 instantiated like the clock mux, and TVALID meets one gate (27 ps on the synthesized netlist without
  wires, 83 ps before); runs/rtl_freeze.rst has the change, and the bench passes on it.
- Hold delay where the setup path leaves. An endpoint short of hold whose own setup has no room for the buffers now
  takes them before the cell input nearest it on its worst hold path that has the room at SS, the round reading
  sign-off's slow extraction for those slacks. On the second round's tables of this build, 18 entry registers of
  the LLR queue, which had been left short, took them at a multiplexer input with 641 to 671 ps of setup, and the
  boundary register at a gate input with 46.3 ps.
- Stations at both corners. A station's line takes out or puts in as many buffers as bring the worse of SS and FF
  nearest its engines. On the same tables station 1 takes one buffer, for an estimated 17.0 ps at the worse corner
  (-9.3 ps at SS and -20.8 ps at FF before).

The make signoff of c0a8354
---------------------------

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` ran on a checkout of c0a8354 (the
``select_gate`` in ``llr_in``, the hold step at the cell inputs and the two-corner station step not yet in) with the
engine's build of the dd11d10 run copied in. The top went from synthesis to the final layout after both ECO rounds
in 61 minutes: global route read 0.0 ps of setup at SS after repair (TNS 0), and sign-off's extraction of the
routed layout -32.9 ps on ``u_llr_in.at_boundary`` before the first round and -2.7 ps on ``u_gather.acc[71]``
after it, with hold at least +10.9 ps at every corner; the TREADY register no longer appears among the misses. The
command then stopped, because the engine's sign-off run failed on its bench, which builds the whole top and found
the new module by its include path without the cells' models::

   ERROR bench        0 of 1 items passed, 172 s
           error run: the bench does not build: %Error-MODMISSING: rtl/common/select_gate.sv:12:3: Cannot find file containing module: 'INVx1_ASAP7_75t_L' (a macro needs its [[macro]] entry, a pad its corners' extra_lib); see /var/cache/ataraxy/rel10bui

The engine's bench list now names the module (bfa217d); the engine's synthesis list is unchanged. The same run's
tables show station 2 at -11.1 ps from its engines at SS, inside the station step's 12 ps, and -29.2 ps at FF,
which the step of that commit did not read; the two-corner step of 8a5ecfe takes that case. The top's sign-off was
not run on this layout.

The make signoff of bfa217d
---------------------------

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` ran on a checkout of bfa217d with the
engine's build of the c0a8354 run copied in (its stages all read "inputs unchanged"); it took 1 h 51 min. The
engine's sign-off gives SIGNOFF PASS with 29 checks, its figures those of release 1.0. The top's stages up to the
global route gave the same figures as the run of c0a8354; the first ECO round moved station 2 by one buffer
(-11.3 ps from its engines at SS and -29.2 ps at FF before, 14.4 ps at the worse corner by the round's estimate)
and the second repaired the hold that the move cost (``u_station_2.credit_q[0]``, -10.7 ps at SS). The top's
sign-off fails on the record alone, and passes every other check:

.. code-block:: text

   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 4210, recorded as 4315.8 (within 86.3)
           fail synth_cells: 21031, recorded as 21691 (within 434)
           fail wire_length_um: 4.3805e+05, recorded as 4.2813e+05 (within 8.56e+03)
   SIGNOFF FAIL ldpc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The three figures moved with the changes since release 1.0 (the ``select_gate`` and the LLR capture branch among
them), and were recorded again from this run (``signoff run signoff/ldpc_top.toml --only size,design,routing
--record`` and ``--only placement --record`` on its build). Every project check after the sign-off runs passes,
flat timing's 30 ps rule among them:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS    (ps)
   func   SS             0.0         0.0        12.2         0.0
   sleep  SS             1.1         0.0        12.2         0.0
   shift  SS           264.7         0.0        12.2         0.0
   func   FF           118.5         0.0        10.4         0.0
   sleep  FF           118.5         0.0        10.4         0.0
   shift  FF           494.8         0.0         4.7         0.0
   FLAT PASS

Stations and their engines' port registers spread over at most 21.9 ps at SS (``u_engine_5``) and 24.4 ps at FF
(``u_engine_4``), against 96.3 ps and 64.4 ps in release 1.0. The figures against the margins that the release aims
for, from the top's sign-off run:

================================  ===============  ==================================================================
figure                            aim              this run
================================  ===============  ==================================================================
hold at FF                        +10 ps           +12.1 ps (func, sleep and shift; +12.2 ps at SS); flat timing
                                                   +10.4 ps in func and +4.7 ps in shift
setup at SS, flop to flop         +10 ps           +2.6 ps (``u_gather.buffer_read_pointer[2]`` to ``u_gather.acc[58]``);
                                                   not met
setup at SS, ports                                 +1.1 ps (``s_axis_tdata[41]`` into its capture register)
setup at SS, latches                               0.0 ps: the lockup latches after ``u_station_2.clamp_out`` borrow
                                                   41.8 to 50.4 ps
static drop                       1.90%            VDD 0.90%, VDD_DEC 1.78%, VSS 1.74%
data slew                         300 ps           284.4 ps at SS (``place7974/A``)
================================  ===============  ==================================================================

The ECO rounds aim at +12 ps of setup on their own estimates; the LLR capture registers and ``u_gather.acc`` end
within 3 ps of zero because the rounds trade hold buffers and thresholds only up to the hold margin, and the rounds'
estimates of a swap's gain run high (a swap estimated at 13.6 ps gave about 7 ps on ``u_llr_pack.hold[84]`` in the
run of dd11d10). Flat timing's 4.7 ps of hold in shift lies on the path from the port ``scan_in[1]`` into the first
flop of engine 6's chain (``u_engine_6/u_seq/u_fetch/entry[1][13]``), which the top's sign-off reads through the
engine's views. ``make handoff HANDOFF_THREADS=2`` on the same build wrote every view of
both levels in 11 min 25 s, and its load, timing and UPF checks pass at every corner and mode. ``make signoff`` from
a clean checkout with the renewed record, and ``signoff run --release`` at both levels, had not run then; they ran
on 086de78, release 1.1, whose final layouts are byte for byte those of this run (runs/release.rst).
