B0 by ECO
=========

Revision B0 of Campion-DCP is the A0 layout of each level with a raised hold
margin and a tighter transition limit, reached by an ECO on the routed A0
database. Function, clock tree, macros, outlines and pins stay as in A0, and
both revisions are delivered.

.. list-table::
   :header-rows: 1

   * - limit
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - setup uncertainty
     - 33 ps
     - 33 ps
   * - max transition, signal nets
     - 125 ps
     - 95 ps
   * - max transition, clock nets
     - 75 ps
     - 75 ps
   * - setup WNS at SS
     - at least 0
     - at least 0
   * - instances touched by the ECO
     - none
     - at most 5% of the level's

Constraints
-----------

Each B0 SDC (``constraints/LEVEL.b0.MODE.sdc``) reads the A0 SDC of the same
level and mode unchanged and then sets the hold uncertainty and the signal
transition limit again. Every other constraint has one source, and the A0
files are byte for byte as before, so the content stamps of the A0 flow do
not rebuild anything.

The ECO script
--------------

``flow/eco/eco.tcl`` serves both levels. ``ECO_LEVEL`` names the level,
``ECO_START`` and ``ECO_SPEF`` the A0 database and its parasitics,
``ECO_SDC`` the B0 functional SDC and ``ECO_OUT`` the B0 folder. The script
runs these steps in one session with both corners loaded:

- It reads the A0 database, the B0 SDC and the A0 SPEF for each corner, and
  reports setup, hold and slew at the B0 limits. It sets the supply rules of
  the level's grid stage again, since a database read back from a DEF
  carries none.
- It takes the fill out, noting its masters, and records every instance's
  master, place and connections.
- It marks the clock nets and the cells whose inputs are all clocks (tree
  buffers, inverters and dummy loads) don't-touch. Clock gates, registers and
  SRAMs cannot take that mark, because the resizer then refuses buffers on
  their data pins. They are don't-use or fixed, and the touch count checks
  that none changed.
- At the top it blocks M5 over the slices, as the top's own flow does. The
  flow also reads the slices without their M5 body obstruction, but the
  script cannot lift it: the slice master in a database is frozen, and
  ``odb::dbBox_destroy`` then leaves the box without an error. Every A0 ECO
  at the top therefore routed with the body in place, and its restore at the
  end added a second, equal box, on which B0 first stopped (FLW-989). The
  script now counts the body again after the attempt and restores it only if
  it went.
- Global routing runs incrementally. Nets that keep their SPEF stay as
  extracted, while nets that the resizer changes get placement estimates.
- ``repair_design`` meets 95 ps with a 10% margin, with the scan controls
  free as in A0. ``repair_timing`` then restores setup to 5 ps where the slew
  buffers took it, without removing A0 buffers, and repairs hold with a
  5 ps margin in func mode, where the scan inputs are timed too. A second
  ``repair_design`` pass picks up loads that the timing repair left over the
  limit.
- ``ECO_SETUP_MARGIN`` (ps) and ``ECO_SLEW_MARGIN`` (%) widen those margins
  for a round whose wires are all routed again afterwards.
- At the top, the clock pins of slices 0 and 3 get 12 ps more setup and
  hold uncertainty than the SDC gives ``clk``, for the repair only
  (``far_slice_uncertainty`` in ``flow/dcp_top/eco_place.tcl``). The
  slices' Liberty views carry scalar setup and hold checks, which do not
  follow the transition at a slice's clock pin, and flat timing on top-eco-5
  (run flat-timing-1) read -0.0 ps of setup into slice 0 and -1.8 ps of
  hold into slices 0 and 3 where the top's own view read at least +10.4 ps
  and +7.8 ps. The script reads the SDC's values back from ``write_sdc``
  and stops if it finds none (seen to stop with FLW-977 on the placed top
  with a clock that had no uncertainty). Sign-off reads the project's SDC unchanged.
