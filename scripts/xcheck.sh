#!/usr/bin/env bash
# Four-state Icarus run of the top RTL: every output known after reset
set -euo pipefail

out=build/xcheck
mkdir -p "$out"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')

iverilog -g2012 -o "$out/xcheck.vvp" -s loquat_duc_xcheck_tb \
  tb/fakeram7_2048x39.sv tb/cells/*.sv $files tests/xcheck/loquat_duc_xcheck_tb.sv

vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.txt"

# The run must end on its own verdict line
tail -n 5 "$out/xcheck.txt" | grep -q '^XCHECK PASS'
