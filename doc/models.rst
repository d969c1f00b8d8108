Campion-DCP protocol models
===========================

Two Murphi models check the protocol of one channel slice before and while
its RTL is written. ``model/dcp_messages.m`` holds the messages between the
slice, its DRAM channel and the other socket, with every decision of the slice
taken at once. ``model/dcp_pipeline.m`` holds the slice pipeline cycle by
cycle, stages I, R, M, D and W, with its tables, queues and credits. Both are
checked by rumur at the smallest size at which requests collide, and both
pass with the rules listed under `Rules as checked`_. The interface took
them over in the points listed under `Changes to the interface`_.

Running the models
------------------

``make model`` runs three checks and fails if any of them fails, if rumur is
missing, or if a check has no result within ``MODEL_TIMEOUT`` (300 s).

- ``messages``: the message model at its standard size.
- ``messages_two_tags``: the same model with two read tags and one snoop
  credit, so that reads of this socket use up their share of the tags and the
  deadlock cases of the other socket's requests can occur.
- ``pipeline``: the pipeline model.

``make model-variants`` runs each older or narrower rule and checks that it
gives its counterexample, or passes where the narrower rule is safe. Every
rule is a constant at the top of its model, and ``model/check_model.sh``
writes a copy with the constants changed into ``build/model``. Logs and
counterexample traces are kept there.

rumur generates the checker in C, which is compiled with
``cc -O2 -mcx16`` and run on 4 threads. Deadlock detection is rumur's
stuttering mode. Once every request has completed and every table is empty,
the model starts again from a start state, so that a reported deadlock is
always a state with work left. Each request is sent once and each table entry
is used a bounded number of times, so apart from steps that change nothing the
state graph has no cycles. A run with no deadlock therefore shows that every
request completes on every path, not only that it can.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - property
     - check
     - models
   * - ownership
     - When a read of this socket completes, the other socket holds no copy
       granted by a remote read that passed D before it: no M copy for
       ``RD_SHARED`` released from memory, and no copy at all for ``RD_OWN``.
     - both
   * - data
     - Released memory data belongs to the read it is released to, and its
       version is at least the newest version written when the read passed D.
     - both
   * - order
     - The DRAM directory of a line that the writeback queue does not hold
       covers the other socket's copy (M needs A, S needs S or A).
     - both
   * - order
     - The newest copy of the set (W register or SRAM) holds, for the checked
       line, the state of the last update or fill taken in D order.
     - pipeline
   * - deadlock
     - Every request completes (see above).
     - both
   * - unexpected messages
     - Directory bits for a read tag with nothing outstanding, bits of one read
       taken for another, a response for a read that is not waiting for one,
       a response for a freed or idle conflict-table entry, a read completed
       twice. Each is an error.
     - both
   * - outputs
     - An operation in D that writes a full read, snoop or completion queue is
       an error.
     - pipeline
   * - responses first
     - A request of this socket that issues while directory bits or a response
       wait at I is an error.
     - pipeline

Each model also has cover properties for the cases it must reach (a predicted
read in flight, a replay out, a reissued read, a superseded response, a stale
fill, a snoop held by the other socket, a full writeback queue, operations in
R, M and D together, an issue stalled by a write). A cover that is never hit
fails the run, so a model that has been cut too far cannot pass.

Message model
-------------

The slice takes each request, response and directory return in one step, as
it does in D. Messages between the parties are unordered where the interface
gives no order.

- Requests: two from this socket (``RD_SHARED`` or ``RD_OWN``) and two from
  the other socket, on one line of one region. Requests of this socket are
  decided in order among themselves, and so are the other socket's.
- Slice: the region's cache entry (which another region can take at any
  time), one conflict-table entry with its generation bit, three read tags
  with their read-table state, a writeback queue of one entry, a read-command
  queue of one and a snoop queue of two.
- Top and link: a tracker of two snoop identifiers, two snoop credits and one
  response credit.
