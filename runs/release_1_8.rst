===============================================================
Release 1.8: judgements and the link-up load on current lanes
===============================================================

Release 1.8 mends one fault of release 1.7 at inputs that the specification
allows, in the two places where it occurs. A lane whose entries had stopped
could still serve as the deskew writers' reference lane for a new sequence,
and as the lane from which the link-up loads the read pointer r, with a
frozen write index ``w_n``. The writers and the read control now rest both
on lanes that follow their arrivals. The top is laid out anew (layout Q15)
on the partition of release 1.7 (layout Q11), whose RTL and layout are
unchanged. The runs are listed in ``index.rst``.

1. Fault and cause
==================

The table below gives the fault as two new runs of the bench showed it on
the RTL of release 1.7, with the bench of commit f8439a2 (run K28). Both
place lane 25 30 beats (29.997 ns) before the other 35 lanes, which are
level with each other, at lane clocks of 999.9 ps and a core clock of
941.2 ps, and stop the clock of lane 0, the lowest-numbered of the late
lanes, at one core cycle after another.

====  =============================================  ==========================================================
No.   Input                                          Seen
====  =============================================  ==========================================================
1     Lane 25 marked in data mode, relocked on       6 of 25 stop times fail (4 cycles before, and 2 before
      training and rejoined by section 4.7; lane     to 2 after): reading pauses 38 cycles at the clear of lane
      0's clock stopped 12 cycles before to 12       25, which leads the reader, and once the four-lane map
      after lane 25's first new entry, then lanes    acts flits leave unpoisoned and wrong, e.g. "first wrong
      16, 18 and 21 marked (``reference_stop``)      unpoisoned flit: beat 19500, lane 0 reads c7b8 where 1cc5
                                                     was sent"
