Receiver frame losses
=====================

``make receiver-stats`` (tests/receiver) drives the front ends, the loop engine and frame recovery from
seeded streams of sample sets that the reference model's channel writes, one set every 12 core cycles,
and counts each stream's frames as good, bad CRC, aborted or lost against the transmitted ones. The
streams are named after the bench cases that they resemble: ``restart`` is twelve bursts of one good 4- to
6-octet frame at 30 dB per element over zero samples, with amplitudes of 200 to 480 LSB, offsets at the
limits of the conditions and gaps of 10 to 150 sets; ``restart_clean`` is eight clean bursts with gaps
of 0 or 20 to 45 us; ``long_fast``, ``long_slow`` and ``longest`` are frames of 120 payload octets at
+0.1% and -0.1% subcarrier and of 254 octets at +0.05%; ``weak`` is fifty bursts of two frames at 10 dB
with noise between them.

R1: commit 439f383, all streams at their default seeds (4 jobs, 2.2 minutes)::

    scenario       stream                    runs  frames    good  bad CRC  aborted   lost  lost %
    restart        restart, 30 dB gated       150    1800    1794        1        2      6   0.333
    restart_clean  restart, clean              10      80      80        0        0      0   0.000
    long_fast      long 120 octets +0.1%        4      48      48        0        0      0   0.000
    long_slow      long 120 octets -0.1%        3      36      36        0        0      0   0.000
    longest        long 254 octets +0.05%       3      24      24        0        0      0   0.000
    weak           weak, 10 dB                 40    4000    3999        1        0      1   0.025

