===================
Argus-PDC interface
===================

Argus-PDC takes lookups from fetch and 64-byte lines from the instruction
cache, and delivers every line to decode steering as two 32-byte windows with
a start mark and an end mark for each byte. Lookup, fetch return, snoop and
decode output are synchronous to clk_core. The AHB-Lite register slave is
synchronous to clk_fabric. The length of an instruction follows Argus-PDC
plan, section Length rules.


Ports
-----

Addresses are physical, 38 bits wide. A line address is address bits
[37:6], the cache set is bits [13:6] and the tag is bits [37:14]. Byte *i* of
a line or window is bits [8i+7:8i] of its data port.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 10 52

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 900 MHz.
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 450 MHz, from the same source as clk_core at 2:1 with
       rising edges aligned.
   * - ``rst_core_n``
     - in
     - 1
     - core
     - Synchronous active-low core reset.
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric
     - Synchronous active-low fabric reset.
   * - ``lk_valid``
     - in
     - 1
     - core
     - Lookup request.
   * - ``lk_ready``
     - out
     - 1
     - core
     - Lookup accepted when 1 with ``lk_valid``. From a register.
   * - ``lk_addr``
     - in
     - [37:6]
     - core
     - Line address of the block.
   * - ``lk_offset``
     - in
     - [5:0]
     - core
     - Entry offset in the block, used when ``lk_seq`` is 0.
   * - ``lk_mode``
     - in
     - [1:0]
     - core
     - Code mode of the block (table Modes).
   * - ``lk_seq``
     - in
     - 1
     - core
     - 1 when the block follows the previous lookup's block in program
       order, 0 after a redirect.
   * - ``lk_end``
     - in
     - 1
     - core
     - Level without handshake. 1 when the stream of the last accepted lookup
       has no sequential successor (section Transfers).
   * - ``fr_valid``
     - in
     - 1
     - core
     - Fetch return.
   * - ``fr_ready``
     - out
     - 1
     - core
     - Fetch return accepted when 1 with ``fr_valid``. From a register.
   * - ``fr_addr``
     - in
     - [37:6]
     - core
     - Line address, equal to the answered lookup's ``lk_addr``.
   * - ``fr_mode``
     - in
     - [1:0]
     - core
     - Equal to the answered lookup's ``lk_mode``.
   * - ``fr_page_cross``
     - in
     - 1
     - core
     - 1 on a line that continues the previous line across a 4 KB page
       boundary.
   * - ``fr_data``
     - in
     - [511:0]
     - core
     - The 64 bytes of the line.
   * - ``sn_valid``
     - in
     - 1
     - core
     - Snoop invalidate. Never refused, at most one a cycle.
   * - ``sn_addr``
     - in
     - [37:6]
     - core
     - Line address to invalidate.
   * - ``dc_valid``
     - out
     - 1
     - core
     - Window to decode steering. From a register.
   * - ``dc_ready``
     - in
     - 1
     - core
     - Window taken when 1 with ``dc_valid``. Goes only into registers.
   * - ``dc_bytes``
     - out
     - [255:0]
     - core
     - The 32 bytes of the window.
   * - ``dc_start``
     - out
     - [31:0]
     - core
     - Bit *i* is 1 when an instruction starts at byte *i*.
   * - ``dc_end``
     - out
     - [31:0]
     - core
     - Bit *i* is 1 when an instruction ends at byte *i* (its last byte).
   * - ``dc_addr``
     - out
     - [37:0]
     - core
     - Byte address of window byte 0, the line address followed by the
       window number and five zero bits.
   * - ``dc_mode``
     - out
     - [1:0]
     - core
     - Mode of the block.
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - AHB-Lite slave select.
   * - ``ahb_haddr``
     - in
     - [11:0]
     - fabric
     - Byte address of the register.
   * - ``ahb_htrans``
     - in
     - [1:0]
     - fabric
     - Transfer type. NONSEQ and SEQ are transfers, IDLE and BUSY are not.
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - [2:0]
     - fabric
     - Transfer size. Only word (010) is supported.
   * - ``ahb_hburst``
     - in
     - [2:0]
     - fabric
     - Ignored.
   * - ``ahb_hprot``
     - in
     - [3:0]
     - fabric
     - Ignored.
   * - ``ahb_hmastlock``
     - in
     - 1
     - fabric
     - Ignored.
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Bus ready. An address phase is taken only when it is 1.
   * - ``ahb_hwdata``
     - in
     - [31:0]
     - fabric
     - Write data, in the data phase.
   * - ``ahb_hrdata``
     - out
     - [31:0]
     - fabric
     - Read data, from fabric registers only.
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - 0 in the first cycle of an ERROR response, else 1.
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable and the test enable of every clock gate. 0 in
       functional operation.
   * - ``scan_in``
     - in
     - [15:0]
     - shift
     - Chains 0 to 14 are core chains, chain 15 is the fabric chain.
   * - ``scan_out``
     - out
     - [15:0]
     - shift
     - Chain outputs. Tied to 0 in the RTL, connected when the flow stitches
       the chains.

