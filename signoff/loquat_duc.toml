# loquat_duc: the top, with eight duc_band partitions and eight delay-line SRAMs
include = "signoff/loquat_duc.limits.toml"
design = "design.json"
# A top run reads each partition's and SRAM's views many times over.
patience = 3

[vars]
# The partition's flow writes its abstract, GDS and Liberty views here.
band_views = "build/duc_band/results/asap7/duc_band/base"
top_results = "build/loquat_duc/results/asap7/loquat_duc/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/loquat_duc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loquat_duc_shift.sdc"]

[[macro]]
name = "duc_band"
lef = "$band_views/duc_band.lef"
gds = "$band_views/6_final.gds"
lib = { slow = "$band_views/duc_band_slow.lib", typical = "$band_views/duc_band_typ.lib", fast = "$band_views/duc_band_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"
# Plain writes: the kit's model ORs each write into the old word and starts at X.
model = ["tb/fakeram7_2048x39.sv"]

[power]
# Bumps: VDD on a 50 um grid from (25, 25), VSS on the same grid from (50, 0),
# each a 16 um pad. A pad feeds the M9 strap under it at five points 4 um
# apart. The points follow the outline and move with it until RTL freeze.
sources.VDD = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0],
    ["M9", 25.0, 167.0], ["M9", 25.0, 171.0],
    ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0],
    ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0],
    ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0],
    ["M9", 75.0, 167.0], ["M9", 75.0, 171.0],
    ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0],
    ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0],
    ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0],
    ["M9", 125.0, 167.0], ["M9", 125.0, 171.0],
    ["M9", 175.0, 17.0], ["M9", 175.0, 21.0], ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0],
    ["M9", 175.0, 67.0], ["M9", 175.0, 71.0], ["M9", 175.0, 75.0], ["M9", 175.0, 79.0], ["M9", 175.0, 83.0],
    ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0],
    ["M9", 175.0, 167.0], ["M9", 175.0, 171.0],
    ["M9", 225.0, 17.0], ["M9", 225.0, 21.0], ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0],
    ["M9", 225.0, 67.0], ["M9", 225.0, 71.0], ["M9", 225.0, 75.0], ["M9", 225.0, 79.0], ["M9", 225.0, 83.0],
    ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0],
    ["M9", 225.0, 167.0], ["M9", 225.0, 171.0],
    ["M9", 275.0, 17.0], ["M9", 275.0, 21.0], ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0],
    ["M9", 275.0, 67.0], ["M9", 275.0, 71.0], ["M9", 275.0, 75.0], ["M9", 275.0, 79.0], ["M9", 275.0, 83.0],
    ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0],
    ["M9", 275.0, 167.0], ["M9", 275.0, 171.0],
    ["M9", 325.0, 17.0], ["M9", 325.0, 21.0], ["M9", 325.0, 25.0], ["M9", 325.0, 29.0], ["M9", 325.0, 33.0],
    ["M9", 325.0, 67.0], ["M9", 325.0, 71.0], ["M9", 325.0, 75.0], ["M9", 325.0, 79.0], ["M9", 325.0, 83.0],
    ["M9", 325.0, 117.0], ["M9", 325.0, 121.0], ["M9", 325.0, 125.0], ["M9", 325.0, 129.0], ["M9", 325.0, 133.0],
    ["M9", 325.0, 167.0], ["M9", 325.0, 171.0],
    ["M9", 375.0, 17.0], ["M9", 375.0, 21.0], ["M9", 375.0, 25.0], ["M9", 375.0, 29.0], ["M9", 375.0, 33.0],
    ["M9", 375.0, 67.0], ["M9", 375.0, 71.0], ["M9", 375.0, 75.0], ["M9", 375.0, 79.0], ["M9", 375.0, 83.0],
    ["M9", 375.0, 117.0], ["M9", 375.0, 121.0], ["M9", 375.0, 125.0], ["M9", 375.0, 129.0], ["M9", 375.0, 133.0],
    ["M9", 375.0, 167.0], ["M9", 375.0, 171.0],
    ["M9", 425.0, 17.0], ["M9", 425.0, 21.0], ["M9", 425.0, 25.0], ["M9", 425.0, 29.0], ["M9", 425.0, 33.0],
    ["M9", 425.0, 67.0], ["M9", 425.0, 71.0], ["M9", 425.0, 75.0], ["M9", 425.0, 79.0], ["M9", 425.0, 83.0],
    ["M9", 425.0, 117.0], ["M9", 425.0, 121.0], ["M9", 425.0, 125.0], ["M9", 425.0, 129.0], ["M9", 425.0, 133.0],
    ["M9", 425.0, 167.0], ["M9", 425.0, 171.0],
    ["M9", 475.0, 17.0], ["M9", 475.0, 21.0], ["M9", 475.0, 25.0], ["M9", 475.0, 29.0], ["M9", 475.0, 33.0],
    ["M9", 475.0, 67.0], ["M9", 475.0, 71.0], ["M9", 475.0, 75.0], ["M9", 475.0, 79.0], ["M9", 475.0, 83.0],
    ["M9", 475.0, 117.0], ["M9", 475.0, 121.0], ["M9", 475.0, 125.0], ["M9", 475.0, 129.0], ["M9", 475.0, 133.0],
    ["M9", 475.0, 167.0], ["M9", 475.0, 171.0],
    ["M9", 525.0, 17.0], ["M9", 525.0, 21.0], ["M9", 525.0, 25.0], ["M9", 525.0, 29.0], ["M9", 525.0, 33.0],
    ["M9", 525.0, 67.0], ["M9", 525.0, 71.0], ["M9", 525.0, 75.0], ["M9", 525.0, 79.0], ["M9", 525.0, 83.0],
    ["M9", 525.0, 117.0], ["M9", 525.0, 121.0], ["M9", 525.0, 125.0], ["M9", 525.0, 129.0], ["M9", 525.0, 133.0],
    ["M9", 525.0, 167.0], ["M9", 525.0, 171.0],
    ["M9", 575.0, 17.0], ["M9", 575.0, 21.0], ["M9", 575.0, 25.0], ["M9", 575.0, 29.0], ["M9", 575.0, 33.0],
    ["M9", 575.0, 67.0], ["M9", 575.0, 71.0], ["M9", 575.0, 75.0], ["M9", 575.0, 79.0], ["M9", 575.0, 83.0],
    ["M9", 575.0, 117.0], ["M9", 575.0, 121.0], ["M9", 575.0, 125.0], ["M9", 575.0, 129.0], ["M9", 575.0, 133.0],
    ["M9", 575.0, 167.0], ["M9", 575.0, 171.0],
    ["M9", 625.0, 17.0], ["M9", 625.0, 21.0], ["M9", 625.0, 25.0], ["M9", 625.0, 29.0], ["M9", 625.0, 33.0],
    ["M9", 625.0, 67.0], ["M9", 625.0, 71.0], ["M9", 625.0, 75.0], ["M9", 625.0, 79.0], ["M9", 625.0, 83.0],
    ["M9", 625.0, 117.0], ["M9", 625.0, 121.0], ["M9", 625.0, 125.0], ["M9", 625.0, 129.0], ["M9", 625.0, 133.0],
    ["M9", 625.0, 167.0], ["M9", 625.0, 171.0],
    ["M9", 675.0, 17.0], ["M9", 675.0, 21.0], ["M9", 675.0, 25.0], ["M9", 675.0, 29.0], ["M9", 675.0, 33.0],
    ["M9", 675.0, 67.0], ["M9", 675.0, 71.0], ["M9", 675.0, 75.0], ["M9", 675.0, 79.0], ["M9", 675.0, 83.0],
    ["M9", 675.0, 117.0], ["M9", 675.0, 121.0], ["M9", 675.0, 125.0], ["M9", 675.0, 129.0], ["M9", 675.0, 133.0],
    ["M9", 675.0, 167.0], ["M9", 675.0, 171.0],
    ["M9", 725.0, 17.0], ["M9", 725.0, 21.0], ["M9", 725.0, 25.0], ["M9", 725.0, 29.0], ["M9", 725.0, 33.0],
    ["M9", 725.0, 67.0], ["M9", 725.0, 71.0], ["M9", 725.0, 75.0], ["M9", 725.0, 79.0], ["M9", 725.0, 83.0],
    ["M9", 725.0, 117.0], ["M9", 725.0, 121.0], ["M9", 725.0, 125.0], ["M9", 725.0, 129.0], ["M9", 725.0, 133.0],
    ["M9", 725.0, 167.0], ["M9", 725.0, 171.0],
    ["M9", 775.0, 17.0], ["M9", 775.0, 21.0], ["M9", 775.0, 25.0], ["M9", 775.0, 29.0], ["M9", 775.0, 33.0],
    ["M9", 775.0, 67.0], ["M9", 775.0, 71.0], ["M9", 775.0, 75.0], ["M9", 775.0, 79.0], ["M9", 775.0, 83.0],
    ["M9", 775.0, 117.0], ["M9", 775.0, 121.0], ["M9", 775.0, 125.0], ["M9", 775.0, 129.0], ["M9", 775.0, 133.0],
    ["M9", 775.0, 167.0], ["M9", 775.0, 171.0],
    ["M9", 825.0, 17.0], ["M9", 825.0, 21.0], ["M9", 825.0, 25.0], ["M9", 825.0, 29.0], ["M9", 825.0, 33.0],
    ["M9", 825.0, 67.0], ["M9", 825.0, 71.0], ["M9", 825.0, 75.0], ["M9", 825.0, 79.0], ["M9", 825.0, 83.0],
    ["M9", 825.0, 117.0], ["M9", 825.0, 121.0], ["M9", 825.0, 125.0], ["M9", 825.0, 129.0], ["M9", 825.0, 133.0],
    ["M9", 825.0, 167.0], ["M9", 825.0, 171.0],
]
sources.VSS = [
    ["M9", 50.0, 4.0], ["M9", 50.0, 8.0],
    ["M9", 50.0, 42.0], ["M9", 50.0, 46.0], ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0],
    ["M9", 50.0, 92.0], ["M9", 50.0, 96.0], ["M9", 50.0, 100.0], ["M9", 50.0, 104.0], ["M9", 50.0, 108.0],
    ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0], ["M9", 50.0, 154.0], ["M9", 50.0, 158.0],
    ["M9", 100.0, 4.0], ["M9", 100.0, 8.0],
    ["M9", 100.0, 42.0], ["M9", 100.0, 46.0], ["M9", 100.0, 50.0], ["M9", 100.0, 54.0], ["M9", 100.0, 58.0],
    ["M9", 100.0, 92.0], ["M9", 100.0, 96.0], ["M9", 100.0, 100.0], ["M9", 100.0, 104.0], ["M9", 100.0, 108.0],
    ["M9", 100.0, 142.0], ["M9", 100.0, 146.0], ["M9", 100.0, 150.0], ["M9", 100.0, 154.0], ["M9", 100.0, 158.0],
    ["M9", 150.0, 4.0], ["M9", 150.0, 8.0],
    ["M9", 150.0, 42.0], ["M9", 150.0, 46.0], ["M9", 150.0, 50.0], ["M9", 150.0, 54.0], ["M9", 150.0, 58.0],
    ["M9", 150.0, 92.0], ["M9", 150.0, 96.0], ["M9", 150.0, 100.0], ["M9", 150.0, 104.0], ["M9", 150.0, 108.0],
    ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
    ["M9", 200.0, 4.0], ["M9", 200.0, 8.0],
    ["M9", 200.0, 42.0], ["M9", 200.0, 46.0], ["M9", 200.0, 50.0], ["M9", 200.0, 54.0], ["M9", 200.0, 58.0],
    ["M9", 200.0, 92.0], ["M9", 200.0, 96.0], ["M9", 200.0, 100.0], ["M9", 200.0, 104.0], ["M9", 200.0, 108.0],
    ["M9", 200.0, 142.0], ["M9", 200.0, 146.0], ["M9", 200.0, 150.0], ["M9", 200.0, 154.0], ["M9", 200.0, 158.0],
    ["M9", 250.0, 4.0], ["M9", 250.0, 8.0],
    ["M9", 250.0, 42.0], ["M9", 250.0, 46.0], ["M9", 250.0, 50.0], ["M9", 250.0, 54.0], ["M9", 250.0, 58.0],
    ["M9", 250.0, 92.0], ["M9", 250.0, 96.0], ["M9", 250.0, 100.0], ["M9", 250.0, 104.0], ["M9", 250.0, 108.0],
    ["M9", 250.0, 142.0], ["M9", 250.0, 146.0], ["M9", 250.0, 150.0], ["M9", 250.0, 154.0], ["M9", 250.0, 158.0],
    ["M9", 300.0, 4.0], ["M9", 300.0, 8.0],
    ["M9", 300.0, 42.0], ["M9", 300.0, 46.0], ["M9", 300.0, 50.0], ["M9", 300.0, 54.0], ["M9", 300.0, 58.0],
    ["M9", 300.0, 92.0], ["M9", 300.0, 96.0], ["M9", 300.0, 100.0], ["M9", 300.0, 104.0], ["M9", 300.0, 108.0],
    ["M9", 300.0, 142.0], ["M9", 300.0, 146.0], ["M9", 300.0, 150.0], ["M9", 300.0, 154.0], ["M9", 300.0, 158.0],
    ["M9", 350.0, 4.0], ["M9", 350.0, 8.0],
    ["M9", 350.0, 42.0], ["M9", 350.0, 46.0], ["M9", 350.0, 50.0], ["M9", 350.0, 54.0], ["M9", 350.0, 58.0],
    ["M9", 350.0, 92.0], ["M9", 350.0, 96.0], ["M9", 350.0, 100.0], ["M9", 350.0, 104.0], ["M9", 350.0, 108.0],
    ["M9", 350.0, 142.0], ["M9", 350.0, 146.0], ["M9", 350.0, 150.0], ["M9", 350.0, 154.0], ["M9", 350.0, 158.0],
    ["M9", 400.0, 4.0], ["M9", 400.0, 8.0],
    ["M9", 400.0, 42.0], ["M9", 400.0, 46.0], ["M9", 400.0, 50.0], ["M9", 400.0, 54.0], ["M9", 400.0, 58.0],
    ["M9", 400.0, 92.0], ["M9", 400.0, 96.0], ["M9", 400.0, 100.0], ["M9", 400.0, 104.0], ["M9", 400.0, 108.0],
    ["M9", 400.0, 142.0], ["M9", 400.0, 146.0], ["M9", 400.0, 150.0], ["M9", 400.0, 154.0], ["M9", 400.0, 158.0],
    ["M9", 450.0, 4.0], ["M9", 450.0, 8.0],
    ["M9", 450.0, 42.0], ["M9", 450.0, 46.0], ["M9", 450.0, 50.0], ["M9", 450.0, 54.0], ["M9", 450.0, 58.0],
    ["M9", 450.0, 92.0], ["M9", 450.0, 96.0], ["M9", 450.0, 100.0], ["M9", 450.0, 104.0], ["M9", 450.0, 108.0],
    ["M9", 450.0, 142.0], ["M9", 450.0, 146.0], ["M9", 450.0, 150.0], ["M9", 450.0, 154.0], ["M9", 450.0, 158.0],
    ["M9", 500.0, 4.0], ["M9", 500.0, 8.0],
    ["M9", 500.0, 42.0], ["M9", 500.0, 46.0], ["M9", 500.0, 50.0], ["M9", 500.0, 54.0], ["M9", 500.0, 58.0],
    ["M9", 500.0, 92.0], ["M9", 500.0, 96.0], ["M9", 500.0, 100.0], ["M9", 500.0, 104.0], ["M9", 500.0, 108.0],
    ["M9", 500.0, 142.0], ["M9", 500.0, 146.0], ["M9", 500.0, 150.0], ["M9", 500.0, 154.0], ["M9", 500.0, 158.0],
    ["M9", 550.0, 4.0], ["M9", 550.0, 8.0],
    ["M9", 550.0, 42.0], ["M9", 550.0, 46.0], ["M9", 550.0, 50.0], ["M9", 550.0, 54.0], ["M9", 550.0, 58.0],
    ["M9", 550.0, 92.0], ["M9", 550.0, 96.0], ["M9", 550.0, 100.0], ["M9", 550.0, 104.0], ["M9", 550.0, 108.0],
    ["M9", 550.0, 142.0], ["M9", 550.0, 146.0], ["M9", 550.0, 150.0], ["M9", 550.0, 154.0], ["M9", 550.0, 158.0],
    ["M9", 600.0, 4.0], ["M9", 600.0, 8.0],
    ["M9", 600.0, 42.0], ["M9", 600.0, 46.0], ["M9", 600.0, 50.0], ["M9", 600.0, 54.0], ["M9", 600.0, 58.0],
    ["M9", 600.0, 92.0], ["M9", 600.0, 96.0], ["M9", 600.0, 100.0], ["M9", 600.0, 104.0], ["M9", 600.0, 108.0],
    ["M9", 600.0, 142.0], ["M9", 600.0, 146.0], ["M9", 600.0, 150.0], ["M9", 600.0, 154.0], ["M9", 600.0, 158.0],
    ["M9", 650.0, 4.0], ["M9", 650.0, 8.0],
    ["M9", 650.0, 42.0], ["M9", 650.0, 46.0], ["M9", 650.0, 50.0], ["M9", 650.0, 54.0], ["M9", 650.0, 58.0],
    ["M9", 650.0, 92.0], ["M9", 650.0, 96.0], ["M9", 650.0, 100.0], ["M9", 650.0, 104.0], ["M9", 650.0, 108.0],
    ["M9", 650.0, 142.0], ["M9", 650.0, 146.0], ["M9", 650.0, 150.0], ["M9", 650.0, 154.0], ["M9", 650.0, 158.0],
    ["M9", 700.0, 4.0], ["M9", 700.0, 8.0],
    ["M9", 700.0, 42.0], ["M9", 700.0, 46.0], ["M9", 700.0, 50.0], ["M9", 700.0, 54.0], ["M9", 700.0, 58.0],
    ["M9", 700.0, 92.0], ["M9", 700.0, 96.0], ["M9", 700.0, 100.0], ["M9", 700.0, 104.0], ["M9", 700.0, 108.0],
    ["M9", 700.0, 142.0], ["M9", 700.0, 146.0], ["M9", 700.0, 150.0], ["M9", 700.0, 154.0], ["M9", 700.0, 158.0],
    ["M9", 750.0, 4.0], ["M9", 750.0, 8.0],
    ["M9", 750.0, 42.0], ["M9", 750.0, 46.0], ["M9", 750.0, 50.0], ["M9", 750.0, 54.0], ["M9", 750.0, 58.0],
    ["M9", 750.0, 92.0], ["M9", 750.0, 96.0], ["M9", 750.0, 100.0], ["M9", 750.0, 104.0], ["M9", 750.0, 108.0],
    ["M9", 750.0, 142.0], ["M9", 750.0, 146.0], ["M9", 750.0, 150.0], ["M9", 750.0, 154.0], ["M9", 750.0, 158.0],
    ["M9", 800.0, 4.0], ["M9", 800.0, 8.0],
    ["M9", 800.0, 42.0], ["M9", 800.0, 46.0], ["M9", 800.0, 50.0], ["M9", 800.0, 54.0], ["M9", 800.0, 58.0],
    ["M9", 800.0, 92.0], ["M9", 800.0, 96.0], ["M9", 800.0, 100.0], ["M9", 800.0, 104.0], ["M9", 800.0, 108.0],
    ["M9", 800.0, 142.0], ["M9", 800.0, 146.0], ["M9", 800.0, 150.0], ["M9", 800.0, 154.0], ["M9", 800.0, 158.0],
    ["M9", 850.0, 4.0], ["M9", 850.0, 8.0],
    ["M9", 850.0, 42.0], ["M9", 850.0, 46.0], ["M9", 850.0, 50.0], ["M9", 850.0, 54.0], ["M9", 850.0, 58.0],
    ["M9", 850.0, 92.0], ["M9", 850.0, 96.0], ["M9", 850.0, 100.0], ["M9", 850.0, 104.0], ["M9", 850.0, 108.0],
    ["M9", 850.0, 142.0], ["M9", 850.0, 146.0], ["M9", 850.0, 150.0], ["M9", 850.0, 154.0], ["M9", 850.0, 158.0],
]

# Every port is driven by a 4x buffer and loaded with 4 fF, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The scan ports carry nothing in functional operation and are timed like the
# band links.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# In shift the tester drives and samples every pin with 4 ns outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*", "band*", "ring_rx_*", "ring_tx_*", "lane*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched in the layout"
