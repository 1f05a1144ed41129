=============
Design review
=============

The plan was reviewed against the requirements before design work started. The review worked concrete
cases through the plan step by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards) and recomputed its
budgets. Findings R1 to R13 came from the first pass, and R14 to R19 from a second pass over the revised
plan. Every finding was fixed in the plan before the RTL, and the design description and the interface
specification state the result. R20 came from placement and a trial clock tree, where the TDO path of
R10 missed its budget at the slow corner, and its fix changed the TAP's TDO timing.

The plan for release 1.2 (spare, decoupling and revision cells in the base layers) was reviewed the same
way against the requirements and the released project, and gave E1 to E6. Each was fixed in the plan
before that work.

The changes that followed release 1.2 (bit timing no longer frozen in a frame, sequences under five
octets counted nowhere, and the report port on core_clk with a one-in-four enable) were reviewed the same
way and gave F1. The review found no fault in the 38-bit bound on what a gap, a preamble, a bit sync and
one missed opening flag can give, the move rules against a joint subcarrier step, the multicycle paths of
the report port in every mode, or the report reset's clock-gated synchronizer.

The receiver changes after release 1.3 (a limited alignment share in the combiner, the early end of a bit
after a late boundary move) were reviewed the same way, against the RTL as well, and gave G1 to G3. The
review found no fault in the wrap of the early boundary for ``bit_cycles`` 2 to 8, the minimum bit
lengths, two moves within one bit, a move decided in the cycle of a bit end, the accumulator's range (at
most 1,032 of 2,047), or the combiner with a blocked, inverted or noise-only element and with the opposed
pair of ``+test=faded``.

The receiver changes that followed (votes only on full-size cycles, alignment driven by the combined sum)
were reviewed the same way and gave H1 to H4. The review found no fault in the reference size at reset
and through a gap of zero samples, the 5-bit compare, the operand from which the cycle size is taken,
a transition inside a cycle, eight front-end datapaths instead of four, the 1.5 MHz subcarrier, the
timing of the sum against the alignment update, a sum of exactly zero, or an inverted or noise-only
element.

No fault was found in the pad count, the pad pitch against the die, the macro stack, the SRAM read path,
the insertion delay, or the ADC and report port budgets. The first synthesis came out at about twice the
planned cell count, and the core, die, pad pitch and regions were derived again from it in the plan.

