=================================
Dolomite-ACQ integration notes
=================================

Dolomite-ACQ is delivered as one hard block, ``dolomite_acq``, in sky130A with
the sky130_fd_sc_hd cells and nine sky130_sram_macros inside it. These notes
tell you what the chip top must provide and what it receives. The ports and
their behaviour are given in the Dolomite-ACQ interface, and the block's own
design in the Dolomite-ACQ specification.

Two revisions are handed over, in each release, with the same outline, pins,
grid and clock structure: ``dolomite_acq`` and ``dolomite_acq_eco`` (the late change, which
lets software rewrite the code spectrum during a window). You place either
one in the same slot. From release 1.4 each revision also comes as a metal
stepping, which adds an interrupt source on the revision's base masks. From release 1.2 each layout is signed off at two
speed grades, ``clk_core`` at 75 MHz and at 90 MHz, and comes with timing
views and constraints for both.

Outline and pins
================

The outline is 3:1 and lies east to west, between the down-converter on the
south side and the demodulator on the north side. From release 1.1 the die is
3,279.34 x 1,090.72 um in both revisions (runs, Area recovery), and the LEF
view gives the exact pin shapes.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Span in releases 1.1 and 1.2 (um)
   * - South
     - ``smp_valid``, ``smp_i[7:0]``, ``smp_q[7:0]``, below the open west end
       of the south macro row
     - x = 403.2 to 417.9
   * - North
     - ``res_valid``, ``res_data[63:0]``, ``res_ready``, over the channel
       between the two north work banks
     - x = 1,098.7 to 1,158.5
   * - West
     - ``clk_core``, ``clk_fabric``, ``core_rst_n``, ``fabric_rst_n``, the
       AHB-Lite ports ``ahb_*``, ``irq``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]`` and ``scan_out[7:0]``
     - y = 436.9 to 589.2
   * - East
     - None
     -

The pins keep the edge and the order along it that release 1.0 gave them, so
the pin-order view lists the same pins in the same sequence. Their positions
along each edge have moved.

Signal pins use met1 to met4, the layers that the block routes signals on.
The LEF view gives each pin's layer and position. The block uses every layer
up to met5 (signals on met1 to met4, its grid on met4 and met5), so the top
routes around the block and never over it.

Power
=====

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V. Its grid is met1
rails, met4 vertical straps over the standard cells and met5 horizontal
straps across the whole block, macros included, in ground and power pairs
3.4 um apart at a pitch of 27.2 um. The met5 straps are the power pins. The SRAM supplies ``vccd1`` and ``vssd1`` are joined to ``VPWR`` and
``VGND`` inside the block, so the top joins its own met5 straps to those pins
and makes no other supply connection.

Each met5 strap runs the whole length of the die, 3,279 um, and met5 is the
kit's top metal, so the top can reach the straps only at the die's west and
east edges. The top must feed every ``VPWR`` and ``VGND`` strap at both ends.
The block's static drop is measured with each strap fed at both of its ends
and must stay within 3% on each rail, with each SRAM taken at 5 mW. A strap
fed from one end alone drops about four times as much at its far end. That
3% is the block's share. The drop in the top's grid, from the pads to the
strap ends, adds to it, so the top's own budget must hold the chip's total.
The SRAM figure is an assumed load, not a characterized one.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Frequency
     - Use
   * - ``clk_core``
     - 75 MHz, or 90 MHz at the faster grade
     - Samples, engine, memories, registers, result link
   * - ``clk_fabric``
     - 50 MHz
     - AHB-Lite slave and ``irq``

