EQUIV_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)

equiv-part: build/sau_part/equiv/pass
equiv-top: build/birch_sau/equiv/pass

build/sau_part/equiv/pass: LEVEL := sau_part
build/sau_part/equiv/pass: CLOCKS := clk
build/sau_part/equiv/pass: build/sau_part/syn/sau_part.v

build/birch_sau/equiv/pass: LEVEL := birch_sau
build/birch_sau/equiv/pass: CLOCKS := clk axi_clk
build/birch_sau/equiv/pass: BOXES := sau_part
build/birch_sau/equiv/pass: build/birch_sau/syn/birch_sau.v

# test_mode is held too: gatesyn builds reset_test_mux of plain gates (MAP-008), which can pulse a clear only while
# test_mode itself moves, and eqcheck's control rule refuses that pulse
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with inputs in in/
build/sau_part/equiv/pass build/birch_sau/equiv/pass: tools/equiv_job.py $(RTL)
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BOXES)) \
	    --remove-port scan_out --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL) 2> $(@D)/ref.log
	python3 tools/equiv_job.py --top $(LEVEL) --netlist build/$(LEVEL)/syn/$(LEVEL).v \
	    --stages build/$(LEVEL)/syn/stages --folder $(@D) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --clock ,$(CLOCKS)) --remove-port scan_out --constant scan_en=0 --constant test_mode=0 --wall 3600
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -40 eqcheck.log; exit 1; }
	tail -5 $(@D)/eqcheck.log
	touch $@
