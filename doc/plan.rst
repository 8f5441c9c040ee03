==============
Argus-PDC plan
==============

Argus-PDC is the length-mark predecode cache of one x86 core. It takes
64-byte instruction lines from the instruction cache, marks the first and the
last byte of every instruction, and passes 32-byte windows with their start
and end marks to decode steering at one window per core cycle. The marks of
recently decoded blocks are kept in a mark cache of 4 ways by 256 sets, so
that a block that hits is marked without the length decoders. An instruction
that crosses the end of a line or of a page waits in the stitcher until the
next line of its stream arrives.

The block runs at 900 MHz in ASAP7. It is hardened flat, with its eight SRAMs
inside it, in an L-shaped outline beside the ITLB. The server part carries one
instance for each of its 64 cores. What is seen at the ports and registers is
specified in Argus-PDC interface, and what the chip must provide is given in
Argus-PDC integration notes.


Sizing
------

The sizing parameter W is the number of byte positions in a window. The
requirement plans 32 and accepts 24 to 32, so that the first synthesis can
choose the value whose cell count comes nearest the estimate of 50,000 cells.
At W = 32 a line is exactly two windows (bytes 0 to 31 and 32 to 63), and one
window per cycle carries 28.8 GB/s.

The RTL is written for W = 32 and no other value is built. Below 32, windows
would have to be cut from the byte stream across line ends to keep the byte
rate (Argus-PDC design review, R10), so a smaller W would be a change of
architecture and would be reviewed again.

.. list-table:: Synthesized size at W = 32
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - First synthesis
     - Trial netlist
     - Frozen RTL
   * - Total cells, SRAMs included
     - 71,130
     - 70,745
     - 70,498
   * - Buffers and tie cells
     - 6,075
     - 5,935
     - 5,746
   * - Logic cells (total less buffers, ties and SRAMs)
     - 65,047
     - 64,802
     - 64,744
   * - Flip-flops
     - 11,589
     - 11,473
     - 11,477
   * - Standard-cell and SRAM area (um2)
     - 16,352
     - 16,266
     - 16,273

The first synthesis ran on the first RTL that elaborated with every unit in
place, before the testbench passed on it. The trial netlist is the one placed
in run 04, after the RTL timing pass, and the frozen RTL is the one of run
07 (all three runs are described in runs/).

W stays at 32 although the count is about 40% above the estimate of 50,000
cells, for two reasons. The byte rate of 28.8 GB/s in the requirement is met
only at W = 32, since a window of W bytes a cycle carries 0.9 W GB/s. A
smaller W also saves less than the estimate needs. The 32 length decoders are
about 810 cells each and the resolver about 7,400, so W = 24 would remove
about 8,300 cells and leave about 62,000, and it would add the byte-stream
window sequencer of R10. The planned size is therefore corrected to about
70,000 cells at W = 32, which is within the specification's ceiling of
100,000 cells and its synthesis limit of 1.5 times that.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Function
   * - Lookup stage
     - ``pdc_lookup``
     - Accepts lookups, arbitrates the SRAM port between snoop, lookup and
       fill, and reads all eight SRAMs.
   * - Way select
     - ``pdc_way_select``
     - Tag compare with parity, hit way, 4:1 mark select, entry-offset mask
       and the hit queue.
   * - Line queue
     - ``pdc_line_queue``
     - Four 64-byte lines with their attributes and no-fill bits.
   * - Window sequencer
     - ``pdc_window_seq``
     - Cuts lines into windows in fetch order and joins each with its lookup
       result.
   * - Length decoder array
     - ``pdc_length_decoder``, one per position
     - Speculative length at each position, from the 15 bytes that start
       there.
   * - Mark resolver
     - ``pdc_mark_resolver``
     - Start marks and the exit into the next window for each of the 16
       possible entries.
   * - Stitcher
     - ``pdc_stitcher``
     - Holds up to 14 bytes of a crossing instruction with their partial
       decode, and completes its length. Finds the exit carry of a crossing
       hit from its stored start, for the merge stage and the way select.
   * - Merge and output
     - ``pdc_merge``, ``pdc_output``
     - Carry loop, hit confirmation and entry mask, held and skid windows,
       output register.
   * - Fill buffer and LRU
     - ``pdc_fill``, ``pdc_lru``
     - Two fill entries and the fill register, a 3-bit pseudo-LRU per set in
       flip-flops.
   * - Registers
     - ``pdc_regs``
     - AHB-Lite slave, control, status, event counters and their fabric-side
       copies.
   * - Wrappers
     - ``pdc_sram_mark``, ``pdc_sram_tag``, ``pdc_clock_gate``
     - SRAM macros and clock-gating cells.

The top module is ``argus_pdc``. Edges below are counted from the clk_core
edge that accepts the request, which is edge 0. A result "at edge n" is in its
register just after that edge.

.. list-table:: Lookup and hit path
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - The lookup is accepted into the lookup register, and the SRAM port is
       arbitrated.
   * - 1
     - All eight SRAMs take the set address.
   * - 2
     - Inside the SRAM read cycle, the tag compare with parity, the hit way,
       the 4:1 mark select and the mask below ``lk_offset`` finish into the
       hit register.
   * - 3
     - The hit result reaches the merge stage.
   * - 4
     - The first window of the block enters the output register, provided its
       fetch return was accepted by edge 2 and its carry is known.
   * - 5
     - The second window enters the output register.

