======================
Dolomite-ACQ interface
======================

This document gives what you see at the ports and registers of
``dolomite_acq``: the ports, the sample and result links, the AHB-Lite slave,
the address map, the result words and the port-level timing, and the outcome
wherever two requests meet on one address or resource. It is part of the
Dolomite-ACQ specification, which describes the engine behind the ports. The
reference model ``model/acq_model.py`` gives the expected result words and the
cycle count of each window.

Ports
=====

All outputs come straight from a flop, except ``scan_out``. All inputs are
registered at the port, except ``res_ready`` and the AHB controls that decide
the next ``ahb_hreadyout`` and ``ahb_hresp`` (``ahb_hsel``, ``ahb_htrans``,
``ahb_hwrite``, ``ahb_hready`` and the address decode). Budgets are input or
output delays in the func mode at the slow corner, counted from the mean
clock arrival at the port flops. The ports are driven by
sky130_fd_sc_hd__buf_4 and loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_core``
     - in
     - 1
     - 
     - West
     - 75 MHz
   * - ``clk_fabric``
     - in
     - 1
     - 
     - West
     - 50 MHz, asynchronous to ``clk_core``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - West
     - Active low, at least 160 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - West
     - Active low, at least 160 ns
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - South
     - Input 5.3 ns
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - ``clk_core``
     - South
     - Input 5.3 ns
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - North
     - Output 6.0 ns
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - North
     - Output 6.0 ns
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - North
     - Input 6.0 ns, not registered
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 2, 1, 1
     - ``clk_fabric``
     - West
     - Input 10 ns, not registered
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_fabric``
     - West
     - Input 10 ns, decode not registered
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - West
     - Input 10 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - West
     - Input 10 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - West
     - Output 11 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``clk_fabric``
     - West
     - Output 11 ns
   * - ``irq``
     - out
     - 1
     - ``clk_fabric``
     - West
     - Output 8 ns, level, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in func
     - West
     - None
   * - ``scan_in``
     - in
     - 8
     - ``clk_core`` (bits 0 to 6), ``clk_fabric`` (bit 7)
     - West
     - None
   * - ``scan_out``
     - out
     - 8
     - ``clk_core`` (bits 0 to 6), ``clk_fabric`` (bit 7)
     - West
     - None

In the func mode ``scan_en`` and ``test_mode`` must be held at 0.

Samples and windows
===================

``smp_valid``, ``smp_i`` and ``smp_q`` are sampled at each rising edge of
``clk_core``. I and Q are 8-bit two's complement. A sample is accepted when
``smp_valid`` is high, the core domain is out of reset and CONTROL.ENABLE
is set. Samples may come at any rate up to one per cycle. The sustained rate
that the design is built for is one every 15 cycles.

Windows are consecutive blocks of 1,024 accepted samples, counted from the
cycle in which ENABLE becomes 1. ENABLE is judged in the cycle after a sample
is on the port. While ENABLE is 0 no sample is accepted and the fill position
returns to sample 0. A window that the engine already holds runs to its end
and gives its result. A window whose 1,024th sample was accepted is handed
over and runs even if ENABLE falls before its handover. Because the
ENABLE write crosses clocks, keep ``smp_valid`` low while you change ENABLE if
you need to know which sample opens the first window.

When the 1,024th sample of a window has been written, ingress hands the
buffer to the engine if the engine is idle, and goes on filling the other
buffer. If the engine is still busy with the previous window, the new window
is an overrun:

* the window is discarded whole and takes no window number,
* ingress refills the same buffer from sample 0, so later windows stay on
  1,024-sample boundaries,
* IRQ_STATUS.OVERRUN and the overrun flag are set at the rising edge that
  ends the handover cycle c_s + 3 (section Port timing), and the next result
  that enters the queue carries the flag.

The window number is an 8-bit count of the windows that the engine has
started since the core reset, the first being 0.

Port timing
===========

Let c_s be the ``clk_core`` cycle in which the 1,024th sample of a window is
on the port with ``smp_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Handover to the engine (the engine must be idle in this cycle)
     - c_s + 3
   * - Engine cycle 0
     - c_s + 4
   * - Result pushed into the queue (engine cycle N)
     - c_s + 4 + N
   * - ``res_valid`` high with word A, when the queue and output flop are
       empty and ``res_ready`` is high
     - c_s + 4 + N + 2
   * - ``res_valid`` high with word B, under the same conditions
     - c_s + 4 + N + 3

