===========================
Production test procedures
===========================

Scorodite-RSU is tested in two parts. Full scan covers the standard cells through eight chains that enter
at ``adc_data[0:7]`` and leave at ``rpt_data[0:7]``, with every clock tree driven from the ``core_clk``
pad while ``test_mode`` is high. A memory BIST in the RTL runs March C- on all ten SRAM macros at 120 MHz
in functional mode, and the tester starts it and reads its result through the TAP on ``ring_clk`` (TCK).
This document gives both procedures at the pins, so that a tester program can be built without the RTL.
Port timing and the TAP registers are specified in the interface specification, and the figures below
follow it and the shift and capture constraints.

Make writes each procedure as a plain cycle table from the final database (see Cycle tables), and the
final-netlist simulations replay exactly these tables. The figures in this document are from layout B7,
the layout of release 1.1, whose pads and chains are those of B6 (release 1.0).

Scan
====

Pins and settings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     - Every clock tree from the ``core_clk`` pad, every domain reset from ``rst_n``.
   * - ``scan_en``
     - 1
     - 0
     - Changed only while ``core_clk`` is stopped.
   * - ``rst_n``
     - 1
     - 1
     - Low only at the start, with ``core_clk`` stopped.
   * - ``core_clk``
     - 25 MHz pulses
     - two 120 MHz pulses
     - Stopped high between the two.
   * - ``adc_data[0:7]``
     - scan-in of chains 0 to 7
     - held
     -
   * - ``rpt_data[0:7]``
     - scan-out of chains 0 to 7
     - not strobed
     -
   * - ``tap_tms``, ``tap_trst_n``
     - 1
     - 1
     -
   * - every other input
     - 0
     - 0
     - ``ring_clk``, ``ring_in``, ``ring_load``, ``tap_tdi``, ``adc_clk``, ``adc_frame``,
       ``adc_data[8:15]``, ``rpt_ready``.

``ring_out``, ``tap_tdo``, ``rpt_clk``, ``rpt_valid`` and ``rpt_last`` are not strobed in scan.

Cycle timing
------------

Each tester cycle starts with the inputs, then ``core_clk`` falls, the outputs are strobed and
``core_clk`` rises. The rising edge takes the cycle's scan-in bits, and the strobe sees the scan-out bits
that the previous cycle's rising edge launched. Times are from the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Event
     - Shift (40 ns, 25 MHz)
     - Capture (8.333 ns, 120 MHz)
     - Constraint
   * - inputs change
     - 0.0 ns
     - 0.0 ns
     - 16 ns and 2.0 ns after the rising edge
   * - ``core_clk`` falls
     - 4.0 ns
     - 2.167 ns
     - 50% duty cycle
   * - outputs strobed
     - 20.0 ns
     - 6.0 ns
     - valid 16 ns before the next rising edge in shift
   * - ``core_clk`` rises
     - 24.0 ns
     - 6.333 ns
     -

The shift constraints time every input 16 ns after the rising ``core_clk`` edge and every output 16 ns
before the next one, and the capture constraints time the inputs 2.0 ns after the edge. In shift the
inputs therefore change 16 ns after the previous rising edge and the outputs are strobed 4 ns before the
next. A chain that opens on a rising-edge flop has a scan-in latch that is open while that flop's clock
is high, so a scan input may also change right after the rising edge without a hold problem.

Chains
------

``make chain-order`` traces every chain in the final database from its scan-in port, through the input
pad, the SCD pins of the scan flops and the D pins of the latches, to the scan-out mux and the output
pad, counting inversions on the way. It writes the order flop by flop to
``build/flow/views/scorodite_rsu_chains.txt``: one ``chain`` line with the ports, the counts, the shift
depth and the inversion from scan-in to scan-out, then one line for each element in shift order, with its
kind (``flop``, ``lockup`` or ``scanin``), the edge on which a flop shifts (``rise`` or ``fall`` of
``core_clk``), the inversion from the scan-in pad to its input, and its instance name.

