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
of d810616. The rebuild top-place-41 to top-eco-6, top-signoff-7 and flat-timing-2
was made with the flow of commit bf478dc, and its whole sign-off top-signoff-8 at 9d8398e. The slice's B0 rounds slice-b0-10 and slice-b0-11 were made with the flow of 9d8398e, its last step slice-b0-13 with that of d5e74b3 and slice-b0-14 with that of 27b5d96 (sign-off slice-b0-signoff-3 at 27b5d96). The top's B0 first round top-b0-2 was made with the flow of 27b5d96 and its second step top-b0-4 with that of 619642f, its slice master then completed by the code of 6b31e34 (sign-off top-b0-signoff-3 at 6b31e34). Flat timing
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
| top setup at 1111 ps | WNS at least 0 | +114.2 ps after placement, -9.8 ps after the clock tree, +12.5 ps after global route, -95.5 ps routed and extracted (TNS -8,141 ps), +10.4 ps after the A0 ECO; in sign-off +10.4 ps, every corner passes; flat -0.0 ps at SS (one endpoint). Rebuilt with the far-slice repair margin: +20.4 ps in the slack check, flat -0.1 ps at SS (one endpoint) | top-place-39, top-cts-15, top-global-route-14, top-finish-3, top-eco-5, top-signoff-6; `make flat-timing` on top-eco-5; top-eco-6, top-signoff-7 (slack and electrical only), flat-timing-2 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | -28.7 ps (FF) routed and extracted, 66 endpoints; +4.7 ps after the ECO; in sign-off +7.8 ps (FF), every corner passes; flat -1.8 ps at FF (11 endpoints) and +24.5 ps at SS. Rebuilt with the far-slice repair margin: +7.8 ps (FF) in the slack check, flat +4.9 ps at FF and +25.0 ps at SS | top-finish-3, top-eco-5, top-signoff-6; `make flat-timing` on top-eco-5; top-eco-6, top-signoff-7, flat-timing-2 |
| slice size | about 24,000 cells | 46,888 cells at synthesis, 51,381 placed in sign-off's count | slice-signoff-4 |
| top size | about 15,000 cells | 25,129 cells at synthesis, 29,756 placed, 31,655 after routing and the ECO | top-place-39, top-eco-5 (`make metrics-top`) |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 51.8% | slice-signoff-4 |
| top outline | about 7:1, channels at most 12 um | 865.1 x 133.4 um (6.49:1), channels 11.99 um, top core 41.7% after routing and the ECO (30% planned) | top-eco-5 (`make metrics-top`) |
| SLVT share | at most 32% per level | 9.53% of the slice's cells, 0% at the top | slice-eco-4, top-eco-5 (`make metrics-slice`, `make metrics-top`) |
| hold buffers | under 8% of cell area | 0.97% of the slice's cell area (1,103 buffers), 2.31% at the top (865) | slice-eco-4, top-eco-5 (`make metrics-slice`, `make metrics-top`) |
| routing layers | slice M1 to M5, top to M7 | slice routed on M1 to M5, no router marker, drc and lvs pass; top routed on M2 to M7 with no router marker; sign-off's routing, lvs and drc pass | slice-signoff-6; top-route-6, top-signoff-6 |
| max transition | 125 ps signal, 75 ps clock | slice: none over the limit; top: 1,712 pins over at SS in sign-off (1,457 at TT, 1,417 at FF), 1,259 of the 1,493 nets on single hops across a slice | slice-signoff-6; top-signoff-6, top-signoff-8 |
| clock skew and insertion | reported | slice: 48.9 ps from the mean, 350.9 ps insertion at SS; top: clk 380.3 ps from the mean and 581.5 ps insertion, hclk 9.7 ps and 124.4 ps; port registers within 44.7 ps of their mean in sign-off (bar 55.6 ps) | slice-eco-4, top-eco-5 (`make metrics-slice`, `make metrics-top`), top-signoff-5 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | slice: 0.289% (2.0 mV) at 36.4 mW; top: 1.238% (8.7 mV) at 177.0 mW on the mended grid | slice-signoff-6, top-signoff-6 |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | slice: two rounds and a last step (2.11%, 0.25% and one threshold swap), routed with no marker; in sign-off +0.5 ps of setup at SS, +3.4 ps of hold at FF, no transition over 95 ps, SIGNOFF PASS; top: a round and a second step on the B0 slice's views and abstract, 4.54% touched, routed with no marker; in sign-off +6.3 ps of setup at SS, +3.8 ps of hold at FF, SIGNOFF OPEN on electrical alone, 2,609 pins over 95 ps at SS on the hops | slice-b0-10, slice-b0-11, slice-b0-14, slice-b0-signoff-3; top-b0-2, top-b0-4, top-b0-signoff-3 |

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

