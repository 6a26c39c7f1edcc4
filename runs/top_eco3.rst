Third ECO round of the routed top (top-19 eco3)
===============================================

The second round (`top_eco2`_) left three sign-off classes open: lane 0's
window at SS (setup -0.9 ps on bit 4, hold -0.8 ps on bit 37), the port
registers at FF (47.4 ps against 46.5 ps) and 5 slew pins. The third round
(``make loquat_duc-eco3``, flow/loquat_duc/eco.mk) runs the second round's
settings on its result with the edits of ``flow/loquat_duc/eco3_edits.txt``,
which `top_eco2`_ derives from one-corner lane trials. This record is the
round's run in the rebuild from committed files (`rebuild`_), commit 7dadcb1
for the flow inputs, and its full recorded sign-off; the round is now the
top's final database.

.. _top_eco2: top_eco2.rst
.. _rebuild: rebuild.rst

The round
---------

From the round's log (build/loquat_duc/logs/asap7/loquat_duc/eco3/6_0_eco.log):

- 31 listed edits: 23 of lane 0's port buffers from BUFx4 to BUFx3 (the late
  bits), ``clk_fclk_delay_buf0_2`` of lane 0's forwarded-clock chain from
  BUFx2 to BUFx3, and two BUFx2 delay cells ahead of ``scan_lockup_<c>_1/D``
  of the seven odd chains 3 to 15 (func hold in the session 13.8 to 20.0 ps
  before, 36.0 to 42.0 ps after).
- Clock trim: no group more than 20 ps off the registers' mean, so no edit.
- Hold buffers on setup-failing paths: none.
- Slew: ``place3741`` BUFx2 to BUFx3 (``_41594_/A1``, 347.2 to 278.6 ps);
  the four tap-net pins are left, as the round is written.
- 34 cells added, 61 new, resized or moved, 33,375 held in place; cell
  area 5,155.5 um2 in the sign-off run (5,153.3 um2 in eco2).
- Own timer on the round's extraction, lane ports out of view: setup
  +20.3 ps at SS, hold +11.7 ps at SS and +9.9 ps at FF, no failing
  endpoint, 4 slew pins.
- Detailed route 1,671 s with no violation at its end; the stage took
  42 minutes on 14 threads (23:16 to 23:58).

Sign-off
--------

``signoff run signoff/loquat_duc.toml --record -j 11`` at commit 7d6247f, the
configuration already reading round 3 (excerpt below).

::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst clk_region_buf1_east/A 0.3829 ns (at most 0.32), clk_pad53/A 0.3533 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst clk_region_buf1_east/A 0.3801 ns (at most 0.32), clk_pad53/A 0.3487 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst clk_region_buf1_east/A 0.3822 ns (at most 0.32), clk_pad53/A 0.3483 ns (at most 0.32)
    FAIL  slack        42 of 44 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row loquat_duc:slack:output_setup/func/SS: remove the row
            fail pending/output_hold/func/SS: nothing fails under the pending row loquat_duc:slack:output_hold/func/SS: remove the row
    OPEN  clocks       12 of 13 items passed
            fail port_skew/func/FF/core_clk: 0.047443 ns (at most 0.0465), u_column3.u_stream1.u_fifo.gen_entry[3].value[23]$_DFF_P_/CLK at 0.3795, mean 0.3321; 58 of 1328 port registers over

Every slack item passes, lane 0's window included (worst setup +0.98 ps,
hold +0.53 ps, recorded figures ``setup_slack_ns`` 0.000979 and
``hold_slack_ns`` 0.00053). Port registers: 38.3 ps at SS and 44.3 ps at TT
pass, 47.4 ps at FF is open (late end ``u_column3.u_stream1``'s FIFO
registers, as in eco2). Clock pin slew at TT 53.9 ps. The 4 slew pins are
the far ends of the tap nets; the fifth pin of eco2 was fixed by the round's
upsizing. DRC (364 of 1,820 windows, 3,239 s), LVS, routing, equiv,
gatesim, bench, coverage, mutants, crossings and constraints pass.

