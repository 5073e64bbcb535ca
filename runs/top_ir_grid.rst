Top grid-only static IR drop
============================

The top's power grid was analysed before placement (``make top-ir-grid``). The first two grids were drawn before the
top's netlist existed, on a floorplan that held the top's ports and the eight engines, with a planned engine abstract:
105 x 168 um, signal pins on M4 along the east edge, and VDD_DEC and VSS pins as M6 straps 0.288 um wide at a pitch
of 5.4 um over the whole width, as the engine's own grid draws them. All figures are estimates, because the currents
are estimated, and the first two rest on the planned abstract.

Currents are 1.25 times the workload's estimated power. Each engine draws the specification's 47 mW (58.75 mW at
1.25 times), of which 28.6 mW is the memory estimate of 1.6, 1.9 and 0.9 mW a macro. The top's own logic is taken
at 16 mW (20 mW at 1.25 times): the engine's logic draws 18.4 mW for 26,000 cells, which is 0.71 uW a cell, so
15,000 cells of the top draw 10.6 mW, and half again is added for the load bus and the clock tree along the
715 um spine. No cell of the top is placed yet, so that current is carried by placeholder decap cells on a lattice
over the spine rows (every fourth row, every eighth cell width), which are not written to the database.

Bumps stand on a 50 um grid with its middle column on the spine's centre line: 28 on VDD_DEC and 28 on VSS over the
engine columns in a checkerboard, and 7 on VDD and 7 on VSS down the spine. Each bump's pad is 20 um square, and the
pieces of its own net's M9 straps under the pad are the net's pins, which the analysis takes as its sources.
Resistances are the platform's for M1 to M7 and 0.4 ohm a square for M8 and M9, as in sign-off.

The limits at 1.25 times the power are 2.5% for the top's grid and 0.5% for the engine's own, which is 2.00% and
0.40% at the workload's power.

First grid
----------

M7 straps over the engines at a pitch of 5.4 um with an arbitrary offset, M8 straps 1.6 um wide in a period of
12 um (VSS, VDD_DEC, VSS, VDD), and M9 pairs 1.6 um wide at a pitch of 10 um.

.. code-block:: text

   Net              : VDD_DEC
   Total power      : 4.70e-01 W
   Worstcase IR drop: 2.11e-02 V
   Percentage drop  : 3.01 %

VDD_DEC missed the top's 2.5%. The drop analysis draws a macro's current from the middle of each of its supply pin
shapes, so all of an engine's current enters at one column of nodes on the engine's centre line and flows along the
M6 pins to the nearest M7 strap. Halving the resistance of one layer at a time showed where the drop lies:

============================  ==============
layer at half resistance      VDD_DEC drop
============================  ==============
none                          3.01%
M6 (the engine's pins)        2.29%
M7                            2.82%
M8                            2.36%
M9                            2.77%
============================  ==============

Second grid
-----------

A VDD_DEC strap on M7 is now centred on the middle of the engine's pins, found from the abstract, so the current
climbs straight to M8. The M8 straps are 2.0 um wide with 1.0 um of spacing in a period of 18 um (VSS, VDD_DEC,
VSS, VDD_DEC, VSS, VDD), and the M9 straps are 2.0 um wide in pairs at a pitch of 6 um. The M8 VSS straps run the
full width, so VSS is one piece of metal across the engines and the spine.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD_DEC are connected.
   Net              : VDD_DEC
   Total power      : 4.70e-01 W
   Worstcase IR drop: 1.07e-02 V
   Percentage drop  : 1.53 %
   [INFO PSM-0040] All shapes on net VSS are connected.
   Net              : VSS
   Total power      : 4.90e-01 W
   Worstcase IR drop: 1.13e-02 V
   Percentage drop  : 1.62 %

==========  ===========  ============  ======================  ==========================
net         first grid   second grid   second, workload power  limit at the workload power
==========  ===========  ============  ======================  ==========================
VDD         0.81%        0.51%         0.41%                   2.00%
VDD_DEC     3.01%        1.53%         1.22%                   2.00%
VSS         1.53%        1.62%         1.29%                   2.00%
==========  ===========  ============  ======================  ==========================

The worst VDD_DEC and VSS nodes are the pin middles of ``u_engine_6``, at the south end of the west column, and the
other engines lie 0.03% to 0.13% below it. VSS is slightly worse than VDD_DEC because its M7 straps lie 2.7 um from
the pin middles.

With the engine's placed abstract
---------------------------------

The engine's placed database gave an abstract of 122 x 195.2 um, larger than the planned 105 x 168 um, with 36
M6 straps for each supply across its width and its signal pins on M4 along the east edge. The floorplan scripts
size the die from the abstract, which gives 309.096 x 824.580 um with the same margins, and 80 bumps (8 on VDD,
32 on VDD_DEC, 40 on VSS). The second grid was run again on that floorplan, with the synthesized top, at the same
estimated currents.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 309.096 824.580 ) um
   Net              : VDD_DEC
   Worstcase IR drop: 8.51e-03 V
   Percentage drop  : 1.22 %
   Net              : VSS
   Worstcase IR drop: 9.88e-03 V
   Percentage drop  : 1.41 %

