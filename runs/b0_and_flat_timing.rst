The top's whole sign-off, flat timing across the slice pins, and B0
====================================================================

The top's whole sign-off
------------------------

top-signoff-6 ran every check on top-eco-5 (``signoff run --record``, seven
threads, 43 min, of which drc took 43 min and mutants 33 min beside the
rest). The verdict is SIGNOFF OPEN (not signed off) with 28 checks passing:
slack, clocks, ir, routing, lvs, drc, mutants, bench, coverage and goals
among them. Only electrical is open, on transitions::

    fail slew/func/SS: 1712 pins over; worst wire33448/A 0.6324 ns (at most 0.125)

We read the routes of the 1,493 nets that hold a pin over the limit at SS
(``report_wire_length -detailed_route`` on top-eco-5):

.. list-table::
   :header-rows: 1

   * - kind of net
     - nets
   * - a single hop with more than 150 um on M6 and M7
     - 1,259
   * - more than 100 um on M2 and M3
     - 40
   * - other nets over 150 um
     - 37
   * - shorter than 150 um
     - 157

The worst, ``net37806`` into ``wire33448``, runs 278 um with 193 um on M6
across slice 2. M6 is the one horizontal signal layer open over a slice, so
these hops are the known miss of signoff/pending (``top_routing``).

Slice 0's clock pin reads 224 ps at SS. One clock buffer at the top core's
west edge (``clkbuf_1_0_3_clk``) drives the clock pins of slices 0 and 1
and the heads of two far chains over 236 um of wire, 204 um of it on M6
across slice 1, and its last stretch to slice 0 adds 66.7 ps.

Flat timing across the slice pins
---------------------------------

The gap between flat timing and the top's own sign-off (-72.3 ps against
+10.4 ps of setup, -30.6 ps against +7.8 ps of hold) came from the flat
script itself. OpenSTA does not join SPEF pieces across a hierarchy
boundary, and the top's SPEF ends each boundary net at the slice pin. On
the worst paths:

.. list-table::
   :header-rows: 1

   * - net
     - top sign-off
     - flat, pieces apart
     - flat, joined
   * - clock into slice 0 (SS): wire delay, transition
     - 66.7 ps, 223 ps
     - 0.0 ps, 32.6 ps
     - 65.5 ps, 219.5 ps
   * - ``u_slice1/cpl_data[33]`` (FF): load on the slice's output buffer
     - 17.9 fF
     - 0.9 fF
     - 17.9 fF

So a slice output lost the top's whole wire, and every slice clock pin lost
its wire delay. ``scripts/flat_spef.py`` now writes one SPEF for the whole
hierarchy, in which every net across a slice pin is one net of the top with
both wires joined where the pin was (doc/checks.rst). ``make flat-timing`` on
top-eco-5 (six threads, 16 min with the merge, which takes 48 s):

.. list-table::
   :header-rows: 1

   * - figure
     - pieces apart
     - joined
   * - setup at SS, WNS and TNS
     - -72.3 ps, -561.4 ps (23 endpoints)
     - -0.0 ps, -0.0 ps (1 endpoint)
   * - hold at SS
     - -16.7 ps (11 endpoints)
     - +24.5 ps
   * - hold at FF, WNS and TNS
     - -30.6 ps, -1,634.2 ps (130 endpoints)
     - -1.8 ps, -7.5 ps (11 endpoints)
   * - boundary drivers partially annotated
     - 2,270
     - 0

The setup miss is the tracker's ``rsp_data[83]`` into slice 0's response
queue, across slice 1. The hold misses are the channel inputs
``ch0_dir_data`` and ``ch3_dir_data`` into the return FIFOs of slices 0
and 3. The slices' Liberty models carry scalar setup and hold arcs, which do
not follow the transition at the clock pin, so the top's sign-off cannot
see either. Both stay in signoff/pending (``flat_timing``).

The slice obstruction that the ECO never lifted
-----------------------------------------------

The top's ECO lifts the slices' M5 body obstruction, as the top's flow
does, and restores it before writing. The first B0 run at the top stopped
at once::

    [ERROR FLW-0989] dcp_slice has more than one M5 body obstruction

The A0 database held two equal body boxes. The slice master in a database
is frozen, and ``odb::dbBox_destroy`` on its boxes does nothing and reports
nothing (a probe: two boxes before, two after), so every A0 ECO at the top
routed with the body in place, and its restore added the second box. The
script now counts the body again after the attempt and restores it only if
it went (commit 3d1da8c). The A0 results stand as routed and signed off.
The script is an input of both levels' A0 final stamps, and so is
``flow/dcp_top/eco_place.tcl`` at the top, whose new switch keeps B0 off
the far clock chains. Both edits leave the A0 path unchanged, so the A0
databases were kept and the stamps written again by hand, as after the
earlier edits of the top's path.

