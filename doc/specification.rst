.. ===========================================================================
.. specification.rst  Design specification of the Noni-DEMOD chip
.. ===========================================================================

===============================
Noni-DEMOD design specification
===============================

1 Design
========

Noni-DEMOD is a two-branch diversity demodulator for one-segment ISDB-Tsb
reception in car radios, built in IHP SG13G2. Two tuners each deliver 10-bit
I/Q samples at 4.064 MSa/s with their own clock. The chip finds symbol timing
and frequency offset on each branch, transforms each mode-3 symbol with one
shared 1,024-point transform, estimates each branch's channel and noise,
combines the branches by maximal-ratio combining and sends soft decisions with
channel state information (CSI) to the host on an 8-bit bus. The host
deinterleaves and decodes. A SPI target gives access to the registers.

The chip is one flat level, ``noni_demod``, with 60 pads, nine single-port
SRAM macros, about 86,000 logic cells (section 2.8), staggered-shift full
scan and memory BIST. The core clock is 121.905 MHz (8.203 ns), 120 times the segment
sample rate.

The signal format, the ports and the registers are specified in the
interface specification. This document gives the design that implements
them.

2 Data path
===========

2.1 Units
---------

Each branch runs at the segment rate with serial arithmetic. The ADC clock is
asynchronous and may be off its nominal rate, so a segment sample can arrive
after only 118 core cycles. Every serial unit is started by the synchronized
sample valid and finishes within 116 cycles per segment sample (28 per ADC
sample). The shared transform, the channel estimators and the combiner run
once per symbol at up to one item per cycle.

The units are listed below with their instance names, which the floorplan,
the scan groups and the reports use.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Instances
     - Function
   * - ``adc_capture``
     - ``u_adc_a``, ``u_adc_b``
     - I on the rising and Q on the falling ADC clock edge, handed to the
       core clock through a toggle-qualified two-entry buffer with an
       overrun flag
   * - ``decimator``
     - ``u_dec_a``, ``u_dec_b``
     - 32-tap FIR, decimation by 4, one multiply-accumulate
   * - ``nco_derotator``
     - ``u_nco_a``, ``u_nco_b``
     - 20-bit phase accumulator and serial CORDIC rotation
   * - ``gi_correlator``
     - ``u_corr_a``, ``u_corr_b``
     - Guard-interval correlation, symbol timing, window placement and
       fractional frequency offset
   * - ``capture_buffer``
     - ``u_cap_a``, ``u_cap_b``
     - Circular buffer of 1,536 samples, three 20-bit samples a word
   * - ``fft``
     - ``u_fft``
     - Shared memory-based 1,024-point transform, one window at a time
   * - ``channel_estimator``
     - ``u_chest_a``, ``u_chest_b``
     - History update, noise power, pilot phase, integer offset search,
       lock, clock watchdog, Doppler class, causal time filter, pilot
       rotation for window moves, drift and common phase
   * - ``freq_interpolator``
     - ``u_finterp``
     - Shared tap array of ``INTERP_TAPS`` taps, one estimate per cycle,
       branches alternating
   * - ``combiner_demapper``
     - ``u_mrc``
     - Symbol pairing, noise-weighted maximal-ratio combining, CSI, soft
       demapping, output framing
   * - ``tmcc_decoder``
     - ``u_tmcc``
     - Differential decoding of the TMCC carriers, majority vote, frame sync
   * - ``spi_slave``, ``reg_file``
     - ``u_spi``, ``u_regs``
     - SPI mode 0 target and register file
   * - ``mbist``
     - ``u_mbist``
     - March C- over the nine macros through their BIST ports
   * - ``clock_reset``, ``test_control``
     - ``u_clkrst``, ``u_test``
     - Group-root clock muxes, output clock divider, reset synchronizers,
       shift-clock stagger and test bypass
   * - ``out_interface``
     - ``u_out``
     - Output FIFO and registers on the inverted divided clock, scan-out mux

The register stages between units are listed below. Each runs on the group
clock of the receiving unit.

.. list-table:: Register stages between units
   :header-rows: 1
   :widths: 28 36 36

   * - Instance
     - From
     - To
   * - ``u_hop_window_a``, ``u_hop_window_b``
     - correlators (window ready, start, move)
     - transform
   * - ``u_hop_tick_a``, ``u_hop_tick_b``
     - decimators (segment tick), correlators (timing lock)
     - channel estimators
   * - ``u_hop_offset_a``, ``u_hop_offset_b``
     - channel estimators (integer offset)
     - NCOs
   * - ``u_hop_bin_a``, ``u_hop_bin_b``
     - transform output
     - channel estimators
   * - ``u_hop_stream_a``, ``u_hop_stream_b``
     - channel estimator streams
     - frequency interpolator
   * - ``u_hop_status_b``, ``u_hop_read_start_b``
     - channel estimator B status, combiner read start
     - combiner, channel estimator B
   * - ``u_hop_tmcc``
     - interpolator output
     - TMCC decoder

The stream stages are skid-buffered, so they keep one carrier a cycle and
neither ``valid`` nor ``ready`` passes combinationally through them.

Kit cells appear only inside wrappers: ``sram_512x64`` and ``sram_256x32``
for the macros, ``clock_gate`` for ``sg13g2_slgcp_1``, ``clock_mux``,
``clock_inverter`` and ``delay_cell`` for the clock structure. Synchronizers
are ``sync_2ff`` and ``sync_reset``.

2.2 Front end
-------------

The ADC pair of each branch is captured in its own clock domain, I on the
rising and Q on the falling edge. A toggle synchronized into the core clock
qualifies the read of the held pair, so no data bit crosses unsynchronized.
The two-entry buffer absorbs the one cycle of synchronizer uncertainty at the
tolerated clock offsets, and the overrun flag records a pair written while
both entries were unread.

The decimator computes one output per four inputs with the coefficients
below, which sum to 2,048. The passband is flat within 0.02 dB to 258 kHz and
the stopband is below -52 dB from 760 kHz, so every alias that lands on the
active band or on the null carriers used for the noise estimate is
suppressed.

.. code-block:: text

   -1 -3 -5 -4 5 18 25 15 -19 -61 -82 -47 63 227 394 499
   499 394 227 63 -47 -82 -61 -19 15 25 18 5 -4 -5 -3 -1

Output m is the sum over t = 0..31 of c[t] x[4m+3-t], divided by 2,048 with
rounding and saturated to 10 bits. One multiply-accumulate a cycle takes 64
cycles for I and Q.

The NCO removes the frequency offset. Its frequency word is the correlator's
fractional estimate plus 1,024 times the integer offset found by the channel
estimator, since one carrier spacing (992 Hz) is 1,024 LSB of the 20-bit
phase.

2.3 Symbol timing
-----------------

The correlator quantizes each derotated sample to two bits a rail and keeps
2,048 of them, eight a word, in its 256x32 delay line. The guard-interval
correlation over 32 samples peaks at the last sample of each symbol's guard
copy. Two consecutive periods with valid peaks give timing lock when the
peaks lie within four samples of each other, or within eight when both are
strong, and the later peak becomes the predicted peak. The transform window
is the 1,024 samples ending eight samples before the predicted peak.

An echo inside the guard interval turns the peak into a plateau. With a
second path D samples after the first, the metric rises over the 32 samples
before the first path's peak, is largest there and falls over the next D
samples by the difference of the two path powers a sample, which is small
for a strong echo. The peak of a single symbol can then land anywhere on the
plateau. The window is clear of both neighbouring symbols when the predicted
peak lies from D - 24 to 8 samples after the first path's peak, so a window
placed from a peak on the late part of the plateau takes in samples of the
next symbol.

The window is therefore placed from the leading edge of the metric, which
the echo hardly moves. While locked, the correlator keeps a profile of the
metric at the 45 positions from 36 samples before to 8 samples after the
predicted peak, smoothed over symbols. The edge is the first position whose
value reaches three quarters of the way from the profile's smallest value to
its largest. It lies about five samples before the first path's peak with an
echo of 15 to 20 samples at 0.6 to 0.7 of the first path's amplitude, and
about seven without an echo. Tracking holds the edge seven samples before
the predicted peak, so the predicted peak lies about two samples after the
first path's peak with such an echo, and at it without.

The first move after lock comes from the profile of the first three symbols
and is applied in one step, with the window of the fourth symbol. The
estimator stores pilots only from the symbol after its own lock, which needs
three windows, so every stored pilot and every frame comes from a window
placed by the edge, and the first stored symbol reloads the noise power
(section 2.5). When the lock leaves fewer than 36 samples before the first
predicted peak, that symbol's profile would be incomplete, so the symbol
gets neither a window nor a decision. Later moves are of one sample. They
follow two decisions on the same side of the target, each on a profile of
at least two symbols, and each move starts the profile afresh. The peak
search over eight samples either side of the predicted peak still gives the
valid peak of each decision and the correlation for the frequency loop.
Each move travels with its symbol to the channel estimator, whose offset
search takes the move out of its terms (section 2.7), so a move costs no
offset decision.

The wider acquisition test is there for the peaks that scatter over an
echo's plateau, where the metric mostly stays above 11/16 of the guard's
energy. A true peak on a path without echo comes close to the energy itself.
The data also gives false peaks that recur near one place for two or three
symbols, and their metric barely passes half the energy, so peaks more than
four samples apart lock only when both are strong.

The angle of the correlation at the peak gives the fractional frequency
offset in carriers. The loop takes the angle of the lock peak with gain 1 and
skips the next three peaks. On an echo channel that first estimate can be
several hundredths of a carrier off, because the first D guard samples carry
the previous symbol. The common rotation that the channel estimator measures
between two consecutive windows (section 2.5) is far more precise, so the
first two rotations that it passes after lock, and after each integer
correction, are added to the frequency word with gain 1. The first of them
lowers the correlator's gain to 1/16.

No rotation measured across a step of the frequency word is added. Each
window carries a two-bit index and a flag that is set when the word changed
during the window, and each rotation comes back from the estimator with the
index of its later window. The correlator adds the rotation only when the
word has not changed since the first sample of the earlier window, counted
from two samples ahead of it. The lock's correction, an integer correction,
a rotation taken before and any update of the loop since the measurement
therefore never enter a rotation that is added. The lock's correction lands
inside the first window after lock unless the lock peak lies in the last 25
samples of its period, so the first rotation added is normally the one
between the second and third windows. Its step lands in the fourth window,
and the estimator stores its first pilots from the first window after its
own lock whose flag is clear. So that the word holds still for the
measurement, the loop skips the angles of the three peaks after lock, after
each integer correction and after a taken rotation that another will follow.

