.. ===========================================================================
.. interface.rst  Ports, registers and behaviour seen at the pins
.. ===========================================================================

==================================
Noni-DEMOD interface specification
==================================

1 Overview
==========

Noni-DEMOD receives one ISDB-Tsb segment in mode 3 from two tuners and
delivers soft decisions with channel state information (CSI) for every data
carrier of every symbol on an 8-bit output bus. The host controls it and
reads its status over SPI. This document specifies what is seen at the pads
and through the registers, fully enough to verify the chip from.

2 Pads
======

The chip has 60 pads, 15 on each side. The signal pads are listed below.
Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 22 8 10 60

   * - Pad
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - N
     - Core clock, 121.905 MHz
   * - ``rst_n``
     - in
     - N
     - Chip reset, active low, asynchronous
   * - ``spi_sclk``
     - in
     - N
     - SPI clock, up to 20 MHz
   * - ``spi_cs_n``
     - in
     - N
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - N
     - SPI data in
   * - ``spi_miso``
     - out
     - N
     - SPI data out
   * - ``irq``
     - out
     - N
     - Interrupt request, active high
   * - ``test_mode``
     - in
     - N
     - Selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - N
     - Scan shift enable
   * - ``scan_clk``
     - in
     - N
     - Scan clock, 25 MHz
   * - ``adc_a_clk``
     - in
     - W
     - Branch A ADC clock, 4.064 MHz
   * - ``adc_a_data[9:0]``
     - in
     - W
     - Branch A I and Q, two's complement; scan inputs of chains 0 to 7 on
       bits 0 to 7 in test mode
   * - ``adc_b_clk``
     - in
     - S
     - Branch B ADC clock, 4.064 MHz
   * - ``adc_b_data[9:0]``
     - in
     - S
     - Branch B I and Q, two's complement
   * - ``out_clk``
     - out
     - E
     - Forwarded output clock, core clock divided by four
   * - ``out_data[7:0]``
     - out
     - E
     - Output bytes; scan outputs of chains 0 to 7 in test mode
   * - ``out_valid``
     - out
     - E
     - A byte is on ``out_data``

The supply pads are five VDD and five VSS for the core and four IOVDD and
four IOVSS for the pad ring. The place of every pad and its use in the test
modes and in memory BIST are given in the integration notes, section 1.

3 Signal format
===============

3.1 Symbol
----------

The chip receives one segment in mode 3 with a guard ratio of 1/32. The
segment sample rate is 1.016 MSa/s, one quarter of the ADC rate. A symbol is
1,024 samples plus a 32-sample guard, 1,056 samples or 126,720 core cycles.
The carrier spacing is 992 Hz.

The 433 active carriers are numbered k = 0 to 432 from the lowest frequency.
Carrier k sits in transform bin k - 216, so carrier 216 is at the centre of
the band.

3.2 Carrier map
---------------

The carrier map follows ARIB STD-B29, Transmission System for Digital
Terrestrial Sound Broadcasting, section 3 (frame structure, arrangement of
pilot signals for synchronous modulation, mode 3). The table below gives the
positions that the chip uses.

.. list-table:: Carrier map, mode 3
   :header-rows: 1
   :widths: 25 75

   * - Carrier kind
     - Positions
   * - Scattered pilot (SP)
     - k = 12p + 3 (n mod 4) in symbol n, for k up to 431 (36 per symbol)
   * - Continual pilot (CP)
     - k = 432
   * - TMCC
     - k = 70, 133, 233, 410
   * - AC
     - k = 10, 28, 161, 191, 277, 316, 335, 425
   * - Data
     - the remaining 384 carriers of each symbol

Pilot values come from the PRBS x^11 + x^9 + 1, whose register starts at all
ones and gives one bit w_k per carrier from k = 0. SP and CP carry
(4/3)(1 - 2 w_k). TMCC and AC carriers are DBPSK with amplitude 4/3,
referenced to (4/3)(1 - 2 w_k) in the first symbol of each frame.

A frame has 204 symbols. The TMCC bit of each symbol is B0 (reference) in the
first, then B1 to B16 hold the synchronization word 0011010111101110 in even
frames and its complement in odd frames. The chip does not check the TMCC
parity bits.

