Runs
====

Every run that decided something, newest last. Slack is at SS with the
functional SDC (33 ps setup and 5 ps hold uncertainty, 5% derates, 10% on the
SRAMs) and ideal clocks before the tree. Figures that rest on the SRAMs'
typical-only views are estimates. Overflow is the global router's total.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice-synth-1
     - ``dcp_slice``
     - synthesis, ``CT_ENTRIES = 24``
     -
     -
     -
     -
     -
     - 46,521 cells, 9,464 um2
   * - slice-place-1
     - ``dcp_slice``
     - detailed placement, ``CT_ENTRIES = 16``
     - +35.4
     - 0
     - +32.7
     - 0 (trial route)
     - not run
     - 47,963 cells, core 176.58 x 117.72 um, 49.8%
   * - slice-synth-2
     - ``dcp_slice``
     - synthesis, final RTL of this landing, ``CT_ENTRIES = 16``
     -
     -
     -
     -
     -
     - 45,281 cells, 10,881 flops, 9,299 um2
   * - slice-place-2
     - ``dcp_slice``
     - detailed placement, scan swapped and stitched
     - +40.2
     - 0
     - +32.7
     -
     - not run
     - 10,548 um2 of cells, 50%
   * - slice-cts-1
     - ``dcp_slice``
     - clock tree, then setup and hold repair at SS and FF
     - +13.6 (before repair -123.3)
     - 0
     - +30.6 SS, +8.0 FF
     -
     - not run
     - 10,961 um2, 52%
   * - slice-groute-1
     - ``dcp_slice``
     - global route and repair on routed parasitics
     - +10.0 (before repair -26.3)
     - 0
     - +33.3 SS, +10.0 FF
     - 0
     - not run
     - 10,975 um2, 52%, 414,351 um of wire
   * - top-place-1
     - ``dcp_top``
     - detailed placement
     - -84.7
     - -95.2
     -
     - not run
     - not run
     - 25,090 cells synthesized, die 864.2 x 133.4 um
   * - top-place-3
     - ``dcp_top``
     - placement and trial global route
     - -97.3 (route -306.9)
     - -163.5
     -
     - 38,107
     - not run
     - as above
   * - top-place-4
     - ``dcp_top``
     - placement, wire model from M4 to M7
     - -4.5 (route -448.7)
     - -4.5
     -
     - 12,565
     - not run
     - as above
   * - top-place-5
     - ``dcp_top``
     - placement with slice views of the placed slice
     - -16.5 (route -710.7)
     - -18.0
     -
     - 28,905
     - not run
     - as above
   * - top-place-7
     - ``dcp_top``
     - placement, scan nets and long buses repaired after legalization
     - -106.5
     - -769.4
     -
     - not run
     - not run
     - 3 slew violations left
   * - top-place-9
     - ``dcp_top``
     - placement with the link port registers fenced in the west band
     - -133.9
     - -1,328.7
     -
     - not run
     - not run
     - link response register to identifier lookup, 575 ps of wire and 500 ps of logic
   * - top-place-12
     - ``dcp_top``
     - placement, tracker's second response register, link registers fenced in the west half of channel 0-1
     - +3.5 (route -129.5)
     - 0
     -
     - 19,865 (trial route)
     - not run
     - 32,852 cells placed, die 852.8 x 131.2 um; one slew violation, ``scan_out[4]`` at 126.2 ps
   * - slice-groute-2
     - ``dcp_slice``
     - global route and repair, RTL with the constant-slice state write
     - +11.7 (before repair -26.6)
     - 0
     - +31.2 SS, +6.4 FF
     - 0
     - not run
     - 52,193 cells, 10,988 um2, 52%; SLVT 8.6%, hold buffers 0.99% of cell area
   * - slice-route-1
     - ``dcp_slice``
     - detailed route, 64 iterations, 7 threads
     -
     -
     -
     -
     - 2 left by the router
     - lost: fill stopped on DPL-0050 (no LVT filler named) before the database was written
   * - top-place-13
     - ``dcp_top``
     - placement with scan swapped and stitched
     - -30.4 (trial route -199.3)
     - -30.8
     -
     - 21,637 (trial route, 10 rounds)
     - not run
     - 6 slew violations
   * - top-place-14
     - ``dcp_top``
     - link port registers fenced in the west band
     - -65.7
     - -180.3
     -
     -
     - not run
     - credit decision to the west-band credit register
   * - top-place-15
     - ``dcp_top``
     - credit register in the top core, scan chains by column
     - -48.6
     - -48.6
     -
     -
     - not run
     - merged slice reset register to ``ch0_dir_ready``
   * - top-place-16
     - ``dcp_top``
     - slice reset register split per slice
     - +6.8 (trial route -237.0)
     - 0
     -
     - 211 (trial route, 30 rounds, M5 as blockage)
     - not run
     - 33,259 cells, no slew violation
   * - top-cts-trial-1
     - ``dcp_top``
     - clock tree on the slice's global-route views, then repair
     - -40.3 (before repair -169.5)
     - -354.8
     - +31.1 SS, +9.9 FF
     -
     - not run
     - 103 slew violations; hold buffers on the link inputs, lone sinks on long leaf wires
   * - slice-route-2
     - ``dcp_slice``
     - detailed route (7 threads, 1 h 46 min), fill, extraction, GDS
     - +18.9
     - 0
     - +28.1 SS, +4.8 FF
     - 0
     - 2 (M4 spacing at the stacked ways)
     - 52,193 cells, 8,179 um2 of cells, 52%; 330,611 um of wire
   * - slice-signoff-1
     - ``dcp_slice``
     - whole ``signoff run`` on slice-route-2
     - +18.9
     - 0
     - +4.8 (FF)
     -
     - routing 2, drc pass
     - SIGNOFF FAIL: 24 pass; structure, clocks, routing and record fail; IR 0.196%, 35.8 mW

   * - top-cts-1 to top-cts-5
     - ``dcp_top``
     - far leaves fed from the slice pins, on the placement of top-place-16 and on the merged RTL with the link stages (runs/top_clock_tree.rst)
     - -34.2 to -43.4
     -
     - +17.1 to +35.8 SS, +3.9 to +9.8 FF
     -
     - not run
     - 6 to 80 slew violations
   * - top-place-17
     - ``dcp_top``
     - merged RTL with the link register stages and the arbiter change, scan chain pins at 100 ps in func mode
     - +88.3
     - 0
     -
     -
     - not run
     - 25,159 cells at synthesis, 33,538 placed, 6 slew violations
   * - top-cts-6
     - ``dcp_top``
     - far registers off the clk net before the tree, routed slice views of slice-route-3
     - -33.6
     - -103.6
     - +34.9 SS, +9.7 FF
     -
     - not run
     - 6 slew violations; port registers within 36.6 ps of the mean
   * - top-global-route-1
     - ``dcp_top``
     - global route of top-cts-6, 50 rounds of overflow repair
     - 
     - 
     - 
     - not converged, stopped after 1 h 50 min; a 5-round route reads 4,154 (3,820 over slice 2 next to the core, 2,928 on M6)
     - not run
     - 
   * - slice-route-3
     - ``dcp_slice``
     - merged RTL, ways 1.08 um apart, leaf clusters of 16 within 30 um; detailed route (8 threads, 1 h 27 min, 21.5 GB peak), fill, extraction, GDS
     - +15.5
     - 0
     - +30.8 SS, +6.8 FF
     - 0
     - 0
     - 53,483 cells, SLVT 9.2%, 52%
   * - slice-signoff-2
     - ``dcp_slice``
     - whole ``signoff run --record`` on slice-route-3
     - +15.5
     - 0
     - +6.0 (FF)
     -
     - routing and drc pass
     - SIGNOFF FAIL: 24 pass; electrical fails (6 pins at 127 ps on a scan-enable net); 36.4 mW
   * - top-place-18
     - ``dcp_top``
     - no rows in the north band over the slices (runs/top_north_band.rst)
     -
     -
     -
     -
     - not run
     - stopped: 53 repair buffers left unplaced over the slices (DPL-0036)
   * - top-place-21
     - ``dcp_top``
     - cells over a slice moved to its nearer side at their own heights before legalization
     - +48.2
     - 0
     -
     - 1,690 in a 5-round route
     - not run
     - 36,617 cells, 783 slew violations
   * - top-place-27
     - ``dcp_top``
     - moved repeaters kept in chains at one height, spread over the strip, one BUFx12f a chain and side, long-wire limit 300 um, wire estimate M6 and M7 (as top-place-25)
     - +155.4
     - 0
     -
     - 0 in a 5-round route
     - not run
     - 34,017 cells, 942 slew violations
   * - top-cts-7
     - ``dcp_top``
     - clock tree on top-place-27, routed slice views of slice-route-3
     - -24.7
     - -131.9
     - +30.8 SS, -3.3 FF
     -
     - not run
     - 1,189 slew violations
   * - top-global-route-2
     - ``dcp_top``
     - global route of top-cts-7, 50 rounds
     - -430.9
     - -45,105
     - -91.1 SS, -142.2 FF
     - 0
     - not run
     - 1,953 slew violations; repair stopped after 25 min without a result
   * - top-global-route-3
     - ``dcp_top``
     - probe: global route of top-cts-7 with M2 to M4 blocked in both bands over the slices
     - -160.8
     - -14,994
     - +28.4 SS, -33.1 FF
     - 0
     - not run
     - 1,848 slew violations
   * - top-global-route-4
     - ``dcp_top``
     - probe: as top-global-route-3 with the north band alone blocked
     - -303.2
     - -15,970
     - +27.9 SS, -23.9 FF
     - 0
     - not run
     - 1,922 slew violations
   * - top-global-route-5
     - ``dcp_top``
     - the flow's global-route stage on top-cts-7 with the north band blocked
     - -330.3 before repair
     - -23,974
     - +14.3 SS, -49.0 FF
     - 0
     - not run
     - 1,931 slew violations; after 38 min of repair the incremental route stopped with GRT-0703
   * - top-route-1
     - ``dcp_top``
     - detailed route of top-global-route-2 without repair (6 threads)
     -
     -
     -
     -
     - 12,042 after the first pass (45 min); stopped in the second
     -
   * - slice-eco-4
     - ``dcp_slice``
     - A0 ECO on slice-route-3, every wire cleared and routed from the guides (8 threads, 2 h 14 min)
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - 25 of 53,487 instances touched; no transition over the limit
   * - slice-signoff-3
     - ``dcp_slice``
     - ``signoff run`` on slice-eco-4
     -
     -
     -
     -
     - 0
     - 27 checks pass; electrical fails only on its pending row, which nothing failed under any more; the row was removed
   * - slice-signoff-4
     - ``dcp_slice``
     - ``signoff run`` on slice-eco-4, func and shift, SS, TT and FF
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; 36.4 mW, IR drop 0.289%
   * - slice-signoff-5
     - ``dcp_slice``
     - ``signoff run`` again on the same database, now build/dcp_slice/final/ (12 threads)
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks
   * - top-global-route-6
     - ``dcp_top``
     - the flow's global-route stage on a clock tree equal to top-cts-7
     - -284.4 before repair
     - -13,715
     - +26.2 SS, -26.0 FF
     - 0
     - not run
     - 1,921 slew violations; repair stopped with EST-0104 in legalization
   * - top-global-route-7
     - ``dcp_top``
     - probe: M2 to M4 blocked to the die's edge north and south of the slices
     - -157.6
     - -24,144
     - +26.1 SS, -31.8 FF
     -
     - not run
     - 1,895 slew violations
   * - top-place-28
     - ``dcp_top``
     - BUFx24 chain buffers, removal by database edits
     - +121.4
     - 0
     -
     -
     -
     - 33,448 cells, 718 slew violations
   * - top-cts-8
     - ``dcp_top``
     - on top-place-28
     - -154.1
     - -17,198
     - +30.8 SS, -1.9 FF
     -
     -
     - 992 slew violations; eight buffers in series in one channel
   * - top-place-29
     - ``dcp_top``
     - buffers in series beside the slices collapsed
     - +155.4
     - 0
     -
     -
     -
     - 29,512 cells, 1,060 slew violations
   * - top-cts-9
     - ``dcp_top``
     - on top-place-29
     - +19.5
     - 0
     - +22.5 SS, -0.9 FF
     -
     -
     - 1,078 slew violations
   * - top-global-route-9
     - ``dcp_top``
     - the flow's global-route stage on top-cts-9
     - -86.9 before repair, -4.9 after
     - -34.1 after repair
     - +36.0 SS, +6.5 FF
     - 0
     - not run
     - repair 2,342 buffers, then 2,172 chain buffers removed; the gate stopped on a congestion report that the router writes only with overflow, and the database was lost
   * - top-global-route-10
     - ``dcp_top``
     - top-global-route-9 again with the gate mended (38 min)
     - -4.9
     - -34.1
     - +36.0 SS, +6.5 FF
     - 0
     - not run
     - 1,818 slew violations
   * - top-route-2
     - ``dcp_top``
     - detailed route of top-global-route-10 (14 threads, 42 min)
     -
     -
     -
     -
     - 0 after 10 iterations (11,185 after the first)
     -
   * - top-final-1
     - ``dcp_top``
     - extraction and GDS of top-route-2, on the slice of slice-route-3
     - -59.9
     - -3,064
     - +35.7 SS, -23.7 FF
     -
     - 0
     - 1,829 slew violations at SS; 30,760 cells
   * - top-signoff-1
     - ``dcp_top``
     - ``signoff run`` on top-final-1, func and shift, SS, TT and FF (12 threads, 45 min)
     - -59.9
     - -3,064
     - -18.4 FF
     - 0
     - 115 M5 bends, 4 M5 spacings, 781 M6 widths
     - SIGNOFF FAIL: 17 pass; rtl, structure, crossings, macros, routing, ir (1.93%), drc, lvs, slack, clocks, electrical (1,829), levels and record fail
   * - top-place-30
     - ``dcp_top``
     - placement on the current slice abstract (181.98 by 122.04 um), with the new grid; earlier synthesis
     - +117.4
     - 0
     -
     -
     -
     - 1,051 slew violations; 29,540 cells
   * - top-cts-10
     - ``dcp_top``
     - clock tree of top-place-30 on the slice's final views
     - +18.6
     - 0
     - +23.9 SS, -10.9 FF
     -
     -
     - 1,070 slew violations; its global route was stopped in repair to free the cores
   * - slice-b0-1
     - ``dcp_slice``
     - B0 script, first round, on the signed-off A0 slice (8 threads, 2 h 31 min); touched 1,123 of 53,511 (2.10%)
     - -3.8
     -
     - +1.0 FF
     -
     - 0
     - 10 slew violations over 95 ps (worst 121.0 ps); kept as b0/first/
   * - slice-signoff-6
     - ``dcp_slice``
     - ``signoff run`` on the A0 slice with its GDS written again from the same DEF (7 threads, 29 min)
     - +13.9
     - 0
     - +28.1 SS, +4.9 FF
     - 0
     - 0
     - SIGNOFF PASS: 28 checks
   * - top-place-31
     - ``dcp_top``
     - placement with register names kept in synthesis (memories mapped before the synthesis script, no FSM recoding)
     - +114.2
     - 0
     -
     -
     -
     - 1,033 slew violations; 29,756 cells
   * - top-cts-11
     - ``dcp_top``
     - clock tree of top-place-31
     - -9.9
     - -9.9
     - +23.0 SS, -7.3 FF
     -
     -
     - 1,049 slew violations
   * - top-global-route-11
     - ``dcp_top``
     - global route and repair of top-cts-11 (6 threads, 52 min)
     - -1.5
     - -1.5
     - +29.7 SS, +10.1 FF
     - 0
     -
     - 1,779 slew violations; -92.1 ps and 2,572 before repair
   * - top-route-3
     - ``dcp_top``
     - detailed route of top-global-route-11 (7 threads, 65 min)
     -
     -
     -
     -
     - 0 after 10 iterations
     -
   * - top-final-2
     - ``dcp_top``
     - extraction and GDS of top-route-3, on the slice of slice-eco-4
     - -31.4
     - -1,021.9
     - +31.8 SS, -34.0 FF
     -
     - 0
     - 1,819 slew violations at SS
   * - slice-b0-2
     - ``dcp_slice``
     - B0 script, second round on slice-b0-1, keeping its wires; touched 136 of 54,590 (0.25%)
     - +5.4 (estimate)
     -
     - +5.1 FF (estimate)
     -
     - 1,034 in the third pass when stopped
     - its router stopped once on DRT-1231 at a scan input and ran again on the whole slice; stopped to leave memory for the landing
   * - top-signoff-2
     - ``dcp_top``
     - ``signoff run`` on top-final-2, func and shift, SS, TT and FF (7 threads)
     - -34.0
     - -1,094
     - -30.6 FF, -3.5 TT
     - 0
     - 36 M5 bends
     - SIGNOFF FAIL: 19 pass; rtl, macros, ir and levels fail only on their stale pending rows, record on the old figures; routing (300 M5), drc, lvs (3 shorts), slack, clocks and electrical (1,819) open
   * - slice-route-4
     - ``dcp_slice``
     - rebuild of slice-route-3 from the committed files on a new machine (8 threads, route 40 min)
     - +15.5
     - 0
     - +30.8 SS, +6.8 FF
     - 0
     - 0
     - the figures of slice-route-3
   * - top-place-32
     - ``dcp_top``
     - rebuild of top-place-31 on slice-route-4's placed views
     - +114.2
     - 0
     -
     -
     -
     - 1,033 slew violations; 29,756 cells, as top-place-31
   * - top-congestion-1
     - ``dcp_top``
     - probe: global route of top-place-32 with a three-spacing rule on M6 and M7 for the 1,434 hops over 120 um of a slice
     -
     -
     -
     - 21,546 on M6 in the first pass, against 5,674 without the rule (top-congestion-2)
     -
     - the router dropped the rule on 448 congested nets in four rounds of recovery and was stopped; not kept
   * - top-place-33
     - ``dcp_top``
     - trial: mid-slice repeaters into the south band, band chains lowest
     - +84.4
     - 0
     -
     -
     -
     - 467 slew violations; 31,511 cells, HPWL 882,690 um
   * - top-place-34
     - ``dcp_top``
     - trial: as top-place-33 with the slice's own nets kept beside it, band chains lowest only over their slice
     - +86.6
     - 0
     -
     -
     -
     - 698 slew violations; 31,119 cells, HPWL 844,790 um
   * - top-place-35
     - ``dcp_top``
     - trial: as top-place-34, band chains lowest everywhere, a second repeater where a low chain meets a slice pin
     - +37.7
     - 0
     -
     -
     -
     - 553 slew violations; 31,635 cells, HPWL 831,938 um
   * - top-place-36
     - ``dcp_top``
     - trial: as top-place-33 with the second repeater of top-place-35; landed as the flow, whose placement gave the same figures
     - +59.7
     - 0
     -
     -
     -
     - 444 slew violations; 31,914 cells, HPWL 889,910 um
   * - top-cts-12
     - ``dcp_top``
     - trial: clock tree of top-place-36 on the views of the slice's finish database (4 threads, 12 min)
     - -175.9
     - -14,512
     - +22.5 SS, -9.0 FF
     -
     -
     - 369 slew violations; the worst path has twelve BUFx24, two of them pin-height repeaters; the trial is kept off by default
   * - slice-eco-5
     - ``dcp_slice``
     - rebuild of slice-eco-4: A0 ECO on slice-route-4, every wire cleared and routed from the guides (8 threads, 2 h 27 min)
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - 25 of 53,487 instances touched, as slice-eco-4; database read back from its own DEF after a second make run removed it
   * - slice-signoff-7
     - ``dcp_slice``
     - ``signoff run`` on slice-eco-5, func and shift, SS, TT and FF (8 threads, 25 min)
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; 36.4 mW; the record check finds the figures of runs/signoff.csv
   * - top-place-37
     - ``dcp_top``
     - rebuild of top-place-32 on the placed slice's views written again with the pin strip (6 threads)
     - +114.2
     - 0
     -
     -
     -
     - 1,033 slew violations; 29,756 cells, HPWL 713,017 um, as top-place-32
   * - top-cts-13
     - ``dcp_top``
     - clock tree of top-place-37 on the final slice's views with the pin strip (8 threads, 570 s)
     - -9.8
     - -9.8
     - +23.0 SS, -7.2 FF
     -
     -
     - 1,050 slew violations
   * - top-global-route-12
     - ``dcp_top``
     - global route and repair of top-cts-13 (8 threads, 54 min)
     - +0.4
     - 0
     - +29.5 SS, +8.8 FF
     - 0
     -
     - 1,786 slew violations; -113.7 ps and 2,587 before repair
   * - top-route-4
     - ``dcp_top``
     - detailed route of top-global-route-12 (8 threads, 54 min)
     -
     -
     -
     -
     - 0
     - no router marker
   * - top-finish-1
     - ``dcp_top``
     - extraction of top-route-4 (finish stage)
     - -55.6
     - -300
     - +33.8 SS, -20.2 FF
     -
     -
     - 1,870 slew violations at SS; 46 hold endpoints
   * - slice-b0-3
     - ``dcp_slice``
     - B0 first round, setup margin 15 ps, slew margin 20% (6 threads)
     -
     -
     -
     -
     -
     - touched 2,847 of 53,511 (5.32%), stopped on the 5% cap
   * - slice-b0-4
     - ``dcp_slice``
     - B0 first round, setup margin 15 ps (6 threads)
     - +16.2 (estimate)
     -
     - +5.0 FF (estimate)
     -
     - 0
     - touched 1,127 (2.11%); stopped after fill on open fill supply pins (start database read from DEF)
   * - slice-b0-5
     - ``dcp_slice``
     - as slice-b0-4 with the supply rules set by the script
     - +162.2
     - 0
     - -15.9 FF
     -
     - 0
     - not a result: 50,752 of 52,493 nets had no wire (no guides in a database read from DEF)
   * - slice-b0-6
     - ``dcp_slice``
     - as slice-b0-5, the slice routed globally again first (6 threads)
     -
     -
     -
     -
     - 2,129 in the second pass
     - stopped after 1 h 37 min to leave memory for the top
   * - top-eco-1
     - ``dcp_top``
     - A0 ECO on top-finish-1 (8 threads, 52 min)
     - -243.9
     - -55,729
     - +5.5 FF
     -
     -
     - touched 766 of 36,338 (2.11%); 1,822 slew violations; buffers beside the slice pins moved off the slices
   * - top-eco-2
     - ``dcp_top``
     - A0 ECO on top-finish-1, nets on slice pins kept from setup and slew repair (8 threads, 42 min)
     - -1,262.6
     - -255,884
     - +5.1 FF
     -
     -
     - touched 536 (1.48%); 1,770 slew violations; a threshold-swapped hop driver's net rerouted into 142.6 fF
   * - top-eco-3
     - ``dcp_top``
     - A0 ECO on top-finish-1 with threshold swaps kept in place, outside make (6 threads, 90 min with a second route after DRT-1231)
     - +2.0
     - 0
     - +33.7 SS, +5.4 FF
     -
     - 103
     - touched 536 (1.48%), 230 swaps kept; 1,767 slew violations; not signed off
   * - top-signoff-3
     - ``dcp_top``
     - ``signoff run --only routing,lvs,drc`` on top-eco-2 (8 threads, 42 min)
     -
     -
     -
     -
     - 36 M5 bends
     - SIGNOFF PARTIAL: routing 8 supply shorts (the 300 M5 markers gone), lvs 1 short inside slice 0 and no open; all from the top grid's M5 straps across the slices
   * - top-place-38
     - ``dcp_top``
     - placement on the trimmed grid (6 threads, 223 s)
     - +114.2
     - 0
     -
     -
     -
     - 29,756 cells; 1,033 transition violations; as top-place-37
   * - top-cts-14
     - ``dcp_top``
     - clock tree (366 s)
     - -9.8
     - -9.8
     - +23.0 SS, -7.2 FF
     -
     -
     - 1,050 transition violations; as top-cts-13
   * - top-global-route-13
     - ``dcp_top``
     - global route (38 min)
     - +12.5
     - 0
     - +30.3 SS, +10.1 FF
     - 0
     -
     - 1,872 transition violations (-87.5 ps before repair)
   * - top-route-5
     - ``dcp_top``
     - detailed route (8 threads, 35.5 min, 18.5 GB)
     -
     -
     -
     -
     - 0
     -
   * - top-finish-2
     - ``dcp_top``
     - extraction of top-route-5
     - -98.7
     - -8,691
     - +30.8 SS, -29.7 FF
     -
     -
     - 72 hold endpoints; 1,906 transition violations
   * - top-eco-4
     - ``dcp_top``
     - A0 ECO on top-finish-2 with the far clock chains shortened (make, 8 threads, 37 min, 21.2 GB)
     - -1.9
     - -1.9
     - +30.6 SS, +3.8 FF
     -
     - 0
     - touched 667 of 36,321 (1.84%), 7 of 10 chain buffers removed; 1,724 transition violations
   * - top-signoff-4
     - ``dcp_top``
     - ``signoff run``, every check, on top-eco-4 (8 threads, 35 min)
     - -7.0
     - -9.2
     - +6.7 FF
     -
     - drc passes
     - SIGNOFF FAIL, 22 pass: routing, lvs and drc pass; slack (3 endpoints), clocks (1 of 349 port registers, 66.1 ps at FF), electrical (1,724 at SS) open; ir 17.1% VDD, 11.3% VSS (the trim took the M8 to M9 vias over the slices); record
   * - slice-b0-7
     - ``dcp_slice``
     - B0 first round, the slice routed globally again (6 threads, 1 h 50 min)
     - +3.8
     - 0
     - +20.6 SS, -4.2 FF
     -
     - 0
     - touched 1,127 of 53,511 (2.11%); 57 transitions over 95 ps; the database renamed by hand after the run stopped at its last statement (STA-0341)
   * - slice-b0-8
     - ``dcp_slice``
     - B0 second round on slice-b0-7, its wires kept (6 threads), stopped
     - +7.4 (estimate)
     -
     - +5.1 FF (estimate)
     -
     - 1,604 in the fourth route
     - touched 276 of 54,590 (0.51%), no transition over 95 ps in the estimate; the router stopped three times on DRT-1231 (scan inputs and a scan enable of untouched registers), each retry a full route; stopped after 2 h 20 min for memory
   * - slice-b0-9
     - ``dcp_slice``
     - B0 second round on slice-b0-7, every wire cleared and routed from the first round's guides (make, 6 threads, 1 h 53 min)
     - +0.4
     - 0
     - +2.3 FF
     -
     - 0
     - touched 276 of 54,590 (0.51%); no transition over 95 ps; 20,090 markers after the router's first pass (20,049 in slice-b0-7)
   * - slice-b0-signoff-1
     - ``dcp_slice``
     - ``signoff run`` on slice-b0-9 with ``signoff/dcp_slice.b0.toml`` (make, 7 threads, 19 min)
     - +0.4
     - 0
     - +2.3 FF
     -
     - drc passes
     - SIGNOFF FAIL, 28 pass: only record, since runs/signoff.csv had no row for ``dcp_slice.b0``
   * - slice-b0-signoff-2
     - ``dcp_slice``
     - ``signoff run --record`` on slice-b0-9 (7 threads, 20 min)
     - +0.4
     - 0
     - +2.3 FF
     -
     - drc passes
     - SIGNOFF PASS, 28 checks, among them frozen (A0 ports, pins, outline, clock tree and logic), equiv with A0, electrical (95 ps) and slack (10 ps of hold uncertainty); figures recorded
   * - top-place-39
     - ``dcp_top``
     - placement on the mended grid, commit ee48fc3 (6 threads, 202 s)
     - +114.2
     - 0
     -
     -
     -
     - as top-place-38 (HPWL 713,017 um)
   * - top-cts-15
     - ``dcp_top``
     - clock tree (369 s)
     - -9.8
     - -9.8
     - +23.0 SS, -7.2 FF
     -
     -
     - as top-cts-14
   * - top-global-route-14
     - ``dcp_top``
     - global route (39 min)
     - +12.5
     - 0
     - +30.3 SS, +10.1 FF
     - 0
     -
     - 1,872 transition violations; as top-global-route-13
   * - top-route-6
     - ``dcp_top``
     - detailed route (8 threads, 42 min beside other runs, 19.1 GB)
     -
     -
     -
     -
     - 0
     -
   * - top-finish-3
     - ``dcp_top``
     - extraction of top-route-6
     - -95.5
     - -8,141
     - +30.8 SS, -28.7 FF
     -
     -
     - 66 hold endpoints; 1,892 transition violations
   * - top-eco-5
     - ``dcp_top``
     - A0 ECO on top-finish-3 with the chain, leaf and hold-buffer steps (make, 8 threads, 41 min, 22.2 GB)
     - +10.4
     - 0
     - +29.8 SS, +4.7 FF
     -
     - 0
     - touched 580 of 36,321 (1.60%): 7 chain buffers and 83 hold buffers removed, 5 clock buffers added for one leaf; 1,712 transition violations
   * - top-signoff-5
     - ``dcp_top``
     - ``signoff run --record --only`` every check but drc, mutants, bench and coverage, on top-eco-5 (8 threads, 10 min)
     - +10.4
     - 0
     - +7.8 FF
     -
     - not run (passed in top-signoff-4)
     - SIGNOFF FAIL, partial: slack, clocks (port registers within 44.7 ps), ir (1.238%, 8.7 mV), routing and lvs pass, and their open items are removed; electrical open (1,712 at SS); goals failed only for want of the bench figures, which this run left out
   * - top-signoff-6
     - ``dcp_top``
     - ``signoff run --record``, every check, on top-eco-5 (7 threads, 43 min; drc 43 min, mutants 33 min)
     - +10.4
     - 0
     - +7.8 FF
     -
     - drc passes
     - SIGNOFF OPEN (not signed off), 28 pass: slack, clocks, ir, routing, lvs, drc, mutants, bench, coverage and goals pass; electrical open (1,712 pins at SS, 1,457 at TT, 1,417 at FF; worst 632 ps at wire33448/A, the input of a BUFx24 on a hop across slice 2); record unchanged from top-signoff-5
   * - flat-timing-1
     - both
     - ``make flat-timing`` on slice-eco-5 and top-eco-5, one SPEF with the nets at the slice pins joined (commit d6b2315, 16 min)
     - -0.0
     -
     - +24.5 SS, -1.8 FF
     -
     -
     - one setup endpoint (the tracker's rsp_data[83] into slice 0's response queue, across slice 1); 11 hold endpoints at FF (ch0_dir_data and ch3_dir_data into the return FIFOs of slices 0 and 3); 0 nets partially annotated; with the SPEF pieces unjoined the same databases read -72.3 and -30.6
   * - top-b0-1
     - ``dcp_top``
     - B0 on top-eco-5 and the B0 slice's views, slew margin 5%, clock tree frozen, gate off (make, 8 threads, flow of commit d810616); cut off in detailed route when the machine stopped
     - -7.8 (estimate)
     -
     - +5.0 FF (estimate)
     -
     - 623 markers after the third pass of the second route
     - -2.6 SS and -4.7 FF before repair, from the B0 slice's arcs; touched 1,643 of 36,608 (4.49%); 2,536 transitions over 95 ps left on the hops; worst setup the tracker's rsp_data[11] into slice 0 across slice 1, whose hop nets the repair keeps; the first route stopped on DRT-1231 at u_counters.count[4][14]/D and the second was at 623 markers when the machine stopped; no database kept
   * - slice-route-5
     - ``dcp_slice``
     - rebuild of slice-route-4 from the committed files on a new machine (make, 8 threads, detailed route 63 min, 21.4 GB peak)
     - +15.5
     - 0
     - +30.8 SS, +6.8 FF
     - 0
     - 0
     - the figures of slice-route-4
   * - top-place-40
     - ``dcp_top``
     - rebuild of top-place-39 on slice-route-5's placed views (make, 6 threads)
     - +114.2
     - 0
     -
     -
     -
     - 1,033 slew violations; 29,756 cells, as top-place-39
   * - slice-eco-6
     - ``dcp_slice``
     - rebuild of slice-eco-5: A0 ECO on slice-route-5, every wire cleared and routed from the guides (make, 8 threads, 86 min)
     - +13.9
     - 0
     - +29.4 SS, +4.9 FF
     - 0
     - 0
     - 25 of 53,487 instances touched, no transition over the limit, as slice-eco-5
   * - slice-signoff-8
     - ``dcp_slice``
     - ``signoff run`` on slice-eco-6, func and shift, SS, TT and FF (8 threads, 14 min)
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; 36.4 mW; the record check finds the figures of runs/signoff.csv
   * - top-cts-16
     - ``dcp_top``
     - rebuild of top-cts-15 on slice-eco-6's views (make, 6 threads, 337 s)
     - -9.8
     - -9.8
     - +23.0 SS, -7.2 FF
     -
     -
     - 1,050 slew violations, as top-cts-15
   * - top-global-route-15
     - ``dcp_top``
     - global route (29 min)
     - +12.5
     - 0
     - +30.3 SS, +10.1 FF
     - 0
     -
     - as top-global-route-14
   * - top-route-7
     - ``dcp_top``
     - detailed route (6 threads, 44 min)
     -
     -
     -
     -
     - 0
     - no marker left by the router
   * - slice-route-6
     - ``dcp_slice``
     - rebuild of slice-route-5 from the committed files on another new machine (make, 8 threads, detailed route 74 min, 21.9 GB peak)
     - +15.5
     - 0
     - +30.8 SS, +6.8 FF
     - 0
     - 0
     - the figures of slice-route-5
   * - top-place-41
     - ``dcp_top``
     - rebuild of top-place-40 on slice-route-6's placed views (make, 6 threads)
     - +114.2
     - 0
     -
     -
     -
     - 1,033 slew violations; 29,756 cells, as top-place-40
   * - slice-eco-7
     - ``dcp_slice``
     - rebuild of slice-eco-6 on slice-route-6, with the ECO script of commit bf478dc, whose change reaches only the top (make, 8 threads, 98 min)
     - +13.9
     - 0
     - +29.4 SS, +4.9 FF
     - 0
     - 0
     - 25 of 53,487 instances touched, no transition over the limit, as slice-eco-6
   * - slice-signoff-9
     - ``dcp_slice``
     - ``signoff run`` on slice-eco-7, func and shift, SS, TT and FF (8 threads, 15 min)
     - +13.9
     - 0
     - +4.9 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; 36.4 mW; the record check finds the figures of runs/signoff.csv
   * - top-cts-17
     - ``dcp_top``
     - rebuild of top-cts-16 on slice-eco-7's views (make, 6 threads, 336 s)
     - -9.8
     - -9.8
     - +23.0 SS, -7.2 FF
     -
     -
     - 1,050 slew violations, as top-cts-16
   * - top-global-route-16
     - ``dcp_top``
     - global route (6 threads, 35 min)
     - +12.5
     - 0
     - +30.3 SS, +10.1 FF
     - 0
     -
     - as top-global-route-15
   * - top-route-8
     - ``dcp_top``
     - detailed route (14 threads on cores 0 to 13, 25 min, 20.8 GB peak)
     -
     -
     -
     -
     - 0
     - no marker left by the router
   * - top-finish-4
     - ``dcp_top``
     - extraction of top-route-8 (14 threads)
     - -95.5
     - -8,140.7
     - +30.8 SS, -28.7 FF
     -
     - 0
     - 1,892 slew violations, as top-finish-3
   * - top-eco-6
     - ``dcp_top``
     - A0 ECO on top-finish-4 with the ECO script of commit bf478dc: 12 ps more setup and hold uncertainty at the clock pins of slices 0 and 3 for the repair (14 threads, 1,479 s)
     - +8.4
     - 0
     - +4.1 FF
     -
     - 0
     - figures in the ECO's own view, margin included; 681 of 36,321 instances touched (1.87%); 1,712 slew violations, as top-eco-5
   * - top-signoff-7
     - ``dcp_top``
     - ``signoff run --only slack,electrical`` on top-eco-6 (8 threads, 3 min; no sign-off)
     - +20.4
     - 0
     - +7.8 FF
     -
     -
     - slack passes 42 of 42 (top-signoff-6 on top-eco-5: +10.4 ps); electrical open as in top-signoff-6 (1,712 pins over 125 ps at SS, 1,457 at TT, 1,417 at FF, worst 632 ps)
   * - flat-timing-2
     - both
     - ``make flat-timing`` on top-eco-6 and slice-eco-7, SPEF joined at the slice pins (7 threads, 10 min)
     - -0.1
     - -0.1
     - +25.0 SS, +4.9 FF
     -
     -
     - setup misses on one endpoint (rsp_data[83] into slice 0, across slice 1); hold at FF passes (flat-timing-1: -1.8 ps on 11 endpoints); +272.0 ps of setup at FF
   * - top-signoff-8
     - ``dcp_top``
     - ``signoff run --record``, every check, on top-eco-6 (7 threads, 47 min; drc 39 min, mutants 31 min; commit 9d8398e)
     - +20.4
     - 0
     - +7.8 FF
     -
     - drc passes
     - SIGNOFF OPEN (not signed off), 28 pass: slack, clocks, ir (1.089% VDD, 1.238% VSS), routing, lvs, drc, mutants, bench, coverage and goals pass; electrical open (1,712 pins at SS, 1,457 at TT, 1,417 at FF; worst 632 ps, as top-signoff-6); record written (setup 0.020357 ns, hold 0.007848 ns, 177.02 mW)
   * - slice-b0-10
     - ``dcp_slice``
     - B0 first round on slice-eco-7, the slice routed globally again (make, 8 threads, 1 h 48 min; flow of commit 9d8398e)
     - -3.8
     -
     - +1.0 FF
     -
     - 0
     - touched 1,127 of 53,511 (2.11%, as slice-b0-7); 10 transitions over 95 ps; slice-b0-7 at six threads read +3.8 ps, -4.2 ps at FF and 57 transitions
   * - slice-b0-11
     - ``dcp_slice``
     - B0 second round on slice-b0-10, every wire cleared and routed from the first round's guides (15 threads, 51 min; flow of commit 9d8398e)
     - +0.5
     -
     - +3.4 FF
     -
     - 0
     - touched 135 of 54,590 (0.25%); one pin over 95 ps, place15997/A at 97.3 ps (the far load of net19592, routed to 16.7 fF), which repair_design left after repair as well; the script's gate stopped it (FLW-987), and its result was moved by hand to ``build/dcp_slice/b0/second/`` for the new last step; in a probe on it repair_design left that net alone at slew margins of 10% and 20% (20%: 1,407 buffers on other nets)
   * - slice-b0-12
     - ``dcp_slice``
     - B0 last step on slice-b0-11 (flow/eco/load_slew.tcl, first form, which kept every other wire; 14 threads), stopped
     - +0.5 (before)
     -
     - +3.4 FF (before)
     -
     - 1,321 after the first pass of the third start
     - one BUFx4 (pin_slew_120512) for place15997/A; the router stopped with DRT-1231 on u_cpl_queue.g_entry[3].stored[37] (SE) and u_entry_buffer.g_slot[1].stored_ways[31] (SI), untouched registers' scan pins, and started again each time with that net cleared (881 markers after the first pass, then 1,321); stopped after 37 min as not converging; the step now clears every wire and routes from the guides
   * - slice-b0-13
     - ``dcp_slice``
     - B0 last step on slice-b0-11 (flow/eco/load_slew.tcl as committed in d5e74b3: every wire cleared; make, 11 threads, 60 min)
     - -0.1
     - -0.1
     - -6.7 FF (5 endpoints)
     -
     - 0
     - one BUFx4 for place15997/A; one net had no routing guide, so the script routed the whole slice globally again, and the new global route moved every net: 23 pins over 95 ps (worst place13383/A, 127.2 ps), setup -0.1 ps at SS, hold -6.7 ps at FF; the gate stopped it (FLW-1000) and kept ``dcp_slice_failed.odb``; the step needs the slice's guides kept, with only the unguided net routed globally
   * - slice-b0-14
     - ``dcp_slice``
     - B0 last step on slice-b0-11 (flow/eco/load_slew.tcl with the threshold-voltage swap; make, 8 threads, 77 s)
     - +0.5
     -
     - +3.4 FF
     -
     - 0 (not routed again)
     - the driver of net19592, wire19607, went from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL (same size and pins); place15997/A 97.3 to 93.1 ps at SS; no pin over 95 ps, no hold endpoint; the gate passed and the GDS was written
   * - slice-b0-signoff-3
     - ``dcp_slice``
     - ``signoff run --record`` on slice-b0-14 (5 threads, 25 min)
     - +0.5
     - 0
     - +3.4 FF
     -
     - drc passes
     - SIGNOFF PASS, 28 checks, among them frozen, equiv with A0, electrical (95 ps), slack (10 ps of hold uncertainty), lvs and drc; record written (setup 0.000467 ns, hold 0.003372 ns, 36.547 mW, cell area 8,409.5 um2)
   * - top-b0-2
     - ``dcp_top``
     - B0 first round on top-eco-6 and the B0 slice's views (slice-b0-14), slew margin 5%, clock tree frozen, gate off (make, 10 threads, 1 h 30 min; flow of commit 27b5d96)
     - -11.5
     - -16.6
     - +4.9 FF
     -
     - 666 markers after 64 passes
     - +16.6 SS and -3.7 FF (15 endpoints) before repair; -14.3 after repair; touched 1,647 of 36,706 (4.49%: 1,555 added, 92 resized, 44 moved); 2,550 transitions over 95 ps, the hops; the router stopped on DRT-1231 at u_counters.count[4][14]/D and at u_snoop_tracker.snoop_entry[3][40]/SI, started again with those nets cleared, and stood at 666 markers (546 on M2, all in the top core; 507 within 2 um of a new cell in its row; 1,497 of the 1,555 new cells stand in the top core); the three setup misses share one select tree of R buffers from u_snoop_tracker.link_credits[0] into allocate_record; kept in ``build/dcp_top/b0/first/`` for the second step
   * - top-b0-3
     - ``dcp_top``
     - B0 second step on top-b0-2 (flow/eco/top_reroute.tcl: R to L swaps on the failing setup paths, every wire cleared and routed from the guides; make, 14 threads, 1,549 s; flow of commit bc9f8e6)
     - +12.9
     - 0
     - -0.3 FF (3 endpoints)
     -
     - 0 after eight passes
     - 25 cells from R to L (+11.5 ps before routing); touched with the first round 1,666 of 36,706 (4.54%); router peak 22.0 GB; the hold misses are the channel inputs ch2_dir_data[34], [10] and [39] into slice 2 through a hold buffer and the input buffer, both R; 2,612 transitions over 95 ps, the hops; figures in the flow's view
   * - top-b0-only-1
     - ``dcp_top``
     - ``signoff run --only slack,electrical`` on top-b0-3 (8 threads, 3 min; no sign-off)
     - +6.6
     - 0
     - +3.7 FF
     -
     -
     - slack passes 42 of 42 (setup 0.00661 ns, hold 0.00369 ns); electrical fails: 2,612 pins over 95 ps at SS, 1,864 at TT, 1,732 at FF, worst wire33448/A 632 ps; the A0 row dcp_top:electrical does not cover the B0 file's name, so dcp_top.b0:electrical was listed
   * - top-b0-signoff-1
     - ``dcp_top``
     - ``signoff run --record`` on top-b0-3 (12 threads), stopped after 14 min before drc, as the step was mended
     - +6.6
     - 0
     - +3.7 FF
     -
     - not reached
     - stopped before its verdict; passing: lock, size, structure, crossings, placement, parasitics, design, slack, corners, grid, rtl, frozen, bench, equiv, clocks, exceptions, constrained, routing, gatesim, coverage, power, ir, mutants; electrical open (dcp_top.b0:electrical); failing: sdc (the B0 file lacked the A0 file's func-mode budget for the scan ports, now added), macros (21 pins and the M5 obstructions of the slice's abstract in the database differ from the B0 slice's LEF) and lvs (the same 21 nets open at the slices' pins, e.g. slice_cpl_data[269] at u_slice3/cpl_data[35]); the step now swaps in the B0 slice's abstract
   * - top-b0-4
     - ``dcp_top``
     - B0 second step on top-b0-2 with the B0 slice's abstract swapped in (flow/eco/top_reroute.tcl of commit 619642f; make, 14 threads, 1,581 s)
     - +13.4
     - 0
     - +3.8 FF
     -
     - 0
     - as top-b0-3 up to routing (25 cells from R to L, 4.54% touched with the first round); the four slices on the abstract of slice-b0-14; no hold endpoint in the flow's view; 2,609 transitions over 95 ps, the hops; the GDS step then stopped on the abstract's copy, which lay in the DEF's folder (KLayout reads every LEF there: duplicate dcp_slice); the copy was moved by hand to ``abstract/`` as the script now does (commit c3cead0), the database stamped newer, and the GDS written; the database does not depend on the copy's folder. After top-b0-signoff-2 the slice master took its M5 body from the slice's full abstract, by the code that the script now runs after routing (commit 6b31e34), applied by hand to this database; wires, DEF and GDS are unchanged by it
   * - top-b0-signoff-2
     - ``dcp_top``
     - ``signoff run --record`` on top-b0-4 (14 threads), stopped after 13 min in drc, as the slice master lacked its M5 body
     - slack passes (figure not printed before the stop)
     -
     -
     -
     - not reached
     - stopped before its verdict; lvs (no open), sdc (with the scan ports' func-mode budget) and routing now pass, as do every other check but drc, which was not reached; electrical open (2,609 pins over 95 ps at SS, 1,860 at TT, 1,727 at FF); macros failed on one difference, the slice's M5 obstructions: the master was read from the pin-strip abstract, which leaves the body out, and the A0 top's database carries it
   * - top-b0-signoff-3
     - ``dcp_top``
     - ``signoff run --record``, every check, on top-b0-4 with the slice master's M5 body (14 threads, 41 min; drc 26 min; commit 6b31e34)
     - +6.3
     - 0
     - +3.8 FF
     -
     - drc passes
     - SIGNOFF OPEN (not signed off), 29 pass: slack, frozen (A0 ports, pins, order, outline, clock tree, logic), equiv with A0, macros, sdc, lvs, drc, routing, ir (1.094% VDD, 1.244% VSS), levels (the B0 slice's PASS) among them; electrical open (dcp_top.b0:electrical: 2,609 pins over 95 ps at SS, 1,860 at TT, 1,727 at FF, worst wire33448/A 632 ps); record written (setup 0.006258 ns, hold 0.003764 ns, 177.9 mW)
   * - top-b0-5
     - ``dcp_top``
     - the committed second step (flow/eco/top_reroute.tcl of commit 6b31e34) again on top-b0-2, into a folder of its own (make, 7 threads, 3,284 s)
     - +13.4
     - 0
     - +3.8 FF
     -
     - 0
     - a repeat of top-b0-4 without the hand steps: the abstract's copy in ``abstract/`` and the M5 body added by the script; its DEF equals top-b0-4's byte for byte, so the database that top-b0-signoff-3 judged is the one the committed flow makes; 2,609 transitions over 95 ps, the hops
   * - slice-route-7
     - ``dcp_slice``
     - the slice on the present RTL (every update into the writeback queue, five-entry request queue; commit 1be29cb's slice files) from the committed files on a new machine, through detailed route and extraction (make slice-final, 10 threads on cores 5 to 14; placement +32.8 ps, after the tree +15.8 ps, after global route +7.5 ps; detailed route 2 h 48 min beside the landing test and bench runs, 22.8 GB peak, three stubborn markers cleared in its 8th iteration)
     - +7.0
     - 0
     - +32.7 SS, +5.4 FF
     - 0
     - 0
     - 47,140 cells at synthesis, 53,984 after global route (SLVT 9.7%), 52%; hold buffers 1.03% of cell area; 27 transitions over 125 ps before the ECO
   * - top-place-42
     - ``dcp_top``
     - the top on the present RTL (two request classes on ``mesh_req_``) and constraints (scan pins at the mesh budget in func), placed on slice-route-7's placed views (make top-place, 5 threads)
     - +1.5
     - 0
     -
     -
     -
     - 26,486 cells at synthesis, 31,141 placed; the worst paths run from slice 3's reset register into the slice and its channel outputs; no scan path among the ten worst; 1,203 slew violations (1,033 in top-place-41)
   * - slice-eco-8
     - ``dcp_slice``
     - A0 ECO on slice-route-7 (make slice-final, 12 threads on cores 3 to 14, 8,759 s; a first start had been stopped in its reroute): every wire cleared and routed from the guides, no marker after the 8th pass, 26.3 GB peak
     - +0.8
     - 0
     - +4.0 FF
     -
     - 0
     - 36 of 53,988 instances touched (34 buffers added, 2 resized); no transition over 125 ps; one clock leaf at 63.9 ps at TT (slice-signoff-10); ``make metrics-slice`` on it: SLVT 10.12% of 51,892 cells, hold buffers 1.04% of cell area, core 1.500:1 at 52.2%, clock insertion 352.9 ps at SS
   * - slice-signoff-10
     - ``dcp_slice``
     - ``signoff run --record`` on slice-eco-8, func and shift, SS, TT and FF (4 threads on cores 11 to 14, 60 min; commit ba9bc4a)
     - +0.8
     - 0
     - +4.0 FF
     -
     - 0
     - SIGNOFF FAIL (not signed off), 26 pass, clocks fails: 8 of 11,055 clock pins over 60 ps at TT, worst 63.9 ps at u_read_table.g_entry[31].stored_ids[7] (one leaf of 17 registers behind a BUFx12f, 81 um of wire); 36.4 mW; figures written to runs/signoff.csv
   * - top-cts-18
     - ``dcp_top``
     - clock tree on slice-eco-8's views, after top-place-42 (make top-global-route, 8 threads on cores 3 to 10, 639 s)
     - +17.1
     - 0
     - +25.2 SS, -14.7 FF
     -
     -
     - 1,246 slew violations after repair; the far leaves' mean arrival 664.3 ps at SS, 322.2 ps at FF
   * - top-global-route-17
     - ``dcp_top``
     - global route of top-cts-18 (8 threads), stopped by the router after the hold repair (GRT-0116, about 70 min); no database written
     - -38.3
     -
     - +10.1 FF
     - 0 in the first route
     -
     - before repair -161.9 ps at SS and -56.2 ps of hold at FF; repair_design put 2,727 buffers on 2,029 nets, of which legalization took 2,256 out of chains beside the slices; setup repair left 6 endpoints (worst ch3_rd_valid); 151 hold buffers, after which the incremental route ended congested
   * - slice-clock-1
     - ``dcp_slice``
     - clock-leaf step on slice-eco-8 in its first form, which kept the other wires (13 threads), stopped in the router's second pass
     -
     -
     -
     -
     - 430
     - one leaf split, 9 registers kept and 8 on the new buffer; 430 markers after the router's first pass over the whole slice (20 min), 422 a third into its second
   * - slice-clock-2
     - ``dcp_slice``
     - clock-leaf step in its present form on slice-eco-8 (3 threads), stopped as its full route began
     -
     -
     -
     -
     -
     - the same leaf split; every net had a guide after the incremental global route (a first start of this form, with the route started after the split, stopped on the new leaf without a guide, FLW-1041); wires of all 52,004 routed nets cleared

Records:

- slice_sizing.rst: the first synthesis and the choice of ``CT_ENTRIES``
- top_placement.rst: the top's port paths and its congestion over the slices
- top_scan_and_link.rst: scan at the top, the link registers in the west band and M6 over the slices
- slice_full_pass.rst: the slice's first route, GDS and sign-off run
- slice_merged_route.rst: the merged slice's route and sign-off run
- top_clock_tree.rst: the top's far clock leaves, the link stages and the first route
- top_north_band.rst: repeaters out of the north band, and the top's first detailed route
- top_chains.rst: hops off the bands' edges, and chains collapsed in the channels
- top_abstract.rst: the top rebuilt on the current slice abstract, register names kept in synthesis, the grid over the register files, and the slice's B0
- top_strip_and_band.rst: the rebuild on a new machine, the slice's pin strip in its abstract, and the hops over the slices (a spacing rule, repeaters in the south band)
- top_eco.rst: the top rebuilt on the slice's pin strip, the top's A0 ECO, and B0's first round on the slice
- top_grid_and_chains.rst: the top on the trimmed grid, its far clock chains, its first whole sign-off after the ECO, and B0 on the slice
- stale_fill_and_remote_path.rst: the stale-fill and remote-path mends, their bench cases, the top's synthesis per form, and the slice laid out again
- slice_clock_leaf.rst: the slice's A0 ECO and sign-off on the present RTL, its long clock leaf, and the top's tree and global route on it
- b0_and_flat_timing.rst: the top's whole sign-off on its ECO result, flat timing with the SPEF joined at the slice pins, the obstruction the ECO never lifted, and B0 at both levels
