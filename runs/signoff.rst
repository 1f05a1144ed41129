Sign-off run S1 on layout B4
============================

``make signoff`` ran on layout B4 (back end at commit 85b160c; the bench, fill and sign-off target were the
working tree's, committed afterwards in 2160102) with
``signoff run signoff/scorodite_rsu.toml -j 8 --record``: every check, all four modes at the slow,
typical and fast corners, power and IR on the ``+test=bist`` window. It took 97 minutes. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 25 passed; failed: routing, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The figures went to runs/signoff.csv. Every miss is now a row in signoff/pending.

Passed
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, parasitics, corners
     - pass; 63,472 cells without buffers and ties against the ceiling of 96,000
   * - bench, gatesim
     - 12 runs pass on the RTL; all 12 pass on the synthesized and the final netlist from three random
       starts and from all ones
   * - coverage
     - lines 99.18% (1,811 of 1,826), branches 98.08% (1,072 of 1,093)
   * - mutants
     - all modules 26 of 30 (bar 85%), control logic 18 of 20 (bar 70%)
   * - equiv, rtl
     - 10,032 registers of the final netlist proved equal to the synthesized netlist, and 9,493 to the RTL,
       with scan_en and test_mode at 0
   * - crossings
     - 14 of 14: no unlisted crossing in func, capture or bist
   * - constrained, exceptions, sdc
     - every endpoint constrained in every mode, 28 exceptions each with a reason, limits held
   * - antenna
     - 0 nets
   * - drc
     - the kit's deck (863 rules) and the density deck: no marker outside the black-boxed macro and pad
       cells (826 markers where a bond pad meets its I/O cell are inside those and not counted)
   * - lvs
     - 189,022 instances, 77,146 nets and 46 ports compared, no open, short or port fault
   * - power
     - 132.7 mW at the typical corner over the parallel-BIST window (942,497 to 963,812 ns)
   * - ir
     - VDD 0.824%, VSS 0.849% against 1.6% (10.2 mV worst), fed from the five pads of each rail
   * - goals
     - 12.001 core cycles a set, 0 sets dropped

Failed
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, func, bist and capture, slow
     - -0.388 ns, 23 endpoints, TNS -5.5 ns (func)
     - ``u_report_tx`` ``byte_q[1]`` drives all 64 record-store entries. The flow's own routed timing
       (platform extraction at nominal RC) showed it met; the sign-off command's slow corner uses max RC.
   * - hold, every mode, fast and typical
     - -0.080 ns fast, -0.060 ns typical
     - lane-locator stamp, id and phase registers into the track tables' ``A_DIN``; tap_ctrl
       ``dr_q[105]`` in the test modes
   * - output hold, func and bist, fast
     - -0.039 ns
     - rpt_valid
   * - electrical slew
     - 37 pins at slow, worst 2.87 ns against 2.507
     - tap_ctrl ``_1819_`` and the track tables' ``A_DIN`` (up to 0.81 ns against 0.60)
   * - electrical capacitance
     - 11 pins at slow, worst 423 fF against 300
     - loop_engine ``loop_prompt_q[21]``, tap_ctrl ``place19508``
   * - clock port skew
     - adc_clk 0.702 ns against 0.6 (func, bist); core_clk 0.642 ns against 0.5 (capture)
     - the ADC's falling-edge capture flops on the inverted adc_clk branch arrive 0.7 ns after the
       rising-edge ones
   * - clock slew, typical
     - 336 ps against 150 on 7 pins
     - the register leaf in buffer tile 7 that also carries its SRAM's clock pin
   * - routing top_layer
     - 42 port nets on TopMetal2
     - the chip's signal ports, whose pins lie on their bond pads in TopMetal2; no wire of these nets is
       above Metal5 (the DEF's adc_clk, for one, has no routing, only the port pin at 105, 2168 um). Listed
       as a fault of the check ('tool:'), with the own check of signal wires on the routed layout
       (``make check-final-layout``) standing in

Next
----

The ECO stage (commit b3c543b) was tried on the B4 route in a folder of its own: it closed every hold
miss and every slew miss seen by the flow's timing, left capture setup at -0.078 ns, and routed with no
marker. It does not yet feed the finish stage, and the sign-off command has not been run on its
result. The setup miss needs the sign-off command's max-RC corner in the flow's own repair, and the
report store's select register split. The port skew needs the inverted adc_clk branch balanced with the
main one, and the clock slew a buffer for each SRAM clock pin.

S2: timing, electrical and clocks on B5 with its first ECO route
----------------------------------------------------------------

``signoff run --only timing,electrical,clocks`` (which also runs corners, parasitics, constrained,
exceptions and sdc) on the final database of B5, finished from the ECO database of commit 7428306 (the
ECO's routing and the finish stage run by hand with the committed scripts, the earlier steps by make).
SIGNOFF FAIL. The run is not a sign-off figure for the timing, because sign-off's own extraction left
185 of 76,957 loaded nets partly without parasitics at every corner: clock nets with the tree's
double-width rule (``clock_trunk_net_1`` to 3, ``clknet_leaf_1_u_core/clk_core`` and 180 more). The
same extraction of B5's route stage result left only the 42 port nets (pad to bond pad) unannotated, so
the ECO's detailed route opened them. What it showed, with that caveat:

.. list-table::
   :header-rows: 1

   * - Check
     - S1 on B4
     - S2 on B5
   * - setup, slow
     - -0.388 ns in func, bist and capture
     - met in func, bist and shift; capture -0.033 ns (``tap_tms`` to ``tdo_q``, 3 endpoints)
   * - hold, fast and typical
     - -0.080 fast, -0.060 typical
     - -0.018 ns fast (``march_buf addr_q[6]`` to buffer 4's ``A_ADDR[6]``, 2 endpoints); met at typical
   * - output hold
     - rpt_valid -0.039 ns
     - met
   * - electrical slew
     - 37 pins
     - 1 pin, track table A ``A_DIN[7]`` 0.619 ns against 0.595
   * - electrical capacitance
     - 11 pins
     - none
   * - clock port skew
     - adc_clk 0.702 ns (func, bist), core_clk 0.642 ns (capture)
     - adc_clk met; core_clk 0.662 ns against 0.5 in capture (``fall_data_q[2]`` at 2.738 ns, mean 2.076)
   * - clock slew, typical
     - 336 ps on 7 pins
     - 200.8 ps on 4 pins (track table A read registers)

The own clock-tree script on the same database, with the flow's extraction (which shows the same 185
partly annotated clock nets, so its parasitics line fails): core_clk insertion 2.315 ns and skew
0.486 ns at slow, 0.348 ns typical, 0.273 ns fast, against 0.705 ns at slow on B4; the falling-edge
ADC capture flops arrive 1.871 to 1.972 ns at slow, against 2.132 to 2.219 ns on B4.

S3: the same checks after the ECO's routing without the double-width rule
-------------------------------------------------------------------------

The ECO's routing step now takes the non-default rule off every net before it routes (commit after
7428306), and the ECO route and the finish stage were run again by hand from the same ECO database.
Sign-off's extraction then left 70 clock nets partly without parasitics instead of 185, so the cause is
narrowed but not removed, and the figures below still rest on partial clock nets. SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - S3 on B5
   * - setup, slow
     - met in func, bist and shift; capture -0.075 ns (``adc_data[14]`` into ``fall_data_q[14]``, 2 endpoints)
   * - hold
     - met in every mode and corner (+0.003 ns fast, +0.080 typical)
   * - output hold
     - met
   * - electrical slew and capacitance
     - none over
   * - clock port skew
     - met in every mode (worst 0.406 ns)
   * - clock slew, typical
     - 200.9 ps on 4 pins (track table A read registers)
   * - parasitics
     - 70 clock nets partly extracted at each corner

Against the flow's own figures before the ECO's routing (hold +0.050 ns at fast in every mode, setup met
with 0.1 ns of margin) sign-off's hold is 47 ps lower and capture setup 0.175 ns lower, more than the
25 ps that the flow should agree within; the comparison cannot be judged until the clock nets are whole.
The own clock-tree script on this database: core_clk skew 0.623 ns at slow (0.465 typical, 0.377 fast),
insertion 2.543 ns, with the same 70 nets partly annotated.

Next: keep the ECO's detailed route off the clock nets (the tree's nets held as special wires in a
scratch DEF, or the ECO routed before the double-width rule is applied), then a whole ``make signoff``.

S4: the release run (release 1.0, layout B6)
--------------------------------------------

``make NUM_CORES=8 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit b79957a with an empty build
folder: the layout, the hand-off views, ``signoff run signoff/scorodite_rsu.toml -j 8 --record``, then
every own check. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 24 passed; failed: parasitics, slack, clocks, electrical;
    open: routing; not applicable: frozen, rebuilt, levels, faults, record

Parasitics, slack and clocks failed only on rows of signoff/pending under which nothing failed any more,
which the command asks to remove. Every item under them passed. The one real miss is the slew of one SRAM
data pin, and routing is open on the 'tool:' row. All 18 own checks passed. The figures went to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - S3 on B5
     - S4 on B6
   * - parasitics
     - 70 clock nets partly extracted
     - 0 of 77,202 loaded nets at every corner
   * - setup, every mode and corner
     - capture -0.075 ns
     - met; worst 0 ns at the scan lockup latches, which borrow
   * - hold
     - +0.003 ns fast
     - +0.045 ns fast (shift, capture), +0.123 typical, +0.250 slow
   * - electrical
     - none over
     - slew 0.6004 ns against 0.5952 at buffer tile 4's ``A_DIN[5]`` (slow, every mode); capacitance and fanout clean
   * - clock slew, typical
     - 200.9 ps
     - 109.9 ps
   * - port skew
     - 0.406 ns
     - 0.403 ns (adc_clk, slow) against 0.6
   * - routing
     - not run
     - 0 opens, shorts and rule violations; top_layer counts the 42 bond-pad ports ('tool:' row)
   * - drc, lvs, antenna
     - not run
     - pass (863 deck rules, 189,312 instances compared), 0 antenna nets
   * - power and IR drop
     - not run
     - 132.4 mW on the BIST window; VSS 0.818%, VDD 0.805% against 1.6%
   * - bench, gatesim, equiv, rtl, crossings
     - not run
     - pass; 12 bench runs on the synthesized and final netlists from four starts each
   * - coverage, mutants
     - not run
     - lines 99.51%, branches 98.35%; 28 of 30 and 20 of 20

Own checks on the same build: core_clk insertion 2.879 ns and skew 0.574 ns at slow (0.455 typical, 0.383
fast), every routed clock net annotated; hold buffers 0.99% of the cell area in func and bist, 0.17% in
shift, 0.06% in capture; scan flush through all eight chains and the scan cycle table's replay, BIST
on clean models and with a stuck bit in each macro, views read back, latency, four-state reset and the
bad case of each check failing as it should.

The flow's own routed timing (one mode and one corner a session, from the finish stage's extraction)
against sign-off's, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, flow / sign-off
     - Hold fast, flow / sign-off
     - Hold typical, flow / sign-off
     - Hold slow, flow / sign-off
   * - func, bist
     - 0.000 / 0.000
     - 0.051 / 0.051
     - 0.123 / 0.123
     - 0.250 / 0.250
   * - shift
     - 0.000 / 0.000
     - 0.045 / 0.045
     - 0.123 / 0.123
     - 0.250 / 0.250
   * - capture
     - 0.000 / 0.000
     - 0.045 / 0.045
     - 0.123 / 0.123
     - 0.250 / 0.250

