Gafftopsail-SRA interface
=========================

This document gives everything that ``sra`` shows at its ports and registers: the streams and their
formats, the header, strip sequencing as you see it, the register map, resets, and the outcome wherever two
requests meet on one register or resource. The arithmetic is in the Gafftopsail-SRA specification.

Ports
-----

.. table:: Ports

   ======================== ===== ====== ========== ==================================================
   port                     dir   width  clock      function
   ======================== ===== ====== ========== ==================================================
   ``clk``                  in    1                 core clock, 1.5 GHz
   ``lite_clk``             in    1                 AXI4-Lite clock, 750 MHz, divided from ``clk``
   ``rst_n``                in    1      async      core reset, active low
   ``lite_rst_n``           in    1      async      AXI4-Lite reset, active low
   ``s_live_tdata``         in    128    ``clk``    live strip, one depth of eight A-scans a beat
   ``s_live_tuser``         in    16     ``clk``    header, read on beat 0
   ``s_live_tlast``         in    1      ``clk``    last beat of a strip (checked)
   ``s_live_tvalid``        in    1      ``clk``
   ``s_live_tready``        out   1      ``clk``
   ``s_ref_tdata``          in    128    ``clk``    reference strip, same layout
   ``s_ref_tlast``          in    1      ``clk``    last beat of a strip (checked)
   ``s_ref_tvalid``         in    1      ``clk``
   ``s_ref_tready``         out   1      ``clk``
   ``s_psum_tdata``         in    256    ``clk``    partial sums in, eight 32-bit sums a beat
   ``s_psum_tlast``         in    1      ``clk``    last beat of a strip (checked)
   ``s_psum_tvalid``        in    1      ``clk``
   ``s_psum_tready``        out   1      ``clk``
   ``m_psum_tdata``         out   256    ``clk``    partial sums out
   ``m_psum_tlast``         out   1      ``clk``    set on beat 511 of every strip
   ``m_psum_tvalid``        out   1      ``clk``
   ``m_psum_tready``        in    1      ``clk``
   ``s_axil_awaddr``        in    12     lite_clk   write address (byte address)
   ``s_axil_awvalid``       in    1      lite_clk
   ``s_axil_awready``       out   1      lite_clk
   ``s_axil_wdata``         in    32     lite_clk
   ``s_axil_wstrb``         in    4      lite_clk   byte strobes
   ``s_axil_wvalid``        in    1      lite_clk
   ``s_axil_wready``        out   1      lite_clk
   ``s_axil_bresp``         out   2      lite_clk   always OKAY (0)
   ``s_axil_bvalid``        out   1      lite_clk
   ``s_axil_bready``        in    1      lite_clk
   ``s_axil_araddr``        in    12     lite_clk   read address (byte address)
   ``s_axil_arvalid``       in    1      lite_clk
   ``s_axil_arready``       out   1      lite_clk
   ``s_axil_rdata``         out   32     lite_clk
   ``s_axil_rresp``         out   2      lite_clk   always OKAY (0)
   ``s_axil_rvalid``        out   1      lite_clk
   ``s_axil_rready``        in    1      lite_clk
   ``test_mode``            in    1      static     1 in scan test
   ``scan_en``              in    1      static     1 while chains shift
   ``scan_in``              in    16     both       chain inputs; chain 15 is on ``lite_clk``
   ``scan_out``             out   16     both       chain outputs
   ======================== ===== ====== ========== ==================================================

Streams
-------

All four streams are AXI4-Stream. Pixel p of a beat is ``tdata[16p+15:16p]`` on ``s_live`` and
``s_ref`` and ``tdata[32p+31:32p]`` on ``s_psum`` and ``m_psum``. Beat 2d of a strip holds A-scans 0 to 7
at depth d and beat 2d+1 holds A-scans 8 to 15, so pixel p of beat b is A-scan ``8*(b & 1) + p`` at depth
``b >> 1``. A strip is always 512 beats on every stream.

The header is ``s_live_tuser`` of beat 0. The block reads it while beat 0 is offered, before it accepts the
beat, so you must hold ``tuser`` stable while ``tvalid`` is high, as AXI4-Stream requires. ``tuser`` of the
other beats is ignored.

.. table:: Header (``s_live_tuser`` on beat 0)

   ====== ================ =============================================================
   bits   field            meaning
   ====== ================ =============================================================
   7:0    ``offset``       coarse axial offset, two's complement samples, -128 to 127
   8      ``sof``          start of frame; clears the shift recursion for this strip
   15:9   reserved         ignored
   ====== ================ =============================================================

Every offset in the field's range is accepted. Reference and live rows outside 0 to 255 repeat the edge row.

Sequencing
~~~~~~~~~~

