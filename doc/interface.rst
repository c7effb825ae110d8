==========================
Masvingo-FECRX Interface
==========================

1. Transfers and timing
=======================

The block receives 36 lanes from the PHY on the south edge and delivers a
beat stream, takes credits and exchanges configuration packets with the NoC
adapter on the north edge. The partitions talk to the top over column, lane
status and register ports on ``core_clk``. The behaviour behind the ports is
given in the Masvingo-FECRX Specification.

A valid/ready transfer takes place at a rising ``core_clk`` edge where valid
and ready are both 1. A sender holds valid and its data unchanged until the
transfer, and the block does so on ``cfg_out`` and on the ``col_`` ports. Valid
is withdrawn without a transfer only when the logic behind it enters reset.

Timing budgets are in picoseconds, as a maximum and a minimum delay. Budgets on
``core_clk`` ports are taken against the mean arrival of the core clock at its
sinks, because the NoC adapter shares the core tree and every core sink at both
levels is aimed at one arrival window. Lane data is taken against the
``rxclk_n`` pin of its partition. An asynchronous input has no budget, and it
is bounded only in the constraints.

2. Top ports
============

The ports of the top ``fecrx`` are listed below, with n from 0 to 35. The
budget column gives the input or output delay.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 18

   * - Port
     - Dir.
     - Width
     - Clock
     - Description
     - Budget, max / min
   * - ``rxclk_n``
     - in
     - 1
     - ``rxclk_n``
     - Recovered clock of lane n, 1.000 GHz within 100 ppm
     - clock
   * - ``rx_rst_n_n``
     - in
     - 1
     - asynchronous
     - Reset of lane n, active low
     - none
   * - ``rx_data_n``
     - in
     - 16
     - ``rxclk_n``
     - Word of lane n, bit 0 earliest on the wire
     - valid 400 / 60 after ``rxclk_n`` at the partition pin
   * - ``core_clk``
     - in
     - 1
     - ``core_clk``
     - Core clock, 1.0625 GHz, from the chip PLL
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
     - none
   * - ``beat_valid``
     - out
     - 1
     - ``core_clk``
     - A beat of a sent flit is present
     - output 450 / 0
   * - ``beat_data``
     - out
     - 512
     - ``core_clk``
     - Corrected data, lane n at bits 16n+15:16n for n = 0 to 31
     - output 450 / 0
   * - ``beat_side``
     - out
     - 16
     - ``core_clk``
     - Sideband bits (section 4)
     - output 450 / 0
   * - ``credit_return``
     - in
     - 1
     - ``core_clk``
     - One flit credit for each cycle at 1
     - input 500 / 0
   * - ``cfg_in_valid``
     - in
     - 1
     - ``core_clk``
     - Request word present
     - input 400 / 0
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - Request word accepted
     - output 400 / 0
   * - ``cfg_in_data``
     - in
     - 32
     - ``core_clk``
     - Request word (section 5)
     - input 400 / 0
   * - ``cfg_out_valid``
     - out
     - 1
     - ``core_clk``
     - Response or event word present
     - output 400 / 0
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - Response or event word accepted
     - input 400 / 0
   * - ``cfg_out_data``
     - out
     - 32
     - ``core_clk``
     - Response or event word (section 5)
     - output 400 / 0
   * - ``tck``
     - in
     - 1
     - ``tck``
     - Test clock, 100 MHz, shift mode only
     - clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``tck`` at every clock root, changed only while all resets
       are asserted
     - none
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - 1 shifts the scan chain, 0 in functional mode
     - input 350 / 20
   * - ``scan_in``
     - in
     - 1
     - ``tck``
     - Scan chain input
     - input 350 / 20
   * - ``scan_out``
     - out
     - 1
     - ``tck``
     - Scan chain output
     - output 641 / 0

The ``rxclk_``, ``rx_rst_n_`` and ``rx_data_`` ports are on the south edge in
PHY lane order and pass straight to the partition pins, lane n to port
n mod 9 of partition n div 9. All other ports are on the north edge.

3. Partition ports
==================

