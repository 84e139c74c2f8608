===========
Speed grade
===========

Release 1.2 adds a faster speed grade: ``clk_core`` at 90 MHz (11.111 ns)
with every other limit as specified, on release 1.1's outline and pins, and
the 75 MHz grade signed off on the same layouts. This record times release
1.1 at 90 MHz, sorts what misses by class and cause, and records every trial
that led to the final settings, with the four placement draws at those
settings.

The layout is now built at the 90 MHz grade: the constraints read
``clk_core``'s period as ``CORE_PERIOD`` (13.333 ns unless given), the flow
gives every stage 11.111 ns, and each sign-off configuration sets its grade's
period in every mode. Sign-off runs ``dolomite_acq`` and ``dolomite_acq_eco``
at 75 MHz and ``dolomite_acq_90mhz`` and ``dolomite_acq_eco_90mhz`` at 90 MHz
on the same two layouts.

Slack by class is ``make slack-classes`` (``flow/slack_classes.tcl`` and
``scripts/slack_classes.py``): every setup endpoint under a slack at ss, on
the routed layout with the flow's SPEF or on an earlier stage with estimated
wires, sorted into the classes below by its clocks and the cells at its two
ends. Counts come from the flow's extraction, the worst slack of a layout
from sign-off's own where sign-off ran; the two differed by 0.08 to 0.11 ns,
sign-off reading more slack. Unless a row says otherwise, runs are on seed 2
with 2 to 8 threads, and repeat exactly: the final ``make signoff`` rebuilt
run ``q1``'s layout to the same figures.

Budgets at 90 MHz
=================

Checked on the baseline below:

* SRAM read data to its capture flop. The data leaves the macro after the
  falling edge, at 5.556 ns, plus the macro's clock arrival and its
  clock-to-data time (0.5 to 0.7 ns with the 10% derate of a typical-only
  view): ``u_code_spectrum1``'s data reached its pins at 10.27 ns, against
  a required time of about 14.4 ns at the capture flop. That leaves about
  4 ns for the wire, 1.1 ns less than at 75 MHz.
* Results out: 11.111 - 6.0 - 0.4 = 4.71 ns. The constraints count port
  budgets from the port registers' mean clock arrival (sign-off's rule), so
  the tree's insertion delay is not spent from this budget; the flop's
  clock-to-output, its skew from the mean and the wire to the pin are.
* Samples in: 11.111 - 5.3 - 0.4 = 5.41 ns from the same reference.
* The stall path, from the read positions through the hazard compare to the
  work banks' port-1 selects, had +2.81 ns at 90 MHz on the baseline
  (+5.03 ns at 75 MHz), as scaling the 75 MHz figure foretold.

Baseline: release 1.1 at 90 MHz
===============================

Release 1.1's routed layout (commit 42fbc8e), rebuilt and timed by
``signoff run signoff/dolomite_acq_90mhz.toml --only timing``: setup
-1.783 ns at ss, 308 of 9,991 endpoints missing by 213.9 ns in all, hold
+0.093 ns at ff. The worst path runs from
``u_twiddle_fetch.twiddle_re[0]`` to ``u_butterfly.product_rr_low[24]``.
Every other timing check passed but ``sdc``, whose crossing bound of 13.3 ns
in the scan modes the 90 MHz limits cap at 11.1 ns; the constraints now take
that bound from the grade too.

