Visaginas-FRX specification
===========================

Visaginas-FRX is the fragment reassembly crossbar of the 400G DPU. The parser offers it up to eight
96-bit fragment descriptors per cycle. For each descriptor the block finds the context of its
datagram, pulls the fragment payload from the parser into its own page SRAM and, once every byte of
the datagram is present, streams the datagram to the DMA block and posts a completion. The design
is implemented in ASAP7 at 1.125 GHz (888.89 ps) at the SS corner, 0.63 V and 100 C.

The behaviour at the ports and registers is specified in the Visaginas-FRX interface specification.
This document describes how the block is built to meet it.

Levels and instances
--------------------

The design is a top level that contains four copies of a context partition and one gather
partition. Each partition is hardened on its own and placed in the top as an abstract.

==================  ================  =========================  ============  ======
Level               Module            Instances                  Cells         SRAMs
==================  ================  =========================  ============  ======
Top                 ``frx_top``       one                        61,806        none
Context partition   ``frx_context``   ``u_context_0`` to ``_3``  29,540 each   4 each
Gather partition    ``frx_gather``    ``u_gather``               52,662        16
==================  ================  =========================  ============  ======

The context partitions are numbered west to east. Every level uses the kit's 7.5-track cells,
with SLVT cells at most 28% of its cells.

The top hashes the descriptors, merges descriptors of one datagram that arrive together,
arbitrates them through an 8x8 crossbar onto eight sub-bank ports (two per context partition),
issues the pulls and holds the AXI4-Lite block. Each context partition keeps 256 contexts in two
sub-banks, allocates pages and posts egress requests and completions. The gather writes the pulled
payload into 16 KB of page SRAM and reads finished datagrams onto the egress stream. The signoff
configurations are named after the modules, and the ECO revision is the variant ``eco`` of each.

The cell counts are those of ORFS hierarchical synthesis at the slow corner, the top's own cells
without its partitions. The requirements estimated 16,000 cells for the top, 18,000 for a context
partition and 20,000 for the gather. The kit's only scan-capable flip-flops have a QN output
alone, so every flop maps to a QN-only flip-flop and an inverter. That roughly doubles the cell
count of a design that is mostly registers, and the estimates are replaced by the measured figures
above. The top's planned size is corrected to its first full synthesis (56,146 logic cells, 21,204
of them QN-only scan flops) and stands at 56,000 cells, so the sign-off size bar of 1.5 times the
planned size is 84,000. The partitions keep their planned sizes, which their counts pass.

Formats
-------

Every format below is a packed structure of the package ``frx_pkg``. The first field listed is
the most significant. Widths are in bits.

Descriptor
~~~~~~~~~~

A descriptor (``desc_t``, 96 bits) occupies one lane of ``desc_data``.

==========  =========  =======================================================================
Field       Bits       Meaning
==========  =========  =======================================================================
strip       [95:90]    leading bytes removed at egress, taken from the offset-0 fragment
handle      [89:68]    parser buffer address of the payload, kept in the top
more        [67]       more fragments follow (0 on the last fragment)
length      [66:56]    fragment length in bytes
offset      [55:48]    fragment offset in units of 8 bytes
key         [47:0]     datagram identity as folded by the parser
==========  =========  =======================================================================

A fragment covers datagram bytes ``8*offset`` to ``8*offset + length - 1`` and datagram words
``offset`` to ``offset + ceil(length/8) - 1`` (none when the length is zero). A word is 8 bytes.
The fragment fields travel past the hash stage as ``frag_t`` (26 bits): strip [25:20], more [19],
length [18:8] and offset [7:0].

The hash is ``h = key_hash(key)``, the exclusive OR of the key's four low 10-bit slices and its top
8 bits. The partition is ``h[1:0]``, the sub-bank ``h[2]`` and the entry ``h[9:3]``. The sub-bank
port is ``2*partition + sub-bank``, and the tag of a context is ``{sub-bank, entry}`` (8 bits).

Context
~~~~~~~

A context (``context_t``, 128 bits) is stored as two 64-bit halves in the two macros of its
sub-bank. The low half holds the key and arrival time, the high half the rest.

==========  =========  =======================================================================
Field       Bits       Meaning
==========  =========  =======================================================================
spare       [127:113]  [124:113] highest fragment end accepted, [127:125] zero
strip       [112:107]  from the offset-0 fragment
pages       [106:91]   page map, four slots
total       [90:79]    datagram length in bytes, zero until the last fragment arrives
received    [78:67]    payload bytes accepted so far
state       [66:64]    FREE (0), OPEN (1) or POSTED (2)
arrival     [63:48]    partition time base at allocation
key         [47:0]     datagram key
==========  =========  =======================================================================

A page map (``page_map_t``, 16 bits) has one slot for each 512-byte window of the datagram. Slot
``w`` is bits ``[4w+3:4w]``, with the valid bit at ``4w+3`` and the page number in ``[4w+2:4w]``.
Window ``w`` holds datagram bytes ``512w`` to ``512w + 511``, so datagram word ``W`` lies in window
``W[7:6]`` at word ``W[5:0]`` of its page. A datagram is at most 2,048 bytes and fits in four pages.

Crossbar request and pull return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossbar request (``req_t``, 108 bits) carries one or two fragments of one datagram to a sub-bank
port. The sub-bank is implied by the port.

==========  =========  =======================================================================
Field       Bits       Meaning
==========  =========  =======================================================================
second      [107:82]   second fragment (``frag_t``), valid when merged is 1
merged      [81]       the request carries two fragments
first       [80:55]    first fragment, from the lower lane
key         [54:7]     datagram key
entry       [6:0]      entry within the sub-bank
==========  =========  =======================================================================

Each request processed by a sub-bank returns one pull return (``pull_ret_t``, 57 bits) to the top,
in request order and without back-pressure.

