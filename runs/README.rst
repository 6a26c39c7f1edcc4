Runs
====

Each row is one flow run that decided something. Slack is at SS with 5% OCV
and 30 ps setup uncertainty, from the flow's own timer unless the row says
sign-off. Area is standard-cell area with taps (for the top, its own cells
without taps). A dash means the stage did not produce the figure. Top WNS at
placement includes the lane ports, which are judged against forwarded clocks
that do not exist before the clock tree; the records give the figure without
them. For top-18 the WNS is the lane ports' at SS and the hold figure is the
shift mode's at SS (SH); its func hold is -24.8 ps at FF. The top-19 eco
row is the sign-off of the ECO stage's sixth attempt; its shift hold is
-17.9 ps at FF. The top-19 eco2 row is the second round's; its worst setup
and hold are lane 0's ports at SS, and every register path passes. The
row top-19 eco3 (sign-off sl.) is sign-off's slack check alone on the third
round, run with clocks and electrical and not recorded (port registers
47.4 ps at FF and 4 slew pins still open); the second round's record
describes it. The row top-19 eco3 (rebuilt) is the full sign-off of the same
round in the rebuild; its power and levels checks were spoiled by the
partition's report lying outside build/signoff, and its figures were not
recorded (see its record). The rows top-19 eco4 and eco6 are the ECO
session's own timer on the round's extraction, lane ports out of view (the
DRC column is the router's count); eco4's tap nets moved two subtrees, which
round 5 retrimmed. The rows top-19 eco5 and eco6 (sign-off) are the full
recorded sign-offs of those rounds, both SIGNOFF PASS; round 6 is the top's
final database. The row band-7 (third rebuild) is the partition of the
release run, checked by a sign-off run of its own at once (not recorded).
The rows band-7 and top-19 eco6 (release run) are the sign-off lines of
``make signoff`` in the release run, a clean checkout of commit 67b81a3
(not recorded, as the figures are those already recorded; both SIGNOFF
PASS). The row top-19 eco7 trial is round 7 run on a copy of the release
run's round 6 and judged by the own flat checks only (flat slack, func at
SS; the DRC column is the router's count); it has had no sign-off run.
The rows band-7 (eco7 run) and top-19 eco7 are the clean-checkout run of
commit 1aa70dc, whose final round is round 7: the partition SIGNOFF PASS;
the top SIGNOFF FAIL on ``levels`` only, as the stopped recipe had emptied
the partition's report (see its record), so its figures were not recorded.
The row top-19 eco7 (signed off) is the top's full sign-off run again on
that build after the partition's, SIGNOFF PASS with ``--record`` (the
figures of runs/signoff.csv). The rows band-7 and top-19 eco7 (make
signoff) are the sign-off lines of ``make signoff`` in a clean checkout of
commit 69c0d20 on the same build folder, where every stage was up to date
by its stamp: both SIGNOFF PASS (not recorded; the top's ``record`` check
compared its figures with runs/signoff.csv and passed).

