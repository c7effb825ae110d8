======================================
Run M1 to M3: Mutation Check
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
