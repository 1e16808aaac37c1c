===========================
Spy buffer unit testbench
===========================

The testbench ``tb/unit/spy_buffer/tb_spy_buffer.sv`` runs one
``spy_buffer`` with its ``sdram_controller`` in four clocks: clk_eng at
90 MHz, clk_exp and clk_eth at 125 MHz with different phases, and clk_sdram
at 100 MHz. The bench plays the merger's copy port, the sixteen lane FIFOs,
the register port and the UDP engine's side of the readout FIFO. Its steps
and cases are methods of a class declared inside the module, because
Verilator inlines a module task at every call and the first, module-level
version took 110 s to compile.

The SDRAM is a model of our own, ``tb/unit/spy_buffer/sdram_model.sv``,
written from the timing table and the power-up sequence of the spy buffer
unit document (sections SDRAM controller and Read data). It holds the whole
32 MiB, filled with a pattern of the address so that a word never written
still reads back as a known value. It sees the commands as they leave the
controller and returns read data ``READ_LATENCY`` (4) cycles after each READ.

Sources
=======

A record is 3 to 67 words. Its first word carries a marker, its length and
its number, and every later word its index and number, so that any word in
the SDRAM tells which record it belongs to. The source sends a word in a
cycle when a fractional rate allows it (23 of 90 clk_eng cycles is 92 MB/s,
1 of 1 is 360 MB/s), never waits, and abandons its record when clk_eng
resets, as the merger would.

Each lane sends words of kind 0 to 3 at its own rate (1 of 10 clk_exp cycles
is 12.5 M words/s). The bench keeps what each lane sent, already converted
to the stored form (a time mark reads as sector 7).

The readout consumer pops a word when its credit allows (every 10 clk_eth
cycles is 50 MB/s, every cycle is full speed). It drops words of other tags,
as the UDP engine does, and compares every word of the current tag with the
SDRAM model at its address.

A case asks for one of the tags 8 to 15 by setting bit 31 of the
``READOUT_LENGTH`` write, and the spy buffer then chooses the tag. The bench
keeps its own copy of the buffer's count to know which tag to wait for. The
copy gives tag 9 to the first such readout after power-up and moves on by one
(15 to 8) at every such write that is answered without an error. No reset
touches it.

Checks
======

These checks run in every cycle of every case:

* Every command meets the model's timing: power-up wait of 20,000 cycles
  with CKE and DQM high, PRECHARGE ALL, eight AUTO REFRESH, LOAD MODE
  (burst length 1, sequential, CAS 2, bank 0), then tRCD, tRP, tRAS, tRC,
  tWR, tRFC and tMRD as in the unit document. No READ or WRITE without an
  open row, no auto precharge, no REFRESH or LOAD MODE with a row open, no
  command during the wait, CKE never low, DQM low on every READ, ``sd_dq_oe``
  high on every WRITE and low while read data is on the bus, and never more
  than 900 cycles (9 µs) between two refreshes.
* Every burst is one run of consecutive words in one 64-word block, high
  half first, and each write burst starts at the word after the last one
  the previous write burst wrote (zero after a reset or a restart). Each
  WRITE of a burst follows the one before it by at most 32 cycles, because
  the unit document (section SDRAM controller) ends a write burst after 32
  cycles without a word.
* Every readout word of the current tag equals the SDRAM word at its
  address, no word of a finished readout arrives, ``readout_count`` never
  exceeds 512 and ``readout_valid`` is low from the second cycle of a
  clk_eth reset.
