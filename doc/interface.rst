odp_tracker interface
=====================

The tracker sits between the NIC's receive packet buffer and its DMA write
engine and decides, for every receive placement, whether the DMA engine may
write it to host memory now. Four placement pipes take 96-bit descriptors on
the west edge, split each placement into its 4 KB pages and look the pages up
in a cached page-present bitmap. A placement whose pages are all present gets a
WRITE verdict, and its pages are marked dirty and logged. A bitmap line that is
not cached is fetched from the host. A placement with an absent page raises a
page request and is either parked, with its payload kept on chip until the host
reports the page ready, or refused with an RNR NAK when the park store is full.
Each pipe returns its verdicts in the order it accepted the placements.

The host drives the tracker through one host port, which carries fills,
page-ready notices and invalidations, and it reads fill requests, page requests
and invalidation completions from the request port. Parked payloads come in on
the park port at the west edge and leave as replays at the east edge. Software
sets the arbitration levels of the bitmap banks and reads counters over
AHB-Lite. The core runs on ``clk`` at 1.0 GHz and the registers on ``hclk`` at
250 MHz, and the two clocks are asynchronous.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 14 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - (``clk``)
     - north, west end
     - core reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - north, west end
     - register clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - (``hclk``)
     - north, west end
     - register reset, active low, synchronized inside
   * - ``plN_valid``
     - in
     - 1
     - ``clk``
     - west
     - descriptor valid, pipe N = 0 to 3
   * - ``plN_desc``
     - in
     - 96
     - ``clk``
     - west
     - placement descriptor
   * - ``plN_ready``
     - out
     - 1
     - ``clk``
     - west
     - pipe N takes a descriptor
   * - ``pk_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - parked payload beat valid
   * - ``pk_tdata``
     - in
     - 256
     - ``clk``
     - west
     - payload bytes
   * - ``pk_tkeep``
     - in
     - 32
     - ``clk``
     - west
     - ignored
   * - ``pk_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a payload
   * - ``pk_tid``
     - in
     - 4
     - ``clk``
     - west
     - ticket of the payload
   * - ``pk_tready``
     - out
     - 1
     - ``clk``
     - west
     - the store takes a beat, asserted at most on every other cycle
   * - ``vdN_valid``
     - out
     - 1
     - ``clk``
     - east
     - verdict valid, pipe N = 0 to 3
   * - ``vdN_verdict``
     - out
     - 16
     - ``clk``
     - east
     - verdict
   * - ``vdN_ready``
     - in
     - 1
     - ``clk``
     - east
     - the DMA engine takes the verdict
   * - ``rp_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - replay beat valid
   * - ``rp_tdata``
     - out
     - 256
     - ``clk``
     - east
     - payload bytes
   * - ``rp_tkeep``
     - out
     - 32
     - ``clk``
     - east
     - byte enables, regenerated from the length
   * - ``rp_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a replay
   * - ``rp_tid``
     - out
     - 4
     - ``clk``
     - east
     - ticket
   * - ``rp_tuser``
     - out
     - 96
     - ``clk``
     - east
     - descriptor of the replayed placement
   * - ``rp_tready``
     - in
     - 1
     - ``clk``
     - east
     - the DMA engine takes a beat
   * - ``hp_valid``
     - in
     - 1
     - ``clk``
     - east
     - host message valid
   * - ``hp_data``
     - in
     - 128
     - ``clk``
     - east
     - host message
   * - ``hp_ready``
     - out
     - 1
     - ``clk``
     - east
     - the tracker takes the message
   * - ``pr_valid``
     - out
     - 1
     - ``clk``
     - east
     - request valid
   * - ``pr_data``
     - out
     - 64
     - ``clk``
     - east
     - fill request, page request or invalidation completion
   * - ``pr_ready``
     - in
     - 1
     - ``clk``
     - east
     - the host takes the request
   * - ``dl_valid``
     - out
     - 1
     - ``clk``
     - east
     - dirty record valid
   * - ``dl_data``
     - out
     - 64
     - ``clk``
     - east
     - dirty record
   * - ``dl_ready``
     - in
     - 1
     - ``clk``
     - east
     - the log writer takes the record
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``
     - in
     - 1, 2, 1, 3, 1
     - ``hclk``
     - north, west end
     - AHB-Lite address phase
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north, west end
     - register address
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north, west end
     - write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north, west end
     - read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - ``hclk``
     - north, west end
     - transfer done, response (always OKAY)
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north, west end
     - interrupt, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - north, west end
     - scan controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk`` (chains 0 to 6), ``hclk`` (chain 7)
     - north, west end
     - scan chains

Every valid/ready port follows the usual rule in both directions. A transfer
happens at a rising edge at which valid and ready are both high, and a valid,
once raised, stays high with its data unchanged until the transfer. A ready may
rise and fall at any time. Senders outside the block must keep the same rule.

Placements
----------

