==========================
Scorodite-RSU interface
==========================

Scorodite-RSU takes lane-serial samples of eight antenna elements from an external ADC, decodes the
transponder frames in them and sends one 16-byte record per good frame out of a byte port. A host
configures it over a register ring and tests it over an IEEE 1149.1 TAP. This document gives what is seen
at the pads, in the ring and in the TAP registers. Every figure below is one that the testbench or the
reference model relies on.

Pads
====

The die has 64 pads, 16 a side: 42 signal pads, 5 VDD, 5 VSS, 6 IOVDD and 6 IOVSS. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. No pad is bidirectional or tri-stated. A pad
position such as S9 gives the side and the place on it, counted from 0 from the west end of the south and
north sides and from the south end of the west and east sides.

Budgets hold in modes ``func`` and ``bist`` and count from the clock's edge at its pad. An input budget
is the latest time after the launching edge at which the input is valid, with a hold of 0 after the
sampling edge. An output budget is the time before the next sampling edge from which the output is valid,
with a hold of 0. The board drives every input like an ``sg13g2_buf_4`` and loads every output with 5 pF.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 10 40 25

   * - Port
     - Dir
     - Pad
     - Clock
     - Function
     - Budget
   * - ``core_clk``
     - in
     - S0
     - own
     - Core clock, 120 MHz. In test modes it clocks every domain.
     - clock
   * - ``rst_n``
     - in
     - S2
     - async
     - Chip reset, active low.
     - asynchronous
   * - ``test_mode``
     - in
     - S3
     - static
     - 1 selects scan (shift and capture). Low in operation and BIST.
     - static in ``func``
   * - ``scan_en``
     - in
     - S4
     - static
     - 1 shifts the scan chains while ``test_mode`` is 1. Low in operation.
     - static in ``func``
   * - ``ring_in``
     - in
     - S6
     - ring_clk
     - Configuration ring serial input.
     - 20 ns after rising ``ring_clk``
   * - ``ring_load``
     - in
     - S7
     - ring_clk
     - Configuration ring load strobe.
     - 20 ns after rising ``ring_clk``
   * - ``ring_out``
     - out
     - S8
     - ring_clk
     - Configuration ring serial output, bit ``R[0]``.
     - 20 ns before rising ``ring_clk``
   * - ``ring_clk``
     - in
     - S9
     - own
     - Ring clock, 20 MHz at most, and TCK of the TAP.
     - clock
   * - ``tap_tdo``
     - out
     - S10
     - ring_clk
     - TAP data out, changes after the rising TCK edge.
     - 20 ns before rising TCK
   * - ``tap_tdi``
     - in
     - S11
     - ring_clk
     - TAP data in.
     - 20 ns after rising TCK
   * - ``tap_tms``
     - in
     - S12
     - ring_clk
     - TAP mode select.
     - 20 ns after rising TCK
   * - ``tap_trst_n``
     - in
     - S13
     - async
     - TAP reset, active low.
     - asynchronous
   * - ``adc_data[0:3]``
     - in
     - W1 to W4
     - adc_clk both
     - ADC lanes 0 to 3. Scan-in of chains 0 to 3 in test modes.
     - 4.0 ns after each ``adc_clk`` edge
   * - ``adc_data[4:7]``
     - in
     - W6 to W9
     - adc_clk both
     - ADC lanes 4 to 7. Scan-in of chains 4 to 7 in test modes.
     - 4.0 ns after each ``adc_clk`` edge
   * - ``adc_data[8:9]``
     - in
     - W11, W12
     - adc_clk both
     - ADC lanes 8 and 9.
     - 4.0 ns after each ``adc_clk`` edge
   * - ``adc_frame``
     - in
     - W14
     - adc_clk rise
     - High with the first transfer of a sample set.
     - 4.0 ns after each ``adc_clk`` edge
   * - ``adc_clk``
     - in
     - W15
     - own
     - ADC forwarded clock, 50 MHz, data on both edges.
     - clock
   * - ``adc_data[10:15]``
     - in
     - N0 to N5
     - adc_clk both
     - ADC lanes 10 to 15.
     - 4.0 ns after each ``adc_clk`` edge
   * - ``rpt_ready``
     - in
     - E1
     - rpt_clk
     - Receiver ready.
     - 14 ns after rising ``rpt_clk``
   * - ``rpt_last``
     - out
     - E2
     - rpt_clk
     - High with byte 15 of a record.
     - 14 ns before rising ``rpt_clk``
   * - ``rpt_valid``
     - out
     - E3
     - rpt_clk
     - Byte on ``rpt_data`` is valid.
     - 14 ns before rising ``rpt_clk``
   * - ``rpt_data[0:3]``
     - out
     - E4 to E7
     - rpt_clk
     - Report byte, bits 0 to 3. Scan-out of chains 0 to 3 in test modes.
     - 14 ns before rising ``rpt_clk``
   * - ``rpt_clk``
     - out
     - E9
     - core_clk / 4
     - Forwarded report clock, 30 MHz.
     - clock
   * - ``rpt_data[4:7]``
     - out
     - E10 to E13
     - rpt_clk
     - Report byte, bits 4 to 7. Scan-out of chains 4 to 7 in test modes.
     - 14 ns before rising ``rpt_clk``

