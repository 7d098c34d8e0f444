Gafftopsail-SRA release notes
=============================

Release 2.1
-----------

Release 2.1 is release 2.0 with the RTL's assertions turned off in test mode. Its netlist and layout are
release 2.0's: the synthesized netlist and the final DEF are byte for byte the same, and the synthesized
netlist is proved equal to the new RTL. The hand-off views of release 2.0 stand.

Changes
~~~~~~~

- RTL: the assertions of ``sra_ctrl``, ``sra_strip_buf`` and ``sra_fit`` check the functional mode alone.
  Each unit's are off while ``test_mode`` is 1 and until the unit has been reset after it (specification,
  Clocks, resets and modes). Before, an RTL simulation of the block or of the chip that used test mode
  stopped on them while the block behaved as documented. Assertions are not synthesized, so no cell changed.
- Tests: ``make test-mode-sim`` enters test mode at 38 points of strip traffic and checks the block from
  reset after each spell. ``make test-mode-sim-fault`` runs it on copies of the three units with each check
  enabled by reset alone, and requires it to stop on their assertions. Both run in CI and in ``make
  signoff``.
- CI: the sign-off's layout and timing checks run on the final layout again (``make layout-signoff``), so
  negative slack in any mode at any corner, a router DRC violation or an unrouted net fails CI unless
  ``signoff/pending`` lists it. CI takes 47 minutes, over its aim of about 30.
- The ECO chain of releases 1.2 to 1.4 (``eco/``, the drivers in ``tools/`` and the configurations of the
  patched copies) is back in the tree, outside the build and CI. It runs at commit df17858.
- Documents: the interface and integration notes say what the RTL does at twelve places where a reader had to
  guess. The 20 ps allowed between the ``clk`` and ``lite_clk`` pins is restated from the crossing paths'
  hold slack on release 2.0's layout (``make crossing-slack``, run R42): 27.7 ps at worst, at FF.

Figures
~~~~~~~

Run R43, ``make signoff`` with the release bars from a clean checkout of the release commit a3c7f5e beside
the locked files, ended in ``SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (106 minutes, lock 3 of 3, record 21 of 21 against R40's
rows) on a final DEF byte for byte R40's. Every figure of release 2.0 holds unchanged. The record of R42 and
R43 gives the runs.

Known limits and open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Those of release 2.0, below.
- CI misses its aim of about 30 minutes by the layout sign-off's constraint audits.
- The test mode bench cannot see an assertion itself. It relies on the simulator stopping at the first
  error, which ``make test-mode-sim`` asks for. It reads the units' assertion enables by their hierarchical
  names, off in each spell and on in each round after it, so a renamed enable fails it.

Release 2.0
-----------

Release 2.0 is the next tape-out of release 1.4's function, cycle for cycle at the ports: ``ID``
0x5352_0301, ``QFLOOR`` and ``REJECTS``, ``STATUS[3]`` ``LOST``. Releases 1.2 to 1.4 were made as a chain of
patched copies on release 1.1's layout. Release 2.0 folds their RTL into ``rtl/`` and builds every layer
again with one flow on the same outline, macro places and orientations, pins, pin order and layers. RTL
freeze 2.0 was declared at the fold (commit 3cf7611).

Changes
~~~~~~~

- RTL: release 1.2's quality floor (``QFLOOR``, the keep bits of the field fit, ``REJECTS``) and release
  1.4's ``LOST`` and ``ID`` version 3 are ordinary RTL in the modules that own their registers (``sra_csr``,
  ``sra_fit``, ``sra_acc``, ``sra_axis_in``, ``sra``). The term module of the change in metal and its spare
  mapping do not carry over. The model, the formal scripts, the bench and the cases are release 1.4's.
- Lock: the lock holds release 1.4's bench (``tb/sra_tb.sv``) and cases (``tests/cases/``, with
  ``floors``), equal to what the patches of releases 1.2 and 1.4 made. Releases 1.0 to 1.4 were checked
  against a lock that held release 1.1's bench; from release 2.0 on the lock holds release 1.4's, so a lock
  check at a 1.x commit now fails on ``tb/``. Their records and release sign-offs stand.
- Spare cells are part of the flow: release 1.3's 53 clusters (the grid and the clusters at ``u_csr``,
  ``u_fit``, the port registers and the partial-sum buffer) are placed and fixed after the floorplan and
  before global placement, every tied input tied low, every spare flop clocked from its domain's ungated
  tree and stitched into the chains by placement. All 108 spare flops are clocked, the north-east corner's
  included, where release 1.3 left four out. ``make spares-check`` checks each spare on the final layout
  against the plan and writes the spare list, a hand-off view again (specification, Spare cells).