By class, with the flow's extraction of the same layout (``make
slack-classes REPORT_PERIOD=11.111``); distance is start to end cell, run is
the Manhattan length through every cell of the path, launch is the arrival
at the start flop's output, capture the clock at the end flop:

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Class
     - Miss
     - Worst (ns)
     - Worst path and its cause
   * - Twiddle multiply
     - 89
     - -1.932
     - ``u_twiddle_fetch.twiddle_re[0]`` at (1,585, 567) to
       ``u_butterfly.product_rr_low[25]`` at (2,516, 491): 1,007 um apart,
       35 cells, 1,559 um of run. The flop is an ``sdfxtp_1`` (0.64 ns
       clock to output), its wire to the multiplier took 2.45 ns through
       six buffers, and three full-adder cells took 1.04 to 1.17 ns each.
       The launch clock arrived at 4.39 ns: ``u_datapath_gate`` sat on the
       fifth level of the top tree (1.79 ns), and five more levels followed
       it. Wire length and a weak driver, then logic depth.
   * - Other butterfly stages
     - 51
     - -1.901
     - ``u_despread.sum_b_re[0]`` at (3,083, 613) to
       ``u_butterfly.diff_re_3[16]`` at (1,847, 532): 1,318 um, 30 cells.
       The despreader's operands cross from the code-spectrum end of the
       band to the butterfly's operand select and adder. Wire length.
   * - Other core paths
     - 151
     - -1.794
     - ``u_diff_product.high_ri[0]`` at (3,250, 570) to
       ``u_diff_product.diff_b_im[13]`` at (2,033, 578): 1,225 um inside one
       unit. The differential product spread 1.2 mm along the band at the
       placement density of 0.35. Wire length.
   * - Sample and result ports
     - 67
     - -1.406
     - ``res_ready`` at (1,125, 1,091) to ``u_result.queue_words[3]`` at
       (325, 401): 1,489 um, 12 cells. The result queue lay in the south
       row's open end, 1.5 mm from its pins. Wire length.
   * - SRAM read capture
     - 9
     - -0.653
     - ``u_code_spectrum1`` ``dout0[15]`` at (2,918, 857) to
       ``u_registers.cs1_capture[15]`` at (262, 540): 2,972 um, 11 cells.
       The AHB side's capture of the code-spectrum data sits with the
       register file at the west end. Wire length.
   * - Stall path
     - 0
     - +2.809
     - ``u_address_gen.position_a[4]`` to ``u_work_bank1`` ``csb1``: 659 um,
       18 cells.
   * - Address and write data to the SRAMs
     - 0
     - +2.281
     - ``u_bridge.req_wdata[12]`` to ``u_code_spectrum1`` ``din0[12]``:
       3,328 um.
   * - AHB and crossings
     - 0
     - +6.8
     - ``clk_fabric`` at 50 MHz and the crossings' 11.1 ns bounds.

The clock tree had 4.03 to 4.29 ns of insertion at ss over the registers
(the report then counted the SRAM clock pins among them; see below), and the
ungated registers reached that latency through chains of up to nine
``clkbuf_8`` of fan-out 1, which balance them against the gated branches.

One cause stands behind all five classes that missed: the flow aimed at
13.333 ns. Synthesis mapped for 75 MHz (963 full-adder cells), and every
repair stopped once 75 MHz was met with 0.1 ns in hand, so nothing shortened
a path that met 75 MHz. Retargeted, the same floorplan and placement
settings met 90 MHz (run ``a1`` below), so every later change was judged
against that run, not against the baseline.

Trials
======

Overflow is global routing's, after repair, over the adjusted capacity (met1
and met2 with 15% held back) by layer, and over the physical tracks; the
tightest place is the router's. Setup at global route is the flow's estimate
after repair; routed setup is the flow's extraction after the routed repair,
and sign-off's where it ran. Insertion and spread are ``clk_core``'s over its
registers at ss, without derates, SRAM clock pins left out: at global route
from the estimate, which read 0.2 to 0.3 ns more spread than the extracted
layout; routed from the extraction stage's report.

