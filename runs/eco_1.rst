=======================================================
ECO 1: sequence check after a poisoned first flit (1.5)
=======================================================

Release 1.5 is a functional ECO of release 1.4's routed top. On release 1.4
the first framed flit after link-up set the expected sequence number even
when it was poisoned, so a corrupted number on that flit made the next
unpoisoned flit raise a false sequence error and count in SEQ_ERRORS. Under
the new rule 1 (specification, section 4.8) flits set nothing until the
first unpoisoned one. The partition is release 1.4's, untouched. The runs
are listed in ``index.rst``: Z1 is the ECO's layout as first built in the
working tree, and W27 and W28 are the sign-off runs in a clean clone at the
release commit 82e243d with an empty build folder, where ``make signoff``
rebuilt release 1.4 of both levels with final DEFs equal byte for byte to
layout Y4 and then the ECO with a final DEF equal to Z1's.

1. Patch
========

``eco/fecrx_eco1.patch`` holds 420 lines, 330 of them added or removed
lines, and ``make`` applies it to a copy of ``rtl/``, ``model/`` and
``tb/`` in ``build/eco1/src``. Nothing under ``rtl/``, ``model/`` or
``tb/`` changes.

==================================  ===============================================================
File                                Change
==================================  ===============================================================
``rtl/top/fecrx_flit.v``            one line: the sequence registers load at the last beat of a framed
                                    flit only if the check has started or the flit is unpoisoned
``tb/fecrx_tb_noc.sv``              the flit checker follows the new rule 1, and logs sent flits
``tb/fecrx_tb_pkg.sv``              the log's record type
``tb/fecrx_tb_test.sv``             the run ``first_poisoned``
==================================  ===============================================================

The reference model (``model/fecrx_model_pkg.sv``) holds no sequence logic,
so the bench's flit checker is where the rule is predicted and the model
stays as it is. The run ``+test=first_poisoned +seed=15`` raises the link
after a core reset with no lane dead, and makes the first framed flits
poisoned by an uncorrectable codeword on beat 0 with one error on lane 0,
which corrupts their sequence number. Its link-ups lead with 16, 1, 2 and 3
poisoned flits, each after a core reset, and a later clean flit has one
correctable error on lane 0. Every sideband bit of every sent beat, SEQ_ERRORS
(0), FLITS_POISONED and FLITS_DROPPED are checked against the
specification.

2. Function
===========

``make eco1-first-poisoned`` runs the new test with the simulator on
release 1.4's RTL and on the patched copy, with the patched testbench. On
release 1.4's RTL it fails, as the old rule predicts::

    [eco1] frozen RTL: ERROR at 82700000: sequence error on flit 1216, the first clean flit after link-up, which rule 1 does not check
    [eco1] patched RTL: BENCH PASS

The locked bench (the twelve runs of ``design.json`` and the two further
runs) passes on the patched RTL with the patched testbench (W28's bench
check, 52 of 52 items, and the further runs under its coverage and mutant
checks) and with the testbench as committed (the sign-off command's bench
check on a scratch configuration that named the patched RTL and the
committed testbench, not kept in the project). Those runs lead
their link-ups with lane 0 live, so their poisoned first flits carry a good
number and both rules agree. One run of the latency report,
``+test=erase_partition +seed=13`` with lanes 0 to 3 erased, does see the
change: with the committed testbench on the patched RTL it fails with
"flit 1201: sequence flag 0, header 76, expected 03", because the old
checker took its expected number from a poisoned first flit whose lane 0
was erased. Its expected outcome is the one that the new rule changes, and
``make latency`` on the ECO reads the patched testbench, where it passes.

