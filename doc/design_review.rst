============================
Lockyer-QBOX design review
============================

1. Review of the plan
=====================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix that was made or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs (for example
``test=fcs``), model runs by their ``make model`` target, and checks by their
script. Entries marked "planned" do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two copies of a 1528-byte frame arrive 2 cycles apart and the first has
       a bad FCS. The second hits the first's entry and is not crossed, and
       the FCS fails 12.2 us later, so ring 2 gets only the bad copy. A crossed
       frame that returns corrupt cancels its INSERTED entry, so the good copy
       misses and takes a second lap.
     - High
     - An entry stays PENDING until its first copy ends. A partner that hits a
       PENDING entry crosses as a standby, which a far egress frees only when
       the first copy was admitted there and ended good. Only the copy that
       allocated an entry ends or cancels it.
     - ``test=fcs`` (copies 2 cycles apart with the first bad, on both rings;
       corrupt return on port 3); ``messages_no_standby`` must fail;
       ``messages_one_key``
   * - R2
     - Lane 1 of u_phy1 loses sync and its transmit side is in reset. Port 0's
       frames fill egress 1 in 16 us, the ingress has to wait, and crossing
       from ring 1 stops for the whole outage. The same happens after some
       time with the receive clock fast and the transmit clock slow.
     - High
     - An ingress never waits on an egress. An egress refuses and counts
       own-ring frames while its transmit side is in reset or its backlog is
       at its limit, is emptied with its transmit unit and restarts at a frame
       boundary. The drift case is stated in the specification.
     - ``test=sync`` (lane 1 lost for 20 us in full-rate ring-1 traffic;
       receive fast and transmit slow until the own backlog overflows)
   * - R3
     - A crossed frame's key is inserted into table 2, then two new ring-2
       keys of the same set replace it within the round trip. Its returning
       copies miss, are passed on and cross back into ring 1, for about 1.4%
       of crossed frames at 50% load of minimum frames.
     - High
     - Victims by state: invalid or expired, then DONE with both seen bits,
       never a PENDING, INSERTED or CANCELLED way. A repeat in the same
       direction is removed. With no victim the frame is passed, not crossed,
       and counted. The far egress that admits a crossing makes the insert.
     - ``test=hsr`` (every crossed copy returns at 40% load);
       ``test=table`` (set full of inserted entries);
       ``messages_inserted_replaced`` must fail; ``messages_two_rings``
   * - R4
     - A maximum frame with a flipped LSDU bit reserves 128 words instead of
       191 and writes 63 words over the next good frame in the same egress,
       which then leaves with a bad FCS.
     - High
     - A writer writes only inside its reservation. A frame that runs past
       its LSDU size or ends short of it is ended with tw_err and counted.
     - ``test=lsdu``
   * - R5
     - SCK does not run outside a transfer, so a reset synchronized on SCK is
       released only at the second edge of the first transfer. Bits 7 and 6
       are lost and the command lands on another register.
     - High
     - The SPI shift logic is reset asynchronously while rst_n is low or
       spi_csn is high. Its core side takes the synchronized core reset.
     - ``test=spi`` (first transfer after rst_n is a write, then read back)
   * - R6
     - Two 1528-byte first copies reach an idle egress together. With a fixed
       256/256 split the first takes 191 of 256 cross words and the second is
       dropped with 7 descriptors free and the own half empty. Its partner
       hits and is not crossed, so the frame never reaches ring 1.
     - High
     - One pool of 32 blocks of 16 words with a free list and linked own and
       cross queues. Crossings are admitted against free blocks less a
       derived own reserve of 2, and against DESC_DEPTH. A crossing refused
       by both far egresses cancels its own entry so that its partner crosses.
     - ``test=admission`` (two maximum and two 1100-byte first copies at once;
       refusal by both egresses; descriptor limit); ``messages_refusal_ends``
       must fail
   * - R7
     - Way 0 of table 1 flush against the band has 177 of its 204 signal pins
       facing the PHY keep-out, where cells and Metal1 to Metal4 are blocked,
       so its pins cannot be reached and its DQ registers cannot stand beside
       them.
     - High
     - Each way SRAM stands at least 80 um clear of the keep-out, with its DQ
       registers in that channel.
     - ``scripts/check_floorplan.tcl`` (SRAM pin access in CI); on r14b the
       detailed router ended with no violation and the sign-off's lvs passed
       all 25 items, every way SRAM pin joined (run record r14)
   * - R8
     - sg13g2_IOPadOut30mA allows 2.63 pF at the slow corner, and its
       transition at 10 pF is about 2.5 ns, so slew and capacitance fail on
       every output at every corner although the timing closes.
     - High
     - Outputs use sg13g2_IOPadOut30mA. Each output pad's pad pin is held to
       the range of its delay tables, which cover 10 pF, with the reason
       written beside it.
     - Sign-off electrical and timing checks at every corner with 10 pF on
       every output: on r14b no output pad pin is among the electrical misses
       and setup passed in both modes at every corner (run record r14)
   * - R9
     - An untouched entry stamped at tick 0 looks one tick old at tick 17.
       In a set with one stale and one live INSERTED way the live one is
       replaced and its returning copies cross back.
     - Medium
     - A scrub in idle table slots clears expired ways, a pass in 512 cycles
       when idle. The tick is derived so that no stamp wraps into the window,
       and AGE_TICK is held at 4 or more.
     - ``test=table`` (inserted entry left idle past eight ticks, then a miss
       and an allocation in its set); ``pipeline_ageing``;
       ``pipeline_fast_tick`` must fail

