The slice's A0 ECO, its clock leaf, and the top's tree on the present RTL
=========================================================================

Slice A0 ECO
------------

The ECO on the routed slice of the present RTL (slice-eco-8, on
slice-route-7) repaired the 27 transitions over 125 ps with 36 cells (34
buffers added, 2 resized) and routed the slice again from its guides, as
the script does on the slice::

    eco before: setup WNS 7.0 ps at SS, hold WNS 5.4 ps at FF, 0 hold endpoints and 27 slew violations
    eco: touched 36 of 53988 instances (0.07%, cap 5%): 34 added, 2 resized, 2 moved, 0 with swapped pins, 0 removed
    eco routed: setup WNS 0.8 ps at SS, hold WNS 4.0 ps at FF, 0 hold endpoints and 0 slew violations

The reroute took 2 h 14 min of the run's 2 h 26 min on 12 threads (26.3 GB
at its peak), and moved setup from +7.0 ps to +0.8 ps, the spread that a
new route from the same guides gives.

Sign-off (slice-signoff-10) passed 26 checks, slack among them (+0.8 ps of
setup at SS, +4.0 ps of hold at FF), and failed clocks::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 63.927 ps (at most 60), u_read_table.g_entry[31].stored_ids[7]$_DFF_P_/CLK; 8 of 11055 pins over

The eight pins hang on one leaf, ``clknet_3_2__leaf_u_read_table.g_entry[31].u_gate.gated_clk``:
a ``BUFx12f_ASAP7_75t_L`` at the east edge of 17 registers spread over
17 x 26 um, with 81 um of wire (6 um on M2, 41 um on M3, 34 um on M4).
Read at TT with the ECO's own SPEF, the leaf gives the same 63.9 ps as
sign-off's typical extraction, and the routed database before the ECO
(finish stage) gave 62.5 ps on the same pins, so the route made it. The
driver sets only 18.7 ps of it. What-ifs in one timing run on the ECO's
parasitics:

.. list-table::
   :header-rows: 1

   * - driver
     - worst clock pin at TT
   * - BUFx12f_ASAP7_75t_L (as routed)
     - 63.9 ps
   * - BUFx12f_ASAP7_75t_SL (same footprint)
     - 62.6 ps
   * - BUFx16f_ASAP7_75t_L
     - 62.5 ps
   * - BUFx24_ASAP7_75t_L
     - 60.9 ps

No driver alone meets 60 ps, so the leaf is split (doc/eco.rst, clock
leaves). The first form of the step kept every other wire (slice-clock-1):
its router worked over the whole slice and stood at 430 markers after its
first pass and 422 into its second, and was stopped; it had also started
the incremental global route after the split, so the new leaf had no guide.
The step now starts that route first and routes the slice from its guides
after the split, as the ECO does. A start of it (slice-clock-2) found a
guide on every net and cleared every wire; it was stopped as its full
route began, so that route has not yet been made.

The top on the slice's final views
----------------------------------

The top's tree (top-cts-18) on the views of slice-eco-8, after top-place-42,
ended its repair at +17.1 ps of setup at SS and -14.7 ps of hold at FF in
the flow's view, with 1,246 transitions over the limit. The global route
(top-global-route-17) began with no overflow and read -161.9 ps of setup at
SS and -56.2 ps of hold at FF before repair. ``repair_design`` put 2,727
buffers on 2,029 nets; legalization took 1,929 buffers in series beside the
slices and 327 from chains out again. Setup repair ended at -38.3 ps on 6
endpoints (worst ``ch3_rd_valid``), and hold repair put in 151 buffers,
after which the incremental route stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

On the RTL before the mends the same stage ended at +12.5 ps with no
overflow (top-global-route-16). No global-route database was written, so
the top has no route, ECO or sign-off on the present RTL, and the scan
pins' func budget has no routed figure (top_scan_func_budget). The top is
laid out again once the slice's clock-leaf step has given its final views.

The top's A0 ECO
----------------

The top's A0 ECO on top-finish-5 repaired 200 of 38,177 instances (0.52%)
in each run below. With the A0 wires kept, its router stopped twice: the
database straight from the router holds guides on every net (386,417), so
the router routed the whole top again around the kept wires (top-eco-8, 21.5
min and 1,521 markers for its first pass on 13 threads), and in its third
pass it stopped with DRT-1231 on the scan input of an untouched register::

    [ERROR DRT-1231] Pin u_registers.u_count_request.captured_valid$_SDFF_PN0_/SI does not have access point

