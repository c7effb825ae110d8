=================================================
Closure 5: core clock skew at its causes (1.4)
=================================================

This record covers the work toward release 1.4: the core clock's skew over
both levels brought back within its limit at its causes, with release 1.3's
cells held. The runs are listed in ``index.rst``. Trials Y1 to Y4 were made
in copies of the working tree between commits, at the flow's thread count
of 8. The sign-off runs W25 and W26 ran in a clean clone at the release
commit 857fbad with an empty build folder, and rebuilt layout Y4 of both
levels with final DEFs equal byte for byte to the trial's (section 7).

1. What release 1.3 left
========================

On release 1.3 (layout X25 of the top, X18 of the partition) the core
clock's skew over both levels was 111.9 ps at SS against 100 ps. The late
end was the deskew SRAMs of lanes 19 to 25, behind their own BUFx8 clock
buffers, up to 83 ps after the top's register mean. Four trials had met
the skew (X19 to X21 and X26), and each lost flat timing elsewhere, for
causes that this release takes out.

* The lane map's status register ``poisoning`` took the read enable
  through the bank flip into a 36-bit count and compare. Out of routing the
  path was 41.7 ps late on X25 and 28.5 ps on X26, where the routed repair
  stopped 16.7 ps short. The release's worst flat path at SS, +4.5 ps, was
  the link-up scan's binary lane select, which reached the 216 write-index
  bits through a chain of ten buffers.
* Flat shift hold at the top's ports rested on 55 ps asked of the top's
  outputs, and two routed margins rested on one run's reading each.
* The partition's repair on global routes took 56 of its 459 port buffers
  out and put buffers of its own in their place.
* The register bus's read data had a bound of 990 ps, above the core
  clock's period, on a single-cycle path.

2. Changes
==========

* RTL (commit 90ad76e). ``poisoning`` registers ``poison_read``, the rule
  that each bank's registered map already evaluates, so the bank flip only
  selects one of two results. The value is the same in every cycle, and
  STATUS bit 4 follows a change of the dead set, or a map taking effect at
  a flit boundary, one core cycle later (specification, section 4.6;
  interface, STATUS). The link-up scan holds its lane and its candidate
  one-hot, so each lane's write index is gated by its own select bit and
  only an OR of the gated values crosses the die. The cycle behaviour is
  unchanged (specification, section 4.2).
* Clock (commit 26b71b9). Each SRAM's clock buffer is a BUFx12f. The tree
  stage prints the registers' and the SRAM clock pins' arrival spans on
  its estimate.
* Partition port buffers (commit 26b71b9). They are held from global route
  on, and all 459 stay on Y4. The tree stage's hold repair had made the one
  of ``lane_fault_0`` a delay cell (HB3xp67), which the hold, matching
  buffers by name of cell, does not take, and the repair on global routes
  put a buffer of its own between it and the pin. The commit's message
  gives 458 of 459, a count of trial Y1 by cell name that missed the delay
  cell.
* Routed hold repair (commits 26b71b9 and 0512aa1). It pads only the ends
  that miss its margin, which is 4 ps at the top, and it asks 12 ps more
  shift hold of every data input of the top rather than of the
  configuration inputs alone.
* Register bus bound (commit 857fbad): 811 ps, below the single-cycle
  check (section 5).

No change was made to the testbench, the reference model or the
partition's RTL. The locked bench, coverage and mutants ran on the changed
RTL (``make function``): bench 52 of 52, lines 100%, branches 99.8%,
mutants 90.0%. One new mutant survives at the top (23), an equivalent one
(``mutants.rst``), so the top's share caught is 27 of 30 against 28 of 30 on
release 1.3.

3. Trials
=========

Each trial took the top and the partition to a routed layout from the
commit or working tree named, and was judged by the cross-level clock
report, flat timing over both levels in both modes at both corners, the
cell classes and, for Y2 to Y4, sign-off's slack, electrical, power and IR
checks on the top alone (``--only``). The table gives the figures against
release 1.3. Slack is in ps, skew and insertion in ps at SS (FF below).

