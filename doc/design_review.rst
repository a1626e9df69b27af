Design review
=============

The plan was reviewed before design work began, by reading concrete cases through it and recomputing its
budgets. A second reading of the plan and the requirements added cases S1 to S5. Each row gives the failing
case, its severity, the fix that the design carries (or the reason for none) and the bench run or flow report
that covers it. Bench runs are named as in tb/README.rst.

=====  ===================================================  ========  ===========================================  ==============================
item   failing case                                         severity  fix                                          covered by
=====  ===================================================  ========  ===========================================  ==============================
R1     Settings are global while two candidates are in      serious   Pool settings can only change while           bench ``settings``, ``covers``
       flight. Writing the next candidate's size while                ``ENABLE`` is 0 and the core is idle, else
       one decodes breaks passes 2 and 3 of the first,                SLVERR. The slot number comes with the
       and a slot change moves the DMRS seed.                         data (S2).
R2     Without the input bit interleaver and the 24 ones    serious   TS 38.212 chain with I_IL = 1 and CRC24C      model self-test, bench
       ahead of the CRC, a standard SCI never passes, and             over 24 ones and the payload. Every path's    ``zero``
       an all-zero candidate decodes as a valid zero                  CRC is checked after the last leaf.
       payload.
R3     A fixed LLR shift loses a candidate 24 dB below      serious   Per-candidate exponent from the leading one   bench ``levels``
       another: its LLRs round to 0.                                  of the largest sample, used by the estimate
                                                                      and the demapper, with a software offset.
R4     Framing errors have no outcome: an early TLAST       serious   One result per TLAST, beats past the count    bench ``framing``, ``resets``
       decodes stale REs, a late one shifts every later               dropped, a count mismatch gives passes 0,
       candidate.                                                     a sticky status bit and an interrupt.
R5     Idle paths take part in the first sorts as copies    serious   A valid bit leads the sort key, and only      bench ``ties``, mutants
       of path 0, or with stale pointers.                             path 0 is valid at the start of a pass.
R6     The register file is about three times its first     serious   Unit estimates raised, lazy copy where it     first synthesis record in
       estimate, and the block far over 50,000 cells.                 saves a select, LIST_SIZE set by trial        runs/
                                                                      synthesis.
R7     A list of 6 leaves seven macros against "eight       serious   Banks are LIST_SIZE / 2, each holding two     first synthesis record in
       SRAM macros".                                                  paths, so eight macros at LIST_SIZE = 8.      runs/
R8     A selection network does not fix survivor order,     moderate  The sort orders its survivors fully, and      bench ``ties``
       so two networks decode different payloads on a                 survivor k takes slot k.
       tie.
R9     The sort does not fit three stages at SS.            moderate  Four sort stages, a loop of 7 of 8 cycles.    placement timing, survivor
                                                                                                                    loop assertion
R10    Path metrics saturate near the decoding threshold,   moderate  Every metric is reduced by the smallest       model runs, bench ``workload``
       and saturated paths tie.                                       after each sort.
R11    The channel LLR layout only works for N = 512, and   moderate  Word j holds LLRs 16j and N/2 + 16j on, and   bench ``n128``, ``n256``
       the macros have no write mask.                                 rate recovery writes by read-modify-write.
R12    A ready gated straight from the reset pin leaves     moderate  Resets registered where they enter, ready     bench ``resets``
       76 ps between the port budgets, so a beat is                   outputs gated by the registered reset.
       accepted at the reset edge.
R13    SRAM clock pins on register leaves break the clock   moderate  Every SRAM input from a register, SRAM        clock tree and hold reports
       slew, and 50 ps of macro hold needs many buffers.              clock pins on their own leaf buffers.         (not run yet)
R14    Other unit estimates were low by about 11,000        moderate  Estimates derived again from bit widths.      first synthesis record in
       cells.                                                                                                       runs/
