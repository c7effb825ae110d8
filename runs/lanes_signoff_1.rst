========================================
Runs S1 to S4: Partition Sign-Off
========================================

1. Run
======

The lane partition was taken from placement through the clock trees, the
shift-mode hold repair, global and detailed routing, fill and the GDS merge
(``make lanes-final lanes-gds``), and the whole sign-off was run on
``final.def`` and ``final.gds``. S1 was the first routed layout, and S2
followed the fixes of section 3. S3 and S4 ran on the layout of section 4,
and the figures of S4 went into ``runs/signoff.csv``.

2. Report lines
===============

The verdict lines of both runs are given below.

.. code-block:: text

   S1: SIGNOFF FAIL fecrx_lanes (not signed off): 14 passed; failed: bench,
       mutants, gatesim, equiv, rtl, structure, crossings, power, ir, slack,
       electrical, sdc, record
   S2: SIGNOFF FAIL fecrx_lanes (not signed off): 20 passed; failed: mutants,
       gatesim, crossings, slack, clocks, electrical

The failing items of S1 that the layout caused, with their causes, are listed
below.

.. code-block:: text

   fail outputs: 1 of 258 outputs differ from the synthesised netlist: lane_fault_7
   fail drivers: 1 nets with drivers that can fight: scan_out
   error run: the workload ... fails on the final netlist: map does not settle
   fail hold/shift/SS: -0.15528 ns, g_lane[6].u_core.rd_gray[5] to
        g_lane[6].u_rx.u_rd_gray_sync.sync_stage0[5]/D; 63 of 17892 endpoints miss
   fail output_hold/shift/FF: -0.020167 ns; 252 of 259 endpoints miss
   fail port_buffers: 47 ports meet logic with no buffer or pad between
   fail input_delay/func: lane_dead_*: [-0.1707, 0.1593] ns against the mean clock arrival

3. Diagnosis and fixes
======================

Synthesis puts a buffer between the tie cell and ``scan_out``. The scan
stitch moved the port to the chain's last flop but left the buffer, whose
net kept the name ``scan_out``. Sign-off reads the DEF by name, so the tie
and the last flop of lane 7 drove one net. That flop also drives
``lane_fault_7``, so the equivalence and RTL checks failed on that output and
the workload saw lane 7 fault on every cycle. The stitch now removes a tie
together with the buffers behind it.

Hold in shift was never repaired, because the flow repaired the functional
mode only. A stage of its own (``cts_shift``) now repairs hold on the shift
constraints at both corners. The first synchronizer stages are outside the
chain, and the scan flop behind each loads from SI in shift, so their hold
in shift is excepted in the shift constraints with that reason.

Every data port now gets a buffer. The dead marks were first timed from the
core clock's edge to fit the 450 ps crossing bound, which the input-delay
check rejects. They are now budgeted at 150 ps against the mean arrival,
which leaves the partition's tree and wire inside the bound.

The other items of S1 (bench, power, ir, record) followed from the same
fault or were passed in S2 without a change of the layout.

4. After S2
===========

S2 showed three layout items, all from the clock trees. The table below
gives them with the change that followed.

========================  =============================  ==========================================
Item                      S2 figure                      Change
========================  =============================  ==========================================
port_skew/func/SS/rxclk   57 to 67 ps (50 ps allowed)    capture flops stay on their leaves
port_buffers              10 clock pins                  the tree's buffer at each clock pin stays
output_hold/shift/FF      -4.8 ps, 87 endpoints          shift hold margin 2 ps to 10 ps
========================  =============================  ==========================================

The rx_data capture flops had been moved one level up their lane tree for an
earlier edge. That put them 57 to 67 ps ahead of the mean arrival, over the
port skew limit, and the lane skew of the clock report rose to 80 to 91 ps.
The move was dropped, and hold at ``rx_data`` is met by buffers. The entry
clock gates were also raised from ICGx1 to ICGx3, so that each drives its 20
registers without a buffer, which took about 35 ps off every lane tree.

5. S3
=====

S3 ran ``--only slack,electrical,clocks,crossings`` on the layout that
followed. Crossings, electrical and clocks passed, and only shift-mode output
hold was left.

.. code-block:: text

   fail output_hold/shift/FF: -0.008539 ns, u_regs.reg_rdata[0]/QN to reg_rdata[0];
        85 of 259 endpoints miss
   PASS  clocks       37 of 37 items passed
   figures: period_ns=0.9999 setup_slack_ns=0.015366 hold_slack_ns=-0.008539

The shift repair works on estimated wires before routing, and the test
clock's wire to the ten clock muxes has no buffer, so its routed arrivals
differ from those repaired against by more than the 20 ps margin. A second
shift repair on global routes was tried after S4. It read -82 ps there,
added 3,320 hold buffers and left functional setup at -120 ps (TNS -18.8 ns)
after routing, so it was taken out and the S4 layout rebuilt unchanged.
Holding the outputs 30 ps past their constraint during the shift repair did
no better (147 outputs miss, -10.3 ps, setup +1.8 ps) and was taken out too.
A buffered tck net, built as a tree in shift before the repair, is the next
step.

The stage figures of the S3 layout are given below, from the flow's own
reports (ps, slow corner for setup, worst of both corners for hold).

==============  ===========  ===========  ===========  ===============================
Stage           Setup WNS    Setup TNS    Hold         Note
==============  ===========  ===========  ===========  ===============================
cts             0            0            +7.1         1,397 hold buffers
cts_shift       \-           \-           +14.1        shift, 5,283 hold buffers
global_route    0            0            +12.0        overflow 0
detail_route    \-           \-           \-           0 violations, 0 antennas
final           -4.6         -18.5        +6.9         extracted; sign-off +15.4
==============  ===========  ===========  ===========  ===============================

The clock report (``make lanes-clocks``) gave the figures below at SS.

==============  ==================  ==============  ==============
Clock           Insertion (ps)      Skew (ps)       Budget
==============  ==================  ==============  ==============
rxclk_0 to 8    236 to 278          14 to 28        300, 80
core_clk        227                 8               200, 60
==============  ==================  ==============  ==============

The core tree is 27 ps over its share and stands in ``signoff/pending``, as
do the gate simulation from random start states, the mutants and the shift
output hold. Cell area is 5,438 um2 at 68% of the core.

6. S4
=====

S4 was the whole sign-off on the S3 layout, with ``--record``, after the
open items had been listed. Its verdict and figures are below.

.. code-block:: text

   SIGNOFF OPEN fecrx_lanes (not signed off): 23 passed; open: mutants,
       gatesim, slack
   figures: synth_cells=21898 die_area_um2=8432.6 core_area_um2=8032.7
       cell_area_um2=5406.5 wire_length_um=1.3272e+05 power_mw=9.3325
       setup_slack_ns=0.015366 hold_slack_ns=-0.008539

DRC, LVS, routing, equivalence with the RTL, power and IR drop passed on the
routed partition. The DRC deck ran on 36 of the die's 96 windows, so the
others are unchecked.
