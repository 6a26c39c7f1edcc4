Loquat-DUC plan
===============

Loquat-DUC is the transmit digital upconverter of a 4T4R radio unit. It takes
eight band streams (four antennas, two bands each) at 215.04 MS/s, delays each
stream by a programmed number of samples, interpolates it by 10 with a
droop-compensating FIR and a CIC, mixes it to its carrier with an NCO, sums the
two bands of each antenna and drives four DAC lanes with two complex 16-bit
samples per cycle (2.1504 GS/s). The kit is ASAP7. The block is signed off at
SS (0.63 V, 100 C) and FF with core_clk at 930 ps (1.0753 GHz, 0.06 ps inside
the 1.0752 GHz requirement).

The register and port behaviour that verification relies on is in
:doc:`interface`. This page covers the arithmetic, the structure, and the sizes
and margins behind the floorplan.

Levels
------

There are two levels. The partition ``duc_band`` is hardened once and placed
eight times as ``u_band0`` to ``u_band7``. Stream s belongs to antenna s/2 and
band s%2. The top ``loquat_duc`` holds the eight delay lines, the merge and lane
logic of each antenna, the register ring bridges and nodes, and the eight
partitions.

Every partition input is registered at its pin and every output leaves a flop,
so each crossing between the levels is one flop-to-flop path with a wire
between.

Data path
---------

A slot is five core_clk cycles, the time of one band sample. Every stream uses
the same slot phase, because one slot counter per column is released by the
same reset pipeline.

Band input and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a four-entry FIFO on its valid/ready link. A stream starts at
the first pop cycle (slot phase 1) in which its FIFO holds at least two
samples, and from then on pops one sample per slot, starting with that pop. The sample queued ahead of need absorbs
arrival jitter of up to one slot on the link. When a started stream finds its
FIFO empty, it writes a zero sample, counts an underflow and records that it
owes one sample. At each later pop that finds at least two samples while a
sample is owed, the oldest sample is dropped, the next one is used, and the
debt falls by one. This puts the stream back on its old timing after an
upstream gap. The debt saturates at 7. An underflow that comes while seven
samples are owed is not recovered and leaves the stream one slot later until
the next core reset. A stream that has not started writes
zero samples and counts nothing.

The popped sample is protected by a Hsiao (39,32) SEC-DED code and written to
the stream's 2048x39 SRAM at the write pointer, which advances by one every
slot. In an earlier cycle of the same slot, the word at (write pointer - D) is
read, with D the stream's delay from 1 to 2,048. Reading before writing means
that D = 2,048 returns the word that is about to be replaced. A fill counter
counts writes since reset and saturates at 2,048. While it is below D, the read
sample is forced to zero and its ECC errors are not counted, so an unwritten
word is never used. The counter
restarts only with the core reset, so a change of D never mutes a running
stream. A sample written in slot m therefore reaches the partition in slot
m + D.

The word is registered at the SRAM, crosses the stream channel, and is decoded
next to the partition's input pins. A single error is corrected and counted. A
double error is counted and the sample is replaced by zero. The read register
loads through an enable, not a clock gate, so it is clocked with the registers
it feeds, and the error flags are registered once more before they reach the
counters, which therefore count an error one cycle after its word is decoded.

The code has the 32 data bits in word[31:0] and the check bits c[6:0] in
word[38:32]. The column of data bit i in the parity-check matrix is the i-th
7-bit value of weight three in increasing numerical order (7, 11, 13, 14, 19,
...), for i = 0 to 31, so data bit 31 has column 98 and the values 100, 104
and 112 are unused. Check bit j is the XOR of the data bits whose column has bit j set. The decoder forms
the syndrome as the stored check bits XOR the recomputed ones:

============================== =================================
syndrome                       action
============================== =================================
zero                           none
equal to a data bit's column   flip that data bit, count a single
weight one                     check bit error, data used, count a single
any other value                count a double, sample is zero
============================== =================================

FIR
~~~

The FIR is symmetric with NTAPS taps and real 16-bit coefficients
h[k] = h[NTAPS-1-k]. NTAPS is a parameter (odd, 7 to 15). It was planned at 11
and is set to 7, the value that comes nearest the planned partition size (see
Sizes and margins). The programmed values are the
U = (NTAPS+1)/2 coefficients COEF0 (outer tap, h[0]) to COEF(U-1) (centre tap).
I and Q are filtered alike. For input sample x[n]:

.. math::

   y[n] = \mathrm{sat}_{16}\left(\left\lfloor
          \frac{\sum_{k=0}^{NTAPS-1} h[k]\,x[n-k] + 2^{14}}{2^{15}}
          \right\rfloor\right)

Samples before the first one after reset count as zero. Folding gives U
products per rail and 2U per slot, so ceil(2U/5) multipliers (three at 11 taps)
do one sample per slot. The default coefficients have a DC gain of 0.512
(a sum of about 16,777 over all taps) and flatten the FIR and CIC passband to
0.2 dB peak to peak up to 0.25 Fs_in. The largest passband gain stays below
0.8, so a full-scale in-band input never clips here. The script
``model/duc_filters.py`` derives them and writes ``rtl/duc_band_coef_pkg.sv``.
It also keeps the chain's passband gain at or below its DC gain of 1.0, because
any ripple above 1.0 would let a full-scale tone saturate the CIC output.

These figures were printed by ``model/duc_filters.py --check``:

===== ================================ ========= ========== ========= =========
taps  COEF0 to COEF(U-1)               DC gain   ripple     FIR peak  FIR gain
                                                 (dB p-p)             above
                                                                      0.35 Fs_in
===== ================================ ========= ========== ========= =========
7     262 229 -4816 25427              0.511993  0.160      0.762     1.068
11    91 -922 3095 -5421 3561 15969    0.511993  0.160      0.762     0.687
===== ================================ ========= ========== ========= =========

Note that with 7 taps the FIR gain rises to 1.07 above 0.35 Fs_in, outside the
passband, so a full-scale tone there can saturate the FIR and is counted. A
full-scale DC step with no ramp also overshoots through the FIR and saturates
11 CIC output samples (6 cycles of CIC_SAT), as the same script prints.
Full-scale complex tones at DC, 0.2 Fs_in and 0.25 Fs_in with a short onset
do not saturate anywhere.

CIC
~~~

The CIC is fourth order with R = 10 and M = 1, as the CIC Interpolator (fixed
rate) reference describes in its sections "Introduction" and "Bit growth, gain
and accumulator width". The combs run at band rate, the comb output is
zero-stuffed, and the integrators run at 2.1504 GS/s. Growth is
4 x ceil(log2 10) = 16 bits, so every register is 32 bits and wraps modulo
2^32. With v the zero-stuffed comb output (v[10n] = c4[n], other samples zero):

.. math::

   c_1[n] = y[n] - y[n-1], \quad c_{i+1}[n] = c_i[n] - c_i[n-1]

   g_1[j] = g_1[j-1] + v[j], \quad g_{i+1}[j] = g_{i+1}[j-1] + g_i[j],
   \quad u[j] = g_4[j]

Each integrator handles two samples per cycle. It keeps one state s and, for
the pair (x0, x1), outputs s + x0 and s + x0 + x1, with s <= s + (x0 + x1). The
pair sum is formed a stage earlier, so the loop is a single 32-bit add with its
enable.

The DC gain of an interpolating CIC is (RM)^N / R = 1,000. The output to the
mixer is bits [24:9] of u with rounding and saturation,
w[j] = sat16(floor((u[j] + 256) / 512)), a gain of 1.953. The FIR's 0.512 then
makes the chain's DC gain 1.0.

NCO
~~~

The NCO has a 32-bit phase accumulator that advances by 2 x FCW per cycle. The
output pair m (samples 2m and 2m+1) uses

.. math::

   p_0 = acc_m + PHASE, \qquad p_1 = acc_m + FCW + PHASE

with all sums modulo 2^32 and 2^32 standing for one turn. Each phase p is turned
into sine and cosine as follows. The quadrant is q = p[31:30], the table index is
i = p[29:22], and the fine offset is e = p[21:10] - 2048, a signed value from
-2048 to 2047. Two quarter-wave tables of 256 entries hold

.. math::

   T[i] = \mathrm{round}\left(32766 \sin\frac{(i + 0.5)\pi}{512}\right), \qquad
   P[i] = \mathrm{round}\left(\frac{\pi}{4}\, T[i]\right)

and the first-order correction sin(a+b) = sin a + b cos a gives, within the
quadrant,

.. math::

   s = T[i] + \left\lfloor \frac{e\,P[255-i] + 2^{18}}{2^{19}} \right\rfloor,
   \qquad
   c = T[255-i] - \left\lfloor \frac{e\,P[i] + 2^{18}}{2^{19}} \right\rfloor