On the patched copy, sign-off's coverage check reached 100% of lines and
99.8% of branches, as on release 1.4, and its mutant check caught 27 of 30
(90%) by the design's own bench and 20 of 20 in control logic with the
further runs (W28). The survivors are 23, 27 and 31, those of release 1.4
(``mutants.rst``), so the patch leaves no new survivor. Gate-level
simulation passed on the patched synthesis and on the ECO's netlist. The
erasure sweep ran on the patched copies of its RTL and model and passed
over all 66,711 sets and 7,867,992 codewords; the patch does not touch
those files.

3. Changed registers and cones
==============================

The patched copy is synthesized with the top's script and settings
(``make eco1-synth``). Compared by structure, the cones of 3,891 of the
top's 11,503 registers differed from release 1.4's synthesis, because the
synthesis restructures logic far from a change. ``scripts/eco_cones.py``
therefore compares by value: both netlists and the routed one are simulated
over 4,096 random patterns from the same values at register outputs, macro
outputs and ports. Nine registers changed, exactly those of the RTL change:
``u_flit.sequence_started`` and ``u_flit.sequence_expected[7:0]``.

The new cones are copied gate by gate down to nets whose values the routed
top already has. A routed net ahead of any buffer stands for its value, and
a net that is nearly constant over the patterns is not matched. 39 gates are
copied (``eco1_cell0`` to ``eco1_cell38``), and the nine registers' D pins
take their outputs. The 33 cells of the old cones that then drive nothing
are removed: 29 synthesized gates and four slew buffers of release 1.4's
repair. The random patterns could miss a difference that only rare values
show; the equivalence checks of section 6 prove the result.

4. Layout steps
===============

Each step is a script of its own under ``flow/`` and leaves a database in
``build/eco1``.

#. ``eco_netlist.tcl`` reads the routed top of release 1.4, finds every
   instance by name and pin, adds the 39 cells and their nets, reconnects
   the nine D pins, removes the 33 cells and the 33 nets that they drove,
   and starts each new cell at the mean of the kept cells on its nets. 88
   nets were touched.
#. ``eco_place.tcl`` removes the fillers, locks every other cell and
   legalizes the new ones: the largest move was 2.0 um, 18.9 um in all.
#. ``eco_route.tcl`` destroys the wires of the 49 touched nets that had
   any and routes them within an incremental global route. Detailed routing
   ended with no violation after four passes (22, 6, 1, 0) and no antenna
   violation.
#. ``eco_repair.tcl`` times the touched paths on extracted wires in both
   modes at both corners. Setup through the touched cells was +3.8 ps, and
   four input pins of the new cells broke the slew limit (325.4 ps against
   320 ps on ``eco1_cell7/A1``): the enable from ``eco1_cell2`` (AO221x1)
   ran about 100 um from the sequence state at x 230 um to the expected
   number's bits at x 120 um to 145 um. With every other cell and net held
   and the start cells locked, the routed repair resized eight new cells and
   added 20 buffers (19 slew buffers and one setup buffer). Setup through
   the touched cells was then +36.1 ps and hold +16.3 ps, and the top's own
   report read +16.2 ps setup and +7.4 ps hold.
#. ``eco_finish.tcl`` places the fillers again, connects the supplies and
   runs the router's checker, which found nothing.

The first try of the repair held only the other cells. Its design pass then
buffered 595 nets driven by held cells (815 buffers) before the repair
undid the round and added nothing, so the nets are held too.

The picture below marks the changed cells: the 59 added in green and the 33
removed as red outlines at their old places. The old cone stood at x 110 um
to 112 um beside the flit layer's registers; the new cells went to their
fan-in and fan-out between x 117 um and 145 um, and near the sequence state
at x 220 um to 234 um.

.. image:: ../doc/images/fecrx_eco1.png
   :width: 800

5. Frozen check
===============

Sign-off's frozen check compares the ECO's final DEF with release 1.4's
routed top. ``except`` lists the 33 removed cells with their reason.

