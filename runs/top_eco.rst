ECO of the routed top (top-19 eco)
==================================

Top-19 missed on its clock tree because the balance in ``cts_post.tcl`` was
set on placement parasitics: the routed trunk came out about 60 ps faster than
estimated and single leaves up to 60 ps either way, so the top's registers
spread from 407.7 to 610.2 ps at SS. The same spread caused the setup misses on
the band inputs, the hold misses on the SRAM read registers' scan inputs
(a read register of one stream feeds the next stream's, and the two were
clocked 136 ps apart) and the port-register skew. The first DRC windows also
showed the 10 um M9 supply straps over the deck's 2 um maximum (M9.W.5).

Rather than a third full run of the top, these were fixed on the routed
database by a scripted ECO stage, ``make loquat_duc-eco`` (flow/loquat_duc/eco.mk),
which the sign-off, ``make checks``, the scan simulation and ``make handoff``
now read. It was run from commit 4f38813 on the top-19 database with
``make loquat_duc-eco TOP_ECO_AFTER= TOP_THREADS=14`` (top-19 itself was built
with 10 threads up to placement and 14 from the clock tree on, so the stage
stamps of the earlier stages do not match a single thread count).

The stage
---------

#. ``eco_lane.tcl`` times the lane pins at SS alone on the routed top, because
   a generated clock's latency mixes corners when several are loaded. It
   found 27 bits under 2 ps of hold, worst -1.0 ps (lane 0, bits 34 to 51),
   as sign-off had.
#. ``eco_clock.tcl`` measures every clock node and sink group of the routed
   tree at SS from the extracted SPEF, and ``eco_clock_plan.py`` plans the
   trim: delay buffers above late leaves are taken out, a late subtree is
   lifted past one buffer, and delay buffers go in ahead of early subtrees,
   all against one target chosen to need the fewest buffers. The read
   registers keep their 60 ps advance and the partition pins their 224 ps.
   No edit may touch a net that a trunk, tap, region or partition buffer
   drives.
#. In the first five attempts ``eco_lane_apply.tcl`` put a BUFx2 ahead of
   each of the 27 lane pins; the sixth leaves the lane pins alone (see below).
#. ``eco.tcl`` repairs slew and then hold with a 10 ps margin (from the
   fourth attempt: slew, upsized drivers of long nets, hold, setup and hold
   again), legalizes only the new cells, removes the wires of every net
   whose pins changed (from the fifth: drops the clock wire rules), routes
   them incrementally, places the fill again and runs ``eco_power.tcl``,
   which splits each 10 um M9 strap into four 1.72 um straps at a 2.76 um
   pitch with new V8 arrays at every crossing. ORFS then writes the final
   report, netlist, SPEF and merged GDS.

Two first attempts were stopped. In the first, the plan could also change the
tap and region nets; those lost their extracted parasitics in the session,
the tree looked up to 140 ps off, and hold repair asked for 4,278 buffers. An
estimate from placement for the changed nets (``est::estimate_parasitic_net``)
was no better on those long nets (a tap net at 50 ps against 160 ps routed)
and left the resizer unable to run (EST-0104). The plan was then held off the
long nets, and the changed nets, all short, are timed without wire. Against a
placement estimate of them this was 4 to 9 ps optimistic, which the 10 ps hold
margin covers.

Plan and repair
---------------

::

    target 541 ps, step 24.0 ps, 373 edits, 372 pads, 78 sinks still late
    reg    499 nets:  451.4 to  610.0 ps before,  529.0 to  553.0 ps planned
    read     8 nets:  410.0 to  567.3 ps before,  474.7 to  514.6 ps planned
    band     4 nets:  263.1 to  289.1 ps before,  311.2 to  315.8 ps planned
    edits: lift 14, pad 338, remove 21

The 78 late sinks are two streams' read registers (``clk_read2``,
``clk_read7``), which hang on a region tree that may not be changed, so they
keep 26 and 45 ps of advance instead of 60.

The session then found 11 slew violations (3 buffers) and 2,432 hold
endpoints under the 10 ps margin, and inserted 2,736 hold buffers. With the
lane pins left out, its timer read setup -12.7 ps at SS on 3 endpoints and
hold +11.1 ps (SS) and +10.0 ps (FF) after the repair, before routing.

Detailed route
--------------

The detailed route visits the whole die in each of its first three passes,
whatever the size of the change, about 35 to 40 minutes a pass on 14 threads
here. The first attempt ended its first pass with 3,353 violations and its
second with 1,222, and stopped 10 minutes into the third with DRT-1231 on
``u_column3.u_stream1.ram_address[8]$_DFF_P_/D`` (a pin without an access
point), a flop next to new hold buffers. ``eco.tcl`` then removed that net's
wires and started the route again, as it is written to do up to three times.
The router keeps its work only when it ends, so the second attempt started
from the same state as the first.

