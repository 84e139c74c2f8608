===========================
Dolomite-ACQ specification
===========================

Dolomite-ACQ is the burst acquisition engine of a LEO ground-terminal TT&C
modem. It looks for a direct-sequence spread-spectrum burst in a stream of
complex baseband samples and reports the code phase and Doppler bin of each
window of 1,024 samples that holds one. The block is one flat level,
``dolomite_acq``, in sky130A with the sky130_fd_sc_hd cells and nine
sky130_sram_macros, and runs at 75 MHz.

This document describes the engine, its memories, arithmetic, schedule,
clocks, resets and physical plan. What you see at the ports, the registers and
the result words is given in the Dolomite-ACQ interface, which is part of the
specification. The reference model, ``model/acq_model.py``, is the cycle-exact
and bit-exact reference for both. Where this text and the model differ, the
difference is a fault in one of them and must be resolved, not worked around.

Design
======

Samples arrive on ``smp_*`` at 5 MSps on average (one every 15 ``clk_core``
cycles) and cannot be stalled. Ingress packs them into one of two sample
buffers. When a buffer holds 1,024 samples it is handed to the engine and
ingress goes on filling the other one.

The engine processes the window in passes on one radix-2 butterfly, which
completes one butterfly per cycle:

#. The FFT has ten stages of 512 butterflies. Its first stage reads the
   window through the differential product, which multiplies each sample by
   the conjugate of the sample one chip earlier and so turns the carrier
   offset into a constant phase.
#. The product pass multiplies each of the 1,024 spectrum values by the stored
   conjugate spectrum of the differentially encoded code.
#. The IFFT, ten more stages, gives the circular correlation. The peak
   detector watches the last stage's outputs as they are written and compares
   the largest magnitude with the mean magnitude and the programmable
   threshold.
#. Only when a burst is detected, the despreader wipes the code off the raw
   samples at the found phase and forms 256 partial sums of four samples. The
   sums feed the first stage of a 256-point Doppler FFT directly, and seven
   more stages follow. The peak detector finds the Doppler bin.

The result of a window, two 64-bit words, enters a result queue that
drains over a valid/ready link to the demodulator. Software writes the code
chips, the code spectrum and the twiddle table over AHB-Lite in ``clk_fabric``
(50 MHz, asynchronous to ``clk_core``).

The sizing parameter of the top is ``BUTTERFLY_WIDTH`` (W below), the number of
bits of I and of Q in the work banks and the butterfly. It defaults to 16 and
may be set from 13 to 16. It moves the cell count and never the cycle count.
The plan sized the block at about 36,000 cells and left the width to be
chosen at the first synthesis to come nearest. That synthesis gave 16,907 to
17,924 cells for the widths 13 to 16 (runs, First synthesis), so W = 16 is
kept and the block is about 18,000 cells. The outline follows from that cell
area and from the macros' keep-outs (section Outline).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``acq_ingress``
     - Registers the samples at the port, writes them into the filling sample
       buffer, hands full buffers to the engine and flags an overrun
   * - ``acq_diff_product``
     - Product of each sample with the conjugate of the previous sample
   * - ``acq_butterfly``
     - Radix-2 butterfly with the complex twiddle multiply and the
       block-floating-point shift, one per cycle, also used for the product
       pass
   * - ``acq_address_gen``
     - Read and write positions of each pass and stage, bank and pair selection
   * - ``acq_hazard``
     - Holds the write positions in flight and stalls a read that matches one
   * - ``acq_twiddle``
     - Folds the twiddle exponent onto the quarter-wave table and restores
       sign and swap
   * - ``acq_peak``
     - Largest magnitude, sum of magnitudes and the threshold test
   * - ``acq_despread``
     - Code wipe-off at the found phase and the 256 partial sums
   * - ``acq_code_chips``
     - The 1,024 code chips in flops, written over AHB, read by the despreader
   * - ``acq_sequencer``
     - Runs the passes, counts windows, drives the clock-gate enables and
       pushes the result
   * - ``acq_ahb_slave``
     - AHB-Lite slave in ``clk_fabric``, wait states and ERROR responses,
       the ``irq`` output
   * - ``acq_bridge``
     - Request and acknowledge toggles between ``clk_fabric`` and ``clk_core``
   * - ``acq_registers``
     - Control, status and interrupt registers in ``clk_core``, and the
       arbitration of port 0 of the code spectrum and twiddle table
   * - ``acq_result``
     - Result queue of 8 words and the output register of the link
   * - ``dolomite_acq``
     - Top, instances only

Every macro and special cell sits behind a wrapper: ``acq_sram_512x32``
(sky130_sram_2kbyte_1rw1r_32x512_8), ``acq_sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8), ``acq_clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``acq_sync`` (two-flop synchronizer) and
``acq_reset_sync`` (asynchronous assertion, release after two edges).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Instance
     - Words
     - Use
   * - ``u_sample_buffer0``, ``u_sample_buffer1``
     - 512 x 32
     - Ping-pong window buffers. Port 0 takes the ingress writes and the
       engine's first read, port 1 the despreader's second read
   * - ``u_work_bank0`` to ``u_work_bank3``
     - 512 x 32
     - Two pairs of 512 complex words. Port 0 writes, port 1 reads
   * - ``u_code_spectrum0``, ``u_code_spectrum1``
     - 512 x 32
     - Conjugate code spectrum, 1,024 complex words. Port 0 only, shared by
       AHB and the engine
   * - ``u_twiddle``
     - 256 x 32
     - Quarter-wave cosine and sine table. Port 0 only, shared by AHB and the
       engine

The 512-word instances are sky130_sram_2kbyte_1rw1r_32x512_8 and the twiddle
table is sky130_sram_1kbyte_1rw1r_32x256_8. Port 1 of the code-spectrum and
twiddle macros is tied inactive. The macros give read data after the falling
edge of the clock, and each read is captured in a flop at the next rising
edge with no logic in between. A read of a word in the same cycle as its
write returns the old data. The memories are not cleared by either reset.

Sample buffer
-------------

Word j (0 to 511) of a sample buffer holds sample j and sample j + 512 of the
window:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [7:0]
     - I of sample j
   * - [15:8]
     - Q of sample j
   * - [23:16]
     - I of sample j + 512
   * - [31:24]
     - Q of sample j + 512

Ingress writes each sample alone at address j mod 512, with byte mask 0011
for samples below 512 and 1100 for the others. Word j therefore delivers both
inputs of FFT stage 1 butterfly j, and word j - 1 holds the earlier sample of
each.

Work banks
----------

A work-bank word holds one complex value: I in [15:0] and Q in [31:16], each
a W-bit two's-complement value sign-extended to 16 bits.

A 1,024-point position a (ten bits) is stored in the bank of parity
XOR(a[9:0]) at index a[8:0]. Pair P consists of bank 2P (parity 0) and bank
2P + 1 (parity 1), so pair 0 is ``u_work_bank0`` and ``u_work_bank1`` and
pair 1 is ``u_work_bank2`` and ``u_work_bank3``. A 256-point Doppler position
a (eight bits) uses the parity of its eight bits and index {0, a[7:0]}.

The two positions of a butterfly differ in one bit only (the span), so
they always fall in different banks of a pair, for reads and for writes, in
every stage. Bit reversal keeps the parity, so each product reads and writes
the bank of the same parity in its two pairs.

Each stage reads one pair and writes the other:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pass and stage
     - Reads
     - Writes
   * - FFT stage 1
     - Sample buffer, through the differential product
     - Pair 0
   * - FFT stage s = 2 to 10
     - Pair s mod 2
     - Pair (s + 1) mod 2
   * - Product
     - Pair 1 and the code spectrum
     - Pair 0
   * - IFFT stage s = 1 to 10
     - Pair (s + 1) mod 2
     - Pair s mod 2
   * - Doppler stage 1
     - Despreader (both ports of the sample buffer)
     - Pair 1
   * - Doppler stage s = 2 to 8
     - Pair (s + 1) mod 2
     - Pair s mod 2

FFT stage 10 thus leaves the spectrum in pair 1, and IFFT stage 10 and
Doppler stage 8 leave their results in pair 0.

Code chips, code spectrum and twiddle table
-------------------------------------------

The code chips are 1,024 bits in flops. Bit b of chip word i is chip
32i + b. A chip bit of 0 stands for +1 and 1 for -1.

The code spectrum holds 1,024 complex Q1.15 words, real part in [15:0] and
imaginary part in [31:16]. Word p (0 to 1,023) is stored in
``u_code_spectrum0`` at address p when p < 512 and in ``u_code_spectrum1`` at
p - 512 otherwise. Software stores at word p the value conj(Cd[bitrev10(p)]),
scaled to Q1.15, where Cd is the 1,024-point DFT of the differentially encoded
code cd[n] = c[n] c[n - 1 mod 1,024]. Any scaling is legal. The engine never
overflows for components of magnitude up to 1, and the model's case generator
chooses the scale.

Twiddle word k (0 to 255) holds C[k] in [15:0] and S[k] in [31:16], both
signed 16-bit. The nominal table is C[k] = round(32767 cos(2 pi k / 1024)) and
S[k] = round(32767 sin(2 pi k / 1024)).

Arithmetic
==========

The model and the RTL agree to the bit. In this section asr(v, n) is an
arithmetic shift right and round(v, n) = asr(v + 2^(n-1), n) for n >= 1, with
round(v, 0) = v. Intermediate values are unbounded integers unless a width is
given, and a value written to a work bank is a W-bit two's-complement
value.

Differential product
--------------------

For sample n (0 to 1,023) and its predecessor, with x[-1] = x[1023]:

* full_re = xI[n] xI[n-1] + xQ[n] xQ[n-1]
* full_im = xQ[n] xI[n-1] - xI[n] xQ[n-1]
* d[n] = (asr(full_re, 19 - W), asr(full_im, 19 - W))

Both components of d lie within 2^(W-4) in magnitude, because the full
products stay within 2^15.

Twiddle fetch
-------------

Exponent e (0 to 1,023) stands for exp(-j 2 pi e / 1024). With q = e[9:8],
k = e[7:0], C = C[k] and S = S[k], the twiddle (wr, wi) is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - q = 0
     - q = 1
     - q = 2
     - q = 3
   * - (C, -S)
     - (-S, -C)
     - (-C, S)
     - (S, C)

Negation is 16-bit two's complement and wraps at -32768. The IFFT negates wi
after the fold, again with a 16-bit wrap.

Butterfly and stage order
-------------------------

A radix-2 decimation-in-frequency butterfly takes a and b (W-bit components),
the twiddle w and the stage shift s (0, 1 or 2):

* out_a = (round(aI + bI, s), round(aQ + bQ, s))
* dI = aI - bI and dQ = aQ - bQ
* out_b = (round(dI wr - dQ wi, 15 + s), round(dI wi + dQ wr, 15 + s))

In FFT and IFFT stage s (1 to 10) the span is 512 >> (s - 1). Butterfly j (0
to 511, issue order) has g = j / span and o = j mod span, reads positions
a = 2 g span + o and b = a + span, writes its results to the same positions
and uses exponent e = o << (s - 1). The input is in natural order and the
output in bit-reversed order. The IFFT is the FFT with wi negated.