The window's cycle count is therefore measurable at the ports as
N = (cycle of ``res_valid`` with word A) - 2 - (c_s + 4). N is 11,281 for a
window without detection and 12,450 for a detected one, plus one cycle for
each stall (the specification, section Schedule). The testbench prints
``FIGURE window_cycles N`` with the largest N of the workload run, and the
specification's limit is 12,800.

The engine is busy from engine cycle 0 to N inclusive, so a window whose last
sample comes in cycle c_s is an overrun when c_s + 3 <= c_s' + 4 + N', where
c_s' and N' belong to the window that the engine holds. With samples at a
steady interval of P cycles no overrun occurs when 1,024 P > N + 1, that is
for P of 13 or more, or 12 or more when no window detects. At the sustained
rate (P = 15) a window takes 15,360 cycles to arrive.

Result link
===========

Each window that the engine starts produces one result of two 64-bit words,
A then B, which enter an 8-word queue together in engine cycle N. Behind the
queue is the output flop that drives ``res_data`` and ``res_valid``.

* ``res_valid`` stays high, with ``res_data`` unchanged, until the word is
  taken. A word is taken at a rising edge of ``clk_core`` at which both
  ``res_valid`` and ``res_ready`` are high.
* ``res_ready`` drives the load enable of the output flop directly, so the
  next word can follow in the next cycle. The flop also loads while it is
  empty, so ``res_valid`` never waits for ``res_ready``.
* The engine never waits for the link. If fewer than 2 words are free in the
  queue in the push cycle, the whole result is dropped. IRQ_STATUS.DROPPED
  and the dropped flag are set at the rising edge that ends the push cycle,
  and the next result that enters the queue carries the flag. The free words
  are counted before any word leaves the queue in that cycle.
* While the core domain is in reset, ``res_valid`` is low.

The flags overrun, dropped and code_changed are sticky. Each is reported in
word A of the next result that enters the queue and cleared then. A flag set
in the same cycle as that push stays set and is reported in the following
result. code_changed is set by each AHB write to the code spectrum that is
performed, so the first result after a core reset carries it when software
has written the code spectrum since that reset. Overrun and dropped start
clear after a core reset.

Result words
------------

.. list-table:: Word A
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Content
   * - [63:62]
     - kind
     - 01
   * - [61:54]
     - window
     - Window number
   * - [53]
     - detected
     - Correlation peak passed the threshold test
   * - [52]
     - code_changed
     - The code spectrum was written since the previous result
   * - [51]
     - overrun
     - A window was discarded since the previous result
   * - [50]
     - dropped
     - A result was dropped since the previous result
   * - [49:44]
     - E
     - Correlation exponent, 0 to 40
   * - [43:34]
     - code phase
     - 0 to 1,023 chips
   * - [33:17]
     - peak
     - Correlation peak magnitude, W + 1 bits zero-extended
   * - [16:0]
     - mean
     - Noise mean, Sum >> 10

.. list-table:: Word B
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Content
   * - [63:62]
     - kind
     - 10
   * - [61:54]
     - window
     - Window number, as in word A
   * - [53:46]
     - bin
     - Doppler bin, 0 to 255
   * - [45:40]
     - ED
     - Doppler exponent, 0 to 14
   * - [39:23]
     - Doppler peak
     - Magnitude, W + 1 bits zero-extended
   * - [22:17]
     - 
     - 0
   * - [16:0]
     - Doppler mean
     - SumD >> 8

For a window without detection, bin, ED, Doppler peak and Doppler mean are 0
in word B. The code phase, peak and mean of such a window are still reported.
The true magnitudes are peak x 2^E and Doppler peak x 2^ED in the units of
the differential product and of the partial sums.

AHB-Lite slave
==============

The slave serves a 64 KB map in ``clk_fabric``. A transfer is taken in its
address phase when ``ahb_hsel`` and ``ahb_hready`` are high.

* IDLE and BUSY transfers get a zero-wait OKAY response, except in the
  cycles that section Resets at the ports excludes.
* Only word accesses are served. ``ahb_hsize`` must be 010 and
  ``ahb_haddr[1:0]`` must be 00, or the transfer ends with ERROR and does
  nothing.
* A NONSEQ or SEQ transfer of another size, or one that comes before both
  halves of the bridge are out of reset, is refused by the slave itself
  after one wait state, without a trip through the bridge. Any other NONSEQ
  or SEQ transfer is passed through the bridge to ``clk_core``, decoded and
  performed there, and the slave holds ``ahb_hreadyout`` low until the answer
  returns. The number of wait states depends on the phase of the two clocks
  and is not fixed. A write takes at least 9 ``clk_core`` cycles from one to
  the next.
