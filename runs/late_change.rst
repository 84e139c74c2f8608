================================
Late change: the second revision
================================

The second revision, ``dolomite_acq_eco``, is the late change (specification,
section The late change) made as a scripted ECO on the first revision's routed
and repaired database of the closure run (runs, Closure at the new outline).
The RTL, model and bench changes stand in eco/ as patches that make applies to
a copy of the sources. ``flow/late_change.tcl`` with ``scripts/eco_cones.py``
is the stage.

How the patch is found
======================

The patched RTL is synthesized with the first revision's script and settings
(17,813 cells, 4,371 registers against 17,924 and 4,369; the whole netlist
restructures, so gate names say nothing). The stage compares the two
netlists at 7,257 points (register inputs, macro input pins and output
ports): 3,566 are unchanged by structure, 3,553 are proved unchanged, and 138
change. Eight existing nets are then driven from the new logic, the main one
being the old stall net, which puts 117 of the 138 points right. The other
points are rebuilt by copying their cones (92 gates), with 49 existing nets
reused where each reuse is proved. Gates left without a load are removed.

Placement, clock and scan
=========================

The 94 new cells (2 scan flops and 92 gates) are legalized with every old cell
locked, at most 13.6 um from their targets, and no old cell moves. Seven land
in the bridge's room. The sequencer's room at the cluster centre lies about
1.1 mm from the stall logic as placed (design review, R4-2), so the two
``spectrum_claim`` flops go beside their fan-in on the nearest ungated
``clk_core`` leaf, 80 um away, and not into the room. No clock buffer is
added. The flops join chain 2, which grows from 598 to 600.

Routing and repair
==================

195 nets are routed again, incrementally, with no overflow, no DRC violation
and no antenna violation. The change's own nets then missed setup by 3.113 ns
(the new stall term on the read-select path) with 48 pins over a slew, load or
fanout limit. Repair confined to the change's nets added 18 cells and resized
21, and left setup at +1.283 ns and hold at +0.095 ns with no pin over a
limit. Unconfined, the router's repair had added 164 hold buffers and 44
wire-cutting buffers far from the change.

Sign-off
========

``make signoff`` of commit 83172c7 built both revisions from empty build
folders, the second on the first's layout, and ran sign-off and the own checks
on each::

   SIGNOFF PASS dolomite_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_window_cycles=12517 synth_cells=17804 die_area_um2=3.7581e+06 cell_area_um2=3.0762e+05
            setup_slack_ns=1.2676 hold_slack_ns=0.089054
   frozen: ports, pins, pin_order, outline, clock_tree, layer/met5: 0 changes
   equiv: 4371 of 4371 registers' next states, 100 of 100 outputs, 529 of 529 macro inputs proved
   goals: cells_added 112 (at most 150), cells_moved 0 (at most 400), bench_window_cycles 12517 (at most 12800)
   check-overflow PASS, scan-flush PASS, xcheck PASS, check-floorplan PASS, check-clocks PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First revision
     - Second revision
   * - Setup, func ss (sign-off)
     - +1.267 ns
     - +1.268 ns
   * - Hold, ff (sign-off)
     - +0.089 ns
     - +0.089 ns
   * - Longest window
     - 12,450 cycles
     - 12,517 cycles (67 write stalls)
   * - Cells added, removed, resized, moved
     - n/a
     - 112, 16, 12, 0 (352 nets rerouted)
   * - clk_core registers, latency at ss, spread
     - 4,202, 4.085 to 4.288 ns, 0.203 ns
     - 4,204, 4.086 to 4.289 ns, 0.202 ns
   * - Bench coverage, lines and branches
     - 99.4%, 97.4%
     - 99.4%, 98.0%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Power, IR drop (estimates)
     - 110.0 mW, 0.044%
     - 109.1 mW, 0.044%

The worst paths of both revisions are the same: setup from
``u_sample_buffer0.u_macro/dout1[11]`` to ``u_despread.buffer0_capture[11]``
and hold from ``ahb_hwdata[8]`` to ``u_ahb_slave.f_wdata[8]``. The two pin-order
views are identical byte for byte.

.. image:: late_change.png

Not done
========

The two new flops are not in the room kept for them (above). The second
revision's bench takes each write's landing cycle from the specification's
rule, not from inside the design, so a write to a wrong address or with wrong
data is seen only when the spectrum is read back. Gate-level simulation of
the second revision runs inside sign-off only (its ``gatesim`` check passed).