===============  =========  ===================================================================
Field            Bits       Meaning
===============  =========  ===================================================================
pages            [56:41]    page map after this request
second_length    [40:30]    second fragment length
second_offset    [29:22]    second fragment offset
second_discard   [21]       second fragment rejected
merged           [20]       two fragments
first_length     [19:9]     first fragment length
first_offset     [8:1]      first fragment offset
first_discard    [0]        first fragment rejected
===============  =========  ===================================================================

Pull and payload side information
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top joins each pull return to the handles kept for that port and issues one pull
(``pull_t``, 60 bits) per fragment on ``pull_data``. The parser copies the partition, page map and
offset into ``pay_tuser`` (``pay_user_t``, 26 bits) on every beat of the payload packet.

==========  ============  ================  ===============================================
Field       ``pull_t``    ``pay_user_t``    Meaning
==========  ============  ================  ===============================================
discard     [59]                            fragment rejected, no payload follows
partition   [58:57]       [25:24]           owning context partition
pages       [56:41]       [23:8]            page map after the request
length      [40:30]                         fragment length in bytes
offset      [29:22]       [7:0]             fragment offset in 8-byte units
handle      [21:0]                          parser buffer address
==========  ============  ================  ===============================================

Egress request and landed notice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context partition sends an egress request (``egr_req_t``, 42 bits) to the gather when a datagram
is complete. The gather returns one landed notice (``landed_t``, 15 bits) to the owning partition
for every payload beat. A beat of 64 bytes covers at most eight words and can cross one page
boundary, so the notice names two pages.

=========  =======  ==========================================
Field      Bits     Egress request
=========  =======  ==========================================
strip      [41:36]  bytes to drop at the start
total      [35:24]  datagram length in bytes
pages      [23:8]   page map
tag        [7:0]    ``{sub-bank, entry}``
=========  =======  ==========================================

==============  =======  ==========================================
Field           Bits     Landed notice
==============  =======  ==========================================
overlap         [14]     a word of the beat was already written
second_count    [13:10]  words landed in the second page
second_page     [9:7]    second page
first_count     [6:3]    words landed in the first page
first_page      [2:0]    first page
==============  =======  ==========================================

``egr_tuser`` is ``{partition[1:0], tag[7:0]}``.

Completion
~~~~~~~~~~

A completion (``cpl_t``, 128 bits) is posted on the lane of its partition. The statuses and the
fields that each carries are given in the interface specification.

===============  =========  ===================================================================
Field            Bits       Meaning
===============  =========  ===================================================================
reserved_high    [127:114]  zero
strip            [113:108]  strip of the fragment or context
more             [107]      fragment more bit
length           [106:96]   fragment length
offset           [95:88]    fragment offset
total            [87:76]    context total
received         [75:64]    context received bytes
key              [63:16]    datagram key
reserved_low     [15]       zero
entry            [14:8]     entry
subbank          [7]        sub-bank
merged           [6]        the failing request carried two fragments
occupant_older   [5]        the occupant's age exceeds TIMEOUT
aborted          [4]        the context and its pages were released
status           [3:0]      ``status_t``
===============  =========  ===================================================================

The status codes are OK (0), MISS_OCCUPIED (1), BAD_LENGTH (2), PAST_END (3), PAST_TOTAL (4),
NO_PAGES (5), TIMEOUT (6), OVERLAP (7) and, in the ECO revision only, RECLAIMED (8).

Pipeline
--------

Cycle 0 is the cycle in which a descriptor is accepted on ``desc_*``. Each stage does its work in
the cycle given and registers its result at the end of it.

=====  =====  ==============  ===================================================================
Stage  Cycle  Level           Work
=====  =====  ==============  ===================================================================
T0     0      top, west band  lane register captures the descriptor at the pin
T1     1      top             hash to partition, sub-bank and entry
T2     2      top             28 pairwise key compares of the eight lanes
T3     3      top             merge of up to two lanes of one key, request held in the lane
T4     4      top             round-robin grant per port with credit check, 8:1 select, output register
T5     5      top to context  one cycle of wire over the context row into the partition's input register
C1     6      context         admission of an internal operation, a request or a sweep read, read address registered
C2     7      context         read address at both macros, entry compared with the three operations ahead
C3     8      context         macro output (218 ps, typical view), forwarding select, key compare, byte add,
                              completion compare, page allocation
C4     9      context         verdict, write register, pull return, egress request or completion enqueue
C5     10     context         write into both macros, written word held one more cycle for forwarding
=====  =====  ==============  ===================================================================

The input FIFO of a sub-bank has a bypass, so an idle sub-bank takes a request into C1 in the
cycle after T5. The macros capture the write at the end of cycle 10, and a read captured from the
end of cycle 11 on returns the new word. A descriptor therefore reaches its context in 10 cycles
without contention, two inside the requirement of 12.

The pull path continues from C4 as follows.

=====  =====================================================================================
Cycle  Step
=====  =====================================================================================
9      pull return registered at the partition boundary
10     one cycle of wire over the context row, captured in the west band
11     joined to the handles at the head of the port's handle queue
12     pull port register drives ``pull_valid`` and ``pull_data``
=====  =====================================================================================

The interface guarantees the pull by cycle 14. The two spare cycles allow the top to register the
handle-queue read and the lane select if timing needs it.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

Each lane holds its request until it is granted, so the crossbar is input-queued with head-of-line
blocking. Each sub-bank port grants round robin among the lanes that request it. A merge joins at
most two lanes of one key into the request of the lower lane, and any further lane of that key
waits for a later request. The merge stage never looks at the same cycle's grant: a lane whose
descriptor was joined to another lane's request waits, with its later descriptors held in its own
request queue, until a registered copy of that grant releases it.

No ready signal crosses a partition boundary. A port is granted only when it holds a credit. A
credit spent by a grant in cycle ``g`` comes back to the grant logic about six cycles later: one
cycle to the partition's input register, one to leave the FIFO, one for the ``req_credit``
register, one of wire back over the context row and one or two in the top's credit counter. With
``n`` credits a port is granted at most ``n`` times in any six consecutive cycles. Four credits
would cap a port at two thirds of a request per cycle and the peak at 5.3 descriptors per cycle,
so each sub-bank has an input FIFO of eight entries and the top starts with ``REQ_CREDITS = 8``.
The two extra entries cover cycles in which the FIFO head waits for the init walk, an internal
operation or room in the completion queue.

