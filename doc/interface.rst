=====================================
Cheboygan-MCS interface specification
=====================================

This is what is seen at the ports and registers of ``mcs_top`` and of its
partition ``mcs_unpack``. Bit 0 is the least significant bit of every field.
Reserved fields are written as zero by the design and ignored on input. The
design's structure and timing are given in the Cheboygan-MCS specification.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     -
     - Core clock, 1.0667 GHz in ``func``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``tl_valid``
     - 1
     - in
     - ``clk_core``
     - Tile-list word offered
   * - ``tl_ready``
     - 1
     - out
     - ``clk_core``
     - Tile-list word accepted at this edge if valid
   * - ``tl_data``
     - 64
     - in
     - ``clk_core``
     - Tile-list word
   * - ``fetch_valid``
     - 1
     - out
     - ``clk_core``
     - Page request offered
   * - ``fetch_ready``
     - 1
     - in
     - ``clk_core``
     - Page request accepted at this edge if valid
   * - ``fetch_data``
     - 64
     - out
     - ``clk_core``
     - Page request
   * - ``fill_valid``
     - 1
     - in
     - ``clk_core``
     - Fill beat present, no ready
   * - ``fill_tag``
     - 6
     - in
     - ``clk_core``
     - Tag of the request the beat belongs to
   * - ``fill_data``
     - 256
     - in
     - ``clk_core``
     - Fill beat
   * - ``prim_valid``
     - 1
     - out
     - ``clk_core``
     - Primitive offered
   * - ``prim_ready``
     - 1
     - in
     - ``clk_core``
     - Primitive accepted at this edge if valid
   * - ``prim_data``
     - 256
     - out
     - ``clk_core``
     - Primitive
   * - ``clk_reg``
     - 1
     - in
     -
     - Register clock, 200 MHz in ``func``, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - Register-port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - Register request
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - Register acknowledge
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - ``clk_reg``
     - Byte address
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - Write data
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - 21
     - in
     - both
     - Scan chain inputs
   * - ``scan_out``
     - 21
     - out
     - both
     - Scan chain outputs

Handshakes
==========

On a valid/ready port a transfer happens at each rising edge at which valid
and ready are both high. On the tile-list, fetch and primitive ports:

* ``tl_ready`` may rise or fall in any cycle. The design places no rule on
  ``tl_valid``.
* Once ``fetch_valid`` or ``prim_valid`` is high, it stays high with its data
  unchanged until the transfer, except that a core reset may withdraw it (see
  `Resets`_).
* ``fetch_ready`` and ``prim_ready`` may rise or fall in any cycle.

Every handshake output comes from a flop gated by a flop, so none changes
between clock edges.

The fill return has no ready, because staging space is reserved before a
page is requested. The design accepts a beat in every cycle.

Tile-list word
==============

=========  ========================================================
Bits       Field
=========  ========================================================
[31:0]     Cluster ID, the page address of the cluster image
[47:32]    Tile ID
[52:48]    Page count minus 1 (1 to 32 pages)
[53]       End of tile
[63:54]    Reserved
=========  ========================================================

A page is 128 bytes, so the image starts at byte address cluster ID × 128 and
occupies consecutive pages. Every reference to one cluster ID must carry the
same page count and refer to the same image while the cluster is resident. A
hit uses the run recorded when the cluster was placed.

Fetch request
=============

=========  ========================================================
Bits       Field
=========  ========================================================
[31:0]     Page address
[37:32]    Tag, below ``FETCH_TAGS``
[63:38]    Zero
=========  ========================================================

A placed cluster's pages are requested in increasing order, page k of the run
at address cluster ID + k. Allocations are requested in the order in which
they were placed. When a cluster's last reference is released before every
page of its run has been requested, the pages not yet requested are not
requested at all. A tag is used only while it is not outstanding, and it stays
outstanding from the first cycle in which its request is offered
(``fetch_valid`` high) until its fourth beat has been received. The number of
outstanding tags can be read in ``TAGS``, which counts a tag from that cycle.

Fill return
===========

The memory answers each request with exactly four beats on ``fill_data``,
beat b holding bytes 32b to 32b + 31 of the page, in the order 0 to 3, each
at an edge after the request's transfer, with ``fill_tag`` naming the
request's tag. Beats of different tags may interleave in any way, and cycles
without a beat may come anywhere. The design runs at one beat per cycle while
the round trip is covered by the tags, as given in the Cheboygan-MCS
specification, section "Tag coverage".