.. list-table:: Placement descriptor (``plN_desc``)
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 95:88
     - region
     - address space of the placement
   * - 87:52
     - vpn
     - virtual page number of the first byte (4 KB pages)
   * - 51:40
     - offset
     - byte offset of the first byte in page vpn
   * - 39:27
     - length
     - bytes, 1 to 4096
   * - 26:0
     - context
     - opaque, returned in ``rp_tuser`` with a replay

A placement covers the bytes from offset to offset + length - 1, counted from
the start of page vpn. When offset + length exceeds 4096 the placement runs
into page vpn + 1 (a 36-bit add that wraps), so it covers one or two pages.
Page 0 of a placement is vpn and page 1 is vpn + 1. A length of 0 or above
4096 is malformed, and such a placement gets an ERROR verdict and has no other
effect.

The bitmap is kept in lines of 16 pages. The page key is {region, vpn} (44
bits), the line key is {region, vpn[35:4]} (40 bits), and vpn[3:0] is the
page's index in its line. A placement is looked up as one piece when its pages
lie in one line and as two pieces when it runs from page 15 of a line into page
0 of the next, which is normally held by another bank.

.. list-table:: Examples
   :header-rows: 1

   * - offset
     - length
     - vpn[3:0]
     - pages covered
     - lookups
   * - 0
     - 4096
     - any
     - vpn
     - one
   * - 4095
     - 1
     - any
     - vpn
     - one
   * - 4095
     - 2
     - 5
     - vpn, vpn + 1
     - one, pages 5 and 6 of one line
   * - 3000
     - 2000
     - 15
     - vpn, vpn + 1
     - two, page 15 of one line and page 0 of the next
   * - 100
     - 0
     - any
     - none
     - none (ERROR)

Verdicts
--------

.. list-table:: Verdict (``vdN_verdict``)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - 15:8
     - sequence number, the count of placements accepted by this pipe modulo
       256 (the first after reset is 0)
   * - 7:6
     - absent pages {page 1, page 0} for PARK and NAK, else 0
   * - 5:2
     - ticket for PARK, else 0
   * - 1:0
     - kind: 0 WRITE, 1 PARK, 2 NAK, 3 ERROR

For example, the 43rd placement of a pipe (sequence 0x2A), parked with ticket 3
because its second page is absent, gets the verdict 0x2A8D.

The verdict is reached as follows.

1. A malformed placement gets ERROR without a lookup.
2. The pages are looked up. When every page is present and no open ticket
   holds any of them, the verdict is WRITE.
3. Otherwise the placement gets one park-or-NAK decision. Its absent pages are
   those that its lookups found absent and those with an invalidation still in
   progress. When there are none and no open ticket holds any of its pages,
   the verdict is WRITE after all. Otherwise it is PARK when a ticket is free
   and the store has ceil(length / 256) free segments of 256 bytes, and NAK
   when not.
4. Every absent page of a decision gets a page request, whatever the verdict.

WRITE means that every page was present at a bank operation after the
placement was accepted, and the DMA engine may write the payload. PARK means
that the payload must be sent on ``pk_`` with the verdict's ticket, and the
tracker will replay it on ``rp_``. NAK means that the placement is dropped and
its sender answers with an RNR NAK. A PARK or NAK whose absent field is 0 was
held back only by an open ticket on one of its pages. The pipe's check for
open tickets uses a hashed filter, so a WRITE can also come through step 3,
later than usual.

Misses and fills
----------------

The block has four banks (``NUM_BANKS``), and each caches 512 lines in 256
sets of two ways. A lookup of a line that is not cached opens a miss
entry for the line and sends one FILL_REQ. Later lookups that miss on the same
line join that entry until its fill has been installed, so a line has at most
one FILL_REQ outstanding. The host answers with one FILL carrying the line's
present bits. The fill is installed in the bank (in place when the line is
already cached, else in an invalid way, else in place of the bank's victim
way), its dirty bits start at 0, and every waiting piece is answered. The
present pages of the waiting pieces are then logged, and marked dirty where
they are still present.

There are 16 miss entries. When all are in use, lookups that miss further lines
wait in their banks until an entry frees, and no placement is refused for it.

Parking and replay
------------------

The park store holds 16 KB in 64 segments of 256 bytes and has 16 tickets. A
PARK decision opens a ticket, reserves ceil(length / 256) segments (six for a
1,500-byte placement) and records the placement's absent pages. After the PARK
verdict the receive side sends the payload on ``pk_``. A ticket is released
for replay when all of the following hold:

* every absent page has been reported ready by a PAGE_READY,
* the payload is complete,
* every ticket opened earlier that covers one of its pages has finished its
  replay.