2. Further cases
================

Six more cases were worked through the corrected plan, with the results
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A crossing is admitted by a far egress but the far set has no free way.
       Sent anyway, its returning copies miss in the far table and cross back.
     - High
     - The egress holds the first transmit word until ins_done and drops the
       frame when ins_ok is 0. The sender gets x_ok = 0 and cancels its entry,
       so the partner copy can cross.
     - ``test=cases`` (refused insert: set of table 2 full of inserted
       entries); ``messages_one_way``
   * - C2
     - On a cut ring every frame arrives on one side only. Its DONE entry never
       gets both seen bits, so no way of a set can be replaced before it
       expires, and every new frame of the set is passed without crossing for
       about 1.7 ms.
     - High
     - The older DONE way is the last choice of victim. When that way still
       expects a copy, the copy crosses once more and is removed in the far
       ring on its return, so it cannot circulate.
     - ``test=table`` (ring cut with copies on side 0 only);
       ``messages_two_ways``, ``messages_same_ring``
   * - C3
     - A bad first copy cancels its entry by freeing it. When the same bad
       copy comes back after a lap it misses, is crossed again and passed on,
       on every lap.
     - High
     - A cancel keeps the seen bits and the age (CANCELLED), so the lap is
       removed. A partner copy that finds CANCELLED crosses as the first copy.
     - ``test=fcs`` (bad frame removed on its second lap, its good twin
       crosses); ``messages_cancel_clears_seen`` must fail
   * - C4
     - Own-ring frames each start on a fresh block. Behind a maximum crossing
       (12.4 us) about 18 minimum own frames arrive and take 18 blocks, while
       the crossing frees only 12, so the own reserve of 2 is overrun and own
       frames are dropped at line rate.
     - High
     - Own-ring frames have one writer and leave in order, so they are packed
       end to end across blocks, about 9 blocks in that case. They are
       refused only with no block for the next word or a full own queue.
     - ``test=admission`` (own ports held on frames while crossings arrive);
       ``test=sync`` (backlog overflow)
   * - C5
     - A crossing waits behind own-ring traffic for several ticks. Its far
       INSERTED entry, stamped at admission, expires before its copies return,
       so they miss and cross back.
     - High
     - A cross descriptor keeps age_now of its admission and the frame is
       dropped and counted when it is selected 2 or more ticks later. With a
       round trip of at most 3 ticks the returns then come within the window.
     - ``test=cases`` (port 2 held on own frames for four ticks)
   * - C6
     - A standby whose first copy ended good waits at the head of the cross
       queue before it is freed. Held behind own-ring frames it keeps up to 12
       blocks and a descriptor, so new first copies are refused.
     - Medium
     - The standby's blocks and descriptor are freed as soon as its first copy
       ends good, even while it is queued, without an event.
     - ``test=cases`` (standby freed when its first copy ends good)

3. Findings of the model runs
=============================

The Murphi models of the forwarding messages and the table pipeline (run
record "Model runs of the forwarding protocol") gave the further findings
below. The rules are part of the Lockyer-QBOX specification, section 2.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A standby of frame A waits at egress 2, whose first copy egress 2
       refused. A's way is reused by frame B, whose first copy reaches egress 2
       and ends good while A's standby is queued. Matched by x_ref at that
       time, B frees A's standby, and port 2 never sends A.
     - High
     - A standby is bound to its first copy when it arrives, and only that
       copy's end frees it. The egress RTL was changed to bind at arrival.
     - ``messages_standby_late_bind`` must fail; ``messages_same_ring``;
       ``test=model_cases`` (standby_way_reused; it failed on the egress RTL
       before the change)
   * - M2
     - A first copy admitted at egress 3 is dropped there because its insert
       was refused. Its standby, whose insert succeeds once a way has expired,
       is freed on the first copy's account, and the frame never enters ring 2.
     - High
     - A first copy counts as admitted only with adm_ok and ins_ok.
     - ``messages_standby_on_admission`` must fail; ``messages_one_way``;
       ``test=model_cases`` (refused_insert_standby)
   * - M3
     - The partner copy's hit sets its seen bit without a new stamp. If its
       source does not remove it, its lap returns up to two round trips after
       the stamp, past the 5-tick lifetime when the round trip exceeds 2.5
       ticks, and crosses once more.
     - Low
     - None yet. The frame cannot circulate, because the far table removes
       its returning copies. A new stamp on that hit would close the case.
     - Derivation in the Lockyer-QBOX specification, section 6; not modelled
