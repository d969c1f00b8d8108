Campion-DCP plan
================

Campion-DCP is the directory-cache predictor of one four-channel DDR5
controller in a two-socket server part. Every read that reaches the controller
is looked up in a cache of the directory bits that DRAM keeps for each line.
When the cache says that the other socket holds no copy (state I), the read
goes to DRAM with no snoop and its data is released as it arrives. In every
other case the snoop to the other socket goes out beside the read. The real
directory bits come back with the data a DRAM round trip later, and a conflict
table checks each predicted read against them.

The block is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C. It is
hierarchical: one hardened channel slice, placed four times, inside a top level
that is a long strip between the DDR PHYs (south) and the mesh (north). What is
seen at the ports and registers, including the protocol rules, is specified in
doc/interface.rst and is not repeated here.

Design
------

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - own cells
     - memories
   * - ``dcp_slice``
     - 4 times, ``u_slice0`` to ``u_slice3``, orientation R0
     - 24,000
     - 4 x ``fakeram_256x64``, one per way
   * - ``dcp_top``
     - once
     - 15,000
     - 2 x ``fakeregfile_128x64``, the snoop tracker

The block holds about 111,000 cells (4 x 24,000 + 15,000) and 18 SRAMs
(4 x 4 + 2). The conflict-table depth ``CT_ENTRIES`` is 24 in the plan and may
lie anywhere from 16 to 32. ``CT_ENTRIES`` is 16 in the delivered slice.

Top
~~~

- Distributor. A mesh request is decoded on PA[11:10] at the port, and its
  class on the opcode before the port register. The other socket's requests
  (``RMT_RD_SHARED``, ``RMT_RD_OWN``, ``RMT_WRITEBACK``) are taken against
  ``mesh_req_remote_ready`` and all others against ``mesh_req_ready``, so that
  a request of the other socket never waits behind this socket's requests,
  which can wait on the link. A request of this socket is written into a
  four-deep queue for its slice, and one of the other socket into one four-deep
  queue shared by all slices, in the cycle it is taken. The shared queue's head
  goes to its slice ahead of that slice's own queue when the slice has a
  credit, and a request of this socket waits while the shared queue holds an
  earlier request for its channel. The channel is a plain bit field above the
  1 KB region, as the Rocket Chip top level picks a bank from the bits above
  BankIdLSB (Rocket Chip top level and uncore banking, Top.scala,
  OuterMemorySystem). Both readies come from registers, and each is kept while
  its queues can take two more requests. One request bus runs west to slices 0
  and 1 and one east to slices 2 and 3.
- Transport. Each slice has a five-entry request queue and the distributor
  holds five credits for it. A request of this socket needs two, so the last
  credit is kept for the other socket's requests, and a request of the other
  socket waiting for it always gets it, because its reads wait in the slice
  only on the read tag kept for them, never on the link. The slice returns a
  credit for every request taken at its issue stage, and the distributor's
  counter takes the returning pulse in the cycle it arrives.
- Snoop tracker. Snoops from the four slices are arbitrated round-robin. Each
  takes a free identifier from a 128-bit free list in flops and writes its
  record across both register files, which act as one 128 x 128 two-port
  store. Snoops leave on ``link_snp_`` against link credits. A response reads
  its record and is sent to its slice against four response credits per
  slice. Every link signal passes a register in the top core and a port
  register in the west band.
- Completion arbiter. Round-robin over the four slices into a small output
  queue, one completion per cycle.
- AHB-Lite slave with its registers on ``hclk``, event counters on ``clk``,
  and the handshake synchronizers between them.
- Reset synchronizers and the reset fan-out.

Slice
~~~~~