* The transfer then ends OKAY or with the two-cycle ERROR response
  (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).
  ``ahb_hrdata`` is valid in the last cycle of an OKAY read.
* A transfer that ends with ERROR has no effect, except a code-spectrum or
  twiddle-table write that a core reset meets (section Shared resources and
  ordering).

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 36

   * - Address
     - Words
     - Content
     - Access
   * - 0x0000 to 0x0014
     - 6
     - Registers
     - See Registers
   * - 0x0100 to 0x017C
     - 32
     - Code chips, word i at 0x0100 + 4i
     - RW, writes ERROR while a window runs
   * - 0x0400 to 0x07FC
     - 256
     - Twiddle table, word k at 0x0400 + 4k
     - RW, ERROR while a window runs
   * - 0x1000 to 0x1FFC
     - 1,024
     - Code spectrum, word p at 0x1000 + 4p
     - RW, ERROR while a window runs
   * - Any other address
     - 
     - 
     - ERROR

The word formats of the code chips, twiddle table and code spectrum are given
in the specification, section Memories. The code chips are flops and are
cleared by the core reset. The twiddle table and code spectrum are SRAM. They
keep their contents through either reset, except as section Shared resources
and ordering gives for a core reset during a write, and are undefined after
power-up, so software must write both before it sets ENABLE.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xAC01_1001 (W = 16)
     - [31:16] 0xAC01, [15:8] W, [7:0] 0x01
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] ENABLE
   * - 0x0008
     - THRESHOLD
     - RW
     - 0x40
     - [7:0] threshold, unsigned with four fraction bits
   * - 0x000C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] result queue not empty, [2] code_changed pending,
       [11:8] words in the queue (0 to 8), [23:16] windows started
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] RESULT, [1] OVERRUN, [2] DROPPED
   * - 0x0014
     - IRQ_STATUS
     - W1C
     - 0
     - [0] RESULT, [1] OVERRUN, [2] DROPPED

Bits not listed read as 0 and ignore writes. Writes to ID and STATUS end OKAY
and change nothing. The registers are in ``clk_core`` and take their reset
values on the core reset. A register write or W1C takes effect at the rising
edge that ends R, the ``clk_core`` cycle in which the bridge passes the
access to the registers, and a register read returns the values held in R.
R is the cycle before the landing cycle of section Code-spectrum writes
during a window.

* STATUS.BUSY is high while the engine holds a window (engine cycles 0 to N).
  STATUS[23:16] counts the windows started since the core reset, modulo 256,
  so a result carries the value that this field had before its window
  started. STATUS[11:8] counts the queue words and excludes the output flop.
* IRQ_STATUS.RESULT is set when a result enters the queue, OVERRUN when a
  window is discarded and DROPPED when a result is dropped. Writing 1 to a
  bit clears it. An event in cycle R of the clearing write leaves the bit
  set.
* THRESHOLD is used at the correlation decision. A write performed during a
  window may apply to that window or to the next one (the order is free), so
  change it between windows.

Interrupt
---------

``irq`` is high while any bit of IRQ_STATUS is set together with the same bit
of IRQ_ENABLE. That level is formed in a ``clk_core`` flop, passed through a
two-flop synchronizer into ``clk_fabric`` and driven from a flop. It follows the core-domain level within four
``clk_fabric`` cycles, so it can still be high for a few cycles after the OKAY
of the write that clears its cause.

Shared resources and ordering
=============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - AHB read or write of the code spectrum or twiddle table while a
       window runs
     - ERROR, no effect. A window runs from the handover cycle to engine
       cycle N inclusive, judged in the ``clk_core`` cycle in which the
       bridge performs the access. Near either end of that span the outcome
       is free between this ERROR and an OKAY access performed outside the
       window, and the window's result is the same in both cases.
   * - AHB write of the code chips while a window runs
     - ERROR, no effect, with the same span. Reads of the code chips are
       served at any time. A window therefore uses one chip set throughout.
   * - Ingress and the engine on a sample buffer
     - They never share a buffer. A window that completes while the engine
       is busy is discarded whole (overrun).
   * - A work-bank read and a write in flight to the same position
     - The read stalls in its own cycle and issues after the write. This
       never happens in the natural butterfly order and is seen at the ports
       only as a larger N.
   * - A new result and a full queue
     - The whole result is dropped, with the dropped flag and
       IRQ_STATUS.DROPPED. A word leaving the queue in the push cycle does not
       make room.
   * - A flag event in the cycle of the push that reports the flags
     - The event is reported in the following result.
   * - An IRQ_STATUS event and a W1C write of the same bit
     - The bit stays set.
   * - A THRESHOLD or CONTROL write and a running window
     - THRESHOLD as above. Clearing ENABLE does not stop the window that the
       engine holds.
   * - Core reset during a bridge transfer
     - An access that the core had not acknowledged when the reset came ends
       with ERROR, and is never performed after the ERROR and never twice. An
       access that the core acknowledged just before the reset can still end
       with OKAY, up to four ``clk_fabric`` cycles (80 ns) after the
       assertion, because the acknowledge is already crossing. A register
       written so is then reset. A core reset asserted between the address
       phase of a code-spectrum or twiddle-table write and its response
       leaves that whole table undefined, even when the access ends with
       ERROR, so write the table again before you set ENABLE.
   * - Fabric reset during a bridge transfer
     - The master sees wait states while the reset is held and then the
       ERROR response that follows the release. A request that the core has
       not yet performed is dropped. One already performed stays performed,
       once.
   * - An access before both halves of the bridge are out of reset
     - ERROR, no effect. This includes an access whose address phase is
       taken at the first or second ``clk_fabric`` rising edge after either
       reset port rises.

