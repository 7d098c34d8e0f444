Functional patch
================

The files of this folder, with ``signoff/sra_qfloor.toml``, ``signoff/sra_qfloor_frozen.toml``,
``signoff/sra_spares.toml``, ``signoff/sra_spares_frozen.toml``, ``signoff/sra_lost.toml`` and the
drivers that ``tools/README.rst`` lists, made releases 1.2 to 1.4 as changes to the routed database of
release 1.1. Release 2.0 holds those changes in its sources and builds its layout anew, so the Makefile
includes none of them and CI runs none of them. They run from a checkout of commit ``df17858``
(release 1.4), whose Makefile includes ``eco.mk``, ``spares.mk`` and ``lost.mk``. The bench against
wrong designs of the lost-strip flag, ``lost_wrong.py`` at that commit, is ``scripts/lost_wrong.py``
on main.

A functional ECO adds a small change to a routed database without running the flow again. The patch
tool compares a newly synthesized netlist with the netlist of the database, copies the logic that feeds
each new or changed register from the new netlist into the database, and removes the cells of the
database that the copy replaces. It writes the edits as a script of OpenROAD odb commands and proves the
patched database equal to the new netlist.

Running the patch
-----------------

Run the driver from the top of the checkout with the new netlist and an output folder::

   tools/eco_patch.sh build/real/sra.v build/real

The driver copies the routed database of release 1.1 (``5_eco.odb`` and ``clone_map.csv``, from
``BASE_FLOW``) into ``build/base``, dumps its netlist with ``eco/dump_db.tcl``, runs
``eco/netlist_patch.py`` and then the check below. Add ``--no-check`` to write the patch alone, which
takes about 10 s. Name a register whose next state changed without a new register in its fan-in, for
example one whose cone only changed by a constant, with ``--changed GLOB``; the pattern is matched
against the register name without the type suffix, with plain brackets::

   tools/eco_patch.sh build/mock/sra.v build/mock --changed 'u_csr.read_data?[89]?*'

The exit status is 0 when the patch is written and proved, 1 when the proof fails or gives no answer,
and 2 when the tool refuses its inputs.

.. table:: Files in the output folder

   ====================== ===================================================================
   file                   contents
   ====================== ===================================================================
   ``patch.tcl``          the edits, to source on an open database; it places nothing
   ``manifest.json``      sinks, new and removed cells and nets, moved pins, clock sources
   ``summary.txt``        the sinks with their reasons, the clock sources, counts, the proof
   ``check_hookup.tcl``   clock and scan pins of the new cells, for the check copy only
   ``check/``             the patched copy (``patched.odb``, ``patched.v``), the proof jobs
   ====================== ===================================================================

What the patch does
-------------------

Registers are matched by their instance name without the type suffix that synthesis adds
(``$_SDFF_PP0_`` and the like), clock gates and macros by their full name. The sinks are the registers
and clock gates of the new netlist that the database lacks, the registers and gates whose fan-in reaches
the output of a new register through logic, and those named with ``--changed``. The tool refuses a new
netlist that lacks a register, gate or macro of the database, has other ports, moves a register or gate
of the database to another clock source (a port or a clock gate, traced through the clock tree of the
database), or lets a new register reach an output port, a macro pin or a clock pin through logic.

The data cone of each sink (``ENA`` for a clock gate) is copied from the new netlist once, whatever the
number of sinks it serves. The copy stops at register outputs, which map to the register in the database
or, where the register has clones, to the copy whose output has the fewest loads. It stops at input
ports, which map to the net after the port buffer, and at constants, where each pin gets a tie cell of
its own. New logic cells and nets are named after their originals with the prefix ``qfloor_``
(``_123_`` becomes ``qfloor_123``, and ``qfloor_n123`` for a net). New registers and clock gates keep the
names of the new netlist, and each new register takes the scan master of the same drive and Vt
(``SDFHx1_ASAP7_75t_R`` for ``DFFHQNx1_ASAP7_75t_R``).

The data pin of each changed register and of each of its clones moves to the output of its new cone.
The clock, scan enable and scan input of the new registers stay open, except that a new clock gate
drives the new registers that the new netlist puts on it. The manifest records the clock source of every
new register and gate, so that the clock tree step can connect them. The scan enable of a new clock gate
reads ``test_mode`` after its buffer.

Cells that drive nothing once the pins have moved are then removed, and so are their drivers in turn.
Registers, clock gates, macros, taps, port buffers and cells on a clock net stay. Nets left without pins
are removed with them.