The slice pipeline, counted in ``clk`` cycles from the cycle in which the
request is taken on ``mesh_req_`` (cycle 0):

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - stage
     - work
   * - 0
     - top
     - receive
     - request taken into the distributor's port register
   * - 1
     - top
     - distribute
     - channel decode, write into the slice queue or onto the slice bus
   * - 2
     - top to slice
     - transport
     - queue head to the slice input FIFO, one whole cycle for up to 300 um
   * - 3
     - slice
     - issue (I)
     - choose the operation, reserve its slots, drive the SRAM address and
       enables
   * - 4
     - slice
     - read (R)
     - four way reads, SEC-DED correction of each way, registered
   * - 5
     - slice
     - match (M)
     - tag compares, hit way, line state select, registered
   * - 6
     - slice
     - decide (D)
     - conflict-table match and allocation, prediction, read, snoop and
       completion built into the output registers
   * - 7
     - slice
     - out
     - read command valid on ``chN_rd_``

A write of the directory cache happens in the cycle after D (stage W) and
takes the SRAM port for that cycle. The fakeram has no write mask, so every
write is a read-modify-write of a whole 64-bit entry.

Issue takes operations from three sources in a fixed order: snoop responses,
then directory returns (fills), then requests. Responses and returns are taken
ahead of requests but wait at issue like any operation, responses for a
completion slot and a writeback queue entry, returns for a completion slot and
for a response ahead of them. The response buffer holds as many entries as the tracker's credits, and
the directory return buffer holds two so that its registered ready can stay 1
while returns arrive every cycle. They never wait behind a request that waits
for a snoop slot or a link credit, because that would close a loop through the
link partner.

- An operation needs an SRAM read unless its set is held by an older operation
  in R, M, D or W, or by the entry buffer, which holds four sets, each new
  set in place of the oldest (interface). Such an operation skips the read and takes the
  newest copy of the set's entries in D, from the W register or the entry
  buffer.
- In D every operation repeats its tag compare for any way written after its
  own read.
- A request that changes a line's state writes its update in its own pass,
  because its lookup is the read.
- Nothing after I can stall. Issue therefore reserves, for every operation, a
  slot in each output queue (read commands, snoops, completions), a writeback
  queue entry and a read tag that it may need, counting the operations already
  in R to W.

Issue stalls in exactly three cases: the chosen operation needs a read while W
writes, a slot, entry or read tag is missing, or every source is empty. There
are no other stalls or bypasses, and the pipeline model holds exactly these.

Tables of the slice, all in flops:

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - use
   * - conflict table
     - ``CT_ENTRIES``
     - predicted reads in flight, compared with the request in D, with
       returning directory bits and with snoops leaving the slice
   * - read table
     - 32, one per read tag
     - line of every local read that sent a snoop, with its writeback and
       superseded marks
   * - writeback queue
     - 16
     - directory updates merged on the line, drained oldest first on
       ``chN_dw_``, one per cycle while ``chN_dw_ready`` is 1
   * - entry buffer
     - 4 sets
     - newest entries of the sets most recently read or written
   * - replacement
     - 256 x 3 bits
     - tree pseudo-LRU
   * - output queues
     - 4, 4 and 8
     - read commands, snoops, completions. The completion queue is deeper
       because a completion waits for the arbiter and ``mesh_cpl_ready``,
       which the workload showed holding issue below one request per cycle
       with four places

The conflict-table loop in D (compare with every valid entry, including the one
allocated in the previous cycle, then allocate) closes in one cycle and is
never pipelined. After ``rst_n`` the slice writes every set invalid, which
takes 256 cycles, and returns no credits until it has done so.

The kit's behavioural model of ``fakeram_256x64`` ORs the write data into the
stored word, and its model of ``fakeregfile_128x64`` has single-port pins that
do not match the macro's LEF and Liberty. The SRAM wrappers therefore use the
project's own models, with the LEF's pins and a plain write.

Clocks, modes and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock port
     - domain
     - func
     - shift
   * - ``clk``
     - slices, distributor, tracker, arbiter, counters
     - 900 MHz, SDC period 1111 ps
     - 100 MHz, 10000 ps
   * - ``hclk``
     - AHB-Lite slave and its registers, asynchronous to ``clk``
     - 600 MHz, SDC period 1666 ps
     - 100 MHz, 10000 ps

The modes are ``func`` and ``shift``, each with its own SDC in ps and fF,
arranged by clock and interface. No clock is divided or generated inside the
block.

