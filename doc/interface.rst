PSCCH decoder interface
=======================

This page gives what is seen at the ports and registers of ``pscch_dec``. The function behind them is in the
PSCCH decoder specification.

Ports
-----

=================  ===  =====  =========  =====  =============================================================
port               dir  width  clock      edge   meaning
=================  ===  =====  =========  =====  =============================================================
``clk``            in   1                 north  core clock, 900 MHz
``cfg_clk``        in   1                 north  configuration clock, 450 MHz, edges on ``clk`` edges
``rst_n``          in   1      clk        north  core reset, synchronous, active low
``cfg_rst_n``      in   1      cfg_clk    north  configuration reset, synchronous, active low
``re_tdata``       in   64     clk        west   one RE: antenna 0 I [15:0], Q [31:16], antenna 1 I [47:32],
                                                 Q [63:48], 16-bit signed
``re_tuser``       in   7      clk        west   slot number within the frame, 0 to 79, steady for a candidate
``re_tvalid``      in   1      clk        west   AXI4-Stream valid
``re_tlast``       in   1      clk        west   last RE of a candidate
``re_tready``      out  1      clk        west   AXI4-Stream ready
``res_valid``      out  1      clk        east   a result is offered
``res_ready``      in   1      clk        east   the result is taken when both are high
``res_payload``    out  64     clk        east   payload, bit a(i) on bit 63 - i, zero when not decoded
``res_crc_ok``     out  1      clk        east   the CRC-24 passed
``res_passes``     out  2      clk        east   passes used, 1 to 3, or 0 for a candidate not decoded
``axil_awaddr``    in   12     cfg_clk    north  AXI4-Lite write address
``axil_awvalid``   in   1      cfg_clk    north
``axil_awready``   out  1      cfg_clk    north
``axil_wdata``     in   32     cfg_clk    north
``axil_wstrb``     in   4      cfg_clk    north  byte enables
``axil_wvalid``    in   1      cfg_clk    north
``axil_wready``    out  1      cfg_clk    north
``axil_bresp``     out  2      cfg_clk    north  OKAY (0) or SLVERR (2)
``axil_bvalid``    out  1      cfg_clk    north
``axil_bready``    in   1      cfg_clk    north
``axil_araddr``    in   12     cfg_clk    north  AXI4-Lite read address
``axil_arvalid``   in   1      cfg_clk    north
``axil_arready``   out  1      cfg_clk    north
``axil_rdata``     out  32     cfg_clk    north
``axil_rresp``     out  2      cfg_clk    north  OKAY (0) or SLVERR (2)
``axil_rvalid``    out  1      cfg_clk    north
``axil_rready``    in   1      cfg_clk    north
``irq``            out  1      cfg_clk    north  level interrupt
``scan_en``        in   1                 south  scan shift enable, also the clock gates' test enable
``scan_in``        in   8                 south  scan chain inputs
``scan_out``       out  8                 south  scan chain outputs, low until the chains are stitched
=================  ===  =====  =========  =====  =============================================================

Every port is counted from the mean clock arrival at the registers. Port budgets in ``func``: 445 ps in and out
on ``re_*``, 555 ps on ``res_*``, 1,111 ps on ``axil_*`` and ``irq``, and 555 ps on the resets and scan ports.
The 1 GHz grade has 400 ps on ``re_*``, 500 ps on ``res_*``, 1,000 ps on ``axil_*`` and ``irq``, and 500 ps on
the resets and scan ports, with ``clk`` at 1.000 ns and ``cfg_clk`` at 2.000 ns. In ``shift`` every port has 5 ns.

RE stream
---------

A beat is accepted on a rising ``clk`` edge with ``re_tvalid`` and ``re_tready`` both high. ``re_tready`` is low
while the core is in reset, while ``ENABLE`` is 0 and no candidate is partly received, and while both RE buffers
hold candidates. Once a candidate has had a beat accepted, ``re_tready`` stays high until its ``re_tlast``
(beats past the expected count are accepted and dropped), even when software clears ``ENABLE`` meanwhile.
A write of ``ENABLE`` acts on ``re_tready`` from the first ``clk`` edge after the ``cfg_clk`` edge that carries
it out, so a first beat accepted at that edge still starts a candidate. ``re_tuser`` is sampled with the first
beat of each candidate only.

Because ``rst_n`` is registered where it enters, ``re_tready`` is low from the edge after the first edge that
samples ``rst_n`` low. After the reset, the first edge that samples ``rst_n`` high sets the registered reset, and a
beat offered at that time is accepted at the next edge.

Results
-------

A result is offered with ``res_valid`` high and stays unchanged until it is taken on an edge with ``res_ready``
high. ``res_valid`` may rise in the cycle after a result is taken, if the next one is ready. ``rst_n`` clears
``res_valid``; ``cfg_rst_n`` does not.

AXI4-Lite
---------

The ready outputs are registered, so that no input reaches an output through logic alone. The slave raises
``axil_awready`` and ``axil_wready`` together one ``cfg_clk`` edge after it sees ``axil_awvalid`` and
``axil_wvalid`` both high, carries out the write at the next edge after the one that takes it, and answers on
the B channel. It takes no new write while a response waits for ``axil_bready``, so back-to-back writes come at
most one every three cycles. A read is taken in the same way with ``axil_arready``, samples the registers at the
next edge and is answered on the R channel, and no new read is taken while read data waits for ``axil_rready``.
A write and a read may be taken at the same edge. When they name the same register, the read returns the value
from before the write. ``axil_wstrb`` selects the bytes written. The value that a write would leave is checked
as a whole.

