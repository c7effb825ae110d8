========================
Masvingo-FECRX Run Table
========================

1. Runs
=======

Each run that decided something is listed below, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, the locked
uncertainties and ideal clocks, from the flow's own report at placement
(``make <level>-timing``). WNS and TNS are in ps, hold is the worst hold
slack in ps, and area is the placed standard-cell area without macros.
Overflow and DRC are not known before routing, so they read "n/r" (not
routed). Ovfl is the share of the die, in percent, that the router reported
above capacity at the end of global routing, before the repair on routed
wires. A sign-off run carries the figure of the layout that it judged.

======  ===========  ===========  =============  =====================  ========  ========  ========  ============  ============  ===========================
Run     Commit       Level        Stage reached  Mode, clock            WNS       TNS       Hold      Ovfl (% die)  DRC           Area (um2) and note
======  ===========  ===========  =============  =====================  ========  ========  ========  ============  ============  ===========================
P1      1adfad5      partition    placement      func, core_clk         +59.7     0         +11.4     n/r           n/r           EB_DEPTH 16, 17,187 cells
P2      1ad3f57      partition    placement      func, core_clk         +50.9     0         +11.4     n/r           n/r           4,731; EB_DEPTH 32
P2      1ad3f57      partition    placement      func, each rxclk       +155.7    0         +51.3     n/r           n/r           21,886 cells, 59.3%
P2      1ad3f57      partition    placement      shift, tck             +4,560    0         -0.4      n/r           n/r           before the clock tree
T1      c35ca34      top          placement      func, core_clk         -25.7     -78.7     +24.3     n/r           n/r           49,075 cells
T1      c35ca34      top          placement      func, each rxclk       -268.1    -268.1    +50.7     n/r           n/r           crossings unbounded
T1      c35ca34      top          placement      shift, gating          -146.0    -596.1    -4,952    n/r           n/r           clock ports not held
T2      be23745      top          placement      func, core_clk         +48.6     0         +19.5     n/r           n/r           9,767; 50,158 cells, 54.0%
T2      be23745      top          placement      func, each rxclk       +495.0    0         +50.7     n/r           n/r
T2      be23745      top          placement      shift, tck             +4,373    0         -9.3      n/r           n/r           hold TNS -2,963, before tree
B1      c6bad21      top          bench          11 runs                \-        \-        \-        \-            \-            512 Gb/s, 12 cycles
C1      54072cb      top          coverage       lines, branches        \-        \-        \-        \-            \-            passed (90% bars)
M1      54072cb      top          mutants        \-                     \-        \-        \-        \-            \-            bench failed on front end
M2      ee4ab30      top          mutants        \-                     \-        \-        \-        \-            \-            23/30 and 13/20 caught
M3      629c72c      top          mutants        \-                     \-        \-        \-        \-            \-            28/30 and 18/20 caught
B2      629c72c      top          bench          11 runs                \-        \-        \-        \-            \-            512 Gb/s, 12 cycles
S1      519969e      partition    sign-off       whole run              \-        \-        \-        not recorded  \-            SIGNOFF FAIL, 13 checks
S4      c3f7e5a      partition    GDS, sign-off  func, setup (signed)   +15.4     0         \-        not recorded  0             5,406.5; SIGNOFF OPEN
S4      c3f7e5a      partition    GDS, sign-off  shift, output hold     \-        \-        -8.5      not recorded  0             85 of 259 outputs at FF
S5a     82afd70      partition    routed repair  func, setup            -100.8    -15,082   \-        not recorded  0             shift hold repaired alone
W1      646776e      partition    sign-off       whole run              0.0       0         +10.1     not recorded  0             5,502.1; stale pending rows
W2      2d452fc      partition    sign-off       whole run              0.0       0         +10.1     not recorded  0             SIGNOFF PASS
W3      \-           partition    sign-off       whole run              0.0       0         +12.6     not recorded  0             dead bound 941 ps refused
W4      670c547      partition    sign-off       whole run              0.0       0         +10.1     not recorded  0             SIGNOFF PASS, 12 runs
T3      61f7f3a      top          routed         func, setup (flow)     +7.7      0         +8.0      not recorded  0             insertion 689 ps, skew 218
T4      \-           top          routed         func, setup (flow)     +22.1     0         +12.9     not recorded  0             insertion 608 ps, skew 66
T5      \-           top          routed         func, setup (flow)     +34.3     0         +9.7      not recorded  0             insertion 580 ps; flat reset -145
T7      \-           top          routed         func, setup (flow)     +29.0     0         +15.2     not recorded  0             insertion 598 ps; flat dead -71
T9      \-           top          routed, GDS    flat, func SS          +23.7     0         +28.2     0.8           0             insertion 650 ps; 13 SRAMs gated
T10     7044c60      top          routed         flat, func SS          +17.4     0         +30.7     not recorded  0             insertion 626 ps, skew 69
T11     296a080      top          routed, GDS    flat, func SS          +17.3     0         +23.7     0.8           0             11,081; insertion 584, skew 61
W5      \-           top          sign-off       whole run (T9)         -9.1      \-        -4.8      0.8           \-            stopped after lvs
W6      9f642bb      top          sign-off       whole run (T11)        +12.5     \-        -1.6      0.8           0             11,081.4; FAIL, see record
W6b     \-           top          sign-off       equiv, rtl (T11)       \-        \-        \-        0.8           \-            partition scan_in differ
W7      f93ee65      top          sign-off       whole run, recorded    +12.5     \-        -1.6      0.8           0             FAIL: equiv, rtl; open: ir, slack
W8      e27f514      partition    sign-off       whole run, new lock    0.0       0         +10.1     not recorded  0             SIGNOFF PASS, IR 0.30%
T12     \-           top          routed         grid from the budget   \-        \-        \-        1.7           0             VDD 6.7% in port band (W9)
W9      \-           top          sign-off       ir, slack, elec (T12)  \-        \-        met       1.7           \-            VSS met; 119 SE slews over
T13     \-           top          routed         SE trees, 25% margin   \-        \-        \-        1.9           0             equiv, rtl pass; 205 slews
T14     \-           top          routed         AO22 mux, root mid     -11.6     \-        met       1.6           0             IR met; insertion 606.8
T15     \-           top          routed         channels, cfg central  met       0         met       1.5           0             insertion 605.0, skew 76.7
W10     \-           top          sign-off       partial (T15)          met       \-        met       1.5           \-            6 checks incl. ir, clocks pass
T16     \-           top          routed         lead 40, arms 130 um   \-        \-        \-        1.7           0             insertion 614.5
T17     \-           top          routed         arms 100 um, lead 60   +16.0     0         +18.7     1.7           0             insertion 606.4, skew 108.6
T18     \-           top          clock tree     BUFx24 trunk           \-        \-        \-        n/r           n/r           partitions 34 ps later, stopped
T19     a8b0126      top          routed, GDS    flat, func SS          +16.6     0         +41.0     1.7           0             insertion 605.9, skew 75.8
I1      a8b0126      top          placed         drop estimate (T19)    \-        \-        \-        \-            \-            worst 12.4 mV, 1.96%
E1      4f56e09      top          unit bench     erasure sweep          \-        \-        \-        \-            \-            66,711 sets, PASS
B3      3ed1e57      top          bench          10 latency runs        \-        \-        \-        \-            \-            512 Gb/s, 12 cycles
W11     a8b0126      partition    sign-off       whole run, new GDS     0.0       0         +10.1     0.0           0             SIGNOFF PASS, 28 checks
W12     a8b0126      top          sign-off       whole run, recorded    +29.6     \-        +7.5      1.7           0             SIGNOFF PASS, 29 checks
R1      3958651      partition    release        whole run, release     0.0       0         +10.1     0.0           0             SIGNOFF PASS, 28 checks
R2      3958651      top          release        whole run, release     +29.6     \-        +7.5      1.7           0             SIGNOFF PASS, 30 checks
W13     1aea078      top          sign-off       whole run, clean       +29.6     \-        +7.5      1.7           0             SIGNOFF PASS, 29 checks
M6a     454589d      top          mutants        \-                     \-        \-        \-        \-            \-            28/30 and 20/20 caught
M6b     672eb1e      partition    mutants        \-                     \-        \-        \-        \-            \-            28/30 and 20/20 caught
S6      501d324      partition    routed, GDS    AO22 core mux          \-        \-        \-        0.0           0             core tree 174.2-181.3 at SS
T20     \-           top          routed         trunk, H, 0.16 um      +21.3     0         +41.0     1.6           0             insertion 560.7, skew 97.2
G1      \-           top          global route   M5 thinned above row   \-        \-        \-        2.5           n/r           2,712 tracks over
G2      \-           top          global route   column fences          \-        \-        \-        6.7           n/r           14,263 tracks over
G3      \-           top          global route   density 40% on band    \-        \-        \-        2.0           n/r           3,498 tracks over
T21     \-           top          routed         S6 views, aim 15 ps    +7.9      0         -14.2     1.4           0             545.6, 69.5; shift FF hold
T22     \-           top          clock tree     test clock aim         \-        \-        \-        n/r           n/r           chain at partition origin
T23     \-           top          routed         chain beside pin       -26.2     -177.8    +7.1      1.6           0             546.9, 72.4; func SS setup
T24     501d324      top          routed, GDS    trunk at twice width   +14.4     0         +9.3      1.7           0             insertion 544.0, skew 68.2
W14     2113ffa      partition    sign-off       whole run (S6)         0.0       0         +15.3     0.0           0             FAIL: record (hold moved)
W15     5b809d4      partition    sign-off       whole run, recorded    0.0       0         +15.3     0.0           0             SIGNOFF PASS, 27 checks
W16     29df6f6      top          sign-off       whole run (T24)        +28.3     \-        +6.2      1.7           0             FAIL: ir VSS 2.504%, slew
T25     2f3dc8a      top          routed, GDS    SRAM BUFx8, select     +23.5     0         +5.8      1.9           0             insertion 548.4, skew 87.0
W16b    2f3dc8a      top          sign-off       ir, electrical (T25)   \-        \-        \-        1.9           \-            VDD 2.30%, VSS 2.26%
W17     2f3dc8a      partition    sign-off       whole run, clean       0.0       0         +15.3     0.0           0             SIGNOFF PASS, 26 checks
W18     2f3dc8a      top          sign-off       whole run, clean       +30.6     \-        +5.0      1.9           0             SIGNOFF PASS, 28 checks
D1      2f3dc8a      top          sign-off       drc, seed 11 (T25)     \-        \-        \-        1.9           0             138 windows
D2      2f3dc8a      top          sign-off       drc, seed 12 (T25)     \-        \-        \-        1.9           0             138 windows
D3      2f3dc8a      top          sign-off       drc, seed 13 (T25)     \-        \-        \-        1.9           0             138 windows
R3      2f3dc8a      partition    release        whole run, release     0.0       0         +15.3     0.0           0             SIGNOFF PASS, 28 checks
R4      2f3dc8a      top          release        whole run, release     +30.6     \-        +5.0      1.9           0             SIGNOFF PASS, 30 checks
S7      09d6a5a      partition    routed         func and shift         +42.4     0         +15.3     0.0           0             pin columns at slice centres
U1      \-           top          routed         flat, both modes       -9.1      -18.1     +15.3     1.2           0             SRAMs over their lanes' pins
U2      \-           top          global route   func, core_clk         -43.3     \-        \-        0.7           n/r           gates split by lane; band 980
U3      \-           top          routed         func, core_clk         \-        \-        \-        1.1           0             port buffers held
U4      \-           top          routed         func, core_clk         \-        \-        \-        0.8           0             setup repair a few cells
U5      \-           top          routed         flat, both modes       +5.3      0         -14.4     0.8           0             straps with the partition row
U6      \-           top          placement      drop estimate (U5)     \-        \-        \-        \-            \-            worst 38.2 mV, 6.06%
U7      \-           top          routed         flat, both modes       +17.0     0         +15.3     1.7           0             row west of the keep-out; 2.49%
V1      \-           top          global route   func, core_clk         -114.9    \-        \-        2.3           n/r           U7 without the gate split
U8      \-           top          routed         flat, both modes       -29.1     -47.9     +15.3     1.8           0             three M5 pairs; 2.06%
U10     \-           top          routed         clocks over levels     \-        \-        \-        1.0           0             strap offset; skew 102.3 ps
U11     d2a86b6      top          routed         flat, both modes       +19.5     0         +2.5      1.5           0             release 1.2 layout; 2.06%
W19     d2a86b6      partition    sign-off       whole run, --record    0.0       0         +14.4     0.0           0             SIGNOFF PASS, 27 checks
W20     d2a86b6      top          sign-off       whole run, --record    +27.7     \-        +11.7     1.5           0             SIGNOFF PASS, 29 checks
D4      d2a86b6      top          sign-off       drc, seed 11 (U11)     \-        \-        \-        1.5           0             138 windows
D5      d2a86b6      top          sign-off       drc, seed 12 (U11)     \-        \-        \-        1.5           0             138 windows
D6      d2a86b6      top          sign-off       drc, seed 13 (U11)     \-        \-        \-        1.5           0             138 windows
R5      5c2ecae      partition    release        whole run, release     0.0       0         +14.4     0.0           0             SIGNOFF PASS, 28 checks
R6      5c2ecae      top          release        whole run, release     +27.7     \-        +1.2      1.5           0             SIGNOFF FAIL: levels, record
R7      3b7c57f      partition    release        whole run, release     0.0       0         +14.4     0.0           0             SIGNOFF PASS, 28 checks
R8      3b7c57f      top          release        whole run, release     +27.7     \-        +11.7     1.5           0             SIGNOFF PASS, 30 checks
X1      \-           partition    routed         func and shift         \-        \-        \-        \-            0             26,139 cells; delay cells free
X2      \-           partition    routed         func and shift         \-        \-        \-        \-            0             25,274; chains by leaf
X3      \-           top          routed         func and shift         \-        \-        \-        0.8           0             75,484; delay cells hold only
X4      \-           top          routed         func and shift         \-        \-        \-        0.1           0             72,525; placer keeps pass 2
X4r     \-           top          clock tree     area recovery (X4)     \-        \-        \-        \-            \-            -492 +650 buffers, -0.5% area
X5      \-           top          routed         func and shift         \-        \-        \-        0.1           0             71,489; scan enable tree
X6      \-           top          routed         func and shift         \-        \-        \-        0.2           0             73,205; BUFx8, BUFx12f lanes
X7      \-           top          routed         func and shift         \-        \-        \-        0.2           0             72,431; routed margin 3 ps
X8      \-           top          routed         func and shift         \-        \-        \-        0.9           0             68,547; placer keeps none
X9      \-           top          routed         shift, tck             \-        \-        -0.4      0.2           0             67,419; quick extraction
X10     \-           top          routed         shift, tck             \-        \-        -0.4      0.2           0             67,580; routed margin 5 ps
X11     \-           top          routed         func and shift         \-        \-        +6.2      0.6           0             70,524; full extraction
X12     \-           top          routed         func and shift         \-        \-        +8.1      0.6           0             69,702; routed margin 3 ps
X13     \-           top          routed         flat, both modes       +13.3     0         -29.9     0.6           0             69,418; 521 shift outputs
X14     \-           top          routed         flat, both modes       -16.8     -16.8     +2.5      \-            0             70,356; output hold 55 ps
X15     \-           top          routed         flat, both modes       +10.8     0         +8.7      0.9           0             74,025; read data bounded
X16     \-           top          routed         flat, both modes       +0.3      0         +1.7      0.8           0             70,613; few-cell setup after hold
X17     \-           top          routed         func, core_clk         -99.6     \-        \-        0.6           0             66,174; every buffer barred
X18     fc96f62      top          routed         flat, both modes       +25.4     0         +5.7      0.7           0             67,396; 1.3 layout; skew 104.1
X19     \-           top          routed         flat, both modes       +11.2     0         -11.5     \-            0             SRAM buffers up; skew 98.6
X20     \-           top          routed         flat, both modes       -67.3     -476.1    -25.4     \-            0             shift input hold; skew 96.0
X21     \-           top          routed         flat, both modes       +16.5     0         -6.1      \-            0             BUFx12f SRAM buffers; 92.7
X22     \-           top          routed         flat, both modes       -25.8     -242.3    -17.5     \-            0             shift input hold 12 ps
X23     \-           top          sign-off       slack, electrical      +12.3     \-        -5.3      \-            \-            slew repair after reorder; electrical met
X24     \-           top          routed         flat, both modes       +0.5      0         -0.3      0.5           0             67,594; X23, input hold; skew 108.9
X24s    \-           top          sign-off       slack, electrical      +10.9     \-        +0.5      0.5           \-            X24 layout; both met
W21     fc96f62      partition    sign-off       whole run, --record    +12.0     0         +6.8      0.0           0             SIGNOFF PASS, 27 checks
W22     fc96f62      top          sign-off       whole run, --record    +31.5     \-        -7.2      0.7           0             SIGNOFF FAIL: slack, electrical
X25     bec735c      top          routed         flat, both modes       +4.5      0         +4.7      0.5           0             68,487; 1.3 layout; skew 111.9
X25s    \-           top          sign-off       slack, electrical      +13.1     \-        +2.8      0.5           \-            X25 layout; both met
X26     \-           top          routed         flat, both modes       -16.7     -78.2     +3.0      0.7           0             67,442; BUFx12f SRAM buffers; 91.9
X27     \-           top          routed         flat, both modes       -16.7     -78.2     +3.0      0.7           0             67,442; any-gain rounds; as X26
W23     bec735c      partition    sign-off       whole run, --record    +12.0     0         +6.8      0.0           0             SIGNOFF PASS, 27 checks
W24     bec735c      top          sign-off       whole run, --record    +13.1     \-        +2.8      0.5           0             SIGNOFF PASS, 29 checks
D7      bec735c      top          sign-off       drc, seed 11 (X25)     \-        \-        \-        0.5           0             138 windows
D8      bec735c      top          sign-off       drc, seed 12 (X25)     \-        \-        \-        0.5           0             138 windows
D9      bec735c      top          sign-off       drc, seed 13 (X25)     \-        \-        \-        0.5           0             138 windows
R9      85cf5d2      partition    release        whole run, release     +12.0     0         +6.8      0.0           0             SIGNOFF PASS, 28 checks
R10     85cf5d2      top          release        whole run, release     +13.1     \-        +2.8      0.5           0             SIGNOFF PASS, 30 checks
Y1      \-           top          routed         flat, both modes       +15.6     0         +4.2      0.3           0             68,761; 1.4 RTL, BUFx12f; skew 66.0
Y1a     \-           top          routed         routed, both modes     +19.5     \-        +6.1      0.3           0             Y1 with BUFx8 SRAM buffers
Y1b     \-           top          routed         routed, both modes     -12.7     \-        -7.4      0.5           0             Y1 on the partition of 1.3
Y2      \-           top          routed         flat, both modes       +12.6     0         +3.0      0.6           0             68,098; missed ends only; 59.7
Y2s     \-           top          sign-off       slack, electrical      +26.2     \-        +0.0      0.6           \-            Y2 layout; IR 2.46%
Y3      \-           top          routed         flat, both modes       +15.7     0         +4.7      0.6           0             68,108; hold margin 4 ps; 59.3
Y3s     \-           top          sign-off       slack, electrical      +28.5     \-        +4.4      0.6           \-            Y3 layout; both met
F1      \-           top          routed         routed, both modes     +18.5     \-        +5.4      \-            0             68,686; Y1, no FAx1 at either level
F2      \-           top          routed         routed, both modes     -3.8      \-        +3.4      \-            0             69,503; Y1, no FAx1 at the top
Y4      857fbad      top          routed         flat, both modes       +16.2     0         +7.4      0.4           0             67,234; 1.4 layout; skew 62.2
Y4s     \-           top          sign-off       slack, electrical      +21.3     \-        +6.7      0.4           \-            Y4 layout; both met
W25     857fbad      partition    sign-off       whole run, --record    +12.0     0         +5.9      0.0           0             SIGNOFF PASS, 27 checks
W26     857fbad      top          sign-off       whole run, --record    +21.3     \-        +6.7      0.4           0             SIGNOFF PASS, 29 checks
D10     857fbad      top          sign-off       drc, seed 11 (Y4)      \-        \-        \-        0.4           0             138 windows
D11     857fbad      top          sign-off       drc, seed 12 (Y4)      \-        \-        \-        0.4           0             138 windows
D12     857fbad      top          sign-off       drc, seed 13 (Y4)      \-        \-        \-        0.4           0             138 windows
R11     c9070f0      partition    release        whole run, release     +12.0     0         +5.9      0.0           0             SIGNOFF PASS, 28 checks
R12     c9070f0      top          release        whole run, release     +21.3     \-        +6.7      0.4           0             SIGNOFF PASS, 30 checks
Z1      \-           top          routed         routed, both modes     +16.2     \-        +7.4      \-            0             67,260; ECO of Y4, 59 added, 33 gone
Z1s     \-           top          sign-off       ECO, stopped           \-        \-        \-        \-            \-            Z1; 25 checks passed, see record
K1      \-           top          bench          first_poisoned, 1.4    \-        \-        \-        n/r           n/r           fails on release 1.4's RTL
K2      \-           top          bench          first_poisoned, ECO    \-        \-        \-        n/r           n/r           passes on the patched RTL
W28a    0899bcf      top          sign-off       ECO, --record          \-        \-        \-        \-            \-            FAIL: no ECO design file
W27     82e243d      partition    sign-off       whole run, --record    +12.0     0         +5.9      0.0           0             SIGNOFF PASS, 27 checks
W28     82e243d      top          sign-off       ECO, --record          +21.3     \-        +6.7      0.4           0             SIGNOFF PASS, 30 checks
D13     \-           top          sign-off       drc, seed 11 (Z1)      \-        \-        \-        0.4           0             138 windows
D14     \-           top          sign-off       drc, seed 12 (Z1)      \-        \-        \-        0.4           0             138 windows
D15     \-           top          sign-off       drc, seed 13 (Z1)      \-        \-        \-        0.4           0             138 windows
R13     57c7805      partition    release        whole run, release     +12.0     0         +5.9      0.0           0             SIGNOFF PASS, 28 checks
R14     57c7805      top          release        ECO, release           +21.3     \-        +6.7      0.4           0             SIGNOFF PASS, 31 checks
K3      5c8bbe6      partition    bench          lane_reset_traffic     \-        \-        \-        n/r           n/r           fails: 24 wrong entries
K4      79e0553      partition    bench          lane_reset_traffic     \-        \-        \-        n/r           n/r           passes, 160 resets
K5      5c8bbe6      top          bench          lead_lane              \-        \-        \-        n/r           n/r           fails in 5 of 8 starts
K6      d36952f      top          bench          lead_lane              \-        \-        \-        n/r           n/r           passes, 8 starts
K7      5c8bbe6      top          bench          late_clear             \-        \-        \-        n/r           n/r           fails: flit 1753 unpoisoned
K8      d36952f      top          bench          late_clear             \-        \-        \-        n/r           n/r           passes
K9      d36952f      top          bench          lane_sides             \-        \-        \-        n/r           n/r           passes; fails on 98, 107
M7      d36952f      top          mutants        \-                     \-        \-        \-        \-            \-            28/30 and 16/20 by the bench
M8      38f97b7      partition    mutants        \-                     \-        \-        \-        \-            \-            27/30 and 19/20 by the bench
Q1      d36952f      top          routed         flat, both modes       +9.9      0         +3.5      0.3           0             both levels; partition slew
Q1s     \-           top          sign-off       slack, electrical      +8.3      \-        +5.1      0.3           \-            Q1 layout; both met
W29a    7c970ff      partition    sign-off       whole run, stopped     \-        \-        \-        0.0           \-            FAIL: scan enable slew
Q2      6fde350      top          routed         flat, both modes       +14.8     0         +6.7      0.7           0             scan enable tree in partition
Q2s     \-           top          sign-off       slack, electrical      +11.4     \-        +5.5      0.7           \-            Q2 layout; partition +5.3 hold
W29     6fde350      partition    sign-off       whole run, --record    +0.0      0         +5.3      0.0           0             SIGNOFF PASS, 27 checks
W30     6fde350      top          sign-off       whole run, --record    +11.4     \-        +6.6      0.7           0             FAIL: outline goal, Q2
D16     \-           top          sign-off       drc, seed 11 (Q2)      \-        \-        \-        0.7           0             138 windows
Q3      72b0705      top          routed         flat, both modes       +7.3      0         +3.2      0.1           0             67,739; outline held
W31     72b0705      top          sign-off       whole run, --record    +0.5      \-        +6.6      0.1           0             SIGNOFF PASS, 29 checks
W32     72b0705      both         make signoff   layouts, stopped       \-        \-        \-        0.1           \-            DEFs equal W29's and W31's
K10     c67aa46      top          bench          18 runs                \-        \-        \-        n/r           n/r           all pass
K11     ad9daa8      top          bench          lane_sides, probe      \-        \-        \-        n/r           n/r           r lags 3-4 to heads
K12     \-           top          bench          clock_stop             \-        \-        \-        n/r           n/r           fails: 30 lanes marked
K13     2ba2818      top          bench          18 runs                \-        \-        \-        n/r           n/r           all pass
K14     ad9daa8      top          bench          4 new runs             \-        \-        \-        n/r           n/r           3 fail; early end passes
K15     4d7c229      top          bench          22 runs                \-        \-        \-        n/r           n/r           all pass
K16     \-           top          bench          behind_clear, holds    \-        \-        \-        n/r           n/r           pass at 8-15; last at +11
K17     2ba2818      top          bench          erase_skew_ends 13     \-        \-        \-        n/r           n/r           fails as before
K18     \-           top          bench          behind_clear, hold 11  \-        \-        \-        n/r           n/r           rounds 4, 5 fail; 12 passes
K19     c67aa46      top          bench          relock_after_pause     \-        \-        \-        n/r           n/r           passes, also on HEAD
K20     c67aa46      top          bench          relock_after_stop      \-        \-        \-        n/r           n/r           fails: 37-cycle pause
K21     5a544ee      partition    bench          fault_hold             \-        \-        \-        n/r           n/r           passes; 4 rule changes fail
K22     6f0b745      top          bench          symbol_faults          \-        \-        \-        n/r           n/r           passes; fails on 102
K23     0bf5490      top          bench          relock_sides           \-        \-        \-        n/r           n/r           passes; fails on 90, 29
K24     51f0183      top          bench          relock_at_load         \-        \-        \-        n/r           n/r           passes; fails on 100
K25     51f0183      both         bench          27 top, 4 partition    \-        \-        \-        n/r           n/r           all pass
M9      90ff95f      top          mutants        \-                     \-        \-        \-        \-            \-            27/30 and 15/20 by the bench
Q4      2ba2818      partition    routed         flow report            \-        \-        \-        \-            \-            mux cloned; pin unbuffered
W33     2ba2818      partition    sign-off       whole run, stopped     \-        \-        \-        \-            \-            FAIL: port buffers
Q6      735c74e      partition    routed         flow report            -8.0      -9.4      +3.5      \-            \-            dead mark synchronizer
Q7      bab9e94      partition    routed         flow report            \-        \-        \-        \-            \-            22,085 synthesized
W34     bab9e94      partition    sign-off       whole run, --record    0.0       \-        +6.5      \-            0             FAIL: outline goal
R15     bab9e94      both         reports        signoff-reports, Q8    +15.5     0         +6.0      \-            \-            all pass; die 485.46 wide
Q9      3096344      partition    routed         flow report            +4.1      0         +6.7      \-            \-            outline held
W35     3096344      partition    sign-off       whole run, stopped     0.0       \-        -7.0      \-            \-            FAIL: shift hold, scan_in
Q11     32ec1d9      partition    routed         flow report            0.0       0         +7.5      \-            0             scan_in asks 12 ps
Q12     32ec1d9      top          routed         flow report            -16.4     \-        +5.1      \-            \-            scan_out 406 ps at GR
Q13     98ed5ff      top          routed         flat, both modes       +18.0     0         +5.3      0.4           0             68,846; scan end at pin
W36     98ed5ff      partition    sign-off       whole run, --record    0.0       0         +7.2      0.0           0             SIGNOFF PASS, 27 checks
R16     98ed5ff      both         reports        signoff-reports        +18.0     0         +5.3      \-            \-            all pass
W37     51f0183      top          sign-off       whole run, --record    +22.3     \-        +4.0      0.4           0             SIGNOFF PASS, 29 checks
W38     51f0183      both         make handoff   empty build folder     \-        \-        \-        0.4           \-            DEFs equal Q11's and Q13's
K26     \-           top          bench          28 runs, seeds +100    \-        \-        \-        n/r           n/r           first mend; all pass
K27     \-           top          bench          stop_at_load           \-        \-        \-        n/r           n/r           passes; link-up to 679 cycles
K28     f8439a2      top          bench          29 runs                \-        \-        \-        n/r           n/r           2 new runs fail
K29     ccba3c2      top          bench          29 runs, seeds +100    \-        \-        \-        n/r           n/r           all pass
M10     ccba3c2      top          mutants        \-                     \-        \-        \-        \-            \-            27/30 and 19/20 by the bench
Q14     \-           top          routed         flow report            +25.3     0         +4.8      0.8           0             first mend; 20 checks run
Q15     ccba3c2      top          routed         flat, both modes       +17.0     0         +3.3      0.6           0             69,672; second mend
W39     ccba3c2      partition    sign-off       whole run, --record    0.0       0         +7.2      0.0           0             SIGNOFF PASS, 27 checks
K30     \-           top          bench          stop_at_load copies    \-        \-        \-        n/r           n/r           early lane 1, 17, 35: pass
K31     29f09f1      top          bench          dead_lane_pops         \-        \-        \-        n/r           n/r           passes; fails on 29
K32     29f09f1      top          bench          30 runs                \-        \-        \-        n/r           n/r           all pass
R17     29f09f1      both         reports        signoff-reports        +17.0     0         +3.3      \-            \-            all pass
Q15c    \-           top          clock tree     probe, each trial      \-        \-        \-        \-            \-            arm chain +150 ps
W40     29f09f1      top          sign-off       whole run, --record    +21.2     \-        +1.1      0.6           0             SIGNOFF PASS, 29 checks
W41     29f09f1      partition    sign-off       whole run, --record    0.0       0         +7.2      0.0           0             SIGNOFF PASS, 27 checks
W42     29f09f1      both         make handoff   empty build folder     \-        \-        \-        0.6           \-            DEFs equal Q11's and Q15's
K33     29f09f1      top          bench          erase_skew_ends 13     \-        \-        \-        n/r           n/r           fails as before
======  ===========  ===========  =============  =====================  ========  ========  ========  ============  ============  ===========================

