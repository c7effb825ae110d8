=================================
Masvingo-FECRX Integration Notes
=================================

1. Block
========

1.1 Contents
------------

Masvingo-FECRX is placed on the chip as one hard block, the module ``fecrx``,
once for each link port. The module has no parameters. Its ports and their
behaviour are given in the Masvingo-FECRX Interface, section 2, and its
design in the Masvingo-FECRX Specification.

The block contains the hardened lane partition four times and one deskew SRAM
per lane, as listed below. Cell counts and areas are those of the routed
layouts, without fill and tap cells.

================  =====================  ====================================  ==========================  =========
Part              Module or cell         Instances                             Size                        Run
================  =====================  ====================================  ==========================  =========
Top               ``fecrx``              1                                     483.732 um by 132.570 um,   R17
                                                                               69,672 cells, 10,443 um2
Lane partition    ``fecrx_lanes``        ``u_lanes_0`` to ``u_lanes_3``        111.942 um by 75.330 um,    R17
                                                                               24,610 cells, 5,015 um2
Deskew SRAM       ``fakeregfile_32x46``  ``g_lane[n].u_deskew_ram.u_ram``,     6.080 um by 16.800 um       kit macro
                                         n = 0 to 35
================  =====================  ====================================  ==========================  =========

Partition p serves lanes 9p to 9p + 8. It is instanced without an override
of its parameter ``EB_DEPTH`` (32), so the four instances are identical and
share one layout.

1.2 Hand-off files
------------------

``make`` builds both levels to GDS and gathers the files of each level in
build/handoff/fecrx and build/handoff/fecrx_lanes (targets ``top-handoff`` and
``lanes-handoff``). The files of the top are listed below. The partition's
folder holds the same set under its own module name (fecrx_lanes.lef,
fecrx_lanes_SS.lib and so on) and the same reports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - final.gds
     - Layout, with the partitions' layout merged in and the SRAM as an empty
       cell (section 9)
   * - fecrx.lef
     - Abstract with the outline, the signal pins, the supply pins and
       obstructions that leave the PLL keep-out open (section 5.1)
   * - fecrx_SS.lib, fecrx_TT.lib, fecrx_FF.lib
     - Timing models at the kit's SS, TT and FF corners, each holding the arcs
       of both modes
   * - final.v
     - Routed netlist, with the partition and the SRAM as cells
   * - final.spef
     - Parasitics of the level's own wires
   * - fecrx.func.sdc, fecrx.shift.sdc
     - Constraints of the functional and the shift mode
   * - gray_bus.rpt, gray_bus_FF.figures
     - Gray-bus report of the 72 pointer buses at SS, held to the limits, and
       the figures of the same buses at FF
   * - report.txt
     - Latency and throughput report of the testbench
   * - SHA256SUMS
     - SHA-256 checksums of the files above
   * - MANIFEST
     - Module name, the commit that built the files (marked when the working
       tree held uncommitted changes), the time of the hand-off in UTC, and
       the size of every file in the folder

The Gray-bus report is written by ``make gray-bus`` and the latency report by
``make latency``. A hand-off gathers each report that has been made, and
``make signoff`` runs both reports and then gathers the hand-off again, so the
hand-off of a sign-off run holds them. Both folders hold the same reports,
because the Gray-bus report measures the partitions' buses in place, over
both levels. The figures of the reports are given below.

=====================================  ==================  ======================================  =====
Report                                 Limit               Result                                  Run
=====================================  ==================  ======================================  =====
Gray pointer buses, 72, delay at SS    450 ps              162.7 ps worst bit                      R17
Gray pointer buses, 72, spread at SS   100 ps              74.2 ps worst bus                       R17
Latency, deskew read to beat output    14 core cycles      12 cycles, four lanes erased            R17
Throughput                             512 Gb/s            512.0 Gb/s in each of ten runs          R17
=====================================  ==================  ======================================  =====

The timing models of each level fold the clock latency inside it into their
arcs at its pins, so a path across a level boundary can pass on the models
and fail flat (section 10). The chip should therefore time the block flat,
from the netlists of both levels with the partition's parasitics read for
each of the four instances, as ``make flat-timing`` does.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle of 483.732 um by 132.570 um, as wide as the
partition row and its three channels of 11.988 um. Its derivation is given
in the Masvingo-FECRX Specification, section 7.2. The placed macros are
listed below, in um from the south-west corner of the block (layout Q15 of
release 1.8, where they stand as on Q13 of release 1.7).