==================  ==========  =================================
Item or figure      Result      Limit (goal)
==================  ==========  =================================
ports               0 changes
clock_tree          0 changes
placement           0 changes   33 removals allowed by ``except``
pins, pin_order     0 changes
outline             0 changes
cells_added         59          at most 100
cells_removed       33
cells_resized       0
cells_moved         0           0
nets_rerouted       155         at most 1,000
==================  ==========  =================================

The added cells and their places (lower left, um) are listed in section 9.

6. Equivalence
==============

Sign-off's equiv check proves the ECO's netlist equal to the patched
synthesis, and its rtl check to the patched RTL (W28; 425 of 39,836 compare points rest on 20,000 random cycles, against 423 on release 1.4). The project's
``make eco1-equiv`` proves the ECO's routed netlist equal to the patched RTL
with the partitions and the SRAMs compared at their pins (40 boxes), in
18 s. ``make top-equiv`` runs again: release 1.4's placed top proved equal
to its RTL in 14 s. It had failed on two faults, a library named by a path
that the checker could not find from its own folder, and the solver's reads
past the ends of ``work_lam`` and ``lam_shifted``, whose x no netlist can
meet under the strict reading (``tools/README.rst``).

7. Release 1.4 and 1.5
======================

The table sets release 1.5 (the ECO's top, runs W28 and Z1, and flat timing
and the reports of ``make signoff``) beside release 1.4 (layout Y4, runs W26
and Y4). The partition is the same in both (W27 and W25).

===================================  ========================  ========================  ======================
Figure                               Release 1.4 (Y4)          Release 1.5 (ECO)         Target of 1.5
===================================  ========================  ========================  ======================
Sign-off, top, both modes            PASS, 29 checks (W26)     PASS, 30 checks (W28)     SIGNOFF PASS
Sign-off, partition                  PASS, 27 checks (W25)     PASS, 27 checks (W27)     SIGNOFF PASS
Sign-off slack, setup / hold         +21.3 / +6.7 ps           +21.3 / +6.7 ps           +15 / +2.8 ps
Flat timing, func SS setup / hold    +16.2 / +26.9 ps          +16.2 / +26.9 ps          +10 / 0 ps
Flat timing, func FF setup / hold    +227.2 / +7.4 ps          +226.6 / +7.4 ps          0 / 0 ps
Flat timing, shift SS setup / hold   +4,167.2 / +20.2 ps       +4,157.2 / +20.2 ps       0 / 0 ps
Flat timing, shift FF setup / hold   +4,377.4 / +7.4 ps        +4,370.2 / +7.4 ps        0 / 0 ps
core_clk insertion / skew, SS        512.4 / 62.2 ps           512.4 / 62.3 ps           580 / 95 ps
core_clk insertion / skew, FF        294.8 / 37.9 ps           294.8 / 37.9 ps
rxclk insertion / skew, SS           238-293 / 18-28 ps        238-293 / 18-28 ps        300 / 80 ps
Gray buses, delay / spread, SS       167.7 / 68.8 ps           167.7 / 68.8 ps           450 / 100 ps
Static IR drop, top                  2.42%                     2.42%                     2.5%
Latency, throughput                  12 cycles, 512.0 Gb/s     12 cycles, 512.0 Gb/s     14 cycles, 512 Gb/s
SLVT share                           0%                        0%                        35%
Cell area, top                       10,139.0 um2              10,141.5 um2 (+0.02%)     within 0.5%
Power, top                           382.92 mW                 382.93 mW (+0.001%)       within 0.5%
Placed cells, top                    67,234                    67,260
Wire length, top                     591,870 um                593,586 um
Vias, top                            704,324                   705,472
Global route, share over capacity    0.4% (Y4's stage)         not routed again          no worse than 0.4%
Fresh global route of final cells    0.7%                      0.6%
Detailed route, DRC draws            0; 253 of 686 windows     0; 253 of 686 windows     clean
Cells added / removed / moved                                  59 / 33 / 0               at most 100 / - / 0
Nets routed again                                              155                       at most 1,000
===================================  ========================  ========================  ======================

The flat timing of release 1.4 is that of layout Y4 and of release 1.5
that of ``make signoff`` at 82e243d; both levels' clock and Gray-bus
figures come from the same reports. The small changes of setup slack at
FF and in the shift mode, and of 0.1 ps of skew at SS, come from the
rerouted nets' neighbours, since no clock cell or start cell changed. The
global route of the ECO is incremental and reports no share of the die, so
``make eco1-congestion`` routes the final cells of both tops afresh in the
same way (section 8). The DRC draws of release 1.5 are W28 and D13 to D15
(seeds 11 to 13), each clean, which judged the same 253 windows as W26 and
D10 to D12 on release 1.4.

``make signoff`` at 82e243d ran in 4,661 s and exited 0: W27 and W28
ended SIGNOFF PASS, and every project report passed on the ECO's top, the
new run on both RTLs and the ECO's equivalence check among them
(``excerpts/fecrx_lanes_W27.txt``, ``fecrx_eco1_W28.txt`` and
``fecrx_eco1_reports_W28.txt``). Their figures were committed in
``signoff.csv`` (commit 57c7805), and the release runs then ran in the same
clone at that commit: R13, the partition, in the sign-off command's default
folder, SIGNOFF PASS with 28 checks, and R14, the ECO's configuration,
after it, SIGNOFF PASS with 31 checks, levels, goals and record among them, with W28's figures (``excerpts/fecrx_lanes_R13.txt`` and
``fecrx_eco1_R14.txt``). CI (``.ci/run`` in a clean clone with an empty
HOME) passed at commit 24a7de4 in 1,199 s, with the ECO's source and bench
checks and the new run on both RTLs.

