Integration notes
=================

``ldpc_top`` is delivered as a hard block of 309.1 x 824.6 um in ASAP7, with the eight ``ldpc_engine`` instances
placed inside it. Every signal pin of the block is on the always-on rail VDD, and the isolation of the switched
engines is built into the block, so the chip adds no isolation and no level shifter at its boundary. The block's UPF
describes both rails and is loaded into the chip's UPF at the instance's scope, following IEEE Std 1801-2013 (UPF
2.1).

Supplies and the regulator
--------------------------

.. list-table::
   :header-rows: 1

   * - rail
     - voltage
     - feeds
     - load at the workload's power
   * - VDD
     - 0.7 V
     - the top's logic, the clamps, ``pwr_seq`` and the clock root
     - from the top's power report
   * - VDD_DEC
     - 0.7 V, cut in power save
     - the eight engines
     - 8 x 155.4 mW = 1.24 W, 1.78 A at the workload (sign-off's power check; estimate, see below)
   * - VSS
     - 0 V
     - both domains
     -

The static IR drop at 1.25 times the workload's power is held to 3% on each rail, of which 0.5% is inside the engine
and 2.5% in the top. The chip's own drop down to the bumps is not part of that budget.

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

``dec_pgood`` needs no timing relation to ``clk``, because it enters a two-stage synchronizer, but it must be free of
glitches. A drop of ``dec_pgood`` while the engines are on is treated as a loss of supply, so every codeword in the
engines is answered with error 1. While ``test_mode`` is 1, ``dec_pwr_req`` is held at 1, so VDD_DEC must be on for
scan test.

Reset order
-----------

``clk`` must run while ``rst_n`` is asserted and after its release, because the synchronizers and the divider are
clocked by it. The chip holds ``rst_n`` low for at least 4 ``clk`` cycles after VDD is within range, with or without
VDD_DEC. ``s_axil_aresetn`` belongs to the configuration master and needs at least 4 ``cfg_clk`` cycles (8 ``clk``
cycles). The two resets may be released in either order. The configuration port takes no transfer until both are
released and 10 ``clk`` cycles have passed after ``rst_n`` rises, and ``s_axis_tready`` first rises about 15 ``clk``
cycles after ``rst_n`` rises.

After ``rst_n`` the engines are off. Software powers them up, loads the control words and the slots, and enables the
decoder, as given in the interface specification. An ``s_axil_aresetn`` alone drains the engines and powers them
down, so the same set-up must follow it.

AXI4-Lite phase rule
--------------------

``cfg_clk`` does not leave the block. A configuration master, or the last register stage of a bridge from another clock,
runs on ``clk`` and uses ``cfg_phase`` as the enable of its registers. It then launches and samples only at the ``clk``
edges that are ``cfg_clk`` rising edges, and the port's budget of 889 ps each way applies. The first ``cfg_clk`` rising
edge after ``rst_n`` is not marked, and it comes while the port is still in reset. ``cfg_phase`` itself has the 444 ps
budget of the other ports. Every port budget counts from the mean clock arrival at the block's port registers, which the
Liberty view gives as the insertion delay of ``clk``.

Pins and bumps
--------------

The LLR input pins are on the north edge at the end of the spine. The output stream, the AXI4-Lite port, the resets,
the power pins and the test pins are on the south edge. ``clk`` is on the west edge, on M4, in the channel between
the second and third rows of engines (about 412 um from the south edge). Signals use up to M7.

The bumps are on a 50 um grid whose origin puts one column on the spine's center line, 154.5 um from the west edge,
so the columns lie at 54.5, 104.5, 154.5, 204.5 and 254.5 um, with 16 bumps in each column from 37.3 to 787.3 um
from the south edge. The four columns over the engines alternate between VDD_DEC and VSS, and the column over the
spine between VDD and VSS, which gives 80 bumps: 8 on VDD, 32 on VDD_DEC and 40 on VSS. No VDD_DEC bump lies
outside the engine columns. The
block's supply pins are its M9 straps, which run under every bump position, and each bump must feed the straps
under its whole pad.

Hand-off views
--------------

The Makefile builds the views of both levels from their final databases.

.. list-table::
   :header-rows: 1

   * - view
     - ``ldpc_engine``
     - ``ldpc_top``
   * - GDS
     - layout
     - layout, with the engines
   * - LEF
     - abstract with its pins and M6 supply pins, for the top
     - abstract for the chip
   * - Liberty
     - timing model at each sign-off corner, for the top
     - timing model at each sign-off corner, for the chip
   * - netlist
     - Verilog, with scan
     - Verilog, with scan, the engines as instances
   * - SPEF
     - extracted parasitics
     - extracted parasitics of the top's own nets
   * - SDC
     - ``func`` and ``shift``
     - ``func``, ``sleep`` and ``shift``
   * - UPF
     -
     - both rails and domains, the engines on VDD_DEC

The timing of the block holds only with the modes of its SDC. In ``sleep`` the clamps are on and the engine paths
are not timed, and in ``shift`` ``clk`` runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1.

Estimates
---------

The SRAM macros have no power view, and their powers are the specification's estimates of 1.6 mW
(``fakeregfile_64x64``), 1.9 mW (``fakeregfile_128x64``) and 0.9 mW (``fakeram7_256x32``), added to what the macros'
Liberty gives. The plan put each engine at 47 mW; the engine's sign-off run measures 155.4 mW at the workload, 129.2 mW
of it in the seventeen macros. The following figures rest on them and are marked as estimates wherever they are
reported.

* The power of the engine and of VDD_DEC, and the VDD_DEC current above.
* The static IR drop of the engine and of the top on VDD_DEC, and the grid-only IR run before placement.
* The power in the engine's Liberty view.

The macros also have only a typical timing view, which is derated by 10% at every corner. Every setup and hold figure
on a path through a macro, in the engine and in the engine's Liberty view, is therefore an estimate as well.
