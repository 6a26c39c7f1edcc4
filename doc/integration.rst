Integration notes
=================

Loquat-DUC is delivered as one hard block, ``loquat_duc``, with eight copies
of the hardened partition ``duc_band`` inside it. This page lists what the
chip needs to know to place, clock, power and connect it. The port behaviour
is in :doc:`interface`.

Placement
---------

The block is a strip of about 5:1 (903.15 x 190.62 um with the 7-tap
partition). It sits between the predistortion block on its north long edge
and the DAC cores on its south edge. The band inputs enter on the north edge
above their streams' SRAMs, each lane's 65 pins sit on the south edge centred
under its column in the DAC's bit order (``lane<a>_data[0]`` to ``[31]``,
``lane_fclk[a]``, ``[32]`` to ``[63]``, west to east), the ring enters on the
west edge and leaves on the east edge, and core_clk, scan_clk and core_rst_n
arrive at the middle of the north edge. Signals use M1 to M7. M8 and M9 carry
the supply mesh.

Clocks and resets
-----------------

core_clk must arrive at its pin at 1.0752 GHz (930 ps period). The block's
insertion delay from the core_clk pin to any flop is budgeted at 600 ps, and
the lane clocks leave within 250 ps of each other. ring_clk (100 MHz) is
asynchronous to core_clk. Both resets are active low, asserted asynchronously
and released through the block's own synchronizers, and each must be held low
for at least 40 ns.

DAC lanes
---------

Each lane is source-synchronous and single data rate. Every data bit changes
within 40 ps of the falling edge of its ``lane_fclk[a]`` at the pins, at SS and
at FF, so the DAC samples on the rising edge of ``lane_fclk[a]``. The lane
constraints for the DAC side are the generated clocks and output checks in
``constraints/loquat_duc.sdc`` (section on the lanes), which the DAC
integration can reuse as they stand.

Power
-----

The block is fed from the chip's bumps: VDD and VSS each on a 50 um grid,
offset by 25 um, each bump a 16 um pad over the block's M9 straps. The static
drop budget is 3% per rail, shared as 2.5% at the top and 0.5% in a partition,
with each SRAM taken at 3 mW. The drop has not been measured yet.

Hand-off views
--------------

``make signoff`` builds the GDS, LEF, Liberty (slow, typical and fast),
netlist, SPEF and SDC of both levels under ``build/``. None of them is
committed. At this stage only the partition's placed database and the top's
placed database exist.
