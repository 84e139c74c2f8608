Sign-off strength
=================

Three checks of the laid-out block were weaker than the specification and
the README said: the SRAM macros' input checks, the 90 MHz grade's bench, and
the static IR drop. Commit a4a21c6 mends all three in one change of the
constraints, the flow and the sign-off setup. Its ``make signoff`` rebuilt
the first revision from empty build folders and signed it off at both
grades, and then stopped in the late change and in the first revision's
stepping, on the new base's congestion (section Run of commit a4a21c6). With
the late change's repair mended, the second revision was built on that base
and signed off at both grades (section The late change and the second
revision). The steppings' first attempts on that base left routing
violations (section The steppings); with the plan mended (section The
steppings, planned again) both were built and signed off at both grades
(section Sign-off of the steppings).

SRAM input checks
=================

The constraints carried ``-early -cell_delay 0.570``, ``-late -cell_delay
1.267`` and ``-late -cell_check 1.267`` on the macros. The timer scales a
hold check by the early check factor and a setup check by the late one, so
every hold at a macro input was taken at 1.0, and the late factor made the
measured setups, which are all negative, more negative, which loosened them.
``tests/cases/sram_check_margin`` times a ``dfxtp_1`` into ``csb0`` of the
512-word macro at ff with either set of lines (``CASE=former`` or
``CASE=current sta -no_init -exit tests/cases/sram_check_margin/case.tcl``)::

    former    0.050  clock uncertainty     0.248  library hold time
             -0.400  clock uncertainty     0.218  library setup time (-0.218 ns)
    current   0.050  clock uncertainty     0.314  library hold time
             -0.600  clock uncertainty     0.172  library setup time (-0.172 ns)

Now the hold checks take ``-early -cell_check 1.267`` (26.7% of the measured
hold against the design), and the setup checks take no scale but 0.2 ns of
setup uncertainty on every macro clock pin over clk_core's 0.4 ns. 26.7% of
the largest measured setup (0.528 ns at ss) is 0.141 ns. A first form with
0.15 ns gave the pins 0.55 ns, and sign-off's SDC check judged that figure
against clk_fabric's 0.6 ns ("uncertainty/func: clk_fabric setup: 0.55 ns"),
since it can't tie a pin's figure to one clock, so the margin is 0.2 ns. The
select pin above is 0.246 ns tighter for setup and 0.066 ns for hold. The
flow reads the same constraints, so synthesis, repair and the routed repair
close hold at ff against them.

On the rebuilt first revision the worst hold into a macro input at ff is
+0.132 ns (``u_ingress.write_i[2]`` to ``u_sample_buffer0``'s ``din0[2]``,
library hold 0.316 ns after the scale), and the worst hold of the block
+0.095 ns (the interrupt synchronizer).

The 90 MHz bench
================

