======================================
Closure 3: the SRAM row over the lanes
======================================

This record covers release 1.2: the deskew SRAM row redesigned to stand
over the lanes, against the top's global-route overflow of design review
finding DR-8, and the runs that closed the new layout. The runs are listed
in ``index.rst``; runs U1 to U10 and V1 were made on the working tree
between commits, and U11 is the flow at the release commit.

1. Cause and aim
================

On the release layout of 1.1 (T25) the SRAMs stood at a uniform 11.72 um
pitch between the west edge and the PLL keep-out, while the lanes' column
pins follow the partitions' pitch of about 12.4 um and the 12 um channels.
The lanes of the two east partitions reached their SRAMs 40 to 65 um west,
over a row whose only free horizontal layer is M6, and the lanes' column
registers gathered 44 to 66 um from their SRAMs around the shared syndrome,
decoder and read-control logic (``closure_2.rst``, section 2). The
redesign stands each SRAM over its own lane's column pins, so that a
column's wires rise straight into its SRAM, and then looks at where the
columns' logic lands.

2. Attempts
===========

Each attempt was judged at global route against T25. Tracks over capacity,
the share of the die and the wire are the router's first pass; H and V are
the tracks over capacity by direction after the repair on global routes,
from the congestion report; "tree" is the worst setup slack at SS after the
clock tree and before its repair, and "GR" the worst setup slack at SS after
the repair on global routes, in ps. The pictures are
``doc/images/fecrx_congestion_U1.png``, ``_U2.png``, ``_U7.png`` and, for
the release layout U11, ``fecrx_congestion.png``.

=====  ===============================================  ======  =====  =======  =====  =====  ======  ======
Run    Change                                           Tracks  Die    Wire     H      V      Tree    GR
                                                                over   (um)
=====  ===============================================  ======  =====  =======  =====  =====  ======  ======
T25    release 1.1                                      3,410   1.9%   923,297  3,412  88     -32.4   -13.1
U1     SRAMs over their lanes' pins, across the whole   2,958   1.2%   870,131  2,537  45     +7.0    -76.3
       width, 5 under the keep-out; partition pins in
       a 6 um column at each slice's centre
U2     U1, and the stage clock gates split by lane for  1,560   0.7%   923,980  1,296  84     -15.9   -43.3
       global placement alone
U3     U2, and the port buffers held where first        2,583   1.1%   884,705  1,257  369    -16.5   -25.6
       legalized
U4     U3, and setup after the tree repaired a few      2,134   0.8%   875,905  1,042  1,207  -16.5   -90.2
       cells at a time
U5     U4, and the core M5 and M7 straps repeated with  2,131   0.8%   865,986  1,443  76     -41.0   -19.6
       the partition row
U7     U5, and the SRAMs moved west of the keep-out at  3,092   1.7%   884,070  3,109  38     +16.1   +25.9
       a least pitch of 10.8 um
V1     U7 without the gate split                        4,000   2.3%   902,712  3,897  60     \-      -114.9
U8     U7, and three M5 pairs to each SRAM pitch        3,924   1.8%   893,848  2,979  313    -5.9    -22.9
U11    U8, and the lane dead mark bounded to 520 ps     4,225   1.5%   918,217  3,306  301    +7.8    -55.5
=====  ===============================================  ======  =====  =======  =====  =====  ======  ======

- U1, the redesign. The horizontal overflow above the SRAM row fell from
  1,757 to 843 tracks and the wire by 6%, but the row itself kept 1,089
  tracks. The lanes' columns still stood 25 to 65 um from their SRAMs,
  gathered around the middle of their group of nine (lane 0 43 um east,
  lane 8 34 um west, lane 18 64 um east), and their SRAMs' read data ran
  along the row to them. Each of the 12 stage clock gates of a read group
  drives one register of each lane's delay line in all nine lanes, 145
  registers, and in the placer's wirelength the gate's net drew the group's
  columns together. Detailed routing ended with no violation; flat timing
  missed the lane dead mark into the second partition by 9.1 ps.
- U2 split each of those gates into one copy a lane for global placement
  alone, and put the registers back on their gate afterwards. The overflow
  over the row fell from 1,089 to 73 tracks, and the first pass to 0.7% of
  the die, the best figure of this record. 980 of the remaining 1,380
  tracks lay in the port band under the partitions: the detailed placement
  after the timing repair had carried 149 lane-data port buffers up to
  22 um along the band into the channels.
- U3 held the port buffers where they are first legalized. The band cleared,
  but the setup repair after the tree, for 5 ends 16.5 ps short, sized
  28,211 cells and added 8,127 buffers, and the overflow rose again. U4
  repairs setup after the tree a few cells at a time, and ended at 0.8%.
- U5 made the core straps repeat with the partition row. Its layout routed
  with no violation, and flat timing found the beat outputs of lanes 28 and
  29 14.4 ps short of hold in shift mode at FF, where the top's own repair
  saw them met.
- The design review of the new row (finding FP-1) found the five SRAMs
  under the keep-out far from a ground bump. The flow's drop estimate of U5
  (run U6) put them at 38.2 mV, 6.06%, against 15.75 mV. U7 therefore moves
  the row's east end 1.0 um west of the keep-out: from the east end, each
  SRAM moves west as far as the keep-out, or its east neighbour at a least
  pitch of 10.8 um, asks, and the others stay over their pins. Lanes 14 to
  35 moved, by up to 56.7 um. The overflow returned to 1.7%, at the lanes
  that moved, whose columns stand 25 to 90 um east of their SRAMs, drawn to
  the shared logic and to their partition pins. Without the gate split (V1)
  it was 2.3%. U7's drop estimate was 15.7 mV, 2.49%, at cells of a gap
  that no M5 pair reached, since the strap pitch drifts against one of the
  row's two SRAM pitches.
