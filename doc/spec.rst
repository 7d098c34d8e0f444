Gafftopsail-SRA specification
=============================

Gafftopsail-SRA is the strip registration and averaging engine of the eye-tracking retinal OCT processor.
It takes repeated B-scans as strips of 16 A-scans by 256 depths, measures how far each strip has moved
axially against a reference strip, shifts the strip back by that amount with sub-sample accuracy, and adds
it, weighted by the quality of the measurement, into running partial sums that live in external memory.
The block is ``sra``, one flat ASAP7 block clocked at 1.5 GHz, with sixteen ``fakeram_256x64`` macros on
an L-shaped outline. The requirements planned about 86,000 placed cells. The first full synthesis gave
75,824 cells with one lane group and 98,834 with two, and placement 78,463 and 104,889 cells, so the block is
built with one lane group, the nearer of the two, and its planned size is corrected to about 78,500 placed
cells (run R4 of the runs record). The sign-off's ``cells`` setting of 172,000 is a ceiling for the size
check, twice the requirements' planned size, and not a plan of its own.

This document is the plan of the block. It fixes the arithmetic bit for bit, the sequencing of strips, the
clocks, resets and modes, the implementation and the floorplan. What you see at the ports and registers is
given in the Gafftopsail-SRA interface document, and the reference model (``model/sra_model.py``) follows
both documents exactly.

Data flow
---------

A strip arrives on ``s_live`` as 512 beats. Beat 2d holds A-scans 0 to 7 at depth d and beat 2d+1 holds
A-scans 8 to 15. The matching reference strip arrives on ``s_ref`` in the same layout, ahead of the live
strip. Partial sums arrive on ``s_psum`` and leave on ``m_psum`` in the same pixel order, eight 32-bit sums
to a beat. Each strip passes through six units.

1. Binning adds each group of four neighbouring A-scans into one column. Column c holds A-scans 4c to 4c+3.
2. The correlator scores 17 axial lags around the coarse offset in four depth windows.
3. The peak estimator picks the best lag of each window, refines it to 1/32 sample and derives a quality.
4. The field fit updates each window's shift by a first-order recursion across strips and interpolates a
   shift for every column and depth.
5. The resampler moves each A-scan by that shift with four-tap cubic convolution.
6. The accumulator adds quality times resampled pixel into the partial sums.

Arithmetic
----------

Every quantity below is an integer. ``>>`` is an arithmetic shift to the right (a floor division by a power
of two), ``clamp(v, lo, hi)`` limits v to the range, and ``floor`` rounds toward minus infinity. Samples are
16-bit unsigned. A strip's sample of A-scan a at depth d is ``live[a][d]`` and of the reference ``ref[a][d]``.

Binning
~~~~~~~

For column c (0 to 3) and depth d, the binned samples are::

    x[c][d] = (live[4c][d] + live[4c+1][d] + live[4c+2][d] + live[4c+3][d]) >> 10
    y[c][d] = (ref[4c][d] + ref[4c+1][d] + ref[4c+2][d] + ref[4c+3][d]) >> 10

Each is the upper eight bits of the 18-bit sum.

Correlation
~~~~~~~~~~~

Let ``off`` be the strip's coarse offset from its header, a signed sample count from -128 to 127. Window w
(0 to 3) covers depths 64w to 64w+63. For each lag L from -8 to +8, with the reference row clamped so that no
address wraps::

    r(d, L)  = clamp(d + off + L, 0, 255)
    P[w][L]  = sum over c = 0..3 and d in window w of x[c][d] * y[c][r(d, L)]
    X[w]     = sum over c and d in window w of x[c][d]
    Y[w][L]  = sum over c and d in window w of y[c][r(d, L)]
    S[w][L]  = P[w][L] - (X[w] >> 8) * Y[w][L]

``X[w] >> 8`` is the window's mean binned live sample (256 terms), so ``S`` is the covariance of the live
and reference windows with the live mean truncated to an integer. The correction multiplies an 8-bit mean by
a 16-bit sum, which keeps a full-width product off the turnaround. ``P`` needs 24 bits, ``S`` 25 bits signed.

Peak estimate
~~~~~~~~~~~~~

For each window, drop the index w::

    Lb   = the lag with the largest S[L]; ties go to the smallest |L|, and between -k and +k to -k
    Smin = the smallest S[L] over all 17 lags

