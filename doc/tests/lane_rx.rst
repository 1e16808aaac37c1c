================================
Hit lane receiver unit testbench
================================

The testbench ``tb/unit/lane_rx/tb_lane_rx.sv`` drives one ``lane_rx``
through a model of the line and of its input delay, and reads the elastic
FIFO and the registers the way the window builder and the register bus do.
sclk and clk_exp both run at 125 MHz with unrelated phases, as they do from
PLL T.

The transmitter builds slots (hit words, time marks and idles) and codes them
with the testbench's own 8b/10b coder in ``tb_line_code.sv``, so the RTL
decoder is never checked against itself. A sampler turns the bit stream into
the four samples of each sclk cycle. Every bit has a transition zone on both
sides of each edge, 400 ps wide unless a case says otherwise, and a sample
that falls in it takes either neighbouring bit at random. With 25 ps taps
that leaves an eye of 48 taps in each 2 ns bit. The delay model follows
``delay_loadn``, ``delay_move`` and ``delay_direction`` as DELAYF counts
them and drives ``delay_cflag``. A case can let the line phase drift, insert
one bit, replace a byte by a code group that is no code group or belongs to
the other running disparity, or put a comma into symbol 2. The two code
faults keep the running disparity of transmitter and receiver together, so
each gives exactly one error.

Every entry read from the FIFO is looked up in the list of sent entries. It
must be the next one, except where the case expects losses (lane untrained,
FIFO full, a probe failing), and the entry in front of an erroneous slot must
be missing. An entry whose slot ended while ``lane_trained_exp`` was low, or
before a reset, fails. Counters are read after 40 quiet cycles and compared
with the injected events. The delay pins are checked in every cycle:
``delay_move`` one cycle long and at least 8 cycles apart,
``delay_direction`` unchanged in the cycle of a move, ``delay_loadn`` low for
one cycle. After training, ``STATUS`` must show the delay model's tap, and
that tap must lie within one tap of the centre of a longest run of clean taps.

The bench sets ``ACQUIRE_LOG2 = 13`` and ``TRACK_LOG2 = 12``, so a probe
comes every 4,096 cycles and an acquisition gives up after 8,192 cycles.
Probes are turned off (``TRACK`` clear) in the cases that inject errors,
because an injected error during a probe moves the delay.

Running
=======

``tb/unit/lane_rx/run.sh`` builds the bench in Verilator 5.046 with line
coverage, runs each case in its own process and ends with the line
``N passed, N failed`` over the cases. ``RTL_DIR`` points it at another copy
of the RTL, ``BUILD_DIR`` moves the output (default ``build/ut``), and
``JOBS``, ``CASES`` and ``SEED`` set the parallel runs, the cases and the
seed. A full run takes under two minutes on two cores, build included.

``tb/unit/lane_rx/mutate.py tb/unit/lane_rx`` plants the faults of
``mutants.txt`` one at a time in a copy of ``rtl`` under ``build/`` and
requires each to fail its case with a message that the unchanged RTL does not
print.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 36 38 12

   * - Case
     - Stimulus
     - Checked
     - Result
   * - train
     - three resets, each from a random line phase and a random DELAYF tap, mixed traffic
     - loadn once per sweep, STATUS sweeping then trained, tap at the eye centre and equal to the model, no entry before training, all counters 0
     - pass
   * - full_rate
     - hit words only with an idle every 256 slots, then time marks and hits with the reader ready 15% of cycles
     - every entry in order, latency at most 20 cycles (18 seen), no counter moves
     - pass
   * - drift_late, drift_early
     - phase drift of 24 taps (600 ps) at one tap per four probe periods, one case each way, probes on
     - lane stays trained, DRIFT_STEPS equals the tap move, tap ends inside the eye, under 1% of entries lost and under 0.1% corrupted; TRACK is cleared and the last probe let finish before the final STATUS read, because STATUS shows a probe's tap
     - pass
   * - errors_below
     - 7 code faults, 7 disparity faults, 7 mixed, and 8 code faults 40 slots apart, bursts 300 slots apart
     - no drop, CODE_ERRORS and DISPARITY_ERRORS exact, the faulted slots and the entries before them missing, all else in order
     - pass
   * - errors_above
     - 8 code faults within 113 slots at four random offsets, 8 disparity faults, 4 + 4 mixed
     - drop each time, counters exact, retrains at the same delay
     - pass
   * - comma_misplaced
     - K28.5 in symbol 2 of a hit slot
     - drop, COMMA_ERRORS 1, CODE_ERRORS 0, no new sweep, retrains
     - pass
   * - bit_slip
     - one extra bit in front of an idle slot
     - drop, COMMA_ERRORS 1, fewer than 8 symbol errors, no new sweep, retrains
     - pass
   * - fifo_full
     - reader stopped for 70,000 entries at full rate
     - first gap after exactly 512 entries, FIFO_DROPS equals the lost entries modulo 2^16 (wraps)
     - pass
   * - registers
     - reset values read from the first cycle after rst_exp, writes to every register, TRACK, RETRAIN, ENABLE
     - CONTROL 0x3, STATUS and counters 0, errors on writes to read-only and unused addresses, no probe with TRACK clear, RETRAIN sweeps and reads 0, ENABLE clear stops the lane and the delay
     - pass
   * - reset_sclk
     - rst_sclk with entries waiting in the FIFO, after counted errors
     - FIFO flushed, fifo_rd_valid low in reset, sweep within 8 cycles, retrains, counters unchanged
     - pass
   * - reset_exp
     - rst_exp with entries waiting, after an odd number of RETRAIN writes
     - FIFO flushed, counters read 0 in the first cycle after, training and delay untouched
     - pass
   * - narrow_eye
     - transition zones leaving a 2-tap eye, then a wide eye but no comma at all
     - sweeps again, never trains
     - pass
   * - cflag
     - delay range ending at tap 80
     - no move past the end, trains at the centre of the range's longest run
     - pass
   * - acquire_timeout
     - RETRAIN with an idle only every 256 slots
     - a second sweep after the acquisition time-out, trains once commas come often again
     - pass

