Slice: route and sign-off of the merged RTL
============================================

The slice was taken from synthesis to GDS on the RTL with the protocol rules
merged (commit 8ac89f9 for the flow, RTL unchanged since), with eight router
threads. Two changes came from the first full run (slice_full_pass.rst).

- The two ways of each SRAM column stand 1.08 um apart. With the ways
  abutting, the router left an M4 spacing marker beside the pins at the
  seam of both columns.
- Leaf clusters of the clock tree are limited to 16 sinks within 30 um
  (were 20 within 40). The worst clock pins of the first run hung on
  BUFx12f leaves under the read table's clock gates, 19 sinks on long
  wires, and read 67.1 ps at TT against sign-off's 60 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
     - notes
   * - placement
     - +56.0
     - +32.7 (ideal clock)
     - 50,506 cells
   * - clock tree and repair
     - +11.5
     - +31.7 / +5.5
     - 0 slew violations
   * - global route and repair
     - +7.6
     - +37.2 / +10.0
     - 0 overflow, 0 slew violations
   * - routed, extracted (OpenRCX)
     - +15.5
     - +30.8 / +6.8
     - 0 router markers; 6 slew violations

The detailed route took 1 h 27 min at eight threads and peaked at 21.5 GB::

    [INFO DRT-0267] cpu time = 10:05:10, elapsed time = 01:26:53, memory = 18815.57 (MB), peak = 21455.62 (MB)
    route: 0 violations left by the router

Cells: 53,483 (RVT 42,049, LVT 6,537, SLVT 4,897, 9.2%), 52% of the core.

The whole ``signoff run`` (run slice-signoff-2, with ``--record``) ended
SIGNOFF FAIL with 24 checks passing. slack (36 of 36), drc, lvs, equiv, rtl,
gatesim, crossings, coverage, mutants, power (36.4 mW) and ir pass, and the
clock-pin slew at TT and the routing markers no longer fail. The figures are
in runs/signoff.csv. Setup slack is +15.5 ps and hold slack +6.0 ps. One
check failed on the design::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 6 pins over; worst u_entry_buffer.g_slot[2].u_gate.u_icg/SE 0.127 ns (at most 0.125)

The six pins are the test enables of the entry buffer's four clock gates and
one gate on the same scan-enable net. Global-route repair had left them
under 112.5 ps (its 10% margin), and the routed wire added the rest. The
three other failures were pending rows with nothing left under them
(routing, clocks, record), which are removed. The transitions are left to a
scripted ECO on the routed database.
