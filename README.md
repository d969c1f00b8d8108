Campion-DCP
===========

Campion-DCP is the directory-cache predictor of one four-channel DDR5 memory
controller in a two-socket server part. It looks up every read in a cache of
the two directory bits that DRAM keeps per 64-byte line. A read whose line the
other socket cannot hold (state I) goes to DRAM with no snoop, and its data is
released on arrival. Every other read sends its snoop beside the read. A
conflict table checks each predicted read against the directory bits that
return with its data, and replays the snoop or drops the memory data on a
mismatch.

The block is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C. Four hardened
channel slices (`dcp_slice`, each with four `fakeram_256x64` ways) sit in a
strip with the top level (`dcp_top`: request distributor, snoop tracker on two
`fakeregfile_128x64`, completion arbiter, AHB-Lite registers and counters).

![Routed dcp_slice](doc/pictures/dcp_slice_route.png)

![Routed dcp_top](doc/pictures/dcp_top_route.png)

The signed-off slice (run slice-eco-4 in runs/, fill not drawn): the four SRAM
ways stand in two columns at the west and east core edges with their pin
edges facing the logic, the top-facing pins are on the north edge and the
channel pins on the south edge. Below it, the routed top (run top-final-2, drawn by
scripts/layout_picture.py): slices 0 to 3 as abstracts, the top core and its
two register files between slices 1 and 2, repeater columns in the channels
and the west band, and no cells in the north band over the slices. The
core's cells crowd its upper half, towards the slice pins.

Results
-------

Bench figures come from `make check` on the commit that carries this README
(the workload, latency and dirwrite runs at their default seeds). Layout
figures come from the runs named in the last column, recorded in runs/. The
slice's route was made at commit 8ac89f9 and its A0 ECO (slice-eco-4) with
the ECO script of commit b6413d9; neither its RTL nor its constraints have
changed since; it was rebuilt on a new machine with the flow of commit
4012d72 (slice-route-4, slice-eco-5, slice-signoff-7) with the same figures.
The top's runs top-place-31 to top-signoff-2 were made with the top flow
files as they stand in commit dbc0f13, on the RTL of commit d474e30; the
top's trials of this landing (top-place-32 to top-place-36, top-cts-12)
with those of commits c41a684 to ac6be6f. Slack is at SS
with 5% derates (10% on the SRAMs, whose views are typical only, so every
timing figure is an estimate) and the specification's uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle | 0.9905 at the default seed; 1 of 12 Verilator seeds falls below 0.99 (0.9878) | bench workload |
| hit latency | at most 7 cycles | 7 | bench latency |
| directory writes | one every 2 cycles per slice | 1.723 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +13.9 ps routed and extracted, TNS 0; sign-off slack passes 36 of 36 | slice-eco-4, slice-signoff-4; rebuilt as slice-eco-5, slice-signoff-7 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +28.1 ps (SS), +4.9 ps (FF) in sign-off | slice-signoff-4 |
| top setup at 1111 ps | WNS at least 0 | +114.2 ps after placement, -9.9 ps after the clock tree, -1.5 ps after global route; -34.0 ps routed and extracted in sign-off (71 endpoints); flat -82.5 ps (SS, 44 endpoints) | top-place-31, top-cts-11, top-global-route-11, top-signoff-2, `make flat-timing` |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | -30.6 ps (FF) in sign-off, 66 endpoints; flat -49.9 ps (SS, 198 endpoints) and -28.9 ps (FF, 146) | top-signoff-2, `make flat-timing` |
| slice size | about 24,000 cells | 46,888 cells at synthesis, 51,381 placed in sign-off's count | slice-signoff-4 |
| top size | about 15,000 cells | 25,129 cells at synthesis, 29,756 placed | top-place-31 |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 51.8% | slice-signoff-4 |
| top outline | about 7:1, channels at most 12 um | 865.1 x 133.4 um (6.49:1), channels 11.99 um, top core 41.5% after routing (30% planned) | top-final-2 (`make metrics-top`) |
| SLVT share | at most 32% per level | 9.53% of the slice's cells, 0% at the top | slice-eco-4, top-final-2 (`make metrics-slice`, `make metrics-top`) |
| hold buffers | under 8% of cell area | 0.97% of the slice's cell area (1,103 buffers), 2.31% at the top (851) | slice-eco-4, top-final-2 (`make metrics-slice`, `make metrics-top`) |
| routing layers | slice M1 to M5, top to M7 | slice routed on M1 to M5, no router marker, drc and lvs pass; top routed on M2 to M7 with no router marker, lvs with no open and 3 shorts, 300 M5 markers along the slices' north edges | slice-signoff-6, top-signoff-2 |
| max transition | 125 ps signal, 75 ps clock | slice: none over the limit; top: 1,819 pins over at SS | slice-signoff-6, top-signoff-2 |
| clock skew and insertion | reported | slice: 48.9 ps from the mean, 350.9 ps insertion at SS; top: port registers spread 187 ps at SS, 734.3 ps insertion | slice-eco-4, top-signoff-2, top-final-2 (`make metrics-slice`, `make metrics-top`) |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | slice: 0.289% (2.0 mV) at 36.4 mW; top: 1.08% on VDD and 1.23% on VSS | slice-signoff-6, top-signoff-2 |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | slice: first round 2.10% touched, routed with no marker, -3.8 ps and 10 transitions over 95 ps after extraction; second round stopped in detailed routing; top: not run | slice-b0-1 |

