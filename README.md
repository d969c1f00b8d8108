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

![Placed dcp_slice](doc/pictures/dcp_slice_place.png)

![Placed dcp_top](doc/pictures/dcp_top_place.png)

The placed slice (run slice-place-2 in runs/, on the RTL of this landing): the
four SRAM ways stand in two columns at the west and
east core edges with their pin edges facing the logic, the top-facing pins are
on the north edge and the channel pins on the south edge. Below it, the placed
top (run top-place-12): slices 0 to 3 as abstracts with the top core and its
two register files between slices 1 and 2.

Results
-------

Figures from the commit that carries this README unless a row says otherwise.
Bench figures come from `make check` (the workload, latency and dirwrite runs at
their default seeds). Placement and routing figures come from the runs named in
the last column, recorded in runs/. Slack is at SS with 5% derates (10% on the
SRAMs, whose views are typical only, so every timing figure is an estimate) and
the specification's uncertainties.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at least 0.99 requests per cycle | 1.000 at the default seed (0.9965 the worst of 30 seeds on the RTL before the tracker change) | bench workload |
| hit latency | at most 7 cycles | 7 (the plan's spare cycle is used) | bench latency |
| directory writes | one every 2 cycles per slice | 1.702 cycles | bench dirwrite |
| slice setup at 1111 ps | WNS at least 0 | +10.0 ps after global route and repair, +13.6 ps after the clock tree | slice-groute-1 |
| slice hold, A0 | 5 ps uncertainty, WNS at least 0 | +33.3 ps (SS), +10.0 ps (FF) after global route | slice-groute-1 |
| top setup at 1111 ps | WNS at least 0 | +3.5 ps after placement, TNS 0, one slew violation (`scan_out[4]`, 126.2 ps); -129.5 ps in a trial global route | top-place-12 |
| slice size | about 24,000 cells | 45,281 cells at synthesis (`CT_ENTRIES = 16`) | slice-synth-2 |
| top size | about 15,000 cells | 25,090 cells at synthesis | top-place-1 |
| slice outline | 1.5:1 at 52% | 178.2 x 118.8 um core, 1.500:1, 49.1% placed | CI slice flow |
| top outline | about 7:1, channels at most 12 um | 852.8 x 131.2 um (6.50:1), channels 11.77 um, top core 103.4 um at 27% | top-place-12 |
| SLVT share | at most 32% per level | 8.5% of the slice's placed cells | slice-place-1 |
| routing layers | slice M1 to M5, top to M7 | set in both flows; slice detailed routing started and not yet complete, top not routed | |
| max transition | 125 ps signal, 75 ps clock | in the SDC of every mode; not yet measured after routing | |
| port budgets | mesh 500, channel 445, link 610, AHB 835 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels | CI |
| hold buffers | under 8% of cell area | not measured yet | |
| static IR drop | 2.5% per rail (1.0% slice, 1.5% top) | not run | |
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
| `make check` | the landing test that CI runs (`.ci/run`): the lock, the testbench on the RTL at both levels, the slice through global placement with the flow's own checks, `signoff run --early` on both levels, and the floorplan and scan targets |
| `make model` | the Murphi models, outside CI |
| `make slice-place`, `make top-place` | the flow of each level through placement |

Only `SIGNOFF PASS` from `signoff run` is signed off. Open items stand in
`signoff/pending`.

Status
------

Revision A0 is not signed off. No level has had a whole `signoff run` yet.
What passes today, in CI: the lock, `design` and `bench` at both levels (eleven
runs of the top's testbench, the slice tested where it stands), the slice's flow
through global placement with its own checks (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply stop
it), the floorplan and scan targets of the placed slice, and `signoff run
--early` on the placed slice and on the top's netlist. `make model` passes both
Murphi models. CI took 19 minutes in a clean clone with an empty HOME.

Open, each listed in `signoff/pending` where it is a miss:

- Mutants do not run yet at either level (a `tool:` row in
  `signoff/pending`). The check simulates the RTL as Yosys writes it, and
  Verilator 5.046 evaluates the negative-offset part-select that Yosys emits
  for one variable-offset write in the decide stage as if its offset were 0.
  The bench then fails with no mutant on, although it passes on the source
  RTL from random starts. Writing that assignment with constant slices lets
  the baseline pass, and the full draw is the next run. Until then the
  testbench's own planted faults stand in: seven broken copies of the RTL,
  each caught by the check meant for it.
- The slice is twice its planned size (45,281 cells against 24,000), mostly
  flops: the read table that the fixes for stale data and tag reuse need, the
  conflict table, the entry buffer and the pseudo-LRU state. The top is at
  25,090 against 15,000. The locked planned sizes (48,000 and 30,000) are
  twice the specification's.
- The protocol models pass only with rules that the RTL does not have yet:
  staleness judged by state instead of writeback marking, the other socket's
  requests never waiting behind this socket's, and replays sent from the
  conflict table. The testbench shows the first as one failing seed in a
  hundred of the backpressure run.
- The top meets setup after placement (+3.5 ps) with one slew violation
  left, but a trial global route of the same placement reads -129.5 ps and
  19,865 overflows, mostly on M6 over slices 1 and 2, where the router halves
  M6 because the slices block M5. It has no clock tree or routing yet.
- Not started: scan shift simulation, the four-state simulation, flat timing,
  IR drop, the hand-off views, B0.
