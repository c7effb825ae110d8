======================================
Run M1 to M6: Mutation Check
======================================

1. M1: the bench failed on the mutation front end
=================================================

The mutation check first runs the bench with no mutant on the RTL as its own
front end reads it. The workload run failed there while it passed on the RTL
as the simulator reads it.

.. code-block:: text

   error run: with no mutant on, run test=workload,seed=1 of fecrx_tb does not pass on the RTL
   ERROR at 76600000: flit 1201 beat 0 lane 3: 0000, expected 1c81

All four erased lanes came out as their raw training words (zero), so no
erasure was corrected. The decoder unit bench, run on the solver as that
front end reads it, showed every coefficient bank at its reset value. A small
harness found the cause: each left-hand part select with a variable index in
the solver's work registers (for example ``work_lam[8*term +: 8] <= ...``) was
read as a write to slot 0 only. The other synthesis front end read the same
file correctly, and the decoder unit bench passed on that reading.

Fix (commit ee4ab30): the indexed writes are spelled out slot by slot with a
constant index in a loop. The decoder unit bench passes on both readings.

2. M2: survivors
================

The check then ran in 754 s and missed both bars, as below.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The 14 survivors fall into four groups: sequence numbering after dropped
flits, register traffic to one partition seen by another, the test clock path
through the clock muxes (no run uses scan mode), and deskew corner cases (a
lane rejoining behind the read pointer, the watchdog against normal gaps, the
pointer load at link-up).

3. M3: better tests
===================

The bench gained port-level checks for each group (commit 23b6049): sequence
jumps on sent and dropped flits with an exact SEQ_ERRORS count, register
isolation between partitions, event bursts of 26 lanes checked lane by lane,
CONTROL read-back, a scan-mode check on tck with the functional clocks
stopped, a stopped clock on the latest lane with the beat pause bounded, link
starts at the full 30 ns spread, rejoins at +30 ns and lock loss at the fourth
missed marker. One of them found a design fault: a lane cleared while it lay
behind the reader was marked dead again by the index check (cause 5). The
check now judges only a lane that stayed live from the enable that waited on
it (commit 629c72c), and the mark_clear run fails without that fix. The check
then passed both bars, as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 465 s
   figures: bench_gbps=512 bench_latency_cycles=12

Four survivors remain, each a known weakness of the bench:

* 27, the SRAM read enable stuck at 1: only the RAM's pins change while the
  reader waits, and no output differs.
* 31, a counter clear in the cycle of an increment: at the ports it behaves as
  a clear one cycle later, because neither the arrival cycle of a lane
  register write nor the pop of an entry is visible at the ports.
* 94, the write flag of lane 34 stuck at 1: a live lane that has not written is
  marked dead by the 8-cycle watchdog, so the flag matters only in that gap.
* 98, a constant in the aligner's miss count: it shows only if lock is lost by
  an elastic buffer overflow while misses are counted.

4. M4: the partition's configuration
====================================

The partition is checked with the top's bench and ``u_lanes_0`` as the
design under test, and a mutant is placed in every copy of the partition.
Sign-off run S4 (``build/signoff/lanes_full``) caught 17 of the 30 mutants
drawn over all modules against the 26 needed. The survivors sat in the lane
slots: the aligner's miss count, the PRBS check, the error counters, the
dead-mark synchronizer, the lane-clock reset synchronizer, the write pointer
of the elastic buffer and the fault count. The bench tested lock loss on
lane 1 only, stopped the clock of a random lane, read the lane counters
without judging them, and never faulted a lane of most slots.

The bench gained a twelfth run, ``lane_slots`` (commit 08372c0), which takes
each of the nine lanes of partition 0 in turn while it trains before
link-up. The lane is reset with its clock stopped, and LANE_STATUS must show
the lock lost at once. It then hunts on a marker with sequence bit 1 clear
and must hold lock through three missed markers and lose it at the fourth.
MARKER_ERR, PRBS_ERR and ALIGN_ERR must read exactly 3, the number of
nonzero data words written between the misses, and 0 after the loss. The
relock's first entry is an alignment error, and the lane is cleared about
four cycles before that entry is popped, so that it counts as a fault event
of a live lane and a threshold of 0 marks the lane dead with cause 1. After
link-up, every lane of the partition takes as many symbol errors as the
threshold without a fault, and one more with a fault. Errors spread wider
than the fault window never fault a lane.

