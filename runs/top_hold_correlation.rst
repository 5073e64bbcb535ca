Hold on the top's input ports, ECO stages against sign-off
==========================================================

The top's ECO rounds (``eco_timing``, ``eco_timing_fast``, ``eco_timing_shift``, then ``eco``) time the routed top
in OpenROAD on sign-off's extraction of it and plan hold and setup changes from those readings. After the first
trial round the FF ``shift`` session read +2.4 ps on ``u_llr_in.skid_data[72]`` where sign-off read -1.3 ps, so the
round's hold margin went from 3 ps to 6 ps (see the record of the top's ECO rounds). This record traces that gap.
Both causes lie in how the session is set up. Neither lies in the layout or in the extraction.

What was compared
-----------------

The comparison used the layout after the first ECO round of the release build (``eco/final``) and sign-off's
extraction of it (``signoff run --only parasitics``). This is the pair that the second round planned on. Sign-off's
timing of that pair, written by the same run, serves as the reference. Each session covered one mode at one corner
and ran on one thread. One kind of session followed ``eco_timing.tcl`` with ``setup.tcl`` and ``rc.tcl``, and the
other followed the commands in sign-off's ``sta.tcl``. The flow-like session read +5.999 ps on
``u_llr_in.head_data[29]`` in ``shift`` at FF. The second round's ``hold.fast_shift.tsv`` gives the same figure.
The sign-off-like session matched sign-off's recorded hold slack at every endpoint, to the report's 1 fs (9,990
endpoints in ``func`` and 10,053 in ``shift`` at FF, and 9,990 in ``func`` at SS).

=============================  ==================================  ==========================================
setting                        ECO stages                          sign-off
=============================  ==================================  ==========================================
corners                        ``define_corners fast``, each       one unnamed corner
                               Liberty read with ``-corner``
SEQ views                      the platform's                      a copy whose ICG ``CLK`` to ``GCLK``
                                                                   falling arc has no ``when``
layout                         LEFs, then ``6_final.odb``          sign-off's export of that database
wire RC                        ``setRC.tcl``, M8 and M9            none
order                          SDC, then SPEF                      SPEF, SDC, then SPEF again
SDC environment                ``::sdc_mode``                      ``SIGNOFF_*`` variables, clocks
                                                                   propagated, OCV, recovery, removal and
                                                                   gating checks on
``read_spef``                  without ``-reduce``                 without ``-reduce``
drive, load, derates, CRPR     from the same SDC, CRPR on          same
=============================  ==================================  ==========================================

Each setting was changed from the flow's value to sign-off's in turn. The table gives the hold slack at FF of
``s_axis_tdata[29]`` into ``u_llr_in.head_data[29]`` after each change. The other LLR input paths checked
(``s_axis_tuser[2]`` into ``skid_user[2]`` and ``s_axis_tvalid`` into ``skid_valid``) and ``m_axis_tready`` into
``u_gather.u_output.out_data[78]`` moved by the same amount at each step.