The two clocks are asynchronous, and the top needs no phase relation between
them. The 90 MHz grade changes ``clk_core``'s period alone: the port budgets
stay in nanoseconds (samples 5.3 ns in, results 6.0 ns, AHB 10 and 11 ns,
``irq`` 8 ns), ``clk_fabric`` stays at 50 MHz and scan at 25 MHz. All crossings are inside the block. In scan shift and capture, both
clocks run at 25 MHz (40 ns). The SDC names the clocks ``clk_core`` and
``clk_fabric`` in all modes, and the top's constraints should use the same
names. The sample and result ports are timed to ``clk_core`` at the port, the
AHB ports and ``irq`` to ``clk_fabric``.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may come straight from
the top's reset logic with no synchronizer. Each is asserted asynchronously
and released inside the block through its own two-flop synchronizer. The top
may assert either alone or both together, in any order. Each must be held low
for at least 160 ns (12 ``clk_core`` or 8 ``clk_fabric`` periods) while its
clock runs, so that the other domain sees it. While ``fabric_rst_n`` is low
the slave holds ``ahb_hreadyout`` low, unlike the AHB-Lite rule for HRESETn.
If ``fabric_rst_n`` follows the bus reset, the interconnect must not give
this slave the data phase while that reset is held. In ``test_mode`` the reset
synchronizers are bypassed and the reset ports drive the flops directly.

Scan
====

The block is full scan with 8 chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. No chain mixes the two clock domains. Chains 0 to 6 hold
the ``clk_core`` flops and chain 7 the ``clk_fabric`` flops, so ``scan_in[7]``
and ``scan_out[7]`` are timed to ``clk_fabric``. Shift and capture run
at 25 MHz, and the specification, section Modes, gives the levels of
``scan_en`` and ``test_mode`` in each mode. ``scan_en`` is also the test
enable of the block's clock gates, so they pass the clock during shift. The
top must hold ``scan_en`` and ``test_mode`` at 0 in operation. The chain
lengths and the order of the flops come with the scan report of the run that
stitched them.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Content
     - Built by
   * - GDS
     - Full layout, macros merged
     - ``make gds``
   * - LEF
     - Abstract: outline, pins, obstructions
     - ``make lef``
   * - Liberty
     - Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 for each
       speed grade (``dolomite_acq_90mhz_ss_100C_1v60.lib`` and so on), each
       written in a session with only its own corner loaded
     - ``make liberty``
   * - Netlist
     - Routed Verilog netlist with scan stitched
     - ``make netlist``
   * - SPEF
     - Extracted parasitics of the routed block, one file for each corner
     - ``make spef``
   * - SDC
     - Constraints for func, shift and capture for each speed grade
       (``dolomite_acq_75mhz_func.sdc`` and so on)
     - ``make sdc``
   * - Pin order
     - Every signal pin by edge, in order along it, with its layer and
       position
     - ``make pin-order``
   * - Spare list
     - Every spare cell with its cell, module, place, and for a flop its
       clock leaf and scan chain position
     - ``make spare-list``

``make handoff`` builds all eight for the first revision, and ``make
handoff-eco`` for the second. The constraints read ``clk_core``'s period as
``CORE_PERIOD`` (13.333 ns unless given), so the top can also read
constraints/func.sdc with ``CORE_PERIOD`` set to the grade it runs. The first revision's GDS, final netlist and DEF
are written to ``build/dolomite_acq/final/``, and its abstract, Liberty, SPEF
and SDC to ``build/dolomite_acq/handoff/`` in folders ``lef``, ``lib``,
``spef`` and ``sdc``, beside the pin order and the spare list. The second revision's views take
the same names under ``build/dolomite_acq_eco/``. Its cell is still called
``dolomite_acq``, so the top instantiates it the same way.

What changes in release 1.6
===========================

Release 1.6 hands over release 1.5's four layouts, built again by the same
flow stages from the same RTL, constraints and settings, with every view of
the same figures. Only the testbench and the sign-off of the 90 MHz grade
change: its bench, gate-level runs, coverage and mutants now run and pass
with ``clk_core`` at 11.111 ns in all four configurations. For the top
nothing changes.

What changes in release 1.5
===========================

Release 1.5 times the SRAM macros with the project's measured views
(views/liberty; specification, Memory timing views) at every corner, where
release 1.4 used the kit's typical-only view, and signs off all four layouts
at both grades with the macros' input checks, the 90 MHz bench and the static
IR drop as strong as the specification says. For the top:

* Every mask changes, because the base layers are placed, built and routed
  again, with the clock tree and the spare cells (57 modules) in new places.
  The outline, the pins, their order and the abstract stay release 1.4's.
