Top placement: port paths and congestion over the slices
========================================================

The first top placement (run top-place-1) missed by 84.7 ps at SS. The worst
path ended at the link response credit register in the west band, 400 um from
the snoop tracker in the top core::

    endpoint  u_snoop_tracker.link_rsp_credit (west-edge port register)
    slack     -84.7 ps, TNS -95.2 ps

The tracker decided the credit from its 8-entry response buffer through a
128:1 identifier mux, and the west-band register then had only the wire left.
We moved the "identifier in use" check to the arrival of each response, kept
it as a flag per buffer entry, and let ``link_snp_data`` load in every cycle
with no enable. Latency did not change. Run top-place-2 gave -32.1 ps, and the
path left the worst list after the RTL change.

A trial global route of run top-place-3 showed 38,107 overflows, almost all on
M6 over slices 1 and 2 next to the top core and in the north band above them.
The global router treats M6 over a slice as a transition layer, because the
slice blocks M5, and halves its tracks there. The placement's wire model
(the platform's 32 ohm/um) also gave 10,700 repair buffers, 7,600 of them in
the 4 um north band. Run top-place-4 took its wire model from M4 to M7, which
brought placement slack to -4.5 ps and overflow to 12,565.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - trial route WNS (ps)
     - overflow
   * - top-place-3
     - -97.3
     - -306.9
     - 38,107
   * - top-place-4
     - -4.5
     - -448.7
     - 12,565
   * - top-place-5
     - -16.5
     - -710.7
     - 28,905

Run top-place-5 took the slice's views from a later placed slice and left 104
slew violations: ``scan_en`` and ``test_mode`` to the four slices (the
functional SDC holds them at 0, so repair skipped them), and long buses over
slices 1 and 2 whose first repeaters fell over the slices and were pushed to
the bands by legalization. The place stage now frees the two test inputs for
repair and repairs slew and setup again on the legal placement.

The input side then failed (run top-place-9, -133.9 ps): the link response
register fed the identifier lookup in the same cycle as 370 um of wire to the
tracker. A second register in the top core now takes each response before the
lookup. Fencing all link registers into the west band stopped legalization
(DPL-0036), because the band's port buffers and repeaters had nowhere to go.
Run top-place-12 fences them into a 4.8 x 14.6 um region in the west half of
the channel between slices 0 and 1 and gives +3.5 ps, TNS 0, with one slew
violation left on ``scan_out[4]`` (126.2 ps).

Open: the buses to slices 0 and 3 cross slices 1 and 2 on M6 and M7 with too
few tracks at the inner edges. The top has not been routed. This is the first
problem of the next pass, ahead of the clock tree.
