Sign-off from a clean checkout (R9)
===================================

R9 is ``make signoff`` run once, as one command, in a fresh clone of commit 9ddb562 with an empty
``build`` folder. It synthesizes the frozen RTL, runs every layout stage to the merged GDS, runs the
design's own checks (layout check, final checks, scan shift simulation, four-state reset simulation,
final-netlist proof) and then the whole sign-off run in both modes. Nothing was run by hand between the
stages. It is the first whole sign-off run with the bench of commit 690855a.

The whole command took 76 minutes on this machine: about 8 minutes of layout stages, 2 minutes of GDS merge,
about 2 minutes of the design's own checks and 66 minutes of sign-off at 4 threads.

Result
------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 784 s
   PASS  corners      11 of 11 items passed, 784 s
   PASS  ir           2 of 2 items passed, 2200 s
   PASS  drc          3 of 3 items passed, 3728 s
   PASS  mutants      2 of 2 items passed, 3937 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout figure equals R8's: the flow is repeatable at its pinned thread count, and the record check
compared R9's figures with those that R8's run wrote to ``signoff.csv`` and passed on all 20.

.. table:: R9 against R8

   ======================================= ================= ==================================
   figure                                  R8                R9
   ======================================= ================= ==================================
   sign-off setup slack, worst             +11.8 ps          +11.8 ps
   sign-off hold slack, worst (FF)         +9.9 ps           +9.9 ps
   flow final setup / hold, SS and FF      +6.6 / +9.0 ps    +6.6 / +9.0 ps
   placed cells                            96,216            96,216
   static drop, VSS                        2.26%             2.26%
   power at TT, workload                   144 mW            144 mW
   surviving mutants                       5                 3 (29 of 30 and 18 of 20 caught)
   lines / branches covered                not recorded      99.8% / 99.7%
   clk skew at SS (own check)              32.8 ps           32.8 ps
   ======================================= ================= ==================================

The mutant figures differ because R8's whole run used the bench before commit 690855a. R9 leaves the same
three survivors that the record of R8 discusses (``u_fit.s3_carry`` reset bit 7, the stall term of
``u_rsmp.live_rd_en`` column 0, and the reset of column 0 of ``u_fit.pending_anchor0``).

The layout picture of R9 (``img/r9_final.png``, from ``make pictures``) has no pixel that differs from
R8's, and neither has its congestion map, by ImageMagick's ``compare -metric AE``, so the record keeps R8's
congestion map.

.. image:: img/r9_final.png
   :width: 600

Surviving mutants
-----------------

``make mutant-proof`` proves the first survivor equivalent at the level of the field fit unit
(``sra_fit``). Yosys pairs every register of the unit with the mutant's by name, leaves ``s3_carry`` unpaired
and proves each pair from its neighbours one clock back (2,699 of 2,699 pairs, 7 seconds). The reason
differs from the one that the record of R8 gives: the edge that loads the mutated reset value into
``s3_carry`` also clears ``s3_sum``, and ``s3_result`` takes bits 23 to 8 of their sum, which bit 7 alone
never reaches. The same target checks that the pairing rejects a mutant that inverts bit 8 of the load of
``s3_carry`` (16 bits of ``s3_result`` unproven) and finds that mutant at an output in a bounded search from
reset (SymbiYosys, step 15). The proof assumes that both copies power up in the same state, and it treats
the gated clocks of the unit as paired clocks, which holds because every clock gate's enable is itself a
proven pair.

The bounded search also shows the third survivor (column 0 of ``pending_anchor0`` kept through reset) at the
unit's outputs when a strip starts after reset before the first window 0 reaches the fit, or when
``test_mode`` rises for a cycle. The block never gives the unit that order in functional mode, so the mutant
is equivalent only together with the upstream units, as the record of R8 argues, and this is not proved.

Power
-----

Of the 144.2 mW, the macros account for 92.6 mW and the standard cells for 51.6 mW. The macros' share is the
power that the memory's Liberty view gives for the workload's activity (67.0 mW, 4.19 mW a macro) with the
specification's 1.6 mW a macro (25.6 mW) added to each instance by the sign-off's power analysis. The
plan's 70 mW estimate counted the macros at 1.6 mW each only.

Hand-off views
--------------

``make views`` came after R9 (commit 8923216). In a clone that had run the flow of the same RTL and scripts
to the same final figures, it wrote the views from that layout in 53 seconds and passed its check:

.. code-block:: text

   LEF: 245.916 x 204.930 um, the DEF's die 245.916 x 204.930 um, 20 layers obstructed over the 2 rectangles of the outline
   Ports: 940 signal pins and 2 supply pins in the LEF, 940 ports in sra.v (622 inputs, 318 outputs)

   corner   latest output  port              earliest output  port          worst setup  port
   ss               703.3  s_axil_rdata[8]             386.9  scan_out[4]         324.4  lite_rst_n
   tt               473.4  s_axil_rdata[8]             270.0  scan_out[4]         215.8  lite_rst_n
   ff               343.7  s_axil_rdata[8]             203.6  scan_out[4]         159.0  lite_rst_n

The check was seen to fail with the slow model given as the fast one, with the router's default abstract
(whose obstructions cover the notch), and with a LEF that lacks a pin.

Not done or not checked
-----------------------

- Of the three surviving mutants, only the first is proved equivalent, and only at the unit level. The
  stall term of ``u_rsmp.live_rd_en`` and the reset of ``pending_anchor0`` stay argued, not proved.
- The DRC deck ran on 105 of the 525 windows, as the sign-off samples them by default.
- The clk tree's skew at SS is 0.5 ps inside the 33.3 ps limit of the design's own check.
- The hand-off views are not read at a top level, the Liberty models are not compared with flat timing, and
  no model of the shift mode is written.
