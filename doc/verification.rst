============
Verification
============

The top-level testbench drives every input pin of ``ocote_top`` at bit level
and checks every record that leaves on the output lanes against the bit-exact
model. It builds the whole design with the behavioural ECP5 cells of
``sim/ecp5`` in Verilator 5 (``--timing``, 1 ps resolution), so the PLLs, edge
clocks, dividers, input delays and gearing cells run as they do on the board.
A short four-state run in Icarus checks the control outputs for unknowns after
reset.

The testbench lives in ``tb/top``. We keep the stimulus out of the repository:
each case is a short description in ``tests/cases/top_short.json`` or
``tests/cases/top_full.json``, and the model turns it into pin-level stimulus
and expected records under ``build/tbtop`` on every run.

How a run works
===============

Stimulus from the model
-----------------------

``tb/top/stimulus.py`` runs the model's generator, lanes, window builder,
engines and merger for each case and writes the model's four output files
(lane symbols, timing-link symbols, records and windows, as the model
document describes them) plus a ``case.cfg`` with the disturbances the
testbench adds on its own. A case is a list of T0 segments (Poisson at a rate,
or listed T0s repeated at a period), optionally with heavier events. Some
cases change the model's stream before the model's builder sees it, so that the
expected records already account for the change:

* a lane falls silent for a while (its words are removed),
* one hit stamp has bit 16 flipped, so the hit looks 65.5 µs in the future,
* one time-sync message carries a time 5 µs off.

The model is run with the release and engine rules of the specification
(``word`` and ``windows``).

Clocks and pins
---------------

Experiment time in the model maps to simulation time through a timebase whose
frequency wanders by ±40 ppm over a 300 µs period. The timing-link clock
(125 MHz), the timing-link data (250 Mb/s) and all sixteen hit lanes
(500 Mb/s) follow that timebase, because the concentrators sit on the same
timing system. The oscillator runs 35 ppm fast and the PHY receive clock
25 ppm slow, and each of them wanders by a further ±10 ppm on its own.

Each hit lane has a fixed phase offset drawn between 0 and 2 ns, a slow
sinusoidal wander of ±150 ps with a period between 150 and 400 µs, and ±100 ps
of random jitter on every edge. The jitter gives the lane receiver a real eye
to find, about 1.8 ns wide. The timing-link data changes midway between the
link clock edges.

Before the model's stream starts, every lane and the link send idle for a
training prefix of 4.5 ms. At power-up the timing-clock monitor counts the
clock as lost until it has run for 1 ms, and only then do the lanes leave
reset and sweep their 128 taps. In a trial build that wired the lane receivers
to the pins, all sixteen lanes trained between 1.88 and 2.21 ms after their
reset ended, and every hit word and time mark of the model's lane streams came
out of their FIFOs unchanged. The prefix has an even number of idle slots, so
the model's stream starts at negative running disparity as the model's encoder
assumes. Past the end of the model's files the testbench keeps sending idle
slots with a time mark every 960 ns on each lane, and idle messages with a
time-sync every 16 µs on the link.

The design is trained once. The testbench then forks one process per case from
the trained state, so every case starts from the same trained design and the
cases run side by side (``TB_TOP_JOBS``, default 4).

Register access
---------------

The testbench plays the PHY on the RGMII pins. It sends UDP register requests
from its own MAC and IP address to the board's defaults (as the system
interface document gives them), with the receive data changing 2 ns after each
edge of the receive clock so that both nibbles sit centred on the edges that
capture them, and reads the transmit pins in the middle of each half of the
transmit clock. Every reply frame is checked for preamble, FCS, addresses,
ports and the request's sequence number and length. At the start of every
case it reads the system ID and writes the decision thresholds that the model
uses (pt threshold 400, z window 20, pass threshold 1) into the merger. A
request without a reply, a malformed frame or an unexpected error answer fails
the case.

Receiving and checking records
------------------------------

The four output lanes are sampled 1 ns after every edge of the forwarded clock,
which is the middle of each bit. The receiver aligns on K28.5 in the same bit
position on all four lanes, decodes 8b/10b with running disparity, and frames a
record from K27.7 to K29.7 with byte 3 of each word on lane 0. A record ends when
the last bit of its K29.7 has left the pin, and its latency is measured from
its T0 on the experiment timebase to that point.

Every received record is checked in this order:

1. Form: CRC-16, word count against the track count, reserved bits, variant bit.
2. Order: its sequence number is one more than that of the record before.
3. Match: it is paired with the model's record of the same T0, searching forward
   from the last match. Model records passed over are missing.
4. Deadline: it left at most 20 µs after its T0. The specification's reset
   table exempts the windows live at a clk_eng reset: their replays leave after
   the reset ends. Such a record may leave up to 20 µs after the reset's end
   plus 1 µs for the flush handshake and the replay, and is then noted.
5. Content: it equals the model's record bit for bit, or, where the model marks
   the record as timing-dependent, its sequence number and T0 equal the model's.

The model marks a record as timing-dependent when it carries TIMEOUT,
OVERFLOW, COLLECT_LIMIT, PAGE_FULL, SHARED or T0_LOST, when hits were lost
as late or early, or when its T0 mark reached the link's end more than 1 µs
after its T0. The specification assumes every mark within 1 µs, queueing
included, and the T0 hold rests on that, so a later mark (as in a burst of
T0s) races the hold, and the model does not time that race to the cycle.
Each mark leaves 520 ns after its T0 unless a case sets another figure, and
then waits at most 159 ns for the message grid, 160 ns for a time-sync and
160 ns for its own message, so an isolated mark arrives within 1 µs. A case can declare some of these flags deterministic, and
then such records are compared bit for bit too (the six-T0 case does this for
SHARED). Power-up counts as a clk_exp reset, so the design's first record
carries RESYNC, which the model's records do not show. The testbench adds
RESYNC to the model's first record before it compares. Differing records are
printed with the sequence number and every differing field by name, for
example ``track 0 a got 4472, expected 4473``.

