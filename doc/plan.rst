===========================
Cheboygan-MCS specification
===========================

Cheboygan-MCS is the mesh-cluster parameter streamer of one raster cluster in a
tiling GPU. A GPU carries eight of them. Each takes cluster references from the
tile list, keeps the referenced clusters resident in four unpack partitions,
fetches their images from memory, decodes their vertices to screen-space fixed
point, assembles triangles and delivers them in tile-list order at one
primitive per cycle. It is built in ASAP7 at 1.0667 GHz as two levels, and
from the same RTL in a second speed grade at 1.2 GHz (see `Speed grades`_). The
ports, data formats and registers are specified in the Cheboygan-MCS interface
specification, and this document refers to them by name.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 42 11 11 10

   * - Level
     - Module
     - Contents
     - Cells (estimate)
     - Cells (synthesized)
     - Macros
   * - Top
     - ``mcs_top``
     - Tile-list input, residency lookup, allocator, lookahead queue,
       prefetcher and fill router, dispatch, primitive merge, register port,
       four partition instances ``u_unpack0`` to ``u_unpack3``
     - 14,000
     - 23,483
     - 3
   * - Partition
     - ``mcs_unpack``
     - Fill write, staging pool, vertex decoder, index fetch, triangle
       assembly, primitive output
     - 24,000
     - 14,251
     - 7

The partition is synthesized, placed and signed off once. The top places four
copies of its abstract in one orientation and treats them as black boxes under
the budgets given in `Timing budgets`_. The estimates put the whole design at
about 110,000 cells and 31 SRAM macros. The synthesized counts are standard
cells without macros, from ``make unpack-synth`` and ``make top-synth`` on the
release 1.2 RTL, with the top's partitions as black boxes. The partition's
function is complete at 14,251 cells, 10,819 in release 1.0 before the record
of written lines (see `Record of written lines`_), and it is neither padded nor
cut to reach its estimate. The top synthesizes to 23,483 cells (21,584 in
release 1.1), and after its ECO stage it has 39,782, about 110,000 with the
four partitions of 17,559 each (record run R37). In release
1.0, after layout
(``make unpack`` and ``make top``), the partition had 14,226 cells and the top
34,404 after its ECO stage, about 91,000 in all (release run R27).

The specification's limits hold ``mcs_unpack`` to 21,000 cells and ``mcs_top``
to 41,000, twice the corrected planned sizes (10,457 measured for the
partition, about 20,500 expected for the top at 64 fetch tags). Synthesis
settings alone move a count by half, so the figure is a ceiling. The limits
also set outline goals on the die area: 16,550 to 16,950 um² for the partition,
which was the 53% starting utilization of the release 1.1 netlist, and at most
113,400 um² for the top. These goals are derived from the release 1.1
netlists, as in `Floorplan`_, and the outlines have stayed fixed since.
Release 1.0's goals were 15,650 to 16,000 um² and at most 108,500 um².

``FETCH_TAGS`` is the only parameter. It sets the number of outstanding fetch
tags in ``mcs_top`` and may be set from 16 to 64. It was planned at 32, set to
16 at the first synthesis and is 64 from the change recorded in `RTL freeze`_.
No ``mcs_unpack`` instance overrides a parameter.

Function
========

A reference arrives on the tile-list port as one 64-bit word. It names a
cluster by its image's page address, the tile it belongs to, the number of
128-byte pages in the image and an end-of-tile flag. The top looks the cluster
up in the residency table. On a hit the cluster's reference count is
incremented and the reference is written to the lookahead queue. On a miss the
allocator gives the cluster a contiguous run of pages in one partition, the
residency entry is written with a count of 1, and the prefetcher requests the
run's pages from memory.

Fill beats return in any order of tags. The fill router writes each beat into
the staging pool of the partition that owns the run, and the last beat of a
page marks the page valid. The head of the lookahead queue is dispatched as a
command to its partition without waiting for its pages, and the partition
reads each staging line of the run only once its fill has been written. The
partition decodes the vertices, reads the local indices, assembles triangles
and sends them to the top's merge, then sends a release that decrements the
cluster's count. The merge takes primitives from the partitions in list order
and drives the primitive port. A cluster whose count reaches zero is freed.
Its pages return to the allocator, the partition's record of their written
lines is cleared, and beats of its run that are still on their way are
dropped.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk_core``
     - 0.9375 ns
     - 10 ns
     - Everything but the register port, one eighth of the 8,533 MT/s
       memory rate
   * - ``clk_reg``
     - 5.0 ns
     - 10 ns
     - Register port, asynchronous to ``clk_core``

Uncertainty is 30 ps for setup and 10 ps for hold on both clocks in both modes.
Only rising edges are used.

The two domains meet at the register port and at the reset of the quiet-time
setting. Every crossing has one of the schemes below and no other path joins
the domains.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - ``xreq``
     - reg to core
     - Two-flop synchronizer ``mcs_sync2``, not reset
   * - ``xack``
     - core to reg
     - Two-flop synchronizer ``mcs_sync2``, not reset
   * - ``xaddr``, ``xwrite``, ``xwdata``
     - reg to core
     - Held stable in ``clk_reg`` flops while ``xreq`` is high, read by the
       core only after its synchronized request is high
   * - ``xrdata``
     - core to reg
     - Held stable in ``clk_core`` flops while ``xack`` is high, captured by
       the register side only after its synchronized acknowledge is high
   * - ``rst_core_n``, ``rst_reg_n``
     - asynchronous in
     - Reset synchronizer ``mcs_rst_sync`` in each domain that uses them

Reset synchronizer
------------------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous. Each enters
an ``mcs_rst_sync`` in its own clock domain, and ``rst_reg_n`` also enters one
on ``clk_core`` that resets the quiet-time setting. The synchronizer has two
flops with an asynchronous clear (``meta_q``, ``sync_q``) that carry the
release, followed by two plain flops (``hold1_q``, ``hold2_q``) that
synchronize the assertion as well. A fifth plain flop (``port_q``) is loaded
from ``hold1_q`` at the same edges as ``hold2_q`` and drives only the handshake
gates, so that they stay off the reset tree. None of these flops is a scan
flop. Every other flop has a synchronous reset
or none, because the ASAP7 scan flops have no reset pin. Data registers whose
content is qualified by a valid flop are not reset.

Counting rising edges of the domain's clock from the first edge after the
reset input falls (edge 1), ``hold1_q`` takes the assertion at edge 1 and
``hold2_q`` at edge 2, and the logic sees reset from edge 3. If the fall lies
inside the setup window of edge 1, each of these steps is one edge later.
After the input rises, the logic still sees reset at the next four edges. The
partition receives ``rst_core_n`` from a top flop loaded with the top's
synchronized reset and registers it once more, so the partition enters and
leaves reset two ``clk_core`` edges after the top.

The handshake outputs ``tl_ready``, ``fetch_valid``, ``prim_valid`` and
``reg_ack`` are each the AND of a flop and ``port_q`` of their domain. A port
can therefore complete a transfer at edges 1 and 2 after its reset input falls
(up to edge 3 in the late case), and at no later edge while the reset is low.
No handshake output changes between clock edges, so a reset never moves a
neighbour's input inside its setup window.

Reset of one domain alone
-------------------------

A reset of one domain alone leaves the other running. After a core reset the
prefetcher issues no request for the quiet time set in ``QUIET`` and every
fill beat that arrives in that time is dropped and counted, so a late beat of
a request made before the reset cannot land on a reissued tag. ``QUIET`` is
reset by ``rst_reg_n`` through a third ``mcs_rst_sync`` on ``clk_core``, not
by the core reset, so a programmed value holds across core resets. The quiet
timer loads ``QUIET`` at every edge of core reset, and the quiet time lasts
exactly ``QUIET`` cycles after the last of them. Every beat owed for a request
made before the reset must arrive before the quiet time ends, so ``QUIET`` must
exceed the memory's longest time from a request to its last beat. At one beat
per cycle that is the round trip plus four beats for every outstanding tag, so
the reset value of 512 covers a round trip of 256 cycles at 64 tags, above the
covered round trip of 250 cycles in `Tag coverage`_. Because
the timer loads ``QUIET`` during the core reset, ``rst_reg_n`` must be asserted
at power-up no later than ``rst_core_n`` is released.

The core side of the register handshake keeps its acknowledge and read data through a core reset while its
synchronized request is high, so a transfer in progress completes with the
data read before the reset, and a new request waits until the core leaves
reset. The register side does not start a request until its synchronized
acknowledge is low, and its acknowledge synchronizer is not reset, so after a
register-port reset it waits for the core to finish the old transfer.

Minimum reset lengths
---------------------

Both clocks must run while either reset is low. The lengths below are derived
from the structure above and are given in cycles of the domain's own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_core_n``
     - 2 ``clk_core`` cycles (1.875 ns)
     - The top sees reset from edge 3 (4 if the fall meets edge 1's setup
       window). The partition's reset passes the top's reset flop and the
       partition's input flop, so partition flops clear at edge 5 (6) and
       their outputs (``cmd_ready``, ``po_valid``, ``rel_valid``) are clean
       only after it. The top must still be in reset at that edge, or a stale
       ``cmd_ready`` pulse returns a credit twice. The top's reset lasts
       through edge R + 3, where R is the first edge after the rise, so R must
       be 3 or later in the late case. The input must therefore be low across
       edge 2, which takes at most one period plus the setup window. Every
       pipeline is cleared by one edge of reset, because all control flops
       reset synchronously and all data is qualified by valid flops.
   * - ``rst_reg_n``
     - 2 ``clk_reg`` cycles (10 ns)
     - The register-side flops must see reset at one edge at least, which any
       low input that spans one edge gives. The handshake adds nothing,
       because the register side waits for the core's acknowledge to be seen
       low before it starts again. The copy on ``clk_core`` that resets
       ``QUIET`` sees about ten ``clk_core`` edges in that time.

The RTL has the structure that these derivations assume: the five-flop
``mcs_rst_sync``, one top flop and one partition flop on the partition's reset,
no memory content that a reset must clear, and an acknowledge synchronizer on
the register side that is not reset. The resets run of the testbench applies
each reset at its minimum length, alone and both together, in mid-traffic, in
each core cycle of a register read and with fetch tags outstanding. The
reset_phase run asserts them at random phases of both clocks with traffic on
every port. Both runs pass.

Modes
-----

======  ===========  =============  ==============================================
Mode    ``scan_en``  ``test_mode``  Clocks
======  ===========  =============  ==============================================
func    0            0              ``clk_core`` 0.9375 ns, ``clk_reg`` 5.0 ns
shift   1            1              both at 10 ns (100 MHz)
======  ===========  =============  ==============================================

``test_mode`` bypasses the reset synchronizers, so the tester drives the
internal resets directly from ``rst_core_n`` and ``rst_reg_n``. Clock gates
are ICG cells behind ``mcs_clk_gate``, with their test enable tied to
``scan_en``. In shift the tester drives every port up to 6 ns after the mean
clock arrival at the registers and holds it until that arrival, ``scan_en``
against both clocks, so that its tree to the scan flops and clock gates is
timed in shift at both levels.

To leave shift, both resets are held low and ``scan_en`` is set to 0. After at
least two edges of each clock ``test_mode`` falls, which leaves the
synchronizers' plain stages already at reset so that the internal resets stay
high through the change. The resets then stay low for at least their minimum
lengths in ``func`` before they are released. The clocks may change to their
functional periods at any time while the resets are low.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Instance
     - Macro
     - Use
   * - ``u_unpack*/u_stage0`` to ``u_stage3``
     - ``fakeram_256x128``
     - Staging pool, 128 pages of 128 bytes (512 lines of 256 bits). A line
       spans a pair of macros, ``u_stage0`` and ``u_stage1`` for pair 0,
       ``u_stage2`` and ``u_stage3`` for pair 1, low half in the lower
       number.
   * - ``u_unpack*/u_vtx0`` to ``u_vtx2``
     - ``fakeregfile_128x64``
     - Decoded vertices, one copy per triangle corner, two slots of 64
       vertices (address bit 6 is the slot)
   * - ``u_resid0``, ``u_resid1``
     - ``fakeregfile_128x64``
     - Residency table, ways 0 and 1 of 128 sets
   * - ``u_laq``
     - ``fakeregfile_128x64``
     - Lookahead queue, 128 entries

