Visaginas-FRX interface specification
=====================================

Visaginas-FRX takes fragment descriptors from the parser, pulls each fragment's payload from the
parser, and delivers every complete datagram to the DMA block as one egress packet with one
completion. Exceptions are reported as completions. An AXI4-Lite slave holds the configuration and
the event counters. This document gives what is seen at every port and register of ``frx_top``.
The formats are the packed structures of the package ``frx_pkg``, whose bit positions are listed
in the Visaginas-FRX specification, section Formats.

Ports
-----

Every port is registered next to its pin. Inputs are captured in a register and outputs are driven
from a register. The AXI4-Lite ports are timed against ``axil_clk``, which leaves the block on
``axil_clk_out``. Every other port is timed against ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 888.89 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``s_axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin
   * - ``axil_clk_out``
     - out
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, for the AXI4-Lite master
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 66 each
     - scan chains, [23:0] top, [24+8q+7:24+8q] ``u_context_q`` ([31:24] to [55:48]),
       [65:56] ``u_gather``
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 8 each
     - one descriptor lane per bit
   * - ``desc_data``
     - in
     - 768
     - lane ``i`` in ``[96i+95:96i]``, ``desc_t``
   * - ``pull_valid``, ``pull_ready``
     - out, in
     - 8 each
     - one pull lane per sub-bank port
   * - ``pull_data``
     - out
     - 480
     - lane ``i`` in ``[60i+59:60i]``, ``pull_t``
   * - ``pay_tvalid``, ``pay_tready``, ``pay_tlast``
     - in, out, in
     - 1 each
     - AXI4-Stream payload from the parser
   * - ``pay_tdata``, ``pay_tkeep``
     - in
     - 512, 64
     - payload bytes and byte qualifiers
   * - ``pay_tuser``
     - in
     - 26
     - ``pay_user_t``, copied from the pull
   * - ``egr_tvalid``, ``egr_tready``, ``egr_tlast``
     - out, in, out
     - 1 each
     - AXI4-Stream egress to the DMA block
   * - ``egr_tdata``, ``egr_tkeep``
     - out
     - 512, 64
     - datagram bytes and byte qualifiers
   * - ``egr_tuser``
     - out
     - 10
     - ``{partition[1:0], tag[7:0]}``
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 4 each
     - one completion lane per context partition
   * - ``cpl_data``
     - out
     - 512
     - lane ``q`` in ``[128q+127:128q]``, ``cpl_t``
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data

Transfer rules
--------------

A transfer takes place on a rising edge of ``clk`` (of ``axil_clk`` for AXI4-Lite) at which valid
and ready are both high. The block never makes a valid output depend on the ready input of the same
lane, and once it raises a valid output it holds it and the data until the transfer. Its ready
outputs do not depend on the valid inputs of the same cycle. The block does not need a source to
hold a valid input, except that the AXI4-Lite master must follow the AXI4-Lite rules.

The descriptor lanes, pull lanes and completion lanes are independent of each other. A lane's
``data`` carries no meaning while its ``valid`` is low.

Descriptors
-----------

Lane ``i`` takes a descriptor on a transfer of ``desc_valid[i]`` and ``desc_ready[i]``.
``desc_ready[i]`` is low while the core is in reset, while CONTROL.enable is 0, and while lane
``i`` has no room. Any lane may carry any key. The descriptor's key selects a partition, sub-bank
and entry through ``key_hash`` (partition ``h[1:0]``, sub-bank ``h[2]``, entry ``h[9:3]``), and
the sub-bank port is ``2*partition + sub-bank``.

Descriptors of one lane reach their sub-bank port in the order they were accepted. Across lanes
the order is free. The order in which a sub-bank port processed its fragments is visible as the
order of the pulls on its pull lane.

Merged requests
~~~~~~~~~~~~~~~

