=====================
Scorodite-RSU design
=====================

Scorodite-RSU is the baseband of an eight-element 5.8 GHz DSRC roadside receiver for free-flow tolling
gantries. An external ADC delivers 10-bit I and Q of every element at 10 MS/s over a 16-bit DDR bus. The
chip mixes each element down, correlates it against the transponder's subcarrier, closes a carrier and a
subcarrier loop per element and combines the eight elements coherently into one bit stream. Frame
recovery finds HDLC frames in that stream and checks their CRC. For every good frame the lane locator
measures the phase between neighbouring elements from the stored per-bit correlator outputs, works out
the lane, and updates the transponder's track. A 16-byte record then leaves on the east side over a byte
port. A host configures the chip over a register ring, and production test uses full scan and a memory
BIST run through an IEEE 1149.1 TAP.

The chip is built in IHP SG13G2 at 120 MHz as one flat level, ``scorodite_rsu``, holding the 64 pads and
``rsu_core``. At about 67,000 cells a hierarchy would buy nothing that flat placement cannot do, and it
would add abstract views, IR shares between levels and a flat timing script. What is seen at the pads and
in the registers is specified in the interface specification, and the board side in the integration
notes.

Main figures
============

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Figure
   * - Core clock
     - 120 MHz (8.333 ns), timed at slow 1.08 V 125 C, hold at slow and fast
   * - Standard cells
     - 66,615 and 983,157 um2 at the first synthesis with four front-end datapaths (planned 32,000 and
       620,000 um2)
   * - Element buffers
     - 8 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
   * - Track tables
     - 2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um
   * - Macro area
     - 824,120 um2
   * - Pads
     - 64, 16 a side: 42 signal, 5 VDD, 5 VSS, 6 IOVDD, 6 IOVSS
   * - Core and die
     - 1,844.64 um and 2,570.40 um square (derived below)
   * - Sample rate
     - one set of eight complex samples every 12 core cycles

Data flow and units
===================

A sample set is the ten DDR transfers that carry one complex sample of every element. ``adc_capture``
shifts each lane into a 10-bit register on both ``adc_clk`` edges, and writes the complete set into a
four-entry FIFO of whole sets, which crosses into ``core_clk``. ``sample_bus`` reads a set as soon as one
is waiting and presents all eight samples to the front ends in the same cycle. Because the bus is
lane-serial, every element's sample is complete on the same transfer, and every element sees its set in the
same core cycle. Element latencies therefore match by construction, and no element path is retimed alone.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Clock
     - Job
   * - ``adc_capture``
     - adc_clk, both edges
     - DDR registers at the pads, lane shift registers, set assembly from ``adc_frame``, FIFO write
   * - ``adc_fifo``
     - adc_clk to core_clk
     - four sets of 160 bits, Gray pointers, whole-set drop when full
   * - ``sample_bus``
     - core_clk
     - set read and broadcast, discard while the datapath is in reset, set counters
   * - ``element_frontend``
     - core_clk
     - carrier NCO and mixer, decimator, subcarrier NCO, prompt, early and late correlators
   * - ``loop_engine``
     - core_clk
     - carrier and subcarrier loops, bit timing, combining, buffer writes, shared in time by the elements
   * - ``frame_recovery``
     - core_clk
     - NRZI decode, flags, zero-bit removal, CRC-16, octets, time stamp, frame counters
   * - ``lane_locator``
     - core_clk
     - buffer gather, seven pair sums, CORDIC phase, mean, lane
   * - ``track_update``
     - core_clk
     - table sweep, hash lookup, update or replace, record
   * - ``report_tx``
     - core_clk
     - store-and-forward record FIFO, port registers on a one-in-four enable
   * - ``cfg_ring``
     - ring_clk, core_clk
     - 256-bit ring, configuration shadow, update and snapshot handshakes
   * - ``tap_ctrl``
     - ring_clk (TCK)
     - TAP controller, IR, IDCODE, BYPASS and the BIST registers
   * - ``mbist_ctrl``, ``march_seq``
     - core_clk
     - BIST control and one March C- sequencer for each macro depth
   * - ``mem_tile``
     - core_clk
     - one per macro: BIST input mux, read register, comparator, fail log
   * - ``clk_rst``
     - all
     - clock muxes and inverters, report divider, reset synchronizers

The RTL parameter ``FRONTEND_DATAPATHS`` sets the number of front-end datapaths, 4 to 8 by the
requirements. Below 8 a datapath serves two elements within the slot of one set. Each element keeps its own
two-stage mixer multiplier, and every mixer output register loads at the fifth edge after the set is
presented, so both elements of a datapath and all datapaths keep one latency. The two elements share the
NCO adder, the cosine table and the correlator adders over the rest of the slot.

The first synthesis gave 69,696 cells at 8 datapaths and 66,615 at 4. Four datapaths save only about 3,000
cells, because a datapath keeps the state and the mixer of every element it serves (NCO phases,
correlators, loop registers) and shares only its adders, its table and the schedule. The rest of the
design is about 44,000 cells on its own. The parameter is therefore set to 4, the default in ``rsu_core``
and the value nearest the planned 32,000. The count is about twice the plan's estimate, and within the
specification's size limit of 1.5 times 64,000 synthesized cells.

A slot starts when a set is waiting, not on a fixed beat, and a datapath finishes its set within 11
cycles. Sets arrive every 12.000 cycles at nominal clocks and every 11.998 cycles with ``adc_clk`` 200 ppm
fast, so the FIFO never fills and no set is dropped while the two clocks stay within 200 ppm.

IHP has no full-adder cell, so every multiplier is split over two register stages and every accumulator
wider than 16 bits is pipelined or carry-selected. At the slow corner a cycle leaves about 7.6 ns for logic
after uncertainty and derate, and a scan mux costs about 0.2 ns of it.

Signal processing
=================

The signal at element k is the transponder's subcarrier-modulated carrier, shifted by the residual carrier
offset (up to 20 kHz of Doppler and oscillator error) and rotated by the element's position. With
half-wave spacing element k+1 sees the wave dphi = pi sin(angle) later in phase than element k. The
subcarrier is a square wave whose sign follows the NRZI line symbol, which is constant over a bit of 40
samples.

Front end
---------