When Lb is -8 or +8, ``frac = 0`` and ``q = 0``. Otherwise, with ``sm = S[Lb-1]``, ``s0 = S[Lb]`` and
``sp = S[Lb+1]``::

    D    = 2*s0 - sm - sp                       curvature, never negative
    frac = 0                                    if D = 0
    frac = sign(sp - sm) * ((floor(32*|sp - sm| / D) + 1) >> 1)     otherwise
    R    = 2*(s0 - Smin)
    q    = 0                                    if R = 0
    q    = floor(255*D / R)                     otherwise

``frac`` is the parabola's vertex in 1/32 sample, rounded half away from zero, and lies in -16 to 16.
``q`` is the sharpness of the peak against the spread of the scores and lies in 0 to 255, because D never
exceeds R. A flat window (a blink) gives ``D = R = 0`` and so ``frac = q = 0``, and neither divide ever sees
a zero divisor. The measured shift of the window, in 1/32 sample, is ``m = 32*Lb + frac``.

Field fit
~~~~~~~~~

Each window keeps a shift ``F[w]`` relative to the coarse offset, in 1/1024 sample (16 bits signed, always
within -8192 to 8192). The gain comes from the 16-entry table ``GAIN`` (9 bits, 256 is a gain of one) by the
upper four bits of the quality::

    g       = GAIN[q >> 4]
    M       = m << 5
    Fold    = 0 at the start of a frame, else F[w] of the previous strip
    F[w]    = Fold + ((g * (M - Fold) + 128) >> 8)

Each strip commits a field of four shifts ``C[w] = F[w]``, the previous strip's field ``Pv[w]`` (equal to
``C[w]`` at the start of a frame), its four qualities ``q[w]`` and its offset. A strip starts a frame when
its header's start-of-frame bit is set, when it is the first strip after the core reset, or when a restart
command is pending at its beat 0 (the interface document gives the rule). The table's reset values are
``GAIN[i] = 16*i``, so that a window of quality under 16 keeps its shift.

Interpolation
~~~~~~~~~~~~~

The shift is interpolated linearly across strips at column granularity, so that the four A-scans of a
column share one shift, and across window centres (depth 64w + 31.5) in depth::

    A[w](c) = Pv[w] + (((C[w] - Pv[w]) * (c + 1)) >> 2)
    s(c, d) = A[0](c)                                      for d < 32
    s(c, d) = A[3](c)                                      for d > 223
    s(c, d) = A[w](c) + (((A[w+1](c) - A[w](c)) * (2k + 1)) >> 7)
              with w = (d - 32) >> 6 and k = (d - 32) & 63, otherwise

Adjacent window shifts differ by at most 16 samples over 64 rows, so the source row advances by 0 to 2 rows
from one output row to the next (0.75 to 1.25 before rounding).

Resampling
~~~~~~~~~~

The output at depth d takes the live strip from depth ``d - off - s/1024``, so that a feature that the
correlator found at ``d + off + L`` in the reference lands at that depth::

    T32 = ((off << 10) + s(c, d) + 16) >> 5       total shift in 1/32 sample, rounded half up
    X32 = (d << 5) - T32
    i   = X32 >> 5                                 integer row
    p   = X32 & 31                                 phase
    row_k = clamp(i - 1 + k, 0, 255) for k = 0..3
    acc = sum over k of h[p][k] * live[a][row_k]
    out = clamp((acc + 128) >> 8, 0, 65535)

Rows past 0 or 255 repeat the edge row. The coefficients ``h`` are the cubic convolution kernel with
a = -0.5, in 1/256, held in a ROM of 32 phases by 4 taps (signed 10 bits). Each is
``floor(256*W(t) + 1/2)`` for the tap's distance t, and the difference of their sum from 256 goes to tap 1
for phases under 16 and to tap 2 otherwise, so that every phase has unit gain. ``model/coefficients.py``
computes the table, and the RTL's ROM is generated from it.

