Top floorplan and placement at SS
=================================

``make top-place`` synthesizes the top with the engines as black boxes, places the eight engine abstracts in two
columns of four beside the spine (west column R0, east column MY, pin edges facing the spine), puts the LLR input
pins at the north end of the spine and the other pins at the south end, builds the VDD and VDD_DEC grids with bumps on
a 50 um grid as M9 pins, and runs timing-driven global placement with electrical and setup repair. The run below used
an engine abstract written from the placed engine (122 x 195.2 um) and an engine timing model of the plan's budget
(60 ps setup, 300 ps clock to output), not a view of the routed engine, which does not exist yet. Times are for
4 threads.

Floorplan
---------

========================  ==========================  ==========================
figure                    planned engine abstract     placed engine abstract
========================  ==========================  ==========================
engine                    105 x 168 um                122 x 195.2 um
die                       275.1 x 715.8 um            309.1 x 824.6 um
spine                     41.0 um                     41.0 um
channels                  10.2 um                     10.0 to 10.3 um
bumps                     70                          80 (8 VDD, 32 VDD_DEC, 40 VSS)
========================  ==========================  ==========================

Rows are only in the spine, 37 um wide, so every cell lies near a tap. The top's cells fill about 9% of the spine.

Timing
------

Synthesis gave 20,069 cells (4,300 flops, 1,583 buffers, no SLVT). Before setup repair the worst slack was
-178.8 ps on the load bus register ``u_dispatch.ld_data``; the repair resized 573 instances and left no violation:

.. code-block:: text

       0* | ... | -178.791 |    -7168.2 |   -49564.3 |    599 | u_dispatch.ld_data\[0\]$_DFF_P_/D
    final | ... |    0.705 |    -4440.0 |        0.0 |      0 | u_llr_pack.hold\[109\]$_SDFF_PP0_/D

   u_llr_pack.hold[109]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)  854.60  853.87    0.73 (MET)
   u_llr_in.head_user[1]$_DFFE_PP_/D (DFFHQNx3_ASAP7_75t_L)  847.09  841.00    6.09 (MET)
   s_axis_tready (output)                285.80  279.56    6.24 (MET)
   u_reset_sync_north.u_second/SETN (DFFASRHQNx1_ASAP7_75t_L)  894.94  635.75  259.18 (MET)

===========================  ============
figure                       value
===========================  ============
worst setup, func and sleep  +0.73 ps
worst setup, shift           +259 ps
total negative slack         0
worst hold (ideal clocks)    +12.7 ps
output stream ports          +188 ps
AXI4-Lite ports              +308 ps
into the engines             +77 ps
out of the engines           +135 ps
global route overflow        0 (6% usage)
===========================  ============

``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, placement taps, sdc (32 of 32),
constrained and exceptions passed; paths into and out of the engines were not judged, since no engine Liberty of the
routed engine exists.

The margin at the LLR input is small: the 311 ps left inside the top by the 578 ps budgets is nearly used by the
repacking register ``u_llr_pack.hold`` and the input skid buffer. A placement fence for ``llr_in`` at the north pins
failed to legalize (DPL-0036), because the flattened netlist's cells carry no module name, so those cells are placed
by timing alone.

Not checked: the clock tree, hold with a real tree, scan stitching of the top (its flops are not yet scan flops),
routing and IR at measured power.

Rerun on views of the placed engine
-----------------------------------

``make place`` at commit 339398a (4 threads) writes an abstract and an ideal-clock timing model of the placed engine
and builds the top on them, in place of the plan's budget model. The result is close to the run above:

.. code-block:: text

   u_llr_pack.hold[258]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)  856.81  856.15    0.66 (MET)
   u_llr_pack.hold[81]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)  847.72  846.32    1.39 (MET)
   u_reset_sync_north.u_second/SETN (DFFASRHQNx1_ASAP7_75t_L)  891.15  663.26  227.89 (MET)
   worst slack max 0.66
   worst slack min 13.14
   tns max 0.00
