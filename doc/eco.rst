Visaginas-FRX ECO revision
==========================

The ECO revision changes one rule of the context partition, ``frx_context``. In the base revision a
request whose key misses on an occupied entry is rejected with MISS_OCCUPIED and the occupant is
kept. In the ECO revision such a request reclaims the entry when the occupant is OPEN and older than
TIMEOUT. The occupant is aborted with a RECLAIMED completion, its pages are released, and the
request opens its own datagram in the entry when it gets the pages it needs. The sweep, the ports,
the formats and the registers stay as the Visaginas-FRX specification and the Visaginas-FRX
interface specification give them for the base revision, except where this document says otherwise.

Reclaim
-------

A request reclaims its entry when all of the following hold in its C3 cycle, for the entry as the
operations ahead of it left it:

* its key misses and the entry is OPEN,
* the occupant is older than TIMEOUT (see Age compare),
* the request passes checks 2, 3, 4 and 6 of the exception order against an empty context (no
  bytes received, total unknown, no pages, strip 0, highest end 0).

The reclaim is one pipeline operation. In it the occupant is aborted, its RECLAIMED completion is
enqueued in C4 and its pages are released as for any abort. When the request also passes check 5
against an empty page map and the pages offered to its sub-bank in that cycle, it is applied
exactly as a miss on a FREE entry would be applied. The new context holds the request's key, its
bytes, total, strip and highest end, the arrival time ``now`` of the reclaim's C3 cycle and a page
map with only the pages taken for the request, its other slots zero. It is OPEN, or POSTED with an
egress request when the request completes the datagram. The pull return has ``discard`` = 0 and the
new page map, so every fragment of the request gets a normal pull. A merged request reclaims whole
and gets two pulls. The request itself posts no completion in that operation.

When the request fails check 5, the reclaim still aborts the occupant. The entry is written FREE,
the request gets pulls with ``discard`` = 1 and its fragment is reported in the RECLAIMED
completion. Without this rule a port kept busy by requests to old entries would have no idle cycle
for the sweep, and with every page held by old occupants no page would be released while the
traffic lasts.

Age compare
-----------

The reclaim uses the compare of the sweep and of ``occupant_older``, made once per operation in
C3. With ``now`` the partition's 16-bit time base in that cycle and ``arrival`` the occupant's
arrival field, the occupant is older than TIMEOUT exactly when

.. code-block:: text

   (now - arrival) mod 2^16 > TIMEOUT

An occupant whose age equals TIMEOUT is not older. With TIMEOUT = 0 every occupant opened at least
one tick earlier is older, and with TIMEOUT = 0xFFFF none is, which turns off both the reclaim and
the sweep. The age wraps, so an occupant opened 2^16 + a ticks earlier has age a. For example, with
``now`` = 0x0005 and ``arrival`` = 0xFFFE the age is 7, and the occupant is older for TIMEOUT = 6
but not for TIMEOUT = 7.

The partition registers ``cfg_timeout`` as ``timeout`` and forms two limits in registers, from the
time base's next value, so that C3 needs no subtraction. ``age_limit_low`` is ``now - timeout - 1``
taken to 17 bits, whose bit 16 is set when ``now`` <= ``timeout``. ``age_limit_high`` is ``now -
timeout - 1 + 2^16``, also 17 bits wide. An occupant with ``arrival`` > ``now`` is older when
``arrival`` <= ``age_limit_high``. One with ``arrival`` <= ``now`` is older when bit 16 of
``age_limit_low`` is 0 and ``arrival`` <= ``age_limit_low``. Both cases equal the inequality above.

Every compare uses one TIMEOUT value, either the old or the new one, and the compares of both
sub-banks and of the sweep in one cycle use the same value. A TIMEOUT write reaches the compares as
the interface specification gives it (section Access), counted to the C3 cycle of the request. A
descriptor accepted in cycle 0 makes its compare in cycle 8 when its lane, port and sub-bank are
otherwise idle, and later when it waits.