.. table:: Coefficient ROM (taps at rows i-1, i, i+1, i+2)

   ===== ==== ==== ==== ==== ===== ==== ==== ==== ====
   phase h0   h1   h2   h3   phase h0   h1   h2   h3
   ===== ==== ==== ==== ==== ===== ==== ==== ==== ====
   0     0    256  0    0    16    -16  144  144  -16
   1     -4   256  4    0    17    -15  133  155  -17
   2     -7   253  10   0    18    -14  122  166  -18
   3     -10  251  16   -1   19    -13  111  176  -18
   4     -12  247  23   -2   20    -11  100  186  -19
   5     -14  242  31   -3   21    -10  89   196  -19
   6     -16  237  39   -4   22    -9   78   206  -19
   7     -17  230  48   -5   23    -7   68   214  -19
   8     -18  222  58   -6   24    -6   58   222  -18
   9     -19  214  68   -7   25    -5   48   230  -17
   10    -19  206  78   -9   26    -4   39   237  -16
   11    -19  196  89   -10  27    -3   31   242  -14
   12    -19  186  100  -11  28    -2   23   247  -12
   13    -18  176  111  -13  29    -1   16   251  -10
   14    -18  166  122  -14  30    0    10   253  -7
   15    -17  155  133  -15  31    0    4    256  -4
   ===== ==== ==== ==== ==== ===== ==== ==== ==== ====

Accumulation
~~~~~~~~~~~~

Each output row uses the quality of its own depth window in its own strip, ``q[d >> 6]``, and that window's
keep bit, which the quality floor ``QFLOOR`` sets (release 1.2)::

    k[w]    = 1 if q[w] >= QFLOOR, else 0
    sum_out = (sum_in + k[d >> 6] * q[d >> 6] * out) mod 2^32

The product needs 24 bits. Sums wrap, because the memory fabric sizes its repeat count. A window with
``k[w] = 0`` passes the partial sums of its rows through unchanged, and counts once in ``REJECTS``. The field
fit, its recursion and ``FIT`` keep the raw quality, because the gain table already lets a poor window keep
its shift. With ``QFLOOR`` at 0 every keep bit is 1 and the outputs are those of release 1.1.

Each strip copies ``QFLOOR`` with its gain table, in the cycle after its beat 0 is accepted. The keep bit is
made where the window's quality is written, from the quality and that copy: windows 0 to 2 at the end of
the fit pipeline, beside the pending field's qualities, and window 3 with its peak, beside the last
quality. It is held wherever the quality is held, through the same pending and active buffering between
strips, under the same clock gates. The accumulator's lane quality registers take ``k ? q : 0``, so no
multiplier or adder changes. The keep bit of window 3 is written at T+18, as its quality is, and is first
used by output row 192, so it adds no stage to the turnaround chain, whose 23 cycles stay as they are.

``REJECTS`` counts the zero keep bits of the strip whose last ``m_psum`` beat is accepted, in the cycle that
``STRIPS`` counts. The next strip loads its keep bits only after its own beat 511, which waits for that
beat, so the four bits still belong to the leaving strip at the count.

``STATUS[3]`` ``LOST`` (release 1.4) tells whether the strip last counted in ``STRIPS`` left out all four
windows. The strip's left-out count (0 to 4) is already registered a cycle ahead of the ``REJECTS`` add, so
its bit 2 is 1 only for four, and ``LOST`` loads that bit in the cycle of the count::

    LOST <= 0                  while rst_n is low
    LOST <= left_out[2]        in the cycle of a count, whether or not CLEAR comes in it
    LOST <= 0                  in the cycle of a CLEAR with no count
    LOST <= LOST               otherwise

One flop, a few gates for its next state and one term in each of read data bits 3 (``STATUS``) and 8 (the
``ID`` version) make the change. The flop and its next state read registers that are there already, and its
output reaches only the read data register, so no stage of the turnaround chain changes, and its 23
cycles and the strip period stay as they are. With ``QFLOOR`` at 0 no window is left out, ``LOST`` stays 0
and every other output equals that of release 1.2.

Strip sequencing
----------------

The block pairs the n-th live strip after reset with the n-th reference strip. Framing is by count. A
stream's ``tlast`` is only checked (the interface document gives the error flags), so a wrong ``tlast``
never shifts the data.

Three rules set when beats are accepted. Together they keep the turnaround constant under any
backpressure, and with it the strip period given under Throughput.

1. Live beat 0 of strip n, and the priming of its reference window, wait until reference strip n is
   complete in its bank. A late reference strip therefore stalls the live stream and is never read while it
   is being written.