* Every ``READOUT_LENGTH`` write that starts a readout is answered with
  ``{tag, 2'b00, length}``, where the tag is bits 31:28 of the write or, with
  bit 31 set, the one the bench's count gives.
* The register port answers only a request, and once.

At the end of a case the bench reads the capture from the model. A record
capture must be whole records in order, each one the bench sent whole, and
missing records are compared with ``DROPPED_RECORDS``. A lane capture must
be an ordered subsequence of what the selected lane sent, and the words it
skips are compared with ``OVERRUNS``.

Running
=======

``tb/unit/spy_buffer/run.sh`` builds the bench in Verilator 5.046 with line
coverage, runs each case in its own process and ends with ``N passed, N
failed``. ``RTL_DIR`` points it at another copy of the RTL, ``BUILD_DIR``
moves the output (default ``build/ut``), and ``JOBS``, ``CASES`` and
``SEED`` set the parallel runs, the cases and the record lengths. The build
takes about 20 s. ``pointer_wrap`` writes the whole 32 MiB, 182 ms of
simulated time, and takes far longer than any other case, so it starts first
and the other cases run beside it. Full runs of the 16 cases took 1 min 42 s
to 2 min 26 s on two cores, depending on the load of the machine. At commit
a753155 a full run of the 17 cases took about 1 min with ``JOBS=3``.

``tb/unit/lane_rx/mutate.py tb/unit/spy_buffer`` plants the faults of
``tb/unit/spy_buffer/mutants.txt`` one at a time in a copy of the RTL under
``build/``.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 40 38 8

   * - Case
     - Stimulus
     - Checked
     - Result
   * - init
     - reset released with a STATUS read in its first cycle, every register,
       offsets 0x24 to 0x40 and 0x100, writes to the read-only registers,
       150 µs idle
     - reset values, errors, power-up sequence ends 20,000 to 20,200 cycles
       after reset, 20 refreshes in 150 µs, no gap above 760 cycles
     - pass
   * - registers
     - CONTROL writes with enable clear, set and cleared, READOUT_ADDRESS,
       eight bad READOUT_LENGTH values, a 32 MiB readout replaced by one of
       64 bytes, restart with nothing written
     - source and lane kept while enable stays set, refused lengths start
       nothing, remaining bytes and tag, STATUS busy, restart bit clears
     - pass
   * - records
     - records of 3 to 43 words at 92 MB/s for about 380 µs, a 4 KB readout of the
       newest data at 50 MB/s after another (review S6)
     - every readout takes at most 1,023 × 10 + 40 clk_eth cycles, refresh
       count, no record dropped, the capture is every record whole and in
       order, WRITE_POINTER and WORDS_WRITTEN
     - pass
   * - record_overflow
     - records of 50 to 67 words at 360 MB/s for 40 µs, a readout waiting
       behind them
     - capture of whole records only, kept plus DROPPED_RECORDS equals sent,
       each record dropped only with the FIFO within 8 words of the 69-word
       limit and kept only below it, the readout completes afterwards
     - pass
   * - lane_rate
     - all sixteen lanes at 12.5 M words/s, lane 5 then lane 12 selected,
       three readouts at 50 MB/s
     - every word of the lane in order with no gap, kinds 1 to 3 stored as
       sector 7, OVERRUNS 0, WORDS_WRITTEN, readout rate
     - pass
   * - lane_overrun
     - lane 3 at 125 M words/s for 20 µs
     - capture is an ordered subsequence, OVERRUNS equals the words missing
       (1,092), clear
     - pass
   * - flush_timer
     - one record of 5 words, one of 7 followed by disable, one of 52 that
       fills its block, two of 67
     - partial block written 1,014 to 1,064 cycles after its words, written
       within 60 cycles of disable, the 52 words in one burst at word 12,
       WRITE_POINTER, bursts split at block ends
     - pass
   * - readout
     - 36 KB of records, readouts at full speed: 4 KB at 0, 1,000 bytes at
       0x104, 768 bytes across the end of the buffer, 64 bytes at 0x1003,
       one word, 16 KB with the consumer stalled 60 µs, 8 KB replaced after
       20 µs by 2 KB
     - data of every word against the SDRAM, STATUS busy, low address bits
       ignored, reads stop with 444 to 512 words waiting and the level equal
       to the words read, nothing lost, the replacing readout complete
     - pass
   * - readout_tag_count
     - 13 readouts with bit 31 set (256 bytes to 16 KB, full speed), bits
       30:28 four away from the expected tag. Between them, refused writes
       with bit 31 set (lengths 0, 0x102, 0x2000004 and 0x3FFFFFC, bit 26
       set, bit 27 set, then length 6 near the wrap), host readouts of 64
       bytes with the tags 0 to 3 and 4 to 7 on either side of one, a
       clk_sdram reset for 12 cycles, a 16 KB readout replaced while the
       consumer stalls (448 words waiting) and another replaced at full
       speed
     - tags 9 to 15 and then 8 to 13 in turn, each in the write's answer with
       the length and in every word of its readout, refused writes answer an
       error and leave the count and the tag in use, host readouts keep their
       own tag, the count goes on across the reset, a replaced readout's words
       keep their tag and come before exactly the new readout's words
     - pass
   * - sdram_load
     - records at 360 MB/s for 200 µs, then records at 92 MB/s with four
       32 KB readouts at full speed
     - write bursts alone move at least 175 MB/s (185 seen), records and
       readout together at least 142 MB/s with no record dropped (92.4 and
       93.2 MB/s seen), refresh count
     - pass
   * - pointer_wrap
     - records at 360 MB/s until 8 M + 4,096 words are written, then a
       16 KB readout across the end of the buffer, restart
     - WRITE_POINTER and its wrap bits, WRAP_COUNT 1, WORDS_WRITTEN, whole
       records across the end of the buffer up to the newest, restart
       clears both
     - pass
   * - source_switch
     - lane 2 at 125 M words/s as the source while records run, then the
       source changed to records with enable cleared
     - lane words first, then whole records with none missing, no lane word
       after the first record
     - pass
   * - counters
     - five records with the source disabled, ten with it enabled, a clear of
       OVERRUNS while lane 9 overruns
     - DROPPED_RECORDS 5, WORDS_WRITTEN and its clear, OVERRUNS below 40
       just after the clear and counting again
     - pass
   * - reset_sdram
     - records at 92 MB/s and a readout, clk_sdram reset for 12 cycles
       during a write burst and a record, WRITE_POINTER read in the first
       cycle after it
     - registers back at reset values, a second power-up sequence of at
       least 20,000 cycles, the capture after it starts with a whole record
       sent after the reset, none missing, a new readout correct
     - pass
   * - reset_eng
     - records of 30 to 67 words at 240 MB/s, clk_eng reset for 12 cycles
       in mid-record while a write burst runs, a record word in the first
       cycle after it, then restart
     - the burst ends within 36 cycles of its last word, one partial record
       at most, every record after the reset whole, the cut record never
       whole, restart clears the pointer
     - pass
   * - reset_exp
     - lane 7 at 12.5 M words/s, clk_exp reset for 12 cycles, a lane word
       in the first cycle after it
     - capture ordered, words after the reset all present, at most 70 words
       lost (52 seen, the partial block in the FIFO)
     - pass
   * - reset_eth
     - a 16 KB readout at 50 MB/s, clk_eth reset for 12 cycles in the
       middle, a pop in the first cycle after it, then a new 4 KB readout
     - ``readout_valid`` low in reset, the new readout complete and correct
     - pass

Coverage
========

Line coverage of the unit from one run of every case, by Verilator's
``--coverage-line`` (``tb/unit/spy_buffer/run.sh`` on commit a753155):

=======================  ===========
File                     Lines hit
=======================  ===========
sdram_controller.sv      135 of 136
spy_control.sv           182 of 183
spy_lane_input.sv        26 of 26
spy_record_input.sv      15 of 15
total                    358 of 360 (99.4%)
=======================  ===========

The two lines not hit are the ``default`` arms of the two state machines.
``spy_buffer.sv`` has no line of its own.

Misses
======

None on the current RTL. The two faults found by the first run of the bench
were fixed in the RTL:

1. Records that arrived while the record source was off were not counted.
   ``spy_record_input`` now counts every record it refuses at its first
   word, whatever the reason, as the unit document (section Records) gives.
2. A clk_eng reset between the two halves of a word left a lone WRITE.
   ``sdram_controller`` now takes a word from the FIFO with the WRITE of its
   high half and sends the low half from a register in the next cycle, so a
   burst of ``n`` words is always ``2n`` WRITEs.

With the second fix a burst that stalls waits for the next whole word. In
``reset_eng`` it reaches the stall limit once and ends, as it should. A
planted fault that never ends a stalled burst was missed at first and is
caught by the 32-cycle check above (below).

Documents
=========

These points were too vague to test as written:

* Whether records removed from the FIFO by a reset flush, and lane words
  lost to one, count as dropped or as overruns is not given. Neither is
  checked.
* The unit document says write bursts go before read bursts. At 360 MB/s of
  records the FIFO stays full, and a readout then gets no word for as long
  as that lasts (20 µs in ``record_overflow``). A readout stalled that way
  for 8.4 ms would end in the UDP time-out. The order is as documented, so
  the bench only checks that the readout completes afterwards.
* tRRD is not in the timing table and is not checked.
* What READOUT_ADDRESS reads back in bits 1:0 is not given, and only bits
  31:2 are checked. ``readout_count`` "two cycles late" is checked only at
  rest.
* The outcome of a counter clear that meets a count step is given only for
  the step in the clear's own cycle. The bench brackets OVERRUNS after a
  clear during overruns.
* A new ``READOUT_LENGTH`` is said to wait until the read burst in flight has
  delivered its data, and ``spy_control`` waits for ``in_flight`` to be zero.
  With ``READ_LATENCY`` at 4, the data of a burst has always arrived before
  the burst choice leaves ``Settle``, so that wait never decides anything. A
  probe on ``in_flight`` in the ``Free`` state never fired in ``readout``,
  ``readout_tag_count`` and ``sdram_load``, and a fault that drops the wait
  was not caught by ``readout_tag_count``. It is not in the fault list.

Not covered: a WRAP_COUNT above 1, the 32-bit wrap of the counters, a
lane select change racing the enable (the sync of the lane number is not
visible at the ports), and a ``READOUT_LENGTH`` write offered while
``rst_sdram`` is asserted (the register bridge holds ``csr_valid`` low then,
and the count does not move in reset). A write cut by a clk_eth reset on its way to the
spy buffer belongs to the Ethernet unit and its testbench.

Planted faults
==============

``tb/unit/lane_rx/mutate.py tb/unit/spy_buffer`` plants the faults of
``tb/unit/spy_buffer/mutants.txt`` one at a time in a copy of the RTL under
``build/`` and runs the case named for each.

The rework of the SDRAM controller and of the registers and counters of
``spy_control`` rewrote the lines of six faults. Each now changes the line
that took over the job of its old one:

=================================  ==============================================================
Fault                              Line it now changes
=================================  ==============================================================
``sdram_halves_swapped``           The WRITE of the high half sends ``write_data[15:0]``. A word
                                   now leaves in two lines, so one edit can no longer swap the
                                   halves, and the low half goes out first and again second.
``sdram_stall_endless``            The stall limit test of the ``Write`` state, now without
                                   ``!write_valid``, never fires.
``control_wrap_double``            WRAP_COUNT lives in the counter bank, and its step is 2 for
                                   each wrap.
``control_pointer_words``          The WRITE_POINTER read of the new combinational read data,
                                   without ``<< 2``.
``control_overrun_clear_ignored``  ``clear_overruns`` tied to 0, so the clear of OVERRUNS does
                                   nothing.
``control_words_plus_one``         The WORDS_WRITTEN step of a burst (``words_pending``), one
                                   high.
=================================  ==============================================================

No check saw a stalled write burst that goes on. The unit document (section
SDRAM controller) says a write burst ends after ``STALL_LIMIT`` (32) cycles
without a word, and the bench only measured the gap from the last WRITE of a
burst to its end. The burst monitor now also requires every WRITE of a burst to
follow the one before it by at most 32 cycles. On the unchanged RTL every case
passes with it (the 16 cases in 1 min 58 s,
``BUILD_DIR=build/ut/spy_buffer/mut/bench JOBS=1 tb/unit/spy_buffer/run.sh``),
and with ``sdram_stall_endless`` ``reset_eng`` fails on a WRITE 86 cycles after
the one before it.

The readout tag count (commit a753155) rewrote the
line that takes the readout tag and the ``READOUT_LENGTH`` answer. No earlier
fault sat on either line, and the line of ``control_tag_zero``, which puts the
tag on the readout words, is unchanged, so no row had to move. Seven faults
in the count and its answer were added, all for ``readout_tag_count``. The
case first ran its eight host readouts in a row, which bring a count that
wrongly moves on host readouts back to the same tag. That fault then showed
only at the host readout near the wrap, so the host readouts now come in two
groups of four around a readout with bit 31 set.

The new case fails on the RTL before the tag count, as it must. Run against
a worktree of commit 3bbd886 (``RTL_DIR``), 49 of its 15,253 checks fail, the
first being
``READOUT_LENGTH write 0xd0000100 answers 0x00000000, expected 0x90000100``.

The figures below are from
``python3 tb/unit/lane_rx/mutate.py tb/unit/spy_buffer --jobs 4`` at
commit a753155. Every case passed on the unchanged RTL, and 37 of the 38
faults were caught, in about 4 min with four faults at a time.

===================================  =================  ======================================================
Fault                                Case               First failing check
===================================  =================  ======================================================
tRAS ignored at PRECHARGE            readout            PRECHARGE 4 cycles after ACTIVE
tWR one cycle short                  records            PRECHARGE 1 cycle after the last WRITE
waits before Idle cut short          records            ACTIVE 5 cycles after REFRESH
refresh every 950 cycles             init               no REFRESH for 901 cycles
refresh waits for bursts             sdram_load         missed
power-up wait halved                 init               PRECHARGE ALL 10,000 cycles after reset
seven power-up refreshes             init               LOAD MODE after 7 refreshes
mode register burst length 2         init               mode register 0x0021
DQM left at 01                       records            READ with DQM 01
low half of a write sent first       records            capture word 0 is not a record header
read data one cycle early            readout            readout word against the SDRAM
stalled write burst never ends       reset_eng          WRITE 86 cycles after the one before it
bank from address bits 11:10         records            write burst not at the write pointer
record room 8 words                  record_overflow    record in the capture with 20 of its 65 words
refused records not counted          record_overflow    kept plus DROPPED_RECORDS against sent
time mark stored as sector 6         lane_rate          captured word not the next word of the lane
overruns counted twice               lane_overrun       OVERRUNS against the words missing
bursts ignore the block end          flush_timer        full block written late
flush after 512 cycles               flush_timer        partial block written early
no flush on disable                  flush_timer        words written late after disable
readout room without the block       readout            readout word against the SDRAM (FIFO overrun)
wrap count steps by 2                pointer_wrap       WRITE_POINTER wrap bits
WRITE_POINTER in words               flush_timer        WRITE_POINTER after 5 words
length bits 27:26 not checked        registers          READOUT_LENGTH 0x04000004 accepted
restart ignored                      reset_eng          WRITE_POINTER after restart
source and lane taken while enabled  registers          CONTROL after a write that keeps enable set
OVERRUNS clear ignored               lane_overrun       OVERRUNS after a clear
STATUS initialized at once           init               STATUS in the first cycle after reset
WORDS_WRITTEN one high per burst     records            WORDS_WRITTEN against the words sent
readout tag zero                     readout            readout never completes
tag count moved by refused writes    readout_tag_count  tag 8 answered after the refused writes, 10 expected
tag count moved by host readouts     readout_tag_count  tag 15 answered after four host readouts, 11 expected
tag count cleared by rst_sdram       readout_tag_count  tag 9 answered after the reset, 13 expected
first tag 8                          readout_tag_count  tag 8 answered to the first write, 9 expected
15 followed by 0                     readout_tag_count  tag 0 answered after tag 15, 8 expected
tag taken from bits 31:28            readout_tag_count  tag 13 answered to the first write, 9 expected
answer carries the tag in use        readout_tag_count  tag 0 answered to the first write, 9 expected
record enable tied on                counters           DROPPED_RECORDS after records sent while disabled
===================================  =================  ======================================================

The miss is ``sdram_refresh_starved``, which lets a burst go before a due
refresh (``if (refresh_due && !burst_valid)``). It is not a missing check. The
controller returns to ``Idle`` two cycles after its PRECHARGE, while the burst
choice waits four cycles in ``Settle`` after ``burst_done`` before it offers
the next burst. So a refresh that fell due during a burst always finds no
burst offered, and the fault can only act when the refresh falls due in the
same cycle as a burst is offered to an idle controller. No case makes that
happen. With the fault the SDRAM command trace (``+trace``) was the same as on
the unchanged RTL in all 16 cases, command for command (17,083,787 commands in
``pointer_wrap``), and ``sdram_load`` gave 225 refreshes and a longest gap of
832 cycles either way. The 832 cycles are therefore not a sign of the fault.
Catching it needs a case that times a burst offer to the cycle in which a
refresh falls due, against a refresh timer whose phase the ports only show
through the refreshes of an idle controller, and no case tries that.
