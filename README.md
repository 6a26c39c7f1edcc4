# Loquat-DUC

Loquat-DUC is the dual-band digital upconverter of a 4T4R radio transmit chip.
Eight band streams (four antennas, two bands) arrive at 215.04 MS/s, pass
through SRAM delay-alignment lines and eight identical band partitions (FIR,
CIC interpolator by 10, NCO and mixer), and are summed per antenna onto four
DAC lanes of two complex 16-bit samples per cycle (2.1504 GS/s). The block is
implemented in ASAP7 at 1.0752 GHz (930 ps at SS) with OpenROAD-flow-scripts,
as a top `loquat_duc` with eight copies of one hardened partition `duc_band`.

![routed top](runs/top_route.png)

The picture is the routed top after its ECO stage (run top-19 eco): four
columns, each with two upright SRAMs at its outer ends and two partitions
between them, under the M8 supply straps.

## Targets and results

Sign-off figures come from `signoff run` on the routed layout of each level,
the others from the project's own checks on the same layout (`make checks`).

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 930 ps at SS | partition: setup +78.0 ps at SS, hold +5.75 ps at FF | band-7 |
| | | top: setup -22.7 ps at SS (6 band-input paths); hold -1.7 ps at FF (1 endpoint, partition scan output to a lockup latch), SS and TT pass | top-19 eco |
| | | top in shift: hold -17.9 ps at FF (7 ring bridge paths) | top-19 eco |
| | | flat, both netlists (own): setup -11.1 ps at SS (read register to partition); hold -16.5 ps at SS, -18.0 ps at TT, -18.5 ps at FF (partition scan output to the lockup latch) | top-19 eco |
| lane throughput | 2.0 samples per lane per cycle | 2.0 | top bench, workload |
| partition output to lane pins | at most 4 cycles, equal on all lanes | 3 cycles on all four lanes | top bench on the RTL; `make check-netlist` (top-19) |
| partition cells | planned 27,000, size ratio 1.5 | 40,958 after synthesis | band-7 |
| top's own cells | planned 15,000, size ratio 1.5 of 30,000 | 24,778 after synthesis, 30,019 placed and routed; the ECO adds 3,139 (clock trim and repairs) | top-19, top-19 eco |
| partition utilization | 58% | 58.2% | band-7 |
| outline | at most 10,250 um2 (partition), 172,200 um2 (top) | 10,246 um2; 903.15 x 190.62 um, 172,158 um2 (4.7:1) | band-7, top-19 |
| SLVT share | at most 32% | partition 6.9%, top 1.8% | band-7, top-19 |
| FIR and CIC passband | 0.2 dB peak to peak to 0.25 Fs_in | 0.160 dB | `model/duc_filters.py --check` |
| NCO spurious-free range | 90 dBc | 96.2 dBc worst over 36 frequencies | `model/duc_filters.py --check` |
| partition clock tree | insertion 350 ps, skew 80 ps at SS | 239.1 ps, 30.6 ps | band-7 |
| top clock tree (flat, own) | insertion 600 ps, skew 100 ps at SS | insertion 588.2 ps, skew 117.8 ps (missed); partitions 489.2 to 528.7 ps, top registers 470.4 to 588.2 ps | top-19 eco |
| port registers | within 40 ps of the mean arrival (sign-off 46.5 ps) | missed: 51.6 ps at SS (36 of 1,328 over 46.5 ps), 50.9 ps at FF (96 over); TT within 46.5 ps | top-19 eco |
| lane clock spread | within 250 ps | 82.6 ps at SS | top-19 eco |
| lane window | every bit within 40 ps of its forwarded clock | own per-bit report: all 256 bits within 40 ps at SS and FF, worst -33.1 ps (lane 0, bit 37, SS) and -22.4 ps at FF; sign-off lane setup passes, lane hold misses by 1.1 ps on 5 bits at SS and by 0.3 ps on 1 bit at FF in shift | top-19 eco |
| clock pin slew | 60 ps at TT | partition 22.2 ps; top 44.4 ps | band-7, top-19 |
| signal slew | 320 ps | top: 14 pins over at SS, 4 at TT and FF, worst 382.9 ps on a clock tap net's far end (missed) | top-19 eco |
| static IR drop | 0.5% in a partition, 2.5% at the top | partition 0.46%; top VDD 1.47%, VSS 1.59% | band-7, top-19 eco |
| DRC, LVS | clean | partition clean; top DRC clean in the 364 sampled windows of 1,820 (sign-off `drc`, 2,967 s), LVS and routing clean | band-7, top-19 eco |
| coverage | 90% of lines and branches | partition 100% and 98.3%, top 100% and 98.6% | CI |

Run records are in [runs/](runs/README.rst): the clock tree trials in
[runs/top_clock_balance.rst](runs/top_clock_balance.rst), the power grid in
[runs/top_power_grid.rst](runs/top_power_grid.rst) and the second pass of the
top in [runs/top_closure.rst](runs/top_closure.rst). The lane report is
[doc/lane_skew.rst](doc/lane_skew.rst), and the verification status
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 4c8d6b6 (see
[doc/plan.rst](doc/plan.rst)).

- The partition `duc_band` passes sign-off (SIGNOFF PASS, run band-7).
- The top `loquat_duc` was rebuilt in a second pass (run top-19) with a clock
  tree balanced to the partitions, a new bump map and supply mesh, scan chains
  that start with their partition's chain, buffer trees on the test inputs,
  and a shift-mode hold repair. Its tree had been balanced on placement
  parasitics, and the routed tree departed from them.
- A scripted ECO stage on the routed top-19 database (`make loquat_duc-eco`,
  [runs/top_eco.rst](runs/top_eco.rst)) retrims the clock tree on the
  extracted parasitics, upsizes the drivers of long signal nets, repairs
  hold, setup and hold again, reroutes the changes and splits the 10 um M9
  supply straps into four 1.72 um straps within the deck's width. Its sixth
  attempt (run top-19 eco, commit a0a6c83) routed with no violation, and its
  full recorded sign-off (`signoff run --record`, SIGNOFF FAIL, 26 checks
  pass) passes DRC, LVS, routing, equivalence, gate simulation, IR drop,
  power, crossings, coverage and mutants.
  It still fails on setup of 6 band-input paths (-22.7 ps at SS), hold of 1
  path at FF (-1.7 ps) and of 7 ring bridge paths in shift (-17.9 ps), lane
  hold by 1.1 ps (5 bits), port register skew (51.6 ps at SS against 46.5)
  and 14 slew pins, four of them at the far ends of two clock tap nets.
  `make checks` fails on the same classes; the lane report and the scan
  shift simulation pass.
- Every open item stands in [signoff/pending](signoff/pending) with its
  figure and cause.

## Release

No release has been made. Version 1.0 will be the commit from which a
clean-checkout `make signoff` gives SIGNOFF PASS at both levels and
`make handoff` builds the views, with that run recorded in runs/. Until then
the top is not signed off, and the open items are those in
[signoff/pending](signoff/pending).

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
CI passed on commit c8a545b in 1,415 s (24 minutes) on this machine's 15 cores,
from a clean checkout with an empty HOME. The top's floor plan check needs the top placed, so it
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
| `make loquat_duc-eco2-trial` | the same round up to its repairs, in build/eco2_trial, to judge a change before the route |
| `make checks` | own timing and clock checks on both routed levels: per-bit lane skew, flat timing, clock report, SLVT share |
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