each limited to the range -32767 to 32767. The table peaks at 32766 rather
than 32767, so the corrected magnitude stays below 32767.5 and a full-scale
input at any angle cannot drive the mixer output to 32768. The quadrant then selects
(sin, cos) = (s, c), (c, -s), (-s, -c) or (-c, s) for q = 0, 1, 2, 3. Over a
sweep of 36 frequency words the worst spurious-free dynamic range is 96.2 dBc
(at FCW 0xE6666666), against the 90 dBc target, as printed by
``model/duc_filters.py --check``.

Mixer
~~~~~

For each of the two samples of a pair, with CIC output (I, Q) and NCO output
(sin, cos):

.. math::

   I' = \mathrm{sat}_{16}\left(\left\lfloor \frac{I\cos - Q\sin + 2^{14}}{2^{15}}\right\rfloor\right),
   \qquad
   Q' = \mathrm{sat}_{16}\left(\left\lfloor \frac{I\sin + Q\cos + 2^{14}}{2^{15}}\right\rfloor\right)

That is four 16x16 multiplies per sample and eight per cycle. Each multiply is a
hand-written three-stage pipeline: partial products and the first compression,
the remaining compression, and the carry-propagate add.

Merge and lanes
~~~~~~~~~~~~~~~

The partition output register is cycle 0. Cycle 1 registers the 17-bit sums of
the two bands of the antenna, per sample and rail. Cycle 2 registers the
saturated 16-bit values after the training select. Cycle 3 is the lane register
at the pins. Latency from the partition output register to the lane pins is
exactly three cycles on every lane, inside the four-cycle bound. The lane word
is {s1_q, s1_i, s0_q, s0_i}, with s0 the earlier sample.

Saturation counters
~~~~~~~~~~~~~~~~~~~

Each partition counts, in separate registers, the cycles in which any value
saturated at the FIR output, the CIC output or the mixer output. Each column
counts the cycles in which any value of its lane saturated at the merge,
whether or not training is selected. For the FIR, a cycle means the cycle in
which the saturated sample is produced, once per sample.

Clocks, resets and test
-----------------------

core_clk enters at the middle of the north edge and passes a test clock mux
(``duc_clkmux``) before its root buffer. In the north region our own trunk
carries it to four column taps in the centre channels, two equal segments of
about 112 um from the root to each branch point and one more to each tap,
each segment starting at a buffer. The trunk nets run at three times the
minimum width. Each leg also feeds a buffer in the centre channel at the
height of the partitions' clock pins, which drives both partitions of the
column. Below each tap the stock tree builder makes one tree for each region
of the column (north region, centre channel, the two stream channels and the
south strip), and the column's lane net hangs on the tap as well.

The partitions' own trees add 208 to 239 ps behind their pins (224 ps at the
middle, run band-7). After the builder, every top register, SRAM clock pin,
lane net and partition pin is delayed to one target, the latest top leaf or
the partition pin plus 224 ps, whichever is later. Delay buffers go in at the
highest tree node whose whole subtree is early, so a few buffers serve many
registers. Clock gates are moved up their region's tree by one level more than
the depth of their own tree, so that gated registers see as many stages as
their neighbours. The SRAM read registers are clocked 60 ps ahead of the
target, because they start the decoder paths into the partitions' pin flops,
the longest paths of the top. In test mode the ring tree's scan_clk passes
delay buffers ahead of the ring mux, which put the ring registers into the
core tree's window.

That balance is set on placement parasitics, and the routed tree departs from
them by up to 60 ps a leaf (run top-19). The ECO stage (``make
loquat_duc-eco``) therefore measures the routed tree again at SS on its
extracted parasitics and retrims it. It takes out delay buffers above leaves
that are late, lifts a late subtree past one buffer, and adds delay buffers
ahead of subtrees that are early, all against one target that it chooses to
need the fewest buffers. No edit touches a net that a trunk, tap, region or
partition buffer drives. Those nets are long and keep their extracted
parasitics in the session, while every changed net is timed without wire
until it is routed. Hold is then repaired with a 10 ps margin for that
difference.

Later ECO rounds (``flow/loquat_duc/eco.mk``) run the same script on the
routed result of the round before, each with a tolerance and a list of
targeted edits of its own (delay cells, resizes, pads, nets routed again from
fresh guides). The second round (run top-19 eco2) retrims only the groups
more than 20 ps off the registers' mean arrival at SS, the lane nets among
them, with a lane's pads ahead of its lane buffer so that data and forwarded
clock move together. Its record showed that no cell hanging on a lane net may
change: a resized forwarded-clock cell had the lane net routed again and
widened lane 0's spread past sign-off's window. The third round therefore
mends lane 0 by its late bits' port buffers alone.

