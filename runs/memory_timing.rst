=============
Memory timing
=============

Until release 1.4 every path through an SRAM macro was timed with the kit's
typical-only Liberty under a 10% derate. This record gives the
characterization that replaces it (specification, Memory timing views): how
far its harness can be trusted, the circuits and their reduction, the input
stage's tables, the read tables and the views written from them, and what the
views do to release 1.4's layouts in sign-off. Every figure names the run
that made it. Every simulation ran in ngspice 45 with the kit's
``libs.tech/combined`` models, from the scripts in ``scripts/memchar/``. The
tables and views are those of commit 79d65be; the sign-off and path figures
come from runs of commit 3137802 on release 1.4's layouts, but for those of
Rebuilding the base, which name their commits.

Harness check
=============

The harness (``scripts/memchar/harness.py``) was first run on cells of
sky130_fd_sc_hd against the kit's Liberty at each corner
(``make memory-harness``, 3 min 34 s on four threads). The first run used the
kit's schematic netlist of each cell, which has no drain or source geometry:
59 of 126 figures missed, and ``dfxtp_1``'s clock-to-Q came out 33 to 40%
fast at tt. With Magic's extraction of each cell's own layout the flop moved
to within 2 to 8% at tt, but the check still misses at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures outside 5% or 2 ps
     - Largest fast error (delay)
     - Largest slow error (delay)
     - Chain of nine ``inv_1``, fanout of four (rise, fall)
   * - ss_100C_1v60
     - 33 of 44
     - -20.7% (``nand2_1`` fall)
     - +16.1% (``inv_1`` rise)
     - -1.3%, -4.7%
   * - tt_025C_1v80
     - 27 of 44
     - -4.1% (``inv_1`` fall)
     - +23.1% (``inv_1`` rise)
     - +7.6%, +4.6%
   * - ff_n40C_1v95
     - 37 of 44
     - none
     - +40.0% (``inv_1`` rise)
     - +22.1%, +18.3%

The errors are nearly constant over slew and load and follow the device, not
the cell: the hvt pull-ups are slow and, at ss, the pull-downs fast. The two
model sets of the kit disagree with each other as well: a 1/0.15 um
``pfet_01v8_hvt`` drives 134 uA at tt and 164 uA at ff with
``libs.tech/combined``, and 148 and 223 uA with ``libs.tech/ngspice``. With
the latter the errors move to -15 to +11% at ff and -13 to +26% at ss, so
neither set reproduces the cell Liberty within 5%. The check stays a listed miss
(pending row ``memory_harness``), and its errors set the macros' derate:
1.05 x 1.207 = 1.267 late and 0.95 x 0.600 = 0.570 early (design review,
R9-4). Both bad inputs fail as they must: the ss Liberty with tt models
(38 of 44 figures off, clock-to-Q 39% fast) and ss models at 27 C (37 of 44).
CI runs the check at tt and holds its 44 figures to the committed record
(``make memory-harness-ci``); a run on ss models is refused
(``make memory-harness-fails``).

Circuit and reduction
=====================

Magic extracted each macro's ``mag`` hierarchy in 75 s (256 words) and about
2 minutes (512 words). 5,845 and 7,919 nets matched the kit's netlist; 24
extracted nets had no partner (27.3 fF in all, 5.6 fF at most). The bit and
word lines measure:

.. list-table::
   :header-rows: 1

   * - Line
     - Layer
     - R per cell
     - C per cell
     - Whole line, 128 cells
   * - ``bl0``, ``br0``, ``bl1``, ``br1``
     - met1, 0.18 um
     - 1.37 ohm
     - 1.27 to 1.70 fF
     - 176 ohm, 163 to 218 fF
   * - ``wl0``, ``wl1``
     - met2, 0.24 um
     - 1.63 ohm
     - 1.97 and 2.19 fF
     - 208 ohm, 252 to 280 fF (512 words)

The reduced 256-word circuit (30,118 transistors) was compared with the whole
macro (143,910), both with the same wiring, on a read of 0xFFFFFFFF at
address 0 that follows a read of the same word, at tt:

.. list-table::
   :header-rows: 1

   * - Figure
     - Reduced
     - Whole macro
     - Error
   * - Clock fall to ``dout`` 50%, slowest bit
     - 5.3315 ns
     - 5.3324 ns
     - -0.02%
   * - Clock fall to sense enable
     - 5.262 ns
     - 5.245 ns
     - +0.34%
   * - Bit-line swing at the sense amplifier's enable
     - 1.328 V
     - 1.304 V
     - +1.8%
   * - Supply charge over the cycle
     - 36.91 pC
     - 37.55 pC
     - -1.7%

The whole macro took 85 minutes on two threads. The 512-word macro and the
other corners were not compared.

Input stage
===========

``scripts/memchar/inputs.py`` extracts each macro's input flop from the
macro's own layout, finds its setup and hold by bisection to 5 ps with the
kit's criterion (Q within 10% of its rail, clock-to-Q at most 10% longer),
with its real load, and moves them to the clock pin by the insertion delay of
the port's clock driver with its real load (47 flops on the 512-word port 0,
10 on port 1, 46 on the 256-word port 0). The six tables took 17 to 31
minutes each on a shared machine, plus the clock driver's runs. Only the bit
with the heaviest load of each bus was simulated (``addr0[7]`` with 54.7 fF,
``din0[29]``, ``wmask0[3]``, ``addr1[7]``). The driver gives the flops the
same slew at every pin slew within 0.1 ps, so the flop was simulated at that
one slew.

.. list-table:: Insertion from the clock pin to the flops' clock, ns, at pin
   slews 0.03, 0.2 and 0.4 ns
   :header-rows: 1

   * - Corner
     - 512 words, port 0
     - 512 words, port 1
     - 256 words, port 0
   * - ss_100C_1v60
     - 0.515, 0.592, 0.672
     - 0.449, 0.527, 0.607
     - 0.504, 0.581, 0.662
   * - tt_025C_1v80
     - 0.359, 0.406, 0.436
     - 0.308, 0.355, 0.385
     - 0.351, 0.398, 0.428
   * - ff_n40C_1v95
     - 0.281, 0.301, 0.303
     - 0.241, 0.261, 0.263
     - 0.275, 0.294, 0.297

.. list-table:: Setup and hold at the pins, ns, data slew 0.3 ns and clock
   slew 0.2 ns, data rising / falling
   :header-rows: 1

   * - Macro, port, groups
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - 512 words, port 0, all groups (within 3 ps)
     - -0.353 / -0.340
     - 0.439 / 0.356
     - -0.184 / -0.131
     - 0.231 / 0.141
   * - 512 words, port 1, ``addr1`` and ``csb1``
     - -0.258 / -0.291
     - 0.351 / 0.314
     - -0.128 / -0.101
     - 0.178 / 0.114
   * - 256 words, port 0, all groups
     - -0.329 to -0.349 / -0.326
     - 0.432 / 0.342
     - -0.165 to -0.178 / -0.122
     - 0.225 / 0.135

The kit's view gives a setup of 0.103 ns and a hold of -0.056 ns at every
slew. The measured hold is 0.2 to 0.5 ns larger, because the flops see the
clock 0.25 to 0.67 ns after the pin. On release 1.4's layout the worst hold
slack into a macro pin at ff is +0.235 ns with the kit's view (``make
memory-paths MEMORY_VIEWS=kit``), so with the measured hold and the 1.267
derate those pins would miss by about 0.1 ns until the flow repairs hold
against the measured views. What the input stage leaves out: the resistance
of the wire from the pin to the flop (its capacitance counts as pin
capacitance), the skew between flops on the clock net, the wiring of ``cs``
and ``we`` inside the control logic (not extracted), and a check of the
found setup and hold on the whole macro.

Reads
=====

``make memory-measure`` ran 18 reads (``scripts/memchar/measure.py``): each
macro's port at each corner at clock slews of 0.03 and 0.4 ns, on the reduced
circuit of the port's two far words with the extracted wiring, with ``dout``
loads of 0.002 to 0.12 pF spread over the 32 bits. Each run took 1.1 to 1.9
hours on one thread (ss 1.3 to 1.6 hours, tt 1.1 to 1.4, ff 1.4 to 1.9), with
13 runs side by side; the tables hold each run's time and an excerpt of its
log. The solver profile is KLU with ``reltol`` 1e-4, which reproduced the
cell profile within 0.06% on the marginal far read where the looser profile
did not (specification, Measurement as run). The testbench cycles are 40,
20 and 14 ns at ss, tt and ff, at half duty, since the macros need about
that much.