Sign-off verdicts, from `signoff run` on the runs named:

| level | revision | verdict | run |
|---|---|---|---|
| `dcp_slice` | A0 | SIGNOFF PASS, 28 checks | slice-signoff-7, repeated on rebuilds as slice-signoff-8 and slice-signoff-9 |
| `dcp_slice` | B0 | SIGNOFF PASS, 28 checks (frozen, equiv with A0, 95 ps transitions, 10 ps hold uncertainty): +0.5 ps setup at SS, +3.4 ps hold at FF, 36.5 mW | slice-b0-signoff-3 on slice-b0-14 (flow of 27b5d96) |
| `dcp_top` | A0 | SIGNOFF OPEN (not signed off): 28 checks pass (setup +20.4 ps at SS, hold +7.8 ps at FF, drc and lvs among them), electrical open with 1,712 pins over 125 ps at SS (1,457 at TT, 1,417 at FF) | top-signoff-8 on top-eco-6 (as top-signoff-6 on top-eco-5, which read +10.4 ps of setup) |
| `dcp_top` | B0 | SIGNOFF OPEN (not signed off): 29 checks pass (setup +6.3 ps at SS, hold +3.8 ps at FF, frozen, equiv with A0, macros, drc and lvs among them), electrical open with 2,609 pins over 95 ps at SS (1,860 at TT, 1,727 at FF) on the hops | top-b0-signoff-3 on top-b0-4 |

Each verdict covers both modes (`func` and `shift`) at SS, TT and FF.

RTL freeze is declared at commit 001ba6b. Every layout figure in this
README was built from the RTL of that commit (the slice's RTL has not
changed since 8ac89f9). A later RTL change needs a reason from a report, a
review or a failing test. The open reasons are the transitions across the
slices (dcp_top:electrical in top-signoff-6), whose remedies left change
the RTL or the slice (a register stage in the channels, or a smaller
slice), and the message model's case `remote_in_order`.

The landing test (`make check`) passed in a clean clone with an empty HOME
on commit 3d55199 (5 checks, 25 min on eight cores beside a routing
run), and on 8f3f206 and daf51fb before it; the later commits change only
this README and runs/.

What this landing adds:

- B0 at the top is routed and through a whole sign-off run for the first
  time: SIGNOFF OPEN (not signed off), 29 checks pass (setup +6.3 ps at
  SS, hold +3.8 ps at FF, frozen, equiv, drc and lvs among them), and
  electrical is open on the hops (2,609 pins over 95 ps at SS;
  top-b0-signoff-3). The first round (top-b0-2) kept the A0 wires and stood at 666 router
  markers beside its new cells in the top core, with -11.5 ps of setup; a
  second step (`flow/eco/top_reroute.tcl`, doc/eco.rst) swaps the cells
  of the failing setup paths from R to L in place (25 cells, 4.54% touched
  in all), puts the B0 slice's abstract in place of the A0 one that the
  top's database held (routed to the A0 pin-strip shapes, 21 nets were
  open at the slices' pins), and routes the whole top again from the
  guides: no marker, +13.4 ps of setup and +3.8 ps of hold at FF in the
  flow's view (top-b0-4; repeated by the committed script with an equal
  DEF as top-b0-5). The B0 sign-off file gained the A0 file's
  func-mode budget for the scan ports, which it lacked. The B0 hand-off of
  both levels was collected (`make handoff-b0`).
- B0 on the slice passes sign-off again on this build: SIGNOFF PASS, 28
  checks (slice-b0-signoff-3 on slice-b0-14; +0.5 ps of setup at SS,
  +3.4 ps of hold at FF, no transition over 95 ps). The rebuild's second
  round (slice-b0-11) had left one load pin at 97.3 ps, which
  repair_design does not see; its last step (`flow/eco/load_slew.tcl`)
  now first gives that pin's driver a faster threshold voltage of the
  same footprint (wire19607, BUFx6f L to SL: 93.1 ps), so no wire
  changes. Its other branch, a buffer for each pin still over and a new
  route, has not yet given a passing result (slice-b0-12, slice-b0-13).

Earlier landings added:

- The top's whole sign-off on the rebuilt top-eco-6 (top-signoff-8):
  SIGNOFF OPEN, 28 checks pass (setup +20.4 ps at SS, hold +7.8 ps at FF,
  drc, lvs and ir among them), electrical open with the counts of
  top-signoff-6. The A0 hand-off of both levels was collected from these
  databases (`make handoff`).
- A probe of the hops' transitions (runs/top_strip_and_band.rst,
  `scripts/spef_pi_probe.py`, an estimate): the extraction puts a hop's
  coupling capacitance on one end of its single 2 kohm resistor, but with
  half of it moved to the other end 1,406 of the 1,712 pins stay over
  125 ps at SS. The hops break the limit on their own.