==================================  ==============  ==============  ==============  ==============  ==============
Figure                              X25 (1.3)       Y1              Y2              Y3              Y4 (1.4)
==================================  ==============  ==============  ==============  ==============  ==============
core_clk insertion / skew, SS       571.9 / 111.9   515.0 / 66.0    529.0 / 59.7    528.6 / 59.3    512.4 / 62.2
core_clk insertion / skew, FF       336.4 / 74.1    294.8 / 42.4    308.8 / 44.0    308.6 / 44.0    294.8 / 37.9
Flat func SS, setup / hold          +4.5 / +27.6    +15.6 / +18.8   +12.6 / +20.5   +15.7 / +24.3   +16.2 / +26.9
Flat func FF, setup / hold          +237.6 / +4.7   +239.2 / +4.2   +219.9 / +3.0   +223.7 / +4.7   +227.2 / +7.4
Flat shift SS, hold                 +14.7           +11.1           +20.5           +24.3           +20.2
Flat shift FF, hold                 +4.7            +4.2            +3.0            +4.7            +7.4
Sign-off hold at FF, top alone      +2.8            not run         +0.0            +4.4            +6.7
Top hold buffers                    3,913           5,101           3,678           3,687           3,751
Top setup buffers                   4,046           3,800           4,726           4,726           4,373
Top slew, load, length buffers      5,775           5,269           4,887           4,888           4,611
Top placed cells                    68,487          68,761          68,098          68,108          67,234
Partition hold / setup buffers      995 / 957       997 / 946       597 / 946       597 / 946       597 / 946
Global-route overflow, % of die     0.5             0.3             0.6             0.6             0.4
==================================  ==============  ==============  ==============  ==============  ==============

* Y1 (RTL, BUFx12f SRAM buffers, port buffers held, 62 ps of shift output
  hold as in X26) met the skew with 34 ps in hand and took the flat
  functional setup at SS to +15.6 ps. The top's hold buffers rose to
  5,101: the routed repair put 1,586 of them on the lane columns' and the
  writers' registers. Run again on Y1's routed layout, the repair added
  2,106 hold buffers for 49 ends that missed, one of them at 22.9 ps of
  hold slack, and 40 with ``-hold_missed_only``. Y1 with BUFx8 SRAM
  buffers (Y1a, 1,241 routed hold buffers) and Y1 on release 1.3's
  partition (Y1b, 1,434) showed that neither of those changes caused it.
* Y2 passed the option. The top's hold buffers fell to 3,678 and the
  partition's to 597, but sign-off's hold on the top alone read exactly
  0.0 ps at FF in the shift mode, at ``credit_return``, whose routed
  report was +2.7 ps. Sign-off times every shift data input from the
  register nearest the test clock's mean arrival on its own extraction,
  the same cause as at ``cfg_in_valid`` on W22.
* Y3 asked the 12 ps of every shift data input and kept 4 ps of routed
  hold margin: sign-off's hold read +4.4 ps.
* Y4 bounded the register bus below its cycle (section 5). Its placement
  changed with the constraints, the global route ended at 0.4%, and
  sign-off's hold read +6.7 ps. Y4 is the release layout.

Two further trials were made by a separate study of the full adders
(section 6), on Y1's working tree. The global route's overflow moved from 0.3%
to 0.6% of the die between trials whose placements differ only by the
partition's views, so it is a figure of each layout, not of a setting.

The tree stage's estimate and the routed layout agree for the registers
and differ for the SRAMs. On Y3 the stage printed the registers from 453.5
to 511.5 ps and the SRAM clock pins from 460.9 to 494.8 ps; the routed
layout at SS gave the registers 451.3 to 521.5 ps and the SRAMs 474.7 to
519.6 ps, so the SRAMs came 14 to 25 ps later than estimated, inside the
registers' spread in both. On Y4 the stage printed 445.5 to 497.7 ps and
457.4 to 495.8 ps, and the routed layout gave 436.2 to 501.2 ps and 474.3
to 512.4 ps (a side run with extracted wires at SS): the registers agree
within 10 ps, and the SRAMs come 17 ps later than estimated at both ends,
11 ps past the registers' latest. The stage's estimate does not count the
SRAM clock wires' routed excess, which is open (section 8).

4. Paths within 30 ps at SS
===========================