Two descriptors of one key on different lanes that reach the merge stage together may be joined
into one merged request, with the lower lane's fragment first. A merged request never carries
more than two fragments. Whether a given pair is merged is free. MERGED counts the merged
requests.

A merged request is accepted or rejected whole. The first fragment is checked against the context
and the second against the context as the first would leave it. If both pass, both are applied
and two pulls are issued, first then second. If either fails, neither is applied, both get pulls
with ``discard`` = 1, and one completion with ``merged`` = 1 describes the first fragment that
failed. Whether that completion aborts the datagram is decided by the entry's state before the
request.

Pulls
-----

Every accepted descriptor produces exactly one pull on pull lane ``2*partition + sub-bank`` of its
key, carrying its own handle. Pulls of one lane leave in the order in which their fragments were
processed.

=============  ===========  ==============================================================
Field          Bits         Content
=============  ===========  ==============================================================
discard        [59]         1 when the fragment was rejected
partition      [58:57]      partition of the key
pages          [56:41]      page map of the datagram after the request
length         [40:30]      fragment length, from the descriptor
offset         [29:22]      fragment offset, from the descriptor
handle         [21:0]       handle, from the descriptor
=============  ===========  ==============================================================

With ``discard`` = 1 the parser frees the handle and sends no payload, and ``pages`` carries no
meaning. With ``discard`` = 0 and ``length`` = 0 (a zero-length last fragment) no payload is sent
either. For every other pull the parser returns exactly one payload packet, at any later time and
in any order relative to other pulls.

Payload
-------

``pay_tready`` is high whenever the core is out of reset, so the block never back-pressures
payload. A packet for a pull of length ``L`` at offset ``o`` has ``n = ceil(L/64)`` beats.

* Beat ``k`` holds fragment bytes ``64k`` to ``64k + 63``, which are datagram bytes
  ``8o + 64k`` onward. Byte ``j`` of the beat is in ``pay_tdata[8j+7:8j]``.
* ``pay_tkeep[j]`` is 1 exactly when ``64k + j < L``.
* ``pay_tlast`` is 1 on beat ``n - 1`` only.
* ``pay_tuser`` is ``{partition, pages, offset}`` copied from the pull on every beat.
* Packets do not interleave. Idle cycles between beats are allowed.

The block writes each kept 8-byte word into the page that the page map names for its window.
Bytes of a partly kept last word beyond ``L`` carry no meaning and are never sent on egress.
Behaviour for payload that breaks these rules is not specified, except that a beat on a word
already written is detected as an overlap.

Egress
------

The block sends one egress packet for each datagram that completes, unless an overlap in it is seen
before its egress starts. The packet carries datagram bytes ``strip`` to ``total - 1``. With
``m = total - strip`` the packet has ``n = ceil(m/64)`` beats.

* Byte ``j`` of beat ``k`` (``egr_tdata[8j+7:8j]``) is datagram byte ``strip + 64k + j``.
* ``egr_tkeep`` is all ones on every beat but the last. On the last beat ``egr_tkeep[j]`` is 1
  exactly when ``j < m - 64(n - 1)``, contiguous from lane 0.
* ``egr_tlast`` is 1 on the last beat only.
* ``egr_tuser`` is ``{partition, tag}`` on every beat, where the tag is ``{sub-bank, entry}``.
* Packets do not interleave. ``egr_tvalid`` may fall between beats of a packet.

Bytes outside ``egr_tkeep`` carry no meaning. The order of packets between datagrams is free,
except that a partition's packets leave in the order in which their datagrams completed, so one can
wait for the payload of an earlier one. A packet can leave before or after the completion of its
datagram, and the DMA matches the two by partition and tag.

Completions
-----------

Each completion is one ``cpl_t`` on the lane of its partition. Every event in the table below
posts exactly one completion. The order between completions is free, also within one lane.

