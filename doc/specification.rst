PSCCH decoder specification
===========================

The ``pscch_dec`` block decodes the first-stage sidelink control information carried on the PSCCH of an NR V2X
sidelink receiver, one candidate at a time. Resource elements (REs) arrive from the FFT on a 64-bit AXI4-Stream
port. We estimate the channel from the DMRS, equalize the data REs over both receive antennas, demap them to
6-bit LLRs, recover the mother code and run a successive-cancellation list (SCL) polar decoder with
``LIST_SIZE`` paths. When the CRC-24 fails, the best path is re-encoded and remodulated, used as pilots on every
data RE, and the channel is estimated again from all REs before the next pass. A candidate gets at most three
passes. Each result leaves on a valid/ready port with the 64-bit payload, the CRC status and the number of
passes used.

The block is one flat level on ASAP7 with eight single-port SRAM macros at ``LIST_SIZE`` = 8, timed at 900 MHz
at the SS corner (0.63 V, 100 C). A 1 GHz grade of the same block is described at the end of this page. Ports
and registers are in the PSCCH decoder interface. The reference model in ``model/`` implements every rule below,
and the RTL must match it bit for bit.

Normal operation
----------------

Software programs the pool settings, then sets ``ENABLE``. The FFT streams each candidate as 12 x PRB_COUNT x
SYMBOL_COUNT REs, symbol by symbol and, inside a symbol, in increasing subcarrier order, with ``re_tlast`` on
the last RE. ``re_tuser`` carries the slot number within the frame and must be steady through the candidate.
It is captured with the first accepted beat and stays with the candidate's RE buffer.

Two RE buffers take candidates in turn. While one candidate is decoded, the next one streams into the other
buffer. When both buffers hold candidates, ``re_tready`` is low. A decoded candidate keeps its buffer until its
result moves into the output register, so a result waiting at ``res_valid``, a decoded result held behind it
and one more received candidate stop the input. Every ``re_tlast`` gives exactly one result, in arrival order.
A result waits in the output register until ``res_ready`` takes it, and the decoder stalls meanwhile.

Framing
~~~~~~~

The expected count is B = 12 x PRB_COUNT x SYMBOL_COUNT beats. Beats past B are accepted and dropped. A candidate
whose ``re_tlast`` comes at a count other than B is not decoded: its result has ``res_passes`` = 0,
``res_crc_ok`` = 0 and a zero payload, and the sticky FRAME_ERROR status bit is set, which raises ``irq`` when
enabled. Its result takes no pass. When no earlier candidate is waiting or being decoded and the output register
is free, ``res_valid`` rises at the fifth ``clk`` edge after the edge that accepts its ``re_tlast``.

Decode failure
~~~~~~~~~~~~~~

A result that is taken with ``res_crc_ok`` = 0 after one to three passes (``res_passes`` not 0) sets the sticky
DECODE_FAIL status bit, which raises ``irq`` when enabled, so firmware learns of candidates that failed every
pass without watching the result port. A framing error's result has ``res_passes`` = 0 and sets FRAME_ERROR
only, so one bad candidate never raises both bits. DECODE_FAIL was added in release 1.2.

The event is taken on ``clk`` and stretched to two ``clk`` cycles like the frame error, so DECODE_FAIL is set at
the first ``cfg_clk`` edge after the ``clk`` edge that takes the result, at either phase of the clock pair.

Settings
~~~~~~~~

The pool settings (PRB and symbol counts, first symbol, N, passes allowed, LLR offset, scrambling identity and
the 512-bit frozen-bit mask) may only be written while ``ENABLE`` is 0 and the core is idle. Any other write to
them is refused with SLVERR and changes nothing. The core is idle when no candidate is being received, both RE
buffers are empty and the decoder has no work. A result waiting at ``res_valid`` does not count as work.

Clearing ``ENABLE`` stops acceptance at a candidate boundary. A candidate that has had at least one beat
accepted is received through its ``re_tlast``, every held candidate is decoded and gives its result, and the
core then reports idle. Only a reset abandons candidates.

E, the number of coded bits, is not a setting. Every non-DMRS RE of the PSCCH carries two coded bits, so
E = 18 x PRB_COUNT x SYMBOL_COUNT, shown in a read-only register. A separate E register could only disagree
with the counts.

Numbers and rounding
--------------------

