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
channel pins on the south edge. Below it, the routed top before its ECO (run top-finish-3, drawn by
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
files as they stand in commit dbc0f13, on the RTL of commit d474e30;
top-place-37 to top-finish-1 with those of commit ab08f81 and the ECO runs
of runs/top_eco.rst with the commits named there; top-place-38 to
top-signoff-4 with those of commit b589593 (the trimmed grid) and the ECO
script of commit bfdd8f6; top-place-39 to top-eco-5 with those of commit
3aa66a6 (the mended grid, and the ECO's leaf and hold-buffer steps), and
its sign-off top-signoff-6 at commit 2e4e6ab. B0's second round on the slice
(slice-b0-9) was made with the flow of commit 94dff80, its sign-off
(slice-b0-signoff-2) at 89b5963, and the top's B0 (top-b0-1) with the flow
of d810616. Flat timing
comes from commit d6b2315. Slack is at SS
with 5% derates (10% on the SRAMs, whose views are typical only, so every
timing figure is an estimate) and the specification's uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle | 0.9905 at the default seed; 1 of 12 Verilator seeds falls below 0.99 (0.9878) | bench workload |
| hit latency | at most 7 cycles | 7 | bench latency |
| directory writes | one every 2 cycles per slice | 1.723 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +13.9 ps routed and extracted, TNS 0; sign-off slack passes 36 of 36 | slice-eco-4, slice-signoff-4; rebuilt as slice-eco-5, slice-signoff-7 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +28.1 ps (SS), +4.9 ps (FF) in sign-off | slice-signoff-4 |
| top setup at 1111 ps | WNS at least 0 | +114.2 ps after placement, -9.8 ps after the clock tree, +12.5 ps after global route, -95.5 ps routed and extracted (TNS -8,141 ps), +10.4 ps after the A0 ECO; in sign-off +10.4 ps, every corner passes; flat -0.0 ps at SS (one endpoint) | top-place-39, top-cts-15, top-global-route-14, top-finish-3, top-eco-5, top-signoff-6; `make flat-timing` on top-eco-5 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | -28.7 ps (FF) routed and extracted, 66 endpoints; +4.7 ps after the ECO; in sign-off +7.8 ps (FF), every corner passes; flat -1.8 ps at FF (11 endpoints) and +24.5 ps at SS | top-finish-3, top-eco-5, top-signoff-6; `make flat-timing` on top-eco-5 |
| slice size | about 24,000 cells | 46,888 cells at synthesis, 51,381 placed in sign-off's count | slice-signoff-4 |
| top size | about 15,000 cells | 25,129 cells at synthesis, 29,756 placed, 31,655 after routing and the ECO | top-place-39, top-eco-5 (`make metrics-top`) |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 51.8% | slice-signoff-4 |
| top outline | about 7:1, channels at most 12 um | 865.1 x 133.4 um (6.49:1), channels 11.99 um, top core 41.7% after routing and the ECO (30% planned) | top-eco-5 (`make metrics-top`) |
| SLVT share | at most 32% per level | 9.53% of the slice's cells, 0% at the top | slice-eco-4, top-eco-5 (`make metrics-slice`, `make metrics-top`) |
| hold buffers | under 8% of cell area | 0.97% of the slice's cell area (1,103 buffers), 2.31% at the top (865) | slice-eco-4, top-eco-5 (`make metrics-slice`, `make metrics-top`) |
| routing layers | slice M1 to M5, top to M7 | slice routed on M1 to M5, no router marker, drc and lvs pass; top routed on M2 to M7 with no router marker; sign-off's routing, lvs and drc pass | slice-signoff-6; top-route-6, top-signoff-6 |
| max transition | 125 ps signal, 75 ps clock | slice: none over the limit; top: 1,712 pins over at SS in sign-off (1,457 at TT, 1,417 at FF), 1,259 of the 1,493 nets on single hops across a slice | slice-signoff-6; top-signoff-6 |
| clock skew and insertion | reported | slice: 48.9 ps from the mean, 350.9 ps insertion at SS; top: clk 380.3 ps from the mean and 581.5 ps insertion, hclk 9.7 ps and 124.4 ps; port registers within 44.7 ps of their mean in sign-off (bar 55.6 ps) | slice-eco-4, top-eco-5 (`make metrics-slice`, `make metrics-top`), top-signoff-5 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | slice: 0.289% (2.0 mV) at 36.4 mW; top: 1.238% (8.7 mV) at 177.0 mW on the mended grid | slice-signoff-6, top-signoff-6 |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | slice: first round 2.11% touched, routed with no marker, +3.8 ps, -4.2 ps of hold at FF and 57 transitions over 95 ps after extraction; second round 0.51% touched, stopped in routing; top: not run | slice-b0-7, slice-b0-8 |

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
| `make handoff-b0` | the B0 hand-off of both levels under build/handoff/b0/, as for A0 |
| `make signoff` | both levels from the committed files, A0 and B0, then `signoff run` at each level and revision and the project's checks (doc/checks.rst) |
| `make scan-shift-slice`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make metrics-slice`, `make metrics-top` | the project's checks one by one |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

The slice is signed off for revision A0 (slice-signoff-7: SIGNOFF PASS, 28
checks). The top is not, and RTL freeze is not declared: the wires across
the slices still break the transition limit (the top's only open sign-off
item in top-signoff-5), and the remedy left (a register stage for the link
in the channels between slices, or repeaters under the slices) changes the
RTL or the slice.

The landing test (`make check`) passed on commit 9571c67 in a clean clone
with an empty HOME (5 checks, 17 min), and on 3aa66a6 before it; the later
commits change only this README, runs/ and the texts of the open items.

This landing (runs/top_grid_and_chains.rst) rebuilt the top on the trimmed
grid, ran the first whole sign-off of an ECO result at the top, and taught
the top's ECO to set the far clock chains right on the extracted top.

- Trimmed grid (top-place-38 to top-finish-2): placement and the clock tree
  repeat their earlier figures, global route +12.5 ps with no overflow,
  detailed route with no marker (35.5 min), and -98.7 ps of setup (TNS
  -8,691 ps) and -29.7 ps of hold at FF (72 endpoints) after extraction,
  1,906 transitions over the limit.
- Far clock chains: after routing, the 61 port registers on slice 0's far
  chain read 154 ps late at SS and 107 ps at FF against 55.6 ps allowed,
  since the tree stage had sized the chain on placement estimates and one of
  its stages spans slice 0. The ECO now takes buffers out of such a chain on
  the extracted parasitics (7 of 10 on slice 0's), feeds a leaf that stands
  far from the chain's end from a nearer chain buffer through new buffers,
  and removes the hold buffers that the earlier clock leaves in excess on
  the registers' inputs (doc/eco.rst).
- top-eco-4 (the chain step alone) and its whole sign-off, top-signoff-4:
  SIGNOFF FAIL with 22 checks passing. routing, lvs and drc pass for the
  first time at the top (their open items are removed); setup -7.0 ps on
  three link response inputs, which the hold-buffer step answers; hold
  passes at every corner; 1 of 349 port registers over the clock bar (the
  slice 0 reset register, 66.1 ps at FF), which the leaf step answers;
  1,724 transitions over the limit at SS; and ir failed at 17.1% (VDD) and
  11.3% (VSS): the trim of the grid over the slices had taken the M9 straps
  and the M8 to M9 vias there as well, so the slices were fed along M8 from
  their edges. The trim now keeps the M8 and M9 mesh (commit ee48fc3).
- The top on the mended grid (top-place-39 to top-finish-3) repeats the
  earlier stages' figures and routes with no marker; extracted, -95.5 ps
  of setup and -28.7 ps of hold at FF before its ECO. Its ECO (top-eco-5,
  with the chain, leaf and hold-buffer steps) routed with no marker, and
  sign-off on it (top-signoff-5, `--only` every check but drc, mutants,
  bench and coverage, which passed or judge the unchanged RTL) passes
  slack (setup +10.4 ps, hold +7.8 ps), clocks (port registers within
  44.7 ps), ir (1.238%), routing and lvs. The transitions across the
  slices (1,712 pins at SS) are the top's one open sign-off item.
  Scan shift passes through the top's 17 chains on it.
- Flat timing on top-eco-4 (`make flat-timing`): -73.6 ps of setup at SS
  (the tracker's response data into slice 0's response queue, across slice
  1) and -30.6 ps of hold at FF (slice 1's completion queue into the
  completion arbiter), against -7.0 ps and +6.7 ps in the top's own
  sign-off, which times the slices by their Liberty views.
- `make metrics-top` on top-eco-4 fails only on the top core's utilization
  (41.7% against 30% +/- 5); clk insertion 581.4 ps (761.0 ps before the
  chain step), hclk 9.7 ps from the mean.
- B0 on the slice: the first round (slice-b0-7) routed with no marker and
  read +3.8 ps of setup, -4.2 ps of hold at FF (4 endpoints) and 57
  transitions over 95 ps. The second round (slice-b0-8), which keeps the
  first round's wires, repaired all three in its estimate with 276
  instances touched, but its router stopped three times on pins of
  untouched registers without an access point (DRT-1231), each retry a
  full route, and it was stopped for memory. No B0 layout stands.

The ECO script is an input of the slice's A0 final stage. Its changes in
this landing act only at the top, so the slice's A0 database was kept and
its stage stamp written again by hand on this machine (recorded in
runs/top_eco.rst and runs/top_grid_and_chains.rst); a clean build runs the
A0 ECO with the current script.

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

- The top: transitions across the slices (1,712 pins at SS in
  top-signoff-5), the top core's utilization (41.7%) and flat timing
  (-72.3 ps of setup at SS and -30.6 ps of hold at FF on top-eco-5); a whole
  sign-off run of top-eco-5 with drc and the RTL checks.
- Throughput: 0.9905 at the default seed, 1 of 12 seeds below 0.99.
- Rule 7 at the top: `mesh_req_` and the distributor's queue per slice keep
  arrival order, so a request of the other socket can still wait behind this
  socket's (message model case `remote_in_order`).
- The slice is twice its planned size (46,888 cells at synthesis against
  24,000), mostly flops, and the top is at 25,129 against 15,000. The locked
  planned sizes (48,000 and 30,000) are twice the specification's.
- B0 at both levels (the slice's second round stops on pins without
  access), the top's hand-off views and `make signoff` end to end. The
  slice's hand-off views are built by `make slice-handoff`.
