Second ECO round of the routed top (top-19 eco2)
================================================

The first ECO round (top-19 eco, `top_eco`_) left the top failing sign-off on
six classes: setup of six band-input paths, one boundary hold path at FF,
seven ring bridge paths in shift, lane 0's output hold, the port register
skew, and 14 slew pins. Each was read on the round's routed database in
sessions of the build folder (func and shift constraints, all corners, and
one-corner sessions for the lane window) before this round was written. The
round runs the same stage script (``eco.tcl``) on the first round's routed
result, ``make loquat_duc-eco2`` (flow/loquat_duc/eco.mk), and sign-off,
``make checks``, the scan simulation and ``make handoff`` now read its result.

Its recorded run (top-19 eco2) was made from commit 253b2b4 with
``make loquat_duc-eco2 TOP_eco2_AFTER= TOP_THREADS=14`` on the database that
the first round's scripts of commit a0a6c83 had written. The first round's
scripts changed in the same commit, in additions that its settings leave off
(the fix hook, the lane trim, a kind subset, a tolerance setting, the cell
prefix, a trial stop, a clock layer range, a no-repair setting and the route
cleanup), so ``make`` now takes its stage as stale and runs it again before
this one. Each addition is inert under the first round's settings, which
was read in the diffs and was then shown by the rebuild from committed files
(`rebuild`_): the rerun changed, held and rerouted the same numbers of cells and
nets as the recorded round (counts compared, not the cells one by one).

.. _rebuild: rebuild.rst

.. _top_eco: top_eco.rst

Causes found on top-19 eco
--------------------------

Band-input setup (-22.7 ps at SS)
  ``band6_valid`` reaches the FIFO of ``u_column3.u_stream0`` through three
  hold buffers on the port's own net (99 ps at SS), then a BUFx2 and a NAND2x1
  with a fanout of nine (103 ps of slew). The hold paths from the same port
  had 25.6 ps at FF, so one of the three buffers was not needed. The first
  round's setup pass had read +12.1 ps, on new nets timed without wire.

Boundary hold (-1.7 ps at FF)
  ``u_band0/scan_out[1]`` into ``scan_lockup_1_1``. Through the partition's
  timing view the path reads -1.7 ps; the flat check reads -18.5 ps at FF and
  -16.5 ps at SS. Its setup slack is 338 ps.

Shift hold (-17.9 ps at FF)
  ``u_ring_west.pass_frame`` to ``u_ring_west.cfg_out_data[0..7]``, core_clk
  flops that capture from ring_clk flops. In func the crossing has a bound
  and no hold check, so the round's session (func constraints) cannot see
  these, and their func setup slack is over 300 ps.

Lane 0 hold (-1.1 ps at SS, -0.3 ps at FF in shift)
  Lane 0's hold and setup slack add up to 3.0 ps at SS (hold -1.1 ps on
  bit 37, setup +4.0 ps on bit 4); the forwarded clock sits late in that sum.
  One-corner sessions tried twelve sizes of the forwarded-clock chain's
  cells. Two BUFx3 in place of the first two BUFx2 of the delay chain gave
  hold +1.8 and setup +1.6 ps at SS, hold +11.0 and setup +3.3 ps at FF.

Port register skew (51.6 ps at SS)
  The first round's trim held the lane nets, and lane 0's flops stayed at
  486.7 ps (mean late arrival at SS) against 571 ps for lanes 1 and 3 and a
  register mean of 539.9 ps. Pads ahead of a lane buffer move the lane's flops
  and its forwarded-clock chain together, after the point where the lane
  window is taken, so the lanes can be trimmed like the registers.

Slew (14 pins)
  Ten pins are on two signal nets whose drivers the first round's upsizing did
  not see (one new, one at 321 ps). Four are the far ends of the tap nets
  ``clk_tap1`` and ``clk_tap3``: 500 um of M4 and M5 each, with 12.9 and
  10.4 kOhm of extracted resistance, unchanged from top-19. The wire, not the
  driver, sets their slew, and a repeater or upper layers for those nets
  would move the whole tap subtree; this round leaves them.

The round
---------

#. ``eco_clock.tcl`` measures the tree again at SS on the first round's SPEF.
   The plan (``ECO_CLOCK_KINDS="reg read lane"``, ``ECO_CLOCK_TOLERANCE=20``,
   ``ECO_CLOCK_LANES=1``) aims at the registers' mean arrival and moves only
   the groups more than 20 ps off it. The partition pins stay. Pads go ahead
   of a lane buffer, never on the lane net. The first round's pads may be
   taken out, and the new cells are named ``clk_eco2_*``.
#. ``eco_fix.tcl`` applies ``eco_edits.txt``: BUFx2 delay cells ahead of the
   eight ``cfg_out_data`` D pins (three ahead of bit 4, two ahead of the
   others) and ahead of ``scan_lockup_1_1/D`` (three), and the two BUFx3 of
   lane 0's forwarded-clock chain. It then bypasses each hold buffer on a
   setup-failing path and keeps the bypass where every path through the
   buffer's loads keeps 10 ps of hold in every corner.
