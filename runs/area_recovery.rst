=============
Area recovery
=============

Release 1.0 closed at 3,361.7 x 1,117.9 um with 34.0% utilization on the
placed design, against the specification's 45%. This record measures the
band's wire demand on that layout, changes the floorplan where the census
shows the demand comes from, and closes both revisions at 3,279.3 x 1,090.7 um
(3.577 mm2, 4.8% less die) with 38.0% on the placed design. The 45% is not
reached, and the geometry below shows why two rows of these macros at 3:1,
with a channel for every macro edge that has pins, cannot reach it.

All runs are on the frozen RTL, 6 threads for the full flow and 3 to 6 for
the trials to global route, which repeat exactly at a fixed seed. The census
is ``scripts/band_census.py`` (``make census`` on the routed DEF, ``make
census-global`` on the global routes). It counts the nets whose met1 or met3
wires cross vertical cuts of the band every 50 um, and the met2 and met4 wires
across each channel mouth, and names the units at both ends of each net
through repair's buffers. Its output for both releases is kept beside this
record (``area_recovery_census_1_0.txt`` and ``area_recovery_census_1_1.txt``).
Its tracks are the band's height over the met1 and met3 pitches, with no
share taken out for rails or pins, so its percentages read low against what
the router can use.

Census of release 1.0
=====================

At the work-bank cluster every cut carried 486 to 579 nets (50 to 57% of the
nominal tracks), the most at x = 1,710 um under ``u_work_bank0``. These buses
crossed the cluster there, with the median x of the units at their two ends:

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Bus (driver to reader)
     - Nets
     - Driver at (um)
     - Reader at (um)
   * - ``u_result`` queue, inside the unit
     - 105
     - 1,540, spread 1,168 to 1,803
     - the same
   * - ``u_butterfly`` to ``u_peak``
     - 59
     - 2,306
     - 1,106
   * - ``u_sample_buffer0`` read port to ``u_diff_product``
     - 32
     - 797
     - 3,122
   * - ``u_bridge`` to ``u_code_spectrum1`` (AHB write data and address)
     - 31
     - 117
     - 3,000
   * - ``u_work_bank0`` and ``u_work_bank2`` to ``u_butterfly``
     - 30 + 30
     - 1,535
     - 2,306
   * - ``u_result`` to the result pins
     - 29
     - 1,540
     - 1,837
   * - ``u_sample_buffer0`` to ``u_despread``
     - 25
     - 797
     - 368
   * - ``u_sequencer`` to ``u_result``
     - 23
     - 1,227
     - 1,540
   * - ``u_ingress`` to ``u_sample_buffer1``
     - 20
     - 471
     - 3,000
   * - ``u_code_spectrum1`` to ``u_registers`` (AHB read data)
     - 18
     - 3,000
     - 316

