Spare cells of release 1.3 (R31 to R35)
=======================================

Release 1.3 places spare cells into release 1.2's ECO database before fill (R28's layout, rebuilt by
``make qfloor`` on this machine with R28's figures: 1,055 cells added, 221 removed, 28 resized, setup +3.0 ps
and skew 30.2 ps at SS; the files were not compared byte for byte).
The stage is ``make spares`` (``eco/spares.tcl``, then ``eco/spares_repair.tcl``) in the copy
``build/spares``. R31 are the trials of the stage up to commit 0c9cea4, R32 the stage, final layout, own checks
and whole sign-off with ``--record`` of commit 8cf07fa, R33 and R34 clean-clone ``make signoff`` runs of 44d7e31
and 8b3305f that stopped on a missing step of the copy, and R35 the release run from a clean clone of the
release commit 1622685.

R31: trials of the stage
------------------------

Each trial ran the first pass, and from the fourth on both passes, on the same start database. What each
showed and what changed:

1. Cluster points at the centres of 25 um tiles: 24 of 80 stood clear of the macros, their channels and
   the notch, because the reference stacks and their channels cover the west leg's centres. Now a tile takes
   a cluster at its open point nearest the centre when at least 5% of it is open: 48 tiles (42 at 10%, 28 at
   25%).
2. A spare flop's pin and wire taken as a linear scale of the pin's change (pin and wire over pin) refused
   nearly every leaf: 366 ps of slew estimated on a leaf at 40.3 ps. The timer already estimates the wire to
   a new pin on an extracted net (a pin 0, 10, 30 and 60 um from a sink added 1.1, 1.9, 1.6 and 5.3 ps of
   slew), so its change is now taken 1.5 times.
3. One spare flop for each leaf: the flops of cluster ``r6c6`` found every leaf among their 24 nearest
   taken or refused. Now up to three spare flops share a leaf, each leaf judged with all of them.
4. Release 1.2's stitch (after the nearest flop of the clock): 230 hold buffers, the worst hold on the new
   links -16.8 ps before repair. The buffer check named 81 buffers of repair chains whose input net the
   repair itself had made; it now walks up through the added buffers to the net that their driver drove
   before the repair.
5. Stitching after the nearest flop of the spare's own leaf at any distance: a flop 20 um away took the long
   scan wire on its output, and its functional paths fell to -11.0 ps of setup. Now a spare follows only a
   flop whose launched paths keep 22 ps, its own leaf's within 8 um first, else the nearest of its clock:
   155 hold buffers.

The sign-off's frozen check then failed ``logic`` with 186 changes: the 104 spare flops as added registers
and 82 base flops whose scan input now comes from a spare flop. ``eco/spares_frozen.py`` lists them (the
spares by pattern, the 82 by name), and ``logic`` stays kept with that ``except`` list and its reason.

R32: the stage, the final layout and the sign-off
-------------------------------------------------

Stage (``build/spares/build/flow/logs/5_3_spares.log`` and ``5_4_spares.log``):

- 53 clusters: 48 grid tiles of 24.16 by 25.08 um (10 by 8 over the rows) and ``csr``, ``fit``, ``live``,
  ``ref`` and ``psum``. The cells stand at most 8.5 um from their cluster's point after legalization with the
  base locked. The design's cells are 58,188 RVT, 14,006 LVT and 7,017 SLVT, so the spares are RVT.
- 164 ungated ``clk`` leaves and 5 ``lite_clk`` leaves; register median at SS 348.8 ps (``clk``) and
  360.9 ps (``lite_clk``).
