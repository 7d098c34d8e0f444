Gafftopsail-SRA integration notes
=================================

``sra`` is a hard block for the OCT processor's top level. This page says what you must provide around
it and what you get from it. Ports, registers and reset behaviour are in the Gafftopsail-SRA interface
document.

Placement at the top
--------------------

The block is an L. The tracking unit sits in the notch at the south-east corner, and its AXI4-Lite bridge
meets the block on the notch's inner edges. The stream ports lie on the west edge (live and reference, from
the input fabric) and the north edge (partial sums, to the memory fabric). The clock and reset pins sit at
the notch corner, and the test pins on the south edge of the west leg.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh, and you feed it from the
bump array above the block. No top-level signal may cross the block on M1 to M7.

Clocks
------

Drive ``clk`` at 1.5 GHz and ``lite_clk`` at 750 MHz from the same source, with ``lite_clk`` rising on
every second rising edge of ``clk``. The block times the paths between them as synchronous paths, so you
must balance the two clocks at the block's pins to within the skew that the block's own tree allows (the
run record gives the insertion delay of each tree). Do not declare the two clocks asynchronous.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.

.. table:: Port budgets (external delay, both directions)

   ============================ ============= ==========
   ports                        clock         budget
   ============================ ============= ==========
   ``s_live_*``, ``s_ref_*``    ``clk``       365 ps
   ``s_psum_*``, ``m_psum_*``   ``clk``       330 ps
   ``s_axil_*``                 ``lite_clk``  470 ps
   other ports in ``func``      ``clk``       333 ps
   every port in ``shift``      both          1,000 ps
   ============================ ============= ==========

Stream sources
--------------

The reference strip for a position must arrive before the live strip, and the block stalls the live stream
until it is complete. The live stream also stalls at its last beat until the previous strip's partial sums
have left on ``m_psum`` and four partial sums of the current strip are buffered. A partial-sum source that
waits for the live strip to finish before it sends partial sums therefore deadlocks the block: send the
strip's partial sums as soon as the block accepts them.

After ``rst_n`` every stream starts again at beat 0 of a strip. Reset the stream sources together with the
block.

Test
----

Scan uses 16 chains, shifted at 250 MHz with ``test_mode`` and ``scan_en`` at 1. Chain 15 holds the
``lite_clk`` registers and the others the ``clk`` registers, so both clock pins must be pulsed together in
shift. The block leaves test mode in reset. Its logic comes out of reset three ``clk`` cycles after ``test_mode``
falls, and its ready outputs rise a cycle later.

Power
-----

The sign-off's power analysis of run R9 gives 144.2 mW at TT and 1.5 GHz on the sustained workload. The
standard cells draw 51.6 mW and the sixteen macros 92.6 mW: 67.0 mW from the power tables of the memory's
Liberty view and the specification's 1.6 mW a macro added to each instance. The plan estimated 70 mW with the
macros at 1.6 mW each only. The static drop is at most 1.81% of VDD and 2.26% of VSS with each rail fed at
points on the M9 straps under the pads of a 50 um bump array.

Views
-----

``make views`` writes the block's hand-off views from the routed layout into ``build/views``, reads every
timing model back in OpenSTA, compares it with flat timing of the routed block and checks the set. It prints
a summary and keeps it in ``views.txt``, with the worst arcs of each port group in ``model_flat.txt``.

.. table:: Hand-off views

   ===================================== ==============================================================
   file                                  contents
   ===================================== ==============================================================
   ``sra.lef``                           abstract of the routed block: size, every pin on its layer,
                                         obstructions
   ``sra_ss.lib``, ``sra_tt.lib``,       timing model of the ``func`` mode at SS, TT and FF, with the
   ``sra_ff.lib``                        extracted parasitics and the built clock trees
   ``sra.v``                             final netlist, without fill cells
   ``sra.spef``                          parasitics extracted from the routed layout
   ``sra.gds``                           layout, merged with the standard cells
   ``sra_func.sdc``, ``sra_shift.sdc``   constraints of each mode as plain SDC
   ``sra_clones.csv``                    register clones of the placement: original, clone, loads of
                                         the clone, scan chain and position in it
   ===================================== ==============================================================

Each corner's Liberty is written in a session of its own, with only that corner's standard-cell
libraries and the macro's view loaded. With several corners in one session, the fast model took the
slow corner's minimum period and another corner's supply voltage. The models are written from
``sra_func.sdc`` without its ``set_driving_cell`` lines, so no arc counts the board's driver, and the
drivers of your top set the slews at the pins. Each clock pin carries the insertion delay of its tree
(``min_clock_tree_path`` and ``max_clock_tree_path``).

Each model is compared with flat timing of the routed netlist and its extracted parasitics at the same
corner, in a session of its own with that corner's libraries and the same constraints without driving cells.
Both are read at an ideal clock edge and ideal input edges with 5 fF on each output. For every port and
clock, the check compares the worst setup and hold arcs and the latest and earliest clock-to-output arcs,
and fails when one differs from flat timing by more than 2 ps. The setup and hold arcs carry the block's
derates and agree to 0.01 ps, the rounding of the Liberty values, because zero slew is a point of every
table. The clock-to-output arcs carry no derate, and the derates of your top apply to them as to any cell,
so the comparison times those paths without derates too. On the current layout they are conservative by up
to 0.94 ps at SS (the latest above flat timing, the earliest below), also at the tables' own load points, so
2 ps leaves about twice that. The setup arcs of ``rst_n`` and ``lite_rst_n`` are not compared, because flat
timing bounds those inputs with ``set_max_delay`` rather than a clock edge.

No model of the ``shift`` mode is written. Your top times scan shift flat, with ``sra_shift.sdc``,
``sra.v`` and ``sra.spef``.

The SDC files were written by the router from the constraints of each mode on the final layout. They hold
no procedures and source no files. Each port budget is an input or output delay against a reference pin,
the register nearest the mean clock arrival at all three corners. The ``set_disable_timing`` lines name the
scan flops of all three corners' libraries, so a session with one corner loaded warns that the other
libraries are not found.

Note that a LEF macro is a rectangle, and the kit's technology LEF defines no overlap layer. ``sra.lef``
therefore gives the bounding box of the L as its size and obstructs every layer over the L alone, from the
implants to M9, so the notch is free of obstructions for the tracking unit and its wires. Your placer
still sees the macro's box, so allow the tracking unit's cells in the notch explicitly. The kit has no layout
of the memory macro, so its cells in ``sra.gds`` are empty and you merge the macro's layout at the top.

``make views`` fails when a view is missing or empty, when the LEF's size differs from the DEF's die, when
an obstruction reaches into the notch or a metal layer is not obstructed over the whole L, when the LEF, a
Liberty cell and ``sra.v`` do not list the same ports, when the fast model's latest or earliest
clock-to-output is not below the slow model's, or when a model arc is missing from flat timing or outside
the tolerance. It also fails when a clone or its original is missing from ``sra.v``, when a clone is on no
scan chain or not where the chain order has it, or when ``sra.v`` holds a different number of clones
(instances named ``*_clone<N>``) than ``sra_clones.csv``. The summary reads the arcs at an ideal clock edge
with 5 fF on each output.