So about 126 nets at each cluster cut ran between a macro outboard of the
cluster on one side and its reader or writer on the other: the sample
buffers' reads into the differential product and the despreader, the ingress
writes and the AHB side's traffic with ``u_code_spectrum1``. None of them
belongs at the cluster. The mouths carried 15 to 102 nets each, the most at
the mouth east of ``u_sample_buffer0`` (write port of ``u_work_bank2`` and
the despreader's port 1 data). The open end of the south row held the code
chips, the despreader and the registers, 68,700 um2 of cells over
192,700 um2.

Why 45% is out of reach
=======================

Utilization divides the cell area by what the macros, their halos and the
channels leave of the core. The macro area is fixed, the core grows with the
square of its length at 3:1, and the row of five macros fixes the length at
3,129.9 um plus its six channels. At the final outline the placed cells take
292,977 um2 of 771,717 um2. 45% needs 651,100 um2, which takes about 56 um
off the core length (each um of length is about 2,150 um2 of core). The die
would be about 3,223 um long, and the six channels of the north row would
share 73 um. With 10 um at each end, the four inner channels would get 13 um
each, less than the 20 um that two halos take, while each carries 20 to 90
wires. The outer channels cannot help, because the band takes whatever
height they give back. The last trial below that still had a channel for
every edge with pins (3,267.4 um, 39.2% placed) stopped the router.

Runs
====

Each trial ran to global routing with repair. Overflow is counted over the
router's adjusted capacity by layer, and over the physical tracks beyond the
15% of met1 and met2 held back, which must be zero. Setup is the flow's
figure at ss after repair on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 10 38 11 8 19 14

   * - Run
     - Arrangement and channels (um)
     - Die length (um), band
     - Placed
     - Overflow: met1, met2 / physical
     - Setup (ns), tightest place
   * - e1
     - release 1.0 arrangement at ``attempt_a``'s channels (north 10 40 27
       36 29 10, south 0 41 36 43 10) with the later fixes (outer channels
       of 15, buffer rows)
     - 3,303.7, 190.4
     - 37.2%
     - 873, 72 / 1
     - +1.13, (2,567, 621) under ``u_work_bank1``
   * - e2
     - cluster beside the twiddle macro: north ``u_twiddle`` R90,
       ``u_work_bank0`` MX, ``u_work_bank1`` R180, ``u_code_spectrum0`` MY,
       ``u_code_spectrum1`` R0; south ``u_work_bank2``, ``u_work_bank3``,
       ``u_sample_buffer0``, ``u_sample_buffer1``; north 10 40 30 40 30 10
     - 3,311.5, 193.1
     - 36.2%
     - 3, 16 / 0
     - +0.75
   * - e3
     - as e2, north 10 36 26 30 22 10, south 0 26 40 22 10
     - 3,285.3, 185.0
     - 37.7%
     - 4, 40 / 0
     - +0.94
   * - e6
     - as e2, north 10 36 26 26 20 10
     - 3,279.3, 182.2
     - 38.2%
     - 11, 47 / 0
     - +0.99
   * - e7
     - as e2, north 10 36 24 24 20 10
     - 3,275.7, 182.2
     - 38.4%
     - 1, 167 / 0
     - +1.16, but -0.02 routed (see below)
   * - e4
     - as e2, north 10 32 26 24 20 10
     - 3,273.4, 182.2
     - 38.8%
     - 1,080, 675 / 72
     - -0.24, (442, 649) twiddle channel mouth
   * - e5
     - as e2, north 10 30 24 22 20 10
     - 3,267.4, 179.5
     - 39.2%
     - router stopped
     - (386, 580), 244% of fill
   * - m1
     - mirrored: code spectra and sample buffers west, cluster and twiddle
       macro (MYR90) east, open end in the south-east
     - 3,285.3, 185.0
     - 38.3%
     - 1,530, 389 / 13
     - -0.32, (1,449, 649)
   * - e6r
     - e6 with the despreader and code chips held in a region over the
       sample buffers
     - 3,279.3, 182.2
     - 41.4%
     - router stopped
     - 3,210 nets across the cluster's east edge
   * - v1 to v4
     - e6 with the pins in release 1.0's order, seeds 1 to 4
     - 3,279.3, 182.2
     - 38.2 to 38.6%
     - 1,468, 859 / 68; 0, 15 / 0; 1,655, 625 / 53; 0, 21 / 0
     - open-end mouth in v1 and v3
   * - r14, t1, u1
     - v1 with fences: ``u_result`` at the cluster; ``u_result`` and
       ``u_peak`` in the band; the AHB side, code chips and despreader in the
       open end
     - 3,279.3, 182.2
     - 38.4 to 42.7%
     - router stopped in all three
     - 913 to 3,824 nets across the open end's mouth
   * - w1 to w4
     - v1 with the twiddle macro flush with the north edge, seeds 1 to 4
     - 3,279.3, 182.2
     - 37.8 to 38.0%
     - 12, 437 / 2; 0, 13 / 0; 0, 290 / 0; 15, 392 / 5
     - centre channel mouth
   * - x1 to x4
     - w1 with the centre channels at 30
     - 3,283.5, 185.0
     - 37.4 to 38.0%
     - 0 / 0 / 5 / 3 physical
     - no better than w
   * - y7, y8
     - final settings with the channels of e7 and e8
     - 3,275.7 and 3,273.4, 182.2
     - 38.0%, 38.1%
     - 189 and 100 adjusted / 0
     - +0.72, +0.75
   * - final
     - w2 with the code-spectrum mux room beside its gate
     - 3,279.3, 182.2
     - 38.0%
     - 0, 8 / 0
     - +0.89