The supply pads take the remaining positions: VDD at S14, W5, N7, N11, E8. VSS at S1, W10, N9, N13, E14.
IOVDD at S5, W13, N6, N10, N14, E15. IOVSS at S15, W0, N8, N12, N15, E0.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``core_clk``
     - 120 MHz (8.333 ns)
     - board
     - 50% duty cycle. 25 MHz in scan shift, 120 MHz in scan capture.
   * - ``adc_clk``
     - 50 MHz (20 ns)
     - ADC
     - Data on both edges, so the budget assumes 10.0 ns half periods. Asynchronous to ``core_clk``, and
       its ratio to ``core_clk`` may be up to 200 ppm either side of 50/120.
   * - ``ring_clk``
     - 20 MHz at most
     - host
     - Clocks the ring and is TCK. Asynchronous to both other clocks. It may stop between accesses.
   * - ``rpt_clk``
     - 30 MHz (33.333 ns)
     - chip
     - ``core_clk`` divided by 4, 50% duty cycle. Low while ``rst_n`` is low, running within 6
       ``core_clk`` cycles after ``rst_n`` rises, and running during a report soft reset.

ADC bus
=======

Each of the 16 lanes carries one 10-bit two's complement sample per set, MSB first, one bit per
``adc_clk`` edge. Lane ``adc_data[2k]`` carries the I sample of element k and lane ``adc_data[2k+1]`` its
Q sample, for k = 0 to 7. A set is ten transfers on five ``adc_clk`` cycles and starts on a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8 8 8 8

   * - Sampling edge
     - r0
     - f0
     - r1
     - f1
     - r2
     - f2
     - r3
     - f3
     - r4
     - f4
   * - Sample bit
     - 9 (MSB)
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - ``adc_frame``
     - 1
     - x
     - 0
     - x
     - 0
     - x
     - 0
     - x
     - 0
     - x

Here r is a rising and f a falling ``adc_clk`` edge. A transfer is named by the edge that samples it. Its
data may change from 0 ns after the preceding edge and is stable from 4.0 ns after that edge until the
sampling edge. ``adc_frame`` is sampled on rising edges only, so its value at falling edges (x) is
ignored.

At 50 MHz sets follow each other every five cycles (10 MS/s per element), but the chip also accepts gaps
of any number of whole ``adc_clk`` cycles between sets. A set is taken when ``adc_frame`` is high at r0
and low at r1 to r4. If ``adc_frame`` is high again at r1, r2, r3 or r4, the partial set is dropped
without being counted, and that edge becomes r0 of a new set.

A complete set goes into a four-entry FIFO that crosses into ``core_clk``. When the FIFO is full, the
whole set is dropped and ``sets_dropped`` counts it. With ``adc_clk`` within 200 ppm of its nominal
frequency no set is ever dropped, because the core takes a set in at most 11 of the 12 core cycles that a
set lasts.

The latency of a set is counted from its r0 edge to the ``core_clk`` edge at which the mixer output
registers (``mix_i_q`` and ``mix_q_q``) of every element hold it. That edge is at the latest the 24th
rising ``core_clk`` edge after r0, for every set and every phase between the two clocks, and all eight
elements load the set at the same edge.

Uplink signal and frame
=======================

The chip expects the DSRC uplink of a single transponder at a time. The transponder modulates a square
subcarrier of 2 MHz (1.5 MHz by configuration) with binary phase shift keying by the line symbol, at
250 kbit/s. A bit lasts 4 us, which is 8 subcarrier cycles at 2 MHz (6 at 1.5 MHz), 40 sets, and 480
core cycles. The line code is NRZI: a data 0 inverts the symbol and a data 1 keeps it.

