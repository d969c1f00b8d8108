Campion-DCP interface
=====================

Campion-DCP predicts, for every read that reaches one four-channel DDR5
controller, whether the other socket can hold the line. This document gives
what is seen at the ports and registers of ``dcp_top`` and at the boundary of
the hardened ``dcp_slice``. It is written so that a testbench can be built from
it alone. Every figure that verification needs is given here once.

Addresses and fields
--------------------

Physical addresses are 44 bits. A line is 64 bytes and a region 1 KB.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - line address
     - PA[43:6] (38 bits)
     - every request, snoop and completion
   * - channel
     - PA[11:10]
     - slice that owns the line (slice ``N`` serves ``chN_``)
   * - set
     - PA[19:12] (8 bits)
     - directory-cache set
   * - tag
     - PA[43:20] (24 bits)
     - directory-cache tag
   * - line in region
     - PA[9:6] (4 bits)
     - one of the 16 line states of an entry
   * - channel line address
     - PA[43:12] and PA[9:6] (36 bits, in that order)
     - ``chN_`` ports, which leave out the channel bits

Directory states use two bits.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - I
     - memory-owned, the other socket holds no copy
   * - 1
     - S
     - the other socket may hold a clean copy
   * - 2
     - A
     - the other socket may own the line
   * - 3
     - unknown (cache only)
     - not yet known. In DRAM the code is reserved and is read as A

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - controller clock, 900 MHz (1111 ps)
   * - ``rst_n``
     - controller-domain reset, active low, asynchronous assertion
   * - ``hclk``
     - fabric clock for AHB-Lite, 600 MHz (1666 ps), asynchronous to ``clk``
   * - ``hresetn``
     - fabric-domain reset, active low, asynchronous assertion

``rst_n`` resets the controller domain: slices, distributor, snoop tracker,
completion arbiter and counters. The mesh stop, the channel schedulers and the
link controller share it and are reset with the block. Everything in flight is
discarded, directory writes still in the writeback queue included, and credits
restart at their reset counts. From the first rising
edge of ``clk`` after ``rst_n`` falls until two ``clk`` cycles after it rises,
every ready output is 0, every valid output is 0, every credit output is 0 and
every valid input is ignored. The resets are synchronous inside the block, so
outputs change at that first edge, not at the fall itself. After
that each slice writes all 256 sets of its directory cache invalid, which takes
256 cycles. Requests are taken into the five-entry slice request queues during
this walk but are processed only after it. A request presented in the first
cycle after ``rst_n`` rises waits until the ready of its class is 1. No credit
pulse is sent for the reset counts, because both sides start from them.

The link port registers take ``rst_n`` through one more register than the
tracker behind them. ``link_rsp_valid`` and ``link_snp_credit`` are therefore
ignored up to and including the third rising edge of ``clk`` after ``rst_n``
rises, and are taken from the fourth. The counters also take ``rst_n``
through a register of their own, so they are cleared from the second rising
edge of ``clk`` after ``rst_n`` falls and count again one cycle after the rest
of the controller domain. ``hresetn`` does not clear them.

``hresetn`` resets only the AHB-Lite slave and its registers. The controller
domain keeps running, and its copies of the control registers keep their
values until the handshake after the reset loads them again. While
``hresetn`` is low and for two ``hclk`` cycles after it rises,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY, ``ahb_hrdata`` is 0 and no
transfer is taken. The fabric must not select the slave in that time. From the
next cycle transfers are answered as usual.

The controller reset is also passed into the ``hclk`` domain. Its assertion is
taken asynchronously into a reset synchronizer and then through two more
``hclk`` flops before the slave uses it, so the slave sees it as an ordinary
synchronous signal within four ``hclk`` cycles. While it is seen, an access to
a controller-domain register gets an ERROR response at once. Because it is
seen up to four ``hclk`` cycles late, such an access may also get ERROR in the
first four ``hclk`` cycles after ``rst_n`` rises. An access that is waiting for
its handshake when ``rst_n`` falls ends within 12 ``hclk`` cycles with OKAY or
ERROR. Its write may or may not have taken effect, and the data of a read is
then not defined. The same applies the other way round: ``hresetn`` reaches
the ``clk`` side of the handshakes through a synchronizer and two ``clk``
flops.

