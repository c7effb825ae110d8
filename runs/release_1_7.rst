==========================================================
Release 1.7: the lanes' side of r and late fault events
==========================================================

Release 1.7 mends three faults of release 1.6 at inputs that the
specification allows. Two of them are in the deskew writer's side of the
read pointer r, which release 1.6 made a state, and the third, in the
partition's fault monitor, is older. The writer now judges a lane's new
sequence against a reference lane instead of by its head. Both levels are
laid out anew (layout Q11 of the partition and Q13 of the top). The runs are
listed in ``index.rst``.

1. Faults and causes
====================

The table below gives each fault as the new runs showed it on the RTL of
release 1.6 (commit ad9daa8), with the bench of commit 4d7c229 (run K14).

====  =============================================  ==========================================================
No.   Input                                          Seen
====  =============================================  ==========================================================
1     Lanes marked in data mode, relocked on         Lanes 26 and 31 marked for a writer stall (cause 2) 52
      training and cleared together, delays over     and 54 cycles after their clear, then 29 more lanes as
      0 to 27 ns; 3 and then 32 lanes                the early lanes' buffers overflowed (``relock_rejoin``)
2     Lane 25 30 beats after the other 35 and left   Flits unpoisoned with lane 25's words of 64 beats before
      dead at link start with three others, a        and wrong erased lanes, e.g. "flit 1326 beat 0 lane 25:
      fifth lane marked, lane 25 rejoined            7823, expected 29d1", at three of six link starts
                                                     (``dead_late_end``)
3     Lanes 0 to 31 marked and cleared together,     Lane 17 marked (cause 1) about 12 cycles after its clear,
      lane 17 10.5 ns after the others               in every round (``behind_clear``)
====  =============================================  ==========================================================

Fault 1. The writer told a new sequence from a continuation by its index
alone. ``written`` and ``write_index`` kept their values across a loss of
lock, and a relock's first entry has index 0, so a lane whose last entry
before the loss had index 63 took the relock for a continuation and kept
the side of r that its stopped ``w_n`` had followed over the reader's laps.

Fault 2. At the pointer load the writer put a lane behind r when
(w_n - r) mod 64 was 35 or more. Every ``w_n`` is frozen then and taken on
the same edge, and r is the latest live lane's ``w_n``, so a dead lane 30
ns later lies 29 to 31 entries behind r (distances 35 to 33; the bench's
probe saw 33 to 35 at the late end and 29 to 31 ahead at the early end).
At 33 and 34 the lane was put ahead of r, was popped as if 27 ahead, and
after its clear the reader took its words of a lap before, whose 6-bit
indices matched.

Fault 3. The partition judged a SYMBOL_ERR increment by ``lane_dead`` as it
stood when the increment arrived, 11 cycles after the top had read the
beat. A lane that lay behind the reader while dead had its beats read a lap
old and corrected as unknown errors, and the increments of the last 11
reads before its clear counted against the live lane.

2. Mends
========

========================================  ===============================================================
File                                      Change
========================================  ===============================================================
``rtl/lanes/fecrx_lane_core.v``           a SYMBOL_ERR increment is a fault event only once ``lane_dead``
                                          has been 0 for 15 cycles (``SYMBOL_HOLD``), an ALIGN_ERR
                                          increment by ``lane_dead`` of its transfer's cycle (commit
                                          f152bba)
``rtl/top/fecrx_deskew_writer.v``         ``written`` clears while the lane's ``lane_up`` is 0; the load
                                          split is 32 (commit c67aa46); a new sequence pops freely while
                                          the lane is dead and is judged against a reference lane once
                                          the lane has drained; a lane with no head stays ready (commit
                                          2ba2818)
``rtl/top/fecrx_read_group.v``            each lane's side against the reference from the registered
                                          distances (``judged_behind``, ``judged_near``)
``rtl/top/fecrx_read_control.v``          after link-up the candidate register holds the reference lane,
                                          the lowest live lane that is not behind r and has drained, and
                                          its distance to r is registered beside the groups' own
``rtl/top/fecrx.v``                       ``lane_up``, the reference and the judged sides wired
========================================  ===============================================================

The smallest hold that covers the read-to-increment delay is 12 cycles: a
probe of ``behind_clear`` saw the last increment of a beat read while lane
17 was dead arrive 11 cycles after ``lane_dead`` fell (run K16), and the
design holds 15. The specification gives the rules in sections 3.4, 4.1 to
4.3 and 10, and the interface in section 7.

