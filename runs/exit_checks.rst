Exit checks on the final netlists
=================================

The isolation, rail and four-state checks of the exit criteria read the data that sign-off read, each level's
layout after its last ECO round. By default each level's ``layout/final.v`` and ``layout/final.odb`` of its sign-off
run (``SIGNOFF_TOP_RUN``, ``SIGNOFF_ENGINE_RUN``) are used. Where a run left no database, the flow's final one is read
(the top's in ``eco2/final``, the engine's in ``final``), and where it left no netlist, one is written from that
database by scripts/write_netlist.tcl. ``make signoff-scripts``, and with it ``make signoff``, runs the four checks
ahead of the other project checks. ``make check-final`` runs them alone. CI keeps ``check-clamps``, ``check-xsim``
and ``check-xreset`` on the synthesized top.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - target
     - reads
     - requires
   * - ``check-final-clamps``
     - ``FINAL_TOP_NETLIST``, ``FINAL_ENGINE_LIB`` (the routed engine's SS view, for its pin directions)
     - Every load of every engine output pin is a clamp gate under a station clamp register and ``test_mode``, with
       no cell between pin and gate, and every engine data input is driven by a gating gate. A buffer or inverter
       between an engine pin and its clamp gate is a cell on VDD whose input floats while VDD_DEC is off, so each
       is a fault. The gate after it is still judged.
   * - ``check-final-rails``
     - ``FINAL_TOP_DB``, ``FINAL_ENGINE_DB``, both final netlists
     - Every instance of the top on VDD and VSS, the engines on VDD_DEC and VSS, every instance of the engine on
       VDD_DEC and VSS. Each database holds every cell of its level's netlist with the same master, and the netlist
       holds every instance of the database that has a signal pin.
   * - ``check-final-xsim``
     - ``FINAL_TOP_NETLIST`` with the engines' RTL, ``FINAL_ENGINE_REPORT``, ``FINAL_ENGINE_LAYOUT``
     - The power cycle of tests/xsim/xsim_tb.sv (``+test=power``) on the top's final netlist, then the engine's
       sign-off proof (scripts/engine_proof.py): its ``rtl`` and ``equiv`` checks passed, on the engine layout of
       this build and on the RTL files that the simulation compiled, compared by SHA-256.
   * - ``check-final-xreset``
     - ``FINAL_TOP_NETLIST`` with the engines' RTL
     - The reset run of the same bench (``+test=reset``) from unknown flops.

The engine in the simulation
----------------------------

The engine's RTL stands in for its final netlist in both simulations. The engine's sign-off run proves its final
netlist equal to that RTL (89 of 89 outputs, 5,841 register next states, clocks, resets and 2,361 macro inputs,
with ``scan_en`` at 0 and the eight ``scan_out`` bits left out) and equal to its synthesized netlist. Its gate-level
bench runs pass on the final netlist from three random starts and from all ones. The final netlist was tried in
place of the RTL on the build of commit 67ecd0c:

.. code-block:: text

   engine model     compile   simulation                                      result
   RTL              5 s       25.8 s for 2,397 cycles (11 ms a cycle)         XSIM PASS
   final netlist    35 s      8 min 21 s for 3,326 cycles (150 ms a cycle)    XSIM FAIL

With the netlist, the run failed on the unreset flops of the engines, which start unknown in a four-state
simulation. From cycle 311, just after power-up, the 64 lockup latches behind the engines' ``scan_out`` pins were
unknown, since a chain's last flop has no reset. From cycle 1294 the result registers of station 0
(``u_station_0.res_out_data``) were unknown while decoding, and at cycle 3326 the run stopped with "beat 0 of
codeword 7 not taken in 2000 cycles". The stall was not traced further. Hardware holds 0 or 1 in those flops, and the
same netlist passes sign-off's two-state bench runs. Starting the engine's flops at random values, as the bench does
for the top's, would be needed before that run could pass. At about 14 times the time a cycle it was not pursued.

Results on the build of commit 67ecd0c
--------------------------------------

``make signoff-scripts BUILD=<build of commit 67ecd0c> CHECK_THREADS=2`` ran every check of the target in 17 min.
Of the exit checks, the clamp check fails and the other three pass. Flat timing fails as before, and the clock
trees, utilization, SLVT share, scan shift of both levels and the top's floorplan pass.

.. list-table::
   :header-rows: 1
   :widths: 20 10 60 10

   * - target
     - result
     - figures
     - time
   * - ``check-final-clamps``
     - fail
     - 776 engine output pins (97 an engine), 238 clamped at the pin, 538 through 720 buffers; every gate after
       them is a correct clamp; 156 data inputs an engine gated; one clamp register a station
     - 7 s
   * - ``check-final-rails``
     - pass
     - top 157,396 instances, 30,531 netlist cells all in the database; engine 131,886 instances, 55,717 netlist
       cells all in the database
     - 12 s
   * - ``check-final-xsim``
     - pass
     - 4,381 always-on flop outputs (2,215 at 1 from seed 1), 2,397 cycles, 8 codewords of the ``et`` set decoded
       and compared beat by beat; engine proof passes
     - 40 s
   * - ``check-final-xreset``
     - pass
     - 328 cycles, both resets, ``s_axil_aresetn`` alone and ``rst_n`` alone
     - 16 s

The times include the kit cell run, the preparation and the compilation, and were taken one target at a time on
a machine that other jobs were using.

Buffers before the clamps
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   u_engine_0: 79 outputs clamped at the pin, 18 behind buffers, 0 outputs unloaded, 156 data inputs gated, ...
   u_engine_5: 2 outputs clamped at the pin, 95 behind buffers, 0 outputs unloaded, 156 data inputs gated, ...
   720 buffers and inverters on VDD between 538 engine output pins and their clamp gates
   FAIL u_engine_0/res_parity_ok: reaches clamp gate u_station_0.g_engine[0].u_iso.g_output[83].u_and
        (AND2x2_ASAP7_75t_R) through 1 cell on VDD before it: hold16938
   FAIL u_engine_0/scan_out[4]: reaches clamp gate u_station_0.g_engine[0].u_iso.g_output[93].u_and
        (AND2x2_ASAP7_75t_R) through 4 cells on VDD before it: hold15429, hold10237, hold9242, hold10238
   ISOLATION FAIL (538 faults on 538 pins)

The buffers are the top's hold buffers (``hold*``). Of the 538 pins, 440 pass one buffer and 98 pass two to seven.
The layout before the ECO rounds has the same 720, so they come from the hold repair of the clock tree and global
route stages. The repair delays the short paths from the engines' port registers through the clamp gates into the
station registers, and puts its buffers on the engine's side of the gate. The synthesized top has none, and
``check-clamps`` passes there. Logically each output is still clamped. Electrically each buffer's input floats while
VDD_DEC is off, and the buffer then draws current between the rails, which a clamp gate at the pin avoids. The fix
belongs in the hold repair, which must leave the nets from the engine output pins to their clamp gates alone, so
that its delay goes between the gate and the station register. Flat timing puts hold out of the engines at -4.1 ps
at FF with these buffers in place, so the delay must move, not go. The check stays failing until then.

Bad inputs
----------

Each check was run once on a copy made for it, outside the repository, and failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - copy
     - target
     - failing lines
   * - top netlist whose clamp gate of ``eng_idle`` of ``u_engine_1`` takes the engine pin on both inputs
     - ``check-final-clamps``
     - ``FAIL u_engine_1/eng_idle: reaches u_station_0.g_engine[1].u_iso.g_output[88].u_and (AND2x2_ASAP7_75t_R),
       whose other inputs are not clamp-open nets: B: engine pin u_engine_1/eng_idle, no clamp register``
   * - the same netlist
     - ``check-final-xsim``
     - ``ERROR cycle 27: always-on flop unknown: u_dispatch.load_engine[0]$_DFFE_PP_/QN``, then ``XSIM FAIL (5005
       errors, always-on flops unknown in 2599 cycles), stopped at: STATUS never showed engines off (last
       0x00000X00)``, in 18 s
   * - top netlist in which ``u_llr_in.ready_q`` takes its own output as data, so no reset reaches it
     - ``check-final-xreset``
     - ``ERROR cycle 11: control output unknown in reset: tready x ...``, then ``XSIM FAIL (313 errors)``
   * - top database with the VDD pin of ``hold16938`` on VDD_DEC
     - ``check-final-rails``
     - ``FAIL hold16938 (BUFx2_ASAP7_75t_R) pin VDD on VDD_DEC, not VDD``, ``RAILS FAIL (1 instances, 1 faults)``
   * - top netlist with ``hold16938`` as BUFx3
     - ``check-final-rails``
     - ``FAIL hold16938 is BUFx2_ASAP7_75t_R in the database and BUFx3_ASAP7_75t_R in the netlist``
   * - the engine's routed database before fill in the place of its final one
     - ``check-final-engine-proof``
     - ``FAIL the run read another build/ldpc_engine/final/6_final.odb than ...``, ``PROOF FAIL``
   * - top netlist with an instance connected by order
     - ``check-final-clamps``, ``check-final-xsim``
     - ``check_isolation: cannot run: module ldpc_top: broken has a connection by order`` (and the same from
       xsim_prepare), exit 2
   * - a truncated top database, with no sign-off netlist
     - ``check-final-clamps``
     - ``[ERROR ORD-0054] odb file ... is invalid``, the netlist is not written and make stops

Without any final data (a build folder with no layout), each target stops with make's "No rule to make target
'build/ldpc_top/eco2/final/6_final.odb'".

With the sign-off runs' folders taken away, ``make check-final`` wrote both netlists from the flow's final databases
(157,404 and 131,886 cells, physical cells included) and gave the same four results in 81 s.

Not run
-------

The simulations with the engine's final netlist in place of its RTL were not run to a pass, for the reasons above.
The rail check reads the supply connections that each database records. That they are drawn in metal is the
business of sign-off's LVS. No bad input was run for the engine's database alone, which goes through the same
code as the top's.