The lane net clocks the 64 lane flops and the forwarded-clock driver
``duc_fclk_driver``, an inverter of the kit's cells. Its buffer is the only
driver after the split between data and forwarded clock, and it stands just
above the lane flops, which the placer packs at the lane's pins. Each lane flop
stores its bit inverted and drives the pin from QN through a port buffer, and
the forwarded clock passes four small buffers, the inverter and the same port
buffer, which the clock tree hook makes SLVT for these paths alone. In the
SDC each ``lane_fclk[a]`` is a generated clock, core_clk inverted, on its port,
and the lane data are checked against it on one edge.

ring_clk enters on the west edge and clocks only the ring sides of the two
bridges. Registers that change once per slot (FIR sample history, combs,
encoder, stream counters) are clock-gated by the slot enable through
``duc_clkgate``, whose enable is forced open while the domain's reset is
asserted.

Each domain has a reset synchronizer (``duc_rst_sync``) at its root, and the
core domain has a pipelined synchronous reset tree (``duc_reset_pipe``) of equal
depth to every column and partition. In shift mode ``test_mode`` selects
scan_clk at both clock roots and bypasses the reset synchronizers. Each
partition has two scan chains, and top chains 2s and 2s+1 pass through
``u_band(s)`` and a share of the top's flops. Scan flops are swapped and chains
stitched by our own odb scripts (``flow/scripts/scan_swap.tcl`` and
``scan_stitch.tcl``), because the stock scan insertion fails on this kit.

Floorplan
---------

The SRAMs stand upright. This is a FinFET kit, so a macro may be mirrored but
never turned by 90 degrees. The eight partitions therefore form a single row,
and each column a, from west to east, holds:

=========================== ========== ==========================================
item                        width      contents
=========================== ========== ==========================================
SRAM of stream 2a           20.33 um   MY, pin edge facing east
stream channel              8 um       encoder, address and read register, decoder
``u_band(2a)``              W_P        R0, data inputs on its west edge
centre channel              11.9 um    clock tap, apply and ring hops, merge, lanes
``u_band(2a+1)``            W_P        MY, data inputs on its east edge
stream channel              8 um       as above
SRAM of stream 2a+1         20.33 um   R0, pin edge facing west
=========================== ========== ==========================================

Neighbouring columns meet back to back at their SRAMs. From south to north
there is a 16 um strip for the merge registers and lane flops, the partitions
of height H_P, and a 40 um north region for the band FIFOs, ring nodes and the
clock trunk. The band pins sit on the north edge above their stream's SRAM, and
each lane's 65 pins are centred on the south edge under its column's centre
channel in the DAC's bit order. The SRAM's read pins lie on the lower 67.5 um of
its pin edge, beside the partition's lower half, so each 39-bit read bus crosses
only its 8 um stream channel.

Power
-----

A partition carries M1/M2 rails and M5/M6 straps, with its supply pins on M6
and nothing above. The top adds M7 straps (0.544 um on a 10.8 um pitch) over
everything, landing on the partitions' M6 pins and on the SRAMs' grids, whose
horizontal M4 pin stripes are crossed by M5 macro straps. The chip's bumps are
16 um pads on a 50 um grid per rail, the two rails 25 um apart, centred on the
die: 18 columns and four rows per rail, eight rows from 7.81 to 182.81 um. The
outer rows overhang the die by 0.19 um, and their pads keep the source points
that lie inside the outline, because the block's edge is not the chip's. M9
runs under every bump column as four straps of 1.72 um at a 2.76 um pitch
(10 um in all, 1.04 um apart), because the deck allows M9 at most 2 um wide
(M9.W.5). The flow lays one 10 um strap, and the ECO stage splits it with new
V8 arrays at every crossing. 2 um M8 straps of the two rails
alternate every 8.33 um, so an M7 strap reaches an M8 strap of its rail within
8.3 um. For sign-off each bump is given as five source points on each of
the four M9 straps under its pad. The 3% static drop is shared as 2.5% at the top and 0.5% in a
partition, at 3 mW per SRAM. On the top-18 layout with this grid the drop was
1.42% (VDD) and 1.77% (VSS), against 2.81% and 3.62% with the first mesh of
1.6 um straps under bumps anchored at the die's corner
(runs/top_power_grid.rst).

