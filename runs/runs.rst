Runs
====

Each row is one run of the flow on the committed RTL, or for the late change on the patched RTL. Timing is at the slow corner (ss, 1.60 V, 100 C)
with 5% OCV, the setup uncertainty, scan flops and clock gates in: with ideal clocks and placement-based
wire estimates up to placement, and on the built clock tree from then on. Figures that rest on the SRAM
macros come from their typical-only Liberty and are estimates, but for the rows memory_views,
memory_trial, memory_trial2, memory_rebuild, memory_fixes, signoff_mends, mends_late, the mouth and step_m1_t to
step_eco_m1_s rows and the grade rows, which use the measured views.

==================  ============  ==================  =================  ======  ==========  ==========  ===============
Run                 Stage         WNS core / fabric   TNS core / fabric  Hold    Overflow    DRC         Area
==================  ============  ==================  =================  ======  ==========  ==========  ===============
`first_synthesis`_  synthesis     met by estimate     0 / 0              n/a     n/a         n/a         17,924 cells
`first_placement`_  placement     +1.010 / +6.890 ns  0 / 0 ns           +0.37   0.0997 (1)  not routed  294,190 um2 (2)
`first_route`_      global route  +1.31 ns (3)        0 / 0 ns           +0.10   17,842      not routed  310,285 um2 (2)
`zero_overflow`_    global route  +1.79 ns (3)        0 / 0 ns           +0.10   0           0           316,052 um2 (2)
`first_signoff`_    sign-off      +1.136 ns (4)       0 / 0 ns           +0.091  121         0           296,152 um2 (5)
`second_signoff`_   sign-off      +1.869 ns (4)       0 / 0 ns           +0.074  0           0           296,446 um2 (5)
`third_signoff`_    sign-off      +1.385 ns (4)       0 / 0 ns           +0.093  0           0           298,838 um2 (5)
`fourth_signoff`_   sign-off      +1.549 ns (4)       0 / 0 ns           +0.100  0           0           304,247 um2 (5)
`attempt_a`_        global route  -0.16 ns (3)        n/a                +0.07   679 (6)     not routed  40.9% placed
`attempt_a45`_      global route  -1.94 ns (3)        n/a                -0.07   stopped     not routed  43.3% placed
`attempt_b`_        global route  -1.21 ns (3)        n/a                -0.18   stopped     not routed  40.9% placed
`closure`_          sign-off      +1.267 ns (4)       0 / 0 ns           +0.089  6 (6)       0           306,982 um2 (5)
`late_change`_      sign-off      +1.268 ns (4)       0 / 0 ns           +0.089  0 (7)       0           307,616 um2 (5)
`area_e1`_          global route  +1.13 ns (3)        n/a                +0.11   945 (8)     not routed  37.2% placed
`area_e2`_          global route  +0.75 ns (3)        n/a                +0.10   19 (8)      not routed  36.2% placed
`area_v1`_          global route  -0.12 ns (3)        n/a                +0.10   2,327 (8)   not routed  38.6% placed
`area_e4`_          global route  -0.24 ns (3)        n/a                +0.09   1,755 (8)   not routed  38.8% placed
`area_e5`_          global route  n/a                 n/a                n/a     stopped     not routed  39.2% placed
`area_m1`_          global route  -0.32 ns (3)        n/a                +0.10   1,919 (8)   not routed  38.3% placed
`area_fence`_       global route  n/a                 n/a                n/a     stopped     not routed  42.7% placed
`area_w1`_          global route  +0.75 ns (3)        n/a                +0.10   449 (8)     not routed  37.9% placed
`area_recovery`_    sign-off      +0.439 ns (4)       0 / 0 ns           +0.093  8 (6)       0           300,934 um2 (5)
`late_change_1_1`_  sign-off      +0.438 ns (4)       0 / 0 ns           +0.093  0 (7)       0           301,670 um2 (5)
`speed_base`_       sign-off      -1.783 ns (9)       -213.9 ns (9)      +0.093  n/a         not run     release 1.1
`speed_a1`_         sign-off      +0.482 ns (9)       0 ns (9)           +0.096  24 (6)      not run     flow at 90 MHz
`speed_c3m`_        sign-off      +0.105 ns (9)       0 ns (9)           +0.092  20 (6)      not run     38.6% placed
`speed_q1`_         sign-off      +0.186 ns (9)       0 ns (9)           +0.092  41 (6)      not run     38.7% placed
`speed_grade`_      sign-off      +0.186 ns (10)      0 / 0 ns           +0.092  41 (6)      0           311,920 um2 (5)
`late_change_1_2`_  sign-off      +0.195 ns (10)      0 / 0 ns           +0.092  8 (7)       0           312,721 um2 (5)
`spare_c3`_         sign-off      +0.503 ns (11)      0 ns (11)          +0.092  n/a         not run     53 modules
`spare_c4`_         global route  n/a                 n/a                n/a     33 (14)     not routed  52 modules
`spare_c5`_         sign-off      -0.008 ns (11)      -0.008 ns (11)     +0.093  18 (6)      not run     57 modules
`spare_c6`_         sign-off      +0.444 ns (11)      0 ns (11)          +0.092  35 (6)      not run     54 modules
`spare_c7`_         sign-off      +0.345 ns (11)      0 ns (11)          +0.095  28 (6)      not run     52 modules
`spare_c8`_         sign-off      +0.178 ns (11)      0 ns (11)          +0.096  121 (6)     not run     52 modules
`spare_c9`_         routed        n/a (15)            n/a                n/a     89 (6)      not run     52 modules
`spare_c10`_        sign-off      +0.170 ns (11)      0 ns (11)          +0.095  149 (6)     not run     52 modules
`spare_cells`_      sign-off      +0.170 ns (12)      0 / 0 ns           +0.095  149 (6)     0           323,903 um2 (5)
`late_change_1_3`_  sign-off      +0.126 ns (12)      0 / 0 ns           +0.095  7 (7)       0           324,985 um2 (5)
`metal_trial`_      sign-off      +0.126 ns (12)      0 / 0 ns           +0.095  n/a (13)    0           324,985 um2 (5)
`step_s1`_          sign-off      +1.561 ns (16)      0 / 0 ns           +0.095  n/a (13)    0           first revision
`step_s2`_          sign-off      -0.402 ns (17)      -0.402 ns (17)     +0.095  n/a (13)    not run     second revision
`step_s3`_          sign-off      -0.013 ns (17)      -0.013 ns (17)     +0.095  n/a (13)    not run     second revision
`step_s4`_          routed        n/a                 n/a                n/a     n/a (13)    3 (18)      second revision
`step_s5`_          routed        n/a                 n/a                n/a     n/a (13)    stopped     second revision
`stepping_m1`_      sign-off      +0.169 ns (19)      0 / 0 ns           +0.095  n/a (13)    0           323,903 um2 (5)
`stepping_eco_m1`_  sign-off      +0.126 ns (19)      0 / 0 ns           +0.095  n/a (13)    0           324,985 um2 (5)
`memory_timing`_    SRAM runs     n/a (20)            n/a                n/a     n/a         n/a         no layout
`memory_views`_     sign-off      -11.590 ns (21)     -4060 ns (21)      -0.047  n/a         not run     release 1.4
`memory_trial`_     sign-off      -8.736 ns (21)      -3648 ns (21)      +0.087  0 (6)       not run     62 modules
`memory_trial2`_    sign-off      -8.601 ns (21)      -3629 ns (21)      +0.090  0 (6)       not run     52 held (22)
`memory_rebuild`_   sign-off      -8.500 ns (23)      -3572 ns (23)      +0.096  0           0           57 modules (23)
`memory_fixes`_     sign-off      -8.663 ns (24)      -3617 ns (24)      +0.092  0           0           58 modules (24)
`signoff_mends`_    sign-off      -8.779 ns (25)      -3637 ns (25)      +0.095  22 (25)     0           57 modules (25)
`mends_late`_       sign-off      -8.785 ns (26)      -3635 ns (26)      +0.095  0 (7)       0           118 cells added (26)
`mouth_t1`_         placement     n/a                 n/a                n/a     stopped     not routed  mouth 15% (27)
`mouth_t2`_         sign-off      -10.030 ns (27)     n/a                +0.092  3 (27)      not run     mouth 15% (27)
`step_m1_t`_        routed        n/a                 n/a                n/a     n/a (13)    68 (28)     first revision
`step_eco_m1_t`_    routed        n/a                 n/a                n/a     n/a (13)    167 (28)    second revision
`step_m1_c`_        routed        n/a                 n/a                n/a     n/a (13)    0 (29)      first revision
`step_m1_s`_        sign-off      -8.788 ns (30)      -3638 ns (30)      +0.095  n/a (13)    0           39 spares (30)
`step_eco_m1_s`_    sign-off      -8.790 ns (30)      -3635 ns (30)      +0.095  n/a (13)    0           42 spares (30)
`grade_first`_      sign-off      -8.779 ns (31)      -3637 ns (31)      +0.095  22 (31)     0           57 modules (31)
`grade_eco`_        sign-off      -8.785 ns (31)      -3635 ns (31)      +0.095  0 (7)       0           118 cells added (31)
`grade_m1`_         sign-off      -8.788 ns (31)      -3638 ns (31)      +0.095  n/a (13)    0           39 spares (31)
`grade_eco_m1`_     sign-off      -8.790 ns (31)      -3635 ns (31)      +0.095  n/a (13)    0           42 spares (31)
==================  ============  ==================  =================  ======  ==========  ==========  ===============

