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

The worst path of top-4 without the lanes started at ``u_core_reset.column_rst_n[0]``.
Synthesis had merged the four equal branch registers of the reset tree into
one flop, which reached all four columns through seven buffers (about 830 ps).
The fix keeps each column's branch in a module of its own that ORFS does not
flatten (``SYNTH_KEEP_MODULES``), and does the same for the apply tree. Since
slang names each instance's module after its path, the setting lists the
eight renamed modules. The netlist of top-5 has four branch flops per tree.

Runs top-5 and top-6 placed the fixed RTL on views of the 7-tap partition,
first from its 80.46 um placed database and then from its 77.76 um database
after its clock tree (still temporary views, so still estimates):

=============================== ==================== ====================
figure                          top-5 (80.46 um)     top-6 (77.76 um)
=============================== ==================== ====================
die (um)                        924.75 x 190.62      903.15 x 190.62
SS WNS / TNS (ps)               -100.5 / -24,774     -99.9 / -24,800
SS WNS without lane ports (ps)  +5.1                 +35.6
FF setup / SS hold / FF hold    -45.7 / +21.1 / -17.0 -45.5 / +20.6 / -17.0
own cells                       24,270               24,297
=============================== ==================== ====================

Without the lanes no path fails at placement. The worst of top-6 is
``u_dline1.read_data[30]`` to ``u_band1/s_data[6]`` (+35.6 ps), through the
SEC-DED decoder. The floor plan check passed 98 of 98 on both, and
``signoff run --early`` on both placed databases ended at SIGNOFF PARTIAL.
Channel widths in top-6 are 11.88 to 11.93 um (centre) and 7.96 to 8.05 um
(stream), with 21 to 26% use of the centre channels.

Channel use at top-4 was 9 to 13% in the stream channels, 19 to 23% in the
centre channels, 4% in the south strip and up to 2% in the north region. The
placer's congestion estimate showed 44% of tiles over capacity, because over
the partitions only M7 is left to the top. Global routing has not been tried.
