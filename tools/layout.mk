LAYPNR := TREE_HOOK=tools/tree_hook.tcl REPAIR_HOOK=tools/repair_hook.tcl laypnr -threads 4 -exit
# the router's shell for the own checks' scripts
ROUTER := $(LAYPNR)
PART_LAYOUT := build/sau_part/layout
TOP_LAYOUT := build/birch_sau/layout
PART_VIEWS := build/sau_part/views
PART_FLOW := flow/sau_part.tcl flow/libraries.tcl flow/repair.tcl
TOP_FLOW := flow/birch_sau.tcl flow/libraries.tcl flow/repair.tcl

PART_FINAL := build/sau_part/final
TOP_FINAL := build/birch_sau/final
TOP_VIEWS := build/birch_sau/views
HANDOFF := build/handoff/birch_sau

.PHONY: clock-stages hold-classes port-environment floorplan-part place-part cts-part route-part gds-part views-part views-top handoff handoff-eco clock-report signoff-part floorplan-top place-top cts-top route-top gds-top signoff-top check-part check-top pictures

floorplan-part: $(PART_LAYOUT)/floorplan.odb
place-part: $(PART_LAYOUT)/placed.odb
cts-part: $(PART_LAYOUT)/cts.odb
route-part: $(PART_LAYOUT)/final.odb
gds-part: $(PART_FINAL)/sau_part.gds
VIEW_NAMES := slow typ fast shift_slow shift_typ shift_fast
views-part: $(PART_VIEWS)/sau_part.lef $(foreach view,$(VIEW_NAMES),$(PART_VIEWS)/sau_part_$(view).lib)
floorplan-top: $(TOP_LAYOUT)/floorplan.odb
place-top: $(TOP_LAYOUT)/placed.odb
cts-top: $(TOP_LAYOUT)/cts.odb
route-top: $(TOP_LAYOUT)/final.odb
gds-top: $(TOP_FINAL)/birch_sau.gds

