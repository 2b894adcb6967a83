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

.PHONY: all lint model-test cases bench eco-src synth-part synth-top equiv-part equiv-top
.PHONY: early-part early-top check-antenna check-lock-design-bench signoff signoff-power ci ci-function-part ci-function-top
.PHONY: ci-function-eco ci-logic-eco ci-layout-part ci-layout-top equiv-final-part equiv-final-top check-outline check-ir-edges check-port-loads
.PHONY: check-sram-drc check-merged-drc check-density check-masks

all: synth-part synth-top

# sources
lint: lint-rtl

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

cases:
	python3 model/gen_cases.py

bench:
	tb/run.sh

# release 1.6's metal-only change: copies of rtl and tb with the change's patches applied, rtl first. Each copy is
# patched in a scratch folder and moved into place whole, so a patch that does not apply leaves no half-made copy.
ECO_SRC := build/birch_sau-eco/src

eco-src: $(ECO_SRC)/rtl/.patched $(ECO_SRC)/tb/.patched

$(ECO_SRC)/rtl/.patched: eco/rtl.patch $(wildcard rtl/*)
$(ECO_SRC)/tb/.patched: eco/tb.patch $(wildcard tb/*) $(ECO_SRC)/rtl/.patched

$(ECO_SRC)/%/.patched:
	rm -rf $(ECO_SRC)/scratch-$* && mkdir -p $(ECO_SRC)/scratch-$*
	cp -r $* $(ECO_SRC)/scratch-$*/$*
	patch -d $(ECO_SRC)/scratch-$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/eco/$*.patch \
	  || { rm -rf $(ECO_SRC)/scratch-$*; echo "eco/$*.patch does not apply to $*/"; exit 1; }
	rm -rf $(ECO_SRC)/$* && mv $(ECO_SRC)/scratch-$*/$* $(ECO_SRC)/$* && rm -rf $(ECO_SRC)/scratch-$*
	touch $@

# the top's south-edge pin file, from the interface's pin order
floorplan/south_edge_pins.txt: doc/interface.rst floorplan/pin_order.py
	python3 floorplan/pin_order.py $@

# constraints before routing, on the placed design once there is one
early-part: build/sau_part/syn/sau_part.v
	signoff run signoff/sau_part.toml --early $(or $(wildcard $(PART_PLACED)),$<)

early-top: build/birch_sau/syn/birch_sau.v
	signoff run signoff/birch_sau.toml --early $(or $(wildcard $(TOP_PLACED)),$<)

# the kit's antenna deck made strict at run time, on the merged top GDS, partitions included
ANTENNA_GDS ?= build/birch_sau/final/birch_sau.gds
ANTENNA_OUT ?= build/checks/antenna
check-antenna: checks/antenna_strict.py
	python3 checks/antenna_strict.py $(ANTENNA_GDS) --top birch_sau --out $(ANTENNA_OUT)

# shapes of both levels' merged GDS inside their outlines
OUTLINE_GDS ?= build/sau_part/final/sau_part.gds build/birch_sau/final/birch_sau.gds
OUTLINE_OUT ?= build/checks/outline
check-outline: checks/outline_shapes.py
	mkdir -p $(OUTLINE_OUT)
	python3 checks/outline_shapes.py $(OUTLINE_GDS) | tee $(OUTLINE_OUT)/outline.txt

# the kit's DRC tables of the SRAM's edge layers on the merged top GDS, in windows around the 24 SRAMs
SRAM_DRC_GDS ?= build/birch_sau/final/birch_sau.gds
SRAM_DRC_COUNT ?= 24
SRAM_DRC_OUT ?= build/checks/sram_drc
check-sram-drc: checks/sram_drc.py
	mkdir -p $(SRAM_DRC_OUT)
	python3 checks/sram_drc.py $(SRAM_DRC_GDS) --srams $(SRAM_DRC_COUNT) --out $(SRAM_DRC_OUT) | tee $(SRAM_DRC_OUT)/sram_drc.txt

# the kit's main and extra rule decks on the whole merged top GDS, partitions and SRAMs included
MERGED_DRC_GDS ?= build/birch_sau/final/birch_sau.gds
MERGED_DRC_SRAMS ?= 24
MERGED_DRC_MINUTES ?= 240
MERGED_DRC_OUT ?= build/checks/merged_drc
MERGED_DRC_DECKS ?= front back extra
MERGED_DRC_THREADS ?= 8
MERGED_DRC_WINDOWS ?= 4x3
MERGED_DRC_HALO ?= 40
MERGED_DRC_BACK_WINDOWS ?= 4x3
MERGED_DRC_BACK_HALO ?= 50
MERGED_DRC_JOBS ?= 6
# each deck again in flat mode on clips around its markers; empty to count the deep markers as they are
MERGED_DRC_CONFIRM ?= --confirm-flat
MERGED_DRC_CONFIRM_MARGIN ?= 20
check-merged-drc: checks/merged_drc.py
	mkdir -p $(MERGED_DRC_OUT)
	python3 checks/merged_drc.py $(MERGED_DRC_GDS) --srams $(MERGED_DRC_SRAMS) --timeout $(MERGED_DRC_MINUTES) \
	  --decks $(MERGED_DRC_DECKS) --threads $(MERGED_DRC_THREADS) --windows $(MERGED_DRC_WINDOWS) \
	  --halo $(MERGED_DRC_HALO) --back-windows $(MERGED_DRC_BACK_WINDOWS) --back-halo $(MERGED_DRC_BACK_HALO) \
	  --jobs $(MERGED_DRC_JOBS) $(MERGED_DRC_CONFIRM) --confirm-margin $(MERGED_DRC_CONFIRM_MARGIN) \
	  --out $(MERGED_DRC_OUT) | tee $(MERGED_DRC_OUT)/merged_drc.txt

# the kit's density deck on the same GDS, which carries no fill: a report that fails only when the deck cannot run
DENSITY_GDS ?= $(MERGED_DRC_GDS)
DENSITY_MINUTES ?= 90
DENSITY_OUT ?= build/checks/density
check-density: checks/merged_drc.py
	mkdir -p $(DENSITY_OUT)
	python3 checks/merged_drc.py $(DENSITY_GDS) --density --timeout $(DENSITY_MINUTES) --out $(DENSITY_OUT) \
	  | tee $(DENSITY_OUT)/density.txt

# the metal-only change's merged top GDS against release 1.5's, layer by layer, passing when only metal and via
# layers differ
MASKS_BASE ?= build/birch_sau/final/birch_sau.gds
MASKS_CHANGED ?= build/birch_sau-eco/final/birch_sau.gds
MASKS_THREADS ?= 2
MASKS_MINUTES ?= 30
MASKS_OUT ?= build/checks/masks
check-masks: checks/mask_compare.py
	mkdir -p $(MASKS_OUT)
	python3 checks/mask_compare.py $(MASKS_BASE) $(MASKS_CHANGED) --threads $(MASKS_THREADS) --timeout $(MASKS_MINUTES) \
	  --out $(MASKS_OUT) | tee $(MASKS_OUT)/masks.txt

# the final top's loads and input edges at the partition pins, with the top's sign-off parasitics, held to the
# partition's include
PORT_LOADS_LAYOUT ?= build/birch_sau/layout
PORT_LOADS_RUN ?= build/signoff/birch_sau
PORT_LOADS_INCLUDE ?= constraints/sau_part_ports.sdc
PORT_LOADS_VIEWS ?= build/sau_part/views/sau_part_slow.lib build/sau_part/views/sau_part_fast.lib
PORT_LOADS_CONFIG ?= signoff/sau_part.toml
PORT_LOADS_OUT ?= build/checks/port_loads
check-port-loads: flow/port_environment.tcl checks/port_loads.py
	mkdir -p $(PORT_LOADS_OUT)
	DB=$(PORT_LOADS_LAYOUT)/final.odb SPEF=$(PORT_LOADS_RUN)/parasitics/CORNER.spef OUT=$(PORT_LOADS_OUT)/measured.txt \
	  $(ROUTER) flow/port_environment.tcl > $(PORT_LOADS_OUT)/measured.log 2>&1 \
	  || { tail -5 $(PORT_LOADS_OUT)/measured.log; echo "MISS  port loads: the measurement failed"; exit 1; }
	python3 checks/port_loads.py $(PORT_LOADS_OUT)/measured.txt $(PORT_LOADS_INCLUDE) --run $(PORT_LOADS_RUN) \
	  --def $(PORT_LOADS_LAYOUT)/final.def --views $(PORT_LOADS_VIEWS) --config $(PORT_LOADS_CONFIG) | tee $(PORT_LOADS_OUT)/port_loads.txt

# the top's static drop fed at the west and east ends of its TopMetal2 straps alone, with the workload's powers of
# the last whole sign-off runs, each partition at its own total. The top grid holds its 1% share of the 2%, and the
# sum with the partition's own drop from its sign-off run is held to the whole 2%.
IR_ODB ?= build/birch_sau/layout/final.odb
IR_POWERS ?= build/signoff/birch_sau/power/instances.tsv
IR_PART_REPORT ?= build/signoff/sau_part/report.json
IR_SIDES ?= west east
IR_LIMIT ?= 1
IR_TOTAL_LIMIT ?= 2
IR_OUT ?= build/checks/ir_edges
check-ir-edges: flow/ir_edges.tcl
	mkdir -p $(IR_OUT)
	part_watts=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1e3)' $(IR_PART_REPORT)); \
	ODB=$(IR_ODB) POWERS=$(IR_POWERS) PART_WATTS=$$part_watts SIDES="$(IR_SIDES)" LIMIT=$(IR_LIMIT) OUT=$(IR_OUT) \
	  $(ROUTER) flow/ir_edges.tcl > $(IR_OUT)/ir_edges.log 2>&1 || status=1; \
	grep -h "^power \|^ir \|^ok \|^MISS \|rror" $(IR_OUT)/ir_edges.log; \
	python3 -c 'import json, re, sys; \
	top = max(float(x) for x in re.findall(r"^ir \S+ .* ([0-9.]+)% of", open(sys.argv[1]).read(), re.M)); \
	part = json.load(open(sys.argv[2]))["figures"]["ir_drop_pct"]; total = top + part; ok = total <= float(sys.argv[3]); \
	print(("ok    " if ok else "MISS  ") + f"top strap-end drop {top:.3f}% and the partition own drop {part:.3f}% add up to {total:.3f}%, at most {sys.argv[3]}%"); \
	sys.exit(0 if ok else 1)' $(IR_OUT)/ir_edges.log $(IR_PART_REPORT) $(IR_TOTAL_LIMIT) || status=1; \
	grep -q "^ok    static drop" $(IR_OUT)/ir_edges.log && [ "$${status:-0}" = 0 ]