``rst_n`` and ``hresetn`` are asserted asynchronously and released through
two-stage reset synchronizers built from ``DFFASRHQNx1``, the kit's flop with
asynchronous set and reset. Every other flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. The synchronized
``rst_n`` resets the top core's own logic, which runs from the third ``clk``
edge after ``rst_n`` rises. It also feeds a fan-out register for each slice,
one for the link port registers and one for the counters, so that no single
register drives the reset across the strip. These copies run from the fourth
edge. Each copy sits with its loads, the link one in the west band. The
channel and link outputs that carry a valid, ready or credit are gated by
their copy, so they are 0 from the first edge after ``rst_n`` falls. The ``hclk`` domain sees its
reset end two ``hclk`` edges after ``hresetn`` rises.

Each reset is also taken into the other domain through a reset synchronizer
and then two ordinary flops, so the receiving logic sees it as a synchronous
signal. The controller reset reaches the AHB slave within four ``hclk``
cycles, and ``hresetn`` reaches the ``clk`` halves of the handshakes within
four ``clk`` cycles.

Area and floorplan
------------------

Area
~~~~

SRAM areas come from the kit's LEF views. The Liberty files give slightly
smaller areas (687.97 and 275.19 um2), and we use the LEF's.

- ``fakeram_256x64`` is 16.72 x 42.0 um, 702.24 um2, so four take 2,809 um2.
- ``fakeregfile_128x64`` is 8.36 x 33.6 um, 280.90 um2, so two take
  562 um2.

We estimate the average cell at 0.14 um2 (estimate). The scan flop
``SDFHx1`` is 0.3645 um2, and the gates and buffers of a netlist lie between
0.044 um2 (``INVx1``) and 0.131 um2 (``XOR2xp5``, ``AO22x1``), about
0.095 um2 on average. With one flop in six cells the average is
0.3645 / 6 + 0.095 x 5 / 6 = 0.140 um2. The cell counts are those of the
synthesized netlists. Utilization is standard cells (taps included, fill and
decap excluded) plus macros, over the core area.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - macros
     - utilization
     - core area
   * - slice
     - 24,000
     - 3,360 um2
     - 2,809 um2
     - 52%
     - 6,169 / 0.52 = 11,863 um2
   * - top core
     - 15,000
     - 2,100 um2
     - 562 um2
     - about 30%
     - 100 x 91 um = 9,100 um2

At 1.5:1 the slice core is sqrt(11,863 / 1.5) = 88.9 um high and 133.4 um
long, which we round to 134 x 89 um (11,926 um2). The scan flops replace
``DFFHQNx1`` after placement and add 0.073 um2 each, so the 52% is measured
with them in place.

The top core holds 2,662 um2 in 9,100 um2, which is 29%. Every slice bus ends
there, so the low utilization is kept for routing.

Area risk
~~~~~~~~~

The 0.14 um2 average holds only while about one cell in six is a flop, which
is about 4,000 flops in a 24,000-cell slice. The slice's storage, counted from
doc/interface.rst, is larger:

.. list-table::
   :header-rows: 1

   * - store
     - bits
   * - input FIFO, 4 x 96
     - 384
   * - response buffer, 4 x 118
     - 472
   * - directory return buffer, 2 x 43
     - 86
   * - pipeline registers, I to W
     - about 730
   * - conflict table, 24 x about 107
     - 2,568
   * - read table, 32 x about 40
     - 1,280
   * - writeback queue, 16 x 39
     - 624
   * - replacement, 256 x 3
     - 768
   * - entry buffer, 4 x (8 + 4 x 64)
     - 1,056
   * - output queues, 4 x (42 + 109) + 8 x 78
     - 1,228
   * - other control
     - about 200
   * - total
     - about 9,100

At 9,100 scan flops in 24,000 cells the average is about 0.197 um2, and the
core at 52% and 1.5:1 grows to about 148 x 98 um. The strip then becomes about
755 x 108 um, still 7:1. The floorplan script also reserves 15% of the cell
area for repair through routing, which brings the planned core to about
139 x 93 um and the counted one to about 154 x 103 um (strip about
780 x 113 um). The outline is set at RTL freeze from the first synthesis,
keeping 52% and 1.5:1. The entry buffer and the conflict-table payload are
the stores that can be cut if the strip must stay 100 um high.

