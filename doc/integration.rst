Integration notes
=================

Loquat-DUC is delivered as one hard block, ``loquat_duc``, with eight copies
of the hardened partition ``duc_band`` inside it. The block takes eight band
streams on its north edge, upconverts them on core_clk at 1.0752 GHz (930 ps)
and drives four DAC lanes on its south edge, each with 64 data pins and a
forwarded clock. It is configured over a byte-wide register ring on its west
and east edges. This page gives what the chip needs to place, clock, reset,
connect, test and power it. The register map and the cycle-level port
behaviour are in :doc:`interface`.

Placement and pins
------------------

The block is 903.15 x 190.62 um (0.172 mm2). It sits between the
predistortion block on its north edge and the DAC cores on its south edge.
Signal pins are on M5 on the north and south edges and on M4 on the west and
east edges, and the block uses M1 to M7 for its own routing. M8 and M9 carry
the supply mesh, with the VDD and VSS pins on M9. Positions are measured from
the block's lower left corner, along the edge.

===== =============================================================================== ========= =======
edge  pins, in order                                                                  from (um) to (um)
===== =============================================================================== ========= =======
north ``band0_data[0]`` to ``[31]``, ``band0_valid``, ``band0_ready``                 4.86      22.28
north bands 1, 2 and 3, each in the same order                                        208.62    448.33
north ``scan_clk``, ``core_clk``, ``core_rst_n``                                      450.06    453.08
north bands 4 to 7, each in the same order                                            454.81    898.28
south ``lane0_data[0]`` to ``[31]``, ``lane_fclk[0]``, ``lane0_data[32]`` to ``[63]`` 101.63    129.28
south lane 1 in the same order                                                        325.69    353.34
south lane 2                                                                          549.76    577.40
south lane 3                                                                          773.87    801.52
west  ``ring_clk``, ``ring_rst_n``, ``ring_rx_sof``, ``ring_rx_data[7]`` to ``[0]``   150.40    163.84
west  ``test_mode``, ``scan_en``, ``scan_in[15]`` to ``[0]``                          165.18    188.03
east  ``ring_tx_sof``, ``ring_tx_data[7]`` to ``[0]``                                 150.20    162.88
east  ``scan_out[15]`` to ``[0]``                                                     164.46    188.22
===== =============================================================================== ========= =======

North and south pins run west to east, west and east pins south to north.
Each band's pins sit above its stream's SRAM, and each lane's 65 pins are
centred under its column on a 0.432 um pitch (nine tracks), with the
forwarded clock in the middle of the lane in the DAC's bit order. The
exact shapes are in the block's LEF.

Clocks
------

================ ========= ================================ ==============================
clock            period    pin                              relation
================ ========= ================================ ==============================
core_clk         930 ps    ``core_clk``, north              main clock
lane_fclk0 to 3  930 ps    ``lane_fclk[3:0]``, south         core_clk inverted, out
ring_clk         10 ns     ``ring_clk``, west               asynchronous to core_clk
scan_clk         10 ns     ``scan_clk``, north              shift mode only
================ ========= ================================ ==============================

core_clk passes a test clock mux and the block's own H-tree before its
column taps. The insertion delay from the ``core_clk`` pin to any flop is
budgeted at 600 ps at SS and was 552.7 ps on run top-19 eco7, the seventh
and final ECO round of the routed top, with a flat skew of 86.9 ps over all
41,837 core_clk flops (571.6 ps and 117.6 ps on top-19 eco6, 581.9 ps on
top-19 eco2, 610.2 ps on top-19). The block's input and output budgets are
counted from the mean core_clk arrival at its registers, not from the pin.
On top-19 eco7 that mean was 495.6 ps at SS, 385.5 ps at TT and 321.7 ps
at FF over the top's 5,189 registers (ring_clk 303.7 ps at SS; own clock
report), so the chip's registers on the band links should be
clocked about 500 ps after core_clk reaches the block's pin, balanced with
the block's own registers. Taken over every register of the block, the
partitions' included, the mean is about 26 ps earlier.

Each lane clock is taken from its column's lane net, the net that also
clocks the lane's 64 output flops. It passes four small delay buffers, one
inverter and a port buffer, so its falling edge at the pin follows the
core_clk rising edge that launches the lane word. On top-19 eco7 the lane
clocks fell between 538.3 and 637.6 ps after the core_clk edge at SS and
between 344.9 and 419.4 ps at FF, and the four lane clocks' latest falling
edges at the pins lay within 13.4 ps of each other at SS, 19.4 ps at TT and
22.4 ps at FF (26.4 ps at SS on top-19 eco2), inside the 250 ps that the
interface allows. These
figures come from ``doc/lane_skew.csv`` and the clock report of the same run.