The Doppler FFT has 256 points. In stage s (1 to 8) the span is
128 >> (s - 1), butterfly j runs from 0 to 127 with g, o, a and b formed as
above, and the exponent is (o << (s - 1)) x 4 on the 1,024-entry scale.

Product pass
------------

The product pass runs on the butterfly's multiplier. For position p of the
FFT output (X, W-bit) and code-spectrum word p (Sr, Si), with shift s:

* Y = (round(XI Sr - XQ Si, 15 + s), round(XI Si + XQ Sr, 15 + s))

Y is written to position bitrev10(p), so the IFFT reads its input in natural
order.

Block floating point
--------------------

Every stage, and the product pass, has a shift s. The growth monitor of a
stage sees both components of each value that the stage writes and gives:

* m = 2 if any component lies outside [-2^(W-2), 2^(W-2) - 1]
* otherwise m = 1 if any lies outside [-2^(W-3), 2^(W-3) - 1]
* otherwise m = 0

The shift of each stage is the monitor value of the stage before it. FFT
stage 1 and Doppler stage 1 have shift 0. One chain runs through FFT stages 1
to 10, the product and IFFT stages 1 to 10, and the Doppler stages 1 to 8 form
a chain of their own. The correlation exponent E is the sum of the shifts of
the first chain's 21 steps and the Doppler exponent ED that of the eight
Doppler stages. Because the first stage of each chain has shift 0, E lies in
0 to 40 and ED in 0 to 14. Both are 6-bit fields of the result.

The shift is applied where the values are written. A stage's last write comes
6 cycles after the next stage's first issue, and that stage's first write one
cycle later, so the monitor is complete exactly when its shift is first
needed. No stage waits for the previous one to drain.

No value overflows. Take a stage with shift s. Its inputs were written by the
stage before, whose monitor gave s, so each input component has a magnitude
of at most B = 2^(W-3+s). Then:

* abs(aI + bI) <= 2^(W-2+s), so out_a stays within 2^(W-2) after the shift.
* Each component of d is within 2^(W-2+s), so the complex magnitude of d is at
  most 2^(W-1.5+s). The nominal twiddle has a magnitude below 2^15, so each
  component of out_b stays within 2^(W-1.5) + 1/2 < 2^(W-1).
* In the product pass each component of Y is at most
  2B 2^15 / 2^(15+s) = 2^(W-2), since abs(Sr) and abs(Si) are at most 2^15.

The first inputs are within range as well. The differential product gives
components within 2^(W-4), and the despreader gives partial sums within
512 = 2^9, which is below 2^(W-3) for any legal W. A twiddle table whose
entries exceed a magnitude of 2^15 (C^2 + S^2 > 2^30) is outside this bound.

Peak detector
-------------

The magnitude of a value v is abs(vI) + abs(vQ), an unsigned W + 1 bit number. The
correlation search runs over the 1,024 values written by IFFT stage 10, in
write order, out_a before out_b of each butterfly. A value replaces the
current maximum only when it is strictly greater, so a tie keeps the earliest.
Sum is the sum of all 1,024 magnitudes.

* The code phase is bitrev10 of the position of the maximum, and the
  correlation peak is its magnitude.
* The noise mean is Sum >> 10.
* The window is detected when peak x 2^14 > THRESHOLD x Sum. THRESHOLD is the
  8-bit register, unsigned with four fraction bits, so the test is
  peak / mean > THRESHOLD / 16 without a divider. The reset value 0x40 asks
  for a peak four times the mean.

The Doppler search works the same way over the 256 values written by Doppler
stage 8. The Doppler bin is bitrev8 of the position of the maximum, the
Doppler peak is its magnitude and the Doppler mean is SumD >> 8.

Despread and Doppler
--------------------

The despreader runs only for a detected window. With tau the code phase,
z[n] = x[n] chip((n - tau) mod 1024), where the chip is +1 or -1, and the
partial sum u[m] (m = 0 to 255) is z[4m] + z[4m+1] + z[4m+2] + z[4m+3]. Each
component of u lies in [-512, 512] and is sign-extended to W bits. Doppler
stage 1 butterfly m (0 to 127) takes a = u[m] and b = u[m + 128] and writes
positions m and m + 128. Sample words 4m to 4m + 3 hold the samples of
u[m] and of u[m + 128], so two reads on each port give one butterfly's inputs.

Schedule
========

The engine is cycle-exact with the model. Engine cycle 0 is the sequencer's
start cycle. A butterfly is issued in the cycle in which its work-bank reads
and its twiddle read are issued, and its results are written on port 0 of
the destination banks 7 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Engine cycle
   * - Read of sample word 511 (for x[-1])
     - 0
   * - Read of sample word k (k = 0 to 511)
     - 1 + k
   * - FFT stage 1, butterfly k issued
     - 3 + k
   * - FFT stage s = 2 to 10, butterfly j issued
     - 3 + 512 (s - 1) + j
   * - Product, position p read from pair 1 and code-spectrum word p
     - 5,123 + p
   * - IFFT stage s = 1 to 10, butterfly j issued
     - 6,147 + 512 (s - 1) + j
   * - Last IFFT issue, last IFFT write
     - 11,266 and 11,273
   * - Correlation decision
     - 11,280
   * - Not detected: result pushed (N), end of window
     - 11,281
   * - Detected: sample words 4m and 4m + 1 read on ports 0 and 1
     - 11,281 + 2m
   * - Detected: sample words 4m + 2 and 4m + 3 read
     - 11,282 + 2m
   * - Doppler stage 1, butterfly m issued (m = 0 to 127)
     - 11,285 + 2m
   * - Doppler stage s = 2 to 8, butterfly j issued
     - 11,540 + 128 (s - 2) + j
   * - Last Doppler issue, last Doppler write
     - 12,435 and 12,442
   * - Doppler decision
     - 12,449
   * - Detected: result pushed (N), end of window
     - 12,450

``engine_busy`` is high from cycle 0 to cycle N inclusive. The engine's data
path, the despreader and the peak detector are clock-gated outside that span.

Window budget
-------------

The passes need 12,416 issue cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pass
     - Issue cycles
   * - FFT, 10 stages of 512 butterflies
     - 5,120
   * - Product, 1,024 positions
     - 1,024
   * - IFFT, 10 stages of 512 butterflies
     - 5,120
   * - Despread and Doppler stage 1, 128 butterflies at one per two cycles
     - 256
   * - Doppler stages 2 to 8, 128 butterflies each
     - 896
   * - Total
     - 12,416

Issue never pauses at a stage or pass turn. The 34 further cycles of a
detected window are the start (3 cycles before the first butterfly), the
write latency and the peak decision after the IFFT (7 + 7), the despreader's
pipeline (3) and the same latency and decision after Doppler stage 8
(7 + 7), so N = 12,416 + 34 = 12,450. A window without detection ends after
the IFFT at N = 3 + 11,264 + 7 + 7 = 11,281.

The specification's limit is 12,800 cycles per window, which leaves 350
cycles. A window arrives in 1,024 x 15 = 15,360 cycles at the sustained rate
and the engine is busy for N + 1 cycles, so it is idle for at least 2,909
cycles between windows. The late
change adds at most 130 stall cycles to a window (section The late change),
giving at most 12,580 cycles and a margin of 220.

The testbench measures N at the ports (see the interface, section Port
timing) and compares each window with the model.

Hazard rule
-----------

