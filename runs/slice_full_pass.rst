Slice: first route, GDS and sign-off run
========================================

The slice went from its global-route database to GDS on the RTL of commit
b9a3607 (before the protocol rules were merged), with the flow's own stages
and seven router threads.

The first detailed route (run slice-route-1) ran all 64 iterations and left
two violations, then stopped in fill::

    [ERROR DPL-0050] No fillers found for LVTN.

The fill step named only RVT fillers, and each Vt's implant needs its own. The
stage now names the fillers of every Vt in use, and writes the routed
database before fill so that a later failure does not cost the routing. The
second route (run slice-route-2) repeated the first, as it should at a fixed
thread count: 1 h 46 min, 17.8 GB, two violations left, both M4 spacing at
the meeting point of the two stacked SRAMs of a column::

    violation type: Metal Spacing  (17.776, 60.384) - (17.800, 60.432) on M4
    violation type: Metal Spacing  (162.560, 60.384) - (162.584, 60.432) on M4

They sit where the pin edges of the upper and lower way meet, on both
columns alike, so the floorplan's gap between stacked ways is the first
thing to check before an ECO route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
     - notes
   * - global route and repair
     - +11.7
     - +31.2 / +6.4
     - 0 overflow
   * - routed, extracted (OpenRCX)
     - +18.9
     - +28.1 / +4.8
     - 0 slew and capacitance violations

Cells: 52,193 (RVT 41,694, LVT 6,000, SLVT 4,499), 8,179 um2 of cells, 52%
of the core. The project's checks on the final database: ``metrics-slice``
passes (SLVT 8.98% of logic cells, hold buffers 1.00% of cell area, core
1.500:1, 51.9%; clock skew 31.8 ps from the mean, insertion 328.0 ps at SS),
and ``scan-shift-slice`` passes its four chains (2,720, 2,720, 2,720 and
2,721 registers, 85 s).

The first whole ``signoff run`` of the slice (on this database, with
commit b9a3607's RTL) ended SIGNOFF FAIL with 24 checks passing, among them
equiv, lvs, drc, slack (36 of 36 items: both modes at SS, TT and FF),
gatesim, coverage, mutants (86.7% and 80%), power (35.8 mW) and ir (0.196%,
1.4 mV, against the slice's 1.0%). Four failed::

    structure  unread_input: rsp_data[55], rsp_data[72], rsp_data[73]
    clocks     slew/func/TT: 67.132 ps (at most 60), 10 of 10881 pins over
    routing    rules/Metal_Spacing/M4: 2
    record     runs/signoff.csv has no row for dcp_slice

The three response bits are the snoop type bit and the two line address bits
that select the channel, which the slice never needs; they now stand under
``[[allow]]`` with that reason, and the structure check passes. The clock
slew misses the sign-off's 60 ps at TT on 10 pins while the SDC's 75 ps holds
at SS, so the tree's leaves need more drive. The record waits for the merged
slice's first full run. Sign-off's own figures agree with the flow's: setup
+18.9 ps, hold +4.8 ps, clock latency 273 ps at SS, skew 56.8 ps, clock slew
67.1 ps.

All timing figures rest on the SRAMs' typical-only views and are estimates.
