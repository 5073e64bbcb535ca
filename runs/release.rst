Make signoff from a clean checkout
==================================

``make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff`` in a fresh clone with an empty build
folder: both levels from synthesis to GDS, the engine's views, the top's two ECO rounds, both full sign-off runs
and the project's checks. Figures below are from this run; the build was not kept in the repository.

How the run went
----------------

1. The clone of commit 598b5a6 built the engine (synthesis to views, 35 min of stages) and the top up to its
   final layout and first extraction (70 min in all), then stopped at the first ECO stage: ``TOP_SIGNOFF_RUN``
   was defined after the stage environment that carries it, which takes its value when defined, so the stage got
   no parasitics folder. Earlier runs had passed the folder on make's command line. Fixed in d5ee72e, which also
   brought the ECO stages of the record of the top's ECO rounds.
2. ``git pull`` to d5ee72e and the same command again in the same folder: every stage up to the top's final layout
   reported its inputs unchanged; both ECO rounds ran; the engine's sign-off run passed; the top's was stopped in
   its first minutes, as signoff/pending still held the clock slew and data slew rows that the rounds had cleared.
3. ``git pull`` to 67ecd0c (pending rows and sign-off record renewed) and the same command again: sign-off's
   extraction of the unchanged final layout wrote a SPEF with a new date line, so both rounds ran again, and gave
   the same layout (the second round's stage found its inputs, the first round's database among them,
   byte-identical). Since b7d5c46 an extraction of an unchanged layout is skipped. Then both sign-off runs and the
   project's checks ran to the end (82 min for this last call).

The engine stages of this clean build gave the same sign-off figures as the engine build of commit 1ec3a3d (setup
+34.5 ps, hold +7.5 ps, 7,104 um2 of cells, 402,229 um of wire), and the top's final layout before the ECO
rounds is byte for byte the database that the top stages of commit 6231354 built, at the same thread counts.

Results
-------

.. code-block:: text

   level        verdict                      checks   setup SS    hold      overflow  DRC judged  cell area
   ldpc_engine  SIGNOFF PASS                 29       +34.5 ps    +7.5 ps   0         0           7,104 um2
   ldpc_top     SIGNOFF OPEN (slack)         29       -59.4 ps    +3.3 ps   0         0           3,949 um2

- Top setup at SS (func and sleep): -59.4 ps on 146 of 9,878 endpoints, 1.307 ns in all, every one an LLR input
  path into ``u_llr_in`` (worst ``s_axis_tuser[2]`` into ``head_user[2]``); pending. TT and FF setup pass.
- Top hold passes at every corner and mode (worst +3.3 ps, ``s_axis_tdata[29]`` into ``head_data[29]`` in shift
  at FF); output timing passes (``dec_pwr_req`` +4.4 ps at SS).
- Clocks pass: clock pin slew 52.3 ps at TT (of 60), port registers within 43.7 ps of the mean at SS (of 44.4;
  ``u_pwr_seq.request``, now behind a clock repeater).
- Electrical passes: worst data slew 0.2995 ns at SS (of 0.32).
- IR at the workload's power: VDD 0.91%, VDD_DEC 1.95%, VSS 1.96% (of 2%). DRC on 515 of 2,573 windows passes
  (1,679,889 markers in 20 rules that stock blocks break too are not judged); LVS passes.
- Global routing: no overflow at either level (top 7.10% usage, engine 27.25%); detailed routing ended with no
  violation at both levels, and after each ECO round.
- ECO rounds of this build: the first took 126 hold buffers out, swapped 239 cells to the low threshold, put in 7
  clock repeaters for 9 clock pins and moved one clock pin to a nearer leaf, and put in 4 slew buffers and 4 hold
  buffers; the second
  took 4 more buffers out, swapped 70 cells and put in 1 slew buffer; the plans left 259 and 191 endpoints short
  of the setup target, refusing 1,104 and 759 changes for hold.

Project checks
--------------

Run by ``make signoff`` on both sign-off runs' netlists and parasitics (``signoff-scripts``). The target failed on
flat timing alone; both clock trees, utilization (engine 50 to 56%), the SLVT share, scan shift through every
chain of both levels and the top's floorplan pass.

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS    (ps)
   func   SS           -53.3       -73.7       -31.0     -3855.1
   sleep  SS           -53.3       -73.7       -31.0     -3855.1
   shift  SS           213.1         0.0       -32.3     -4222.9
   func   FF            98.5         0.0       -39.6    -10142.5
   sleep  FF            98.5         0.0       -39.6    -10060.0
   shift  FF           459.3         0.0       -39.4    -10050.0

- Flat timing counts the port budgets from a mean that includes the engines' registers, where sign-off reads the
  engines by their Liberty views. The worst setup is now ``u_pwr_seq.request`` to ``dec_pwr_req`` (-53.3 ps; sign-off
  +4.4 ps), whose clock the first ECO round put behind a repeater; hold at SS and FF misses on the LLR input
  (-31.0 and -39.6 ps), more than before the ECO rounds (-13.2 and -33.8 ps), since the rounds spent the hold slack
  that sign-off reads there.
- Out of the engines, flat hold at FF misses by up to 4.1 ps (``u_engine_1`` ``res_parity_ok`` into
  ``u_station_0.res_out_parity_ok``; also ``u_engine_6`` -2.6 and ``u_engine_7`` -3.4 ps). The ECO rounds did not
  cause it: the same script, run by hand on this build's final layout before the rounds (with its extraction),
  gives -4.0 ps on that path, which runs through no cell the rounds changed. Sign-off, which reads the engine by its
  Liberty view, passes these paths. The second round of project checks (see the record of the project checks)
  read hold out of every engine as passing on the layout of commit 6231354 after its hold buffer round; why the two
  differ was not traced.
- Station and engine port registers lie 74 to 143 ps apart against 30 ps, as before: the tree balances each
  station to the engine's largest insertion delay, not to its port registers.
