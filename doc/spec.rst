=============================
Masvingo-FECRX Specification
=============================

1. Design
=========

Masvingo-FECRX is the receive path of one 36-lane link port of the backplane
bridge. Each lane runs at 16 Gb/s NRZ, and the PHY delivers it as 16 bits per
cycle of the lane's recovered clock, one word per beat at 1 GHz. Lanes 0 to 31
carry data and lanes 32 to 35 carry Reed-Solomon parity, so a dead or noisy
lane is rebuilt by the decoder instead of being replayed.

Four identical lane partitions align, descramble and qualify nine lanes each
and move each lane into the 1.0625 GHz core clock through an elastic buffer.
The top deskews the 36 lanes in one SRAM per lane, decodes two RS(36,32)
codewords per beat, frames 256-byte flits over four beats and drives a 512-bit
beat stream with 16 sideband bits to the NoC adapter. One 64-byte beat leaves
per lane-clock cycle (512 Gb/s), which is one flit every four cycles.
Configuration and status travel as in-band packets on a 32-bit valid/ready
stream in each direction.

The design is built in ASAP7 as the two levels below. The lane partition is
hardened once and placed four times, and partition p serves lanes 9p to 9p + 8.

================ ================= =============================== ============== ===========================
Level            Module            Instances                       Cells          Macros
================ ================= =============================== ============== ===========================
Lane partition   ``fecrx_lanes``   ``u_lanes_0`` to ``u_lanes_3``  21,886 each    none
Top              ``fecrx``         1                               about 50,000   36 ``fakeregfile_32x46``
================ ================= =============================== ============== ===========================

The cell counts are those of the first synthesis, and section 9 compares
them with the planned sizes. The ports, registers and packet formats are
given in the Masvingo-FECRX Interface.

2. Lane format
==============

2.1 Beats, striping and flits
-----------------------------

The transmitter keeps a beat index b that advances by one each lane-clock
cycle and is the same on all lanes. Bit 0 of ``rx_data_n`` is the earliest bit
on the wire. Lane n carries symbol n of codeword 0 in bits 7:0 and symbol n of
codeword 1 in bits 15:8. A beat holds 64 bytes of data from lanes 0 to 31, and
lane n's corrected word appears at ``beat_data[16n+15:16n]``.

A flit is four beats, and flit beat k is the beat with b mod 4 = k. Bits 7:0 of
lane 0 in flit beat 0 hold the flit sequence number, which the transmitter
increments by one per flit, modulo 256. All other bytes are payload.

2.2 Keystream
-------------

Each lane is scrambled additively with a PRBS-31 keystream (x^31 + x^28 + 1,
Fibonacci form), so a bit error on the line stays one bit error after
descrambling. With state ``s[30:0]``, each keystream bit is
``new = s[30] ^ s[27]``, after which the state becomes ``{s[29:0], new}``.
Sixteen bits are generated per beat, word bit 0 first. At each beat with
b mod 64 = 0 the state is loaded with the seed of the lane before the bits of that
beat are generated, so the keystream of a beat depends only on the lane and on
b mod 64.

The seed of lane n is ``31'h12345678 + (n mod 9)``. It follows the lane's
position inside its partition because the four partitions are identical and
have no lane-number input.

2.3 Training, data and markers
------------------------------

A lane is either training or carrying data. A training lane sends the
alignment marker, unscrambled, at each beat with b mod 32 = 0, and the
keystream word itself (zero data, scrambled) on the other beats. A lane
carrying data sends data XOR keystream on each beat and sends no markers.
All lanes train at link start. Afterwards only a lane that the receiver holds
dead trains, because its data is rebuilt from parity. A lane changes mode only
at a beat with b mod 64 = 0.

The marker format is given in the table below. The sequence number is bits
10:5 of the beat index, so successive markers carry successive numbers modulo
64, and a receiver that locks on a marker learns the beat index modulo 64.

======= ===================================================
Bits    Content
======= ===================================================
15:6    ``10'b1101001110`` (0x34E)
5:0     Sequence number, ``b[10:5]``
======= ===================================================

3. Lane partition
=================

Each lane slice has a receive side on its lane clock ``rxclk_k`` and a read side on
``core_clk``, joined by the elastic buffer. The units are described below in
data-flow order.

3.1 Word alignment and marker lock
----------------------------------

The word aligner keeps a 32-bit window of the current and previous words, with
the previous word in bits 15:0. For a bit offset o from 0 to 15 the aligned word
is ``window[o+15:o]``, one cycle behind ``rx_data_k``.

The marker lock has the three states below.

HUNT
   Every cycle, bits 15:6 of the aligned word are compared with 0x34E at all 16
   offsets. On a match the lowest matching offset is taken, the offset and the
   sequence number are recorded, and the lane moves to VERIFY.

