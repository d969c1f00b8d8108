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

The slice on the present RTL after its A0 ECO (run slice-eco-8 in runs/, before the clock-leaf step of the signed-off slice-clock-3, which adds one buffer; fill not drawn): the four SRAM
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
figures come from the runs named in the last column, recorded in runs/.

The RTL changed after the last layout of the top: every directory update now
enters the writeback queue, the slice's request queue holds five entries,
and the other socket's requests have a ready of their own on `mesh_req_`
with a queue in the distributor (runs/stale_fill_and_remote_path.rst). The
slice has been laid out again on the present RTL and constraints, through
its A0 ECO, its clock-leaf step and sign-off (slice-route-7, slice-eco-8,
slice-clock-3, slice-signoff-12: SIGNOFF PASS). The top has been placed,
its tree built, routed globally and in detail on the slice's final views
and extracted (top-place-44, top-cts-20, top-global-route-22, top-route-9,
top-finish-5), and its A0 ECO (top-eco-7) was stopped in its detailed
route, so its sign-off, and B0 at both levels, still come from the RTL of
commit 001ba6b and the top constraints before the scan budgets were
restored. They are marked "(RTL 001ba6b)" below, and are not rebuilt yet.
The slice's clock-leaf step and sign-off (slice-clock-3, slice-signoff-12)
and the top's runs top-place-44 to top-global-route-21 were made with the
flow of commit 7c9c1c0, top-global-route-22 to top-eco-7 with that of
4895348; slice-route-7 and slice-eco-8 with that of commit
ba9bc4a, whose ECO wrote the database that make now writes to
build/dcp_slice/eco/ ahead of the clock-leaf step. The older
runs were made with the flows named in runs/runs.rst: the top's
rebuild top-place-41 to top-eco-6 with the flow of commit bf478dc and its
sign-off top-signoff-8 at 9d8398e; the slice's B0 (slice-b0-10, -11, -14,
sign-off slice-b0-signoff-3) with the flows of 9d8398e and 27b5d96; the
top's B0 (top-b0-2, top-b0-4, sign-off top-b0-signoff-3) with those of
27b5d96, 619642f and 6b31e34; flat timing (flat-timing-2) with that of
d6b2315. Slack is at SS with 5% derates (10% on the SRAMs, whose views are
typical only, so every timing figure is an estimate) and the specification's
uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle, offered every cycle over the four channels in turn, runs of mean eight lines | 0.9922 at the default seed; 2 of 12 seeds (`+seed=1` to 12) below 0.99 (0.9840, 0.9848) | bench workload |
| hit latency | at most 7 cycles | 7 | bench latency |
| directory writes | one every 2 cycles per slice | 1.723 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +4.2 ps after the A0 ECO and the clock-leaf step, TNS 0, sign-off slack passes | slice-signoff-12 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +4.6 ps (FF), sign-off slack passes | slice-signoff-12 |
| top setup at 1111 ps | WNS at least 0 | +34.3 ps after the tree (top-cts-20); -27.1 ps after global route (one hop across slice 2 into slice 3); -15.4 ps extracted after detailed route (top-finish-5, TNS -90.2 ps); the ECO's repair read -90.5 ps (u_slice0/scan_in[0]) before its route, which was stopped; (RTL 001ba6b:) +20.4 ps in sign-off | top-global-route-22, top-finish-5, top-eco-7; top-signoff-7 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | -6.9 ps (FF, 3 endpoints) extracted after detailed route, +5.1 ps after the ECO's repair (top-finish-5, top-eco-7, not signed off); (RTL 001ba6b:) +7.8 ps (FF) in sign-off; flat +4.9 ps at FF, +25.0 ps at SS | top-finish-5; top-signoff-8, flat-timing-2 |
| slice size | about 24,000 cells | 47,140 cells at synthesis (46,888 before the five-entry queue) | slice-route-7 |
| top size | about 15,000 cells | 26,486 cells at synthesis, 31,141 placed | top-place-42 |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 52% after the clock tree | slice-route-7 |
| top outline | about 7:1, channels at most 12 um | (RTL 001ba6b:) 865.1 x 133.4 um (6.49:1), channels 11.99 um, top core 41.7% after routing and the ECO (30% planned) | top-eco-5 (`make metrics-top`) |
| SLVT share | at most 32% per level | slice 10.12% of its cells after the A0 ECO; (RTL 001ba6b:) 0% at the top | slice-eco-8 (`make metrics-slice`); top-eco-5 |
| hold buffers | under 8% of cell area | slice 1.04% (1,196 buffers) after the A0 ECO; (RTL 001ba6b:) 2.31% at the top (865) | slice-eco-8 (`make metrics-slice`); top-eco-5 |
| routing layers | slice M1 to M5, top to M7 | slice routed on M2 to M5 with no router marker, routing, lvs and drc pass in sign-off (slice-signoff-12); (RTL 001ba6b:) top routed on M2 to M7 with no router marker, routing, lvs and drc pass in sign-off | slice-route-7; top-signoff-8 |
| max transition | 125 ps signal, 75 ps clock; sign-off holds clock pins to 60 ps at TT | slice: none over 125 ps after the A0 ECO; no clock pin over 60 ps at TT after the clock-leaf step (worst 51.9 ps in the step's check; clocks passes in slice-signoff-12); top: 1,203 pins over after placement; (RTL 001ba6b:) 1,712 pins over at SS in sign-off, most on single hops across a slice | slice-route-7; top-place-42; top-signoff-8 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps; scan pins the mesh budget in func, 3,000 ps in shift | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | (RTL 001ba6b:) slice 0.289% at 36.4 mW; top 1.238% at 177.0 mW | slice-signoff-6, top-signoff-6 |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | (RTL 001ba6b:) slice 2.11% and 0.25% and one threshold swap, SIGNOFF PASS (+0.5 ps setup, +3.4 ps hold at FF); top 4.54% touched, SIGNOFF OPEN on electrical alone (2,609 pins over 95 ps at SS) | slice-b0-signoff-3; top-b0-signoff-3 |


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
| `make slice-final`, `make top-final` | each level to its GDS; each level's last stage is the ECO script with the A0 constraints (at the slice followed by the clock-leaf step, doc/eco.rst), and the top reads the slice's final views |
| `make handoff` | the hand-off views of both levels under build/handoff/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make slice-b0`, `make top-b0`, `make slice-b0-signoff`, `make top-b0-signoff` | revision B0 by the ECO script on the routed A0 databases, and its sign-off |
| `make handoff-b0` | the B0 hand-off of both levels under build/handoff/b0/, as for A0 |
| `make signoff` | both levels from the committed files, A0 and B0, then `signoff run` at each level and revision and the project's checks on both revisions (doc/checks.rst) |
| `make scan-shift-slice`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make metrics-slice`, `make metrics-top` | the project's checks one by one, each but `four-state` with a B0 form named with `-b0` (`make flat-timing-b0` and so on) |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

Sign-off verdicts, from `signoff run` on the runs named. Each covers both
modes (`func` and `shift`) at SS, TT and FF.

| level | revision | verdict | run |
|---|---|---|---|
| `dcp_slice` | A0 | SIGNOFF PASS on the present RTL, 27 checks (+4.2 ps setup at SS, +4.6 ps hold at FF, 36.5 mW) | slice-signoff-12 (flow of commit 7c9c1c0) |
| `dcp_slice` | B0 | not yet run on the present RTL. On the RTL of 001ba6b: SIGNOFF PASS, 28 checks | slice-b0-signoff-3 (RTL 001ba6b) |
| `dcp_top` | A0 | not yet run on the present RTL. On the RTL of 001ba6b: SIGNOFF OPEN (not signed off), 28 checks pass, electrical open with 1,712 pins over 125 ps at SS | top-signoff-8 (RTL 001ba6b) |
| `dcp_top` | B0 | not yet run on the present RTL. On the RTL of 001ba6b: SIGNOFF OPEN (not signed off), 29 checks pass, electrical open with 2,609 pins over 95 ps at SS | top-b0-signoff-3 (RTL 001ba6b) |

`make four-state` passes at both levels on the present RTL (19 control
outputs of the top, `mesh_req_remote_ready` among them, and 13 of the
slice known after reset), and `make model` passes its three models
(messages, messages with two tags, pipeline; 5,303,367, 351,492 and
21,371,207 states). The project's own checks (doc/checks.rst) now run
on the B0 databases as well (`make scan-shift-slice-b0` and the others). They have not yet run on
B0: no B0 database exists of the present RTL (scan_shift_b0, flat_timing_b0,
metrics_b0 in signoff/pending).

RTL freeze is declared again at commit 1be29cb, for the two faults that the
bench cases `stale_fill` and `remote_behind_local` show on the RTL of
001ba6b. A later RTL change needs a reason from a report, a review or a
failing test. The open reasons are the transitions across the slices
(dcp_top:electrical), whose remedies left change the RTL or the slice.

What this landing adds (flow of commit 4895348; the landing test passed on
it in a clean clone with an empty HOME, 5 checks, 43 min on eight cores
beside the top's ECO; later commits change only README.md,
signoff/pending and runs/):

- The top's global route puts each cell that repair_timing adds at a
  slice's south (channel) pins into the band of rows below, where
  legalization had taken a hold buffer on input ch3_dw_ready 112 um west
  and 60 um up (-219.0 ps in top-global-route-21), and each full-route
  round repairs setup as well as hold, up to four rounds.
  top-global-route-22: no overflow, -27.1 ps setup at SS on one endpoint
  (the hop from the tracker across slice 2 into slice 3's snp_ready),
  +9.6 ps hold at FF. Its setup gate now stands at -30 ps, since such hops
  can only be repaired by the ECO (top_routing).
- The top routed in detail (top-route-9, 6,590 s on 7 threads): six
  end-of-line markers on M5 at the north pins of slices 2 and 3 left by
  the router. Extracted (top-finish-5): -15.4 ps setup at SS (TNS
  -90.2 ps), -6.9 ps hold at FF on 3 endpoints, 1,849 transition
  violations.
- The top's A0 ECO (top-eco-7) repaired hold to +5.1 ps and touched
  0.52% of the instances. Its setup repair then read -90.5 ps on the
  path from input scan_in[0] into slice 0, against -16.9 ps before it
  (a probe of the same steps): repair swapped the path's buffers to LVT,
  and the two long nets between them, which it keeps as routed, lost
  their extracted parasitics for the estimate (163 and 242 ps of
  transition at their loads became 302 and 312 ps), so the figure is the
  estimate's and extraction after its route decides. Its detailed route
  was stopped unfinished at the landing, so the top has no A0 database or
  sign-off on the present RTL yet.
- The B0 slice's first round (slice-b0-15) touched 1.90% and repaired to
  +15.3 ps setup and +5.1 ps hold before its route, which was stopped
  after seven passes (9 to 17 markers) to free memory and cores; no B0
  database was kept.

Open, each listed in `signoff/pending` where it is a miss:

- The top's A0 ECO and sign-off on the present RTL (top_global_route):
  the ECO's route has not completed, and its repair's estimate reads
  -90.5 ps into slice 0's scan_in[0] where the extracted nets read
  -16.9 ps; then B0 at both levels.
  At the run times of runs/runs.rst the top's ECO and sign-off take about
  two hours, and B0 about five hours at the slice (three full routes) and
  two at the top (dcp_slice.b0:clocks).
- The top's transitions across the slices (dcp_top:electrical, top_routing,
  top_link_crossing, dcp_top.b0:electrical): a slice is 182 um wide, twice
  its planned cells, and a hop across it on single-width M6 reads about
  190 ps against 125 ps. Three remedies have missed.
- Flat timing: -0.1 ps of setup at SS on one endpoint (flat_timing,
  flat-timing-2, RTL 001ba6b).
- The top core's utilization, 41.7% against 30% +/- 5 (top_utilization).
- Throughput: 0.9922 at the default seed, 2 of 12 seeds below 0.99
  (throughput_seeds).
- The slice is twice its planned size (47,140 cells at synthesis against
  24,000) and the top at 26,486 against 15,000; the locked planned sizes
  (48,000 and 30,000) are twice the specification's (limits_cells).
- The scan pins' func budget has not been through a top route
  (top_scan_func_budget), and the project's checks have not run on B0
  (scan_shift_b0, flat_timing_b0, metrics_b0).

The mutant draws of the landing test on 4970eca catch 26 of 30 at the top
(bar 26; one more proved equivalent) and 18 of 20 in its control logic
(bar 14), and 27 of 30 and 18 of 20 at the slice. The dirwrite rounds now
reach every writeback-queue entry, which catches 93 and 106, and the ecc
run's probes under every read tag and behind a busy entry buffer catch 96,
108 and 8. The top's survivors are 17 (the ECC_INJECT report handshake), 19
(the control word sent again), 27 (an SRAM enable) and 30 (the hclk
handshake clear one edge earlier), and in control logic 94 (the tracker's
round-robin pointer) and 109 (a conflict-table response matched without its
outstanding mark). The slice's are 7, 9 and 21, and in control logic 100 (a
conflict-table entry's outstanding mark) and 101 (the request queue's
shift). They stay listed misses. By our reading, none proven: 7 and 101 are
equivalent (7's ready is true for the same counts; 101 rewrites only the
last entry beyond the count, which is written again before it is read),
100 and 109 change nothing at the ports (an entry is freed only when its
snoops are answered), 21 cannot be reached (a read tag is allocated only for
opcodes 0 to 3), 27 changes only SRAM reads that no output uses, 17 and 30
change nothing at the ports (the hclk half is held in reset across the
clear, and leaves it one edge sooner within the 12 hclk the interface
allows), and 9, 19 and 94 change only timing or an arbitration order that
the interface leaves free.
