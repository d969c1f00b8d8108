Campion-DCP integration notes
=============================

Campion-DCP sits in front of one four-channel DDR5 controller and decides, for
each read, whether the snoop to the other socket can be left out. A part
carries three of them, one per controller. The block is a strip of about
700 x 100 um between the DDR PHYs (south) and the mesh (north), with the link
to the other socket at its west end. Its ports and registers are specified in
doc/interface.rst, and its floorplan, clocking and budgets in doc/plan.rst.
These notes give what the chip must provide around it.

Neighbours
----------

Mesh stop
~~~~~~~~~

- Requests arrive on ``mesh_req_`` (96 bits) and completions leave on
  ``mesh_cpl_`` (80 bits), both valid/ready. ``mesh_req_`` has two readies,
  both from registers: ``mesh_req_remote_ready`` for the other socket's
  requests (``RMT_*``) and ``mesh_req_ready`` for all others.
- The mesh stop must keep one queue per class, and may offer a request of the
  other class while the ready of the offered one is 0. Without that, the other
  socket's request can wait behind this socket's reads, which wait on snoops
  that the link controller holds for that request, and the block hangs.
- Every request gets exactly one completion. Requests of one socket to one
  channel are processed in order of arrival. Completions leave in no fixed order, and
  requests to different channels have no order between them.
- The mesh stop must act on a completion's outcome for the memory data named
  by its channel and read tag (see Channel schedulers).
- The external delay on these ports is 500 ps, from the mean clock arrival,
  with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Channel schedulers
~~~~~~~~~~~~~~~~~~

Each channel ``N`` has three valid/ready ports beneath slice ``N``: read
commands out (``chN_rd_``), directory writes out (``chN_dw_``) and directory
bits in (``chN_dir_``). The line address on them leaves out the channel bits
PA[11:10]. The scheduler must keep these rules:

- Every accepted read returns its directory bits on ``chN_dir_``, with its read
  tag and line address, after any delay and in any order.
- A read accepted after a directory write to the same line returns the written
  bits. A write and a read accepted in one cycle are ordered write first.
- A read accepted under a read tag that already has memory data waiting
  replaces that data. This happens only for a reissued read.
- The scheduler must take directory writes without waiting for
  ``chN_dir_ready``.

A channel that holds ``chN_dw_ready`` at 0 while its writeback queue is full
also stops the snoop responses of the other channels.

The memory data itself does not pass through the block. The controller holds
it under channel and read tag (32 tags per channel) until the completion says
``RELEASED`` (send it to the requester) or ``SNOOP_DATA`` (drop it). A read tag
is never named by two reads in flight. The external delay on these ports is
445 ps.

Link controller
~~~~~~~~~~~~~~~

- Snoops leave on ``link_snp_`` and responses arrive on ``link_rsp_``. Both are
  credit-based, with one-cycle credit pulses.
- After ``rst_n`` the block holds 16 snoop credits and the link controller
  holds 8 response credits. No pulse is sent for these reset counts.
- Results 1 and 3 (``CLEAN_KEPT``, ``FORWARDED_KEPT``) are allowed only for a
  shared snoop. An invalidating snoop answered with them is taken as S.
- Responses are always taken and never wait for a request.
- To carry one snoop per cycle the link controller must return each snoop
  credit within about 11 cycles of the snoop leaving the port. The block's own
  share of the 16-credit loop is about five cycles, for the west-band
  registers, the register stage in the top core on each way and the credit
  count.
- The external delay on these ports is 610 ps. The link ports are registered
  in the block's west band.

AHB-Lite fabric
~~~~~~~~~~~~~~~

The register slave is on ``hclk`` with a 12-bit address and 32-bit data, word
accesses only, and an external delay of 835 ps. An access to a
controller-domain register takes at most 12 ``hclk`` cycles. The fabric must
not select the slave while ``hresetn`` is low or in the two ``hclk`` cycles
after it rises.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - requirement
   * - ``clk``
     - controller clock
     - 900 MHz. The controller registers that face the block (mesh stop,
       channel schedulers, link controller) must be clocked at the block's
       mean clock arrival, which its Liberty views carry, because the port
       budgets count from it.
   * - ``hclk``
     - fabric clock
     - 600 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - controller reset
     - asserted asynchronously, active low
   * - ``hresetn``
     - fabric reset
     - asserted asynchronously, active low

``rst_n`` is the reset of the whole controller clock domain. The mesh stop,
the channel schedulers and the link controller must be reset by it together
with the block. On that reset they must:

- drop every request, command and response in flight, including the memory
  data held under read tags,