After either reset ends, every control value is loaded again from the ``hclk``
registers into the controller domain, and both halves of every handshake
synchronizer are cleared by either reset. After ``rst_n`` the values are
loaded before the initialization walk ends, so every request processed after
the reset sees the current ``CTRL``.

``rst_n`` clears ``ECC_INJECT.arm`` together with any injection armed in a
slice. ``hresetn`` clears ``ECC_INJECT``, but an injection already passed to a
slice still happens on that slice's next entry written. An injection armed
within 12 ``hclk`` cycles before ``hresetn`` falls may or may not happen.

Ports of dcp_top
----------------

Valid/ready ports transfer a word in a cycle where both are 1. A valid output
stays 1 with its data unchanged until it is accepted, except through
``rst_n``. Credit ports are described with the link.

``mesh_req_`` has a ready for each class of request. A request of the other
socket (``RMT_RD_SHARED``, ``RMT_RD_OWN``, ``RMT_WRITEBACK``) is taken in a
cycle where ``mesh_req_valid`` and ``mesh_req_remote_ready`` are 1, and any
other opcode where ``mesh_req_valid`` and ``mesh_req_ready`` are 1. The mesh
stop keeps valid and data unchanged until the request is taken, except that
while the ready of the offered request's class is 0 it may offer a request of
the other class instead.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``mesh_req_valid``, ``mesh_req_ready``, ``mesh_req_data``
     - in, out, in
     - 1, 1, 96
     - north
     - request from the mesh stop. ``mesh_req_ready`` comes from a register
       and takes opcodes 0, 1 and 5 to 7
   * - ``mesh_req_remote_ready``
     - out
     - 1
     - north
     - ready for the other socket's requests on ``mesh_req_`` (opcodes 2 to
       4). It comes from a register
   * - ``mesh_cpl_valid``, ``mesh_cpl_ready``, ``mesh_cpl_data``
     - out, in, out
     - 1, 1, 80
     - north
     - completion to the mesh stop
   * - ``chN_rd_valid``, ``chN_rd_ready``, ``chN_rd_data``
     - out, in, out
     - 1, 1, 42
     - south
     - read command to the channel scheduler of channel ``N``
   * - ``chN_dw_valid``, ``chN_dw_ready``, ``chN_dw_data``
     - out, in, out
     - 1, 1, 38
     - south
     - directory write to channel ``N``
   * - ``chN_dir_valid``, ``chN_dir_ready``, ``chN_dir_data``
     - in, out, in
     - 1, 1, 43
     - south
     - directory bits returned with the data of a read
   * - ``link_snp_valid``, ``link_snp_data``, ``link_snp_credit``
     - out, out, in
     - 1, 46, 1
     - west
     - snoop to the other socket
   * - ``link_rsp_valid``, ``link_rsp_data``, ``link_rsp_credit``
     - in, in, out
     - 1, 9, 1
     - west
     - snoop response from the other socket
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - north
     - AHB-Lite slave inputs on ``hclk``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - north
     - AHB-Lite slave outputs on ``hclk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan shift enable and test mode. Both are 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - north
     - scan chains. Chains 0 to 15 run through slice ``c / 4`` and are
       clocked by ``clk``. Chain 16 holds the ``hclk`` registers

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of ``mesh_req_data``
     - field
   * - [95:93]
     - opcode
   * - [92:55]
     - line address PA[43:6]
   * - [54:47]
     - source identifier
   * - [46:35]
     - transaction identifier
   * - [34:0]
     - context, returned unchanged

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - from
     - action
   * - 0
     - ``RD_SHARED``
     - this socket
     - read. Predicted if the rules below allow, else read and snoop
       (shared type)
   * - 1
     - ``RD_OWN``
     - this socket
     - read for ownership. Predicted if the rules allow, else read and
       snoop (invalidating type)
   * - 2
     - ``RMT_RD_SHARED``
     - other socket
     - read with no snoop. The line becomes S, or stays A if it is A (a
       cached 3 is not A)
   * - 3
     - ``RMT_RD_OWN``
     - other socket
     - read with no snoop. The line becomes A
   * - 4
     - ``RMT_WRITEBACK``
     - other socket
     - the other socket has written the line back and holds no copy. No read.
       The line becomes I
   * - 5 to 7
     - reserved
     -
     - completed at once with outcome ``REJECTED``. No read, snoop or update

Completion
~~~~~~~~~~

Every request gets exactly one completion.

