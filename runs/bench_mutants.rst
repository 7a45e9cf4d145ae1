Bench: first mutant runs
========================

The mutant check simulates the bench on the RTL as Yosys reads it (after
``proc``), so its first step runs every bench run with no mutant on. On the
first run, with every bench run passing on the RTL itself, four runs failed on
the Yosys view::

  ERROR mutants      0 of 1 items passed, 70 s
        error run: with no mutant on, run test=hsr of qbox_tb does not pass
        on the RTL as Yosys reads it: BENCH FAIL: watchdog: hsr still running

Cause
-----

The Yosys view of each unit was swapped into an RTL build one unit at a time.
Only the table's view failed, with standbys and crossings sent twice. A monitor
on the status SRAM showed the first difference: an allocation into way 1 wrote
``00b0`` where the RTL wrote ``d0b0``. The line was::

  new_status[8*target_way +: 8] = new_way;

A four-line module with this assignment, compared over 200,000 random inputs,
gave the upper byte as zero for every ``target_way`` of 1 in the ``proc`` view
(Yosys writes the select as a shift by a negative signed amount, which
Verilator evaluates differently), and no difference after ``synth``. The
synthesized netlist is therefore not affected, but the mutant baseline is.

Fix
---

The table writes the status byte through a two-way select on ``target_way``.
No other left-hand variable part-select remains in the RTL; the receive unit's
``pack_data[8*(3-lane) +: 8]`` passed the same swap test.

Figures
-------

The table below gives the mutant figures of the runs that followed, each on a
copy of the tree at the commit named.

======================  =================  ==============  =================
Run                     All modules        Control logic   Commit
======================  =================  ==============  =================
baseline failed         not drawn          not drawn       5e16a2d
after the table fix     23 of 30 (76.7%)   14 of 20 (70%)  58f8419 (tree)
stronger bench          27 of 30 (90%)     16 of 20 (80%)  d7f2cc7
======================  =================  ==============  =================

The bar is 26 of 30 and 14 of 20. At 58f8419 the check failed. The seven
survivors over all modules were a read enable of a way SRAM held high, a
counter-clear address bit, the age order of egress 2's crossing queue, the
clock gate enable of port 1 held on, the test-mode select of port 3's core
reset synchronizer, the clock gate's scan enable held low and one staging slot
flag of egress 2. The read enable, the gate enable and the scan enable change
no functional output in the bench's modes.

The bench then gained checks aimed at these classes: every counter read in
rising and falling address order and re-read after a nonzero read, every port
held by soft reset and by lane loss with traffic towards it, crossing order at
a busy egress, and an own frame cut while queued on every port. The last row
of the table is the CI run of the function group on a clean clone of
d7f2cc7, where the check passed. Its survivors over all modules are the way
SRAM read enable, the port 1 clock gate enable and the clock gate's scan
enable, none of which changes an output in the bench's modes. In the control
draw, the receive FIFO's first-word drop path is never reached (the core side
empties the FIFO every cycle), two transmit restart paths need one side of a
crossing FIFO reset alone, which the clock and reset unit never does, and one
flag of the egress standby binding (slot_bound, egress 1) has not been
analysed.

On d1ef5e3 the control draw gives 17 of 20. The model case
standby_after_first_dropped binds a standby in descriptor 2 of egress 1 to a
first copy that its source then cuts while it is queued, and lets a later
first copy take that descriptor and end good. With slot_bound stuck, the
standby was discarded and port 1 never sent it.

On 6aefd3b the all-modules draw gives 26 of 30 (the bar is 26). The edit of
the table's lookup choice in cc9a777 changed the text of the line
``choose_lookup = pick(lookup_waiting, prefer_lookup_q);``, and the draw
that comes from it is now mutant 2: a constant bit inverted in the logic of
choose_scrub, which the mutated netlist shows as the scrub being chosen as
well whenever a lookup waits and no insert does. The lookup still takes the
slot; the only change is that the scrub pointer advances one set beside it,
so that set is passed over in that sweep. An output differs only if an
expired entry were passed over in every sweep for two ticks, until its
three-bit age wraps and it reads live again, which needs waiting lookups in
the request slots at which the pointer reaches that set, sweep after sweep.
No bench input was found that does so, and the mutant survives. The cases
run gained "copy after 10 ticks", which checks the scrub against the age
wrap (a frame's copy 10 ticks after its first copy must cross again); a
development copy of the table whose scrub runs only while a side-0 lookup
alone waits fails it, but mutant 2 does not.
