Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. Each fault below was shown with a
failing case and is fixed in the specification. The last column names the
test or run that covers it. Rows R1 to R5 come from a second reading of the
plan, and R6 onwards from our own work on it. Rows L1 to L5 come from the
same kind of review of the change that made the lane count a parameter.
Rows C1 to C5 come from a reading of the landed files against the layout
handed over, before release. Rows G1 to G7 come from a review of the clock
gating plan of release 1.1 by a reviewer who had only the requirements and the
plan. Rows P1 to P5 come from a review of release 1.0
as released. Rows V1 to V14 come from a review of the derivative's section by
a reviewer who had only the requirements and that section, and where another
part of the specification already answered a case, the fix names that part.
Rows DD1 to DD5 come from the review of the plan of the derivative ``inc4``,
and rows Q1 to Q4 from a review of release 1.1 as released.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Five impulses over three iterations. The cumulative forward spectrum was subtracted from residuals that already had the first four removed, so iteration 3 found them again, negated.
     - high
     - The table holds the current residual. Intermediate iterations transform only the new impulses, and the next scatter subtracts that spectrum. The last iteration transforms the whole list.
     - model test ``five_impulses`` (table after each update); bench case with five impulses
   * - DR2
     - One impulse. Iteration 2 finds no peak after its inverse passes have overwritten the final spectrum, so the output subtracts a time-domain residual.
     - high
     - An iteration that ends with no surviving peak transforms the whole list forward. An empty list subtracts zero.
     - model test ``one_impulse_stops``; bench corner cases with 0, 1 and 5 impulses
   * - DR3
     - Rounding and saturating before the scale shift made a scaled pass truncate (1.5 LSB became 1) and clip (0.75 + 0.75 became 0.49997).
     - high
     - Full-precision sum, then the scale shift, then round to nearest even at 16 bits, then saturate.
     - model test ``round_after_shift``; bench case with a full-scale impulse and inverse scale bit 0 set
   * - DR4
     - One impulse seen through 128 consecutive guard nulls gives four peaks from its neighbours and a nearly singular Gram matrix. A period-8 pilot grid aliases one impulse into eight equal peaks.
     - high
     - Peaks are local maxima at least ``SPACING`` apart. The solver drops a peak whose pivot falls below ``PIVOT`` of its diagonal and sets a status bit.
     - model test ``close_peaks``; bench corner cases with 128 consecutive nulls and a period-8 pilot grid
   * - DR5
     - ``rst_n`` falls between edges with ``s_axis_tvalid`` high, and the slice takes a beat while it is being reset. A write in the fabric synchronizer's release window is lost behind an OKAY.
     - high
     - The stream handshakes are gated by the reset's port gate, which asserts at once. An AHB access in the release window waits until the register file leaves reset.
     - bench runs ``core_reset`` and ``fabric_reset``
   * - DR6
     - Forward scale mask 0x003 and one impulse of 0.5. The spectrum is a quarter size, so 0.375 of the impulse stays.
     - medium
     - The forward spectrum is shifted left by the number of forward scale bits, with saturation, before the update and the output.
     - model test ``forward_scale``; bench corner cases with masks 0x000 and 0x003
   * - DR7
     - The kit's macro models OR each write into the old word and drive X on a cycle without a read.
     - medium
     - The project keeps its own overwrite models, and read data is loaded only in the cycle after a read.
     - wrapper test on the synthesized netlist
   * - DR8
     - A core reset after ``APPLY`` leaves the core on defaults while the registers read the applied values. With no traffic, ``APPLY`` stays busy for ever.
     - medium
     - The core drives ``config needed`` until a copy lands, and the register file sends its values whenever it sees that. An idle engine takes a copy at once.
     - bench runs ``core_reset`` and ``config``
   * - DR9
     - ``hresetn`` falls while ``APPLY`` is pending, within the edges in which the core copies the bus.
     - medium
     - The core stages the copy and commits it only if the request is still high three edges later.
     - bench run ``fabric_reset``; regs and crossings unit bench
   * - DR10
     - Read against the clock pin, the 578 ps on ``s_axis_tready`` leaves about 175 ps of insertion for its flop.
     - medium
     - Port delays count from the mean clock arrival, and port registers sit near it.
     - routed port-budget report at SS (sign-off ``clocks`` check)
   * - DR11
     - A flop beside an SRAM input gives about 44 ps of hold at FF, against the macro's 50 ps.
     - medium
     - SRAM clock pins run about 25 ps ahead of their channel flops, with room for hold buffers in the channels.
     - FF hold report after the clock tree
   * - R1
     - ``rst_n`` alone in mid-symbol. The FFT resumes at the beat it held, and a capture unit that counts 512 beats stays misaligned for good.
     - high
     - ``tlast`` always ends a symbol. A short or long symbol is discarded and counted, and capture realigns on the next ``tlast``.
     - bench runs ``core_reset`` (source resumes mid-symbol) and ``framing``
   * - R2
     - A position found again in a later iteration. Writing the list into a zero-filled buffer keeps only the last amplitude.
     - medium
     - Amplitudes at one position are added at full precision and saturated once when the whole list is written.
     - model test ``merged_positions``
   * - R3
     - A forward scale change is applied while the previous symbol is being sent, and the rest of it is shifted by the new count.
     - medium
     - The forward scale count is stored with each final spectrum, and the output uses the stored count.
     - bench run ``config``
   * - R4
     - ``hresetn`` falls near an ``hclk`` edge. Flops with an asynchronous assertion clear on different edges, so the core can commit a torn bus.
     - medium
     - Each domain's flops are reset by a synchronized, timed reset. Only the port gates assert asynchronously.
     - reset synchronizer structure in the sign-off ``crossings`` and ``timing`` checks; bench run ``fabric_reset``
   * - R5
     - The two resets overlap, so an edge detector in the register file never sees the core leave reset, and the west port waits for ever.
     - medium
     - The core drives a ``config needed`` level, and the register file requests whenever the level is high and its handshake is idle.
     - bench run ``overlap``
   * - R6
     - The plan's 256-cycle scatter writes one sample at a time, but the macros have no write mask, so a sample write clobbers the other three samples of its word. Filling A with zeros before each scatter costs 256 cycles an iteration and takes three iterations to about 23,050 cycles, over the 23,000-cycle limit.
     - high
     - A keeps one flag a word, so a cleared word reads as zero without a fill. A sample write is a read, merge and write of its word, two cycles an observation.
     - transform unit bench (sparse passes, back-to-back writes to one word); bench run ``latency``
   * - R7
     - The plan reaches each SRAM's M4 supply stripes from M8 straps over the macro. At the core grid's spacing a 42 um observation bank met only four two-cut stacks a net, each with a single V5 cut, and the first whole sign-off measured 9.6% of static drop there against the 2% limit.
     - high
     - M8 straps 1.5 um wide at a 5 um pitch over every SRAM, with stacks six cuts wide. The 640 nm limit on an M7 pad and M8's 1 um wide-metal spacing bound both.
     - sign-off ``ir`` (1.77% on VDD at b33df48), ``drc``
   * - R8
     - The requirements share the 2% drop limit between the levels, and the plan gives the block no share. At 1.78% (sign-off of d3177a3) the block left the top level 0.22%. The SRAM stacks, one per meeting of an M8 strap and a supply stripe, each passed a single V5 cut, and the straps that crossed a pin keep-out had lost their rail stacks over the channels.
     - medium
     - The SRAM stacks repeat every 1.2 um along each stripe, and the M9 pitch (9.54 um, about a fifth of the macro columns' period) keeps every strap clear of the keep-outs. The integration notes give the top 1.08% on VDD and 0.76% on VSS.
     - sign-off ``ir`` (0.92% on VDD and 1.24% on VSS at 9168eec, 0.87% and 1.16% at 1d76b64), ``drc``
   * - R9
     - An ``rst_n`` pulse that falls and rises between two ``clk`` edges is never sampled low by a flop. The port gate then opens on the second edge, the same edge on which the logic reset first reads high, so on the third edge the stream slices still hold their old state with the gate open. An old beat left the east port and the west port took a beat that the reset then dropped.
     - high
     - The closed port gate also clears the handshake state of both stream slices, so they are empty before the gate opens, whatever the pulse's length.
     - bench run ``core_reset`` (four pulses between edges), which failed on the frozen RTL
   * - R10
     - The interface said that ``hresetn`` loses a pending ``APPLY``, but a copy that the core had already committed behind a busy engine still became the shadow for the next symbol. An ``APPLY`` written after the reset then took effect a symbol late, and software that read its reset values back had no way to know which set was in force.
     - medium
     - A committed copy whose request falls before it becomes the shadow is dropped. The interface states the rule and its exception for a copy that becomes the shadow on the first two edges after the reset falls.
     - bench run ``fabric_reset`` (dropped copy, then a new ``APPLY`` in the same symbol, which failed on the frozen RTL; and the start window, with the symbol starting 1, 2, 3, 4 and 20 edges after the reset falls)
   * - R11
     - A symbol's status copy that crosses while ``hresetn`` falls can be taken before the logic reset and cleared by it, or be taken after it, depending on a few hundred picoseconds. The interface did not say which was right.
     - low
     - Both are correct, since every copy carries the core's running totals and the next symbol restores them. The interface says so, and the design is unchanged.
     - specification; no run can fail either outcome
   * - R12
     - The interface asks every port but the clocks and resets to drive or be driven by a flop next to its pin. The register file drove ``hrdata`` through an eleven-way multiplexer on its registered address, and ``hreadyout`` and ``hresp`` through logic on four flops, so part of the top level's 1.25 ns output budget was spent inside the block.
     - low
     - The three responses are flops that load, on each edge, what the next cycle shows: the registers after that edge, including a write that lands on it, and the logic reset one edge ahead from its synchronizer. The status registers are read as they stand, so a status copy that lands on the edge of an address phase shows one cycle later, which the interface's lag allows. The port gate still forces an OKAY in fabric reset.
     - ``make prove-regs`` (every response equal to the frozen RTL's from the first edge, but for that status read; a copy without the write forwarding fails); bench runs ``config`` and ``fabric_reset``; register-file unit bench
   * - R13
     - The same rule asks for each port's register next to its pin, but nothing placed it there. On the layout of 1d76b64 the registers of ``m_axis_tdata`` stood up to 112 um from their pins, those of ``m_axis_tuser`` up to 155 um, and the ends of the scan chains up to 241 um. Timing passed, so sign-off did not show it.
     - low
     - The placement stage puts every port's register on the free sites nearest its pin before global placement, the later stages hold it there, and each scan chain starts and ends on a flop moved to its scan pins. *Floorplan and clocking* derives a bound of 20 um.
     - the floorplan check's port part, on the placed layout in CI and on the routed layout in ``make checks``
   * - L1
     - The plan let the lane count be 2 or 4 but named neither as built, while the ``MAX_ITER`` reset value, the largest impulse count and both cycle figures depend on it.
     - medium
     - *Floorplan and clocking* states the value built and the cell counts of both.
     - specification; sign-off ``design`` and ``bench`` on the built value
   * - L2
     - The outline was sized from the four-lane cell area, so two lanes would start well under 53%.
     - medium
     - The outline is derived again from the synthesis of the value built.
     - ``make checks`` (utilization)
   * - L3
     - At two lanes, an accumulate that takes two cycles is tempting once products come every second cycle, and the requirements fix one-cycle accumulates.
     - medium
     - Every accumulate stays a one-cycle path with no exception, and only the rate of its products changes.
     - constraints (no multicycle path); sign-off ``timing``
   * - L4
     - Software written for four lanes writes ``MAX_ITER`` = 3 and cannot tell why a symbol ran one iteration without ``early_stop``.
     - low
     - The register keeps 1 for a write of 2 or 3, so reading it back gives the limit. ``early_stop`` is never set at two lanes.
     - bench run ``config`` (write 3, read back)
   * - L5
     - Lines of the plan that still stated four lanes: the unit table, the pass cycle, the impulse count, the output unit's saturation check.
     - low
     - Worded for both values.
     - specification
   * - C1
     - The integration notes described the four-lane layout: south pins up to 254.652 um on a die 247.212 um wide, ``clk`` at the middle of the older die, west pins reaching the macro band, and a model comparison of e569eb4 where the README gave that of aacc468.
     - medium
     - ``make views`` writes the pin plan's summary, the models' comparison and the clock arrival as tables, the notes include them from ``doc/views``, and ``make check-views`` fails when a committed table differs from the one just built. Every other figure of the notes, the specification and the README was read against the run it names.
     - ``make check-views`` (``check-view-summary``) in ``make signoff``
   * - C2
     - The flow's settings gave FF as 0 C and TT as 25 C the wrong way round in a comment.
     - low
     - Corrected to the Liberty headers that sign-off loads (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C). The views' library headers already agreed.
     - the views' headers; the layout rebuilt from the corrected settings is the same DEF
   * - C3
     - The specification still planned 50,000 cells, while two lanes give 61,533 after synthesis and about 75,000 after routing.
     - low
     - The planned size is the measured one, with where the cells go by unit from the netlists, written by a committed script. The design is unchanged.
     - ``make check-cell-count`` and ``make check-cell-count-routed``
   * - C4
     - Each sign-off draw checks the deck on 85 of the die's 425 windows, and the overlap of the draws on the final layout was not counted.
     - medium
     - Further draws on the final layout, and a script that lists each draw's windows from the layouts it keeps and counts what all draws cover.
     - run record *DRC windows of the final layout*
   * - C5
     - The bench checked the latency only against its ceiling, so a sequencer that starts each pass one cycle late (13,882 cycles instead of 13,862) passed.
     - high
     - The interface gives the exact latency and symbol interval without backpressure, the specification derives them from the schedule, and the bench checks every symbol against them.
     - bench runs ``latency`` and ``workload`` at both lane counts; the ``pass_chain`` mutant is caught in the sign-off's ``--seed 4`` draw (testbench notes, *Mutant draws*)
   * - G1
     - Enables taken from phases of the schedule miss loads that the schedule itself contains: the final list written into A through the merge pipeline, the scatter's merge reads of A, the last steps' writes in the drain of each pass, the output unit's reads of B. With the merge pipeline closed outside the scatter, no impulse reaches A and every symbol with peaks goes out unchanged.
     - high
     - Each enable is the OR of the load strobes of the registers below it (``a_we_next``, ``read_pending``, the valids in flight), one gate for each buffer half and each macro. The specification gives each gate's enable and its measured open share.
     - ``make gating-check`` (no register differs from the transparent-gate build in eight runs); the testbench's twelve runs at both lane counts
   * - G2
     - Mutants that the testbench cannot see: an enable stuck at 1, and a new load condition removed again, which is release 1.0's behaviour.
     - high
     - None in the design. The testbench is that of release 1.0, so it cannot count a gate's open cycles. The specification says that these mutants survive, and the sign-off's mutant draw on the gated RTL is recorded against its limits.
     - sign-off ``mutants`` on the gated RTL (run record *Standard-cell power on the workload*)
   * - G3
     - The lockstep check compares the gated RTL only with itself, in the runs it simulates. A change from release 1.0, such as the fit's copy of its inputs loading one edge later, would pass it.
     - medium
     - The fit's copy loads on the edge of ``start`` while idle, the same edge on which release 1.0 last copied it. The testbench checks every output beat and the exact latency on all twelve runs. The ports of the gated RTL are compared with those of release 1.0 in every cycle.
     - the testbench's exact latency (13,862) and interval (13,841); ``make port-check``
   * - G4
     - Paths between a gated group and its ungated neighbours now have clock paths that part near the root, which costs derate on setup at SS and hold at FF, where release 1.0 had +32.7 ps and +9.4 ps.
     - medium
     - Timed with the gates placed, at every corner, before routing and in sign-off.
     - sign-off ``slack`` on the gated layout
   * - G5
     - The enable budget of 650 ps left out the setup uncertainty and the derate, and the reset term comes from the synchronizer that drives every flop of the domain.
     - low
     - The budget is restated at about 600 ps. The reset reaches each gate from the same logic reset net as the flops, and the gating checks time it.
     - sign-off ``slack`` (gating checks at SS and FF)
   * - G6
     - The estimated idle shares were off for several groups (the store's read data loads for the output unit and for the check in pass 10), and one gate for a whole buffer would open for both halves.
     - low
     - One gate a half and a macro. The table gives the open share measured on the workload instead of the estimate.
     - ``make power-by-unit`` (clock gate table)
   * - G7
     - A configuration copy loaded outside a group's window, or a done pulse that falls on the edge after the window closes, would be missed.
     - low
     - The locator copies its settings on ``start`` and the fit its inputs on ``start``, both inside their windows. The fit's window lasts through the edge on which ``done`` falls, and the locator's through ``done``.
     - ``make gating-check``; the testbench's ``config`` run
   * - P1
     - Through the Liberty views the reset line of the integration notes read -288.5 ps on ``hresetn`` at SS, where flat timing gives +577.0 ps. Synthesis builds each reset synchronizer's test bypass with a consensus term that the case analysis of ``test_mode`` leaves open, and the model writer took the path through it as the resets' setup arcs. With that cut, the models still counted the port gates' clock latency as slack.
     - medium
     - The function mode's constraints disable the bypass inputs on the reset nets. The clock files give the port gates' early arrival, and the notes' reset lines take it off their bound.
     - ``make column`` (reset bounds through the models within 10 ps of flat timing at SS and FF, seen to fail with the arrival set to 0); ``make check-views``; sign-off ``exceptions``
   * - P2
     - DRC had not seen the whole die: each draw checks 85 of the 425 windows, and 76 were never drawn on the release 1.0 layout.
     - medium
     - Seeded draws on the release 1.1 layout from the moment it was final, each window list kept and counted.
     - run record *DRC windows of the final layout*: 26 draws, no marker, 317 of 425 windows; 108 listed as left
   * - P3
     - Scan shift of the column was not timed.
     - low
     - ``make column`` times the shift mode flat at SS and FF, each copy with its own shift constraints, against the block alone.
     - ``make column`` (seen to fail with one copy's parasitics scaled)
   * - P4
     - The README's picture showed signal wires over everything, so the macro band, the channels, the port registers and the straps could not be told apart.
     - low
     - ``make floorplan-picture`` draws the SRAMs outlined and named, the cells shaded by unit, the port registers and the straps, without signal wires. The routed picture stays in ``runs/route.png``.
     - ``runs/floorplan.png``
   * - P5
     - The layout settings derived the outline from 61,362 cells as if that were the current synthesis.
     - low
     - The comment says that the outline was sized at the freeze from the synthesis of 8304808 and gives the gated synthesis at 53.2%.
     - the layout settings
   * - V1
     - An iteration that appends no impulse while ``early_stop`` is clear (peaks 0, 0, 0 or 4, 0, x). The writer's gate stays shut, the forward transform of new impulses still runs on an A that holds old data, the next update subtracts a false ``X_new`` and iteration 3 finds false peaks.
     - high
     - None in the design. An iteration without peaks goes straight to the final step and transforms no new impulses, an iteration with peaks keeps at least one, and A is cleared by its word flags before any write (*Iterations*, *Schedule*, *Memories*). ``early_stop`` is a status bit, not a setting. The derivative's section now says so and points there.
     - the testbench's ``corners_peaks``, ``corners_loop`` and ``backpressure`` runs at four lanes (symbols with peaks 0, with 4 and 0, and with 4, 1 and 0), every beat against the model
   * - V2
     - With the first strap at 2.582 um and VSS at even k, every channel holds one VDD and two VSS straps, so the VDD factor of 0.55, measured with two VDD straps a channel, no longer applies. The section gave three different drop figures and stated that the level met its share.
     - medium
     - The M9 straps are placed from the band's west edge at the full pitch, so each keeps its place and net among the macros: VSS from 7.352 um, VDD 4.77 um east of each, and a VDD strap at 2.582 um, half a pitch west of the first VSS strap. Every channel holds two VDD straps and one VSS strap as in ``inc``, and the west edge is 1.78 um from VDD. One drop estimate, 0.82% and 0.96%, labelled as such.
     - the grid stage's keep-out check on the inc4 layout; sign-off ``ir`` of inc4
   * - V3
     - The worst latency of 22,364 cycles appeared measured, and no test seemed to cover three iterations of four peaks with ``M = 256``, an empty-list symbol ahead of the longest one (22,343) or the longest early stop (13,850).
     - medium
     - 22,364 is measured. The ``latency`` case has three symbols of 4, 4 and 4 peaks with 256 observations, and the sign-off of b33df48 recorded the run (``bench_latency_cycles``). The section now marks every other figure of its schedule as measured or computed. The interval 22,343 and the latencies 21,928, 21,301 and 13,850 are computed.
     - the testbench's ``latency`` and ``workload`` runs at four lanes; a case with an empty-list symbol ahead of a 4, 4, 4 symbol, and with 4, 0 and 4, 4, 0 symbols of 256 observations, checked by the same runs, is yet to be written
   * - V4
     - The gate table gives only the functional enables, not the test enable of the three new gates over 1,085 flops, so scan shift might not clock them.
     - medium
     - None in the design. Every gate takes ``scan_en`` on its test enable (*Clock gating*, *Test*), and so do the three new ones in the RTL. The derivative's section now says so.
     - ``make checks`` scan shift of inc4
   * - V5
     - A core reset in ``APPEND_ADD`` closes the merge gate, so ``list_count`` and ``match`` would keep stale values until the next ``CONFIG``, or stay X in simulation, and the same for the update's pending entries and pointers.
     - medium
     - None in the design. No flop under the three gates has a reset, so no enable holds one (*Clock gating*). The state, the update's pointers and valids and the writer's mask and valid stay on ``clk`` with the logic reset. The list count is cleared in the configuration step that every symbol passes, with the merge gate open, and ``match`` and the update's entries are written before they are read. The derivative's section now lists these flops.
     - the testbench's ``core_reset`` run (a reset during a pass); a reset during an append and during an update at four lanes, each followed by a whole symbol, is yet to be added to that run
   * - V6
     - The control of ``early_stop`` is not documented: no enable bit, register, reset value or flag case. If a third iteration without peaks set it, the longest early stop would be 21,301 cycles, not 13,850.
     - medium
     - None in the design. The loop always stops on an iteration without peaks, and status bit 8 is set only when that happens before iteration ``MAX_ITER`` (*Iterations*, *Output and status*), so 4, 4, 0 with ``MAX_ITER`` 3 leaves it clear and 13,850 is the longest symbol that sets it. The derivative's section now points there.
     - the testbench's status checks in the ``config`` and ``corners_loop`` runs at four lanes (4, 1, 0 with the bit clear, 4, 0 with it set)
   * - V7
     - ``updating`` in the update gate's enable is not defined. Decoded from the iteration number it would break the section's own rule, and if ``read_data_valid`` were the general read strobe of B the gate would open in every transform cycle.
     - medium
     - The section defines every term. ``updating`` is the scatter's flop that takes the iteration test when the scatter starts, which is the pending queue's own load condition, and the section says that this is the only place where an enable sees the iteration number. ``read_data_valid`` answers the engine's read port of B, which takes no read during a pass and answers the sequencer only while the output unit does not own B.
     - ``make gating-check`` at four lanes, with ``corners_loop`` among its runs; the gates' open shares from sign-off ``power`` of inc4
   * - V8
     - Not stated: what ``MAX_ITER`` = 0 does, whether every symbol passes the step that clears the list, which parameter the generate blocks test, and how the 18-bit sums become a 16-bit sample in A.
     - low
     - ``MAX_ITER`` 0 passes the symbol through from the configuration step (*Output and status*, *Schedule*), and the merged sums are saturated once to 16 bits as the list is written (*Iterations*). The section now says that every symbol passes the configuration step, which clears the list count, and that the generate blocks test the build's ``MAX_ITERATIONS`` (3 at four lanes), not the register.
     - the testbench's ``corners_loop`` run (a ``MAX_ITER`` 0 symbol) and ``config`` run at four lanes; model test ``merged_positions``
   * - V9
     - The power range is no bound. The 42% saving came from one iteration every 13,841 cycles, while four lanes run three every 21,907, and the SRAMs' 67.7 mW cannot come from 4 and 2 mW alone (36 mW).
     - low
     - The section gives the power check's SRAM model, the limits' 36 mW plus the Liberty clock pin energy (30.3 mW), leakage (1.3 mW) and pin switching, and labels every SRAM share an estimate and b33df48's standard cells as computed. The range is called an estimate, since the transform engine's gates open about twice as often at four lanes and can take it above 19.5 mW.
     - sign-off ``power`` of inc4; ``make power-by-unit`` on the inc4 layout
   * - V10
     - "Every figure but the static drop meets the limits" had nothing behind it for clock insertion and skew, the SLVT share or the timing models, and b33df48 had no clock gates.
     - low
     - The section keeps the claim to the figures that the sign-off of b33df48 recorded and says that the clock tree, SLVT share, port registers and models were not measured on b33df48, nor the gated tree on any layout.
     - ``make checks`` and ``make check-views`` of inc4
   * - V11
     - Arithmetic. The core leaves 48.078 um beside the band, not 48.06, split as 24.03 and 24.048 um. The larger core adds 3,514.3 um2, not 3,515, and most of it is not under the buffers. No placement region is given for lanes 2 and 3, and ``inc`` started at 53.04%, not 53.1%.
     - low
     - The figures are corrected, with the added area split as 2,629.7 um2 in the logic band, 884.5 um2 beside the band and about 670 um2 of the band's gain under buffers A and B, and the section says that no placement region is set. 53.1% was right. It is the start of 236d5dd's 8,605.2 um2 (*Floorplan and clocking*), and 53.04% that of 8304808.
     - specification; ``make checks`` (utilization) of inc4
   * - V12
     - The die is not 1.5 times as wide as high (257.742 by 172.53 um is 1.494).
     - low
     - The ratio is that of the core (1.5002). The section says so and gives the die's 1.494, the same as that of ``inc``.
     - specification; sign-off goals (``die_area_um2``) of inc4
   * - V13
     - The table gave the worst interval of ``inc`` as the ``workload`` run measured it and that of ``inc4`` by the formula, so its two columns were not alike. The formula's terms were not defined in the section.
     - low
     - The table now gives the worst interval of both levels by the formula, 13,841 and 22,343 cycles behind a symbol with or without a list, and on its own row the intervals that the ``workload`` run measured, 13,841 and 21,907. The section names each term and cites *Latency and symbol interval* in the *Interface* document. No measured figure changed.
     - the testbench's ``workload`` run (every interval against the schedule); an interval after an empty list needs the case of V3
   * - V14
     - "A symbol that waits behind another has fewer than 252 observations" had no derivation, die and core coordinates were mixed, and the pin spacing was rounded (0.31 and 0.28 um) with no rule for the east pins.
     - low
     - The section states the rule of *Schedule* the right way round (a waiting symbol is delayed only when it has fewer than 252 observations, and then reaches its first pass no later than one of 256) and marks that argument as computed. Every position names its frame. The west pins' nominal spacing is 82.37 / 266 = 0.3097 um before each takes the nearest free track of its layer, and each east pin takes the offset and layer of its west pin.
     - ``make check-views`` of inc4 (pin summary); a ``workload`` case at four lanes with a short symbol behind another is yet to be written
   * - DD1
     - The wrapper ``inc4`` puts ``u_inc`` in front of every inner name, so the macro band's instances, the crossing bounds of the function mode's constraints, the sign-off tables and the synchronizer and picture scripts would match nothing, and the floorplan would stop on a missing SRAM.
     - high
     - Each level's settings file (``flow/levels/inc.tcl``, ``flow/levels/inc4.tcl``) gives the core's instance path, empty for ``inc``. The layout scripts, the constraints (each mode's SDC list starts with the level's file), the cell, power and picture scripts take it from there, and the shared sign-off tables stand in ``signoff/core.toml`` under ``${core}``. ``make check-levels`` fails when a configuration disagrees with its level's file.
     - ``inc4``'s flow through placement with the constraint check, the floorplan check and sign-off's ``--early`` run (run record *The four-lane level inc4*; CI steps ``ci-levels``, ``ci-inc4-flow``, ``ci-inc4-early``); ``inc``'s ``make layout`` rebuilt with the same routed DEF (md5 ``4e52a664``)
   * - DD2
     - In the 255.582 um core the band stands 5.292 um further east, and M9 straps at the fixed offset of ``inc`` would cross the east pin keep-outs of the four R180 macros by 0.038 to 0.050 um, which stops the grid stage.
     - high
     - The straps keep the layers and the pitch of ``inc`` and are laid from the band's west edge, which the grid stage reads from the placed macros. Where that puts the first strap more than half a pitch into the core, a strap of the other net is laid half a pitch west of it. The nearest strap stands 0.472 um from a keep-out in both levels.
     - the grid stage's keep-out check on both levels; sign-off ``grid`` and ``ir`` of ``inc4``; the strap list of ``inc4``'s pin plan (``make views LEVEL=inc4``)
   * - DD3
     - With the whole 2% of static drop for each macro, the four-lane layout of b33df48 (1.77%) would leave the top 0.23%.
     - medium
     - Each macro's share is 1.2% in both limits files, and the top keeps 0.8%. The integration notes give the split for both levels.
     - sign-off ``ir`` of both levels against the new limits: ``inc`` 0.89% and 1.01% on the release 1.1 layout (``runs/signoff-inc-1.2-limits.txt``), and on the layouts of e63a73a ``inc`` 0.83% and 1.04% and ``inc4`` 0.53% and 1.00% in their whole sign-off (``runs/signoff-inc.txt``, ``runs/signoff-inc4.txt``)
   * - DD4
     - A gate enabled by iteration number would leave iteration 1's new impulses out of buffer A and never write the list of a symbol that stops after one iteration. The gating and port checks ran at two lanes, where this logic is not built.
     - medium
     - The three gates of the four-lane build open on their registers' load strobes (*Gates of the four-lane build*). Both checks run at four lanes too, against release 1.0's RTL at the same lane count, on all twelve bench runs, which include early stops after the first and the second iteration.
     - ``make gating-check LANES=4`` (671 registers, 12 runs, none differs) and ``make port-check LANES=4`` (28 ports, none differs), both in CI with their negative runs; a copy with the writer's gate opened from iteration 2 on is found at cycle 5,310 (gating notes)
   * - DD5
     - The die area goal of 44,469 um2 comes from the four-lane synthesis before the clock gates, not from ``inc4``'s own.
     - low
     - The limits' comment names its source, and the specification derives the outline from that synthesis and gives the gated synthesis's start, 53.2%, as for ``inc``.
     - *Derivative inc4*, *Outline*; ``make check-cell-count LEVEL=inc4``; sign-off goals of ``inc4``
   * - Q1
     - The routed ``inc`` holds 9,089 hold buffers, 12% of its cells, with no record of which endpoints need them or why.
     - medium
     - ``make hold-buffers`` times the routed netlist and a copy with every hold buffer bypassed at SS, TT and FF in both modes. On ``inc`` 7,113 of them sit on scan inputs, most where a chain passes between two gate groups. ``inc4`` stitches each clock net's flops together and sizes the SRAM clock buffers at FF, which took its hold buffers from 9,904 to 3,241. ``inc``'s layout is unchanged.
     - run records *Hold buffers of release 1.1* and *The four-lane level inc4* (*Hold buffers*)
   * - Q2
     - The specification planned the SRAM clock pins about 25 ps ahead of their channel flops, while the release 1.1 layout gave 18.3 ps at SS and 14.8 ps at FF.
     - medium
     - For ``inc`` the specification restates the lead from the routed figures against the channel flops, 24.6, 21.1 and 19.3 ps at SS, TT and FF on the release 1.1 layout and 24.9, 18.4 and 14.9 ps on the layout of e63a73a; the 18.3 and 14.8 ps were against the mean of all registers. ``inc4`` sizes the SRAM clock buffers for 25 ps at FF, where the SRAMs' hold is checked.
     - ``make hold-buffers`` (lead table); ``make checks LEVEL=inc4`` (clock tree); sign-off ``slack`` of both levels (SRAM input hold)
   * - Q3
     - The integration notes gave the top 1.11% and 0.99%, the remainder of a 2% that the block could take whole.
     - medium
     - Both levels' notes state the split (each macro 1.2%, the top 0.8%) with each macro's measured drop, and ``inc``'s whole sign-off was run again against the new limits.
     - ``runs/signoff-inc-1.2-limits.txt`` (SIGNOFF PASS); integration notes, *Supplies* and *inc4*
   * - Q4
     - ``make gating-check`` covered eight of the twelve runs and ``make port-check`` the two-lane build only.
     - medium
     - Both checks take the bench runs of the design file, all twelve, at both lane counts.
     - ``make gating-check``, ``make port-check`` and their ``LANES=4`` runs, in CI (gating notes)