All arithmetic is on two's complement integers. Two operators are used throughout.

* ``rnd(x, k)`` is ``floor((x + 2^(k-1)) / 2^k)`` for k >= 1 (half-up, towards plus infinity on a tie), and
  ``x * 2^(-k)`` for k <= 0.
* ``satW(x)`` clamps x to the range of a W-bit signed number. LLRs are the exception: ``sat31(x)`` clamps to
  [-31, 31], so an LLR never holds -32.

Received samples are 16-bit signed, channel estimates 12-bit signed per component, LLRs 6-bit signed in
[-31, 31], and path metrics 10-bit unsigned, saturating at 1023.

Candidate exponent
~~~~~~~~~~~~~~~~~~

Two candidates in one slot can differ by 24 dB, so we scale each candidate by its own level. Over the first B
accepted beats, every one of the eight 16-bit components x (I and Q of both antennas) contributes
``mag(x) = x`` for x >= 0 and ``mag(x) = -x - 1`` (the bitwise complement) for x < 0. The exponent e is the
position of the highest set bit of the OR of all mag values, 0 to 14, and 0 when they are all zero.

Sequences
~~~~~~~~~

Both sequences are the length-31 Gold sequence of TS 38.211, section 5.2.1, with N_C = 1600:
x1 starts as 1 followed by thirty zeros, x2 starts from c_init (bit i of c_init is x2(i)), and
c(n) = x1(n + 1600) XOR x2(n + 1600).

* DMRS of symbol position s (0 to SYMBOL_COUNT - 1) of the candidate: l = FIRST_SYMBOL + s is the symbol number
  within the slot, n_s the slot number from ``re_tuser`` and N_ID the SCRAMBLE_ID setting. As in TS 38.211,
  section 8.4.1.3.1, c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31. Only the low 14 bits of
  the product matter, because of the factor 2^17.
* Data scrambling: c_init = N_ID, following TS 38.211, section 8.3.2.1. Bit k of the E coded bits is XORed with
  c(k).

The DMRS symbol for index m of a symbol is p(m) = (1 - 2c(2m)) + j(1 - 2c(2m + 1)), kept unnormalized, so each
component is +1 or -1. Index m counts from the candidate's lowest PRB: PRB n, DMRS position k' gives m = 3n + k'.

RE positions
~~~~~~~~~~~~

