=============
Memory timing
=============

Until release 1.4 every path through an SRAM macro was timed with the kit's
typical-only Liberty under a 10% derate. This record gives the
characterization that is to replace it (specification, Memory timing views)
as far as it has come: how far its harness can be trusted, the circuits and
their reduction, the input stage's tables, what the first reads say about the
macros, and the paths through the macros with the kit's view. Every figure names the
run that made it. Every simulation ran in ngspice 45 with the kit's
``libs.tech/combined`` models, from the scripts in ``scripts/memchar/``.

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

The read tables are not measured yet. The reduced 512-word circuit of two rows
(33,410 transistors) takes 1 to 1.5 minutes of simulation per clock cycle
with the looser solver profile and KLU, and ngspice's operating point without
KLU takes minutes alone. The first runs showed how slow the macros are:

* At a 10 ns clock cycle at tt the read never completed: the replica bit
  line, precharged only to 1.54 V in the 5 ns high phase, discharged through
  its one replica cell so slowly that the sense enable fired at the next
  rising edge. The testbench cycles went to 40, 20 and 14 ns at ss, tt and
  ff.
* On those cycles the sense enable fired about 10 ns after the falling edge
  at ss and 5.6 ns at tt, and some reads returned wrong words (at ss, the
  first read of word 511 after word 507 gave all zeros, and port 1's reads
  of words 3 and 4 gave the ones of word 0). The cause found at tt: the
  NMOS column mux passes a precharged bit line to the sense amplifier only
  up to about 1.16 V, and the sense amplifier's internal nodes keep the
  previous read's levels while its enable is low, so a read of the opposite
  value must pull its bit line below about 1.1 V before the enable. At the
  far row a read got a split of 0.15 V and latched the old value.
* The same read of a 1 after a 0 at the far row, at tt on a 20 ns cycle, is
  marginal on the wired circuit: the split at the sense enable is about
  50 mV either way, the read passes or fails from cycle to cycle, and the
  looser solver profile latches the old 0s where the cell tolerances read
  the 1s (``dout`` 5.83 ns after the falling edge at 0.002 pF and 6.34 ns at
  0.12 pF, and the hold arc 5.80 to 6.34 ns). Without the extracted wiring
  the sense enable comes at 2.8 ns with a full split. The extraction puts
  2.1 fF on one internal node of the sense amplifier and 3.2 fF on the
  other, and lumps coupling to ground (R9-7), which may make the read worse
  than it is. No table is written until every read is right, and the
  looser profile is not yet shown to be safe for the tables.
* Reads of a 1 after a 1, which are right, took 9.8 to 11.5 ns from the
  falling edge to ``dout`` at ss on the four-word circuit (rows 0 and 127,
  mux positions 0 and 3), with the looser profile and before the testbench
  started both ports deselected, so these figures are indicative only:

  .. list-table::
     :header-rows: 1

     * - Run at ss, clock slew 0.4 ns
       - ``dout`` after the falling edge, 0.002 to 0.12 pF
     * - 512 words, port 0
       - 10.20 to 10.86 ns, rows 0 and 127 and mux 0 and 3 within 20 ps
     * - 512 words, port 0, port 1 reading the same row
       - the same
     * - 512 words, port 1
       - 9.99 to 10.23 ns, to 11.44 ns
     * - 512 words, port 1, port 0 writing word 3 of the same row
       - 10.81 to 11.48 ns (5.6% slower at 0.002 pF)
     * - 256 words, port 0
       - 9.77 to 9.86 ns, to 10.44 to 10.50 ns

