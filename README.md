# Loquat-DUC

Loquat-DUC is the dual-band digital upconverter of a 4T4R radio transmit chip.
Eight band streams (four antennas, two bands) arrive at 215.04 MS/s, pass
through SRAM delay-alignment lines and eight identical band partitions (FIR,
CIC interpolator by 10, NCO and mixer), and are summed per antenna onto four
DAC lanes of two complex 16-bit samples per cycle (2.1504 GS/s). The block is
implemented in ASAP7 at 1.0752 GHz (930 ps at SS) with OpenROAD-flow-scripts,
as a top `loquat_duc` with eight copies of one hardened partition `duc_band`.

![routed top](runs/top_route.png)

The picture is the routed top after its sixth ECO round (run top-19 eco6,
drawn by scripts/layout_png.py; drawn again from round 7's database, it is
the same picture byte for byte): four
columns, each with two upright SRAMs at its outer ends and two partitions
between them, under the M8 supply straps.

## Targets and results

Sign-off figures come from `signoff run` on the routed layout of each level,
the others from the project's own checks on the same layout (`make checks`).
The release run ([runs/release_run.rst](runs/release_run.rst)), `make
signoff` and `make handoff` on a clean checkout of commit 67b81a3 with an
empty build folder, rebuilt both levels and gave the sign-off and own-check
figures of this table again: SIGNOFF PASS at both levels with band-7's and
top-19 eco6's figures, and the same own-check results, the two misses
included (its DRC took 3,623 s). The filter rows come from the model script
and the coverage row from CI, not from that run.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 930 ps at SS | partition: setup +78.0 ps at SS, hold +5.75 ps at FF | band-7 |
| | | top: every sign-off slack item passes in func and shift at SS, TT and FF, the lane ports included (worst setup +0.98 ps, hold +0.53 ps) | top-19 eco6 |
| | | flat, both netlists (own): setup passes everywhere (worst +1.0, +3.0, +2.5 ps in func at SS, TT, FF); hold passes in func (+0.5, +6.6, +4.9 ps) and shift (+20.2, +12.8, +3.5 ps) at SS, TT and FF | top-19 eco7 |
| lane throughput | 2.0 samples per lane per cycle | 2.0 | top bench, workload |
| partition output to lane pins | at most 4 cycles, equal on all lanes | 3 cycles on all four lanes | top bench on the RTL; `make check-netlist` (top-19) |
| partition cells | planned 27,000, size ratio 1.5 | 40,958 after synthesis | band-7 |
| top's own cells | planned 15,000, size ratio 1.5 of 30,000 | 24,778 after synthesis, 30,019 placed and routed; the ECO rounds bring it to 34,009 (clock trim, delay cells and repairs) | top-19, top-19 eco6 |
| partition utilization | 58% | 58.2% | band-7 |
| outline | at most 10,250 um2 (partition), 172,200 um2 (top) | 10,246 um2; 903.15 x 190.62 um, 172,158 um2 (4.7:1) | band-7, top-19 |
| SLVT share | at most 32% | partition 6.9%, top 1.8% after routing and 1.6% after the ECO rounds (536 of 34,009 cells) | band-7, top-19, release run |
| FIR and CIC passband | 0.2 dB peak to peak to 0.25 Fs_in | 0.160 dB | `model/duc_filters.py --check` |
| NCO spurious-free range | 90 dBc | 96.2 dBc worst over 36 frequencies | `model/duc_filters.py --check` |
| partition clock tree | insertion 350 ps, skew 80 ps at SS | 239.1 ps, 30.6 ps | band-7 |
| top clock tree (flat, own) | insertion 600 ps, skew 100 ps at SS | insertion 552.7 ps, skew 86.9 ps | top-19 eco7 |
| port registers | within 40 ps of the mean arrival (sign-off 46.5 ps) | sign-off on eco6: 31.7 ps at SS, 35.7 ps at TT, 37.5 ps at FF; own check on eco7: 15.4, 26.2 and 32.7 ps (sign-off `clocks` passes on eco7) | top-19 eco6, top-19 eco7 |
| lane clock spread | within 250 ps | 13.4 ps at SS, 22.4 ps at FF (own check) | top-19 eco7 |
| lane window | every bit within 40 ps of its forwarded clock | own per-bit report: all 256 bits within 40 ps at SS and FF, worst -31.5 ps at SS (lane 2, bit 37) and -23.2 ps at FF (lane 0, bit 37); every lane inside sign-off's window at both corners, tightest margin 0.5 ps | top-19 eco6, eco7 |
| clock pin slew | 60 ps at TT | partition 22.2 ps; top 53.9 ps | band-7, top-19 eco6 |
| signal slew | 320 ps | top: no pin over; worst 319.8 ps at SS (`_35956_/A1`) | top-19 eco6 |
| static IR drop | 0.5% in a partition, 2.5% at the top | partition 0.46%; top VDD 1.47%, VSS 1.59% | band-7, top-19 eco6 |
| DRC, LVS | clean | partition clean; top DRC clean (sign-off `drc`, 364 windows, 4,204 s), LVS and routing clean | band-7, top-19 eco6 |
| coverage | 90% of lines and branches | partition 100% and 98.3%, top 100% and 98.6% | CI |

