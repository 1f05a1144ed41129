=================
Integration notes
=================

Scorodite-RSU replaces the single-element baseband on the gantry board and keeps its package and pinout.
It needs three clocks from the board, the ADC's forwarded clock among them, a core supply, an I/O supply
and a host that drives the configuration ring and, in production test, the TAP. All signal pads are 3.3 V
CMOS, inputs through ``sg13g2_IOPadIn`` and outputs through ``sg13g2_IOPadOut16mA``. Port timing and
formats are given in the interface specification. These notes cover what the board and the host must do
around them, the views handed off with the layout, and what sign-off has shown of it.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Supply
     - Range
     - Pads
     - Instances
   * - VDD
     - 1.2 V +-10%
     - S14, W5, N7, N11, E8
     - ``u_pad_vdd_s0``, ``u_pad_vdd_w0``, ``u_pad_vdd_n0``, ``u_pad_vdd_n1``, ``u_pad_vdd_e0``
   * - VSS
     - 0 V
     - S1, W10, N9, N13, E14
     - ``u_pad_vss_s0``, ``u_pad_vss_w0``, ``u_pad_vss_n0``, ``u_pad_vss_n1``, ``u_pad_vss_e0``
   * - IOVDD
     - 3.3 V +-10%
     - S5, W13, N6, N10, N14, E15
     - ``u_pad_iovdd_s0``, ``u_pad_iovdd_w0``, ``u_pad_iovdd_n0`` to ``n2``, ``u_pad_iovdd_e0``
   * - IOVSS
     - 0 V
     - S15, W0, N8, N12, N15, E0
     - ``u_pad_iovss_s0``, ``u_pad_iovss_w0``, ``u_pad_iovss_n0`` to ``n2``, ``u_pad_iovss_e0``

Pad positions count from 0 from the west end of the south and north sides and from the south end of the
west and east sides. Every supply pad must be bonded. The core grid is designed for the highest load, a
BIST run with all ten memories active, with 1.6% static drop at that power when all five VDD and five VSS
pads are connected.

Operating power
---------------

The grid is sized for the parallel BIST run, which sign-off measures at 134.5 mW over its window (S21). In
operation the chip draws less. The figures below are our own estimate, not a sign-off figure, made by
``make operating-power`` on release 1.6's layout B33 (runs/runs.rst). The activity comes from the testbench's sustained workload run
(``+test=workload``) on the RTL, which Verilator traces into a SAIF file over 2.75 ms of simulated time,
reset and configuration included. Every register of the final netlist whose name matches an RTL register
bit takes that bit's toggle rate and duty (10,006 of 10,245, 97.7%, the spare flops and the re-encoded
state registers being left out), and so do the outputs of the pads, clock cells and SRAMs that the RTL
instantiates, and the input ports. OpenSTA propagates activity to every other net and reads the typical
SPEF of the final layout. Glitches are not counted.

.. list-table:: Functional mode, typical corner (1.20 V, 25 C), layout B33
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (uW)
     - Total (mW)
   * - sequential
     - 41.63
     - 0.63
     - 16.9
     - 42.27
   * - combinational
     - 5.64
     - 10.39
     - 12.3
     - 16.04
   * - clock tree
     - 29.17
     - 14.18
     - 15.0
     - 43.36
   * - SRAM macros
     - 2.63
     - 0
     - 13.1
     - 2.64
   * - pads (core side)
     - 0.58
     - 1.79
     - 0.04
     - 2.37
   * - total
     - 79.63
     - 26.99
     - 57.3
     - 106.68

Leakage is 101.7 uW at the slow corner (1.08 V, 125 C), 57.3 uW at typical and 72.6 uW at the fast corner
(1.32 V, -40 C), decap cells included. The I/O supply's own current is not in these figures.

On-die decoupling holds about 1.9 nF (1.26 nF of decap cells and about 0.6 nF in the logic that does not
switch), which covers about a fifth of the charge that one ``core_clk`` cycle draws within the 8% droop
budget of the plan. The rest must come through the supply pads within the cycle, so the board should
connect every VDD and VSS pad with the lowest inductance that the package allows and place its own
decoupling next to them.

Pads
====

The table below lists every pad of layout B27 in the order in which it sits on its side, with
the centres of its I/O cell and of its 70 um bond pad. Every signal output is an ``sg13g2_IOPadOut16mA``
fed by a core-side buffer that the table names. The table is generated from the final database by
``make pad-table``, so it changes only with the layout.

