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
routed).

======  ===========  ===========  =============  =====================  ========  ========  ========  =====  ============  ===========================
Run     Commit       Level        Stage reached  Mode, clock            WNS       TNS       Hold      Ovfl   DRC           Area (um2) and note
======  ===========  ===========  =============  =====================  ========  ========  ========  =====  ============  ===========================
P1      1adfad5      partition    placement      func, core_clk         +59.7     0         +11.4     n/r    n/r           EB_DEPTH 16, 17,187 cells
P2      1ad3f57      partition    placement      func, core_clk         +50.9     0         +11.4     n/r    n/r           4,731; EB_DEPTH 32
P2      1ad3f57      partition    placement      func, each rxclk       +155.7    0         +51.3     n/r    n/r           21,886 cells, 59.3%
P2      1ad3f57      partition    placement      shift, tck             +4,560    0         -0.4      n/r    n/r           before the clock tree
T1      c35ca34      top          placement      func, core_clk         -25.7     -78.7     +24.3     n/r    n/r           49,075 cells
T1      c35ca34      top          placement      func, each rxclk       -268.1    -268.1    +50.7     n/r    n/r           crossings unbounded
T1      c35ca34      top          placement      shift, gating          -146.0    -596.1    -4,952    n/r    n/r           clock ports not held
T2      be23745      top          placement      func, core_clk         +48.6     0         +19.5     n/r    n/r           9,767; 50,158 cells, 54.0%
T2      be23745      top          placement      func, each rxclk       +495.0    0         +50.7     n/r    n/r
T2      be23745      top          placement      shift, tck             +4,373    0         -9.3      n/r    n/r           hold TNS -2,963, before tree
B1      c6bad21      top          bench          11 runs                \-        \-        \-        \-     \-            512 Gb/s, 12 cycles
C1      54072cb      top          coverage       lines, branches        \-        \-        \-        \-     \-            passed (90% bars)
M1      54072cb      top          mutants        \-                     \-        \-        \-        \-     \-            bench failed on front end
M2      ee4ab30      top          mutants        \-                     \-        \-        \-        \-     \-            23/30 and 13/20 caught
M3      629c72c      top          mutants        \-                     \-        \-        \-        \-     \-            28/30 and 18/20 caught
B2      629c72c      top          bench          11 runs                \-        \-        \-        \-     \-            512 Gb/s, 12 cycles
S1      519969e      partition    sign-off       whole run              \-        \-        \-        \-     \-            SIGNOFF FAIL, 13 checks
S4      c3f7e5a      partition    GDS, sign-off  func, setup (signed)   +15.4     0         \-        0      0             5,406.5; SIGNOFF OPEN
S4      c3f7e5a      partition    GDS, sign-off  shift, output hold     \-        \-        -8.5      0      0             85 of 259 outputs at FF
======  ===========  ===========  =============  =====================  ========  ========  ========  =====  ============  ===========================

2. Records
==========

The runs that changed the design or the flow have a record of their own:
``eb_depth.rst`` (P1, P2), ``top_first_placement.rst`` (T1, T2) and
``mutants.rst`` (M1 to M3) and ``lanes_signoff_1.rst`` (S1 to S4).
