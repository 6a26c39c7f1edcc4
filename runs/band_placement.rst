Partition placement
===================

The partition's core is sized so that the standard-cell area at the end of the
flow is 58% of it. The first sizing (run band-2, 86.4 x 140.4 um, NTAPS 11)
assumed 15% growth from synthesis. Placement came out at 48.2% utilization
with a worst slack of +12.8 ps, because repair at the floorplan removed most of
the 4,271 ABC buffers. The floor plan check failed it::

    FAIL utilization: 48.2% ... window 50% to 58%

Run band-3 re-derived the core from the placed area plus about 7% for the
clock tree, hold buffers and repair, giving 81.0 x 135.0 um. It placed at
53.1% with a worst slack of -9.1 ps (TNS -76.9 ps). The worst paths were the
mixer's round-and-saturate stage (``u_mixer.g_sample[1].u_q_cos.product[7]``
to ``m_data``, depth 24) and the FIR's round and saturate into the first comb,
both without any timing repair yet.

After NTAPS went to 7 and the ring node's first stage became a plain pin
register, run band-5 used a core of 78.3 x 129.6 um (die 80.46 x 131.76 um).

=========================== ========= ========= =========
figure                      band-2    band-3    band-5
=========================== ========= ========= =========
core (um)                   86.4x140.4 81.0x135.0 78.3x129.6
cells, taps excluded        -         40,379    38,226
utilization (%)             48.2      53.1      53.7
worst setup slack (ps)      +12.8     -9.1      +37.1
SLVT share of cells (%)     -         6.1       6.9
=========================== ========= ========= =========

Both scan chains are stitched at placement (2 x 2,498 flops in band-3). Note
that the worst paths of band-5 end on scan enable pins, which the flow times
with ``scan_en`` free, so the functional paths have more than 37 ps to spare.
Clock tree, routing and the sign-off timer have not been run on band-5 yet.

.. image:: band_place.png

The picture is run band-5, drawn by ``scripts/layout_png.py`` from the placed
database's DEF.

Run band-6 re-sized the core to 75.6 x 129.6 um (die 77.76 x 131.76 um) from
the area that a first clock tree and global route had reached, and took the
partition through clock tree, routing and finishing. The flow's final report
gives a worst setup slack of +13.1 ps at SS, no hold violation, no antenna
violation, and 5,702 um2 of cells, 58.2% of the core.

The full ``signoff run signoff/duc_band.toml`` on this database passed 26
checks (bench, coverage, mutants, gate simulation, equivalence, crossings,
placement, grid, routing, power, IR drop, DRC, LVS, slack, clocks, electrical,
constraints among them) and failed only ``record``, because
``runs/signoff.csv`` has no row yet; a ``--record`` run has not been made, so
the verdict is SIGNOFF FAIL.

================================ ==========================
sign-off figure                  value
================================ ==========================
setup slack SS / TT / FF (ps)    +78.0 / +254.7 / +300.6
hold slack SS / TT / FF (ps)     +31.9 / +18.7 / +5.75
clock latency, skew (ps)         204, 27
port skew (ps)                   15.7
static IR drop                   0.46% (share 0.5%)
DRC, LVS                         clean
================================ ==========================

Hold at FF (+5.75 ps) leaves almost none of the 4 to 6 ps that flat timing at
the top is expected to take. The worst paths are scan-chain hops whose
capturing clock arrives about 30 ps after the launching one, and extraction
read about 8.5 ps less slack than the flow's estimate at global route. A larger
hold margin in the flow, or a hold fix on the routed database, is the next
step. One mutant survives (``rtl/duc_mul.sv:79``) at 96.7%.
