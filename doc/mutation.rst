==============
Planted faults
==============

We check our checks by planting faults in copies of the design, the
constraints and the flow settings, and requiring that the check responsible
for each file fails. Every fault is one row of ``mutation/table.csv``. A row
names a source line by its text, the operator that changes it, the place in
the line where the operator acts and the check that must catch it. CI runs
the rows marked for it on every landing (``make mutation``), and the whole
table runs outside CI (``make mutation-table``).

The table only grows. A script draws the lines, rows are never rewritten or
reordered, and a row leaves the table only as ``removed: does not build`` or
``removed: logic deleted``, set by hand with a reason. A fault shown to be
equivalent stays listed as ``equivalent`` and another row is drawn for it.

Operators
=========

Each operator is an exact edit of one line. The RTL operators see only code,
so comments, strings, compiler directives, system tasks and assertions are
never touched.

====================  ==============================  =============================================
Operator              Files                           Edit
====================  ==============================  =============================================
``eq_ne``             ``rtl/**/*.sv``                 ``==`` and ``!=`` swapped
``lt_le``             ``rtl/**/*.sv``                 ``<`` and ``<=``, ``>`` and ``>=`` swapped
                                                      (a ``<=`` only inside parentheses, where it
                                                      cannot be an assignment)
``and_or``            ``rtl/**/*.sv``                 ``&&`` and ``||`` swapped anywhere, ``&`` and
                                                      ``|`` inside the condition of an ``if``
``plus_minus``        ``rtl/**/*.sv``                 binary ``+`` and ``-`` swapped
``const_off_by_one``  ``rtl/**/*.sv``                 a decimal or sized literal of two bits or more
                                                      raised by one, wrapping at its width
``invert_condition``  ``rtl/**/*.sv``                 ``if (c)`` becomes ``if (!(c))``
``reset_value``       ``rtl/**/*.sv``                 ``1'b0`` and ``1'b1`` swapped in a reset
                                                      branch
