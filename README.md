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
its tree built, routed globally and in detail on the slice's final views,
extracted, and taken through its A0 ECO (top-place-44, top-cts-20,
top-global-route-22, top-route-9, top-finish-5, top-eco-10), and sign-off's
slack, routing, electrical and clocks checks have run on that result
(top-signoff-9, `--only`, so no verdict); the whole sign-off of the top, and
B0 at both levels, still come from the RTL of commit 001ba6b and the top
constraints before the scan budgets were restored. They are marked
"(RTL 001ba6b)" below, and are not rebuilt yet.
The build folder was lost with the machine that held it, so the top's
routed and ECO databases of top-route-9 to top-eco-10 are gone and their
figures below stand only in runs/. make has rebuilt the slice from the
committed files at the thread counts of its first build, and each stage
gave the same figures: slice-route-8, slice-eco-9 and slice-clock-4 repeat
slice-route-7, slice-eco-8 and slice-clock-3 (runs/runs.rst). The top has
been synthesised, placed and given its tree again on them (top-place-45,
top-cts-21, whose figures repeat top-cts-20's); its routes, ECO and
sign-off are to be run again.
The slice's clock-leaf step and sign-off (slice-clock-3, slice-signoff-12)
and the top's runs top-place-44 to top-global-route-21 were made with the
flow of commit 7c9c1c0, top-global-route-22 to top-finish-5 with that of
4895348, top-eco-10 and top-signoff-9 with that of 50ebd48; slice-route-7 and slice-eco-8 with that of commit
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
| top setup at 1111 ps | WNS at least 0 | -15.4 ps extracted after detailed route (top-finish-5, TNS -90.2 ps); +7.1 ps after the A0 ECO in its own view (12 ps of extra uncertainty at slices 0 and 3); +8.1 ps in sign-off's slack check, which passes (not signed off: the whole sign-off has not run) | top-finish-5, top-eco-10, top-signoff-9 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | -6.9 ps (FF, 3 endpoints) extracted after detailed route; +3.1 ps (FF) after the A0 ECO in its own view; +7.1 ps in sign-off's slack check (not signed off); (RTL 001ba6b:) flat +4.9 ps at FF, +25.0 ps at SS | top-finish-5, top-eco-10, top-signoff-9; flat-timing-2 |
| slice size | about 24,000 cells | 47,140 cells at synthesis (46,888 before the five-entry queue) | slice-route-7 |
| top size | about 15,000 cells | 26,486 cells at synthesis, 31,141 placed | top-place-42 |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 52% after the clock tree | slice-route-7 |
| top outline | about 7:1, channels at most 12 um | (RTL 001ba6b:) 865.1 x 133.4 um (6.49:1), channels 11.99 um, top core 41.7% after routing and the ECO (30% planned) | top-eco-5 (`make metrics-top`) |
| SLVT share | at most 32% per level | slice 10.12% of its cells after the A0 ECO; (RTL 001ba6b:) 0% at the top | slice-eco-8 (`make metrics-slice`); top-eco-5 |
| hold buffers | under 8% of cell area | slice 1.04% (1,196 buffers) after the A0 ECO; (RTL 001ba6b:) 2.31% at the top (865) | slice-eco-8 (`make metrics-slice`); top-eco-5 |
| routing layers | slice M1 to M5, top to M7 | slice routed on M2 to M5 with no router marker, routing, lvs and drc pass in sign-off (slice-signoff-12); top routed on M2 to M7 after its A0 ECO with two end-of-line markers on M5 at the north pins of slices 2 and 3, which sign-off's routing check fails on | slice-route-7; top-eco-10, top-signoff-9 |
| max transition | 125 ps signal, 75 ps clock; sign-off holds clock pins to 60 ps at TT | slice: none over 125 ps after the A0 ECO; no clock pin over 60 ps at TT after the clock-leaf step (worst 51.9 ps in the step's check; clocks passes in slice-signoff-12); top: 1,727 pins over at SS in sign-off after the A0 ECO (1,505 at TT, 1,458 at FF; worst 616.5 ps), most on single hops across a slice | slice-route-7; top-signoff-9 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps; scan pins the mesh budget in func, 3,000 ps in shift | in the SDC; `signoff run --early` passes sdc and constrained at both levels; the A0 top meets them all in sign-off's slack check (func and shift) | CI; top-signoff-9 |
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
| `dcp_slice` | A0 | SIGNOFF PASS on the present RTL, 27 checks (+4.2 ps setup at SS, +4.6 ps hold at FF, 36.5 mW); on its rebuild slice-clock-4, 19 of the checks pass with the same figures, drc and the function checks not run (`--only`, so no verdict of its own) | slice-signoff-12 (flow of commit 7c9c1c0); slice-signoff-13, slice-signoff-14 |
| `dcp_slice` | B0 | not yet run on the present RTL. On the RTL of 001ba6b: SIGNOFF PASS, 28 checks | slice-b0-signoff-3 (RTL 001ba6b) |
| `dcp_top` | A0 | no verdict on the present RTL: the checks slack, routing, electrical and clocks alone on top-eco-10 give slack pass (+8.1 ps setup, +7.1 ps hold), routing fail (two end-of-line markers), clocks fail (port skew, 63 of 352 port registers over 55.6 ps), electrical open (1,727 pins over 125 ps at SS). On the RTL of 001ba6b: SIGNOFF OPEN (not signed off), 28 checks pass, electrical open | top-signoff-9 (`--only`); top-signoff-8 (RTL 001ba6b) |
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

What this landing adds (no change to the flow or the RTL; the flow is that
of commit 50ebd48, and the landing test passed on the commit before this
one on the present machine, 5 checks in 31 min on five cores):

- The slice rebuilt from the committed files on a new machine, through its
  route, A0 ECO, clock-leaf step and GDS (slice-route-8, slice-eco-9,
  slice-clock-4; 10, 12 and 12 threads as in the first build; about 1 h 40
  min of detailed route, 5,131 s of ECO and 4,935 s of clock-leaf step, each
  alone on its cores). Every stage repeats the figures of the first build,
  and sign-off's slack, clocks, electrical, routing, power and record checks
  on the result (slice-signoff-13, `--only`) read +4.2 ps of setup, +4.6 ps
  of hold and 36.451 mW, the figures in runs/signoff.csv.
- Fifteen more of sign-off's checks on the rebuilt slice (slice-signoff-14,
  `--only`): placement, macros, grid, ir (0.293%), lvs, corners,
  parasitics, sdc, constrained, exceptions, equiv, structure and crossings
  pass; drc and the function checks have not run on the rebuild.
- The top synthesised, placed and given its tree again (top-place-45, +93.4
  ps before the tree, 31,186 cells; top-cts-21, +34.3 ps, -4.0 ps of hold
  at FF, the figures of top-cts-20); its global route was stopped at the
  landing.
- The port skew on slice 0's far chain (dcp_top:clocks) read at the tree:
  the chain from slice 0's clock pin leaves its 61 registers -43 ps at SS
  and +39 ps at FF from the mean, since that tap is 317 ps early at SS and
  only 59 ps at FF while each chain buffer adds about 25 and 13 ps, so no
  length meets both corners. The remedies named in signoff/pending have
  not run.
- The two router markers at the north pins of slices 2 and 3
  (dcp_top:routing) read against the rebuilt slice's abstract: both lie on
  the lower edge of the pin strip, where the abstract cuts the slice's own
  M5 shapes. There scan_in[0]'s cut shape has a corner, which the real
  wire does not have, inside the end-of-line keep-out of a short wire end
  on rsp_data[6]; by our reading that is the marker (the markers' own
  report was lost with the top's databases). The remedy named in
  signoff/pending has not run.

Open, each listed in `signoff/pending` where it is a miss:

- The top's layout again from its tree (top-cts to top-eco, about 5 h at
  the run times of runs/runs.rst, since the databases of top-route-9 to
  top-eco-10 were lost with their machine), its two route markers at the
  north pins of slices 2 and 3 (dcp_top:routing), the port skew on slice
  0's far clock chain (dcp_top:clocks) and the top's whole A0 sign-off;
  then B0 at both levels. At the run times of runs/runs.rst B0 takes about five hours
  at the slice (three full routes) and two at the top
  (dcp_slice.b0:clocks); the slice's B0 router and the top's ECO router
  each take 24 to 26 GB, so they cannot share the machine's 47 GB.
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
- The scan pins' budgets have no B0 figure (top_scan_func_budget), and the
  project's checks have not run on B0 (scan_shift_b0, flat_timing_b0,
  metrics_b0).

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