- At the top, ``repair_design`` keeps the top flow's long-wire limit of
  300 um and leaves alone the nets whose pins span 40% or more of a slice's
  width (don't-touch while it runs), since their repeaters could only land
  beside the slice, where the hop's driver already stands. A new cell that stands over a slice goes to the nearer side of
  it at its own height before legalization (``flow/dcp_top/eco_place.tcl``),
  since the top has no rows over the slices.
- Every A0 cell that kept its master is locked during
  ``detailed_placement``, so only new and resized cells move. At the top,
  and in a slice round with ``ECO_KEEP_WIRES``, a cell that only changed
  its threshold voltage (same outline and pins) is locked too and keeps
  its place and its nets' guides; it still counts as touched. If the
  legalizer finds no place within its reach, it runs again with a reach of
  60 um along x and 120 um along y, as the top flow's legalization does.
- The touch count is printed and written to ``reports/touched.txt``. The run
  stops if any clocked cell or macro changed, or if more than 5% of the A0
  instances (fill excluded) were added, resized, moved, removed or had like
  pins swapped. A load that only moved onto a new buffer's net is not
  counted.
- New and resized cells keep one free site on each side while they are
  legalized.
- The wires of every net on a changed cell, and of every net that gained or
  lost a pin, are destroyed. Global routing ends. Every other wire goes
  too, at both levels (but in a slice round with ``ECO_KEEP_WIRES``), and
  the router works from the guides as the A0 route did (see below): with
  the A0 wires kept, it stopped with DRT-1231 on untouched registers' scan
  inputs at both levels. If nets then have no guide, as in a database read
  back from a DEF, the slice is routed globally again first; at the top
  such a net stops the run (FLW-1047), since a new global route would move
  the hops across the slices. ``global_route.odb`` is
  written.
- Detailed routing follows. If it stops with DRT-1231 on a pin of an
  untouched net, that net's wires are destroyed too and the router runs
  again. The run stops (FLW-990) if any net with two or more pins has no
  wire afterwards. The routed database is written before fill. A database that needs
  no repair is written back with its routing, and no route is run.
- Fill goes back with the A0 masters, then the checks of the A0 flow run.
  The database, DEF and Verilog are written before extraction, then the SPEF,
  and the B0 figures are reported from it. A result with negative setup or
  hold or any slew violation is renamed ``LEVEL_failed.odb`` and the run
  fails.

On the slice B0 takes two rounds of the script. The first, from the A0
final database, clears every wire and routes the slice again from the
guides, which changes the parasitics of every net. It keeps its result
whatever the routed figures (``ECO_GATE=0``) in ``build/dcp_slice/b0/first/``,
and repairs setup with a margin of 15 ps (``ECO_SETUP_MARGIN``), since the
new wires cost slice-b0-1 10.4 ps. A slew margin of 20% as well touched
5.32% of the instances and stopped on the cap (run slice-b0-3).
The second starts from that result and its SPEF with the usual margins,
clears the wires again and routes from the first round's guides, and keeps
its result in ``build/dcp_slice/b0/second/`` (``ECO_GATE=0``). On the signed-off A0 slice the first
round ended at -3.8 ps of setup and 10 transitions over 95 ps (run
slice-b0-1). A second round that kept the wires (``ECO_KEEP_WIRES=1``,
run slice-b0-8) stopped three times with DRT-1231 on untouched registers'
pins and still held 1,579 markers after three iterations. With the wires
cleared (slice-b0-9) the router ended with no marker in about the time of
a full route, and the result met every B0 figure: +0.4 ps of setup at SS,
+2.3 ps of hold at FF and no transition over 95 ps.

A last step (``flow/eco/load_slew.tcl``) takes the second round's result
and must meet every B0 figure. The rebuild's second round, with eight
threads in the first round and 15 in the second, ended at +0.5 ps of setup
and +3.4 ps of hold with one pin over the limit: place15997/A at 97.3 ps,
the far load of a net that the router had run to 16.7 fF (run slice-b0-11).
repair_design judges a net from its driver; on that database, with a slew
margin of 10% and again of 20%, it left the net alone, and at 20% it put
1,407 buffers on other nets. The step therefore reads the pins over the
limit from the timer's violator report (every line must parse, and the
pins must be as many as the timer counts).

It first gives the driver of each such pin a faster threshold voltage of
the same cell, R to L to SL, one at a time until the pin meets the limit.
The flavours differ only in their implant layers, so no wire changes and
the slice is not routed again; the step checks that both masters have the
same size and the same pin boxes and stops (FLW-1001) where they differ (a
probe found BUFx6f L and SL alike, and BUFx6f against BUFx4, or AND2x2
against AND2x4, different). On the second round's result the driver,
wire19607, went from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL and
place15997/A read 93.1 ps; the step ended at +0.5 ps of setup, +3.4 ps of
hold at FF and no pin over 95 ps in 77 s (run slice-b0-14).