(1) Density overflow at the end of global placement. Global routing is not run yet.
(2) Standard-cell area with taps, at 25.8% utilization of the area free of macros, halos and channels.
(3) Worst of both clocks after repair on global routes, at the slow corner with estimated wires; hold at
    the fast corner. Overflow in tracks over the router's share.
(4) Worst of both clocks and of the three modes, by sign-off on its own extraction, setup at ss and hold
    at ff. DRC is the kit's deck on the GDS.
(5) Standard-cell area without taps, decap and fill, as sign-off counts it.
(6) Tracks over the adjusted capacity. None of them is over the physical tracks in these runs.
(7) The second revision, by the late change on the first revision's layout: the change's own incremental routes.
(8) Tracks over the adjusted capacity; over the physical tracks area_e1 has 1, area_v1 68, area_e4 72, area_m1 13,
    area_w1 2, area_e2 none. area_fence is the worst of the three fenced runs (router stopped in each).
(9) Sign-off's timing group alone at 90 MHz (``--only timing``), on its own extraction.
(10) At 90 MHz; at 75 MHz the same layouts give +1.297 and +1.306 ns. Every check of both grades.
(11) Sign-off's slack and electrical checks alone at 90 MHz (``--only slack,electrical``), on its own
     extraction. spare_c7 failed the electrical check at one pin (1.559 ns of slew).
