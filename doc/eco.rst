Visaginas-FRX ECO revision
==========================

The ECO revision changes one rule of the context partition, ``frx_context``. In the base revision a
request whose key misses on an occupied entry is rejected with MISS_OCCUPIED and the occupant is
kept. In the ECO revision such a request reclaims the entry when the occupant is OPEN and older than
TIMEOUT. The occupant is aborted with a RECLAIMED completion, its pages are released, and the
request opens its own datagram in the entry. The sweep, the ports, the formats and the registers
stay as the Visaginas-FRX specification and the Visaginas-FRX interface specification give them
for the base revision, except where this document says otherwise.

Reclaim
-------

A request reclaims its entry when all of the following hold in its C3 cycle, for the entry as the
operations ahead of it left it:

* its key misses and the entry is OPEN,
* the occupant is older than TIMEOUT (see Age compare),
* the request would be accepted on a FREE entry, passing checks 2 to 6 of the exception order
  against an empty context (no bytes received, total unknown, no pages, highest end 0) and the
  pages offered to its sub-bank in that cycle.

The reclaim is one pipeline operation. In it the occupant is aborted, its RECLAIMED completion is
enqueued in C4 and its pages are released as for any abort. The request is applied exactly as a
miss on a FREE entry would be applied. The new context holds the request's key, its bytes, total,
strip and highest end, the arrival time ``now`` of the reclaim's C3 cycle and a page map with only
the pages taken for the request, its other slots zero. It is OPEN, or POSTED with an egress request
when the request completes the datagram. The pull return has ``discard`` = 0 and the new page map,
so every fragment of the request gets a normal pull. A merged request reclaims whole and gets two
pulls. The request itself posts no completion in that operation.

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
time base's next value, so that C3 needs no subtraction. ``age_limit_low`` is
``now - timeout - 1`` taken to 17 bits, whose bit 16 is set when ``now`` <= ``timeout``.
``age_limit_high`` is ``now - timeout - 1 + 2^16``. An occupant with ``arrival`` > ``now`` is older
when ``arrival`` <= ``age_limit_high``. One with ``arrival`` <= ``now`` is older when bit 16 of
``age_limit_low`` is 0 and ``arrival`` <= ``age_limit_low``. Both cases equal the inequality above.

Every compare uses one TIMEOUT value, either the old or the new one, and the compares of both
sub-banks and of the sweep in one cycle use the same value. A TIMEOUT write reaches the compares as
the interface specification gives it (section Access), counted to the C3 cycle of the request. A
descriptor accepted in cycle 0 makes its compare in cycle 8 when its lane, port and sub-bank are
otherwise idle, and later when it waits.

Check order
-----------

The first check of the exception order in the interface specification becomes two checks. The
others follow unchanged for hits and for misses on FREE entries.

#. Miss on a POSTED occupant, or on an OPEN occupant that is not older than TIMEOUT. The status is
   MISS_OCCUPIED and the occupant is kept.
#. Miss on an OPEN occupant older than TIMEOUT. Checks 2 to 6 are applied to the request as on a
   FREE entry. If all pass, the entry is reclaimed. If one fails, the status is MISS_OCCUPIED with
   ``occupant_older`` = 1 and ``aborted`` = 0, and the occupant is kept.

A MISS_OCCUPIED completion carries the fragment fields as in the base revision and never the status
of the check that failed. ``occupant_older`` keeps its base meaning, so it is also 1 for a POSTED
occupant older than TIMEOUT. A rejected request gets pulls with ``discard`` = 1, as before.

One completion per operation
----------------------------

A request that misses on an old OPEN occupant and would fail on a FREE entry takes the exception
path without reclaiming. Every operation therefore still posts at most one completion. A reclaim
posts RECLAIMED, and a rejected request posts its own status. The admission rule of the
completion queue (R18 in the Visaginas-FRX design review) stays as it is. A sub-bank admits an
operation into C1 only while its bank has room for every operation in its C1 to C3, and each bank
takes at most one write per cycle. Reclaiming and rejecting in one operation would post two
completions, which would need a second write port on each bank and two reserved entries for every
request, because whether a request reclaims is known only in C3.

NO_PAGES is one of those failures. A request that needs more pages than its sub-bank is offered
does not reclaim, even when the occupant holds enough pages, because a released page rejoins the
free list no earlier than the cycle after its release. While the partition has no free pages, only
the sweep and the other aborts release pages.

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
offset, length, more           0
merged, occupant_older         0
reserved_high, reserved_low    0
=============================  ==========================================================

EXCEPTIONS and COMPLETIONS count RECLAIMED transfers. A completion with ``aborted`` = 1 never has an
egress packet. The new datagram has the tag of the occupant it replaced, and its egress packet can
leave before the RECLAIMED completion while ``cpl_ready`` is low. The DMA must therefore pair an
egress packet only with a completion of its partition and tag that has ``aborted`` = 0.