Reuse of existing logic
-----------------------

Before the copy, both netlists are simulated over the boundary they share: the outputs of the registers
that both hold (the clones of a register share its value), the input ports, the macro outputs and the
constants. Every cell is evaluated from the ``function`` of its Liberty file (``LIB_SS`` of the
Makefile), with 1024 random bits per variable. Outputs of new registers, clock gates and anything else
get values of their own, and nets that depend on them are never reused. The registers outside the sinks
must have the same simulated next state on both sides, or the tool refuses the new netlist and asks for
``--changed``.

The copy stops at a net of the new netlist whose simulated value equals that of a database net, or its
complement (through a new ``INVx1_ASAP7_75t_R``), and reads that net instead. Random values cannot tell
address decodes apart, so each match is also simulated exhaustively over the boundary variables of both
cones and is kept only when they number at most 20 and agree. Nets on a clock network and nets that
only feed scan inputs are never reused. When several nets match, the tool takes, in this order:

#. the old data net of the register that the copy serves,
#. the net nearest its data pin in its old cone, counted in cells,
#. the net with the fewest loads, then by name.

The manifest lists each reused net under ``reused_nets`` and counts them under ``reuse_counts``, and
the summary gives the new cells in front of each moved data pin.

Names
-----

The script and the manifest spell names as the database stores them: an escaped Verilog name such as
``\u_csr.rejects[3]$_SDFF_PP0_`` is stored as ``u_csr.rejects\[3\]$_SDFF_PP0_``, while a bit of a
port stays ``s_axil_wdata[3]``. Every name in ``patch.tcl`` is a braced Tcl word, so that neither the
brackets nor the ``$`` are substituted, and the edits use the odb calls (``dbInst_create``,
``dbNet_create``, ``connect``, ``disconnect``, ``dbInst_destroy``), which store the name unchanged. The
check reads the written database back and looks up every new instance by name, and ``write_verilog``
writes them back with their escaped names.

Proof
-----

The check sources ``patch.tcl`` on a copy of the database, writes the database and its Verilog, and
reads the copy back. It then connects, in that copy only, the clock of each new register and gate to its
source and the scan pins of the new registers to a tie-low cell. The proof follows the routed proof of
the flow: ``scan_out`` is taken off both sides, one job compares the new netlist with the patched netlist
with each clone folded into its source, and a second job compares the patched netlist with that folded
copy, with ``scan_en`` and ``test_mode`` held at 0. A job that ends in anything but a pass fails the
check.

``eco/test_netlist_patch.py`` makes four bad copies of a new netlist (a register of the database left
out, a port added, a port left out, a gated register put on the ``clk`` port) and checks that the tool
refuses each::

   python3 eco/test_netlist_patch.py --new build/real/sra.v --dump build/base/base.dump \
       --clones build/base/clone_map.csv --out build/refusals

Spare cell stage
----------------

Release 1.3's stage (``make spares``, ``eco/spares.mk``) adds spare cells to release 1.2's ECO database
before fill. Its scripts source release 1.2's procedures (``eco/qfloor_lib.tcl``) and add their own
(``eco/spares_lib.tcl``).

.. table:: Files of the spare cell stage

   =============================== ==========================================================================
   file                            contents
   =============================== ==========================================================================
   ``eco/spares.tcl``              first pass: clusters, ties, leaf choice, scan stitch, routing
   ``eco/spares_repair.tcl``       second pass: the leaves' rules on the extracted wires, hold on the new
                                   scan links, the check of added buffers
   ``eco/spares_check.tcl``        the spare cells on the final layout, and their hand-off list
   ``eco/test_spares_buffers.tcl`` puts a buffer on an untouched net and expects the buffer check to name it
   ``eco/spares_frozen.py``        writes the frozen table of the sign-off from the chains before and after
   ``eco/spares_picture.py``       draws the clusters over the L
   ``eco/tcl_packages.tcl``        runs a stage script with the system Tcl shell's package path
   =============================== ==========================================================================

The stage writes into ``build/spares/build/flow``: ``5_3_spares`` and ``5_4_spares`` (database, DEF,
SPEF), ``scan_chains.csv``, ``spares_clusters.tsv`` (the cluster points), ``spares_left_out.txt`` (flops
that no leaf took, with each leaf's reason), ``spares_beside.tsv`` (flops that stand beside a leaf's
registers), and in ``reports/``: ``spares_leaves.tsv`` (every leaf tried, taken or refused, with its
figures before, with the load and extracted), ``spares_corners.rpt`` (setup, hold, clock slew and skew
before and after at every corner and mode), ``spares_leaf_paths.rpt`` (the worst paths at the taken
leaves before and after) and ``spares_changes.rpt`` (cells added, removed, resized and moved).

