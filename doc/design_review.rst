==========================
Dolomite-ACQ design review
==========================

The plan of Dolomite-ACQ was worked through concrete cases before design work
started, and again later on its resets, code switching and result link. Each
row below is a fault that a case showed, with the change made for it and the
test or run that covers it. DR-1 to DR-8 come from the first pass and R2-1 to
R2-4 from the second. The R3 rows come from a review of the late change's plan
before its RTL was written, worked from the frozen RTL and the plan by reading
without simulation. Their fixes are rules that the second revision must
follow, and a few rows record a case that the plan survives but the bench must
still cover. The R4 rows come from a review of release 1.0's floorplan,
measured on the placed and routed layout of its settings and on the earlier
floorplan trials. The R5 rows come from a review of release 1.1's floorplan,
measured on the routed layout of trial f2, which has the final arrangement and
channels, and on the late change run on trial f1 (runs, Area recovery). The R6
rows come from the 90 MHz speed grade of release 1.2: the timing of release
1.1 at 90 MHz, the trials that followed, and the open R5 rows taken up again,
measured on the trials and the final layout (runs, Speed grade). The R7 rows
come from the spare cells of release 1.3 and from the open R6 rows taken up
again, measured on the trials of the spare stage, the final layouts and the
metal-only trial (runs, Spare cells). Their wire counts are taken from the routed
wires and their distances from the placed cells. The R8 rows come from a review
of metal stepping 1's plan, worked from the requirements, the plan and the
first revision's final layout, on the plan of the stepping's first build, and
from that build's sign-off (runs, Metal stepping). The R9 rows come from a review
of the plan for measured SRAM timing views (specification, Memory timing
views), worked from the requirements, the plan and the kit's own netlists and
layouts with short simulations, and from the measurement that followed (runs,
Memory timing). Bench tests are run as
``+test=NAME``, and the AHB-Lite
protocol assertions are active in every bench run. The last column names
the covering test or run. Its results stand in runs/ and in the sign-off
reports, not here.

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
       in mid-traffic; seed 41 also ends a read that the core performed just
       before a core reset while the reset is held), ``reset_random``
       (minimum-length resets, alone and together, from random points), all
       with register read-back
   * - DR-3 Late change's stalls outside the window budget
     - Rewriting the code spectrum during a window puts 75 to 130 writes into
       the product pass. With 12,544 issue cycles and 256 turn cycles the
       window exceeds 12,800.
     - Medium
     - The despreader feeds Doppler stage 1 directly, for 12,416 issue cycles
       and N = 12,450. The 9-cycle write round trip bounds the stalls at 130,
       so N stays at or below 12,580.
     - ``workload`` (``window_cycles`` against the model),
       ``eco_write_burst`` in the second revision's workload run (the
       workload's windows with the whole code spectrum rewritten back to back
       through each product pass), ``bench_window_cycles`` in both revisions'
       sign-off
   * - DR-4 Late change's status bit without storage
     - A bit that is constant in the first revision loses its queue and
       output flops in synthesis, and the change must add flops at the result
       link, outside the area kept free for it.
     - Medium
     - code_changed is defined in the first revision as a code-spectrum
       write since the previous result. The change adds only the hold, the
       stall and one set term.
     - ``code_changed``, ``eco_code_changed``, and the second revision's
       sign-off: 112 cells added against the goal of 150 (runs, Late change)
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
       at the channel mouths. The outline was later redrawn with the twiddle
       macro turned, which shortens the row to 3,130 um of macros, and each
       channel sized from its pins and widened at the mouths where global
       routing showed it (R4 rows).
     - ``make check-floorplan``, no global-route overflow over the physical
       tracks (runs, Closure at the new outline)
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
   * - R3-1 Write stall beside the hazard unit
     - The plan has the sequencer stall the engine, but the hold of the slot
       registers and the ``issue`` pulse both come from ``acq_hazard``. If
       the new term only holds the address generator, product slot p issues
       twice. Its first issue falls in the cycle in which port 0 of the macro
       performs the write and returns no read, the growth monitor sees that
       product, bitrev10(p) is written twice and the hazard unit records
       both writes.
     - High
     - The write's stall must act as a hazard stall does, with all four read
       selects and ``issue`` low, the slot held and a bubble sent down the
       write pipeline. The specification must give it as a second cause in
       the hazard rule, and the hazard proof must take it as a free input.
     - ``make formal-hazard-eco`` (the write's stall as a free input of the
       hazard unit), ``eco_product_write`` and ``eco_macro_select`` (N and
       every word of each window with a stalled slot against the model)
   * - R3-2 Hold without a bound
     - Read literally, the plan holds a write until the engine leaves the
       macro. A write to ``u_code_spectrum0`` that arrives in engine cycle
       5,123 then waits 512 cycles (6.8 us, about 340 ``clk_fabric``
       cycles) with ``ahb_hreadyout`` low, and every other slave on the bus
       waits as long. A register write has 10 or 11 wait states.
     - Medium
     - The specification must say that the write takes port 0 in the cycle
       after the bridge's request, as between windows, and that the engine
       stalls in that cycle when it needs the port. A code-spectrum write
       then ends within the wait states of a register write plus one
       ``clk_core`` cycle (at most 12), and OKAY comes only after the write
       is performed. The decision stays in ``clk_core`` and adds no
       crossing.
     - ``eco_bus_hold``, wait states of writes in each pass and between
       windows against a register write, with another slave's transfer queued
       behind
   * - R3-3 Held write and a fabric reset
     - A fabric reset clears the core half of the bridge within three
       ``clk_core`` edges, but not a write held in a core flop of its own
       that only the core reset clears. The write is then performed
       after the master has seen the ERROR that follows the release, and its
       ``done`` can arrive once the bridge is up again and busy with the next
       access, which then ends with the held write's answer and loses its
       own.
     - High
     - Any state that holds a write in ``clk_core`` must be cleared with the
       core half of the bridge, and a ``done`` after that clear must never
       reach it. With the hold of R3-2 the write is performed before the
       clear can arrive and stays performed once, as the interface allows.
       A release cannot fall inside the hold, because each reset lasts at
       least 160 ns and the slave refuses accesses until both halves are up.
       A held write caught by a core reset ends with the two-cycle ERROR
       from the WAIT state, which the slave already gives. The second
       revision's RTL departs from the first sentence's wording: it holds no
       write beyond the landing cycle, and its two stall flops, like the
       first revision's claim flops, are cleared by the core reset only. A
       write whose request reached the registers in the cycle in which the
       fabric reset clears the core half still lands one cycle later, with
       its stall, long before the release, and its completion is dropped.
     - ``eco_reset_hold``, each reset alone and both together at twelve
       core cycles from one before the request toggle leaves to after the
       acknowledge of a write in the product pass, with the word read back,
       N checked and the next access's own answer checked
   * - R3-4 Core reset in the write's cycle
     - A core reset asserted in the cycle in which the write holds port 0
       clears ``host_spectrum0`` or ``host_spectrum1`` at any point of the
       cycle. The macro's select, write enable and address then change
       inside its setup window, and the address multiplexer can turn to the
       engine's address (``position_a`` has no reset) while the write enable
       is still high. The access ends with ERROR, yet a word of the macro can
       change. The first revision has the same race between windows, and the
       late change brings it into windows.
     - Medium
     - The specification must state that a core reset during a
       code-spectrum write leaves the code spectrum undefined, as after
       power-up, so software writes it again before it sets ENABLE. This is
       an exception to the rule that an access ending with ERROR has no
       effect, in both revisions.
     - ``eco_reset_hold`` for the outcome at the ports. The race inside the
       macro is not simulated.
   * - R3-5 Which write cycles stall
     - The engine reads ``u_code_spectrum0`` in engine cycles 5,123 to
       5,634 and ``u_code_spectrum1`` in 5,635 to 6,146, with no cycle
       between them. The plan says both that a write waits for a cycle in
       which the engine does not read that macro and that every write in the
       product pass stalls. A write to word 700 that reaches port 0 in cycle
       5,200 stalls under the second reading only, so N differs by one and
       the model cannot follow. A stall by the first reading taken from the
       macro selects would also turn the surviving mutant that selects
       ``u_code_spectrum0`` for words 512 and above into spurious stalls.
     - Medium
     - The specification must give one rule, and the model must count
       stalls by it. The preferred rule is that a write stalls the engine
       when it takes port 0 in a cycle in which the product slot reads the
       same macro (bit 9 of the slot's position equal to bit 11 of the
       address). A write to the other macro, or in any cycle without a
       product slot, goes through without a stall.
     - ``eco_macro_select``, writes to both macros in each half of the
       product pass and steered to engine cycles 5,122, 5,123, 5,634, 5,635,
       6,146 and 6,147, with N against the model
   * - R3-6 Write and hazard stall together
     - A write and a hazard stall in the same cycle hold the slot once, so N
       grows by one. A write in the cycle before a hazard stall adds a bubble
       to the writes in flight and can remove that hazard stall. A hazard
       stall keeps ``eng_cs_en`` high, so a write in that cycle still needs
       the port. The hazard stall never fires in natural order (DR-5), so
       none of this reaches the ports.
     - Low
     - No change in operation. The specification must count a cycle with
       either cause as one stall cycle, so that N is the count without
       stalls plus the stall cycles, and the write takes port 0 in a
       hazard-stall cycle as in any other.
     - ``make formal-hazard-eco``, and the model's self-check of a write that
       lands in a hazard-stall cycle. No bench test reaches it, because the
       hazard stall never fires from the ports (DR-5).
   * - R3-7 Stall bound at the bridge's fastest rate
     - In the RTL a write's request reaches the core at least 16
       ``clk_core`` cycles after the previous one. The span is 2 core cycles
       from the request to the acknowledge toggle, 7 ``clk_fabric`` cycles
       from the acknowledge's capture through the OKAY and the next address
       phase to the next request toggle, and 3 core edges of synchronizer,
       206.7 ns in all. Back-to-back writes through a whole product pass give
       at most 69 stalls and N at most 12,519, so DR-3's lower figure of 75
       writes cannot occur at 50 MHz.
     - Low
     - None needed. The specification's 9 cycles holds for any
       ``clk_fabric`` period above 7.6 ns, so its bound of 130 stalls and
       12,580 cycles keeps 220 cycles to the limit of 12,800. The interface's
       overrun figures (P of 13 or more, or 12 without detection) still hold
       at 12,580 and 11,411 cycles.
     - ``eco_write_burst``, back-to-back writes from before the product pass
       to after it in each workload window, with N against the model and
       ``FIGURE window_cycles``, ``bench_window_cycles`` from the bench check
       of the second revision's sign-off configuration
   * - R3-8 code_changed on the wrong window
     - The plan flags the window in which a write lands. By the first
       revision's flag rule, a write performed in engine cycle N is reported
       with the next window, and one whose window's result is dropped is
       reported with the next result that enters the queue. A write after
       the product pass flags a window that used the old spectrum.
     - Low
     - The specification must keep the first revision's rule (the next
       result that enters the queue carries the flag) and drop the sentence
       about the window in which the write lands. The first result with
       code_changed clear after the last write is then the first computed
       with the new spectrum throughout.
     - ``eco_code_changed``, writes performed in the product pass, after
       it, in engine cycles N - 1 and N, and with a full queue
   * - R3-9 Landing cycle of a write unknown to the model
     - A write takes port 0 in the ``clk_core`` cycle that starts 93 to
       107 ns after the edge that takes its address phase, one of two cycles
       by the phase of the clocks. A write to word q changes the window's
       correlation only if it lands before the read of q, and at a pass end
       it decides whether the window stalls. The bench checks every result
       word and N against the cycle-exact model, which has no input for the
       landing cycle.
     - Medium
     - The specification must give the landing span, and the model must take
       the landing cycle of each write in a window as an input. The bench
       checks a window exactly when no write's span straddles the read of its
       word or a product-pass end, and otherwise checks N within the span and
       the flag only.
     - ``eco_product_write``, writes ahead of the engine's read position,
       behind it, at the word being read and one cycle after it. Every
       code-spectrum write of every run lands in the cycle that the bench
       computes from its address phase, and N and the result words are
       checked against the model's row for that cycle
   * - R3-10 Code switch with the code chips
     - Code-chip writes still end with ERROR in a window and do not set
       code_changed. Rewriting 1,024 spectrum words takes at least 16,384
       ``clk_core`` cycles, more than the 15,360 of a window at the sustained
       rate, so a switch spans windows and the chips wait for an idle gap. A
       window that starts between two chip writes, or after the spectrum
       and before the chips, runs mixed codes with code_changed clear, the
       fault that R2-3 removed.
     - Medium
     - The specification must give the sequence of a code switch. Either
       chip writes set code_changed in the second revision (a changed
       expectation of ``code_changed``), or software writes the chips with
       ENABLE clear and the engine idle and the first result after ENABLE is
       set again is the first with the new code.
     - ``eco_code_switch``, a full switch of spectrum and chips
       through running windows with every result's flags and words against
       the model
   * - R3-11 Timing of the write's stall
     - The stall path (registered read positions, hazard compare, stall and
       the read selects of four banks) has one period across the cluster.
       The claim flops ``host_spectrum0`` and ``host_spectrum1`` sit with
       the registers at the west end, more than a millimetre from the
       cluster. Fed from there, the new term adds that wire to a path that
       already crosses the cluster, in an ECO that moves at most 400 cells.
     - Medium
     - The stall must come from a flop in the rows kept free beside the
       sequencer's stall, loaded in the same cycle as the claim flops, with
       only the compare of R3-5 between it and the stall net. The second
       revision must meet the stall path's budget at sign-off.
     - Sign-off timing and the equivalence check of the second revision
       (runs, Late change: setup +1.268 ns, every register proved),
       ``eco_product_write``. The two flops stand 80 um from their fan-in on
       an ungated leaf, not in the room (R4-2).
   * - R3-12 First revision's bench on the second revision
     - ``memories`` writes the code spectrum at engine cycles 20, 2,600,
       5,400, 8,000 and 11,350 and expects ERROR. In the second revision
       these writes end OKAY, the one at 5,400 stalls the product pass, and
       all of them set code_changed and stay in the code spectrum. Every other
       run writes the code spectrum between windows only.
     - Low
     - The specification must name these checks of ``memories`` as the only
       expectation that changes. Every other run must give the same words
       and N in the second revision, including ``FIGURE window_cycles``
       12,450 in ``workload``. The second revision's RTL departs from this:
       ID[7:0] reads 0x02, so the identity check that opens every run
       changes as well.
     - ``memories`` and ``eco_memories``, and the first revision's other
       runs in the second revision's bench, which takes the revision from
       ID[7:0] and passes on both
   * - R3-13 New flops, clock leaves and scan chains
     - Flops placed beside the registers at the west end sit next to the
       ``clk_fabric`` flops of chain 7, and a ``clk_core`` flop stitched into
       that chain mixes the domains. A stall flop on the
       gated data-path leaf keeps its value while ``engine_busy`` is low.
     - Low
     - New flops go on chains 0 to 6, on the ungated ``clk_core`` leaf or on
       the data-path leaf only when their output is qualified by a product
       slot. The scan flush and reset-state checks take the new chain
       lengths.
     - ``make scan-flush`` and ``make xcheck`` on the second revision's
       netlist in ``make signoff`` (runs, Late change): the two flops are in
       chain 2, on a ``clk_core`` leaf
   * - R4-1 Stall path outside the cluster
     - The 190 flops that start the stall path (161 in ``u_hazard`` and the
       read positions in ``u_address_gen``) are placed at x = 569 to 876 um,
       below ``u_code_spectrum0``. The four ``csb1`` pins face the centre
       channel at x = 1,876 and 1,922 um and y = 423 and 696 um, so the path
       runs 1.2 to 1.6 mm, and its last 1 mm is one wire with repeaters
       after the read-select gate. An earlier trial close to the final
       settings placed the hazard unit at the same spot. Sign-off timing
       meets with 4.25 ns of slack at ss (``u_work_bank3``), but the claim
       that the stall path stays within the cluster does not hold, and
       nothing in the floorplan places these units.
     - Medium
     - Hold ``u_hazard`` and the read-position registers in a region of the
       band between the work banks and compare the slack of the twiddle and
       code-spectrum address paths that then grow. If they stay where they
       are, the specification must say so and give the stall path's length.
       Done the second way: held in a 600 um region at the cluster, they
       stopped global routing at 175% of fill, so the specification now
       gives the path as placed.
     - Sign-off timing of the ``csb1`` endpoints, listed at each corner in
       ``reports/paths_*.txt`` (runs, Closure at the new outline: +4.61 ns
       at ss). Nothing checks where the units are placed.
   * - R4-2 Room for the sequencer's stall away from the stall
     - The room ``eco_room_sequencer_stall`` lies at the cluster centre
       (1,859 to 1,939 um, y = 544 um), while the compare and the read-select
       gate sit near x = 800 um and bit 9 of the slot's position comes from
       ``u_address_gen`` near x = 830 um. A flop placed in the room, as R3-11
       requires, is 1.1 mm from the gate it must feed, so its term crosses
       the band twice before it reaches a ``csb1`` pin.
     - Medium
     - Place the room beside the hazard unit as placed, or fix R4-1 first so
       that the room and the stall meet at the centre. The clock leaves by
       the room have headroom (10 to 14 of 30 registers within 45 um), but
       the two nearest are leaves of a gated clock, so the new flop must take
       the ungated ``clk_core`` leaf 45 um away (R3-13). From release 1.1
       the room is placed after a first global placement beside the hazard
       unit as placed, and the stall stays at the cluster (R5-3).
     - Sign-off timing of the second revision (runs, Late change; runs,
       Area recovery). Nothing checks the room's place against the logic.
   * - R4-3 Half the room for the code-spectrum port mux in a channel
     - The room ``eco_room_code_spectrum_mux`` is centred on the west edge of
       ``u_code_spectrum0`` and spans x = 418.2 to 498.2 um at the top of the
       band. The turned twiddle macro keeps the channel west of that edge
       free from y = 601.1 um, so 40 of the room's 80 um lie in the channel
       and take no cells. The room report still gives it as 94% free.
     - Medium
     - Start the room at the macro's west edge and extend it east, or shift
       it by the channel width whenever the macro to the west reaches lower
       than the band's top. The room report must count only rows that take
       cells. The room now starts at the macro's west edge.
     - The floorplan log gives the room's place. The room report is not
       changed.
   * - R4-4 Band margin smallest east of the centre channel
     - Routed wires crossing vertical cuts of the band, against met1 tracks
       less the rails and met3 tracks: 408 of 770 (53%) at the centre
       channel, 396 of 700 (57%) and 438 of 700 (63%) at the mouths at
       x = 1,167 and 2,631 um, and 560 of 770 (73%) at x = 2,380 um below
       ``u_work_bank1``, where met3 uses 242 of 307 tracks and up to 35 of 39
       in a 27 um slice. The router gives its tightest areas at 116 to 119%
       of what detailed routing can fill there and at the mouth east of
       ``u_sample_buffer0``, with
       about 8% of the die above 100%. Global routing has no overflow against
       physical tracks and 17 to 20 tracks over the adjusted capacity.
     - Low
     - None needed at this outline. The butterfly under ``u_work_bank1`` is
       where the margin is smallest, not the mouths, so cells added there
       by the late change are the first to cost tracks.
     - The global-route overflow recorded in runs/
   * - R4-5 Outer channels and the wires the table leaves out
     - The specification says that at most 40 wires cross any point of an
       outer channel. With 15 um under every macro, 35 nets cross the north
       channel and 32 the south one at their busiest point. With the sample
       buffers raised to a 35 um outer channel, 45 nets cross the south
       channel at the mouth of the channel east of ``u_sample_buffer0``,
       against 66 physical tracks (44 of met1 and 22 of met3). The north
       channel also carries four tied port 1 inputs of the twiddle macro
       (``addr1[1:3]`` and ``csb1``) and two ties and ``clk1`` of each
       code-spectrum macro, which no row of the table names.
     - Low
     - Give the measured peak and list these pins in the table. 15 um keeps
       about a third of its tracks free.
     - The global-route overflow recorded in runs/
   * - R4-6 Ties and clocks of unused ports
     - The ties of the twiddle macro's port 1 sit in the band at
       y = 598.4 um and run 0.5 to 0.8 mm through the west channels to the
       north edge, three of them with antenna diodes and one with an
       inverter as antenna load. ``clk1`` of the twiddle and both
       code-spectrum macros is on clock leaves, with stubs of 430 to 450 um
       through the channels, although their ``csb1`` is tied high. The
       wrappers join ``clk1`` to the clock in every case.
     - Low
     - Tie ``clk1`` of the unused ports in the wrappers at the late change,
       which takes three leaf stubs out of the tree and the outer channel.
       The long ties are harmless once routed.
     - None
   * - R4-7 Rows for buffers without taps
     - With the current settings, the rows kept for buffers in the channel
       east of the turned twiddle macro (x = 427.8 to 448.0 um, 186 row
       pieces) have no tap cells, and placement put no cell there. The rows
       give the twiddle read data no buffers, and a cell placed in them
       later has no tap within 14 um.
     - Medium
     - Find why the tap insertion leaves these rows out and insert their
       taps, or drop the rows. The south rows for buffers
       have taps every 27.6 um, as in the band. The tap cell's halo had kept
       the rows 10 um from both macros out, and is now 1 um, which gives
       these rows 93 taps.
     - The kit's DRC in sign-off. ``make check-floorplan`` does not count
       taps.
   * - R4-8 Channel derivation and outline figures
     - The table's "From pins" column is the wires over 3 per um plus one
       halo of 10 um, while the text asks for both halos. The north row has
       210 um of channels, not 200 um. The pending utilization row gives
       34.0% and the specification 34.3%. The channels themselves carry
       6 to 58% of their met2 and met4 tracks less the met4 straps (80 of
       138 beside the result pins, 72 of 124 at the twiddle macro's
       port 0), and the south row's east end channel carries 16 nets
       against the 6 of the table, 57% of its tracks.
     - Low
     - Correct the text and figures to match the table and the run.
       Corrected, with the outer channels' measured peaks of R4-5. The
       widths set above the pin counts are justified at the mouths only,
       which the table already says.
     - ``make check-floorplan`` for widths and utilization. Nothing checks
       the specification's figures.
   * - R5-1 Clock spread over the project's limit
     - ``clk_core`` latency at ss ran from 4.026 to 4.426 ns, a spread of
       0.401 ns, against the 0.3 ns of ``make check-clocks`` (0.203 ns in
       release 1.0 with the same tree settings). Trials with the same
       channels gave 0.249 to 0.400 ns.
     - High
     - The early end is the SRAM clock pins and the ingress registers beside
       the sample buffers (4.03 to 4.12 ns), the late end the result queue
       (4.43 ns). The final placement, after the code-spectrum mux's room
       moved, gives 0.255 ns. The tree settings are unchanged, and the
       spread still moves with the placement.
     - ``make check-clocks`` in ``make signoff`` for both revisions.
   * - R5-2 Late change over the router's capacity
     - On trial f1 the late change left 5 tracks over the adjusted capacity
       along the south edge of the stall room, and its overflow report
       counted every track over the adjusted capacity, so the second
       revision's overflow check failed.
     - High
     - The late change now counts overflow as the first revision's global
       route does, beyond the share of met1 and met2 held back. On the final
       layout it leaves 0 tracks over the physical tracks and 15 over the
       adjusted capacity, and detailed routing ends with no violation.
     - ``make check-overflow`` of the second revision.
   * - R5-3 Room for the code-spectrum port mux far from the mux
     - The room lay beside ``u_code_spectrum0``'s port 0 pins at
       x = 2,476 um, while the gates that drive its ``csb0``, ``web0`` and
       ``addr0`` were placed at x = 1,531 to 1,570 um beside the address
       generator. The late change put none of its cells in it.
     - Medium
     - The room is now placed after the first global placement beside the
       gate that drives ``csb0``, like the bridge's and the stall rooms. The
       second placement still moves the gate, and the final late change again
       put no cell in this room (14 in the bridge's, 18 in the stall room).
     - The late change's room report. Nothing checks a room's place.
   * - R5-4 Centre channel at its tracks
     - The channel between ``u_work_bank0`` and ``u_work_bank1`` is 26.2 um
       wide, with 83 met2 and met4 tracks after the strap. 86 nets cross it
       (64 result nets, 13 port 1 controls, 9 write data), and the router
       fitted met4 off the grid. Release 1.0 overflowed here at 36 um.
     - Medium
     - None at this outline. The channel routes with no violation, and a
       30 um channel on four seeds gave no less overflow at its mouth. The
       specification says that it has no track to spare.
     - The census of the mouths and the global-route overflow in runs/.
   * - R5-5 Butterfly east of the cluster
     - The butterfly's registers lie at x = 1,611 to 2,562 um, east of the
       cluster's centre channel. The work banks' read data runs about 1 mm
       and their write data up to 3 mm. Sign-off of trial f1 read 0.80 ns
       of slew at ``u_work_bank1.u_macro/din0[13]``.
     - Medium
     - The repair on extracted wires targets a 30% slew margin, and the pin
       passes sign-off. The butterfly is not held at the cluster, because
       every fence tried stopped global routing.
     - Sign-off's electrical check.
   * - R5-6 Sample pins far from their port registers
     - The sample pins sit at x = 403 to 418 um below the open end, and the
       port registers in ingress at x = 1,611 to 2,015 um beside the sample
       buffers, with 4 to 7 buffers on 1.7 to 2.3 mm of wire.
     - Medium
     - None in this release. The port budget of 5.3 ns is met, and moving the
       pins changes the placement, whose two modes this release had to close.
       Listed as open.
     - Sign-off's slack check on ``smp_*``.
   * - R5-7 Result pins off the centre of the north edge
     - The result pins sit at x = 1,099 to 1,159 um, 481 to 541 um west of
       the die's centre and about 740 um west of release 1.0's.
     - Medium
     - They stay over the cluster's centre channel, inside the middle third
       that ``make check-floorplan`` holds them to. The integration notes give
       the new span for the chip top.
     - ``make check-floorplan``.
   * - R5-8 Twiddle macro's north edge without a channel
     - With no outer channel above it, the twiddle macro's ``csb1`` and
       ``addr1[3:1]`` on its north edge, and ``clk1`` and ``addr1[0]``, run in
       the 10.9 um between the core and the die edge, over 80 to 420 um.
     - Low
     - The specification gives it as the one edge without a channel. DRC and
       LVS are clean, and the abstract covers the whole die. Tying these pins
       in the wrapper would take the wires away (R4-6) and was not done.
     - Sign-off's DRC, LVS and routing checks.
   * - R5-9 Two channels below their pin count
     - The twiddle channel (36.3 um for 51 um of pins) holds every gcell of
       trial f2 over the adjusted capacity, and the channel between the
       sample buffers (22.1 um for 27 um) uses 63 of its 70 tracks at the
       mouth.
     - Low
     - The specification's table gives each channel's set width beside its
       pin count and its measured mouth. Both route with no track over the
       physical capacity.
     - The global-route overflow in runs/.
   * - R5-10 Cluster offset limit raised
     - ``make check-floorplan`` held the cluster within 400 um of the core's
       centre, and the new cluster lies 490 um from it.
     - Low
     - The limit is now 520 um, because the cluster is placed beside the
       twiddle macro's read port at the west end, which the census gives as
       the reason. The specification states the offset.
     - ``make check-floorplan``.
   * - R5-11 Stale records
     - The pending row gave 34.0%, the flow settings cited a run record that
       did not exist yet, and the specification and this table described
       release 1.0.
     - Low
     - Updated with release 1.1.
     - None.
   * - R5-12 Stall room beside gated leaves only
     - The three clock leaves nearest the stall room (35 to 37 um) are leaves
       of a gated clock, so the late change's two ``spectrum_claim`` flops,
       which must run on the ungated clock, move 36 um and join
       ``clkbuf_leaf_7_clk_core`` 80 um away (45 um in release 1.0).
     - Low
     - None. The flops are on an existing ungated leaf and in scan chain 4
       beside the hazard unit's registers, as the change requires, and the
       second revision meets timing.
     - Sign-off's frozen clock-tree check and timing of the second revision.
   * - R6-1 Flow aimed at 75 MHz
     - Release 1.1's routed layout timed at 90 MHz missed setup by 1.783 ns
       at 308 endpoints: twiddle multiply (-1.93 ns), other butterfly stages
       (-1.90), the differential product (-1.79), the result link (-1.41) and
       the AHB side's code-spectrum captures (-0.65).
     - High
     - Every stage now aims at the grade's period (``CORE_PERIOD`` =
       11.111 ns) and repair before routing at 0.5 ns above it; the same
       floorplan then meets 90 MHz. Sign-off runs both grades on each layout.
     - Sign-off of ``dolomite_acq_90mhz`` and ``dolomite_acq_eco_90mhz``.
   * - R6-2 Routed repair cost setup
     - The repair on extracted wires buffered every net to a 30% slew margin
       and lost 0.1 to 0.7 ns of setup on every trial at 90 MHz, while
       sign-off still read 0.80 ns at two ``u_work_bank0`` write-data pins
       that the flow read under 0.58 ns on trial ``p1``.
     - High
     - The flow's copy of the SRAM Liberty holds every SRAM input to 0.5 ns,
       the library's default, so each repair buffers those nets, and the
       routed layout is repaired only where the flow's extraction misses, in
       up to three rounds.
     - Sign-off's electrical and slack checks at both grades.
   * - R6-3 SRAM clock pins counted as registers
     - The clock report filtered macros by a property that the timer leaves
       unset, so the 18 SRAM clock pins set the low end of ``clk_core``'s
       register spread (R5-1).
     - Medium
     - Macros are told by their master; the report gives the count left
       out, and the check fails unless every measured SRAM clock pin is left
       out. The spread is 0.225 ns at ss on the final layout, registers only.
     - ``make check-clocks`` and ``check-clocks-fails``
       (tests/cases/clock_macro_counted).
   * - R6-4 Unused read ports on the clock tree
     - Port 1 of ``u_twiddle``, ``u_code_spectrum0`` and ``u_code_spectrum1``
       is never selected, yet each ``clk1`` took a branch of ``clk_core``'s
       tree, and the twiddle macro's ran in the core margin (R4-6, R5-8).
     - Low
     - The wrappers take ``PORT1_USED`` and tie ``clk1`` low where it is 0.
       The flow's database checks let only such tied ``clk1`` pins pass as
       unclocked. The tie nets still run in the core margin.
     - The locked bench, coverage and mutants unchanged; ``ci-flow`` and
       ``ci-flow-fails``; sign-off's structure, equivalence and RTL checks.
   * - R6-5 Placement mode of the open end
     - At release 1.1's flow retargeted to 90 MHz, seed 4 gave the south row's
       open end to the result queue and the sequencer and overflowed by 23
       physical tracks at the centre channel's mouth.
     - Medium
     - Fencing the code-chip store into the open end stopped global routing
       (its 1,024 outputs could not leave the fence). At the final settings
       all four seeds route with no physical overflow and every class at
       +0.5 ns or more by the estimate; the cause, a large free area that the
       first placement hands to whichever cluster its start puts there,
       stands.
     - The four draws in runs/. Nothing in CI.
   * - R6-6 Long single-cycle paths across the band
     - At 90 MHz the paths that bind run 2.4 to 2.6 mm along the band: the
       despreader's chip-sign registers, with the code-chip store in the open
       end, into the despreader's adders; the AHB side's captures of the
       code-spectrum data and their read multiplexer; and the butterfly's
       operand select. Moving the capture flops to their macros moved the
       miss behind them (up to -0.26 ns).
     - Medium
     - None beyond repair. The floorplan puts the AHB side and the code chips
       at the west end and the code-spectrum macros and the despreader at the
       east end, and each of these paths has logic on both sides of its
       registers. Listed as open.
     - Sign-off's slack check at 90 MHz.
   * - R6-7 Clock insertion delay
     - ``clk_core``'s insertion at ss is 4.2 to 4.6 ns on the trials at 90 MHz
       (4.03 to 4.29 ns in release 1.1): the builder puts the three gates at
       the leaves of the top tree and pads the ungated registers with chains
       of clock buffers to the gated branches' latency.
     - Low
     - Three designed trees were tried (tighter skew aim with evening out,
       copied gates, a root at the port with a tree behind each gate); none
       brought the insertion down without a spread over 0.3 ns, and none is
       kept. The spread is within the project's 0.3 ns.
     - ``make check-clocks``; sign-off's clock and port-skew checks.
   * - R6-8 Sample pins far from their port registers (R5-6)
     - The flops behind the sample pins lay 1.6 mm from their pins beside the
       sample buffers, and the sample class had +0.19 ns at 90 MHz.
     - Medium
     - Placement moves each flop behind a sample pin, with the buffers and
       inverters before it, beside its pin. The pins stay where release 1.1
       put them.
     - Sign-off's slack check on ``smp_*``.
   * - R6-9 Result pins and centre channel (R5-4, R5-7)
     - The result pins stay 481 to 541 um west of the north edge's centre,
       and the centre channel carries 88 nets on its 85 met2 and met4 tracks
       after the strap (62 result nets).
     - Medium
     - None. The result class meets 90 MHz on the final layout (+0.709 ns
       for ``res_ready``, +1.588 ns for the outputs, by the flow's
       extraction), so the pins keep release 1.1's places and the chip top
       sees no pin move. The channel routes with no violation.
     - ``make check-pin-order``; sign-off's routing and DRC checks.
   * - R6-10 Late change's flops and rooms (R5-3, R5-12)
     - At 90 MHz the change's late path runs from the AHB side's address
       decode into the two ``spectrum_claim`` flops, which went beside the
       stall logic that they drive: it missed by 0.02 to 0.07 ns, with 149 to
       161 cells against the budget of 150. The room for the code-spectrum
       port mux takes no cell.
     - Medium
     - New flops go beside their fan-in, like new gates. They now join
       ``clk_core`` leaves 13 and 27 um away (80 um in release 1.1), and the
       change meets 90 MHz with 147 cells added and 3 moved. The port mux's
       room stays empty: the gates that drive ``csb0`` are placed after the
       room, elsewhere. Listed as open.
     - Sign-off's frozen and goals checks and timing of the second revision
       at both grades; the late change's room report.
   * - R7-1 No spare cells in the base layers
     - Release 1.2's base layers hold no spare cell, so a fix found after the
       base masks are made needs every mask again. The late change so far was
       an all-layer change of 147 cells.
     - High
     - 52 spare modules of one mix (14 gates, two scan flops, a tie cell) are
       placed after the first global placement, 832 cells in all, 2.8% of
       the design's own. Every input is tied, every output open, the gates
       are kept from repair, and the flops are clocked and in the chains.
     - ``make check-spares`` on both revisions, and its bad case in CI; scan
       flush and four-state reset check.
   * - R7-2 Where the cover counts cells
     - A cover of every placed cell counted the placer's 7,371 timing buffers
       and wanted 129 modules; cells that global placement leaves over macros
       put three sites on macros.
     - Medium
     - Only the synthesized netlist's cells are covered, each one over a
       macro, halo or kept area at the nearest free place.
     - Trials ``c1`` to ``c3``; ``make check-spares``.
   * - R7-3 Module at a channel mouth
     - With a module 50 um below the mouth of the twiddle macro's channel,
       seed 4 overflowed global routing by one track there.
     - Medium
     - No site within 80 um of a channel's mouth.
     - Global-route overflow of seeds 1 to 4.
   * - R7-4 Repair moves pin drivers into channel rows
     - Repair moved four inverters that drive the twiddle macro's write data
       180 to 335 um up its channel, and in another draw one inverter into
       the rows under ``u_sample_buffer0``, 544 um from the nearest module.
       Covering those rows took two to five modules from the rows kept for
       repair's buffers and still missed the next move.
     - Low
     - Cells in the rows of a channel between two macros or between a macro
       and the core edge are left out of the 150 um rule, as repair's own
       buffers are. The check names them. Listed as a limit of the rule.
     - ``make check-spares``.
   * - R7-5 Long detour after the last full route (R6-9)
     - The channels beside the north work banks have no track to spare. On
       trial ``c7`` the full route after repair took the net to
       ``u_work_bank0/din0[28]`` 2.4 mm round through the twiddle macro's
       channel, and sign-off read 1.559 ns of slew there.
     - High
     - Global routing repairs slews once more on its final routes, and
       routes every net again where that leaves physical overflow, up to
       three rounds. No pin of the routed layout is over a limit by the
       flow's extraction, which also closes release 1.2's three
       ``u_work_bank0`` write-data pins over the flow's own 0.5 ns limit.
     - Sign-off's electrical check at both grades; the routed repair's
       report.
   * - R7-6 Spare flops on the port's clock net
     - With every spare flop on ``clk_core``'s port net, the ungated branch
       had sinks all along the band, and the insertion delay at ss rose from
       4.03-4.20 ns (the same spares without flops) to 4.91-5.19 ns, with a
       0.280 ns spread.
     - Medium
     - A module's flops take the clock net of the nearest register of its
       clock, gated or not: 4.51 to 4.68 ns, 0.172 ns spread. A spare flop
       then serves changes in its own clock domain, which the specification
       states.
     - ``make check-clocks``; ``make check-spares`` (leaf traced through
       clock gates to its port).
   * - R7-7 Router moves held wires
     - In a plain session the router gave a neighbour net a met4 segment and
       routed a changed net on met4, and at met1 to met3 alone it stopped
       (GRT-0029) on single-pin nets to SRAM pins on met4.
     - High
     - The metal-only stage holds every other net as special wiring, routes
       the changed nets on met1 to met3 and splices their wires into the
       layout. It fails if held wiring or cells change, and the splice fails
       on a wire above met3.
     - Sign-off's frozen check of the trial; ``make metal-splice-fails`` and
       ``make metal-route-fails`` in CI.
   * - R7-8 A clone is not logic-neutral to the frozen check
     - Sign-off's frozen ``logic`` item took the spare flop that becomes a
       clone as a changed register, and its loads' logic as changed.
     - Low
     - ``logic`` is not kept for the trial; equiv proves the trial equal to
       the second revision's netlist register by register.
     - Sign-off's equiv and frozen checks of the trial.
   * - R7-9 Spacing to clock nets in the metal-only routing
     - Held clock nets lose their non-default spacing in the router's eyes,
       so a changed net can pass closer to a clock wire than the tree's rule
       asks (645 to 660 nm against 705 nm on a development run).
     - Low
     - None. The kit's rules hold, which sign-off's DRC checks, and the stage
       reports each such pair. Listed.
     - The metal-only stage's report; sign-off's DRC.
   * - R7-10 Thin 90 MHz margin (R6-6)
     - Release 1.3's first revision meets 90 MHz by sign-off with +0.170 ns
       (+0.186 ns in release 1.2). By the flow's extraction the butterfly's
       operand select has +0.083 ns, the despreader's operands from the open
       end to the east end of the band (2.7 mm) +0.159 ns and the AHB side's
       capture of the code-spectrum data (2.0 mm) +0.288 ns.
     - Medium
     - None in this release. The spares leave the band's long paths as they
       were, and shortening them needs the AHB side's captures and the
       despreader's operands placed or pipelined at the east end, a change
       of placement or RTL outside a metal-fix base. Listed as open.
     - Sign-off's slack check at 90 MHz; ``make slack-classes``.
   * - R7-11 Clock insertion delay (R6-7)
     - ``clk_core``'s registers see 4.51 to 4.68 ns at ss, against 4.38 to
       4.60 ns in release 1.2. The same spares without flops gave 4.03 to
       4.20 ns, so the 98 spare flops on the tree cost about 0.5 ns.
     - Low
     - R7-6 took back 0.4 ns of the spare flops' cost. The spread is
       0.172 ns, within the 0.3 ns limit, and both grades meet timing.
       Listed as open.
     - ``make check-clocks``.
   * - R7-12 Placement mode of the open end (R6-5)
     - The open end still takes whichever cluster the placement's start puts
       there. The spare stage follows the placement, so every draw covers
       its own open end.
     - Low
     - None in this release. Listed as open.
     - Seeds 1 to 4 (runs, Spare cells).
   * - R7-13 Result pins, centre channel and the mux room (R6-9, R5-3)
     - The result pins stay where release 1.1 put them, 481 to 541 um west of
       the north edge's centre, and the two channels beside the north work
       banks carry their 64 wires with no track to spare, which caused R7-5.
       The late change's room for the code-spectrum port mux takes none of
       its cells.
     - Low
     - The pins stay, since the release keeps release 1.2's pins (0 moved).
       R7-5 keeps the full channels from costing slew. Listed as open.
     - ``make check-pin-order``; the late change's room report.
   * - R7-14 Late change over its cell budget
     - On release 1.3's first revision the patch copied 110 gates, most of
       drive 0 or 1 from a synthesis that took their wires as short, and the
       repair buffered their wires to the rooms with 42 cells: 153 added
       against the budget of 150.
     - High
     - The patch's gates of drive 0 or 1 take drive 2 before they are
       placed. The repair then adds 34 cells, 144 in all by sign-off's count.
     - Sign-off's goals check of the second revision.
   * - R8-1 ID read strobe taken from a read mux node
     - The net that the first plan took for the ID read strobe is a node of
       the bit-12 read mux: it is also 1 on a read of a code-chip word whose
       bit 12 is 1, so such a word would read back with bit 4 set. It matched
       the strobe on 16,384 patterns of one seed that never read such a word.
     - High
     - A net stands for a function only where it matches on the patterns of
       two seeds, and the ID strobe, which no net then matches, is built from
       the register read strobe and the ID decode with a spare NOR. Sign-off's
       equiv and the project's proof both named ``done_rdata[4]`` on the first
       build.
     - Sign-off's equiv and ``make equivalence-final`` on both steppings.
   * - R8-2 Tie-high nets of the reused flops
     - The two spare flops' ``RESET_B`` leave their module's tie-high net,
       which then keeps only its driver. If its wire stayed, it would short
       the tie to the core reset tree.
     - High
     - The change destroys every changed net's wire, and a net left with its
       driver alone keeps none and is not routed again. The tie-high of
       ``spare_m11`` now feeds the XOR that inverts write data 3 and is routed
       again.
     - Sign-off's LVS (11 of 11 items on the first build) and frozen checks.
   * - R8-3 Weak drivers on long new wires
     - The first plan measured reach from the served register, not from the
       reading gate, and let an X1 NOR drive 215 um to a spare ``mux2``. At
       ss it reached 1.88 ns of slew against 0.75 ns, and the spare flop's own
       X1 output, driven 268 um, reached 1.00 ns.
     - High
     - Reach is measured to each reading gate. A driver may take 100 um of
       new wire for each unit of drive strength, and a net that must reach
       farther gets the spare buffer nearest its driver that reaches the
       gate. The enable flop is chosen nearest to the status flop, so that
       its loads lie within reach of one buffer.
     - Sign-off's electrical check (slew, capacitance, fanout) on both
       steppings at both grades.
   * - R8-4 DETECTED at the push, dropped and full-queue cases
     - A detected push sets RESULT and DETECTED at the same edge. A push
       with 7 words in the queue is dropped and sets neither, even with a
       word leaving in the push cycle. One with 6 words and a pop is taken.
     - None
     - The plan holds.
     - The stepping bench's DETECTED tests, with the queue full and with
       room, on RTL and both steppings' netlists.
   * - R8-5 W1C against the event
     - A clearing write in the push cycle of a detected result leaves the
       bit set. One a cycle before clears it before the push sets it, one a
       cycle after clears it. A write of 0 to IRQ_ENABLE[3] clears the enable.
     - None
     - The plan holds.
     - The stepping bench's same-cycle test and the bench's interrupt model in
       every run.
   * - R8-6 Bound of ``irq`` for bit 3
     - ``irq`` follows ``irq_level`` within four ``clk_fabric`` cycles, but
       ``irq_level`` is formed one ``clk_core`` cycle after the status bit, so
       from the status bit's edge the bound is up to 93.3 ns at 75 MHz.
     - Low
     - The interface states the bound from ``irq_level``, with the extra
       ``clk_core`` cycle from the register edge, as for bits 0 to 2.
     - The stepping bench's ``irq`` test, which measures from the ports.
   * - R8-7 Reset of the new flops
     - Both flops' ``RESET_B`` take nets of the reset tree that serves the
       interrupt registers (through the ``test_mode`` mux after
       ``u_core_reset_sync``), so they reset as the register file does.
       Write data 3 has no reset, but after reset the strobes that select it
       are 0.
     - None
     - The plan holds.
     - ``make xcheck`` on both steppings' final netlists (``irq`` among the
       control outputs); sign-off's crossings check of the reset.
   * - R8-8 Scan through the used spares
     - The two flops stay between their neighbours in chain 1; shift is
       unchanged and capture now takes functional data.
     - None
     - The plan holds.
     - ``make scan-flush`` on both steppings' final netlists.
   * - R8-9 Met1 to met3 room and the clock spacing (R7-9)
     - Near the register file met1 to met3 are 24%, 28% and 45% used. Near
       ``u_sequencer.result_detected`` met3 is 83% used, so its buffered
       branch leaves on met2. 14 to 16 changed nets pass closer than the
       clock rule's spacing to ``clknet_0_clk_core`` and two branch nets.
     - Medium
     - Routing room holds, with 0 violations. The clock spacing stays open as
       R7-9 for the trial; timing sign-off has no crosstalk analysis.
     - The router's summary in the stepping's run record; listed as open.
   * - R8-10 Timing of the new paths at 90 MHz
     - Before the change, ``done_rdata[3]`` and ``done_rdata[4]`` have 1.413
       and 1.542 ns of setup slack at 90 MHz in the first revision and 0.762
       and 0.909 ns in the second. The new OR and its wires take 0.3 to
       0.5 ns.
     - Medium
     - Measured at sign-off: the first build's OR missed (R8-14); the final
       mapping keeps the revisions' own worst paths at 90 MHz (+0.169 and
       +0.126 ns), and the new paths' slack is named in the run record.
     - Sign-off's slack check of both steppings at both grades.
   * - R8-11 Masks that the stepping changes
     - New wires reach cell pins through ``mcon``, so the stepping changes the
       met1 to met3 masks and the ``mcon``, ``via`` and ``via2`` cuts, and no
       other. The splice refuses a wire on any layer other than met1 to met3,
       li1 included.
     - None
     - The integration notes list the masks.
     - Sign-off's frozen check (base layers, met4, via4, met5) and
       ``make metal-splice-fails``.
   * - R8-12 Base software on a stepping
     - A driver for a base revision that writes 0xFFFF_FFFF to IRQ_ENABLE and
       clears IRQ_STATUS with 0x7 leaves DETECTED set and ``irq`` high on a
       stepping.
     - Medium
     - The interface and the integration notes tell software to write only
       the bits that it serves, and to clear with the bits that it read.
     - The stepping bench's test of bits 31:4 and bit 3 of both registers.
   * - R8-13 What the change leaves near the register file
     - After the stepping, ``spare_m11`` has only its ``sdfxtp`` left, and the
       nearest free gates of each kind lie 170 to 210 um from the interrupt
       registers.
     - Low
     - Stated in the specification, section Metal stepping 1.
     - ``make spare-list`` of each stepping, which marks the used spares.
   * - R8-14 A new OR on the slowest read path
     - On the second revision at 90 MHz, an OR after the NAND3 that forms
       ``done_rdata[4]``'s next state, placed 80 um away, missed setup by
       0.402 ns, and an OR beside ``done_rdata[3]`` missed by 0.013 ns: the
       memory read path into the NAND3 had 0.762 and 0.909 ns, and the OR
       took 0.86 ns.
     - High
     - Bit 3's term enters through an AOI21 in place of the NAND2 on the
       NAND3's side input, and bit 4's through an XOR beside its flop.
       Sign-off then reads +0.126 ns at 90 MHz, the second revision's own
       worst path.
     - Sign-off's slack check of both steppings at both grades.
   * - R8-15 A decode net with no load to spare
     - The IRQ_STATUS decode is an ``and2_1`` with eight loads in the second
       revision (five in the first) at 0.57 ns of slew. With the new load
       55 to 70 um away it reached 0.83 ns.
     - High
     - An X1 driver with six loads or more hands them all, with the new
       one, to a spare buffer, so it drives one wire; the moved loads had 1.9
       to 4.9 ns of setup slack.
     - Sign-off's electrical check of the second revision's stepping.
   * - R8-16 Pin access of a chosen spare
     - Two trial plans chose a spare ``buf_2`` whose output the router could
       not reach under the held wiring (DRT-0073) and a ``nand2_2`` whose two
       inputs it shorted in every iteration. The plan knows places, not pin
       access.
     - Medium
     - The final plan uses neither cell. The routing stage stops on either
       fault, so a plan that meets one is changed by hand; no automatic
       retry exists. Listed as open.
     - The routing stage's violation count (0 on both steppings).
   * - R9-1 No junctions in the simulated macro
     - The kit's macro and cell netlists give no drain or source area or
       perimeter, so the models see no junction. An ``nfet_01v8`` of
       W = 0.65 takes 0.46 fC over 1.8 V as drawn and 0.85 fC with its drain.
       Bit lines, the replica bit line and the delay chain come out light, so
       clock-to-data is optimistic.
     - High
     - The macro circuit adds the layout's drain and source junctions to
       each net (zero-bias value times 0.6) beside the extracted wiring, and
       the harness simulates Magic's extraction of each cell. The flop's
       clock-to-Q at tt moved from 33% fast to 2% slow of its Liberty.
     - ``scripts/memchar/circuit.py`` and the harness check
       (``make memory-harness``). The per-net charge of the annotated
       netlist was not compared with a full device extraction.
   * - R9-2 The other port is idle
     - Sample buffers are read on both ports in one cycle, and a work bank is
       written on port 0 while port 1 reads the same row. At ss a bit line
       swings 24% less 1 ns after the word line when the other port's word
       line is high too.
     - High
     - Extra runs at ss read each port with the other port on the same row.
       A read of a word in the cycle of its write never happens: the hazard
       rule holds such a read (proved by ``make formal-hazard``), so the
       macro's result for it is not measured.
     - At ss with the tables' profile (512 words): port 0 reading while
       port 1 reads the same word or row, and port 1 reading while port 0
       writes the same row, stay 0.6 to 1.2% under the tables' far-word
       figures (each table's notes; runs, Memory timing). tt and ff were not
       run.
   * - R9-3 Harness tolerance too wide
     - ``inv_1`` falls 29% fast at 0.5 fF and still passes by the 10 ps
       clause, and a macro path has about 25 such stages. A run at 27 C
       instead of 100 C stays inside 10%.
     - High
     - Tolerance of 5% or 2 ps, a fanout-of-four chain, and a wrong
       temperature as a second bad input. The check now misses at every
       corner with the kit's models (R9-15).
     - ``make memory-harness``, ``make memory-harness-ci`` (CI) and
       ``make memory-harness-fails``.
   * - R9-4 Margin as the larger, not the sum
     - A harness that reads 9% fast passes a 10% check and gives a 9%
       margin, which leaves no OCV.
     - High
     - The macros' late derate is 1.05 x (1 + the largest fast error) =
       1.267, and the early one 0.95 x (1 - the largest slow error) = 0.570,
       from the harness check at all corners.
     - ``constraints/clocks.sdc``, read by sign-off's sdc check.
   * - R9-5 The measured address is not the slowest
     - The word lines and the replica timing depend on the row, and each
       port has its own drivers. A near row at the driver end gives the
       fastest figure.
     - High
     - The tables use the two far rows at the last mux position. An extra
       run at ss compares rows 0 and 127 at mux positions 0 and the last.
     - At ss with the tables' profile, every corner word of both macros
       reads 0.4 to 1.8% under the tables, which hold the far two words
       (each table's notes). tt and ff were not run.
   * - R9-6 Port 1's taps dropped
     - Each cell has two more devices on each port-1 bit line besides the
       access devices, 0.086 fC each at ss: a selected port-1 bit line loses
       about 14 fF.
     - Medium
     - Their junctions are kept as a capacitor on every selected column.
       The reduction was compared with the whole 256-word macro at tt only
       (clock to data within 0.02%, supply charge 1.7%).
     - The reduction comparison in the run record. Other corners and the
       512-word macro were not compared.
   * - R9-7 Coupling put to ground
     - BL and BR of a port run 0.18 um apart on met1 for the whole column, so
       a grounded coupling misstates the read differential.
     - Medium
     - None yet: coupling is lumped to ground on both nets. The extraction
       bounds its effect on a bit line at 18%.
     - Listed as open.
   * - R9-8 ``dout`` returns to 0
     - The sense amplifier follows its bit lines while its enable is low, so
       the next selected cycle's precharge pulls every 1 bit to 0. A read of
       the complement never gives a fall after the falling edge.
     - Medium
     - The hold arc is the first bit's crossing of 90% after the next rising
       edge with the next cycle selected, given as a rising-edge arc. The
       fall arc takes the rise arc's tables. A deselected next cycle leaves
       ``dout`` still. On the reduced 256-word circuit at tt, ``dout`` leaves
       90% 3.92 ns after the rising edge.
     - The generator and the timing test of ``make check-memory-views``;
       the read tables are not measured yet.
   * - R9-9 Wire resistance at one temperature
     - Metal resistance rises about 0.32% per kelvin, so values at 30 C are
       22% low at 100 C and 22% high at -40 C.
     - Medium
     - None: the ladders use the nominal sheet resistance at every corner. A
       whole bit line is 176 ohm and 163 to 218 fF, so 22% of its Elmore
       delay is about 4 ps.
     - Listed as open, with that bound.
   * - R9-10 Ideal supplies
     - At the rising edge each port precharges every column at once and 32
       sense amplifiers fire together.
     - Medium
     - The ring's drop at the extracted peak current of 19.9 mA is 63 mV
       (3.5%), about 2.6% of delay. The straps into the bank are not
       extracted and not bounded.
     - Listed as open.
   * - R9-11 Pulse width, period and write criteria
     - A high phase shorter than the precharge only slows the next read,
       which still gives the right word, so a bisection on the word alone
       passes it.
     - Medium
     - The pulse widths and period are derived from the measured precharge
       and access times with a margin, not bisected (R9-14).
     - Open: not measured yet.
   * - R9-12 Table ranges at the design's own figures
     - Setup and hold tables ended at 0.2 ns of clock slew, while the
       clock pins already see 0.198 ns.
     - Low
     - Constraint tables run to 0.4 ns of clock slew, read tables at 0.03
       and 0.4 ns.
     - The input stage's tables (``make check-memory-inputs``).
   * - R9-13 Cold ss
     - At 1.60 V an inverter rises more slowly at 27 C than at 100 C, so
       PMOS-driven steps may be slowest cold.
     - Low
     - Not run.
     - Listed as open.
   * - R9-14 The plan's bisections do not fit
     - A reduced 512-word read takes 1 to 1.5 minutes of simulation per
       cycle, and the full grids need about 24,000 cycles.
     - Medium
     - Setup and hold come from the input stage, reads from two clock slews,
       pulse widths from internal times (specification, Measurement as run).
     - ``scripts/memchar/inputs.py``; the reads are open (R9-16).
   * - R9-15 The kit's models miss the kit's cell views
     - With Magic's extraction of each cell and ``libs.tech/combined``, 97 of
       132 figures miss 5% or 2 ps: pull-ups 15 to 40% slow at tt and ff,
       pull-downs about 20% fast at ss.
     - High
     - The check stays a listed miss, and its errors set the macros'
       derate (R9-4).
     - ``make memory-harness``; pending row ``memory_harness``.
   * - R9-16 The macros read far later than their view says
     - The kit's view gives ``dout`` 0.38 to 0.53 ns after the falling edge
       and a minimum period of 1.96 ns. The whole 256-word macro, simulated
       with its extracted wiring at tt, gives ``dout`` 5.33 ns after the
       falling edge, with the bit lines swung by 1.3 V when the sense
       amplifier fires, and after a full-swing read its precharge does not
       restore the low bit line past 1.45 V in a 10 ns high phase. On the
       reduced 512-word circuit the sense enable fired about 5.6 ns after
       the falling edge at tt and 10 ns at ss, and reads of a 1 after a 1
       gave ``dout`` 9.8 to 11.5 ns after it at ss. A read of a 1 after a 0
       at the far row is marginal at tt on the wired circuit (about 50 mV at
       the sense enable), and gave ``dout`` 5.83 to 6.34 ns after the falling
       edge when it passed. Magic's own flat extraction gives the same bit
       and word lines within 4% and 215 to 290 fF on the replica bit lines;
       without any wiring the sense enable fires 2.8 ns after the falling
       edge at tt (runs, Memory timing). At 75 MHz the read data has
       6.67 ns from the falling edge to the capture edge, less the
       uncertainty, the wire and the flop's setup.
     - High
     - Confirmed by the read tables: ``dout`` 9.7 to 11.5 ns after the
       falling edge at ss, 5.5 to 6.6 ns at tt, 3.8 to 4.6 ns at ff, and a
       shortest cycle of 25.0 to 27.4 ns at ss and 15.1 to 16.1 ns at tt.
       Three clockings were worked out on the measured paths of all eight
       layouts (the macros' clock from the tree's root, the inverted clock,
       any clock of the grade's period); none meets the macros' own period,
       and the read stays at -4.9 ns at 75 MHz at best. Closing needs another
       memory or architecture (runs, Memory timing, Fixes at the cause).
     - Sign-off's timing group with the measured views on release 1.4's
       layouts; ``scripts/memory_attempts.py``; pending rows
       ``dolomite_acq*:slack``. Open.
   * - R9-17 Reads of the opposite value at ss
     - At ss, on both macros and both ports, reads at the far rows that
       follow a read of the opposite value returned the old word on all 32
       bits at both clock slews (port 0 ones after zeros, port 1 zeros after
       ones); port 0 zeros after ones was right. The column mux passes the
       precharged bit line to the sense amplifier only up to about a
       threshold below the supply, and the sense amplifier's inputs keep the
       last read's levels.
     - High
     - The tables hold only the reads that were right and list the others
       (``checks.wrong_reads``); no arc can carry a wrong read. The coupling
       lumped to ground (R9-7) may make the read worse than silicon; it was
       not bounded.
     - ``make memory-measure``; pending row ``memory_reads``. Open.
   * - R9-18 ``dout`` slews beyond any cell's limit
     - ``dout`` rises in 0.4 to 1.1 ns at ss even at 2 fF, since it follows
       the sense amplifier's regeneration, and not monotonically with load;
       sign-off finds 838 pins and nets over 0.75 ns on release 1.4's
       layouts.
     - Medium
     - The tables hold the transitions as measured. A rebuild with the views
       buffers the nets (worst 1.428 ns at ss) but cannot change the pin's
       own slew.
     - Sign-off's electrical check; pending row ``dolomite_acq*:electrical``.
       Open.
   * - R9-19 Leakage from the quiet window
     - The measured leakage is 0.0019 mW at tt and 0.0028 mW at ff (-40 C)
       on the 512-word macro, and larger at tt than at ss on the 256-word
       macro, so the quiet window at the end of each run still holds
       switching.
     - Low
     - The views carry it as measured; no check and no power figure of the
       block reads the macros' leakage beyond the views.
     - Listed as open.
   * - R9-20 A base rebuilt with the views moves registers away from spares
     - With the measured read times, placement takes the despreader's 64
       capture flops of the sample buffers' port 1 reads to the ``dout1``
       pins, between the macros and the core's south edge. With release
       1.3's spare sites held, they lay 460 to 583 um from a ``clk_core``
       spare flop (the limit is 300 um), and the register file's interrupt
       registers 111 um or more from any spare.
     - Medium
     - A rebuilt base runs the spare search again on its own placement (58
       modules on the trial base); no file names a spare of an earlier base.
     - ``make check-spares`` on the trial base; the steppings' plans.
   * - R9-21 The late change relies on the stall net
     - Synthesis with the measured views folded ``stall`` into its loads, so
       no net of the start took the new stall, and the late change copied
       cones for 98 register inputs: 330 cells against the 150 allowed.
     - High
     - Synthesis and layout keep ``stall`` as one net; the change then
       substitutes it once (110 points) and adds 94 cells with its repair on
       the trial base. It is judged against the start's own worst setup.
     - The late change stage's counts; sign-off's goals on the second
       revision.
   * - R9-22 Gated clock branches drift apart on a new placement
     - On the base rebuilt with the views, the despreader's gated branch
       arrived 0.10 ns ahead of the ungated registers and the skew of
       ``clk_core`` at ss was 0.376 ns (limit 0.3 ns). The tree builder's
       estimate showed 0.006 ns.
     - Medium
     - The routed repair measures each gated branch on extracted wires and
       delays one that leads by more than 0.05 ns with a ``clkbuf_8``: 0.271
       ns on the trial base.
     - ``make check-clocks`` on every layout.
   * - R9-23 The steppings' plan on a new netlist
     - On the rebuilt base the plan found no usable net for the read strobe,
       the register write strobes or the IRQ_STATUS decode (none, or only
       ones wired on met4), and the register file's nearest spares were too
       few. Its first working plan drove one new wire from an a21oi_2 at
       1.17 ns of slew at ss, which the pending slew row, naming every slew
       miss, would have hidden.
     - High
     - The plan composes missing functions from spares, tries other nets,
       polarities and spares, and gives an AOI21 or OAI21 half a driver's
       reach. Each stepping's slew and setup reports are compared pin by pin
       with its revision's; that comparison is not yet a scripted check.
       The longest new wire is 528 um behind a spare ``buf_8``.
     - The stepping stages, ``make check-masks``, the proof, and sign-off's
       electrical and slack groups on both steppings. Open: the comparison.
   * - R9-24 The macros' input checks without their margin
     - The constraints scaled the macros' checks by the late factor alone.
       The timer scales a hold check by the early check factor, so every hold
       at a macro input was taken at 1.0, and the negative measured setups
       became more negative under 1.267, which loosened them (``csb0`` of
       the 512-word macro at ff: hold 0.248 ns, setup -0.172 became -0.218 ns).
     - High
     - Hold checks take 1.267 as the early check factor (0.314 ns), setup
       checks no scale but 0.2 ns of setup uncertainty on each macro clock
       pin over clk_core's 0.4 ns. The specification states the margin once.
     - ``tests/cases/sram_check_margin`` (former and current lines), and
       sign-off of the first revision at commit a4a21c6: hold into the macro
       inputs at ff +0.132 ns.
   * - R9-25 The 90 MHz grade judged by the 75 MHz bench
     - Every 90 MHz configuration took the description with clk_core at
       13.333 ns, so its bench, coverage, mutant and gate-level runs were the
       75 MHz grade's, and the README's 12,517 cycles per window at 90 MHz
       came from the 75 MHz clock ratio. At 11.111 ns ``reset_traffic``
       failed in the locked testbench's register model, which checked a read
       acknowledged just before a core reset against its cleared model, and
       in the second revision's wait-state bound of 10 or 11, which is the
       nominal periods' figure.
     - High
     - Each 90 MHz configuration reads a description with clk_core at
       11.111 ns. The locked testbench checks a read that ends OKAY during a
       core reset against the values held before it. The second revision's
       testbench takes a register write's wait states from the two periods
       (9 or 10 at 11.111 ns) and holds each register and code-spectrum write
       to the figure of its own clock phase. ``reset_traffic`` with seed 41
       meets the race at 13.333 ns, seed 1 at 11.111 ns.
     - Sign-off's bench, coverage, mutant and gate-level checks at both
       grades in all four configurations, with ``+test=reset_traffic
       +seed=41`` among the runs.
   * - R9-26 IR drop with the met5 straps taken as ideal
     - Sign-off fed each net over its block pins, which are the met5 straps
       themselves, so the 0.046% and 0.050% of release 1.4 left out the
       straps' own 58.4 ohm from end to end.
     - High
     - Sign-off feeds both ends of every strap at the die's west and east
       edges (0.475% and 0.542% on the first revision at commit a4a21c6); the
       list is written from the layout and compared with it, and the
       integration notes ask the top to feed every strap at both ends.
     - Sign-off's ir check; ``make check-supply-sources`` and its failing
       cases.
   * - R9-27 A routed repair round that makes the layout worse
     - On the first base with the new constraints the routed repair's one
       round took a new ``clkbuf_1`` 452 um round a 59 um gap, 112.7 fF
       against a limit of 81.5 fF, and kept it. A clkbuf_8 after a clock gate
       that led by 0.083 ns overshot and left 0.386 ns of skew at ss.
     - Medium
     - A round that makes setup, hold or a limit worse without mending hold is
       undone; the branch buffer is chosen among five sizes by the skew that
       it leaves, or left out, and delay buffers on the earliest subtrees
       take the skew to 0.239 ns.
     - ``make check-clocks`` and sign-off's electrical group at commit
       a4a21c6.
   * - R9-28 The base's band near its routing capacity
     - With the new constraints synthesis and placement changed, and global
       routing of the first revision ends 22 tracks over at the band's west
       mouth. There the late change's repair left 13 shorts, after sizing
       417 cells for slews that its own slew repair then removed. The
       steppings' metal routing leaves 68 and 167 violations at the module
       where their long new wires meet. Room at the mouth moved the overflow
       to the band's north edge in a trial.
     - High
     - The late change judges setup after its slew repair and routes with no
       violation (118 cells added, 3 moved). The steppings' plans go round
       the mouth (R9-29 to R9-31). The band itself is not given room: global
       routing still ends 22 tracks over at the mouth.
     - ``make check-overflow`` (pending row ``route_overflow``), the late
       change and stepping stages, sign-off of the second revision and of
       both steppings. Open for the band.
   * - R9-29 New stepping wires without the antenna rule
     - The plan let an X8 buffer drive 800 um into any input. An X8 buffer's
       751 um on met3 into an OR2 input gave a side-area ratio of 7,330
       against the 3,313 that its diffusion allows, and three nets of the
       first plan broke the rule.
     - High
     - Each new wire keeps within 90% of the met3 length that met3's rule
       allows for its load's gate area and its driver's diffusion area, read
       from the LEFs.
     - The routing stage's antenna check of each changed net; both
       steppings at commit 258fcd1 with no antenna fault.
   * - R9-30 A stepping's slew hidden under the macros' open slew row
     - The detailed router led the bit-3 read chain 2,567 um round work bank 2,
       since the band's west mouth has no met3 track free, to 1.566 ns of
       slew at ss; sign-off's slew check counted the pins with the macros'
       ``dout`` nets under their pending row, so nothing failed.
     - High
     - ``make check-stepping-slew`` holds the changed nets alone to 0.75 ns
       in the layout loop and in each stepping's sign-off. The plan measures
       paths round the macros and round a wall at the mouth, and an X8 buffer
       may drive 1,400 um (1,371 um measured at 0.542 ns).
     - ``make check-stepping-slew`` and its failing case; worst 0.650 and
       0.664 ns on the two steppings at commit 258fcd1.
   * - R9-31 Weak drivers loaded by a stepping
     - A rerouted X1 NOR net came to 0.860 ns and an X1 scan flop's net with
       seven loads to 0.820 ns (0.377 and 0.492 ns on the base).
     - Medium
     - Drivers of less than an X1's reach take no new load, an X1 with four
       loads has none to spare, their nets come last among a function's, and
       a net of the base that breaks the limit is read last on the next
       attempt.
     - ``make check-stepping-slew`` on both steppings.
