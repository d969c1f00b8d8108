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

The placed slice (run slice-place-2 in runs/): the four SRAM ways stand in two
columns at the west and east core edges with their pin edges facing the
logic, the top-facing pins are on the north edge and the channel pins on the
south edge. Below it, the placed top (run top-place-16): slices 0 to 3 as
abstracts with the top core and its two register files between slices 1 and
2, the link port registers in the west band.

Results
-------

Bench figures come from `make check` on the commit that carries this README
(the workload, latency and dirwrite runs at their default seeds). Layout
figures come from the runs named in the last column, recorded in runs/, on
the RTL of commit b9a3607, before the protocol rules were merged (see
Status). Slack is at SS with 5% derates (10% on the SRAMs, whose views are
typical only, so every timing figure is an estimate) and the specification's
uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle | 0.9953 at the default seed; 2 of 12 Verilator seeds fall below 0.99 (0.9872 the lowest) | bench workload |
| hit latency | at most 7 cycles | 7 (the plan's spare cycle is used) | bench latency |
| directory writes | one every 2 cycles per slice | 1.702 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +18.9 ps routed and extracted, TNS 0 (+11.7 ps after global route) | slice-route-2 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +28.1 ps (SS), +4.8 ps (FF) routed and extracted | slice-route-2 |
| top setup at 1111 ps | WNS at least 0 | +6.8 ps after placement, TNS 0, no slew violation; -40.3 ps after a trial clock tree on the slice's global-route views; its trial global route did not clear the overflow at the north edge in 50 rounds | top-place-16, top-cts-trial-1 |
| top hold, A0 | 5 ps uncertainty, WNS at least 0 | +31.1 ps (SS), +9.9 ps (FF) after the trial clock tree | top-cts-trial-1 |
| slice size | about 24,000 cells | 45,281 cells at synthesis (`CT_ENTRIES = 16`); 46,892 with the protocol rules | slice-synth-2 |
| top size | about 15,000 cells | 25,173 cells at synthesis, 33,259 placed | top-place-16 |
| slice outline | 1.5:1 at 52% | 180.4 x 121.0 um die, core 1.500:1, 51.9% routed | slice-route-2 |
| top outline | about 7:1, channels at most 12 um | 858.7 x 132.3 um (6.49:1), channels 11.88 um, top core 31.4% | top-place-16 |
| SLVT share | at most 32% per level | 8.98% of the slice's logic cells, 0% at the top | slice-route-2, top-place-16 |
| hold buffers | under 8% of cell area | 1.00% of the slice's cell area (1,109 buffers) | slice-route-2 |
| routing layers | slice M1 to M5, top to M7 | slice routed on M1 to M5 with 2 M4 spacing violations left by the router; top not routed | slice-route-2 |
| max transition | 125 ps signal, 75 ps clock | slice: no signal slew or capacitance violation after routing; 10 clock pins at 67.1 ps at TT against sign-off's 60 ps for ASAP7 clock pins; top: 103 slew violations after its trial clock tree | slice-route-2, top-cts-trial-1 |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | slice: 0.196% (1.4 mV) static drop at the sign-off run's 35.8 mW; top: not run | slice sign-off run |
| B0 (hold 10 ps, transition 95 ps) | ECO touching at most 5% of instances | not started | |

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
| `make check` | the landing test that CI runs (`.ci/run`): the lock, the testbench and the mutant draws on the RTL at both levels, the slice through global placement with the flow's own checks, `signoff run --early` on both levels, and the floorplan and scan targets |
| `make model` | the Murphi models, outside CI |
| `make slice-final`, `make top-final` | each level to its GDS (the top reads the routed slice's views) |
| `make signoff` | both levels from the committed files, then `signoff run` at each level and the project's checks (doc/checks.rst) |
| `make scan-shift-slice`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make metrics-slice`, `make metrics-top` | the project's checks one by one |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

Revision A0 is not signed off, and RTL freeze is not declared: the top's
link crossing still needs an RTL stage (below).

This landing merges the protocol rules that the Murphi models asked for into
the RTL: staleness judged by state, replays sent from the conflict table
without a held snoop slot, the other socket's requests ahead of this socket's
in the slice with the last read tag kept for them, and the link partner's
rules 8 and 9 in the testbench. `make model` passes both models, and every
testbench run passes at both levels. The layout runs of this landing were
made on the RTL before that merge (commit b9a3607): the merged slice has
1,611 more cells at synthesis, and its layout is the next run.

The slice is routed and has had its first whole `signoff run` (on commit
b9a3607): SIGNOFF FAIL with 24 checks passing (among them equiv, lvs, drc,
slack at both corners in both modes, gatesim, coverage, mutants, ir and
power) and four failing. Structure listed three response bits that the
slice never reads, which now stand under `[[allow]]` with their reason and
pass. Routing has 2 M4 spacing markers left by the router at the meeting
point of the two stacked SRAM ways of each column. Clocks has 10 of 10,881
clock pins at 67.1 ps at TT against sign-off's 60 ps. Record has no row in
runs/signoff.csv yet. The scan shift simulation and the level figures pass
on the routed slice (runs/slice_full_pass.rst).

The top is placed (+6.8 ps, TNS 0, no slew violation) with scan stitched
into 17 chains, the link port registers in the west band, the slice reset
register split per slice and the slices read without their M5 obstruction,
which lets the global router see M6 over the slices (runs/
top_scan_and_link.rst). A trial clock tree on the slice's global-route views
leaves -40.3 ps after repair, 103 slew violations and lone sinks on long
leaf wires. Its trial global route did not clear the overflow at the north
edge east of the top core within 50 rounds and was stopped. The top has no
detailed route, GDS or sign-off run yet.

The project's checks: the four-state run passes at both levels (18 control
outputs at the top, 13 at the slice, none unknown after reset). The scan
shift simulation passes on the routed slice (4 chains of 2,720 and 2,721
registers) and on the placed top with the slice after global route (17
chains). Flat timing ran only on estimated parasitics (slice after global
route, top placed before the reset split): -48.6 ps setup at SS, -2.6 ps
hold at FF. `make signoff` has not yet run end to end.

On the merged RTL, the slice's mutant draw catches 26 of 30 over all modules
and 16 of 20 in control logic, and passes. The top's catches 25 of 30 against
a bar of 26, with its control-logic draw passing, and stands open in
`signoff/pending` with the survivors that still need a test.

Open, each listed in `signoff/pending` where it is a miss:

- The top's routing (above) and its link crossing: the trial global route
  reads -127.4 ps from the allocation registers to the link port registers
  (380 um across slice 0 with no repeater) and -237.0 ps on the synchronized
  reset to the west band. Both need an RTL register stage.
- Throughput with the merged rules: 0.9953 at the default seed, but 2 of 12
  seeds below 0.99, since about one request in six is now reissued.
- Rule 7 at the top: `mesh_req_` and the distributor's queue per slice keep
  arrival order, so a request of the other socket can still wait behind this
  socket's (message model case `remote_in_order`).
- The slice is twice its planned size (45,281 cells against 24,000, 46,892
  with the merged rules), mostly flops. The top is at 25,173 against 15,000.
  The locked planned sizes (48,000 and 30,000) are twice the
  specification's.
- The slice's hand-off views (GDS, netlist, SPEF and DEF from `make
  slice-final`, LEF and Liberty per corner from `make slice-final-views`)
  exist for the pre-merge RTL only. Not started: the top's views, IR drop at
  the top, B0.
