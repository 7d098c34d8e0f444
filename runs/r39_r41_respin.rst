All-layer respin, release 2.0 (R39 to R41)
===========================================

Release 2.0 builds release 1.4's function again on every layer with one flow: the RTL of releases 1.2 and
1.4 folded into ``rtl/`` (commit 3cf7611, RTL freeze 2.0), spare cells placed by the flow, and a clock tree
built within the 60 ps clock-path slew limit. R39 are the trials on the folded RTL, R40 the clean-clone
``make signoff`` with ``--record`` of b3ded2c beside the locked files, and R41 the release run from a clean
clone of the release commit. The comparison is with R37, release 1.4's recorded sign-off.

R39: trials
-----------

Each trial ran the flow from synthesis or from the placed database to GDS in a build folder of its own.

1. The folded RTL on release 1.1's flow, unchanged. The routed repair ended at +9.6 ps of setup on the
   flow's extracted timing. On the routed wires 46 pins of the ``clk`` tree read over 60 ps at SS, the
   worst 88.8 ps at the inputs of the buffers on ``clknet_0_clk``, a 270 um net from one ``BUFx12`` to five
   buffers across the die; ``lite_clk``'s last delay buffer (``BUFx4``) drove 93 um to eight buffers
   (82.8 ps), a gate of ``u_fit`` (``ICGx8DC``) drove 246 um (82.7 ps), and the macro taps' buffers saw
   75.5 ps from the 117 um wire behind their ``ICGx4`` gates. The tree builder aims its slew at the register
   pins alone, and the routed repair's skew trim resized buffers checking only their own outputs, so a larger
   buffer loaded the net above it unchecked.
2. Spare cells in the flow and the first tree changes: wires between tree cells cut at 60 um, tree drivers
   strengthened where an input pin read over 50 ps on the estimate (28 pins over before, 5 after), the macro
   gates and tap buffers sized by the slew at the buffer and the macro pin. The routed repair kept 54 ps at
   the input pins. The layout sign-off's twelve layout and timing checks passed with setup +10.5 ps (func, SS,
   ``s_psum_tdata[115]`` to ``u_psum_io`` ``entry_data``) and hold +11.7 ps (shift, FF, a scan link of
   ``u_corr.score``). The new clock slew check read 59.0 ps at the outputs of the sixteen macro tap buffers
   (``BUFx8``), whose output slew the input-only repair had not read: the repair now reads output pins too,
   and strengthens the cell itself there. The spare check passed with 0 misses, 903 cells, and the scan shift
   simulation with 16 of 16 chains.
3. With output pins in the repair and the chains' leaf swap, setup on the flow's final timing came out at
   +7.1 ps. The worst setup paths were the input ports of the partial-sum and stream ports, which the hold
   repair lengthens up to its setup guard of 10 ps: the guard, not the logic, set the margin.
4. Hold repair's setup guard and the routed repair's setup margin at 15 ps: +15.7 ps setup and +14.8 ps hold
   on the flow's final timing (the layout of R40).

R40: the recorded sign-off
--------------------------

``make signoff SIGNOFF_RELEASE=--record`` from a clean clone of b3ded2c in ``/work/r39``, where the locked
files lie beside the checkout, took 85 minutes and ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1254 s
   PASS  clocks       16 of 16 items passed, 2681 s
   PASS  mutants      2 of 2 items passed, 3967 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The design's own checks passed before it: the layout check, the final checks (22 rows, 0 failed), the
clock slew at every tree pin (0 of 23,821 pins over 60 ps), the spare check (903 cells, 0 misses) and its
test (4 of 4 faults named), the scan shift simulation (16 of 16 chains), the four-state reset simulation,
the proof of the final netlist (both jobs equivalent, 327 clones folded), the views, the cell classes, the
mutant proofs, the ``REJECTS`` proof (two proofs, three broken adds rejected) and the bench against wrong
designs (10 of 10 caught). The rows named ``sra`` in ``signoff.csv`` are R40's.

The abstract's pins equal release 1.4's (``python3 scripts/compare_pins.py`` on R37's and R40's
``sra.lef``: 942 pins, 985 shapes on M4, M5 and M9, 0 differences, size 245.916 by 204.93 um).

