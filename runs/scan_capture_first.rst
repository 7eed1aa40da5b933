.. ===========================================================================
.. scan_capture_first.rst  Scan capture and memory BIST on pass D's netlist
.. ===========================================================================

=============================================================
Run scan_capture_first: scan capture and BIST on pass D gates
=============================================================

1 What was run
==============

The scan simulation gained a capture test, and both gate-level checks ran
on pass D, the fifth RTL round's routed chip (run ``route_third``). The
commands are given below, with the database and netlist that each read.

.. list-table:: Commands
   :header-rows: 1
   :widths: 46 30 24

   * - Command
     - Input
     - Threads
   * - ``make check-scan SCAN_ODB=.../base/6_final.odb CHECK_THREADS=1
       SCAN_PATTERNS=16``
     - pass D's ``6_final.odb``, and the netlist that OpenROAD writes from it
     - 1
   * - ``make check-scan SCAN_ODB=.../base/6_final.odb CHECK_THREADS=1``
       (8 patterns)
     - the same
     - 1
   * - ``tests/cases/scan_capture_bad/run.sh`` with the same ``SCAN_ODB``
       and ``CHECK_THREADS=1``
     - a damaged copy of that netlist
     - 1
   * - ``make check-bist-gates NETLIST_FINAL=.../base/6_final.v
       CHECK_THREADS=1``
     - pass D's ``6_final.v``
     - 1

``CHECK_THREADS`` is new and sets the threads of ``check-scan`` and
``check-bist-gates`` (3 by default, as before). Every run shared the
machine with other simulations and flows at a load of 10 to 15, so the
times below include waiting for memory and the processor. The shift-only
check, run on the same database before the change at a lighter load, took
592 s with a 376 s build.

2 Capture test
==============

The test follows the tester protocol of the integration notes, section 6.3.
Each chain is loaded in a block of 1,860 shift cycles, as many as the
longest chain has flops, with ``scan_en`` high. ``scan_en`` then falls 40
ns after the last falling edge of ``scan_clk``, the data inputs
(``adc_a_data``, ``adc_b_data``, ``spi_cs_n``, ``spi_mosi``) take the
pattern's random values, and one ``scan_clk`` pulse follows 40 ns later.
With the delay line bypassed, G0 and G1 capture on its rising edge and G2
and G3 on its falling edge. ``out_data`` is strobed 20 ns after the rising
edge, which reads each chain's last flop, and ``scan_en`` rises 40 ns
after the falling edge. The next block unloads the rest of the response
while it loads the next pattern. The random load of every flop and the
data inputs come from a fixed seed.

The expected response does not pass through the chains. A second
simulation of the same netlist, in Icarus with four states, deposits each
pattern into the state variable of every traced flop, applies the same
capture sequence and data inputs, and reads the flops' states directly.
Two shift cycles ahead of each deposit open every clock-gate latch, as the
last cycles of a load do. Each pattern is captured twice in this run:

- with every macro's output register and array set to x, which no pattern
  controls;
- with both set to 0.

A bit that is unknown in the first capture and known in the second rests
on SRAM state. It is counted, reported by unit and left out of the
comparison. A bit that is still unknown with the macros at 0 has another
uninitialized or undriven source, and fails the check. So does a bit that
is known in the first capture and changed in the second. Every other bit
must match the response unloaded through the chains, which Verilator
simulates from a random start.

The four-state run uses pessimistic copies of the cell models. The kit's
clock-gate state table, as the Liberty models render it, keeps its latch
state when an input is x, and a flop takes its data on an edge from 0 to
x. Either would give a known result that an unknown SRAM output could
change. In the pessimistic models such a state becomes x unless every
choice of the unknown inputs gives the same value. The models of the shift
runs and of the other checks are unchanged.

3 First run: 16 patterns, time-out
==================================

The first run shifted every chain as before and then met the capture
run's one-hour time-out in the unload of pattern 15, after 59.7 minutes.
The check stopped on the truncated strobe line with a traceback, which
still failed the target.

.. code-block:: text

   check_scan: capture of 16 patterns into 14878 flops, 9 macros
   check_scan: PASS 8 of 8 chains shift the pattern through their traced length
   IndexError: string index out of range
   make: *** [Makefile:389: check-scan] Error 1

Its logs hold 14 complete patterns through the chains and all 16 from the
deposit run. The check's own parsing functions, applied to those logs,
give the figures below.

.. list-table:: Patterns 0 to 13 of the 16-pattern run, by chain
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Chain
     - Compared
     - Changed by the capture
     - Excluded, SRAM state
     - Mismatches
   * - 0
     - 25,695
     - 5,912
     - 345
     - 0
   * - 1
     - 25,560
     - 5,785
     - 480
     - 0
   * - 2
     - 25,479
     - 5,943
     - 561
     - 0
   * - 3
     - 25,466
     - 5,954
     - 574
     - 0
   * - 4
     - 26,040
     - 5,749
     - 0
     - 0
   * - 5
     - 25,074
     - 5,592
     - 966
     - 0
   * - 6
     - 25,442
     - 5,275
     - 584
     - 0
   * - 7
     - 24,792
     - 6,762
     - 1,234
     - 0
   * - All
     - 203,548
     - 46,972
     - 4,744 (694 flops)
     - 0

