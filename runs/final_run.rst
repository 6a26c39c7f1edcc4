Clean-checkout run with ECO round 7 (band-7, top-19 eco7)
=========================================================

Round 7 (flow/loquat_duc/eco7_edits.txt, tried on a copy in
`top_eco7`_) is the final ECO round from commit 1aa70dc on: ``make`` and
``make signoff`` end at ``loquat_duc-eco7``, and the sign-off
configuration, the own checks, the scan shift simulation and the hand-off
read eco7's database. This run rebuilt both levels from that commit's files
and signed them off.

Command, in a fresh clone of commit 1aa70dc with build/ a link to an empty
folder on a new machine (the earlier build folder was lost with its
machine), started 21:28:38 UTC::

    make signoff SIGNOFF_JOBS=8 TOP_THREADS=14

Result
------

- Every stage reproduced the recorded runs: the partition gave band-7's
  figures, the top's detailed route ended with 0 violations and 315,610 um
  of wire, as in the release run, and each ECO round added, changed and held
  the same numbers of cells as the recorded rounds (table below). Round 7
  with 14 threads gave the trial's counts and ECO timer figures.
- Sign-off: **SIGNOFF PASS duc_band** (27 checks). The top's sign-off gave
  **SIGNOFF FAIL** on one check, ``levels``, by a fault of the procedure,
  not of the design (below); its other 27 checks passed, among them slack
  (42 of 42; worst setup +0.98 ps, hold +0.53 ps, as round 6), clocks
  (13 of 13), equiv, gatesim, LVS, routing and DRC (clean on 364 windows in
  2,216 s). The top is therefore not signed off by this run.
- Own checks: ``make checks`` passes every check, the two rows that
  signoff/pending held included (flat skew 86.9 ps at SS, flat hold in
  shift at FF +3.5 ps). ``xcheck``, the floor plan and scan checks with
  their self-tests, the scan shift simulations of both levels and ``make
  checks-selftest`` pass. ``make handoff`` built every view.
- signoff/pending held one row after this run, the ``levels`` miss; the
  top's sign-off run again on the same build passed, and the row was
  removed (below).

How the recipe ran
------------------

This machine ran the flow two to three times as fast as the one of the
release run (`release_run`_): the partition took 51 minutes against 1 h
42 min, the top's detailed route 54 minutes against 2 h 7 min, and the ECO
rounds 20 to 24 minutes against 35 to 50. The whole chain fitted in one
session.

- The partition's sign-off line (``signoff run signoff/duc_band.toml``)
  reads nothing of the top. It ran at once when the partition's views were
  built, 22:33 to 22:46, with ``-j 4`` beside the top's flow, into
  build/signoff/duc_band, which the top's sign-off reads. The checks that
  read only the placed top or the partition (``xcheck``, the floor plan and
  scan checks of both levels, the scan shift self-test and the partition's
  scan shift) ran beside the top's global route, 22:57 to 23:10.
- When round 7's stamp was written (02:18:29), ``make signoff`` was stopped
  so as not to sign off the same partition stamps a second time. It was
  stopped too late: the recipe had already started its partition line,
  which empties build/signoff/duc_band first, and was stopped with it. The
  top's sign-off then ran with ``--record``
  beside ``make scan-shift-top``, ``make checks-selftest`` and ``make
  checks``, and ``make handoff`` ran after them.
- The lane table (doc/lane_skew.csv) was written from this run's eco7
  database by ``make lane-skew-table LANE_SKEW_RUN="top-19 eco7"`` in the
  working tree at the same commit, with build/ linked to this run's folder.

Stage times (UTC)
-----------------

============================ =================== ============================
stage                        this run            cells (ECO: added; new,
                                                 resized or moved / held)
============================ =================== ============================
partition, to timing views   21:28 - 22:19
top synthesis to placement   22:19 - 22:25
top clock tree, shift hold   22:25 - 22:28
top global route             22:28 - 22:45
top detailed route           22:45 - 23:39       0 violations, 315,610 um
top final stage              23:39 - 23:44
lane hold stage, round 1     23:44 - 00:08       3,139; 3,174 / 29,984
round 2                      00:08 - 00:30       244; 295 / 33,107
round 3                      00:30 - 00:50       34; 61 / 33,375
round 4                      00:50 - 01:12       2; 2 / 33,436
round 5                      01:12 - 01:36       439; 480 / 33,397
round 6                      01:36 - 01:57       132; 134 / 33,875
round 7                      01:57 - 02:18       5; 16 / 33,998
============================ =================== ============================

Round 7 applied its 9 listed edits. After its detailed route (0
violations), its own timer read setup +17.8 ps at SS and hold +10.0 ps at
FF, lane ports out of view, as in the trial.

Partition sign-off
------------------

