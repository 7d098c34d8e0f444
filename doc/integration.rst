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
every second rising edge of ``clk``. The block times the paths between them as synchronous paths with both
pin edges aligned, so you must balance the two clocks at the block's pins. Do not declare the two clocks
asynchronous.

.. table:: Insertion delay from the clock pin to the registers (ps, extracted, run R40)

   ============ ======== ====================== ====================== ======================
   clock        sinks    SS (min, mean, max)    TT (min, mean, max)    FF (min, mean, max)
   ============ ======== ====================== ====================== ======================
   ``clk``      19,493   344.5, 353.8, 367.3    247.6, 255.6, 265.5    190.4, 200.2, 210.1
   ``clk``      16 mac.  239.8, 264.0, 283.4    172.4, 188.7, 202.0    134.1, 146.4, 156.5
   ``lite_clk`` 262      357.1, 362.7, 367.0    254.2, 257.1, 259.3    192.1, 196.4, 199.2
   ============ ======== ====================== ====================== ======================

The arrivals are the midpoints of the early and late times, so the derates drop out. The macros are
clocked ahead of the registers on purpose, each through a clock gate of its own (the specification's
Clock trees section gives the reason). The registers behind the block's 160 other clock gates and the 108
spare flops are among the sinks. Release 2.0's trees are about 30 ps later at SS than release 1.4's (324.1
ps mean for ``clk``), because the trunk is cut into shorter wires to keep the clock slew limit.

Both SDCs limit the slew on every clock path to 60 ps (``set_max_transition -clock_path``), the clock pins
included, and the block's own trees keep at most 51.5 ps at SS (run R40). Drive ``clk`` and ``lite_clk``
with no slower an edge than the SDC's driving cell gives (20 ps at SS), or time the block's clock pins
against the limit at the top.

The crossing paths leave this much room for skew between the pins. If ``lite_clk`` arrives later than
``clk``, the hold slack of the paths from ``clk`` to ``lite_clk`` is spent first. If it arrives earlier, the
hold slack of the paths from ``lite_clk`` to ``clk`` is. The table gives the worst of each on release 2.0's
final layout with the sign-off's extraction, the same in ``func`` and ``shift`` (run R42, ``make
crossing-slack``, one corner a session, whose worst slack of the whole block lies within 0.6 ps of the
sign-off's).

.. table:: Worst hold slack of the crossing paths (ps, run R42)

   ========================= ====== ====== ======
   paths                     SS     TT     FF
   ========================= ====== ====== ======
   ``clk`` to ``lite_clk``   66.0   45.5   31.2
   ``lite_clk`` to ``clk``   92.4   50.3   27.7
   ========================= ====== ====== ======

Keep the two pins within 20 ps of each other at every corner. That leaves 7.7 ps of hold slack on the paths
from ``lite_clk`` to ``clk`` at FF and 11.2 ps the other way, above the block's 5 ps hold margin. The setup
slack of the crossing paths, 90.2 ps or more at SS, is not the limit.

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
have left on ``m_psum`` and the first four beats of partial sums of the current strip are buffered. A partial-sum source that
waits for the live strip to finish before it sends partial sums therefore deadlocks the block: send the
strip's partial sums as soon as the block accepts them.

After ``rst_n`` every stream starts again at beat 0 of a strip. Reset the stream sources together with the
block.

Software and release 1.2
------------------------

Release 1.2 adds two registers, ``QFLOOR`` at 0x024 and ``REJECTS`` at 0x028, and reads version 2 in ``ID``
(0x5352_0201). The interface document gives their fields and rules. With ``QFLOOR`` at its reset value of 0
the block's outputs are those of release 1.1, so software that does not know the floor sees no change.
Read ``ID`` to find out whether the floor is there: release 1.1 reads version 1, and 0 at both new
addresses. A floor takes effect from the next strip whose beat 0 follows the write's response, as a
``GAIN`` write does.

Ports, pins, outline and clocks are those of release 1.1. The views of release 1.2 are made from the ECO's
database, so their timing and power figures differ slightly from release 1.1's. The README gives them.

Spare cells
-----------

From release 2.0 the flow places the spare cells: 903 cells in 53 clusters, fixed before global placement,
at release 1.3's cluster points (run R40). They change nothing that a user of the block sees. The
specification's Spare cells section says where the clusters stand and what each holds.

- Every input of a spare logic cell and the data input of every spare flop are tied low by the cluster's
  ``TIELOx1`` on the net ``spare_CLUSTER_tie``, and no spare output drives anything but, for a spare flop,
  the next flop's scan input.
- Each of the 108 spare flops (``spare_*_sdf_*`` on ``clk``, ``spare_csr_lsdf_*`` on ``lite_clk``) is a sink
  of its clock's ungated tree, balanced with the registers, has its scan enable on ``scan_en`` and sits in a
  scan chain of its clock. In shift it carries the chain like any other flop; in functional mode it holds 0.
