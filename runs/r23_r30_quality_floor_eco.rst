Quality floor ECO of release 1.2 (R23 to R30)
=============================================

Release 1.2 adds ``QFLOOR`` and ``REJECTS`` to release 1.1 as a functional ECO on release 1.1's routed
database before fill (``build/flow/5_eco.odb``, the layout of R21 and R22). ``eco/qfloor.patch`` changes the
RTL, the formal scripts, the model and the bench of a copy of the project, whose synthesis gives 67,041
cells. The ECO stage (``make qfloor``) patches the database from that netlist in two passes, and the copy's
own make then fills, streams, extracts and checks it. Every run below starts from the same database.

.. table:: ECO trials, extracted setup at SS in the func mode after the stage, skew as the final checks
   measure it at SS

   === ============================================================= ======= ========= ====== ========
   run change                                                        added   setup ps  clk ps lite ps
   === ============================================================= ======= ========= ====== ========
   R23 whole cones copied, gates hung on the leaf nearest the median  1,805   -280.9    99.4   89.3
   R24 new gates' registers behind clock buffers, each hookup timed   917     -51.2     30.3   48.9
   R25 reuse of database nets, clock wires estimated on M5            647     -115.6    30.1   6.3
   R26 REJECTS count registered a cycle ahead, second pass            793     -39.9     29.8   5.8
   R27 REJECTS added by carry select                                  683     -230.6    30.2   5.8
   R28 second pass on extracted wires with a 2 ps target              1,055   +2.3      30.2   5.8
   === ============================================================= ======= ========= ====== ========

R23 hung each new gate on a leaf net of its clock chosen by arrival, but the candidates included nets below
other gates, and the two gates of 32 and 8 registers reached them 100 ps late. Hold repair then added 744
buffers. From R24 on, a new gate may take only nets of its clock's tree that no gate is above, each hookup is
timed at the registers that it clocks, and a gate with more than eight registers drives them through one
``BUFx6f`` for each group of eight. R24's ``lite_clk`` skew came from estimating the new clock wires with the
platform's clock resistance, 2.5 times that of M5; from R25 on the stage estimates them on M5, as the tree
builder does.

The whole cones of R23 and R24 rebuilt logic that the database had, such as the item counter's decode
before the lane quality registers. From R25 on, the patch stops at any database net whose function equals
that of the new netlist's net, found by simulation and confirmed exhaustively over both cones: 399 logic
cells instead of 656, and 225 removed instead of 310.

The ``REJECTS`` adder then set the pace. In R25 the keep bits crossed from the fit to ``u_csr`` and through
the count and a 32-bit add in one cycle (-115.6 ps). The patch now registers the strip's count a cycle
ahead (R26, -39.9 ps, an add of 17 levels), and adds it as a 3-bit sum whose carry selects the incremented
upper bits (R27). In R27 the first pass's repair, on estimated wires, set the 32 lane quality ends apart
300 ps behind the rest and left them. The second pass, on the first pass's extracted wires, closes them
(R28). A trial of that pass on R27's routed layout with the first pass's 10 ps target also buffered 894 base
nets whose slack the clock trim had moved a few picoseconds, so the second pass aims at 2 ps and repairs
hold only where it misses. All 38 ends that it repaired belong to new or changed registers.

What the change did
-------------------

.. table:: Frozen check of run R29 on R28's layout, against the routed database of R21

   ============== ====== ==============================================================================
   figure         value  cause
   ============== ====== ==============================================================================
   cells_added    1,055  58 flops, 2 clock gates, 452 logic cells, 543 buffers (clock, setup and hold)
   cells_removed  221    the cones of the read data and lane quality registers that the patch replaced
   cells_resized  28     clock buffers and gates of the branch trim, each where it fits in place
   cells_moved    0      every base cell was locked
   nets_rerouted  2,095  nets whose wires changed: new and changed nets and neighbours that the router
                         moved; no untouched net stopped the router (DRT-1231)
   ============== ====== ==============================================================================

The added cells gather at ``u_csr``, on the west edge of the notch, with the keep bits in ``u_fit`` and the
repair buffers along the lane quality paths:

.. image:: img/r28_qfloor_region.png
   :width: 420
   :alt: Added cells in red around u_csr at the notch edge

.. image:: img/r28_qfloor_block.png
   :width: 600
   :alt: The block after the ECO, added cells in red, macros in blue