Each element has a carrier NCO of 24 bits that advances by ``carrier_step`` plus the element's own
frequency correction every sample. Its cosine and sine come from a quarter-wave table, and the mixer
multiplies the sample by exp(-j phi). The mixer output register is the end point of the latency budget.
The decimator adds sample pairs, giving 5 MS/s. A 16-bit subcarrier NCO advances by half of
``subcarrier_step`` every sample and provides square replicas: prompt at the NCO phase, early an eighth of a
cycle ahead and late an eighth behind. A quarter cycle would not work, because with square replicas early
would equal minus late and the discriminator would always be zero. Three complex correlators accumulate
the decimated samples times each replica and are dumped on a bit strobe common to all elements, which also
latches both NCO phases.

The replica of a decimated sample is the average of the replicas at its two ADC samples, so it is +1, 0 or
-1. A 2 MHz cycle spans only 2.5 decimated samples, and a replica taken once per decimated sample would
count a pair that straddles a replica edge fully with one sign, although half of it belongs to the other.
With the average such a pair adds nothing, and the replica edges fall on the 10 MS/s grid.

Loops
-----

After every bit end the loop engine visits the eight elements twice, within the 480 core cycles of a bit.
The carrier loop of each element is a Costas loop. Its phase error is the angle of the prompt, measured by
a sequential CORDIC and folded by half a turn, and a proportional-integral filter with gains
2^-``carrier_kp_shift`` and 2^-``carrier_ki_shift`` (2 and 5 after reset) corrects the NCO phase and
frequency. We take the angle rather than the imaginary part of the prompt times the sign of its real part,
because the angle does not scale with the amplitude, so one set of gains serves the whole 64 to 480 LSB
range, and the same CORDIC rotates the stored prompts.

A frequency assist adds the change of the received angle over the bit, less the NCO's own advance, to the
frequency word until the phase error has stayed within 22.5 degrees for four bits. A plain Costas loop
did not pull in the 40 kHz step between two transponders at +20 and -20 kHz within the 16 unmodulated bit
periods of a burst. The frequency word is limited to about +-30 kHz, which covers the specified +-20 kHz.

The subcarrier loop uses the difference of the early and late magnitudes, normalized by a power of two
near their sum and scaled by 2^-``subcarrier_k_shift`` (8 after reset), as a phase correction. A quarter
cycle from lock this discriminator is zero and flat, because early and late are equal and the prompt
correlates to nothing, and an element could sit there for hundreds of bits after a gap. Whenever
``4|P| < 3 min(|E|, |L|)`` the loop therefore steps by an eighth of a cycle over the next bit instead.

A single bit-timing function serves all elements, because the correlators need the bit boundary and the
eight elements must integrate over the same bits. It runs its own subcarrier phase at the decimated rate,
advanced by ``subcarrier_step`` plus the reference element's subcarrier correction, and the cycle ends of
that phase form a grid common to every element. Steering by the reference keeps the grid on the received
subcarrier, which may be 0.1% off the configured one, a whole cycle every 125 bits. At each cycle end
every element votes for a symbol transition when the larger component of its prompt over the cycle has
changed sign, which works before the carrier loop has locked as well as after. A cycle spans 2.5
decimated samples, so at some subcarrier phases every other cycle holds two samples near the replica
edges, and its prompt is a few percent of the others' and its sign is noise. An element therefore votes
only on a cycle whose larger component has its leading one at most one position below that of the last
cycle it compared against, which is a quarter to a half of that cycle depending on where the two fall
between powers of two. Only such a cycle becomes the next one compared against, and a transition whose
own cycle is refused votes at the next full cycle. A smaller cycle lowers that reference size by one position, so the size follows a
fading signal within a few cycles. Without this rule, a bit sync that starts half a bit off the previous
burst's grid sums two opposite symbols in every bit, the subcarrier loops take large corrections from
those bits, the cycle prompts shrink, and the votes land on every cycle. The votes go into eight
bins by the cycle's position in the bit, and each bin loses an eighth of itself at every visit, so bursts
that have ended are forgotten. A bin becomes the boundary when it exceeds the current one by 8 votes,
a move takes effect from the next bit, and it may not shorten a bit below ``bit_cycles`` - 2 cycles. The
eight zeros before the flags change the symbol at every bit, so the function acquires there wherever the
burst starts. Without bit timing a transponder that starts 20 samples off the chip's own bit count would
be integrated over half of one bit and half of the next, and its frames would be lost.

A move is decided after the cycle of the new boundary has passed. When the new boundary lies four or five
cycles after the start of the bit in progress (with 8 cycles a bit), the next bit would have four or five
cycles, below the minimum of six, and would be merged with the one after, which loses a line bit. Such a
move takes the boundary back by three or four cycles, so the bit in progress ends one cycle after the new
boundary instead, and the next bit has ``bit_cycles`` - 2 cycles. With the boundary on cycle 5 and a
move to cycle 2, for example, the bit in progress runs from cycle 5 to cycle 3 (7 cycles) and the next
from cycle 4 to cycle 1 (6 cycles), and each still covers most of one line bit. A move by half a bit is
ambiguous and is taken the same way. A boundary that stays on the previous burst's grid through a noisy
bit sync and is found only in the opening flags or the first octets of a frame then costs no bit.

The loop engine's two passes over the elements take about 306 core cycles from the bit start, which
comes 18 cycles after the bit end. At 2 MHz the shortest bit, six cycles of 60 core cycles, leaves 36
cycles to spare. At 1.5 MHz a cycle lasts 80 core cycles, and the shortest bit of four cycles lasts 13 or
14 decimated samples (312 or 336 core cycles), so its end can come while the engine is still busy. Such an
end is then taken at the next cycle end, and the bit after it is one cycle shorter, rather than the bit
running on to the boundary's next turn and covering two line bits.