#. ``eco.tcl`` repairs as in the first round (slew, upsized drivers of long
   signal nets, hold, setup, hold), with a setup margin of 20 ps in place of
   10, since the partition's timing view reads the boundary paths up to 16 ps
   better than the flat check. Route, fill and extraction follow as before.
   The M9 straps were split in the first round, so ``eco_power.tcl`` does not
   run.

Plan and repair
---------------

From the round's log (build/loquat_duc/logs/asap7/loquat_duc/eco2/6_0_eco.log)
and its plan report; the trial target (``make loquat_duc-eco2-trial``) had
given the same figures before the run.

::

    kinds reg read lane, target 539.9 ps, step 24.4 ps, 27 edits, 4 pads, 192 sinks still late
    reg    499 nets:  519.8 to  588.1 ps before,  520.4 to  562.3 ps planned
    read     8 nets:  473.1 to  515.9 ps before,  473.1 to  515.9 ps planned
    band     4 nets:  304.2 to  310.5 ps before,  304.2 to  310.5 ps planned
    lane     4 nets:  486.7 to  571.1 ps before,  533.1 to  549.2 ps planned
    edits: lift 20, pad 3, remove 4

- Lanes: two pads ahead of lane 0's chain and one ahead of lane 2's; a pad
  each taken out above lanes 1 and 3.
- Late registers: ``u_column3.u_stream1``'s FIFO entry clocks and encode
  gate and ``u_column1.u_stream0``'s encode clock lifted past one buffer
  (587.9 to 562.0 ps planned for the latest); two more pads taken out.
- Listed edits: 18 delay cells and two resized cells. The lockup latch's
  hold in func went from -1.7 to +31.6 ps in the session.
- Hold buffers: 2 of 11 on setup-failing paths taken out (``hold8072`` on
  ``band6_valid``: setup -21.3 to +11.6 ps, hold +12.0 ps; ``hold9843``:
  -9.4 to +23.5 ps), 9 kept because hold would fall under 10 ps.
- Slew: ``wire7664`` BUFx2 to BUFx5 (361.2 to 289.2 ps), ``place4047`` BUFx3
  to BUFx5 (322.4 to 276.0 ps). The four tap-net pins are left.
- Repairs: 244 cells added in all. In the session, with new nets timed
  without wire and the lane ports out of view: setup +20.2 ps at SS, hold
  +10.0 ps at FF and +11.7 ps at SS, no failing endpoint, 4 slew pins (the
  tap nets).
- 295 cells new, resized or moved; 33,107 held in place; wires of 363 nets
  removed.

Route
-----

First run (commit 71008c4): the detailed route stopped at once with DRT-1231
on ``u_column0.u_stream1.u_fifo.gen_entry[1].value[21]$_DFF_P_/D`` and ran
again after its net's wire was removed (eco.tcl's retry). It then went from
828 violations to 239, 226 and 194, and stayed at 194 for the remaining 61
passes up to the pass limit of 64, so the stage stopped and wrote
``6_eco_unclean.odb``: 92 shorts, 75 end-of-line keep-outs, 17 spacing, 9
end-of-line spacing and 1 cut spacing, spread over the whole top on M2 and
M3. Compared with the first round's database, 172 of them lie between a net
that the round routed again and a net that kept its wire, 9 between a
rerouted net and a cell, 3 between two rerouted nets and 10 between two nets
that kept their wires. A net that kept its wire also kept the guides of the
round that last routed it; the likely cause, not shown, is that the router
does not take such a net off them.

Two changes followed (commit 253b2b4): the pin above goes into the round's
access list (``eco2_access.txt``), so that its net is routed whole from the
start; and a route that ends with violations runs again, up to twice, after
every net that its report names has been given fresh guides
(``::eco_reroute_net``: the net's pins move to a new net of the same name,
which the incremental global route takes up).

Second run (commit 253b2b4, the run top-19 eco2): the same plan and repairs
as the first (the session is deterministic), 363 nets' wires removed, and a
route from 634 violations to 45, 32 and 0 in four passes, with no cleanup
needed. The detailed route took 2,197 s and the whole stage about 48 minutes
on 14 threads. On the round's own extraction, with the lane ports out of
view: setup +5.7 ps at SS, hold +11.7 ps at SS and +5.9 ps at FF, no failing
endpoint, and 5 slew pins (the four tap-net pins and one more).

Sign-off
--------

``signoff run signoff/loquat_duc.toml --record -j 12`` at commit 839e116 (log
excerpt below): **SIGNOFF OPEN**, 26 checks pass and three are open, each
on the pending list. DRC took 3,595 s and is clean; LVS, routing, equiv
(5,469 registers, 832 macro inputs), gatesim (11 tests on the synthesized
and final netlists), IR (VDD 1.47%, VSS 1.60%), power (243 mW on the
workload at TT), mutants and coverage pass.