Every macro sits directly in ``mcs_unpack`` or ``mcs_top`` behind a wrapper
(``mcs_ram_256x128``, ``mcs_rf_128x64``), so its path is, for example,
``u_unpack0/u_stage0/u_mem``. Read data is valid in the cycle after the read.
The simulation model of ``fakeregfile_128x64`` is written from its LEF
because the kit's model has the wrong ports. It returns X for a read and a
write of one address in the same cycle, so the design never issues one (see
the Cheboygan-MCS interface specification, section "Shared addresses and
resources"). The
single-port ``fakeram_256x128`` does a read or a write in a cycle, never both.
The partition's record of written lines is kept in 512 flops rather than in a
macro, because a free clears up to 128 of its lines at one edge and the
decoder and the index fetch look up several lines in every cycle.

Macro timing comes from abstract views at the typical corner only and is an
estimate. Both macros give 218 ps from clock to output and need 50 ps of
setup. With the 10% derate that sign-off applies to a typical-only view these
become 240 ps and 55 ps.

Residency
=========

A residency entry is 60 bits of a 64-bit regfile word.

======== ================================================
Bits     Field
======== ================================================
[24:0]   Tag, cluster ID bits 31 to 7
[26:25]  Partition
[33:27]  Base page
[38:34]  Page count minus 1
[50:39]  Field widths, as header bits [11:0]
[51]     Field widths valid
[59:52]  Reference count
[63:60]  Zero
======== ================================================

The set index is cluster ID bits 6 to 0 XOR bits 13 to 7, so the tag keeps only
bits 31 to 7. The entry's valid bit is one of 256 flops that reset to 0,
because no reset clears a macro. The entry number used in commands and
releases is ``{way, set}``.

Lookup pipeline
---------------

References enter a four-entry in-order input queue, and ``tl_ready`` is
registered from its free count. One operation enters the lookup pipeline in a
cycle. A release goes first, then a header write, then the reference at the
issue pointer of the input queue. A header write goes before a release when
two or more header writes are queued, or when one of them is for the
release's entry, so a release never overtakes its own entry's header write. A
reference issues only in a cycle in which no release or header write is
queued. Header writes come in consecutive cycles when first pages return
interleaved. Once two are queued they take every cycle until the queue is
down to one, so the header queue of four never holds more than two. Releases
wait meanwhile at the top and in the partitions' release registers, which
keep their release until the top takes it.

In the read stage both banks and both valid flops of the set are read. In the
update stage the tags are compared, the way is selected, the count is updated
and the entry is written back, all in one cycle. An operation in the read
stage whose set is being written in the update stage does not read the banks
and takes the written entry and valid bits instead, so back-to-back references
to one cluster see each other's count.

A reference in the update stage has one of these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Outcome
     - Condition
     - Effect
   * - Hit
     - Tag matches a valid way, count below 255, lookahead queue has room
     - Count incremented, lookahead entry written, reference leaves the input
       queue
   * - Miss
     - No match, a free way in the set, room in the lookahead and fetch
       queues
     - Allocator search starts, the reference waits at the head
   * - Refused
     - Any other case (no free way, a full lookahead or fetch queue, a count
       at 255)
     - Nothing is written, the reference waits at the head

Whenever a reference in the update stage does not leave the input queue, that
is on a miss or on a refusal of either a hit or a miss, the younger reference
in the read stage is squashed and issue restarts from the head. Both are then
issued again in order. Releases and header writes in the read stage are not
squashed. Misses are therefore handled one at a time and in list order. A
reference refused only because the lookahead or fetch queue is full issues
again once that queue has room, in the next cycle at the earliest.

A hit that finds a count of 255 is refused, so the count never wraps. The
refused reference waits for the wake flag, which every release sets while
such a refusal waits, because only a decrement lets it in. In use the count
stays below 170 and this refusal is not reached, because a count never exceeds
the number of places that can hold a reference to the entry (130 in the
lookahead queue and its output registers, 4 in the top's command registers, 16
in the partitions' command queues, 8 in their decode slots and 9 releases on
their way).

A miss goes to the allocator only when its set has a free way and both the
lookahead queue and the fetch queue have room. No other reference issues
until the search is answered, so the way and the room are still there at
placement. When the search finds a run, the waiting reference issues again
from the head as a placement and uses the pipeline's bank write and bypass
like any lookup. In its update cycle it takes the lowest free way and writes
the entry with tag, partition, run, a count of 1 and no field widths in one
write, sets the valid flop, and pushes the reference to the lookahead queue
and the fetch queue.

A reference without a free way or a run sleeps until the wake flag is set,
then issues again as a new lookup. The wake flag is set by every release that
brings a count to zero, whatever the waiting reference is doing, and cleared when a sleeping
reference issues again. A set and a clear in the same cycle leave it set, so a
release that completes during a search is not lost. A flag that was set before
the reference went to sleep costs one extra lookup.

A header write always finds its entry valid and without field widths, and a
release always finds its entry valid with a count above zero.

Allocator
---------

The allocator keeps a 128-bit free-page bitmap and a 128-bit page-valid
bitmap for each partition in flops. A search looks for the lowest run of free
pages of the requested length, trying the partitions in turn from the one
after the partition last chosen, and probes one partition per cycle. Runs never
wrap past page 127. A search reads each partition's bitmap in the cycle in
which it probes that partition, so it sees every run freed before it starts,
and a run freed during it only if the run's partition is probed later. The
wake flag covers a run that it does not see.

Freeing a run
-------------

A release that brings a count to zero clears its way's valid flop in the
update stage and loads the allocator's release registers with the run's
partition, first page and last page. The registers are high in the next
cycle, and at its end the run's pages are marked free and their page-valid
bits are cleared, before any later search starts, as in release 1.0.

The release registers also drive the partitions' free inputs, ``free_valid``
of the run's partition and the ``free_base`` and ``free_last`` buses shared by
the four partitions. These signals have no other use. The partition registers
the message at its pins and clears its record of written lines for the run at
the next edge (see `Record of written lines`_). Counting from the cycle S in
which the release is in the update stage, a free and the next run placed on
the same pages follow each other as below. R is the round trip of
`Tag coverage`_.

===========  ==================================================================
Cycle        Event
===========  ==================================================================
S            Count reaches zero, way's valid flop and release registers
             loaded at the end of the cycle, freed entry passed to the
             prefetcher
S + 1        Release registers and ``free_valid``, ``free_base`` and
             ``free_last`` high, orphan marks and cancels made (see
             `Late beats of a freed run`_), bitmaps updated at the end of the
             cycle
S + 2        Message in the partition's pin register, record cleared at the
             end of the cycle, the edge of the last possible write of a line
             of the freed run. First probe of a search started in S + 1,
             which sees the pages free
S + 4        Search result for a run on these pages, at the earliest
S + 7        Placement of that run in the update stage, at the earliest
S + 9        Its command at the partition's pins, at the earliest
S + 10       Its first start and its first fetch request on the fetch port, at
             the earliest
S + 13 + R   Its first fill line written at the end of the cycle, at the
             earliest
===========  ==================================================================

The record of the freed run is therefore clear from S + 3, before any command
or fill write of a run placed later on those pages, and no line of the freed
run is written after the clear.

Late beats of a freed run
-------------------------

Dispatch no longer waits for the whole run, so a reference can finish its
staging reads and be released while beats of its run are still on their way,
or while pages of its run have not been requested yet. Such beats must not
land in a run that is free or already given to the next cluster. The release
that brings the count to zero therefore also passes the freed cluster's
residency entry ``{way, set}`` to the prefetcher, which registers it. In
S + 1 the prefetcher acts on every tag and allocation that carries that entry:

* Each outstanding tag is marked orphaned, and a lookup in S + 1 already
  treats it as orphaned.
* Each allocation in the fetch queue is marked cancelled and is discarded
  without a request when it reaches the head. An allocation being issued
  stops.

An orphaned tag stays outstanding until its fourth beat, so it is never
reissued while beats are owed for it, and its reissue clears the mark. The
fill router drops the beats of an orphaned tag, which write no staging line,
no header and no page-valid bit. They are not counted in ``DROPPED``, which
counts only beats whose tag is not outstanding and every beat in the quiet
time.

The match by residency entry is exact. Every tag and every queued allocation
carries the residency entry of its run. A new cluster can take the entry only
once the way is freed in S, at the earliest by a placement in the update stage
of S + 1, and that placement's allocation enters the fetch queue at the end
of S + 1. In S + 1 every tag and allocation with the entry therefore belongs
to the freed cluster, or to an earlier holder of the entry that was freed
before and is already marked.

A beat looked up in S, before the marks, is handled as usual. Its line is
written into the partition at the end of S + 2, the edge at which the record
is cleared, and the clear wins (see `Record of written lines`_). A last beat
looked up in S would set its page-valid bit at the end of S + 1, where the
release's clear of the same bit wins.

Fetch and fill
==============

The prefetcher queues each new allocation and issues one request per page,
lowest page first, while a tag is free. A tag's entry holds the partition, the
page, the beat count, the residency entry and a first-page flag. The fill
router registers each beat at the pins, looks up its tag in the next cycle,
and writes the line to its partition over the shared ``fw_data`` bus. The
first beat of a run's first page is the header, whose field widths the router
also sends to the residency entry as a header write. The last beat of a page
sets its page-valid bit and frees the tag. A tag matches beats from the
cycle after the edge that takes it, the first in which its request is
offered, so a beat registered at that edge is not taken as the request's. A
beat whose tag is not outstanding, and every beat in the quiet time, is
dropped and counted in ``DROPPED``. The beats of a tag orphaned by the free of its cluster are
dropped without being counted, and an allocation cancelled by that free makes
no further request (see `Late beats of a freed run`_).

Tag coverage
------------

Let the round trip R be the number of ``clk_core`` edges from the edge that
transfers a request on the fetch port to the edge that samples its first beat
on the fill port. A tag is busy from the issue of its request to the lookup of
its fourth beat, and a new request with the same tag can be transferred two
edges after that. Its period
from one transfer to the next is R + C, where C counts three edges for beats
1 to 3, one from the pin register to the tag's release, one from the free tag
to the request register and one from there to the transfer. The fill runs at
one beat per cycle while four beats per tag cover that period:

    R ≤ 4 × FETCH_TAGS − C

C is 6. At 64 tags the covered round trip is therefore 250 cycles (234 ns).
It would be 122 cycles at 32 tags and 58 (54 ns) at 16. Beyond the covered
round trip a tag's period of R + C cycles still carries 4 × ``FETCH_TAGS``
beats, so each cycle of round trip beyond it adds one idle cycle to every
period. A fill of N beats then takes (ceil(N / (4 × FETCH_TAGS)) − 1) ×
(R + C − 4 × FETCH_TAGS) idle cycles between its first and last beat. The
fetch run of the testbench confirms C at 64 tags: with a round trip of 250
cycles 1,536 beats arrive without an idle cycle, and at 251 they take 5 idle
cycles, one in each of the five periods after the first.

Staging pool
------------

Fill line L of a partition (``fw_line``, page × 4 + beat) is stored in pair
L[0] XOR L[2] at address L[8:1] within the pair. Consecutive beats of a page
alternate pairs through L[0], and the same beat of consecutive pages
alternates pairs through L[2], the page's bit 0, so whole-page returns and
beat-interleaved (round-robin) returns both spread over the two pairs. A fill
write always takes its pair's port, and a read of that pair waits a cycle. A
read also waits until its line has been written, as given in
`Record of written lines`_. An
interleaving in which one partition receives the same beat number of pages
with equal bit 0 in consecutive cycles can still hold one pair, which costs
throughput but never data.

Dispatch, decode and merge
==========================

The lookahead queue holds references in list order with their partition, run,
field widths, tile ID, end-of-tile flag and residency entry. The top has one
command register for each partition (``mcs_cmd_reg``), and each register
drives its own ``cmd_valid`` and ``cmd_data`` to its partition, so more than
one partition can take a command at the same edge. Commands flow on four
credits per partition, and ``cmd_ready`` returns one as a one-cycle pulse when
a command leaves the partition's queue. The head of the lookahead queue can
leave it only when the order queue has room and its partition's register is
free, and the partition number is pushed to the order queue in the cycle in
which it leaves. Whether the head passes its register, is held in it or stays
at the head depends on its run and on its partition's credits:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Run of the head
     - Credits of its partition
     - Dispatch
   * - Every page valid
     - One or more
     - Passes its register, as in release 1.1
   * - A page without its page-valid bit
     - All four back
     - Passes its register, as in release 1.1
   * - A page without its page-valid bit
     - Fewer than four back
     - Held in its register
   * - Every page valid
     - None
     - Stays at the head of the lookahead queue

A head that passes is presented to its partition at the next edge, in the same
cycles as in release 1.1, so a resident hit keeps its latency. A command whose
run is not yet filled goes to a partition only when all four credits are back,
which leaves no command waiting in its queue, so it is the next command to
start there. A held command is sent under the same rule. Its run is checked
against its partition's page-valid bits in every cycle, so it is sent in the
cycle after its last page is marked valid at the latest, when the partition
has a credit. While a command is held, the heads behind it for other
partitions go on.

The cycle of every send is fixed at the partition's pins. A page is valid from
the cycle after its line 3 is at ``fw_valid`` and ``fw_line``, and not valid
from the cycle after a free message whose ``free_base`` to ``free_last``
covers it, the clear winning over a line 3 in the same cycle. A credit is back
from the cycle after a ``cmd_ready`` pulse and is spent in the cycle before
the ``cmd_valid`` pulse that carries its command. While ``rst_core_n`` is low
at the partition, it has four credits and no valid page. A command that
enters its register in cycle U is presented (``cmd_valid`` high) in the cycle
after the first cycle from U on in which its partition has a credit and
either every page of its run is valid or all four credits are back. A run
whose last line 3 is at the pins in cycle V is therefore sent at V + 2 at the
earliest.

Each partition has one such range check, against its own 128 page-valid bits.
It checks the held command's run while the register holds one, and otherwise
the head's run, which needs it only while the register is free. Every
page-valid bit then feeds one check, as in release 1.1, where the head's run
was checked against all four partitions. Four separate checks of the held
runs would read each bit twice, and in the first layout of release 1.2 they
drew 221 more of the allocator's nets across the lookahead queue's macro,
where global routing overflowed.

A register is free in a cycle in which it is empty or presents its command to
the partition (its ``cmd_valid`` is high). It is not free in the cycle in
which its held command is sent, so a held command is never overwritten, and a
partition can still take one command in every cycle. A head whose register is
not free stays at the head. A filled head without a credit is not held either.
It stops the heads behind it as in release 1.1, so the released testbench
phases keep the cycles that they were written for. A core reset clears the
registers. Commands still start in order in each partition, so the merge order
and the rule for reusing a slot are unchanged. The residency entry of a held
command keeps its count until the partition's release, so its run is never
freed while the command is held.

The order queue has 40 entries. Each partition has at most ten commands that
have entered the order queue and not yet become current: one held in its
register, four in its command queue (its credits), two in its slots and three
whose last triangle has been read but not yet taken. There are at most three
of these because the partition holds at most three triangles between the
vertex read and its output pins and every reference has at least one triangle.
Four partitions give 40, and the current command has left the queue, so at
most 39 entries are used. ``ord_ready`` is registered from the count after the
cycle's change, and two pushes can follow a cycle in which it is high, so it
is high while at most 38 entries (the depth less two) are used. It therefore
goes low only when 39 are used, when no register or credit is left anyway, and
room in the order queue never holds back the head. Release 1.1 had 32 entries,
with ``ord_ready`` high at 30 or fewer.

A command that starts holds the decoder until its last vertex is decoded, and
a start needs an idle decoder and a free slot. While no run in flight is
filled, as during a stall of every fill, a partition therefore takes only the
command that starts next, and one more waits in its register. The partition
and its register then hold the references that have started (one decoding and
possibly one more that has finished its decode and waits for an index line on
a later page), one queued command and one held command. With every fill held,
the design takes 140 references before the tile list backs up with two
partitions in use, and 137 in each partition in turn with one in use
(residency run), where release 1.1 took 138 and 136. Each partition in use
holds exactly one reference more than in release 1.1, the one in its register.
The residency run checks at most 4 + 130 + 2 × 3 = 140 and 4 + 130 + 3 = 137
references, counting the 4 of the input queue, the 130 of the lookahead queue
and its output registers and 3 in each partition in use, so both depths equal
their bounds with no margin. A change that takes more must be reworked,
because the bounds are not raised. Dispatch on a credit alone would let such a
stall draw a full queue of waiting commands into every partition besides the
ones started, past both bounds.

A closed output stalls a partition with filled commands in the same way. When
every reference is a hit on one filled cluster of eight triangles, the first
keeps its slot, because the closed output lets only a few of its triangles be
read. The second waits in the other slot and four wait in the queue. The next
head is filled and has no credit, so it waits at the head of the lookahead
queue and no register takes it. The tile list then backs up after
4 + 130 + 6 = 140 references, which the residency run checks as a bound. The
design takes exactly 140, and a filled head let into its register would make
it 141.

When resident clusters are mixed in, commands whose runs are filled still
follow an unfilled one up to the four credits, and an unfilled head can then
wait in the register. A partition can then hold the ten references counted for
the order queue, so the tile list backs up after at most
4 + 130 + 4 × 10 = 174 references. No run checks this depth. The bound of 158
given for release 1.1 counted only the slots and the command queue.

One case still blocks the head. A register holds one command, so a second
unfilled command for the same partition behind a held one waits at the head
until the register is free, and every head behind it waits too, as in release
1.1. For example, G1 and G2 have started in partition 0 and Q is queued there.
H, a fresh one-page miss for partition 0, is held in register 0, and H2, a
second fresh miss for partition 0, reaches the head. H2 waits until H leaves
register 0, and K behind H2, resident in partition 1, is dispatched only after
that. The workload loses no window cycle to this at seeds 1 to 24.

The directed run ``make bench-head-blocking`` builds the case without H2, at
seeds 1 to 8. G1 and G2 have started and Q is queued in partition 0, H is a
fresh one-page miss for partition 0, and K behind it is resident in partition
1 with 14 triangles that each need three new vertices. In release 1.1 H waited
at the head until partition 0 drained, and the run gave 76 at every seed (15
window cycles lost). On the release 1.2 RTL K is dispatched to
partition 1 while H is held, and its triangles leave without a gap. The run
gives 96 at seeds 1 to 7 (50 primitives in 52 window cycles) and 94 at seed 8
(53 window cycles).

The remaining loss lies in partition 0's decoder, not in dispatch. The cycle
monitor shows it with ``make bench-monitor MONITOR_SEED=1`` and
``MONITOR_SEED=8`` over its default range of cycles 990 to 1020, and both seeds
agree up to cycle 1011. H's run is filled at 994, and H is presented to
partition 0 at 995 and queued behind Q. G1's last triangle is read at 996,
which frees slot B, and Q starts there at 997. Q's eight vertices enter the
decoder at 998 to 1005, and its last triangle issues at 1008. Slot A is free
from 1003, when G2's last triangle is read, but H starts only at 1006, when
the decoder is idle. H's descriptor and first delta line return in the cycle
after the start, so its vertices enter the decoder from 1007 and its first
triangle issues at 1011. No triangle issues at 1009 and 1010, so the output
has no primitive at 1012 and 1013. At seed 8 H's second triangle also waits a
cycle for its own vertex (H issues at 1011, 1013, 1014 and 1015), which loses
1015 as well. Seeds 2 to 7 lose 1012 and 1013 as seed 1 does.

Within the specified function and memories at most one of these cycles can be
gained. A second decode context, which would start H while the decoder still holds Q's
last vertex, saves only H's start cycle. H's vertices 0 to 2 would enter the
decoder at 1006 to 1008 and its first triangle would issue at 1010, so 1009
still has no triangle and one window cycle stays lost at seeds 1 to 7 (review
row R26). The rest of the gap is set by the three vertices that a first
triangle needs, the one vertex write per cycle that the vertex macros' single
write port allows, and the two cluster slots, which let Q start only once
G1's last triangle has been read. All three follow from the function and the
memories that this specification fixes. The second context was reviewed and
is not built (review rows R26 to R29), because it would also put a base
select before the accumulator's adder, the partition's path of least margin.
The dispatch rule is kept as it is.

A command carries the field widths only when the entry had them at lookup,
which a fresh miss never does. Otherwise the partition takes the widths from a
copy of bits [11:0] of the first line of each of the last four pages filled
into it. Every fill of a page's first line replaces that page's copy, or the
oldest copy when the page has none, so a copy always equals the staging line.
A copy serves a command only while the header line of the command's base page
(line 4 × base) is marked written in the record. The free of a run clears that
mark, so a copy left from a freed run is never used for the next cluster
placed on its page, and the refill's header line replaces the copy and sets
the mark at the same edge. A copy's page and widths are not cleared, but each
copy has a valid flop that the partition's reset clears, and a copy serves
only while it is valid. When no copy serves the command's base page, the
partition reads the header line itself once it is written. It does so while
the command waits at the head of its queue, whenever the decoder's descriptor
port is idle, and the command then starts like one with widths.

The partition reads the descriptor line, decodes the packed vertex deltas at
one vertex per cycle into slot A or B of all three vertex macros, reads the
index lines and assembles one triangle per cycle. The first index line is
requested in the cycle in which the descriptor's index position is known.
Index lines wait in a buffer of three, so the next reference's first line is
read while two lines of the current one wait, and a read refused in favour of
a fill write at a reference boundary costs no primitive.
Because vertices are stored in order of first use, a triangle is issued once
each of its three corners is written or is one or two stages from its write,
so the first triangle needs only three decoded vertices. A corner written in
the issue cycle, or in the cycle after it, is not read from the macro but
taken from the write data, held in a register or as it is written. A triangle
with an index past nv is issued once the last vertex is two stages from its
write. The partition decodes the next command into the other slot
while it emits the current one. It sends the release, in command order, after
the reference's last delta line and last index line have returned from the
staging pool, so the release can come before the last primitive has left.

A slot is freed in the cycle in which its last triangle reads the vertex
macros, once its release has been sent and all its vertices are written. It is
not held until that triangle leaves the partition. The next command starts one
cycle later and writes its first vertex four cycles after its start at the
earliest, so no write meets a read of the earlier reference. With two slots, a
partition that holds three references A, B and C back to back starts C at A's
last triangle read and gives C's first triangle six cycles later, so B must
have at least five triangles for the partition's output to have no gap.

The merge takes primitives from the partition at the head of the order queue
until ``po_last``, then moves to the next partition without a bubble. Its
current-partition register drives the four ``po_ready`` flops, together with
the room in a two-entry output buffer in front of the primitive port. With
two partitions holding dispatched references the primitive port carries one
primitive per cycle, except where a partition's decoder falls behind, as
given below.

Record of written lines
-----------------------

Each partition keeps a record of the staging lines written in their current
run, one flop per 256-bit line, 512 flops for the 128 pages of four lines
(``mcs_up_record``). A line's flop is set by the partition's own fill write of
the line, at the edge that writes the macro. The flops of every line of pages
``free_base`` to ``free_last`` are cleared at the edge after the free message
is registered at the partition's pins. A clear wins over a write of the same
line at one edge. Such a write can only be a beat of the freed run looked up
in the release's own update cycle, before the prefetcher marked its tag,
because a run placed later on those pages writes its first line long after
the clear (see `Freeing a run`_). The line stays unmarked, so no read takes
its stale data, and the next run's own fill overwrites it before any read of
that run. The partition's registered reset clears the whole record, and the
quiet time after a core reset is unchanged.

A staging read waits until its line is marked written. A read that waits is
not raised, and its unit asks again in every cycle. The fill write keeps its
priority on the staging pair, so a line can be read from the cycle after its
write at the earliest. Which reads wait:

* The header read, the descriptor read and the header read-ahead for a
  waiting command always wait, because they lie on the command's base page.
* A delta line or index line waits only when its page lies in the command's
  run, from the base page to the base page plus the page count minus 1, both
  carried by the command. A line outside the run, which only an image that
  breaks the image rules names, is read at once and returns whatever the macro
  holds. Such an image therefore never hangs the streamer, because every line
  of a run is filled and no other line is waited for.

Commands still start in order, and a start waits only for a free slot and an
idle decoder. The merge order and the rule for reusing a slot are unchanged.

The record is kept per line because a coarser one leaves window cycles. The
partition was synthesized with each record by the same synthesis script and
constraints, and the workload was run at seeds 1 to 24 with the same
dispatch rule. Cells are counted as in `Levels`_. The areas are those of the
synthesized netlist that the floorplan reads, without and with the seven
macros, and the die follows at 53% starting utilization as in `Floorplan`_:

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 12 20

   * - Record
     - Cells
     - Standard cells (um²)
     - Netlist (um²)
     - Die (um²)
     - Window cycles lost at seeds 1 to 24
   * - None, dispatch waits for page validity (release 1.0)
     - 10,819
     - 1,710.5
     - 8,171.1
     - 15,967
     - 5, at seeds 5 (2), 11, 19 and 22
   * - Per page, 128 flops, a page marked when its line 3 is written
     - 12,181
     - 1,894.8
     - 8,355.4
     - 16,351
     - 4, one each at seeds 11, 18, 19 and 22
   * - Per line, 512 flops
     - 14,251
     - 2,188.7
     - 8,649.3
     - 16,908
     - 0

The line-granular record is the only one that loses no window cycle, so it is
used. It costs 3,432 cells and 478.2 um² of standard cells over release 1.0
(28% more), and 2,070 cells and 293.9 um² over a page-granular record.

Throughput bound
----------------

Each vertex macro has one write port and each of the three copies must hold
every vertex, so the decoder writes at most one vertex per cycle. A reference
whose triangles need new vertices faster than one per triangle leaves gaps in
its own output once the output has caught up with the decoder. These gaps fall
inside the measured window when the reference's run has just been filled.

Let V be the cycle in which the last beat of a one-page reference's run is at
the fill pins, with the four beats in consecutive cycles and the command
already waiting at the head of its partition's queue. A line is written at the
end of the third cycle after its beat is at the pins. The header line (beat 0,
at the pins in cycle V − 3) is therefore written at the end of V, and the
widths come at V + 1 from the header read or from the copy. The descriptor is
read at V + 2 and the first delta line at V + 3. Vertex 0 is written at V + 7
and vertex i at V + 7 + i. A triangle whose highest vertex is i is issued at
V + 6 + i at the earliest and is on the primitive port at V + 9 + i, so the
first triangle, whose highest vertex is 2, is issued at V + 8. The window of
``prim_rate_pct`` opens at V + 17 (see `Verification and sign-off`_). A
triangle that waits on the decoder leaves a gap in the cycle before it, at
V + 8 + i or later, which lies in the window when i is 9 or more. In release
1.0 the command started only at V + 5 and the gap reached the window from
vertex 7.

The same cycles, and the same gap, hold for a run of any length whose base
page's first lines are among its last beats, for example a longer run whose
base page returns last. A run whose base page lands earlier begins to decode
once the first three lines of that page are written, that many cycles before
V.

A decoder that took the descriptor and delta lines from the fill data as they
are written would gain one more cycle. It is not built, because the
line-granular record already gives ``prim_rate_pct`` 100 at every seed.

The rest of the bound follows from the fill path and the memories. A fill line
reaches its single-port staging macro through registered ports three cycles
after the pins, a fill write takes the macro's port first, and the vertex
macros take one vertex per cycle. A decoder that ran ahead of the writes would
need the vertices it is ahead by in flops beside the macros, up to 32 vertices
of 64 bits, which is a second vertex store. Within the specified memories the
gap therefore stays for a freshly filled reference whose base page's first
lines are among its run's last beats and whose triangles need vertex 9 or
above faster than one per triangle.

The workload run gives ``prim_rate_pct`` 100 at every seed from 1 to 24
(``make bench-seeds``). The figures of each seed are in the run record
"Release 1.1: decode follows the fill".

Latency
=======

A reference to a resident cluster yields its first primitive within 20 cycles
when it does not wait for the reference that keeps the cluster resident. The
latency is counted from the edge that transfers the tile-list word (edge 0) to
the first edge at which ``prim_valid`` is high with that reference's first
primitive, with ``prim_ready`` held high.

A cluster stays resident only while a reference holds it, and the holder
releases it at its last staging read, before its own last primitives have
left. A reference to a resident cluster with nothing else in flight therefore
cannot occur. The hit must be given while the holder is still being
processed. It counts as not waiting on its holder when the holder's last
vertex is written no later than the edge at which the hit's command reaches
the partition (edge 5 below). For a holder whose last triangle uses its last
vertex, that is a hit transferred no earlier than seven edges before that
triangle is on the primitive port. The bound applies to the worst such hit.
The latency run sweeps a hit across the output of holders of 15 and 29
triangles and 20 vertices, and prints as ``hit_latency_cycles`` the worst of
the hits that leave the output idle for at least two cycles after the
holder's last primitive. It measures 14 cycles against the bound of 20. The
run selects hits by those idle cycles, not by the holder's decode.

The lookup takes edges 1 to 3 (input queue, residency read, then compare,
update and lookahead write). The partition's command register in the top
drives ``cmd_valid`` from edge 4 and the partition takes the command at
edge 5. The remaining nine edges
cover the descriptor and first delta line read, the decode of three vertices,
the triangle read and assembly in the partition and the merge.

Timing budgets
==============

All timing is checked at SS, 0.63 V, 100 C with 5% on-chip variation on
cells and nets, and hold also at FF.

Top ports
---------

External delays count from the mean clock arrival at the registers and apply
in ``func``. The minimum external delay is 0 on every port. Each input is
driven by ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF. What is left for
the top is the period less the external delay and the 30 ps setup
uncertainty.

==================  ==========  ==========  ================================
Interface           In (ps)     Out (ps)    Left for the top (ps)
==================  ==========  ==========  ================================
Tile list           375         375         532.5
Fetch request       375         375         532.5
Fill return         420                     487.5
Primitives          470         470         437.5
Register port       2,500       2,500       2,470 (``clk_reg``)
==================  ==========  ==========  ================================

Partition boundary
------------------

A path through a partition port gets 60% of the period (562.5 ps) on the top's
side and 40% (375 ps) on the partition's side. The partition's constraints set
562.5 ps as the external delay on every input and output. Both levels apply
their own 30 ps of setup uncertainty. Every partition input is registered
inside except ``po_ready`` and ``rel_ready``, which are the load enables of the
partition's ``po`` output register (258 flops and the entries behind it) and
``rel`` output register (9 flops), and every output comes straight from a flop.
The 375 ps therefore holds a flop's clock-to-output and output wiring, or an
input's wiring and setup, except on the two enables. ``cmd_valid`` and
``fw_valid`` also pass a few gates to clock-gate enables and to the command
queue's count, and ``po_ready`` reaches a clock-gate enable. Those gates are
clocked about 100 ps before the registers, so these port paths have that much
less than 375 ps. They meet after routing, where the partition's worst path has
+39.9 ps (+36.8 ps in the first layout of release 1.1). ``free_valid`` is the
load enable of the 14 flops that hold ``free_base`` and ``free_last``. The
top's 562.5 ps holds the wire from the outer partitions to the middle of the
top.

For hold, the top's side of each partition port is credited with 20 ps of
minimum delay, the cross-level clock skew at FF. The partition's constraints
give every input a minimum external delay of 20 ps and every output one of
−20 ps, so its outputs must hold 20 ps past the clock. The partition's own
paths from input pin to flop and from clock to output pin cover the rest of
the capturing flop's hold time and the 10 ps hold uncertainty. This keeps hold
buffers at the partition ports inside the partition, so that each level stays
under 10% of its cell area in hold buffers. Flat hold at FF on every
cross-level path is the check.

Regfile paths and the residency loop
------------------------------------

A path out of a regfile starts 240 ps after the clock and a path into one needs
55 ps of setup. The residency loop (bank read, tag compare, way select,
count increment, write data and bypass) has 937.5 − 240 − 55 − 30 = 612.5 ps
of logic and wire. The bank clock pins hang on the register tree, and their
latency is within the 30 ps spread of `Clock tree`_.

Speed grades
============

The core clock is one eighth of the memory's transfer rate, so a part for
9,600 MT/s memory needs the streamer at 1.2 GHz. The 1.2 GHz grade is a
second implementation of the same RTL beside the 1.0667 GHz grade, which stays
as released in release 1.3. The function, the ports, the register map, the
memories, ``FETCH_TAGS`` and every cycle count are the same in both grades,
and one testbench serves both.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Grade
     - Memory rate
     - ``clk_core`` period
     - Partition level
     - Top level
   * - 1.0667 GHz
     - 8,533 MT/s
     - 0.9375 ns
     - ``mcs_unpack``
     - ``mcs_top``
   * - 1.2 GHz
     - 9,600 MT/s
     - 0.8333 ns
     - ``mcs_unpack_1200``
     - ``mcs_top_1200``

Both grades are built from the modules ``mcs_unpack`` and ``mcs_top``. The
1.2 GHz levels are laid out in build folders of their own, and
``mcs_top_1200`` places four copies of ``mcs_unpack_1200`` and reads that
partition's views and sign-off report. The clocks, modes, ports and partition
port prefixes keep their names. Each level of the grade has its own limits,
which carry the grade's period and memory power in place of the 1.0667 GHz
grade's. Its die-area goals were derived from its own netlist at 53% starting
utilization, as in `Floorplan`_, from the outlines of its first full pass
below: 16,550 to 16,950 um² for the partition and at most 113,400 um² for the
top, the same goals as the 1.0667 GHz grade's.

Clocks of the 1.2 GHz grade
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk_core``
     - 0.8333 ns
     - 10 ns
     - Everything but the register port, one eighth of 9,600 MT/s
   * - ``clk_reg``
     - 5.0 ns
     - 10 ns
     - Register port, asynchronous to ``clk_core``

Uncertainty and on-chip variation do not change with the grade. Setup
uncertainty is 30 ps and hold uncertainty 10 ps, and the derate is 5% on
cells and nets and 10% on the typical-only memory views.

Port budgets of the 1.2 GHz grade
---------------------------------

The geometry crossbar is the same circuit in both grades, so its external
delays stay in picoseconds and the block's side of each path shrinks with the
period. What is left for the top is the period less the external delay,
before and after the 30 ps setup uncertainty.

==================  ===================  ==========================  ==========================
Interface           External delay (ps)  Left, before uncertainty    Left, after uncertainty
==================  ===================  ==========================  ==========================
Tile list           375 in and out       458.3                       428.3
Fetch request       375 in and out       458.3                       428.3
Fill return         420 in               413.3                       383.3
Primitives          470 in and out       363.3                       333.3
Register port       2,500 in and out     2,500 (``clk_reg``)         2,470 (``clk_reg``)
==================  ===================  ==========================  ==========================

At the partition boundary the shares of `Partition boundary`_ are kept as
fractions of the period, and the hold credit is kept in picoseconds.

================================================  ==========
Partition boundary, 1.2 GHz grade                 ps
================================================  ==========
Top's side, 60% of the period                     500
Partition's side, 40% of the period               333.3
Minimum delay credited to the top's side (hold)   20
Residency loop, 833.3 − 240 − 55 − 30             508.3
================================================  ==========

The partition's constraints in the grade therefore set 500 ps as the external
delay on every input and output. Every script that holds a period or a
budget takes it from the level's constraints. This includes the script that
writes the partition's budget views for the top's synthesis, so the grade's
views and its budget SDC give the same 333.3 ps (review row R31).

Clock-domain crossings
----------------------

The paths of the resets into their synchronizers and the register port's
held paths between the clocks carry a maximum delay that bounds each of them
to one core period, and no hold check. A reset is released through a two-flop synchronizer, so
only its wire to the first two stages is bounded. Request, write flag, address
and write data are held in ``clk_reg`` flops from before the request rises
until the acknowledge returns, and read data is held in ``clk_core`` flops
until the request falls, so one core period, less than the synchronizers' two
edges, bounds them. The reasons are the same in both grades, and only the
bound follows the period.

=================================================  ==========  ==========
Maximum delay                                      1.0667 GHz  1.2 GHz
=================================================  ==========  ==========
Reset inputs to their synchronizers                900 ps      833 ps
Register request, address and data to the core     900 ps      833 ps
Core acknowledge and read data to the port         900 ps      833 ps
=================================================  ==========  ==========

Targets of the 1.2 GHz grade
----------------------------

The grade is held to the same targets as the 1.0667 GHz grade. Insertion
delay, skew and the spread of the partition copies are absolute limits and do
not scale with the period.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Limit
     - Checked on the grade's layouts by
   * - Insertion delay to any flop or SRAM clock pin
     - at most 595 ps at SS with derate
     - sign-off of each level, the clock report
   * - Skew across both levels
     - within 100 ps
     - the clock report
   * - Partition copies at their clock pins, port registers and SRAM pins
     - within 20 ps
     - the clock report
   * - Cross-level hold
     - met at FF on every path
     - flat timing, the clock report
   * - Hold buffers
     - under 10% of each level's cell area
     - the design statistics
   * - Starting utilization of the partition
     - 53% at the floorplan
     - the design statistics, the floorplan and scan check
   * - SLVT cells
     - at most 28% of cells, each level and both levels together
     - the design statistics
   * - Static IR drop
     - 1.0% in the partition, 2.0% in the top
     - sign-off of each level

The sign-off command has no threshold-voltage check, and the project's own
checks default to the 1.0667 GHz build folders. The grade's sign-off run
therefore runs them on the grade's own build folders (review row R33). CI
places the grade's partition with the floorplan gate and the equivalence
proof and runs early sign-off of both grade levels. The grade's bench is the
same RTL's and runs only in its sign-off.

Threshold voltages
------------------

The 1.0667 GHz grade is built from LVT and RVT cells only. The 1.2 GHz
grade's flow adds the SLVT library beside them. Synthesis mixes SLVT cells
into the late cones by its price on leakage, and repair swaps further cells on
short paths to SLVT, within the 28% limit. Cell sizing and the placement
of the bus registers and repeaters come next. Useful skew is used only where a
report shows it pays, and inside the skew limit. Every step that reads the
cell libraries, the equivalence proof among them, reads the SLVT files too
(review row R34).

An RTL change is made only where a report shows a path that implementation
cannot close. The grades share one RTL, so such a change applies to both, and
the 1.0667 GHz grade is then signed off again in the same release.

Memory power of the 1.2 GHz grade
---------------------------------

For the IR-drop analysis the memories' power of `Power`_ scales with the
clock, by 9,600 / 8,533.

========================  ==========  ================================
Macro                     Power (mW)  Instances
========================  ==========  ================================
``fakeram_256x128``       4.5         4 in each partition
``fakeregfile_128x64``    2.25        3 in each partition, 3 in the top
========================  ==========  ================================

A partition's macros then draw 24.75 mW and the top's own three 6.75 mW.

Memory round trip of the 1.2 GHz grade
--------------------------------------

The grade keeps 64 tags and the C of `Tag coverage`_, so the covered round
trip stays at 4 × 64 − 6 = 250 cycles. That is 208 ns at 0.8333 ns, against
234 ns at 0.9375 ns. Beyond it a tag's period of R + C cycles still carries
4 × 64 = 256 beats, so the fill runs at 256 / (R + 6) of full rate. ``QUIET``
must cover the round trip plus four beats for each of the 64 outstanding tags
(R + 256 cycles), so its reset value of 512 covers a round trip of 256 cycles
in either grade, as in `Reset of one domain alone`_.

A memory whose round trip stays at 234 ns takes 281 cycles in the 1.2 GHz
grade. Its fill then runs at 256 / 287, about 89% of full rate, and ``QUIET``
must be programmed to at least 281 + 256 = 537 before a core reset, since a
write takes effect only at the next core reset. The RTL and the reset value of
``QUIET`` do not change. In the table, a round trip in nanoseconds is taken to
whole cycles by rounding up.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Round trip
     - Cycles at 0.9375 ns
     - Fill rate
     - Least ``QUIET``
     - Cycles at 0.8333 ns
     - Fill rate
     - Least ``QUIET``
   * - 208 ns
     - 222
     - full
     - 478
     - 250
     - full
     - 506
   * - 213 ns
     - 228
     - full
     - 484
     - 256
     - 97.7%
     - 512
   * - 234 ns
     - 250
     - full
     - 506
     - 281
     - 89.2%
     - 537

Outline of the 1.2 GHz grade
----------------------------

The grade's partition outline was sized from its netlist of release 1.4
(14,457 cells, against 14,251 in the 1.0667 GHz grade) at 53% as in
`Floorplan`_, and is fixed since then. The top's outline follows from the
partition's width, with the strip, channels and margins unchanged. The
figures are those of the grade's record run (see the run records).

===========================  ==========================  ==========================
Item                         1.0667 GHz                  1.2 GHz
===========================  ==========================  ==========================
Partition netlist area       8,649.3 um²                 8,670.6 um²
Partition core               127.764 × 127.980 um        127.872 × 127.980 um
Partition die                129.924 × 130.140 um        130.032 × 130.140 um
Partition die area           16,908.3 um²                16,922.4 um²
Top die                      575.748 × 195.210 um        576.180 × 195.210 um
Top die area                 112,391.8 um²               112,476.1 um²
===========================  ==========================  ==========================

The grade's limits hold the die-area goals derived from these outlines: the
partition 16,550 to 16,950 um² and the top at most 113,400 um², the same as
the 1.0667 GHz grade's. Both outlines meet them.

Floorplan
=========

Partition
---------

Utilization is standard-cell area plus macro area over core area, measured on
the synthesized netlist at the floorplan, and its target is 53%. The core was
sized from the release 1.1 netlist, with width and height both
sqrt((6,460.6 + N × a) / 0.53) for N cells of average area a, rounded to an
even number of sites (0.054 um) and of rows (0.27 um). The outline is fixed
since then, so that the top and the chip floorplan keep theirs, and the
netlist sets the starting utilization, which the floorplan check holds within
two points of the target. The figures below are those of the release 1.1
netlist.

==============================  ===========================  ==============
Item                            Arithmetic                   Area (um²)
==============================  ===========================  ==============
``fakeram_256x128``             16.72 × 84.0                 1,404.5
Four staging macros             4 × 1,404.5                  5,617.9
``fakeregfile_128x64``          8.36 × 33.6                  280.9
Three vertex macros             3 × 280.9                    842.7
Macros                                                       6,460.6
Standard cells, measured        14,251 × 0.15358             2,188.7
Cells and macros                                             8,649.3
Core side                       sqrt(8,649.3 / 0.53)         127.75
Core, rounded                   127.764 × 127.980            16,351.2
Die, with 1.08 um margins       129.924 × 130.140            16,908.3
==============================  ===========================  ==============

The plan assumed 24,000 cells, which gave a core of 140 um. The synthesized
partition (``make unpack``) has 14,251 cells of 0.154 um² on average, and its
core of 127.764 by 127.980 um (2,366 sites by 474 rows) is at 53.0%, inside a
block of 129.924 by 130.140 um. The macros take 39% of the core, and the cells
fill about 22% of the area left beside them. In release 1.0 the partition had
10,819 cells and a block of 126.36 by 126.36 um (15,967 um²).

The die-area goal of the partition is 16,550 to 16,950 um², derived from the
release 1.1 netlist at the same 53% starting utilization, and the block of
16,908 um² meets it. The goal of release 1.0 was 15,650 to 16,000 um², from
that release's outline.

The release 1.5 netlist has 14,633 cells and 8,746.5 um² of cells and macros
(the index buffer's third line), so the same core starts at 53.5%. At 53% its
block would be 17,063 um², above the goal. The 1.2 GHz grade's netlist has
8,766.0 um² and starts at 53.6% in its own core.

The four staging macros stand along the north edge in orientations MY, R0, MY
and R0, so that the two macros of each pair face each other with their pin
edges across their own logic channel, where the pair's write data, addresses
and read data meet. The staging macros are 84 um
tall, so the 39.7 um band below them has no room to lift the three vertex
macros off the edge, and they stand upright in R0 on the south edge in the
east half, near the triangle assembly and the output registers, 18 um apart.
Each macro has a keep-out of 2 um. Macro pin edges are kept midway between
pairs of M5 straps, with the pin centres between two M5 tracks, so that the
router enters every macro pin on M4.

All 627 ports are on the south edge on M5: the fill inputs in the west half,
the primitive outputs in the east half and the clock pin in the middle. The
command inputs, reset and scan inputs share the region west of the clock pin.
The region east of it holds ``cmd_ready``, the free inputs, the release
outputs and the scan outputs, so the free inputs stand between the command
inputs and the primitive outputs, among the release pins.
Signals route on M1 to M6. The power straps on M5 and M6 carry the supply,
and the partition's supply pins are its M6 straps.

Top
---

The partitions stand in a row along the north edge in orientation R0, above
a 45 um logic strip along the south edge and one channel. The planned figures
assumed a 142 um partition block (the 140 um core and its margin). The
measured ones use the partition's block as built and are rounded up to the
site (0.054 um) and row (0.27 um) grid, since the floorplan script takes the
block's size from its LEF.

=======  ===================================  =====================================  =====================================
Axis     Planned (um)                         Release 1.0 (um)                       Release 1.1 (um)
=======  ===================================  =====================================  =====================================
Width    4 × 142 + 3 × 12 + 2 × 6 = 616       4 × 126.36 + 3 × 12 + 2 × 10 = 561.49  4 × 129.924 + 3 × 12 + 2 × 10 = 575.75
Height   9 + 45 + 142 + 9 = 205               45 + 12 + 126.36 + 8 = 191.43          45 + 12 + 130.14 + 8 = 195.21
=======  ===================================  =====================================  =====================================

The widths count four partitions, three channels and a margin at each end. The
planned height counts a 9 um margin at the south and north edges, the strip and
the partition, and the measured heights count the strip, the 12 um channel
above it, the partition and an 8 um north margin. The planned top was three
times as wide as tall. In release 1.0 the die was 561.49 by 191.43 um
(``make top``), 107,486 um² and 2.93 times as wide as tall, with a 12 um
channel between the strip and the partitions and no margin below the strip. The
partitions are placed at a step of the block's width plus 12 um, rounded down
to the 0.432 um grid that both the sites and the M5 tracks share, so every
partition pin lands on a top track and no channel is wider than 12 um. The step
was 138.24 um in release 1.0, with channels of 11.88 um, and is 141.696 um in
release 1.1, with channels of 11.77 um.

The release 1.1 die is 575.748 by 195.210 um (``make top``), 112,392 um² and
2.95 times as wide as tall. Its die-area goal of at most 113,400 um² is
derived from the release 1.1 netlists at 53%, and the die meets it. The goal
of release 1.0 was at most 108,500 um².

The tile-list input, residency banks, lookahead queue, prefetcher, fill
router and merge sit in the middle of the strip. The residency banks face
each other across the lookup logic a little west of the middle, and the
lookahead queue stands east of the clock pin. The three regfiles stand upright
in the strip (33.6 of its 45 um). The register block sits at the west end near
its port. The top routes signals on M1 to M7 and none over the partitions, and
M8 and M9 carry only power.

The south edge abuts the geometry crossbar and carries the four wide
interfaces in the crossbar's pin order, written by the project as a pin-order
file. From west to east it holds the tile list, fetch request, clock and reset,
fill return and primitives, 655 pins on M5. They are spaced at every eleventh
M5 track (0.528 um), with ``clk_core`` on the track nearest the middle of the
die, and span about 346 um. The register port and scan stand on the west edge
on M4, at every seventh track (0.336 um) from 3 um above the south edge.

The strip's capacity is set by its busiest vertical cut, at the west side of
the middle logic. Two partitions' outputs (2 × 268), their inputs (fill bus,
a 50-bit command bus for each, free message, enables and reset, about 390) and
the register block's link to the core (about 65) give about 990 wires. The
strip's horizontal layers M4 and M6 offer 937 and 703 tracks in 45 um, so the
cut uses about 60% of them and leaves M2 to the cells. With the one command
bus of release 1.1 the cut carried about 955 wires (58%). In release 1.0 the
top's 34,404 cells after its ECO stage took 4,716 um², so the strip's height
is set by routing, not area. The router finished with no violations in release
1.0.

Clock tree
==========

Insertion delay from the ``clk_core`` port to any flop or SRAM clock pin is at
most 595 ps at SS with the 5% derate, and skew across both levels is at most
100 ps.

==========================================  ============
Insertion                                   ps
==========================================  ============
Port driving cell                           25
Top trunk to each partition clock pin       200
Partition tree                              200
Total                                       425
With 5% late derate                         446
Margin to 595                               149
==========================================  ============

Clock wires are estimated on M5 with large buffers. The top's own flops hang
on the same trunk and match the partitions' mean. SRAM clock pins hang on the
register tree, not on a separate macro tree, and their latency is reported
separately. The macro's internal clock delay is part of its clock-to-output
time, not of the insertion.

==================================================  ======
Skew                                                ps
==================================================  ======
Derate on 2 × 400 ps of unshared path at 5%         40
Between partition clock pins                        20
Spread inside a partition                           30
Between the top's flops and the partitions' mean    10
Total                                               100
==================================================  ======

The clock report gives each instance's latency at its clock pin, to its port
registers and to its SRAM pins, and these must agree within 20 ps across the
four instances.

The trees as built are shorter than planned. In release 1.5's release run
R53 the partition's tree puts its registers at 191.1 ps mean behind its clock
pin, with every SRAM clock pin within 3.0 ps of that mean (``make unpack``,
clock tree stage). In the top (``make top``, clock tree stage) the four
partition clock pins lie within 3.3 ps of each other, the top's registers sit
6.3 ps later than the partitions' registers, the regfile clock pins lie within
5.1 ps of the top's registers, and the longest insertion is 360.4 ps. Flat
timing of the routed levels with their extracted parasitics
(``make top-clock-report`` in the same run) gives a longest insertion of
382.4 ps, 39.1 ps of skew across both levels, and the four instances within
10.2 ps at their clock pins, 11.6 ps at their port registers and 11.5 ps at
their SRAM clock pins.

Power
=====

The static IR-drop limit is 3% per rail, 18.9 mV of the 0.63 V supply at SS.
Because the drops of the two levels add, it is shared as 2.0% (12.6 mV) from
the top's bumps to the partitions' supply pins and the top's own cells, and
1.0% (6.3 mV) from a partition's supply pins to its cells.

Macro power is taken as 4.0 mW for each 256x128 macro and 2.0 mW for each
128x64 macro. A partition's macros draw 22 mW, about 35 mA at 0.63 V, which
alone is 1.4 W/mm² over the measured core. Logic power comes from the
sustained workload's activity at sign-off. The measured power and drops of
both levels are given with the targets in `Verification and sign-off`_.

The partition grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The top has M8 and M9 straps 2.0 um wide, every 6 um
for each net, fed from bumps at a 50 um pitch, with the feed points on the straps under each 16 um bump pad.
Over the partitions, where the top routes no signals, M7 straps cross the
partitions' M6 straps directly, because M8 runs parallel to M6 and could feed
them only where M9 crosses.

The top's IR analysis loads every ``mcs_unpack`` instance with its full
signed-off power, macros and logic, drawn through its M6 supply pins. Its own
three regfiles draw 6 mW. The four partitions' macros alone draw 88 mW, on top
of about 54,000 cells after layout. The analysis fails if the partitions'
load is missing.

Scan
====

Every flop is a scan flop except the five flops of each reset synchronizer and
the first stage of each crossing synchronizer. Chains are stitched by location
after the first global placement, and no chain crosses clock domains.

===================  ==============================  ===========
``scan_in`` bits     Chains                          Clock
===================  ==============================  ===========
[15:0]               Partition p, chain c at 4p + c   ``clk_core``
[19:16]              Top                              ``clk_core``
[20]                 Top                              ``clk_reg``
===================  ==============================  ===========

``scan_out`` uses the same numbering. The partition has four chains on its
``scan_in[3:0]`` and ``scan_out[3:0]``. In release 1.0 its 3,280 scan flops
formed four chains of 820 (``make unpack``). The top's chains are stitched the
same way and balanced within one flop.

The spare flops of `Spare cells and revision ties`_ are scan flops, but they
are left off the chains, so the chain lengths do not change.

Spare cells and revision ties
=============================

Both levels hold groups of spare cells, so that a fault found after a release
can be fixed by a change in the metal layers without a new placement. The
revision byte of ``ID`` comes from tie cells that the same kind of change can
rewire, so every such change can also step the revision.

Spare groups
------------

A group holds thirteen spare cells and the tie-low cell that ties their
inputs. Instances are named ``spare_NN_SUFFIX``, where NN is the group's number
from 00, and the tie cell's output net is ``spare_NN_lo``.

==========================  =========================  ==================
Suffix                      Cell                       Width (um)
==========================  =========================  ==================
``nand2_0``, ``nand2_1``    ``NAND2x1_ASAP7_75t_R``    2 × 0.324
``nor2_0``, ``nor2_1``      ``NOR2x1_ASAP7_75t_R``     2 × 0.324
``inv_0``, ``inv_1``        ``INVx1_ASAP7_75t_R``      2 × 0.162
``aoi22``                   ``AOI22x1_ASAP7_75t_R``    0.540
``oai22``                   ``OAI22x1_ASAP7_75t_R``    0.540
``xor2``                    ``XOR2x1_ASAP7_75t_R``     0.648
``mux2``                    ``AO22x1_ASAP7_75t_R``     0.486
``buf``                     ``BUFx4_ASAP7_75t_R``      0.378
``flop_0``, ``flop_1``      ``SDFHx1_ASAP7_75t_R``     2 × 1.350
``tie``                     ``TIELOx1_ASAP7_75t_R``    0.162
Group of 14 cells                                      7.074
==========================  =========================  ==================

The cells are one row (0.27 um) high, so a group takes 7.074 × 0.27 =
1.910 um².

The kit has no 2-input multiplexer. ``mux2`` is an AND-OR of two pairs, which
becomes one with one of the group's inverters on the select. The flops are of
the kind that the functional flops use. They give ``QN`` only and have no
reset, so a change that needs ``Q`` or a reset value also takes an inverter or
a gate of the same group.

Every input of every spare cell is on its group's ``spare_NN_lo``, except the
flops' ``CLK``, which is a sink of the ``clk_core`` tree like any functional
flop. Every output is left open. No spare flop is on ``clk_reg``.

==============  ======  =======================  ===============================  ==================================
Level           Groups  Cells                    Area (um²)                       Share of the level's cell area
==============  ======  =======================  ===============================  ==================================
``mcs_unpack``  16      16 × 14 = 224            16 × 1.910 = 30.56               1.1% (30.56 of 2,836.3)
``mcs_top``     24      24 × 14 = 336            24 × 1.910 = 45.84               0.9% (45.84 of 5,235.2)
Both levels     88      4 × 224 + 336 = 1,232    4 × 30.56 + 45.84 = 168.08       1.0% (168.08 of 16,580.3)
==============  ======  =======================  ===============================  ==================================

The share is the spare area over the level's whole standard-cell area,
functional and spare, on its routed layout, as ``make check-design-stats``
reports it. Spares are added after the floorplan, so the synthesized cell
count, the starting utilization and the die goals of `Floorplan`_ do not count
them, and the hold-buffer share is taken over the functional cells. The stage
summaries give them apart (``spare_cells`` and ``spare_area``).

Where the groups stand
----------------------

A group may stand only in standard-cell rows outside every macro keep-out and
every channel. A keep-out is a macro's box grown by its 2 um halo. A channel is
a gap of less than 12 um between two keep-outs that face each other. At the
top, every row above the strip is also a channel, since it lies in the 12 um
channel under the partitions. These rows start 46.08 um above the die's south
edge (the 1.08 um core margin and the 45 um strip).

In the partition the keep-outs of the two staging pairs stand 0.36 um apart,
and those of ``u_vtx0`` and ``u_vtx2`` end 1.04 um below those of the staging
macros above them, so both gaps are channels. The logic columns inside
each staging pair (23.0 and 17.6 um between keep-outs) and the columns between
the vertex macros (14.7 and 14.6 um) are rows, and groups may stand there.

The placement script finds each region from the placed instances of the named
modules, with no coordinate typed in:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Level
     - Groups
     - Region
   * - ``mcs_unpack``
     - 10
     - Over the decoder, slots, triangle assembly and output (``u_decode``,
       ``u_slots``, ``u_tri``, ``u_out``), in proportion to their cells
   * - ``mcs_unpack``
     - 6
     - Over the rest of the rows, in proportion to their cells
   * - ``mcs_top``
     - 2 each
     - Near the register block (``u_regs``, ``u_reg_if``), the dispatch
       without its command registers, the command registers
       (``u_resid_core.u_dispatch.g_part*.u_cmd``) and the merge
       (``u_merge``)
   * - ``mcs_top``
     - 3 each
     - At the strip's west and east ends, each end being a sixteenth of the
       core's width (35.85 um)
   * - ``mcs_top``
     - 10
     - Over the rest of the strip, in proportion to its cells

Over a set of cells, the script cuts the cells into columns of equal number
from west to east and each column into slices from south to north, one for
each group, and aims each group at the median of its slice. At an end the
aims stand at equal steps across it. Each group goes to the free spot nearest
its aim, on a grid of ten sites by two rows, at least 10 um from
every other group and from the revision ties, with a row and two sites of room
to every keep-out, channel and fixed cell. Its cells are set in four rows of a
box of about 1.9 by 1.1 um, on sites and in the rows' orientation, and locked
there, so that no later legalization moves them. Left unlocked, a spare flop
was moved three rows by detailed placement into the channel above the strip.

Spares are inserted after timing repair and before detailed placement. The
chains are stitched after the first global placement and the incremental
timing-driven placement follows, so neither sees the spares, and the
stitching procedures also skip every instance whose name starts with
``spare_`` (review row R25). Spare gates, tie cells and tie nets are marked
don't-touch when they are created. Spare flops stay unmarked until the clock
tree has connected them as ordinary sinks, because the tree builder must move
their clock pins onto leaf nets, and are marked after the tree and before the
repair that follows it (review row R22). The clock stage fails if a spare flop
is still on the clock port's net at that point.

The spare flops are left off the scan chains, with ``SI`` and ``SE`` tied low,
so the chains keep the lengths of release 1.2.1. The scan script lists them as
unstitched with this reason, and still fails on any functional flop left off a
chain.

Revision ties
-------------

Bits [7:0] of ``ID`` come from ``mcs_rev_tie`` (instance ``u_rev`` of
``mcs_top``). Each bit has a tie-high cell ``u_rev.g_bit[N].u_tie_hi``
(``TIEHIx1_ASAP7_75t_R``, output ``H``) and a tie-low cell
``u_rev.g_bit[N].u_tie_lo`` (``TIELOx1_ASAP7_75t_R``, output ``L``), and its
output net is on the cell that gives the bit's value. Release 1.3 reads 0x01,
so bit 0 is on its tie-high and bits 1 to 7 on their tie-lows. Synthesis keeps
the wrapper and all sixteen cells, which take 16 × 0.162 × 0.27 = 0.70 um²
and are functional cells of the top's netlist
(23,607 cells, against 23,483 in release 1.2).

The top's floorplan marks the sixteen cells and their eight output nets
don't-touch, because repair merges tie cells that stand close and sweeps
unloaded ones, which would collapse the pairs (review row R23). The placement
stage, after timing repair, sets the pairs in eight rows one above the other,
each tie-high west of its tie-low and abutting it, on the free sites nearest
the median of their loads in the register block, and locks them there.

The project's simulator builds (the bench, the planted mutations, the monitor,
held-run and netlist builds) read models of the two tie cells beside the clock
gate's model (review row R24).

