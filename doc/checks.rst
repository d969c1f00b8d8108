Campion-DCP project checks
==========================

The ``signoff`` command judges function, logic, timing, layout and the decks
of each level. We add the checks that it does not make, and ``make signoff``
runs them after it on the final databases of both levels, for A0 and for B0.
Each check prints
one PASS or FAIL line and fails when an input is missing or a figure cannot
be computed.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``scan-shift-slice``, ``scan-shift-top``
     - every scan chain of the laid-out netlist shifts a pattern through
   * - ``four-state``
     - no control output of either level is unknown after reset
   * - ``flat-timing``
     - setup and hold across the hierarchy, at SS and FF
   * - ``metrics-slice``, ``metrics-top``
     - SLVT share, hold-buffer area, utilization, aspect ratio, channel
       widths, clock skew and insertion delay
   * - ``scan-shift-slice-b0``, ``scan-shift-top-b0``, ``flat-timing-b0``,
       ``metrics-slice-b0``, ``metrics-top-b0``
     - the same checks on the B0 databases with the B0 SDCs, under
       build/checks/b0 and build/metrics/b0

Scan shift
----------

The check writes a netlist from the level's database, without taps, fill and
decaps, and traces every chain back from ``scan_out`` to ``scan_in`` through
buffers, inverters and the QN to SI links of the ``SDFH`` registers. At the
top, a chain that enters a slice continues through that slice's chain, so the
slice's database is read too. Each register's clock is traced to its port
through the tree and the clock gates. A chain fails when:

- one of its ports is unconnected, or it ends on a constant, an undriven net
  or another cell
- it holds no register, or a register that another chain holds
- it mixes ``clk`` and ``hclk`` registers, or holds one clocked on the falling
  edge
- its last register is the first stage of a ``dcp_sync_2ff`` or
  ``dcp_reset_sync`` instance

A scan register on no chain fails the check too. The netlist is then
simulated in Icarus with cell models built from the SS Liberty of all three
Vt, a functional model of the ICG cells and the SRAM models in models/. The
shift SDC gives the period (10 ns) and the inputs held by case analysis
(``scan_en`` and ``test_mode`` at 1). A B0 shift SDC is read through the A0
file that it sources. ``rst_n`` and ``hresetn`` are held high
and every other input low. Every chain shifts the longest chain's length plus
64 cycles. The pattern changes every 32 cycles and carries single flipped bits
at positions that differ from chain to chain. A chain of L registers must
return bit t after clock edge t + L - 1, inverted when it holds an odd number
of inverting stages (registers and inverters).

Cells other than buffers, hold buffers and inverters on a scan path fail the
trace, so a lockup latch added later needs the script to know it. The SE
wiring is checked by the simulation only.

Four-state simulation
---------------------

``make four-state`` simulates the RTL of ``dcp_top``, and of ``dcp_slice``
alone, in Icarus from an all-X state. Scan and test inputs are 0, every valid
input is low and every ready input is high. All resets are asserted together
for 20 ``hclk`` cycles and released, and the run goes on for 400 ``clk``
cycles. From the tenth cycle of reset on, every control output is sampled on
each falling edge of both clocks and must never be X or Z. A control output
is any one-bit output and any output named ``*_valid``, ``*_ready``,
``*credit``, ``*interrupt`` or ``*irq``: 18 at the top and 13 at the slice.

Flat timing
-----------

``make flat-timing`` writes each level's netlist and SPEF from its final
database (OpenRCX with the platform's rules), merges the two SPEFs into one
for the whole hierarchy, then times the whole design in ``sta``, one corner
per session. The top SDC applies with propagated clocks, and the slices'
SRAMs keep their 10% derate. The last line gives setup and hold WNS and TNS,
and the worst paths through a slice pin, in ns so that they compare with the
top's own sign-off figures. ``make flat-timing-b0`` times the B0 databases
with the B0 top SDC, so hold carries 10 ps of uncertainty. Neither run judges
transitions, which the sign-off command's electrical check covers at each
level.

OpenSTA does not join SPEF pieces across a hierarchy boundary, so
``scripts/flat_spef.py`` joins them before the read. Every slice net is
copied once per instance under the instance's name. A net that crosses a
slice pin becomes one net named after the top net, with the top's wire and
the slice's wire joined at an internal node where the pin was. The merge
fails when one side connects a pin that the other side does not, unless the
slice netlist leaves that port unused inside. The timing script then fails
if any net on a slice pin is still partially annotated. In
``tests/cases/flat_spef`` the merge passes with ``slice.spef`` and must fail
with ``slice_no_port_net.spef``, which lacks the net of port ``data_out``.

Level figures
-------------

``make metrics-slice`` and ``make metrics-top`` read a database with its
extracted parasitics. Their limits come from the specification: SLVT at most
32% of the logic cells, hold buffers (the ``hold*`` cells that timing repair
inserts) under 8% of the cell area, the slice at 52% and 1.5:1, the top at
about 7:1 with channels of at most 12 um. The top core's utilization is held
to the plan's 30%. Clock skew (the largest distance of a register or SRAM
clock pin from the mean arrival, beside ``report_clock_skew``) and insertion
delay are reported per clock without a bound. ``make metrics-slice-b0`` and
``make metrics-top-b0`` read the B0 databases with the B0 SDCs and, at the
top, the B0 slice's views.
