============================
Masvingo-FECRX Design Review
============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it, first in three passes (normal traffic, limits and errors, budgets) and
then a second time. Each finding below was shown
with a failing case and fixed in the plan before the RTL was written. All are
serious, and no requirement was eased. DR-1 to DR-11 come from the first
review and R2-1 to R2-4 from the second.

The table gives each failing case, its fix and the tests, testbench runs or
flow runs that cover it. The coverage column says which of them pass now, with the run in the
run table that showed it, and marks as planned those that have no passing run yet.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Coverage
   * - DR-1
     - The write pointer was a count of pops, so a lane that locked again, or
       locked on a later marker at link start, landed up to 32 beats off. With
       a marker every 32 beats, a lane rejoining 30 ns late looked the same as
       one 2 ns early.
     - serious
     - Each marker carries bits 10:5 of the beat index as a sequence number.
       The beat index modulo 64 crosses the elastic buffer and addresses the
       SRAM, and reading starts once every live lane has written an indexed
       beat.
     - top smoke simulation (link start with lanes aligned and spread over
       30 beats), skew (link start with 30 ns of spread, a lane rejoining at
       +30 ns and at -2 ns)
     - smoke and skew pass (run B1)
   * - DR-2
     - ``rxclk_17`` stopped without a reset. The reader waited on the lane and
       every other elastic buffer overflowed within about 40 ns.
     - serious
     - The deskew writer marks a live lane dead when it gives no beat for 8
       cycles or holds the reader for 48, and the reader drops it in the same
       cycle. A clear is refused until the lane reports lock.
     - clock_stop (the other 35 lanes hold 512 Gb/s with no beat lost)
     - clock_stop passes (run B1)
   * - DR-3
     - At 30 ns of skew the earliest lane runs at least 36 entries ahead of
       the reader and the SRAM window takes at most 28, so an 8-entry elastic
       buffer overflows. A 12-entry buffer breaks the Gray code at its wrap.
     - serious
     - ``EB_DEPTH`` is a power of two of at least 16, derived in the
       Masvingo-FECRX Specification, section 4.3, and set to 32 at trial
       synthesis.
     - top smoke simulation (30 beats of spread, no lane marked), skew (worst
       skew, no buffer overflow), first synthesis (depth)
     - smoke and skew pass (run B1)
   * - DR-4
     - The kit's scan flops have no reset. A lane reset with its clock stopped
       reset only the core side, and when the clock returned the write pointer
       jumped several Gray bits at once and the buffer returned stale data.
     - serious
     - The reset synchronizers and both pointer sets of each elastic buffer
       are asynchronous-reset flops left out of scan. Synchronizer outputs are
       held released in scan. The core side sees the write pointer reset
       before it leaves reset.
     - partition unit testbench (lane resets with the clock stopped, then
       restarted at a new bit offset), lane_reset (reset with the clock
       stopped, then restarted), scan shift simulation
     - unit test and lane_reset pass (run B1); scan shift simulation not written yet
   * - DR-5
     - With four lanes erased the code has no check left, so an error on a
       fifth lane left unpoisoned.
     - serious
     - The detection limits are stated. A fifth dead lane poisons every flit,
       and a status bit reports that no detection is left.
     - decoder unit testbench (no detection at f = 4, no map built for five
       dead lanes), fifth_mark
     - unit test and fifth_mark pass (run B1)
   * - DR-6
     - Lanes 3 and 7 erased and an error on lane 20. The erasure values were
       solved from the raw syndromes, so the error was found but lanes 3 and 7
       left wrong and unpoisoned. The same held for one erasure and one error.
     - serious
     - Error locations and values come first, and the erasure values are
       solved from the syndromes with the errors removed. This adds a stage,
       and the latency is 12 of the 14 cycles allowed.
     - decoder unit testbench (every beat against a reference decoder, with
       the same classes), errors (f = 2 and e = 1, f = 1 and e = 1, f = 0 and
       e = 2, at random positions and values)
     - unit test and errors pass (run B1)
   * - DR-7
     - The registered read enable was formed for the entry being read. When
       the slowest lane missed a write, about one cycle in 17, the reader took
       a 32-beat-old entry and healthy lanes were marked dead one after
       another.
     - serious
     - The enable is loaded with the condition for the next entry,
       ``(w_n - r_next) mod 64`` in [1, 32) for every live lane, with
       ``w_n`` taken one cycle old, which can only delay a read. A check of
       the stored index at read backs it up.
     - top smoke simulation (every beat at the full lane rate checked against
       the data sent), workload (no unpoisoned beat differs from the data
       sent)
     - smoke and workload pass (run B1)
   * - DR-8
     - Delaying all 576 column bits beside a central decoder put about 700
       wires across the middle of the top against about 530 usable tracks.
     - serious
     - Each lane's delay line, correction and output register sit above its
       SRAM. Only partial syndromes go to the decoder, and at most four
       corrections per codeword come back.
     - top global and detailed route
     - global route ends with 1.4 to 1.9% of the die over capacity (runs T12
       to T25), and detailed routing clears it with no violation. Release
       1.2 stands each SRAM over its lane's column pins where the PLL
       keep-out allows (design review finding FP-1) and splits the read
       groups' stage clock gates by lane for global placement: the best
       complete layout ended at 0.8% (runs U4, U5) with five SRAMs under the
       keep-out, which the drop rules out, and the release layout U11 at
       1.5%, from the lanes whose SRAM moved west and whose columns stay east
       of it (runs/closure_3.rst, section 2). Release 1.3, with a fifth fewer
       cells at the top, ends at 0.5% (layout X25; 0.7% on X18), and
       release 1.4 at 0.4% (layout Y4; 0.3 to 0.6% on its trials). The
       finding's aim of no overflow is not met
   * - DR-9
     - On equal H-tree leaves, partition sinks sat behind a port buffer and a
       clock mux, about 95 ps later than the top's sinks.
     - serious
     - All core sinks at both levels are aimed at one arrival window, and the
       top feeds partition pins early by the partition's pin-to-sink delay.
     - cross-level clock report
     - insertion 548.4 ps and skew 87.0 ps over both levels at SS, 312.8 ps
       and 42.2 ps at FF (run T25; 605.9 ps and 75.8 ps on T19); 512.4 ps
       and 62.2 ps at SS on release 1.4 (layout Y4), after 111.9 ps of skew
       on release 1.3 from the SRAMs' BUFx8 clock buffers
   * - DR-10
     - With a 95 um top the PLL keep-out cleared the partition row by 2 um,
       too little for about 98 wires of lanes 31 to 35 going west and for the
       clock branch to a centred pin.
     - serious
     - The outline grows, to about 105 um in the plan and 132.3 um after the
       first placement, with 22.4 um of clearance and at least 5 um kept.
       The shared partition pins sit in the west half of the north edge.
     - floorplan check (clearance), top global route
     - floorplan check passes, 22.4 um of clearance (run T2), 22.68 um on
       release 1.2 (run U11); no congested gcell under the keep-out at global
       route (runs T11, U11)
   * - DR-11
     - The pipeline registers alone take about 2,100 um2 as scan flops, with
       about 5,000 hold buffers at the SRAM inputs. On the plan's basis the top
       would start near 64% and grow past 70%.
     - serious
     - Utilization is counted over the area above the partition row and
       outside the keep-out, and the outline follows the first synthesis.
     - first synthesis (cell count), floorplan check (utilization)
     - first synthesis 50,158 cells and floorplan check at 53.9% pass (run T2)
   * - R2-1
     - With five lanes dead and four in the active map, clearing one erased
       lane ended the poisoning at once, while the decoder still used the old
       map without the fifth lane.
     - serious
     - A beat is poisoned while ``f_active`` plus twice the dead lanes outside
       the active map exceeds 4. Poisoning ends when a sufficient map takes
       effect.
     - fifth_mark (clear after the fifth mark, poison until the new map)
     - fifth_mark passes (run B1)
   * - R2-2
     - The stated limits left out one erasure with two unknown symbols.
     - serious
     - The case is stated as always detected. The decoder checks T2 against
       X T1 and that X locates a lane that is not erased.
     - decoder unit testbench (f = 1 and e = 2 always detected, at random
       positions), errors (poison required at every lane position)
     - unit test and errors pass (run B1)
   * - R2-3
     - A lane register access to a lane whose clock had stopped could hang the
       configuration port.
     - serious
     - All lane registers and counters are on ``core_clk``, and the error
       flags travel through the elastic buffer with the data, so an access
       completes in a fixed number of core cycles.
     - partition unit testbench (LANE_STATUS read with the lane clock
       stopped), clock_stop (a counter read of the stopped lane completes)
     - unit test and clock_stop pass (run B1)
   * - R2-4
     - An asynchronous lane reset changed core-clock state that fed running
       logic.
     - serious
     - The lane reset reaches the core side through a plain synchronizer,
       assertion included. The write pointer's synchronizer is one stage
       longer, so ``col_valid`` is blocked first.
     - partition unit testbench (lane resets in traffic and with the clock
       stopped, both resets at their minimum length), lane_reset (reset at a
       random phase in mid-traffic), resets
     - unit test, lane_reset and resets pass (run B1)

