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

.. table:: Insertion delay from the clock pin to the registers (ps, extracted, run R13)

   ============ ======== ====================== ====================== ======================
   clock        sinks    SS (min, mean, max)    TT (min, mean, max)    FF (min, mean, max)
   ============ ======== ====================== ====================== ======================
   ``clk``      19,729   278.0, 289.6, 306.6    195.7, 206.9, 220.4    146.7, 160.3, 172.7
   ``clk``      16 mac.  201.1, 218.2, 235.4    143.8, 154.6, 163.6    110.4, 119.2, 128.4
   ``lite_clk`` 251      289.5, 292.2, 296.2    199.8, 204.1, 207.4    149.1, 154.2, 159.6
   ============ ======== ====================== ====================== ======================

The arrivals are the midpoints of the early and late times, so the derates drop out. The macros are
clocked ahead of the registers on purpose (the specification's Clock trees section gives the reason).

The crossing paths leave this much room for skew between the pins. If ``lite_clk`` arrives later than
``clk``, the hold slack of the paths from ``clk`` to ``lite_clk`` (29.5 ps at FF) is spent first. If it
arrives earlier, the hold slack of the paths from ``lite_clk`` to ``clk`` (36.9 ps at FF) is. Keep the two
pins within 20 ps of each other at every corner, which leaves about 10 ps of the block's own hold margin.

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

The sign-off's power analysis gives 141.8 mW for run R13 at TT and 1.5 GHz in the ``func`` mode, with the
activity of the sustained workload simulated on the final netlist. Scan shift at 250 MHz in the ``shift``
mode takes about 56 mW on the same layout, less than half of that, so the functional figure sets your
supply budget. Both figures count the specification's 1.6 mW that the analysis adds to each of the
sixteen macros on top of the power tables of the memory's Liberty view.

.. table:: Power by group at TT (mW)

   ==================================== ======= ====== ==============
   group                                cells   func   shift estimate
   ==================================== ======= ====== ==============
   memory macros, clock pins            16      64.53  10.76
   memory macros, other pins                    0.45   0.07
   memory macros, leakage                       2.06   2.06
   memory macros, added by the analysis 16      25.60  25.60
   registers                            19,980  25.14  9.47
   clock tree buffers and inverters     921     9.11   2.85
   macro clock buffers                  16      0.42   0.07
   clock gates                          72      0.15   0.29
   logic                                        10.42  4.10
   port buffers                         812     0.67   0.08
   setup repair buffers                         2.06   0.75
   slew, load and wire repair           606     0.10   0.05
   hold buffers                                 1.00   0.20
   total                                        141.71 56.36
   ==================================== ======= ====== ==============

The ``func`` column is the sign-off record of release 1.0 split by ``make power-report``. Its total is
0.05 mW below R13's own analysis, because its layout carries 50 more hold buffers (4,326 against 4,276)
and 50 more logic and setup repair cells than R13's. The rows without a cell count differ in count between
the two layouts. The ``shift`` column is the release 1.0 layout, shift estimate, made by
``make shift-power`` on the layout of R13. The standard cells leak less than 0.1 mW in both modes.

The macros dominate the ``func`` mode. The memory's Liberty view charges 1.345 pJ on every rise and fall of
``clk`` whatever ``ce_in`` holds, which is 4.03 mW a macro at 1.5 GHz even while the macro is idle. In
shift the same charge is 0.67 mW a macro, and the 1.6 mW a macro that the analysis adds is then the larger
part. The registers take 25.1 mW in ``func``, 23.3 mW of it internal to the cells.

.. table:: Power by unit at TT (mW)

   ===================================== ====== ==============
   unit                                  func   shift estimate
   ===================================== ====== ==============
   ``u_strip_buf``, with the macros      73.31  14.34
   ``u_rsmp``                            10.01  3.48
   ``u_corr``                            8.58   3.31
   ``u_acc``                             3.73   0.73
   ``u_psum_io``                         3.20   1.50
   ``u_fit``                             1.72   1.17
   ``u_axis_in``                         0.81   0.24
   ``u_bin``                             0.60   0.24
   ``u_peak``                            0.36   1.30
   other units                           0.42   0.45
   clock tree, without a unit            9.52   2.92
   repair, hold and port buffers         3.83   1.08
   added by the analysis to the macros   25.60  25.60
   total                                 141.71 56.36
   ===================================== ====== ==============

A unit holds the cells named in it, register clones with their originals. Synthesis leaves most logic
cells without a unit name, and the report places each of them in the unit that most of its loads belong
to. The clock tree, the repair, hold and port buffers of the layout have no unit.

The shift estimate reads the activity of the scan shift simulation of the final netlist, which shifts
5,328 cycles at 4.000 ns through all 16 chains and then leaves test mode for 15 functional cycles. The
simulation gives the activity of 96.6% of the cell pins, and the clock network, the other 3.4%, takes its
activity from the clocks of ``sra_shift.sdc``. The simulation is zero-delay, so glitches are not counted.
Note also that the figure is the mean over the test's patterns. The test shifts an alternating pattern in
and out and a walking one and a walking zero between them, so a flop changes in about three of every eight
cycles on average (0.39 changes a cycle over 200 flops sampled from the dump), and every flop changes in
every cycle only once the alternating pattern fills the chains. A pattern set that keeps every chain
alternating draws more than this mean, so budget your tester's shift power from your own patterns.

You can repeat both breakdowns. ``make power-report POWER_RUN=FOLDER`` splits the power of a sign-off run
folder and writes ``build/power/power_report.rst``, and ``make shift-power`` runs the shift simulation with
a dump of every net, checks its clock periods against ``sra_shift.sdc`` and writes
``build/power/shift_power.rst``. Each report also gives every top-level unit and the cell count of each
class, and fails when its groups do not add up to the analysis's total within 0.1 mW.

The static drop of the block's own grid in R13 is 2.10% of VDD and 2.22% of VSS, with each rail fed at
points on the M9 straps under the pads of a 50 um bump array. The specification allows 3% per rail from
the bumps to the cells, and the drop in your grid adds to the block's, so your grid and bumps may drop at
most 0.90% of VDD and 0.78% of VSS at the block's M9 straps.

The memory has a typical view only. Every figure that rests on it is an estimate: the macros' power in
both modes, the timing into and out of the macros (the SRAM stages of the stage slack table included),
and the drop, which carries the macros' current.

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
so the comparison times those paths without derates too. On the layout of R9 they were conservative by up
to 0.94 ps at SS (the latest above flat timing, the earliest below), also at the tables' own load points, so
2 ps leaves about twice that. On R13 the largest difference is 0.92 ps at SS, 0.70 ps at TT and 0.40 ps at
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
``scripts/slack_table.py``) from the layout of run R13 and are copied here unchanged.

