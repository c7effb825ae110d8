=========================================
Closure 4: area and power of repair cells
=========================================

This record covers the work toward release 1.3: the hold and setup repair
cells of release 1.2 taken out at their causes, with the other figures of
1.2 to be held. The runs are listed in ``index.rst``. Trials X1 to X27 were
made on the working tree between commits (some in copies of it, with the
same thread count). The sign-off runs W21 and W22 ran in a clone at commit
fc96f62, on the first release candidate X18, whose top failed sign-off
(section 5), and W23 and W24 in a clone at the release commit bec735c, on
the release layout X25 (section 6).

1. Causes on release 1.2
========================

Release 1.2 (layouts U11 and S7) placed 210,497 cells for 137,917
synthesized. ``make cell-classes`` now splits the hold buffers by the pin
that they serve and the setup buffers by the driver of their net. On the
1.2 layouts it gives the table below.

==============================  =========  ===============  ===================================================
Hold buffers by end pin         Top        Partition, each  Note
==============================  =========  ===============  ===================================================
Scan inputs                     5,146      6,155            4,939 and 5,985 end pins, about one buffer each
Lane data capture               0          1,241            144 capture flops, 8.6 buffers each
Other                           4,421      188              top: column delay line, writer data, SRAM pins
More than one kind              681        5
All                             10,248     7,589
==============================  =========  ===============  ===================================================

The causes were these.

