# Loquat-DUC

Loquat-DUC is the dual-band digital upconverter of a 4T4R radio transmit chip.
Eight band streams (four antennas, two bands) arrive at 215.04 MS/s, pass
through SRAM delay-alignment lines and eight identical band partitions (FIR,
CIC interpolator by 10, NCO and mixer), and are summed per antenna onto four
DAC lanes of two complex 16-bit samples per cycle (2.1504 GS/s). The block is
implemented in ASAP7 at 1.0752 GHz (930 ps at SS) with OpenROAD-flow-scripts,
as a top `loquat_duc` with eight copies of one hardened partition `duc_band`.

![routed top](runs/top_route.png)

The picture is the routed top (drawn by scripts/layout_png.py from run
top-19 eco6; drawn again from the final round 7's database, run top-19
eco7, it is the same picture byte for byte): four
columns, each with two upright SRAMs at its outer ends and two partitions
between them, under the M8 supply straps.

## Targets and results

Sign-off figures come from `signoff run` on the routed layout of each level,
the others from the project's own checks on the same layout (`make checks`).
Every figure of the layout rows is from the final databases: band-7 and
top-19 eco7, built by the clean-checkout run of commit 1aa70dc
([runs/final_run.rst](runs/final_run.rst)), with the top's sign-off
recorded in [runs/signoff.csv](runs/signoff.csv). The filter rows come from
the model script and the coverage row from CI.

The delay-line SRAM (`fakeram7_2048x39`) has a single abstract Liberty view,
at typical (tt_1.0_25.0: 0.7 V, 25 C), which every timing run of the top
loads at SS and FF as well, with a 10% derate. Figures marked *estimate*
rest on that view: the timing of the paths at the SRAM pins (the address,
data and enable registers into the macro, and the macro's read into the read
registers) at every corner, and the top's power and IR drop, whose SRAM
share it gives.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 930 ps at SS | partition: setup +78.0 ps at SS, hold +5.75 ps at FF | band-7 |
| | | top: every sign-off slack item passes in func and shift at SS, TT and FF, the lane ports included (worst setup +0.98 ps, hold +0.53 ps); paths at the SRAM pins: *estimate* | top-19 eco7 |
| | | flat, both netlists (own): setup passes everywhere (worst +1.0, +3.0, +2.5 ps in func at SS, TT, FF); hold passes in func (+0.5, +6.6, +4.9 ps) and shift (+20.2, +12.8, +3.5 ps) at SS, TT and FF; paths at the SRAM pins: *estimate* | top-19 eco7 |
| lane throughput | 2.0 samples per lane per cycle | 2.0 | top bench, workload |
| partition output to lane pins | at most 4 cycles, equal on all lanes | 3 cycles on all four lanes | top bench on the RTL; `make check-netlist` (top-19) |
| partition cells | planned 27,000, size ratio 1.5 | 40,958 after synthesis | band-7 |
| top's own cells | planned 15,000, size ratio 1.5 of 30,000 | 24,778 after synthesis, 30,019 placed and routed; the ECO rounds bring it to 34,014 (clock trim, delay cells and repairs) | top-19, top-19 eco7 |
| partition utilization | 58% | 58.2% | band-7 |
| outline | at most 10,250 um2 (partition), 172,200 um2 (top) | 10,246 um2; 903.15 x 190.62 um, 172,158 um2 (4.7:1) | band-7, top-19 |
| SLVT share | at most 32% | partition 6.9%, top 1.8% after routing and 1.6% after the ECO rounds (536 of 34,014 cells) | band-7, top-19, top-19 eco7 |
| FIR and CIC passband | 0.2 dB peak to peak to 0.25 Fs_in | 0.160 dB | `model/duc_filters.py --check` |
| NCO spurious-free range | 90 dBc | 96.2 dBc worst over 36 frequencies | `model/duc_filters.py --check` |
| partition clock tree | insertion 350 ps, skew 80 ps at SS | 239.1 ps, 30.6 ps | band-7 |
| top clock tree (flat, own) | insertion 600 ps, skew 100 ps at SS | insertion 552.7 ps, skew 86.9 ps | top-19 eco7 |
| port registers | within 40 ps of the mean arrival (sign-off 46.5 ps) | sign-off: 15.2 ps at SS, 26.1 ps at TT, 32.6 ps at FF; own check: 15.4, 26.2 and 32.7 ps | top-19 eco7 |
| lane clock spread | within 250 ps | 13.4 ps at SS, 22.4 ps at FF (own check) | top-19 eco7 |
| lane window | every bit within 40 ps of its forwarded clock | own per-bit report: all 256 bits within 40 ps at SS and FF, worst -31.5 ps at SS (lane 2, bit 37) and -23.2 ps at FF (lane 0, bit 37); every lane inside sign-off's window at both corners, tightest margin 0.5 ps (sign-off lane output slack +0.98 ps setup, +0.53 ps hold) | top-19 eco7 |
| clock pin slew | 60 ps at TT | partition 22.2 ps; top 53.9 ps | band-7, top-19 eco7 |
| signal slew | 320 ps | top: no pin over; worst 319.8 ps at SS (`_35956_/A1`) | top-19 eco7 |
| static IR drop | 0.5% in a partition, 2.5% at the top | partition 0.46%; top VDD 1.47% (10.3 mV), VSS 1.59% (11.1 mV), *estimate* | band-7, top-19 eco7 |
| DRC, LVS | clean | partition clean; top DRC clean (sign-off `drc`, 364 windows, 2,456 s), LVS and routing clean | band-7, top-19 eco7 |
| coverage | 90% of lines and branches | partition 100% and 98.3%, top 100% and 98.6% | CI |

