# UDP readout after a clk_eth reset

A readout of 262,144 bytes cut by the SOFT_RESET bit 6 reset, followed 30 µs
later by a readout of 4,096 bytes at another address, returned four frames
with status 0 that carried words of the cut range. `eth_protocol` cleared its
readout count with `rst_eth`, so the second readout took tag 8, the tag of the
cut one. The spy buffer does not see that reset. It went on filling the
readout FIFO, flushed by the reset, with the cut range's words, and the new
readout's discard step kept them because their tag was its own.

The count now has no reset (initial value 0) and advances when the
`READOUT_LENGTH` write is sent. The spy buffer document, section Readout,
gives the rule and the bound on a repeated tag, which is listed in the
README's known issues.

The Ethernet bench's new case `readout_cut` runs ten rounds of that sequence,
with 512 words of the cut range waiting in the FIFO each time:

| RTL | `readout_cut` | first failing check |
|---|---|---|
| commit 9ad60c7 | fail, 77 of 4,714 checks | round 0, frame at 0: starts with the word at offset 8192 of the cut range |
| commit 1531959 | pass, 4,674 checks | |
| 1531959 with the clear put back (`protocol_tag_count_reset`) | fail | round 0, frame at 0: word at range offset 0 is 0xedc8422a, expected 0x8758770b |

The whole Ethernet bench passes at 1531959 (20 of 20, 953 of 972 lines).

## eth_mac out of context

`make ooc UNIT=eth_mac FREQ=166 SEED=<n>`, nextpnr-ecp5 `--placer static`:

| RTL | seed 1 | seed 2 | seed 3 | worst clk_eth path |
|---|---|---|---|---|
| 7f90e22 (earlier record) | 165.7 | 176.8 | 183.8 | transmit length to state |
| count change alone | 174.1 | 162.8 | 168.9 | `state` to `job_status` LSR, 6.14 ns on seed 2 |
| 1531959 | 172.5 | 179.4 | 177.6 | operation index to state, 5.80 ns on seed 1 |

The seed 2 path ran from the state through the composer's `job_ready` into
the enable and synchronous reset of `job_status`, which the readout time-out
set in `ReadoutWait`. The time-out now sets the job fields in a state of its
own, as the chunk already did, one cycle later. `readout_timeout` still
passes.

Not run here: the top-level short cases beyond CI's own run, and the
clk_eth reset within the few cycles a `READOUT_LENGTH` write crosses into
clk_sdram, which no test makes.
