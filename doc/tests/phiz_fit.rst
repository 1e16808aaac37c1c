=============================
Phi-z fitter unit testbench
=============================

The testbench ``tb/unit/phiz_fit/tb_phiz_fit.sv`` runs one ``phiz_fit`` in
Verilator and compares every result with the bit-exact model. The multipliers
use the behavioural branch of ``phiz_mult18`` (outside ``SYNTHESIS``), and the
drift table is loaded from the file that ``model/tools/gen_drift_table.py``
writes into the build folder.

The bench shares its vector reader (``tb/unit/circle_fit/fit_vectors.svh``)
and its extra vectors (``tb/unit/circle_fit/fit_cases.py``) with the circle
fitter's bench, whose document describes both. Each candidate carries its
axial hits too, merged with the stereo hits by distance from the origin, and
the unit must ignore them. The bench plays the circle fitter: once the last
hit of a candidate has been taken, it offers that candidate's circle from the
phi-z file (``circ_a`` and ``circ_b`` as ``a >>> 8`` and ``b >>> 8``,
``circ_extra`` as root and the low bytes, the model's circle flags in bits 7
to 3 and FIT_FAIL in bit 0). While a valid is low, its data carry random
values.

The extra vectors add, besides the rate candidates:

* 16 and 17 stereo hits, one stereo hit, a stereo hit beyond 64 cm (its
  x[22:0] names a real wire, so it would be kept if x[23] were ignored), a
  circle below 4 cm, a phi-z OVERFLOW (a low-pT helix found by a fixed
  search), and a helix whose reduced numerator is shifted left,
* with the second drift table: stereo wires placed on a line with ``d = 0``,
  so that k saturates high and low and phi0 saturates, and a candidate whose
  stereo hits all have ``w = 0`` (Szz1 = 0, SINGULAR in the first stage).

Checks
======

These checks run in every cycle of every case:

* Each result taken is compared with the oldest candidate without a result:
  ``res_k`` (``sat16(K >>> 8)``), ``res_phi0`` (``sat16(phi0 >>> 10)``),
  ``res_flags`` (model flags in bits 7 to 3, bit 2 zero, PHIZ_FAIL in bit 1,
  the circle's FIT_FAIL in bit 0) and ``res_stereo_hits`` (every stereo hit
  given, saturated at 15). The full-width K and phi0 are compared as well,
  read from the quotient stage's ``out_k`` and ``out_phi0``, which the unit
  document names for this. A result with no candidate outstanding, or before
  its circle was taken, fails.
* A result not taken stays on the port with its value.
* ``cand_ready`` is low in every cycle of a reset, and ``res_valid`` from the
  second cycle of a reset on.

A case also fails if a result is missing when its time limit runs out.

Running
=======

``tb/unit/phiz_fit/run.sh`` works as the circle fitter's script does and ends
with ``N passed, N failed`` over the cases. A run takes about 30 s on two
cores. The cases passed with seeds 1 to 4.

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
     - every result field, latency of the 8-hit tracks 321 to 347 cycles
     - pass
   * - back_to_back
     - all committed candidates and circles as fast as the unit takes them
     - every result field, at least two in flight (eight seen), mean interval over the 219 scan tracks 70.4 cycles (limit 72.0)
     - pass
   * - stalls
     - all committed candidates twice, a gap of 1 to 6 cycles before 30% of the hits and circles, ``res_ready`` high 60% of cycles with stalls of up to 300 cycles
     - every result field, results held while not taken
     - pass
   * - directed
     - the directed candidates, each alone and then together with gaps and stalls
     - FEW_HITS above 16 and below 2 kept, stereo count saturated, hit beyond 64 cm counted but not kept, CIRCLE for a failed circle and a root below 2^19, OVERFLOW
     - pass
   * - intake_full
     - four candidates with no circle offered, then the circles; the second time with ``res_ready`` low for 5,000 cycles
     - exactly two candidates taken and ``cand_ready`` low, no result without a circle, nothing lost behind the held result
     - pass
   * - drift_table
     - the second table written over ``drift_*`` every 4 cycles, all its vectors, a reset, 30 of them again with gaps and stalls, the default table written back every 5 cycles
     - every result field with each table, k and phi0 saturation, table kept through the reset
     - pass
   * - reset
     - a reset of 3 cycles on an idle unit, then six resets (5 cycles, one of 1 cycle) in mid-candidate with two or more candidates in flight, one with a result held on the port; a candidate waits for the first cycle after each
     - first hit taken in the first cycle after reset, only the new candidates' results, bit for bit
     - pass
   * - throughput
     - 48 identical 8-hit candidates, every scan track cut to its first 2 and to its first 4 stereo hits, one 8-hit candidate alone, one failed circle alone
     - intervals and latencies against the unit document (below)
     - pass

The interval is the mean over all results but the first nine of a run, and
it must not exceed the bench's limit, which it prints as "document". Latency runs from the cycle in
which the circle is taken to the cycle in which ``res_valid`` rises.