A read of a work-bank position whose write, issued by the previous stage, has
not yet happened (its write cycle is the read's cycle or later) must not
issue. The hazard unit compares the registered read positions with every
write in flight. On a match it deasserts the read select of all four work
banks in that same cycle, holds the read counter and sends a bubble down the
pipeline. The write side never stalls, so the write in flight completes and
the read issues in a later cycle. Each stall delays that read and all
later events of the window, including N, by one cycle.

In the natural butterfly order of this schedule the stall never fires. The
table gives the smallest distance, read cycle minus write cycle, between a
read and the write it depends on, at each stage and pass turn, as the
reference model computes it (``acq_model.py schedule``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Turn
     - Smallest distance in cycles
   * - FFT stage s to s + 1, s = 1 to 9
     - 249, 377, 441, 473, 489, 497, 501, 503, 504
   * - FFT stage 10 to product
     - 505
   * - Product to IFFT stage 1
     - 55
   * - IFFT stage s to s + 1, s = 1 to 9
     - 249, 377, 441, 473, 489, 497, 501, 503, 504
   * - Doppler stage s to s + 1, s = 1 to 7
     - 57, 89, 105, 113, 117, 119, 120

The closest pair is IFFT stage 1 butterfly 31, which reads position 543 in
cycle 6,178, written by product position 993 in cycle 6,123. A stall would
first fire at a write latency of 62 cycles instead of 7. The model also
checks that no write reaches a position before the last read of its previous
value, and that each bank sees at most one read and one write per cycle.

The stall logic is built all the same and proved on its own with
``make formal-hazard``. The proof shows that a read that matches any write in
flight deasserts the four read selects in its own cycle and issues once that
write is done. Its negative run, ``make formal-hazard-mutant``, breaks the
compare and must fail. A spurious stall changes N, which the testbench checks
against the model in every window. The second revision adds a code-spectrum
write in the product pass as a second cause of the same stall (section The
late change).

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Clock
     - func
     - shift, capture
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 13.333 ns (75 MHz grade) or 11.111 ns (90 MHz grade)
     - 40 ns
     - 0.4 ns
     - 0.05 ns
   * - ``clk_fabric``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous and keep these names in all modes. The
clock gates are ``acq_clock_gate`` cells with ``scan_en`` as their test enable.

From release 1.2 the block has two speed grades, which differ in
``clk_core``'s functional period alone: 75 MHz, as specified, and 90 MHz
(11.111 ns). Every other limit holds at both: the uncertainties, the port
budgets in nanoseconds, ``clk_fabric`` at 50 MHz, scan at 25 MHz, at most
12,800 cycles a window. The constraints take the period as ``CORE_PERIOD``
(13.333 ns unless given) and hold the clock-domain crossings and the resets
to one period of the grade in every mode (13.3 or 11.1 ns). The layout is
built at 90 MHz and signed off at both grades.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - Operation
   * - shift
     - 1
     - 1
     - Scan shift at 25 MHz
   * - capture
     - 0
     - 1
     - Scan capture at 25 MHz

Every flop is a scan flop. The 8 chains run from ``scan_in[7:0]`` to
``scan_out[7:0]`` and none mixes the two clock domains. ``scan_out`` is tied
low in the RTL and driven by the chains once they are stitched in the layout.
With ``test_mode`` high the reset synchronizers are bypassed, so the reset
ports drive the flops directly.

Resets
------

``core_rst_n`` resets the ``clk_core`` domain and ``fabric_rst_n`` the
``clk_fabric`` domain. Each is active low, asserted asynchronously in its own
domain and released through its own ``acq_reset_sync`` two edges after the
port rises. Either can be asserted alone while the other domain runs.

The bridge has one half in each domain, and each half learns of the other
domain's reset only through an ``acq_sync`` in its own clock. The core half
samples the fabric reset and holds itself clear while it sees that reset. It
keeps an up flag, which is low while either reset holds the core half, and the
fabric half samples that flag and holds itself clear while it is low. Both
assertion and release of the other domain's reset are therefore synchronous,
and a reset of one domain never clears a flop of the other domain
asynchronously. Both halves are held clear while either reset is asserted, so
the request and acknowledge toggles restart equal. Each half passes the other
half's toggle through one more flop than the up state, so that when a reset
clears both, the clear always arrives first and no request or acknowledge is
faked. The held address and data registers of the bridge have no reset.

With ``core_rst_n`` alone asserted:

* The core domain returns to its reset state at once. Ingress ignores
  ``smp_valid``, the engine stops, the result queue empties, ``res_valid``
  falls and the registers and code chips take their reset values. The SRAMs
  keep their contents, except that a code-spectrum or twiddle-table write
  that the reset meets leaves that whole table undefined (section Resets
  during a write).
* The fabric half of the bridge is cleared within three ``clk_fabric`` edges.
  The AHB slave goes on running, ends an access waiting in the bridge with
  ERROR, and answers ERROR to all accesses until both halves are out of reset.
* ``irq`` falls within four ``clk_fabric`` cycles, because the interrupt
  status is cleared.

With ``fabric_rst_n`` alone asserted:

* The slave holds ``ahb_hreadyout`` and ``ahb_hresp`` at 0 and ``irq`` low.
* The core half of the bridge is cleared within three ``clk_core`` edges. A
  request that has not yet been performed is dropped.
* Ingress, the engine, the result link and the registers go on running.
  Windows and results continue, and interrupt status keeps collecting.
* After release the slave gives one two-cycle ERROR response, which ends any
  data phase left pending by the reset. The bus ignores it when the slave is
  not selected, and the interface, section Resets at the ports, gives the
  edges at which an IDLE or BUSY transfer must not select the slave. The
  slave then idles and answers ERROR until both halves of the bridge are out
  of reset.

Minimum reset length
--------------------

Each reset must be held low for at least 160 ns, which is 8 ``clk_fabric``
periods or 12 ``clk_core`` periods. The length covers what a reset of one
domain must complete in the other while it is held. The slow direction is a
core reset seen from ``clk_fabric`` (T = 20 ns):

.. list-table::
   :header-rows: 1
   :widths: 66 34

   * - Step after the assertion
     - Worst time
   * - The fabric half's two-flop synchronizer asserts its clear (one period
       of phase, two flops)
     - 3 T = 60 ns
   * - A toggle launched just before the assertion has then passed the same
       depth of synchronizer, and one more edge of the clear leaves both
       toggles at their reset value
     - + 1 T = 80 ns
   * - The running slave ends an access waiting in the bridge with its
       two-cycle ERROR response
     - + 2 T = 120 ns
   * - Margin to the specification's minimum
     - + 2 T = 160 ns

In the other direction the core half sees a fabric reset within
3 x 13.333 = 40 ns and has cleared its toggles within 53 ns. The two-flop
reset synchronizer of each domain needs no length at assertion, because it
asserts asynchronously, and releases two edges after the port. The slave's
ERROR response after a fabric reset (2 x 20 = 40 ns) comes after the release,
so the length need not cover it.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Crossing
     - Method
   * - Bridge request toggle, fabric to core
     - ``acq_sync`` in ``clk_core``
   * - Bridge acknowledge toggle, core to fabric
     - ``acq_sync`` in ``clk_fabric``
   * - Request address, write flag and write data
     - Held stable from before the request toggle until the acknowledge
       returns, and sampled only once the synchronized toggle shows a change
   * - Read data and error flag of the response
     - Held stable likewise, qualified by the acknowledge toggle
   * - Interrupt level, core to fabric
     - ``acq_sync`` in ``clk_fabric`` inside ``acq_ahb_slave``, then the
       ``irq`` output register
   * - Fabric reset into the core half, and the core half's up flag into
       the fabric half
     - ``acq_sync`` in the receiving clock, used as a synchronous clear

Each crossing path is constrained to at most one ``clk_core`` period of the
speed grade, rounded down: 13.3 ns at 75 MHz and 11.1 ns at 90 MHz. A toggle
needs at least one full period of the receiving clock to pass its two flops,
and the shorter period is ``clk_core``'s, so a held bus whose every bit
arrives within the bound is settled before the toggle that qualifies it is
used.

Floorplan and clocking
======================

Outline
-------

The outline is 3:1 and lies east to west between the down-converter (south)
and the demodulator (north). Two rows of macros stand at the north and south
core edges, and the logic lies in the band between them and in the open end
that the shorter south row leaves at its west end, under the twiddle macro.

The twiddle macro is turned a quarter (R90), so it takes 397.5 um of the
north row instead of 479.8 um. The north row is then 4 x 683.1 + 397.5 =
3,129.9 um of macros and 128 um of channels, which sets the core length at
3,259.1 um on the site grid. The die is 3,279.3 x 1,090.7 um (3.577 mm2,
against the specification's 3,850,000 um2), with core margins of 10 um. The
height holds two rows of 416.5 um, outer channels of 15 um, halos of 10 um
and a band of 182.2 um at the work-bank cluster. The turned twiddle macro is
479.8 um tall, so it stands on the north core edge with no outer channel and
still reaches 48 um further into the band than the other north macros. The
sample buffers stand on outer channels of 35 um, which keep rows for the
buffers of their read data.

Each channel is sized from the pins on the macro edges beside it and the
wires that pass through it to an outer channel. A 512-word macro has 72 pins
on its south edge (port 0 data and mask, two bits of each address), 10 on
its west edge (port 0 address, selects and clock), 35 on its north edge
(port 1 data, two address bits and clock) and 6 on its east edge (port 1
address and select). Wires leave a channel north to south on met2 and met4,
about 3 tracks per um once the grid's met4 straps are taken out, and a
channel needs 10 um besides for access to the pins. The channels were then
cut at global route from the wire census of their mouths until one
overflowed (runs, Area recovery).

.. list-table::
   :header-rows: 1
   :widths: 26 38 12 10 14

   * - Channel
     - Wires through it
     - From pins
     - Set
     - Nets at the mouth
   * - West end, north
     - none at the mouth (the twiddle macro's port 1 ties, its clock among
       them, run in the core margin, see below)
     - 10
     - 10
     - 0
   * - ``u_twiddle`` | ``u_work_bank0``
     - twiddle port 0, turned to face east (74), bank port 0 controls (10),
       bank write port to the outer channel (40)
     - 51
     - 36
     - 93 of 117 tracks
   * - ``u_work_bank0`` | ``u_work_bank1``
     - port 1 controls of both banks (12), result pins (66)
     - 36
     - 26
     - 85 of 85 tracks
   * - ``u_work_bank1`` | ``u_code_spectrum0``
     - bank port 0 controls (10), write port (40), code spectrum port 1
       ties (6)
     - 29
     - 26
     - 54 of 85 tracks
   * - ``u_code_spectrum0`` | ``u_code_spectrum1``
     - port 0 controls of both code-spectrum macros (20)
     - 17
     - 20
     - 21 of 64 tracks
   * - East end, north
     - port 1 ties (6)
     - 10
     - 10
     - 7
   * - ``u_work_bank2`` | ``u_work_bank3``
     - port 1 controls of both banks (12)
     - 14
     - 26
     - 24 of 85 tracks
   * - ``u_work_bank3`` | ``u_sample_buffer0``
     - bank port 0 controls (10) and write port (40), buffer port 0
       controls (10)
     - 30
     - 40
     - 72 of 129 tracks
   * - ``u_sample_buffer0`` | ``u_sample_buffer1``
     - port 1 controls (6) and read data (35) of the first buffer, port 0
       controls of the second (10)
     - 27
     - 22
     - 65 of 70 tracks
   * - East end, south
     - buffer port 1 controls (6) and their nets on to the band
     - 10
     - 10
     - 19

Four channels are set below what their pins give, because global routing
showed the mouths routing there with no track over the physical capacity.
The centre channel has no track to spare for a later change. The south
channel of the cluster is held at the width of the north one, so that the
banks stand in columns.

The outer channels carry the work banks' write ports and the sample buffers'
port 1, which face the core edges, east to west on met1 and met3, and the
port 1 ties of the code-spectrum macros. Because the twiddle macro stands on
the core edge, its port 1 ties (``clk1``, ``csb1``, ``addr1[3:0]``) run east
to west in the 10.9 um between the core and the die edge, over 80 to
420 um. This is the one macro edge with pins and no channel. From release
1.2 the wrappers of the three macros whose port 1 is never selected tie
``clk1`` low as well (``PORT1_USED``), so no branch of the clock tree runs
there. The channel beside the turned twiddle macro and the outer
channels below the sample buffers keep rows, placed to 2%, for the buffers
that repair puts at the SRAM outputs. An SRAM output drives at most about
28 fF.

Utilization is the standard-cell area (taps, buffers and the clock tree
included, fill and decap excluded) over the core area less the macros, their
halos and the routing channels kept free of cells. Spare cells and their tie
cells are not counted. The specification holds it at 45% on the placed
design. This outline gives 38.9% on release 1.3's placed design (300,135 um2
of cells and taps over 771,717 um2; 42.6% routed; 40.0% and 43.7% with the
spares; 38.0% in release 1.1, runs, Area recovery), and the miss stands in
the pending list. The row of five macros takes 3,129.9 um of the core length and
the 3:1 outline sets the height from the length, so 45% needs a die about
3,223 um long, whose six channels would share 73 um, less than two halos for
each inner channel. ``make check-floorplan`` holds the placed design to the
macro rows, orientations, channel widths, outer channels, utilization (44 to
46%, or a pending miss), pin sides and routing layers.

Macro placement
---------------

West to east, the north row holds ``u_twiddle`` (turned R90),
``u_work_bank0``, ``u_work_bank1``, ``u_code_spectrum0`` and
``u_code_spectrum1``, and the south row holds ``u_work_bank2``,
``u_work_bank3``, ``u_sample_buffer0`` and ``u_sample_buffer1``. The south
row is laid from the east, so that its work banks come within 16 um of the
columns of the north banks. The arrangement follows the wire census of the
first release, in which about 126 nets at every cut of the cluster ran
between a macro on one side of it and its reader or writer on the other.

* The four work banks form a 2x2 cluster beside the twiddle macro's read
  port, with their read ports (port 1) facing the band and their port 1
  controls facing the centre channel. The cluster's centre lies 490 um west
  of the core's centre. The hazard unit and the read address registers sit
  in the band at the cluster, 65 to 260 um from the port 1 selects.
* The write ports of the work banks face the outer edges and are reached
  through the channels beside the banks.
* The code-spectrum macros and both sample buffers lie east of the cluster,
  so the sample buffers' reads into the differential product and the
  despreader, the ingress writes and the product's code-spectrum reads do
  not cross it. The code-spectrum macros face their port 0 controls into
  the channel between them. The AHB side's writes and reads of the code
  spectrum now run from the west end across the cluster.
* The turned twiddle macro at the west end faces its port 0 east into the
  channel beside ``u_work_bank0``.
* The code chips, the despreader, the registers, the bridge and the AHB
  slave lie in the open end of the south row beside the AHB pins. Ingress
  lies beside the sample buffers. From release 1.2 the flops behind the
  sample pins, which stay below the open end, are moved beside the pins after
  placement, with the buffers and inverters before them, so that the long
  wire is the one that has the whole period.
* The butterfly's registers lie at x = 1,519 to 2,569 um (10 to 90%, release
  1.2), east of the centre channel, between the cluster and the macros that
  feed its multipliers, and the result link below the result pins over the
  centre channel, its registers at x = 606 to 1,043 um.
