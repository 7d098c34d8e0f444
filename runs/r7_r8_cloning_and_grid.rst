Cloning of every register and the rebuilt power grid (R7, R8)
=============================================================

R7 and R8 follow the first whole sign-off run (R6) with two changes to the layout scripts. R7 clones every
register that drives more than 24 loads. R8 adds the M2 rails and the M7 straps to the power grid and a
setup margin to the routed repair. Both are full runs of ``make final`` from the same synthesized netlist
(73,689 cells) and the same floorplan. The RTL is that of commit 0508784 in both.

Cloning (R7)
------------

Until R6 the cloning left registers of more than 96 loads (stalls, valids, bank selects) to buffer trees,
and did not clone the copies that the RTL keeps. The design's fanout check on R6's final database found 59
registers over 24 loads, up to 1,392 (``u_acc.stall_group``). R7 splits the loads of every register above
20 into groups by location and gives each group a copy of the register, in two passes, because the clones
share the original's data input and so add loads to the register that drives it. The groups hold 20 loads,
not 24, because the setup repair after cloning can add a few loads to a register.

.. code-block:: text

   clone: pass 1, 220 registers over 20 loads (at most 1392), 717 clones added
   clone: pass 2, 2 registers over 20 loads (at most 26), 2 clones added
   scan stitch: 16 chains, clk chains of 1315 to 1316 flops, lite_clk chain of 249

.. table:: Placement before and after the cloning change

   ============================== ============ ============
   figure                         R6           R7
   ============================== ============ ============
   clones                         78           719
   largest register fanout        1,392        20 (24 after repair at most)
   placed setup WNS, SS, ideal    +27.2 ps     +25.2 ps
   placed utilization of the L    64.20%       64.77%
   final setup WNS, SS (flow)     -3.4 ps      +6.7 ps
   ============================== ============ ============

R6's final figure is the flow's with the constraints read before the extracted parasitics. The same
placement with them read after gave +4.8 ps.

The layout check and the final checks count the fanout through buffers and inverters, clock-tree
inverters too, and both pass on R7 with no register over 24 loads.

Power grid (R8)
---------------

R6 failed the static drop at 4.51% of VDD and 5.28% of VSS. The worst cells stood at the ends of the rows
beside the live macros, for example at (52.2, 145.5) next to ``u_live_b1_m0``, where the nearest M5 strap
that reaches the rail is 5 um away and the current flows along the 18 nm M1 rail alone. R8 doubles every
rail on M2, as the platform's own grid does. The same run showed DRC markers at the via stacks that rose
from the M5 straps straight to M8 (M6 landings taller than the 640 nm maximum, V7 cuts without their M7
enclosure). R8 joins each layer to the next instead, through new M7 straps of 0.544 um at a 10.8 um pitch.
The layer usage at global route, from the congestion map's route:

.. code-block:: text

   layer    resource     demand    usage
   M2         715961     311999   43.58%
   M3        1028708     348491   33.88%
   M4         779631     209587   26.88%
   M5         871882      97643   11.20%
   M6         748905      84218   11.25%
   M7         758195       9352    1.23%

.. image:: img/r8_congestion.png
   :width: 600

The congestion map shows the global route of the tree stage's database with gcells under 60% left out. The
hottest gcells lie at the notch corner (147.1, 102.6), above the west live macro pair (x 30 to 50 um,
y 150 to 170 um) and along the north edge under the partial-sum pins. One gcell reaches 100% and 136 reach
90%, and the flow's own global route ends with no overflow.

R8's routed repair aims 10 ps above zero setup slack instead of 0, because sign-off's extraction and the
flow's final report differed by about 5 ps on R6. It reached +6.6 ps.

Results by stage (R8)
---------------------

Slack in ps. Up to the tree the timer uses placement parasitics, at global route the route's estimates, and
from the detailed route on the extracted layout.

.. code-block:: text

   step              SS setup      SS TNS  FF setup   func SS   func FF  shift SS  shift FF    hold TNS
   placed, ideal        +25.2           0       n/a       n/a       n/a       n/a       n/a         n/a
   clock_tree           -43.0     -1025.0      90.3     -66.2     -69.0     -66.2     -69.0    -73766.1
   tree, repaired       -15.7       -23.8     100.5      11.3       8.3      11.3       6.7         0.0
   global_route         -12.2       -36.2     122.5      -0.5      -8.4      -0.5      -8.4       -92.2
   global_repair          8.9         0.0     124.2      18.4       8.5      18.4       8.5         0.0
   routed, extracted      4.4         0.0     129.5       0.6       2.9       0.6       2.9         0.0
   routed repair          6.6         0.0     120.2      17.3       9.0      21.7       9.9         0.0
   final, with fill       6.6         0.0     120.2      17.3       9.0      21.7       9.9         0.0

   router DRC markers after detailed route and after the routed repair: 0 and 0
   global route overflow: 0
   instances: 101,557 before fill, 449,504 with fill

.. image:: img/r8_final.png
   :width: 600

The design's own checks
-----------------------

``make final-checks``, ``make scan-sim`` and ``make check`` on R8:

.. code-block:: text

   clock skew, clk, slow                      33.3 ps            32.8 ps                                  PASS
   clock skew, lite_clk, fast                 33.3 ps            13.5 ps                                  PASS
   crossing skew, clk to lite_clk, fast       33.3 ps            -15.7 ps                                 PASS
   crossing skew, lite_clk to clk, fast       33.3 ps            14.8 ps                                  PASS
   clock slew at registers, clk, typical      60 ps              36.7 ps                                  figure
   SLVT share of standard cells               32%                7.62% (7331 of 96216)                    PASS
   register fanout through repeaters          24 loads           0 of 19890 registers over                PASS
   utilization of the L, final                63% at floorplan   68.49% (68.89% with taps)                figure
   clones are scan flops on chains            every clone        719 of 719                               PASS
   scan_shift: 16 of 16 chains shift correctly; leave test mode; 19 checks after the shift, 0 failures
   layout check: 32 passed, 0 failed

The clock tree skew of clk at SS (32.8 ps) is within 0.5 ps of the limit, which is 5% of the period because
the specification gives none. Mean insertion delay at SS is 289.7 ps for clk and 292.8 ps for lite_clk, with
five delay buffers ahead of the lite_clk tree. The macros' clock pins arrive 399 to 421 ps at SS, about
110 ps after the registers, behind the buffer that each macro gets on its leaf.

Whole sign-off of R8
--------------------

``signoff run signoff/sra.toml -D layout=build/r8 -j 4 --record`` on a copy of R8's layout took 114
minutes and ended in SIGNOFF PASS, in both modes at SS, FF and TT:

.. code-block:: text

   PASS  lock, size, design, structure (7 of 7), placement, grid, crossings (4 of 4), macros, lvs,
         electrical (13 of 13), parasitics, slack (39 of 39), corners, bench (16 of 16), coverage, power,
         equiv, routing, ir (2 of 2), exceptions, constrained (19 of 19), clocks (16 of 16), sdc (21 of 21),
         gatesim (24 of 24), rtl (7 of 7), drc (3 of 3), mutants (2 of 2), goals
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (first record)
   SIGNOFF PASS sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.011832 hold_slack_ns=0.009854 power_mw=144.24 die_area_um2=50396
            cell_area_um2=15118 wire_length_um=6.0497e+05 timed_endpoints=61556

.. table:: The checks that failed on R6, on R8

   ========== ================================================ ================================================
   check      R6                                               R8
   ========== ================================================ ================================================
   ir         VDD 4.51%, VSS 5.28%                             VDD 1.81%, VSS 2.26% (limit 3%)
   drc        M6.W.2, V1.S.3, V7.M7.EN.1 (524 markers)         no marker outside the rules that stock blocks
                                                               break too, on 105 of 525 windows
   crossings  359 unlisted, reset and shift entries failed     4 of 4
   structure  constant outputs and unread inputs unlisted      7 of 7
   rtl        ten registers without a partner                  7 of 7, 38 of 62,455 points on random cycles
   ========== ================================================ ================================================

Sign-off's setup slack (+11.8 ps) is 5.2 ps better than the flow's final report (+6.6 ps), and its hold
slack (+9.9 ps) matches the flow's worst (+9.0 ps func FF, +9.9 ps shift FF) within 1 ps. The run's
figures are recorded in ``runs/signoff.csv``, which the sign-off command wrote with ``--record``.

The mutant check passes its bars, and five mutants survived it in this run: a reset value bit of
``u_fit.s3_carry`` (``sra_fit.sv`` line 176), the reset of ``u_peak.divide_valid`` (``sra_peak.sv`` line 494), a
slot compare of a resampler buffer's clock gate enable (``sra_rsmp.sv`` line 140), the stall term of
``u_rsmp.live_rd_en`` (``sra_rsmp.sv`` line 94) and the reset condition of ``u_fit.pending_anchor0``
(``sra_fit.sv`` line 331). The bench of commit 690855a kills the second and third: the resets runs leave test
mode shortly after a strip's last live beat and check that every result register reads 0, and the third
stalls seed plays the flat and weak cases with ``m_psum_tready`` high one cycle in five. A run of
``signoff run --only bench,mutants`` with that bench passed with 29 of 30 and 18 of 20 mutants caught. The
other three were each reproduced by hand and pass all twelve bench runs, and they are taken as equivalent
for these reasons:

- ``s3_carry`` holds its reset value only while ``s3_valid`` is 0, and every user of it or of the stages
  after it is either written only on a valid stage or reset before it is read.
- ``pending_anchor0`` is written by the first strip after every reset before either of its readers
  (``pending_step0`` on window 1, ``active_anchor0`` at the strip start) reads it, and an RTL assertion
  guards that order.
- A read of column 0 during a stall fetches the row that it would fetch in the first cycle after the stall
  from a bank that is not being written. The row lands up to four lane cycles early and overwrites a slot
  whose row is at least two rows older than any row still to be read, because the specification limits
  the source to three rows over two output rows.

These arguments are reasoned from the RTL and backed by simulation, not proved.

The final netlist of R8 is also proved equal to the RTL by the project's own equivalence checker
(``make equiv-final``): the RTL against the netlist with its 719 clones folded into their sources (52 s),
then the netlist against that copy with each clone mapped to its source (40 s).

Not done or not checked
-----------------------

- The three remaining surviving mutants are argued equivalent, not proved so.
- The whole sign-off run was made with the bench before commit 690855a. Only the bench and mutant checks
  were run again with the new bench.
- The equivalence proof of the final netlist holds for every power-up in which each clone agrees with its
  source, as it does once the reset has clocked them. That starting condition is not proved.
- The DRC deck ran on a sample of 105 of the 525 windows, as the sign-off draws them.
- The clock tree skew of clk at SS is within 0.5 ps of the 33.3 ps limit that the design's own check
  applies.