The second attempt ended its first three passes with 4,529, 2,402 and 2,353
violations. From the fourth pass on it stalled at about 1,200 (1,204 after
the fourth, 1,193 after the ninth and the tenth), and it was stopped in its
eleventh pass. The report of the fifth pass shows why:

::

    890 violation type: Metal Spacing
    221 violation type: Short
     64 violation type: Lef58EolKeepOut
    697 on M2, 277 on M1, 204 on M3
    476 of 1,198 against VDD or VSS (the M1/M2 rails)

Most of the rest involve clock nets that carry the tree builder's
double-spacing rule (``CTS_NDR_*``), such as ``clknet_0_*`` nets below which
the plan put delay buffers, and the lane nets next to them. In the full route
these nets found room because everything was routed together. In the ECO they
have to fit between the wires that stay, with twice the spacing, beside the
rails.

Third and fourth attempts
-------------------------

``eco.tcl`` drops the non-default rule of every clock net whose wires it
removes (77 nets). The third attempt ran the stage unchanged otherwise; its
first pass stood at 2,248 violations at 80% of the die, against 3,641 at the
same point of the second attempt. It was stopped there, because a trial on
its repaired database had shown two misses that the route would have kept:

* Setup on the band inputs. Re-read after the repairs, the SDC put the
  inputs' budget at the mean port register arrival again, and the timer read
  -20.1 ps at SS on 8 endpoints (``band7_valid`` to
  ``u_column3.u_stream1.u_fifo.push_ready``). The capture register is at its
  target (541.3 ps late arrival, against 537.1 ps for the register that the
  budget takes), but the input nets carry the flow's hold buffers on their
  shared part (``hold6708``, ``hold6702``, ``hold6703``, 112 ps at SS) in
  front of 270 ps of logic. In the trial, ``repair_timing -setup`` after the
  hold pass resized 12 cells and reached +0.4 ps, and a second hold pass
  (138 buffers) brought hold back to +10.0 ps at FF without touching setup.
* Slew on long signal nets. ``repair_design`` reads the nets that keep their
  SPEF through wire load models (EST-0027), which give no wire, so 9 pins on
  placement buffers driving 29 to 42 fF of wire stayed over 320 ps. Upsizing
  each driver on the extracted wire, one size at a time, brought all nine
  under 291 ps in the trial.

The fourth attempt, from this commit, adds both: ``::eco_slew_resize``
upsizes the drivers (8 drivers for the 9 pins), and the repairs run hold,
setup with a 10 ps margin, and hold again. Before routing its timer read,
lane pins left out, setup +12.1 ps at SS, hold +11.1 ps (SS) and +10.0 ps
(FF), with 2,738 hold buffers and 6 cells resized for setup. Four slew pins
remain, all on two tap nets of the clock tree (``clk_tap1``:
``clk_region_buf1_east/A`` 389.3 ps, ``clk_pad53/A`` 362.3 ps; ``clk_tap3``:
``clk_pad367/A`` 327.3 ps, ``clk_pad161/A`` 321.6 ps at SS in the session).
Those nets run about 500 um on M4 and M5 with 41 to 46 fF of wire, and the
slew at their far ends is set by the wire: the trial's upsizing of
``clk_tap_buf1`` from BUFx16f to BUFx24 moved 389.3 ps to 386.7 ps. The fix
belongs in the tree (the tap nets on M6 and M7, or a repeater half way), and
either changes the tree's delays that the balance rests on, so the ECO
leaves them.

The fourth attempt's route ended its first two passes with 3,117 and 973
violations and stopped with DRT-1231 on the same pin as the first attempt,
after 90% of its third pass. The retry (``6_eco_drt_1.log``) ended its
passes with 4,074, 1,923, 1,907, 998, 971 and 971 violations, and was
stopped in its seventh. The report of its fifth pass:

::

    971 violations: 728 Metal Spacing, 169 Short, 58 Lef58EolKeepOut
    652 on M2, 277 on M1, 32 on M3
    458 between a clock net and VDD or VSS
    161 between a clock net and a cell, 167 between two signal nets

Dropping the rule on the rerouted nets did not reach the cause. The clock
nets in those violations include nets that the ECO never touched
(``clk_trunk`` against VDD at y = 178.75 um, ``clk_tap0`` against VSS), which
the router had ripped up to clear violations next to them and could not lay
again with the tree's double spacing between the rails and the new cells.
The base route of top-19 had ended with none.

The fifth attempt drops the rules (``clk_wide`` and the tree builder's
``CTS_NDR_*``) on every clock net before the detailed route, so that a wire
that the router lays again takes the default rules; the wires that stay keep
their drawn width. It also reroutes, ahead of the route, the net of each pin
listed in ``flow/loquat_duc/eco_access.txt``, now the one pin of the two
DRT-1231 stops, because a stop costs the whole route again.