Floorplan
~~~~~~~~~

The strip is about 700 x 100 um (7:1). From west to east:

.. list-table::
   :header-rows: 1

   * - region
     - width
     - contents
   * - west band
     - 6 um
     - link port registers and buffers
   * - slice 0, slice 1
     - 136 um each
     - ``dcp_slice``, R0
   * - top core
     - 100 um
     - distributor, tracker with both register files, arbiter, AHB slave,
       counters, clock root
   * - slice 2, slice 3
     - 136 um each
     - ``dcp_slice``, R0

A slice is 136 um long with its core of 134 um and a 1 um margin on each side.
Four channels of at most 12 um separate slice 0 from slice 1, slice 1 from the
top core, the top core from slice 2 and slice 2 from slice 3. The length is
6 + 4 x 136 + 100 + 4 x 12 = 698 um. The height is the slice's 91 um plus a
band of top rows about 4 um high along the north and south edges, 99 um in
all. The bands hold port buffers and repeaters. The channels hold repeaters,
and because their rows are shorter than 14 um the floorplan script places
their taps itself.

The top core sits in the middle, so the longest slice path is two slices long
and only the narrow link bus runs to the west end.

Pin sides:

.. list-table::
   :header-rows: 1

   * - level
     - north
     - south
     - west
     - east
   * - top
     - ``mesh_``, ``ahb_``, clocks, resets and scan, above the top core
     - ``chN_``, beneath slice ``N``
     - ``link_``
     - none
   * - slice
     - everything that faces the top, centred
     - ``rd_``, ``dw_``, ``dir_``
     - none
     - none

In the slice the four SRAMs stand in two columns of two, flush with the west
and east core edges. The kit's macros have their pins on the west edge (M4), so
the east column is placed R0 and the west column MY, and every pin edge faces
the centre. Two 42 um macros and a 2 um gap take 86 um of the 89 um core
height. A 2 um keep-out runs along each pin edge. The logic between the
columns, about 96 um wide, flows north to south: top-facing ports, then issue
and the conflict table, then read-out and the writeback queue towards the
channel pins. The hit-select region (M and D) is placed with local density
below the slice average, to leave room for the B0 changes. Rows that the SRAM
columns leave shorter than 14 um are blocked.

In the top core the two register files stand near the centre with their pin
edges facing each other (the west one MY), and the tracker between them.

Routing layers
~~~~~~~~~~~~~~

- The slice routes signals and power on M1 to M5. Its pins are on M5, and
  M5 crosses the SRAMs, which block M1 to M4.
- The top routes signals up to M7, east-west buses on M6 over the slices and
  north-south on M7.
- M8 and M9 carry the power mesh over the whole strip.

Over a slice the top has M6 for its east-west buses, 91 / 0.064 = 1,421
tracks. A slice has 435 top-facing signals, and the link bus has 59. At the
inner edge of slice 1 (and of slice 2) the nets of both slices and the link
cross, 2 x 435 + 59 = 929 nets, which is 65% of the tracks before the power
via stacks and 73% after them. The bands add about 180 M2 and M4 tracks along
the whole strip. The top's global route is checked for overflow at these two
edges.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 2.5% per rail is shared out as 1.0% in the slice
and 1.5% in the top, because the drops of the levels add. Sign-off computes the
drop at the typical corner, 0.70 V, where this allows 7.0 mV in the slice and
10.5 mV in the top.

SRAM power is counted at 3 mW per ``fakeram_256x64`` and 2 mW per
``fakeregfile_128x64``:

.. list-table::
   :header-rows: 1

   * - level
     - SRAM power
     - current at 0.70 V
   * - slice
     - 4 x 3 = 12 mW
     - 17.1 mA
   * - top
     - 2 x 2 = 4 mW
     - 5.7 mA
   * - block
     - 16 x 3 + 2 x 2 = 52 mW
     - 74.3 mA

Logic power is to be measured from the workload run's activity.

