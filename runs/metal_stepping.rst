==============
Metal stepping
==============

Release 1.4 makes metal stepping 1 on the final layout of each revision of
release 1.3: ``dolomite_acq_m1`` on the first and ``dolomite_acq_eco_m1`` on
the second. The change adds the DETECTED interrupt and the stepping in ID[7:4]
(interface, section Metal stepping 1) on spare cells alone, with new wires on
met1 to met3. This record gives the builds that led to the final plan, what
sign-off and the router found in each, and the figures of the final layouts.
The specification, section Metal stepping 1, gives the mapping and the rules
that came out of these builds.

Every build starts from the revision's final database and its ss SPEF. The
stage ``scripts/stepping_plan.py`` finds the nets that the change reads by
simulating the base netlist, picks the spares, and writes the plan;
``flow/stepping.tcl`` wires it; ``flow/metal_route.tcl`` routes the changed
nets with every other net held as special wiring, and
``scripts/metal_splice.py`` splices their wires into the revision's DEF.
Slack is sign-off's own at 90 MHz, the grade with the least margin, from
``signoff run ... --only equiv,electrical,slack,frozen,corners``.

.. image:: metal_stepping.png
   :width: 700
   :alt: The second revision's stepping around the register file: the used
         spares in red and the changed wires in white over the layout's
         cells and macros

Builds
======

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Build
     - Plan
     - Result
   * - ``s1``
     - One seed of 4,096 patterns; spares nearest to the served register;
       a buffer only for a net over 250 um; first revision
     - Equiv failed on ``done_rdata[4]``: the net taken for the ID read
       strobe was a node of the bit-12 read mux. 21 pins over the 0.75 ns
       slew limit, 1.88 ns at the write strobe's ``nor2_1`` driving 215 um.
       Frozen, DRC, LVS, routing and antennas passed.
   * - ``s2``
     - Two seeds of 16,384 patterns; ID strobe from the read strobe and the
       ID decode; reach 100 um per unit of drive, measured to the reading
       gate; second revision
     - Setup -0.402 ns at 90 MHz into ``done_rdata[4]`` through an OR 80 um
       away in ``spare_m15``; the write strobe's ``nor2_1`` at 1.00 ns of
       slew 86 um away. Equiv and frozen passed.
   * - ``s3``
     - Both read ORs beside their flops (an XOR for bit 4), ``irq_level``'s
       gates in ``spare_m15``, the inverted write strobe, a NOR at half
       reach
     - Setup -0.013 ns into ``done_rdata[3]``: the ``or2`` took 0.86 ns
       after the NAND3 on the memory read path. The IRQ_STATUS decode's
       ``and2_1`` with 8 loads at 0.83 ns of slew.
   * - ``s4``
     - Bit 3's term through an AOI21 in place of the NAND2 on the NAND3's
       side input; a crowded X1 net hands all its loads to a spare buffer;
       ``irq_level``'s NAND in ``spare_m15``
     - The router left 3 violations, a short between the two inputs of
       ``spare_m15_nand2_1`` that no iteration cleared.
   * - ``s5``
     - ``irq_level`` as an AND and an OR; the OR in ``spare_m15``
     - The router found no access point for the output of
       ``spare_m15_buf_0``, which the OR's 206 um to its flop called for
       (DRT-0073).
   * - ``s6``
     - ``irq_level``'s OR beside its flop in ``spare_m11``
     - Final. Both revisions route with 0 violations, and equiv,
       electrical, slack, frozen and corners pass at 90 MHz.

In ``s1`` the ID read strobe's only candidate net matched the function on
every one of 4,096 patterns of one seed, which never read a code-chip word
with bit 12 set. Both sign-off and the project's own proof named the one
register that differs and the spare that fed it::

    FAIL  equiv        5 of 6 items passed, 314 s
            fail registers: 1 of 4371 registers' next states differ from the synthesised netlist: u_registers.done_rdata[4]