.. list-table:: Measured arcs (``views/tables``), ns; delays from the
   falling edge at 0.002 to 0.12 pF and both clock slews
   :header-rows: 1

   * - Macro, port, corner
     - Clock to ``dout``
     - ``dout`` transition
     - ``dout`` hold arc from the rising edge
     - Minimum high / low pulse
     - Minimum period
   * - 512 words, port 0, ss
     - 10.08 to 10.83
     - 0.40 to 1.07
     - 8.97 to 10.32
     - 8.80 / 13.00
     - 26.00
   * - 512 words, port 1, ss
     - 10.76 to 11.52
     - 0.11 to 1.03
     - 5.22 to 6.39
     - 9.83 / 13.72
     - 27.45
   * - 256 words, port 0, ss
     - 9.66 to 10.40
     - 0.59 to 1.07
     - 4.00 to 4.75
     - 8.56 / 12.52
     - 25.03
   * - 512 words, port 0, tt
     - 5.83 to 6.43
     - 0.78 to 1.19
     - 5.80 to 6.41
     - 5.41 / 7.93
     - 15.85
   * - 512 words, port 1, tt
     - 6.00 to 6.58
     - 0.25 to 0.81
     - 3.36 to 3.84
     - 6.03 / 8.06
     - 16.12
   * - 256 words, port 0, tt
     - 5.51 to 6.09
     - 0.84 to 1.27
     - 2.37 to 2.90
     - 5.25 / 7.55
     - 15.10
   * - 512 words, port 0, ff
     - 4.03 to 4.55
     - 0.58 to 0.89
     - 4.39 to 4.72
     - 3.84 / 5.75
     - 11.51
   * - 512 words, port 1, ff
     - 4.13 to 4.63
     - 0.12 to 0.72
     - 2.47 to 2.70
     - 4.24 / 5.82
     - 11.64
   * - 256 words, port 0, ff
     - 3.80 to 4.31
     - 0.63 to 0.94
     - 1.66 to 1.90
     - 3.72 / 5.49
     - 10.97

The clock-to-data against load at the three corners is plotted in
``runs/memory_timing_clock_to_data.png`` (``make memory-plot``, from
``scripts/memchar/plot.py``), with the kit's typical view for comparison.

Three more runs at ss with the tables' profile and a 0.4 ns clock slew read
the four corner words of each macro (rows 0 and 127, mux positions 0 and the
last), and on the 512-word macro each port with the other on the same row
(``measure.py run --kind extra``, 1.2 to 2.1 hours each). Every read was
right, and every one was 0.4 to 1.8% faster than the table's far-word figure
at the same load: port 0 with port 1 reading the same word or row within
0.7%, port 1 with port 0 writing the same row within 1.2% (the ss tables'
notes). So the far two words bound the array at ss; tt and ff were not run.

Wrong reads at ss
-----------------

At ss every run returned wrong words on reads that follow a read of the
opposite value at the far rows: port 0 reading ones after zeros (word 511 of
the 512-word macro, word 255 of the 256-word macro) and port 1 reading zeros
after ones (words 3 and 4), all 32 bits each, at both clock slews. Port 0
reading zeros after ones (words 508 and 254) was right. At tt and ff every
read was right. The cause is the one seen at tt before: the column mux
passes the precharged bit line to the sense amplifier only up to about a
threshold below the supply, and the sense amplifier's inputs keep the last
read's levels, so the opposite value must first pull its bit line through
that step; at ss the split at the sense enable is too small and the latch
keeps the old word. The tables hold the reads that were right and list the
wrong ones (``checks.wrong_reads``); no Liberty arc can carry a wrong read.
The circuit lumps coupling to ground (R9-7), which may make this read worse
than silicon would; it was not bounded. Pending row ``memory_reads``.

Against the kit's typical view
------------------------------

