First synthesis
===============

The first synthesis of the complete RTL sets ``BUTTERFLY_WIDTH``, which is chosen to come nearest the
planned 36,000 cells. Every width from 13 to 16 was synthesized with the same settings and the functional
constraints.

==================  ======  =========  ==============================
``BUTTERFLY_WIDTH``  Cells   Registers  Area with macros (um2)
==================  ======  =========  ==============================
13                  16,907  4,174      2,659,650
14                  17,270  4,239      2,663,858
15                  17,495  4,304      2,667,584
16                  17,924  4,369      2,671,325
==================  ======  =========  ==============================

Width 16 comes nearest and stays. The design is about half the planned size at every width, so the planned
36,000 cells is the figure to correct, not the design. The count before scan and layout is the one compared.
Scan swap keeps the cell count, while placement repair and taps add cells (see the first placement).

Synthesis reported the clock met by its layout estimate (``FLOW-040``, 0.08 ns to spare at 13.33 ns), and
its latest path ran inside the differential product (``u_diff_product.low_ri[0]`` to
``u_diff_product.diff_a_im[13]``).