(12) At 90 MHz; at 75 MHz the same layouts give +1.549, +1.557 and +1.557 ns. Every check of both grades.
(13) The metal-only trial routes its changed nets on met1 to met3 with every other wire held, and runs no
     global routing of the whole layout.
(14) Seed 2; seed 4 of the same settings overflowed by 1 track over the physical capacity at the mouth of
     the twiddle macro's channel.
(15) The spares without their flops, run for the clock tree's insertion delay alone (4.025 to 4.201 ns at ss).
(16) Metal stepping's first build, whole sign-off at 75 MHz: equiv failed on done_rdata[4] and 21 pins broke
     the slew limit; the bench failed, as the stepping's bench was not written yet.
(17) Sign-off's equiv, electrical, slack, frozen and corners checks alone at 90 MHz, on its own extraction.
(18) The metal-only router's violations, which stop the stage; s5 stopped on a pin with no access point.
(19) At 90 MHz; at 75 MHz the steppings give +1.561 and +1.569 ns. Every check of both grades, the own
     proof of equivalence from the stepping half of make signoff at the next commit.
(20) SRAM characterization, not a flow run: the harness check, the reduced and whole macro reads, the
     input stage's and the read tables, and the views written from them (runs, Memory timing).
(21) Sign-off's timing group alone with the measured SRAM views, first revision at 75 MHz: memory_views on
     release 1.4's layout (all eight configurations in runs, Memory timing), memory_trial on the first
     revision rebuilt with the flow that reads the views. The misses are the macros' read data, with
     fabric met; the macros' own pulse width and period fail as well.
(22) The 52 spare modules held at release 1.3's sites; the spare check fails with 64 findings (capture flops of
     the despreader 460 to 583 um from a clk_core spare flop).
(23) The whole sign-off of the first revision rebuilt by make signoff at commit 00ac03d, at 75 MHz: SIGNOFF
     OPEN with slack and electrical open under their pending rows; 52 spare modules held and 5 added. The
     run stopped in the late change and the steppings' plans.
(24) The first revision rebuilt with the fixes of runs, Memory timing, Rebuilding the base (stall net kept,
     free spare search, branch delay), at commit 4df0423: sign-off's slack and electrical groups alone, at
     75 MHz; overflow and DRC from the flow.
(25) The whole sign-off of the first revision rebuilt by make signoff at commit a4a21c6, with the macros'
     input checks at their margins, at 75 MHz: SIGNOFF OPEN with slack and electrical open under their
     pending rows. Global routing ends 22 tracks over on two gcell edges, which detailed routing clears.
     The run stopped in the late change (13 shorts after its repair) and in the first revision's stepping.
(26) The second revision on the base of (25), with the late change judging setup after its slew repair,
     signed off by make signoff-eco-checks at commit ecf5caf, at 75 MHz: SIGNOFF OPEN with slack and
     electrical open under their pending rows; the change adds 118 cells and moves 3.