VERIFY
   Exactly 32 beats later the word at the same offset must be a marker whose
   sequence number is the recorded one plus 1, modulo 64. If it is, the lane
   moves to LOCKED and the beat index of that beat is set to
   ``{seq[0], 5'b0}``, which equals b mod 64. Otherwise the lane returns to
   HUNT.

LOCKED
   The 6-bit beat index advances by one per beat.

While the lane is dead (``lane_dead_k`` synchronized into ``rxclk_k``), each
beat with index mod 32 = 0 must be a marker with ``seq[0] = index[5]``. After
four consecutive misses the lane returns to HUNT, which is a loss of lock. A
live lane carries no markers, so this check is off and its lock is held.

3.2 Descrambler and PRBS checker
--------------------------------

The descrambler generates the keystream of section 2.2 from the seed of the lane,
reloaded when the index is 0 mod 64, and adds it to the aligned word. While the
lane is dead, the checker qualifies it. A beat with index mod 32 not 0 whose
descrambled word is not zero sets ``prbs_err`` for that beat, and a beat with
index mod 32 = 0 that is not a marker with ``seq[0] = index[5]`` (section 3.1)
sets ``marker_err``.

3.3 Elastic buffer
------------------

After lock, writing starts at the first beat with index mod 64 = 0, which is
the verifying marker itself when its index is 0, and continues on each beat. Each entry holds the 20 bits listed below.

======= ============== ===================================================
Bits    Field          Meaning
======= ============== ===================================================
19      ``first``      First entry written after this lock
18      ``sync``       Index mod 64 = 0
17      ``marker_err`` Marker check failed on this beat
16      ``prbs_err``   PRBS check failed on this beat
15:0    ``data``       Descrambled word
======= ============== ===================================================

The buffer holds ``EB_DEPTH`` entries (32, chosen in section 4.3), and the head
register one more. Its write
and read pointers are kept in binary and in Gray code, log2(EB_DEPTH) + 1 = 6
bits wide. The write side judges fullness from the Gray read pointer
synchronized through two ``rxclk_k`` flops. A beat that finds the buffer full is dropped and
the lane returns to HUNT, which counts as a loss of lock, so the read side sees
a restart. The Gray write pointer reaches the read side through three
``core_clk`` flops, one more than the core-side lane reset synchronizer
(section 5.3).

The read side keeps the head entry in a register (first-word fall-through)
that drives ``col_data_k``, ``col_index_k`` and ``col_valid_k``. An entry
leaves at a ``core_clk`` edge where ``col_valid_k`` and ``col_ready_k`` are both
1.

The read side rebuilds the beat index in a 6-bit counter. An entry with
``sync`` sets the counter to 0, and if that entry is not ``first`` and the
previous index was not 63, an alignment error is counted. Any other entry
takes the previous index plus one. Writing starts on a sync beat, so no entry
can precede the first sync entry.

3.4 Error counters and lane fault
---------------------------------

Each lane has four 16-bit saturating counters on ``core_clk``, listed below.
An entry is counted when it leaves the head register. The top pops all lanes,
dead or live, so training errors are counted too.

=============== =================================================================
Counter         Counts
=============== =================================================================
MARKER_ERR      Entries with ``marker_err``
PRBS_ERR        Entries with ``prbs_err``
SYMBOL_ERR      ``lane_symerr_k`` pulses from the decoder
ALIGN_ERR       Alignment errors, and each ``first`` entry except the first one
                after a core reset or a core-side lane reset
=============== =================================================================

Each increment (a transfer on the column port or a ``lane_symerr_k`` pulse) is
registered once before it reaches its counter, so that ``col_ready_k`` and
``lane_symerr_k`` from the top end at a flop within their port budget. Register
requests are registered at the pins in the same way (section 3.6), so the
outcome of a counter access that meets an increment is the same as if both
acted in the cycle in which they arrive at the pins.

Only the SYMBOL_ERR and ALIGN_ERR increments of a live lane count toward a
fault, and each is judged by the dead bit of the entry or beat it reports.
An ALIGN_ERR increment counts when ``lane_dead_k`` was 0 in the cycle of its
transfer. A SYMBOL_ERR increment reaches the fault monitor 11 core cycles
after the top read its beat from the deskew SRAM (edge E0 of section 4.4 to
the partition's increment register), so it counts only once ``lane_dead_k``
has been 0 for 15 cycles. Both are judged one cycle after they reach the
pins, and an increment judged in a cycle in which the lane is dead does not
count, since a fault would then change nothing. The beats of a lane that lies behind the reader
while it is dead are read a lap old and corrected as unknown errors, and
their increments arrive after a clear, so they must not count. The
increments of the first three beats read after a clear do not count either.
MARKER_ERR and PRBS_ERR are training flags and never count, because the
receive side learns of a clear through its synchronizer and keeps setting
them for a few beats after the lane has been cleared, which at link start
would mark the lane dead again at once. The counters themselves still count
every flag.

The fault monitor adds up these increments over a window of 2^W core cycles,
where W is the FAULT_WINDOW register, and the window counter is shared by the
nine lanes. The window counter runs freely from the core reset, and a window
ends at each multiple of 2^W of its count. When the count within one window exceeds the FAULT_THRESHOLD
register, ``lane_fault_k`` pulses for one cycle and the count restarts.
``lane_fault_k`` is also held at 1 while the core-side lane reset is active. A
fault on a lane that is already dead changes nothing.

3.5 Lane status
---------------

``lane_up_k`` is the lock state, synchronized into ``core_clk`` through two
flops, gated off while the core-side lane reset is active and registered. The
lock state is forced to lost before the synchronizer as soon as the write
side's reset is asserted, by either reset, so ``lane_up_k`` falls within three
core cycles even if the lane clock has stopped.

3.6 Register bus
----------------

The lane and partition registers are reached over the ``reg_`` bus from the
register block of the top. The partition registers the request at its pins
and decodes it in the next cycle, so ``reg_ack`` and ``reg_rdata`` come two
cycles after ``reg_valid`` and the address decode stays inside the partition.
All lane registers are on ``core_clk``, so an access never waits on a lane
clock. The bus timing and the registers are given in the Masvingo-FECRX
Interface, sections 3 and 7.

4. Top
======

4.1 Deskew writer
-----------------

Each lane has a writer and an SRAM, a 32-word by 46-bit one-read one-write
register file reached through the ``deskew_ram`` wrapper with both clocks on
``core_clk``. The writer pops lane n through ``col_ready_n``, a registered
output of the top. A popped entry with index i is written at address i mod 32,
with the data in bits 15:0 and the index itself in bits 21:16. Bits 45:22 are
masked off and never read. The writer keeps ``w_n``, the index after the last
entry whose SRAM write edge has passed.

The writer sets ``col_ready_n`` for the next cycle while the lane has no
head entry, or while its head entry i and the read pointer r (the index of the
next entry to read) satisfy one of the conditions below. Before link-up all
lanes pop freely. No lane is popped from two cycles before the pointer is
loaded at link-up to the cycle after the load, so that ``w_n`` holds every
popped entry when r is loaded.

* (i - r) mod 64 < 32 - P, so the entry lands in a free SRAM word.
* The head continues the lane's own writes (the lane has written an entry
  since it last came up, and (i - w_n) mod 64 is 0 or 1), the lane's side of r
  is judged, and the lane is behind the reader, so its entries are not read.
* The lane is dead, and its head does not continue its writes or its side of
  r is not yet judged. The words of a dead lane are not read.

The pop margin P is 4. It covers the ready register, the SRAM write register
and the entry popped in the cycle in which the window closes, so that no entry
is overwritten before it is read. A lane with no head stays ready, so that
the watchdog below sees a stopped lane starve.

A live lane's ``w_n`` lies 0 to 32 entries ahead of r. A dead lane lies up to
31 entries behind r (section 4.3), and one that pops freely can run further
ahead, so the 6-bit distance cannot tell the two sides apart. Each writer
therefore keeps the lane's side of r as a state, which the reader reads as
well (section 4.2). ``w_n`` and r each advance by at most one entry a cycle,
so the reader has passed the lane where (w_n - r) mod 64 goes from 0 to 63,
and a lane behind has caught up where it reaches 0. The state is set only
where the lane's range is known, as listed below.

* In the cycle after the pointer load, the lane is behind when
  (w_n - r) mod 64 >= 32. Every lane has popped freely until the pause before
  the load, every ``w_n`` is taken on the same edge, and r equals the ``w_n``
  of a live lane that followed its arrivals in the last cycle before the
  pause, normally the latest (section 4.2). A lane that follows its arrivals
  therefore lies from 31 entries behind r to 31 ahead of it (section 4.3).
* The side of a lane whose new sequence starts after link-up is judged
  against a reference lane. A new sequence starts where the lane comes up
  again after a loss of lock, a lane reset or a stopped clock, since a relock
  writes its first entry at index 0, and where a head does not continue the
  lane's writes. The judgement rests on lanes that follow their arrivals. A
  lane follows its arrivals in a cycle in which it writes an entry and has
  drained, which means that it had no head in a cycle in which it could be
  popped and that no head of it has been held since. A drained lane shows
  at most one new head a cycle, because the core runs faster than the lanes,
  and pops it at once. The entry it writes is therefore its latest arrival,
  and its ``w_n`` on the next edge is that entry's index plus one, the same
  delay as for every lane that follows its arrivals in that cycle. A lane
  whose entries have stopped (a stopped clock, a lane reset, an elastic
  buffer overflow, or a loss of lock before ``lane_up`` falls) writes
  nothing, so it never follows its arrivals, however long it stays live.
* The lane is judged once its new sequence has written an entry, from the
  ``w_n`` of an edge that comes after a cycle in which it followed its
  arrivals. The reference is the lowest-numbered live lane that is not
  behind r and followed its arrivals in that same cycle, chosen each cycle
  after link-up by the read control. On that edge the two lanes differ by
  at most 31 entries, and the reference is not behind r, so the lane is
  behind r when (w_n - w_ref) mod 64 >= 32 and (w_n - r) mod 64 >= 32. The
  distances used are those that the groups register for the reader (section
  4.2), with the reference's distance registered on the same edge, so that
  no reader pause or lag enters the judgement. They are one cycle old, so a
  lane found within two entries of r takes its side from its present
  distance, split at 32. Until it is judged, the reader takes the lane as
  behind, and while no lane qualifies as the reference the judgement waits.

The writer marks a live lane dead in three cases. The reader drops the lane
from its wait set in the same cycle, before the solver has run, so a stopped
lane clock cannot stall the other 35 lanes.

* The lane may be popped but shows no ``col_valid_n`` for 8 consecutive core
  cycles (cause 2). A healthy lane leaves a gap of one cycle in about 17,
  because the core runs 6.25% faster than the lanes.
* The reader has waited on the lane for 48 consecutive cycles (cause 2). This
  is above the 31 beats of the skew budget plus the read pipeline, so a lane
  rejoining at the far end of the skew budget is not marked.
* At read, the index stored in bits 21:16 differs from the read index, on a
  lane that the read enable waited on and that is live and not erased in the
  active map at the check (cause 5). The flit of that beat is poisoned as
  well. A lane whose clear acts after the enable was formed is not judged on
  that read, because the enable did not wait on it. This is a safety net for
  the read enable rule of section 4.2.

4.2 Deskew reader and link-up
-----------------------------

The read pointer r is kept in nine copies, which are loaded together at
link-up and advance on the same registered enable. A central copy marks the
flit boundaries and numbers the beats. Beside each group of nine SRAMs, one
copy drives the read addresses and the distance logic of the group, and a
second one serves the window checks of the nine writers, which halves the load
on the first. The registered enable is replicated beside each group in the
same way.

Because the enable is registered, it is loaded with the condition for the
entry after the one being read::

   en_next = link_settled & (for every waited lane n: not behind_n and (w'_n - r_next) mod 64 >= 1)
   r_next  = r + en

Here ``w'_n`` is ``w_n`` of the previous cycle, and ``behind_n`` the writer's
state (section 4.1), which is also 1 while the lane's side is not judged. A
live lane that is not behind lies 0 to 32 entries ahead of r, so its distance
compares as an unsigned number. Each group registers
``w_n - r`` a cycle early and corrects it for the last two steps of the
pointer with a three-way select, which keeps the subtractor off the enable
path. A stale ``w_n`` can only be low, so the rule errs toward waiting. The
enable waits on every live lane and on every lane whose clear acts in the
cycle in which the enable is formed, since that enable reads in the lane's
first live cycle. The clear strobes come from registers for this reason.
Other dead lanes are ignored. An entry is therefore never read before all live
lanes have written it. Reading may pause, but no index is skipped.

The link comes up the first time after a core reset that at most four lanes
are dead and each live lane has written at least one entry. The latest live
lane, the one with the smallest ``w_n`` in circular order, is then found by a
scan of the 36 lanes at one lane a cycle, which takes up to 40 cycles. Every
``w_n`` is taken on the same ``core_clk`` edges, so two lanes that follow
their arrivals (section 4.1) differ by the skew in whole beats, at most 31
(section 4.3), and the later of two lanes is the one that the other leads by
1 to 31. The scan therefore compares two lanes only where both followed
their arrivals in the cycle before, and passes over a lane that did not. The
lane under scan and the latest lane so far are held one-hot, so each lane's
``w_n`` is gated by its own select bit and only an OR of the gated values
crosses the die. r is loaded with that lane's ``w_n`` as it stands in the
cycle of the load, and ``link_up`` rises. The load takes place only if that
lane is live and followed its arrivals in the last cycle before the pause,
so that its ``w_n`` holds its latest arrival. Otherwise the scan starts again
48 cycles after its end, which lets every lane drain the two entries of the
pause. A lane whose entries have stopped keeps a ``w_n`` that would load r
behind every lane that still follows its arrivals, and seems later than it
is. It is never compared after it stops, it fails the test at the load, and
the watchdog marks it before the next scan. Any lane that follows its
arrivals lies within 31 entries of every other, so a latest lane passed
over in a gap only lies behind r after the load, where the split of section
4.1 finds it. A healthy lane shows no head in about one cycle in 17, so
about one link-up in 17 loads about 85 cycles later.

``link_settled`` follows ``link_up`` one cycle later, because in the first
cycle the registered distances still refer to the old pointer, so reading
starts one cycle after ``link_up``. ``link_up`` stays 1 until the next core
reset.

A lane that is cleared while it lies behind the reader stalls reading until
it has caught up, which takes at most the skew budget. This is how a lane that
rejoins late is taken back without an index jump.

4.3 Skew, SRAM window and elastic buffer depth
----------------------------------------------

The specification's 30 ns of lane-to-lane skew is 30.003 beats at the fastest
lane clock (999.9 ps), so the beat indices of two lanes differ by at most 31 at
any instant. This is less than the 32 SRAM words, so a lane that locks again
lands on the same addresses as the live lanes. The aligner takes a word one
lane clock edge after its last bit, which adds up to 15/16 of a beat to a
lane's delay. Two lanes that follow their arrivals, with their ``w_n`` taken
on one ``core_clk`` edge, therefore still differ by at most 31 entries, since
30.003 + 0.94 beats is below 31 beats plus one edge. A dead lane may lie 31
entries behind the latest live lane while another dead lane leads it by 31,
which leaves one value of the 6-bit distance to spare. While it reads, r
trails the latest live lane by 2 or 3 entries (3 or 4 to its head), but when
the reader has waited on a lane that is then dropped, such as a lane whose
clock has stopped, r trails the others by that wait as well, and catches up
by only one entry in about 17 cycles. The writers therefore keep each lane's
side of r as a state and set it only from distances taken on one edge: at
the pointer load, where r equals the latest live lane's ``w_n``, and against
a reference lane (section 4.1).

The reader follows the latest live lane, and the earliest lane runs ahead of r
by the skew plus the latest lane's delay from its elastic buffer write to the
read enable. The SRAM takes only the 32 - P entries of the pop window, and the
rest waits in the earliest lane's elastic buffer. The table below adds up the
entries that buffer must hold at P = 4. Core-clock delays are turned into beats
at 941 ps a cycle against about 1 ns a beat.

============================================================== ===========
Contribution                                                   Entries
============================================================== ===========
Skew, 30 ns at 999.9 ps, rounded up                            31
Latest lane, write to read enable (3-flop Gray synchronizer,   about 8
head register, SRAM write register, SRAM write, registered
distance, look-ahead enable)
Lead of the earliest lane over r                               about 39
Less the SRAM window, 32 - P                                   -28
Excess held in the elastic buffer                              about 11
Read pointer seen late by the write side (2-flop synchronizer  about 3
and launch)
Depth needed                                                   about 14
============================================================== ===========

Gray-coded pointers change one bit per step only if the depth is a power of
two, since a depth of 12 breaks the code at its wrap. The smallest power of
two that holds 14 entries is 16, which is therefore the minimum. A depth of 8,
the low end of the range the architects accept, overflows at full skew.

Among the powers of two from 16 to 32, the depth was chosen at trial
synthesis to bring the partition nearest its planned 22,000 cells. The
partition takes 17,187 cells at a depth of 16 and 21,886 at 32, so
``EB_DEPTH`` is 32. This leaves about 18 entries (18 ns of skew) beyond the
derived need, and each unit of P above 4 would take one of them. The
worst-skew testbench run confirms that no buffer overflows.

Throughput does not depend on the depth. The core runs 6.25% faster than the
fastest lane clock, so the reader idles about one cycle in 17 and the elastic
buffers drain to their synchronizer latency between skew events.

4.4 Read pipeline and latency
-----------------------------

The read pipeline is given in the table below. A beat carries its valid bit,
index, coefficient bank and poison-at-read flag through the stages.

=========== ===============================================================
Edge        Stage
=========== ===============================================================
E0          Read address and enable into the 36 SRAMs
E1          SRAM data registered beside each SRAM, in the lane column
E2          Constant multiplies and partial syndromes per group of nine
            lanes
E3          S0 to S3 for both codewords
E4 to E8    Decoder: Forney syndromes, one- or two-error solve, GF
            inversion, Chien search, error values
E9          Syndromes with the errors removed, erasure values, broadcast of
            up to four (lane, value) pairs per codeword
E10         Correction in each lane column
E11         Flit layer: framing, sequence check, poison
E12         Beat output register
=========== ===============================================================

The latency, counted in core cycles from the read edge E0 to the edge that
presents the beat on ``beat_*``, is 12 cycles against the specification's
limit of 14, which leaves 2 cycles of margin.

The 16 data bits of each lane are delayed, corrected and registered in the
lane column above its SRAM and leave north from there. Only the partial syndromes,
64 bits per group of nine lanes, travel to the decoder at the centre, and only
the correction broadcast travels back, so the 576-bit column does not cross the
top. Poison is signalled on the last beat of a flit, so no flit is held back.

4.5 Code and decoder
--------------------

The code is defined as follows.

* GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
  alpha = 0x02.
* Lane n is at position 35 - n, with locator ``X_n = alpha^(35-n)``.
* The generator is g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3).
  The code is systematic. The message polynomial is
  m(x) = sum over n = 0 to 31 of d_n x^(35-n), and parity lanes 32 to 35 hold
  the coefficients of x^3 down to x^0 of m(x) mod g(x). A codeword c then
  satisfies c(alpha^j) = 0 for j = 0 to 3.

The syndromes ``S_j = sum over n of r_n X_n^j`` (j = 0 to 3) are formed from
the received symbols of all 36 lanes, dead lanes included. The erasures are the
f dead lanes of the active map (f = 0 to 4). Their locator is
``Lambda_e(x) = prod (x + X_i) = lam_0 + lam_1 x + ... + lam_4 x^4``, monic,
with ``lam_k = 0`` for k > f. The Forney syndromes are
``T_k = sum over i = 0 to 3-k of lam_i S_(k+i)``, of which u = 4 - f are usable
(T_0 to T_(3-f)). An unknown error of value Y at locator X contributes
``Y Lambda_e(X) X^k`` to T_k.

The decoder resolves unknown errors by the rules below, in order.

#. All usable T are zero. There is no unknown error.
#. u >= 2 and T_0, T_1 are both non-zero. A single error is tried at
   ``X = T_1 / T_0``. X must be the locator of a lane that is not erased. If
   u >= 3, T_2 must equal X T_1, and if u = 4, T_3 must equal X T_2. The value
   is ``Y = T_0 / Lambda_e(X)``.
#. u = 4 (f = 0) and rule 2 fails. Two errors are solved directly. With
   ``D = T_0 T_2 + T_1^2`` non-zero, ``s_1 = (T_0 T_3 + T_1 T_2) / D`` and
   ``s_2 = (T_1 T_3 + T_2^2) / D``. The two locators are the roots of
   x^2 + s_1 x + s_2 among the 36 lane locators (a Chien search over the
   lanes), and exactly two roots are required. Then
   ``Y_1 = (T_1 + T_0 X_2) / (X_1 + X_2)`` and ``Y_2 = T_0 + Y_1``.
#. u = 1 (f = 3) and T_0 is non-zero. The codeword is uncorrectable.
#. u = 0 (f = 4). Nothing can be detected.
#. Any other case is uncorrectable.

The erasure values are computed after the unknown errors have been removed from
the syndromes, ``S'_j = S_j + sum over l of Y_l X_l^j`` (design review finding
DR-6). For erasure slot i (0 to f - 1), ``E_i = sum over j of a_(i,j) S'_j``,
where row i of the matrix A holds the coefficients of
``L_i(x) = prod over k != i of (x + X_k) / prod over k != i of (X_i + X_k)``,
and ``a_(i,j) = 0`` for j >= f. A corrected symbol is the received symbol XOR
its value, at up to four (lane, value) pairs per codeword. An uncorrectable
codeword produces no correction and poisons its flit.

The limits of the decoder are given in the table below, with f erased lanes in the
active map and e unknown symbols in one codeword. Each pattern with
2e + f <= 4 is corrected. The code distance of 5 bounds detection beyond
that, and the testbench holds the decoder to each row.

===== ================ ==============================================================
f     Corrected        Beyond correction
===== ================ ==============================================================
0     e <= 2           e >= 3 detected only by chance
1     e <= 1           e = 2 always detected, since the distance left is 4
2     e <= 1           e >= 2 detected only by chance
3     e = 0            e = 1 always detected
4     e = 0            Nothing detected
===== ================ ==============================================================

At E9 the decoder broadcasts four slots per codeword, each with a valid bit, a
lane and a value. Slots 0 to f - 1 hold the erasures in increasing lane order,
as the solver lists them. A single error found by rule 2 takes slot f, and the
two errors of rule 3 take slots 0 and 1, the lower lane first. An
uncorrectable codeword has no valid slot. With each beat the decoder also
reports the lanes on which an unknown error was corrected in either codeword,
which become the ``lane_symerr_n`` pulses, and ``symerr_count``, the number of
unknown-error symbols corrected in the beat over both codewords (0 to 4).
Erasure values count in neither.

4.6 Lane map
------------

The dead set ``dead[35:0]`` is reset to all 36 lanes. A lane is marked dead by
the sources below, each with a cause code that the status event reports.

=========== ==================================================================
Cause       Source
=========== ==================================================================
1           Counter fault, a ``lane_fault_n`` pulse
2           Writer stall (section 4.1)
3           Register mark, a 1 written to the lane's bit in MARK_LO or MARK_HI
4           Lane reset, ``lane_fault_n`` held during the core-side lane reset
5           Index mismatch at read (section 4.1)
=========== ==================================================================

A lane is cleared by a 1 written to its bit in CLEAR_LO or CLEAR_HI. The clear
is refused unless ``lane_up`` of that lane is 1, and the refused bit stays set.
Marks and clears that meet in one cycle are resolved as the Masvingo-FECRX
Interface, section 8, gives. ``lane_dead_n`` to the partitions is ``dead[n]``.

A change of the dead set starts the lane-map solver, a sequential GF(256)
solver with one multiplier and one inverter. With at most four dead lanes it
computes f, the erasure lanes, ``lam_0`` to ``lam_4`` and A for the dead set
and commits them to the inactive coefficient bank within 64 core cycles of the
last change. The longest solve measured in the unit testbench is 52 cycles. A further change during a solve restarts it and cancels any map
that is waiting to take effect. With more than four dead lanes nothing is
built and the active map stays.

A committed map takes effect at the next flit boundary on the read side, the
next read of an entry with index mod 4 = 0. The bank bit flips for that beat
and every later one, so the erasures and their coefficients change together. A
beat uses its bank up to E12, so a commit is held back until 13 cycles after
the previous flip to keep the bank it overwrites out of the pipeline. Until the
new map takes effect, the decoder keeps the old one, and a newly failed lane is
handled as unknown symbols.

A beat read while ``f_active + 2 x popcount(dead & ~active) > 4`` poisons its
flit. A dead lane that is not yet in the active map counts as an unknown symbol
in each codeword, so the rule poisons whenever those lanes alone take a
codeword beyond 2e + f <= 4. Poisoning ends only when a sufficient map takes effect, not at
the clear that allows it (second review case 1). The rule is evaluated on each
coefficient bank's map in every cycle, and the read bank selects one of the two
results. STATUS bit 4 registers the selected result, so it follows a change of
the dead set, or a map taking effect at a flit boundary, one core cycle later. With five dead lanes and four
of them in the active map, every flit is poisoned. While ``f_active`` is 4 no
error can be detected, and STATUS bit 3 and ``beat_side[7]`` report it.

4.7 Link start
--------------

At link start all lanes train and all are dead. Once each lane
reports ``up`` in LANE_STATUS, the transmitter switches its lanes to data at a
beat with b mod 64 = 0, and the lanes to be used are cleared within 96 beats of
the switch. A lane that is still dead misses its marker each 32 beats
after the switch and loses lock at the fourth miss, after which its clear is
refused. Lanes left dead stay erased, up to four of them. A lane that
rejoins the running link is switched to data at a beat with b mod 64 = 0 and
cleared between 48 and 96 beats after that beat reaches it, so that the reader
has passed the switch. A lane rejoins only while at least one lane is live;
once every lane is dead, the link starts again after a core reset.

4.8 Flit layer
--------------

Beats read before the first flit beat 0 after link-up are dropped. The flit
beat number of a beat is ``index[1:0]``.

The credit counter runs from 0 to 255 and is reset to 0. ``credit_return`` is
registered at the pin, and each registered pulse adds one credit, saturating at
255. At flit beat 0 the flit is sent if the count plus the registered return is
above 0, and one credit is then taken. Otherwise all four beats are dropped and
FLITS_DROPPED counts one. There is no output buffer and no backpressure, so a
flit without credit is dropped and counted, not held.

A flit is poisoned if any of its four beats was poisoned at read
(section 4.6), had an uncorrectable codeword, or failed the index check.
Poison is signalled on the last beat of a sent flit, and FLITS_POISONED counts
it.

The sequence number is taken from flit beat 0, lane 0 bits 7:0, after
correction. The expected number is updated at the last beat of every framed
flit, sent or dropped, by the rules below, in order.

#. Framed flits after link-up are not checked and set nothing until the
   first unpoisoned framed flit. That flit sets the expected number to its
   own number plus 1 and is not checked.
#. A poisoned flit is not checked, and the expected number advances by 1.
#. An unpoisoned flit sets the expected number to its own number plus 1. If
   its number differs from the expected one and the flit is sent, it raises
   the sequence error on its last beat and counts in SEQ_ERRORS.

Rules 2 and 3 apply only once rule 1 has taken a flit. A flit dropped for
want of credit moves the expected number like a sent one, but raises and
counts nothing, and under rule 1 an unpoisoned dropped flit starts the
check like a sent one. FLITS_POISONED and SEQ_ERRORS count sent flits only.
The link goes down only at a core reset (section 4.2), which also clears the
sequence state, so every link-up starts again at rule 1. ``beat_valid`` is 1
for each beat of a sent flit. The sideband bits are listed in the
Masvingo-FECRX Interface, section 4.

Releases up to 1.4 apply an older rule 1, under which the first framed flit
after link-up sets the expected number to its own number plus 1 even if it
is poisoned. A corrupted number on that flit then makes the next unpoisoned
flit raise one false sequence error.

4.9 Register block
------------------

The register block takes one request at a time from ``cfg_in`` and answers on
``cfg_out``. It registers a request header and decodes it in the next cycle. A
lane register access is sent over the ``reg_`` bus of the partition addressed,
and the answer is taken at that partition's ``reg_ack``, two cycles after
``reg_valid`` (section 3.6). If no ack came within four cycles, the access
would end with a read value of 0, so no access can hang. Each access therefore
completes in a fixed number of core cycles, given in the Masvingo-FECRX
Interface, section 5.3.

Events (a lane marked or cleared, a new map in effect) are generated while
CONTROL bit 0 is 1. The lane map holds one pending event per lane and passes
them on one a cycle, the lowest lane first, and a new-map event only when no
lane event is pending. They wait for ``cfg_out`` in an 8-entry queue. The
output register of ``cfg_out`` is loaded only when it is empty, so it sends at
most one word every two cycles, and responses go ahead of events. Packet
formats, registers and ordering rules are given in the Masvingo-FECRX
Interface, sections 5 to 7, and the outcome of every collision in section 8.

5. Clocks, modes and resets
===========================

5.1 Clocks
----------

The clocks are listed below. The names are SDC clock names and port names at
both levels. Hold uncertainty is 10 ps throughout.

=============== =================================================== =========== =========== ======
Clock           Ports                                               Period      Setup       Mode
                                                                                uncertainty
=============== =================================================== =========== =========== ======
``rxclk_<n>``   ``rxclk_0`` to ``rxclk_8`` (partition),             999.9 ps    40 ps       func
                ``rxclk_0`` to ``rxclk_35`` (top)
``core_clk``    ``core_clk``                                        941 ps      30 ps       func
``tck``         ``tck``                                             10 ns       50 ps       shift
=============== =================================================== =========== =========== ======

Each lane clock comes from the CDR of the PHY at 1.000 GHz within 100 ppm, and its
period is taken at the fast end. ``core_clk`` comes from the chip PLL at
1.0625 GHz. Each lane clock is asynchronous to all other clocks. In the
testbench all lane clocks run at one rate within 100 ppm of nominal, with
independent phases, because they recover one transmitter.

5.2 Modes
---------

The two modes are given below. ``scan_mode`` changes only while all resets are
asserted.

=========== =============== ============= =====================================================
Mode        ``scan_mode``   ``scan_en``   Clocks
=========== =============== ============= =====================================================
func        0               0             ``rxclk_<n>`` and ``core_clk``
shift       1               1             ``tck`` at all flops, through a clock mux at each
                                          clock root
=========== =============== ============= =====================================================

Each level has a ``tck`` pin and clock muxes of its own.

5.3 Resets
----------

Each clock domain has an active-low reset, described below. A reset is
asserted asynchronously in its domain and released through a synchronizer
per domain.
Synchronizer outputs are held released while ``scan_mode`` is 1.

=============== ========================================================================= ==========
Reset           What it does alone                                                        Minimum
=============== ========================================================================= ==========
``core_rst_n``  Resets the core domain of the top and of the four partitions (all lanes    40 ns
                dead, link down, counters and credits 0) and holds the write sides of
                all lanes in reset.
``rx_rst_n_n``  Resets lane n's ``rxclk`` domain (lock lost, elastic buffer write side)   20 ns
                and, through a ``core_clk`` synchronizer, the core side of its elastic
                buffer. The lane is marked dead (cause 4). Other lanes and all error
                counters are untouched.
=============== ========================================================================= ==========

No port accepts a transfer while the logic behind it is in reset.
``col_valid_k``, ``cfg_in_ready``, ``cfg_out_valid`` and ``beat_valid`` are 0,
and ``credit_return`` is ignored. ``beat_valid``, ``cfg_in_ready`` and
``cfg_out_valid`` are gated by the output of the core reset synchronizer, so
they fall as soon as ``core_rst_n`` is asserted, without waiting for a clock
edge. A lane whose clock has stopped does not hold the core domain in reset.

The write side writes no entry while its reset is asserted. The reset gates
the write enable, because the pointers clear at once while the lock and write
state clear only at the next lane clock edge, and an entry written meanwhile
could be read under an older index before the core side sees the reset.

A lane reset reaches the core side through a plain two-flop synchronizer, so
its assertion is synchronous to ``core_clk`` as well as its release (second
review case 4). The read side is then reset synchronously, ``col_valid_k`` is
forced to 0 from a register and ``lane_fault_k`` is held at 1. The write
pointer is reset asynchronously, and its three-flop synchronizer, one stage
longer than the reset's, makes sure that ``col_valid_k`` is blocked before the
pointer change is seen.

Each minimum length must cover the chains of synchronizers and handshakes that
the reset clears, in the worst case where each synchronizer takes one extra
cycle. The chains are listed below, in cycles of the clock named.

+----------------+--------------------------------------------------------------+-----------+
| Reset          | Chain                                                        | Length    |
+================+==============================================================+===========+
| ``rx_rst_n_n`` | Assertion captured by the core-side synchronizer (3 core),   | 6.8 ns    |
|                | read pointer reset (1 core), reset pointer through the       |           |
|                | two-flop ``rxclk`` synchronizer (3 lane)                     |           |
+----------------+--------------------------------------------------------------+-----------+
| ``rx_rst_n_n`` | Reset write pointer through the three-flop ``core_clk``      | 3.8 ns    |
|                | synchronizer (4 core)                                        |           |
+----------------+--------------------------------------------------------------+-----------+
| ``core_rst_n`` | Dead set reset (1 core), ``lane_dead_k`` through the         | 3.9 ns    |
|                | ``rxclk`` synchronizer (3 lane)                              |           |
+----------------+--------------------------------------------------------------+-----------+
| ``core_rst_n`` | Lock state reset (1 lane), through the two-flop ``core_clk`` | 3.8 ns    |
|                | synchronizer to ``lane_up`` (3 core)                         |           |
+----------------+--------------------------------------------------------------+-----------+

Each chain must end before the domain at its far end leaves reset, and that
domain's synchronizer holds it in reset for two of its cycles after the
release. A lane reset therefore needs about 5 ns and the core reset about
2 ns. The minimum lengths are round figures well above these. A lane reset
must last at least 20 ns, so that a pulse starting in any cycle of a transfer
between the two clocks of the lane clears each chain several times over. The
core reset must last at least 40 ns, twice the lane figure, because it performs
a lane reset on all 36 write sides at once and must also reach the
synchronizers of four partitions across the top. The testbench applies
exactly these lengths.

With a lane clock stopped, a reset still resets both elastic buffer pointers
at once, because they are asynchronous-reset flops, and the lock status seen
by the core side reads lost at once (section 3.5). The write side's
synchronous state, the lock state itself included, is reset when the clock
returns, because the reset synchronizer stays asserted until two edges of the
returning clock.

5.4 Clock-domain crossings
--------------------------

The signals that cross between clocks are listed below. The first stage of
each synchronizer is a flop named ``sync_stage0``.

======================================== =========================== =============================================
Signal                                   From, to                    Synchronizer
======================================== =========================== =============================================
Elastic buffer write pointer, Gray       ``rxclk_k`` to ``core_clk`` Three flops
Elastic buffer read pointer, Gray        ``core_clk`` to ``rxclk_k`` Two flops
``lane_dead_k``, a level                 ``core_clk`` to ``rxclk_k`` Two flops
Lock state and bit offset, levels        ``rxclk_k`` to ``core_clk`` Two flops
``rx_rst_n_k`` to the core side          Asynchronous to             Two flops, assertion and release synchronous
                                         ``core_clk``
``rx_rst_n_k`` and ``core_rst_n``        Asynchronous to             Reset synchronizer, asynchronous assertion
to the write side                        ``rxclk_k``
``core_rst_n``                           Asynchronous to             Reset synchronizer, one per level
                                         ``core_clk``
``rx_rst_n_n`` to the lane map of the    Asynchronous to             Two flops, to report the mark of a lane
top                                      ``core_clk``                reset as cause 4
======================================== =========================== =============================================

The elastic buffer storage is written on ``rxclk_k`` and read on ``core_clk``
only at entries that the synchronized write pointer shows as written. The bit
offset changes only while the lane hunts, so its four bits are quasi-static.

6. Clock trees and timing budgets
=================================

6.1 Core clock
--------------

``core_clk`` enters the north edge of the top just west of the PLL keep-out.
The specification limits insertion to 600 ps from the top pin to any sink and
skew to 100 ps across both levels. The first plan gave the partition 200 ps
and the top 350 ps. The split below is taken from the built trees, with the
two shares summing to the 600 ps limit. The partition's clock report judges
its share, and measures 174.2 to 181.3 ps from the partition's pin to its
core sinks at SS (run S6).

============================================== =========== ===================
Segment                                        Share       Limit
============================================== =========== ===================
Top pin to partition ``core_clk`` pin          350 ps
Partition pin to partition sink                250 ps
Top pin to any sink, both levels                           600 ps
Arrival window of all core sinks, both levels  about 90 ps 100 ps skew
============================================== =========== ===================

A partition's sinks sit behind its clock mux, so a tree of equal leaves would
make them later than the top's (design review finding DR-9). The top
therefore feeds each partition pin earlier than its own registers, by the
measured pin-to-sink delay of the partition.

Each buffer stage costs about 40 ps at SS of its own, whatever its load, so
the tree is built with as few stages as the distances allow. The tree of the
top is built in four parts:

1. A placed trunk of BUFx16f buffers, one every 130 um or less, runs from the
   pin west along the north edge and down to the centre of the partition
   row, in a column of M7 that no supply strap crosses. It is routed on M6
   and M7 at twice the width and spacing. Wires 0.16 um wide cut the
   resistance but raised the capacitance, and gained nothing (run T20).
2. From the trunk's end an H feeds the four partition pins. Each arm is one
   buffer at the midpoint of a pair of partition pins, which drives both, so
   every partition pin sees the same buffers and the same length of wire.
3. The top's clock mux is fed from the trunk's corner on the north edge and
   stands in the middle of the top's cells above the SRAM row, where the
   register tree's root lands, and the register tree is built from its
   output by the tree builder, with the partitions and SRAMs taken off the
   net. The mux is an AO22 on the same select nets as the OA222 that
   synthesis maps it to, since the select is held in each mode. The tree
   uses BUFx12f and BUFx16f only, with the upper half of its levels at twice
   the width and spacing, and the clock gates drive their registers as
   ICGx5. Each SRAM then gets a clock buffer of its own (BUFx12f), fed from
   the net one level above the nearest leaf buffer, with delay buffers ahead
   of it where that level lies high in the tree. Behind a BUFx8 the SRAMs of
   lanes 19 to 25 saw the clock up to 83 ps after the top's register mean
   (release 1.3).
4. The means of the two levels are compared at the tree, with 219 ps added
   to the partition pins' arrival: the partition's pin-to-register delay of
   178 ps and the 41 ps by which the routed branches exceed the top's tree
   against the placement's estimate (run T20). The top's registers arrive
   from about 19 ps before their mean to 42 ps after it, and a partition's
   within 14 ps of its own, so the partitions are aimed 15 ps after the
   top's mean, and any gap from 0 to 30 ps leaves the latest arrival and the
   skew at the top's own. Outside that, a delay chain goes behind the mux
   or at the head of the arms, and the length nearest the aim stays.

The partition's core clock mux is an AO22 as well and stands at the pin
without a pin buffer, which took 45 ps from the partition's tree (run S6).
The lane clock muxes keep the OA222, since the lane data's input budget
counts from the lane clock pin.

The channels between the partitions and the band of rows under them take no
cells from global placement (soft blockages), so that no register lies far
below the tree: a lane's registers placed 55 um down a channel came 66 ps
after the top's mean.

The test clock gets its own trunk and H beside these, one row apart, and the
shift-mode balance delays each group of its registers to the latest, with
the partition's test-clock delay and the same 41 ps counted at the
partition pins. The cross-level clock report measures the result on the
routed layout at SS and FF with extracted parasitics, from the top pin to
every register and SRAM clock pin at both levels. The table below gives it
for the release layouts.

========================================== ============== ============== ============== ============== ============== ==============
Release (layout of the top)                1.8 (Q15)      1.7 (Q13)      1.6 (Q3)       1.4 (Y4)       1.3 (X25)      1.2 (U11)
========================================== ============== ============== ============== ============== ============== ==============
Insertion over both levels, SS             545.1 ps       515.6 ps       532.1 ps       512.4 ps       571.9 ps       539.0 ps
Skew over both levels, SS                  84.9 ps        75.7 ps        60.6 ps        62.2 ps        111.9 ps       80.2 ps
Insertion and skew, FF                     319.2, 51.2 ps 297.9, 48.1 ps 308.6, 39.3 ps 294.8, 37.9 ps 336.4, 74.1 ps 310.3, 44.5 ps
========================================== ============== ============== ============== ============== ============== ==============

On Q15 the report puts the top's sinks from 475.3 to 545.1 ps at SS and the
partitions' registers from 460.3 to 482.4 ps, with their mean 25.4 ps
before the top's (run R17). The tree stage's estimate put them 16.2 ps
before it, outside the window of 0 to 30 ps after the top's mean. The
stage's chain for that side is one buffer string ahead of both arms of the
partitions' H, placed at the west arm and driving both arms' first
buffers across the die: one BUFx4 there moved the partitions' mean from
471.8 to 621.7 ps (probe Q15c), so the stage kept none. A chain in each
arm would be needed. The latest sink is at the top, so the skew still
meets its limit. On Q13 of release 1.7 the partitions' registers arrived
7.7 ps after the top's mean, where the estimate had put them 26.0 ps after
it (run R16). On Y4 the latest sink was an SRAM
clock pin, which the tree stage's estimate placed 17 ps early (section 10).
A strap shift of
0.06 um on an otherwise equal layout moved the skew of U11 to 102.3 ps (run
U10).

6.2 Lane clocks
---------------

Each lane tree stays in its lane slice and is built of BUFx8 and BUFx12f
buffers. It must stay within the specification's limits of 300 ps of
insertion and 80 ps of skew at SS (``make lanes-clocks``). Lane data is
valid only 60 ps after the clock edge at the pin, so the hold margin at a
capture flop shrinks by each picosecond of clock insertion at that flop.
The 144 capture flops of ``rx_data_k`` in a partition take the tree's
arrival like the lane's other flops, and their hold is repaired with the
kit's delay cells (section 9.1), about 4.4 cells a bit. A shorter branch to
the capture flops was not tried, since the deficit would then move to the
paths from those flops into the lane's next registers, which run on the
full tree.

6.3 Gray pointer buses
----------------------

Each partition has 18 Gray pointer buses, the write and read pointers of its
nine elastic buffers, so the design has 72 (4 partitions x 9 lanes x 2
directions), each of 6 bits at ``EB_DEPTH`` = 32. Each bit must reach the
first synchronizer flop within 450 ps of its launch, measured from the clock
pin of the launching flop, and the bits of one bus must arrive within 100 ps
of each other. The spread limit is far below the 941 ps between successive
pointer values, so a synchronizer cannot sample a mix of two values beyond the
one changing bit. The 450 ps limit keeps the pointer latency within the figures
of section 4.3. Both are reported per bus, and the layout keeps each bus short
by placing both ends where the lane slice meets the core band.

6.4 Partition port budgets
--------------------------

The core-side ports of a partition, toward the top, are budgeted as below,
against the common core clock arrival of section 6.1. Outputs are launched from
flops. The ``reg_`` inputs are registered at the pins, and ``col_ready_k``,
``lane_dead_k`` and ``lane_symerr_k`` reach a flop through a few gates (the pop
of the head register, the increment registers ahead of the counters and the
fault event register), so no input path runs through a counter or a decode.

================================== =============== ===================== =================
Ports                              Direction       Inside the partition  Delay, max / min
================================== =============== ===================== =================
``col_*`` (valid, data, index),    output          300 ps                641 / 0 ps output
``lane_up_*``, ``lane_fault_*``,
``reg_rdata``, ``reg_ack``
``col_ready_*``,                   input           rest of the cycle     350 / 20 ps input
``lane_symerr_*``, ``reg_*``
inputs
``lane_dead_*``                    input           300 ps to the         150 / 20 ps input
                                                   synchronizer
================================== =============== ===================== =================

An output delay of 641 ps is the 941 ps period less the 300 ps given to the
partition. An input delay of 350 ps is the part of the cycle given to the top.
A dead mark is a level into a synchronizer, bounded at 450 ps from the core
clock's mean arrival to the first stage, of which the top keeps 150 ps.
For hold, an input may change no earlier than 20 ps after the common clock
arrival, and an output must hold until the arrival itself. Lane data is valid
from 400 ps maximum to 60 ps minimum after each ``rxclk_k`` edge, judged at the
partition pin. The top's external
budgets are given in the Masvingo-FECRX Interface, section 2.

7. Floorplan
============

7.1 Partition
-------------

The partition outline follows its first synthesis. The 21,886 cells take
4,010 um2, or 4,638 um2 with the flops that the scan swap replaces counted at
the size of their scan twins. At 58% utilization this asks for a core of
7,996 um2, which at 1.5:1 in whole rows and sites is 109.8 um by 73.2 um
(57.7%), in a die of 111.9 um by 75.3 um. After placement, with the repair
buffers in, the utilization is 59.3%. The plan's outline of 98 um by 65 um
rested on an estimate of 0.17 um2 a cell with scan, where the synthesized
cells take 0.21 um2.

Lanes 0 to 8 sit west to east in slices of about 12.2 um. A slice holds its
``rxclk`` logic in the south, its elastic buffer in the middle and its
core-side read logic in a band along the north edge. The core tree spans the
north band and each lane tree stays in its slice, so the 18 Gray buses are
short and cross the band boundary in place.

The pins are placed as listed below. The shared pins stay in the west half so
that partition 3's are not under the PLL keep-out.

================================================= ======= ===================================================
Pins                                              Edge    Place
================================================= ======= ===================================================
``rxclk_k``, ``rx_rst_n_k``, ``rx_data_k``        south   Within slice k, in PHY lane order, 18 per lane
``col_*_k``, ``lane_*_k``                         north   6.0 um column at slice k's centre, 28 per lane
``core_clk``, ``core_rst_n``, ``reg_*``, ``tck``, north   West half, 82 pins
``scan_*``
================================================= ======= ===================================================

The north edge carries 334 pins and the south edge 162, well within the
tracks of a 110 um edge.

7.2 Top
-------

The top is as wide as the partition row and its channels,
4 x 111.94 + 3 x 11.99 = 483.7 um. The partitions sit along the south edge,
lane 0 at the west, on a row band of 1.35 um between them and the die edge for
the port buffers. The PLL keep-out covers one-eighth of the width by
one-quarter of the height at the north-east corner, 60.5 um by 33.1 um, on all
layers.

The top's utilization is its cells and SRAMs over the core area above the
partition row and outside the keep-out (design review finding DR-11). The
outline is derived from the first synthesis as below. The floorplan counts each
flop that the scan swap will replace at its scan twin's size and adds the 20%
that repair and buffering added to the cell area in the first top placement
(run T1 of the run table), so that the placed layout lands at the planned 54%.

========================================================== ===============
Item                                                       Value
========================================================== ===============
Own cells at synthesis                                     7,267 um2
36 SRAMs of 6.08 um by 16.8 um                             3,677 um2
Top of the partition row (row band and partition height)   76.68 um
Height, in whole rows                                      132.3 um
PLL keep-out (one-eighth width by one-quarter height)      60.5 um by 33.1 um
Own cells as placed (run T2)                               9,730 um2
Utilization as placed, on this basis (run T2)              53.9%
Keep-out clearance above the partition row                 22.4 um
========================================================== ===============

At least 5 um of clearance is kept whatever the outline, because the
partition pins of the lanes under the keep-out route west through it to
their SRAMs (design review finding DR-10). The plan's outline of 428 um by
105 um rested on about 4,000 um2 of own cells and partitions of 98 um by
65 um.

Each lane's column stands over that lane where the keep-out allows it
(design review finding DR-8). In the partition, the core-side pins of lane k
(``col_*_k`` and ``lane_*_k``) stand in a 6.0 um column at the centre of the
lane's slice (section 7.1); place_pins packs those of slots 0 and 8 into
about 2.6 and 3.6 um of it, beside the shared pins. At the top, lane k's SRAM
stands 2.16 um above the partition row, centred over the span of those pins
and snapped down to the site grid, so that the column's wires rise straight
into it. Under the keep-out, however, the SRAMs of lanes 31 to 35 would lie
40 to 80 um from the nearest ground bump, since the bump over the keep-out
is left out (section 7.4), and the flow's drop estimate put them at 38.2 mV
against 15.75 mV (run U6; design review finding FP-1). The row therefore
ends 1.0 um west of the keep-out's blockage, the widest spacing that the
kit's rules ask beside it (on M8 and M9; 0.072 um up to M7). From the east
end, each SRAM moves west as far as the keep-out, or its east neighbour at a
least pitch of 10.8 um, asks. That leaves about 4.7 um beside each 6.08 um
macro for its halo, its pins and one strap pair. With the present pins,
lanes 0 to 13 stand over their column pins, about 12.2 um apart within a
partition and 29.1 um across a channel, and lanes 14 to 35 stand at 10.8 um,
moved west by 0.8 um (lane 14) to 56.7 um (lane 35). The floorplan check
holds each SRAM to this rule within a site and 0.1 um, and fails on one
placed away from its place.

The row is mirrored (MY), so the SRAM pins (west edge in R0) face east,
towards the partition pins of the lanes whose SRAM moved west; one
orientation for the row keeps every gap to one SRAM's pins. Each lane's
column logic (SRAM data register, delay line, correction and beat register)
is meant to stand above its SRAM. The placement holds no column in a fence:
in the first placement of this row the 12 stage clock gates of each group of
nine lanes drew the group's columns together around them, since each gate's
net was one of the few that the registers of all nine lanes shared. Global
placement therefore runs with each such gate split into one copy a lane, for
its run alone; the registers go back to their gate before detailed
placement, and the clock tree is built on the netlist as synthesized. The
columns of the lanes whose SRAM moved west still stand 25 to 90 um east of
it, drawn to the shared logic and to their partition pins (runs U7 and
U11). Partial syndromes are formed above each group of nine SRAMs and
combined at the centre.

The top's north edge carries 605 pins west of the keep-out (``beat_*``,
``credit_return``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``tck`` and
``scan_*``), about 0.70 um apiece. The 16 beat bits of lane n spread over
10.8 um of the edge centred above its SRAM. The 68 ``cfg_*`` pins stand
among the beat bits over the middle of the partitions' register-bus pins
(about 215 to 264 um), so that the register block lies as near the west
partition as the east one. The other control pins stand over the parity
lanes' SRAMs, which drive no beat bits. The 648 lane pins on the south edge
line up with the partitions' pins, and their port buffers are held where
they are first legalized, under or beside the pins.