An AXI4-Lite reset alone (``s_axil_aresetn``) returns TIMEOUT to 0x100, which turns the reclaim and
the sweep back on where software had turned them off. Every compare made from the fifth core edge
after the pin falls uses 0x100, and a compare before it uses the old value or 0x100.

Check order
-----------

The first check of the exception order in the interface specification becomes two checks. The
others follow unchanged for hits and for misses on FREE entries.

#. Miss on a POSTED occupant, or on an OPEN occupant that is not older than TIMEOUT. The status is
   MISS_OCCUPIED and the occupant is kept.
#. Miss on an OPEN occupant older than TIMEOUT. Checks 2, 3, 4 and 6 are applied to the request
   against an empty context. If one fails, the status is MISS_OCCUPIED with ``occupant_older`` = 1
   and ``aborted`` = 0, and the occupant is kept. If all pass, the occupant is reclaimed, and the
   request takes the entry when check 5 passes, or is rejected with the entry left FREE when it
   fails.

A MISS_OCCUPIED completion carries the fragment fields as in the base revision and never the status
of the check that failed. ``occupant_older`` keeps its base meaning in MISS_OCCUPIED, so it is also
1 for a POSTED occupant older than TIMEOUT. A rejected request gets pulls with ``discard`` = 1, as
before.

One completion per operation
----------------------------

A request that misses on an old OPEN occupant and fails check 2, 3, 4 or 6 takes the exception
path without reclaiming. A reclaim posts RECLAIMED, which also describes the request when it is
rejected for too few pages, and any other rejected request posts its own status. Every operation
therefore still posts at most one completion. The admission rule of the completion queue (R18 in
the Visaginas-FRX design review) stays as it is. A sub-bank admits an operation into C1 only while
its bank has room for every operation in its C1 to C3, and each bank takes at most one write per
cycle. A separate completion for the rejected request would need a second write port on each bank
and two reserved entries for every request, because whether a request reclaims is known only in
C3.

A request that needs more pages than its sub-bank is offered does not take the entry, even when the
occupant holds enough pages, because a released page rejoins the free list no earlier than the
cycle after its release. A later request to the entry finds it FREE and can open a context once the
released pages have drained.

RECLAIMED completion
--------------------

=============================  ==========================================================
Field                          Value
=============================  ==========================================================
status                         RECLAIMED (8)
aborted                        1
key                            the occupant's key
subbank, entry                 the entry
received, total, strip         the occupant's context as the reclaim found it
occupant_older                 0 when the request took the entry, 1 when it was rejected
merged                         0 when the request took the entry, else 1 for a merged request
offset, length, more           the request's first fragment when it was rejected, else no meaning
reserved_high, reserved_low    0
=============================  ==========================================================

EXCEPTIONS and COMPLETIONS count RECLAIMED transfers. A completion with ``aborted`` = 1 never has an
egress packet. The new datagram has the tag of the occupant it replaced, and its egress packet can
leave before the RECLAIMED completion while ``cpl_ready`` is low. A later fragment of the occupant
can meanwhile get MISS_OCCUPIED on the new datagram with that tag and ``aborted`` = 0. The DMA must
therefore pair an egress packet with the next completion of its partition and tag whose status is OK
or OVERLAP with ``aborted`` = 0, in the order of the completions of that sub-bank. As in the base
revision, an OVERLAP with ``aborted`` = 0 can belong to a datagram whose packet was never sent,
because the overlap was seen before its egress started, and the completion does not show which.