* The shift repair kept 20 ps. Before it, the scan links' shift hold read
  6.7 ps and more in the partition and 7.0 ps and more at the top (the
  placement's estimate on the 1.2 trees, both corners), so nearly every link
  was buffered. Links between leaves read 10 ps less than links within a
  leaf, by the derates on the leaves' own branches.
* The dont-use list of every layout stage held all the kit's xp cells, so
  hold repair used BUFx2 and BUFx4 at 14 to 18 ps a cell at FF.
* The placer's timing-driven runs kept the buffers of their repair on the
  rough placement: 14,806 of the top's 18,815 setup buffers were in the
  database after global placement.
* The scan flops were dont-use, so no repair could size SDFHx1 up: 6,594
  setup buffers stood behind flop outputs at the top.
* The scan enable's 11,493 loads were buffered by slew, 1,012 buffers.

2. Changes
==========

* Hold repair alone may use the delay cells, and every other step keeps
  them out (``flow/dont_use.tcl``). Freed to every step in trials X1 and
  X2 they became the port buffers, and in the routed repair of X3 slew
  repair buffers too, so they are freed only around each hold repair.
* Repair may size the scan flops (SDFHx1 to SDFHx4).
* The shift repair margin fell from 20 ps to 5 ps at the top and just under
  0 in the partition, and the functional repair before routing to just
  under 0 at both levels; the routed repair keeps 3 ps in the partition and
  2 ps at the top, on every net extracted in full (specification, section
  9.1, gives each margin's reason).
* Each chain is stitched again by clock leaf once the tree stands
  (``flow/scan_order.tcl``).
* The placer's timing-driven runs leave the netlist alone at the top.
* The scan enable gets a planned tree (``flow/fanout_tree.tcl``).
* The partition's lane trees use BUFx8 and BUFx12f only: with BUFx4, lane
  2's tree reached 307.2 ps at SS (trial X5).
* The top's shift repair asks 55 ps more of the outputs, whose hold flat
  timing counts from a partition register (trial X13).
* The register bus's read data is bounded across the top (trial X14).
* The top's hold repair before routing may take setup slack, and a
  few-cell setup repair wins it back (trial X15).
* The top's slew is repaired once more after the scan order by leaf, whose
  new links can cross the die (trial X23).
* The top's routed repair asks 12 ps more shift hold of the configuration
  inputs, which sign-off times from a reference register of its own
  (trial X24), and takes the partitions' arcs 2% quicker than the design's
  early derate in the shift mode, for flat timing (trial X25).

3. Trials
=========

Counts are from ``make cell-classes`` on the final DEF; "ovfl" is the share
of the die above capacity at global route; "flat" is the worst flat-timing
slack over both modes, in ps, where it was run.

===  =========================================  ======  ======  =====  ======  =====  ======  ====  =====
Run  Change                                     Top     Top     Top    Top     Part.  Part.   Ovfl  Flat
                                                hold    setup   slew   placed  hold   placed        (ps)
===  =========================================  ======  ======  =====  ======  =====  ======  ====  =====
U11  release 1.2 (partition S7)                 10,248  18,815  200    84,117  7,589  31,595  1.5%  +2.5
X1   delay cells free to every step, scan       \-      \-      \-     \-      1,876  26,139  \-    \-
     flops sized, shift margin 5 ps, placer
     leaves the top's netlist alone
X2   X1, and the chains stitched again by leaf  \-      \-      \-     \-      1,040  25,274  \-    \-
X3   X2, delay cells for hold repair alone      7,173   8,726   4,936  75,484  918    24,849  0.8%  \-
X4   X3, the placer's second repair kept, hold  4,163   13,428  349    72,525  918    24,849  0.1%  \-
     before routing at 0 and 5 ps routed
X5   X4, scan enable tree, hold before routing  3,732   12,444  750    71,489  918    24,849  0.1%  \-
     just under 0
X6   X5 on the partition's BUFx8 and BUFx12f    4,374   13,089  986    73,205  906    24,803  0.2%  \-
     lane trees
X7   X6, top routed margin 3 ps                 3,600   13,089  986    72,431  906    24,803  0.2%  \-
X8   X7, the placer leaves the top's netlist    3,398   4,583   5,899  68,547  906    24,803  0.9%  \-
     alone
X9   X8, partition hold before routing just     2,989   4,077   5,455  67,419  1,002  24,899  0.2%  \-
     under 0 and 3 ps routed
X10  X9, top routed margin 5 ps                 2,990   4,077   5,615  67,580  1,002  24,899  0.2%  \-
X11  X10, every net extracted in full in the    5,032   4,602   5,846  70,524  1,001  24,898  0.6%  \-
     routed repair
X12  X11, top routed margin 3 ps                4,273   4,565   5,820  69,702  1,001  24,898  0.6%  \-
X13  X12, top routed margin 2 ps                4,039   4,562   \-     69,418  1,001  24,898  0.6%  -29.9
X14  X13, 55 ps more of the top's shift         4,943   4,562   5,807  70,356  1,001  24,898  \-    -16.8
     outputs
X15  X14, the register bus's read data bounded  4,975   9,056   5,107  74,025  1,001  24,898  0.9%  +8.7
X16  X15, hold repair may take setup slack, a   5,065   4,916   5,892  70,613  1,001  24,898  0.8%  +0.3
     few-cell setup repair wins it back
X18  X16, HB3xp67 and HB4xp67 alone for hold    3,706   4,042   4,867  67,396  995    24,872  0.7%  +5.7
X19  X18, late SRAMs' clock buffers moved up    \-      \-      \-     \-      995    24,872  \-    -11.5
     the tree (skew 98.6 ps)
X20  X19, 25 ps more shift hold of the top's    \-      \-      \-     \-      995    24,872  \-    -67.3
     inputs (skew 96.0 ps)
X21  X18, SRAM clock buffers BUFx12f (skew      \-      \-      \-     \-      995    24,872  \-    -6.1
     92.7 ps)
X22  X18, 12 ps more shift hold of the          \-      \-      \-     \-      995    24,872  \-    -25.8
     configuration inputs
X24  X18, slew repair after the reorder (X23),  3,889   \-      \-     67,594  995    24,872  0.5%  -0.3
     12 ps more shift hold of the
     configuration inputs in the routed repair
X25  X24, the partitions' arcs 2% quicker in    3,913   4,046   5,775  68,487  995    24,872  0.5%  +4.5
     the routed repair's shift mode
X26  X25, SRAM clock buffers BUFx12f and 62 ps  3,729   4,042   4,909  67,442  995    24,872  0.7%  -16.7
     more of the top's shift outputs (skew
     91.9 ps)
X27  X26, the routed repair routes a round for  3,729   4,042   4,909  67,442  995    24,872  0.7%  -16.7
     any gain
===  =========================================  ======  ======  =====  ======  =====  ======  ====  =====

The trials taught the following.

* X1 freed the delay cells to every step: they became the partition's port
  buffers, and the top's run stopped when its first chain walk met a
  buffer that it did not expect. X2 stopped the top once the port buffers
  were seen to be delay cells.
* X3 against X1 and X2: the scan input hold buffers of the partition fell
  from 6,155 to 221 with the margin and the order by leaf; the lane data
  took 4.4 buffers a bit instead of 8.6.
* X4 against X3: a margin of 0 before routing still padded 1,029 ends at
  global route with 1,056 buffers; just under 0 (X5) leaves that out. The
  placer's second repair, kept, held about 13,600 setup buffers.
* X5: lane 2's tree reached 307.2 ps at SS. Two partition trials on the
  tree, BUFx8 and BUFx12f alone (kept, 291.9 ps at most) and sinks of 64
  within 60 um (318.9 ps), decided it.
* X8 against X7: with the placer leaving the netlist alone, setup and slew
  buffers together fell from 14,075 to 10,482.
* X9 and X10: the routed repair's quicker extraction read a shift input
  path 5.2 ps better than the final report, which found it 0.4 ps short; X11
  extracts every net in full, and the hold buffers that X7 to X10 had
  seemed to save came back.
* X13: flat timing found 521 shift outputs short at FF, by up to 29.9 ps,
  where the top alone met them by 20.8 ps; X14 asks 55 ps more of them and
  met flat shift hold, but flat setup then found the register bus's read
  data 16.8 ps late on a 669 ps route across the top, bounded in X15.
* X15: a hold repair that had to take setup slack at five SRAM pins handed
  the top to a full setup repair, 4,785 buffers; in X16 the few-cell repair
  wins it back.
* X12d, X12 with the partitions aimed 25 ps after the top's registers
  instead of 15, gave X12's layout unchanged, since the balance found no
  delay chain nearer the aim. X17 freed HB3xp67 and HB4xp67 alone and
  barred every buffer around the hold repair, which left later setup repair
  with no buffer at all (routed setup -99.6 ps); X18 leaves the buffers
  free.
* An area recovery on X4's tree (X4r, ``repair_timing -recover_power``) took
  0.5% of the top's cell area and 492 buffers out, and put 650 in.
* X19 to X21 were made after X18's cross-level clock report found the core
  clock's skew at 104.1 ps (section 4), X22 after sign-off found the top's
  shift hold short at the configuration inputs (section 5). Each met its
  aim and lost flat timing elsewhere.
* X23 and X24 answer sign-off's two failures on X18 (section 5): a slew
  repair after the reorder, and a routed repair that asks 12 ps more shift
  hold of the configuration inputs in the shift mode alone. On X24, flat
  timing missed shift hold at FF by 0.3 ps on two paths from a partition's
  flop into the lane map, which the routed report met by +3.1 and +3.0 ps.
  The 3.4 ps lie in the clock's arrival at the partition's pin, which the
  top reads from the partition's view and flat timing from the partition's
  own cells and wires. X25 has the routed repair take the partitions' arcs
  2% quicker than the design's early derate in the shift mode (0.93 for
  0.95): 4.6 ps on those 221 ps arcs, and six of the 1,189 ends that the
  partitions feed fall under the routed margin. Flat timing then met both
  modes at both corners (shift hold +4.7 ps at FF), and the top placed 24
  hold buffers more than X24. X25 is the release layout.
