First whole sign-off run (R6)
=============================

R6 is the first layout built by ``make final`` from the synthesized netlist to GDS, and the first that was
judged by a whole ``signoff run signoff/sra.toml``, in both modes. Its flow is that of commit 080479c except
that the constraints were still read before the parasitics in the routed stages. It takes the placed design
of R4 through the clock trees, routing, the routed repair, fill and the GDS merge, with three changes from
the hand-run pass R5:

- Every repair times the func and shift modes together, one scene for each mode and corner, so the scan
  shift paths get hold repair. R5 had missed shift hold by up to 82 ps (``scan_in`` to ``SI``).
- The placement buffers every port except the clocks, and ``test_mode`` and ``scan_en`` through a buffer of
  their own (813 cells). R5 had 76 ports without a buffer.
- The notch corner pins stand two M4 tracks (0.096 um) inside the die edge from the floorplan on, so the
  router's line-end rule holds at the notch.

The sign-off run took 94 minutes with ``-j 4``. It ended in SIGNOFF FAIL with 23 checks passed and 6
failed.

.. code-block:: text

   PASS  lock, size, design, placement, grid, lvs, macros, routing, bench, equiv, coverage, parasitics,
         electrical, slack (39 of 39), corners, power, gatesim (24 of 24), exceptions, constrained,
         clocks (16 of 16), sdc (21 of 21), mutants
   FAIL  structure    4 of 6 items passed
   FAIL  crossings    1 of 4 items passed
   FAIL  ir           0 of 2 items passed
   FAIL  drc          3 of 6 items passed
   FAIL  rtl          5 of 6 items passed
   FAIL  record       runs/signoff.csv has no row for sra
   figures: setup_slack_ns=0.001454 hold_slack_ns=0.007649 power_mw=143.15 die_area_um2=50396

Setup and hold are met in both modes at every corner with sign-off's own extraction, and every port has its
buffer. The failures and what was done about them:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - finding
     - action
   * - structure
     - 4 constant outputs (``s_axil_bresp``, ``s_axil_rresp``) and 11 unread inputs (``s_axil_awaddr[1:0]``,
       ``s_axil_araddr[1:0]``, ``s_live_tuser[15:9]``)
     - each is the interface as specified (OKAY responses, word addresses, reserved header bits), so they
       are listed under ``[[allow]]`` with the section of the interface document that defines them
   * - crossings
     - 359 paths between ``clk`` and ``lite_clk`` with no entry; the reset pins reach 138 registers through
       the synchronizer's asynchronous clear; the shift-mode entry matched nothing, because sign-off searches
       the func mode only
     - the clocks are declared related (fixed phase, ``related_clocks``); the reset entry now names the two
       synchronizer stages, and a second entry of scheme other covers the unit copies and the registers
       behind the gated readies and valids, with the reason; the shift-mode entry is gone
   * - ir
     - VDD drop 4.51%, VSS 5.28% (limit 3%), worst at the row ends beside live macro ``u_live_b1_m0``
       (52.2, 145.5), 5 um from the nearest strap on the M1 rail alone
     - M2 rails double the M1 rails, as in the platform's own grid (run R8)
   * - drc
     - M6.W.2 (345 markers), V1.S.3 (120) and V7.M7.EN.1 (59), all at the via stacks that rose from the M5
       straps straight to M8; the deck ran on 105 of 525 windows
     - the grid climbs strap by strap through new M7 straps (run R8)
   * - rtl
     - ten bits of ``u_corr.window_carry`` have no partner by name (the RTL side names them by flat bit
       index), and 73 registers that they feed differ
     - ``u_corr.window_carry*`` is listed under ``[[retimed]]``; synthesis is proved equal to the RTL and
       the final netlist to synthesis (equiv passes)
   * - record
     - no figures recorded yet
     - the next whole run records them with ``--record``

Two figures differ from the plan. The sign-off's power with the workload's activity at TT is 143 mW, twice
the plan's 70 mW, which is what the IR drop analysis now carries. Its core area figure (48,467 um2) is
the box inside the core margin, not the L (38,478 um2).

The flow's own final timing report read setup at -3.4 ps for this layout, against +1.5 ps in sign-off. The
difference came from the port budgets: the constraints were read before the extracted parasitics, so the
reference register of each budget was chosen on unextracted arrivals. The flow now reads the constraints
again after each new set of parasitics (flow/scenes.tcl).