The project's proof found the difference at ``ahb_hrdata[4]`` and named
``spare_m11_buf_0``, fed by ``_02217_``, as the cell to change; its verdicts
stand in tools/logs/metal_stepping_proof.txt.

With two seeds of 16,384 patterns no net matches the ID read strobe in
either revision, and the plan builds it with a spare NOR. The same build's
slew failures set the reach rule::

    FAIL  electrical   19 of 28 items passed, 133 s
            fail slew/func/ss_100C_1v60: 21 pins over; worst spare_m06_mux2_0/S 1.88 ns (at most 0.75)

``s2`` to ``s5`` ran on the second revision, whose read path has the less
slack at 90 MHz (0.762 ns into ``done_rdata[3]`` and 0.909 ns into
``done_rdata[4]``, against 1.413 and 1.542 ns in the first). ``s3``'s miss
was on the memory read path that the change does not touch::

    fail setup/func/ss_100C_1v60: -0.012633 ns (at least 0), u_ingress.window_full$_DFF_PP0_/Q to
         u_registers.done_rdata[3]$_DFFE_PP0P_/D; 1 of 10101 endpoints miss
    ...
     10.7620    0.3016    0.4541   13.8282 v _17334_/Y (sky130_fd_sc_hd__nand3_1)
      9.7367    0.1464    0.8553   14.6835 v spare_m11_or2_0/X (sky130_fd_sc_hd__or2_2)

``s4`` and ``s5`` show a limit of the plan: it knows the spares' places, not
whether the router can reach their pins under the held wiring. Both faults
stopped the routing stage, and the final plan uses neither cell (design
review, R8-16).

Final plan
==========

The first revision's stepping takes 19 spares and the second's 20: the same
cells, with ``spare_m11_buf_1`` in the second for the IRQ_STATUS decode,
which has 8 loads there and 5 in the first revision. The moved loads had 1.9
to 4.9 ns of setup slack before the change. The second revision's router
summary::

    metal_route: 40 changed nets to route on met1 to met3
    metal_route: 31478 nets held with 670462 shapes in 232 ms
    metal_route: detailed routing leaves 0 violations
    metal_route: held wiring and cells unchanged
    metal_route: 16 changed nets come closer than the rule's spacing to a net with a non-default rule
                 (24 pairs: {net3840 clknet_0_clk_core} {stepping_buffer_4 clknet_10_0_0_clk_core} ...)

The new and touched paths, by the flow's own timing on the extracted
stepping with its layout constraints, which read 0.2 to 0.3 ns below
sign-off's on these paths:

=============================  ==========  ==========  ==========  ==========
Endpoint, setup at ss, 90 MHz  First       First       Second      Second
                               revision    stepping    revision    stepping
=============================  ==========  ==========  ==========  ==========
``done_rdata[3]``              +1.413 ns   +1.399 ns   +0.762 ns   +0.722 ns
``done_rdata[4]``              +1.542 ns   +0.818 ns   +0.909 ns   +0.186 ns
``irq_level``                  +8.085 ns   +7.068 ns   +8.099 ns   +7.042 ns
IRQ_STATUS[3] (spare flop)     n/a         +3.637 ns   n/a         +1.585 ns
IRQ_ENABLE[3] (spare flop)     n/a         +2.834 ns   n/a         +0.822 ns
=============================  ==========  ==========  ==========  ==========

Bit 4's XOR after its NAND3 costs 0.72 ns in either revision; bit 3's merge
0.04 ns. Sign-off's worst path of each stepping is its revision's own.

Sign-off
========

One ``make signoff`` of commit 0112473 built both revisions and both
steppings from empty build folders and ran sign-off on each at both grades,
with ``--record`` (runs/signoff.csv). Every configuration gave ``SIGNOFF
PASS``, with 30 checks for each stepping. Of the steppings' own checks, all
passed but the proof of equivalence, which make ran with an empty list of RTL
files: the sign-off rule expanded its recipe before the stepping's copy of the
sources existed (``there is no module 'dolomite_acq' to be a top``). Commit
9e9a979 runs the proof through a rule of its own, and the stepping half of
``make signoff`` (``make signoff-dolomite_acq_m1-checks
signoff-dolomite_acq_eco_m1-checks``) ran again there from empty stepping
folders on the same revisions' layouts: ``SIGNOFF PASS`` for the four
stepping configurations with the same figures, and every own check passed,
the proof included::

    equivalence-final PASS
    scan-flush PASS
    xcheck PASS
    check-masks PASS
    check-spares PASS