S1     The DMRS cover code w_i of TS 38.211, section        serious   Pass 1 searches the three covers over the     bench ``covers``
       8.4.1.3.2, is ignored. For i = 1 or 2 the three                candidate and removes the strongest before
       REs of a PRB average to zero, so about two thirds              averaging, in every pass.
       of real candidates fail.
S2     The slot number is sampled when a delayed            serious   The slot comes on ``re_tuser`` with the       bench ``covers``
       candidate enters, which can be in the next slot,               first beat and stays with the RE buffer. No
       so the last candidates of a slot get the wrong                 slot register exists.
       DMRS seed.
S3     No setting gives the PSCCH's first symbol, which     serious   FIRST_SYMBOL joins the pool settings, and     bench ``covers``
       the DMRS seed needs.                                           l = FIRST_SYMBOL + symbol position.
S4     Clearing ``ENABLE`` during traffic either locks the  serious   A software clear stops acceptance at a        bench ``settings``
       settings (a partial candidate never ends) or loses             candidate boundary. Held candidates give
       results.                                                       their results, then the core is idle.
S5     The plan says in one place that ``ENABLE`` survives  moderate  Only ``cfg_rst_n`` clears ``ENABLE``.        bench ``resets``
       ``rst_n`` and in another that it does not.                     Reception resumes after ``rst_n`` alone.
=====  ===================================================  ========  ===========================================  ==============================

One remark was checked and not taken: the estimator's reciprocal is a constant 1/3 or 1/12, not a division by the
estimate, so no division by zero exists.

Release 1.2: decode failure interrupt
-------------------------------------

Release 1.2 adds the DECODE_FAIL status bit as a functional ECO on release 1.1's database. It changes the
register map and adds four flip-flops, but no unit, port, memory, clock, pipeline stage or cycle budget, so it is
not an architecture change in the sense of the plan's own review. Its plan was still read the same way, with
concrete cases worked through the RTL, the flow and the sign-off command's frozen check, hunting failures at
limits, errors and mode changes. Each finding below is fixed in the ECO.

=====  ===================================================  ========  ===========================================  ==============================
item   failing case                                         severity  fix                                          covered by
=====  ===================================================  ========  ===========================================  ==============================
D1     A frozen table that keeps ports, pins, pin order,    serious   The clock tree is kept too. The added flops  ECO sign-off run, ``frozen``
       outline and placement and lists the added flops                are listed under it, and only the removed
       fails on its own list: no kept item reports an                 cone cells under placement.
       added cell, so those names match no change.
D2     ``irq`` is combinational (status AND enable AND the  serious   The cone of every register and output port   ECO sign-off run, ``equiv``;
       registered reset). Bringing in only the changed                whose function differs is brought in, and    patched bench on the ECO's
       registers' cones leaves the old gates on ``irq``,              ``irq`` is among them.                       netlist (``gatesim``)
       which stays low with IRQ_STATUS and IRQ_ENABLE both
       0x2.
D3     A ``clk`` event flop on a ``cfg_clk`` leaf misses a  serious   Each new flop sits on an ungated leaf of     patched bench at both phases
       result taken between two ``cfg_clk`` edges, and on             its own clock and joins its own clock's      of the clock pair, gate level;
       a gated leaf every event while the gate is shut. A             segment of a chain beside a flop of that     scan shift simulation with the
       flop in the other clock's segment makes a clock                clock.                                       new chain lengths
       change without a lockup latch.
D4     A framing error's result has ``res_crc_ok`` 0 and    moderate  DECODE_FAIL only for ``res_crc_ok`` 0 with   patched bench framing case
       ``res_passes`` 0, so an event on every failed CRC              ``res_passes`` not 0.                        with both bits enabled; model
       raises FRAME_ERROR and DECODE_FAIL for one bad                                                              self-test
       candidate.