::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst clk_region_buf1_east/A 0.3829 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed
            fail output_setup/func/SS: -0.000903 ns, u_lane0.g_bit[4].u_flop/QN to lane0_data[4]; 5 of 273
            fail output_hold/func/SS: -0.000774 ns, u_lane0.g_bit[37].u_flop/QN to lane0_data[37]; 1 of 273
    OPEN  clocks       12 of 13 items passed
            fail port_skew/func/FF/core_clk: 0.047444 ns (at most 0.0465); 58 of 1328 port registers over
    SIGNOFF OPEN loquat_duc (not signed off): 26 passed; open: slack, clocks, electrical

=========================== ============================ ============================
figure                      top-19 eco                   top-19 eco2
=========================== ============================ ============================
setup, registers (SS)       -22.7 ps, 6 endpoints        pass
hold func                   -1.7 ps at FF                pass
hold shift                  -17.9 ps at FF, 7 endpoints  pass
lane ports at SS            hold -1.1 ps (5 bits)        setup -0.9 ps (5), hold -0.8 ps (1)
lane hold in shift at FF    -0.3 ps (1 bit)              pass
port registers (sign-off)   51.6 SS, 50.9 FF             38.3 SS, 44.3 TT, 47.4 FF
slew pins over 320 ps       14 SS, 4 TT, 4 FF            5 SS, 4 TT, 4 FF
flat skew (own)             117.8 ps                     111.4 ps
flat insertion (own)        588.2 ps                     581.9 ps
lane clock spread           82.6 ps                      26.4 ps
flat timing (own)           setup -11.1, hold -18.5 ps   setup -0.9, hold -2.8 ps
=========================== ============================ ============================

``make checks``: the lane report passes (all 256 bits within 40 ps, worst
-32.8 ps at SS and -23.8 ps at FF, lane 0 bit 37) and so do the netlist
checks and the top's clock report at SS. The clock report fails at TT and FF
(port registers 44.4 and 47.5 ps against 40 ps) and flat (skew 111.4 ps);
flat timing fails on lane 0 at SS, on the lockup latch of chain 15 at FF
(-2.6 ps, func and shift) and on ``band6_valid`` in shift at FF (-2.8 ps,
the input whose hold buffer the round took out, judged in func only).
``make scan-shift-top`` passes (16 chains, 2,614 to 2,616 flops), ``make
handoff`` built every view and its lane SDC check passed, and ``make
lane-skew-table LANE_SKEW_RUN="top-19 eco2"`` rewrote doc/lane_skew.csv.

What the round changed against the plan
---------------------------------------

- The lane trim worked: the lane clock spread went from 82.6 to 26.4 ps and
  the port registers at SS and TT pass.
- Resizing the first forwarded-clock cell of lane 0, which hangs on the lane
  net, had the lane net routed again, and lane 0's setup-plus-hold sum fell
  from +3.0 to -1.7 ps at SS. The one-corner trial had kept the old route.
  Cells on a lane net are to be left alone.
- The lifted FIFO registers of ``u_column3.u_stream1`` came out about 20 ps
  later than planned (581.9 against 562 ps), and are now the late end of
  both the port registers and the flat skew.

Round 3 and the tap rounds
--------------------------

One-corner sessions on top-19 eco2 gave the third round's lane edits: the
port buffers of lane 0's 23 bits with under 4 ps of setup at SS take a
BUFx3 (setup +4.3 ps, hold unchanged), and the third forwarded-clock cell a
BUFx3 (then setup +3.1 and hold +0.7 ps at SS, +4.2 and +8.9 ps at FF). Its
trial (``make loquat_duc-eco3-trial``) planned no clock edit, added 34 cells,
upsized the driver of ``net3740`` (347.2 to 278.6 ps) and read setup +20.3
and hold +10.0 ps before the route. Round 3 (``make loquat_duc-eco3``,
commit 1676164) routed with no violation (64 to 0 in two passes) and read
setup +20.3 ps and hold +9.9 ps on its own extraction, with the four tap-net
slew pins left. It was judged by three sign-off checks only, not by a
recorded run: ``signoff run --only slack,clocks,electrical --out
build/signoff_eco3_q`` with the configuration's final database pointed at
round 3 for that run. Slack passed at every corner in both modes (worst
setup +0.98 ps and hold +0.53 ps, lane 0's window now inside), the port
registers still read 47.4 ps at FF (``clocks:port_skew``, open as before),
and 4 slew pins stayed over, all on the far ends of the tap nets. The
round's full sign-off, ``make checks``, the scan shift simulation and the
hand-off were not run on it; the build folder holding it was lost with its
machine, and ``make`` and ``make signoff`` still stop at round 2.

Rounds 4 and 5 are written, not run: the tap nets are given fresh guides on
M6 and M7 (a study session showed the global route takes the clock layer
range for a net rerouted that way, M6 30 and M7 12 guides against M4 26 and
M5 9 before), with a pad ahead of each tap buffer, and round 5 retrims.