- 58 leaves took 104 spare flops (102 ``clk``, 2 ``lite_clk``); 21 leaves were refused for every spare that
  tried them and never taken (``reports/spares_leaves.tsv``): 12 for slew over 57 ps with the load, 2 for
  slew and setup, 1 for slew and hold, 1 for setup, 1 for hold, and 4 before the change for setup under
  22 ps. Four ``clk`` flops found no leaf among their 24 nearest and none within 20 um to stand beside, and
  were left out (``spare_r7c9_sdf_0``, ``spare_r7c9_sdf_1``, ``spare_psum_sdf_0``, ``spare_psum_sdf_1``,
  ``spares_left_out.txt``): the north-east corner's registers sit behind the clock gates of ``u_psum_io``,
  and the nearest ungated leaf is 26.6 um away, estimated at 87.9 ps of slew with the flop on it. Two flops
  stand beside a leaf's registers instead of in their cluster: ``spare_r7c7_sdf_1`` (5.7 um away) and
  ``spare_r7c8_sdf_1`` (20.0 um).
- 104 spare flops stitched, 35 of them behind a flop of their own leaf; 372 nets created or altered.
- Second pass: 0 of 58 leaves missed a rule on the extracted wires; the worst hold on the altered nets was
  -12.5 ps, repaired with 155 buffers, each standing on a net that the change altered. Added 1,054 cells
  (899 spares, 155 buffers); 0 removed, resized or moved; 0 untouched nets rerouted by the router's access
  faults.

