Parasitics of the flow against sign-off's extraction
====================================================

The top's stages time the tree and repair on estimated parasitics: ``estimate_parasitics -placement`` up to the
tree stage and ``-global_routing`` from global route on. Sign-off extracts the routed layout with OpenRCX and the
platform's pattern rules. On the layout of the release build of 478ff42 the two disagreed by about 100 ps at the
clock leaves, and not by one offset, so a tree balanced on the estimates came apart once routed. This record
compares the two net by net, finds the cause and sets the flow's parasitics from it.

What was compared
-----------------

Layout: the release build's top before its ECO rounds (``final/6_final.odb``) with sign-off's extraction of it,
the pair that the first ECO round reads. Each session loaded that database at SS alone, read the constraints with
propagated clocks, and wrote the arrival at every register clock pin and engine clock pin, midway between early and
late as the port budgets take it, with one parasitic source: the placement estimate, the global-route estimate
(after ``pin_access`` and ``global_route`` with the stage's layers), or the extraction. Net by net, the estimated
parasitics were written with ``-spef_file`` and set against the extraction's resistance and capacitance, and the
routed length of each net on each layer was read from the layout.

Cause
-----

Per unit length the platform's layer values hold for capacitance but not for resistance. A least-squares fit of
each net's extracted resistance and capacitance to its routed length on each layer and its via count, over the
10,716 signal nets of 5 um or more, gives:

=====  ===================  ===================  ===================  ===================
layer  R fitted (ohm/um)    R platform (ohm/um)  C fitted (fF/um)     C platform (fF/um)
=====  ===================  ===================  ===================  ===================
M2     29.7                 46.2                 0.195                0.185
M3     31.3                 36.3                 0.147                0.154
M4     18.0                 20.3                 0.188                0.189
M5     19.0                 19.3                 0.171                0.172
M6     11.9                 11.9                 (3,968 um only)      0.176
M7     12.5                 12.5                 0.189                0.147
=====  ===================  ===================  ===================  ===================

The vias fit the values that sign-off sets (17.6 to 17.8 ohm for V1 to V3, 12.1 for V4 and V5, 8.6 for V6). Summed
over the design, the global-route estimate came out 9% over the extraction in capacitance and 21% over in
resistance, the placement estimate 6% over and 11% under, since it has no vias.

These layer values explain a few picoseconds. The 100 ps lie in a handful of clock nets with few neighbours. Stage
by stage along the clock, the placement estimate was 60 ps late at the first buffer after the pin and 85 to 95 ps
late at the branch roots, and changed little below them:

=======================  ==================  ==================  ==================
net                      extraction (fF)     placement (fF)      global route (fF)
=======================  ==================  ==================  ==================
``clk`` (pin to first    9.75                22.82               25.33
buffer, 133 um of M4)
trunk repeaters, 67 to   6.45 to 12.23       11.25 to 13.58      11.77 to 13.79
78 um of M5 each
``clock_register``,      4.56                8.25                8.49
47 um of M5
=======================  ==================  ==================  ==================

The pin's net crosses the empty channel between two engine rows, and the trunk ran up and down the middle of the
spine, where the extraction finds 0.073 fF/um on M4 and 0.117 fF/um on M5, against the 0.17 to 0.19 fF/um that
holds among other wires. The resistances agree within 8%. The port's driving cell, a BUFx2, turns the pin's 13 fF
alone into 54 ps. The trunk was long because the tree builder moved the branch roots towards their registers
(the north root to 604 um, the south root to 204 um) and its clock net repair then put 13 buffers on the wire
behind them (``wire6900`` to ``wire6912``).

Change to the flow
------------------

- ``flow/top/rc.tcl`` sets the fitted layer values (M1 and M6 keep the platform's), and the placement estimates'
  wire values from the design's totals: 36.4 ohm/um and 0.164 fF/um for signals, 24.0 ohm/um and 0.156 fF/um for
  the clock, where the stages had taken the platform's signal values and M5's for the clock.
- The trunk is built as a structure of its own in the tree stage (see the specification, Clock tree): the pin's net
  to one buffer at the spine's edge, and that buffer's net to the four branch roots at the middle of the spine,
  fixed in place and kept from repair.
- After each estimate of the whole design, the pin's net and the trunk buffer's net are estimated again with the
  capacitance of a wire with few neighbours (0.073 fF/um, and 0.117 fF/um along the spine) and the layers'
  resistances, as straight runs. ``est::estimate_parasitic_net`` does this for one net; ``rc.tcl`` wraps
  ``estimate_parasitics`` so that every stage does it. A first version took the roots' nets, the delay lines at the
  roots and the long nets from them to the branches into the same class. On the first layout with the trunk (below)
  those long nets extract at 0.10 to 0.22 fF/um, 0.15 fF/um on average, and with the sparse value the tree stage
  read the branches 27 to 47 ps early, so they keep the clock's values.

Results on the release layout
-----------------------------

Leaf arrival, estimate less extraction, at SS (ps, mean and range), 4,547 register clock pins and the 8 engine
clock pins. "After" uses the new layer and wire values with the pin's net, the ``wire69*`` repeaters, the roots and
the delay lines of that layout in the sparse class, which on that layout ran along the middle of the spine and
extracted at 0.09 to 0.17 fF/um.

====================  ========================  ========================  ========================
pins                  placement, before         global route, before      placement, after
====================  ========================  ========================  ========================
all registers         +109.3 (76.2 to 147.1)    +133.2 (97.6 to 169.2)    +2.4 (-21.9 to +43.0)
station registers     +118.9 (81.3 to 147.1)    +142.6 (107.7 to 169.2)   +16.7 (-17.2 to +43.0)
``u_gather``          +107.4 (81.0 to 119.3)    +131.5 (105.8 to 142.6)   -8.6 (-18.2 to +0.3)
``u_llr_in``          +104.4 (96.6 to 110.9)    +128.4 (119.8 to 134.6)   +7.5 (-9.7 to +15.4)
engine clock pins     +88.2 (76.2 to 98.3)      +109.1 (97.6 to 117.4)    -1.5 (-9.1 to +6.9)
====================  ========================  ========================  ========================

The engine
----------

The engine's stages were compared the same way on the release build's engine and its sign-off extraction (5,832
register and macro clock pins). The placement estimate lies +6.2 ps from the extraction on average (-5.5 to
+15.6 ps) and the global-route estimate +20.0 ps (11.9 to 28.1 ps), from the same layer resistances, with no
sparse trunk: the engine's tree runs 120 um at most among dense wiring. Its clock nets fit 0.151 to 0.189 fF/um.
The gap is a near-uniform offset of the tree, 16 ps across its registers at global route, and the engine's
stages keep the platform's values; the engine was not rebuilt.

Results on the first layout with the trunk
------------------------------------------

The same comparison on the final layout of the first build with the trunk, the bands and the station branches
(runs/top_closure.rst) and sign-off's extraction of it, at SS (ps, mean and range). "First version" took the delay
lines and the long nets from them into the sparse class, as the build itself did; "now" is ``flow/top/rc.tcl`` as it
stands, with the pin's net and the trunk net alone.

====================  ========================  ========================  ========================
pins                  placement, first version  placement, now            global route, now
====================  ========================  ========================  ========================
all registers         -36.7 (-51.1 to +13.2)    +1.4 (-22.6 to +23.3)     +11.2 (-13.7 to +29.2)
station registers     -34.9 (-51.1 to -6.5)     -4.1 (-22.6 to +14.9)     +3.7 (-13.7 to +23.7)
``u_gather``          -37.9 (-48.2 to -25.0)    +3.1 (-9.9 to +23.3)      +13.4 (+3.8 to +29.2)
``u_llr_in``          -37.3 (-45.9 to -27.9)    +7.0 (-1.6 to +16.3)      +18.9 (+11.0 to +25.8)
engine clock pins     +1.1 (-9.6 to +13.2)      +2.6 (-8.2 to +14.7)      +7.4 (+2.5 to +12.7)
====================  ========================  ========================  ========================

On average the tree stage's estimate now lies within 15 ps of sign-off's extraction, and the global route's within
19 ps, but single leaves still lie up to 23 ps and 29 ps off, since the extraction's capacitance varies from net to
net with the neighbours of each wire (0.10 to 0.22 fF/um on the long clock nets). The ECO rounds correct what
remains at the stations on sign-off's extraction. No tree has yet been built on the settings as they stand: the
build above used the first version.