.. list-table:: tt, 512 words, port 0 (the 256-word macro is alike)
   :header-rows: 1

   * - Figure
     - Kit typical view
     - Measured
     - Why
   * - Clock to ``dout`` after the falling edge
     - 0.383 to 0.529 ns
     - 5.83 to 6.43 ns
     - The sense enable fires 5.75 ns after the falling edge: the replica
       bit line, about 0.25 pF of extracted wiring, discharges through one
       replica cell, and the precharge has left it short of the supply.
   * - ``dout`` transition
     - 0.002 to 0.016 ns
     - 0.78 to 1.19 ns
     - ``dout`` follows the sense amplifier's latch as it regenerates from
       a split of tenths of a volt; it is slowest at the lightest loads.
   * - Minimum pulse width, period
     - 0.978 ns, 1.956 ns
     - 5.41 / 7.93 ns, 15.85 ns
     - The precharge is released 4.9 ns after the rising edge and the data
       is valid 7.2 ns after the falling edge.
   * - Setup and hold of ``addr0``
     - 0.103 and -0.056 ns at every slew
     - -0.18 to -0.33 and 0.26 to 0.41 ns
     - The input flops see the clock 0.36 to 0.44 ns after the pin.
   * - Pin capacitance of ``clk0``, ``addr0``
     - 6.89 fF, 6.89 fF
     - 6.59 fF, 12.31 fF
     - Measured as charge over swing on the extracted input stage.
   * - Energy of a read, a write
     - 27.6 pJ per clock cycle (13.8 per edge), the same for every access
     - 116.3 pJ, 125.3 pJ (deselected 6.3 pJ)
     - All 128 columns of the row swing their bit lines by about 1.3 V,
       and the precharge restores them.
   * - Leakage
     - 0.0177 mW
     - 0.0019 mW
     - See below: the measured leakage is not trusted.

Energy and the 5 mW of the IR drop target
=========================================

``scripts/memchar/workload_power.py`` takes sign-off's activity of the bench's
workload on release 1.4's layouts (each configuration's ``activity.tcl``) and
the tt energies, counting every selected cycle at the larger of a read and a
write:

.. list-table:: SRAM power in the bench's workload at tt, mW per macro
   :header-rows: 1

   * - Macro
     - 75 MHz
     - 90 MHz
   * - ``u_work_bank0`` and ``u_work_bank1``
     - 5.52
     - 6.51
   * - ``u_work_bank2`` and ``u_work_bank3``
     - 5.35
     - 6.31
   * - ``u_twiddle``
     - 3.14
     - 3.71
   * - ``u_sample_buffer0`` and ``u_sample_buffer1``
     - 1.08 to 1.12
     - 1.28 to 1.33
   * - ``u_code_spectrum0`` and ``u_code_spectrum1``
     - 0.73
     - 0.87

The four work banks exceed the 5 mW per SRAM that the IR drop target assumes,
by up to 10% at 75 MHz and 30% at 90 MHz (first revision; the second
revision's workload gives at most 5.16 mW at 75 MHz). The IR drop target stays as
specified; release 1.4's drop with 5 mW per SRAM was 0.046% and 0.050% of
the rail, so 6.5 mW does not threaten the 3% target, but sign-off's IR figure
has not been rerun at the measured power.

Leakage is the weakest figure of the tables: the quiet window at the end of
each run gives 0.0019 mW at tt but 0.0028 mW at ff (-40 C) on the 512-word
macro, and more at tt than at ss on the 256-word macro, so switching has
not ended in that window. No check reads the leakage.

Paths through the macros, before and after
==========================================

``make memory-paths`` times release 1.4's eight layouts (sign-off's own
layout database and parasitics of each) with the kit's view under its 10%
derate (before, ``MEMORY_VIEWS=kit``) and with the measured views under the
1.267 and 0.570 derates (after), and
``scripts/memory_before_after.py`` gives the worst path of each class:

