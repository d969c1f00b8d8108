The top on the trimmed grid, its far clock chains, and B0 on the slice
=====================================================================

The top on the trimmed grid
---------------------------

The top was rebuilt from its grid stage on the grid whose M5 straps stop at
the slices' edges (commit b589593), with placement at six threads and the
later stages at eight, as in runs/top_eco.rst.

- Placement (top-place-38, 223 s) repeats top-place-32 and top-place-37:
  +114.2 ps, 29,756 cells, 1,033 transition violations, HPWL 713,017 um.
- Clock tree (top-cts-14, 366 s): the figures of top-cts-13 (-9.8 ps after
  repair, hold +23.0 ps at SS and -7.2 ps at FF, 1,050 transitions).
- Global route (top-global-route-13, 38 min): -87.5 ps before repair, +12.5
  ps after it, hold +30.3 ps at SS and +10.1 ps at FF, no overflow, 1,872
  transition violations.
- Detailed route (top-route-5, 35.5 min, 18.5 GB peak): no marker.
- Extraction (top-finish-2): -98.7 ps at SS (TNS -8,691 ps), hold +30.8 ps
  at SS and -29.7 ps at FF (72 endpoints), 1,906 transition violations. The
  worst paths run from slice 3's outputs over slice 2 into the snoop
  tracker's entries.

The far clock chains
--------------------