The first run with the new tests is given below.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 5 (all): rtl/lanes/fecrx_lane_core.v:227: g_lane[2].u_core.live_align stuck at 0
   note: survivor 23 (all): rtl/lanes/fecrx_lane_rx.v:128: g_lane[3].u_rx.write_en stuck at 1 as the condition of 'end else if (write_en) begin', in the logic of g_lane[3].u_rx.wr_gray

Survivor 23 leaves the Gray write pointer one entry ahead whenever the lane
does not write. After the lane reset the core side pops a stale entry and
misses the lane's first entry, and at the lock loss it pops the last entry a
second time, which counts one alignment error. The relock then counts none,
so ALIGN_ERR read 1 at the end as expected. The run now also reads ALIGN_ERR
right after the lock loss, where it must be 0. Survivor 5 needed the timed
clear of the relock above. Both are caught in the final run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 277 s
   pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The results are summarized in the table below.

=====  ============================  ===============  ===============
Run    Folder                        All modules      Control logic
=====  ============================  ===============  ===============
S4     ``build/signoff/lanes_full``  17 of 30         15 of 20
M4a    ``build/h4/mut_lanes_1``      25 of 30         19 of 20
M4b    ``build/h4/mut_lanes_3``      27 of 30         19 of 20
=====  ============================  ===============  ===============

Four survivors remain, each a known weakness of the bench:

* 1 and 15, the saturation of the ALIGN_ERR and PRBS_ERR counters: each
  needs 65,535 increments, which take at least 62 us of core time against
  the bench's 12 us watchdog.
* 17, the first-entry term of the alignment check inverted: it differs only
  between the first and the second entry after a reset, and no lock can be
  lost in that one beat.
* 99, a write enable stuck at 1 on entry 28 of lane slot 4: the entry is
  overwritten while the lane does not write, which shows only when an
  elastic buffer overflows with its write pointer at that entry. No run
  overflows a buffer, because a live lane that stops writing is marked dead
  by the writer's watchdog first.

5. M5: the top after the partition's tests
==========================================

The top's check was run again with the twelve runs
(``build/h4/mut_top_1``). It keeps its figures and its four survivors (27,
31, 94 and 98 of section 3).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 816 s
   pass all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivor 98 was not caught by the new lock-loss checks either. The same
check with the constant changed by hand in a copy of the aligner, so that
the miss count starts at 1 after verification, fails the ``lane_slots`` run
at the third missed marker. The drawn mutant must therefore change another
path of that multiplexer, and it is left as section 3 describes it.

6. M6: tests for the remaining survivors
========================================

The default draw of both configurations was run again on commit 9184a96
(``build/mut_top``, 606 s, and ``build/mut_lanes``, 254 s). Each kept the
four survivors of sections 4 and 5. Sign-off names them as below.

.. code-block:: text

   survivor 27 (all): rtl/top/deskew_ram.v:20: g_group[1].u_read.read_enable stuck at 1 at pin ren_in of g_lane[17].u_deskew_ram.u_ram
   survivor 31 (all): rtl/lanes/fecrx_err_counter.v:21: 'clear & increment' stuck at 0, in the logic of u_lanes_1.g_lane[8].u_core.u_prbs_count.count_next
   survivor 94 (control): rtl/top/fecrx_deskew_writer.v:96: g_lane[34].u_writer.ram_wen stuck at 1 in 'end else if (ram_wen) begin', in the logic of g_lane[34].u_writer.written
   survivor 98 (control): rtl/lanes/fecrx_lane_align.v:126: bit 0 of a constant inverted in 'if (marker_beat & verify_pass) begin', in the logic of u_lanes_0.g_lane[1].u_rx.u_align.misses_next
   survivor 1 (all): rtl/lanes/fecrx_err_counter.v:17: g_lane[8].u_core.u_align_count.saturated stuck at 0 in '~saturated', in the logic of g_lane[8].u_core.u_align_count.step
   survivor 15 (all): rtl/lanes/fecrx_err_counter.v:15: g_lane[3].u_core.u_prbs_count.count[15] stuck at 0 in '&count', in the logic of g_lane[3].u_core.u_prbs_count.saturated
   survivor 17 (all): rtl/lanes/fecrx_lane_core.v:143: g_lane[8].u_core.entry_first inverted in 'first_seen_q | entry_first', in the logic of g_lane[8].u_core.first_seen_q
   survivor 99 (control): rtl/lanes/fecrx_eb_store.v:30: g_lane[4].u_rx.u_store.wen stuck at 1 in 'wen & (waddr == ADDRESS)', in the logic of g_lane[4].u_rx.u_store.g_entry[28].u_gate.enable