# both levels run even when the first fails
check-lock-design-bench:
	status=0; \
	signoff run signoff/sau_part.toml --only lock,design,bench --out build/signoff-ci/sau_part || status=1; \
	signoff run signoff/birch_sau.toml --only lock,design,bench --out build/signoff-ci/birch_sau || status=1; \
	exit $$status

# whole sign-off, partition first since the top reads its run, then the metal-only change on release 1.5's top, the
# power job and the own checks of both tops. Every step runs, so that a level that ends open or failing still leaves
# the other's verdict and the own checks
signoff:
	status=0; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-power || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# the power job's goals, judged on the levels' final layouts by the checks that measure them and the top's locked goals, after
# the levels. Sign-off takes no --only under the release bars, so these runs leave SIGNOFF_ARGS out and end in SIGNOFF
# PARTIAL, with their goals open or passed; the make target fails while a goal is open.
POWER_CHECKS = bench,placement,power,goals
signoff-power:
	status=0; \
	for job in sau_part-power birch_sau-power; do \
	  signoff run signoff/$$job.toml --only $(POWER_CHECKS) --out build/signoff/$$job | tee build/signoff-$$job.log || status=1; \
	  grep -q "^PASS  goals" build/signoff-$$job.log || status=1; \
	done; \
	exit $$status

