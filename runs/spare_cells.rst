===========
Spare cells
===========

Release 1.3 puts spare cells into the base layers of both revisions, so that
a fix found after the base masks are made can be wired in metal alone, and
proves that path on a trial change. The RTL, the bench, the outline, the pins
and the floorplan are release 1.2's. This record gives the trials that led to
the spare stage's settings, what the spares cost, the four placement draws at
the final settings and the metal-only trial.

The specification, section Spare cells, gives the mix, the amount and the
rules for the places. ``flow/spares.tcl`` runs after the first global
placement: ``scripts/spare_sites.py`` finds the module sites by a greedy
cover of the placed cells, and the stage builds each module of the mix with
its tie cell, ties every input, keeps the gates and tie nets from repair and
clocks each module's flops from the nearest register of its clock. The scan
stitch then takes the spare flops into the chains with the rest.

Unless a row says otherwise, runs are on seed 2 with 6 threads, and repeat
exactly: the final ``make signoff`` rebuilt trial ``c10``'s layout. Slack is
sign-off's own (``signoff run ... --only slack,electrical``) at 90 MHz, the
grade with the least margin.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 40 9 43

   * - Trial
     - Change
     - Modules
     - Result
   * - ``c1``
     - Cover of every placed cell within 120 um, the likely-change units'
       registers within 90 um first
     - 129
     - 7,371 of the 26,126 placed cells were the placer's timing buffers,
       which repair removes. Not built further.
   * - ``c2``
     - The synthesized netlist's cells alone, reaches of 100, 120 and 140 um
     - 56
     - Three sites over macros, where global placement had left single cells
       that the legalizer moves out.
   * - ``c3``
     - Cells over a macro left out
     - 53
     - +0.503 ns. The late change added 103 cells and left every spare as it
       was. Four inverters that repair moved up the twiddle macro's channel
       lay 180 to 335 um from a module.
   * - ``c4``
     - Sites that the others make redundant dropped
     - 52
     - Seed 4 overflowed global routing by one track at the mouth of the
       twiddle macro's channel, with a module 50 um below it.
   * - ``c5``
     - No site within 80 um of a channel mouth; cells over a macro counted at
       the nearest free place; macro pins that face a channel with rows
       covered
     - 57
     - -0.008 ns, from ``res_ready`` to ``u_result.res_data[33]``. A metal
       trial on it failed only sign-off's frozen ``logic`` item.
   * - ``c6``
     - Areas kept free of cells taken as obstacles
     - 54
     - +0.444 ns. Two modules went into the twiddle macro's channel, and an
       inverter that repair moved into the rows under ``u_sample_buffer0``
       lay 544 um from a module.
   * - ``c7``
     - The channel cover dropped; cells in the rows of channels left out of
       the 150 um rule
     - 52
     - +0.345 ns, but ``u_work_bank0/din0[28]`` had 1.559 ns of slew: the
       full route after repair took its net 2.4 mm round through the twiddle
       macro's channel.
   * - ``c8``
     - Slews repaired again on the final global routes
     - 52
     - +0.178 ns, no limit missed. ``clk_core``'s insertion delay at ss
       4.906 to 5.185 ns (0.280 ns spread).
   * - ``c9``
     - For comparison, the mix without its two flops
     - 52
     - Insertion 4.025 to 4.201 ns (0.177 ns spread).
   * - ``c10``
     - Each module's flops clocked from the nearest register of its clock,
       gated or not, in place of the port's net
     - 52
     - +0.170 ns, insertion 4.511 to 4.683 ns (0.172 ns spread). The metal
       trial passed frozen, equiv, slack and electrical. Final settings.