The release 1.0 arrangement at ``attempt_a``'s outline, with the later fixes,
still overflowed by 873 tracks of met1 at the cluster (e1), where the buses of
the table above cross. Moving the cluster beside the twiddle macro's read
port, with both code-spectrum macros and both sample buffers east of it, took
those buses off the cluster, and the same outline routed with 19 tracks over
the adjusted capacity (e2). The channels were then cut from the census's
mouth counts until the twiddle channel's mouth overflowed at 32 um (e4). The
mirrored arrangement spread the registers over 1.4 mm and overflowed at the
cluster's west mouth (m1). Densities of 0.40 to 0.55 were tried once each on
e2, e3 and e6 and moved the result more than any setting, from 3 to 2,462
tracks, so the density stays at 0.35.

Keeping the first release's pin order (each edge one ordered group) changed
the placement, and over seeds 1 to 4 it fell into two modes (v1 to v4). In
two of four, the result link (31,000 um2) and the peak detector lay in the
open end of the south row, behind a mouth of about 123 um between the halos
of the turned twiddle macro and ``u_work_bank2``, and the mouth overflowed. The result link
takes 243 nets from the sequencer and the peak detector 226 from the
butterfly, so the placer moves them together. Fences made it worse in every
form, because the placer keeps all other cells out of a region. With the
result link fenced at the cluster, or with it and the peak detector fenced in
the band, the rest was pushed into the open end, and 913 to 1,131 nets had to
leave it. With the AHB side, the code chips and the despreader fenced in the
open end, 3,824 nets crossed its mouth. Raising the twiddle macro onto the north
edge (outer channel 0) widens that mouth by 15 um, and with it no seed put
the result link in the open end (w1 to w4). Two seeds still left 2 and 5
physical tracks at the centre channel's mouth, and widening that channel to
30 um did not change this (x1 to x4). The flow uses seed 2.

With the final settings, the channels of e7 and e8 also routed at global
route with no track over the physical capacity (y7 and y8, 2.3 and 6.0 um
shorter). Their repair added more cells than the final run's, so the placed
utilization rose by 0.1 point at most, and they were not taken to sign-off.
The outline signed off is therefore the smallest carried to sign-off, not a
proven minimum.

``e7`` routed with -0.02 ns on ``u_registers.cs1_capture[28]``, which captures
the read data of ``u_code_spectrum1`` about 2.5 mm from the macro, at x = 271
um. The result of e6 was kept.

The final arrangement
=====================

The picture shows the signed-off layout: the turned twiddle macro at the west
end of the north row, the 2x2 work-bank cluster beside it, and the two
code-spectrum macros and two sample buffers east of the cluster.

.. image:: area_recovery.png

Against release 1.0, the census of the routed layout gives:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Nets across the busiest band cut
     - 579 at x = 1,710 (57.1%)
     - 515 at x = 1,810 (57.3%)
   * - Band height at the cluster, between halos
     - 209.4 um
     - 182.2 um
   * - Net crossings summed over all cuts
     - 27,078
     - 26,859
   * - ``u_sample_buffer0`` to ``u_diff_product``, crossings
     - 1,293
     - 439
   * - ``u_ingress`` to ``u_sample_buffer1``, crossings
     - 808
     - 295
   * - ``u_butterfly`` to ``u_peak``, crossings
     - 1,449
     - 550
   * - Sample pins to ``u_ingress``, crossings
     - below the listed 24 pairs (under 324)
     - 389
   * - AHB side to and from ``u_code_spectrum1``, crossings
     - 2,327
     - 2,330
   * - AHB side to and from ``u_code_spectrum0``, crossings
     - below the listed 24 pairs
     - 2,110

Two costs came with it. The AHB side now reaches both code-spectrum macros
across the cluster, and the sample pins stayed in the open end while ingress
moved east beside the sample buffers. The butterfly's registers sit at
x = 1,542 to 2,543 um (10 to 90%), east of the centre channel at 1,150 um,
between the cluster and the macros that feed its multipliers, so the work
banks' read data still runs about 1 mm, and their write data up to 3 mm.

The stall path now stays at the cluster. The hazard unit's registers lie at
x = 1,228 to 1,397 um (10 to 90%), the four ``csb1`` pins face the centre
channel at x = 1,132 and 1,163 um, and the path meets with 5.03 ns at ss
(4.61 ns in release 1.0).

Sign-off
========

``make signoff`` at commit 42fbc8e built both revisions from empty build
folders and passed. The sign-off figures had been recorded with
``SIGNOFF_FLAGS=--record`` at commit 3bfc49d, and the record check compared
this run against them::

   SIGNOFF PASS dolomite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dolomite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   first revision:  check-overflow, scan-flush, xcheck, check-floorplan, check-clocks PASS
   second revision: check-overflow, scan-flush, xcheck, check-floorplan, check-clocks PASS
   goals: cells_added 128 (at most 150), cells_moved 4 (at most 400), die 3.5768e+06 (at most 3.85e+06)

