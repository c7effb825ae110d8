======================================
Run M1 to M5: Mutation Check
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