The collisions run covers the outcomes given in the Masvingo-FECRX Interface,
section 8, which no finding raised. The partition unit testbench already
checks the counter collisions at the partition pins, with the two-cycle
register answer. A later change to the architecture is
reviewed in the same way, and its findings are added to this table.

2. Power grid review
====================

The top's power grid was redesigned against the static IR-drop share of
2.5% and reviewed before its first layout run, by a reviewer who was given
only the requirements, the specification and the grid's settings. The
reviewer recomputed the current budget (613 mA per rail, 1.2 mA per um along
the SRAM row) and the drop with a network model of the mesh and of one
SRAM's via stack. The table gives each finding and what was done.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Coverage
   * - PG-1
     - The plan's line model of the bump rows gave 12 mV of mesh drop. With
       each rail's bumps 80 um apart along a row, the mesh alone drops
       13.8 mV (VDD) and 14.0 mV (VSS) on M8 and M9, and with the SRAM's own
       stack the worst VSS pin reaches 17.3 mV against 15.75 mV.
     - serious
     - The core's M7 straps are counted (11.6 mV for the mesh), the SRAM
       stack is rebuilt (PG-2), and the grid is judged by the flow's own
       drop analysis of the placed layout before routing.
     - drop estimate of the placed layout, sign-off ``ir`` on the routed
       layout
     - estimate 12.4 mV, 1.96% (run I1); sign-off ``ir`` passes (runs W10
       and W12)
   * - PG-2
     - The SRAM's 0.12 um M5 straps take only single-cut vias to the M4 pins,
       and the worst VSS pin lies 1.5 um of M5 from an M6 strap: the stack
       drops 3.4 mV at the worst pin, not 1.5 mV.
     - serious
     - The SRAM's M5 straps are 0.216 um wide, which takes the kit's bar
       vias to the pins.
     - drop estimate of the placed layout
     - SRAM pins 12.3 mV VDD, 12.4 mV VSS (run I1)
   * - PG-3
     - The core's M5 pairs at 5.4 um miss the 4.6 um channel between two
       SRAMs in about one channel in five (8 of 35), which leaves the
       writers' cells there on a rail with no strap nearby.
     - serious
     - The M5 pitch is half the SRAM pitch (5.859 um), with one pair in the
       middle of every channel.
     - drop estimate of the placed layout (cells in the SRAM row)
     - cells in the SRAM row at most 11.5 mV (run I1)
   * - PG-4
     - The row band under the partitions is fed only every 112 um, over
       rails of 28 ohm per um; logic placed there drops 13 to 50 mV.
     - medium
     - A soft placement blockage keeps all but the port buffers and their
       repairs out of the band, and the core's M6 offset puts a strap of each
       rail across the band's M5 stubs, which then take vias.
     - sign-off ``ir`` (42.1 mV in the band on layout T12 before a lower
       M6 offset took vias there)
     - band at most 1.8 mV in the estimate (run I1); sign-off passes (W10)
   * - PG-5
     - At sign-off's 8.86 mW per SRAM the M4 to M5 cuts at the SRAM pins
       carry about 4 MA per cm2 with bar vias, against a usual 2 MA per cm2.
       The kit states no current limit.
     - medium
     - None in the layout: stated as a known weakness. At the
       specification's 3 mW per SRAM the cuts carry 1.4 MA per cm2.
     - none
     - not checked
   * - PG-6
     - The bumps of the two rows beside the SRAM row carry 51 to 53 mA each,
       about 2 x 10^4 A per cm2 on a 16 um pad.
     - medium
     - Stated in the integration notes as a requirement on the package.
     - none
     - not checked
   * - PG-7
     - A 40 um by 44 um array needs micro-bumps, and the drop depends on the
       array's alignment to the block: 20 um further east the mesh drops
       17.8 mV.
     - medium
     - The pitch, pad size and alignment are stated as integration
       requirements.
     - none
     - not checked
   * - PG-8
     - The flow's M8 and M9 resistances were 11 to 16% below the kit's
       0.401 ohm per square.
     - medium
     - Set to the kit's value. Sign-off uses the kit's values in any case.
     - none
     - fixed in the settings
   * - PG-9
     - The plan stated the straps' share of routing over the SRAMs too low:
       they block about half of M5, 40% of M6 and 70% of M7 over each SRAM.
     - low
     - The text is corrected. Each channel between SRAMs keeps about 300
       free vertical tracks for about 100 nets of its lane.
     - top global route
     - overflow stands (runs/closure_1.rst, section 5)
   * - PG-10
     - The kit's pad layer asks for 20% density in 100 um, and 16 um pads on
       the stated array give 14.5%.
     - low
     - None: the pads are not drawn in this block.
     - none
     - not checked

