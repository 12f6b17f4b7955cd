odp_tracker plan
================

The design
----------

``odp_tracker`` is the on-demand-paging receive page tracker of an 800 Gb/s
RDMA NIC. It sits between the receive packet buffer, which lies against its
west edge, and the DMA write engine and host interface to the east, with
neighbours along its north and south edges. Every receive placement is checked
against a cached page-present bitmap before the DMA engine may write it. Hits
on present pages are marked dirty and logged, a miss fetches the bitmap line
from the host, and an absent page raises a page request while the placement is
parked on chip or refused with an RNR NAK. What the block shows at its ports
and registers is specified in "odp_tracker interface". This plan gives the
design behind it, its sizes and margins, its floorplan and its clocking.

The block is one level, built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), with hold also checked at the fast corner. The statement of
work asks for one placement every 3 cycles on each of the four pipes (1.33 per
ns, enough for two 400GbE ports at minimum RoCEv2 frames) and an uncontended
hit answered within 12 cycles, and it plans about 50,000 standard cells.

The bank count is the parameter ``NUM_BANKS`` of the top, and it is 4. The
first synthesis, at 8 banks, gave about 121,700 cells (28,400 flops), of which
each bank took about 5,800. Four banks come nearest the planned 50,000 but
still give about twice that: the flat synthesis of the frozen RTL at 4 banks
has 108,755 cells and 23,820 flops (see "Cell count" under "Sizes and
margins"). The block then has eight 256 x 128-bit SRAMs, four for the bitmap
banks and four for the park store. The parameter still supports 8 banks
(twelve SRAMs). Counts of 5 to 7 are not supported, because the bank index is
a bit field of a hash of the line key.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 50 20

   * - Unit
     - Count
     - Function
     - Place
   * - ``odp_pipe``
     - 4
     - descriptor intake, page split, lookup issue, 8-entry in-order tracker,
       fault report, verdict
     - west end
   * - ``odp_req_xbar``
     - 1
     - lookup requests of the four pipes and host operations to the banks
     - along the length
   * - ``odp_rsp_xbar``
     - 1
     - bank responses and miss answers to the pipes, fault reports and pipe
       status to ``odp_miss``
     - along the length
   * - ``odp_bank``
     - ``NUM_BANKS``
     - request slots, arbiter, SRAM, tag compare and dirty merge, one hop each
       of the notice and dirty chains
     - beside its SRAM
   * - ``odp_bank_arb``
     - 1 per bank
     - five requesters, 2-bit level each, a round-robin pointer per level
     - beside the SRAM address pins
   * - ``odp_miss``
     - 1
     - miss table, fill and page requests, invalidation slots, completion
       fences and completions, park-or-NAK decision, host port decode with a
       queue per bank
     - east
   * - ``odp_park``
     - 1
     - 16 KB store in four SRAMs, 16 tickets, held filter, marks, replay
     - east
   * - ``odp_dirty_log``
     - 1
     - dirty record queue, fence markers and the ``dl_`` port
     - east
   * - ``odp_slice``
     - 5
     - two-entry register slice, one on each pipe's verdicts
     - verdicts at the east edge
   * - ``odp_park_intake``
     - 1
     - takes a parked beat every other cycle and sends it east in two 128-bit
       halves
     - west edge
   * - ``odp_regs``
     - 1
     - AHB-Lite registers and interrupt, on ``hclk``
     - north-west corner
   * - ``odp_cdc``
     - 1
     - every crossing between ``hclk`` and ``clk``
     - north-west corner
   * - wrappers
     -
     - ``odp_sram_256x128``, ``odp_icg``, ``odp_sync``, ``odp_reset_sync``
     -

Bitmap cache
------------

A bitmap line holds 16 pages of 4 KB. Its 40-bit key is {region, vpn[35:4]}
and the page's index in the line is vpn[3:0]. The key is split by
``BANK_BITS`` = log2(``NUM_BANKS``) as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Field
     - Rule
     - ``NUM_BANKS`` = 4
   * - set
     - key[``BANK_BITS`` + 7 : ``BANK_BITS``], the SRAM address
     - key[9:2]
   * - tag
     - key[39 : ``BANK_BITS`` + 8], stored zero-extended to 31 bits
     - key[39:10], 30 bits
   * - bank
     - key[``BANK_BITS`` - 1 : 0] XOR the XOR of the tag's
       ``BANK_BITS``-bit groups
     - key[1:0] XOR tag[1:0] XOR tag[3:2] ... XOR tag[29:28]

The low key bits pick the bank, so four consecutive lines of one tag fall in
four different banks, and the tag fold spreads regions and distant addresses
that share their low bits. A way is 64 bits: valid [63], tag [62:32], dirty
[31:16] and present [15:0]. Two ways fill the 128-bit SRAM word {way 1, way
0} at every bank count. Each bank holds 256 sets of two ways, so four banks
cache 2,048 lines, which cover 128 MB of host memory (256 MB at eight banks). A
fill takes the way that already holds the line, else an invalid way, else the
way named by a victim bit that each bank toggles on every eviction.

Lookup pipeline
---------------

A pipe splits each placement into at most two pieces. Two pages in one line go
as one lookup with a two-bit page mask, and a placement that runs from page 15
into the next line goes as two. Each piece is issued to its bank only while
the pipe holds a credit for that bank's slot. The table follows an uncontended
single-page hit from the edge that takes the descriptor.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - descriptor taken into the pipe's input register
   * - 1
     - page split, bank chosen, slot credit taken, pipe's request register
   * - 2
     - request in the bank's slot, after one cycle of wire (about 380 µm at
       most at four banks)
   * - 3
     - arbiter grant, SRAM address and ``ce_in``, read starts
   * - 4
     - read data, tag compare of both ways, dirty merge, and either the
       write-back or the next read at the SRAM pins, response register
   * - 5
     - response in the pipe's tracker, after one cycle of wire
   * - 6
     - head judged in the pipe (entry select and state decode)
   * - 7
     - verdict register in the pipe, pointers advanced
   * - 8
     - verdict in its slice beside the pipe
   * - 9
     - verdict in its slice at the east edge, ``vdN_valid`` high

Behind ``plN_ready`` sits a spare register, so a pipe takes a placement every
cycle while its input register waits for a credit or issues a second piece.
``plN_ready`` falls only when the spare register is full, and it comes from
flops.

Each pipe keeps its placements in an eight-entry ring in acceptance order.
Bank responses and miss answers go straight into their entries, in any order,
but only the head can leave. When all its pieces are answered it gets WRITE at
once, or it sends one fault report and waits for the decision. The judgement
is a flop of its own, and in the next cycle it loads a one-deep verdict
register with valid and ready and moves the head pointers. The entry select
and the state decode therefore never drive the load of about 45 flops in the
same cycle, which in the placed r06 design stretched across the block with
three long wires. The head still gets a verdict every other cycle. The verdict
then passes a two-entry register slice (``odp_slice``) beside the pipe and
crosses the block to a second slice beside the east pins. The run across the
block is then flop to flop in both directions, and ``vdN_valid`` and
``vdN_ready`` meet flops near their pins. Each slice takes a verdict every
cycle.

The hit takes 9 cycles against the limit of 12, and the testbench measures 9.
The first placement showed that the verdict needs its own cycle to the east
edge, hence the two slices, and the later ones that the verdict stage needs
its judgement registered. The margin of three cycles leaves room for a
register stage on another long crossing.

A bank operation reads one set, and in the next cycle compares and merges. A
lookup that changes nothing (all its pages present and already dirty, a page
absent, or a miss) ends there, so the bank can start another read in that
cycle. A lookup that sets a dirty bit, and every host operation, writes the
merged set back in that cycle, and the next read follows the write. A read
therefore never sees a stale set, the bank has no bypass, and it serves one
clean hit a cycle or one writing operation every two cycles. The four host
operations are FILL (install or update the line), READY (set present bits),
INVAL (clear present and dirty bits) and MARK. A MARK sets dirty only on
pages that are present (``dirty |= mask & present``) and always logs its whole
mask. Setting dirty on an absent page would let an INVAL that overtook the
MARK leave a stale dirty bit, and the first write after the page is made
present again would then not be logged. A MARK with an empty mask changes no
set and only puts a marker into the dirty chain, which is how an invalidation
fences its records (see below).

Each pipe holds two slot credits per bank and gets one back with each
``slot_free`` pulse on the response path. Each bank holds up to two miss
credits from ``odp_miss`` and grants a pipe lookup only while it has one. A
grant takes the credit, a lookup that does not miss returns it to the bank a
cycle later, and one that misses hands it to ``odp_miss`` with its notice.
``odp_miss`` keeps the credits out plus the entries in use at 16 or fewer, so
a full miss table holds lookups in the banks but not the host operations
that a fill needs.

Misses, faults and parking
--------------------------

The banks form two chains from west to east into ``odp_miss`` and
``odp_dirty_log``, one for notices (MISS, FILLED, INVALIDATED) and one for
dirty records. Each hop has a two-entry queue for its bank's records and one
for the banks upstream, and it passes them on in turn. A bank grants an
operation only when its queue can take the record that the operation may
produce, so the notices of one bank arrive in the order of its operations, and
so do its dirty records. Records of different banks can overtake each other.