3. Side of a new sequence
=========================

Commit c67aa46 mended faults 1 and 2 by clearing ``written`` while the lane
is down and by the load split of 32, and kept the head split of 36 for a new
sequence. That split holds while r
trails the latest live lane by its usual 3 or 4 entries (a probe of
``lane_sides`` on release 1.6 saw 3 in 1,328 cycles and 4 in 4,201, run
K11), since a relocking lane lies within 31 of that lane. When the reader
has waited on a lane that is then dropped, r trails the others by that wait
as well and catches up by one entry in about 17 cycles. The run
``relock_after_stop`` stops the clock of one of the latest lanes, so that
the reader waits 7 cycles until the watchdog drops it, and relocks a lane
leading by 30 ns in the following 9 to 148 cycles. With the writer of
c67aa46 its first head lay 37 to 39 entries ahead of r within about 80
cycles of the stop, was taken as behind, and at its clear the reader paused
37 cycles and read the lane a lap off ("reading paused for 37 cycles at the
clear of lane 11, which leads the reader", run K20).

Commit 2ba2818 therefore judges a new sequence from distances on one edge,
as the load does. A dead lane with a new sequence pops freely, and once it
has written and drained it is compared with a reference lane that has
drained too, so that both follow their arrivals by the same delay and lie
within 31 entries of each other. The message of commit 2ba2818 gave a pause
for a late lane's clear as the case; run ``relock_after_pause`` showed that
such a pause leaves r 2 or 3 entries behind that lane, which is then the
latest live lane, and passes with either writer (run K19). The first
version of the mend left a lane with no head unready when its stale index
closed the window, so a stopped lane clock no longer starved the watchdog
and ``clock_stop`` failed with 30 lanes marked (run K12); a lane with no
head now stays ready.

4. New runs
===========

Each fault has a run of its own that fails on release 1.6 and passes on the
mended RTL (run K25 at commit 51f0183), two runs test the reference lane,
and ``fault_hold`` tests the partition's hold at its pins. The top's runs
are further runs of ``signoff/fecrx.toml`` and ``fault_hold`` of the
partition's bench in ``signoff/fecrx_lanes.toml``. The runs written for
surviving mutants are given in section 6.

=================================  ========================  ==============================  ==================
Run                                Before                    After                           Records
=================================  ========================  ==============================  ==================
``relock_rejoin``, seed 19         26 and 31 marked 52 and   pass, 7 rounds, losses of lock  K14, K15
                                   54 cycles after the       at index 0 in rounds 1, 3 to 6
                                   clear, then 29 more
``dead_late_end``, seed 20         wrong unpoisoned flits    pass, 6 link starts, pauses of  K14, K15
                                   at 3 of 6 starts          31 to 34 cycles at the clear
``dead_early_end``, seed 21        pass                      pass, 6 link starts             K14, K15
``behind_clear``, seed 22          lane 17 marked in every   pass, 6 rounds                  K14, K15, K18
                                   round
``relock_after_pause``, seed 23    pass (c67aa46)            pass, 6 rounds                  K19
``relock_after_stop``, seed 24     37-cycle pause and lane   pass, 6 rounds                  K20
                                   11 read a lap off
                                   (c67aa46)
``fault_hold``, seed 4             fails on each of four     pass                            K21
(partition)                        changed rules (hold 14,
                                   reset value 13, hold 16,
                                   align by present dead)
=================================  ========================  ==============================  ==================

``behind_clear`` keeps the fault registers at their reset values in its
first four rounds, as the fault's input has them, so up to 8 wrong events go
unseen; it passes with holds of 8 to 15 (run K16). Its rounds 4
and 5 set FAULT_THRESHOLD to 0 in lane 17's partition and fail with a hold
of 11 and pass with 12 (run K18). ``dead_early_end`` is the early end of
the skew, which release 1.6 passed and which must keep passing.

5. Layout
=========

Both levels were laid out from synthesis in a clone (build folder outside
it) after each change below; the table gives the layouts in order. Each
partition layout's sign-off started as soon as its views stood, and the top
followed its partition.

======  ========  ===========  =================================================================
Layout  Commit    Level        Outcome
======  ========  ===========  =================================================================
Q4      2ba2818   partition    sign-off W33 failed its port buffer check on core_clk and
                               lane_dead_4 and was stopped
Q5      2ba2818   top          on Q4; not judged
Q6      735c74e   partition    the flow's routed report left lane 4's dead mark synchronizer
                               8.0 ps short of its bound
Q7      bab9e94   partition    sign-off W34 failed the outline goal alone (8,495.5 um2 against
                               8,440)
Q8      bab9e94   top          on Q7; the project's reports all passed (run R15), die 485.46 um
                               wide
Q9      3096344   partition    outline held; sign-off W35 failed shift hold on scan_in by
                               7.0 ps and was stopped
Q10     3096344   top          on Q9; not judged
Q11     32ec1d9   partition    signed off (W36)
Q12     32ec1d9   top          scan_out path 406 ps short at global route
Q13     98ed5ff   top          signed off (W37)
======  ========  ===========  =================================================================

Q4's tree builder cloned the partition's core clock mux into five AO22
cells, each on the ``core_clk`` pin, which sign-off's port buffer check
fails; the top's tree step already forbade gate clones, and the partition's
now does (commit 735c74e). On the same layout the routed repair took the
port buffer of ``lane_dead_4`` away: the hold repair after the tree had put
a hold buffer at that pin, which the global route stage did not count as
the pin's buffer, so it was not held. Held as a cell on Q6, that buffer
left the synchronizer of lane 4's dead mark 8.0 ps short of its bound,
since the repair could no longer size it; the pin's wire is now held
instead (commit bab9e94).

The partition's floorplan derives its core from the synthesized cell area,
and the mended netlist raised it from 2,033 sites by 271 rows to 2,041 by
272 (W34 failed the outline goal at 8,495.5 um2), which widened the top to
485.46 um as well. The core is now held at the outline of release 1.6 (commit
3096344), as the top's height already was.

Sign-off times each of the partition's shift-mode data inputs from a
register of its own near the test clock's mean arrival, and on Q9 it read
``scan_in`` into the first lockup latch 7.0 ps short of hold at SS and
4.3 ps at TT (W35), where the routed report met it::

    fail hold/shift/SS: -0.007008 ns (at least 0), scan_in to scan_lockup_0/D; 1 of 17820 endpoints miss

The partition's routed repair now asks 12 ps more of ``scan_in`` in the
shift mode, as the top's asks of its inputs (commit 32ec1d9). The top laid
out on that partition (Q12) ended its scan chain at a register of lane 2's
column in the west: the reorder by clock leaf after the tree walks the
leaves from the latest arrival to the earliest and ends wherever the last
leaf lies, and the functional mode times ``scan_out`` on the configuration
budget, which that path missed by 406 ps at global route and by 16.4 ps
after the routed repair. The top's reorder now ends its run at the flop
nearest the pin (commit 98ed5ff; ``u_flit.beat_side[7]`` on Q13).

The table below sets the release layouts against release 1.6 (Q3 of the
top, Q2 of the partition). Timing is flat over both levels (runs R16 and
W31's reports).

======================================  =================  =================
Figure                                  Release 1.6        Release 1.7
======================================  =================  =================
Func SS, setup and hold                 +7.3, +21.4        +18.0, +23.6
Func FF, setup and hold                 +233.8, +6.7       +221.4, +5.3
Shift SS, setup and hold                +4,330.4, +15.6    +4,243.3, +23.6
Shift FF, setup and hold                +4,433.0, +3.2     +4,406.2, +5.3
Top sign-off, setup and hold            +0.5, +6.6 (W31)   +22.3, +4.0 (W37)
Partition sign-off hold                 +5.3 (W29)         +7.2 (W36)
core_clk, SS, insertion and skew        532.1, 60.6        515.6, 75.7
Top die, um2                            64,128.4           64,128.4
Placed cells, top and partition         67,739, 24,360     68,846, 24,610
Cell area, top and partition, um2       10,135.6, 4,978.2  10,323.3, 5,015.0
Power at SS, top and partition, mW      383.2, 8.90        383.7, 8.96
Static IR drop, top and partition       2.43%, 0.34%       2.43%, 0.30%
Top global route over capacity          0.1%               0.4%
======================================  =================  =================

The worst functional setup at SS, flat and at the top's sign-off, is the
``cfg_in_valid`` port into the register block's request register; release
1.6's was the partition's register read data. The top's cell area is 1.2%
above release 1.3's 10,202.3 um2, against the 1% that release 1.4 set for
its cells: the mended RTL adds 777 synthesized cells and 84 registers at the
top, and the repairs 389 slew buffers and 302 setup buffers and remapped
gates more than on release 1.6, for 450 hold buffers fewer. The core
clock's skew rose from 60.6 to 75.7 ps with the top's own sinks, which
spread over it; the partitions' registers now see the clock 7.7 ps after the
top's mean, within the window that the tree step aims at, against 6.8 ps
before it on release 1.6.

6. Mutants
==========

Sign-off's mutant check of the top on the mended RTL with the further runs
up to ``relock_after_stop`` (run M9) caught 27 of 30 mutants and 15 of 20 in
control logic, 90% and 75% by the design's own bench alone. Six survivors
lay in the new logic, each in one lane or group that the runs until then
had not relocked, judged or faulted. The runs ``symbol_faults``,
``relock_sides`` and ``relock_at_load`` kill four of them on copies of the
RTL with the mutant made by hand (runs K22 to K24), one (104, the hold's
reset value) is equivalent at the top and caught by the partition's
``fault_hold``, and one (4, a term of the near rule) is not killed; section
10 of ``mutants.rst`` gives each. With the new runs the check catches 28 of
30 and 19 of 20 (run W37, and CI at commit 51f0183). The partition's check
(W36) keeps its survivors of release 1.6 (now numbered 1 and 5), with 90%
and 90% by the design's own bench.

7. Sign-off
===========

The partition's sign-off ran with ``--record`` in a clone at commit
98ed5ff, with its build folder outside the clone, on layout Q11 (run W36,
``excerpts/fecrx_lanes_W36.txt``), and ended SIGNOFF PASS with 27 checks.
Its inputs equal those of commit 51f0183; the bench file then lacked the
top's run ``relock_at_load``, which the partition does not run. The top's
sign-off ran with ``--record`` in the same clone brought to commit 51f0183,
on layout Q13 and W36's partition (run W37, ``excerpts/fecrx_W37.txt``), and
ended SIGNOFF PASS with 29 checks. The project's reports (``make
signoff-reports``) all passed on that build at commit 98ed5ff, whose layout
inputs are those of the release (run R16, ``excerpts/fecrx_reports_R16.txt``):
cross-level clocks, flat timing, Gray buses, SLVT share, utilization, scan
shift, four-state reset, latency and throughput, the partition's clocks,
cell classes, the erasure sweep and ``make top-equiv``. CI (``.ci/run`` in a
clean clone with an empty home folder) passed at commit 51f0183 in 1,311 s.
``make handoff`` from an empty build folder in another clone at that commit
rebuilt both levels with final DEFs and netlists equal byte for byte to
those of W36 and W37 (run W38).

The table below gives W37's sign-off figures of the top beside W31's of
release 1.6.

===============================  ===================  ===================
Figure                           W31 (release 1.6)    W37 (release 1.7)
===============================  ===================  ===================
Checks passed                    29                   29
Setup and hold slack             +0.5, +6.6           +22.3, +4.0
Die, um2                         64,128.4             64,128.4
Cell area, um2                   10,135.6             10,323.3
Placed cells                     67,739               68,846
Power at SS, mW                  383.2                383.7
Static IR drop                   2.43%                2.43%
rtl points on random cycles      424 of 40,277        426 of 40,529
Coverage, lines and branches     100%, 99.8%          100%, 99.8%
Mutants, all and control         28/30, 20/20         28/30, 19/20
===============================  ===================  ===================

The worst hold end at the top's sign-off is lane 35's writer into its SRAM's
write data at FF. The top's DRC judged 138 of its 686 windows and the
partition's 36 of 96, all clean. The release bars (``signoff run
--release``) were not run on release 1.7.

8. Open
=======

* The top's global route ends with 0.4% of the die over capacity on Q13,
  design review finding DR-8, in ``signoff/pending``.
* The splits of a lane's side of r leave one value of margin at the late
  end of the skew budget and none at the early end, and a new sequence is
  judged only while a reference lane exists (specification, section 10).
* Mutant 4 of the top survives (``mutants.rst``, section 10).
* ``erase_skew_ends`` with seed 13, which no check runs, still fails on the
  mended RTL ("lane 13 counter 3 reads 1, expected 0"); a probe showed lane
  13 neither lost lock after the core reset nor lay apart from the latest
  lane at the load (run K17). Its cause was not found.
* The release bars (``signoff run --release``) were not run.
* The top's cell area is 1.2% above release 1.3's, against the 1% that
  release 1.4 set for its cells (section 5).
* The test clock's arrivals by level were not read on Q13.
* Sign-off's DRC judged 138 of the top's 686 windows and 36 of the
  partition's 96; the others were not checked on this release.