A run fails on any error, on a record that matches nothing (extra), on a model
record that never arrives (missing), on any late record, and when the
simulation ends before every expected record has arrived. A missing input file,
a crash of a case process or a case without a verdict also fails the run.

Disturbances
------------

Around a reset or a clock loss the design cannot follow the model exactly, so
the testbench checks invariants there instead. For records whose T0 lies from
20 µs before a disturbance to the end of its recovery time, records may be
missing and are compared by T0 only. Outside that interval every rule above
applies, including bit-for-bit content. Everywhere the testbench still checks:

* one record per accepted T0, with consecutive sequence numbers,
* every record well formed and within the 20 µs deadline (or the replay
  bound after a clk_eng reset),
* no record whose T0 the model does not know,
* the flag that the specification gives to live windows (RESYNC for a clk_exp
  reset, ENG_RESET for a clk_eng reset, CLOCK_LOSS for a clock loss) on every
  record whose T0 mark came before the disturbance began and that left more
  than 4 µs after it began,
* RESYNC on the first record whose T0 mark came after a clk_exp or clk_eng
  reset or a clock loss began (rule D10), because every such mark is either
  lost or taken after the flush,
* T0_LOST on the first record after T0s lost to a clk_eng reset, when the
  design numbered none of them.

The checks compare T0 mark times with the start of the disturbance, because a
T0 before a short reset can have its mark taken after the flush. Marks within
100 ns of the start are left out, since they may still have been taken before
the scheduler saw the reset. A reset's start and end are those of the domain's
reset as the design sees it, not the times of the case description.

After a disturbance the design may number records at a new offset from the
model, because it never saw the T0s that arrived during it. The offset may
change only at a disturbance. An output record cut by an out reset is
accepted only within 25 µs of a disturbance. A code or disparity error on the
output lanes and a realignment are never accepted, because the lanes keep
sending K28.5 with their disparity and symbol grid through every reset,
their own included.

=========  ======================  ==========================================
Domain     Recovery time           Live flag
=========  ======================  ==========================================
exp        40 µs                   RESYNC
sclk_l/r   3 ms (retraining)       none
out        25 µs                   none
eng        25 µs                   ENG_RESET
eth        none                    none
eth_rx     none                    none
sdram      none                    none
clock      1 ms + 3 ms + 40 µs     CLOCK_LOSS, then RESYNC
=========  ======================  ==========================================

A reset of eth, eth_rx or sdram must not disturb a single record.