Tickets replay one at a time. When several tickets are ready, the one opened
first is released and replays first. A released ticket sends a mark for each
line of its pages to the line's bank, which logs the pages and marks them dirty
where the line is cached and the page is present. The replay starts once these
marks are queued, so their records can trail its beats (see Dirty log). The
ticket is free again after the replay's last beat has been transferred. Its
segments are free again as the replay reads them, and those that an early
``tlast`` left unused once the payload is complete.

.. list-table:: Park (``pk_``) and replay (``rp_``) streams
   :header-rows: 1
   :widths: 14 43 43

   * - Item
     - ``pk_`` (in)
     - ``rp_`` (out)
   * - beats
     - ceil(length / 32)
     - ceil(length / 32)
   * - ``tdata``
     - beat k holds payload bytes 32k to 32k + 31, first byte in [7:0]
     - as received
   * - ``tkeep``
     - ignored, not stored
     - all ones, except the last beat, which has the low (length mod 32)
       bytes set (all ones when 0)
   * - ``tlast``
     - on the last beat
     - on the last beat
   * - ``tid``
     - the ticket of the PARK verdict
     - the ticket
   * - ``tuser``
     -
     - the placement's descriptor, on every beat
   * - order
     - ``pk_tvalid`` can fall between the beats of a payload, and payloads
       are not interleaved
     - one replay at a time, its beats in order
   * - rate
     - at most one beat every two cycles
     - one beat a cycle while ``rp_tready`` stays high, less one cycle when
       parked beats arrive during the replay or in the two cycles before its
       first beat (see Requests that meet). After ``rp_tready`` was low,
       ``rp_tvalid`` can be low for a cycle.

Beats past the payload's length or past its ``tlast`` are accepted and dropped,
and so is a beat whose ``tid`` has no open ticket awaiting payload. A payload
whose ``tlast`` comes early is taken as complete, and the replay still has
ceil(length / 32) beats, the missing ones with undefined data. The receive side
must send every parked payload, because a ticket without its payload is not
released and holds later placements on its pages.

Host port
---------

.. list-table:: Host message (``hp_data``)
   :header-rows: 1
   :widths: 12 30 29 29

   * - Bits
     - FILL
     - PAGE_READY
     - INVALIDATE
   * - 127:124
     - 1
     - 2
     - 3
   * - 119:80
     - line key
     - line key
     - line key
   * - 79:64
     - ignored
     - ignored
     - invalidation id
   * - 15:0
     - present bits of the line
     - pages now present
     - pages to invalidate

Bits not listed are ignored, and a message with another code in [127:124] is
accepted and dropped. The port takes at most one message a cycle, in order,
and holds up to four, two in the register slice at its pins and two in the
intake. ``hp_ready`` falls when it holds four. That happens while the message
at the head of the intake waits for room in its bank's host queue
or for one of four invalidation slots, and while other work of the host side
goes first, such as the dirty mark of a fill or replay. A fill's dirty mark
and host messages for its bank take turns for that bank's room.
A slot frees when its INV_DONE is queued for ``pr_``. Operations for one bank
are performed there in the order of the host port, and operations for
different banks in any order.

* FILL installs the line as described under misses. The pages of every
  INVALIDATE of the line accepted while its fill is outstanding are installed
  absent, unless a PAGE_READY accepted after that INVALIDATE made them present
  again. A FILL that answers no outstanding FILL_REQ of its line is accepted
  and dropped. Installing it would skip those invalidation marks, because
  only an open miss entry records them.
* PAGE_READY sets the pages present where the line is cached, clears them from
  the absent pages of every open ticket, and counts as an answer to every
  outstanding PAGE_REQ for those pages.
* INVALIDATE clears the pages' present and dirty bits where the line is cached
  and takes them out of an outstanding fill of the line. Pages that an
  unreleased ticket covers become absent for that ticket again and are
  requested again. Until the invalidation completes, a decision counts its
  pages as absent. Its INV_DONE is transferred at a later edge than the
  verdicts of all placements accepted before the invalidation's bank
  operation, which include all those accepted before the INVALIDATE itself,
  every beat of the replays released before that operation, and the dirty
  records of those placements and replays on ``dl_``. After INV_DONE no
  WRITE verdict or replay covers an invalidated page unless a PAGE_READY or
  FILL accepted after the INVALIDATE made the page present again.

The host must keep these rules. Progress rests on them.

1. Every FILL_REQ is answered by exactly one FILL, and a FILL is sent only in
   answer to a FILL_REQ. A FILL without one is dropped, or, when a later
   FILL_REQ of the line is outstanding, taken as the answer to that request.
2. Every PAGE_REQ is answered, after it was received and once its pages are
   present, by a PAGE_READY that covers its pages, also when they were present
   already. One PAGE_READY may answer several requests.
3. At most four INVALIDATEs are outstanding (sent and not yet completed by
   INV_DONE). A fifth is taken and waits in the port for a slot,
   and it holds every message behind it, including the FILLs that the pending
   completions may be waiting for.