Flat timing at SS lists every functional endpoint within 30 ps of the
period. On X25 these were 36, led by the scan (+4.5 ps), the candidate into
the read groups' pointers (+4.5 ps) and the lane map's status (+5.7 ps).
On the release layout Y4 there are 12, in the table below. The top's own
report of the routed layout before the repair (a side run on Y4) met each
of the paths inside the top by 13.4 ps or more, so the repair had to close
none of them; the port paths were not read there, since the top alone
times them against other startpoints.

===================================================  =========  =============  ==========================================
Path                                                 Slack, ps  Before repair  Cause
===================================================  =========  =============  ==========================================
``u_lane_map.dead`` to ``poisoning``                 +16.2      +13.4          36-bit count and compare in one cycle
                                                                               from registers (RTL)
``forney_e4`` to ``q_e5``, decoder, 7 ends           +17.7      +17.7          GF(256) stage of the decoder (RTL)
                                                     to +27.5
``cfg_in_data``, ``cfg_in_valid`` to                 +22.7      not read       the input budget and the shift hold
``u_regs.request_data``, 3 ends                      to +29.5                  buffers asked of these inputs
``cfg_out_ready`` to ``u_regs.state[2]``             +28.2      not read       the input budget
===================================================  =========  =============  ==========================================

The two paths with a cause in the RTL, the poison rule's count from the
dead set into the status register and the decoder's Forney stage, were not
changed, since both met by 13.4 ps and more before the routed repair. The
status could take a second register, which would delay STATUS bit 4 by a
cycle more than the specification now states (section 4.6). The Forney
stage could only move with the decoder's pipeline, whose depth sets the
latency of section 4.4.

5. Register bus bound
=====================

The register bus's read data leaves a partition's register and is taken by
``u_regs.response_data`` one core cycle later. A ``set_max_delay`` with
``-ignore_clock_latency`` replaces that cycle's check, so it has to be the
tighter of the two. Timed flat at SS on Y3 (side runs with and without the
exception), the bound of 990 ps left the worst bit +231.7 ps and the
cycle's own check +108.0 ps, so the bound was 108.5 to 131.4 ps the looser
one. From the launching register's clock pin the cycle allows the period,
less the setup uncertainty and any lead of the capturing register's clock,
which the skew limit over both levels holds to 100 ps. The bound is
therefore 941 - 30 - 100 = 811 ps. On Y4 flat timing meets it.

6. Full adders
==============

The top's netlist holds about 3,670 FAx1 cells (3,708 on X25); the 2,162
of the 1.3 record counted the setup buffers that they drive. A separate
study traced them to their units on Y1's working tree, in the table below.

============================================  ========  ===============
Unit, expression                              FAx1      Carry read
============================================  ========  ===============
Decoder, GF(256) products and sums            1,924     none
Syndrome groups (4), weighted lane sums       1,014     none
Deskew writers (36), index differences        452       383
Read groups (4), write-index distances        180       144
Lane map, poison rule (2 counts)              64        64
Read control, dead count                      28        28
Flit layer, decoder, solver                   4         3
============================================  ========  ===============

Of 3,666, 3,044 serve as three-input XORs with the carry unread. With
FAx1 kept out of synthesis at the top, synthesis gave 3,600 more cells and
355 um2 more area. Routed, the top then placed 69,503 cells against 68,761,
with 10,373.3 against 10,245.0 um2, and its flat functional setup at SS
missed by 3.8 ps on a configuration input path. Kept out of both levels,
it placed 68,686 cells with 10,196.9 um2 and met, but the partition's setup
fell from +13.1 to 0.0 ps for 49 adders. The two variants have nearly the
same top netlist and differ by 817 cells, 176 um2 and 22 ps, as much as
any gain, and the synthesis has no option for the form of an adder. The
mapping is not kept.

7. Sign-off and release
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone at commit
857fbad with an empty build folder, beside the project's locked limits, in
84 minutes. It rebuilt both levels with final DEFs equal byte for byte to
those of Y4, and a top GDS that differs from the trial's only in the time
stamps of its records. It gave:

- partition, run W25: SIGNOFF PASS, 27 checks, the lock among them. Setup
  slack +12.0 ps, hold +5.9 ps, 8.84 mW, cell area 4,967.0 um2, static drop
  0.30% on VDD and 0.32% on VSS; coverage 100% of lines and branches;
  mutants 90% and 95% by its own bench (survivors 1 and 17).