The 21 leaves that no spare took, each with its figures before the change (slew, setup and hold in ps, and
the mean SS arrival) and the reason of its last refusal (``reports/spares_leaves.tsv``; the wire is the
distance to the nearest pin of the leaf at the clock wire's 0.172 fF/um, for the record only):

- ``clknet_leaf_190_clk`` (before: slew 29.2, setup 16.6, hold 15.4, arrival 348.2): before the change, with a guard of 2 ps: setup 16.6 ps under 22.0 ps
- ``clknet_leaf_130_clk`` (before: slew 43.9, setup 64.7, hold 14.6, arrival 347.1): with the spare's pin and 7.52 fF of wire: clock slew 81.6 ps over 57.0 ps
- ``clknet_leaf_96_clk`` (before: slew 36.8, setup 66.3, hold 18.1, arrival 350.8): with the spare's pin and 7.64 fF of wire: clock slew 74.4 ps over 57.0 ps
- ``clknet_leaf_70_clk`` (before: slew 29.8, setup 21.2, hold 22.7, arrival 361.1): before the change, with a guard of 2 ps: setup 21.2 ps under 22.0 ps
- ``clknet_leaf_76_clk`` (before: slew 31.5, setup 15.9, hold 18.6, arrival 349.7): before the change, with a guard of 2 ps: setup 15.9 ps under 22.0 ps
- ``clknet_leaf_223_clk`` (before: slew 31.1, setup 18.6, hold 22.3, arrival 358.5): before the change, with a guard of 2 ps: setup 18.6 ps under 22.0 ps
- ``clknet_leaf_181_clk`` (before: slew 37.8, setup 148.4, hold 19.0, arrival 351.7): with the spare's pin and 11.60 fF of wire: clock slew 103.9 ps over 57.0 ps
- ``clknet_leaf_86_clk`` (before: slew 31.6, setup 22.1, hold 21.4, arrival 350.1): with the spare's pin and 5.12 fF of wire: setup 19.1 ps under 20.0 ps
- ``clknet_leaf_239_clk`` (before: slew 25.2, setup 273.2, hold 21.2, arrival 356.5): with the spare's pin and 16.12 fF of wire: clock slew 145.4 ps over 57.0 ps; hold 4.0 ps under 5.0 ps
- ``clknet_leaf_214_clk`` (before: slew 30.3, setup 24.8, hold 22.0, arrival 356.7): with the spare's pin and 16.32 fF of wire: clock slew 118.5 ps over 57.0 ps; setup 4.6 ps under 20.0 ps
- ``clknet_leaf_234_clk`` (before: slew 29.0, setup 64.5, hold 18.8, arrival 356.9): with the spare's pin and 15.20 fF of wire: clock slew 124.5 ps over 57.0 ps
- ``clknet_leaf_222_clk`` (before: slew 29.1, setup 76.3, hold 21.2, arrival 357.2): with the spare's pin and 11.96 fF of wire: clock slew 90.8 ps over 57.0 ps
- ``clknet_leaf_217_clk`` (before: slew 29.6, setup 33.9, hold 23.0, arrival 357.8): with the spare's pin and 13.87 fF of wire: clock slew 102.4 ps over 57.0 ps; setup 13.8 ps under 20.0 ps
- ``clknet_leaf_221_clk`` (before: slew 30.9, setup 68.1, hold 21.3, arrival 358.2): with the spare's pin and 13.79 fF of wire: clock slew 106.0 ps over 57.0 ps
- ``clknet_leaf_236_clk`` (before: slew 29.2, setup 48.3, hold 21.2, arrival 358.3): with the spare's pin and 14.19 fF of wire: clock slew 117.3 ps over 57.0 ps
- ``clknet_leaf_245_clk`` (before: slew 38.8, setup 274.0, hold 21.9, arrival 360.6): with the spare's pin and 6.58 fF of wire: clock slew 62.8 ps over 57.0 ps
- ``clknet_leaf_188_clk`` (before: slew 24.7, setup 87.2, hold 22.9, arrival 345.4): with the spare's pin and 12.87 fF of wire: clock slew 108.1 ps over 57.0 ps
- ``clknet_leaf_159_clk`` (before: slew 30.2, setup 29.7, hold 21.0, arrival 350.5): with the spare's pin and 10.44 fF of wire: clock slew 76.2 ps over 57.0 ps
- ``clknet_leaf_157_clk`` (before: slew 29.8, setup 72.3, hold 20.8, arrival 350.6): with the spare's pin and 10.26 fF of wire: clock slew 79.1 ps over 57.0 ps
- ``clknet_leaf_128_clk`` (before: slew 29.2, setup 71.4, hold 21.6, arrival 350.7): with the spare's pin and 11.54 fF of wire: clock slew 82.2 ps over 57.0 ps
- ``clknet_leaf_6_lite_clk`` (before: slew 21.9, setup 616.7, hold 16.9, arrival 360.9): with the spare's pin and 3.70 fF of wire: hold 4.7 ps under 5.0 ps

.. table:: Spare cells by type (``sra_spares.csv``)

   ====== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   type   sdf   lsdf   nand2 nor2  inv   aoi22 oai22 and2  or2   xor2  bufx2 bufx4 tielo
   ====== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   cells  102   2      106   106   106   53    53    53    53    53    106   53    53
   ====== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

By cluster: 50 clusters of 17 cells, ``csr`` with 19 (two ``lite_clk`` flops more), and ``r7c9`` and
``psum`` with 15 (no flops). By chain, the spare flops are 8, 8, 10, 2, 12, 5, 10, 9, 0, 13, 3, 6, 7, 5 and 4
in chains 0 to 14 and 2 in chain 15 (``lite_clk``).

.. image:: img/r32_spares_block.png
   :width: 600
   :alt: The L with its macros in blue, the spare cells in red with a red frame round each cluster and a yellow cross at each cluster's point

Leaves before and after, extracted (``reports/spares_leaves.tsv``, the worst over the 58 taken leaves):
clock slew 52.3 ps at SS (rule 57 ps), setup of the paths launched from their registers 22.4 ps (rule 20 ps),
hold of the paths captured at them 8.5 ps (rule 5 ps). The worst paths at these leaves
(``reports/spares_leaf_paths.rpt``):

- Setup of the paths launched from their registers, at SS: 22.5 ps before (``u_rsmp.valid_pipe[5]`` to
  ``u_acc.lane_quality[0][3][6]``), 22.4 ps after (``u_csr.strips[1]`` to ``u_csr.strips[31]``).
- Hold of the paths captured at them, ``clk``, func at FF: 21.3 ps before and 19.2 ps after
  (``u_peak.pk_shift[7]`` to ``u_fit.s1_target[12]``); shift at FF: 10.5 ps before and 8.5 ps after
  (``u_csr.rejects[11]`` to the scan input of ``u_fit.s7_quality[5]``).
- Hold at the ``lite_clk`` leaves: func at FF 21.2 ps before and 14.9 ps after (``s_axil_rready`` to
  ``u_csr.arready_reg``); shift at FF 17.4 ps before and 13.0 ps after (``scan_in[15]`` to a clone of
  ``u_lite_reset.unit_rst_n``).

.. table:: Timing, clock slew and skew before and after the stage, extracted (``reports/spares_corners.rpt``), ps

   ============== ============= ============= ============= ============= ==============
   scene          setup WNS     hold WNS      clk sinks     other clk     lite_clk sinks
                  before, after before, after slew          tree pins     slew
   ============== ============= ============= ============= ============= ==============
   func SS        3.0, 2.1      28.0, 27.7    59.8, 59.9    82.0, 82.0    29.8, 31.3
   func FF        134.4, 133.4  15.4, 14.9    27.7, 28.1    67.2, 67.2    18.1, 18.2
   func TT        93.1, 92.6    19.0, 18.9    38.5, 38.5    70.9, 70.9    21.9, 22.0
   shift SS       2,589.7,      23.4, 23.4    as func SS    as func SS    as func SS
                  2,589.8
   shift FF       2,780.3,      8.6, 8.5      as func FF    as func FF    as func FF
                  2,780.3
   shift TT       2,714.7,      14.9, 14.9    as func TT    as func TT    as func TT
                  2,714.7
   ============== ============= ============= ============= ============= ==============

Register skew before and after: ``clk`` 30.2, 24.2 and 26.1 ps at SS, FF and TT before, 30.1, 23.8 and 25.4
after; ``lite_clk`` 5.8, 8.2 and 5.2 before, 12.6, 8.1 and 7.5 after. The ``lite_clk`` skew at SS grew because
the two ``lite_clk`` spare flops are sinks of their own, and ``spare_csr_lsdf_0`` arrives late at the end of
its wire; the limit is 33.3 ps. The worst ``clk`` sink, ``u_fit.active_keep[2]`` at 59.9 ps, is on a leaf
without spares. The trunk buffer ``clkbuf_2_3__f_clk`` takes 82.0 ps at its input at SS, as in release 1.2.

Setup at SS fell from +3.0 to +2.1 ps in the flow (+3.7 to +2.3 ps in the sign-off). The worst path is still
``m_psum_tready`` to ``u_psum_io.out_data``: its input budget counts from the mean clock arrival at the
registers, which the spare flops' own clock pins, late at the ends of their wires, moved by about 0.2 ps, and
the rest is the extraction around the new wires. Hold fell from 7.6 to 6.7 ps in the sign-off, on the scan
input of ``u_fit.s7_quality[5]``, captured at a leaf that took spares (10.5 to 8.5 ps in the flow's FF shift
timing).

Against release 1.2
~~~~~~~~~~~~~~~~~~~

.. table:: R29 (release 1.2) and R32 (release 1.3), sign-off figures unless marked

   ======================================= ================ ================
   figure                                  R29              R32
   ======================================= ================ ================
   cells after routing                     80,271           81,325
   registers, clock gates                  19,319, 176      19,423, 176
   logic, setup repair buffers             47,435, 4,091    48,230, 4,091
   hold buffers (scan links)               5,565 (1,450)    5,720 (1,605)
   utilization of the L (final checks)     65.00%           65.32%
   SLVT share (final checks)               8.74%            8.63%
   setup func SS, FF (ps)                  +3.7, +134.2     +2.3, +132.9
   hold func SS, FF (ps)                   +27.9, +15.0     +27.8, +15.0
   setup shift SS, FF (ps)                 +2,594, +2,781   +2,607, +2,800
   hold shift SS, FF (ps)                  +22.6, +7.6      +22.5, +6.7
   clk skew SS, FF, TT (final checks, ps)  30.2, 24.2, 26.1 30.1, 23.8, 25.4
   lite_clk skew SS (final checks, ps)     5.8              12.6
   register clock slew SS, TT (ps)         59.8, 38.5       59.9, 38.5
   power at TT on the workload (mW)        86.48            86.86
   static drop VDD, VSS                    1.78%, 1.31%     1.79%, 1.31%
   ======================================= ================ ================

The logic cells grew by the 795 spare gates and tie cells, the registers by the 104 spare flops, and the hold
buffers by the 155 on the new scan links; nothing else changed count.

Sign-off
~~~~~~~~

R32 ran ``signoff run signoff/sra_spares.toml --record`` from the root of the copy on the stage's final
layout, which wrote the 19 rows named ``sra-spares`` in ``signoff.csv`` (``build/signoff/sra-spares/report.json``)::

   PASS  frozen       7 of 7 items passed
           note: logic: frozen.except allows 186 changes
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
           registers: 20922 of 20922 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        13 of 13 items passed
           cells_added 1054 (at most 1100), nets_rerouted 592 (at most 650), moved, removed, resized 0
   SIGNOFF PASS sra-spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check keeps ports, pins, pin order, outline, placement and logic against release 1.2's ECO
database before fill. Mutants 29 of 30 and 17 of 20, with release 1.1's four survivors; coverage 99.84% of
lines and 99.75% of branches; gate-level simulation of the synthesized and final netlists from four starts
each, 24 of 24. The design's own checks on R32's layout: final checks 22 rows, 0 failed; scan shift through 16
chains with the 104 spare flops, 0 failures; equivalence of the final netlist with the patched RTL, both
jobs; views checked; the spare check 899 spare cells, 58 leaves, 0 misses; the check test saw the spare check
fail with a 20 ps slew limit (60 misses) and the buffer check name a buffer put on an untouched net.

``.ci/run`` on a clean clone of 8cf07fa with an empty build folder and home passed 30 of 30 (29 steps and the
environment) in 2,572 s while R32's sign-off ran beside it; the spare stage took 186 s, its final layout
181 s and its layout sign-off 1,224 s.

R33: a clean clone that stopped
-------------------------------

R33 cloned 44d7e31 into an empty folder with an empty build folder and home and ran ``make signoff``. It
rebuilt release 1.1's layout, release 1.2's ECO and the spare cell stage in 18 minutes, with the stage's
database byte for byte R32's (``5_4_spares.def``, sha256 ade29168...; release 1.2's ``5_2_qfloor.def``
1becebf5... in both), and then stopped: the copy's own make had no ``final`` target, because the copy had
not been made. Only ``make spares-synth`` made it, and CI runs that step before the stage, so CI passed.
Commit 8b3305f makes the copy a prerequisite of the copy's fill.