3.3 Tolerated offsets
---------------------

The following table gives the offsets within which the chip must acquire
and deliver data.

.. list-table:: Tolerated offsets
   :header-rows: 1
   :widths: 50 50

   * - Offset
     - Range
   * - Carrier frequency offset at the ADC
     - +-3.0 kHz (+-3 carrier spacings); the chip reports no lock
       at 5.0 kHz
   * - ADC clock offset against its nominal 4.064 MHz
     - +-200 ppm, with no overrun
   * - Sampling offset against the broadcast sample rate
     - +-200 ppm, the symbol window then moves about every five symbols

On a clean signal (one static path without noise or offset) the chip
acquires in the times below, counted in symbols from the release of the
pad reset or from the first edge of the branch's ADC clock, whichever is
later. The first paired frame follows the later branch's lock and is counted
from the later of the two branches' starts. The starts cover any path delay
and phase, any ADC data delay within the input delay of section 4.1, and ADC
clocks that run through the pad reset or start after it.

.. list-table:: Acquisition on a clean signal
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Typical
     - Limit
   * - Timing lock (STATUS[0], [1])
     - 4
     - 9
   * - Lock (STATUS[2], [3])
     - 7
     - 14
   * - First frame of the branch
     - 11
     - 15
   * - First paired frame
     - 11
     - 18

Timing lock meets its limit in at least 97% of starts and comes within 10
symbols in the others. False peaks of the two-bit correlator can keep two
consecutive peaks more than four samples apart, and every later event is
then delayed by as much as timing lock exceeds its limit. With that delay
added, each later event meets its limit in at least 99% of starts and comes
within two more symbols in the others.

4 Clocks and resets
===================

4.1 Clocks
----------

``clk`` runs at 121.905 MHz. Each ADC clock is forwarded by its tuner and is
asynchronous to every other clock. I is sampled on its rising edge and Q on
its falling edge, each with 55 ns of input delay in its 123 ns half-cycle.
I of a rising edge and Q of the falling edge that follows it form one sample.
``spi_sclk`` is asynchronous and runs at up to 20 MHz. ``out_clk`` is ``clk``
divided by four. It runs whenever ``clk`` runs and ``rst_n`` is high, is held
low while ``rst_n`` is low, and starts within four ``clk`` cycles after the
pad reset is released.

4.2 Resets
----------

The chip has one reset pin and four soft resets in the RESET register. The
effect of each is given below. No port accepts a transfer while the logic
behind it is in reset: the SPI target ignores frames, output bytes are not
sent, and ADC samples are dropped.

.. list-table:: Resets
   :header-rows: 1
   :widths: 22 48 30

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - Every register, every clock domain, the output bus (``out_valid`` and
       ``out_clk`` low). The 512x64 macros' read data registers are not
       reset, because no unit uses them before its own read.
     - 2 us
   * - RESET[0] (front end A)
     - Branch A capture (ADC and core domains), decimator, NCO, correlator
       and capture buffer. Branch B keeps running, and the back end sends
       branch B alone.
     - One register write. The hardware holds the reset for 68 core cycles
       and three ADC clock edges after the bit is cleared.
   * - RESET[1] (front end B)
     - As RESET[0] for branch B
     - As RESET[0]
   * - RESET[2] (back end)
     - Transform, channel estimators, interpolator, combiner, TMCC decoder.
       Locks and the TMCC state are lost, and SYMBOLS and the header's
       symbol counter restart from 0. A frame under way is cut after the
       bytes already in the output FIFO. The front ends keep acquiring.
     - As RESET[0], without the ADC edges
   * - RESET[3] (output)
     - Output FIFO and registers. The bytes in flight are lost, and the
       combiner waits while the reset lasts. Symbols whose windows wait
       behind the held stream for too long are lost (section 7.1)
     - One register write. The hardware holds the reset for 66 core cycles
       after the bit is cleared.
   * - ``spi_cs_n`` high
     - The SPI shift logic; a frame cut short does nothing
     - 50 ns