The last column names the runs that cover each finding. Bench runs are given by their ``+test=`` value,
and ``model.verify`` is the reference model's own receiver run (``python3 -m model.verify``). For E1 to
E6 it names the check and what release 1.2's layout B15 and its release run S9 showed (runs/signoff.rst),
with B16, a second build of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Each carrier loop turns its own prompt to 0 or 180 degrees, so a pair product of buffered prompts
       reads 0 or 180 degrees for every transponder, and loops split four and four cancel in the combiner.
     - Buffers keep the prompt rotated back by the element's NCO phase (the phase as received). Combining
       aligns each element's sign to a reference.
     - ``workload`` (phase within 546 LSB of the model), ``faded``, ``model.verify`` (random carrier NCO
       phases)
   * - R2
     - moderate
     - One March sequencer with a 9-bit address wraps a 256-word table at count 256 and reads a 1 where it
       expects a 0, so clean macros fail.
     - One ``march_seq`` per depth, both started at the same edge.
     - ``bist``. S4 and S5: BIST on the final netlist (``make bist-netlist``) passes on clean macro models
       and logs a stuck-at bit injected into each of the ten macros with its address
   * - R3
     - moderate
     - The ring's reset synchronizer swallows the first two ``ring_clk`` edges after ``rst_n``, so the
       first configuration lands two bits off.
     - The host gives two idle ``ring_clk`` cycles after reset, as the interface specification requires.
     - every bench run (ring read back after ``rst_n``), ``reset_tap`` (``rst_n`` in mid-frame, then a
       write)
   * - R4
     - moderate
     - Counted from the first transfer, latency was about 26 cycles of 24, and element 0 waited 80 ns
       longer than element 7 with the old bus format.
     - Lane-serial bus, every element complete on the tenth transfer. 22 cycles budgeted.
     - ``make latency`` (worst 21 of 24 cycles, identical in all eight elements, ``adc_clk`` 200 ppm
       either way)
   * - R5
     - serious
     - An ADC-only reset cleared the write pointer and kept the read pointer, so the core saw up to 7 sets
       in a 4-deep FIFO and ran three sets late for good.
     - The ADC reset covers capture and both pointers, with the read side released by its own
       synchronizer. The core reset leaves the FIFO alone.
     - ``reset_adc``, ``reset_core``
   * - R6
     - serious
     - Shadow registers changed on ``ring_clk`` under core logic: a step going from 0x3FFF to 0x4000 could
       be read as 0x7FFF for a cycle and leave a quarter-turn error, and a counter read could tear.
     - Update toggle synchronized into the core, which copies the stable shadow. Status read from a
       snapshot frozen on a synchronized request.
     - ``config`` (change in mid-frame), counters read while counting in every case run. S4 and S5:
       sign-off crossings pass (14 of 14 crossings listed in S5)
   * - R7
     - serious
     - A rigid 12-cycle slot against an asynchronous ADC clock filled the FIFO in about 3 ms at +100 ppm and
       then dropped a set every millisecond. Exact bench clocks showed no drop.
     - Slots start when a set is waiting and end within 11 cycles. Dropped sets are counted.
     - ``ppm_fast``, ``ppm_slow``, ``workload`` (``dropped_sets`` 0), ``make latency`` (200 ppm either way)
   * - R8
     - moderate
     - Report builder and port were under different resets, so a report reset sent a fragment as a record
       and a core reset or BIST start joined two records. Backpressure stalled the lane locator.
     - Store-and-forward FIFO, commit on the last byte, the port restarts at a record start, and a record
       without room is dropped and counted.
     - ``reset_report``, ``reset_core``, ``backpressure``, ``make reset-x`` (port outputs known from
       ``rst_n`` on)
   * - R9
     - moderate
     - The gather window was eight bit periods, but address k can be rewritten k+1 bit periods after the
       closing flag, so a gather in seven passes read overwritten words.
     - One address per step for all eight buffers, ascending, starting within 16 cycles of the closing flag.
     - ``frames`` (back-to-back frames sharing a flag)
   * - R10
     - serious
     - TDO on the falling TCK edge through the 30 mA pad at 5 pF took 5.16 ns of the 5.0 ns left on chip,
       and its flop was the farthest TCK sink.
     - 16 mA pad, ``tap_tdo`` beside ``ring_clk``, the flop on its own branch. This was not enough once
       derived again from the placed design, and R20 replaces the falling-edge launch.
     - S4 and S5: sign-off setup met in every mode at every corner, ``tap_tdo`` included, as for R20
   * - R11
     - moderate
     - The IR workload averaged over the whole BIST run with start and read-out, about 0.65 of the
       macros' power, so a grid passing 1.6% would be at 2.4 to 3.1% at 1.25 times the real figure.
     - Power window from the first March operation to the tables' last, every macro accessed each cycle,
       printed by the bench and held in the limits.
     - ``bist`` (window printed). S4 and S5: sign-off power 132.4 mW over the window on the final layout,
       static drop VSS 0.818% and VDD 0.805% against 1.6%
   * - R12
     - moderate
     - Tapping the SRAM clocks 0.3 ns early used 0.57 to 0.63 ns of the 0.6 ns skew budget once gated
       branches were counted.
     - SRAM clocks balanced with their tile registers, SRAM input hold met with delay cells (about 2%).
     - S5: ``make clock-tree``, core_clk insertion 2.874 ns and skew 0.576 ns at slow (2.879 and 0.574 ns
       in S4); ``make hold-buffers``, 0.99% of the cell area in func and bist, 0.17% in shift and 0.06% in
       capture (the same in S4)
   * - R13
     - moderate
     - The west region, 560 um wide, had room for 73% of the synthesized cells at a final density of 0.65,
       but the plan put about 80% there.
     - Buffer and table blocks flush with the east core edge, ``report_tx`` in channel C. With the core
       derived from the first synthesis the west region is 871 um wide and holds 72% of the placed cells
       at a density of 0.534.
     - ``make check-floorplan`` (utilization, keep-outs, east edge), placed density in the detailed
       placement's region report
   * - R14
     - serious
     - Per-bit alignment to the reference element: seven elements at +10 and a reference at -1 give -71
       instead of +69, so when the reference is blocked every frame is lost.
     - Alignment signs from products with the sign of the combined sum, accumulated over many bits and
       held, with the strongest element as reference counted twice in the sum.
     - ``faded`` (elements blocked and inverted, the reference moving off a blocked one), ``model.verify``
   * - R15
     - serious
     - Subcarrier loops locked half a cycle apart negate one prompt, which the carrier rotation does not
       undo: a true 20 degrees between elements 2 and 3 reads -160 degrees and gives a wrong lane.
     - Stored prompt negated where the element's subcarrier NCO phase differs from the reference's by a
       quarter cycle or more.
     - ``model.verify`` (subcarrier NCOs of three elements half a cycle off), ``workload`` phases against
       the model
   * - R16
     - serious
     - No unit recovered the bit boundary. A burst starting 20 samples off the chip's count was integrated
       over halves of two bits and lost.
     - One bit-timing function for all elements on a common cycle grid, acquired in the eight preamble
       zeros wherever the burst starts, and held while a frame is stored.
     - ``workload``, ``frames`` and ``faded``, with bursts at random sample offsets
   * - R17
     - moderate
     - The track tables power up with random valid bits, and a hash collision had no defined outcome, so
       a transponder could stay untracked and the model and RTL could differ.
     - Valid sweep of 256 cycles after every datapath reset. A different ID replaces the entry.
     - ``frames`` (two IDs with one hash), ``reset_core``, ``bist`` (new tracks after the run). S4 and S5:
       sign-off's gate-level runs pass on the synthesized and the final netlist from three random starts
       and from all ones, which fill the memories too
   * - R18
     - serious
     - After a core reset the full ADC FIFO released four stale sets first, and more than 20 following sets
       broke the 24-cycle latency limit.
     - The FIFO read side keeps reading and discards every set while the datapath is in reset.
     - ``reset_core`` (every set after the release processed), ``bist``, ``make latency`` (eight soft
       resets, each long enough to fill a FIFO that stopped reading)
   * - R19
     - serious
     - In shift and capture the inverted TDO clock launched half a period late and left 4.0 ns and 4.17 ns,
       less than the output pad alone after clock tree synthesis.
     - The TDO flop launches on the rising ``core_clk`` edge in test modes. Since R20 it sits on the
       ring_clk tree, which the test clock mux feeds from the ``core_clk`` pad.
     - ``reset_tap`` (TDO shifts IDCODE on the rising ``core_clk`` edge in test mode). S4 and S5: sign-off
       setup met in shift and capture at every corner, ``tap_tdo`` included (a trial tree had missed
       capture by 0.27 ns, as ``ring_out`` did); ``make scan-shift-final`` flushes all eight chains on the
       final netlist
   * - R20
     - serious
     - TDO launched on the falling TCK edge has 5.0 ns on chip after the 20 ns budget, but the path takes
       about 5.8 ns at the slow corner: the ``ring_clk`` input pad on its falling edge 0.7 to 1.1 ns, the
       clock inverter and mux, the flop's clock-to-output, and the ``sg13g2_IOPadOut16mA`` pad 3.5 ns into
       5 pF (3.73 ns with derate and wire). The flow's timing of the trial clock tree read -1.37 ns on
       ``tap_tdo`` at the slow corner. The pad is the fastest at this load, and the load is the board's.
     - TDO launches from a rising-edge flop on the ring_clk tree, which leaves 30 ns to the pin. The flop
       loads at each rising edge the bit that the IR or selected data register will hold in bit 0 after
       that edge when the next state is Shift-IR or Shift-DR, and 0 otherwise, so a host sampling on the
       rising edge reads the same bits. The inverted TDO branch is removed. The interface specification
       lists the change as a deviation from IEEE 1149.1.
     - ``bist`` and ``reset_tap`` (TDO read 20 ns before the rising edge and at it). At the change, a
       one-off comparison with the falling-edge RTL over 60,000 random TAP steps found every bit equal (not
       kept in the repository). S4 and S5: sign-off setup met in func, bist and capture at every corner,
       ``tap_tdo`` included, where the flow's trial tree had read -0.27 ns in capture
   * - E1
     - serious
     - Decap cells in every free site before detailed routing leave gaps of one to three sites. The ECO then
       adds about 260 cells (17 for design rules and 241 hold delay cells on B7), many in the SRAM
       channels, with every other cell locked, so detailed placement fails (DPL-0036) and the release build
       stops in ``make eco``.
     - The insertion leaves a free gap of at least one delay cell about every 20 um of row, and more along
       the SRAM pin edges. The ECO removes the decaps under the spots that its new or resized cells need
       before it legalizes.
     - the release build from an empty build folder through the ECO stage, and the ECO stage's record of
       the decaps it removed. B15: 309 ECO cells legalized at the first try after 114 of 42,171 decaps
       beside them were removed (B8: 181 cells, 80 decaps)
   * - E2
     - serious
     - Decap regions ranked from the sign-off command's per-instance power report. That report does not
       exist yet when ``make signoff`` builds the layout, and in a used build folder it belongs to the
       previous layout, so two builds of one commit differ in the base layers that a later metal-only ECO
       must match.
     - Regions are ranked by query on the flow's own database at that stage (clock leaf buffers, front-end
       modules, SRAM tiles).
     - two builds of one commit from empty build folders, compared by ``final.def``. B15 and B16 (release
       commit 273ae48, 8 threads) give identical files, as did B8 and B9 (1082f98) and B12 and B13
       (157a9b3)
   * - E3
     - serious
     - Spare ``sg13g2_dfrbp_1`` flops are not scan flops, so the floorplan and scan check fails in CI, and a
       fix that uses one as a state bit adds a register that no chain reaches.
     - Spare flops are ``sg13g2_sdfrbp_1`` with SCE on ``scan_en``, D tied low and RESET_B tied high,
       stitched into the chains by placement like every other flop (about 27 a chain, so the balance
       holds).
     - ``make check-floorplan`` (floorplan and scan check), and the scan shift on the final netlist with
       the spares in the chains (``make scan-shift-final``). B15: 10,200 scan flops, 168 of them spares, in
       8 chains of 1,275; the floorplan and scan check, the scan flush and the scan table's replay on the
       final netlist pass in S9's own checks
   * - E4
     - moderate
     - ``repair_tie_fanout`` in the floorplan stage replaces the revision tie cells with new ones at their
       loads and drops the unused ones, so no pair is left to swap in metal.
     - The revision pairs are dont_touch from synthesis on, placed side by side and fixed beside
       ``tap_ctrl``, listed in the spare-cell view and held by the floorplan check.
     - the floorplan check of the four revision pairs (present, adjacent, fixed) with its bad case; the
       IDCODE read in the testbench and the BIST cycle table's replay on the final netlist. S9's own checks
       on B15: the pairs pass and the bad case, a tie-low moved ten cell widths away, fails; S9: bench and
       gatesim pass
   * - E5
     - moderate
     - The spare grid left out the centre channel (lane locator, BIST sequencers), whose rows lay up to
       about 420 um from any module, about three times the plan's 150 um.
     - The grid covers every standard-cell region, the centre channel included, and the spare-cell view
       reports the largest distance from a row to a module.
     - the largest row-to-module distance in the spare-cell view. B15: 147.0 um on the final database
   * - E6
     - moderate
     - Decap sized from the whole 132 mW (0.92 nC a cycle) needs 7.6 nF for 10% droop, more than twice the
       3.5 nF that all free sites could hold.
     - Sized per power-grid region from the standard-cell switched charge alone (the SRAMs and pads supply
       their own), counting the intrinsic capacitance of the non-switching logic, against a stated droop
       budget, and shown to fit the free sites.
     - the plan's derivation, and the decap capacitance per region from the final database. B8: 1,269 pF
       in the free sites outside the ECO's reserve, which with the logic's own 0.61 nF is 22% of what the
       per-cycle bound asks for; B15: 1,276 pF in 42,057 cells after the ECO, with the logic's 0.61 nF
       again 22%. The bound stays open, as the plan states
   * - F1
     - minor
     - A gap of exactly seven bit periods of zero samples after a closing flag that ends on symbol 0: the
       first gap bit gives a data zero, the next six give ones, and when the next burst's first bit reads
       as symbol 0 the window holds a flag, not the abort that the interface specification promised.
     - The interface specification says that a gap of eight bit periods or more ends as an abort and one
       of seven as an abort or a flag. Either ends no frame, so the counters stay exact.
     - the specification's wording. No bench case has a gap of exactly seven bit periods; the
       ``restart`` bursts in ``+test=frames`` (gaps of 28, 0, 90 and 300 sets) keep the counters exact
   * - G1
     - moderate
     - With ``bit_cycles`` 6 (1.5 MHz) a bit of four cycles lasts 312 or 336 core cycles, and the loop
       engine is busy until about 324 cycles after the bit end (18 to the bit start, 306 for its two
       passes). A four-cycle bit that ended earlier was refused and ran on to the boundary's next turn,
       ten cycles over two line bits. The early end makes four-cycle bits more frequent at 1.5 MHz; a move
       back by two cycles had the same fault before it.
     - A bit end that finds the engine busy is taken at the next cycle end. The plan states the engine's
       time against the shortest bit at both subcarrier frequencies.
     - ``+test=config`` ends with the ``slow`` case at 1.5 MHz, in which one bit end waits a cycle in the
       receiver harness; receiver statistics at 1.5 MHz (runs/receiver.rst, R2)
   * - G2
     - minor
     - The plan said that the move back after a wrong move in a frame's first 40 bits is forward by two
       cycles and gives a bit of ten cycles. Undoing a move back by three cycles is a move forward by
       three, which gives eleven cycles.
     - The plan's wording
     - the plan
   * - G3
     - minor
     - The plan and the combiner's comment said that an accumulator turns within about five bits. From
       +1024 under full opposite shares it runs 768, 544, 348, 177, 27 and -104, so it turns at the sixth.
     - The plan's and the comment's wording
     - the plan and ``rtl/element_combiner.v``
   * - H1
     - moderate
     - Alignment driven by the combined sum alone: a new burst whose loops lock four against four at
       equal amplitudes, after a burst that left every accumulator at +1024. The sum has no sign, every
       accumulator takes the same noisy step, and the signs agreed after 6 to 19 bits (mean about 11,
       300 seeds of a combiner testbench), against 6 under the reference rule. The margin to the first
       opening flag fell from 18 bits to 5.
     - The reference element enters the sum twice, which settles such a split towards its side.
     - the same combiner testbench, 300 seeds: 297 agree after 6 bits and 3 after 7; a reference that
       slips among seven equal elements still turns only itself; receiver statistics (runs/receiver.rst,
       R3)
   * - H2
     - serious
     - The bit sum took each element's prompt in proportion to its amplitude. An element at 480 LSB among
       seven at 64 LSB is the reference and weighed about twice the seven others together, so a half-turn
       slip of its loop inverted the symbol, and the accumulators, which follow the symbol, turned the
       seven good elements instead of the slipped one. A frame was lost inside the stated conditions.
     - Each element enters the bit sum with the accumulators' limited share (prompt over 8, +-128), the
       reference twice: any one element weighs at most 256 against the others' 7 x 128.
     - bench case ``turn`` (element 7 at 480 LSB turning by half a turn in mid-frame); receiver
       statistics (runs/receiver.rst, R4)
   * - H3
     - minor
     - The loop engine's header, the fix of R14 above and the README still described alignment to the
       reference's sign.
     - The texts
     - the texts
   * - H4
     - minor
     - The plan said a cycle votes only at a quarter of the last one's size. One leading-one position
       lower accepts a quarter to a half, so a cycle at 0.35 to 0.55 of the last one, which carries
       signal, is sometimes refused and its vote moves to the next cycle.
     - The plan's and the comment's wording. No vote is lost, only moved by one cycle, and the next full
       cycle carries the same transition.
     - the plan and ``rtl/subcarrier_correlator.v``; receiver statistics (runs/receiver.rst, R3)