.. list-table:: Worst slack through the macros at ss_100C_1v60, ns, kit view (before) and measured views (after), over the four configurations of each grade
   :header-rows: 1

   * - Class
     - Setup 75 MHz, before / after
     - Setup 90 MHz, before / after
     - Hold, before / after
   * - Read data of port 0 to its capture flop
     - +1.549 / -11.590
     - +0.438 / -12.701
     - +5.644 / +2.484
   * - Read data of port 1 (sample buffers and work banks)
     - +2.934 / -10.647
     - +1.823 / -11.758
     - +5.570 / +2.713
   * - Address, data, mask and selects into port 0
     - +4.227 / +4.737
     - +2.005 / +2.515
     - +0.724 / +0.304
   * - Address and select into port 1
     - +4.611 / +4.995
     - +2.389 / +2.773
     - +0.827 / +0.486
   * - Stall path into the work banks' selects
     - +4.611 / +4.995
     - +2.389 / +2.773
     - +0.845 / +0.411

.. list-table:: Worst slack through the macros at tt_025C_1v80, ns, kit view (before) and measured views (after), over the four configurations of each grade
   :header-rows: 1

   * - Class
     - Setup 75 MHz, before / after
     - Setup 90 MHz, before / after
     - Hold, before / after
   * - Read data of port 0 to its capture flop
     - +3.567 / -3.742
     - +2.456 / -4.853
     - +5.718 / +1.418
   * - Read data of port 1 (sample buffers and work banks)
     - +4.299 / -3.072
     - +3.188 / -4.183
     - +5.681 / +1.756
   * - Address, data, mask and selects into port 0
     - +8.267 / +8.644
     - +6.045 / +6.422
     - +0.388 / +0.041
   * - Address and select into port 1
     - +8.740 / +9.065
     - +6.518 / +6.843
     - +0.443 / +0.175
   * - Stall path into the work banks' selects
     - +8.740 / +9.065
     - +6.518 / +6.843
     - +0.412 / +0.069

.. list-table:: Worst slack through the macros at ff_n40C_1v95, ns, kit view (before) and measured views (after), over the four configurations of each grade
   :header-rows: 1

   * - Class
     - Setup 75 MHz, before / after
     - Setup 90 MHz, before / after
     - Hold, before / after
   * - Read data of port 0 to its capture flop
     - +4.425 / -0.528
     - +3.314 / -1.639
     - +5.785 / +0.936
   * - Read data of port 1 (sample buffers and work banks)
     - +4.858 / -0.068
     - +3.747 / -1.179
     - +5.767 / +1.254
   * - Address, data, mask and selects into port 0
     - +9.974 / +10.292
     - +7.752 / +8.070
     - +0.235 / -0.048
   * - Address and select into port 1
     - +10.336 / +10.635
     - +8.114 / +8.413
     - +0.282 / +0.046
   * - Stall path into the work banks' selects
     - +10.336 / +10.635
     - +8.114 / +8.413
     - +0.235 / -0.048

The read data now misses by 10.6 to 12.7 ns at ss at either grade, by 3.1 to
4.9 ns at tt and even by 0.07 to 1.64 ns at ff; the address, data and select
paths into the macros gain 0.3 to 0.5 ns of setup (the measured setup at the
pins is negative), and their hold at ff falls from +0.235 to -0.048 ns
(the measured hold at the pins is 0.11 to 0.44 ns, under the 1.267 derate).

Sign-off with the measured views
================================

Each configuration's timing group was run on release 1.4's layouts with the
measured views (``signoff run signoff/CONFIG.toml --only timing``, each with
its own ``--out``; excerpts in ``runs/memory_timing_signoff.txt``). All eight
fail in ``slack`` and ``electrical``; parasitics, corners, clocks,
constrained, exceptions and sdc pass.