An invalidation's marker (a record with an empty mask, see below) must not
overtake any record that entered the chain before it, nor the record of a MARK
that was sent to any bank before the fence. Its bank therefore does not queue
it but sends it west, one hop a cycle, to hop 0, which takes it in as an
upstream record. When a marker arrives in a hop's upstream queue, the hop notes
how many records its own queue holds and how many operations wait in its host
queue. It lets the marker out only once those operations have been performed
and every own record made until then has gone ahead. Every older record is
then either ahead of the marker in an upstream queue or counted in an own
queue, so no hop needs to know what waits further west. The host bus reaches
every bank through the same register, so a MARK sent before the fence is in
its bank's host queue before the fence is in its own, and the marker reaches
every hop later still. A marker waits at a hop for at most four host
operations, and records other than markers keep their free order.

A miss answer never reaches a pipe ahead of the miss response that it
answers. The response leaves the bank's response register and reaches the
pipe through ``odp_rsp_xbar`` without a register, while the answer follows the
MISS notice along the notice chain, through ``odp_miss`` and through the
answer register of ``odp_rsp_xbar``, so its path is always longer. A
register stage added to the response path must keep this order.

``odp_miss`` has 16 miss entries, merged by line key, and a 64-slot waiter
table indexed by piece id {pipe, tracker entry, piece}. An entry is allocated,
has its FILL_REQ sent (requested), has its FILL operation sent (filling), and
may then hold its MARK (marking). A MISS notice joins the entry of its line
while that entry is allocated, requested or filling, or else opens a new entry
and queues a FILL_REQ. A FILL from the host is taken only by a requested
entry of its line, and becomes a FILL operation whose present bits leave out
the pages invalidated while the entry was open and put back those reported
ready since. A FILL that finds no requested entry is dropped, because
installing its bits would skip those marks. Because a bank's notices arrive in
operation order, every MISS that reaches ``odp_miss`` before the fill's FILLED
notice came from a lookup ahead of the fill, and FILLED answers every waiter
of the entry.

``odp_miss`` takes a FILLED notice at once, whether or not the bank's host
queue has room. It walks the entry's waiters one a cycle, answers each, and
gathers their present pages into the fill's MARK. A waiter is written in the
cycle after its MISS notice is taken, which keeps the key compare of the merge
and the write of the 64 slots in separate cycles, and a FILLED notice right
behind that MISS waits for the write. The entry keeps that MARK in
the marking state until the MARK operation has been sent, and then frees (at
once when the mask is empty). A MISS notice never joins a marking entry. If
FILLED waited for a host queue entry instead, a full notice queue and a full
host queue at one bank would wait for each other.