(27) Trial builds of the first revision with the band's west mouth held to 15% of cells, not kept: the first
     stopped in the spare search on a cell in a channel's rows, the second ended global routing 3 tracks
     over at the band's north edge; setup and hold are the routed repair's own at 90 MHz. Neither was
     carried to the late change.
(28) The steppings' metal routing on the bases of (25) and (26), after the retry without an unreachable
     spare pin: detailed routing violations, most at one spare module in the band; not built.
(29) The first revision's stepping with the plan of commit 906da41 (antenna limits, buffer chains, NORs by
     their inputs, modules left out on violations), in five attempts: no violation, but two changed nets
     at 1.566 and 0.924 ns of slew at ss after the router's detour round work bank 2; not signed off.
(30) The steppings with the plan of commit 258fcd1 (paths round the macros and the band's west mouth), built
     from empty stepping folders and signed off by make signoff-dolomite_acq_m1-checks and
     signoff-dolomite_acq_eco_m1-checks at that commit, at 75 MHz: SIGNOFF OPEN with slack and electrical
     open under their pending rows; every own check passed, the changed nets within 0.75 ns at ss.
(31) Release 1.5's four layouts built again from empty build folders by make signoff at commit 50e7d02, at
     75 MHz: SIGNOFF OPEN with slack and electrical open under their pending rows in all eight
     configurations, every figure as in (25), (26) and (30); the 90 MHz grade's bench, gate-level,
     coverage and mutant checks run at 11.111 ns and pass.

The bench's coverage and mutant closure, which runs no layout, has a record of its own: `bench_mutants`_.

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _first_route: first_route.rst
.. _zero_overflow: first_route.rst
.. _first_signoff: first_signoff.rst
.. _second_signoff: second_signoff.rst
.. _third_signoff: third_signoff.rst
.. _fourth_signoff: fourth_signoff.rst
.. _attempt_a: closure.rst
.. _attempt_a45: closure.rst
.. _attempt_b: closure.rst
.. _closure: closure.rst
.. _late_change: late_change.rst
.. _area_e1: area_recovery.rst
.. _area_e2: area_recovery.rst
.. _area_v1: area_recovery.rst
.. _area_recovery: area_recovery.rst
.. _area_e4: area_recovery.rst
.. _area_e5: area_recovery.rst
.. _area_m1: area_recovery.rst
.. _area_fence: area_recovery.rst
.. _area_w1: area_recovery.rst
.. _late_change_1_1: area_recovery.rst
.. _speed_base: speed_grade.rst
.. _speed_a1: speed_grade.rst
.. _speed_c3m: speed_grade.rst
.. _speed_q1: speed_grade.rst
.. _speed_grade: speed_grade.rst
.. _late_change_1_2: speed_grade.rst
.. _spare_c3: spare_cells.rst
.. _spare_c4: spare_cells.rst
.. _spare_c5: spare_cells.rst
.. _spare_c6: spare_cells.rst
.. _spare_c7: spare_cells.rst
.. _spare_c8: spare_cells.rst
.. _spare_c9: spare_cells.rst
.. _spare_c10: spare_cells.rst
.. _spare_cells: spare_cells.rst
.. _late_change_1_3: spare_cells.rst
.. _metal_trial: spare_cells.rst
.. _step_s1: metal_stepping.rst
.. _step_s2: metal_stepping.rst
.. _step_s3: metal_stepping.rst
.. _step_s4: metal_stepping.rst
.. _step_s5: metal_stepping.rst
.. _stepping_m1: metal_stepping.rst
.. _stepping_eco_m1: metal_stepping.rst
.. _bench_mutants: bench_mutants.rst
.. _memory_timing: memory_timing.rst
.. _memory_views: memory_timing.rst
.. _memory_trial: memory_timing.rst
.. _memory_trial2: memory_timing.rst
.. _memory_rebuild: memory_timing.rst
.. _memory_fixes: memory_timing.rst
.. _signoff_mends: signoff_strength.rst
.. _mends_late: signoff_strength.rst
.. _mouth_t1: signoff_strength.rst
.. _mouth_t2: signoff_strength.rst
.. _step_m1_t: signoff_strength.rst
.. _step_eco_m1_t: signoff_strength.rst
.. _step_m1_c: signoff_strength.rst
.. _step_m1_s: signoff_strength.rst
.. _step_eco_m1_s: signoff_strength.rst
.. _grade_first: grade_bench.rst
.. _grade_eco: grade_bench.rst
.. _grade_m1: grade_bench.rst
.. _grade_eco_m1: grade_bench.rst
