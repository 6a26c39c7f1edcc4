#!/usr/bin/env bash
# Runs one flow stage when the content of its inputs has changed.
#
#   stage.sh STAMP "INPUTS" "OUTPUTS" COMMAND...
#
# The stamp holds a hash of every input file, the tool versions and the
# command's settings. The build folder outlives the checkout, whose files
# all get new dates, so dates cannot tell what changed.
set -euo pipefail

stamp=$1
inputs=$2
outputs=$3
shift 3

# Input hash
fingerprint() {
    local file digest
    for file in $inputs; do
        if [[ ! -f $file ]]; then
            echo "stage.sh: input $file is missing" >&2
            return 1
        fi
        # Comment lines of scripts and settings change nothing that is built.
        case $file in
            *.mk | *.tcl | *.sdc | *.sh) digest=$({ grep -v '^[[:space:]]*#' "$file" || true; } | sha256sum) ;;
            *) digest=$(sha256sum <"$file") ;;
        esac
        printf '%s %s\n' "$(basename "$file")" "${digest%% *}"
    done
    yosys -V
    openroad -version 2>/dev/null | head -1
    # Paths differ between checkouts, so only the command's settings count.
    printf '%s\n' "$@" | grep -v '^/' | grep -v '=/' || true
}
hash=$(fingerprint "$@" | sha256sum | cut -d' ' -f1)

# Up to date
up_to_date=1
for file in $outputs; do
    [[ -f $file ]] || up_to_date=0
done
if [[ $up_to_date == 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
    echo "$(basename "$stamp"): up to date"
    exit 0
fi

# Run
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
for file in $outputs; do
    if [[ ! -f $file ]]; then
        echo "stage.sh: $(basename "$stamp") did not write $file" >&2
        exit 1
    fi
done
echo "$hash" >"$stamp"
