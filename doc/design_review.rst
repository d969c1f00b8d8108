Campion-DCP design review
=========================

The plan was reviewed before design work by engineers who had taken no part
in it and worked only from the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. Each row below is a fault shown
with its failing case, and the plan or the interface has been fixed for every
one. Rows R11 to R16 came from a second reading of the plan, and the interface
already fixes them. Rows R17 and R18 came from recomputing the plan's budgets
while the specification was written. The last column names the testbench run,
model or check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A completion that said the memory data was released or dropped did not
       say which read it meant. With reads in flight on all four channels the
       data could not be found.
     - high
     - Every read holds a read tag of its slice until its completion.
       Completions and tracker records carry the channel and the read tag.
     - every run: channel and read tag are checked on each completion
   * - R2
     - An operation that wrote a set held it from R to W, five cycles. Sixteen
       fills or state changes on one 1 KB region (one slice, one set) ran at
       0.2 per cycle, the slice queue filled and ``mesh_req_ready`` fell for
       every channel.
     - high
     - Operations on one set issue back to back. D takes the newest entries
       from the W register or the entry buffer and repeats the tag compare for
       every way written after its read.
     - region16, model/dcp_pipeline.m
   * - R3
     - The single-port SRAMs could not carry 0.25 lookups and 0.5 directory
       writes per cycle in a slice when every write was a separate
       read-modify-write: 0.25 + 2 x 0.5 = 1.25 port cycles per cycle.
     - high
     - A request writes its update in its own pass, and an entry buffer serves
       fills and response updates without a read. The plan derives the port
       use as 0.5 + 0.75 / n for runs of n lines, under 80% for runs of three
       or more. Random lines at the full write rate are outside the
       specification's load.
     - workload, dirwrite
   * - R4
     - Nothing after I could stall, yet every output can be refused (tracker
       arbitration, ``chN_rd_ready`` low, a full writeback queue while
       ``chN_dw_ready`` is low). A command, snoop or directory write was
       overwritten and its read never completed. Holding response updates
       behind a waiting snoop also closed a loop through the link partner's
       credits.
     - high
     - Output queues for read commands, snoops and completions, with every
       slot an operation may need reserved at I. Responses and directory
       returns go first at I and never wait behind a request
       that waits for a snoop slot or a link credit. A replay waits in the
       conflict table for a free snoop place and holds up nothing at I.
     - backpressure, model/dcp_pipeline.m, model/dcp_messages.m
   * - R5
     - The transfer from the distributor to a slice lost a request that I did
       not take, because the registered ready came back a cycle late and the
       next request had already left.
     - high
     - Credit-based transport: a five-entry request queue in each slice and five
       credits per slice in the distributor, one returned for each request
       taken at I.
     - region16, backpressure
   * - R6
     - The replay rules lost data or looped. Dropping the memory data and
       replaying the snoop left a read with no data when the response carried
       none. A replayed snoop matched its own entry and replayed again. A
       request met an entry twice and completed it twice.
     - high
     - The memory data is held until the response: dropped on forwarded data,
       released on none, and the read issued again when it is stale (its bits
       returned A). An entry replays at most once and never matches its own
       replay. A request is compared once, in D, and responses carry a
       generation bit.
     - conflicts, stale, late_response, model/dcp_messages.m
   * - R7
     - ``rst_n`` alone in mid-traffic broke the link. The partner kept sending
       responses against old credits, and a late response could complete a
       reused snoop identifier.
     - high
     - ``rst_n`` is the controller-domain reset that the mesh stop, the channel
       schedulers and the link controller also use, so they are reset with the
       block. Work in flight is discarded, inputs are ignored and credits
       restart at their reset counts.
     - reset_ctrl
   * - R8
     - An AHB access during the controller reset waited forever on a handshake
       that the ``clk`` half never answered. AHB-Lite has no time-out.
     - high
     - The controller reset is passed into ``hclk``, and controller-domain
       registers answer ERROR at once while it is seen. Control values are
       loaded again after either reset, and either reset clears both halves of
       every handshake.
     - reset_ctrl, reset_fabric
   * - R9
     - A stale fill overwrote a newer update. A read's directory bits came back
       after a remote read for ownership had written A and its directory write
       had drained, and the fill wrote I over A.
     - medium
     - A fill writes only unknown line states and is dropped while the
       writeback queue holds its line. Every update enters the writeback
       queue, also one that leaves the cached state as it is, so DRAM always
       receives it. The case that remains after an eviction, a cached state
       older than DRAM's, costs a snoop or a replay, never data, because
       every prediction is checked against the returned bits.
     - stale, stale_fill, model/dcp_messages.m
   * - R10
     - The outline was about 6.2 to 6.4:1 rather than 7:1, and a 46 um top
       core held the tracker SRAMs and most of 15,000 cells at about 63%,
       with every slice bus ending there.
     - medium
     - The top core widens to about 100 um at about 30% utilization, and the
       strip becomes about 700 x 100 um.
     - CI floorplan check
   * - R11
     - An unpredicted read crossed a writeback from the other socket. The
       snoop found no copy, but DRAM had served the read before the written
       data arrived, and the stale memory data was released.
     - high
     - A read is stale if its lookup or the writeback queue showed A in D, or
       its first bits return A. A response without data to a stale read sends
       the read again once those bits are back, and one that arrives before the
       bits waits for them. Marking reads on the writeback failed when the
       response overtook the ``RMT_WRITEBACK``.
     - stale, conflicts, backpressure, model/dcp_messages.m
   * - R12
     - A late snoop response wrote its ownership state over a newer one set by
       a remote request on the same line, in the cache and through the
       writeback queue in DRAM.
     - high
     - A remote request of the line that passes D after the snoop marks the
       read as superseded, and the response's directory update is discarded.
     - stale (with the end-of-run directory check), model/dcp_messages.m
   * - R13
     - A read tag was freed at the completion while a DRAM read under it was
       still outstanding. The next read under that tag had its memory data
       replaced, or took the old read's directory bits.
     - high
     - A read tag is freed only when the completion has been sent and every
       read issued under it has returned its directory bits.
     - stale, and the tag check of every run
   * - R14
     - Checking a prediction relied on a read that follows a directory write
       to the same line returning the written bits. The channel interface did
       not state this order.
     - high
     - The channel rule is stated (a later read returns the written bits, and
       a write and a read accepted in one cycle are ordered write first). A
       writeback queue entry blocks prediction of its line until ``chN_dw_``
       accepts it.
     - stale, model/dcp_messages.m
   * - R15
     - A foreign reset, asserted asynchronously, reached logic that was still
       running on the other clock and could change its state between edges.
     - high
     - Each foreign reset passes two ordinary flops in the receiving domain
       after its reset synchronizer, so the logic sees a synchronous signal.
     - reset_ctrl, reset_fabric (AHB monitor)
   * - R16
     - With a one-bit generation, an entry freed and reused twice while a
       response was late had the same generation again, and the late response
       completed the wrong predicted read.
     - high
     - A conflict-table entry is freed only when every snoop sent for it has
       been answered.
     - late_response, model/dcp_messages.m
   * - R17
     - Sixteen state-changing requests on one region in consecutive cycles
       need sixteen reads and sixteen writes of the same single-port SRAMs.
       With a read for every request and every write blocking issue, the slice
       takes at most one such request every two cycles, against one per cycle
       in the interface.
     - high
     - An operation whose set is held by an older operation in R to W, or by
       the entry buffer, skips the SRAM read and is not stalled by a write in
       W.
     - region16, model/dcp_pipeline.m
   * - R18
     - The slice's storage (about 9,100 bits in scan flops at 24 table
       entries) takes about 3,300 um2. With the SRAMs this fills more than 52%
       of the planned 134 x 89 um core, which allows about 4,000 flops.
     - medium
     - The outline is set at RTL freeze from the first synthesis at 52% and
       1.5:1 (about 148 x 98 um at the counted storage), and the strip grows in
       both directions, keeping 7:1. The entry buffer and the conflict-table
       payload are the stores to cut if the strip must stay 100 um high.
     - first synthesis, CI floorplan check
   * - R19
     - Forty-eight reads of one line from this socket, then the other
       socket's ``RMT_RD_SHARED`` of it, whose link controller holds the
       reads' snoops. The reads take 31 read tags, the rest fill the slice's
       queue and the distributor's, ``mesh_req_ready`` stays 0 and the
       ``RMT_RD_SHARED`` is never taken, so no request completes.
     - high
     - The other socket's requests have a ready of their own on
       ``mesh_req_``, one queue in the distributor and the slice's last
       request credit.
     - remote_behind_local (run within conflicts), model/dcp_messages.m

Budgets that were recomputed and hold: two SRAMs stacked in the slice height
(86 of 89 um), SRAM pins on M4 facing the centre, the one-cycle transport
(about 380 ps for 300 um), the port budgets of both levels, the 7-cycle hit
latency, the four-credit loops and the IR-drop split. The conflict-table loop
misses the period in RVT alone (about 93 ps at 24 entries and 140 ps at 32),
which entry clock gates and LVT on its cone close within the 32% SLVT limit.
M6 over the inner edges of slices 1 and 2 carries about 930 nets on 1,421
tracks, which fits but is checked in the top's global route. ECC errors, the
initialization walk, the change between ``func`` and ``shift``, and B0's frozen
items were worked through and showed no fault.
