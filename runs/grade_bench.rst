The 90 MHz grade's bench
========================

From commit a4a21c6 each 90 MHz configuration runs the bench, the gate-level
runs, coverage and mutants with clk_core at 11.111 ns. There one run,
``reset_traffic``, failed in all four configurations, for two causes that lie
in the testbenches and not in the RTL, and coverage and the mutant check,
which need every run to pass, were not measured at 90 MHz. Commits 0a49110
and 50e7d02 mend both causes, and ``make signoff`` of commit 50e7d02 built
all four layouts again from empty build folders and signed off all eight
configurations (section Sign-off of commit 50e7d02). No RTL, constraint or
flow file changes, so the layouts are release 1.5's.

The register model at a core reset
==================================

The interface (Shared resources and ordering, row Core reset during a bridge
transfer) lets an access that the core acknowledged just before a core reset
end OKAY up to four clk_fabric cycles after the assertion, while the reset
is still held, and a read that ends so returns the value held before the
reset. The locked testbench cleared its model of CONTROL, THRESHOLD,
IRQ_ENABLE and the code chips when ``core_rst_n`` fell, and then checked such
a read against the cleared model. The locked set now keeps those values as
they stood at the last clk_core edge before the reset and checks a read that
ends OKAY while ``core_rst_n`` is low against them (commit 0a49110, a copy of
the locked file; the second revision's and the steppings' patches apply to
it unchanged).

With the testbench before the copy, ``reset_traffic`` meets the race at some
seeds only, since whether a chip read is in flight when the reset lands
depends on the seed and the clock ratio together. Seeds 1 to 160, each
simulated alone on the bench before the copy:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sources
     - Seeds that fail at 13.333 ns
     - Seeds that fail at 11.111 ns
   * - First revision's stepping, second revision, second revision's
       stepping
     - 41, 67, 100, 101, 122, 131, 141, 157, 159
     - 1, 11, 73, 86, 113, 156
   * - First revision
     - 41 ("read of 0170 returned 1e52ab1d, expected 00000000"); the other
       seeds were not run alone on it
     - 1 ("read of 0120 returned df5bcce6, expected 00000000")

With the copy, all 160 seeds pass at both periods on each of the four
sources. Sign-off's seed, 1, meets the race at 11.111 ns but not at
13.333 ns, so the bench gains the run ``+test=reset_traffic +seed=41``,
which meets it at the nominal period: twelve runs, sign-off's most. The
second revision had twelve runs already; its seed-41 run takes
``eco_code_switch`` behind ``reset_traffic`` (``+test=reset_traffic,
eco_code_switch +seed=41``, where ``eco_code_switch`` ran alone with seed
3).

The second revision's wait-state bound
======================================

``eco_bus_hold`` held every register write and code-spectrum write to 10 or
11 wait states, the figure that the interface gives with both clocks at
their nominal periods. With clk_core at 11.111 ns a register write takes 9
or 10, and ``+test=reset_traffic,eco_bus_hold`` failed with 12 faults, such
as::

    ERROR 3212874.7 ns core 289136 fabric 160644: register write took 9 wait states
    ERROR 3248534.7 ns core 292345 fabric 162427: engine cycle 2000: code-spectrum write took 9 wait states, a register write takes 10 or 11

Commit 50e7d02 takes the bound from the two periods as the simulator runs
them, Tc and Tf. The request toggle leaves the fabric half at the second
clk_fabric edge after the address phase, the first clk_core edge takes it x
later (0 <= x <= Tc), the acknowledge toggles 5 Tc after that edge, and the
transfer ends at the fifth clk_fabric edge after the one that takes it. A
register write thus takes 7 + floor((x + 5 Tc) / Tf) wait states: 10 or 11
at the nominal periods, 9 or 10 at 11.111 ns. ``eco_bus_hold`` alone at
clk_core periods of 8 to 19.5 ns (16 periods) saw every register and
code-spectrum write within that range:

==================  ========================  ================  ======================
Tc (ns)             Range from the periods    Register writes   Code-spectrum writes
==================  ========================  ================  ======================
8.0, 9.0            9                         9                 9
10.0                9 to 10                   9                 9
10.5, 11.5          9 to 10                   9 to 10           9 to 10
11.111              9 to 10                   9 to 10           9 to 10
12.0, 12.5, 13.0    10                        10                10
13.333 (twice)      10                        10                10
14.0                10 to 11                  10 to 11          10
15.0                10 to 11                  10 to 11          10 to 11
16.0                11                        11                11
18.0                11 to 12                  11 to 12          11 to 12
19.5                11 to 12                  11 to 12          12
==================  ========================  ================  ======================