.. list-table:: Modes
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Code
   * - 00
     - 16-bit
   * - 01
     - 32-bit
   * - 10
     - 64-bit
   * - 11
     - Reserved, decoded as 64-bit.


Transfers
---------

A transfer on ``lk_``, ``fr_`` or ``dc_`` takes place at a rising clk_core
edge at which valid, ready and ``rst_core_n`` are all 1. The sender holds
valid and keeps its payload stable until the transfer, and the block keeps
this rule on ``dc_`` too. A ready may change at any edge. The ready outputs and
``dc_valid`` come from registers, and ``dc_ready`` goes only into registers, so
no output depends combinationally on an input. A ready may fall when the
queues behind it are full, during a snoop and during a core reset, and tests
must not rely on its timing beyond the bounds in section Latency and
throughput.

Every accepted lookup is answered by exactly one fetch return, in lookup
order, and a fetch return is offered only after its lookup was accepted at an
earlier edge. ``fr_addr`` and ``fr_mode`` equal the lookup's. A sequential
block is in the same mode as its predecessor. The block relies on these rules
of the front end and does not check them.

A snoop is taken at every edge at which ``sn_valid`` and ``rst_core_n`` are 1.
The instruction cache sends a snoop before any fetch return that carries the
changed bytes. A lookup accepted after the snoop's edge is answered with the
changed bytes. The fetch return of a lookup accepted at or before that edge
may still carry the old bytes. A lookup accepted at the snoop's own edge is
treated as accepted before the snoop.

``lk_end`` tells the block that a stream has ended. The front end raises it
only when every accepted lookup has had its fetch return accepted and the
last stream has no sequential successor, for example because the next page
has no translation. It lowers ``lk_end`` no later than the edge at which it
next raises ``lk_valid``. Section Windows and marks gives its effect, which is
limited to windows held for a stitch.

The block delivers two windows for every block, window 0 (bytes 0 to 31) and
then window 1 (bytes 32 to 63), and it delivers the blocks in lookup order.


Windows and marks
-----------------

Mark rules
~~~~~~~~~~

The marks depend only on the bytes delivered, the modes and the lookup
attributes. Hits, misses, fills and snoops never change them, and every window
is checked against the reference model whatever the cache did.

1. A stream starts with a redirect block (``lk_seq`` 0), whose entry is
   ``lk_offset``, and continues with sequential blocks (``lk_seq`` 1). The
   first block after a core reset starts a stream even when ``lk_seq`` is 1,
   with ``lk_offset`` as its entry.
2. The entry of a sequential block is its carry, which is the position after
   the last byte of the previous block's last instruction, less 64. It is 0
   when that instruction ends at byte 63 and at most 14 otherwise.
3. Starts are the entry and then each start plus its length, while inside the
   block.
4. Ends are the start plus the length, less one, of every start whose
   instruction ends inside the block. A sequential block with a carry *c*
   above 0 also has an end mark at byte *c* − 1, the end of the instruction
   that crosses into it.
5. No mark lies below the entry, apart from that crossing end mark.
6. The crossing instruction of block *k* starts in block *k* and ends in
   block *k* + 1, which is sequential. Its start mark is in block *k* and its
   end mark in block *k* + 1.
7. When the block after block *k* is a redirect, or the stream ends by
   ``lk_end``, the crossing instruction's start mark is cleared in block *k*,
   and it has no end mark.
8. Window marks are the block marks split at byte 32. A block whose entry
   lies in window 1 delivers window 0 with no marks.

Hold and release
~~~~~~~~~~~~~~~~

The window that holds a crossing start waits in the output stage, with
``dc_valid`` low, until the next fetch return is accepted, unless the next
line is already queued. The windows after it follow in order. Let *t* be the
edge that accepts the next fetch return.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Next event
     - Outcome
   * - Fetch return of a sequential lookup accepted at *t*
     - The held window leaves with all its marks by *t* + 2. The crossing end
       mark and the carry go into the first window of the new block.
   * - Fetch return of a redirect lookup accepted at *t*
     - The held window leaves by *t* + 2 with the crossing start cleared, and
       the stitcher is emptied.
   * - ``lk_end`` first sampled 1 at edge *e*, with the next line not
       accepted by *e*
     - The held window leaves by *e* + 2 with the crossing start cleared, and
       the stitcher is emptied.
   * - ``lk_end`` sampled 1 at or after the last accepted lookup when a
       window with a crossing start reaches the hold point, with its next
       line not accepted
     - The window is not held and leaves with the crossing start cleared.