Entries that are not reclaimed
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Entry as the request finds it in C3
     - Outcome
   * - FREE
     - The request opens a context, as in the base revision.
   * - Same key, any state
     - A hit, as in the base revision.
   * - POSTED occupant, any age
     - MISS_OCCUPIED. Its pages may already be leaving on egress, and only its egress-done release
       frees a POSTED entry.
   * - OPEN occupant, age at most TIMEOUT
     - MISS_OCCUPIED with ``occupant_older`` = 0.
   * - OPEN occupant older than TIMEOUT, request that fails on a FREE entry
     - MISS_OCCUPIED with ``occupant_older`` = 1.
   * - OPEN occupant older than TIMEOUT, with pulls outstanding
     - Reclaimed. Its pages wait until they drain (see Page release).
   * - OPEN occupant older than TIMEOUT, with an overlap abort waiting for one of its pages
     - Reclaimed when the request reaches C3 first, else aborted with OVERLAP (see Where requests
       meet).
   * - Entry with a sweep read in the pipeline
     - The operation that reaches C3 first decides (see Where requests meet).

Page release
------------

The reclaim releases the occupant's pages in its C4 by the rule of every abort (R4 in the
Visaginas-FRX design review). The owner of each page is cleared at once, and the page rejoins the
free list only when its outstanding-word count is zero and no overlap abort for it is pending or in
C1 or C2. A fragment of the occupant accepted by
an operation just ahead of the reclaim raises its counts before the release is considered, so its
payload is waited for as well. Pulls of the occupant that are still queued in the top or held by
the parser keep the occupant's page map, so their payload lands in the occupant's pages and lowers
their counts. It never reaches a page of the new datagram. The parser must return that payload, as
for any aborted datagram.

The new datagram takes its pages from the free list in the reclaim's C3, so they are never pages of
the occupant, and ``page_clear`` is pulsed for them as for any allocation. OCCUPANCY counts the
occupant's pages until they rejoin the free list.

Page offer between the sub-banks
--------------------------------

Sub-bank 1 is offered the free pages that remain after sub-bank 0's need, as in the base revision.
A request of sub-bank 0 that misses on an OPEN occupant claims, for that offer, one page for every
window that it touches, as on a FREE entry, whether or not it reclaims. A miss on a POSTED occupant
claims nothing. The claim does not wait for the age compare, which keeps sub-bank 0's compare out
of sub-bank 1's loop. Sub-bank 1 can therefore get NO_PAGES in a cycle in which sub-bank 0's request
gets MISS_OCCUPIED on a young OPEN occupant. Without the claim, a reclaim in sub-bank 0 and an
allocation in sub-bank 1 in one cycle could give one page to two datagrams.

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
       abort finds that the entry's page map lacks its page and posts nothing.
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
``frx_context`` holds once per sub-bank. Every gate and flop of the change is therefore built twice,
and the limit of 150 cells added or moved counts both copies and the inverter of each new scan flop.
No other module, port or register changes. ID reads 0x46525801 in both revisions, so software
cannot tell them apart by a register.

In C3 the reclaim flag is formed from the key compare, the entry state, the age compare and the
request's checks against an empty context, and it is registered with the other C3 flags. In C4 a
reclaim counts as an accepted request for the write, the pull return, the allocation, the raise of
the outstanding counts and the forwarding select. It counts as an abort for the release and the
completion, whose fields come from the unchanged word that C3 already registers.

The empty context must not be formed by masking the entry word with the key compare, because that
would put the 48-bit compare of the macro output in series with the byte add and the completion
compare of the context loop. The checks and the new context against an empty context depend only
on the fragment terms prepared in C2, the time base and the pages offered, so they are formed
beside the loop and selected at its registers.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Case
     - Base revision
     - ECO revision
   * - Miss on an OPEN occupant older than TIMEOUT, request valid on a FREE entry
     - MISS_OCCUPIED, occupant kept
     - RECLAIMED for the occupant, its pages released, the request opens a context
   * - Miss on a POSTED occupant, on a young OPEN occupant, or on an old OPEN occupant with a
       request that fails on a FREE entry
     - MISS_OCCUPIED, occupant kept
     - unchanged
   * - Status RECLAIMED (8)
     - never posted
     - posted, with ``aborted`` = 1 and the occupant's fields
   * - Sub-bank 0's miss on an OPEN occupant, in sub-bank 1's page offer
     - claims nothing
     - claims one page for every window touched
   * - Completion order within one sub-bank
     - free
     - order of the operations
   * - Completion format, ports, registers, counters, sweep
     - as specified
     - unchanged
