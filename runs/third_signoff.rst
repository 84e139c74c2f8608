Third sign-off
==============

The third whole sign-off ran with repair cutting every signal wire over 600 um, on the RTL at commit
28ca3cc. The slew check passed at every corner: the six despreader capture registers that failed at 0.97 ns
now sit behind repeaters.

``SIGNOFF FAIL``: 27 checks passed, and two failed.

=========  ============  ================================================  ======================================
Class      Check         Miss                                              Fix
=========  ============  ================================================  ======================================
Function   mutants       25 of 30 caught, 83.3% (85% needed)               testbench work, not the layout
Timing     electrical    ``core_rst_n`` meets logic with no buffer         the input port buffers are kept
=========  ============  ================================================  ======================================

The port buffer that placement gave ``core_rst_n`` was gone in the final netlist, and the port drove the
two flops of the core reset synchronizer beside the buffer that repair had put on the other loads::

    sky130_fd_sc_hd__buf_1 load_slew13132 (.A(core_rst_n),
    sky130_fd_sc_hd__sdfrtp_1 \u_core_reset_sync.first_stage$_DFF_PN0_  (... .RESET_B(core_rst_n),
    sky130_fd_sc_hd__sdfrtp_1 \u_core_reset_sync.second_stage$_DFF_PN0_  (... .RESET_B(core_rst_n),

Timing repair takes out buffers that cost time, and the reset's path is bounded by its maximum delay. The
flow now marks each input port buffer as not to be touched once it is placed. The output buffers stay free,
because a trial that kept them too left them at ``buf_1`` against the board's load, 2.19 ns of slew at
``res_data[43]``.

=============================  ===============  ===============
Figure (sign-off)              Second           Third
=============================  ===============  ===============
Setup slack, worst             +1.869 ns        +1.385 ns
Hold slack, worst              +0.074 ns        +0.093 ns
Clock skew                     0.228 ns         0.253 ns
Port skew                      0.076 ns         0.086 ns
Clock slew at tt               105 ps           130 ps
Cell area                      296,446 um2      298,838 um2
Wire length                    2.39 m           2.47 m
=============================  ===============  ===============

The overflow check, the scan flush, the four-state reset check and the floorplan check passed on this
layout. The clock check passed too, but on a layout that a flow change made during the run had rebuilt, so
its figures are not given here. Sign-off's clock check now reads the reports as they stand.