.. list-table:: Decode path
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - The fetch return is accepted into the line queue with its attributes
       and its no-fill bit. When the window sequencer is waiting for the
       line, its first window is aligned on the same edge, from the port.
   * - 1
     - Length decode, first half, into the decoder's internal register. The
       second window is aligned with the 14 bytes that follow it; the
       look-ahead bytes come from the next queued line when that line is
       there, and from the port when it arrives on this edge.
   * - 2
     - The lengths of all 32 positions are at the resolver input.
   * - 3
     - The resolver's middle register.
   * - 4
     - The resolver output, with the start marks and the exit for each of the
       16 entries.
   * - 5
     - The merge stage selects by the carry and confirms or refutes a hit,
       and the first window enters the output register.
   * - 6
     - The second window of the line enters the output register.

A line that the sequencer reaches after its fetch return has its first window
aligned from the queue on a later edge, and each later stage follows one edge
after the alignment, as in the table.

A hit line goes from alignment to the merge stage without waiting for the
decoders, so its first window can leave two edges after its fetch return is
accepted. The window sequencer passes over a resolved hit while its lead
over the merge stage is shorter than the decode pipeline, and decodes hits
otherwise. A hit that the merge stage refutes after a window of it was passed
over is decoded again behind a flush of the decode stages. The decode stages
do not depend on the carry and run ahead into a result queue of two windows.

A hit whose line is queued before its lookup is resolved has its first window
aligned. If the hit is resolved by the edge that would align its second
window, at that edge or before it, the next line's first window is aligned
instead, from the port when that line arrives on the same edge. A sequential
hit counts as resolved there, and is passed over, only where the carry into
it, known or expected, confirms it: the merge stage gives the carry into its
head block, behind a hit of the line before that does not cross into it the
carry is byte 0, and behind one that crosses into it the stitcher's hit
precompute gives that hit's exit. The hit before counts only where its
stored marks are its decoded ones, as a confirmed redirect hit or a
sequential hit that its own carry confirmed, since the marks of a refuted
hit come from decoding. Where no carry is known yet, behind a miss, behind a
refuted hit or behind a crossing hit whose exit is still being found, or
where the carry refutes the hit, both of its windows are decoded as a
miss's, so a refuted hit needs no second decode. The two alignments from the port make up the
cycle that decoding such a hit costs the line behind it. The first window of
a miss behind hits thus enters the output register by edge 6 from its fetch
return, or just after the window ahead of it if that is later. A miss that
follows hits costs no cycle when its line is queued six cycles (three lines)
before its first window is due. The four-line queue allows this while the
instruction cache keeps three lines ahead of decode.


Length rules
------------

Each length decoder takes the 15 bytes that start at its position and the
block's mode, and gives a length from 1 to 15. The length is the sum of the
prefix bytes, the opcode bytes (escape and VEX bytes included), the ModRM
byte, the SIB byte, the displacement and the immediate, limited to 15. The
tables below are the whole rule set. The reference model and the RTL decoder
implement exactly these rules and nothing more.

.. list-table:: Prefixes
   :header-rows: 1
   :widths: 30 20 50

   * - Bytes
     - Modes
     - Effect
   * - F0 F2 F3 2E 36 3E 26 64 65
     - all
     - Prefix. No effect on the length other than its own byte.
   * - 66
     - all
     - Prefix. Operand-size override.
   * - 67
     - all
     - Prefix. Address-size override.
   * - 40 to 4F (REX)
     - 64-bit
     - Prefix. Its W bit (bit 3) counts only when the REX byte is the last
       prefix. A REX byte followed by a legacy prefix still counts as a byte.
   * - 40 to 4F
     - 16-bit, 32-bit
     - One-byte opcodes, not prefixes.

Prefixes may appear in any number and any order. When all 15 bytes are
prefixes the length is 15.

.. list-table:: Operand and address size
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Operand size
     - With 66
     - With REX.W
     - Address size
     - With 67
     - Relative (E8, E9, 0F 80 to 8F)
   * - 16-bit
     - 16
     - 32
     - not a prefix
     - 16
     - 32
     - 2 bytes at operand size 16, else 4
   * - 32-bit
     - 32
     - 16
     - not a prefix
     - 32
     - 16
     - 2 bytes at operand size 16, else 4
   * - 64-bit
     - 32
     - 16
     - 64, over 66
     - 64
     - 32
     - 4 bytes

In the tables that follow, immz is 2 bytes at operand size 16 and 4 bytes
otherwise.

.. list-table:: Opcode maps
   :header-rows: 1
   :widths: 25 20 55

   * - First bytes after the prefixes
     - Map
     - Rule
   * - 0F 38
     - 0F38
     - The third byte is the opcode.
   * - 0F 3A
     - 0F3A
     - The third byte is the opcode.
   * - 0F, other second byte
     - 0F
     - The second byte is the opcode.
   * - C5
     - VEX 0F
     - One payload byte, then the opcode.
   * - C4
     - VEX
     - Two payload bytes, then the opcode. Bits [4:0] of the first payload
       byte select the map: 1 is 0F, 2 is 0F38, 3 is 0F3A, and any other
       value is taken as 0F.
   * - any other byte
     - one-byte
     - The byte is the opcode.

