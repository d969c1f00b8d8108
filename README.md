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

![Placed dcp_top](doc/pictures/dcp_top_place.png)

The routed slice (run slice-route-3 in runs/, fill not drawn): the four SRAM
ways stand in two columns at the west and east core edges with their pin
edges facing the logic, the top-facing pins are on the north edge and the
channel pins on the south edge. Below it, the placed top (run top-place-16):
slices 0 to 3 as abstracts with the top core and its two register files
between slices 1 and 2, the link port registers in the west band.

Results
-------

Bench figures come from `make check` on the commit that carries this README
(the workload, latency and dirwrite runs at their default seeds). Layout
figures come from the runs named in the last column, recorded in runs/. The
slice's runs were made at commit 8ac89f9 and the top's at commit d474e30;
the RTL, flow and constraints of either level have not changed since. Slack is at SS
with 5% derates (10% on the SRAMs, whose views are typical only, so every
timing figure is an estimate) and the specification's uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle | 0.9905 at the default seed; 1 of 12 Verilator seeds falls below 0.99 (0.9878) | bench workload |
| hit latency | at most 7 cycles | 7 | bench latency |
| directory writes | one every 2 cycles per slice | 1.723 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +15.5 ps routed and extracted, TNS 0; sign-off slack passes 36 of 36 | slice-route-3, slice-signoff-2 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +30.8 ps (SS), +6.0 ps (FF) in sign-off | slice-signoff-2 |
| top setup at 1111 ps | WNS at least 0 | +88.3 ps after placement; -33.6 ps after the clock tree and repair | top-cts-6 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | +34.9 ps (SS), +9.7 ps (FF) after the clock tree | top-cts-6 |
| slice size | about 24,000 cells | 46,888 cells at synthesis, 53,483 routed | slice-signoff-2 |
| top size | about 15,000 cells | 25,159 cells at synthesis, 33,538 placed | top-place-17 |
| slice outline | 1.5:1 at 52% | 182.0 x 122.0 um die, core 1.500:1, 51.8% | slice-route-3 |
| top outline | about 7:1, channels at most 12 um | 859.1 x 132.3 um (6.49:1), channels 11.88 um, top core 28.0% | top-place-17 |
| SLVT share | at most 32% per level | 9.54% of the slice's logic cells, 0% at the top | slice-route-3 |
| hold buffers | under 8% of cell area | 0.97% of the slice's cell area (1,103 buffers) | slice-route-3 |
| routing layers | slice M1 to M5, top to M7 | slice routed on M1 to M5, no router marker, drc and lvs pass; top not routed | slice-signoff-2 |
| max transition | 125 ps signal, 75 ps clock | slice: 6 pins at 127 ps on one scan-enable net, clock pins within 60 ps at TT; top: 6 violations after the clock tree | slice-signoff-2, top-cts-6 |
| clock skew and insertion | reported | slice: 50.9 ps from the mean, 352.4 ps insertion at SS; top: port registers within 36.6 ps of the mean at both corners | slice-route-3, top-cts-6 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | slice: 0.289% (2.0 mV) at 36.4 mW; top: not run | slice-signoff-2 |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | script written; on the earlier slice layout it touched 1.92% before detailed routing | doc/eco.rst |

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
| `make slice-final`, `make top-final` | each level to its GDS (the top reads the routed slice's views) |
| `make handoff` | the hand-off views of both levels under build/handoff/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make slice-b0`, `make top-b0`, `make slice-b0-signoff`, `make top-b0-signoff` | revision B0 by the ECO script on the routed A0 databases, and its sign-off |
| `make signoff` | both levels from the committed files, then `signoff run` at each level and the project's checks (doc/checks.rst) |
| `make scan-shift-slice`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make metrics-slice`, `make metrics-top` | the project's checks one by one |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

Revision A0 is not signed off, and RTL freeze is not declared: the top's
link crossing and its far slices still need register stages (below).

The slice on the RTL of this landing is routed, extracted and written to GDS
(run slice-route-3). Its whole `signoff run` (slice-signoff-2, recorded in
runs/signoff.csv) gives SIGNOFF FAIL with 24 checks passing, among them
slack (36 of 36 items, both modes at SS, TT and FF), drc, lvs, equiv, rtl,
gatesim, crossings, coverage, mutants, power (36.4 mW) and ir (0.289%). The
ways of each SRAM column now stand 1.08 um apart, which removed the router's
M4 markers, and smaller leaf clusters brought every clock pin under 60 ps at
TT. The one check that fails on the design is electrical: 6 pins on one
scan-enable net reach 127 ps against 125 ps after extraction. The project's
checks pass on this layout: scan shift through the 4 chains (2,739 to 2,740
registers), the four-state run and the level figures (`make
metrics-slice`). The scan shift simulation also passes through the top's
17 chains (48,792 registers with the slices) on the top's clock-tree
database.

The top was placed again on the RTL with two register stages that its trial
route asked for: the link's snoop, credit and response paths get a register
in the top core beside their port registers in the west band, and the link
port registers and the counters take registered copies of the controller
reset. The completion arbiter now writes the free place at its write
pointer in every cycle, so the far slices' `cpl_valid` no longer drives a
write enable per data bit. Placement meets setup with 88.3 ps to spare.

The top's clock tree now keeps the registers outside the top core off the
tree builder's net and feeds them from the nearest slice clock pin through a
chain of buffers sized to the mean arrival at both corners
(runs/top_clock_tree.rst). The west band's port registers, 200 ps late with
the stock tree, are within 36.6 ps of the mean. After repair the top reads
-33.6 ps at SS, with +34.9 ps and +9.7 ps of hold. The worst paths are the
380 um from the west band's response registers to the core (-20.3 ps) and
slice 0's outputs into the tracker. The global route of this database did
not converge in 50 rounds of overflow repair and was stopped. A short route
puts 3,820 of its 4,154 overflows over the west half of slice 2 next to the
top core, mostly on M6, where the nets to slices 2 and 3 leave the core.

The B0 script (`flow/eco/eco.tcl`, doc/eco.rst) and its sign-off variants
are written. On the earlier slice layout it touched 1.92% of the instances
before detailed routing. The same script with the A0 constraints is the
planned fix for the slice's 6 transitions: it repairs them by touching 25
instances, but its detailed route stopped twice on DRT-1231 at registers'
scan inputs beside the new buffers (doc/eco.rst).

Two testbench cases were added for the top's mutant survivors (held
writeback-queue rounds on every slice, a response stepped across its read's
returning bits). The other survivors are equivalent at the ports or change
an order that the interface leaves free. Coverage (lines and branches) now
runs in CI at both levels.