2     Lanes 16, 18 and 21 marked before link-up;     12 of 28 stop times fail (19 to 8 cycles before the
      lane 0's clock stopped 24 cycles before to 3   load): "beat 7020 out unpoisoned with lane 25's word of
      after the pointer load, one link start each    beat 7084"
      (``stop_at_load``)
====  =============================================  ==========================================================

Fault 1. The read control took as the reference the lowest live lane that
was not behind r and had drained, and a lane counted as drained from a
cycle in which it could be popped and had no head until a head of it was
held. A lane whose clock has stopped has no head and stays ready, so it
stayed drained with a frozen ``w_n`` until the watchdog dropped it, about
12 cycles after the stop. Lane 25 follows its arrivals and moved away from
it by an entry each lane cycle, so its lead over the reference reached 32
or more, and it was put behind r while it lay 36 entries ahead of it. At
its clear the reader waited on it as a lane behind, and about 30 cycles
later its distance to r stepped to 0 and its side turned to ahead a lap
further on than the 6-bit distance shows, so each beat b was read with its
word of beat b + 64. A lane reset, an elastic buffer overflow or a loss of
lock stop a lane's entries in the same way until it is dropped.

Fault 2. The link-up scan found the latest live lane by comparing write
indices, and r was loaded with that lane's ``w_n`` as it stood at the load.
A latest lane whose clock stopped during the scan, before the watchdog
marked it, kept its frozen ``w_n``: r was loaded up to 12 entries behind
the lanes that still followed their arrivals, lane 25 lay 32 or more
entries ahead of it and was put behind r by the split at the load, and was
read a lap off once the four-lane map acted. At stops 24 to 20 cycles
before the load the scan took lane 25 as later than the frozen lane 0, and
then lane 26, and passed by that chance alone.

2. Mend
=======

A lane follows its arrivals in a cycle in which it has drained and writes
an entry. The core runs faster than the lanes, so a drained lane shows at
most one new head a cycle and pops it at once, and the entry it writes is
its latest arrival. Two lanes that followed their arrivals in one cycle
have ``w_n`` on the next edge that differ by the skew alone. A lane whose
entries have stopped writes nothing and never follows its arrivals.

========================================  ===============================================================
File                                      Change (commit ccba3c2)
========================================  ===============================================================
``rtl/top/fecrx_deskew_writer.v``         ``following`` (drained and writing) replaces ``drained`` at the
                                          output; a new sequence is judged only in the cycle after it
                                          followed its arrivals (``following_last``)
``rtl/top/fecrx_read_control.v``          the reference is the lowest live lane that is not behind r and
                                          follows its arrivals; the scan compares two lanes only where
                                          both followed their arrivals in the cycle before; the load
                                          takes place only if the scan's lane followed its arrivals in
                                          the last cycle before the pause, and a missed load starts the
                                          scan again 48 cycles later (``rescan_wait``)
``rtl/top/fecrx.v``                       ``following`` wired from the writers to the read control
========================================  ===============================================================

The wait after a missed load was added for ``stop_at_load`` on the first
version of the mend (run K27), which loaded without it: the pop pause of a
missed load leaves up to two entries in every lane's buffer, the core's
6.25% lead takes up to about 51 cycles to drain them and show a gap, and
the next scan, 37 cycles later, found its lane not drained and missed
again. The first beat came out up to 679 cycles after the last clear
instead of 48. With the wait a missed load costs about 85 cycles; in run
K29 the first beat of ``stop_at_load`` at seed 30 came out 49 to 56 cycles
after the last clear at 11 of its 28 stop times (48 without a stop), 131 or
134 at 16, and 215 at one, where the scan missed twice. The specification gives the rules in sections 4.1
and 4.2, and section 10 keeps the weakness that a judgement waits while no
lane qualifies as the reference.

3. New runs
===========

=================================  ========================  ==============================  ==================
Run                                Before (release 1.7 RTL)  After                           Records
=================================  ========================  ==============================  ==================
``reference_stop``, seed 29        6 of 25 stop times fail   pass, 25 stop times, a pause    K26, K28, K29
                                                             of 2 cycles at each clear
``stop_at_load``, seed 30          12 of 28 stop times fail  pass, 28 link starts            K27, K28, K29
=================================  ========================  ==============================  ==================

Both runs check every flit against the data sent, the events of every
round and the counters, and allow no mark but the ones they make and the
stopped lane's (cause 2). ``reference_stop`` moves the stop from 12 core
cycles before to 12 after lane 25's first new entry reaches its pins, and
after a clean round relocks and clears the four lanes; ``stop_at_load``
places its stops against the load of a link start without a stop, which it
takes from the read of the first beat out through the read pipeline. Both
fail in Verilator as in the simulator on the RTL of release 1.7 (at stop
times -4 to +2 and -21 to -10 there, whose random draws differ). Copies of
``stop_at_load`` with lane 1, 17 or 35 as the early lane, which move it in
the scan's order, pass on the mended RTL at two seeds each (run K30).

4. Layout
=========

The partition's RTL and layout inputs are those of release 1.7, so its
layout Q11 stands; only the top was laid out anew, in a clone with its
build folder outside it and the partition's build of release 1.7 copied in,
whose stages the content keys found current.

======  ========  ===========  =================================================================
Layout  Commit    Level        Outcome
======  ========  ===========  =================================================================
Q14     \-        top          first version of the mend; flow's routed report +25.3 ps setup
                               at SS and +4.8 ps hold, 0.8% of the die over capacity at global
                               route; 20 checks of the top's sign-off passed before the second
                               version replaced it
Q15     ccba3c2   top          signed off (W40)
======  ========  ===========  =================================================================

The table below sets the release layouts against release 1.7 (Q13 of the
top, Q11 of the partition in both). Timing is flat over both levels (runs
R16 and R17).

======================================  =================  =================
Figure                                  Release 1.7        Release 1.8
======================================  =================  =================
Func SS, setup and hold                 +18.0, +23.6       +17.0, +26.6
Func FF, setup and hold                 +221.4, +5.3       +236.6, +4.8
Shift SS, setup and hold                +4,243.3, +23.6    +4,146.4, +26.6
Shift FF, setup and hold                +4,406.2, +5.3     +4,370.8, +3.3
core_clk, SS, insertion and skew        515.6, 75.7        545.1, 84.9
Top placed cells                        68,846             69,672
Scan chain length                       46,320             46,398
Hold and setup buffers, top             3,099, 4,122       3,439, 4,320
Top global route over capacity          0.4%               0.6%
======================================  =================  =================

The worst functional setup at SS, flat, is now inside the lane map's
solver (``since_flip[2]`` to ``bank1_lam[1]``), and the worst hold the
shift mode's ``beat_data[424]`` output at FF. The top's pins and macros
stand where they stood on Q13. The core clock's tree came out later at the
top's own registers: their mean arrival at SS is 497.4 ps, 28.6 ps later
than on Q13, while the partitions' registers see the clock at 472.0 ps, so
that they now arrive 25.4 ps before the top's mean instead of 7.7 ps after
it. The insertion and skew stay within their limits of 600 and 100 ps, but
the tree step's aim of 0 to 30 ps after the top's mean (specification,
section 6.1) is missed on this layout. The step's estimate put the
partitions 16.2 ps early, and it would have delayed them by a chain ahead
of both arms of their H. A probe of the step on Q15's placed database with
each trial printed (Q15c, in a clone at commit 29f09f1 with the print
added and not kept) shows one BUFx4
there moving the partitions' mean from 471.8 to 621.7 ps, a gap of
+133.7 ps, since the chain stands at the west arm and drives both arms'
first buffers across the die, so the step kept the count of none::

    clock_tree_top: before the chain, top registers 488.0 ps, partition registers 471.8 ps
    probe: gap -16.2 loads 2 arms 2
    probe: count 1 top 488.0 partition 621.7 gap 133.7 loads 2
    clock_tree_top: 0 delay buffers, top registers 488.0 ps (468.5 to 534.6), partition registers 471.8 ps

A chain of its own in each arm would serve; it was not built for this
release, whose insertion and skew meet their limits.

5. Mutants
==========

Sign-off's mutant check of the top on the mended RTL with the runs up to
``stop_at_load`` (run M10) caught 27 of 30 mutants and 19 of 20 in control
logic, 90% and 75% by the design's own bench alone. The survivors were 4,
27 and 104 of release 1.7 and 29, a pop rule of lane 27's writer that
``relock_sides`` had killed on release 1.7. The further run
``dead_lane_pops`` (seed 31) relocks lane 27 at 25 to 29.99 ns ahead of
the others just after the pointer load, while no lane can yet serve as the
reference, and fails on a copy of the RTL with the mutant made by hand
(run K31); section 11 of ``mutants.rst`` gives it. With it the check
catches 28 of 30 and 19 of 20 (run W40). The partition's check
keeps its survivors 1 and 5 with 90% and 90% by the design's own bench
(runs W39 and W41).

6. Sign-off
===========

The partition's sign-off ran with ``--record`` in a clone at commit
ccba3c2, with its build folder outside the clone, on layout Q11 (run W39,
``excerpts/fecrx_lanes_W39.txt``), and again at commit 29f09f1, whose bench
holds ``dead_lane_pops`` (run W41, ``excerpts/fecrx_lanes_W41.txt``); both
ended SIGNOFF PASS with 27 checks and the figures of release 1.7's W36. The
top's sign-off ran with ``--record`` in the same clone at commit 29f09f1,
on layout Q15 and W39's partition verdict (run W40,
``excerpts/fecrx_W40.txt``), and ended SIGNOFF PASS with 29 checks. The
project's reports (``make signoff-reports``) all passed on that build at commit 29f09f1 (run
R17, ``excerpts/fecrx_reports_R17.txt``): cross-level clocks, flat timing,
Gray buses, SLVT share, utilization, scan shift, four-state reset, latency
and throughput, the partition's clocks, cell classes, the erasure sweep and
``make top-equiv``. ``make handoff`` from an empty build folder in another
clone at commit 29f09f1 rebuilt both levels with final DEFs and netlists
equal byte for byte to those of W40 and W41 (run W42). CI (``.ci/run`` in
a clean clone with an empty home folder) passed at commit 29f09f1 in 1,451 s.