Setup slack at SS and hold slack at FF in the ``func`` mode, on the final layout with its extracted parasitics and propagated clocks. Each stage is a pipeline of as many register steps as it has cycles. A step counts one path to each end-group pin that its start group reaches, and a stage adds up the paths of its steps. The worst path is the stage's worst setup path, and slack is in ps.

The turnaround chain adds up to 23 cycles, the turnaround that the bench reported on each of 5 strips.

.. table:: Turnaround chain

   ====================================================== ====== ========== ============ =============== ===== ======== ======= ==================================================================== =================================================================
   stage                                                  cycles cumulative start group  end group       paths setup SS hold FF worst setup start                                                    worst setup end
   ====================================================== ====== ========== ============ =============== ===== ======== ======= ==================================================================== =================================================================
   start pulse after live beat 511                        1      1          beat_accept  start_pulse     1     228.1    57.4    ``u_axis_in.live_count[3]$_SDFFE_PP0P_/QN``                          ``u_axis_in.strip_go$_SDFF_PP0_/D``
   active field loaded from windows 0 to 2                1      2          start_pulse  active_field    7     203.2    56.1    ``u_axis_in.strip_go$_SDFF_PP0_/QN``                                 ``u_fit.strip_start$_SDFF_PP0__clone4/D``
   shift interpolation and phase register (replicated)    3      5          active_field row_source      425   19.6     22.6    ``u_fit.pos_value[1][10]$_SDFFE_PP0P_/QN``                           ``u_fit.row_low[20]$_SDFFE_PP0P_/D``
   live bank address, four SRAM reads, tap select         7      12         row_source   read_data       1448  33.6     22.4    ``u_fit.row_first$_SDFFE_PP0P__clone5/QN``                           ``u_rsmp.g_column[1].fetch_next[10]$_SDFFE_PP0P_/D``
   four-tap multiply, sum, round and clamp                6      18         read_data    sample          3727  15.0     26.2    ``u_rsmp.g_group[0].g_lane[3].u_lane.two_reg[0][3]$_SDFFE_PP0P_/QN`` ``u_rsmp.g_group[0].g_lane[3].u_lane.mid_rows[0][9]$_DFFE_PP_/D``
   quality multiply, partial-sum add, ``m_psum`` register 5      23         sample       output_register 776   16.8     26.3    ``u_rsmp.g_group[0].g_lane[1].u_lane.sample[3]$_DFFE_PP_/QN``        ``u_acc.g_group[0].g_lane[1].a1_sum[8]$_DFFE_PP_/D``
   ====================================================== ====== ========== ============ =============== ===== ======== ======= ==================================================================== =================================================================

