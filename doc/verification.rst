Verification
============

The design is checked against :doc:`plan` and :doc:`interface` by two
self-checking testbenches, a bit-true reference model, a filter design script
and a short four-state run. Both benches run under the sign-off command, which
builds them with Verilator and also draws mutants and measures coverage. The
benches were written from the specification by engineers who did not write the
RTL, and they do not look inside the design.

Reference model
---------------

``model/duc_model_pkg.sv`` is the bit-true model in SystemVerilog. It holds
the FIR, the CIC with its two-samples-per-cycle output order, the NCO, the
mixer, the merge and lane word, the Hsiao (39,32) code, the band FIFO start
and catch-up rules, the delay line with its fill counter and error injection,
the thirteen ring nodes and the bridges' pass-through. Its NCO tables are
computed in the package and agree at all 256 entries with the generated
``rtl/duc_band_coef_pkg.sv``.

``model/duc_filters.py`` derives the FIR defaults for every allowed tap count,
writes ``rtl/duc_band_coef_pkg.sv``, and with ``--check`` fails if the
passband ripple, the FIR's peak gain, the NCO's spurious-free dynamic range or
the no-saturation rule for full-scale tones is missed, or if the package on
disk is not what it would generate. It was seen to fail with a tightened
ripple (0.1 dB), FIR peak (0.7) and SFDR (95 dBc) bound.

Top testbench
-------------

``tb/loquat_duc_tb.sv`` drives all eight band links, the register ring and
both resets, and compares every lane word, every ``band<s>_ready`` cycle,
``lane_fclk`` and every frame leaving ``ring_tx`` with the model.

============= ===============================================================
run           what it checks
============= ===============================================================
workload      all eight streams at full rate with different tones, frequencies
              and delays; prints ``FIGURE lane_samples_per_cycle``
core_reset    core reset alone in mid-traffic, full-scale DC before and zero
              after, frames in flight at the ring, access in the first cycle
              the ports accept after the reset
ring_reset    ring reset alone with frames in every stage of both bridges,
              first accepted ``sof`` at ring edge 2, earlier frames ignored
ring_access   writes, reads, broadcast, errors, counts for no node,
              clear-on-read counters
delay         D = 1 and D = 2,048 past the SRAM's second lap, D changed by one
              on a running stream
ecc           single and double errors injected into data and check bits
underflow     late start, one late sample inside the jitter margin, a real gap
              and the catch-up
fullscale     full-scale complex tones at DC, 0.2 and 0.25 Fs_in, no partition
              saturation
training      training words A and B on every lane, A first
apply_phase   new coefficients and frequency applied at each of the five slot
              phases
bridge_race   core reset falling while a frame arrives at the west bridge and
              while the east bridge hands a frame out
counter_limit FIR, CIC and mixer counters of every partition loaded at 65,515,
              driven past 65,535 and read back at the limit, then cleared
============= ===============================================================

The first eleven runs are the ones the sign-off runs. The counter_limit run
loads the counters with a hierarchical force, which the sign-off does not allow
in a bench and which cannot compile on the flat netlists that its gate-level
and mutant runs use. The load is therefore compiled only when the bench is
built with ``BENCH_LOAD_COUNTERS`` on the RTL, and without it the run fails.

Each timed frame and apply is predicted from the latencies of the interface
(:doc:`interface`, Ring latencies, and the lane latency of three cycles), so
the bench fails when the design differs from them. With any one of them moved
by one cycle, these runs fail:

======================== ============================================================
latency in the bench     runs that fail with it one higher and with it one lower
======================== ============================================================
``WEST_RING_EDGES`` (1)  every run but bridge_race
``WEST_SYNC_EDGES`` (2)  ecc, underflow and apply_phase, and two more in each direction
``WEST_CORE_CYCLES`` (2) ecc, underflow and apply_phase, and two more in each direction
``APPLY_DELAY`` (4)      apply_phase, and two or three more
``MERGE_LATENCY`` (3)    all eleven runs, on all four lanes
======================== ============================================================

Partition testbench
-------------------