Resets are applied through the soft reset register when the top contains the
register bus (the build looks for ``csr_master`` and ``eth_mac`` in it), and
otherwise by forcing the soft reset inputs of the clock block, which feed the
reset synchronizers directly. Over the register bus the testbench sets the
domain's bit in ``SOFT_RESET`` at the start of the reset and clears it at the
end, and the request that clears it goes on with 24 reads of a register in
that domain (the timing receiver's status for clk_exp, lane 0 or lane 8
control for the lane sides, the merger's status for clk_eng, the framer's
record count for sclk_out, the spy buffer's control for clk_sdram). The reads
answer errors while the domain's bridge still sees the reset, and once one has
succeeded every later one must succeed too. The clk_eth bit clears itself and
acts 16,384 cycles after its write, so it is written that much before the
reset is due, after a write of ``SCRATCH``, and ``SCRATCH`` must read zero in
the first request after the reset. clk_eth_rx has no bit of its own and is
always forced, following the clk_eth bit as well. Verilator 5.046 neither
follows a force whose right-hand side changes nor restores a constant driver
on release, so the harness repeats the force statement on every change and
never releases it, which is only correct while nothing else drives those
inputs.

One register request waits for the reply to the one before. A reset over the
register bus therefore takes effect about 1.15 µs after its time in the case
and lasts at least one round trip, about 3.5 µs, and the request that clears
it keeps the bus for about 12 µs with its reads. A reset that lies within 15
µs of another reset of its case (``proto_t5``, ``proto_t8`` and
``proto_t11``) is forced on the clock block's soft reset input instead, on
top of its ``SOFT_RESET`` bit, and gets no probe reads. The hit lanes and the
timing link keep running through every reset, so lane words and T0 marks
reach each domain in its first cycles after a reset too.

Reset bounds
^^^^^^^^^^^^

A requested reset must be seen to act, or a ``SOFT_RESET`` bit that resets
nothing, or a domain that never leaves reset, would pass unnoticed. A domain's
reset asserts asynchronously and is released by the three flip-flops of
``reset_sync``. The release of clk_eng also waits for the round trip through
clk_exp (rule D8), which makes at most about 13 clk_eng cycles in all. The
testbench watches the clock block's soft reset inputs and the domain resets,
and requires:

* the domain's reset to assert within 100 ns of its input rising and to end
  within 200 ns of it falling,
* over the register bus, the input to be set when the reply to the write that
  sets the ``SOFT_RESET`` bit arrives, and clear when the reply to the write
  that clears it arrives, because a write has acted before its reply leaves
  (the clk_eth bit is exempt from the first, since it acts 16,384 cycles
  later on purpose),
* every reset to assert within 20 µs of its time in the case and to end within
  20 µs of its end in the case, or within 100 and 200 ns when it is forced.
  A request waits at most for one clearing request with its 24 reads, about
  12 µs.

A reset that misses a bound fails the case. From then on it counts as having
begun at its time in the case, so the live-flag, RESYNC and T0_LOST checks
still apply, and as having ended at its latest allowed end, so every exempt
interval stays finite. The simulation runs until every reset's bounds have
passed, and a reset still open at its end fails the case too.

Cases
=====

The short set runs in CI. The full set repeats it with four times the windows
and follows the lane-side resets and the clock loss through retraining, so the
records after recovery are compared bit for bit again.

================  ===========================================================  ====================
Case              What it shows                                                Covers
================  ===========================================================  ====================
rated             40 windows at the rated load of A (1 MHz, about 150 hits     rated load, R1, R4
                  per event), every record bit for bit, no late hits
stall_errors      two lanes stall (1.6 and 2 µs of idle), three single-bit     stalls, code errors
                  errors on each of two lanes in idle slots, records
                  unchanged
mark_latency      isolated T0s, each mark leaving 520 ns after its T0, so      R2
                  that those behind a time-sync arrive just under 1 µs
overlap_pairs     ten pairs of T0s 120 ns apart, no hit lost, no SHARED        R5
six_t0s           six T0s within 175 ns, four times, SHARED records compared   S5
                  bit for bit
future_stamp      a hit 65.5 µs in the future on two lanes and a time-sync 5   R7
                  µs off, records unchanged
heavy_burst       twelve events of ten tracks 400 ns apart, then rated load:   R8, S1, S2
                  timeouts with large records queued behind them
silent_lane       lane 5 silent for 16 µs during a 3.5 MHz T0 burst: collect   S3
                  limit closes and overflow records in T0 order
reset_exp         clk_exp reset for 2 µs in mid-traffic                        reset exp, R7
reset_eng         clk_eng reset three times in mid-traffic                     reset eng, S4
reset_out         sclk_out reset in mid-traffic                                reset out
reset_eth         clk_eth reset, no record may change                          reset eth
reset_eth_rx      clk_eth_rx reset, no record may change                       reset eth_rx
reset_sdram       clk_sdram reset, no record may change                        reset sdram
reset_sclk_l      left lanes reset, records keep leaving while they retrain    reset sclk_l
reset_sclk_r      right lanes reset, likewise                                  reset sclk_r
clock_loss        timing clock stopped for 20 µs in mid-traffic and returned   R6, clock loss
proto_t5          clk_eng reset, then clk_exp reset 1.5 µs later during the    T5
                  replay
proto_t8          clk_eng reset, then two resets of 45 ns (four clk_eng        T8
                  cycles) 5 and 11 µs later
proto_t10         eight heavy events, clk_eng reset while their records queue  T10
                  for the output lanes
proto_t11         clk_eng reset, then clk_exp reset 1.2 µs later               T11
proto_t16         lane 5 silent for 20 µs while 72 T0s arrive 160 ns apart:    T16, S3
                  32 windows collecting, overflow records in T0 order
proto_t1          ``deadline_cycles`` 40 over the register bus, a silent lane  T1
                  keeps windows collecting, 150 T0s at 2 MHz reuse the tag
                  ring: one record per T0 in order
proto_t3          ``deadline_cycles`` 20, so entries expire before their open  T3
                  reaches the engines: one record per T0 in order
engine_latency    14 isolated windows 30 µs apart, 2 to 8 tracks, two of       engine budget
                  each, ``deadline_cycles`` 4,095: engine time against the
                  budget (see Engine time)
================  ===========================================================  ====================

The review rows S1 and S2 cannot be aimed at from the pins: a result that
arrives one cycle before its window expires, and an abort after the window's
slot was reused, depend on engine timing inside the core. The heavy burst
produces timeouts while later windows reuse slots and finish, and every record
behind a timeout is checked for its deadline and content, which is the closest
the pins allow.

The protocol document turns each counterexample of its models into a directed
case (T1 to T16). The cases that the pins can reach are in the table above. In
``proto_t1`` and ``proto_t3`` the outcome of every window depends on cycle
timing, so their records are compared by sequence number and T0 only.
Two more rules from the protocol decisions apply in every case: the first T0
after any flush, a clk_eng reset included, carries RESYNC (D10), and a window
whose T0 follows the end of a disturbance must not time out unless the model's
record does (T4). The others are left to the units' testbenches:

=====================  =====================================================================
Protocol cases         Why not at the top level
=====================  =====================================================================
T2, T9                 need ``ab_ready`` or a page release held inside the shell
T4                     the T0 cannot be aimed at the first cycle after ``flush_req`` falls;
                       ``reset_exp`` and the T4 rule above come closest
T6                     covered by ``reset_eng``, whose resets fall in mid-traffic
T7, T12 to T15         merger cases, driven at the merger's own ports
=====================  =====================================================================

Engine time
-----------

``engine_latency`` measures how long the engines take per window, seen from
the shell. For every window the harness counts clk_eng cycles from the cycle
in which its close leaves the window builder on the window bus to the cycle in
which its result header is taken on the record bus. The windows lie 30 µs
apart, so each one has the core to itself, and ``deadline_cycles`` is 4,095
(45.5 µs) so that every window is answered instead of timing out. Their events
come from seeds picked so that the model keeps exactly 2, 3, 4, 5, 6, 7 and 8
tracks, two windows of each. The testbench prints every window and a table
per track count (windows, minimum, mean and maximum in µs and in clk_eng
cycles), and the case fails when the mean of a track count exceeds the engine
budget of the specification, 450 clk_eng cycles a window in variant A and 315
in B. It also fails when a window is aborted or not measured, and prints the
cost of one more track by least squares over all windows.

In this case the harness also prints the stages of every engine: the close at
the engine, the finder's end, each candidate's last word into the circle
fitter and into the phi-z fitter, each circle result, each track leaving the
fitters, and the header, with the cycles in which the finder's output, a
candidate word, a circle result and a phi-z word each waited for the next
stage.

Checker self-test
=================

``make -f tb/top/top.mk tb-top-selftest`` builds the checker without the design
and feeds it the model's records of the ``rated`` case through a record
transmitter of its own, at the model's send times. It corrupts one thing at a
time and requires the run to fail with the matching message, then restores the
records and requires a pass.

==========  ====================================================  ====================================
Check       Corruption                                            Message required
==========  ====================================================  ====================================
field       bit 8 of the first track word of an expected record   ``differs from the model``
extra       one expected record removed                           ``matches no expected record``
missing     one expected record added after the last              ``never arrived``
crc         CRC of one sent record changed                        ``CRC word``
deadline    one record sent 20 µs later than the model's time     ``after its T0 (limit 20 us)``
restored    none                                                  pass
==========  ====================================================  ====================================

Four-state run
==============

``make -f tb/top/top.mk tb-top-xcheck`` runs the top in Icarus with the same
ECP5 models. Icarus does not accept every construct of the RTL (packed array
parameters, for one), so Yosys first elaborates the top with its simulation
branches (``SYNTHESIS`` undefined) and the testbench's parameters, keeps the
hierarchy, and writes it out as Verilog after ``proc``. Internal wire names are
dropped on the way, because the element names of unpacked arrays collide in
the written file. The elaboration only maps processes to registers and
multiplexers, so every register without a reset still starts unknown.

The timing-clock monitor holds clk_exp and the lane sides in reset until the
timing clock has run for 1 ms, which is more than Icarus can simulate here in
reasonable time. The top's parameter ``TCLK_RETURN_CYCLES`` (default 90,000
clk_eng cycles) is set to 450 for this run alone, so every domain is out of
reset about 12 µs after power-up. The device's configuration leaves every
reset synchronizer asserted, and the run starts their chains that way too,
because a PLL's clock only starts with its lock and a synchronizer that first
sees its clock with the reset already released would otherwise hold an
unknown. Every other register starts unknown.