A change in metal
-----------------

A change in metal keeps the base layers, which are every layer of the cells up
to and including their own M1 shapes, and every cell where it stands. It may
change routed wires and vias from M1 up, on M1 to M6 in the partition and M1 to
M7 in the top. M8 and M9 carry the power grid and do not change. The cells'
pins are on M1, and the router reaches them from M2 through V1.

To use a spare cell, the change takes it from the nearest group that holds
one, moves the chosen inputs from ``spare_NN_lo`` to the new nets, and routes
the touched nets again. The group's other inputs stay tied. A spare flop is
already a sink of the ``clk_core`` tree, so using one changes no clock wire or
buffer, and its clock arrives within the skew of every other flop. A flop that
a change uses is not scanned, unless the same change also wires its ``SI`` and
``SE`` into a chain, which lengthens that chain by one.

To step the revision, the change moves a bit's output net to the other cell of
its pair, with a V1 onto that cell's M1 pin and the wire on M2 or above. The
two cells abut, so the new wire is short.

A change is a script on the released database, as every ECO is, and is signed
off with the level's configuration and the same limits.

The floorplan and scan check counts each level's groups and checks that every
spare input is on its group's tie net, that every spare output is open and that
every group lies outside the keep-outs and channels. At the top it requires
eight abutting revision tie pairs, with each output net on exactly one cell of
its pair. ``make check-spares`` runs it at both levels on every stage from
placement on, the routed layouts included, and ``make check-spare-faults``
shows it failing on a layout with a spare
input left open and on one with a revision tie missing. Equivalence proves the
final netlist, spares included, equal to the RTL. The spares drive nothing, so
no compared point depends on them.

