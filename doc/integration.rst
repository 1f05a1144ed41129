=================
Integration notes
=================

Scorodite-RSU replaces the single-element baseband on the gantry board and keeps its package and pinout.
It needs three clocks from the board, the ADC's forwarded clock among them, a core supply, an I/O supply
and a host that drives the configuration ring and, in production test, the TAP. All signal pads are 3.3 V
CMOS, inputs through ``sg13g2_IOPadIn`` and outputs through ``sg13g2_IOPadOut16mA``. Port timing and
formats are given in the interface specification. These notes cover what the board and the host must do
around them.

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
