Runs
====

One row a run, newest last. WNS and TNS are setup figures at the slow corner with 5% derate and 0.25 ns
uncertainty, in ns, from the flow's own reports (not the sign-off command). Hold is the worst hold slack.
Placement figures use ideal clocks; clock-tree and route figures are from the two-corner flow session.
Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1, S2 (first_synthesis.rst)
     - 3290a89 working tree
     - synthesis, 8 and 4 datapaths
     -
     -
     -
     -
     -
     - 1,025,612 / 983,157
   * - P1 (placement.rst)
     - between 3290a89 and a41c46b
     - detailed placement
     - +0.44 func; -1.94 shift; -3.77 capture
     - 0 / -15.9 / -2,602
     - -0.31 (before the tree)
     - 0
     - not run
     - 1,190,691
   * - B1 (backend.rst)
     - P1's database, unstitched
     - detailed route
     - -1.40 (tap_tdo)
     - -14.5
     - -5.56 fast (ports)
     - 0
     - 0 router markers
     - 1,305,815 at global route
   * - B2e (backend.rst)
     - stitched database before cafabc1
     - detailed route and fill
     - -1.27 routed (tap_tdo); capture -0.73
     - -1.27
     - -0.13 func fast; -1.93 shift (scan inputs)
     - 0
     - 0 router markers; 3 antenna nets
     - 1,315,770
   * - P2 (placement.rst)
     - 56120fc
     - stitched and detailed placement
     - 0.00 func (latch borrowing); flops +1.02; capture -0.08
     - 0 / -0.10 capture
     - -0.33 (before the tree)
     - not run
     - not run
     - 1,034,677 synthesized
   * - B3 (backend.rst)
     - ce338b7
     - detailed route, fill, GDS with seal ring and metal fill
     - func and bist 0 routed; capture -1.279
     - capture -47.0
     - -0.054 func fast; -0.068 shift and capture fast
     - 0
     - 0 router markers; 1 antenna net
     - 1,337,483
   * - B4 (backend.rst)
     - 85b160c
     - detailed route, Activ, GatPoly and metal fill, GDS with seal ring
     - flow: func and bist met, capture -0.228; sign-off S1: -0.388 func, bist and capture slow
     - flow: capture -0.390; S1: func -5.5
     - flow: -0.077 fast; S1: -0.080 fast, -0.060 typical
     - 0
     - 0 router markers, 0 antenna nets; S1 drc and lvs pass
     - 1,322,384
   * - E1 (backend.rst, signoff.rst)
     - b3c543b, trial on B4's route
     - ECO: repair, incremental route; not yet feeding finish
     - flow: capture -0.078, func met
     - flow: capture -0.312
     - flow: +0.025 (met)
     - 0
     - 0 router markers, 0 antenna nets
     - B4 + 35 cells
   * - E2 (backend.rst)
     - 49b018c, trial on B4's route
     - ECO with sign-off extraction; not yet feeding finish
     - func, bist, shift met; capture -0.105
     - capture -0.334
     - +0.023 fast (met)
     - 0
     - 0 router markers, 0 antenna nets
     - B4 + 34 cells and the routing diodes
   * - B5 (backend.rst)
     - 7177171 to 7428306
     - finish after the ECO (S2, S3 partial sign-off); 70 clock nets opened by the ECO's route
     - sign-off S3: func, bist, shift met; capture -0.075
     - capture -0.088
     - +0.003 fast (S3)
     - 0
     - 0 router markers, 0 antenna nets
     - 1,319,056 final
   * - E3 (backend.rst)
     - 2381551, trial on B5's ECO database
     - ECO routing with the tree's double-width nets routed afresh
     -
     -
     -
     - 0
     - 0 router markers, 0 antenna nets; 0 partly extracted nets (70 before)
     - B5
   * - B6, release 1.0 (backend.rst, signoff.rst S4)
     - b79957a, from an empty build folder
     - GDS, views, whole sign-off and own checks
     - sign-off S4: met in every mode and corner (0 at borrowing lockup latches)
     - 0
     - +0.045 fast (S4), flow within 1 ps
     - 0
     - 0 router markers, 0 antenna nets; S4 drc, lvs, antenna pass
     - 1,324,224 final
   * - E4 (signoff.rst)
     - d5da791, trial on B6's routed database
     - ECO and finish with the SRAM slew margin; sign-off timing, electrical and clocks
     - met in every mode and corner
     - 0
     - +0.051 fast
     - 0
     - 0 router markers, 0 antenna nets; no slew miss
     - 1,324,390 final
   * - B7, release 1.1 (backend.rst, signoff.rst S5)
     - f5cef3e, from an empty build folder
     - GDS, views, whole sign-off and own checks
     - sign-off S5: met in every mode and corner (0 at borrowing lockup latches)
     - 0
     - +0.051 fast (S5), flow within 1 ps
     - 0
     - 0 router markers, 0 antenna nets; S5 drc, lvs, antenna pass; strict antenna deck 0 markers
     - 1,324,390 final
   * - B8, release 1.2 candidate (backend.rst, signoff.rst S6)
     - 1082f98, from an empty build folder
     - GDS and views; the views' read-back stopped the build (open spare outputs)
     - global route 0.000 (1.012 into core_clk registers); sign-off S6: setup met, capture hold -0.015 fast
     - 0
     - -0.015 fast (S6, capture)
     - 0
     - 0 router markers, 0 antenna nets; S6 drc, lvs and antenna pass
     - 1,354,604 final
   * - B9, the same commit again (backend.rst)
     - 1082f98, from an empty build folder
     - finish stage
     - final.def identical to B8's
     - 0
     - the same as B8
     - 0
     - the same as B8
     - 1,354,604 final
   * - B10, B9 with the ECO's 0.1 ns hold margin (signoff.rst)
     - 83642cc scripts on B9's routed database
     - GDS and views; sign-off timing, electrical and clocks
     - met in every mode and corner (0 at borrowing lockup latches)
     - 0
     - +0.070 fast
     - 0
     - 0 router markers, 0 antenna nets
     - 1,357,206 final
   * - B11, the clock tree stage's leaf groups and clock gates (backend.rst)
     - the release 1.2 commit's flow/cts.tcl on B9's placement
     - global route
     - 0.000 (0.391 into core_clk registers); core_clk skew estimate 0.457 ns at slow
     - 0
     - before the ECO
     - 0
     - not routed
     - 1,346,882 at global route
   * - B12, release run of release 1.2 (signoff.rst S7)
     - 157a9b3, from an empty build folder
     - GDS, views and sign-off
     - sign-off S7: capture output setup -0.542 ns at rpt_valid (two hold delay cells, the second from the ECO); every other mode and corner met
     - 0
     - +0.092 (S7)
     - 0
     - S7 drc, lvs and antenna pass
     - 1,351,300 (sign-off figure)
   * - B13, the same commit again
     - 157a9b3, from an empty build folder
     - finish stage
     - final.def identical to B12's
     - 0
     - the same as B12
     - 0
     - the same as B12
     - the same as B12
   * - B14, the ECO's setup guard for hold cells on B12's routed database (backend.rst)
     - a7606c6 on a copy of B12's build
     - ECO and finish
     - sign-off S8: met in every mode and corner; capture output setup +0.069 ns at rpt_valid
     - 0
     - +0.090 (S8)
     - 0
     - 0 router markers, 0 antenna nets (finish stage); S8 ran no drc
     - 1,351,296 final
   * - B15, release run of release 1.2 (signoff.rst S9)
     - 273ae48, from an empty build folder
     - GDS, views and sign-off
     - sign-off S9: met in every mode and corner; capture output setup +0.069 ns at rpt_valid
     - 0
     - +0.090 (S9)
     - 0
     - S9 drc, lvs and antenna pass
     - 1,351,296 final
   * - B16, the release commit again
     - 273ae48, from an empty build folder
     - finish stage
     - final.def identical to B15's (and to B14's)
     - 0
     - the same as B15
     - 0
     - the same as B15
     - the same as B15

   * - B17, first build of commit 439f383 (backend.rst)
     - 439f383, from an empty build folder
     - clock tree stage, stopped by a script error; the tree and hold stages then run on as trials T1 to T3
     - T2 after the hold stages: capture output setup -0.065 ns at rpt_valid (placement parasitics)
     -
     - +0.030 (fast, hold stages)
     -
     -
     -
   * - B18, commit 6988b62 (backend.rst)
     - 6988b62, from an empty build folder
     - detailed routing, stopped once the trials had shown the capture-mode fix
     -
     -
     -
     -
     -
     -
   * - B19, release build of commit b25099e (backend.rst; signoff.rst S10)
     - b25099e, from an empty build folder, 14 threads
     - GDS, views and sign-off
     - sign-off S10: setup met in every mode and corner; output hold at rpt_valid and rpt_last fails
     - 0
     - -0.187 (S10, rpt_valid at typical)
     - 0
     - S10 drc, lvs and antenna pass; 0 router markers
     - 1,350,260 final
   * - B20, the ECO's short-cell fill on B19's routed database (backend.rst; signoff.rst S11)
     - 7bd7ea4's flow on a copy of B19's build
     - ECO and finish
     - sign-off S11: setup met; output hold -0.102 (rpt_last) and -0.049 ns (rpt_valid) at fast
     - 0
     - -0.102 (S11)
     -
     - S11 ran no drc
     -
   * - B21, the forwarded clock's source isolated, on B19's routed database (backend.rst; signoff.rst S12)
     - this record's commit's flow on a copy of B19's build
     - ECO and finish
     - sign-off S12: met in every mode and corner
     - 0
     - +0.055 (S12)
     - 0
     - 0 router markers, 0 antenna nets; S12 ran no drc
     - 1,350,209 final
   * - B22, release build of commit 9cb46d3 (backend.rst; signoff.rst S13)
     - 9cb46d3, from an empty build folder, 14 threads; signed off at dfb8d1f (no layout input changed)
     - GDS, views and sign-off
     - sign-off S13: setup and hold met in every mode and corner
     - 0
     - +0.055 (S13, rpt_last at fast)
     - 0
     - S13 drc, lvs and antenna pass; 0 router markers
     - 1,350,209 final
   * - B23, second build of release 1.3 (backend.rst)
     - dfb8d1f, from an empty build folder, 14 threads
     - GDS
     - final.def equal to B22's
     -
     -
     -
     -
     - 1,350,209 final
   * - B24, build of the receiver mends (backend.rst; signoff.rst S14)
     - 53a9f78, from an empty build folder, 12 threads; signed off at 18feb94 (no layout input changed)
     - GDS, views and sign-off
     - sign-off S14: setup met; output hold -0.003 at rpt_last (fast); clock slew 169.7 ps
     - 0
     - -0.003 (S14)
     - 0
     - S14 drc, lvs and antenna pass; 0 router markers
     - 1,352,287 final
   * - B25, ECO of 7701bad on a copy of B24's build (backend.rst; signoff.rst S15)
     - 7701bad, ECO stage and later on B24's routed database, 6 threads
     - GDS, views and sign-off
     - sign-off S15: setup and hold met in every mode and corner; own core_clk skew 0.624 at slow
     - 0
     - +0.011 (S15, rpt_valid at fast)
     - 0
     - S15 drc (0), lvs and antenna pass; 0 router markers
     - 1,352,363 final
   * - B26, ECO of a1814c0 on a copy of B24's build (backend.rst)
     - a1814c0, ECO stage and later on B24's routed database
     - GDS; probe only, no sign-off
     - own clock-tree script: core_clk skew 0.450 at slow
     -
     -
     -
     -
     -
   * - B27, build of the receiver changes (backend.rst; signoff.rst S16 and S17)
     - 9176ed1, from an empty build folder, 12 threads; signed off at f6aed67 and c24f91f (no layout input changed)
     - GDS, views and sign-off
     - sign-off S16: setup met in every mode and corner (worst register 0.121 in capture)
     - 0
     - +0.007 (S16, capture at fast)
     - 0
     - S16 drc (0), lvs and antenna pass; 0 router markers
     - 1,358,895 final
   * - B28, build of the combiner change (backend.rst; signoff.rst S18 and S19)
     - b86299e from an empty build folder, then 3425a33 from the clock-tree stage on in the same folder, 12 threads; signed off at ea7bf7f (no layout input changed)
     - GDS, views and sign-off
     - sign-off S19: setup met in every mode and corner (worst register 0.091 in capture)
     - 0
     - +0.023 (S19, output rpt_last in func at fast; registers +0.062)
     - 0
     - S19 drc, lvs and antenna pass; 0 router markers
     - 1,359,174 final
   * - B29, build of the core ring spacing (backend.rst; signoff.rst S20)
     - 3fda2a2 from an empty build folder, 12 threads
     - GDS, views and sign-off
     - sign-off S20: setup met in every mode and corner (worst register 0.092 in capture); own clock-tree check fails (core_clk skew 0.761 ns at slow)
     - 0
     - +0.038 (S20, a register's scan data pin in every mode at fast; output rpt_last +0.116)
     - 0
     - S20 drc, lvs and antenna pass; 0 router markers
     - 1,361,562 final
   * - B30, ECO trial on a copy of B29's build: delay buffers in front of early clock gates (backend.rst; runs/b31_eco_clock_trial.diff holds its step too)
     - f62cf8a with flow/eco.tcl changed, from the ECO's design step on, 6 threads
     - final database; own clock-tree script only
     - not measured
     -
     -
     -
     - 0 router markers
     - not read
   * - B31, ECO trial on a copy of B29's build: B30's step and far gate loads behind a buffer (backend.rst; runs/b31_eco_clock_trial.diff)
     - f62cf8a with flow/eco.tcl changed, from the ECO's design step on, 10 threads
     - final database, views and flow timing; own clock-tree script (core_clk skew 0.487 ns at slow)
     - flow: -0.199 (capture)
     - -0.322 (capture)
     - -0.269 (func at slow; -0.186 at fast)
     -
     - 0 router markers
     - 1,358,358 final
   * - B32, ECO clock step trial on a copy of B29's build (backend.rst)
     - ce921dc, the ECO's clock step and its routing step on B29's routed database, 3 threads
     - routed clock step; own clock-tree script only (core_clk skew 0.773 ns at slow)
     - not measured
     -
     -
     -
     - 0 router markers
     - not read
   * - B33, build of the clock tree change (backend.rst; signoff.rst S21)
     - ce921dc from an empty build folder, then 8d9ded5 from the ECO on in the same folder, 8 threads
     - GDS, views and sign-off
     - sign-off S21: setup met in every mode and corner (worst register 0.135 in capture); own checks all pass (core_clk skew 0.404 ns at slow)
     - 0
     - +0.062 (S21, a register in capture at fast; output rpt_data[7] +0.098)
     - 0
     - S21 drc, lvs and antenna pass; 0 router markers
     - 1,356,540 final
   * - B34, second build of 8d9ded5 (backend.rst)
     - 8d9ded5 from an empty build folder, 8 threads
     - finish stage (final.def equal to B33's)
     - as B33
     -
     -
     - 0
     - not run
     - 1,356,540 final
