# Scan shift simulation of the routed netlists

SCAN_BAND_NETLIST ?= build/duc_band/results/asap7/duc_band/base/6_final.v
SCAN_TOP_NETLIST ?= build/loquat_duc/results/asap7/loquat_duc/eco7/6_final.v

.PHONY: scan-shift-band scan-shift-top scan-shift-selftest

scan-shift-band:
	scripts/scan_shift.sh duc_band $(SCAN_BAND_NETLIST)

scan-shift-top:
	scripts/scan_shift.sh loquat_duc $(SCAN_TOP_NETLIST) $(SCAN_BAND_NETLIST)

# Broken copies of the partition netlist, each of which must fail
scan-shift-selftest:
	tests/scan/selftest.sh $(SCAN_BAND_NETLIST)