2. Records
==========

From run S5a on, WNS, TNS and hold are on extracted parasitics of the routed
layout: the flow's routed report for S5a and the T runs, the sign-off
command for the W runs, and the project's flat timing over both levels for
T9 to T11, T19 and T20 to T25; for T20 to T25, WNS is the worst setup
slack of the functional mode at SS and hold the worst hold slack of both
modes at both corners; for U1 to U11 WNS is that of the functional mode at
SS and hold the worst of both modes at both corners, from flat timing where
the stage reads "routed" and the mode "flat". Runs marked with a dash were
made on the working tree between commits. For X1 to X27, hold is the worst
hold slack of the flow's routed report or, where the mode reads "flat", of
flat timing over both modes at both corners, and WNS the flat functional
setup slack at SS; the note gives the top's placed cells where counted.
X25 is listed with commit bec735c, which builds it from an empty build
folder with equal final DEFs (runs W23 and W24); D7 to D9 ran on the
trial's build, whose GDS differs from W24's only in the time stamps of its
records. Layout X25 of the top, on layout X18 of the partition, was
release 1.3 (commit bec735c, runs W23, W24, R9 and R10, ``closure_4.rst``). Layout X18 of the top was its first
candidate (commit fc96f62): run W21 signed off its partition, and W22
failed its top on slack and electrical checks. Release 1.2 was layout U11
of the top and S7 of the partition (commit d2a86b6, runs W19, W20, R7 and R8,
``closure_3.rst``), and release 1.1 layout T25 and S6 (commit 2f3dc8a, runs
W17, W18, R3 and R4, ``closure_2.rst``). D4 to D6 ran on the working build
of U11, whose final DEFs equal those of W20.