.. list-table:: Burst
   :header-rows: 1
   :widths: 28 22 50

   * - Part
     - Length
     - Content
   * - Preamble
     - 16 bit periods
     - Unmodulated subcarrier, for carrier and subcarrier acquisition.
   * - Bit sync
     - 8 bits
     - Data zeros, so the symbol changes at every bit boundary.
   * - Opening flags
     - 16 bits
     - Two flags 0x7E.
   * - Frame
     - 48 bits or more
     - Payload octets, then the two FCS octets, with a zero inserted after every five ones.
   * - Closing flag
     - 8 bits
     - 0x7E. Then the subcarrier stops, or the next frame follows and shares this flag.

Octets are sent LSB first. The first four payload octets are the transponder ID, octet 0 first. The FCS
is the HDLC CRC-16 (x^16 + x^12 + x^5 + 1, preset 0xFFFF, reflected, sent complemented), and a received
frame whose CRC over payload and FCS leaves the residue 0xF0B8 has a good CRC. Seven ones in a row are an
abort.

A frame's bits are those between its opening flag and its closing flag, or the zero ahead of the seven
ones of an abort, after zero-bit removal. A flag or an abort that comes before five whole octets (40 bits)
have been received since the previous flag ends no frame and is counted nowhere. Such a sequence is what
the receiver makes of a gap and the next burst's preamble, which hold no frame. A gap of eight bit periods
or more of zero samples ends as an abort (one of seven as an abort or a flag), and a shorter gap, the
preamble, the bit sync and one opening flag missed during acquisition give at most 38 bits. Every other frame is counted once, by its whole
octets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Frame
   * - ``frames_aborted``
     - Ended by an abort after at least 5 whole octets, or by a closing flag after 5 whole octets (40 to 47
       bits), even when its residue is good.
   * - ``frames_bad_crc``
     - At least 6 whole octets (48 bits), and a bad residue or a length that is not a whole number of
       octets.
   * - ``frames_good``
     - A whole number of octets, at least 6, and a good residue. Each good frame gives one record.

For example a frame of four payload octets and its FCS (48 bits) is good, one of three payload octets and
a correct FCS (40 bits) counts as aborted, one of 50 bits counts as a bad CRC, and one of 39 bits is not
counted.

After an abort the receiver waits for the next flag. Frames longer than 512 bits are decoded and
reported in full, and their lane phase is measured over the first 512 bit periods. Bit periods are
counted from the first bit after the opening flag and include inserted zeros.

Between bursts the ADC may send zero samples or noise. The frame counters can be predicted exactly only
over zero samples, because the symbol stream of noise may contain flags and count short frames.

The chip must decode every frame and report its phase within the tolerance below under these
conditions, which the reference model uses for its stimulus:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Range
   * - Carrier offset
     - within +-20 kHz of the frequency that ``carrier_step`` sets
   * - Subcarrier frequency
     - within +-0.1% of ``subcarrier_step``
   * - Burst start
     - any set, with no relation to earlier bursts
   * - Amplitude per element
     - 64 to 480 LSB peak on I and Q
   * - Signal to noise per element
     - at least 10 dB in the 10 MHz sampled band
   * - Phase of element k
     - k times dphi plus a common phase, dphi = pi sin(angle) for half-wave spacing

A frame must also decode when one element of the eight is inverted or carries noise alone. Its phase is
then not checked.

Report port
===========

The report port sends bytes on ``rpt_data[7:0]`` with ``rpt_valid`` and ``rpt_last``, on the forwarded
clock ``rpt_clk``. The chip launches its outputs just after a rising ``rpt_clk`` edge at the pads. A byte
is transferred at a rising ``rpt_clk`` edge at which ``rpt_valid`` (launched at the previous edge) and
``rpt_ready`` (sampled at this edge) are both high. Once ``rpt_valid`` is high it stays high, and
``rpt_data`` and ``rpt_last`` stay unchanged, until the byte is transferred, unless the port is reset.
The 16 bytes of a record are offered back to back. After the edge that transfers a record's last byte
``rpt_valid`` is low for one cycle, and the next committed record starts at the edge after that. While
``rpt_valid`` is low, ``rpt_last`` is low and ``rpt_data`` has no meaning.