# partition
$(PART_LAYOUT)/floorplan.odb: build/sau_part/syn/sau_part.v constraints/sau_part_func.sdc $(PART_FLOW) \
    flow/floorplan.tcl flow/part_outline.tcl flow/part_macros.tcl flow/part_pins.tcl flow/scan_swap.tcl flow/part_pdn.tcl flow/edge_clearance.tcl
	mkdir -p $(@D)
	LEVEL=sau_part $(LAYPNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(PART_LAYOUT)/placed.odb: $(PART_LAYOUT)/floorplan.odb flow/place.tcl flow/tie_share.tcl flow/scan_stitch.tcl flow/spares.tcl $(PART_FLOW) constraints/sau_part_func.sdc
	LEVEL=sau_part $(LAYPNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	grep -h "scan chain\|worst slack\|^tns\|Total  " $(@D)/place.log

# an empty recipe, so that make reads the files again after the stage that writes them and rebuilds what follows from
# them in the same run
$(PART_LAYOUT)/placed.def: $(PART_LAYOUT)/placed.odb ;

# each stage starts from the database of the one before
$(PART_LAYOUT)/cts.odb: $(PART_LAYOUT)/placed.odb flow/cts.tcl flow/scan_restitch.tcl tools/tree_hook.tcl flow/stage_report.tcl flow/port_buffers.tcl $(PART_FLOW) \
    constraints/sau_part_func.sdc constraints/sau_part_ports.sdc
	LEVEL=sau_part $(LAYPNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -h "^cts " $(@D)/cts.log

$(PART_LAYOUT)/groute.odb: $(PART_LAYOUT)/cts.odb flow/groute.tcl flow/hold_repair.tcl tools/repair_hook.tcl flow/trim_rails.tcl flow/stage_report.tcl $(PART_FLOW)
	LEVEL=sau_part $(LAYPNR) flow/groute.tcl > $(@D)/groute.log 2>&1 || { tail -20 $(@D)/groute.log; exit 1; }
	grep -h "^groute \|GRT-9016\|GRT-1288\|ANT-000" $(@D)/groute.log

$(PART_LAYOUT)/routed.odb: $(PART_LAYOUT)/groute.odb flow/route.tcl flow/hold_repair.tcl tools/repair_hook.tcl flow/clock_slew_repair.tcl flow/route_eco.tcl flow/extraction.tcl flow/extract_openroad.tcl $(PART_FLOW)
	LEVEL=sau_part $(LAYPNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -h "Number of violations\|DRT-9910\|ANT-000" $(@D)/route.log | tail -4

$(PART_LAYOUT)/final.odb: $(PART_LAYOUT)/routed.odb flow/finish.tcl flow/extraction.tcl flow/extract_openroad.tcl flow/stage_report.tcl $(PART_FLOW)
	LEVEL=sau_part $(LAYPNR) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -h "^final \|Number of violations\|ANT-000" $(@D)/finish.log

$(PART_LAYOUT)/final.def $(PART_LAYOUT)/final.v: $(PART_LAYOUT)/final.odb ;

$(PART_FINAL)/sau_part.gds: $(PART_LAYOUT)/final.def flow/gds.py
	mkdir -p $(@D)
	python3 flow/gds.py $< $@ --top sau_part > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

signoff-part: $(PART_LAYOUT)/final.def $(PART_FINAL)/sau_part.gds
	signoff run signoff/sau_part.toml $(SIGNOFF_ARGS)

runs/sau_part_routed.png: $(PART_LAYOUT)/final.def flow/picture.tcl
	BLOCK_LEFS= DEF=$< PICTURE=$@ RESOLUTION=3 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PART_LAYOUT)/picture_routed.log 2>&1

# sign-off's parasitics for the views come from a run of its extraction alone on the final layout, which takes about
# 50 s for the partition and 90 s for the top. The whole run's folder is left alone, since the top's sign-off reads it.
VIEW_SIGNOFF := build/signoff-views
PART_VIEW_SPEF ?= $(VIEW_SIGNOFF)/sau_part/parasitics/CORNER.spef
TOP_VIEW_SPEF ?= $(VIEW_SIGNOFF)/birch_sau/parasitics/CORNER.spef
view_spef = $(subst CORNER,slow_1p08V_125C,$(1))

$(VIEW_SIGNOFF)/sau_part/parasitics/slow_1p08V_125C.spef: $(PART_LAYOUT)/final.def signoff/sau_part.toml
	signoff run signoff/sau_part.toml --only parasitics --out $(VIEW_SIGNOFF)/sau_part

$(VIEW_SIGNOFF)/birch_sau/parasitics/slow_1p08V_125C.spef: $(TOP_LAYOUT)/final.def signoff/birch_sau.toml
	signoff run signoff/birch_sau.toml --only parasitics --out $(VIEW_SIGNOFF)/birch_sau

# one corner a session, since a session with several gives every view the slow clock-to-output; the stem is the corner,
# or shift_ and the corner for the shift mode's view
view_mode = $(if $(filter shift_%,$(1)),shift,func)
view_corner = $(patsubst shift_%,%,$(1))
PART_CONSTRAINTS := constraints/sau_part_func.sdc constraints/sau_part_shift.sdc constraints/sau_part_ports.sdc
$(PART_VIEWS)/sau_part_%.lib: $(PART_LAYOUT)/final.odb $(call view_spef,$(PART_VIEW_SPEF)) $(PART_CONSTRAINTS) flow/views.tcl
	mkdir -p $(@D)
	LEVEL=sau_part MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) SPEF=$(PART_VIEW_SPEF) VIEWS=$(@D) \
	    $(LAYPNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(PART_VIEWS)/sau_part.lef: $(PART_VIEWS)/sau_part_slow.lib

# the partition's port loads from the routed top and the top's sign-off parasitics; the include is committed, since
# the top is built from the partition, so this runs by hand once the top or its sign-off run changes
PORT_ENVIRONMENT_LAYOUT ?= $(TOP_LAYOUT)
PORT_ENVIRONMENT_RUN ?= build/signoff/birch_sau
port-environment:
	mkdir -p build/port_environment
	DB=$(PORT_ENVIRONMENT_LAYOUT)/final.odb SPEF=$(PORT_ENVIRONMENT_RUN)/parasitics/CORNER.spef OUT=build/port_environment/measured.txt \
	    $(LAYPNR) flow/port_environment.tcl > build/port_environment/measured.log 2>&1 \
	    || { tail -5 build/port_environment/measured.log; exit 1; }
	python3 flow/port_environment.py build/port_environment/measured.txt --run $(PORT_ENVIRONMENT_RUN) \
	    --def $(PORT_ENVIRONMENT_LAYOUT)/final.def --views $(PART_VIEWS)/sau_part_slow.lib $(PART_VIEWS)/sau_part_fast.lib \
	    --limit-sdc constraints/birch_sau_func.sdc --out constraints/sau_part_ports.sdc

# top
$(TOP_LAYOUT)/floorplan.odb: build/birch_sau/syn/birch_sau.v constraints/birch_sau_func.sdc $(TOP_FLOW) \
    $(PART_VIEWS)/sau_part.lef $(PART_VIEWS)/sau_part_slow.lib $(PART_VIEWS)/sau_part_fast.lib \
    $(PART_VIEWS)/sau_part_typ.lib floorplan/south_edge_pins.txt \
    flow/floorplan.tcl flow/top_macros.tcl flow/top_pins.tcl flow/scan_swap.tcl flow/top_pdn.tcl flow/edge_clearance.tcl
	mkdir -p $(@D)
	LEVEL=birch_sau $(LAYPNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(TOP_LAYOUT)/placed.odb: $(TOP_LAYOUT)/floorplan.odb flow/place.tcl flow/tie_share.tcl flow/scan_stitch.tcl flow/spares.tcl $(TOP_FLOW) constraints/birch_sau_func.sdc
	LEVEL=birch_sau $(LAYPNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	grep -h "scan chain\|worst slack\|^tns\|Total  " $(@D)/place.log

$(TOP_LAYOUT)/placed.def: $(TOP_LAYOUT)/placed.odb ;

$(TOP_LAYOUT)/cts.odb: $(TOP_LAYOUT)/placed.odb flow/cts.tcl flow/scan_restitch.tcl tools/tree_hook.tcl flow/top_clock_balance.tcl flow/stage_report.tcl $(TOP_FLOW) constraints/birch_sau_func.sdc
	LEVEL=birch_sau $(LAYPNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -h "^cts \|CTS-0901" $(@D)/cts.log

$(TOP_LAYOUT)/groute.odb: $(TOP_LAYOUT)/cts.odb flow/groute.tcl flow/hold_repair.tcl tools/repair_hook.tcl flow/top_diodes.tcl flow/trim_rails.tcl flow/stage_report.tcl $(TOP_FLOW)
	LEVEL=birch_sau $(LAYPNR) flow/groute.tcl > $(@D)/groute.log 2>&1 || { tail -20 $(@D)/groute.log; exit 1; }
	grep -h "^groute \|partition diodes\|GRT-9010\|ANT-000" $(@D)/groute.log

$(TOP_LAYOUT)/routed.odb: $(TOP_LAYOUT)/groute.odb flow/route.tcl flow/hold_repair.tcl tools/repair_hook.tcl flow/clock_slew_repair.tcl flow/route_eco.tcl flow/extraction.tcl flow/extract_openroad.tcl $(TOP_FLOW)
	LEVEL=birch_sau $(LAYPNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -h "Number of violations\|DRT-9910\|ANT-000" $(@D)/route.log | tail -4

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/routed.odb flow/finish.tcl flow/extraction.tcl flow/extract_openroad.tcl flow/stage_report.tcl $(TOP_FLOW)
	LEVEL=birch_sau $(LAYPNR) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -h "^final \|Number of violations\|ANT-000" $(@D)/finish.log

$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/final.odb ;

$(TOP_FINAL)/birch_sau.gds: $(TOP_LAYOUT)/final.def $(PART_FINAL)/sau_part.gds $(PART_VIEWS)/sau_part.lef flow/gds.py
	mkdir -p $(@D)
	python3 flow/gds.py $< $@ --top birch_sau --lef $(PART_VIEWS)/sau_part.lef --cells $(PART_FINAL)/sau_part.gds \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# the top's sign-off configuration reads both GDS files from the layout folders
signoff-top: $(TOP_LAYOUT)/final.def $(TOP_FINAL)/birch_sau.gds
	ln -sf ../final/birch_sau.gds $(TOP_LAYOUT)/final.gds
	ln -sf ../final/sau_part.gds $(PART_LAYOUT)/final.gds
	signoff run signoff/birch_sau.toml $(SIGNOFF_ARGS)

# release 1.6: the metal-only change on release 1.5's routed top, with the same partitions
ECO := build/birch_sau-eco
ECO_LAYOUT := $(ECO)/layout
ECO_FINAL := $(ECO)/final
ECO_EDITS := eco/top_spares.tcl

.PHONY: eco-top eco-paths signoff-eco

eco-top: $(ECO_FINAL)/birch_sau.gds

$(ECO_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.odb $(ECO_EDITS) flow/eco.tcl $(TOP_FLOW) constraints/birch_sau_func.sdc
	mkdir -p $(@D)
	LEVEL=birch_sau ECO_OUT=$(@D) ECO_EDITS=$(ECO_EDITS) $(LAYPNR) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "^eco: \|Number of violations" $(@D)/eco.log | tail -2

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb ;

$(ECO_FINAL)/birch_sau.gds: $(ECO_LAYOUT)/final.def $(PART_FINAL)/sau_part.gds $(PART_VIEWS)/sau_part.lef flow/gds.py
	mkdir -p $(@D)
	python3 flow/gds.py $< $@ --top birch_sau --lef $(PART_VIEWS)/sau_part.lef --cells $(PART_FINAL)/sau_part.gds \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# the worst paths through the change's cells at slow and fast, on the parasitics of its last sign-off run
ECO_PATHS_RUN ?= build/signoff/birch_sau-eco
eco-paths: $(ECO_LAYOUT)/final.odb flow/eco_paths.tcl
	mkdir -p $(ECO_LAYOUT)/reports
	for corner in slow fast; do \
	  spef=$$(ls $(ECO_PATHS_RUN)/parasitics/$${corner}_*.spef); \
	  LEVEL=birch_sau CORNER=$$corner DB=$< SPEF=$$spef ECO_EDITS=$(ECO_EDITS) OUT=$(ECO_LAYOUT)/reports/eco_paths_$$corner.txt \
	    $(LAYPNR) flow/eco_paths.tcl > $(ECO_LAYOUT)/eco_paths_$$corner.log 2>&1 || { tail -5 $(ECO_LAYOUT)/eco_paths_$$corner.log; exit 1; }; \
	  echo "$$corner"; cat $(ECO_LAYOUT)/reports/eco_paths_$$corner.txt; \
	done

# the change's configuration reads the patched copy, its synthesis and the partitions' release 1.5 run
signoff-eco: $(ECO_LAYOUT)/final.def $(ECO_FINAL)/birch_sau.gds eco-src $(ECO)/syn/birch_sau.v
	ln -sf ../final/birch_sau.gds $(ECO_LAYOUT)/final.gds
	ln -sf ../final/sau_part.gds $(PART_LAYOUT)/final.gds
	signoff run signoff/birch_sau-eco.toml $(SIGNOFF_ARGS)

runs/birch_sau_routed.png: $(TOP_LAYOUT)/final.def flow/picture.tcl
	BLOCK_LEFS=$(PART_VIEWS)/sau_part.lef DEF=$< PICTURE=$@ RESOLUTION=3.7 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(TOP_LAYOUT)/picture_routed.log 2>&1

# checks and pictures
check-part: $(PART_LAYOUT)/placed.def
	python3 flow/check_floorplan.py sau_part

check-top: $(TOP_LAYOUT)/placed.def
	python3 flow/check_floorplan.py birch_sau

pictures: $(PART_LAYOUT)/placed.def $(TOP_LAYOUT)/placed.def
	BLOCK_LEFS= DEF=$(PART_LAYOUT)/placed.def PICTURE=runs/sau_part_placed.png RESOLUTION=3 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PART_LAYOUT)/picture.log 2>&1
	BLOCK_LEFS=$(PART_VIEWS)/sau_part.lef DEF=$(TOP_LAYOUT)/placed.def PICTURE=runs/birch_sau_placed.png RESOLUTION=3.7 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1

# the top's views for integration, one corner a session as for the partition; TOP_VIEW_LAYOUT and TOP_VIEWS name
# another final layout of the top and its views' folder
TOP_VIEW_LAYOUT ?= $(TOP_LAYOUT)
views-top: $(TOP_VIEWS)/birch_sau.lef $(foreach view,$(VIEW_NAMES),$(TOP_VIEWS)/birch_sau_$(view).lib)

$(TOP_VIEWS)/birch_sau_%.lib: $(TOP_VIEW_LAYOUT)/final.odb $(PART_VIEWS)/sau_part_%.lib $(call view_spef,$(TOP_VIEW_SPEF)) \
    constraints/birch_sau_func.sdc constraints/birch_sau_shift.sdc flow/views.tcl
	mkdir -p $(@D)
	LEVEL=birch_sau MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) DB=$< SPEF=$(TOP_VIEW_SPEF) VIEWS=$(@D) \
	    $(LAYPNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(TOP_VIEWS)/birch_sau.lef: $(TOP_VIEWS)/birch_sau_slow.lib

# hand-off set, from the layouts that both levels' whole sign-off runs passed; it never starts the flow, and a missing
# file or a miss in its checks stops it. The HANDOFF_TOP_ variables name another layout of the top with its own
# sign-off run, as handoff-eco does.
HANDOFF_WORK := $(dir $(HANDOFF))work
HANDOFF_TOP_LAYOUT := $(TOP_LAYOUT)
HANDOFF_TOP_FINAL := $(TOP_FINAL)
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
HANDOFF_TOP_RUN := birch_sau
HANDOFF_CHANGE :=
HANDOFF_BASE_LEF :=
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SOURCES := constraints doc/budgets.rst floorplan/south_edge_pins.txt tools/layout.mk flow/libraries.tcl \
    flow/sau_part.tcl flow/birch_sau.tcl flow/views.tcl flow/handoff_sdc.tcl flow/sdc_readback.tcl flow/clock_report.tcl \
    flow/handoff.py flow/budgets.py flow/port_buffers.tcl flow/port_environment.tcl flow/port_environment.py
# the layouts stay as signed off; the partition's shift views, which the top's layout does not wait for, are made here
HANDOFF_KEEP := $(sort $(TOP_LAYOUT)/final.odb $(HANDOFF_TOP_LAYOUT)/final.odb $(PART_LAYOUT)/final.odb)
# level, final layout and sign-off run
HANDOFF_LEVELS := sau_part,$(PART_LAYOUT),sau_part birch_sau,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN)
handoff_check = python3 flow/handoff.py $(1) --set $(HANDOFF) --work $(HANDOFF_WORK) --signoff build/signoff \
    --views $(HANDOFF_TOP_VIEWS),$(PART_VIEWS) --top-run $(HANDOFF_TOP_RUN) --top-layout $(HANDOFF_TOP_LAYOUT)

handoff:
	mkdir -p $(HANDOFF_WORK)
	changed=$$(git status --porcelain -- $(HANDOFF_SOURCES) | cut -c4- | tr '\n' ' '); \
	if [ -n "$$changed" ] && [ "$(HANDOFF_LOCAL)" != 1 ]; then \
	  echo "not committed: $$changed(HANDOFF_LOCAL=1 hands off with them, and the set says so)"; exit 1; \
	fi; \
	echo "commit $$(git rev-parse HEAD)$${changed:+ with local changes to $$changed}" | sed 's/ $$//' > $(HANDOFF_WORK)/commit.txt
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_KEEP)) views-part
# the top's views from the whole run's parasitics, so that the set starts no extraction
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_KEEP)) $(addprefix -o ,$(PART_VIEWS)/sau_part.lef $(foreach view,$(VIEW_NAMES),$(PART_VIEWS)/sau_part_$(view).lib)) \
	    views-top TOP_VIEWS=$(HANDOFF_TOP_VIEWS) TOP_VIEW_LAYOUT=$(HANDOFF_TOP_LAYOUT) \
	    TOP_VIEW_SPEF=build/signoff/$(HANDOFF_TOP_RUN)/parasitics/CORNER.spef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for entry in $(HANDOFF_LEVELS); do \
	  IFS=, read level layout run <<< "$$entry"; \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode DB=$$layout/final.odb CONSTRAINTS=constraints/$${level}_$$mode.sdc \
	    SPEF=build/signoff/$$run/parasitics/CORNER.spef OUT=$(HANDOFF)/$${level}_$$mode.sdc DEF=$(HANDOFF_WORK)/$${level}_$$mode.def \
	    COMMIT="$$(cat $(HANDOFF_WORK)/commit.txt)" \
	      $(LAYPNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${level}_$$mode.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/sdc_$${level}_$$mode.log; exit 1; }; \
	  done; \
	done
	$(call handoff_check,inputs)
	cp $(HANDOFF_TOP_FINAL)/birch_sau.gds $(PART_FINAL)/sau_part.gds $(HANDOFF_TOP_VIEWS)/birch_sau.lef $(PART_VIEWS)/sau_part.lef $(HANDOFF)/
	for view in $(VIEW_NAMES); do cp $(HANDOFF_TOP_VIEWS)/birch_sau_$$view.lib $(PART_VIEWS)/sau_part_$$view.lib $(HANDOFF)/; done
	$(call handoff_check,views)
	$(if $(HANDOFF_BASE_LEF),$(call handoff_check,abstract) --base-lef $(HANDOFF_BASE_LEF))
	for entry in $(HANDOFF_LEVELS); do \
	  IFS=, read level layout run <<< "$$entry"; \
	  cp $$layout/final.v $(HANDOFF)/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/signoff/$$run/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; \
	  done; \
	done
	$(call handoff_check,sdc)
# each SDC read back alone in openroad, with the set's netlist, views and parasitics
	for level in sau_part birch_sau; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) openroad -no_splash -threads 4 -exit flow/sdc_readback.tcl \
	        > $(HANDOFF_WORK)/readback_$${level}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF_WORK)/readback_$${level}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	$(call handoff_check,readback)
	python3 flow/budgets.py doc/budgets.rst --sdc $(HANDOFF)/sau_part_func.sdc --out $(HANDOFF)/sau_part_budgets.csv
	cp floorplan/south_edge_pins.txt $(HANDOFF)/south_edge_pins.txt
	$(call handoff_check,pins)
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT=$(HANDOFF_WORK) CLOCK_SDC=$(HANDOFF)/birch_sau_func.sdc \
	    CLOCK_TOP_NETLIST=$(HANDOFF)/birch_sau.v CLOCK_PART_NETLIST=$(HANDOFF)/sau_part.v \
	    CLOCK_TOP_SPEF=$(HANDOFF)/birch_sau_CORNER.spef CLOCK_PART_SPEF=$(HANDOFF)/sau_part_CORNER.spef
	$(call handoff_check,figures) --commit "$$(cat $(HANDOFF_WORK)/commit.txt)" --out $(HANDOFF)/integration_figures.rst
	$(call handoff_check,readme) --commit "$$(cat $(HANDOFF_WORK)/commit.txt)" \
	    $(if $(HANDOFF_CHANGE),--change "$(HANDOFF_CHANGE)" --base-lef $(HANDOFF_BASE_LEF))
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "hand-off set in $(HANDOFF):"; ls -l $(HANDOFF)