``lk_end`` acts only on a window whose next line has not been accepted by the
edge that samples it. A fetch return accepted at or before the edge that first
samples ``lk_end`` at 1 gives the outcome of its own row, also when both fall
on one edge, so a sequential next line keeps the crossing start. Because the
front end raises ``lk_end`` only after every accepted lookup has had its fetch
return (section Transfers), the window on which it acts has no next lookup.

"Leaves by *n*" means that ``dc_valid`` is high just after edge *n* at the
latest, given ``dc_ready`` at 1. While a window is held, STATUS bit 1 reads 1
and STITCH_WAITS counts. These are the stitch-wait cycles that the throughput
figure leaves out.

The block that completes a stitch leaves its first window by *t* + 5 when it
hits and by *t* + 6 when it misses, and its second window one cycle later,
where *t* is the edge that accepts its fetch return and its lookup was accepted
by *t* − 2. The same bounds hold for a sequential block whose predecessor was a
confirmed hit with a crossing instruction, whether or not the predecessor's
window was held, because the crossing is then completed from the stored marks.
They assume ``dc_ready`` at 1 and no snoop or walk. A hit here is a confirmed
hit whose item has no no-fill bit, as in section Latency and throughput.

Stepping B0 holds no window whose crossing start lies in the last line of a
4 KB page (``dc_addr`` bits [11:6] all ones), because the next line may then
wait for a new translation. A window that A0 would hold there is sent twice
instead. The first send leaves as soon as the window reaches the hold point,
with all its marks but the crossing start. The second send has the
``dc_bytes``, ``dc_addr`` and ``dc_mode`` of the first, the crossing start as
the only bit of ``dc_start``, and ``dc_end`` at 0. No other window comes
between the two sends, and window 0 of the next block follows the second send
with the crossing end mark and the carry. Decode steering therefore gets every
start mark and every end mark once, and the instructions that end inside the
window only in the first send. A page-end window whose next line is already
queued when it reaches the hold point is not held in A0 either, and B0 sends
it once, as A0 does. Two windows in a row with the same ``dc_addr`` are always
the two sends of one window, because every block sends window 0 and then
window 1. Crossings inside a page are held as in A0.

A window sent early gets its second send exactly when the block keeps its
crossing start under section Mark rules, that is, when the next block is
sequential. After a redirect or ``lk_end`` the first send has already carried
the final marks of the window.

.. list-table:: Stepping B0, a crossing start in the last line of a page
   :header-rows: 1
   :widths: 40 60

   * - Next event
     - Outcome
   * - Next line already queued when the window reaches the hold point
     - Not sent early. The window is sent once, with all its marks when the
       next lookup is sequential and with the crossing start cleared after a
       redirect, as in A0.
   * - Fetch return of a sequential lookup accepted at *t*
     - The second send leaves by *t* + 2. The crossing end mark and the
       carry go into the first window of the new block.
   * - Fetch return of a redirect lookup accepted at *t*
     - No second send. The stitcher is emptied by *t* + 2.
   * - ``lk_end`` first sampled 1 at edge *e*, with the next line not
       accepted by *e*
     - No second send. The stitcher is emptied by *e* + 2.
   * - ``lk_end`` sampled 1 at or after the last accepted lookup when the
       window reaches the hold point, with its next line not accepted
     - The window is sent once with the crossing start cleared, as in A0.
   * - ``dc_ready`` low during the first send
     - The first send stays on the port unchanged until it is taken. If the
       next line was accepted meanwhile, the second send leaves just after
       the edge that takes the first.
   * - ``dc_ready`` low during the second send
     - The second send stays on the port unchanged until it is taken.
   * - Snoop of the window's line or of the next line before the second send
     - The second send carries the bytes of the first. Every block of the
       snooped line in flight gets the no-fill bit (section Snoop against
       later stages).
   * - Core reset before the second send
     - No second send. A first send not yet taken is dropped with the other
       windows (section Resets).

In B0 the wait for a second send is the stitch wait. STATUS bit 1 reads 1 and
STITCH_WAITS counts in every cycle from the edge that takes the first send up
to the edge after which the second send is on the port, or up to the edge
after the one that accepts the redirect's fetch return or first samples
``lk_end`` at 1. A cycle with the first send on
the port is a window and not a stitch wait. STATUS bit 2 reads 0 while a
second send is owed. WINDOWS counts both sends. The fill of the block waits
for the second send or its cancellation (section Fills and replacement). The
bounds above for the block that completes the stitch hold in B0 too, with the
second send inside them.

