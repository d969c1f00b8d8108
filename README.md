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
channel pins on the south edge. Below it, the routed top before its ECO (run top-finish-1, drawn by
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
trials top-place-32 to top-place-36 and top-cts-12 with those of commits
c41a684 to ac6be6f; top-place-37 to top-finish-1 with those of commit
ab08f81 (the pin strip of 4012d72), and the top's ECO runs with the ECO
script of the commits named for them in runs/top_eco.rst. Slack is at SS
with 5% derates (10% on the SRAMs, whose views are typical only, so every
timing figure is an estimate) and the specification's uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle | 0.9905 at the default seed; 1 of 12 Verilator seeds falls below 0.99 (0.9878) | bench workload |
| hit latency | at most 7 cycles | 7 | bench latency |
| directory writes | one every 2 cycles per slice | 1.723 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +13.9 ps routed and extracted, TNS 0; sign-off slack passes 36 of 36 | slice-eco-4, slice-signoff-4; rebuilt as slice-eco-5, slice-signoff-7 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +28.1 ps (SS), +4.9 ps (FF) in sign-off | slice-signoff-4 |
| top setup at 1111 ps | WNS at least 0 | +114.2 ps after placement, -9.8 ps after the clock tree, +0.4 ps after global route, -55.6 ps routed and extracted (TNS -300 ps), +2.0 ps after the A0 ECO (the script's own extraction, 103 router markers left); in the last full sign-off -34.0 ps (71 endpoints); flat -82.5 ps (SS, 44 endpoints) | top-place-37, top-cts-13, top-global-route-12, top-finish-1, top-eco-3; top-signoff-2, `make flat-timing` on top-final-2 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | -20.2 ps (FF) routed and extracted, 46 endpoints; +5.4 ps after the ECO (top-eco-3); in the last full sign-off -30.6 ps (FF), 66 endpoints; flat -49.9 ps (SS, 198 endpoints) and -28.9 ps (FF, 146) | top-finish-1, top-eco-3; top-signoff-2, `make flat-timing` on top-final-2 |
| slice size | about 24,000 cells | 46,888 cells at synthesis, 51,381 placed in sign-off's count | slice-signoff-4 |
| top size | about 15,000 cells | 25,129 cells at synthesis, 29,756 placed, 31,661 after routing and the ECO | top-place-37, top-eco-2 (`make metrics-top`) |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 51.8% | slice-signoff-4 |
| top outline | about 7:1, channels at most 12 um | 865.1 x 133.4 um (6.49:1), channels 11.99 um, top core 41.7% after routing and the ECO (30% planned) | top-eco-2 (`make metrics-top`) |
| SLVT share | at most 32% per level | 9.53% of the slice's cells, 0% at the top | slice-eco-4, top-eco-2 (`make metrics-slice`, `make metrics-top`) |
| hold buffers | under 8% of cell area | 0.97% of the slice's cell area (1,103 buffers), 2.35% at the top (891) | slice-eco-4, top-eco-2 (`make metrics-slice`, `make metrics-top`) |
| routing layers | slice M1 to M5, top to M7 | slice routed on M1 to M5, no router marker, drc and lvs pass; top routed on M2 to M7 with no router marker; sign-off's routing finds 8 supply shorts to the slice obstruction and lvs 1 short and no open, where the top grid's M5 straps cross the slices | slice-signoff-6; top-route-4, top-signoff-3 (routing, lvs, drc only) |
| max transition | 125 ps signal, 75 ps clock | slice: none over the limit; top: 1,870 pins over at SS routed and extracted (1,819 in the last full sign-off) | slice-signoff-6; top-finish-1, top-signoff-2 |
| clock skew and insertion | reported | slice: 48.9 ps from the mean, 350.9 ps insertion at SS; top: clk 380.8 ps from the mean and 761.0 ps insertion, hclk 11.6 ps and 125.1 ps; port registers spread 187 ps at SS in the last full sign-off | slice-eco-4, top-eco-2 (`make metrics-slice`, `make metrics-top`), top-signoff-2 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | slice: 0.289% (2.0 mV) at 36.4 mW; top: 1.08% on VDD and 1.23% on VSS | slice-signoff-6, top-signoff-2 |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | slice: first round 2.10% touched, routed with no marker, -3.8 ps and 10 transitions over 95 ps after extraction; with a 15 ps setup margin 2.11% touched, route stopped (slice-b0-6); top: not run | slice-b0-1, slice-b0-6 |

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
| `make slice-final`, `make top-final` | each level to its GDS; each level's last stage is the ECO script with the A0 constraints, and the top reads the slice's final views |
| `make handoff` | the hand-off views of both levels under build/handoff/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make slice-b0`, `make top-b0`, `make slice-b0-signoff`, `make top-b0-signoff` | revision B0 by the ECO script on the routed A0 databases, and its sign-off |
| `make signoff` | both levels from the committed files, then `signoff run` at each level and the project's checks (doc/checks.rst) |
| `make scan-shift-slice`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make metrics-slice`, `make metrics-top` | the project's checks one by one |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

The slice is signed off for revision A0 (slice-signoff-7: SIGNOFF PASS, 28
checks). The top is not, and RTL freeze is not declared: the wires across
the slices still break the transition limit, and the remedy left (a
register stage for the link in the channels between slices, or repeaters
under the slices) changes the RTL or the slice.

The landing test (`make check`) passed on commit 711503f in a clean clone
with an empty HOME (5 checks, 23 min); the later commits change only this
README, runs/ and the texts of the open items.

This landing (runs/top_eco.rst) rebuilt the top from its floorplan on the
slice abstract with the pin strip, added the top's A0 ECO stage, and found
and fixed two faults of the ECO script on a database read back from DEF.

- Pin strip: the top routed with no router marker (top-route-4, 54 min at
  eight threads), and sign-off's routing, lvs and drc checks on the
  result (top-signoff-3, run with `--only` on the layout of top-eco-2)
  no longer find the 300 M5 markers along the slices' north edges or the
  two signal shorts of top-signoff-2. Left: 8 supply shorts to the slice
  obstruction and 1 lvs short (VDD, VSS and a slice input's net inside
  slice 0), and drc's 36 M5 bends over slice 2 (in the 244 of 1,218
  windows that the deck ran). All three come from the top's grid: pdngen
  laid its M5 straps across the slices (238 of them), over the slices' own
  M5, because the slices have no M5 obstruction while the grid is built.
  The grid stage now cuts those straps back to the slices' edges and keeps
  only the stacks onto the slices' own supply pins (commit b589593; tried
  at the grid stage, where 238 straps were cut and the supply check
  passes). The top has not been rebuilt on that grid yet, so every top
  figure here comes from the grid before it.