The partition's global route of layout T19 ends with 0.0% of the die over
capacity (W11, R1). The top's ends with 0.8% on T9 and T11 and with 1.5 to
1.9% on T12 to T19, and detailed routing ended with no violation on each of
these layouts. The figures of T19 and its partition are read from the
global-route logs of the build made from an empty folder (run W13), whose
final DEFs equal those of T19 byte for byte. T9's figure is taken from design
review finding DR-8 as it stood after that run, those of T11 and T12 from the
closure record (section 5), and those of T13 to T17 from this table as the
closure recorded it. No log or record kept the figure of the partition's
layouts before W11 or of the top's T3 to T7 and T10, so they read "not
recorded". For the S3 layout, which S4 signed off, the record gives the
router's overflow as 0 tracks but not the share of the die. The figures of
T20 to T25, G1 to G3 and S6 are read from their global-route logs: the
partition's ends at 0.0%, and the top's at 1.4 to 1.9%, 2.0 to 6.7% in the
experiments G1 to G3. Those of U1 to U11, V1 and S7 are read from their
global-route logs as well: 0.7 to 2.3% at the top, 0.0% in the partition,
and those of X3 to X27 too: 0.1 to 0.9% at the top.

For Y1 to Y4, WNS is the flat functional setup slack at SS and hold the
worst hold slack of flat timing over both modes at both corners; for Y2s to
Y4s, sign-off's slack check on the top alone (``--only``), WNS at SS and
hold the worst of both modes at every corner. Y1 to Y4 took both levels
from synthesis to a routed layout in copies of the working tree. F1 and F2
are the full adder study's runs on Y1's working tree with a synthesis
variant, and Y1a and Y1b variants of Y1. Their figures are the top's
routed reports, WNS at SS in the functional mode and hold the worst of both
modes. Y4 is listed
with commit 857fbad, which builds it from an empty build folder with equal
final DEFs at both levels (runs W25 and W26); D10 to D12 ran on the trial's
build. Layout Y4 of both levels is the one that this table lands with,
release 1.4 (commit 857fbad, runs W25, W26, R11 and R12, ``closure_5.rst``).
The global-route figures of Y1 to Y4 are read from their global-route logs.