Open, each listed in `signoff/pending` where it is a miss:

- The top has no detailed route, GDS or sign-off run, and its global route
  does not converge over slice 2 (top_routing). The trial global
  route after placement read -42.2 ps on the plain register-to-register
  crossing of 380 um to the west band, since nothing can be repeated over
  the slices, and -111.1 ps from the tracker's ready to slice 3. Both call
  for a register stage in the channel between slices (top_link_crossing,
  top_routing).
- The slice's 6 transitions on one scan-enable net (dcp_slice:electrical).
- The top's mutant draw: 25 of 30 with the new cases (bar 26), 18 of 20 in
  control logic. The return kind compare in slice 1 still survives a case
  written for it (dcp_top:mutants).
- Throughput: 0.9905 at the default seed, 1 of 12 seeds below 0.99.
- Rule 7 at the top: `mesh_req_` and the distributor's queue per slice keep
  arrival order, so a request of the other socket can still wait behind this
  socket's (message model case `remote_in_order`).
- The slice is twice its planned size (46,888 cells at synthesis against
  24,000), mostly flops, and the top is at 25,159 against 15,000. The locked
  planned sizes (48,000 and 30,000) are twice the specification's.
- Flat timing on extracted parasitics, the top's IR drop, the top's hand-off
  views, B0 runs and `make signoff` end to end. The slice's hand-off views
  are built by `make slice-handoff` (9 files under build/handoff/dcp_slice).
