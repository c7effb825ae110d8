==========================================
Run P1 and P2: Elastic Buffer Depth
==========================================

1. Question
===========

The specification sets the elastic buffer depth after trial synthesis, to
bring the partition nearest its planned 22,000 cells. The skew derivation
needs a power of two of at least 16, and throughput does not depend on the
depth.

2. Result
=========

Both depths were synthesized with the same script and constraints, as the
table below gives.

==========  ========  =========  ==========  =================================
EB_DEPTH    Cells     Registers  Area (um2)  Placed, core_clk WNS / hold (ps)
==========  ========  =========  ==========  =================================
16 (P1)     17,187    6,057      2,876       +59.7 / +11.4
32 (P2)     21,886    9,018      4,010       +50.9 / +11.4
==========  ========  =========  ==========  =================================

The depth was set to 32 (commit 1ad3f57). The partition then placed at 59.3%
in a 111.9 x 75.3 um die, with every lane clock above +155 ps.

3. Unchecked
============

The deeper buffer's Gray pointers are six bits wide. Their 450 ps bound holds
at placement (+36.3 ps worst bounded path); routed figures and the Gray-bus
report are not made yet.