Inside a frame the boundary must not follow stray votes. With the subcarrier 0.1% off, all eight
subcarrier loops correct together about every 25 bits, and in that bit the votes land on every cycle.
One visit adds at most 8 votes, and a bin at rest holds at most 7 (below 8 it no longer leaks), so such a
bit lifts a bin to 15 at most. A frame changes the symbol at least every seventh bit, which keeps the
boundary's bin at 7 or more. From line bit 40 of a frame a bin must therefore exceed twice the
boundary's bin plus 2, at least 16. Votes that keep landing on another cycle, from a boundary taken one
cycle off in a noisy bit sync, still pass that within a few bits once the old bin has leaked down.
Frame recovery reports a frame as open from any flag to an abort, whatever its length, because any
closing flag may open the next frame. The first 40 bits after a flag keep the outside rule, since after a
closing flag they are mostly the gap and the next burst's preamble and bit sync, where the boundary must
be free to acquire. A frame that follows another in the same burst has the outside rule in its first 40
bits too, and a joint subcarrier step there can move the boundary by three cycles, after which the
frame's own transitions move it back. Neither move costs a bit: the first ends the bit in progress early
as above, and the second, forward by three cycles, lengthens one bit to eleven cycles.

Combining
---------

Each carrier loop locks at 0 or 180 degrees of its own, so the loop-corrected prompts must be brought to a
common sign before they are added. An element's share of a bit is its real prompt over 8, limited to
+-128. The bit sum adds every element's share with the element's alignment sign, the sign of a leaky
accumulator of the same share times the sign of the combined bit sum. The data sign is common to both and
cancels in the product, so the accumulated sign reflects only the loops. It is updated once per bit,
after the sum of that bit is complete, and held in between. The sign of the aligned sum is the line
symbol, and NRZI removes the remaining common ambiguity. The reference element (below) enters the sum
twice. When a new burst's loops lock four against four, the sum alone would have no sign, every
accumulator would take the same noisy step, and the signs would take 6 to about 20 bits to agree. The
second share settles such a split towards the reference's side in six bits.

A locked prompt at the smallest amplitude (64 LSB, about 1,100 to 1,600) already reaches the limit, so an
element's weight in the sum and in its accumulator does not depend on its amplitude. The accumulator loses
an eighth of itself every bit, so it stands at +-1024 after a few bits of any burst. When the loops of
the next burst lock with other relative signs, an accumulator at +1024 runs 768, 544, 348, 177, 27 and
-104 under full opposite shares, so it turns at the sixth bit, well inside the 16 bits of the preamble.
A share in proportion to the prompt would do in neither place. In the accumulators, a burst at 480 LSB
leaves accumulators that the prompts of a burst at 64 LSB starting a few microseconds later turn only
after some 35 bits, so its bit sync and opening flags are summed with partly cancelling signs and its
first frame is lost. In the sum, an element at 480 LSB among seven at 64 LSB is the reference and would
weigh about twice the seven others together, so a half-turn slip of its loop would invert the symbol, and
the accumulators would then turn the seven good elements instead of the slipped one.

A per-bit alignment would not do. With seven elements at +10 and one that noise has made -1, signs
taken from each bit alone would follow the noise. With held signs the sum stays +69, and a blocked or
inverted element costs only its own share. Nor would an accumulator driven by one element's sign. When
the loop of that element slips by half a turn, the accumulators of all the others turn within six bits
and the combined polarity inverts in mid-frame, which gives one wrong data bit. Driven by the limited
sum, only the slipped element's accumulator turns: any one element weighs at most 256 (the reference with
its double share) against the 7 x 128 of the others, so the slip of any one element, the reference
included, neither decides the symbol nor turns the other elements' signs. This needs the others to carry
signal; with only two elements at signal and six silent, which the conditions do not include, the
reference's double share decides the symbol when its loop slips.

The reference element is the one with the largest averaged prompt level. Its subcarrier correction
steers the bit timing, and its subcarrier phase sets the sign of the stored prompts (below). Another
element takes over when its level exceeds the reference's by half, and this may happen within a frame.
The stored prompts' subcarrier signs then either all stay or all flip, which leaves every pair product
as it was. A reference held for the whole frame would not do, because a frame opened by noise
would pin a faded reference until the buffer address runs out, up to 512 bits later, and a burst that
arrives meanwhile would be combined against it.

Stored prompts
--------------

For the lane measurement each element's prompt of a bit is rotated back by the element's carrier NCO phase
at the dump, so the buffer keeps the phase as received. In the product of two such prompts the data sign
cancels and the phase between the elements remains, whatever angle each carrier loop has locked to.

The subcarrier loops have their own ambiguity. Data inverts the subcarrier, so a loop may lock half a cycle
off, and its prompt is then negated in a way that the carrier phase does not undo. Since all elements see
the same subcarrier within a nanosecond, we compare each element's subcarrier NCO phase with the
reference's at the dump and negate the stored prompt where they differ by a quarter cycle or more. With
elements 2 and 3 locked half a cycle apart and a true difference of 20 degrees, the pair would otherwise
read -160 degrees.

The stored prompts of a bit are written to all eight buffers in one cycle, at the address that frame
recovery gives for the bit. Bit 0 is the first bit after the opening flag, and bits from 512 on are not
written.

Frames, lanes and tracks
------------------------

Frame recovery decodes NRZI, finds flags, removes inserted zeros, assembles octets LSB first and checks the
HDLC FCS. It gives each frame its bit count up to the closing flag, the ID from the first four octets, the
payload length and a time stamp taken at the closing flag.

After a good frame the lane locator reads all eight buffers at one address per step, from 0 to the last
bit before the closing flag or to 511, and accumulates the seven pair products S(k+1) conj(S(k)). A
CORDIC in vectoring mode turns each pair sum into a phase. The seven phases are unwrapped against the
first and averaged, and the four lane edges turn the mean into a lane from 0 to 4.

Track update hashes the ID to one of 256 entries in two tables: A holds valid, ID, time stamp and hit count,
B holds the lane and the last three phases. The same ID updates the track and a free entry starts a new
one. A different valid ID also starts a new track and replaces the old one, which keeps the vehicle seen
last (the one still under the gantry), and the record says that a track was replaced. The record then goes
to the report FIFO. The tables power up with random contents, so every reset of the datapath clears all
valid bits in a 256-cycle sweep before the first lookup.

