First sign-off
==============

The first whole sign-off ran on a clean build of the RTL at commit b66914f and the flow at dad6f05: the
floorplan and placement as before at density 0.35, the clock tree with its repair at both corners, routing,
repair on extracted wires (which found nothing to do), decap and fill, and the GDS merged by KLayout. The
flow takes 90 s from synthesis to the hand-off views, and sign-off took 22 minutes, most of it DRC.

Clock tree
----------

``clk_core`` enters on the west edge and reaches about 4,200 registers, the 18 clock pins of the nine SRAMs
and the three clock gates, over a 3.6 mm die, so the tree is deep and its latency is large. The plan asks
for low skew rather than low latency, because the port budgets count from the mean arrival at the port
registers and the SRAM clock pins must stay in step with the registers around them. The tree builder gets
a skew bound of 0.15 ns, leaves drive at most 20 registers within 60 um so that a leaf beside each room
can take the late change's new flops, and every level above the leaves is routed on a wide, spaced rule.
The flow then measures, at each corner on extracted wires, the spread of arrivals over the registers of
each clock (at most 0.3 ns, the specification's port skew bound, so that any register can serve a port)
and each SRAM clock pin against the mean of the registers that drive its inputs and capture its outputs
(at most 0.4 ns, 3% of the period). ``clk_fabric`` reaches 185 registers through a tree of three levels.

========================  ===============  ===============  ===============
Figure (extracted)        ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
========================  ===============  ===============  ===============
``clk_core`` latency      4.13 to 4.38 ns  2.26 to 2.40 ns  1.49 to 1.59 ns
``clk_core`` spread       0.247 ns         0.139 ns         0.106 ns
``clk_fabric`` spread     0.018 ns         0.012 ns         0.010 ns
SRAM clock pin offset     within 0.10 ns   within 0.06 ns   within 0.05 ns
========================  ===============  ===============  ===============

Sign-off measured a clock skew of 0.229 ns, a port skew of 0.123 ns and a clock slew of 117 ps at the
typical corner (limit 150 ps).

Before the run
--------------

A partial sign-off on an earlier layout failed DRC on three markers of rule npc.2::

    fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
      at (64.02, 610.90), (2673.60, 613.20), (749.42, 523.76)

Each lay at the left edge of an ``and2_0``. Abutting every pair of the 213 cells in use in KLayout and
checking npc.2 at the shared edge found 11 pairs that break it. Seven have ``and2_0`` on the right, among
them ``decap_12``, which fill places anywhere, and the other four have ``conb_1``, which placement already
pads. ``and2_0`` is now on the do-not-use list, and DRC passed in the run below.

Result
------

``SIGNOFF FAIL``: 25 checks passed. Setup and hold passed in all three modes at every corner, with a worst
setup slack of +1.136 ns (func, ss) and a worst hold slack of +0.091 ns (ff). DRC, LVS, routing, antennas,
the grid and IR drop (0.044%) passed. Power came to 108 mW, of which 81 mW is the SRAMs' assumed 5 mW each
and their typical view, so it is an estimate.

=========  ============  ================================================  ======================================
Class      Check         Miss                                              Fix
=========  ============  ================================================  ======================================
Function   mutants       25 of 30 caught, 83.3% (85% needed)               testbench work, not the layout
Logic      structure     ``ahb_htrans[0]`` is not read                     listed, since the slave serves
                                                                           NONSEQ and SEQ alike
Logic      crossings     the fabric reset's way back to the fabric         listed under its register
                         half is listed by a net name                      ``u_bridge.u_fabric_up_sync.q``
Logic      crossings     the test-mode reset entry matches nothing,        entry dropped
                         because case analysis holds both resets
Timing     electrical    60 SRAM outputs over their load limit,            rows kept in the outer channel under
                         worst ``u_sample_buffer0`` ``dout1[8]``           the sample buffers, so that repair
                         153.6 fF for 27.56 fF                             buffers them at the pins
Timing     electrical    7 ports meet logic with no buffer                 a buffer on every port
Project    record        no ``runs/signoff.csv`` yet                       the next run records
Own        check-clocks  the check's make call passed the final            the final netlist goes only to the
                         netlist as the synthesis netlist, which           checks that read it
                         restarted the flow
=========  ============  ================================================  ======================================

The sample buffers turn port 1, the despreader's second read, to the outer channel, which had no rows, so
their read data ran 400 um around the macro before the first cell. The other eight macros face their
used outputs to the band. The scan flush, the four-state reset check and the floorplan check passed on the
final netlist and DEF.
