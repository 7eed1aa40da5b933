.. ===========================================================================
.. synth_sixth.rst  Size of the repaired RTL and the cells taken back out
.. ===========================================================================

=========================================================
Run synth_sixth: size of the repaired RTL, cut back again
=========================================================

1 Cause
=======

The repairs of run ``bench_seventh`` made the chip too large. Synthesis of
b56a24f (``make synth``) gave the figures below against the RTL before the
repairs (19ca652).

.. code-block:: text

   total           93753   15656     1464181       9
   scan flops add 227250 um2
   core 2388.96 um square, die 3114.72 um, utilization 53.1% of the core less the keep-out

The design held 99,781 cells against the 96,000 that sign-off's ``size``
check allows (1.5 times the locked 64,000), and the core stepped by one
grid of 30.24 um, which gives a die of 9,701,481 um2 against the goal of
9,520,000 um2. The growth sat in four modules.

.. list-table:: Cells by module, before the repairs and at b56a24f
   :header-rows: 1
   :widths: 46 18 18 18

   * - Module (each of two where doubled)
     - 19ca652
     - b56a24f
     - Cause
   * - ``chest_time_filter``
     - 5,613
     - 7,653
     - pilot ages and references by class, common rotation
   * - ``combiner_demapper``
     - 9,135
     - 10,274
     - 28-bit noise power
   * - ``chest_metrics``
     - 4,644
     - 5,250
     - common-rotation pass, 32-bit noise mean
   * - ``chest_history``
     - 3,123
     - 3,421
     - pilot phase turned by the broadcast-symbol step

2 Fix
=====

The repairs were kept and made cheaper. Every frame of every bench run kept
its checksum, flags and counts of b56a24f, so no output changed.

- The time filter keeps its fifteen pilot records in a ring of five class
  records on one gated clock. Only the head record is aged, stored or read,
  and the ring turns to the carrier's class in cycles that the pass already
  had (4074390, 9f0ebe6).
- The history holds its pilot-phase scores in a frame that turns one place
  a symbol, so no variable turn is selected (219f4da).
- The combiner normalizes the two noise powers by serial shifts while a
  slot waits for its divisions, in place of 28-bit encoders and shifters,
  which adds 16 cycles to the longest symbol (0290c95).
- ``chest_metrics`` smooths the noise on its shared adder and reads the
  common-rotation pairs through the drift pass's selects (b1875a5).
- Three exact rewrites also cut logic older than the repairs: the time
  filter's sum starts from its rounding constant (a9f9c1d, 258 cells), the
  CSI byte comes from a 9-bit window of its product and the normalizing
  shifts take their largest steps first (699fa38), and the offset terms are
  reduced the same way (320ca4c).

.. list-table:: Size before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 19ca652
     - b56a24f
     - 231929e
   * - Logic cells (``count_cells.py``)
     - 87,079
     - 93,753
     - 87,633
   * - Flops
     - 14,995
     - 15,656
     - 15,624
   * - Cells in the synthesized netlist
     - 92,487
     - 99,781
     - 93,041
   * - Core side, um
     - 2,358.72
     - 2,388.96
     - 2,358.72
   * - Starting utilization, estimate
     - 52.7%
     - 53.1%
     - 53.4%

``signoff run signoff/noni_demod.toml --only lock,design,bench -j 4`` on
231929e gave ``PASS bench 19 of 19 items passed`` with
``bench_symbol_cycles=45338`` (45,322 at b56a24f).

3 Not checked
=============

- The exactness of the combiner's CSI window and staged shifts was checked
  against the former expressions in models outside the repository, and the
  ring of the time filter in a lock-step bench outside it. Neither is
  committed; the bench's unchanged checksums are the committed evidence.
- A trial ring that added 8 cycles to each filter pass failed ``static_echo``
  (symbols 9 to 11 not sent, then ``symbol 12: hard decisions right on 383
  of 384 carriers``), and so did the RTL of b56a24f with 8 idle cycles
  added to the filter. The cause was not looked into; the committed ring
  keeps the pass's cycle count.
- The ring's five update steps rely on the symbol phase, lost count and
  store flag holding for five cycles after a symbol advance, which holds by
  about 15 cycles today.
- Mutants, gate-level simulation and timing of the new logic were not run
  in this record.