Run records are in [runs/](runs/README.rst): the clock tree trials in
[runs/top_clock_balance.rst](runs/top_clock_balance.rst), the power grid in
[runs/top_power_grid.rst](runs/top_power_grid.rst) and the second pass of the
top in [runs/top_closure.rst](runs/top_closure.rst). The lane report is
[doc/lane_skew.rst](doc/lane_skew.rst), and the verification status
[doc/verification.rst](doc/verification.rst).

## Status

Both levels are signed off on their final databases, and the project's own
checks pass on the same databases. The top's timing at the SRAM pins, power
and IR drop are estimates (see Targets and results). signoff/pending is
empty.

- The partition `duc_band` passes sign-off (SIGNOFF PASS, run band-7, 27
  checks in a clone outside the project's tree, 28 with the lock check).
- The top `loquat_duc` passes sign-off on its seventh and final ECO round
  (SIGNOFF PASS, 29 checks, run top-19 eco7; timing at the SRAM pins, power
  and IR drop are estimates): `signoff run
  signoff/loquat_duc.toml --record` on the build of the clean-checkout run
  of commit 1aa70dc ([runs/final_run.rst](runs/final_run.rst)), figures in
  [runs/signoff.csv](runs/signoff.csv).
- `make signoff SIGNOFF_JOBS=8 TOP_THREADS=14` in a clean checkout of
  commit 69c0d20 on that build folder (04:52 to 06:05 UTC): every flow stage
  and ECO round was up to date by its content stamp; SIGNOFF PASS at both
  levels (the top's `record` check found runs/signoff.csv's figures again);
  `xcheck`, the floor plan and scan checks with their self-tests, the scan
  shift simulations of both levels (top: 16 chains of 2,614 to 2,616 flops),
  `make checks-selftest` and `make checks` passed, every line.
- `signoff run --release` passes at both levels (see Release).
- The RTL is frozen at commit 4c8d6b6 (see [doc/plan.rst](doc/plan.rst)).

How the top was closed (each step has its run record in [runs/](runs/README.rst)):

- The first full pass (top-18, [runs/first_full_pass.rst](runs/first_full_pass.rst))
  signed the partition off and left the top with 15 misses.
- The second pass (top-19, [runs/top_closure.rst](runs/top_closure.rst))
  rebuilt the top with a clock tree balanced to the partitions
  ([runs/top_clock_balance.rst](runs/top_clock_balance.rst)), a bump map
  centred on the die and a new supply mesh
  ([runs/top_power_grid.rst](runs/top_power_grid.rst)), scan chains that
  start with their partition's chain, buffer trees on the test inputs and a
  shift-mode hold repair.
- Seven scripted ECO rounds on the routed database, each a make target
  rebuilt by `make signoff`, closed the rest on the extracted parasitics:
  round 1 ([runs/top_eco.rst](runs/top_eco.rst)) retrims the clock tree,
  upsizes long-net drivers, repairs hold and setup and splits the M9 supply
  straps; round 2 ([runs/top_eco2.rst](runs/top_eco2.rst)) trims the lanes
  and late registers and adds listed delay cells for the ring bridge's shift
  hold; round 3 ([runs/top_eco3.rst](runs/top_eco3.rst)) mends lane 0's
  window, after which every sign-off slack item passes; rounds 4 to 6
  ([runs/top_eco456.rst](runs/top_eco456.rst)) move the tap nets to M6 and
  M7, retrim at 12 ps (port registers within 37.5 ps at FF, no slew pin
  over) and add flat hold delays; round 7
  ([runs/top_eco7.rst](runs/top_eco7.rst)) brings the flat skew from
  117.6 ps to 86.9 ps and the last flat shift hold from -1.4 ps to +3.5 ps.
  Rounds 5, 6 and 7 each gave SIGNOFF PASS.
- The build folder was lost with its machine four times. The last three
  rebuilds from the committed files reproduced every stage they ran: the
  partition's figures, the top's route (315,610 um of wire) and the cell
  counts of each ECO round they reached: rounds 1 and 2 in
  [runs/rebuild.rst](runs/rebuild.rst), 1 to 6 in
  [runs/release_run.rst](runs/release_run.rst) and 1 to 7 in
  [runs/final_run.rst](runs/final_run.rst).
- The last full clean-checkout run (commit 1aa70dc, empty build folder, 21:28
  to 02:34 on a 15-core machine) first gave the top SIGNOFF FAIL on
  `levels` alone: the recipe had been stopped after round 7, too late, and
  its partition line had emptied the partition's report. The partition's and
  then the top's sign-off were run again on the same build and passed (see
  runs/final_run.rst).

