==================================
Run M1 and M2: Mutation Check
==================================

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
pointer load at link-up). Better bench runs are being written for each. Until
they land, the item stands in signoff/pending with these figures.