They agree within 1 ps in every mode and corner. The setup figures are the lockup latches' borrowing
on both sides; below them the flow reports ``fall_data_q[14]`` at +0.15 ns in capture.

The slew miss: the ECO's design step found the pin just under its limit and left it, and the ECO's routing
of its neighbours added 5 ps. The design step now buffers every SRAM input above 0.9 of its limit
(commits 8eb0d6a and d5da791). That change came after the release and has not been through a whole run.

Trial E4: the SRAM slew margin on B6
------------------------------------

The ECO stages and the finish stage with the design step's SRAM margin (commits 8eb0d6a and d5da791) were
run by ``make finish`` on a copy of B6's build folder, which reused every stage up to detailed routing,
then ``signoff run --only timing,electrical,clocks``. The design step found 9 SRAM inputs above 0.9 of
their limit and buffered them. The ECO's routing ended with 0 markers and 0 antenna nets (79,292 cells,
1,324,390 um2). Sign-off: parasitics, slack, clocks, corners, constrained, exceptions and sdc pass;
electrical passes every item, with no slew miss at any corner (``A_DIN[5]`` was 0.6004 ns in S4), and
failed only on the pending row that no longer had a miss under it, which is now removed. Hold +0.051 ns
at fast, clock slew 109.8 ps, port skew 0.403 ns. DRC, LVS, IR drop, the benches and the own checks were
not run on this layout.

