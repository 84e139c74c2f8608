==========================
Dolomite-ACQ design review
==========================

The plan of Dolomite-ACQ was worked through concrete cases before design work
started, and again later on its resets, code switching and result link. Each
row below is a fault that a case showed, with the change made for it and the
test or run that covers it. DR-1 to DR-8 come from the first pass and R2-1 to
R2-4 from the second. Bench tests are run as ``+test=NAME``, and the AHB-Lite
protocol assertions are active in every bench run. The last column names
the covering test or run. Its results stand in runs/ and in the sign-off
reports, not here. Runs of the late change that do not exist yet are marked
as planned.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1 Handshake inputs registered at the port
     - Seen one cycle late, ``res_ready`` makes the output flop take a word
       twice when it rises and lose one when it falls. On AHB the first
       data-phase ``ahb_hreadyout`` cannot depend on the transfer, so a read
       ends at once with stale data or no ERROR can start.
     - High
     - ``res_ready`` drives the output flop's load enable. ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready`` and the address decode
       drive the next ``ahb_hreadyout`` and ``ahb_hresp``. ``res_valid``
       holds until its word is taken.
     - ``backpressure``, the AHB-Lite assertions, sign-off timing of the
       ``res_ready`` and AHB control paths
   * - DR-2 Bridge toggles after a reset of one domain
     - After an odd number of transfers a core reset alone clears the
       acknowledge toggle and the last write is performed again. A fabric
       reset alone gives a phantom request. A waiting access gets ERROR yet
       is performed after the release.
     - High
     - Both halves are held clear while either reset is asserted, each
       taking the other reset through its own synchronizer. Accesses get
       ERROR until both halves are up, and one caught by a reset is never
       performed later. Each reset lasts at least 160 ns.
     - ``reset_offsets`` (each reset at every cycle of a transfer, and an
       access in the first cycle after), ``reset_traffic`` (each reset alone
       in mid-traffic), ``reset_random`` (minimum-length resets, alone and
       together, from random points), all with register read-back
   * - DR-3 Late change's stalls outside the window budget
     - Rewriting the code spectrum during a window puts 75 to 130 writes into
       the product pass. With 12,544 issue cycles and 256 turn cycles the
       window exceeds 12,800.
     - Medium
     - The despreader feeds Doppler stage 1 directly, for 12,416 issue cycles
       and N = 12,450. The 9-cycle write round trip bounds the stalls at 130,
       so N stays at or below 12,580.
     - ``workload`` (``window_cycles`` against the model), the late change's
       workload with a full code-spectrum rewrite through windows (planned),
       ``bench_window_cycles`` in both revisions' sign-off
   * - DR-4 Late change's status bit without storage
     - A bit that is constant in the first revision loses its queue and
       output flops in synthesis, and the change must add flops at the result
       link, outside the area kept free for it.
     - Medium
     - code_changed is defined in the first revision as a code-spectrum
       write since the previous result. The change adds only the hold, the
       stall and one set term.
     - ``code_changed``, the late change's added-cell count in its frozen
       check (planned)
   * - DR-5 Hazard stall unreachable in natural order
     - Every read comes at least 55 cycles after the write it needs, so the
       stall never fires and the top-level bench can reach neither its
       branches nor its mutants.
     - Medium
     - The specification gives the read-after-write distance at each turn
       from the model. The stall is built and proved on its own, and a
       spurious stall changes N, which the bench checks exactly.
     - ``make formal-hazard``, ``make formal-hazard-mutant`` (must fail), the
       cycle check of each window in all bench runs
   * - DR-6 AHB reads of the twiddle table and code spectrum
     - A read during an FFT stage either takes port 0 from the engine and
       corrupts a twiddle, or holds the bus for up to about 4,100 cycles.
     - Medium
     - Reads and writes of both memories end with ERROR while a window runs
       and are served between windows.
     - ``memories``
   * - DR-7 Row of five macros in the planned core
     - 3,212 um of macros in a 3,400 um core leaves six channels of 31 um on
       average for about 190 signals beside the north work banks, and the
       cluster cannot be centred.
     - Medium
     - The core length comes from the row and six channels of 40 to 60 um
       (3.45 to 3.6 mm). The outline is the larger of that and 45%
       utilization, channels are kept free of cells, and the write flops sit
       at the channel mouths.
     - ``make check-floorplan``, zero global-route overflow recorded in
       runs/
   * - DR-8 Locked cell figure twice the plan
     - ``cells = 72000`` lets sign-off pass a netlist far above the planned
       36,000 cells.
     - Low
     - No change. The figure is a ceiling against gross growth, because
       synthesis settings alone move the count by half. ``BUTTERFLY_WIDTH``
       holds the size at the first synthesis, and a design far from 36,000
       corrects the estimate rather than being padded or cut.
     - Cell count of each width tried at the first synthesis, in runs/
   * - R2-1 One domain's reset clearing flops of the other
     - A fabric reset between windows clears the core half's address and
       write enable at any point of a ``clk_core`` cycle, so an SRAM write
       can land on another word and core registers can take part of a value.
       Zero-delay simulation and recovery checks do not show it.
     - High
     - The other domain's reset reaches each half only through a two-flop
       synchronizer and acts as a synchronous clear. The held address and
       data registers have no reset.
     - ``reset_traffic`` (each domain's reset during table writes, with the
       other domain's memories and registers read back), the crossing check
       in sign-off
   * - R2-2 Fabric reset losing a waiting access
     - The reset clears the slave's only record of a waiting access. With
       the usual reset values the master sees OKAY for a dropped write, and
       with a plain idle state the data phase never ends.
     - High
     - ``ahb_hreadyout`` and ``ahb_hresp`` are 0 in reset. After release the
       slave gives one two-cycle ERROR response, ignored when not selected,
       and then idles.
     - ``reset_offsets``, ``reset_traffic``, the AHB-Lite assertions
   * - R2-3 Code chips written during a window
     - A code switch during a window's IFFT gives the despreader the new
       chips. A detected window then leaves with a meaningless Doppler bin
       and no mark.
     - Medium
     - Code-chip writes end with ERROR while a window runs, in both
       revisions. Reads are served.
     - ``memories``
   * - R2-4 Full result queue and the overrun that follows
     - If the engine waits for room, ingress must overwrite a buffer in use
       or drop samples and lose the window alignment. If words are dropped
       singly, half a result can stay in the queue.
     - Medium
     - The engine never waits. A result that does not fit whole is dropped
       with a flag, and an overrun discards whole 1,024-sample windows.
     - ``backpressure``, ``overrun``