The second revision's stepping at 90 MHz, its sign-off summary::

    PASS  electrical   28 of 28 items passed, 98 s
    PASS  slack        60 of 60 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  frozen       10 of 10 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 306 s
    PASS  lvs          11 of 11 items passed, 517 s
    PASS  drc          3 of 3 items passed, 839 s
    figures: ... power_mw=115.16 period_ns=11.111 setup_slack_ns=0.12576 hold_slack_ns=0.094605
    SIGNOFF PASS dolomite_acq_eco_m1_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ============  ============  ============  ============
Figure                          ``_m1``       ``_m1``       ``_eco_m1``   ``_eco_m1``
                                75 MHz        90 MHz        75 MHz        90 MHz
==============================  ============  ============  ============  ============
Setup at ss (revision's)        +1.561        +0.169        +1.569        +0.126
                                (+1.549)      (+0.170)      (+1.557)      (+0.126)
Hold at ff                      +0.095        +0.095        +0.095        +0.095
Power at tt, workload (mW)      104.9         116.4         104.0         115.2
Cells added, moved, removed     0, 0, 0      the same      0, 0, 0       the same
Nets rerouted (sign-off)        40            40            41            41
Spare cells used                19            19            20            20
Equivalence with changed RTL    proved        proved        proved        proved
==============================  ============  ============  ============  ============

The own checks on each stepping: the scan flush passed through all eight
chains with the used spare flops in chain 1, the four-state reset check found
no control output unknown after reset (``irq`` included), the spare check
named the used spares and found every other spare as the revision has it, the
floorplan, clock and pin-order checks passed, and ``make check-masks`` found
differences on ``mcon``, met1, ``via``, met2, ``via2`` and met3 alone::

    mask_diff: may differ mcon: 80 shapes or via instances differ (0.0 um2 of own shapes)
    mask_diff: may differ met1: 546 shapes or via instances differ (127.9 um2 of own shapes)
    mask_diff: may differ met2: 819 shapes or via instances differ (263.0 um2 of own shapes)
    mask_diff: may differ met3: 368 shapes or via instances differ (568.4 um2 of own shapes)
    mask_diff: may differ via: 294 shapes or via instances differ (0.0 um2 of own shapes)
    mask_diff: may differ via2: 259 shapes or via instances differ (0.0 um2 of own shapes)
    mask_diff: PASS, only mcon met1 met2 met3 via via2 differ

That is the first revision's stepping; in a trial build of the second's, 95
``mcon`` via pads on li1 differed at the top level, all within the unchanged
merged li1 mask.

The mask check was seen to fail on a bad input: the second revision's GDS
against the first's, whose late change adds and moves cells, fails on 860
cell instances and layers. The spare check fails on its case
``tests/cases/spares_used`` (``make check-spares-used-fails``, in CI), and
the proof failed on the first build's wrong net, as above.

The hand-off views of each stepping are its own at both grades. Its pin
order is the revision's, and its abstract has the same pins, shapes,
antenna figures and obstructions; only the order of the two supply pins in
the file differs, because the stepping's database is read back from its DEF.

Not checked
===========

* The changed nets' spacing to the clock nets' non-default rule (R7-9, R8-9):
  the router does not hold it and no check reads it.
* Pin access of a chosen spare before routing (R8-16).
* Two of the stepping's checks hold on the base RTL too (a dropped result
  leaves DETECTED clear, and RESULT stays set through a clearing write in the
  push cycle). They were seen to fail only on two RTL mutants built for
  them outside sign-off's draw: a clearing write that wins over the event,
  and DETECTED set on every push.
