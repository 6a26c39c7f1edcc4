# Loquat-DUC build and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci filters bench early signoff clean-ci

all: loquat_duc-place

-include flow/duc_band/level.mk
-include flow/loquat_duc/level.mk

# Filter design and NCO figures
filters:
	$(PYTHON) model/duc_filters.py --check

# Testbenches through sign-off, both levels
bench:
	$(SIGNOFF) run signoff/duc_band.toml --only lock,design,bench --out build/ci/duc_band_bench
	$(SIGNOFF) run signoff/loquat_duc.toml --only lock,design,bench --out build/ci/loquat_duc_bench

# Continuous integration, as .ci/run calls it
ci: filters bench