Sizes and margins
-----------------

**Cycle.** The period is 930 ps at SS. Sign-off takes 30 ps of setup
uncertainty and a 5% derate on cells and nets (10% on the SRAMs, whose views
are typical only), which leaves about 750 ps of logic per stage after
clock-to-output, the scan multiplexer and setup. The mixer's multipliers take
three stages, and the 32-bit loops one stage each. The SRAM's 218 ps
clock-to-output (240 ps with its derate), an estimate read from its typical
view, goes into a register about 20 um
away.

**Partition.** Synthesis at 930 ps with NTAPS = 7 gives 5,247 um2 in 40,958
cells, and the scan swap brings it to 5,581 um2. A first run on a
78.3 x 129.6 um core placed 5,454 um2 with taps, and the clock tree, its hold
repair and repair at global routing took that to 5,646 um2. At 58% that needs
9,740 um2, which at an aspect of about 0.6 is a core of 75.6 x 129.6 um
(9,798 um2, 57.6% expected at the end), and the partition with its 1.08 um pin
ring is 77.76 x 131.76 um.

**Outline.** A column is 2 x 20.33 (SRAMs) + 2 x 8 (stream channels)
+ 2 x 77.76 (partitions) + 11.9 (centre channel) = 224.1 um, and four columns
with 3.4 um at each end give a width of 903.15 um on the site grid. The height
is the 16 um south strip, the 131.76 um partition and the 40 um north region,
plus the rows' margins, 190.62 um. The die is therefore 903.15 x 190.62 um
(0.172 mm2, 4.7:1). It is taller than one SRAM (166.6 um), because the
partition needs more area than planned, and it keeps the plan's aspect of
about 5:1 by staying one partition tall.

**Lane window.** The pins allow data to change within +-40 ps of the lane
clock's falling edge. After 8 ps of hold and 30 ps of setup uncertainty the
window is [-32, +10] ps, 42 ps wide. Everything after the lane buffer, where
data and forwarded clock split, counts against it at its own extreme of the
5% derates. In top-19 at SS the data branch is the flop's clock-to-output
(about 49 ps) and the port buffer (26 ps), and the clock branch four delay
cells (73 ps), the inverter (5 ps) and the same port buffer (28 ps), so the
derates alone take about 0.1 x (75 + 107) = 18 ps, and the rising and falling
bits and the spread of the lane net take the rest. The sum of setup and hold
slack on a lane is the window's 42 ps less the lane's span from earliest to
latest bit:

==== =============== ============== =============== ==============
lane span at SS      sum at SS      span at FF      sum at FF
==== =============== ============== =============== ==============
0    39.0 ps         +3.0 ps        27.9 ps         +14.1 ps
1    35.6 ps         +6.4 ps        24.8 ps         +17.2 ps
2    37.0 ps         +5.0 ps        26.6 ps         +15.4 ps
3    40.1 ps         +1.9 ps        28.8 ps         +13.2 ps
==== =============== ============== =============== ==============

Every sum is positive, so the forwarded-clock delay can centre each lane; the
four delay cells put the lanes 0 to 2.5 ps early of centre at SS, and lane 0
misses the hold side by 1.0 ps (run top-19, doc/lane_skew.rst). A stage moved
below the split would cost a tenth of its delay from every sum, so each lane
keeps one buffer after the split, placed just above its flops.

**Clock tree.** Insertion is at most 600 ps from the core_clk pin to any flop
and 350 ps inside a partition, so at most 250 ps from the pin to a partition's
clock pin. Skew is at most 80 ps in a partition and 100 ps over the block.
Every register on a top port path lies within 40 ps of the mean arrival of the
top's registers at SS, TT and FF, inside sign-off's 46.5 ps, and the lane nets
take their balancing delay before the split to the forwarded clock. The four
lane clocks lie within 250 ps of each other.

**Cells.** SLVT is held to 32% of the cells at each level. The planned sizes
were 27,000 cells per partition and 15,000 for the top's own logic (231,000 in
all). The runs record what synthesis gave (see the run records of the
partition's synthesis and of the top's placement).

RTL freeze
----------

The RTL of both levels is frozen at commit 4c8d6b6, in which the SRAM read
register loads through an enable and the ECC error flags are registered ahead
of the counters. The first full runs of both levels (band-7 and top-18 in the
run records) were built from it. Coverage on it is 100% of lines at both
levels and 98.3% (partition) and 98.6% (top) of branches, and CI measures it
on every change. A later RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.