==================  ==========  ============================================================
Field               Bits        Content
==================  ==========  ============================================================
reserved_high       [127:114]   zero
strip               [113:108]   fragment or context strip, as the status gives
more                [107]       fragment more bit
length              [106:96]    fragment length
offset              [95:88]     fragment offset
total               [87:76]     context total
received            [75:64]     context received bytes
key                 [63:16]     key of the datagram or of the rejected fragment
reserved_low        [15]        zero
entry               [14:8]      entry of the key
subbank             [7]         sub-bank of the key
merged              [6]         1 when the failing request was merged
occupant_older      [5]         MISS_OCCUPIED only, the occupant's age exceeds TIMEOUT
aborted             [4]         1 when the context and its pages were released
status              [3:0]       see below
==================  ==========  ============================================================

``key``, ``subbank``, ``entry``, ``status`` and ``aborted`` are valid in every completion.
Fragment fields are ``offset``, ``length``, ``more`` and ``strip`` of the fragment. Context fields
are ``received``, ``total`` and ``strip`` of the context. Fields that a status does not name carry
no meaning, except that ``merged`` and ``occupant_older`` are 0 where they do not apply.

.. list-table::
   :header-rows: 1
   :widths: 17 5 40 12 26

   * - Status
     - Code
     - Event
     - aborted
     - Fields
   * - OK
     - 0
     - datagram sent on egress
     - 0
     - context fields
   * - OVERLAP
     - 7
     - datagram complete, but a payload beat landed on a word already written
     - 0
     - context fields
   * - OVERLAP
     - 7
     - payload beat lands on a word already written while its datagram is OPEN
     - 1
     - context fields
   * - MISS_OCCUPIED
     - 1
     - key misses on an entry that holds another datagram
     - 0
     - fragment fields, ``occupant_older``
   * - BAD_LENGTH
     - 2
     - zero-length fragment that is not last, last fragment whose end makes the total zero, or
       strip not below the total when the datagram completes
     - see below
     - fragment fields
   * - PAST_END
     - 3
     - fragment ends past byte 2,048
     - see below
     - fragment fields
   * - PAST_TOTAL
     - 4
     - received bytes would exceed the total, including one that the fragment itself sets (or
       2,048 while the total is unknown), a last fragment disagrees with a known total, a
       fragment ends beyond a known total, or a last fragment sets a total below the end of a
       fragment already accepted
     - see below
     - fragment fields
   * - NO_PAGES
     - 5
     - too few free pages for the windows the fragment needs
     - see below
     - fragment fields
   * - TIMEOUT
     - 6
     - the sweep finds an OPEN entry older than TIMEOUT
     - 1
     - context fields, fragment fields zero
   * - RECLAIMED
     - 8
     - ECO revision only, a miss on an OPEN occupant older than TIMEOUT reclaims the entry
     - 1
     - the occupant's key and context fields

The end of a fragment is ``8*offset + length``, one past its last byte, and PAST_END applies when
the end exceeds 2,048. A last fragment (``more`` = 0) sets the total to its end. An accepted
offset-0 fragment sets the strip. When a datagram accepts two, which strip it keeps, and so the
outcome of its strip check, is free. The datagram completes when received bytes equal a known,
non-zero total. The age of an entry is ``(now - arrival) mod 2^16`` in time-base ticks, where
``arrival`` is the time base when the context was opened, and an entry is older than TIMEOUT when
its age exceeds TIMEOUT.

For BAD_LENGTH, PAST_END, PAST_TOTAL and NO_PAGES, ``aborted`` is 1 when the entry was OPEN. When
the entry was FREE, ``aborted`` is 1 if the first fragment passed its own checks and the request
failed on the second fragment or on the strip check, and 0 if the first fragment failed. The
entry stays FREE in both cases. When the entry is POSTED, ``aborted`` is 0 and the datagram goes
on. A rejected fragment always gets a pull with ``discard`` = 1.