- The spare logic cells and tie nets are don't-touch in the database. A tool that optimizes the block at the
  top must keep them, and the spare flops, or a later change in metal has nothing to use.
- A change in metal alone cuts a spare's inputs from its tie net and wires them to the new logic; for a
  flop, its data input. Its clock, scan input, scan output and scan enable stay, so the chain order and the
  scan patterns stay valid. The list ``sra_spares.csv`` gives each spare's name, master, place,
  orientation, cluster, type, clock, chain and position.

Software and releases 1.4 and 2.0
---------------------------------

Release 1.4 adds ``STATUS[3]`` ``LOST`` and reads version 3 in ``ID`` (0x5352_0301). ``LOST`` tells whether
the strip last counted in ``STRIPS`` left out all four windows, as in a blink. It is loaded with each such
count and is not sticky, so read ``STATUS`` once in each strip period to learn whether that strip was lost,
without a CLEAR and without reading ``REJECTS`` before and after it. CLEAR and ``rst_n`` zero it. The
interface document gives the rules where a count meets a CLEAR or a read. With ``QFLOOR`` at 0 no window is
left out and ``LOST`` stays 0, so software that does not know the bit sees release 1.2's block. Read
``ID`` to find out whether ``LOST`` is there: releases 1.2 and 1.3 read version 2, and 0 in ``STATUS[3]``.

The change was made in metal alone on release 1.3's final database: every cell, fill included, keeps its
master and its place, and ports, pins, outline and clocks are release 1.3's. It took 25 spare gates and one
spare ``clk`` flop (``spare_csr_sdf_1``), which now holds ``LOST``. That flop keeps its clock, its leaf and
its place in scan chain 10, so the chain order and the scan patterns of release 1.3 stay valid, but it no
longer holds 0 in functional mode. The list ``sra_spares.csv`` of release 1.4 marks the spares that the
change took (``used`` 1, and in ``use`` the gate or register that each now carries); the others remain
free for a later change. The views are made from the changed database, and the README gives their figures.

Release 2.0 has release 1.4's function and registers, cycle for cycle at the ports, and reads the same
``ID`` (0x5352_0301): software written for release 1.4 runs unchanged. ``LOST`` is an ordinary register of
``sra_csr``, and every spare cell of release 2.0 is free. Ports, pins, pin order, outline, macro places and
clocks are release 1.1's; the abstract's pins equal release 1.4's by name, direction, layer and place
(run R40). The views are made from release 2.0's database, and the README gives their figures.

Test
----

Scan uses 16 chains, shifted at 250 MHz with ``test_mode`` and ``scan_en`` at 1. Chain 15 holds the
``lite_clk`` registers and the others the ``clk`` registers, so both clock pins must be pulsed together in
shift. From release 2.0 the chains hold the 108 spare flops as well (104 in releases 1.3 and 1.4), so each
chain is longer by the spares in it. The layout's chain list (``scan_chains.csv`` beside the final database) gives every chain's order,
and the spare list gives each spare flop's chain and position. The block leaves test mode in reset. Its logic comes out of reset three ``clk`` cycles after ``test_mode``
falls, and its ready outputs rise a cycle later.

Power
-----

The sign-off's power analysis gives 89.5 mW for release 2.0 (run R40) at TT and 1.5 GHz in the ``func``
mode, with the activity of the sustained workload simulated on the final netlist (release 1.4: 86.9 mW, run
R37; release 1.1: 86.4 mW, run R20). Scan shift at 250 MHz in the ``shift`` mode took about 56 mW on
release 1.1's layout (an estimate, ``make shift-power``), less than the functional figure, so the functional
figure sets your supply budget. Both figures count the specification's 1.6 mW that the analysis adds to
each of the sixteen macros on top of the power tables of the memory's Liberty view.

.. table:: Power by group at TT (mW)

   ==================================== ======= ====== ===========
   group                                cells   func   release 1.1
   ==================================== ======= ====== ===========
   memory macros, clock pins            16      13.85  13.88
   memory macros, other pins                    0.29   0.31
   memory macros, leakage                       2.06   2.06
   memory macros, added by the analysis 16      25.60  25.60
   registers                            19,647  21.38  21.24
   clock tree buffers and inverters     1,832   11.27  9.36
   macro clock buffers                  16      0.09   0.08
   clock gates                          176     0.90   1.02
   logic                                48,601  9.77   9.28
   port buffers                         805     0.70   0.67
   setup repair buffers                 4,437   1.99   1.72
   slew, load and wire repair           597     0.10   0.22
   hold buffers                         6,245   1.26   0.99
   spare cells                          903     0.20
   total                                        89.46  86.45
   ==================================== ======= ====== ===========