8. Open
=======

* The global route's share of the die over capacity stays as release
  1.4 left it, 0.4% at the top's global-route stage against none
  (signoff/pending, design review finding DR-8). The ECO routes only its
  own nets. A fresh global route of the final cells read 0.7% on release
  1.4 and 0.6% on the ECO, with 1,546 and 1,652 overflowing tracks; the
  two differ by the router's spread more than by the ECO's cells.
* The new run covers one way of poisoning ahead of the first clean flit,
  always with credit (specification, section 10).
* The cones are matched by simulated values, and the proof of the change
  rests on the equivalence checks, whose top-level run lets an x of the
  RTL take any value.
* Sign-off's rtl check leaves 425 compare points at the top to random
  cycles.
* DRC judged 253 of the top's 686 windows (37%); the other 433 were not
  checked.
* Every open item of release 1.4 holds for release 1.5 (``closure_5.rst``,
  section 8): the test clock's balance across corners, the SRAM clock
  estimate, the partition's sign-off hold of +5.9 ps, the full adders'
  setup buffers, crosstalk, current density, the package and the SRAM's
  typical-only model.
* The first clean run of ``make signoff`` for release 1.5, at commit
  0899bcf, failed every check of the ECO's configuration, because the
  target did not make the ECO's sign-off design file before sign-off read
  it (run W28a). Commit 82e243d adds that prerequisite, and the run was
  made again from an empty build folder.

9. Cells
========

The cells below are those of the ECO's final DEF (run W28) that release
1.4's routed top does not hold, with their places, and the removed cells at
their old places. Eight of the added cells were resized by the repair
(``eco1_cell2``, 5, 6, 20, 22, 29, 34 and 37); no start cell was resized or
moved.

The 59 added cells are listed below.

