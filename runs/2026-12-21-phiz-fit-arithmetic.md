# Narrower arithmetic in the phi-z fitter

The structural pass left the phi-z fitter at 6,208 LUT positions and 3,335
flip-flops out of context, against a share of 2,500 and 2,500 per fitter.
This run changed the arithmetic, in the model first and then in the RTL, and
took out a few registers that the new arithmetic made easy to drop. The unit
now takes 5,584 positions and 3,137 flip-flops, 10% and 6% less. That is still
far from the share. The precision against double precision moved by little
(median difference of K 0.0778% before, 0.0755% after) but it moved, and the
model test's share of tracks within 1% is now 95.2% against its limit of 95%.

## Cause and fix

Each change below was made in the model, measured on the scan of the
arithmetic document, then made in the RTL and checked with the unit
testbench before the next one.

1. First pass. Each term of Szz1 and Szf1 took two products and a 56-bit
   accumulation. wz is now `(w z + 2^15) >> 16` in 18 bits, so each term is
   one product, and the sums are 37 and 38 bits. Two multiplier slots are
   free, and the first stage shifts 37-bit registers instead of 56-bit ones.
2. Second pass. The same single rounding of wz does not work here, because the
   centred zc is small. With wz rounded to a multiple of 2^16 the median
   difference of K rose to 0.226% and only 81.9% of the tracks stayed within
   1%, and with 2^18 to 0.748% and 57.2%. So the back keeps the two products
   per term but rounds the low one to 2^-16 (`2 (wh zc) + ((wl zc + 2^15) >>
   16)`), which makes Szz and Szf 41 bits instead of 56. Sz and Sf lose 8 bits
   on their way into the solve stage to keep the scales of D, Nk and N0 equal,
   and the exponent of phic takes the 8 bits back (-20 instead of -28).
3. `scaled` rounds down instead of half up, which removes two 36-bit
   incrementers from the quotient stage.
4. The CORDIC's quarter turn negates by ones' complement. Without the two
   24-bit negations in front of the start multiplexer the flat netlist is 157
   positions smaller. The worst error of the model's CORDIC test went from 2^-19.51 to
   2^-19.42 rad, still below its bound of 2^-19.
5. L takes `-W` as `~W`, and the ratio divider takes `W >> 10` as before.
6. A structural fault came out in the testbench while a later change was
   tried (see below). The back copied a head's flags from its phase 0 register
   in slot 2 of phase 1. A failed candidate is a head alone, and when the next
   head followed it at once, that head had already replaced the phase 0 flags,
   so the failed candidate left with the next one's flags and, with its empty
   sums, came out SINGULAR instead of CIRCLE. The head now copies its flags
   into a register of its own as it enters phase 1.
7. The first stage shifts one bit a cycle instead of up to two, which the
   narrower sums allow without a loss of throughput.
8. `ql * ql` is issued again in slot 1, so that its product is still on the
   multiplier output when `q * q` is completed in slot 3, and the 36-bit
   register that held it is gone.

## Precision

Model of the working tree against `fit_phiz_float` on the committed scan
(1,875 tracks with both fits successful), and on the first 600 tracks of it
as `model/tests/test_fit_phiz.py` takes them (567 tracks):

| Step | Median, scan | Within 1%, scan | Sides apart, scan | Median, 567 | Within 1%, 567 |
|---|---|---|---|---|---|
| before | 0.0778% | 1,808 (96.43%) | 1 | 0.0687% | 541 (95.41%) |
| 1 first pass | 0.0778% | 1,807 (96.37%) | 2 | | |
| 2 second pass | 0.0777% | 1,806 (96.32%) | 2 | | |
| 3 `scaled` rounded down | 0.0777% | 1,806 (96.32%) | 2 | | |
| 4 CORDIC quarter turn | 0.0778% | 1,806 (96.32%) | 2 | | |
| 5 `L = ~W` | 0.0755% | 1,809 (96.48%) | 2 | 0.0686% | 540 (95.24%) |

The document's comparison with the first kept hit as the centre of the
second line was rerun on the new arithmetic: median 0.108% and 93.3% within
1% (the document gave 0.108% and 91% for the old one). Steps 6 to 8 do not
change the arithmetic. The pT bar is not touched, because the circle fit and
its model were left alone, and `fit_circle_vectors.txt` regenerated from this
model is identical to the committed one.