``signoff run --release`` on the same build then gave ``SIGNOFF PASS`` for
both configurations (30 and 31 checks).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - 1.1, first revision
     - 1.1, second revision
   * - Die
     - 3,361.7 x 1,117.9 um
     - 3,279.3 x 1,090.7 um
     - the same
   * - Utilization, placed / routed
     - 34.0% / 36.6%
     - 38.0% / 40.7%
     - the same placement
   * - Setup, func ss
     - +1.267 ns
     - +0.439 ns
     - +0.438 ns
   * - Hold, ff
     - +0.089 ns
     - +0.093 ns
     - +0.093 ns
   * - Shift and capture setup, ss
     - +10.702 ns
     - +10.679 ns
     - +10.665 ns
   * - Clock skew, port skew, clock slew (sign-off)
     - 0.244 ns, 0.090 ns, 89 ps
     - 0.314 ns, 0.131 ns, 85 ps
     - 0.323 ns, 0.137 ns, 85 ps
   * - ``clk_core`` latency at ss (own check)
     - 4.085 to 4.288 ns
     - 4.032 to 4.287 ns
     - 4.037 to 4.295 ns
   * - Wire length
     - 2.52 m
     - 2.31 m
     - 2.33 m
   * - Power, IR drop (estimates)
     - 110 mW, 0.044%
     - 110 mW, 0.046%
     - 109 mW, 0.046%

The worst setup path at ss now runs from ``u_twiddle_fetch.twiddle_re[0]``
into ``u_butterfly.product_rr_low[24]``, the twiddle multiply, whose two
registers lie 930 um apart (x = 1,580 and 2,513 um). In release 1.0 it was
the despreader's capture of the sample buffers' port 1. The stall path to the
four ``csb1`` pins meets with 5.03 ns at ss.

Before the final run, sign-off of the trial f1 read 0.80 ns of slew at
``u_work_bank1.u_macro/din0[13]`` against 0.75 ns, at the end of a 645 um
write wire through the 26 um channel and the outer channel, where the flow's
own extraction had passed it. The repair on extracted wires now targets a
30% margin instead of 10%, and the pin passed (trial f2). The first
``make signoff`` of the new floorplan failed the project's clock check at
0.401 ns of ``clk_core`` spread at ss, between the SRAM clock pins and the
ingress registers (4.03 to 4.08 ns) and the result queue (4.43 ns), against
0.3 ns. Moving the code-spectrum mux's room changed the placement, and the
spread fell to 0.255 ns. The spread moves with the placement from 0.25 to
0.40 ns at this outline, and the tree settings were not changed. The figure
counts the SRAM clock pins among the registers, because the report's macro
filter does not match them.

The late change
===============

The late change ran as a scripted stage on the new routed database, with its
rooms placed after a first global placement beside the bridge, the hazard
unit and the gate that drives ``u_code_spectrum0``'s port-0 select. It added
91 cells and its repair 37 more, put 14 new cells in the bridge's room and 18
in the stall room, and left 0 tracks over the physical tracks and 15 over the
adjusted capacity at the hazard unit. Its overflow is now counted as the
first revision's is. The code-spectrum mux's room took no cell, because the
second placement moved the gate away from it. The two new flops joined an
ungated ``clk_core`` leaf 80 um away, since the leaves beside the stall room
are gated (design review, R5-12). Sign-off counts 128 cells added and
4 moved, against 150 and 400.

The first run of the late change on this floorplan counted 202 cells added:
the flow's repair on extracted wires, now always run at the 30% margin, had
re-repaired the change's own nets after it and added 74 cells. On the late
change's layout that repair now runs only where something misses, as in
release 1.0, and it found nothing.

Not done
========

The RTL was not changed, so the idea of moving a mux or register to the side
where a bus starts was not tried. The census shows no bus that crosses the
cluster twice in either release. No macro edge without pins exists in the row
of five once the code-spectrum macros face their port-0 controls into one
20 um channel, so no pair of macros was abutted at the halo. The placement's
two modes, the clock spread that moves with them and the butterfly's place
east of the cluster are listed as open in the README.