.. list-table:: Chains of layouts B6 and B7
   :header-rows: 1
   :widths: 6 10 10 7 8 17 21 21

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Depth
     - Latches
     - First flop
     - Last flop
   * - 0
     - W1
     - E4
     - 1,254
     - 1,254
     - scan-in
     - ``u_cfg_ring/snapshot_q[40]``
     - ``u_trk_tile_b/rdata_q[60]``
   * - 1
     - W2
     - E5
     - 1,254
     - 1,254
     - scan-in, lockup after flop 558
     - ``u_cfg_ring/ring_q[169]``
     - ``u_lane_locator/read_addr_q[5]``
   * - 2
     - W3
     - E6
     - 1,254
     - 1,254
     - scan-in, lockups after flops 966 and 1,063
     - ``g_frontend[3].u_frontend/u_nco/g_element[1].phase_q[8]``
     - ``g_buf_tile[7].u_buf_tile/rdata_q[30]``
   * - 3
     - W4
     - E7
     - 1,254
     - 1,254
     - scan-in, lockup after flop 1,233
     - ``g_frontend[2].u_frontend/u_nco/g_element[0].phase_q[16]``
     - ``u_report_tx/run_q``
   * - 4
     - W6
     - E10
     - 1,254
     - 1,254
     - scan-in
     - ``g_frontend[2].u_frontend/u_nco/table_value_q[3]``
     - ``u_lane_locator/im_low_ring_q[42]``
   * - 5
     - W7
     - E11
     - 1,254
     - 1,254
     - scan-in
     - ``u_adc_fifo/rd_gray_q[1]``
     - ``u_lane_locator/im_low_ring_q[25]``
   * - 6
     - W8
     - E12
     - 1,254
     - 1,254
     - scan-in, lockup after flop 554
     - ``u_adc_fifo/g_entry[0].data_q[88]``
     - ``u_lane_locator/re_prod_q[4]``
   * - 7
     - W9
     - E13
     - 1,254
     - 1,253
     - lockups after flops 16 and 265
     - ``u_adc_capture/fall_data_q[0]``
     - ``g_buf_tile[3].u_buf_tile/rdata_q[31]``

Instance names are shortened by their common ``u_core/`` prefix and the synthesis suffix (for example
``$_DFFE_PN0P_``), both of which the chain-order view keeps. The 10,032 scan flops are all on a chain, and
no chain inverts. Chain i enters at ``adc_data[i]`` and leaves at ``rpt_data[i]``.

The depth is the number of shift cycles from driving a bit on a scan input to strobing it on the scan
output. It equals the length, except in chain 7, whose first 16 flops are the ADC's falling-edge capture
registers. The first of them takes the bit at the falling edge of the cycle in which it is driven, so chain
7 is one cycle shorter than its length.

Chain test
----------

The chain test shifts known bits through every chain and expects each of them at the scan output after
the chain's depth. A bit driven in cycle n is strobed in cycle n + depth, inverted where the chain inverts.
The table runs these steps:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Step
     - Cycles
     - Content
   * - ``reset``
     - 3
     - ``rst_n`` low for two cycles and high for one, with ``core_clk`` stopped high.
   * - ``flush``
     - 1,318
     - 0011 repeated on every chain. Every flush bit is strobed, the last ones during ``load``.
   * - ``load``
     - 1,254
     - Pattern A in (a PRBS-15 sequence of its own on each chain), flush out.
   * - ``unload``
     - 1,254
     - Pattern B in, pattern A out. Every bit of pattern A is strobed.
   * - ``capture``
     - 4
     - One capture cycle, below.
   * - ``unload_capture``
     - 1,254
     - Pattern C in, the captured response out, not strobed.
   * - ``unload_c``
     - 1,254
     - 0011 in, pattern C out. Every bit of pattern C is strobed.

Before the first flush bit arrives, the scan outputs show what ``rst_n`` left in the chains, and they are
not strobed. For example, chain 5 has a depth of 1,254, so the first flush bit, driven in the first flush
cycle, is strobed 1,254 cycles later, and bit k of pattern A, driven in cycle k of ``load``, is strobed in
cycle k of ``unload``. In all, 3,826 bits are strobed on each chain (3,828 on chain 7).

Capture cycle
-------------

A capture cycle follows a complete load:

#. One shift cycle without a clock pulse, in which ``scan_en`` goes low.
#. Two capture cycles at 8.333 ns. The first rising edge launches from the loaded state and the second
   captures the response at speed.
#. One shift cycle without a clock pulse, in which ``scan_en`` goes high.
#. The unload of the response while the next pattern is loaded.

