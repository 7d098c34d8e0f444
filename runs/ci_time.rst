CI time with the steps side by side
===================================

``make ci`` ran its 17 steps one after another, and a clean-checkout ``.ci/run`` took 55 to 64 minutes.
Most steps do not read each other's results. The bench checks and the mutant proof need only the sources,
the proof of the synthesized netlist needs only synthesis, and the checks after ``final`` need only the final
layout. The steps now run in three tracks side by side, and a step starts once the steps whose results it
reads have passed:

.. table:: Tracks

   ====== ======================================================================= ===============
   track  steps, in order                                                         threads
   ====== ======================================================================= ===============
   checks lists, model-test, xsim, bench, mutant-proof                            at most 4
   layout synth, floorplan, place, final, layout-signoff                          4, 8, then 6
   side   equiv, check, early, scan-sim, final-checks, equiv-final, views         at most 8
   ====== ======================================================================= ===============

At most 16 threads are asked for at once, for the 5 minutes in which the early sign-off and the bench run
beside the flow. A step whose inputs failed is still counted as failed without running. Each step writes
its own log in ``build/ci/``, which is printed when the step ends, and the run ends with a table of every
step's result and time.

Two steps that run side by side can evaluate the same content stamp at the same time. The stamp rule wrote
the new sum to one shared file, so twelve concurrent evaluations of the synthesis stamp failed eleven times
(``mv: cannot stat 'build/stamps/synth.new'``). The new sum now goes to a file named after the shell's
process, and the same test passes every time.

The layout sign-off is the end of the longest chain. Its two constraint audits (func and shift at SS) wait
for all six timing sessions, and each then runs on one thread for about 20 minutes. With 4 threads the six
sessions ran in two rounds and the audits started 600 s into the step. With 6 threads, which CI gives this
step alone, they started at 300 s.

Measurements
------------

Both runs are ``.ci/run`` in a fresh clone with an empty ``build`` folder and an empty home. Before is
commit a5f1bc9. After is the same commit with this change's Makefile. Other sign-off runs used the machine
during both measurements (load average 5 to 12), so the step times carry a few percent of noise.

.. table:: Step times in seconds

   ============== ====== =====
   step           before after
   ============== ====== =====
   lists          0      1
   bench          552    488
   mutant-proof   286    214
   model-test     9      7
   xsim           0      1
   synth          17     18
   equiv          26     25
   floorplan      4      3
   place          31     28
   early          303    292
   check          10     11
   final          523    513
   scan-sim       12     9
   final-checks   15     11
   equiv-final    56     48
   views          64     57
   layout-signoff 1987   1606
   ``make ci``    3895   2168
   ``.ci/run``    64 min 36 min
   passed         18     18
   ============== ====== =====

After, the layout chain (synth, floorplan, place, final and layout-signoff, 2,168 s) is the whole of
``make ci``. The bench track ended after 711 s and the side track after 687 s, both long before the layout
sign-off. The layout sign-off alone takes 27 minutes, so the 30-minute aim cannot be met by ordering the
steps. It needs shorter constraint audits.

Both runs built the same layout. The synthesized netlist, the placed and final DEF, the final netlist and
the SPEF have equal sha256 sums, the GDS files are equal by KLayout's layout comparison (they differ in
their date records only), and the sign-off lines and figures are the same.

Checks of the new target
------------------------

The target was seen to fail as it must on four bad inputs. With a synthesis command that exits 1, synthesis
failed and equivalence and floorplan were reported ``not run`` and counted as failed. With the model test
killed, that step failed with the make's exit code. With a step's own shell killed, the step had no result
and was counted as failed. With a step left out of the tracks, or placed in two, make stopped before
running anything. The run exited non-zero each time.

Not checked
-----------

- The machine's memory in use peaked at 35 GB during the after run, with another whole sign-off run
  beside it, and at 19 GB during the before run. The memory of the CI run alone was not measured.
- When a step's shell is killed, the step's own make is not, and it runs on to its end.