Change in metal onto the spare cells
------------------------------------

Release 1.4's change (``make lost``, ``eco/lost.mk``) adds the lost-strip flag to release 1.3's final
database, fill included, without adding, removing, moving or resizing a cell. It works in a copy patched
with ``eco/qfloor.patch`` and then ``eco/lost.patch`` (``build/lost``), and it runs in three steps.

#. ``make lost-change`` dumps the netlist and the instance places of the start (``eco/lost_dump.tcl``) and
   runs ``eco/lost_cone.py``. The script matches the copy's synthesized netlist with the database as release
   1.2's patch does, with the spare cells left out of the match, and finds the new register and the
   registers whose next state changed. It writes the change as one small module (``change.sv``): the terms
   of ``eco/lost_terms.sv``, read in over the ``QN`` nets of the registers that they name (on the copy of a
   cloned register with the fewest loads), and each changed register's old data net ORed with its term.
   ``tools/spare_map.sh`` synthesizes that module once for each variant of ``LOST_VARIANTS`` with every
   master but the spare masters barred, and the script assigns each mapped cell to the nearest unused spare
   of its master: the new register's cone first, from a ``clk`` spare flop on the tree and a chain nearest
   the registers that its cone reads, then the rest, the farthest first. The variant whose new register's
   cone is smallest and nearest its flop is taken. The edits are written as ``change.tcl`` (spare inputs
   leave their tie net, the data pins move), applied to a copy of the database and proved equal to the
   synthesized netlist by ``tools/spare_prove.sh``, with the new register paired with its spare flop.
#. ``make lost`` runs ``eco/lost.tcl``: it sources ``change.tcl`` on the start database inside an
   incremental global route, routes the nets that the change created, cut or joined with release 1.2's rule
   for pins without access points (``route_changes``), and fails if a cell was added, removed, moved or
   resized. It writes ``5_5_lost`` (database, DEF, SPEF) and reports the corners before and after and the
   worst paths through the taken spares.
#. ``make lost-final`` runs the copy's own final step, whose fill finds no gap, and the copy's checks and
   views follow as before. ``make lost-spares-list`` writes the spare list with the taken spares marked.

``make lost-change-test`` maps a wrong change (``STATUS[3]`` decoded at the ``ID`` address) and expects
the proof to fail. ``make lost-rejects-proof`` proves the ``REJECTS`` add of the patched RTL for every start
value and expects three broken adds to fail (``formal/rejects.mk``). ``make lost-bench-test``
(``eco/lost_wrong.py``) runs the bench's ``tlast`` run on the right design and then on ten wrong designs of
``LOST`` and the ``ID``, each made by an edit of ``rtl/sra_csr.sv`` in a copy, and fails unless the right one
passes and every wrong one fails.

The copy's own proof of the final netlist against the RTL ends without an answer, because the new register
sits in a spare flop under the spare's name. ``make lost-equiv-final`` proves the final netlist equal to the
synthesized netlist with that pair named (``eco/lost_equiv.py`` and ``tools/spare_prove.sh``) after the copy's
``equiv`` has proved the synthesized netlist equal to the RTL.

.. table:: Files of the change in metal

   =============================== ==========================================================================
   file                            contents
   =============================== ==========================================================================
   ``eco/lost.patch``              the RTL, model and bench of release 1.4, applied after release 1.2's
   ``eco/lost_terms.sv``           the new register's next state and the terms of read data bits 3 and 8
   ``eco/lost_cone.py``            matching, mapping, assignment, edits and the proof
   ``eco/lost_dump.tcl``           netlist and instance places of a database
   ``eco/lost.tcl``                the change on the database and its routing
   ``eco/lost_spares.py``          the spare list with the taken spares marked
   ``eco/lost_picture.py``         draws the taken spares, the changed registers and the new wires
   ``eco/lost_wrong.py``           the bench against wrong designs of ``LOST``
   ``eco/lost_equiv.py``           the final netlist against the synthesized one, the spare flop paired
   =============================== ==========================================================================

The folder ``build/lost/build/flow/change`` holds ``change.sv``, one folder for each variant with its mapped
netlist, ``assignment.tsv`` (each mapped cell, the spare that it took and the distance to its farthest load),
``change.json``, ``change.tcl``, ``pairs.csv`` and the proof in ``check/``.
