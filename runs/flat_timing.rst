Flat timing across the hierarchy
================================

The flat-timing check (``make check-flat-timing``) reads the top's final netlist with every engine's final netlist
and extraction in place, and times ``func``, ``sleep`` and ``shift`` at SS and FF, one session each. On the layout of
the release build (after both ECO rounds) it showed misses that the top's sign-off, which reads the engine as its
Liberty view, does not: setup on ``dec_pwr_req``, hold on the LLR input, and hold at FF from the engines' result
registers into the station result registers. Each had a cause in how the check or the view models the boundary
between the levels. The runs below read that build and write only their own check folder.

Port reference
--------------

The top's constraints set every port budget against ``at_mean_arrival``, which picks the register nearest the mean
clock arrival of the registers that the session sees, leaving out macros. In sign-off the engines are macros, so the
mean is over the top's own registers, as the specification requires (Timing budgets). In the flat session the
engines are netlists, and their 46,656 registers pulled the mean of ``clk`` 43.0 ps earlier at SS and 33.5 ps at
FF, so that the reference was an engine register (``u_engine_4/g_lane[12].u_lane/app_new[3]`` in ``func`` at SS):

==========  ===================  ===================  ==========================================
corner      top's registers      all registers        reference register, flat and sign-off
==========  ===================  ===================  ==========================================
SS, func    723.0 ps (4,232)     680.0 ps (50,888)    ``u_llr_in.skid_data[116]``
FF, func    432.9 ps (4,232)     399.4 ps (50,888)    ``u_gather.u_output.out_data[16]``
SS, shift   715.5 ps (4,381)     679.5 ps (51,037)    ``u_gather.g_buffer[13].entry[2]``
FF, shift   428.5 ps (4,381)     399.1 ps (51,037)    ``u_gather.u_output.out_data[56]``
==========  ===================  ===================  ==========================================

An earlier reference moves every input budget later and every output budget earlier by about that amount, which gave
-53.3 ps of setup on ``dec_pwr_req`` and -31.0 ps (SS) and -39.6 ps (FF) of hold on the LLR input. ``cfg_clk``
reaches only top registers, so its reference was already the same.

The constraints now take their reference through ``port_reference``. When the session sets
``port_reference_command``, the register comes from that command, and otherwise from ``at_mean_arrival``, so the
flow stages and sign-off read the constraints as before. The check's command takes the top register nearest the mean
of the top's own registers, found and ranked with the procedures of ``at_mean_arrival``, at each mode and corner. It
chose the register that sign-off's effective constraints name at every mode and corner, for both clocks. The check
fails when the constraints take no reference from it.

Hold out of the engines
-----------------------

The worst of these paths was ``u_engine_1/u_res_if/res_parity_ok`` into ``u_station_0.res_out_parity_ok`` at FF in
``func``: -4.10 ps flat, +16.15 ps through the view. Both sides capture at 470.40 ps with the same common-path credit
(6.60 ps), since the common point lies in the top's tree ahead of the engine's clock gate, and no credit inside the
engine can reach a path that ends in the top. The 20.25 ps lie on the launch side:

==========================================================================  =========
cause                                                                       slack
==========================================================================  =========
flat check: engine's clock pin net without its wire inside the engine       +11.3 ps
flat check: engine output net without the top's wire (1 fF)                 +1.6 ps
flat check: slews after these two nets                                      +0.8 ps
view: clock-to-output arc from the late path                                +7.0 ps
view: arc from an ideal clock edge, pin load lumped                         -0.4 ps
derates on the arc (197.28 ps x 0.95 = 187.41 ps, as on the flat cells)     0
output load when the view is written (5 fF or 1.45 fF give the same view)   0
total, view minus flat                                                      +20.3 ps
==========================================================================  =========

The check read each extraction with ``read_spef -reduce``. A net across an engine's edge is split between the top's
file and the engine's, and OpenSTA joins the parts at the engine pin only as networks, so each reduced part was
annotated alone. ``report_parasitic_annotation`` counted 2,036 drivers with part of their net annotated. The engine's
clock pin net lost about 11 fF and 6.5 ps of wire inside the engine, so the engine clock arrived 11.3 ps early at
the port register (358.8 ps against 370.1 ps), and each output lost the top's wire. The check now reads the
extractions as networks and fails on any partly annotated driver. A session then needs 5.8 GB in place of 4 GB, and
takes the same time.

``write_timing_model`` sets the derates and port loads aside and writes one clock-to-output arc for each output,
from the late path, so the arc is a table over load and ``set_load 5`` at writing does not enter it. Even without
derates the late path takes the upper end of the Liberty's pin capacitance ranges. For ``res_parity_ok`` at the
top's 1.45 fF that is 197.27 ps against 189.91 ps on the early path, and 7.0 ps after the top's 0.95. The fast view
serves the top's hold, so the view stage now moves each of its clock-to-output tables by the difference between the
late and early nominal paths to that output (6.2 to 11.1 ps at FF). The slow and typical views are unchanged. The top
with the new fast view gives +9.16 ps on this path against +9.60 ps flat, and its worst hold at FF stays +6.4 ps in
``func`` and +3.3 ps in ``shift``, the figures of flat timing after the change.

Results
-------

``make check-flat-timing BUILD=<release build> CHECK_THREADS=2``, worst slack in ps:

======  ======  ============  ============  ============  ============  ===============  ===============
mode    corner  setup before  setup after   hold before   hold after    out hold before  out hold after
======  ======  ============  ============  ============  ============  ===============  ===============
func    SS      -53.3         -59.4         -31.0         +12.0         +44.0            +64.6
sleep   SS      -53.3         -59.4         -31.0         +12.0         .                .
shift   SS      +213.1        +213.1        -32.3         +12.0         +44.0            +64.6
func    FF      +98.5         +63.5         -39.6         +6.4          -4.1             +9.6
sleep   FF      +98.5         +63.5         -39.6         +6.4          .                .
shift   FF      +459.3        +459.3        -39.4         +3.3          -4.1             +9.6
======  ======  ============  ============  ============  ============  ===============  ===============

The setup miss is now the LLR input (``s_axis_tuser[2]`` into ``u_llr_in.head_user[2]``, TNS -1,307 ps), the
figure and endpoint of sign-off, which is pending. Into the engines setup and hold pass (worst +7.2 ps and +79.9 ps).
The check still fails on the arrival of station and engine port registers, up to 126 ps apart against 30 ps, which
the top's tree sets. Each engine's port registers now arrive 12 to 17 ps later than before, with the clock wire
inside the engine counted.

Each full run took 12 minutes with two sessions at a time (723 s after the change). Run on the constraints without
the reference hook, the check fails as it must:

.. code-block:: text

   flat_timing: cannot run: sta stopped with status 1 (.../func_SS/sta.log): Error: flat_timing.tcl, 116
   flat_timing: the SDC took no port reference for clk from this session
   FLAT FAIL

Not done: the engine views were written again only for this comparison, on the release build's engine, and the top
was not rebuilt or signed off with the new fast view. The slow view keeps its late arcs, so the top's hold at SS
through the view keeps about 4% of the clock-to-output arc in its favour. Flat hold out of the engines at SS is
+64.6 ps.
