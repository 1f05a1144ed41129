Clock tree and routing trials (runs B1 and B2)
==============================================

These runs took earlier databases through the back-end stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``) with 8 threads, to find what the clock tree and routing need before the RTL is frozen.
Both databases predate commit cafabc1, so TDO still launched on the falling TCK edge and ``tap_tdo`` is
the worst setup path in both. Figures are from the flow's own timing scripts, not the sign-off command.

B1: P1's unstitched database
----------------------------

The tree came out at 2.60 to 3.56 ns of ``core_clk`` latency at the slow corner and 0.96 ns of skew.
Global route had no overflow (Metal2 35%, Metal3 30%), and detailed routing reached zero router markers
after nine iterations in 26.6 minutes (16,880 at the first). The routed database was lost: the route
script was edited while OpenROAD was still reading it, so the run failed on its last line and make deleted
the output. B2 replaced it.

B2: the stitched database
-------------------------

Each change of B2 answers a cause seen in B1 or in an earlier try of B2:

.. list-table::
   :header-rows: 1

   * - Seen
     - Change
   * - lane-locator gate branch 0.6 ns late, BIST gates within 0.25 ns
     - gate balancing by moving taps
   * - hold on ``report_tx`` data registers -0.65 ns slow
     - two delay cells each
   * - ``rpt_clk`` port hold -0.49 ns
     - the ``rpt_clk`` pad driver upsized to ``sg13g2_buf_16``
   * - hold buffers on the reset tree broke recovery at buffer tile 3 (-0.82 ns)
     - setup repair again after hold repair
   * - global route 2.5 minutes for its first pass
     - ``scan_en`` had 10,048 unbuffered pins because the functional SDC holds it at 0 and repair skips
       constant nets; the tree stage now lifts the case analysis and buffers it (1,795 buffers)
   * - hold repair at global route ran 3,450 iterations on ``rpt_data[3]`` at -5.09 ns, a two-corner
       artifact of the divided clock
     - hold repair capped at 400 iterations; the ports are judged one corner at a time

Run B2e then reached global route with no overflow and +0.49 ns on ``core_clk`` registers, detailed
routing in 34.6 minutes with zero router markers, and the finish stage with fill. Timing of the routed
database, one corner a session with the platform's extraction rules:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, bist
     - slow
     - -1.268
     - -1.268
     - +0.022
     - 0
   * - func, bist
     - fast
     - 0
     - 0
     - -0.134
     - -0.717
   * - shift
     - slow
     - 0
     - 0
     - -1.927
     - -11.54
   * - capture
     - slow
     - -0.727
     - -2.803
     - -1.927
     - -11.54

- func slow setup is ``tap_tdo`` alone, which commit cafabc1 removes (about +22 ns on the trial tree).
- func fast hold: ``rpt_data``/``rpt_valid`` outputs (-0.13 ns) and one SRAM ``A_DIN`` (-0.01 ns).
- shift and capture hold: 16 scan inputs fed straight from the ``adc_data`` pads.
- capture setup: ``rpt_data[7]`` -0.73 ns, ``tap_ctrl`` ``dr_q[239]`` -0.66 ns, ``fall_data_q`` -0.36 ns.
- ``core_clk`` latency 1.95 to 2.77 ns at the slow corner, skew 0.81 ns with the derates: insertion meets
  3.5 ns, skew misses 0.6 ns.
