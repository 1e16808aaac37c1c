===============================
Timing receiver unit testbench
===============================

The testbench ``tb/unit/timing_rx/tb_timing_rx.sv`` drives ``tlink_bits``
of one ``timing_rx`` with a coded message stream and follows
``exp_time``, ``t0_valid`` and the registers in every clk_exp cycle.

The transmitter sends four-symbol messages back to back, idles whenever a
case has nothing queued, and codes them with the lane bench's 8b/10b coder
(``tb/unit/lane_rx/tb_line_code.sv``). It keeps a true experiment time that
advances 8 ns per cycle. A time-sync whose K character starts on
``tlink_bits`` in cycle k carries the true time of cycle k less the link
delay, plus any error the case adds, so by the unit document ``exp_time``
in cycle k + n must equal the true time of that cycle. A case can move the
true time (a real move of the timing system), send a time-sync that is
simply wrong, insert a bit, put a control character into symbol 2, or fault
a symbol with the code faults of the lane bench.

The checks run every cycle: ``exp_time`` steps by exactly 8 except where a
time-sync may set it, and equals the expected time once valid. Every T0 mark
sent while locked must give one ``t0_valid`` pulse with its time, in order,
24 to 26 cycles after its first bit, and no other pulse may come. After each
time-sync the ``SYNC_HELD`` bit of ``STATUS`` shows whether it was held, and
the counters are compared with the model at the end of a case.

The bench also stands in for the DELAYF of ``tlink_io``. It counts the
cell's taps from ``delay_loadn``, ``delay_move`` and ``delay_direction`` the
way the cell does: 34 while LOADN is low, and one tap on each rising edge of
MOVE, up when DIRECTION is low. In every case it checks that LOADN is low
exactly through reset and high after it, that a MOVE pulse lasts one cycle,
that every move goes towards the value last written to ``LINK_DELAY`` (34
after a reset), that the moves of a walk come every 8 cycles, and that
DIRECTION changes no closer than four cycles to a MOVE pulse. The first move
must come within 16 cycles of the write. That bound is the bench's own,
because the unit document gives none. The link bits do not pass through the
modelled delay, so a walk leaves ``tlink_bits`` as it is and any change in
the rest of the receiver is a fault.

The adoption case checks the counter against the document's formula and the
time at which it becomes valid. The other cases take the counter offset and
delay that their own adoption showed as the reference for ``exp_time``, so
that a fault there shows in one case only. Time-sync offsets are always
given against the true time.

Running
=======