3. Floorplan review of the SRAM row over the lanes
==================================================

The floorplan that stands each lane's SRAM over its own column pins across
the whole width, with lanes 31 to 35 under the PLL keep-out's south edge
(Masvingo-FECRX Specification, section 7.2, as it first stood), was reviewed
on its first placed layout, while the first global-route attempts ran and
before the release layout was built, by working concrete cases from the
requirements and the changed floorplan section. The review read the floorplan, strap, grid, pin and clock
tree scripts, the partition abstract, the SRAM and technology LEF views, the
floorplan and grid logs and the placed layout of the new floorplan, and
computed its figures from them. No flow step was run for it. The placed
layout and the grid log carry core M5 and M7 straps at 5.292 um, which the
previous strap script gives for this row, so the strap cases were computed
with the present script's pitch of 6.197 um (the partition pitch of
123.936 um over 20) and its offsets of 0.010 um on M5 and 5.547 um on M7, on
the placed SRAM positions. The grid generator centres the first strap of a
pair on the offset, as the placed straps show. The drop figures come from a
resistive sheet model of each rail's M8, M9 and core M7 (0.94 ohm per square
across the row, 0.76 along it), fed at the bump pads, with the currents of
section 7.4 of the specification. For the previous row the model gives
11.8 mV at the worst SRAM, against the 11.6 mV of the specification's
network model.