==========  ====================  ======================
net         at 1.25 times         at the workload power
==========  ====================  ======================
VDD         0.49%                 0.39%
VDD_DEC     1.22%                 0.97%
VSS         1.41%                 1.13%
==========  ====================  ======================

The larger engine spreads the same 47 mW over more pins and bumps, so the drop falls. The engine's synthesized
netlist holds about twice the estimated cells, so its measured power may well exceed 47 mW, and the drop scales
with it.

Not checked here: the drop at the engine's measured power, the engine's share inside its own grid, current density,
and the design rules of the grid's vias, which the router's checker judges after routing.

Margin on the release layout
----------------------------

Sign-off's ir check on the release layout of 478ff42 read, at the workload's power (estimates):

.. code-block:: text

   PASS  ir           3 of 3 items passed, 779 s
   drop/VDD      0.89143 % (at most 2), 6.24 mV at hold15311 (133.137, 803.25)
   drop/VDD_DEC  1.9763 % (at most 2), 13.8 mV at u_engine_6 (71.392, 100.257)
   drop/VSS      1.9894 % (at most 2), 13.9 mV at u_engine_3 (231.228, 501.633)

The reported points are engines' own nodes, which the analysis joins to the middle of each of the engine's 35 M6
pins of the rail. Those middles lie on a line through the engine's center (x = 71.39 um in the west column, 231.22 um
in the east), 20 um from one bump column and 30 um from the other. ``u_engine_6`` stands at the south end of the
west column and ``u_engine_3`` in the middle of the east column. The release layout's grid from M7 up is shape for
shape the one that the grid-only stage draws. A drop analysis of the release layout with sign-off's instance powers
(the engines at 155.24 mW each) and the kit's resistances reads 13.83 mV and 13.92 mV, as sign-off does, so the
layers' shares were read there by halving one layer's resistance at a time.