RE t of a candidate (t counts beats from 0) lies in symbol position s = t / (12 PRB_COUNT), PRB n and subcarrier
k = 0 to 11 within that PRB. The DMRS sits on k = 1, 5 and 9 (k' = 0, 1, 2). The other nine REs of each PRB carry
data. Data REs are numbered j = 0, 1, 2, ... in arrival order, and data RE j carries coded bits 2j (I) and
2j + 1 (Q).

DMRS cover code
~~~~~~~~~~~~~~~

The transmitter multiplies the three DMRS REs of each PRB by w_i(k') of TS 38.211, section 8.4.1.3.2, with
i = 0, 1 or 2 of its own choice. For i = 1 the factors are 1, exp(j2 pi/3) and exp(-j2 pi/3), and i = 2 swaps the
last two. Averaging without removing the cover would give a zero estimate for i = 1 and 2, so pass 1 first finds
i. We use the factors scaled by 1024 and rounded, (wr, wi):

====  ===========  =============  =============
i     k' = 0       k' = 1         k' = 2
====  ===========  =============  =============
0     (1024, 0)    (1024, 0)      (1024, 0)
1     (1024, 0)    (-512, 887)    (-512, -887)
2     (1024, 0)    (-512, -887)   (-512, 887)
====  ===========  =============  =============

Channel estimate
~~~~~~~~~~~~~~~~

For an RE with received sample y (one antenna) and pilot p (components +1 or -1), the LS product is

  qI = yI pI + yQ pQ,  qQ = yQ pI - yI pQ.

A DMRS RE at position k' takes off the cover with (wr, wi) of the chosen i:

  vI = wr qI + wi qQ,  vQ = wr qQ - wi qI.

A data RE used as a pilot (passes 2 and 3) has v = 1024 q.

For each symbol, PRB and antenna, S is the sum of v over the REs used, and the estimate is

  hI = sat12(rnd(21845 SI, k)),  hQ = sat12(rnd(21845 SQ, k)),

with k = 17 + e over the three DMRS REs in pass 1, and k = 19 + e over all twelve REs in passes 2 and 3. 21845 is
2^16 / 3 rounded down, so this divides by 1024, by ``|p|^2`` = 2, and by 3 or 12, and scales the estimate to the
candidate's exponent (a channel whose samples reach 2^e gives estimates near 2^10). Every RE of the PRB and symbol
takes the same estimate.

In pass 1, before the estimate, each hypothesis i gets S_i for every symbol, PRB and antenna, and the metric
M_i = sum of ``|S_i,I| + |S_i,Q|`` over them. The chosen cover is the i with the largest M_i, the lowest i on a tie.
It holds for every pass of the candidate.

In passes 2 and 3 the pilot of data RE j is the QPSK symbol of the re-encoded, rate-matched and scrambled bits
2j and 2j + 1 of the best path of the previous pass: pI = 1 - 2 b(2j), pQ = 1 - 2 b(2j + 1).

Equalization and demapping
~~~~~~~~~~~~~~~~~~~~~~~~~~

For data RE j, with estimates h and samples y of both antennas a,

  zI = sum over a of (hI yI + hQ yQ),  zQ = sum over a of (hI yQ - hQ yI),
  LLR(2j) = sat31(rnd(zI, k)),  LLR(2j + 1) = sat31(rnd(zQ, k)),  k = e + 6 - LLR_OFFSET,

where LLR_OFFSET is a signed 4-bit setting (-8 to 7). A positive LLR favours bit 0. The descrambler then negates
LLR(i) wherever c(i) = 1.

Rate recovery
~~~~~~~~~~~~~

Rate recovery undoes the bit selection of TS 38.212, section 5.4.1.2, and the sub-block interleaver of
section 5.4.1.1, with N from the N_SELECT setting (128, 256 or 512) and K = 88.

The E LLRs L(0) to L(E - 1) go to positions of the interleaved sequence in order of k.

* E >= N (repetition): L(k) goes to position k mod N.
* E < N and 16 K <= 7 E (puncturing): L(k) goes to position k + N - E. Positions below N - E read 0.
* Otherwise (shortening): L(k) goes to position k. Positions E and above read +31.

The first LLR that reaches a position sets it, and each later one is added with ``sat31`` after every
addition, in order of k. Position n then gives the LLR of code bit J(n) = P(floor(32 n / N)) (N / 32) +
(n mod N / 32), with P the sub-block interleaver pattern of section 5.4.1.1.

SCL decoding
~~~~~~~~~~~~

The decoder works on the channel LLRs of code bits 0 to N - 1 in natural order, with G_N the n-fold Kronecker
power of [[1, 0], [1, 1]] and no bit reversal, as in TS 38.212, section 5.3.1.2. A node with LLRs a(0) to
a(2m - 1) gives its left child f(a(i), a(i + m)) and, once the left child's partial sums v(i) are known, its right
child g(a(i), a(i + m), v(i)), for i below m. The node's partial sums are v(i) XOR w(i) and w(i), with w those of
the right child.

* f(a, b) = ``min(|a|, |b|)``, negated when exactly one of a and b is negative.
* g(a, b, u) = sat31(b + a) for u = 0, and sat31(b - a) for u = 1.

Leaf u(i) has LLR x. Its hard decision is 1 when x < 0 and 0 otherwise, so a zero LLR reads as 0. Deciding a bit
against the hard decision costs ``|x|``, and path metrics add with saturation at 1023.

Mask bit i = 1 marks an information bit. The first 88 ones below N are the information bits, further ones count
as frozen, and information bits missing from a mask with fewer ones read as 0.

At the start of a pass only path 0 is valid, and all metrics are 0.

* Frozen leaf: every path decides 0 and adds its cost. Nothing is sorted.
* Information leaf: path p gives candidates 2p (bit 0) and 2p + 1 (bit 1), each valid when path p is. The
  candidates are ordered by the key (invalid, metric, index), with a valid candidate ahead of an invalid one,
  then the lower metric, then the lower index. Survivor k of that order becomes path k: it copies the state of
  path index / 2, appends bit index mod 2, and takes the candidate's metric and validity. Then the metric of
  survivor 0 is subtracted from every survivor's metric, with results below 0 clamped to 0.

The full sort makes the survivors' slots independent of the network's shape, so two correct networks give the
same paths. After the last leaf, each path holds 88 decided bits v(0) to v(87) in decoding order.

CRC check and selection
~~~~~~~~~~~~~~~~~~~~~~~

The decided bits are c', the output of the input bit interleaver of TS 38.212, section 5.3.1.1, with I_IL = 1.
For K = 88 the interleaver is a fixed permutation Pi, taken from the table of that section as every entry
Pi_max(m) >= 164 - 88, minus 76, in order of m. Code bit c(Pi(k)) = v(k), c(0) to c(63) is the payload a, and
c(64) to c(87) the CRC parity.

The CRC is CRC24C of TS 38.212, section 5.1, computed over 24 ones followed by the payload (section 7.3.2, with
no RNTI scrambling). A path passes when its parity equals that CRC. An all-zero word therefore fails.

Paths are ranked by (invalid, metric, slot). The chosen path is the first valid path in that rank whose CRC
passes, or the first valid path when none passes. Its payload is the result, and it is also the path
re-encoded for the next pass.

Passes and results
~~~~~~~~~~~~~~~~~~

Pass 1 uses the DMRS estimate. When the chosen path's CRC passes, or the pass count reaches MAX_PASSES (1 to 3),
the result leaves with ``res_passes`` = the passes used, ``res_crc_ok`` and the chosen path's payload, with
payload bit a(i) on ``res_payload[63 - i]``. Otherwise the chosen path's u (its 88 bits on the information
positions, 0 elsewhere) is encoded as x = u G_N, rate matched as in TS 38.212, section 5.4.1 (the same three
cases as above, no channel interleaver), scrambled and QPSK mapped, and the next pass estimates from all REs.

Pass schedule
-------------

At the ports, with ``res_ready`` high, each decoded result is offered within 3,200 ``clk`` cycles per pass used,
and a framing error's result within 5, after the later of its ``re_tlast`` and the offer of the result before it.
A three-pass candidate therefore takes at most 9,600 cycles, so the block sustains one candidate per 9,600
cycles, 23 per 250 us slot.

The cycle counts below are for N = 512, 12 PRBs by 3 symbols and the workload's mask, measured in unit
simulations of the RTL. Other masks can take longer, because a frozen bit whose partner in its pair is an
information bit takes a leaf cycle of its own. With every information bit beside a frozen one (88 ones on the
odd positions, or spread evenly), the longest pass took 2,954 cycles at the ports where the workload's mask takes
2,919, 35 more, and three-pass results came 8,524 cycles apart against 8,419, still within the budgets
(runs/2026-12-26-mask-cycles.rst).

======================  ==================================================================  ========
phase                   work                                                                cycles
======================  ==================================================================  ========
cover search (pass 1)   108 DMRS words read, three hypotheses summed, six cycles a PRB       243
channel estimate        DMRS words (pass 1) or all words (later), 216 estimate writes        244
equalize and demap      one data RE a cycle, MRC, scaling, descrambling, with rate           342
                        recovery into the channel LLR SRAM by read-modify-write
upper stages and        five stages of word operations on the banks, 88 information         2,080
leaves                  bits at up to 8 cycles, frozen bits two a cycle where they pair
CRC and selection       one path a cycle through a shared syndrome network                   8
re-encode (passes 2,3)  polar transform, pilots read through the interleaver                 76
pass total              pass 1 / later passes                                               2,920
======================  ==================================================================  ========

The survivor loop takes at most 8 cycles per information bit, from the leaf LLR leaving the register file to
the survivors being readable by the next leaf: register file read and leaf LLR (1), metric update of 2 x
LIST_SIZE candidates (1), the sort in four pipeline stages (4) and the pointer, partial-sum, path-state and
metric writes (1). Pipelining cannot shorten it, because every leaf waits for the survivors of the one before.

Units
-----

=================  =====================================================================================
unit               job
=================  =====================================================================================
``re_ingress``     AXI4-Stream slave, framing and count check, exponent, slot capture, RE buffers A and B
``seq_gen``        DMRS and scrambling Gold sequences, 1,600-step warm-up by jump matrix
``cmac_array``     two complex multiply-accumulate lanes, one RE by two antennas, 16 by 12 bits
``chan_est``       cover search, LS estimate, PRB means, estimate SRAM
``eq_demap``       MRC, scaling, rounding, saturation, descrambling
``rate_recover``   de-selection, repetition combining, channel LLR writes by read-modify-write
``reencode``       polar transform, rate matching map, scrambling, remodulated pilots
``scl_ctrl``       tree schedule of the SCL decoder
``scl_regfile``    lower-stage LLRs, partial sums, path metrics and stage pointers, a port per path
``scl_pe_array``   f and g processing elements for 16 LLRs per path, bank read crossbar
``scl_leaf``       per-path lower stages from 16 LLRs down to the leaf
``pm_sort``        2 x LIST_SIZE candidates to LIST_SIZE sorted survivors, four pipeline stages
``path_state``     88 decided bits per path, copied at a split, CRC check and selection
``pass_ctrl``      pass sequencing and the result
``cfg_regs``       AXI4-Lite slave, settings, status, interrupt
``res_egress``     result register and handshake
=================  =====================================================================================

The units are grouped under ``front_end`` (ingress, sequences, estimation, demapping, rate recovery and
re-encoding) and ``scl_decoder`` (the decoder units and its five macros), which ``pscch_dec`` connects to
``pass_ctrl``, ``cfg_regs`` and ``res_egress``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every core unit runs on ``clk`` with one synchronous active-low reset ``rst_n``. Pulses are one cycle long.
Settings are levels that stay still while the core is busy.

``front_end`` to ``pass_ctrl``:

=====================  ====  ===========================================================================
signal                 dir   meaning
=====================  ====  ===========================================================================
``cand_pending``       out   a complete candidate waits in an RE buffer (the oldest is offered)
``cand_frame_error``   out   the offered candidate's beat count was not B
``cand_take``          in    pulse: the offered candidate becomes the one being decoded
``cand_release``       in    pulse: the decoded candidate's buffer is free again
``ingress_idle``       out   no candidate is being received and both buffers are empty
``est_start``          in    pulse: estimate the channel of the candidate being decoded
``est_first``          in    with ``est_start``: 1 for pass 1 (cover search and DMRS), 0 for all REs
``est_done``           out   pulse
``demap_start``        in    pulse: equalize, demap, descramble, rate recover into the channel LLR SRAM
``demap_done``         out   pulse
``reenc_start``        in    pulse, with ``reenc_bits`` steady until ``reenc_done``
``reenc_bits``         in    88 bits, ``reenc_bits[k]`` = v(k) of the chosen path
``reenc_done``         out   pulse: the pilots for the next estimate are ready
=====================  ====  ===========================================================================

``front_end`` to ``scl_decoder``: the channel LLR SRAM port ``chllr_en``, ``chllr_we``, ``chllr_addr[5:0]``,
``chllr_wdata[191:0]`` and ``chllr_rdata[191:0]`` (read data one cycle after ``chllr_en``), which
``scl_decoder`` passes to the macro while it is not decoding.

``scl_decoder`` to ``pass_ctrl``: ``scl_start`` (in, pulse), ``scl_done`` (out, pulse), ``scl_crc_ok``,
``scl_best_bits[87:0]`` (v(k) of the chosen path) and ``scl_payload[63:0]`` (in the ``res_payload`` layout),
all valid from ``scl_done`` until the next ``scl_start``.

Both take ``cfg_n_select[1:0]`` (0, 1, 2 for N = 128, 256, 512) and ``cfg_frozen_mask[511:0]``. ``front_end``
also takes ``cfg_enable``, ``cfg_prb_count[3:0]``, ``cfg_symbol_count[1:0]``, ``cfg_first_symbol[3:0]``,
``cfg_llr_offset[3:0]`` and ``cfg_scramble_id[15:0]``.

Memories
--------

Each SRAM is a single-port macro of the kit behind a wrapper, ``ram_256x128`` or ``ram_64x256``, with the ports
``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. A read returns the word one cycle after ``ce``, and
a write replaces the whole word. We keep our own simulation models of both macros in ``sim/``, because the
kit's model of fakeram_256x128 ORs a write into the old word and fakeram7_64x256 has no model.

==========================  =============  ===================================================================
macro                       count          contents
==========================  =============  ===================================================================
fakeram_256x128             2              RE buffers A and B, word w holds RE 2w in bits 63:0 and RE 2w + 1 in
                                           bits 127:64, each in the ``re_tdata`` layout, 216 of 256 words used
fakeram_256x128             1              channel estimates, RE 2w in bits 47:0 and RE 2w + 1 in bits 111:64,
                                           each as antenna 0 I, Q then antenna 1 I, Q, 12 bits each
fakeram7_64x256             1              channel LLRs, word j (j below N / 32) holds LLRs 16j to 16j + 15 in
                                           bits 95:0 and N / 2 + 16j to N / 2 + 16j + 15 in bits 191:96,
                                           LLR number t of a half in bits 6t + 5 to 6t
fakeram7_64x256             LIST_SIZE / 2  upper-stage LLRs of paths 2b and 2b + 1, stages of 256 to 32
                                           LLRs (30 words), path 2b in bits 95:0 and path 2b + 1 in bits 191:96
==========================  =============  ===================================================================

Every SRAM input comes straight from a register, and the register that captures SRAM read data sits beside the
logic that uses it. Paths point at the physical copy that holds each stage, so a split rewrites pointers and not
LLRs. Every bank sees one address per cycle, and each path takes its copy through a crossbar after the read
register. Stages of 16 LLRs and below, all partial sums, the path metrics and the pointers sit in the standard-cell
register file ``scl_regfile``.

Floorplan
---------

The outline is a 2:1 rectangle, long east to west, sized from the synthesized cell area with 12% allowed for
scan, the clock tree and repair, so that standard cells and macros fill 52% of the core. Data flows west to
east. The three 256x128 macros stand against the north edge in the west third, mirrored so that their pins
face east, with 15 um pin channels between them. The front end fills the rest of the
west third, next to the RE pins on the west edge.

The decoder column follows. The channel LLR macro and bank 0 stand on its west side, mirrored, one at the top
and one at the bottom, and bank 1 stands east of the column just above the keep-out, upright, so that every
bank's pins face the processing elements. Each bank has an 8 um cell-free strip in front of its pin edge. The
processing elements and leaf take the foot of the column, sized for their cells at a density of 0.45. Above
them the path-metric sort takes a strip on the column's east side, towards the result pins, sized for its
cells at 0.3, and the register file the rectangle between the sort and the west macros' pin strips, where its
cells fill 52%. These three are placement regions during global placement, which runs at a target density
of 0.6, and they are released before the scan stitch, so that later buffers can stand among their cells.
Each region is a rectangle that holds only its own unit, because the global placer spreads a region's cells
over the region's bounding box and legalization then packs them against the region's edges. Control, path state, the
re-encoder, the configuration registers and the result register fill the east part. AXI4-Lite, the interrupt,
the clocks and the resets are on the north edge, the result port on the east edge above bank 1, and the scan
ports on the south edge. The 25 x 25 um keep-out at the south-east corner carries a placement blockage and
routing blockages on M1 to M4.

The power grid has M1 rails, M5 and M6 straps over cells and macros, and M8 and M9 straps, with the block's
VDD and VSS pins on M9. Signals route on M2 to M7.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1.111 ns) and ``cfg_clk`` at 450 MHz (2.222 ns). Both come from one source, and every
rising edge of ``cfg_clk`` falls on a rising edge of ``clk``, so paths between them are ordinary synchronous paths
timed over one core period. A level that crosses from ``clk`` to ``cfg_clk`` is held for at least two core
cycles, because ``cfg_clk`` samples only every second core edge. An event crosses as a two-cycle pulse, which
``cfg_clk`` sees exactly once. Settings cross from ``cfg_clk`` to ``clk`` as levels.