An integer offset correction steps the NCO inside a symbol, so the next peak
correlates guard samples derotated before the step with tail samples
derotated after it. Its angle is then off by the correction in carriers times
the part of the symbol before the step, in turns. The three peaks skipped
after each correction cover that peak. After the last rotation that is
taken, the correlator skips the angle of the next peak, and of the second as
well when the rotation arrives during a peak search. Where the step falls
depends on when the channel estimator decides, and that moves by up to one
transform when the branch's window waits in the transform queue.

2.4 Transform
-------------

The transform takes each branch's window as soon as it is complete and that
branch's channel estimator is idle, with a queue of one per branch, so
either branch can be first and, with idle estimators, a window waits at most
one transform. It is radix-2 and in place, with two points a word in its
512x64 work memory and one pipelined complex multiplier. The window loader
registers each work memory write before the transform's memory multiplexer,
and signals the end of the load only after its last write has passed that
register. The capture buffer's ready to the loader does not depend on the
loader's request, so the read handshake does not loop through the capture
buffer across the die. Arithmetic is 16-bit and saturating without scaling,
because the 10-bit input and the signal's crest factor leave the output
within range. A transform takes about 13,000 cycles.

The capture buffer keeps half a symbol more than the window, so a window is
overwritten only 512 samples (61,440 cycles) after its last sample. The
window is ready two samples after its last sample, so its first word is
overwritten about 61,300 cycles after it is queued. A queued window is
dropped once it has waited 57,344 cycles, which leaves about 4,000 cycles
for the start of the load and the ADC clock offset, and its symbol is lost.
A new window that finds one still queued replaces it, and that symbol is
lost as well. Both happen only while the branch's estimator stays busy,
for example behind a stream held by RESET[3].

Each branch counts its lost symbols since its last transformed window and
adds their window moves, limited to -32 to +31 samples, to the move of the
next window. The count and the move travel with that window's bins to the
estimator. The count is exact up to 11. Past 11 it stays between 12 and 15
and exact modulo four, which is all that the scattered-pilot phase needs.

2.5 Channel estimation
----------------------

The transform writes its output straight into the history of the branch's
channel estimator by read, merge and write-back. The loop sits beside the
history pair, and only the transform's value crosses the die ahead of the
read, so it closes within six cycles without contention. The read words are
registered once more beside the macros before the write, which is issued four
cycles after the read. For each active carrier the entry holds the current
symbol's value and the three most recent pilots at that carrier, 4 x 32 bits
across the two 512x64 history macros.

The integer offset search keeps its sums in rows that the carriers leave
free, and runs every sum and comparison on one adder. The sums M(d) and B(d)
of a symbol take the history 1 rows of carriers 1, 2, 4, 5, 7, 8 and 10,
which are off the pilot grid. A term is added by read, add and write-back,
and the write-back's pilot reads wait a cycle while it holds the port. The
hold comes from a register of the search, set from its next step, so the
write-back's read decision starts at a flop and the search only waits for a
write-back write already in flight. The history write data is selected by
the phase of the symbol (write-back, offset scan, offset term or time
filter), since only one unit writes a given macro in each phase. The
leaky sums A(d) and B(d) take history 0 rows 440 to 446. A flag per row
reads a cleared row as zero.

The search's adder and the metrics unit's adder (noise sums, offset terms
and the drift division) each take their operands through one AND-OR level
whose one-hot selects are registered. The selects are decoded from the next
state and step, so the decode of the sequence is a cycle ahead of the carry
chain and the schedule of every step is unchanged. The drift rate is scaled
and limited over two cycles, and the division starts from a registered
magnitude of the numerator.

A scattered pilot reaches a given carrier only every fourth symbol, so the
time filter is causal. It weights the carrier's three most recent pilots with
one of four weight sets chosen by the Doppler class, and needs no later
symbol. Symbol n therefore leaves the chip before symbol n+1 has been
captured.

The estimator counts broadcast symbols, lost ones included. Its
scattered-pilot phase advances by one plus the number of symbols lost
before the symbol it takes. It also counts the broadcast symbols since its
previous streamed symbol, held-back and released ones included, and the
TMCC decoder takes that step, or the fact that it is not known, with each
streamed symbol to place it in the TMCC frame (interface specification
7.1).

For each pilot class (the four scattered-pilot phases and the continual
pilot) the time filter keeps the age of the three stored pilots in
broadcast symbols, held at 15 once older, and the window position of the
symbol that stored each. The weights are made for a newest
pilot at most three symbols old and the others four and eight symbols older,
so after lost symbols the filter holds back until the missed pilots are
stored again (section 2.7). The five class records stand in a ring that
turns one class a step, and only the record at its head is aged, stored or
read. The ring turns five steps in the cycles after each symbol's end, and
during the pass it turns to each carrier's class while the carrier's pilots
are read, so the pass takes no extra cycle.

The noise power of each branch is measured every symbol on the 64 null bins
between 221 and 252 bins either side of the centre, which lie in the
decimator's flat passband and carry no signal. The combiner weights each
branch and forms CSI with it, and the Doppler class compares the pilots'
change with it. The smoothed value is held in 32 bits, which take the
largest mean that a full-scale transform output can give (2^31), so the
weights, the CSI and the Doppler class follow the noise at every input level
of the ADC. Only the 16-bit NOISE register saturates. The smoothing
s + floor((m - s) / 4) is formed as floor((3s + m) / 4), with the sum of a
symbol started from 3s on the metrics unit's adder, so the sum register
holds 34 bits. The combiner normalizes both powers by serial left shifts
while it waits for its divisions, and takes the top 16 bits of each. The
first symbol that stores pilots after lock loads its own mean, because the
windows before the first move after timing lock (section 2.3) can take in
samples of a neighbouring symbol, which would stay in the smoothed value for
many symbols.

When the window moves, pilots stored before the move no longer share the
current window's phase frame, and between moves the symbol timing keeps
drifting with the sampling offset (0.211 samples a symbol at 200 ppm, 48
degrees at the band edge over three symbols). The estimator measures that
drift every symbol from the phase slope across the known carriers.

The residual error of the fractional frequency loop also turns the whole band
by a common phase from one symbol to the next, and the oldest pilot is eleven
symbols old. The estimator therefore measures the common rotation every
symbol on the same known carriers, from four pairs of carriers whose bins add
up to nearly zero, so that neither the drift nor a window move enters it. It
keeps the running sum of the rotations for the last twelve symbols. The
measure is a quarter of the angle of the pairs' sum, so it covers rotations
up to 1/16 turn (0.39 rad) a symbol, which is a residual of up to 0.06
carrier. A larger residual gives no measurement. The same rotation corrects
the frequency loop after lock (section 2.3), normally before the first pilots
are stored, because the inter-carrier interference of a residual reaches the
carriers in the notches of an echo and no rotation of the pilots removes it.

Before the time filter uses a stored pilot, the pilot is rotated by its
carrier's phase ramp for the net moves and the drift since it was stored, and
by the common rotation since then. The pilots then share the current
symbol's phase, and a pilot that needs no rotation skips the rotator. The net
shift of a pilot is summed over two cycles (the moves and the low age bits of
the drift, then the high age bits), so each pilot takes one cycle more in the
filter. The Doppler class compares the newest pilot with the rotated one four
symbols older, so it measures the change of the channel that remains after
the common rotation.

The integer offset search compares each symbol with the previous one on the
TMCC, AC and continual-pilot carriers, whose positions are known, at offsets
of -3 to +3 carriers. A window move turns each carrier by a phase that grows
across the band, so after a move the metrics unit turns each product back by
that ramp on the time filter's rotator and multiplier, which are idle during
the write-back. Such a symbol's terms take 15 cycles more each. With the fractional estimate covering half a carrier
either way, the tolerated frequency offset is +-3 kHz.

2.6 Combining and output
------------------------

Symbols of the two branches are combined when they are ready within a
quarter symbol (31,680 cycles) of each other. When one branch is unlocked,
its clock has stopped or its symbol has no partner, the locked branch is sent
alone with the other branch's CSI at zero.

The frequency interpolator fills the carriers between the pilot grid (every
third carrier) from ``INTERP_TAPS`` grid estimates. It alternates between the
branches carrier by carrier, so one tap array serves both. Each tap holds a
fixed Lagrange weight for the offset of 1/3 in Q1.8, built from shifts and
adds. The offset of 2/3 applies the same weights to the window in reverse
order, and a grid carrier passes its estimate unchanged.

The combiner weights each branch by the reciprocal of its noise power, so the
sum is the maximal-ratio combination, and the CSI of a carrier is the sum of
the branches' SNRs. The transform, both histories and the combining of a
symbol fit well within the 126,720 cycles of a shortest-guard symbol, as the
following budget shows.

.. list-table:: Cycle budget per symbol
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Cycles
   * - Transform, branch A
     - about 13,000
   * - Transform, branch B
     - about 13,000
   * - Time filter with pilot rotation, per branch, in parallel
     - up to about 9,000
   * - Interpolation, combining and output (one byte per four cycles,
       QPSK: 4 + 384 x 3 bytes)
     - about 9,000
   * - Total
     - about 44,000

The bench (``signoff run --only bench`` on bd63ccb, the fifth RTL round)
measures at most 45,254 cycles from the end of a symbol's capture on both branches to
its last output byte, which matches the budget above. The earlier figure of
76,187 cycles came from a first symbol that was sent alone after waiting
the whole pairing window (31,680 cycles) for a partner that was not yet
locked.

2.7 Decision rules
------------------

The rules that the units apply to acquire, track and lock are given in the
following table, once, with the values that verification needs.