- Slice. M1 and M2 rails on every row and M5 straps 0.12 um wide, a
  VDD and VSS pair every 5.4 um. The straps are the slice's supply pins, and
  they reach the SRAMs' M4 rails through V4. Over one SRAM about 54 VDD rails
  meet 3 VDD straps, so 162 V4 cuts of 11.8 ohm feed 4.3 mA with about 0.3 mV
  of drop (estimate).
- Top. The same rails and M5 straps in the top core and bands. M8 horizontal
  and M9 vertical pairs about 20 um apart cover the strip, and M9 carries the
  block's supply pins. Via stacks at the crossings of M8 with the slices' M5
  straps feed the slices. At a 20 um M8 pitch the stacks take about a tenth of
  the M6 tracks over a slice.

Budgets
-------

SRAM port budget
~~~~~~~~~~~~~~~~

At the workload's load each slice sees, per cycle, 0.25 lookups and about 0.5
directory writes (fills and updates together). Each write takes one port
cycle. A lookup or a fill or response update takes a read cycle only when its
set is not already held (see Slice above). The workload sends runs of ``n``
sequential lines within a region, which all fall in one set of one slice, so
only the first lookup of a run and the first fill or response update of a run
read the SRAM. Counting every write as a fill or response update, the worst
case for the port, its use per cycle is

  0.25 / n + 0.5 + 0.5 / n = 0.5 + 0.75 / n

.. list-table::
   :header-rows: 1

   * - mean run ``n``
     - port use
   * - 1
     - 125%
   * - 2
     - 88%
   * - 3
     - 75%
   * - 4
     - 69%
   * - 8
     - 59%
   * - 16
     - 55%

The port stays under 80% for runs of three lines or more, and the workload
run uses runs with a mean of eight lines (59%). Writes that come from a
request's own pass lower the figure further. Without locality (runs of one
line) a slice cannot carry 0.5 writes per cycle, and issue stalls.

Timing
~~~~~~

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C). The
platform's flow defaults to the fast corner, so the flow selects the slow
one. Every mode has 5% OCV on cells and nets, early and late, and 10% on the
SRAMs, which have only a typical view. Setup uncertainty is 33 ps and hold
uncertainty 5 ps (10 ps in B0). Signal transitions are limited to 125 ps
(95 ps in B0) and clock transitions to 75 ps.

Figures from the kit's Liberty:

- ``SDFHx1`` at SS: clock to output about 95 ps, setup about 42 ps.
- ``fakeram_256x64``: clock to output 218 ps, setup and hold 50 ps, typical
  view only. With the 10% derate we count 240 ps and 55 ps (estimate).
- RVT gates at SS: 40 to 60 ps per level at light load (``NAND2xp5`` 40 ps,
  ``XOR2xp5`` 60 ps at 2 fF). LVT is about 0.79 and SLVT about 0.66 of that.

Budget per stage (RVT, SS, estimate). The total adds 5% to the cells and wires
inside the block, then the capture requirement and the 33 ps uncertainty,
against 1111 ps. Port delays are not derated, and the SRAM figure already
carries its 10%.

.. list-table::
   :header-rows: 1

   * - stage
     - launch
     - logic and wire
     - capture
     - total
     - slack
   * - receive (from ``mesh_req_``)
     - input delay 500
     - buffer 50, decode and queue write 275
     - 42
     - 916
     - 195
   * - transport
     - 95
     - 300 um of wire 269, slice input buffer 45
     - 42
     - 505
     - 606
   * - I
     - 95
     - arbitration and reservation 440, address drive to four SRAMs 130
     - 55
     - 786
     - 325
   * - R
     - SRAM 240
     - pins 20, syndrome 330, decode 110, correction 60
     - 42
     - 861
     - 250
   * - M
     - 95
     - tag compare 230, hit and way select 110
     - 42
     - 532
     - 579
   * - D
     - 95
     - conflict-table loop (below)
     - 42
     - 1251
     - -140
   * - W
     - 95
     - SEC-DED encode 300, drive to four SRAMs 130
     - 55
     - 639
     - 472
   * - out (to ``chN_rd_``)
     - 95
     - slice buffer 50, top port buffer 55
     - output delay 445
     - 688
     - 423

