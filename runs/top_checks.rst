Project checks on the routed levels
===================================

``make signoff-scripts`` was run on the engine's signed-off run (the engine stages of commit d71acee, its run with
``--record``) and on the top's second full sign-off run (the top stages of commit 3d44af5), with three threads:

.. code-block:: text

   make SIGNOFF_ENGINE_RUN=<engine run> SIGNOFF_TOP_RUN=<top run> ENGINE_BUILD=<engine build> CHECK_THREADS=3 \
       signoff-scripts

It failed (exit 2): flat timing and the top's clock tree fail, and the top's floorplan check could not run (see its
section); the engine's clock tree, utilization, the SLVT share and the scan shift of both levels pass.

Flat timing
-----------

Both levels' final netlists, the top's SPEF and one engine SPEF a copy (``read_spef -path``), one corner a session,
561 top drivers without parasitics (the same count in every session):

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS    (ps)
   func   SS          -283.0    -13117.3         3.8         0.0
   sleep  SS           -62.8     -6486.1         6.9         0.0
   shift  SS           193.0         0.0         3.8         0.0
   func   FF            -0.8        -0.8       -42.3     -6611.7
   sleep  FF            96.5         0.0       -42.3     -6580.1
   shift  FF           431.8         0.0       -42.4     -6689.2

   FAIL setup func SS: worst -283.0 ps, TNS -13117.3 ps, u_station_2.g_engine[1].g_lockup[7].u_lockup.u_cell/Q to
        u_engine_7/u_seq/rotation[6][3]$_SDFFCE_PN0P_/SI
   FAIL arrival func SS: station and engine port registers of 8 engines spread over more than 30 ps, worst u_engine_3
        125.9 ps (pair 125.8 ps, u_station_1.res_out_data[2]$_DFF_P_/CLK and u_engine_3/u_res_if/res_valid$_SDFF_PP0_/CLK)

Reading of the figures:

* In this run the worst func path ended on the SI pin of an engine's first scan flop. The top's constraints cut the
  paths to the engines' ``scan_in`` pins in ``func`` and ``sleep`` (their scan enables are 0 there, which
  check-clamps proves on the netlist), but in a flat netlist that pin is a hierarchical pin on which no path ends,
  so the exception did not apply and flat timing counted the shift path at the full clock. The script now makes the
  same cut through those pins in func and sleep; run again for func alone, it gives:

  .. code-block:: text

     mode   corner  setup WNS   setup TNS   hold WNS    hold TNS    (ps)
     func   SS           -62.8     -6486.1         3.8         0.0
     func   FF            96.5         0.0       -42.3     -6611.7

  so the functional worst is the LLR input at -62.8 ps, as in sleep and as in sign-off (-58.5 ps there).
* Hold: -42.3 ps at FF on the LLR input (``s_axis_tdata[126]``), as in sign-off (-27.6 ps there, whose port budget
  counts from the mean arrival of the port registers). Inside the engines flat hold is not worse than at the top's
  ports; the worst engine-boundary hold is +35.9 ps.
* Into and out of the engines every copy meets setup (worst +46.6 ps, the clamp registers' paths) and hold.
* The station and engine port registers of each engine copy spread over 52 to 126 ps at SS against the plan's 30 ps:
  the top's tree leaves 50 to 95 ps within each station.

Clock tree
----------

The engine passes: registers at 269.6 to 322.2 ps at SS (mean 296.2, skew 52.6), memories at 270.7 to 305.1 ps;
worst clock-network slew 112.3 ps; neither SDC sets a clock-path slew limit. The top fails the 5% rule on its port
registers: the north end's worst lies 42.2 ps from the mean (limit 44.4), the south end's
``u_gather.g_buffer[5].entry[72]`` 127.3 ps at SS (84.8 ps at FF). Top registers on ``clk`` span 430.6 to 794.9 ps
at SS (skew 364.3 ps), the configuration clock's 772.5 to 786.1 ps.

Utilization and SLVT
--------------------

Engine 50.14% of the core (window 50 to 56%), SLVT 0%. Top 77.16% of the core with the engines, 13.94% of its rows,
SLVT 0%.

Scan shift
----------

Engine: 8 chains of 726 and 727 flops, all 5,815 scan flops on chains, SCAN PASS. Top: 8 chains of 6,345 to 6,353
stages through chain k of every engine and the top's own flops, all 4,292 top scan flops and all 64 engine chains on
chains, SCAN PASS.

Top floorplan
-------------

In that run the check stopped at its routing-layer item with an error (it read a routed wire's shapes through a call
that odb does not have), so it failed as unable to run. With the wires read through odb's wire decoder it then passed
every item on the top's final database: engine count and placement, channels 10.00 to 10.29 um, engine pin edges,
utilization, keep-outs, pins, bump domains, routing layers (signals M2 to M7, clocks M4 to M7, none above M7, rails on
M8 and M9) and supplies.

Second round
------------

The same target was run on the engine's run with ``--record`` after its grid via change and on the top's final
run (the top stages of commit 6231354, after the hold buffer round), with three threads, into a build folder of
its own. It failed (exit 2) on flat timing alone; both clock trees, utilization, the SLVT share, scan shift through
every chain of both levels and the top's floorplan, pins included, pass.

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS    (ps)
   func   SS           -35.6     -1031.4       -13.2      -323.4
   sleep  SS           -35.6     -1031.4       -13.2      -323.4
   shift  SS           213.5         0.0       -13.9      -376.5
   func   FF            97.7         0.0       -33.8     -7264.9
   sleep  FF            97.7         0.0       -33.8     -7177.4
   shift  FF           459.6         0.0       -34.0     -7318.6

   FAIL arrival func SS: station and engine port registers of 8 engines spread over more than 30 ps, worst
        u_engine_0 121.2 ps (pair 119.6 ps, u_station_0.credit_q[0]$_SDFF_PN0_/CLK and u_engine_0/credit$_DFF_P_/CLK)

* The setup and hold misses are all on the LLR input. Flat timing reads the engines' registers into the mean
  arrival from which the port budgets count, where sign-off reads the engines by their Liberty views, so its port
  reference differs: setup is 63 ps better than sign-off's and hold at FF 37 ps worse. Into and out of every
  engine copy setup (worst +8.7 ps, u_engine_6) and hold pass.
* Station and engine port registers lie 75 to 121 ps apart against 30 ps. The tree stage balances each station to
  its engine's largest insertion delay (277 ps at SS), while the engine's port registers are clocked earlier than
  its latest register.
* The top's clock tree passes the 5% rule (worst 14.9 ps at SS against 44.4 ps). Top registers on ``clk`` span
  329.5 to 760.3 ps at SS (mean 718.9 ps); which registers make the low end was not traced. The worst
  clock-network slew is 146.8 ps at SS; neither SDC sets a clock-path slew limit.

Third round
-----------

The same target ran inside ``make signoff`` on the layout after the two ECO rounds; its results are in the record
of that run.