.. include:: pads.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Source and board notes
   * - ``core_clk``
     - 120 MHz
     - A board oscillator, 50% duty cycle. The pad is in the south-west corner (S0).
   * - ``adc_clk``
     - 50 MHz
     - Forwarded by the ADC with its data, on both edges. It may come from a reference of its own, and it
       need not be locked to ``core_clk``. The chip tolerates 200 ppm between the two, either way.
   * - ``ring_clk``
     - up to 20 MHz
     - From the host. It is also TCK. It may stop between accesses.
   * - ``rpt_clk``
     - 30 MHz
     - Output, ``core_clk`` divided by 4. The receiver captures ``rpt_data``, ``rpt_valid`` and
       ``rpt_last`` on its next rising edge.

The sample rate follows ``adc_clk`` and the processing follows ``core_clk``. A board with both clocks
within 100 ppm of nominal, as ordinary oscillators are, keeps their ratio within the 200 ppm that the chip
is specified and tested for. A slow ADC only leaves the core idle for longer between sets. A fast one
would drop sets, counted in ``sets_dropped``, only once a set came in fewer than 11 core cycles.

Board signals
=============

The chip's budgets assume that every input is driven like an ``sg13g2_buf_4`` and every output sees 5 pF
of board load. The 16 mA output pad takes about 3.5 ns into 5 pF at the slow corner and about 0.18 ns more
for each further pF. ``tap_tdo`` is launched on the rising TCK edge and has ample margin at 5 pF (the
design description gives the figures). The 5 pF load is above the 2.1 pF maximum capacitance that the
pad's Liberty gives for its pad pin, but within its delay tables (1 to 15 pF), and the timing uses those
tables.

The ADC lanes and ``adc_frame`` must be routed with ``adc_clk`` so that every lane is valid 4.0 ns after
each clock edge at the chip's pads. ``rpt_clk`` should be routed with ``rpt_data``, ``rpt_valid`` and
``rpt_last``, which leave on the same edge through matched pads, and ``rpt_ready`` must reach the chip
within 14 ns after the rising ``rpt_clk`` edge at the pad. The ADC's outputs must be 3.3 V CMOS.

Port budgets
============

These are the budgets that sign-off timed, as the mode constraints set them and the specification's
limits bound them. Every budget counts from the clock's edge at its pad, every input is driven by an
``sg13g2_buf_4`` and every output sees 5 pF. Each clock carries 0.25 ns of setup and 0.05 ns of hold
uncertainty, and cells and nets a 5% derate, early and late.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Ports
     - Modes
     - Clock
     - Input delay, min / max
     - Output delay, min / max
   * - ``adc_data[15:0]``, ``adc_frame``
     - func, bist
     - ``adc_clk``, 20 ns, both edges
     - 0.0 / 4.0 ns
     -
   * - ``rpt_ready``
     - func, bist
     - ``rpt_clk``, 33.333 ns
     - 0.0 / 14.0 ns
     -
   * - ``rpt_data[7:0]``, ``rpt_valid``, ``rpt_last``
     - func, bist
     - ``rpt_clk``, 33.333 ns
     -
     - 0.0 / 14.0 ns
   * - ``ring_in``, ``ring_load``, ``tap_tdi``, ``tap_tms``, ``tap_trst_n``
     - func, bist
     - ``ring_clk``, 50 ns
     - 0.0 / 20.0 ns
     -
   * - ``ring_out``, ``tap_tdo``
     - func, bist
     - ``ring_clk``, 50 ns
     -
     - 0.0 / 20.0 ns
   * - every port
     - shift
     - ``core_clk``, 40 ns
     - 0.0 / 16.0 ns
     - 0.0 / 16.0 ns
   * - every port
     - capture
     - ``core_clk``, 8.333 ns
     - 0.0 / 2.0 ns
     - 0.0 / 0.0 ns

``rpt_clk`` is a clock generated on its own output pad, so the report port is timed against the edge that
leaves the chip with it. ``rst_n`` is asynchronous in every mode, so only its delay is bounded
(8.333 ns) and it has no hold requirement. ``test_mode`` and ``scan_en`` are
constants in each mode and carry no budget. In operation, ``adc_data[0:7]`` also reach the heads of the
scan chains, whose paths are bounded to 8.333 ns and have no hold check, because no flop selects them
while ``scan_en`` is low.

Reset and start-up
==================

#. Hold ``rst_n`` and ``tap_trst_n`` low while the supplies come up, and keep ``rst_n`` low for at least
   100 ns after they are stable. The clocks need not run meanwhile.
#. Release ``rst_n`` and ``tap_trst_n`` at least 10 ns away from a rising ``ring_clk`` edge, with
   ``core_clk`` running. ``rpt_clk`` starts within 6 ``core_clk`` cycles.
#. Give two ``ring_clk`` cycles with ``ring_load`` low and ``tap_tms`` high. These edges are lost to the
   reset synchronizers.