- DRAM: the directory bits and data version of the line. A read takes both
  when the channel accepts it and returns them in any order. A directory write
  takes effect when it is accepted.
- Mesh stop: per read tag, the memory data waiting, released or dropped by
  the completion.
- Other socket: its copy of the line (I, S or M) with a version, and at most
  one request open. It drops a clean copy at any time and answers each snoop
  from its copy.

Start states cover the other socket in I, S and M with the matching DRAM
directory, each with the region cached or not.

It leaves out more lines and regions, ways and pseudo-LRU, SEC-DED, reserved
opcodes, ``CTRL.predict_enable``, resets, the cycle timing and the completion
queue (a completion takes effect when it is decided), and the caches and
writes of this socket.

Pipeline model
--------------

A clock step moves every stage at once, and in each cycle every output's
ready and the snoop port's choice between the snoop queue and a due replay
are free. The slice keeps the rules of the message model.

- Requests: two from this socket and one from the other socket, in separate
  input FIFOs of two and one entries. The other socket's requests do not wait
  behind this socket's.
- Directory bits enter a two-entry input buffer, responses a one-entry buffer
  (the tracker's credits).
- Stages I, R, M, D and the W register. The directory cache is one set of one
  way, written in W, with the entry buffer written at the same time.
- I issues, in priority, directory bits, a response, a request of the other
  socket, then a request of this socket, which waits while bits or a response
  wait. A lookup stalls while W writes. Every operation reserves at I the read,
  snoop, completion and writeback-queue slots it may use, counting those held
  by operations in R, M and D. A read tag is taken at I, and the last free one
  is kept for the other socket.
- D takes the set from the entry buffer after the W write of the same cycle,
  which is the bypass of the plan.
- Tables and outputs: one conflict-table entry, three read tags, a writeback
  queue of one, read, snoop and completion queues of one, one snoop
  identifier.
- One fill that is not for the checked line: either another region, which
  takes the way, or the other line of the region, whose fill writes the whole
  entry back.

It leaves out more sets and ways, pseudo-LRU, SEC-DED, reserved opcodes, the
init walk after reset, the top's arbitration between slices and the AHB side.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``messages``
     - 2 + 2 requests, 3 tags
     - 5,303,367
     - 34 s
     - pass
   * - ``messages_two_tags``
     - 2 + 2 requests, 2 tags, 1 snoop credit
     - 351,492
     - 2 s
     - pass
   * - ``pipeline``
     - 2 + 1 requests, 3 tags
     - 21,371,207
     - 183 s
     - pass

A state is 348 bits in the message model and 417 bits in the pipeline model.
Times are for 4 threads on the project machine.

Rules as checked
----------------

The models pass with these rules.

1. A read is predicted only if its lookup hits with state I, no
   conflict-table entry and no writeback-queue entry holds its line, and an
   entry is free.
2. A predicted read whose bits return I completes ``RELEASED``. Bits S or A
   mark a replay due in its entry. The replay leaves from the conflict table
   when the snoop port is free, so no snoop slot is reserved for it at I.
   Requests and snoops that meet a predicted read do not make it replay.
3. Every other read of this socket sends its snoop beside the read and keeps
   its line in the read table. A read is stale if its lookup or the writeback
   queue showed A when it passed D, or if its bits returned A. A response with
   data completes it ``SNOOP_DATA``. A response without data completes it
   ``RELEASED`` unless it is stale, in which case the read is sent again under
   its tag once its first bits have returned. If the bits have not yet
   returned, the outcome waits for them.
4. A request of the other socket that passes D marks every read of its line
   that has sent a snoop, and every predicted read of the line, as
   superseded. The response of a superseded read does not update the cache or
   the writeback queue.
5. A read tag is freed when its completion has been accepted and the bits of
   every read under it have returned. A conflict-table entry is freed when its
   completion has been accepted, its bits have returned and its replay has
   been answered.
6. Updates merge in the writeback queue, which drains oldest first. A fill
   writes only unknown states and is dropped while the queue holds its line.
7. Requests of the other socket are decided in order among themselves, but
   never wait behind a request of this socket. The last free read tag of the
   slice is kept for the other socket's reads.
8. The other socket holds a snoop for a line on which its own
   ``RMT_RD_SHARED`` or ``RMT_RD_OWN`` is open until that read's data has
   arrived, and then answers from its new copy. It does not hold snoops for
   its ``RMT_WRITEBACK``.
9. Written-back data is in DRAM before the ``RMT_WRITEBACK`` reaches
   ``mesh_req_``, and the dirty data of a forward is in DRAM before its
   response reaches ``link_rsp_``. A read that the channel accepts after a
   directory write of its line returns the written bits.

Changes to the interface
------------------------

These are the points where the interface as first written failed in the
models or said nothing that they needed. The interface now has each of them,
and the slice RTL and the testbench's link partner follow it.

- The link partner's answer to a snoop that meets its own open read was not
  specified. If it answers at once from its old copy, a local read is released
  while the other socket takes M, and a response writes S or I over the A of
  the other socket's read (``interface_as_written``,
  ``partner_answers_at_once``). The link section now has rule 8.
