# Scorodite-RSU

Scorodite-RSU is the baseband chip of an eight-element 5.8 GHz DSRC roadside receiver for free-flow
tolling gantries, in IHP SG13G2 at 120 MHz. It takes lane-serial 10-bit I/Q samples of eight antenna
elements from an external ADC, demodulates the 250 kbit/s subcarrier-PSK uplink with per-element carrier
and subcarrier loops, recovers HDLC frames, measures the interferometric phase between neighbouring
elements to locate the transponder's lane, keeps a track table, and sends a 16-byte record per good frame
over a byte port. It has ten SRAM macros, a 64-pad ring, full scan and a memory BIST run through an
IEEE 1149.1 TAP.

![Routed layout](runs/routed_review_b33.png)

The picture is the routed layout B33 (runs/runs.rst) without fill and decaps, with the clock tree in red:
pads, the eight element buffers in two columns on the east side, the two track tables in the south-east,
and the logic in the west. runs/routed_layout.png is the same layout with fill.

**Status: release 1.6, commit 8d9ded5 on layout B33, sign-off run S21: SIGNOFF OPEN, and every own
check passes.** Sign-off passed 28 checks, and its one open item is routing's top layer on its 'tool:'
row, which the command cannot judge for this die (see below). The design is therefore not signed off by
the command's own verdict, which only SIGNOFF PASS gives. Setup and hold are met in every mode and corner
(worst hold +0.062 ns at a register, +0.098 ns at the output `rpt_data[7]`), and all 20 own checks pass,
core_clk skew among them at 0.404 ns at slow. The hand-off views come from B33. B33 is `make signoff`
from a fresh clone of commit ce921dc with an empty build folder, run again from the ECO on at 8d9ded5 in
the same folder after the ECO's last routing step had stopped on a name clash; B34, a build of 8d9ded5
from an empty folder, gives the same final.def (runs/backend.rst, B33 and B34; runs/signoff.rst, S21). Its core ring has VDD and VSS 5.0 um apart for the kit's TopMetal2 rule TM2.bR,
which neither the kit's deck as installed nor the sign-off command's drc marks at the old 3.0 um gaps
(probe in runs/backend.rst, B29). In the tree stage, a clock gate more than 150 um from the register tree
net that suits it takes its clock from a feed buffer beside that net's driver, and the ECO's first step
balances the gated branches on the routed and extracted tree and routes its change before the timing
repairs (doc/plan.rst, Clock tree).

Since release 1.3 (commit dfb8d1f) the receiver has had four changes (runs/receiver.rst, R2 and R3). The
combiner's alignment share is limited, so a weak burst close behind a strong one no longer keeps the
strong one's combining signs. A late move of the bit boundary by three or four cycles ends the bit in
progress early instead of losing a line bit, and a bit end that the loop engine is not ready for at
1.5 MHz waits a cycle. The front ends vote for a transition only on cycles of full size, so a burst that
starts half a bit off the previous one's grid finds its boundary in the bit sync. The alignment signs
follow the combined bit, with the reference counted twice, so a slip of one element's loop turns only
that element's sign while the others outweigh it. The receiver statistics of commit 9176ed1 lose none of
23,950 frames in thirteen seeded streams.

Release 1.5 changes the combiner's bit sum: each element enters with its share limited as in its
alignment accumulator (the real prompt over 8, +-128), the reference twice, so an element at 480 LSB no
longer outweighs seven at 64 LSB and the half-turn slip of any one element's loop turns only that
element's sign (review finding H2, bench case `turn`). The receiver statistics of commit b86299e lose none
of 35,924 frames in fifteen seeded streams, with four and with eight front-end datapaths
(runs/receiver.rst, R4).

## Targets and results