The excluded bits lie in the units next to the macros: ``u_chest_a``
1,672, ``u_chest_b`` 1,024, ``u_cap_a`` 704, ``u_cap_b`` 576, ``u_fft``
512, ``u_corr_b`` 160 and ``u_corr_a`` 96. With the macros at 0, no bit of
any of the 16 patterns was unknown. The capture run through the chains
simulated about 8 shift cycles a second at -O0, against about 20 on the
lighter load of the shift-only run.

The check now takes 8 patterns by default (``SCAN_PATTERNS``), its capture
time-out is 600 s plus 480 s a shift block, and a truncated or missing
line fails with a message instead of a traceback.

4 Run with 8 patterns
=====================

The check then ran again with its new default of 8 patterns, on the
same database, and passed. Every chain shifted its traced length, and every
compared bit of every chain matched the deposited run.

.. code-block:: text

   check_scan: PASS 8 of 8 chains shift the pattern through their traced length
   scan capture chain 4: 14880 of 14880 bits compared, 0 excluded on SRAM state, 0 mismatches: pass
   scan capture chain 7: 14375 of 14872 bits compared, 497 excluded on SRAM state, 0 mismatches: pass
   check_scan: capture of 8 patterns, 116844 of 119024 bits compared, 26791 of them changed by the capture
   check_scan: 2180 bits of 638 flops excluded because they are unknown with the macros unknown and known with them at 0 (u_chest_a 612, u_chest_b 576, u_cap_b 320, u_cap_a 320, u_fft 192, u_corr_b 128, u_corr_a 32)
   check_scan: capture run through the chains 1893 s, total 3306 s
   check_scan: PASS 8 of 8 chains capture as the deposited patterns do

The per-chain figures are given below.

.. list-table:: Capture of 8 patterns on pass D, by chain
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Compared
     - Excluded, SRAM state
     - Mismatches
   * - 0
     - 14,768
     - 112
     - 0
   * - 1
     - 14,607
     - 273
     - 0
   * - 2
     - 14,602
     - 278
     - 0
   * - 3
     - 14,675
     - 205
     - 0
   * - 4
     - 14,880
     - 0
     - 0
   * - 5
     - 14,337
     - 543
     - 0
   * - 6
     - 14,600
     - 272
     - 0
   * - 7
     - 14,375
     - 497
     - 0

The check before and after this change compares as follows on pass D.

.. list-table:: Scan check before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Shift test alone
     - Shift and capture, 8 patterns
   * - Chains that shift their traced length
     - 8 of 8
     - 8 of 8
   * - Captured bits compared
     - none
     - 116,844 of 119,024 (98.2%)
   * - Of these, changed by the capture
     - none
     - 26,791
   * - Excluded on SRAM state
     - none
     - 2,180 bits of 638 flops
   * - Mismatches, unknowns with the macros at 0
     - not checked
     - 0, 0
   * - Faults of the bad input found
     - a broken, an unknown and a misordered link
     - also a reordered pair and an open data pin
   * - Time
     - 592 s, 2 threads, lighter load
     - 3,306 s, 1 thread, of which 1,893 s for the capture run

About a fifth of the compared bits change in the capture, so the
comparison exercises the capture logic and is not just the load read
back.

5 Bad input
===========

``tests/cases/scan_capture_bad`` writes the netlist from the database,
damages a copy and runs the check on it with 4 patterns. Two faults leave
the shift test passing:

- in chain 3, positions 930 and 931 (``u_fft/pending_start_a[2]`` and
  ``[0]``, both G2) trade places, so the chain keeps its length and group
  order but no longer matches its trace;
- in chain 6, the data pin of one flop is left unconnected.

The first attempt opened the data pin of ``u_chest_b/u_history/class_sum[7]``,
the flop a third of the way along chain 6. The check caught the reordered
chain and passed chain 6, so the case failed.

.. code-block:: text

   scan capture chain 3: 7301 of 7440 bits compared, 139 excluded on SRAM state, 2 mismatches: FAIL
   scan capture chain 6: 7283 of 7436 bits compared, 153 excluded on SRAM state, 0 mismatches: pass
   scan capture pattern 0 chain 3 position 930 u_fft/pending_start_a\[2\]$_DFFE_PN0P_: through the chain 1, deposited 0
   scan capture pattern 0 chain 3 position 931 u_fft/pending_start_a\[0\]$_DFFE_PN0P_: through the chain 0, deposited 1
   check_scan: FAIL 1 of 8 chains do not capture as the deposited patterns do
   cases: the check missed the open input in chain 6