Paths through the new logic (``reports/qfloor_paths.rpt`` of the ECO's flow folder), setup at SS:

.. table:: Worst setup path through new cells, ps

   ==================================== ============================================= ========
   point                                endpoint                                      slack
   ==================================== ============================================= ========
   after the patch, before repair       ``u_acc.lane_quality[0][3][6]``                 -328.5
   after the first pass, extracted      ``u_acc.lane_quality[0][3][7]``                 -230.6
   after the second pass, extracted     ``u_psum_io.out_data[2][116]``, through a new     +2.3
                                        repair buffer
   ==================================== ============================================= ========

The first pass of R28 ends with the lane quality paths as they were placed, the slowest through an
``OA332x1`` and an ``INVx1`` that drive all four lane copies of a bit (13.7 fF, 198 ps of slew). The clk skew
was 31.4 ps at SS before the ECO, 29.9 ps after the trim on estimated wires and 30.2 ps extracted.

Against release 1.1
-------------------

.. table:: R22 (release 1.1) and R29 (the ECO's layout of R28), sign-off figures unless marked

   ======================================= ============ ============
   figure                                  R22          R29
   ======================================= ============ ============
   cells after routing                     79,437       80,271
   registers, clock gates                  19,261, 174  19,319, 176
   logic, setup repair buffers             47,195, 3,748 47,435, 4,091
   hold buffers (scan links)               5,376 (1,349) 5,565 (1,450)
   utilization of the L (final checks)     64.77%       65.00%
   SLVT share (final checks)               8.51%        8.74%
   setup func SS, FF (ps)                  +11.3, +133.6 +3.7, +134.2
   hold func SS, FF (ps)                   +27.3, +14.7 +27.9, +15.0
   setup shift SS, FF (ps)                 +2,593, +2,781 +2,594, +2,781
   hold shift SS, FF (ps)                  +26.6, +9.9  +22.6, +7.6
   clk skew SS, FF, TT (final checks, ps)  31.4, 24.1, 25.8 30.2, 24.2, 26.1
   lite_clk skew SS (final checks, ps)     7.3          5.8
   power at TT on the workload (mW)        86.46        86.48
   static drop VDD, VSS                    1.81%, 1.31% 1.78%, 1.31%
   ======================================= ============ ============

Setup lost 7.6 ps. The worst paths are base paths of ``u_psum_io`` whose capture clock moved with the clock
trim, at +2.3 ps in the flow and +3.7 ps in the sign-off.

Sign-off
--------

R29 ran ``signoff run signoff/sra_qfloor.toml --record`` from the root of the patched copy on R28's layout::

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS sra-qfloor: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The mutants check caught 29 of 30 and 17 of 20, with the survivors of release 1.1 (the ``s3_carry`` reset
bit, proved by ``make mutant-proof``, and 96, 104 and 108, argued); none of the draw fell in the new logic.
Coverage is 99.84% of lines and 99.75% of branches. The design's own checks on R28's layout: final checks
22 rows, 0 failed; scan shift through 16 chains with the 58 new flops, 0 failures; equivalence of the final
netlist with the patched RTL, both jobs; views checked, models within 0.88 ps of flat timing. The locked
bench passes on release 1.1's design (``signoff run signoff/sra.toml --only lock,design,bench``: lock 3 of 3,
design 14 of 14, bench 16 of 16).

Release run
-----------

R30 cloned the release commit 708885d into an empty folder with an empty build folder and home, and ran
``make signoff``: release 1.1's flow to its routed repair, the patched copy and its synthesis, both ECO
passes, fill and GDS, the design's own checks and views on the ECO's database, and the ECO's whole sign-off
with the release bars. It took 67 minutes. Its final DEF is byte for byte R28's (sha256 04ecbe97...), and
its figures equal R29's::

   PASS  frozen       6 of 6 items passed, 123 s
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 2909 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sra-qfloor: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare there, since the clone has no lock folder beside it. In the project
checkout ``signoff run signoff/sra.toml --only lock,design,bench`` passed. ``.ci/run`` on a clean clone
of 85c24bd, whose build steps equal the release commit's, passed 26 of 26 in 38 minutes.

Not checked or open
-------------------

- The clock slew at the registers reaches 59.8 ps at SS in the flow's final report (50.9 ps in R22) against
  the design's own limit of 60 ps; the sign-off's clocks check, at TT, reads 38.3 ps.
- Setup keeps 3.7 ps in the sign-off, against 11.3 ps in release 1.1.
- The patch copies the logic of each changed register's D function as synthesized, and reuses database nets
  only where a whole function matches, so the lane quality registers take 40 new cells where an AND with
  the keep bit would do.
- Of the 543 added buffers, 366 are driven by 352 nets of the start database (a count on R28's database).
  The repairs worked only on ends of new or changed registers, but the stage does not check that each such
  net is one that the change altered, as the plan asks of the timing repair.
- Stuck-at-0 faults on ``REJECTS`` bits 8 to 31 are not reachable by a bench run, which would need 256
  left-out windows.
