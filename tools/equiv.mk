EQUIV_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
PART_EQUIV_NETLIST ?= build/sau_part/syn/sau_part.v
TOP_EQUIV_NETLIST ?= build/birch_sau/syn/birch_sau.v

equiv-part: LEVEL := sau_part
equiv-part: NETLIST := $(PART_EQUIV_NETLIST)
equiv-part: CLOCKS := clk
equiv-part: $(PART_EQUIV_NETLIST)

equiv-top: LEVEL := birch_sau
equiv-top: NETLIST := $(TOP_EQUIV_NETLIST)
equiv-top: CLOCKS := clk axi_clk
equiv-top: BOXES := sau_part
equiv-top: $(TOP_EQUIV_NETLIST)

# test_mode is held too: gatesyn builds reset_test_mux of plain gates (MAP-008), which can pulse a clear only while
# test_mode itself moves, and eqcheck's control rule refuses that pulse
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with inputs in in/
equiv-part equiv-top: tools/equiv_job.py $(RTL)
	rm -rf build/$(LEVEL)/equiv && mkdir -p build/$(LEVEL)/equiv/in
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BOXES)) --remove-port scan_out \
	    --findings build/$(LEVEL)/equiv/in/ref.findings -o build/$(LEVEL)/equiv/in/ref.v $(RTL) 2> build/$(LEVEL)/equiv/ref.log
	python3 tools/equiv_job.py --top $(LEVEL) --netlist $(NETLIST) --stages build/$(LEVEL)/syn/stages \
	    --folder build/$(LEVEL)/equiv $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(CLOCKS)) \
	    --remove-port scan_out --constant scan_en=0 --constant test_mode=0 --wall 3600
	cd $$(realpath build/$(LEVEL)/equiv) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -40 eqcheck.log; exit 1; }
	grep -h "Verdict" build/$(LEVEL)/equiv/eqcheck.log