7.3 Routing
-----------

The partition routes on M1 to M6 with its supply pins on M6. The top routes on
M1 to M7, with its power mesh on M8 and M9, and reaches the partitions' M6
pins and the SRAMs' pins through via stacks and a macro grid.

7.4 Power grid
--------------

The drops of the two levels add, so the specification's 3% static IR-drop
limit is shared as 2.5% at the top and 0.5% inside a partition, at the slow
corner (SS, 0.63 V), which is 15.75 mV and 3.15 mV. The partition's own grid
is unchanged and measured 0.30% (run W4).

The grid is sized for the currents that sign-off counts. Each SRAM is taken
at the specification's 3 mW at full rate, an estimate on an abstract model,
but sign-off adds that figure to the 5.86 mW that the SRAM's model itself
gives at the workload, so an SRAM counts 8.86 mW, three times the estimate.
The budget below uses 8.86 mW. With the specification's 3 mW alone the SRAM
row would carry a third of the current. The following table gives the
currents per rail at 0.63 V, from the top's sign-off power of run W7.

================================= ============ ============ ==================
Load                              Power        Current      Where
================================= ============ ============ ==================
36 SRAMs, 8.86 mW each            319 mW       506 mA       SRAM row, 420 um
4 partitions, 9.34 mW each (W4)   37 mW        59 mA        partition row
Top logic (W7)                    30 mW        48 mA        mostly above and
                                                            between the SRAMs