4. Answering a FILL_REQ or PAGE_REQ must not wait for an INV_DONE, and taking
   a message from ``pr_`` must not wait for ``hp_ready``. A completion can wait for
   a verdict that waits for a fill.
5. The host's level at each bank is at or above every pipe's level there (see
   Arbitration).

The other output ports (``vdN_``, ``rp_`` and ``dl_``) must likewise be drained
without waiting for any port of this block.

Request port
------------

.. list-table:: Request (``pr_data``)
   :header-rows: 1
   :widths: 12 30 29 29

   * - Bits
     - FILL_REQ
     - PAGE_REQ
     - INV_DONE
   * - 63:60
     - 1
     - 2
     - 3
   * - 55:16
     - line key
     - line key
     - 0
   * - 15:0
     - 0
     - pages requested
     - invalidation id

Bits not listed are 0. A FILL_REQ is sent when a miss entry is opened. A
PAGE_REQ is raised at every park-or-NAK decision for its absent pages (one
message per line), and at every invalidation for the invalidated pages that an
unreleased ticket covers. A page request is merged, and not sent, while a
PAGE_REQ for the same page is outstanding, that is, sent and not yet answered
by a PAGE_READY. The merge table holds 16 lines, and requests beyond it are
sent without merging. Every absent page of a decision is therefore covered by
a PAGE_REQ sent at or after the decision, or by one outstanding at the
decision. A page can still be requested again while a request for it is
outstanding, when the table is full or when a PAGE_READY taken just before
the request left clears its record, and the host answers each request (rule
2). The order of messages on ``pr_`` is free.

Dirty log
---------

.. list-table:: Dirty record (``dl_data``)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - 63:60
     - 1
   * - 55:16
     - line key
   * - 15:0
     - pages written

Bits not listed are 0. A record is made by a lookup that sets dirty bits (the
newly set pages), by every fill that answers waiting pieces (their present
pages) and by every line of a ticket when its replay starts (the ticket's
pages in that line). The record of a fill or a ticket names all its pages,
also those that an INVALIDATE has made absent in the meantime, which are not
set dirty.
No record is dropped. When ``dl_ready`` stays low the banks stop,
and with them the lookups.

Every page of a WRITE verdict or a replay appears in a record that leaves after
the acceptance of every INVALIDATE of that page whose INV_DONE left before the
placement was accepted (or after reset, when there is none). A record can
trail its verdict or its replay's beats, but it never trails the INV_DONE of
its page. When an INVALIDATE's INV_DONE leaves, the records of every WRITE
verdict and replay that the INV_DONE waits for (see Host port) have already
been transferred on ``dl_``.

The log is conservative. A page can be logged more than once, and a record
can name a page that was not written, such as a present page of a placement
that was then parked or refused.

Registers
---------

Registers are 32-bit words at ``haddr[11:2]``. A transfer is taken when
``hsel`` is high, ``htrans`` is NONSEQ or SEQ and ``hready`` is high.
``haddr[1:0]`` and ``hsize`` are ignored, so every write writes the whole word
from ``hwdata`` and software must use word accesses. Every transfer completes
without wait states and with an OKAY response, except the first after an AHB
reset (see Resets). A read directly after a write of the same register returns
the written value. Offsets not listed read 0, and writes to them or to
read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x0D70_0100
     - [31:16] block 0x0D70, [15:8] major version 1, [7:0] minor version 0
   * - 0x004
     - CTRL
     - RW
     - 0
     - [1] PARK_OFF in the ECO 2 revision (reads 0 in the base), other bits 0
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [0] an RNR NAK was decided since the bit was last cleared, other bits 0
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] enables ``irq`` for IRQ_STATUS[0], other bits 0
   * - 0x010 + 4b
     - ARB_PRIO[b], b = 0 to 7
     - RW
     - 0x255
     - levels at bank b: [9:8] host, [7:6] pipe 3, [5:4] pipe 2, [3:2] pipe 1,
       [1:0] pipe 0. Reads 0 and ignores writes for b at or above NUM_BANKS
       (4), so ARB_PRIO[4] to ARB_PRIO[7] read 0.
   * - 0x040
     - CNT_PLACEMENTS
     - RO
     - 0
     - descriptors accepted on all pipes, malformed ones included
   * - 0x044
     - CNT_MISSES
     - RO
     - 0
     - miss entries opened (FILL_REQs raised)
   * - 0x048
     - CNT_FAULTS
     - RO
     - 0
     - decisions with at least one absent page
   * - 0x04C
     - CNT_NAKS
     - RO
     - 0
     - NAK verdicts
   * - 0x050
     - CNT_REPLAYS
     - RO
     - 0
     - replays whose last beat was transferred

``irq`` is a registered copy of IRQ_STATUS[0] AND IRQ_ENABLE[0], so it
follows them one ``hclk`` cycle later. Counters are 32 bits and wrap. They
count in the core, and only a core reset clears the counts. What the counter
registers read across resets is given under Resets.