An OVERLAP with ``aborted`` = 0 is posted in place of OK. If the overlap was seen before the
datagram's egress started, no egress packet is sent. Otherwise the packet has been sent and the
DMA must discard it.

Exception order
~~~~~~~~~~~~~~~

The checks apply to each fragment in this order, and the first that fails gives the status:

#. miss on an occupied entry (MISS_OCCUPIED)
#. bad length (BAD_LENGTH)
#. end past byte 2,048 (PAST_END)
#. past the total (PAST_TOTAL)
#. too few free pages (NO_PAGES)
#. strip not below the total when the datagram completes (BAD_LENGTH)

For a merged request the first fragment is checked through the first five, then the second
fragment, then the strip.

A miss on a FREE entry opens a context and is then checked like a hit. Fragments of an aborted
datagram that arrive later find the entry FREE and open a new context, which ends with TIMEOUT
unless its bytes complete.

The ECO revision replaces the first check, as the Visaginas-FRX ECO revision specifies.

Aborts
~~~~~~

An abort writes the entry FREE at once. Each page of the aborted datagram returns to the free
list when all payload pulled into it has landed. Payload of the aborted datagram that is still
held by the parser must still be sent, and it never reaches another datagram's data.

In the base revision a sweep checks one entry in each idle read cycle of a sub-bank, in entry
order, so an otherwise idle sub-bank checks all 128 of its entries every 128 cycles.

Registers
---------

The AXI4-Lite slave decodes ``awaddr`` and ``araddr`` as byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - CONTROL
     - RW
     - 0x00000001
     - [0] enable. While 0, ``desc_ready`` is low on every lane.
   * - 0x04
     - TIMEOUT
     - RW
     - 0x00000100
     - [15:0] age limit in time-base ticks
   * - 0x08
     - PRESCALE
     - RW
     - 0x000000FF
     - [15:0] one time-base tick every PRESCALE + 1 core cycles
   * - 0x0C
     - ID
     - RO
     - 0x46525801
     - block identity
   * - 0x10
     - ACCEPTED
     - RO
     - 0
     - descriptor transfers on ``desc_*``
   * - 0x14
     - MERGED
     - RO
     - 0
     - merged requests
   * - 0x18
     - EXCEPTIONS
     - RO
     - 0
     - completion transfers on ``cpl_*`` with a status other than OK
   * - 0x1C
     - COMPLETIONS
     - RO
     - 0
     - completion transfers on ``cpl_*``
   * - 0x20
     - PULLS
     - RO
     - 0
     - pull transfers on ``pull_*``, discards included
   * - 0x24
     - OCCUPANCY
     - RO
     - 0
     - pages in use, [3:0] partition 0, [11:8] partition 1, [19:16] partition 2, [27:24]
       partition 3

Bits not listed read as zero and ignore writes. CONTROL, TIMEOUT and PRESCALE are reset by
``s_axil_aresetn``. The counters and OCCUPANCY are reset by ``rst_n`` only.

Access
~~~~~~

* A write is taken once both its address and its data are valid, in either order. At most one
  write and one read are outstanding. ``bvalid`` and ``rvalid`` stay high until accepted.
* ``wstrb`` selects the bytes of an RW register that a write changes. A write with ``wstrb`` = 0
  to an RW register changes nothing and answers OKAY.