Each 90 MHz configuration took the design description of the 75 MHz grade,
whose first clock is clk_core at 13.333 ns, and sign-off passes that period
to every bench, coverage, mutant and gate-level run. Only the power workload
ran at 11.111 ns. Now ``scripts/eco_design.py --period 11.111`` writes a
description of each layout's sources with clk_core at 11.111 ns
(``build/*/design_90mhz.json``), and the 90 MHz configurations read it.

At 11.111 ns one run fails in both revisions, ``reset_traffic``::

    [1846694.7 ns core 166189] core reset in mid-traffic
    ERROR 2039013.7 ns core 183497 fabric 101950: read of 0120 returned df5bcce6, expected 00000000

A simulation with a monitor bound beside the unchanged sources followed the
read. Its address phase is taken at 2038813.7 ns, the registers perform it
at core edge 183486 and the fabric half holds the answer at 2038973.7 ns.
``core_rst_n`` is asserted at 2038979.8 ns, and the read ends OKAY at
2039013.7 ns with the word held before the reset. The interface allows this
(Shared resources and ordering, row Core reset during a bridge transfer).
The locked testbench's register model clears the code chips when the reset
is asserted and checks the finished read against them. Whether a chip read
is in flight when the reset lands depends on the clock ratio and the seed
together. At 13.333 ns the same race fails 9 of 160 seeds (41, 67, 100, 101,
122, 131, 141, 157, 159), but not sign-off's seed. The second revision's run
also fails its own testbench's bound of 10 or 11 wait states on a register
write ("register write took 9 wait states"). The interface gives that bound
at the nominal periods, and at 11.111 ns a register write takes 9. The other
ten runs pass at 11.111 ns in both revisions.

Sign-off's bench check of ``dolomite_acq_eco_90mhz`` on the second
revision's RTL (``--only lock,design,bench``, after the run below, since that
revision's layout was not built on the new base) passes 15 of its 16 items,
with ``reset_traffic,eco_bus_hold`` open under its row, and gives
``bench_window_cycles=12510``: the longest window takes 12,510 cycles with 60
write stalls at 90 MHz, where the README gave the 75 MHz ratio's 12,517 with
67 stalls for both grades.

The failing run stays in. Coverage and the mutant check need every run to
pass, so at 90 MHz both stop on it. These are the pending rows
``dolomite_acq*_90mhz:bench``, ``:coverage``, ``:mutants`` and ``:gatesim``.

Commits 0a49110 and 50e7d02 later mend both causes, and the rows are gone
(runs, The 90 MHz grade's bench).

Static IR drop
==============

Sign-off fed each supply net over its block pins on their highest layer. The
pins are the met5 straps themselves, each the die's whole length, so the
reported 0.046% (75 MHz) and 0.050% (90 MHz) of release 1.4 counted only the
drop from the straps down to the rails. Each strap is 1.6 um of met5 at
0.0285 ohm/sq, 58.4 ohm from end to end. At 104.9 mW each of the 39 straps
of a net carries about 1.49 mA, which gives about 10.9 mV (0.61%) at the
middle of a strap fed at both ends under an even load, and 43.5 mV (2.4%) at
the far end of one fed from one end, by hand.

``signoff/common/supply_sources.toml`` now gives sign-off the two ends of
every strap as sources (39 straps of each net on this layout, at x = 0.8 and
3,278.54 um). ``scripts/supply_sources.py`` writes it from the final DEF, and
``make check-supply-sources``, one of every layout's own checks, compares
it, and fails on a list with one strap moved and on a strap that stops short
of the die edge (``make check-supply-sources-fails``, in CI). The
integration notes require the top to feed every strap at both ends.

Flow faults found on the way
============================

Two builds of the first revision with the new constraints, before the
release run, showed three faults of the routed repair stage
(``flow/eco.tcl``):

* A repair round made the layout worse and was kept. Its reroute took a new
  ``clkbuf_1`` 452 um round a 59 um gap to a ``buf_4`` (112.7 fF against a
  limit of 81.5 fF, slew 2.07 ns, 847 pins over a limit against 834 before
  the round). A round that makes setup, hold or a limit worse without
  mending hold is now undone.
* The buffer after a clock gate whose branch leads overshot. The
  despreader's branch was 0.083 ns ahead, a ``clkbuf_8`` adds 0.22 ns at ss,
  and the skew rose to 0.386 ns (0.344 ns without it), against the 0.3 ns of
  ``make check-clocks``. Each of five buffer sizes is now tried in the new
  buffer's place and the one that leaves the least skew is kept, or none.
  Here none is kept.
* The branch's own spread (0.265 ns) and that of the ungated registers
  (0.265 ns) left 0.344 ns whatever the branch buffer. The earliest
  register's clock path is now followed up from its leaf, and the highest net
  whose registers all arrive 0.18 ns or more before the latest one gets a
  delay buffer while the skew shrinks. Three ``clkbuf_16`` took the skew
  from 0.350 to 0.236 ns in the stage's own timing, and ``make check-clocks``
  read 0.239 ns at ss, 0.141 ns at tt and 0.099 ns at ff.

The spare search ran again on the new placement and gives 57 modules (53
``clk_core``, 4 ``clk_fabric``), 912 spare cells and 57 tie cells. The
specification's table follows it, since the spare check holds the layout to
the table.

Global routing ends 22 tracks over the physical tracks on two gcell edges
after its three full routes, in the code chips' area at the west end (x 407
to 455 um, y 441 to 600 um, up to 138% of what detailed routing can fill).
Detailed routing completes with no violation. ``make check-overflow`` fails,
and the miss is listed (pending row ``route_overflow``). A fourth full route
was not tried, because the three rounds did not converge (2,357, 2,641 and
2,793 tracks over the adjusted capacity after each repair).

Run of commit a4a21c6
=====================

``make signoff`` of commit a4a21c6 (17:52 to 19:00) built the first
revision from an empty folder, with the spare search, the branch and subtree
buffers and the undone repair round as above, and reproduced the trial
builds' figures.

.. list-table:: First revision, sign-off of commit a4a21c6
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open slack and electrical
     - SIGNOFF OPEN, 24 passed, open bench, coverage, mutants, gatesim,
       slack and electrical
   * - Setup at ss, tt, ff (ns)
     - -8.779, -2.313, +0.354
     - -9.890, -3.424, -0.757
   * - Hold at ff (ns)
     - +0.095
     - +0.095
   * - Power at tt, static IR drop at the strap ends
     - 103.3 mW, 0.475% (8.54 mV)
     - 113.9 mW, 0.542% (9.76 mV)
   * - Slew over 0.75 ns at ss
     - 834 pins, up to 1.418 ns (the macros' ``dout``)
     - the same
   * - Cycles per window
     - 12,450
     - 12,450
   * - Coverage, lines and branches; mutants
     - 99.4%, 97.4%; 86.7% and 95.0%
     - not measured (the failing run)

The verdict lines of the four sign-offs are in runs/signoff_strength_signoff.txt.
Sign-off's clock figures: skew 0.280 ns, port skew 0.089 ns, clock slew
83 ps. The project's own checks: scan flush, four-state reset check,
floorplan, clocks (0.239 ns at ss), pin order, supply sources and spares
pass, and ``check-overflow`` fails (22 tracks, above).

The late change then stopped after its repair::

    late_change: timing: routed change, setup -11.036 ns, hold 0.073 ns, 132 pins over a slew, load or fanout limit
    late_change: repair: 69 cells added, 372 resized, 45 moved, 0 removed, 913 nets to route again
    late_change: repair: detailed routing leaves 13 DRC violations
    Error: late_change.tcl, 536 late_change: the repair left 13 DRC and 0 antenna violations

The cones that the change copies include the register file's read select,
whose cells now lie up to about 1.1 mm apart (the ID decode net that the
stepping's plan reads is 1,133 um from the status flops), and the copied
gates of drive 1 gave 7.5 ns of slew before the repair. The 13 shorts that
the repair's reroute left are at the band's west mouth, (428 to 440 um, 443
to 452 um), the place where the base's own global routing overflows.

The first revision's stepping stopped in its plan: no spare OR was within
reach of both the ID read strobe, placed in the status flop's module, and
``done_rdata[4]``'s old next state. The plan now places that strobe and its
OR beside ``done_rdata[4]``, as it places bit 3's NOR, and then finds 34
spares with buffers of up to 795 um. The metal routing of its 61 nets on
met1 to met3 then left 6 gcell edges short of tracks and stopped (GRT-0116).
Neither the second revision nor the steppings were built, so their
configurations were not signed off.

The late change and the second revision
=======================================

The late change's repair had judged setup before its slew repair: the
copied read select's 7.5 ns slews cost 1.04 ns of setup, and sizing for them
moved and resized 417 cells. Commit 0946126 judges setup again after the
slew repair, where the change stands at -9.989 ns against the start's
-9.996 ns, so no setup repair runs::

    late_change: repair: setup -9.989 ns after the slew repair
    late_change: repair: 45 cells added, 28 resized, 3 moved, 0 removed, 127 nets to route again
    late_change: repair: detailed routing leaves 0 DRC violations
    late_change: timing: setup -9.992 ns, hold 0.098 ns, 0 pins of the change over a slew, load or fanout limit, 834 in all

The change adds 118 cells (73 of the patch and 45 of the repair) and moves 3,
within its 150 and 400. ``make signoff-eco-checks`` at commit ecf5caf then
signed off the second revision on the base of commit a4a21c6, whose build
folder it kept (every base stage up to date, since their inputs did not
change):

.. list-table:: Second revision, sign-off at commit ecf5caf on the base of commit a4a21c6
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Verdict
     - SIGNOFF OPEN, 29 passed, open slack and electrical
     - SIGNOFF OPEN, 25 passed, open bench, coverage, mutants, gatesim,
       slack and electrical
   * - Setup at ss, tt, ff (ns)
     - -8.785, -2.309, +0.356
     - -9.896, -3.420, -0.755
   * - Hold at ff (ns)
     - +0.095
     - +0.095
   * - Power at tt, static IR drop at the strap ends
     - 100.8 mW, 0.457% (8.22 mV)
     - 110.7 mW, 0.519% (9.35 mV)
   * - Cycles per window
     - 12,517
     - 12,510
   * - Coverage, lines and branches; mutants
     - 99.4%, 98.0%; 86.7% and 95.0%
     - not measured (the failing run)

The frozen group passes (ports, pins, pin order, outline, clock tree with the
two new flops, met5). Every own check passed on the second revision (global-
route overflow, where the change's own global route ends with no edge over
the physical tracks, scan flush, four-state reset check, floorplan, clocks,
pin order, supply sources and spares).

The steppings
=============

On the first revision's base the stepping's plan finds 34 spares. Its first
metal route stopped on a spare pin that the held wiring shuts in::

    [ERROR DRT-0073] No access point for spare_m24_inv_0/Y (sky130_fd_sc_hd__inv_2).

Commit ecf5caf makes the layout again without such a spare, up to six times
(``metal/unreached.txt``), and lets detailed routing try a global route that
ends short of tracks. The second attempt routed past ``spare_m24_inv_0`` and
left 68 violations (56 shorts, 6 cut shorts, 6 spacing), 65 of them at
x = 600 to 700 um, y = 500 to 600 um in the band, where the new nets of
module ``spare_m22`` (``bit 3 on a register read`` and the buffers of the
read strobes, 645 to 795 um long) meet its tie net. The second revision's
stepping, tried on the second revision's layout in a trial folder, left 167
violations at the same module. Neither stepping is built, so their four
configurations are not signed off.

What limits the steppings is the base's congestion in the band, which
the earlier base of the same RTL and flow (commit 1d9c643, without this
change's constraints) did not have: the new constraints changed synthesis
and the placement that follows it. The plan drew long new wires into one
module beside the register file's read flops, whose status and enable flops
lie about 700 um away.

The steppings, planned again
============================

Trial builds of both steppings on the layouts above, in a folder of their
own (a copy of the base folders, checked equal by the DEF's sha256), found
four faults of the plan, one after the other. Each fix is in commit 906da41
or 258fcd1.

*Antenna.* Three nets of the first plan broke met3's side-area rule, which
the plan did not know: an X8 buffer's 751 um into an OR2 input reached a
ratio of 7,330 where the driver's diffusion allows 3,313::

    Net: stepping_buffer_25
      Pin:   spare_m28_or2_0/B (sky130_fd_sc_hd__or2_2)
        Layer: met3
          Partial area ratio: 7330.41
          Required ratio: 3312.80 (Side area) (VIOLATED)

The plan now reads each input's gate area and each output's diffusion area
from the cell LEF, and met3's thickness and side-area rule from the
technology LEF, and keeps each new wire within 90% of the met3 length that
the rule allows for its load (met3 took 77 to 91% of the band's paths). An
OR2 input may then take 235 um from an X8 buffer, an X8 buffer's input
1,382 um.

*Violations at one module.* The first plan placed both read NORs beside the
read flops, so three long nets and their buffers met at ``spare_m22`` with its
tie net (68 violations). The NORs now sit in the status flop's module by
their inputs, each bit's one net reaches its OR through a chain of up to
four spare buffers, and after a route with violations the plan is made again
without the module nearest to most of them, or without its used spares on
their nets where it holds a gate of the change (``scripts/stepping_avoid.py``).
On the first revision's stepping the violations fell from 68 to 0 in five
attempts, with ``spare_m20``, ``spare_m22`` and ``spare_m18`` left out and one
pin that the router could not reach.

*Detours.* That layout routed clean, and the new slew check of the changed
nets (``make check-stepping-slew``) failed on two of them at ss::

    check-stepping-slew: spare_m24_buf_1/A on stepping_buffer_23: 1.566 ns over 0.750 ns
    check-stepping-slew: spare_m15_buf_1/X on stepping_buffer_23: 1.000 ns over 0.750 ns
    check-stepping-slew: spare_m21_buf_1/A on stepping_buffer_30: 0.924 ns over 0.750 ns

Sign-off's own slew check counts those pins with the macros' ``dout`` nets
under their pending row, which is why the project's check holds the changed
nets alone. The global router's guide for ``stepping_buffer_23`` ran through
the band's west mouth (y = 428 to 545 um), but the held wiring leaves no met3
track free along x = 400 to 540 um there, and the detailed router led the net
2,567 um round work bank 2: down the west room's edge at x = 437 um, along
the die's south edge at y = 19 um (992 um of met3) and up the channel between
work banks 2 and 3 (1,307 um of met2 in all). With the chain led by hand
through ``spare_m13`` (the west room's south end) and ``spare_m27`` (east of
that channel), the same net routed 1,371 um (820 on met3, 547 on met2) at
0.542 ns. The plan now measures paths on a 10 um grid round the macros and
round a wall at the mouth (``STEPPING_WALLS``, the base's own overflow box),
and an X8 buffer may drive 1,400 um.

*Weak drivers.* The second revision's stepping then routed clean, and the
check failed on two nets of the base that the plan loads: an X1 NOR's net,
rerouted to a spare buffer 20 um away, came to 84 um and 0.860 ns, and an X1
scan flop's net with five old loads and two new to 0.820 ns (0.377 and
0.492 ns on the base). Drivers of less than an X1's reach now take no new
load, an X1 with four loads has none to spare (a spare buffer takes its old
loads), ``hit_irq_enable`` can be composed from the address bits, nets from
weak drivers come last among a function's nets, and the layout loop runs the
slew check after each attempt and reads a failing net of the base last on the
next one.

With these, the trial builds of commit 258fcd1 routed both steppings with no
violation and no antenna fault, and passed the slew check: the first
revision's in one attempt (542 pins on 70 changed nets, worst 0.650 ns), the
second revision's in two (573 pins on 74 nets, worst 0.664 ns), after
leaving out ``spare_m29_or2_0``. Section Sign-off of the steppings has the
runs of main.

Sign-off of the steppings
=========================

At commit 258fcd1 ``make signoff-dolomite_acq_m1-checks`` and ``make
signoff-dolomite_acq_eco_m1-checks`` (with ``SIGNOFF_STEPPING_FLAGS=--record``,
which renews the steppings' rows of runs/signoff.csv) built both steppings
from empty stepping folders on the two revisions' layouts above, with the
same plans, attempts and figures as the trial builds, and signed them off at
both grades.

.. list-table:: Steppings, sign-off of commit 258fcd1
   :header-rows: 1

   * - Figure
     - ``dolomite_acq_m1`` 75 / 90 MHz
     - ``dolomite_acq_eco_m1`` 75 / 90 MHz
   * - Verdict
     - SIGNOFF OPEN, 29 / 25 passed
     - SIGNOFF OPEN, 29 / 25 passed
   * - Setup at ss (ns)
     - -8.788 / -9.899
     - -8.790 / -9.901
   * - Hold at ff (ns)
     - +0.095
     - +0.095
   * - Power at tt, static IR drop
     - 103.3 / 113.9 mW, 0.475% / 0.542%
     - 100.8 / 110.7 mW, 0.457% / 0.519%
   * - Slew over 0.75 ns at ss (sign-off), changed nets (own check)
     - 834 pins, as the revision; 542 pins on 70 nets, worst 0.650 ns
     - 834 pins, as the revision; 573 pins on 74 nets, worst 0.664 ns
   * - Cells added, moved, resized, removed; nets rerouted (frozen)
     - 0; 72
     - 0; 76
   * - Spares used, loads moved, attempts
     - 39, 2, 1
     - 42, 7, 2 (``spare_m29_or2_0`` left out)

Open at both grades, as on the revisions: slack (the macros' reads, pulse
width and period) and electrical (the macros' ``dout`` slew), and at 90 MHz
bench, coverage, mutants and gate-level simulation (``reset_traffic``). Every
own check passed on both steppings: the proof of equivalence with the changed
RTL, scan flush, four-state reset check, floorplan, clocks, pin order, supply
sources, masks (mcon, met1, via, met2, via2 and met3 alone), the changed
nets' slew and the spare check. The first stepping's changed nets are drawn
in runs/signoff_strength_stepping.png: the two read chains leave the west
room at its south end, run along the die's south edge below work bank 2 and
up the channel between work banks 2 and 3 into the band.

A mouth kept nearly empty, tried
================================

Two trial builds of the first revision, in a folder of their own and not
kept, held the band's west mouth to 15% of cells with partial placement
blockages, from 60 um west of ``u_work_bank2`` to 100 um east of its west
edge across the band, and in the second trial also the west room's corner
beside that macro:

* The first (band alone) stopped in the spare search, which found no site
  within 140 um of one cell that placement had left in the channel between
  ``u_twiddle`` and ``u_work_bank0`` (429, 693 um). The spare check leaves
  cells in channel rows out of its rule, and the search does not.
* The second stopped in scan stitching: clk_fabric's chain ended on two
  synchronizer stages in a row, and the stitcher moves the last flop back by
  one place only. With that made a search for the last flop that is no
  poor end, global routing ended 3 tracks over (22 before), but the overflow
  moved to the band's north edge at x = 1,822 to 1,884 um, and the tightest
  area to (2,567, 428 um): 11.4% of the die still asks for more than detailed
  routing can fill. The spare list then refused two spare flops whose leaf
  net was driven by a subtree delay buffer, because the list takes a leaf
  driver only by the clock tree's own names (``clkbuf_*``) and the routed
  repair names its buffers ``subtree_delay``. On the base of commit a4a21c6
  those buffers drive no leaf, so its list and check pass.

The trials were not carried to the late change. What they show is that the
band as a whole is near its routing capacity with the placement of the
measured views, so room at one spot moves the overflow to another.