Run records are in [runs/](runs/README.rst): the clock tree trials in
[runs/top_clock_balance.rst](runs/top_clock_balance.rst), the power grid in
[runs/top_power_grid.rst](runs/top_power_grid.rst) and the second pass of the
top in [runs/top_closure.rst](runs/top_closure.rst). The lane report is
[doc/lane_skew.rst](doc/lane_skew.rst), and the verification status
[doc/verification.rst](doc/verification.rst).

## Status

Both levels pass the sign-off command: the partition `duc_band` (SIGNOFF
PASS, run band-7) and the top `loquat_duc` (SIGNOFF PASS, run top-19 eco6,
`signoff run signoff/loquat_duc.toml --record` at commit 7cf39d4, figures in
[runs/signoff.csv](runs/signoff.csv); the round before it, top-19 eco5,
passed too). The release run from a clean checkout of commit 67b81a3
rebuilt both and passed the sign-off command at both levels again
([runs/release_run.rst](runs/release_run.rst)). The design is **not signed
off for release**: the project's own flat checks still fail, on the flat
clock skew and on 1.4 ps of shift hold at FF (both rows in
[signoff/pending](signoff/pending), see Release). The RTL is frozen at
commit 4c8d6b6 (see [doc/plan.rst](doc/plan.rst)).

- The partition `duc_band` passes sign-off (SIGNOFF PASS, run band-7).
- The top `loquat_duc` was rebuilt in a second pass (run top-19) with a clock
  tree balanced to the partitions, a new bump map and supply mesh, scan chains
  that start with their partition's chain, buffer trees on the test inputs,
  and a shift-mode hold repair. Its tree had been balanced on placement
  parasitics, and the routed tree departed from them.
- A scripted ECO stage on the routed top-19 database (`make loquat_duc-eco`,
  [runs/top_eco.rst](runs/top_eco.rst), run top-19 eco) retrims the clock
  tree on the extracted parasitics, upsizes the drivers of long signal nets,
  repairs hold, setup and hold again, reroutes the changes and splits the
  10 um M9 supply straps into four 1.72 um straps within the deck's width.
- A second round on its result (`make loquat_duc-eco2`,
  [runs/top_eco2.rst](runs/top_eco2.rst), run top-19 eco2) trims the lanes
  and the late registers, adds listed delay cells for the ring bridge's shift
  hold and a partition-to-lockup hold path, takes hold buffers off
  setup-failing band inputs and repairs with a 20 ps setup margin. Its full
  recorded sign-off (`signoff run --record`, commit 839e116) is
  **SIGNOFF OPEN**: 26 checks pass, DRC, LVS, routing, equivalence, gate
  simulation, IR drop, power, crossings, coverage and mutants among them, and
  all register setup and hold in both modes. Three remain open, each on the
  pending list: lane 0's window at SS (setup -0.9 ps, hold -0.8 ps), the port
  registers at FF (47.4 ps against 46.5 ps), and 5 slew pins, four of them at
  the far ends of the clock tap nets `clk_tap1` and `clk_tap3`.
  `make checks` fails on the lane window, the flat clock skew (111.4 ps), the
  port register offset at TT and FF, and two hold paths of 2.6 and 2.8 ps at
  FF; the lane report, the netlist checks and the scan shift simulation pass.
- A third round (`make loquat_duc-eco3`, [runs/top_eco3.rst](runs/top_eco3.rst),
  run top-19 eco3) resizes lane 0's late-bit port buffers and a
  forwarded-clock cell and delays seven more lockup latches. Its full sign-off in the rebuild passes every slack item
  in both modes at every corner, lane 0 included (setup +0.98 ps, hold
  +0.53 ps), with DRC, LVS, routing, equivalence, gate simulation and scan
  shift passing. Open: the port registers at FF (47.4 ps against 46.5 ps)
  and 4 slew pins at the far ends of the tap nets `clk_tap1` and `clk_tap3`.
  That run's power and levels checks failed because the partition's own
  run had been written outside build/signoff, so its figures were not
  recorded; run again once the partition's report was in place, levels,
  power (243.0 mW) and IR (VDD 1.47%, VSS 1.60%) pass.
