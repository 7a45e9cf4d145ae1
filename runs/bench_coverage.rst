Bench: line and branch coverage
===============================

The coverage check builds the chip RTL with Verilator line coverage and runs
all twelve bench runs on it. Together they must reach 90% of the RTL's lines
and of its branches, where every arm of an if, a ?: and a case counts as a
branch and every instance of a module counts once. The function step of CI now
runs the check with the bench and the mutants::

  signoff run signoff/qbox_chip.toml --only lock,design,bench,mutants,coverage

1. First run
------------

The first run, on commit ab6b5a6 with no exclusions, already passed::

  PASS  coverage     3 of 3 items passed, 73 s
  lines     97.099 % (at least 90), 1640 of 1689 covered
  branches  96.449 % (at least 90), 679 of 704 covered

Its list of unreached points showed three gaps in the bench as well as code
that no input reaches. No read or write touched an address outside the
register map, so the default arm of the read decode never ran. No frame ran
out of data at a transmit unit, so the underrun end and the discard of the
rest of the frame never ran. Every LSDU case of the bench flipped a bit from
0 to 1 and so lengthened the reservation, and no crossing ran past its own
reservation in the egress writer.

2. Added cases
--------------

The cases below were added to existing runs. Each of them checks what the
specification states, and the run count stays at twelve.

=========  ============================================================  ===================================
Run        Case                                                          Checked
=========  ============================================================  ===================================
spi        Writes of 0xFFFFFFFF to 0x05 and 0x7F and of 0 to ID          Unlisted addresses read 0, ID, CTRL
                                                                         and AGE_TICK unchanged
sync       Maximum own-ring frame from port 0 with the receive clock     Port 1 sends one frame, a prefix of
           10% slow and the transmit clock of u_phy1 10% fast            the original with tx_er on its last
                                                                         byte; the next frames leave whole
lsdu       1528-byte frame with LSDU bit 8 cleared, 1200-byte frame      Both good crossings to the same
           with LSDU bit 7 cleared, each against a good crossing         egress leave intact, the bad one is
                                                                         marked or cut (reference model)
=========  ============================================================  ===================================

The underrun case runs the clocks outside the specification's 100 ppm on
purpose, as the backlog case of the same run does, because no frame runs dry
at rates within it.

3. Exclusions
-------------

Every exclusion stands at the end of the sign-off configuration of the chip,
and the check confirms that each one matches code. They all follow from one
property of the clock and reset unit. It asserts the receive, core and
transmit resets of a port together from one request, and shift mode takes
them all from rst_n, so neither side of a crossing FIFO is reset alone. The
excluded points are listed below.

==========  =====================================  ======  ==========================================================
Module      Code                                   Points  Reason
==========  =====================================  ======  ==========================================================
qbox_afifo  ``else if (need_sync)``                2       A restart request from the reader while the writer runs
                                                           needs the reader reset alone
qbox_rx     ``else if (flush_end)``                2       A flush inside an open frame needs the receive side of
                                                           the FIFO reset alone
qbox_tx     ``if (rd_flush || !rd_valid)``         1       A flush needs the core side reset alone, and the
                                                           preamble holds its first word, so it cannot run dry
qbox_tx     ``if (rd_flush)`` (data and discard)   2       A flush while a frame is sent needs the core side reset
                                                           alone
qbox_tx     ``if (rd_valid && !rd_sof)``           1       Only a flush leaves a word without sof at the head
==========  =====================================  ======  ==========================================================

4. Figures
----------

The figures of the three runs are given below. The bench time is the CPU time
of the twelve runs as the bench check reports it (rtl_simulation_s), against
the bench's budget of 40 s.