Coverage
========

Line coverage of the unit from one run of every case, by Verilator's
``--coverage-line``:

==================  ===========
File                Lines hit
==================  ===========
lane_gearbox.sv     31 of 31
lane_symbols.sv     59 of 59
lane_control.sv     152 of 154
lane_counter.sv     8 of 8
lane_registers.sv   68 of 68
lane_rx.sv          54 of 54
total               372 of 374 (99.5%)
==================  ===========

The lines missed are the ``default`` arms of the two case statements on the
state in ``lane_control``, which no state reaches.

Misses
======

None. ``tb/unit/lane_rx/run.sh`` passed all 15 cases.

In each drift case 1 entry of about 62,900 arrived corrupted (an error that
the one-slot hold did not catch). The unit document says the hold catches
most such words and gives no figure, so the bench only requires fewer than
one in a thousand and prints each.

Planted faults
==============

``tb/unit/lane_rx/mutate.py tb/unit/lane_rx`` plants the faults of
``tb/unit/lane_rx/mutants.txt`` one at a time in a copy of ``rtl`` under
``build/`` and runs the case named for each.

The two area reworks of the receiver rewrote the lines of 15 faults, which
then no longer applied. A sixteenth still applied but could no longer fail. It removed the flush from ``rd_valid`` of ``async_fifo``, which the bench
still compiles but which the lane has replaced with its own elastic FIFO.
Each fault now changes the line that took over the job of its old one, with
the same effect as before:

==========================  =================================================================
Fault                       Line it now changes
==========================  =================================================================
hold drop removed           The one-slot hold moved from ``lane_symbols`` into the commit of
                            the lane FIFO, and ``commit`` no longer needs the next slot clean.
time mark written as hit    The kind travels as bit 8 beside the first byte, and
                            ``byte_data`` writes 0 there.
misplaced comma ignored     The flag of a comma out of place is now ``comma_off`` in
                            ``lane_control``, tied to 0, so the lane is not dropped. The
                            COMMA_ERRORS count forms the same term in ``lane_rx`` and still
                            counts it.
error limit 7               The limit compare is made per block set in ``block_full``, with
                            the same constant.
error limit compare at 8    The same, on the same line.
eye centre at a quarter     The move from the end of the eye to its centre is the ``TO_END``
                            operand of the shared adder, a quarter of the eye instead of half.
move gap 6                  ``MOVE_GAP`` is gone. Steps now come every ``2^STEP_BIT`` symbols
                            while sweeping and every ``2^(STEP_BIT-1)`` while trained (at
                            least 9 cycles). ``STEP_BIT`` is lowered from 3 to 2, so steps
                            while trained come less than 8 cycles apart.
eye of 1 tap accepted       ``MIN_EYE_TAPS`` is gone, and ``narrow`` tests for an eye of no
                            tap instead of fewer than 4.
cflag ignored               The same edit on the ``sweep_done`` register.
no acquisition time-out     The time-out arm of the ``ACQUIRE`` transition never fires.
drift step not counted      ``drift_event`` tied to 0.
FIFO drops not counted      The drop event of the new FIFO tied to 0.
TRACK resets to 0           The same edit on the rewritten reset line of ``lane_registers``.
STATUS bits swapped         The same edit on the STATUS read, now combinational.
FIFO valid while flushing   ``fifo_rd_valid`` of the lane FIFO without the flush terms
                            (``!draining && !flush_exp``).
misaligned comma ignored    The same edit on ``comma_misaligned``, now formed from
                            ``comma_off`` in ``lane_gearbox``.
==========================  =================================================================

The figures below are from
``python3 tb/unit/lane_rx/mutate.py tb/unit/lane_rx --jobs 3`` on the RTL of
commit 7f90e22. Every case passed on the unchanged RTL, and all 17 faults were
caught, in 5 min 35 s with three faults at a time.

==========================  =================  ===============================================================
Fault                       Case               First failing check
==========================  =================  ===============================================================
hold drop removed           errors_below       entry written although the slot after it had an error
time mark written as hit    full_rate          entry was never sent
misplaced comma ignored     comma_misplaced    lane still trained
error limit 7               errors_below       entries lost (the lane dropped below the limit)
error limit compare at 8    errors_above       CODE_ERRORS against the injected count (the 3-bit compare
                                               wraps, so the lane drops on the first error)
eye centre at a quarter     train              tap not at the centre of the longest clean run
move gap 6                  train              delay_move 7 cycles after the previous one
eye of 1 tap accepted       narrow_eye         entries lost (the lane trained on the narrow eye)
cflag ignored               cflag              lane not trained after 3,000,000 cycles
no acquisition time-out     acquire_timeout    no second sweep after the acquisition time-out
drift step not counted      drift_late         DRIFT_STEPS against the tap move
code and disparity swapped  errors_below       DISPARITY_ERRORS against the injected count
FIFO drops not counted      fifo_full          FIFO_DROPS against the lost entries
TRACK resets to 0           registers          CONTROL reset value
STATUS bits swapped         train              STATUS during the sweep
FIFO valid while flushing   reset_sclk         entry sent before the reset read after it
misaligned comma ignored    bit_slip           COMMA_ERRORS after the bit slip
==========================  =================  ===============================================================
