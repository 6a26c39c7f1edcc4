Top power grid and bumps
========================

The bumps are the supply sources of the top's static drop check. Each rail has
its own 50 um grid of 16 um pads, the two grids 25 um apart in x and y, and
every pad feeds the M9 strap under it at five points 4 um apart. Sign-off
allows 2.5% per rail at the top, and the partition's own 0.46% comes on top
of that under a 3% sum.

Cause
-----

Top-18 measured VDD 2.81% and VSS 3.62%. The bump pattern was anchored at
the die origin, with VSS at (0, 0) and VDD at (25, 25). The VSS column at
x = 0 lay outside the core and was left out, its south row lay on the die
edge with only two of its five points on the strap, and its next row, at
200 um, lies outside the die. The western SRAM was 36 um from the nearest VSS
column, and the worst VSS point lay there. Each rail had a 1.6 um M8 strap
only under its bump rows, so an M7 strap ran up to 25 um to an M8 strap of
its net and every M8 strap carried a 50 x 50 um area to its bump. Centring the bumps on their own
(trial A) mended VSS only as far as the grid allowed. It dropped to 2.94%, and
its worst point moved from the SRAM to a partition, where VDD had been all
along.

::

    top-18       fail drop/VDD: 2.8087 % (at most 2.5), 19.7 mV at u_band2 (294.72, 82.29)
                 fail drop/VSS: 3.6217 % (at most 2.5), 25.4 mV at u_dline0.u_ram (13.565, 84.384)
    trial A      fail drop/VDD: 2.765 % (at most 2.5), 19.4 mV at u_band2 (294.72, 82.29)
                 fail drop/VSS: 2.9364 % (at most 2.5), 20.6 mV at u_band1 (160.296, 81.906)

Fix
---

``bumps.py`` now centres the pattern on the die. Per axis it takes as many
bumps of each rail as fit with both rails' span inside the die: 18 columns
from 14.075 to 889.075 um and 4 rows per rail, eight rows in all from 7.81
to 182.81 um. VDD keeps the west column and VSS the south row. The die edge
cuts the VSS pads of the south row and the VDD pads of the north row by
0.19 um, and these pads stay with the four of their points that lie on the
strap, so each rail has 72 pads and 342 points. Dropping them would leave 54
pads per rail and a 49.8 um band along one long edge with no pad of that rail.

``pdn.tcl`` places the straps from the same rule. M9 runs under the bump
columns only, 10 um wide, so it stays inside the pad and 12 um clear of the
other rail's pads. The M8 straps of the two rails alternate every 8.33 um at
M8's maximum width of 2 um, so each rail has one under each of its bump rows
and two between them. An M7 strap now runs at most 8.3 um to an M8 strap of
its net. M8 and M9 carry no signals. M7 is unchanged and keeps 90% of its
area for the clock trunk and the long signals.

============== ======================================= =======================================
layer          top-18                                  now
============== ======================================= =======================================
bumps, VDD     from (25, 25), 72 pads, 360 points      from (14.075, 32.81), 72 pads, 342 points
bumps, VSS     from (50, 0), 72 pads, 306 points       from (39.075, 7.81), 72 pads, 342 points
M7             0.544 um, a pair every 10.8 um          unchanged
M8             1.6 um under each bump row, 50 um       2 um, alternating every 8.33 um, 16.7 um
               per rail                                per rail
M9             1.6 um under each bump column           10 um under each bump column
============== ======================================= =======================================

How it was measured
-------------------

All figures come from ``signoff run --only ir`` on copies of the top-18
databases (commit 4cb90d4), at the workload's 242 mW (test=workload, mode
func, TT). The configuration was the committed one with its file paths on the
copies, and with the new bump points for the trials. For each trial the supply
wires and pins of ``6_final.odb`` were removed and ``pdn.tcl`` run again,
leaving the netlist, placement and signal routing as they were. Run this way,
the ``pdn.tcl`` of top-18 gives back its grid shape for shape, and the copy of
top-18 itself measured 2.81% and 3.62% as in its sign-off. The new ``pdn.tcl``
gives the same grid, shape for shape, as a fresh floorplan stage (ORFS
``do-floorplan`` on the top-18 synthesis). On the new grid the sign-off checks
grid (7 of 7 items), macros (11 of 11) and routing (6 of 6, the router's
checker with the supply wires included) pass.

============================================ =================================== ============================================
run (top-18 6_final.odb)                     VDD                                 VSS
============================================ =================================== ============================================
as built, old bumps and grid                 2.81%, 19.7 mV at u_band2           3.62%, 25.4 mV at u_dline0.u_ram
trial A, bumps centred, 1.6 um M8/M9         2.77%, 19.4 mV at u_band2           2.94%, 20.6 mV at u_band1
trial B, the new pdn.tcl                     1.42%, 9.91 mV at u_band2           1.77%, 12.4 mV at a clock buffer
trial C, M8 every 5 um                       1.13%, 7.93 mV at u_band2           1.69%, 11.8 mV at a clock buffer
============================================ =================================== ============================================

