Top placement
=============

The top was placed on temporary views of the partition, because the
partition's routed abstract did not exist yet. Every timing figure here is
therefore an estimate. The outline follows the partition's size: the die is
946.35 x 196.02 um for an 83.16 x 137.16 um partition, a strip of 4.8:1.

============ ================================ ========== ============= ==========================================================
run          partition view                   WNS (ps)   without lanes worst path
============ ================================ ========== ============= ==========================================================
top-1        first stand-in                   -98.7      -13.6         ``u_band1/m_data[0]`` to ``u_column0.sum[15]``, 17-bit add as a ripple of full adders
top-2        placed partition database        -2,258     -             partition clock of 1,875 ps folded into every pin arc
top-3        views3 (those arcs removed)      -370.1     -370.1        ``scan_en`` timed at core_clk into ``u_band7/scan_en``
top-4        views3                           -99.9      -28.0         merged reset branch register to all four columns
============ ================================ ========== ============= ==========================================================

Between top-1 and top-3 the stock adder map was turned off, ABC was given the
930 ps clock, and routability-driven placement, which kept returning to its
start, was switched off. In top-4 ``scan_en`` is left untimed in the flow.

Every path behind the -99.9 ps of top-4 ends at a lane port. Before the clock
tree the forwarded clock's edge sits at 0 ps while the data takes 110 ps
(flop 60, inverter 11, port buffer 39), so these figures say nothing about the
lane window until the lane nets are built.

The worst path without the lanes started at ``u_core_reset.column_rst_n[0]``.
Synthesis had merged the four equal branch registers of the reset tree into
one flop, which reached all four columns through seven buffers (about 830 ps).
The fix keeps each column's branch in a module of its own that ORFS does not
flatten (``SYNTH_KEEP_MODULES``), and does the same for the apply tree. It has
not been placed yet.

Channel use at top-4 was 9 to 13% in the stream channels, 19 to 23% in the
centre channels, 4% in the south strip and up to 2% in the north region. The
placer's congestion estimate showed 44% of tiles over capacity, because over
the partitions only M7 is left to the top. Global routing has not been tried.