B0 changes the outcome of the A0 testbench in two ways. A run in which a
page-end window reaches the hold point before its next line is queued
receives second sends (``test=crossings``, ``page_stitch``, ``latency``,
``ahb`` and ``fills`` among the runs of the testbench), and in
``test=latency`` the page-end window of the stitch cases leaves at once
instead of being held. The B0 testbench takes a first send without the
crossing start as the first of two sends, checks in every window that no mark
of a block is sent twice, and covers the cases of the table above in
``test=latency``.

Examples
~~~~~~~~

The examples are in 64-bit mode. Bytes that are not reached are CC.

*Crossing instruction.* A redirect lookup enters line 0x80 (byte address
0x2000) at ``lk_offset`` 0x38, and the next lookup is its sequential
successor, line 0x81. Line 0x80 holds ``48 8B 05 10 00 00 00`` at 0x38
(7 bytes) and ``E8`` at 0x3F. Line 0x81 holds the rest of the call,
``00 01 00 00``, at bytes 0 to 3, then ``C3`` at byte 4, ``0F 1F 44 00 00`` at
bytes 5 to 9, and ``90`` from byte 10 to the end. The call crosses the line
end, so the carry into line 0x81 is 4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``dc_addr``
     - ``dc_start``
     - ``dc_end``
     - Note
   * - 0x2000
     - 0x00000000
     - 0x00000000
     - Below the entry.
   * - 0x2020
     - 0x81000000
     - 0x40000000
     - Starts at bytes 24 and 31, end at 30. Held until line 0x81 is
       accepted, unless it was already queued.
   * - 0x2040
     - 0xFFFFFC30
     - 0xFFFFFE18
     - End of the call at byte 3, then starts at 4, 5 and 10 to 31.
   * - 0x2060
     - 0xFFFFFFFF
     - 0xFFFFFFFF
     - One-byte instructions.

*Redirect.* The same line 0x80 is followed by a redirect lookup of line 0x140
(byte address 0x5000) at ``lk_offset`` 0x10, whose bytes are all 90. Window
0x2020 is held until the fetch return of line 0x140 is accepted and then
leaves with the call's start cleared, ``dc_start`` 0x01000000 and ``dc_end``
0x40000000. Window 0x5000 has ``dc_start`` and ``dc_end`` 0xFFFF0000.

*Page end in B0.* The crossing example is repeated with its lines at 0xBF
(byte address 0x2FC0), the last line of a page, and 0xC0, whose fetch return
has ``fr_page_cross`` set. Line 0xC0 is not yet queued when window 0x2FE0
reaches the hold point. Had it been queued, window 0x2FE0 would be sent once,
as in the crossing example.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``dc_addr``
     - ``dc_start``
     - ``dc_end``
     - Note
   * - 0x2FC0
     - 0x00000000
     - 0x00000000
     - Below the entry.
   * - 0x2FE0
     - 0x01000000
     - 0x40000000
     - First send, without the call's start. Not held.
   * - 0x2FE0
     - 0x80000000
     - 0x00000000
     - Second send, once line 0xC0 is accepted.
   * - 0x3000
     - 0xFFFFFC30
     - 0xFFFFFE18
     - End of the call at byte 3.
   * - 0x3020
     - 0xFFFFFFFF
     - 0xFFFFFFFF
     - One-byte instructions.

*Stream end.* A redirect lookup enters line 0xBF (byte address 0x2FC0), the
last line of a page, at ``lk_offset`` 60. Byte 60 is ``C3`` and bytes 61 to
63 are ``48 8B 05``. The next page has no translation, so the front end
raises ``lk_end`` once the line's fetch return is accepted. Window 0x2FE0
leaves with ``dc_start`` and ``dc_end`` both 0x10000000, the start at byte 29
cleared. Without ``lk_end`` it would wait for a fetch return that never comes.
In B0 the window is not held. It leaves with the same marks as soon as it
reaches the hold point, and ``lk_end`` only ends the wait for a second send.


Latency and throughput
----------------------

The bounds hold without contention, that is, with the pipeline empty,
``dc_ready`` at 1, and no snoop, walk or stitch wait. *t0* is the edge that
accepts the request, and "leaves by *n*" means that ``dc_valid`` first goes
high just after edge *t0* + *n* at the latest.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Case
     - Leaves by
     - Condition
   * - Hit, window 0
     - *t0* + 4
     - *t0* accepts the lookup. The fetch return is accepted by *t0* + 2.
       The hit is confirmed and its no-fill bit is clear.
   * - Hit, window 1
     - *t0* + 5
     - As above.
   * - Miss, window 0
     - *t0* + 6
     - *t0* accepts the fetch return. Also for a refuted hit, and for a hit
       whose item got the no-fill bit.
   * - Miss, window 1
     - *t0* + 7
     - As above.

