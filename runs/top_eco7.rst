ECO round 7, tried on a copy of the release run's round 6 (top-19 eco7 trial)
=============================================================================

Round 7 (``make loquat_duc-eco7``, flow/loquat_duc/eco7_edits.txt) is
written for both rows of signoff/pending. It is not yet part of the build:
``make`` and ``make signoff`` stop at round 6. This record is a trial of the
round on a copy of the release run's round 6 database
(runs/release_run.rst), judged by the project's own checks. It is not a
sign-off run, and the round has not been through ``signoff run``.

Cause
-----

``make -f scripts/checks.mk clock-ends-SS`` on round 6 (flat, func, SS;
``CLOCK_ENDS_COUNT=600`` for the 600 latest registers) gave a skew of
117.6 ps over 41,837 flops:

- **Early end**: ``u_dline3``'s 39 read registers, at 454.1 to 459.1 ps.
  Every other register comes after the partitions' earliest (``u_band3``,
  465.7 ps). Setup from them was +64.8 ps at SS, and hold into them
  +19.0 ps at FF.
- **Late end**: ``u_column3.u_stream1``'s FIFO entry registers (128 at
  568.5 to 571.6 ps) and encoder registers (32 at 564.9 to 565.3 ps). No
  other register comes after 553 ps.
- Their clock passes ``clk_region_buf3_east`` (429.3 ps). It then passes a
  BUFx2 pad: ``clk_pad372`` for entries 0, 2 and 3, and ``clk_pad163`` for
  entry 1 and the encoder gate. The pad takes 48 to 50 ps, with three or
  four clock gates and a slew buffer on its net. Next comes an ICGx3 that
  takes 49 to 51 ps into five BUFx24 leaf drivers; the other streams'
  gates take 23 to 24 ps.
- The clock trim cannot move these registers. The pads hang on a region
  buffer's net, whose pins the trim keeps, and no lift may pass a clock
  gate.
- The same FIFO register was also the latest port register at SS, TT and
  FF (sign-off ``clocks:port_skew`` 31.7, 35.7 and 37.5 ps).

Edits
-----

Round 7's list, applied by eco_fix.tcl before the round's repairs, with no
clock trim:

- one BUFx2 delay cell at ``u_column2.u_stream0.u_fifo.write_index[1]``'s
  D pin, for the flat shift hold miss at FF (-1.4 ps);
- ``clk_pad372`` and ``clk_pad163`` resized from BUFx2 to BUFx4f;
- the five ICGx3 clock gates of ``u_column3.u_stream1`` (four FIFO entries
  and the encoder) resized to ICGx5;
- one clock pad ahead of ``clk_read3``, the buffer of ``u_dline3``'s read
  registers.

Run
---

The round was run by itself (``TOP_eco7_AFTER`` empty) in a clone of
commit ab8a28d with build/ a link to a copy of round 6's results and the
partition's views, 18:50 to 19:59 UTC::

    make loquat_duc-eco7 TOP_eco7_AFTER= TOP_THREADS=6

It ran with 6 threads, beside the release run's sign-off. The build's rounds
run with 14, which is part of each stage's stamp, so the build will run the
round again.

- All 9 listed edits applied. 5 cells added, 16 new, resized or moved, and
  33,998 held in place.
- Before the repairs, the session's own timer read setup +9.8 ps at SS
  and hold -4.7 ps at SS on one endpoint; the repairs mended it.
- After the detailed route (0 violations): setup +17.8 ps at SS, hold
  +10.0 ps at FF, lane ports out of view.

Own checks on the result
------------------------

Run in the trial clone with ``CHECK_TOP_RESULTS`` set to the round's
results: ``check-clock-report``, ``check-flat-timing``,
``check-lane-skew`` and ``clock-ends-SS``.

=================================== ============================ ============================
check                               round 6 (release run)        round 7 trial
=================================== ============================ ============================
flat core_clk skew at SS            117.6 ps (FAIL)              **86.9 ps** (PASS)
flat insertion at SS                571.6 ps                     552.7 ps
``u_dline3`` read registers         454.1 to 459.1 ps            474.7 to 479.8 ps
``u_column3.u_stream1`` FIFO        543.6 to 571.6 ps            545.6 to 551.4 ps
port registers SS / TT / FF         +31.9 / +35.8 / +37.6 ps     +15.4 / +26.2 / +32.7 ps
flat hold func SS / TT / FF         +0.5 / +6.6 / +5.1 ps        +0.5 / +6.6 / +4.9 ps
flat setup func SS / TT / FF        +1.0 / +3.0 / +2.5 ps        +1.0 / +3.0 / +2.5 ps
flat hold shift SS / TT / FF        +14.2 / +6.3 / -1.4 ps       +20.2 / +12.8 / **+3.5** ps
lane skew SS and FF                 PASS, all 256 bits           PASS, all 256 bits
lane clock spread SS / TT / FF      13.4 / 19.4 / 22.4 ps        13.4 / 19.4 / 22.4 ps
=================================== ============================ ============================

Every own check that ``make checks`` runs on the clock and flat timing
passes on the trial. After the read-register pad, setup from ``u_dline3``'s
read registers is +44.1 ps. The new early end is the partition
``u_band3`` (465.7 ps); the late end is ``u_column3.u_train_a_low``
(552.7 ps).

Not run on the trial: the netlist check, the scan shift simulation, the
hand-off views, and ``signoff run``. The latter holds the checks that a
resize of clock gates could affect (``equiv``, ``gatesim``, ``clocks``,
``drc``). The rows of signoff/pending stay until round 7 is in the build
and signed off.