Resets at the ports
===================

Each reset is active low, must be held for at least 160 ns and may be
asserted at any time, alone or with the other. The specification, section
Resets, gives the arithmetic behind the length.

While ``core_rst_n`` is low, no sample is accepted, ``res_valid`` is low and
the registers, the code chips and the result queue take their reset values.
The slave keeps running and answers all accesses with ERROR.

While ``fabric_rst_n`` is low, ``ahb_hreadyout`` and ``ahb_hresp`` are 0 and
``irq`` is low. No transfer is accepted. The core domain keeps running, so
samples are accepted, windows are processed and results leave on the link.

After ``fabric_rst_n`` rises, the slave first gives one two-cycle ERROR
response. It ends any data phase left pending by the reset. The bus ignores
it when the slave is not selected. While ``fabric_rst_n`` is low, and at the
first five ``clk_fabric`` rising edges after it rises, an IDLE or BUSY
transfer must not select the slave, because the response would fall on it.
A NONSEQ or SEQ transfer there ends with ERROR. The slave then idles and
answers ERROR until both halves of the bridge are out of reset. An access
whose address phase comes 12 ``clk_fabric`` cycles or more after the later of
the two releases is served normally.

Second revision
===============

The second revision, ``dolomite_acq_eco``, has the same ports, map, registers
and result words as the first, with these differences:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - First revision
     - Second revision
   * - AHB write of the code spectrum while a window runs
     - ERROR, no effect
     - Performed, ends OKAY after the wait states of a register write
   * - ID reset value and read value
     - 0xAC01_1001 (W = 16), [7:0] 0x01
     - 0xAC01_1002 (W = 16), [7:0] 0x02
   * - Longest window N
     - 12,450
     - 12,450 plus one cycle per write stall, at most 12,580

Reads of the code spectrum, every twiddle-table access and code-chip writes
still end with ERROR while a window runs, with the span and the free outcome
at its ends given in section Shared resources and ordering. Code-chip reads
are served at any time.

Code-spectrum writes during a window
------------------------------------

A code-spectrum write lands, that is takes port 0 of its macro, in the
``clk_core`` cycle after the one in which the bridge passes it to the core
registers, as between windows. Address bit 11 selects the macro. With both
clocks at their nominal periods the landing cycle begins at the eighth
``clk_core`` rising edge after the ``clk_fabric`` edge that takes the address
phase, 93.3 to 106.7 ns after it, or at the seventh when a ``clk_core`` edge
falls exactly 40 ns after that edge. The transfer ends OKAY after 10 or 11
wait states at the nominal periods (9 or 10 with ``clk_core`` at 11.111 ns),
as a register write does, so the bus is never held longer than
for any other access. Writes land at least 16 ``clk_core`` cycles apart at the
nominal periods.