=======================  ===============================  ==========  ===========
Macro                    x                                y           Orientation
=======================  ===============================  ==========  ===========
``u_lanes_0`` to ``_3``  0, 123.936, 247.872, 371.760     1.350       R0
SRAM of lane 0 to 13     5.454, 16.308, 28.512, 40.716,   78.864      MY
                         52.920, 65.124, 77.274, 89.478,
                         100.278, 129.384, 140.238,
                         152.442, 164.646, 176.850
SRAM of lane n, 14-35    188.784 + 10.8 (n - 14)          78.864      MY
=======================  ===============================  ==========  ===========

The SRAMs of lanes 0 to 13 stand over their lanes' column pins on the
partition row, and those of lanes 14 to 35 stand at the least pitch of
10.8 um, so that the row ends 1.0 um west of the keep-out (the
Masvingo-FECRX Specification, section 7.2). The PLL keep-out takes the
north-east corner (section 5.1).

2.2 Pin sides and order
-----------------------

Every signal pin is on M5, 0.024 um wide and 0.084 um deep, on the die edge.
The north edge carries 605 pins, all west of the PLL keep-out, and the south
edge carries 648. The east and west edges carry none. The groups are listed
below from west to east, with their extent along the edge in the final
layout Q15 of release 1.8 (the same as on Q13), the configuration and
control pins to the nearest um. The abstract gives the place of each pin. The partition's pins keep to
their lanes' slices, but the pin placer orders them within a slice from the
synthesized netlist, so they stand elsewhere than on release 1.6, and the
top's lane pins and the SRAMs of lanes 0 to 13 follow them.

.. list-table::
   :header-rows: 1
   :widths: 40 8 17 35

   * - Pins
     - Edge
     - x (um)
     - Order
   * - ``beat_data[511:0]``
     - north
     - 3.420 to 380.508
     - Bits 16n to 16n+15 above the SRAM of lane n, ascending
   * - ``scan_in``
     - north
     - 1.164
     - Above the scan input of ``u_lanes_0``
   * - ``cfg_in_data[31:0]``, ``cfg_in_ready``, ``cfg_in_valid``
     - north
     - about 218 to 241
     - Ascending, among the beat bits of lanes 16 to 18
   * - ``cfg_out_data[31:0]``, ``cfg_out_ready``, ``cfg_out_valid``
     - north
     - about 242 to 264
     - Ascending, among the beat bits of lanes 19 to 21
   * - ``beat_valid``, ``beat_side[15:0]``
     - north
     - about 382 to 410
     - Ascending
   * - ``credit_return``
     - north
     - about 412
     -
   * - ``core_rst_n``, ``tck``, ``scan_en``, ``scan_mode``, ``scan_out``
     - north
     - about 413 to 420
     - In that order
   * - ``core_clk``
     - north
     - 422.268
     - About 1 um west of the keep-out
   * - Lanes 0 to 8 (``rxclk_n``, ``rx_rst_n_n``, ``rx_data_n``)
     - south
     - 2.604 to 106.764
     - Lane order, under ``u_lanes_0``
   * - Lanes 9 to 17
     - south
     - 126.540 to 230.700
     - Lane order, under ``u_lanes_1``
   * - Lanes 18 to 26
     - south
     - 250.476 to 354.636
     - Lane order, under ``u_lanes_2``
   * - Lanes 27 to 35
     - south
     - 374.364 to 478.524
     - Lane order, under ``u_lanes_3``

The configuration pins stand over the middle of the partitions' register-bus
pins, so that the register block behind them lies as near the west partition
as the east one. The other control pins stand over the parity lanes' SRAMs,
east of the beat bits. The extents above are those of layouts Q13 and Q15.

Each lane has 18 pins on the south edge, which stand under the partition
pins that they feed. Inside a lane the bits of ``rx_data_n`` follow the
partition's pins and are not in bit order, so the PHY's wiring must take
their places from the abstract.

3. Clocks and port timing
=========================

3.1 Clocks
----------

The clocks of the constraints are listed below. The hold uncertainty is 10 ps
for every clock.

