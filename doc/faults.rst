=====================================================
Direct-Electron Camera Readout FPGA: Planted Faults
=====================================================

.. sectnum::
   :depth: 2

Design
======

Continuous integration plants faults in copies of the design and its
constraints and fails unless the project's checks catch every one. Each fault
is a row of ``tests/faults/table.csv``. A row names one line, found by its text
and the lines around it, one operator from a fixed list, and the check that
must fail. The runner ``flow/faults/run.sh BUILD_DIR`` copies the tree once per
row, plants the row's fault, runs the row's check and judges the result
against the same check on an unfaulted copy. It prints one line per row and
ends with ``faults: N passed, N failed``, where a row passes when its fault is
caught. The exit status is non-zero when any row is not caught or cannot run.

The table is committed before any of its rows is run, so the git history
shows which faults were drawn before their outcome was known. Rows are drawn
by ``flow/faults/draw.py`` and planted by ``flow/faults/apply.py``. The
operators and the map from files to checks are in ``flow/faults/operators.py``.

Operators
=========

The following table gives the fixed operator list. A SystemVerilog operator
applies only to a line that is not a declaration, a port connection or a
parameter list, and never inside a comment.

==================  ===========  ==============================================================
Operator            Pool         Change
==================  ===========  ==============================================================
compare_invert      rtl          ``==`` and ``!=`` swapped, ``<`` to ``>=``, ``>=`` to ``<``,
                                 ``>`` to ``<=``
add_sub_swap        rtl          binary ``+`` and ``-`` swapped
constant_plus_one   rtl          a literal replaced by its value plus one, in its own base and
                                 size
constant_zero       rtl          a non-zero literal replaced by zero
condition_negate    rtl          the condition of an ``if`` wrapped in ``!( )``
statement_delete    rtl          a one-line assignment or return removed (a procedural one
                                 becomes a null statement)
io_type_change      constraints  ``IO_TYPE`` of an ``IOBUF`` changed (LVCMOS25 to LVCMOS33,
                                 LVCMOS33 and LVCMOS18 to LVCMOS25, LVDS to LVCMOS25)
pin_move            constraints  a ``LOCATE`` moved to a free pin of the same bank
frequency_change    constraints  a ``FREQUENCY`` value doubled
waiver_delete       flow         a ``lint_off`` waiver of ``flow/lint.vlt`` removed
==================  ===========  ==============================================================

A ``<=`` is never treated as a comparison, because on one line it cannot be
told from a non-blocking assignment. Literals in bit selects, cast sizes and
replication counts are left alone, because a changed width seldom builds. The
flow pool holds only the lint waivers. Other flow settings (the synthesis
options, the seed of place and route, the LPF given to packing) change nothing
that a check of continuous integration can see, so they are not in the list.

Drawing
=======

A row is drawn from the sources of a named commit, never from the working
tree. The pools are the following:

- rtl: every ``rtl/**/*.sv`` outside ``rtl/sim``;
- constraints: every ``constraints/*.lpf``;
- flow: ``flow/lint.vlt``.

The draw takes one seed per row. From that seed it picks a line uniformly among
the lines of the pool that take at least one operator, then one of the
operators that apply to the line, then one site on the line where the operator
applies more than once. A pin move also draws its new pin among the pins of the
same bank that the constraints leave free, pair partners of used pins excluded.
A draw that repeats an existing row is passed over for the next seed. Seeds
continue from the highest seed in the table, so no seed is used twice.

The following command adds one row from the rtl pool::

   python3 flow/faults/draw.py --pool rtl --count 1

A row records its id, pool, file, line number at the draw, the stripped text
of the line, the nearest non-blank lines before and after it, the operator,
the site index, the faulted text, the check, the seed, the commit of the draw,
a status and a note.

Following a line
================

The line is searched for in the copy, not taken by its number. The following
steps are tried in order, and the first that gives one line is used.

1. The exact text in the row's own file.
2. The exact text in any file of the pool, which follows a moved or renamed
   file. The check then follows the file to its new unit.
3. Among several identical lines, the one whose neighbours match best, then
   the one nearest the recorded line number.
4. A rewritten line: the most similar line of the file on which the operator
   still applies, with a text similarity of at least 0.75 and a similarity of
   at least 0.80 over text and neighbours. The same change (the same token and
   replacement) is planted. When several different lines come within 0.05 of
   the best, the search gives up.

A line that is not found fails its row with ``line not found``. That is a table
event, not a pass. The row is then either retired, because its logic was
deleted, or given the text of its new line.

Judging
=======

Each row runs the check of the unit that contains its file. The following table
gives the checks.

=====================  ===============================================  ===================================
Check                  Command in the copy                              Files
=====================  ===============================================  ===================================
unit:NAME              ``make -C tests/unit/NAME -o faults run``        the unit's RTL folder or file
pins                   ``python3 flow/pins.py``                         ``constraints/*.lpf``
lint                   ``make lint``                                    ``flow/lint.vlt``
tb                     ``make -C tests/tb smoke``                       top level, shell, pipeline, package
=====================  ===============================================  ===================================

The unit's own planted faults are skipped (``-o faults``) where its Makefile
has that target, because the unit test stage runs them already. The top-level
check runs the smoke case only, so a row there is cheap but weakly checked.

A row is caught when the faulted copy reports more failures than the clean
copy of the same check, or at least one failure whose line the clean copy does
not print. The clean copy is judged too, so a test that already fails cannot
catch a fault on its own. Lint prints no count, so a lint row is caught when
the faulted copy stops with a Verilator message that the clean copy does not
print. A row is not caught in every other case, which includes the following:

- the fault cannot be planted (line not found, operator no longer applies);
- the check prints no result line, or does not build;
- the check or its clean run takes more than 600 s.

The runner also fails when the table has fewer than three active rows, has no
active row in constraints or flow settings, or has changes that are not
committed.

The following environment variables set the run.

=================  ==========  ==============================================================
Variable           Default     Meaning
=================  ==========  ==============================================================
FAULT_JOBS         2           checks run at a time (a Verilator build takes two cores)
FAULT_TIMEOUT      600         limit of one check in seconds
FAULT_COMMIT       (none)      copy this commit instead of the working tree
FAULT_TABLE        the table   another table, for trying the scripts
=================  ==========  ==============================================================

Table maintenance
=================

A row's status is ``active``, ``equivalent`` or ``retired``. An active row is
run. A row that is shown to be equivalent (no output of any unit can change)
stays listed with the reason in its note, is not run, and a new row is drawn.
A row is retired only when its fault does not build or its logic is deleted,
and a new row is drawn. Rows are never edited to change their fault, and later
draws only add rows.

Current table
=============

The following table gives every row with its result in run 3 of the fault run
record (``runs/faults/table_runs.md``), which took 142 s with two checks at a
time.

===  ====  ===================================  =================  ===================  =================
Id   Seed  Line                                 Operator           Check                Result
===  ====  ===================================  =================  ===================  =================
1    1     event_sort.sv, stage full flag       constant_zero      unit:merge           caught
2    2     mac_core.sv, lint sink               statement_delete   unit:mac             equivalent
3    3     merge_unit.sv, slot write data       statement_delete   unit:merge           caught
4    5     camera_top.lpf, sram_data[17]        io_type_change     pins                 caught
5    6     lint.vlt, ECP5 black-box waiver      waiver_delete      lint                 caught
6    7     estimator_core.sv, pass_closing      constant_plus_one  unit:estimator_core  equivalent
7    8     merge_unit.sv, row_last_valid        statement_delete   unit:merge           caught
===  ====  ===================================  =================  ===================  =================

Row 2 removes ``assign unused = ^{...}`` from ``mac_core``. The net ``unused``
has no load and is not a port, so no output changes. Row 6 sets the reset value
of ``pass_closing`` in ``estimator_core`` to one. The flag is read only together
with ``pass_busy``, and the step that sets ``pass_busy`` clears it, so its reset
value is never seen. Rows 6 and 7 were drawn in their places. Seed 4 gave no
row, because the pin move it drew fell in a full SRAM bank. The draw now counts
a pin move only where the bank has a free pin.

No check looks at ``FREQUENCY`` values (``flow/pins.py`` accepts any value), so
a frequency_change row would not be caught today. None has been drawn.