In 64-bit mode C4 and C5 always start a VEX prefix. In 16-bit and 32-bit mode
they do so only when the next byte has bits [7:6] equal to 11, and otherwise
they are LES and LDS with a ModRM byte. EVEX and XOP are not recognised, so
62 and 8F are one-byte opcodes with a ModRM byte in every mode.

.. list-table:: One-byte map
   :header-rows: 1
   :widths: 40 12 48

   * - Opcodes
     - ModRM
     - Immediate
   * - 00-03 08-0B 10-13 18-1B 20-23 28-2B 30-33 38-3B
     - yes
     - none
   * - 04 0C 14 1C 24 2C 34 3C
     - no
     - 1
   * - 05 0D 15 1D 25 2D 35 3D
     - no
     - immz
   * - 62 63
     - yes
     - none
   * - 68
     - no
     - immz
   * - 69
     - yes
     - immz
   * - 6A
     - no
     - 1
   * - 6B
     - yes
     - 1
   * - 70-7F
     - no
     - 1
   * - 80 82 83
     - yes
     - 1
   * - 81
     - yes
     - immz
   * - 84-8F
     - yes
     - none
   * - 9A EA
     - no
     - 4 at operand size 16, 6 at 32, none in 64-bit mode
   * - A0-A3
     - no
     - address size in bytes (2, 4 or 8)
   * - A8
     - no
     - 1
   * - A9
     - no
     - immz
   * - B0-B7
     - no
     - 1
   * - B8-BF
     - no
     - operand size in bytes (2, 4 or 8)
   * - C0 C1
     - yes
     - 1
   * - C2 CA
     - no
     - 2
   * - C4 C5 (not VEX)
     - yes
     - none
   * - C6
     - yes
     - 1
   * - C7
     - yes
     - immz
   * - C8
     - no
     - 3
   * - CD D4 D5
     - no
     - 1
   * - D0-D3 D8-DF
     - yes
     - none
   * - E0-E7 EB
     - no
     - 1
   * - E8 E9
     - no
     - relative (table Operand and address size)
   * - F6
     - yes
     - 1 when ModRM.reg is 0 or 1, else none
   * - F7
     - yes
     - immz when ModRM.reg is 0 or 1, else none
   * - FE FF
     - yes
     - none
   * - all other opcodes
     - no
     - none

.. list-table:: Map 0F without VEX
   :header-rows: 1
   :widths: 40 12 48

   * - Opcodes
     - ModRM
     - Immediate
   * - 05-0C 0E 30-37 39 3B-3F 77 A0-A2 A8-AA C8-CF
     - no
     - none
   * - 80-8F
     - no
     - relative (table Operand and address size)
   * - 0F
     - yes
     - 1
   * - 70-73 A4 AC BA C2 C4 C5 C6
     - yes
     - 1
   * - all other opcodes (38 and 3A are escapes)
     - yes
     - none

.. list-table:: Maps 0F38 and 0F3A, and VEX
   :header-rows: 1
   :widths: 30 30 40

   * - Map
     - ModRM
     - Immediate
   * - 0F38, with or without VEX
     - yes
     - none
   * - 0F3A, with or without VEX
     - yes
     - 1
   * - VEX 0F
     - yes, except opcode 77
     - 1 for opcodes 70-73 C2 C4 C5 C6, else none

Neither REX.W nor VEX.W changes the length of a VEX instruction.

.. list-table:: ModRM, SIB and displacement
   :header-rows: 1
   :widths: 16 34 14 36

   * - Address size
     - ModRM
     - SIB
     - Displacement
   * - any
     - mod 11
     - no
     - none
   * - 16
     - mod 00, rm 110
     - no
     - 2
   * - 16
     - mod 00, other rm
     - no
     - none
   * - 16
     - mod 01
     - no
     - 1
   * - 16
     - mod 10
     - no
     - 2
   * - 32 or 64
     - mod 00, rm 101
     - no
     - 4
   * - 32 or 64
     - mod 00, rm 100
     - yes
     - 4 when the SIB base is 101, else none
   * - 32 or 64
     - mod 00, other rm
     - no
     - none
   * - 32 or 64
     - mod 01
     - when rm is 100
     - 1
   * - 32 or 64
     - mod 10
     - when rm is 100
     - 4


Mark resolution and the carry loop
----------------------------------

Every position of a window has its own decoder, which reads the 15 bytes from
that position onward out of the window and its 14 look-ahead bytes. Each
length is speculative, because the decoder does not know whether an
instruction starts there. The resolver chains the lengths. An entry is the
position of the first start in a window. For the first window of a block it
is the carry from the previous block (0 to 14), or ``lk_offset`` after a
redirect. For the second window it is the exit of the first. The resolver
therefore computes, for each of 16 entries (the carries 0 to 14 and the
redirect entry), the start marks from the entry to the end of the window and
the exit. The exit is the position of the first start at or beyond the
window's end, less 32, and lies between 0 and 14.

End marks follow from the start marks, the exit and the carry. A byte at or
above the entry is an end when the byte after it is a start, and byte 31 is an
end when the exit is 0. When the carry is above 0, the instruction that
crosses into the window ends at the carry less one. A window with no entry,
which is the first window of a block entered in its second half, has no
marks.

The merge stage holds the carry, made of the next-start offset and the stitch
state, which says whether that offset still waits on the stitcher. Every
window brings its exit for each possible entry, so the loop closes through one
16-way one-hot select in about eight gate levels. It is the only loop at the
window rate and is built from SLVT cells.