2. Priming reads the 16 reference rows ``off - 8`` to ``off + 7`` (clamped) as soon as the header is offered,
   one row of all four reference macros a cycle. Beat 0 is accepted once priming is done. A header that is
   offered later than the previous strip's turnaround allows stalls beat 0 for the rest of the priming.
3. Live beat 511 of strip n waits until every beat of strip n-1 has been accepted on ``m_psum`` and at least
   the first four beats of partial sums of strip n are buffered from ``s_psum``. Strip n then starts in a resampler that is
   idle, its first output beat meets an empty output path, and the live bank of strip n-1 is free for strip
   n+1.

No ready output reaches the datapath combinationally. The live and reference ports have a registered
ready and no skid buffer, because the ready register is computed one beat ahead from these rules and
nothing behind the port register ever refuses a beat that it has accepted. The partial-sum ports have a
registered ready and buffers, since the output lanes can stall.

A reference strip is accepted into the bank that the correlator released last. The reference stream
therefore stalls when it runs two strips ahead of the live stream. The ``s_psum`` buffer holds 8 beats and
accepts beats of later strips as soon as it has room. The output lanes stall while fewer beats are buffered
than the smaller of four and the beats left in the strip, so the last beats of a strip never wait for beats
of the next.

Throughput
~~~~~~~~~~

The block is built with one lane group. Its live port then accepts a beat every second cycle, and with no
backpressure a strip takes 1024 + t cycles, where t is the turnaround (23 cycles, at most 37). That is 1,047
cycles, or 22.9 million A-scans a second at 1.5 GHz, against the 20 million that the scanner delivers. With
two lane groups a strip takes 513 + t cycles, 535 cycles with a turnaround of 22, or 44.9 million A-scans a
second.

The fit turnaround runs from the cycle in which live beat 511 is accepted to the cycle in which the
strip's first ``m_psum`` beat is valid. Rule 3 makes it independent of backpressure, so the testbench checks
it on every strip of every run.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ============ ============ ============ ==========================================
   clock        port         period (ns)  use
   ============ ============ ============ ==========================================
   ``clk``      ``clk``      0.666667     everything but the AXI4-Lite slave
   ``lite_clk`` ``lite_clk`` 1.333333     AXI4-Lite slave, gain table and commands
   ============ ============ ============ ==========================================

``lite_clk`` is divided from ``clk`` outside the block, and its rising edges fall on every second rising
edge of ``clk``. Paths between the two clocks are timed as synchronous paths. Values cross as held levels,
and events cross as toggles, because a ``clk`` pulse can fall between ``lite_clk`` edges and a ``lite_clk``
strobe is seen on two ``clk`` edges.

Each domain has an active-low reset (``rst_n``, ``lite_rst_n``), asserted asynchronously and released
through a two-stage synchronizer. All other registers reset synchronously, so that every one can be a scan
flop. The synchronizer's output has two kinds of load. The AND gates of the domain's ready and valid outputs
take it directly, so those outputs fall as soon as the reset is asserted. A registered copy for each unit
carries the synchronous reset of all other registers, so every reset net of the bulk logic is a register
output of bounded fanout that layout can buffer. The units therefore enter and leave reset one cycle after
the port gates. The ready registers reset to 0 and rise on the first edge after their unit has left reset,
so no port accepts a transfer while the logic behind it is in reset. Registers behind a clock gate see edges
during reset, because the gate's enable is ORed with the unit's reset. Each domain's registered reset is
also sent to the other domain, so that a toggle crossing loads its receiver's copy without an event while
either side is in reset and for one receiver cycle after it.

``test_mode`` bypasses the synchronizers and holds their flops in reset, so the block leaves test mode in
reset. Its units come out of reset three cycles after ``test_mode`` falls, and the ready outputs rise one
cycle later. The assertions of the RTL check the functional mode alone. In test mode the units run from the
reset pins with every clock gate open, so each unit's assertions are off while ``test_mode`` is 1 and until
the unit has been reset after it.

.. table:: Modes

   ========= ================================================ ==================================
   mode      clocks                                           held
   ========= ================================================ ==================================
   ``func``  ``clk`` at 1.5 GHz, ``lite_clk`` at 750 MHz      ``test_mode`` = 0, ``scan_en`` = 0
   ``shift`` both clock ports at 250 MHz, in phase            ``test_mode`` = 1, ``scan_en`` = 1
   ========= ================================================ ==================================