A miss behind hits, looked up on consecutive edges from an empty pipeline,
leaves its window 0 by *t0* + 6, where *t0* accepts its fetch return, or by
the edge that takes the window ahead of it if that is later.

With lines returned back to back and ``dc_ready`` always 1, the block delivers
one window per cycle, hit or miss, except in stitch-wait cycles and where a
miss's line is accepted fewer than six cycles before its first window is due,
as after one or two hits from an empty pipeline. In B0 a
second send takes a cycle of its own. It follows a stitch wait, because a
page-end window whose next line is queued is sent once. The workload, whose
blocks cross out of the last line of a page 41 times, has its next lines
queued in time and sends no window twice. The workload run prints
``FIGURE window_rate_pct N``, the windows delivered per 100 cycles between the
first and the last window out, with the stitch-wait cycles left out and the
second sends not counted. The specification's limit is at least 100. The
testbench measures the latency bounds in ``test=latency`` and the rate in
``test=workload``, and the measured figures are recorded in runs/.


Fills and replacement
---------------------

The mark cache has 256 sets of four ways, and the set of a block is bits
[13:6] of its line address. A block is a line address with a mode, so one line
looked up in two modes takes two ways. Which blocks a set keeps decides which
lookups hit, and so HITS and MISSES.

A block that the decoders marked is filled after its second window leaves the
merge stage. The fill waits in one of two fill entries and then in the fill
register, which writes it in a cycle in which no walk, snoop or lookup uses
the SRAM port. A fill moves from its entry to the fill register as soon as the
register is free, so up to three fills can wait at once, and a fill that finds
both entries busy is dropped. A fill waits for nothing but the SRAM port and
the fills ahead of it, with two exceptions. The fill of a block whose second
window is held for a stitch waits until the stitch completes or is abandoned,
because its page-stitch bit depends on the next line. In B0 the fill of a
block whose window 1 was sent early waits in the same way, until the second
send is on the port or a redirect, ``lk_end`` or a core reset cancels it.
Fills behind it wait too. A fill is also not written in the cycle after a
lookup of its set used the SRAM port, nor two cycles after one of its set that
hit, because that lookup's touch of the tree (below) is not known before then.

A block is page-stitched when an instruction crosses from it into the next
block of its stream and that block's fetch return has ``fr_page_cross`` set
(the block that holds the crossing start), or when its own fetch return has
``fr_page_cross`` set and its carry is above 0 (the block that holds the
crossing end). Both blocks are page-stitched whether the next line was
already queued or the stitcher waited for it. A crossing start cleared by a
redirect or by ``lk_end``, and a page end at which the last instruction ends
at byte 63, make no page stitch. A0 fills page-stitched blocks like any other
and counts them in PAGE_STITCH. In ECO 2 and B0, CTRL.fill_block drops their
fills (section Registers).

Each set has a 3-bit tree pseudo-LRU, which points to the victim.

.. list-table:: Replacement tree of a set
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - root
     - 0: the victim is way 0 or 1. 1: the victim is way 2 or 3.
   * - left
     - 0: way 0 is the victim of ways 0 and 1. 1: way 1 is.
   * - right
     - 0: way 2 is the victim of ways 2 and 3. 1: way 3 is.

A way is touched when the way select of a lookup finds a hit in it, whether or
not the merge stage confirms the hit, and when a fill is written into it.

.. list-table:: Touch
   :header-rows: 1
   :widths: 20 20 20 40

   * - Way touched
     - root
     - left
     - right
   * - 0
     - 1
     - 1
     - unchanged
   * - 1
     - 1
     - 0
     - unchanged
   * - 2
     - 0
     - unchanged
     - 1
   * - 3
     - 0
     - unchanged
     - 0

A fill goes into the way in which its lookup found the block, which happens
only for a refuted hit. A fill whose lookup found a way with the block's tag
and mode but a parity error goes into that way. Any other fill goes into the
victim, the way that the tree of its set points to after every lookup and fill
of the set that used the SRAM port before it. This holds however close together the requests are. Fills of
one set written on consecutive cycles, or two or three cycles apart, take the
victims in turn, so that four of them take four different ways, and a fill
written just after a hit of its set takes the victim that the hit leaves. The
victim is replaced whether or not it is valid. A walk clears the three bits of
every set. After a walk, fills of four new blocks of one set take ways 0, 2, 1
and 3, and a fifth new block replaces the first of them, unless a hit touched
the first in between. The testbench checks the rule over all 256 sets in
``test=fills``, and there also with fills of one set written 1, 2 and 3 cycles
apart, with a hit that reaches the SRAM port one cycle ahead of a waiting
fill of its set, and with the refill of a block whose parity bit was inverted
in a full set.