- U8 put three M5 pairs to each SRAM pitch, for a worst estimate of 13.0 mV,
  2.06%. Flat timing missed the lane dead mark into the west partition by
  29.1 ps, whose bound of 560 ps through the partition's timing view lets
  the wire across the top grow too long; U11 bounds it to 520 ps.
- U10 took the strap pairs' offset as the first strap's centre, as the grid
  generator does (design review finding FP-4). The pairs moved 0.06 um, and
  the routed core clock's skew over both levels came out at 102.3 ps, over
  its limit of 100 ps, so the change was taken back; U11 rebuilt the layout
  of U9, the same flow, with the same figures.

DR-8 stays open. The best figure of a complete layout in this record is
0.8% of the die (U4, U5), on a row that the drop rules out; the release
layout U11 ends at 1.5%. The remaining cause is the wire between the lanes
whose SRAM moved west of their pins and their columns, which the placer
keeps near the shared logic and the partition pins, east of the SRAMs:
three attempts (the redesign, the gate split with the port-buffer and
repair changes, and the row moved west of the keep-out) leave it. Detailed
routing ended with no violation on U1, U3, U4, U5, U7, U8 and U11.

3. Release layout
=================

Layout U11 of the top stands on partition layout S7, whose only change from
S6 is the column of core-side pins at each slice's centre. Figures of U11
and S7 from the flow's own reports:

- core_clk over both levels, at SS: 539.0 ps insertion and 80.2 ps skew
  (61.0 ps in hand); at FF 310.3 ps and 44.5 ps (``make clocks-cross``).
  The partition's core tree reaches its registers 172.8 to 178.7 ps after
  its pin at SS, and each rxclk 222.0 to 285.1 ps with 15.2 to 23.7 ps of
  skew.
- Flat timing over both levels (``make flat-timing``): func SS setup
  +19.5 ps, hold +25.9 ps; func FF setup +222.4 ps, hold +14.2 ps; shift SS
  setup +4,201.5 ps, hold +2.5 ps; shift FF setup +4,389.3 ps, hold
  +14.2 ps.
- Static drop estimate of the placed top (``make top-ir-estimate``):
  13.0 mV, 2.06%, at SRAM 24's pins.
- Global route: 1.5% of the die over capacity (4,225 tracks in the first
  pass), detailed routing with no violation.
- Floorplan check: utilization 54.7%, 14 SRAMs over their column pins and
  lanes 14 to 35 moved west, the row's halo 1.05 um west of the keep-out,
  the keep-out 22.68 um above the partition row.

The sign-off runs of the release are in section 4.

4. Sign-off of release 1.2
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone at commit
d2a86b6 with an empty build folder, beside the project's locked limits, in
79 minutes. It rebuilt both levels with final DEFs equal byte for byte to
those of U11 and S7, and gave:

- partition, run W19: SIGNOFF PASS, 27 checks, the lock among them. Static
  drop 0.31% on each rail; DRC on 36 of the partition's 96 windows, clean;
  mutants 90% and 95% by its own bench (survivors 1 and 17, as argued in
  ``mutants.rst``).
- top, run W20: SIGNOFF PASS, 29 checks. Setup slack +27.7 ps and hold
  slack +11.7 ps over both modes and corners; static drop 2.41% on VDD and
  2.36% on VSS against 2.5%; power 387.6 mW; coverage 100% of lines and
  99.8% of branches and mutants 93.3% and 90% by the design's own bench;
  426 of 39,656 compare points of the rtl check rest on 20,000 random cycles
  (partial syndrome registers).
- every project report passed: the cross-level clocks and flat timing of
  section 3, the 72 Gray buses (worst bit 166.3 ps and worst spread 86.3 ps
  at SS), SLVT share 0%, utilization 59.2% (partition) and 54.7% (top) at
  start, the scan shift of both chains (8,611 and 45,849 bits), the reset
  simulation of the RTL and the routed netlists, latency (12 cycles,
  512 Gb/s) and the cell classes.

The top's DRC judges 138 of its 686 windows of about 10 um a run. It ran
three more times alone with other draws on U11 (runs D4 to D6, seeds 11 to
13), each clean. Counted from the windows that each run cut from the GDS,
W20 and D4 to D6 judged 254 distinct windows of 686, 37%; the other 432
were not checked.

The figures of W19 and W20 are in ``runs/signoff.csv``. With them
committed, the release runs ran in the working build, where the lock is
compared:

- R5, partition, with its own output folder: SIGNOFF PASS, 28 checks, the
  record among them.
- R6, top: SIGNOFF FAIL on two checks. ``levels`` found no run of the
  partition that had judged its GDS, since the check looks for the
  partition's run in the sign-off command's default folder and R5 had been
  given another; without it the partitions' power dropped out of the top's
  total (350.0 mW against the recorded 387.6 mW, 4 times the partition's
  9.38 mW), which failed ``record``. The other 28 checks passed, with the
  setup slack, drop and compare-point figures of W20; its hold slack was
  +1.2 ps against W20's +11.7 ps. The working build then held a TT timing
  view of the partition from an earlier layout, which the top's stages do
  not use; it was rebuilt before R8, and whether it set R6's hold figure
  was not traced.
- R7, partition, in the default folder: SIGNOFF PASS, 28 checks, the record
  among them.
- R8, top, after R7: SIGNOFF PASS, 30 checks, levels and record among
  them, with the figures of W20 (setup +27.7 ps, hold +11.7 ps, 387.6 mW,
  426 compare points on random cycles).