The checks that had to wait for the final layout passed in the release runs S4 and S5: the scan shift
through every chain on the final netlist, insertion delay and skew of the clock trees (core_clk 2.874 ns
and 0.576 ns at slow in S5), the hold-buffer area in every mode, and sign-off timing of ``tap_tdo`` after
the clock tree in all four modes. They passed again in release 1.2's run S9 (core_clk 2.678 ns and
0.337 ns at slow). The sign-off run records give the figures.

Mutants that change no output
=============================

Three survivors of the sign-off command's mutant draw (default seed) change no output under any input.
The command's own proof does not finish for them within its time limit, so they stay counted as
survivors. The reasons follow.

Mutant 1 (``subcarrier_correlator.v``, line 72) holds bit 3 of ``step_q`` at 0 in the compare with 6 in
datapath 3, which then also fires at step 14 of an odd set. In the netlist that the command mutates, the
compare feeds only the operation code, not the position select, so at step 14 the correlator decimates
position 0 (element 6) a second time: ``sample_q`` of element 6 becomes the even plus twice the odd mixer
output. Step 14 comes only when no set has arrived for 14 cycles, and odd_q flips at every set, so the set
that follows is even. Position 0 is read only at steps 5 to 10 of an odd set (decimation at step 5,
cycle, early and late at steps 7 to 9), while an even set uses position 1 at steps 1 to 4 and loads
``sample_q`` of position 0 with its own mixer output at step 5 (``load_even``). The wrong word is therefore
overwritten before any operation reads it, and no other register sees the extra operation (the cycle,
bit and hold registers change only on the cycle, early, late and prompt operations). A reset in between
clears the word as well. The faded run with idle ADC cycles after every third set reaches step 14 in odd
sets and gives the same records with and without the mutant.