.. list-table:: Acquisition, tracking and lock rules
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Rule
   * - Decimator rounding
     - Output = saturate10(floor((acc + 1024) / 2048)); output m follows input
       4m+3, counting from the first input after reset
   * - NCO
     - Sample s is rotated by the phase before its increment. 14 CORDIC
       rotation steps on 16 bits, gain corrected to 0.607240, output
       saturate10(floor((x + 16) / 32))
   * - Correlator quantizing
     - Each rail becomes sign and magnitude (1 or 3, with 3 for abs(x) >= 64)
   * - Correlator metric
     - M = max(abs(Re c), abs(Im c)) + min/2. A peak is valid when 2M >= E
       (the guard's energy), M >= twice the running mean of M (time constant
       1,024 samples), and 2,047 samples have been seen since reset. While
       timing lock holds, the profile p(i) at positions i = -36 to +8 of the
       predicted peak takes p <- p - floor(p/4) + floor(M/2) once a symbol
       (12 bits), from 0 after lock and after each window move. The edge is
       the first i with 4p(i) >= min(p) + 3 max(p)
   * - Timing lock
     - Two consecutive 1,056-sample periods with valid peaks within four
       samples of each other, or within eight when both peaks are strong
       (16M >= 11E at the peak). The first symbol is skipped, with no
       window and no decision, when lock leaves fewer than 36 samples
       before its predicted peak. Lost after four tracking decisions
       without a valid peak, and once 136 core cycles pass without a
       segment sample (a stopped ADC clock or a lost ADC sample). When the
       samples come back, acquisition starts afresh with a new period, so
       timing is found again from the samples after the gap alone
   * - Window move
     - Decided at position +9 of the predicted peak, from e = edge + 7
       (e > 0 means a window later). At the third profiled symbol after lock
       the window moves by e, at most +9 samples, whether or not the peak is
       valid. Later, with a valid peak and at least two profiled symbols
       since the last move, a move of one sample is applied when e has the
       same nonzero sign in two consecutive such decisions. The peak search
       spans the predicted peak +-8. The window is samples P-1031 to P-8 of
       the predicted peak P
   * - Fractional frequency
     - 12-step vectoring CORDIC on c at the peak. The loop gain steps 1, 1/2,
       1/4, 1/8 and then stays at 1/16, with the first three decisions after
       lock skipped. After lock and after each integer correction, the first
       two common rotations c passed by the estimator are added to the word
       as floor((c + 8) / 16) LSB, each only when the word has not changed
       since two samples before the first sample of the earlier of its two
       windows. The first sets the gain to 1/16. An integer correction, and a
       taken rotation with another to come, make the correlator skip the next
       three angles, and the last taken rotation the next one (two during a
       peak search)
   * - Noise power
     - Mean of abs(Y)^2 over the 64 null bins. The first symbol
       transformed after the branch's reset is loaded, before lock, and so
       is the first symbol that stores pilots after lock. Other symbols are
       smoothed by 1/4 a symbol. Divided by 16 for the
       combiner, the Doppler class and NOISE, without saturation. NOISE
       saturates at 0xFFFF
   * - Pilot phase
     - Sum of abs(I) + abs(Q) per scattered-pilot class, halved each
       symbol and turned by one class per broadcast symbol, latched when
       lock rises
   * - Integer offset search
     - M(d) for d = -3 to +3 and the sum B(d) of its 13 term magnitudes.
       Leaky sums A(d) <- A(d) - A(d)/4 + M(d), likewise for B. A symbol's
       best d is valid when M > 3 x the mean of the other six and
       M > B/2, or, from the third accumulated symbol, when A > 2.5 x the
       mean of the other six and A > B/2 (this test takes precedence). Two
       equal nonzero decisions apply a correction, after which two symbols
       are skipped. In a symbol whose window moved by w samples, each
       product Y_n(k) conj(Y_{n-1}(k)) is first rotated by
       exp(-j 2 pi b w / 1024) at its bin b, so the move leaves the
       decision valid
   * - Lock
     - Timing lock, the ADC clock alive, and two consecutive valid
       decisions of d = 0. Lost after four symbols without a valid decision,
       at once on loss of timing lock or of the ADC clock (2,048 cycles
       without a segment sample). Either loss also clears the offset
       search's leaky sums, its pending nonzero decision and its reference
       symbol. The first symbol after timing lock is then only the
       reference of the next, so after a gap every decision, and with it
       lock and any correction, comes from windows placed by the new timing
   * - Drift measurement
     - Terms t(k) = (Y_n(k) conj(Y_{n-1}(k)))^2 of the 13 known carriers,
       scaled to 10 bits a rail. The seven pairs six places apart in carrier
       order (spacings s = 223, 249, 246, 202, 249, 234, 199) give
       p = t(k') conj(t(k)) and the slope sum(s Im p) / sum(s^2 Re p).
       The rate m = slope x 1024 x 256 / (4 pi), in 1/256 sample a symbol,
       limited to +-511. No measurement when the denominator is not
       positive or the slope's magnitude reaches 4
   * - Drift rate
     - Cleared while unlocked. Updated from each locked symbol that gives a
       measurement and has no lost symbols before it: the first is loaded,
       then gains 1/2, 1/4 and then 1/8
   * - Common rotation
     - The same terms t(k) in the pairs of carriers (10, 425), (28, 410),
       (161, 277) and (191, 233) give Q = sum(t(k) t(k')). The rotation
       c = angle(Q) / 4 is formed from x = floor(2^13 a / b), with a the
       smaller and b the larger of abs(Im Q) and Re Q, as
       g = round(x (2751 - floor(695 x / 2^13)) / 2^15) in 1/16384 turn, or
       min(1024 - g, 1023) when abs(Im Q) > Re Q, with the sign of Im Q. It
       is 0 when Re Q is not positive or abs(Im Q) equals Re Q. Measured
       every symbol, locked or not, and summed into S, which restarts at 0
       while the branch is unlocked. Passed to the frequency loop when the
       symbol's search decided d = 0 and no symbol was lost before it
   * - Pilot rotation
     - A pilot of age a broadcast symbols is rotated by
       exp(+j 2 pi (round(b w / 64) + C) / 1024), with b the carrier's bin,
       w = 64 x (window moves since it was stored) + floor((r a + 2) / 4) in
       1/64 sample, r the drift rate, and C = floor(S_0 / 16) -
       floor(S_p / 16), S_0 the running sum of the common rotations up to
       the current symbol and S_p that up to the symbol that stored the
       pilot. +1 means a window one sample later
   * - Doppler class
     - q = sum(abs(newest - middle)^2) / (37 x 9/16 x noise), with the middle
       pilot rotated as above, smoothed by 1/8 a symbol. Class 0 below 17/8,
       1 below 19/8, 2 below 28/8, else 3, for the weights (3,3,2), (4,3,1),
       (6,2,0) and (8,0,0) in eighths. (8,0,0) is used until 12 symbols of
       pilots are stored, and while a stored pilot of any class is more than
       11 broadcast symbols old. The difference also holds the error of the
       common rotation's own measurement, so a static channel can give a q
       above that of noise alone (interface specification, DOPPLER)
   * - First output
     - Four symbols after lock, when every pilot-grid carrier holds a pilot.
       A symbol is sent only while the newest pilot of every class is at
       most 3 broadcast symbols old, so up to three symbols after lost ones
       are not sent
   * - Pairing
     - The partner joins when its symbol is ready within 31,680 cycles of
       the first and it is locked
   * - Combining
     - Each branch weighted by the reciprocal of its noise power relative to
       the quieter branch, one 17 x 17 multiplier shared over 23 cycles per
       data carrier, a serial divider for x = z / c

2.8 Size
--------

From the RTL freeze on, the planned size is about 86,000 logic cells at
``INTERP_TAPS`` = 6, plus the nine macros. It replaces the first estimate of
about 32,000 cells. Logic cells are counted by ``scripts/count_cells.py``
without buffers and ties, which the flow removes and adds at will. Synthesis
of the frozen RTL gives 86,264 logic cells, of which 14,881 are flops (run
``synth_fifth``), and the core of section 6 is sized for that count. Every
cell serves the function. No logic was added to bring the count towards
the plan, and none was left out to bring it down.

The repairs since the freeze bring the RTL to 92,689 logic cells, of which
17,109 are flops (run ``bench_fifteenth``). Most of the growth is the
leading-edge profile of section 2.3, 597 flops in each correlator, and it
takes the starting utilization to 55.8% of the core less the keep-out,
against the target of 53%.

The counts by unit at the freeze are given below, with the first estimate
where it gave a figure for the unit.

.. list-table:: Logic cells by unit at the freeze
   :header-rows: 1
   :widths: 30 14 10 14 32

   * - Unit
     - Logic cells
     - Flops
     - First estimate
     - Main contents
   * - ``u_chest_a``, ``u_chest_b``
     - 18,920, 19,001
     - 2,917 each
     - 2,500 each
     - Multiplier, offset search, time filter with pilot rotation, metrics
   * - ``u_fft``
     - 9,868
     - 1,274
     -
     - Complex multiplier, butterfly and loader registers
   * - ``u_finterp``
     - 9,321
     - 2,097
     - 1,700 a tap (10,200 at six)
     - Six taps, two branch windows
   * - ``u_mrc``
     - 8,614
     - 941
     - 3,000
     - Multiplier, divider, demapper, serializer
   * - ``u_corr_a``, ``u_corr_b``
     - 3,051, 3,064
     - 479 each
     -
     - Correlator, peak search, CORDIC
   * - ``u_tmcc``
     - 2,259
     - 540
     -
     - Differential decoding, majority vote, frame sync
   * - ``u_dec_a``, ``u_dec_b``
     - 1,596 each
     - 502 each
     -
     - FIR with one multiply-accumulate
   * - ``u_nco_a``, ``u_nco_b``
     - 1,568, 1,564
     - 170 each
     -
     - Phase accumulator, CORDIC rotation
   * - ``u_cap_a``, ``u_cap_b``
     - 530 each
     - 283 each
     -
     - Word assembly, port arbitration
   * - ``u_adc_a``, ``u_adc_b``
     - 394 each
     - 108 each
     -
     - ADC registers, two-entry buffer, synchronizers
   * - ``u_regs``, ``u_spi``, ``u_mbist``, ``u_out``
     - 2,299
     - 441
     -
     - Registers, SPI target, BIST controller, output FIFO
   * - Register stages (``u_hop_*``)
     - 1,394
     - 606
     -
     - Stream skid buffers, bin and status stages
   * - ``u_clkrst``, ``u_test``, unit synchronizers, top level
     - 301
     - 64
     -
     - Divider, soft reset stretch, clock and test multiplexers
   * - Total
     - 86,264
     - 14,881
     - about 32,000
     -

The first estimate did not hold at the first synthesis (run
``synth_first``), which gave 107,511 cells at eight taps and 101,541 at six.
The causes are the following:

- The kit has no flop with an enable, so every register that holds its
  value needs a multiplexer of about three gates a bit. Gating the registers
  that load together (section 4) took 11,134 cells off (run
  ``synth_second``), and the rest of the hold logic stays.
- Each channel estimator carries the noise measurement, the drift
  measurement and pilot rotation, and the integer offset search that the
  plan's review added, with a three-stage 16 x 16 multiplier and about
  2,900 flops. The estimate allowed 2,500 cells for the whole unit.
- A tap of the frequency interpolator cost about 3,000 cells at the first
  synthesis. With fixed Lagrange weights made of shifts and adds, the
  six-tap interpolator is now within its estimate.
- The combiner, with its shared 17 x 17 multiplier, serial divider and
  demapper, is 8,614 cells against 3,000.

The channel estimators and the combiner account for 46,535 cells against
the 8,000 that the estimate gave them, so they carry most of the change.

The rebuild of run ``route_fourth`` gives 87,079 logic cells and 14,995
flops. The 815 cells above the freeze come almost all (772) from synthesis
that keeps state encodings and unmerged flops, so that sign-off's ``rtl``
check can pair every register (run ``rtl_check_first``). The outline of the
freeze is unchanged. The locked cell setting of the sign-off configuration
stays at 64,000, twice the first estimate, and its size check allows 1.5
times that for the synthesized netlist (96,000 cells, against 91,572 at
the freeze in run ``synth_fifth``). The open item ``cell_count_plan``
records the count against the first estimate.

The repairs since release 1.0 (runs ``bench_seventh``, ``bench_eighth``
and ``bench_ninth``) give 89,086 logic cells and 15,816 flops, and 94,675
cells in the synthesized netlist. The core keeps the outline of the freeze,
where they fill 53.9% of the core less the keep-out (run ``bench_ninth``).

3 Memories
==========

The nine macros are single-port IHP SRAMs with BIST ports, each behind one
wrapper. The wrapper registers every input and output next to the macro,
ties ``A_DLY`` to 1, ties ``A_BM`` and ``A_BIST_BM`` high because every write
is a whole word, and connects ``A_BIST_CLK`` to the ``A_CLK`` net because the
read arc is timed from ``A_CLK`` alone. In test mode it holds ``A_MEN``,
``A_BIST_MEN`` and ``A_BIST_EN`` at 0, so that scan never operates a macro.
The BIST data inputs are driven from two pattern nets per macro.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 35 35

   * - Instance
     - Macro
     - Contents
   * - ``u_corr_a/u_delay_ram``, ``u_corr_b/u_delay_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2,048 quantized samples, eight a word
   * - ``u_cap_a/u_ram``, ``u_cap_b/u_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1,536 samples of 10-bit I and Q, three a word
   * - ``u_fft/u_work_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1,024 points of 16-bit I and Q, two a word
   * - ``u_chest_a/u_hist0_ram``, ``u_chest_a/u_hist1_ram`` and the same in
       ``u_chest_b``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Current value and newest pilot (history 0), middle and oldest pilots
       (history 1), per carrier, filtered estimates (history 1) and the
       offset search's sums

A read request in cycle t returns data in cycle t+3 (input register, macro,
output register). The output register has no reset, because every client
takes its word only after a read, so no reset tree reaches the 64 flops
beside each 512x64. Timing figures for the macros rest on the kit's Liberty
views.

4 Clocks and modes
==================

The clocks are listed below with their SDC names.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 30 14 38

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - pad ``clk``
     - 8.203 ns
     - core
   * - ``out_clk``
     - generated on port ``out_clk``, ``clk`` divided by four
     - 32.812 ns
     - related to ``clk``
   * - ``adc_a_clk``, ``adc_b_clk``
     - pads
     - 246.06 ns
     - asynchronous, one domain each
   * - ``spi_sclk``
     - pad
     - 50 ns
     - asynchronous
   * - ``scan_clk``
     - pad, test only
     - 40 ns
     - shift and capture

The four group clocks of the shift groups (section 5) are made from
``scan_clk`` by the test controller and are not SDC clocks. The test-mode
constraints propagate ``scan_clk`` from its pad to every register, so every
tester budget counts from that pad.

The chip has four modes, each with its own SDC and sign-off entry.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``mbist``
     - 0
     - 0
     - functional clocks, macro BIST ports selected
   * - ``shift``
     - 1
     - 1
     - staggered group clocks
   * - ``capture``
     - 1
     - 0
     - group clocks without the stagger delay

The output registers are clocked by the inverted divided clock, so
``out_data`` and ``out_valid`` change at the falling edge of ``out_clk`` and
are centred on its rising edge. The pad reset clears them asynchronously,
but the output reset (RESET[3]) is taken synchronously on their own clock,
so that it too changes the pins only at a falling edge. The divider runs on
the core clock of group G0.

Each clock domain has its own reset synchronizer, with asynchronous
assertion and synchronous release. ``u_clkrst`` combines the pad reset with
the soft resets, the branch enables and the BIST hold into one released reset
for each front end and one for the back end. Each large unit then re-times
its reset on its own group clock through a two-flop ``sync_reset``, so that
its recovery paths start at a local flop and the pad reset reaches only
synchronizer flops. Every unit synchronizer adds the same two cycles, so the
units of one reset leave it in the same cycle. After routing, the ECO stage
builds each synchronized reset's buffer tree again from the sinks'
positions, with no buffer driving more than eight pins. In test mode every
synchronizer is bypassed, so the reset pin reaches the flops directly. The
read data registers of the 512x64 wrappers are the only functional flops
without a reset (section 3).

The unit synchronizers are listed below.

.. list-table:: Unit reset synchronizers
   :header-rows: 1
   :widths: 22 22 12 44

   * - Synchronizer
     - Source
     - Group
     - Units
   * - ``u_rst_front_a``
     - front end A
     - G3
     - ``u_adc_a`` (core side), ``u_dec_a``, ``u_nco_a``, ``u_corr_a``,
       ``u_cap_a``, ``u_hop_offset_a``
   * - ``u_rst_front_b``
     - front end B
     - G2
     - the same units of branch B
   * - ``u_rst_fft``
     - back end
     - G1
     - ``u_fft``, ``u_hop_window_a``, ``u_hop_window_b``, ``u_hop_bin_a``
   * - ``u_rst_chest_a``
     - back end
     - G1
     - ``u_chest_a``, ``u_hop_tick_a``
   * - ``u_rst_chest_b``
     - back end
     - G2
     - ``u_chest_b``, ``u_hop_tick_b``, ``u_hop_bin_b``,
       ``u_hop_read_start_b``
   * - ``u_rst_finterp``
     - back end
     - G0
     - ``u_finterp``, ``u_hop_stream_a``, ``u_hop_stream_b``,
       ``u_hop_status_b``
   * - ``u_rst_mrc``
     - back end
     - G0
     - ``u_mrc``
   * - ``u_rst_tmcc``
     - back end
     - G3
     - ``u_tmcc``, ``u_hop_tmcc``

The registers, the SPI target, the memory BIST controller and the output
interface are small and lie next to ``u_clkrst`` or on the output side, so
they keep the core and output resets of ``u_clkrst`` directly.

Registers that load together under one condition are clocked through a
``clock_gate`` whose enable is that condition, instead of holding their value
through a multiplexer on every bit. The kit has no enable flop, and the hold
path costs about two cells a bit, so 179 gates take about 11,000 cells off
the design (run ``synth_second``). Every gated register loads in the same cycles as an ungated one
would, and every gate is open while ``scan_en`` is 1. Gated groups are the
macro output registers, the stream hop registers, and the working registers
of the channel estimators, the transform, the correlators, the NCOs, the TMCC
decoder, the capture buffers and the combiner.

A gate's enable is set up to the clock edge at the gate, which sits near the
root of its tree, while the flops that compute the enable are clocked at the
leaves, about 1 ns later once the shift-group trees are balanced. Every
enable is therefore taken from flops through a few gates, within 2.5 ns after
synthesis at the slow corner with ideal clocks (2.02 ns at most in run
``synth_fifth``). A condition that ends a carry chain is registered, and the
registers that it enables load one cycle later. The integer offset search
does this for the best offsets of a scan, which are not read again until two
cycles after their comparison, so its results and cycle counts are
unchanged.

5 Scan
======

Full scan uses 8 chains with lengths within one flop. Chain k enters at the
core side of pad ``adc_a_data[k]`` and leaves through a mux on ``test_mode``
at pad ``out_data[k]``. Every clock gate is ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``.

Every flop belongs to one of four shift groups. Group g's root is a clock mux
that passes the functional clock of its domain when ``test_mode`` is 0, and
the test controller's group clock g (``scan_group_clk[g]``) when
``test_mode`` is 1. Every functional clock inversion sits ahead of that mux,
so in test mode every scan flop shifts on the rising edge of its group
clock. The core clock has one root mux per group, and each short domain
(ADC rising and falling edge, SPI, SPI output, output bus) has its own root
mux, tied to the group of its pads.

The groups are regions of the placed floorplan. After global placement the
flow moves each core clock sink, a flop or a clock gate with all its flops,
onto the root of its region: G3 takes the north and G2 the south, each up to
a quarter of the flops, and the middle splits into G0 in the east and G1 in
the west. Flops that drive an output pad (``out_clk``, ``irq``, and the
registers behind ``out_data``, ``out_valid`` and ``spi_miso``) always shift in
G0, because the tester strobes every output 20 ns after the rising edge of
``scan_clk``. The ``spi_miso`` shift register has its own root in G0 for this
reason. Flops that read a tester input pad at their data input (the core
side of the ``spi_cs_n`` synchronizer; the ADC and SPI registers are on
their own roots) always shift in G3, because the tester changes every input
in the 16 ns after the rising edge, when G0 and G1 capture. The functional
clock of every flop is the same before and after the move.

.. list-table:: Shift groups
   :header-rows: 1
   :widths: 8 42 25 25

   * - Group
     - Region and domains
     - Shift clock
     - Edge in the 40 ns period
   * - G0
     - middle, east; output bus, ``spi_miso``, ``irq`` and ``out_clk``
     - ``scan_clk``
     - 0
   * - G1
     - middle, west
     - ``scan_clk`` delayed by D
     - D
   * - G2
     - south; branch B ADC capture
     - inverted ``scan_clk``
     - 20 ns
   * - G3
     - north; branch A ADC capture, SPI
     - inverted ``scan_clk`` delayed by D
     - 20 ns + D

The short domain trees reach few flops and are much faster than the core
tree of their group. Each domain root therefore has a chain of buffers on its
shift-clock input, ahead of the mux, sized after clock tree synthesis so that
the shift clock reaches the domain's registers when it reaches the group's
core registers. The functional clocks of these domains keep their short
trees, so the output bus keeps its timing against the forwarded clock.

The groups are balanced twice, in both cases by chains of buffers ahead of
the subtrees that arrive early at the slow or the fast corner. The first
balance follows the clock trees and reads wires estimated from placement.
The second follows global routing, because the router takes some clock
nets round the SRAMs, which makes their registers up to 1 ns later than
placement suggests. It reads the global routes with a clock RC fitted to
the extraction of the fifth round's routed chip (0.19 fF/um on Metal5,
which also carries the grid straps, and 20 ohm a via). Against the group's
mean, the extraction placed each register of that chip between 0.12 ns
earlier and 0.22 ns later than this estimate. Each group is therefore
brought within 0.30 ns at the slow and fast corners, which leaves the rest
of the 0.6 ns for that error. The chains also move the functional clocks below them, so the
flow's repair on the global routes runs after the second balance (run
``group_skew_second``).

D is one line of 25 delay cells (``sg13g2_dlygate4sd3_1``) of about 0.4 ns
each at the typical corner, so about 10 ns. The cells scale by about 0.70 and 1.53 at the
fast and slow corners, so D spans about 6.5 to 15.5 ns, and 16 ns with
derating. In capture mode D is bypassed by a mux on ``scan_en``, so G0 and G1
capture on the rising edge and G2 and G3 on the falling edge. The group
trees are balanced within each group only, so in capture G1 and G3 would
arrive up to about 1 ns before G0 and G2. The ECO stage therefore puts a
chain of buffers on the bypass input of the stagger mux, sized to the mean
offset at the slow corner (8 stages of ``sg13g2_buf_4`` for 1.113 ns on the
rebuild, run ``eco_third``), which moves G1 and G3 in capture alone.

The nets from the ``scan_clk`` pad to the group-root muxes lie ahead of the
clock trees, so neither the tree builder nor any repair buffers them. The
pad's core output reaches loads up to 3 mm apart, and the inverter that
makes G2 drives about 1.5 mm. The ECO stage puts an ``sg13g2_buf_16`` at the
pad, one at the middle of the pad's loads and one beside each group clock
driver of the test controller. Every register of a group sits behind the
same buffers, so the skew within a group does not change.

Every chain visits the groups in the order G3, G2, G1, G0. Each crossing
therefore goes from a later edge to an earlier one and has at least
min(D, 20 ns - D) of hold margin at every corner without lockup latches. The
scan input is captured on the falling edge plus D, about 40 ns after the
launching edge at the slow corner, so its hold is repaired with delay on the
data side. The scan outputs, ``spi_miso`` and ``irq`` are launched by G0 on
the rising edge and meet the 20 ns output budget as full-cycle paths.

Within a group, the flops are cut by height into one stripe a chain, and each
stripe is walked in lanes two rows high, turning at each end, so that a link
is seldom longer than a few cells. Each group gives every chain the same
number of flops, and the remainders go round the chains in turn. No chain
ends on the first stage of a synchronizer. The delay cells of D are marked
untouchable from the floorplan on, so that neither buffer removal, the clock
tree builder nor repair changes them.

.. include:: shift_signoff.rst

6 Floorplan
===========

The chip has a square core in a ring of 60 pads, 15 to a side. The core is
sized at the first synthesis for 53% utilization, counting standard cells and
macros over the core less the keep-out. The pads follow the data flow: branch
A on the west, branch B on the south, the output bus on the east, and the SPI,
clock, reset and test pins on the north. Core supply pads are spread so that
every side feeds the core ring.

A 512x64 is 784.5 by 191.3 um and a 256x32 is 416.6 by 118.8 um, with every
signal pin on one long edge. Macros are placed R0 or MX, never rotated, so
that their Metal4 supply pins cross the horizontal Metal5 straps. The macros
stand in four rows, each facing the band of logic that uses it.

.. list-table:: Macro rows and logic bands, south to north
   :header-rows: 1
   :widths: 30 50 20

   * - Row or band
     - Contents
     - Pins face
   * - band S
     - branch B front end, ``corr_b`` macro at its east end
     -
   * - row 1
     - ``hist_b0``, ``hist_b1`` (MX)
     - north
   * - band M1
     - channel estimator B (west), transform (east)
     -
   * - row 2
     - ``cap_b``, ``fft_work`` (R0)
     - south
   * - band M2
     - channel estimator A (west), interpolator, combiner and output (east)
     -
   * - row 3
     - ``hist_a0``, ``hist_a1`` (R0), below the keep-out
     - south
   * - band N
     - branch A front end (west), SPI, registers, TMCC, BIST, clock and test
       control (middle)
     -
   * - row 4
     - ``cap_a``, ``corr_a`` (R0), flush north, west of the keep-out
     - south

The north-east sixteenth of the core is kept free of cells, macros, signal
wires, straps and fill on every layer for the process-control monitor.
Channels where pin edges face each other are 80 um wide, and others at least
40 um, with soft blockages at their mouths.

7 Power
=======

Signals use Metal1 to Metal5. The grid is a core ring on TopMetal1 and
TopMetal2 fed by the five VDD and five VSS core pads, TopMetal1 and TopMetal2
straps across the core, Metal5 straps that also cross every macro's supply
pins, and Metal1 rails. The macros block Metal1 to Metal4, so cells next to
them are fed through Metal5 and the top metals.

Every pad cell of the kit carries the core supply bus (TopMetal1, with
Metal3 to Metal5 under it), so the pads form a second ring around the core
ring. pdngen joins the two with TopMetal2 stubs on the west and east sides,
none of which lands on a VDD pad. The north and south supply pads get a
strap of their own from ``flow/pdn_pads.tcl``: TopMetal2 from the outer VDD
conductor onto the VDD pad's TopMetal2 pin, and TopMetal1 from the inner VSS
conductor, through a TopVia2 array, onto the VSS pad's bus pin. Without
them those pads reach the ring only along the bus, 650 to 1,040 um for four
of them.

The main sizes of the grid are listed in the following table.

.. list-table:: Core grid
   :header-rows: 1
   :widths: 30 22 48

   * - Conductor
     - Size
     - Note
   * - Core ring, TopMetal1 and TopMetal2
     - 10 um, 5 um apart
     - 4.5 um from the core
   * - Top straps, TopMetal1 and TopMetal2
     - 10 um, pitch 75.6 um
     - centred on the core (offset 7.56 um); stacks to Metal1 of ten cuts
   * - Metal5 straps over the macros
     - 2.4 um, pitch 15.12 um
     - cross every macro supply column
   * - Metal1 rails
     - 0.44 um
     - every row

The static drop limit is 2% per core rail at 1.25 times the power of each
workload, fed from the core supply pads alone. Static drop is linear in
current, so the limit at the measured power is 1.6%. It is checked at the
sustained two-branch workload (``func``) and at scan shift with random
patterns (``shift``).

Sign-off feeds each rail at three points on its core ring beside each of its
five supply pads (``[power] sources`` in the sign-off configuration), because
its default feed would use the bus pins of all 60 pads.
``scripts/supply_sources.py`` prints the points from a database and
``make check-supply-sources`` holds the configuration to the ring.

The 10 um top straps come from an estimate on pass D, before the workload's
activity existed on a final netlist (run ``ir_second``). With OpenSTA's
default activity and every clock gate open, the core draws 211 mW at the
typical corner. The estimate takes 219 mW, the flow's own figure, and feeds
each rail over the pad ring's bus. The drop must then stay within
24 mV / (1.25 x 219 / 211) = 18.5 mV at 211 mW.

.. list-table:: Static drop in functional mode, estimate at 211 mW
   :header-rows: 1
   :widths: 40 15 15 30

   * - Grid
     - VDD
     - VSS
     - Core power at which the 2% limit is reached
   * - 4 um top straps, no pad straps (pass D)
     - 22.9 mV
     - 21.2 mV
     - 177 mW
   * - 10 um top straps and pad straps
     - 16.3 mV
     - 10.3 mV
     - 249 mW

Sign-off judges the functional workload only, so the shift figure comes from
the project's own check (``make check-shift-ir``). With random patterns every
scan flop's Q and D toggle with probability one half in each 40 ns shift
cycle, and OpenSTA propagates that activity through the logic between the
flops. The clock nets run at the group clocks, the macro inputs are quiet
because test mode holds the macros off, and the pads keep their Liberty power.
The power is read at the typical corner, as in the sign-off IR check. The four
group clocks are staggered, so their edges never coincide, but a static
analysis sees only the power averaged over the shift cycle and is blind to
the stagger. OpenROAD's ``analyze_power_grid`` then solves each rail fed
only from that rail's five supply pads, and the drop at 1.25 times the power
is taken as 1.25 times the solved drop.

The check draws the pad ring's bus from the pad cells' own TopMetal1 pins
and puts the sources on it along each supply pad's bond connection, so that
the current reaches the core ring through the stubs and pad straps as in the
layout. The analyzer attaches sources to its top layer only, so the bus is
drawn on TopMetal2 with its width scaled to the same resistance, and the
net's TopMetal1 straps onto the bus are joined to it by a TopVia2 array. The
bus's Metal3 to Metal5 pins are left out, because the cells' vias between
them are not in the abstract, which makes the figure pessimistic.

The figures below come from ``make check-shift-ir`` on pass D, the fifth
round's routed chip, with wires estimated from placement (run
``ir_second``). The rail power is the analyzer's sum over the instances on
the rail, which now includes the 12.4 mW that ``report_power`` gives the
pads, most of it the switching of the 10 pF board loads drawn from IOVDD.