A beat whose tag is not outstanding is dropped and counted in ``DROPPED``. So
is every beat that arrives during the quiet time after a core reset. The beats
of a request whose cluster has been freed while the request was outstanding
are also dropped, but not counted, and its tag stays outstanding until the
fourth of them. A dropped beat writes no staging line, no header and no
page-valid bit. Every beat owed for a request transferred before a core reset
must arrive before the quiet time after that reset ends, so ``QUIET`` must
exceed the memory's longest time from a request to its last beat.

Cluster image
=============

The image is a sequence of 256-bit lines. Line k is beat k mod 4 of page k / 4
of the run.

Line 0, the header, holds the delta field widths. Its other bits are ignored.

=========  ========================================================
Bits       Field
=========  ========================================================
[3:0]      wx − 1, width of the x delta (1 to 16 bits)
[7:4]      wy − 1
[11:8]     wz − 1
=========  ========================================================

Line 1, the descriptor, holds the counts, the index position, the shift and
the base. Its other bits are ignored.

=========  ========================================================
Bits       Field
=========  ========================================================
[5:0]      nv − 1, vertices (1 to 64)
[13:6]     nt − 1, triangles (1 to 256)
[20:14]    Index line, first line of the index list (3 to 127)
[24:21]    Shift s (0 to 15)
[63:32]    Base x, 32-bit two's complement
[95:64]    Base y
[127:96]   Base z
=========  ========================================================

The delta stream starts at bit 0 of line 2 and continues across lines, bit
256 of the stream being bit 0 of line 3. Vertex i (0 to nv − 1) is dx in wx
bits, dy in wy bits and dz in wz bits, each a two's-complement value that is
sign-extended to 32 bits. Per axis, acc(i) = acc(i − 1) + d(i) modulo 2^32,
with acc(−1) the base. The screen-space vertex is one 64-bit word:

=========  ========================================================
Bits       Field
=========  ========================================================
[23:0]     X = clamp(acc_x >>> s, 0, 2^24 − 1)
[47:24]    Y = clamp(acc_y >>> s, 0, 2^24 − 1)
[63:48]    Z = clamp(acc_z >>> s, 0, 2^16 − 1)
=========  ========================================================

The shift is arithmetic, and the clamp is to the unsigned range.

The index list holds 14 triangles in each line from the index line on.
Triangle t lies in line index line + t / 14 at bits 18 (t mod 14) + 17 to
18 (t mod 14), as ``{i2[5:0], i1[5:0], i0[5:0]}``. Bits [255:252] of an index
line are ignored. Every index must be below nv. Vertices are stored in order
of first use, so triangle t may be emitted once vertex max(i0, i1, i2) is
written. An image whose vertices are in another order gives the same
primitives, later.

An image that breaks these rules, for example one that does not fit its page
count or holds an index not below nv, gives unspecified primitives but never a
hang, and the reference still yields nt primitives.

Primitive
=========

==========  ========================================================
Bits        Field
==========  ========================================================
[63:0]      Vertex i0, screen-space word
[127:64]    Vertex i1
[191:128]   Vertex i2
[207:192]   Tile ID
[208]       End of tile, set only on the last primitive of a reference
            whose tile-list word had it
[209]       Last of reference
[255:210]   Zero
==========  ========================================================

Each reference yields its nt triangles in index-list order, and the
references' primitives leave in tile-list order.

Register port
=============

The register port is a four-phase handshake on ``clk_reg``. The master holds
``reg_addr``, ``reg_write`` and ``reg_wdata`` stable while ``reg_req`` is
high. The port raises ``reg_ack`` when the access is done and, for a read,
``reg_rdata`` is valid. The master then drops ``reg_req``, the port drops
``reg_ack``, and the master may raise ``reg_req`` again once ``reg_ack`` is
low. Inputs are sampled by ``clk_reg`` flops, and the request and acknowledge
cross to and from the core through two-flop synchronizers, so an access takes
a few ``clk_reg`` cycles and has no fixed latency.

