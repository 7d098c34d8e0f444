Lost-strip flag in metal, release 1.4 (R36 to R38)
===================================================

Release 1.4 adds ``STATUS[3]`` ``LOST`` and ``ID`` version 3 in metal alone, on release 1.3's final database
with its fill (R35's layout, rebuilt by make with R32's final DEF). The change is ``make lost-change``, ``make
lost`` and ``make lost-final`` in the copy ``build/lost``. R36 are the trials of the change and a clean-clone
``make signoff`` of 9ae3d7e that was stopped, R37 the clean-clone ``make signoff`` with ``--record`` of
8e64b3e, and R38 the release run from a clean clone of the release commit.

R36: trials of the change
-------------------------

Each trial ran the mapping, the proof and the routing on release 1.3's final database.

1. The new register's cone as the patch tool of release 1.2 copies it from the synthesized netlist: two
   cells, reading nets of the database with the same function, among them the output of release 1.2's
   ``qfloor_094923`` (``OR3x1``), which the reset clone ``u_core_reset.unit_rst_n[10]`` reaches through two
   inverters with 209 and 139 ps of slew. The spare flop on ``clknet_leaf_168_clk`` caught it 72 ps earlier
   than the reset clone launched it: setup -73.6 ps at SS. The new register's next state is now a term of
   ``eco/lost_terms.sv`` over the registers that it reads (``clear_toggle``, ``clear_seen``,
   ``reset_tail``, the two reset units, ``strip_done`` and ``strip_rejects[2]``), as the RTL writes it.
2. With that term, the assignment took the cells farthest from a free spare first, so the new register's
   cone spread over clusters ``r0c5``, ``r2c5``, ``r3c4`` and ``r3c5`` in seven levels, and
   ``clear_toggle``'s output drove 17.6 fF: setup -211.8 ps at SS. Now the cones of the new registers are
   assigned first, from the spare flop nearest the registers that they read, and the variant whose new
   register's cone is smallest and nearest its flop is taken: the cone went to ``csr`` and ``r1c5`` and
   its path keeps 226.7 ps.
3. The frozen check failed ``layer/M1`` to ``layer/M7`` with the thirteen routing layers under ``layers``:
   the check holds the layers that it names. The change's wires run on M1 to M7 and V1 to V6, and the
   configuration now holds V7, M8, V8 and M9. Restricting the changed nets' global routes to M4 left the
   same layers changed, because the incremental route reroutes each existing net that gains a pin in full.
4. The clean clone of 9ae3d7e (stopped) showed the copy's own proof of the final netlist against the RTL
   ending without an answer: the RTL's ``u_csr.lost`` and the spare flop found no partner (a hint that
   names the pair did not help against the RTL's reference). The proof now runs in two links: the final
   netlist against the synthesized netlist with the pair named (both jobs equivalent), and the copy's
   ``equiv`` of the synthesized netlist against the RTL (equivalent).

R37: the change, the final layout and the sign-off
--------------------------------------------------