Outcome by entry
----------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Entry as the request finds it in C3
     - Outcome
   * - FREE
     - The request opens a context, as in the base revision.
   * - Same key, OPEN or POSTED
     - A hit, as in the base revision.
   * - POSTED occupant, any age
     - MISS_OCCUPIED. Its pages may already be leaving on egress, and only its egress-done release
       frees a POSTED entry.
   * - OPEN occupant, age at most TIMEOUT
     - MISS_OCCUPIED with ``occupant_older`` = 0.
   * - OPEN occupant older than TIMEOUT, request that fails check 2, 3, 4 or 6 against an empty
       context
     - MISS_OCCUPIED with ``occupant_older`` = 1.
   * - OPEN occupant older than TIMEOUT, request short of pages
     - Reclaimed, the request rejected and the entry left FREE. RECLAIMED has
       ``occupant_older`` = 1 and the request's fragment.
   * - OPEN occupant older than TIMEOUT, with pulls outstanding
     - Reclaimed. Its pages wait until they drain (see Page release).
   * - OPEN occupant older than TIMEOUT, with an overlap abort waiting for one of its pages
     - Reclaimed when the request reaches C3 first, else aborted with OVERLAP (see Where requests
       meet).
   * - Entry with a sweep read in the pipeline
     - The operation that reaches C3 first decides (see Where requests meet).

Page release
------------

The reclaim releases the occupant's pages in its C4 by the rule of every abort (R4 in the Visaginas-
FRX design review). The release mask is taken from the page map of the unchanged word, which is the
occupant's, and never from the tag, which the new datagram shares. The owner of each page in that
map is cleared at once, and the page rejoins the free list only when its outstanding-word count is
zero and no overlap abort for it is pending or in C1 or C2. A fragment of the occupant accepted by
an operation just ahead of the reclaim raises its counts before the release is considered, so its
payload is waited for as well. Pulls of the occupant that are still queued in the top or held by the
parser keep the occupant's page map, so their payload lands in the occupant's pages and lowers their
counts. It never reaches a page of the new datagram. The parser must return that payload, as for any
aborted datagram.

The new datagram takes its pages from the free list in the reclaim's C3, so they are never pages of
the occupant, and ``page_clear`` is pulsed for them as for any allocation. OCCUPANCY counts the
occupant's pages until they rejoin the free list.

Page offer between the sub-banks
--------------------------------

Sub-bank 1 is offered the free pages that remain after sub-bank 0's claim. In the ECO revision
every request of sub-bank 0 claims one page for every window that it touches, whatever its entry's
state and key. The claim is counted from the fragment terms prepared in C2, so sub-bank 0's key
compare, entry and verdict stay out of sub-bank 1's loop. The claim can exceed the pages that
sub-bank 0 takes, never fall short of them, so the two sub-banks never take the same page. Sub-bank 1
can therefore get NO_PAGES in a cycle in which sub-bank 0's request hits on an entry that already
holds its windows, misses or is rejected. In the base revision sub-bank 0 claims only the windows
its entry lacks, and nothing on a miss on an occupied entry, which would let a reclaim in sub-bank
0 and an allocation in sub-bank 1 in one cycle give one page to two datagrams.

Order of completions
--------------------

In the ECO revision the completions of one sub-bank leave on the partition's ``cpl_`` lane in the
order in which their operations passed C4. Each sub-bank writes its own bank of the completion
queue, and the banks and the top's completion buffer are first in, first out. The RECLAIMED
completion therefore precedes every completion of the new datagram (OK, OVERLAP, TIMEOUT, an
exception that aborts it, or RECLAIMED when a later key reclaims it) and every completion of a later
request to the entry. Completions of the two sub-banks of a partition interleave freely.

An occupant is aborted at most once, with one completion. Of a reclaim, the sweep's TIMEOUT, an
overlap abort and an exception that aborts the occupant, the one that reaches C3 first aborts it,
and each operation behind sees the entry as that one left it.

Where requests meet
-------------------