DAC lanes
---------

Each lane is source-synchronous and single data rate. A lane word leaves on
every core_clk rising edge, and at the pins every bit changes within 40 ps of
the falling edge of its own ``lane_fclk[a]``, at SS and at FF. The data eye is
therefore centred on the rising edge of ``lane_fclk[a]``, half a period
(465 ps) after the data change, and that is where the DAC should sample. While
the core domain is in reset the lanes carry zero and the lane clocks keep
running.

The measured skew of every bit is in :doc:`lane_skew`. On top-19 eco7 the
worst bit changed 31.5 ps before its clock's falling edge (lane 2, bit 37,
SS) and the latest 9.0 ps after it (lane 3, bit 4, SS); at FF the figures
are -23.2 ps (lane 0, bit 37) and +7.5 ps (lane 3, bit 4). Both are inside
the 40 ps that the DAC needs, and every lane is inside sign-off's tighter
window at SS and FF, by 0.5 ps at the least (see :doc:`lane_skew`).

Lane constraints
~~~~~~~~~~~~~~~~

``constraints/loquat_duc_lanes.sdc`` describes the lanes at the block's pins
and nothing else. It creates the four lane clocks as generated clocks on the
``lane_fclk`` ports, from ``core_clk`` and inverted, and states each lane's
window against the falling edge of its clock. It creates core_clk on its pin
only if no clock of that name exists yet.

The window is written in the customary form for a forwarded-clock output, as
the transmit check of the block: an output delay against the falling edge of
``lane_fclk<a>`` of ``-max -40`` and ``-min 40``, with a setup multiplier of 0
and a hold multiplier of -1, so that launch and capture are the same edge.
Read with the block's netlist, it reports every bit's slack against the
40 ps window. Seen from the DAC's side the same relation is an input delay.
At the DAC's inputs, each bit changes between 40 ps before and 40 ps after
the falling edge of the lane clock, plus the difference between the chip's
wires for that bit and for the clock.

In the chip's own SDC the lane clocks go on the block instance's pins. For
lane 0, with the block placed as ``u_duc`` and the DAC's capture flops clocked
from ``lane_fclk[0]``:

.. code-block:: tcl

    create_generated_clock -name lane_fclk0 -source [get_pins u_duc/core_clk] \
        -divide_by 1 -invert [get_pins {u_duc/lane_fclk[0]}]

A DAC block timed on its own takes the window as input delays on its lane
inputs (here ports ``dac0_d[63:0]`` and ``dac0_clk``, for example):

.. code-block:: tcl

    create_clock -name lane_fclk0 -period 930.0 -waveform {465.0 930.0} [get_ports dac0_clk]
    set_input_delay -clock lane_fclk0 -clock_fall -max 40.0 [get_ports {dac0_d[*]}]
    set_input_delay -clock lane_fclk0 -clock_fall -min -40.0 [get_ports {dac0_d[*]}]

As an example of the check at the DAC's input, take lane 0 with the data
wires up to 10 ps slower than the clock wire and up to 10 ps faster, and a
DAC that samples on the rising edge. The latest data change then comes 50 ps
after the clock's falling edge, which leaves 465 - 50 = 415 ps before the
rising edge for the DAC's setup. The earliest change comes 50 ps before the
falling edge, and the previous rising edge came 465 ps before the falling
edge, so 415 ps also remain for the DAC's hold. The margins are large because the data
change half a period away from the sampling edge. What the DAC must allow for
is the 40 ps at our pins plus the mismatch of its own wires.

Note that the window should be taken from this SDC and :doc:`lane_skew`, not
re-derived from the block's Liberty model. The model gives the lane data and
``lane_fclk`` pins separate arcs from ``core_clk``, so the tree they share
inside the block gets no reconvergence credit at the chip level. The block's
own analysis hands back about 65 ps of that shared tree at SS.

Resets
------

Both resets are active low, asserted asynchronously and released through the
block's own synchronizers. Each must be held low for at least four ring_clk
cycles (40 ns), so that the other domain's synchronizer sees it.

================= ===============================================================
reset alone       effect
================= ===============================================================
``core_rst_n``    Clears the whole core domain, configuration included. The band
                  links are not ready, the lanes carry zero and the lane clocks
                  keep running. The ring sides of both bridges pass frames from
                  west to east themselves and subtract 13 from each hop count,
                  and a frame with a count below 13 leaves with its error flag
                  set. A frame already inside the core is lost.
``ring_rst_n``    Clears the ring sides of both bridges. The data path runs on.
                  The core side drops frames that reach the east bridge and
                  starts no new frame at the west bridge.
