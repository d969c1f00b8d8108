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

Records:

- slice_sizing.rst: the first synthesis and the choice of ``CT_ENTRIES``
- top_placement.rst: the top's port paths and its congestion over the slices