===========================  ==========  ===================  ======  ===================================
Clock                        Period      Setup uncertainty    Mode    Source
===========================  ==========  ===================  ======  ===================================
``rxclk_0`` to ``rxclk_35``  999.9 ps    40 ps                func    CDR of the PHY, 1.000 GHz +/-100 ppm
``core_clk``                 941 ps      30 ps                func    Chip PLL, 1.0625 GHz
``tck``                      10 ns       50 ps                shift   Test pin, 100 MHz
===========================  ==========  ===================  ======  ===================================

Each lane clock is asynchronous to every other clock. Both modes apply 5%
on-chip variation to cells and wires (derates of 0.95 and 1.05), and 10% to
the SRAM (section 9). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and each
output drives 4 fF.

3.2 Functional mode
-------------------

The port budgets of the functional mode are listed below, as input or output
delays in ps. The ``core_clk`` budgets count from the mean arrival of the
core clock at the top's registers (section 4.1), and lane data counts from
the edge of its own ``rxclk_n`` at the partition pin.

==============================================================  =====  ==============  =============
Ports                                                           Dir.   Clock           Max / min
==============================================================  =====  ==============  =============
``rx_data_n``                                                   in     ``rxclk_n``     400 / 60
``beat_valid``, ``beat_data``, ``beat_side``                    out    ``core_clk``    450 / 0
``credit_return``                                               in     ``core_clk``    500 / 0
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``            in     ``core_clk``    400 / 0
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``           out    ``core_clk``    400 / 0
``scan_in``, idle                                               in     ``core_clk``    400 / 0
``scan_out``, idle                                              out    ``core_clk``    400 / 0
``rx_rst_n_n``, ``core_rst_n``                                  in     asynchronous    none
``scan_mode``, ``scan_en``, ``tck``                             in     held at 0       none
==============================================================  =====  ==============  =============

The resets have no budget at the pin. Inside the block each is bounded at
900 ps from the pin to the synchronizers of both levels, of which 450 ps is
kept for the top's wire to the partition pins. The budgets of the partitions'
ports toward the top lie inside the block and are given in the Masvingo-FECRX
Specification, section 6.4.

3.3 Shift mode
--------------

In the shift mode every data port is timed on ``tck``, against its mean
arrival at the top's registers, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 8 16 16

   * - Ports
     - Dir.
     - Clock
     - Max / min
   * - ``scan_in``, ``rx_data_n``, ``credit_return``, ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
     - in
     - ``tck``
     - 400 / 0
   * - ``scan_out``, ``beat_valid``, ``beat_data``, ``beat_side``, ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - out
     - ``tck``
     - 400 / 0
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 1
     - none
   * - ``rxclk_n``, ``core_clk``
     - in
     - held at 0
     - none
   * - ``rx_rst_n_n``, ``core_rst_n``
     - in
     - held at 1
     - none

4. Clock entry points
=====================

4.1 Core clock
--------------

``core_clk`` enters the north edge at x = 422.268 um, just west of the PLL
keep-out. Its tree in the top is built in four parts (the Masvingo-FECRX
Specification, section 6.1).

1. A trunk of BUFx16f buffers, one every 130 um or less, runs from the pin
   west along the north edge and down to the centre of the partition row. It
   is routed on M6 and M7 at twice the width and spacing.
2. From the trunk's end an H feeds the four partition pins, one buffer an
   arm at the midpoint of each pair of pins, so every partition pin sees the
   same buffers and the same length of wire.
3. The top's clock mux, an AO22, is fed from the trunk's corner on the north
   edge and stands in the middle of the top's cells above the SRAM row. The
   register tree below it uses BUFx12f and BUFx16f only, and the clock gates
   drive their registers as ICGx5. Each SRAM has a clock buffer of its own,
   a BUFx12f.
4. The top feeds the partition pins earlier than its own registers, by the
   partition's pin-to-register delay, and aims the partitions' registers
   0 to 30 ps after the mean of its own, inside the window of the top's
   registers, which spreads wider. The top's latest registers then set the
   insertion delay. On the routed layout Q15 of release 1.8 the
   partitions' registers arrive 25.4 ps before the top's mean at SS,
   outside that aim (7.7 ps after it on Q13 of release 1.7), because the
   tree step's one delay chain ahead of both arms of the partitions' H
   adds far more than the gap, and the latest sink is the top's.