The ports of the partition ``fecrx_lanes`` are listed below, with k from 0 to
8. Port k of partition p serves lane 9p + k. The core-side budgets leave
300 ps inside the partition for an output, which is launched from a flop, and
the rest of the cycle for an input, which is registered inside.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 18

   * - Port
     - Dir.
     - Width
     - Clock
     - Description
     - Budget, max / min
   * - ``rxclk_k``
     - in
     - 1
     - ``rxclk_k``
     - Recovered clock of lane k
     - clock
   * - ``rx_rst_n_k``
     - in
     - 1
     - asynchronous
     - Reset of lane k, active low
     - none
   * - ``rx_data_k``
     - in
     - 16
     - ``rxclk_k``
     - Word of lane k
     - valid 400 / 60 after ``rxclk_k`` at this pin
   * - ``core_clk``
     - in
     - 1
     - ``core_clk``
     - Core clock
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
     - none
   * - ``col_data_k``
     - out
     - 16
     - ``core_clk``
     - Descrambled word of the head entry of lane k
     - output 641 / 0
   * - ``col_index_k``
     - out
     - 6
     - ``core_clk``
     - Beat index of the head entry, modulo 64
     - output 641 / 0
   * - ``col_valid_k``
     - out
     - 1
     - ``core_clk``
     - Head entry present
     - output 641 / 0
   * - ``col_ready_k``
     - in
     - 1
     - ``core_clk``
     - Head entry taken by the top
     - input 350 / 20
   * - ``lane_up_k``
     - out
     - 1
     - ``core_clk``
     - Level, lane k is locked and its core side is out of reset
     - output 641 / 0
   * - ``lane_fault_k``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse on a counter fault, held at 1 during the core-side lane
       reset
     - output 641 / 0
   * - ``lane_dead_k``
     - in
     - 1
     - ``core_clk``
     - Level, lane k is dead and trains
     - input 350 / 20
   * - ``lane_symerr_k``
     - in
     - 1
     - ``core_clk``
     - One-cycle pulse for each beat in which the decoder corrected an unknown
       error on lane k
     - input 350 / 20
   * - ``reg_valid``
     - in
     - 1
     - ``core_clk``
     - Register access, one cycle
     - input 350 / 20
   * - ``reg_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a write, 0 for a read
     - input 350 / 20
   * - ``reg_addr``
     - in
     - 8
     - ``core_clk``
     - Register address (section 7)
     - input 350 / 20
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - Write data
     - input 350 / 20
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - Read data, valid with ``reg_ack``
     - output 641 / 0
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - Access done, one cycle, two cycles after ``reg_valid``
     - output 641 / 0
   * - ``tck``
     - in
     - 1
     - ``tck``
     - Test clock
     - clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - As at the top
     - none
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - As at the top
     - input 350 / 20
   * - ``scan_in``
     - in
     - 1
     - ``tck``
     - Scan chain input
     - input 350 / 20
   * - ``scan_out``
     - out
     - 1
     - ``tck``
     - Scan chain output
     - output 641 / 0

The partition has one parameter, ``EB_DEPTH``, the elastic buffer depth, with
a default of 32. The top instantiates the partition without overriding it, so
the four instances are identical.

The column ports follow the transfer rule of section 1, and ``col_ready_k`` is
a registered output of the top. An entry leaves the elastic buffer at the edge
of its transfer. Its counter increments, and those of a ``lane_symerr_k``
pulse, are registered once inside the partition and reach the counters one
edge later.