Records pass through a store-and-forward FIFO that holds four records (64 bytes), including the one
being sent. A record is committed to the FIFO with its last byte, and its space is freed when its last
byte is transferred or a report soft reset abandons it. The port sends only committed records, in the
order of their frames. A record that arrives while the FIFO holds four records is dropped whole and counted
in ``records_dropped``, so nothing ahead of the port ever waits for ``rpt_ready``. With ``report_enable``
at 0 records are not offered to the FIFO and are counted nowhere.

A good frame's record is committed within 6,000 core cycles after the last set of its closing flag has
been sampled. An idle port offers it at the first rising ``rpt_clk`` edge after the ``core_clk`` edge at
which it is committed, 1 to 4 core cycles later.

.. list-table:: Record (byte 0 first, ``rpt_data[0]`` is bit 0 of a byte)
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Bits 7:4 are 0xA, bits 3:2 are 0, bit 1 ``replaced``, bit 0 ``new``. The byte is 0xA0 for an update of
       an existing track, 0xA1 for a new track in a free entry, and 0xA3 for a new track that replaced the
       track of another ID.
   * - 1 to 4
     - Transponder ID, payload octet 0 in byte 1.
   * - 5, 6
     - Phase, signed 16 bits, LSB in byte 5, 65536 is one turn.
   * - 7
     - Lane, 0 to 4.
   * - 8
     - Hit count of the track, 1 for a new track, saturating at 127.
   * - 9 to 11
     - Time stamp, 24 bits, LSB in byte 9.
   * - 12, 13
     - Previous phase of the track, LSB in byte 12, 0 for a new track.
   * - 14
     - Payload length in octets without the FCS, 255 for 255 or more.
   * - 15
     - XOR of bytes 0 to 14.

The phase is the mean of the seven phases of element k+1 relative to element k (k = 0 to 6), each
unwrapped against the first before the mean. For a plane wave arriving at ``angle`` with half-wave
spacing it is 32768 sin(angle). The reported phase must lie within +-546 LSB (+-3 degrees) of the
reference model's. The lane is the number of the four lane edges (configuration fields
``lane_edge0`` to ``lane_edge3``) that the phase is greater than or equal to, compared as signed 16-bit
numbers. A test checks the lane only where the model's phase lies more than 546 LSB from every edge.

The time stamp is a 24-bit counter that advances every 1,024 core cycles and wraps. It is cleared by every
reset of the core datapath and sampled in the cycle in which the closing flag is recognized, which is
between 220 and 450 core cycles after the last set of the flag's last bit period has been sampled. The
spread comes from where the receiver places the bit boundary. A test accepts a difference of 1 from the
model.

Tracks
======

The chip keeps up to 256 tracks in two tables indexed by the hash h = id[7:0] ^ id[15:8] ^ id[23:16] ^
id[31:24] of the transponder ID (id[7:0] is payload octet 0). Each good frame looks up its entry:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry found
     - Outcome
   * - Invalid
     - New track: hits 1, previous phase 0, byte 0 = 0xA1.
   * - Valid, same ID
     - Update: hits + 1 (saturating at 127), previous phase = the phase of the last frame, phase history and
       lane updated, byte 0 = 0xA0.
   * - Valid, other ID
     - The new transponder replaces the old track: hits 1, previous phase 0, byte 0 = 0xA3.

Two transponders with one hash (for example the IDs 0x00000001 and 0x00000100) therefore replace each
other on every alternate frame, and each such record has byte 0 = 0xA3. The tables keep the three latest
phases of a track, its lane, hit count and the time stamp of its last frame.

Every reset of the core datapath (``rst_n``, core soft reset, a BIST run) clears the valid bit of every
entry in a sweep of 256 core cycles that ends before the first lookup, so the first frame of every
transponder after any of these resets gives a new track.

Configuration ring
==================

The ring is a 256-bit shift register ``R[255:0]`` on ``ring_clk``, with ``ring_out`` = ``R[0]``. Ring
registers of several chips may be daisy-chained on the board.

On a rising ``ring_clk`` edge with ``ring_load`` low, ``R`` shifts towards bit 0 and ``ring_in`` enters at
bit 255. The host therefore sends the bit for ``R[0]`` first, and 256 edges later every bit is in place.
At each of these edges the host samples ``ring_out`` too, so it reads the old ``R[0]`` first.

