Engine grid vias on the memory pins
===================================

The top's first full sign-off run found 17,862 markers of rule M4.W.3 ("M4 vertical width may not be an
even integer multiple of its minimum width") inside all eight engines. Each lay on the M4 landing of
``via4_5_216_96_2_1_250_58``, the via that pdngen drew where the memories' 0.216 um M5 straps cross their
M4 supply pins. pdngen sizes the landing to the crossing, and the pins of ``fakeram7_256x32`` and the two
register files are 0.096 um tall, four times M4's least width of 24 nm. The memories have no layout in the
kit, so in the GDS the landings stand alone at that height. The engine's own sign-off run samples 52 of
its 260 DRC windows and drew none of them.

Fix
---

The power grid stage now connects M4 to M5 over the memories with one row of cuts
(``add_pdn_connect -max_rows 1``) and then sets the M4 enclosure of every generated via whose bottom
layer is M4 to 24 nm on the cut's long sides, so that each such landing is 0.072 um tall (three times
the least width). Two via definitions have an M4 bottom: the memories' ``via4_5_216_96_1_1_250_58``,
whose landing now lies inside its pin, and the core grid's ``VIA45_1_2_58_58`` of the M2 to M5 stacks,
whose landing grew from 0.024 to 0.072 um. The second was not intended, and the stage's message at the
time of the run read "2 memory pin vias"; its text and comment were corrected afterwards to say what the
stage does, so the committed stage's digest differs from that of this build and a rebuild reruns the
engine from its grid. The router saw the taller landings as grid shapes, and the engine's LVS and
sampled DRC pass. In the database, in nm:

.. code-block:: text

   via4_5_216_96_1_1_250_58   M4 -108 -36 108 36   V4 -108 -12 108 12
   VIA45_1_2_58_58            M4  -52 -36  52 36   (was -52 -12 52 12)

The names keep pdngen's, which were formed before the enclosure changed. The top has its own
``VIA45_1_2_58_58`` with the 0.024 um landing, and the top's GDS merge kept one cell of that name for
both levels, which gave the top's LVS a short (see the record of the top's clock and hold rework).

Rebuild and sign-off
--------------------

``make ENGINE_BUILD=... ENGINE_THREADS=8 engine-gds engine-views`` reran every stage from the grid,
since the grid's database changed. Placement and routing came out different from the earlier build, so
the engine's Liberty views changed too (insertion delay at SS 277 ps against 267 ps), and the top was
rebuilt on them. The engine's full sign-off run on the new build gives SIGNOFF PASS with 29 checks.

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
setup slack, SS                        +29.2 ps         +34.5 ps
hold slack, FF                         +2.2 ps          +7.5 ps
static drop VDD_DEC / VSS              0.234 / 0.242%   0.235 / 0.223%
power at the workload (estimate)       155.4 mW         155.4 mW
clock slew, TT                         .                35.1 ps
router violations                      0                0
=====================================  ===============  ===============

A second full run with ``--record`` (SIGNOFF PASS, 28 checks) wrote these figures to runs/signoff.csv.
The engine's own DRC still samples its windows, so whether every landing now passes M4.W.3 is left to
the top's DRC, which found the earlier markers in every copy.