Registers are 32 bits at 4-byte aligned byte addresses. An address outside the
map, or not aligned, reads 0 and ignores writes. Writes to read-only registers
are ignored, except as stated for ``DROPPED``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D435301
     - [31:8] design identifier 0x4D4353. [7:0] revision, 0x01 since release
       1.3. The revision byte comes from eight tie-high and tie-low
       cell pairs, so a change in metal only can step it. Both speed grades
       read the same value.
   * - 0x004
     - ``QUIET``
     - RW
     - 512 (``rst_reg_n``)
     - [15:0] cycles of quiet time after a core reset, 0 for none. Bits
       [31:16] read 0 and are ignored on write. A write takes effect at the
       next core reset.
   * - 0x008
     - ``DROPPED``
     - RO, write clears
     - 0 (core)
     - Fill beats dropped since the core reset because their tag was not
       outstanding or they arrived in the quiet time. Beats of a freed
       cluster's requests are dropped without being counted. A write of any
       value clears it, and a beat dropped in the cycle of the write is kept,
       so the count then reads 1.
   * - 0x00C
     - ``REFS``
     - RO
     - 0 (core)
     - Tile-list words accepted
   * - 0x010
     - ``PRIMS``
     - RO
     - 0 (core)
     - Primitives sent
   * - 0x014
     - ``MISSES``
     - RO
     - 0 (core)
     - Misses placed (new allocations)
   * - 0x018
     - ``TAGS``
     - RO
     - 0x00400000
     - [6:0] outstanding fetch tags, each counted from the first cycle in
       which its request is offered, [22:16] ``FETCH_TAGS`` (64), other
       bits 0
   * - 0x01C
     - ``STATUS``
     - RO
     - 0x3 (core)
     - [0] a core reset has happened since the last read of ``STATUS``,
       cleared by that read, which still returns 1. [1] quiet time running,
       0 at reset when ``QUIET`` is 0. Other bits 0.

The counters wrap at 2^32, live on the core side and reset with the core. An
event reaches its counter within three ``clk_core`` edges of the edge at which
it happens at the pins. A counter read
while events occur returns a value from some cycle of the access.

Partition ports
===============

All ports of ``mcs_unpack`` are on its south edge and on ``clk_core``. Every
input is registered inside the partition except ``po_ready`` and
``rel_ready``, which are the load enables of the partition's ``po`` and
``rel`` output registers and come from top flops. Every output comes straight
from a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - Core clock
   * - ``rst_core_n``
     - 1
     - in
     - Reset, active low, synchronous, from a top flop
   * - ``fw_valid``
     - 1
     - in
     - Fill line present for this partition
   * - ``fw_line``
     - 9
     - in
     - Staging line, partition page × 4 + beat
   * - ``fw_data``
     - 256
     - in
     - Fill line, one bus shared by the four partitions
   * - ``cmd_valid``
     - 1
     - in
     - Command present, one cycle per command
   * - ``cmd_data``
     - 64
     - in
     - Command, one bus for each partition, [63:50] tied to 0
   * - ``cmd_ready``
     - 1
     - out
     - One-cycle pulse for each command that leaves the partition's queue
   * - ``free_valid``
     - 1
     - in
     - A run of this partition is freed, one cycle per run
   * - ``free_base``
     - 7
     - in
     - First page of the freed run, one bus shared by the four partitions
   * - ``free_last``
     - 7
     - in
     - Last page of the freed run, shared like ``free_base``
   * - ``po_valid``
     - 1
     - out
     - Primitive offered
   * - ``po_ready``
     - 1
     - in
     - Primitive taken at this edge if valid
   * - ``po_last``
     - 1
     - out
     - Last primitive of the command, equal to ``po_data[209]``
   * - ``po_data``
     - 256
     - out
     - Primitive, in the top's primitive format
   * - ``rel_valid``
     - 1
     - out
     - Release offered
   * - ``rel_ready``
     - 1
     - in
     - Release taken at this edge if valid
   * - ``rel_entry``
     - 8
     - out
     - Residency entry of the released command
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``
     - 4
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - Scan chain outputs

A primitive or release transfers at an edge at which valid and ready are both
high, and at that edge the partition loads its next one or clears valid.
Commands flow on credits. The top starts with four for each partition, spends
one for each ``cmd_valid`` pulse, and gets one back for each ``cmd_ready``
pulse, so the partition's four-entry queue never overflows. Each partition's
``cmd_valid`` and ``cmd_data`` come from its own command register in the top,
so several partitions can take a command at the same edge, and each partition
receives its commands in list order. Fill lines have no ready, and the
partition writes one in every cycle in which ``fw_valid`` is high.

A command can arrive before the fill lines of its run. The partition reads a
line of the run only once it has written that line since the last free of
its page, so no order between commands and fill lines is needed. The top sends a
command whose run is not yet filled only while the partition has all four
credits back, so that the command is the next to start.

The top sends one free message for every run of the partition whose last
reference has been released, in the cycle after that release's update, with
``free_valid`` high for one cycle and ``free_base`` and ``free_last`` naming
the run's first and last pages. The partition registers the
message at the edge at which ``free_valid`` is high and marks every line of
those pages as not written at the next edge. A fill line of the freed run can
still be at the partition's pins in the cycle of the message. It is written at
the edge of the clear, where the clear wins, so the line is left unmarked.
No fill line of the freed run comes later, because the top drops the beats
still owed for it. The clear comes before any command or fill line of a
run placed later on those pages, as the Cheboygan-MCS specification gives in
section "Freeing a run". A core reset marks every line as not written.