.. list-table::
   :header-rows: 1

   * - bits of ``mesh_cpl_data``
     - field
   * - [79:77]
     - opcode of the request
   * - [76:69]
     - source identifier
   * - [68:57]
     - transaction identifier
   * - [56:22]
     - context
   * - [21:20]
     - channel of the read
   * - [19:15]
     - read tag of the read
   * - [14:13]
     - outcome
   * - [12:11]
     - final directory state of the line, as written to the cache by the
       request or its response. It is free where neither wrote the cache
   * - [10:4]
     - snoop identifier of the last snoop sent for the read, 0 if none.
       Identifier 0 is also a valid identifier, so whether a snoop was sent
       follows from the opcode and bits [3] and [2]
   * - [3]
     - predicted: the read left with no snoop
   * - [2]
     - replayed: a snoop was sent for a predicted read
   * - [1]
     - reissued: the read was sent to DRAM a second time
   * - [0]
     - ECC: the lookup of this request found a corrected or uncorrectable
       error in the entry it read from the SRAM

.. list-table::
   :header-rows: 1

   * - outcome
     - name
     - meaning
   * - 0
     - ``RELEASED``
     - the memory data held under channel and read tag is released to the
       requester
   * - 1
     - ``SNOOP_DATA``
     - the snoop forwarded the data. The memory data under channel and read
       tag is dropped
   * - 2
     - ``NO_DATA``
     - no read was made (``RMT_WRITEBACK``). Channel, read tag and snoop
       identifier are 0
   * - 3
     - ``REJECTED``
     - reserved opcode. Channel, read tag and snoop identifier are 0

For a read, the channel and read tag name the memory data that the outcome
concerns. The read tag stays allocated until the completion has been accepted
on ``mesh_cpl_`` and the directory bits of every read issued under it have
returned, so a tag is never named by two reads in flight.

Read command, directory write, directory return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - field
   * - ``chN_rd_data``
     - [41]
     - predicted
   * -
     - [40:36]
     - read tag (0 to 31)
   * -
     - [35:0]
     - channel line address
   * - ``chN_dw_data``
     - [37:36]
     - directory state (I, S or A)
   * -
     - [35:0]
     - channel line address
   * - ``chN_dir_data``
     - [42:41]
     - directory bits as stored in DRAM
   * -
     - [40:36]
     - read tag
   * -
     - [35:0]
     - channel line address

The channel scheduler must keep these rules, and the testbench's DRAM model
does.

- Every accepted read returns its directory bits on ``chN_dir_``, with the read
  tag and line address of the read, after any delay and in any order.
- A read accepted after a directory write to the same line was accepted
  returns the written bits. A write and a read accepted in one cycle are
  ordered write first.
- A read accepted under a read tag that already has memory data waiting
  replaces that data (this happens only for a reissued read).
- The scheduler must take directory writes without waiting for
  ``chN_dir_ready``.

Snoop and response
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - field
   * - ``link_snp_data``
     - [45:39]
     - snoop identifier
   * -
     - [38:1]
     - line address
   * -
     - [0]
     - type: 0 shared (the other socket may keep a clean copy), 1
       invalidating
   * - ``link_rsp_data``
     - [8:2]
     - snoop identifier
   * -
     - [1:0]
     - result

.. list-table::
   :header-rows: 1

   * - result
     - name
     - final state
   * - 0
     - ``NO_COPY``
     - I
   * - 1
     - ``CLEAN_KEPT``
     - S
   * - 2
     - ``FORWARDED``
     - I
   * - 3
     - ``FORWARDED_KEPT``
     - S

Results 1 and 3 are allowed only for a shared snoop. An invalidating snoop
answered with them is taken as S.

The link is credit-based in both directions. After ``rst_n`` the block holds
16 snoop credits. It spends one for each snoop it sends, and the partner
returns one by a one-cycle pulse on ``link_snp_credit``. The partner holds 8
response credits after ``rst_n``, and the block returns one by a one-cycle
pulse on ``link_rsp_credit`` each time it frees a response buffer entry.
Responses are always taken and never wait for a request.

Both directions pass a register at the link pins and a second one next to the
tracker, which gives these latencies.

