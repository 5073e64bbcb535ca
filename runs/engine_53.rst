Engine at 53%
=============

The engine was re-floorplanned from 122 x 195.2 um to the specification's outline at 53%: the routed area of the
last engine (7,160 um2 of cells and taps and 4,424 um2 of macros) over 0.53 gives a core of 21,857 um2, and the
outline is 118.8 x 189.54 um (core 116.64 x 187.38 um, 21,856 um2, die 22,517 um2, 1:1.60). Only the outline in
the floorplan stage changed. Macro rows, facing pairs, channels, the east-edge pins and the grid are placed by query
from it as before, so the north row's channels narrowed from 8.9 to about 8 um and the south row's from 13.2 to
about 12 um.

The grid stage also changed. The 0.072 um M4 landing, which rule M4.W.3 needs on the vias onto the memories' supply
pins, had been given to every via definition with an M4 bottom, and so also to the core grid's M2 to M5 stacks. The
stage now finds the vias that stand on a memory by location and changes only those::

   pdn: 1 memory pin via definitions with 0.072 um landings on M4, 1 other M4 via definitions unchanged

Run
---

Stages of df108cf at 8 threads (``make engine-gds engine-views``), then the engine's full sign-off run at 4 threads.
Global route had no overflow (M3 the fullest at 49%), and detailed routing ended with 0 violations.

=====================================  ====================  ====================
figure                                 122 x 195.2 um        118.8 x 189.54 um
=====================================  ====================  ====================
core                                   23,100 um2            21,856 um2
utilization placed (project script)    47.2%                 49.4%
utilization routed (project script)    50.2%                 52.6%
cells routed                           57,630                57,344
hold buffers (``hold*``)               5,677                 5,872
setup slack at global route, SS        .                     +23.4 ps
hold slack at global route, FF         .                     +14.6 ps
sign-off setup slack, SS               +34.5 ps              +30.7 ps
sign-off hold slack, FF                +7.5 ps               +7.5 ps
sign-off static IR drop (worst rail)   0.235%                0.240%
wire length                            402,229 um            387,499 um
power at the workload (estimate)       155.4 mW              155.3 mW
=====================================  ====================  ====================

The sign-off run passed every check but ``record``, which compared the new outline, core and wire length with the
old record. Those figures were written to runs/signoff.csv with ``--record`` (``--only size,routing,record`` and
``--only placement,goals,slack,parasitics,power``). The DRC deck ran on 46 of 228 windows, and the power and IR
figures rest on the specification's SRAM power estimates.

The routed utilization is 52.6%, within the project's range of 50 to 56%, and not exactly 53%, because the outline
was sized from the larger core's routed area and the placer and repair gave slightly fewer cells here.