Started again with that net cleared, it stopped the same way on the next
register of the chain (``acknowledge``). In their rows and the rows
beside them, the nearest touched cell was a new buffer 1.6 um east of
``acknowledge``. With the guides of the 34,582 nets that kept
their wires cleared, the router took 340 nets (top-eco-9), still spent 43
min on its first pass and stopped on the same pin in its third. Clearing
every wire, as the slice's ECO does (top-eco-10), the router followed the
A0 route's course (10,832, 1,290, 650, 28 markers against 10,580, 1,320,
609, 35) and ended after 48 passes with two end-of-line keep-outs on M5
at the north pins of slices 2 and 3, where the A0 route had left six::

    eco routed: setup WNS 7.1 ps at SS, hold WNS 3.1 ps at FF, 0 hold endpoints and 1727 slew violations

The path from scan_in[0] into slice 0, which the repair's estimate had put
at -90.5 ps, passes in sign-off's slack check (top-signoff-9, all 42 items,
+8.1 ps of setup at SS, +7.1 ps of hold), so the scan pins meet their 500 ps
func and 3,000 ps shift budgets at A0. Sign-off's clocks check fails on port
skew: 63 of 352 port registers over 55.6 ps at SS, the worst the
``slice_rst_n[0]`` register at 666.6 ps against a mean of 506.8 ps, on slice
0's far clock chain, which the ECO's chain step shortened by three of its
twelve buffers (117.8 ps from the mean in the step's own measure).

The slice rebuilt on a new machine
----------------------------------

The build folder was lost with its machine. make rebuilt the slice from the
committed files with the thread counts of its first build (10 threads to
the detailed route, 12 for the A0 ECO and 12 for the clock-leaf step), and
every stage gave the first build's figures: +32.8 ps after placement,
+15.8 ps after the tree, +7.5 ps after global route, three stubborn markers
cleared in the detailed route's 8th iteration and +7.0 ps, +5.4 ps of hold
at FF after extraction (slice-route-8); 36 of 53,988 instances touched and
+0.8 ps, +4.0 ps after the ECO (slice-eco-9); one leaf split and 51.9 ps at
worst on a clock pin at TT (slice-clock-4). Sign-off's slack, clocks,
electrical, routing, power and record checks on the result (slice-signoff-13)
read the figures that runs/signoff.csv holds from slice-signoff-12::

    figures: wire_length_um=3.4516e+05 power_mw=36.451 period_ns=1.111 setup_slack_ns=0.00423 hold_slack_ns=0.004564

Alone on their cores, the detailed route took about 1 h 40 min, the ECO
5,131 s and the clock-leaf step 4,935 s.

The top's two router markers (dcp_top:routing) stood at 535.380 and
729.348 um, 127.410 um, which is 39.012 um from the west edge of slices 2
and 3 and 121.740 um above their south edge: the lower edge of the pin
strip, 0.3 um below the slice's north edge at 122.040 um. There the
rebuilt slice's abstract for the top holds these M5 shapes (um, in the
slice)::

    PIN rsp_data[6]  38.928 121.824 38.952 122.000
    PIN rsp_data[6]  38.976 121.740 39.000 121.752
    PIN scan_in[0]   39.024 121.740 39.048 121.872
    OBS              38.965 121.740 39.011 121.763

The second rsp_data[6] shape is the top 12 nm of a wire that ends there
and runs down into the slice; scan_in[0]'s shape is cut at the strip's
edge, though its wire runs on. M5's end-of-line keep-out (LEF58_EOLKEEPOUT
0.025, 0.048 ahead and behind, 0.02425 to the side, corners only) around
the short end's 12 nm edges reaches x 39.048, and the cut gives scan_in[0]
a corner at (39.024, 121.740) inside it, which the real wire does not have.
By our reading the marker pairs the top's nets on these two pins (net22750
and net499 at slice 2); the markers' own report went with the top's
databases, and the remedy in signoff/pending has not run.

Bench
-----

The dirwrite rounds now move the writeback queue by five entries each
(two warming reads and three held lines), so the merged and waiting
entries take every place in its 16 entries; with four a round only 4 of 16
places were reached, and mutants 93 and 106 ran to BENCH PASS. The ecc run
probes one corrected error under read tags 0 to 29 on slice 2, and one
behind a busy entry buffer on slice 1. An earlier form of that sweep, on
all four slices and re-reading the previous round's sets, saw one probe on
slice 2 answered from the entry buffer (``ECC flag 0, expected 1`` on line
0001b82d20) nine operations after that set was last read, with no mutant
active; a standalone case did not reproduce it, and the committed sweep
reads fresh sets before each probe (entry_buffer_bound in
signoff/pending).