``tb/unit/timing_rx/run.sh`` builds and runs the cases like the lane bench
(``RTL_DIR``, ``BUILD_DIR``, ``JOBS``, ``CASES``, ``SEED``) in under two
minutes, build included. ``tb/unit/lane_rx/mutate.py tb/unit/timing_rx`` runs the
planted faults of ``mutants.txt``.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 36 38 12

   * - Case
     - Stimulus
     - Checked
     - Result
   * - adopt
     - reset, idles, a time-sync, then time-syncs 0, +8, -8, +16 and 0 ns off, T0 marks, TSYNC_LATENCY 100
     - registers read from the first cycle after reset, adoption time and value, in sync within 8 ns, +16 held and dropped by the next good one, EXP_TIME in the cycle of the read
     - pass
   * - move
     - a time-sync 5 µs off, moves of the true time by +400, +1000 and -5000 ns, two bad ones that disagree
     - single bad time-sync rejected, a move held then taken by the next (design review R7), counter moves as the model, SYNC_IN, SYNC_MOVED and SYNC_REJECTED
     - pass
   * - max_rate
     - 2,000 T0 marks back to back (one per 160 ns)
     - every mark once, in order, 24 to 26 cycles (24 seen), T0_MARKS
     - pass
   * - wrap
     - adoption 4 µs before the counter wraps, T0 marks across the wrap, 10 time-syncs around the next wrap, a move across it
     - counter and marks across the wrap, in-sync time-syncs across it, the move
     - pass
   * - lock
     - T0 marks right after reset, a one-bit slip, an odd bit phase, K28.0 in symbol 2
     - the first three marks after reset ignored and the next 20 passed on, relock, in sync within 4 ns at the odd phase, LOCK_LOSSES
     - pass
   * - errors
     - T0 marks with a code fault, a disparity fault, a set bit above the time field, a data first symbol, K28.0 first
     - none of them acts, CODE_ERRORS, a faulted time-sync holds nothing
     - pass
   * - reset
     - rst_exp in the middle of a train of T0 marks
     - no t0_valid in reset, TSYNC_LATENCY and counters reset, read from the first cycle after, adoption and marks again
     - pass
   * - registers
     - reset values, writes to every read-only register, to TSYNC_LATENCY and to the unused offsets 0x28, 0x2C and 0xFC, 65,600 T0 marks and 65,600 time-syncs
     - errors on read-only and unused addresses, counters unchanged by writes, T0_MARKS past 2^16, SYNC_IN wraps at 2^16
     - pass
   * - link_delay
     - reset, walks of LINK_DELAY to 3, 127 and 34, a turn at tap 50 on the way from 34 to 114 back to 20, a walk to 0, 50 written with bits 31:7 set and 5 with bits 14:8 set, a clk_exp reset halfway to 120, T0 marks and time-syncs throughout
     - 0x2222 in the first cycle after reset, DELAYF at 34 through reset and until written, one delay_move per tap towards the setting, the tap reached against the modelled DELAYF during every walk and equal to the setting at its end, bits outside 6:0 ignored, 0x2222 and tap 34 again after the reset, T0 marks, exp_time and counters undisturbed by the walks
     - pass

Coverage
========

``timing_rx.sv``: 176 of 178 lines (98.9%) from one run of every case. The
two lines missed are the error answer to a read of an unused address, which
no case makes.

Misses
======

None. ``tb/unit/timing_rx/run.sh`` passed all 9 cases.

Planted faults
==============

``python3 tb/unit/lane_rx/mutate.py tb/unit/timing_rx --jobs 3`` caught all
24 faults of ``mutants.txt`` on the RTL of commit 7f90e22, in 7 min 17 s.

=====================================  ==========  ====================================================
Fault                                  Case        First failing check
=====================================  ==========  ====================================================
t0_time one too high                   max_rate    t0_time against the mark sent
time-sync passed on as a T0 mark       adopt       t0_valid with no mark expected
tolerance 12 ns                        adopt       +16 ns time-sync not held
tolerance 4 ns                         adopt       +8 ns time-sync held
adoption one step further off          adopt       exp_time off the time-sync's time
confirmed move one step further off    move        exp_time against the model after the move
lock after three commas                lock        a mark right after reset passed on
top bits of byte 1 ignored             errors      mark with a bit above the time field passed on
symbol errors ignored in a message     errors      faulted mark passed on
TSYNC_LATENCY resets to 40             adopt       TSYNC_LATENCY reset value
T0_MARKS carry one mark early          registers   T0_MARKS after 65,535 marks
counter skips at the wrap              wrap        exp_time step
held time-sync kept by a good one      move        a time-sync held after an in-sync one
tap reached resets to 35               link_delay  LINK_DELAY in the first cycle after reset
setting resets to 32                   link_delay  LINK_DELAY in the first cycle after reset
delay_loadn high in reset              link_delay  delay_loadn in reset
tap reached counted the wrong way      link_delay  tap reached against the DELAYF
no move ever made                      link_delay  delay stopped on its way to the setting
delay_direction inverted               link_delay  a move away from the setting
direction set one cycle before a move  link_delay  delay_move 1 cycle after delay_direction changed
bits 14:8 of a write ORed into 6:0     link_delay  setting after a write with bits 31:7 set
a write with bit 7 set ignored         link_delay  setting after a write with bits 31:7 set
tap reached shows the setting          link_delay  tap reached against the DELAYF
a tap every 7 cycles                   link_delay  delay_move 7 cycles after the previous one
=====================================  ==========  ====================================================