``signoff run signoff/duc_band.toml -j 4``::

    PASS  slack        30 of 30 items passed, 427 s
    PASS  drc          3 of 3 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 739 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=1018 synth_cells=40958 die_area_um2=10246 core_area_um2=9797.8 cell_area_um2=5653.3 wire_length_um=1.547e+05 power_mw=22.469 period_ns=0.93 setup_slack_ns=0.078046 hold_slack_ns=0.005753 timed_endpoints=23057 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS duc_band: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which lies outside the project's
tree; ``signoff lock`` in the project's tree gives LOCK PASS.

Top sign-off
------------

``signoff run signoff/loquat_duc.toml --record -j 8``::

    PASS  slack        42 of 42 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  clocks       13 of 13 items passed, 435 s
    PASS  gatesim      22 of 22 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 599 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  drc          3 of 3 items passed, 2216 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail duc_band: no run of its own has judged this GDS; see 'signoff help levels'
    figures: bench_lane_samples_per_cycle=2 bench_cycles=11671 synth_cells=24778 die_area_um2=1.7216e+05 core_area_um2=1.6931e+05 cell_area_um2=5198 wire_length_um=3.1888e+05 power_mw=63.309 period_ns=0.93 setup_slack_ns=0.000979 hold_slack_ns=0.00053 timed_endpoints=23708 exceptions=19 excepted_endpoints=932 max_delays_ns=4.93 multicycles=-1
    SIGNOFF FAIL loquat_duc (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``levels`` check found no judged partition report for the GDS
(``no run of its own has judged this GDS``), since build/signoff/duc_band
had been emptied. For the same reason the ``power`` check counted the
partitions by Liberty alone (63.3 mW against 243.06 mW in round 6's
sign-off), and the IR drop lacks their current. The ``--record`` figures of
this run were therefore not committed to runs/signoff.csv. The partition's
sign-off was started again at 02:55 to restore its report; the top's
sign-off has to be run again after it, and was not within this run.

The partition's sign-off was run again (02:55 to 03:00, SIGNOFF PASS, 27
checks, band-7's figures), and then only the three checks that read its
report, ``signoff run signoff/loquat_duc.toml --only levels,power,ir -j 8
--out build/signoff_eco7_partial`` (SIGNOFF PARTIAL, not a sign-off): all
three pass, power 243.06 mW, worst IR drop 1.59% (11.1 mV). The full top
sign-off was not run again in this session.

Top sign-off run again (SIGNOFF PASS)
-------------------------------------

In the next session the build folder was still there, with the partition's
report of the 02:55 rerun in build/signoff/duc_band. The top's full
sign-off was run again in the project's tree at commit c6364a7, whose
design, constraint, flow and sign-off files equal commit 1aa70dc's (the
commits between them change documents, signoff/pending and the diagnostic
scripts clock_report.tcl and clock_ends.tcl, which no stage and no
sign-off check reads), on the same build, 03:33 to 04:07 UTC::

    signoff run signoff/loquat_duc.toml --record -j 8

It passed every check but ``levels``, whose only failed item was the
pending row itself (``nothing fails under the pending row
loquat_duc:levels:duc_band: remove the row``); the partition's report now
said PASS. The row was removed, leaving signoff/pending empty, and the same
command was run again, 04:07 to 04:52 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 2456 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_lane_samples_per_cycle=2 bench_cycles=11671 synth_cells=24778 die_area_um2=1.7216e+05 core_area_um2=1.6931e+05 cell_area_um2=5198 wire_length_um=3.1888e+05 power_mw=243.06 period_ns=0.93 setup_slack_ns=0.000979 hold_slack_ns=0.00053 timed_endpoints=23708 exceptions=19 excepted_endpoints=932 max_delays_ns=4.93 multicycles=-1
    SIGNOFF PASS loquat_duc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every item text of the two runs is the same, ``levels`` aside. The
figures are recorded in runs/signoff.csv; against round 6's record only the
cell area (5,197.97 against 5,197.36 um2), the power (243.061 against
243.056 mW) and the wire length (318,879 against 318,849 um) changed.

=================================== ============================ ============================
sign-off item (top)                 round 6 (release run)        round 7 (this run)
=================================== ============================ ============================
slack, worst setup / hold           +0.98 / +0.53 ps (lanes)     +0.98 / +0.53 ps (lanes)
register setup func SS / TT / FF    not read here                +16.4 / +154.3 / +229.9 ps
register hold func SS / TT / FF     not read here                +12.2 / +13.4 / +10.0 ps
port registers SS / TT / FF         31.7 / 35.7 / 37.5 ps        15.2 / 26.1 / 32.6 ps (limit 46.5)
clock pin slew at TT                53.9 ps                      53.9 ps (limit 60)
worst signal slew                   319.8 ps                     319.8 ps at SS (limit 320)
IR drop VDD / VSS                   1.47% / 1.59%                1.47% (10.3 mV) / 1.59% (11.1 mV)
power                               243.06 mW                    243.06 mW
DRC (364 windows)                   clean, 3,623 s               clean, 2,456 s
=================================== ============================ ============================