- The writeback-met flags did not keep stale memory data from being released.
  A no-data response can overtake the other socket's ``RMT_WRITEBACK``
  (``writeback_overtaken``), and a forward to another read writes the dirty
  data to DRAM with no writeback at all (``forward_unmarked``). Rule 3
  replaced both flags. Marking reads on writebacks and on forwards, with the
  partner also holding snoops for its open writeback, passes as well
  (``marks_instead_of_stale``) but needs two more line compares and a further
  partner rule. The stale state includes the lookup and the queue, not only
  the bits (``stale_from_bits_only``).
- "Requests to one channel are processed in the order of arrival" deadlocks
  once the partner holds snoops: a request of the other socket waits behind a
  local read that waits for a tag or a snoop slot held by those snoops
  (``remote_in_order``, ``no_remote_tag``). Rule 7 replaced it. The other
  socket's requests have a ready of their own on ``mesh_req_``, a queue of
  their own in the distributor and the slice's last request credit, so the
  rule holds from ``mesh_req_`` on, as the models assume.
- Directory bits that reserve a snoop slot for a possible replay can wait for
  the link, and with them the other socket's read data
  (``replay_reserved``). Replays now wait in the conflict table for a free
  snoop place and hold up nothing at issue (rule 2).
- Where the dirty data of ``FORWARDED`` and ``FORWARDED_KEPT`` goes was not
  said. Rule 9 is the only reading under which directory states I and S
  remain true of DRAM, and the interface now states it.

The RTL keeps the wider replay rule (a request or snoop that meets a
predicted read makes it replay), which the models show to be safe.

Counterexamples
---------------

Each variant has a test case, ``tests/cases/model_<variant>.txt``, that gives
the events at the ports in the order that breaks the older rule, and what the
block must do. The conflicts run of the testbench plays ``writeback_overtaken``
and the stale run plays ``stale_from_bits_only``.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - variant
     - rule changed
     - checker's report
   * - ``interface_as_written``
     - interface rules, partner answers at once
     - memory data released while the other socket holds M
   * - ``partner_answers_at_once``
     - rule 8 removed
     - DRAM directory does not cover the other socket
   * - ``writeback_unmarked``
     - no stale rule and no writeback marking
     - released memory data is not the newest version
   * - ``writeback_overtaken``
     - writeback and forward marking instead of rule 3
     - released memory data is not the newest version
   * - ``forward_unmarked``
     - writeback marking only, partner holds snoops for writebacks
     - released memory data is not the newest version
   * - ``stale_from_bits_only``
     - stale judged from the bits alone
     - released memory data is not the newest version
   * - ``not_superseded``
     - rule 4 removed for unpredicted reads
     - DRAM directory does not cover the other socket
   * - ``predicted_not_superseded``
     - rule 4 removed for predicted reads
     - DRAM directory does not cover the other socket
   * - ``tag_freed_early``
     - read tag freed at its completion
     - directory bits for a read tag with no read outstanding
   * - ``directory_write_late``
     - channel may return old bits after a directory write
     - memory data released while the other socket holds M
   * - ``entry_freed_early``
     - bits I complete a replayed entry and free it, with replay on meeting
     - response for a conflict-table entry with no snoop out
   * - ``remote_in_order``
     - all requests in arrival order
     - deadlock
   * - ``no_remote_tag``
     - no read tag kept for the other socket
     - deadlock
   * - ``no_bypass``
     - D uses the set as read at issue
     - directory cache lost an update
   * - ``no_reservation``
     - I counts only the queues, not operations in R, M and D
     - read command overwritten
   * - ``requests_first``
     - a request of this socket may issue while bits wait
     - response waits behind a request
   * - ``replay_reserved``
     - a snoop slot reserved at I for every return of bits
     - deadlock