.. list-table:: Static drop in scan shift, fed over the pad ring's bus
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Rail power
     - Drop at shift power
     - At 1.25 times
     - Limit
   * - VDD
     - 86.9 mW
     - 6.98 mV (0.58%)
     - 8.73 mV (0.73%)
     - 24 mV (2%)
   * - VSS
     - 86.9 mW
     - 10.40 mV (0.87%)
     - 13.00 mV (1.08%)
     - 24 mV (2%)

VDD peaks at the west edge of ``u_chest_a/u_hist0_ram`` (712.8, 1999.6 um)
and VSS in the combiner's band (2218.6, 1738.8 um). With sources on the
core ring beside each pad instead, the same chip gives 0.63% and 0.94%.
The check prints, for every supply pad, the distance along the bus to the
nearest stub or pad strap on its side.

8 Memory BIST
=============

One March C- controller tests the nine macros through their BIST ports, one
macro at a time to bound the current. Its sequence is {up w0; up r0 w1; up r1
w0; down r0 w1; down r1 w0; up r0}, with the data patterns 01 and 10 repeated
across the word, so that neighbouring bits also hold opposite values. Entry
and exit hold the data path in reset, with one idle cycle before and after
each change of ``A_BIST_EN``, as the SRAM datasheet requires. The host starts
it and reads the pass flag, the failing macros and the first failing address
over SPI.

