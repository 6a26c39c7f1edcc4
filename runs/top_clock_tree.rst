Top clock tree, first attempt
=============================

Run top-7 built the first clock tree of the top on the placed top-6
(``flow/loquat_duc/clock_tree.tcl`` and ``cts_post.tcl``). A trunk of BUFx16f
stages runs from the core_clk mux under its pin to one tap per column, a
buffer beside each tap feeds the column's two partition clock pins, and the
lane net hangs off the tap. The stock tree builder is given the four tap nets,
the ring root and the 120 gated nets. The SRAM clock pins are taken off the
macro tree and put on the nearest register leaf. After the tree the SDC is
read again and repair runs, with the lane paths held fixed. Figures were read
with one corner loaded at a time, because the flow's two-corner report mixes
the corners on the forwarded clocks.

============================================= ============ ============ ============
item                                          SS           FF           target
============================================= ============ ============ ============
core_clk pin to the column taps (ps)          354 to 358   234 to 237
core_clk pin to the partition pins (ps)       424 to 428   303 to 307   250
top registers (ps)                            496 to 640   323 to 431   600, skew 100
lane clock spread (ps)                        32           26           250
lane flop skew within a lane (ps)             5.3          6.0          6
lane ports, setup / hold slack (ps)           +7.7 / -16.3 +6.7 / +3.8
core_clk setup / hold slack (ps)              -47.8 / +9.2 +211 / -0.15
============================================= ============ ============ ============

The trunk is too slow: about 355 ps to the taps at SS, so the partitions'
flops arrive at 620 to 660 ps, over the 600 ps insertion limit, and their pins
miss the 250 ps budget. Gated registers arrive about 100 ps after ungated
ones, because the tree builder does not balance gated branches. BUFx24 trunk
buffers were about 30 ps slower still. The worst core_clk setup path runs
from ``band4_valid`` to ``u_column2.u_stream0.u_fifo.count[2]``, a register
clocked 97 ps ahead of the mean, with a hold buffer on its input.

At SS the lane window did not close with any count of forwarded-clock buffers
tried: setup and hold slack add up to -4 to -9 ps. The flop's inverted output,
the inverter and the port buffer switch at different speeds for rising and
falling data, and the derate on the paths after the split takes the rest.
Closing it needs a change of the lane structure or its cells, not more delay.
The floorplan's buffer removal also took out the forwarded clock's own buffer
(``u_fclk.u_buffer``), so the clock now leaves through a BUFx2 port buffer
while the data's port buffers were upsized, which breaks the rule that both
use the same output buffer.

The run added 3,100 hold buffers. Routing was not started. These figures rest
on a temporary partition view and are estimates.
