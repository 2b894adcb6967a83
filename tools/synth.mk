KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODEL := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

synth-part: build/sau_part/syn/sau_part.v
synth-top: build/birch_sau/syn/birch_sau.v

build/sau_part/syn/sau_part.v: LEVEL := sau_part
build/birch_sau/syn/birch_sau.v: LEVEL := birch_sau

build/sau_part/syn/sau_part.v: constraints/sau_part_func.sdc constraints/sau_part_ports.sdc
build/birch_sau/syn/birch_sau.v: constraints/birch_sau_func.sdc

build/sau_part/syn/sau_part.v build/birch_sau/syn/birch_sau.v: tools/synth.tcl $(RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(LEVEL) constraints/$(LEVEL)_func.sdc $(@D) \
	    2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|Warning" $(@D)/synth.log || true

lint-rtl:
	gatesyn lint --rules chip --top birch_sau --ours tests/models/sg13g2_slgcp_1.sv $(addprefix --ours ,$(SRAM_MODEL)) \
	    $(RTL)

# the metal-only change's top, from the patched copy of the sources with the base's script and settings
ECO_SYNTH_RTL := build/birch_sau-eco/src/rtl

.PHONY: synth-eco
synth-eco: build/birch_sau-eco/syn/birch_sau.v

build/birch_sau-eco/syn/birch_sau.v: tools/synth.tcl constraints/birch_sau_func.sdc $(ECO_SYNTH_RTL)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_RTL=$(ECO_SYNTH_RTL) gatesyn --run-record $(@D)/run.json tools/synth.tcl birch_sau constraints/birch_sau_func.sdc \
	    $(@D) 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|Warning" $(@D)/synth.log || true