The ``func`` column is the sign-off run of R40 split by ``make power-report``, and the release 1.1 column
that of R20. The clock trees take 1.9 mW more than release 1.1's, for the shorter trunk wires and stronger
drivers that keep every tree pin under the clock slew limit; the spare flops' clock pins take most of the
spare cells' 0.2 mW. The standard cells leak less than 0.1 mW.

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
   ``sra_spares.csv``                    the spare cells: name, master, place, orientation, cluster,
                                         type, clock, chain and position (``make spares-check``)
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
so the comparison times those paths without derates too. On the layout of R9 they were conservative by up
to 0.94 ps at SS (the latest above flat timing, the earliest below), also at the tables' own load points, so
2 ps leaves about twice that. On R21 the largest difference is 0.84 ps at SS, 0.60 ps at TT and 0.41 ps at
FF. The setup arcs of ``rst_n`` and ``lite_rst_n`` are not compared, because flat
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

Stage slack
-----------

``make slack-table`` writes ``sra_slack.rst`` and ``sra_slack.txt`` into ``build/views`` and is part of
``make views``. It gives the timing of the turnaround chain stage by stage, with window 3 and the pixel path
beside it. Each row is one stage of the specification's allocation tables, as built with one lane group,
so the last turnaround stage has five cycles and window 3's first stage four. Setup at SS and hold at FF are
timed in separate sessions, each with only its own corner's libraries, in the ``func`` mode on the final
layout with its extracted parasitics. The register groups are found on the layout from patterns on the
registers' hierarchical names (``flow/slack_stages.tcl``), and a register that placement cloned joins its
original's group through the clone map. The target fails when a pattern matches nothing, when a step has no
timed path, or when the chain's cycles differ from the turnaround that a bench run reports. Stages through
the macros (the SRAM write and read) rest on the macro's typical-only view and are estimates.

The tables below were generated by ``make slack-table`` (``flow/slack_table.tcl`` and
``scripts/slack_table.py``) from the layout of run R21 and are copied here unchanged.

Setup slack at SS and hold slack at FF in the ``func`` mode, on the final layout with its extracted parasitics and propagated clocks. Each stage is a pipeline of as many register steps as it has cycles. A step counts one path to each end-group pin that its start group reaches, and a stage adds up the paths of its steps. The worst path is the stage's worst setup path, and slack is in ps.

The turnaround chain adds up to 23 cycles, the turnaround that the bench reported on each of 5 strips.

.. table:: Turnaround chain

   ====================================================== ====== ========== ============ =============== ===== ======== ======= ============================================================ ===========================================================
   stage                                                  cycles cumulative start group  end group       paths setup SS hold FF worst setup start                                            worst setup end
   ====================================================== ====== ========== ============ =============== ===== ======== ======= ============================================================ ===========================================================
   start pulse after live beat 511                        1      1          beat_accept  start_pulse     1     86.5     65.7    ``u_axis_in.live_count[0]$_SDFFE_PP0P_/QN``                  ``u_axis_in.strip_go$_SDFF_PP0_/D``
   active field loaded from windows 0 to 2                1      2          start_pulse  active_field    9     182.4    82.4    ``u_axis_in.strip_go$_SDFF_PP0_/QN``                         ``u_fit.u_active_gate.u_icg/ENA``
   shift interpolation and phase register (replicated)    3      5          active_field row_source      419   29.2     24.5    ``u_fit.depth_base[1][3]$_DFF_P_/QN``                        ``u_fit.pos_value[1][18]$_SDFF_PP0_/D``
   live bank address, four SRAM reads, tap select         7      12         row_source   read_data       1376  12.6     22.5    ``u_fit.row_low[36]$_SDFF_PP0_/QN``                          ``u_rsmp.g_column[3].fetch_next[10]$_SDFF_PP0_/D``
   four-tap multiply, sum, round and clamp                6      18         read_data    sample          3701  14.7     17.9    ``u_rsmp.g_group[0].g_lane[1].u_lane.sum_row[2]$_DFF_P_/QN`` ``u_rsmp.g_group[0].g_lane[1].u_lane.scaled[18]$_DFF_P_/D``
   quality multiply, partial-sum add, ``m_psum`` register 5      23         sample       output_register 776   27.1     25.2    ``u_acc.g_group[0].g_lane[1].a2_sum[5]$_DFF_P_/QN``          ``u_acc.g_group[0].g_lane[1].a3_total[31]$_DFF_P_/D``
   ====================================================== ====== ========== ============ =============== ===== ======== ======= ============================================================ ===========================================================