Both resets are synchronous and active low. Each is registered once where it enters, and a domain is in reset
while its registered reset is low. Every ready output of a port is low while its domain is in reset.
``res_valid`` is low while the registered ``rst_n`` is low, and ``axil_bvalid``, ``axil_rvalid`` and ``irq``
while the registered ``cfg_rst_n`` is low.

==============  ==============================  ==================================================================
reset           minimum length                  effect of this reset alone
==============  ==============================  ==================================================================
``rst_n``       2 ``clk`` cycles                drops every candidate in the core, empties both RE buffers and
                                                clears ``res_valid``. The settings, ``ENABLE`` and the sticky
                                                status bits survive, so reception resumes after the reset when
                                                ``ENABLE`` is 1.
``cfg_rst_n``   2 ``cfg_clk`` cycles            returns the settings to their defaults and clears ``ENABLE`` and
                                                the status. The core abandons the candidate it is receiving,
                                                the ones it holds and the one it decodes, without results, and
                                                goes idle. A result already waiting at ``res_valid`` still leaves.
==============  ==============================  ==================================================================

Each clock has its own tree from its north-edge pin, built on the placed design with the wires estimated on
M5. Before the tree, every clock gate is sized to the LVT ``ICGx4`` above 16 loads and ``ICGx2`` below, because the
wrapper's ``ICGx1`` left gated registers about 100 ps behind the others. The SRAM clock pins are taken off the
tree builder and hang afterwards on their own leaf buffers, each tapped from the point of the tree that brings
the pin about 30 ps ahead of the register mean at FF. A chain of buffers at the ``cfg_clk`` root brings its mean
register arrival to that of ``clk`` at SS, so paths between the clocks see the skew of one tree.