The table contains this cycle with pattern B as its load, but it does not strobe the response, because
the project has no ATPG tool to predict it. The production patterns (loads and expected unloads) must come
from an ATPG run on the final netlist with the chain-order view above, and they use this capture cycle and
its timing. Note that 128 of the response bits are unknown in simulation: they come from the SRAM read
registers of the two track tables in chain 0, which take the outputs of macros that were never written.
An ATPG program must treat the read register of every tile in the same way.

Memory BIST
===========

The BIST runs in functional mode, with ``test_mode`` and ``scan_en`` low and ``core_clk`` running at
120 MHz from before ``rst_n`` rises to the end of the read-out. The tester drives ``ring_clk`` as TCK at
20 MHz and holds ``ring_load`` low. Every other input is held at 0.

TAP registers
-------------

The IR is 4 bits long and captures 0001. Codes and registers are those of the interface specification
(TAP):

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Instruction
     - Code
     - Bits
     - Use
   * - ``IDCODE``
     - 0001
     - 32
     - In the IR after every TAP reset. Reads 0x15C0D001.
   * - ``MBIST_CTRL``
     - 1000
     - 1
     - Bit 0 = 1 at Update-DR starts a run.
   * - ``MBIST_STATUS``
     - 1001
     - 12
     - Bit 0 ``done``, bit 1 ``pass``, bit 2 + i the fail flag of macro i.
   * - ``MBIST_LOG``
     - 1010
     - 240
     - 24 bits for each macro i, at 24i to 24i + 23.
   * - ``BYPASS``
     - 1111
     - 1
     - Every other code.

.. list-table:: ``MBIST_LOG`` entry of macro i
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 24i
     - ``fail``
     - At least one read of the macro mismatched.
   * - 24i + 1 to 24i + 9
     - ``fail_addr``
     - Address of the first mismatching read in March order (bit 8 is 0 for the tables).
   * - 24i + 10 to 24i + 15
     - ``fail_bit``
     - Lowest mismatching bit of that read.
   * - 24i + 16 to 24i + 23
     - ``fail_count``
     - Mismatching reads, saturating at 255.

Macros 0 to 7 are the element buffers of elements 0 to 7 (512 words of 32 bits), macro 8 is track table A
and macro 9 track table B (256 words of 64 bits). Registers are shifted out bit 0 first, and TDI enters
at the top bit.

TCK cycle
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Time
     - Constraint
   * - ``tap_tms``, ``tap_tdi``, ``rst_n``, ``tap_trst_n`` change
     - 0 ns
     - 10 ns after the previous rising TCK edge, within the 20 ns input budget
   * - TCK falls
     - 15 ns
     - 50% duty cycle
   * - ``tap_tdo`` strobed
     - 35 ns
     - valid 20 ns before the rising edge, hold 0
   * - TCK rises
     - 40 ns
     - takes TMS and TDI

The strobe in a cycle in which the TAP is in Shift-IR or Shift-DR gives the bit that the cycle's rising
edge shifts out, so the bits come out in the cycles of the shift states, bit 0 first. In every other cycle
``tap_tdo`` is strobed low.

Start
-----

The sequence from power-up to the start takes 87 TCK cycles. The reset holds ``rst_n`` and ``tap_trst_n``
low for four cycles (200 ns) with TCK stopped high, and both rise at the start of the next cycle, 40 ns
before a rising TCK edge. The TAP then stays in Test-Logic-Reset for two rising edges, whatever
``tap_tms`` is, and follows it from the third. TMS and TDI are listed cycle by cycle, left to right:

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Step
     - TMS
     - TDI
     - TAP after the last edge
   * - reset release
     - 1 1 0
     - 0 0 0
     - Run-Test/Idle
   * - read ``IDCODE``
     - 1 0 0, 31 x 0, 1, 1 0
     - 0 0 0, 32 x 0, 0 0
     - Run-Test/Idle
   * - IR = ``MBIST_STATUS``
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 1 0 0 1, 0 0
     - Run-Test/Idle
   * - read ``MBIST_STATUS``
     - 1 0 0, 11 x 0, 1, 1 0
     - 0 0 0, 12 x 0, 0 0
     - Run-Test/Idle
   * - IR = ``MBIST_CTRL``
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 0 0 0 1, 0 0
     - Run-Test/Idle
   * - write ``MBIST_CTRL`` = 1
     - 1 0 0, 1, 1 0
     - 0 0 0, 1, 0 0
     - Run-Test/Idle, run started