The cases below add to the table of the interface specification, which holds for the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - An update of the same entry one to three cycles ahead of a request
     - The request decides on the entry as the update left it, through the base forwarding of key,
       state, arrival, counts and page map. An update that completes the occupant makes it POSTED,
       and it is not reclaimed. An abort ahead leaves the entry FREE, so the request opens a
       context and no RECLAIMED is posted.
   * - A second request of another key behind a reclaim
     - The reclaim installs a datagram of age 0. The second request gets MISS_OCCUPIED until that
       datagram is older than TIMEOUT, and may reclaim it from then on. With TIMEOUT = 0 one tick
       between their C3 cycles is enough.
   * - Operations behind a reclaim
     - They see the new datagram. A later fragment of the reclaimed occupant misses on it and gets
       MISS_OCCUPIED, or reclaims it once it is older than TIMEOUT.
   * - A request and a sweep read on one entry
     - Their order is free. If the sweep is first, the occupant gets TIMEOUT and the request opens
       a context. If the reclaim is first, the occupant gets RECLAIMED and the sweep checks the new
       datagram by its own age.
   * - A request and an overlap abort on one entry
     - The overlap abort is admitted first when both wait. If it is first, the occupant gets OVERLAP
       with ``aborted`` = 1 and the request opens a context. If the reclaim is first, the overlap
       abort finds the new datagram OPEN but its page map without the page (valid bit and page
       number), and posts nothing. The new datagram goes on.
   * - A reclaim whose request completes the datagram
     - The new datagram is POSTED in the reclaim's C4, and its egress request is queued in the same
       cycle as the RECLAIMED completion. Its egress-done release posts OK or OVERLAP and frees the
       entry.
   * - A request and an egress-done release on one entry
     - The release is first when both wait. It leaves the entry FREE, and the request opens a
       context. A POSTED entry is never reclaimed, so the two never meet on one occupant.
   * - Both sub-banks reclaim in one cycle
     - Each posts one RECLAIMED completion into its own bank. Their pages are distinct by the
       offer rule above.
   * - TIMEOUT written in traffic
     - Each compare uses one value (see Age compare).
   * - Core reset with a reclaim in the pipeline
     - As in the base revision. The reclaim is dropped with the rest of the core state, and the
       init walk writes every entry FREE.

Implementation
--------------

The change is in C3 and C4 of ``frx_context_pipeline`` and its loop ``frx_context_loop``, which
``frx_context`` holds once per sub-bank. Every gate of the change is therefore built twice. No other
module, port or register changes, and no flop is added.

In C3 the key compare keeps the occupant out of the new context at the points where the loop
already selects, so that a miss is applied against an empty context:

* the page map is masked before the count of the windows that the request lacks, so the request's
  page check and its page selection see an empty map, and the new map holds only the pages taken
  for it (the first fragment's own page check decides nothing on a miss and keeps the entry's map),
* the occupant's strip is masked at the select between the request's strip and the entry's,
* the total and the highest end take the request's values through the selects that the loop
  already has, and the arrival time takes ``now`` as on a FREE entry.

The empty context is not formed by masking the whole entry word, because that would put the 48-bit
compare of the macro output in series with the byte add and the completion compare of the context
loop. The byte count is selected after its adder, between the sum and the request's own bytes. The
completion and strip checks against an empty context and the PAST_TOTAL check of a pair depend only
on the fragment terms prepared in C2, so they are formed beside the loop. Whether the new datagram
is posted is selected after the completion compare. The page mask puts the key compare in series
with the page count and the page selection of its own sub-bank only, because sub-bank 0's claim is
counted from the fragment terms (see Page offer between the sub-banks).

The reclaim flag is formed from the key compare, the entry state, the age compare and the checks
against an empty context. It is registered in the flag of a hit on an OPEN entry, because both abort
the occupant when the request is rejected, and C4 tells them apart by the miss flag. C4 takes a
reclaim only from a valid request in C3 with both flags set, as it takes the abort of a rejected
hit. The flags have no reset and are loaded in every cycle, request or not, so they can be unknown
after reset while the request flag is a known 0. In C4 a reclaim counts as an abort of an OPEN entry
for the write, the release and the completion. The completion's key and context fields come from the
unchanged word that C3 already registers, and the release mask from its page map. When the request
also passes check 5, it counts as an accepted request for the write, the pull return, the
allocation, the raise of the outstanding counts, the egress request and the forwarding select.
RECLAIMED is the first status code with bit 3 set, which the base ties to 0.