For the T runs and S5a the DRC column is the router's own check of the
routed layout, and for the sign-off runs it is sign-off's DRC. Sign-off's
DRC judges a sample of the die's 10 um windows, 36 of them or a fifth,
whichever is more. In the partition it ran on 36 of 96 windows (S4). W6 and
W13 were DRC clean on the 138 judged windows of 686, as their excerpts show,
and W7, W12 and R2, whose excerpts give no count, were clean on a sample of
windows. W5 stopped before DRC. On the release layout T25, W18 and D1 to D3
judged 138 windows each, 259 distinct windows of 686 together, all clean.
On the release layout U11, W20 and D4 to D6 judged 254 distinct windows of
686, all clean, and W19 36 of the partition's 96. On X18, W22 judged 138 of
686, all clean, and W21 36 of the partition's 96. On the release layout
X25, W24 and D7 to D9 judged 250 distinct windows of 686, 36%, all clean,
and W23 36 of the partition's 96. On the release layout Y4, W26 and D10 to
D12 judged 253 distinct windows of 686, 37%, all clean, and W25 36 of the
partition's 96. On release 1.5, the ECO of Y4, W28 and D13 to D15 judged
the same 253 windows, all clean, and W27 36 of the partition's 96. D8's log
lost its first line to a second
start with the same output folder, which refused to run; its check lines
and report agree.