Verification and sign-off
=========================

The self-checking testbench of ``mcs_top`` is written from the specification,
compares every primitive with the model, and tests the partitions where they
stand. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Purpose
   * - workload
     - Sustained traffic with hits, misses, short and long clusters and
       round-robin fill returns, measuring ``prim_rate_pct`` and giving the
       activity for power
   * - latency
     - Hits swept across the output of the reference that holds their
       cluster, measuring ``hit_latency_cycles``
   * - random
     - Random references, images, stalls on ``prim_ready`` and
       ``fetch_ready``, and fill orders
   * - residency
     - Set conflicts, full sets, fragmented pools, releases during a search,
       refusals with a younger reference behind them, releases racing their
       entry's header write, the model-checking counterexamples, a
       decode in partition 1 that starts at each beat of the fill of the next
       cluster placed there, and the depth at which the tile list backs up
       while every fill is held, with two partitions in use and with each
       partition alone and behind a filled head without a credit, and a held
       command filled one page at a time behind a head with another run
   * - fetch
     - Round trip at the covered limit and one cycle beyond, interleaved and
       whole-page returns, beats for tags not outstanding, a cluster
       released while the rest of its run waits for the fetch port, a stray
       beat at the edge at which the prefetcher takes its tag, and stray
       beats of free tags at random under random traffic
   * - boundary
     - Partition port cases, one release, five commands to one busy partition,
       two partitions alternating short clusters, short and long references
       back to back in one partition, releases held back by a burst of header
       writes, a release offered while its own cluster's header write waits,
       a triangle past nv reached by the merge in each cycle around the
       write of the last vertex, a header copy of a refilled page against
       hits on the page 16 above it, and a beat-interleaved fill into the
       head's partition across its reference boundaries, then short
       clusters with random round trips and the beats of all tags mixed,
       each held to one primitive in every window cycle
   * - record
     - Every line of partition 0's pool read as its fill arrives, over lines
       of earlier clusters, paced so that each read waits for its line and
       unpaced so that each write is followed by the next; frees whose runs
       end at page edges, against a live page above them and a refilled
       page; a header copy loaded into each slot against the page 16 above
       it; index and delta lines past the run, never filled or cleared by a
       free; in each partition, a vertex at the start of a delta line that is
       filled after the index lines
   * - registers
     - Every register, unmapped addresses, reads during traffic
   * - resets
     - Each reset alone and both together at the minimum length in
       mid-traffic, a core reset in each core cycle of a register read and
       with fetch tags outstanding, an access in the first cycle after
       each reset ends, and stray beats in every cycle across the fall of a
       core reset with none after it, after which ``DROPPED`` must read 0
   * - reset_phase
     - Resets asserted at random phases of both clocks with traffic on every
       port, run at two seeds