On a hit the merge stage confirms the stored marks against the block's actual
entry, which is ``lk_offset`` after a redirect and the carry when ``lk_seq``
is set (cache rule 1). It then clears the start and end marks below the
actual entry and adds the end mark of the instruction that crosses in. A
refuted hit takes the decoded marks of its line.


Stitcher and output
-------------------

When the chain passes the last byte of a line and the next line of the stream
is not yet queued, the bytes of the crossing instruction, at most 14, go into
the stitcher. Its start comes from the decoded start marks, or from the stored
ones on a hit, so hit lines are stitched as well. The stitcher decodes the
held bytes (prefixes, REX or VEX, opcode map and class, and the ModRM byte
when present) into a partial state, so that a single stage completes the
length once the next line is queued.

The window that holds the crossing start is held in the output stage, with
the crossing start position in a register beside it. Its release depends on
the next fetch return.

* When the next fetch return continues the stream (``lk_seq`` set, and
  ``fr_page_cross`` set across a page), the held window leaves with all its
  marks. The stitcher's end mark and carry go into that line's first window.
* When the next fetch return answers a redirect, the held window leaves with
  the crossing start mark cleared, and the stitcher is emptied.
* Once ``lk_end`` is sampled at 1, a held window leaves with the crossing
  start mark cleared and the stitcher is emptied. The sampled value is kept
  until the next lookup is accepted, and a window that reaches the hold point
  meanwhile is not held, even after ``lk_end`` has fallen. This ends a stream
  whose next line will never be fetched, for example at an unmapped page.
  Once the next line's fetch return has been accepted, at or before the
  edge that samples ``lk_end``, ``lk_end`` no longer acts on that window.

A hit line's crossing instruction starts at the last start of its stored
marks, so the stitcher finds its length, and the carry into the next line,
as soon as both lines are queued, before the hit's second window merges (the
hit precompute). The way select reads the same carry, so that the window
sequencer passes over the sequential hit behind once that carry confirms it.

When the next line is already queued, the look-ahead bytes resolve the
crossing instruction and nothing is held. If that queued line answers a
redirect, the crossing start is cleared at once. The output mark path selects
between all marks and all marks but the crossing start. Argus-PDC interface,
section Windows and marks, gives the release times.

``dc_ready`` goes only into registers, so the output stage has a skid register
behind the output register. Cycles in which a window waits on a stitch do not
count against the throughput figure.


Mark cache
----------

Each of the four ways has one tag SRAM (``fakeram7_256x34``) and one mark
SRAM (``fakeram_256x128``), addressed by the set, line address bits [13:6].
Both macros have a single port. The two fill entries, the fill register and
the 3-bit tree pseudo-LRU of each set are in flip-flops. The testbench uses
the project's own behavioural models of the two macros (tb/macros/), because
the kit's model ORs write data into the old word.