The half widths against the truth in the arithmetic document were rerun with
the same selection (central 68% of the fixed-point result less the truth, bins
of 0.7 GeV/c). Before and after differ by at most 0.001 in cot theta (0.455 to
0.456 in the lowest bin) and 1 MeV/c in pz (839 to 838 in the third bin), and
not at all in z0. The rerun does not reproduce the document's two middle rows
(0.579 and 0.564 in cot theta where the document gives 0.614 and 0.588), so the
document's table was left as it is, with a note.

## Area and timing

`make ooc UNIT=phiz_fit FREQ=120 OOC_SOURCES="rtl/common/ocote_pkg.sv
rtl/core/phiz_*.sv"`, then the same with `SEED=2`, on the working tree of this
run. The sources were limited to the unit's own because other units were
being edited at the same time. The before column is the committed unit, by
the same Yosys commands.

| | Before | After |
|---|---|---|
| LUT4 / CCU2C / TRELLIS_DPR16X4 | 3,994 / 993 / 38 | 3,510 / 923 / 38 |
| LUT positions | 6,208 | 5,584 |
| TRELLIS_FF | 3,335 | 3,137 |
| MULT18X18D / DP16KD | 6 / 1 | 6 / 1 |
| fmax seed 1 / seed 2 (MHz) | 124.97 / 126.47 | 133.64 / 129.27 |
| interval, 8 stereo hits (cycles) | 72.0 | 72.0 |
| interval over the 219 scan tracks | 70.8 | 70.4 |
| interval, 2 and 4 stereo hits | 62.7, 66.9 | 59.7, 65.9 |
| idle latency, 8-hit candidate | 338 to 363 | 321 to 347 |

    Info: Max frequency for clock 'clk_eng': 133.64 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_eng': 129.27 MHz (PASS at 120.00 MHz)

Both worst paths run inside a square root unit, from its radicand bits
through the two-bit step into its partial remainder (7.48 and 7.74 ns).

Per step, flat Yosys runs (`read_slang` and `synth_ecp5 -nowidelut` on the
phi-z sources, as `flow/synth_ooc.tcl` does), and nextpnr on the same netlist
where a figure is given:

| Step | Change | Positions / FF | Seed 1 | Seed 2 |
|---|---|---|---|---|
| 0 | committed unit | 6,208 / 3,335 | 124.97 | 126.47 |
| 1 | first-pass terms from one product | 5,957 / 3,244 | 120.70 | |
| 2 | Szz and Szf in 2^-16 | 5,887 / 3,168 | 122.55 | |
| 3 | `scaled` rounded down | 5,824 / 3,168 | 125.71 | 125.83 |
| 4 | CORDIC quarter turn by ones' complement | 5,667 / 3,168 | 130.55 | |
| 5 | `L = ~W` | 5,634 / 3,168 | 130.46 | 127.84 |
| 6 | the back's head flags | 5,624 / 3,173 | 122.49 | 127.06 |
| 7 | first stage one bit a cycle | 5,562 / 3,173 | 133.94 | 128.44 |
| 8 | `ql * ql` issued twice | 5,584 / 3,137 | 133.64 | 129.27 |

