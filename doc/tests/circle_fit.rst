=============================
Circle fitter unit testbench
=============================

The testbench ``tb/unit/circle_fit/tb_circle_fit.sv`` runs one ``circle_fit``
in Verilator and compares every result with the bit-exact model. The
multipliers use the behavioural branch of ``fit_mult18`` (outside
``SYNTHESIS``), and the drift table is loaded from the file that
``model/tools/gen_drift_table.py`` writes into the build folder.

The bench reads the fit vectors (``tests/cases/fit_circle_vectors.txt`` and
``fit_phiz_vectors.txt``) and builds each candidate from the axial hits of the
first file and the stereo hits of the second. The files do not keep the
finder's order of the two kinds, so the bench merges them by distance from the
origin, each kind in its own order. Inputs are driven on the falling edge and
outputs sampled on the rising edge. While ``cand_valid`` is low, x and y carry
random values.

``tb/unit/circle_fit/fit_cases.py`` writes two more sets of vectors from the
model into the build folder at every run:

* directed candidates the committed vectors do not reach: no axial hit, a hit
  whose y is beyond 64 cm (it would read as y = 2^-11 cm if y[23] were
  ignored), a first circle below 0.25 cm, a second pass that moves a wire past
  64 cm (PASS2), a wire 28 cm off the circle, and the rate candidates (the
  first 3, 8, 12, 16 and 19 axial hits of the longest track),
* every committed candidate fitted with a second drift table (a linear drift
  relation, ``w = 0`` at address 254 and ``d = 0`` at address 255), and a
  track on a circle of 130 m whose hits use address 255, so that the second
  pass keeps the first circle and pt saturates.

Checks
======

These checks run in every cycle of every case:

* Each result taken is compared with the oldest candidate without a result:
  ``res_a``, ``res_b`` (``a >>> 8``, ``b >>> 8``), ``res_pt``, ``res_flags``
  (model flags in bits 7 to 3, bits 2 and 1 zero, FIT_FAIL in bit 0),
  ``res_axial_hits`` (saturated at 15) and ``res_extra`` (root and the low
  bytes of a and b). A result with no candidate outstanding fails.
* A result not taken stays on the port: ``res_valid`` stays high and every
  result field keeps its value.
* ``cand_ready`` is high in every cycle from the first hit of a candidate to
  its last.
* ``cand_ready`` and ``res_valid`` are low in every cycle of a reset.

A case also fails if a result is missing when its time limit runs out.

Running
=======

``tb/unit/circle_fit/run.sh`` writes the drift table and the extra vectors,
builds the bench in Verilator 5.046 with ``--coverage-line``, runs each case
in its own process and ends with ``N passed, N failed`` over the cases.
``RTL_DIR``, ``BUILD_DIR`` (default ``build/ut``), ``JOBS``, ``CASES`` and
``SEED`` work as in the other unit benches. A run takes about 30 s on two
cores, most of it the build. The cases passed with seeds 1 to 4.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 38 36 12

   * - Case
     - Stimulus
     - Checked
     - Result
   * - single
     - each of the 229 committed candidates alone
     - every result field, latency 1 (RANGE at intake) to 319 cycles
     - pass
   * - back_to_back
     - all committed candidates with no gaps and ``res_ready`` high
     - every result field, in candidate order behind slow tracks, at least two in flight (four seen)
     - pass
   * - stalls
     - all committed candidates twice, a gap of 1 to 6 cycles before 30% of the hits, ``res_ready`` high 60% of cycles with stalls of up to 300 cycles
     - every result field, results held while not taken
     - pass
   * - directed
     - the directed candidates, each alone and then together with gaps and stalls
     - RANGE for no axial hit, 33 hits and y beyond 64 cm, RANGE after a first root below 2^15, RANGE and PASS2 after the second pass
     - pass
   * - contexts_full
     - six candidates with ``res_ready`` low, then one result taken, then the rest
     - exactly four candidates taken, then ``cand_ready`` low and a result offered, one more taken after a single result
     - pass
   * - drift_table
     - the second table written over ``drift_*`` one word a cycle, all its vectors, a reset, 31 of them again with gaps and stalls, the default table written back
     - every result field with each table, PT_SAT, table kept through the reset
     - pass
   * - reset
     - a reset of 3 cycles on an idle unit, then six resets (5 cycles, one of 1 cycle) in mid-candidate with two to four tracks in flight, one with a result held on the port; a candidate waits for the first cycle after each
     - first hit taken in the first cycle after reset, only the new candidates' results, bit for bit
     - pass
   * - throughput
     - each rate candidate alone, then 48 of it back to back
     - latency and interval against the unit document (below)
     - pass

The throughput case measured these figures. Latency runs from the cycle in
which the last hit is taken to the cycle in which ``res_valid`` rises. The
interval is the mean over results 9 to 48 of a stream of identical
candidates, and it must not exceed the bench's limit. The unit document now
gives the measured latencies, and the bench still prints its own limits as
"document".

===========  ===============  ================  =================  =================
Axial hits   Latency          Latency           Interval           Interval
             (limit)          (measured)        (limit)            (measured)
===========  ===============  ================  =================  =================
3            243              241               72.4               69.2
8            253              251               72.4               69.5
12           261              259               73.0               71.2
16           273              271               80.2               77.5
19           282              280               87.0               84.4
===========  ===============  ================  =================  =================

Coverage
========

