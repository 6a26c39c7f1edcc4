# Loquat-DUC

Loquat-DUC is the dual-band digital upconverter of a 4T4R radio transmit chip.
Eight band streams (four antennas, two bands) arrive at 215.04 MS/s, pass
through SRAM delay-alignment lines and eight identical band partitions (FIR,
CIC interpolator by 10, NCO and mixer), and are summed per antenna onto four
DAC lanes of two complex 16-bit samples per cycle (2.1504 GS/s). The block is
implemented in ASAP7 at 1.0752 GHz (930 ps at SS) with OpenROAD-flow-scripts,
as a top `loquat_duc` with eight copies of one hardened partition `duc_band`.

![placed top](runs/top_place.png)

The picture is the placed top (run top-4) on a temporary partition view of the
11-tap partition.

## Status

The design is **not signed off**. The RTL of both levels, the reference model
and both testbenches are complete and pass under the sign-off command's
function checks. The partition is routed, and its full sign-off run passes every check
but `record` (no `--record` run yet), with only 5.75 ps of hold at FF. The top is placed on a temporary partition view and has a first clock
tree that misses its insertion, skew and lane-window targets. Routing of the
top, GDS and the full sign-off runs are still to come. The RTL is not frozen.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 930 ps at SS | partition placed, worst slack +37.1 ps (flow timer) | band-5 |
| | | partition routed, sign-off setup +78.0 ps at SS, hold +5.75 ps at FF; 26 sign-off checks pass, `record` not yet written | band-6 |
| | | top placed, worst slack +35.6 ps without the lane ports, -99.9 ps on the lane ports before their forwarded clocks exist (estimate on a temporary partition view) | top-6 |
| | | first top clock tree: -47.8 ps setup at SS, insertion and skew missed | top-7 |
| lane throughput | 2.0 samples per lane per cycle | 2.0 | top bench, workload |
| partition cells | planned 27,000, limit 54,000 | 40,958 after synthesis (NTAPS 7) | band-4 |
| top's own cells | planned 15,000, limit 30,000 | 24,297 placed, taps excluded | top-6 |
| partition utilization | 58% | 58.2% routed | band-6 |
| channel between partitions | at most 12 um | 11.88 to 11.93 um | top-6 |
| outline | strip of about 5:1 | 903.15 x 190.62 um (4.7:1) | top-6 |
| SLVT share | at most 32% | 6.9% in the partition | band-5 |
| FIR and CIC passband | 0.2 dB peak to peak to 0.25 Fs_in | 0.160 dB | `model/duc_filters.py --check` |
| NCO spurious-free range | 90 dBc | 96.2 dBc worst over 36 frequencies | `model/duc_filters.py --check` |
| lane clock spread | within 250 ps | 32 ps at SS (estimate) | top-7 |
| insertion, skew | 600 ps, 100 ps | 640 ps, 144 ps at SS (estimate, missed) | top-7 |
| lane window | within 40 ps of the forwarded clock | not met at SS on the first tree (hold -16.3 ps); the per-bit report is not written yet | top-7 |
| static IR drop | 0.5% in a partition, 2.5% at the top | partition 0.46%; top not measured | band-6 |
| DRC, LVS | clean | partition clean; top not run | band-6 |

Run records are in [runs/](runs/README.rst), and the verification status in
[doc/verification.rst](doc/verification.rst).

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
the placed partition for the top's `signoff run --early`. It takes about 35
minutes on 15 cores. The top's floor plan check needs the top placed, so it
runs in `make signoff`, not in CI.

## Building

| command | result |
|---|---|
| `make duc_band-place` | partition through placement in build/duc_band |
| `make duc_band-abstract` | partition routed, GDS, LEF and Liberty per corner |
| `make loquat_duc-place` | top through placement, after the partition's views |
| `make signoff` | every level to GDS, then the sign-off command and the project's own checks |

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