The R, I and W figures rest on the typical-only SRAM view and are estimates.

Conflict-table loop
~~~~~~~~~~~~~~~~~~~

At 32 entries of about 107 bits the table covers about 55 x 55 um. The loop,
per level, in RVT at SS (estimate):

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - ps
   * - request line, clock to output
     - 1
     - 95
   * - line broadcast to the comparators
     - 2
     - 120
   * - bit compare
     - 1
     - 60
   * - 36 bits and valid to one match
     - 3
     - 190
   * - match OR over the table
     - 3
     - 210
   * - prediction (hit in I, no queue match, entry free, enabled)
     - 2
     - 110
   * - prediction broadcast to the entries
     - 2
     - 110
   * - AND with the first free entry
     - 1
     - 55
   * - entry enable to its flops
     - 2
     - 110
   * - load mux
     - 1
     - 60
   * - setup
     -
     - 42
   * - total
     - 18
     - 1162

With 5% on the 1,120 ps before setup and the 33 ps uncertainty the loop needs
1,251 ps, 140 ps more than the period. At 24 entries the broadcast, the OR
and the table's wires shorten by about 45 ps, and the loop is about 93 ps
short. The loop is closed in this order:

- Each entry is written through its own clock gate, so the loop ends at one
  gate enable instead of about 107 load muxes. This gains about 120 ps
  (estimate).
- The loop's cone takes LVT cells. At 0.79 of the RVT delay the 32-entry
  loop has about 107 ps to spare even without the gates.
- SLVT is used only where LVT is not enough. The cone is about 5,500 cells
  with load muxes (23% of the slice) and about 2,100 with clock gates, both
  under the 32% limit.

The seventh cycle of the hit latency cannot help here, because the loop is
never pipelined. It is kept for R or the transport.

Port budgets
~~~~~~~~~~~~

The top's ports have these external delays, from the specification, with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load on every port. The remainder is
what the top keeps inside, after the 33 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay
     - remainder
     - use of the remainder
   * - ``mesh_``
     - ``clk``
     - 500 ps
     - 578 ps
     - input buffer, decode and queue write, or register to pin
   * - ``chN_``
     - ``clk``
     - 445 ps
     - 633 ps
     - top port buffer and the slice's own port path
   * - ``link_``
     - ``clk``
     - 610 ps
     - 468 ps
     - registered in the west band, next to the pins
   * - ``ahb_``
     - ``hclk``
     - 835 ps
     - 798 ps
     - slave registers near the north edge

The link ports are registered in the west band because 468 ps leaves no room
for the 380 um to the tracker. That trip runs from register to register with
no logic at either end, and takes about 480 ps of repeated wire (estimate),
well inside a cycle. The tracker registers each snoop and each response
credit once more in the top core before the west band, and takes each
response and returned snoop credit through a second register there.

Port delays count from the mean clock arrival at the registers, and the port
registers are clocked within the skew that sign-off allows around that mean.

In ``shift`` the scan ports carry 3,000 ps each way against their own clock
(``clk`` for chains 0 to 15, ``hclk`` for chain 16), with the same driver and
load. In ``func``, ``scan_en`` and ``test_mode`` are held at 0, and
``scan_in`` and ``scan_out`` carry the mesh budget so that no port is left
unconstrained.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice budgets follow from the top's transport and are not locked. The top
drives every slice input from a register, through repeaters in the north band
at most 100 um apart on M6. One 100 um segment of ``BUFx4`` and M6
(11.9 ohm and 0.176 fF per um) takes about 83 ps, so 300 um from a top
register to a slice pin takes 95 + 3 x 83 + about 20 for vias, 364 ps, and
382 ps with the 5% derate (estimate). In the other direction the top takes
every slice output into a register before any logic, so it needs the 283 ps
of wire and its 42 ps setup. On the channel side the top adds only its south
port buffer and a few um of wire, about 55 ps, to the 445 ps outside.