====================  ======================  ========  ========
Cell                  Master                  x (um)    y (um)
====================  ======================  ========  ========
``eco1_cell0``        AO331x1_ASAP7_75t_R      133.110   128.790
``eco1_cell1``        INVx1_ASAP7_75t_R        144.450   127.170
``eco1_cell2``        AO221x2_ASAP7_75t_L      233.496   115.290
``eco1_cell3``        NAND2x1_ASAP7_75t_L      229.500   120.420
``eco1_cell4``        NOR2x1_ASAP7_75t_R       122.310   130.410
``eco1_cell5``        INVx1_ASAP7_75t_L        141.372   126.900
``eco1_cell6``        AO32x2_ASAP7_75t_L       221.886   116.640
``eco1_cell7``        OAI22x1_ASAP7_75t_R      129.114   128.520
``eco1_cell8``        AO332x1_ASAP7_75t_R      128.574   129.600
``eco1_cell9``        AO221x1_ASAP7_75t_R      122.310   129.600
``eco1_cell10``       NOR2x1_ASAP7_75t_R       117.828   130.680
``eco1_cell11``       NOR2x1_ASAP7_75t_R       118.152   130.680
``eco1_cell12``       AO332x1_ASAP7_75t_R      136.836   128.250
``eco1_cell13``       OA211x2_ASAP7_75t_R      136.404   128.250
``eco1_cell14``       OA211x2_ASAP7_75t_R      124.416   129.060
``eco1_cell15``       AO32x1_ASAP7_75t_R       136.674   127.440
``eco1_cell16``       AO33x2_ASAP7_75t_R       133.434   128.250
``eco1_cell17``       OAI22x1_ASAP7_75t_R      131.436   128.250
``eco1_cell18``       AO332x1_ASAP7_75t_R      137.430   128.250
``eco1_cell19``       AO221x1_ASAP7_75t_R      125.118   128.250
``eco1_cell20``       NOR2x1_ASAP7_75t_L       120.636   129.060
``eco1_cell21``       NOR2x1_ASAP7_75t_R       123.768   128.520
``eco1_cell22``       AO332x1_ASAP7_75t_L      139.212   127.710
``eco1_cell23``       OA211x2_ASAP7_75t_R      139.806   127.440
``eco1_cell24``       INVx1_ASAP7_75t_R        133.974   128.250
``eco1_cell25``       AND2x2_ASAP7_75t_R       128.034   128.250
``eco1_cell26``       OA211x2_ASAP7_75t_R      126.414   127.710
``eco1_cell27``       INVx1_ASAP7_75t_R        123.012   128.250
``eco1_cell28``       AND2x2_ASAP7_75t_R       124.632   127.980
``eco1_cell29``       AO332x2_ASAP7_75t_L      139.158   127.440
``eco1_cell30``       OA211x2_ASAP7_75t_R      141.804   127.980
``eco1_cell31``       OR2x2_ASAP7_75t_R        123.714   127.710
``eco1_cell32``       OA211x2_ASAP7_75t_R      125.712   128.250
``eco1_cell33``       OR2x2_ASAP7_75t_R        116.910   127.440
``eco1_cell34``       AO331x2_ASAP7_75t_R      138.024   128.250
``eco1_cell35``       XOR2x2_ASAP7_75t_R       118.044   127.170
``eco1_cell36``       NOR2x1_ASAP7_75t_R       122.580   127.440
``eco1_cell37``       AO21x2_ASAP7_75t_R       172.044   121.230
``eco1_cell38``       INVx1_ASAP7_75t_R        220.590   120.960
``load_slew81517``    BUFx2_ASAP7_75t_R        112.212   131.760
``load_slew81518``    BUFx2_ASAP7_75t_R        112.482   129.600
``load_slew81519``    BUFx2_ASAP7_75t_R        276.048   116.910
``load_slew81520``    BUFx2_ASAP7_75t_R        111.024   127.710
``load_slew81521``    BUFx2_ASAP7_75t_R        111.726   127.170
``load_slew81522``    BUFx2_ASAP7_75t_R        110.322   129.870
``load_slew81523``    BUFx2_ASAP7_75t_R        110.430   129.060
``load_slew81524``    BUFx2_ASAP7_75t_R        110.592   127.710
``load_slew81525``    BUFx2_ASAP7_75t_R        110.916   126.900
``load_slew81526``    BUFx2_ASAP7_75t_R        220.320   120.960
``load_slew81527``    BUFx2_ASAP7_75t_R        270.162   112.590
``load_slew81528``    BUFx2_ASAP7_75t_R        221.616   116.640
``load_slew81529``    BUFx2_ASAP7_75t_R        193.806   123.120
``load_slew81530``    BUFx2_ASAP7_75t_R        156.438   122.850
``load_slew81531``    BUFx3_ASAP7_75t_R        183.114   115.020
``load_slew81532``    BUFx3_ASAP7_75t_R        144.612   127.170
``load_slew81533``    BUFx2_ASAP7_75t_R        176.094   116.100
``load_slew81534``    BUFx2_ASAP7_75t_R        141.534   126.900
``load_slew81535``    BUFx2_ASAP7_75t_R        111.672   125.010
``rebuffer81536``     BUFx3_ASAP7_75t_R        270.810   110.970
====================  ======================  ========  ========