Per block, with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`, so
the blocks add to more than the flat unit (6,499 and 5,789 positions):

| Block | Positions before | after | FF before | after |
|---|---|---|---|---|
| front, own logic | 1,846 | 1,633 | 1,342 | 1,252 |
| CORDIC | 644 | 480 | 76 | 76 |
| two square roots | 318 | 318 | 202 | 202 |
| ratio divider | 167 | 167 | 58 | 58 |
| setup with its divider | 245 | 245 | 185 | 185 |
| intake | 261 | 261 | 69 | 69 |
| first stage | 265 | 127 | 173 | 136 |
| back | 717 | 695 | 468 | 443 |
| solve | 655 | 557 | 370 | 324 |
| quotient with its divider | 1,013 | 938 | 292 | 292 |
| top level | 368 | 368 | 116 | 116 |

## Tried and dropped

- z rounded down instead of half up (26 positions). The scan figures did not
  get worse (0.0750%, 1,808 within 1%), but each crossing moved by up to one
  LSB of z, which broke the model's check of the crossing against the wire
  (1.3e-4 cm against a tolerance of 1e-4 cm), and 94.7% of the 567 test tracks
  were within 1%. zeta rounded down as well (another 16 positions) raised the
  median on the scan to 0.081%.
- wz of the first pass rounded down instead of to nearest: four tracks with
  other sides than double precision.
- Sz and Sf summed from `(w zc) >> 8` per term instead of the exact sums: 94.7%
  of the 567 test tracks within 1%.
- ratio with 10 fraction bits instead of 12: median 0.090%.
- The cross terms of `sqrt(3)/2` rounded down one by one instead of as a
  sum: 21 positions, but the median rose to 0.0777% and 539 of the 567 test
  tracks were within 1%.
- Without a model change: rounding adders written on the product's upper bits
  only (7 positions), the constant numerators of the setup and quotient
  dividers indexed by the step count instead of shifted (31 flip-flops fewer
  but 27 positions more in the flat netlist), the quotient stage's register
  updates gathered by register (32 positions more), `wz * phs` moved to M1
  (13 more), and the limit of z as a half-open range (48 more). The flat
  figures move by up to about 50 positions from one ABC run to the next, so
  none of these was kept.

## Runs

Precision, with the model of the working tree (the "before" column with the
committed `model/ocote_model/phiz_fit.py` in place of it):

    from fit_tracks import accepted, committed_scan
    from ocote_model import circle_fit, float_fit, phiz_fit
    _, tracks = committed_scan()
    for track in tracks:            # tracks[:600] for the test's subset
        if not accepted(track): continue
        stereo = [hit for hit in track['hits'] if hit[3]]
        fixed = phiz_fit.fit_phiz_fixed(circle_fit.fit_circle_fixed(track['hits']), stereo)
        double = float_fit.fit_phiz_float(float_fit.fit_circle_float(track['hits']), stereo)
        # kept when both are ok: |K / 2^24 - K_double| / |K_double|, and sides equal

Vectors: `python3 model/tools/gen_fit_vectors.py DIR` into a scratch folder,
then only `fit_phiz_vectors.txt` copied to `tests/cases`. Model tests:
`python3 -m pytest -q model/tests`, 57 passed, with a new test of the
second-pass term against `wz * value / 2^16` (seen to fail with the low part
rounded to 2^-15 instead). Unit testbench: `tb/unit/phiz_fit/run.sh` with
`SEED` 1, 2 and 5, 8 passed each time, line coverage 97.4%.

## What was checked and what was not

- Bit-exact: the unit testbench passes all eight cases after every step. The
  RTL of the step before fails the `single` case on the vectors of steps 2
  to 5 (for step 2 the committed RTL), so the testbench sees each of these
  changes.
- The testbench cannot see step 1. The first line only decides the sides,
  and the sides of all 229 committed tracks are the same as before, so the
  committed RTL passes the new vectors. A separate check was run instead: a
  copy of the RTL that prints A and B as the first stage hands them on, run
  through the `single` case and compared with the model's `normalize_first`.
  It found 0 mismatches on 220 tracks with the new RTL and 213 with the
  committed RTL. The check lives in a build folder and is not part of the
  repository.
- The flags fault of step 6 made the `drift_table` case fail (one result,
  seed 1) on the vectors of the dropped z rounding, and passed once the fault
  was fixed. The committed RTL has the same fault. The testbench reaches it
  only with the right stimulus timing, which the vectors of the other steps
  did not give with seed 1.
- Planted faults: `tb/unit/lane_rx/mutate.py tb/unit/phiz_fit` with
  `BUILD_DIR=build/pz/mut` on the final RTL caught 15 of 16. `one_in_front`
  was not applied, because its line no longer exists, as in the last run.
- The testbench's latency figures still name 363 to 394 cycles. Only the upper
  bound is checked, so it passes with 321 to 347.
- The model test of the precision passes with one track to spare on its 95%
  limit within 1%. A further change of the same size will need more margin.
- Not met: 5,584 positions and 3,137 flip-flops against 4,000 and 2,500 as
  aimed. Most of what is left does not depend on the width of the sums: the
  front's per-phase and per-track registers (about 1,250 flip-flops, of which
  about 300 hold track values relayed from phase to phase), its multiplier
  operand selects, the two square roots, and the normalization, division and
  shift of the quotient stage. Timing was checked out of context only, and
  hold slack is not reported by this nextpnr. Nothing was run on a board.