* A macro edge with a used or tied pin has a channel, except the north edge
  of the twiddle macro.
* Rooms with free rows for the late change are placed after a first global
  placement beside the bridge's registers, the hazard unit and the gate that
  drives the first code-spectrum macro's port 0 select, and the cells are
  then placed again around them.

Signals use met1 to met4. The macros block met1 to met4, so no signal crosses
a macro.

Power grid
----------

The grid is met1 rails along the standard-cell rows, met4 vertical straps
over the standard cells and met5 horizontal straps across the whole die,
macros included. The met5 straps come in ground and power pairs 3.4 um apart,
placed so that one pair lies on the east-west bars of the turned twiddle
macro's ring. The met5 straps join the SRAM rings and form the block's
power pins ``VPWR`` and ``VGND``. The SRAM supplies ``vccd1`` and ``vssd1``
are joined to ``VPWR`` and ``VGND``. The static drop must stay within 3% of
the supply on each rail, with each SRAM taken at 5 mW. Each strap is 1.6 um
of met5 at 0.0285 ohm/sq, 58.4 ohm from end to end, and the top can reach it
only at the die's west and east edges, so the drop is measured with each
strap fed at both ends (``signoff/common/supply_sources.toml``, written from
the layout by ``scripts/supply_sources.py``). The SRAM power of 5 mW is an
assumed figure.

Clock tree
----------

The ``clk_core`` tree reaches 4,282 flops (98 of them spares), 15 SRAM clock
pins and three clock gates (``u_datapath_gate``, ``u_despread_gate``, ``u_peak_gate``). The
clock of each SRAM read port that is never selected (``u_twiddle``,
``u_code_spectrum0`` and ``u_code_spectrum1``) is tied low in its wrapper.
The SRAM clock pins are balanced against the flops that drive their
addresses and capture their read data, because the read data leaves the
macro after the falling edge and must reach the capture flop within the
same period. Port registers stay within sign-off's port skew bound of the
mean clock arrival. ``clk_fabric`` is a small tree at the west end.

The tree is built from ``clkbuf_8`` and ``clkbuf_16`` with a root
``clkbuf_16`` at the port on the west edge, leaves of at most 20 registers
within 60 um, and a skew aim of 0.15 ns. The builder puts the three gates at
the leaves of the top tree, 1.2 to 1.8 ns from the port at ss in the trials,
builds a tree of five or six levels behind each, and pads the ungated
registers to the same latency with chains of clock buffers. On
release 1.3's layout the registers' latency at ss is 4.511 to 4.683 ns
(0.172 ns spread, SRAM clock pins left out), at tt 2.470 to 2.589 ns and at
ff 1.632 to 1.726 ns. ``make check-clocks`` holds the spread at every corner
to 0.3 ns and each SRAM clock pin to 0.4 ns of the mean of its registers.
Three designed trees were tried and not kept (runs, Speed grade): a tighter
skew aim with rounds of evening out changed nothing, copies of the gates
came to one, and a root at the port with a tree behind each gate left the
branches 0.9 ns apart.

Spare cells
-----------

The base layers hold spare cells, so that a fix found after the base masks
are made, in function or in timing, can be wired in metal alone. The spares
are grouped into spare modules, all of one mix. Each module has its own tie
cell (``conb_1``), and every spare input is tied to it through met1 or met2,
so that a cut frees the input for a new connection. Spare outputs are left
open. The gates are kept from repair by dont-touch, and so are their tie
nets. A module's flops take the clock net of the nearest register of the
module's clock, the ungated ``clk_core`` or the output of one of its clock
gates, so that a spare flop runs on the clock of the logic around it and the
tree builder puts it on a leaf beside that logic. On the ungated net alone,
the spare flops gave that branch of the tree sinks all along the band, and
``clk_core``'s insertion delay at ss rose by 0.9 ns (runs, Spare cells). The
flops are left free for the tree builder and kept from repair once the tree
is built. A spare flop serves a change in its own clock domain. A change
that needs another domain's clock there moves its clock pin to a leaf of
that domain, which changes the clock tree's sinks. The spare flops' resets
are held inactive (``RESET_B`` tied high), D is tied low, and each is
stitched into its clock's scan chains, so that a spare put to use stays in
its chain and the scan flush covers every spare. No chain ends on a spare
flop without reset, because its output is unknown until the first clock
edge.

The mix follows the control logic that a later change is most likely to
touch. ``scripts/spare_mix.py`` follows the registers of the AHB side, the
register file, the sequencer, the hazard unit, the address generator, the
peak detector and the result queue back through their fan-in in the
synthesized netlist. On the frozen RTL it finds 1,771 registers and 5,153
gates. Inverters (10.2%), 2-input NOR (8.5%) and NAND (7.6%) gates are the
commonest simple gates, then XOR and XNOR (5.3%), OAI21 (5.2%) and AOI21
(3.1%). AND and OR gates are rare (1.2% and 0.7%), and the 2:1 selects are
built from AND-OR gates (``a22o``, ``o22ai``, ``a22oi``: 17.6%), for which a
spare ``mux2`` stands in. Of the registers, 398 have an asynchronous reset
or set and 1,373 have neither, most of them data words of the result queue.
A change adds state bits with a reset far more often than data words, so
each module holds one flop of each kind. Each module also carries a
``buf_2`` and a ``buf_8``, the second strong enough for a metal-only timing
fix on a long net.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Cell
     - Per module
     - Use
   * - sky130_fd_sc_hd__inv_2
     - 2
     - inversion, or a buffer as an inverter pair
   * - sky130_fd_sc_hd__buf_2
     - 1
     - buffer
   * - sky130_fd_sc_hd__buf_8
     - 1
     - strong buffer for a long net
   * - sky130_fd_sc_hd__nand2_2
     - 2
     - 2-input NAND, or any 2-input function with the inverters
   * - sky130_fd_sc_hd__nor2_2
     - 2
     - 2-input NOR
   * - sky130_fd_sc_hd__and2_2
     - 1
     - 2-input AND
   * - sky130_fd_sc_hd__or2_2
     - 1
     - 2-input OR
   * - sky130_fd_sc_hd__xor2_1
     - 1
     - compare, parity, or XNOR with an inverter
   * - sky130_fd_sc_hd__a21oi_2
     - 1
     - AND-OR-invert
   * - sky130_fd_sc_hd__o21ai_2
     - 1
     - OR-AND-invert
   * - sky130_fd_sc_hd__mux2_2
     - 1
     - 2:1 select
   * - sky130_fd_sc_hd__sdfrtp_1
     - 1
     - scan flop with asynchronous reset
   * - sky130_fd_sc_hd__sdfxtp_1
     - 1
     - scan flop without reset
   * - sky130_fd_sc_hd__conb_1
     - 1
     - tie cell of the module, not a spare

A module holds 14 gates and 2 flops in about 173 um2 and 64 um of row. Its
flops take the module's clock, which is ``clk_fabric`` for the modules placed
among the AHB side's ``clk_fabric`` registers and ``clk_core`` for the rest.
Release 1.3 has 52 modules: 832 spare cells, 2.8% of the 29,942 standard
cells of the design's own (fill, decap, tap and tie cells not counted), with
98 ``clk_core`` and 6 ``clk_fabric`` spare flops. Of the ``clk_core`` spare
flops, 46 run on the ungated clock, 42 behind ``u_datapath_gate``, 8 behind
``u_peak_gate`` and 2 behind ``u_despread_gate``. The late change, done in
metal, would take its 106 gates from about eight modules, and seven or eight
modules lie within 300 um of each of the units that it touched (the bridge,
the register file, the sequencer and the hazard unit). A change that adds
more than two flops in one place takes them from modules up to 300 um apart.

A base rebuilt with the measured SRAM views (Memory timing views) runs the
search again on its own placement. It gives 57 modules: 912 spare cells,
2.4% of the 38,101 cells of the placed design, and 57 tie cells, with 106
``clk_core`` and 8 ``clk_fabric`` spare flops. With the measured read times,
placement takes the 64 capture flops of the sample buffers' port 1 reads to
the macros' ``dout1`` pins, between the macros and the core's south edge,
and the search covers them there. The modules' names follow their new
places: the late change adds its own cells, and each metal stepping takes
its spares from the plan that it computes on its revision's layout, so no
file names a spare of an earlier base.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Modules
     - Count
     - Spare flops
   * - ``clk_core``
     - 53
     - at least 24
   * - ``clk_fabric``
     - 4
     - at least 4

Modules are placed after the first global placement, where the logic then
lies, by a greedy cover of the placed cells of the synthesized netlist
(``scripts/spare_sites.py``). First the ``clk_fabric`` registers are covered
within 100 um, and those modules take ``clk_fabric``. Then the registers of
the units where a change is most likely to land are covered within 120 um:
the AHB side and register file (``u_ahb_slave``, ``u_bridge``,
``u_registers``), the sequencer and the stall logic (``u_sequencer``,
``u_hazard``), and the peak detector and result queue (``u_peak``,
``u_result``). Last, every cell is covered within 140 um, and a site of this
last cover that the others make redundant is dropped. Each step takes the
place that covers the most cells still uncovered until none is left. A cell
that global placement leaves over a macro, its halo or an area kept free of
cells is counted at the nearest free place, where the legalizer will put it.
No site lies within 80 um of the mouth of a channel between two macros,
where global routing is fullest. The reach of 140 um leaves 10 um for the
legalizer and the later repairs under the distances that the design keeps:

* No cell of the synthesized netlist lies more than 150 um (Manhattan) from
  the centre of a module. Cells in the rows of a channel between two macros,
  or between a macro and the core edge, are not counted. Repair puts its
  buffers at the macro pins there, and it moves a few drivers of those pins
  there as well (five inverters in the twiddle macro's channel on release
  1.3's layout).
* No ``clk_core`` register lies more than 300 um from a ``clk_core`` spare
  flop.
* Every ``clk_fabric`` module lies within 100 um of a ``clk_fabric``
  register.

The modules follow the floorplan: two staggered lines along the band and a
cluster over the open end under the twiddle macro, none in the channels.
The spacing is closest at the west end of the band, where the AHB side, the
register file, the sequencer, the hazard unit, the peak detector and the
result queue lie: 35 of the 52 modules stand west of the middle of the
second north work bank. The three ``clk_fabric`` modules stand among the AHB
side's registers at the west edge.

The spares are not counted toward the utilization target, against which
the design's own cells are judged. ``make spare-list`` writes the hand-off
list of the spares (instance, cell, module, place, clock leaf, scan chain),
and ``make check-spares`` checks the counts in the tables above, the three
distances, the ties, open outputs, clock leaves and chains, and, for the
second revision, that the late change moved or removed no spare.

A metal-only change starts from the second revision's routed layout. It
cuts the ties of the spares that it uses, connects them, and routes the
nets whose pins changed on met1 to met3 with every other wire held as it
was, so that the cells, the base layers, the clock tree, met4, via4 and met5
stay unchanged. ``make metal-trial`` runs such a change that leaves the
logic as it was: a spare flop becomes a clone of a register of many loads
(D from the register's D, Q taking half of its loads, clock leaf and chain
as they were), and a spare ``buf_8`` goes into a long net. Sign-off's
configurations ``dolomite_acq_metal`` and ``dolomite_acq_metal_90mhz`` judge
it against the second revision's layout, and the next functional metal
change starts from its scripts.

Timing budgets
==============

Budgets hold at ss, 1.60 V, 100 C with 5% OCV. The ports are driven by
sky130_fd_sc_hd__buf_4 and loaded with 20 fF. Port budgets count from the
mean clock arrival at the port registers, so the clock tree's insertion
delay is not spent from them. The right column gives the 90 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Path
     - Budget at 75 MHz
     - At 90 MHz
   * - SRAM read data to its capture flop
     - Data leaves the macro after the falling edge, near 7.2 ns (an
       estimate), and must arrive by 13.333 - 0.4 = 12.9 ns, leaving about
       half a period for the wire
     - After 5.556 ns, by 10.7 ns: 1.1 ns less for the wire and the skew
       between macro and flop
   * - Read counter, hazard compare, stall, read select of four banks
     - One period, 13.333 - 0.4 = 12.9 ns, including the wires across the
       cluster
     - 10.7 ns; +2.8 ns to spare on release 1.1's layout
   * - Complex twiddle multiply
     - Split over pipeline stages within the 7-cycle write latency
     - The same stages; each stage one period
   * - Samples in
     - 13.333 - 5.3 - 0.4 = 7.6 ns, less the setup of the port flop
     - 5.41 ns
   * - Results out
     - 13.333 - 6.0 - 0.4 = 6.9 ns from the clock at the output flop
     - 4.71 ns
   * - ``res_ready`` in
     - 13.333 - 6.0 - 0.4 = 6.9 ns to the load enables of the output flops
     - 4.71 ns
   * - AHB in
     - 20 - 10 - 0.6 = 9.4 ns, including the address decode that drives the
       next ``ahb_hreadyout`` and ``ahb_hresp``
     - The same
   * - AHB out
     - 20 - 11 - 0.6 = 8.4 ns
     - The same
   * - ``irq`` out
     - 20 - 8 - 0.6 = 11.4 ns
     - The same
   * - Clock-domain crossings
     - 13.3 ns each (section Clock-domain crossings)
     - 11.1 ns each

Every path through an SRAM is timed with the project's measured views of
the macros at each corner, with the margins of section Views and margins.

Verification
============

The reference model, ``model/acq_model.py``, is the bit-exact and cycle-exact
reference for every result word and for the cycles of every window. The
testbench (``tb/``) checks the design at its ports alone against the model's
cases in ``tests/cases``. Its runs are listed in the review table. The AHB-Lite
and result-link assertions are active in every run, and the workload run
prints the longest window as ``FIGURE window_cycles``. The same runs pass in
the fast two-state simulator that sign-off uses and in the four-state
simulator, and on the synthesized and the final netlist (sign-off's gate
simulation). The hazard unit is proved on its own by ``make formal-hazard``.
For the second revision, ``make formal-hazard-eco`` applies the late change's
RTL and proof patches to a copy of ``rtl/`` and ``formal/`` and runs both
proof targets there, with the code-spectrum write's stall as a free input of
the hazard unit. It must also see the proof fail on a copy whose read selects
ignore that stall.
The block is one flat level, so sign-off times it whole and no flat timing
across a hierarchy is needed. Scan chains and the reset state of the control
outputs, which sign-off does not judge, are checked by ``make scan-flush`` and
``make xcheck`` on the final netlist.

Sign-off's coverage and mutant checks judge the bench. At RTL freeze it
reaches 99.4% of the RTL's lines and 97.4% of its branches, and catches 26 of
30 mutants over all modules and 19 of 20 in control logic (runs, Bench
mutants). Five mutants survive it because what they change never reaches a
port. Sign-off refuses a testbench that binds into the design or names a
signal under ``dut``, so ``make mutant-probe`` shows them from inside: it
applies each mutant as a patch to a copy of the RTL, and ``make
mutant-probe-eco`` does the same on the second revision. Sign-off still
counts the five as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test that sees it
   * - 0
     - ``acq_hazard``: the compare of entry 4's position B with read
       position A stuck at 0
     - The hazard proof (``make formal-hazard``) on the patched unit fails:
       a missed stall on a conflict
   * - 23
     - ``acq_hazard``: bit 0 of read position B stuck at 0 in entry 5's
       compare
     - The same proof fails: a stall without a conflict
   * - 21
     - ``slot_valid`` of ``acq_address_gen`` without its reset
     - A check bound into ``acq_address_gen`` requires ``slot_valid`` low at
       the release of the core reset; run ``reset_traffic`` fails
   * - 105
     - The select of ``u_code_spectrum0`` on for engine reads of word 512 and
       above
     - A check bound into ``acq_registers`` allows a code-spectrum select
       only for a host access to that macro or an engine read of one of its
       words; run ``workload`` fails at word 512
   * - 26
     - ``count == 2`` stuck at 1 for the exponent in the prime phase
     - None. A proof that compares the address generator with the mutant
       from a start of zeros shows that the only change is the twiddle
       macro's address and quadrant while it is unselected, whose data is
       never used

The stall never fires in natural order in either revision, so only the unit
proof reaches the hazard compare. The engine clock is gated off through a
reset, so a ``slot_valid`` that keeps its value has no effect at the ports.
The proof for mutant 26 starts from zeros only, and the bound checks run in
the two-state simulator only.

The growth case exists to reach a stage shift of 2 from the ports. Noise
alone rarely moves a growth monitor beyond 1, so the case builds a window that
drives Doppler stage 5 to a monitor of 2. The threshold case runs the
workload's noise window one THRESHOLD step below its decision, so that both
sides of the detection compare are seen.

RTL freeze
==========

The RTL is frozen at commit f6549af, on which the first complete sign-off
passed (runs, Fourth sign-off). After it, every change to ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit
message. Release 1.2 made one such change, cycle-exact: the SRAM wrappers
take ``PORT1_USED``, and the three whose read port is never selected tie
its clock low (design review, R4-6, R5-8 and R6-4). The locked bench,
coverage and mutants pass unchanged.

The late change
===============

The second revision, ``dolomite_acq_eco``, lets software rewrite the code
spectrum while windows run. It is the first revision with a small patch to
the RTL, and it differs from it in two outcomes only:

* An AHB write to the code spectrum during a window is performed and ends
  OKAY, where the first revision ends it with ERROR.
* ID[7:0] reads 0x02 (0x01 in the first revision).

Reads of the code spectrum, every access to the twiddle table and writes of
the code chips still end with ERROR while a window runs. Everything in this
section applies to the second revision alone unless it names the first.

Landing cycle
-------------

Let R be the ``clk_core`` cycle in which the core half of the bridge passes a
request to the registers (``req`` is high for that one cycle). A code-spectrum
write takes port 0 of its macro in cycle R + 1, its landing cycle, whether or
not a window runs. This is the cycle that the first revision uses between
windows, and the write is never queued or held in the core. Address bit 11
selects the macro (0 for ``u_code_spectrum0``, 1 for ``u_code_spectrum1``).
The macro registers the write at the rising edge that ends the landing cycle
and writes the word at the falling edge after it.

Seen from the AHB address phase, let t_A be the ``clk_fabric`` rising edge at
which the slave takes the write's address phase. The request toggle leaves
the fabric half at the second ``clk_fabric`` edge after t_A, that is
t_A + 40 ns. The first ``clk_core`` edge that samples it starts three flops
(two of synchronizer and the one that lags it behind the up state), ``req``
rises one edge after them and the write lands one cycle later, so the landing
cycle begins four ``clk_core`` periods after that first sampling edge. With
both clocks at their nominal periods, 40 ns is exactly three ``clk_core``
periods, and the landing cycle begins at the eighth ``clk_core`` rising edge
after t_A, 93.3 to 106.7 ns after t_A. When a ``clk_core`` edge falls at
t_A + 40 ns itself, the synchronizer can take the toggle at that edge, and the
landing cycle then begins at the seventh edge, 93.3 ns after t_A. A write
thus lands in one of two consecutive ``clk_core`` cycles, and which one
depends on the phase of the two clocks alone.

The write then ends OKAY after the same wait states as a register write, 10
or 11 at the nominal periods and 9 or 10 with ``clk_core`` at 11.111 ns. Consecutive writes land at least 16
``clk_core`` cycles apart at the nominal periods (2 core cycles to the
acknowledge, 7 ``clk_fabric`` cycles through the response and the next
address phase to the next request toggle, and 3 core edges of
synchronizer). For any ``clk_fabric`` period above 7.6 ns they land at least 9
cycles apart.

Write stall
-----------

A write stalls the engine for exactly one cycle, its landing cycle L, when the
engine's issue slot in L is a product slot whose position p has bit 9 equal
to the write's address bit 11, that is when the product slot reads the same
macro. A write to the other macro, or one that lands in a cycle without a
product slot (the FFT, the IFFT, the despread and Doppler passes, the turn
cycles and the time between windows), causes no stall.

The write stall acts exactly as a hazard stall. In cycle L the four work-bank
read selects and ``issue`` are low, the slot is held and a bubble goes down
the write pipeline, while the seven writes in flight complete. Port 0 of the
macro performs the write in L, so slot p reads its work banks and
code-spectrum word p again in L + 1 and issues then. Every event from the
issue of slot p on, including all later product positions, the IFFT, the
despreader, the Doppler pass, both decisions, the push and N, comes exactly
one cycle later than without the stall. Events before L keep their cycles. A
cycle that is both a hazard stall and a write stall is one stall cycle, and a
write that lands in a hazard-stall cycle of a product slot of its macro takes
the port without a further stall.

N is therefore the cycle count without stalls (11,281 or 12,450) plus the
number of stall cycles in the window. Hazard stalls never fire in natural
order (section Hazard rule), so with S(c) the number of write stalls in
engine cycles 0 to c - 1, the slot in cycle c is product position
p = c - 5,123 - S(c) when that lies in 0 to 1,023, and the product pass runs
from cycle 5,123 to cycle 6,146 + S, where S counts its stalls.

Each product position reads its code-spectrum word in the cycle in which it
issues, so it uses the word as left by every write that landed in an earlier
cycle. A write to word p that lands in the first cycle of slot p stalls it, so
p issues in the next cycle with the new word. A write that lands after p
issued changes only later windows. The window's result then mixes the old and
the new spectrum, and code_changed marks it.

With the writes at least 9 cycles apart and k stalls in a product pass of
1,024 + k cycles, k <= (1,024 + k) / 9 + 1, which gives k <= 129. The bound of
130 stalls per window therefore holds, and the longest window is
12,450 + 130 = 12,580 cycles against the specification's limit of 12,800. At
the nominal periods the 16-cycle spacing gives at most 69 stalls and
N <= 12,519.

Stall timing
------------

The stall decision is registered where it can be, so the stall path keeps
its one-period budget across the cluster. In cycle R the registers decode the
request, and at the rising edge that ends R, together with the first
revision's port-0 claim flops, two flops in the sequencer take whether a
code-spectrum write lands in ``u_code_spectrum0`` or in ``u_code_spectrum1``
in the next cycle. In the landing cycle the write stall is the flop of the
macro that the product slot reads, gated by the product slot
(``eng_cs_en``, bit 9 of the slot's position choosing the flop). This
compare is the only logic between the flops and the stall net, where it
joins the hazard compare in ``acq_hazard`` as a second cause. The first
revision's port-0 multiplexer already gives the port to a claim before the
engine's read, so it needs no change.

The two flops are on an ungated ``clk_core`` leaf and are stitched into scan
chains 0 to 6. In release 1.1 they sit 27 to 35 um south of the rows kept
free beside the hazard unit, moved towards the nearest ungated leaf, because
the leaves beside those rows are gated.
They are cleared by the core reset and are set only in a landing cycle.

code_changed
------------

The first revision's sticky rule holds unchanged. The write sets the flag at
the rising edge that ends its landing cycle, and word A of the next result
that enters the queue carries it, after which it clears. A write that lands
in engine cycle L <= N - 1 of a window is therefore reported on that window's
result, and one that lands in the push cycle N or later on the next result
that enters the queue. A result dropped at a full queue passes the flag on.
The first result with code_changed clear after the last write is the first
that was computed with the new spectrum throughout.

Resets during a write
---------------------

No write is held in ``clk_core`` beyond its landing cycle. The claim flops of
the first revision and the two stall flops hold it for that one cycle, and
nothing else in the core holds a write, so the clear of the core half of the
bridge leaves no held write behind.

* Fabric reset. A request that the core half clears before it raises ``req``
  is never performed. A write whose ``req`` was raised lands in R + 1 with its
  stall, because the registers take it from ``req`` alone, and is performed
  once. Its completion comes in R + 1, finds the core half cleared or being
  cleared and never reaches the fabric half, and the registers give no other
  completion for it. The master sees wait states and then the ERROR response
  that follows the release, as in the first revision.
* Core reset. The engine, the window and the stall flops are cleared with the
  rest of the core domain. A write that has not reached its landing cycle is
  never performed and ends with ERROR. A core reset asserted between the
  address phase of a code-spectrum write and its response leaves the whole
  code spectrum undefined, in both revisions, because the reset can change
  the macro's select, write enable and address inside the landing cycle.
  A twiddle-table write claims port 0 of its macro for one cycle in the same
  way, and the reset clears ``host_twiddle`` and turns the address
  multiplexer to the engine's address, so a core reset during it leaves the
  whole twiddle table undefined. These are exceptions to the rule that an
  access ending with ERROR has no effect, and software must write the table
  again before it sets ENABLE.

Verification of the second revision
-----------------------------------

The model takes, for each window, every code-spectrum write that lands in
it as its landing cycle in engine cycles, word and data, and from these gives
the window's stalls, N and result words exactly. It refuses two writes in one
cycle or fewer than 9 cycles apart, and flags a window with more than 130
write stalls. ``acq_model.py window CASE BLOCK --write LANDING:WORD:VALUE``
runs one window with such writes.

The testbench never reaches inside the design. It computes each write's
landing cycle by the rule of section Landing cycle, from the ``clk_fabric``
edge at which it drove the address phase and the ``clk_core`` edges that it
generates, and counts the write's stall and read in that cycle. A write that
the design lands in another cycle therefore shows up as a wrong N or wrong
result words against the model. Each write must end OKAY when the rule lands
it and with ERROR when the rule drops it, unless a reset came during it.

The acknowledge toggles five ``clk_core`` periods after the edge that takes
the request toggle, and the transfer ends at the fifth ``clk_fabric`` edge
after the one that takes the acknowledge. With the request toggle taken x
after it leaves (0 <= x <= Tc), a register write or a code-spectrum write
thus takes 7 + floor((x + 5 Tc) / Tf) wait states, for the ``clk_core`` and
``clk_fabric`` periods Tc and Tf as the simulator runs them. ``eco_bus_hold``
holds each such write to the range of that figure over x, and to the figure
of its own x, which it takes from its address phase and the clock edges
that it generates, allowing either figure where an edge meets the toggle or
the acknowledge.

When a ``clk_core`` edge falls exactly 40 ns after the address phase, the
rule gives two landing cycles. Steered writes never meet this case, because
their address phase is chosen strictly inside the span of one landing cycle.
For any other write the testbench accepts either cycle when both give the same
stall, read and code_changed, and fails the run otherwise. None of the twelve
runs meets the case.

The computed landing was seen to catch a write in the wrong cycle. With the
testbench's rule moved one cycle later, as a design that lands every write one
cycle early would appear, four runs fail: ``eco_write_burst`` and
``eco_macro_select`` on N, ``eco_product_write`` on a result word and
``eco_code_changed`` on code_changed. The other eight runs still pass.

A reset during a write is taken as section Resets during a write gives. The
write lands when the fabric reset comes after ``req`` has risen, and is
dropped when the reset reaches the core half (at most three ``clk_core``
edges) before ``req``. Between the two, and under a core reset, the outcome is
open, and the testbench requires that such a write changes neither N nor a
word of the window in the engine. ``eco_reset_hold`` therefore writes, at the
first six fabric-reset offsets, which include those that can fall in this
span, a word of the macro already read in the second half of the product
pass, and reads every written word after the window to see which writes
landed. A write taken within 12
``clk_fabric`` cycles of a reset release lands only if it ends OKAY.

The testbench cannot see a write that the macro performs after a core reset,
or with another address or data, until it reads the code spectrum back. A
landing after a core reset is not checked at all, because the specification
leaves the code spectrum undefined after such a reset.

The testbench cannot run the model during a simulation, so
``model/make_eco_cases.py`` writes the model's outcomes beforehand, and the
testbench takes the one that the computed landing cycles select. Every
window's N and every result word are thus checked exactly:

* N is the window's N without stalls plus its write stalls. The testbench
  counts the stalls from the landing cycles with a copy of the rule of section
  Write stall. Each second-revision test first checks that copy against the
  model's stalls, N and reads on the 248 landing vectors of the case
  ``eco_rule``, which include every cycle at the product pass ends and the
  macro turn.
* A write of the word's own data changes no result word, and neither does new
  data that lands after its word was read, so the window keeps the words of
  its case. The burst, bus-hold, macro-select, code_changed, reset and
  memories tests write so, and the testbench fails a window in which new data
  outside a plan is read.
* Writes of new data follow the plans of the cases ``eco_product`` and
  ``eco_switch``. Each planned write has a span of landing cycles within which
  the model's outcome stays the same, and the testbench checks that the
  computed landing cycle lies inside it. A write steered to the first cycle of its word's slot has one
  row for each outcome, read new or read old, and its landing picks the row.

To steer a write, the testbench chooses the ``clk_fabric`` edge of its address
phase from the landing rule, and holds the window's last sample back by up to
two cycles so that such an edge exists.

The testbench takes the revision from ID[7:0] at the first ID read, so every
first-revision test runs unchanged on both revisions. On the second,
``memories`` writes each word's own data in its code-spectrum writes during a
window and expects OKAY. Sign-off runs at most twelve bench runs, so each
second-revision test runs in the same simulation after a first-revision test
or another second-revision test (``+test=NAME,NAME``), each starting from a
reset of both domains. The run that holds ``workload`` and ``eco_write_burst``
prints ``FIGURE window_cycles`` once, for the longest window of the two.

Sign-off's bench, coverage and mutant checks on the second revision pass at
both grades. All twelve runs pass with ``bench_window_cycles`` 12,517 (67
write stalls) at 13.333 ns and 12,510 (60 write stalls) at 11.111 ns, because
the landing cycles follow the ratio of the two clocks; at each grade the runs
reach 99.4% of the lines and 98.0% of the branches, and they catch 26 of 30
mutants over all modules and 19 of 20 in control logic. The five survivors are the first revision's, listed in
section Verification, which no port-level test reaches; ``make
mutant-probe-eco`` shows four of them from inside the second revision and
proves the fifth harmless there too.

The first revision's testbench sees the second revision differently in two
places, and gives the same words and N everywhere else (``FIGURE
window_cycles`` 12,450 in ``workload`` included):

* The identity check that opens every run reads ID[7:0] as 0x02.
* In ``memories`` the five code-spectrum writes during a window, near engine
  cycles 20, 2,600, 5,400, 8,000 and 11,350, end OKAY instead of ERROR, change
  their words of the code spectrum and set code_changed on that window's
  result. The write near 5,400 lands in the product pass, stalls when its
  word lies in the macro being read and changes the window's result when it
  lands before its word is read, so that window's N and words can differ as
  well. The words that the five writes leave also change the results of the
  run's later windows.

The change is made after netlist freeze as a scripted ECO on the routed
database. It adds at most 150 cells and moves at most 400. Macros, clock
tree, grid and pins stay frozen, and new flops join existing ``clk_core``
leaves and scan chains 0 to 6. The first revision already stores and reports
code_changed, set by writes between windows, so the ECO adds the stall flops,
the compare, the second stall cause and the changed ERROR decode. The ECO
netlist is proved equivalent to the changed RTL and signed off with the same
limits as the first revision, at both speed grades. New gates and, from
release 1.2, new flops are placed beside their fan-in, since at 90 MHz the
change's late path runs from the AHB side's address decode into the stall
flops; what the flops drive has 3.4 ns to spare.

Metal stepping 1
================

Metal stepping 1 adds the DETECTED interrupt (IRQ_ENABLE[3] and
IRQ_STATUS[3]) and the stepping number in ID[7:4] to both revisions, without a
new base mask. The interface, section Metal stepping 1, gives what software
sees. The same change is made on each revision's own final layout:
``dolomite_acq_m1`` on the first revision's and ``dolomite_acq_eco_m1`` on the
second's. Every cell that it uses is a spare cell of the base layers (section
Spare cells), and every new wire and via lies on met1 to met3. No cell is
added, moved, resized or removed, and met4, met5 and the clock tree are the
revision's.

The RTL change is ``eco/m1/rtl.patch``, which applies unchanged to the first
revision's RTL and to the second's after its own patches. The result queue
gives a detected event, ``result_event & word_a[53]``, in the push cycle. The
register file widens its interrupt registers to four bits and sets bit 3 from
that event under the rules of bits 0 to 2, and a read of ID puts the stepping
(1) into bits 7:4. Resynthesized, it is what sign-off proves the stepping's
netlist equal to.

Logic on the spares
-------------------

The change reads eight functions that the base netlist already forms: the
write strobe of IRQ_ENABLE, the inverted write strobe of IRQ_STATUS, the
address decodes of IRQ_ENABLE, IRQ_STATUS and ID, the register read strobe
(``req & ~req_write``), write data bit 3 (both polarities) and the result
queue's push with room (``result_event``). ``u_sequencer.result_detected``
and the core reset tree are read as they are. The stage finds each
function's nets by simulating the base netlist on 16,384 random patterns,
with the request address steered into the register map for most of them,
and keeps a net only where it matches on the patterns of two seeds. Of the
matching nets, of either polarity, it takes the one whose driver lies nearest
to the gate that reads it and whose wire has no shape on met4 or above. The
search only proposes: equivalence proves each net to be the function that it
was taken for. In the stepping's first build, one seed's patterns proposed a
net for the ID read strobe that is not that function, and both sign-off's
equiv and the project's own proof named ``done_rdata[4]`` as the one register
that differs (runs, Metal stepping).

The mix has no AND-OR or OR-AND gate beyond AOI21 and OAI21, so the next
states are built as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Next state
     - Gates
     - Reason
   * - IRQ_ENABLE[3]
     - ``inv`` (write data 3 from its inverted net), ``mux2`` (S: the
       inverted write strobe, A0: write data 3, A1: its own output)
     - A load enable is a 2:1 select. The strobe's X1 NOR can't drive the
       new wire, and its X1 inverter can
   * - IRQ_STATUS[3]
     - ``o21ai`` (write data 3 inverted or no write, and the bit), ``nand2``
       (detected and ``result_event``), ``nand2`` of the two
     - The bit kept or set, from NAND gates and the inverted strobe and data
       that the base netlist has
   * - ``irq_level``
     - ``and2`` (bit 3 of both registers), ``or2`` with the old next state
     - Adds the fourth enabled bit to the old three-bit OR
   * - ``done_rdata[3]``
     - ``and2`` (IRQ_ENABLE decode, enable bit), ``a21oi`` (IRQ_STATUS
       decode, status bit, the first), ``inv`` of the read strobe, ``nor2``
       of the two (the term), then either an ``a21oi`` of the term and the two
       inputs of the NAND2 on the side input of the NAND3 that forms the old
       next state, which takes that input's place, or, where the old next
       state comes from no NAND3 with one NAND2 on a side input (the base of
       release 1.5), an ``xor2`` with it
     - Bit 3 of a register read, 0 on any other access. Through the NAND2 the
       memory read path into the NAND3 gains no gate; the term is 1 only on a
       register read, whose old bit 3 is 0, so the XOR is an OR
   * - ``done_rdata[4]``
     - ``nor2`` (inverted read strobe, inverted ID decode), ``xor2`` with the
       old next state
     - ID[4] is 1 in the stepping. The term is 1 only on a read of ID, whose
       old bit 4 is 0, so the XOR is an OR here

The new flops take spare ``sdfrtp`` flops, since both bits have the core
reset, on leaves of the ungated ``clk_core``. A spare behind a clock gate
would stop with the unit that the gate serves, and the register file runs on
the ungated clock. Their ``RESET_B`` moves from the module's tie to the
nearest net of the core reset tree, and their scan input and output stay in
their chains as they are, so the scan flush covers them.

The drivers that the change reads are mostly small gates (``nor2_1``,
``and2_1``, ``inv_1``) and the spare flops' own ``sdfrtp_1``. In the
stepping's first build a ``nor2_1`` that drove a new wire of 215 um to a
spare ``mux2`` reached 1.88 ns of slew against the limit of 0.75 ns, and two
other nets broke it too. The plan therefore lets a driver take a new wire
only 100 um for each unit of its drive strength, and half that for a NOR, an
AOI21 or an OAI21, whose pull-up has two transistors in series (``make``
variable ``STEPPING_REACH``); an X8 buffer may drive 1,400 um
(``STEPPING_BUFFER_REACH``), since one drove 1,371 um round a work bank at
0.542 ns. Each new wire also keeps within 90% of the met3 length that met3's
antenna rule allows for its load's gate area with its driver's diffusion
area, both read from the LEFs, since the new metal joins a gate to its driver
only through met3. Lengths are paths on a 10 um grid round the macros and
round the band's west mouth (``STEPPING_WALLS``), where the base's wiring
leaves no met3 track free and the detailed router led a new net 2,567 um
round a work bank.

A net that must reach farther gets a spare buffer near its driver that
reaches the gate, or a chain of up to four; a spare ``or2`` with its other
input left on the tie low serves as one too. A gate takes a spare that its
inputs reach without a chain where there is one, and a gate whose output
goes to one flop is taken where it reaches the flop without a buffer. A
driver of less than an X1's reach, and an X1 that already has four loads or
more, gets no new load at all: a spare buffer takes the new load together
with every old one, so that the driver sees one wire. Among a function's
nets, those of such weak drivers come last.

The plan knows the spares' places, not the room round their pins. The
layout is made again, up to ten times, where the router finds no access to a
spare's pin (without that spare), where it leaves violations (without the
used module nearest to most of them, or that module's used spares on their
nets where it holds a gate of the change), and where a changed net breaks
the slew limit at ss (``make check-stepping-slew``; a failing net of the
base is read last on the next attempt).