``lpf_frequency``     ``constraints/clocks.csv``      the frequency halved
``lpf_site``          ``constraints/pins.csv``        the ball moved to the next column (H3 to H4)
``lpf_iotype``        ``constraints/pins.csv``        LVDS or LVCMOS33 becomes LVCMOS25
``flow_option``       ``Makefile``, ``flow/*.tcl``    one of ``--placer static`` to ``heap``,
                                                      ``--speed 8`` to ``6``, ``CABGA554`` to
                                                      ``CABGA381``, ``--85k`` to ``--45k``,
                                                      ``--lpf`` or ``--seed`` removed,
                                                      ``-nowidelut`` removed, ``hierarchy -check``
                                                      to ``hierarchy``
====================  ==============================  =============================================

The numeric operators leave the packed dimensions of declarations alone
(``logic [W-1:0]``), because a changed width mostly shows up as a lint warning
rather than as behaviour. A one-bit literal has no neighbour, so only
``reset_value`` flips it, and only in a reset branch. A line counts as being in
a reset branch when it, or one of the eight lines above it before an
``else`` or ``end``, tests a signal whose name contains ``rst`` or ``reset``.

Drawing rows
============

``mutation/draw.py --seed S --count N`` reads every RTL file, the two
constraint tables, the Makefile and the Yosys scripts, and keeps the lines on
which at least one operator applies. Lines already in the table are left out.
The lines are grouped into units, and the draw visits the units in an order
shuffled by the seed, so that a draw spreads over the design. In each unit it
picks a line at random, then an operator among those that apply to it, then
one of the places in the line where that operator applies. The draw depends on
the tree it reads, so the same seed gives the same rows only on the same tree.

``--ci`` marks the new rows for CI and draws only from units whose check runs
in a minute or two. If no open CI row is in the constraints or the flow yet,
the first pick of a CI draw comes from one of them. ``--units`` limits a draw
to named units, which we use to replace an equivalent row in its own unit.

Each unit has its check in ``mutation/checks.py``. A unit uses the bench
``tb/unit/<unit>/run.sh`` when it exists, and the top-level testbench
otherwise. A row keeps the check it was drawn with. When a closer bench
appears later, ``run.py`` says so, and the row's check can be changed by hand.

==============  ====================================================  =====================================
Unit            Files                                                 Check
==============  ====================================================  =====================================
common          ``rtl/common``                                        ``tb/unit/common/run.sh``
lane_rx         ``rtl/shell/lane_*``                                  ``tb/unit/lane_rx/run.sh``
timing_rx       ``rtl/shell/timing_rx.sv``                            ``tb/unit/timing_rx/run.sh``
t0_scheduler    ``rtl/shell/t0_scheduler.sv``                         ``tb/unit/t0_scheduler/run.sh``
window_builder  ``rtl/shell/window_*``, ``geometry_*``                top-level testbench (no bench yet)
record_merger   ``rtl/shell/record_merger.sv``, ``merger_*``          top-level testbench (no bench yet)
output_framer   ``rtl/shell/output_framer.sv``, ``framer_*``          top-level testbench (no bench yet)
ethernet        ``rtl/shell/eth_*``, ``csr_*``                        top-level testbench (no bench yet)
spy_buffer      ``rtl/shell/spy_*``, ``sdram_*``                      top-level testbench (no bench yet)
engine          ``rtl/core`` dispatch, engine, buffers and top        top-level testbench (no bench yet)
finder          ``rtl/core/finder.sv``                                top-level testbench (no bench yet)
circle_fit      ``rtl/core/circle_*``, ``fit_*``                      top-level testbench (no bench yet)
phiz_fit        ``rtl/core/phiz_*``                                   top-level testbench (no bench yet)
top             ``rtl/top``                                           top-level testbench
constraints     ``constraints/*.csv``                                 ``flow/pinplan.py`` and
                                                                      ``flow/check_constraints.py``
flow            ``Makefile``, ``flow/*.tcl``                          ``flow/check_constraints.py``
==============  ====================================================  =====================================

The table has these columns:

==============  ==============================================================
Column          Content
==============  ==============================================================
id              ``M`` and a running number
unit            unit the line belonged to when drawn
file            path from the checkout root
line            the stripped text of the line, which is the anchor
drawn_at        line number when drawn, for information only
operator        operator name
occurrence      which of the operator's places in the line, counted from 0
check           check that must catch the fault
ci              ``yes`` for the rows CI runs
status          ``open``, ``equivalent``, ``removed: does not build`` or
                ``removed: logic deleted``
reason          why the status is not ``open``
seed            seed of the draw that added the row
==============  ==============================================================

Following a line
================

The RTL keeps changing after a row is drawn, and the fault must follow its
line. ``mutation/run.py`` looks for the anchor in the row's file. A line with
exactly the anchor text is taken first, the one nearest to ``drawn_at`` if
there are several. Otherwise the most similar line of the same file is taken
if its ``difflib.SequenceMatcher`` ratio against the anchor is at least 0.8,
again the nearest on a tie. Every move or follow is printed with the new line
and its ratio. The operator is then applied at the stored occurrence. When no
line is similar enough, or the operator has no such occurrence on the new line,
the row is reported and not run, and it needs a decision by hand: either the
logic was deleted (the row is removed with that reason), or a new row is drawn.

Running
=======

For each open row, ``run.py`` copies what the row's check needs into
``build/mutation/<id>/tree`` and plants the fault there. An RTL fault is then
elaborated on its own in Verilator (errors only). If the unchanged file
elaborates and the changed one does not, the row is reported as not building
and its check is not run. The check then runs on the copy, with ``RTL_DIR``
(or ``COMMON_RTL``) and ``BUILD_DIR`` pointing into it. The constraint checks
first write the LPF again from the changed tables, as a designer would, so that
they judge the fault and not a stale file.

Every check also runs once on an unchanged copy (its baseline), and each row is
judged against it.

* A check that passes on the baseline catches the fault when it fails.
* A check that fails on the baseline catches the fault when one of its cases
  that passes on the baseline fails. A unit bench also catches it when a
  failing case prints a failure message that the baseline does not print.
  The simulation is the same but for the fault, so a new message can only
  come from the fault. Time stamps and the copy's path are left out of the
  comparison.
* A check of which no case passes on the baseline cannot judge anything. Its
  rows are reported as not judged, and its mutants are not run.
* A check that times out on a fault has caught it.

The checker self-test of the top-level testbench does not simulate the design,
so its verdicts are not counted as cases. Each row prints ``PASS`` when its
fault was caught and ``FAIL`` otherwise, with the cases that caught it or the
reason, and the run closes with ``N passed, N failed``. Any row that is not
caught makes the run fail, so a survivor, a row that cannot be judged and a
fault that does not build all stop CI until they are dealt with.

``--ci`` runs the rows marked ``ci`` (at least three, one of them in the
constraints or the flow) four at a time. ``--ids`` runs single rows. The logs
of every row stay in ``build/mutation/<id>``, with the planted change in
``fault.diff``, and a summary goes to ``build/mutation/results.json``.

Constraint and flow check
=========================

No check compared the constraints or the flow options with what the
specification asks for, so ``flow/check_constraints.py`` does that in four
groups.

========  ====================================================================
Group     Rule
========  ====================================================================
clocks    Every FREQUENCY in ``clocks.csv`` and in the LPF equals the
          specification's clock table, and every clock of the table is
          constrained. Board inputs are matched to the clock they carry, and
          the oscillator's frequency is read from the table's text.
pins      A port whose name ends in ``_p`` is the true leg of a pair and uses
          LVDS. Every standard matches the VCCIO that the pin plan's bank table
          gives its bank. Every port of ``ocote_top`` has a pin, and every pin
          a port.
nextpnr   The nextpnr calls of ``pnr`` and ``ooc`` carry the device options of
          the specification's part number, ``--placer static``, the seed and a
          report, ``pnr`` also the LPF. No call uses ``--timing-allow-fail``,
          ``--lpf-allow-unconstrained``, ``--ignore-loops``,
          ``--ignore-rel-clk`` or ``--no-tmdriv``.
yosys     ``synth_ecp5`` in the shell, core and out-of-context scripts, and
          ``hierarchy`` in the join, have exactly their committed options. The
          shell netlist is reused by both variants, so the three synthesis
          runs must map alike.
========  ====================================================================

``--self-test`` corrupts copies of the inputs one at a time and requires that
exactly the matching group fails, and that the clean copy passes. It corrupts a
clock (clk_eng to 45 MHz), an output pair (LVCMOS25), an SDRAM pin (2.5 V), a
pin line (removed), the placer option (removed), the allow-fail option (added),
``-nowidelut`` (removed) and ``hierarchy -check``. All nine pass.

Lint
====

``make lint`` (``mk/lint.mk``) runs ``verilator --lint-only -Wall`` and a
Yosys ``read_slang`` parse over every file in ``rtl``, once with
``-GVARIANT="A"`` and once with ``-GVARIANT="B"`` on ``ocote_top``. The A pass
also lints, as tops of their own, the modules that ``ocote_top`` does not
instantiate. Any Verilator warning fails the target, and so does any warning in
the Slang logs. A warning can only be waived in the source, with a
``verilator lint_off`` comment or a Slang ``pragma diagnostic``, and with a
reason next to it.

Results
=======

The table was drawn with ``draw.py --seed 1 --count 4 --ci`` and
``draw.py --seed 2 --count 12`` before any run. After the first CI run showed
M004 to be equivalent, ``draw.py --seed 3 --count 1 --ci --units common`` added
M017 in its place. The figures below are from ``run.py --jobs 2`` over every
open row, on the working tree just before the table was first committed. It
took 688 s.

====  ==============  ================  ============  =================================================
Row   Unit            Operator          Check         Result
====  ==============  ================  ============  =================================================
M001  flow            flow_option       flow          caught by the yosys group (``-nowidelut`` removed
                                                      from the shell script)
M002  timing_rx       invert_condition  timing_rx     caught by cases max_rate and reset
M003  t0_scheduler    and_or            t0_scheduler  caught by seven cases
M004  common          const_off_by_one  common        equivalent, see below
M005  phiz_fit        eq_ne             top           not judged
M006  circle_fit      const_off_by_one  top           not judged
M007  ethernet        invert_condition  top           not judged
M008  top             const_off_by_one  top           not judged
M009  output_framer   and_or            top           not judged
M010  common          const_off_by_one  common        caught by code8b10b and lint_dec8b10b
M011  spy_buffer      plus_minus        top           not judged
M012  t0_scheduler    reset_value       t0_scheduler  removed: logic deleted, see below
M013  engine          const_off_by_one  top           not judged
M014  window_builder  plus_minus        top           not judged
M015  finder          const_off_by_one  top           not judged
M016  timing_rx       invert_condition  timing_rx     caught by a new message in adopt
                                                      (``TSYNC_LATENCY reads 0 after writing 100``)
M017  common          const_off_by_one  common        caught by code8b10b and lint_dec8b10b
M018  t0_scheduler    eq_ne             t0_scheduler  caught by eight cases (commit 5db4948)
====  ==============  ================  ============  =================================================

On that run, 6 were caught, 1 survived (M012) and 9 were not judged of 16
open rows. The CI rows
(M001, M002, M003 and M017) are all caught. Their run with ``--ci --jobs 2``
took 238 s. CI runs them four at a time, which we have not timed.

At the time of the run three checks failed on the unchanged tree. The
timing_rx bench passed 2 of its 8 cases, the t0_scheduler bench 7 of 9, and the
top-level testbench none of its 22 cases (no record arrived, and the
four-state run could not elaborate the top). The nine rows on the top-level
testbench could therefore not be judged, and they will be once it passes.

Equivalent rows
---------------

M004 raised ``STEREO_BITS`` in ``ocote_pkg`` from 2 to 3. No file under
``rtl`` or ``tb`` reads that constant, so neither a netlist nor a simulation
can change. It stays in the table as ``equivalent``, and M017 replaced it.

Removed rows
------------

M012 set the reset value of the T0 scheduler's registered ``retiring`` to 1.
It survived the run above, because no case read the status register in the
first cycle after ``rst_exp`` ends. The scheduler's retire path was later
reworked, and ``retiring`` is now combinational (``retire_seen`` and the ring
tests), so the row's logic is gone and ``run.py`` reports its anchor lost. It
is kept as ``removed: logic deleted``, and ``draw.py --seed 4 --count 1
--units t0_scheduler`` drew M018 for it. ``run.py --ids M018`` on commit
5db4948 caught M018 in eight cases of the scheduler's bench (85 s with its
baseline).

What was not run
================

* The CI rows were not run four at a time, because the machine was shared.
* None of the rows on the top-level testbench was judged, as above.
* ``make lint`` fails on the tree of this run. Verilator reports VARHIDDEN for
  ``CIRCLE_EXTRA_W`` in ``circle_fit.sv``, and Slang reports unconnected ports
  of the MULT18X18D instances in ``fit_mult18.sv`` and of the PLLs in
  ``clocks.sv``.