While the core datapath is in reset, by soft reset or by a BIST run, ``sample_bus`` keeps reading the ADC
FIFO and discards every set. Otherwise the FIFO would fill during the reset and release four stale sets
first, and the backlog would push more than 20 following sets past the 24-cycle latency limit. Processing
restarts with the first set written after the release.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 32

   * - SDC clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - port ``core_clk``
     - 8.333 ns, 40 ns in shift
     - all
   * - ``adc_clk``
     - port ``adc_clk``, both edges
     - 20 ns
     - func, bist
   * - ``ring_clk``
     - port ``ring_clk``, also TCK
     - 50 ns
     - func, bist
   * - ``rpt_clk_div``
     - ``u_rpt_div_buf/X``, after the divide-by-4 register, to the ``rpt_clk`` pad only
     - 33.333 ns
     - func, bist
   * - ``rpt_clk``
     - generated on output port ``rpt_clk``
     - 33.333 ns
     - func, bist

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Pins
     - Clocks and purpose
   * - ``func``
     - test_mode 0, scan_en 0
     - operation
   * - ``shift``
     - test_mode 1, scan_en 1
     - every tree from the ``core_clk`` pad at 25 MHz, scan load and unload
   * - ``capture``
     - test_mode 1, scan_en 0
     - every tree from the ``core_clk`` pad at 120 MHz, at-speed capture
   * - ``bist``
     - test_mode 0, scan_en 0
     - as func, March C- on all ten macros started over the TAP

Port budgets are given for each port in the interface specification. In test modes a clock mux on
``test_mode`` drives the adc_clk and ring_clk trees and the rpt_clk pad from the
``core_clk`` pad. They stay separate trees, so a scan chain gets a lockup latch wherever it passes from one
tree to another. The kit has no falling-edge flop, so the falling-edge registers of ``adc_capture`` sit on
an inverted branch of the adc_clk tree, made by a clock inverter behind a wrapper.

The report port registers are core_clk registers that load only on a one-in-four enable. The enable is
decoded from a copy of the divider's count, so it is high in the cycle that ends with the core_clk edge
at which the divider's output rises, and that output goes through ``u_rpt_div_buf`` and the test-mode mux
to the ``rpt_clk`` pad alone. Data and clock therefore leave on the same core_clk edge through matched
pads, and the receiver captures on the next rising edge. The divider flop is clocked from a repeater line
of its own ahead of the core tree, drives only its clock buffer (its toggle feedback has a buffer of its
own), and has the stronger size, because every picosecond on the forwarded clock's path is taken from
output hold at the report pins, while capture mode times the outputs against the core_clk pin. The report reset synchronizer is clocked
through a clock gate on the same enable, so the port still leaves a report soft reset on the second or
third rising ``rpt_clk`` edge after the clearing load. A divided clock tree of its own would let a
simulation take, at an edge shared with core_clk, the value written at that edge, while the part takes
the one from before it. The output and ``rpt_ready`` paths are timed against ``rpt_clk`` at its pin with
a multicycle of 4 core_clk cycles (hold 3), because their registers change, and sample ``rpt_ready``,
only at the enabled edge. The testbench checks at the pins that the outputs change only right after a
rising ``rpt_clk`` edge and that a ``rpt_ready`` pulse between two rising edges moves no byte.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in each of the core,
datapath, ADC (with a separate ``core_clk`` copy for the FIFO read side), ring, report and TAP domains. The
ring's soft-reset bits feed the datapath, ADC and report synchronizers, and a BIST run holds the datapath
reset. In test modes every synchronizer is bypassed, so the tester controls each domain's reset from
``rst_n``.

Configuration changes reach the core through an update toggle synchronized into ``core_clk``, on which the
core copies the stable shadow. Status goes the other way: the core freezes a snapshot of its counters on a
synchronized request, and the ring shifts out that snapshot at the next load.

Memories and BIST
=================

Each element buffer holds, for bits 0 to 511 of the current frame, the stored prompt of its element as
{Q, I} in 16 bits each. Frame recovery cannot tell the bit after a closing flag from bit 0 of a frame that
shares that flag, so address k can be rewritten k+1 bit periods (480 cycles each) after the closing flag.
The lane locator therefore starts its gather within 16 cycles of the closing flag and reads all eight
buffers at one address per step, ascending, in at most 8 cycles a step including a wait for a write. It
reaches address k by cycle 16 + 8k, always before the rewrite at 480(k + 1). A buffer write has priority
over a gather read in the same cycle, and nothing ahead of the gather waits on the report port.

Every macro sits behind a ``mem_tile``. The macro's own BIST port is tied off (``A_BIST_EN`` low) and
``A_DLY`` is tied high. The BIST drives the functional pins through a mux in the tile, so that it
exercises the same pins and the same read register as the function. The tile's read register takes
``A_DOUT`` with no logic in between, and the comparator checks that register one cycle later. The log
keeps the address of the first failing read in March order, the lowest failing bit of that read and a
saturating count of failing reads (not of failing bits).

March C- follows the BIST Architecture Overview, section 4.2.1, with solid backgrounds of zeros and ones:
up w0, up (r0, w1), down (r1, w0), down (r0, w1), up (r1, w0), up r0, which is 10N operations. One
``march_seq`` drives the eight 512-word buffers and another the two 256-word tables, because a single
9-bit sequencer would wrap a 256-word table at count 256 and read back a 1 where it expects a 0. Both start
at the same edge. All ten macros are accessed at every cycle until the tables finish at 2,560 cycles, and
the buffers go on to 5,120 cycles. That first stretch is the parallel-BIST power on which the grid is
judged. A run holds the datapath in reset, and the macros hold zeros afterwards.

The start request crosses from TCK into ``core_clk`` through a synchronizer, and the first operation
reaches the macros at the fourth or fifth ``core_clk`` edge after the TCK edge that leaves Update-DR
(edge S, with the first edge after it counted as 1). The tables' last operation is at edge S + 2,559, the
buffers' at S + 5,119, and ``done`` is set at S + 5,121, when the last compare has reached the logs. The
bench's power window runs from the fifth edge's time to that of edge 2,563, so it lies within the all-ten
stretch at any phase between the clocks.

Scan
====