B0 on the slice
---------------

The second round (slice-b0-9, on slice-b0-7, six threads, 1 h 53 min)
repaired what the first round's new wires had left (+3.8 ps of setup, -4.2
ps of hold at FF, 57 transitions over 95 ps), with the figures of
slice-b0-8 in its estimate (+7.4 ps, +5.1 ps, 0 transitions, 276 of 54,590
instances touched). It then cleared every wire and routed from the first
round's guides (commit 94dff80), as the first round does. The router
followed the first round closely (20,090 markers after its first pass
against 20,049, 2,604 against 2,575 after the second) and ended with none.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-b0-7 (first round)
     - slice-b0-9 (second round)
   * - setup at SS
     - +3.8 ps
     - +0.4 ps
   * - hold at FF
     - -4.2 ps (4 endpoints)
     - +2.3 ps
   * - transitions over 95 ps
     - 57
     - 0
   * - router markers
     - 0
     - 0

The B0 views of the slice then stopped, because the B0 SDC sources its A0
file beside it, and the model SDC that ``flow/dcp_slice/abstract.tcl``
copies into the views folder no longer found it. The script now reads that
file in place of the line. The script is an input of the top's stage
stamps through the slice views, so its edit restamped the top from the
clock tree on, and the top's clock-tree stage started and was stopped
before it wrote anything. Since the edit leaves the A0 views unchanged, we
rebuilt the clock-tree database alone and kept the later A0 databases,
whose dates were set again by hand; a clean build runs every stage.

B0 at the top
-------------

Probes of the top's B0 on the A0 slice views, stopped at the touch count:

.. list-table::
   :header-rows: 1

   * - slew margin
     - touched
     - setup at SS
     - transitions left
   * - 10%
     - 2,440 of 36,608 (6.67%, over the cap)
     - +5.3 ps
     - 2,521
   * - 5%
     - 1,662 (4.54%)
     - +13.3 ps
     - 2,539
   * - 0%
     - 1,081 (2.95%)
     - +11.6 ps
     - 2,570

At 10% the repair added 1,150 slew buffers and 1,010 wire buffers. The top's
B0 runs at 5%, and the far clock chains stay as A0 balanced them, since B0
freezes the tree. Hold met its 5 ps margin in each probe. The transitions
left lie on the hops, which the repair leaves alone.

The first full run (top-b0-1, ``make top-b0`` with eight threads, flow of
commit d810616) read -2.6 ps of setup at SS and -4.7 ps of hold at FF
before repair, from the B0 slice's arcs. Repair touched 1,643 of 36,608
instances (4.49%) and left, in its estimate, -7.8 ps of setup (the
tracker's ``rsp_data[11]`` into slice 0 across slice 1, a hop net that the
repair keeps), +5.0 ps of hold at FF and 2,536 pins over 95 ps on the hops.
The first detailed route stopped on DRT-1231 at
``u_counters.count[4][14]/D`` (its net's wires had gone), and the script
destroyed that net's wires and routed again; the second route stood at 623
markers after its third pass when the machine stopped. No B0 database of
the top was kept.

The machine was then replaced, and with it every database under build/.
The rebuild from the committed files starts again at the slice (see
runs/runs.rst); until it ends, the top's A0 and both levels' B0 results
stand only in the records above.

The far slices' repair margin
-----------------------------

The top's ECO now repairs the checks at the clock pins of slices 0 and 3
with 12 ps more setup and hold uncertainty than the SDC gives
(doc/eco.rst). On the rebuild (top-eco-6 on top-finish-4, 14 threads,
1,479 s, 681 of 36,321 instances touched):

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-5
     - top-eco-6
   * - top's own setup at SS (sign-off slack check)
     - +10.4 ps (top-signoff-6)
     - +20.4 ps (top-signoff-7)
   * - top's own hold at FF
     - +7.8 ps
     - +7.8 ps
   * - flat setup at SS
     - -0.0 ps, 1 endpoint (flat-timing-1)
     - -0.1 ps, 1 endpoint (flat-timing-2)
   * - flat hold at FF
     - -1.8 ps, 11 endpoints
     - +4.9 ps
   * - transitions over 125 ps at SS, TT, FF
     - 1,712, 1,457, 1,417
     - 1,712, 1,457, 1,417

The setup miss is the same endpoint as before: the tracker's
``rsp_data[83]`` register drives slice 0's response queue across slice 1
on one hop. The hop is kept from repair and the register is a clocked
cell that the ECO does not touch, so the margin could not reach it.
top-signoff-7 ran only the slack and electrical checks (``signoff run
--only``), so it is no sign-off.