S5: the release run of release 1.1 (layout B7)
----------------------------------------------

``make NUM_CORES=8 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit f5cef3e with an empty build
folder (176 minutes: 86 for the layout and views, 57 for the sign-off command, 33 for the own checks).
The verdict::

    SIGNOFF OPEN scorodite_rsu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

The one item open is routing's top_layer, on its 'tool:' row in signoff/pending (the 42 bond-pad ports
counted above Metal5; unchanged with signoff 1.6d). Every other check passed, with no pending row left
unused, and all 18 own checks passed. The figures went to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - S4 on B6
     - S5 on B7
   * - parasitics
     - 0 of 77,202 loaded nets partly extracted
     - 0 of 77,212 at every corner
   * - setup, every mode and corner
     - met; 0 ns at the borrowing lockup latches
     - met; 0 ns at the borrowing lockup latches
   * - hold
     - +0.045 ns fast, +0.123 typical, +0.250 slow
     - +0.051 ns fast (shift), +0.124 typical, +0.250 slow
   * - electrical
     - slew 0.6004 ns against 0.5952 at buffer tile 4's ``A_DIN[5]``
     - 0 pins over at every corner in every mode; worst at fast 0.2305 ns against 0.38 (tile 4 ``A_DIN[18]``)
   * - clock slew, typical
     - 109.9 ps
     - 109.8 ps against 150
   * - port skew
     - 0.403 ns (adc_clk, slow)
     - 0.403 ns (adc_clk, slow) against 0.6; core_clk 0.332 ns in capture against 0.5
   * - routing
     - top_layer 'tool:' row
     - 0 opens, shorts and rule violations; top_layer 'tool:' row
   * - drc, lvs, antenna
     - pass
     - pass (863 deck rules and density; 189,313 instances, 77,258 nets and 46 ports compared), 0 antenna nets
   * - power and IR drop
     - 132.4 mW; 0.818% and 0.805%
     - 132.4 mW on the BIST window; VSS 0.818%, VDD 0.805% against 1.6%
   * - bench, gatesim, equiv, rtl, crossings
     - pass
     - pass; 12 bench runs on the synthesized and final netlists from four starts each
   * - coverage, mutants
     - 99.51%, 98.35%; 28 of 30, 20 of 20
     - lines 99.51%, branches 98.35%; 28 of 30 (survivors 1 and 30) and 20 of 20

Own checks on the same build: core_clk insertion 2.874 ns and skew 0.576 ns at slow (0.456 typical, 0.384
fast), every routed clock net annotated; hold buffers 0.99% of the cell area in func and bist, 0.17% in
shift, 0.06% in capture; latency 21 of 24 core cycles, identical in all eight elements; scan flush
through all eight chains and the scan cycle table's replay; BIST on clean models and with a stuck bit in
each of the ten macros; views read back; four-state reset; and the bad case of each check failing as it
should.

The flow's routed timing (one mode and one corner a session) against sign-off's, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, flow / sign-off
     - Hold fast, flow / sign-off
     - Hold typical, flow / sign-off
     - Hold slow, flow / sign-off
   * - func, bist
     - 0.000 / 0.000
     - 0.052 / 0.052
     - 0.124 / 0.124
     - 0.250 / 0.2505
   * - shift
     - 0.000 / 0.000
     - 0.051 / 0.051
     - 0.124 / 0.124
     - 0.250 / 0.250
   * - capture
     - 0.000 / 0.000
     - 0.051 / 0.051
     - 0.124 / 0.124
     - 0.250 / 0.2505

They agree within 1 ps in every mode and corner.

Not in S5: the strict antenna check (``make antenna-strict``) was added after the run (commit 3796c33)
and run on S5's GDS: first by hand with that commit's Makefile (0 markers in 31 rules, 25 minutes), then as
``make antenna-strict test-antenna-strict-bad`` in S5's own build folder at commit 9b23139, which rebuilt
nothing else (0 markers in 31 rules, 32 minutes; the bad case 242 ratio markers). Last, ``make own-checks`` at commit
a99f1b4 in the same build folder ran the whole list of 20 own checks, the two new ones included, and
each passed (60 minutes at 8 threads). The layout and the sign-off command were not run again. The kit's own antenna deck, which sign-off's drc runs, passes a net
on any diode that a higher metal joins; the strict deck counts only a diode on the net itself.

The strict check and its bad case were later removed, because they judged with a modified copy of the
kit's deck what sign-off's drc and antenna checks judge, and the project writes no check over one that the
sign-off command makes.

S6: sign-off of the release 1.2 candidate (layout B8)
-----------------------------------------------------

``make NUM_CORES=8 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit 1082f98 with an empty build
folder built layout B8 and then stopped in the views' read-back (runs/backend.rst, B8), so the sign-off
command did not start from the target. It was run by hand in the same build folder,
``signoff run signoff/scorodite_rsu.toml -j 8 --out build/signoff/b8``, without ``--record``, and the own
checks were not run on B8. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 26 passed; failed: slack, clocks, record; open: routing;
    not applicable: frozen, rebuilt, levels, faults

Two misses of the layout and the 'tool:' row came out. The record check compares the figures with
runs/signoff.csv, which holds release 1.1's run: cell area (1,354,604 against 1,324,390 um2), wire length
and excepted endpoints moved by more than its tolerance, as the new cells make them do. Only a release run
with ``--record`` writes new figures there.

