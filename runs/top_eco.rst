The top through the pin strip, its A0 ECO, and B0's first round
===============================================================

The top route with the slice's pin strip
----------------------------------------

The slice abstract with its pin strip (runs/top_strip_and_band.rst) was
written again from the slice's final database, and the top was rebuilt on
it from the floorplan on: placement at six threads, the clock tree, global
route and detailed route at eight.

- Placement (top-place-37) gave the figures of top-place-32: +114.2 ps,
  29,756 cells, 1,033 transition violations, HPWL 713,017 um.
- Clock tree (top-cts-13, 570 s): -9.8 ps after repair, hold +23.0 ps at SS
  and -7.2 ps at FF, 1,050 transition violations (top-cts-11: -9.9 ps,
  +23.0 ps, -7.3 ps, 1,049).
- Global route (top-global-route-12, 54 min): -113.7 ps before repair
  (2,587 transition violations), +0.4 ps after it, hold +29.5 ps at SS and
  +8.8 ps at FF, no overflow, 1,786 transition violations.
- Detailed route (top-route-4, 54 min): no marker after the router's
  iterations.
- Extraction (top-finish-1, the finish stage): -55.6 ps at SS (TNS
  -300 ps), hold +33.8 ps at SS and -20.2 ps at FF (46 endpoints), 1,870
  transition violations. The worst path runs from slice 3's ``cpl_valid``
  over slice 2 to the completion arbiter, and its hop into the core takes
  324 ps (72.5 fF on one BUFx24).

The top's A0 ECO
----------------

The top now ends, as the slice does, with the ECO script and the A0
constraints on its extracted routed database: ``flow/dcp_top/finish.tcl``
writes ``build/dcp_top/finish/`` and the ECO writes ``final/``
(mk/flow_top.mk). At the top the script keeps the flow's 300 um wire limit,
leaves the nets that cross a slice out of slew repair, and moves a new cell
that repair put over a slice to the nearer side of it before legalization
(flow/dcp_top/eco_place.tcl). Its gate is off at the top (``ECO_GATE=0``),
so that the known misses reach sign-off.

The first run (top-eco-1) touched 766 of 36,338 instances (2.11%: 507
added, 259 resized, 149 moved). In the estimate it met hold (+5.0 ps at
FF) and read -48.9 ps of setup and 1,596 transition violations; routed and
extracted (52 min) it read -243.9 ps of setup (TNS -55.7 ns), +5.5 ps of
hold at FF and 1,822 transition violations. The worst paths leave slice 2's
``snp_valid``, whose net repair had buffered beside the pin in the middle of
the slice's north edge; the buffer went 80 um or more to the side of the
slice and added 216 ps. Setup and slew repair therefore leave alone the nets
on a slice pin as well as those across a slice (3,487 nets on the routed
top), and hold repair the nets across a slice (1,885): the hold misses are
channel inputs into the slices, whose buffers stand in the south band.

The second run (top-eco-2) touched 536 instances (1.48%: 276 added, 260
resized, 151 moved), moved no cell off a slice, and in the estimate read
-48.7 ps of setup, +5.0 ps of hold at FF and 1,764 transition violations.
Routed and extracted (42 min) it read +5.1 ps of hold at FF and 1,770
transition violations, but -1,262.6 ps of setup at SS (TNS -256 ns). The
worst path is the same hop from slice 2's ``snp_valid``: its driver
(wire37914, a BUFx24) had only been swapped to the low threshold, yet the
script counted it resized, padded it, and destroyed and rerouted its nets,
and the incremental route laid that hop with 142.6 fF, against 48.1 fF
before, for 1,425 ps. Where the routing is kept (the top, and the slice's
second B0 round), a cell whose new master has the same outline and pins
as its old one (a threshold swap) is now locked in place and keeps its
wires; it still counts as touched.

A third run with that change (top-eco-3) was started from the same finish
database outside make, into ``build/dcp_top/eco-3/``, while sign-off judged
the layout of top-eco-2 (below). It touched the same 536 instances, kept
230 threshold swaps in place (15 cells moved, 465 nets rerouted), and its
router's second pass stopped on DRT-1231 at a scan input
(``u_snoop_tracker.snoop_entry[2][153]``), whose net the script cleared
before routing again. The second route ended with 103 markers. Extracted by
the script, it reads +2.0 ps of setup at SS (TNS 0), +5.4 ps of hold at FF
(no endpoint below zero) and 1,767 transition violations (90 min at six
threads). It has not been through sign-off, and it was made outside make
with the ECO script of commit 187cbaf.

