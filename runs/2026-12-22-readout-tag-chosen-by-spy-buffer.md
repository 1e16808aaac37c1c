# UDP readout tags chosen by the spy buffer

After a readout of 262,144 bytes cut by the SOFT_RESET bit 6 reset, seven
readout requests of 32 to 64 MiB, each refused with one status 0x01 frame,
and then a readout of 4,096 bytes at another address returned four frames of
words from the cut range. `eth_protocol` counted its own tags and moved the
count at every `READOUT_LENGTH` write it sent. Its argument check passes
lengths below 64 MiB, so the spy buffer refused those writes, went on with the
cut readout, and the seventh refusal brought the count back to the cut
readout's tag. The residual left by the count without reset, a write lost in
a clk_eth reset, had the same cause: the tag was chosen without knowing which
tags the spy buffer could still deliver.

The spy buffer now chooses the tag. A `READOUT_LENGTH` write with bit 31 set
takes the next of the tags 8 to 15 from a count in clk_sdram that has no reset
and moves only when a readout starts, and the write's answer carries the tag
and the length. `eth_protocol` sends bit 31 and loads its tag from the
answer. The spy buffer document, section Readout, gives the argument that the
FIFO can then hold UDP words of only the two UDP readouts before a new one,
and the bridge time-out as the limit where it stops holding.

| RTL | `readout_refusals` (Ethernet) | `readout_tag_count` (spy buffer) |
|---|---|---|
| commit 3bbd886 | fail, 12 of 3,044 checks (rounds of 7 and 15 refusals) | fail, 49 of 15,253 checks |
| commit a753155 | pass | pass |

First failures on 3bbd886:

    7 refusals, readout at 0x00041000, frame at 0: word at range offset 0 is 0x088d88a2, expected 0xcfc51630
    READOUT_LENGTH write 0xd0000100 answers 0x00000000, expected 0x90000100

At a753155 the Ethernet bench passes 21 of 21 (948 of 967 lines) and the spy
buffer bench 17 of 17 (358 of 360 lines). The Ethernet fault list catches 38
of 38 (`protocol_tag_count_reset` left with `readout_number`,
`protocol_tag_fixed` added) and the spy buffer list 37 of 38, with seven new
faults in the count caught by `readout_tag_count`. The miss is the known
`sdram_refresh_starved`.

## Out of context

`make ooc UNIT=<unit> FREQ=<MHz> SEED=<n>`, nextpnr-ecp5 `--placer static`,
figures in MHz:

| Unit, RTL | seed 1 | seed 2 | seed 3 | LUT pos. |
|---|---|---|---|---|
| eth_mac at 166, 3bbd886 (1531959 record) | 172.5 | 179.4 | 177.6 | 1,995 |
| eth_mac at 166, first form of the change | 164.6 | 174.8 | 170.6 | 1,991 |
| eth_mac at 166, a753155 | 175.2 | 185.9 | 175.9 | 1,989 |
| spy_buffer clk_sdram at 133, 3bbd886 | 155.7 | 155.7 | | 1,981 |
| spy_buffer clk_sdram at 133, a753155 | 145.4 | 164.3 | | 1,993 |

The first form missed on seed 1, with 6.07 ns from `state` to the
synchronous reset of `job_status`:

    protocol.state_TRELLIS_FF_Q_4.Q -> ... -> protocol.job_status_TRELLIS_FF_Q_1.LSR  6.07 ns, 1.76 ns logic

`job_status` and `job_offset` were also set in `Idle` under the frame and
composer handshakes. The composer reads them only for readout jobs, so they
are now set only in the readout states (`job_offset` cleared in
`ReadoutCheck`). The spy buffer's worst clk_sdram path at a753155 is the
counter bank adder (6.88 ns on seed 1), not the tag count. The 3bbd886 spy
buffer figures were run here as a baseline. The first form's spy buffer runs
(150.7 / 158.0 MHz) lacked the `!rst_sdram` term on the count.

Not run: a `READOUT_LENGTH` write that misses the bridge time-out and starts
its readout later, which needs clk_sdram far below its rated clock, and
`eth_protocol` together with the real `spy_control` (the Ethernet bench uses
a model of the spy buffer, and the top-level bench runs no readout).