``make signoff`` at commit 69c0d20
----------------------------------

Commit 69c0d20 records the passing sign-off and empties signoff/pending.
A fresh clone of it was made at the path of the run's clone, with build/
linked to the same build folder and ``../shared`` present (so ``lock``
compares), and ``make signoff SIGNOFF_JOBS=8 TOP_THREADS=14`` ran there,
04:52 to 06:05 UTC:

- Every flow stage of both levels, round 7 included, printed ``up to
  date``: their stamps hash the inputs' content, and no input changed.
- ``SIGNOFF PASS duc_band: 27 passed`` (``lock`` not applicable there, as
  that line started before ``../shared`` was linked) and ``SIGNOFF PASS
  loquat_duc: 30 passed``, ``lock`` and ``record`` (18 of 18 figures as in
  runs/signoff.csv) among them; DRC clean on 364 windows in 2,751 s, and no
  M4.W.3 to M7.W.3 marker in its full list of markers.
- ``xcheck``, the floor plan checks of both levels with the top's self-test,
  the top's scan check (self-test included), the scan shift self-test and
  simulations (partition 2 chains, top 16 chains of 2,614 to 2,616 flops),
  ``make checks-selftest`` (four spoiled inputs, each failed as it must)
  and ``make checks`` all passed, with the own-check figures of the table
  below, line for line.

Release runs
------------

In the project's tree at commit 69c0d20, on the same build:

- ``signoff run signoff/duc_band.toml --release -j 4 --out
  build/signoff_release/duc_band`` (05:00 to 05:15): **SIGNOFF PASS**, 28
  checks, ``record`` 15 of 15, band-7's figures; IR 0.46% VDD, 0.42% VSS.
- ``signoff run signoff/loquat_duc.toml --release -j 6 --out
  build/signoff_release/loquat_duc`` (05:15 to 06:13, beside ``make
  signoff``): **SIGNOFF PASS**, 30 checks, ``record`` 18 of 18; its
  ``levels`` check read the partition's release report. DRC clean on 364
  windows in 3,485 s.

Own checks
----------

``make checks`` (02:24 to 02:34), every line PASS:

=================================== ============================ ============================
check                               round 6 (release run)        round 7 (this run)
=================================== ============================ ============================
flat core_clk skew at SS            117.6 ps (FAIL)              **86.9 ps** (limit 100)
flat insertion at SS                571.6 ps                     552.7 ps (limit 600)
port registers SS / TT / FF         +31.9 / +35.8 / +37.6 ps     +15.4 / +26.2 / +32.7 ps
flat setup func SS / TT / FF        +1.0 / +3.0 / +2.5 ps        +1.0 / +3.0 / +2.5 ps
flat hold func SS / TT / FF         +0.5 / +6.6 / +5.1 ps        +0.5 / +6.6 / +4.9 ps
flat setup shift SS / TT / FF       passes                       +769.0 / +815.3 / +841.8 ps
flat hold shift SS / TT / FF        +14.2 / +6.3 / -1.4 ps       +20.2 / +12.8 / **+3.5** ps
lane skew SS and FF                 all 256 bits within 40 ps    all 256 bits within 40 ps
lane clock spread SS / TT / FF      13.4 / 19.4 / 22.4 ps        13.4 / 19.4 / 22.4 ps
partition clock, SS                 not read here                skew 30.6, insertion 239.1 ps
=================================== ============================ ============================

The flat figures are func and shift over both netlists (the top's and each
partition copy's, with their SPEF). The flat skew's early end is now the
partition ``u_band3`` (465.7 ps in the trial); its late end is
``u_column3.u_train_a_low`` (552.7 ps). The worst flat hold in shift at FF
is ``band4_valid`` to ``u_column2.u_stream0.u_fifo.write_index[0]``.

Lane report (doc/lane_skew.csv, this run): every bit within 40 ps at SS and
FF; worst -31.5 ps at SS (lane 2, bit 37) and -23.2 ps at FF (lane 0, bit
37). Nine rows of the per-bit table differ from round 6's (lane 3 at SS
and FF, and lane 3's forwarded clock at SS), each by at most 0.1 ps, and
the summary tables are unchanged.

Scan shift of the top (``make scan-shift-top``, eco7's netlist): 16 chains
of 2,614 to 2,616 flops, SCAN_SHIFT PASS.

Not run
-------

- ``make handoff`` was not run again after the run of commit 1aa70dc; no
  input of the views changed since.
- The layout picture was drawn again from eco7's database by
  scripts/layout_png.py; at 1600 x 400 pixels it is byte for byte the
  picture of eco6, so runs/top_route.png did not change.

.. _top_eco7: top_eco7.rst
.. _release_run: release_run.rst