A pad reset aborts a run. It clears the controller and the wrappers' BIST
registers asynchronously, so ``A_BIST_EN`` falls at once, without the idle
cycles and possibly next to an access. The rule protects the macro's
contents, and no unit relies on them after a pad reset. The wrappers'
assertion of the rule therefore skips the clock edges at which the pad reset
is asserted.

9 Budgets
=========

The timing budgets are the specification's locked limits, restated with the
SDC clock each one is timed against.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 15 35 25 25

   * - Interface
     - Ports
     - Clock
     - Budget
   * - ADC
     - ``adc_a_data``, ``adc_b_data``
     - ``adc_a_clk``, ``adc_b_clk``, both edges
     - 55 ns input delay of each 123 ns half-cycle
   * - Output
     - ``out_data``, ``out_valid``
     - ``out_clk`` at its pin
     - 13 ns output delay of 32.8 ns
   * - SPI
     - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - ``spi_sclk``
     - 20 ns input, 25 ns output of 50 ns
   * - Scan
     - every pad in the test modes
     - ``scan_clk`` at its pad
     - 16 ns input, 20 ns output of 40 ns

No board load is given by the requirements, so every output is specified to
drive 10 pF and every input pad to see a 1 ns transition.

Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
uncertainty, and hold at the slow and fast corners with 50 ps. The project's
own scripts measure the targets that sign-off does not: utilization, skew
within each shift group (0.6 ns), hold buffers under 8% of cell area,
shift-mode IR drop and the cell count.

