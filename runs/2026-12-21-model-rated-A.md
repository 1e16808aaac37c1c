# Model rated-load run, variant A

Two runs of 2,000 windows of variant A at rated load (150 M hits/s, Poisson T0s
at 1 MHz, T0-mark latency 1 µs), seed 1. The first follows the specification
as written. The second changes two rules that the first run showed to be at
fault, to measure what they cost.

    python3 model/tools/run_stream.py --variant A --windows 2000 --seed 1
    python3 model/tools/run_stream.py --variant A --windows 2000 --seed 1 \
        --release-rule word --engine-rule windows --out build/model/A-s1-word

The engine times are the model's estimate (doc/model.rst), not a cycle count,
so the timeout figures depend on it.

## Figures

| Figure | Specification rules | Release to last word, fewest windows |
|---|---|---|
| Findable tracks | 10,042 | 10,042 |
| Matched by hits (70% of the candidate's hits) | 67.61% | 81.40% |
| Found (matched and pT within 20%) | 47.20% | 57.44% |
| Fakes per window | 0.298 | 0.372 |
| pT bar, fixed within 1% of double | 98.82% of 8,019 | 98.82% of 9,696 |
| Hits per window, mean / median / max | 181.0 / 166 / 677 | same |
| Stamp-to-board delay, median / 99.9th | 1,350 / 7,992 ns | same |
| Close time after T0, median / 99th | 2,978 / 10,007 ns | 2,820 / 8,510 ns |
| Windows closed at 10 µs or later (collect limit) | 436 (21.8%) | 1 |
| Longest concentrator queue | 119 hits | same |
| Peak collecting / live windows | 20 / 28 | 11 / 24 |
| Late hits / early hits | 0 / 15 | 0 / 15 |
| Engine cycles per window, mean / 99th | 333 / 746 | same |
| Timeouts | 346 (17.30%) | 53 (2.65%) |
| Latest record after T0 | 18,818 ns | 17,855 ns |

Finder per window: 6.3 seeds (20 at most), 121 map-row reads (436 at most),
5.05 kept candidates (15 at most). From the first run's output:

    close time after T0:
                   < 1000 ns       0    0.00%
             1000 to 2000 ns     177    8.85%
             2000 to 3000 ns     833   41.65%
             3000 to 5000 ns     330   16.50%
            5000 to 10000 ns     224   11.20%
                 >= 10000 ns     436   21.80%
      median 2978 ns, 99th percentile 10007 ns
    T0 mark latency on the link: max 1703 ns
    timeouts: 346 (17.30%)

## What the figures mean

The collect limit closed a fifth of the windows. A lane at rated load is
about 75% busy, and its hits reach the board 1.35 µs after their stamps at
the median. Whenever it is backed up by more than the 1.5 µs hold, each hit
arrives after its hold has passed, the builder takes it at once, and the FIFO
is empty between words. The specification's release point for an empty FIFO is the last time
mark, and a busy lane sends none, because it never falls quiet for 1 µs. Its
release point then stays where it was before the busy spell, and every
window waits for the limit. Releasing an empty FIFO to the stamp of the last
word taken is equally safe, because a lane is in time order, and it leaves
one window in 2,000 at the limit.

The most-free-pages engine choice stacks windows. A window's pages are only
taken when its hits arrive, at least the hold after its T0, so for 1.5 µs the
engine just chosen still looks the emptiest and takes the next T0s too.
Choosing the engine with the fewest unfinished windows spreads them. With
both changes the timeouts fall from 17.3% to 2.65%, still far above the 0.1%
target. The rest come from the engines themselves: the estimate averages 333
cycles against the 450-cycle budget, with a long tail (746 at the 99th
percentile), and records wait behind the oldest window in T0 order. A third
run with both changes and the estimate's 3 cycles per axial hit cut to 2
(``CoreConfig(cycles_per_axial=2)`` from Python, 264 cycles on average) had 5
timeouts (0.25%), so the timeouts follow the engine time closely.

Fifteen hits were released before their T0 mark had arrived. The marks queue
on the timing link behind one another and behind time-syncs, and the latest
arrived 1.7 µs after its T0, beyond the 1 µs assumed in the hold.

The fixed-point circle fit is within 1% of the double-precision fit on 98.82%
of the accepted tracks, below the 99% bar, and the worst is 37% off. Most
misses are "pT off": the two-pass fit of the reference document, with 1/d²
weights, is often far from the generated pT for stiff tracks, in fixed and
double precision alike, because a few hits close to their wires dominate the
first pass. Fitting the exact crossing points of the same tracks gives the
generated pT, so the generator is not the cause.

## Not done or not checked

The timeouts and the pT bar miss their targets. The engine time is an
estimate, not the RTL's count. The phi-z fit's K and phi0 were not compared
with the generated z0 here, and the z-window part of the decision was not
checked. Records with the exact flag 0 (567 of 2,000 and 59 of 2,000) depend
on timing and cannot be compared bit for bit.
