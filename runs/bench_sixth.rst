.. ===========================================================================
.. bench_sixth.rst  Mirrored branches and a noise-free case for survivors
.. ===========================================================================

=================================================================
Run bench_sixth: mirrored branches and the noise-free case quiet
=================================================================

1 Cause
=======

The mutant check of run ``eco_third`` (fd555b9) caught 23 of 30 mutants
over all modules against the specification's 26, and 16 of 20 in control
logic against 14. The seven survivors are listed below.

.. list-table:: Survivors of eco_third
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Change
   * - 2
     - ``rtl/mrc_divider.sv:38``, ``u_mrc.u_divider.remainder[4]`` stuck at 1
   * - 3
     - ``rtl/chest_metrics.sv:839``, ``u_chest_a.u_metrics.denominator[19]``
       stuck at 1
   * - 4
     - ``rtl/chest_offset_search.sv:689``, bit 0 of ``held_re`` stuck at 1
       (``u_chest_a.u_search``)
   * - 12
     - ``rtl/combiner_demapper.sv:580``, ``u_mrc.g_a_re[3]`` stuck at 1
   * - 18
     - ``rtl/fft_multiplier.sv:17``, ``high_partial[0]`` of the transform's
       real multiplier stuck at 1
   * - 24
     - ``rtl/fft_stage.sv:205``, bit 0 of ``twiddle_odd ? twiddle_half :
       9'd0`` stuck at 1 (``u_fft.u_stage.exponent``)
   * - 28
     - ``rtl/decimator.sv:181``, ``u_dec_b.ring`` never reset

Each moves soft or CSI bytes by a step or two, or changes nothing that
leaves the chip, so no comparison with the floating-point model can see
them. Three of them (3, 4 and 12) sit in one branch only, and one (28) in
the other.

2 Mirrored branches
===================

Run ``tests_second`` tried to compare the two copies of each symbol in the
run ``alternate`` and dropped it, because the copies differed in most bytes.
The branches had not taken the same samples. Branch A sat on zeros for
2.6 ms before its case began, so it met its first valid peak two symbols
earlier in the case than branch B. A first attempt in this run reset both
front ends with ``adc_b_clk`` started at once, and branch B then lost its
first samples to the 68 core cycles of the reset's core side, which moved
its decimation phase.

.. code-block:: text

   ERROR symbol 11: 1476 bytes differ between the branches, the first in record 0 byte 0 (0xe4, first sent 0xe2)
   [14530831.1 ns] frame 1: symbol 12, counter 1, flags 0xc4 (A only), hard 379/384, CSI 110/110

The new run ``mirror`` stops both ADC clocks low after a falling edge,
resets both front ends, and starts each clock again 10 us later, B with
the case at once and A 2.6 ms after it. Both branches then take the case
from the same first sample, and each symbol is sent alone by both. The
second frame of a symbol must repeat the first from byte 3 on, and at least
four symbols must be sent by both. All other checks of the stream runs
apply. The first part uses ``window_move`` (16QAM, +200 ppm of sampling
offset), so that the drift measurement and the pilot rotation of each
branch act on the output.

On the RTL every symbol's two frames agree, from two seeds of the ADC clock
phase, and frames now print a checksum of their records.

.. code-block:: text

   [13500632.7 ns] frame 0: symbol 11, counter 0, flags 0xc4 (A only), hard 384/384, CSI 125/125, 0 cycles, checksum 5865dca4
   [16100622.8 ns] frame 3: symbol 11, counter 3, flags 0xc4 (A only), hard 384/384, CSI 125/125, 63607 cycles, checksum 5865dca4

3 Noise-free case
=================

The shared units (transform, divider) cannot be judged by comparing the
branches. The second part of the run follows a pad reset in mid-traffic and
uses the new generated case ``quiet``: no noise, a static two-path channel,
no frequency offset, 16QAM. The specification (section 11) derives the
noise floor from the rounding of the ADC, the decimator and the NCO, about
24, and the run requires NOISE_A and NOISE_B to read at most 48.

Without more, survivor 24 read the same noise as the RTL (22 to 26). A
wrong twiddle exponent in spans 8 to 1 turns every product by the same
angle, which only rotates whole bins. In the first stage only the even
points are turned, which puts an image of each odd bin 512 bins away,
outside the null bins of a signal that stays in the band. The case
therefore carries eight tones (60 LSB rms together) on the odd bins 261 to
275 above the band, whose images land on the null bins 251 to 237 below it.

.. code-block:: text

   RTL        [37972647.7 ns]   STATUS 0x003f SYMBOLS 9 ... NOISE 26 27 FREQ 0 0
   mutant 24  [36417271.3 ns] ERROR NOISE_B 58 above 48 with a noise-free input
              [37972647.7 ns]   STATUS 0x003f SYMBOLS 9 ... NOISE 59 60 FREQ 0 0

The tones delay the first output by two symbols, so the case holds 19
symbols. The two frames of each symbol agree in this part too, although the
pad reset left both branches' history macros with different symbols of the
first part.