Documents
---------

| document | content |
| --- | --- |
| doc/plan.rst | the specification: design, floorplan, clocking, budgets |
| doc/interface.rst | ports, registers and protocol, enough to verify from |
| doc/design_review.rst | faults found in the plan and the test or run that covers each |
| doc/integration.rst | what chip integration must provide and receive |
| doc/models.rst | the Murphi models of the protocol and the slice pipeline |
| doc/checks.rst | the project's own checks that `make signoff` runs |
| doc/eco.rst | revision B0 by ECO on the routed A0 databases |
| runs/ | the table of runs and a record of each run that decided something |

Building and testing
--------------------

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module in `$PYTHON_EXE`, and Debian's `rumur` for the protocol models.
`build/` holds every result and is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make check` | the landing test that CI runs (`.ci/run`): the lock, the testbench, the mutant draws and coverage on the RTL at both levels, the slice through global placement with the flow's own checks, `signoff run --early` on both levels, and the floorplan and scan targets |
| `make model` | the Murphi models, outside CI |
| `make slice-final`, `make top-final` | each level to its GDS; the slice's last stage is the A0 ECO, and the top reads the slice's final views |
| `make handoff` | the hand-off views of both levels under build/handoff/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make slice-b0`, `make top-b0`, `make slice-b0-signoff`, `make top-b0-signoff` | revision B0 by the ECO script on the routed A0 databases, and its sign-off |
| `make signoff` | both levels from the committed files, then `signoff run` at each level and the project's checks (doc/checks.rst) |
| `make scan-shift-slice`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make metrics-slice`, `make metrics-top` | the project's checks one by one |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

The slice is signed off for revision A0. The top is not, and RTL freeze is
not declared, because the wires across the slices still break the
transition limit and need repeaters under the slices or a register stage
in the channels (below).

This landing (runs/top_strip_and_band.rst) rebuilt every result from the
committed files on a new machine, at the earlier runs' thread counts. The
slice's route (slice-route-4) repeats slice-route-3 to the tenth of a
picosecond (+15.5 ps setup, +30.8 ps and +6.8 ps of hold at SS and FF, no
router marker), its A0 ECO (slice-eco-5) repeats slice-eco-4 (25 instances
touched, +13.9 ps, +4.9 ps of hold at FF, no transition over the limit),
and `signoff run` on it gives SIGNOFF PASS with 28 checks and the recorded
figures (slice-signoff-7). The top's placement on the landed flow
(top-place-32) repeats top-place-31 (+114.2 ps, 29,756 cells, 1,033
transition violations). The top was not routed again in this landing, so
its figures below are still those of top-final-2 and top-signoff-2. Two changes aim at the top's open checks; neither has been
through a top route yet:

- The slice abstract's M5 obstruction now ends 0.3 um below the north
  edge, and inside that pin strip the abstract carries the slice's own M5
  shapes from its routed database: a pin's own net's wires as further
  shapes of that pin, every other shape as an obstruction (457 and 76 on
  the rebuilt slice). The top's clock-tree stage adds them to the slice
  master, and its finish stage restores only the obstruction's body. This
  is aimed at the 280 shorts to the slice obstruction and the 3 lvs shorts
  of top-signoff-2.
- A trial in the top's legalization, off by default (TOP_BAND_REPEATERS=1
  selects it), sends a repeater that repair left in the middle 40% of a
  slice down into the south band's rows under that slice, so that the hop
  over the slice is cut in two, gives those chains the lowest heights over
  the slices, and adds a second repeater where such a chain meets a slice
  pin more than 40 um away in height. At placement it halves the
  transition violations (444 against 1,033, top-place-36) for +59.7 ps of
  slack against +114.2 ps and 25% more wire, but after the clock tree it
  reads -175.9 ps of setup against -9.9 ps (top-cts-12), because the
  pin-height repeaters pile up along the chains. A spacing rule on the hops
  instead, which would halve their capacitance, does not fit in the M6
  tracks over slices 1 and 2 (probe, same record).

The slice's last stage is the ECO script with the A0 constraints
(doc/eco.rst). On the routed slice of run slice-route-3 it added 24 buffers,
resized one cell, cleared every wire and routed the slice again from the
guides with no router marker (run slice-eco-4, 2 h 14 min at eight threads).
Its `signoff run` (func and shift at SS, TT and FF) gives SIGNOFF PASS with
28 checks: setup +13.9 ps, hold +28.1 ps at SS and +4.9 ps at FF, no
transition over the limit, drc, lvs, equiv, gatesim, crossings, mutants,
power (36.4 mW) and ir (0.289%). The latest run, slice-signoff-6, judges
the database under build/dcp_slice/final/ and its GDS as written again from
the same DEF (only the GDS header's time differs), which is the GDS the top
merges. The project's checks pass on the same database: scan shift through
the 4 chains (2,739 to 2,740 registers), the four-state run and the level
figures (`make metrics-slice`).

The top was rebuilt from synthesis in this landing (runs/top_abstract.rst):

- Its floorplan had read the views of an older slice floorplan (180.36 by
  120.96 um, pins in another order), which the make rule wrote only when
  they were missing, while the routed slice is 181.98 by 122.04 um. That one
  cause gave top-signoff-1's 1,789 lvs opens, its M5 markers at y = 126.6 um
  and its 584 macro differences. The floorplan now follows the slice's
  views, and the clock-tree stage stops if the database's slice master
  differs from the routed slice's abstract in size or in any pin.
- Synthesis keeps every register's RTL name (memories are mapped to
  registers before the synthesis script can widen the counter arrays or
  fold the tracker's read pointers into read ports, and FSM recoding is
  off). The rtl check now passes on the routed top.
- The M8 straps are 0.6 um wide in pairs at half the pitch, so the M6 pads
  of the stacked vias stay under the 0.64 um M6 width limit, and the
  register files get M5 straps of their own at 1.8 um.
- The configuration lists the top's 70 crossings and names the unread
  ahb_hwdata bits one by one.

Figures (all at SS with the specification's uncertainties): placement
+114.2 ps with 29,756 cells (top-place-31), clock tree -9.9 ps with hold
+23.0 ps at SS and -7.3 ps at FF (top-cts-11), global route and repair
-1.5 ps with hold +10.1 ps at FF and no overflow (top-global-route-11, 52
min), detailed route with no router marker (top-route-3, 65 min at seven
threads), extracted -31.4 ps (TNS -1,022 ps) with hold -34.0 ps at FF and
1,819 transition violations (top-final-2).

The top's `signoff run` on that layout (top-signoff-2, func and shift at SS,
TT and FF) gives SIGNOFF FAIL. 19 checks pass, among them crossings, structure,
equiv, gatesim, mutants and power (177 mW with the four slices' own runs).
rtl (every register paired and proved), macros, ir (1.08% on VDD and
1.23% on VSS) and levels find nothing wrong and fail only because their
rows still stood in `signoff/pending`; those rows are removed. record failed
on the earlier run's figures, which runs/signoff.csv now replaces. Open,
each with its row in `signoff/pending`:

- slack: setup -34.0 ps (71 endpoints, TNS -1.094 ns, the link's response
  data into the tracker first) and hold -30.6 ps at FF (66 endpoints,
  channel inputs into the slices). No post-route ECO has been run on the
  top.
- electrical: 1,819 pins over 125 ps at SS. About 1,500 lie on single-width
  M6 hops of 175 to 200 um across one slice (about 190 ps each), about 260
  add tens of um of M3 or M5 in a channel because the hop's driver stands at
  another height than its chain, and 22 run on M2 in the strip between the
  south band's rows and the slices. Repeaters in the south band under each
  slice halve the violations at placement but cost setup after the clock
  tree as tried so far (above).
- routing and lvs: 300 M5 markers along the slices' north edges and 3 lvs
  shorts. The top's routers saw M5 open in a 0.3 um strip at each slice's
  north edge, while the slice has wires of its own there and its restored
  abstract covered the strip. The slice abstract now shows those wires and
  leaves the rest of the strip open (above), not yet routed. There are also 8 supply shorts to the
  slices' M5 obstruction, one of each rail per slice, at y = 10 to 11 um.
- clocks: the port registers' clock arrivals spread 187 ps against 55.6 ps.
- drc: 36 M5 bends over slice 2, away from the slice pins, in the windows
  the deck ran. They are new with the 0.6 um M8 straps, which removed the
  781 M6 width markers, and are not yet traced.

Project checks on the routed top (top-final-2): the scan shift simulation
passes through the top's 17 chains (48,789 registers with the slices), and
`make metrics-top` fails on the top core's utilization (41.5% against
30% +/- 5) and on the hclk skew and insertion, which its script cannot
compute (the propagated clock reaches 138 of 142 hclk pins). Flat timing
across the hierarchy (`make flat-timing`, both netlists and each copy's
extracted SPEF) reads -82.5 ps of setup at SS (44 endpoints, channel 2's
directory data into slice 2 among the worst) and -49.9 ps of hold over 198
endpoints, and +254.3 ps of setup and -28.9 ps of hold over 146 endpoints
at FF, against -34.0 ps and -30.6 ps in the top's own sign-off.

Revision B0 of the slice now takes two rounds of the ECO script. The first,
on the signed-off A0 slice, touched 1,123 of 53,511 instances (2.10%),
cleared every wire and routed again from the guides with no marker, and
ended at -3.8 ps of setup and 10 transitions over 95 ps (slice-b0-1, 2 h 31
min at eight threads). The second round (136 cells touched, setup +5.4 ps
and hold +5.1 ps in the estimate, one transition left) keeps the first
round's wires. Its router stopped once on a scan input without an access
point, cleared that net and ran again, and it was stopped at 1,034 markers
in its third pass to leave memory for the top's sign-off and the landing
test. No B0 layout stands at either level.

A testbench case was added for the top's surviving mutant in slice 1 (the
return kind compare): completions are held full while a no-copy response
and its read's returning bits issue 1 to 3 cycles apart, so that a
completion pushed without its reservation shows as one sent twice or lost.
It passes on the RTL at both levels and catches that mutant, so the top's
draw now catches 26 of 30 (bar 26) and 18 of 20 in control logic (CI dry
run of commit 3764a95). The survivors are the SRAM enable (27) and the
ECC_INJECT report handshake (17), equivalent at the ports, and the hclk
handshake clear one edge earlier (30) and the control word sent again (19),
inside timing that the interface leaves free.

Open, each listed in `signoff/pending` where it is a miss:

- The top is routed to GDS but not signed off (top_routing and the
  dcp_top rows): the transitions of the hops across the slices and the
  setup and hold misses that come with them, the slice abstract at the
  slices' north edges, and the port registers' clock spread.
- Throughput: 0.9905 at the default seed, 1 of 12 seeds below 0.99.
- Rule 7 at the top: `mesh_req_` and the distributor's queue per slice keep
  arrival order, so a request of the other socket can still wait behind this
  socket's (message model case `remote_in_order`).
- The slice is twice its planned size (46,888 cells at synthesis against
  24,000), mostly flops, and the top is at 25,129 against 15,000. The locked
  planned sizes (48,000 and 30,000) are twice the specification's.
- B0 at both levels, the top's hand-off views and `make signoff` end to
  end. The slice's hand-off views are built by `make slice-handoff` (from
  the signed-off database; not rebuilt since it became final/).