Mutant 98 turned out to compare the lock state with HUNT where the
aligner picks the VERIFY branch for the miss count, so a relock keeps the
misses counted before it instead of clearing them. This differs from the
original only when a lane returns to HUNT with misses counted, which only
an elastic buffer overflow does. That also explains why the copy changed
by hand in section 5 was caught and the drawn mutant was not.

6.1 Added tests
---------------

The top's bench already holds the twelve runs that a bench may have, so
the new runs stand in the configurations as further benches. The table
below lists them.

==============================  ==============  ===================================================  ========
Run                             Configuration   Check                                                Catches
==============================  ==============  ===================================================  ========
``fecrx_tb``, ``late_lanes``    top             Lanes 31 to 35 lock after the others are cleared.    94
                                                Each is cleared while four lanes are dead and 20
                                                beats before its first entry. The link must stay
                                                down, and the 8-cycle watchdog must mark the lane
                                                dead with cause 2.
``fecrx_tb``, ``core_pause``    top             The lanes of partition 0 miss markers, and the       98
                                                core clock stops for 40 ns, so that every elastic
                                                buffer overflows before the third miss. After the
                                                relock each lane must count exactly three marker
                                                errors and one alignment error, and lose lock at
                                                the fourth miss.
``fecrx_lanes_tb``,             partition       PRBS_ERR and SYMBOL_ERR of all nine lanes count      15
``saturation``                                  past 65,535 and hold there. Reads and clears meet
                                                increments at the partition pins against a model
                                                of every counter.
``fecrx_lanes_tb``,             partition       Each elastic buffer overflows at each of its 32      99
``overflow``                                    entries in turn. The buffered entries must leave
                                                unchanged and in order, followed by one restart
                                                that counts in ALIGN_ERR. Reads and clears of
                                                MARKER_ERR and ALIGN_ERR meet their increments.
``tb_err_counter`` (unit)       neither         Saturation, clears of a saturated count and a        1
                                                clear that meets an increment, with three faulty
                                                copies that must fail.
==============================  ==============  ===================================================  ========

The core clock pause lies outside the operating conditions, because within
the skew budget no elastic buffer can overflow (Masvingo-FECRX
Specification, section 4.3). It is the only stimulus at the top's ports
that reaches the overflow rule of section 3.3, and the design must still
follow that rule. The partition bench needs no such stimulus, since it
holds ``col_ready`` low at its own pins.

The unit testbench runs in CI (``make unit-counter`` and
``unit-counter-test``). Sign-off runs only the benches that its
configurations list, so it does not count survivor 1 as caught.

6.2 Results
-----------

The top's check on commit 454589d (``build/mut_top_2``, 636 s) and the
partition's on commit 672eb1e (``build/mut_lanes_2``, 235 s) gave the lines
below.

.. code-block:: text

   fecrx        pass all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   fecrx        pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   fecrx_lanes  pass all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   fecrx_lanes  pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The table below compares them with the runs before the new tests.

=============  =============  ===============  ===============  =====================
Configuration  Run            All modules      Control logic    Survivors
=============  =============  ===============  ===============  =====================
top            M6 before      28 of 30         18 of 20         27, 31, 94, 98
top            M6 after       28 of 30         20 of 20         27, 31
partition      M6 before      27 of 30         19 of 20         1, 15, 17, 99
partition      M6 after       28 of 30         20 of 20         1, 17
=============  =============  ===============  ===============  =====================

A further bench does not count at a release. With the design's own bench
alone the figures stay at 93.3% and 90% for the top and at 90% and 95% for
the partition, as sign-off notes.

