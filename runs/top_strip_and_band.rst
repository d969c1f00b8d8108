Rebuild, the slice's pin strip, and the hops over the slices
============================================================

Rebuild
-------

Every result was rebuilt from the committed files on a new machine, with
the thread counts of the earlier runs (eight for the slice, six for the
top). The slice's route (slice-route-4) gave the figures of slice-route-3
to the tenth of a picosecond: +15.5 ps setup, +30.8 ps hold at SS and
+6.8 ps at FF, no router marker. It took 40 minutes where slice-route-3 took
87. The A0 ECO on it (slice-eco-5) touched the same 25 instances as
slice-eco-4 and ended at the same +13.9 ps of setup, +4.9 ps of hold at FF
and no transition over the limit (2 h 27 min at eight threads, beside the
top's trials).

A second make run then found the ECO stage's input stamp changed, because
make writes every stage's stamp when it starts and the ECO script had been
edited (in its top-level part only) while the first run waited for the
route; it removed the ECO's database and started the ECO again. That run
was stopped, and the database was read back from the DEF that the first
ECO run had written beside it (same 51,419 nets; 400,337 instances with
fill). Its log was overwritten; the figures above are the ones it printed.
The sign-off run slice-signoff-7 judges that database and a GDS written
again from the same DEF. The top's placement (top-place-32) gave the figures of top-place-31:
+114.2 ps, 29,756 cells and 1,033 transition violations.

The slice's pin strip
---------------------

The top reaches the slice's north-edge pins on M5 through a strip of
0.3 um along that edge, which it leaves open when it blocks M5 over each
slice. The slice abstract from ``write_abstract_lef -bloat_occupied_layers``
covered the whole slice, pins included, with one M5 obstruction, and the top
put that obstruction back at its finish stage. Every top wire that reached a
pin therefore overlapped it (280 of the 300 M5 markers of top-signoff-2),
and the top's routers, which had seen the strip empty, laid wires against
the slice's own M5 wires in it (3 lvs shorts).

Changes:

- The slice abstract's M5 obstruction ends at the strip. Inside the strip
  the abstract carries the slice's real M5 shapes from its routed database:
  the wire segments of a pin's own net become further shapes of that pin,
  and every other net's segments and every via's outline become
  obstructions (flow/dcp_slice/abstract.tcl). On the slice's finish
  database this gave 457 pin shapes and 76 obstructions; on the placed
  slice, which has no wires, none.
- The top's master comes in with the floorplan from the placed slice's
  views, so the clock-tree stage adds the routed abstract's strip shapes
  to it (load_slice_strip in flow/dcp_top/checks.tcl), and refuses a master
  that already has M5 obstructions; a second load on the same database was
  refused in a test.
- The top's finish stage puts back only the body of the obstruction, up to
  the strip, and the top's ECO lifts only that body.

Not yet run: a top route and sign-off with the new abstract, which needs
the rebuilt slice's final views.

Spaced hops (probe)
-------------------

The extraction rules give single-width M6 about 0.12 fF/um of coupling to
each neighbour at the minimum spacing of 32 nm and 0.05 fF/um at 96 nm, so
a hop run three spacings clear of its neighbours would have about half the
capacitance. A non-default rule with that spacing on M6 and M7 costs two
tracks a net. Set on every net whose pins span 120 um or more of one slice
(218, 508, 589 and 122 nets over slices 0 to 3), it did not fit (run
top-congestion-1): the global
router began dropping the rule on congested nets (448 nets after four
rounds of its recovery) and was stopped. Without overflow recovery, the
router's first pass read 21,546 overflows on M6 with the rule, against
5,674 without it (top-congestion-2), spread over the whole height of slices 1 and 2. Over
slice 2 the crossing nets alone would need 1,158 of its roughly 1,900 M6
tracks, beside 370 other nets and the rows under the M8 straps, whose via
stacks block M6. The rule was not kept.

Repeaters in the south band (probe)
-----------------------------------

The south band's rows run under every slice. In these trials the
legalization step sends a repeater that repair put in the middle 40% of a
slice down into the band at its own x, so that the hop over the slice is
cut in two, and the chains with such a repeater take the lowest heights,
two M6 tracks apart, so that the wire's detour to the band stays short
(flow/dcp_top/checks.tcl, with TOP_BAND_REPEATERS=1 the variant of
top-place-36; its placement from the committed script gave the same
figures). The figures are the placement stage's, with the placed slice's
views.

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - WNS (ps)
     - transition violations
     - HPWL (um)
     - cells
   * - top-place-32
     - landed flow (as top-place-31)
     - +114.2
     - 1,033
     - 713,017
     - 29,756
   * - top-place-33
     - every mid-slice repeater into the band; band chains lowest over every slice
     - +84.4
     - 467
     - 882,690
     - 31,511
   * - top-place-34
     - repeaters on the slice's own nets kept beside it; band chains lowest only over their band's slice
     - +86.6
     - 698
     - 844,790
     - 31,119
   * - top-place-35
     - as top-place-34, band chains lowest everywhere, and a second repeater where a low chain meets a slice pin more than 40 um away in height
     - +37.7
     - 553
     - 831,938
     - 31,635
   * - top-place-36
     - as top-place-33, with the second repeater of top-place-35
     - +59.7
     - 444
     - 889,910
     - 31,914

The band halves the transition violations at placement, for 25% more
wire and 7% more cells. What remains is mostly the rise from a band chain
to the slice pins on the north edge (slice 3's outputs into channel 2-3
first, up to 288 ps at placement), and nets of three pins that cross a
slice with a load on each side.

The clock-tree stage of top-place-36 (top-cts-12, on the views of the
slice's finish database, which differ from its final views only by the A0
ECO's 24 buffers) read -175.9 ps of setup at SS after repair (TNS
-14.5 ns), hold +22.5 ps at SS and -9.0 ps at FF, and 369 transition
violations, against -9.9 ps, +23.0 ps, -7.3 ps and 1,049 for the landed
flow (top-cts-11). The worst path runs from slice 3's completion data to
the arbiter through twelve BUFx24, two of them pin-height repeaters: the
chain's repeaters come back at every legalization, and each adds about
70 ps. The trial is therefore kept in the script but off by default
(TOP_BAND_REPEATERS unset), and the flow's placement with it off gives the
figures of top-place-32. Next: one pin-height repeater per chain, and the
chains' order over each slice taken from where they meet the slice pins.


Coupling at one end of a hop (probe, estimate)
----------------------------------------------

The extraction writes a hop's straight M6 run as one resistor and puts
its coupling capacitance on one of the resistor's end nodes, while the
ground capacitance is split between both. On net30813 (a BUFx24 in the top
core into an INVx5 at the far side of slice 1, 190 um between its pins) the
run is one resistor of 2,147 ohm, with 2.7 fF of ground capacitance at each
end and 28.3 fF of coupling on the far end only; sign-off reads 191.6 ps
at the inverter's input, where the driver's own output transition is 20 ps.

To learn whether this placement, rather than the hop itself, breaks the
limit, the timing run of sign-off's func mode at SS (top-signoff-7, on
top-eco-6) was repeated in OpenSTA on a copy of its SPEF in which half of
every coupling capacitance on an end node of a resistor above 500 ohm moves
to the resistor's other end (``scripts/spef_pi_probe.py``; 83,775 of the
coupling capacitances of 33,306 nets moved), and
``report_check_types -max_slew -violators`` was read on both.

.. list-table::
   :header-rows: 1

   * - parasitics
     - pins over 125 ps at SS
     - pins over 150 ps
     - worst (ps)
   * - sign-off's SPEF (top-signoff-7)
     - 1,712
     - 1,343
     - 632.4
   * - coupling split over each long resistor (estimate)
     - 1,406
     - 929
     - 489.1

The split lowers the over-limit transitions by a median of 34 ps and
leaves 1,406 pins over the limit, so the hops break it on their own: the
single-width M6 hop across a slice is too long for 125 ps at SS with any
placement of its capacitance. Of the 1,493 nets with a pin over the limit,
1,258 are driven by a BUFx24, and 1,051 of them are hops from one BUFx24
to the next. On those the median transition rises with the distance between
the pins from 187 ps (175 to 200 um) to 216 ps (200 to 225 um), 261 ps
(225 to 250 um) and 308 ps (250 to 275 um), all in sign-off's figures. The probe
changes nothing in the flow or in sign-off.