============================  =========  =========
layer at half resistance      VDD_DEC    VSS
============================  =========  =========
none                          13.83 mV   13.92 mV
M6 (the engine's pins)        11.19 mV   12.00 mV
V6                            13.56 mV   13.50 mV
M7                            12.95 mV   12.83 mV
V7                            13.39 mV   13.37 mV
M8                            10.63 mV   10.17 mV
V8                            13.51 mV   13.53 mV
M9                            13.11 mV   13.08 mV
============================  =========  =========

M8 carries the largest part, since the current crosses the engine column on M8 from the pins' middle to the bump
columns. Its straps, like those of M9, already have the deck's largest width (2 um) at the least spacing (1 um), so
M8 can only be shared out differently between the rails. The next part is the engine's M6 between the middle of
each pin and the nearest M7 strap of its rail. The engine grid's M7 pair was meant to stand around that middle, but
pdngen takes ``-offset`` as a strap's center, so the VSS strap covered the middle (71.158 to 71.702 um) and the
VDD_DEC strap ended 0.31 um west of it (70.542 to 71.086 um).

Each trial below was drawn on the release grid in the grid-only stage's database and read in the same analysis with
the engines' current alone, which gives the release figures to 0.01 mV.

==========================================================  ========  ========
trial                                                       VDD_DEC   VSS
==========================================================  ========  ========
none                                                        1.98%     1.99%
M8 VDD straps over the engines given to VDD_DEC             1.81%     1.99%
the same straps given to VSS                                1.98%     1.76%
the same straps shared, one to each rail in turn            1.89%     1.87%
M8 of each half column given to the rail of its bump        1.96%     1.68%
M8 over the engines in 1.7 um pairs on the pin pairs        2.07%     1.91%
all M9 under a pad on the pad's rail                        1.99%     1.99%
V8 at a cut pitch of 0.097 um                               2.02%     1.97%
M7 pair straddling the pins' middle                         1.67%     1.99%
the same, with VDD on one M8 strap in 24 (chosen)           1.78%     1.74%
==========================================================  ========  ========

With M8 alone both rails cannot reach 1.85%. A strap in 12 given to one rail takes 1.1 to 1.6 mV off that rail,
and the two rails together need about 1.4 straps more, where VDD has one to give. Centering the M7 pair
takes 2.1 mV off VDD_DEC and leaves VSS as it was, and the strap that VSS then needs comes from VDD, which keeps one
M8 strap in 24 to join its M7 and M9 straps in the spine.

The change is in the top's grid stage:

- The engine grid's M7 offset puts the pair's middle on the pins' middle. Over the west engines the VDD_DEC strap
  now runs from 70.814 to 71.358 um and the VSS strap from 71.430 to 71.974 um, 0.04 um on either side of the
  middle. Width (0.544 um) and pitch (1.4 um) are those of the first grid, and the pattern no longer overhangs the
  engines' edges (by up to 0.5 um into the spine before). The top's signals use 4,144 um of M7 in 68 pieces, all
  between x = 133.5 and 147.5 um in the spine, so no M7 track that signals use is taken. V6 and V7 follow the
  straps and stay inside the engines' outlines.
- M8 has a period of 24 straps (72 um): one VDD strap, then VSS and VDD_DEC in turn (12 VSS and 11 VDD_DEC). Strap
  width, spacing and offset are unchanged.
- The M9 straps keep their places and widths, but pdngen ends each at the outermost M8 strap of its rail, so their
  ends move by 3 um (VDD_DEC, VSS) and by 33 um at the south end of the spine (VDD, which now reaches the pieces
  under its southernmost bump in full). The cut pitches of every via, the bumps and their pads are unchanged.

The grid-only stage (``make top-ir-grid`` with the release's netlist and engine views, at 1.25 times the estimated
currents, and the same layer resistances in both runs) before and after the change:

.. code-block:: text

   VDD        2.58 mV  0.37 % at 1.25 times,  0.30 % at the workload's power, at LOAD_2972 (135.7560, 803.7900)
   VDD_DEC   17.25 mV  2.46 % at 1.25 times,  1.97 % at the workload's power, at u_engine_6 (71.3920, 100.2570)
   VSS       17.36 mV  2.48 % at 1.25 times,  1.98 % at the workload's power, at u_engine_3 (231.2280, 501.6330)

   VDD        6.65 mV  0.95 % at 1.25 times,  0.76 % at the workload's power, at LOAD_93 (145.2600, 26.1900)
   VDD_DEC   15.57 mV  2.22 % at 1.25 times,  1.78 % at the workload's power, at u_engine_0 (71.3920, 702.8970)
   VSS       15.21 mV  2.17 % at 1.25 times,  1.74 % at the workload's power, at u_engine_7 (231.2280, 99.8730)

Sign-off's ir check (``signoff run signoff/ldpc_top.toml --only ir -j 4``) then ran on a copy of the release
layout whose shapes on M7, M8 and M9, vias from V6 up and supply pins were replaced by those of the grid-only
stage after the change. Placement, routing and every other shape are the release's.

.. code-block:: text

   PASS  ir           3 of 3 items passed, 884 s
   drop/VDD      0.86971 % (at most 2), 6.09 mV at clkbuf_leaf_19_clock_north (134.136, 771.39)
   drop/VDD_DEC  1.7849 % (at most 2), 12.5 mV at u_engine_0 (71.392, 702.897)
   drop/VSS      1.7426 % (at most 2), 12.2 mV at u_engine_7 (231.228, 99.873)

==========  ==================  =================  ==================  ==================  =======
net         grid-only, before   grid-only, after   sign-off, release   sign-off, changed   limit
==========  ==================  =================  ==================  ==================  =======
VDD         0.30%               0.76%              0.89%               0.87%               2.00%
VDD_DEC     1.97%               1.78%              1.98%               1.78%               2.00%
VSS         1.98%               1.74%              1.99%               1.74%               2.00%
==========  ==================  =================  ==================  ==================  =======

All figures are at the workload's power and rest on the SRAM power estimates. The grid-only VDD figure rises
because its placeholder loads are spread evenly over the spine rows and the spine's M7 now carries their current up
to 36 um to the next VDD strap on M8. Sign-off, with the placed cells' own power, reads 0.87% against 0.89%, and its
worst point is a clock leaf buffer near the north end of the spine. The project's floorplan check passes on the
changed copy as on the release layout. The kit's DRC deck, run by hand on layers M6 to M9 and their vias of the whole
die, on a GDS written from the changed copy and on the release GDS, finds in both only markers of V6.M7.AUX.2 and
V7.M8.AUX.2, two of the rules that sign-off leaves unjudged because stock blocks break them too. M6 is the same in
both.

Not run: the flow from placement on with the changed grid, so placement and routing around the new shapes are not
the router's own, and sign-off's grid, routing, DRC and LVS checks on the changed copy.