* The ff runs did not leave ngspice's operating point in 40 minutes.
* The extraction adds capacitance to the sense amplifier's input (``bl_out``)
  at seven levels of the hierarchy, about 12 fF in all, and about 0.25 pF to
  the replica bit line. To see whether a net is counted at more than one
  level, Magic flattened its own hierarchical extraction of the 256-word
  array and bank (``make memory-flat-check``). The bit and word lines agree
  with the circuit's within 4% (``bl0`` 167.0 against 163.4 fF, ``br0`` 203.4
  against 199.5, ``bl1`` 218.2 against 211.8, ``br1`` 163.1 against 156.7,
  ``wl0`` and ``wl1`` 126.0 and 140.0 fF on both), and the replica bit lines
  carry 215 to 290 fF of wiring in the flat bank, so those lines are not
  counted twice. The check refuses the circuit's figures doubled
  (``make memory-flat-check-fails``). The sense amplifier's inputs were not
  compared. The circuit without any wiring, a lower bound, fires its sense
  enable 2.8 ns after the falling edge at tt, with a full split and every
  read right.
* The whole 256-word macro (no reduction) at tt gives ``dout`` 5.33 ns after
  the falling edge on a read that follows a read of the same word, with the
  bit lines swung by 1.3 V when the sense amplifier fires. After a
  full-swing read its precharge brings the low bit line back only to about
  1.45 V in a 10 ns high phase. ``dout`` leaves a 1 3.92 ns after the next
  rising edge when that cycle is selected, and holds when it is not.

The kit's view gives 0.38 to 0.53 ns for the same arc and a minimum period of
1.96 ns. At 75 MHz the read data has 6.67 ns from the falling edge to the
capture edge, less the 0.4 ns of uncertainty, the wire and the flop's setup,
and at 90 MHz 5.56 ns. The specification's read path therefore cannot be met
at ss at either grade with these macros (design review, R9-16).

What it means for the read path
===============================

With ``dout`` 9.8 to 11.5 ns after the falling edge at ss and the 1.267
derate, the read data needs 12.4 to 14.6 ns from the macro's falling edge, against 5.67 ns that the read path has at 75 MHz (half the period, less
0.4 ns of uncertainty and about 0.6 ns of wire and setup). Moving the macros'
clock pins to the root of the tree would gain at most the tree's 4.5 ns of
insertion at ss. Clocking the macros on the inverted clock gives the read a
whole period (12.3 ns after the same deductions) but leaves the address half
a period and the precharge only the core clock's low phase. Neither closes
the read at ss on these figures without more cycles, which the
specification does not allow. The figures come from the first reduced runs
and must be confirmed by the read tables before a fix is planned. Even the circuit
without wiring fires its sense enable 2.8 ns after the falling edge at tt,
five times the kit's figure for the whole read.

Paths through the macros before
===============================

With the kit's view and its 10% derate, on release 1.4's layouts
(``make memory-paths MEMORY_VIEWS=kit``), the worst path of each class over
all eight configurations:

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - Class
     - Setup, 75 MHz, ss
     - Setup, 90 MHz, ss
     - Hold, ff
   * - Read data of port 0 to its capture flop
     - +1.549
     - +0.438
     - +5.785
   * - Read data of port 1 (sample buffers and work banks)
     - +2.934
     - +1.823
     - +5.767
   * - Address, data, mask and selects into port 0
     - +4.227
     - +2.005
     - +0.235
   * - Address and select into port 1
     - +4.611
     - +2.389
     - +0.282
   * - Stall path into the work banks' selects
     - +4.611
     - +2.389
     - +0.235

The code-spectrum macros' port 1 is tied inactive, so port 1's reads are
those of the sample buffers and the work banks. The paths after, with the
measured views, wait for the read tables.

What failed or went unchecked
=============================

* The harness check misses at every corner (above); it is a listed miss.
* The read tables, pulse widths, period, pin capacitances and energies are
  not measured, so no Liberty view is written and flow and sign-off still
  read the kit's view. The 5 mW per SRAM of the IR drop target was not
  compared with measured energies.
* The reduction was compared at tt on the 256-word macro only.
* The looser solver profile (``reltol`` 1e-3) resolved a marginal read
  differently from the cell tolerances. With KLU, ``reltol`` 1e-4 or 3e-4
  with tighter absolute tolerances reproduced the cell tolerances within
  0.06% at half their run time; no profile has been chosen.
* Coupling is lumped to ground, wire resistance is not scaled by
  temperature, supplies are ideal, and ss at -40 C was not run (design
  review, R9-7, R9-9, R9-10, R9-13).