Registers
---------

The registers are reached through the AHB-Lite slave on clk_fabric, with word
transfers at word-aligned offsets of ``ahb_haddr``. Every register that AHB
reads is a fabric register. Counters and status are core registers, and their
fabric copies follow them at every fabric edge outside a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x00000001
     - Control (table CTRL).
   * - 0x004
     - STATUS
     - RO
     -
     - Status (table STATUS).
   * - 0x008
     - ID
     - RO
     - 0x41504443
     - Constant.
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - Lookups accepted.
   * - 0x014
     - HITS
     - RO
     - 0
     - Lookups whose way select found a valid matching way, before
       confirmation.
   * - 0x018
     - MISSES
     - RO
     - 0
     - Lookups that found none, including lookups during a walk, while
       disabled, and with a parity error in any way of the set, even when
       another way matches.
   * - 0x01C
     - FILLS
     - RO
     - 0
     - Mark fills written to the SRAMs.
   * - 0x020
     - FILL_DROPS
     - RO
     - 0
     - Fills dropped for a no-fill bit, a duplicate of a pending fill entry,
       both fill entries busy, or CTRL.enable at 0 when the fill reaches the
       SRAM port. In ECO 2 and B0 also fills that CTRL.fill_block drops.
   * - 0x024
     - SNOOPS
     - RO
     - 0
     - Snoops taken.
   * - 0x028
     - PARITY
     - RO
     - 0
     - Parity errors found by lookups.
   * - 0x02C
     - PAGE_STITCH
     - RO
     - 0
     - Fills of page-stitched blocks written to the SRAMs.
   * - 0x030
     - WINDOWS
     - RO
     - 0
     - Windows transferred on ``dc_``.
   * - 0x034
     - STITCH_WAITS
     - RO
     - 0
     - Core cycles in which a window was held for a stitch, and in B0 the
       cycles in which a second send is owed (section Hold and release).
   * - 0x038
     - REFUTED
     - RO
     - 0
     - Hits that the merge stage refuted because the actual entry was
       neither the stored entry offset nor above it on a stored start mark.

Offsets 0x00C and 0x03C to 0xFFC are not mapped.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 12 12 66

   * - Bit
     - Name
     - Reset
     - Function
   * - 0
     - enable
     - 1
     - When 0, every lookup misses and gets the no-fill bit, and no fill is
       written. Snoops and walks invalidate as usual.
   * - 1
     - flush
     - 0
     - Writing 1 starts a flush. Reads 0.
   * - 2
     - fill_block
     - 0
     - ECO 2 and B0. When 1, fills of page-stitched blocks are dropped
       (below). In A0 the bit reads 0 and ignores writes.
   * - 31:3
     -
     - 0
     - Read 0, writes ignored.

CTRL.fill_block is the errata workaround of ECO 2, which B0 carries. While it
is 1, the fill of a page-stitched block (section Fills and replacement) is
dropped in the fill register, where the fill meets the SRAM port and its
page-stitch bit is final. Other fills, lookups and hits are not affected.
Page-stitched blocks already in the cache stay there and hit until they are
replaced, snooped or flushed, so the bit is normally set together with a flush
(CTRL write of 0x7). After the walk of that flush no page-stitched block is in
the cache, and none is filled while the bit stays 1.

The bit acts on a fill at each core edge at which the fill is in the fill
register, with the value that the core sees at that edge (section Responses).
A page-stitched fill in the fill register at an edge that sees 1 is dropped at
that edge and is not retried, also when it entered the register earlier and
waited there for the SRAM port. A write in mid-traffic therefore divides the
fills in flight by the edge at which each leaves the fill register, not by its
lookup or by the edge at which it entered. Fills written before the core sees
the new value stay written, and every fill still in the fill register or
behind it at that edge follows the new value. Because fills are written in
lookup order, the blocks filled and the blocks dropped form two runs in lookup
order, and every block whose lookup is accepted at or after the first core
edge that sees the new value follows it. A core reset leaves the bit as it is.
A fabric reset clears it, so that page-stitched fills in the fill register
from the next clk_core edge on are written.

A CTRL write of 0xFFFFFFFC reads back as 0x00000004 in ECO 2, where A0
reads 0. This is the only outcome of the A0 testbench that ECO 2 changes (the
CTRL check of ``test=ahb``). The testbench checks the fill block in
``test=ahb``.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - A walk is running.
   * - 1
     - A window is held for a stitch, or in B0 a second send is owed.
   * - 2
     - The pipeline is empty. No lookup waits for its fetch return, and no
       line, window or fill is in flight or held.
   * - 31:3
     - Read 0.

Counters
~~~~~~~~