A distance of every soft byte from the model's ideal receiver on the same
case was also tried and dropped. The RTL lies about two steps from the
model on average (sum 3,163 over the 1,536 bytes of symbol 9) and survivor
24 hardly more (3,196), so no bound separates them.

4 Results by hand
=================

The mutants were simulated by hand with the new bench against the mutated
RTL of the mutant check of run ``eco_third``, built with Verilator as
sign-off builds it, outside the repository, each from all ones. The results
are given below.

.. list-table:: Survivors in the run mirror, by hand
   :header-rows: 1
   :widths: 8 30 62

   * - No.
     - Result
     - First failure
   * - 3
     - caught, first part
     - ``symbol 12: 339 bytes differ between the branches``
   * - 12
     - caught, both parts
     - ``symbol 11: 56 bytes differ between the branches``
   * - 24
     - caught, second part
     - ``NOISE_B 58 above 48 with a noise-free input``
   * - 2, 18
     - pass
     - shared arithmetic, see section 6
   * - 4, 28
     - pass
     - nothing reaches a port, see section 6

5 Sign-off figures
==================

Sign-off's bench and coverage checks on 889554b
(``signoff run signoff/noni_demod.toml --only lock,design,bench,coverage -j 3``)
gave the lines below.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 676 s
           note: the runs took 620 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 747 s
           note: lines: 98.3% by the design's own bench alone, which is what binds at a release
           note: branches: 97.0% by the design's own bench alone, which is what binds at a release
   figures: bench_symbol_cycles=45254

The run ``mirror`` simulates 38.5 ms and took 136 s of the 620 s, the
longest run of the bench. The eleven runs before it took 484 s here,
against 612 s in run ``eco_third`` on a more loaded machine. The figures
before and after are given below.

.. list-table:: Bench figures before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run ``eco_third`` (fd555b9)
     - This run (889554b)
   * - Bench runs
     - 11
     - 12
   * - Bench items
     - 18 of 18
     - 19 of 19
   * - Processor time of the runs
     - 612 s
     - 620 s
   * - Lines, branches covered
     - 98.3%, 97.0%
     - 98.3%, 97.0%
   * - Mutants caught, all modules
     - 23 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 18 of 20

The mutant check on 79417c1 (``signoff run signoff/noni_demod.toml --only
mutants -j 4``) gave the lines below.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 6696 s
           fail pending/*: nothing fails under the pending row noni_demod:mutants: remove the row
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/mrc_divider.sv:38: u_mrc.u_divider.remainder[4] stuck at 1 ...
           note: survivor 4 (all): rtl/chest_offset_search.sv:689: bit 0 of the value after 'held_re <= alu_result[19:0];' stuck at 1 ...
           note: survivor 18 (all): rtl/fft_multiplier.sv:17: ...u_real_multiplier.high_partial[0] stuck at 1 ...
           note: survivor 28 (all): rtl/decimator.sv:181: u_dec_b.ring is never reset
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 92 (control): rtl/sram_512x64.sv:125: u_chest_a.u_hist1_ram.read_done stuck at 1
           note: survivor 108 (control): rtl/gi_correlator.sv:509: u_corr_a.angle_start stuck at 1 ...

Both bars are met, 26 of 30 over all modules and 18 of 20 in control
logic. Survivors 3 and 12 fail in the first part of ``mirror`` and 24 in
the second (NOISE_A 57). The run also catches control mutants 100 and 107,
which the other runs had left to later runs. The one failing item is the
pending row ``noni_demod:mutants``, under which nothing fails any more, so
the row is to be removed.

6 Survivors left
================

The survivors that remain and the reason for each are given below.

.. list-table:: Survivors without a test
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Reason
   * - 2
     - The divider's remainder gains 16 in a step that does not fit. The
       quotients come out 0 to 23 high in about 33,000 (0.07%), which moves
       a soft byte by a step now and then. Both branches share the divider,
       so only a bit-true model of the transform, estimator and combiner
       could judge it
   * - 18
     - The transform's product gains 256 before the rounding shift of 14
       bits, which changes about one product in 64 by one LSB. Both
       branches share it, and it neither turns a whole bin nor puts an image
       on the null bins
   * - 4
     - The offset search's sums of one symbol rise by at most one LSB a
       term, 13 in all. Only the offset decisions read them, and the
       mirrored frames of both parts stay equal
   * - 28
     - The leftover partial sums of a reset reach the first eight outputs of
       each rail only. The correlator counts no peak before 2,047 samples,
       and the transform window starts at sample 1,020 or later, so nothing
       of them reaches a port

7 Not run or open
=================

- Gate-level simulation of the new run was not made. Its second part
  shows that the history contents left by a pad reset do not reach the
  frames, which the random starts of ``gatesim`` rely on.
- The run takes 136 s of processor time, the longest of the bench, and
  every mutant that the other runs do not catch repeats it.
