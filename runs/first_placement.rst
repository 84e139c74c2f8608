First placement
===============

.. image:: first_placement.png

The first run of the flow through legalized placement on the complete RTL, at width 16. The macros sit in
two rows as the floorplan places them, and the logic fills the band from the AHB end in the west to the
work-bank cluster. The band beyond the cluster and the south-west corner stay mostly empty.

Timing
------

Both clocks meet at the slow corner after placement, repair and legalization, with no failing endpoint.

==============  ==========  ========  =====================
Clock           WNS (ns)    TNS (ns)  Endpoints
==============  ==========  ========  =====================
``clk_core``    +1.010      0         9,508
``clk_fabric``  +6.890      0         503
==============  ==========  ========  =====================

The worst ``clk_core`` paths::

    1.012 ns  u_peak.absolute_b_re[0] -> u_peak.magnitude_b[16]  (19 logic levels)
    1.108 ns  u_twiddle_fetch.twiddle_im[2] -> u_butterfly.product_ri_low[24]  (18 logic levels)

The stall path ends at the work banks' read selects with 5.65 ns to spare (``u_work_bank1`` ``csb1``), and
the SRAM read data reaches its capture registers with 3.0 ns to spare (``u_despread.buffer0_capture``).

Floorplan and scan
------------------

The floorplan check passes. Utilization is 25.8% (294,190 um2 of cells and taps over 1,140,963 um2), under
the 40 to 50% band, because the north row of macros with its six 60 um channels sets the 3,572 um core
length and the 3:1 outline then gives more room than the cells need. The outline is already the smallest
that the macro row allows, so the check accepts it. The eight chains hold 597 or 598 ``clk_core`` flops each
on chains 0 to 6 and 185 ``clk_fabric`` flops on chain 7. The netlist after stitching was proved equal to the
RTL with scan held off.

Fix on the way
--------------

The CI checks first failed in the shift and capture modes on one unconstrained endpoint::

    Warning: There is 1 unconstrained endpoint.
      u_bridge.u_fabric_up_sync.first_stage$_DFF_PP0_/D

In test mode the reset synchronizer is bypassed, so the ``fabric_rst_n`` port reaches the data pin of the
bridge's own synchronizer of the fabric reset, and no hold relation exists there. Both scan modes now hold
the resets released by case analysis, as the tester does, and the checks pass in all three modes.

What was not checked: clock tree, hold after the tree, global and detailed routing, congestion beyond the
placement overflow, and the fast corner.