``prim_rate_pct`` is the number of primitives per 100 cycles, counted over the
cycles in which the reference at the head of the order queue and the next one
sit in two different partitions, each is at least 16 cycles past its fill
bound, and ``prim_ready`` is high. A reference's fill bound is the later of the
cycle after the last beat of its run was at the fill pins and the second cycle
after its tile-list transfer, taken over the reference and every one before it
in the list. The window therefore opens 17 cycles after the last beat (V + 17
in `Throughput bound`_). Its goal is at least 100. ``hit_latency_cycles`` must
be at most 20. Every run passes on the frozen RTL in both simulators used by
the project, with the same cycle counts, and from random and all-ones start
states.

Release 1.1 keeps every phase and check of release 1.0's testbench and adds
the record run and the phases named above. The phase of a hit refused by a
full lookahead queue sends 156 references in place of 142, so that the queue
fills under any dispatch rule that leaves each partition at most its four
credits and the started command, and its check is unchanged. A run whose
unrequested pages hold none of its image may end its requests at the release,
and no request of a released cluster may be offered more than 64 cycles after
its last reference finished. All twelve runs pass on the release 1.1 RTL, and
``make bench-seeds`` gives 100 at every seed from 1 to 24.

Release 1.2 held the testbench, the reference model and the run list fixed.
On the release 1.2 RTL all twelve runs pass, ``hit_latency_cycles``
is 14 and ``make bench-seeds`` gives 100 at every seed from 1 to 24.