=================================  ==============  ==============
Figure                             Limit           Measured
=================================  ==============  ==============
interval, 8 stereo hits            72.0            72.0
interval, 2 stereo hits (run)      63              59.7
interval, 4 stereo hits (run)      67              65.9
latency, 8 hits, idle              363 to 394      329
latency, failed circle             up to 117       81
=================================  ==============  ==============

Coverage
========

Line coverage of the unit from one run of every case, by Verilator's
``--coverage-line``:

=====================  ===========
File                   Lines hit
=====================  ===========
phiz_fit.sv            128 of 128
phiz_intake.sv         26 of 26
phiz_setup.sv          29 of 31
phiz_front.sv          232 of 233
phiz_sqrt.sv           16 of 17
phiz_cordic.sv         29 of 29
phiz_divider.sv        33 of 34
phiz_first.sv          44 of 46
phiz_back.sv           90 of 90
phiz_solve.sv          80 of 84
phiz_quotient.sv       94 of 105
phiz_ram.sv            7 of 7
phiz_mult18.sv         4 of 4
total                  812 of 834 (97.4%)
=====================  ===========

The lines not hit are the ``default`` arms of the state machines, a double
wrap of phi in the front, the OVERFLOW exits of the solve (Sz outside s18) and
of the quotient (K, phic or phi0 outside s32), and the left shift of N0. The
remaining ones are early ``return`` lines of functions, which Verilator does
not count reliably: the restoring branches of ``phiz_divider`` and
``phiz_sqrt``, which every division and root takes, and the saturation of
``saturate16``, which the drift_table case reaches (the planted fault that
drops it fails there).

Misses
======

None. Every case passes on the RTL as it is.

Documents
=========

These points were too vague to test as written, or needed a choice:

* The intervals of 63 and 67 cycles for 2 and 4 stereo hits depend on the
  data, because the per-track stages take a time set by the sums. Runs of
  one candidate repeated gave 56 to 72 cycles for 2 hits and 64 to 72 for 4,
  depending on the track. The figures are met as means over the scan tracks
  cut short, which the bench takes to be what the document measured.
* The bench's latency range of 363 to 394 cycles is undercut by the
  candidate it measures (329 cycles). Over all 8-hit scan tracks, one at a
  time, the range was 321 to 347. A latency below the range is not counted
  as a miss.
* Whether a circle may be offered before its candidate's last hit is not
  stated. The bench offers it only after, as the circle fitter does.
* The state of ``circ_ready`` and ``res_valid`` in the first cycle of a
  reset is not stated, so ``circ_ready`` is not checked in reset and
  ``res_valid`` only from the second cycle.
* "Reset clears every stage and pending drift write" cannot be checked,
  because whether a write made just before the reset has already reached the
  table depends on the slot, which is not observable. Not tested.
* Table writes are made only while the unit is idle, because a write that
  meets a read of the same entry is undefined.

Planted faults
==============

``tb/unit/lane_rx/mutate.py tb/unit/phiz_fit`` plants the faults of
``tb/unit/phiz_fit/mutants.txt`` one at a time in a copy of ``rtl`` under
``build/`` and runs the case named for each.

The shorter front of the area rework removed the credit count of the old
queue, and with it the line of the fault "one candidate in the front"
(``front_credit != 2'd3`` lowered to ``2'd1``). The fault now changes the rule
that replaced it. ``front_room`` is reduced to ``front_pending == 2'd0``, so a
candidate enters the front only when no other is waiting for the first stage,
which is the same single candidate in the front as before.

The figures below are from
``python3 tb/unit/lane_rx/mutate.py tb/unit/phiz_fit --jobs 3`` on the RTL of
commit 7f90e22. All 16 faults were caught, in 1 min 33 s.

=============================  ==============  =======================================================================
Fault                          Case            First failing check
=============================  ==============  =======================================================================
k not saturated                drift_table     ``res_k`` of the track with k saturated high
PHIZ_FAIL bit lost             single          ``res_flags`` of a failed fit
stereo count saturates at 16   directed        ``res_stereo_hits`` of the 16-hit candidate
FEW_HITS at 16 given           directed        ``res_k`` of the 16-hit candidate
cand_ready in reset            reset           ``cand_ready`` high during reset
one intake bank                intake_full     1 candidate taken without circles
hit beyond 64 cm kept          directed        ``res_k`` of the candidate with that hit
zeta truncated                 back_to_back    ``res_k`` of track 0
last CORDIC angle off by one   single          full-width phi0 of track 1
drift writes dropped           drift_table     ``res_k`` with the second table
one candidate in the front     throughput      interval with 2 stereo hits 71.7 cycles (document 63.0)
valid low in slot 0            stalls          ``res_valid`` fell before the result was taken
valid low in slot 0, waiting   stalls          ``res_valid`` fell before the result was taken
result zero while not taken    stalls          result changed while ``res_ready`` was low
quotient stage not reset       reset           ``res_valid`` high during reset
intake banks full after reset  reset           first hit not taken in the first cycle after reset (idle unit)
=============================  ==============  =======================================================================

The fault "valid low in slot 0, waiting" lowers ``res_valid`` only while
``res_ready`` is low, so that no result is lost. Two checks were not seen
failing: a result before its circle was taken, and a result missing at the
end of a case.