.. list-table::
   :header-rows: 1

   * - slice ports
     - max delay
     - top's need
     - slice keeps
   * - inputs from the top
     - 445 ps
     - 382 ps
     - 633 ps (91 ps for a registered input, about 300 ps for a ready input)
   * - outputs to the top
     - 445 ps
     - 325 ps
     - 633 ps (about 150 ps for register and buffer)
   * - inputs from the channel (``dir_``, ``rd_ready``, ``dw_ready``)
     - 500 ps
     - 445 + 55 ps
     - 578 ps
   * - outputs to the channel (``rd_``, ``dw_``, ``dir_ready``)
     - 500 ps
     - 445 + 55 ps
     - 578 ps

Both levels count these from the mean clock arrival, and the trees are
balanced to it, so the residual skew between a top register and a slice
register comes out of the margins (63 ps and 120 ps on the top side). Every
slice port also gets a minimum delay of 0 ps, the ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load, because the top places a repeater within 10 um of
every slice pin. The scan ports take the budget of the top side. In ``shift``
the slice keeps these budgets, which lie far inside the 10000 ps period.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Hit latency is counted from the cycle in which the request is taken on
``mesh_req_`` (cycle 0) to the first cycle in which its read command is valid
on ``chN_rd_``, without contention. It is 7 cycles (table above), against a
limit of 7.

