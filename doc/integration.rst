Integration notes
=================

``ldpc_top`` is delivered as a hard block of 302.616 x 805.14 um in ASAP7, with the eight ``ldpc_engine`` instances
placed inside it. Every signal pin of the block is on the always-on rail VDD, and the isolation of the switched
engines is built into the block, so the chip adds no isolation and no level shifter at its boundary. The block's UPF
describes both rails and is loaded into the chip's UPF at the instance's scope, following IEEE Std 1801-2013 (UPF
2.1).

The block's sign-off run in ``make signoff`` of commit 086de78, release 1.1 (the run record "Releases", section
"Release 1.1: make signoff of 086de78"), gives SIGNOFF PASS, with the engine at its 53% outline of 118.8 x 189.54 um:
setup and hold are met in every mode at every corner, every output budget is met and the port registers lie within
15.2 ps of their mean (44.4 ps allowed). Timed flat across both levels, the stations' port registers lie within
21.9 ps of their engines' at the slow corner and 24.4 ps at the fast one, within the plan's 30 ps. Release 1.0
(478ff42) missed that rule (96.3 ps).

The tables of this note come from that run and from ``make handoff`` on its build, which wrote and checked every
view. Each table names its run.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``HANDOFF_DIR`` (``build/handoff`` by default), one folder for
each level, and then checks that they load together. It reads the sign-off runs of both levels
(``HANDOFF_ENGINE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``, by default ``build/signoff/ldpc_engine`` and
``build/signoff/ldpc_top``), the final layouts that those runs judged (``HANDOFF_ENGINE_FINAL``, the engine's
``final`` folder, and ``HANDOFF_TOP_FINAL``, the top's layout after the second ECO round) and the engine views that
the top was built with (``HANDOFF_ENGINE_VIEWS``). It stops when a layout's checksum is not among the inputs of its
sign-off run's report, as it did when given the top's GDS for the engine's. It takes about 15 minutes with
``THREADS=2`` and runs after ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - view
     - files
     - written from
     - use at the chip
   * - GDS
     - ``ldpc_top.gds``, ``ldpc_engine.gds``
     - the final layouts that sign-off's DRC and LVS read, copied unchanged. The top's holds the engines, whose via
       cells carry the prefix ``ldpc_engine_``.
     - streamed in for the block's instance, the top's file alone
   * - LEF
     - ``ldpc_top.lef``, ``ldpc_engine.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on sign-off's database
     - placement and routing of the chip, the top's abstract alone
   * - Liberty
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` on sign-off's database and parasitics, one corner a session, in ``func`` from the
       project's constraints without ``set_driving_cell``. The top's is written with the engine's views that its
       sign-off run read.
     - timing of the chip at each corner
   * - netlist
     - ``<level>.v``, ``<level>.pg.v``
     - ``write_verilog`` on sign-off's database, without the cells that have no signal pin, and with supply pins in
       the ``.pg.v`` file
     - flat timing, simulation and LVS of the block, with the engine's netlist for each engine instance
   * - SPEF
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction of each level, rewritten with ``/`` as the divider and every ``/`` within a name
       escaped, as the netlist holds it, or, where a sign-off run has none, the kit's extraction rules on its
       database
     - flat timing, the engine's read with ``-path`` for each engine instance
   * - SDC
     - ``<level>_<mode>_<corner>.sdc``
     - the project's constraints in each mode (``func``, ``sleep`` and ``shift`` at the top, ``func`` and ``shift``
       at the engine), read on sign-off's database and parasitics and written back with ``write_sdc``, as sign-off
       does for its timing
     - timing of the block's netlist in its modes
   * - UPF
     - ``ldpc_top.upf``, ``ldpc_engine.upf``
     - the project's power intent. The top's loads the engine's for each engine from the same folder, so the top's
       folder holds both.
     - loaded at the block's instance

``make handoff-check`` reads each level at each corner and in each mode in OpenROAD: the kit's LEF and Liberty, the
level's abstract and timing view, and at the top the engine's abstract and timing view. It links the level's netlist,
reads its parasitics and constraints, and fails when an instance has no Liberty cell, when the signal pins of
abstract, timing view and netlist differ, when a net with a load has no parasitics, when reading the constraints gives
a warning (an object that the netlist lacks), or when ``check_setup`` finds an unconstrained or unclocked path. It was
seen to fail on sign-off's engine SPEF as written, whose ``|`` divider leaves the escaped names of the netlist
unmatched, and on copies with a renamed pin, a constraint on a missing port and constraints without port delays. With
the hand-off views the top gives the slack of its sign-off run in each mode and corner, and the engine that of its
run. The check also requires the engine's abstract to equal the one that the top was built with. Each level's UPF is
read with the project's check of its commands against the level's database (see Limits of the views). The GDS files
were not opened again.

Pins and budgets
----------------

The block's budgets are the share of the period that the chip may use outside each pin. They count from the mean
clock arrival at the top's registers, and the constraints give them against a register of the layout that lies
nearest that mean. The drivers are taken as ``BUFx2_ASAP7_75t_R`` and the loads as 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - interface
     - pins
     - edge
     - outside the block
   * - LLR input
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - north, M5
     - 578 ps in and 578 ps on ``s_axis_tready``
   * - result output
     - ``m_axis_*``
     - south, M5
     - 400 ps both ways
   * - configuration
     - ``s_axil_*``
     - south, M5
     - 889 ps both ways at the ``clk`` edges that ``cfg_phase`` marks
   * - phase, power and test
     - ``cfg_phase``, ``dec_pwr_req``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5
     - 444 ps both ways
   * - asynchronous inputs
     - ``rst_n``, ``s_axil_aresetn``, ``dec_pgood``
     - south, M5
     - none, since they are asynchronous. The block bounds their wires inside to one period.
   * - clock
     - ``clk``
     - west, M4, 406.9 um from the south edge
     -
   * - all ports in scan shift
     -
     -
     - 3 ns at 100 MHz

The signal pins of the north and south edges lie over the spine, between 134 and 169 um from the west edge. The
block's routing uses up to M7, and its abstract blocks all layers from M1 to M9 over the whole outline.

.. list-table:: Mean clock arrival at the top's registers in ``func``, sign-off run of the top in ``make signoff`` of
   commit 086de78
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 650.4 ps
     - 483.1 ps
     - 387.2 ps
   * - ``cfg_clk``
     - 748.6 ps
     - 552.5 ps
     - 442.3 ps

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - input
     - requirement
   * - ``clk``
     - 0.8888 ns (1.125 GHz) in function and 10 ns (100 MHz) in scan shift, 50% duty cycle as constrained. The
       block is timed with 25 ps of setup and 10 ps of hold uncertainty on ``clk``, which the clock's jitter at the
       pin must stay within. ``clk`` must run while ``rst_n`` is asserted and after its release, because the reset
       synchronizers and the divider of ``cfg_clk`` run on it.
   * - ``rst_n``
     - Asynchronous, active low. At least 4 ``clk`` cycles, and held for that long after VDD is within range,
       whether VDD_DEC is on or not.
   * - ``s_axil_aresetn``
     - Asynchronous, active low, driven by the configuration master. At least 4 ``cfg_clk`` cycles (8 ``clk``
       cycles).
   * - ``test_mode``
     - Static. It changes only while ``rst_n`` is asserted, because it selects ``cfg_clk`` in a mux without glitch
       protection. It is 0 in function.
   * - ``dec_pgood``
     - Asynchronous and free of glitches. Each level lasts at least 3 ``clk`` cycles.

The two resets may be released in either order. The configuration port takes no transfer until both are released
and 10 ``clk`` cycles have passed after ``rst_n`` rises. The input's units leave reset 14 ``clk`` cycles after
``rst_n`` rises, and ``s_axis_tready`` then stays 0 until the engines are powered up and ENABLE is set. The engines have a separate reset from ``pwr_seq``, 4 ``clk`` cycles long and held 16 at
power-up, which the chip does not drive.

After ``rst_n`` the engines are off. Software powers them up, loads the control words and the slots, and enables the
decoder, as given in the interface specification. An ``s_axil_aresetn`` alone drains the engines and powers them
down, so the same set-up must follow it.

AXI4-Lite phase rule
--------------------

``cfg_clk`` does not leave the block. A configuration master, or the last register stage of a bridge from another clock,
runs on ``clk`` and uses ``cfg_phase`` as the enable of its registers. It then launches and samples only at the ``clk``
edges that are ``cfg_clk`` rising edges, and the port's budget of 889 ps each way applies. The first ``cfg_clk`` rising
edge after ``rst_n`` is not marked, and it comes while the port is still in reset. ``cfg_phase`` itself has the 444 ps
budget of the other ports. The top's Liberty view has no arcs on the AXI4-Lite pins, so the chip holds its side of
these paths to the budget, counted from the mean arrival of ``cfg_clk`` at the top's registers (see Pins and
budgets).

Supplies and the regulator
--------------------------

.. list-table:: Loads at the workload, ``make signoff`` of commit 086de78
   :header-rows: 1
   :widths: 12 14 30 22 22

   * - rail
     - voltage
     - feeds
     - load
     - static IR in the block (limit 2.00%)
   * - VDD
     - 0.7 V
     - the top's logic, the clamps, ``pwr_seq`` and the clock root
     - 13.5 mW, 19.2 mA
     - 0.90%
   * - VDD_DEC
     - 0.7 V, cut in power save
     - the eight engines
     - 8 x 155.2 mW = 1,242 mW, 1.77 A (estimate)
     - 1.78% in the top (estimate), with 0.240% inside each engine (estimate, limit 0.40%)
   * - VSS
     - 0 V
     - both domains
     - the sum of both
     - 1.74% (estimate)

The loads are from sign-off's power check of each level on the workload of the specification (eight engines
decoding rate-1/2, 1944-bit codewords back to back with early termination off), at the typical corner, with the
activity of a simulation without cell delays, which leaves glitch power out. The VDD load rests on the top's
cells alone. The VDD_DEC load and the drops on VDD_DEC and VSS rest on the SRAM power estimates, 129.2 mW of each
engine's 155.2 mW (see Estimates and open risks). The static IR limit of 3% at 1.25 times the workload's power is
shared out between the levels, and the chip's drop down to the bumps is not part of it.

The board's regulator for VDD_DEC must behave as follows with ``dec_pwr_req`` and ``dec_pgood``.

* It turns VDD_DEC on when ``dec_pwr_req`` is 1 and raises ``dec_pgood`` only once VDD_DEC is within its range.
* It keeps ``dec_pgood`` at 1 for as long as VDD_DEC stays within range, and drops it when the rail leaves range for
  any reason.
* After each fall of ``dec_pwr_req`` it drops ``dec_pgood`` and keeps it at 0 for at least 3 ``clk`` cycles. The
  block does not raise ``dec_pwr_req`` again until it has seen ``dec_pgood`` at 0, so a regulator that keeps
  ``dec_pgood`` at 1 after a power-down leaves the engines off, with PWR_BUSY set.
* It may cut VDD_DEC as soon as ``dec_pwr_req`` falls, because the block has clamped the engines first.
* It accepts a new request while the rail is still falling, and then reports ``dec_pgood`` only once the rail is
  within range again.

``dec_pwr_req`` is a register on ``clk``, ORed with ``test_mode``. On a power-up the block raises it, waits for the
synchronized ``dec_pgood``, and then starts the engine clocks in reset, releases the reset after 16 cycles and the
clamps 16 cycles later, and enters ON after 16 more. The edge from which a read shows PWR_ON is given in the
interface specification (Power pins). On a power-down it drains the engines, clamps them, resets them for 4 cycles,
stops their clocks and then drops ``dec_pwr_req``. The states, and the time a power-down takes, are given in the
specification (Power sequence).

``dec_pgood`` needs no timing relation to ``clk``, because it enters a two-stage synchronizer. A drop of ``dec_pgood``
while the engines are on is treated as a loss of supply, so every codeword in the engines is answered with error 1.
While ``test_mode`` is 1, ``dec_pwr_req`` is held at 1, so VDD_DEC must be on for scan test.

Bumps
-----

The bumps are 25 um pads on a 50 um grid whose origin puts one column on the spine's center line, 151.3 um from the
west edge. Each column holds 16 bumps, centred from 27.6 to 777.6 um from the south edge, and the rails alternate along each
column, starting at the south end as below. No VDD_DEC bump lies outside the engine columns. The grid is drawn by the
top's bump stage, which lists each bump with its rail in ``bumps.csv`` of the top's build.

.. list-table::
   :header-rows: 1

   * - column (um from the west edge)
     - over
     - southernmost bump
     - bumps
   * - 51.3
     - west engines
     - VDD_DEC
     - 8 VDD_DEC, 8 VSS
   * - 101.3
     - west engines
     - VSS
     - 8 VDD_DEC, 8 VSS
   * - 151.3
     - spine
     - VDD
     - 8 VDD, 8 VSS
   * - 201.3
     - east engines
     - VSS
     - 8 VDD_DEC, 8 VSS
   * - 251.3
     - east engines
     - VDD_DEC
     - 8 VDD_DEC, 8 VSS

That gives 80 bumps: 8 on VDD, 32 on VDD_DEC and 40 on VSS. The block's supply pins are the pieces of its M9 straps
under each pad (40 on VDD, 144 on VDD_DEC and 176 on VSS in the abstract), and each bump must feed the straps under
its whole pad, as the IR figures assume.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - state
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - function
     - 0
     - 0
     - ``cfg_clk`` from the divider, clamps under the stations' clamp registers
   * - scan shift
     - 1
     - 1
     - ``clk`` at 100 MHz, ``cfg_clk`` equal to ``clk``, ``dec_pwr_req`` at 1, clamps and input gating held open,
       all engine clocks running
   * - capture
     - 1
     - 0
     - every flop loads its functional input at the scan clock. An engine's clock runs only where the station's
       clock enable register, which is on a chain, enables it. No sign-off mode times this state.

The block has eight chains. Chain *k* enters at ``scan_in[k]``, passes chain *k* of the engines in the order
``u_engine_6``, ``4``, ``2``, ``0``, ``1``, ``3``, ``5``, ``7``, with a lockup latch after each, then the top's own
flops, and leaves at ``scan_out[k]``. Every flop is a scan flop except the reset and ``dec_pgood`` synchronizers.
``test_mode`` is set while ``rst_n`` is asserted.

.. list-table:: Chains, scan shift check of both levels on the final netlists of ``make signoff`` of commit 086de78
   :header-rows: 1

   * - level
     - chains
     - stages
     - from ``scan_in`` to ``scan_out``
   * - ``ldpc_top``
     - 8
     - 6,383 to 6,391, of which 726 or 727 in each engine
     - inverted on chains 0 to 6, chain 7 as shifted in
   * - ``ldpc_engine``
     - 8
     - 726 to 727
     - chain 0 as shifted in, chains 1 to 7 inverted

A load of the chains takes 6,391 shift cycles, 63.9 us at 100 MHz.

Limits of the views
-------------------

* The Liberty views hold timing alone, with no power or leakage. Their arcs refer to ``clk`` and include the
  block's clock tree. The supply pins appear as input pins without arcs, as ``write_timing_model`` writes them.
* The top's Liberty view is of ``func``. Its AXI4-Lite pins and ``s_axil_aresetn`` have no arcs, because
  ``cfg_clk`` is generated inside the block and the model relates arcs only to a clock at a pin. ``scan_in``,
  ``scan_en`` and ``test_mode`` have none either, since ``func`` holds ``test_mode`` and ``scan_en`` at 0. These
  pins are timed by their budgets. ``rst_n`` and ``dec_pgood`` have setup arcs and no hold arc.
* The engine's Liberty view is of ``func`` with ``scan_en`` free, so its scan pins have arcs. Every engine port but
  ``scan_en`` is registered at its pin, and ``scan_en`` reaches only clock gates, so no arc passes through a memory.
* The SDC files name registers of this netlist as the reference of the port budgets and as the case-analysis pins
  of ``sleep``, so they serve only with it. Times are in ps and capacitances in fF. Sign-off times them with on-chip
  variation and with recovery, removal and clock-gating checks, which the files do not set.
* The kit has one set of extraction rules, so the three SPEF files of a level are the same extraction. The top's
  covers the top's nets, with each engine as an instance.
* The netlists are flat. The top's joins the levels of its hierarchy with dots in one name, and the engine's holds
  ``/`` in its names, escaped.
* The UPF names the clamp gates by their path in the RTL (``u_station_0/g_engine[0]/u_iso/g_output[3]/u_and``),
  which the flat netlist holds as one name with dots. The clamp signal ``open`` of each station is a net of the RTL
  that the netlist does not keep under that name. OpenROAD's ``read_upf`` takes only a subset of commands,
  without supply ports, nets, sets, power states or ``load_upf``, so it does not read these files. The project's
  check reads them instead with the database of each level: the supply ports are supply pins of the layout and on
  the named nets, the domain elements and scopes exist, and every engine output reaches exactly one named AND gate
  through buffers at most. It was seen to fail on a copy in which each engine was given the gates of another station.
  The files have not been read by a power-aware simulator or a static power checker.
* The memories have no layout in the kit, so they are empty cells in both GDS files.

Estimates and open risks
------------------------

The SRAM macros have no power view, and their powers are the specification's estimates of 1.6 mW
(``fakeregfile_64x64``), 1.9 mW (``fakeregfile_128x64``) and 0.9 mW (``fakeram7_256x32``), added to what the macros'
Liberty gives. The plan put each engine at 47 mW. The following figures rest on these estimates and are marked as
estimates where they are given: the power of the engine and of VDD_DEC, the VDD_DEC current, the block's total
power, and the static IR drop of the engine and of the top on VDD_DEC and VSS. The macros also have only a typical
timing view, derated by 10% at each corner, so each setup and hold figure on a path through a macro inside the
engine is an estimate as well. No arc of the engine's Liberty view passes through a macro.

The following risks are open, with the figures of ``make signoff`` of commit 086de78.

* Several margins are small: setup 0.0 ps at the slow corner on lockup latches after ``u_station_2.clamp_out``
  that borrow up to 50.4 ps, +2.6 ps on the worst flop-to-flop path and +1.1 ps on the LLR input
  (``s_axis_tdata[41]``, in ``sleep``); hold +12.1 ps at the fast corner, and +4.7 ps timed flat in scan shift from
  ``scan_in[1]`` into ``u_engine_6``'s chain; static drop 1.78% on VDD_DEC and 1.74% on VSS of 2.00% (estimates);
  data slew 284.4 ps of 320 ps. Every path into and out of the engines passes flat (worst +6.8 ps, setup into
  ``u_engine_1`` at the slow corner).
* The base matrix of the 1296-bit, rate-2/3 code at block row 3, column 10 (shift 22) rests on public
  transcriptions of the standard's table, as given in the specification (Codes). No test can find it wrong. The
  engines hold no matrix, so a correction changes only the reference model's table and the control words that
  software loads for that code.