.. list-table::
   :header-rows: 1
   :widths: 7 30 17 12 18 16

   * - Run
     - Change (from the row it names)
     - Overflow met1, met2 / physical, tightest (um)
     - Setup at global route (ns)
     - Routed setup (ns)
     - Insertion, spread (ns)
   * - ``a1``
     - release 1.1's flow with ``CORE_PERIOD`` = 11.111: synthesis (18,693
       cells, 841 full adders) and every repair at 90 MHz
     - 3, 21 / 0, (2,539, 428)
     - +0.46
     - +0.402; sign-off +0.482, hold +0.096
     - 3.553 to 3.848, 0.294
   * - ``s1``, ``s3``, ``s4``
     - ``a1`` at seeds 1, 3 and 4
     - 0, 19 / 0; 0, 7 / 0; 1,623, 571 / 23, (1,118, 649)
     - +0.43; +0.31; +0.15
     - not routed
     - at global route 3.73 to 4.30; 3.90 to 4.41; 4.25 to 4.70
   * - ``c1``
     - ``a1`` with the tree's skew limit at 0.10 ns and two rounds of
       evening out (the option for the rounds is gone from the flow)
     - 0, 25 / 0
     - +0.38
     - not routed
     - the builder's tree unchanged (3.60 to 3.80); spread at global route
       0.59 against 0.49
   * - ``f1``, ``f2``, ``f4``
     - ``a1`` with the code-chip store's 1,024 registers fenced into the lower
       half of the open end (exclusive region), seeds 1, 2, 4
     - stopped: 1,573 nets across the fence's edge, 412% of capacity at
       (442, 207)
     - none
     - not routed
     - none
   * - ``g2``, ``g4``
     - the same fence over the whole open end as an inclusive region
     - stopped: 2,602 nets across, 2,225 to 2,451% at (442, 414)
     - none
     - not routed
     - none
   * - ``c3``
     - ``a1`` with ``clk1`` of the three never-selected SRAM read ports tied
       low in the wrappers (review R4-6, R5-8)
     - 0, 4 / 0, (1,780, 552)
     - +0.47
     - -0.163, after the routed repair to a 0.15 ns margin -0.150:
       ``u_despread.chip_sign`` to ``u_despread.half_low_re``, 2.4 mm
     - 3.762 to 3.965, 0.203
   * - ``c3s1``, ``c3s3``, ``c3s4``
     - ``c3`` at seeds 1, 3 and 4
     - 0, 17 / 0; 0, 24 / 0; 15, 176 / 0
     - +0.33; +0.19; +0.12
     - -0.094 (despreader); -0.184 (``u_registers.cs1_capture``); not routed
     - 3.513 to 3.732, 0.219; 4.077 to 4.321, 0.243; at global route 5.90
       to 6.26
   * - ``c2``
     - ``c3`` with the tree builder allowed to copy clock gates
     - 0, 28 / 0
     - not judged
     - -0.596 (``u_registers.done_rdata``); one gate copied
     - 3.685 to 3.899, 0.214
   * - ``c3m``
     - ``c3`` with repair before routing aiming 0.5 ns above the period
       (``SETUP_MARGIN``)
     - 3, 17 / 0, (2,318, 635)
     - +0.61
     - before the routed repair +0.759, after it -0.007; sign-off +0.105,
       hold +0.092; the late change on it missed by 0.07 ns with 161 cells
     - 4.185 to 4.342, 0.157
   * - ``c3s1m``
     - ``c3m`` at seed 1
     - 0, 50 / 0
     - +0.62
     - -0.032 (``u_registers.done_rdata``), 3 pins over a limit
     - 5.063 to 5.201, 0.137
   * - ``c3mc``, ``c3s1mc``
     - ``c3m`` and ``c3s1m`` with each flop that captures an SRAM's read data
       moved beside its pin (60 and 53 flops)
     - 0, 26 / 0; 2, 17 / 0
     - +0.65; +0.62
     - -0.196 (``u_butterfly.diff_re_3``, behind the work-bank captures);
       -0.260 (``u_registers.done_rdata``, behind the code-spectrum
       captures)
     - 4.033 to 4.239, 0.206; 3.685 to 3.833, 0.148
   * - ``p1``
     - ``c3m`` with each flop behind a sample pin, and the buffers and
       inverters between them, moved beside the pin (``PORT_REGISTERS``)
     - 5, 116 / 0
     - +0.52
     - before the routed repair +0.521; after it +0.154 (two rounds);
       sign-off -0.032 (``res_ready`` to ``u_result.res_data[27]``) and
       slew 0.808 ns at ``u_work_bank0`` ``din0[14]``
     - 4.476 to 4.727, 0.251
   * - ``p1e10``, ``p1e20``
     - ``p1`` with the routed repair's slew margin at 10% and 20% in place of
       30%
     - the same
     - the same
     - +0.027 and +0.334; sign-off +0.096 and +0.350, each with the same
       two ``din0`` pins over 0.75 ns
     - as ``p1``
   * - ``p1m``
     - ``p1`` with the routed repair only where the flow's extraction misses
       (it found none)
     - the same
     - the same
     - +0.521; sign-off +0.552, hold +0.057, the same two ``din0`` pins at
       0.802 and 0.781 ns
     - 4.476 to 4.723, 0.248
   * - ``q1``
     - ``p1m`` with the flow's copy of the SRAM Liberty holding every SRAM
       input to 0.5 ns, the library's own default, and up to three routed
       repair rounds while something misses; final
     - 2, 39 / 0, (1,835, 607)
     - +0.58
     - before the routed repair +0.593 with 5 pins over the flow's limits;
       after three rounds +0.159 with 3 ``din0`` pins of ``u_work_bank0`` at
       0.62 to 0.65 ns against the flow's 0.5; sign-off +0.186, hold +0.092,
       every limit met
     - 4.376 to 4.601, 0.225
   * - ``t1``
     - ``c3m`` with ``clk_core``'s root at its port: a root buffer there
       drives the three gates and one buffer for the ungated sinks, and the
       builder makes a tree behind each (a trial script, not kept)
     - 1, 19 / 0
     - +0.67
     - not routed
     - at global route 3.976 to 4.890, 0.914: the builder padded each branch
       to 3.24 to 3.83 ns and balanced none against the others