Each counter is a 32-bit core register that wraps and is cleared by a core
reset. It is not changed by a fabric reset. A read of a counter or of STATUS
returns the core value as it stood at most three core cycles before the edge
that takes the address phase, and never a value from before the last core
reset. SNOOPS counts a snoop one core edge after the edge that takes it, so a
read includes every snoop taken up to four core edges before the address
edge. When the pipeline is empty and no walk runs, HITS + MISSES equals
LOOKUPS. WINDOWS then equals twice LOOKUPS in A0 and ECO 2, and twice
LOOKUPS plus the second sends in B0. A fill removed by a flush or
a core reset counts neither in FILLS nor in FILL_DROPS. A parity invalidation
is not a fill. PAGE_STITCH counts only fills that are written, so in ECO 2 and
B0 a fill that CTRL.fill_block drops counts in FILL_DROPS alone, and
PAGE_STITCH does not grow while the bit is 1.

Responses
~~~~~~~~~

An address phase is taken at a clk_fabric edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1. Its response is decided at that
edge.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Response
   * - Read or write of a mapped register, word size, word aligned, core out
       of reset
     - OKAY with no wait state. Writes to RO registers are ignored.
   * - Offset not mapped
     - ERROR
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not 00
     - ERROR
   * - Any access but one to ID while ``rst_core_n`` is 0 at the address
       edge
     - ERROR, with no effect
   * - Any transfer while the fabric is in reset
     - Ignored. ``ahb_hreadyout`` stays 1 and ``ahb_hresp`` 0.
   * - IDLE or BUSY
     - OKAY with no effect.

An ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is 0 and
``ahb_hresp`` is 1. In the second, both are 1. The write data of an ERROR
write is discarded. Read data is valid in the data phase of an OKAY read.

The core sees a CTRL write from the first clk_core edge after the fabric edge
that ends the write's data phase, and a flush is taken at that core edge. A
STATUS read whose address phase is taken two or more fabric edges after that
fabric edge shows the flush's walk while it runs. A flush written in the
transfer right after another flush waits until the core has acknowledged the
first, and is taken two clk_core edges later than the rule above.


Requests that meet
------------------

The marks of every window follow section Windows and marks in every case
below. The cases differ in hits, misses, fills, latency and the counters.

Snoop, lookup and fill on one set in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM port goes to the snoop, then to the lookup, then to the fill. The
snoop writes invalid words into all four ways of the set, whatever their
tags. The lookup reads the set in the next cycle without a snoop, finds it
invalid and misses, whatever its tag. The fill waits in its entry. If it is
of the snooped line, in any mode, it has the no-fill bit and is dropped.
Otherwise it is written after the snoop and its block is valid afterwards. A
run of snoops on consecutive cycles holds lookups and fills back for its
length.

Snoop against a lookup of the same line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup accepted at or before the snoop's edge and still in flight gets the
no-fill bit, whatever its SRAM read found. Its line is delivered with marks
decoded from the bytes of its fetch return, which may be the old ones, except
for a hit near the output (section Snoop against later stages), and is not
filled. A lookup accepted after the snoop's edge is answered with the
changed bytes, misses, and is filled as usual.

Snoop against a fetch return stalled at the port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fetch return may wait at the port, with ``fr_ready`` low, holding the old
bytes of a snooped line. Its lookup was accepted before the snoop, so the
snoop sets the no-fill bit of that accepted lookup while it awaits the return.
The old bytes are delivered with marks decoded from them, and nothing is
filled. Lookups accepted after the snoop get the changed bytes.

Snoop against later stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

A line of the snooped address in the line queue, the decode stages, the result
queue, the held window, a fill entry or the fill register gets the no-fill
bit. A queued hit of that line takes decoded marks. A hit whose window 0
enters the output register by the edge after the snoop's edge keeps its
stored marks in both windows, which match its old bytes, and needs no fill.
Nothing of that line is filled until a lookup accepted after the snoop brings
it back.

Flush against fills in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush is taken at a core edge. Every item accepted up to and including
that edge gets the no-fill bit, the fill entries and the fill register are
emptied, and the walk writes the 256 sets over the next 256 cycles. Lookups
accepted during the walk miss and get the no-fill bit. After the walk no block
decoded before its end is in the cache. A flush written during a walk starts
the walk again at set 0. A snoop during a walk sets no-fill bits and counts in
SNOOPS. The walk owns the SRAM port, and every set is invalid or still to be
walked, so the snoop needs no SRAM write.

Lookup against a pending fill of the same block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads the SRAM before a pending fill of its block is written, so it
misses or sees the older way. When the fill is written, the lookup gets the
no-fill bit. If its own fill reaches the fill buffer while the first is still
pending, it is dropped as a duplicate. Either way the block occupies one way.
The same holds for two lookups of one block in flight. The first fill to be
written stands, with its entry, and a later lookup whose entry does not
confirm against it is refuted and rewrites that way.

