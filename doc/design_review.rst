Gafftopsail-SRA design review
=============================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, each
working concrete cases through it. A second reading of the plan against the requirements added the rows
SR-1 to SR-5. The power recovery of release 1.1 was reviewed in the same way before its RTL changed, which
added the rows PR-1 to PR-5, the quality floor ECO of release 1.2 added the rows QF-1 to QF-3, the spare cells of release 1.3 the rows SP-1 and SP-2, the lost-strip flag of release 1.4 the row LO-1, and the all-layer respin of release 2.0 the rows RS-1 to RS-5. Each row gives the failing case, its severity, the fix that the plan or the specification now
carries (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by
their plusargs (``test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The reference window is empty at depth 0. Filling it takes 16 reads after the header, which costs 16 to 18 cycles of stall or of turnaround.
     - serious
     - The header is read while beat 0 is offered, and the window is primed during the previous strip's turnaround. A late header stalls beat 0 for the rest of the priming.
     - ``test=workload`` and ``test=offsets`` (new offset every strip), ``test=late`` (late header)
   * - DR-2
     - Row addresses wrap in the 8-bit macro address, so depths near 255 score against the top of the strip and depth 0 needs row -1.
     - serious
     - Reference and tap rows are clamped to 0 to 255 in RTL and model. Every offset from -128 to 127 is accepted.
     - ``test=offsets`` (offsets -128, 0, 127, taps past rows 0 and 255)
   * - DR-3
     - Under backpressure the next strip's field commits while the resampler still works on the previous strip.
     - serious
     - Each strip has its own field in the resampler: windows 0 to 2 are loaded when it starts the strip and window 3 is written when its fit ends. Live beat 511 waits until the previous strip has left ``m_psum``, so the resampler is idle when a strip starts.
     - ``test=stalls``
   * - DR-4
     - A two-entry skid buffer behind two registered stall stages loses a beat, and a late partial sum is added before it arrives.
     - serious
     - Output buffer deeper than the stall latency by one beat, stall raised from its fill level, partial sums buffered ahead of the lanes.
     - ``test=stalls`` (random gaps and single-cycle drops, beat counts)
   * - DR-5
     - The first output row needs four reads of one macro, so the SRAM stage takes 6 cycles, not 3.
     - serious
     - The SRAM stage is budgeted at 7 cycles. The back end starts at the last live beat, so the chain is 23 of the allowed 37.
     - ``FIGURE turnaround_cycles`` against the limit of 37 on every strip
   * - DR-6
     - A flat window (a blink) returns an end lag, both divides see 0/0 and the quality comes out at its highest.
     - serious
     - Ties go to the lag nearest 0. Fraction 0 at an end lag or zero curvature. Quality 0 when its divisor is 0 or at an end lag.
     - ``test=flat`` (constant strip, motion past +8 and -8, equal peaks)
   * - DR-7
     - Registers behind a clock gate miss their synchronous reset, because the gate's enable resets to 0 first.
     - serious
     - ``sra_clkgate`` ORs the reset into the enable, and the minimum reset length counts the latch's cycle.
     - ``test=resets``; four-state reset simulation (``make xsim``)
   * - DR-8
     - A registered ready accepts a beat in the first cycle of an asynchronous reset.
     - serious
     - Every ready and valid output is its register ANDed with the synchronized reset.
     - ``test=resets`` (each reset alone in mid-traffic, both, first access)
   * - DR-9
     - Regions are denser than the outline: the west leg holds 67 to 75% and the north-west corner 76%.
     - serious
     - Peak estimator in the west leg's north-east, field fit above the live row, correlator group 1 in the north band, every region at most 60%.
     - Floorplan report of density per region, held by the layout check
   * - DR-10
     - 63% at the synthesized area routes at 66 to 71% once repair, the tree and hold buffers are added.
     - serious
     - None to the 63%, which is counted at the floorplan on the placed netlist. The floorplan is planned to route at up to 72%.
     - Run table, utilization per stage
   * - DR-11
     - IR drop has no margin with one feed point per bump.
     - minor
     - Each rail is fed at points on the M9 straps under each bump pad.
     - Sign-off ``ir`` check, passed in runs R8 and R9 (static drop 1.81% on VDD and 2.26% on VSS)
   * - DR-12
     - Leaving test mode runs on from the last scan pattern.
     - minor
     - The synchronizers are held in reset while ``test_mode`` is 1.
     - Scan shift simulation with a leave-test-mode step (``make scan-sim``)
   * - DR-13
     - One-cycle events across the 2:1 clocks are lost or doubled.
     - minor
     - Values cross as held levels, and commands as toggles.
     - ``test=gains`` (table writes and RESTART while strips flow)
   * - SR-1
     - After a pause in the partial sums, the last two beats of a strip wait for a third that never comes.
     - serious
     - The lanes stall only while fewer beats are buffered than the smaller of four and the beats left in the strip.
     - ``test=late`` (pause after partial sum 509 of the last strip)
   * - SR-2
     - A late reference strip is read while it is still being written, and an older strip is scored silently.
     - serious
     - Live beat 0 and the priming wait until the reference strip is complete in its bank.
     - ``test=late`` (reference paused mid-strip)
   * - SR-3
     - The recursion has no defined meaning across a frame change, and an absolute shift can move faster than the sliding window.
     - serious
     - Shifts are held relative to the coarse offset, stay within 8 samples of it, and are cleared at a start of frame, where the previous field is the new one.
     - ``test=workload`` (two frames), ``test=offsets``
   * - SR-4
     - Quality weights are not held with their strip, so backpressure applies the next strip's weight.
     - serious
     - The four qualities are committed with the field, and each row uses its own window's.
     - ``test=stalls`` (60-cycle gaps of ``m_psum_tready``)
   * - SR-5
     - A reset of one domain alone makes a toggle crossing see a false command.
     - minor
     - Each synchronized reset goes to the other domain. The receiver's copy follows the toggle without an event during either reset and for one cycle after.
     - ``test=resets`` (odd command count, then each reset alone)
   * - PR-1
     - The clock tree stage takes every macro clock pin off its net and hangs it through a new buffer on an ungated tree net, following buffers and inverters alone. With a gate in ``sra_sram`` the macro lands on the ungated net, the gate drives nothing and the macros keep their 64.7 mW. Leaving the gated macros to the tree builder instead balances them with the registers, the late macro clock that cost 7,731 hold buffers before.
     - serious
     - The tree stage takes each macro gate's clock pin off the tree, hangs the gate at the tap whose arrival with the gate, wire and buffer delays gives the 60 ps offset, and keeps the gate and its buffer as placed.
     - The final check ``macros clocked through their own gates`` (0 of 16 on release 1.0's layout, 16 of 16 on R21), the macro clock arrivals at SS and FF in the record of R14 to R22, and the power report's macro clock power.
   * - PR-2
     - An ``ICGx1`` cannot drive the macro's 25 fF clock pin over the tap wire (about 200 ps of slew at TT).
     - serious
     - The plan's fix, gate and buffer both at the tap, left up to 91 ps of slew at the pin at SS (76 ps at TT) in R15, because the taps early enough for the offset lie up to 80 um from the macro. The gate is sized to ``ICGx4`` at the tap and drives the wire to one buffer at the pin.
     - Sign-off clocks and electrical checks, and the macro clock pin slews at each corner in the final checks (R21: see the record).
   * - PR-3
     - Gates inferred in synthesis have no test enable, so a group behind one stops shifting when its functional enable is 0, and they fall outside the clock gate wrapper that the register pairing follows.
     - serious
     - Every register gate is an ``sra_clkgate`` in the RTL with ``test_mode`` on its test enable. Synthesis infers none.
     - The scan shift simulation through every chain of the final netlist, the sign-off's rtl and equiv checks, and the groups by enable in the record of R14 to R22.
   * - PR-4
     - The macro gates alone would take the block past release 1.0's 85,605 cells (16 gates and 16 OR terms), and new gates may add shift hold buffers between gated leaves.
     - minor
     - The macro gate's reset input is tied off, so no OR remains. The bound is 86,000 cells and 66.5% of the L after routing.
     - ``make cell-classes`` before and after, with the hold buffers by class (record of R14 to R22).
   * - PR-5
     - A gate on a port's beat registers takes the handshake, whose ready is gated by the asynchronously falling synchronized reset, so the raw reset reaches the gate's enable and the crossing check fails on it.
     - minor
     - Each such gate joins the reset crossing entry with its reason. The gates of the live stream and the output buffer later moved to registered enables for setup (R19), so their registers join the entry in their place.
     - ``signoff run --only crossings`` on the final layout, and the bench's reset runs in mid-traffic (``test=resets``).
   * - QF-1
     - The ECO and its frozen table start from the final database, in which fill occupies every free site. The 32 ``REJECTS`` flops and their adder beside ``u_csr`` then find no site, and removing fill makes each filler a removed start cell, which the frozen check's ``placement`` item fails.
     - serious
     - The ECO starts from the routed repair's database before fill (``5_eco.odb``), and so does the frozen table. Fill, GDS, extraction, the final checks and the views are made again from the ECO's database.
     - The sign-off's frozen check with ``placement`` kept on the ECO configuration, and its placement check. R29: frozen 6 of 6 items with ``placement`` kept, 221 removed cells listed, 0 moved; placement 4 of 4.
   * - QF-2
     - The clk skew keeps 1.9 ps to its 33.3 ps limit. New sinks hung on the nearest leaf driver delay every sink of that leaf, and a late leaf then breaks the limit, while a repair that may only touch new cells cannot pull it back.
     - serious
     - Each new flop or gate is hung on the tree net that brings its registers nearest the register median at SS, timed at the registers with the gate and its wires. New gates with more than eight registers drive them through clock buffers. The routed branch trim runs again on the base tree, resizing buffers and gates only where they fit in place.
     - The final checks' skew at SS, FF and TT and the sign-off's clocks check on the ECO's layout. R28: clk 30.2, 24.2 and 26.1 ps at SS, FF and TT (31.4 ps at SS before the ECO), ``lite_clk`` 5.8, 8.2 and 5.2 ps; R29: clocks 16 of 16.
   * - QF-3
     - Routing only new and changed nets leaves the router stopping on untouched nets with a pin without an access point (DRT-1231), more likely here with new cells beside existing wires.
     - minor
     - The ECO's route removes the wires of any untouched net that the router names so and routes it again, up to three rounds, and counts it in ``nets_rerouted``.
     - Router DRC 0 and the sign-off's routing check on the ECO's layout, with ``nets_rerouted`` in the record. R28: router DRC 0, no untouched net named by the router; R29: routing 6 of 6, ``nets_rerouted`` 2,095.
   * - SP-1
     - The worst register clock slew is 59.8 ps at SS against the design's own 60 ps. A spare flop adds its clock pin and a wire to a leaf, about a sixth more load on a small leaf, so that leaf's slew rises by several picoseconds, worst at the spare's own pin. Choosing leaves by arrival and setup slack alone can break the limit.
     - serious
     - A leaf takes a spare flop only where every clock pin on it, the spare's included, stays at or under 57 ps of slew at SS with the added load: before routing with the timer's estimate of the pin and wire taken 1.5 times, after routing on the extracted wires, where a leaf that misses gives its spares to another.
     - The stage's check of every taken leaf on the extracted wires, the final layout's spare check (every taken leaf and every register and macro clock pin in every scene), the final checks and the sign-off's clocks check. R32: 58 leaves taken, 0 missing on the extracted wires, worst slew on a taken leaf 52.3 ps at SS; the worst register clock pin 59.9 ps at SS on a leaf without spares; clocks 16 of 16 (TT slew 38.3 ps at the worst of 19,752 pins); spare check 0 misses.
   * - SP-2
     - The setup rule protected the wrong paths. A later leaf loses setup on the paths that it launches and hold on the paths that it captures. A register with 25 ps at its own input can launch the block's worst path, and hold keeps 7.6 ps. The ``lite_clk`` spares at ``u_csr`` move the capture of the core to ``lite_clk`` reads in the same way, and the hold buffers that this forces were not in the cell bound.
     - serious
     - A leaf takes a spare flop only where the paths launched from its registers keep 20 ps of setup and the paths captured at them 5 ps of hold in both modes at every corner, for both clocks, checked before routing with the load and again on the extracted wires. A spare is stitched only behind a flop whose launched paths keep 22 ps, because its scan input loads that flop's output. Hold on the new scan links is repaired with buffers on those links alone, counted in ``cells_added``.
     - The stage's and the final layout's checks of every taken leaf, the sign-off's slack check in both modes at SS, FF and TT, and the worst paths launched and captured at the taken leaves before and after in the run record. R32: 0 of 58 leaves missing; worst launched setup on a taken leaf 22.4 ps, worst captured hold 8.5 ps; 155 hold buffers on new scan links in ``cells_added`` (1,054); slack 39 of 39 (setup +2.3 ps, hold +6.7 ps).
   * - LO-1
     - A sticky ``LOST`` flag that CLEAR resets cannot name the strip. Strips n and n+1 are both blinks, 698 ns apart. Software reads ``LOST`` after strip n, and strip n+1 ends between that read and the CLEAR that follows it, which erases strip n+1's setting. CLEAR also zeroes ``REJECTS``, which software reads today.
     - moderate
     - ``LOST`` describes the last strip counted in ``STRIPS``: it is loaded at each count with that strip's all-left-out bit, so a read in each strip period names the strip without a CLEAR. CLEAR still zeroes it, and a count in the CLEAR's cycle is counted after it (Interface, Lost strip).
     - Bench run ``test=tlast`` against the model's rule: strips that leave out 4, 3, 4 and 4 windows read ``LOST`` 1, 0, 1, 1 after each count; CLEAR swept around the counts of eight lost strips, one trial in the count's own cycle, which reads ``LOST`` 1 with ``STRIPS`` 1 and ``REJECTS`` 4; STATUS reads swept around setting and clearing counts. ``make lost-bench-test`` (``make wrong-designs`` from release 2.0): the run fails on each of ten wrong designs, among them a sticky ``LOST``, a CLEAR that wins over the count and a CLEAR that keeps ``LOST`` (10 of 10 caught). R37: bench 16 of 16.
   * - RS-1
     - The lock holds release 1.4's bench, so every landing before the fold fails the lock check. The fold changes ``rtl/``, but the 1.x chain's first step applies release 1.2's patch to a copy of ``rtl/``, which ``patch`` then rejects, and the chain's frozen goals no longer describe release 1.1's database.
     - serious
     - The fold and the removal of the chain from make and CI land together; the change in ``tools/`` stands in a commit of its own within that landing.
     - ``.ci/run`` on a clean clone of b3ded2c: 19 of 19 steps in 15 minutes, among them the bench with mutants and coverage on the folded RTL and the flow through detailed routing to GDS. Run R40: lock 3 of 3 against the locked files, design and bench pass.
   * - RS-2
     - Keeping the metal-change steps with a CI test on release 2.0's final database tests build scripts, and that database exists only after fill, outside CI's flow.
     - moderate
     - The metal-change steps leave make and CI with the rest of the 1.x ``eco/`` scripts, which stay in the tree and run at df17858 (release 1.4); a later metal fix writes its own on the signed-off database.
     - README and release notes give the commit and run from which each release is built, and the commit at which the chain's scripts run.
   * - RS-3
     - Tying every spare input low ties a spare flop's clock, scan enable and scan input too. The flop is then no clock sink, and with its scan enable at 0 it loads 0 on every shift cycle, so the scan shift simulation reads zeros behind it.
     - moderate
     - Every input of a spare logic cell and the data input of every spare flop are tied; the clock goes to the ungated tree, the scan enable to ``scan_en``, the scan input to the chain order. Only the clock tree stage and scan stitching connect spare cells.
     - Run R40: scan shift simulation 16 of 16 chains with the 108 spare flops in them; ``make spares-check`` 903 spare cells, 0 misses; ``make spares-check-test`` names all four faults it is given.
   * - RS-4
     - The clock-path slew limit covers the 16 macro clock pins (25 fF) behind their gate and tap buffer, which the tree stage keeps as placed. An ``ICGx1`` alone gives about 200 ps there, so an undersized tap fails ``make signoff`` at every macro.
     - moderate
     - The gates and tap buffers are sized with the wire to the macro pin counted, and the tree stage reports the slew at each macro pin.
     - ``make clock-slew`` in run R40: every pin of both trees at SS, FF and TT in func and shift, worst 51.5 ps at SS (limit 60 ps); the 16 macro pins 30.0 to 37.3 ps at SS. On release 1.4's layout the same check fails with 36 pins over, worst 82.0 ps.
   * - RS-5
     - Moving the lock to release 1.4's bench makes the lock check at every 1.x commit fail on ``tb/``, and a survivor of the new mutant draw cannot get a better bench test while ``tb/`` must equal the lock.
     - moderate
     - The release notes say which bench each release was locked to, and the 1.x sign-offs stand as recorded. A survivor gets a proof, or the bench change that it needs is named as open.
     - Mutant draw of run R40 on release 2.0's RTL: 29 of 30 caught in the all draw and 17 of 20 in the control draw (bars 85% and 70%), the same four survivors as release 1.1. Survivor 1 is proved equal by ``make mutant-proof``, survivor 104 under the block's order of windows and strip start; survivors 96 and 108 stay argued, with no functional stimulus known that kills them (release notes, open items).