## Release

**Version 1.0: commit 69c0d20** (later commits change only documents).
`signoff run --release` was run in the project's tree at that commit on the
build of the final run ([runs/final_run.rst](runs/final_run.rst)), the
partition with `--out build/signoff_release/duc_band` first, then the top
with `--out build/signoff_release/loquat_duc`, whose `levels` check read that
partition report:

| level | verdict | figures |
|---|---|---|
| partition `duc_band` | SIGNOFF PASS (release), 28 checks | setup +78.0 ps at SS, hold +5.75 ps at FF, 22.469 mW, 5,653.3 um2, IR 0.46% |
| top `loquat_duc` | SIGNOFF PASS (release), 30 checks | setup +0.98 ps, hold +0.53 ps (lane ports); paths at the SRAM pins: *estimate*; port registers 15.2 / 26.1 / 32.6 ps at SS / TT / FF; IR VDD 1.47%, VSS 1.59%, *estimate*; 243.06 mW, *estimate*; DRC clean on 364 windows (3,485 s); `record` 18 of 18 |
| own checks (`make checks` in `make signoff`) | pass | flat skew 86.9 ps, insertion 552.7 ps at SS; flat setup and hold pass in func and shift at SS, TT and FF (paths at the SRAM pins: *estimate*); lane report: all 256 bits within 40 ps |
| hand-off views (`make handoff`) | built, lane SDC check passed, in the run of commit 1aa70dc (runs/final_run.rst) | see Hand-off views |

The hand-off views were built from the same databases by the run of commit
1aa70dc; no input of theirs changed since. signoff/pending is empty.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout with its Python
module, and Python 3 with numpy.

## Test command

    bash .ci/run

It checks the filter design, runs the four-state check, runs both testbenches
with coverage (partition) and mutants (both levels) through
`signoff run --only`, takes the partition through global placement with its
floor plan check and `signoff run --early`, and synthesizes the top on views of
the placed partition for the top's `signoff run --early`. It also builds the top bench
that loads the partition counters near saturation (`make bench-counter-limit`).
It checks that the lane report's summary tables (doc/lane_skew_summary.rst)
are what scripts/lane_skew_summary.py makes of the committed per-bit table, and
that the script refuses a table with a bit missing.
CI passed on commit c8a545b in 1,415 s (24 minutes) on this machine's 15 cores,
from a clean checkout with an empty HOME, on commit 5904e6c in 3,460 s
while a 14-thread detailed route shared the machine, on commit 9b2f503 in
1,394 s (23 minutes) beside the partition's 6-thread flow, and on commit
fe3d4a3 in 1,798 s beside a sign-off run, and on commit 7cf39d4 in
1,965 s (33 minutes) beside the top's full sign-off run, and on commit
67b81a3 in 1,719 s (29 minutes) beside the partition's flow, and on commit
245be74 in 1,434 s (24 minutes) beside the top's route and first ECO round, and on commit 85b1270 in 1,381 s (23 minutes) beside a trial ECO round, and on commit 9ac190a in 1,065 s (18 minutes) on an idle machine. The top's floor plan check needs the top placed, so it
runs in `make signoff`, not in CI.