=============================================  =====================  =====================
setting changed (cumulative)                   ``func``               ``shift``
=============================================  =====================  =====================
none (the ECO stages' session)                 +10.195 ps             +5.999 ps
no corner defined                              +10.195 ps             +5.999 ps
sign-off's SEQ views                           +10.195 ps             +5.999 ps
sign-off's layout export                       +10.195 ps             +5.999 ps
no wire RC commands                            +10.195 ps             +5.999 ps
SPEF read before the SDC (and again after)     +6.534 ps (-3.661)     +2.328 ps (-3.671)
sign-off's SDC environment                     +6.534 ps              +2.328 ps
``read_spef -reduce`` (trial)                  +6.534 ps              +2.328 ps
sign-off's figure                              +6.534 ps              +2.328 ps
=============================================  =====================  =====================

In ``shift`` the two causes interact. Read in the other order, the SPEF before the SDC alone gives +4.642 ps
(-1.357 ps), and the SEQ views then give the remaining -2.314 ps. In ``func`` the SPEF order alone accounts for the
whole 3.661 ps.

Both sessions give the same data path, capture clock, hold time and common-path credit (required time 471.313 ps).
The whole gap lies in the start of the input delay. In ``shift`` its ``-reference_pin`` register was reached
405.788 ps after the clock edge in the ECO session (``u_gather.acc[105]``), against 402.117 ps in sign-off's
(``u_station_1.relay_up_out[37]``).

Causes
------

**Port reference chosen before the extraction is read.** The SDC sets each port budget through ``at_mean_arrival``,
which picks the register nearest the mean clock arrival as the SDC is read. ``eco_timing.tcl`` reads the SDC first
and the SPEF after it. At that point the nets carry only pin capacitances, since the stage runs no
``estimate_parasitics``. The mean of ``clk`` was therefore 293.7 ps at FF in ``func`` and 290.2 ps in ``shift``,
against 433.1 ps and 428.6 ps on the extraction. The register nearest that unextracted mean lies off the extracted
mean, and on the late side in both modes. Arrivals below are midway between early and late, as ``at_mean_arrival``
ranks them:

==========  ======================================  ======================================  ===========
mode, FF    ECO stages: register, arrival           sign-off: register, arrival             slack
==========  ======================================  ======================================  ===========
``func``    ``u_station_0.ld_out_data[126]``,       ``u_station_1.idle_up_out[4]``,         -3.661 ps
            437.07 ps (mean 433.07)                 433.08 ps (mean 433.07)
``shift``   ``u_gather.acc[105]``,                  ``u_station_1.relay_up_out[37]``,       -3.671 ps
            431.82 ps (mean 430.26)                 428.60 ps (mean 428.60)
==========  ======================================  ======================================  ===========

A later reference moves the ``clk`` input arrivals later and the output requirements earlier. The ECO session
read hold 3.66 ps (``func``) and 3.67 ps (``shift``) better than sign-off on the paths from all ``clk`` input ports
(300 endpoints), and 3.66 ps worse on the ``clk`` outputs. On ``cfg_clk`` the reference (``u_regs.arready_q`` against
``u_regs.aw_addr_q[9]``) made the AXI4-Lite inputs read 0.71 ps worse. At SS in ``func`` the error runs the other
way. The reference (``u_gather.g_buffer[5].entry[15]``, 719.55 ps against 723.24 ps) is early, so the
``eco_timing`` stage read hold on the LLR input 6.62 ps worse than sign-off and setup 0.76 ps better (+4.590 ps
against +3.828 ps on ``head_data[29]``).

**Registers behind clock gates untimed in shift.** In ``shift`` the ICG's ``SE`` is held at 1, so OpenSTA finds the
condition ``(ENA) + (!ENA * SE)`` of the platform view's conditional falling arc true. It then disables the
unconditional ``CLK`` to ``GCLK`` arc (``report_edges``: "Disabled by constant"), and no rising edge leaves the 24
clock gates. In the ECO session 1,376 of 4,389 register clock pins had no clock latency. ``shift`` timed 5,886 hold
endpoints against sign-off's 10,053. The 4,167 untimed endpoints are 2,752 in ``u_gather``'s buffers, 156 at each
engine's pins, 151 in the stations and 17 lockup latches, scan outputs and the clock divider. Sign-off gives them
at least +16.2 ps at FF on this layout. Another 267 endpoints read a different worst path, up to 224.9 ps better
(sign-off's least among them is +17.65 ps). These registers were also missing from the mean, which moved it
1.66 ps later (430.26 ps against 428.60 ps). Sign-off
reads its SEQ views from a run-time copy without that ``when``, and times them. ``func`` is not affected, because
``SE`` is 0 there and the condition depends on ``ENA``.

The other settings changed no hold slack at any endpoint.

Change to the flow
------------------

Both changes together made the ECO sessions equal to sign-off's at all hold endpoints, to 1 fs. This held for
9,990 endpoints in ``func`` and 10,053 in ``shift`` at FF, and 9,990 in ``func`` at SS. The start point of each
endpoint's worst path was also the same. The flow files were not edited, because a build runs from them.

In ``flow/top/eco_timing.tcl``, the extraction is read before the constraints and again after them, as sign-off
does, in place of the single ``read_spef`` after ``read_sdc``:

.. code-block:: tcl

    read_db $eco_base/final/6_final.odb
    source [file join [file dirname [info script]] rc.tcl]
    # The constraints pick the port reference register from the clock arrivals they see, so the extraction is
    # read before them, and again after them for the port loads.
    set spef $::env(TOP_SIGNOFF_RUN)/parasitics/[dict get {slow SS fast FF} $corners].spef
    read_spef $spef
    set ::clock_tree_built 1
    set ::sdc_mode $eco_mode
    read_sdc $::env(TOP_SDC)
    read_spef $spef

The second ``read_spef`` keeps the sequence of sign-off. A single read before ``read_sdc`` gave the same slack at
all endpoints.

In ``flow/top/setup.tcl``, the SEQ views are read from a copy in the build folder with that one condition
removed. The copy is byte for byte the view that sign-off reads:

.. code-block:: tcl

    # clock gates in scan shift
    # With SE held at 1, OpenSTA takes the ICG's conditional falling arc as active and disables its plain CLK to
    # GCLK arc, so no rising edge reaches the registers behind a clock gate. The SEQ views are read from a copy
    # whose conditional arc has no condition.
    proc clock_gate_view {file folder} {
        set copy $folder/[file tail $file]
        file mkdir $folder
        set input [open $file]
        set text [read $input]
        close $input
        set condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {![regsub -all $condition $text {\1} text]} {
            error "setup: no conditional clock gate arc in $file"
        }
        set output [open $copy.[pid] w]
        puts -nonewline $output $text
        close $output
        file rename -force $copy.[pid] $copy
        return $copy
    }

and, in the Liberty loop,

.. code-block:: tcl

            set file $platform/lib/NLDM/asap7sc7p5t_[subst $part]
            if {[string match SEQ_* $part]} {
                set file [clock_gate_view $file $build/liberty]
            }
            read_liberty -corner $corner $file

Both changes were applied to copies of the release build's stage scripts, and ``eco_timing_fast`` and
``eco_timing_shift`` were run on the same layout and extraction. ``hold.fast.tsv`` stayed empty.
``hold.fast_shift.tsv`` listed the 54 register inputs that sign-off reads under 6 ps, each within 0.5 fs of
sign-off's slack. The round's own file listed one (``head_data[29]`` at +5.999 ps). The hold slack through the
planned cells in ``cells.fast.tsv`` fell by up to 3.66 ps. In ``cells.fast_shift.tsv``, 7 hold buffers and one
clamp gate that had no ``shift`` path now read +80.7 ps.

The substitution changes 10 arcs in each SEQ view. Run on a view that has already been changed, the procedure stops
with its error. Reading the copy after the platform's view, from ``eco_timing.tcl`` alone, does not work. The cells
keep the platform's arcs (STA-1111) and the slack stays at +4.642 ps, so the change belongs in ``setup.tcl``.
Because ``setup.tcl`` is in the digest of every top stage, the next ``make`` runs the whole top again. The
``shift`` hold repair (``grt_hold_shift``) will then see the gated registers too, which can change the layout.
``func`` timing does not change.

ECO margin
----------

The 6 ps margin was set to cover a session gap of up to 4 ps. The gap measured here was 3.67 ps, the same as the
trial round's 3.7 ps (+2.4 against -1.3 ps). With the stages as they are, 6 ps at the flow leaves 2.33 ps
(``shift``) and 2.34 ps (``func``) at sign-off on the ``clk`` input paths and 6 ps on other timed paths. The paths
into and out of gated registers in ``shift`` get no margin, because the stages do not time them. The release
build's worst hold after both rounds, +3.3 ps in ``shift`` at FF on ``head_data[29]``, fits that.

With both changes the measured gap is 0 ps, so a 3 ps margin would leave 3 ps at sign-off on all paths. The margin
then only has to cover the round's estimate of what each change costs. One case was measured: the second round took
out ``hold_line_slow_1948801`` with an estimated cost of 11.5 ps at FF in ``shift``, and sign-off measured 8.66 ps
lost on ``skid_data[47]`` (+14.08 to +5.42 ps). With both changes, a 6 ps margin would have put 54 ``shift``
endpoints under it in the second round (52 of them on the LLR input), and 3 ps one (``head_data[29]``, +2.33 ps).
Of the 54, 13 also missed setup at SS and 23 were under the round's 3 ps setup target, so the margin decides how
much hold delay the round can take off the LLR input. The 6 ps must stay until both changes are in, and the
margin and the comment above it in ``eco.tcl`` change with them.

Not done
--------

- Both changes are now in the repository's stages, but the ``eco`` stage and the rest of a round have not run with
  them (see the next section).
- TT and ``sleep`` were not compared. At SS, ``func`` hold was compared at all endpoints, but setup only on the
  five endpoints above.
- The earlier top stages (``place``, ``cts_hold``, ``grt_hold``, ``grt_hold_shift``) also read the SDC before their
  estimated parasitics, so they choose their port reference on a tree without wires as well. This was not measured.
- The session scripts were scratch files in the build cache and are not kept in the repository. 61 sessions took
  14 to 38 s each (24 minutes in all) on one thread, with two running at a time. The two changed stages took 138 s
  and 144 s on one thread.

Clock gates in shift, applied
-----------------------------

``flow/top/setup.tcl`` now reads the SEQ views through ``clock_gate_view`` in the form shown above, so every top
stage times the registers behind the clock gates in ``shift``. The copies are written into the build folder
(``liberty/``). Each of the four has 10 arcs changed and is byte for byte the view that sign-off reads. A view
without the conditional arc stops the stage. This was seen once, on a copy of the platform whose SS RVT view had
already been changed::

    Error: views.tcl, 2 setup: no conditional clock gate arc in .../lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

The three ECO timing stages were run on the release build's layout after both rounds (``eco2/final``) with
sign-off's extraction of that layout, once from the scripts before this change (which already read the extraction
before the constraints) and once after it. Each session then listed every timed endpoint. Sign-off's figures come from its own timing reports of the same run. Endpoint
counts include the output ports (113 in ``func``, 112 in ``shift``).

=======================================  ================  ================  ================
figure                                   before            after             sign-off
=======================================  ================  ================  ================
``func`` SS, hold endpoints              10,604            10,604            10,604
``func`` SS, worst hold                  +17.870 ps        +17.870 ps        +17.870 ps
``func`` SS, worst setup                 0.000 ps          0.000 ps          0.000 ps
``func`` FF, hold endpoints              10,604            10,604            10,604
``func`` FF, worst hold                  +6.120 ps         +6.120 ps         +6.120 ps
``shift`` FF, hold endpoints             6,500             10,667            10,667
``shift`` FF, worst hold                 +6.120 ps         +6.120 ps         +6.120 ps
``shift``, clock pins without latency    1,391 of 4,696    0 of 4,696        0 of 4,696
=======================================  ================  ================  ================

After the change, every endpoint in all three sessions has sign-off's slack to within 1 fs and the same
startpoint. Before it, ``shift`` left 4,167 endpoints untimed, with sign-off's least slack among them at +13.42 ps.
The pins without latency were 1,376 in ``u_gather``, the eight engines' clock pins and seven lockup latches. The
missing registers also moved the mean clock arrival, so 185 paths from input ports read up to 2.29 ps better than
sign-off (178 of them by exactly that) and the 104 output ports read 2.29 ps worse. At another 194 endpoints
sign-off's worst path starts at a gated register, so the session read a path from another register, 3.7 to
203.7 ps better. The worst hold did not change because it lies on
``u_gather.columns_left[2]``, which has no clock gate in its path. Of the round's own outputs only
``cells.fast_shift.tsv`` changed. Seven of its nine cells had no ``shift`` path and now read +32.7 to +161.6 ps.

On this layout no register input is under +6 ps at FF, and 100 are under +10 ps (82 of them in ``func`` as well).
The ``shift`` session before the change put 78 there. Of the 100, 18 have less than 24 ps of setup at SS, which is
what the round charges for one delay buffer. Each session ran on two threads, two at a time, and its stage took
34 to 45 s.

The ``eco`` and ``eco_final`` stages were not run with the change, and neither was ``make``. Since ``setup.tcl``
is in the digest of every top stage, the next build runs the whole top again, and ``grt_hold_shift`` then repairs
hold at the gated registers as well. That layout has not been built or signed off. The 6 ps hold margin in
``eco.tcl`` and its comment, which still cites the gap closed here, are unchanged. So is the 6 ps threshold below
which ``eco_timing.tcl`` lists register inputs for the round.
