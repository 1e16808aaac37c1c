=============
Design review
=============

The plan was reviewed against the requirements before any design work. Each
finding below came with a failing case worked in numbers. The plan was changed for each, and the
specification carries the fix. The last column names the test or run that must
show the fix holds, and says whether it exists yet.

First review
============

==  ============================================================  ========  ==============================================================  ==============================================
ID  Failing case                                                  Severity  Fix                                                             Test or run
==  ============================================================  ========  ==============================================================  ==============================================
R1  Windows closed at a fixed time after T0 lost 67% of an        high      Close in band once every trained lane's release point has       model rated-load runs (done); testbench case
    isolated A window's hits, and 72% to 87% of hit copies                  passed T0 + 200 ns and no older hit is in the lookup pipeline;  rated (fails on timeouts, listed)
    under Poisson T0s, because hits wait behind the previous                10 µs collect limit as a backstop; 32 collecting windows
    window on the lanes
R2  With a 1 µs T0 hold and a 1 µs T0-mark latency, the first     high      T0 hold (1.5 µs default) exceeds the mark latency plus the      testbench case mark_latency (fails on
    hits of a late-marked window were released before it opened             open path                                                       timeouts, listed)
R3  18-bit fitter operands put 27% to 79% of 1 and 2 GeV/c        high      Wider chained and solve operands, formats fixed in the model    model pT-bar test (passes in CI); circle
    tracks beyond 1% in pT                                                  first, 16 multipliers per circle fitter                         fitter out-of-context runs (met)
R4  The engine budget left out overlap copies (180 and 105 hits   high      Paged hit buffer (2,048 hits in pages of 64, up to 8 windows    engine testbench rated cases (about 1,290
    per window, not 150 and 75), and fixed banks ran out                    per engine); cycle targets 300 (A) and 220 (B)                  cycles a window against 450, listed);
                                                                                                                                            full-length run not done
R5  Two overlapping windows on one engine needed four writes per  medium    Overlapping windows go to different engines (see S5 for the     testbench case overlap_pairs (fails on
    cycle against two                                                       case where none is free)                                        timeouts, listed); engine testbench shared
                                                                                                                                            (passes)
R6  Losing the timing clock stopped the output lanes, so the      medium    Output lanes on PLL S and eclk_out, outside the loss reset      testbench case clock_loss (one record times
    flagged records never left                                                                                                              out, listed)
R7  A future stamp or a bad time-sync blocked a lane for up to    medium    Drop future stamps, flush lanes until the first time-sync,      testbench case future_stamp (fails on
    131 µs                                                                  confirm a time-sync that moves a running counter                timeouts, listed)
R8  A fixed drain allowance let records queued behind a timeout   medium    Deadline rule on the sum of queued word times (see S1)          merger protocol model (passes); testbench case
    leave after 20 µs                                                                                                                       heavy_burst (fails on timeouts, listed)
==  ============================================================  ========  ==============================================================  ==============================================

Second review
=============

Six more cases were found by reading the plan and the requirements. Each held
for the plan as written, and the specification was changed.

==  ============================================================  ========  ==============================================================  ==============================================
ID  Failing case                                                  Severity  Fix                                                             Test or run
==  ============================================================  ========  ==============================================================  ==============================================
S1  A 16-track result (268 bytes, 1.34 µs) accepted one cycle     high      One invariant: now plus the word times of everything queued,    merger protocol model; merger unit testbench
    before its window expired left near T0 + 21.3 µs, and a                 unfinished entries counted as timeout records, stays within     cases T12 to T14 (pass)
    large result behind an unfinished older window did the same             the oldest entry's deadline. A result is accepted only if the
                                                                            invariant holds with its full size
S2  32 slots cannot name 64 live windows: in B a slot is reused   high      A 7-bit tag, separate from the slot, names the window on open,  life-cycle protocol model (passes); engine
    while its first window is still fitting, so an abort or a               close, result and abort. Tags come from a ring of 128 and are   testbench abort cases (pass)
    late result lands on the wrong window                                   reused only after the record left and the core answered
S3  An overflow T0 must get an immediate record, yet records      medium    The tag ring is the T0-order queue. An overflow T0 takes a      life-cycle protocol model (passes); testbench
    leave in T0 order and a 65th live window has no entry                   tag, enters complete, and its record leaves in turn. The 32     cases silent_lane and proto_t16 (fail on
                                                                            and 64 limits apply only to windows given to the core           timeouts, listed)