The insertion limit of 600 ps is shared as 350 ps from the top pin to the
partition pins and 250 ps from a partition pin to its sinks. The partition's
core clock mux is an AO22 at its pin without a pin buffer, and its own clock
report (``make lanes-clocks``) measures its core tree at 175.4 to 184.4 ps
at SS on layout Q11 of the partition (run R17), within its share.

The figures below come from the cross-level clock report of layout Q15
(run R17), on the extracted parasitics of both levels, from the top pin to
every register and SRAM clock pin. Arrivals are the late arrivals of the rising edge, in ps.

=====================================  ===============  ===============  =========
Figure (layout Q15)                    SS               FF               Limit
=====================================  ===============  ===============  =========
Sinks                                  18,004           18,004
Insertion, pin to latest sink          545.1            319.2            600
Skew over both levels                  84.9             51.2             100
Earliest and latest sink               460.3, 545.1     268.0, 319.2
Mean arrival, top (11,884 sinks)       497.4            282.3
Mean arrival, partitions (6,120)       472.0            279.2
=====================================  ===============  ===============  =========

The insertion meets the 600 ps limit with 54.9 ps in hand at SS, and the skew
its limit of 100 ps with 15.1 ps. Release 1.7 (layout Q13) had 515.6 ps and
75.7 ps, release 1.4 (layout Y4) 512.4 ps and
62.2 ps, release 1.3 (layout X25) 571.9 ps and
111.9 ps, over the skew limit, release 1.2 (layout U11) 539.0 ps and
80.2 ps, release 1.1 (layout T25) 548.4 ps and 87.0 ps, and release 1.0
(layout T19) 605.9 ps and 75.8 ps, with three more buffer stages on the way
to the partitions.

The NoC adapter shares the core tree with the block (the Masvingo-FECRX
Interface, section 1). The budgets of section 3 count from the mean arrival at
the top's registers, which launch and capture every ``core_clk`` port. The
chip's tree should therefore reach the registers of the adapter that face the
block as long after the block's ``core_clk`` pin as the mean late arrival at
the top's sinks. On layout Q15 this is 497.4 ps at SS and 282.3 ps at FF,
and the partitions' sinks arrive 25.4 ps earlier on average at SS and
3.1 ps earlier at FF. The figure moves with each layout, so the chip must take it from the
cross-level clock report (``make clocks-cross``) of the layout that it
receives.

4.2 Lane clocks
---------------

Each ``rxclk_n`` enters the south edge among the pins of its lane and runs to
its partition pin through no cell of the top, so the lane's tree lies wholly
in the partition. The figures below count from the top pin, over the 36 lane
clocks of layout Q11 in the cross-level clock report (run R17), in ps.

====================  ================  ================  =========
Figure (layout Q11)   SS                FF                Limit
====================  ================  ================  =========
Insertion             240.5 to 277.3    129.1 to 150.1    300
Skew                  17.6 to 28.1      10.3 to 15.2      80
====================  ================  ================  =========

The lane clocks are asynchronous to each other and to ``core_clk``, so the
chip does not balance them against any other clock. Each lane's data must
meet the window of section 3.2 at its own clock.

4.3 Test clock
--------------

``tck`` enters the north edge among the control pins (section 2.2) and has
its own trunk and H, one row apart from those of the core clock. In the shift
mode it reaches every flop through the clock mux at each clock root. Its
insertion is not reported on its own. Flat timing of layout Q15 (run R17)
meets the shift mode with +4,146.4 ps of setup slack at SS and +26.6 ps of
hold slack at SS (+3.3 ps at FF). On layout Y4 the top's registers saw
``tck`` 4.5 ps before the partitions' registers on average at SS and 24.7 ps
before them at FF, since the top's balance is a delay chain that scales with
the corner (the Masvingo-FECRX Specification, section 8). These arrivals
were not read again on Q13 or Q15.

5. Keep-out and power
=====================

5.1 PLL keep-out
----------------

The north-east corner of the block is kept free for the chip PLL. The keep-out
spans 423.252 um to 483.732 um in x and 99.360 um to 132.570 um in y, which is
60.480 um by 33.210 um, or one-eighth of the width by one-quarter of the
height (floorplan of layout Q15). It holds no cell, and every routing layer is
blocked over it, so no signal, clock or supply strap of the block enters it.
The M8 and M9 mesh stops 1 um short of it. It clears the partition row by
22.68 um.

