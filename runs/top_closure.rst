Top closure trials at the 53% engine
====================================

Trials of the top on the engine built by the stages of df108cf (118.8 x 189.54 um), each on its own build, judged
at the clock tree or global route before any detailed route. Two of them failed and were taken out again; the
figures below are from the trials' own reports.

Station registers on a branch for each engine
---------------------------------------------

The engine's slow view now carries the clock arrival of its port registers after its clock pin, as a comment that the
tree stage can read (``port_register_arrival_ps count 237 mean 238.1``, against 277 ps for its latest register).
The trial gave the station registers facing each engine a root of their own, split by the side of the spine, and
delayed each to its engine's port registers, the register branch to their mean and the port branches to 10 ps
before the mean of all registers. The engines' branch reached the eight clock gates 185 ps apart, so the engines
were first lined up on the latest with buffers ahead of their gates::

   cts: engine port registers less the latest engine's before the delay lines: -52.2 -56.4 -185.2 -188.7 -104.9 -108.7 0.0 -3.5 ps
   cts: 135 delay buffers, engine registers less station registers ...: -8.1 9.5 -3.1 -4.9 9.7 2.7 6.4 0.1 37.9 ps
   cts: 1638 buffers in hold lines of the input registers

Stations and engines lined up within 10 ps on placement estimates, but the mean came out at 0.75 ns instead of the
planned 0.65 ns, since the latest engine sets it, and the register branch, now without the stations, was spread
from 459 to 921 ps. Setup before repair read -400 ps (``u_gather`` registers) and hold -313 ps; after repair
-199.8 ps and -118.5 ps, with about 18,600 hold cells in the layout, and global routing ended with overflow
(GRT-0116, 320 edges on M2 to M7). The trial was stopped there and the tree stage went back to the stations on the
engines' latest register. The view's comment stays, for the next attempt, which needs an engines' branch that
reaches the gates together and a register branch balanced on its own.

LLR input registers under their pins
------------------------------------

The placement stage pinned the 296 head and skid registers of ``llr_in``, the ``tready`` register and the north
reset synchronizer in a band of 18 rows under their pins before timing-driven placement. At placement with ideal
clocks the LLR input paths improved (worst +108 ps on ``s_axis_tvalid``, the head registers within 5 um of their
pins, where the last build had a 107 ps wire to them), and ``s_axis_tready`` went from about -42 ps to +155 ps. At
the tree stage the hold lines of the input registers grew from 397 to 506 buffers, and the head registers' enable
from ``llr_pack`` missed setup by 69.7 ps. At global route the head registers' outputs ran about 400 um to
``llr_pack`` on thin layers::

   u_llr_in.head_user[4] -> place7241 (BUFx3, 93.6 fF) -> _16413_ (AND3x2) 1130.5 ps -> ... u_llr_pack.hold[144]
   slow setup worst slack -120.0 ps   (before repair at global route)
   slow setup worst slack -1065.4 ps  (after repair)

The band was taken out of the placement stage (f99e1eb). Moving the LLR registers to the pins needs ``llr_pack``'s
first stage placed with them, or a planned route of the 145 head outputs, and is open.

Kept
----

- Engine rows on a 2.16 um pitch, so that their pins lie on the top's M4 tracks: the trials' floorplans placed the
  rows on the pitch, and the floorplan check's ``pin_tracks`` item fails on a copy with two engines moved by one row
  height (``FAIL pin_tracks: off the M4 pitch: u_engine_2 at y 406.350, u_engine_3 at y 406.350``).
- Engine output nets are ``dont_touch`` in every stage that repairs, so that no cell stands between an engine output
  and its clamp gate (the build of 67ecd0c had 720 hold buffers there, found by the exit check on the final
  netlist, runs/exit_checks.rst).
- Each ECO round keeps its logs in its own folder.