The block takes one request per cycle spread over the channels, and one slice
can take one request per cycle. The figure holds for a request offered every
cycle, spread evenly over the four channels in turn, each channel's requests
in runs of mean eight lines of one region. The credit loop between the distributor and a
slice is four cycles (transport, issue, the credit's output register, and its
return into the distributor's counter), so four credits sustain one request per
cycle into one slice. The same holds for the tracker's four response credits
per slice.

Each slice drains its writeback queue at up to one write per cycle while
``chN_dw_ready`` is 1, and must sustain one every two cycles, which covers the
workload's updates (at most 0.5 per cycle, fewer after merging).

Clocking
--------

The ``clk`` root is in the top core below its pin. Its tree runs west and east
in the north band, with repeaters about 80 um apart to hold the 75 ps clock
transition, to the ``clk`` pin at the centre of each slice's north edge. The
branches to slices 1 and 2 are delayed to match those to slices 0 and 3.

Each slice builds its own tree from its ``clk`` pin. Its Liberty view carries
that insertion delay (to be measured), and the top's tree is balanced through
it, so the top's registers are clocked with the slices' registers. With 5%
derate, each 100 ps of clock path that a top register and a slice register do
not share costs about 10 ps of setup. The flat timing run of the whole
hierarchy checks the result.

The SRAM clock pins (``clk`` of ``fakeram_256x64``, ``rclk`` and ``wclk`` of
``fakeregfile_128x64``, 25 fF each) are sinks of the ordinary register tree,
balanced with the flops, with no skew of their own. Clock gates are
``ICGx1`` behind a wrapper, and every one is held open through its test
enable in ``shift``.

The ``hclk`` tree covers only the AHB slave, its registers and the ``hclk``
halves of the synchronizers, near the north edge of the top core.

The platform's default list of cells not to use holds ``SDF*`` and ``ICG*``,
so the flow lifts both for the scan flops and the clock gates.

Scan
----

- 17 chains, built by the project's own script after placement. Chains 0 to
  15 are clocked by ``clk``, and chain ``c`` runs through chain ``c`` mod 4 of
  slice ``c / 4`` and then a share of the top's ``clk`` flops. Chain 16 holds
  the ``hclk`` flops.
- Each slice has 4 chains on ports declared in its RTL.
- No chain mixes ``clk`` and ``hclk``. No chain ends on a synchronizer's first
  stage, so that no port is driven by a flop that can go metastable.
- ``SDFHx1`` has only a QN output, so every stage inverts. A chain of odd
  length returns its input inverted, and the shift simulation predicts each
  chain's output from its length.
- The reset synchronizer flops are not scan flops and are left out.
- In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are
  1, ``rst_n`` and ``hresetn`` are held high, and every clock gate is open.

Chain lengths are to be measured after stitching.

Clock-domain crossings
----------------------

The AHB registers reach the controller domain only through handshake
synchronizers behind wrappers. A toggle crosses through two flops, and the data
is held by the sending half until the other half's toggle returns. Every
crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of 1111 ps,
one period of the faster clock, with ``set_false_path -hold``, so the data
always settles before the toggle that announces it is used.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - stages
   * - control values (``CTRL``, ``ECC_INJECT``)
     - ``hclk`` to ``clk``
     - handshake, data held by the ``hclk`` half
     - 2
   * - their acknowledge
     - ``clk`` to ``hclk``
     - handshake
     - 2
   * - counter read request
     - ``hclk`` to ``clk``
     - handshake
     - 2
   * - counter value and acknowledge
     - ``clk`` to ``hclk``
     - handshake, data held by the ``clk`` half
     - 2
   * - injection done (clears ``ECC_INJECT.arm``)
     - ``clk`` to ``hclk``
     - handshake
     - 2
   * - ``rst_n``
     - port to ``clk``
     - reset synchronizer
     - 2
   * - ``hresetn``
     - port to ``hclk``
     - reset synchronizer
     - 2
   * - ``rst_n`` into the AHB slave
     - port to ``hclk``
     - reset synchronizer, then two ordinary flops
     - 2 + 2
   * - ``hresetn`` into the ``clk`` halves
     - port to ``clk``
     - reset synchronizer, then two ordinary flops
     - 2 + 2
   * - clear of the ``clk`` halves into the ``hclk`` halves
     - ``clk`` to ``hclk``
     - reset synchronizer, then two ordinary flops, so the ``hclk`` halves
       are released after the ``clk`` halves
     - 2 + 2

The reset ports keep the same 1111 ps bound to the synchronizers' reset pins.
Either reset clears both halves of every handshake. A handshake takes at most
about 7 ``hclk`` cycles: one for the address phase, up to three ``clk`` cycles
for the toggle and one to act (about 3 ``hclk``), and up to three ``hclk``
cycles for the returning toggle. This is inside the 12 cycles that the
interface allows. After ``rst_n`` the control values are loaded again in about
12 ``hclk`` cycles (20 ns), well before the 256-cycle initialization walk
(284 ns) ends.

B0
--

B0 raises hold uncertainty from 5 to 10 ps and lowers the signal transition
limit from 125 to 95 ps. The B0 script runs on the routed A0 database of each
level. It may insert, resize or move cells, touching at most 5% of the level's
instances, about 1,200 in a slice and 750 in the top at the planned counts (the
routed counts are to be measured). Function, clock tree, macros, outlines and
pins stay frozen, setup WNS stays at or above zero at SS, and equivalence to
A0 is proven.

- Hold. The SRAM inputs have a 50 ps hold requirement in the typical view
  (estimate), and a flop's clock to output at FF is only about 39 ps. These
  pins (74 per ``fakeram_256x64``, 296 per slice, and the 160 used pins of the
  two register files) are the largest group of A0 hold fixes and will sit
  just above zero slack. B0's extra 5 ps touches most of them again, about
  300 instances or 1.2% of a slice, a quarter of the allowance (estimate).
- Transition. A ``BUFx4`` driving 100 um of M6 gives about 75 to 90 ps at the
  far end (estimate), so the top's repeaters, which sit in the bands and are
  hard to add later, already meet 95 ps. The remaining B0 fixes are expected on
  the high-fanout nets of the slice (conflict-table enables, SEC-DED decode),
  fixed by resizing.
- Room. The hit-select region keeps its lower density for these changes.
- Hold buffers stay under 8% of cell area in both revisions.

The B0 configuration is a variant of each level's sign-off file with the same
locked limits, a ``[frozen]`` table and its own targets. The script is tried
on the first routed A0 database so that its touch count is known early.

Protocol models
---------------

The message and replay rules of doc/interface.rst are model-checked in Murphi
before the slice RTL is written: ``model/dcp_messages.m`` for the messages and
``model/dcp_pipeline.m`` for the slice pipeline cycle by cycle, with its tables
and only the stalls and bypass stated above. Both check ownership, data, order
and deadlock. ``make model`` runs them outside CI. Their findings, what they
leave out and the decisions taken in writing them are added here when they
have run, and each counterexample becomes a testbench case.
