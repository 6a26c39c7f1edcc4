Lane skew
=========

Each of the four DAC lanes of Loquat-DUC leaves the block as 64 data pins
``lane<a>_data[63:0]`` and a forwarded clock ``lane_fclk[a]``. The word is
launched by a core_clk rising edge, and the forwarded clock is core_clk
inverted, so at the pins every bit should change at the falling edge of its
lane's clock. The DAC requires every bit to change within 40 ps of that edge
at SS and at FF. This page reports how close each bit comes, per bit and per
corner, as the per-bit table ``doc/lane_skew.csv`` gives it.

Measurement
-----------

The figures are taken on the routed top with the flow's extracted SPEF and
the partitions and SRAMs by their Liberty views. There is one session per
corner, each loading only that corner's cells (SS or FF, with the partition's
slow or fast view), because a session with several corners loaded mixes them
in the generated clocks' latency. Clocks are propagated and the functional
SDC (``constraints/loquat_duc.sdc``) is read as sign-off reads it, with its
5% early and late derates on every cell and wire.

For each lane the SDC's output delays are replaced by zero and the lane
clocks' uncertainty is set to zero, so the timer compares each bit directly
with the falling edge of its own ``lane_fclk`` at the pins, on the edge that
launched it (setup multiplier 0, hold multiplier -1). Clock reconvergence
pessimism removal is on. For each bit we then take:

* the latest change, from the setup check: the data's late arrival minus
  the clock's early arrival;
* the earliest change, from the hold check: the data's early arrival minus
  the clock's late arrival.

Both edges of the data are taken and the worse one is kept. A positive value
means the bit changes after the clock's falling edge. Because the data and
the clock share the tree down to the lane buffer, the reconvergence credit
removes that common part, and what is left is the difference between the
two branches after the lane buffer, each at its own extreme of the derate.

Example
~~~~~~~

In run top-18 the earliest bit of the design was lane 3, bit 34, at SS. Its early data path
and its lane clock's late path share the tree from ``core_clk`` to the
output of ``clk_lane_buf3``:

=============================================== ========== ==========
point                                           data early clock late
=============================================== ========== ==========
``clk_lane_buf3/Y`` (lane net)                  366.3      431.8
``u_lane3.g_bit[34].u_flop/QN`` (rising)        423.0
pin ``lane3_data[34]``, rising                  449.7
``u_lane3.u_fclk.u_invert_4506/Y``                         520.9
pin ``lane_fclk[3]``, falling                              549.0
=============================================== ========== ==========

Times are in ps after the core_clk rising edge at the ``core_clk`` pin. The
lane net cannot be early and late at once, so the difference there
(431.8 - 366.3 = 65.5 ps) is handed back. The bit therefore changes
449.7 - (549.0 - 65.5) = -33.9 ps after the clock's falling edge, which is
83.4 ps of flop and port buffer at the early derate against 117.2 ps of four
delay buffers, the inverter and the port buffer at the late one.

Table
-----

``doc/lane_skew.csv`` has one row per pin and corner: the four ``lane_fclk``
pins and the 256 data pins at SS and FF. Its first line names the database,
the SPEF, the partition views and the commit it was made from.

=============== ==================================================================
column          meaning
=============== ==================================================================
corner          SS or FF
pin             port name
lane, bit       lane a and bit number (empty for a ``lane_fclk`` pin)
early_ps        earliest change (data) or falling edge (clock), ps after the
                core_clk rising edge at the ``core_clk`` pin
late_ps         latest change or falling edge, likewise
skew_min_ps     earliest change after the lane clock's falling edge, as above
skew_max_ps     latest change after the lane clock's falling edge
early_edge      data edge (rise or fall at the pin) of skew_min_ps
late_edge       data edge of skew_max_ps
=============== ==================================================================

Note that skew_min_ps is not early_ps minus the clock's late_ps, because the
reconvergence credit is taken per path.

The table is written by ``make lane-skew-table`` (``scripts/lane_skew.tcl``
through ``scripts/checks.mk``), which runs both corners side by side and
fails like ``make check-lane-skew`` if any bit is outside 40 ps. The
databases come from ``CHECK_TOP_RESULTS`` and ``CHECK_BAND_RESULTS`` and the
run name from ``LANE_SKEW_RUN``, for example::

    make lane-skew-table LANE_SKEW_RUN=top-18

Results
-------

The committed table is from the release run (runs/release_run.rst): the
sixth ECO round's final database as a clean checkout of commit 67b81a3
rebuilt it (``eco6/6_final.odb``, md5 d3250d979b4f) and its SPEF, with the
partition views of the same run, written by
``make -f scripts/checks.mk lane-skew-table LANE_SKEW_RUN="release run
(top-19 eco6)"`` in that checkout. Every one of its 520 rows is the same as
in the table of run top-19 eco6 at commit 7cf39d4 (database md5
9096b5b0a974, runs/top_eco456.rst); only the first line, which names the
database, commit and run, differs. Of run top-19 eco6: the fifth
round's database, signed off in full, gave the same tables, as the sixth
round changed no lane cell or clock net. Against the third round's tables
only lane 3's earliest bit at SS moved (-31.2 to -31.1 ps). The third round (run top-19 eco3,
runs/top_eco3.rst) resized 23 of lane 0's port buffers and its third
forwarded-clock cell. The fifth round's clock trim padded each lane's group,
its 64 flops and its forwarded-clock chain together, ahead of the split, so
every bit's skew is within 0.1 ps of eco3's while the lanes' absolute
arrivals moved. The
worked example above is from the earlier run top-18.

Each lane's earliest and latest bit, in ps after the falling edge of its
``lane_fclk``, with the margin to the DAC's 40 ps and to sign-off's window.
Sign-off takes its 8 ps hold and 30 ps setup uncertainty out of the 40 ps,
which leaves [-32, +10] ps. A negative margin is a miss.

The tables are generated from ``doc/lane_skew.csv`` by
``scripts/lane_skew_summary.py``, which ``make lane-skew-table`` runs after
writing the CSV; CI checks that the committed tables match the committed CSV.

.. include:: lane_skew_summary.rst

Every bit of every lane is within 40 ps of its clock at both corners, and
every lane is inside sign-off's window at both corners. The tightest margin
is 0.5 ps (lane 2, bit 37, early at SS). In top-19 eco2, before the round,
lane 0 missed sign-off's window at SS by 0.8 ps early and 0.9 ps late
(-32.8 ps on bit 37, +10.9 ps on bit 4); it is now -31.3 / +6.9 ps.

The lane clocks themselves fall between 538.3 and 637.7 ps after the
core_clk edge at SS and between 344.9 and 419.4 ps at FF (the ``lane_fclk``
rows of the table).