The status flop is the nearest spare ``sdfrtp`` on an ungated leaf to
``u_registers.irq_status[0]``, and the enable flop the nearest such flop to
the first. On the base of release 1.5 they are ``spare_m09_sdfrtp_0`` and
``spare_m04_sdfrtp_0``, in the west room beside the register file, and the
gates of the change go to their modules and the modules round them. The
read-data flops lie in the band, about 1.2 mm east, beyond the band's west
mouth. Each bit's read term is formed by the status flop (the NORs are
``spare_m09_nor2_0`` and ``spare_m09_nor2_1``) and reaches its OR beside the
flop through a chain of spare X8 buffers that goes round work bank 2, by the
west room's south end and the channel between work banks 2 and 3:

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - Use
     - First revision (``dolomite_acq_m1``)
     - Second revision, where it differs
   * - IRQ_STATUS[3], IRQ_ENABLE[3]
     - ``spare_m09_sdfrtp_0``, ``spare_m04_sdfrtp_0`` (``sdfrtp_1``)
     -
   * - IRQ_ENABLE[3] load, IRQ_STATUS[3] next state
     - ``spare_m09_mux2_0``, ``spare_m09_o21ai_0``, ``spare_m09_nand2_0``,
       ``spare_m09_nand2_1``, ``spare_m04_inv_0``
     -
   * - ``irq_level`` next state
     - ``spare_m04_and2_0``, ``spare_m00_or2_0``
     -
   * - Write and read strobes, IRQ_ENABLE decode from the address bits, and
       their buffers
     - gates and buffers of ``spare_m06``, ``spare_m07``, ``spare_m08``,
       ``spare_m09`` and ``spare_m14``
     - the write strobe from ``spare_m06_buf_1``, which takes the old loads
       of ``u_bridge.req_write``, and the read strobe from ``spare_m02``
   * - Read of bit 3
     - ``spare_m09_and2_0``, ``spare_m09_a21oi_0``, ``spare_m09_nor2_0``;
       chain ``spare_m09_buf_1``, ``spare_m13_buf_1``, ``spare_m27_buf_1``;
       ``spare_m29_xor2_0`` beside ``done_rdata[3]``
     -
   * - Read of bit 4
     - ``spare_m12_inv_0`` (ID decode), ``spare_m09_nor2_1``; chain
       ``spare_m04_buf_1``, ``spare_m16_buf_1``, ``spare_m26_buf_1``,
       ``spare_m28_buf_0``; ``spare_m29_or2_0`` beside ``done_rdata[4]``
     - ``spare_m28_or2_0``, with ``spare_m29_buf_1`` on the old next state