- The top's ECO repairs the checks at the clock pins of slices 0 and 3
  with 12 ps more setup and hold uncertainty than the SDC gives, since the
  slices' scalar Liberty checks hid those misses from the top's own view
  (doc/eco.rst). On the rebuilt top (top-eco-6, 681 instances touched)
  flat timing's hold at FF passes with +4.9 ps, against -1.8 ps on 11
  endpoints before (flat-timing-2 against flat-timing-1). Flat setup at SS
  still misses by 0.1 ps on one endpoint, a hop from a tracker register
  across slice 1 that the ECO keeps from repair.
- Flat timing joins the SPEF pieces at the slice pins
  (`scripts/flat_spef.py`, `make flat-timing`); the boundary nets had lost
  the top's wire. On top-eco-5 it reads -0.0 ps of setup at SS on one
  endpoint and -1.8 ps of hold at FF on 11 (flat-timing-1), where the top's
  own sign-off reads +10.4 ps and +7.8 ps; it had read -72.3 ps and -30.6
  ps on the unjoined pieces. A case whose boundary net is annotated only in
  part fails (tests/cases/flat_spef/).
- B0 on the slice was first signed off on slice-b0-9 (slice-b0-signoff-2,
  on a machine since replaced). Its second round clears the wires and
  routes from the first round's guides; keeping them had stopped the
  router three times on DRT-1231.
- B0 at the top runs with the A0 clock tree frozen, its first round's gate
  off and a 5% slew margin (doc/eco.rst). Its first run (top-b0-1, on top-eco-5)
  touched 4.49% of the instances and read -7.8 ps of setup in its
  estimate; it was cut off in detailed route. On top-eco-6, with the
  far-slice repair margin, its repair touched 4.55% and read -3.8 ps of
  setup and +5.0 ps of hold in its estimate, on the A0 slice's views (a
  probe stopped before routing for memory).
- `make handoff-b0` collects the B0 hand-off of both levels; `make signoff`
  builds and signs off B0 at both levels after A0.

The machine was replaced before the last landing, and every database
with it. The rebuild from the committed files repeated the slice's A0
result (slice-route-6, slice-eco-7) and its sign-off (slice-signoff-9:
SIGNOFF PASS, 28 checks), and the top through extraction (top-place-41 to
top-finish-4), each with its earlier figures; the top's A0 ECO then ran
with the far-slice repair margin (top-eco-6). This build survived into
the present runs.

B0 at the top rests on the B0 slice, which rests on the A0 slice. On
this machine the slice's B0 took 1 h 48 min (first round, eight threads),
51 min (second round, 15 threads) and 77 s (the last step's swap); the
top's B0 took 1 h 30 min (first round, ten threads, with two router
restarts) and 26 min (second step, 14 threads), and its sign-off
41 min (drc 26 min, 14 threads).

Open, each listed in `signoff/pending` where it is a miss:

- The top's transitions across the slices (dcp_top:electrical, top_routing
  and top_link_crossing): a slice is 182 um wide, twice its planned cells,
  and a hop across it on single-width M6 reads about 190 ps against 125 ps.
  Three remedies have missed (north-band rows overflowed the router, a
  spacing rule on the hops does not fit in the M6 tracks, south-band
  repeaters cost 166 ps of setup). In B0 the same hops hold 2,609 pins
  over 95 ps at SS (dcp_top.b0:electrical).
- Flat timing: -0.1 ps of setup at SS on one endpoint (flat_timing,
  flat-timing-2 on top-eco-6); hold at FF passes with +4.9 ps. The slices'
  models carry scalar setup and hold arcs, and slice 0's clock pin sees
  224 ps of transition at SS.
- The top core's utilization, 41.7% against 30% +/- 5 (top_utilization).
- B0 at the top: the hops' transitions (dcp_top.b0:electrical, 2,609
  pins over 95 ps at SS in top-b0-signoff-3).
- Throughput: 0.9905 at the default seed, 1 of 12 seeds below 0.99
  (throughput_seeds).
- Rule 7 at the top: `mesh_req_` and the distributor's queue per slice keep
  arrival order, so a request of the other socket can still wait behind this
  socket's (model_request_order, message model case `remote_in_order`).
- The slice is twice its planned size (46,888 cells at synthesis against
  24,000), mostly flops, and the top is at 25,129 against 15,000; the locked
  planned sizes (48,000 and 30,000) are twice the specification's
  (limits_cells).

The top's mutant draw catches 26 of 30 (bar 26) and 18 of 20 in control
logic (CI dry run of commit 3764a95). The survivors are the SRAM enable (27)
and the ECC_INJECT report handshake (17), equivalent at the ports, and the
hclk handshake clear one edge earlier (30) and the control word sent again
(19), inside timing that the interface leaves free.