A load is one rising edge with ``ring_load`` high, at which ``R`` does not shift. Instead:

#. The configuration shadow takes ``R[127:0]``, which also stays in ``R`` for read-back.
#. ``R[255:128]`` takes the status snapshot that was frozen after the previous load, if that snapshot has
   arrived, and otherwise keeps its value. The first load after ``rst_n`` places zeros there.
#. A request to freeze a new snapshot and a request to update the configuration go to the core.

A status read therefore takes two loads: the first freezes the counters, the second moves them into
``R[255:128]``, and 256 shifts then bring them out. Because the shifts also load a new image, the host
shifts in the configuration it wants to keep while it reads. Two loads must be at least 8 ``ring_clk``
cycles apart, and since every edge between them shifts, the host normally shifts the whole ring (256 bits
per chip on a chain) between two loads. ``ring_clk`` may stop at any time. The snapshot is taken at one
``core_clk`` edge between the load edge and 8 ``ring_clk`` cycles later, and every counter in it is from
that same edge.

After ``rst_n`` rises, the first two rising ``ring_clk`` edges are lost to the ring's reset synchronizer.
The host gives two idle ``ring_clk`` cycles with ``ring_load`` low, and shifts the first bit on the third
rising edge. This count holds when ``rst_n`` rises at least 10 ns away from a rising ``ring_clk`` edge.
``rst_n`` sets ``R[127:0]`` and the shadow to the reset values below and ``R[255:128]`` to 0.

The soft-reset bits act as soon as the load edge has set them, and their domains leave reset after their
own synchronizers once a later load has cleared them (see Resets). Every other field reaches the core
through the update request. The core copies the whole shadow at one ``core_clk`` edge within 6 core
cycles after the load edge, so a field is never used half old and half new.

.. list-table:: Configuration, ``R[127:0]``
   :header-rows: 1
   :widths: 12 22 14 52

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``core_soft_reset``
     - 0
     - 1 holds the core datapath in reset.
   * - 1
     - ``adc_soft_reset``
     - 0
     - 1 holds the ADC capture and its FIFO in reset.
   * - 2
     - ``report_soft_reset``
     - 0
     - 1 holds the report port in reset.
   * - 3
     - ``report_enable``
     - 1
     - 0 discards every record before the FIFO.
   * - 7:4
     - ``carrier_kp_shift``
     - 2
     - Carrier loop proportional gain, 2^-n.
   * - 11:8
     - ``carrier_ki_shift``
     - 5
     - Carrier loop integral gain, 2^-n.
   * - 15:12
     - ``subcarrier_k_shift``
     - 8
     - Subcarrier loop gain, 2^-n.
   * - 39:16
     - ``carrier_step``
     - 0
     - Signed carrier NCO step per 10 MS/s sample, 2^24 is one turn (0.596 Hz per LSB).
   * - 55:40
     - ``subcarrier_step``
     - 26214
     - Subcarrier NCO step per 5 MS/s sample, 2^16 is one cycle. 26214 gives 2 MHz and 19661 gives
       1.5 MHz.
   * - 59:56
     - ``bit_cycles``
     - 8
     - Subcarrier cycles per bit: 8 at 2 MHz, 6 at 1.5 MHz.
   * - 63:60
     - reserved
     - 0
     - Stored and read back, no effect. Written as 0.
   * - 79:64
     - ``lane_edge0``
     - -8192
     - Lane edge, signed, 65536 is one turn (-45 degrees).
   * - 95:80
     - ``lane_edge1``
     - -2731
     - Lane edge (-15 degrees).
   * - 111:96
     - ``lane_edge2``
     - 2731
     - Lane edge (15 degrees).
   * - 127:112
     - ``lane_edge3``
     - 8192
     - Lane edge (45 degrees).

Changing ``carrier_step``, ``subcarrier_step``, ``bit_cycles`` or the loop gains during a burst may lose
that burst's frames. New lane edges apply to every lane decision made after the copy.

.. list-table:: Status snapshot, ``R[255:128]``
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Counter
     - Counts
   * - 159:128
     - ``sets_taken``
     - Sets read from the FIFO and processed, each counted at the first rising ``core_clk`` edge after the
       set is presented to the front ends, at most the 17th after its r0.
   * - 175:160
     - ``sets_dropped``
     - Sets dropped because the ADC FIFO was full.
   * - 191:176
     - ``frames_good``
     - Good frames.
   * - 207:192
     - ``frames_bad_crc``
     - Frames with a bad CRC or a partial octet.
   * - 223:208
     - ``frames_aborted``
     - Aborted or short frames.
   * - 239:224
     - ``records_dropped``
     - Records dropped because the report FIFO was full.
   * - 255:240
     - ``records_committed``
     - Records committed to the report FIFO.