- Clock trees: both SDCs limit the slew on every clock path to 60 ps (``set_max_transition
  -clock_path``), and ``make clock-slew`` reads the slew at every pin of both trees at each corner in both
  modes and fails where one is over. The tree builder cuts wires between tree cells at 60 um, tree drivers
  are strengthened where a pin reads over 50 ps on the estimate, the macros' gates and tap buffers are sized
  with their wire and the 25 fF macro pin counted, and the routed repair keeps every tree pin under 54 ps
  (specification, Clock trees).
- Margins: hold repair keeps 15 ps of setup (10 before) and the routed repair aims setup at 15 ps, because
  the input port paths of the partial-sum and stream ports, which hold buffers lengthen, set the worst setup.
  The chains' leaves are swapped where a scan link runs into a later-clocked leaf.
- Make and CI: the 1.x chain, ``eco/`` and the tools that served only releases 1.2 to 1.4
  (``tools/eco_patch.sh``, ``eco_prove.sh``, ``spare_map.sh``, ``spare_prove.sh``) leave main, with the
  configurations ``signoff/sra_qfloor*.toml``, ``sra_spares*.toml`` and ``sra_lost.toml``. ``make signoff``
  runs ``signoff/sra.toml`` with the release bars again, and the lock check applies. CI runs one flow through
  detailed routing with the early run, the layout check, the proof of the last netlist, the clock slew and the
  spare check. The ``REJECTS`` proof (``make rejects-proof``) and the bench against ten wrong designs of
  ``LOST`` (``make wrong-designs``) run on the folded RTL.
- Mutants and coverage were drawn again on the new RTL at the same bars. ``make mutant-proof`` now also
  proves the survivor that keeps column 0 of ``pending_anchor0`` through a reset equal to the field fit
  unit under the block's order of windows and strip start, and shows it differing without that order.

Figures
~~~~~~~

