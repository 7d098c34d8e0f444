Checks off in test mode and CI on the routed layout, release 2.1 (R42, R43)
============================================================================

Release 2.1 changes no cell of release 2.0. Its RTL turns the assertions of ``sra_ctrl``, ``sra_strip_buf``
and ``sra_fit`` off in test mode, a new bench enters test mode during strip traffic, and CI runs the
sign-off's layout and timing checks on the final layout again. R42 is the rebuilt release 2.0 layout in the
working build, on which the netlist, the layout sign-off checks and the crossing slack were measured. R43 is
the release run from a clean clone of the release commit a3c7f5e.

Cause and fix
-------------

In test mode ``sra_reset_sync`` passes the reset pin straight to its output, so with the pins high the units
run, and every ``sra_clkgate`` is open, so gated registers load on every edge. The units' assertions were
enabled by the unit's registered reset alone. A spell of test mode entered at live beats 384 to 389 of a
strip, with the inputs idle, stopped the simulation in ``sra_fit`` ("window 3 peak outside its own strip")
about 18 edges in, and a spell with random stream valids stopped it in ``sra_strip_buf`` ("live bank 0
column 2 written and read in one cycle") within 4 to 26 edges. The block's outputs were right after every
spell. The enable also fired on the first edge after ``test_mode`` fell, because the unit's reset copy
follows the synchronizer one edge late.

Each of the three units now keeps a register ``checks_on`` that clears while ``test_mode`` is 1 and sets on
an edge where the unit is in reset with ``test_mode`` at 0. Its checks run when ``checks_on``, the unit's
reset and ``test_mode`` at 0 all allow them. Synthesis drops the register with the assertions.

R42: the rebuilt layout
-----------------------

``make final`` in the working build, on the content of commit 5620e39 (release 2.0), then ``make synth``
and ``make final`` again with the mended RTL:

.. table:: Netlist and layout before and after the change (R42)

   ==================================== ======================================================
   item                                 result
   ==================================== ======================================================
   synthesized netlist ``sra.v``        byte for byte the same (sha256 82f0fccc...d0b0)
   ``make final``                       nothing rerun; ``final.def`` the same (928baf97...d40e)
   ``make equiv`` on the new RTL        ``EQUIVALENT (exit 0)``
   sign-off figures of the layout       setup 0.012942 ns, hold 0.012955 ns, cell area
                                        14,141 um2, wire 5.7739e5 um: R40's rows in
                                        ``signoff.csv`` to every printed digit
   ==================================== ======================================================

``make layout-signoff`` (``-j 4``, beside ``make bench``) on that layout, the step that CI runs again::

   PASS  placement    4 of 4 items passed, 52 s
   PASS  routing      6 of 6 items passed, 681 s
   PASS  slack        39 of 39 items passed, 616 s
   PASS  constrained  19 of 19 items passed, 1997 s
   PASS  sdc          21 of 21 items passed, 1998 s
   SIGNOFF PARTIAL sra (not signed off): 12 passed; not run: lock, design, bench, ...

It took 2,005 s. The slack check ended at 616 s. The constraint audits of func and shift at SS, which
sdc, constrained and exceptions read, then ran on one thread each for 22 minutes.

``make bench`` (lock, design, bench, mutants, coverage) passed 5 of 5 in 712 s, with the mutant draw of
release 2.0: 29 of 30 and 17 of 20, the same survivors 1, 96, 104 and 108.

Crossing slack
~~~~~~~~~~~~~~

``make crossing-slack`` times the paths between ``clk`` and ``lite_clk`` with the sign-off's extraction of
each corner, one mode and corner a session. Its worst slack of the whole block is within 0.6 ps of the
sign-off's (func: setup 13.3 ps at SS against 12.9, hold 14.8 ps at FF against 14.2).

.. table:: Worst slack of the crossing paths (ps, func; shift gives the same hold)

   ========================= ======= ======= ======= ====== ====== ======
   paths                     setup   setup   setup   hold   hold   hold
                             SS      TT      FF      SS     TT     FF
   ========================= ======= ======= ======= ====== ====== ======
   ``clk`` to ``lite_clk``   222.9   355.3   427.4   66.0   45.5   31.2
   ``lite_clk`` to ``clk``   90.2    264.2   357.5   92.4   50.3   27.7
   ========================= ======= ======= ======= ====== ====== ======

A skew of 20 ps between the pins leaves 7.7 ps of hold slack on the paths from ``lite_clk`` to ``clk`` at FF
(``u_csr`` gain register to ``u_axis_in.gain_snap``), so the allowance of the integration notes stands.

Test mode bench
~~~~~~~~~~~~~~~

``make test-mode-sim`` streams the three strips of the ``short`` case at full rate and enters test mode at
38 points: live strip 2 beat 384 with idle inputs and with random inputs, strip starts, mid strip, strip
ends, the turnaround, the output of each strip, and a sweep over live strip 1 and the output of strip 1.
Spells toggle ``scan_en`` (18), move the stream valids and ``m_psum_tready`` at random (17), pulse the reset
pins (11) or add a reset of both domains after the spell (17). After each spell the case runs again from
reset and every beat and register is compared::

   test_mode: 38 of 38 spells, 39 rounds, 21 strips and 19861 m_psum beats compared (13468 due), 0 mismatches
   test_mode: 1402 register reads, 8 cut by spells, 189 reset handshake checks, 1141 assertion enable checks, 0 errors
   PASS

With the three units of 5620e39 (``make test-mode-sim TEST_MODE_RTL=DIR
TEST_MODE_DEFINES=NO_ENABLE_READS``) the run stops at the first spell with ``sra_fit.sv:718: window 3 peak
outside its own strip`` for every seed from 1 to 8, and the random spell alone stops in ``sra_strip_buf``.
``make test-mode-sim-fault`` makes such units from the sources, with each check enabled by the unit's reset
alone, and requires both stops. Seeds 1 to 8 pass on the mended RTL. An enable that never turns on, and one
that ignores ``test_mode``, each fail the bench on its enable reads, and a flipped bit in an expected beat or
in an expected ``FIT`` value fails it on the comparison (trials, not committed).

.. table:: Spells that stopped the old units (one run that went on after each error)

   ====================================================== ==================================================
   spells                                                 assertion
   ====================================================== ==================================================
   0, 9, 12: idle, entered at live beats 384 to 388       ``sra_fit``: window 3 peak outside its own strip,
                                                          then window 3 anchors written after row 159
   1, 3, 6, 7, 8, 11, 13 and the random sweep spells      ``sra_strip_buf``: a bank written and read in one
                                                          cycle, 4 to 26 edges into the spell
   2, 4, 5, 10 and the idle sweep spells                  none
   ====================================================== ==================================================

Idle spells stopped the old units only when entered at live beats 384 to 389 of a strip (a sweep of every
beat from 360 to 409 and every eighth elsewhere, in trial copies of the bench). The check of ``sra_ctrl``
never fired, and no check fired after a spell had ended.

R43: the release run
--------------------

``make signoff`` with the release bars from a clean clone of a3c7f5e in ``/work/r43``, where the locked files
lie beside the checkout, with an empty home, took 106 minutes, beside the first CI run below, and ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 785 s
   PASS  routing      6 of 6 items passed, 3026 s
   PASS  gatesim      24 of 24 items passed, 3785 s
   PASS  mutants      2 of 2 items passed, 4757 s
   PASS  rtl          7 of 7 items passed, 4766 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R40's rows (setup 0.012942 ns, hold 0.012955 ns, 89.464 mW). Its synthesized netlist and
final DEF are byte for byte R42's. The design's own checks passed before it, the test mode simulation (38
of 38 spells) and its run on faulty units among them, and the clock slew at every tree pin read 51.5 ps at
worst, 0 pins over 60 ps, as in R40. The ``rtl`` check passed 7 of 7: the units' new enable registers, which
synthesis drops, did not disturb the comparison with the RTL.

CI
--

``.ci/run`` ran twice on clean clones with an empty home. The first, on f3ef3ae beside R43, passed 22 of 22
in 47 minutes. The second, on fd469c1 with nothing else running, passed 22 of 22 in 47 minutes (2,832 s)::

   final               PASS   945 s
   layout-signoff      PASS  1825 s
   equiv-final         PASS    56 s
   bench               PASS   751 s
   mutant-proof        PASS   457 s
   test-mode-sim       PASS     6 s
   test-mode-sim-fault PASS     1 s
   21 passed, 0 failed

The layout track sets the time: synthesis, floorplan, placement and ``final`` take 17 minutes, and the layout
sign-off 30 more. Its timing sessions end about 10 minutes in, and the two constraint audits of func and
shift at SS, which the sdc, constrained and exceptions checks read, take the other 20 on one thread each.
CI took 16 minutes in release 2.0 without this step, so the aim of about 30 minutes is now missed by 17.

.. table:: CI before and after

   ============================== ================= ==================
   figure                         release 2.0       release 2.1
   ============================== ================= ==================
   steps (with the environment)   19                22
   time on a clean clone          16 minutes        47 minutes
   judges the routed slack        no                every mode, corner
   ============================== ================= ==================

Not run
-------

The sign-off's gate-level simulation and the proofs of the final netlist ran in R43 only. The views were not
written again in the working build: the layout is release 2.0's, whose views R40 wrote. No trial checked
that an RTL simulation at the chip level, beyond this block's own bench, runs through test mode.

.. image:: img/r42_final_small.png
   :width: 600

R42's final layout, the layout of R40 and R43 (``make pictures``, scaled to 700 pixels).