After routing, the 61 registers on port paths that hang on slice 0's far
clock chain (the link registers in the west band and the slice 0 reset
register) read 154 ps late at SS and 107 ps at FF against the mean of the
port registers (a probe of top-eco-3's database), where sign-off allows
55.6 ps (top-signoff-2: 61 of 349 over). The tree stage had chosen the
chain's length (10 buffers) on placement estimates, with its buffers on the
line from slice 0's clock pin to the west band. The legalizer put four of
them in the west band and six in the channel beside slice 0, so one stage
spans the slice (185 um), and the slice 0 reset register in that channel
hangs on a leaf fed from the chain's end in the west band, so its clock
crosses the slice twice.

The top's ECO now shortens such chains on the extracted parasitics before
any repair (doc/eco.rst). On top-eco-3's database the script's choice was 7
of 10 buffers, for a predicted worst of 46.2 ps from the mean (a probe that
stopped before routing). The ECO's later repair then stood at -48.4 ps,
where top-eco-3's had stood at -48.7 ps.

- top-eco-4 (the make stage on top-finish-2, commit bfdd8f6, eight threads,
  37 min, 21.2 GB peak): 7 of 10 buffers of the chain removed (208.5 ps
  earlier at SS, 106.9 ps at FF, 48.9 ps predicted), 667 of 36,321
  instances touched (1.84%), no router marker. In the script's own
  extraction: setup -1.9 ps at SS (TNS -1.9 ps), hold +30.6 ps at SS and
  +3.8 ps at FF, 1,724 transition violations. A probe of its database put
  the chain's registers at +0.2 ps (SS) and +27.8 ps (FF) on average from
  the mean, and the slice 0 reset register at +36.3 ps and +58.6 ps.

Sign-off on top-eco-4
---------------------

top-signoff-4 is the first whole sign-off run of an ECO result at the top
(eight threads; drc took 34 min, mutants 27 min). SIGNOFF FAIL, 22 checks
pass:

- routing, lvs and drc pass. Their rows in signoff/pending had nothing left
  under them and are removed: the pin strip and the trimmed grid cured the
  supply shorts, the short inside slice 0 and the 36 M5 bends.
- slack (open): setup -7.0 ps at SS, 3 of 11,194 endpoints, all link
  response inputs into the tracker's ``response_in_data``; hold passes at
  every corner (+6.7 ps). These inputs kept the 17 hold buffers each that
  the A0 flow gave them for a clock that came late; with the clock on time
  they cost setup while 93 ps of hold slack stood at FF.
- clocks (open): 1 of 349 port registers over the bar, the slice 0 reset
  register (``slice_rst_n[0]``): 59.6 ps at TT and 66.1 ps at FF against
  55.6 ps; SS passes. Before the ECO the spread was 187 ps at SS with 61
  registers over (top-signoff-2).
- electrical (open): 1,724 pins over the transition limit at SS, 1,465 at
  TT and 1,424 at FF, on the hops across the slices.
- ir (failed): 17.1% of drop on VDD and 11.3% on VSS at slice 3's supply
  node, against 1.5% (top-signoff-2: 1.08% and 1.23%). The trim of the
  grid over the slices had removed every shape inside a slice but the stacks
  onto the slices' own pins, including the M9 straps and the M8 to M9 vias
  there: over slice 3, 289 V8 vias and 17 M9 straps before the trim, 34 V8
  (in the bands) and no M9 strap after. The slices were then fed along M8
  from their edges, which the largest currents in the check's own current
  file show (13.5 mA on M8 at slice 3's west edge). The trim now keeps the
  M8 and M9 mesh (commit ee48fc3); at the grid stage the 289 vias and 17
  straps are back, and a probe of our own (OpenROAD's analyze_power_grid
  with each slice at 36.39 mW) reads 0.692 V at the slices' nodes, as on
  the grid before the trim (0.692 V), against 0.558 V to 0.654 V on the
  trimmed one.
- record (failed): setup and hold moved by more than 2% of the period from
  runs/signoff.csv (recorded -34.0 ps and -30.6 ps).

Hold buffers behind a shortened chain
-------------------------------------

For the slack above, the ECO now also removes hold buffers on the inputs of
the registers under a shortened chain (doc/eco.rst). On top-finish-2 it
chose 83 buffers on the nine link response inputs (a probe that stopped
before routing): the worst setup before repair rose to +45.4 ps in its
prediction, the response inputs read +81.8 ps to +84.4 ps after repair,
and the ECO's repair stood at -10.6 ps (top-eco-4: -12.4 ps).

B0 on the slice
---------------

- slice-b0-7: the first round (six threads, 1 h 50 min) on the slice's A0
  database, with the whole slice routed globally again: 1,127 of 53,511
  instances touched (2.11%), no router marker after its iterations, and
  +3.8 ps of setup at SS, -4.2 ps of hold at FF (4 endpoints, TNS -7.7 ps)
  and 57 transitions over 95 ps after extraction. The run stopped at its
  last statement (STA-0341, an incomplete command): the ECO script had been
  edited while the run was reading it, since OpenROAD reads its script as it
  goes. The database, SPEF, DEF and netlist had been written; the rename of
  the database to its final name, which the script would have done
  (``ECO_GATE=0``), was done by hand.
- The second round's first start was paused for memory while the top's ECO
  routed, and died of the hang-up signal that a stopped process in an
  orphaned process group receives; it was started again.

The ECO script is an input of the slice's A0 final stage. Its changes in
this landing (the far chain step, under ``ECO_LEVEL=dcp_top``) act only at
the top, so the slice's A0 database (slice-eco-5) was kept and its stage
stamp written again by hand on this machine, as in runs/top_eco.rst.

- slice-b0-8: the second round on slice-b0-7's database and SPEF, keeping
  its wires (six threads). Repair touched 276 of 54,590 instances (0.51%)
  and left, in the estimate, +7.4 ps of setup, +5.1 ps of hold at FF and no
  transition over 95 ps. Its router stopped three times on DRT-1231, on
  pins of untouched registers (the scan inputs of
  ``u_req_fifo.g_entry[1].stored[61]`` and ``u_cpl_queue.g_entry[2].stored[74]``
  and the scan enable of ``u_conflict_table.replay_pending[14]``); each time
  the script destroyed that net's wires and the router began a full route
  again (2,308, 2,840 and 3,381 markers after the first pass). It was
  stopped in the fourth route (1,604 markers) after 2 h 20 min, to leave
  memory for the top's ECO. No B0 layout stands; a router that keeps the
  wires of the whole slice does not converge here, as in the A0 slice ECO
  trials (runs/top_eco.rst), so the second round needs the pins' access
  checked before routing, or the first round's margins wide enough that
  no second round is needed.

The top on the mended grid
--------------------------

With the grid's M8 and M9 mesh kept over the slices (commit ee48fc3), the
top was built again from placement: top-place-39, top-cts-15 and
top-global-route-14 repeat the figures of top-place-38, top-cts-14 and
top-global-route-13 (the mesh above M7 does not reach the placer or the
router's signal layers); top-route-6 ended with no marker (42 min beside
other runs), and top-finish-3 reads -95.5 ps at SS (TNS -8,141 ps), hold
+30.8 ps at SS and -28.7 ps at FF (66 endpoints), 1,892 transition
violations.

Its ECO (top-eco-5, the make stage with the chain, leaf and hold-buffer
steps) chose 7 of 10 chain buffers, a new feed for the slice 0 reset
register's leaf through 5 buffers (23.7 ps from the mean predicted, from
47.3 ps) and 83 hold buffers on the link response inputs (setup +43.8 ps
before repair in its prediction). After repair it stood at -12.3 ps of
setup, +5.0 ps of hold at FF and 1,708 transition violations (estimates),
and touched 580 of 36,321 instances (1.60%: 377 added, 113 resized, 23
moved, 90 removed).

top-eco-5 routed with no router marker (41 min, 22.2 GB) and read, in the
script's own extraction, +10.4 ps of setup at SS (TNS 0), hold +29.8 ps at
SS and +4.7 ps at FF, and 1,712 transition violations.

Sign-off on top-eco-5 (top-signoff-5) ran with ``--record`` and ``--only``
every check but drc, mutants, bench and coverage (drc and mutants took 34
and 27 minutes in top-signoff-4, where both passed, and the bench and
coverage judge the RTL, which has not changed), so its verdict is partial:

- slack passes at every corner in both modes: setup +10.4 ps at SS, hold
  +7.8 ps at FF.
- clocks pass: the port registers lie within 44.7 ps of their mean.
- ir passes: 1.238% (8.7 mV) on the mended grid.
- routing, lvs, grid, equiv, rtl, gatesim, power and the constraint checks
  pass.
- electrical stays open: 1,712 pins over the transition limit at SS, 1,457
  at TT and 1,417 at FF, on the hops across the slices.
- goals failed only because the bench figures that it reads were not
  measured in this run.

Own checks on top-eco-5: scan shift passes through the top's 17 chains
(48,789 registers, 330 s); ``make metrics-top`` fails only on the top
core's utilization (41.7%), with hold buffers at 2.31% of cell area (865)
and clk insertion 581.5 ps; flat timing reads -72.3 ps of setup at SS and
-30.6 ps of hold at FF (-16.7 ps at SS).