The top keeps the handles of each port in a queue of 16, pushed at grant (first fragment, then
second) and popped when the pull return is joined to them. The room check is a register computed a
cycle ahead, so a port is granted only while its handle queue holds at most 12 entries, counting the
push in flight: two for a grant made meanwhile and two for the next one. Keeping the handle in the top saves 44 wires per sub-bank over the
context row.

The completion lanes and the egress lane are also credit based, with ``CPL_CREDITS = 4`` per
completion lane and ``EGR_CREDITS = 5`` for egress (``REQ_CREDITS``, ``CPL_CREDITS`` and
``EGR_CREDITS`` are set in ``frx_top_pkg``, and the gather's own default is the same). The east
band holds the egress buffer and one completion buffer per lane, each an output register at the
pins with the rest of its credits as entries behind it. Four credits cover the loop. The fifth
lets one more beat wait while ``egr_tready`` is low, which covers a carry read that goes alone in
the held read pipeline (see Egress and the byte rotate). A credit returns when a transfer leaves the output register, and an empty buffer passes a beat
straight to the output register. The output register loads on an enable of its own and is not behind
a clock gate, since ``egr_tready`` and ``cpl_ready`` arrive 445 ps into the cycle and a gate is clocked a
gate delay ahead of the registers that it feeds: behind a gate, the completion port's enables from
``cpl_ready[1]`` missed by 185.1 ps at the detailed route and by 84.5 ps after the routed repair
(top-route-9), where the repair left no other path failing.

Context loop and forwarding
---------------------------

C3 is the context loop. The forwarded merge, the byte-count add, the completion compare and the
page allocation close in one cycle, so that updates to one entry can issue in consecutive cycles.

An update to an entry can be followed by another update to the same entry at any spacing. The
macros return the old word when a row is read and written in one cycle, so an update whose write
has not reached the array when the later update's read is captured must be forwarded. If update A
is in C1 in cycle ``t`` and update D of the same entry in C1 in cycle ``t + k``, D needs A's result
from a register for ``k`` = 1, 2 or 3. In D's C3 cycle that result is held as follows.

===  ==========================================  ===================================================
k    Where A is in D's C3 cycle                   Register forwarded
===  ==========================================  ===================================================
1    C4                                           C3 result register
2    C5                                           C4 write register
3    one cycle after C5                           C5 register (the word written in C5)
4    done (write captured before D's read)        none, D reads the new word
===  ==========================================  ===================================================

While its read address is at the macros in C2, D compares its entry with the three operations
ahead of it and records the matches. C3 selects the youngest match, else the macro output. C3
registers both the updated and the unchanged word, because the verdict of an update is taken in
C4. A following update that forwards from the C3 result register picks between the two with that
verdict. Every pipeline operation takes part
in forwarding: descriptors, sweep reads, egress-done releases and overlap aborts.

Page allocation
---------------

Each partition owns eight pages of 512 bytes, numbered 0 to 7, and keeps an 8-bit free vector. The
free pages are ranked outside the loop, the four lowest for sub-bank 0 and the four highest for
sub-bank 1. In C3 a request takes one page for each window that the fragment (or the pair of
fragments) touches and the page map lacks, up to four. Both sub-banks allocate in the same cycle,
so C3 never stalls. Sub-bank 1 is offered the free pages that remain after sub-bank 0's need,
which is counted before sub-bank 0's request is accepted or rejected, to keep sub-bank 0's verdict
out of sub-bank 1's loop. Sub-bank 1 can therefore see NO_PAGES in a cycle in which sub-bank 0's
request is rejected for another reason. A fragment that finds too few pages gets NO_PAGES. A page
returned to the free list in the two cycles before an allocation may be missed by it. A miss on a
FREE entry allocates the context, records the arrival time and takes pages the same way.

When a page is allocated the partition pulses ``page_clear`` for it, and the gather clears that
page's written bits and overlap flag. The clear crosses two registers and reaches the gather before
any beat of a pull issued for the new owner can land, because such a pull leaves the top no
earlier than cycle 12.

Exceptions and aborts
---------------------

C3 never stalls and never retries. A descriptor that cannot be applied goes to the exception path,
which writes the context unchanged or aborted, returns a discard pull and enqueues a completion
with the exception status. The checks apply in this order and the first that fails decides:

#. miss on an occupied entry (MISS_OCCUPIED, the occupant is kept)
#. zero-length fragment that is not last, or a last fragment whose end makes the total zero
   (BAD_LENGTH)
#. fragment ending past byte 2,048 (PAST_END)
#. received bytes exceeding the total, including one that the fragment itself sets (or 2,048
   while the total is unknown), a last fragment that disagrees with a known total, a fragment
   ending beyond a known total, or a last fragment that sets a total below the end of a fragment
   already accepted (PAST_TOTAL)
#. too few free pages (NO_PAGES)
#. a strip not below the total when the datagram completes (BAD_LENGTH)

The partition keeps the highest fragment end accepted so far in the context's spare bits
[124:113]. Without it an earlier fragment could end beyond the total that the last fragment sets.
The byte count would then reach the total with a hole below it that no overlap reveals, and the
gather would wait for ever on that egress request. The request that sets the total therefore
fails with PAST_TOTAL instead.

Except for MISS_OCCUPIED, an exception aborts the datagram when its entry is OPEN. On a FREE entry
the request opens nothing, and the completion shows ``aborted`` = 1 only when a context would have
existed before the failure (the first fragment passed and the second or the strip check failed). An
abort writes the entry FREE at once and posts a completion with ``aborted`` = 1. Each page of the
aborted datagram returns to the free list once all payload pulled into it has landed. An entry in
the POSTED state is never aborted by a descriptor, because its pages may already be leaving on
egress. A failing fragment on a POSTED entry is rejected with ``aborted`` = 0 and the datagram goes
on.

A merged request is accepted or rejected whole. The first fragment is checked against the context,
the second against the context as the first would leave it. If either fails, neither is applied,
both get discard pulls and one completion with ``merged`` = 1 describes the first fragment that
failed. Whether the datagram is aborted is decided by the entry's state before the request.

A miss on an occupied entry also reports in ``occupant_older`` whether the occupant's age exceeds
TIMEOUT. This is the compare that the ECO uses.

The sweep
---------

In the base revision a background sweep reads one entry in each idle read cycle of a sub-bank,
walking the 128 entries in order. The read takes a pipeline slot like a descriptor. If the entry is
OPEN and older than TIMEOUT, C3 aborts it with status TIMEOUT. The age is
``(now - arrival) mod 2^16``, where ``now`` is the partition's 16-bit time base. All four time
bases are reset together and advance on the same registered ``time_tick``, which the top pulses
every PRESCALE + 1 core cycles, so no time bus crosses the die. The sweep never delays a
descriptor, and because every abort releases pages, the page pool cannot stay dry while the
sub-banks have idle cycles.

After a core reset an init walk writes every entry FREE, one entry per cycle in each sub-bank,
before the pipelines take requests. The input FIFO accepts requests during the walk.

Page reuse and outstanding counts
---------------------------------

A page may still be the target of a pull when its datagram is aborted, because the parser can hold
the payload indefinitely. Each partition therefore keeps an outstanding-word count for each of its
pages. C4 raises the count by the words of the fragment that fall in that page, and the gather's
landed notices lower it. ``page_drained`` is high while a page's count is zero. A released page
rejoins the free list only when it is drained, so a late beat never lands in a page owned by a new
datagram. An OPEN datagram accepts at most 2,048 bytes and every word pulled carries at least one
byte, so a count never exceeds 2,048 and is 12 bits wide.

A partition also keeps a page owner table (the tag of each page's datagram). An abort clears the
owner of each of its pages, because the entry can be allocated again before those pages drain. An
overlap in a landed notice looks up the owner and takes a pipeline slot as an overlap abort. If the
entry is OPEN in C3 and its page map still holds the page (valid bit and page number), it is
aborted with status OVERLAP. If it is POSTED it is left to the gather, which finishes it with an
overlap at egress. Otherwise the abort posts nothing, because the page's datagram has already been
aborted and the entry may hold a new datagram (a sweep, then a new context, then the abort).

Egress-done releases and overlap aborts are internal operations. Each takes a pipeline slot of
the sub-bank that holds its entry, ahead of new requests, and an egress-done release goes ahead of
an overlap abort. A sweep read takes a slot only when neither is waiting.

The completion queue is built as two banks of ``CQ_DEPTH``/2 entries, one per sub-bank, so each
bank takes at most one write per cycle. A sub-bank admits a new operation into C1 only when its bank
has room for every operation already in its C1 to C3, and every operation posts at most one
completion, so no completion is ever dropped. While the bank is full, requests wait in the input
FIFO, the crossbar's credits for the port run out and the descriptor lanes back up. The two banks
take turns on the partition's ``cpl_`` lane when both hold completions.

Gather write path and written bits
----------------------------------

The page SRAM is sixteen macros in two groups of eight columns. Partitions 0 and 1 use group 0,
partitions 2 and 3 group 1. Datagram word ``W`` of partition ``q`` in page ``p`` lies in column
``W[2:0]`` of group ``q/2``, at row ``{q[0], p[2:0], W[5:3]}``.

Beat ``k`` of a payload packet covers datagram words ``offset + 8k`` onward, at most eight
consecutive words with a kept byte. The word rotate turns the beat by ``(offset + 8k) mod 8`` words
so that each word meets its column, and each column gets its own row address because the eight
words can straddle two rows and two pages. The gather keeps one written bit per word, 2,048 in all
(four partitions, eight pages, 64 words), and one overlap flag per page. A word whose bit is
already set is an overlap, which sets the page's flag and the notice's overlap bit. Each beat
sends one landed notice to its partition.

Egress and the byte rotate
--------------------------

When received bytes equal the total, C3 moves the entry to POSTED and C4 sends an egress request
with the page map, total, strip and tag. The gather queues up to eight requests per partition and
serves the partitions round robin. A partition never has more than eight datagrams POSTED (each
holds a page), so the request lane needs no back-pressure.

A request whose pages are all drained and one of whose pages has its overlap flag set finishes at
once with ``egr_done_overlap`` and no beats, whether or not every word is written. Otherwise it
starts when every word below ``ceil(total/8)`` is written and each of its pages is drained. Accepted
fragments end at or below the total (R14 in the Visaginas-FRX design review), and the received
count equals the total, so a posted datagram either has every word written or has an overlap, and
no request waits for ever. The gather reads eight words per cycle through the
per-column read addresses, starting at word ``floor(strip/8)``. The words come back in column
order, so a word rotate by ``floor(strip/8)`` puts them in datagram order. The byte rotate then
shifts by ``strip mod 8`` bytes and carries one word of the next row into the beat.

A datagram takes one row read per beat. Each beat also takes up to 7 bytes from the first word of
the read after it, so a datagram whose last beat holds more than 64 - (strip mod 8) bytes needs one
more word, in the column of its first word and one row further on (a 79-byte datagram with a 15-byte
strip, say). That carry read shares its cycle with the first row of the next datagram when the two
datagrams are in different macro groups, because each macro of a column has its own row address. In
the same group both need the one read port of the same macro, so the carry read goes alone. The
partitions are served round robin in the order 0, 2, 1, 3, and after a datagram with a carry read a
partition of the other group goes first. While the egress has no credit and the other group has a
request queued, a partition of the same group waits for it, and so does a carry read with no
datagram behind it. Otherwise both go on, and what they read waits in the held pipeline and the
egress buffer. Back-to-back datagrams leave at one beat per cycle with any strip (a 1,480-byte
datagram with a 20-byte strip needs 23 reads for 23 beats), and so do datagrams read into a held
egress whose carry reads cannot all share a cycle: eight {79, 15} datagrams of partition 0, or 32
of all partitions landing in sub-bank order, leave in 8 and 32 cycles once ``egr_tready`` rises.
One group's macros bound what it sustains on its own. With ``egr_tready`` high and only one
group's datagrams waiting, each datagram whose last beat needs a carry read takes one read more
than it has beats, so one-beat datagrams of that kind leave at one beat per two cycles. That shape
misses the requirements' one beat out per cycle, and no read schedule of these macros meets it: such
a beat takes bytes from nine words, its first word and its carry word lie in one column one row
apart and so in one macro, and each macro of the group gives one word per cycle through its one
read port. Datagrams of one strip put that second read on the same column, which is the bound of
one beat per two cycles; with the page words in any other arrangement, nine words a beat from the
group's eight macros would still bound it at eight beats in nine cycles.

Each partition's queue holds eight requests with a ready mark per entry. In every cycle one
waiting entry of each queue is checked (pages full, drained and flagged, and the column checks of
its last page), the oldest without a check in flight first, and the result marks that entry two
cycles later. Once an entry's pages are drained and either full and written or flagged, nothing
lands in them any more, so its mark stays, and entries behind a head whose payload is outstanding
are found ready before it. The pick reads the marks only, so a partition can start a datagram in
every cycle once its entries are marked. A request that enters an empty queue can start three
cycles later.

When the egress output waits for a credit, the beat register holds its beat and every earlier stage
of the read pipeline moves up while the stage ahead of it is empty, so the pipeline fills while the
egress is held. A stage that holds keeps its column read enables low, and the macro output keeps
the last word read, which the held stage still needs (see Memories). The first word of each read is
the carry of the row just ahead of it, which is in the align or the beat stage, and it is written
into that row's own carry register as the read leaves the fetch stage. A carry read alone ends
there and takes no slot in the later stages. A beat that needs a carry leaves once its carry
register is written.

After the datagram's last read, of a row or of its carry word, the gather sends ``egr_done`` with
the tag. The partition releases the
context and pages and posts an OK completion, or OVERLAP when the gather reports one.

Throughput
----------

The descriptor path is built for eight descriptors per cycle at peak, when each cycle offers eight
keys for eight different sub-banks. Every lane stage and every port then moves once per cycle, and
eight credits cover the six-cycle credit loop. On keys spread uniformly over the sub-banks the
input-queued crossbar saturates near 4.9 requests per cycle for eight ports, which meets the
sustained target of four.

The payload path carries one fragment per beat at best, so in steady state the rate of fragments
that carry payload is bounded by the ingress beat rate of one per cycle. The descriptor path runs
ahead of it only while pages and the parser's pull queues absorb the difference, until the 32
pages are taken. With single-fragment datagrams on uniform keys the pages are taken within a few
cycles, and from then on a page returns only when a datagram lands and leaves. The sustained
figure is therefore measured with 32 open 512-byte datagrams in 8-byte fragments, so that pages do
not limit it, while payload still returns at one beat per cycle. The steady-state rate with
full-beat single-fragment datagrams is printed as a plain figure, and it is the bound that this
paragraph states.

The workload run of the top-level testbench (``test=workload``) prints these figures. The
measured values are from ``signoff run signoff/frx_top.toml --only lock,design,bench`` at commit
a33c636, on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Figure
     - Target
     - Measured
     - Measured as
   * - ``peak_descriptors_per_cycle``
     - 8.0
     - 8.0
     - descriptors accepted per cycle over at least 32 cycles in which each cycle offers eight
       descriptors for eight different sub-banks
   * - ``sustained_descriptors_per_cycle``
     - 4.0
     - 5.248
     - descriptors accepted per cycle over at least 512 cycles with all eight lanes offered every
       cycle, keys of 32 open 512-byte datagrams spread uniformly in 8-byte fragments, pulls
       always accepted and payload returned at one beat per cycle
   * - ``ingress_beats_per_cycle``
     - 1.0
     - 1.0
     - ``pay_*`` beats accepted per cycle over at least 1,024 cycles with a beat offered every cycle
   * - ``egress_beats_per_cycle``
     - 1.0
     - 1.0
     - ``egr_*`` beats sent per cycle over at least 1,024 cycles in which complete datagrams of
       mixed lengths and non-zero strips are waiting and ``egr_tready`` is high
   * - ``steady_descriptors_per_cycle``
     - none
     - 0.842
     - descriptors accepted per cycle over 520 cycles, after 128 cycles of warm-up, of 64-byte
       single-fragment datagrams on uniform keys with payload returned at one beat per cycle

Memories
--------

All 32 SRAMs are one macro, ``ram_1r1w_128x64``, with one read port (``rd_ce_in``,
``rd_addr_in[6:0]``, ``rd_out[63:0]``) and one write port (``we_in``, ``wr_addr_in[6:0]``,
``wd_in[63:0]``). The kit's ``fakeram7_128x64`` has a single address port and cannot read and write
in one cycle, so a committed script generates this abstract at build time. It keeps the kit
macro's footprint (16.72 x 21.6 um), its M1 to M4 obstructions, its pin pitch on the left edge and
its timing (218 ps clock to output, 50 ps setup and hold). The abstract has a typical view only.
Signoff derates it by 10%, and every figure that rests on it (macro timing, macro power, IR drop)
is an estimate. It has no GDS and is a black box in DRC and LVS.

The RTL reaches the macro only through the wrapper ``frx_ram_128x64``. Read data is valid in the
cycle after the read enable. The design relies on two properties of the macro, which the abstract
and the behavioural model must both keep:

* A read and a write of one row in one cycle return the old word. The context forwarding depends
  on it.
* ``rd_out`` holds the last word read while ``rd_ce_in`` is low. The egress stall in the gather
  depends on it.

Contents are not reset.

=================  ===============================  =============================================
Use                Macros                           Organisation
=================  ===============================  =============================================
Context sub-bank   2 per sub-bank, 16 in all        128 entries, low and high 64-bit halves
Page SRAM          16 in the gather                 two groups of eight columns, one word per column and row
=================  ===============================  =============================================

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 28 20

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port, south edge
     - 888.89 ps in ``func``, 10 ns in ``shift``
     - core
   * - ``axil_clk``
     - output of the divider's clock gate
     - 1777.78 ps
     - AXI4-Lite block
   * - ``axil_clk_out``
     - output port, south edge
     - 1777.78 ps
     - AXI4-Lite master

The divider ``frx_clock_divider`` is a clock gate enabled every second core cycle, so ``axil_clk``
is synchronous to ``clk`` and shares its tree. Paths between the two clocks are timed as
synchronous paths and there is no clock-domain crossing. The divider's test enable is
``test_mode``, so in shift it passes ``clk`` unchanged. Clock gates are the kit's ICG behind
``frx_clock_gate`` with the test enable on ``scan_en``, and they are used on register banks of 32
bits or more that share one enable.

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 27 ps of setup
and 8 ps of hold uncertainty and 5% OCV. The port budgets are given in the integration notes.

================ =============================== =============================================
Reset            Port                            Scope
================ =============================== =============================================
Core             ``rst_n``, active low           core logic of the top and all partitions
AXI4-Lite        ``s_axil_aresetn``, active low  AXI4-Lite registers and interface
================ =============================== =============================================

Each reset is asynchronous at its pin and enters a two-stage synchronizer (``frx_reset_sync``)
that asserts at once and releases on the second edge. Beyond it every register is reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. Both synchronizers are
clocked by ``clk``, since the core also takes the AXI4-Lite settings at their reset values from the
synchronized AXI4-Lite reset. The synchronized core
reset reaches each partition and the top's own core logic through one pipeline register per
destination. A port register therefore sees an asserting core reset on the second edge after
``rst_n`` falls. What that allows at the ports is given in the Visaginas-FRX interface
specification, section Resets.

The divider's phase register has no reset and toggles on every core edge from power-up, so
``axil_clk`` runs through every reset, either alone or both together. The synchronized AXI4-Lite
reset is registered once more on ``clk`` and is therefore low for at least two core edges, which
always include an ``axil_clk`` edge, so the AXI4-Lite registers see every reset. A four-state
simulation must deposit the phase register's starting value, since nothing else defines it.

A core reset alone returns every core register to its reset value, drops every open datagram and
cuts an egress packet short. The parser's pull engine and the DMA's egress port must be reset with
``rst_n``. The AXI4-Lite block keeps working and the counters read zero. An AXI4-Lite reset alone
returns the AXI4-Lite registers to their reset values while the core keeps running with them. No
port accepts a transfer while the logic behind it is in reset.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are held at 1 by
case analysis and ``clk`` is the 100 MHz scan clock. Scan is full. Every flop except the two stages
of each reset synchronizer is on a chain, with at most 1,000 flops per chain. Chains stay within one
level, and each level's chains run on its own ports.

==================  ======  ===================  ========  ============
Level               Chains  ``scan_in`` bits     Flops     Capacity
==================  ======  ===================  ========  ============
Top                 24      ``[23:0]``           21,632    24,000
``u_context_0``     8       ``[31:24]``          6,087     8,000
``u_context_1``     8       ``[39:32]``          6,087     8,000
``u_context_2``     8       ``[47:40]``          6,087     8,000
``u_context_3``     8       ``[55:48]``          6,087     8,000
``u_gather``        10      ``[65:56]``          7,747     10,000
==================  ======  ===================  ========  ============

Context partition ``q`` has bits ``[24+8q+7:24+8q]``. ``scan_out`` has the same bit assignment,
and the 66 chains are counted in ``SCAN_CHAINS``. The top's flop count is that of synthesis, the
partitions' counts are those of their placements.

Floorplan
---------

Sizes
~~~~~

The outlines are derived from the first syntheses and placements, because most of the area is
registers and the cell counts came out near twice the estimates. Utilization counts macros with
the cells, as the flow reports it. The placements below ran at the slow corner at 888.89 ps with
ideal clocks. Their slack includes macro paths on the typical-only abstract and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 18 11 10 14

   * - Level
     - Synthesized cells
     - Placed cells
     - Flops
     - Die (um)
     - Start utilization
     - Worst slack
     - Run
   * - ``frx_context``
     - 29,540
     - 29,175
     - 6,087
     - 79.38 x 140.40
     - 53.8%
     - -15.8 ps
     - context-place-5
   * - ``frx_gather``
     - 52,662
     - 54,596
     - 7,747
     - 347.54 x 74.79
     - 50.8%
     - -3.1 ps
     - gather-route-8
   * - ``frx_top``
     - 61,806
     - 65,993
     - 21,711
     - 452.90 x 266.49
     - bands 50% and 30%
     - -33.5 ps
     - top-place-6

The context partition is 78.30 um wide inside 0.54-um margins, 79.38 um in all, a width chosen to
keep the die near 1.7:1. Its height follows from its cells, counted with their scan flops, and four
macros at 54% and is rounded to whole rows, 140.40 um, which places it at 53.8%. The two macros of a sub-bank stacked
at a north corner take 43.2 um of the height and 16.7 um of the width, which leaves the middle
44.9 um for the two pipelines and the merge stages.

The gather is as wide as the context row, four partitions of 79.38 um and three 10-um channels,
347.5 um. Its height follows from 47%, with the scan flops, and is 74.79 um, which placed it at
47.0%. It holds two macro rows of 21.6 um and a middle band for the column registers. The outline
is frozen. The request queues' ready marks and the fifth egress credit raised the gather's own
cells, and the same outline starts at 50.8% (gather-route-8).

The top's own cells are mostly flops (10,165 um2 at the first synthesis, 1,828 um2 of it in the
east band). The bands are sized from that area over the full core height, the west band at 50%
and the east band at 30%. At the height of the partitions alone the bands would come to 79 and
29 um and the die to 2.1:1, so the core is raised until the die is 1.70:1. The die is
441.61 x 260.01 um with 2.16-um margins, the west band 65.4 um and the east band 23.9 um
(2.16 + 65.4 + 347.5 + 23.9 + 2.16 um). The extra height, about 55 um, lies between the context
row and the gather. It holds the pull returns beside the partitions' south pins, so it is a band of
logic and not a plain channel. With the scanned partitions of
top-place-6 the die is 452.90 x 266.49 um, still 1.70:1. The plain channels between the context
partitions are 10 um, within the 12-um limit.

==================  =====================  ==================================
Region              Size                   Start utilization
==================  =====================  ==================================
Die                 452.90 x 266.49 um     1.70:1 aspect
Context partition   79.38 x 140.40 um      53.8% (target 54%)
Gather partition    347.54 x 74.79 um      50.8% (target 47%)
West band           73.6 x 262.17 um       30.2% placed (target 50%)
East band           27.3 x 262.17 um       21.0% placed (target 30%)
==================  =====================  ==================================

Placement
~~~~~~~~~

The context partitions sit in a row along the north edge, ``u_context_0`` at the west. The gather
runs along the south between the two bands, so payload enters its west end and egress leaves its
east end. The west band holds the descriptor lanes, hash, merge, crossbar and pull issue in its
north part and the payload port registers, the AXI4-Lite block, the clock divider and the reset
synchronizers in its south part. The east band holds the ``egr_`` and ``cpl_`` port registers and
their buffers. The west pins are spread evenly over their edge, in the order that a rough placement
gives them: left beside their logic, 1,885 pins crowded 75 um of the 255-um edge and their wires
overflowed the tracks next to it (top-grt-6). Every south pin lies under the west band: the AXI4-Lite pins, the clock, the resets,
``test_mode``, ``scan_en`` and the scan ports, except the ports of the five easternmost top chains,
which lie under the east band. No top net crosses the gather, because a trial global route of the
top found no vertical capacity over it (top-grt-1).

Each pull port has a pull register and a skid register, and both stand at the port's pins: before
global placement each pull register is placed on the row nearest the pin that it drives, and each skid
register beside the pull register of the same bit. ``pull_ready`` reaches only these two registers and
``pull_valid``. The handle queue is read on registered state alone: its head is taken while the skid
register is free, and goes to the pull register, or to the skid register if ``pull_ready`` stays low;
the skid register is emptied into the pull register first. An entry in the skid register still counts
against the handle room, so the port behaves as if the entry had stayed in the queue. Neither register
is behind a clock gate, since ``pull_ready`` arrives 355 ps into the cycle, counted from the registers'
mean clock arrival, and a gate is clocked a gate delay ahead of the registers that it feeds: the pull
gates' enables missed by 245.4 ps in top-route-6. A pull register on an enable, left to the placer,
stood beside its handle queue up to 228 um from its pins, and its path from ``pull_ready`` missed by
332.4 ps at global route (top-route-8).

In each context partition the two macros of sub-bank 0 are stacked at the north-west corner and
those of sub-bank 1 at the north-east corner, 1.08 um apart, with their pins facing the centre. Each
partition has a buffer at every port, put in after global placement. The partition's
signal pins are on its south edge. In the gather the eight columns are placed west to east. Each
column has its group 0 macro at the north edge and its group 1 macro at the south edge, with their
pin edges on one gap that holds the column's write and read registers. Nine equal gaps of about
23.6 um are left, one west of each column and one at the east end. The word rotate is at the west
end, the byte rotate and the egress registers in the east gap, and the 512-bit buses run over the
macros on M5 and M6.

The context partition keeps its gather-facing pins (``egr_``, ``landed_``, ``page_``) between
0.50 and 0.70 of its south edge, and the gather places the lanes of each partition in the span of
its north edge directly below them, so the top joins the two with straight M5 wires across the
middle band (top-grt-2).

Routing over the context row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context partitions route on M1 to M5 so that the top can cross them on M6 (horizontal) and M7
(vertical). The crossbar outputs, the pull-return lanes and the completion lanes run east and west
over the row on M6 and turn down to the partitions' pins on M7. M6 has a 64-nm pitch, so the
140.40-um row has 2,193 tracks, and 1,645 remain after the router's 25% adjustment.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - Cut
     - Wires
     - Total
   * - west edge of ``u_context_0``, before its own lanes turn down
     - 8 x 109 + 8 x 58 + 8 + 21
     - 1,365
   * - over ``u_context_0``, lanes of the three partitions beyond
     - 6 x 109 + 6 x 58 + 6 + 21
     - 1,029
   * - west edge of ``u_context_1``, with the completion lane of ``u_context_0``
     - 1,029 + 130
     - 1,159
   * - west edge of ``u_context_2``
     - 4 x 109 + 4 x 58 + 4 + 21 + 2 x 130
     - 953
   * - west edge of ``u_context_3``
     - 2 x 109 + 2 x 58 + 2 + 21 + 3 x 130
     - 747

A request lane is 109 wires, a pull-return lane 58 and a completion lane with its credit 130. The
21 wires are the timeout, the time tick and the resets. Each partition's own lanes turn down to
its south edge, sub-bank 0's in the west part and sub-bank 1's in the east part, so the full count
at the west edge of ``u_context_0`` (83% of the tracks) holds only for part of that partition's
width. At the partition edges the worst cut uses 1,159 of 1,645 tracks (70%) before the power
vias. The top reaches the partitions' grids through M6 and M7
only where its straps cross them.

Clock tree
~~~~~~~~~~

The clock enters on the south edge, where its pin is drawn on M7 across the gather to the
gather's north edge as the trunk, and is split by the top's tree to each partition's clock pin (the middle of its south or north edge) and to the top's own leaves. Insertion delay must be at most 595 ps to every flop and SRAM clock pin, and 714 ps
through the divider, with skew within 100 ps. The top is given up to 280 ps to each partition's
clock pin and each partition 250 to 300 ps inside, 580 ps at most in all. The partitions' own
spread of 50 ps leaves 50 ps for the spread of the top's arrivals at the four clock pins. The
top's own leaves are padded to the partitions' total. The divider adds up to 119 ps for the gate
and the AXI4-Lite block's leaves.

Inside a partition the tree is built of BUFx12 cells and estimated on M5 while it is built. The
SRAM clock pins are taken off the clock net while the tree is built and each is then fed by a
buffer of its own, placed beside the register leaf nearest to the pin and fed from the branch that
drives that leaf, so that the macros are clocked with the registers rather than by a tree of their
own. In the gather, a clock gate whose registers arrive more than 15 ps ahead of the free-running
registers on average gets buffers ahead of its clock pin until it is within that lead. A sink that
stands more than 25 um from its leaf buffer moves to the nearest leaf of the same tree, and sinks
that no leaf reaches get a leaf buffer of their own.

At the top most registers sit behind the 320 clock gates of the RTL. The top's tree is not left to the
builder but laid out level by level, so that every register lies the same number of stages from the
root. Each gate's registers are split into groups of at most 16 within 45 um (width plus height), and
the gate clocks the first group and a copy of it, on the same enable and test enable, each further one
(x5 gates). The free-running registers get BUFx12 leaf buffers of at most 30 within 60 um. Taps of at
most 12 gates or 16 leaf buffers of one kind, and branches of at most 6 taps, are formed within one band
or one channel of the context row, so that no buffer lands on a partition. A BUFx24 root just north of
the trunk's end drives the gather's clock pin and one line of BUFx12 cells, 80 um apart, to each branch,
each context partition's clock pin and the divider's gate, up to the middle of the middle band, along it
and then along the sink's own band or channel. The insertion target is the latest register's arrival
before padding, or a partition pin's arrival plus that partition's own latency (246 ps for a context
partition, 332 ps for the gather, the middle of their registers' arrivals at SS in context-route-4 and
gather-route-5), whichever is later. Each branch, tap, gate or leaf buffer and
partition pin then gets the chain of BUFx4 cells that puts its registers on the target, 26 ps a cell at
SS. The partition clock pins are taken off the clock net while the tree is laid out. The top's clock
nets get no non-default rule.

Scan
~~~~

Every flop but the two stages of each reset synchronizer is replaced by the SDFH scan flop of its
Vt before the core is sized, which adds about 11% to the cell area of a partition. After global
placement the flops are split by location into one region per chain, balanced by count, and
stitched in stripes through each region, from ``scan_in`` through SI and QN to ``scan_out``. The
context partition has 8 chains of 756 or 757 flops, the gather 10 of about 714 and the top 24 of
about 900, within the 1,000-flop limit. Chains invert at every stage, since SDFH has QN only. Clock
gates take ``scan_en`` as their test enable, and the divider takes ``test_mode``. The shift
At the top, once the tree is built, each chain is ordered again within its own flops so that it
visits the registers of one clock leaf, nearest first, before it moves to the next leaf; a hop
between two leaves is then the exception rather than the rule. The shift
simulation (``make scan-shift-LEVEL``) loads a pseudo-random stream through every chain of a
level and checks each chain's length and order against the stitch's listing.

Power
~~~~~

The supplies are VDD and VSS. The top's mesh is on M8 and M9, fed by bumps at the crossings of each
rail's own M8 and M9 straps, on a 40-um grid, 56 points a rail over the die. The standard cell rails on
M1 and M2 join M5 straps at a 10.8-um pitch at every level, since at 4.32 um their via stacks took the
M3 and M4 tracks of every row. The gather's M6 straps stand at 5.4 um, since at 10.8 um its column-2
SRAMs dropped 2.5%. The context partitions bring their grid pins up to M5 and the gather up to M6.

================  ================  =====================================  ====================
Level             Signal layers     Pin layers                             IR drop share
================  ================  =====================================  ====================
``frx_context``   M1 to M5          M5, south edge                         1.0% (6.3 mV)
``frx_gather``    M1 to M6          M4 and M6 west and east, M5 north      1.0% (6.3 mV)
``frx_top``       M1 to M7          M4 and M6 west and east, M5 south      2.0% (12.6 mV)
================  ================  =====================================  ====================

The 3% limit (18.9 mV at 0.63 V) is shared because the drops of the levels add. Each macro is
taken as 2.5 mW, 10 mW (15.9 mA) in a context partition and 40 mW (63.5 mA) in the gather. The
logic's share comes from the activity of the workload run. IR drop figures are estimates because
the macro power rests on the typical-only abstract.

Configuration and status
------------------------

The AXI4-Lite block holds the control register (enable), the timeout, the time-base prescaler, and
event counters for accepted descriptors, merged requests, exceptions, completions and pulls, with
the page occupancy of each partition. The counters count in the core domain and are read from the
AXI4-Lite block. The register map is in the interface specification.

Size parameter
--------------

``CQ_DEPTH`` is the completion-queue depth of each context partition, legal from 8 to 24. Each
entry holds 113 flops, because the reserved fields of a completion are not stored. The setting
that brings ``frx_context`` nearest its estimate of 18,000 cells is the smallest, so ``CQ_DEPTH``
is 8, two banks of four entries. At that depth the partition has 29,540 synthesized cells, and the
estimate is replaced by that figure under Levels and instances.

ECO provision
-------------

The next stepping reclaims an entry whose occupant is older than TIMEOUT when a descriptor misses
on it. It posts a RECLAIMED completion for the occupant (``aborted`` = 1, the occupant's context
fields), releases its pages and installs the new descriptor. An occupant in the POSTED state is
never reclaimed, because its data may already be leaving. The change was estimated at about 90
gates and three flops in C3, and only ``frx_context`` changes, by at most 150 cells added or moved.
Its behaviour and its cell count are given in the Visaginas-FRX ECO revision.

The base revision prepares for it. C3 already has the timeout value, the arrival-time compare and
the entry state, and it already has the abort, page-release and completion-enqueue paths, which
the sweep uses. The base placement keeps free sites within 10 um of each merge stage, and the
clock leaves there keep room for three more flops. The floorplan, pins, power grid and clock tree
stay frozen, and the new flops join existing clock leaves and scan chains. The ECO is a script on
the routed database, proved equivalent to the changed RTL and signed off again.