S4  Resetting clk_eng alone left the exp side's pages taken and   medium    Flush handshake between clk_exp and clk_eng after either        life-cycle protocol model; engine testbench
    the live windows without records                                        reset: pages and slots cleared, outstanding tags replayed as    reset_eng (passes); testbench case reset_eng
                                                                            records with ENG_RESET                                          (fails on timeouts only, listed)

S5  Six T0s within 175 ns leave no engine in A free of            medium    The window shares the least-loaded engine, its record carries   engine testbench shared (passes); testbench
    overlapping windows (about twice a second at 1 MHz), and                SHARED, and the core holds the window bus for the extra writes  case six_t0s (fails on timeouts, listed)
    the extra writes were lost without a flag
S6  The record stream (92 MB/s in A) exceeds a spy write path     medium    Spy write path sized for 92 MB/s. A full input FIFO drops and   spy buffer unit testbench, cases records and
    built for 50 MB/s, and the plan said nothing of a full FIFO             counts whole records and never stalls the merger                record_overflow (pass)
==  ============================================================  ========  ==============================================================  ==============================================

Review of the changed architecture
==================================

The specification changed the plan (tags, the tag ring, the deadline rule, the
flush handshake, engine sharing), so it was reviewed again against the
requirements, by reading it alone. Twelve faults were shown with cases.

===  ============================================================  ========  ==============================================================  ==============================================
ID   Failing case                                                  Severity  Fix                                                             Test or run
===  ============================================================  ========  ==============================================================  ==============================================
C1   41 T0s 160 ns apart with long fits: the scheduler opens a     high      The core ties ``window_capacity`` (8 an engine), and the        testbench burst of long windows (not yet run)
     41st window while all five A engines hold 8 (limit was 64)              scheduler overflows at it
C2   Eight 16-track records fill X10 faster than the lanes drain   high      X10 is 16 words deep and its backlog is in the deadline         merger testbench with back-pressure (not yet
     it; 238 words wait unseen by ``queued`` and a record leaves             allowance (default 1,638 cycles)                                run)
     3.9 µs late
C3   A 16-track result accepted at its header takes 64 more        high      The acceptance check is made at the result's last word; until   merger testbench T12 and T13 (pass)
     cycles to arrive, and the records behind it leave 0.63 µs               then the entry counts as unfinished
     late
C4   The clock-loss toggle sat under the reset it drives, so       high      The toggle's counter has no reset                               testbench clock stop and restart (not yet run)
     clk_exp stayed in reset after the clock returned
C5   After a clk_eng reset the exp side restarted its ring from    high      Only a clk_exp reset restarts the ring; after a clk_eng reset   life-cycle protocol model (to be extended);
     a stale ``resume_sequence``, stalling or doubling records               exp keeps its ring and the replays retire normally              testbench clk_eng reset (not yet run)
C6   Retires of entries completed in a flush arrive after          medium    No retire for entries completed in a flush after a clk_exp      testbench clk_exp reset with live windows (not
     ``flush_ack`` and free the tags of new windows                          reset; exp drops a retire that is not its oldest tag            yet run)
C7   Holding ``rst_eng`` for 3 clk_exp cycles does not make        medium    ``rst_eng`` is released only after its copy has come back       testbench short clk_eng reset (not yet run)
     clk_exp see it before release                                           from clk_exp, or at once while the timing clock is lost
C8   The circle fitter schedule needs more than the 12             medium    None: the plan and review R3 settled 16 multipliers a fitter;   circle fitter out-of-context run
     multipliers of the requirements' table                                  the requirements' figure is an estimate
C9   The engine's RAM (hits, two maps, a straw index per map)      medium    The engine's RAM count is derived in the core document and      full synthesis per variant
     does not fit the requirements' 12 EBRs                                  kept as derived
C10  STORE_FULL cannot be reached with the default deadline        low       The store depth and the range of ``deadline_cycles`` are        merger testbench with a long deadline (not yet
                                                                             stated, so a testbench can reach it                             run)
C11  Idles between records would add 2 µs to 100 queued            low       Records leave back to back; no idle is required between them    framer testbench (not yet run)
     timeout records
C12  The deadline text, D12 and the RESYNC flag contradicted       low       One rule each in the specification; ``resume_sequence`` is      scheduler testbench,
     each other; ``resume_sequence`` could be torn                           held before ``flush_ack`` rises and taken two cycles after      resume_skew cases
                                                                             ``flush_ack`` is seen
===  ============================================================  ========  ==============================================================  ==============================================