Both lookups of the miss table start from flops. For every entry the table
keeps whether its line equals the key at the head of the notice intake, and
whether it equals the key at the head of the host intake. Each bit is computed
a cycle ahead from what the line and the head will hold after the edge (a free
entry's line takes the notice key whenever a MISS waits), so no 40-bit compare
lies between a head register and the merge or fill decision. A MISS notice is
taken without a search for a free entry. Every MISS notice on its way holds a
miss credit and the credits out plus the entries in use never exceed 16, so
the notice always finds one, and the notice intake's pop depends on no entry
state.

The host op register holds the fields of a park mark, a fence or the host
message at the head. The entry data of a FILL (its present bits and entry)
and of a fill's MARK (line and mask) is added after the register, in the next
cycle, from the entry that the fill lookup or the MARK search picked. The
table registers both picks in every cycle. The data cannot change at that
edge, because a line loads only into a free entry, a marking entry's marks
never change, and a requested entry's marks change only for a PAGE_READY or
INVALIDATE that goes, which is never in the cycle of its own FILL. The request
crossbar's host op register, a pure copy, therefore takes the same op in the
same cycle as before, and the search over 16 entries ends at the pick flops.

A pipe sends a fault report when its head placement has an absent page or a
page flagged by the held filter. The decision in ``odp_miss`` adds the pages
that match an invalidation slot not yet complete, asks ``odp_park`` whether an
open ticket shares a page, and gives WRITE, PARK or NAK. The choice between
PARK and NAK is a small separate signal, so that ECO 2 can gate it. A decision
holds the unit for five cycles, and the next report starts in the cycle its
answer leaves, or straight from the report bus when none is queued. Page
requests are raised only here and at invalidations, and a 16-entry table
merges them into requests that the host has not yet answered.

Each of the four invalidation slots records, when its INVALIDATED notice
arrives, the tail of every pipe, the tickets whose replays are released, and
the MARKs still to come from ``odp_miss`` (miss entries whose fill is being
walked or whose MARK waits, and a park mark taken but not yet sent). Until
every head has reached its recorded tail and no recorded ticket is replaying,
the slot adds each such MARK source that appears later, since a fill or a
replay of a placement that it waits for can start after the notice. A pipe's tail counts the placements
transferred on its ``plN_`` port and its head the verdicts transferred on
``vdN_``, so a placement counts from its transfer until its verdict has left,
also while it waits in the pipe's spare or input register or in the verdict slice.
Each transfer is registered beside its pins and counted in the next cycle, so
a tail reaches ``odp_miss`` three cycles after its transfer. An INVALIDATED
notice reaches the slot four cycles after its bank operation at the earliest,
so the recorded tail holds every placement transferred before that operation.
When the INVALIDATE is decoded, ``odp_park`` marks the invalidated pages
absent again in unreleased tickets and returns the pages that such tickets
cover, which ``odp_miss`` requests again.

A slot then fences the dirty records of the line before its INV_DONE leaves.
It goes through these steps, each after the one before:

1. Every pipe's head has reached its recorded tail, none of the recorded
   tickets is still replaying, and every recorded MARK has been sent as a
   MARK operation or its fill has ended with no page to mark.
2. The slot sends the fence, a MARK with an empty mask and the slot number in
   its key, to the bank of the invalidated line. It needs a host queue credit
   like any host operation.
3. The bank performs it after every operation ahead of it in its host queue,
   which holds the recorded MARKs of that bank, and sends a marker (a record
   with an empty mask) along the dirty chain behind every record that entered
   the chain before it.
4. ``odp_dirty_log`` never sends a marker on ``dl_``. When the marker reaches
   the head of its queue, every record ahead of it has left, so the log drops
   it and reports its slot.
5. The slot queues INV_DONE.

A WRITE on a hit puts its record into the chain before its verdict leaves,
and a recorded MARK to the invalidated line's bank is performed before the
fence, so the marker follows the records of both. For example, a WRITE
answered by a fill can leave while the fill's MARK still waits in its miss
entry for a host queue entry. Step 1 waits until that MARK is sent, and if
the fill's line is in the invalidated line's bank, the marker then follows its
record to ``dl_``. A recorded MARK to another bank (a fill's MARK or a
replay's mark for a line of that bank) is only known to have been sent, and it
can still wait in that bank's host queue when the marker is made. The marker
then waits at that bank's hop until the MARK has been performed, so it follows
that record as well. ``odp_miss`` sends an empty MARK for no other purpose,
and it drops an empty mark from ``odp_park``.

``odp_park`` keeps 16 tickets (free, open, released), each with its
descriptor, absent pages, payload state, segment chain and the set of older
open tickets that share a page. A 64-entry held filter counts, for each 6-bit
hash of a page key, the pages of open tickets, and its nonzero bits travel to
the pipes with the miss answers. A DECISION that opens a ticket reaches its
pipe no earlier than the filter bits that show the ticket's pages reach every
pipe, so no placement accepted after the PARK verdict, on any pipe, can slip
past the ticket. Before a replay starts,
``odp_park`` sends one mark per line of the ticket, which ``odp_miss`` turns
into MARK operations, and the replay waits until the last mark is taken.

Memories
--------

All eight SRAMs are ``fakeram_256x128`` from the ASAP7 platform, behind the
``odp_sram_256x128`` wrapper. The macro is 16.72 x 84.0 µm and does one read
or one write a cycle. Its pins are on M4 along one long edge, with the read
data in the south 37 µm, the write data above it and the address, enable and
clock pins in the north 6 µm. It blocks M1 to M4. Its library is typical only
(1.0 V, 25 C), with a clock-to-output of 218 ps and a setup and hold of 50 ps,
so we derate it by 10% to 240 ps, and every figure that rests on it is an
estimate. The platform's Verilog model ORs writes into the word, so
simulation uses the project's own model of the macro.

The bitmap banks use one SRAM each, with the set as address. After
``rst_n`` each bank writes 0 to its 256 sets before any port opens. The park
store spreads a 512-bit row over its four SRAMs in two 256-bit halves, SRAMs 0
and 1 for the low half and 2 and 3 for the high half, each half with a separate
enable. Its 64 segments of 256 bytes are four rows each, and beat k of a
payload goes to segment k / 8 of its chain, row (k / 2) mod 4, half k mod 2.
A parked beat reaches the store as two 128-bit halves on consecutive cycles.
The low half waits in a 128-bit register, and with the high half the beat is
written into its half of the row, so no row is gathered. A replay reads one row
(two beats) per access. Writes come at most every other cycle and take the
SRAMs first, and replay reads use the cycles between them. The store therefore
takes 16 bytes a cycle and replays 32 bytes a cycle. Writes keep a fixed
parity, and a replay's reads start before its first beat reaches ``rp_``. When
parked beats arrive on the parity of the reads, during the replay or in the
two cycles before its first beat, one read waits a cycle behind a write and
``rp_tvalid`` is low for that cycle. The reads then fall between the writes,
and the replay keeps 32 bytes a cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Port
     - Functional
     - Shift
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 8 ps
   * - ``ahb_clk``
     - ``hclk``
     - 250 MHz, asynchronous
     - 100 MHz
     - 120 ps, 8 ps

Each domain has an ``odp_reset_sync`` with three flops on the domain's clock
(``meta_q``, ``sync_q`` and ``rst_q``). The first samples the reset pin, so
the domain's reset asserts three clock edges after its pin falls and releases
three clock edges after it rises. Both edges of the reset are synchronous, and
every reset path is an ordinary timed path.
In the shift mode (``scan_mode``) the reset is taken straight from the pin
through a multiplexer. Every other flop resets synchronously, because no ASAP7
scan flop has an asynchronous reset.
Each pipe, each bank, ``odp_miss``, ``odp_park`` and ``odp_dirty_log``
takes its reset from a copy of ``rst_q`` of its own (``g_reset_copy`` in the
top), a flop loaded from ``sync_q`` at the same edge as ``rst_q``. Every unit
therefore leaves reset in the same cycle as before, and no port sees a
difference. The reset enters every clock gate enable, so the copies keep each
unit's gates on a reset tree beside them instead of one tree along the whole
core. In the shift mode a multiplexer after each copy takes ``rst``, so the
pin still drives every reset directly. The slices, the crossbars, the park
intake, the port counters and ``odp_cdc`` keep ``rst`` itself.
``odp_park`` resets its flops from further local copies that follow its reset
one edge later, so that its own reset trees start beside its flops, and each
of its 16 tickets has its own copy for the descriptor store and its gate. Its
ports are closed by then, because the enables fall with the reset.

The core ports are enabled by two flops, ``run_west`` for the pipes and the
park input and ``run_east`` for the verdict, replay, host, request and
dirty-log ports. Each is loaded from the synchronizer's second flop, one stage
ahead of the reset, and from the end of initialisation. An enable therefore
falls at the very edge at which the reset rises, so the ports close in the
cycle in which the logic behind them sees its reset, and no transfer lands at
the edge that resets that logic. Both enables rise at one edge. Each enable
drives only the readies and valids of its own edge, and as a flop placed near
them it reaches the pins within the port budgets. The ports once took their
enable from the synchronizer through a reset gate across the block, and the
first placement missed the port budgets by up to 639 ps on those paths. On
the AHB side, where 2,080 ps are left inside the block, the synchronized reset
itself holds ``hreadyout`` low and stops the data phase of a transfer.

After ``rst_n`` the banks clear their sets (256 cycles) while the core takes
every configuration word from ``odp_regs`` again, and the enables rise when
both are done. After ``hresetn`` alone the registers return to their reset
values and the core follows them through the same handshake without stopping. The
AHB address-phase register is outside the synchronized reset, so a transfer
that arrives while the AHB side is still in reset is captured and held with
``hreadyout`` low until the reset ends.

``odp_cdc`` holds every crossing. Single bits pass through two-flop
``odp_sync`` synchronizers. Configuration goes from ``hclk`` to ``clk`` as
words of {index[3:0], data[9:0]} (indexes 0 to 7 for ARB_PRIO, 8 for CTRL)
over a four-phase handshake, the five 32-bit counters go the other way as one
160-bit snapshot sent again and again, and a NAK event sets IRQ_STATUS. The
data of a handshake is held still from request to acknowledge. Its paths get a
``set_max_delay`` of one core period, because the data must settle before the
synchronized request arrives two destination edges later. No other timing
exception is planned.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
and ``scan_mode`` and ``scan_en`` are 1. The eight chains are stitched in the
flow, seven on ``core_clk`` and one on ``ahb_clk``. Clock gating uses
``ICGx1_ASAP7_75t_R`` behind ``odp_icg`` on register groups of 32 bits or more
that load together (descriptor stores, slots, the park store's half register), with the
test enable on ``scan_en``.

A chain starts at the flop of its slice nearest its ``scan_in`` pin and ends
at the one nearest its ``scan_out`` pin, never on a synchronizer's first
stage. The pins sit at the west end of the north edge, so the eastern chains
reach them over wires of up to 540 um (run r19), which placement buffers. The
reorder after the clock tree keeps both end flops, so those buffers stay in
place. Every scan port has a buffer of its own. ``scan_en`` (24,049 pins in
run r19) and the nets that ``scan_mode`` holds constant carry no timing in
either mode, and the repair steps pass over constant nets, so the flow builds
their buffer trees itself. Each tree has a trunk of repeaters every 40 um
along the core's middle row, with groups of at most 24 loads a buffer under
each stop.

A gate's clock pin is reached 100 to 250 ps before the registers that it
feeds (run r11), and its enable loses that time. An enable must therefore
come from flops through a few gates of local logic, and never from a port, a
key compare or a wide OR. Where the exact load condition comes late, the gate
opens on a wider condition that is known early, and the registers either hold
their value through their data inputs or take a value that is not read in that
state. The table lists the groups where the enable differs from the load.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Registers
     - Gate opens on
     - Late condition, and where it goes
   * - miss intake head (``u_host_intake``, ``u_note_intake``)
     - skid register full, or a push
     - pop, into the head's data inputs
   * - miss intake skid register
     - skid register empty
     - pop, into the skid valid
   * - host event registers in ``odp_miss``
     - PAGE_READY or INVALIDATE at the host head, except in the cycle after an
       INVALIDATE's event
     - ``host_go``, into ``event_valid``
   * - ``covered_key``, ``covered_mask`` in ``odp_miss``
     - covered pages expected
     - ticket match, into ``covered_valid``
   * - invalidation slot request
     - INVALIDATE at the host head, slot next in line
     - the take, into the slot state
   * - miss table line and marks
     - MISS notice waiting, entry free; PAGE_READY or INVALIDATE at the host
       head, entry allocated or requested
     - merge compare, line compare and ``host_go``, into the marks' data
       inputs
   * - pipe spare register
     - spare empty, input register busy
     - ``pl_valid``, into ``spare_valid``
   * - pipe input register
     - input register empty, placed, or tracker not full
     - ``pl_valid`` and the credit check, into its data inputs
   * - park store replay skid register
     - skid register empty
     - ``rp_tready``, into the skid valid and the replay's end

Two enables are shortened by a flop of their own. The decision unit in
``odp_miss`` keeps whether its state will be IDLE or ANSWER in ``ready_q``,
and the miss table keeps whether a walk has waiters left in
``walk_pending_q`` beside the 64-bit waiter vector.

The replay output has a skid register behind the park store's output
registers, so that ``rp_tready`` reaches no gate. The output beat moves on
whenever the skid register is empty, and a beat that the port does not take
waits there and is shown first. The replay ends, and its ticket may start
another, only when its last beat has left at the port. The skid register adds
no cycle to a replay, and its rate stays one beat a cycle.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

At four banks the block is planned at 108,755 standard cells with 15,218 µm²
of cell area, beside its eight SRAMs. Of the cells, 23,820 are flops and 228
are clock gates. These are the figures of the flat synthesis of commit 0370f10
with the flow settings of run r13 (``make synth``), and a repeat of that
synthesis gave the same netlist. They replace the statement of work's estimate
of about 50,000 cells and our earlier 98,000, which was the 8-bank synthesis
less four banks.

The count is about twice the estimate mainly because of the flops. The 23,820
flops alone are nearly half of 50,000, and the logic adds 3.6 cells for every
flop. The only flop in the netlist (``DFFHQNx1``) has no reset, no enable and
only an inverted output, so a synchronous reset costs a gate for each flop,
and a register that holds its value through its data input costs a multiplexer
for each bit. Buffers and inverters alone are 21,411 of the cells (20%). Scan
adds no cells, because the flow swaps every ``DFFHQNx1`` for the ``SDFHx1`` of
the same drive after the floorplan, but it adds 0.073 µm² for each flop,
1,736 µm² in all. The clock gates are one cell each, and what their enables
cost lies in the logic around them. The rework of the gate enables, listed
under "RTL freeze", took the block from 103,598 cells and 23,495 flops (commit
7652ba6, flat, flow settings of run r12) to 108,755 cells and 23,820 flops,
5% more.

The flat netlist keeps the register path in the name of every flop
(``g_bank[0].u_bank.``), but its logic cells get generated names
(``_106254_``), so only its flops can be counted by unit. The cells by unit
come from a second synthesis of the same commit with the same settings in
which every module is kept (``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0`` on make's command line, in a variant of its
own). Clock-gate, SRAM and synchronizer wrappers are counted in the unit that
holds them. That synthesis gives 116,926 cells and 24,124 flops, 8,171 cells
(7.5%) and 304 flops more than the flat one, because nothing is shared, merged
or removed across a module boundary. For example, the banks keep 138 flops and
the host slice 104 that are not in the flat netlist. A unit's hierarchical
cell count is therefore about 7% above its share of the flat count on average,
while the flat flops are exact. The change columns compare the same pair of
syntheses of commit 7652ba6. The table was generated by
``scripts/unit_size.py`` from the four netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 10 11 9 12 12 12

   * - Unit
     - Instances
     - Cells, hierarchical
     - Flops, hierarchical
     - Flops, flat
     - Cells, hierarchical, change
     - Flops, flat, change
   * - ``g_bank[*].u_bank`` (``odp_bank``)
     - 4
     - 24,764
     - 5,732
     - 5,594
     - +567
     - +0
   * - ``g_pipe[*].u_pipe`` (``odp_pipe``)
     - 4
     - 17,035
     - 5,040
     - 5,036
     - +675
     - +0
   * - ``g_pipe[*].u_verdict_east`` (``odp_slice``)
     - 4
     - 636
     - 140
     - 140
     - +0
     - +0
   * - ``g_pipe[*].u_verdict_west`` (``odp_slice``)
     - 4
     - 636
     - 140
     - 140
     - +0
     - +0
   * - ``u_cdc`` (``odp_cdc``)
     - 1
     - 3,547
     - 634
     - 584
     - +0
     - +0
   * - ``u_dirty_log`` (``odp_dirty_log``)
     - 1
     - 3,440
     - 591
     - 591
     - -3
     - +0
   * - ``u_host_slice`` (``odp_slice``)
     - 1
     - 1,141
     - 259
     - 155
     - +0
     - +0
   * - ``u_miss`` (``odp_miss``)
     - 1
     - 27,625
     - 5,285
     - 5,285
     - +1,463
     - +2
   * - ``u_miss.u_decide`` (``odp_miss_decide``)
     - 1
     - 3,494
     - 653
     - 653
     - +31
     - +1
   * - ``u_miss.u_host_intake`` (``odp_miss_intake``)
     - 1
     - 770
     - 158
     - 158
     - +176
     - +0
   * - ``u_miss.u_inval`` (``odp_miss_inval``)
     - 1
     - 2,188
     - 520
     - 520
     - +23
     - +0
   * - ``u_miss.u_note_intake`` (``odp_miss_intake``)
     - 1
     - 692
     - 142
     - 142
     - +158
     - +0
   * - ``u_miss.u_pages`` (``odp_miss_pages``)
     - 1
     - 3,915
     - 1,051
     - 1,051
     - +13
     - +0
   * - ``u_miss.u_table`` (``odp_miss_table``)
     - 1
     - 13,419
     - 1,995
     - 1,995
     - +1,087
     - +1
   * - ``u_miss``, own logic
     - 1
     - 3,147
     - 766
     - 766
     - -25
     - +0
   * - ``u_park`` (``odp_park``)
     - 1
     - 32,193
     - 5,361
     - 5,356
     - +3,162
     - +308
   * - ``u_park.u_store`` (``odp_park_store``)
     - 1
     - 11,192
     - 2,134
     - 2,134
     - +1,227
     - +291
   * - ``u_park``, own logic
     - 1
     - 21,001
     - 3,227
     - 3,222
     - +1,935
     - +17
   * - ``u_park_intake`` (``odp_park_intake``)
     - 1
     - 1,122
     - 264
     - 264
     - +0
     - +0
   * - ``u_regs`` (``odp_regs``)
     - 1
     - 1,177
     - 88
     - 88
     - +0
     - +0
   * - ``u_req_xbar`` (``odp_req_xbar``)
     - 1
     - 1,270
     - 71
     - 70
     - +0
     - +0
   * - ``u_request_slice`` (``odp_slice``)
     - 1
     - 578
     - 131
     - 131
     - +0
     - +0
   * - ``u_rsp_xbar`` (``odp_rsp_xbar``)
     - 1
     - 1,529
     - 329
     - 327
     - +0
     - +0
   * - top level (``odp_tracker``)
     - 1
     - 233
     - 59
     - 59
     - +36
     - +15
   * - total
     -
     - 116,926
     - 24,124
     - 23,820 of 108,755 cells
     - +5,900
     - +325

The flat syntheses put the rework at 5,157 cells and 325 flops, and the
hierarchical pair at 5,900 cells. By unit it went to the following.

- ``odp_park``, 3,162 cells and 308 flops. Each ticket now keeps its own
  descriptor reset flop (387b762), so it clears its 113-bit descriptor through
  gates of its own. Synthesis had merged the sixteen flops and shared one set
  of 113 clearing gates among the tickets. The flat netlist of 0370f10 has
  1,808 of these gates against 113 in that of 7652ba6. With the replay skid
  register (6ca8571) the store has 291 more flops and the multiplexers in
  front of the port, 1,227 cells in all.
- ``odp_miss``, 1,463 cells and 2 flops, of which 1,087 cells are in the miss
  table and 334 in the two intake queues. Their gates now open on early
  conditions, and their registers hold through their data inputs (dc8eb16,
  d65385f, 729dbff, 9640bed).
- ``odp_pipe``, 675 cells over the four pipes and no flops. The gates of the
  input and spare registers open from flops, and the input register now holds
  through its data input (6da82a6, f8b75d5).
- the top level, 36 cells and 15 flops, for the eleven reset copies and for
  four port count flops that the flat synthesis of 7652ba6 did not keep.
- ``odp_bank``, 567 cells over the four banks, although their RTL did not
  change. This is the spread between two mappings of the same module, so a
  change of a few hundred cells in one unit is within it.

Outline
~~~~~~~

The SRAMs are 84.0 µm tall in every legal orientation (R0, MY, MX, R180), as a
90-degree turn would cross the fins and poly of the cells. The core height is
the SRAM plus a channel of at least 5 µm along the north edge for the wires
that run the length, 84.0 + 5.0 µm rounded up to 330 rows of 0.270 µm, so
89.1 µm. The width comes from the starting utilization of 46%, counting cells,
their scan flops and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - Early estimate
     - First synthesis, 8 banks
     - Synthesis at 4 banks (r13)
   * - SRAMs of 16.72 x 84.0 µm
     - 12, 16,854 µm²
     - 12, 16,854 µm²
     - 8, 11,236 µm²
   * - standard cells
     - 50,000, about 7,000 µm²
     - 121,698, 17,278 µm²
     - 108,755, 15,218 µm²
   * - scan flops, added in the flow
     - not counted
     - 2,069 µm²
     - 1,736 µm²
   * - core at 46%
     - 51,860 µm²
     - 78,700 µm²
     - 61,280 µm²
   * - width at 89.1 µm
     - 582 µm
     - 883 µm
     - 688 µm

The cells came out at 2.5 times the early estimate's area, so 8 banks would
give a core of 89.1 x 883 µm, near 10:1 against the 7:1 asked for. At four
banks the flow first set the core 667.4 µm wide, about 7.5:1. The 4-bank synthesis
of run r13 would need 688 µm for 46%, and in the 667.4 µm core its cells,
their scan flops and the SRAMs take 47.4% before placement (48% placed, r13).
The height stays at one SRAM and the channel, because a lower core would leave
too little room above the SRAMs for the wires that cross them.

That room ran out in run r29: on the RTL of the INV_DONE fence, 1,653 nets
crossed the park store's first SRAM pair at the clock stage, against about
1,510 tracks (see "Wires across a bank pair"), and global route stopped with
an overflow of 9,476, all of it over that pair. The core is now 637.686 x
93.42 µm (6.8:1, the die 6.6:1), 346 rows: 16 rows (4.32 µm, two steps of the 2.16 µm grid
of rows and M4 tracks) taller, which widens the channel to 9.42 µm, and 550
sites (29.7 µm) narrower, so that the die, 642.006 x 97.74 µm (62,749.7
µm²), keeps within the area declared at the RTL freeze and the core keeps
its area (59,572.6 µm², against 59,464.1 µm²). Run r31 on this outline
placed 1,081 nets across that pair (r29: 1,403, both counted on the placed
database as nets with pins on both sides) and global route ended with no
overflow. The floorplan script and the floorplan check require a channel of
at least 9.4 µm.

Wires across a bank pair
~~~~~~~~~~~~~~~~~~~~~~~~

Over a macro the only horizontal layer free is M6 (84.0 / 0.064 = 1,312
tracks), of which the supply pairs take about 90. The first channel of 5.1 µm
added M2, M4 and M6 tracks (141, 106 and 79), about 290 once the M2 rails are
left out, so about 1,510 horizontal tracks crossed each SRAM column; the
tables below count against that figure. The channel of 9.42 µm (see Outline)
adds 241, 196 and 147, so about 1,770 cross each column now. The global
router counts every track of M5 to M7, where over a column no pin or cell
via takes one. With the project's earlier derating of 10% there (the
platform's is 25%), r29's overflow was 9,476, and 44 with none on the same
database (run record "A taller core for the park store's first SRAM pair").
In the logic regions M5 to M7 carry little (5.5, 31.6 and 0.2% of their
tracks after r31's global route), so the via stacks that do take tracks there
leave room. At this height a ninth M6 supply pair of the core grid falls in
the channel, at its north edge, and takes about 12 of its 147 M6 tracks.

The crossing that sizes the outline is the first park pair's, since the park
store's logic lies on both sides of it as well as the traffic that runs the
length. The global router sees about 1,690 tracks there (the channel's M2 and
M4 at its 25% derating). Run r31 placed 1,081 nets across it (64%), r29 1,403
and, after the tree's and repair's buffers, 1,653 (98% of the new figure), so
the outline holds only while placement keeps the park store's and the miss
table's flops off opposite sides of the pair (see that run record).

.. list-table::
   :header-rows: 1
   :widths: 62 16 22

   * - Bus over the west pair
     - Direction
     - Wires
   * - park write halves (data, last, id and valid)
     - east
     - 134
   * - lookup requests, four pipes of 53
     - east
     - 212
   * - host operations
     - west
     - 67
   * - bank responses and slot credits, 14 for each of the two banks further
       east
     - west
     - 28
   * - miss answers and held filter
     - west
     - 80
   * - fault reports
     - east
     - 105
   * - pipe heads and tails
     - east
     - 32
   * - notice chain
     - east
     - 70
   * - dirty record chain
     - east
     - 58
   * - verdicts, four of 18
     - east
     - 72
   * - arbitration levels for the two banks further east
     - east
     - 20
   * - miss credits, host queue credits, counter pulses
     - both
     - about 20
   * - total
     -
     - about 900

That is 60% of the tracks over the west bank pair and about 850 (56%) over
the east bank pair, where no responses or levels of further banks pass. At 8
banks the west pair would carry about 990 (66%). The first global route
overflowed over the first park pair with the full 256-bit write bus (263
wires), so the park write transport is now 128 bits at half rate
(``pk_tready`` on every other cycle). That takes 129 wires off every pair. The
outline changed later for the first park pair (see Outline).

Compare window
~~~~~~~~~~~~~~

The compare stage starts at the SRAM's clock and ends at the SRAM's input pins,
where the write-back or the next read is set up for the following edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - -30
   * - SRAM clock-to-output, 218 ps typical with the 10% derate
     - -240
   * - SRAM setup
     - -50
   * - left for logic and wires
     - 680

The wires from the read-data pins to the bank logic and back up to the
address and write-data pins are 40 to 80 µm and take about 30 ps, which leaves
some 650 ps, about 25 gate levels, for the tag compare on both ways, the page
test, the merge and the write-or-read choice at the address pins. The SRAM's
hold of 50 ps needs hold buffers on its inputs, so the placement density beside
the pins is kept low.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside
     - Inside, less 30 ps (120 ps on AHB)
   * - ``plN_``, ``pk_`` in and out (west)
     - 450 ps
     - 520 ps
   * - ``vdN_``, ``rp_``, ``hp_``, ``pr_``, ``dl_`` in (east)
     - 550 ps
     - 420 ps
   * - the same, out
     - 500 ps
     - 470 ps
   * - AHB-Lite and ``irq``
     - 1.8 ns
     - 2,080 ps

Every port therefore has its register next to its pin, and so does the
enable that gates its ready or valid. The verdicts, which are made at the west
end, pass a register slice at the edge of their pins, and the parked payload,
which is stored at the east end, passes the registers of the park intake. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 5 fF.

Throughput
~~~~~~~~~~

A bank serves one clean hit a cycle, or one writing operation every two
cycles. Four banks give 4 clean hits or 2 writes a cycle, against the 1.33
lookups a cycle that the four pipes need at the specified rate, and eight
banks would give twice as many.

A pipe takes at most one descriptor and issues at most one lookup a cycle,
but its head gets a verdict only every other cycle (see Lookup pipeline), so
a pipe gives at most 0.5 placements a cycle and the four pipes 2.0 per ns. A
hit holds its tracker entry for seven cycles, until its verdict leaves the
pipe, so the eight entries cover it. The specified rate of one placement in 3
cycles is two thirds of this.

The slot credits set the rate of one pipe into one bank. A credit is taken at
edge 1 and comes back with the grant's ``slot_free``, which reaches the pipe
at edge 4 or 5, so each credit turns round in four or five cycles and the two
credits carry 0.4 to 0.5 lookups a cycle. That is above the 0.33 a pipe needs,
but an added register stage in the crossbars would bring it below, and then a
third credit is needed. A pipe that sends several placements in a row to one
line runs at this rate. Two miss credits are enough for a bank to grant a
lookup every cycle, as a credit that does not miss comes back two cycles after
its grant.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Workload
     - Placements per ns
     - Limit
   * - consecutive placements of each pipe in different banks, pages already
       dirty
     - 2.0
     - one verdict every other cycle per pipe
   * - several placements in a row to one line on each pipe, pages already
       dirty
     - 1.6 to 2.0
     - slot credits
   * - one line per pipe, two pipes sharing a bank
     - 1.6 to 2.0
     - slot credits
   * - three pipes into one bank, each at the specified rate
     - 1.0, as specified
     - bank, clean hits
   * - four pipes on one line
     - 1.0
     - one bank
   * - placements that newly dirty a page
     - 1.0
     - dirty log, one record a cycle

The testbench measures these rates at four banks. The sustained walk that
defines ``placements_per_ns`` ("odp_tracker interface", section Performance)
falls below 1.33 placements per ns in nearly every draw of its lengths, where
faults and parks pile up: the lowest of the eight windows of the bench's
``workload`` run on RTL 2dc7607 is 1.287, and over seeds 1 to 40 the lowest of
eight windows is 1.200 to 1.327 at four banks and 1.220 to 1.369 at eight
("odp_tracker verification", section Placement rate).
One line per pipe gives 2.0 in the same run. The ``arbitration`` run of r28
gives 1.0 for three pipes into one bank and 1.0 for four pipes on one line.

The park store takes a beat every other cycle (16 bytes a cycle) and replays
32 bytes a cycle, so a 4,096-byte payload takes 256 cycles to park and 128 to
replay, or 129 when parked beats arrive during the replay or in the two
cycles before its first beat (see Memories).

Floorplan
---------

The long axis runs east-west. Along it, from west to east, the units follow the
data: placements enter at the west, lookups spread over the banks, and the
verdicts, replays and host traffic leave at the east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Span, from the flow's settings
     - Contents
   * - 0 to 158 µm
     - the four pipes, stacked north to south beside their ``plN_`` pins, the
       park intake and bank 0's logic. ``odp_regs`` and ``odp_cdc`` in the
       north-west corner under the AHB pins.
   * - 158 to 192 µm
     - bank pair 0-1, SRAM 0 in R0 and SRAM 1 in MY
   * - 192 to 257 µm
     - the logic of banks 1 and 2
   * - 257 to 291 µm
     - bank pair 2-3
   * - 291 to 361 µm
     - bank 3's logic and a third of ``odp_park``
   * - 361 to 395 µm
     - the first park pair
   * - 395 to 435 µm
     - a third of ``odp_park``
   * - 435 to 469 µm
     - the second park pair
   * - 469 to 640 µm
     - the rest of ``odp_park``, ``odp_miss``, ``odp_dirty_log``, the east
       ends of the crossbars, the verdict slices and the replay, host,
       request and dirty-log ports

The logic between the columns is shared out in proportion to the flops of
each region (31, 13, 14, 8 and 34% of the width that the SRAMs leave). The
spans are those of the SRAM columns that run r31's floorplan placed in its
core of 637.7 µm.

The SRAMs stand flush with the south edge of the core, so their address,
enable and clock pins lie at the north end next to the channel. In every pair
the two macros stand back to back, the R0 macro to the west with its pins
facing west and the MY macro to the east with its pins facing east, so each
bank's logic sits on the pin side of its macro. Rows stop 2.16 µm from the
sides of each column, which leaves room for the pin escapes on M2 and M3, and
they are cut over the channel above it. The park write bus runs from the
park intake through the channel and on M6 over the bank columns, while the
replay, host and request buses stay at the east end.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Edge
     - Signals
     - Pins
   * - west
     - 687
     - ``plN_`` (4 x 98) and ``pk_`` (295), on M4 and M6
   * - east
     - 725
     - ``vdN_`` (4 x 18), ``rp_`` (391), ``hp_`` (130), ``pr_`` (66),
       ``dl_`` (66), on M4 and M6
   * - north, west end
     - 108
     - AHB-Lite (86), ``irq``, scan (18), ``hclk``, ``rst_n``, ``hresetn``, on
       M5
   * - north, centre
     - 1
     - ``clk``

A 93.42 µm edge has 1,946 M4 and 1,459 M6 tracks, so the 725 east pins fit
at every other track of the two layers together with room to spare.

The block routes on M1 to M7, and its supply pins are its M7 straps. Standard
cells take their supply from M1 and M2 rails, tied through M5 and M6 straps to
the M7 straps. Over each SRAM column, M5 straps land on the macro's M4 rails
and sparse M6 pairs (about one pair every 10 µm, some 90 tracks) join them to
M7, since the rows and their rails stop at the column's sides and the macro
has no other way up. The static IR drop must stay under 3% per rail, with
5 mW assumed for each SRAM.

Clocking
--------

``clk`` enters at the middle of the north edge. Our own script builds the
core clock's distribution in three levels: a trunk that is balanced by
construction, a tree from each tap made by the flow's tree builder, and
leaves of at most 20 clock pins, each with a driver of its own.

The trunk is a one-dimensional H-tree along the core's middle row (y = 48.87
µm). Its root stands at the middle of the core, and each of four levels halves
the span, so every branch of a level has the same length (159.4, 79.7, 39.9
and 19.9 µm) and ends at one of 16 taps spaced 39.9 µm apart. The two branches
out of the root get a repeater halfway, so no wire is longer than a quarter of
the core. Every trunk buffer is a BUFx12. A buffer that would fall on an SRAM
pair moves to the near side of the pair, up to 17 µm off its ideal point, so
the wire from the root to a tap is 283 to 349 µm along the core (run r31's
clock-tree database) instead of the same for every tap. The tap padding below absorbs the difference (about 10 ps at SS).

Each register on ``clk`` belongs to the tap nearest to it. Within a tap's
column the registers are split into clusters of at most 20 pins and at most
24 µm of half-perimeter, by halving along the longer side, and each cluster
gets a leaf buffer (BUFx5) at its middle. A clock gate's registers are split
the same way, and each cluster gets its own copy of the gate (ICGx4, on the
same enable and test enable) at its middle. Gate copies and leaf buffers
therefore stand at one depth, one cell above their registers, and a gate's
clock pin is reached only one cell delay ahead of its registers. Each SRAM
clock pin, which loads as much as 50 registers, gets a BUFx8 leaf of its own
beside the pin. Its tap is the nearest one on the pin's side of the SRAM
pair, where the registers on its pins stand, because a tap moved off a pair
can be nearer across it.

The tree builder then gets only the 16 tap nets and ``hclk``. It builds one to
three levels from a tap to that tap's leaf drivers, depending on how many
there are, so whole taps differ by up to 40 ps. After the tree is built the
script measures the mean arrival at each tap's leaf drivers at the slow
corner and pads every tap behind its tap buffer with BUFx2 buffers (about 21
ps each) until it lies within half a pad of the latest tap.

The insertion delay and the spread that each level adds, from tree trial t7 on
the placement of run r13 (placement parasitics, late arrivals, clock wires
estimated on M5, before timing repair), are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - SS
     - FF
     - Spread at SS
   * - ``clk`` to the tap outputs (trunk, 6 buffers)
     - 336 to 348 ps
     - 212 to 223 ps
     - 12 ps
   * - tap to leaf driver (builder, pads)
     - 95 to 145 ps
     - 55 to 90 ps
     - 7 ps within a tap (standard deviation), tap means within 11 ps
   * - leaf driver to register (leaf buffer or gate copy)
     - 21 to 55 ps
     - 12 to 29 ps
     - 5 to 7 ps (standard deviation)
   * - ``clk`` to registers
     - 466 to 531 ps (mean 500)
     - 289 to 328 ps (mean 310)
     - 5th to 95th percentile 485 to 519 ps (FF 301 to 320)

On that trial ``make skew`` found the port registers within 23.6 ps (west)
and 26.2 ps (east) of the mean at SS, and within 13.3 ps at FF.

The skew budget follows from the port budgets. A port register must be
clocked within 30 ps of its clock's mean arrival at every corner, and
sign-off allows 50 ps. Half of that goes to the taps (11 ps after padding)
and the rest to the builder's levels and the leaves. The clock-pin slew must
stay at or below 60 ps at TT. A BUFx5 with 20 clock pins and its cluster's
wire stays near 31 ps there, so slew does not limit the leaf size. The size
of 20 is chosen so that a leaf buffer's delay matches that of an ICGx4 copy
with 13 to 20 registers within a few picoseconds. An ECO flop joins the
nearest leaf of its own clock (or of its own gate), up to 24 pins, which
changes that leaf's delay by well under a picosecond a pin.
Insertion delay is not budgeted against the period, because the port budgets
count from the built tree's mean arrival. It still costs, because the SDC
derates cell and net delays by 5% either way, so every picosecond of
insertion past the point where two registers' clock paths part comes back
as 0.1 ps of pessimism on their setup and hold. The trunk is most of the
insertion. It is set by the wire along half the core's length, which limits
how low it can go on this outline.

``hclk`` has the builder's own tree for its 276 registers in the north-west
corner (about 130 ps at SS). ``scan_en`` and the nets that ``scan_mode`` holds
constant get trees of their own (see "Clocks, resets and modes"), built again
after timing repair so that every gate copy's test enable is on them.
The tree changes the scan chains' leaves, so the chains are stitched again
leaf by leaf once it is built (most shift paths then begin and end on one
leaf), and the SDC is read again before timing is repaired at the slow and
fast corners together. The flow's tree builder and its settings on the
earlier runs are described in the run records r11 to r13. With the builder's
own tree, gate clock pins were reached 100 to 270 ps before their registers.

Threshold swap
--------------

The detailed route is final, so the last misses of setup, hold and slew are
mended on the routed database by changing the threshold of cells, never their
size or place. The RVT, LVT and SLVT cells of one function and drive share
one footprint and one pin layout, so a swap moves no cell and touches no wire,
and the GDS is simply written again (``flow/scripts/vt_swap.tcl``). The script
extracts the routed wires with the platform's rules and times both corners
with the functional constraints:

1. Setup at SS. For each endpoint under a 3 ps margin, the cells of its worst
   path go to SLVT, longest stage first, until the endpoint meets the margin.
   The launching flop is tried last.
2. Slew. The driver of every net whose loads see more than the 0.32 ns limit
   goes to SLVT, which drives harder.
3. Hold at FF. For each endpoint under 2 ps, the longest stages of its path
   go one threshold slower, while their setup slack stays above 25 ps.

A cell goes faster only while its own hold slack is above 10 ps. Clock
buffers and clock gates are never changed, because the tree's balance rests
on them. The extraction rewrites the wires that it reads (the min-area
patches go, and sign-off's LVS then found 23 database wires missing from the
GDS), so this session only chooses the swaps. A second session makes them on
the routed database as it was written, reads the ``shift`` constraints, since
the functional ones hold ``scan_en`` low, and gives every swapped cell on a
shift path under 2 ps its old cell back
(``flow/scripts/vt_swap_apply.tcl``). Each swap is listed in the variant's
``reports/vt_swap.txt``.

The ECO stages start from the routed database ahead of the swap
(``6_1_routed.odb``), and each revision ends with a swap of its own, which
suits the timing of its own edits. What a swap leaves open needs larger cells
or new buffers, and so a new route.

ECO provisions
--------------

Each ECO is a script on the routed base, with its RTL change as a patch, and
each may add at most 200 cells and move at most 1,000. The frozen ``rtl/``
stays exactly as it is, so ``make`` still rebuilds the base database from it,
and the two patches (``eco/eco1.patch`` and ``eco/eco2.patch``) touch disjoint
files, so each applies to the base alone. The two ECOs await different
approvals, so ``eco1`` and ``eco2`` each start from the routed base, and the
delivered ECO revision ``eco`` runs the ECO 2 script on the routed ``eco1``.

The make variable ``RTL_REV`` picks the revision. ``base``, the default, reads
``rtl/``. ``eco1``, ``eco2`` and ``eco`` (ECO 1, then ECO 2) read a copy of
``rtl/`` that ``flow/scripts/rtl_revision.py`` patches in
``build/rtl/REVISION``, together with a design file that names those sources.
A patch that does not apply exactly stops the build. ``rtl_files.py`` reads
that design file, so synthesis builds any revision (``make synth RTL_REV=eco
VARIANT=eco_syn``), and the sign-off's RTL checks run on it through the
sign-off variant of the same name (``make bench RTL_REV=eco``, and likewise
``coverage`` and ``mutants``). The bench and the reference model take the
revision from the defines ``ODP_ECO1`` and ``ODP_ECO2``, which the design file
of an ECO revision sets, and they add the run ``+test=eco``.

ECO 1 changes ``odp_bank_arb``. A new input, ``host_invalidate``, is the
INVALIDATE bit of the head entry of the bank's host queue, which is already a
register in ``odp_bank``, so ``odp_bank`` only wires it. When it is set, the
host row and column of the priority matrix are forced so that the host beats
every pipe that is not above its level or that sits out, and the pointer
enables are held for that grant. That adds a few gates on the path from the
arbiter to the SRAM address, for which the plan keeps 10% slack, and no flop.

ECO 2 stores PARK_OFF in bit 1 of CTRL (``u_regs.park_off``). The bit already
crosses to the core in the configuration word of index 8, where its core copy
``u_cdc.ctrl_level[1]`` was removed from the base netlist because nothing read
it. ``odp_tracker`` now wires it to ``odp_miss``, and ``odp_miss_decide``
registers it (``park_off_q``) before it gates the PARK-or-NAK signal. The copy
sits in the north-west corner with the other configuration words and the
decision at the east end, so the register keeps that long wire off the judge
cycle. The three new flops join existing clock leaves and scan chains in the
ECO script. Every fault already raises its page requests, so the NAK branch
needs no new request logic. Placement density stays below 60% around the
arbiters, ``odp_regs`` and the decision logic.

A flat synthesis of each revision (``make synth`` with ``VARIANT`` base_syn,
eco1_syn, eco2_syn and eco_syn and ``RTL_REV`` to match, two threads, about 7
minutes each) gives the standard cells below, without the eight SRAMs, as
``scripts/slvt_share.py`` counts them. The netlists of ``eco2`` and ``eco`` hold
the three flops named above and no other new flop. Between two of these runs
ABC maps some 2,300 to 3,300 cells of unchanged logic differently, so the
totals differ by more than the ECOs add, and ``eco2`` even comes out smaller.
Synthesized alone with the RVT cells of the slow corner, ``odp_bank_arb`` grows
from 215 to 222 cells (28 for four banks), ``odp_miss_decide`` from 2,658 to
2,666 and ``odp_regs`` from 773 to 779, which with the core copy of PARK_OFF
puts the two ECOs at about 30 and 15 cells, well inside 200 each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - Cells
     - Flops
     - SLVT share
   * - base
     - 108,755
     - 23,820
     - 12.8%
   * - ``eco1``
     - 108,860
     - 23,820
     - 11.0%
   * - ``eco2``
     - 108,702
     - 23,823
     - 12.0%
   * - ``eco``
     - 108,809
     - 23,823
     - 12.2%

The ECO stage
~~~~~~~~~~~~~

An ECO is built by one make target on the routed database it starts from:
``make eco VARIANT=eco1`` and ``make eco VARIANT=eco2`` start from the
routed base, and ``make eco VARIANT=eco`` runs ECO 2 on the routed ``eco1``,
each from the routed database ahead of its threshold swap
(``6_1_routed.odb``). The stage copies its start database into the variant as
``5_9_eco_start.odb``, writes its netlist, and compares that netlist with the
revision synthesized anew in a variant of its own (``eco1_syn``, ``eco2_syn``
or ``eco_syn``). The start netlist is used rather than the base synthesis, so
that every cell the patch names exists in the database.

Registers, ports and SRAM pins keep their names from one synthesis to the
next, but gates and nets do not, and ABC maps unchanged logic differently
each time. Between r20's synthesis and the ``eco1`` synthesis, 17,796 of
26,072 endpoints have a cone of another structure, against 516 whose
function changed. The cones are therefore compared by function. Both
netlists are simulated on the same random patterns, in which every register
output, input port and SRAM output takes values chosen by its name, and an
endpoint (a register's D, an output port, an SRAM or clock gate input) whose
values differ has changed. A change that needs an INVALIDATE at the head of a
host queue and a pipe asking at the same time shows in about 60 of 3,072
random patterns, so 2,048 more patterns are mined near those where the two
netlists differ.

Within the changed cones, each net of the ECO netlist is paired with the
base net that has its values wherever the endpoints it reaches agree. A pair
whose values differ is a possible cut. Cuts are tried from the nets that
reach the most changed endpoints down, and a cut is kept if no other endpoint
moves with it and the changed ones come nearer to the ECO netlist. At each
cut the base net gets a new driver, a copy of the ECO logic for it, built
down to nets whose values the base already has. An endpoint that no cut mends
takes its whole ECO cone. New registers are copied with the cone at their D
input.

The edit removes the fill, adds the patch cells, gives each cut net its new
driver, and removes every cell that then drives nothing. Hold and repair
buffers that serve one endpoint alone stay, and the patch feeds the first of
them. Each new cell is placed at the mean of the cells it connects to (a
buffer or strong inverter of the patch beside the patch gate that drives it)
and legalized while every other cell is locked, so no old cell moves, except
where the setup repair of ECO 1 below resizes one. A new
register is a scan flop. It joins the nearest leaf of its own clock that
stays within 24 clock pins with it (see "Clocking"), takes the scan enable of
its nearest partner on that clock, and enters that partner's chain directly
after it, on the same leaf where it can.
The route step first removes, wires and all, every net that the edit left
without a pin: the sweep of dead gates takes a gate out once nothing reads it,
and a net that only such a gate drove keeps its old wires, which the detailed
router reports as violations that no pass clears (run record e09: 3 on one
such net after 46 passes; the edit of ``eco`` left 48 such nets, that of
``eco2`` 43). It then destroys the wires of every net that the edit touched, gives
those nets new global routes, and runs the detailed router with the flow's
settings. Every other net keeps its wires and its guides, so that the router
can take up an old net where it meets a new cell. With the guides of the
other nets cleared, such a net stays as it is, and ECO 2's route on r23's
final database stalled at 234 violations from its third pass on (run record
e06). The router's first pass visits the whole die however few nets it
routes, and held 44 to 46 GB at 10 threads. The detailed route runs in sessions of its own from
the database that the route step writes. When one stops with DRT-1231, a pin
without an access point on a net that the edit did not touch, the nets of the
pins it names lose their wires and get new global routes, and the next
session routes again, up to four attempts in all
(``flow/scripts/detail_route_retry.tcl``; the incremental route repair uses
the same procedure). It then fills the rows again, and fails if any net is
left open or the router ends with violations. The revision's own threshold
swap (see "Threshold swap"), the flow's final report and GDS steps then make
the variant's final views and GDS from the filled database, as for the base. The start database must hold the wires as the router wrote them.
``extract_parasitics`` rewrites each wire as one path through its vias and
drops the min-area patches, and the router reads such wires as broken, so it
took up every net of the design in the first trials (run record "ECO stage
trials") and in the route repair of run r23. Since run r23 the flow writes
each routed database before it extracts, and the route step splits any wire
that an extraction left back into segments and vias first.

Two checks of the stage's own run at its end, each with a self-test on a bad
input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it holds
   * - ``make eco-check``
     - every endpoint of the new netlist computes what the ECO synthesis
       computes, over fresh random and mined patterns; the netlist without the
       ECO must fail (``eco-check-selftest``)
   * - ``make eco-frozen``
     - the macros' places and every shape of the power grid are those of the
       start database; the start with one SRAM moved by a site and one grid
       stripe removed must fail (``eco-frozen-selftest``)

The sign-off's frozen check covers pins, outline, ports and the clock tree
but not macros or the grid, hence the second check.

Both the cone comparison and ``eco-check`` compare by random simulation, and
that misses a change that shows only under rare values. On the ECO 2 route of
r23's final database (run record e06) ``eco-check`` passed, while sign-off's
``equiv`` found ``hrdata[1]`` (the read-back of CTRL[1]) and
``u_cdc.config_word_data[1]`` different from the ECO synthesis, and
``gatesim`` read CTRL[1] as 0 after a write of PARK_OFF. ``eco-check`` is
therefore no proof: sign-off's ``equiv`` on the edit (``-D
stage=5_9_eco_edit``) is the gate before the route. Points that it finds
different go into ``eco/TAG.differs``, and the cone comparison then gives
each of them its whole ECO cone: the cone is copied down to registers and
ports, with none of the cuts or equal base nets that the random patterns
chose, since those patterns are the ones that missed the point. A first
version still let the cone read a cut (72 gates and 3 registers); its edit
stopped in placement, and with a buffer placed from its neighbours it left
``u_cdc.config_word_data[1]`` on the old function and made a loop, both
found by ``equiv`` on the edit. With the whole copy the ECO 2 patch on r27's
clock-tree database has 127 gates and 3 registers (130 cells added, 51
removed), and ``equiv`` and ``rtl`` pass on the edit (run record e07). The
``rtl`` failure of e06 (40 registers, and the 256 registers of
``u_park.wait_for_q`` left unpaired by name) did not come back once the patch
was right. The sign-off variants
``eco1``, ``eco2`` and ``eco`` keep pins, outline, ports and the clock tree
frozen against ``5_9_eco_start.odb``, name the three flops of ECO 2 as the
only new clock sinks, and hold cells added to 200 and cells moved to 1,000
as goals. ``-D stage=5_9_eco_edit`` points them at the edit before its route.
Every new netlist must also pass ``make scan-shift``.

ECO 2 is patched by the cone comparison above. ECO 1 is not, because synthesis
merges the arbiter of each bank into the logic around it, so that the base
holds no net for an entry of the priority matrix, and the comparison then cuts
in at some 450 nets downstream (3,397 gates on r20's synthesis). ECO 1 is
instead patched by request masking (``flow/scripts/eco_mask.py``), and the
base arbiter stays as it is:

- A pipe's request is masked when the host has an INVALIDATE at its head,
  its queue is not empty, and it beats the pipe under the ECO rule: the pipe
  was granted last, or its level is at or below the host's.
- Every pipe still asking then sits above the host's level and was not
  granted last, so it beats the host in the base arbiter as well, and no
  masked pipe could have beaten it. The base arbiter therefore grants what
  the ECO arbiter grants, in every state, and grants the host alone when no
  pipe is left.
- The pointer enables are held while the host term is on and no pipe request
  is left after the mask, which is when the host wins with an INVALIDATE.
  ``last_q`` takes the grant as before.

The script finds the request nets, the level and last-grant registers and
the pointer enables by their values over the random patterns, from a model of
the bank's request logic. It simulates the patched netlist against the ECO
synthesis before it writes the patch.

Synthesis does not always keep a pipe's request as a net. In the base of run
r31, 12 of the 16 requests either have no net of their own or reach the grant
on other paths as well, since the gates that read the slot's count also feed
the host's grant directly. For such a pipe the count bits are masked instead,
at every gate that reads them on the way to the grant: each of those gates is
copied with its count inputs taken from masked bits, and the copy drives its
net. Gates that feed only the count's own update keep the bare bits. The
masked request for the hold is then built from the masked count and the
bank's open term. A request net is used only where it cuts every path from
the count to the grant, which the script checks on the netlist.

Every grant passes the mask, so the mask's own delay adds to the bank's
paths into the C stage, its clock gate and the SRAM address. The host term is
therefore built from registers in every bank, even where synthesis has a net
for the INVALIDATE flag at the head, since that net comes late through the
host op decode. Two ``AO22`` gates select the slot flags by the low bit of the
read pointer, and one ``AO221`` takes the high bit and the empty count. The
four request gates of a bank lie 65 to 115 um apart, so the term is driven by
an ``INVx6`` that the edit places beside its gate, and each request gate
(``AOI221``) takes the term and the pipe's own beaten flag, which comes from
the level and last-grant registers.

Each new gate is first placed at the mean of the cells it connects to, and
each new flop beside the partner whose clock leaf it joins, so that its clock
wire stays short. Patch cells that end up driving nothing go with the base
cells they replace and are not counted as added. The edit then ends with a
repair (``ECO_REPAIR``, on unless set to 0), on the new cells and the old
cells that drive or load them, with every other cell held:

1. New gates on paths that fail with placement parasitics move onto the
   straight line between the fixed cells that bound their run on the path,
   worst path first. The mean of all neighbours pulls a gate towards early
   side inputs: ECO 2's park-off gating sat up to 80 um east of both the old
   gate that feeds it and its endpoints, so that the path into
   ``u_miss.u_decide.open_ticket`` crossed the same wire three times.
2. A net of an old cell that then reaches a new gate more than 25 um from its
   driver gets a ``BUFx4`` beside the driver for its new loads alone, so that
   its old loads keep their slew.
3. ``repair_design`` mends slew and capacitance on the nets that new cells
   drive, with every other net held. A new flop beside its clock partner may
   drive a long wire, as ``u_cdc.ctrl_level[1]`` does to the decision.
4. ``repair_timing -setup -sequence sizeup`` sizes the new and the free old
   cells. Its buffering is left out, because the resizer stops (RSZ-3006)
   when it would put a buffer in front of a held cell.

Resized old cells are legalized with the new ones and count as resized, and
as moved only where their place changes. On r23's clock stage sizing alone
took the cost of ECO 1 from 116 to 40 ps of setup (run record "ECO 1
timing"); steps 1 to 3 came later and took ECO 2's worst path on the routed
``eco1`` from -119.8 to +89.3 ps with placement parasitics (run record e12).

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - ECO
     - Method
     - Patch
     - Run
   * - ECO 1
     - request masking, host term from registers, on r23's clock stage
     - 98 gates, 30 nets driven anew, 21 old cells resized (11 moved)
     - e04
   * - ECO 1
     - request masking, on r23's placement
     - 89 gates, 30 nets driven anew
     - e03
   * - ECO 1
     - cone comparison, on r20's synthesis
     - 3,397 gates
     - e1
   * - ECO 2
     - cone comparison, on r20's synthesis
     - 53 gates, 3 flops
     - e1

On r23's placement the ECO 1 edit passes ``eco-check`` and the sign-off's
``equiv`` against the ECO synthesis, moves no cell, and takes setup on
placement parasitics from -125.5 to -227.4 ps, which the stage does not
repair (run record "ECO 1 by request masking").

RTL freeze
----------

The RTL is frozen at commit 64bd7da, the revision that run r08 took through
the clock tree to routing. The outline at the freeze is a die of 671.706 x
93.420 µm and a core of 667.386 x 89.100 µm (7.5:1), at 46.7% placed
utilization (``make check-floorplan``, r08). Run r31 changed it to a die of
642.006 x 97.740 µm and a core of 637.686 x 93.420 µm (6.8:1) of the same
area (see Outline). A later RTL change needs a
reason from a report, a review or a failing test, and is listed here.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change and reason
   * - 7652ba6
     - The park intake's port enable flop is kept apart from the other ports'
       copies. At placement synthesis had merged it with an east-end copy, and
       ``pk_tready`` missed by 64.9 ps after repair (r08).
   * - 387b762, 6ca8571, 218b5ef, dc8eb16, ebfcbc9, 9640bed, 6da82a6,
       fed429b, d65385f, f8b75d5, 28345d1, 729dbff, cdb8fb0, db6c9bb
     - The clock gate enables come from flops through a few gates, as
       described under "Clocks, resets and modes": a reset copy for each unit,
       a skid register on the replay output, and early gate conditions in the
       miss unit and the pipes. The dirty log's free entry loads in every
       cycle, so ``dirty_valid`` no longer fans out to its entries. The reason
       is the sign-off timing of run r11, setup at clock-gate enables (-363 ps
       at the slow corner, 977 failing endpoints, led by
       ``u_miss.u_covered_gate`` and the replay output gates behind
       ``rp_tready``). The testbench's figures are unchanged.
   * - 4774660, 0ccdeae, 3159eb4, 784f1c8
     - The miss table compares its lines with the intake heads a cycle
       ahead, takes a MISS notice without a search for a free entry, and
       adds the entry data of a FILL or a fill's MARK to the host op after
       its register, as described under "Misses, faults and parking". The
       reason is setup at the slow corner in the clock stage of runs r14
       and r15, ``u_miss.hostop`` and ``u_note_intake.head``: about 950 ps of
       logic from ``u_miss.host_credit`` into the host op register (-81.9 ps
       on ``hostop[53]`` during repair in r15) and about 960 ps from
       ``u_table.state`` into the notice intake head (-217.1 ps before
       repair in r14). The ports show the same transfers in the same cycles
       in all eleven runs of the testbench, and its figures are unchanged.

Measured figures
----------------

The first synthesis (run r01) and the first placement (run r02) were made at 8
banks, the later ones (runs r04, r05 and r08) at 4.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Plan's estimate
     - Measured
   * - standard cells
     - 108,755 at 4 banks (under "Cell count"), first estimated at about
       50,000
     - 121,698 at 8 banks (28,378 flops, r01); 100,960 at 4 banks (23,278
       flops, r04); 103,330 with the port slices (r05); 101,817 from
       synthesis and 99,579 placed for the merged RTL (r08), and 9,025 hold
       buffers more after the clock tree; 101,343 from synthesis and 114,045
       in the final database of the first full pass, with 9,251 hold buffers
       after the tree and 345 at global route (r11); 103,598 (23,495 flops)
       from synthesis of 7652ba6 (r12); 108,755 (23,820 flops) from
       synthesis of 0370f10 after the gate enable rework (r13)
   * - standard-cell area
     - 15,218 µm² at 4 banks, first estimated at about 7,000 µm²
     - 17,278 µm² at 8 banks (r01), 14,431 µm² at 4 (r04), 16,351 µm²
       placed (r08), 15,218 µm² from synthesis (r13)
   * - ``NUM_BANKS``
     - 8 (4 accepted)
     - 4, with eight SRAMs
   * - core outline
     - 89.1 x 582 µm
     - 89.1 x 883 µm for 8 banks (r01); 89.1 x 667.4 µm (7.5:1) for 4, die
       93.42 x 671.7 µm, 46.7% utilization placed (r04); 93.42 x 637.7 µm
       (6.8:1), die 97.74 x 642.0 µm (r31)
   * - worst setup slack at placement
     - at least -50 ps
     - -639 ps at 8 banks (r02) and -303 ps at 4 (r04), both before
       repair; -264 ps with the port slices, and -112 ps after
       ``repair_timing`` (r05); -147 ps before and -65 ps after repair for the
       merged RTL, the one endpoint beyond -50 ps being ``pk_tready``, whose
       enable flop synthesis had merged with an east-end copy (r08); with
       that flop kept, -118 ps before and +0.1 ps after repair (r09)
   * - slack of the final database (extracted, sign-off)
     - setup and hold at least 0 in both modes at every corner
     - ``func``: setup -363 ps at SS (977 endpoints, led by clock gate
       enables), -107 ps at TT, -26 ps at FF; hold -2.4 ps at SS and
       -21.7 ps at FF (387 endpoints); ``shift``: setup met, hold as in
       ``func`` (r11, first detailed-routing pass only)
   * - ``hit_latency_cycles``
     - 6, or 7 with a verdict register
     - 9 (testbench, ``workload`` run), with a slice at each end of the
       verdict's run to the east edge and the judgement registered
   * - ``placements_per_ns``
     - 1.6 to 2.0, less the faults of the walk
     - 1.287 at 4 banks, the lowest of the eight windows of the bench's
       ``workload`` run on RTL 2dc7607 (goal 1.33, not met); 1.200 to 1.327
       at 4 banks and 1.220 to 1.369 at 8 over seeds 1 to 40
   * - wires over the west bank pair
     - about 1,030 of 1,510 tracks at 4 banks
     - 916 nets, 56% of the tracks (r04); over the first park pair 1,287
       nets, 79%, where global routing overflows (4,249 segments, r04)
