# Loquat-DUC

Loquat-DUC is the dual-band digital upconverter of a 4T4R radio transmit chip.
Eight band streams (four antennas, two bands) arrive at 215.04 MS/s, pass
through SRAM delay-alignment lines and eight identical band partitions (FIR,
CIC interpolator by 10, NCO and mixer), and are summed per antenna onto four
DAC lanes of two complex 16-bit samples per cycle (2.1504 GS/s). The block is
implemented in ASAP7 at 1.0752 GHz (SS) with OpenROAD-flow-scripts.

The design is not signed off. The status below names the runs behind each
figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk period | 930 ps | not yet placed | |

## Layout

No layout picture yet.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD and KLayout, and Python 3 with numpy.

## Test command

    bash .ci/run

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| model/ | bit-true reference model and the filter design script |
| tb/ | testbenches, the SRAM macro model and cell models for simulation |
| tests/ | the project's own checks and their inputs |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and hook scripts per level |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