Register values cross to the core, and counts and events cross back, through
handshakes between the clock domains. Each of these effects takes at most
1 µs:

* a write to ARB_PRIO or CTRL taking effect in the core,
* a count reaching the counter registers,
* IRQ_STATUS[0] being set after the NAK verdict's transfer (it can also be
  set before).

When a write clears IRQ_STATUS[0] in the cycle in which a NAK sets it, the bit
stays set. The bit is set when CNT_NAKS grows between two snapshots of the
counters. A reset does not set it, and the first snapshot after ``hresetn``
only sets the reference, so a NAK decided while the AHB side is in reset may
or may not set the bit after the reset.

Arbitration
-----------

Each bank serves five requesters: the pipes as requesters 0 to 3 and the host
side as requester 4. The host side carries fills, page-ready updates,
invalidations and the dirty marks of fills and replays. Each requester has a
2-bit level at each bank, taken from ARB_PRIO[b], and 3 is the highest. In each
cycle in which the bank can start an operation it grants one requester by
these rules.

1. A requester is eligible when its queue at the bank holds a request. A pipe
   is eligible only while the bank holds a miss credit, which it does except
   for a few cycles after a miss and while the miss entries are nearly used
   up.
2. The requester granted last sits out while another requester is eligible.
3. Of the rest, the highest level with an eligible requester is served.
4. Within that level the grant goes to the first eligible requester after the
   level's last grant, in the order 0, 1, 2, 3, 4, 0. Each level has a separate
   pointer, which moves only on a grant at that level. After reset each level
   starts its search at requester 0.

A bank starts no operation in the cycle after one that writes the set back (a
hit that sets a dirty bit, or any host operation), nor while its notice or
dirty-record queue could not take the operation's record.

The rules follow section 3.2 of "Design of Crossbar Switch On-chip Bus for
Performance Improvement of SoC" (Heo and Ryoo), which has a round-robin arbiter
per level and serves the highest level asking. The sit-out plays the part of
the reference's masters, which drop their request for a cycle after a
transfer. With requester 0 at level 3 and requesters 1 to 4 at level 1 (ARB_PRIO
= 0x157), all asking in every cycle, the grants repeat the reference's Table 1.

.. list-table:: Worked example, Table 1 of the reference
   :header-rows: 1
   :widths: 8 10 82

   * - Grant
     - Granted
     - Reason
   * - 1
     - 0
     - level 3 is the highest asking
   * - 2
     - 1
     - 0 sits out, level 1 searches from 0 and finds 1
   * - 3
     - 0
     - 1 sits out, and 0 is the only requester at level 3
   * - 4
     - 2
     - 0 sits out, the level 1 pointer is at 1
   * - 5
     - 0
     -
   * - 6
     - 3
     -
   * - 7
     - 0
     -
   * - 8
     - 4
     - then the sequence repeats from grant 1

This setting puts a pipe above the host, which breaks the rule below, and it is
used only to show the order. It still serves the host because a single
requester above it must sit out after each grant.

Software must keep the host's level at each bank at or above the level of every
pipe there. A host operation that is never granted stops that bank's fills, and
the placements that wait for them get no verdicts. With two pipes at level 3
and the host at level 0, for example, the two pipes take turns and the host is
never served. Because ARB_PRIO[b] holds all five levels of a bank, one write
keeps the rule at every moment, and the reset value (pipes 1, host 2) keeps it.
Within the rule a host operation waits for at most four other grants at its
bank. Outside it progress is not guaranteed.

Performance
-----------

Each pipe accepts at most one placement a cycle and gives at most one verdict
every other cycle, so the four pipes sustain at most 2.0 placements per ns.
The rate that the specification asks for is one placement every 3 cycles on
each pipe, 1.33 per ns for the four. The testbench reports two figures from
one sustained run (``workload``), which also gives the switching activity for
power from its first window. The last column gives the values of the bench's
``workload`` run at four banks in the second whole sign-off run of r31 (RTL
2dc7607).

.. list-table:: Figures measured by the testbench
   :header-rows: 1
   :widths: 22 54 12 12

   * - Figure
     - Measured as
     - Goal
     - Measured
   * - ``placements_per_ns``
     - descriptors accepted on the four pipes per ns over a window of 10,000
       cycles with every ``plN_valid`` held high. Each pipe walks four
       consecutive lines of its own (64 pages, one line in each bank) and
       then starts again at the first. Each placement starts at the byte
       after the previous one and has a length drawn evenly from 64, 128,
       256, 300, 512, 1,024, 1,500 and 4,096 bytes (985 on average, about 66
       placements a line), shortened where it would run past the last page.
       Every page is present and has been written at least once before the
       window. In the window one page, 32 pages ahead of a pipe, is
       invalidated every 1,250 cycles, the pipes in turn, so the walk faults
       and parks there. Every output port is ready, and the host answers each
       FILL_REQ and PAGE_REQ 1 to 4 cycles after taking it. The figure is the
       lowest of eight such windows in the run, each with its own draw of
       lengths. Between two windows the walk goes on without invalidations
       for at least 1,000 cycles, until every page is present and written
       again.
     - at least 1.33
     - 1.287, not met
   * - ``hit_latency_cycles``
     - the largest latency of an uncontended single-page hit (line cached,
       page present, block otherwise idle, ``vdN_ready`` high), counted in
       clock edges from the edge that transfers the descriptor to the edge
       that loads the verdict, after which ``vdN_valid`` is high
     - at most 12
     - 9