* The core clock's skew over both levels rose from 104.1 ps (X18) to
  108.9 ps (X24) and 111.9 ps (X25), each time at the deskew SRAMs of lanes
  19 to 25. On X25's routed top, a timing session that puts BUFx12f in
  place of the 36 SRAM clock buffers (BUFx8) reads those SRAMs' clock 24 ps
  earlier. X26 builds the tree with BUFx12f there, as X21 did, and asks
  62 ps more of the top's shift outputs in place of 55 to make up X21's
  6.1 ps flat shift hold miss: the skew fell to 91.9 ps and flat shift hold
  met (+3.2 ps at FF), but the lane map's adder path from
  ``u_read_control.read_enable`` into ``u_lane_map.poisoning`` came out of
  routing 28.5 ps late, where X25 had it 41.7 ps late and the routed repair
  closed it, and the routed repair stopped 16.7 ps short, having found that
  further steps cost more area than they gained. X27 lets the routed repair
  route a round for any gain and shorten late nets at a narrow miss; its
  layout equalled X26's. The skew stays open (section 7).


4. Release layout
=================

Layout X25 of the top, on layout X18 of the partition, is the release
layout: the release commit bec735c builds it from an empty build folder,
with final DEFs equal byte for byte to the trial's (section 6). Trial X18,
the first release candidate, had the same partition; its top failed
sign-off (section 5). Against release 1.2 the figures are the following.