Figures are from the sign-off run S21 on layout B33 and its build unless named otherwise.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 120 MHz (8.333 ns) at slow 1.08 V 125 C | sign-off setup met in every mode at every corner; worst 0 ns at the scan lockup latches, which borrow (register margins in the table below) | S21 |
| hold in every mode | met at every corner | sign-off hold met in every mode and corner; worst +0.062 ns at `adc_capture` `rise_data_q[4]` in capture (fast), +0.084 ns in the other modes; +0.100 ns at an SRAM data pin; +0.098 ns at the output `rpt_data[7]` in func and bist (fast) | S21 |
| uncertainty | 0.25 ns setup, 50 ps hold | in every mode's SDC; sign-off sdc check passes | S21 |
| ADC input delay | 4.0 ns per edge, of 10 ns | in the SDC; sign-off sdc and constrained pass | S21 |
| report output and ready | 14 ns of 33.3 ns | in the SDC against `rpt_clk` at its pin, with a multicycle of 4 core_clk cycles; sign-off sdc, constrained and exceptions pass; output setup +16.6 ns at slow | S21 |
| ring and TAP ports | 20 ns of 50 ns | in the SDC; sign-off sdc passes | S21 |
| insertion delay and skew of core_clk | at most 3.5 ns, skew at most 0.6 ns | own clock-tree script: insertion 2.752 ns, skew 0.404 ns at slow (0.323 typical, 0.273 fast) | B33's build |
| clock slew and port skew | sign-off's limits (150 ps; 0.6 and 0.5 ns) | worst clock slew 67.9 ps at a buffer tile 1 register; port skew 0.390 ns on core_clk in capture and shift, 0.400 ns on adc_clk in func and bist (sign-off clocks, 32 of 32) | S21 |
| hold buffers | under 8% of cell area in every mode | `make hold-buffers`: func and bist 0.73%, shift 0.11%, capture 0.07% | B33's build |
| starting utilization | 54% in a square core, 16 pads a side | 53.52% of a 1,844.64 um square core (revision cells included); pads 16 a side in the plan's order (`make check-floorplan`) | B33's build |
| static IR drop | 2% per rail at 1.25 x parallel-BIST power (1.6% at that power) | VSS 0.903%, VDD 0.804% at 134.5 mW (sign-off ir) | S21 |
| latency, ADC pin to mixer output | at most 24 core cycles, identical in all eight elements | worst 21 cycles, identical in all eight | `make latency`, B33's build |
| throughput | one set every 12 core cycles, none dropped | 12.001 cycles a set, 0 dropped | S21 goals |
| scan | eight chains balanced within 1%, lockups at tree crossings | 8 chains of 1,279 flops (10,232 in all, spare flops included), 6 lockup latches and 7 scan-in latches (`make check-floorplan`); flush and the scan cycle table's replay pass on the final netlist (`make scan-shift-final`) | B33's build |
| memory BIST | passes on clean models, logs an injected stuck-at bit | gate-level bench on the final netlist passes (S21 gatesim); the BIST cycle table's replay on the final netlist passes on clean models and logs a stuck bit in each of the ten macros (`make netlist-checks`) | S21, B33's build |
| slew, capacitance, fanout | Liberty's limits | none over at any corner in any mode (sign-off electrical, 37 of 37) | S21 |
| DRC, LVS, antenna | clean | sign-off drc (kit deck and density), lvs and antenna pass; core ring 5.0 um apart on TopMetal2 for TM2.bR, which neither sign-off nor the kit's deck marks here (probe in B29's record); the kit's recommended rule Pad.fR marks every bond pad inside the kit's pad cells (open items) | S21, B29 |
| coverage | 90% of lines and branches | lines 99.30%, branches 98.21% | S21 |
| mutants | sign-off's bars (85% and 70%) | 27 of 30 and 16 of 20 | S21 |
| cells | about 32,000 (estimate); ceiling 64,000 | 69,050 synthesized, 64,152 without buffers; 81,263 cells in the final layout | B33's build |

The setup row above gives 0 ns, which is the time that the scan lockup latches borrow. The margin of
the registers themselves shows in sign-off's own timing reports. The figures below are worst setup slack
at the slow corner (1.08 V, 125 C) by kind of endpoint, read from the per-endpoint slack tables of the
sign-off run S21 (its timing folder, one table a mode and corner). The shift row counts the reset pins'
recovery checks with the flip-flops.