Every counter counts up by one and wraps at its width. The first five live in the core datapath and are
cleared by every datapath reset. The last two live with the report FIFO and are cleared by ``rst_n``
only. Sets discarded while the datapath is in reset count in neither ``sets_taken`` nor ``sets_dropped``.

TAP
===

The TAP follows IEEE 1149.1 with ``ring_clk`` as TCK. Its state machine, IR, data registers and TDO
register all change on the rising TCK edge. Registers shift towards bit 0, TDI entering at the top bit.

TDO changes after a rising TCK edge and is valid 20 ns before the next rising edge, with a hold of 0 after
it. Sampled at a rising edge at which the TAP is in Shift-IR or Shift-DR, it gives bit 0 of the IR or of
the selected data register, and at every other edge it reads 0. These are the bits that a TDO changing on
the falling edge would give. For example, the rising edge that takes an ``IDCODE`` scan from Capture-DR
to Shift-DR puts bit 0 of 0x15C0D001 (a 1) on TDO, and the host samples it at the next rising edge, which
shifts it out.

The IR is 4 bits. It captures 0001 in Capture-IR and holds IDCODE after a TAP reset.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 16 8 8 24 44

   * - Instruction
     - Code
     - Bits
     - Capture-DR
     - Update-DR
   * - ``IDCODE``
     - 0001
     - 32
     - 0x15C0D001
     - no effect
   * - ``MBIST_CTRL``
     - 1000
     - 1
     - 0
     - bit 0 = 1 starts a BIST run, bit 0 = 0 has no effect
   * - ``MBIST_STATUS``
     - 1001
     - 12
     - status below
     - no effect
   * - ``MBIST_LOG``
     - 1010
     - 240
     - log below
     - no effect
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - 0
     - no effect

IDCODE 0x15C0D001 holds version 1 in bits 31:28, part number 0x5C0D in bits 27:12, manufacturer 0 in bits
11:1 (no JEDEC code is assigned), and 1 in bit 0.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 0
     - ``done``: a run has finished since the last start.
   * - 1
     - ``pass``: ``done`` and no macro failed.
   * - 11:2
     - Fail flag of macro 0 to 9 at bit 2 + i.

Macros 0 to 7 are the element buffers of elements 0 to 7, macro 8 is track table A and macro 9 track table
B. While ``done`` is 0 the whole register captures 0, and so does ``MBIST_LOG``. A passing run reads
0x003, and a run in which only macro 3 failed reads 0x021.

.. list-table:: ``MBIST_LOG``, macro i at bits 24i+23 to 24i
   :header-rows: 1
   :widths: 22 18 60

   * - Bits
     - Field
     - Content
   * - 24i
     - ``fail``
     - At least one read of macro i mismatched.
   * - 24i+9 to 24i+1
     - ``fail_addr``
     - Address of the first mismatching read in March order, bit 8 is 0 for the tables.
   * - 24i+15 to 24i+10
     - ``fail_bit``
     - Lowest mismatching bit of that read (0 to 31 for a buffer, 0 to 63 for a table).
   * - 24i+23 to 24i+16
     - ``fail_count``
     - Number of mismatching reads, saturating at 255.

The TAP differs from IEEE 1149.1 in these points:

- There is no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented.
- The IR and the data registers update on the rising TCK edge that leaves Update-IR or Update-DR, not on
  the falling edge in that state.
- TDO is never tri-stated. Outside Shift-IR and Shift-DR it is 0.
- TDO changes after the rising TCK edge, not on the falling edge. The 20 ns output budget leaves only 5 ns
  on chip after a falling edge, which is less than the fixed delays of the ``ring_clk`` input pad and of
  the output pad into 5 pF. A host that samples TDO on the rising edge, as the standard requires, reads
  the same bits as from a falling-edge TDO.
- TCK is shared with the configuration ring (see the integration notes for how the host keeps the two
  apart), and ``rst_n`` resets the TAP as well as ``tap_trst_n``.

Memory BIST
===========

