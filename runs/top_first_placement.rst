=======================================
Run T1 and T2: First Top Placement
=======================================

1. Failing paths
================

The first top placement (T1) on the partition's placed views missed three
ways, as the report lines below show.

.. code-block:: text

   core_clk         -25.74        -78.7      24.25          0.0     24599
   rxclk_17        -268.05       -268.1      67.98          0.0        17
   gated_clock     -145.99       -596.1   -4951.98      -4952.0     23556   (shift)

   Startpoint: u_lane_map.dead[0]$_SDFF_PP1_ (clocked by core_clk)
   Endpoint:   u_lanes_0 (rising edge-triggered flip-flop clocked by rxclk_0)
       16173.1   data arrival time   ...   -235.1   slack (VIOLATED)

2. Diagnosis
============

The lane clock misses were the lane dead marks, a quasi-static crossing into
each partition's lane clock synchronizer. The partition's timing model drops
the exceptions that the partition's own constraints put on that crossing, so
the top timed it as a plain path between unrelated clocks. In shift mode the
core_clk port reached the top's clock mux as data, which made a gating check
of almost half the test clock period.

3. Fix
======

The top's constraints bound the dead marks into the lane clocks at 450 ps with
no hold check, and hold the functional clock ports and resets by case
analysis in shift mode. The partition's views are written per corner in a
session each, with the arcs of both modes (commits c722235 and dd4f885). The
outline now counts scan flop sizes and a measured 20% repair growth, which
raised the die from 122.6 to 132.3 um.

4. After
========

The table below compares the two runs.

==========================  ==========  ==========
Item                        T1          T2
==========================  ==========  ==========
core_clk setup WNS (ps)     -25.7       +48.6
Worst rxclk setup WNS (ps)  -268.1      +495.0
Shift hold WNS (ps)         -4,952      -9.3
Utilization, plan basis     66%         54.0%
==========================  ==========  ==========

The remaining shift hold miss is on rx_data into the partitions, with a
minimum input delay of 0 ps against about 10 ps of hold inside. It is left for
hold repair after the clock tree. The reset bound at the top was raised from
450 to 900 ps (450 ps inside the partition plus 450 ps across the top).
