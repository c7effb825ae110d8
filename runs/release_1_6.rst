=======================================================
Release 1.6: three data faults at legal input
=======================================================

Release 1.6 mends three faults of release 1.5 in which the block delivered
wrong data at inputs that the specification allows, and lays out both levels
anew from the mended RTL (layout Q2 of the partition and Q3 of the top). It
also takes release 1.5's sequence rule (``eco/fecrx_eco1.patch``) into
``rtl/`` and ``tb/``, so the build no longer applies a patch. The runs are
listed in ``index.rst``.

1. Faults and causes
====================

The table below gives each fault as the new runs showed it on the RTL of
commit 5c8bbe6, which is release 1.5's RTL with its patch taken in.

====  =============================================  ==========================================================
No.   Input                                          Seen
====  =============================================  ==========================================================
1     A lane reset of 20 ns in traffic, with         An entry of index 32 carried the word of the beat two
      ``col_ready`` held at 1 (partition)            later (0xc9ad where 0x2959 was sent), at every sixteenth
                                                     of the core cycle (run K3)
2     One lane leading the other 35 by 30 ns at      Every flit after link-up carried the lead lane's words
      link-up, four lanes erased                     of 64 beats later, wrong erased lanes and no poison, or
                                                     the lead lane was marked for a writer stall (run K5)
3     A lane 24 to 26 beats behind the others,       The beat read in the cycle of the clear took lane 12's
      marked and cleared, four lanes erased          stale SRAM word as live, and its flit left wrong and
                                                     unpoisoned (run K7)
====  =============================================  ==========================================================

Fault 1. The write side's pointers reset asynchronously, but ``writing_q``
and the aligner's lock clear only at the next lane clock edge. That edge
still wrote the current beat into entry 0, and for the two or three core
cycles before the core-side reset blocked its pops, the read side could
reach entry 0 under its old pointer and take the new beat under the
continuation index.

Fault 2. The writer took a lane for one behind the reader when
(w_n - r) mod 64 was above 32, and the pause at link-up covered only the
cycle after the pointer load. Two entries already popped reached ``w_n``
after the load, so a lane leading by 31 entries stood at 33, was popped
freely and ran a lap ahead. The reader's enable and the link-up scan split
the same 6-bit distance at 32, while the earliest lane leads r by the skew
and the latest lane's delay, up to 35 entries at its head.

Fault 3. The registered read enable used in the cycle of a clear had been
formed from the dead set of the cycle before, so it did not wait on the
cleared lane, and the index check was masked for three cycles after any
clear, which hid that read.

2. Mends
========

========================================  ===============================================================
File                                      Change
========================================  ===============================================================
``rtl/lanes/fecrx_lane_rx.v``             the write side's reset gates the write request, so no entry is
                                          written while the reset is asserted
``rtl/top/fecrx_deskew_writer.v``         the lane's side of r is a state (``behind``) that changes where
                                          the distance steps across r, set from a split at 35 in the cycle
                                          after the pointer load and from the head's side (split at 36) at
                                          the first write of a new sequence; pops pause on ``pop_pause``
``rtl/top/fecrx_read_group.v``            a lane held behind is never ready, and any other lane's
                                          distance compares unsigned; a lane whose clear acts in the
                                          cycle is waited on
``rtl/top/fecrx_read_control.v``          ``pop_pause`` from two cycles before the pointer load to the
                                          cycle after it; the index check judges the lanes that the
                                          enable waited on, live and not erased at the check
``rtl/top/fecrx_regs.v``                  the clear strobes come from registers loaded with the data word
========================================  ===============================================================

The specification describes the mechanism in sections 4.1 to 4.3 and 5.3,
and its section 10 lists the margins of the two splits and the scan's
31-entry bound as weaknesses.

3. New runs
===========

Each fault has a run of its own, which fails on the RTL of commit 5c8bbe6
and passes on the mended RTL. A fourth run catches the two mutants that the
mended writer left alive (section 5). The partition's run is a further
bench of ``signoff/fecrx_lanes.toml`` and the others of
``signoff/fecrx.toml``.

=================================  ====================  ==============================  ==================
Run                                Before (5c8bbe6)      After                           Records
=================================  ====================  ==============================  ==================
``lane_reset_traffic``, seed 3     24 wrong entries at   pass, 160 resets                K3, K4
(partition)                        all 16 phases
``lead_lane``, seed 16             fails in the five     pass, 8 link starts             K5, K6
                                   starts at 30 ns
``late_clear``, seed 17            flit 1753 wrong and   pass, pauses of 26 to 28        K7, K8
                                   unpoisoned            cycles at each clear
``lane_sides``, seed 18            not run               pass                            K9
=================================  ====================  ==============================  ==================