``tb/top/xcheck.py`` writes the stimulus with the model: idle and a time-sync
every 2 µs on the timing link, eight T0 marks from 9 µs to 25 µs (the first
while clk_exp is still in reset), the hits of eight rated events on the
sixteen lanes, and one UDP register request. The request reads the system ID,
writes and reads back ``SCRATCH``, and reads one register behind every bridge
(timing receiver, lanes 0 and 8, merger, framer, spy buffer). It is sent
0.5 µs after the last domain has left reset. The lanes do not train in the 30
µs simulated, so the windows open and close without hits.

The run fails when a domain is still in reset at 25 µs or enters reset again
after every domain has left it. From 1 µs after that point to 30 µs it samples
17 control outputs every nanosecond: the four output lanes and the forwarded
clock, the SDRAM clock, CKE, CS, RAS, CAS, WE and both byte masks, the RGMII
transmit clock and control, MDC and the PHY reset. Any X or Z on them fails the
run, and each such output is named with the time of its first unknown. The
SDRAM bank and address and the RGMII transmit data are sampled too and
reported, but do not fail the run. The run also fails when no record leaves on
the output lanes, and when the board's reply is missing, has an unknown bit, a
bad FCS or wrong addresses, or answers any operation with an error or the
wrong ID or ``SCRATCH``. The handshakes between the units (lane FIFOs, window
bus hits and events, T0 events, record bus, merger output, framer input) are
kept named in the elaboration, and the first unknown on each is reported to
trace where an unknown entered. MDIO has its pull-up as in the pin plan. No
SDRAM model is attached, so the SDRAM data bus floats.

The whole target takes about 2 minutes, of which about 30 s elaborate and
compile, against under 1 minute for the earlier 3 µs run of the idle board.

On the current design the run passes: every domain leaves reset, no control
output is unknown, records leave on the output lanes and the register reply
passes every check (the run of Results, Latest run). It first found two faults
(F12 and F13 under Faults found):

* The lane FIFO's write pointer ``write_gray`` in ``lane_rx`` and the retrain
  toggle of ``lane_registers`` have no reset by design. Their enables came from
  registers whose synchronous reset had not acted at the domain's first clock
  edge, so both took an unknown there and kept it, and the unknown spread from
  ``lane_fifo_valid`` to the window bus and the core. Both enables are now
  gated by their domain's reset.
* The header table of ``eth_compose`` is filled by a function in an
  ``initial`` loop. As ``read_slang`` elaborated an earlier form of that
  function (case items with bit indices computed from the argument, and early
  returns), the table differed from the function in all 256 entries, so the
  reply's header bytes and FCS were unknown. The synthesis scripts read the
  RTL with the same frontend. The function is now one if-else chain that sets
  the entry once, and the table Yosys elaborates from it equals the one
  Verilator computes, entry for entry.

Running it
==========

==================================================  =============================================
Command                                             What it does
==================================================  =============================================
``make -f tb/top/top.mk tb-top-short``              self-test, short cases, four-state run,
                                                    coverage report (CI)
``make -f tb/top/top.mk tb-top-full``               the same with the full cases, coverage must
                                                    reach 90%
``make -f tb/top/top.mk tb-top-selftest``           checker self-test only
``make -f tb/top/top.mk tb-top-xcheck``             four-state run only
``make -f tb/top/top.mk tb-top-xcheck-selftest``    four-state run on a copy of the SDRAM
                                                    controller without a CKE reset, must fail
                                                    and name ``sdram_cke``
``make -f tb/top/top.mk tb-top-reset-selftest``     the reset bounds on a copy of the system
                                                    registers (see Checks seen to fail)
==================================================  =============================================

``tb/top/run.py --only NAME`` runs single cases from a built stimulus folder.
Each run writes one log per case and ``coverage.txt`` into
``build/tbtop/<set>-run``. Useful variables: ``TB_TOP_JOBS``, ``TB_TOP_SEED``
(lane phases and jitter), ``TB_TOP_PREFIX`` (training prefix in µs),
``TB_TOP_BUILD`` (the build folder, so that two runs can share a machine) and
``TB_TOP_EXTRA`` (files that replace units by module name, for trials only).