- Hold buffers 11,705 um2, 0.89% of cell area (func, two-corner repair).
- Three nets keep antenna ratios of 204 to 290 against 200 after one repair round.
- 70 electrical violators: fanout up to 16 on a clock buffer and on placement buffers, ``test_mode``
  unbuffered (2.43 ns slew, the same cause as ``scan_en``), and the output pads' pad pins at the 5 pF
  board load (2.08 ns against the Liberty's 1.2 ns).

The kit's own Magic extraction rules gave three times the platform rules' capacitance (1,852 pF against
612 pF over 76,813 nets) and -7.8 ns of setup slack. Sign-off uses the flow's rules for IHP, so the
figures above use those; the first extraction's reports were kept for comparison.

The gds stage then wrote a 150 MB GDS of B2e with the kit's seal ring and metal fill on Metal1 to Metal5
and the top metals, in 8.5 minutes (no Activ fill yet). The routed picture is
``runs/routed_trial_b2e.png``.

Not done in these runs: the sign-off command, DRC and LVS of the GDS, density, power and IR drop, and
anything on the current RTL.

B3: the current RTL to GDS
--------------------------

Run B3 took the placed database of the current RTL through the committed back-end stages (commit ce338b7,
8 threads): tree, hold repair by mode, global and detailed routing, fill and the GDS. The figures below
are from the flow's own scripts with the platform's extraction rules, one mode and one corner a session,
not from the sign-off command, whose whole run had not finished when this record was written.

What the tree trials on this database showed, and what changed:

.. list-table::
   :header-rows: 1

   * - Seen
     - Change
   * - core_clk late arrivals up to 3.58 ns (slow, derated), with a 0.51 ns stage from the root to the
       tree's first buffer: the root was placed inside buffer row 2 instead of the centre channel
     - root halfway between rows 2 and 3 (buffers 2 and 3 above the channel, 4 and 5 below): 2.63 to
       3.24 ns
   * - a track table's SRAM clock hung on a ring_clk leaf
     - SRAM clock pins go only to core_clk register leaves
   * - BIST gate branches moved for a 0.02 ns gain and came out 0.2 ns early
     - a branch moves only when the move halves its error
   * - moving late leaves up the tree slowed the leaves under the nets they joined (150 of them)
     - only early leaves get delay buffers; none qualified
   * - clustering diameter 40 instead of 60, or repeaters every 200 um instead of 400
     - no gain (0.58 ns spread) and 0.6 ns later respectively; left as they were
   * - shift-mode hold cells on the scan inputs read as setup misses in func (-1.83 ns on SCD) and slowed
       the ADC capture flops' D inputs (-0.44 ns)
     - false paths from the scan inputs to SCD in operation and capture, and to D in shift; capture is
       repaired before shift
   * - the fast-corner-only hold repair put six delay cells on report paths that missed by 0.25 ns
     - delay cells sized from each endpoint's own slack, on the functional side of the scan-out mux
   * - rpt_clk_div registers 2.1 ns after the core registers that feed them
     - the divider's output flop clocked beside the pad: about 1 ns earlier

Routed results:

.. list-table::
   :header-rows: 1

   * - Item
     - B3
   * - global route
     - no overflow, 1:07 for the first pass; setup into core_clk registers +0.315 ns after repair
   * - detailed route
     - 23 minutes, 0 router markers; 1 antenna net left
   * - core_clk insertion (own script, no derate)
     - 2.759 ns slow, 1.909 typical, 1.410 fast (limit 3.5)
   * - core_clk skew
     - 0.690 ns slow (misses 0.6), 0.530 typical, 0.446 fast; the earliest sink is one lane-locator flop
       on a gated branch, the latest a track-table read register in the south-east corner
   * - hold-buffer area (own script)
     - func and bist 0.83%, shift 0.05%, capture 1.62%, all modes 2.50% (limit 8%)
   * - func and bist setup, slow
     - met
   * - func and bist hold, fast
     - -0.054 ns (TNS -0.066)
   * - capture setup, slow
     - -1.279 ns, TNS -47.0: TAP and ring inputs through up to six hold cells, report data into
       rpt_clk_div, and the scan outputs of chains that end at the TAP in the south-west
   * - shift and capture hold, fast
     - -0.068 ns on the ADC synchronizers' first stages
   * - output pads
     - 2.08 ns transition at the 5 pF board load against the Liberty's 1.2 ns, listed under
       [[timing.macro_pin]] in the sign-off configuration

Open after B3: capture-mode setup (fewer hold cells on the TAP and ring inputs, chains that end near the
east pads), the core_clk skew at the slow corner, the small fast-corner hold misses, the antenna net, and
the sign-off command's whole run on this layout. The routed picture is ``runs/routed_layout.png``.

B4: clock feeds, scan-in latches, Activ fill
--------------------------------------------

Run B4 rebuilt the layout from synthesis in an empty build folder (commit 85b160c for the back end, 8
threads) after the constraints of commits 5f55cae and 4cdec36, and with three changes found on its own
post-hold database. Figures are from the flow's own scripts with extracted parasitics, one mode and one
corner a session. The sign-off command's run on this layout is in runs/signoff.rst.

What the post-hold timing showed, and what changed:

.. list-table::
   :header-rows: 1

   * - Seen
     - Change
   * - capture setup -3.36 ns at first look, -0.94 ns with propagated clocks; ring_load into the ring
       went through eight delay cells, and ``u_ring_clk_mux`` took 1.196 ns even at the fast corner
     - the adc and ring clock muxes had been pulled towards the die centre, on one ``sg13g2_buf_8`` feed
       carrying 0.57 pF. Each mux now sits at its clock pad and is fixed through the tree, and each
       mux has its own ``sg13g2_buf_16`` line from the core_clk pad (3 to 5 repeaters, at most 400 um
       apart). Capture -0.61 ns, hold cells 0.96% of cell area (was 2.24%)
   * - the same mux moves, first tried without fixing the cells, were undone by the tree builder
     - the muxes and the report divider are FIRM before ``clock_tree_synthesis``
   * - report outputs in capture missed by up to 0.61 ns through a 1.1 ns delay cell that func hold at
       the fast corner put ahead of each pad; the rpt_clk pad came 0.45 ns after the data because the
       tree builder gave the one-sink rpt_clk net two buffers
     - rpt_clk is fed straight from its mux; output delay cells go on the scan-out mux's functional
       input even with placement buffers between. rpt_last and rpt_valid met, rpt_data[0] and [7] at
       -0.27 and -0.32 ns
   * - func setup -1.32 ns on the operation-mode bound of the scan inputs (8.333 ns from adc_data[0:7],
       which already counts the ADC's 4.0 ns input delay) after shift hold put six delay cells on each
     - a scan-in latch (``sg13g2_dlhq_1``, open while the first flop's clock is high) opens each chain
       that starts on a rising-edge tree, 7 of the 8; shift needs no delay cells there. Func met

Routed results:

.. list-table::
   :header-rows: 1

   * - Item
     - B3
     - B4
   * - global route
     - no overflow
     - no overflow; setup into core_clk registers +2.245 ns after repair
   * - detailed route
     - 0 router markers, 1 antenna net
     - 0 router markers, 0 antenna nets by check_antennas after three post-route rounds (54 diodes)
   * - core_clk insertion, slow / typical / fast
     - 2.759 / 1.909 / 1.410 ns
     - 2.832 / 1.941 / 1.421 ns (limit 3.5)
   * - core_clk skew, slow / typical / fast
     - 0.690 / 0.530 / 0.446 ns
     - 0.705 / 0.529 / 0.436 ns (limit 0.6); earliest sink lane_locator ``im_low_ring_q[63]`` on a
       gated branch, latest ``u_trk_tile_b`` ``rdata_q[49]`` in the south-east
   * - hold-buffer area, all modes
     - 2.50%
     - 1.33% (flow figure at the final stage)
   * - func and bist setup, slow
     - met
     - met
   * - hold, fast
     - -0.054 ns func, -0.068 ns test
     - -0.077 ns in every mode (track-table ``A_DIN`` in func and bist; tap_ctrl ``dr_q`` SCD and
       rpt_valid in shift and capture)
   * - capture setup, slow
     - -1.279 ns, TNS -47.0
     - -0.228 ns, TNS -0.390 (rpt_data[7], rpt_data[0], one ADC falling-edge flop)
   * - electrical (flow report)
     - not read
     - slew up to 0.81 ns at track-table ``A_DIN`` against 0.60; fanout above 8 on about 20 nets, some
       of it antenna diodes, which OpenSTA counts and sign-off does not
   * - GDS fill
     - metal only
     - Activ 39.18%, GatPoly 18.06%, Metal1 to Metal5 43.9 to 50.6% by the kit's density deck on a copy
       of this layout, no density markers

Open after B4: the ECO stage for the slew, fanout, hold and capture misses above; the core_clk skew at the
slow corner (two runs at 0.690 and 0.705 ns with the same gated-branch outlier); capture outputs, whose
5 pF pad alone takes 3.57 ns of the cycle.

E1: ECO trial on the B4 route
-----------------------------

The ECO stage (commit b3c543b, ``make eco``, 4 threads, 28.5 minutes) ran on a copy of B4's route.odb in
a build folder of its own. Figures are from flow/routed_timing.tcl on the result, re-extracted with the
same rules; the sign-off command has not been run on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - design
     - 12 cells: 5 buffers from repair_design (track-table A_DIN[8], [9], [10], a loop_prompt net, a
       tap_ctrl net) and 7 ``sg13g2_buf_4`` beside drivers whose nets still broke a slew limit
   * - capture setup
     - 5 resized: ``dlygate4sd3_1`` to ``buf_1`` on the ADC capture hold chains
   * - hold
     - 12 ``dlygate4sd3_1``: func 10 (8 track-table A_DIN, tap_ctrl dr_q[105] SCD, rpt_valid), shift 1,
       capture 1
   * - route
     - 8 SRAM input diodes, 3 diodes and 1 jumper from the antenna rounds; 0 markers

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before / after (WNS, TNS)
     - Hold before / after (WNS, TNS)
   * - func and bist, fast
     - met / met
     - -0.077, -0.217 / +0.034, 0
   * - shift and capture, fast
     - met / met
     - -0.077, -0.198 / +0.025, 0
   * - capture, slow
     - -0.228, -0.390 / -0.078, -0.312
     - +0.009 / +0.153

Slew misses went from 11 pins to none, capacitance from 6 to 4 (each 0.31 pF against 0.30). The capture
miss moved to other ADC falling-edge flops (``fall_data_q[5]``, [6], [9] to [11]): their clock now comes
0.16 ns earlier because the antenna rounds rerouted the adc_clk feed line, which no ECO step touched.
That is the next thing to hold fixed. Extraction in the same session as a database write made the
detailed router reject 36 untouched nets near SRAM pins (DRT-1010), so extraction has a session of its
own.

E2: ECO trial with sign-off's extraction
----------------------------------------

Run E2 repeated the ECO on a copy of B4's route with the stage of commit 49b018c: extraction with the
kit's OpenRCX rules, the sign-off cut resistances and capacitance scaled by 1.12 at slow and 0.88 at fast,
and a func setup step. Its first extraction gave func setup -0.388 ns, TNS -5.495 ns at the slow corner,
the sign-off run's figures exactly. Steps: design 17 cells added and 2 resized, func setup 3 resized,
capture setup 8 resized, hold 17 delay cells (func 15, shift 1, capture 1); routing ended with 0 markers
and 0 antenna nets. Measured on the result, extracted the same way, one mode and one corner a session
(own session, not the sign-off command):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (WNS, TNS)
     - Hold, fast
   * - func, bist
     - met (was -0.388, -5.495)
     - +0.023 ns (was -0.080)
   * - shift
     - met
     - +0.023 ns
   * - capture
     - -0.105, -0.334
     - +0.023 ns

Seven output pins still load more than 0.30 pF at the slow corner (up to 0.35 pF). The ECO has not yet been
wired into the finish stage, and the sign-off command has not been run on its result.

B5: the flow at the sign-off corners, and the clock tree's third structure
---------------------------------------------------------------------------

Run B5 rebuilt the layout from the floorplan with commit 7177171. Three causes from S1 and B4 were fixed
together, since each needed the back end run again.

Estimates. On B4 we compared the flow's wire estimates with sign-off's extraction of the same layout
(kit rules, max RC), net by net. Nets over 50 fF had 1.19 to 1.29 times the estimated capacitance at
the slow corner, both from placement and from global routing, while small nets matched within 7%:

.. list-table::
   :header-rows: 1

   * - Nets (B4, slow corner)
     - Count
     - Estimate from placement (pF)
     - Sign-off extraction (pF)
     - Ratio
   * - clock, under 50 fF
     - 1,915
     - 29.22
     - 30.71
     - 1.05
   * - clock, over 50 fF
     - 119
     - 10.47
     - 13.51
     - 1.29
   * - signal, under 50 fF
     - 73,365
     - 423.06
     - 450.88
     - 1.07
   * - signal, over 50 fF
     - 1,701
     - 162.26
     - 195.81
     - 1.21

The long nets are the ones that repair judges (the 0.42 pF reset net of the TAP, the report store's
write data), so every stage from global placement on now estimates with the platform's capacitance times
1.2 at the slow corner and 0.94 at the fast one (flow/load.tcl), and repair keeps 10% of cap and slew
margin. The finish stage and the ECO extract with sign-off's rules and scaling, at all three corners.

Clock slew and the late south-east leaves. The 336 ps clock slew of S1 was not at the SRAM's leaf: the
failing pins (a read register of buffer tile 7 and three leaf buffers) hang on ``clknet_8_59``, whose
buffer stood at x = 1,264 um, 650 to 930 um west of its loads. The latest core_clk sinks (the track
tables' read registers, 0.35 ns after the mean) sat under ``clknet_8_42``, whose buffer stood 750 um
north of its leaves. Where a branch point of the tree falls on a macro, legalization had put its buffer
beside the macro, and its long net ran partly on Metal2 and Metal3. The tree stage now moves each tree
buffer that is more than 250 um from the centre of its loads to the free spot nearest the midpoint
between its driver and those loads (54 moved), and gives every tree net above the leaves that spans more
than 150 um the trunk's double width and spacing (235 nets). This is the third attempt at core_clk skew,
and the first that changes the tree's structure rather than its balancing.

ADC port skew. The input pad's falling edge comes 0.72 ns after the pin at the slow corner against
0.11 ns for the rising edge, and the tree builder had put the inverters of the 16 falling-edge capture
flops below four buffer levels, so they were clocked 0.70 ns after the rising-edge capture flops. They
are now fed from the clock mux through two levels of their own. At the tree stage (placement estimate,
slow, no derate) the falling-edge flops arrive 0.36 ns after the rising-edge ones, against 0.70 ns
routed in B4.

A pass that moved every leaf more than 0.25 ns late up the tree was tried and stopped: each move loaded
the net above it and made its other leaves late, so it cascaded over hundreds of leaves. It is not in
the flow.

B5 results so far. Placement took the scaled estimates: repair_design found 15 slew, 73 fanout and 2
capacitance misses and inserted 90 buffers; the west region's density is 0.531. Global routing ended
without overflow and with setup met at the slow corner in func (it was -0.613 ns before repair on the
scaled estimate). Detailed routing ended with 0 markers. The ECO stage's first extraction at sign-off's
corners found func setup met at the slow corner, where B4 had missed by 0.388 ns on the report store's
write data, and capture at -0.135 ns, which its setup step repaired. Its hold steps added 78 delay
cells for func and bist and 97 for shift, leaving +0.05 ns at the fast corner in every mode. The flow's
own figures (one mode and one corner a session, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
   * - global route, func
     - met (was -0.613 before repair)
     - judged later, one corner a session
   * - ECO input, func
     - met
     - -0.059 (TNS -0.816)
   * - ECO input, capture
     - -0.135 (TNS -0.264)
     -
   * - after the ECO's repairs, every mode
     - met, 0.1 ns margin kept
     - +0.050 to +0.051

The ECO's routing did not finish. The first finish of B5 stopped on 46 nets without wires: the nets of
the ECO's own buffers and delay cells, which earlier ECO sessions created and which the incremental
global router never took up. Joining their pins again inside the incremental window changed nothing
(the new check in the routing step stopped on the same 46 nets). Making each such net anew inside the
window brought them to the router, but detailed routing then started from 1,977 markers and was still at
1,773 after three passes when this record was written. The tree buffer that the tree builder gave 16
branches (``clknet_0_u_core/clk_adc``) is split by the ECO's design step, and the march address net that
kept 0.36 pF gets a buffer at its driver. The sign-off command has not been run on B5; its routed clock
skew, port skew and clock slew are therefore not measured yet.

The ECO's routing was then made anew with every non-default rule taken off before it routes: the 46 new
nets routed (0 markers, 0 antenna nets), and sign-off's extraction found 70 clock nets partly open
instead of 185 (runs/signoff.rst, S2 and S3). Final B5: 79,038 cells, 1,319,056 um2 of cell area,
hold buffers 0.76% of it. The picture of the B5 final layout is runs/routed_layout_b5.png.

B6: the release layout
----------------------

Layout B6 is the layout of release 1.0, built by ``make signoff`` from an empty build folder at commit
b79957a (159 minutes at 8 threads, sign-off included). Three causes were fixed on the way.

Open clock nets after the ECO's routing. On B5's ECO database, ``clknet_4_10_0_u_core/clk_core_regs``
had lost a 32 um Metal2 segment between a leaf buffer's input and the rest of its wire, which the route
stage's database still held. The detailed router had ripped the net up near the buffer to clear a
marker and written back only part of the old double-width wire. Trial E3 routed every net with the
tree's non-default rule afresh in the ECO (283 nets, 651 nets rewired in all): 0 router markers, 0
antenna nets, and 0 partly annotated nets in an extraction with sign-off's rules, against 70 in S3.

Registers left on branch nets. The tree builder had left 38 registers on nets that otherwise drive leaf
buffers (``clknet_8_42`` drove four leaf buffers and track table A's ``rdata_q[34]``, 520 um from its
driver). Such a register is clocked a level early and sees the slow edge of a long net: it was the 201 ps
clock-slew pin of S3, and a register of the same kind on a gated lane-locator branch was the earliest
core_clk sink. The tree stage now gives each of them a leaf buffer of its own (41 on B6). Estimated at the
tree stage (slow corner, scaled placement estimate), core_clk skew fell from 0.693 to 0.498 ns and
ring_clk skew from 0.288 to 0.171 ns.

ECO extraction on changed nets. The first release attempt stopped in the ECO's setup step, whose
extraction failed on the report store's ``byte_q[1]``::

    [ERROR ODB-0390] order_wires failed: net u_core/u_report_tx/byte_q\[1\], shorts to another term at wire point (1508160 950880)

The design step had resized a nor2b on that net, and its new pins touched the old wire. Every net of a
cell that an ECO step added or resized now loses its wire in the extraction session (15 after the
design step, up to 260 after the hold steps) and carries only pin loads until the ECO's routing.

.. list-table::
   :header-rows: 1

   * - Stage of B6
     - Figure
   * - global route
     - 0 overflow; func setup -0.002 ns at slow, 78,902 cells
   * - detailed route
     - 0 markers, 0 antenna nets
   * - ECO repairs
     - design 10 cells added and 2 resized, capture setup 7 resized, hold 97 (func), 139 (shift), 2 (capture) delay cells
   * - ECO routing
     - 306 tree nets routed afresh, 813 nets rewired, 0 markers, 0 antenna nets
   * - final
     - 79,279 cells, 1,324,224 um2 of cell area, hold buffers 1.22% of it in any mode

A second build of the same commit in the build folder of the stopped first attempt (its stages up to
detailed routing reused by content) gave byte-identical final.def and final.v, so the flow repeats
exactly at 8 threads. The picture of B6 is
runs/routed_layout.png.

B7: the layout of release 1.1
-----------------------------

Layout B7 was built by ``make signoff`` from a fresh clone of commit f5cef3e with an empty build folder
(the release run S5 in runs/signoff.rst). Its one change from B6 is the ECO's design step, which buffers
every SRAM input above 0.9 of its slew limit (commits 8eb0d6a and d5da791). Every stage up to detailed
routing repeated B6 exactly (global route: 0 overflow, func setup -0.002 ns at slow, 78,902 cells, the
same figures as B6), so this run is also a second check that the flow repeats at 8 threads from an empty
folder.

.. list-table::
   :header-rows: 1

   * - Stage of B7
     - Figure
   * - ECO design step
     - 9 SRAM inputs within the slew margin; 17 cells added and 2 resized (10 and 2 on B6)
   * - ECO repairs
     - capture setup 7 resized; hold 100 (func), 139 (shift), 2 (capture) delay cells
   * - ECO routing
     - 306 tree nets routed afresh, 830 nets rewired, 0 markers, 0 antenna nets
   * - final
     - 79,292 cells, 1,324,390 um2 of cell area (the same as trial E4)

Pads and scan chains are those of B6 (the chain file written from the final database is identical). The
strict antenna deck (``make antenna-strict``, added after the run at commit 3796c33 and run on S5's GDS)
found 0 markers in 31 rules, and its bad case, a 400 um square of the same GDS with its 2,493 top-level
antenna diodes taken out, 242 ratio markers. The picture of B7 is runs/routed_layout.png.

B8 and B9: the layout of the release 1.2 candidate
--------------------------------------------------

Layout B8 was built by ``make NUM_CORES=8 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit 1082f98
with an empty build folder (run S6 in runs/signoff.rst), and B9 by ``make NUM_CORES=8 finish`` from a
second fresh clone of the same commit, side by side on the same host. The commit adds the spare stage
after global placement, the revision pairs, the decap stage after global routing and the ECO's decap
removal. The two final.def files are identical (103,530,523 bytes, SHA-256 555c01f3bb04aa5b830f6aabc16f08872140ce7065fec6372adc846d7d3045a7), so the
base layers repeat from an empty folder at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage of B8
     - Figure
   * - synthesis to floorplan
     - the eight revision cells kept through ``repair_tie_fanout``, fixed at (1374.72, 1474.20) um, 1.3 um
       from the IDCODE capture flops
   * - spare stage
     - 9 x 9 grid of 204.96 um, no node dropped, 3 modules added: 84 modules, 1,344 cells; farthest row
       point 144.8 um from a module
   * - stitch
     - 8 chains of 1,275 flops (168 spares among them), 0.00% deviation, 6 lockup and 7 scan-in latches
   * - hold repair before routing
     - 0.52% of the cell area (dev build of release 1.1 on this host: 0.51%)
   * - global route
     - 0 overflow; worst setup at slow 0.000 ns at the lockup latches, 1.012 ns into core_clk registers
       (0.454 ns for release 1.1's flow on the same host)
   * - decap stage
     - 41,925 cells, 1,271 pF against the 7,841 pF that the per-cycle bound asks for (22% with the
       intrinsic capacitance); 431,027 of 964,764 um2 of free sites held back
   * - detailed route
     - 0 markers after the antenna rounds, 58 minutes with B9 running beside it
   * - ECO
     - design step 26 cells added and 3 resized; capture setup 5 resized; hold 22 (func), 103 (shift)
       and 2 (capture) delay cells; 181 cells legalized at the first try after 80 decaps beside them were
       removed; 624 nets rewired; 0 markers, 0 antenna nets
   * - final
     - 80,927 cells, 1,354,604 um2 of cell area, hold cells 1.00%; 41,845 decaps with 1,269.3 pF

The spare-cell view from the final database lists 84 modules, 1,344 spare cells and the 8 revision cells,
with the farthest row point 147.0 um from a module after legalization.

The build stopped in the views' read-back::

    FAIL netlist: 1012 drivers off the port nets without parasitics, 0 partly annotated, first spare_000_a21oi_0/Y

The netlist writer gives each open output of a spare or unused revision cell a net of its own, which has
no wire to extract. The read-back now counts such single-pin nets apart (commit 1151c7d) and still fails
on any driver with loads and no parasitics. Sign-off then ran by hand on B8 (S6 below).

B11: the clock tree stage again, on B9's placement
--------------------------------------------------

S6 and the own clock-tree check on B10 missed clock slew (256 ps at typical) and core_clk skew (0.712 ns
at slow), both at track table BIST registers. Read on B10's routed database with the slow corner's
extracted parasitics:

- A leaf of track table B's BIST tree drove one register beside the table and four fail counters 210 um
  north of it, and its neighbour leaf five more of those counters: the tree builder had grouped the nine
  counters of one place and the table's other registers by its H-tree's quadrants. That leaf's 450 um of
  wire gave the slow edge.
- Track table A's clock gate stood 220 um from the first buffer of its branch, and that wire, driven by
  the gate's own weak output, took 0.9 ns at slow (1.347 ns at the gate's clock pin, 2.244 ns at the
  buffer). The placement estimate on which the tree stage balances the gated branches had seen little of
  it, so the whole table came 0.3 ns after the register tree's bulk (2.55 to 2.65 ns) and its fail
  counters were the latest sinks (2.966 ns). Without the two track tables the sinks spread over 0.45 ns.
  Other gates stood up to 555 um from their branch at the tree stage.

Two changes to the tree stage (flow/cts.tcl): where a leaf's registers lie more than 100 um from their
centre, that leaf and its sibling leaves are grouped again, at most eight to a leaf, and each changed leaf
buffer moves to its group's centre; and each clock gate more than 30 um from its one load moves beside it.
B11 runs the changed stage and the hold and global-route stages on B9's placement (detail_place.odb, the
same as a build from an empty folder gives), and is judged at global route with the slow corner's
global-route parasitics, the same script read on B10's global route:

.. list-table::
   :header-rows: 1

   * - Figure at global route, slow corner
     - B10 (B9's tree stage)
     - B11
   * - core_clk sinks, earliest to latest
     - 2.542 to 3.494 ns
     - 2.521 to 2.978 ns
   * - core_clk skew (routed B10: 0.712 ns)
     - 0.952 ns
     - 0.457 ns
   * - latest sinks
     - track table A's BIST registers
     - track table B's fail counters
   * - worst clock slew at a register or SRAM pin
     - 316 ps (track table B's fail counters)
     - 55 ps
   * - setup into core_clk registers
     - 1.012 ns
     - 0.391 ns
   * - overflow
     - 0
     - 0

Leaf groups changed on five nets (45 registers moved between leaves; on buffer tile 1's BIST tree a leaf
would have been left empty and its groups stay as built), and 13 of 15 clock gates moved. Setup into the
core_clk registers at global route fell from 1.012 to 0.391 ns, which is above the stage's bar of -0.3 ns.
B11 was not routed further: the release run builds the same stages from an empty folder.

B14: the ECO's setup guard for hold cells, on B12's routed database
-------------------------------------------------------------------

Release run S7 (layout B12) missed capture-mode output setup at slow by 0.542 ns at ``rpt_valid``. B12's
logs give the cause: the hold stage before routing put one ``sg13g2_dlygate4sd3_1`` in front of the pad
driver at +0.008 ns of output hold (its margin is 0.03 ns), the ECO's capture setup step then still read
+0.11 ns there, and the ECO's func hold step, which loads the fast corner alone, read the port's hold at
+0.091 ns, under its margin of 0.1 ns, and put a second cell there. A cell takes 0.64 to 0.65 ns at slow
(S7's capture setup report).

The change (commits 6aca68b and a7606c6, in flow/eco.tcl and flow/backend.tcl): each ECO setup step
writes, for every endpoint within 2 ns of setup at slow, the worst setup slack through the pin where that
endpoint's hold cells would go (the pad driver's input, the scan-out mux's functional input, or the
endpoint pin itself). Each ECO hold step reads the func and capture files and adds no more cells at a pin
than leave it 0.1 ns of setup, at 0.70 ns a cell, counting the cells that earlier ECO hold steps put
there. A pin that a mode does not time (the scan-out muxes' functional inputs in capture, 8 pins) is left
out of that mode's file. A first version keyed the slack by endpoint and held back a cell at
``rpt_data[7]``, whose hold the ECO's func session read at -0.014 ns, although capture times that port
only through the mux's scan input; the pin key keeps that cell.

B14 is the ECO and finish stages of commit a7606c6 on a copy of B12's build folder (route.odb and all
before it are B12's, which the release build reproduces: its global route and decap stage reports are
byte for byte B12's), at 8 threads. Sign-off run S8 (runs/signoff.rst) judged its timing, electrical
limits and clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - B12
     - B14
   * - ECO hold cells (func, shift, capture)
     - 81, 120, 5
     - 80, 120, 5 (one held back at ``rpt_valid``, setup 0.108 ns through the pad driver's input)
   * - ECO cells legalized, decaps removed for them
     - 310, 114 of 42,171
     - 309, 114 of 42,171
   * - capture output setup at slow, ``rpt_valid`` (sign-off)
     - -0.542 ns (S7)
     - +0.069 ns (S8)
   * - func output hold at fast, ``rpt_valid`` (sign-off)
     - +0.489 ns (S7)
     - +0.247 ns (S8)
   * - worst hold, every mode and corner (sign-off)
     - +0.092 ns (S7)
     - +0.090 ns (S8)

The ECO's func hold session read ``rpt_valid``'s output hold at +0.091 ns, sign-off +0.247 ns; capture
setup there read +0.108 ns in the ECO's setup session and +0.069 ns at sign-off, 39 ps less, which is
within the 0.1 ns that the guard leaves.


B17 and B18: the first builds of commit 439f383's layout, and the capture-mode report outputs
---------------------------------------------------------------------------------------------

Commit 439f383 put the report port's registers on core_clk with a one-in-four enable, so the divided
clock drives only the ``rpt_clk`` pad. B17, the first build of that commit from an empty folder (release
run S10 as first started, 10 threads), stopped in the clock tree stage::

    Error: cts.tcl, 500 invalid command name "NULL"

The stage moves tree buffers towards their loads and reads the position of each buffer's driver from its
X pin, and the new clock gate of the report reset synchronizer drives a tree buffer from GCLK. Once that
read any output pin, the stage stopped again at the forwarded clock, where it had removed the tree
buffers between the clock mux and the ``rpt_clk`` pad driver: with no report registers on the divided
clock there is no tree, and the pad driver is fed straight from the mux. Commit 6988b62 mended both,
and B17's tree, hold and placement stages were then run on in its own folder as a trial.

Capture-mode output setup at slow (the outputs within the 8.333 ns cycle, against the core_clk pin),
read after the hold stages with placement parasitics, missed at four ports. In capture the report
registers used to sit on the report tree, which the core_clk pad fed early through its own repeater
line; they are now core_clk leaves at 3.1 ns. The two worst rpt_data paths had long wires: the placer
had put each scan-out mux beside the report register on its functional input, and the chains' walks ended
up to 1,084 um from their mux, which was 500 um from its pad. ``rpt_valid`` and ``rpt_last`` have no mux
and carried a 0.66 ns delay cell that func hold at the pins asked for (-0.047 and -0.062 ns at fast).

B18 (commit 6988b62 from an empty folder, 10 threads) was stopped in detailed routing once the trials
below had shown the fix; its tree stage had passed.

.. list-table:: Capture-mode output setup at slow after the hold stages (placement parasitics, ns)
   :header-rows: 1

   * - Port
     - B17 as built
     - T1: muxes beside their pads, shortest delay cell
     - T2: and the buffers between mux and pad
     - T3: and the two report registers beside their pads
   * - ``rpt_data[6]``
     - -0.463
     - -0.454
     - +0.247
     - +0.248
   * - ``rpt_data[7]``
     - -0.570
     - -0.552
     - +0.503
     - +0.503
   * - other rpt_data
     - +0.056 to +0.166
     - +0.185 to +0.744
     - +0.185 to +0.744
     - +0.263 to +0.744
   * - ``rpt_valid``
     - -0.482
     - -0.065
     - -0.065
     - -0.082
   * - ``rpt_last``
     - -0.463
     - -0.056
     - -0.324
     - -0.462

T1 moved only the muxes: the chains then ended within 6 um of muxes 2 and 7, but a placement buffer
between mux 7 and its pad stayed in the middle of the die. T2 moved those buffers too. In all three
trials the hold steps put the shortest delay cell (``sg13g2_dlygate4sd1_1``, 0.12 ns at fast, 0.28 at
slow) on a miss that it covers; ``rpt_last``'s figure moved between T1 and T2 with its register's
placement. T3 put
``valid_q`` and ``last_q`` beside their pads as well: their hold at the pins then missed by 0.26 and
0.35 ns, and the full delay cells for that cost capture more than the wire had. Commit b25099e keeps T2.
What limits ``rpt_valid`` and ``rpt_last`` is a window: their registers launch at 3.1 ns in capture, the
pad takes 3.6 ns, and func hold at the pins at fast needs a little delay on the same path. The routed
layout and the ECO's setup and hold steps decide the final figures (B19 below).

B19: the release build of commit b25099e
----------------------------------------

``make NUM_CORES=14 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit b25099e with an empty build
folder, started at 10:11. The layout, GDS, views and flow timing were done at 11:38 (87 minutes at 14
threads), when the sign-off command (S10, runs/signoff.rst) and the own checks were started side by side
on the same build. Final stage: 80,906 cells, 1,350,260 um2 of cell area, hold cells 0.60% of it, 0
router markers, 0 antenna nets. The ECO added 381 cells (25 for slew and capacitance) and removed 130 of
42,173 decaps to make room for them.

Capture-mode output setup at slow came out positive at every report output: the ECO's capture setup step
read +0.332 ns at ``rpt_last`` and +0.619 ns at ``rpt_valid`` through their pad drivers, sign-off +0.269
and +0.605. Func and bist output hold at the pins did not: the ECO's func hold step read ``rpt_valid`` at
-0.186 ns and ``rpt_last`` at -0.123 ns (sign-off -0.178 and -0.104 at fast, -0.187 and -0.056 at
typical), and its setup guard held back the one 0.66 ns delay cell that each asked for, since each would
have taken capture setup below its 0.1 ns margin::

    rpt_valid: -0.186 ns, setup slack 0.619 ns at slow through pad_driver_rpt_valid26592/A with 0 earlier cells: 1 of 1 delay cells held back
    rpt_last: -0.123 ns, setup slack 0.332 ns at slow through pad_driver_rpt_last26591/A with 0 earlier cells: 1 of 1 delay cells held back

The two ports sit in a window. Their registers are core_clk leaves, launched 0.43 ns after the divider
flop that makes ``rpt_clk`` (1.063 against 0.629 ns at fast), but the forwarded clock then passes the
divider flop, its buffer, the test-mode mux, the pad driver and the pad's rising edge (1.494 ns, against
1.078 for the data's falling edge), and reaches the pin 0.18 ns after ``rpt_valid``'s data. Any cell that
delays the data costs about 2.3 times its fast delay at slow, which capture mode has to give. Release 1.2
had these registers below the divider on the report tree, so the data always followed the forwarded
clock's edge.

B20: the ECO's short-cell fill on B19's routed database
-------------------------------------------------------

The ECO's hold steps now fill the room that their setup guard leaves (the slack at slow through the
cells' pin, less 0.05 ns) with the mix of ``sg13g2_dlygate4sd1_1`` (0.12 ns at fast, 0.28 at slow) and
``sg13g2_buf_1`` (0.08 and 0.19 ns) that meets hold without margin at the least cost at slow. B20 is the
ECO and finish stages of that flow (commit 7bd7ea4's flow/backend.tcl) on a copy of B19's build folder,
route.odb and all before it unchanged, at 6 threads; sign-off run S11 judged its timing, electrical
limits and clocks::

    rpt_valid: short cells sg13g2_dlygate4sd1_1 sg13g2_buf_1 in 0.569 ns of setup room
    rpt_valid: -0.186 ns, 2 delay cells (sg13g2_buf_1, sg13g2_dlygate4sd1_1)
    rpt_last: -0.123 ns, setup slack 0.332 ns at slow through pad_driver_rpt_last26591/A with 0 earlier cells: 1 of 1 delay cells held back
    rpt_last: -0.123 ns, 0 delay cells ()

``rpt_last`` got nothing: one short cell covers 0.12 ns of the 0.123 ns that the ECO's session read, and
costs 0.28 ns of the 0.282 ns of room. A trial with the short cell's fast delay at 0.125 ns (what the
pre-route short cells in front of B19's pad drivers took) still found no room, and was stopped.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (func and bist)
     - B19 (S10)
     - B20 (S11)
   * - ``rpt_valid`` output hold, fast / typical / slow
     - -0.178 / -0.187 / -0.151 ns
     - -0.049 / +0.009 / +0.165 ns
   * - ``rpt_last`` output hold, fast / typical / slow
     - -0.104 / -0.056 / +0.108 ns
     - -0.102 / -0.054 / +0.110 ns
   * - capture output setup at slow, ``rpt_valid`` / ``rpt_last``
     - +0.605 / +0.269 ns
     - +0.280 / +0.267 ns

The two cells gave ``rpt_valid`` 0.13 ns of hold at fast for 0.33 ns of capture setup at slow, not the
0.20 ns that the estimates promised. Neither port is closed. What remains is the forwarded clock: it
passes the divider flop (0.275 ns at fast, driving 77 fF), a buffer, the test-mode mux and the pad driver
before the pad's rising edge, and any time taken out of that path counts for hold at the pins and costs
capture nothing, since capture times the outputs against the core_clk pin.

B21: the forwarded clock's source isolated, on B19's routed database
--------------------------------------------------------------------

The third attempt at the two output hold misses takes time out of the forwarded clock instead of adding
it to the data. The divider flop that makes ``rpt_clk`` drove its toggle feedback 250 um away and a hold
cell as well as the clock buffer (77 fF, 0.275 ns at fast in B19), and all of that delay reaches the
``rpt_clk`` pin, where it counts against output hold at the report pins, while capture mode, which times
the outputs against the core_clk pin, never sees it. The ECO's design step now puts the flop's other
loads behind an ``sg13g2_buf_2`` of their own beside it and gives the flop the stronger size
(``sg13g2_sdfrbpq_2``)::

    rpt_clk source u_core/u_clk_rst/rpt_div_q$_DFF_PN0_: 2 other loads behind a buffer, now sg13g2_sdfrbpq_2

B21 is the ECO and finish stages of that flow (flow/eco.tcl and flow/backend.tcl of the commit that
records this run) on a copy of B19's build folder, route.odb and all before it unchanged, at 8 threads:
80,903 cells, 1,350,209 um2, hold cells 0.60%, 0 router markers, 0 antenna nets; the ECO added 381
cells and removed 121 of 42,173 decaps for them. Its func hold session then read ``rpt_valid`` at
+0.015 ns (one short cell for the 0.1 ns margin) and ``rpt_last`` at +0.077 ns (its cell held back by the
setup guard). Sign-off run S12 judged its timing, electrical limits and clocks.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (func and bist)
     - B19 (S10)
     - B20 (S11)
     - B21 (S12)
   * - ``rpt_valid`` output hold at fast
     - -0.178 ns
     - -0.049 ns
     - +0.073 ns
   * - ``rpt_last`` output hold at fast
     - -0.104 ns
     - -0.102 ns
     - +0.055 ns
   * - capture output setup at slow, ``rpt_valid`` / ``rpt_last``
     - +0.605 / +0.269 ns
     - +0.280 / +0.267 ns
     - +0.374 / +0.274 ns
   * - worst hold, every mode and corner
     - -0.187 ns
     - -0.102 ns
     - +0.055 ns

B21 is an ECO on a copy of B19's build, not a build of one commit from an empty folder: the release run
of the commit that carries this ECO step has not been made.

B22: the release build of commit 9cb46d3
----------------------------------------

``make NUM_CORES=14 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit 9cb46d3 with an empty build
folder, started at 14:09. The layout, GDS, views and flow timing were done at 15:48 (99 minutes at 14
threads, with two short simulations beside it), when the make was stopped as its recipe started the
sign-off command. The clone was then moved on to commit dfb8d1f, which changes only the testbench, an own
check, the Makefile's lists of checks and the README. ``make gds views backend-timing`` on that tree
found every stage up to date (the stages are stamped by the content of their inputs), and the sign-off
run S13 and the own checks were started on B22 from there (runs/signoff.rst).

Final stage: 80,903 cells, 1,350,209 um2 of cell area, hold cells 0.60% of it, 0 router markers, 0
antenna nets. The ECO added 381 cells and removed 121 of 42,173 decaps for them. Its design step and
func hold step printed what they printed on B21::

    rpt_clk source u_core/u_clk_rst/rpt_div_q$_DFF_PN0_: 2 other loads behind a buffer, now sg13g2_sdfrbpq_2
    rpt_valid: 0.015 ns, 1 delay cells (sg13g2_dlygate4sd1_1)
    rpt_last: 0.077 ns, setup slack 0.332 ns at slow through pad_driver_rpt_last26591/A with 0 earlier cells: 1 of 1 delay cells held back

Cells, area and every sign-off timing figure equal B21's, the ECO of the same flow on a copy of B19's
routed database. final.def has sha256 3a7a9c44bb24eb5220eeb5aa76730d836486c065faa7c3e03a25c24e086d04b8.
B23, a second build (``make NUM_CORES=14 gds`` from a fresh clone of commit dfb8d1f with an empty build
folder, 17:44 to 18:58), gives the same final.def, and its final.gds equals B22's under strmcmp (the
files differ only in their time stamps). Its review picture and picture with fill are in commit 747670a
(runs/routed_review_b22.png and runs/routed_layout.png).

B24: the release build of commit 53a9f78
----------------------------------------

The receiver's combiner and bit timing changed (runs/receiver.rst, R2), so the layout was built again.
``make NUM_CORES=12 SIGNOFF_CORES=8 signoff`` ran from a fresh clone of commit 53a9f78 with an empty build
folder, from 21:26 to 23:05 (99 minutes at 12 threads, with receiver simulations, a CI run and a mutant
run beside it). The make was stopped as its recipe started the sign-off command, the clone was moved on
to commit 18feb94 (testbench, cases, model and documents only), and ``make gds views backend-timing``
found every stage up to date. The sign-off run S14 and the own checks then ran on B24
(runs/signoff.rst). An earlier build of commit 04a831e was stopped in detailed routing when review
finding G1 changed the bit timing again.

Final stage: 81,036 cells, 1,352,287 um2 of cell area, hold cells 0.48% of it, 0 router markers, 0
antenna nets. The ECO added 506 cells and removed 163 of 42,432 decaps for them. Its design step and
output hold step printed::

    rpt_clk source u_core/u_clk_rst/rpt_div_q$_DFF_PN0_: 2 other loads behind a buffer, now sg13g2_sdfrbpq_2
    rpt_last: 0.049 ns, setup slack 0.242 ns at slow through pad_driver_rpt_last26476/A with 0 earlier cells: 1 of 1 delay cells held back
    rpt_valid: 0.062 ns, setup slack 0.229 ns at slow through pad_driver_rpt_valid26477/A with 0 earlier cells: 1 of 1 delay cells held back

Decap after the ECO: 40,998 cells with 1,243.7 pF (west 873.5, centre channel 197.3, channels A, B and C
76.9, 42.9 and 53.2 pF). final.def has sha256
2beb32884e1c58b67ca99153efd75219be4b37c6064f7c46197349fd3c200671. No second build of this commit was
made.

B25: the ECO of commit 7701bad on B24's routed database
--------------------------------------------------------

Sign-off run S14 on B24 failed on output hold at ``rpt_last`` (-0.003 ns at fast) and on clock slew at
three registers of track table B's BIST tree (169.7 ps at typical). Both were answered in the ECO stage
(commits 882b3cd and 7701bad), which changes only flow/eco.tcl. B24's build folder was copied without its
sign-off and check folders, a fresh clone of commit 7701bad was pointed at the copy, and ``make
NUM_CORES=6 gds views backend-timing`` ran the ECO stage and the stages after it, from 23:26 to 00:15;
every earlier stage was found up to date. B25 is therefore not a build from an empty folder. Since commit
7701bad's stages up to routing have the same inputs as 53a9f78's, a build of it from an empty folder at
12 threads should give B24's routed database, but that was not run.

The ECO's design step put the far registers of three clock leaf nets behind a buffer each, and its func
hold step gave ``rpt_last`` a short cell::

    clock leaf clknet_3_4__leaf_u_core\/u_trk_tile_b\/bist_clk: 3 registers over 200 um from its driver behind a buffer at (1642, 958)
    clock leaf clknet_3_1__leaf_u_core\/g_buf_tile\[7\].u_buf_tile\/bist_clk: 2 registers over 200 um from its driver behind a buffer at (1824, 1332)
    clock leaf clknet_3_3__leaf_u_core\/g_buf_tile\[7\].u_buf_tile\/bist_clk: 2 registers over 200 um from its driver behind a buffer at (1854, 1353)
    rpt_last: 0.049 ns of hold, setup slack 0.242 ns at slow through pad_driver_rpt_last26476/A: sg13g2_buf_1

Final stage: 81,043 cells, 1,352,363 um2 of cell area, 0 router markers, 0 antenna nets. The ECO had 508
cells and removed 174 of 42,432 decaps for them; 40,946 decaps with 1,242.2 pF remain. final.def has
sha256 0f6b2cf36fda2fcd2a8614a613f00e2bfefd2364b0c8814c9e5247357d7ec933. Sign-off run S15 checks B25.
The review picture is runs/routed_review_b25.png and the picture with fill runs/routed_layout.png.