| mode | flip-flops (ns) | worst flip-flop endpoint | SRAM macro pins (ns) | output ports (ns) | lockup latches (ns) |
| --- | --- | --- | --- | --- | --- |
| func | 0.757 | track table A BIST `fail_count_q[6]` | 1.149 (buffer tile 3 `A_DIN[5]`) | 16.637 (`rpt_data[6]`) | 0 (borrowing) |
| bist | 0.757 | track table A BIST `fail_count_q[6]` | 1.149 | 16.637 | 0 (borrowing) |
| capture | 0.135 | `adc_capture` `fall_data_q[14]` | 1.149 | 0.145 (`rpt_valid`) | 0 (borrowing) |
| shift (25 MHz) | 1.358 | `tap_ctrl` `state_q[4]` (reset pin) | 32.816 | 15.812 (`rpt_valid`) | 0 (borrowing) |

## RTL freeze

The RTL is frozen at commit c15876c: 68,369 synthesized standard cells with 1,034,677 um2, ten macros
with 824,120 um2, a 1,844.64 um square core and a 2,570.40 um square die (doc/plan.rst, RTL freeze).
Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed, with the run that shows it:
- Specification, interface, review table (R1 to R20, E1 to E6, F1, G1 to G3, H1 to H4) and integration notes in doc/.
- Reference model and test cases (`make cases-check`).
- RTL of every unit at full size; `FRONTEND_DATAPATHS = 4` from the first synthesis (runs/first_synthesis.rst).
- Bench: twelve runs pass on the RTL and, from four starting states each, on the synthesized and the final
  netlist; coverage 99.30% of lines and 98.21% of branches; mutants 27 of 30 and 16 of 20 (S19 to S21). The new
  tests of the receiver and report port mends (cases restart, long, weak and steady, the report soft
  reset with byte 0 offered, the port-edge check and rpt_ready pulses between edges) fail on commit
  f665b95 where a defect was there to find (restart, long, weak, the soft reset test). The cases pairs
  and drawn fail on commit 5a314ad (the first frame of each second burst is lost) and pass since commit
  53a9f78. The cases sync (a second burst half a bit off the first one's bit grid) and slip (the
  reference element's prompt turning against the data in the second opening flag) fail on commit
  6617887 and pass since 9176ed1; in the receiver harness each needs its own mend. Case slow runs the
  1.5 MHz subcarrier in `+test=config`; cases strong and second catch mutants of element 2's carrier loop
  and element 3's early correlator at release 1.4; since the combiner change they are caught by the lone
  elements at the end of `+test=config` (each element alone decoding the lone case). The case turn (element 7 at 480 LSB among seven at 64 LSB, its signal
  turning by half a turn in mid-frame, end of `+test=faded`) fails on commit c56ce2a (release 1.4), whose
  combiner lets element 7 decide the bits, and passes on the present RTL. `make rtl-netlist-compare`
  passes on S19's to S21's logs: every bench run's record lines are equal on the RTL, the synthesized and the
  final netlist.
- Layout from synthesis to a filled GDS with seal ring by the Makefile from an empty build folder (B7,
  B15, B19, B22, B24, B27, B29; B28 from the clock-tree stage on, B33 from the ECO on), setup in every mode and corner, slew,
  capacitance and fanout, clock slew, port skew, parasitics, DRC, LVS, antenna and IR drop (S5, S9, S10,
  S13, S15, S17, S19 to S21); hold in every mode and corner in S9, S13, S15, S17 and S19 to S21. In S10 (B19) output hold missed at `rpt_valid` and `rpt_last` by up to 0.187 ns, because the
  forwarded clock reached the pins after their data. The ECO's design step now isolates the divider flop
  that makes `rpt_clk` and upsizes it (B21 and S12 on B19's database, then B22 from an empty folder).
- Closure: the flow times every stage at sign-off's corners, and its routed figures agree with sign-off's
  within 1 ps (runs/signoff.rst, S4 and S5). core_clk skew is 0.404 ns at slow on B33
  (runs/backend.rst, B33). The tree stage gives registers left on branch nets a leaf buffer, regroups
  split leaves, moves clock gates beside their branches and feeds far gates through a buffer beside
  their tree net's driver; the ECO moves a leaf's registers more than 200 um from its buffer to the
  nearest sibling leaf with room, and its first step balances the gated branches on the routed tree
  (doc/plan.rst, Clock tree). Over earlier layouts the skew was 0.337 to 0.761 ns at slow, with misses
  in S15's build and on B10 and B29 (runs/backend.rst).
- Own checks, each with a bad input shown failing: floorplan and scan rules, scan flush and the scan
  cycle table's replay, BIST on the netlist and the BIST table's replay, four-state reset, latency, clock
  insertion and skew, hold-buffer area, the views' read-back, and the RTL clock race check. All 20
  passed in S13, S14, on B27, on B28 and on B33 (S21; the 18 that existed then in S5, S9 and S10); in S15
  and on B29 the clock-tree check failed on skew (0.624 and 0.761 ns at slow), and the other 19 passed.
- Production test procedures (doc/production_test.rst) with the chain order written from the final
  database, and the scan and BIST cycle tables written by tests/procedures/write_procedures.py and
  replayed by the final-netlist simulations. The capture cycle's unload is not strobed, since no ATPG run
  predicts it.
- Hand-off views by `make views`, each read back by the tool that uses it, and doc/integration.rst with
  the pad table (doc/pads.rst, written from the final database), supplies, board requirements and port
  budgets.
- Release 1.0: commit b79957a, release run S4 (SIGNOFF FAIL on one SRAM pin's slew).
- Release 1.1: commit f5cef3e, release run S5 (SIGNOFF OPEN on the 'tool:' row alone).
- Release 1.2: commit 273ae48 (tag v1.2), release run S9 (SIGNOFF OPEN on the 'tool:' row alone), layout
  B15; a second build, B16, gives the same final.def.
- Release 1.3: commit dfb8d1f (tag v1.3), release run S13 (SIGNOFF OPEN on the 'tool:' row alone),
  layout B22 built from an empty folder at commit 9cb46d3, whose layout inputs equal dfb8d1f's; a second
  build, B23, of dfb8d1f from an empty folder gives the same final.def and the same GDS geometry.
- Receiver mends after release 1.3 (commits 04a831e and 53a9f78) with their layout B24 (commit 53a9f78,
  from an empty folder) and run S14 (SIGNOFF FAIL on output hold at `rpt_last`, -0.003 ns, and clock
  slew, 169.7 ps); the ECO of commit 7701bad on a copy of B24's build gives B25 and run S15 (SIGNOFF
  OPEN on the 'tool:' row alone, own skew check failed). The ECO scripts of commits 7701bad and a1814c0
  ran on copies of B24's build (B25, B26); flow/eco.tcl of a1814c0 is the one in the tree.
- Release 1.4: tag v1.4, release run S17 at commit c24f91f (SIGNOFF OPEN on the 'tool:' row alone, all
  20 own checks passed on its build), layout B27 built from an empty folder at commit 9176ed1, whose
  layout inputs equal c24f91f's. The tagged commit differs from c24f91f only in documents and run
  records. No second build of B27's commit was made.
- Release 1.5: release run S19 at commit ea7bf7f (SIGNOFF OPEN on the 'tool:' row alone, all 20 own
  checks passed on its build), layout B28 (commit b86299e from an empty folder up to detailed placement,
  then commit 3425a33 from the clock-tree stage on in the same folder; the later commits change no layout
  input). No second build of B28 was made.
- Core ring spacing: commit 3fda2a2, layout B29 from an empty folder, run S20 (SIGNOFF OPEN on the 'tool:'
  row alone; the own clock-tree check failed on skew, the other 19 passed). Not a release. No second
  build of B29 was made.
- Release 1.6: tag v1.6, release run S21 at commit 8d9ded5 (SIGNOFF OPEN on the 'tool:' row alone, all
  20 own checks passed on its build), layout B33 (commit ce921dc from an empty folder, then 8d9ded5 from
  the ECO on in the same folder; no other layout input changed). B34, a second build of 8d9ded5 from an
  empty folder, gives B33's final.def exactly. The tagged commit differs from 8d9ded5
  in documents, run records and the synthesis call's -j1 (not a layout input); a later commit changes
  only the first comment line of flow/eco.tcl.
- runs/b31_eco_clock_trial.diff is the trial change of flow/eco.tcl of the ECO trials B30 and B31 on
  copies of B29's build. It applies to commit f62cf8a, stays outside the build and CI, and B33 does not
  need it.
- Spare modules (84 on a 205 um grid, 1,344 cells, every row point within 147.0 um of one), decoupling
  cells (42,057 with 1,276 pF after the ECO) and four revision pairs are in the layout as doc/plan.rst
  states (B15), the spare-cell view lists them, and the floorplan check holds the revision pairs (its
  bad case fails).
- `make operating-power` estimates the functional power from the workload run: 106.7 mW at typical on
  B33 (doc/integration.rst). `make review-picture` draws the routed layout without fill
  and decaps, with the clock tree (runs/routed_review_b33.png).
- The report port's registers run on core_clk with a one-in-four enable. `make clock-race`
  (tests/clock_race, in `make test`) reads the RTL with Yosys and fails if a register on a clock made by
  a register samples a register of that clock's source tree, the race that made RTL simulation one
  rpt_clk cycle early at release 1.2. It passes on the present RTL (rpt_div_q clocks no register), fails
  on commit f665b95's (five report_tx registers on rpt_div_q read commit_gray_q) and on its bad case. No
  simulation shows the difference, since a netlist without delays has the same race.
- The strict antenna check was removed: it re-judged with a modified copy of the kit's deck what
  sign-off's drc and antenna checks judge.

Open (each sign-off miss a row in signoff/pending):
- Receiver statistics are samples, not a proof. tests/receiver/run_stats.py (`make receiver-stats`) on commit b86299e lost none of
  the 35,924 frames of its fifteen seeded streams, with four and with eight front-end datapaths
  (runs/receiver.rst, R4): bursts at 30 dB after short gaps, clean bursts, long frames at +-0.1%,
  two-frame bursts at 10 dB with noise between them and with offsets and amplitudes at their limits,
  drawn element amplitudes at 10 to 30 dB, trains of three to five frames at 12 dB, bursts with a changed
  element at 10 to 25 dB, bursts with one element at 480 LSB and seven at 64 LSB (release 1.4's RTL lost
  5 of their 9,593 frames), and the 1.5 MHz subcarrier. The
  1.5 MHz loss seen in an earlier probe outside the repository (the reference element's carrier loop near
  90 degrees, whose aligned sign then turned every other element's) came from the alignment rule that
  commit 9658282 replaced; that probe stream is not in the repository and was not run again.
- The reference model's receiver does not decode the bench cases `restart` (its first burst fails its CRC
  after joint steps of the model's subcarrier loops) and `pairs` (neither frame of the first burst);
  `model.verify` runs them as listed misses. The cause of the second is not traced. The model's bit
  timing has no early bit end.
- No bench case shows the exact mechanism of a wrong boundary move in the first 40 bits of a frame that
  follows another (a joint subcarrier step spreading the votes). The early bit end makes such a move cost
  no bit, but about 4,200 searched trains-like cases gave no case that fails on release 1.3's RTL by that
  mechanism (runs/receiver.rst, R2), so the trains streams cover it only statistically.
- With the ADC clock 50 to 200 ppm fast, the receiver sometimes places a bit boundary 2 to 6 sets away
  from where it does at 0 ppm (7 of 35 runs of the short, long and weak cases, from a probe simulation
  outside the repository); every frame was still decoded. The cause was not traced.
- No bench case has a zero-sample gap of exactly seven bit periods, which may end as a flag instead of an
  abort (review finding F1); the counters are exact either way.
- The decap that fits outside the ECO's reserve, with the logic's own capacitance, is 22% of what the
  plan's per-cycle droop bound asks for (doc/plan.rst); the bound is not met.
- Routing top_layer is the one item that the sign-off command cannot judge for this die: it counts a
  port's pins, and each of the 42 signal ports is a bond pad on TopMetal2, while no signal wire lies above
  Metal5. Tried again with signoff 1.6d in S4 to S7, S9, S10, S13 to S17 and S19 to S21, with the same result. It stays a 'tool:' row in
  signoff/pending, and `make check-final-layout` (own, signal wires on the routed layout; seen failing on
  a bad case with a TopMetal1 wire) stands in.
- Mutants (the command's default draw on the present RTL): 27 of 30 and 16 of 20 are caught in S19
  (bars 26 and 14). Survivors 1, 30 and 109 change no output, which doc/design_review.rst argues; 101
  (element 1's loop lock count written from element 0's) changes only results that the specification
  leaves open, and no test catches it. 7, 90 and 97 change outputs only where the specification asks for
  nothing or within the phase tolerance (doc/design_review.rst); no test catches them. 98 and 100, which
  the combiner change let survive the `strong` and `second` cases, are caught by the lone elements in
  `+test=config`.
- The bench does not compare the phase field of a record with a blocked or inverted element against the
  reference model, whose receiver is not bit-exact there (13,844 against the RTL's 13,515 for the faded
  case's first record). With only elements 2 and 3 carrying the short case and the other six silent, the
  RTL loses the second frame; the specification does not ask for decoding in that case, and it is listed
  here as a weakness.
- Sign-off simulates the SRAMs with the bench's own behavioural models (tb/sram_models.sv, named under
  [[macro]]), which can hold one bit stuck; `make bist-netlist` uses the kit's models.
- The kit's recommended rule Pad.fR (metal leaving a pad opening runs on for 7 um) marks every bond pad
  on B29 (473 markers on Metal2, 64 on each of Metal3 to TopMetal1, 97 on TopMetal2): the bond pad
  cell's metal and the pad cell's own metal leave a gap on Metal2 to TopMetal1 (about 3.2 um on Metal3)
  and join on TopMetal2. It was found by running the deck's recommended tables on B29 and was not worked
  on. Sign-off's drc reports the same 826 markers as lying inside the kit's black-boxed pad cells and
  does not count them (S21).
- The kit's deck as installed does not mark TM2.bR at the old 3.0 um ring gaps (seen on a copy of B29's
  GDS with the gaps put back), so neither it nor sign-off shows that rule on this layout; B29's ring was
  measured by a probe outside the repository (runs/backend.rst, B29).
- The cell count is about twice the plan's estimate (69,050 synthesized in B33's build).
- TAP deviations from IEEE 1149.1 (rising-edge updates, TDO launched on the rising edge, no
  boundary-scan register) are listed in doc/interface.rst.

## Building and testing

The test command, which CI runs:

    make -j 3 test

It runs `signoff run signoff/scorodite_rsu.toml --only lock,design,bench,coverage,mutants`, the flow through global and
detailed placement (`make ci-flow`: synthesis, pads, floorplan, macros, scan replacement, grid, placement,
timing in every mode, the floorplan and scan check and its bad case), `signoff run --early` on the placed
database, the reference model's case check, the latency check and the four-state reset check, with the
bad inputs of the own checks shown failing.

From a fresh clone at commit f6aed67 (CI=true, empty HOME, with SIGNOFF_CORES=3 and NUM_CORES=3 in the
environment) it passed in 35 minutes, with a layout build of 12 threads beside it. At commit 320d400 it
stopped in synthesis, where the flow's two-target Yosys rule ran twice at once under `make -j 3` and one
run read the other's half-written mem.json; with the synthesis call at -j1 (c3d0afc) it passed in 13
minutes, with a layout build of 8 threads beside it. From a fresh clone at
commit 747670a it passed in 14 minutes, with nothing beside it. From a fresh clone at commit a88a672 it passed in 10 minutes 27 seconds, with the
release run S9 beside it; at commit ca94428 it took 14 minutes, with a sign-off run and its DRC beside it; at
commit 2ea1668 it took 11 minutes 39 seconds, with two layout runs of 8 threads beside it; from commit 9b23139 it took 9 minutes 8 seconds, with a long KLayout job
running beside it (7 minutes 56 seconds at f9c8de0, 9 minutes 28 seconds at 8917c98). The bench compiles
in seconds since its ring, TAP and verdict tasks each moved into a process of their own (Verilator had
copied them into every caller, 167,215 lines in one coroutine).

`make signoff` builds the layout and the hand-off views, runs the whole sign-off with `--record` and then
every own check. For B33 at 8 threads, the layout from an empty build folder to the ECO's last routing
step took 73 minutes, and the ECO, finish, views and flow timing 43 minutes when run again; the sign-off
command (51 minutes, S21) and the own checks (40 minutes) ran side by side by hand on the same build. For
B29 at 12 threads, the layout, views and flow timing from an empty build folder took 131 minutes. For B28 at 12 threads, the layout from an empty folder up to the ECO's routing step took
90 minutes, and from the clock-tree stage to the views and flow timing 114 minutes; the sign-off command
(86 minutes, S19) and the own checks (70 minutes) ran side by side by hand on the same build.
For B27, from an empty build folder at 12 threads, the layout, views and flow timing
took 99 minutes; the sign-off command (87 minutes, S16) and the own checks (62 minutes) were then run side
by side by hand on the same build. In S13, from an empty build folder at 14 threads, the layout, views and flow timing took
99 minutes; the sign-off command (87 minutes) and the own checks (67 minutes) were then run side by side
by hand on the same build. In S10 the same steps took 87, 77 and 42 minutes. In S9, from an empty build folder at 8 threads on a shared host with a second layout
build beside it for two and a half hours, the whole target took 276 minutes (16:30 to 21:07): 166 minutes for the layout,
views and flow timing, 68 for the sign-off command and 43 for the own checks. In S5 it took 176 minutes: 86 for
the layout and views, 57 for the sign-off command and 33 for the own checks. The time depends on the host
and its load. One run from an empty build folder of release 1.1's state on a shared host took 479 minutes
of wall time and 1,787 minutes of user time.

`make eco` runs the ECO stage on the routed database, and the finish stage takes its result. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of every mode) from the final database and reads each back (`make test-view-checks-bad` shows each read-back failing on a cut copy); `make pad-table` writes doc/pads.rst; `make chain-order` and `make procedures` write the chain order and the tester's scan and BIST cycle tables (doc/production_test.rst), which `make scan-shift-final` and `make bist-netlist` replay on the final netlist. Other targets: `make synth`, `make place`,
`make timing`, `make picture`, `make latency`, `make reset-x`, `make scan-shift` (about 8 minutes, not in
CI), `make cases` (regenerates tests/cases/ from the model), `make receiver-stats` (frame losses of the receiver over seeded burst streams, about 3 minutes at 4 jobs, not in CI).

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, Verilator, Icarus Verilog, KLayout, and Python 3 with numpy. ngspice serves only
to recompute the decap cells' capacitance (flow/decap_capacitance.cir).

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | the RTL, one module per file; rtl/lib/ holds the wrappers of SRAMs, clock cells and synchronizers |
| tb/ | the self-checking top-level bench |
| model/ | the Python reference model and the case generator |
| tests/ | test cases (tests/cases/, generated by the model), the latency and reset checks |
| constraints/ | the SDC of each mode, built from pieces by clock and interface |
| flow/ | ORFS settings and the project's own OpenROAD stages |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | the specification (plan.rst), the interface, the review table and the integration notes |
| runs/ | the table of runs and the records of the runs that decided something |