(13.333 ns was run as 13.333 and as 13.3333333. The simulator rounds
clk_core's half period, so at 13.333 ns the range that the bench takes from
its measured period is 10 to 11; the writes take 10.)

A range over all phases can't see a crossing that is one clk_core cycle
slower: a copy of the second revision's RTL whose bridge takes one clk_core
cycle more to see a request passes it at both periods (register and
code-spectrum writes 11 at 13.333 ns, 10 at 11.111 ns). So the bench also
holds each write to the figure of its own phase x, which it takes from the
address phase's time and the clock edges that it generated, allowing either
figure where an edge meets the toggle or the acknowledge. That check fails
the slowed copy at both periods::

    13.333 ns: ERROR 3811134.7 ns core 285821 fabric 190557: register write took 11 wait states, its phase gives 10 to 10
    11.111 ns: ERROR 3332074.7 ns core 299863 fabric 166604: register write took 10 wait states, its phase gives 9 to 9

All twelve runs of the second revision pass at 13.333 and at 11.111 ns.

Sign-off of commit 50e7d02
==========================

``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record
SIGNOFF_STEPPING_FLAGS=--record`` of commit 50e7d02 (01:35 to 04:18) built
the first revision from empty build folders, the second revision on it and
both steppings on those, and ran the whole sign-off of each at both grades
and every own check of each layout. Every layout figure equals release
1.5's (runs, Sign-off strength), so the runs recorded nothing new in
runs/signoff.csv. Excerpts of the verdicts are in
runs/grade_bench_signoff.txt, and the first revision's layout is in
runs/grade_bench.png.

.. list-table:: Sign-off of commit 50e7d02
   :header-rows: 1

   * - Configuration
     - Verdict
     - Bench, gate-level runs
     - Lines, branches
     - Mutants, all and control
     - Setup at ss
   * - ``dolomite_acq``
     - OPEN, 28 passed
     - 16 of 16, 24 of 24
     - 99.4%, 97.4%
     - 26 of 30, 19 of 20
     - -8.779 ns
   * - ``dolomite_acq_90mhz``
     - OPEN, 28 passed
     - 16 of 16, 24 of 24
     - 99.4%, 97.4%
     - 26 of 30, 19 of 20
     - -9.890 ns
   * - ``dolomite_acq_eco``
     - OPEN, 29 passed
     - 16 of 16, 24 of 24
     - 99.4%, 98.0%
     - 26 of 30, 19 of 20
     - -8.785 ns
   * - ``dolomite_acq_eco_90mhz``
     - OPEN, 29 passed
     - 16 of 16, 24 of 24
     - 99.4%, 98.0%
     - 26 of 30, 19 of 20
     - -9.896 ns
   * - ``dolomite_acq_m1``
     - OPEN, 29 passed
     - 16 of 16, 24 of 24
     - 99.4%, 97.4%
     - 26 of 30, 19 of 20
     - -8.788 ns
   * - ``dolomite_acq_m1_90mhz``
     - OPEN, 29 passed
     - 16 of 16, 24 of 24
     - 99.4%, 97.4%
     - 26 of 30, 19 of 20
     - -9.899 ns
   * - ``dolomite_acq_eco_m1``
     - OPEN, 29 passed
     - 16 of 16, 24 of 24
     - 99.4%, 98.0%
     - 26 of 30, 19 of 20
     - -8.790 ns
   * - ``dolomite_acq_eco_m1_90mhz``
     - OPEN, 29 passed
     - 16 of 16, 24 of 24
     - 99.4%, 98.0%
     - 26 of 30, 19 of 20
     - -9.901 ns

Each configuration is open on slack and electrical alone, under the rows of
the SRAM macros' measured timing; at 90 MHz the bench, gate-level, coverage
and mutant checks now pass where release 1.5 left them open. The bench check
counts 16 items with twelve runs (15 with eleven before), the gate-level
check 24 (twelve runs on the synthesized and on the final netlist). At
11.111 ns the second revision's longest window takes 12,510 cycles with 60
write stalls; the other figures of the 90 MHz grade (setup at ss, tt and ff,
hold, power, IR drop) are release 1.5's.

Every own check passed on all four layouts (scan flush, four-state reset
check, floorplan, clocks, pin order, supply sources, spares; the steppings'
equivalence, masks and changed-net slew) but the first revision's
global-route overflow check, which fails with 22 tracks at the band's west
mouth as in release 1.5 (pending row ``route_overflow``).

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit
50e7d02 in 1,492 s (24.9 minutes), beside this sign-off run, and at the
release commit 19e291c in 1,286 s (21.4 minutes) with the machine to itself.