Lines of the runs on commit 5c8bbe6 are below::

    lane 4: entry index 32 data c9ad, expected beat 6176 index 32 data 2959, the word of beat 6178
    lane 4 failed at phases 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 of 16
    flit 1470 beat 0 lane 2: 0c1d, expected ce97
    link start 1: lane 18 leads by 30.000 ns, lane clocks at 999.9 ps, bit offsets 15 and 0, DEAD 082000014, 1200 checks failed
    link start 2: lane 18 leads by 30.000 ns, lane clocks at 1000.1 ps, bit offsets 15 and 0, DEAD 082040014, 3 checks failed
    flit 1753 beat 0 lane 12: 7cc2, expected 597f
    clear of lane 12 with 4 lanes erased, 3 cycles after a flit: pause of 26 cycles before flit beat 1, 4 checks failed

The 30 ns starts of ``lead_lane`` put the lead lane's beats at bit offset
15 and the others' at 0, so the lead at the aligner is 30.94 beats. Its
29.84 ns starts did not fail on commit 5c8bbe6. In ``late_clear`` the part
with two lanes erased passes on commit 5c8bbe6 as well, because lane 12 is
still erased in the active map at its clear.

4. Layout
=========

Both levels were laid out from synthesis with the flow and settings of
release 1.4, in the working tree (layout Q1). Sign-off of Q1's partition
(run W29a) failed its electrical check on the scan enable::

    FAIL  electrical   11 of 13 items passed, 662 s
            fail slew/func/SS: 517 pins over; worst g_lane[4].u_rx.u_store.g_entry[31].entry_q[14]$_DFF_P_/SE 0.4033 ns (at most 0.32)

Both modes hold ``scan_en`` by case analysis, so the flow's timer gives its
nets no slew and the design repair passed them by. One BUFx8 of the
placement's repair drove 162 enable pins of lane 4's elastic buffer. The
partition's clock tree step now builds the top's planned scan enable tree
(8,612 loads over 293 buffers) and repairs the scan enable and mode nets
with the case analysis lifted and half the slew limit in hand, as the top
does (commit 6fde350). The next layout, Q2, passed the electrical check at
both levels (runs Q2s and W29).

On Q2 the top's sign-off (run W30) failed one check, the outline goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 64259 (at most 64140)

The top's floorplan derives its height from the synthesized cell area at
54% start utilization, and the mended RTL's netlist raised it by one row on
Q2 (132.840 um) and by two on Q1 (133.110 um), against the frozen
132.570 um. The outline was frozen at the RTL freeze, so the
floorplan now holds the height at 132.570 um (commit 72b0705), where the
start utilization is 53.1%. The top laid out again on it is Q3, on Q2's
partition, whose inputs did not change.