All runs of each configuration stay inside the bench's 40 s. In the
mutation check's own build the top's fourteen runs took 20.7 s together
(``late_lanes`` 1.0 s, ``core_pause`` 1.1 s), and the partition's fourteen
took 14.8 s (``saturation`` 4.7 s, ``overflow`` 0.5 s). The new top runs
also passed with seeds 1 to 8 from random starts, and with their own seeds
from zero and all-ones starts. The partition runs passed with seeds 1 to 5
from all three. Coverage and the design check pass in both
configurations with the new benches (``build/cov_top``,
``build/cov_lanes``).

6.3 Survivors that remain
-------------------------

The four remaining survivors of release 1.3 are listed below with the
reason that no test at the ports catches them. Release 1.4 adds survivor 23
(section 7).

* 27 changes no port. The read enable gates only the output register of
  the SRAM model. Both consumers of the read data, ``word_e1`` on the
  first stage clock and the index check on ``read_valid``, sample it only
  in the cycle after a read enable, when the register holds the same word
  in both designs.
* 31 behaves at the top's ports as the design with that counter's clear
  one cycle later. The counter differs only in the cycle after the clear,
  and no read can follow a write that closely. The specification fixes the
  meeting of a clear and an increment at the partition pins only. The top's
  ports show neither the cycle in which a write reaches those pins nor the
  pop of an entry, so no test written from the specification can catch it
  there. The partition bench checks the rule at the pins for every counter
  and lane, and a copy with this change fails its ``saturation`` and
  ``overflow`` runs and the unit testbench.
* 1 needs 65,536 alignment errors. Each takes a relock, at most one every
  32 beats, so about 2.1 ms of simulation. The unit testbench catches it.
* 17 changes no port. ``first_seen_q`` differs only between the first and
  the second entry loaded after a reset of the core side, and only the
  load of a second first entry reads it there. The buffer is empty after
  such a reset, so the first sequence after it begins with a first entry
  followed by other entries. Its lock can be lost only at a marker, 32
  beats on, or by an overflow, which needs 32 entries in the buffer.
  The second entry loaded is therefore never a first one.

Gate-level runs were not repeated. The changed top bench files (the core
clock gate for the pause and the two runs) leave the twelve sign-off runs
as they were, and they passed on RTL (``build/bench_top``, 52 of 52 items).

7. Release 1.4: the one-hot link-up scan
=========================================

Release 1.4 holds the link-up scan's lane and candidate one-hot
(``runs/closure_5.rst``). On that RTL the top's check (``make function``,
run on the release's RTL before its commit) catches 27 of 30 mutants, 90%
by the design's own bench alone, with survivors 23, 27 and 31; control
logic stays at 20 of 20 with the further benches and 90% by the bench
alone.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 566 s
   note: survivor 23 (all): rtl/top/fecrx_read_control.v:109: u_read_control.scanning inverted as the condition of 'end else if (scanning) begin', in the logic of u_read_control.scanning

Survivor 23 is equivalent at every port. It inverts the condition only in
the logic of ``scanning``, so the flag is never cleared once the scan has
started, while the load of the pointer at lane 35 happens as before. After
the scan the one-hot lane register has shifted out to zero, so the scan
branch that the stuck flag keeps open neither reaches lane 35 again nor
loads the pointer, and the candidate that it may still clear is read only
at that load. ``link_up`` stays 1 until the next core reset. With the
binary scan of release 1.3 the same mutant wrapped the lane count round and
loaded the pointer again after 64 cycles, which the bench caught. The
testbench is locked, so no test was added; no test at the ports can catch
this mutant.

8. Release 1.5: the ECO's patched copy
======================================

The ECO's configuration runs the mutant check on the patched copy of the
sources (run W28, commit 82e243d), with the further runs
``late_lanes``, ``core_pause`` and ``first_poisoned``. It catches 27 of 30
mutants, 90% by the design's own bench alone, and 20 of 20 in control logic
with the further runs (90% by the bench alone). The survivors are 23, 27
and 31, the same three as on release 1.4, so the patch leaves no new
survivor and no test was added for one.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2840 s
   note: survivor 23 (all): build/eco1/src/rtl/top/fecrx_read_control.v:109: u_read_control.scanning inverted as the condition of 'end else if (scanning) begin', in the logic of u_read_control.scanning
   note: survivor 27 (all): build/eco1/src/rtl/top/deskew_ram.v:20: g_group[1].u_read.read_enable stuck at 1 at pin ren_in of g_lane[17].u_deskew_ram.u_ram
   note: survivor 31 (all): build/eco1/src/rtl/lanes/fecrx_err_counter.v:21: 'clear & increment' stuck at 0, in the logic of u_lanes_1.g_lane[8].u_core.u_prbs_count.count_next

