Stale fills, the other socket's path past this socket's reads, and the slice rebuilt on them
===========================================================================================

Two design faults were shown by bench cases and mended in the RTL. Both
tests fail on the RTL before the mend and pass after it. The slice was then
laid out again from the committed files.

A fill older than a directory write
-----------------------------------

A fill may write bits that DRAM returned before a later directory write of
the line was accepted: the fill is dropped only while the writeback queue
holds the line. The cached state was then below DRAM's, and an update equal
to the cached state never entered the queue (``wbq_update = update &&
update_changes`` in the decide stage). Every update now enters the writeback
queue (commit 6f65d37).

The bench case ``stale_fill`` runs both cases of the fault in 1,149 cycles.
The DRAM model gained a knob that holds one line's directory returns as read
while later directory writes of the line are accepted, and the scoreboard
two checks: a predicted read released with no snoop while the other socket
held a copy taken before the read, and a release of data older than the
other socket's last write before the read. On the decide stage of 053dc44::

    BENCH FAIL (5 errors)
    (the RD_OWN released with no snoop while the other socket holds S; the
    RD_SHARED of the second case released with no snoop while it holds M,
    version 1 where 2 is the newest; DRAM I under S and under M at the end)

On 6f65d37 the case passes with two predicted reads and two replays: the
stale cached I costs a replay. Random runs (workload, stale, conflicts,
late_response, backpressure and reset_ctrl at ``+seed=1`` to 6) did not
show the fault on 053dc44 through the new checks, so ``stale_fill`` is the
only test that reaches it. The stale run makes 857 directory writes with the
mend against 493 without it.

The other socket's request behind this socket's
-----------------------------------------------

With 48 reads of one line offered ahead of the other socket's
``RMT_RD_SHARED`` of that line, whose link controller holds the reads'
snoops, the reads took 31 read tags, the rest filled the slice's queue and
the distributor's, ``mesh_req_ready`` stayed 0 and nothing completed. With
one in-order port and one ready no change inside the block ends this, since
the mesh stop can put any number of this socket's requests ahead. The mend
gives the other socket's requests a ready of their own
(``mesh_req_remote_ready``), a four-deep queue shared by all slices in the
distributor, and the last of five request credits per slice. The class is
decoded on the mesh input, before the port register.

``remote_behind_local`` (run on its own and as a phase of ``conflicts``)
fails on a copy whose remote ready is the local one (no completion within
2,000 cycles) and passes on the mend at cycle 725. A first form with one
remote queue per slice broke the rule that a request of this socket is never
decided ahead of an earlier request of the other socket to its channel; the
workload at four seeds caught it, and a phase ``remote_across_channels`` in
``conflicts`` now holds it.

Synthesis of the top (``make top-synth``) and the workload:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - LVT cells
     - requests per cycle, default seed
     - ``+seed=1`` to 12 below 0.99
   * - 6f65d37 (update mend, five credits, one ready)
     - 25,123
     - 4,968
     - 2,301
     - 0.9967
     - 1
   * - remote queue of two per slice, class decoded after the port register
     - 30,112
     - 5,755
     - 9,996
     - 0.9905
     - 3
   * - class decoded before the port register
     - 29,634
     - 5,754
     - 2,234
     - 0.9905
     - 3
   * - one shared remote queue of four, one-level head select (merged)
     - 26,486
     - 5,369
     - 2,380
     - 0.9922
     - 2
   * - the same with five-deep local queues (not taken)
     - 27,567
     - 5,761
     - 2,977
     - 0.9870
     - 2

With the decode moved ahead of the port register the LVT cells fell from
9,996 to 2,234, so synthesis had met the path from the decode into the
queues and the ready with LVT cells. The merged form is
under the locked 30,000 cells and above the specification's 15,000
(limits_cells). Keeping the last credit for the other socket gives this
socket's requests four queue entries per slice again, and the throughput
falls back to about the figure before the fifth entry (throughput_seeds).
Nothing here was timed on a netlist.

Weaknesses found on the way
---------------------------

- Random runs did not reach the stale-fill fault on the old RTL, so only
  ``stale_fill`` shows it. The random runs leave the other socket's own
  writes off, so the check on old data is exercised mainly by that case.
- In ``remote_behind_local`` the remote request was taken at cycle 418,
  with 25 read tags in use, before any local read waited at issue for a
  tag. A remote request passing reads that wait for a tag is exercised by
  the ``tables`` run.
- The bench at its default seed passed a first form of the shared remote
  queue that broke the order rule; only other workload seeds caught it,
  which is why ``conflicts`` gained the phase ``remote_across_channels``.
- The level figures' guard against estimated parasitics on a final
  database looks for ``/final/`` in the path only, so the B0 databases are
  not held to it.

The slice laid out again
------------------------

The slice's RTL changed (the update mend and a five-entry request queue), so
it was built again from the committed files (``make slice-final``, ten
threads on cores 5 to 14). Its synthesis counts 47,140 cells, 252 more than
before. The stages read as the last build on the old RTL did, a few
picoseconds lower after routing:

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-6 (old RTL)
     - slice-route-7 (present RTL)
   * - setup after global route repair
     -
     - +7.5 ps
   * - setup routed and extracted, SS
     - +15.5 ps
     - +7.0 ps
   * - hold routed and extracted, SS and FF
     - +30.8 ps, +6.8 ps
     - +32.7 ps, +5.4 ps
   * - transitions over 125 ps before the ECO
     -
     - 27

Its detailed route took 2 h 48 min, against 74 min before, because it ran
beside the landing test and bench runs and spent four late iterations of up
to 25 min each on three markers, which its 8th iteration cleared::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The A0 ECO on it (slice-eco-8) was started but could not end before this
record was written, so the slice has no sign-off verdict on the present RTL.
The top was placed on the slice's placed views (top-place-42: +1.5 ps at SS,
31,141 cells). Its clock tree and later stages read the slice's final views
and wait for the ECO.