That flop sits behind a clock gate that stayed closed in all four
patterns, so it kept its deposited state and the open pin had no effect.
The case now opens the data pin of the first decimator ring flop of chain
6, ``u_dec_b/ring[193]``, which loads in every cycle. With it, the check
refused both faults and passed the other six chains, and the case passed
(2,684 s on one thread).

.. code-block:: text

   check_scan: PASS 8 of 8 chains shift the pattern through their traced length
   scan capture chain 3: 7301 of 7440 bits compared, 139 excluded on SRAM state, 2 mismatches: FAIL
   scan capture chain 6: 7279 of 7436 bits compared, 153 excluded on SRAM state, 0 mismatches, 4 unknown with the macros at 0: FAIL
   scan capture pattern 0 chain 3 position 930 u_fft/pending_start_a\[2\]$_DFFE_PN0P_: through the chain 1, deposited 0
   scan capture pattern 0 chain 6 position 465 u_dec_b/ring\[193\]$_DFF_PN0_: unknown with the macros at 0 (x)
   check_scan: FAIL 2 of 8 chains do not capture as the deposited patterns do
   cases: the scan capture check refused the damaged netlist, as it must

The swapped pair mismatched in pattern 0 alone, so a reordered chain can
pass a few patterns, and more patterns make its detection likelier. The
shift test sees neither fault.

6 Memory BIST on pass D's netlist
=================================

``make check-bist-gates`` ran the testbench's ``bist`` test and its
``bist_fault +seed=3`` run on pass D's ``6_final.v``, each from a random
start and from all ones. All four runs ended in BENCH PASS, and the fault
runs took the cycle counts of the final check in run ``bist_gates_first``.

.. list-table:: BIST runs on pass D's netlist, one thread (seconds)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Netlist
     - Build
     - ``bist``, random
     - ``bist``, ones
     - ``bist_fault``, random
     - ``bist_fault``, ones
   * - pass D, routed
     - 1,911
     - 83, pass
     - 105, pass
     - 328, pass
     - 289, pass

.. code-block:: text

   [ 348937.2 ns] BIST: BIST done after 41150 cycles
   [ 349437.2 ns] BIST with a 256x32 fault: BIST done after 41241 cycles
   [ 711437.2 ns] BIST with a 512x64 fault: BIST done after 41241 cycles
   [1073187.2 ns] BIST with a transform memory fault: BIST done after 41211 cycles
   [1434937.2 ns] BIST after the faults: BIST done after 41211 cycles
   check_bist_gates: 4 runs, total 2716 s
   check_bist_gates: PASS 4 of 4 BIST runs end in BENCH PASS on the netlist

The check took 45 minutes on one thread, 32 of them for the build.

7 Not run
=========

The following were not run or not covered:

- The check has not run on an ECO stage result. ``make signoff`` passes
  ``SCAN_ODB`` and ``NETLIST_FINAL`` as before, and ``CHECK_THREADS`` and
  ``SCAN_PATTERNS`` have defaults, so its call is unchanged.
- ``check-scan`` simulates the netlist that OpenROAD writes from the
  database, as the shift test did, and not the ``6_final.v`` file, which
  only the BIST check read.
- ``make check-bad-inputs-routed`` and ``make check-bad-inputs`` were not
  run as a whole, because they first run the final and placement stages.
  The capture case ran alone, and so did ``tests/cases/scan_bad``, which now
  passes ``--patterns 0`` to keep to the shift test. On pass D it still
  failed chains 2, 5 and 7 and passed the other five, as it must (1,076 s
  on one thread).
- Bits that rest on SRAM state (about 2.3% of the bits of a pattern) are not
  compared, so the paths from the macro outputs to the read registers are
  covered by the BIST runs alone. ``spi_miso``, ``irq``, ``out_valid`` and
  ``out_clk`` are not strobed in the capture cycle.
- The models are the kit's typical Liberty functions without delay, with
  0.4 ns delay cells, so the check shows the capture logic and the chain
  order, not timing.

8 Specification text
====================

The paragraph below is proposed for the project target checks of the
specification, after the rule of the scan shift check, in place of the
sentence that no capture cycle is run.

   The scan check then runs a capture test on the same netlist. Eight
   random patterns are loaded through the chains, each is captured with
   one ``scan_clk`` pulse in ``capture`` mode under the tester timing of
   the integration notes, with random values on the data inputs, and its
   response is unloaded while the next pattern is loaded. A four-state
   Icarus run of the same netlist deposits each pattern into the flops,
   applies the same pulse and inputs, and reads the flops directly, once
   with every SRAM output register and array unknown and once with both at
   0. Every bit that is known in both captures must equal the unloaded bit.
   A bit that is unknown only with the SRAMs unknown rests on SRAM state,
   so it is counted by unit and left out, and a bit that is unknown with
   the SRAMs at 0 fails. The four-state run uses pessimistic cell models,
   in which an unknown clock edge, latch enable or clock-gate input leaves
   x unless every choice gives the same state. The first figures are in run
   ``scan_capture_first``.
