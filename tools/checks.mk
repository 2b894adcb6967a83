CHECKS := build/checks
LAYPNR ?= laypnr -threads 4 -exit
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SIM := poppy sim --timescale 1ns/1ps -nospecify

# the routed level once there is one, else the placed one
PART_CHECK_NETLIST ?= $(firstword $(wildcard build/sau_part/layout/final.v build/sau_part/layout/routed.v) build/sau_part/layout/placed.v)
TOP_CHECK_NETLIST ?= $(firstword $(wildcard build/birch_sau/layout/final.v build/birch_sau/layout/routed.v) build/birch_sau/layout/placed.v)
PART_CHAINS ?= build/sau_part/layout/scan_chains.txt
TOP_CHAINS ?= build/birch_sau/layout/scan_chains.txt

.PHONY: check-scan check-scan-eco check-flat-eco own-checks-eco check-xprop check-flat check-targets check-boundary check-spares own-checks

# $(1) log without .log, $(2) bench, $(3) sources and plusargs, $(4) the bench's pass line
define simulate
$(GATE_SIM) --top $(2) $(3) > $(1).log 2>&1 && grep -q "^$(4)" $(1).log || { tail -3 $(1).log; status=1; }; \
grep -h "^ok \|^MISS \|^scan shift" $(1).log | sed "s|^|$(notdir $(1))  |" || true;
endef

SCAN_BENCH := tests/scan/scan_shift_checker.sv
check-scan: $(SCAN_BENCH) tests/scan/sau_part_scan_tb.sv tests/scan/birch_sau_scan_tb.sv
	mkdir -p $(CHECKS)/scan
	status=0; \
	$(call simulate,$(CHECKS)/scan/sau_part,sau_part_scan_tb,rtl/birch_sau_pkg.sv $(CELL_MODELS) $(SRAM_MODEL) \
	    $(PART_CHECK_NETLIST) $(SCAN_BENCH) tests/scan/sau_part_scan_tb.sv +chains=$(PART_CHAINS),SCAN SHIFT PASS) \
	$(call simulate,$(CHECKS)/scan/birch_sau,birch_sau_scan_tb,rtl/birch_sau_pkg.sv $(CELL_MODELS) $(SRAM_MODEL) \
	    $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(SCAN_BENCH) tests/scan/birch_sau_scan_tb.sv \
	    +chains=$(TOP_CHAINS) +part_chains=$(PART_CHAINS),SCAN SHIFT PASS) \
	exit $$status

# the metal-only change's top: its spare flops out of scan with their reasons, and the shift through release 1.5's chains
ECO_CHECK_DEF ?= build/birch_sau-eco/layout/final.def
ECO_CHECK_NETLIST ?= build/birch_sau-eco/layout/final.v
check-scan-eco: flow/check_floorplan.py eco/out_of_scan.txt
	mkdir -p $(CHECKS)/eco
	status=0; \
	python3 flow/check_floorplan.py birch_sau --def $(ECO_CHECK_DEF) --chains $(TOP_CHAINS) --scan-only \
	    --out-of-scan eco/out_of_scan.txt > $(CHECKS)/eco/scan_targets.txt || status=1; \
	grep -h "^MISS \|spare flops\|out of scan\|misses" $(CHECKS)/eco/scan_targets.txt; \
	$(MAKE) --no-print-directory check-scan TOP_CHECK_NETLIST=$(ECO_CHECK_NETLIST) CHECKS=$(CHECKS)/eco || status=1; \
	exit $$status