The following cases were worked and held:

- The SRAMs under the keep-out are placed at 78.864 um, so their halo ends
  at 96.204 um, 3.156 um below the keep-out's blockage at 99.36 um. Their own
  straps end at 95.14 um (M5), 95.44 um (M6) and 95.59 um (M7). On M4 to M7
  the kit asks 0.072 um beside wide metal, and the core M5 to M7 stubs above
  the row end 0.247 um or more short of the blockage. The M8 and M9 mesh ends
  1.2 um short of it, which keeps the 1.0 um rule of those layers.
- Lane 31's 16 beat bits and ``core_clk`` take 17 of the 29 free M5 tracks
  between the strap pair at 421.35 um and the last allowed track at
  423.156 um. They stand at 422.12 to 423.13 um, within 5.6 um of the SRAM's
  centre at 427.70 um.
- In the placed layout 268 nets cross the column of SRAM 31 (x = 427.7 um)
  between the partition row and the keep-out, 309 cross the keep-out's west
  edge and 21 the column of SRAM 35. At SRAM 31 they have 44 M4, 20 M6 and
  48 M2 tracks below the row, 158 M6 tracks over the SRAM between its
  straps, and 75 M4, 42 M6 and 82 M2 tracks in the 3.7 um strip above it,
  469 in all. The crossing takes 57% of them, or 79% of the M4 and M6 tracks
  alone. FP-5 adds to the same strip.
- The core clock trunk aims at 236.016 um, the centre of the partitions'
  clock pins, in the channel between SRAMs 17 and 18 (230.56 to 253.58 um).
  The M7 pair at 234.56 to 236.20 um covers the aim, and ``free_column``
  takes 236.342 um for the core trunk and 236.882 um for the test clock, both
  clear of the next pair at 240.76 um. The clock mux stands at 236.0 um,
  114.8 um, away from the keep-out.
- The clock buffer of each SRAM under the keep-out is placed at the SRAM's
  clock pins on its west edge and legalized into the gap west of it, where
  the rows run the full width below 99.09 um. Their supply is that of FP-1.
- Each of the 32 gaps between two SRAMs of a partition gets a core M5 pair,
  within the margins given in FP-3.