The IR bits are shifted LSB first, so the code 1001 is sent as 1 0 0 1 and 1000 as 0 0 0 1. The rising
TCK edge of the last cycle leaves Update-DR and starts the run. We call its time t. The ``IDCODE`` and the
first ``MBIST_STATUS`` read are not needed to start the run, but they check the TAP, and the status must
read 0x000 before a run.

Wait
----

The interface specification (Memory BIST) gives the timing that sets the wait. The start request reaches
the macros at the fourth or fifth ``core_clk`` edge after t (edge S), and March C- takes 10 operations a
word, one a cycle: 2,560 cycles on the 256-word tables and 5,120 on the 512-word buffers. The last buffer
operation is at edge S + 5,119 and ``done`` is set at edge S + 5,121, so at the latest at edge 5,126,
which is t + 42,715 ns at 8.333 ns. ``done`` crosses into TCK through two flops, and a Capture-DR at the
fourth or a later rising TCK edge after it reads the result. Every TCK edge from t + 42,915 ns qualifies,
and the first TCK edge after that at 20 MHz is edge 859 after t (t + 42,950 ns).

After the start, the table loads ``MBIST_STATUS`` into the IR (10 cycles), waits 846 cycles in
Run-Test/Idle with TMS low, and then takes 3 cycles to the edge that leaves Capture-DR, which is edge 859.
A tester that runs TCK or ``core_clk`` slower must recompute the wait from the same figures, and it may
wait longer.

Read-out and expected values
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Step
     - TMS
     - TDI
     - Expected TDO on a clean part
   * - read ``MBIST_STATUS``
     - 1 0 0, 11 x 0, 1, 1 0
     - all 0
     - 0x003: bits 0 and 1 high
   * - IR = ``MBIST_LOG``
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 0 1 0 1, 0 0
     - IR capture 0001
   * - read ``MBIST_LOG``
     - 1 0 0, 239 x 0, 1, 1 0
     - all 0
     - all 240 bits low
   * - back to Test-Logic-Reset
     - 1 1 1 1 1
     - 0
     - low

A clean part therefore fails no strobe of the table. Every IR scan also strobes the captured 0001 (bit 0
high, in the first shift cycle), which checks the TAP on every instruction.

Decoding a fail
---------------

On a faulty part the failing strobes are all in the last ``MBIST_STATUS`` and ``MBIST_LOG`` reads. Each
strobe row of a register read carries the bit's name as its label (for example ``MBIST_LOG[72]``), so a
datalog of failing labels gives the bits that read 1 where the clean part reads 0, and
``MBIST_STATUS[1]`` reads 0 instead of 1. For a bit k of ``MBIST_LOG`` the macro is i = k / 24 (whole
part), and k - 24i selects the field in the entry table above. The address, bit and count are the binary
values of their fields.

For example, with bit 17 of address 300 of buffer 3 stuck at 1, ``MBIST_STATUS`` reads 0x021 (strobes
``MBIST_STATUS[1]`` and ``[5]`` fail) and 9 strobes of ``MBIST_LOG`` fail, at bits 72 (``fail``), 75, 76,
78 and 81 (``fail_addr`` = 300 = 100101100 in binary), 82 and 86 (``fail_bit`` = 17) and 88 and 89
(``fail_count`` = 3). A bit stuck at 1 fails the three r0 reads (count 3), and a bit stuck at 0 the two r1
reads (count 2).

Deviations from IEEE 1149.1
---------------------------

The interface specification (TAP) lists the deviations. A tester program must allow for these:

- There is no boundary-scan register, so no EXTEST or SAMPLE/PRELOAD test can be run.
- The IR and the data registers update on the rising TCK edge that leaves Update-IR or Update-DR. A
  program that stops TCK in Update-DR has not started the run until the next rising edge.
- ``tap_tdo`` is never tri-stated and is low outside Shift-IR and Shift-DR, so it is strobed low there
  rather than masked or strobed for high impedance.
- ``tap_tdo`` changes just after the rising TCK edge. It must be strobed before the rising edge, as the
  table does, and never after the falling edge.