.. list-table::
   :header-rows: 1

   * - event in cycle ``n``
     - result
   * - the tracker grants a snoop and spends a snoop credit
     - the snoop is valid on ``link_snp_`` in cycle ``n + 3``
   * - ``link_snp_credit`` pulses
     - a snoop waiting for the credit is granted in cycle ``n + 3`` and
       leaves in cycle ``n + 6``
   * - ``link_rsp_valid`` is 1
     - the tracker takes the response in cycle ``n + 2``. The
       ``link_rsp_credit`` pulse that returns its entry comes in cycle
       ``n + 5`` at the earliest

The link controller of the other socket must keep these rules. Without
them a local read can be released while the other socket takes M, and a
response can lower the directory below the copy that the other socket holds.

- A snoop of a line on which its own ``RMT_RD_SHARED`` or ``RMT_RD_OWN`` is
  open is held until that read's data has arrived, and is then answered from
  the new state. Snoops are not held for its ``RMT_WRITEBACK``.
- Dirty data is in DRAM before the request or response that reports it
  arrives: written-back data before its ``RMT_WRITEBACK`` reaches
  ``mesh_req_``, and the data of ``FORWARDED`` or ``FORWARDED_KEPT`` from a
  modified copy before its response reaches ``link_rsp_``.

Protocol rules
--------------

A read is predicted when all of these hold in its decide stage:

- its lookup hits with line state I,
- no conflict-table entry and no writeback-queue entry holds its line,
- a conflict-table entry is free,
- prediction is enabled (``CTRL.predict_enable``).

A predicted read leaves on ``chN_rd_`` with ``predicted`` set and no snoop, and
takes a conflict-table entry. Every other local read sends its snoop beside the
read and completes on the response. Remote reads and writebacks send no snoop.

Stale reads. A local read is stale if its lookup or the writeback queue showed
its line in A when it passed the decide stage, or if the directory bits of its
first read return A (code 2 or 3). A predicted read can only become stale
through its bits. The response to a read's snoop then completes it:

- ``FORWARDED`` and ``FORWARDED_KEPT`` give ``SNOOP_DATA``.
- ``NO_COPY`` and ``CLEAN_KEPT`` give ``RELEASED`` if the read is not stale.
  A stale read is issued again under the same read tag once the directory bits
  of its first read have returned, and completes with ``RELEASED`` and
  ``reissued`` set when the bits of the second read return.
- A response without data that arrives before the bits of the first read waits
  for them. The bits then decide between ``RELEASED`` and a second read as
  above, and the completion carries the snoop identifier of that response.

Conflict table. Each entry holds a predicted read in flight: its line, read
tag, a replayed flag, a superseded flag and a generation bit.

- A request of any opcode other than a reserved one whose line matches a
  valid entry in the decide stage makes that entry replay its snoop, once. The request itself is then not
  predicted.
- A snoop leaving the slice for another read of the same line does the same. A
  replay never matches its own entry.
- An ``RMT_RD_SHARED``, ``RMT_RD_OWN`` or ``RMT_WRITEBACK`` that matches an
  entry marks it superseded, as for unpredicted reads below, so the response to
  its replay updates neither the cache nor DRAM.
- Directory bits returning I for an entry that has not replayed complete it
  with ``RELEASED``. Bits returning S or A make it replay.
- A replay waits in its entry until the slice's snoop queue has a place that
  no operation in flight has reserved. It is then sent ahead of requests, but
  no operation waits for it, and no snoop place is reserved for a replay
  when directory bits or requests issue.
- Once an entry has replayed, only its response completes it, by the stale
  rule above.
- An entry is freed only when its completion has been sent, its directory bits
  have returned and every snoop sent for it has been answered. Its generation
  bit then flips. Responses carry the generation, and one that does not match
  is dropped.

Unpredicted reads. Each local read that sends a snoop keeps its line in the
read table under its read tag until the tag is freed. An ``RMT_RD_SHARED``,
``RMT_RD_OWN`` or ``RMT_WRITEBACK`` of the line that passes the decide stage
after the snoop was sent marks the read as superseded. The directory update of
a superseded read's response is discarded, because the remote request's own
update is newer.

Directory updates. The state of a request of the other socket, or of a matched
response that is not superseded, enters the writeback queue, also where it
leaves the cached state as it is, because the cached state can come from bits
that DRAM returned before a later directory write of the line. An update that
changes the cached state also writes the directory cache. The queue holds 16
lines, merges a new state into a waiting entry of the same line, and drains
oldest first on ``chN_dw_``. The oldest entry, and while ``chN_dw_valid`` is 1
also the entry behind it, may already be loaded for the port, so an update of
their line takes a new entry. An entry stays in the queue, and blocks
prediction of its line, until ``chN_dw_`` accepts it.