========================== ============ ========= ========= ========= ========= ===== =========== ====================
run                        stage        WNS (ps)  TNS (ps)  hold (ps) overflow  DRC   area (um2)  record
========================== ============ ========= ========= ========= ========= ===== =========== ====================
band-1 (NTAPS 11)          synthesis    -         -         -         -         -     5,617       `band_synthesis`_
band-2 (NTAPS 11, 86 um)   placement    +12.8     0.0       -         -         -     -           `band_placement`_
band-3 (NTAPS 11, 81 um)   placement    -9.1      -76.9     -         -         -     5,802       `band_placement`_
band-4 (NTAPS 7)           synthesis    -         -         -         -         -     5,247       `band_synthesis`_
band-5 (NTAPS 7, 78 um)    placement    +37.1     0.0       -         -         -     5,454       `band_placement`_
band-6 (NTAPS 7, 75.6 um)  sign-off     +78.0     0.0       +5.75 FF  0         0     5,702       `band_placement`_
top-1 (stand-in view)      placement    -98.7     -         -         -         -     -           `top_placement`_
top-3 (views3)             placement    -370.1    -         -         -         -     -           `top_placement`_
top-4 (views3)             placement    -99.9     -25,800   -15.7 FF  -         -     3,470       `top_placement`_
top-5 (views4, 80.46 um)   placement    -100.5    -24,774   -17.0 FF  -         -     3,493       `top_placement`_
top-6 (views5, 77.76 um)   placement    -99.9     -24,800   -17.0 FF  -         -     3,495       `top_placement`_
top-7 (views5)             clock tree   -47.8     -194      -17.7     -         -     -           `top_clock_tree`_
top-8 (routed partition)   clock tree   -13.2     -19       -6.9 FF   -         -     -           `top_lane_window`_
top-9 (SLVT lanes)         clock tree   -0.6      -0.6      -11.2 FF  -         -     -           `top_lane_window`_
top-11 (scan, new RTL)     global route -221.1    -13,429   -140.3 FF 0         -     -           `top_clock_regions`_
top-15 (clock regions)     global route -140.3    -         -26.3 FF  -         -     -           `top_clock_regions`_
top-17 (placed views)      global route -         -         -         -         -     -           `top_clock_slew`_
band-7 (clean rebuild)     sign-off     +78.0     0.0       +5.75 FF  0         0     5,653       `first_full_pass`_
top-18 (first full pass)   sign-off     -1.3      -2.6      -186.5 SH 0         64    4,671       `first_full_pass`_
top-18 with grid B         sign-off ir  -         -         -         -         -     -           `top_power_grid`_
top-19 trial v4            clock tree   -         -         -         -         -     -           `top_clock_balance`_
top-19 trial B             global route -31.1     -1,088    -         0         -     -           `top_clock_balance`_
top-19 (second pass)       sign-off     -30.2     -         -63.4 FF  0         -     4,905       `top_closure`_
top-19 m9 (split straps)   sign-off drc -         -         -         -         0     -           `top_power_grid`_
top-19 eco (ECO stage)     sign-off     -22.7     -71.3     -1.7 FF   -         0     5,135       `top_eco`_
top-19 eco2 (ECO round 2)  sign-off     -0.9      -2.3      -0.8      -         0     5,153       `top_eco2`_
top-19 eco3 (ECO round 3)  sign-off sl. +0.98     0.0       +0.53     -         -     -           `top_eco2`_
band-7 (rebuilt)           sign-off     +78.0     0.0       +5.75 FF  0         0     5,653       `rebuild`_
top-19 eco3 (rebuilt)      sign-off     +0.98     0.0       +0.53     -         0     5,155       `top_eco3`_
top-19 eco4 (ECO round 4)  ECO timer    -45.6     -         -95.3     -         0     -           `top_eco456`_
top-19 eco5 (ECO round 5)  sign-off     +0.98     0.0       +0.53     -         0     5,188       `top_eco456`_
top-19 eco6 (ECO round 6)  ECO timer    +9.5      0.0       +10.0 FF  -         0     -           `top_eco456`_
top-19 eco6 (ECO round 6)  sign-off     +0.98     0.0       +0.53     -         0     5,197       `top_eco456`_
band-7 (third rebuild)     sign-off     +78.0     0.0       +5.75 FF  0         0     5,653       `release_run`_
band-7 (release run)       sign-off     +78.0     0.0       +5.75 FF  0         0     5,653       `release_run`_
top-19 eco6 (release run)  sign-off     +0.98     0.0       +0.53     -         0     5,197       `release_run`_
top-19 eco7 trial          own checks   +1.0      -         +0.5      -         0     -           `top_eco7`_
band-7 (eco7 run)          sign-off     +78.0     0.0       +5.75 FF  0         0     5,653       `final_run`_
top-19 eco7                sign-off     +0.98     0.0       +0.53     -         0     5,198       `final_run`_
top-19 eco7 (signed off)   sign-off     +0.98     0.0       +0.53     -         0     5,198       `final_run`_
band-7 (make signoff)      sign-off     +78.0     0.0       +5.75 FF  0         0     5,653       `final_run`_
top-19 eco7 (make signoff) sign-off     +0.98     0.0       +0.53     -         0     5,198       `final_run`_
========================== ============ ========= ========= ========= ========= ===== =========== ====================

.. _band_synthesis: band_synthesis.rst
.. _band_placement: band_placement.rst
.. _top_placement: top_placement.rst
.. _top_clock_tree: top_clock_tree.rst
.. _top_lane_window: top_lane_window.rst
.. _top_clock_regions: top_clock_regions.rst
.. _top_clock_slew: top_clock_slew.rst
.. _first_full_pass: first_full_pass.rst
.. _top_clock_balance: top_clock_balance.rst
.. _top_power_grid: top_power_grid.rst
.. _top_eco456: top_eco456.rst
.. _top_closure: top_closure.rst
.. _top_eco: top_eco.rst
.. _top_eco7: top_eco7.rst
.. _top_eco2: top_eco2.rst
.. _rebuild: rebuild.rst
.. _top_eco3: top_eco3.rst
.. _release_run: release_run.rst
.. _final_run: final_run.rst