``tb/duc_band_tb.sv`` drives the partition's pins as the top does, one sample
every five cycles, register frames on ``cfg_in``, and ``cfg_apply`` pulses. It
checks ``m_data`` against the model's FIR, CIC, NCO and mixer, every
``cfg_out`` frame, applies at every slot phase, NCO phase zeroing, the
saturation counters, and reset in mid-traffic. Its runs are basic, apply,
ring, saturation, counter_limit, tones, reset (two seeds) and random (three
seeds).

Results
-------

======================================== ==================================================
check                                    result
======================================== ==================================================
partition bench, 11 runs                 pass
partition coverage                       lines 100%, branches 98.3%
partition mutants                        30 of 30 and 20 of 20 caught
partition gate-level simulation          pass, synthesized and routed netlists (band-7)
partition scan shift simulation          pass, 2 chains of 2,290 and 2,291 flops
top bench, 11 runs                       pass, ``bench_lane_samples_per_cycle`` = 2.0
top coverage                             lines 100%, branches 98.6%
top mutants                              29 of 30 and 20 of 20 caught; the survivor
                                         moves a partition counter's saturation value
                                         (``rtl/duc_band_regs.sv``), which the eleven
                                         runs never drive to 65,535 events
top counter_limit run                    pass; fails on the RTL with that mutation
                                         (24 counters read 65,527 instead of 65,535)
partition output to lane pins            3 cycles on all four lanes
top gate-level simulation                pass, synthesized and routed netlists (top-18,
                                         top-19 eco, eco2, eco3, eco5, eco6 and eco7 in their
                                         sign-offs);
                                         not run on top-19. On the fifth ECO attempt it failed
                                         every test, with two trees lifted past their
                                         clock gates (runs/top_eco.rst)
top scan shift simulation                pass, 16 chains of 2,614 to 2,616 flops, each
                                         starting with its partition's chain (top-19,
                                         top-19 eco, eco2, eco3, eco5, eco6 and eco7)
top scan chain check                     106 of 106 (``make loquat_duc-check-scan``,
                                         top-19), self-test catches 4 of 4 faults
top floor plan check                     100 of 100, clock rules included (top-19);
                                         self-test fails on a double-width rule
filter script ``--check``                pass: 0.160 dB ripple, 96.2 dBc worst SFDR
four-state run (``scripts/xcheck.sh``)   pass: every output known in 2,000 cycles after
                                         reset; fails as it must with ``+skip_reset``
======================================== ==================================================

The function figures come from ``signoff run ... --only
lock,design,bench,coverage,mutants`` in CI, and the gate-level and layout
figures from the full sign-off runs of band-7 and top-18
(runs/first_full_pass.rst). The top's survivor is the FIR counter of
``u_band7``, which needs 65,528 events, one a slot, so about 330,000 cycles of
the top bench. That would take the bench past its 40 s budget. The
counter_limit run reaches the limit in 8,402 cycles but cannot run in the
sign-off (see Top testbench), so the sign-off still reports the survivor. The
counter_limit figures come from a Verilator build with ``BENCH_LOAD_COUNTERS``
on the RTL of commit 4cb90d4. For the mutant, ``16'hffff`` was changed to
``16'hfff7`` in line 103 of a copy of ``rtl/duc_band_regs.sv``.

The lane ports are checked against their forwarded clocks on one edge (a
multicycle of 0 for setup and -1 for hold inside the core_clk family). The top bench asserts the relation behind it in every run:
a lane word changes only on the core_clk rising edge at which its lane_fclk
falls. With the lane register delayed by 50 ps after that edge, every run of
the bench fails on this assertion. In the shift mode the paths into the six
synchronizer first stages are not timed, because both clock roots then carry
scan_clk. The top's scan check (``make loquat_duc-check-scan``) shows that no
synchronizer stage is a scan flop and that no chain ends on one, so nothing
they capture while the chains shift reaches a scan output. A ring write landing in the very cycle of a
staging-to-active copy cannot be provoked from the top's pins (external frames
are at least 86 cycles apart), so only the partition bench exercises it. The
top bench checks frames that are in flight at a reset against the set of
allowed outcomes (executed, passed through, or lost inside the core), not
against one exact outcome.
