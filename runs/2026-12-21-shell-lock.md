# Shell placement lock: first tries on a second netlist

The plan's second risk is locking the shell's placement in nextpnr and
checking it. With variant A too large to place, the lock was tried on the
diagnostic designs: the lock was written from the floorplanned run of the
shell with one engine (`2026-12-21-diag3-floorplan.md`, seed 1,
`flow/shell_lock.py write`), and the shell with two engines (`-G
N_ENGINES=2`, the same shell netlist) was placed on it with
`SHELL_LOCK=<lock> flow/floorplan.py` as the pre-place script.

A first check on one unit passed: the output framer placed out of context,
its 1,129 cells written to a lock, and placed again with another seed and
the lock, came back with every cell on the same site (`flow/shell_lock.py
compare`).

On the second netlist nextpnr-ecp5 0.11.1 stopped every time:

| Try | Lock contents | Placer | Result |
|---|---|---|---|
| 1 | every shell cell (46,058) | static | `Assertion failure: index < length` (relptr.h) in the refinement after placement |
| 2 | without the packer's numbered cells, chain ends placed next to their chains (43,264 plus 1,784) | static | `Assertion failure: slot == nullptr` (ecp5/arch.h) in the refinement |
| 3 | as 2 | HeAP | a global buffer's recorded site already taken |
| 4 | as 2, without the global buffers (43,257 plus 1,784) | HeAP | `std::out_of_range: dict::at()` after binding the locked cells |
| 5 | as 4, with no regions | HeAP | the same |

Try 1 showed that the packer's own cells (carry-chain ends, constant
drivers) are numbered in the order of the whole netlist, so their names
differ between the two netlists; `flow/shell_lock.py` now leaves them and
the global buffers out. Tries 2 to 5 crash inside nextpnr with the locked
cells bound and have not been traced further. The next step is to find the
cell kind behind the crash by locking subsets (logic only, then block RAM,
then carry chains), or to lock by region instead of by site. Risk 2 is not
retired, and the shell comparison of two placed variants has not been run.