A write whose landing cycle falls on a product slot that reads the same macro
(bit 9 of the slot's position equal to address bit 11) stalls the engine for
that one cycle, and every later event of the window, the push and N included,
comes one cycle later. A write to the other macro, or one that lands outside
the product pass, causes no stall. A product position uses the word as left
by every write that landed before it issued. The specification, section The
late change, gives the rule cycle by cycle.

The code_changed flag follows the first revision's rule. A write that lands
in engine cycle N - 1 or earlier is reported on that window's result, and one
that lands in the push cycle N or later on the next result that enters the
queue. The first result with code_changed clear after your last write is the
first computed with the new spectrum throughout.

Switching codes
---------------

The code chips still cannot be written while a window runs, so a code switch
takes these steps:

#. Write the new code spectrum. Windows can run meanwhile, and their results
   carry code_changed while they use a mix of the two spectra.
#. Clear CONTROL.ENABLE and read STATUS until BUSY is 0.
#. Write the new code chips.
#. Set ENABLE. The first result after this is the first with the new code in
   both the correlation and the despreader.

Resets during a code-spectrum write
-----------------------------------

A fabric reset that reaches the core half of the bridge before the core has
passed the write on drops it. A write already passed on is performed once.
In both cases you see wait states while the reset is held and then the ERROR
response that follows the release, as in the first revision.

A core reset during a code-spectrum write leaves the whole code spectrum
undefined, as in the first revision (section Shared resources and ordering).

The first revision's testbench, run on the second revision, differs in its
identity check (ID[7:0]) in every run and in the ``memories`` checks that
write the code spectrum during a window. Every other result word and N are the
same.

Metal stepping 1
================

From release 1.4 each revision also comes as a metal stepping, built from its
base layers with new metal on met1 to met3 alone. ``dolomite_acq_m1`` is the
first revision's stepping and ``dolomite_acq_eco_m1`` the second's. A stepping
has the ports, map, result words and timing of its base revision, and adds
one interrupt source, DETECTED, which tells software that a window found a
burst without reading the result link.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Base revisions
     - ``dolomite_acq_m1``
     - ``dolomite_acq_eco_m1``
   * - ID reset value and read value
     - 0xAC01_1001 (first), 0xAC01_1002 (second)
     - 0xAC01_1011
     - 0xAC01_1012
   * - ID[7:4], metal stepping
     - 0
     - 1
     - 1
   * - ID[3:0], base revision
     - 1 (first), 2 (second)
     - 1
     - 2
   * - IRQ_ENABLE
     - [0] RESULT, [1] OVERRUN, [2] DROPPED
     - [0] RESULT, [1] OVERRUN, [2] DROPPED, [3] DETECTED
     - as ``dolomite_acq_m1``
   * - IRQ_STATUS
     - [0] RESULT, [1] OVERRUN, [2] DROPPED
     - [0] RESULT, [1] OVERRUN, [2] DROPPED, [3] DETECTED
     - as ``dolomite_acq_m1``

Software tells the four apart by ID[7:0] and should test ID[7:4] before it
uses bit 3 of either interrupt register. In a base revision that bit reads 0
and ignores writes.

DETECTED
--------

IRQ_STATUS.DETECTED is set when a result whose word A has detected = 1 enters
the result queue. It is set at the rising edge of ``clk_core`` that ends the
push cycle N, the same edge that sets RESULT, so a read of IRQ_STATUS never
sees DETECTED without RESULT for that result. A result without detection
leaves it as it is. IRQ_ENABLE.DETECTED and IRQ_STATUS.DETECTED share every
other rule of bits 0 to 2: both reset to 0 on the core reset, IRQ_ENABLE[3]
is written and read back, IRQ_STATUS[3] is cleared by writing 1 to it, and
``irq`` is high while both are set. The level is formed in the same
``clk_core`` flop, one cycle after the register edge, and ``irq`` follows that
flop within four ``clk_fabric`` cycles, as for bits 0 to 2. Bits 31:4 of both
registers read 0 and ignore writes.

Software written for a base revision can run on a stepping if it writes to
IRQ_ENABLE only the bits that it serves. A driver that writes 0xFFFF_FFFF to
IRQ_ENABLE and clears IRQ_STATUS with 0x7 leaves DETECTED set and ``irq``
high after the first detected result, so clear IRQ_STATUS with the value that
you read from it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A detected result enters the queue in the cycle of a W1C write that
       clears DETECTED
     - DETECTED stays set, as for bits 0 to 2.
   * - A detected result is dropped because fewer than 2 words are free in
       the push cycle
     - DETECTED is not set. DROPPED is set, and the next result that enters
       the queue carries the dropped flag. A word leaving the queue in the
       push cycle does not make room, so a detected result pushed into a
       full queue never sets DETECTED, even while a word is taken.
   * - A detected result and a core reset
     - The core reset clears DETECTED and IRQ_ENABLE.DETECTED with the rest
       of the registers. A result pushed before the reset has no trace after
       it. ``irq`` falls within four ``clk_fabric`` cycles of the assertion.
   * - An undetected result that enters the queue
     - RESULT is set and DETECTED is left as it was.
   * - DETECTED set while IRQ_ENABLE.DETECTED is 0
     - ``irq`` does not rise for it. Setting IRQ_ENABLE.DETECTED later raises
       ``irq`` while DETECTED is still set.