The table gives each finding with its failing case, the fix proposed and the
check or run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Coverage
   * - FP-1
     - The SRAMs of lanes 31 to 35 draw 14.06 mA each (8.86 mW at 0.63 V)
       under the keep-out, where no bump stands and the mesh stops at
       98.16 um. The VSS bump at 448 um, 110.3 um is dropped, and the row
       now ends at 478.4 um, 30 um east of the last bump column at 448 um.
       The nearest VSS bump of SRAM 35 stands 67 um west and 21 um south of
       it (408 um, 66.3 um), where the other SRAMs have bumps of each rail
       about 20 um along and 21 to 23 um across the row. The sheet model
       gives 27.2 to 41.8 mV on VSS and 15.0 to 22.5 mV on VDD at those five
       SRAMs, worst at lane 35, against 9.6 to 11.4 mV at lanes 0 to 26 and
       the top's share of 15.75 mV. Lane 30 reaches 19.6 mV on VSS. With the
       mesh and the bump kept as if there were no keep-out, lane 35 still
       drops 16.0 mV (VSS) and 18.0 mV (VDD), and moving the bump array 12
       or 28 um east leaves VSS at 35.7 and 28.1 mV.
     - serious
     - No SRAM stands under the keep-out or east of the last bump column.
       For example, the SRAMs of lanes 18 to 35 at a pitch of 10.83 um, from
       231.6 um to 1.4 um short of the keep-out, give at most 13.5 mV in the
       same model before the SRAM's own stack of about 1.3 mV. Their column
       wires then jog west by up to 57 um (lane 35), which the top global
       route must judge. The bump pitch leaves no room for a bump of each
       rail beside the pocket. Done: the row ends 1.0 um west of the
       keep-out, and from its east end each SRAM moves west as the keep-out,
       or its east neighbour at a least pitch of 10.8 um, asks (lanes 14 to
       35, by up to 56.7 um).
     - drop estimate of the placed layout, sign-off ``ir``
     - the estimate confirmed the case at 38.2 mV, 6.06% (run U6), and with
       the fix and FP-3's gives 13.0 mV, 2.06% (run U11); sign-off ``ir``
       passes (run W20)
   * - FP-2
     - The specification keeps at least 5 um between the partition row and
       the keep-out so that the SRAM row and its gap fit under it (DR-10).
       The row needs 2.16 um of gap, 16.8 um of SRAM, 0.54 um of halo and
       1.0 um to the blockage, 20.5 um in all. The outline clears 22.68 um,
       and 3.0 um less height (about 750 um2 less placed cell area at 54%,
       7.7% of the estimate of 9,803 um2) stops the floorplan with an error,
       because the height is raised only to the 5 um clearance and to the
       SRAM row's own height. DR-10's wires of lanes 31 to 35 now share that
       space with the SRAMs, so the 5 um protects neither.
     - medium
     - With FP-1's fix DR-10 keeps its earlier meaning. If SRAMs stay under
       the keep-out, the floorplan raises the height until the row, its halo
       and 1.0 um fit below the keep-out (a clearance of 20.5 um), and the
       specification states that figure. Done by FP-1's fix: no SRAM
       stands under the keep-out, and the clearance again keeps room for
       the east partition's wires going west.
     - floorplan check
     - passes, 22.68 um of clearance (run U11)
   * - FP-3
     - With the pitch of 6.197 um and offsets of 0.010 um (M5) and 5.547 um
       (M7) on the placed SRAMs, the VSS M7 strap of the first gap of each
       partition (between lanes 0 and 1, 9 and 10, 18 and 19, 27 and 28,
       3.37 to 3.42 um between the halos) lands on the west SRAM's halo and
       is cut over the row. Those gaps carry no VSS strap on M7, which the
       fix of PG-3 was meant to prevent, and their M5 VSS straps touch the
       halo with 0.000, 0.010, 0.020 and 0.030 um to spare. The pitch drifts
       0.19 um a lane against the lane pitch of 12.204 um, and the first and
       last SRAM distances of each partition are 10.584 and 11.07 um,
       because the partition's column pins of slots 0 and 8 span 2.6 and
       3.6 um, 1.6 um east and 1.2 um west of their slice centres. With the
       offset read as the pair's west edge, as the strap script means it,
       eight gaps lose the VSS M7 strap.
     - medium
     - Place the column pins of slots 0 and 8 like the others, 6.0 um wide at
       the slice centre, so that the SRAMs stand at one pitch and each pair
       stays within about 1 um of its gap's centre, against 1.7 um of room
       for an M7 pair. Otherwise draw the M5 and M7 pairs at each gap's
       centre. The floorplan check counts both rails on M5 and M7 in every
       gap. Not done as proposed: with FP-1's fix the row has two pitches,
       12.2 and 10.8 um, which no single strap pitch follows. The M5 pairs
       are three to each 10.8 um pitch (3.645 um), so that every gap holds
       one; the M7 pairs stay at two (5.389 um), and some gaps hold no M7
       strap of one rail. The floorplan check does not count the rails in
       each gap.
     - drop estimate, sign-off ``ir``
     - the estimate's worst cell in a gap fell from 15.7 mV (run U7, two
       M5 pairs) to 11.9 mV (run U11); sign-off ``ir`` passes (run W20);
       the per-gap count is not checked
   * - FP-4
     - The strap script returns the pair's west edge as the offset, and the
       pin placement's free-track search keeps its window from there, but
       the grid generator centres the first strap on the offset, half a
       strap width further west. In the placed layout 46 of the 1,253 M5
       pins lie on a core strap's track and 25 more within 0.072 um of one.
       With the new grid 17 of the 512 beat bits and ``core_clk`` do, such
       as ``beat_data[487]`` at 415.164 um on the VSS strap at 415.149 to
       415.269 um, which ends at the core edge 0.16 to 0.43 um below the pin.
       The same shift puts each gap's pair 0.06 um (M5) and 0.272 um (M7)
       west of where the script aims it.
     - low
     - Take the offset as the first strap's centre in both places. The strap
       script returns the gap's centre less half the width and spacing, and
       the pin search excludes the pair from the offset less half a strap
       width. Tried in run U10: the pairs moved 0.06 um, and the routed
       core clock's skew over both levels came out at 102.3 ps against
       100 ps, so the change was taken back for release 1.2 and the finding
       stays open. The straps end at the core edge below the pins, and the
       router's check finds no marker on the release layout.
     - router's check, sign-off ``drc`` and ``lvs``
     - open; router's check clean (run U11); sign-off ``drc`` and ``lvs``
       pass on the judged windows (run W20)
   * - FP-5
     - The specification keeps the partition's shared pins in its west half
       so that partition 3's are clear of the keep-out. The west half ends at
       55.97 um, but the keep-out's west edge lies at 51.49 um of partition 3,
       so 39 of its 82 shared pins (``reg_*``) stand at 423.32 to 427.64 um,
       25 of them under SRAM 31 among lane 31's 28 column pins. These 53
       wires leave westward, to the SRAM's west edge and to the register
       block near 240 um. Below SRAM 31 they have a 2.18 um band of 44 M4
       and 20 M6 tracks (83%, or 110% of what global routing counts after
       its 25% reduction), or they climb between SRAM 31's M5 straps into the
       strip under the keep-out that the 268 crossing nets already use. The
       slot 4 SRAMs of the other partitions (lanes 4, 13 and 22) have 52 pins
       under them in the same way.
     - medium
     - Place the shared pins between the lane columns and west of 51 um of
       the partition, so that none stands under an SRAM or east of the
       keep-out's west edge in partition 3. The floorplan check compares the
       placed pins with the keep-out. Not done: with FP-1's fix no SRAM
       stands over partition 3's shared pins east of 421 um, which leave
       west through the 22.7 um below the keep-out.
     - top global route
     - open; no gcell over capacity east of 392 um at global route (run
       U11)
   * - FP-6
     - Section 7.1 gives a 6.0 um column at each slice's centre, but slot
       0's pins span 7.49 to 10.08 um and slot 8's 101.76 to 105.41 um.
       Section 7.2 gives about 6.1 um beside each macro, but the first and
       last gaps of a partition are 4.50 and 4.99 um (3.42 and 3.91 um clear
       of the halos). It puts the halo's top at 96.18 um, 3.18 um below the
       keep-out, while the placed row stands 0.024 um higher, at 96.204 um
       and 3.156 um, and the floorplan checks the clearance at the asked
       position. It gives the kit's largest spacing of 1.0 um for the
       blockage on every layer, while up to M7 the largest is 0.072 um, and
       1.0 um applies on M8 and M9 beside metal 1.0 um wide over 1.8 um of
       parallel run.
     - low
     - Correct the figures, and check the clearance on the placed SRAM
       outlines. Done in the specification, section 7.2; the floorplan check
       measures the row's clearance on the placed outlines.
     - floorplan check
     - passes, the row's halo 1.05 um west of the keep-out (run U11)