Full scan has eight chains, balanced to within 1% of their mean length and ordered by placement after
global placement. Chain i enters at ``adc_data[i]`` on the west side and leaves at ``rpt_data[i]`` on the
east side through ``u_scan_out_mux_<i>``, a mux on ``test_mode``, so every chain runs across the die along
the data flow. Each mux sits at the core edge beside its pad, and the chain's walk ends near it: in capture
mode the last flop drives the pad within one 8.333 ns cycle, of which the core tree takes 3.1 ns and the
pad 3.6 ns at 5 pF. A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain passes between the core_clk,
adc_clk, inverted adc_clk and ring_clk trees, and no chain ends on a synchronizer's first
stage. A chain whose first flop shifts on the rising edge opens with a scan-in latch (``sg13g2_dlhq_1``,
open while that flop's clock is high). The tester may change a scan input right after the edge, and the
first flop's clock comes about 1.4 ns later at the fast corner. Delay cells for that hold check would not fit
in the 8.333 ns bound that operation keeps on ``adc_data[0:7]``, which already counts the ADC's 4.0 ns, so
the latch holds the bit through the capturing edge instead. The latch adds no shift cycle. Clock gates use ``sg13g2_slgcp_1`` behind a wrapper with their test enable on ``scan_en``, and sit
only on the BIST logic and the lane locator's accumulators.

Pads and floorplan
==================

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Side
     - Pads in order
     - Group
   * - south, west to east
     - core_clk, VSS, rst_n, test_mode, scan_en, IOVDD, ring_in, ring_load, ring_out, ring_clk, tap_tdo,
       tap_tdi, tap_tms, tap_trst_n, VDD, IOVSS
     - clock corner, ring, TAP, test
   * - west, south to north
     - IOVSS, adc_data[0:3], VDD, adc_data[4:7], VSS, adc_data[8:9], IOVDD, adc_frame, adc_clk
     - ADC
   * - north, west to east
     - adc_data[10:15], IOVDD, VDD, IOVSS, VSS, IOVDD, VDD, IOVSS, VSS, IOVDD, IOVSS
     - ADC, supplies
   * - east, south to north
     - IOVSS, rpt_ready, rpt_last, rpt_valid, rpt_data[0:3], VDD, rpt_clk, rpt_data[4:7], VSS, IOVDD
     - report

Core and die
------------

The core is square, at 54% starting utilization of the synthesized cells plus the macros. The floorplan
script takes the cell area of the synthesized netlist after it has removed the synthesis buffers and given
every tied pin its own tie cell, 992,210 um2 with four datapaths. This gives

   (992,210 + 824,120) um2 / 0.54 = 3,363,600 um2, a side of 1,834.0 um.

The side is rounded to a multiple of 30.24 um, the least common multiple of the 0.48 um site and the
3.78 um row, so that rows and sites fill the square exactly. That gives 61 steps, 1,844.64 um, and a
starting utilization of 53.38%. Outside the core each side takes 12 steps, 362.88 um: 140 um for the
seal-ring offset and the bond pads, the 180 um pad cells, and 42.88 um between the pads and the core for
the core supply ring. The die is therefore 2,570.40 um square. The plan's estimate of 1,640 um and
2,340 um rested on 620,000 um2 of cells, and the first synthesis gave 60% more.

The pad row between the 180 um corner cells is 2,570.40 - 2 x 140 - 2 x 180 = 1,930.40 um long. The pad
ring script places the sixteen 80 um pads of a side at a pitch of 118 um, the first 38 um from its corner
cell, which leaves 38 um of filler between neighbours and 42.40 um at the far corner. The 70 um bond pads
keep 48 um apart.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - north-west corner
     - ``adc_capture``, ``adc_fifo`` and ``sample_bus``, beside the ADC pads and the ``adc_clk`` pad
   * - west, 871 um wide
     - the front ends in two columns of four, ``loop_engine`` and ``frame_recovery`` between them
   * - south-west corner
     - ``cfg_ring``, ``tap_ctrl`` and ``clk_rst``, next to the clock corner and the south pads
   * - east, flush with the east core edge
     - the element buffers in two columns and four rows. Rows 1 and 2 face each other across channel A,
       rows 3 and 4 across channel B, and the channel between rows 2 and 3 holds ``lane_locator`` and the
       BIST sequencers.
   * - south-east, flush with the east core edge
     - the two track tables facing each other across channel C, which holds ``track_update`` and
       ``report_tx``, next to the report pads

The macros have their pins on one long edge, which faces south at R0. A macro is placed R0 where its pins
must face south and MX where they must face north, and never rotated by 90 degrees. Each ``mem_tile`` sits
at its macro's pin edge. Channels in front of pin edges are about 90 um wide, the gap between the two
buffer columns is a vertical routing spine of about 100 um, and macros keep a 40 um halo elsewhere.

The buffer block is 2 x 416.64 + 100 um wide, 933.6 um once the west column sits on the site grid, which
leaves 1,844.64 - 933.6 - 40 = 871 um for the west region. Stacked north to south, the buffer rows and
channels A and B take 4 x 191.34 + 2 x 90 = 945 um, the table pair with channel C 2 x 118.78 + 90 = 328 um,
and the halo between row 4 and table A 40 um. Row 1 is flush with the north core edge and table B with the
south edge. Putting the macros on the 3.78 um rows costs about 12 um, and the remaining 519 um form the
centre channel between rows 2 and 3.

After placement, with scan flops and electrical repair, the west region holds 857,563 um2 of the
1,190,691 um2 of placed cells (72%), a density of 0.534. Against a final density of 0.65 that leaves room
for 22% more cells there, for the clock tree and the hold buffers.

Vertical routes cannot cross an SRAM, since Metal4 is blocked there and Metal5 runs horizontally, so the
gather buses and the clock reach channels A and B through the spine and the block's west edge. Signals
route on Metal1 to Metal5.

Clock tree
==========

The ``core_clk`` pad sits at the south-west corner, fixed by the inherited pinout. Its trunk runs on
Metal4 and Metal5 with double width and spacing to a root at the west end of the centre channel, and the
tree fans out from there into the front-end region, the channels and the spine, with at most 8 loads per
driver. The SRAM clock pins are balanced with the registers of their tiles, so the whole 0.6 ns skew
budget is left to the tree.

The clock gates of the BIST logic, the buffer tiles and the lane locator are balanced against the
register tree. The tree stage hangs each gate on the register tree net whose arrival suits its branch,
and a gate more than 150 um from that net's driver takes its clock from a feed buffer beside the driver,
so that no tree net carries a long wire to a gate. After routing, the ECO's first step reads the
extracted tree and delays each gated branch or leaf whose earliest register is more than 0.40 ns ahead
of the latest sink. That change is routed before the timing repairs run.

The other trees are small and local. The adc_clk tree and its inverted branch serve ``adc_capture`` and
the FIFO's write side in the north-west corner, next to the ``adc_clk`` pad at the north end of the west
side. The ring_clk tree serves ``cfg_ring`` and ``tap_ctrl`` in the south-west corner and the TDO flop
beside the ``tap_tdo`` pad. The rpt_clk_div net drives only the ``rpt_clk`` pad. The same script
reports their insertion delay and skew.

.. list-table:: Insertion delay from the ``core_clk`` pad, slow corner (estimate before clock tree synthesis)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - ns
   * - Input pad
     - 0.2
   * - Trunk, about 2.0 mm with repeaters
     - 1.1
   * - Tree below the root, five or six levels
     - 1.3 to 1.6
   * - Total, limit 3.5
     - 2.6 to 2.9

SRAM read path
--------------

The macro's clock-to-output is 6.45 ns at the slow corner, so its read data goes straight into the tile's
read register.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - Period
     - 8.333
   * - Setup uncertainty
     - -0.25
   * - ``A_CLK`` to ``A_DOUT``, slow corner, light load
     - -6.45
   * - 5% late derate on it
     - -0.32
   * - Route from ``A_DOUT`` to the tile register
     - -0.10
   * - Setup of the scan flop
     - -0.30
   * - Slack with balanced clocks
     - 0.91

On the input side the macro needs about 0.9 ns of hold on ``A_ADDR`` and ``A_DIN`` at the slow corner,
which delay cells in front of the about 500 address, data and control pins meet, at about 2% of the cell
area.

TDO path
--------

TDO is launched by a rising-edge flop on the ring_clk tree, like every other TAP register, so the path
has 50 - 20 = 30 ns on chip after the 20 ns output budget. The standard's falling-edge launch would leave
only 5 ns, and the fixed part of that path is longer. At the slow corner the ``ring_clk`` input pad takes
0.7 to 1.1 ns on its falling edge, against 0.13 to 0.37 ns on a rising one, and the
``sg13g2_IOPadOut16mA`` takes 3.52 ns into 5 pF at a 0.37 ns input slew (3.73 ns with derate and its
input wire). With a clock inverter, a mux and the flop, the falling-edge path came to about 5.8 ns, and
the trial clock tree timed it at -1.37 ns. The 16 mA pad is already the fastest at this load (the 30 mA pad takes 3.66 ns and the
4 mA pad 5.43 ns at the same input slew), and the load is the board's.

The host must still see the bits of a falling-edge TDO at the rising edge where it samples. The flop
therefore loads, at each rising edge, the value that bit 0 of the IR or of the selected data register
will hold after that edge when the next state is Shift-IR or Shift-DR, and 0 otherwise. This is a
lookahead of one edge, taken from the next-state and next-register logic that the TAP registers load
anyway, so it costs the flop and a few gates. For example, at the edge that moves an ``IDCODE`` scan from
Capture-DR to Shift-DR the data register loads 0x15C0D001, and the TDO flop loads its bit 0 (a 1) at the
same edge. The host samples that 1 at the next rising edge, which shifts it out. The interface
specification lists the change among the deviations from IEEE 1149.1.

.. list-table:: TDO in func and bist, slow corner, 5 pF, on a trial clock tree
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - ``ring_clk`` input pad (rising edge), clock mux and ring_clk tree
     - 2.13
   * - TDO flop, driving the pad's input wire
     - 0.89
   * - ``sg13g2_IOPadOut16mA`` into 5 pF
     - 4.16
   * - Setup uncertainty
     - 0.25
   * - Total, of 30
     - 7.43

The figures include the 5% derate and come from a clock tree built on the changed netlist, timed with
placement parasitics. The flop drives the pad directly, and its output slew of 0.84 ns makes the pad about
0.5 ns slower than behind a buffer, which the path can afford. The global placement script fixes the flop
in the bottom row as close to the ``tap_tdo`` pad as the keep-out of track table B allows, about 210 um
west of the pad, before the placer runs. It has no clock branch of its own, and a scan chain reaches it
like any other ring_clk flop.

In shift and capture the test clock mux drives the ring_clk tree, and with it the TDO flop, from the
``core_clk`` pad, so the flop launches on the rising ``core_clk`` edge. Its budget is then that of every
output in the mode: 24 ns in shift (valid 16 ns before the next edge of the 40 ns cycle) and the whole
8.33 ns cycle in capture, less 0.25 ns of uncertainty. On the trial tree the ring_clk tree's insertion
delay from the ``core_clk`` pad is 3.31 ns, and the path takes 8.35 ns. That leaves 15.4 ns in shift but
misses capture by 0.27 ns, where the TDO flop's own branch, 1.98 ns from the pad, had left 1.94 ns. ``ring_out``, launched from the same tree, misses capture by 0.38 ns and the
report outputs by up to 2.0 ns, so the capture output budget is still open for every output.

Latency budget
--------------

Latency runs from the rising ``adc_clk`` edge that samples ``adc_frame`` (the set's first transfer) to the
``core_clk`` edge at which every element's ``mix_i_q`` and ``mix_q_q`` hold the set, and must stay within
24 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Core cycles
   * - Ten transfers on the pins, r0 to f4 (90 ns)
     - 10.8
   * - FIFO write at the next rising ``adc_clk`` edge
     - 1.2
   * - Write pointer synchronizer, with a cycle of phase
     - 3
   * - FIFO read and broadcast
     - 2
   * - Mixer, both elements of a datapath at four datapaths
     - 5 at most
   * - Total, of 24
     - 22

The budget leaves two cycles. Every element takes the same path, so the latency script checks that all
eight load each set at the same edge as well as the bound. It measures 19 to 21 cycles in every element over
48 phases between the clocks, ``adc_clk`` 200 ppm fast and slow, and eight core soft resets, each held long
enough to fill a FIFO that stopped reading.

Power grid
==========

The grid uses Metal1 rails, Metal5 straps over the macros to reach their Metal4 supply pins, and a
TopMetal1 and TopMetal2 mesh fed by a core ring on both top metals. It is fed from five VDD and five VSS
core pads, one on each of the south, west and east sides and two on the north. Each ring line is 10 um
wide, and VDD and VSS are 5 um apart, because the kit recommends 5 um of TopMetal2 space beside a line
wider than 5 um over a run of more than 50 um (rule TM2.bR). The ring then takes 29.5 um of the 42.88 um
between the pads and the core. Signals route on Metal1 to Metal5 only, so wide top-metal straps cost no
signal tracks.

The IR-drop limit is 2% per rail at 1.25 times the parallel-BIST power. Static drop scales with current, so
this is 2% / 1.25 = 1.6% at the parallel-BIST power itself, about 19 mV at 1.2 V. The chip is one flat
level, so no other level shares the budget and the whole 1.6% belongs to this grid. The power and IR
workload is the testbench run ``+test=bist`` in mode ``bist``, over the window that the bench prints as
``bist_start_ns`` and ``bist_parallel_end_ns``, in which all ten macros are accessed at every cycle.
Averaging over the whole run with the TAP start and read-out would take about 0.65 of the macros' power
and hide a grid that fails at the real figure.

Hold-buffer budget
==================

Hold buffers must stay under 8% of the cell area in every mode, checked at the slow and fast corners with
50 ps uncertainty. The main consumers are known in advance:

.. list-table:: Planned hold-buffer area (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Paths
     - Share of cell area
   * - SRAM ``A_ADDR``, ``A_DIN`` and control pins, about 500
     - 2%
   * - Scan shift paths between neighbouring flops and across lockup latches
     - about 1%
   * - Inputs with a hold of 0 at the pad against clocks with insertion delay (ADC, ring, TAP, capture)
     - under 0.5%
   * - Total planned, of 8
     - about 3.5%

Nothing in the plan uses skewed clocks to meet setup, so the remainder is reserve.

Spare, decoupling and revision cells
====================================

Release 1.2 prepares the base layers for fixes in metal alone. Three kinds of cells are added to the
layout. None of them changes the function, so the RTL keeps its freeze apart from the revision wrapper.
Every decision below is taken from the flow's own database at the stage that makes it, never from a report
of an earlier run, so two builds of one commit give the same base layers.

Spare modules
-------------

A module holds the cells that small logic fixes need most:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Connection
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - inputs on the module's tie-low nets, output open
   * - ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - inputs on the module's tie-low nets, output open
   * - ``sg13g2_sdfrbp_1``
     - 2
     - D low, RESET_B high, CLK on the ungated ``core_clk`` net, SCE on ``scan_en``, in a scan chain
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - at most 8 pins on each, the Liberty fanout limit

The spare stage runs between global placement and legalization. It samples the free rows every 10 um
(rows less placement blockages, macros and their halos) and lays a grid whose pitch divides the core into
the fewest equal steps of at most 150 um x sqrt(2). On the 1,844.64 um core that is 9 x 9 nodes 204.96 um
apart, so the middle of a grid square is 144.9 um from its four nodes. Each node moves to the nearest free
row spot that holds a module, or is dropped if none lies within half a pitch. Modules are then added at the
farthest row point until every point is within 145 um, 5 um short of the 150 um rule to leave room for
legalization. The centre channel, channels A, B and C and the west region are all covered this way.

In release 1.2's layout (B15, the same as B8 and B12 here) no node was dropped and 3 modules were
added: 84 modules, 1,344 cells and 168 spare flops, about 1.7% of the placed cells. The largest distance
from a row point to a module is 144.8 um before legalization. The spare-cell view of ``make views`` lists
every spare and revision cell with its position from the final database and gives that distance again.

Combinational spares and their tie cells and nets are dont_touch, so no repair uses them. The spare
flops are left free, because a dont_touch flop stops the tree builder. They are clocked from the tree
like every other ``core_clk`` flop and are stitched into the chains by placement, 21 a chain, which keeps
the eight chains at 1,275 flops each. A fix that needs a state bit then changes only the wiring of D,
RESET_B and Q, and the chip stays full scan. The spare flops have no reset, so they start unknown. The scan
table compares an unload bit only after a full chain of known bits has been shifted in, and in functional
mode their outputs reach only the next flop's scan input.

Decoupling cells
----------------

``sg13g2_decap_8`` and ``sg13g2_decap_4`` are inserted after global routing and before detailed routing.
Placed there, they pass the kit's deck; placed after routing, they broke M1.b in an earlier trial. The SRAMs
and pads hold their own decoupling, so the amount is derived from the standard cells alone, per region of
the floorplan (the west region, channels A, B and C, the centre channel and the spine).

The droop budget within a ``core_clk`` cycle is 8% of 1.2 V, 96 mV. The slow corner is characterized 10%
below nominal and static drop may take 2% of the supply, which leaves 8% for dynamic droop. The decap
stage takes each standard cell's dynamic power from OpenSTA at the typical corner, with the functional
constraints, propagated clocks and 0.1 data transitions a cycle, and sums it per region. A region's
charge per cycle is then Q = P / (1.2 V x 120 MHz), and the capacitance that holds it within the budget is
Q / 96 mV. The logic that does not switch in a cycle holds its node capacitance between the rails through
its driving transistor. We count half of the pin and wire load of the 90% of signal nets that do not
toggle, and none of the clock nets, which switch every cycle. The decap target of a region is the needed
capacitance less that intrinsic capacitance.

An AC simulation of the kit's cell netlists with the typical models at 1.2 V (``flow/decap_capacitance.cir``)
gives 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``. Gate area times the oxide
capacitance would give 48.0 and 24.0 fF, because it leaves out poly depletion and the inversion layer.
At 35.5 fF in 14.5 um2, 1.0 mm2 of free sites holds at most about 2.4 nF.

Room is held back for the later stages. The ECO adds a few hundred delay cells, buffers and diodes, many in
the SRAM channels, and legalizes them with every other cell locked, so every 20.16 um window of a row keeps
a free gap of one ``sg13g2_dlygate4sd3_1`` plus a site, and rows within 20 um of an SRAM pin edge keep half
of their free sites. Tiling the rest from the left leaves gaps of up to three sites for antenna diodes.
Within a region the slots nearest to clock leaf buffers, front-end cells and SRAM tile logic are filled
first, each found by query. Before it legalizes, the ECO removes the decaps beside each new or resized cell,
and its record gives the number removed.

.. list-table:: Decoupling per region in release 1.2's layout (B15, decap stage on the globally routed database; the stage's report is byte for byte B12's)
   :header-rows: 1
   :widths: 20 12 12 12 14 15 15

   * - Region
     - Dynamic power (mW)
     - Charge a cycle (pC)
     - Needed (pF)
     - Intrinsic (pF)
     - Free sites, of them held back (um2)
     - Decap placed (pF)
   * - west
     - 85.41
     - 593.1
     - 6,178
     - 420
     - 675,802, 303,624
     - 881
   * - channel A
     - 2.50
     - 17.4
     - 181
     - 21
     - 47,561, 16,268
     - 83
   * - centre channel
     - 19.55
     - 135.7
     - 1,414
     - 114
     - 161,342, 77,740
     - 191
   * - channel B
     - 3.84
     - 26.7
     - 278
     - 31
     - 39,708, 15,348
     - 62
   * - channel C
     - 5.36
     - 37.2
     - 388
     - 28
     - 45,364, 19,808
     - 62
   * - spine (placement blockage)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 116.66
     - 810.1
     - 8,439
     - 614
     - 969,777, 432,787
     - 1,279 in 42,171 cells

The per-cycle bound is not met. Every free site outside the reserve is filled, and the capacitance placed
with the intrinsic capacitance is 22% of what the bound asks for. The bound assumes that no charge
comes through the grid and package within the cycle, so the real droop is smaller, but this plan cannot
show by how much without a package model. Filling the reserve as well would raise the decap to about
3.3 nF and still leave the bound unmet, and the ECO could then no longer legalize its cells. The shortfall
is listed as open in the README, and the integration notes ask for low-inductance supply connections.

Revision cells
--------------

The IDCODE version field (bits 31:28) comes from four revision bits in the ``rsu_revision`` wrapper inside
``tap_ctrl``. Each bit has an ``sg13g2_tiehi`` and an ``sg13g2_tielo``, and only one of the two drives it.
The version reads 1, so IDCODE stays 0x15C0D001, and the bench, the procedures and equivalence are
unchanged. The eight cells are dont_touch from the floorplan stage on, before ``remove_buffers`` and
``repair_tie_fanout`` run, which would otherwise replace the used cell at its load and drop the unused
one. After global placement they are fixed side by side in one row beside the IDCODE capture flops, bit 3
at the west end, each tie-high cell abutting its tie-low cell. A metal-only revision cuts the bit's wire at
the used cell and joins it to the other cell's output, which flips that bit, so the tester tells the
revisions apart by IDCODE without a change to the base layers. The floorplan check fails if a pair is
missing, split or not fixed.

Verification
============

The specification and a Python reference model come first. The model produces ADC stimulus from
synthetic uplink frames of transponders at chosen angles, with noise, and the records that the chip must
send, and both are committed with their generator under ``tests/cases/``. The self-checking testbench
drives the chip's ports only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bench run
     - Checks
   * - ``+test=workload``
     - a sustained stream of frames, records against the model, ``FIGURE cycles_per_set`` and
       ``FIGURE dropped_sets``
   * - ``+test=bist``
     - parallel March C- through the TAP, pass and clean logs, ``FIGURE bist_start_ns`` and
       ``FIGURE bist_parallel_end_ns``, a start while busy, ``tap_trst_n`` during the run, the datapath
       counters cleared by it, a second run, and ``rst_n`` ending a run
   * - ``+test=ppm_fast``, ``+test=ppm_slow``
     - ``adc_clk`` 200 ppm fast and slow against ``core_clk``, no set dropped
   * - ``+test=reset_core``, ``+test=reset_adc``, ``+test=reset_report``
     - each soft reset alone in mid-frame (the report reset in mid-record, and with byte 0 offered but not
       taken), and the first set or byte that the port must take after it
   * - ``+test=reset_tap``
     - ``tap_trst_n`` alone and IDCODE from the third TCK edge, ``rst_n`` in mid-frame and a ring write in
       the first allowed cycle after it, and in test mode ``rpt_clk`` and TDO on ``core_clk``
   * - ``+test=frames``
     - back-to-back frames sharing a flag, bad CRC, abort, a frame over 512 bits, two IDs with one hash; a
       frame of 1,164 bits with the subcarrier 0.1% high; bursts over zero samples starting 28 sets, 0,
       90 and 300 sets after the previous one, with every counter exact
   * - ``+test=backpressure``
     - ``rpt_ready`` low across five records, the fifth dropped whole and counted, and ``rpt_ready``
       pulses between ``rpt_clk`` edges that must move no byte
   * - ``+test=config``
     - ``report_enable`` off for one frame, new lane edges in mid-frame, counters read while counting,
       the 1.5 MHz subcarrier, and each element alone (the other seven at zero) decoding a frame with both
       offsets off the configured frequencies by its own carrier and subcarrier loops
   * - ``+test=faded``
     - elements blocked, weakened and inverted, the reference moving off a blocked element, and two
       bursts at 10 dB; one element at 480 LSB among seven at 64 LSB turning by half a turn in mid-frame

Every run starts with ``rst_n``, reads the ring back in the first allowed cycles after it, and reads the
status counters all along. In every run the report outputs may change only right after a rising
``rpt_clk`` edge.

Scripts of our own cover the rest. ``make latency`` measures the latency of every element (worst 21 of 24
cycles, identical in all eight). ``make reset-x`` runs a short four-state simulation in Icarus in which no
control output may be unknown after ``rst_n``. ``make check-floorplan`` holds the floorplan and the placed
design to the utilization, the square core and die, the pad order and cells, macro orientation, channels
and keep-outs, the routing layers, and the scan flops and chains. ``make scan-shift`` and
``make scan-shift-final`` shift through every chain of a netlist, ``make bist-netlist`` runs the BIST on a
netlist with the kit's clean macro models and with a stuck-at bit in each macro in turn,
``make clock-tree`` measures insertion delay and skew at every corner, and ``make hold-buffers`` the
hold-cell area of each mode. Figures that rest on an estimate are marked as such above.

RTL freeze
==========

The RTL is frozen at commit c15876c, the last commit that changed rtl/. Its synthesis gives 68,369
standard cells with 1,034,677 um2 (63,520 cells and 978,177 um2 without the synthesis buffers), 10,032
flip-flops, and ten macros with 824,120 um2. The core is 1,844.64 um square (53.25% starting utilization
of the floorplan's 987,921 um2 of cells and the macros) and the die 2,570.40 um square, as derived under Core and die. Later RTL changes
need a reason from a report, a review or a failing test, and each names it in its commit.