The abstract leaves the keep-out open. On every layer that it obstructs (M1
to M9, the pad layer and the threshold implant layers) the obstruction is the
two rectangles listed below, in um from the south-west corner, in place of
the whole outline. A PLL placed in the keep-out therefore overlaps no
obstruction of the block.

==============  ======================  ======================
Rectangle       x                       y
==============  ======================  ======================
West            0 to 423.252            0 to 132.570
South-east      423.252 to 483.732      0 to 99.360
==============  ======================  ======================

5.2 Bumps and supply pins
-------------------------

The top is fed from an area array of micro-bumps on M9, as the
Masvingo-FECRX Specification, section 7.4, states. The array is listed below,
in um from the south-west corner of the block.

==================  ==========================================================
Item                Value
==================  ==========================================================
Pitch               40 along the partition row, 44 across it
Pad                 16 by 16
Columns             12, centred at 8 + 40 k (k = 0 to 11), the first at the
                    west edge, where the SRAM row starts
Rows                3, centred on the die at 22.3, 66.3 and 110.3
Rails               Checkerboard, VDD at the south-west bump
Bumps               18 VDD and 17 VSS
==================  ==========================================================

Each pad feeds every M9 strap of its rail that lies under it. The site of the
north row in the last column (x = 448 um, y = 110.3 um) falls inside the PLL
keep-out, where no strap runs, so that VSS bump is left out. Each rail has a
bump every 80 um along a row and every 40 um over two rows, and the SRAM row
(78.9 um to 95.7 um) lies between the middle and the north row, 21 um and
23 um away.

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's mesh,
under the bumps, and the abstract lists their shapes. The partitions take
their supply at their M6 pins from the top's grid.

5.3 Package requirements
------------------------

The grid rests on the package, which must meet the requirements below
(design review findings PG-6 and PG-7). The block's flow and sign-off check
none of them.

==================  ===========================================================
Requirement         Value
==================  ===========================================================
Bumps               Micro-bumps with 16 um pads, at 40 um by 44 um (section 5.2)
Current per bump    Up to about 52 mA, in the two rows beside the SRAM row
                    (about 2 x 10^4 A per cm2 on a 16 um pad)
Alignment           First column at the west edge and rows centred on the die,
                    as in section 5.2
==================  ===========================================================

The drop depends on the array's alignment to the block, which is therefore a
requirement. With the array 20 um further east, the mesh drops about 2 mV
more (the Masvingo-FECRX Specification, section 7.4). The pads are not drawn
in the block. On this array they cover 14.5% of the pad layer, below the
kit's density of 20% in 100 um (finding PG-10), which the chip's pad layer
must make up.

5.4 IR-drop budget
------------------

The specification's limit of 3% static IR drop per rail, at SS (0.63 V),
covers both levels, whose drops add. It is shared as below.

==============  ======  =========  ========================================  ==========================
Level           Share   At 0.63 V  Measured from                             Result (run)
==============  ======  =========  ========================================  ==========================
Top             2.5%    15.75 mV   The bump feed points                      2.41% VDD, 2.49% VSS (W40)
Partition       0.5%    3.15 mV    Its M6 supply pins                        0.25% VDD, 0.30% VSS (W41)
==============  ======  =========  ========================================  ==========================

Sign-off counts each SRAM at 8.86 mW, the 5.86 mW that its model gives at the
workload plus the specification's estimate of 3 mW at full rate. The top's
grid is sized for that current, 1.2 mA per um of the SRAM row on each rail,
which is three times what the 3 mW estimate alone would draw. Both SRAM
figures rest on an abstract model (section 9), so the drop is an estimate.

5.5 Power grid
--------------

The layers, widths and pitches of the top's grid are given in the
Masvingo-FECRX Specification, section 7.4. The top routes its signals on M1
to M7 and carries its mesh on M8 and M9, and every SRAM has straps of its own
on M5 to M7. The partition routes on M1 to M6, with its supply pins on M6.

6. Scan
=======

The block has the two modes listed below (the Masvingo-FECRX Specification,
section 5.2). ``scan_mode`` changes only while all resets are asserted.

=========  ===============  =============  ======================================================
Mode       ``scan_mode``    ``scan_en``    Clocks
=========  ===============  =============  ======================================================
func       0                0              ``rxclk_n`` and ``core_clk``, ``tck`` held at 0
shift      1                1              ``tck`` at every flop through the clock mux at each
                                           clock root, ``rxclk_n`` and ``core_clk`` held at 0