Two checks of this run were spoiled by how the run was made, not by the
design. The partition's own sign-off of the rebuild (SIGNOFF PASS, see
`rebuild`_) had been written to a folder outside ``build/signoff``, where
the top's run does not look for it. So ``levels`` failed ("no run of its own
has judged this GDS"), and ``power`` counted the eight partitions as zero:
63.2 mW against 243.0 mW in eco2, whose run found the partition's report
(the difference is 8 x 22.47 mW). The IR drop of this run (VDD 1.29%, VSS
1.56%, against 1.47% and 1.60% in eco2) was computed with the same power and
is taken as low for that reason. The figures that ``--record`` wrote to
runs/signoff.csv were therefore not committed; the table keeps eco2's
recorded figures. ``make signoff`` runs the partition's sign-off into
``build/signoff`` first, so its next run is not affected. The check fails only
because the two pending rows of lane 0 no longer match a failure, and the
command asks for them to go; they were removed after the run (commit of this
record). With them the verdict is FAIL, without them it would have been OPEN
on clocks and electrical.

Lane report and scan
--------------------

``make lane-skew-table LANE_SKEW_RUN="top-19 eco3"`` wrote doc/lane_skew.csv
and doc/lane_skew_summary.rst from the round's database (md5 9cf2240ba5b5).
Every bit is within 40 ps of its forwarded clock at SS and FF, and every lane
is now inside sign-off's window [-32, +10] ps:

======= ===================================== =====================================
corner  earliest bit                          latest bit
======= ===================================== =====================================
SS      -31.5 ps, lane 2 bit 37 (margin 0.5)  +9.0 ps, lane 3 bit 4 (margin 1.0)
FF      -23.2 ps, lane 0 bit 37 (margin 8.8)  +7.5 ps, lane 3 bit 4 (margin 2.5)
======= ===================================== =====================================

Lane 0 went from -32.8 / +10.9 ps at SS in eco2 to -31.3 / +6.9 ps. Lanes 1
to 3 are unchanged, as the round left them alone.

``make scan-shift-top`` on the round's netlist: SCAN_SHIFT PASS, 16 chains
of 2,614 to 2,616 flops.

Own checks
----------

``make checks`` on the round's database (logs in build/checks):

======================= ================================= =================================
check                   top-19 eco2                       top-19 eco3
======================= ================================= =================================
lane skew, netlists     pass                              pass
flat clock, SS          skew 111.4 ps, insertion 581.9 ps skew 111.4 ps, insertion 581.9 ps
port register offset    38.4 SS, 44.4 TT, 47.5 FF ps      SS passes, 44.4 TT, 47.5 FF ps
flat setup (worst)      -0.9 ps at SS (lane 0)            +1.0 ps at SS
flat hold func FF       -2.6 ps (scan_lockup_15_1)        -0.5 ps (scan_lockup_14_1)
flat hold shift FF      -2.8 ps (band6_valid)             -2.5 ps (band6_valid)
flat hold SS, TT        pass (func at SS -0.8 ps, lane 0) pass
======================= ================================= =================================

After the odd chains' lockup delays, the worst boundary path is no longer
chain 15's (the check reports only the worst path, so chain 15's slack is
known only to be above -0.5 ps); it is now on an even chain, and round 5 lists the same two cells for each even
chain. The band6_valid path in shift has no fix written.

Partition run and the spoiled checks
------------------------------------

After this run the partition's sign-off was run again into
``build/signoff/duc_band`` (SIGNOFF PASS, 28 checks), and the top's
``levels``, ``power`` and ``ir`` were run again with ``signoff run
signoff/loquat_duc.toml --only levels,power,ir -j 6`` (not recorded): all
three pass. Levels: the partition's report says PASS. Power 243.0 mW on the
workload at TT (of it 228.0 mW in the partitions and SRAMs), as in eco2.
IR drop VDD 1.47% (10.3 mV at u_band2), VSS 1.60% (11.2 mV), within 2.5%.
With slack passing after the stale rows went, every check of the design
passes on eco3 except the two open items: clocks (port registers at FF)
and electrical (4 tap slew pins).