The table below sets Q1, Q2 and Q3 against release 1.5 (layout Y4 of the
partition and the ECO's top). Timing is flat over both levels.

======================================  =================  =================  =================  =================
Figure                                  Release 1.5        Q1                 Q2                 Q3
======================================  =================  =================  =================  =================
Func SS, setup and hold                 +16.2, +26.9       +9.9, +26.9        +14.8, +25.4       +7.3, +21.4
Func FF, setup and hold                 +226.6, +7.4       +233.9, +6.2       +233.8, +6.7       +233.8, +6.7
Shift SS, setup and hold                +4,157.2, +20.2    +4,226.3, +3.5     +4,241.9, +13.9    +4,330.4, +15.6
Shift FF, setup and hold                +4,370.2, +7.4     +4,394.8, +6.2     +4,396.3, +6.7     +4,433.0, +3.2
Top sign-off, setup and hold            +21.3, +6.7 (W28)  +8.3, +5.1 (Q1s)   +11.4, +5.5 (Q2s)  +0.5, +6.6 (W31)
Partition sign-off hold                 +5.9 (W27)         \-                 +5.3 (W29)         +5.3 (W29)
core_clk, SS, insertion and skew        512.4, 62.3        \-                 509.0, 73.0        532.1, 60.6
Top die, um2                            64,128.4           64,389.6           64,259.1           64,128.4
Top placed cells                        67,260             68,314             67,453             67,739
Top global route over capacity          0.4% (Y4)          0.3%               0.7%               0.1%
======================================  =================  =================  =================  =================

Q1's and Q3's worst functional setup path at SS runs from a writer's
``w_n`` through the link-up scan's comparison into ``candidate_hot``, a
path that release 1.4 had too. Q1's worst shift hold ran from the
``cfg_in_valid`` port into the register block's state. The partition's
worst functional setup at sign-off is 0 on Q2, on ``scan_in`` into the
first lockup latch, which borrows from its open phase.

5. Mutants
==========

On the mended RTL, before ``lane_sides`` was added, sign-off's mutant check
of the top (run M7) caught 28 of 30 mutants and 16 of 20 in control logic
with the design's own bench and the further runs. The two new survivors lay
in the writer's side of r::

    note: survivor 98 (control): rtl/top/fecrx_deskew_writer.v:132: g_lane[25].u_writer.behind stuck at 0
    note: survivor 107 (control): rtl/top/fecrx_deskew_writer.v:82: g_lane[17].u_writer.write_behind inverted

The run ``lane_sides`` was written for them. Lane 25 arrives 24 to 26 beats
late, stays dead behind the reader for 512 beats and is cleared while
behind, and lane 17 relocks on the running link ahead of r or level with
it and is cleared by the rejoin rule. On two copies of the RTL outside the
tree, each with one of the mutants made by hand, the run fails (690 and 636
checks, lane 25 marked by its fault counter after its clear, and lane 17
waited on for 50 cycles and marked for a stall), and it passes on the real
RTL (run K9). With it the control figure is 20 of 20 (runs W30 and W31).
The survivors 27 and 30 of the draw over all modules are those of earlier
releases (``mutants.rst``). The partition (run W29) keeps its survivors 1
and 17, at 28 of 30 and 20 of 20 with its further runs, and 90% and 95% by
the design's own bench.

6. Sign-off
===========

``make signoff`` with ``--record`` ran from an empty build folder in a
clone at commit 6fde350. Both levels' final DEFs equalled those of the
trial build Q2. The partition ended SIGNOFF PASS with 27 checks (run W29,
``excerpts/fecrx_lanes_W29.txt``), and the top SIGNOFF FAIL on the outline
goal alone, 28 checks passed (run W30, ``excerpts/fecrx_W30.txt``).

After the outline was held (commit 72b0705), the same clone was brought to
that commit and the top laid out again in its build folder, on the
partition and the partition's sign-off of W29, whose inputs did not change.
The top's sign-off with ``--record`` (run W31, ``excerpts/fecrx_W31.txt``)
ended SIGNOFF PASS with 29 checks, the outline goal at 64,128.4 um2 among
them. The project's reports (``make signoff-reports``) all passed on that
build: cross-level clocks, flat timing, Gray buses, SLVT share,
utilization, scan shift, four-state reset, latency and throughput, the
partition's clocks, cell classes, the erasure sweep and ``make top-equiv``
(``excerpts/fecrx_reports_W31.txt``). A second clone at commit 72b0705 ran
``make signoff`` from an empty build folder: both levels' final DEFs equal
those of W29 and W31, and its sign-off was stopped during the partition's
run to give the machine to W31.

The table below gives W31's sign-off figures of the top beside W28's of
release 1.5.

===============================  ===================  ===================
Figure                           W28 (release 1.5)    W31 (release 1.6)
===============================  ===================  ===================
Checks passed                    30                   29
Setup and hold slack             +21.3, +6.7          +0.5, +6.6
Die, um2                         64,128.4             64,128.4
Cell area, um2                   10,141.5             10,135.6
Placed cells                     67,260               67,739
Power at SS, mW                  382.9                383.2
Static IR drop                   2.42%                2.43%
rtl points on random cycles      425 of 39,836        424 of 40,277
Coverage, lines and branches     100%, 99.8%          100%, 99.8%
Mutants, all and control         27/30, 20/20         28/30, 20/20
===============================  ===================  ===================

W28 counted the ECO's frozen table among its checks, which W31 has not.
The worst setup end at sign-off is the partition's register read data
(``u_lanes_0/reg_rdata[30]``) into the register block, timed on the
partition's SS view, and the worst hold the column delay line at FF.

The top's DRC judged 138 of its 686 windows, all clean, and no further
draw ran on Q3. D16 drew another 138 windows of Q2's top, all clean. The
release bars (``signoff run --release``) were not run on release 1.6.

7. Open
=======

* The top's global route ends with 0.1% of the die over capacity on Q3
  (0.3% and 0.7% on Q1 and Q2), design review finding DR-8, in
  ``signoff/pending``.
* The splits that set a lane's side of r and the scan's 31-entry bound
  (specification, section 10).
* ``erase_skew_ends`` with seed 13, which no check runs, fails on the RTL
  of commit 5c8bbe6 and on the mended RTL alike ("lane 13 counter 3 reads
  1, expected 0", an alignment error on an erased lane); the latency report
  runs it with seed 18, which passes. Its cause was not looked into.
* The aligner's restart on an elastic buffer overflow, which the design's
  own bench reached on release 1.5, is reached on the mended RTL only by
  the partition's further run ``overflow``, so the partition's coverage by
  the design's own bench is 98.6% of lines and 98.8% of branches (100% on
  release 1.5). Which run reached it before was not looked into.
* The test clock's arrivals by level were not read on Q3.
