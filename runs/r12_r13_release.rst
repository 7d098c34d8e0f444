Release 1.0 from a clean checkout (R12, R13)
============================================

R13 is ``make signoff`` run once, as one command, in a fresh clone of commit RELEASE_COMMIT with an empty
``build`` folder and an empty home directory. It synthesizes the frozen RTL, runs every layout stage to the
merged GDS, runs the design's own checks (layout check, final checks, scan shift simulation, four-state
reset simulation, final-netlist proof, hand-off views with the stage slack table, cell classes) and then
the sign-off's whole run with its release bars (``signoff run signoff/sra.toml --release``). Nothing was run
by hand between the stages. The whole command took R13_MINUTES minutes on this machine.

R12 was the same command on commit 03a0a45, one commit earlier, and took 67 minutes. Every check passed
but the record check, which failed on one item:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): turnaround_at_freeze
   SIGNOFF FAIL sra (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The locked limits gained the goal ``turnaround_at_freeze`` after R8's record was written, and the renewal
on R11 (``--only placement,routing,power,slack --record``) wrote only those checks' figures. On R12's build,
``signoff run signoff/sra.toml --only bench,placement,goals --record`` added it (23 cycles), with the
bench's and the outline's figures unchanged, and commit RELEASE_COMMIT holds the file. R13 is the release
run.

Result
------

.. code-block:: text

R13_VERDICT_LINES

The layout equals R11's. The final DEF and netlist of R12 and R13 have the same sha256 sums as those of R11
(R13_SAME), so the figures of the record of R10 and R11 hold for the release, and the record check compared
R13's figures with those that R11's and R12's renewals wrote to ``signoff.csv``.

.. table:: R13 against R9

   ======================================= ================= ==================================
   figure                                  R9                R13
   ======================================= ================= ==================================
   sign-off setup slack, worst             +11.8 ps          R13_SETUP
   sign-off hold slack, worst (FF)         +9.9 ps           R13_HOLD
   flow final setup / hold, SS and FF      +6.6 / +9.0 ps    +5.6 / +9.2 ps
   cells                                   96,216            85,605
   hold buffers                            14,780            4,276
   utilization of the L, final             68.49%            66.30%
   clk skew at SS (own check)              32.8 ps           28.6 ps
   static drop, VDD / VSS                  1.81% / 2.26%     R13_IR
   power at TT, workload                   144.2 mW          R13_POWER
   surviving mutants                       3                 R13_MUTANTS
   lines / branches covered                99.8% / 99.7%     R13_COVERAGE
   ======================================= ================= ==================================

.. image:: img/r11_final.png
   :width: 600

Reset crossing entry
--------------------

The sign-off's crossing entry of scheme ``other`` from ``rst_n`` and ``lite_rst_n`` named every register of
``u_axis_in``, ``u_csr`` and ``u_psum_io`` (3,825 registers of R9's netlist with the clones, 26 of them
clock gates). Since commit 09410b4 it names the 212 registers that the crossings report lists: the 86 unit
copies of the two reset synchronizers with their clones, the registers behind the gated readies and valids
of the three streams, the AXI4-Lite handshake and holding registers, and the gain copy's clock gate. With
``u_psum_io.back_ready`` left out, ``--only crossings`` failed on that register (1 crossing with no entry).
In R13:

.. code-block:: text

R13_CROSSINGS

Hand-off views
--------------

``make views`` ran inside ``make signoff`` and passed. Its summary:

.. code-block:: text

R13_VIEWS

Not done or not checked
-----------------------

- Of the three surviving mutants, only the first is proved equivalent, and only at the unit level.
- The DRC deck ran on the windows that the sign-off samples by default, not on all of them.
- The hand-off views are not read at a top level.