A pin still over the limit after the swap gets a BUFx4 of its own halfway
between its driver and itself; only the new cells move, with the others
locked, the changed nets get new guides, every wire is cleared and the
slice is routed from the guides (with the DRT-1231 retry of the script),
fill goes back, and the step extracts and gates as the script does. That
branch has not yet given a result that passes: keeping the other wires,
the router stopped three times with DRT-1231 on untouched registers' scan
pins and stood at 1,321 markers after its first pass on the third start
(run slice-b0-12, stopped); with every wire cleared (slice-b0-13) one net
had no guide, the step routed the whole slice globally again, and the new
global route moved every net: no router marker, but -0.1 ps of setup,
-6.7 ps of hold at FF and 23 pins over 95 ps, so the gate stopped it
(FLW-1000). It would need the second round's guides kept, with only the
unguided net routed globally. A pin over the limit that is no input of a
cell stops the step (FLW-994), as it did when the step was run on the
first round's result, whose ten pins over the limit include an output
pin; a database with no such pin is written back unchanged.

Note that the script is an input of the slice's A0 final stage, so an edit
to it rebuilds the A0 slice as well.

At the top B0 takes a round, from the A0 ECO result (top-eco-5) and the
B0 slice's views. The slice's B0 arcs alone cost the top 2.6 ps of setup
at SS and 4.7 ps of hold at FF before any repair. The round keeps the A0
clock tree (``ECO_KEEP_CLOCK_TREE=1``: the far clock chains stay as the A0
ECO balanced them, since B0 freezes the tree), keeps its result whatever
the routed figures (``ECO_GATE=0``, as the top's A0 ECO does, because the
top's hops across the slices break the transition limit in both
revisions), and repairs slews with a margin of 5%
(``ECO_SLEW_MARGIN``). A margin of 10% touched 6.67% of the instances and
stopped on the cap in a probe; 5% touched 4.54%. The hops across the
slices keep their transitions (about 2,500 pins over 95 ps), since a
buffer on them could only stand beside a slice (see the open items).
The first full run (top-b0-1) reached -7.8 ps of setup in its estimate, on
a hop net that the repair keeps, and was cut off in detailed route.

The round's earlier form kept the A0 wires and routed only the nets it
changed (the script now clears every wire at the top as well). On this
build (top-b0-2, on top-eco-6 and the B0 slice of slice-b0-14) its router
stopped twice with DRT-1231 on untouched registers' pins, started again
with those nets cleared, and then stood at 666 markers for 60 passes: 546
on M2, all in the top core, 507 of them within 2 um of a new cell in its
row, where 1,497 of the round's 1,555 new cells stand among neighbours
whose wires stayed fixed. Setup ended 11.5 ps short at SS on three
endpoints behind one select tree of R buffers (from
u_snoop_tracker.link_credits[0] into allocate_record). The round's result
is kept under ``build/dcp_top/b0/first/``.

A second step (``flow/eco/top_reroute.tcl``) takes it from there:

- The four slices take the B0 slice's abstract. The first round starts
  from the A0 top, whose database holds the A0 slice's abstract, while B0
  routed the slice again inside: the two abstracts differ in the shapes
  that 21 pins and the M5 obstructions have in the pin strip. A top routed
  to the A0 shapes left those 21 nets open (sign-off's macros and lvs
  checks on the step's first form, top-b0-3). The B0 abstract is read
  under a library name of its own (``dcp_slice_b0``), the slices take its
  master in place, and the A0 library, which must hold that master alone,
  goes (FLW-1021 to FLW-1025).
- The cells on each setup path under 2 ps of slack take the L twin of
  their R master, in place; the top's corners read these two flavours.
  Clocked cells, cells with a pin on a clock net, macros and cells marked
  dont_touch keep their masters, and a twin that differs in size or pin
  boxes stops the step (FLW-1014). On top-b0-2, 25 cells in one pass
  brought setup to +11.5 ps in the flow's view.
- The touch count adds these cells to the first round's list
  (``touched.txt``, whose every line must parse: FLW-1012, seen on a list
  with a bad line) against the A0 instances, under the same 5% cap: 1,666
  of 36,706 (4.54%).
- Every signal wire is cleared and the whole top is routed again from the
  guides that the database holds (the A0 route's, and the first round's
  for the nets it changed); a net without a guide stops the step
  (FLW-1017), since it runs no global route. The routers read each slice
  with its M5 obstruction, as in eco.tcl.
- The routers read the pin-strip abstract, which leaves out the slice's
  M5 body, and a block obstruction over each slice, as the top's own flow
  does. After routing the master takes the body from the slice's full
  abstract, as the A0 top's database carries it, so that it equals the
  slice's LEF: without it sign-off's macros check failed on the M5
  obstructions alone (top-b0-signoff-2). A full abstract with other than
  one M5 body rectangle stops the step (FLW-1026).
- Fill goes back, and the step extracts and reports as eco.tcl does, with
  no gate, as in the first round.

In its first form (top-b0-3, 14 threads, 26 min in all), without the
abstract swap, the step routed the top with no marker after eight passes
(22 min, 22.0 GB at its peak) and read +12.9 ps of setup at SS and -0.3 ps
of hold at FF in the flow's view; sign-off's timing passed with +6.6 ps
and +3.7 ps (top-b0-only-1), but lvs found the 21 nets open at the
slices' pins. With the B0 abstract (top-b0-4, 14 threads, 26 min) the
router again ended with no marker, at +13.4 ps of setup and +3.8 ps of
hold at FF in the flow's view with no hold endpoint; its sign-off is
top-b0-signoff-3 (README). The transitions keep the hops' misses: 2,609
pins over 95 ps at SS.

``make slice-b0`` and ``make top-b0`` build the B0 database and GDS under
``build/dcp_slice/b0/`` and ``build/dcp_top/b0/``, the slice from its A0
final database and the top from its own and the B0 slice's views and GDS.
``make slice-b0-signoff`` and ``make top-b0-signoff`` run sign-off on them.
``B0_CPUS`` and ``B0_THREADS`` set the cores, and the ``B0_*_START`` and
``B0_*_SPEF`` variables point the script at another start.

Note that detailed routing is the costly step. Its first pass on the slice
grows to the memory of a full route (17.8 GB for A0 at seven threads)
whatever the thread count, because the router keeps a whole batch of its
workers until the batch ends. A B0 run therefore needs a machine that can
hold an A0 route.

Sign-off configuration
----------------------

``signoff/dcp_slice.b0.toml`` and ``signoff/dcp_top.b0.toml`` include the
same locked limits as A0 and differ from the A0 files in these points:

- ``[files]`` names the B0 database and GDS, and ``files.synth`` stays the
  A0 synthesised netlist, so that ``equiv`` proves B0 against A0.
- Both modes read the B0 SDCs.
- At the top, the ``dcp_slice`` macro takes the B0 slice's views and GDS.
- ``[vars]`` holds the A0 and B0 folders, which ``-D`` can point elsewhere.
- ``[frozen]`` starts from the A0 final database and keeps ports, pins, pin
  order, outline, clock tree and logic.

``placement`` is left out of ``[frozen]``. It holds every A0 cell in its
place, and a cell that the ECO resizes past its free sites must move, while
an ``except`` list would have to name those cells for each run and fails
when a name matches nothing. Macros are fixed in the database, and the
script stops if one moves.

The configurations cannot tighten B0's own limits. ``max_slew_ns`` is
already set by the locked file, and the locked ``[[timing.clock]]`` entries
match first, so a second entry for the same clock never binds (a trial with
the A0 SDCs in the B0 modes still passed ``sdc``). The ``sdc`` check
therefore holds B0 to A0's bars, while ``slack`` times B0 at 10 ps of hold
uncertainty and ``electrical`` holds it to 95 ps, both from the B0 SDC.

Trial on the routed slice
-------------------------

The script was tried on the routed A0 slice of an earlier RTL (the layout of
commit b9a3607, from before the protocol rules were merged), with two threads.
This is a trial of the script, not a B0 result. Equivalence and the RTL
check cannot pass on this layout and were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 at B0 limits
     - B0 after legalization
   * - setup WNS at SS
     - +18.9 ps
     - +11.1 ps
   * - hold WNS at FF
     - -0.2 ps
     - +5.1 ps
   * - hold endpoints below zero
     - 1
     - 0
   * - slew violations (pins)
     - 1,118 (worst 121.7 ps)
     - 7 (worst 97.3 ps)
   * - cells (fill and SRAMs excluded)
     - 52,193
     - 53,154

The first column is timed with A0's extracted SPEF. The second keeps that
SPEF on unchanged nets and uses placement estimates on the 648 changed ones,
so it is an estimate. The ECO touched 1,003 of 52,197 instances (1.92%,
against the 5% cap):

- 961 added: 507 wire buffers and 427 load buffers from ``repair_design``, 26
  hold buffers and one setup buffer
- 41 resized, 17 of which moved to a legal place
- one gate with swapped pins

After the ECO, hold buffers are 1.00% of cell area and SLVT cells 8.5% of all cells.

The slew fixes, not hold, make most of the count. The violations sit on the
QN outputs of ``SDFHx1`` registers and on long nets, and no scan register
can be resized. The 7 pins left over the limit are loads of one net driven
by a ``BUFx24`` (``place12628``, 32 loads). ``repair_design`` does not act
on them, and they must be checked again after extraction.

The script reached the global-route database in 3 min 27 s with a peak of
2.8 GB. Detailed routing was started and stopped at 20% of its first pass,
where the router counted 16.8 GB (19.1 GB resident) after 16 minutes, so the routed figures, fill, GDS and
the timing checks on extracted parasitics are open.

The sign-off checks that judge the unrouted B0 database were run on it:

- ``--early``: lock, sdc, constrained, exceptions and taps pass in both
  modes, so sign-off reads the B0 SDCs as written.
- ``frozen``: ports, pins, pin order, outline, clock tree and logic pass,
  with 961 cells added, 41 resized, 17 moved and 648 nets rerouted. With
  ``placement`` kept it failed on the 17 moved cells, as described above.

The script's own checks were seen to fail on bad inputs: a clock-tree buffer
swapped after repair stopped the run with FLW-988, and a cap lowered to 1%
stopped it with FLW-984.

A0 transitions on the slice
---------------------------

The same script with the A0 functional SDC is the fix for the 6 transitions
that the routed slice of run slice-route-3 misses (127 ps against 125 ps on
one scan-enable net). On that database it repaired them in the estimate and
touched 25 of 53,487 instances (24 buffers added, one cell resized), with
setup at +15.5 ps and hold at +6.8 ps unchanged. Its first detailed route
stopped with DRT-1231 on the scan input of a register beside a new buffer::

    [ERROR DRT-1231] Pin u_cpl_queue.g_entry\[2\].stored\[1\]$_DFF_P_/SI does not have access point

The caught error holds only the message code, so the script now reads the
pin from the router's log, destroys that net's wires and routes again. The
second route stopped the same way, in its third iteration after 35 minutes,
on the scan input of another register beside a new buffer
(``u_snp_queue.g_entry[0].stored[48]``), and the trial was stopped there.
Each route starts from about 800 violations over the whole slice, not only
on the rerouted nets, so a retry costs a full route. The new cells need
room beside the registers' pins (placement padding) or the pins' access
checked before routing.

A third run padded the new cells by one site on each side. Its route
stopped again on the first of the two pins, whose register stands about
40 um from the nearest new cell, so the new cells were not the cause. After
that net's wires went, the next route stopped on the second pin, and the
route after that held at about 940 markers (744 M2 spacing) for four
iterations, and was stopped. The router that keeps the A0 wires thus does
not converge on this slice. The script now destroys every wire of the slice
after global routing, so that the router starts from the guides as the A0
route did.

The fourth run, with every wire cleared, ended with no router marker after
ten iterations (2 h 14 min at eight threads, 21.5 GB). After extraction it
read +13.9 ps of setup at SS, +4.9 ps of hold at FF and no transition over
the limit, with the same 25 instances touched. The ECO is now the slice's
last stage: ``flow/dcp_slice/finish.tcl`` writes ``build/dcp_slice/finish/``
and the ECO script writes ``build/dcp_slice/eco/``. A last step,
``flow/eco/clock_leaf.tcl``, writes ``final/``, from which the GDS, the
hand-off views and the top's views of the slice are made.

Clock leaves on the A0 slice
----------------------------

Sign-off holds every clock pin to 60 ps at the typical corner, which
neither the tree builder nor the ECO script checks on routed wires. On the
present RTL the ECO's full reroute (slice-eco-8) left one leaf of the read
table's entry 31 (17 registers behind a ``BUFx12f``, 81 um of wire, 41 um of
it on M3 and 34 um on M4) at 63.9 ps on its far pins, and sign-off failed
its clocks check on 8 pins (slice-signoff-10). The leaf read the same on
the routed database before the ECO, so the route, not the ECO's repair,
made it. On the same parasitics a larger driver only brought the worst pin to
60.9 ps (``BUFx24``) and a faster threshold voltage to 62.6 ps, since the
wire sets the transition.