Fills. Directory bits returning from DRAM write the line's state into the cache
only where the cached state is unknown, and are dropped while the writeback
queue holds the line. A fill never enters the writeback queue. A returned code
of 3 is taken as A. Bits read before a later directory write of the line can
still fill once that write has left the queue, so the cache may hold a state
older than DRAM's. Since every update reaches DRAM, such a state costs a snoop
or a replay, never data. A region that is not cached takes the lowest-numbered
invalid way, else the way that the tree pseudo-LRU names, and its other line
states are unknown. An update on a region miss takes a way as a fill does, with
the other line states unknown. A request of this socket that misses takes no
way. Every request, response or return that hits or writes a region makes its
way the most recently used.

Order where requests meet
-------------------------

- Requests of one socket to one channel are decided in their order of arrival
  at ``mesh_req_``. Once in its slice's input queue, a request of the other
  socket (``RMT_*``) never waits behind a request of this socket, and may be
  decided ahead of one that arrived before it, also on the same line. A
  request of this socket is never decided ahead of an earlier request of the
  other socket to its channel. Requests to different channels have no order
  between them.
- Requests of the other socket are taken against ``mesh_req_remote_ready``,
  so they never wait at ``mesh_req_`` behind this socket's. The distributor
  holds them in one four-deep queue for all channels, in their order of
  arrival, so one can wait behind an earlier one whose slice has no credit
  free, and a request of this socket to its channel waits with it.
- Completions for one channel leave in no fixed order: a completion is sent
  when its outcome is known.
- Directory writes of one line leave on ``chN_dw_`` in the order of their
  updates, merged where the queue still holds the line. The last state written
  is the newest update.
- Responses and directory returns are taken ahead of requests at the issue
  stage. A response and a request on the same line in one cycle: the response
  is processed first. A response and a directory return in one cycle: the
  response is processed first.
- Sixteen requests to one region in consecutive cycles are processed at one per
  cycle when no output is refused.
- An operation waits at the issue stage while an output queue slot, a
  writeback queue entry or a read tag that it may need is taken (32 read tags
  per slice). A read of this socket also waits while only one read tag is
  free, because the last one is kept for the other socket's reads. Later
  requests of this socket to that channel wait behind it, in the slice's
  request queue and then in the distributor's queue for that slice, and
  ``mesh_req_ready`` falls once such a queue is full. A request of the other
  socket passes them: it has its own ready, its own queue in the distributor
  and the slice's last request credit, and the slice's queue offers it first.
  Nothing is dropped.
- A snoop waits in the tracker while no snoop identifier or snoop credit is
  free. Nothing is dropped.
- A request that reaches its decide stage within 12 ``hclk`` cycles after a
  write to ``CTRL`` may see either value of ``predict_enable``.
- Each slice keeps corrected copies of four sets, all four ways each. A read
  or write of a set that it does not hold takes the next copy in turn,
  passing over a set that an operation in issue or read still needs; a read
  or write of a held set leaves the copies' order as it is. A lookup of a
  held set may take that copy instead of reading the SRAM. It then reports no
  ECC error, even where the SRAM holds an injected one. To see an injection,
  a test looks the entry up after its slice has read or written four
  different sets that it did not hold, with no operation on the entry's set
  in between.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:2]``. Word accesses only: a transfer with
