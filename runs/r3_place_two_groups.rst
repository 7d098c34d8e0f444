First placement, two lane groups (R3)
=====================================

The first layout run placed the two-group netlist of 07:29 (98,834 cells) with the scripts of commit
a1016ea: the L floorplan, scan swap, global placement, cloning, chain stitching, ``repair_design`` and
detailed placement, with no timing repair.

.. code-block:: text

   setup WNS                      -114.3 ps
   setup TNS                    -18702.2 ps
   failing setup endpoints           868
   hold WNS (ideal clocks)          -6.5 ps

   Startpoint: u_peak.peak_below[15]$_DFF_P_
   Endpoint: u_peak.fit_quality_dividend[32]$_DFF_P_      -114.3   slack (VIOLATED)
   Startpoint: u_core_reset.stage2$_DFF_PN0_
   Endpoint: s_ref_tready (output port clocked by clk)    -106.6   slack (VIOLATED)
   Startpoint: u_peak.peak_above[1]$_DFF_P_
   Endpoint: u_peak.fit_curvature3[25]$_DFF_P_             -94.6   slack (VIOLATED)

Diagnosis
---------

The failing paths fell into three groups. The peak estimator's fit-operand stage formed the curvature and
its multiples (3D, 255D/2) in one cycle, 14 cells deep, and the argmax and dividers were 45 to 65 ps short.
The synchronized core reset drove every register and the ready outputs' AND gates, so the port paths
carried the reset's fanout and 145 to 210 um of wire. The correlator's lag sums carried 23-bit carries in
one cycle.

Fixes
-----

- The peak estimator was rebuilt over ten stages (compares in four groups of four, kept copies of the
  compare bits, carry-save curvature, precomputed divider multiples). Window 3's peak is 3 cycles later.
- The back end now starts a strip one cycle after the last live beat, because the first output rows use
  only windows 0 to 2. Window 3 is needed at output row 160 at the earliest, so the longer peak estimator
  does not reach the turnaround, which fell from 35 to 22 cycles (two groups).
- Each synchronized reset drives only the port gates and one kept register copy per unit.
- The correlator's sums add in 8-bit chunks with registered carries.
- The place stage gained a setup repair with a 20 ps margin (R4).

.. table:: Before and after

   ===================== ============== ==============
   figure                R3             R4
   ===================== ============== ==============
   lane groups           2              1
   setup WNS             -114.3 ps      +32.8 ps
   setup TNS             -18,702 ps     0
   failing endpoints     868            0
   turnaround            35 cycles      23 cycles
   ===================== ============== ==============

R4 changed the lane groups too, so the two columns differ in more than these fixes. R3's own netlist, placed
again with R4's repair in a trial that is not in the run table, reached -0.4 ps with one failing endpoint.