Two mutants lie in the flit layer's sequence logic: mutant 1, the
sequence-error count's step stuck at 0, and control mutant 99, in the
logic of ``sequence_started`` at the patched statement, which inverts the
value that its enable selects. ``collisions`` and ``clock_stop`` catch
them. The patched enable itself is what the new run tells apart, since on
release 1.4's RTL the run fails (``eco_1.rst``, section 2).

9. Release 1.6: the writer's side of the reader
===============================================

Release 1.6 keeps each lane's side of the read pointer as a state in its
deskew writer (``runs/release_1_6.rst``). On the mended RTL, before the run
``lane_sides`` existed, the top's check (run M7) caught 28 of 30 mutants,
93.3% by the design's own bench alone, and 16 of 20 in control logic with
the further runs, 80% by the bench alone. Two survivors were new.

.. code-block:: text

   note: survivor 98 (control): rtl/top/fecrx_deskew_writer.v:132: g_lane[25].u_writer.behind stuck at 0
   note: survivor 107 (control): rtl/top/fecrx_deskew_writer.v:82: g_lane[17].u_writer.write_behind inverted

Neither lane was ever behind the reader or relocked on a running link in
the bench's runs. The further run ``lane_sides`` clears lane 25 while it
lies behind the reader and rejoins lane 17 ahead of it after a relock. On
copies of the RTL with each mutant made by hand it fails, and sign-off's
check with it catches 20 of 20 control mutants (runs W30 and W31). The
survivors 27 and 30 of the draw over all modules are the earlier releases'
27 and 31, argued in sections 6 and 8 of this record; the draw's numbers
moved with the RTL's text. The partition's check (run W29) keeps its
survivors 1 and 17, with 28 of 30 and 20 of 20 caught, 90% and 95% by the
design's own bench.

10. Release 1.7: the side of a new sequence and the live hold
=============================================================

Release 1.7 judges a lane's new sequence against a reference lane and holds
a lane's symbol errors out of its fault count for 15 cycles after it goes
live (``runs/release_1_7.rst``). On the mended RTL with the further runs up
to ``relock_after_stop`` (commit 90ff95f), the top's check (run M9, with
``--only``) caught 27 of 30 mutants, 90% by the design's own bench alone,
and 15 of 20 in control logic, 75% by the bench alone. Six survivors lay in
the new logic.