#. Shift the 256-bit configuration image in, bit 0 first, and pulse ``ring_load`` for one ``ring_clk``
   cycle. The chip works with its reset values if the board needs no change.
#. The ADC may run from power-up. Sets are taken from the fourth rising ``adc_clk`` edge after reset, and
   the track tables are cleared in the first 256 core cycles, long before the first frame can complete.

The soft-reset bits in the ring restart the core datapath, the ADC capture or the report port alone, and
the host clears a bit with a later load to release its domain. The interface specification says what each
of them keeps.

Ring and TAP
============

The ring and the TAP share ``ring_clk`` as their clock and are never used at once. Every rising
``ring_clk`` edge with ``ring_load`` low shifts the ring, and every rising edge moves the TAP state machine
by ``tap_tms``.

- While the host uses the ring, it holds ``tap_tms`` high (or ``tap_trst_n`` low). The TAP then goes to
  Test-Logic-Reset within five edges and stays there, with IDCODE in its IR. The host must have left the
  TAP in Run-Test/Idle or Test-Logic-Reset, because from a shift state a high ``tap_tms`` passes through
  Update. A BIST run in progress is not disturbed.
- While the host uses the TAP, it holds ``ring_load`` low. The configuration in use does not change, but
  the ring register shifts with every TCK edge, so the host shifts a complete 256-bit image before its next
  ``ring_load``.
- The host samples ``tap_tdo`` at the rising TCK edge, as IEEE 1149.1 requires. TDO changes just after
  that edge, not at the falling edge, so a host must not sample it later than the rising edge (the
  interface specification gives its timing).

Between two loads the host always shifts the whole ring, 256 bits for each chip on a daisy chain, which
also keeps loads the required 8 ``ring_clk`` cycles apart. A status read is two such write cycles: the
first load freezes the counters, the second moves them into the ring, and the shift after it brings them
out while it writes the configuration again.

Test mode pins
==============

On the board ``test_mode`` and ``scan_en`` are held low. On the tester they select scan:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Use with ``test_mode`` high
   * - ``core_clk``
     - Clocks every domain: 25 MHz in shift, 120 MHz pulses in capture. ``rpt_clk`` follows it.
   * - ``scan_en``
     - High to shift, low to capture.
   * - ``adc_data[0:7]``
     - Scan-in of chains 0 to 7, sampled while ``core_clk`` is high. The scan flush drives them 16 ns
       after the rising edge.
   * - ``rpt_data[0:7]``
     - Scan-out of chains 0 to 7.
   * - ``rst_n``
     - Resets every domain directly, without the synchronizers.
   * - other inputs
     - Ordinary inputs of the captured logic.

The ADC must be held off the bus or disconnected while the tester drives ``adc_data``, and the report
receiver must ignore ``rpt_data`` in test mode. The memory BIST runs in functional mode with ``test_mode``
low: the tester clocks ``core_clk`` at 120 MHz and uses ``ring_clk`` as TCK to start the run and read the
result about 43 us later.

Hand-off views
==============

Every view is built from the final database and the files of the finish stage. ``make views`` builds them
into ``build/flow/views`` and then reads each one back with the tool that would use it, and the target
fails if any view does not load. ``make signoff`` builds them too. ``FINAL_RESULTS`` names the results
folder of another routed run (for example ``make views FINAL_RESULTS=path/to/results``), which must hold
``final.odb``, ``final.def``, ``final.gds`` and the three SPEF files. None of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - Corners or modes
     - Built from, and read back by
   * - ``scorodite_rsu.gds``
     - one
     - The finish stage's GDS with seal ring, the kit's metal fill and our Activ and GatPoly fill (``make
       gds``). KLayout reads it and checks the single top cell, the die outline and the metal, fill, seal
       ring and passivation layers.
   * - ``scorodite_rsu.lef``
     - one
     - ``write_abstract_lef`` on the final database. OpenROAD reads it with the technology LEF, checks the
       block's size against the die, and links it as a block into a small board-level design.
   * - ``scorodite_rsu_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
     - ``write_timing_model`` in functional mode, one session for each corner with only that corner's
       libraries and SPEF loaded. OpenROAD reads each, checks its operating point, links it into the
       board-level design and times one input and one output through it.
   * - ``scorodite_rsu.v``
     - one
     - ``write_verilog`` on the final database without the cells that have no signal pin (fill, I/O fill,
       corners and supply pads), as the sign-off command writes the netlist that it proves and simulates
       from the same database that LVS compares with the GDS. OpenROAD links it with each corner's libraries.
   * - ``scorodite_rsu_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - maximum, nominal and minimum RC
     - Copies of the finish stage's ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef``,
       which must be extracted as sign-off extracts (the kit's OpenRCX rules with the cut resistances, and
       a capacitance scale of 1.12, 1.00 and 0.88). The views extract nothing themselves. Each is read onto the netlist in
       that corner's session, and every driver must be annotated but those of the 42 port nets, which
       join a pad to its bond pad by abutment and have no wires.
   * - ``scorodite_rsu_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - func, shift, capture, bist
     - ``write_sdc`` of each mode's constraints on the final netlist, with clocks propagated. Each is read
       onto the netlist, where no name may match nothing and ``check_setup`` must find no unclocked
       register, loop or unconstrained endpoint.