Release 1.2.1 opens the testbench again. The residency run adds the depth phase behind a filled head
without a credit, and the phase of a decode in partition 1 during the next
cluster's fill gives each of its 128 clusters a residency set of its own. The
bench's model frees a way later than the design, and at seeds 6 and 20 a miss
of that phase found both ways of its set still held in the model, which then
lost the partition of every later run until the next reset. The design's
cycles at seed 1 do not change. All twelve runs pass, the residency run passes
at seeds 1 to 24 and ``make bench-seeds`` gives 100 at every seed.

Release 1.5 ends the fetch run with the phases of the directed run
stray_beat and the boundary run with those of fill_boundary, since the
sign-off's bench takes at most twelve runs. Both directed runs can also be
run alone (``+test=stray_beat``, ``+test=fill_boundary``). On the release 1.4
RTL stray_beat reads ``DROPPED`` one short with wrong primitives, and
fill_boundary gives ``prim_rate_pct`` 99 at every seed from 1 to 24. On the
release 1.5 RTL both pass at seeds 1 to 24.

``make bench-head-blocking`` runs head_blocking, the case of review row D3
built from the same testbench, at seeds 1 to 8. The case and the run's figures
are given in `Dispatch, decode and merge`_. The run measures
``prim_rate_pct`` over the case in the workload's way, lists every window
cycle without a primitive, and fails below 100 at any seed. It is not part of
CI, since it measures a known limitation. ``make
bench-monitor`` builds the testbench separately with a cycle
monitor bound into it, which prints the command registers and the command
queues, decoders, slots and outputs of partitions 0 and 1 in every cycle of a
chosen range, and changes nothing that the testbench checks.

One simulation check in ``mcs_top`` guards the free. Whenever the fill router sets a page-valid
bit, the allocator's free map must show the page allocated, so no page of a
free run receives its last beat. The check is gated by the reset pin as well
as by the synchronized reset, because from an arbitrary start state the
synchronized reset reaches the logic only a few edges after the pin falls. The
partition's record has no such check, because the sign-off's netlist
simulations start from arbitrary and all-ones states in which the partition's
own reset is not yet known.

Release 1.2 adds simulation assertions in the dispatch that a held register is
never loaded, that a credit is spent only while its partition has one and
that a head is never both passed and held, and one in the merge that at most
39 entries of the order queue are used.

Release 1.2.1 adds to the testbench the held-run check, two phases of the
residency run and one of the record run, and gives the clusters of one
residency phase sets of their own. Every other phase and check is kept.

