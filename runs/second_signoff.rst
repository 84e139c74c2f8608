Second sign-off
===============

The second whole sign-off ran on a clean build with the fixes of the first: a buffer on every port, rows in
the outer channel under the sample buffers, placement kept thin at the mouths of the cluster's centre
channel, no routing reserve on met3 and met4, and the corrected crossing and unread-input entries. Global
routing ended with no overflow, detailed routing with no violation, and the run wrote the first
``runs/signoff.csv``.

Result
------

``SIGNOFF FAIL``: 27 checks passed, and two failed. The scan flush, the four-state reset check, the
floorplan check and the overflow check passed.

=============================  ===============  ===============
Figure (sign-off)              First            Second
=============================  ===============  ===============
Setup slack, worst             +1.136 ns        +1.869 ns
Hold slack, worst              +0.091 ns        +0.074 ns
Clock skew                     0.229 ns         0.228 ns
Port skew                      0.123 ns         0.076 ns
Clock slew at tt               117 ps           105 ps
Cell area                      296,152 um2      296,446 um2
Wire length                    2.43 m           2.39 m
Static IR drop                 0.044%           0.044%
Power, SRAMs estimated         108.3 mW         107.9 mW
DRC, LVS, routing              clean            clean
=============================  ===============  ===============

=========  ============  ================================================  ======================================
Class      Check         Miss                                              Fix
=========  ============  ================================================  ======================================
Function   mutants       25 of 30 caught, 83.3% (85% needed)               testbench work, not the layout
Timing     electrical    6 data pins over the 0.75 ns slew limit at        repair cuts every signal wire over
                         ss, worst ``u_despread.buffer0_capture[25]``      600 um before routing
                         0.974 ns
=========  ============  ================================================  ======================================

The six pins are the despreader's capture registers of ``u_sample_buffer0``'s second port. Placement put
them east of the cluster beside the despreader, 1.7 mm from the macro, and the read data ran there from a
``buf_16`` at the pin with nothing between::

    Driver pins
     rebuffer7441/X output (sky130_fd_sc_hd__buf_16) (1280, 21)
    Load pins
     u_despread.buffer0_capture[25]$_DFF_P_/D input (sky130_fd_sc_hd__sdfxtp_1) (2951, 18)

The flow's own extraction gave this wire 2,849 ohm and 0.244 pF and a slew of 0.71 ns at the register, so
neither repair before routing nor the repair on extracted wires saw a miss. Sign-off's extraction gave
2,856 ohm and 0.262 pF, and the same timer reads 0.97 ns on it. Over the 1,003 data pins with a slew above
0.3 ns the two extractions agree to within 5% at the median, and they part only on these long wires, by up
to 40%. A larger slew margin would not follow that, so repair now cuts every signal wire over 600 um. On
the next build the worst data-pin slew by the flow's extraction fell from 0.71 to 0.56 ns.

The figures of the flow's own clock report are not given for this run, because a flow change made during
the run rebuilt the layout before the clock check read it.
