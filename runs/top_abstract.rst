Top: the slice abstract, the register names and the grid
========================================================

The top's first sign-off run (top-signoff-1) failed lvs at 1,789 slice pins,
routing and drc on M5 along the slices' north edges, and macros in 584
places. All four had one cause. The top's floorplan and placement read the
views of the slice that the make rule had written once, from the slice's
placement of an earlier floorplan (180.36 by 120.96 um, with its pins in
another order), and wrote them again only when they were missing. The
stages from the clock tree on read the routed slice's views (181.98 by
122.04 um), but the database kept the master it was floorplanned with. The
top was therefore routed to pins that the slice no longer has::

    check_slice_abstract: size 180.36 by 120.96, LEF 181.98 by 122.04
    check_slice_abstract: pin cpl_data[0] at 136848 120876 136872 120960, LEF 138.672 121.956 138.696 122.04

The M5 markers at y = 126.6 um were the old slice's north edge (5.67 um plus
120.96 um), 1.08 um inside the real one.

Changes
-------

- The floorplan stage now depends on the slice views written from the
  slice's latest stage before its clock tree, and those are written again
  whenever that database changes (mk/flow_top.mk). The early and routed
  abstracts of the current slice agree pin for pin.
- The clock-tree stage compares the slice master in the database with the
  routed slice's abstract (size and every signal pin's shape) and stops on
  any difference (check_slice_abstract in flow/dcp_top/checks.tcl). On the
  database of run top-place-29 it stopped with 571 differences, and on the
  new floorplan it passes with 573 pins.
- The M8 straps are 0.6 um wide instead of 0.96 um, in pairs at half the
  pitch. The stacked via from the M5 straps leaves an M6 pad as tall as the
  M8 strap is wide, and M6 may be at most 0.64 um wide (M6.W.2, 781 markers
  in top-signoff-1). The pads are now 0.578 and 0.600 um.
- The register files get M5 straps of their own at a pitch of 1.8 um, joined
  to their M4 rails and to M8 (five pairs over each, against one or two of
  the top's 5.4 um straps). A static solve of the grid stage with 7 mW in
  each register file and nothing else read 2.00% on the old grid (sign-off:
  1.93%) and 0.71% on the new one.
- Top synthesis maps memories to registers in its canonicalization step and
  runs without FSM recoding. The synthesis script had widened the counter
  arrays to two words of 128 bits (`count[1][32]`), folded the tracker's
  read pointers into synchronous read ports (a register named `_44580_`),
  and recoded the AHB slave's state to one-hot. On the synthesized netlist
  the rtl check pairs these by structure, but once scan flops and buffers
  are in, 345 of 4,819 registers failed to pair. With the change the
  placed top passes rtl with 4,971 of 4,971 registers. Cells 25,159 to
  25,129 at synthesis, area +0.10%.
- The configuration lists the top's 70 crossings in seven entries (four
  handshake synchronizers each way, the data of the handshakes as qualified
  buses held by the sending half, and three reset synchronizers in func
  mode), and names the 22 unread ahb_hwdata bits one by one.

Runs
----

A first rebuild with the old synthesis (top-place-30, top-cts-10) showed the
new floorplan and grid to be sound and was stopped in its global-route
repair to free the cores for the rebuild with the register names kept.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - slew violations
     - cells
   * - top-final-1
     - routed and extracted, old abstract (earlier landing)
     - -59.9
     - -3,064
     - +35.7 / -23.7
     - 1,829
     - 30,760
   * - top-place-31
     - placement
     - +114.2
     - 0
     -
     - 1,033
     - 29,756
   * - top-cts-11
     - clock tree and repair
     - -9.9
     - -9.9
     - +23.0 / -7.3
     - 1,049
     -
   * - top-global-route-11
     - global route and repair, no overflow
     - -1.5
     - -1.5
     - +29.7 / +10.1
     - 1,779
     -
   * - top-final-2
     - routed (no router marker) and extracted
     - -31.4
     - -1,022
     - +31.8 / -34.0
     - 1,819
     -

Sign-off
--------