A testbench that samples at rising edges first sees ``vdN_valid`` high one
edge after the one that loads it, and subtracts one.

The rate goal is not met, and the figure misses it in nearly every draw of
the lengths. Over seeds 1 to 40 the lowest of eight windows is 1.200 to 1.327
at four banks (below 1.33 in all 40 runs) and 1.220 to 1.369 at eight (below
1.33 in 36 of 40). The first window of a run starts with nothing parked and is
faster than the later ones: first windows alone give 1.301 to 1.464 at four
banks. The cause and the runs are given in "odp_tracker verification",
section Placement rate.

Two workloads check the rate when lookups concentrate on one bank. With one
line per pipe and two pipes sharing a bank the rate stays at 1.33 per ns or
more (2.0 in the same run). With all four pipes on one line a bank
gives one clean hit a cycle, so the rate is 1.0 per ns, and this is the stated
limit of the design. The bank of a line is given in "odp_tracker plan", section Bitmap
cache.

First writes to pages are slower. A hit that sets a dirty bit holds its bank
for two cycles, and it makes a dirty record, which leaves at one a cycle in
all. Placements that newly dirty a page therefore run at up to 1.0 per ns for
the whole block.

Special cases
-------------

Requests that meet
~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever two requests meet on one line, page,
ticket or resource. The last column names the row of the design review that
the case comes from.

.. list-table::
   :header-rows: 1
   :widths: 32 58 10

   * - Case
     - Outcome
     - Row
   * - A lookup and the fill of its line at one bank
     - Performed in arbitration order. A lookup before the fill misses, joins
       the line's miss entry and is answered with the fill's bits. A lookup
       after it hits the installed line. The verdict is the same either way.
     - R3
   * - Two pieces on one page of an uncached line, from one pipe or two
     - One miss entry and one FILL_REQ. The one FILL answers both pieces.
     - R3
   * - More uncached lines than the 16 miss entries
     - Further lookups wait at their banks. Fills and other host operations
       need no miss credit, so every lookup is answered in the end.
     - R4
   * - A placement with two absent pages
     - One decision and at most one ticket, absent field 3. The replay waits
       for both pages to be reported ready, in either order.
     - R5
   * - A lookup and a PAGE_READY of the same line at one bank
     - Performed in arbitration order. A lookup after the PAGE_READY hits. A
       lookup before it faults and parks, and its ticket is released either by
       this PAGE_READY or by the answer to the new PAGE_REQ that its decision
       raises.
     - R19
   * - A PAGE_READY between a lookup that found the page absent and the
       placement's decision
     - Not lost. Page requests are raised only at the decision and merged only
       into a request not yet answered, so a PAGE_READY for the page always
       follows the ticket's opening.
     - R19
   * - A lookup and an INVALIDATE of the same page
     - Performed in arbitration order. A lookup before it can give WRITE, and
       the INV_DONE waits for that verdict. A lookup after it finds the page
       absent.
     - R1
   * - An INVALIDATE while an older verdict on the page is held behind a miss
       or by a low ``vdN_ready``
     - INV_DONE waits until that verdict is transferred. The host port keeps
       taking messages.
     - R1
   * - An INVALIDATE while a replay covering the page is released
     - INV_DONE waits until the replay's last beat is transferred.
     - R1
   * - An INVALIDATE while a fill of its line is outstanding
     - The pages are installed absent, whether the INVALIDATE comes before or
       after the FILL on ``hp_``. A PAGE_READY accepted after the INVALIDATE
       makes them present again.
     - R2
   * - An INVALIDATE of a page that an unreleased ticket covers (a parked page
       already made ready, a present page of a partly absent placement, or a
       ticket still waiting for its payload)
     - The page is absent again for that ticket and is requested again, and
       the replay waits for a new PAGE_READY. The INV_DONE does not wait for
       the ticket.
     - R16
   * - An INVALIDATE of a page of a placement that awaits its decision
     - The page counts as absent in the decision, so the placement parks or
       gets NAK and the page is requested.
     - R16
   * - Writes to a page after its INVALIDATE and a new PAGE_READY
     - INVALIDATE clears the dirty bit with the present bit, so the first such
       write is logged again.
     - R18
   * - An INVALIDATE of a page between a fill or a ticket release and the
       dirty mark that follows it
     - The page is logged but not set dirty, because it is no longer present.
       The first write after a new PAGE_READY is logged again.
     - R22
   * - A fill while the host queue of its bank is full
     - The waiting pieces are answered at once, and their dirty mark follows
       once the queue has room.
     - R23
   * - An INVALIDATE of a page whose WRITE or replay has not yet had its
       dirty record transferred
     - INV_DONE waits until the record has been transferred on ``dl_``.
     - R24
   * - A FILL when no FILL_REQ of its line is outstanding (a second FILL for
       one request, or one for a request made before a core reset)
     - Accepted and dropped. No line changes and no placement is answered.
     -
   * - A placement to a page that an open ticket covers
     - The page is treated as absent. The placement parks behind the ticket or
       gets NAK, and its absent field shows only pages that are really absent.
       Tickets that share a page replay in the order they were opened, and a
       WRITE for the page comes only after the ticket's replay has finished.
       This holds for every placement accepted, on any pipe, after the
       ticket's PARK verdict was transferred.
     - R17
   * - Two pipes placing to one page at about the same time
     - No order between them. Two hits both give WRITE and the page is logged
       at least once. Two faults give two tickets, the later waiting for the
       earlier, and page requests merged as above.
     -
   * - Two pieces of one placement in different lines
     - Looked up separately, often at two banks, and either can miss. The
       verdict waits for both. A present piece can be marked dirty and logged
       although the placement then parks or gets NAK.
     -
   * - A decision when no ticket or not enough segments are free
     - NAK. Its absent pages are requested as for a PARK.
     - R13
   * - Park writes and replay reads at the store
     - Parked beats take the store first, at most one every two cycles, and
       replay reads use the other cycles. A replay can lose one cycle when
       parked beats arrive during it or in the two cycles before its first
       beat, and then keeps one beat a cycle.
     - R15
   * - The host side and the pipes at one bank
     - As under Arbitration.
     - R10
   * - A write that clears IRQ_STATUS[0] and a NAK in the same cycle
     - The bit stays set.
     -
   * - An INVALIDATE at the head of the host queue and lookups at its bank, in
       the ECO 1 revision
     - The INVALIDATE first, unless a pipe above the host's level asks (see
       ECO revisions).
     -
   * - A write of PARK_OFF and a decision in flight, in the ECO 2 revision
     - The decision reads the bit once, and either value is allowed within
       the crossing time (see ECO revisions).
     -
   * - Messages on ``pr_``, records from different banks
     - The order is free.
     -