Total                             386 mW       613 mA
================================= ============ ============ ==================

The SRAM row draws 1.2 mA per um of its length on each rail, which sets the
grid. The supply comes from an area array of micro-bumps on M9 at 40 um along
the partition row and 44 um across it. The rails alternate in a checkerboard,
so that each rail has a bump every 80 um along a row and every 40 um over two
rows. The first column stands at the west edge, where the SRAM row starts,
and the three rows are centred on the die at 22.3, 66.3 and 110.3 um, so that
the SRAM row (78.9 to 95.7 um) lies between two rows of bumps 21 um and 23 um
away. No bump stands over the PLL keep-out, which leaves 18 VDD and 17 VSS
bumps. Each 16 um pad feeds every M9 strap of its rail that lies under it.

The sheet resistances are 0.463, 0.38 and 0.401 ohm per square on M5, M6 and
M7 to M9, and a cut of V4 and V5 has 11.8 ohm, of V6 and V7 8.2 ohm and of V8
6.3 ohm. The following table gives the grid. Spacing is between a VDD and the
next VSS strap, and pitch is between two straps of one rail.

======== ========== ========== ========== ========== ================================
Layer    Direction  Width      Spacing    Pitch      Use
======== ========== ========== ========== ========== ================================
M1, M2   east       0.018      \-         0.54       cell rails, every row
M5       north      0.12       0.072      3.645      core, three pairs a 10.8 um pitch
M6       east       0.288      0.096      10.8       core
M7       north      0.544      0.544      5.389      core, two pairs a 10.8 um pitch
M8       east       0.48       0.08       1.12       mesh, 86% of the layer
M9       north      0.48       0.08       1.12       mesh and bump landing
M5       north      0.216      0.264      0.96       over each SRAM, 6 per rail
M6       east       0.288      0.864      2.304      over each SRAM, 7 per rail
M7       north      0.544      0.456      2.0        over each SRAM, 3 per rail
======== ========== ========== ========== ========== ================================