Scan is full. Every register but the reset synchronizers is a scan flop. Sixteen chains are stitched by
placement, the last of them for ``lite_clk`` alone, so no chain crosses a clock domain. Each chain keeps its
flops once the clock tree exists, but they are stitched again leaf by leaf (see Clock trees).

Implementation
--------------

Units
~~~~~

.. table:: Units and their estimated size at two lane groups

   ======================================== ============================================== ======
   module                                   function                                       cells
   ======================================== ============================================== ======
   ``sra``                                  top, wiring only                               0
   ``sra_axis_in``                          live and reference ports, header capture       3,000
   ``sra_bin``                              live and reference binning                     2,000
   ``sra_corr``, ``sra_corr_lag``           17 lag cells by 4 windows a group              30,000
   ``sra_peak``, ``sra_div``                argmax, parabolic fit, quality, two dividers   5,000
   ``sra_fit``                              recursion, pending field, interpolation        4,000
   ``sra_rsmp``, ``sra_rsmp_lane``          four lanes a group, coefficient ROM            26,000
   ``sra_acc``                              four accumulator lanes a group                 6,400
   ``sra_psum_io``                          partial-sum buffers, skid buffers              3,000
   ``sra_strip_buf``, ``sra_sram``          bank control, SRAM wrappers                    4,000
   ``sra_csr``                              AXI4-Lite registers and gain table             2,500
   ``sra_ctrl``, ``sra_clkgate``,           strip sequencer, clock gates, reset            1,500
   ``sra_reset_sync``
   ======================================== ============================================== ======

``LANE_GROUPS`` (1 or 2, 1 by default) sets the number of lane groups. Group g correlates and resamples
columns g and g+2 on alternate cycles. With one group, the group takes the four columns in turn.

Memories
~~~~~~~~

Live and reference strips each have two banks of four ``fakeram_256x64`` macros
(``u_live_b{0,1}_m{0..3}``, ``u_ref_b{0,1}_m{0..3}``). Macro c of a bank holds column c, four A-scans of
one depth to a 64-bit word, at the depth's address. A bank is written by one strip while the other is read,
so no macro sees a read and a write in one cycle. Every macro sits behind ``sra_sram``, which registers the
address, controls and read data next to it, so a read takes three cycles from the requesting register. The
macro has a typical view only, so timing through it is an estimate.

Turnaround chain
~~~~~~~~~~~~~~~~

.. table:: Turnaround allocation

   ========================================================== ====== ==========
   stage                                                      cycles cumulative
   ========================================================== ====== ==========
   start pulse after live beat 511                            1      1
   active field loaded from windows 0 to 2                    1      2
   shift interpolation and phase register (replicated)        3      5
   live bank address, four SRAM reads, tap select             7      12
   four-tap multiply, sum, round and clamp                    6      18
   quality multiply, partial-sum add, ``m_psum`` register     4      22
   ========================================================== ====== ==========

With one lane group the last stage takes a cycle more, because the accumulator pairs columns 0 and 1 into
one beat, so the turnaround is 23 cycles. The chain may not grow past 37 cycles, because every added cycle
stalls the input.

Windows 0 to 2 are fitted while the strip is still arriving, so the back end starts the strip in the cycle
after live beat 511 is accepted (cycle T), with their part of the field in place. Window 3 goes through the
correlator, the peak estimator and the fit meanwhile.

.. table:: Window 3 after cycle T, two lane groups

   ========================================================== ====== ==========
   stage                                                      cycles cumulative
   ========================================================== ====== ==========
   live port register, binning, broadcast to the lag cells    3      3
   lag multiply and window accumulate                         2      5
   group sum and mean correction                              2      7
   argmax over 17 lags, the peak and its neighbours           4      11
   fit operands                                               2      13
   both divides in parallel (radix 4), vertex rounding        4      17
   gain lookup, recursion multiply and add, commit record     4      21
   column anchors, written into the active field              4      25
   ========================================================== ====== ==========