``signoff run`` on top-final-2 (top-signoff-2, func and shift, SS, TT and
FF, seven threads, 66 min, most of it in drc and mutants) gives SIGNOFF FAIL
with 19 checks passing. Against top-signoff-1:

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-1
     - top-signoff-2
   * - rtl
     - 424 of 4,877 registers differ
     - every register paired and proved
   * - lvs
     - 1,789 opens, 2 shorts
     - no open, 3 shorts
   * - macros
     - 584 differences
     - pass
   * - routing
     - 270 M5 markers at y = 126.6 um, 7 supply shorts
     - 300 M5 markers at y = 127.6 to 127.7 um, 8 supply shorts
   * - drc
     - 115 M5 bends, 4 M5 spacings, 781 M6 widths
     - 36 M5 bends over slice 2
   * - ir
     - 1.93% VDD, 1.88% VSS
     - 1.08% VDD, 1.23% VSS
   * - crossings, structure
     - 70 unlisted, 22 unlisted bits
     - pass
   * - levels
     - slice GDS not judged
     - pass (slice-signoff-6)
   * - slack
     - -59.9 ps setup, -18.4 ps hold at FF
     - -34.0 ps setup, -30.6 ps hold at FF
   * - electrical
     - 1,829 pins at SS
     - 1,819 pins at SS
   * - clocks (port registers)
     - 199 ps
     - 187 ps

rtl, macros, ir and levels fail only on their pending rows, which are
removed, and record on the figures of the earlier run, which runs/signoff.csv
now holds. With levels passing, power counts the four slices' own runs
(177 mW). The M5 markers at the north edges remain because the top's routers
see M5 open in a 0.3 um strip at each slice's north edge, where the slice
has wires of its own, while the restored abstract covers the strip.

Transitions
-----------

The transition misses were read from the routed DEF of top-final-2 against
the report of violating pins. Of 1,811 pins on nets:

- about 1,500 lie on nets whose only long wire is one M6 hop of 175 to
  200 um across a slice, with a median of about 190 ps;
- about 260 add more than 30 um of M3 (or M5) in a channel, because the
  hop's driver stands at another height than the chain that legalization
  placed, as in::

      net24938  M3 198.4,20.5 - 198.4,108.3   M6 198.4,20.0 - 385.4,20.0

- 22 run on M2 at y = 5.59 um, in the strip between the south band's last
  full row (4.59 um) and the slices (5.67 um), where no row stands and the
  global router's adjustment of the band did not reach, as in::

      net27691  M2 5.6,5.59 - 197.5,5.59   (621 ps at wire26853/A)

The worst pins (500 to 690 ps) combine a hop with a long channel run.
Halving the hop with a repeater under the middle of each slice, where the
south band's rows run, would bring a 190 ps hop to about 60 ps by the
square of its length. That step was written into the top's legalization as
a trial (buffers over the middle 40% of a slice go to the south band under
it, and their chains take the lowest heights), but its first global route
stopped on a script error in the new lines and the second was stopped to
free the cores for this landing, so it has not been judged.

Slice B0
--------

The first round of the B0 script on the signed-off A0 slice (slice-b0-1)
touched 1,123 of 53,511 instances (1,079 added, 44 resized), met every B0
figure in the estimate (setup +6.6 ps, hold +5.0 ps, no transition over
95 ps), cleared every wire and routed the slice again with no marker. After
extraction it read -3.8 ps of setup (a clock-gate enable) and 10 pins over
95 ps (two at 121.0 ps). The script now keeps such a result as a first
round and repairs it in a second that keeps the wires. The second round
touched 136 instances and met the figures in the estimate (setup +5.4 ps,
hold +5.1 ps, one transition left), but its router stopped once with
DRT-1231 on a scan input, and after clearing that net it worked through
the whole slice again; it was stopped at 1,034 markers in its third pass.

Note that the B0 script is an input of the slice's A0 final stage. An edit
to it started the A0 ECO again, which deleted the A0 database and GDS
before it was stopped. The database was restored byte for byte from the
sign-off run's copy (its SHA-256 equals the one that slice-signoff-5
recorded), the GDS was written again from the same DEF, and
slice-signoff-6 signed that GDS off.

Not run
-------

- A post-route ECO on the top, and B0 at the top.
- The band trial's global route (see Transitions).

Project checks on top-final-2: scan shift passes through 17 chains (48,789
registers with the slices). ``make metrics-top`` fails on the top core's
utilization (41.5% against 30% +/- 5) and on the hclk skew and insertion
(138 of 142 hclk pins reached); SLVT 0%, hold buffers 2.31%, channels
11.99 um, clk insertion 734.3 ps at SS. Flat timing reads -82.5 ps of setup
(44 endpoints) and -49.9 ps of hold (198) at SS, and +254.3 ps and -28.9 ps
(146) at FF.