``tb/top/configure.py`` reads the top's parameter list before every build and
sets those it knows (``VARIANT``, the geometry and drift table files, written
by the model's table generators into ``build/tbtop/cfg/tables``). Parameters it
does not know keep their defaults and are named in the build output, such as
``TCLK_RETURN_CYCLES``, which only the four-state run sets. It also looks for
the register bus master in the top.

Results
=======

The runs below used variant A, seed 1 and three cases side by side
(``TB_TOP_JOBS=3``) on the shared 15-core machine.

Latest run
----------

``make tb-top-cases TB_TOP_JOBS=10`` and ``make tb-top-coverage`` on the RTL
of commit 7f90e22, with the stimulus and the model as this document describes
them (marks within 1 µs, F14, and the model's live windows bounded by the
engines' capacity, F15), and ``make -f tb/top/top.mk tb-top-xcheck`` and
``tb-top-xcheck-selftest`` on the same RTL: 2 of 25 cases pass (``proto_t1``
and ``proto_t3``). No case fails a reset bound, no record is later than its
bound but in ``engine_latency``, and no fitted field differs from the model.
Every failing case has records with TIMEOUT where the model has a result
(F4), and in 20 of them nothing else fails. Besides them, ``engine_latency``
fails on the engine budget, as expected, and on three records later than 20
µs (its deadline is raised to let every window answer), and ``proto_t16`` and
``silent_lane`` have records with OVERFLOW or COLLECT_LIMIT where the model has
none (F15). The four-state run and its self-test pass. Line coverage is 90.9%
(5,854 of 6,442 lines). The cases took 163 s of wall time with ten at once.

Engine time
^^^^^^^^^^^

``engine_latency`` in the same run:

======  =======  ======  =======  ======  ==========  ===========  ==========
Tracks  Windows  Min µs  Mean µs  Max µs  Min cycles  Mean cycles  Max cycles
======  =======  ======  =======  ======  ==========  ===========  ==========
2       2        10.72   11.20    11.68   965         1,008        1,052
3       2        11.87   12.22    12.57   1,069       1,100        1,132
4       2        12.40   12.96    13.53   1,117       1,168        1,218
5       2        13.79   14.51    15.23   1,241       1,306        1,371
6       2        15.05   15.55    16.05   1,355       1,400        1,445
7       2        15.73   16.33    16.93   1,417       1,470        1,524
8       2        16.82   17.69    18.56   1,514       1,592        1,671
======  =======  ======  =======  ======  ==========  ===========  ==========

Every track count is about three times over the budget of 450 cycles. By
least squares each track adds 97 cycles (1.08 µs), on top of 806 cycles at no
track. The stage lines of the same windows, fitted the same way against the
track count, show where the time goes:

========================================================  ===============  ===========
Interval or wait                                          Cycles a track   Mean cycles
========================================================  ===============  ===========
close to the first candidate's last word into circle fit  19               346
first to last candidate into circle fit                   80               268
last candidate into circle fit to its circle result       7                322
last circle result to last track out (phi-z fit)          -8               347
finder output waiting for the candidate stream            47               109
candidate word waiting for the circle fitter              48               110
circle result waiting for the phi-z side                  29               68
========================================================  ===============  ===========

So the cost of a track is set by the circle fitter's intake: candidates enter
it about 80 cycles apart, and in the larger windows the finder waits for it
about 48 cycles a track. The circle fit's own latency (about 320 cycles) and
the phi-z fit after the last circle result (about 350 cycles) are fixed costs
and do not grow with the track count, and the hand-over wait stays hidden
under the circle fitter's pace. The engine testbench's ``rated_single`` on the
same tree gives 131 cycles a track against the track count alone, and 99 a
track plus 1.25 a hit when the hit count is fitted too (100 windows, mean
1,286 cycles).

Run after commit d85a83a
------------------------

``make -f tb/top/top.mk tb-top-short TB_TOP_JOBS=2`` on the working tree
after commit d85a83a, with the replay flags of F8 and the testbench fixes of
F9 and F10: the checker self-test passes 6 of 6, the four-state run passes,
and 2 of 24 cases pass (``proto_t1`` and ``proto_t3``), as before. Every
remaining error of the five clk_eng cases is a record with TIMEOUT where the
model has a result (F4). No record of the run left later than 19.93 µs after
its T0. Line coverage is 90.7% (5,784 of 6,374 lines). Outside the five
clk_eng cases most errors are timeouts too, but not all: one track field
differs from the model in ``mark_latency`` (record 0004, track 3, a), four
records carry OVERFLOW where the model has none in ``silent_lane`` and
``proto_t16``, and ``reset_out`` sees idle symbols between records during
its sclk_out reset. None of these has been analysed yet.

================  ====================================  ====================================
Case              Commit fe7978f                        Working tree
================  ====================================  ====================================
``reset_eng``     103 errors, record 000b lacks         37 errors, all TIMEOUT (F4), worst
                  RESYNC (F8), worst 19.93 µs           19.93 µs
``proto_t5``      59 errors, 3 late records (up to      28 errors, all TIMEOUT (F4), worst
                  20.81 µs) and 15 "lacks RESYNC" (F9)  19.76 µs
``proto_t8``      16 errors, 3 late (up to 21.04 µs),   12 errors, all TIMEOUT (F4), worst
                  3 "lacks RESYNC" (F9)                 18.89 µs
``proto_t10``     23 errors, record 0000 lacks the      19 errors, all TIMEOUT (F4), worst
                  power-up RESYNC (F8)                  19.55 µs
``proto_t11``     42 errors, 4 late (up to 22.25 µs),   36 errors, all TIMEOUT (F4), worst
                  10 "lacks RESYNC" (F9)                19.64 µs
================  ====================================  ====================================

In ``reset_eng`` the T0s whose marks came during a clk_eng reset or its flush
(four, five and two at the three resets) are lost, as the specification says,
and take no sequence number, so the design's numbers run below the model's
after each reset. The first T0 taken after each flush carries RESYNC and
T0_LOST. The second reset found that T0 of the first reset (tag 11) still
outstanding, and its replay carried ENG_RESET alone until F8 was fixed. The
late records of ``proto_t5``, ``proto_t8`` and ``proto_t11`` were replays of
windows whose deadline fell inside a reset that the register bus had stretched
to 3.5 µs. Record 0007 of ``proto_t11`` was 18.22 µs old when the reset began,
and 3.47 µs of reset, 0.33 µs from its end to the replay's start and 0.23 µs to
the pins made 22.25 µs. With the resets forced at their times they last 1 µs
and 45 ns, and no record is late, but F11 stays open. The checker used to
report a window that timed out after a reset once for every disturbance of its
case, and now reports it once, so the 103 errors of ``reset_eng`` counted most
of its timeouts three times.

Three other cases lost errors with the observed reset times: two in
``reset_sclk_l``, five in ``reset_out`` and three in ``reset_sdram``. Each was
a TIMEOUT record of a window whose T0 lay after the reset's time in the case
but inside the reset as the design saw it, so the rule that such a window keeps
its whole deadline did not apply to it.

The new checks were seen to fail. With the scheduler of commit fe7978f,
``reset_eng`` fails with "record 000b is the first whose T0 mark follows the
start of the reset but lacks RESYNC" and "... lacks T0_LOST", and
``proto_t10`` with "record 0000 is the first after power-up but lacks
RESYNC". With a scheduler whose replays lack ENG_RESET, ``reset_eng`` fails
with "record 0004 was live at the reset of eng but lacks ENG_RESET". Both
trials replaced the unit through ``TB_TOP_EXTRA`` and were not committed.

In ``proto_t5`` and ``proto_t11`` the clk_exp reset now meets the clk_eng
flush as the protocol cases intend. The merger has forgotten its entries, the
exp side forgets its ring, and the windows still outstanding at the clk_eng
reset (12 in each case) get no record. Numbering restarts at 0 with RESYNC,
which the protocol model allows, and the testbench notes these records as
missing inside the disturbance.

The run before, at commit fe7978f, had the same two passing cases and 90.6%
line coverage (5,774 of 6,372 lines).

The earlier run at commit 74278bc gave the same two passing cases, with 126
windows closed by the collect limit where the model closes them in band, and
89.3% line coverage. The sections below record the first run and the trial
that found F1 to F5.

First run
---------

``make -f tb/top/top.mk tb-top-short`` on the integrated top (all shell units,
the core and the register bus wired) fails. The checker self-test passes (6 of
6), the four-state run passes, and all 22 cases of the set at that time fail
the same way: no record ever leaves the board (``proto_t1`` and ``proto_t3``
were added later and fail the same way in a separate run). The first error of
every case is
``expected record 0000 (T0 ...) never arrived``, for example in ``rated``:

::

   ERROR expected record 0000 (T0 20230 ns) never arrived
   summary rated: 0 records received, 40 expected, 0 compared bit for bit, 0 by sequence and T0

The register bus works in the same run. Every case reads the system ID and
writes the decision thresholds, every soft reset is set and cleared over
Ethernet, and the reads after each reset answer as they should (for example
``register access after the exp reset: read 1 of 24 is the first to succeed``).

The cause is the flush handshake at power-up (fault F1 below). The RTL line
coverage of this run is 61.5% (3,844 of 6,253 lines), below the 90% target,
because no window is ever opened.

``make -f tb/top/top.mk tb-top-full`` on the same design also receives no
record in any of its 24 cases. Its cases took 699 s with three side by side,
the longest being the clock loss (5.8 ms simulated in 357 s) and the two
lane-side resets (4.4 and 5.0 ms). Its coverage report failed the run at
61.5%.

Trial with the flush handshake bypassed
---------------------------------------

To see past F1 we ran the same cases on a copy of the top (not committed) in
which the merger's ``flush_req`` input is held low while clk_exp is in reset,
as the specification describes the level. Records then leave, and every
finder and fitter field of every record that completed (a, b, pt, k, phi0 and
the hit counts) equals the model's bit for bit. Two cases pass and 22 fail:

================  ==================  ==========================================================
Case              Records (expected)  First mismatch
================  ==================  ==========================================================
rated             40 (40)             record 0000: track 0 track_flags got 0, expected 4 (F3)
stall_errors      40 (40)             record 0001: track 0 track_flags got 0, expected 4 (F3)
mark_latency      12 (12)             record 0000: track 1 track_flags got 0, expected 4 (F3)
overlap_pairs     20 (20)             record 0000: flags got TIMEOUT|RESYNC, expected RESYNC (F4)
six_t0s           24 (24)             record 0000: flags got TIMEOUT|RESYNC (F4)
future_stamp      40 (40)             record 0000: flags got TIMEOUT|RESYNC (F4)
heavy_burst       32 (32)             record 0000: track 0 track_flags got 0, expected 4 (F3)
silent_lane       80 (80)             record 0000: TIMEOUT (F4); record 0042 (T0 53,057 ns):
                                      COLLECT_LIMIT, model none (F5)
reset_exp         40 (60)             record 0000: TIMEOUT (F4)
reset_eng         4 (80)              expected record 0044 (T0 107,130 ns) never arrived (F2)
reset_out         59 (60)             record 0000: track 0 track_flags got 0, expected 4 (F3)
reset_eth         170 (170)           record 0000: TIMEOUT (F4)
reset_eth_rx      50 (50)             record 0001: TIMEOUT (F4)
reset_sdram       50 (50)             record 0000: track 2 track_flags got 0, expected 4 (F3)
reset_sclk_l      48 (48)             record 0000: track 0 track_flags got 0, expected 4 (F3)
reset_sclk_r      48 (48)             record 0000: track 0 track_flags got 0, expected 4 (F3)
clock_loss        34 (100)            record 0000: track 0 track_flags got 0, expected 4 (F3)
proto_t1          150 (150)           passes, every window times out in order
proto_t3          60 (60)             passes, every window times out in order
proto_t5          4 (60)              record 0000: TIMEOUT (F4), later T0s lost (F2)
proto_t8          5 (60)              record 0000: TIMEOUT (F4), later T0s lost (F2)
proto_t10         0 (38)              expected record 0021 never arrived (F2)
proto_t11         7 (60)              record 0000: TIMEOUT (F4), later T0s lost (F2)
proto_t16         102 (102)           record 0000: TIMEOUT (F4)
================  ==================  ==========================================================

No record of the trial left later than 20 µs after its T0. The latest took
19.70 µs, so the merger's deadline rule holds even with most windows timing
out. The clock-loss case sent 13 records with CLOCK_LOSS and the first record
after the return carried RESYNC. The lanes stayed trained through the stalls
and the injected code errors. The trial's line coverage is 88.7% (5,561 of
6,267 lines). The worst-covered files are ``eth_registers`` (47.8%),
``spy_control`` (51.1%), ``geometry_lookup`` (55.4%, the table write ports),
``eth_protocol`` (57.1%, ARP, echo and readout), ``sdram_controller`` (59.4%)
and ``window_registers`` (60.3%).

Speed
-----

The training prefix of 4.5 ms took 212 s (21 µs of simulated time per second).
The cases ran at 11 to 19 µs/s each with three side by side. The whole short
target took about 8 minutes: 95 s to build, 20 s for the stimulus, 300 s for
the cases and 76 s for the four-state run.

Checks seen to fail
-------------------

Besides the checker self-test above, the four-state run was seen to fail on a
copy of the SDRAM controller whose CKE register has no reset value
(``make -f tb/top/top.mk tb-top-xcheck-selftest``, which requires the run to
name ``sdram_cke``, so that a failure for another reason does not count), and the coverage report failed the full run at 61.5%. On the
placeholder top that preceded the integration, the four-state run failed on
the SDRAM address pins, which then looped back the floating data bus.

``make -f tb/top/top.mk tb-top-reset-selftest`` builds the testbench a second
time with a copy of ``csr_system`` in which the clk_eng bit of ``SOFT_RESET``
is decoded to nothing and the sclk_out bit, once set, never clears. Both
designs run the case of ``tests/cases/top_reset_selftest.json`` (20 rated
windows, a clk_eng reset at 30 µs and a sclk_out reset at 50 µs over the
register bus) after a prefix of only 1.2 ms, since no lane needs to train. The
target requires the faulty design to fail with all four messages below and the
good one to show none of them. It takes about 5 minutes, most of it the second
build, so it is not part of ``tb-top-short``.

==========================================  ======================================================
Planted fault                               Messages
==========================================  ======================================================
clk_eng bit resets nothing                  "the write of SOFT_RESET that sets the eng bit was
                                            answered at 1232.031 us, and the clock block's reset
                                            input of the domain is still clear", "reset of eng
                                            requested at 1230.100 us did not assert by 1250.101 us"
sclk_out bit never clears                   "the write of SOFT_RESET that clears the out bit was
                                            answered at 1260.022 us, and the clock block's reset
                                            input of the domain is still set", "reset of out
                                            requested until 1251.101 us did not end by 1271.102 us"
==========================================  ======================================================

With the clk_eng reset missed, the RESYNC check now applies to it as well and
adds "record 0010 is the first whose T0 mark follows the start of the reset but
lacks RESYNC". The checker of commit 668ee17, built against the same faulty
copy, passed the case, because a reset never seen to begin skipped its checks
and one never seen to end exempted every later record.

Faults found
------------

===  ================================================================  ====================================
#    Fault                                                             Failing case
===  ================================================================  ====================================
F1   Flush handshake deadlock. ``t0_scheduler`` holds ``flush_req``    every case; ``rated``: 0 of 40
     high throughout a clk_exp reset, while ``record_merger`` leaves   records, ``flush_req`` high from
     its clock-loss mode only after it has seen ``flush_req`` low. At  0.36 µs, ``flush_ack`` never rises
     power-up the timing-clock monitor starts with the clock lost, so
     the merger waits for ever and no T0 is accepted. The same
     happens after every clock loss. The specification has
     ``flush_req`` rise as clk_exp leaves reset.
F2   A clk_eng reset holds clk_exp and both lane sides in reset for 1  ``reset_eng`` (trial): 4 of 80
     ms. ``tclk_monitor`` is reset by ``rst_eng`` and then reports     records; ``proto_t5``: all 24 reads
     the timing clock lost until it has run for 1 ms, so the lanes     of the timing receiver after its
     retrain and every T0 in that time is lost. The specification's    reset answer errors
     clk_eng reset touches neither clk_exp nor the lanes.
F3   The z-window test differs in three places: the specification has  ``rated`` (trial), record 0000,
     ``16 * |phi0| <= z_window * |k|``, the model ``|phi0| <=          track 0: PASS got 0, expected 1
     z_window * |k|`` and the merger ``|phi0| <= (z_window * |k|) >>
     16``. With the model's thresholds (400, 20, 1) no track passes
     in the design. The merger's reset values (pt 0, z window 0xFFFF)
     also differ from the model's, and the specification gives none.
F4   Engine time. A four-track window takes about 1,280 clk_eng        ``rated`` (trial), record 0002:
     cycles from its close to its last track (each circle fit 120 to   TIMEOUT, the model has 7 tracks;
     190 cycles, the phi-z fit after it), against the budget of 450    ``mark_latency``: T0s 3 µs apart
     and the target of 300. Most windows time out even with isolated   still time out
     T0s.
F5   After a silent lane resumes, the design closed three windows by   ``silent_lane`` (trial), record 0042
     the collect limit that the model closes in band. Explained by      (T0 53,057 ns)
     F15.
F6   The SDRAM bank and address outputs are unknown after reset (no    four-state run, note only
     reset value). They are not control outputs and do not fail the
     run.
F7   The model's stream tool defaults to the release rule ``mark``     none; the testbench passes the
     and the engine rule ``pages``, which its document still calls     specification's rules
     the specification's, while the specification now has the last
     word taken and the fewest unfinished windows.
F8   A replay after a clk_eng reset dropped the RESYNC and T0_LOST of  ``reset_eng``: record 000b (T0
     its tag's own event. A tag taken first after one flush and        45,724 ns) lacks RESYNC and
     still outstanding at the next reset was sent again with           T0_LOST; ``proto_t10``: record
     ENG_RESET alone, which hid the flush and the T0s lost in it.      0000 lacks the power-up RESYNC
     Design fault in ``t0_scheduler``, fixed: the flags are stored
     with the T0 time and replayed.
F9   Resets over the register bus did not come at the case's times.    ``proto_t5``, ``proto_t8``,
     Each request waits for the reply to the one before, so a 1 µs     ``proto_t11``: replays left up to
     reset lasted 3.5 µs, the 45 ns resets of ``proto_t8`` 3.5 µs,     22.3 µs after their T0; "live at
     and the clk_exp resets of ``proto_t5`` and ``proto_t11`` came     the reset of exp but lacks RESYNC"
     about 12 µs late, after the replay they were meant to meet.       for records that left before it
     Testbench fault, fixed: crowded resets are forced, and the
     checker takes every reset's times from the domain's reset.
F10  The checker asked for RESYNC on the first record whose T0         ``proto_t8`` after F9: records
     followed the reset's end and for the live flag on every record    0018 and 0019 "live at the reset
     whose T0 preceded its start. A T0 shortly before a short reset    of eng but lacks ENG_RESET"
     has its mark taken after the flush, and a T0 inside a 1 µs
     reset can be the first after it. Testbench fault, fixed: both
     checks use the T0 mark time (rule D10).
F11  No record leaves while clk_eng is in reset, and a replay gets a   seen as F9's late replays; the
     new deadline from its arrival after the flush. A window whose     specification exempts them,
     remaining time is shorter than the reset plus about 0.33 µs of    and the testbench bounds a
     flush and 0.23 µs to the pins gets a late record. The             replay at 20 µs after the reset's
     specification's reset table exempts the windows live at a         end plus 1 µs
     clk_eng reset from the deadline.
F12  Four-state only: the lane FIFO's write pointer and the lane's     four-state run: ``lane_fifo_valid``
     retrain toggle, both without reset by design, took an unknown     unknown from 11.91 µs, no record
     at their domain's first clock edge, because their enables came    left; fixed
     from registers whose synchronous reset had not acted yet. On the
     device every register starts at zero, so this showed only in
     simulation, but it hid every later unknown of the lanes and the
     core. Both enables are now gated by the domain's reset.
F13  The header table of ``eth_compose`` as Yosys ``read_slang``       four-state run: reply header and FCS
     elaborated it differed from its function in all 256 entries (see  unknown; fixed
     Four-state run), which also reached the shell netlist. The
     function is now written in a form the frontend elaborates
     correctly.
F14  The stimulus sent each T0 mark 1 µs after its T0 before any       ``engine_latency`` records 0001 and
     queueing, so a mark behind a time-sync arrived up to 1.44 µs      0009, ``mark_latency`` record
     after its T0, past the specification's 1 µs. Hits stamped at      0004: fitted fields of one track
     the T0 then reached the window builder before the open and were   differ; fixed
     counted unmatched, while the model, a few cycles off on that
     race, kept them. The track had one hit fewer, and the fitters
     were right on what they got. Testbench fault, fixed: marks
     leave 520 ns after their T0, and a record whose mark is later
     than 1 µs is compared by T0 only.
F15  The core keeps a window's entry after it has answered an abort    ``silent_lane``: OVERFLOW and
     (``engine_control`` acknowledges at once for a closed window)     COLLECT_LIMIT where the model has
     until the finder and fitters are done with it, while the          none, ``wb_hold`` high for 6.4 µs
     scheduler counts the window as gone at its retire. With many      of 13; ``proto_t16`` likewise; open
     windows timing out (F4) the core then holds all 40 entries while
     the scheduler counts fewer, the next open waits in the
     dispatcher, and ``wb_hold`` stops the whole window builder: no
     close in band or by the collect limit, so later windows overflow
     or close by the limit. Design fault, open. Separately, the model
     let 64 windows live where the specification bounds them by the
     engines' capacity (40 in A). Model fault, fixed. Record 0034 of
     ``proto_t16`` is a race of a mark and a close 16 ns apart that
     neither side gets wrong.
F16  An sclk_out reset cleared the framer's gearboxes, so the lanes    ``reset_out`` at 7f90e22: symbols
     cut the symbol in flight and sent zeros for the whole reset,      fc fc fc fc between records, code
     then K28.5 in its RD- form. The specification has K28.5 between   errors at the reset; fixed
     records. A cut K28.5 can decode as K28.7. Design fault, fixed:
     the lane datapath has a reset of its own from the output
     gearing, and the soft reset only holds the choice at K28.5. The
     checker now fails any code error or realignment on the output
     lanes, in a disturbance too.
===  ================================================================  ====================================

No fault was found in the ECP5 models. Verilator 5.046 neither follows a force
with a non-constant right-hand side nor restores a constant driver on release,
which the testbench works around (see Disturbances).

Not covered
===========

* The register map beyond the few registers above, the spy buffer and its
  readout, ARP and echo, and the MAC counters. No SDRAM model is attached, so
  the spy buffer runs against a floating data bus.
* An access in exactly the first cycle after a reset: the reads that follow
  the clearing write land a few cycles after the reset ends, depending on the
  bridge's synchronizers.
* Variant B. The cases run variant A only.
* Lane training loss: the injected code errors stay below the error limit, so
  no lane drops training in mid-traffic.
* A time-sync that really moves the experiment time (two agreeing moved
  messages). Records whose T0 mark came later than 1 µs, as in T0 bursts,
  are compared by sequence number and T0 only.
* Lines that Verilator does not instrument. Files made only of continuous
  assignments and instances (the top, ``spy_buffer``, ``hit_buffer``) carry
  no coverage points and are listed separately by the report.
* Records after retraining in the full set: the design has not yet sent any,
  so the exact comparison after a lane-side reset or a clock loss has not been
  seen to pass or fail.
* The smoke test on the synthesized netlist.
* The top's wiring from ``SOFT_RESET`` to the clock block. With the register
  bus, the harness forces the clock block's soft reset inputs from the
  register itself, so a fault in that wiring passes, and the reset bounds see
  the forced inputs.
* In the four-state run, hits in windows: the lanes do not train in the time
  simulated, so the finder and the fitters never see a hit there.