With one lane group window 3's peak comes a cycle later, at T+18. Its quality is written with the peak, and
its shift is first used for output row 160, hundreds of cycles after the start. The peak must come by T+24,
because it reads the strip record and the gain copy, and the next strip's beat 0 replaces both. That beat is
accepted at T+24 at the earliest, since priming starts only when its header is offered. So the peak
estimator's latency no longer sets the turnaround, and assertions in the RTL check both limits.

Shift and phase registers feed 16 multipliers each and binned samples feed 17 lag cells, so these broadcast
registers are replicated in the RTL behind keep attributes. Placement-driven cloning then splits every
register that still drives more than 24 loads, counted through buffers and inverters, the kept copies and
the stall, valid and bank-select broadcasts included. Loads are grouped by location in groups of at most 20,
because the setup repair after cloning can add a few loads to a register.

Clock gating
~~~~~~~~~~~~

A register that holds its value when it is not loaded takes a gated clock instead of a recirculating
multiplexer wherever eight or more bits share one enable. Every gate is an instance of ``sra_clkgate`` in
the RTL, so that it has ``test_mode`` on its test enable and every chain shifts through it, and synthesis
infers none. A group without a reset ties the gate's reset input off. A group with a synchronous reset
gives its gate the unit's reset, so that the gate is open while the reset lasts. The block has 174 gates:
the 16 macro clocks, the 16 read data registers, the 72 gates of release 1.0 and 70 more in the
accumulator and resampler lanes, the output buffer, the correlator, the field fit, the stream ports, the
sequencer and the AXI4-Lite registers. Groups of fewer than eight bits, and the ``m_psum_tlast`` flags,
which must stay known in test mode, keep their multiplexers.

A gate is clocked about 100 ps ahead of its registers, and its enable has the setup time of the gate's
latch as well. An enable that takes a stream's handshake, whose input delay is 330 to 365 ps, would miss
setup at SS. The gates of the live beat counter, the header, the strip record and the output buffer
therefore open on a registered condition that covers every load (the port ready, or a beat held or
arriving), and the handshake selects the load behind the gate. The gain table copy is taken one cycle after
beat 0, on the registered beat, as the Interface allows.

Clock trees
~~~~~~~~~~~

Both trees are built for the slow corner from the clock ports, through the clock gates, to every register.
The ``lite_clk`` tree is delayed by buffers at its root to the mean insertion delay of the ``clk`` tree, so
that the synchronous paths between the domains see no more skew than a path inside ``clk``. After routing,
the buffers above the earliest and latest ``clk`` leaves are resized where that narrows the spread of
arrivals. The design's own limit on the skew of each tree is 5% of the ``clk`` period (33.3 ps).

The design's own limit on clock slew, 60 ps, holds at every pin of both trees: the inputs and outputs of
the tree's buffers and clock gates as well as the register and macro clock pins, at every corner and in
both modes. Both SDCs state it with ``set_max_transition -clock_path``. From release 2.0 the tree is built
to meet it at SS: the tree builder cuts the wire between any two of its cells at 60 um and aims the register
pins at 50 ps, and then every tree driver whose input or output pins read over 50 ps on the placement
estimate takes the next stronger size of its buffer or gate, round after round, since a stronger driver loads
the net above it. After routing, the routed repair does the same on the extracted wires against 54 ps, and
its resizing for skew refuses any size that takes a pin of the nets above or below the resized cell over
that aim. Release 1.4's tree, built before the limit covered the trunk, left up to 82 ps at the inputs of
its trunk buffers and gates at SS.

The macros are clocked 60 ps ahead of the mean register arrival at SS (about 35 ps at FF). The offset is
chosen from the macro's timing. Its inputs come from registers in ``sra_sram`` next to it and have about
200 ps of setup slack to give, while its 50 ps hold time and the clock uncertainty would otherwise be paid
in delay cells on all 1,200 input pins. The read data gains the offset, on top of the macro's 240 ps
clock-to-output time at SS. A late macro clock, as in the runs up to R9, cost 7,731 hold buffers.

Each macro is clocked through a clock gate of its own in ``sra_sram``, enabled by the registered request
``ram_ce``. The macro's Liberty view charges its clock pin on every edge whatever ``ce_in`` holds, and the
workload requests each macro in about 21% of the cycles, so the gate removes most of the macros' power.
``ram_ce`` is stable for the whole cycle before the edge that it serves, so no edge that the macro needs is
lost. The gate's reset input is tied off, because the request registers run on the ungated clock and the
macro holds no state that a reset clears, and ``test_mode`` opens the gate in shift. The read data register
beside it has a gate of its own, enabled by the pending read.