What each trial showed:

* Retargeting the flow closed 90 MHz. Synthesis at 11.111 ns took 760 more
  cells and 122 fewer full-adder cells; the repair at each stage then
  upsized and buffered what 75 MHz had left alone.
* Seed 4 of ``a1`` fell into the placement mode that the area-recovery
  record describes: the south row's open end took the result queue, the
  sequencer and part of the peak detector, the code-chip store spread into
  the band, and the register file moved from x = 274 um to 1,296 um.
  Global routing overflowed at the mouth of the centre channel.
* Fencing the code-chip store into the open end, which holds it in every
  good draw, did not remove the mode: the store's 1,024 outputs to its read
  multiplexer, which the fence kept out, could not cross the fence's edge.
  The placer treats an inclusive region as exclusive too.
* The ``clk1`` tie took three SRAM clock pins and the twiddle macro's clock
  route outside the core off the tree. Its netlist differs from ``a1``'s in
  the synthesis of unrelated logic, and on it all four draws routed without
  physical overflow.
* On the ``c3`` netlist three routed draws missed by 0.09 to 0.18 ns while
  global routing had read +0.19 to +0.47 ns. The routed layouts themselves
  read +0.34 to +0.76 ns before the routed repair, close to the global
  routes' estimate: the loss came from the routed repair, which buffered
  every net to a 30% slew margin and cost 0.1 to 0.7 ns of setup that its
  setup repair did not win back. Repair before routing aiming 0.5 ns above
  the period (``c3m``) only left more to lose.
* The 30% margin had been set because sign-off's extraction reads more slew
  than the flow's at the far end of long wires into SRAM inputs. On ``p1``
  it read 0.80 ns at two ``din0`` pins of ``u_work_bank0`` that the flow
  read under 0.58 ns, whatever the margin: the write data reach that bank's
  port 0 along its outer channel, which has no rows for buffers. The cause
  is now held where it is: the flow's run-time copy of the SRAM Liberty
  sets every SRAM input to 0.5 ns, the library's own
  ``default_max_transition``, so every repair before and after routing
  buffers those nets, and the routed layout is repaired only where the
  flow's extraction misses (``q1``: +0.186 ns by sign-off with every limit
  met, against +0.105 ns on ``c3m``).
* Moving the sample port registers beside their pins took the sample class
  from +0.19 ns to over +1.7 ns on the routed layout (``p1``, ``q1``).
* The paths that bind now are the band's long single-cycle runs: the
  despreader's chip-sign registers, which sit with the code-chip store in
  the open end, 2.4 mm from the despreader's adders (a ripple of full-adder
  cells, 4.1 ns of wire and buffers before it); the AHB side's captures of
  the code-spectrum data, 2.6 mm from the macros; and the butterfly's
  operand select, whose select registers fan out over 1 mm. Moving the
  capture flops to their macros moved the miss to the logic behind them, as
  both ends of those paths have a full period's logic or less.
* The clock tree builder pads every branch to about the same latency, 3.2
  to 4.3 ns on this 3.2 mm die, whether the gates sit on its fifth level or
  beside the port, and when given its own branches it balances none of
  them. Bounding its skew or evening it out changed nothing. The spread
  fell from 0.255 ns (release 1.1, SRAM pins included) to 0.157 ns on the
  final layout, the insertion delay did not fall.

