Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who worked concrete cases through it. A second review of the plan added cases
S1 to S3, and a review of the plan's revision after the first full pass
added C1 to C4. Each finding below gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are named
by their plusargs (``test=NAME`` of ``tb/loquat_duc_tb.sv``). The status column
says whether the covering test has run and passed on the current design, as
of the runs listed in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With the core in reset, the ring side forwarded frames with their hop
       count unchanged, so a frame for our ``u_band3`` (count 6) wrote node 6 of
       the next block. Entering pass-through inside a frame also cut it.
     - high
     - Pass-through subtracts 13, flags frames with a count below 13 as
       errors, and switches only between frames.
     - ``test=core_reset`` (every frame at ``ring_tx`` checked)
     - pass
   * - R2
     - The slot enable was held off in reset, so registers behind
       ``duc_clkgate`` kept their state. After full-scale DC the lossless
       integrators settled at -31,999 for good.
     - high
     - Every clock gate is forced open while its domain's reset is asserted
       (inside ``duc_clkgate``).
     - ``test=core_reset`` (full-scale DC before, zero after, lanes return to zero)
     - pass
   * - R3
     - A toggle synchronizer whose sender was reset alone after an odd number
       of frames made the receiver load a zero or stale frame.
     - high
     - Four-phase request and acknowledge, both sides reset to idle, each side
       ignoring the other while that side is in reset.
     - ``test=ring_reset``, ``test=core_reset``
     - pass
   * - R4
     - The kit's behavioural SRAM ORs each write into the old word and starts
       at X, so every read is X and the bench cannot pass.
     - high
     - Own macro model with plain writes (``tb/fakeram7_2048x39.sv``), named as
       the macro model in both sign-off configurations. ``ce_in`` low in reset,
       read register loaded only in the cycle after a read.
     - ``test=delay`` (D = 1 and 2,048 past the second lap), gate simulation
     - pass: the RTL bench, and sign-off ``gatesim`` at both levels with
       the same macro model (release run, runs/release_run.rst)
   * - R5
     - The kit's recorded drop with one source point per bump, scaled to this
       block's power density, is about 3.4%, above the 2.5% top share.
     - high
     - Each bump is given as source points over its 16 um pad on M9, and the
       M8/M9 mesh is sized from the first measured grid.
     - sign-off ``ir`` at both levels
     - partition pass, 0.46% (band-7); top missed, VDD 2.81% and VSS 3.62%
       (top-18); top pass, VDD 1.47% and VSS 1.59% (top-19 eco5, eco6 and
       eco7, signed off; the same in the release run), see C2; estimates,
       because the SRAMs' power comes from their abstract typical view
   * - R6
     - The FIR made up the CIC's gain and droop, so a -1 dBFS tone at
       0.2 Fs_in needed 38,930 at the FIR output and clipped.
     - medium
     - FIR DC gain 0.512, CIC output bits [24:9], chain gain 1.0 with its
       ripple below 1.0, saturation counted per band.
     - ``test=fullscale``, ``model/duc_filters.py --check``
     - pass
   * - R7
     - The fill counter restarted at each change of D, so trimming D by one
       muted the stream for 5.6 us.
     - medium
     - The fill counter counts writes since reset only.
     - ``test=delay`` (D changed by one on a running stream)
     - pass
   * - R8
     - With a time-shared FIR, an apply in the middle of a slot gave one
       output computed half with old and half with new coefficients.
     - medium
     - Each node holds ``cfg_apply`` to its next slot boundary, the same cycle
       in every stream.
     - ``test=apply_phase`` (apply at each of the five slot phases)
     - pass
   * - R9
     - The lane window left out sign-off's 5% derate on the paths after the
       lane net, about 127 ps each at SS.
     - medium
     - Budget [-19, -3] ps at SS and [-28, +6] ps at FF, lane-net sink skew at
       most 6 ps, short paths after the split.
     - per-bit lane skew report, sign-off timing of the lane ports
     - per-bit report pass, worst bit -33.9 ps at SS (lane 3, bit 34);
       sign-off missed by 1.3 ps setup and 1.9 ps hold at SS (top-18);
       closed on top-19 eco5: per-bit report pass (worst -31.5 ps at SS,
       lane 2 bit 37) and sign-off lane setup +0.98 ps, hold +0.53 ps, see C3;
       the same in the release run (every bit as in eco6) and on the final
       round, top-19 eco7 (signed off; nine rows of the per-bit table moved
       by at most 0.1 ps)
   * - R10
     - Sign-off holds registers on port paths within 46.5 ps of the mean clock
       arrival, so a band register 60 ps early at FF passed the skew plan and
       failed sign-off.
     - medium
     - Port registers within 40 ps of the top's mean arrival at SS, TT and FF.
     - own skew script, sign-off ``clocks`` check
     - missed at SS and TT, FIFO count registers 67.2 ps early at SS; pass
       at FF (top-18). Closed on top-19 eco5: sign-off ``clocks`` passes
       with the port registers 31.7, 35.7 and 37.5 ps from their mean at SS,
       TT and FF, and the own check reads 31.9, 35.9 and 37.6 ps against
       40 ps (the fifth ECO round's retrim, runs/top_eco456.rst); the same
       in the release run (31.7, 35.7 and 37.5 ps in sign-off)
   * - R11
     - Every slot before upstream started counted as an underflow.
     - low
     - Underflows count only once the stream has started.
     - ``test=underflow`` (late start, zero count)
     - pass
   * - R12
     - Read pins of a turned SRAM lay at the wrong end of the row.
     - low
     - Superseded by R13, which removed the SRAM rows.
     - top floor plan check
     - superseded
   * - R13
     - The plan turned the SRAMs by 90 degrees. In a FinFET kit a macro can be
       mirrored but not turned, and its M4 supply stripes would never meet the
       M5 straps.
     - high
     - SRAMs stand upright (R0 or MY) at the outer ends of each column, and
       the die becomes about 843 x 172 um.
     - top floor plan check (every macro R0 or MY), sign-off ``grid``
     - pass on the routed top, sign-off ``grid`` 7 of 7 (top-18); not in
       CI; the floor plan check and ``grid`` pass again in the release run
   * - S1
     - One late band sample put a stream one slot behind the other seven for
       good, because each pop emptied the FIFO and nothing restored the
       alignment.
     - medium
     - A stream starts only with two samples queued, and after an underflow
       one late sample is dropped for each zero inserted.
     - ``test=underflow`` (one late sample, then a real gap)
     - pass
   * - S2
     - Core reset during an incoming frame left the ring side's request
       raised, so after the reset the handshake could hang or execute a stale
       write.
     - high
     - The ring side withdraws its request when it sees the core reset and
       passes that frame east, and requests again only after acknowledge is
       low.
     - ``test=bridge_race``
     - pass
   * - S3
     - Core reset cleared the east holding register while the ring side was
       copying it, which sent an all-zero frame with count 0 to the next
       block.
     - high
     - Holding registers are not reset and are loaded only while the
       handshake is idle.
     - ``test=bridge_race``
     - pass
   * - C1
     - The top-18 chains had a lockup latch at every change of tree, yet shift
       hold failed at 175 (SS) to 1,035 (FF) endpoints, worst -186.5 ps. The
       failing endpoints are functional D pins of core_clk flops fed from the
       ring bridges' flops. The scan flop keeps its D checks whatever scan_en
       is, and in test mode the ring tree ran about 190 ps ahead of the core
       tree.
     - high
     - The same paths capture in a scan capture cycle, so they are fixed and
       not excepted. In test mode the ring tree's scan_clk passes through
       delay buffers ahead of the ring mux, sized after the tree to put the
       ring registers into the core window (``flow/loquat_duc/cts_post.tcl``).
     - sign-off ``slack`` hold in shift at SS, TT and FF; ``make scan-shift-top``
     - closed in sign-off: after the first ECO round (top-19 eco) 7 ring
       bridge paths missed shift hold by up to -17.9 ps at FF; the second
       round's listed delay cells on the ring bridge (top-19 eco2) pass
       sign-off ``slack`` hold in shift at SS, TT and FF, and the scan shift
       simulation passes. The project's flat check read -2.8 ps of
       shift hold at FF on the ``band6_valid`` input after that round, and
       -8.0 ps on ``band5_valid`` after the fifth round's retrim (top-19
       eco5, signed off), whose band-input budget it counts from a mean
       arrival 26 to 27 ps earlier than sign-off's. The sixth round's
       delay edits (top-19 eco6) bring every flat hold
       to pass except 1.4 ps short in shift at FF on ``band4_valid``, whose
       hold buffer that round's removal took off; open in the own check
       (runs/top_eco456.rst), with the same figures in the release run,
       where sign-off ``slack`` and ``make scan-shift-top`` pass. Round 7's
       delay cell at that register's D pin (top-19 eco7, the final round
       from commit 1aa70dc) gives +3.5 ps, and every flat hold in func and
       shift at SS, TT and FF passes; in the same run sign-off ``slack``
       (42 of 42) and ``make scan-shift-top`` pass, and the top's full
       sign-off of that round gives SIGNOFF PASS (runs/final_run.rst)
   * - C2
     - Eight bump rows 25 um apart need 191.0 um, and the die is 190.62 um
       tall, so the centred outer rows are cut by 0.19 um. Dropping the cut
       pads leaves 54 of 72 pads per rail and a 49.8 um band along one long
       edge without a pad of that rail.
     - high
     - The pattern is centred on the die and a cut pad keeps its source points
       that lie inside the outline, four rows per rail
       (``flow/loquat_duc/bumps.py``). The bump map is stated as the chip's
       assumption in :doc:`integration`.
     - sign-off ``ir`` at the top, both rails
     - ``ir`` passes: VDD 1.42%, VSS 1.45% (top-19). The 10 um M9 straps
       broke the deck's 2 um maximum width (M9.W.5), so the ECO stage splits
       each into four 1.72 um straps, and on a copy of top-19 with the split
       straps ``ir`` passes at VDD 1.47% and VSS 1.48% and ``drc`` finds
       nothing in 364 windows (run top-19 m9, runs/top_power_grid.rst). On
       the ECO stage's result, which carries the split straps, ``ir`` passes
       at VDD 1.47% and VSS 1.59% and ``drc`` is clean (run top-19 eco), and
       on the second round's at VDD 1.47% and VSS 1.60% with ``drc`` clean
       (run top-19 eco2). On the signed-off fifth round ``ir`` passes at VDD
       1.47% and VSS 1.59% and ``drc`` is clean (run top-19 eco5), and
       the same on eco6 in the release run and on the final round, top-19
       eco7 (``drc`` clean in 364 windows, ``ir`` VDD 1.47%, VSS 1.59%;
       the drop figures are estimates, as in R5)
   * - C3
     - On lane 3 at SS in top-18, the lane port setup and hold slacks add up
       to -3.2 ps. Moving the forwarded clock only trades one for the other,
       and a driver stage of X ps moved below the split between data and
       forwarded clock costs 0.2X of the sum.
     - high
     - One last clock driver per lane for its 64 flops and the forwarded-clock
       chain, placed at the flops, with the flops packed at the pin group. The
       sum per lane is derived in :doc:`plan`.
     - sign-off lane output checks at SS and FF; ``make check-lane-skew``
     - open: every bit within 40 ps at SS and FF and lane setup passes, but
       lane hold misses by 1.1 ps on 5 bits at SS and by 0.3 ps on 1 bit at
       FF in shift (top-19 eco). A BUFx2 ahead of the 27 bits short of hold
       (fifth ECO attempt) made them miss setup by 15.6 ps instead, which
       confirms the finding: on those bits setup and hold add up to about
       1 ps, and only a narrower spread mends them. On top-19 eco2 lanes 1
       to 3 pass and lane 0 misses setup by 0.9 ps and hold by 0.8 ps at
       SS: resizing its first forwarded-clock cell, which hangs on the lane
       net, had the net routed again and widened the lane's spread to
       43.7 ps. The third round (top-19 eco3) leaves the lane net alone and
       upsizes the 23 late bits' port buffers; sign-off ``slack`` passes on
       it (setup +0.98, hold +0.53 ps). Closed on the fifth round (top-19
       eco5), whose full sign-off passes with the same lane slacks; its
       clock trim moved each lane's flops and forwarded clock together;
       the release run's sign-off gives the same lane slacks
   * - C4
     - The clock width rule was stated for M4 and M5 only, but the deck also
       has M6.W.3 and M7.W.3 (no even multiple of the minimum width), and DRC
       samples a fifth of the windows, so a double-width rule on the trunk
       can pass a sampled DRC.
     - medium
     - The wide clock rule takes three times the minimum width on M4 to M7
       (72 nm and 96 nm), and the top floor plan check builds every rule of
       the clock tree script and reads its widths back.
     - sign-off ``drc``; ``make loquat_duc-check-floorplan`` and its self-test
     - floor plan check and self-test pass (top-19); sign-off ``drc`` on
       top-19 with the split M9 straps finds no M4.W.3 to M7.W.3 marker in
       364 windows (run top-19 m9), nor on top-19 eco and top-19 eco2, whose
       rerouted clock nets take the default width, nor on the signed-off
       top-19 eco5 (its sampled ``drc``), nor on eco6 in the release run,
       whose floor plan check and its self-test pass too, nor in the full
       marker list of the final round's ``drc`` (top-19 eco7, ``make
       signoff`` at commit 69c0d20, runs/final_run.rst)