The held-run check fixes the cycle of every command at its partition's pins by
the rule given in `Dispatch, decode and merge`_. It rebuilds each partition's
page-valid bits and credits from that partition's ``fw_valid``, ``fw_line``,
``free_valid``, ``free_base``, ``free_last``, ``cmd_ready``, ``cmd_valid`` and
``rst_core_n``, and finds the reference of each command by its tile ID. A
command that arrives in cycle S must meet the send rule in cycle S − 1.
References enter the command registers in list order, at most one per cycle,
so once reference j, behind reference i in the list, has reached another
partition in cycle T, reference i was in its register by cycle
U = T − 1 − (j − i). The check takes the smallest such U among the commands
that arrived by cycle S and requires the rule to fail in every cycle from
U + 1 to S − 2. A command for which this range is not empty counts as a
held command checked. A held command that no later reference overtakes to
another partition is checked in its arrival cycle only.

The sign-off's design check fails a bench that binds into the design or
names a path inside it, which is that command's rule for every bench. The
partition pins therefore come from a module that the project's own builds bind
into every instance of ``mcs_unpack``. It is bound by module name, so it also
binds in the netlists, whose instance names differ from the RTL's. Each target
that binds it fails on a run that does not report the check, and
`Where each check runs`_ lists those targets. The sign-off's own runs print
that the check did not run, and there the residency phase below checks its
case at the top's ports. On the release 1.2 RTL every run passes with these
counts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Commands checked
     - Held commands checked
   * - workload
     - 347
     - 3
   * - latency
     - 104
     - 0
   * - random, seeds 1 and 2
     - 121 and 121
     - 5 and 5
   * - residency
     - 2,151
     - 8
   * - fetch
     - 92
     - 2
   * - boundary
     - 1,309
     - 51
   * - registers
     - 60
     - 2
   * - resets
     - 108
     - 14
   * - reset_phase, seeds 1 and 2
     - 76 and 92
     - 2 and 6
   * - record
     - 466
     - 30

The residency phase of a held command filled one page at a time starts after
a core reset with the output closed, so the misses go to partitions 0 to 3 in
turn. A, B and C take pages 0 to 95 of partition 1 and H pages 96 to 125. A
and B hold the partition's two slots and C waits in its queue with page 95
unfilled, so H is held with three credits. Z, a hit in partition 2, is sent
behind H. Y, a hit on A, then waits at the head, and 140 hits on T, whose
index page stays unfilled, back up the tile list behind Y. H's pages 96, 125
and 124 are filled last, 20 and 40 cycles apart, so H's run differs from the
head's in its base page and its last page, and page 124 is the last to become
valid. At the top's ports no tile-list word may be taken from the back-up
until H's last beat is at the fill pins (cycle V), and one must be taken
within 100 cycles after V, before C's and T's pages are filled. With the
partition pins bound, the held-run check must also find H in its register
from before page 96 is filled. At seed 1 the tile list is backed up by cycle
31,292, V is 31,452 and the next word is taken at 31,460.

In release 1.1 ``make check-top-mutants`` planted 27 one-line mutations in
the RTL, and all 27 were caught. Those that remove a rule of release 1.1, or
that the free check above catches, are:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Mutation
     - Caught by
   * - Late beat of a freed cluster written (the lookup ignores the orphan
       mark)
     - residency, by the simulation check
   * - Beats of freed clusters counted as drops
     - residency, ``DROPPED`` reads 268 at rest against 0
   * - Page valid on every beat
     - workload, by the simulation check
   * - Unfilled command to a busy partition
     - residency
   * - Descriptor read before its line is written
     - workload
   * - Delta read before its line is written
     - workload
   * - Index read before its line is written
     - workload
   * - Header copy used without its line written
     - workload
   * - Requests of a freed allocation issued
     - fetch, by the bench's request check (the simulation check also
       catches it)
   * - Outside-run delta read waits
     - record
   * - Outside-run index read waits
     - record

The other 16 are mutations of release 1.0, among them "last release no longer
wakes the head" and "released runs never freed", and all of them are caught
again. "Unfilled command to a busy partition" is caught by the residency
run's depth phase. One more mutation, a release that passes a queued header
write of its entry, survives every run, and is not planted: no reference is
issued while a release or a header write is queued, and a header write that
finds its entry invalid writes nothing, so the ports show the same transfers
in the same cycles (review row M3).

Release 1.2 writes "partition credit stuck high" and "unfilled command to a
busy partition" again for the new dispatch code and adds "command register
admits the head on its send condition" (review row R19). On the release 1.2
candidate RTL the workload run catches that mutation with a wrong primitive,
and the assertion that a held register is never loaded fails as well. The run
of the whole list, 29 mutations, catches all 29 (record run R37).

The mutation "filled head without a credit let into a register" (review row
R18) survives the twelve runs of the release 1.2 testbench. With it, the
residency phase of a decode in partition 1 while the next cluster there is
filled passes without reaching its case, because "started" reaches partition
1 19 cycles before the next cluster's first beat instead of 19 to 34 cycles
after it. The ports of the top show the same transfers in the same cycles in
that phase, so only partition 1's command and fill pins show the case, and the
testbench may not reach inside the design. ``make bench-boundary-started``
reads that cycle from the monitor's trace and fails on the mutation. The
mutation is planted since the depth phase behind a filled head without a
credit was added. With the mutation that phase takes 141 references at seeds 1
to 24, and the list of 30 mutations is caught in full. The phase of the decode
in partition 1 still does not check its own case (pending row
``held-filled-head``).

Three mutations of the range check move only the cycle of a send and
survived every run of the release 1.2 testbench: the held command checked with
the head's base page, or with the head's last page, and the lower bound of
page 124 inverted in partition 1's check alone, which is survivor 9 of the
top's draw in record run R37. Each still delivers every command, and the
partition's staging reads wait for their lines, so data and order do not
change. All three are now planted (review row F7). With the partition pins
bound, the held-run check catches the first two in the workload run and the
third in the residency run. In the sign-off's bench, which has no partition
pins, the residency phase above catches each of them at the top's ports, and
it catches survivor 9 in the sign-off's mutant build of the top as well,
which is flattened into one module. The whole list, 32 mutations, is caught.

The mutation that lets ``ord_ready`` stay high with 39 entries used, one more
than the rule above, changes nothing reachable, because at most 39 entries are
ever used and no push can follow, and the simulation assertion on the order
queue checks that bound.

In the release run R32 the partition's draw catches 29 of 30 mutants and 20 of
20 in control logic. The record run catches the five survivors of the
candidate run R31 that lie in the record of written lines and the header
copies. The one survivor is the lower bound of the outside-run test for delta
lines (``cur_base[0]`` stuck at 0 in ``delta_in_run``), which changes the test
only for a delta line on page base − 1 below an odd base page. No decode reads
such a line. The test is used only while ``delta_active`` is set, outside a
start cycle. A start loads ``cur_base`` and sets ``delta_line`` to
4 × base + 2, and each granted delta read adds 1 to ``delta_line`` (9 bits,
so pages count modulo 128) and to ``delta_count``. After the first read, a
line is read only while ``last_ok`` is set and delta_count × 256 is at most
``last_pos``, which is nv_m1 × vertex_bits + z_sign, at most
63 × 48 + 47 = 3,071 and so below 12 × 256. The count therefore stops at 12,
and the lines read are 4 × base + 2 to 4 × base + 13, on pages base to
base + 3. Page base − 1 would be page base + 127, so no input reaches the
mutant, and its logs equal the design's in all twelve runs. The top's draw
catches 28 of 30 and 17 of 20 in control logic. Its survivors are one bit of
the dispatch head's run check (``run_filled[3]`` inverted), ``wait_laq``
inverted and the reset of the decoder's ``cur_slot`` as in release 1.0, the
decoder's ``first_vertex`` term as in release 1.0, and the reset of the header
copies' victim pointer in ``u_unpack2``.

``make check-survivor-logs`` repeats every bench run with each survivor of
both draws on the sign-off's own mutant build, with the port trace on, and
compares the logs with those of the design as written. At the release commit
(run R32) it covered all twelve runs for the partition's survivor and the
top's five. The partition's survivor and the top's ``cur_slot`` and
``first_vertex`` survivors gave logs identical to the design's in every run.
The record run's phase of a vertex at the start of a late delta line, added
in release 1.2.1, moves primitives with the ``first_vertex`` survivor as
well, as given below. The other three move transfers without changing any data
or order, and the check fails on them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant (top)
     - What moves
   * - ``run_filled[3]`` inverted
     - Partition 3's filled commands are dispatched only when it has all four
       credits back, and its unfilled ones on a credit alone. In the
       residency run 22 tile-list transfers move (by −365 to +16 cycles), and
       the depth phase takes 139 references instead of 138, within its bound
       of 140. In the boundary run 10 primitives move by −2 to +5 cycles.
   * - ``wait_laq`` inverted
     - In the residency run 69 tile-list transfers come 1 to 4 cycles earlier,
       while a refused reference retries at a full lookahead queue.
   * - Reset of the victim pointer lost (``u_unpack2``)
     - Which copy a new header replaces after reset changes, so some commands
       read their header instead of taking a copy. In the boundary run 5,536
       primitives come 2 to 18 cycles later, and in the residency run 180
       come 3 cycles later.

None of these cycles is fixed by this specification, and no window cycle of
the workload is lost. For release 1.2.1 each was weighed against what a user
of the ports relies on. ``tl_ready`` may rise or fall in any cycle (interface
specification, section Handshakes), and the words that ``wait_laq`` moves
follow the retry of a refused reference, whose timing depends on the
lookahead queue's state, which no user can see. The header copies only save
the header read of a command without widths, whose start already waits on
fill returns that the memory times. The specification therefore fixes
neither cycle, and both survivors stay listed (pending row
``survivor-logs``, review rows V2 and V5).