.. list-table:: Sign-off figures with the measured views, ns (first revision;
   the other three configurations of each grade are within 0.02 ns)
   :header-rows: 1

   * - Item
     - 75 MHz
     - 90 MHz
   * - Setup at ss, tt, ff (worst, read data of ``u_code_spectrum0``)
     - -11.590, -3.742, -0.528
     - -12.701, -4.853, -1.639
   * - Endpoints missing setup at ss
     - 448 of 10,095
     - 448 of 10,095 or more
   * - Macro clock pulse width at ss, tt, ff
     - -7.045, -1.405, +0.816
     - -8.156, -2.516, -0.295
   * - Macro minimum period at ss, tt, ff
     - -14.113, -2.791, +1.697
     - -16.335, -5.013, -0.525
   * - Hold at ff (into ``u_work_bank2``'s ``csb0``)
     - -0.047, 9 endpoints
     - -0.047, 9 endpoints
   * - Slew over 0.75 ns at ss (``dout`` pins and their nets)
     - 838 pins, up to 2.258 ns
     - the same

Neither grade holds with measured memory timing, at ss or at tt. Only the
75 MHz grade's pulse-width and period checks hold, at ff alone.

Fixes at the cause
==================

The read data misses because the macros themselves are slow, not because of
the wire or the clock tree: at ss the sense enable fires 9.9 to 10.6 ns after
the falling edge, against a low phase of 6.67 ns at 75 MHz (5.56 ns at
90 MHz), and the macros need a period of 25.0 to 27.4 ns (15.1 to 16.1 ns at
tt). The issue's order of fixes was worked through on the paths
(``scripts/memory_attempts.py`` on the measured paths of all eight layouts;
each figure is a reported slack moved by the clock shift, no layout was
built for these):

.. list-table:: The three attempts at ss, ns (first revision; the others
   within 0.03 ns)
   :header-rows: 1

   * - Attempt
     - Read data, 75 / 90 MHz
     - Inputs into the macros, 75 / 90 MHz
     - Macro pulse width and period
   * - As built (clock insertion at the macro pins 4.97 ns)
     - -11.590 / -12.701
     - +4.756 / +2.534
     - -7.057 and -14.113 / -8.168 and -16.335
   * - 1. Macro clock pins taken from the root of ``clk_core`` (the read
       gains all 4.97 ns of insertion, the inputs lose it)
     - -6.619 / -7.730
     - -0.215 / -2.437
     - unchanged
   * - 2. Macros on the inverted clock (the read gains half a period, the
       inputs lose it; cycles per window unchanged)
     - -4.923 / -7.146
     - -1.910 / -3.022
     - unchanged
   * - 3. Any clock of the grade's period for the macros, of any duty or
       phase (a pulse shaper or an own clock gate)
     - n/a
     - n/a
     - the period alone misses by 14.113 / 16.335: no clock of 13.333 or
       11.111 ns works these macros at ss

Attempts 1 and 2 together would leave the read at about +0.05 ns at 75 MHz
but the inputs at -6.9 ns, and neither touches the macros' own pulse width
and period. The capture flops, the read data's wire and buffers and the
clock tree (R7-10, R7-11) move the read by tenths of a nanosecond against a
miss of 10.6 to 12.7 ns. No attempt that keeps the macros, one access per
``clk_core`` cycle and the grade's period can close; what limits every one is
the macros' own read time (sense enable 9.9 to 10.6 ns after the falling
edge, data valid 11.7 to 12.5 ns) and precharge (8.0 to 8.9 ns after the
rising edge) at ss, which is a property of the kit's macro, not of this
block. Closing needs another memory (a faster macro, or the same macros
interleaved so that each is accessed every other cycle, which changes the
architecture and the cycles per window), or a slower clock, which the
specification does not allow; both are decisions above this block. The
three attempts stand as pending rows with these figures.

Two misses are the flow's to repair: the hold of nine select and address
pins at ff (-0.047 ns, since release 1.4's layouts were repaired against the
kit's hold of -0.056 ns) and the slew of the read data's nets. The flow now
repairs against the measured views at each corner.

Rebuild trial with the measured views
-------------------------------------

The first revision was rebuilt once with the flow of commit 3137802 into a
build folder of its own (``make BUILD=build/views_trial finish``, about six
minutes) and its timing group run at both grades on that layout
(``signoff run signoff/dolomite_acq.toml -D build=build/views_trial --only
timing``, and the same for the 90 MHz configuration). Layout picture:
``runs/memory_timing_trial.png``.

.. list-table:: Rebuild trial against release 1.4's first revision, measured
   views on both, ns
   :header-rows: 1

   * - Figure
     - Release 1.4 layout, 75 / 90 MHz
     - Rebuilt, 75 / 90 MHz
   * - Setup at ss
     - -11.590 / -12.701
     - -8.736 / -9.847
   * - Setup at tt
     - -3.742 / -4.853
     - -2.312 / -3.423
   * - Setup at ff
     - -0.528 / -1.639
     - +0.337 / -0.774
   * - Hold at ff
     - -0.047
     - +0.087
   * - Slew at ss, pins over 0.75 ns, worst
     - 838, 2.258
     - 832, 1.428
   * - Macro pulse width and period at ss
     - -7.045, -14.113 / -8.156, -16.335
     - -6.821, -14.113 / -7.932, -16.335

Repair against the views buffers the read data's nets (2.9 ns of the read at
ss) and mends the hold at ff; the macros' own limits stay. Its placement
moved enough for the spare search to give 62 modules instead of release
1.3's 52. A second trial held release 1.3's 52 module sites; the spare
check then failed (64 findings), because placement, now chasing the macros'
read data, took the despreader's capture flops (``u_despread.buffer0_capture``
and ``buffer1_capture``) to the sample buffers' ``dout1`` pins between the
macros and the core's south edge, 460 to 583 um from the nearest
``clk_core`` spare flop.