R34: a clean clone without the copy's synthesis
-----------------------------------------------

R34 cloned 8b3305f the same way. It built the spare cells' final layout and passed the final checks (22
rows, 0 failed), the scan shift through 16 chains, the four-state reset simulation, the views, the cell
classes (81,325 cells) and the spare check (899 cells, 58 leaves, 0 misses), and then found no synthesized
netlist in the copy: the proof of the final netlist and the sign-off's size and equiv checks failed for want
of it, and the run was stopped. Only ``make spares-synth`` made the copy's netlist, and CI runs that step
first. Commit 1622685 makes the copy's synthesis a prerequisite of its final layout.

R35: release run
----------------

R35 cloned the release commit 1622685 into an empty folder with an empty build folder and home, and ran
``make signoff``: release 1.1's layout, release 1.2's ECO, the spare cell stage, the copy's fill, the design's
own checks, the views and the spare check, then the whole sign-off with the release bars. It took 83
minutes, with ``.ci/run`` of 82ceb0f beside it for most of that time (30 of 30 in 2,969 s). Its final DEF is
byte for byte R32's (sha256 064611ac...), and every figure of the record check matched::

   PASS  frozen       7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        13 of 13 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS sra-spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The design's own checks in R35: final checks 22 rows, 0 failed; scan shift 16 of 16 chains; reset
simulation 100 and 62 checks, 0 failed; equivalence of the final netlist with the patched RTL; views
checked; spare check 899 cells, 58 leaves, 0 misses.