## Building

| command | result |
|---|---|
| `make duc_band-place` | partition through placement in build/duc_band |
| `make duc_band-abstract` | partition routed, GDS, LEF and Liberty per corner |
| `make loquat_duc-place` | top through placement, after the partition's views |
| `make loquat_duc-final` | top routed, GDS, netlist and SPEF (about 3.5 hours on 14 threads) |
| `make loquat_duc-eco` | first ECO round on the routed top: clock retrim, slew, hold and setup repair, M9 straps split; final views in the eco variant (runs/top_eco.rst) |
| `make loquat_duc-eco2` | second ECO round on the first's result: trim of lanes, registers and read registers, listed delay cells and resizes (flow/loquat_duc/eco2_edits.txt), hold buffers off setup-failing paths, repairs; views in the eco2 variant (runs/top_eco2.rst) |
| `make loquat_duc-eco2-trial` | the same round up to its repairs, in build/eco2_trial, to judge a change before the route (each later round has such a target) |
| `make loquat_duc-eco3` to `-eco7` | later rounds (round 7, the final round, was tried on a copy, runs/top_eco7.rst): lane 0 and lockup edits (eco3_edits.txt, runs/top_eco3.rst); tap nets on M6 and M7 (eco4_edits.txt), retrim with lockup and band-input delays (eco5_edits.txt), flat hold delays (eco6_edits.txt) (runs/top_eco456.rst), flat skew and hold edits (eco7_edits.txt); `make` and `make signoff` stop at eco7, the final round; `TOP_THREADS` is 14, as each stage's stamp counts it |
| `make checks` | own timing and clock checks on both routed levels: per-bit lane skew, flat timing, clock report, SLVT share |
| `make checks-selftest` | each own check run once on a spoiled input, which it must fail: a moved lane port buffer, a partition SPEF cut short, a 1 ps skew limit, a 1% SLVT limit with 2 lane stages (all four passed on eco3, and again on eco7 in `make signoff` at commit 69c0d20; logs not committed) |
| `make -f scripts/checks.mk flat-hold-edits` | the flat check's endpoint lists at FF, TT and SS and the delay edits that scripts/flat_hold_edits.py makes of them, in build/checks/flat_hold_edits |
| `make -f scripts/checks.mk clock-ends` | flat core_clk arrivals by register group at SS and FF, each group's worst slack in and out, and the clock paths of the earliest and latest registers (a diagnostic for the flat skew, no limit), in build/checks/clock_ends |
| `make lane-skew-table LANE_SKEW_RUN=<run>` | per-bit lane skew at SS and FF in doc/lane_skew.csv |
| `make handoff` | hand-off views of both levels in build/handoff (`HANDOFF_OUT`), see doc/integration.rst |
| `make bench-counter-limit` | top bench run with the partition counters loaded near saturation |
| `make scan-shift-top` | scan shift simulation of the routed top's 16 chains |
| `make signoff` | every level to GDS, then the sign-off command and the project's own checks |

## Hand-off views

`make handoff` builds these into build/handoff/ from the final databases of
both levels. None of them is committed.

| view | file (build/handoff/) | purpose |
|---|---|---|
| GDS | gds/loquat_duc.gds, gds/duc_band.gds | layout, the top with the partitions merged in (the SRAM cells are empty in the kit) |
| LEF | lef/loquat_duc.lef, lef/duc_band.lef | abstracts for the chip's floor plan and routing |
| Liberty | lib/loquat_duc_{slow,typ,fast}.lib, lib/duc_band_{slow,typ,fast}.lib | timing models at SS, TT and FF (func mode), one session a corner |
| netlist | verilog/loquat_duc.v, verilog/duc_band.v | final netlists with scan |
| SPEF | spef/{loquat_duc,duc_band}_{SS,TT,FF}.spef | parasitics per corner (copies of each level's 6_final.spef, since ASAP7 has one rule set) |
| SDC | sdc/loquat_duc_func.sdc, sdc/loquat_duc_shift.sdc, sdc/loquat_duc_lanes.sdc | constraints by mode, and the lanes alone for the DAC side |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| model/ | bit-true reference model and the filter design script |
| tb/ | testbenches, the SRAM macro model and cell models for simulation |
| tests/ | the project's own checks and their inputs |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and hook scripts per level |
| signoff/ | sign-off configurations and locked limits |
| scripts/ | floor plan checks, four-state run, layout pictures |
| doc/ | plan, interface, verification, design review |
| runs/ | run table and run records |