.. code-block:: text

   note: survivor 4 (all): rtl/top/fecrx_read_group.v:113: 'lead[5] & (distance > 6'd61)' stuck at 0 in '(distance < 6'd3) | (lead[5] & (distance > 6'd61))', in the logic of g_group[3].u_read.judged_near
   note: survivor 29 (all): rtl/top/fecrx_deskew_writer.v:63: 'judged & continuing' stuck at 1 as the condition of '(judged & continuing) ? side_behind : dead', in the logic of g_lane[27].u_writer.pop_free
   note: survivor 90 (control): rtl/top/fecrx_read_group.v:112: g_group[1].u_read.g_lane[6].lead[5] inverted in 'lead[5] & distance[5]', in the logic of g_group[1].u_read.judged_behind
   note: survivor 100 (control): rtl/top/fecrx_deskew_writer.v:164: u_read_control.reference_valid stuck at 1 in 'link_up & judge_ready & reference_valid', in the logic of g_lane[13].u_writer.judge
   note: survivor 102 (control): rtl/lanes/fecrx_lane_core.v:245: 'symbol_hold_q != 4'd0' inverted as the condition of 'symbol_hold_q <= symbol_hold_q - 4'd1;', in the logic of u_lanes_1.g_lane[7].u_core.symbol_hold_q
   note: survivor 104 (control): rtl/lanes/fecrx_lane_core.v:237: bit 2 of a constant inverted in 'if (!rst_n) begin', in the logic of u_lanes_3.g_lane[8].u_core.symbol_hold_q (Yosys's $mux, pin A, bit 2 of 4)

Each mutant lives in one instance, and the runs until then relocked, judged
and faulted only some lanes. Three further runs were written for them, and
each fails on copies of the RTL with the mutant made by hand in its lane
(runs K22 to K24):

* ``symbol_faults`` marks every one of the 36 lanes dead for symbol errors
  after it has been cleared, so a hold that never runs down (102) leaves its
  lane live: "lane 16: 0 mark events after 9 symbol errors".
* ``relock_sides`` relocks 32 lanes at once behind r and then ahead of it,
  with the other four as reference lanes, and the same with lanes 0 to 3 as
  the references. It kills 90 ("lane 15 marked dead, cause 2, 75 cycles
  after its clear") and 29 ("lane 27 marked dead, cause 2, 59 cycles after
  its clear"), whose lane ran past the pop window held instead of free.
* ``relock_at_load`` relocks a late dead lane so that its first write falls
  in the cycles after the pointer load in which no lane has drained, and
  kills 100: the lane was judged ahead with no reference and read a lap off.

Survivor 104 changes the reset value of the hold. At the top every lane's
``lane_dead`` comes from the lane map's dead register, which resets to all
ones, so the hold is loaded with 15 through the reset and until the lane's
first clear, and the reset value is never seen; the mutant is equivalent at
the top. At the partition's own pins it is not, and the partition's further
run ``fault_hold`` fails on a reset value of 13 (run K21). The partition's
check of W34 kept the same kind of survivor (91, bit 1 of that constant).

Survivor 4 is not killed. The term decides a lane's side only when its
registered distance is 62 or 63 behind the reference and r, where
``judged_behind`` already gives 1, and when the lane has caught up with r
in the cycle since; the tracking then puts the side right at the lane's
next crossing of r, within a few cycles for a lane that close. A run would
have to clear such a lane in those cycles. It is listed open in the
release's record.

With the three runs, sign-off's check of the top (run W37) catches 28 of 30
mutants and 19 of 20 in control logic, 90% and 75% by the design's own
bench alone. The survivors are 4 and 104 above and 27 of the draw over all
modules, the earlier releases' read enable of an SRAM stuck at 1 (sections 6
and 8). The partition's check (run W36) keeps its survivors 1 and 5, the
mutants 1 and 17 of release 1.6, with 90% and 90% by the design's own bench.

11. Release 1.8: lanes that follow their arrivals
=================================================

Release 1.8 judges a new sequence, and compares and loads lanes at link-up,
only from lanes that follow their arrivals (``runs/release_1_8.rst``). On
the mended RTL with the further runs up to ``stop_at_load`` (commit
ccba3c2), the top's check (run M10, with ``--only``) caught 27 of 30
mutants, 90% by the design's own bench alone, and 19 of 20 in control
logic, 75% by the bench alone. The survivors were 4, 27 and 104 of
release 1.7 (section 10) and 29, which ``relock_sides`` had killed there.

.. code-block:: text

   note: survivor 29 (all): rtl/top/fecrx_deskew_writer.v:63: 'judged & continuing' stuck at 1 as the condition of '(judged & continuing) ? side_behind : dead', in the logic of g_lane[27].u_writer.pop_free

The mutant pops lane 27 by its side state while its new sequence is not yet
judged, instead of freely while it is dead. A lane that the mutant holds at
the pop window never drains, so it never follows its arrivals and is never
judged; the mutant matters only where the lane misses its first chance to
be judged, which happens only while no lane can serve as the reference.
Since release 1.8 asks the reference to have just written while following
its arrivals, the lanes of ``relock_sides`` are judged at once and the
mutant lane keeps popping. The further run ``dead_lane_pops`` relocks lane
27, at 25 to 29.99 ns ahead of the other lanes, so that its first entry
reaches its writer just after the pointer load, while every other lane is
still draining the entries of the load's pause and none can serve as the
reference for about 75 cycles. With the mutant made by hand in lane 27 it
fails at each of its four link starts ("link start 0: lane 27 marked dead,
cause 2, 52 cycles after the clear of lane 27, which lay ahead of the
reader", run K31), and it passes on the mended RTL.

With the run, sign-off's check of the top (run W40, and CI at commit
29f09f1) catches 28 of 30 mutants and 19 of 20 in control logic, 90% and
75% by the design's own bench alone, with the survivors 4, 27 and 104 of
release 1.7. The partition's check (runs W39 and W41) keeps its survivors 1
and 5, with 90% and 90% by the design's own bench.
