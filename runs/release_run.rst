Release run from a clean checkout
=================================

Release 1.0 needs ``make signoff`` once from a clean checkout with an empty
build folder, then ``make handoff``. The build folder of the earlier runs was
lost with its machine a third time, so this run is also the third rebuild
from committed files (`rebuild`_ is the second).

Command, in a fresh clone of commit 67b81a3 with build/ a link to an empty
folder, started 08:45:57 UTC::

    make signoff SIGNOFF_JOBS=8 TOP_THREADS=14

``SIGNOFF_JOBS`` sets the sign-off runs' ``-j`` and is not part of any stage's
stamp. ``TOP_THREADS`` is the default, stated so that the stamps are those of
the recorded runs. No later commit changes an input of a flow stage (the
later commits add a diagnostic script and its target, and documents), so the
stamps written by this run serve a checkout of a later commit.

Result
------

- ``make signoff``'s chain rebuilt both levels from the committed files of
  commit 67b81a3 in an empty build folder, over two sessions (below), and
  every stage gave the figures of the recorded runs (band-7 and top-19
  eco6).
- Sign-off: **SIGNOFF PASS duc_band** (27 checks) and **SIGNOFF PASS
  loquat_duc** (29 checks).
- The recipe's own checks: ``xcheck``, the floor plan and scan checks, the
  scan shift simulations and ``make checks-selftest`` pass. ``make checks``
  fails on the two rows of signoff/pending and on nothing else: the flat
  core_clk skew (117.6 ps at SS against 100 ps) and flat hold in shift at
  FF (-1.4 ps on ``band4_valid``).
- ``make handoff`` built every view, and its lane SDC check passed.
- Lane report: every bit within 40 ps at SS and FF; worst -31.5 ps at SS
  (lane 2, bit 37) and -23.2 ps at FF (lane 0, bit 37).
- With two pending rows, ``signoff run --release`` was not run, and the
  design is not signed off for release.

Two sessions
------------

A session on this machine ends after eight hours and ends its runs with it,
and the chain to the final round and its sign-off takes about nine and a
half hours (partition 1 h 42 min, top to the routed database 2 h 55 min
here and 2 h 33 min in the second rebuild, six ECO rounds of 37 to 50
minutes, then both sign-offs and the own checks). The first session's end
stopped the run just after ECO round 1 had finished (stamp at 14:12) and
round 2 had started; that stage left no stamp.

The build folder survived into the next session. The run was resumed in the
same clone at 15:00 UTC with the prerequisite of ``make signoff`` first::

    make loquat_duc-eco6 TOP_THREADS=14

