First routing
=============

.. image:: first_route.png

The first global route ran on the first placement (density 0.60) after the clock tree and its repair at
both corners. The router held back 60, 45, 20 and 15% of met1 to met4 for detours. It ended with 17,842
tracks of overflow on 11,232 gcell edges, drawn in red above::

    met1   239584   86517   36.11%   12 / 0 / 11217
    met2   271578   82345   30.32%    0 / 7 /  1319
    met3   291431  107386   36.85%    3 / 0 /  5233
    met4   286562   40797   14.24%    0 / 2 /    73
    [INFO GRT-9011] Tightest area (2001.0, 441.6) (2028.6, 469.2) um: 134% of what detailed routing can fill

Cause
-----

Of the 7,742 overflowing gcells, 6,538 lack horizontal tracks, and all lie in the logic band, most of them
between x = 1,200 and 2,400 um under the work-bank cluster. The band runs east to west between the macro
rows, and met5 carries the grid, so its east-west wires have met1 and met3 alone. The placer packed the
datapath to its target density of 0.60 around the cluster, although the cells take only 27% of the area
that the floorplan leaves them, and the reserve of 60% on met1 left 8 of the 20 met1 tracks of a gcell.

Fix
---

The changes were judged at global route, one at a time on the first seed, and on three placement seeds
where a single run could not tell them apart.

======================================================  ============  ==================================
Change                                                  Seeds         Overflow (tracks)
======================================================  ============  ==================================
First route, density 0.60, reserve 0.60 0.45 0.20 0.15  1             17,842
Density 0.45                                            1             12,041
Reserve 0.30 0.30 0.20 0.15                             1             906
Placer reads the same reserve, routability-driven       1             901
Density 0.35                                            1             150
Density 0.30                                            1             101, setup slack down to +0.55 ns
Density 0.35, reserve 0.20 0.20 0.20 0.15               1             22
Clock nets above the leaves on a wide, spaced rule      1             39 to 48
Macro band edges 1 um past a gcell border               1, 2, 3       87, 179, 211 (48, 31, 80 without)
Reserve 0.20 0.20 0.10 0.10                             1, 2          35, 24
Reserve 0.15 0.15 0 0                                   1, 2, 3       0, 0, 2
Thinner placement at the centre channel's mouths        1, 2, 3       0, 0, 1
======================================================  ============  ==================================

The run at 22 tracks routed in detail with no violation after five passes, so the router's reserve was
larger than the detailed router needs. met3 and met4 hold no cell pins, and the vias of the grid on them
count as blockages already, so the flow holds back nothing there and 15% on met1 and met2. Placement runs
at density 0.35 and sees the same reserve. The wide rule on the clock nets stays, since it cut the routed
skew of ``clk_core`` at the slow corner from 0.32 to 0.27 ns. Moving the macro rows so that their band edges
sit just past a gcell border made every seed worse and was left out.

The last overflow sat at the mouths of the cluster's centre channel, where the read ports of all four
work banks meet. Placement now keeps the cells there at 30% over 240 by 27 um at both mouths, as it does in
the rooms for the late change. The flow counts what remains and ``make check-overflow`` fails on any of it.

Result
------

==============================================  ==============  ==============
Figure (global route, slow corner, estimates)   First route     After the fix
==============================================  ==============  ==============
Overflow (tracks)                               17,842          0
Setup slack before repair                       +0.55 ns        +1.40 ns
Setup slack after repair                        +1.31 ns        +1.79 ns
Hold slack after repair, fast corner            +0.10 ns        +0.10 ns
Detailed route violations                       not routed      0
Cell and tap area                               310,285 um2     316,052 um2
==============================================  ==============  ==============

The third seed still leaves one track over the band's north edge above the twiddle macro, where a clock
trunk on its wide rule passes. Runs on other seeds and on later RTL are not covered by this record.
