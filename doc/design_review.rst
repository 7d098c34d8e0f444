Gafftopsail-SRA design review
=============================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, each
working concrete cases through it. A second reading of the plan against the requirements added the rows
SR-1 to SR-5. Each row gives the failing case, its severity, the fix that the plan or the specification now
carries (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by
their plusargs (``test=NAME``).

.. table:: Findings

   ===== ======================================================= ======== ============================================== =====================================
   id    failing case                                            severity fix                                            covered by
   ===== ======================================================= ======== ============================================== =====================================
   DR-1  The reference window is empty at depth 0. Filling it    serious  The header is read while beat 0 is offered,    ``test=workload`` and
         takes 16 reads after the header, which costs 16 to 18            and the window is primed during the previous   ``test=offsets`` (new offset every
         cycles of stall or of turnaround.                                strip's turnaround. A late header stalls beat  strip), ``test=late`` (late header)
                                                                          0 for the rest of the priming.
   DR-2  Row addresses wrap in the 8-bit macro address, so       serious  Reference and tap rows are clamped to 0 to     ``test=offsets`` (offsets -128, 0,
         depths near 255 score against the top of the strip              255 in RTL and model. Every offset from -128   127, taps past rows 0 and 255)
         and depth 0 needs row -1.                                        to 127 is accepted.
   DR-3  Under backpressure the next strip's field commits while serious  The field commits into a pending field that    ``test=stalls``
         the resampler still works on the previous strip.                 the resampler loads when it starts a strip.
                                                                          Live beat 511 waits until the previous strip
                                                                          has left ``m_psum``.
   DR-4  A two-entry skid buffer behind two registered stall     serious  Output buffer deeper than the stall latency by ``test=stalls`` (random gaps and
         stages loses a beat, and a late partial sum is added             one beat, stall raised from its fill level,    single-cycle drops, beat counts)
         before it arrives.                                               partial sums buffered ahead of the lanes.
   DR-5  The first output row needs four reads of one macro,     serious  The SRAM stage is budgeted at 6 cycles, for a  ``FIGURE turnaround_cycles`` against
         so the SRAM stage takes 6 cycles, not 3.                         chain of 35 of the allowed 37.                 the limit of 37 on every strip
   DR-6  A flat window (a blink) returns an end lag, both        serious  Ties go to the lag nearest 0. Fraction 0 at an ``test=flat`` (constant strip,
         divides see 0/0 and the quality comes out at its                 end lag or zero curvature. Quality 0 when its  motion past +8 and -8, equal peaks)
         highest.                                                         divisor is 0 or at an end lag.
   DR-7  Registers behind a clock gate miss their synchronous    serious  ``sra_clkgate`` ORs the reset into the enable, ``test=resets``; four-state reset
         reset, because the gate's enable resets to 0 first.              and the minimum reset length counts the        simulation (not yet run)
                                                                          latch's cycle.
   DR-8  A registered ready accepts a beat in the first cycle    serious  Every ready and valid output is its register   ``test=resets`` (each reset alone in
         of an asynchronous reset.                                        ANDed with the synchronized reset.             mid-traffic, both, first access)
   DR-9  Regions are denser than the outline: the west leg holds serious  Peak estimator in the west leg's north-east,   Floorplan report of density per
         67 to 75% and the north-west corner 76%.                         field fit above the live row, correlator group region, held by the layout check
                                                                          1 in the north band, every region at most 60%.
   DR-10 63% at the synthesized area routes at 66 to 71%         serious  None to the 63%, which is counted at the       Run table, utilization per stage
         once repair, the tree and hold buffers are added.                floorplan on the placed netlist. The floorplan
                                                                          is planned to route at up to 72%.
   DR-11 IR drop has no margin with one feed point per bump.     minor    Each rail is fed at points on the M9 straps    Sign-off ``ir`` check (not yet run)
                                                                          under each bump pad.
   DR-12 Leaving test mode runs on from the last scan pattern.   minor    The synchronizers are held in reset while      Scan shift simulation with a leave-
                                                                          ``test_mode`` is 1.                            test-mode step (not yet written)
   DR-13 One-cycle events across the 2:1 clocks are lost or      minor    Values cross as held levels, and commands as   ``test=gains`` (table writes and
         doubled.                                                         toggles.                                       RESTART while strips flow)
   SR-1  After a pause in the partial sums, the last two beats   serious  The lanes stall only while fewer beats are     ``test=late`` (pause after partial
         of a strip wait for a third that never comes.                    buffered than the smaller of four and the      sum 509 of the last strip)
                                                                          beats left in the strip.
   SR-2  A late reference strip is read while it is still being  serious  Live beat 0 and the priming wait until the     ``test=late`` (reference paused
         written, and an older strip is scored silently.                  reference strip is complete in its bank.       mid-strip)
   SR-3  The recursion has no defined meaning across a frame     serious  Shifts are held relative to the coarse         ``test=workload`` (two frames),
         change, and an absolute shift can move faster than the           offset, stay within 8 samples of it, and are   ``test=offsets``
         sliding window.                                                  cleared at a start of frame, where the
                                                                          previous field is the new one.
   SR-4  Quality weights are not held with their strip, so       serious  The four qualities are committed with the      ``test=stalls`` (60-cycle gaps of
         backpressure applies the next strip's weight.                    field, and each row uses its own window's.     ``m_psum_tready``)
   SR-5  A reset of one domain alone makes a toggle crossing     minor    Each synchronized reset goes to the other      ``test=resets`` (odd command count,
         see a false command.                                             domain. The receiver's copy follows the        then each reset alone)
                                                                          toggle without an event during either reset
                                                                          and for one cycle after.
   ===== ======================================================= ======== ============================================== =====================================