Fifth attempt: routed, and two faults found by sign-off
------------------------------------------------------

With the rules dropped (270 more nets) and the pin's net rerouted ahead, the
route ended its passes with 2,356, 264, 240, 5 and 0 violations, in 2,020 s
on 14 threads, and the stage finished (fill, M9 split, extraction, final
report, merged GDS). Its own timer on the extracted wires read, lane pins
left out, setup -17.7 ps at SS on 6 endpoints, hold -1.8 ps at FF on 2, and
14 slew pins.

A full sign-off of it was started and stopped after 12 minutes, once these
had shown:

* ``equiv``: 64 registers' next states differ from the synthesised netlist
  (``u_column1.u_stream0.encode_data`` and ``u_column3.u_stream1.encode_data``),
  and ``gatesim`` failed every test on the final netlist (lane 1 and lane 3
  data from core cycle 166). The clock plan had lifted
  ``clkbuf_0_u_column1.u_stream0.encode_clk`` and its twin in column 3 past
  their driver, which is the stream's encode clock gate, so those registers
  ran ungated. A lift may now pass a buffer only, in the planner and again
  in ``eco_clock.tcl`` (FLW-957). The replanned trim lifts the four
  ``clkbuf_2_*`` buffers below ``clkbuf_0`` instead; 376 edits, 102 sinks
  still late (up to 560 ps planned against 553).
* ``slack``: the lane ports passed hold at SS but missed setup, -15.6 ps at
  SS on the 27 buffered bits (-5.0 ps at TT, -1.6 ps at FF). On those bits
  the setup and hold slack add up to about 1 ps, so a BUFx2 of about 17 ps
  only moves the miss. The lane pins are now left unbuffered
  (``eco_lane_apply.tcl`` is gone); ``eco_lane.tcl`` still writes the bits
  short of hold at SS as a report.
* ``clocks``: port registers 51.5 ps from the mean at SS (36 of 1,328 over
  46.5 ps) and 50.1 ps at FF (96 over), against 83.8 ps and 262 over in
  top-19. The early end at SS is the lane 0 flops (447.6 ps against a mean
  of 499.1 ps), which the trim may not touch.
* ``slack`` besides the lanes: setup -20.7 ps at SS on the band inputs (6
  endpoints), hold -1.8 ps at FF (2, ``u_band0/scan_out[1]`` to
  ``scan_lockup_1_1``) and -18.0 ps at FF in shift (9, ring bridge flops
  ``u_ring_west.pass_frame`` to ``cfg_out_data``).
* ``electrical``: 14 slew pins at SS, the four on the two tap nets and ten
  on signal nets (``_24021_/A2`` 363.8 ps).

Passed in those 12 minutes: lock, size, design, structure, placement,
crossings, grid, bench, parasitics, corners, coverage, macros, constrained,
exceptions and sdc. ``power`` and ``ir`` stopped because the workload failed
on the final netlist. DRC, LVS, routing and mutants had not finished.

Sixth attempt (top-19 eco)
--------------------------

Run from commit a0a6c83 with ``make loquat_duc-eco TOP_ECO_AFTER= TOP_THREADS=14``.
The clock plan: target 541 ps, 376 edits (338 pads, 21 removals, 17 lifts,
each past a buffer), 102 sinks still late. No lane pin was buffered. The
session found 2,432 hold endpoints under its 10 ps margin (2,736 buffers),
resized 6 cells for setup, and added 2 more hold buffers; before routing it
read setup +12.1 ps at SS, hold +11.1 ps (SS) and +10.0 ps (FF), lanes left
out. 3,174 cells were new, resized or moved and 29,984 held in place; the
wires of 2,783 nets were removed, and the rules of 79 rerouted and 268 other
clock nets dropped. The route ended its passes with 2,377, 289, 256, 7 and
0 violations. The stage took 47 minutes in all on 14 threads.

Full sign-off with ``--record`` (``signoff run signoff/loquat_duc.toml
--record -j 12``), the project's checks (``make checks``), the lane table
(``make lane-skew-table LANE_SKEW_RUN="top-19 eco"``) and the scan shift
simulation (``make scan-shift-top``) on its result. Sign-off failed on
``slack`` and left ``clocks`` and ``electrical`` open; the lane output hold
in shift at FF (-0.3 ps, one bit) had no pending row then and now has one.
``runs/signoff.csv`` holds the run's recorded figures.