The step reads the typical corner alone with the ECO's SPEF, which gives
the same 63.9 ps as sign-off's typical extraction, and finds the clock pins
over 55 ps. Each leaf that holds one gets a second buffer of its driver's
master, fed from the driver's input, at the centre of the half of its
registers farther from the driver, which move to the new buffer's net. Only
the new buffers move in legalization. The three changed nets get new
guides, every wire is cleared, and the slice is routed from its guides, as
the ECO does; a net without a guide stops the step (FLW-1041). The step then
extracts and fails (FLW-1040) if any clock pin is over 60 ps at the typical
corner. A database with no pin over the target is written back unchanged.

A first form kept every other wire and routed only the changed nets
(slice-clock-1, 13 threads). Like the B0 rounds that kept the wires, its
router worked over the whole slice: 430 markers after its first pass
(20 min), 422 a third of the way through its second, and it was stopped.
On the ECO's result the step split the one leaf, 9 registers staying and 8
moving to the new buffer, placed 0.9 um from the centre it was given. That
form also started the incremental global route after the split, so the new
leaf got no guide; the router records only edits made after it starts. The
present form starts it first. A start of the present form on the ECO's
result (slice-clock-2) split the same leaf, found a guide on every net,
cleared the wires of all 52,004 routed nets and was stopped as its full
route began, so the slice has no A0 database that meets the clock limit
yet.