================= ===============================================================

After release the block comes up in a fixed number of clock edges. Edge 0 is
the first edge of the domain's clock that samples the reset pin high, and
"after edge 4" means the cycle that edge 4 starts.

=============================================================== ===============
event                                                           core_clk edge
=============================================================== ===============
column logic leaves reset, first slot phase 0                   after 4
``band<s>_ready`` first 1                                       after 4
first band transfer possible                                    5
partitions leave reset                                          after 5
first pop (phase 1 of the first slot)                           6
first sample at the partitions                                  after 8
=============================================================== ===============

After a ring reset the first ``ring_rx_sof`` is accepted at ring_clk edge 2.
A frame whose ``sof`` arrives at edge 0 or 1 is ignored as a whole. When
core_rst_n is asserted, the band links drop ready and the lanes go to zero
from core_clk edge A + 2 on, with edge A the first that samples it low.

Most registers are staged, and a write takes effect only at the next apply
(a write of 1 to bit 0 of APPLY). After the resets are released the chip
therefore writes the staged registers over the ring and then APPLY. Until
then the block runs on the reset values (delay 1, FCW and phase 0, the
default filter coefficients).

Band links
----------

Each of the eight streams has a valid/ready link on core_clk. A sample
``band<s>_data[31:0]`` ({Q, I}, 16-bit two's complement each) is taken on a
rising edge at which ``band<s>_valid`` and ``band<s>_ready`` are both 1.
``band<s>_ready`` comes from a flop and is low while the core domain is in
reset. The upstream must average one sample per slot of five core_clk cycles
(215.04 MS/s per stream) and must never let a started stream owe more than
seven samples. A four-entry FIFO per stream absorbs up to one slot
of arrival jitter, and a stream starts once two samples are waiting. The
start, underflow and catch-up rules are in :doc:`plan`.

The link is timed as a core_clk interface with 420 ps outside the block on
each side (input delay -max 420, -min 0, the same for ready), counted from
the mean clock arrival at the block's registers. Every port is driven by the
equivalent of a BUFx4 and loaded with 4 fF in the block's analysis.

Register ring
-------------

The ring enters at ``ring_rx_data[7:0]`` and ``ring_rx_sof`` on the west edge
and leaves at ``ring_tx_data[7:0]`` and ``ring_tx_sof`` on the east edge, one
byte per ring_clk cycle. A frame is eight bytes, least significant data byte
first, with ``sof`` on its first byte:

==== ================================================================
byte content
==== ================================================================
0    hop count
1    command: bit 0 write, bit 1 broadcast, bit 6 ack, bit 7 error
2    register address
3    reserved, passed on unchanged
4-7  data bits [7:0] to [31:24]
==== ================================================================

Inside the block a frame passes 13 nodes on core_clk: the control node, then
for each column a column node and its two partitions. Each node decrements
the hop count, and the node that sees a count of 0 acts on the frame. A frame
for node j therefore enters with count j and leaves with count j - 13
(modulo 256), with ack or error set by that node. A frame that enters with a
count of 13 or more passes every node unchanged but for its count. Bytes outside a frame are ignored, and a ``sof``
inside a frame drops the partial frame.

The bridges move each frame between ring_clk and core_clk through a holding
register and a four-phase handshake. At 100 MHz ring_clk a handshake
completes within one frame time, so back-to-back frames never wait. The ring
ports are timed on ring_clk with 4 ns outside the block on each side.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 2s and 2s+1 shift through partition ``u_band(s)`` first and then
through a share of the top's flops.

The shift protocol is:

#. Hold ``test_mode`` at 1 for the whole scan test. This selects scan_clk at
   both clock roots and bypasses the reset synchronizers.
#. Hold ``core_rst_n`` and ``ring_rst_n`` inactive (high) while shifting.
#. Set ``scan_en`` to 1 to shift and to 0 to capture, changing it only while
   scan_clk is stopped.
#. Clock ``scan_clk`` at up to 100 MHz (10 ns). The tester drives and samples
   every pin on scan_clk with 4 ns outside the block. In shift mode the
   ``lane_fclk`` pins carry scan_clk and are sampled like the lane bits.

``test_mode`` and ``scan_en`` must be tied or driven to 0 in functional
operation. Chain c starts with chain c%2 of partition ``u_band(c/2)``, which
takes ``scan_in[c]`` on its own pin, and continues through about 325 of the
top's flops to ``scan_out[c]``. The chain lengths below were traced in the
top-19 layout and shifted in simulation on the routed netlists of top-19,
top-19 eco and top-19 eco2 (``make scan-shift-top``).

======================= ============ ============== ==============
chains                  scan flops   lockup latches scan_out
======================= ============ ============== ==============
0, 4, 8, 12             2,614        1 (8: 2)       true
1, 3, 5, 7, 9, 11, 13,  2,616        1 (7: 2)       true
15
2, 6, 10, 14            2,615        1 (6: 2)       inverted
======================= ============ ============== ==============

That is 41,844 scan flops, every one on a chain. The longest chain needs
2,616 shift cycles to load. Chains 2, 6, 10 and 14 return their data
inverted at ``scan_out``, which the pattern generator must take into account.

Power
-----

The block takes its supply only from the chip's bumps, 16 um square pads
that land on its M9. Each rail sits on its own 50 um grid, the two grids are
offset by 25 um in x and y, and the pattern is centred on the 903.15 x
190.62 um die. We assume this bump map for the chip:

===== ============================== ========================= =====
rail  columns (x, um)                rows (y, um)              pads
===== ============================== ========================= =====
VDD   18, from 14.075 to 864.075     4, from 32.81 to 182.81   72
VSS   18, from 39.075 to 889.075     4, from 7.81 to 157.81    72
===== ============================== ========================= =====

The VSS pads of the south row and the VDD pads of the north row overhang the
die edge by 0.19 um. They must still be placed, because they land on the
block's M9 and are counted as sources. Each pad sits on four 1.72 um M9 straps
of its rail (2.76 um pitch, 10 um across) that run the full height of the
core, and 2 um M8 straps of the two
rails alternate every 8.33 um under them. The static drop budget is 3% per
rail, shared as 2.5% at the top and 0.5% in a partition, with each SRAM taken
at 3 mW. The drop is signed off with ideal supplies at these pads, so the
package must hold each rail at the nominal supply at every pad.

Sign-off status
---------------

The partition ``duc_band`` is signed off (SIGNOFF PASS, run band-7). The top
``loquat_duc`` is signed off on its seventh and final ECO round (run top-19
eco7, SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv; see
runs/final_run.rst): every setup and hold item in func and shift at SS, TT
and FF with the lane ports (worst setup +0.98 ps, hold +0.53 ps; estimates
on the paths at the SRAM pins), port registers within 15.2, 26.1 and 32.6 ps
of their mean at SS, TT and FF, no slew over the limit (worst 319.8 ps at
SS), DRC, LVS, routing, equivalence, gate simulation, IR drop (VDD 1.47%,
VSS 1.59%, an estimate) and power (243.06 mW, an estimate). The project's
own checks pass on the same databases: flat timing of both netlists in func
and shift at SS, TT and FF (estimates on the paths at the SRAM pins), flat
core_clk skew 86.9 ps and insertion 552.7 ps at SS, and the per-bit lane
report.

The estimates rest on the delay-line SRAM's single abstract Liberty view, at
typical (tt_1.0_25.0: 0.7 V, 25 C), which every timing run of the top loads
at SS and FF as well, with a 10% derate. The paths at the SRAM pins are the
address, data and enable registers into the macro and the macro's read into
the read registers. Power and IR drop take the SRAMs' power from the same
view.

Hand-off views
--------------

``make handoff`` builds every view from the final databases of both levels
into ``build/handoff`` (the folder is set by ``HANDOFF_OUT``). None of them
is committed.

========= ======================================== ===============================================
folder    files                                    purpose
========= ======================================== ===============================================
gds       ``loquat_duc.gds``, ``duc_band.gds``     layout, the top with the partitions merged in
lef       ``loquat_duc.lef``, ``duc_band.lef``     abstracts for placement and routing
lib       ``loquat_duc_{slow,typ,fast}.lib``,      timing models at SS, TT and FF
          ``duc_band_{slow,typ,fast}.lib``
verilog   ``loquat_duc.v``, ``duc_band.v``         final netlists with scan
spef      ``loquat_duc_{SS,TT,FF}.spef``,           parasitics per corner
          ``duc_band_{SS,TT,FF}.spef``
sdc       ``loquat_duc_func.sdc``,                 constraints by mode, and the lanes alone
          ``loquat_duc_shift.sdc``,
          ``loquat_duc_lanes.sdc``
========= ======================================== ===============================================

The kit has a single extraction rule set, so the three SPEF files of a level
are the same network, the one its final stage extracted. The kit's SRAM
(``fakeram7_2048x39``) has no layout, so its cell is empty in the top's GDS.
The functional and shift SDC source ``/opt/signoff/sdc.tcl`` for the
``at_mean_arrival`` helper of their port budgets, so a chip team that reads
them needs that file or the budgets restated. The lane SDC stands alone.