which found every stage to round 1 up to date by its stamp (the stamps hash
the stage inputs' content and the flow settings, not file dates) and ran
rounds 2 to 6. The lines of the ``signoff`` recipe were then run one by one
in the same clone, in the recipe's order except that the partition's
sign-off, which reads nothing of the top, ran at once beside round 2, and
the checks that read only the placed top or the partition (``xcheck``, the
floor plan and scan checks of both levels, the scan shift self-test and the
partition's scan shift) ran beside round 2 too. The stage times below are
therefore those of a shared machine.

Partition (duc_band)
--------------------

Synthesis to the timing views took 1 hour 42 minutes (08:46 to 10:28), the
first 29 minutes beside a CI run. ``make signoff`` signs the partition off
after the top's chain; the rebuilt partition was also checked at once, beside
the top's flow, by ``signoff run signoff/duc_band.toml -j 2 --out
build/signoff_band_rebuild`` (not recorded)::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=1018 synth_cells=40958 die_area_um2=10246 core_area_um2=9797.8 cell_area_um2=5653.3 wire_length_um=1.547e+05 power_mw=22.469 period_ns=0.93 setup_slack_ns=0.078046 hold_slack_ns=0.005753 timed_endpoints=23057 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS duc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

These are band-7's figures (setup +78.0 ps at SS, hold +5.75 ps at FF,
22.469 mW, 5,653.3 um2), the third time the partition has been rebuilt to
them; its ``record`` check compares every main figure with runs/signoff.csv
within 2%.

The ``signoff`` recipe's own line for the partition,
``signoff run signoff/duc_band.toml -j 4`` (``-j 4`` beside the top's ECO
round 2, 15:05 to 15:30, into build/signoff/duc_band, which the top's
sign-off reads), gave::

    PASS  slack        30 of 30 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1461 s
    PASS  mutants      2 of 2 items passed, 1472 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=1018 synth_cells=40958 die_area_um2=10246 core_area_um2=9797.8 cell_area_um2=5653.3 wire_length_um=1.547e+05 power_mw=22.469 period_ns=0.93 setup_slack_ns=0.078046 hold_slack_ns=0.005753 timed_endpoints=23057 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS duc_band: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The ``lock`` check is not applicable in this clone, which lies outside the
project's tree and so has no locked copy of the limits to compare with; the
check run beside the top above, in the project's working tree, passed it
(28 checks), and ``signoff lock`` there gives LOCK PASS.

Top (loquat_duc)
----------------

From the stage logs (build/loquat_duc/logs/asap7/loquat_duc/base):

============================== ==================== =============================
stage                          this run (UTC)       second rebuild (`rebuild`_)
============================== ==================== =============================
synthesis to placement         10:28 to 10:37       19:28 to 19:42, with the tree
clock tree, shift hold repair  10:37 to 10:43
global route                   10:43 to 11:08       29 minutes
detailed route, first pass     8,225 violations     8,225 violations
detailed route, later passes   988, 574, 56, 12,    12 after the fourth, 6 from
                               then 6               the ninth
detailed route, end            0 violations, 13:15  0 violations, 21:52
                               (2 h 7 min)          (1 h 41 min)
wire length                    315,610 um           315,610 um
final stage (fill, report,     13:15 to 13:23       to 22:01
GDS)
ECO round 1                    3,174 cells new,     3,174 / 29,984, 2,782 nets
                               resized or moved,
                               29,984 held; wires
                               of 2,782 nets and
                               _00186_ removed
============================== ==================== =============================

The partition's sign-off ran beside the top from 10:33 to 11:35 and CI from
13:06 to 13:30, so the top's stage times are not those of the top alone.
Round 1 reached its detailed route at 13:45 and ended at 14:12 (49 minutes),
with 14 slew pins on its own timer after the route, as in the second
rebuild.

ECO rounds 2 to 6 (second session)
----------------------------------

From the stamps and each round's log
(build/loquat_duc/logs/asap7/loquat_duc/ecoN/6_0_eco.log). Every round
added, changed and held the same numbers of cells as the recorded round
(runs/top_eco2.rst, runs/top_eco3.rst, runs/top_eco456.rst), and every
detailed route ended with no violation. Setup and hold are the ECO session's
own timer on the round's extraction, lane ports out of view, as in the run
table's ECO timer rows.

======= ============= ============ ======================== ================ ==============
round   time (UTC)    cells added  new, resized or moved /  setup SS (ps)    hold FF (ps)
                                   held in place
======= ============= ============ ======================== ================ ==============
eco2    15:00 - 15:49 244          295 / 33,107             +5.7             +5.9
eco3    15:49 - 16:24 34           61 / 33,375              +20.3            +9.9
eco4    16:24 - 17:05 2            2 / 33,436               -45.6            -71.2
eco5    17:05 - 17:43 439          480 / 33,397             +20.8            +8.1
eco6    17:43 - 18:22 132          134 / 33,875             +9.5             +10.0
======= ============= ============ ======================== ================ ==============

Round 4 only moves the two tap nets to M6 and M7, which shifts two
subtrees (its worst hold is -95.3 ps at SS, the recorded round's figure);
round 5 retrims them, as recorded. Round 6's +9.5 ps and +10.0 ps
are the figures of the recorded round 6.

Sign-off of the top (second session)
------------------------------------

The recipe's line for the top, ``signoff run signoff/loquat_duc.toml -j 8``,
18:25 to 19:27 beside the own checks, the hand-off views and a trial of the
next ECO round (not part of this run), read the partition's report of the
line above::

    PASS  slack        42 of 42 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 478 s
    PASS  power        5 of 5 items passed, 611 s
    PASS  gatesim      22 of 22 items passed, 629 s
    PASS  lvs          7 of 7 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1075 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 3623 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lane_samples_per_cycle=2 bench_cycles=11671 synth_cells=24778 die_area_um2=1.7216e+05 core_area_um2=1.6931e+05 cell_area_um2=5197.4 wire_length_um=3.1885e+05 power_mw=243.06 period_ns=0.93 setup_slack_ns=0.000979 hold_slack_ns=0.00053 timed_endpoints=23708 exceptions=19 excepted_endpoints=932 max_delays_ns=4.93 multicycles=-1
    SIGNOFF PASS loquat_duc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

From its report (build/signoff/loquat_duc/report.json), every figure is
the recorded run top-19 eco6's: setup +0.98 ps and hold +0.53 ps with the
lane ports; port registers 31.7, 35.7 and 37.5 ps from their mean at SS,
TT and FF (limit 46.5 ps), the latest being
``u_column3.u_stream1.u_fifo.gen_entry[3].value[23]`` at every corner;
clock pin slew 53.9 ps at TT; worst signal slew 319.8 ps at SS
(``_35956_/A1``); IR drop VDD 1.47% (at ``u_band2``) and VSS 1.59%; power
243.06 mW; cell area 5,197.4 um2; wire length 318,849 um. DRC is clean on
the deck's 364 of 1,820 windows (3,623 s). The ``record`` check compared
its 18 recorded figures with runs/signoff.csv within 2%. The ``lock`` check
is not applicable here for the reason given for the partition.

The recipe's other lines (second session)
-----------------------------------------

Each run in the release clone, in the recipe's order; logs under build/ of
that clone (not committed). The floor plan line is ``make
duc_band-check-floorplan loquat_duc-check-floorplan
loquat_duc-check-floorplan-selftest loquat_duc-check-scan``; the scan line
is ``make scan-shift-selftest scan-shift-band``. ``make handoff`` ran after
them, beside the top's sign-off.

========================= ============= ==========================================
line                      time (UTC)    result
========================= ============= ==========================================
``scripts/xcheck.sh``     15:41 - 15:42 XCHECK PASS: every output known in 2000
                                        cycles after reset
floor plan line           15:42 - 15:43 exit 0: every check passes, and the
                                        self-test's spoiled copies each fail
scan line                 15:43 - 15:44 SCAN_SHIFT_SELFTEST PASS (each broken
                                        copy failed); partition SCAN_SHIFT PASS,
                                        chains of 2,290 and 2,291 flops
``make scan-shift-top``   18:25 - 18:29 SCAN_SHIFT PASS, 16 chains of 2,614 to
                                        2,616 flops
``make checks-selftest``  18:25 - 18:29 each check failed on its spoiled input
                                        (exit 0)
``make checks``           18:29 - 18:44 exit 2: fails on the two pending rows,
                                        passes the rest (below)
``make handoff``          19:01 - 19:03 exit 0, every view built; lane SDC check
                                        PASS (five clocks, 256 lane bits each
                                        checked against its lane_fclk)
========================= ============= ==========================================

``make checks`` on the rebuilt round 6, against run top-19 eco6
(runs/top_eco456.rst):

=============================== ================================== ======================
check                           release run                        top-19 eco6
=============================== ================================== ======================
lane skew, SS and FF            PASS, all 256 bits within 40 ps    same
netlist, band / top             PASS, SLVT 6.9% / 1.6%, lane       same
                                register stages 3 (limit 4)
clock report band SS            PASS, insertion 239.1 ps, skew     same
                                30.6 ps
clock report top SS, TT, FF     PASS, port registers +31.9,        same
                                +35.8, +37.6 ps (limit 40 ps);
                                lane clock spread 13.4, 19.4,
                                22.4 ps
clock report flat SS            FAIL, skew 117.6 ps (limit 100),   same
                                insertion 571.6 ps
flat timing func SS, TT, FF     PASS, worst hold +0.5, +6.6,       same
                                +5.1 ps; setup +1.0 ps at SS
flat timing shift SS, TT        PASS, hold +14.2, +6.3 ps          same
flat timing shift FF            FAIL, hold -1.4 ps, band4_valid    same
                                to u_column2.u_stream0.u_fifo.
                                write_index[1]
=============================== ================================== ======================

The lane skew table written from this database in the same clone
(``make -f scripts/checks.mk lane-skew-table``) has every one of its 520
rows equal to the committed table of run top-19 eco6; doc/lane_skew.csv now
carries the release run's header.

Flat clock arrivals of the routed top before the ECO rounds
------------------------------------------------------------

``make -f scripts/checks.mk clock-ends-SS`` (scripts/clock_ends.tcl, new in
this run) on this run's routed top before any ECO round
(``CHECK_TOP_RESULTS`` set to base) with the partition's final netlist and
SPEF. It is a diagnostic for the flat skew, with no limit, written so that
the next round can be sized from the final database's report; the base
database is not the final one (six ECO rounds retrim its tree), so these
figures only show what the report gives. Its first run failed on
``get_pins -leaf``, which this timer does not have, and wrote no report; the
second (418 s) gave, among 41 groups:

::

    group                       flops      min     mean      max   setup-from  setup-to hold-from   hold-to
    u_dline1 read                  39    407.7    410.0    411.1        34.3     109.5       9.7      48.2
    u_band1                      4581    448.1    460.8    479.1           -         -         -         -
    u_dline3 read                  39    564.0    567.3    569.0       -38.2     279.1      41.0      -2.5
    u_column3.u_stream1 fifo      136    589.1    591.1    592.7       172.5      61.6      16.2      16.2
    skew 202.5 ps over 41837 flops

and for each of the five earliest and latest registers the tree from the
clock mux through trunk, leg, tap and region buffers to the leaf (for
example ``clk_tap_buf1`` at 248.4 ps, ``clk_region_buf1_east`` at 437.1 ps
and three pads ahead of ``u_column1.u_stream1``'s encoder clock gate for the
latest register, 610.2 ps). The same target at FF (``clock-ends-FF``) then
gave skew 167.3 ps over the same 41,837 flops. On the final database the same report gives the
read registers' setup margin (setup-from) against a lift of their clock,
which is what the flat skew's early end needs; that run has not been made.

.. _rebuild: rebuild.rst