- Rounds 4 and 5 ([runs/top_eco456.rst](runs/top_eco456.rst)) reroute the
  tap nets `clk_tap1` and `clk_tap3` on M6 and M7 (round 4), then retrim the
  clock tree at 12 ps tolerance. Round 5 also adds delay cells ahead of the
  even chains' lockup latches and 13 band-input FIFO registers. The full
  recorded sign-off of round 5 (run top-19 eco5, commit d5787f4) gives
  **SIGNOFF PASS** with 29 checks passing. The port registers are now within
  37.5 ps of the mean at FF (limit 46.5 ps), and no pin breaks the slew
  limit (worst 319.8 ps against 320 ps). Slack with the lanes is unchanged
  (+0.98 / +0.53 ps). DRC is clean on 364 windows in 5,846 s, and LVS,
  routing, equivalence, gate simulation, IR (VDD 1.47%, VSS 1.59%) and power
  (243.05 mW) pass.
  `make checks` on round 5: the lane report, the netlists and the per-level
  clock reports pass (port registers 31.9, 35.9 and 37.6 ps against 40 ps).
  The flat clock skew (117.6 ps) and flat hold at FF (-8.0 ps in shift and
  -2.3 ps in func on band inputs, -4.7 ps at the partition boundary) fail.
  Sign-off times the top with the partition's timing views, so its port
  budgets count from the mean arrival of the top's 5,189 registers. The flat
  check's mean includes the partitions' earlier registers, and is 26 to 27 ps
  earlier in one-corner sessions.
- Round 6 (run top-19 eco6, same record) adds the 79 delay edits that
  scripts/flat_hold_edits.py wrote from the flat check's endpoint lists of
  eco5, with no clock trim. It is the top's final database (`make`,
  `make signoff`, `make checks`, `make handoff`). Its full recorded sign-off
  (commit 7cf39d4) gives **SIGNOFF PASS**, 29 checks, with round 5's slack,
  clock and slew figures; DRC clean on 364 windows (4,204 s), IR VDD 1.47%,
  VSS 1.59%, power 243.06 mW, cell area 5,197.4 um2.
  `make checks` on it: the flat timing passes everywhere but shift at FF.
  There it misses 1.4 ps on `band4_valid`, where the round's hold-buffer
  removal undid its own delay cell. The flat clock skew stays at 117.6 ps;
  the lane report, the netlists and the clock reports pass.
- The build folder of the first runs was lost with its machine. A rebuild from
  the committed files (`make loquat_duc-eco3 TOP_THREADS=14`,
  [runs/rebuild.rst](runs/rebuild.rst)) reproduced the partition: its
  sign-off (not recorded) gave SIGNOFF PASS with band-7's figures. The top
  routed clean with the same 8,225 violations after its first pass as the
  recorded top-19, and ECO rounds 1 and 2 changed, held and rerouted the same
  numbers of cells and nets as the recorded rounds. The whole chain to round 2 took
  5 hours 11 minutes (18:05 to 23:16).
- The build folder was lost with its machine a third time. The release run
  (`make signoff` in a clean clone of commit 67b81a3 with an empty build
  folder, then `make handoff`, [runs/release_run.rst](runs/release_run.rst))
  started from nothing and is the third rebuild. It ran over two sessions:
  the first session's end stopped it after ECO round 1, and the next went on
  from the stage stamps, which hash the inputs' content. Every ECO round
  added, changed and held the same numbers of cells as the recorded round.
  The partition's sign-off gave SIGNOFF PASS (27 checks) and the top's
  SIGNOFF PASS (29 checks; DRC clean on 364 windows in 3,623 s), both with
  the recorded figures. `make checks` failed on the two pending rows and on
  nothing else. The scan shift simulations, the floor plan checks,
  `xcheck` and the checks' self-tests passed, and `make handoff` built every
  view. The per-bit lane table of this run equals run top-19 eco6's in all
  520 rows.
- Round 7 ([runs/top_eco7.rst](runs/top_eco7.rst)) is written for both
  pending rows. It adds a delay cell at the shift hold endpoint, resizes the
  slow pads and clock gates ahead of `u_column3.u_stream1`'s late registers,
  and adds one pad ahead of `u_dline3`'s early read registers, each sized
  from `clock-ends` on eco6. A trial on a copy of the release run's round 6
  (6 threads, not part of the build) routed clean. On it the own checks
  pass: flat skew 86.9 ps at SS, insertion 552.7 ps, flat hold in shift at
  FF +3.5 ps, every other flat slack and the lane report pass. The trial
  itself had no sign-off run.