.. list-table:: Tag word (34 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - Tag, line address bits [37:14].
   * - [25:24]
     - Mode.
   * - [31:26]
     - Entry offset of the stored marks.
   * - [32]
     - Valid.
   * - [33]
     - Parity, the XOR of bits [32:0].

.. list-table:: Mark word (128 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:0]
     - Start marks of bytes 0 to 63.
   * - [127:64]
     - End marks of bytes 0 to 63.

A mark word holds the block's start marks from its entry to its end, the
crossing instruction's start included, and the end marks of the instructions
that end inside the block. Marks below the entry are not used.

The following rules govern the cache.

1. A way matches when its word is valid, its parity is good, and its tag and
   mode equal the lookup's. At most one valid way of a set matches a given
   tag and mode. The merge stage confirms the match against the block's actual
   entry, which must equal the stored entry offset or lie above it on a stored
   start mark. Otherwise the window takes decoded marks.
2. A block marked by the decoders is written, with its actual entry, through a
   fill entry. The fill goes into the way whose valid word had the block's
   tag and mode when its lookup read the set, which the lookup's match vector
   names whether or not that word's parity was good, and otherwise into the
   victim of the set's pseudo-LRU tree. A fill that matches a pending fill
   entry is dropped, and so is a fill that finds both entries busy. Fills use
   the cycles in which no snoop or lookup needs the SRAM port. Argus-PDC
   interface, section Fills and replacement, gives the tree and the order of
   fills.
3. Every block carries a no-fill bit from the acceptance of its lookup until
   its fill is written or dropped. A snoop takes the SRAM port ahead of
   lookups and fills and writes invalid words into all four ways of its set in
   one cycle. It sets the no-fill bit of every in-flight item of its line
   address, in any mode: lookups accepted and waiting for their fetch return,
   the line queue, the decode stages, the result queue, the held window, the
   fill entries and the fill register. An item with no-fill never writes the
   SRAM, and a queued hit of that line takes decoded marks.
4. When a fill is written, every other in-flight item with the same line
   address and mode gets the no-fill bit, so that a block never occupies two
   ways. A snoop and a fill write never share a cycle, so one address compare
   per stage serves both.
5. After a core reset, and on a flush, a walk writes invalid words into all
   four ways of one set per cycle, 256 cycles in all. A flush first sets the
   no-fill bit of every item accepted up to it and empties the fill entries
   and the fill register. A flush that arrives during a walk starts it again
   at set 0. Lookups are accepted during the walk, miss, and get the no-fill
   bit, so nothing is written but the walk's own words.
6. A valid tag word whose parity bit disagrees has a parity error. A lookup
   that reads a word with a parity error in any way of its set counts as a
   miss, even when another way matches. The words in error are written
   invalid through the scrub register, which takes the SRAM port after
   lookups and ahead of fills. An error found while the scrub register is
   busy is not invalidated then, and the next lookup of the set finds it
   again. When the word still holds the block's tag and mode, the block's
   refill goes into the same way (rule 2), so that the block never occupies
   two ways.
7. While CTRL.enable is 0, lookups miss and get the no-fill bit, and no fill is
   written. Snoops and walks invalidate as usual.

A touch reaches the tree two cycles after its SRAM access, a hit from the hit
register and a fill through two delay registers, so that the tree has a single
write port and touches are written in port order. The fill register takes its
victim one cycle or more before its write, so the tree that it reads may lack
up to three touches: the one written at that edge, the fill written a cycle
earlier and the fill written in the same cycle. ``pdc_lru`` applies these to
the tree bits that it reads out. The fill register keeps the three bits of its
set and applies the hits of that set while it waits. A lookup of the set in
the read stage, or a hit of the set in the hit register, has not touched the
tree yet, so it holds the fill back for that cycle. A fill that read the bare
tree would put fills of one set written up to three cycles apart into the
same way.

A block is page-stitched when an instruction crosses from it into the next
line and that line has ``fr_page_cross`` set (the block that holds the
crossing start), or when it has ``fr_page_cross`` set itself and a carry above
0 (the block that holds the end). Both blocks are marked, whether the
stitcher or the look-ahead resolved the crossing. Each fill word carries this
bit, and A0 counts the fills that carry it and still writes them (section
Late changes).


Model checking
--------------

The mark cache rules are checked with two Murphi models, which ``make model`` turns into verifiers with rumur on two threads, compiles with ``cc -O2 -mcx16`` and runs under a limit of five minutes each. The target fails on an assertion, an invariant, a deadlock, a liveness property, a cover that is never reached, or the time limit. Both models use one set with two ways and two line addresses that map to it. Bytes change only at a snoop of their line, so data is represented as an age, which is 0 for the bytes since the last snoop of the line and 1 for older bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 64 12 12

   * - Model
     - Size and content
     - States
     - Time
   * - Messages
     - Two modes, two lookups awaiting their fetch return, two fill entries. Lookup, fetch return with its answer, fill write, snoop, flush, walk, the enable bit and parity errors, each one atomic step.
     - 632,418
     - 30 s
   * - Pipeline
     - One mode, two blocks from lookup to SRAM write, one rule per core cycle. Two-entry lookup queue, SRAM read, hit queue, line queue, two decode stages, result queue, merge stage, held window, output register, fill register and two fill entries. The walk, the snoop register, the lookup read and the fill write share the SRAM port in that order of priority.
     - 272,562
     - 81 s

Both models check that at most one valid way holds a tag and mode, that a valid word holds marks of the current bytes of its line unless a snoop of that line is still to be written, that no word written before a flush or core reset survives the walk, that stored marks are used only with the bytes they were made from, and that every lookup is answered. The pipeline model also checks that blocks leave in lookup order and that the pipeline can drain from every state. A message that meets a state that does not expect it is an error, for example a fill written during the walk, a second matching way, or two fill entries for one block.

The models settled the following rules, which the cache RTL must follow.

* The snoop and fill-write compares cover the lookup queue, the SRAM read stage, the hit queue, the line queue, the decode stages, the result queue, the merge stage, the held window, the fill register and the fill entries. Where the lookup result and the line of a block carry separate no-fill bits, the merge stage takes their OR.
* A lookup accepted at the edge of a snoop counts as accepted before the snoop, so its fetch return may carry the old bytes.
* A lookup accepted during the walk, at a flush, or while the enable bit is 0 skips the SRAM read, misses and gets its no-fill bit. A check of the enable bit at the SRAM write alone lets a block that missed without a match vector be written into a second way once the cache is enabled again.
* A refuted hit is written into the way that its match vector names, even when that way has since been invalidated and refilled by another block, which is then evicted.
* A fill that finds its block in a fill entry or in the SRAM write of the same cycle is dropped, so two fill entries never hold one block. A fill entry is freed as soon as its no-fill bit is set.
* The fill of a block is issued when its last window leaves the merge stage, or when its held window is released.
* The walk takes the port ahead of a snoop, and a snoop during the walk only sets no-fill bits. The walk holds the port in every cycle, so no fill is written while it runs, and each set has either been walked or is still to come.
* When a snoop compare and a merge with stored marks fall in the same cycle, the window leaves with the stored marks and the bytes from before the snoop, which agree.

The models leave out the other 255 sets (the walk reaches this set, and ends, when the environment chooses), the replacement order (any way can be the victim), byte values, lengths, stitching and the page-stitch bit. A fetch return carries either the current bytes or the bytes as they were at the lookup. The message model has no fill register and no pipeline timing. The pipeline model moves both windows of a block together, has two decode stages instead of four or five, a one-line line queue and a one-block result queue, and drops the decode result of a block that took stored marks when it reaches the result queue. It has one mode and at most two blocks in flight, so a fill that finds both entries busy is reached only in the message model, and it has no parity errors, enable bit or parity scrub on the port. A flush comes only when no walk runs and with no lookup or snoop in the same cycle, and a core reset is represented by the start state, with unknown SRAM contents and the walk pending.


Reference model
---------------

``model/pdc_model.py`` computes the marks that the ports must show. Its input
is the blocks of a test in lookup order, each with its line address, entry
offset, mode, ``lk_seq``, ``fr_page_cross`` and 64 data bytes, and whether
``lk_end`` or a core reset follows it. For each block it gives the start and
end marks of all 64 bytes, the entry, the carry in and out, and the
page-stitch bit. The windows are the block marks split at byte 32. The length
of one position comes from the same function, which implements section Length
rules.

The model checks the front end's rules on its input (a sequential block
follows its predecessor's line in the same mode, ``fr_page_cross`` is set
exactly where a sequential line starts a page, and no sequential block
follows ``lk_end``) and rejects a test that breaks them. It holds no timing
and no cache state. Hits, misses, fills and snoops never change the marks, so
the testbench compares every window with the model whatever the cache did,
and checks latency and the counters on their own.