Fill against another item of the same block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a fill is written, every other in-flight item with the same line address
and mode gets the no-fill bit, including accepted lookups that await their
fetch return. Items of the same line in another mode are not affected. Fills
are written in lookup order, into the way that section Fills and replacement
gives, and a block is in at most one way per mode.

Flush against a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTRL write during a core reset answers ERROR and starts nothing. A flush
whose core edge falls inside a core reset, because the reset began after the
write was answered, is not taken. The walk that follows the reset invalidates
every set in its place.

lk_end against a held window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held window leaves with its crossing start cleared (section Hold and
release). The block keeps ``lk_end`` sampled at 1 until it next accepts a
lookup. A window of the ended stream that reaches the hold point in that time
is not held, even when ``lk_end`` has already fallen, and leaves with the
crossing start cleared. If the next lookup is accepted first, the window is
held until the next fetch return, which answers a redirect, and then leaves
with the same marks. In B0 a window at a page end is sent once in both cases
and gets no second send.

Enable against items in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups accepted while CTRL.enable is 0 miss and get the no-fill bit. A fill
that reaches the SRAM port while enable is 0 is dropped. Lookups accepted
after enable returns to 1 use the cache again.


Resets
------

A reset is in effect at every edge of its own clock at which its input is 0,
and it ends with the last such edge, *r*. Both clocks run during a reset, and
a reset lasts at least one edge of its clock. No port accepts a transfer while
the logic behind it is in reset. At an edge at which ``rst_core_n`` is 0 no
transfer takes place on ``lk_``, ``fr_``, ``sn_`` or ``dc_``, whatever valid
and ready show. At a clk_fabric edge at which ``rst_fabric_n`` is 0 no AHB
transfer is taken.

The core logic takes ``rst_core_n`` through one register, so that the reset
has a whole cycle to reach it, and it enters and leaves reset one edge after
the pin. The ready registers, the valid of the output register and the snoop
register take the pin itself. An item taken inside the core at the first edge
of a reset is dropped at the next, so the ports show no difference.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - Core alone
     - Empties the pipeline, the queues, the fill entries and the stitcher,
       and drops every window not yet transferred. Restarts the walk, which
       runs for 256 cycles after the reset. Clears the core counters. Holds
       ``lk_ready``, ``fr_ready`` and ``dc_valid`` at 0 and ignores snoops.
       The fabric registers and the counter copies keep their values. The
       front end and the instruction cache are reset with the core, so no
       fetch return is owed to a lookup accepted before the reset.
   * - Fabric alone
     - Restores CTRL to its reset value. Holds ``ahb_hreadyout`` at 1 and
       ``ahb_hresp`` at 0 and ignores transfers. The core sees the reset
       value of each CTRL bit from the next clk_core edge. Core traffic
       continues, a walk already started runs to its end, and the core
       counters keep counting.
   * - Both
     - Both effects. AHB transfers are ignored.

.. list-table:: AHB accesses during a reset
   :header-rows: 1
   :widths: 30 70

   * - Reset in effect
     - Response
   * - Core reset alone
     - ID answers OKAY. Every other access, read or write, answers ERROR and
       has no effect.
   * - Fabric reset, with or without the core
     - Transfers are ignored, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.
       Read data is not defined. A response in progress ends. A write whose
       data phase ends at an edge of a fabric reset has no effect.

.. list-table:: First cycle after a reset
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour from edge *r* + 1
   * - Core
     - ``lk_ready``, ``fr_ready`` and ``dc_valid`` are 0 in the cycle that
       ends at edge *r* + 1. ``lk_ready`` and ``fr_ready`` are 1 after it, so
       the first lookup can be accepted at *r* + 2, during the walk. A snoop
       is taken at *r* + 1. An AHB address phase at the first clk_fabric edge
       at which ``rst_core_n`` is 1 is answered normally, and a counter read
       returns the count since the reset.
   * - Fabric
     - An AHB address phase at the first clk_fabric edge after *r* is taken
       and answered as in table Responses, OKAY with no wait state for a
       valid access. CTRL reads 0x00000001. A counter
       read returns the running core count.


Stepping B0
-----------

This document describes stepping A0. Stepping B0 differs in two ways
(Argus-PDC plan, section Late changes).

* CTRL bit 2 is the fill block of ECO 2 (section Registers). When it is 1,
  fills of page-stitched blocks are dropped and count in FILL_DROPS.
* A window that A0 would hold for a crossing start in the last line of a
  4 KB page leaves at once without that start, and is sent again with the
  start alone when the stream continues (section Hold and release).