The partition handles its commands in order. Each yields its primitives with
``po_last`` on the last, and one release, also in command order. The release
may come before the last primitive has left, since it is sent after the
command's last staging read has returned data.

Partition command
-----------------

=========  ========================================================
Bits       Field
=========  ========================================================
[6:0]      Base page of the run in the partition
[11:7]     Page count minus 1
[12]       Field widths valid
[24:13]    Field widths, as header bits [11:0], if [12] is set
[40:25]    Tile ID
[41]       End of tile
[49:42]    Residency entry ``{way, set[6:0]}``
[63:50]    Zero
=========  ========================================================

When [12] is clear the partition takes the widths from its copy of the first
lines of the last four pages filled into it, or else reads the header line
itself, while the command waits at the head of its queue if the descriptor
read port is free, and otherwise when the command starts. A copy is used only
while the header line of the command's base page is marked written, and the
header read waits for that line. Either way the widths are those of the
staging line of the command's own run, so the primitives do not depend on
which is used. The release carries the command's residency entry on
``rel_entry``.

The partition uses the base page and the page count to tell which lines
belong to the run. Header, descriptor, delta and index reads of a line in
pages [6:0] to [6:0] + [11:7] wait until the line is written. A delta or index
line outside those pages, which only an image that breaks the image rules
names, is read at once and gives unspecified data, so such an image still
never hangs the streamer.

Shared addresses and resources
==============================

These are the places where two requests can meet, with the outcome, or a
statement that the order is free and what each order gives.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two references to one cluster in consecutive cycles
     - The younger reference's read takes the entry that the older one writes
       in the same cycle, so it sees the incremented count. If the older one
       misses, the younger one is squashed, issues again after the placement
       and hits the new entry.
   * - Two references to different clusters in one set
     - Handled in list order. If the older is placed, the younger reads the
       set with that way taken. With both ways valid a missing reference is
       refused and waits until a release frees a way or a run.
   * - Any reference that does not leave the input queue
     - A refused hit, a refused miss or a miss waiting for the allocator
       squashes the younger reference in the read stage, and both issue again
       in order. No reference overtakes an older one.
   * - Read and write of one regfile address in one cycle
     - Never issued. A residency operation that reads the set being written
       skips the read and takes the written entry. The lookahead queue refuses
       a push when its macro is full, so a write never lands on the address
       being read, and hands its first entry over without the macro when
       empty. A triangle corner whose vertex is written in the same cycle is
       not read from the macro and takes the written word instead. A slot is
       written again only after its last triangle has been read.
   * - Fill write and read on one staging pair
     - The fill write keeps its priority, takes the pair's port and the read
       waits a cycle. A read of a line of the command's run also waits until
       that line is written, so it is granted from the cycle after the write
       at the earliest. A read outside the run does not wait.
   * - Free against a beat of the freed run looked up in the release's update
       cycle
     - The beat is written. Its line reaches the partition's pins with the
       free message, and the write and the record's clear meet at one edge,
       where the clear wins, so the line is left unmarked. A page's
       last beat sets its page-valid bit at the edge of the allocator's clear
       of that bit, and the clear wins there too.
   * - Late beat of a freed cluster against the next cluster on the same
       pages
     - The beat is dropped. The freed cluster's outstanding tags are marked
       orphaned in the cycle after the release, matched by residency entry,
       and stay outstanding until their fourth beats, so none is reissued to
       the next cluster. Their beats write no staging line, no header and no
       page-valid bit, and are not counted in ``DROPPED``.
   * - Free against a queued allocation of the same cluster
     - The allocation is cancelled and later discarded without a request. An
       allocation being issued stops, and its remaining pages are not
       requested.
   * - Free against the next command on the same pages
     - The free is first. The record is cleared before the command of a run
       placed later on those pages reaches the partition's pins, as the
       Cheboygan-MCS specification gives in section "Freeing a run", so the
       command never finds a line of the freed run marked written.
   * - Header copy against a refill of its page
     - A copy serves a command only while the header line of the command's
       base page is marked written. The free of the old run clears the mark,
       and the refill's header line replaces the copy and sets the mark at
       the same edge, so a command gets the widths of its own run's header,
       from the copy or from a header read once the line is written. A first
       line of the freed run written at the clear edge replaces a copy but
       leaves the mark clear, so that copy does not serve either. Each copy
       has a valid flop that the partition's reset clears.
   * - Release against a reference to the same cluster
     - The order is free. If the reference's update comes first it hits, the
       count rises and the release only lowers it. If the release comes first
       and brings the count to zero, the cluster is freed, the reference
       misses and the cluster is fetched again. The primitives are the same
       either way. ``MISSES`` and the fetch traffic differ.
   * - Header write against a lookup of the same entry
     - The order is free. A lookup after the header write gives a command
       with widths. A lookup before it gives a command without widths, and the
       partition reads the header line. The primitives are the same either
       way. References do not issue while a release or header write is
       queued.
   * - Release against header write of the same entry
     - The header write goes first, so a header write always finds its entry
       valid. Against header writes of other entries a release goes first
       unless two or more header writes are queued.
   * - A hit on an entry whose count is 255
     - The reference is refused, writes nothing, squashes the younger one and
       waits at the head of the input queue until any release. The count
       never wraps, and in use it stays below 170.
   * - Commands for two partitions in one cycle
     - Both are sent. Each partition has its own command register and
       ``cmd_data`` bus, so a command held for one partition and the head of
       the lookahead queue for another reach their partitions at the same
       edge, each with its own data.
   * - The head of the lookahead queue for a partition whose command register
       holds a command
     - The head waits until the register is empty or presents its command
       (``cmd_valid`` high), so the held command is never overwritten. The
       heads behind it wait as well.
   * - Releases from several partitions
     - Each partition holds one release at a time. The top takes them in
       round-robin order, one operation per cycle.
   * - Fill beat for a tag that is not outstanding
     - Dropped and counted in ``DROPPED``. Nothing else changes.
   * - ``DROPPED`` write and a dropped beat in one cycle
     - The counter is cleared and the beat counted, so it reads 1.
   * - ``QUIET`` write during a quiet time
     - The running quiet time is unchanged, and the new value applies at the
       next core reset.

