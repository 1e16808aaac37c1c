# Model rated-load run, variant B

Two runs of 2,000 windows of variant B at rated load (150 M hits/s, Poisson T0s
at 2 MHz, T0-mark latency 1 µs), seed 1, as for variant A: the specification's
rules first, then the empty-FIFO release to the last word taken and the
fewest-windows engine choice.

    python3 model/tools/run_stream.py --variant B --windows 2000 --seed 1
    python3 model/tools/run_stream.py --variant B --windows 2000 --seed 1 \
        --release-rule word --engine-rule windows --out build/model/B-s1-word

The engine times are the model's estimate (doc/model.rst), not a cycle count.

## Figures

| Figure | Specification rules | Release to last word, fewest windows |
|---|---|---|
| Findable tracks | 4,974 | 4,974 |
| Matched by hits (70% of the candidate's hits) | 82.63% | 89.51% |
| Found (matched and pT within 20%) | 58.67% | 63.71% |
| Fakes per window | 0.134 | 0.146 |
| pT bar, fixed within 1% of double | 98.80% of 5,187 | 98.81% of 5,642 |
| Hits per window, mean / median / max | 106.3 / 95 / 398 | same |
| Stamp-to-board delay, median / 99.9th | 995 / 7,492 ns | same |
| Close time after T0, median / 99th | 2,309 / 10,007 ns | 2,261 / 7,818 ns |
| Windows closed at 10 µs or later (collect limit) | 266 (13.3%) | 0 |
| Longest concentrator queue | 106 hits | same |
| Peak collecting / live windows | 32 / 49 | 21 / 41 |
| Late hits / early hits | 0 / 58 | 0 / 58 |
| Engine cycles per window, mean / 99th | 179 / 519 | same |
| Timeouts | 123 (6.15%) | 3 (0.15%) |
| Latest record after T0 | 17,175 ns | 15,931 ns |

Finder per window: 3.7 seeds (16 at most), 67 map-row reads (296 at most),
2.83 kept candidates (12 at most). From the first run's output:

    close time after T0:
                   < 1000 ns       0    0.00%
             1000 to 2000 ns     599   29.95%
             2000 to 3000 ns     758   37.90%
             3000 to 5000 ns     171    8.55%
            5000 to 10000 ns     206   10.30%
                 >= 10000 ns     266   13.30%
      median 2309 ns, 99th percentile 10007 ns
    peak collecting windows: 32 (limit 32), peak live windows: 49 (limit 64)
    timeouts: 123 (6.15%)

## What the figures mean

The causes are those of the variant A run. The stale release point of a busy
lane with an empty FIFO sends 13% of the windows to the collect limit, and at
2 MHz the collecting set then reaches its limit of 32. No T0 overflowed in
this run, but there is no margin left. With the release to the last word
taken, the peak falls to 21 and no window reaches the limit.

With both changes 0.15% of the windows time out, against the 0.1% target. The
engines are less loaded than in A (179 cycles on average against a 315-cycle
budget), so what remains is mostly records waiting in T0 order behind a slow
window.

58 hits were released before their T0 mark arrived. At 2 MHz the marks queue
on the timing link more often, and the latest arrived 1.75 µs after its T0.

The pT bar is missed as in A (98.8% against 99%), and most misses are again
"pT off", from the fit's resolution on stiff tracks.

## Not done or not checked

The timeouts and the pT bar miss their targets. The engine time is an
estimate. Records with the exact flag 0 (323 of 2,000 and 13 of 2,000) depend
on timing and cannot be compared bit for bit.
