Release 1.0 from a clean checkout (R12, R13)
============================================

R13 is ``make signoff`` run once, as one command, in a fresh clone of commit dbca83c with an empty
``build`` folder and an empty home directory. It synthesizes the frozen RTL, runs every layout stage to the
merged GDS, runs the design's own checks (layout check, final checks, scan shift simulation, four-state
reset simulation, final-netlist proof, hand-off views with the stage slack table, cell classes) and then
the sign-off's whole run with its release bars (``signoff run signoff/sra.toml --release``). Nothing was run
by hand between the stages. The whole command took 62 minutes on this machine.

R12 was the same command on commit 03a0a45, one commit earlier, and took 67 minutes. Every check passed
but the record check, which failed on one item:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): turnaround_at_freeze
   SIGNOFF FAIL sra (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The locked limits gained the goal ``turnaround_at_freeze`` after R8's record was written, and the renewal
on R11 (``--only placement,routing,power,slack --record``) wrote only those checks' figures. On R12's build,
``signoff run signoff/sra.toml --only bench,placement,goals --record`` added it (23 cycles), with the
bench's and the outline's figures unchanged, and commit dbca83c holds the file. The goals check of that
partial run erred on ``ascans_per_us``, whose formula needs ``period_ns`` from the slack check that the run
left out, and the record was written all the same. R13 is the release run.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    4 of 4 items passed, 110 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 578 s
   PASS  slack        39 of 39 items passed, 804 s
   PASS  corners      11 of 11 items passed, 804 s
   PASS  power        4 of 4 items passed, 1472 s
   PASS  ir           2 of 2 items passed, 1800 s
   PASS  clocks       16 of 16 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 2888 s
   PASS  mutants      2 of 2 items passed, 3129 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout equals R11's. The final DEF and netlist of R12 and R13 have the same sha256 sums as those of
R11 (``final.def`` a8188322cc3279f6..., ``final.v`` bd52f3254b765c20...), so the figures of the record of
R10 and R11 hold for the release, and the record check compared R13's figures with those that R11's and
R12's renewals wrote to ``signoff.csv``. The stage slack table of R13 is byte for byte the one that the
integration notes hold.

.. table:: R13 against R9

   ======================================= ================= ==================================
   figure                                  R9                R13
   ======================================= ================= ==================================
   sign-off setup slack, worst             +11.8 ps          +7.0 ps
   sign-off hold slack, worst (FF)         +9.9 ps           +9.0 ps
   flow final setup / hold, SS and FF      +6.6 / +9.0 ps    +5.6 / +9.2 ps
   cells                                   96,216            85,605
   hold buffers                            14,780            4,276
   utilization of the L, final             68.49%            66.30%
   clk skew at SS (own check)              32.8 ps           28.6 ps
   static drop, VDD / VSS                  1.81% / 2.26%     2.10% / 2.22%
   power at TT, workload                   144.2 mW          141.8 mW
   surviving mutants                       3                 3 (29 of 30 and 18 of 20 caught)
   lines / branches covered                99.8% / 99.7%     99.8% / 99.7%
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
In R13 the report's items give 0 crossings with no entry, 4 on ``reset/rst_n`` and 212 on
``other/rst_n``:

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 110 s
           note: listed with a reason, and not verified: other/rst_n

Hand-off views
--------------

``make views`` ran inside ``make signoff`` and passed. Its summary:

.. code-block:: text

   LEF: 245.916 x 204.930 um, the DEF's die 245.916 x 204.930 um, 20 layers obstructed over the 2 rectangles of the outline
   Ports: 940 signal pins and 2 supply pins in the LEF, 940 ports in sra.v (622 inputs, 318 outputs)

   corner   latest output  port                   earliest output  port                   worst setup  port                   worst hold  port
   ss               673.2  s_axil_rdata[7]                  386.1  scan_out[4]                  317.8  lite_rst_n                  219.6  s_axil_wdata[1]
   tt               453.1  s_axil_rdata[7]                  269.5  scan_out[4]                  209.7  lite_rst_n                  151.1  s_axil_wdata[1]
   ff               328.7  s_axil_rdata[7]                  203.6  scan_out[4]                  152.5  lite_rst_n                  118.0  s_axil_wdata[22]

   Clones: 719 of 222 registers in sra_clones.csv, 719 by name in the netlist, 719 on 16 scan chains

   corner   arcs  largest difference  arc              port
   ss       1806                0.92  latest output    s_axil_rdata[0]
   tt       1806                0.70  earliest output  s_axil_rdata[8]
   ff       1806                0.40  latest output    m_psum_tdata[179]
   Not compared: the setup arcs of lite_rst_n and rst_n, whose flat timing is a set_max_delay bound, not a clock edge
   slack table: turnaround chain 23 cycles, as the bench reported; wrote build/views/sra_slack.rst and build/views/sra_slack.txt

Not done or not checked
-----------------------

- Of the three surviving mutants, only the first is proved equivalent, and only at the unit level.
- The DRC deck ran on the windows that the sign-off samples by default, not on all of them.
- The hand-off views are not read at a top level.