Sign-off's layout checks (top-signoff-3)
----------------------------------------

``signoff run --only routing,lvs,drc`` on the layout of top-eco-2 (8
threads; routing 6 min, lvs 9 min, drc 27 min), SIGNOFF PARTIAL:

- routing: 8 shorts, VDD and VSS to each slice's M5 obstruction (at
  y = 11.131 and 10.031 um); the 300 M5 markers along the slices' north
  edges of top-signoff-2 are gone.
- lvs: 1 short, VDD to VSS to net21564 (slice 0's ``req_data[49]``)
  inside slice 0, and no open; the two signal shorts of top-signoff-2 are
  gone.
- drc: the 36 M5 bends (M5.AUX.3) of top-signoff-2 over slice 2 near
  x = 623.3 um, in the 244 of 1,218 windows that the deck ran.

All three come from the top's grid. The DEF shows M5 straps of the top
grid (5.4 um pitch) running the height of the strip across every slice:
238 of them, among them x = 13.356 and 13.164 um over slice 0 (the
routing shorts) and x = 623.556 and 623.364 um over slice 2 (the bends).
The slices have no M5 obstruction while the grid is built, and the M5
blockage over them comes after pdngen, so pdngen laid the straps over the
slices' own M5. The grid stage now cuts each such strap back to the
slice's south and north edges and removes the vias and M6 and M7 pads of
its stacks inside the slice, keeping the stacks that land on the slice's
own supply pins of the same net (flow/dcp_top/pdn.tcl). On the current
floorplan that cut 238 straps and removed 16,408 vias and pads; 12,240
vias and 4,080 pads stay over the slices on their pins, no M5 wire of the
top remains inside a slice, and check_supplies passes. The step stops
(FLW-964) if no strap crosses a slice, as it did when run again on the
trimmed grid. The stacks that went also free M6 and M7 over the slices,
which the hops use. The top has not been routed on this grid yet.

B0's first round on the slice
-----------------------------

B0's first round clears every wire and routes the slice again, which cost
slice-b0-1 10.4 ps of setup and left 10 transitions over 95 ps.

- slice-b0-3: setup margin 15 ps and slew margin 20%. It touched 2,847 of
  53,511 instances (5.32%) and stopped on the 5% cap (FLW-984). The slew
  margin stays at 10%.
- slice-b0-4: setup margin 15 ps. It touched 1,127 instances (2.11%), the
  router ended with no marker in about 15 minutes, and the run stopped at
  the supply check after fill (FLW-905: 689,784 fill supply pins open).
  The slice's A0 final database on this machine was read back from its
  DEF (runs/top_strip_and_band.rst), which carries no supply rules. The
  script now sets the rules itself.
- slice-b0-5: as slice-b0-4, to the end. It read +162.2 ps of setup and
  -15.9 ps of hold at FF after extraction, which a check of its database
  explained: 50,752 of 52,493 nets had no wire. A database read back from a
  DEF has no routing guides either, so the incremental route gave guides
  only to the 776 nets it rerouted, and after every wire was cleared the
  router routed those alone. The script now routes the slice globally again
  when nets have no guide, and stops (FLW-990) when a net with two or more
  pins has no wire after detailed routing; that check was run on the
  database of slice-b0-5 and stopped with 50,752 nets.

- slice-b0-6: as slice-b0-5 with both changes. The whole slice was routed
  globally again (50,752 nets without a guide), and the router's first pass
  ended with 20,049 markers; it was stopped in its second pass (2,129
  markers) after 1 h 37 min at six threads, to leave memory for the top's
  ECO and sign-off. No B0 result stands from this landing.

The ECO script is an input of the slice's A0 final stage. Its changes in
this landing act only at the top, on a database without guides or supply
rules, or through variables that the A0 stage does not set, so the slice's
A0 database (slice-eco-5) was kept and its stage stamp written again by
hand (``make build/dcp_slice/final.hash``, then the database and GDS
touched), rather than running the A0 ECO again for 2 h 27 min.