=========  ===============  =============  ======================================================

The block has one chain from ``scan_in`` to ``scan_out``, shifted on ``tck``
at 100 MHz. The top's RTL chains the scan ports of the four partitions from
``scan_in``, west to east, as the layout stitches them, and the flow appends
the top's registers, all on the core clock, after the last partition. Each
partition's chain is grouped by clock domain, with a lockup latch wherever it
passes from one domain's tree to another. The chains are listed below, as the
scan shift simulation traced them in the final netlists. The top's length
counts its own registers, so it can change with each layout. An inversion of
1 would mean that ``scan_out`` presents the complement of the bit shifted in.

====================  =========  =========  ===============  ============================  =====
Chain                 Length     Inversion  Lockup latches   Path                          Run
====================  =========  =========  ===============  ============================  =====
``fecrx_lanes``       8,656      0          10               Nine lane domains, then the   R17
                                                             core domain
``fecrx``             46,398     0          none at the top  ``u_lanes_0`` to              R17
                                                             ``u_lanes_3``, then 11,774
                                                             registers of the top
====================  =========  =========  ===============  ============================  =====

The simulation shifts a pattern of the chain's length plus 100 bits with every
reset asserted and ``scan_mode`` and ``scan_en`` at 1, and it found no mismatch
and no unknown bit at either level. The first stage of each synchronizer, the
reset synchronizers and the elastic buffer pointers are left out of the chain
(the Masvingo-FECRX Specification, section 8).

7. Resets
=========

Each clock domain has an active-low reset, asserted asynchronously and
released through a synchronizer in each domain that it resets. The resets and
their minimum lengths are listed below (the Masvingo-FECRX Specification,
section 5.3).

================  ===================================================================  ========
Reset             Effect                                                               Minimum
================  ===================================================================  ========
``core_rst_n``    Resets the core domain of the top and of the four partitions (all    40 ns
                  lanes dead, link down, counters and credits 0) and holds the write
                  sides of all lanes in reset
``rx_rst_n_n``    Resets lane n's ``rxclk`` domain and the core side of its elastic    20 ns
                  buffer, and marks the lane dead (cause 4). Other lanes and the
                  error counters are untouched.
================  ===================================================================  ========

The minimum lengths count with the clocks running, and each covers the chains
of synchronizers that its reset clears several times over. The core reset is
longer because it must also reach the synchronizers of four partitions across
the top. The resets can be applied alone or together.

While ``core_rst_n`` is asserted, ``beat_valid``, ``cfg_in_ready`` and
``cfg_out_valid`` are 0 from the moment of assertion, without waiting for a
clock edge, and ``credit_return`` is ignored. The credit count is reset to 0
and credits returned during the reset are lost, so the adapter must return
its credits again after the release. After a core reset every lane is dead,
and the lanes are taken into use by the link start of the Masvingo-FECRX
Specification, section 4.7.

A reset given while a lane clock is stopped still resets that lane's elastic
buffer pointers at once, and the lane's status reads lost. The rest of the
lane's write side is reset when the clock returns, after two of its edges. A
stopped lane clock does not hold the core domain in reset.

8. Crossings at the boundary
============================

Every crossing between clocks is closed inside the block (the Masvingo-FECRX
Specification, section 5.4), so only the resets cross at the pins. The
crossings that concern the chip are listed below. The dead marks and the scan
links between the partitions are crossings inside the block, which the
partitions' sign-off checks and which need nothing of the chip.

=====================  ==============  ======================================================  ==============================
Signal                 Clock at pin    Inside the block                                        Kept by the chip
=====================  ==============  ======================================================  ==============================
``rxclk_n``            own             Asynchronous to every other clock. Lane data enters     No path timed between these
                                       the core clock through the elastic buffer, with a       clocks, data in its lane's
                                       three-flop synchronizer on the Gray write pointer and   window (section 3.2)
                                       a two-flop one on the Gray read pointer
``rx_rst_n_n``         asynchronous    Reset synchronizer on ``rxclk_n``, two-flop             A level of at least 20 ns
                                       synchronizer into the core side of the lane, and a
                                       two-flop synchronizer into the lane map, which marks
                                       the lane dead