* The block's Liberty views and SDC are timed with the measured macro views.
  The macros' clock-to-dout carries a derate of 1.267 late and 0.570 early,
  their hold checks 1.267, and each macro clock pin 0.6 ns of setup
  uncertainty (constraints/clocks.sdc).
* Neither speed grade meets setup with the measured memory timing, at ss or
  at tt, because the macros read later than a clock period allows (README,
  Status). The Liberty views show those misses on the paths that start at
  the macros. The misses are listed in signoff/pending.
* The top must feed every met5 strap at both ends (section Power).
* The metal steppings are wired on release 1.5's spares, with the same rule
  as before (new metal on met1 to met3 alone), and take 39 and 42 spare
  cells. Their read-data chains run inside the block round work bank 2, by
  its south edge and the channel between work banks 2 and 3; nothing at the
  outline changes.

What changes with metal stepping 1
==================================

Release 1.4 adds a metal stepping of each revision, ``dolomite_acq_m1`` of the
first and ``dolomite_acq_eco_m1`` of the second. A stepping is built from its
revision's base masks (release 1.3's in release 1.4, release 1.5's own in
release 1.5) with new metal alone, so wafers held before the ``mcon`` step
can be finished as the revision or as its stepping.
For the top:

* The stepping changes the met1, met2 and met3 masks and the ``mcon``,
  ``via`` and ``via2`` cut masks. Every other layer, the cells and their
  places, the clock tree and the met4 and met5 grid are its revision's.
* The outline, the pins, their order and the abstract are its revision's, so
  the top places a stepping in the same slot without change. The abstract
  lists the two supply pins first, as the stepping's database is read back
  from its DEF; their shapes are the revision's.
* Software reads ID[7:0] as 0x11 in ``dolomite_acq_m1`` and 0x12 in
  ``dolomite_acq_eco_m1`` (0x01 and 0x02 in the base revisions), and finds a
  new interrupt source, DETECTED, in bit 3 of IRQ_ENABLE and IRQ_STATUS
  (interface, section Metal stepping 1). Software that writes 0xFFFF_FFFF to
  IRQ_ENABLE must clear IRQ_STATUS with the bits that it read.
* The Liberty views, SPEF, netlist and GDS are the stepping's, for both
  grades, and the scan chains hold the same flops in the same order, so scan
  patterns change only in what the two used spare flops capture.
* The spare list of a stepping marks the spare cells that it uses (column
  ``use``): 39 in ``dolomite_acq_m1`` and 42 in ``dolomite_acq_eco_m1`` in
  release 1.5 (19 and 20 in release 1.4).

``make dolomite_acq_m1-layout`` and ``make dolomite_acq_eco_m1-layout`` build
each stepping's views under ``build/dolomite_acq_m1/`` and
``build/dolomite_acq_eco_m1/``, with the file names of the revisions' views.

What changes from release 1.2
=============================

Release 1.3 adds spare cells to the base layers of both revisions, on
release 1.2's floorplan and outline, with the same RTL. For the top:

* The outline, the pins and their order are release 1.2's, and the abstract
  has the same size, pins and obstructions. Only the antenna figures of the
  pins differ.
* The met5 power pins and the grid are unchanged.
* The Liberty views, SPEF, netlist and GDS are those of the new layout, for
  both grades. Run the top's timing again with them. ``clk_core``'s
  insertion delay in the block at ss is 4.51 to 4.68 ns, against 4.38 to
  4.60 ns in release 1.2.
* The hand-off gains the spare list, ``dolomite_acq_spares.txt``, for each
  revision: every spare cell with its cell, module, place, and for a flop its
  clock leaf and its place in a scan chain. A metal-only fix inside the block
  starts from it (specification, section Spare cells).
* The scan chains are 104 flops longer in all: 98 spare flops in chains 0 to
  6 and 6 in chain 7. Scan patterns must be generated again from the new
  netlist.
* The block's power at the typical corner is within 1% of release 1.2's
  (README).
* Nothing changes in the ports' behaviour or in the second revision's
  difference from the first.

What changes from release 1.1
=============================