Three causes shaped the settings. First, the placer's timing buffers and the
cells that global placement leaves over macros are not where logic will be,
so only the synthesized cells count, each at the nearest free place. Second,
the channel mouths are the fullest places of global routing, and a module
beside the twiddle macro's channel mouth overflowed it on one seed. Third,
repair moves a few drivers of macro pins into the rows of the channels beside
the pins (the twiddle macro's channel, the rows under the sample buffers),
where it also puts its own buffers. Covering those rows cost two to five
modules in rows kept for repair and still missed the next such move, so the
cells there are left out of the 150 um rule, as repair's buffers are, and
the check names them (five inverters in the twiddle macro's channel on the
final layout, three of them at its mouth).

Trial ``c7`` showed a weakness older than the spares: the channels beside the
north work banks carry the 64 result outputs and the write ports of
``u_work_bank0``, and have no track to spare (design review, R6-9). The full
route that follows the repair on global routes then takes one net the long
way, which no repair saw. Global routing now repairs slews once more on its
final routes, and routes every net again where that leaves physical
overflow, up to three rounds. With that, the routed layout also has no
``u_work_bank0`` write-data pin over the flow's own 0.5 ns limit, which
release 1.2 listed as open.

Trials ``c8`` to ``c10`` show what the spare flops cost the clock tree. On
the port's net, 98 flops spread along the band gave the ungated branch far
sinks, and the builder padded every register to match: 0.9 ns more insertion
than the same spares without flops. Clocked from the nearest register, a
spare flop joins the leaves of the logic beside it.

What the spares cost
====================

Release 1.2's layout (commit abb84c0) against release 1.3's (the ``make
signoff`` of commit 9e48412), first revision unless a row says otherwise.
Slack, hold and power are sign-off's; insertion delay and spread are the
project's clock check over the ``clk_core`` registers, SRAM clock pins left
out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at 90 MHz, first and second revision
     - +0.186 ns, +0.195 ns
     - +0.170 ns, +0.126 ns
   * - Setup at 75 MHz, first and second revision
     - +1.297 ns, +1.306 ns
     - +1.549 ns, +1.557 ns
   * - Hold at ff
     - +0.092 ns
     - +0.095 ns
   * - ``clk_core`` insertion at ss, spread
     - 4.376 to 4.601 ns, 0.225 ns
     - 4.511 to 4.683 ns, 0.172 ns
   * - ``clk_core`` insertion at tt and ff
     - 2.404 to 2.519 ns, 1.595 to 1.673 ns
     - 2.470 to 2.589 ns, 1.632 to 1.726 ns
   * - Power at tt, 75 and 90 MHz
     - 104.5 mW, 115.9 mW
     - 104.9 mW, 116.4 mW
   * - Standard-cell area (sign-off's count)
     - 311,920 um2
     - 323,903 um2, 8,588 um2 of it spares and their ties
   * - Utilization, placed and routed
     - 38.7%, 42.2%
     - 38.9%, 42.6% of the design's own cells; 40.0%, 43.7% with the spares
   * - Scan flops, chains 0 to 6 and chain 7
     - 4,184 and 185
     - 4,282 and 191
   * - Late change, cells added and moved
     - 147, 3
     - 144, 8

By class at 90 MHz on the final layout (flow's extraction, ``make
slack-classes REPORT_SLACK=3.5``), against release 1.2's final layout
(runs, Speed grade):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Class
     - 1.2 (ns)
     - 1.3 (ns)
     - Worst path in release 1.3
   * - Other butterfly stages
     - +0.161
     - +0.083
     - ``u_butterfly.control_kind[3]`` to ``u_butterfly.diff_re_3[15]``,
       2,200 um of run through the operand select
   * - Other core paths
     - +0.059
     - +0.159
     - ``u_despread.chip_sign[0]`` in the open end to
       ``u_despread.half_low_re[9]``, 2,692 um apart
   * - SRAM read capture
     - +0.119
     - +0.288
     - ``u_code_spectrum0`` ``dout0[25]`` to ``u_registers.cs0_capture[25]``,
       2,043 um
   * - Sample and result ports
     - +0.709
     - +0.605
     - ``res_ready`` to ``u_result.res_data[0]``
   * - Twiddle multiply
     - +0.596
     - +0.932
     - ``u_twiddle_fetch.twiddle_re[2]`` to ``u_butterfly.product_rr_low[20]``
   * - Address and write data to the SRAMs
     - +2.365
     - +1.752
     - ``u_bridge.req_wdata[21]`` to ``u_code_spectrum1`` ``din0[21]``
   * - Stall path
     - +3.385
     - +3.407
     - ``u_address_gen.position_b[6]`` to ``u_work_bank1`` ``csb1``
   * - AHB and crossings
     - over +3.5
     - over +3.5
     - ``clk_fabric`` and the 11.1 ns bounds

The classes move by up to 0.34 ns either way, as a new placement draw does;
none binds more than in release 1.2 but the butterfly's operand select,
which stays the tightest class by the flow's extraction. The spares take
8,588 um2 of cells, and the wires to the tie cells are local: the band
census (``spare_cells_census.txt`` beside this record) gives 394 nets on the
mean cut of the band against 390, and the busiest cut 578 nets at x =
1,860 um against 554. The channel between ``u_work_bank0`` and
``u_work_bank1`` carries 83 nets at its mouth (88 in release 1.2), 57 of
them the result pins'. The clock tree grew by 98 spare flops on
``clk_core``; the insertion delay rose 0.08 to 0.14 ns, and the spread fell.

Placement draws
===============

Seeds 1 to 4 at the final settings, through global routing:

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 26 24

   * - Seed
     - Modules
     - Over the adjusted capacity
     - Over the physical tracks
     - Rounds of full routing
   * - 1
     - 54
     - 42 tracks
     - 0
     - 2
   * - 2
     - 52
     - 149 tracks
     - 0
     - 1
   * - 3
     - 51
     - 38 tracks
     - 0
     - 1
   * - 4
     - 52
     - 130 tracks
     - 0
     - 1

Seed 1 left 2 tracks over the physical capacity at the mouth of the twiddle
macro's channel after the first round and none after the second. The
estimate on the global routes reads -0.17 to -1.01 ns at 90 MHz on the four
seeds after the last repair's buffers, against +0.170 ns by sign-off on
seed 2 after the repair on extracted wires, so it was not used to compare
the seeds. Seed 2 is the release's layout: its global-route DEF is identical
to that of the final ``make signoff``.

The late change
===============

The late change ran on the new first revision's routed database, and the
spares are outside its reach: its sweep and its scan stitching pass over
them, and every cell that it leaves in place is locked while it legalizes.
On release 1.3's layout the patch copied 110 gates and flops, most of drive
0 or 1, and its repair buffered their wires to the rooms with 42 cells: 153
added against the budget of 150. The patch's gates of drive 0 or 1 now take
drive 2 before they are placed, as their wires run to the rooms and across
them, and the repair then adds 34.

* 144 cells added (110 by the patch, 34 by its repair), 13 removed, 36
  resized and 8 moved by sign-off's count; the rooms took 4 cells (bridge),
  17 (stall) and none (code-spectrum port mux).
* Global routing of the change: 0 tracks over the physical capacity, 7 over
  the adjusted. Setup +0.155 ns and hold +0.097 ns by the flow's extraction,
  with no pin over a limit.
* Sign-off: ``dolomite_acq_eco`` SIGNOFF PASS (30 checks), +1.557 ns at
  75 MHz; ``dolomite_acq_eco_90mhz`` SIGNOFF PASS (30 checks), +0.126 ns,
  against +0.195 ns in release 1.2. Frozen ports, pins, pin order, outline,
  clock tree and met5 unchanged; window cycles 12,517.
* ``make check-spares`` with the first revision as start: every one of the
  884 spare and tie cells in place, with the same connections.

Metal-only trial
================

``make metal-trial`` (``flow/metal_change.tcl``, ``flow/metal_route.tcl``,
``scripts/metal_splice.py``) runs on the second revision's routed layout, in
``build/dolomite_acq_metal/``:

* The clone: ``u_despread.chip_index[1]`` (``sdfxtp_4``, 15 functional
  loads, behind ``u_despread_gate``) is cloned by ``spare_m09_sdfxtp_0``,
  16.3 um away on a leaf of the same gate. The spare's D is cut from its tie
  and joined to the register's D net, and 7 of the 15 loads move to the
  spare's Q, which keeps its scan link. The clock leaf and the chains are as
  they were.
* The buffer: ``spare_m46_buf_1`` (``buf_8``) goes into ``net8545``, 569 um
  across its three loads with 4.78 ns of setup slack at each, and takes the
  load that lies nearer to it than to the driver.
* Seven nets are routed again: the two modules' low tie nets, the
  register's D and Q nets, the spare's Q, the long net and the buffer's
  output, in 94 met1, 110 met2 and 41 met3 segments with 85 mcon, 77 via
  and 63 via2 cuts. Detailed routing left no violation, and the 670,876
  shapes of the 31,495 held nets and all 94,686 cells were unchanged.

The change is logic-neutral and takes every step that a functional
metal-only change needs: ties cut, spare inputs joined to live nets, loads
moved from one net to another, a spare output driving new loads, and only
met1 to met3 and their vias touched. Sign-off judges it with the second
revision's limits and the frozen table of ``signoff/common/metal_change.toml``
(keep ports, pins, pin order, outline, placement, base layers and clock tree;
layers met4, via4 and met5):

* ``dolomite_acq_metal`` (75 MHz): SIGNOFF PASS, 30 checks. Setup +1.557 ns
  at ss, hold +0.095 ns at ff, 104.0 mW.
* ``dolomite_acq_metal_90mhz``: SIGNOFF PASS, 30 checks. Setup +0.126 ns,
  hold +0.095 ns, 115.2 mW.
* Frozen: ports, pins, pin order, outline, placement, base layers and clock
  tree unchanged, and no shape on met4, via4 or met5 changed, in both.
  Equiv, rtl, DRC, LVS, antennas and routing clean. The trial's worst
  setup differs from the second revision's by less than a picosecond at
  both grades, because the clone and the buffer sit on paths with several
  nanoseconds to spare.

The excerpts of all six sign-off runs are in ``spare_cells_signoff.txt``
beside this record.

What the router did to held wires, seen while the stage was written, on a
copy of release 1.2's second revision with ten nets stripped of their wires
(one of them a 26-pin write enable, one ending on an SRAM address pin):

* Routed in a plain session at met1 to met3, global routing stopped
  (GRT-0029) on the single-pin nets to the SRAMs' ``dout1`` pins on met4.
* Routed in a plain session at the flow's met1 to met4, the router added a
  met4 segment to a neighbour net (``net15731``) and routed one of the ten
  on met4. Wire type FIXED and dont-touch are no help here, as the kit's
  notes warn.
* With every other net made special, its wire shapes and vias as special
  wiring (706,264 shapes with the grid), the router left every held shape
  and every one of 94,643 cells where it was, routed the ten nets on met1 to
  met3 with no violation in 3.2 s of detailed routing, and the spliced DEF
  differed from the original in those ten nets' wires alone. Its GDS
  differed only on met1 to met3 and their vias.

The stage now holds the wiring that way on every run and stops if the held
wiring's fingerprint or any cell changes; the splice stops on a wire or via
above met3. Sign-off's frozen check compares met4, via4 and met5 with the
second revision's layout independently of both.

Sign-off does not take the clone as logic-neutral: on trial ``c5``'s layout,
with ``logic`` kept, the frozen check failed on the spare flop (``its cell
or an input differs``) and on the logic of the registers behind its moved
loads. ``logic`` is therefore not kept, and equiv proves the trial's netlist
equal to the second revision's. The held clock nets lose their non-default
spacing in the router's eyes, so a changed net may pass closer to a clock
wire than the tree's rule asks; the stage reports such pairs (one pair on the
trial), and the kit's own spacing, which sign-off's DRC checks, holds.

Not checked
===========

* The seeds were routed globally, not detailed-routed or signed off; only
  seed 2, the release's, was.
* Sign-off measures the metal-only trial against the second revision only.
  A functional metal change, one that changes the logic, was not tried.
* The router's behaviour on held wires was seen on the development copy
  above, not on the trial itself, where the wiring was held from the start.
* The spare gates have no function, so no test exercises them; the scan
  flush covers the spare flops.
* The four-state reset check judges the control outputs. The spare flops
  without reset reach no output but through a scan chain, and the spare
  check holds that no chain ends on one.
* Every figure that involves the SRAM macros rests on their typical-only
  Liberty.