A register access is one cycle of ``reg_valid`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``. The partition registers the request at its
pins, and ``reg_ack`` is 1 for exactly one cycle, two cycles after
``reg_valid``, with ``reg_rdata`` registered. ``reg_rdata`` carries the read
value for a read and is 0 for a write. A write takes effect at the edge that
raises ``reg_ack``. Because requests and counter increments are both
registered once, a request and an event that arrive at the pins in the same
cycle meet at the counter in the same cycle, with the outcomes of section 8.
The top sends ``reg_valid`` only to the partition addressed, starts at most
one access at a time and takes the answer at ``reg_ack``.

4. Beat stream
==============

``beat_valid`` is 1 for each beat of a sent flit, in flit beat order. Reading
may pause, so the beats of one flit are not always in consecutive cycles. A
dropped flit shows no beat at all. There is no backpressure. The sideband bits
are valid while ``beat_valid`` is 1 and are listed below.

======== =====================================================================
Bits     Meaning
======== =====================================================================
1:0      Flit beat number, 0 to 3
2        First beat of a flit
3        Last beat of a flit
4        Poison, on the last beat only
5        Sequence error, on the last beat only
6        A correction slot of the beat was in use (an erased lane or a located
         error), whatever its value
7        No error detection left, ``f_active`` was 4 when the beat was read
15:8     Sequence number of the flit after correction, on all four beats
======== =====================================================================

Bits 4 and 5 are 0 on the first three beats of a flit. A poisoned flit
carries no sequence error, and neither do the flits up to and including the
first unpoisoned one after link-up, which starts the sequence check
(section 6).

5. Configuration packets
========================

5.1 Requests
------------

A request on ``cfg_in`` is a header word, followed by one data word for a
write. The header is given below.

======== ============ ====================================================
Bits     Field        Value
======== ============ ====================================================
31:28    opcode       4'h1 read, 4'h2 write, other values invalid
27:22    tag          Returned in the response
21:16    reserved     0, ignored
15:0     address      Word address (sections 6 and 7)
======== ============ ====================================================

A request with an invalid opcode is one word long and is answered by a write
acknowledge with the error bit set, which carries the request's tag and
address.

5.2 Responses and events
------------------------

The words sent on ``cfg_out`` are listed below.

=================== ====================================================================
Word                Format
=================== ====================================================================
Read response       Header ``{4'h9, tag[5:0], 5'b0, error, address[15:0]}``, then one data
                    word, which is 0 on an error
Write acknowledge   One word ``{4'hA, tag[5:0], 5'b0, error, address[15:0]}``
Event               One word ``{4'hE, code[3:0], cause[7:0], 10'b0, lane[5:0]}``
=================== ====================================================================

An event reports a change of the lane map. The codes are listed below.

======= ====================== ============================================ =================
Code    Event                  Cause                                        Lane field
======= ====================== ============================================ =================
1       Lane marked dead       1 counter fault, 2 writer stall, 3 register  Lane number
                               mark, 4 lane reset, 5 index mismatch
2       Lane cleared           3                                            Lane number
3       New map in effect      0                                            ``f_active``
======= ====================== ============================================ =================

An event is generated when a lane's dead bit changes, or when a new map takes
effect, and only while CONTROL bit 0 is 1. Events generated before CONTROL bit
0 is cleared are still passed on. A mark of a lane that is already
dead and a clear of a lane that is already live change nothing and generate no
event. The lane field of a new-map event holds ``f_active`` of the map that has
just taken effect.

Each lane holds at most one pending event. The pending lane events are passed
on one a cycle, the lowest lane first, and a pending new-map event only when
no lane event is pending. They wait for ``cfg_out`` in an 8-entry queue.
A pending event is passed on only while the queue has two free entries, so no
event is dropped at the queue however long the burst. An event is lost, and
STATUS bit 5 set, in one case only: a second event of a lane arrives before the
first has been passed on. The later event replaces the earlier one. A second
new-map event replaces a pending one in the same way.

5.3 Errors and ordering
-----------------------

A request sets the error bit of its response in the cases below. It has no
effect then, except that a write to CLEAR_LO or CLEAR_HI clears the lanes that
were up.

* The address is not mapped (section 6).
* A write is made to a read-only register. STATUS is the exception, where a
  write clears bit 5 and reports no error.
* A write to CLEAR_LO or CLEAR_HI names a lane that is not up.
* The opcode is invalid.

A read of a write-only register returns 0 without error.

The words of one packet are never interleaved with those of another. When a
response and an event are both ready, the response goes first. A word is
loaded into the output register of ``cfg_out`` only when it is empty, so
``cfg_out_valid`` is 0 for at least one cycle after each transfer and the
stream carries at most one word every two cycles.

One request is handled at a time. The header is registered and decoded in the
next cycle, in which ``cfg_in_ready`` is 0. After the last word of a request,
the header of a read or the data word of a write, ``cfg_in_ready`` stays 0
until the last word of its response has been accepted on ``cfg_out``. An
access to a lane register completes in a fixed number of core cycles, whatever
the state of the lane clocks. When the output register of ``cfg_out`` is
empty, ``cfg_out_valid`` of the response rises 6 ``core_clk`` edges after the
edge that transfers the header of a lane register read, and 5 edges after
the edge that transfers the data word of a write.

No port accepts a transfer while the logic behind it is in reset
(Masvingo-FECRX Specification, section 5.3). ``cfg_in_ready``,
``cfg_out_valid`` and ``beat_valid`` are gated by the output of the core reset
synchronizer, so they are 0 from the moment ``core_rst_n`` is asserted.

6. Top registers
================

The registers of the top are listed below by word address. Bits not listed
read as 0. The RW1 registers are 32-bit wrapping counters that any write
clears, whatever the data.

================= ===================== ========= ============== ====================================================
Address           Name                  Access    Reset          Bits
================= ===================== ========= ============== ====================================================
0x0000            ID                    RO        0x4643_5258    Block identifier
0x0001            CONTROL               RW        0              [0] event enable
0x0002            STATUS                RO, W     0x0000_0010    See below
0x0003            DEAD_LO               RO        0xFFFF_FFFF    ``dead[31:0]``
0x0004            DEAD_HI               RO        0xF            [3:0] ``dead[35:32]``
0x0005            ACTIVE_LO             RO        0              Erased lanes of the active map, [31:0]
0x0006            ACTIVE_HI             RO        0              [3:0] erased lanes 35:32 of the active map
0x0007            MARK_LO               WO        none           Bit n marks lane n dead
0x0008            MARK_HI               WO        none           Bit k marks lane 32 + k dead
0x0009            CLEAR_LO              WO        none           Bit n clears lane n if it is up
0x000A            CLEAR_HI              WO        none           Bit k clears lane 32 + k if it is up
0x000B            CREDITS               RO        0              [7:0] flit credits held
0x000C            FLITS_SENT            RW1       0              Flits sent
0x000D            FLITS_DROPPED         RW1       0              Flits dropped for want of credit
0x000E            FLITS_POISONED        RW1       0              Poisoned flits sent
0x000F            SEQ_ERRORS            RW1       0              Sequence errors of sent flits
0x0010            SYMBOLS_CORRECTED     RW1       0              Unknown-error symbols corrected
0x1000 to 0x13FF  Lane space            per       per register   Section 7
                                        register
================= ===================== ========= ============== ====================================================

The STATUS bits are listed below. A write to STATUS clears bit 5 and has no
other effect.

======== ================================================================================
Bits     Meaning
======== ================================================================================
0        Link up
1        Lane-map solver busy
2        A committed map waits for its flit boundary
3        No error detection left, ``f_active`` = 4
4        Poisoning, the poison rule of the Masvingo-FECRX Specification, section 4.6,
         holds for the map that the read side uses. The bit is registered, so it
         changes one core cycle after the dead set changes or after the flit
         boundary at which a new map takes effect, whether or not a beat is read in
         that cycle. It reads 1 after reset, when all lanes are dead and the active
         map is empty.
5        An event was replaced before it was passed on (section 5.2)
10:8     ``f_active``, the number of erased lanes in the active map
======== ================================================================================

SYMBOLS_CORRECTED adds the number of unknown-error symbols corrected in each
beat that leaves the decoder, up to four per beat over its two codewords.
Erasure values do not count. Every beat read after link-up leaves the decoder,
so the count includes beats read before the first flit was framed and beats of
flits dropped for want of credit. FLITS_POISONED and SEQ_ERRORS count sent
flits only, and FLITS_SENT and FLITS_DROPPED count at the first beat of a
flit.

SEQ_ERRORS counts the sent flits that raise sideband bit 5. The expected
sequence number is checked and updated at the last beat of every framed
flit, sent or dropped, by the rules below.

#. After link-up, framed flits are not checked and set nothing until the
   first unpoisoned framed flit. That flit sets the expected number to its
   own number plus 1 and is not checked.
#. A later poisoned flit is not checked, and the expected number advances by
   1.
#. A later unpoisoned flit sets the expected number to its own number plus
   1, and raises the sequence error if its number differs from the expected
   one and the flit is sent.

The link goes down only at a core reset, which also clears this state, so
each link-up starts again at rule 1. Releases up to 1.4 set the expected
number from the first framed flit even if it was poisoned, so that a
corrupted number on that flit made the next unpoisoned flit count one false
sequence error.

7. Lane registers
=================

The lane registers are reached at word address ``0x1000 + p x 0x100 + a``,
where p is the partition (0 to 3) and a is the partition's ``reg_addr``. Bits
7:4 of a select lane k (0 to 8) or the partition registers (4'hF), and bits
3:0 select the register. Lane n is therefore at ``0x1000 + (n div 9) x 0x100 +
(n mod 9) x 0x10``. For example, the PRBS_ERR counter of lane 20 is at 0x1222.

The registers of each lane are listed below. The counters are 16-bit and
saturating, and any write clears them.

=========== =================== ========= ======== =============================================================
Offset      Name                Access    Reset    Bits
=========== =================== ========= ======== =============================================================
k, 0        LANE_STATUS         RO        0x04     [0] up, [1] core side in reset, [2] dead (``lane_dead_k``),
                                                   [3] locked, [7:4] bit offset
k, 1        MARKER_ERR          RW1       0        [15:0] entries with a marker error
k, 2        PRBS_ERR            RW1       0        [15:0] entries with a PRBS error
k, 3        SYMBOL_ERR          RW1       0        [15:0] beats with an unknown error corrected on the lane
k, 4        ALIGN_ERR           RW1       0        [15:0] alignment errors and relocks
=========== =================== ========= ======== =============================================================

The locked bit and the bit offset are synchronized from the lane clock, so
they hold their last values while that clock is stopped, except that the
locked bit falls to 0 within three core cycles of the assertion of a lane
reset or the core reset. SYMBOL_ERR
counts a beat once even if both codewords of the beat had an error on the
lane.

The registers shared by the nine lanes of a partition are listed below. Each
partition has its own copy.

=========== =================== ========= ======== =============================================================
Offset      Name                Access    Reset    Bits
=========== =================== ========= ======== =============================================================
F, 0        FAULT_THRESHOLD     RW        8        [7:0] fault events in one window above which a lane faults
F, 1        FAULT_WINDOW        RW        12       [3:0] W, window of 2^W core cycles. Values below 4 read
                                                   back as written and act as 4.
=========== =================== ========= ======== =============================================================

The fault events of a lane are the ALIGN_ERR increments of entries taken
while the lane is live (``lane_dead_k`` is 0 in the cycle of the transfer),
and the SYMBOL_ERR increments that arrive once the lane has been live for 15
core cycles. A SYMBOL_ERR increment reports a beat that the top read 11 core
cycles earlier, so no increment of a beat read while the lane was dead
counts, and neither do those of the first three beats read after a clear.
MARKER_ERR and PRBS_ERR increments never count as fault events. The counters
count every increment.

Within the lane space, a read of an offset that holds no register returns 0
and a write to it or to LANE_STATUS has no effect. The partition has no error
return, so such an access reports no error.

8. Collisions
=============

The outcome of each pair of requests that can meet on one register or
resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in one cycle
     - Outcome
   * - A register mark and a counter fault of one lane
     - One mark and one event, with the lower cause code (1).
   * - Several mark sources on one lane
     - One mark and one event, with the lowest cause code.
   * - A mark and a clear of one lane
     - The mark wins and the lane is dead afterwards. An event is generated
       only if the lane was live. The write acknowledge reports an error only
       if the lane was not up.
   * - A clear of a lane that is not up
     - Refused. The dead bit stays set and the write acknowledge reports an
       error. Other lanes named in the same write that are up are cleared.
   * - A lane reset and a clear of that lane
     - The order is free. A clear that acts while ``lane_up`` is still 1 is
       taken and the lane is then marked (cause 4), and a later one is
       refused with an error. The lane is dead afterwards.
   * - A change of the dead set during a solve
     - The solve restarts, and a committed map that waits for its flit boundary
       is cancelled. The 64-cycle bound counts from the last change.
   * - A change of the dead set in the cycle of a map flip
     - The flip takes place, with its new-map event, and the change starts a
       new solve. The poison rule covers the beats read until the next map
       takes effect.
   * - A counter read and an increment of that counter
     - The read returns the value before the increment. For a lane counter
       this holds when ``reg_valid`` and the transfer or ``lane_symerr_k``
       pulse that causes the increment are at the partition pins in the same
       cycle. For a top register the read takes the value held after the edge
       that ends its decode cycle.
   * - A counter clear and an increment of that counter
     - The increment is kept, so the counter holds the increment of that cycle
       (1 for a lane counter). For a lane counter the same cycle is taken at
       the partition pins, as for a read. A write to a top register acts at
       the edge after the one that transfers its data word.
   * - Events pending on several lanes
     - They are passed on one a cycle, the lowest lane first, and a new-map
       event after them.
   * - A second event of a lane before its first has been passed on
     - The later event replaces the earlier one, and STATUS bit 5 is set.
   * - A write to STATUS and a lost event
     - STATUS bit 5 stays 1.
   * - A read response and an event, both ready for ``cfg_out``
     - The response goes first, with both of its words.
   * - A credit return and a flit send
     - The count is unchanged. A flit finding a count of 0 is sent on the
       returned credit.
   * - A credit return at a count of 255
     - The count stays 255 and the credit is lost.
   * - A lane register access while that lane's clock is stopped
     - The access completes in its fixed number of core cycles, because all
       lane registers are on ``core_clk``. LANE_STATUS shows the last
       synchronized lock state and offset.
   * - A lane register access while that lane's core side is in reset
     - The access completes normally, and LANE_STATUS bit 1 reads 1.
   * - A write to FAULT_THRESHOLD or FAULT_WINDOW during a window
     - The new value applies from the cycle in which ``reg_ack`` is 1. The
       count of the current window is kept.