.. table:: Release 2.0 (R40) against release 1.4 (R37)

   =========================================== =========================== ===========================
   figure                                      R37, release 1.4            R40, release 2.0
   =========================================== =========================== ===========================
   cells after routing                         81,325                      83,259
   registers, clones, clone inverters          19,423, 329, 305            19,428, 327, 299
   logic                                       48,230                      49,098
   clock tree buffers, clock gates             1,546, 176                  1,848, 176
   setup repair, hold, slew and wire repair    4,091, 5,720, 651           4,437, 6,245, 597
   port buffers                                854                         804
   spare cells (flops)                         899 (104)                   903 (108)
   hold buffers: input ports                   2,362                       2,868
   hold buffers: scan links                    1,605                       1,386
   hold buffers: register data                 1,111                       1,561
   hold buffers: crossings, macro inputs       378, 237                    266, 148
   hold buffers: data and scan links, both     27                          16
   setup, func at SS, FF, TT (ps)              +2.3, +133.3, +92.2         +12.9, +129.6, +92.0
   setup, shift at SS, FF, TT (ps)             +2,593.6, +2,780.8, +2,714.1 +2,558.2, +2,769.1, +2,693.9
   hold, func at SS, FF, TT (ps)               +27.8, +15.1, +18.6         +25.8, +14.2, +17.9
   hold, shift at SS, FF, TT (ps)              +22.5, +6.7, +14.1          +25.8, +13.0, +17.9
   clk skew at SS, FF, TT (own check, ps)      30.1, 23.8, 25.4            22.8, 19.7, 17.9
   lite_clk skew at SS, FF, TT (ps)            13.8, 8.0, 8.3              9.9, 7.1, 5.2
   clock skew, sign-off (ps)                   32.7                        21.8
   clk mean insertion at SS, FF, TT (ps)       324.1, 180.8, 232.3         353.8, 200.2, 255.6
   lite_clk mean insertion at SS, FF, TT (ps)  338.0, 178.4, 236.1         362.7, 196.4, 257.1
   macro clock arrival at SS (ps)              206.6 to 269.6              239.8 to 283.4
   clk tree slew at SS, FF, TT, worst pin (ps) 82.0, 67.2, 70.9            51.5, 31.8, 36.8
   pins over 60 ps at SS, FF, TT               36, 4, 7                    0, 0, 0
   lite_clk tree slew at SS, FF, TT (ps)       48.5, 33.8, 37.4            47.2, 28.0, 31.2
   worst buffer, gate, register, macro at SS   82.0, 78.7, 59.9, 44.4      51.2, 50.4, 51.5, 37.3
   clock slew at TT, sign-off (ps)             38.3                        35.0
   clock power at TT (mW)                      10.65                       12.25
   power at TT on the workload (mW)            86.86                       89.46
   static drop VDD, VSS                        1.79%, 1.31%                1.78%, 1.34%
   utilization of the L                        65.32%                      65.95%
   SLVT share                                  8.63%                       8.49%
   wire length                                 569,467 um                  577,391 um
   CI, clean ``.ci/run``                       about 90 min, estimated     15 min (19 of 19)
   =========================================== =========================== ===========================

Release 1.4's tree slews are those of ``make clock-slew`` on R37's final database, which R38 rebuilt byte for
byte. Both trees are built to the same limits in both modes, so func and shift read alike.

The tree costs 302 more buffers and 1.6 mW more clock power: the cut wires and the stronger drivers that
hold every pin under 54 ps. The hold buffers of the input ports and data paths rose with the longer
insertion delay and the 15 ps setup guard, while the scan links lost 219 with the chains' leaf swap
(53 links into a leaf clocked more than 5 ps later remain). On the second trial, 674 of the 2,287 buffers
on scan inputs stood on links inside one leaf and 1,252 on links between leaves whose clocks at FF differ by
under 5 ps, where the scan input's hold time, not the chain's order, needs them. The
cells stay 2,741 under the bound of 86,000 and the L 0.55 points under 66.5%.

.. image:: img/r40_spares.png
   :width: 600

The 53 clusters of spare cells (red frames) over the L, with the point that placement chose for each
(yellow); macros in blue.

.. image:: img/r40_final_small.png
   :width: 600

R40's final layout.

R41: the release run
--------------------

``make signoff`` with the release bars from a clean clone of 14793c3, the release commit (R40's rows in
``signoff.csv``, the mutant proofs of survivors 104 and 96 added to R40's build), in ``/work/r41`` beside the
locked files, took 87 minutes and ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 852 s
   PASS  clocks       16 of 16 items passed, 2089 s
   PASS  drc          3 of 3 items passed, 3648 s
   PASS  mutants      2 of 2 items passed, 3934 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF is byte for byte R40's, and its figures equal R40's (setup +12.9 ps, hold +13.0 ps,
89.46 mW, 83,259 cells). The design's own checks passed before the sign-off, ``make mutant-proof`` with its
new steps among them.

CI
--

``.ci/run`` with an empty home on a clean clone of b3ded2c passed 19 of 19 steps in 15 minutes, beside
R40's sign-off: the layout track (synthesis 17 s, floorplan 2 s, placement 39 s, the flow to GDS 837 s,
the proof of the final netlist 49 s) ended with the clock slew check (19 s) and the spare check and its
test, the bench with mutants and coverage took 688 s beside it, and the early sign-off 309 s. The mutant
proofs grew to about 5 minutes after that run. ``.ci/run`` on a clean clone of 3f9d745, with R41's flow
done and its sign-off beside it, passed 19 of 19 in 16 minutes 28 seconds: the flow to GDS 683 s, the bench
576 s and the mutant proofs 329 s after it, which end the longest track.