Both status events are recorded only while the configuration domain is out of reset: a result taken at a
``clk`` edge where the registered ``cfg_rst_n`` is low, or whose first ``cfg_clk`` edge after it finds it low,
sets nothing. ``rst_n`` alone clears neither the status bits nor the stretched events, so a failed result taken
before ``rst_n`` falls is still recorded, while a failed result still waiting at ``res_valid`` when ``rst_n``
clears it is lost and sets nothing.

``cfg_rst_n`` reaches the core through its registered copy, so the core's own reset is the AND of both
registered resets, except in ``res_egress``, which only ``rst_n`` resets. The stream source must restart at a
candidate boundary after either reset.

Test
----

Every flip-flop is a scan flip-flop, stitched after placement into eight balanced chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, which the RTL declares and ties low. A chain that passes from one clock to the other gets a
lockup latch. Clock gates use the kit's ICG behind the ``clock_gate`` wrapper, whose test enable is ``scan_en``,
so every register shifts while ``scan_en`` is high. The ``shift`` mode runs both clocks at 100 MHz.

1 GHz grade
-----------

Release 1.3 adds a faster grade of the same block, with ``clk`` at 1 GHz (1.000 ns) and ``cfg_clk`` at 500 MHz
(2.000 ns), from one source with every ``cfg_clk`` edge on a ``clk`` edge as before. It has release 1.2's
function, ports, pins, pin order, outline and macros, and the same budgets in cycles. A pass therefore takes at
most 3,200 cycles (3.2 us) and a three-pass candidate at most 9,600 (9.6 us), so one instance sustains 26
candidates per 250 us slot where the 900 MHz block sustains 23.