The table below gives W40's sign-off figures of the top beside W37's of
release 1.7.

===============================  ===================  ===================
Figure                           W37 (release 1.7)    W40 (release 1.8)
===============================  ===================  ===================
Checks passed                    29                   29
Setup and hold slack             +22.3, +4.0          +21.2, +1.1
Die, um2                         64,128.4             64,128.4
Cell area, um2                   10,323.3             10,443.4
Placed cells                     68,846               69,672
Power at SS, mW                  383.7                384.9
Static IR drop                   2.43%                2.49%
rtl points on random cycles      426 of 40,529        431 of 40,763
Coverage, lines and branches     100%, 99.8%          100%, 99.8%
Mutants, all and control         28/30, 19/20         28/30, 19/20
===============================  ===================  ===================

The worst setup end at the top's sign-off is the partition's register read
data (``u_lanes_0/reg_rdata[21]``) into the register block's response
register at SS, as on release 1.6. The worst hold end is +1.1 ps at FF
in both modes, lane 1's writer from ``write_index[5]`` into
``write_jump``, where W37 had +4.0 ps on lane 35's SRAM write data; flat
timing puts no functional hold end below +4.8 ps at FF. The
static IR drop is 2.49% on VSS at an SRAM clock buffer of the top and
2.41% on VDD, against the top's share of 2.5%. The cell area grew by
120.1 um2 over release 1.7: the mend adds 78 registers, and the repairs
on Q15 put in 340 hold buffers, 198 setup buffers and 307 remapped gates
more than on Q13, for 66 slew buffers fewer (``make cell-classes``, runs
R16 and R17). Power rose by 1.2 mW to 384.9 mW, 0.4% above release 1.3's
383.2 mW and within its 1%.

7. Open
=======

* The top's global route ends with 0.6% of the die over capacity on Q15,
  design review finding DR-8, in ``signoff/pending``; detailed routing
  ends with no violation.
* The top's cell area is 2.4% above release 1.3's 10,202.3 um2, against
  the 1% that release 1.4 set for its cells.
* On Q15 the partitions' registers see the core clock 25.4 ps before the
  top's mean at SS, outside the tree step's aim of 0 to 30 ps after it
  (section 4): the step's one chain ahead of both arms adds about 150 ps,
  so it kept none, and a chain in each arm was not built. Insertion and
  skew meet their limits.
* The splits of a lane's side of r leave one value of margin at the late
  end of the skew budget and none at the early end, and a new sequence is
  judged only while a lane qualifies as the reference (specification,
  section 10).
* Mutant 4 of the top survives (``mutants.rst``, section 10).
* ``erase_skew_ends`` with seed 13, which no check runs, still fails as on
  release 1.7 ("lane 13 counter 3 reads 1, expected 0", run K33); its cause
  was not found.
* The release bars (``signoff run --release``) were not run.
* The test clock's arrivals by level were not read on Q13 or Q15.
* Sign-off's DRC judged 138 of the top's 686 windows and 36 of the
  partition's 96, all clean; the others were not checked on this release.
* The top's hold at sign-off is +1.1 ps at FF (W40), thinner than release
  1.7's +4.0 ps, and the top's static IR drop 2.49% against its 2.5%.