Widths, spacings and pitches are in um. The core's M5 and M7 straps repeat
with the partition row: a whole number of pitches to each partition pitch
of 123.936 um, 34 on M5 and 23 on M7, about three and two pairs to the
SRAMs' least pitch of 10.8 um, with the offset that brings the pairs
nearest to the middle of the gaps between SRAMs, where the writers' cells
sit (flow/sram_straps.tcl). At a pitch of its own about one channel in five
had no pair (design review finding PG-3). The row has two pitches, about
12.2 um over the lanes and 10.8 um where it moves west, so the pairs drift
against one of them: with two M5 pairs to the pitch the cells of a gap that
no pair reached dropped 15.7 mV, 2.49% (run U7), and with three the worst
drop of the estimate is 13.0 mV, 2.06% (run U11). Some gaps still hold no
M7 pair of one rail (design review finding FP-3). Over an SRAM, each rail's 11
M4 pins meet its six M5 straps in 66 bar-via arrays, which the 0.216 um
width takes (PG-2), and M5 reaches M8 through 42 arrays to M6, 21 to M7 and
about 45 to M8. The M6 to M7 arrays take a cut pitch of 0.078 um and the M8
to M9 arrays 0.114 um, where the generator's default arrays break the cut
spacing rules. The partitions' M6 pins meet the core's M7 straps. The band of
rows under the partitions is fed only at the channels, so a soft placement
blockage keeps all cells but the port buffers out of it (PG-4).

