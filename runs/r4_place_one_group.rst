Placement with one lane group and timing repair (R4)
====================================================

R4 is the committed flow of commit 03087b7, run by ``.ci/run`` in a clean clone with an empty home folder:
synthesis, the equivalence proof, the floorplan and the place stage, then the early sign-off run and the
layout check. It is the first run with one lane group, the early start of the back end, the registered
reset distribution, the rebuilt peak estimator and the place stage's setup repair.

Floorplan
---------

.. code-block:: text

   box width                         245.916 um
   box height                        204.930 um
   box area                          50395.6 um2
   L core area                       38478.2 um2
   cell area (scan flops)            13004.2 um2
   macro area                        11235.8 um2
   utilization                         63.00 %

The box follows from 63% of the L on the netlist as placed with scan flops. Every region starts at or
below 59.5% (correlator 59.4%, lane band 48.8 to 49.0%).

.. image:: img/r4_place.png
   :width: 600

Placement
---------

.. code-block:: text

   stage                    WNS ps       TNS ps   failing  instances    cells um2 elapsed s
   repair_design             -80.3      -1452.9        82      83904      13380.7        20
   repair_timing              31.2          0.0         0      83489      13365.2        31
   legalize                   -8.9         -8.9         1      83489      13365.2        31
   detailed_placement         32.8          0.0         0      83788      13418.3        43

   clone: 77 registers of 24 to 96 loads, 78 clones added, 21 broadcast registers left to buffering
   scan stitch: 16 chains, clk chains of 1272 to 1273 flops, lite_clk chain of 246

Before the repair the failing paths were distance (the live beat registers at the west edge to the east
reference stack, -81 ps), fanout (``m_psum_tready`` enabling 512 output registers, the reference bank
select) and logic depth in the correlator and the peak estimator. The repair fixed the distance and fanout
paths by buffering and sizing. A second repair pass that keeps threshold voltages took back the 40 ps that
legalization cost one path, and ended 6 ps better than a pass with threshold swaps, with 3,100 fewer SLVT
cells. The remaining closest paths are logic depth of 9 to 15 cells within a few um, in the correlator
(+32.8 ps), the resampler (+33.3 ps), the peak estimator (+34.7 ps) and the fit (+35.4 ps).

.. table:: Placed results against the targets of this stage

   ================================= ============ ==============================
   figure                            R4           target
   ================================= ============ ==============================
   setup WNS at SS, ideal clocks     +32.8 ps     -33 ps or better
   setup TNS                         0
   hold WNS, ideal clocks            -6.8 ps      repaired after the clock tree
   placed cells (no taps)            78,463
   utilization of the L, placed      64.07%
   SLVT share of placed cells        about 6%     at most 32%
   layout check                      32 passed
   early sign-off                    PASS (lock, sdc, constrained, exceptions, taps)
   ================================= ============ ==============================

Not checked
-----------

Hold with a real clock tree, routing, congestion at global route, power and IR drop have not been run. The
layout check counts 21 broadcast registers (stalls, valids, bank selects) of more than 96 loads, which are
left to ``repair_design``'s buffer trees rather than cloned, so the specification's limit of 24 loads
after cloning is not met for them. They are listed as open in ``signoff/pending``.