A0 at the top
-------------

The top ends with the same script and the A0 constraints: its finish stage
writes ``build/dcp_top/finish/`` and the ECO writes ``final/``, from which
the GDS, the hand-off views and sign-off are made. Its gate is off
(``ECO_GATE=0``), so that the top's known misses reach sign-off. At the top,
setup and slew repair leave alone the nets across a slice and those on a
slice pin, and hold repair the nets across a slice, since a buffer for them
can only stand beside the slice: in the first run (top-eco-1) buffers that
repair put beside the slices' north-edge pins went 80 um to the side and
the routed top read -243.9 ps against -55.6 ps before the ECO. The second
run (top-eco-2) met hold (+5.1 ps at FF) but rerouted the nets of
threshold-swapped hop drivers and read -1,262.6 ps, which the rule on
threshold swaps above answers. runs/top_eco.rst records the runs.

Before any repair, the top's ECO shortens the clock chains that feed the
registers far from the core (``balance_far_chains`` in
``flow/dcp_top/eco_place.tcl``). The tree stage chose each chain's length on
placement estimates with its buffers on the line from a slice's clock pin,
but legalization put them beside the slice, so one stage spans the slice.
After routing, the 61 registers on port paths that hang on slice 0's chain
(the link registers in the west band and a slice reset register) read
154 ps late at SS and 107 ps at FF against their mean (top-eco-3), where
sign-off allows 55.6 ps. Every figure of this step is read on the extracted
parasitics before any edit, and the edits come last:

- The script measures what each chain buffer adds from its input to the
  next stage's input at each corner, and takes out buffers whose input and
  output wires are both under 30 um, one at a time, while the worst port
  register's distance from the mean at either corner shrinks. The head on
  the slice's clock net and the buffers at the long stage stay, so no long
  clock wire is routed again. The removed buffers' loads join the input net.
- A leaf more than 100 um from the chain's end is fed again from the chain
  buffer that stays nearest to it, through new buffers of the chain's kind
  placed on the line between the two; each new stage is taken to cost what
  the chain's short stages cost on average, and the count that leaves the
  smallest worst distance is kept. The slice 0 reset register in the channel
  beside slice 0 hung on a leaf that the chain's end in the west band fed
  across the slice, and read 66.1 ps late at FF in sign-off (top-signoff-4).
- The registers under the chain then capture earlier, so the hold buffers
  that A0 put on their inputs for a late clock cost setup: the nine link
  response inputs kept 17 each and missed setup by 7.0 ps at sign-off, with
  93 ps of hold slack at FF. Where a register's setup slack less its shift
  at SS falls under 30 ps, hold buffers on its worst setup path (single
  load, short wires) go one at a time while its hold slack plus its shift
  at FF stays over 30 ps.

The removed chain buffers leave the script's frozen and guarded lists, and
``reports/far_chains.rpt`` holds the figures. On top-finish-2 the step chose
7 of 10 chain buffers (48.9 ps predicted; top-eco-4 then read the slice
reset register at 58.6 ps at FF in a probe and 66.1 ps in sign-off), and,
in probes that stopped before routing, a new feed for the reset register's
leaf through 5 buffers (22.3 ps predicted) and 83 hold buffers on the link
response inputs, after which the ECO's repair stood at -10.6 ps against
-12.4 ps in top-eco-4. runs/top_grid_and_chains.rst records the runs.
