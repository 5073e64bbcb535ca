Engine power grid and slew closure
==================================

The first full sign-off run of the routed engine (see the record of its routing) failed two checks.
The static drop was over the engine's limit of 0.40% on both rails, and five data pins were over
the library's slew limit of 320 ps at SS. This run changes the power grid of the floorplan stages and
the slew repair of the tree and global-route stages, and rebuilds the engine from the grid stage.
Power and drop rest on the SRAM estimates of the specification (1.6 mW, 1.9 mW and 0.9 mW a macro,
added to what the macros' Liberty gives), so they are estimates.

Drop before
-----------

The earlier sign-off run measured the drop at the workload's 155.3 mW, of which 129.2 mW is in the
seventeen macros:

.. code-block:: text

   fail drop/VDD_DEC: 0.70071 % (at most 0.4), 4.9 mV at u_app_mem/g_bank[8].u_macro (107.78, 179.76)
   fail drop/VSS: 1.4854 % (at most 0.4), 10.4 mV at memory_clock_buffer_8 (61.074, 165.24)

The node voltages of that run show three separate causes:

======================================  ===========  ===========
place                                   VDD_DEC      VSS
======================================  ===========  ===========
app banks' supply pins                  4.90 mV      4.90 mV
c2v banks' supply pins                  2.56 mV      2.67 mV
rail at y = 165.24 um (VSS)             .            10.40 mV
rail at y = 164.97 um (VDD_DEC)         3.10 mV      .
other rows                              1.6-1.9 mV   1.6-1.9 mV
======================================  ===========  ===========

The limit is 2.8 mV. The rail at y = 165.24 um is the top rail of the last row under the app banks.
It has its M2 rail and its M1 to M2 vias, but only eight via stacks up to M5, all of them in the
channels, with 27 um between two of them. The core grid's M5 straps stop at the memory grid's halo of
0.54 um, which begins 60 nm above that rail, so no stack can land on it. The rails are 18 nm wide
(about 28 ohm/um for M1 and M2 together), and the 18 memory clock buffers of the app banks, 31 uA each,
sit on that rail. Its VDD_DEC neighbour at y = 164.97 um has a stack every 5.4 um, and the clusters of
buffers still drop 3.1 mV there.

Each app bank draws 7.7 mW through three VDD_DEC straps of 0.12 um on M5, which meet the five M6 pin
straps over the bank in 15 vias of two cuts. Those vias and the narrow straps between them set the drop
at the bank's pins. The c2v banks are taller and reach more straps, so they drop about half as much.

Grid changes
------------

Candidate grids were judged with OpenROAD's ``analyze_power_grid`` on the routed database of the
earlier run, with its grid ripped up and built again from the candidate, the layer resistances that
sign-off uses, each instance's power from that run and the macros' estimates added. The unchanged grid
gave exactly the sign-off figures (4.90 mV and 10.40 mV) that way.

=========  ============  ===================  ========  ========  ========
trial      memory halo   memory M5 straps     core M5   VDD_DEC   VSS
=========  ============  ===================  ========  ========  ========
as built   0.54 um       0.12 um at 2.7 um    5.4 um    4.90 mV   10.40 mV
1          0.27 um       0.12 um at 1.08 um   2.7 um    2.92 mV   2.88 mV
2          0.27 um       0.216 um at 1.08 um  2.7 um    1.56 mV   1.77 mV
3          0.27 um       0.216 um at 1.08 um  5.4 um    3.10 mV   3.23 mV
4          0.27 um       seven pairs of       2.7 um    1.56 mV   1.65 mV
                         0.216 um at 1.08 um
=========  ============  ===================  ========  ========  ========

The halo is the one above and below the macros, and the pitches are those of a pair of straps.
Trial 4 is the grid in ``flow/engine/pdn.tcl``:

- The memory grid's halo is 0.27 um above and below the macros (0.54 um to the sides), so the core's
  M5 straps reach the last rail under the app banks. That rail now has 45 via stacks.
- The core's M5 straps are at 2.7 um pitch in place of 5.4 um. This halves the length of 18 nm rail
  between two stacks, which is what the rows of memory clock buffers needed.
- Over the macros, seven pairs of 0.216 um M5 straps at 1.08 um pitch, 0.69 um inside the macro's
  edges, so that no strap lies over the memory pins. Their vias to M6 have four cuts.

The M6 straps, which are the block pins that the top joins from M7, are unchanged, and the abstract
written by ``make engine-views`` is the same file as before. The new vias have the cut spacing of those
already in the grid (34 nm, where the deck asks for 33 nm), so the ``-cut_pitch`` settings of the
closing notes, which are for V6 and above, do not apply to this grid. The first try of the memory
straps, at an offset of 0.5 um and without a fixed count, put a VSS strap over the pin edge of the MY
banks, where ``pdngen`` reported ``PDN-0110`` at 95 places. A fixed count of seven pairs removed it.

Slew
----

The five pins over the limit were on nets that the global-route repair had left just under 320 ps, and
they came out up to 21 ps over it once routed. ``repair_design -slew_margin 20`` now runs after the tree and
at global route, so that the estimated slew stays below 256 ps. It buffered 7 nets after the tree and
2 at global route, and the worst slew of the routed engine at SS is 251 ps (``_1143_/A2``).

Rebuild
-------

``make ENGINE_BUILD=... ENGINE_THREADS=8 engine-gds engine-views`` reran every stage from the grid.
Global routing had no overflow on any layer (M3 48.4%, M5 28.8%), and detailed routing converged in
eight passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17459.
   [INFO DRT-0199]   Number of violations = 3437.
   [INFO DRT-0199]   Number of violations = 3001.
   [INFO DRT-0199]   Number of violations = 171.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

=============  =========
stage          time
=============  =========
grid           31 s
placement      472 s
scan chains    2 s
clock tree     124 s
global route   248 s
detail route   1,052 s
fill           3 s
final          67 s
GDS            8 s
views          78 s
=============  =========

Result
------

Figures of the sign-off runs, before on the earlier database and after on this one:

=======================================  ================  ================
figure                                   before            after
=======================================  ================  ================
setup WNS, SS                            +39.7 ps          +29.2 ps
setup WNS, TT                            +174.8 ps         +157.8 ps
setup WNS, FF                            +222.8 ps         +218.5 ps
hold WNS, SS                             +21.9 ps          +34.4 ps
hold WNS, TT                             +14.3 ps          +20.5 ps
hold WNS, FF                             +6.2 ps           +2.2 ps
static drop, VDD_DEC                     0.70% (4.90 mV)   0.23% (1.64 mV)
static drop, VSS                         1.49% (10.40 mV)  0.24% (1.69 mV)
worst slew, SS                           341 ps (5 over)   251 ps (none)
router violations                        0                 0
DRC markers judged                       0                 0
placed cells                             55,811            55,638
cell area (no fill, decap or tap)        7,112.8 um2       7,101.7 um2
utilization                              50.2%             50.1%
power, workload                          155.3 mW          155.4 mW
signal wire length                       394,531 um        401,956 um
clock skew                               59.9 ps           52.6 ps
port skew                                14.8 ps           10.5 ps
=======================================  ================  ================

The flow's own figures are close to those of the earlier build, with setup at +48.0 ps after the tree
and +25.1 ps on the global routes, with 6,735 hold buffers at the tree and 162 more at global route. The worst drop is
now in the rows of memory clock buffers beside both macro rows (``memory_clock_buffer_29`` at 1.64 mV
on VDD_DEC, ``u_c2v_mem/hold4815`` at 1.69 mV on VSS), and the macros' own pins drop at most 1.43 mV.

Fast-corner hold fell from +6.2 ps to +2.2 ps, on the path from
``u_pipeline_control/c2v_read_address[6]`` to the address pins of c2v bank 2. It meets sign-off, but
it is less than the 4 to 6 ps that flat timing at the top has taken from a block before, so the top's
flat timing must be read against it.

The deck's markers in rules that stock blocks also break, which sign-off does not judge, rose from
16,560 to 27,441 in its sample of 52 windows. Most of the rise is in ``V4.M5.AUX.2``, ``V2.M3.AUX.2``
and ``V5.M6.AUX.2`` on the via stacks of the core grid, which are twice as many now. The new vias over
the macros span the full strap width and add none.

Sign-off
--------

``signoff run signoff/ldpc_engine.toml -j 6`` on this database first failed only on the four rows of
the pending list, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 144 s
           fail pending/slew/func/SS: nothing fails under the pending row ldpc_engine:electrical:slew/func/SS: remove the row
   FAIL  ir           2 of 4 items passed, 585 s
           fail pending/drop/VDD_DEC: nothing fails under the pending row ldpc_engine:ir:drop/VDD_DEC: remove the row

With those rows removed, the same command passed every check that applies (about 16 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 135 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The items behind those lines:

.. code-block:: text

   drop/VDD_DEC: 0.23429 % (at most 0.4), 1.64 mV at memory_clock_buffer_29 (81.27, 35.37)
   drop/VSS: 0.24157 % (at most 0.4), 1.69 mV at u_c2v_mem/hold4815 (39.771, 35.64)
   slew/func/SS: 0 pins over; worst _1143_/A2 0.2506 ns (at most 0.32)

The deck ran on 52 of the die's 260 windows, which sign-off draws at random. The engine's views
changed in their timing only: the clock insertion grew by 3.7 ps at SS and 0.7 ps at FF.