Mutant 30 (``rsu_clk_gate.v``, line 9) holds the test enable of buffer tile 0's BIST clock gate at 0, so
its compare and log registers are clocked only in BIST mode even when ``scan_en`` is high. The RTL has no
scan chain, so ``scan_en`` differs from 0 only in opening clock gates, and the mutant shows only if one of
those registers would load a new value while ``bist_mode`` is low. The log registers change only on
``bist_clear`` or a failing compare. ``bist_clear`` is high only in the first cycle of a run, and a
failing compare needs ``cmp_check_q``, which is loaded from ``cmp_access_q`` and that from the buffer
sequencer's ``op_cmp_q``, which is 0 whenever the sequencer is idle. After a run the controller leaves
``bist_mode`` high for two edges after the sequencer's last operation, so both compare stages hold 0 when
the gate closes. The address stages can follow an idle sequencer whose clock ``scan_en`` opens (after a
reset its address counts up), but they are read only by a failing compare, and every run loads them
again from the running sequencer for 512 cycles before its first compare. Every register behind the gate
therefore holds the same value at every compare with and without the mutant, and so does every output.

Mutant 109 (``lane_locator.v``, line 364) takes the datapath reset off ``spacing_q``. The register is
read only by its own next-state logic and by the condition that raises ``read_q``, and its next-state
logic keeps running: while the datapath reset holds ``read_q`` at 0, ``spacing_q`` counts down and is 0
within five core_clk edges, during the reset or, if core_clk stops during it, after the release.
``read_q`` can rise only in the gather state, which the locator reaches only on a good frame from frame
recovery, which the same reset clears. A good frame needs a flag, at least 48 frame bits and a closing
flag after the release, far more than five cycles, so ``spacing_q`` is 0 in both designs at the first
cycle in which a read could start, and they are identical from then on.