- Round 7 is the build's final round from commit 1aa70dc on. A clean
  checkout of that commit with an empty build folder, on a faster machine
  (partition 51 minutes against 1 h 42 min, top's detailed route 54 minutes
  against 2 h 7 min), ran `make signoff` in one session
  ([runs/final_run.rst](runs/final_run.rst), run top-19 eco7): every stage
  and ECO round gave the recorded counts, and round 7 the trial's. The
  partition's sign-off gave SIGNOFF PASS (27 checks). `make checks` passed
  every check, the two earlier pending rows included (flat skew 86.9 ps at
  SS, insertion 552.7 ps, flat shift hold at FF +3.5 ps); the scan shift
  simulations, floor plan and scan checks, `xcheck` and `make handoff`
  passed too. The top's sign-off gave SIGNOFF FAIL on `levels` alone (27
  checks passed, slack +0.98 / +0.53 ps and DRC clean among them): the
  recipe was stopped after round 7 to skip a second partition sign-off, but
  too late, and its partition line had emptied the partition's report that
  `levels` and `power` read. That run's power and IR figures lack the
  partitions and were not recorded. The partition's and then the top's
  sign-off are to be run again; until then the top of commit 1aa70dc is not
  signed off, and the sign-off figures of the table are round 6's.
- Every open item stands in [signoff/pending](signoff/pending) with its
  figure and cause.

## Release

**Version 1.0 (candidate): commit 67b81a3.** The release run
([runs/release_run.rst](runs/release_run.rst)) ran `make signoff` and then
`make handoff` on a clean checkout of that commit with an empty build
folder:

| level | verdict | figures |
|---|---|---|
| partition `duc_band` | SIGNOFF PASS, 27 checks | setup +78.0 ps at SS, hold +5.75 ps at FF, 22.469 mW, 5,653.3 um2 |
| top `loquat_duc` | SIGNOFF PASS, 29 checks | setup +0.98 ps, hold +0.53 ps (lane ports); port registers 31.7 / 35.7 / 37.5 ps at SS / TT / FF; IR VDD 1.47%, VSS 1.59%; 243.06 mW; DRC clean |
| own checks (`make checks`) | fail on the two rows below | lane report: all 256 bits within 40 ps, worst -31.5 ps at SS (lane 2, bit 37) and -23.2 ps at FF (lane 0, bit 37) |
| hand-off views (`make handoff`) | built, lane SDC check passed | see Hand-off views |

In the release clone, which lies outside the project's tree, sign-off's
`lock` check has no locked limits to compare with and is not applicable;
`signoff lock` in the project's tree gives LOCK PASS.

The design is **not signed off** for release, and no release tag has been
made. After the release run, two rows of [signoff/pending](signoff/pending)
remained, both the project's own flat checks, with the same figures in the
release run as in run top-19 eco6:

- `flat_clock_skew`: the flat core_clk skew is 117.6 ps at SS against
  100 ps (insertion 571.6 ps within 600 ps; 91.4 ps at FF). Its early end is
  the SRAM read registers of `u_dline3` (454.1 ps), which the plan clocks
  60 ps ahead of the registers for the decoder paths into the partitions;
  its late end is `u_column3.u_stream1`'s FIFO and encoder registers
  (564.9 to 571.6 ps), behind a slow BUFx2 pad and ICGx3 clock gates that
  the clock trim cannot move (`make -f scripts/checks.mk clock-ends` on
  eco6).
- `flat_timing`: flat hold in shift mode at FF misses by 1.4 ps on
  `band4_valid` to `u_column2.u_stream0.u_fifo.write_index[1]`, where round
  6's hold-buffer removal undid its own delay cell.

Round 7 (flow/loquat_duc/eco7_edits.txt) mends both and is the build's
final round from commit 1aa70dc on: in the clean-checkout run of that
commit (runs/final_run.rst) both checks pass, and the rows left
signoff/pending. The top's sign-off of that run failed on `levels` by a
fault of the procedure (see Status), which is now the one pending row.
While it remains, `signoff run --release` is not run, and commit 1aa70dc is
not a release.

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
245be74 in 1,434 s (24 minutes) beside the top's route and first ECO round, and on commit 85b1270 in 1,381 s (23 minutes) beside a trial ECO round. The top's floor plan check needs the top placed, so it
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
| `make checks-selftest` | each own check run once on a spoiled input, which it must fail: a moved lane port buffer, a partition SPEF cut short, a 1 ps skew limit, a 1% SLVT limit with 2 lane stages (all four passed on eco3, log not committed) |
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
