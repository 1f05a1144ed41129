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