``ahb_hsize`` other than 2 gets an ERROR response. ``ahb_hburst`` and
``ahb_hprot`` are not used: every burst beat is taken as a single transfer.
An unmapped address gets ERROR. Controller-domain registers answer after a
handshake of at most 12 ``hclk`` cycles, with ``ahb_hreadyout`` low while they
wait, and answer ERROR at once while the controller domain is in reset: the
first data-phase cycle is already the first cycle of the two-cycle ERROR
response. A write to ``ECC_INJECT`` while its arm bit is 1 gets ERROR and
changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - hclk
     - 0x44435001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - hclk
     - 0x1
     - [0] ``predict_enable``
   * - 0x008
     - ``ECC_INJECT``
     - RW
     - hclk
     - 0x0
     - [0] arm, [1] double (0 flips one bit, 1 flips two), [3:2] slice,
       [9:4] bit position. Writing arm = 1 flips bit ``position`` (and
       ``position + 1`` modulo 64 if double) of the next entry written by that
       slice. Arm reads 1 until that write has happened
   * - 0x00C
     - ``STATUS``
     - R
     - hclk
     - 0x0
     - [0] controller domain in reset, [1] injection armed
   * - 0x010
     - ``CNT_REQUESTS``
     - R
     - clk
     - 0
     - requests accepted on ``mesh_req_``
   * - 0x014
     - ``CNT_PREDICTED``
     - R
     - clk
     - 0
     - reads sent with no snoop
   * - 0x018
     - ``CNT_REPLAYS``
     - R
     - clk
     - 0
     - snoops replayed for predicted reads
   * - 0x01C
     - ``CNT_REISSUES``
     - R
     - clk
     - 0
     - reads issued again
   * - 0x020
     - ``CNT_SNOOPS``
     - R
     - clk
     - 0
     - snoops sent on ``link_snp_``
   * - 0x024
     - ``CNT_ECC_CORRECTED``
     - R
     - clk
     - 0
     - single-bit errors corrected in directory-cache reads
   * - 0x028
     - ``CNT_ECC_UNCORRECTABLE``
     - R
     - clk
     - 0
     - double-bit errors detected, the entry taken as invalid
   * - 0x02C
     - ``CNT_DIR_WRITES``
     - R
     - clk
     - 0
     - directory writes accepted on ``chN_dw_``

Counters are 32 bits and wrap. A write to a read-only register gets ERROR.
Bits not listed read as 0 and are ignored on write.

Boundary of dcp_slice
---------------------

All four copies are the same block. Slice ``N`` connects to ``chN_``. Every
slice input except the ready inputs goes to a register with at most a buffer
before it, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset from the top's reset fan-out
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains
   * - ``req_valid``, ``req_data``
     - in
     - 1, 96
     - request from the distributor, in ``mesh_req_data`` format
   * - ``req_credit``
     - out
     - 1
     - one pulse for each request taken at issue. The distributor holds 5
       credits after reset and sends a request of this socket only while at
       least two are left, so the last one is kept for the other socket
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 118
     - snoop response from the tracker: [117:116] result, [115:109] snoop
       identifier, [108:0] the snoop record as sent
   * - ``rsp_credit``
     - out
     - 1
     - one pulse for each response taken at issue. The tracker holds 4
       credits after reset
   * - ``snp_valid``, ``snp_ready``, ``snp_data``
     - out, in, out
     - 1, 1, 109
     - snoop record to the tracker
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 78
     - completion without its channel field: [77:20] are completion bits
       [79:22] and [19:0] are bits [19:0]
   * - ``cpl_sent``, ``cpl_sent_tag``
     - in
     - 1, 5
     - one-cycle pulse when a completion of this slice with outcome
       ``RELEASED`` or ``SNOOP_DATA`` has been accepted on ``mesh_cpl_``, with
       its read tag. The read tag is freed on this pulse, not when the slice
       hands the completion to the arbiter, because a new read under the tag
       would replace memory data that the completion still names
   * - ``rd_``, ``dw_``, ``dir_``
     - as ``chN_``
     -
     - channel ports
   * - ``ctl_predict_enable``
     - in
     - 1
     - controller-domain copy of ``CTRL.predict_enable``
   * - ``ecc_inject_valid``, ``ecc_inject_double``, ``ecc_inject_bit``
     - in
     - 1, 1, 6
     - one-cycle pulse that arms an injection into the next entry written
   * - ``evt_predicted``, ``evt_replay``, ``evt_reissue``,
       ``evt_ecc_corrected``, ``evt_ecc_uncorrectable``, ``evt_ecc_injected``
     - out
     - 1 each
     - one-cycle event pulses for the counters and ``ECC_INJECT.arm``

.. list-table::
   :header-rows: 1

   * - bits of the snoop record
     - field
   * - [108:106]
     - opcode
   * - [105:68]
     - line address
   * - [67:63]
     - read tag
   * - [62:58]
     - conflict-table index
   * - [57]
     - conflict-table generation
   * - [56]
     - replay of a predicted read
   * - [55]
     - snoop type
   * - [54:47]
     - source identifier
   * - [46:35]
     - transaction identifier
   * - [34:0]
     - context