The limit of 150 cells added or moved counts both copies. The count below is of the cells that the
change adds to the base netlist, with the ASAP7 cells that the synthesis may use.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Part
     - Each sub-bank
     - Both
   * - Page map masked by the key compare (16 bits)
     - 16
     - 32
   * - Byte count select after the adder, and the inverted key compare
     - 13
     - 26
   * - Occupant's strip masked (6 bits)
     - 6
     - 12
   * - Selects of total, highest end and arrival
     - 3
     - 6
   * - Completion of an empty context (12-bit zero test), posting select
     - 6
     - 12
   * - PAST_TOTAL of a pair and strip check against an empty context
     - 2
     - 4
   * - Reclaim flag and its path into the registered flag
     - 4
     - 8
   * - C4: reclaim, acceptance, status, completion selects, ``merged`` and ``occupant_older``
     - 10
     - 20
   * - Sub-bank 0's claim, the count of the windows touched
     - 7 (sub-bank 0)
     - 7
   * - Total
     -
     - 127

The count takes one AO22 per bit for the byte count select and four-input gates for the zero test.
A synthesis of the same logic without that mapping gives about 165. Buffers that the ECO needs on
the nets whose loads grow, the key compare above all, come on top of the total and are counted by
the ECO run against the limit.

In the routed base at SS, with times from the clock edge at the clock port, the key compare of the
macro source arrives at 882 ps in sub-bank 0 and 930 ps in sub-bank 1, with 123 to 140 ps of slack,
because nothing needed it earlier. The page map bits arrive at 640 to 750 ps, and the page check and
page selection behind them have 44 to 49 ps of slack. The page mask therefore closes only when the
ECO speeds the key compare up to about the arrival of the page map, by sizing its 48-bit tree. The
byte count select follows an adder whose paths have 56 to 71 ps, and the posting select follows the
completion compare, whose worst path has 24 ps in sub-bank 0, so both add one gate to paths with
room for about one gate. The reclaim flag joins the register of the hit flag, whose path has 123 to
140 ps. The slack of the ECO database is recorded by the ECO run.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Case
     - Base revision
     - ECO revision
   * - Miss on an OPEN occupant older than TIMEOUT, request that passes against an empty context
     - MISS_OCCUPIED, occupant kept
     - RECLAIMED for the occupant, its pages released, the request opens a context
   * - Miss on an OPEN occupant older than TIMEOUT, request short of pages only
     - MISS_OCCUPIED, occupant kept
     - RECLAIMED with the request's fragment, the occupant's pages released, the entry FREE
   * - Miss on a POSTED occupant, on a young OPEN occupant, or on an old OPEN occupant with a
       request that fails check 2, 3, 4 or 6 against an empty context
     - MISS_OCCUPIED, occupant kept
     - unchanged
   * - Status RECLAIMED (8)
     - never posted
     - posted, with ``aborted`` = 1 and the occupant's fields
   * - Sub-bank 0's request in sub-bank 1's page offer
     - claims the windows touched that the entry lacks, nothing on a miss on an occupied entry
     - claims every window touched
   * - Completion order within one sub-bank
     - free
     - order of the operations
   * - Completion format, ports, registers, counters, sweep
     - as specified
     - unchanged

No register setting gives the base behaviour. TIMEOUT = 0xFFFF turns off the reclaim and the sweep
together, and the page claim of sub-bank 0 still differs. ID reads 0x46525801 in both revisions.
The revisions can be told apart only by a collision probe, two keys of one entry with TIMEOUT = 0,
where the ECO revision posts RECLAIMED for the first key's datagram.