.. table:: Window 3 beside the turnaround

   ======================================================= ====== ========== ============ ============= ===== ======== ======= ======================================================================= =====================================================================
   stage                                                   cycles cumulative start group  end group     paths setup SS hold FF worst setup start                                                       worst setup end
   ======================================================= ====== ========== ============ ============= ===== ======== ======= ======================================================================= =====================================================================
   live port register, binning, broadcast to the lag cells 4      4          live_port    broadcast     236   14.4     21.3    ``s_live_tdata[32]``                                                    ``u_axis_in.live_beat_data[32]$_DFF_P_/D``
   lag multiply and window accumulate                      2      6          broadcast    window_sums   1580  25.5     19.6    ``u_corr.g_group[0].g_lag[4].u_lag.product_sum_part[8]$_DFF_P_/QN``     ``u_corr.g_group[0].g_lag[4].u_lag.product_sum[15]$_DFF_P_/D``
   group sum and mean correction                           2      8          window_sums  scores        1275  14.0     17.6    ``u_corr.ref_window_sum[6][6]$_DFF_P_/QN``                              ``u_corr.window_sum[6][7]$_DFF_P_/D``
   argmax over 17 lags, the peak and its neighbours        4      12         scores       peak          716   19.1     19.6    ``u_peak.group_min[3][0]$_DFF_P_/QN``                                   ``u_peak.lower_rank[19]$_DFF_P_/D``
   fit operands                                            2      14         peak         fit_operands  528   15.1     24.7    ``u_peak.peak_min[0]$_DFF_P_/QN``                                       ``u_peak.shape_spread[24]$_DFF_P_/D``
   both divides in parallel (radix 4), vertex rounding     4      18         fit_operands peak_result   169   16.6     28.0    ``u_peak.u_div_quality.g_step[0].g_remainder.remainder[14]$_DFF_P_/QN`` ``u_peak.u_div_quality.g_step[1].g_remainder.remainder[6]$_DFF_P_/D``
   gain lookup, recursion multiply and add, commit record  4      22         peak_result  new_shift     259   25.7     21.3    ``u_fit.s2_diff[7]$_SDFF_PP0_/QN``                                      ``u_fit.s3_sum[10]$_SDFF_PP0_/D``
   column anchors, written into the active field           4      26         new_shift    window3_field 372   14.0     24.6    ``u_fit.s7_anchor[3][10]$_SDFF_PP0_/QN``                                ``u_fit.active_step2[3][17]$_SDFF_PP0_/D``
   ======================================================= ====== ========== ============ ============= ===== ======== ======= ======================================================================= =====================================================================

.. table:: Pixel path

   ================================================== ====== =============== =============== ===== ======== ======= ============================================================ ===========================================================
   stage                                              cycles start group     end group       paths setup SS hold FF worst setup start                                            worst setup end
   ================================================== ====== =============== =============== ===== ======== ======= ============================================================ ===========================================================
   ``s_live`` port to the port register               1      live_port       port_register   128   14.4     21.3    ``s_live_tdata[32]``                                         ``u_axis_in.live_beat_data[32]$_DFF_P_/D``
   binning                                            1      port_register   binned          16    26.7     51.5    ``u_axis_in.live_beat_data[42]$_DFF_P_/QN``                  ``u_bin.x_pair[6]$_DFF_P_/D``
   SRAM write                                         2      port_register   live_macros     1024  129.3    24.4    ``u_axis_in.live_beat_data[116]$_DFF_P_/QN``                 ``u_strip_buf.u_live_b1_m3.ram_wdata[52]$_DFF_P_/D``
   SRAM read                                          3      read_request    read_data       1184  161.8    22.5    ``u_strip_buf.u_live_b1_m3.ram_addr[3]$_DFF_P_/QN``          ``u_strip_buf.u_live_b1_m3.u_ram/addr_in[3]``
   resampler                                          6      read_data       sample          3701  14.7     17.9    ``u_rsmp.g_group[0].g_lane[1].u_lane.sum_row[2]$_DFF_P_/QN`` ``u_rsmp.g_group[0].g_lane[1].u_lane.scaled[18]$_DFF_P_/D``
   accumulator                                        5      sample          output_buffer   1032  27.1     21.0    ``u_acc.g_group[0].g_lane[1].a2_sum[5]$_DFF_P_/QN``          ``u_acc.g_group[0].g_lane[1].a3_total[31]$_DFF_P_/D``
   ``m_psum_tdata`` port                              1      output_register m_psum_port     256   35.2     36.0    ``u_psum_io.out_data[0][66]$_SDFFE_PP0P_/QN``                ``m_psum_tdata[66]``
   ``s_psum`` port, input buffer, partial-sum operand 2      s_psum_port     quality_product 2176  13.6     21.7    ``s_psum_tdata[205]``                                        ``u_psum_io.g_in_entry[7].entry_data[205]$_DFF_P_/D``
   ================================================== ====== =============== =============== ===== ======== ======= ============================================================ ===========================================================