Clocks, resets and modes
------------------------

clk_core runs at 900 MHz (1,111 ps) and clk_fabric at 450 MHz (2,222 ps).
Both come from one source at 2:1 with rising edges aligned. The SDC declares
them related, so paths between them are timed like any other and need no
synchronizer. The fabric clock has its own pin. Setup uncertainty is 30 ps on
clk_core and 60 ps on clk_fabric, and hold uncertainty is 8 ps on both. The
chip keeps the arrival difference between the two clock pins within the bound
in Argus-PDC integration notes, section Clocks, and crossing paths are timed
at both ends of it.

Each domain has one synchronous, active-low reset, ``rst_core_n`` and
``rst_fabric_n``, and either can be asserted alone. Argus-PDC interface,
section Resets, states what each does.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clock pins
carry the 100 MHz tester clock and ``scan_en`` is held at 1 by case analysis.
Both modes name the clocks ``clk_core`` and ``clk_fabric``, and both give
clk_fabric 60 ps of setup uncertainty. Full scan uses scan flip-flops without
asynchronous reset in 15 core chains and one fabric chain, stitched by
location. Every clock gate takes ``scan_en`` as its test enable.


Floorplan
---------

Outline
~~~~~~~

The outline is a bounding box of X by Y less its northeast quarter, X/2 by
Y/2, which belongs to the ITLB. The ITLB was placed first and keeps its
rectangle, so the quarter is a keep-out for cells, signal routing and the
power grid. The outline is a polygon where floorplan, grid, placement and
routing accept one, and otherwise a rectangle with a hard placement blockage
and routing obstructions on M1 to M9 over the quarter. The west leg is X/2
wide and runs the full height, and the lower leg is Y/2 tall and runs the full
width. The first estimate is 240 by 160 um, and section Sizes and margins
derives the outline again from the first synthesis. The outline is fixed at
RTL freeze.

SRAM row
~~~~~~~~

The eight SRAMs stand in one row in the north of the west leg, 84 um tall and
flush with the west edge. Every signal pin of both macros lies on one long
edge, on M4, so the macros are placed in mirrored pairs whose pin edges face a
shared channel, and neighbouring pairs abut at their pin-less edges. From west
to east the row holds mark SRAMs 0 and 1 around a 10 um channel, the four tag
SRAMs as two stacks of two around an 8 um channel, and mark SRAMs 2 and 3
around a 10 um channel.

Way select for ways 0 and 1 sits in the first channel and for ways 2 and 3 in
the third, and the tag compare and parity check sit in the middle channel.
The final 2:1 select and the hit register are placed below the middle of the
row. The SRAM inputs need about 50 ps of hold at every corner, so room for
hold buffers is left beside each channel. A band of rows at least 16 um deep
between the row and the north edge holds the AHB registers, the counters with
their fabric copies, and the scan ports. The lookup pins lie on the south
edge below the row.

Lower leg
~~~~~~~~~

The lower leg carries the line path from west to east. The fetch return and
snoop pins are on its west edge, below the SRAM row, with the line queue and
window alignment behind them. The length decoder array follows in the middle
of the leg, ordered by byte position along it, then the resolver, the
stitcher, and the merge and output stage at the east edge beside the decode
output pins. Window bytes fan out across the whole decoder array and the
resolver links every position to every later one, so both are laid out along
the leg where it passes the inside corner.

The hit bus (128 marks and the hit word) and the fill bus (128 marks and the
tag word) cross the inside corner between the SRAM row and the merge stage.
The hit bus has a full cycle for about 170 um of wire. The fill bus has one
register, the fill register, near the corner, since fill latency is free. The
merge, output and stitcher region is placed at a lower density, so that an
ECO of 400 cells fits beside the logic it changes.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Edge
     - Ports
     - Pins
   * - South, below the SRAM row
     - ``lk_*``
     - 44
   * - South, middle
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``
     - 3
   * - West, lower leg below the SRAM row
     - ``fr_*``, ``sn_*``
     - 582
   * - East, lower leg
     - ``dc_*``
     - 362
   * - North, west leg
     - ``ahb_*``, ``scan_*``, ``rst_fabric_n``
     - 128