Rebuilding the base
===================

A rebuilt base is a new base for both revisions: the late change and both
steppings run again on it by their scripted stages. The first ``make
signoff`` with the views (commit 00ac03d, held spare sites with five modules
added where they left cells or registers uncovered) built and signed off
the first revision, then stopped in the late change and in both steppings'
plans. The run was stopped there.

.. list-table:: First revision rebuilt with the measured views, sign-off of
   commit 00ac03d, ns
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open slack and electrical
     - the same
   * - Setup at ss (``u_sample_buffer0`` ``dout1`` to
       ``u_despread.buffer0_capture``)
     - -8.500
     - -9.611
   * - Setup at tt, ff
     - -2.246, passes
     - -3.357, -0.742
   * - Hold at ff
     - +0.096
     - +0.096
   * - Macro pulse width at ss, tt
     - -6.766, -1.248
     - -7.877, -2.359
   * - Macro minimum period at ss, tt
     - -14.113, -2.791
     - -16.335, -5.013
   * - Slew at ss, pins over 0.75 ns, worst
     - 832, 1.457
     - the same
   * - Own checks (overflow, scan flush, reset, floorplan, clocks, pin
       order, spares)
     - all pass (clock skew 0.296 ns at ss)
     - the same layout

The hold row of signoff/pending went, since nothing fails under it. Four
faults of the flow came out, each fixed by its scripted stage and tried on a
rebuilt base:

* The late change stopped on a spare flop's scan input (``ODB-0370``: a new
  flop joined a chain ahead of ``spare_m07_sdfrtp_0``, which is
  dont-touch). Underneath, its patch had grown to 330 cells, over the 150
  that the requirements allow: with the views, synthesis folded the hazard
  unit's ``stall`` into its loads, so no net of the start took the new stall
  and 98 of the 138 changed register inputs were rebuilt from copied cones
  (release 1.0's netlist had kept the net, and one substitution put 117
  points right). Synthesis and the layout now keep ``stall`` as one net
  (dont-touch, 12 loads), the patch frees it and a spare's scan input for its
  edits, the cone proofs get up to 48 rounds, and the change is judged
  against the start's own worst setup, which the macro reads set at about
  -10 ns. On the trial base the stall net takes the new logic in one
  substitution (110 points), and the change adds 70 cells and its repair 24,
  with one cell moved (limits 150 and 400).