==================================================  =================  =================  =================
Figure                                              Release 1.3 (X25)  X18                Release 1.2 (U11)
==================================================  =================  =================  =================
Block placed cells                                  167,975            166,884            210,497
Hold buffers, top and one partition                 3,913 and 995      3,706 and 995      10,248 and 7,589
Setup repair buffers, top                           4,046              4,042              18,815
Slew, load and length repair buffers, top           5,775              4,867              200
Global-route overflow, top                          0.5% of the die    0.7% of the die    1.5%
Flat timing, func, SS, setup / hold (ps)            +4.5 / +27.6       +25.4 / +27.7      +19.5 / +25.9
Flat timing, func, FF, setup / hold (ps)            +237.6 / +4.7      +231.7 / +5.7      +222.4 / +14.2
Flat timing, shift, SS, setup / hold (ps)           +4,178.4 / +14.7   +4,185.8 / +6.2    +4,201.5 / +2.5
Flat timing, shift, FF, setup / hold (ps)           +4,381.1 / +4.7    +4,389.2 / +5.7    +4,389.3 / +14.2
core_clk insertion and skew over both levels, SS    571.9 / 111.9 ps   563.4 / 104.1 ps   539.0 / 80.2 ps
core_clk insertion and skew over both levels, FF    336.4 / 74.1 ps    326.7 / 64.7 ps    310.3 / 44.5 ps
rxclk insertion and skew, SS                        239.0 to 292.5 /   239.0 to 292.5 /   245.6 to 285.7 /
                                                    18.4 to 28.0 ps    18.4 to 28.0 ps    15.2 to 23.7 ps
Gray buses, worst bit and spread, SS                168.4 / 67.7 ps    168.4 / 67.7 ps    166.3 / 86.3 ps
SLVT share                                          0%                 0%                 0%
Utilization at start, partition and top             59.0%, 52.7%       59.0%, 52.7%       59.2%, 54.7%
==================================================  =================  =================  =================

The core clock's skew over both levels, 111.9 ps, misses its limit of
100 ps, so the cross-level clock report fails. The late end is the deskew
SRAMs of lanes 19 to 25, up to 83 ps after the top's register mean. Four
trials met the skew (X19 to X21 and X26; ``patches/X19.patch``,
``patches/X20.patch``, the SRAM clock buffer BUFx12f, and
``patches/X26.patch``), and each lost flat timing elsewhere: X19 to X21 the
shift hold at the top's ports, which the release layout meets by 4.7 ps at
FF, and X26 the lane map's functional setup, which it meets by 4.5 ps at SS.
The skew stays open in ``signoff/pending``.


5. Sign-off of X18
==================

``make signoff`` with ``--record`` ran in a clone at commit
fc96f62 with an empty build folder, with the lock compared. The partition
ended SIGNOFF PASS with 27 checks (run W21): setup +12.0 ps, hold +6.8 ps,
static drop 0.32%, cell area 4,992.9 um2 against 5,513.7 and power 8.89 mW
against 9.38 on release 1.2. The top ended SIGNOFF FAIL (run W22) on two
checks, and the run stopped there, before the project's reports (which
trial X18 had run on the same layout, section 4):

* ``slack``: hold in the shift mode at FF is -7.2 ps at
  ``cfg_in_data[24]`` to ``u_regs.request_data[24]``, and 24 of 24,879
  endpoints miss, all register inputs behind ``cfg_in_data`` and
  ``cfg_in_valid``. The flow's routed report reads the same path at
  +3.6 ps: sign-off's reference register for the input budget sees the
  test clock 3.6 ps earlier and its extraction gives the data 5.3 ps less
  delay. Trial X22 asked 12 ps more shift hold of those inputs before
  routing and lost flat timing elsewhere.