The n-th live strip after the core reset is registered against the n-th reference strip, and its output
takes the n-th strip of partial sums. You can send the reference stream up to two strips ahead of the live
stream, and the partial sums up to eight beats ahead of the output. Live beat 0 waits until its reference
strip is complete, and live beat 511 waits until every output beat of the previous strip has been accepted
and the first four beats of partial sums of this strip are buffered. So the live stream stalls when the reference
or the partial sums are late, and the output of a strip never depends on partial sums of a later one.

The fit turnaround, from the cycle in which live beat 511 is accepted to the cycle in which the strip's first
``m_psum`` beat is valid, is constant and at most 37 cycles. With no backpressure a strip takes 1024 cycles
plus the turnaround with one lane group, as built, and 513 cycles plus the turnaround with two.

``tlast`` is checked, never obeyed. A ``tlast`` that is set on a beat other than 511, or clear on beat 511,
sets the stream's error flag in ``STATUS`` in the cycle after the beat is accepted. The block still counts
512 beats to a strip.

Register map
------------

The AXI4-Lite slave decodes byte addresses 0x000 to 0xFFF with 32-bit registers on word addresses. Address
bits [1:0] are ignored. Every response is OKAY. Reads of unmapped addresses return 0 and writes to them are ignored. Byte strobes are
honoured. The slave takes one write and one read at a time. The write address and data may come in either
order, and the response follows once both have been accepted. Bits outside the listed fields read 0 and are
not stored.