Resets
~~~~~~

``rst_n`` and ``hresetn`` each pass three flops of their domain's clock, so
a domain's reset asserts at the third rising edge of its clock after its pin
falls and releases at the third rising edge after the pin rises. A reset pin
must stay low for at least four cycles of its clock, with the clock running.
Transfers can still complete at the first three edges after the pin falls,
and they are lost with the rest of the domain's state. From the fourth edge
until the domain's initialisation ends, no port of the domain completes a
transfer. Both clocks must run for the core to finish its initialisation.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core side
     - AHB side
   * - ``rst_n`` alone
     - Every placement, verdict, ticket, parked payload, miss entry, page
       request, invalidation in progress, queued dirty record and cached line
       is dropped, and the counts restart from 0. A replay or park payload
       in progress is cut without ``tlast``. After the pin rises, each bank
       clears its 256 sets (256 cycles) while the core takes every
       configuration word from the registers again, and then all core ports
       open at one edge.
     - Registers keep their values and work throughout. The counter
       registers keep their old values until the core has taken its
       configuration again. Within the crossing time after that, and before
       any new count, they read 0, all five together, and then the core's
       counts. The 0 values can arrive up to about three ``hclk`` cycles
       (12 ns) after the core ports open.
   * - ``hresetn`` alone
     - Keeps running. After the AHB side leaves reset the core takes the
       reset values of ARB_PRIO and CTRL, which keep the arbitration rule,
       within the crossing time given under Registers.
     - Registers return to their reset values and ``irq`` falls. The
       counter registers read 0 until the next snapshot of the core's counts
       arrives, within the crossing time.
   * - both
     - As for ``rst_n`` alone. The core's ports open only after the AHB side
       has left reset and sent its configuration.
     - As for ``hresetn`` alone.

A core reset drops the dirty records that have not left, so software must
treat it as a loss of dirty information. The block sends no INV_DONE for an
INVALIDATE accepted before a core reset. The reset empties the cache and drops
every placement and ticket, so such an invalidation has taken effect once the
reset has begun. After a core reset the host must send no FILL for a FILL_REQ
it received before the reset. Such a FILL is dropped while no FILL_REQ of its
line is outstanding, but once the line has a new FILL_REQ it would be taken as
the answer, with bits read before invalidations that the new miss entry never
saw. PAGE_READYs sent late do no harm. The receive side must send no payload
for a PARK verdict from before the reset, because its ticket number can by
then belong to a new placement.

