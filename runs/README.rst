Gafftopsail-SRA runs
====================

Each row is a run of the flow that decided something. Timing is setup at the slow corner (SS, 0.63 V,
100 C) under the functional SDC, with 5% derates and 20 ps of uncertainty. Synthesis slack is the
synthesizer's own report (ideal clocks, wires by fan-out, before any repair). Placed slack has placement
parasitics and ideal clocks. Routed slack is the flow's final report on the extracted layout with propagated
clocks, and hold is the worst over func and shift at SS and FF. Cells count standard cells and macros
without tap cells and fill. Utilization is of the L.

.. table:: Runs

   === ================================= ===== ============= ======= ====== ======= ======= ======== === ===========
   run source                            lanes stage reached cells   WNS ps TNS ps  hold ps overflow DRC utilization
   === ================================= ===== ============= ======= ====== ======= ======= ======== === ===========
   R1  RTL of 07:36, before 8a17e86      2     synthesis     98,834  -118.1 -28,666 n/a     n/a      n/a n/a
   R2  RTL of 07:36, before 8a17e86      1     synthesis     75,824  -74.4  -18,290 n/a     n/a      n/a n/a
   R3  netlist of 07:29, flow of a1016ea 2     placement     104,889 -114.3 -18,702 -6.5    n/a      n/a 64.05%
   R4  commit 03087b7, clean clone       1     placement     78,463  +32.8  0       -6.8    n/a      n/a 64.07%
   R5  R4's placement, stages by hand    1     GDS           78,943  +4.1   0       +12.0   0        0   67.1%
   R6  flow of 080479c, see its record   1     GDS, sign-off 95,644  -3.4   -6.5    +9.2    0        0   68.13%
   R7  flow of 080479c                   1     GDS           95,365  +6.7   0       +9.3    0        0   68.30%
   R8  commit 42a7ef6                    1     GDS, sign-off 96,216  +6.6   0       +9.0    0        0   68.49%
   R9  make signoff, clean clone 9ddb562 1     GDS, sign-off 96,216  +6.6   0       +9.0    0        0   68.49%
   R10 flow of 41837e3                   1     GDS, slack    85,705  +2.2   0       +9.1    0        0   66.31%
   R11 flow of a587588                   1     GDS, slack    85,605  +5.6   0       +9.2    0        0   66.30%
   R12 make signoff, clean clone 03a0a45 1     GDS, release  85,605  +5.6   0       +9.2    0        0   66.30%
   R13 make signoff, clean clone dbca83c 1     GDS, release  85,605  +5.6   0       +9.2    0        0   66.30%
   R14 commits 38d3a29 to a5d42f8        1     global route  n/a     -80.6  -7,288  n/a     0        n/a n/a
   R15 commit 1e0794a                    1     GDS           85,765  +9.4   0       +8.7    0        0   66.37%
   R16 commit 55918b1                    1     GDS           85,934  +7.9   0       +8.7    0        0   66.39%
   R17 R16, gates moved at the tree      1     GDS           n/a     +6.4   0       +8.7    0        0   n/a
   R18 commit 2c1802e                    1     global route  n/a     -63.0  -3,066  n/a     0        n/a n/a
   R19 commit 42c3cfa                    1     GDS           n/a     +9.3   0       +10.0   0        0   n/a
   R20 commit 7363924                    1     GDS, record   79,340  +10.2  0       +10.0   0        0   64.75%
   R21 commit 2553606                    1     GDS           79,437  +10.2  0       +10.0   0        0   64.77%
   R22 make signoff, clean clone b59443e 1     GDS, release  79,437  +10.2  0       +10.0   0        0   64.77%
   R23 ECO stage before 7cd209d          1     ECO route     n/a     -280.9 n/a     n/a     0        0   n/a
   R24 ECO of 7cd209d                    1     ECO route     n/a     -51.2  n/a     n/a     0        0   n/a
   R25 ECO of 8e9bb21                    1     ECO route     n/a     -115.6 n/a     n/a     0        0   n/a
   R26 ECO of d9cfae9                    1     ECO route     n/a     -39.9  n/a     n/a     0        0   n/a
   R27 ECO of d9cfae9, carry select      1     ECO route     n/a     -230.6 n/a     n/a     0        0   n/a
   R28 ECO of fea7daf                    1     GDS           80,271  +3.0   0       +8.6    0        0   65.00%
   R29 sign-off of R28's layout          1     record        80,271  +3.0   0       +8.6    0        0   65.00%
   R30 make signoff, clean clone 708885d 1     GDS, release  80,271  +3.0   0       +8.6    0        0   65.00%
   R31 spare stage trials to 0c9cea4     1     ECO route     n/a     n/a    n/a     n/a     n/a      0   n/a
   R32 spare cells of 8cf07fa            1     record        81,325  +2.1   0       +8.5    n/a      0   65.32%
   R33 make signoff, clean clone 44d7e31 1     ECO route     n/a     +2.1   0       +8.5    n/a      0   n/a
   R34 make signoff, clean clone 8b3305f 1     GDS           81,325  +2.1   0       +8.5    n/a      0   65.32%
   R35 make signoff, clean clone 1622685 1     GDS, release  81,325  +2.1   0       +8.5    n/a      0   65.32%
   R36 lost-strip trials to 9ae3d7e      1     ECO route     n/a     -211.8 n/a     +8.5    n/a      0   n/a
   R37 make signoff, clean clone 8e64b3e 1     GDS, record   81,325  +2.1   0       +8.5    n/a      0   65.32%
   R38 make signoff, clean clone df17858 1     GDS, release  81,325  +2.1   0       +8.5    n/a      0   65.32%
   R39 respin trials on the folded RTL   1     GDS, layout   83,259  +15.7  0       +13.2   0        0   65.95%
   R40 make signoff, clean clone b3ded2c 1     GDS, record   83,259  +15.7  0       +13.2   0        0   65.95%
   R41 make signoff, clean clone 14793c3 1     GDS, release  83,259  +15.7  0       +13.2   0        0   65.95%
   R42 release 2.0 rebuilt, RTL f5d4287  1     GDS, layout   83,259  +15.7  0       +13.2   0        0   65.95%
   R43 make signoff, clean clone a3c7f5e 1     GDS, release  83,259  +15.7  0       +13.2   0        0   65.95%
   === ================================= ===== ============= ======= ====== ======= ======= ======== === ===========