* ``electrical``: 15 pins over the slew limit at SS, 5 at TT and 2 at FF,
  the worst the scan inputs of ``g_lane[7]`` and ``g_lane[16]``'s
  ``write_data[21]`` (0.663 ns and 0.633 ns against 0.32 ns at SS). Both
  end scan links that the order by leaf draws across the die, from the last
  flop of one arrival step to the first of the next: lane 7's comes from
  the lane map's reset synchronizer 326 um away (x 422 um to x 96 um). The
  order is made after the tree stage's slew repair, the top skips slew
  repair on global routes, and the routed repair left the links over the
  limit. Trial X23 (``patches/X23.patch``) repairs slew once more after
  the reorder: sign-off's electrical check then passed on it (``--only
  slack,electrical``), and the shift hold at the configuration inputs
  stayed 5.3 ps short at 18 endpoints. Trial X24 (``patches/X24.patch``)
  adds to it a routed repair that asks 12 ps more shift hold of those
  inputs, in the shift mode alone; sign-off's slack and electrical checks
  then passed on it, with setup +10.9 ps and hold +0.5 ps (run X24s). On
  the same layout flat timing missed shift hold at FF by 0.3 ps at two
  partition-to-top paths, its functional setup at SS stood at +0.5 ps, and
  the core clock's skew rose to 108.9 ps, so it was not taken into the
  flow. It places 67,594 cells at the top, 3,889 of them hold buffers.

Every other check passed: setup +31.5 ps, static drop 2.42% on VDD and
2.34% on VSS, power 383.1 mW against 387.5 mW (318.9 mW of it the SRAMs'
estimate and 35.6 mW the partitions), cell area 10,136.7 um2 against
11,220.7, DRC clean on the 138 windows judged, and rtl with 441 of 39,656
compare points on random cycles. The excerpts are
``excerpts/fecrx_lanes_W21.txt`` and ``excerpts/fecrx_W22.txt``. Since the
top did not pass, no release run (``--release``) and no further DRC draw
was made on X18.

The partition's worst setup slack at sign-off read exactly 0 ps on run W19
of release 1.2 (and R7): the path from ``scan_in`` into the first lockup
latch, ``scan_lockup_0``, at SS in the functional mode. The latch
(DLLx1) opens at the falling edge of ``core_clk``, and ``scan_in``,
350 ps after the mean arrival under its input budget, reaches it 2.4 ps
after it opens. The timer lets the latch borrow that time and the 30 ps of
uncertainty from its open phase (32.4 ps of a possible 456.7 ps on the
sign-off report of R7) and reports
the slack at the latch's D pin as 0 with the time borrowed; the borrowed
time is charged to the path from the latch to the chain's first flop, which
is bounded at 450 ps with plenty in hand. The excerpt below is from the
partition's setup report of run R7. On release 1.3 (run W21) the same path
sets the worst setup slack at +12.0 ps: the hold buffer that repair had
put on ``scan_in`` in 1.2 is gone, so the bit reaches the latch before it
opens, and no time is borrowed.

::

                                  0.3500    0.5259 v input external delay
         1    0.6597    0.0150    0.0014    0.5273 v scan_in (in)
         1    0.6555    0.0152    0.0408    0.5681 v hold3263/Y (BUFx4_ASAP7_75t_R)
         1    8.2192    0.0436    0.0381    0.6062 v input1356/Y (BUFx2_ASAP7_75t_L)
                        0.0473    0.0070    0.6133 v scan_lockup_0/D (DLLx1_ASAP7_75t_R)
                                            0.6133   data arrival time

                                  0.4705    0.4705   clock core_clk (fall edge)
                                  0.0000    0.4705   clock source latency
         1    3.4397    0.0224    0.0072    0.4777 v core_clk (in)
         1    1.6102    0.0136    0.0272    0.5050 v _22716__ao22/Y (AO22x2_ASAP7_75t_L)
         6   19.7796    0.0288    0.0309    0.5359 v clkbuf_0__10076_/Y (BUFx12f_ASAP7_75t_R)
         5   16.9159    0.0252    0.0405    0.5764 v clkbuf_3_0__f__10076_/Y (BUFx12f_ASAP7_75t_R)
         1    6.0757    0.0141    0.0320    0.6083 v clkbuf_leaf_3__10076_/Y (BUFx12f_ASAP7_75t_R)
                        0.0160    0.0026    0.6109 v scan_lockup_0/CLK (DLLx1_ASAP7_75t_R)
                                 -0.0300    0.5809   clock uncertainty
                                  0.0000    0.5809   clock reconvergence pessimism
                                  0.0324    0.6133   time borrowed from endpoint
                                            0.6133   data required time
    -------------------------------------------------------------------------------------
                                            0.6133   data required time
                                           -0.6133   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0000   slack (MET)


6. Sign-off of X25 and release
==============================