A BIST run tests all ten macros at once with March C- (BIST Architecture Overview, section 4.2.1) on
solid backgrounds of all zeros and all ones. One sequencer drives the eight 512-word buffers and another
the two 256-word tables, and both start at the same ``core_clk`` edge. Every operation takes one core cycle
at 120 MHz, and the comparator checks each read in the cycle after the macro's read register has taken
it.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 10 10 16 14 14 18 18

   * - Element
     - Order
     - Operations per word
     - Cycles, tables
     - Cycles, buffers
     - First edge, tables
     - First edge, buffers
   * - E1
     - up
     - w0
     - 256
     - 512
     - S
     - S
   * - E2
     - up
     - r0, w1
     - 512
     - 1,024
     - S + 256
     - S + 512
   * - E3
     - down
     - r1, w0
     - 512
     - 1,024
     - S + 768
     - S + 1,536
   * - E4
     - down
     - r0, w1
     - 512
     - 1,024
     - S + 1,280
     - S + 2,560
   * - E5
     - up
     - r1, w0
     - 512
     - 1,024
     - S + 1,792
     - S + 3,584
   * - E6
     - up
     - r0
     - 256
     - 512
     - S + 2,304
     - S + 4,608
   * - Total
     -
     -
     - 2,560
     - 5,120
     -
     -

A run starts when Update-DR of ``MBIST_CTRL`` is left with bit 0 = 1. Let t be the time of the rising TCK
edge that leaves Update-DR, and number the ``core_clk`` rising edges after t from 1. Every macro samples
the first March operation at edge S, with S = 4 or 5 (the request crosses a synchronizer, so the phase
between the clocks decides). All ten macros are accessed at every edge from S to S + 2,559, and the buffers
go on to edge S + 5,119. ``done`` is set at edge S + 5,121, when the last compare has reached the logs,
and so no later than t + 5,126 x 8.333 ns (42.7 us). It crosses into TCK through two flops. A Capture-DR
of ``MBIST_STATUS`` or ``MBIST_LOG`` whose TCK edge is the fourth or a later rising TCK edge after the
``core_clk`` edge that sets ``done`` reads the result, and one at the first or second edge reads zeros. At
20 MHz every capture from t + 42,915 ns reads the result.

The testbench prints the power window ``FIGURE bist_start_ns`` = t + 5 x 8.333 ns and
``FIGURE bist_parallel_end_ns`` = t + 2,563 x 8.333 ns. Because S is 4 or 5, this window lies inside the
stretch in which all ten macros are busy at every phase between TCK and ``core_clk``.

A start while a run is busy is ignored, and it does not start a second run afterwards. A start after a run
clears ``done`` and every log before the first read. A run holds the core datapath in reset from the start
to ``done``, and leaves every macro holding zeros. ``rst_n`` clears ``done``, and during a run it ends the
run. ``tap_trst_n`` does not disturb a run.

With one bit of one macro's model stuck, the run must report that macro's fail flag, the stuck bit's
address and bit, and a ``fail_count`` of 2 for a bit stuck at 0 (reads r1 of E3 and E5) or 3 for a bit
stuck at 1 (reads r0 of E2, E4 and E6). The count is of failing reads, not of failing bits. With bit 4
stuck at 0 at addresses 10 and 400 of one buffer, the log holds address 400, which the down element E3
reads first, bit 4 and a count of 4.

Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Operation.
   * - ``bist``
     - 0
     - 0
     - Operation with a BIST run started over the TAP.
   * - ``shift``
     - 1
     - 1
     - Scan load and unload at 25 MHz on ``core_clk``.
   * - ``capture``
     - 1
     - 0
     - At-speed capture at 120 MHz on ``core_clk``.

With ``test_mode`` at 1 every clock tree, ``rpt_clk`` included, runs from the ``core_clk`` pad, and every
domain's reset follows ``rst_n`` directly, without its synchronizer. The eight scan chains enter at
``adc_data[0:7]`` and leave at ``rpt_data[0:7]`` (chain i at bit i). The TDO register then changes on the
rising ``core_clk`` edge.

In shift every input is valid 16 ns after the rising ``core_clk`` edge and every output 16 ns before the
next one, of 40 ns. In capture the tester holds the inputs from 2.0 ns after a ``core_clk`` edge and strobes
the outputs after the at-speed pulses, so outputs need only settle within the cycle.

Resets
======