- Extracted before any ECO (top-finish-1): setup -55.6 ps at SS (TNS
  -300 ps), hold +33.8 ps at SS and -20.2 ps at FF (46 endpoints), and
  1,870 transition violations. The worst paths are hops across a slice
  (slice 3's `cpl_valid` to the completion arbiter, 324 ps on one hop).
- The top now ends, as the slice does, with the ECO script and the A0
  constraints (`build/dcp_top/finish/` to `final/`). Two runs taught the
  script two rules: nets on a slice pin or across a slice are kept from
  setup and slew repair, since their buffers can only stand beside the
  slice (top-eco-1: -243.9 ps), and a cell swapped only to another
  threshold voltage keeps its place and wires (top-eco-2: a rerouted hop
  of 142.6 fF, -1,262.6 ps). The run with both rules (top-eco-3, outside make
  from the same finish database, six threads, 90 min with a second route
  after the router stopped once on a scan input without an access point)
  reads, routed and extracted by the script, +2.0 ps of setup at SS (TNS
  0), +5.4 ps of hold at FF and 1,767 transition violations, with 103
  router markers left. It has not been through sign-off.
- Project checks on the layout of top-eco-2: `make metrics-top` fails
  only on the top core's utilization (41.7% against 30% +/- 5). Its clock
  figures for hclk, which it could not compute before because it counted
  the register files' clk pins for hclk too, now read 11.6 ps from the mean
  and 125.1 ps of insertion. Scan shift and flat timing were not run again
  on it; their last figures are those of top-final-2 (flat: -82.5 ps of
  setup and -49.9 ps of hold at SS).
- B0 on the slice: the first round's setup margin is now 15 ps (a slew
  margin of 20% as well touched 5.32% and hit the cap). The slice's A0
  database on this machine was read back from its DEF last landing; it
  carries no supply rules and no routing guides, so the first round's fill
  kept its supply pins open (slice-b0-4) and its router routed only the
  776 nets that the incremental route had guided (slice-b0-5: 50,752 nets
  without a wire, +162.2 ps). The script now sets the supply rules, routes
  the slice globally again when nets have no guide, and stops (FLW-990)
  when a net has no wire after routing, which it did on slice-b0-5's
  database. The run with both fixes (slice-b0-6) was stopped in the
  router's second pass to leave memory for the top. No B0 layout stands.

The ECO script is an input of the slice's A0 final stage. Its changes act
only at the top or where routing is kept, on a database without guides or
supply rules, or through variables that the A0 stage does not set, or they
add stops that the A0 database passes (every net has a wire), so the
slice's A0 database was kept and its stage stamp written again by hand on
this machine (recorded in runs/top_eco.rst); a clean build runs the A0 ECO
with the current script.

Transitions over the slices: three remedies have now been tried on the
routed or placed top, and the target stays missed (signoff/pending,
top_routing and dcp_top:electrical). A slice is 182 um wide, because it
holds twice the planned cells, and a hop across it on single-width M6
reads about 190 ps against 125 ps. North-band rows over the slices
overflowed the router (4,154 overflows, runs/top_north_band.rst); a
spacing rule on the hops does not fit in the M6 tracks over slices 1 and 2
(top-congestion-1); repeaters in the south band halved the violations at
placement but cost 166 ps of setup after the clock tree (top-cts-12).

The top's mutant draw catches 26 of 30 (bar 26) and 18 of 20 in control
logic (CI dry run of commit 3764a95). The survivors are the SRAM enable (27)
and the ECC_INJECT report handshake (17), equivalent at the ports, and the
hclk handshake clear one edge earlier (30) and the control word sent again
(19), inside timing that the interface leaves free.

Open, each listed in `signoff/pending` where it is a miss:

- The top: setup and hold after routing, transitions across the slices,
  the grid's M5 straps across the slices (routing, lvs), the port
  registers' clock spread (187 ps against 55.6 ps in top-signoff-2), drc
  on M5 and a full sign-off run of the ECO result.
- Throughput: 0.9905 at the default seed, 1 of 12 seeds below 0.99.
- Rule 7 at the top: `mesh_req_` and the distributor's queue per slice keep
  arrival order, so a request of the other socket can still wait behind this
  socket's (message model case `remote_in_order`).
- The slice is twice its planned size (46,888 cells at synthesis against
  24,000), mostly flops, and the top is at 25,129 against 15,000. The locked
  planned sizes (48,000 and 30,000) are twice the specification's.
- B0 at both levels, the top's hand-off views and `make signoff` end to
  end. The slice's hand-off views are built by `make slice-handoff`.
