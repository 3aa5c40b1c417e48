Visaginas-FRX design review
===========================

The architecture was reviewed against the requirements before design work began, and R1 to R11
are the findings of that review. R12 to R14 were found after it, R14 during the implementation of
the context partition, and R15 to R19 in a second review of the plan. R20 to R29 are the findings
of a review of the Visaginas-FRX ECO revision, whose tests are cases of the ECO revision's
testbench. Every finding was shown with
a concrete failing case and was fixed in the Visaginas-FRX specification. The last column names the
test or run that holds the fix. Tests are cases of the top-level testbench (``test=NAME``), several
of which share one run of the bench (for example ``test=coverage,hole,posted_duplicate,partial_word``).
The throughput figures are those of
``test=workload`` at commit a33c636, listed in the Visaginas-FRX specification, section
Throughput.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Single-fragment datagrams on uniform keys take all 32 pages by cycle 8. From then on a page
       returns only when a fragment lands and leaves at one beat per cycle, so a 512-cycle window
       accepts about 1.1 descriptors per cycle against a sustained target of four.
     - high
     - The specification bounds payload-carrying fragments by the ingress beat rate in steady
       state. The sustained figure is measured with 32 open 512-byte datagrams in 8-byte
       fragments, with payload still at one beat per cycle.
     - ``test=workload``, sustained figure (5.248) and steady-state figure with 64-byte
       single-fragment datagrams (0.842)
   * - R2
     - The first fragment of a 2,000-byte datagram at a 1,500-byte MTU touches three 512-byte
       windows, but C3 offered one page and two pulls. A fragment at offset 255 with 16 bytes
       ends past byte 2,048.
     - high
     - C3 takes up to four pages from the ranked free pages, sub-bank 0 from the lowest and
       sub-bank 1 from the highest. One pull per fragment carries the page map. A fragment ending past byte 2,048 is PAST_END. A merge joins at most
       two lanes.
     - ``test=windows``
   * - R3
     - Update A's write is captured on the edge that captures update D's read of the same entry.
       In D's C3 the two forwarding registers hold only the two updates in between, so D takes
       the old word and loses A's bytes and page.
     - high
     - Forwarding from the C3 result, C4 and C5 registers. The SRAM wrapper and its model return
       the old word on a read and write of one row in one cycle.
     - ``test=forwarding``
   * - R4
     - A pull of an aborted datagram is still queued at the parser when its page is given to a
       new datagram. The late beats land in the new owner's page.
     - high
     - An outstanding-word count per page, lowered by landed notices. A released page rejoins the
       free list only when drained, and allocation clears its written bits. The ECO never
       reclaims a POSTED entry. The parser's pull engine and the DMA's egress port are reset with
       ``rst_n``.
     - ``test=reuse`` and ``test=resets``
   * - R5
     - The first fragment of a three-fragment datagram arrives twice, then the last. Received
       bytes equal the total and stale bytes leave with an OK completion. A zero-length fragment
       on a free entry completes an empty datagram.
     - high
     - One written bit per 8-byte word in the gather. Egress starts only when every word below
       the total is written, and a beat on a written word is an overlap. Zero-length fragments
       that are not last and fragments past the total are exceptions.
     - ``test=coverage``
   * - R6
     - Nine 1,024-byte datagrams in one partition whose first fragments arrive first take all
       eight pages. No second fragment gets a page, so nothing completes or frees a page.
     - high
     - C3 never stalls. A fragment short of pages is NO_PAGES and aborts its datagram when one
       is open. The sweep aborts OPEN entries older than TIMEOUT on idle cycles.
     - ``test=exhaustion``
   * - R7
     - Outlines were sized at 0.13 um2 a cell, but the levels are mostly registers. The west band
       holds thousands of scan flops at 0.36 um2, and the context partition came to 65% against
       54%.
     - high
     - Outlines derived from register counts, then resized from the first syntheses, with the
       context partition at 79.38 x 129.87 um and the die at 441.61 x 260.01 um.
     - placed utilization of runs context-place-4 (53.6%) and gather-place-3 (47.0%), held by
       the floorplan check
   * - R8
     - At the west edge of ``u_context_0`` the crossbar and pull wires filled nearly every usable
       M6 track before power vias, and M7 carries no east-west runs.
     - medium
     - The payload handle stays in the top, which issues the pulls. The taller row gives 1,512
       usable M6 tracks.
     - global-route congestion over the context row at the first top-level route (not yet run)
   * - R9
     - Four partitions, three channels and the west band came to 314 um on a 312-um die, with no
       area for the ``egr_`` and ``cpl_`` port registers. Completions from ``u_context_0`` would
       run about 390 um to the east pins with 277 ps available.
     - medium
     - An east band holds the east port registers, and the outline counts the channels.
     - first top-level floorplan and placed timing of the ``cpl_`` and ``egr_`` outputs
   * - R10
     - The divider's phase register was cleared by the core reset, so during a core reset alone
       ``axil_clk`` stopped, leaving an AXI4-Lite read unanswered, or passed every core edge.
     - medium
     - The phase register has no reset and toggles from power-up, so ``axil_clk`` runs through
       every reset. The event counters count in the core domain.
     - ``test=resets``: a core reset alone with an AXI4-Lite read in flight and an AXI4-Lite reset
       alone, each in traffic and each with an access in the first cycle after. ``test=reset_order``:
       joint resets with a read or a write response waiting
   * - R11
     - A 1,480-byte datagram with a 20-byte strip needs 24 row reads for 23 beats, so
       back-to-back datagrams leave at 0.96 beats per cycle.
     - medium
     - Reads start at word floor(strip/8) through per-column addresses, and the byte rotate shifts
       0 to 7 bytes with a one-word carry from the next read, so that datagram needs 23 reads. A
       last beat that reaches one word into a further row reads that word beside the next
       datagram's first row when the next is in the other macro group, and the partitions are
       served in the order 0, 2, 1, 3 so that the groups alternate. Within one group the carry
       read goes alone, and a fifth egress credit lets the held pipeline absorb it, so datagrams
       read while ``egr_tready`` is low leave at one beat per cycle once it rises. With
       ``egr_tready`` high and one group alone, one-beat datagrams with a carry read leave at one
       beat per two cycles: the first word and the carry word share a macro with one read port, so
       the requirement is not met in that shape, and eight 64-bit single-port macros a group bound
       it below one beat per cycle in any page arrangement (nine words a beat).
     - ``test=workload`` egress figure (1.0), ``test=strips`` and ``test=egress_rate``
   * - R12
     - Four input FIFO entries against a credit loop of about six cycles cap a port below one
       request per cycle, so the peak of eight descriptors per cycle fails.
     - high
     - Eight entries per sub-bank FIFO (``REQ_CREDITS`` = 8).
     - ``test=workload`` peak figure (8.0)
   * - R13
     - Egress and completion lanes whose ready is registered on both sides of a boundary stall
       unless buffering covers the loop, so egress falls below one beat per cycle.
     - high
     - Credit-based egress and completion lanes in the east band, each with an output register
       and entries behind it: four credits per completion lane and five for egress.
     - ``test=backpressure`` and the ``test=workload`` egress figure (1.0)
   * - R14
     - F0 carries bytes 0 to 7 and F1 bytes 24 to 31 before the total is known, then the last
       fragment F2 carries bytes 16 to 23. Received bytes equal the total of 24 with bytes 8 to 15
       missing. No overlap reveals the hole, so the gather waits for ever on that egress request.
     - high
     - The context keeps the highest fragment end accepted in its spare bits. PAST_TOTAL also
       applies when a last fragment sets a total below that end.
     - the reference model, which applies the same rule in every run that compares the block
       with it (``test=coverage``, ``test=random +seed=1`` and ``+seed=2`` among them). The
       testbench has no directed case for this sequence.
   * - R15
     - A datagram is POSTED and part way out on ``egr_`` when a duplicate of one of its fragments
       pushes the received count past the total. Aborting it would free its pages at once, a new
       datagram would overwrite the unsent bytes, and the later egress-done would release the pages
       a second time.
     - high
     - A fragment that hits a POSTED entry is rejected (PAST_TOTAL with aborted 0, or its own
       exception) and leaves the entry and its pages alone. Only egress-done releases a POSTED
       entry. The RTL already kept to this rule.
     - ``test=posted_duplicate``
   * - R16
     - Word 2 (last) and word 0 of a 24-byte datagram arrive, then a duplicate of word 0, so the
       received count reaches the total with word 1 missing. The overlap would abort the datagram
       and free its page while the gather still holds its egress request. In a second variant an
       8-byte fragment at word 10 brings the count to the total without an overlap, and the
       request would wait for ever.
     - high
     - An overlap on a POSTED datagram does not abort it: the gather drops the request without
       waiting for the missing word and reports egress-done with the overlap flag, which alone
       releases the pages (one OVERLAP completion). A fragment ending beyond the known total, or
       beyond the highest end when the total arrives later (R14), is rejected as PAST_TOTAL. Every
       posted datagram therefore either fills completely or has an overlap. The RTL already kept to
       these rules.
     - ``test=hole`` (six variants, including the sweep of a hole that never fills)
   * - R17
     - A fragment that misses on an occupied entry gets no pull return, so the top joins the next
       fragment's return to the excepted fragment's handle, and the excepted fragment's parser
       buffer is never freed.
     - high
     - The partition returns one record for every request, in request order per sub-bank, with
       a discard flag on rejected fragments. The top pops the handle and sends a pull marked
       discard. The RTL already kept to this rule.
     - ``test=excepted_handle``
   * - R18
     - Both sub-banks of one partition receive a miss on an occupied entry every cycle while
       ``cpl_ready`` is low. Two completions enter the queue per cycle against one leaving, and C1
       to C3 already hold requests when the queue fills, so a completion is lost.
     - high
     - A sub-bank admits a request from its input FIFO only while the free completion-queue
       entries exceed the operations in C1 to C3, and every operation posts at most one
       completion. Otherwise the request waits in the FIFO and the lanes back up. The RTL
       already kept to this rule.
     - ``test=completion_storm`` (240 misses with ``cpl_ready`` held low for 200 cycles) and the
       queue's overflow assertion
   * - R19
     - With both resets asserted the divider's phase register was held clear, so ``axil_clk`` had
       no edges. The AXI4-Lite registers never saw the joint reset, their outputs were unknown
       after power-up, and an ``rvalid`` could stay high through a joint reset.
     - high
     - The phase register has no reset and toggles from power-up, so ``axil_clk`` runs through
       every reset. The four-state simulation deposits its starting value.
     - ``test=reset_order`` and ``test=resets``, and the four-state simulation (``make fourstate``)
   * - R20
     - The ECO revision built the new context beside the loop and selected it at the C3 registers,
       one select for every stored bit that differs from the loop's result (byte count, total,
       strip, highest end and page map, 58 bits), with page placement into an empty map and zeroed
       fragment fields in RECLAIMED. That is at least 94 cells per sub-bank and 188 for the two
       copies, against the specification's limit of 150.
     - high
     - The ECO revision derives its count part by part for both copies. Total, highest end and
       arrival take their empty values through the selects the loop already has, the page map and
       the strip are masked by the key compare, and only the byte count gets a select after its
       adder. The reclaim flag shares the register of the hit on an open entry, so no flop is
       added. RECLAIMED leaves the fragment fields free (R25).
     - cell count of the ECO netlist against the base, both pipeline copies included, in the ECO
       revision's sign-off
   * - R21
     - Y reclaims X and is POSTED while ``cpl_ready`` is low. A late fragment of X then misses on Y
       and gets MISS_OCCUPIED with Y's tag and ``aborted`` = 0, so a DMA that pairs a packet with a
       completion of its tag with ``aborted`` = 0 pairs Y's packet with that MISS_OCCUPIED.
     - medium
     - A packet is paired with the next completion of its partition and tag whose status is OK or
       OVERLAP with ``aborted`` = 0, in the order of the sub-bank's completions. The base case of an
       OVERLAP with ``aborted`` = 0 and no packet is stated.
     - ``test=reclaim_order`` (ECO revision, in the run ``test=backpressure,completion_storm``)
   * - R22
     - Eight OPEN occupants older than TIMEOUT hold all eight pages of a partition, and every lane
       offers new keys that map to their entries. Each request fails NO_PAGES against an empty
       context and does not reclaim, the port has no idle cycle for the sweep, and no page is
       released while the traffic lasts.
     - medium
     - A request that fails only NO_PAGES still reclaims the occupant. The occupant's pages are
       released, the entry is written FREE, the request gets discard pulls, and the one RECLAIMED
       completion carries ``occupant_older`` = 1 and the request's first fragment.
     - ``test=reclaim_pages`` (ECO revision, in the run ``test=exhaustion``)
   * - R23
     - Telling a miss on an OPEN occupant (claims every touched window) from a hit (claims the
       windows the map lacks) and from a miss on a POSTED occupant (claims nothing) put sub-bank
       0's 48-bit key compare and entry state into sub-bank 1's page offer, NO_PAGES and reclaim
       flag in the same cycle.
     - medium
     - Every request of sub-bank 0 claims every window it touches, counted from the C2 fragment
       terms. The extra NO_PAGES in sub-bank 1 is stated in the interface specification, and the
       ECO revision gives the slack of the C3 paths.
     - ``test=reclaim_pages`` (ECO revision, in the run ``test=exhaustion``), and timing of the C3 result registers, base against
       ECO
   * - R24
     - Y reclaims X one cycle ahead of an overlap abort for X's page 3. The specification aborted an
       owner that is still OPEN in C3, which would abort Y, while the ECO revision said that the
       abort posts nothing.
     - medium
     - An overlap abort aborts the entry only when it is OPEN and its page map holds the page (valid
       bit and page number), otherwise it posts nothing. The RTL already kept to this rule.
     - ``test=reclaim_overlap`` (ECO revision, in the run ``test=coverage,hole,posted_duplicate,partial_word``)
   * - R25
     - RECLAIMED set offset, length and more to 0, although a status leaves the fields it does not
       name without meaning, at 20 gates in each copy.
     - low
     - They carry no meaning when the request took the entry, and give the rejected fragment when it
       did not (R22). ``merged`` and ``occupant_older`` are 0 when the request took the entry.
     - ``test=reclaim`` (ECO revision, in the run ``test=windows,excepted_handle``)
   * - R26
     - A reclaiming request that completes its datagram needs an egress request in the reclaim's
       C4, which the list of what a reclaim counts as left out, so Y would stay POSTED for ever. The
       release and the owner clear were not tied to the occupant's page map.
     - low
     - The egress request is in that list and in the cases where requests meet. The release mask
       comes from the page map of the unchanged word, and owners are cleared by that map, never by
       tag. The RTL already kept to this rule.
     - ``test=reclaim`` (ECO revision, in the run ``test=windows,excepted_handle``)
   * - R27
     - The width of ``age_limit_high`` was not given. With ``now`` = 0x0100, TIMEOUT = 0x10 and
       ``arrival`` = 0xFF00 the age is 0x200, but a 16-bit limit of 0x00EF reads the occupant as not
       older.
     - low
     - The limit is stated as 17 bits, as the RTL has it.
     - ``test=reclaim_wrap`` (ECO revision, in the run ``test=strips``)
   * - R28
     - An AXI4-Lite reset alone returns TIMEOUT to 0x100 without a write response, so a reclaim that
       software turned off with 0xFFFF starts again at a cycle that was not stated.
     - low
     - Compares from the fifth core edge after ``s_axil_aresetn`` falls use 0x100, earlier ones the
       old value or 0x100.
     - ``test=reclaim_axil_reset`` (ECO revision, in the run ``test=reset_order,resets``)
   * - R29
     - No register setting gives the base behaviour, since TIMEOUT = 0xFFFF also turns off the sweep
       and the page claim differs, and the outcome row for a key that hits in any state overlapped
       the row for a FREE entry.
     - low
     - The ECO revision states that only a collision probe tells the revisions apart, and the row
       reads OPEN or POSTED.
     - ``test=reclaim_age`` (ECO revision, in the run ``test=registers``)
