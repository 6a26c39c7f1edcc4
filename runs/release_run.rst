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