R43 is release 2.1, R41 release 2.0, R38 release 1.4, R35 release 1.3, R30 release 1.2, R22 release 1.1 and R13 release 1.0, and their records give the sign-off verdicts and
figures. R42 and R43 are release 2.1, release 2.0's layout with the RTL's assertions off in test mode
(record of R42 and R43): R42 rebuilt release 2.0's layout in the working build and showed it unchanged by
the new RTL, and its layout sign-off checks and crossing slack were measured there. R39 to R41 are release 2.0, the all-layer respin of release 1.4's function with one flow (record of R39 to
R41): R39's row is its last trial, whose layout R40 rebuilt, and their slack is the flow's final report.
R36 to R38 are the lost-strip flag in metal on release 1.3's final database (record of R36 to R38): their
slack is the change's extracted slack after its route, and R36's setup is its worst trial's. R31 to R35 are the spare cells on release 1.2's ECO database before fill (record of R31 to R35): their
slack is the stage's extracted slack after its second pass, and their overflow is not reported because the
incremental global route of the stage reports none. R23 to R30 are the quality floor ECO on R21's routed database before fill (record of R23 to R30):
their slack is the ECO's extracted slack after its route, and R28's is its flow's final report. R12, the same command one commit earlier, failed only the record check, because ``signoff.csv`` lacked the new goal figure ``turnaround_at_freeze``. R8 is signed off: its whole sign-off run ended in SIGNOFF PASS, with +11.8 ps setup and +9.9 ps hold
in sign-off's own timing and a static drop of 1.81% (VDD) and 2.26% (VSS). R9 rebuilt R8's layout from a
clean checkout with one ``make signoff`` command and ended in SIGNOFF PASS with the same figures and the
current bench. R6's slack is the flow's report with the constraints read before the extracted parasitics; sign-off's own
timing of R6 gave +1.5 ps setup and +7.6 ps hold. R5's shift mode missed hold by up to 82 ps, which its
figures leave out. From R6 on, cells include the port buffers, the clones and the hold buffers of both
modes.