.. table:: Registers

   ============= ======== ====== ============ ==========================================================
   address       name     access reset        fields
   ============= ======== ====== ============ ==========================================================
   0x000         ID       RO     0x5352_0301  [31:16] 0x5352, [15:8] version 3, [7:0] ``LANE_GROUPS``
   0x004         CTRL     WO     0            [0] RESTART, [1] CLEAR; write 1 to issue, reads 0
   0x008         STATUS   RO     0            [0] live ``tlast`` error, [1] reference ``tlast`` error,
                                              [2] partial-sum ``tlast`` error, [3] LOST: the last strip
                                              counted in ``STRIPS`` left out all four windows
   0x00C         STRIPS   RO     0            strips whose last ``m_psum`` beat was accepted, modulo 2^32
   0x010 + 4w    FIT0-3   RO     0            window w of the last committed strip: [15:0] shift C[w]
                                              (1/1024 sample, two's complement), [23:16] quality q[w]
   0x020         OFFSET   RO     0            last committed strip: [7:0] offset, [8] started a frame
   0x024         QFLOOR   RW     0            [7:0] quality floor: a window with q[w] below it is not
                                              accumulated
   0x028         REJECTS  RO     0            windows not accumulated, modulo 2^32
   0x100 + 4i    GAIN0-15 RW     16*i         [8:0] gain of quality band i, 256 = 1; a write whose
                                              32-bit value, after the byte strobes, is above 256 stores
                                              256
   ============= ======== ====== ============ ==========================================================

The ID register reads 0x5352_0302 with two lane groups and 0x5352_0301 with one. Release 1.4 reads
version 3. Releases 1.2 and 1.3 read version 2 and have no ``LOST`` (``STATUS[3]`` reads 0). Release 1.1
and earlier read version 1 and have no ``QFLOOR`` or ``REJECTS``, whose addresses then read 0.

``STATUS``, ``STRIPS``, ``FIT``, ``OFFSET`` and ``REJECTS`` belong to the core clock and are reset by
``rst_n``. ``FIT`` and ``OFFSET`` load one ``clk`` cycle before the strip's first ``m_psum`` beat is valid,
with either lane count. ``GAIN`` and ``QFLOOR`` belong to ``lite_clk`` and are reset by ``lite_rst_n``.

Quality floor
~~~~~~~~~~~~~

A window whose quality q[w] is below ``QFLOOR`` adds nothing to the partial sums of its rows in that strip,
which leave the block as they came in (``sum_out = sum_in``). Every other window adds ``q[w] * pixel`` as
before, so with ``QFLOOR`` at 0 every output equals that of release 1.1. The floor acts on the accumulation
only: the field fit, its recursion and the ``FIT`` registers keep the raw quality. Each strip takes a copy of
``QFLOOR`` together with its copy of the gain table and uses it for all four windows.

``REJECTS`` adds the number of windows that a strip left out (0 to 4) in the cycle after the strip's last
``m_psum`` beat is accepted, the event that ``STRIPS`` counts. CLEAR sets it to zero.

Lost strip
~~~~~~~~~~

``STATUS[3]`` ``LOST`` (release 1.4) belongs to the core clock and is reset by ``rst_n``. Unlike the sticky
error flags in bits 2 to 0, it describes one strip: it is loaded in the cycle after the strip's last
``m_psum`` beat is accepted, the event that counts ``STRIPS`` and ``REJECTS``, with whether that strip left
out all four windows. A ``STATUS`` read within each strip period therefore names the strip without a CLEAR.
A strip with fewer than four windows left out sets it to 0. CLEAR sets it to 0 as it does the other flags,
and an event in the cycle of the CLEAR is counted after it, so ``LOST`` then takes that strip's value. With
``QFLOOR`` at 0 no window is left out and ``LOST`` stays 0, and every other output equals release 1.2's.

Commands
~~~~~~~~

RESTART makes the next strip start a frame, as if its header had ``sof`` set. CLEAR sets the ``STATUS``
flags (``LOST`` too), ``STRIPS`` and ``REJECTS`` to zero. Each command takes effect exactly once, however the two clocks are phased.
A CLEAR acts on the first ``clk`` edge after its ``bvalid`` rises, so a read accepted once ``bvalid`` has
risen reads the cleared values.

Where requests meet
-------------------

.. table:: Outcome of requests on one register or resource

   ======================================== =========================================================
   requests                                 outcome
   ======================================== =========================================================
   GAIN write and a strip's fit             Each strip takes a copy of the table in the cycle after the
                                            one in which its beat 0 is accepted and uses it for all four
                                            windows. A write whose ``bvalid`` rises before that cycle
                                            is in the copy. A write whose ``bvalid`` rises after it is
                                            used from the next strip. Within the one ``lite_clk``
                                            cycle around it, the order is free.
   RESTART and a strip's beat 0             The same rule as a GAIN write: the strip whose beat 0 is
                                            accepted after the response starts a frame, and only that
                                            strip. A RESTART given while no strip is arriving applies to
                                            the next strip.
   QFLOOR write and a strip                 The rule of a GAIN write: the strip takes its copy of the
                                            floor with its copy of the gain table.
   CLEAR and a flag or count event          An event in the same core cycle as the clear is counted
                                            after it, so it stays. A ``REJECTS`` count in that cycle
                                            leaves the strip's left-out windows in the register.
   CLEAR and a LOST event in one cycle      The event is counted after the clear: ``LOST`` takes that
                                            strip's value (1 if it left out all four windows, else 0).
   STATUS read in the cycle of a LOST event The read returns ``LOST`` of the strip before or of the
                                            strip just counted, with the error flags of the same cycle,
                                            never a mix.
   ``rst_n`` alone during traffic           ``LOST`` reads 0 from the second ``clk`` edge after ``rst_n``
                                            falls until the next strip is counted, as the other core
                                            registers do.
   Read and write of one register           A read returns the value before any write that is accepted
                                            in its own ``lite_clk`` cycle or later.
   Read of FIT, OFFSET, STRIPS or REJECTS   Each register returns the old or the new value, never a mix
   during a commit or a count               of the two. Four FIT reads may straddle a commit.
   Reference write and correlator read      Never in one bank at once: a reference strip is written only
                                            into the bank that the correlator has released.
   Live write and resampler read            Never in one bank at once: live strip n+1 is written only
                                            after strip n-1 has left ``m_psum``.
   ======================================== =========================================================

Resets
------

Each reset is asserted asynchronously and must stay low for at least four rising edges of its own clock
(``rst_n`` four ``clk`` edges, ``lite_rst_n`` four ``lite_clk`` edges). That covers the clock gate's latch
cycle and the synchronous reset of every pipeline register. The block leaves reset three rising edges of the
clock after the reset pin rises, and its ready outputs rise on the fourth (``s_live_tready`` once live beat 0
may be accepted). Ready and valid outputs of a
domain are low from the moment its reset is asserted until then, so no transfer completes on a port while
the logic behind it is in reset. The first transfer may be offered in the first cycle after the domain
leaves reset.

The core reset alone drops every strip in flight, on all four streams, and empties the partial-sum buffer.
After it, the block expects beat 0 of a new reference strip, a new live strip and a new strip of partial
sums, and the first live strip starts a frame. The AXI4-Lite slave keeps running, and the gain table keeps
its contents. The core registers (``STATUS``, ``STRIPS``, ``FIT``, ``OFFSET``, ``REJECTS``) read as 0.

The AXI4-Lite reset alone ends any transaction in flight without a response, and returns the gain table and
``QFLOOR`` to their reset values. A command whose response was given at least two ``lite_clk`` cycles before the reset is
carried out, and one given later may be dropped. Strips keep flowing, and each strip whose
beat 0 is accepted after the reset ends uses the reset table and a floor of 0. The strips already
arriving keep the copies that they took.

Neither reset alone creates a command in the other domain.