* Holding release 1.3's spare sites covered the units where a change most
  likely lands no better than a fresh search: the register file's interrupt
  registers lay 111 um or more from any spare, so the stepping's plan could
  not reach them. No file names a spare of an earlier base (the late change
  adds its own cells, and each stepping computes its plan on its
  revision's layout), so a rebuilt base runs the search again. On the trial
  base it gives 58 modules, 928 spare cells (3.1% of the design's own
  30,422 cells) and 116 spare flops.
* With the free search the skew of ``clk_core`` at ss was 0.376 ns, over the
  clock check's 0.3 ns: the despreader's gated branch arrived 0.10 ns ahead of
  the ungated registers and 0.21 ns ahead of the datapath's. The tree
  builder's estimate put it 0.006 ns ahead, so the routed repair now measures
  each gated branch on the extracted wires and puts a ``clkbuf_8`` after a
  gate whose branch leads by more than 0.05 ns. On the trial base the skew at
  ss is 0.271 ns (4.233 to 4.504 ns). The floorplan check then met 20
  repeaters between chain 5's last flop and its port, over its tracer's 16
  levels, and follows 32 now.
* The steppings' plan found no usable net for ``request_read`` and the
  register write strobes on the new netlist, or only ones wired on met4. The
  plan now composes a missing function from those that exist, with spare
  gates, and tries other nets, polarities and spares before it fails.

The whole chain was then built again with the fixes (commit dc7061e for the
steppings, 4df0423 for the rest), by the targets that ``make signoff`` calls
(``make handoff``, ``make handoff-eco``, ``make dolomite_acq_m1-layout`` and
``make dolomite_acq_eco_m1-layout``), with every own check of ``make
signoff`` on each layout and sign-off's slack, electrical, frozen and goals
groups at 75 MHz (``--only``, each with its own ``--out``). That is not a
release: the whole sign-off of each configuration was not run. The first
revision is drawn in ``runs/memory_rebuild.png`` with its spare modules
ringed; four of them stand between the sample buffers and the south edge,
among the capture flops.

.. list-table:: The rebuilt chain, 75 MHz, ns (the steppings' setup and
   frozen rows from their builds before the reach rule, their slew row after
   it; excerpts in runs/memory_rebuild_signoff.txt)
   :header-rows: 1

   * - Figure
     - ``dolomite_acq``
     - ``dolomite_acq_eco``
     - ``dolomite_acq_m1``
     - ``dolomite_acq_eco_m1``
   * - Setup at ss (sign-off, work bank 3 read into the butterfly)
     - -8.663
     - -8.664
     - -8.662
     - -8.663
   * - Setup at tt (sign-off)
     - -2.251
     - -2.249
     - -2.251
     - -2.249
   * - Endpoints missing setup at ss
     - 448
     - 448
     - 448
     - 448
   * - Slew at ss, pins over 0.75 ns
     - 832
     - 832
     - 832 (835 before the reach rule)
     - 832
   * - Change
     - 58 spare modules, 928 spare cells
     - 93 cells added, 2 moved, 11 resized
     - 29 spares (8 as buffers), 56 nets on met1 to met3
     - the same plan, 56 nets
   * - Frozen (sign-off)
     - n/a
     - passes
     - passes
     - passes
   * - Own checks
     - all pass, skew 0.271 at ss
     - all pass
     - all pass, proof included
     - all pass, proof included

Sign-off's pending rows for setup and slew name every miss of their kind,
so a miss that a change adds would stand under them unseen. The steppings'
reports were therefore compared pin by pin with the second revision's: the
first stepping build put three pins of a new net at 1.167 ns (an a21oi_2
standing in for a NAND2, driving its full reach), and the plan now gives an
AOI21 or OAI21 half a driver's reach, as a NOR. Neither stepping then adds a
pin over the slew limit or an endpoint that misses setup.

What failed or went unchecked
=============================

* Neither speed grade holds with measured memory timing (above); eight
  configurations fail sign-off's slack and electrical checks on release 1.4's
  layouts. Pending rows ``dolomite_acq*:slack`` and ``dolomite_acq*:electrical``.
* Reads of the opposite value at the far rows returned the old word at ss
  (pending row ``memory_reads``); they give no figure in the tables.
* The harness check misses at every corner; it is a listed miss.
* Release 1.5 is not cut: the one ``make signoff`` with the measured views
  (commit 00ac03d) stopped in the late change and the steppings' plans, and
  the base, the late change and the steppings with the fixes above were
  built as trials only. The hand-off views of release 1.4 are still the
  kit-view ones.
* The four-corner-word and shared-row runs (R9-2, R9-5) ran at ss only.
* The reduction was compared at tt on the 256-word macro only.
* Coupling is lumped to ground, wire resistance is not scaled by
  temperature, supplies are ideal, and ss at -40 C was not run (design
  review, R9-7, R9-9, R9-10, R9-13).
* The measured leakage is not consistent across corners (above).
* The ``dout`` transitions do not grow with load at the light loads, since
  ``dout`` follows the sense amplifier's regeneration; the tables hold them
  as measured.
* The views were not judged by sign-off's arcs and logic groups, which would
  simulate every arc of each macro again: the liberty group alone runs
  (``make check-memory-views``).
