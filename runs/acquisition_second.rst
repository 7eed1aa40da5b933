.. ===========================================================================
.. acquisition_second.rst  Acquisition and equalized error, repaired RTL
.. ===========================================================================

=============================================================
Run acquisition_second: acquisition and error on repaired RTL
=============================================================

Run ``acquisition_first`` was repeated on the RTL of b56a24f, which holds
the repairs of run ``bench_seventh``, with the measurement test at 1b96d7e.
The test's transmitted points of 16QAM and 64QAM now follow the labels of
ARIB STD-B31, as the reference model does. The first attempt, with the old
labels, read 2.83 and 5.66 grid units of rms error on every 16QAM and 64QAM
frame and failed on its wrong-decision check. The cases, starts and method
are those of ``acquisition_first``.

.. code-block:: text

   python3 scripts/measure_acquisition.py --threads 3 --work /var/cache/measure2

   12 runs, 476 s in all with 3 threads
   measure_acquisition: PASS

1 Acquisition
=============

The times below are in symbols. Typical is the median.

.. list-table:: Acquisition on a clean signal, RTL of b56a24f
   :header-rows: 1
   :widths: 34 22 8 10 10 10

   * - Start
     - Event
     - Count
     - Best
     - Typical
     - Worst
   * - Pad reset release
     - timing lock
     - 24
     - 3.04
     - 4.04
     - 5.04
   * -
     - lock
     - 24
     - 6.13
     - 7.35
     - 13.22
   * -
     - first frame
     - 12
     - 10.17
     - 11.02
     - 14.53
   * -
     - first paired frame
     - 12
     - 10.46
     - 14.35
     - 17.28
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
     - 6.72
     - 9.57
   * -
     - first frame
     - 12
     - 10.19
     - 10.77
     - 13.60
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
     - 10.63
   * -
     - first paired frame
     - 12
     - 10.64
     - 10.95
     - 14.67

The limits of the interface specification, section 3.3, are taken from
these worst figures, rounded up to whole symbols with the up to 0.03
symbol by which the test's STATUS reads come late: timing lock within 9,
lock within 14, the first frame within 15 and the first paired frame
within 18 symbols. The lock tail of ``acquisition_first`` (up to 19.88
symbols) is shorter here, at 13.22.

2 Equalized error
=================

.. list-table:: Equalized error in grid units, RTL of b56a24f
   :header-rows: 1
   :widths: 14 10 8 10 12 12 12 14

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
     - 0.0153
     - 0.0139
     - 0.0276
     - 0.0625
     - 0.0064
   * -
     - single
     - 66
     - 0.0189
     - 0.0174
     - 0.0478
     - 0.1094
     -
   * - 16QAM
     - paired
     - 72
     - 0.0288
     - 0.0268
     - 0.0535
     - 0.1250
     - 0.0128
   * -
     - single
     - 73
     - 0.0393
     - 0.0349
     - 0.0685
     - 0.1875
     -
   * - 64QAM
     - paired
     - 72
     - 0.0530
     - 0.0503
     - 0.0872
     - 0.2500
     - 0.0255
   * -
     - single
     - 74
     - 0.0726
     - 0.0702
     - 0.1163
     - 0.3125
     -

The common-phase error of ``acquisition_first`` is gone with the common
rotation of the time filter: the largest common phase of a frame's fit
fell from several degrees to 0.79 (QPSK), 0.57 (16QAM) and 0.42 degrees
(64QAM), and the error left after the fit (0.0161, 0.0322, 0.0586) is close
to the rms itself. The interface specification, section 6, states rms
errors of 0.02, 0.04 and 0.08 and worst frames of 0.05, 0.07 and 0.12 grid
units from these figures.

3 Not covered
=============

Only clean static cases with one path were run, 12 starts of each kind.
More seeds or longer cases may find later acquisition or larger errors. The
``quiet`` case of the bench, also noise-free and static but with tones on
null bins, gave no frame within 19 symbols from two of the seeds tried for
it (run ``bench_seventh``), so the limits hold for a clean signal as this
run defines it, not for every noise-free channel.