D5     Views written from the ECO's database into release   moderate  The ECO has its own build folder             both configurations' project
       1.1's build folder make release 1.1's clock and                (build/eco), with its own views, SPEF and    checks in one ``make signoff``
       scan checks read another database's netlist and                chain table, its project checks run there,
       SPEF.                                                          and release 1.2's views come from an ECO
                                                                      target.
D6     New flops behind ``res_ready`` (minimum input delay  moderate  The ECO stage has a hold step for the new    ECO stage log (hold of each
       0) and new short scan hops can miss hold, and the              endpoints in both modes that inserts delay   new endpoint), ECO sign-off
       timing ECO only swaps threshold voltages in the                cells into fill. Cells added are bounded by  run, hold in both modes,
       functional mode. A buffer added elsewhere breaks a             the cones, scan flops and hold cells, each   ``goals``
       cells-added goal bounded by the cones.                         counted.
=====  ===================================================  ========  ===========================================  ==============================

On the run of 54e94dc (runs/2026-12-25-decode-fail-eco.rst), whose ECO sign-off ended SIGNOFF PASS, the frozen
check passed with every listed name matching a change (D1); the equivalence check proved ``irq``, every output
and all 9,577 registers equal to the ECO's synthesis (D2; on dbc75e1 three untouched CRC syndrome registers were
left undecided, until the ECO synthesis kept release 1.1's mapping of unchanged modules); the patched bench
passed on the RTL and on both netlists at both phases of the clock pair, and the scan shift simulation passed
with chain 3 at 1,201 flops (D3); the framing case and the model's self-test passed (D4); the ECO's project
checks passed 17 of 17 in build/eco beside release 1.1's 17 of 17 in the same run (D5); and the hold step found
every new endpoint above its 15 ps margin in both modes, so no delay cell went in, and hold passed in both modes
at +2.5 ps (D6).

Release 1.3: 1 GHz grade
------------------------

The 1 GHz grade changes the clocks and port budgets, not the function, so its plan was read against the budgets
and at limits and mode changes. The timing, port, SRAM, crossing, IR and cycle budgets were recomputed and held.
Three faults were found, each checked against the project's own release checks.

=====  ===================================================  ========  ===========================================  ==============================
item   failing case                                         severity  fix                                          covered by
=====  ===================================================  ========  ===========================================  ==============================
G1     A shared flow script changed for the grade alters    serious   Released stage scripts and settings stay     CI step ``release_stamps``
       a released stage, and nothing before the hours-long            byte for byte, and every released stage      (``make
       release run notices. A digest of the GDS differs on            runs on its release thread count. The        check-release-stamps``, seen to
       every run, because the writer stamps its write                 grade's differences live in flow/1ghz/ and   fail on a changed script byte);
       time, so a check that includes it fails with                   constraints/func_1ghz.sdc. The released      ``make check-release-digests``
       nothing changed.                                               stamps and digests are recorded (GDS left    in the release run
                                                                      out, SPEF without its date line).
G2     Lowering the grade's clock insertion delay by 45 to  serious   The grade keeps footprint and function,      the grade's views read-back;
       85 ps clocks its registers that much earlier. If               not latency. Its insertion delay is a        integration notes, 1 GHz grade
       the SoC keeps a tree balanced to release 1.2's                 figure of its own, given in the integration
       345 ps, the neighbours lose that much hold on                  notes and carried by its Liberty models,
       ``res_*`` and ``re_tready``, while the grade's own             and the SoC balances its tree to it.
       sign-off, counted from its mean arrival, passes.
G3     The outline is fixed, and a fresh synthesis at a     moderate  The grade keeps the 900 MHz block's band     ``make 1ghz-area`` at every
       10% shorter period with upsizing, buffering and                (52% plus or minus 3%), reports cell area    stage; the utilization check
       hold cells grows the cell area by about 10%, to                at every stage, and uses threshold swaps     on the grade's final database
       about 54% utilization, with no bound given.                    and the clock tree before upsizing and
                                                                      buffering.
=====  ===================================================  ========  ===========================================  ==============================