Placement draws
===============

Seeds 1 to 4 to global route (``make route-global PLACE_SEED=N``), with the
slack of each class at ss by the estimate, first at the settings of
``c3m`` and then at the final settings of ``q1``:

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - Seed
     - Overflow met1, met2 / physical
     - Setup (ns)
     - Classes (ns): twiddle, butterfly, ports, SRAM read, other core
   * - 1 (``fs1``)
     - 0, 50 / 0
     - +0.62
     - +0.82, +0.88, +0.73, over +1.0, +0.82
   * - 2 (``c3m``, the flow's)
     - 3, 17 / 0
     - +0.61
     - +0.75, +0.69, +0.61, over +1.0, +0.86
   * - 3 (``fs3``)
     - 2, 20 / 0
     - +0.79
     - +0.92, +0.83, +0.79, +0.99, +0.94
   * - 4 (``fs4``)
     - 10, 256 / 0
     - +0.61
     - +0.73, +0.61, +0.65, over +1.0, +0.75

At the final settings:

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - Seed
     - Overflow met1, met2 / physical
     - Setup (ns)
     - Insertion, spread at global route (ns)
   * - 1 (``qs1``)
     - 2, 8 / 0
     - +0.64
     - 3.859 to 4.232, 0.374
   * - 2 (``q1``, the flow's)
     - 2, 39 / 0
     - +0.58
     - routed 4.376 to 4.601, 0.225
   * - 3 (``qs3``)
     - 1, 8 / 0
     - +0.56
     - 4.142 to 4.565, 0.422
   * - 4 (``qs4``)
     - 0, 35 / 0
     - +0.63
     - 4.002 to 4.449, 0.447

Every class of every draw is at least +0.5 ns by the estimate, and the
global-route estimate of the spread reads 0.2 to 0.3 ns above the extracted
one (0.225 ns routed on seed 2).

At both settings all four draws route without physical overflow, with every
class met by the estimate. At ``c3m``'s settings seed 4 still put part of the result queue in the open
end (``u_result.queue_words`` at x = 294 um) with 266 tracks over the
adjusted capacity; at the final settings it carries 35. The mode is
weakened, not removed: its cause, a large
free area that the first placement hands to whichever cluster its start
puts there, stands. Routed, the draws differ by more than the estimates
show: ``c3s1m`` (seed 1) came to -0.032 ns where seed 2 came to -0.007 ns by
the flow's extraction, and the tree's insertion ranged from 4.2 to 5.2 ns.

Final layout
============

``make signoff`` of commit abb84c0 rebuilt both revisions from empty build
folders; the first revision's layout is run ``q1``'s, and an earlier ``make
signoff`` at commit 2a33082 gave the same figures. The verdicts, check
lines and figures of the four configurations are in
``speed_grade_signoff.txt`` beside this record, and the layout picture in
``speed_grade.png``. Sign-off gave SIGNOFF
PASS for ``dolomite_acq`` and ``dolomite_acq_90mhz`` (29 checks each), and
every own check passed on it: global-route overflow, scan flush, four-state
reset, floorplan, clocks and pin order.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, ``dolomite_acq``)
     - 75 MHz
     - 90 MHz
   * - Setup at ss, worst of the modes
     - +1.297 ns
     - +0.186 ns
   * - Setup at tt (func)
     - +3.366 ns
     - +2.255 ns
   * - Hold at ff
     - +0.092 ns
     - +0.092 ns
   * - Scan shift and capture setup at ss
     - +10.907 ns
     - +8.707 ns (crossings bounded at 11.1 ns)
   * - Power at tt, the bench's workload
     - 104.5 mW (75.6 mW the SRAMs' assumed 5 mW each)
     - 115.9 mW (81.7 mW SRAMs)
   * - Static IR drop
     - 0.046%
     - 0.050%
   * - Clock skew, port skew, clock slew
     - 0.337 ns, 0.214 ns, 94 ps
     - the same
   * - ``clk_core`` latency at ss (sign-off's)
     - 4.656 ns
     - the same

The project's clock check reads ``clk_core``'s registers at 4.376 to
4.601 ns at ss (0.225 ns spread), 2.404 to 2.519 ns at tt and 1.595 to
1.673 ns at ff, with the 15 clocked SRAM pins left out and the three tied
``clk1`` pins named as such. Utilization is 38.7% on the placed design
(298,535 um2 over 771,717 um2) and 42.2% routed; the outline is release
1.1's.

By class at 90 MHz on the final layout (flow's extraction, ``make
slack-classes REPORT_SLACK=3.5``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Class
     - Worst (ns)
     - Worst path
   * - Other core paths
     - +0.059
     - ``u_ingress.window_full`` to ``u_registers.done_rdata[10]``, 1,421 um
       apart, 28 cells, 4,447 um of run: the AHB read multiplexer
   * - SRAM read capture
     - +0.119
     - ``u_code_spectrum1`` ``dout0[14]`` to ``u_registers.cs1_capture[14]``,
       2,725 um
   * - Other butterfly stages
     - +0.161
     - ``u_butterfly.control_kind[3]`` to ``u_butterfly.sum_re_3[15]``,
       2,127 um of run through the operand select
   * - Twiddle multiply
     - +0.596
     - ``u_twiddle_fetch.twiddle_re[2]`` to ``u_butterfly.product_ir_low[23]``,
       152 um apart
   * - Sample and result ports
     - +0.709
     - ``res_ready`` to ``u_result.res_data[57]``; samples +0.901
       (``smp_q[0]``), result outputs +1.588
   * - Address and write data to the SRAMs
     - +2.365
     - ``u_bridge.req_wdata[21]`` to ``u_code_spectrum1`` ``din0[21]``
   * - Stall path
     - +3.385
     - ``u_address_gen.position_b[3]`` to ``u_work_bank1`` ``csb1``
   * - AHB and crossings
     - over +3.5
     - ``clk_fabric`` and the 11.1 ns bounds

The band census of the final layout is in ``speed_grade_census.txt`` beside
this record. The arrangement is release 1.1's, so it is the only one judged:
the busiest cut at the cluster carries 514 nets at x = 1,710 um (57% of its
nominal tracks; 515 in release 1.1), and the centre channel's mouth 88 nets,
60 of them the result pins'.

The late change
===============

The late change ran again on the new first revision's routed database
(``flow/late_change.tcl``). At 90 MHz its late path ran from the AHB side's
address decode into the two new ``spectrum_claim`` flops, which release 1.1
had placed beside the stall logic that they drive: on ``c3m`` it missed by
0.07 ns with 161 cells, and on ``q1`` by 0.02 ns with 149. New flops now go
beside their fan-in, like new gates, and the change's repair runs at its
higher effort with a 0.15 ns margin. On the final layout:

* 106 cells added by the patch and 41 by its repair (147 added in all by
  sign-off's count, against 150), 3 moved by sign-off's count (5 by the
  repair's own); the flops sit at (123, 517) and (267, 525) um, join existing
  ``clk_core`` leaves 13 and 27 um away, and follow ``u_bridge.req_addr[4]``
  and ``u_peak.best_index[4]`` in their scan chains, 10 and 2 um away.
* The rooms took 3 cells (bridge), 11 (stall) and none (code-spectrum port
  mux): the gates that drive the first code-spectrum macro's port-0 select
  are not where the room was placed (R5-3).
* Global routing of the change: 0 tracks over the physical capacity, 8 over
  the adjusted. Setup +0.157 ns and hold +0.099 ns by the flow's extraction,
  with no pin of the change over a limit. Its routed repair runs on setup
  and hold alone, and found nothing to repair.
* Sign-off in ``make signoff`` at commit abb84c0: ``dolomite_acq_eco`` SIGNOFF
  PASS (30 checks), setup +1.306 ns at 75 MHz, hold +0.092 ns, 103.6 mW;
  ``dolomite_acq_eco_90mhz`` SIGNOFF PASS (30 checks), setup +0.195 ns,
  hold +0.092 ns, 114.7 mW. At commit 2a33082 the latter had passed every
  check but power and IR drop, which stopped on the name of the second
  revision's workload run (commit 4fe5364 gives it). Frozen ports, pins,
  pin order, outline, clock tree and met5: 0 changes. Window cycles 12,517
  (67 write stalls). Every own check passed on its layout.