10 Implementation
=================

10.1 Wire parasitics
--------------------

The flow estimates wire parasitics with the project's own layer RC
(``flow/set_rc.tcl``) in place of the platform's. The values are
fitted to sign-off's OpenRCX extraction of pass D, the fifth round's routed
chip, by least squares over 102,226 routed signal nets. Each net's extracted
C and total R is fitted against its routed length on each layer and its cut
count on each cut layer (run ``correlation_first``). R fits within 0.3% at
the 5th and 95th percentiles. C spreads from 0.74 to 1.38 times the fit per
net, because coupling varies with the neighbours. Sign-off times the slow
corner with the nominal extraction's capacitance times 1.12 and its
resistance unscaled, so the capacitances below are the nominal fit times
1.12.

The layer values are given in the following table, against the platform's.

.. list-table:: Layer RC at the slow corner
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Platform R
     - Platform C
   * - Metal1
     - 0.6875
     - 0.1623
     - 8.546
     - 0.0000001
   * - Metal2
     - 0.448
     - 0.1623
     - 2.535
     - 0.1691
   * - Metal3
     - 0.442
     - 0.1919
     - 1.543
     - 0.1828
   * - Metal4
     - 0.434
     - 0.1742
     - 0.631
     - 0.1665
   * - Metal5
     - 0.441
     - 0.2116
     - 0.684
     - 0.0857
   * - Via1 to Via4
     - 20 ohm a cut
     -
     - 2 ohm
     -
   * - TopVia1, TopVia2
     - 4 and 2.2 ohm a cut
     -
     - 0.4 and 0.22 ohm
     -

Metal1 carries no routing, because the lowest routing layer is Metal2. Its
R is taken from the kit's extraction rules and its C from Metal2, so that
any Metal1 wire is still counted. The via resistances are those that
sign-off sets, ten times the technology LEF's on Via1 to Via4.

Before global routing the flow estimates each net from its Steiner length.
The per-um values are sign-off's over the nets of 100 um and more, times
the median ratio of routed to Steiner length, as given below.

.. list-table:: Placement estimate per Steiner um
   :header-rows: 1
   :widths: 16 28 28 28

   * - Nets
     - Sign-off per routed um
     - Routed to Steiner length
     - Estimate
   * - Signal
     - 1.457 ohm, 0.1919 fF
     - 1.024
     - 1.492 ohm, 0.1965 fF
   * - Clock
     - 1.774 ohm, 0.1832 fF
     - 0.897
     - 1.591 ohm, 0.1643 fF

The platform's Metal5 capacitance is 2.5 times low, and Metal5 carries 30%
of the routed length and most of the long nets. With the platform's values
the estimate on pass D's global routes gave -0.73 ns of setup where sign-off
found -2.85 ns. With the project's values it gives -3.12 ns. Over all
30,787 endpoints the slack estimated on the global routes lies 0.20 ns
below sign-off's at the median, and 0.13 ns above it at the 95th
percentile.

No per-um value can carry the nets that global routing takes round the
SRAMs. On pass D, 814 nets have a global route over twice their Steiner
length and 500 um longer, and the placement estimate sees none of that
length. The global-route estimate does (routed over global length 0.97),
so the flow repairs these nets on the global routes.

Every stage reads the file through ORFS's ``load.tcl``
(``LAYER_PARASITICS_FILE``). The shift-group balance and the functional
clock alignment on the global routes then load the clock RC fitted to the
extraction of the clock nets (``flow/clock_rc.tcl``, section 5). The ECO
repair (``flow/eco_repair.tcl``) reads the same file, so the nets that a
session adds or changes, which it estimates from placement, carry the
project's values at the slow corner in every session. The project's own
checks of group skew, ``scan_en`` timing and shift IR, and the placed
report, also take the platform's values wherever they are given no
extraction.

``set_layer_rc`` and ``set_wire_rc`` read their values in the session's
command units. Under ``set_cmd_units -capacitance fF`` the file would set
1,000 times less capacitance, so it stops with an error in that case.

An ECO on the routed chip reads the flow's own OpenRCX extraction, with
sign-off's cut resistances set first (``flow/eco_extract.tcl``), and scales
its ``*C_UNIT`` by 1.12 for the slow and 0.88 for the fast corner. This
equals sign-off's extraction line by line (run ``eco_second``).

10.2 Repair margins
-------------------

``repair_design`` tightens each slew and load limit to limit x (1 -
margin/100). A net whose sign-off value is r times the estimate therefore
needs a margin of 1 - 1/r. The margins on the global routes cover the 95th
percentile of sign-off over the estimate with the project's RC, taken at
sign-off's own misses on pass D (run ``correlation_first``). The 12 output
pads and the 55 nets that detailed routing took over 1.3 times their global
route are left out. The pads face the 10 pF board load, and with the
detours included the slew margin would have to be 48%. The setup margin
covers the 95th percentile by which the estimate was optimistic at the 893
endpoints within 0.5 ns of zero slack at sign-off.

.. list-table:: Derivation of the margins on the global routes
   :header-rows: 1
   :widths: 14 38 22 26

   * - Limit
     - Sample on pass D
     - 95th percentile
     - Margin
   * - Slew
     - 1,382 pins over the slew limit
     - 1.293 times
     - 1 - 1/1.293, so 23%
   * - Load
     - 497 drivers over the load limit
     - 1.274 times
     - 1 - 1/1.274, so 22%
   * - Setup
     - 893 endpoints within 0.5 ns of zero
     - 0.192 ns optimistic
     - 0.2 ns

The placement estimate cannot be brought to sign-off by a margin, because
its error at sign-off's misses comes almost all from the nets taken round
the SRAMs (95th percentile 4.8 times for slew and 2.47 ns for setup). On
the 5,970 signal nets of 100 um and more that are not taken round,
sign-off's C was 1.315 times the placement estimate's at the 95th
percentile, so the repair after the clock trees uses 24%. Its setup margin stays small, because the repair on
the global routes closes the rest.

The margins of every repair stage are listed below.

.. list-table:: Repair margins by stage
   :header-rows: 1
   :widths: 30 11 11 11 11 26

   * - Stage
     - Slew
     - Load
     - Setup
     - Hold
     - Parasitics
   * - After the clock trees, slow corner (``flow/cts_repair.tcl``)
     - 24%
     - 24%
     - 0.05 ns
     - 0.1 ns
     - placement estimate
   * - After the clock trees, fast corner (``flow/cts_hold.tcl``)
     - 20%
     - 10%
     -
     - 0.1 ns
     - placement estimate
   * - Global routes (``flow/config.mk``, ``flow/grt_repair.tcl``)
     - 23%
     - 22%
     - 0.2 ns
     - 0.1 ns
     - global-route estimate
   * - ECO repair round (``flow/eco_repair.tcl``)
     - 20%
     - 15%
     - 0.05 ns
     - 0.1 ns
     - sign-off's extraction, changed nets estimated from placement with
       the project's RC
   * - ECO patch rounds (``flow/eco_patch.tcl``)
     - 0
     - 0
     - 0.05 ns
     - 0.1 ns, as a guard on the fast-corner surveys
     - sign-off's extraction alone; a weak driver's wire handed to its new
       buffer

In the ECO the unchanged nets carry sign-off's own values, 1.12 times the
nominal capacitance included, so its margins cover only the nets that a
session adds or changes (run ``eco_second``). Those nets are estimated from
placement until they are routed, and the first round's fanout buffers, sized
on that estimate as ``sg13g2_buf_1``, missed setup by up to 1.143 ns once
routed (run ``eco_fourth``). Repair rounds of the same kind on their own
routed extraction (run ``eco_fifth``) showed how far such an estimate
misses: over the 382 changed nets of 20 fF or more of the first two rounds,
the routed wire capacitance was 1.05 times the placement estimate at the
median, 2.34 times at the 95th percentile and up to 4.8 times, from detours
round the SRAMs (runs ``eco_fourth`` and ``eco_fifth``), and the worst path
after each round ran through the smallest buffer that the round could use
on such a net. No repair may therefore add or resize to ``sg13g2_buf_1`` or
``sg13g2_buf_2``, nor use a delay cell as a buffer: with the two smallest
buffers barred, the repair took ``sg13g2_dlygate4sd3_1`` as the smallest
left, and the rebuild's first two rounds left 29 and then 47 of them as
fanout buffers, one driving 384 fF in 2.31 ns on the worst path (-2.580 ns
once routed, run ``eco_sixth``). The delay cells are freed again for hold
repair. Scaling the estimate of the changed nets by 2.34 at the slow corner
was tried in place of the bar and dropped: the first session of a third
round then inserted 382 buffers and ended at -3.037 ns on its own estimate
(run ``eco_fifth``). In the shift constraints, hold is mended by delay cells
on the failing scan data inputs alone, because ``repair_timing`` put one
where a register's output also feeds functional logic, whose setup a shift
session does not time (``u_chest_a/hold23638``, 0.731 ns on the worst path
after the third repair round, run ``eco_fifth``).

The ECO runs in three rounds. The first repairs, as above, every mode at
both corners. The second and third (``flow/eco_patch.tcl``) make only
changes that keep each net's routed wire, and are timed on the last round's
extraction throughout, with no placement estimate at all:

- they resize cells to a stronger drive of the same function, on the paths
  that miss 0.05 ns of setup at the slow corner and at slew and load misses;
- they make a delay cell on such a path, or at such a miss, a buffer where
  every hold path through it keeps 0.1 ns without the cell's fast-corner
  delay, or where the pins that need that delay are scan data inputs, which
  then get a delay cell of their own beside them;
- they give a weak driver of a long routed net (a stage of 0.45 ns or
  more whose cell has no stronger drive, or no room for one) an
  ``sg13g2_buf_4`` beside it, which takes over the wire; the wire's section
  of the extraction is handed to the buffer's output net
  (``flow/eco_spef_move.py``) and read again;
- they give an SRAM output over its slew or load limit an ``sg13g2_buf_4``
  in the free sites nearest its pin, in a row within 20 um, which takes over
  the wire in the same way: on the rebuild the first round's repair buffer
  on ``u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]`` stood 225 um from the pin,
  which drove 0.08 pF against its view's 0.06 pF (run ``eco_seventh``).

A pad's core output is not buffered: the one such buffer of the trial below
was put about 190 um from its pad, and its net was left with 100 router
violations, shorts to VDD and VSS among them. A round's route stops on any
violation in the router's last report.