``rst_n`` is asserted asynchronously in every domain and released through a synchronizer of two flops in
each. The soft-reset bits of the ring assert their domain's reset as soon as they are loaded and release it
through the same synchronizers. A port accepts no transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Reset
     - Resets
     - Keeps
     - At the ports, and after release
   * - ``rst_n``
     - Everything, and the configuration to its reset values.
     - nothing
     - ``rpt_clk`` low, ``rpt_valid`` low, TDO 0, ring and TAP edges ignored. After release the ring and the
       TAP lose two ``ring_clk`` edges, the track tables are swept, and the ADC capture behaves as after an
       ADC soft reset.
   * - core soft reset
     - The datapath: front ends, loops, frame recovery, lane locator, track update, the record being built,
       the time stamp and the first five status counters.
     - The ADC capture and FIFO, the committed records, the report port and its counters, the ring, the TAP,
       a running BIST.
     - The FIFO read side keeps reading and discards every set, so no set taken during the reset is ever
       processed. The datapath leaves reset at the second or third ``core_clk`` edge after the clearing load,
       sweeps the track tables, and processes sets with the normal latency from then on. A set in flight at
       that edge may be processed or discarded.
   * - BIST run
     - The datapath, as a core soft reset, from start to ``done``.
     - as core soft reset
     - As core soft reset. The macros hold zeros afterwards.
   * - ADC soft reset
     - The ADC capture and both FIFO pointers.
     - everything else
     - Transfers are ignored and sets waiting in the FIFO are lost. The read side of the FIFO leaves reset
       through its own ``core_clk`` synchronizer. Counting rising ``adc_clk`` edges after the release, a
       set whose r0 is at the fourth edge or later is taken, one at the third edge may be taken, and
       earlier ones are ignored whole.
   * - report soft reset
     - The port registers and the read side of the record FIFO.
     - Committed records, the counters, everything else.
     - ``rpt_valid`` low, ``rpt_ready`` ignored. A record of which some but not all bytes have been
       transferred is abandoned and is not counted again. Records are still committed, or dropped when the
       FIFO is full. The port leaves reset at the second or third rising ``rpt_clk`` edge after the clearing
       load and starts with the oldest committed record of which no byte has been transferred. It offers
       byte 0 of that record at the latest at the sixth rising ``rpt_clk`` edge after the clearing load (the
       fifth when no record was abandoned).
   * - ``tap_trst_n``
     - The TAP: Test-Logic-Reset, IR = IDCODE.
     - everything else, a running BIST
     - TDO 0. When ``tap_trst_n`` (or ``rst_n``) rises at least 10 ns away from a rising TCK edge, the TAP
       stays in Test-Logic-Reset for the next two rising edges and follows ``tap_tms`` from the third.

``rst_n`` must stay low for at least 100 ns, and the clocks need not run meanwhile. A core datapath reset
drops only a record that is not yet committed, so the receiver never sees a partial or joined record
because of it.

Shared resources and order
==========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Buffer write and gather read in one cycle
     - The write is done and the read waits one cycle. The gather starts within 16 core cycles of the
       closing flag and reads every address, ascending, before the next frame can rewrite it, so a frame's
       lane result never depends on the frame that follows, even when the two share a flag.
   * - Two transponders with one hash
     - The later frame replaces the other track (byte 0 = 0xA3). Frames are handled one at a time, in the
       order of their closing flags.
   * - Ring load and core use of the configuration
     - The core copies the whole shadow at one edge, and the shadow stays stable for the 8 ring cycles
       between loads. A unit in mid-operation uses the old values up to that edge and the new ones after.
   * - Ring load and counting
     - The snapshot is taken at one edge, so the counters in it never tear and never disagree with each other.
   * - BIST and function
     - The datapath is in reset for the whole run, so no functional access can meet a BIST access. The ADC
       port, the report port with its committed records and the ring keep working.
   * - Start of BIST while busy
     - Ignored.
   * - Report FIFO full
     - The new record is dropped whole and counted. Records in the FIFO are kept.
   * - Set arriving while the ADC FIFO is full
     - The whole set is dropped and counted in ``sets_dropped``. Sets in the FIFO are kept.
   * - Good frame ending while the previous frame is still being measured
     - Cannot happen: a good frame lasts at least 48 bit periods (23,040 core cycles) and a measurement at
       most 5,000 cycles.
   * - Ring and TAP
     - Never used at once, since they share ``ring_clk``. The order of a ring access and a TAP access is free.