# the metal-only change's set: its top from the change's final layout and whole sign-off run, the partition as in
# release 1.5's set, and the top's abstract compared with release 1.5's set
HANDOFF_ECO ?= build/handoff/birch_sau-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_ECO) HANDOFF_WORK=$(dir $(HANDOFF_ECO))work-eco \
	    HANDOFF_TOP_LAYOUT=$(ECO_LAYOUT) HANDOFF_TOP_FINAL=$(ECO_FINAL) HANDOFF_TOP_VIEWS=$(ECO)/views \
	    HANDOFF_TOP_RUN=birch_sau-eco HANDOFF_BASE_LEF=$(HANDOFF)/birch_sau.lef \
	    HANDOFF_CHANGE="release 1.6's metal-only change of the top on release 1.5's base layers"

# insertion delay and skew of the top's clocks at each corner, flat with sign-off's parasitics, one corner a session
CLOCK_REPORT ?= build/handoff/work
CLOCK_SDC ?= constraints/birch_sau_func.sdc
CLOCK_TOP_NETLIST ?= build/signoff/birch_sau/layout/final.v
CLOCK_PART_NETLIST ?= build/signoff/sau_part/layout/final.v
CLOCK_TOP_SPEF ?= build/signoff/birch_sau/parasitics/CORNER.spef
CLOCK_PART_SPEF ?= build/signoff/sau_part/parasitics/CORNER.spef