Release 1.2 is the same floorplan and outline, built and signed off at the
90 MHz grade, with one RTL change. For the top:

* The outline, the pins and their positions are release 1.1's: all 196
  signal pins sit at the same places on the same layers, and the abstract
  has the same size, pins and obstructions. Only the antenna figures of the
  pins differ, since the wires inside changed.
* The met5 power pins and the grid are unchanged.
* The Liberty views, SPEF, netlist and GDS are those of the new layout, and
  come for both grades. Run the top's timing again with them; a top that
  runs ``clk_core`` at 90 MHz takes the ``90mhz`` views and constraints.
* ``clk_core``'s insertion delay in the block at ss is about 4.4 to 4.6 ns,
  against 4.0 to 4.3 ns in release 1.1 (see the timing views for each
  corner).
* The clocks of the three SRAM read ports that are never used are tied low
  inside the block, so the clock pin sees three fewer macro clock loads.
* The block's power at the typical corner, by sign-off's run of the
  workload, is given for both grades in the README, with each SRAM at an
  assumed 5 mW.
* Nothing changes in the ports' behaviour or in the second revision's
  difference from the first.

What changes from release 1.0
=============================

Release 1.1 is the same RTL in both revisions on a smaller floorplan. For the
top it differs from release 1.0 in these points:

* The die is 3,279.34 x 1,090.72 um (3.577 mm2), against 3,361.68 x
  1,117.92 um. The slot shrinks by 82.3 um east to west and 27.2 um north to
  south.
* The pins keep their edges and order. The sample pins moved 17.5 um west,
  the result pins about 740 um west (they follow the work-bank cluster, which
  now sits beside the twiddle macro at the west end), and the west-edge pins
  are packed between y = 436.9 and 589.2 um instead of being spread from
  y = 31.6 um.
* The met5 power pins keep their width, pairing and 27.2 um pitch, with a new
  offset from the south edge. Take their positions from the new LEF view.
* The abstract, Liberty, SPEF and netlist are those of the new layout, so the
  top's floorplan and timing must be run again with the release 1.1 views.
  The port budgets and the clocks are unchanged.

What changes with the second revision
=====================================

The second revision is the first one's routed layout with a scripted change
on it. Ports, pin shapes, pin order, outline, power grid and clock tree are
kept, and its sign-off compares each with the first revision's layout. For the
top it differs in these points only:

* The ID register reads 0xAC01_1002 instead of 0xAC01_1001.
* An AHB write to the code spectrum while a window runs ends OKAY after the
  wait states of a register write (10 or 11 at 75 MHz, 9 or 10 at 90 MHz),
  where the first revision answers ERROR. The bus is never held longer than
  that. Reads of the code spectrum, twiddle accesses and code-chip writes
  during a window still end with ERROR.
* Such a write may stall the engine for one cycle, so a window can take up to
  130 cycles more (at most 12,580 ``clk_core`` cycles, against the
  specification's 12,800). The sample and result ports keep their timing
  and protocol.
* The netlist, Liberty, SPEF and SDC are those of the changed layout, so the
  top's timing must be run again with the second revision's views.

Estimates, and the measured SRAM views
======================================

Every hand-off view up to release 1.4 was timed with the kit's typical-only
Liberty of the SRAM macros under a 10% derate, so each figure of those
releases that rests on the macros is an estimate. Measured on the project's
own views, release 1.4's layouts miss setup by 10.6 to 12.7 ns at ss in the
macros' read data, and the macros need a clock period of 25.0 to 27.4 ns at
ss and 15.1 to 16.1 ns at tt (runs, Memory timing), so the top should take
release 1.4's timing of the SRAM paths as unproven at ss and tt. With the
measured views, what stays an estimate is:

* the static IR drop, which takes each SRAM at an assumed 5 mW, where the
  bench's workload gives the work banks 5.5 mW at 75 MHz and 6.5 mW at
  90 MHz by the measured read and write energies,
* the measured views themselves, whose harness misses the kit's cell
  Liberty by up to 20.7% fast and 40.0% slow, which the macros' derates
  carry.

The standard cells' figures are characterized at all corners and are not
estimates.
