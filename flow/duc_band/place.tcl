# duc_band after global placement: scan chains

source $::env(BAND_SCRIPT_DIR)/scan_stitch.tcl
estimate_parasitics -placement