Three more survivors came with the limited alignment share and the early bit end, after which the
receiver decodes the bench's cases despite them. Each can change an output, but only where the
specification asks for nothing or the checks allow the change, so no test of the bench should catch them.

Mutant 7 (``element_combiner.v``, line 119) holds bit 1 of element 1's alignment word at 1. Forcing the bit
never flips the word's sign by itself; it raises the word by at most about 16 to 24 in its steady state,
since the word leaks an eighth a bit. The word settles at eight times element 1's mean share, the prompt
over 8 limited to 128, so the sign can change only if element 1's prompt averages about -16 to -24 against
the reference, an amplitude of about 1 LSB. From 64 LSB on the share sits at its limit and the word at
+-1024, and an element with noise alone adds a few LSB to a bit sum that the others carry. The faded run
gives byte-identical records with and without it.

Mutant 90 (``frontend_nco.v``, line 225) makes element 4's replica octant for the even sample follow the
odd one, so its replica is the square wave sampled at the odd set alone, half a set late and without zero
samples. Element 4's subcarrier loop takes out the shift and sits about a tenth of a cycle from the other
elements, well short of the quarter cycle at which stored prompts are negated. A real replica leaves the
carrier angle alone, and element 4's angle enters pairs 3 and 4 with opposite signs, so the mean phase
moves by 1 to 4 LSB in the exact-phase sub-tests (tolerance 8) and by up to 129 LSB with element 4 the
strongest (tolerance 546). The only arrangement that exposes it puts element 4 half a turn from the
others, where the specification does not check the phase.

Mutant 97 (``subcarrier_correlator.v``, line 272) stops elements 2 and 3 from voting for symbol
transitions and changes nothing else. Under the specification every element carries the same symbols at
10 dB or more, and a vote does not depend on amplitude, so the six other voters place the same boundary
with slightly slower bin growth. The weak, pairs, drawn and strong cases pass with it. It showed before
only with elements 2 to 5 alone carrying signal, which the specification does not ask to decode.

Mutant 98 (``loop_engine.v``, line 517), which keeps element 2's previous carrier angle at 0, also came
through the faded run after the change, because seven other elements decode without element 2. The
``strong`` case, with element 2 at 480 LSB and the others at 100 LSB at the carrier offset limit, makes
element 2 the reference, and its frame is lost with the mutant.