Run R40, ``make signoff`` with ``--record`` from a clean checkout of b3ded2c beside the locked files, ended
in ``SIGNOFF PASS sra: 28 passed`` (85 minutes). Run R41, the release run from a clean checkout of the release commit
14793c3 beside the locked files, ended in ``SIGNOFF PASS sra: 29 passed`` with the release bars (lock 3 of
3, record 21 of 21 against R40's rows, 87 minutes) on a final DEF byte for byte R40's. Against release 1.4 (R37):

- setup +12.9 ps at SS in func (+2.3 ps), hold +13.0 ps at FF in shift (+6.7 ps); every corner and mode
  keeps at least +10 ps of setup and +5 ps of hold;
- clock-path slew at most 51.5 ps at any pin of either tree at SS, 0 of 23,821 pins over 60 ps (82.0 ps and
  36 pins over at SS); ``clk`` skew 22.8 ps at SS (30.1 ps), insertion delay 353.8 ps at SS (324.1 ps);
- 83,259 cells after routing (81,325), 1,848 clock tree buffers (1,546), 6,245 hold buffers (5,720), of
  them 1,386 on scan links (1,605); the L 65.95% used (65.32%), SLVT 8.49%;
- 89.5 mW at TT on the workload (86.9 mW), 12.3 mW of it in the clock trees (10.7 mW); drop 1.78% on
  VDD and 1.34% on VSS;
- 903 spare cells with 108 flops, all clocked (899 with 104);
- CI 16 minutes on a clean clone (19 of 19 steps).

The record of R39 to R41 gives the trials and the full table.

Releases 1.4 (df17858), 1.3 (1622685), 1.2 (708885d), 1.1 (b59443e) and 1.0 (1384de6) stay buildable from
their commits with ``make signoff``.

Known limits and open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two mutant survivors remain argued and not proved, as in release 1.1. Survivor 96 drops the stall term
  of ``u_rsmp``'s ``live_rd_en`` (``sra_rsmp.sv``): ``make mutant-proof`` keeps a trace in which it reads
  the live bank in a stall, so it differs at the unit's read port; the row that it fetches is fetched
  again after the stall, so it is argued equal at the block's outputs, which no proof covers yet. Survivor
  108 sets the reset value of ``u_corr``'s ``first_copy`` (``sra_corr.sv``): a k-induction proof under the
  block's order passed its base case and gave no answer on its induction step within 16 minutes, so it is
  not in ``make mutant-proof``. No bench stimulus in functional mode is known that would kill either. The
  proof of survivor 104 holds under an assumed order of windows and strip start after a reset, which the
  bench's assertions check only in part.
- The cells after routing rose to 83,259 from release 1.4's 81,325, most of it hold buffers of the input
  ports and data paths and the clock tree's buffers; the L is 65.95% used against the bound of 66.5%.
- The chains' leaf swap removed a tenth of the scan-link hold buffers (1,386 against 1,605 in release 1.4).
  On the second trial of R39, most buffers on scan inputs stood on links within one leaf or between leaves
  whose clocks at FF differ by under 5 ps, where the scan input's hold time, not the chain's order, needs
  them.
- The tree stage leaves 15 pins over its 50 ps aim on the estimate, behind two ``ICGx8DC`` gates that have
  no stronger size; on the extracted wires they read under 54 ps.
- ``u_fit``'s ``depth_hold`` clear (``sra_fit.sv``, two lines) is unreachable with one lane group, so line
  coverage is 99.84%.
- The DRC deck runs on the windows that the sign-off samples, as in every release.

Release 1.4
-----------

Release 1.4 adds ``STATUS[3]`` ``LOST``, which tells whether the strip last counted in ``STRIPS`` left out
all four windows, and reads version 3 in ``ID`` (0x5352_0301). The interface document's Lost strip section
gives the rule, and review row LO-1 says why the flag is loaded with each strip and not sticky. With
``QFLOOR`` at 0 ``LOST`` stays 0 and every other output is release 1.2's.

The change was made in metal alone on release 1.3's final database, fill included: no cell was added,
removed, moved or resized. Its logic was synthesized onto the spare masters only, each mapped cell took the
nearest unused spare of its master, and ``LOST`` took a spare ``clk`` flop that was already on the tree and
on a scan chain. ``eco/lost.patch`` holds the RTL, model and bench, and make applies it after release 1.2's
patch to a copy of the project in ``build/lost``. The steps are ``make lost-change`` (mapping, assignment,
edits and their proof), ``make lost`` (the edits on the database and the routing of the changed nets) and
``make lost-final``, and ECO notes in ``eco/README.rst`` describe them. Its sign-off configuration is
``signoff/sra_lost.toml``, run from the copy's root by ``make signoff``. Ports, pins, outline, the turnaround
(23 cycles) and the strip period (1,047 cycles) are release 1.3's.

Changes
~~~~~~~

- RTL: one register ``lost`` in ``sra_csr`` on ``clk``, loaded in the cycle of ``ev_strip_done`` with
  ``strip_rejects[2]`` (the registered left-out count, whose bit 2 marks four), zeroed by a CLEAR without a
  count and by ``rst_n``, and read in ``STATUS[3]``; the ``ID`` version byte is 3.
- Layout: 25 spare gates (10 ``NAND2x1``, 8 ``NOR2x1``, 5 ``INVx1``, one ``OAI22x1`` and one ``XOR2x2``) and
  the spare flop ``spare_csr_sdf_1``, which now holds ``LOST``; the data pins of ``u_csr.read_data[3]`` and
  ``u_csr.read_data[8]`` move to the new logic, whose old data nets stay as one input of it. 50 nets were
  created, cut or joined and routed again, on M1 to M7 and V1 to V6; V7, M8, V8 and M9 are unchanged.
- The spare list ``sra_spares.csv`` marks the 26 spares that the change took (``used``, ``use``).
- Tests: the bench's ``tlast`` run holds the lost-strip sequence, the core reset with ``LOST`` set and the
  STATUS reads and CLEARs swept around ``LOST`` loads, and every STATUS read of every run checks bit 3.
  ``make lost-bench-test`` runs ``tlast`` against ten wrong designs of ``LOST`` and the ``ID``, and
  ``make lost-rejects-proof`` proves the ``REJECTS`` add for every start value (``formal/rejects.mk``),
  rejecting three broken adds, one of which only breaks the carry into bit 8. ``make lost-change-test``
  shows the proof of the changed database failing on a wrong change.
- Equivalence of the final netlist with the RTL runs in two links (``make lost-equiv-final``), because the
  new register sits in a spare flop under the spare's name.
- CI builds release 1.4's copy, its bench with mutants and coverage, its checks and the chain of stages, and
  runs its layout sign-off beside release 1.3's.

Release 1.3 stays at its commit, 1622685, release 1.2 at 708885d, release 1.1 at b59443e and release 1.0 at
1384de6.

Known limits and open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The change reroutes the whole of each existing net that it joins, and those nets reach M7, so the fix
  changes 13 masks (M1 to M7 and V1 to V6). Restricting the global route of the changed nets to M4 changed
  nothing, because the incremental route reroutes a joined net in full. Holding the other nets' wires and
  routing only the new branches in a session of its own was not tried.
- The read data terms decode ``read_word`` from its ten register bits in new gates, although the database
  has decodes of the same words; reusing them would take fewer spares. The taken gates of the read data
  stand up to 51.7 um from their farthest load, in four clusters, and the worst path through them keeps
  53.7 ps of setup on ``lite_clk``.
- The proof of the changed database gives no answer (exit 2), not a difference, on the wrong change of
  ``make lost-change-test``; the test counts any result but a pass as the expected failure.
- The sign-off's mutant draw holds no mutant in the new logic. The ten wrong designs of
  ``make lost-bench-test`` stand in for it, and all ten fail the ``tlast`` run.
- The bench cannot raise a ``tlast`` error flag in the cycle of a ``LOST`` load, so a read that mixes the
  flags of two cycles is tested only with the flags held.
- The open items of release 1.3 below still hold, except ``REJECTS`` bits 8 to 31, which the formal proof
  now covers.

Release 1.3
-----------

Release 1.3 places spare cells into release 1.2's layout, so that a later fix can be made in the metal
layers alone, and changes no function: ports, pins, outline, registers, ``ID`` (0x5352_0201), the turnaround
(23 cycles) and the strip period (1,047 cycles) are release 1.2's. The specification's Spare cells section
says where the 53 clusters stand, what each holds and how the spare flops are clocked and chained, and the
integration notes say how a change in metal uses them.

The spares were added as a stage on release 1.2's ECO database before fill (``make spares``), whose
scripts stay as they were, so make still rebuilds release 1.1's and release 1.2's layouts. The stage works in
a copy of its own, patched as release 1.2's (``build/spares``), in two passes: ``eco/spares.tcl`` places the
clusters, hangs the spare flops on their leaves, stitches them and routes the changed nets, and
``eco/spares_repair.tcl`` checks the leaves on the extracted wires and repairs hold on the new scan links.
Fill, GDS, extraction, the final checks and the views are made again from its database. Its sign-off
configuration is ``signoff/sra_spares.toml``, run from the copy's root by ``make signoff``.

Changes
~~~~~~~

- Spare cells: 899 in 53 clusters, 17 cells each (two ``SDFHx1`` scan flops, two each of ``NAND2x1``,
  ``NOR2x1`` and ``INVx1``, one each of ``AOI22x1``, ``OAI22x1``, ``AND2x2``, ``OR2x2`` and ``XOR2x2``, two
  ``BUFx2``, one ``BUFx4``, one ``TIELOx1``) at RVT, two more ``lite_clk`` flops at ``u_csr``, and four
  ``clk`` flops left out where no leaf met the rules (clusters ``r7c9`` and ``psum``). 104 spare flops are
  clocked and on the scan chains; 155 hold buffers sit on their scan links.
- The stage's own checks: every taken leaf meets the rules of review rows SP-1 and SP-2 on the extracted
  wires, and every buffer that the stage adds stands on a net that the change created or altered (the walk
  goes up through the added buffers to the net that their driver drove before the repair). The final
  layout's spare check (``make spares-check``) checks ties, don't-touch marks, clocks, chains, the leaves'
  rules and the clock slew at every register and macro clock pin in both modes at SS, FF and TT, and writes
  the hand-off list ``sra_spares.csv``. ``make spares-check-test`` shows both checks failing on bad input.
- The ECO stage of release 1.2 now finds tcllib's json package through the system Tcl shell's package path
  (``eco/tcl_packages.tcl``), and ``.ci/run`` installs ``tcl`` and ``tcllib`` where the package is missing.
- CI runs the stage, its final layout, checks and layout sign-off in place of release 1.2's layout sign-off,
  and release 1.2's stage as the start of release 1.3's.

Release 1.2 stays at its commit, 708885d, release 1.1 at b59443e and release 1.0 at 1384de6.

Known limits and open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup keeps 2.3 ps in the sign-off (3.7 ps in release 1.2). The worst path is still ``m_psum_tready`` to
  ``u_psum_io.out_data``, whose input budget counts from the mean clock arrival at the registers; the spare
  flops' own clock pins, late at the ends of their wires, moved that mean, and extraction around the new
  wires did the rest. No path launched from a leaf that took spares is under 20 ps.
- Hold keeps 6.7 ps in the sign-off (7.6 ps), on the scan input of ``u_fit.s7_quality[5]`` in shift at FF,
  captured at a leaf that took spares; the rule keeps 5 ps there.
- The ``lite_clk`` skew is 12.6 ps at SS (5.8 ps in release 1.2), because ``spare_csr_lsdf_0`` is a sink
  that arrives late at the end of its wire; the limit is 33.3 ps.
- The design's 60 ps clock slew limit holds at every register and macro clock pin in both modes at SS, FF
  and TT (59.9 ps at SS, on a leaf without spares). The inputs of trunk buffers and clock gates inside the
  ``clk`` tree reach 82.0 ps at SS, 67.2 ps at FF and 70.9 ps at TT, as in release 1.2; the stage did not
  change them, and no check of the design's own judges them.
- Four spare flops are left out, in the north-east corner (clusters ``r7c9`` and ``psum``), where no ungated
  ``clk`` leaf within reach meets the rules, and two stand up to 20 um from their cluster, beside their
  leaf's registers. A change in metal there needs a flop from a neighbouring cluster.
- Before routing, the stage takes the timer's estimate of a spare pin's change 1.5 times. The estimate is
  large for long wires (87.9 ps of slew for a pin 26.6 um from its leaf), so some leaves may have been
  refused that would have met the rules once routed.
- The frozen check's ``logic`` item excepts the spare cells and the 82 base flops whose scan input now
  comes from a spare flop (``signoff/sra_spares_frozen.toml``, generated). Their next states in functional
  mode are proved equal to the synthesized netlist by the sign-off's equiv check (all 20,922 registers), the
  rtl check passes against the RTL (20,785 of 20,850 registers proved, the rest in 64 random runs), and the
  scan shift simulation passes through their chains.
- The open items of release 1.2 below still hold, among them the untested stuck-at-0 faults on ``REJECTS``
  bits 8 to 31.

Release 1.2
-----------

Release 1.2 adds a quality floor to the accumulation and a counter of the windows that it leaves out. A
window whose quality is below ``QFLOOR`` adds nothing to the partial sums of its rows, ``REJECTS`` counts
such windows, and ``ID`` reads version 2. With ``QFLOOR`` at 0 every output is release 1.1's. The
interface document and the specification's Accumulation section give the rules.

The change was made as a functional ECO on release 1.1's routed database, whose RTL, scripts and flow stay
as they were, so make still rebuilds release 1.1's layout. ``eco/qfloor.patch`` holds the changes of the RTL,
the formal scripts, the model, the bench and a new case, and make applies it to a copy of the project in
``build/qfloor``. The ECO stage (``make qfloor``) patches the routed database before fill, and fill, GDS,
extraction, the final checks and the views are made again from it. Its sign-off configuration is
``signoff/sra_qfloor.toml``, which includes the locked limits, judges the frozen base with its own table,
and is run from the copy's root by ``make signoff``. Ports, pins, outline, turnaround (23 cycles) and strip
period (1,047 cycles) are those of release 1.1.

Changes
~~~~~~~

- RTL: ``QFLOOR`` in ``sra_csr`` (``lite_clk``, gated), a floor copy beside the gain table copy in
  ``sra_axis_in``, one keep bit per window beside each held quality in ``sra_fit``, the lane quality
  registers of ``sra_acc`` loaded with ``keep ? q : 0``, and ``REJECTS`` in ``sra_csr`` (gated), which adds
  the leaving strip's count, registered a cycle ahead, as a 3-bit sum whose carry selects the incremented
  upper bits. 58 new flops and 2 new clock gates.
- ECO stage: the functional patch (``eco/netlist_patch.py``) copies the fan-in cones of the new and changed
  registers from the patched netlist into the database, reusing the database's nets of equal function, and
  removes the cells that they replace. New cells are placed among their loads with every base cell locked.
  New flops and gates hang on the tree net that brings their registers nearest the register median, new
  gates with more than eight registers drive them through clock buffers, and new flops join the nearest scan
  chain of their clock. The routed branch trim of release 1.1 runs again, resizing only where a cell fits in
  place. A second pass repairs on the first pass's extracted wires.
- Bench: ``ID`` expects version 2, and the runs ``gains``, ``stalls`` (seed 2), ``commands`` and ``resets``
  gain phases for the floor, ``REJECTS``, the floor copy around beat 0, CLEAR with a count, a read during a
  count and ``lite_rst_n`` alone in mid-traffic. The case ``floors`` and its model are new.

Release 1.1 stays at its commit, b59443e, and release 1.0 at 1384de6.

Known limits and open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup keeps 3.7 ps in the sign-off (11.3 ps in release 1.1). The worst paths are base paths of
  ``u_psum_io`` whose capture clock moved with the clock trim.
- The clock slew at the registers reaches 59.8 ps at SS in the flow's final report, against the design's own
  limit of 60 ps (50.9 ps in release 1.1). The sign-off's clocks check passes.
- The patch copies the logic of each changed register's D function as synthesized, and reuses database nets
  only where a whole function matches. The lane quality registers take 40 new cells where an AND with the
  keep bit would do. Of the 543 buffers that the ECO added, 366 are driven by 352 nets of the start
  database. The repairs worked only on ends of new or changed registers, but the stage does not check that
  each such net is one that the change altered.
- A bench run cannot reach stuck-at-0 faults on ``REJECTS`` bits 8 to 31, which would need 256 left-out
  windows. The mutant draw has none there.
- The open items of release 1.1 below still hold. Its four mutant survivors are the survivors of release
  1.2's draw too.

Release 1.1
-----------

Release 1.1 is release 1.0's block with its clocks gated for power. Each memory macro takes its clock
through a gate of its own, enabled by its registered request, and every register group of eight or more
bits with one enable takes a gated clock in place of a recirculating multiplexer. Function, ports,
registers, outline, turnaround (23 cycles) and strip period (1,047 cycles) are those of release 1.0. Its
layout is that of run R21, rebuilt from a clean checkout of the release commit by run R22, whose record
gives the verdict lines and the figures. The README's table gives every target.

Changes
~~~~~~~

- ``sra_sram`` gates the macro clock by ``ram_ce`` and the read data register by the pending read. The
  clock tree stage hangs each macro gate at its tap and drives the macro pin through one buffer beside it,
  and a final check fails when a macro is not clocked through its own gate.
- 70 register gates in the accumulator and resampler lanes, the output buffer, the correlator, the field
  fit, the stream ports, the sequencer and the AXI4-Lite registers, each an ``sra_clkgate`` with
  ``test_mode`` on its test enable. Synthesis gives 66,692 cells against 73,689, and the layout 79,437
  against 85,605.
- The gates of the live port and the output buffer open on registered conditions, and the handshake
  selects the load. The gain table copy is taken one cycle after beat 0 instead of in the cycle of beat 0,
  which the Interface's outcome table now states. The order of a GAIN write within one ``lite_clk`` cycle
  of beat 0 was already free.
- The routed repair trims the clock tree branch by branch, clock gates included, and repairs the slew of
  the test controls.
- The flow holds the outline frozen at RTL freeze when the netlist changes.
- New scripted reports: ``make power-report`` (power by group, unit and cell class of a sign-off run),
  ``make shift-power`` (an estimate of the ``shift`` mode's power) and ``scripts/enable_groups.py``.

Release 1.0 stays at its commit, 1384de6, from whose clean checkout run R13 built it with ``make signoff``.
Nothing of release 1.1 changes that commit, so a checkout of it builds release 1.0.

Known limits and open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The crossing search of the sign-off no longer reports the raw reset's crossing to the live stream's
  registers, which a trace of the netlist still finds through the gated ready. The entry leaves them out,
  because a listed name that matches nothing fails it.
- The mutant check keeps four survivors: the ``s3_carry`` reset bit (proved by ``make mutant-proof``), the
  stall term of ``u_rsmp.live_rd_en`` and the column 0 reset of ``u_fit.pending_anchor0`` (argued, as in
  release 1.0), and the reset value of ``u_corr`` ``first_copy``, new in the draw, which only clears the
  live sum a cycle earlier during reset and is argued equivalent, not proved.
- The lanes' stall enables are inactive for the whole workload, so the lanes' gates save no clock power
  there. They remove the multiplexers.
- The scan links carry 1,349 hold buffers against 631, because chains cross between gated and free leaves.
- The ``shift`` power is an estimate from a zero-delay simulation of the scan shift test's patterns.
- The limits of release 1.0 below still hold.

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