A write answers SLVERR and changes nothing when it names a pool setting while ``ENABLE`` is 1 or the core is
busy, when the value it would leave is out of range, or when its address is not in the map. These rules hold for
a write with no strobe set too. Otherwise a write with no strobe set changes nothing and answers OKAY. A write to
STATUS or CODED_BITS answers OKAY and changes nothing. Reserved bits are ignored on a write and read as 0. A
read of an address that is not in the map answers SLVERR with zero data. Addresses are byte addresses, and bits
1:0 are ignored.

After ``cfg_rst_n``, the first ``cfg_clk`` edge that samples it high sets the registered reset, and the slave
sees valids from the next ``cfg_clk`` edge.

Registers
---------

======  =============  ====  ========  ====================================================================
offset  name           type  reset     fields
======  =============  ====  ========  ====================================================================
0x000   CTRL           RW    0         [0] ENABLE
0x004   STATUS         RO    0         [0] BUSY, the core is not idle. [1] RESULT, ``res_valid``
0x008   IRQ_STATUS     W1C   0         [0] FRAME_ERROR, a candidate's beat count differed from B.
                                       [1] DECODE_FAIL, a result was taken with ``res_crc_ok`` 0 and
                                       ``res_passes`` not 0
0x00C   IRQ_ENABLE     RW    0         [0] FRAME_ERROR. [1] DECODE_FAIL
0x010   GEOMETRY       pool  see text  [3:0] PRB_COUNT, 1 to 12, reset 12. [9:8] SYMBOL_COUNT, 1 to 3,
                                       reset 3. [19:16] FIRST_SYMBOL, 0 to 13, reset 1.
                                       [25:24] N_SELECT, 0, 1, 2 for N = 128, 256, 512, reset 2
0x014   DECODE         pool  see text  [1:0] MAX_PASSES, 1 to 3, reset 3. [7:4] LLR_OFFSET, signed,
                                       reset 0
0x018   SCRAMBLE_ID    pool  0         [15:0] N_ID, used for the DMRS and the data scrambling
0x01C   CODED_BITS     RO    648       [9:0] E = 18 x PRB_COUNT x SYMBOL_COUNT
0x100   FROZEN_MASK    pool  0         16 words to 0x13C. Bit b of word w is mask bit 32w + b, and 1 marks
                                       an information bit
======  =============  ====  ========  ====================================================================

A GEOMETRY value is out of range when a count is outside its range, when FIRST_SYMBOL + SYMBOL_COUNT exceeds 14,
or when N_SELECT is 3. A DECODE value is out of range when MAX_PASSES is 0. Writing 1 to a bit of IRQ_STATUS
clears it. When an event and a clearing write of its bit meet in one cycle, the bit stays set. ``irq`` is high
while IRQ_STATUS AND IRQ_ENABLE is not zero. DECODE_FAIL (from release 1.2) is set at the first ``cfg_clk`` edge
after the ``clk`` edge that takes a failed result, and ``irq`` follows it in the same cycle when enabled.
FRAME_ERROR is set at the first ``cfg_clk`` edge after the ``clk`` edge that loads the framing error's result
into the output register, at either phase. A candidate that ``rst_n`` drops before that load sets nothing.

A read samples STATUS at the ``cfg_clk`` edge after it is taken. BUSY is 1 when the core was busy in either of
the two ``clk`` cycles that end one and two edges before that edge, and RESULT changes only to a value that
``res_valid`` has held for both, so a result taken in its first cycle may not show. A pool write is judged on
the same busy value at the edge that carries it out. STATUS.BUSY also covers a finished result that the decoder
holds while an earlier one waits at ``res_valid``.

Where requests meet
-------------------

==========================================================  =============================================
case                                                        outcome
==========================================================  =============================================
write and read of one register in the same cycle            the read returns the value before the write
pool setting written with ``ENABLE`` 1 or the core busy     SLVERR, nothing changes
ENABLE cleared while a candidate is partly received         that candidate is received through
                                                            ``re_tlast`` and decoded, then the core is idle
RE beat at the edge where the registered ``rst_n`` is low    not accepted (``re_tready`` is low)
``rst_n`` while a result waits                              the result is lost, ``res_valid`` falls
``cfg_rst_n`` while a result waits                          the result stays until ``res_ready`` takes it
frame error event and IRQ_STATUS clear in one cycle         the bit stays set
failed result taken (``res_crc_ok`` 0, passes not 0)        DECODE_FAIL is set at the first ``cfg_clk`` edge
                                                            after the edge that takes it, at either phase
framing error's result taken (``res_passes`` 0)             DECODE_FAIL unchanged. FRAME_ERROR was set when
                                                            the result was offered
passing result taken (``res_crc_ok`` 1)                     DECODE_FAIL unchanged
DECODE_FAIL event and its clearing write in one cycle       the bit stays set
failed result taken with the registered ``cfg_rst_n`` low   lost, nothing is set. The same holds when the
                                                            next ``cfg_clk`` edge finds the registered reset
                                                            low
failed result in the first cycle after ``cfg_rst_n``        recorded when taken at the first ``clk`` edge
                                                            after the edge where the registered reset rises
failed result waiting when ``rst_n`` clears ``res_valid``   lost, it is never taken, so nothing is set
failed result taken, then ``rst_n`` alone                   recorded, since ``rst_n`` clears neither the
                                                            status nor the stretched event
result offered while ``res_ready`` is low                   the result holds, the decoder stalls after its
                                                            current candidate
==========================================================  =============================================