The first revision's stepping takes 39 of the 912 spare cells and the
second's 42 (make ``dolomite_acq_m1-layout`` and
``dolomite_acq_eco_m1-layout`` at commit 258fcd1, runs, Sign-off strength);
each uses every ``buf_8`` along the chains' path.

Verification of the stepping
----------------------------

The stepping's testbench is ``eco/m1/bench.patch``, which applies to the
first revision's copy and, after the second revision's patches, to the
second's. It adds five tests to the runs of both revisions. Each follows a
test of the revision in the same run (``+test=NAME,m1_NAME``) and starts
from a reset of both domains. The testbench's interrupt model follows
IRQ_STATUS[3] and IRQ_ENABLE[3], so every run's checks of IRQ_STATUS,
IRQ_ENABLE and ``irq`` cover DETECTED, and every ID read is checked against
ID[7:0] of the stepping on its revision (0x11 or 0x12). The reference model
gains the four designs' ID values and the interrupt events of a result
(``irq_events``), which its self-check covers.

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Test
     - What it checks
     - Run
   * - ``m1_registers``
     - ID reads 0xAC01_1011 or 0xAC01_1012 and a write leaves it unchanged.
       IRQ_ENABLE[3] is written and read back, alone and with the other
       bits. Bits 31:4 of IRQ_ENABLE and IRQ_STATUS read 0 after writing
       ones. ``irq`` stays low with every enable set and nothing pending.
     - ``registers``
   * - ``m1_core_reset``
     - A detected result with IRQ_ENABLE = 8 raises ``irq``. The core reset
       lowers ``irq`` within four ``clk_fabric`` cycles and clears
       IRQ_STATUS and IRQ_ENABLE. A later undetected result sets RESULT
       alone.
     - ``registers``
   * - ``m1_detected``
     - With IRQ_ENABLE = 8, an undetected result gives IRQ_STATUS 0x1 and
       ``irq`` never moves. A detected result gives 0x9, and ``irq`` rises no
       earlier than the core-domain level and at most 80 ns after it. A W1C
       of bit 3 alone leaves 0x1 and lowers ``irq`` within the bound.
       DETECTED set with its enable clear leaves ``irq`` low, and setting the
       enable raises it within the bound. An undetected result leaves
       DETECTED set.
     - ``nodetect``
   * - ``m1_dropped``
     - Four detected results are held with ``res_ready`` low (seven words
       queued) and IRQ_STATUS is cleared. A fifth detected result is pushed
       with ``res_ready`` high in its push cycle, so one word leaves in that
       cycle. It is dropped, IRQ_STATUS reads exactly 0x4 and ``irq`` does
       not move. The next detected result enters with the dropped flag and
       gives 0xD.
     - ``backpressure``
   * - ``m1_clear_race``
     - A W1C of RESULT and DETECTED is steered so that, by the landing rule
       of section Landing cycle, it reaches the registers one cycle before,
       in, and one cycle after the push cycle of a detected result. The last
       sample is held back by up to two cycles so that a ``clk_fabric`` edge
       exists for each. IRQ_STATUS then reads 0x9, 0x9 and 0x0.
     - ``overrun``

Every test fails with the stepping's testbench on the base RTL of each
revision, in both simulators; every run of 11 and 12 fails. The first line of
each new test there::

    m1_registers:  ID after reset reads ac011001   (ac011002 on the second revision)
    m1_core_reset: IRQ_STATUS after a detected result: read 00000001, expected 00000009 (mask ffffffff)
    m1_detected:   detected result: irq 0 after 0 changes, expected one change to 1 by 2609523.8 ns
    m1_dropped:    IRQ_STATUS with four results held: read 00000001, expected 00000009 (mask ffffffff)
    m1_clear_race: IRQ_STATUS after a W1C with its request 0 cycles from the push: read 00000001,
                   expected 00000009 (mask ffffffff)

Two checks hold on the base RTL too: a dropped result leaves DETECTED clear,
and RESULT stays set through a clearing write in the push cycle. They were
seen to fail on two RTL mutants built for them: a clearing write that wins
over the event fails ``m1_clear_race`` at offset 0 alone, and DETECTED set on
every push fails ``m1_dropped`` (``read 0000000c, expected 00000004``). The
testbench's drop decision now counts a word taken at the push edge as still
in the link, as the design does; before, it depended on which of two
processes ran first at that edge. ``m1_clear_race`` applies a W1C to the
interrupt model in the cycle that its steering computes, because the model
otherwise applies a W1C at the write's response.

Sign-off runs the stepping's testbench on its RTL, its synthesized netlist
and its final netlist at both grades, with coverage and mutants.

Stepping flow
-------------

