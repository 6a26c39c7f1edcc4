# duc_band: the band partition, hardened once and placed eight times
include = "signoff/duc_band.limits.toml"
design = "designs/duc_band.json"

[files]
synth = "build/duc_band/results/asap7/duc_band/base/1_2_yosys.v"
odb = "build/duc_band/results/asap7/duc_band/base/6_final.odb"
gds = "build/duc_band/results/asap7/duc_band/base/6_final.gds"

# Modes
# One SDC serves both. SIGNOFF_MODE selects the clock on the core_clk pin
# and the case analysis of test_mode and scan_en.
[[mode]]
name = "func"
sdc = ["constraints/duc_band.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duc_band.sdc"]

# Port budgets
# Each crossing between the top and the partition is one register-to-register
# path. The partition takes half of the period on its side of every pin, and
# the top the other half (derived in the SDC).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the two chains are stitched by location after global placement"