=================================  ==================  ==================  =========  ============
Run                                Lines               Branches            Bench (s)  Mutants
=================================  ==================  ==================  =========  ============
ab6b5a6, first run                 1640/1689, 97.10%   679/704, 96.45%     35.1       27/30, 16/20
cd8e8c1, added cases               1652/1689, 97.81%   687/704, 97.59%
cd8e8c1, added cases, exclusions   1652/1672, 98.80%   685/696, 98.42%     36.8       27/30, 16/20
ccf5119, added cases, exclusions   1660/1680, 98.81%   685/696, 98.42%     35.5       27/30, 16/20
d1ef5e3, one more model case       1660/1680, 98.81%   685/696, 98.42%     35.6       27/30, 17/20
8b91ae0, runts and stale hold      1660/1680, 98.81%   685/696, 98.42%     28.1       27/30, 17/20
6aefd3b, waiting lookup reset      1660/1680, 98.81%   685/696, 98.42%     30.5       26/30, 17/20
=================================  ==================  ==================  =========  ============

The bench time of the first run comes from a bench run alone on a copy of
that commit. The added cases cost about 1.5 s, and the same tree gave figures
about 1 s apart on a loaded machine. The three rows before 8b91ae0 are each one run of
the lock, design, bench, mutants and coverage groups, and all passed. On
three cores such a run takes 18 to 19 minutes, against about 8 minutes on all
cores.

The row of d1ef5e3 adds the model case standby_after_first_dropped, which answers
the slot_bound survivor of egress 1 (see the mutant record) and leaves the
coverage figures as they were. Six survivors remain. Two of them (the
transmit preamble's error end and the FIFO writer's release) lie in the
excluded restart code.

The row of 8b91ae0 adds the tagged runts and the crossing held 8 ticks to the
cases run, with the port reset mask in the RTL. It is the function group of
CI on a clean clone of 8b91ae0, on another machine than the rows before, so
its bench time is not comparable with theirs. The six survivors are those of
d1ef5e3.

The row of 6aefd3b adds "reset while a lookup waits" to the resets run (48
trials, each ended by a chip reset; the run's simulated time rises from 0.78
to 1.75 ms) and "copy after 10 ticks" to the cases run, with the table's
withdrawn-lookup drop of cc9a777 in the RTL. It is one run of the function
group (`make function`) on that tree, beside a flow run at 12 threads, so its
bench time reads high against the twelve runs' 26 s measured alone on a
development build. The edit of the lookup choice line moved one draw of the
all-modules sample, which now survives (see the mutant record), so seven
survivors stand.

5. Still uncovered
------------------

The points that no run reaches are listed below. None of them is excluded,
because each can be reached in principle, by inputs or clock rates outside
the specification or by a timing that the bench cannot force.

===================================  =================================================================
Code                                 Why no run reaches it
===================================  =================================================================
qbox_egress ``2'b11:`` taken_blocks  Both sides admitted in one cycle. Their crossings come from one
and qbox_egress_order same-cycle     table, which answers one lookup every two cycles, so two first
age bit                              words reach an egress in one cycle only if an ingress holds a
                                     decision
qbox_ingress held decision           A lookup answered while the previous frame of the port still
(``lookup_answer && ...``)           streams out. The lookup would have to outlast the gap and the
                                     first 20 bytes of the next frame, about 38 core cycles
qbox_egress own writer cut or        An own frame refused or cut at exactly its end word
refused at its end word
qbox_egress own writer from a        The own writer takes a block from a crossing's spare only when no
spare block (``alloc_from_spare``)   open block is left, in the cycle that it needs one
qbox_egress dummy end word           The reader has read every word of a frame that then ends with no
(``dummy_go``)                       end word. A frame cut by its source holds back its last word
qbox_egress first word as the end    A crossing that has ended after one word when that word is read.
(``issue_eof ? first_last``)         A tagged frame fills at least three words, and one cut by its
                                     source before its first word is read is dropped instead
qbox_egress drop queue full          More than seven crossing drops waiting to be counted
qbox_rx FIFO full (``!room_data``)   The core side reads a word every cycle, and the receive side
                                     writes one every four receive cycles
===================================  =================================================================