``core_rst_n``         asynchronous    Reset synchronizer in each domain of both levels        A level of at least 40 ns
``scan_mode``          static          Selects ``tck`` at every clock root                     Changed only while all resets
                                                                                               are asserted
=====================  ==============  ======================================================  ==============================

9. SRAM model
=============

The deskew SRAM is the kit's ``fakeregfile_32x46``, an abstract model. It has
an abstract, one typical timing view (0.7 V, 25 C) and no drawn layout. The
consequences for the chip are listed below.

* The typical view serves at every corner, with derates of 0.90 and 1.10 in
  place of 0.95 and 1.05. The timing of paths into and out of the SRAMs is an
  estimate.
* Each SRAM is taken as 3 mW at full rate. Sign-off counts 8.86 mW per SRAM,
  the 5.86 mW of the timing view's power at the workload plus that figure,
  and counted 384.9 mW for the whole block at SS on layout Q15 (run W40;
  383.7 mW on Q13, run W37; 382.9 mW on Y4, run W26; 383.2 mW on X25, run
  W24). These power figures
  and the IR drop that rests on them are estimates.
* The GDS holds the SRAM as an empty cell, so the chip's DRC and LVS see no
  SRAM layout. The top's DRC and LVS passed on that basis (runs W24, W26,
  W31, W37 and W40).

10. Known limitations and open items
====================================

The hand-off is release 1.8, layout Q15 of the top and Q11 of the partition,
whose manifest names the commit. Both levels end SIGNOFF PASS in both modes
(runs W41 and W40). The release bars were not run on release 1.8. Its ports
and outline are those of release 1.6, while the partition's pins, the top's
lane and configuration pins and four of the SRAMs of lanes 0 to 13 stand
elsewhere within their slices (section 2). The items below stay open, each
with its figure and the run that measured it.

==============================  ===================================================================  ==========
Item                            Figure                                                               Run
==============================  ===================================================================  ==========
Global-route overflow           0.6% of the die above capacity at global route, against none         Q15
                                (design review finding DR-8; 0.4% on Q13 of release 1.7), with no
                                violation after detailed routing
Current density                 Not checked, since the kit states no limit. The SRAM pins' M4 to     none
                                M5 cuts carry about 4 MA per cm2 at 8.86 mW per SRAM (finding
                                PG-5).
Package requirements            Micro-bumps, up to about 52 mA per bump and the array's alignment    none
                                (section 5.3), not checked
SRAM model                      Timing, power and IR drop of the SRAMs rest on an abstract model     none
                                with one typical view (section 9), and are estimates
==============================  ===================================================================  ==========

The core clock's insertion over both levels, open on release 1.0 at
605.9 ps, is 545.1 ps at SS on Q15, and its skew 84.9 ps, within its limit
of 100 ps (section 4.1); release 1.3 missed the skew at 111.9 ps. On Q15 the
partitions' registers see the clock 25.4 ps before the top's mean, outside
the aim of the clock tree step (section 4.1).

Global routing of the top ends with part of the die over capacity, in the
SRAM row, where the horizontal wires between the lanes' columns, the
writers and the top's logic pass between the SRAMs (the run record
Closure 5, section 8, and doc/images/fecrx_congestion.png of layout Q15).
Detailed routing has cleared it in every run.

The design, its verification and its layout have the further limitations
below (the Masvingo-FECRX Specification, section 10).

* A lane's second event before its first has been passed on replaces the
  first, which is lost and sets STATUS bit 5.
* The bench does not check the correction flag of a poisoned flit when the
  active map is empty and dead lanes are not erased.
* Two mutants of the partition survive its bench and the top's, and
  three of the top on release 1.8 (runs W41 and W40); each is argued in
  runs/mutants.rst. The top's survivor 104 is equivalent at the top, and
  survivor 4, a term of the writers' near rule, is not killed by any run.
* The scan shift and reset simulations run the netlists without delays, so
  hold in the shift mode is left to timing analysis.
* The timing models fold each level's clock latency into their arcs at its
  pins (section 1.2). Flat timing of layout Q15 (run R17) meets both modes,
  with worst slacks of +17.0 ps for setup at SS and +3.3 ps for hold (both
  modes, FF).
* The register tree of the top moves by 10 to 20 ps of insertion with each
  new layout of the top (the run record Closure of the Top, Second Pass,
  section 1), so the clock figures of one layout do not carry over to the
  next.