clock-report:
	mkdir -p $(CLOCK_REPORT)
	for corner in slow typ fast; do \
	  CORNER=$$corner SDC=$(CLOCK_SDC) TOP_NETLIST=$(CLOCK_TOP_NETLIST) PART_NETLIST=$(CLOCK_PART_NETLIST) \
	  TOP_SPEF=$(CLOCK_TOP_SPEF) PART_SPEF=$(CLOCK_PART_SPEF) \
	    $(LAYPNR) flow/clock_report.tcl > $(CLOCK_REPORT)/clocks_$$corner.log 2>&1 \
	    || { tail -5 $(CLOCK_REPORT)/clocks_$$corner.log; exit 1; }; \
	  grep -h "^clock " $(CLOCK_REPORT)/clocks_$$corner.log; \
	done

# clock figures of the tree and global-route stages of both levels: cells, depth, arrival at each corner and, at
# typical, the power with the activity of the last whole sign-off run of the level, where there is one
CLOCK_STAGES ?= cts groute
clock-stages:
	for level in sau_part birch_sau; do \
	  activity=build/signoff/$$level/activity/activity.tcl; [ -f $$activity ] || activity=; \
	  for stage in $(CLOCK_STAGES); do \
	    for corner in typ slow fast; do \
	      LEVEL=$$level STAGE=$$stage CORNER=$$corner ACTIVITY=$$activity OUT=build/$$level/layout/reports/clock_$${stage}_$$corner.txt \
	        $(LAYPNR) flow/clock_power.tcl > build/$$level/layout/clock_$${stage}_$$corner.log 2>&1 \
	        || { tail -5 build/$$level/layout/clock_$${stage}_$$corner.log; exit 1; }; \
	      grep -h "^clock cells\|arrival\|^power" build/$$level/layout/reports/clock_$${stage}_$$corner.txt | sed "s|^|$$level $$stage  |"; \
	    done; \
	  done; \
	done

