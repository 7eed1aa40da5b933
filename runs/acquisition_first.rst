.. ===========================================================================
.. acquisition_first.rst  Acquisition time and equalized error, clean signal
.. ===========================================================================

===================================================================
Run acquisition_first: acquisition and equalized error, clean cases
===================================================================

The interface specification is to state how long the chip takes to acquire
a clean signal and how far the equalized value lies from the constellation
grid. This run measures both on the RTL of 19ca652 with the testbench test
``measure`` and ``scripts/measure_acquisition.py`` at 88418cb. The test is
not one of the twelve bench runs.

1 What was run
==============

The command below writes twelve clean static cases (QPSK, 16QAM and 64QAM,
four seeds each, 60 symbols) into ``build/measure/tests/cases`` through the
reference model, builds the bench with Verilator as sign-off builds it, and
runs the test ``measure`` on each case, two at a time. The cases have one
path without fading, no carrier or sampling offset and 90 dB of SNR, so the
rounding of the 10-bit ADC is the only noise. Each seed draws its own data,
noise and constant gain of each branch.

.. code-block:: text

   python3 scripts/measure_acquisition.py --threads 2

   cases 21 s, build 52 s
   clean_qpsk_101: exit 0, 106 s
   ...
   clean_64qam_304: exit 0, 130 s
   12 runs, 681 s in all with 2 threads
   measure_acquisition: PASS

Each run makes three starts, and each start is timed from its own origin.

- Pad reset release. Both branches play the case from a random sample, and
  the 2 us pad reset is released at a random phase of the signal. Time
  counts from the release.
- ADC clock start with the other branch stopped. Both ADC clocks stop low, a
  second pad reset passes, and ``adc_a_clk`` starts 10 to 100 us later from
  a random sample. Time counts from its first rising edge.
- ADC clock start with the other branch locked. Once branch A has sent four
  frames, ``adc_b_clk`` starts with B's samples in step with A's, as a
  broadcast gives them.

STATUS is read every 1/32 symbol, and an event is timed at the first read
that shows its bit, so lock times are late by up to 0.03 symbol. A frame is
timed at its header byte. One symbol is 4,224 ADC periods (1,056 segment
samples, 126,720 core cycles, 1.039 ms).

2 Acquisition
=============

The times are given below in symbols. Typical is the median. The pad reset
gives one timing lock and one lock for each branch, so 24 of each.

.. list-table:: Acquisition on a clean signal, RTL of 19ca652
   :header-rows: 1
   :widths: 30 22 8 10 10 10

   * - Start
     - Event
     - Count
     - Best
     - Typical
     - Worst
   * - Pad reset release
     - timing lock (STATUS[0], [1])
     - 24
     - 3.01
     - 4.04
     - 6.01
   * -
     - lock (STATUS[2], [3])
     - 24
     - 6.13
     - 7.80
     - 17.29
   * -
     - first frame
     - 12
     - 10.42
     - 11.01
     - 17.67
   * -
     - first paired frame
     - 12
     - 10.99
     - 13.31
     - 21.40
   * - ADC clock start, other branch stopped
     - timing lock
     - 12
     - 4.04
     - 4.04
     - 5.04
   * -
     - lock
     - 12
     - 6.16
     - 8.54
     - 13.22
   * -
     - first frame
     - 12
     - 10.15
     - 12.57
     - 17.24
   * - ADC clock start, other branch locked
     - timing lock
     - 12
     - 4.04
     - 4.04
     - 8.04
   * -
     - lock
     - 12
     - 6.60
     - 6.91
     - 19.88
   * -
     - first frame of the branch (paired)
     - 12
     - 10.59
     - 10.93
     - 23.89

Timing lock took 3 to 8 symbols. The first frame followed the first lock by
4.0 to 4.3 symbols in every start, and the first paired frame the later lock
by as much, so the spread of the frame times is that of lock. From timing
lock to lock took 2.1 to 3.0 symbols in 25 of the 48 branch starts and 3.1
to 12.8 symbols in the other 23, of which 21 were in 16QAM and 64QAM cases.
That tail sets every worst figure above. The longest, in
``clean_64qam_304``, is shown below.

