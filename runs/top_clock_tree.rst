Top: clock tree with far leaves, link stages and global route
=============================================================

The top's clock tree was built again on the routed slice's views (run
slice-route-3) after the trial of the last landing, which left lone sinks on
long leaf wires and hold buffers on the link inputs.

Clock arrivals after the stock tree (run top-cts-1, before repair, slow
corner, registers grouped by position)::

    x (um)    registers  min    mean   max  (ps)
    0-50          59     731.1  737.6  750.5    west band
    150-200        2     587.0  691.3  795.7    counter registers in a channel
    350-500     4,684    523.9  535.0  570.5    top core
    650, 750       2     619.1, 638.7           slice reset registers

The mean over the top's registers was 537.2 ps, so the west band's port
registers were clocked 200 ps late, against sign-off's limit of 5% of the
period (or 30 ps) from the mean for registers on port paths. The slice
reset registers and a counter register hung on leaves more than 180 um away
(248 ps of slew at the worst clock pin).

Two steps were added to the tree stage (flow/dcp_top/far_leaves.tcl):

- Registers outside the top core leave the clk net before the tree is
  built. With them on it, the builder spread its branch points over the
  whole strip, and level-5 buffers stood over slice 1 in the north band,
  200 um from the core leaves that they fed (218 ps of slew at those leaves'
  inputs, 80 slew violations after repair in run top-cts-4).
- After the tree, those registers are clustered on a 40 um grid, at most 16
  to a leaf, and each group is fed from the clock net of the nearest slice
  pin through a chain of buffers along the way. The slice pins arrive about
  300 ps before the mean, because each slice adds its own insertion delay,
  and the chain length is chosen where the group's mean arrival is nearest
  the top's mean at both corners.

Run top-cts-6 (merged RTL with the link stages, routed slice views)::

    far leaves: 282 registers outside the top core taken off the clk net
    far leaves: 5 leaves, 61 registers from u_slice2/clk through 11 buffers, within 9.0 ps of the mean
    far leaves: 12 leaves, 172 registers from u_slice1/clk through 13 buffers, within 20.2 ps of the mean
    far leaves: 5 leaves, 61 registers from u_slice0/clk through 11 buffers, within 36.6 ps of the mean

The west band stays 36.6 ps off at its best length, because the slow and
fast corners pull apart along the 166 um from slice 0's pin (-37 ps at SS,
+34 ps at FF). After repair: setup -33.6 ps, hold +34.9 ps SS and +9.7 ps
FF, 6 slew violations (the clock pins of slices 0 and 3 at 136 ps, three
scan_out ports).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after repair (ps)
     - hold SS / FF (ps)
     - slew violations
   * - top-cts-1
     - stock tree, RTL before the link stages
     - -34.2
     - +31.1 / +9.1
     - 8
   * - top-cts-2
     - far leaves chosen by their mean arrival
     - -35.9
     - +17.1 / +9.1
     - 10
   * - top-cts-3
     - lone registers split off, chains spread along the way
     - -34.6
     - +18.0 / +6.1
     - 7
   * - top-cts-4
     - link stages and arbiter change; late leaves outside the top core
     - -42.8
     - +21.7 / +3.9
     - 80
   * - top-cts-5
     - far registers off the clk net before the tree
     - -43.4
     - +35.8 / +9.8
     - 7
   * - top-cts-6
     - scan chain pins at 100 ps in func mode (placement +88.3 ps)
     - -33.6
     - +34.9 / +9.7
     - 6

The completion arbiter's slice buffers now take the slice's data into the
free place at the write pointer in every cycle. In run top-cts-1 the far
slices' ``cpl_valid`` crossed the strip and then drove the write enable of
every data bit (-35.9 ps from slice 3). That path is gone from the worst
list. The scan chain pins get 100 ps outside in func mode (their budget was
500 ps, and a chain's last register may stand a slice away from its pin:
-286.9 ps to scan_out in a trial global route).

Global route
------------

The global route of run top-cts-6 (run top-global-route-1, 50 rounds of
overflow repair, 10% reserve on M6 and M7) did not converge. After its 50
rounds the router dropped the clock root's non-default rule and started
another 50::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

It was stopped in that second series after 1 h 50 min, so no overflow count,
repaired timing or detailed route came from it. The trial route of the
placed database in the last landing had left its overflow in the north band
east of the top core, and the placement report of run top-place-17 puts
8,375 cells (975 um2, a quarter of the top's cells) in the north band, mostly
repeaters on the nets between the top core and the slices' north pins.

A short global route of the same database (5 rounds of repair, 4 min) shows
where the router runs out::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              722847        204075           28.23%             3 /  0 / 72
    M4              702484        177552           25.27%             4 /  0 / 101
    M5              650745         64381            9.89%             1 /  4 / 195
    M6             2700449        399063           14.78%             7 /  0 / 2928
    M7             2745050        192446            7.01%             1 /  4 / 856
    Total          8420516       1209028           14.36%            17 /  8 / 4154

Of the 4,154 overflows, 3,820 lie between x = 500 and 600 um, over the west
half of slice 2 next to the top core, and 3,104 are horizontal, so M6 there is
short. Only 324 lie in the north band. The nets that leave the top core
eastwards for the 442 north pins of each of slices 2 and 3 pass there, and
the west side, with the same slices' pins, shows only 249. Within that
area 2,668 of the horizontal overflows lie between y = 80 and 100 um, level
with the upper register file (y = 69.1 to 102.7 um), which stands at the
core's east edge and blocks M1 to M4 there. The same route with the power
grid taken out of the database reads 1,506 overflows (871 on M6), still
1,479 of them between x = 500 and 600 um, so the via stacks from the M8 and
M9 mesh down to the slices' M5 straps add to the shortage but do not cause
it. The next runs move the register files away from the core's east edge
and spread the nets that leave the core eastwards before detailed routing is
tried.