The tree builder sees none of this. The clock pin of each macro gate is taken off the tree before the tree
is built, and afterwards the gate is hung on the tree net whose arrival, with the delay through the gate,
the wire and the buffer, gives the offset. The taps early enough for that are high in the tree and up to
80 um from the macro. The gate stands at the tap, so that the long wire loads the gate and not the tree
above the registers, and it drives the wire to one buffer at the macro's clock pin, which loads like fifty
registers. The gate starts as ``ICGx4`` and the buffer as ``BUFx8``, and each takes the next stronger size
until the slew at the gate's output, at the buffer's input and output and at the macro's 25 fF clock pin
reads at most 50 ps at SS with the wire counted; the tree stage reports the slew at each macro pin before and
after. A buffer at the tap instead, as the first pass had it, left up to 91 ps of slew at the pin at SS, and
a buffer at each end made the path too slow for the offset. The gate and the buffer keep their places
through repair.

Placement stitches each chain from west to east strips of the layout, before the tree exists. After the
tree is built the flops of each chain are grouped by the leaf net that clocks them and stitched again, leaf
after leaf along the strip, so that a shift path between two flops of one leaf sees no skew and needs no
hold delay. A link from one leaf into the next needs hold delay for the time by which the next leaf is
clocked later, and gains it where the next leaf is clocked earlier. Neighbouring leaves in a chain's order
are therefore swapped where that lowers the summed cost of the links that change, counting a link's length
in microns and 4 um for each picosecond by which it runs into a later leaf. The chain's ports, its clock
domain and its flops stay as placed.

Floorplan
---------

The outline is an L in a bounding box of 1.2 to 1 (width to height), with a notch of 40% of the width and
half the height at the south-east corner, where the tracking unit sits. Utilization is 63% of the L, counted
at the floorplan on the netlist as placed with scan flops. The netlist of the RTL freeze fixed the box at
245.916 by 204.930 um with the notch corner at (147.528, 101.520) um, and the flow settings hold it since,
so a smaller netlist fills the same L below 63%. Signals route on M1 to M7, and M8 and M9 carry power. The router reaches M1 only for pin access,
and clock nets route on M4 to M7.

The macros stand as back-to-back pairs (R0 and MY, 33.4 by 42 um), with a channel of at least 10 um before
every pin face.

- The live banks form a row of four pairs along the bottom of the north band, crossing the notch corner,
  with the resampler lanes directly above them and the accumulator lanes and partial-sum buffers above those,
  under their pins on the north edge. Columns 0 and 2 take the west half of the row and columns 1 and 3 the
  east half.
- The reference banks form two stacks of two pairs along the south edge of the west leg, with their binning
  in the channels.
- The stream port registers and the live binning sit at the west edge. The correlator fills the south part
  of the west leg around the reference stacks.
- The peak estimator and the field fit sit in the middle of the north band, between the two halves of the
  resampler lanes, with the fit at the notch corner where the shifts turn into the lanes. The AXI4-Lite
  registers sit along the notch's west edge.
- With two lane groups, correlator group 1 takes the middle of the north band and the peak estimator the
  north-east of the west leg instead.
- Every region starts at or below 60% density, and the floorplan script reports it.

The power grid has M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9 mesh, each layer joined to the
next. The plan estimated 70 mW for the block. The sign-off's power analysis with the workload's activity at
TT gives 89.5 mW for release 2.0 (run R40), 86.4 mW for release 1.1 (run R20) and gave 141.8 mW for release
1.0 (run R13). The macros take
41.9 mW of it (92.6 mW in release 1.0): the power tables of the memory's Liberty view, 13.9 mW of them on
the gated clock pins, and the specification's 1.6 mW that the analysis adds to each macro. The drop
analysis carries the total. The static drop is analysed with each rail fed at points on the M9 straps
under the pads of a 50 um bump array, against the specification's limit of 3% per rail.

Spare cells
-----------