- top, run W26: SIGNOFF PASS, 29 checks. Setup slack +21.3 ps and hold
  slack +6.7 ps over both modes and corners; 382.9 mW, of which 318.9 mW
  are the SRAMs' estimate and 35.4 mW the partitions; cell area
  10,139.0 um2; static drop 2.42% on VDD and 2.33% on VSS; coverage 100%
  of lines and 99.8% of branches; mutants 90% and 90% by its own bench
  (survivors 23, 27 and 31); 423 of 39,836 compare points of the rtl check
  rest on 20,000 random cycles.
- every project report passes: the cross-level clock report (512.4 ps and
  62.2 ps at SS, 294.8 ps and 37.9 ps at FF), flat timing in both modes at
  both corners (worst setup +16.2 ps at SS, worst hold +7.4 ps at FF), the
  Gray buses (167.7 ps and 68.8 ps at SS), the SLVT share (0%),
  utilization at start (59.0% and 52.8%), the scan shift of both chains
  (8,611 and 45,909 bits), the reset simulations of RTL and routed
  netlists, latency and throughput (12 cycles, 512.0 Gb/s), the
  partition's clock report and the cell classes. ``make signoff`` exits 0.

The excerpts are ``excerpts/fecrx_lanes_W25.txt``, ``excerpts/fecrx_W26.txt``
and ``excerpts/fecrx_reports_W26.txt``. The figures of W25 and W26 were
committed in ``signoff.csv`` (commit c9070f0), and the release runs then
ran in the same clone at that commit, with the lock compared: R11, the
partition, in the sign-off command's default folder, and R12, the top,
after it (``excerpts/fecrx_lanes_R11.txt`` and ``excerpts/fecrx_R12.txt``).
R11 ended SIGNOFF PASS with 28 checks, the record among them, and R12
SIGNOFF PASS with 30 checks, levels and record among them, with the
figures of W26 and the partition's of W25. The lock was compared in both.

The top's DRC judges 138 of its 686 windows a run. It ran three more times
on the trial's build of Y4 (runs D10 to D12, seeds 11 to 13), each clean.
Counted from the windows that each run cut from the GDS, W26 and D10 to
D12 judged 253 distinct windows of 686, 37%; the other 433 were not
checked. Their excerpts are ``excerpts/fecrx_D10.txt`` to
``fecrx_D12.txt``.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on the release
commit 857fbad in 1,184 s.

8. Open
=======

* The top's global-route overflow, 0.4% of the die on Y4 (0.3 to 0.6% on
  Y1 to Y3), design review finding DR-8; in ``signoff/pending``. It lies
  in the SRAM row and moves by 0.3% of the die between layouts whose
  placements differ only through the partition's views.
* The test clock's balance is made at SS. The top's delay chain of seven
  BUFx4 scales with the corner more than the partitions' test clock path:
  timed flat on Y4 the top's registers see ``tck`` 4.5 ps before the
  partitions' at SS and 24.7 ps before them at FF. A balance that tracks
  the partitions at both corners, for example one that puts the partitions'
  kind of wire and buffers on the top's branch, was not built, so the shift
  margins stay, each with its readings at both corners (specification,
  section 9.1): the top alone read the outputs' shift hold up to 50.6 ps
  above flat timing at FF and 68.3 ps at SS on Y4.
* The tree stage's estimate places the SRAM clock pins 17 ps earlier than
  the routed layout, and the latest sink of the core clock on Y4 is an
  SRAM, 11 ps after the latest register.
* The routed repair pads only the hold ends that miss; crosstalk, which its
  default padding may have allowed for among the SRAMs, is not analysed.
* The partition's hold at sign-off is +5.9 ps (shift mode, TT, ``scan_in``
  into the first lockup latch) against +6.8 ps on release 1.3.
* The two RTL paths within 30 ps of the period at SS (section 4) were not
  changed.
* The full adders keep their setup buffers (2,358 at the top on Y4).
* ``make top-equiv`` does not run (``tools/README.rst``).
* DRC is sampled (section 7). Current density and the package are
  unchecked, and the SRAM model is typical only. Mutant survivors 23, 27
  and 31 at the top and 1 and 17 in the partition remain, each argued in
  ``mutants.rst``.
