Lane groups from the first synthesis (R1, R2)
=============================================

The whole RTL was synthesized at the slow corner with ``LANE_GROUPS`` at 2 (R1) and at 1 (R2), with the
synthesis script of the project and the functional SDC, four threads each.

.. table:: Cell counts

   ================================ ============ ===========
   figure                           two groups   one group
   ================================ ============ ===========
   cells, macros included           98,834       75,824
   registers                        21,827       18,331
   inverters                        19,294       15,365
   standard-cell area (um2)         14,898       11,602
   worst slack, synthesis report    -118.1 ps    -74.4 ps
   ================================ ============ ===========

The requirements plan about 86,000 placed cells and accept one or two lane groups, and the plan keeps the
value that comes nearest. Two groups came out 15% over and one group 12% under at synthesis. After
placement (R3 for two groups, R4 for one) the figures were 104,889 and 78,463, 22% over and 9% under, so
the block is built with one lane group. The estimate of the plan was low mainly in the peak estimator
(about 9,100 cells against 5,000), the resampler (31,100 against 26,000, mostly row buffers) and the
partial-sum buffers (5,600 against 3,000), and in the inverters behind flip-flops that have only an
inverted output. The planned size in the specification is corrected to about 78,500 placed cells.

One lane group halves the throughput margin. A strip then takes 1024 cycles plus the turnaround, which
the limit allows up to 1,062 cycles, and 1,047 was measured after the back end was changed to start at the
last live beat (R4's RTL). One group also keeps the layout well inside what this machine's sign-off fits
(about 110,000 synthesized cells), where two groups with repair and clock buffers would come close to it.

The figures come from ``build/synth/summary.txt`` of each run:

.. code-block:: text

   cells                    75824
   register                 18331
   inverter                 15365
   area standard (um2)      11601.9
   Vt SL  cells            6846 (9.0%)
   worst setup slack (ps)   -74.4, ideal clocks and fan-out wires