Survey sessions first read the worst hold slack through every pin at the
fast corner in each of the four modes, and no cell whose outputs have less
than 0.1 ns there is resized, since a stronger cell is faster at that corner
too. A stronger cell is wider, and legalization moved some by up to 194 um
in the search logic, so a cell is resized only where its row has room
within 24 neighbours each way, which are pushed by the sites needed;
one that legalization still moves by more than 10 um gets its old master
back. On the third repair round's result of run ``eco_fifth``, one patch
round took setup at the slow corner from -0.183 ns to +0.003 ns in its
session and to the same +0.003 ns once routed and extracted, and sign-off's
``slack`` and ``electrical`` groups then passed every item (with the pad
buffer above, whose net failed sign-off's ``routing``); on the rebuild's
second repair round (-2.580 ns), one patch session reached -0.082 ns (run
``eco_sixth``). On the rebuild's new first round (-1.100 ns routed) the
second round's session reached +0.047 ns and read +0.016 ns once routed,
and the third +0.052 and +0.053 ns, with hold met in every mode at the fast
corner (+0.011 ns in capture) by the flow's report (run ``eco_seventh``).

The fast corner is repaired for slew and load again after the clock trees, because the SRAM inputs allow
only 0.38 ns of slew there. Antennas are repaired on the global routes with
30% of the ratio to spare, because with a fifth to spare pass D still left
21 nets over the cumulative ratio after detailed routing (run
``route_third``).

These margins were measured on pass D as it was routed. The rebuild with
them reads -0.584 ns after the clock trees and -0.471 ns on the global routes
after setup repair (run ``route_fourth``). After its ECO, sign-off passes
every slack and every electrical item of the final chip of ``make signoff``
at c8c621f, the chip of 01c7772 (run ``release_first``): setup +0.037 ns at
the slow corner, hold +0.011 ns in capture at the fast corner.

11 Verification plan
====================

The top-level testbench is self-checking and runs on the RTL in Verilator
under the sign-off command. Its runs and what each shows are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Shows
   * - ``workload``
     - Two branches in a 20 Hz Doppler-faded channel: hard decisions, CSI and
       TMCC bits against the reference model, the throughput figure and the
       activity for power. Without ``+frames`` it also checks the TMCC
       frame sync
   * - ``spi``
     - Every register class read and written while it updates, then the
       four echo starts
   * - ``bist_fault``
     - BIST finds a stuck bit injected into the memory model in both 256x32
       macros, in all seven 512x64 macros, and in the transform's work memory
       alone. A pad reset 1,000 to 39,000 cycles into a run aborts it, and
       BIST_STATUS reads 0. The next run passes, reports no failing address,
       and the data path runs again. CONTROL and RESET written during each
       BIST take effect after it
   * - ``resets``
     - Pad and soft resets, alone and together, from a random start, in each
       cycle of an ADC-to-core transfer, with an access in the first cycle
       after each. Then each reset alone in mid-traffic and at its minimum
       length, after which both branches must still lock. RESET[3] is set
       in each core cycle of an ``out_clk`` period, and the output is held
       until 75,000 cycles after the next symbol's capture ends and then
       for 500,000 cycles. Every frame after a hold carries a transmitted
       symbol intact, and a symbol may be lost
   * - ``window_move``
     - Window moves at +200 ppm of sampling offset in 16QAM, with the two
       ADC clocks at the edges of the tolerated offset (+200 and -200 ppm)
       and no overrun. After two paired symbols ``adc_b_clk`` stops in
       mid-stream, and branch A is delivered alone. With ``+adc_gaps`` a
       pad reset follows into the ``adc_gap`` case, one static path a
       branch without noise or offset in QPSK, with CONTROL at its reset
       value and both ADC clocks from power-up. Both clocks stop 3,338,818
       cycles after power-up for 429,375 cycles (3.52 ms, about 3,578
       segment samples lost), and two paired frames after the restart the clock of
       branch A stops alone for 353,500 cycles (2.90 ms). The broadcast goes
       on meanwhile. Clock alive and lock of a stopped branch must read 0
       2,304 cycles after the stop, and the other branch keeps its lock. A
       restarted branch must lock again no earlier than two symbols after
       its clock's first edge, because a lock from the new samples needs a
       peak and two offset decisions on them, and within the limits of
       interface specification 3.3, counted from that edge. A lock taken
       again must hold. Every frame after a restart must carry a later
       transmitted symbol with every decision right, OFFSET must read 0 at
       every STATUS read, and FREQ must lie within 16 of 0 while locked
   * - ``freq_range``, ``freq_beyond``
     - Frequency offset at both ends of the range, and beyond it with no lock.
       The first ``freq_range`` run is followed by the ``early_peak`` case.
       After a pad reset each, the ``freq_beyond`` run then plays three
       static echo starts, 64QAM on both branches through a static,
       noise-free channel with an echo 18 samples late at 0.65 of the first
       path's amplitude (``static_echo``), 18 samples at 0.7
       (``static_echo_2``) and 17 samples at 0.65 (``static_echo_3``), each
       with its own path phases. Eight frames from the first after lock are
       checked, frames sent alone included, and every decision and every
       sign byte must be right
   * - ``noisy_branch``
     - A 3 dB branch combined with a 25 dB one without loss. Branch A starts
       50 us after branch B, so B's symbols are ready first and wait for
       their partner. RESET[1] then lands 18,000 cycles after the capture of
       the next symbol ends, while B's symbol waits, and the symbol is sent
       once, by branch A alone. After a pad reset follows the
       ``weak_single`` case, branch A alone with 66 LSB rms of signal and 80
       LSB of noise a rail (7.7 dB a carrier) and CSI shift 0, whose CSI
       must follow its SNR
   * - ``freq_range`` with ``+lead_b_ns=50000``
     - Branch A 50 us behind branch B at +3 and -3 kHz, so A's window waits
       in the transform queue while its integer correction lands late. The
       ``bist_reacquire`` case follows, in which both branches acquire again
       after a memory BIST
   * - ``reset_edges``
     - SPI frames across the end of the pad reset, and ``out_clk`` and the
       first access at the edges of every reset. Then six clean starts
       (``clean_start_1`` to ``clean_start_6``), each a pad reset into QPSK
       with CONTROL at its reset value and one static path a branch, without
       noise or offset, at its own path delays (540 to 1,230 ns) and phases.
       One ADC clock runs from power-up and the other starts 0.49 to 1.72
       symbols after the release, or both run from power-up, in step with
       one broadcast. STATUS is read every 1/16 symbol, and lock and the
       first paired frame must come within the limits of interface
       specification 3.3, counted as it counts them
   * - ``alternate``
     - Branch B gets branch A's samples 2.6 ms ahead of A, so that no symbol
       finds a partner and the branches send each symbol alone in turn.
       TMCC_BITS hold or take in the sent bit of each frame's symbol, and
       shift exactly once in each symbol period, as the index in
       TMCC_STATUS shows. The first frame, which has no reference, decodes
       no bit. RESET[3] then holds the output from the middle of one
       branch's frame until the other branch, whose next symbol became
       ready and waited meanwhile, updates its history with the symbol
       after. The symbol that waited is not sent,
       and the first frame after the hold carries a later symbol intact
   * - ``mirror``
     - Both front ends are reset with their ADC clocks stopped, and both
       branches then get branch A's samples of the ``window_move`` case,
       B 2.6 ms ahead. Each symbol is sent alone by both branches, and its
       two frames must agree byte for byte from byte 3 on. After a pad
       reset in mid-traffic the same follows on the noise-free ``quiet``
       case, in which NOISE_A and NOISE_B must read at most 48

The two branches are copies of the same logic, and every rule of section
2.7 counts samples from the branch's own front-end reset. Two branches that
take the same samples from their own reset therefore send the same records,
and only the header's counter and lock flags differ. This holds only when
neither branch loses a sample to its reset, so the ``mirror`` run stops
each ADC clock low after a falling edge and starts it again only after the
68 core cycles of the reset's core side, with the same first sample on both
branches. The run judges each unit of a branch against its twin bit for
bit, the drift measurement and pilot rotation included, but not the
arithmetic that the branches share.

The ``quiet`` case has no noise, a static two-path channel and no frequency
offset, so only rounding reaches the null bins. The ADC, the decimator
output and the NCO output are each rounded to 10 bits, which adds 1/12
LSB squared a rail, and the ADC's share falls to a quarter in the
decimator's band. The noise power is then about 1,024 x 2 x (1/4 + 1 + 1)
/ 12 = 384 a bin, and NOISE reads 384 / 16 = 24. The limit of 48 leaves the
same again for the rounding of the transform. The case also carries eight
tones of 60 LSB rms together on the odd bins 261 to 275 above the band. An
exact transform leaves them in their own bins, but an error in the
twiddles of the first stage, whose differences feed the odd bins, puts an
image of each tone 512 bins away, on a null bin below the band.

The run list holds twelve runs, the most that sign-off allows. The ``bist``,
``reset_random`` and ``adc_gaps`` tests are parts of ``bist_fault``,
``resets`` and ``window_move`` that can still be run alone. So are the lock
starts described below, which follow the ``spi`` run with ``+echo_starts``,
the first ``freq_range`` run with ``+early_peak`` and the second with
``+bist_reacquire``. Alone they run as ``+test=echo_starts``,
``+test=early_peak`` and ``+test=bist_reacquire``, and ``+case=NAME`` then
plays one echo start or another BIST case. Gate-level simulation and the
mutant check repeat every run, so each run stops as soon as its checks are
done. A stream run checks the frames given by its ``+frames`` argument from
the first paired symbol (two by default, one in ``freq_range`` and
``noisy_branch``, ten in the workload), after the loss of branch B with
``+stop_b``, or, in ``alternate`` and ``mirror``, as symbols sent by both
branches (``mirror`` four in each part). The second cases of the
``freq_beyond`` and ``noisy_branch`` runs take the run's own arguments. A
frame's hard decisions must be right on 99% of the carriers whose expected
SNR is 32 or more, and on all of them in the static echo starts. Until frame
sync is found, the index in TMCC_STATUS must step by one between the frames
of two consecutive symbols that share a branch. About eleven symbols pass
before the first output after reset (timing lock, two offset decisions, and
four symbols until every pilot-grid carrier holds a pilot, interface
specification 3.3), and about fourteen at the 7.7 dB of ``weak_single``, so
the eight stream runs need about 225 ms of simulated time together. The ADC
clock gaps add about 60 ms: 26.3 symbols to the first stop, the two gaps of
3.4 and 2.8 symbols, and about twelve symbols from each restart to the
second paired frame. The lock starts add about 120 ms: 15 to 20 ms for each
echo start, 18 ms for ``early_peak`` and 35 ms for ``bist_reacquire``, of
which 17 ms pass before its BIST.

The lock starts begin at power-up, with both ADC clocks playing a
noise-free 64QAM case with static paths from the assertion of the pad
reset. Every frame from the first is checked, frames sent alone included, up
to two frames after the first paired one. Every decision on every data
carrier and every sign byte must be right, and no symbol may be sent alone
after the first paired frame.

The four echo starts (``echo_start_1`` to ``echo_start_4``) put each branch
through one static path (17.6 to 1,134.9 ns) and an echo 15.07 to 19.92
samples after it at 0.615 to 0.682 of its amplitude, at its own phase,
without offset. CONTROL is written to 0x021B after the release.

The ``early_peak`` case carries one static path a branch, 482.2 ns at 0.51
rad on branch A and 1,652.7 ns at 0.88 rad on branch B, at CSI shift 3, with
carrier offsets of -402.6 Hz on A and +1,175.0 Hz on B. The lock peak lies
594 samples into its correlation period, so the fractional correction taken
at timing lock lands 437 samples into the first window after lock, and a
common rotation measured across it must not reach the frequency word.
CONTROL is written to 0x031B after the release, and OFFSET must read 0 for
A and 0 or +1 for B.

The ``bist_reacquire`` case has the channel of ``early_peak`` and lasts 36
symbols. Its symbol 0 starts 2,298 ADC samples later, so that the data path
leaves the BIST at the point of a broadcast symbol where it leaves the pad
reset in ``early_peak``. CONTROL keeps its reset value, so the records are
QPSK, and the frames before the BIST are judged by their headers alone.
Both branches must be locked, with paired frames, when memory BIST is
started 2,055,535 core cycles after the ADC clocks start (BIST_CONTROL =
1). STATUS must then show the BIST busy with both locks and timing locks
low. CONTROL is written to 0x031B during the run and must read 0x0213 until
the run ends, and 0x031B once BIST_STATUS reads done and pass, about 41,200
cycles after the start. Both branches then acquire again, and every frame
after the BIST is checked as in the other lock starts, with OFFSET as in
``early_peak``.

The workload of the run list stops after ten paired frames (symbols 9 to
18). The time filter takes its Doppler weights once 12 symbols of pilots are
stored, from symbol 17 on, so the last two frames check the weighted
estimate. The frames give the throughput figure and, from the start of the
first frame to the end of the tenth, the power window of nine symbol
periods. The TMCC frame sync needs a whole sync word of 17 output symbols,
so it is checked by the workload without ``+frames``, which the sign-off
configuration runs as an extra bench for the coverage and mutant checks. Its
case starts the frame at symbol 10, so the sync word ends at symbol 26, one
symbol after the earliest end that a first output at symbol 9 allows.

A second extra bench, ``tmcc_hold``, plays a 98-symbol case in 5 Hz
fading. Its frame starts at symbol 28, so the index counts past 32 before
sync is found at symbol 44, even after a first output as late as symbol 11.
Once B17 is decoded and frame sync found, RESET[3] holds the
output for 2.8 to 3.9 symbols. After every later frame TMCC_STATUS must
give the frame position of the newest sent symbol, and TMCC_INFO and
IRQ_STATUS[4] must change first with the frame of B67 and then carry B20 to
B67. The bits of lost symbols and of the first symbol after them are not
judged.

The checks planned for parts that are not built yet are listed below.

.. list-table:: Planned checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Scan output and SPI output timing
     - ``spi_miso``, ``irq`` and the scan outputs are launched by G0 and
       meet 20 ns of output delay in ``shift`` and ``capture``
   * - Keep-out in the final GDS
     - No drawn shape on any mask layer inside the keep-out, fill included

The targets that sign-off does not measure are held by the project's own
scripts, each run from make and each shown to fail on a bad input under
``tests/cases``. Their rules are given in the following table.

.. list-table:: Project target checks
   :header-rows: 1
   :widths: 22 22 56

   * - Check
     - Target
     - Rule
   * - Unknown outputs
     - ``check-unknowns``
     - The synthesized netlist runs in Icarus with the kit's cell and pad
       models and the SRAM models. The pad reset is held low for 2 us with
       every clock running, ``test_mode``, ``scan_en`` and ``scan_clk`` low
       and the ADC data counting. In the 400 core cycles after its release
       the core side of ``spi_miso``, ``irq``, ``out_clk``, ``out_valid``
       and ``out_data`` must be 0 or 1 at every falling edge of ``clk``, and
       ``out_clk`` must toggle
   * - Starting utilization
     - ``check-utilization``
     - Cells and macros over the core less the keep-out, on the floorplan
       database with its scan flops, within one point of 53%. The figure is
       also printed for every later stage
   * - Hold cells
     - ``check-hold-area``
     - Hold buffers and delay cells, those on SRAM inputs included, at most
       8% of the standard-cell area without fill, pads and macros. The shift
       delay line and delay cells chosen by synthesis are not counted
   * - Group skew
     - ``check-group-skew``
     - In ``shift`` mode with propagated clocks, at each of the three
       corners in an OpenROAD run of its own, the late rising arrivals at
       the CK pins of a group's scan flops spread by at most 0.6 ns. A
       flop's group is the root mux that its clock hangs from
   * - Scan shift
     - ``check-scan``
     - The netlist written from the database (``SCAN_ODB``, the placed one
       by default) runs in Verilator with ``test_mode``, ``scan_en`` and
       ``rst_n`` high, the functional clocks low and ``scan_clk`` at 40 ns
       through its pad. A pseudo-random bit is applied to each
       ``adc_a_data[k]`` 16 ns after every rising edge and ``out_data[k]``
       is strobed at 20 ns, for the longest chain plus 128 cycles. The
       delay at which the strobed bits repeat the applied ones is the
       chain's length. It must hold for at least 64 bits and equal the
       length traced in the database, for every chain, in two Verilator
       runs from random starts and in an Icarus run from unknown starts, in
       which no strobed bit may be unknown once the chain has filled
   * - Shift-mode IR drop
     - ``check-shift-ir``
     - In ``shift`` mode at the typical corner, with the Q and D pins of
       every scan flop at 0.5 toggles per shift cycle and the macro inputs
       quiet, each core rail is solved with sources only on the pad ring's
       bus at its own supply pads. The worst drop times 1.25 must be at most 2% of
       1.2 V. A missing pad, ring, report line or number fails
   * - ``scan_en`` change
     - ``check-scan-en``
     - ``scan_en`` is launched 40 ns after the last falling edge of
       ``scan_clk`` (hold) and 40 ns before its next rising edge (setup),
       and timed with propagated clocks to the SCE pin of every scan flop
       and clock gate against the rising edges of that pin's own group
       clock, at the slow and fast corners in an OpenROAD run each. No
       slack may be negative, and every SCE pin must hang on the
       ``scan_en`` tree. The delay-line bypass select must change after the
       later fall and before the earlier rise of its two inputs
   * - Memory BIST on gates
     - ``check-bist-gates``
     - The testbench's ``bist`` test and its ``bist_fault +seed=3`` run are
       simulated in Verilator on the routed netlist (``NETLIST_FINAL``),
       each from a random start and from all ones. All four must end in BENCH PASS, so
       the passing BIST reports no fault and every injected stuck bit is
       reported where the testbench expects it. A missing netlist, a port
       that the testbench does not connect, a build or run error and a run
       over one hour fail

The hold-cell and skew checks read the clock-tree or final database
(``TREE_ODB``) and refuse one in which fewer than 90% of the scan flops have
a buffer after their root, because both figures are meaningless before the
tree. The shift IR check reads the final database unless
``SHIFT_IR_ODB`` names another. In the four-state run every register gets 0.1 ns of clock-to-Q in a
copy of the kit's models, because zero-delay registers behind a clock tree
lose bits in Icarus. The RTL is not run in Icarus, which does not support the
array parameters of the interpolator's coefficient table.

The ``scan_en`` check times one stretched ``scan_clk`` cycle, 20 ns high
and 80 ns low, with its own constraints. A longer low phase moves both edges
away from the change by the same amount, so it gives the same slacks. A
falling ``scan_en`` is held against the staggered shift edges before it and
set up to the capture edges after it, which bypass the delay line, and a
rising ``scan_en`` the other way round. Each result is given by group and
direction of change. The check reads the clock-tree database (``TREE_ODB``)
with wires estimated from placement, and in ``make signoff`` the final
database with its extracted parasitics. It refuses a database without a
clock tree, as the skew check does. The first figures are in run
``scan_en_first``.

The scan shift run models every cell without delay from the functions in the
kit's typical Liberty files, the clock gate from its state table, so that it
passes the clock while its test enable is high. The delay cells take the 0.4
ns of the testbench's delay cell model, which the sign-off configuration
also gives the delay line, so D is 10 ns and the four group edges stay in
order. The SRAMs use the testbench's models and stay idle
in test mode. Verilator has only two states, so its runs start every register
at random under two seeds, and the four-state Icarus run of the same models
shows any unknown directly. The generated registers update by non-blocking
assignment, so that run needs no clock-to-Q delay behind the clock trees. A
link from an earlier group edge to a later one passes its bit within the same
cycle, so a chain that leaves the order G3, G2, G1, G0 reads short.

The scan check then runs a capture test on the same netlist. Eight random
patterns are loaded through the chains, each is captured with one
``scan_clk`` pulse in ``capture`` mode under the tester timing of the
integration notes, with random values on the data inputs, and its response
is unloaded while the next pattern is loaded. A four-state Icarus run of the
same netlist deposits each pattern into the flops, applies the same pulse and
inputs, and reads the flops directly, once with every SRAM output register
and array unknown and once with both at 0. Every bit that is known in both
captures must equal the unloaded bit. A bit that is unknown only with the
SRAMs unknown rests on SRAM state, so it is counted by unit and left out,
and a bit that is unknown with the SRAMs at 0 fails. The four-state run uses
pessimistic cell models, in which an unknown clock edge, latch enable or
clock-gate input leaves x unless every choice gives the same state. The
first figures are in run ``scan_capture_first``.

The gate-level BIST runs use the same Liberty cell models and the
testbench's SRAM and delay cell models. The testbench holds ``test_mode``,
``scan_en`` and ``scan_clk`` low. A flop whose reset is asserted from time
zero sees no reset edge in Verilator and would keep its random start (the
SPI shift-out register, reset while ``spi_cs_n`` is high, is one), so the
models gate every clear and preset with one bit that rises 1 ps after
time zero.
The ``bist`` test is run alone from reset, although the run list folds the
passing BIST into the end of ``bist_fault``. The routed netlist
separates the levels of an instance name with ``/``, which the check turns
into ``.`` in the macro names, because the testbench selects the transform's
work memory for fault injection by its path. Sign-off repeats every run on
two netlists from four starts, which takes hours. This check runs the two
BIST runs alone, on one netlist from two starts. The first results are in
run ``bist_gates_first``.