``entry_freed_early`` needs three reads of this socket, because a one-bit
generation aliases only on the second reuse of an entry. It runs at that size
in 242 s. ``replay_reserved`` needs two requests of the other socket.

Narrower rules shown safe
-------------------------

- A request or snoop that meets a predicted read need not make it replay
  (rule 2). The interface's wider rule passes too (``replay_on_meeting``), and
  with replays sent from the table it needs no snoop slot, so it costs only
  replays that the bits would not have asked for. With rule 5 no response can
  arrive for a freed entry under either rule, so the generation bit is never
  used. The models keep it and treat a late response as an error.
- A writeback-queue entry need not block prediction of its line
  (``queue_not_blocking``), and a fill need not be dropped while the queue
  holds its line (``fill_over_queued_line``). Both only save a replay and keep
  the cache accurate. The channel's read-after-write order is needed
  (``directory_write_late``).

Decisions
---------

- The other socket is one cache with states I, S and M. Taking M makes a new
  data version, and only the other socket makes versions. The caches of this
  socket are kept coherent by its own home agent and are not modelled.
- "Newest" is measured when the read passes D, which is its place in the
  order of its channel.
- Ownership is judged against grants in D order, because a read of this
  socket that passed D before the other socket's read may rightly complete
  after the other socket has taken M.
- A remote read completes ``RELEASED`` in D, and the other socket gets its
  copy when both the completion and the data have arrived.
- ``RMT_RD_SHARED`` on a region miss writes S, and an update on a miss goes to
  the writeback queue only. The RTL also writes the cache on such a miss,
  taking a way as a fill does, and the model leaves that out.
- A no-data response that arrives before its read's bits waits for them
  (rule 3).
- The other socket has one request open at a time and holds no snoop for its
  own writeback.
- The rule variants are constants in the models, so the specification's rule
  and each older one are checked from the same source.

Checks of the checks
--------------------

- A copy of the message model in which a predicted read with bits S
  completes as on bits I made ``make model`` fail with "RD_OWN completed while
  the other socket keeps a copy granted before it".
- A copy of the pipeline model in which D reads the entry buffer as it was
  before the W write of the same cycle made ``make model`` fail with
  "directory cache lost an update".
- With rumur not on the path, ``make model`` failed with "rumur is not
  installed". With ``MODEL_TIMEOUT=5`` it failed with "no result within 5 s".
- Neither broken copy is kept.

Limits
------

- The sizes are small: one line and one conflict-table entry in the message
  model, one set and one way in the pipeline model. Cases that need more
  reads in flight than these sizes allow are not covered, except where a
  variant runs larger.
- The pipeline model with two requests of the other socket was stopped after
  1,000 s and 112 million states, with no error found and the search not
  finished (about 10 GB of memory). It is not part of ``make model``.
- The models check safety and that every request completes. Throughput, hit
  latency and the port budget are measured by the testbench.
- The RTL is not checked against the models. The test cases carry their
  counterexamples to the testbench.