R0: the same script with ``--rtl`` on the RTL of commit f665b95 (release 1.2's receiver), restart seeds
1 to 30 and restart_clean::

    restart        restart, 30 dB gated        30     360     343        9      275     17   4.722
    restart_clean  restart, clean              10      80      80        0       24      0   0.000

On the first 30 restart seeds commit 439f383 lost 1 frame of 360 against 17. Its two aborted counts are
real frames cut short, and its clean bursts count no aborted frame (24 before). In the scratch runs that
led to the mend, release 1.2's receiver also lost 5 of 48 long frames at +0.1%, 3 of 36 at -0.1%, 7 of
24 of 254 octets at +0.05%, and 6 in 6,000 bursts at 10 dB.

What is left is a miss against the specification, which asks that every frame be decoded. The traced
cases of R1: an opening flag missed while the bit sync settles (the frame then decodes from the second
flag or is lost), a boundary move of three cycles or more in the preamble or flags, and decision slips at
a burst's start that break a flag or make a false one. The weak stream's loss (seed 30, burst 18) is a
bad CRC at 10 dB.

R2: first frames after a burst, and bits lost at a late boundary move
---------------------------------------------------------------------

Four streams were added to ``make receiver-stats`` for the cases below, each with zero samples between
bursts and noise set per element against that element's own amplitude. ``corners`` is twenty bursts of
two frames at 10 dB, with both offsets at their limits and 64 or 480 LSB on every element, drawn per
burst, and gaps of 0.5 to 40 us; ``corners_far`` the same with gaps of 40 to 80 us. ``drawn`` has element
amplitudes of 64 to 480 LSB, offsets inside the conditions and 10 to 30 dB drawn per burst, with gaps of
40 to 80 us; ``trains`` has three to five frames a burst at 12 dB and gaps of 0.5 to 40 us.
``corners_slow`` and ``trains_slow`` are the same streams at the 1.5 MHz subcarrier. The last column counts
bits longer than 60 sets, each of which merged two line bits.

Commit 5a314ad (release 1.3's receiver), 4 jobs, 10.7 minutes::

    scenario       stream                    runs  frames    good  bad CRC  aborted   lost  lost % long bits
    restart        restart, 30 dB gated       150    1800    1794        1        2      6   0.333       264
    restart_clean  restart, clean              10      80      80        0        0      0   0.000         3
    long_fast      long 120 octets +0.1%        4      48      48        0        0      0   0.000         6
    long_slow      long 120 octets -0.1%        3      36      36        0        0      0   0.000         8
    longest        long 254 octets +0.05%       3      24      24        0        0      0   0.000         3
    weak           weak, 10 dB                 40    4000    3999        1        0      1   0.025        26
    corners        corners, gaps 0.5-40 us     32    1280    1264        8        0     16   1.250        80
    corners_far    corners, gaps 40-80 us      20     800     798        1        0      2   0.250        66
    drawn          drawn, gaps 40-80 us        64    2560    2558        2        0      2   0.078       178
    trains         trains, 12 dB, 3-5 frames    60    4867    4865        2        0      2   0.041       163
    corners_slow   corners at 1.5 MHz          32    1280    1266        8        0     14   1.094        71
    trains_slow    trains at 1.5 MHz           30    2444    2444        0        0      0   0.000        69
    total                                     448   19219   19176       23        2     43   0.224       937

Commit 53a9f78, the same streams::

    scenario       stream                    runs  frames    good  bad CRC  aborted   lost  lost % long bits
    restart        restart, 30 dB gated       150    1800    1796        0        0      4   0.222         0
    restart_clean  restart, clean              10      80      80        0        0      0   0.000         0
    long_fast      long 120 octets +0.1%        4      48      48        0        0      0   0.000         0
    long_slow      long 120 octets -0.1%        3      36      36        0        0      0   0.000         0
    longest        long 254 octets +0.05%       3      24      24        0        0      0   0.000         0
    weak           weak, 10 dB                 40    4000    3998        0        0      2   0.050         0
    corners        corners, gaps 0.5-40 us     32    1280    1280        0        0      0   0.000         0
    corners_far    corners, gaps 40-80 us      20     800     800        0        0      0   0.000         0
    drawn          drawn, gaps 40-80 us        64    2560    2560        0        0      0   0.000         0
    trains         trains, 12 dB, 3-5 frames    60    4867    4867        0        0      0   0.000         0
    corners_slow   corners at 1.5 MHz          32    1280    1280        0        0      0   0.000         0
    trains_slow    trains at 1.5 MHz           30    2444    2444        0        0      0   0.000         0
    total                                     448   19219   19213        0        0      6   0.031         0

The losses of ``corners`` were nearly all the first frame of a weak burst that followed a strong one. The
combiner's alignment accumulators, which added the real prompt over 256 and leaked a sixteenth a bit,
stood at about +-600 after a burst at 480 LSB, while the prompts of a burst at 64 LSB (about 1,500) added
about 6 a bit. When the next burst's carrier loops locked with other relative signs, some elements kept
their old signs for some 35 bits, through the preamble, bit sync and both opening flags. The accumulator
now adds the prompt over 8 limited to +-128 and leaks an eighth a bit, so it turns at the sixth bit
whatever the amplitudes. With that change alone (the bit timing of 5a314ad) ``corners`` lost none of its
1,280 frames and ``corners_far`` 1 of 800.

The other losses came from the bit boundary. When the votes of a burst's bit sync spread over every cycle,
the boundary stayed on the previous burst's grid and moved only in the opening flags or the first octets,
back by three or four cycles. The next bit was then shorter than ``bit_cycles`` - 2 and was merged with the
one after, and a line bit was lost. The same happened after a wrong move in the first 40 bits of a frame
that follows another, where a joint subcarrier step spreads the votes and the outside rule applies. The
bit in progress now ends one cycle after the new boundary, so no bit is shorter than ``bit_cycles`` - 2.
The long bits above are those merges, and none is left. A half-bit move could be taken either way. On the
default seeds of ``weak``, ``trains`` and ``drawn`` an early end there lost 2 frames and a long bit 2. On
further seeds (weak 41-100, trains 61-120, drawn 65-160, 14,607 frames) an early end lost 2 and a long
bit 7, so the early end was taken.

A trial that held the frame rule across a flag that closed a frame of five octets or more, so that a
following frame had it from its first bit, lost 1 of 1,280 ``corners`` frames and 2 of 4,867 ``trains``
frames, against 0 and 1 without it at that point, and was not taken. A following frame therefore still
has the outside rule in its first 40 bits; a wrong move there costs no bit now.

The bench cases ``pairs`` and ``drawn`` (tests/cases/README.rst) come from these streams' builders. On
commit 5a314ad's RTL ``+test=frames`` fails on ``pairs`` and ``+test=faded`` on ``drawn``, each with the
second burst's first frame missing; on commit 53a9f78 all 17 bench items pass. In the receiver harness
``pairs`` fails with the new bit timing alone and passes with the new combiner alone, and ``drawn`` the
other way round, so each case tests its own mend.

What is still lost is a miss against the specification. ``restart`` seed 92, burst 2, was traced: the
prompts of all eight elements stayed small through the preamble and bit sync (alignment shares well
under the limit), and the combined decisions did not follow the bit sync, so no opening flag was seen.
Seeds 117, 136 and 148 of ``restart`` were not traced. ``weak`` seed 13, burst 21, lost its first frame
after a move in the noise between bursts and a half-bit move at the opening flags, taken as an early end,
that lost the first flag; seed 26 was not traced.

R3: the boundary found in the bit sync, and combining signs that follow the combined bit
------------------------------------------------------------------------------------------

One stream was added: ``changes`` is twenty bursts of three to five frames at 10 to 25 dB with gaps of
0.5 to 40 us, in which every second burst has the previous burst's strongest element inverted or
carrying noise alone. Commit 9176ed1, 13 jobs, 3.4 minutes::

    scenario       stream                    runs  frames    good  bad CRC  aborted   lost  lost % long bits
    restart        restart, 30 dB gated       150    1800    1800        0        0      0   0.000         0
    restart_clean  restart, clean              10      80      80        0        0      0   0.000         0
    long_fast      long 120 octets +0.1%        4      48      48        0        0      0   0.000         0
    long_slow      long 120 octets -0.1%        3      36      36        0        0      0   0.000         0
    longest        long 254 octets +0.05%       3      24      24        0        0      0   0.000         0
    weak           weak, 10 dB                 40    4000    4000        0        0      0   0.000         0
    corners        corners, gaps 0.5-40 us     32    1280    1280        0        0      0   0.000         0
    corners_far    corners, gaps 40-80 us      20     800     800        0        0      0   0.000         0
    drawn          drawn, gaps 40-80 us        64    2560    2560        0        0      0   0.000         0
    trains         trains, 12 dB, 3-5 frames    60    4867    4867        0        0      0   0.000         0
    changes        changed element, 10-25 dB    60    4731    4731        0        0      0   0.000         0
    corners_slow   corners at 1.5 MHz          32    1280    1280        0        0      0   0.000         0
    trains_slow    trains at 1.5 MHz           30    2444    2444        0        0      0   0.000         0
    total                                     508   23950   23950        0        0      0   0.000         0

The RTL of commit 53a9f78 is that of 6617887, so the R2 table above is the same RTL on the other streams
(6 lost of 19,219). On ``changes`` it lost 2 of 4,731 (seed 14, burst 8), and on further ``trains`` seeds
61 to 260 (15,993 frames) 3: seed 148 burst 9's second frame, seed 176 burst 19's first and seed 181 burst
18's first. Commit 9176ed1 loses none of these.

Seed 181 was traced. The previous burst left the boundary on cycle 5, and the new burst's transitions
fall on cycles 0 and 1. The preamble gave no votes. The first zero of the bit sync gave 4 votes each on
cycles 0 and 1, but every later bit summed two opposite symbols, its prompt fell to about a fifth, and
the subcarrier discriminator, normalized by that bit's own early and late sums, gave corrections of 40
to 150 on every element and one eighth-cycle step. From then on every other cycle prompt was small, its
sign was noise, and 2 to 7 votes landed on every cycle. The boundary moved only at the first flag's last
bit, from 5 to 0, and the second flag lost a bit. The front ends now vote only on a cycle whose larger
component has its leading one at most one position below that of the last cycle they compared against.
With that rule the same burst gave 8 votes on cycle 1 at each zero and the boundary moved at the second
zero.

A first trial instead held each element's subcarrier loop for a bit in which it had flagged a transition
after the bit's first cycle. It decoded seed 181, but on ``trains`` seeds 61 to 260 it lost 168 of
15,993 frames: weak elements flag transitions in most bits, so their loops were held most of the time
and drifted off the subcarrier. It was not taken.

The combiner's alignment accumulators took the reference element's aligned sign, so when the
reference's prompt turned against the data every other accumulator turned within about six bits and the
combined polarity inverted. Driven by the sign of the completed bit sum instead, a single element turns
only its own sign. Alone, that left a new burst whose loops lock four against four at equal amplitudes
with no sign to align to (review H1), so the reference enters the sum twice. On ``trains`` seeds 61 to
260, the sum-driven combiner alone (as in commit 9658282, without the double share) lost 1 frame (seed
181, the vote case above), and the vote rule alone lost none.

The bench cases ``sync`` (end of ``+test=frames``) and ``slip`` (end of ``+test=faded``) come from
``drawn_case`` with five frames a burst at 12 dB and gaps of 98 to 106 sets, which puts the second burst
about half a bit off the first one's grid; 1,500 seeds were searched and two fail on 6617887's RTL. On
6617887's RTL ``+test=frames`` fails at frame 5 of ``sync`` (the second burst's first) and
``+test=faded`` at frame 0 of ``slip``; at 9176ed1 all 17 bench items pass. In the receiver harness
``sync`` fails with the new combiner alone and passes with the vote rule alone, and ``slip`` the other
way round. In ``slip`` (a single burst) the strongest element, the reference, is at 368 LSB; under the
old rule the other seven accumulators, near zero, all turned in one bit just before line bit 36 while the
reference kept its own, and the combined polarity inverted inside the second opening flag.

No loss is left in these streams. Streams are samples of the conditions, not a proof, and the seeds
above are the only ones run.

R4: limited shares in the bit sum
---------------------------------

Two streams were added. ``dominant`` is six bursts over zero samples, 0.5 to 40 us apart, each of three to
five frames with 8 to 24 octets before the CRC. In each burst one element, drawn at random, is at 480 LSB
and the other seven are at 64 LSB, every element at 10 dB, and the subcarrier is 0.08 to 0.1% off the
frequency that ``subcarrier_step`` sets, either way; the carrier offset and the angle are drawn inside
the conditions. ``dominant_slow`` is the same at the 1.5 MHz subcarrier.

On the RTL of commit c56ce2a (release 1.4), ``dominant`` seeds 1 to 400 (7 jobs, 4.6 minutes)::

    scenario       stream                    runs  frames    good  bad CRC  aborted   lost  lost % long bits
    dominant       one element 480, seven 64   400    9593    9588        4        0      5   0.052         0

    lost dominant seed 36 burst 0 id 737444c2 end set 10170 gap 100.0 amplitude 116 offset 7320 Hz subcarrier -922 ppm
    lost dominant seed 217 burst 1 id 4965738c end set 40696 gap 297.8 amplitude 116 offset 4454 Hz subcarrier -876 ppm
    lost dominant seed 225 burst 3 id d9fc8335 end set 88664 gap 291.2 amplitude 116 offset -13386 Hz subcarrier -857 ppm
    lost dominant seed 225 burst 3 id 51cb2502 end set 94109 gap 291.2 amplitude 116 offset -13386 Hz subcarrier -857 ppm
    lost dominant seed 347 burst 2 id 963ac037 end set 63781 gap 39.8 amplitude 116 offset 13873 Hz subcarrier -870 ppm

(the amplitude column is the mean of the eight elements). ``dominant_slow`` seeds 1 to 100 lost none of
2,381 frames on the same RTL. Every loss above has the subcarrier on the slow side. These five were not
traced bit by bit. In that combiner the bit sum took each element's real prompt over 16 and the
reference's over 8, so an element at 480 LSB, the reference, weighed about twice the seven others at
64 LSB together; when its loop slipped by half a turn, the symbol followed it and the alignment
accumulators, which follow the symbol, turned the seven good elements instead of the slipped one.

Commit b86299e gives every element the accumulators' limited share in the sum (the real prompt over 8,
+-128), the reference twice. All streams at their default seeds, 3 jobs, 24.2 minutes (the harness with the chip's four
front-end datapaths)::

    scenario       stream                    runs  frames    good  bad CRC  aborted   lost  lost % long bits
    restart        restart, 30 dB gated       150    1800    1800        0        0      0   0.000         0
    restart_clean  restart, clean              10      80      80        0        0      0   0.000         0
    long_fast      long 120 octets +0.1%        4      48      48        0        0      0   0.000         0
    long_slow      long 120 octets -0.1%        3      36      36        0        0      0   0.000         0
    longest        long 254 octets +0.05%       3      24      24        0        0      0   0.000         0
    weak           weak, 10 dB                 40    4000    4000        0        0      0   0.000         0
    corners        corners, gaps 0.5-40 us     32    1280    1280        0        0      0   0.000         0
    corners_far    corners, gaps 40-80 us      20     800     800        0        0      0   0.000         0
    drawn          drawn, gaps 40-80 us        64    2560    2560        0        0      0   0.000         0
    trains         trains, 12 dB, 3-5 frames    60    4867    4867        0        0      0   0.000         0
    changes        changed element, 10-25 dB    60    4731    4731        0        0      0   0.000         0
    dominant       one element 480, seven 64   400    9593    9593        0        0      0   0.000         0
    dominant_slow  dominant at 1.5 MHz        100    2381    2381        0        0      0   0.000         0
    corners_slow   corners at 1.5 MHz          32    1280    1280        0        0      0   0.000         0
    trains_slow    trains at 1.5 MHz           30    2444    2444        0        0      0   0.000         0
    total                                    1008   35924   35924        0        0      0   0.000         0

    0 runs failed, 24.2 minutes on 3 jobs

The same streams and seeds with ``--datapaths 8`` (the harness with eight front-end datapaths, one
element each), commit 7487c72, whose RTL is b86299e's, 3 jobs, 26.8 minutes: 1,008 runs, 35,924 frames,
all good, none lost, in every stream the same counts as above.

The bench case ``turn`` (``turn_case`` in model/cases.py: one burst of two frames at 10 dB, element 7 at
480 LSB and the others at 64 LSB, element 7's signal inverted from line bit 100, inside the first frame)
was run in the receiver harness at seeds 1 to 6: c56ce2a's RTL lost the first frame at every seed and
b86299e's decoded both at every seed. Seed 1 is the bench case. On c56ce2a's RTL ``+test=faded`` fails at
frame 0 of ``turn`` (bad CRC), and at b86299e all 17 bench items pass.

The review finding H1 (a new burst's loops locking four against four at equal amplitudes) was checked at
9176ed1 with a combiner testbench that is not in the repository. With the limited shares such a split
at 64 LSB or above sums to exactly the reference's second share, so the sign goes to the reference's
side; that testbench was not run again.
