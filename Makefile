SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

RTL := rtl/birch_sau_pkg.sv $(filter-out rtl/birch_sau_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/synth.mk
include tools/equiv.mk
-include tools/layout.mk
include tools/checks.mk

PART_PLACED ?= build/sau_part/layout/placed.def
TOP_PLACED ?= build/birch_sau/layout/placed.def

.PHONY: all lint model-test cases bench synth-part synth-top equiv-part equiv-top
.PHONY: early-part early-top check-lock-design-bench signoff

all: synth-part synth-top

# sources
lint: lint-rtl

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

cases:
	python3 model/gen_cases.py

bench:
	tb/run.sh

# constraints before routing, on the placed design once there is one
early-part: build/sau_part/syn/sau_part.v
	signoff run signoff/sau_part.toml --early $(or $(wildcard $(PART_PLACED)),$<)

early-top: build/birch_sau/syn/birch_sau.v
	signoff run signoff/birch_sau.toml --early $(or $(wildcard $(TOP_PLACED)),$<)

# both levels run even when the first fails
check-lock-design-bench:
	status=0; \
	signoff run signoff/sau_part.toml --only lock,design,bench --out build/signoff-ci/sau_part || status=1; \
	signoff run signoff/birch_sau.toml --only lock,design,bench --out build/signoff-ci/birch_sau || status=1; \
	exit $$status

# whole sign-off, partition first since the top reads its run
signoff: build/sau_part/layout/routed.def build/sau_part/layout/final.gds
	signoff run signoff/sau_part.toml
	$(MAKE) build/birch_sau/layout/routed.def build/birch_sau/layout/final.gds
	signoff run signoff/birch_sau.toml