The runs that changed the design or the flow have a record of their own:
``eb_depth.rst`` (P1, P2), ``top_first_placement.rst`` (T1, T2) and
``mutants.rst`` (M1 to M6), ``lanes_signoff_1.rst`` (S1 to S4),
``routed_pass_1.rst`` (S5a, W1 to W6, T3 to T11), ``closure_1.rst`` (W8
to W12, T12 to T19, I1, R1, R2) and ``closure_2.rst`` (T20 to T25, S6, G1
to G3, W14 to W18, D1 to D3, R3, R4), ``closure_3.rst`` (U1 to U11, V1,
S7, W19, W20, D4 to D6, R5 to R8) and ``closure_4.rst`` (X1 to X27,
W21 to W24, D7 to D9, R9, R10).

Release 1.5 is a functional ECO of Y4's top, recorded in ``eco_1.rst``
(Z1, Z1s, K1, K2, W27, W28, W28a, D13 to D15, R13, R14). Z1 is the
ECO's layout as first built in the working tree; its WNS and hold are those
of the ECO's repair step over both modes at both corners, and W28's final
DEF equals it. Z1s ran sign-off on Z1 while the patch still lacked the new
run's testbench. It passed 25 checks, the frozen table, equiv, rtl, slack,
power and IR drop among them, and was stopped before its DRC and mutant
checks ended; its coverage check failed because the patched copy was made
again during the run and lacked the run it named at first. The DRC draws
D13 to D15 ran on Z1's build. K1 and K2 are ``make eco1-first-poisoned``.