In the release run R39 of release 1.2.1 the partition's draw catches 29 of 30
mutants and 20 of 20 in control logic, with the survivor of delta lines
above. The top's draw catches 29 of 30 and 17 of 20, against 28 of 30 and 17
of 20 in R38, since its survivor 9 (page 124 of partition 1's range check) is
now caught by the residency run. Its survivors are ``wait_laq`` inverted and,
in control logic, the reset of ``cur_slot`` in ``u_unpack3``, ``first_vertex``
in ``u_unpack0`` and the victim pointer's reset in ``u_unpack2``. ``make
check-survivor-logs`` on R39's mutant builds covered all twelve runs of each of
the five survivors. The partition's survivor and ``cur_slot`` give logs
identical to the design's. ``wait_laq`` and the victim pointer differ in the
residency run, the victim pointer also in the boundary run, and
``first_vertex`` in the record run, each with the same data in the same order.

The release 1.0 comparison below was made on copies of
the RTL before the last changes to the residency run, and is kept for its
reasons.

The residency phase with one partition in use was added after release 1.1
and catches the first of these survivors, so the top's draw then catches 29
of 30. With ``run_filled[3]`` inverted, an
unfilled command for partition 3 is dispatched up to the four credits, and the
tile list backs up after 139 references with partition 3 alone, against 136
on the release 1.1 RTL and the limit of 137. A filled command for partition 3 then waits
for partition 3 to drain its queue, which no rate window of the testbench
shows, because partition 3 still holds its two started references and one
queued command. The victim pointer of ``u_unpack2`` with its reset condition
inverted cannot be caught from this specification. The pointer then stays at
copy 0 outside reset, so partition 2 keeps a copy of the last page filled
only. A command whose copy is lost reads the header
line itself, and the interface specification leaves it free which of the two
gives the widths. The latency bound covers hits that carry widths, and the
throughput bound gives the same cycle for a copy and for a header read of a
waiting command. Only starts with a header read move, for which no cycle is
given. With the mutant planted, the latency run gives 14 cycles and every rate
window of the boundary run is unchanged.

The record run's phase of a vertex at the start of a delta line filled after
the index lines was added in release 1.2.1. After a core reset it places one
cluster in each partition in turn, with 58 vertices of 16 bits on delta lines
2 to 5 and triangle t on vertices t to t + 2, whose index lines start at line
8 on page 2. Page 1 is held back until page 2 is written, so triangles 0 to 29
leave, and triangle 30 waits for vertex 32, the first field of line 4, with
the decoder's line buffer empty. The phase fails unless exactly 30 primitives
of the cluster have left when page 1 is released, and it reaches that state in
every partition at seeds 1 to 24. The ``first_vertex`` survivor moves
primitives there and nothing else, and this specification gives no cycle for a
vertex whose delta line is filled after the decoder needs it. It does not fix
one, because the fill's beat order and return times are free at the port, so
the user of the primitive port cannot predict that cycle, and what the user
relies on (data, order, one primitive per cycle over filled runs, and the hit
latency) does not depend on it. A decoder that took the returning line for
every vertex at a line boundary, as the mutant does, would be a cycle faster
and as correct. The survivor therefore stays listed (pending row
``survivor-logs``).

Of the mutants that the sign-off mutant check left in release 1.0, five cannot be caught by
any testbench run, because none of them changes a primitive, a request, a
register value or a cycle that this specification fixes. With each of them planted in a copy of
the RTL, the logs of all eleven runs are identical to those of the RTL, every
primitive in the same cycle, except with the first, which moves some
primitives by a cycle and ends the workload and boundary runs 16 cycles later
and the resets run 5 cycles later, with no window cycle lost. At workload
seeds 1 to 24 it gives the same ``prim_rate_pct`` as the RTL. The logs were
compared before the last two changes to the residency run (the decode in
partition 1 during the next cluster's fill, and at most two clusters in one
set in the fragmented-pool case). After the first of them it was repeated
for the three survivors of the top's draw, whose residency logs were
unchanged. It was not repeated for the partition's two survivors, nor after
the second change, and the release run R27 left the same five survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run catches it
   * - ``delta_active`` of the decoder inverted (partition)
     - The flop reads its own output through its hold path, so it toggles in
       every cycle that no start, finish or reset loads it. A decode then asks
       for delta lines only in alternate cycles, and a refused delta read is
       retried two cycles later instead of one. The buffer of three lines
       hides this, since the decoder takes at most one line in five cycles,
       except at the start of a command without widths, whose header read
       takes the pair of its first delta line in the start cycle. That
       command's vertices and primitives then come a cycle later. The
       Throughput bound counts from a start with widths and gives no cycle for
       a start with a header read or a decoder held by the staging pool, and
       the hits that the latency bound covers carry widths. No line is
       read outside a decode. After a finish every line up to the last delta
       bit has been requested, and during a reset the flop reads 1, so its
       one request moves the line count off zero while the returned data is
       dropped.
   * - ``passing2`` stuck at 1 in ``bypass`` of the triangle issue (partition)
     - The bypass flag of corner 2 is then set whenever that corner is neither
       written nor done. A triangle is issued only when every corner is
       written, passing or coming, and a coming corner takes the write data
       whatever the bypass flag says, or when the last vertex is at most two
       stages from its write, which within the image rules leaves every corner
       written, passing or coming. Only a corner 2 that names a vertex past nv
       changes, and the interface specification leaves the primitives of such
       an image unspecified.
   * - ``wait_laq`` of the lookup inverted (top)
     - The flop toggles while it holds, and only the retry of a refused
       reference reads it. A reference refused at a full lookahead queue then
       retries in alternate cycles while the queue is still full and is
       refused again, which writes nothing, and one refused for a way or the
       fetch queue retries a cycle later only while the lookahead queue is
       full. Only the cycle in which a refused reference enters a full
       lookahead queue moves, which the queue ahead of it hides from the
       primitive port, and its order against a release or header write of its
       entry, which the interface specification leaves free. A retry clears
       the wake flag, but a search starts from the bitmaps as they are, so no
       free run is lost.
   * - Reset of ``cur_slot`` of the decoder lost (top, ``u_unpack3``)
     - ``cur_slot`` is read by the descriptor load into its slot
       (``desc_load``), by the end of a decode through ``read_done_slot``
       (with ``read_done``) and by the field tag (with ``go``). Each comes at
       least a cycle after a start that follows the reset. ``go`` and
       ``read_done`` need ``active``, and a descriptor load needs a descriptor
       read, which is made only at a start or while ``desc_pending`` is set.
       The reset clears ``active``, ``read_done``, ``desc_pending`` and the
       staging pool's return flags, and only a start sets ``active`` or
       ``desc_pending``. A header read-ahead before
       the start returns with ``early_back`` set and loads no descriptor. The
       first start loads ``cur_slot`` from ``start_slot``, which still
       resets, so the lost reset changes ``cur_slot`` and ``read_done_slot``
       only while nothing reads them. The resets run and both reset_phase
       runs reset the core in mid-traffic with ``cur_slot`` at 1 in partition
       3, and the mutant runs start from all ones, yet every port transfer of
       the twelve runs keeps its cycle.
   * - ``first_vertex`` stuck at 1 in ``line_here`` of the decoder (top,
       ``u_unpack0``)
     - After vertex 0 the line buffer is empty only when the previous vertex
       ended exactly on a line boundary, because a vertex that crosses a
       boundary needs both lines (``need_high``). The next vertex then starts
       at offset 0, and the mutant lets it go in the cycle in which its line
       returns, with bits [63:0] of that line, the bits that the window gives
       a cycle later. That vertex and the rest of its decode come a cycle
       earlier with the same data. The record run's phase of a vertex at the
       start of a delta line filled after the index lines reaches this state
       in each partition. With the mutant, primitive 30 of partition 0's
       cluster and every later transfer of the run come one cycle earlier
       (cycle 38,438 against 38,439 at seed 1), and the run passes.

The residency and fill protocol and the lookup pipeline are model-checked in
Murphi at the smallest sizes at which requests collide, and each
counterexample becomes a testbench case. The rules above on squashing,
placement, the wake flag, the allocator's view of frees and the order of a
release and its entry's header write were fixed by those models. Their sizes,
results and what they leave out are given in Residency model checking, and
``make model`` runs them (one run is ``make model-NAME``).

Sign-off is run for ``mcs_unpack`` and for ``mcs_top``, in modes ``func`` and
``shift``. The project's own scripts add a scan-shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across both levels with extracted parasitics, the clock
report, the hold-buffer area of each level, and a check of the placed design
against this floorplan and the scan plan. The targets that these check, and
the figures of release 1.5's release run R53 are below. The figures of
earlier releases are in their run records. The levels of the
1.2 GHz grade are signed off in the same way against the targets of
`Speed grades`_.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Target
     - Limit
     - Measured
   * - Insertion delay
     - 595 ps at SS with derate
     - 382.4 ps in the clock report (the partition's registers 191.1 ps
       mean behind its clock pin at its clock tree stage)
   * - Skew across both levels
     - 100 ps, instances within 20 ps
     - 39.1 ps; instances within 10.2 ps at their clock pins, 11.6 ps at
       their port registers and 11.5 ps at their SRAM clock pins (clock
       report)
   * - Cross-level hold
     - met at FF
     - +21.6 ps in flat timing, +24.4 ps in the clock report
   * - Hold buffers
     - under 10% of cell area, each level
     - 5.1% in the partition and 6.4% in the top
   * - Utilization of the partition
     - 53% at the floorplan
     - 53.5%
   * - SLVT cells
     - at most 28% of cells
     - 0% at both levels
   * - Static IR drop
     - 3% per rail, 1.0% partition, 2.0% top
     - 0.74% in the partition, 1.48% in the top with each partition's power
   * - ``prim_rate_pct``
     - at least 100
     - 100 at every seed from 1 to 24 (``make bench-seeds``)
   * - ``hit_latency_cycles``
     - at most 20
     - 14 (latency run)

At sign-off in R53 the setup slack at SS is +43.5 ps in the partition and
+61.7 ps in the top, and the hold slack +8.5 ps and +11.2 ps. Flat timing across
both levels gives +18.2 ps of setup at SS and +9.5 ps of hold at FF.

Where each check runs
---------------------

CI is ``make ci``, sign-off is the sign-off command in ``make signoff``, and
the own checks are ``make checks``, which ``make signoff`` runs on the same
layouts. Checks that read the partition pins or signals inside the design run
only in the project's own builds, by the sign-off's rule given above.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - On the RTL
     - On netlists and layouts
   * - The twelve testbench runs
     - The sign-off's bench (CI, sign-off) and ``make bench``
     - The sign-off's simulations of the synthesized and routed netlists of
       both levels, from arbitrary and all-ones starts (sign-off)
   * - Mutant draws
     - The sign-off's mutant builds (CI, sign-off), and
       ``make check-survivor-logs`` on their survivors after a sign-off run
     - None
   * - Planted mutations
     - ``make check-top-mutants`` (CI, own checks)
     - None
   * - Held-run check
     - ``make bench-held-run`` and ``make check-top-mutants`` (CI, own
       checks)
     - ``make check-held-run-netlists``, each run from two random starts and
       from all ones (own checks)
   * - Case of the residency phase of a decode in partition 1 during the
       next fill
     - ``make bench-boundary-started`` (CI, own checks)
     - None
   * - Workload at seeds 1 to 24
     - ``make bench-seeds`` (CI)
     - None
   * - Directed run head_blocking
     - ``make bench-head-blocking`` (outside CI)
     - None
   * - Four-state simulation
     - ``make check-four-state`` (own checks)
     - None
   * - Scan shift through every chain
     - None
     - ``make check-scan-shift`` on the routed netlists (own checks)
   * - Floorplan and scan, with the spares and revision ties
     - None
     - ``make unpack-check`` on the placed partition (CI), ``make
       check-spares`` on every stage of both levels from placement on and
       ``make check-spare-faults`` (own checks)
   * - Equivalence
     - None
     - ``make unpack-equiv`` on the placed partition (CI), the sign-off's
       proof of the final netlists (sign-off)

Measured cell counts
====================

The top is synthesized with the partitions as black boxes. The partition does
not depend on ``FETCH_TAGS`` and has 10,457 cells at every tag count
(``make unpack-synth``), so the whole design is four partitions and the top.
The covered round trip is 4 × ``FETCH_TAGS`` − 6.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``FETCH_TAGS``
     - Top cells, first synthesis
     - Top cells, frozen RTL
     - Whole design, frozen RTL
     - Covered round trip (cycles)
   * - 16
     - 16,822
     - 17,987
     - 61,263
     - 58
   * - 32
     - 17,652
     - 18,692
     - 61,968
     - 122
   * - 64 (chosen)
     - 19,295
     - 20,371
     - 63,647
     - 250

The first synthesis set 16 tags, the count that brought the top nearest its
own estimate of 14,000 cells. The frozen RTL gives 20,371 top cells at 64 tags
(``make top-synth``). The counts at 16 and 32 tags come from the same
synthesis of a copy of the RTL in which only the parameter was changed.
The whole-design column counts four partitions of 10,819 cells, the count
after the decode-start change of the workload-seeds run record (10,457 before
it).

Release 1.1 brings the partition to 14,251 cells (``make unpack-synth``) with
the record of written lines and the gating of its staging reads. The top at
64 tags has 21,584 cells (``make top-synth``) with the prefetcher's orphan
marks and cancels, the free pins and the new dispatch rule. The whole design
at synthesis is then 4 × 14,251 = 57,004 partition cells and the top's
21,584, 78,588 in all.

Release 1.2 leaves the partition as it is. The top synthesizes to 23,483
cells (sign-off's count in the record run R37) with the four command registers,
the copies of their runs beside the page-valid bits, one range check per
partition and the order queue of 40 entries, 1,899 more than release 1.1. The
whole design at synthesis is then 57,004 + 23,483 = 80,487 cells.

RTL freeze
==========

The RTL is frozen from this version on. A later change to ``rtl/`` needs a
reason from a run record, a design review or a failing test, and the change
and its reason are recorded with it.

Changes after the freeze
------------------------

``FETCH_TAGS`` is 64, up from 16. The sizing parameter is set to bring the
whole design nearest its estimate of about 110,000 cells. The partition is
complete at 10,457 cells, so the whole design is about 60,000 cells at any tag
count (59,815 to 62,199 in `Measured cell counts`_), and 64 tags come nearest.
At 16 tags the fill also ran at full rate only up to a round trip of 58 cycles
(54 ns), which is short for a memory at 8,533 MT/s. 64 tags cover 250 cycles
(234 ns). The fetch run checks both ends of that limit.

The tile-list queue (``mcs_tl_queue``) and the header queue (``mcs_rc_header``)
write each of their four slots at a constant bit offset under its own enable,
where they wrote the tail slot at an offset computed from the tail pointer. The
function is the same. The reason is the sign-off mutant check, which failed
every testbench run with no mutant on. That check reads the RTL with Yosys,
flattens it and simulates the result with Verilator. Yosys writes a
variable-offset write into a vector as a select with a negative offset, which
Verilator evaluates with the wrong bits, so every word written to slots 1 to 3
was lost. The first fetch request then named page 00000000 ("fetch of page
00000000 that holds no cluster" at cycle 540 of the workload run). With
constant offsets the flattened RTL passes all eleven runs.

Release 1.1 lets dispatch go ahead of the fill. The changes are the dispatch
rule of `Dispatch, decode and merge`_, the partition's record of written lines
and the gating of its staging reads, the free message on three new partition
inputs (``free_valid``, ``free_base[6:0]`` and ``free_last[6:0]``) driven by
the allocator's release registers, the prefetcher's orphan marks and cancels
of `Late beats of a freed run`_, and the header-width copies gated by their
header line's mark. The top's ports do not change. The reason is the check
``make bench-seeds``, which failed in release 1.0 (pending row
``workload-seeds``, ``prim_rate_pct`` 99 at seeds 5, 11, 19 and 22) and now
passes at every seed from 1 to 24, as the run record "Release 1.1: decode
follows the fill" gives. The partition synthesizes to 14,251 cells and the top
to 21,584, as given in `Measured cell counts`_.

Release 1.2 replaces the single dispatch register with one command register
for each partition, so that an unfilled head can wait in its partition's
register while the heads behind it for other partitions go on. The changes are
the registers and the rule of `Dispatch, decode and merge`_, one command bus
for each partition in place of the shared one, a check of each held command's
run against its partition's page-valid bits, and an order queue of 40 entries
in place of 32. The top's ports and the partition do not change. The reason is
review row D3 (pending row ``dispatch-head-blocking``), in which an unfilled
head for a busy partition holds up dispatch to every other partition. The
directed run of that case and the cause of its remaining loss are given in
`Dispatch, decode and merge`_, and the top's cell count in `Measured cell
counts`_.

Release 1.3 takes the revision byte of ``ID`` out of the register block's read
logic, where it was a constant, into the tie cells of ``mcs_rev_tie``, as
given in `Revision ties`_. ``ID`` still reads 0x4D435301, and the ports and
every cycle are unchanged. The reason is that a constant folded into logic
cannot be stepped by a change in metal. The change was reviewed with the
release's spare cells (review rows R22 to R25).