# continuous integration: every step runs, and the last line counts them
CI_FUNCTION = --only lock,design,bench,coverage,mutants
CI_LAYOUT = --only placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack,electrical
CI_STEPS = lint model-test ci-function-part ci-function-top \
    route-part check-part early-part gds-part views-part ci-layout-part equiv-final-part \
    route-top check-top early-top gds-top check-outline ci-layout-top equiv-final-top check-scan check-xprop check-boundary check-flat \
    eco-top check-masks check-scan-eco ci-function-eco ci-logic-eco

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-part:
	signoff run signoff/sau_part.toml $(CI_FUNCTION) --out build/signoff-ci/sau_part-function

ci-function-top:
	signoff run signoff/birch_sau.toml $(CI_FUNCTION) --out build/signoff-ci/birch_sau-function

# the metal-only change: the patched bench on the patched copy, and its final netlist against the copy and its synthesis
ci-function-eco: eco-src
	signoff run signoff/birch_sau-eco.toml $(CI_FUNCTION) --out build/signoff-ci/birch_sau-eco-function

ci-logic-eco: eco-src build/birch_sau-eco/syn/birch_sau.v build/birch_sau-eco/layout/final.def
	signoff run signoff/birch_sau-eco.toml --only size,equiv,rtl,structure,crossings,frozen --out build/signoff-ci/birch_sau-eco-logic

ci-layout-part: build/sau_part/layout/final.def
	signoff run signoff/sau_part.toml $(CI_LAYOUT) --out build/signoff-ci/sau_part-layout

ci-layout-top: build/birch_sau/layout/final.def
	signoff run signoff/birch_sau.toml $(CI_LAYOUT) --out build/signoff-ci/birch_sau-layout

equiv-final-part: build/sau_part/layout/final.v
	$(MAKE) --no-print-directory equiv-part PART_EQUIV_NETLIST=$<

equiv-final-top: build/birch_sau/layout/final.v
	$(MAKE) --no-print-directory equiv-top TOP_EQUIV_NETLIST=$<

# the metal-only change's top with its cells and the nets on their pins marked, whole and about the change
runs/birch_sau_eco.png runs/birch_sau_eco_zoom.png &: build/birch_sau-eco/layout/final.def eco/top_spares.tcl flow/eco_picture.tcl
	BLOCK_LEFS=build/sau_part/views/sau_part.lef DEF=$< ECO_EDITS=eco/top_spares.tcl PICTURE=runs/birch_sau_eco.png RESOLUTION=3.7 \
	    ZOOM_PICTURE=runs/birch_sau_eco_zoom.png ZOOM_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui -exit flow/eco_picture.tcl > build/birch_sau-eco/layout/picture.log 2>&1