- TCK is shared with the configuration ring, so ``ring_load`` must stay low while the TAP is used.
  ``rst_n`` resets the TAP as well as ``tap_trst_n``, and the first two rising TCK edges after either
  rises are lost.

Cycle tables
============

``make procedures`` writes the two tables from the final database: ``scorodite_rsu_scan_procedure.txt``
from the chain-order view and ``scorodite_rsu_bist_procedure.txt`` from the TAP codes and the BIST timing,
both in ``build/flow/views/`` (``tests/procedures/write_procedures.py`` is the generator). With
``FINAL_RESULTS`` naming another routed run, both come from that run's ``final.odb``. The first line of
each table says that it is generated.

A table is plain text with one keyword a line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``procedure NAME``
     - The first line that is not a comment.
   * - ``hold V PIN...``
     - Inputs held at V (0 or 1) for the whole procedure.
   * - ``clock PIN PERIOD``
     - An input clock that runs freely at PERIOD ns, in any phase to the cycles.
   * - ``timeset NAME PERIOD``
     - A cycle of PERIOD ns, timed by the next three lines.
   * - ``drive T PIN...``
     - These inputs change T ns into the cycle.
   * - ``pulse FALL RISE PIN``
     - This clock is high at the start of the cycle, falls at FALL and rises at RISE.
   * - ``strobe T PIN...``
     - These outputs are compared T ns into the cycle.
   * - ``columns PIN...``
     - The pins of each row, in order.
   * - ``step NAME``
     - The rows that follow belong to this step.
   * - ``TIMESET N COLUMNS [LABEL]``
     - A row: N cycles of this timeset with the same values.

A bus name such as ``adc_data[0:7]`` stands for its bits in the order written, so the row token for it
starts with ``adc_data[0]``. Inputs take 0 or 1. A pulsed clock takes ``P`` for its pulse or 1 to stay
high for the cycle. Outputs take ``L`` or ``H`` for a strobe that expects 0 or 1, and ``X`` for none. A
label names the register bit that the row strobes. Every chip input is held, driven, pulsed or free
running, and every timeset times exactly the table's columns.

For example, this row of the scan table (in step ``unload``) is one shift cycle that drives 1 into chains
0, 2, 4 and 6 and 0 into the others, and expects 1 from chains 2, 4, 6 and 7 and 0 from the others::

    shift 1 1 1 1 P 10101010 LLHLHLHL

and this row of the BIST table strobes the fail flag of buffer 3::

    tck 1 1 1 P 0 0 L MBIST_LOG[72]

Verification on the final netlist
=================================

``make scan-shift-final`` replays the scan table on the routed netlist in Icarus, with the kit's cell,
pad and SRAM models and 100 ps on every flop and latch output, and compares every strobe. ``make
bist-netlist`` replays the BIST table with clean macro models, then with one bit stuck in each of the ten
macros in turn. A stuck run must fail no strobe outside the last status and log reads, and those must
decode into the stuck bit's macro, address and bit and the count given above. Each replay is also run on
a table with one wrong expected bit, which must fail at exactly that strobe. ``make signoff`` runs all of
them.

.. list-table:: Layout B7, in the release run S5
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Result
     - Figures
   * - ``scan-shift-final``
     - pass
     - every chain at its depth, 3,826 strobes a chain (3,828 on chain 7), none wrong, 496 s
   * - ``test-scan-shift-final-bad``
     - fails as it should
     - one expected bit of chain 5 inverted in ``unload``: chain 5 fails at that strobe alone, 623 s
   * - ``bist-netlist``
     - pass
     - 1,220 TCK cycles, clean models 0 failing strobes, each of the ten stuck bits decoded with its
       macro, address, bit and count, 11 runs four at a time in 125 s
   * - ``test-bist-netlist-bad``
     - fails as it should
     - a bit stuck in buffer 6 against the clean expectation: 10 strobes fail
   * - ``test-bist-procedure-bad``
     - fails as it should
     - ``MBIST_LOG[72]`` expected high on clean models: that strobe alone fails

The simulations use zero-delay cells apart from the 100 ps outputs, so they check the sequences and the
expected values, not the timing. The cycle timing rests on the sign-off timing of modes ``shift``,
``capture`` and ``bist``. The captured response is not compared (see Capture cycle).
