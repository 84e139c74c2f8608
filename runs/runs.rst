Runs
====

Each row is one run of the flow on the committed RTL. Timing is at the slow corner (ss, 1.60 V, 100 C)
with ideal clocks, 5% OCV, the setup uncertainty, scan flops and clock gates in, on placement-based wire
estimates. Figures that rest on the SRAM macros come from their typical-only Liberty and are estimates.

=====================  ===========  ====================  ====================  ======  ==========  =========  ==================
Run                    Stage        WNS core / fabric     TNS core / fabric     Hold    Overflow    DRC        Area
=====================  ===========  ====================  ====================  ======  ==========  =========  ==================
`first_synthesis`_     synthesis    met by estimate       0 / 0                 n/a     n/a         n/a        17,924 cells
`first_placement`_     placement    +1.010 / +6.890 ns    0 / 0 ns              +0.37   0.0997 (1)  not routed 294,190 um2 (2)
=====================  ===========  ====================  ====================  ======  ==========  =========  ==================

(1) Density overflow at the end of global placement. Global routing is not run yet.
(2) Standard-cell area with taps, at 25.8% utilization of the area free of macros, halos and channels.

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