Spare cells let a later fix be made in the metal layers alone. They change no function: every input of a
spare logic cell and the data input of every spare flop are tied low, no spare output drives logic, and the
spare flops only pass the scan chain through in shift. Release 1.3 placed them into release 1.2's routed
database. From release 2.0 the flow places them: after the macros and the floorplan and before global
placement, so that the placer works round them.

Each cluster holds two scan flops (``SDFHx1``), two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each
of ``AOI22x1``, ``OAI22x1``, ``AND2x2``, ``OR2x2`` and ``XOR2x2``, two ``BUFx2``, one ``BUFx4`` and one
``TIELOx1`` that holds every tied input of the cluster. The cells take the threshold flavour that most cells
of the synthesized netlist use, the regular threshold (RVT). The mix is the plan's: the block's control
logic is registers with an enable or a clear in front (a flop with AOI22 or OAI22, or NAND and NOR pairs),
compares and counters (XOR2, AND2, OR2) and read-data multiplexers (AOI22, NAND2), and the buffers drive a
rewired net across a cluster's reach. The cluster at the AXI4-Lite registers (``u_csr``) holds two
``lite_clk`` scan flops beside its two ``clk`` flops, because the register reads capture there.

Clusters stand in tiles of about 25 um (24.16 by 25.08 um, 10 by 8 over the rows' bounding box). A tile
takes a cluster if at least 5% of it is open to one: on the rows and at least 3 um from the rows' ends, the
macros with their 2.16 um halos, the 10 um pin channels in front of every macro's pin face and the notch.
The cluster stands at the open point nearest the tile's centre. 48 of the 80 tiles qualify; the others lie
in the notch, under the macro rows or in their channels. One more cluster stands at each of ``u_csr``,
``u_fit``, the live port registers (``u_axis_in.live_*``), the reference port registers
(``u_axis_in.ref_*``) and the partial-sum buffer (``u_psum_io``), at the register of the group nearest the
group's centre. Registers have no place before global placement, so a trial global placement, legalized,
finds these five points and is then cleared. The flow legalizes the cells of each cluster next to its point
round the trial's cells and fixes them; in run R40 the 903 spare cells of the 53 clusters stood at most 17.4 um from
their points. Placement writes them to ``spares_plan.csv``.

A spare cell is named ``spare_CLUSTER_TYPE_INDEX``: ``CLUSTER`` is ``rRcC`` for the tile in row R and column
C from the south-west, or ``csr``, ``fit``, ``live``, ``ref`` or ``psum``; ``TYPE`` is ``sdf`` (``clk`` flop),
``lsdf`` (``lite_clk`` flop), ``nand2``, ``nor2``, ``inv``, ``aoi22``, ``oai22``, ``and2``, ``or2``, ``xor2``,
``bufx2``, ``bufx4`` or ``tielo``. The tie net of a cluster is ``spare_CLUSTER_tie``. Every spare logic cell
and tie net is marked don't-touch, so no repair or optimization changes them. The spare flops are not,
because the tree builder stops on a don't-touch sink; no step sizes or moves them, and the final check
compares every spare with the plan.

A spare flop's clock pin is joined to its clock's port net before the tree is built, so it is a sink of its
domain's ungated tree from the start and the tree balances it with the registers. Every one of the 108 spare
flops is clocked, the north-east corner's included, where release 1.3 found no leaf that kept its rules and
left four out. Placement stitches the spare flops into the chains of their clock like every other scan flop,
with ``scan_en`` on their scan enable, and the tree stage orders them with their leaves. The clock tree stage
and scan stitching are the only steps that connect a spare cell.

``make spares-check`` reads the final database and checks every spare against the plan: the same master,
place and orientation, fixed, each tied input on its cluster's tie net, no output driving anything but a
flop's next scan input, a flop's clock on its domain's ungated tree, its scan enable from ``scan_en`` and its
scan input from its chain neighbour. It writes the spare list (name, master, place, orientation, cluster,
type, clock, chain and position), which ``make views`` hands off as ``sra_spares.csv``.
``make spares-check-test`` puts four faults into the database and expects the check to name each.

A metal-only change uses a spare by cutting its inputs from the tie net and wiring them to the new
function, and a spare flop by rewiring its data input: its clock and scan connections already stand. A
used flop keeps its place in the chain, so the chains' lengths and order stay, and its scan output keeps
driving the next flop's scan input as well as the new loads.