========================== =============================== ===============================
figure                     top-19                          top-19 eco
========================== =============================== ===============================
setup func SS (sign-off)   -30.2 ps, 47 endpoints          -22.7 ps, 6 endpoints
hold func (sign-off)       -2.5 SS, -37.5 TT, -63.4 FF     -1.7 ps at FF, 1 endpoint
hold shift (sign-off)      -2.5 SS, -37.5 TT, -63.4 FF     -17.9 ps at FF, 7 endpoints
lane output hold           -1.0 ps at SS, 5 bits           -1.1 ps at SS, 5 bits; -0.3 ps at FF in shift, 1 bit
port registers             83.8 / 78.1 / 74.7 ps           51.6 / pass / 50.9 ps (SS / TT / FF)
slew pins over 320 ps      20 SS, 10 TT, 5 FF              14 SS, 4 TT, 4 FF
flat skew (own)            202.5 ps                        117.8 ps
flat insertion (own)       610.2 ps                        588.2 ps
flat setup (own)           -38.2 ps at SS                  -11.1 ps at SS
flat hold (own)            -63.4 ps at FF                  -18.5 ps at FF
equiv, gatesim             pass                            pass
IR drop VDD / VSS          1.42% / 1.45%                   1.47% / 1.59%
LVS, routing               pass                            pass
DRC, 364 of 1,820 windows  M9.W.5 (pending then)           clean (2,967 s)
verdict                    SIGNOFF FAIL                    SIGNOFF FAIL, 26 checks pass
========================== =============================== ===============================

Excerpt of the sign-off log (``build/signoff_eco_full.log``, failing items
cut after the figure; the pending notes are left out):

::

    FAIL  slack        37 of 42 items passed
      fail setup/func/SS: -0.022659 ns, band6_valid to
           u_column3.u_stream0.u_fifo.push_ready$_SDFF_PN0_/D; 6 of 11563 endpoints miss
      fail hold/func/FF: -0.001742 ns, u_band0/scan_out[1] to scan_lockup_1_1/D; 1 of 11552
      fail hold/shift/FF: -0.017904 ns, u_ring_west.pass_frame[20]$_DFFE_PP_/QN to
           u_ring_west.cfg_out_data[4]$_SDFF_PN0_/D; 7 of 11570
      fail output_hold/func/SS: -0.001051 ns, u_lane0.g_bit[37].u_flop/QN to lane0_data[37]; 5 of 273
      fail output_hold/shift/FF: -0.000281 ns, the same bit; 1 of 293
    OPEN  clocks       11 of 13 items passed
      fail port_skew/func/SS/core_clk: 0.051633 ns (at most 0.0465),
           u_lane0.g_bit[37].u_flop/CLK at 0.4476, mean 0.4992; 36 of 1328 port registers over
      fail port_skew/func/FF/core_clk: 0.050898 ns; 96 of 1328 over
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 14 pins over; worst clk_region_buf1_east/A 0.3829 ns,
           _24021_/A2 0.3612 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 925 s
    PASS  lvs          7 of 7 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 2967 s
    SIGNOFF FAIL loquat_duc (not signed off): 26 passed; failed: slack;
      open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What is left, and why:

* Setup on the band inputs (-22.7 ps, ``band6_valid`` to
  ``u_column3.u_stream0.u_fifo.push_ready``): three hold buffers (99 ps at
  SS, one from the flow and two from the ECO) sit on the input's shared net
  ahead of 280 ps of logic. The session timed the new nets without wire and
  read +12.1 ps, so it did not see this.
* Hold at the partition boundary: flat, ``u_band0`` ``sum_row[5]`` through
  ``scan_out[1]`` to the lockup latch ``scan_lockup_1_1`` misses by 16.5 to
  18.5 ps at every corner, where sign-off, which times the partition through
  its Liberty view, reads -1.7 ps at FF. The lockup latch is fed straight
  from the partition's scan output.
* Hold in shift (-17.9 ps at FF, ring bridge flops): the ECO repairs hold in
  func only.
* Slew: the four far sinks of ``clk_tap1`` and ``clk_tap3`` (about 500 um of
  M4 and M5 each), and ten sinks of two signal nets at SS: five on
  ``net7672``, which the ECO's repair gave a new driver (``wire7664``; up to
  363.8 ps, ``_24021_/A2`` 361.2 ps in sign-off), and five at 321 ps on
  ``net4046``, whose pins and route the DEFs show unchanged from top-19.
* Port registers and flat skew: the lane flops, which no edit may touch, are
  the early end (447.6 ps at SS against a mean of 499.2 ps).
* Lane hold at SS (-1.1 ps, lane 0 bit 37): the bits' setup and hold slack
  add up to about 1 ps.

Next step
---------

A second ECO round on this database, in the same stage form, would take the
session's parasitics from its own extraction and can mend the setup, the
boundary hold (a hold buffer after ``scan_out[1]``), the ten signal slew pins
and, in a session with the shift SDC, the shift hold. The tap-net slew and the
lane flops' early clock need a change to the tree: the tap nets on M6 and M7
or a repeater half way, and the lane nets brought into the balance. The lane
window needs the bit spread narrowed, as doc/plan.rst derives.