The drop is mostly the spread of the current through M8, M9 and the core's
M7 from the bumps to the SRAM row. Each rail covers 43% of M8 and M9, about
0.94 ohm per square in each direction, and the core's M7 lowers the vertical
figure to about 0.76 ohm per square. Half of the row's 1.2 mA per um comes
from each side over about 22 um, and the rail's bumps stand 80 um apart
along each row. A network model of the mesh with these bumps gives 11.6 mV
at the worst SRAM (13.9 mV without M7), and the SRAM's stack adds about
1.3 mV at its worst pin for 14 mA, so the SRAM row is expected at about
13 mV (2.1%) against 15.75 mV. The flow's own drop analysis of the placed
layout, with the bumps as sources and the powers of the last sign-off run,
judges the grid before routing (``make top-ir-estimate``, run I1 of the run
table). The M8 and M9 mesh takes no routing, since the top routes on M1 to
M7. Over each SRAM the straps block about half of M5, 40% of M6 and 70% of
M7, and each channel between two SRAMs keeps about 300 free vertical tracks
for about 100 nets of its lane.

The grid rests on the package. The array needs micro-bumps, the two bump
rows beside the SRAM row carry about 52 mA per bump, and the drop depends on
the array's alignment to the block: 20 um further east the mesh drops about
2 mV more. These are stated as requirements in the integration notes.