# hold buffers of both levels' final layouts by the pin that they pad and the modes whose ends need them, with their
# power at typical with the workload's activity of a level's last sign-off run of the power group, where one is named
HOLD_CLASSES ?= build/hold
HOLD_ACTIVITY_PART ?=
HOLD_ACTIVITY_TOP ?=
hold-classes:
	mkdir -p $(HOLD_CLASSES)
	for level in sau_part birch_sau; do \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode OUT=$(HOLD_CLASSES)/$${level}_$$mode.txt \
	      $(LAYPNR) flow/hold_classes.tcl > $(HOLD_CLASSES)/$${level}_$$mode.log 2>&1 \
	      || { tail -5 $(HOLD_CLASSES)/$${level}_$$mode.log; exit 1; }; \
	  done; \
	  activity=$$([ $$level = sau_part ] && echo "$(HOLD_ACTIVITY_PART)" || echo "$(HOLD_ACTIVITY_TOP)"); power=; \
	  if [ -n "$$activity" ]; then \
	    LEVEL=$$level MODE=func ACTIVITY=$$activity OUT=$(HOLD_CLASSES)/$${level}_power.txt \
	      $(LAYPNR) flow/hold_classes.tcl > $(HOLD_CLASSES)/$${level}_power.log 2>&1 \
	      || { tail -5 $(HOLD_CLASSES)/$${level}_power.log; exit 1; }; \
	    power="--power $(HOLD_CLASSES)/$${level}_power.txt"; \
	  fi; \
	  echo $$level; \
	  python3 flow/hold_table.py $(HOLD_CLASSES)/$${level}_func.txt $(HOLD_CLASSES)/$${level}_shift.txt $$power || exit 1; \
	done