The uncertainties stay at 35 ps (setup, ``clk``), 67 ps (setup, ``cfg_clk``) and 8 ps (hold), because jitter does
not shrink with the period. Corners, derates, modes, the SLVT limit and the register-file path report are those
of the 900 MHz block. The port budgets keep their share of the period, since the FFT, the scheduler and the
AXI fabric move to the same clocks:

=============================  ==========  ==========
ports                          900 MHz     1 GHz
=============================  ==========  ==========
``re_*``                       445 ps      400 ps
``res_*``                      555 ps      500 ps
``axil_*`` and ``irq``         1,111 ps    1,000 ps
resets and scan ports          555 ps      500 ps
=============================  ==========  ==========

Every port has 5 ns in ``shift`` in both grades, and scan still shifts at 100 MHz. For the static IR drop the
macro figures scale with the clock, to 4.5 mW for each 256x128 macro and 3.4 mW for each 64x256 macro. The
grade's clock insertion delay is a figure of its own, given in the integration notes and carried by its Liberty
models, and the SoC's clock tree is balanced to it as to any new block.

The grade is synthesized afresh from release 1.2's RTL and built by its own flow in build/1ghz (its settings
and stage files are in flow/1ghz/, its constraints in constraints/func_1ghz.sdc). The 900 MHz releases keep
their scripts and databases unchanged.

RTL freeze
----------

The RTL and the macro models are frozen at commit 0299d52, whose ``rtl/`` and ``sim/`` are those of 567683c. A
later change to them needs a reason from a timing or layout report, a review finding or a failing test, and is
recorded in runs/. The outline at freeze is 270.0 x 135.0 um (36,450 um2 of die, 35,580 um2 of core), sized by
the floorplan stage for 52% utilization after scan, clock tree and repair. Standard cells and macros filled
49.1% of the core after placement.