An access in the first cycle after a reset ends sees the following.

* Core ports. In the first cycle after the core leaves reset every ready
  and valid is still low, and they stay low until the set clear (256 cycles)
  and the configuration reload are both done. No core port transfers at the
  first 260 edges after the pin rises, and with ``hclk`` at 250 MHz the
  testbench sees every core port open for a transfer at the 261st.
* AHB port. An address phase for the block (``hsel`` high, NONSEQ or SEQ)
  while ``hready`` is high is captured even while the AHB side is in reset, also when another slave drives
  ``hready``. While such a transfer waits for the reset to end,
  ``hreadyout`` is held low, and then the transfer is performed. A write
  lands in the register and a read returns the register's reset value
  (counters 0).

Scan
~~~~

In the shift mode ``scan_mode`` and ``scan_en`` are 1, both clocks run at
100 MHz, and each domain's reset follows its pin directly. There are eight
chains, seven on ``clk`` and chain 7 on ``hclk``. The functional ports have no
defined behaviour in this mode, and both resets must be applied before
functional use resumes. In functional use ``scan_mode`` and ``scan_en`` are 0.

ECO revisions
~~~~~~~~~~~~~

Two functional changes follow the netlist freeze. Each can be built alone on
the base (revisions ``eco1`` and ``eco2``), and the delivered ECO revision
(``eco``) has both. What this section does not name behaves as in the base.

ECO 1, invalidations first
^^^^^^^^^^^^^^^^^^^^^^^^^^

At each bank, an INVALIDATE at the head of the host queue is granted ahead of
every eligible pipe whose level is not above the host's. This holds whatever
the level's pointer says and also directly after a grant to the host side, so
the sit-out of rule 2 (under Arbitration) does not hold it back. Its grant
moves no pointer, and the host side then counts as the requester granted last.
Every other grant, including one to the host side for another operation,
follows rules 1 to 4 as in the base, so Table 1 is repeated as before whenever
no INVALIDATE waits.

.. list-table:: Example, all five requesters at level 1 (ARB_PRIO = 0x155) and asking, pipe 1 granted last, one INVALIDATE waiting
   :header-rows: 1
   :widths: 12 30 58

   * - Grant
     - Base
     - ECO 1
   * - 1
     - pipe 2
     - the INVALIDATE, and the level 1 pointer stays after pipe 1
   * - 2
     - pipe 3
     - pipe 2
   * - 3
     - the INVALIDATE
     - pipe 3
   * - 4
     - pipe 0
     - pipe 0

Within the host rule an INVALIDATE at the head of the host queue is therefore
performed in the first cycle in which its bank can start an operation.
Operations ahead of it in the host queue still go first. Because at most four
INVALIDATEs are outstanding, the pipes at a bank lose at most four grants in a
row to them.

ECO 2, park off
^^^^^^^^^^^^^^^

CTRL[1] is PARK_OFF, read and write, and 0 after ``hresetn``. While the core
holds it set, every decision that would give PARK gives NAK instead. That
covers a fault with a ticket and enough segments free, and a placement held
back only by an open ticket. WRITE and ERROR verdicts, the absent field and
the page requests stay as in the base, so every absent page of such a NAK is
requested (step 4 under Verdicts), and a sender that retries after its RNR NAK
finds the page present once the host has answered. These NAKs count in
CNT_NAKS and set IRQ_STATUS[0] like any other.

A write of PARK_OFF takes effect in the core within the crossing time given
under Registers. Each decision reads PARK_OFF once, in the cycle in which it
chooses its verdict, and a PARK opens its ticket whatever PARK_OFF does after
that cycle. A placement therefore gets one verdict from one value of the bit.

.. list-table:: A placement's verdict around a write of PARK_OFF
   :header-rows: 1
   :widths: 60 40

   * - Placement
     - Its decision reads
   * - verdict transferred before the write's transfer
     - the old value
   * - accepted 1 µs or more after the write's transfer, with no later write
     - the written value
   * - any other, such as one whose decision is in flight at the write
     - either value, which is free

Tickets that are open when PARK_OFF is set stay open. They take their
payload on ``pk_``, are released when their pages are ready, replay as in the
base, and hold their pages until their replays end, so a placement on such a
page gets NAK while PARK_OFF is set. Clearing PARK_OFF changes nothing that is
open, and decisions that read the cleared bit park again.

PARK_OFF is a register bit, so the resets treat it like ARB_PRIO. After
``rst_n`` alone the core takes it again with every other configuration word
before its ports open, and a fault accepted in the first cycle after the core
reset is decided with it. ``hresetn`` alone clears it. The core keeps deciding
with the value it had while the AHB side is in reset, and it takes the cleared
bit within the crossing time after the AHB side leaves reset.

In the base CTRL[1] reads 0 and writes to it are ignored.