.. table:: Window 3 beside the turnaround

   ======================================================= ====== ========== ============ ============= ===== ======== ======= ==================================================================== ===================================================================
   stage                                                   cycles cumulative start group  end group     paths setup SS hold FF worst setup start                                                    worst setup end
   ======================================================= ====== ========== ============ ============= ===== ======== ======= ==================================================================== ===================================================================
   live port register, binning, broadcast to the lag cells 4      4          live_port    broadcast     235   14.0     20.9    ``s_live_tdata[43]``                                                 ``u_axis_in.live_beat_data[43]$_DFF_P_/D``
   lag multiply and window accumulate                      2      6          broadcast    window_sums   1580  33.5     18.4    ``u_corr.g_group[0].g_lag[10].u_lag.product_sum_part[8]$_DFF_P_/QN`` ``u_corr.g_group[0].g_lag[10].u_lag.product_sum[15]$_DFF_P_/D``
   group sum and mean correction                           2      8          window_sums  scores        1275  10.0     17.8    ``u_corr.ref_window_sum[3][6]$_DFF_P_/QN``                           ``u_corr.window_sum[3][12]$_DFF_P_/D``
   argmax over 17 lags, the peak and its neighbours        4      12         scores       peak          716   12.1     22.4    ``u_peak.group_min[0][0]$_DFF_P_/QN``                                ``u_peak.lower_rank[1]$_DFF_P_/D``
   fit operands                                            2      14         peak         fit_operands  528   25.6     15.2    ``u_peak.peak_min[4]$_DFF_P_/QN``                                    ``u_peak.shape_spread[24]$_DFF_P_/D``
   both divides in parallel (radix 4), vertex rounding     4      18         fit_operands peak_result   169   19.3     20.4    ``u_peak.fit_curvature[0][4]$_DFF_P_/QN``                            ``u_peak.u_div_frac.g_step[0].g_remainder.remainder[22]$_DFF_P_/D``
   gain lookup, recursion multiply and add, commit record  4      22         peak_result  new_shift     259   22.1     22.7    ``u_fit.s2_diff[10]$_SDFF_PP0_/QN``                                  ``u_fit.s3_sum[13]$_SDFF_PP0_/D``
   column anchors, written into the active field           4      26         new_shift    window3_field 372   29.6     25.0    ``u_fit.s6_part[3][0]$_SDFF_PP0_/QN``                                ``u_fit.s7_anchor[3][17]$_SDFF_PP0_/D``
   ======================================================= ====== ========== ============ ============= ===== ======== ======= ==================================================================== ===================================================================

.. table:: Pixel path

   ================================================== ====== =============== =============== ===== ======== ======= ==================================================================== =================================================================
   stage                                              cycles start group     end group       paths setup SS hold FF worst setup start                                                    worst setup end
   ================================================== ====== =============== =============== ===== ======== ======= ==================================================================== =================================================================
   ``s_live`` port to the port register               1      live_port       port_register   128   14.0     20.9    ``s_live_tdata[43]``                                                 ``u_axis_in.live_beat_data[43]$_DFF_P_/D``
   binning                                            1      port_register   binned          16    23.8     58.2    ``u_axis_in.live_beat_data[18]$_DFF_P_/QN``                          ``u_bin.x_pair[6]$_DFF_P_/D``
   SRAM write                                         2      port_register   live_macros     1024  161.2    22.4    ``u_axis_in.live_beat_data[117]$_DFF_P_/QN``                         ``u_strip_buf.u_live_b1_m3.ram_wdata[53]$_DFF_P_/D``
   SRAM read                                          3      read_request    read_data       1256  164.9    22.4    ``u_rsmp.live_rd_bank$_SDFF_PP0_/QN``                                ``u_strip_buf.u_live_b1_m3.ram_ce$_DFF_P_/D``
   resampler                                          6      read_data       sample          3727  15.0     26.2    ``u_rsmp.g_group[0].g_lane[3].u_lane.two_reg[0][3]$_SDFFE_PP0P_/QN`` ``u_rsmp.g_group[0].g_lane[3].u_lane.mid_rows[0][9]$_DFFE_PP_/D``
   accumulator                                        5      sample          output_buffer   1032  16.8     26.3    ``u_rsmp.g_group[0].g_lane[1].u_lane.sample[3]$_DFFE_PP_/QN``        ``u_acc.g_group[0].g_lane[1].a1_sum[8]$_DFFE_PP_/D``
   ``m_psum_tdata`` port                              1      output_register m_psum_port     256   35.1     44.4    ``u_psum_io.out_data[0][79]$_SDFFE_PP0P_/QN``                        ``m_psum_tdata[79]``
   ``s_psum`` port, input buffer, partial-sum operand 2      s_psum_port     quality_product 2176  5.4      25.2    ``s_psum_tdata[130]``                                                ``u_psum_io.g_in_entry[1].entry_data[130]$_DFF_P_/D``
   ================================================== ====== =============== =============== ===== ======== ======= ==================================================================== =================================================================