.. code-block:: text

   MEASURE event kind=clock_beside branch=B event=timing_lock symbols=7.0354
   MEASURE event kind=clock_beside branch=B event=lock symbols=19.8791
   MEASURE event kind=clock_beside branch=AB event=paired symbols=23.8934

No lock was lost after it was gained, and no start reached its limit (32
symbols, and 31 at least for branch B's start, which has what is left of
the case).

3 Equalized error
=================

The value y of each axis is taken from the first soft byte of the axis, so
y is the byte divided by 64 (QPSK), 32 (16QAM) or 16 (64QAM), in units of
the constellation's integer grid. Its error is taken against the
transmitted point, as a complex error over the 384 data carriers of each
frame, and every frame after lock is counted. The byte is rounded to one
LSB (1/64, 1/32 and 1/16), so rounding alone gives LSB/sqrt(6) of complex
rms. The results are given below. Paired frames combine both branches, and
single frames carry one.

.. list-table:: Equalized error in grid units, RTL of 19ca652
   :header-rows: 1
   :widths: 12 10 8 10 10 10 10 14

   * - Modulation
     - Frames
     - Count
     - rms
     - Typical frame
     - Worst frame
     - Peak, one axis
     - Rounding, LSB/sqrt(6)
   * - QPSK
     - paired
     - 72
     - 0.0585
     - 0.0445
     - 0.1502
     - 0.2500
     - 0.0064
   * -
     - single
     - 66
     - 0.0701
     - 0.0532
     - 0.2412
     - 0.3750
     -
   * - 16QAM
     - paired
     - 72
     - 0.0907
     - 0.0553
     - 0.2813
     - 0.5625
     - 0.0128
   * -
     - single
     - 71
     - 0.0865
     - 0.0481
     - 0.2438
     - 0.5000
     -
   * - 64QAM
     - paired
     - 72
     - 0.1358
     - 0.0946
     - 0.3497
     - 0.7500
     - 0.0255
   * -
     - single
     - 87
     - 0.1281
     - 0.0969
     - 0.2544
     - 0.5625
     -

No hard decision was wrong, but the error is five to nine times what
rounding gives, and it moves over tens of symbols. Most of it is a common
phase: a fit of y/x to a gain, a common phase and a phase slope across the
carriers leaves 0.0359, 0.0521 and 0.0815 of rms. The phase reached 8.3
degrees just after lock (``clean_qpsk_101``, falling to 0.7 degrees over 12
frames), and in ``clean_64qam_303`` it grew from 0 to 2.5 degrees over 20
frames with FREQ_A at 0 throughout, while the rms grew from 0.0490 to
0.3497.

.. code-block:: text

   MEASURE frame kind=clock_beside index=0 symbol=15 carries=A modulation=2 rms=0.04900 ... phase=-0.006 ...
   MEASURE frame kind=clock_beside index=20 symbol=35 carries=AB modulation=2 rms=0.34965 ... phase=-2.511 ...

4 Not run or open
=================

- The figures are from the RTL of 19ca652. The RTL changes of the queue,
  phase and output work are not in it, and the run is to be repeated on the
  merged RTL with the same command.
- Twelve starts of each kind were made. The tail of lock comes from a few
  of them, so more starts may find a later worst case.
- Each run counts 32 to 49 frames over its three starts. The phase error
  was still growing at the end of ``clean_64qam_303``, so longer runs may
  find a larger worst frame.
- Only clean static single-path cases were run: no noise beyond the ADC's
  rounding, no fading and no carrier or sampling offset.
- The specification's description of the bench runs says that about nine
  symbols pass before the first output after reset. The measured first
  frame came 10.4 to 17.7 symbols after the pad reset's release.
- The test takes the pad reset's release time from the length that it gives
  ``pad_reset``. A forked process waiting on ``@(posedge rst_n)`` made
  Verilator miss the design's asynchronous reset assertion (``out_clk`` rose
  7 ns into the reset).
- No gate-level run was made.