Line coverage of the unit from one run of every case, by Verilator's
``--coverage-line``:

=====================  ===========
File                   Lines hit
=====================  ===========
circle_fit.sv          151 of 151
circle_sweep.sv        237 of 240
circle_solve.sv        106 of 108
circle_divide.sv       27 of 28
circle_radius.sv       55 of 56
circle_inverse.sv      58 of 59
fit_divider.sv         28 of 28
fit_sqrt.sv            51 of 57
fit_mult18.sv          4 of 4
total                  717 of 731 (98.1%)
=====================  ===========

The lines not hit are the ``default`` arms of the state machines, the
one-bit-a-cycle branch of ``fit_sqrt`` (every instance takes two bits), and
lines that Verilator does not count reliably: early ``return`` lines of
functions and the second line of a wrapped expression. Some of them are
certainly reached, for example the positive branch of ``magnitude_top`` in
``circle_solve``, which every track takes. Whether the four saturation
returns of ``sat18`` in ``circle_sweep`` are reached (the wire 28 cm off the
circle is meant to reach them) was not shown by a planted fault.

Misses
======

None. Every case passes on the RTL as it is.

Documents
=========

These points were too vague to test as written:

* The interval table does not say which candidates were used. The bench
  uses axial hits only. With stereo hits added the intake is longer but still
  shorter than the interval.
* A drift table write while a track is in flight can give that track weights
  from both contents, and the document gives no rule to check. Tables are
  written only while the unit is idle.
* "A write on ``drift_we`` takes effect for every table read from the next
  cycle on" is not checked cycle by cycle, only by the results after a load.
* Whether a result can be taken in the first cycle of a reset is not stated.
  The bench never raises ``res_ready`` then, and ``res_valid`` is low anyway.
* PT_SAT cannot be reached with the default drift table, because every word
  has ``d`` of at least 0.025 cm and the second pass then bends a straight
  track. It is checked with the second table's ``d = 0``.

Planted faults
==============

``tb/unit/lane_rx/mutate.py tb/unit/circle_fit`` plants the faults of
``tb/unit/circle_fit/mutants.txt`` one at a time in a copy of ``rtl`` under
``build/`` and runs the case named for each.

The area rework of the fitter rewrote the lines of seven faults, so the list
was brought up to date and each of them now changes the line that took over
the job of its old one:

* Moved point truncated, Sxy term drops 11 bits, low bytes of a and b
  swapped, result from the fill context, root limit 2^14 and pt zero while
  not taken make the same edit as before on the rewritten line. The sweep
  reads ``x_18`` from its ring instead of ``x_d[18]``, Sxy is summed in the
  ``sum_xy`` adder, ``res_extra`` and ``res_pt`` are read at ``out_slot``, and
  the root limit is written as ``in_root[31:15] == '0``.
* Rounding of a and b. The function that rounded both quotients is gone, and
  each quotient now has its own round-and-sign adder in ``circle_divide``. The
  fault sets the rounding constant of the adder of a (``33'(!negative_a)``) to
  zero, so a positive a is rounded half down. It reaches a only, where the old
  fault reached a and b, and the root of the second pass shows it.

The figures below are from
``python3 tb/unit/lane_rx/mutate.py tb/unit/circle_fit --jobs 3`` on the RTL of
commit 7f90e22. All 23 faults were caught, in 2 min 38 s with three faults at
a time.

=============================  ==============  =======================================================================
Fault                          Case            First failing check
=============================  ==============  =======================================================================
rounding of a                  single          root of track 15 (a second-pass input moved)
moved point truncated          single          ``res_b`` of track 0
Sxy term drops 11 bits         back_to_back    ``res_a`` of track 0
flag bits 1 and 2 not zero     single          ``res_flags`` of track 0
axial hits saturate at 16      back_to_back    ``res_axial_hits`` of track 11
low bytes of a and b swapped   single          low bits of a and b in ``res_extra``
cand_ready in reset            reset           ``cand_ready`` high during reset
res_valid in reset             reset           ``res_valid`` high during reset
cand_ready drops in candidate  single          ``cand_ready`` low after hit 3
three contexts                 contexts_full   3 candidates taken with ``res_ready`` low
one track in flight            back_to_back    only 1 candidate in flight
result from the fill context   stalls          ``res_pt`` against the model
drift writes dropped           drift_table     ``res_a`` with the second table
PASS2 lost                     directed        ``res_flags`` of the second pass beyond 64 cm
PT_SAT lost                    drift_table     ``res_flags`` of the saturated track
root limit 2^14                directed        ``res_a`` of the first circle below 0.25 cm
no axial hit accepted          directed        ``res_flags`` of the candidate without axial hits
hit limit 31                   single          ``res_a`` of the 32-hit track
y[23] ignored                  directed        ``res_a`` of the hit beyond 64 cm in y
square root one bit a cycle    throughput      latency with 3 axial hits 273 cycles
context 0 busy after reset     reset           first hit not taken in the first cycle after reset (idle unit)
pt zero while not taken        stalls          result changed while ``res_ready`` was low
res_valid low during intake    stalls          ``res_valid`` fell before the result was taken
=============================  ==============  =======================================================================

Three checks were not seen failing on the final bench: a result with no
candidate outstanding (it caught the context 0 fault before the idle reset
step was added to the reset case), ``cand_ready`` high and no result offered
with four results held, and a result missing at the end of a case (seen only
while the bench itself was being written).