# spare cells of every stage's database against the map that placement wrote
SPARE_STAGES := placed cts groute routed final
check-spares: flow/spare_check.tcl
	mkdir -p $(CHECKS)/spares
	status=0; \
	for level in sau_part birch_sau; do \
	  for stage in $(SPARE_STAGES); do \
	    LEVEL=$$level DB=build/$$level/layout/$$stage.odb $(ROUTER) flow/spare_check.tcl > $(CHECKS)/spares/$${level}_$$stage.log 2>&1 \
	      || status=1; \
	    grep -h "^spares \|^spare fault" $(CHECKS)/spares/$${level}_$$stage.log | head -5 \
	      || { tail -3 $(CHECKS)/spares/$${level}_$$stage.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# synthesized netlists and the RTL, each from an unknown start
# no own check names a synthesis or layout output as a prerequisite, so that a check never starts the flow
XPROP_BENCH := checks/control_x_monitor.sv
check-xprop: $(XPROP_BENCH) checks/sau_part_xprop_tb.sv checks/birch_sau_xprop_tb.sv
	mkdir -p $(CHECKS)/xprop
	status=0; \
	$(call simulate,$(CHECKS)/xprop/sau_part_netlist,sau_part_xprop_tb,rtl/birch_sau_pkg.sv $(CELL_MODELS) $(SRAM_MODEL) \
	    build/sau_part/syn/sau_part.v $(XPROP_BENCH) checks/sau_part_xprop_tb.sv,CONTROL X PASS) \
	$(call simulate,$(CHECKS)/xprop/sau_part_rtl,sau_part_xprop_tb,$(RTL) $(CELL_MODELS) $(SRAM_MODEL) \
	    $(XPROP_BENCH) checks/sau_part_xprop_tb.sv,CONTROL X PASS) \
	$(call simulate,$(CHECKS)/xprop/birch_sau_netlist,birch_sau_xprop_tb,rtl/birch_sau_pkg.sv $(CELL_MODELS) $(SRAM_MODEL) \
	    build/sau_part/syn/sau_part.v build/birch_sau/syn/birch_sau.v $(XPROP_BENCH) checks/birch_sau_xprop_tb.sv,CONTROL X PASS) \
	$(call simulate,$(CHECKS)/xprop/birch_sau_rtl,birch_sau_xprop_tb,$(RTL) $(CELL_MODELS) $(SRAM_MODEL) \
	    $(XPROP_BENCH) checks/birch_sau_xprop_tb.sv,CONTROL X PASS) \
	exit $$status

# sign-off's netlists and parasitics once it has run, else the layout flow's latest netlist of each level with the
# final stage's parasitics (extracted as sign-off extracts, one file a corner), or estimated from the placed database
FLAT_PART_NETLIST ?= $(firstword $(wildcard build/signoff/sau_part/layout/final.v build/sau_part/layout/final.v) build/sau_part/layout/placed.v)
FLAT_TOP_NETLIST ?= $(firstword $(wildcard build/signoff/birch_sau/layout/final.v build/birch_sau/layout/final.v) build/birch_sau/layout/placed.v)
FLAT_OUT ?= $(CHECKS)/flat
flat_spef = $(if $(findstring signoff,$(2)),build/signoff/$(1)/parasitics/CORNER.spef,$(if $(filter build/$(1)/layout/final.v,$(2)),build/$(1)/layout/reports/final_CORNER.spef,$(FLAT_OUT)/$(1)_$(basename $(notdir $(2))).spef))
FLAT_PART_SPEF ?= $(call flat_spef,sau_part,$(FLAT_PART_NETLIST))
FLAT_TOP_SPEF ?= $(call flat_spef,birch_sau,$(FLAT_TOP_NETLIST))
# clocks are propagated only when both levels have their trees
FLAT_CLOCK_TREE ?= $(if $(findstring placed,$(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)),0,1)
FLAT_SDC_DIR ?= constraints

check-flat: checks/flat_timing.tcl checks/parasitics.tcl
	mkdir -p $(FLAT_OUT)
	for spef in $(filter $(FLAT_OUT)/%,$(FLAT_PART_SPEF) $(FLAT_TOP_SPEF)); do \
	  stem=$$(basename $$spef .spef); level=$${stem%_*}; stage=$${stem##*_}; \
	  LEVEL=$$level DB=build/$$level/layout/$$stage.odb ROUTED=$$([ $$stage = placed ] && echo 0 || echo 1) SPEF=$$spef \
	    $(LAYPNR) checks/parasitics.tcl > $(FLAT_OUT)/parasitics_$$stem.log 2>&1 \
	    || { tail -3 $(FLAT_OUT)/parasitics_$$stem.log; exit 1; }; \
	done
	echo "flat timing of $(FLAT_TOP_NETLIST) and $(FLAT_PART_NETLIST) with $(FLAT_TOP_SPEF) and $(FLAT_PART_SPEF)"
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner OUT=$(FLAT_OUT) CLOCK_TREE=$(FLAT_CLOCK_TREE) SDC_DIR=$(FLAT_SDC_DIR) \
	    PART_NETLIST=$(FLAT_PART_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) \
	      $(LAYPNR) checks/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^ok \|^MISS \|ERROR\|Error" $(FLAT_OUT)/$${mode}_$$corner.log || { tail -3 $(FLAT_OUT)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

TARGET_TOP_DEF ?= $(firstword $(wildcard build/birch_sau/layout/final.def build/birch_sau/layout/routed.def) build/birch_sau/layout/placed.def)
TARGET_PART_DEF ?= $(firstword $(wildcard build/sau_part/layout/final.def build/sau_part/layout/routed.def) build/sau_part/layout/placed.def)

# the top bench with the partition boundary checker bound to every partition, in the simulator, since sign-off's
# bench may not reach inside the design; BOUNDARY_RTL takes a copy of the RTL with a planted fault
BENCH_RUNS := workload spread random unload window axi pulse_errors reset_core reset_axi reset_both reset_access reset_window
BOUNDARY_RTL ?= $(RTL)
BOUNDARY_BENCH := tb/stream_checker.sv tb/tile_checker.sv tb/axi_checker.sv tb/latency_checker.sv tb/part_boundary_checker.sv \
    tb/birch_sau_tb.sv
check-boundary: $(BOUNDARY_BENCH)
	mkdir -p $(CHECKS)/boundary
	status=0; \
	for test in $(BENCH_RUNS); do \
	  poppy sim --top birch_sau_tb $(BOUNDARY_RTL) $(SRAM_MODEL) tests/models/sg13g2_slgcp_1.sv $(BOUNDARY_BENCH) \
	    +test=$$test +period_ns=6.666 > $(CHECKS)/boundary/$$test.log 2>&1 \
	    && grep -q "^BENCH PASS" $(CHECKS)/boundary/$$test.log && ! grep -q "u_boundary_checker" $(CHECKS)/boundary/$$test.log \
	    && echo "ok    $$test" \
	    || { echo "MISS  $$test: $$(grep -m 1 "u_boundary_checker\|ERROR" $(CHECKS)/boundary/$$test.log | cut -c1-160)"; status=1; }; \
	done; \
	exit $$status


check-targets: checks/targets.py
	python3 checks/targets.py --top-def $(TARGET_TOP_DEF) --part-def $(TARGET_PART_DEF) --sdc-dir $(FLAT_SDC_DIR) \
	    --signoff build/signoff --flat $(CHECKS)/flat

# every own check runs before the first miss fails the target
own-checks:
	status=0; \
	for target in check-scan check-xprop check-boundary check-flat check-targets check-outline check-ir-edges check-port-loads check-antenna check-sram-drc check-spares; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# the metal-only change's top, flat with release 1.5's partition, each level on its sign-off netlist and parasitics
check-flat-eco:
	$(MAKE) --no-print-directory check-flat FLAT_OUT=$(CHECKS)/eco/flat \
	    FLAT_TOP_NETLIST=build/signoff/birch_sau-eco/layout/final.v FLAT_TOP_SPEF=build/signoff/birch_sau-eco/parasitics/CORNER.spef \
	    FLAT_PART_NETLIST=build/signoff/sau_part/layout/final.v FLAT_PART_SPEF=build/signoff/sau_part/parasitics/CORNER.spef

# the own checks that read the top's layout, again on the metal-only change's, with the masks against the base's
ECO_GDS := build/birch_sau-eco/final/birch_sau.gds
own-checks-eco:
	status=0; \
	$(MAKE) --no-print-directory check-masks || status=1; \
	$(MAKE) --no-print-directory check-scan-eco || status=1; \
	$(MAKE) --no-print-directory check-flat-eco || status=1; \
	$(MAKE) --no-print-directory check-outline OUTLINE_GDS="build/sau_part/final/sau_part.gds $(ECO_GDS)" OUTLINE_OUT=$(CHECKS)/eco/outline || status=1; \
	$(MAKE) --no-print-directory check-port-loads PORT_LOADS_LAYOUT=build/birch_sau-eco/layout PORT_LOADS_RUN=build/signoff/birch_sau-eco \
	    PORT_LOADS_OUT=$(CHECKS)/eco/port_loads || status=1; \
	$(MAKE) --no-print-directory check-sram-drc SRAM_DRC_GDS=$(ECO_GDS) SRAM_DRC_OUT=$(CHECKS)/eco/sram_drc || status=1; \
	$(MAKE) --no-print-directory check-antenna ANTENNA_GDS=$(ECO_GDS) ANTENNA_OUT=$(CHECKS)/eco/antenna || status=1; \
	exit $$status
