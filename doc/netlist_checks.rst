Netlist checks
==============

Dolomite-ACQ is full scan with 8 chains, and every control output of the block
comes from a register that is reset. Two checks of the gate-level netlist cover
what sign-off leaves out: a scan flush through every chain, and a four-state
simulation of reset. Both run the simulator that ``tools/`` names, with the
kit's functional cell models and the SRAM models in ``sim/``, and each takes a
few seconds on the placed block. The netlist must be flat and without power
pins, as the flow writes it.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Check
     - Netlist unless ``NETLIST`` is given
   * - ``make scan-flush``
     - Pattern through every chain
     - Stitched netlist of the flow
   * - ``make xcheck``
     - No unknown control output after reset
     - Synthesized netlist
   * - ``make xcheck-rtl``
     - The same on the RTL
     - none
   * - ``make scan-flush-bad``
     - The flush fails on a cut chain
     - Stitched netlist of the flow
   * - ``make xcheck-bad``
     - The reset check fails on a missing reset
     - Synthesized netlist

You give another netlist on the command line, for example
``make scan-flush NETLIST=build/dolomite_acq/layout/placed.v``. Every run
writes its log, its vectors and its copies into its own folder under
``build/checks/``.

Scan flush
----------

The flush holds ``scan_en`` and ``test_mode`` high and both resets released,
so the reset synchronizers are bypassed and the clock gates pass the clock.
Both clocks come from one 40 ns clock, the shift rate of the specification.
``scan_in`` changes 5 ns after the falling edge, and ``scan_out`` is compared
5 ns before the rising edge.

The length of each chain comes from the chain report of the stitching run
(``scan_chains.txt`` beside the stitched netlist; ``CHAIN_REPORT`` gives
another). The script first traces each chain in the netlist, from
``scan_in[i]`` through the scan data pins and any buffers or inverters to
``scan_out[i]``, and requires the same flops in the same order as the report.
Every scan flop must be on a chain.

Each chain then shifts its own pattern, where *L* is the longest chain:

#. a walking one of *L* + 16 cycles, with the one in cycle 1 + *i* for chain
   *i*, so that two crossed chains of equal length differ,
#. its complement, a walking zero,
#. 64 pseudo-random bits, seeded by the chain number,
#. zeros until every pattern has left its chain.

In every cycle from its length on, ``scan_out[i]`` must show exactly what
entered ``scan_in[i]`` that many cycles earlier. An unknown value counts as
wrong. The flush fails on any of these:

* a netlist, chain report or model that is missing, or a report line that
  can't be read,
* a chain that the report doesn't give, which has no known length,
* a trace that stops, branches, loops or differs from the report,
* a scan flop on no chain,
* a wrong bit at any ``scan_out``,
* a simulation that fails to compile, crashes or runs out of time.

Reset check
-----------

The reset check starts the block from an unknown state, with ``clk_core`` at
75 MHz and ``clk_fabric`` at 50 MHz. Both resets are asserted for 160 ns, the
specification's minimum, and released together. ``scan_en`` and ``test_mode``
stay low, the sample and bus inputs are idle, and ``ahb_hready`` follows
``ahb_hreadyout`` as for a single slave. ``res_ready`` is held low, so that the
output register of the result queue keeps its own value and only its reset can
make ``res_valid`` known. After the release the bus idles for 100 cycles, the
ID and STATUS registers are read across the bridge, and 50 idle cycles follow.

Each judged output is sampled at every falling edge of its own clock after
the release, and must be 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Output
     - Clock
     - Judged
   * - ``res_valid``
     - ``clk_core``
     - Yes
   * - ``ahb_hreadyout``
     - ``clk_fabric``
     - Yes
   * - ``ahb_hresp``
     - ``clk_fabric``
     - Yes
   * - ``irq``
     - ``clk_fabric``
     - Yes
   * - ``res_data``
     - ``clk_core``
     - No, because it counts only while ``res_valid`` is high
   * - ``ahb_hrdata``
     - ``clk_fabric``
     - No, because it counts only at the end of a read data phase
   * - ``scan_out``
     - both
     - No, because in operation it shows the last flop of a chain, which may be
       a data flop without reset

The check also fails if a read gets no response within 400 cycles, or if the
simulation doesn't reach its end. On the RTL it can't see the pessimism of
gates, so you run it on the synthesized and on the final netlist as well.

Failing cases
-------------

Each check must be seen to fail on a broken copy of the netlist, which its
target makes in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Target
     - Copy
     - Must fail with
   * - ``scan-flush-bad``
     - The scan data pin after the middle flop of chain 3 takes the output of
       the flop before it, so that the chain is one flop short
     - Chain 3 wrong in simulation, every other chain right
   * - ``xcheck-bad``
     - The flop that drives ``res_valid`` has its reset pin tied high
     - ``res_valid`` unknown, the other outputs known