.. list-table::
   :header-rows: 1

   * - Check
     - S6 on B8
   * - slack
     - 77 of 78: ``hold/capture/fast_1p32V_m40C: -0.014822 ns``, adc_data[0] to adc_capture's
       rise_data_q[0]; setup met in every mode and corner
   * - clocks
     - 34 of 38: ``slew/*/typ_1p20V_25C: 256.24 ps (at most 150)`` at four of track table B's fail counters
   * - routing
     - top_layer 'tool:' row as in S5; 0 opens, shorts and rule violations
   * - equiv, rtl, structure, bench, gatesim, crossings
     - pass, with the 168 spare flops in the chains and the revision cells in the netlist
   * - lvs, antenna
     - pass, decaps, spares and revision cells included
   * - electrical, parasitics, corners, sdc, constrained, exceptions, macros, grid, placement, size
     - pass
   * - power and IR drop
     - 134.4 mW on the BIST window; VDD 0.80%, VSS 0.91% against 1.6%
   * - drc
     - pass (81 minutes on a loaded host)
   * - coverage, mutants
     - pass; mutant survivors 1 and 30, the same two as in S5

The hold miss came from the ECO's routing step. The ECO's capture hold step had left the endpoint at
+0.050 ns, with the capture clock at the flop at 1.044 ns. After the routing step, which routes every net
of the clock tree afresh, the same clock arrived at 1.109 ns: the leaf buffer clkbuf_4_0_0 of the adc_clk
tree went from 60 to 123 ps. The ECO's hold margin is now 0.1 ns (commit 1151c7d).

The clock slew miss comes from placement. Four BIST fail counters of track table B lie about 400 um
north of the rest of their tile, near the TAP that reads them, and the tree builder put them on a leaf
whose buffer stands by the table: a 450 um leaf wire. The clock-tree stage's step that moves a buffer
towards its loads stops halfway between the buffer's driver and the loads. A trial on B8's placement
split such leaves by giving the far loads a buffer of their own, but the split also reached the report
port's leaves, whose port skew is budgeted, so it was not kept and the miss stays in signoff/pending.

B10: the ECO with the 0.1 ns hold margin
----------------------------------------

Layout B10 is B9's routed database (identical to B8's) taken through the ECO stage again with the new
margin, then finish, GDS and views, in B9's build folder with the flow scripts of commit 83642cc (the
ECO's design and setup steps were kept from B9, since only the hold steps changed). The ECO added 86
(func), 184 (shift) and 4 (capture) delay cells instead of 22, 103 and 2, and removed 156 decaps for its
365 cells, again legalized at the first try.
``signoff run --only timing,electrical,clocks -j 6`` on B10:

.. list-table::
   :header-rows: 1

   * - Check
     - B10
   * - slack
     - 78 of 78; hold +0.070 ns fast, +0.132 typical, +0.221 slow; setup met in every mode and corner
   * - electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - clocks
     - 34 of 38, the same clock slew miss as B8 (256.33 ps); port skew 0.385 ns

The views' read-back passes on B10 (commit 83642cc) at all three corners, with the 42 port nets and
1,012 open outputs counted apart.

``make own-checks`` on B10 (commit 83642cc's scripts, NUM_CORES=6) ran the 18 own checks: 17 passed and
``clock-tree`` failed::

    FAIL core_clk skew: 0.712 ns at slow (latest minus earliest sink), limit 0.6 ns

The insertion delay is 2.966 ns at slow, and skew is 0.486 ns at typical and 0.368 ns at fast. The latest
sinks are the BIST fail counters of track tables A and B, the registers that also give the clock slew
miss. The floorplan and scan check (with the revision pairs), the scan flush and the scan table's replay
through the chains with the spare flops in them, the BIST netlist runs, hold buffers (1.04% func and
bist, 0.22% shift, 0.08% capture), latency, the four-state reset, the views' read-back bad case and the
final layout check passed. ``signoff run -j 8 --out build/signoff/b10`` on B10 had passed every check up
to LVS and gate-level simulation, with clocks failing as above and routing on its 'tool:' row, when this
record was written; its DRC was still running.

S7: the release run of release 1.2 (layouts B12 and B13)
---------------------------------------------------------

``make NUM_CORES=8 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit 157a9b3 with an empty build
folder (B12), started at 09:08 and ended at 13:05 on a shared host, with B13, a second build of the same
commit from an empty folder to the finish stage, running beside it. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 27 passed; failed: slack; open: routing; not applicable:
    frozen, rebuilt, levels, faults, record

- slack: one item fails, output_setup in capture mode at slow, -0.542 ns at ``rpt_valid``
  (``u_core/u_report_tx/valid_q`` to the port). The path carries two ``sg13g2_dlygate4sd3_1``
  (``hold_endpoint26882`` and ``hold_endpoint27211``, 0.647 and 0.643 ns at slow in the sign-off setup
  report) between the flop and its pad driver. In capture mode the report registers run on core_clk at
  8.333 ns. Correction, read from B12's logs after this record was first written: the first cell came from
  the hold stage before routing (hold_fast.log: +0.008 ns against its margin of 0.03 ns), and with it the
  ECO's capture setup step still read +0.11 ns at ``rpt_valid`` (eco_setup_capture.txt). The second came
  from the ECO's func hold step at fast, which read the port's output hold at +0.091 ns (eco_hold_func.log),
  under the step's margin of 0.1 ns (0.05 ns before commit 1151c7d). That step loads the fast corner alone
  and has no view of capture mode's output setup at slow, which the one cell took from +0.11 to -0.542 ns. Why the port's hold came 0.09 ns here and more in B10 (the report tree's leaves were
  regrouped at the tree stage) was not read. The other 77 slack items pass; worst hold +0.092 ns.
- clocks: 38 of 38 pass; the clock slew miss of S6 (256 ps at typical) is gone.
- routing: top_layer on its 'tool:' row, as in S4 to S6.
- Every other check passed: lock, design, bench, gatesim, rtl, equiv, crossings, coverage, parasitics,
  electrical, corners, constrained, exceptions, sdc, power (134.3 mW on the BIST window), ir, macros, lvs,
  drc, mutants (survivors 1 and 30 as before), goals. The sign-off command took 70 minutes (4,178 s). The figures went to runs/signoff.csv.

All 18 own checks passed on B12, the clock-tree check among them (the core_clk skew miss of B10 is gone;
its figures are in build/flow/reports/clock_tree_*.txt of that build and were not copied here).

B12 and B13 give identical final.def (sha256 a3ec2f06a884f23046424b1034df10489897f5c5db7a2710abb319d216f5b5b6).
B12's global route equals B11's (the same stage report, setup into core_clk registers 0.391 ns).

S8: timing, electrical limits and clocks of B14
-----------------------------------------------

``signoff run signoff/scorodite_rsu.toml --only timing,electrical,clocks -j 6`` on B14 (runs/backend.rst),
from a checkout of commit a7606c6 whose signoff/pending still held the capture output setup row. The
verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 7 passed; failed: slack; not run: lock, design, bench,
    coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
    routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

- slack: 78 of 79 items pass. The one failure is the pending row itself: "nothing fails under the
  pending row scorodite_rsu:slack:output_setup/capture/slow_1p08V_125C: remove the row". Capture output
  setup at slow is +0.069 ns at ``rpt_valid``. Worst hold +0.090 ns (fast, a scan input in
  ``u_correlator``), worst setup 0 at the borrowing lockup latches.
- parasitics, electrical (37 of 37), corners, clocks (38 of 38), constrained, exceptions and sdc pass.

The row was removed in commit 273ae48, the release commit of the second release run. S8 is a subset
run and records no figures in runs/signoff.csv.

S9: the release run of release 1.2 (layouts B15 and B16)
--------------------------------------------------------

``make NUM_CORES=8 SIGNOFF_CORES=8 signoff`` from a fresh clone of the release commit 273ae48 with an empty
build folder (B15), started at 16:30 and ended at 21:07 (rc 0) on a shared host, with B16, a second build of the
same commit from an empty folder to the finish stage, running beside it until 19:00. The layout took 2 h 28 min
to the finish stage (detailed routing and the ECO's routing ran beside B16's), the GDS, views and flow
timing until about 19:18. The verdict::

    SIGNOFF OPEN scorodite_rsu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

- slack: 78 of 78 items pass. Worst setup 0 ns at the borrowing lockup latches; worst hold +0.090 ns
  (fast), +0.142 (typical), +0.227 (slow). Capture output setup at slow is +0.069 ns at ``rpt_valid``,
  the miss of S7, and that port's func output hold at fast +0.247 ns.
- routing: top_layer on its 'tool:' row, tried again: 42 nets above Metal5, each a signal port's pin on
  its bond pad, as in S4 to S7.
- clocks 38 of 38, electrical 37 of 37, ir (VDD 0.80%, VSS 0.96% at the BIST window's power), lvs,
  gatesim, mutants (survivors 1 and 30 as before, 28 of 30 and 20 of 20), drc (0 markers outside the
  kit's black boxes), power (134.3 mW on the BIST window) and every other check pass. The sign-off
  command took 4,050 s. runs/signoff.csv
  gained the run's figures from ``--record``.

All 18 own checks passed on B15 in 43 minutes, the bad cases failing as they should: core_clk insertion
2.678 ns and skew 0.337 ns at slow (0.267 typical, 0.216 fast); hold buffers 0.70% (func and bist), 0.15%
(shift), 0.05% (capture); 8 chains of 1,275 flops with 168 spare flops, flush and replay on the final
netlist; the BIST table's replay on the final netlist clean and with a stuck bit in each of the ten
macros; latency worst 21 of 24 core cycles; four-state reset; the views' read-back.

B15 and B16 give identical final.def (sha256 d8d822ca600ca1e5e69a83b95a7fd6f538a184362a30859fe16987714f66202b),
and so does B14, the ECO of the same flow on B12's routed database (runs/backend.rst). B15's global
route and decap stage reports are byte for byte B12's, and its ECO removed 114 of 42,171 decaps for 309
ECO cells, as in B14.


S10: the release run of commit b25099e (layout B19)
---------------------------------------------------

``make NUM_CORES=14 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit b25099e with an empty build
folder (B19, runs/backend.rst), started at 10:11. Once the layout, GDS, views and flow timing were done
(11:38), the make was stopped as its recipe started the sign-off command, and the same command
(``signoff run signoff/scorodite_rsu.toml -j 8 --out build/signoff/full --record``) and ``make
own-checks`` were started by hand side by side on that build, so that the own checks did not wait for
the sign-off command. The command ended at 12:55 (4,344 s, DRC the last), the own checks at 12:20. The
verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 27 passed; failed: slack; open: routing; not applicable:
    frozen, rebuilt, levels, faults, record

- slack: 72 of 78 items pass. The six that fail are output hold in func and bist at each corner, all at
  ``rpt_valid`` and ``rpt_last``: -0.178 and -0.104 ns at fast, -0.187 and -0.056 at typical, and
  ``rpt_valid`` -0.151 at slow. Their cause and the ECO that followed are in runs/backend.rst (B19, B20).
  Capture-mode output setup at slow, which missed by up to 0.57 ns in B17's trial, passes: +0.605 ns at
  ``rpt_valid`` and +0.269 at ``rpt_last``. Worst setup 0 ns at the borrowing lockup latches; worst hold
  elsewhere +0.063 ns (capture, fast).
- routing: top_layer on its 'tool:' row, tried again: the 42 signal ports' pins on their bond pads, as in
  S4 to S9.
- Every other check passed: lock, design, size, structure, bench (17 of 17), antenna, placement,
  crossings, equiv, parasitics, electrical (37 of 37), corners, coverage (lines 99.29%, branches
  98.18%), grid, exceptions, constrained, clocks (32 of 32; clock slew 39.6 ps, port skew 0.396 ns),
  sdc, macros, lvs, power (134.09 mW on the BIST window), gatesim (24 of 24), ir (0.861%, 10.3 mV),
  rtl, mutants (28 of 30 and 18 of 20; survivors 1, 30, 101 and 109), drc and goals (12.001 cycles a
  set, none dropped). runs/signoff.csv gained the run's figures from ``--record``.

All 18 own checks passed on B19, the bad cases failing as they should: core_clk insertion 2.639 ns and
skew 0.425 ns at slow (0.305 typical, 0.247 fast); hold cells 0.65% (func and bist), 0.17% (shift),
0.11% (capture); chain balance, scan flush and the scan table's replay on the final netlist; the BIST
netlist runs; latency worst 21 of 24 core cycles; the four-state reset; the views' read-back.

S11: timing, electrical limits and clocks of B20
------------------------------------------------

``signoff run signoff/scorodite_rsu.toml --only timing,electrical,clocks -j 6`` on B20 (the ECO of
commit 7bd7ea4's flow on a copy of B19's routed database, runs/backend.rst), from a copy of that commit's
tree. The verdict::

    SIGNOFF FAIL ... failed: slack

- slack: 74 of 78 items pass. Output hold in func and bist still misses at fast (``rpt_last`` -0.102 ns,
  ``rpt_valid`` -0.049) and at typical (``rpt_last`` -0.054); at slow both pass (+0.110 and +0.165).
  Capture output setup at slow +0.280 ns at ``rpt_valid`` and +0.267 at ``rpt_last``.
- parasitics, electrical (37 of 37), corners, clocks, constrained, exceptions and sdc pass.

S11 is a subset run and records no figures in runs/signoff.csv.

S12: timing, electrical limits and clocks of B21
------------------------------------------------

``signoff run signoff/scorodite_rsu.toml --only timing,electrical,clocks -j 10`` on B21 (the ECO with the
forwarded clock's source isolated, on a copy of B19's routed database, runs/backend.rst), from a copy of
the tree that carries that ECO step, whose signoff/pending still held the output hold row. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 7 passed; failed: slack; not run: ...

- slack: 78 of 79 items pass, every timing item of every mode and corner among them. The one failure is
  the pending row itself: "nothing fails under the pending row scorodite_rsu:slack:output_hold/*: remove
  the row", which was then removed. Output hold at fast +0.073 ns at ``rpt_valid`` and +0.055 at
  ``rpt_last`` (the worst hold of the run); capture output setup at slow +0.374 and +0.274 ns; worst
  setup 0 ns at the borrowing lockup latches.
- parasitics, electrical (37 of 37), corners, clocks (clock slew 55.8 ps, port skew 0.398 ns),
  constrained, exceptions and sdc pass.

S12 is a subset run and records no figures in runs/signoff.csv.

S13: the release run of commit dfb8d1f (layout B22)
---------------------------------------------------

The layout B22 was built by ``make NUM_CORES=14 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit
9cb46d3 with an empty build folder (runs/backend.rst). Its make was stopped as the recipe started the
sign-off command, the clone was moved on to commit dfb8d1f (testbench, own checks and README only), and
``make gds views backend-timing`` found nothing to rebuild. The sign-off command (``signoff run
signoff/scorodite_rsu.toml -j 8 --out build/signoff/full --record``) and ``make NUM_CORES=6 own-checks``
were then started side by side at 15:50. The command ended at 17:17 (5,190 s, DRC the last), the own
checks at 16:57. The verdict::

    SIGNOFF OPEN scorodite_rsu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

- slack: 78 of 78 items pass. Worst setup 0 ns at the borrowing lockup latches; worst hold +0.055 ns
  (output hold at ``rpt_last`` in func and bist at fast), then +0.059 ns (capture, fast, an ADC capture
  register). Output hold at ``rpt_valid`` +0.073 ns at fast. Capture output setup at slow +0.274 ns at
  ``rpt_last``.
- routing: top_layer on its 'tool:' row, tried again with signoff 1.6d: the 42 signal ports' pins on
  their bond pads (adc_clk on TopMetal2 at 105, 2168 um and 41 more), as in S4 to S10. No signal wire
  lies above Metal5 (TopMetal1 and TopMetal2 wire length 0 in the same run).
- Every other check passed: lock, design, size, structure, bench (17 of 17), placement, antenna, equiv,
  grid, crossings (14 of 14), coverage (lines 99.29%, branches 98.18%), parasitics, electrical (37 of
  37), corners, macros, clocks (32 of 32; clock slew 55.8 ps, port skew 0.398 ns), exceptions,
  constrained, sdc, power (134.10 mW on the BIST window), ir (VSS 0.861%, VDD 0.813%), lvs (24 of 24),
  gatesim (24 of 24), rtl, mutants (28 of 30 and 18 of 20; survivors 1, 30, 101 and 109, as in S10), drc
  and goals (12.001 cycles a set, none dropped). runs/signoff.csv gained the run's figures from
  ``--record``.

All 20 own checks passed on B22, the bad cases failing as they should: core_clk insertion 2.638 ns and
skew 0.418 ns at slow (0.317 typical, 0.257 fast); hold cells 0.65% (func and bist), 0.17% (shift),
0.11% (capture); chain balance, scan flush and the scan table's replay on the final netlist; the BIST
netlist runs; latency worst 21 of 24 core cycles; the four-state reset; the clock race check on the
RTL; the views' read-back.

``make rtl-netlist-compare SIGNOFF_OUT=build/signoff/full`` on this run's bench and gatesim logs passed:
the record lines of all twelve runs are equal on the RTL and on the synthesized and final netlists, from
each of the four starts. It had failed on every earlier design because the bench's report receiver
stepped its rpt_ready pattern on a rising rpt_clk edge at time 0, which an unreset divider flop gives from
some starts before rst_n is first asserted. Since commit dfb8d1f the receiver ignores rpt_clk until rst_n
has been low.

After the run, ``make operating-power`` gave 106.0 mW at typical (leakage 57.2 uW typical, 101.4 uW
slow), and ``make pad-table`` wrote a pad table equal to the committed one.

S14: the release run of commit 18feb94 (layout B24)
---------------------------------------------------

The layout B24 was built by ``make NUM_CORES=12 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit
53a9f78 with an empty build folder (runs/backend.rst). Its make was stopped as the recipe started the
sign-off command, the clone was moved on to commit 18feb94 (testbench, cases, model and documents), and
``make gds views backend-timing`` found nothing to rebuild. The sign-off command (``signoff run
signoff/scorodite_rsu.toml -j 8 --out build/signoff/full --record``) ran from 23:11 to 00:09, with ``make
NUM_CORES=6 own-checks`` beside it from 23:05. A first start of the command at 23:05 was stopped after
six minutes, because the clone's parent folder had no copy of the locked limits and lock came out not
applicable. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 26 passed; failed: slack, clocks; open: routing; not
    applicable: frozen, rebuilt, levels, faults, record

- slack: 76 of 78 items pass. Output hold at ``rpt_last`` misses by 0.00286 ns at fast in func and bist::

      fail output_hold/func/fast_1p32V_m40C: -0.00286 ns (at least 0), u_core/u_report_tx/last_q$_DFFE_PN0P_/Q to rpt_last; 1 of 12 endpoints miss, by 0.00286 ns in all

  The ECO's func hold step had read +0.049 ns there and held its delay cell back, since the shortest one
  (0.30 ns at slow) did not fit in capture's output setup slack (0.242 ns) less its 0.1 ns margin.
  ``rpt_valid`` reads +0.010 ns; capture output setup +0.237 ns at ``rpt_last`` and +0.224 ns at
  ``rpt_valid``.
- clocks: 28 of 32 items pass. Clock slew of 169.68 ps at typical (limit 150) at three registers of
  track table B's BIST tree, in every mode::

      fail slew/func/typ_1p20V_25C: 169.68 ps (at most 150), u_core/u_trk_tile_b/fail_count_q[5]$_DFFE_PN0P_/CLK; 3 of 10218 pins over

  Their leaf net, clknet_3_4__leaf_u_core/u_trk_tile_b/bist_clk, drives three registers beside its
  buffer and these three 420 um away (187 fF of wire). The tree stage had left that branch as built
  ("a leaf would be left without registers").
- routing: top_layer on its 'tool:' row, as in earlier runs.
- Every other check passed: lock, design, size, structure, bench (17 of 17), placement, antenna, equiv,
  grid, crossings, parasitics, electrical (37 of 37), corners, coverage (lines 99.29%, branches 98.20%),
  constrained, exceptions, sdc, macros, power (134.60 mW on the BIST window), ir (VSS 0.955%, VDD
  0.814%), gatesim (24 of 24), rtl, mutants (27 of 30 and 16 of 20; survivors 1, 7, 30, 90, 97, 101 and
  109), lvs (24 of 24), drc and goals (12.001 cycles a set, none dropped).

All 20 own checks passed on B24: core_clk insertion 2.673 ns and skew 0.440 ns at slow (0.340 typical,
0.269 fast); hold cells 0.57% (func and bist), 0.22% (shift), 0.12% (capture); chain balance, scan flush
and the scan table's replay; the BIST netlist runs; latency worst 21 of 24 core cycles; the four-state
reset; the clock race check; the views' read-back. ``make operating-power`` gave 106.60 mW at typical.

Both misses are answered in the ECO stage (commits 882b3cd and 7701bad), which run S15 checks on B25.


S15: the ECO of commit 7701bad on B24 (layout B25)
---------------------------------------------------

B25 is B24 with the ECO stage of commit 7701bad run on a copy of its build folder (runs/backend.rst).
The sign-off command ran from a fresh clone of 7701bad pointed at that copy, from 00:15 to 01:40, with
``make NUM_CORES=6 own-checks`` beside it and, from 01:04, a second ECO build. The verdict::

    SIGNOFF OPEN scorodite_rsu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

- slack: 78 of 78. Worst hold +0.011 ns at ``rpt_valid`` output hold (func and bist, fast), +0.029 ns at
  ``rpt_last`` (-0.003 in S14); worst at a register +0.076 ns (capture and shift, fast). Capture output
  setup at slow +0.151 ns at ``rpt_last`` (+0.237 in S14, the cost of its sg13g2_buf_1) and +0.225 ns at
  ``rpt_valid``.
- clocks: 32 of 32. Worst clock slew 53.4 ps at typical (169.7 ps in S14); port skew 0.395 ns (adc_clk,
  slow).
- routing: top_layer on its 'tool:' row, as before.
- Every other check passed: lock, design, size, structure, bench (17 of 17), placement, antenna, equiv,
  grid, crossings, parasitics, electrical, corners, coverage (lines 99.29%, branches 98.20%),
  constrained, exceptions, sdc, macros, power (134.63 mW), ir (VSS 0.955%, VDD 0.814%), gatesim (24 of
  24), rtl, mutants (27 of 30 and 16 of 20, the survivors of S14), lvs, drc (0 violations) and goals.

Own checks on B25: 19 of 20 passed. The clock-tree check failed::

    FAIL core_clk skew: 0.624 ns at slow (latest minus earliest sink), limit 0.6 ns

The latest sink is u_trk_tile_b/fail_count_q[2], one of the three registers that the ECO put behind an
sg13g2_buf_8 (insertion 2.859 ns at slow against 2.673 on B24). Typical and fast skew pass (0.440 and
0.324 ns). Commit a1814c0 moves such registers to the nearest sibling leaf of the same tree instead
(92 um away for these three), which keeps the tree's depth. Hold cells 0.57% (func and bist), 0.22%
(shift), 0.12% (capture); latency worst 21 of 24 core cycles; the other checks as in S14. ``make
operating-power`` gave 106.60 mW at typical, and ``make pad-table`` changed one row (the driver of
``rpt_last`` is now sg13g2_buf_8). ``make rtl-netlist-compare`` was not run on this run's logs.


S16: the release run of commit f6aed67 (layout B27)
---------------------------------------------------

The layout B27 was built by ``make NUM_CORES=12 SIGNOFF_CORES=8 signoff`` from a fresh clone of commit
9176ed1 with an empty build folder (runs/backend.rst). Its make was stopped as the recipe started the
sign-off command, the clone was moved on to commit f6aed67 (testbench, cases, model and documents), and
``make gds views backend-timing`` found nothing to rebuild. The sign-off command (``signoff run
signoff/scorodite_rsu.toml -j 8 --out build/signoff/full --record``) ran from 05:18 to 06:46, with
``make NUM_CORES=6 own-checks`` beside it, and from 05:58 the run S17. The verdict::

    SIGNOFF FAIL scorodite_rsu (not signed off): 27 passed; failed: crossings; open: routing; not
    applicable: frozen, rebuilt, levels, faults, record

- crossings: 12 of 14 items pass. One unlisted crossing in func and bist::

      fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_adc_capture.fall_data_q[11] (adc_clk) to u_scan_lockup_6_2 (core_clk)

  Scan stitching put 16 registers of the falling-edge ADC branch in the middle of chain 6, and the
  lockup latch after them is gated by the capturing tree's clock, core_clk, as flow/stitch.tcl does for
  a change of edge. The latch drives only the next flop's scan data pin, which scan_en = 0 deselects
  outside shift, so no data crosses there in func or bist. Commit c24f91f lists it with that reason;
  crossings alone on B27 with the entry passed 15 of 15 items.
- slack: 78 of 78. Setup met in every mode and corner (0 at the borrowing lockup latches). Worst hold
  +0.007 ns at ``u_adc_capture/rise_data_q[4]`` in capture at fast; output hold +0.068 ns at
  ``rpt_data[5]`` (func and bist, fast), +0.111 ns at ``rpt_valid``. Worst setup at a register at slow
  0.860 ns in func and bist (``u_loop_engine/u_cordic/z_q[15]``) and 0.121 ns in capture
  (``u_adc_capture/fall_data_q[14]``); capture output setup +0.192 ns at ``rpt_last``.
- clocks: 32 of 32. Worst clock slew 147.97 ps at typical (limit 150) at
  ``u_trk_tile_b/fail_count_q[2]``, one of three registers of track table B's BIST tree that the ECO
  left on a leaf whose siblings had no room; port skew 0.456 ns in capture (limit 0.5) and 0.428 ns on
  adc_clk in func (limit 0.6).
- routing: top_layer on its 'tool:' row, as before.
- Every other check passed: lock, design, size, structure, bench (17 of 17), equiv, placement, antenna,
  parasitics, electrical (37 of 37), grid, corners, coverage (lines 99.30%, branches 98.21%), macros,
  power (135.02 mW on the BIST window), exceptions, constrained, sdc, ir (VSS 0.846%, VDD 0.809%), lvs
  (24 of 24), gatesim (24 of 24), rtl, mutants (27 of 30 and 16 of 20; survivors 1, 7, 30, 90, 97, 101
  and 109), drc (0 violations) and goals (12.001 cycles a set, none dropped).

All 20 own checks passed on B27: core_clk insertion 2.635 ns and skew 0.369 ns at slow (0.284 typical,
0.227 fast); hold cells 0.64% (func and bist), 0.21% (shift), 0.07% (capture); starting utilization
53.52%; 8 chains of 1,279 or 1,280 flops (10,236 in all) with 6 lockup and 8 scan-in latches, scan flush
and the scan table's replay; the BIST netlist runs; latency worst 21 of 24 core cycles; the four-state
reset; the clock race check; the views' read-back. ``make operating-power`` gave 107.31 mW at typical,
and ``make pad-table`` left doc/pads.rst as it was.


S17: the release run of commit c24f91f (layout B27)
---------------------------------------------------

Commit c24f91f adds the crossing entry that S16 asked for (the lockup latch behind the falling-edge ADC
branch) and changes nothing else that a check reads. The whole sign-off command ran again from a fresh
clone of c24f91f pointed at B27's build folder (``signoff run signoff/scorodite_rsu.toml -j 6 --out
build/signoff/full17 --record``), from 05:58 to 07:34, beside S16 and the own checks for its first 48
minutes. The verdict::

    SIGNOFF OPEN scorodite_rsu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

- crossings: 15 of 15, the new entry among them.
- routing: top_layer on its 'tool:' row, as before (retried with signoff 1.6d).
- Every other check passed with S16's figures: slack (78 of 78; worst hold +0.007 ns in capture at fast,
  output hold +0.068 ns at ``rpt_data[5]``), clocks (32 of 32; clock slew 147.97 ps, port skew 0.456 ns
  in capture), electrical (37 of 37), ir (VSS 0.846%, VDD 0.809%), power (135.02 mW), coverage (lines
  99.30%, branches 98.21%), mutants (27 of 30 and 16 of 20, the survivors of S16), gatesim (24 of 24),
  lvs (24 of 24), drc, antenna, equiv, rtl, bench (17 of 17) and goals. runs/signoff.csv holds this
  run's 18 figures.

The own checks of S16 ran on the same build and all 20 passed. S17 is the release run of release 1.4.

``make rtl-netlist-compare SIGNOFF_OUT=build/signoff/full17`` on S17's logs printed ``RTL-NETLIST PASS:
record lines of every run equal on the RTL and on synth and final``.

S18: a first sign-off run on layout B28, at commit 1fe9515 (stopped)
--------------------------------------------------------------------

``signoff run signoff/scorodite_rsu.toml -j 8 --out build/signoff/full --record`` ran on B28's build from
a clone at commit 1fe9515 (from 18:24, beside the own checks). Crossings failed after 5 minutes::

    FAIL  crossings    14 of 15 items passed, 321 s
            fail other/u_core.u_adc_capture.fall_data_q: u_core.u_adc_capture.fall_data_q, u_scan_lockup_*: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv

The entry that commit c24f91f added for B27's chain 6 matches nothing on B28, whose stitching puts no
falling-edge ADC register ahead of a lockup latch gated by another tree (crossings.tsv lists no crossing
from ``fall_data_q`` to a lockup latch). Lock, design, size, structure, bench (17 of 17), equiv,
antenna, placement, coverage, grid, parasitics, electrical (37 of 37), corners, slack (78 of 78), clocks
(32 of 32), exceptions, constrained, sdc and macros had passed when the run was stopped at 18:53; commit
ea7bf7f takes the entry out; S19 is the whole sign-off at that commit.