8. Test
=======

All flops except the ones named below are replaced by a scan flop (SDFH) after
the floorplan. Each level has one chain from ``scan_in`` to ``scan_out``,
stitched by location and grouped by clock domain, with a lockup latch wherever
the chain passes from one domain's tree to another. At the top the chain runs
from ``scan_in`` through the chains of the four partitions, west to east, and
then through the top flops to ``scan_out``. The chains shift on ``tck`` at
100 MHz.

Once the clock tree is built, each domain's run of flops is stitched again
by clock leaf. The leaves are taken from the latest mean arrival to the
earliest in steps of 5 ps, the leaves of one step by nearest neighbour and
the flops of a leaf by nearest neighbour, so that a link runs into a leaf
clocked earlier, or at most one step later, and shift hold needs no buffer
on most links. The lockup latches, the partitions and the ports keep their
place in the chain. A step's last flop and the next step's first can stand
far apart (326 um on layout X18), so the top's slew is repaired once more
after the new order. The scan enable of each level reaches its loads (11,862
at the top and 8,944 in a partition on release 1.8) over a planned tree of
BUFx8 leaf buffers, each driving at most 48 loads of one region, joined
eight at a time by BUFx12f buffers. Both modes hold the scan enable and
mode ports by case analysis, so their nets are repaired for slew with the
case analysis lifted, since sign-off judges those slews.

In shift mode the test clock reaches each clock mux over a wire of its own
length. At each level the muxes whose registers see ``tck`` early get a delay
chain on their test clock input, so that every group of registers sees the
test clock together and the shift-mode port budgets, which count from the
mean arrival, hold at both ends of a path. The balance is made at SS. The
top's delay chain (seven BUFx4 on release 1.4) scales with the corner more
than the partitions' test clock path, so timed flat on layout Y4 the top's
registers see ``tck`` 4.5 ps before the partitions' registers on average at
SS and 24.7 ps before them at FF. These arrivals were not read again on
layout Q15, where flat timing meets the shift mode's hold by 26.6 ps at SS
and 3.3 ps at FF (run R17). The shift mode's margins of section 9.1 allow for it.

Only two shift edges capture what a test needs: the first chain flop's
capture of ``scan_in`` and the tester's strobe of ``scan_out``. Every other
data port is timed in the shift mode as well, because sign-off keeps the
hold check of every clocked port, and the layout meets it.

The scan shift simulation traces each level's chain in the final netlist from
``scan_out`` back to ``scan_in``, and takes its length and inversion from
there. With every reset asserted and ``scan_mode`` and ``scan_en`` at 1, it
shifts a pseudo-random pattern of the chain's length plus 100 bits through
the chain on ``tck`` and requires every bit back after exactly the chain's
length, with no unknown value (``make scan-sim``).

The flops below are left out of scan by name. The kit's scan flops have no
reset, so the flops that must reset without their clock running stay out, and
so do the synchronizer first stages, which sample asynchronous inputs.

========================================================== ==========================================
Flops                                                      Reason
========================================================== ==========================================
First stage of each synchronizer (``sync_stage0``)         Metastable input
Both stages of each reset synchronizer                     Asynchronous reset
Elastic buffer write pointer, binary and Gray              Asynchronous reset
Elastic buffer read pointer, binary and Gray               Asynchronous reset
========================================================== ==========================================

Clock gates are ``ICGx1`` cells with their test enable on ``scan_en``. The
elastic buffer entries and the wide registers of the top are clock-gated where they
have an enable.

9. Sizes
========

The planned sizes were about 22,000 cells per partition and 18,000 at the top,
106,000 in all, plus the 36 SRAMs, as estimates. The first synthesis gives the
figures below, with the top's own cells counted besides its 36 SRAMs and four
partitions.

======================== ============= ============= =========== ===========
Level                    Planned cells Cells         Registers   Cell area
======================== ============= ============= =========== ===========
Lane partition, each     22,000        21,886        9,018       4,010 um2
Top, own cells           18,000        50,029        11,335      7,267 um2
Block, four partitions   106,000       137,573       47,407      23,307 um2
and top
======================== ============= ============= =========== ===========

The partition lands on its plan through the choice of ``EB_DEPTH``
(section 4.3).

The planned 18,000 cells of the top did not hold its function. In syntheses of
their own the decoder takes about 18,000 cells, the lane-map solver 3,600 and
the four syndrome groups 2,900. The remaining 25,600 are the lane columns with
their read pipeline of about 6,000 register bits (16 bits over twelve stages
for each of the 32 data lanes), the 36 deskew writers, the read groups and
read control, the lane map with its events, the flit layer and the register
block. Each of these serves a function of this specification, and none was
cut, or padded out, to meet the estimate. The planned size of the top is
therefore corrected to about 50,000 cells, and the block takes about 137,600
cells at synthesis against the estimate of 106,000. The outlines of section 7
follow from these figures.

9.1 Layout cells
----------------

The layout adds the clock trees, the port buffers and the buffers and
resized gates of timing and slew repair to each synthesized netlist.
``make cell-classes`` counts each level's placed cells by class from its
final DEF, and splits the hold buffers by the pin that they serve and the
setup repair buffers by the driver of their net. The table below gives the
counts of release 1.8 (layout Q15 of the top and Q11 of the partition, run
R17) beside those of release 1.4 (layout Y4 of both levels).

=================================== ========= ========= ============== ==============
Class                               Top, 1.8  Top, 1.4  Partition, 1.8 Partition, 1.4
=================================== ========= ========= ============== ==============
Synthesized logic                   39,831    38,402    12,677         12,548
Flops and latches                   11,812    11,503    9,073          9,028
Clock tree buffers and gates        587       511       843            843
Hold buffers                        3,439     3,751     624            597
Setup repair buffers                4,320     4,373     575            946
Setup repair, remapped gates        467       388       24             19
Slew, load and length repair        5,516     4,611     314            17
Port buffers                        1,178     1,173     418            459
Tie cells                           2,522     2,522     62             61
Placed cells                        69,672    67,234    24,610         24,518
=================================== ========= ========= ============== ==============

On release 1.8 the top's hold buffers serve 39 scan inputs and 2,253 other
pins, mostly the column delay line between stages on different clock gates
and the writers' data from the partitions' column pins; the partition's
serve 16 scan inputs, 142 of the 144 lane data capture flops (3.0 buffers
each) and 166 other pins. The partition counts 418 port buffers, since 44
of its data pins have a hold buffer at the pin, which the routed repair
keeps as the pin's buffer. Most of the top's setup buffers
stand behind the kit's only full adder, FAx1, which repair can neither size
nor split (2,186 buffers behind as many adders), and behind other logic
(1,718). The
partition's slew buffers are now mostly its planned scan enable tree (293
buffers). Of the
top's 3,670 or so full adders, about 3,050 serve as three-input XORs of the
decoder's and the syndrome groups' GF(256) sums with their carry unread.
Kept out of synthesis at the top, they gave 3,600 more cells at synthesis
and no gain on the routed layout beyond the spread between two layouts of
nearly the same netlist (``runs/closure_5.rst``), so synthesis still maps
them. The top's slew, load and length buffers (5,516 on release 1.8) come from the slew
repairs after legalization and after the scan order by leaf, whose new
links cross between leaves. The partition keeps every port buffer from
global route on. On release 1.4 the tree stage's hold repair made the one of
``lane_fault_0`` a delay cell, which the hold does not take, and the repair
on global routes put a buffer between it and the pin.

Hold repair alone may use the kit's delay cells HB3xp67 and HB4xp67. Every
other step keeps them out, since free they became port buffers and slew
repair buffers. The table below, from ``scripts/hold_cells.py``, gives the
delay of one cell at 10 ps of input slew and 1 fF of load (RVT). At FF,
where hold binds, HB4xp67 gives 3.1 times the delay of BUFx2 and 2.2 times
its delay per area. With HB1xp67 and HB2xp67 free as well, the repair took
HB1xp67 for most ends, and the top needed 5,065 hold buffers instead of
3,706 (trials X16 and X18). The kit's smallest logic gates (xp and x1p drives) stay out of
synthesis and repair, so that the netlists keep the cell set whose pin
access every routed release has shown.

========== ======== ====== ====== ==========
Cell       Area um2 FF ps  SS ps  FF ps/um2
========== ======== ====== ====== ==========
BUFx2      0.0729   14.0   26.3   192
BUFx4      0.1021   18.2   34.5   179
HB1xp67    0.0583   16.2   31.9   278
HB2xp67    0.0729   24.2   49.5   333
HB3xp67    0.0875   33.2   69.3   380
HB4xp67    0.1021   43.2   90.9   423
========== ======== ====== ====== ==========