Pins on the west and east edges use the horizontal layers M4 and M6, and pins
on the north and south edges the vertical layers M5 and M7. The pin order is
written by the team and placed by the floorplan script.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. The power grid has rails on M1 and M2 along the rows
and a mesh on M8 and M9, joined by via stacks. The M4 supply pins of each
SRAM are joined to the mesh over the macro. No strap is placed on M3 to M7.
The M9 straps run north to south in pairs every 10.8 um, and each rail meets
them through a stack of two cuts a level, so that the stacks leave the
vertical tracks of M3, M5 and M7 free and no landing exceeds the M7 width
limit. The M8 straps run east to west over one power and one ground rail of
each 10.8 um pitch, three rows apart so that they keep their spacing. The
block's supply pins are its M9 straps. The straps of the lower leg end 1 um
short of the ITLB quarter, so the rows whose top lies within 1.35 um of it
end at the west leg, and every rail of the lower leg meets a strap. The
IR-drop limit, which belongs
to this block alone, is given in Argus-PDC integration notes, section
Power.

Clock trees
~~~~~~~~~~~

The core tree is rooted at the clk_core pin in the middle of the south edge
and balanced to the registers, with an insertion delay of about 300 ps. The
SRAM clock pins are joined to the register tree after it is built, so that
the SRAMs are not clocked ahead of the registers. Each SRAM gets a clock
buffer of its own beside its pin, fed from the net that feeds the nearest
register leaf, so that its large pin does not slow that leaf's registers.
Clock paths are held to 75 ps of slew at SS, for the 60 ps limit at TT. The fabric tree is small, so
it is built to the core tree's insertion delay, within 30 ps at the registers
that cross between the domains. The clock-tree run reports both trees. Clock
gates sit at the leaf level, one for each pipeline register group.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base for the decode and resolver stages and RVT for the rest. SLVT
is kept for the carry loop and the SRAM read path, and at most 25% of the
cells are SLVT, which is the leakage budget of the core.


Sizes and margins
-----------------

SRAM row and channels
~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x128`` measures 16.72 by 84 um and ``fakeram7_256x34`` 8.93 by
42 um, so two tag SRAMs stack to the height of one mark SRAM. The row is

    2 × 16.72 + 10 + 2 × 8.93 + 8 + 2 × 16.72 + 10 = 112.74 um

wide and 84 um tall. The eight macros cover 4 × 1,404.48 + 4 × 375.06 =
7,118.16 um².

A 10 um channel offers 277 vertical tracks on M3 (0.036 um pitch), 208 on M5
(0.048 um) and 156 on M7 (0.064 um), 641 in all. It carries about 128
selected marks south, the 128 fill marks that both macros of the pair share,
and about 20 address, control and clock wires, some 280 wires or under half
of the tracks. The 8 um middle channel offers 513 tracks for the 34 tag write
bits, the address and control, and the compare results, about 100 wires.

Register band
~~~~~~~~~~~~~

The band holds 11 counters of 32 bits in the core domain and their fabric
copies, with CTRL, STATUS and the AHB state, about 750 flip-flops. At
0.36 um² for a scan flip-flop (SDFHx1) and as much again for the incrementers
and the read multiplexer, that is about 550 um² of cells, or about 1,200 um²
at 46%. A band 16 um deep across a west leg of 120 um offers 1,920 um². These
figures are estimates until the first placement.

Pin edges
~~~~~~~~~

The fetch return and snoop pins (582) must fit on the west edge below the
SRAM row, because the row is flush with that edge and the macros obstruct M1
to M4. At one pin every third track on M4 (0.144 um) and on M6 (0.192 um),
an edge takes 6.94 + 5.21 = 12.15 pins per um, so the 582 pins need 48 um.
The decode output pins (362) need 30 um of the lower leg's east edge. The
north and south edges have ample room.

Outline size
~~~~~~~~~~~~

Starting utilization is the area of standard cells and macros over the area
of the L-shaped core, with the standard cells of the netlist that enters
placement. At 46%, the L must cover

    A_L = (A_cells + 7,118.16 um²) / 0.46

and an L of X by Y covers 0.75 · X · Y. Keeping the 3:2 proportion of the
first estimate gives X = √(2 · A_L) and Y = 2X / 3, rounded up to whole sites
and rows. Two bounds hold regardless. The west leg must take the SRAM row, so
X ≥ 2 × 112.74 = 225.5 um. The west edge must take the band, the row and the
fetch pins, so Y ≥ 16 + 84 + 48 = 148 um. The first estimate of 240 by 160 um
covers 28,800 um², room for 6,130 um² of standard cells. The outline from the
first synthesis, with its cell area, is recorded in runs/ (first synthesis).
Should the cell area fall below about 4,400 um², the bounds would stand and
the starting utilization would come out below 46%.

The outline frozen at RTL freeze is a bounding box of 276.048 by 184.680 um,
a die area of 50,980.5 um², with the ITLB quarter from (138.024, 92.340) to
(276.048, 184.680) um. The core is inset 1.08 um from the die edge, and the L
core covers 37,493 um². The frozen RTL places at 46.43% starting utilization
(run 07).

Timing budgets
~~~~~~~~~~~~~~