The records:

- `Lane groups from the first synthesis <r1_r2_lane_groups.rst>`_ (R1, R2)
- `First placement, two lane groups <r3_place_two_groups.rst>`_ (R3)
- `Placement with one lane group and timing repair <r4_place_one_group.rst>`_ (R4)
- `First whole sign-off run <r6_first_signoff.rst>`_ (R6)
- `Cloning of every register and the rebuilt power grid <r7_r8_cloning_and_grid.rst>`_ (R7, R8)
- `Sign-off from a clean checkout <r9_clean_signoff.rst>`_ (R9)
- `Hold buffers, macro clocks and skew <r10_r11_hold_and_clocks.rst>`_ (R10, R11)
- `Release 1.0 from a clean checkout <r12_r13_release.rst>`_ (R12, R13)
- `Power recovery of release 1.1 <r14_r22_power_recovery.rst>`_ (R14 to R22)
- `Quality floor ECO of release 1.2 <r23_r30_quality_floor_eco.rst>`_ (R23 to R30)
- `Spare cells of release 1.3 <r31_r35_spare_cells.rst>`_ (R31 to R35)
- `Lost-strip flag in metal, release 1.4 <r36_r38_lost_strip.rst>`_ (R36 to R38)
- `All-layer respin, release 2.0 <r39_r41_respin.rst>`_ (R39 to R41)
- `Checks off in test mode and CI on the routed layout, release 2.1 <r42_r43_test_mode.rst>`_ (R42, R43)
- `CI time with the steps side by side <ci_time.rst>`_ (``make ci``, 64 minutes down to 36)

R5, a first pass through clock trees, routing and GDS on R4's placement with the stages run by hand, reached
0 global-route overflow, 0 router DRC markers and extracted slack of +4.1 ps setup and +24.5 ps hold at SS
and +12.0 ps hold at FF in the func mode. A partial sign-off run on it failed electrical (76 ports without a
buffer) and slack in shift mode (scan_in hold, up to -82 ps at SS). R5 has no record of its own.

The rows named ``sra`` in ``signoff.csv`` are those of R40, release 2.0's whole sign-off from a clean clone with
``--record``, which R41 compared with; before R40 they held the figures of release 1.1 described below. The
rows named ``sra-lost`` in ``signoff.csv`` are those of R37, the change's whole sign-off from a clean clone
with ``--record``, which R38 compared with. The rows named ``sra-spares`` in ``signoff.csv`` are those of R32, the spare cells' whole sign-off with
``--record``, which R35 compared with. The rows named ``sra-qfloor`` in ``signoff.csv`` are those of R29, the ECO's whole sign-off on R28's layout
with ``--record``, which R30 compared with. ``signoff.csv`` holds the figures that the sign-off command wrote (``signoff run signoff/sra.toml
--record``): those of R8's whole run, with the placement, routing, power and slack figures renewed on R11's
layout (``--only placement,routing,power,slack --record``), because the changes of R10 and R11 moved the
cell area, wire length, power and setup slack past the record's 2%. A later whole run compares its figures
with it, as R9's, R12's and R13's did. The goal figure ``turnaround_at_freeze`` was added after R12 with ``--only bench,placement,goals --record``.

R10 and R11 were judged by the sign-off's timing checks alone (``--only slack``, with corners, clocks and
electrical on R10), so their stage column says slack. Hold is the flow's worst over func and shift at SS
and FF.