The 33 removed cells are listed below.

====================  ======================  ========  ========
Cell                  Master                  x (um)    y (um)
====================  ======================  ========  ========
``_064722_``          INVx1_ASAP7_75t_R        111.726   125.280
``_064724_``          AND3x2_ASAP7_75t_R       111.348   125.280
``_064725_``          AND2x2_ASAP7_75t_R       111.024   125.280
``_064728_``          AND3x2_ASAP7_75t_R       111.402   125.550
``_064729_``          AO332x1_ASAP7_75t_R      110.430   131.490
``_064732_``          OR2x2_ASAP7_75t_R        110.592   131.220
``_064734_``          OR2x2_ASAP7_75t_R        111.132   130.950
``_064735_``          AO332x1_ASAP7_75t_R      110.538   130.950
``_064736_``          NAND2x1_ASAP7_75t_R      109.998   130.410
``_064738_``          AO21x1_ASAP7_75t_R       111.078   130.140
``_064741_``          AO332x1_ASAP7_75t_R      110.484   130.140
``_064747_``          AO332x1_ASAP7_75t_R      110.538   129.330
``_064748_``          OR2x2_ASAP7_75t_R        110.322   128.790
``_064749_``          NAND2x1_ASAP7_75t_R      110.430   129.060
``_064751_``          NAND2x1_ASAP7_75t_R      110.808   129.060
``_064753_``          AO332x1_ASAP7_75t_R      110.376   128.520
``_064754_``          OR2x2_ASAP7_75t_R        110.646   127.980
``_064755_``          NAND2x1_ASAP7_75t_R      110.322   127.980
``_064757_``          NAND2x1_ASAP7_75t_R      110.970   128.250
``_064759_``          AO332x1_ASAP7_75t_R      110.592   127.710
``_064760_``          NAND2x1_ASAP7_75t_R      110.268   126.630
``_064761_``          OR2x2_ASAP7_75t_R        110.592   126.630
``_064762_``          NAND2x1_ASAP7_75t_R      111.132   127.440
``_064765_``          AO332x1_ASAP7_75t_R      110.700   126.900
``_064767_``          INVx1_ASAP7_75t_R        110.970   126.090
``_064769_``          AO32x1_ASAP7_75t_R       111.132   126.090
``_064770_``          AO331x1_ASAP7_75t_R      110.700   125.820
``_067000_``          AO21x1_ASAP7_75t_R       229.500   122.850
``_067001_``          INVx1_ASAP7_75t_R        229.338   122.850
``load_slew58842``    BUFx3_ASAP7_75t_R        143.478   123.120
``load_slew58844``    BUFx3_ASAP7_75t_R        242.190   118.530
``load_slew58845``    BUFx3_ASAP7_75t_R        212.544   123.120
``load_slew58846``    BUFx3_ASAP7_75t_R        178.092   122.850
====================  ======================  ========  ========
