Rebuild from committed files
============================

The build folder of the recorded runs was lost with its machine, twice. This
record states what a rebuild from a clean build folder reproduced, so that
later runs can be read against the recorded ones.

Command (build/ empty, commit 7dadcb1 for the flow inputs; no later commit
changes an input of the stages it ran)::

    make loquat_duc-eco3 TOP_THREADS=14

The partition runs on 6 threads (``BAND_THREADS`` default), the top and its
ECO rounds on 14.

Partition (band-7 rebuilt)
--------------------------

Synthesis to views took 1 hour 23 minutes (18:05 to 19:28). The rebuilt
database was then checked by ``signoff run signoff/duc_band.toml -j 2`` (not
recorded, its folder outside the repository):

============================ ==================== ====================
figure                       band-7 (recorded)    rebuild
============================ ==================== ====================
verdict                      SIGNOFF PASS         SIGNOFF PASS, 28 checks
setup slack at SS            +78.0 ps             +78.0 ps (0.078046 ns)
hold slack at FF             +5.75 ps             +5.75 ps (0.005753 ns)
wire length                  154,697 um           154,696 um (route log),
                                                  1.547e5 (sign-off)
power                        22.469 mW            22.469 mW
cell area                    5,653.3 um2          5,653.3 um2
timed endpoints              23,057               23,057
============================ ==================== ====================

The rebuild reproduces band-7.

Top (top-19 rebuilt)
--------------------

Synthesis, floor plan, placement and clock tree took 14 minutes from the
partition's views (19:28 to 19:42), global route 29 minutes. Detailed route
started at 20:11 and its first pass gave 8,225 violations, the same count as
the recorded top-19 (`top_closure`_), 12 after the fourth pass and 6 from
the ninth; the log's 60th iteration ended with none at 21:52, 1 hour
41 minutes on 14 threads (the recorded run took 2 hours 31 minutes on a
machine shared with other runs). Wire length 315,610 um. The final stage
(fill, extraction, report, GDS) ended at 22:01, and the first ECO round
started then.

ECO rounds
----------

Round 1 (``make loquat_duc-eco``) ran with the committed scripts, whose
additions after the recorded run (commit a0a6c83) are inert under its
settings (`top_eco2`_); this is the first run that shows it. Against the
recorded top-19 eco (`top_eco`_):

=================================== ========================== ==========================
figure                              top-19 eco (recorded)      rebuild
=================================== ========================== ==========================
cells new, resized or moved / held  3,174 / 29,984             3,174 / 29,984
nets whose wires were removed       2,783                      2,782 and one ahead (_00186_)
clock net rules dropped             79 and 268                 79 and 268
violations after the detailed route 0                          0
own timer, lanes left out           (sign-off: setup -22.7 ps  setup -18.0 ps at SS, hold
                                    at SS, hold -1.7 ps at FF) -1.7 ps at FF, 14 slew pins
stage time on 14 threads            47 minutes                 37 minutes (22:01 to 22:38)
=================================== ========================== ==========================

Round 2 (``make loquat_duc-eco2``) against the recorded top-19 eco2
(`top_eco2`_): 295 cells new, resized or moved and 33,107 held in place, the
wires of 363 nets removed, no violation after the detailed route, and
5 slew pins on its own timer, as recorded. Its detailed route took 1,427 s
(2,197 s recorded) and the stage 38 minutes (22:38 to 23:16).

.. _top_eco: top_eco.rst
.. _top_eco2: top_eco2.rst

.. _top_closure: top_closure.rst