Mapping (``build/lost/build/flow/change/change.log``). The patch tool matched 19,511 registers, gates and
macros with the 899 spare cells left out, and found one new register (``u_csr.lost``) and two changed
registers (``u_csr.read_data[3]`` by its fan-in, ``u_csr.read_data[8]`` named). The change module has 20
inputs (the ``QN`` nets of the registers that the terms read, on the clone with the fewest loads, the spare
flop's ``QN`` and the two old data nets) and three outputs. Synthesis onto the spare masters alone, once a
variant:

.. table:: Variants of the mapping

   ======= ======================================= ===== ==================================== ========================
   variant masters left out                        cells new register's cone                  spares from their places
   ======= ======================================= ===== ==================================== ========================
   all     none                                    23    9 cells, up to 17.4 um from the flop 845.4 um in all
   nand    AND2x2, OR2x2                           25    8 cells, up to 8.9 um                390.2 um (taken)
   simple  AND2x2, OR2x2, AOI22x1, OAI22x1, XOR2x2 29    11 cells, up to 16.7 um              833.0 um
   plain   AOI22x1, OAI22x1, XOR2x2                25    11 cells, up to 34.8 um              971.4 um
   ======= ======================================= ===== ==================================== ========================

The ``nand`` variant took 10 ``NAND2x1``, 8 ``NOR2x1``, 5 ``INVx1``, one ``OAI22x1`` and one ``XOR2x2`` from
clusters ``csr`` (9), ``r1c5`` (6), ``r0c5`` (5), ``r2c5`` (4) and ``r3c5`` (2), and ``LOST`` took
``spare_csr_sdf_1`` (clock leaf ``clknet_leaf_170_clk``, chain 10, position 142). The proof of the patched
database against the synthesized netlist passed both jobs (32 s).

.. table:: Mapped cells and the spares that they took (``change/assignment.tsv``; reach is the distance to the farthest load)

   =============================== ======= ==================== ======= ================= ===== ========== ============
   mapped cell                     master  spare                cluster place (um)        loads reach (um) cone
   =============================== ======= ==================== ======= ================= ===== ========== ============
   ``_23_``                        NAND2x1 spare_csr_nand2_1    csr     142.020, 48.870   1     33.5       read data
   ``_24_``                        NAND2x1 spare_r2c5_nand2_1   r2c5    142.020, 64.260   1     48.9       read data
   ``_25_``                        NOR2x1  spare_r0c5_nor2_1    r0c5    143.154, 15.390   1     48.9       read data
   ``_26_``                        INVx1   spare_csr_inv_1      csr     142.938, 49.140   1     0.5        new register
   ``_27_``                        NAND2x1 spare_r1c5_nand2_0   r1c5    142.506, 40.770   1     26.5       read data
   ``_28_``                        NAND2x1 spare_r0c5_nand2_0   r0c5    142.560, 14.580   1     0.4        read data
   ``_29_``                        NOR2x1  spare_r0c5_nor2_0    r0c5    142.884, 14.310   1     50.0       read data
   ``_30_``                        NAND2x1 spare_r2c5_nand2_0   r2c5    141.696, 64.260   1     49.2       read data
   ``_31_``                        INVx1   spare_r0c5_inv_1     r0c5    143.640, 15.120   1     0.9        read data
   ``_32_``                        NAND2x1 spare_r0c5_nand2_1   r0c5    142.884, 14.580   1     51.3       read data
   ``_33_``                        NOR2x1  spare_r2c5_nor2_1    r2c5    142.884, 65.880   2     26.5       read data
   ``_34_``                        NAND2x1 spare_r1c5_nand2_1   r1c5    140.994, 39.420   2     51.6       read data
   ``_35_``                        NAND2x1 spare_r3c5_nand2_1   r3c5    138.456, 90.990   1     51.7       read data
   ``_36_``                        NOR2x1  spare_r1c5_nor2_1    r1c5    144.612, 39.690   1     24.7       read data
   ``_37_``                        XOR2x2  spare_csr_xor2_0     csr     144.504, 48.600   1     2.8        new register
   ``_38_``                        NAND2x1 spare_csr_nand2_0    csr     141.696, 48.870   1     7.8        new register
   ``_39_``                        INVx1   spare_csr_inv_0      csr     142.776, 49.140   1     0.7        new register
   ``_40_``                        NOR2x1  spare_r1c5_nor2_0    r1c5    143.586, 41.310   1     7.9        new register
   ``_41_``                        NOR2x1  spare_csr_nor2_1     csr     142.452, 49.140   1     1.0        new register
   ``_42_``                        OAI22x1 spare_csr_oai22_0    csr     143.370, 49.410   1     1.3        new register
   ``_43_``                        NOR2x1  spare_csr_nor2_0     csr     142.128, 49.140   1     2.2        new register
   ``_44_``                        INVx1   spare_r1c5_inv_1     r1c5    142.830, 40.230   1     51.0       read data
   ``_45_``                        NOR2x1  spare_r2c5_nor2_0    r2c5    142.344, 64.260   1     24.3       read data
   ``_46_``                        INVx1   spare_r1c5_inv_0     r1c5    143.046, 39.960   1     2.6        read data
   ``_47_``                        NAND2x1 spare_r3c5_nand2_0   r3c5    138.132, 90.990   1     49.1       read data
   ``u_csr.lost$_SDFFE_PP0P_``     SDFHx1  spare_csr_sdf_1      csr     139.968, 49.410   2     10.8       new register
   =============================== ======= ==================== ======= ================= ===== ========== ============

.. image:: img/r37_lost_block.png
   :width: 600
   :alt: The L with its macros in blue and the spare cells in dark red; along the east edge of the west leg the spare gates that the change took in yellow, the spare flop in green, the two read data registers in cyan and the new nets' wires in white

.. image:: img/r37_lost_region.png
   :width: 250
   :alt: The region of the change, from cluster r0c5 at the bottom to r3c5 at the top, with the new nets' wires

Edits and routing (``logs/5_5_lost.log``): 25 spare gates taken, 3 data pins moved (the two read data
registers and the spare flop), 50 nets created, cut or joined (``lost_altered.txt``): 25 new nets, the
tie nets of five clusters, the output nets of the 17 registers that the terms read, the spare flop's output
(its scan link, which the new logic now reads too) and the old data nets of the two read data registers. The incremental global route removed the wires of five of them (the tie nets) and
reported no congestion; the detailed route left 0 DRC violations in its first round, and no untouched net
was rerouted for a pin without access point. No cell was added, removed, resized or moved.

Worst paths through the taken spares, extracted (``reports/lost_paths.rpt``):

- Setup, ``clk`` (the new register's next state), at SS: 226.7 ps, ``u_csr.clear_toggle`` through
  ``spare_csr_xor2_0``, ``spare_csr_nand2_0``, ``spare_r1c5_nor2_0``, ``spare_csr_nor2_1``,
  ``spare_csr_oai22_0`` and ``spare_csr_nor2_0`` to ``spare_csr_sdf_1``.
- Setup, ``lite_clk`` (the read data), at SS: 53.7 ps to ``u_csr.read_data[8]``, from ``u_csr.strips[8]``
  through release 1.2's read multiplexer, ``spare_r1c5_inv_1`` (10.4 fF, 117 ps of slew) and
  ``spare_r3c5_nand2_0`` (8.4 fF, 150 ps); 148.8 ps to ``u_csr.read_data[3]``.
- Hold at FF: 40.3 ps at ``spare_csr_sdf_1``, 69.1 ps at ``u_csr.read_data[3]``, 112.4 ps at
  ``u_csr.read_data[8]``.

.. table:: Timing, clock slew and skew before and after the change, extracted (``reports/lost_corners.rpt``), ps

   ============== ============= ============= ============= ============= ==============
   scene          setup WNS     hold WNS      clk sinks     other clk     lite_clk sinks
                  before, after before, after slew          tree pins     slew
   ============== ============= ============= ============= ============= ==============
   func SS        2.1, 2.1      27.7, 27.7    59.9, 59.9    82.0, 82.0    31.3, 33.2
   func FF        133.4, 133.4  14.9, 14.0    28.1, 28.1    67.2, 67.2    18.2, 18.2
   func TT        92.6, 92.6    18.9, 18.9    38.5, 38.5    70.9, 70.9    22.0, 22.1
   shift SS       2,589.8,      23.4, 23.4    as func SS    as func SS    as func SS
                  2,589.4
   shift FF       2,780.3,      8.5, 8.5      as func FF    as func FF    as func FF
                  2,780.3
   shift TT       2,714.7,      14.9, 14.9    as func TT    as func TT    as func TT
                  2,714.7
   ============== ============= ============= ============= ============= ==============

Register skew before and after: ``clk`` 30.1, 23.8 and 25.4 ps at SS, FF and TT, unchanged; ``lite_clk``
12.6, 8.1 and 7.5 ps before, 13.8, 8.0 and 8.3 ps after. The ``lite_clk`` clock nets run beside the new
wires, whose capacitance raised their extracted slew and skew a little; the change touched no clock net.

Own checks of the clean clone (``make signoff`` of 8e64b3e): the final checks passed 16 of 16, the scan shift
simulation passed through all 16 chains with ``spare_csr_sdf_1`` in chain 10, the four-state reset
simulation passed (100 and 62 checks), the views passed their checks, the final netlist was proved equal to
the synthesized netlist and that to the RTL (``make lost-equiv-final``), the spare list marks 26 of 899
spares, the proof rejected the wrong change (no answer, exit 2), the ``REJECTS`` proof passed with its three
broken adds rejected, and the ``tlast`` run caught 10 of 10 wrong designs. The final DEF is byte for byte that
of the change's development build.

Sign-off of R37 (``signoff run signoff/sra_lost.toml --record`` in the copy, from ``make signoff
SIGNOFF_RELEASE=--record`` in a clean clone of 8e64b3e, 106 minutes for the whole command):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 1066 s
   PASS  slack        39 of 39 items passed, 1070 s
   PASS  bench        16 of 16 items passed, 2053 s
   PASS  clocks       16 of 16 items passed, 2495 s
   PASS  routing      6 of 6 items passed, 2507 s
   PASS  gatesim      24 of 24 items passed, 3274 s
   PASS  rtl          7 of 7 items passed, 3992 s
           note: not a full proof: 57 of 61085 compare points rest on 20000 random cycles (u_corr.score[149], ...)
   PASS  mutants      2 of 2 items passed, 4100 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra-lost: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check held ports, pins, pin order, outline and the base layers (every cell in its place, fill
included) and found 0 changes on V7, M8, V8 and M9; ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0 and ``nets_rerouted`` 51, the 50 nets of the change and one more (bound 56). The
mutant draw is release 1.3's (29 of 30, 17 of 20, the same four survivors of release 1.1) and holds no mutant
in the new logic. Coverage: lines 99.84%, branches 99.75%.

.. table:: Release 1.4 against release 1.3, sign-off figures (R37 against R32)

   ================================== ==================== ====================
   figure                             release 1.3 (R32)    release 1.4 (R37)
   ================================== ==================== ====================
   setup WNS, hold WNS                +2.3 ps, +6.7 ps     +2.3 ps, +6.7 ps
   power at TT, workload              86.86 mW             86.86 mW
   static drop, VDD and VSS           1.79%, 1.31%         1.79%, 1.31%
   placed cells                       81,325               81,325
   wire length                        568,437 um           569,467 um
   clock slew at TT, worst pin        38.3 ps              38.3 ps
   lite_clk register skew at SS       12.6 ps              13.8 ps (final checks)
   ``ID``                             0x5352_0201          0x5352_0301
   spare cells free                   899                  873
   frozen                             7 of 7               9 of 9
   ================================== ==================== ====================

R38: the release run
--------------------

``make signoff`` from a clean clone of the release commit df17858, which holds R37's rows in
``runs/signoff.csv`` and whose build steps are those of 8e64b3e, with the release bars (103 minutes). The
final DEF is byte for byte that of R37.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 265 s
   PASS  slack        39 of 39 items passed, 677 s
   PASS  equiv        6 of 6 items passed, 1678 s
   PASS  bench        16 of 16 items passed, 2076 s
   PASS  gatesim      24 of 24 items passed, 3113 s
   PASS  rtl          7 of 7 items passed, 3664 s
   PASS  mutants      2 of 2 items passed, 3676 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sra-lost: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures are R37's: setup +2.3 ps, hold +6.7 ps, 86.86 mW, drop 1.79% (VDD), 81,325 cells, 0 cells
added, removed, moved or resized and 51 nets rerouted.

What was not run or not judged: the lock check had nothing to compare in the clones (it passes in the project
checkout); the kit has no antenna rules; the DRC deck judges the windows that sign-off samples, and 74,086
markers in 16 rules that stock blocks break too are not judged; LVS traces metal and vias to the cells' pins
without device extraction; the rtl check rests 57 of 61,085 compare points on random runs.

