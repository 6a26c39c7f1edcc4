Partition synthesis and the choice of NTAPS
===========================================

The first synthesis of ``duc_band`` at 930 ps, with NTAPS = 11 and the flow's
settings (no stock adder map, LVT first, timing-driven mapping), gave 43,658
cells and 5,617 um2. That is 62% over the specification's estimate of 27,000
cells. A plain Yosys and ABC trial of the same RTL against the SS Liberty gave
30,225 cells (4,086 um2), so about a third of the flow's count is the price of
its faster mapping and of the buffers ABC leaves in.

The trial split the 11-tap partition as follows:

============ ======
unit         cells
============ ======
mixer        9,582
NCO          8,144
FIR          6,041
CIC          5,354
registers    1,712
============ ======

The same trial for every allowed tap count gave 28,370 (7), 28,733 (9),
30,530 (11), 30,851 (13) and 32,530 (15) cells. NTAPS = 7 comes nearest the
estimate, and the filter script shows the 7-tap defaults still meet the
passband target (0.160 dB peak to peak up to 0.25 Fs_in), so NTAPS is set
to 7.

With NTAPS = 7 the flow's synthesis gives 40,958 cells and 5,247 um2, of which
4,581 are flops and 4,042 are ABC buffers. The partition stays about 50% over
the cell estimate (the locked ceiling is 54,000), because the mixer's eight
multipliers and the NCO's four correction multipliers and table lookups cost
more than planned. Nothing was padded or cut to move the count.
