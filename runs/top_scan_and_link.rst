Top placement with scan, link registers in the west band
========================================================

The top's registers had no scan until this pass. The place stage now swaps
every plain register for its SDFH twin and stitches 17 chains after global
placement (``flow/dcp_top/scan.tcl``). The first placement with scan (run
top-place-13) lost the +3.5 ps of run top-place-12::

    u_snoop_tracker.link_snp_data[34] -> link_snp_data[34]   -30.4 ps
    setup WNS -30.4 ps, TNS -30.8 ps, 6 slew violations

Its trial global route read -199.3 ps with 21,637 overflows, 16,136 of them on
M6, all within 20 um of the north edge and within 150 um of the top core.
The link port registers sat in channel 0-1, 190 um from the west edge, and
the wire to the pins crosses slice 0, where no repeater can stand. The
detours of the congested route made that crossing slower still.

We moved the fence for the link port registers to the west band, west of the
band's taps (3.1 x 22.4 um), so the 610 ps port budget covers only the band
and the crossing runs between registers. Run top-place-14 then showed two new
causes::

    u_snoop_tracker.slice_credit_count[3][2] -> u_snoop_tracker.link_rsp_credit   -65.7 ps
    u_snoop_tracker.link_snp_data[21] -> u_completion_arbiter.slice_entry[3][69]/SI   -53.4 ps

The response credit is decided in the top core and then crossed 380 um to
the port register. The tracker now registers the credit in the top core
first, so credits return one cycle later. The second path is a scan hop: the
SI pins are timed in ``func`` too, and the serpentine order walked rows of
2 um across the whole share, so some hops spanned the strip. The chains are
now walked in 2 um columns from the outer end of each share towards the scan
ports at the edges of the top core. Chains 0 to 7 share the registers west of
the top core's middle and end at its west edge, chains 8 to 15 the rest, and
the outer slices' chains take the outer shares.

Run top-place-15 was left with one path::

    slice_rst_n[0] -> ch0_dir_ready   -48.6 ps

Synthesis merges the four per-slice reset registers of the RTL into one,
which then gates every channel's ports across the strip. A Yosys ``keep``
attribute does not stop the merge. The place stage splits the register again,
one per slice under the RTL's names, each taking its slice's reset pin and
its own channel's three port gates.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - slew violations
   * - top-place-12
     - no scan, link registers in channel 0-1
     - +3.5
     - 0
     - 1
   * - top-place-13
     - scan swapped and stitched
     - -30.4
     - -30.8
     - 6
   * - top-place-14
     - link registers in the west band
     - -65.7
     - -180.3
     - 4
   * - top-place-15
     - credit register, scan chains by column
     - -48.6
     - -48.6
     - 9
   * - top-place-16
     - slice reset register split
     - +6.8
     - 0
     - 0

All figures are at SS with ideal clocks and the slices' placement views, so
they are estimates.

M6 over the slices
------------------

The trial global routes overflowed on M6 near the top core, and the router
reported only about half of M6's tracks over the slices. We probed the
router's resources on the strip with the slices alone and each variant of
the slice abstract (``GRT-0053``, original resources)::

    abstract                                   M5          M6
    full (M1 to M5 obstructed)                945,822   1,800,405
    M5 obstruction inset or split in strips   ~950,000  ~1,800,000
    no M5 obstruction                       2,352,356   3,110,835
    no M5 obstruction, top blockage on M5     926,047   3,110,835

The global router halves the layer above a macro's highest obstruction,
whatever its shape, although nothing of the slice lies on M6. The top now
reads a copy of the abstract without the M5 obstruction, blocks M5 over each
slice with its own blockages (short of the pin strip at the slice's north
edge), and puts the M5 obstruction back into the master at finish, so the
final database carries the hand-off abstract. M6 and M7 keep a 10% reserve,
since the top has no straps on them.

.. list-table::
   :header-rows: 1

   * - run
     - trial global route
     - overflow
     - M6 overflow
     - WNS (ps)
   * - top-place-13
     - 10 rounds, 25% reserve, full abstract
     - 21,637
     - 16,136
     - -199.3
   * - top-place-16
     - 30 rounds, 10% reserve on M6 and M7, M5 as blockage
     - 211
     - 71
     - -237.0

The 211 overflows left lie at the north edge just east of the top core. The
worst paths of the second trial are the synchronized reset to the registers
in the west band and the counters (-237.0 ps), and the 380 um from the
allocation registers in the top core to the link port registers in the west
band (-127.4 ps), which cross slice 0 with no repeater. Both run between
registers in one cycle, and an RTL stage on each is the fix we expect to
need.
