Gafftopsail-SRA release notes
=============================

Release 1.0
-----------

Release 1.0 is the routed and signed-off ``sra`` block, one flat ASAP7 block at 1.5 GHz with sixteen
``fakeram_256x64`` macros on an L-shaped outline, built with one lane group from the RTL frozen at commit
0508784. Its layout is that of run R13, which rebuilt the block from a clean checkout of the release
commit with one ``make signoff`` command and ran the sign-off's whole run with its release bars on it. The
runs record of R13 gives the verdict lines and the figures. In short: SIGNOFF PASS with 29 checks passed,
sign-off setup slack +7.0 ps and hold slack +9.0 ps, 85,605 cells, 66.30% of the L, 141.8 mW at TT on the
workload, and a static drop of 2.10% of VDD and 2.22% of VSS. The README's table gives every target.

What you get
~~~~~~~~~~~~

``make views`` builds the hand-off in ``build/views`` from the committed sources and the installed tools.
Nothing built is committed.

.. table:: Hand-off

   ===================================== ==============================================================
   file                                  contents
   ===================================== ==============================================================
   ``sra.gds``                           layout, merged with the standard cells (macro cells empty)
   ``sra.v``                             final netlist with scan chains and clones, without fill
   ``sra.spef``                          parasitics extracted from the routed layout
   ``sra.lef``                           abstract, obstructed over the L only
   ``sra_ss.lib``, ``sra_tt.lib``,       ``func`` timing models, each compared with flat timing
   ``sra_ff.lib``
   ``sra_func.sdc``, ``sra_shift.sdc``   constraints of each mode as plain SDC
   ``sra_clones.csv``                    clone map: original, clone, loads, scan chain and position
   ``sra_slack.rst``, ``sra_slack.txt``  stage slack of the turnaround chain, window 3 and the pixel
                                         path
   ``views.txt``, ``model_flat.txt``     summary of the views' check
   ===================================== ==============================================================

The integration notes give the clocks with their insertion delays, the port budgets, the power and the
static drop with the share left to your grid, the test setup, the views and the stage slack table.

Changes since the first signed-off layout (R8, R9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The macros are clocked 60 ps ahead of the registers, and the scan chains are stitched again leaf by leaf
  after the clock tree. Hold buffers fall from 14,780 to 4,276 and the block from 96,216 to 85,605 cells
  (runs R10 and R11).
- The hold repair keeps 10 ps of setup slack. Sign-off setup is +7.0 ps on R11 (+11.8 ps on R9).
- The skew of the ``clk`` tree at SS falls from 32.8 ps to 28.6 ps, against the design's own 33.3 ps.
- The reset crossing entry of the sign-off names the 212 registers it covers instead of three whole units.
- The locked limits hold the outline and turnaround frozen at RTL freeze, and both goals are judged.
- New hand-off items: the clone map, the stage slack table and the comparison of the timing models with
  flat timing.
- CI runs its independent steps side by side.

Known limits
~~~~~~~~~~~~

- The memory macro has a typical view only. Timing through it, its power and every figure that rests on
  them are estimates.
- The LEF is a rectangle over the L, because the kit defines no overlap layer, so your placer sees the box
  over the notch. The macro cells in the GDS are empty.
- No timing model of the ``shift`` mode is written. Scan shift is timed flat at the top.
- Power is analysed in the ``func`` mode on the sustained workload only.
- The DRC of the GDS ran on the windows that the sign-off samples, not on all of them.

Open items
~~~~~~~~~~

- Two of the three surviving mutants are argued equivalent and not proved (``u_rsmp.live_rd_en`` stall
  term, reset of column 0 of ``u_fit.pending_anchor0``). The third is proved at the unit level.
- The equivalence of the final netlist assumes that clones power up equal to their originals.
- The ``clk`` skew keeps 4.7 ps of margin at SS, short of the aim of a skew of about 25 ps. One branch of
  the tree bounds it (runs record of R10 and R11).
- The input ports carry 2,251 hold buffers, set by the port budgets' minimum external delay of 0.