The read-back checks are ``make view-checks``, and ``make test-view-checks-bad`` runs each of them on a
copy of its view cut off halfway, which must fail.

Note the following before using the timing models:

- They model functional mode alone. ``test_mode`` and ``scan_en`` have no arcs, and the shift and capture
  modes are timed from the netlist with their own SDC.
- They carry no arcs for the report port (``rpt_data``, ``rpt_valid``, ``rpt_last``, ``rpt_ready`` and
  ``rpt_clk``). The port is timed against ``rpt_clk``, which the chip divides from ``core_clk`` itself,
  and ``write_timing_model`` relates arcs only to clock input ports. The generated clock on the
  ``rpt_clk`` pad is removed before the model is written, because it would otherwise give ``rpt_clk``
  arcs from itself, which OpenSTA rejects when it reads the file. The report port's budgets are those
  of the table above.
- The board's driving cell is left out of the models, so that its delay is not counted into every input
  arc.

Sign-off status
===============

.. The figures in this section come from one sign-off run and the own checks on the same layout. For a
   later run, replace the run line and both tables from that run's record.

**Run: sign-off run S21 on layout B33** (``make signoff`` from a fresh clone of commit ce921dc with an
empty build folder, run again from the ECO stage on at commit 8d9ded5 in the same folder, after the
ECO's last routing step had stopped on a name clash). The verdict was ``SIGNOFF OPEN``, so the design is
not signed off: every check passed except one item of routing, the top layer, which the sign-off command
cannot judge for this die and which stands as a fault of the check. Every own check passed. The figures
below are those of the sign-off run record S21 and the back-end run record of B33.

.. list-table:: Passed
   :header-rows: 1
   :widths: 34 48 18

   * - Check
     - Result
     - Run
   * - setup and hold, every mode and corner
     - setup met (0 ns at the scan lockup latches, which borrow; 0.135 ns at a register in capture); hold
       +0.062 ns at a register (capture, fast), +0.084 ns in the other modes; output hold +0.098 ns at
       ``rpt_data[7]`` (fast), met at every report output
     - S21 on B33
   * - electrical
     - no slew, capacitance or fanout over Liberty's limits at any corner in any mode
     - S21 on B33
   * - clocks
     - worst clock slew 67.9 ps against 150; port skew 0.390 ns against 0.5 in capture, 0.400 ns against 0.6 on adc_clk in func
     - S21 on B33
   * - parasitics
     - every loaded net extracted whole at every corner
     - S21 on B33
   * - drc, lvs, antenna, routing rules
     - no marker of the kit's deck or the density deck outside the black-boxed macro and pad cells; lvs
       24 of 24 items; 0 antenna nets; 0 router rule violations, opens or shorts
     - S21 on B33
   * - equiv, rtl, gatesim, bench, coverage, mutants
     - the bench runs pass on the RTL, the synthesized and the final netlist; lines 99.30%, branches 98.21%;
       mutants 27 of 30 and 16 of 20
     - S21 on B33
   * - crossings, constrained, exceptions, sdc
     - every crossing listed with its reason; every endpoint constrained in every mode; 30 exceptions,
       each with a reason
     - S21 on B33
   * - power, ir
     - 134.5 mW at the typical corner over the parallel-BIST window; VSS 0.90%, VDD 0.80% against 1.6%
     - S21 on B33
   * - goals
     - 12.001 core cycles a set, 0 sets dropped, die 6,606,956 um2
     - S21 on B33
   * - own checks
     - ``core_clk`` insertion 2.752 ns and skew 0.404 ns at slow; hold buffers under 1% of the cell area
       in every mode; scan flush and the scan table's replay through every chain, spare flops included;
       BIST on clean models and with a stuck bit in each of the ten macros, logged with its address and
       bit
     - ``make own-checks``, B33's build

.. list-table:: Open
   :header-rows: 1
   :widths: 34 48 18

   * - Item
     - Figure
     - Run
   * - routing top layer
     - the 42 signal ports counted above Metal5 at their TopMetal2 bond-pad pins, with no wire above
       Metal5; listed as a fault of the check, with the own layout check standing in
     - S21 on B33