Budgets are for SS, 0.63 V, 100 °C, and port budgets count from the mean
clock arrival at the block's registers. Each port budget applies to both
directions of its interface.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Path
     - Derivation
     - Budget
   * - Lookup pin to input register, and back
     - 1,111 − 500 − 30
     - 581 ps
   * - Fetch return pin to input register, and back
     - 1,111 − 445 − 30
     - 636 ps
   * - Snoop pin to input register
     - 1,111 − 555 − 30
     - 526 ps
   * - Output register to decode pin, and back
     - 1,111 − 445 − 30
     - 636 ps
   * - AHB pin to fabric register, and back
     - 2,222 − 1,200 − 60
     - 962 ps
   * - ``rst_core_n`` pin to register
     - 1,111 − 556 − 30
     - 525 ps
   * - ``rst_fabric_n`` pin to register
     - 2,222 − 1,111 − 60
     - 1,051 ps
   * - Core register to fabric register, and back
     - 1,111 − 60 − 20, the last term for the clock pins' arrival difference
     - 1,031 ps
   * - SRAM clock to hit register
     - 1,111 − 240 − 33 − 30 leaves 808 ps for compare, parity, way select
       and mask, which need about 400 ps
     - about 400 ps of margin (estimate)
   * - Carry loop
     - one cycle, a 16-way one-hot select
     - about 8 gate levels
   * - Register to register elsewhere
     - 1,111 − 30 − 33 − 108 − 56
     - 884 ps, 18 RVT or 25 LVT levels

The register-to-register budget takes from the period the setup uncertainty
(30 ps), the setup time of SDFHx1 (33 ps), its clock-to-QN delay of 103 ps
with the 5% derate (108 ps), and 5% of the period for the derate of the logic
(56 ps). RVT gates at a fanout of 3 cost 43 to 51 ps a level at SS, so 884 ps
is about 18 RVT levels, or 25 LVT levels. The SRAM read takes 218 ps in the
kit's view, which is typical only, so 240 ps with a 10% derate is used, and
the read path figures are estimates. AHB inputs are captured in fabric
registers and reads return fabric registers only, because a core register
read straight onto ``ahb_hrdata`` would have about −450 ps of slack. Slack is
judged with scan flip-flops, clock gates, 5% OCV derates and full uncertainty
from the first placement on.


Late changes
------------

Stepping A0 is the signed-off base and carries neither change. Stepping B0
carries both. ECO 2 is applied first, on the routed A0 database, because it
needs no approval. ECO 1 is applied on that result, which is B0. Each ECO is a
scripted stage on the routed database with its RTL change as a patch in eco/.
It adds or moves at most 400 cells and keeps macros, pins, outline and clock
tree frozen. New flip-flops join existing clock leaves and scan chains. Each
ECO is proved equivalent to its changed RTL and signed off again with its own
configuration and the same limits (``signoff/argus_pdc_eco2.toml`` for A0
with ECO 2, ``signoff/argus_pdc_b0.toml`` for B0). The count of cells added
and moved by each ECO is recorded in runs/.

ECO 2 is an errata workaround that blocks mark-cache fills of page-stitched
blocks. It takes bit 2 of CTRL, which reads as 0 in A0, as the fill block.
Because every fill word already carries the page-stitch bit and A0 counts
those fills, the ECO only adds the register bit and gates the SRAM write with
it. A0 keeps the fill's request to the SRAM port and its drop term as nets of
their own (``fill_valid`` and ``u_fill.register_drop``), which the ECO gives
new drivers in place, so that the change does not spread into each port bit
that synthesis would otherwise merge the request into. With the bit set, a fill of a page-stitched block is not written and
counts in FILL_DROPS instead of FILLS. PAGE_STITCH keeps counting the
page-stitched fills that are written, so it does not grow while the bit is set.

ECO 1 releases a window early at a page crossing, where the next line may take
many cycles because it needs a new translation. The base design holds the
whole window until the crossing instruction's second line returns. The ECO
sends the window at once with the crossing start masked, so decode steering
can take its complete instructions, and when the stitch completes it sends the
same window again with the crossing start as its only mark. This applies to
the windows that A0 would hold and whose line is the last of a 4 KB page, that
is, whose line address bits [11:6] are all ones. A page-end window whose next
line is already queued when it reaches the hold point is not held in A0 and is
sent once in B0 as well. Sending it twice would cost a cycle at each page-end
crossing, 41 in the workload run, without a stitch wait to hide it. Crossings
inside a page keep the A0 behaviour. When the next fetch return answers a
redirect, or ``lk_end`` is raised before the next line is accepted, the second
send is not made.

The requirements send the crossing instruction again in the stitched window.
ECO 1 sends the page-end window again instead, with the crossing start as its
only mark. This is a deviation from the requirements, and it awaits the
decode owner's approval together with the repeat protocol, which changes what
decode steering receives. A stitched window would hold bytes of two lines and
start at the crossing instruction, at an address that ``dc_addr``, always a
multiple of 32, cannot carry. Shifting the bytes into it is estimated at about
1,000 cells, over the ECO limit. The estimate was not checked by synthesis.

A0 is built so that both changes fit. CTRL has unused bits that read as 0. The
crossing start position is kept in a register beside the held window, and the
output mark path already selects between all marks and all marks but the
crossing start, which A0 uses after a redirect and at a stream end. ECO 1 adds
a third setting that sends the crossing start alone, the early release, and
two state bits, one for a window sent early and one for its second send. The
window sequencer is not changed. A first send is made only while the next line
is awaited. The second send leaves by *t* + 2 when that line's fetch return is
accepted at *t*, ahead of window 0 of the next block, which keeps the stitch
bounds of the Argus-PDC interface, section Hold and release. The merge, output
and stitcher region is placed at a lower density for these cells.