In trials B and C the worst VSS point is the BUFx24
``clkbuf_2_1_0_clk_region0_east_regs`` at (205.092, 69.39), in the 8 um stream
channel between ``u_band1`` and ``u_dline1.u_ram``. The denser M8 of trial C
gains only 0.08% there, so that drop comes from the rails and straps under the
buffer rather than from the mesh, and we kept B. With the partition's 0.46%
the sum is 2.23% for VSS and 1.88% for VDD.

What was not checked
--------------------

The trials keep the top-18 placement, routing and power. The next full layout
gets exactly this grid, but its drop will follow its own power and placement,
in particular the clock buffers in the channels. The rule deck (drc) and LVS
were not run on the new grid, which needs its GDS, so the wide M9, the 2 um M8
at 6.33 um spacing and their V7 and V8 arrays are first judged by the deck in
the next top run. The V6 and V8 cut pitches are those of top-18, where the
deck marked nothing on V6 or V8. Current density is not judged by sign-off and
was not looked at.

Rule deck
---------

The first 18 of 364 DRC windows of the full top-19 layout each show an M9.W.5
marker: the deck allows M9 to be at most 2 um wide, and the straps under the
bump columns are 10 um. The grid has to carry each column's current on
several straps of at most 2 um side by side, and the drop must be measured
again on that grid.

A first try at three 2 um straps per column (1 um apart, the middle one under
the pad's centre), laid on a copy of the top-19 database, was rejected by the
ir check before it measured anything: a source point at (14.075, 24.81) lay on
no VDD wire. The strap placement from several stripe commands on one layer
was not examined further.

Split straps
------------

The flow still lays one 10 um strap under each column, and the ECO stage
(``flow/loquat_duc/eco_power.tcl``, run by ``make loquat_duc-eco``) splits
it after routing into four straps of 1.72 um at a 2.76 um pitch, 1.04 um
apart, which fill the old outline exactly. Four straps of 1.8 um would need
10.2 um. The V8 arrays under the old straps are replaced by one array at
every crossing of a new strap with an M8 strap of its rail, 17 x 15 cuts of
40 nm at the existing arrays' spacing, and the block pins follow the straps.
``bumps.py`` puts each pad's five source points on each of the four strap
centre lines.

On a copy of the top-19 database with the split straps (36 straps replaced
by 144, 396 V8 arrays by 1,584), sign-off ``ir``, ``grid`` and ``power``
passed (``signoff run --only`` with [vars] pointed at the copy). Each column
keeps 69% of its M9 copper and of its V8 cuts.

==== ======================== ======================== ===========================
rail top-19, 10 um straps     split straps             worst point after the split
==== ======================== ======================== ===========================
VDD  1.42%                    1.47% (10.3 mV)          u_band2 (294.72, 82.29)
VSS  1.45%                    1.48% (10.4 mV)          u_band1 (160.30, 81.91)
==== ======================== ======================== ===========================

A geometry check of the edited database (in its build folder, not
committed) found every M9 strap under 2 um, every pair of straps at least
1 um apart, and every V8 cut enclosed by 20 nm on two opposite sides by M8
and M9, and it failed on the unedited database and on copies broken on
purpose. Current density was not looked at (the largest resistor current in the drop
analysis was 6.62 mA on VDD).

The deck on the split straps
----------------------------

The same copy was streamed to GDS with the partitions merged (ORFS
``do-gds``, flow variant m9 in build/m9trial) and checked by
``signoff run signoff/loquat_duc.toml -D top_final=build/m9trial/results/asap7/loquat_duc/m9 --only drc -j 14``
(run top-19 m9). The deck ran on 364 of the die's 1,820 windows in 2,304 s
and found nothing in the rules that it judges:

::

    FAIL  drc          3 of 6 items passed, 2304 s
            fail pending/rule/M4.W.3: nothing fails under the pending row ...: remove the row
            fail pending/rule/M5.W.3: nothing fails under the pending row ...: remove the row
            fail pending/rule/M9.W.5: nothing fails under the pending row ...: remove the row
            note: the deck ran on 364 of the die's 1820 windows; --seed draws others
            note: 194492 markers lie in 19 rules that stock blocks break too, and are not judged

The only failures were the pending rows themselves, which were then removed.
So the split straps and their V8 arrays pass the deck, and so do the clock
nets' three-times-width rule on M4 to M7 (no M4.W.3 or M5.W.3 marker, against
64 in top-18). This is the routing of top-19, not of the ECO, whose own
rerouted nets have not been through the deck.

``--only lvs,routing`` on the same copy (build/signoff_m9_lvs) passed both:
lvs 7 of 7 items in 586 s, routing 6 of 6 in 633 s.