- restart their credits at the reset counts,
- drop, in the link controller, every response from the other socket to a
  snoop sent before the reset,
- have the other socket give up its copies of this controller's lines before
  traffic resumes.

The top core runs from the third ``clk`` edge after ``rst_n`` rises, and the
slices, the link port registers and the counters from the fourth. The slices
then spend 256 cycles clearing their directory caches. Requests are accepted
during this walk and processed after it. ``hresetn`` resets only the AHB slave
and its registers, and the controller domain keeps running through it. No
clock is divided inside the block.

Scan
----

- 17 chains on ``scan_in[16:0]`` and ``scan_out[16:0]``, north edge. Chains 0
  to 15 are clocked by ``clk`` and run through slice ``c / 4``. Chain 16 is
  clocked by ``hclk``.
- Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` at
  1 and both resets held high. The scan ports carry 3,000 ps each way in
  ``shift``.
- The scan flop has only an inverting output, so a chain of odd length
  returns its input inverted. Chain lengths are delivered with the netlist.
- ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Placement and power
-------------------

- The block is placed R0: mesh and AHB pins face the mesh above the top core,
  the ``chN_`` pins face the DDR PHY of channel ``N`` beneath slice ``N``, and
  the link pins face west.
- The block routes signals up to M7. M8 and M9 hold its power mesh, so no chip
  signal may cross it on those layers.
- VDD and VSS pins are the block's M9 stripes along their whole length. The
  chip's M8 and M9 grid connects to them.
- The block's static IR drop of 2.5% per rail is counted from its M9 pins (1.0%
  in the slices and 1.5% in the top). The chip's own drop to those pins comes
  on top.
- SRAM power is counted at 52 mW for the block (16 x 3 mW and 2 x 2 mW), 74 mA
  at 0.70 V. Logic power comes from the workload run and is delivered with the
  views.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/dcp_slice/`` and ``build/handoff/dcp_top/``, and
``make slice-handoff`` or ``make top-handoff`` does one level. A level's
final database and views are rebuilt first where their inputs have changed.
Each folder holds the files below, named after its level (``dcp_slice.gds``,
``dcp_top.gds`` and so on). Every one must be present and not empty, or the
target fails and copies nothing.

.. list-table::
   :header-rows: 1

   * - file
     - written from
     - note
   * - ``.gds``
     - the final DEF, streamed by KLayout with the kit's cell layouts (the
       top's GDS takes in the slice's)
     - the kit has no layout for its SRAM macros, so they are empty cells of
       their LEF size, and the chip must supply their layout
   * - ``.lef``
     - the final database, by ``write_abstract_lef`` with every occupied
       layer blocked
     - supply pins on M5 in the slice and on M9 in the top
   * - ``.slow.lib``, ``.fast.lib``, ``.typical.lib``
     - the final database and its SPEF, by ``write_timing_model`` (the top
       reads the slice's model of the same corner)
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C). SRAM arcs
       come from the kit's typical view, so the SS and FF arcs through an
       SRAM are estimates
   * - ``.v``
     - the final database
     - Verilog, with scan
   * - ``.spef``
     - extraction of the final database
     - ASAP7 has one RC set
   * - ``.func.sdc``, ``.shift.sdc``
     - the committed constraints of each mode
     - port delays count from the mean clock arrival, through the sign-off
       command's SDC procedures, which each file sources from its
       installation

Each Liberty model is written in an openroad session of its own
(``flow/dcp_slice/abstract.tcl`` and ``flow/dcp_top/abstract.tcl``), with the
cell libraries of that corner only. With several corners loaded, the fast
model gets the slow corner's clock-to-output and hides hold misses at the
level above. The session reads a copy of the functional SDC without
``set_driving_cell``, because ``write_timing_model`` would count the driving
cell into every arc, and without case analysis, so that the same model
carries the scan arcs of ``shift``. Derates and clock uncertainty are
removed, since the level that reads the model applies its own, and the
clocks are propagated. The top's models carry arcs on both ``clk`` and
``hclk``.

Open items
----------

- The outline is set at RTL freeze from the first synthesis. The slice's
  counted storage points to about 148 x 98 um rather than the planned
  134 x 89 um, which would make the strip about 755 x 108 um.
- The slices' clock insertion delay, the logic power and the chain lengths are
  to be measured.
- Timing through the SRAMs rests on their typical-only view in every corner.
- The link controller's credit return time has to be confirmed against the
  11 cycles above.
- The B0 touch count is known once the B0 script has run on the first routed
  A0 database.
- ``make handoff`` builds the views of the A0 databases. B0's views follow
  once its ECO databases exist.