Release 1.6 is recorded in ``release_1_6.rst`` (K3 to K9, M7, M8, Q1, Q1s,
W29a, Q2, Q2s, Q3, W29 to W32, D16). The K runs are the simulator's
runs of the new bench runs on the RTL before and after the mends; K3, K5
and K7 ran on commit 5c8bbe6, and K9 also on two copies of the RTL outside
the tree with one mutant each. M7 and M8 are sign-off's mutant check of the
top and the partition (``--only``) on the mended RTL before ``lane_sides``
was added. Q1 and Q2 took both levels from synthesis to a routed layout in
copies of the working tree; their WNS and hold are those of flat timing as
for Y1 to Y4, and their overflow is read from the global-route log. Q1s
and Q2s are sign-off's slack and electrical checks alone. W29a is the
partition's sign-off on Q1 in the working tree, stopped after its
electrical check had failed. Q2 is listed with commit 6fde350, which builds
it from an empty build folder with equal final DEFs at both levels (runs
W29 and W30), and Q3 with commit 72b0705, which W31 laid out in W29's build
folder and W32 from an empty one, with equal final DEFs. W32 was stopped
during the partition's sign-off. D16 ran on Q2's trial build. Layout Q2 of
the partition and Q3 of the top are the ones that this table lands with,
release 1.6.