* An address above 0x24 and a write to a RO register answer SLVERR (``2'b10``) and change
  nothing. ``rdata`` of a read answered SLVERR carries no meaning. Every other access answers
  OKAY (``2'b00``).
* Addresses are word aligned. The decode of address bits [1:0] is free.
* A read and a write of one register taken on one edge return either the old or the new value.

A CONTROL write takes effect on ``desc_ready`` within four core cycles after ``bvalid`` rises.
Descriptors already accepted are processed normally. A TIMEOUT write applies to every age compare
made from four core cycles after ``bvalid`` rises. After a PRESCALE write the first tick period is
free, up to 2^16 core cycles, and later periods are PRESCALE + 1 cycles.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. They count in the core domain and add every event of a
cycle (ACCEPTED can rise by eight in one cycle). They read zero while the core is in reset. A read
returns a value that is exact once the counted ports have been idle for eight core cycles. Between
events a read may lag by up to that time. OCCUPANCY gives the pages of each partition that are not
in the free list, from 0 to 8, including pages released but still waiting for their payload.

Resets
------

Each reset is asynchronous at its pin and synchronized to ``clk`` inside the block. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core ports and state
     - AXI4-Lite ports and registers
   * - ``rst_n`` alone
     - Every core register returns to reset. Open datagrams and queued pulls, egress requests
       and completions are dropped. A partly sent egress packet is cut short without
       ``egr_tlast``. ``desc_ready``, ``pay_tready``, ``pull_valid``, ``egr_tvalid`` and
       ``cpl_valid`` are low from the third ``clk`` edge after the pin falls until the reset
       ends (see below).
     - ``axil_clk_out`` keeps running. Accesses complete normally. CONTROL, TIMEOUT and PRESCALE
       keep their values. The counters and OCCUPANCY read zero.
   * - ``s_axil_aresetn`` alone
     - The core keeps running with the reset values of the registers (enable 1, TIMEOUT 0x100,
       PRESCALE 0xFF). The counters keep counting.
     - CONTROL, TIMEOUT and PRESCALE return to reset. ``awready``, ``wready``, ``arready``,
       ``bvalid`` and ``rvalid`` are low from the second ``axil_clk`` edge after the pin falls,
       or from the third when the first ``clk`` edge after the fall is also an ``axil_clk``
       edge, until the reset ends (see below). An access in flight is dropped and the master
       must be reset with the slave.
   * - both
     - as for ``rst_n`` alone
     - as for ``s_axil_aresetn`` alone. ``axil_clk_out`` keeps running, so the AXI4-Lite
       registers take their reset while both resets are asserted, in whichever order they fall and
       rise.

When ``rst_n`` falls, ``desc_ready``, ``pay_tready``, ``pull_valid``, ``egr_tvalid`` and
``cpl_valid`` are low at the third ``clk`` edge and every edge after it. The synchronizer asserts
at once, and the top's reset pipeline register and the port register each take one edge. A
transfer on the first two edges after ``rst_n`` falls may therefore still take place. A descriptor
or payload beat taken then is lost with the rest of the core state, and a pull, egress beat or
completion taken then is complete at the port.

The parser's pull engine and the DMA's egress port must be reset with ``rst_n``, because a core
reset drops the pulls and the egress packet that they are part of.

After ``rst_n`` rises, the core leaves reset three core cycles later. Each sub-bank then writes all
128 entries FREE, one per cycle. Descriptors accepted during this walk wait in the input FIFOs, and
the latency figures below hold from 140 core cycles after ``rst_n`` rises. An AXI4-Lite access in
the first ``axil_clk`` cycle after ``rst_n`` rises completes normally, and a counter read then
returns zero.

After ``s_axil_aresetn`` rises, ``awready``, ``wready`` and ``arready`` rise within eight
``axil_clk`` cycles. An access presented in the first ``axil_clk`` cycle after the pin rises is
held by the master until it is taken and then completes normally with the reset values. When the
two resets rise in either order or together, each side follows its own rule above. While
``s_axil_aresetn`` is low, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low
from the ``axil_clk`` edge that the table gives, whatever the state of ``rst_n``, because
``axil_clk`` keeps running through both resets.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource, the outcome is either fixed or the
order is free with the guarantees stated.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two lanes with one key in one cycle
     - They may be merged (see Merged requests). If not, they are two requests to one port.
   * - Two lanes on one entry or port in one cycle
     - The port takes one request per cycle. The grant order among lanes is free. Each fragment
       is processed exactly once, and the pulls on the port's lane show the order.
   * - Updates to one entry in consecutive cycles
     - Each update sees the result of every update processed before it, at any spacing. The
       outcome equals processing them one at a time in pull-lane order.
   * - A descriptor and a sweep check on one entry
     - The sweep uses idle cycles, so its place among the descriptors is free. Each sees the
       other's result. An entry that is OPEN and older than TIMEOUT when checked is aborted with
       one TIMEOUT completion, and a descriptor that follows opens a new context.
   * - A descriptor and an egress-done release or overlap abort on one entry
     - The internal operation is processed first when both wait. Each sees the other's result.
   * - A page released and allocated
     - Which free pages an allocation takes is free. A page returned to the free list in the two
       cycles before an allocation may be missed, so NO_PAGES can occur then. A page is never
       allocated while it belongs to a datagram or while pulled payload for it is outstanding,
       and its written bits are cleared before any payload for the new owner lands.
   * - Both sub-banks of a partition need pages in one cycle
     - Both allocate in that cycle, and the pages they take are distinct. Each page belongs to
       one datagram. Sub-bank 1 is offered only the pages that remain after sub-bank 0's need,
       counted whether or not sub-bank 0's request is accepted, so sub-bank 1 can get NO_PAGES
       in a cycle in which sub-bank 0's request is rejected for another reason. In the ECO revision
       sub-bank 0's need is a page for every window its request touches, also those its entry
       already holds, so sub-bank 1 can get NO_PAGES also when sub-bank 0's request hits or misses
       (the Visaginas-FRX ECO revision, section Page offer between the sub-banks).
   * - A read and a write to one SRAM row in one cycle
     - The macro returns the old word. The context pipeline forwards the new one, so the outcome
       is as if the write came first. Egress never reads a row that can still be written.
   * - Completions from several sources in one cycle
     - A partition queues up to two in one cycle, one from each sub-bank (a release is an operation
       of its sub-bank). Their order is free. Each is sent exactly once on the partition's lane.
   * - Payload beats for different datagrams
     - Beats of consecutive packets are independent, including back-to-back beats of different
       partitions. A beat on a word already written by any packet is an overlap.
   * - Egress packet and completion of one datagram
     - Both are sent. Their order is free.
   * - AXI4-Lite read and write of one register on one edge
     - The read returns the old or the new value.
   * - ``rst_n`` and ``s_axil_aresetn``, together and apart
     - See Resets. Each reset acts only on its own side.
   * - An AXI4-Lite access in the first cycle after a reset
     - See Resets. The access completes normally.

Throughput and latency
----------------------

The figures below hold after the init walk and with the parser and the DMA accepting every
transfer, unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Condition
   * - 8 descriptors per cycle peak
     - Each cycle offers eight descriptors whose keys map to eight different sub-bank ports.
   * - 4 descriptors per cycle sustained
     - All eight lanes offered every cycle with keys of 32 open 512-byte datagrams spread
       uniformly over the sub-banks in 8-byte fragments, payload returned at one beat per cycle.
   * - 1 payload beat per cycle in
     - Always, since ``pay_tready`` is high out of reset.
   * - 1 egress beat per cycle out
     - Complete datagrams of any lengths and strips whose payload has landed are waiting, none
       behind a datagram of its partition whose payload is outstanding, and ``egr_tready`` is
       high, with one exception. While only datagrams of one pair of partitions (0 and 1, or 2 and
       3) wait with ``egr_tready`` high, a datagram whose last beat holds more than
       64 - (strip mod 8) bytes takes one cycle more than it has beats, since that pair's page
       macros have one read port.
   * - Pull by cycle 14
     - A descriptor accepted in cycle 0 has its pull on ``pull_*`` by cycle 14 when its lane,
       port and sub-bank are otherwise idle.

In steady state, fragments that carry payload are limited to one per cycle by the payload beat
rate. The descriptor rate exceeds that only while free pages and the parser's pull queue absorb
the difference.