Each hold repair keeps the margin below over the 10 ps hold uncertainty of
the constraints. Before routing, hold is repaired just under 0 ps, so that
ends which meet it narrowly get no padding, and the routed repair, on every
net extracted in full in both modes at both corners, keeps the margin
between its report and sign-off's and pads only the ends that miss it.
Padding every end below the margin, its default, put 2,106 buffers on the
lane columns' and writers' registers of one layout for 49 ends that missed
(trial Y1). The shift margins rest on readings at both corners, given in
the table, and each binds at FF, where the shift hold is smallest.

================================ ============ ========== ======================================================
Repair                           Partition    Top        Reason
================================ ============ ========== ======================================================
Functional, before routing       -0.01 ps     -0.01 ps   no padding; the routed repair keeps the margin
Shift, before routing            -0.01 ps     5 ps       the top's registers are counted from the test clock's
                                                         mean over both levels in flat timing, which the top
                                                         alone does not see
Shift outputs of the top         \-           62 ps      flat timing counts their hold from a partition
                                                         register, later at FF and with less of the path in
                                                         common. The top alone read it above flat timing by
                                                         up to 50.7 ps at FF (X13; 50.6 ps on Y4) and by up to
                                                         68.3 ps at SS (Y4), where flat timing still leaves
                                                         115.5 ps
Routed, extracted wires          3 ps         4 ps       sign-off read hold 0.9 ps below the routed report in
                                                         the partition (run W19) and 1.3 ps (W20) and 0.3 ps
                                                         (trial Y2) below it at the top
Routed, shift, data inputs of    \-           12 ps      sign-off times them from the register nearest the test
the top                                                  clock's mean on its own extraction: 10.8 ps below the
                                                         routed report at ``cfg_in_valid`` (W22), and exactly
                                                         0 ps at ``credit_return`` where the report read
                                                         +2.7 ps (Y2), both at FF; at SS the three inputs read
                                                         in a side run had 61 ps and more (Y4)
Routed, shift, partition arcs    \-           derate     flat timing read the shift hold of paths out of a
                                              0.93       partition 3.4 ps below the routed report at FF (trial
                                              for 0.95   X24); 2% on arcs of about 221 ps is 4.6 ps. At SS the
                                                         same paths have over 20 ps in hand
================================ ============ ========== ======================================================

Setup is repaired after legalization, where the wires are placed. The
placer's timing-driven runs leave the top's netlist alone; kept, their
repair on the rough placement held 14,806 of release 1.2's 18,815 setup
buffers. Repair may size the scan flops up to SDFHx4, which took the
buffers behind flop outputs from 6,594 to 191. The scan enable reaches its
loads over the planned tree of section 8 (293 buffers, where slew repair
had placed 1,012). Where hold at an SRAM pin can only be met with setup
slack, the hold repair takes it and a setup repair of a few cells at a time
wins it back; left to itself, the hold repair handed the design to a full
setup repair, which added 4,785 buffers for five ends (trial X15). Each
full adder keeps its buffer. An area recovery
after the repair (``repair_timing -recover_power``) took 0.5% of the top's
cell area and 492 buffers out but put 650 in (trial X4r), and is not used.

10. Known weaknesses
====================

The design has the weaknesses below, which follow from rules stated in this
specification.

* A lane's second event before its first has been passed on replaces the
  first, which is lost and sets STATUS bit 5 (the Masvingo-FECRX Interface,
  section 5.2).
* The splits that set a lane's side of r at link-up and at a new sequence
  (section 4.1) divide a range of 31 behind to 31 ahead at 32, which leaves
  one value of margin at the late end and none at the early end of the skew
  budget (section 4.3). A write pointer synchronizer that resolves a cycle
  late can move a lane by one more entry. A lane at the early end then
  counts as behind, and after its clear the reader waits on it until the
  watchdog marks it (cause 2), which pauses reading for 48 cycles. A lane at
  the late end is not put ahead by one such entry.
* A new sequence is judged only while a reference lane exists. While the
  reader waits more than about 25 cycles for a lane cleared behind it, every
  other live lane reaches the pop window and none follows its arrivals, so a
  judgement waits until the cleared lane has caught up and serves as the
  reference. A lane cleared before it is judged is not popped freely and can
  be marked by the watchdog (cause 2). The order of section 4.7, a clear 48
  to 96 beats after the switch to data, leaves the lane judged long before.
* The link-up scan tells the later of two live lanes by a lead of 1 to 31
  entries. A write pointer synchronizer that resolves a cycle late can show
  32 at the skew budget, and r may then be loaded from the earlier lane. The
  other lanes' entries are then read before they are written, and the index
  check marks them, so the link stays poisoned until a core reset.

The verification and the layout have the weaknesses below.

* The bench does not check the correction flag of a poisoned flit when the
  active map is empty and dead lanes are not erased, because the reference
  model does not predict the decoder's attempt on those lanes' training
  words.
* Two mutants of each configuration survive its benches (runs/mutants.rst).
  Four change nothing that a port shows, or nothing that the
  specification fixes at the top's ports. The saturation of ALIGN_ERR needs
  about 2 ms of relocks, and only the counter's unit testbench reaches it.
  The runs that catch the others are further benches of the sign-off
  configurations, which do not count at a release.
* The scan shift and four-state reset simulations run the netlists without
  delays. A race between clock branches of unequal depth shows only as a
  mismatch or an unknown value there, and hold in shift mode is left to
  timing analysis.
* The partition's timing views fold its clock latency into their arcs at the
  pins, so the top's sign-off on those views can pass a path across the
  boundary that flat timing fails. Two such paths were found by flat timing
  (the resets and the dead marks) and are now bounded at the top's side of the
  pins, and flat timing is part of ``make signoff``.
* The core clock's skew over both levels is 84.9 ps at SS on release 1.8
  (layout Q15; 75.7 ps on Q13 of release 1.7, 60.6 ps on Q3 of release 1.6
  and 89.3 ps on the trial layout Q8). The aim of the partitions against
  the tree counts the routed branches' excess as a fixed 41 ps, measured on
  one layout (T20). On Q15 the tree stage put the partitions' registers
  16.2 ps before the top's mean and kept no delay chain, since its one
  chain ahead of both arms adds about 150 ps (section 6.1), and the routed
  layout put them 25.4 ps before it, outside the window of 0 to 30 ps after
  it; on Q13 they were 26.0 and 7.7 ps after it, and on Q3 of release 1.6
  8.2 and 6.8 ps before it. On Y4 the tree stage's estimate placed
  the SRAM clock pins 17 ps earlier than the routed layout, because it does
  not count their wires' routed excess. The tree's arrivals move by 10 to
  35 ps from layout to layout.
* The global route of the top ends with 0.6% of the die over the capacity
  that detailed routing can fill on release 1.8 (layout Q15, design review
  finding DR-8; 0.8% on its trial layout Q14), 0.4% on release 1.7, 0.1% on release 1.6 (0.3% and 0.7% on its trial layouts Q1
  and Q2), 0.4% on release 1.4, 0.3 to 0.6% on the trials of 1.4, 0.5% on
  release 1.3 and 1.5% on release 1.2. Detailed routing clears it with no
  violation in every run. It lies in the SRAM row, where the horizontal
  wires between the lanes' columns, the writers and the top's logic pass
  between the SRAMs.
* The test clock's balance is made at SS, and the top's delay chain scales
  with the corner more than the partitions' path: timed flat on Y4 the
  top's registers see ``tck`` 4.5 ps before the partitions' at SS and
  24.7 ps before them at FF. The shift mode's hold at the top's ports is
  measured in flat timing from a partition register, so the top alone
  reads it up to 50.7 ps better at FF and 68.3 ps better at SS. The top's
  shift repair asks 62 ps more of its outputs, and flat timing meets shift
  hold by 26.6 ps at SS and 3.3 ps at FF on Q15 (23.6 and 5.3 ps on Q13,
  20.2 and 7.4 ps on Y4). The test clock's arrivals by level were not read
  again on Q13 or Q15. A balance that
  tracks the partitions at both corners was not built.
* Sign-off times every shift data input from a reference register of its
  own. The top's routed repair asks 12 ps more of these inputs in the
  shift mode, from two readings (W22 and Y2).
* The top's routed repair takes the partitions' arcs 2% quicker than the
  design's early derate in the shift mode, since flat timing read the shift
  hold of two paths out of a partition 3.4 ps below the top's own report
  (trial X24). The factor rests on those paths of one layout.
* The routed repair pads only the ends that miss its hold margin. Its
  default also kept hold in hand at ends that met the margin among the
  SRAMs, which no check of this project or of sign-off asks for; crosstalk
  is not analysed.
* The partition's sign-off hold is +7.2 ps on releases 1.7 and 1.8 (layout
  Q11, runs W36 and W41), at SS in the shift mode from the ``col_ready_3`` pin into that
  lane's ``col_valid`` register, against +5.3 ps on release 1.6. On the
  trial layout Q9 sign-off read the hold of ``scan_in`` into the first
  lockup latch 7.0 ps short, where the routed report met it, since it times
  the input from a register of its own; the partition's routed repair now
  asks 12 ps more of ``scan_in``, from that one reading. Its functional
  setup reads 0 on Q11, on ``scan_in`` into that latch, which borrows from
  its open phase.
* The project's equivalence check of the top (``make top-equiv``) lets an x of the RTL
  take any value, because the solver reads past the ends of ``work_lam``
  and ``lam_shifted`` for terms that the decoder never uses. Under the
  strict reading the check ends without an answer.
* The run ``first_poisoned`` leads its link-ups with flits poisoned by an
  uncorrectable codeword and a corrupted number, always with credit. A
  first unpoisoned flit that is dropped for want of credit, poison from a
  dead lane or an index mismatch ahead of the first clean flit, and a
  poisoned first flit with a good number are not reached by it.
* The erasure sweep checks the detection-by-chance rows of the correction
  table against the reference model rather than an independent decoder.

