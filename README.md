# Loquat-DUC

Loquat-DUC is the dual-band digital upconverter of a 4T4R radio transmit chip.
Eight band streams (four antennas, two bands) arrive at 215.04 MS/s, pass
through SRAM delay-alignment lines and eight identical band partitions (FIR,
CIC interpolator by 10, NCO and mixer), and are summed per antenna onto four
DAC lanes of two complex 16-bit samples per cycle (2.1504 GS/s). The block is
implemented in ASAP7 at 1.0752 GHz (930 ps at SS) with OpenROAD-flow-scripts,
as a top `loquat_duc` with eight copies of one hardened partition `duc_band`.

![routed top](runs/top_route.png)

The picture is the routed top (run top-19): four columns, each with two
upright SRAMs at its outer ends and two partitions between them, under the
M8 supply straps.

## Targets and results

Sign-off figures come from `signoff run` on the routed layout of each level,
the others from the project's own checks on the same layout (`make checks`).

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 930 ps at SS | partition: setup +78.0 ps at SS, hold +5.75 ps at FF | band-7 |
| | | top: setup -30.2 ps at SS (47 band-input paths), +3.1 ps at TT, +2.5 ps at FF; hold -2.5 ps at SS, -37.5 ps at TT, -63.4 ps at FF (SRAM read registers' scan inputs) | top-19 |
| | | top in shift: setup +738.6 ps, hold as in func | top-19 |
| | | flat, both netlists (own): setup -38.2 ps at SS (read register to partition), hold -63.4 ps at FF; partition boundary hold -24.7 ps at FF | top-19 |
| lane throughput | 2.0 samples per lane per cycle | 2.0 | top bench, workload |
| partition output to lane pins | at most 4 cycles, equal on all lanes | 3 cycles on all four lanes | top bench on the RTL; `make check-netlist` (top-19) |
| partition cells | planned 27,000, size ratio 1.5 | 40,958 after synthesis | band-7 |
| top's own cells | planned 15,000, size ratio 1.5 of 30,000 | 24,778 after synthesis, 30,019 placed and routed | top-19 |
| partition utilization | 58% | 58.2% | band-7 |
| outline | at most 10,250 um2 (partition), 172,200 um2 (top) | 10,246 um2; 903.15 x 190.62 um, 172,158 um2 (4.7:1) | band-7, top-19 |
| SLVT share | at most 32% | partition 6.9%, top 1.8% | band-7, top-19 |
| FIR and CIC passband | 0.2 dB peak to peak to 0.25 Fs_in | 0.160 dB | `model/duc_filters.py --check` |
| NCO spurious-free range | 90 dBc | 96.2 dBc worst over 36 frequencies | `model/duc_filters.py --check` |
| partition clock tree | insertion 350 ps, skew 80 ps at SS | 239.1 ps, 30.6 ps | band-7 |
| top clock tree (flat, own) | insertion 600 ps, skew 100 ps at SS | insertion 610.2 ps, skew 202.5 ps (missed); partitions 448.1 to 506.6 ps, top registers 407.7 to 610.2 ps | top-19 |
| port registers | within 40 ps of the mean arrival (sign-off 46.5 ps) | missed: 83.8 ps at SS, 78.1 ps at TT, 74.7 ps at FF, 262 of 1,328 over | top-19 |
| lane clock spread | within 250 ps | 90.4 ps at SS | top-19 |
| lane window | every bit within 40 ps of its forwarded clock | own per-bit report: all 256 bits within 40 ps at SS and FF, worst -33.0 ps (lane 0, bit 37, SS) and -22.4 ps at FF; sign-off lane setup passes, lane hold misses by 1.0 ps on 5 bits | top-19 |
| clock pin slew | 60 ps at TT | partition 22.2 ps; top 44.4 ps | band-7, top-19 |
| signal slew | 320 ps | top: 20 pins over at SS, worst 446.8 ps (missed) | top-19 |
| static IR drop | 0.5% in a partition, 2.5% at the top | partition 0.46%; top VDD 1.42%, VSS 1.45% | band-7, top-19 |
| DRC, LVS | clean | partition clean; top LVS and routing clean (top-19, and top-19 m9); top DRC clean in the 364 sampled windows on top-19 with the M9 straps split as the ECO stage does (sign-off `drc`, 2,304 s), where top-19 as built broke M9.W.5 | band-7, top-19, top-19 m9 |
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
  and a shift-mode hold repair. Its sign-off was run check by check on the
  routed layout (`signoff run --only`, not yet a full recorded run). IR drop,
  LVS, equivalence, RTL comparison, crossings, clock slew, grid and power now
  pass; setup at SS on the band inputs, hold on the SRAM read registers' scan
  inputs, the lane ports' hold by 1.0 ps, port-register skew and signal slew
  still fail, because the tree was balanced on placement parasitics and the
  routed tree departs from them. Its 10 um M9 supply straps broke the deck's
  2 um maximum width (M9.W.5).
- An ECO stage on the routed top-19 database (`make loquat_duc-eco`,
  [runs/top_eco.rst](runs/top_eco.rst)) retrims the clock tree on the
  extracted parasitics, buffers the lane pins that are short of hold, repairs
  hold and slew, and splits the M9 straps into four 1.72 um straps within
  the deck's width. On a copy of top-19 with the split straps (top-19 m9),
  `ir` passed at VDD 1.47% and VSS 1.48%, and `drc` found nothing in its
  364 windows, so the three DRC rows (M4.W.3, M5.W.3, M9.W.5) are gone from
  the pending list. Sign-off, `make checks`, the scan simulation and
  `make handoff` now read its result. Its first run did not finish: the
  detailed route stalled at about 1,200 violations, mostly rerouted clock
  nets with the tree builder's double-spacing rule against the M1/M2 rails.
  None of its fixes has been judged yet, and the figures above are still
  those of top-19.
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
It took 32 minutes on 15 cores on its own; a rehearsal on a clean clone with an
empty HOME passed in 60 minutes while a layout run shared the machine. The top's floor plan check needs the top placed, so it
runs in `make signoff`, not in CI.

## Building

| command | result |
|---|---|
| `make duc_band-place` | partition through placement in build/duc_band |
| `make duc_band-abstract` | partition routed, GDS, LEF and Liberty per corner |
| `make loquat_duc-place` | top through placement, after the partition's views |
| `make loquat_duc-final` | top routed, GDS, netlist and SPEF (about 3.5 hours on 14 threads) |
| `make loquat_duc-eco` | ECO stage on the routed top: clock retrim, lane pin buffers, hold and slew repair, M9 straps split; final views in the eco variant; its first run did not finish, the detailed route's first three passes alone took 35 to 40 minutes each on 14 threads (runs/top_eco.rst) |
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
