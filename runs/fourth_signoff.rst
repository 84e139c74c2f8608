Fourth sign-off
===============

.. image:: fourth_signoff.png

The fourth whole sign-off ran on a clean build of the RTL at commit f6549af and the flow at 539fa9f, which
keeps the input port buffers through the later repairs. It gave ``SIGNOFF PASS``: 29 checks passed, and
frozen, rebuilt, levels and faults had nothing to judge. The run recorded its figures in
``runs/signoff.csv``. The overflow check, the scan flush, the four-state reset check, the floorplan check
and the clock check passed, so ``make signoff`` ended with the block signed off. A second ``make signoff``
without recording rebuilt the block from an empty build folder, gave the same figures, and passed all 30
checks, the comparison with ``runs/signoff.csv`` among them.

Timing
------

Sign-off timed all three modes at every corner on its own extraction. The SRAM paths rest on their
typical-only view and are estimates.

=====================  ===============  ===============  ===============
Worst slack (ns)       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=====================  ===============  ===============  ===============
Setup, func            +1.549           +3.731           +4.487
Setup, shift, capture  +10.424          +11.915          +12.468
Hold, func             +0.470           +0.212           +0.100
Hold, shift, capture   +0.505           +0.212           +0.100
=====================  ===============  ===============  ===============

By clock at the slow corner on the flow's own extraction, ``clk_core`` has +1.459 ns of setup slack and
``clk_fabric`` +7.129 ns, with no failing endpoint in either.

Clock tree
----------

==========================  ===============  ===============  ===============
Figure (flow's extraction)  ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==========================  ===============  ===============  ===============
``clk_core`` latency        4.23 to 4.50 ns  2.30 to 2.46 ns  1.52 to 1.63 ns
``clk_core`` spread         0.273 ns         0.164 ns         0.112 ns
``clk_fabric`` spread       0.011 ns         0.008 ns         0.008 ns
SRAM clock pin offset       within 0.17 ns   within 0.11 ns   within 0.07 ns
==========================  ===============  ===============  ===============

Sign-off measured a clock skew of 0.146 ns, a port skew of 0.079 ns and a clock slew of 110 ps at the
typical corner.

Layout
------

Global routing ended with no overflow and detailed routing with no violation. The repair on extracted
wires found nothing to do. Utilization is 27.4% (324,276 um2 of cells and taps over 1,181,840 um2), below
the 40 to 50% band because the north macro row sets the outline. The three rooms for the late change keep
their space and clock leaves with room for more registers (a leaf drives at most 20):

====================  ======  ==================================
Room                  Free    Nearest clock leaves (registers)
====================  ======  ==================================
Bridge                97%     6, 6 and 3
Code-spectrum mux     90%     7, 7 and 6
Sequencer stall       90%     1, 6 and 6
====================  ======  ==================================

=============================  ===============  ===============
Figure (sign-off)              Third            Fourth
=============================  ===============  ===============
Setup slack, worst             +1.385 ns        +1.549 ns
Hold slack, worst              +0.093 ns        +0.100 ns
Cell area                      298,838 um2      304,247 um2
Wire length                    2.47 m           2.47 m
Static IR drop                 0.044%           0.044%
Power, SRAMs estimated         107.8 mW         108.1 mW
DRC, LVS, routing, antennas    clean            clean
=============================  ===============  ===============

Power and IR drop take each SRAM at an assumed 5 mW, so both are estimates.