Resets
======

Each reset is asynchronous when asserted at its pin and is synchronized in its
own domain. A port may still complete a transfer at the first two edges of its
clock after the reset pin falls, or the first three if the fall lies inside
the setup window of the first, and at no later edge while the reset is low.
The minimum lengths are 2 ``clk_core`` cycles for ``rst_core_n`` and 2
``clk_reg`` cycles for ``rst_reg_n``, and both clocks must run during either
reset. Outside the resets, ``clk_reg`` may stop while no register access is in
progress, and ``clk_core`` while, in addition, every accepted reference has
sent its primitives and no fill beat is owed. The partition enters and leaves
reset two ``clk_core`` edges after the top. At power-up ``rst_reg_n`` must be
asserted no later than ``rst_core_n`` is released, so that ``QUIET`` holds its
reset value when the quiet time starts.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Core reset alone
     - Register-port reset alone
   * - Tile list
     - Words taken at the first two edges are lost with the rest of the core
       state. Counting edges from the first after ``rst_core_n`` rises,
       ``tl_ready`` rises after edge 5 and the first word can be taken at
       edge 6.
     - Unaffected.
   * - Fetch request
     - ``fetch_valid`` can fall without a transfer. Requests already
       transferred are served by the memory, and their beats are dropped
       during the quiet time. No request is made during the quiet time.
     - Unaffected.
   * - Fill return
     - Beats during the reset are ignored and not counted. Beats in the
       quiet time that follows are dropped and counted.
     - Unaffected.
   * - Primitives
     - ``prim_valid`` can fall without a transfer, and the reference in
       progress ends without its last-of-reference primitive. The stream
       after the reset starts with the references given after it.
     - Unaffected.
   * - Register port
     - An access whose request the core has seen completes with the data
       read before the reset. A new request waits until the core leaves
       reset. Counters and ``STATUS`` restart, and ``QUIET`` keeps its value.
     - ``reg_ack`` falls and the access is abandoned. A write, or a
       ``STATUS`` read, that the core had already seen takes effect (the read
       clears ``STATUS[0]``), otherwise none does. If ``reg_req`` is
       still high when the reset ends, the access starts again once the core
       has dropped its acknowledge. ``QUIET`` returns to 512.

With both resets together, each port behaves as under its own reset. In
``test_mode`` the reset pins drive the internal resets directly.

Scan
====

``scan_en`` and ``test_mode`` are both 1 in shift and both 0 in functional
mode. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry the partitions' chains,
chain c of ``u_unpackp`` at bit 4p + c, ``scan_in[19:16]`` the top's
``clk_core`` chains and ``scan_in[20]`` its ``clk_reg`` chain. The sequence
for leaving shift is given in the Cheboygan-MCS specification, section
"Modes".