The pad reset is asserted asynchronously and released synchronously in each
domain. It must last 2 us, which covers three periods of the slowest ADC clock
and the release stages of every domain (two in each domain's synchronizer and
two more in each unit's own). The soft resets are released in their domains in
the same way.

5 SPI
=====

5.1 Frames
----------

The SPI target works in mode 0: MOSI is sampled on the rising edge of
``spi_sclk`` and MISO changes after the rising edge, so the host has a whole
period to sample it at the next rising edge. Bits go MSB first. A frame
starts with ``spi_cs_n`` falling and ends with it rising.

.. list-table:: SPI frames
   :header-rows: 1
   :widths: 15 85

   * - Frame
     - Bytes
   * - Write
     - command {0, address[6:0]}, data[15:8], data[7:0]
   * - Read
     - command {1, address[6:0]}, one dummy byte, data[15:8], data[7:0] on
       MISO

During the dummy byte a synchronized request fetches the register in the core
clock domain and holds it for the shift register, so no register is sampled
across clocks without a synchronizer. A write takes effect within 8 core
cycles after its last bit. Bytes after the frame's last byte are ignored, and
a frame cut short has no effect. MISO is low outside a read's data bytes.

After the pad reset the target serves a frame whose ``spi_cs_n`` falls 8 core
cycles (66 ns) or more after ``rst_n`` rises. A frame that is under way when
``rst_n`` rises is ignored whole, and so is its read data (MISO stays low). A
frame that starts within those 8 cycles is either served or ignored whole. The
target takes the decision by its third ``spi_sclk`` edge, so a frame is never
served in part.

5.2 Registers
-------------

The registers are 16 bits wide. Unmapped addresses read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 10 64

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4E44
   * - 0x01
     - REVISION
     - RO
     - 0x0001
   * - 0x02
     - CONTROL
     - RW
     - [0] enable A, [1] enable B, [3:2] modulation (0 QPSK, 1 16QAM,
       2 64QAM, 3 sent as QPSK), [4] output enable, [11:8] CSI shift;
       reset value 0x0213. Bits not listed read 0 and ignore writes.
   * - 0x03
     - RESET
     - RW
     - [0] front end A, [1] front end B, [2] back end, [3] output; reset
       value 0
   * - 0x04
     - STATUS
     - RO
     - [0] timing lock A, [1] timing lock B, [2] lock A, [3] lock B,
       [4] clock alive A, [5] clock alive B, [6] overrun A, [7] overrun B,
       [8] TMCC frame sync, [9] BIST busy, [10] BIST done, [11] BIST pass.
       Clock alive is 1 while the branch has delivered a segment sample
       within the last 2,048 core cycles, so it reads 0 while its front
       end is held in reset or its ADC clock is missing. Timing lock and
       lock fall when the ADC clock stops or loses a sample, and rise again
       only once the branch has acquired on the samples that follow
       (design specification, section 2.7)
   * - 0x05
     - IRQ_ENABLE
     - RW
     - Bits as IRQ_STATUS
   * - 0x06
     - IRQ_STATUS
     - R/W1C
     - [0] lock A changed, [1] lock B changed, [2] overrun A, [3] overrun B,
       [4] TMCC update, [5] BIST done, [6] symbol sent
   * - 0x07
     - OVERRUN_CLEAR
     - WO
     - [0] clears overrun A, [1] clears overrun B; reads 0
   * - 0x08
     - FREQ_A
     - RO
     - NCO frequency word [17:2] of branch A (1/256 carrier a step),
       positive for a carrier above its nominal frequency
   * - 0x09
     - FREQ_B
     - RO
     - Same for branch B
   * - 0x0A
     - OFFSET
     - RO
     - [2:0] integer offset of the last correction applied to A's NCO,
       in carriers, [6:4] for B, two's complement, positive for a carrier
       above its nominal frequency; held until the next correction or the
       pad reset
   * - 0x0B
     - NOISE_A
     - RO
     - Noise power of branch A, the mean of abs(Y)^2 over the 64 null
       bins smoothed by 1/4 a symbol and divided by 16, as the design
       specification gives it in section 2.7, saturating at 0xFFFF
   * - 0x0C
     - NOISE_B
     - RO
     - Same for branch B
   * - 0x0D
     - DOPPLER
     - RO
     - [1:0] Doppler class A, [5:4] class B, 0 to 3 from the smallest
       change of the pilots over four symbols, against noise, to the
       largest (design specification, section 2.7). The change includes
       the common rotation's own measurement noise. Once 12 symbols of
       pilots are stored, a static channel therefore reads class 0, 1 or 2
       at 28 dB SNR, and any class, most often 0 or 3, when the ADC's
       rounding is its only noise
   * - 0x0E
     - SYMBOLS
     - RO
     - Symbols sent, wrapping
   * - 0x10
     - TMCC_BITS_LO
     - RO
     - Last 16 TMCC bits, newest in bit 0, one bit per broadcast symbol,
       B0 included, so bit n belongs to the symbol n places before the
       newest decoded one. A lost symbol gives a 0, and so does the first
       symbol decoded after lost ones, which has no reference
   * - 0x11
     - TMCC_BITS_HI
     - RO
     - The 16 before them
   * - 0x12
     - TMCC_STATUS
     - RO
     - [7:0] index in the frame of the newest decoded symbol, [8] frame
       sync. The index moves by the number of broadcast symbols since the
       previous decoded symbol, lost ones included (section 7.1). Sync is
       found when the last 16 bits match the sync word, and the index is
       then 16. In sync, 16 bits decoded in a row up to B16 that differ
       from the sync word drop it. Until sync is found, the index
       counts in the same way from 0 at the reset, modulo 204
   * - 0x13 to 0x15
     - TMCC_INFO0 to 2
     - RO
     - TMCC bits B20 to B67 of the current frame, updated when its B67 is
       decoded, B20 in bit 0 of TMCC_INFO0. They hold the same 0 bits as
       TMCC_BITS for lost symbols
   * - 0x20
     - BIST_CONTROL
     - RW
     - [0] start; reads back 0
   * - 0x21
     - BIST_STATUS
     - RO
     - [8:0] fail per macro (0 corr A, 1 corr B, 2 capture A, 3 capture B,
       4 transform, 5 history A0, 6 history A1, 7 history B0, 8 history B1),
       [9] busy, [10] done, [11] pass
   * - 0x22
     - BIST_FAIL_ADDRESS
     - RO
     - [8:0] first failing address, [15:12] its macro; 0 after a run
       without a failure
   * - 0x30
     - SCRATCH
     - RW
     - Free for the host

``irq`` is high while any bit of IRQ_STATUS is set whose bit in IRQ_ENABLE
is set.

6 Output bus
============

The output bus sends one byte per ``out_clk`` period while ``out_valid`` is
high. ``out_data`` and ``out_valid`` change at the falling edge of
``out_clk`` and are sampled by the host at its rising edge, with 13 ns of
output delay in the 32.8 ns period.

Each symbol is sent as one frame: a four-byte header and then one record per
data carrier in increasing carrier order. The header is given below.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - 0xB8
   * - 1
     - Symbol counter, wrapping. The first frame after a reset carries
       counter 0
   * - 2
     - [7] lock A, [6] lock B, [5] paired, [3:2] modulation as sent (3
       reads 0)
   * - 3
     - Bytes per record (3 for QPSK, 5 for 16QAM, 7 for 64QAM)

A record holds the CSI byte and then one soft byte per bit, in the bit order
b0, b1, b2 and so on. The even bits belong to I and the odd bits to Q, so a
16QAM record sends the sign of I, the sign of Q, the magnitude bit of I and
the magnitude bit of Q. The bits are labelled as in the carrier modulation of
ARIB STD-B31, Transmission System for Digital Terrestrial Television
Broadcasting, where the magnitude bits are 0 on the outer points. 16QAM
carries b0b1b2b3 = 0000 at (+3, +3), and the I levels +7, +5, +3 and +1 of
64QAM carry b0b2b4 = 000, 001, 011 and 010. The CSI byte is
min(255, floor(SNR x 2^-s)), where SNR is the sum of the branches' linear
signal-to-noise ratios at that carrier and s the CSI shift of the CONTROL
register. A positive soft byte means bit 0. The soft bytes are scaled as
follows, with y the equalized symbol normalized to the constellation's integer
grid.

.. list-table:: Soft bytes
   :header-rows: 1
   :widths: 20 80

   * - Modulation
     - Soft bytes of one axis, from its first bit to its last
   * - QPSK
     - sat(64 y), with y = sqrt(2) Re x and sqrt(2) Im x
   * - 16QAM
     - sat(32 y), sat(32 (abs(y) - 2))
   * - 64QAM
     - sat(16 y), sat(16 (abs(y) - 4)), sat(16 (abs(abs(y) - 4) - 2))

On a clean static channel the equalized value lies within the errors below
of its constellation point, in grid units. The rms error is taken over the
frames of one acquisition from the first frame after lock, and the worst
frame is the rms error of a single frame. The figures include the rounding
of the soft byte and hold under the conditions of the acquisition times
(section 3.3).

.. list-table:: Equalized error on a clean static channel
   :header-rows: 1
   :widths: 25 25 25 25

   * - Modulation
     - Soft byte step
     - rms error
     - Worst frame
   * - QPSK
     - 1/64
     - 0.02
     - 0.05
   * - 16QAM
     - 1/32
     - 0.045
     - 0.07
   * - 64QAM
     - 1/16
     - 0.08
     - 0.12

When one branch is unlocked, its clock has stopped or its symbol has no
partner ready within a quarter symbol of it, the header's paired bit is 0,
the frame carries the locked branch alone and that branch's SNR alone forms
the CSI. A ready symbol of a branch that is no longer locked is dropped, so
each symbol is sent once.

7 Collisions on shared resources
================================

7.1 Data path
-------------

Each branch's two history macros are shared by four clients, which take
them in turn through a symbol: the transform's write-back with the integer
offset search's terms, the search's scan, the time filter, and the stream
to the interpolator. The cases where requests meet in the data path are
given below with their outcome.

.. list-table:: Data path collisions
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Transform output against the history loop
     - The estimator takes a bin at most every other cycle, the rate of
       its read, merge and write-back loop, and the transform's output
       waits on its ready. No bin is lost.
   * - Offset search term against a write-back read on history 1
     - The term takes the port and the write-back's pilot read waits one
       cycle. A term is complete before the next one starts.
   * - Stream against a write-back or an offset scan on the history
       macros
     - The stream stalls while either is under way and resumes after it.
       A carrier that the stream read before its write-back carries the
       older symbol, and one read after it the newer symbol. The newer
       symbol is evaluated only once the stream has ended. In normal
       operation they do not meet, because the transform starts a
       branch's next symbol only when that branch's estimator is idle (no
       symbol waiting for the combiner and no stream running).
   * - Time filter against the other history clients
     - None can occur. The filter runs after the offset evaluation of a
       symbol and before the symbol is ready, when no write-back, scan or
       stream of that branch is under way. Each port takes one client a
       cycle, which the RTL asserts in simulation.
   * - Both branches' windows queued, both estimators idle, in the same
       cycle
     - Branch A is transformed first, and branch B when the transform is
       free again. A window waits at most one transform (about 13,000
       cycles), well within the 61,440 cycles before the capture buffer
       overwrites it.
   * - A branch's window queued while its estimator is busy
     - It waits for its estimator. The other branch's window is taken in
       the meantime if its own estimator is idle. A window that has waited
       57,344 core cycles is dropped before the capture buffer overwrites
       it, and its symbol is lost.
   * - A new window of a branch in the cycle its queued window is taken
     - The queued window is transformed and the new one takes the queue.
   * - A new window of a branch while one is still queued
     - The new window replaces the queued one, whose symbol is lost. It
       happens only when an estimator stays busy for more than a symbol,
       for example while the output is held by RESET[3].
   * - Symbols of a branch lost in the transform queue
     - Their window moves are added to that of the branch's next
       transformed window, limited to -32 to +31 samples, and their number
       travels with it. The estimator's scattered-pilot phase and the ages
       of its stored pilots count them, so the stored pilots stay in the
       right phase frame whatever number is lost. Up to three symbols after
       them are not sent either, until every pilot class again holds a
       pilot at most three symbols old (design specification, section
       2.7). A symbol of the other branch whose partner is lost or held
       back is sent alone.
   * - Symbols lost on both branches, for example behind a long output
       hold (RESET[3])
     - The TMCC decoder counts the lost symbols and those held back or
       released after them, so TMCC_STATUS gives the place of the next
       decoded symbol. That symbol has no reference, and TMCC_BITS take a
       0 for it and for each lost symbol. When its place is not known,
       frame sync is dropped and found again on a later sync word. The
       place is known when a branch of the symbol also took part in the
       previous decoded symbol, or in the last one before it whose place
       was known, and has since then lost at most 11 symbols in a row,
       counted fewer than 64 broadcast symbols and kept its lock.
   * - Capture write against transform read on a capture buffer
     - The write has priority and the read waits one cycle.
   * - Front-end reset of a branch (RESET[0] or [1], or its enable
       cleared) while the transform loads that branch's window
     - The reset drops the capture buffer's grants and the words in
       flight. The transform abandons the load once no word has arrived
       for 1,023 core cycles and returns to its queue, and the window's
       symbol is lost. A load that completes anyway holds samples from
       both sides of the reset, and its symbol is not sent, because the
       reset clears the branch's timing lock and with it the estimator's
       lock.
   * - A ready symbol that the combiner does not take
     - The estimator releases it after 65,536 cycles and the symbol is
       lost, so that the transform can deliver the next one. The combiner
       stops waiting for it 64,512 cycles after it is ready, so a released
       symbol is never sent.
   * - Symbols of both branches ready together
     - They are combined when both branches are locked and the symbols are
       ready within 31,680 cycles of each other. When both branches are
       locked and the symbols are further apart, the older symbol is sent
       first, and branch A first when both are equally old. A ready symbol
       of a branch that is no longer locked is dropped, so each symbol is
       sent once, from the locked branch.
   * - A symbol of one branch ready while the other branch is locked and
       has none ready
     - It waits for its partner for up to 31,680 cycles from the time it
       is ready, and is then sent alone. A symbol whose other branch is
       unlocked is sent alone at once. A symbol whose own branch loses lock
       before it is sent is dropped.
   * - Combiner against a full output FIFO
     - The combiner waits and no byte is lost. The FIFO holds eight bytes
       and empties at one byte per ``out_clk`` period.
   * - Combiner during RESET[3]
     - The combiner and the estimators' streams wait while the output is
       held. Bytes in the FIFO and on the bus are lost, and the rest of the
       cut frame follows the reset without its header, so the host must
       find the next header.

7.2 Register access
-------------------

A read samples the register in the core clock domain within 6 core cycles
after the rising ``spi_sclk`` edge that samples the last bit of the command
byte, and returns the value held before that cycle's clock edge. A hardware
update in the same cycle is seen by the next read. Reads have no side
effect, and no register clears on read. The cases where a register access
meets the hardware's own update are given below.

.. list-table:: Register collisions
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write of 1 to an IRQ_STATUS bit in the cycle that its event sets it
     - The event wins and the bit stays set. Writing 1 to a clear bit, or
       0 to any bit, changes nothing.
   * - Several events of one kind before the host clears the bit
     - One bit records them. The lock bits are set by every change of the
       lock level, so STATUS gives the present level.
   * - OVERRUN_CLEAR against a new overrun in the same cycle
     - The overrun wins and the STATUS flag stays set.
   * - An overrun while the STATUS overrun flag is already set
     - The flag stays set, and IRQ_STATUS is not set again, because the
       overrun interrupt is raised only when the flag rises.
   * - Write to IRQ_ENABLE or IRQ_STATUS against ``irq``
     - ``irq`` follows the new state one core cycle after the register.
   * - Multi-word values (TMCC_BITS_LO and HI, TMCC_INFO0 to 2)
     - Each word is sampled by its own frame. TMCC_BITS shift by one place
       for each broadcast symbol, so the two words agree only when no
       symbol is decoded between the reads. After lost symbols they shift
       one place a core cycle, with the index in TMCC_STATUS, and reach
       the new symbol within 64 core cycles of its decision.
       TMCC_INFO0 to 2 change together at most once per frame, with the
       event that sets IRQ_STATUS[4], so they agree when read within a
       frame of that interrupt.
   * - SYMBOLS against a symbol sent with the output disabled
     - SYMBOLS counts only the frames sent with CONTROL[4] set.
       IRQ_STATUS[6] is set at the end of every symbol, also when its
       bytes are dropped because the output is disabled.
   * - Write to a read-only register or an unmapped address
     - Ignored. The hardware's value stands.
   * - Write to CONTROL during a frame
     - Modulation, CSI shift and output enable are taken when a frame
       starts, so the frame under way keeps its settings and header, and
       the next frame uses the new ones. Clearing an enable bit holds that
       front end in reset at once, as RESET[0] or RESET[1] does.
   * - Write to CONTROL or RESET during memory BIST
     - The value is parked and applied as the BIST ends. A later write
       during the run replaces the parked value. A read
       returns the value in effect, not the parked one. A write in the
       cycle that the parked value is applied takes precedence over it.
   * - Write to BIST_CONTROL while the BIST runs
     - Ignored. BIST_CONTROL always reads 0.
   * - BIST_STATUS during a run
     - Busy is set, done and pass are clear, and the fail bits of the
       macros already tested are visible. A start clears the fail bits,
       the pass flag and BIST_FAIL_ADDRESS.
   * - SPI access during the pad reset
     - Ignored. MISO stays low.
   * - SPI access during a soft reset or a BIST run
     - Served normally. The registers of section 5.2 that the host writes
       are reset by the pad reset alone. A status value that comes from a
       unit held in reset reads that unit's reset value, which is 0,
       except that clock alive reads 1 while the back end is held in reset.
       OFFSET holds the last correction. An overrun
       flag cleared by the reset of its front end raises no interrupt,
       and a lock that falls sets its lock-changed bit.

7.3 Memory BIST against function
--------------------------------

The BIST and the data path never use a macro at the same time. The cases
where a BIST run meets the function are given below.

.. list-table:: BIST collisions
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - BIST start while the data path runs
     - Both front ends and the back end are held in reset from the start
       until the BIST ends, and are then released as after a soft reset.
       The frame under way is cut, and only the bytes already in the output
       FIFO are sent. ADC samples are dropped, and a branch that was locked sets its
       lock-changed bit in IRQ_STATUS.
   * - Functional access against BIST access on a macro
     - None can occur. The data path is in reset while ``A_BIST_EN`` is 1,
       with at least one idle cycle before and after each change of
       ``A_BIST_EN`` that the controller makes.
   * - Pad reset during the BIST
     - The run is aborted and BIST_STATUS reads 0. The pad reset drops
       ``A_BIST_EN`` at once, without the idle cycles, because no unit uses
       a macro's contents after it.
   * - End of the BIST
     - Done and pass are set together in BIST_STATUS, and busy is
       cleared. IRQ_STATUS[5] is set one core cycle later, parked CONTROL
       and RESET writes take effect one cycle after that, and the data
       path leaves reset as after a soft reset and acquires again. A start
       is accepted from the cycle in which IRQ_STATUS[5] is set.

8 Test modes
============

``test_mode`` selects the scan group clocks at every clock root and bypasses
the reset synchronizers. ``scan_en`` selects shift. ``scan_en`` must change
only while ``scan_clk`` is low, at least 40 ns after its last falling edge
and at least 40 ns before its next rising edge, so the tester stretches the
low phase around each change.

The tester times every pad against ``scan_clk`` at its pad. ``scan_clk`` has
a 40 ns period and is high for the first 20 ns of it. The same timing holds
in shift and in capture, and is given below from the rising edge of
``scan_clk``.

.. list-table:: Tester timing
   :header-rows: 1
   :widths: 44 10 46

   * - Pads
     - Dir
     - Timing from the rising edge of ``scan_clk``
   * - ``adc_a_data[9:0]``, ``adc_b_data[9:0]``, ``spi_mosi``, ``spi_cs_n``
     - in
     - May change from 0 to 16 ns, stable from 16 ns to the next rising edge
   * - ``out_data[7:0]``, ``out_valid``, ``out_clk``, ``spi_miso``, ``irq``
     - out
     - Valid from 20 ns to the next rising edge