Release 1.7 is recorded in ``release_1_7.rst`` (K10 to K25, M9, Q4 to Q13,
W33 to W38, R15, R16). The K runs are the simulator's runs of the bench;
K11 and K16 also read signals inside the design through probe modules
outside the tree, K12 ran on the first version of commit 2ba2818's writer
in the working tree, K16 and K18 on copies of the RTL with other holds, and
K21 to K24 also on copies with the mutant or rule change made by hand. K14
ran the new runs on release 1.6's RTL, and K19 and K20 on the writer of
commit c67aa46. M9 is sign-off's bench, coverage and mutant checks of the
top (``--only``). The Q rows of the partition and the trial tops carry the
figures of the flow's own routed report; Q13 carries flat timing from R16.
Q5, Q8 and Q10 are tops laid out on Q4, Q7 and Q9 and were not judged
apart from R15 on Q8. W33 and W35 were stopped after a failed check. W36
ran at commit 98ed5ff, whose partition inputs are those of commit 51f0183;
the partition's bench file then lacked the top's runs ``relock_at_load``,
which the partition does not run. W38 built both levels from an empty
build folder in a clone at commit 51f0183, with final DEFs and netlists
equal byte for byte to Q11's and Q13's. Layout Q11 of the partition and Q13
of the top are the ones that this table lands with, release 1.7.

Release 1.8 is recorded in ``release_1_8.rst`` (K26 to K33, M10, Q14, Q15,
W39 to W42, R17). The K runs are the simulator's runs of the bench. K26
and K27 ran on the first version of the mend in the working tree, before
the scan's compare and the wait after a missed load; K28 ran the new runs'
bench on release 1.7's RTL; K30 ran copies of ``stop_at_load`` with another
early lane, and K31 also a copy of the RTL with mutant 29 made by hand.
Q15c reran the top's clock tree step on Q15's placed database in a clone
with a print of each trial added. Q14 was laid out on that first version in a clone and judged by a part of
the top's sign-off (20 checks, all passed) before it was superseded; its
figures are those of the flow's routed report. Q15's WNS and hold are those
of flat timing (R17). W39 judged the partition at commit ccba3c2, W41 at
commit 29f09f1, whose bench holds ``dead_lane_pops``; the top's sign-off
W40 at commit 29f09f1 reads W39's verdict, on the same GDS and RTL. W42
built both levels from an empty build folder in a clone at commit 29f09f1,
with final DEFs and netlists equal byte for byte to Q11's and Q15's. Layout
Q11 of the partition and Q15 of the top are the ones that this table lands
with, release 1.8.