``make dolomite_acq_m1-layout`` and ``make dolomite_acq_eco_m1-layout`` build
each stepping in its own folder from its revision's final layout: the
sources (the revision's, with the patches of ``eco/m1``), their synthesis,
the plan (``scripts/stepping_plan.py``), the change (``flow/stepping.tcl``),
the routing of the changed nets with every other wire held
(``flow/metal_route.tcl``), the splice into the revision's DEF
(``scripts/metal_splice.py``), which refuses any wire or via off met1 to
met3, the final database and netlist (``flow/stepping_final.tcl``) and the
hand-off views. The plan and the change stop with an error where a function
has no net off met4 and met5, where no spare of a kind or no buffer within
reach is free, or where a changed net has wiring on met4 or above. The
routing stage stops on any violation.

Besides sign-off at both grades, each stepping passes the project's own
checks on its final netlist and layout: the proof of equivalence with its
RTL (``make equivalence-final``), the scan flush through every chain with the
used spare flops in them, the four-state reset check, the floorplan, clock
and pin-order checks, the spare check, which names the used spares and
holds the rest to the revision's layout, ``make check-masks``, which
compares the stepping's GDS with the revision's and allows differences on
``mcon``, met1, ``via``, met2, ``via2`` and met3 alone (a via's pad on li1
where the merged li1 mask is unchanged), and ``make check-stepping-slew``,
which holds every pin of the changed nets to the constraints' 0.75 ns at ss.
Sign-off's own slew check counts those pins with the macros' ``dout`` nets,
which stand open under their own pending row, so it alone would not show a
stepping's slew.

Memory timing views
===================

The kit gives each SRAM macro one Liberty view, at tt, 1.80 V and 25 C. It is
not a characterization: the 512-word macro's clock-to-data is 0.383 to
0.529 ns at any load, its output transitions are 2 to 16 ps, its address
setup is 0.103 ns at every slew, and its clock energy is one figure for every
access. Until release 1.4 every corner timed the macros with that view and a
10% derate, so every figure through a macro was an estimate. This section
gives the method that replaces it with views measured on the macros' own
circuits at the three sign-off corners. The plan was reviewed before any
figure was used (design review, rows R9).

How the macro works
-------------------

Both macros are dual-port arrays of 128 rows, 128 columns (512 words, column
mux of 4) or 64 columns (256 words, mux of 2). Each port registers its inputs
in flops at the rising edge of its clock. While the clock is high and the
port is selected, its bit lines precharge. At the falling edge the word line
opens, a replica bit line times the read, and the sense amplifiers fire;
``dout`` then rises for every 1 bit. The sense amplifier passes its bit lines
to its output whenever its enable is low, so in the next selected cycle the
precharge pulls every ``dout`` bit to 0 soon after the rising edge. A read's
word is therefore valid from the falling edge plus the access time to shortly
after the next rising edge, and the design captures it at that rising edge.

Circuit
-------

The simulated circuit is Magic's extraction of the kit's own layout of each
macro (the ``mag`` hierarchy): every device with its drawn size and the area
and perimeter of its diffusion, the capacitance of every net to substrate,
and the coupling between nets. The kit's SPICE netlist of the macro gives no
diffusion geometry, so its junctions would be missing from a simulation of
it (R9-1). Netgen compares the extraction with the kit's netlist, and the
comparison must show the same devices and connections. The bit lines and
word lines are long and regular. Their resistance per bit cell is taken from
the extracted array, scaled to each corner's temperature by the metal's
temperature coefficient, and each line of an accessed row or selected column
is drawn as a ladder with one section per cell (R9-9). The supply wiring
inside the macro is not extracted: supplies are ideal, and a run at 3% lower
supply bounds what that leaves out (R9-10).

Reduction
---------

A whole macro holds 131,072 bit-cell devices (65,536 in the 256-word macro),
too many for the thousands of runs that the tables need. The measured
accesses touch a few rows and, in each, the columns that the column mux
selects. The reduced circuit keeps all of the macro except the bit cells,
and of the bit cells it keeps:

* every cell of the rows that a measured access addresses, whole;
* on every selected column, every device of the other cells that touches a
  bit line of either port, with the storage nodes tied to the data that
  leaks most against the read (R9-6);
* the replica column and the dummy and cap cells, whole;
* the coupling between the bit lines of selected columns and their
  neighbours (R9-7).

The other cells sit on columns that the mux does not select. They are
replaced by a capacitor on each of their bit lines equal to the bit-line
charge that those cells' devices take over a full swing, measured at each
corner. Word lines of unaddressed rows stay at ground, so their cells switch
nothing.

The error of the reduction is measured at each corner on one read through a
whole column of 128 cells against the reduced column, and against a run of
the unreduced macro of one read at tt: the clock-to-data, the read's supply
charge and the bit-line swing at the sense amplifier's enable. If the
unreduced run can't finish, the record says so, and the margin covers the
largest error of the column comparison.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Device models
     - Supply
     - Temperature
   * - ``ss_100C_1v60``
     - ``ss``
     - 1.60 V
     - 100 C
   * - ``tt_025C_1v80``
     - ``tt``
     - 1.80 V
     - 25 C
   * - ``ff_n40C_1v95``
     - ``ff``
     - 1.95 V
     - -40 C

Devices driven by PMOS transistors can be slower cold than hot at 1.60 V, so
one read at ss, 1.60 V and -40 C bounds that case (R9-13).

Arcs
----

Port 0 is measured on both macro types and port 1 on the 512-word macro,
since the 256-word macro's port 1 is tied inactive (its clock is low). Inputs
are driven by ideal ramps of the stated slew (20% to 80%, the thresholds of the
kit's cell views), and delays are
taken between 50% points. Every read arc is measured at four addresses (rows
0 and 127, mux positions 0 and the last) on all 32 bits, and the slowest is
kept (R9-5). Each port is measured with the other port idle and with the
other port accessing the same row in the same cycle (port 1 reading while
port 0 reads or writes), and the worse is kept (R9-2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arc
     - Measurement
   * - Clock to ``dout`` after the falling edge
     - Rise delay and transition of the slowest 1 bit, as a table over the
       clock's slew (0.03, 0.1, 0.2 and 0.4 ns) and the load on ``dout``
       (0.002, 0.01, 0.03, 0.06 and 0.12 pF). A 0 bit has been at 0 since the
       precharge, so the fall arc is given the rise arc's tables, which
       bound it. On release 1.4's layout the clock pins see 0.035 to
       0.198 ns at ss and the data inputs 0.001 to 0.544 ns.
   * - ``dout`` after the rising edge
     - The time from the next rising edge, with the next cycle selected on
       another column, to the first ``dout`` bit crossing 90% on its way to
       0, over the same grid. It is the read data's hold arc, given as a
       rising-edge arc (R9-8). A deselected next cycle leaves ``dout``
       still.
   * - Setup and hold of ``addr``, ``din``, ``wmask``, ``csb`` and ``web``
     - Against the rising edge, over the data's slew (0.03, 0.3 and 0.75 ns)
       and the clock's (0.03, 0.2 and 0.4 ns), each pin group switching
       together in both directions.
   * - Minimum pulse widths and period
     - The shortest high and low times, and the shortest period at half duty
       cycle, at which a read and a write still meet the criterion below.
   * - Pin capacitance
     - Charge taken by each input over a full swing, divided by the swing.
   * - Energy at tt
     - Supply charge over one cycle for a read, a write and a deselected
       cycle, less leakage, times the supply.

Setup of a group is the latest edge, found by bisection to 5 ps, at which
the access still meets the criterion; hold is the earliest edge after the
clock at which it still does. For a read, every ``dout`` bit must be within
10% of its rail by the falling edge plus the clock-to-data measured with the
edge far away plus 10% of it, so that an edge that merely slows the read
also counts as a miss. For a write, the addressed word is read back in the
next cycle under the same rule, and the word at the other address (for an
address or select change) must read back unchanged. A select or write enable
is bisected in both directions (an access that must happen and one that must
not). The pulse widths and the period use the same read rule, so that a
precharge cut short, which only slows the next read, counts as a miss
(R9-11).

Harness check
-------------

The same harness, models and measurement are first run on cells of
sky130_fd_sc_hd, from Magic's extraction of each cell's layout in the kit:
``inv_1``, ``nand2_1`` (delay and transition), a chain of nine ``inv_1``
each loaded by four more (the sum of the chain's delays against the sum of
the Liberty's), and ``dfxtp_1`` (clock-to-Q, and setup of D by bisection).
At each corner the harness must reproduce the kit's Liberty of that corner
within 5% or 2 ps on delays and transitions at three table points, within 5%
on the chain, and within 10% or 10 ps on setup (R9-3). The check must fail
when it is run against a wrong corner's models (the ss Liberty with tt
models) and against a wrong temperature (ss models at 27 C).

Views and margins
-----------------

A generator of the project's own writes one Liberty view per macro and
corner from the measured tables, with pin names, directions and buses from
the macros' interface. The views replace the kit's typical view in synthesis,
placement, clock tree, repair and routing, and in sign-off. With a measured
view at each corner the 10% derate of the typical-only view is dropped. The
macros carry the cells' 5% OCV, widened by the method's own measured error
where that is on the optimistic side: the late derate is 1.05 times (1 plus
the largest such error of the harness check or the reduction), and the
early derate 0.95 times (1 minus the largest pessimistic error), each
error taken with its sign (R9-4). This gives 1.267 late and 0.570 early on
clock-to-dout. The input checks carry the same 26.7% of their measured
value against the design. Every measured hold is positive, so hold checks
are scaled by 1.267. Every measured setup is negative (down to -0.528 ns at
ss), and a scale above 1 would loosen it, so setup checks take no scale and
a setup margin of 0.2 ns on every macro clock pin instead, above the 0.141 ns
that 26.7% of the largest setup gives. With clk_core's 0.4 ns the pins carry
0.6 ns, clk_fabric's figure, which sign-off asks of every uncertainty that
it does not tie to one clock.

Measurement as run
------------------

The plan's bisections on the whole reduced macro do not fit: a reduced
512-word circuit of two rows holds about 33,000 transistors and takes 1 to
1.5 minutes of simulation per clock cycle, and the full grids need about
24,000 cycles. The measurement therefore departs from the plan as follows,
and each table lists the departures in its notes.

* The read tables use the KLU solver with the cell profile's ``reltol`` of
  1e-4 and absolute tolerances of 1e-12 A and 1 uV. On the marginal far
  read at tt it reproduced the cell profile within 0.06% at half its run
  time, where the relaxed profile (``reltol`` 1e-3) latched the old word;
  the relaxed profile is used for no figure of the tables.
* A read that returns a wrong word gives no figure: it is listed with its
  table (``checks.wrong_reads``) and in the run record, and the tables hold
  the reads that were right. A wrong read is a finding about the macro (or
  about what the circuit leaves out, R9-7), which no Liberty arc can carry.
* The read tables are measured at two clock slews (0.03 and 0.4 ns) and the
  five loads, on the two far rows at the last mux position. Extra runs at ss
  compare the four corner words, and each port with the other port on the
  same row; tt and ff have no such runs.
* Setup and hold of every input group are measured on the port's input
  stage: the input flop, extracted from its own layout in the macro, with
  its real load, by bisection with the kit's own criterion (a clock-to-Q at
  most 10% longer), against the clock at the flop. The insertion delay from
  the macro's clock pin to that clock is measured on the clock driver with
  its real load and added (hold) or subtracted (setup).
* The minimum pulse widths and period are derived from the internal times
  of the read runs (precharge restored, data valid) with a stated margin,
  not found by bisection.