``make signoff`` with ``--record`` ran in a clone at the release commit
bec735c with an empty build folder, with the lock compared. Its final DEFs
equal those of trials X25 (top) and X18 (partition) byte for byte; the top's
GDS differs from the trial's only in the time stamps of its records.

* Partition, run W23: SIGNOFF PASS, 27 checks, with the figures of W21
  (setup +12.0 ps, hold +6.8 ps, 4,992.9 um2, 8.89 mW, drop 0.30% on VDD
  and 0.32% on VSS). Its layout is W21's byte for byte. The setup report
  of the release run R9 on it gives the path that section 5 traces:
  ``scan_in`` into ``scan_lockup_0`` at SS in the functional mode, +12.0 ps
  with no time borrowed (the bit arrives at 579.4 ps and the latch opens
  at 591.4 ps after the uncertainty).
* Top, run W24: SIGNOFF PASS, 29 checks. Setup +13.1 ps at SS and hold
  +2.8 ps at FF (both modes), cell area 10,202.3 um2 against 11,220.7 on
  release 1.2, power 383.2 mW against 387.5 mW (318.8 mW of it the SRAMs'
  estimate and 35.6 mW the four partitions, so the top's own cells draw
  28.8 mW), static drop 2.42% on VDD and 2.36% on VSS, and the rtl check
  with 434 of 39,656 compare points on random cycles.
* The project's reports then ran: flat timing met both modes at both
  corners (section 4), the Gray buses (168.4 ps and 67.7 ps at SS), SLVT
  share 0%, utilization 59.0% and 52.7% at start, the scan shift of both
  chains (8,611 and 45,849 bits), the reset simulation of the RTL and the
  routed netlists at both levels, latency and throughput, the partition's
  clocks and the cell classes passed. The cross-level clock report failed
  on the skew (111.9 ps, section 4), so ``make signoff`` ended with that
  report failed.

The figures of W23 and W24 were committed in ``signoff.csv`` (commit
85cf5d2), and the release runs then ran in the same clone at that commit,
with the lock compared: R9, the partition, in the sign-off command's
default folder, and R10, the top, after it (``excerpts/fecrx_lanes_R9.txt``
and ``excerpts/fecrx_R10.txt``). R9 ended SIGNOFF PASS with 28
checks, the record among them, and R10 SIGNOFF PASS with 30 checks, levels
and record among them, with the figures of W24 (setup +13.1 ps, hold
+2.8 ps, 383.2 mW, 434 compare points on random cycles) and the
partition's setup slack of W23. The lock was compared in both.

The top's DRC judges 138 of its 686 windows of about 10 um a run. It ran
three more times alone with other draws on the trial's build of X25 (runs
D7 to D9, seeds 11 to 13), each clean. Counted from the windows that each
run cut from the GDS, W24 and D7 to D9 judged 250 distinct windows of 686,
36%; the other 436 were not checked. D8's log lost its first line to a
second start with the same output folder, which refused to run; its check
lines and its report agree. The excerpts are ``excerpts/fecrx_W24.txt``,
``excerpts/fecrx_lanes_W23.txt`` and ``excerpts/fecrx_D7.txt`` to
``fecrx_D9.txt``.


7. Open
=======

* The core clock's skew over both levels, 111.9 ps against 100 ps (X25),
  in ``signoff/pending``. Four trials met it (X19 to X21, X26) and each
  lost flat timing elsewhere; the SRAMs' clock buffers of BUFx8 make the
  deskew SRAMs of lanes 19 to 25 late, and BUFx12f there moves the
  placement, which the lane map's adder path did not survive in X26.
* The top's global-route overflow, 0.5% of the die (X25), design review
  finding DR-8; in ``signoff/pending``.
* The top's hold slack at sign-off is +2.8 ps at FF, and its routed
  repair's margins for the configuration inputs (12 ps) and the partitions'
  arcs (2%) each rest on one run's reading.
* The flat timing's shift hold at the top's ports rests on a margin that
  the top's repair asks of its outputs, and moved by up to 35 ps between
  trials; the flat functional setup at SS is +4.5 ps on the lane map's
  adder path, which moved by 21.2 ps between X25 and X26.
* The partition's repair on global routes took 56 of its 459 port buffers
  out.
* The full adders keep a buffer each (2,162 at the top); mapping them to
  gates was not tried.
