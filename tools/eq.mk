# ----------------------------------------------------------------------------
# eq.mk  eqcheck proof of the lane netlist against its RTL
# ----------------------------------------------------------------------------
# make eq-lane [EQ_LANE_NETLIST=placed netlist] [EQ_LANE_THREADS=4]

EQ_LANE_NETLIST ?= $(BUILD)/synth/lane/lane.v
EQ_LANE_THREADS ?= 4
# Every threshold flavour is read, since repair in layout may swap any cell.
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# eqcheck refuses a path through a symbolic link, and build/ is one.
EQ_LANE_DIR = $(realpath $(BUILD))/synth/lane/eq

.PHONY: eq-lane

# The reference and the netlist both lose scan_out, which the RTL ties low and
# the stitched layout drives from its chains. scan_en is held low, so the scan
# flops are compared in operation. The lane has three clocks, so the pulse and
# crossing guards are off, and its crossings are left to the sign-off check.
eq-lane: $(EQ_LANE_NETLIST)
	rm -rf $(EQ_LANE_DIR)
	mkdir -p $(EQ_LANE_DIR)/in
	gatesyn ref --top lane $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_LANE_DIR)/in/ref.v $(LANE_FILES) > $(EQ_LANE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_LANE_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py $(EQ_LANE_NETLIST) lane scan_out > $(EQ_LANE_DIR)/in/lane.v
	cp -r $(BUILD)/synth/lane/stages $(EQ_LANE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/lane.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: lane"; \
	  echo "verilog_design2_top: lane"; \
	  echo "liberty_files: [$$(echo $(EQ_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, rx_clk, tx_clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: $(EQ_LANE_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(EQ_LANE_DIR)/job.yaml
	cd $(EQ_LANE_DIR) && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Mutant proofs of the top
# ----------------------------------------------------------------------------
# make eq-mutants | eq-mutant-N [EQ_MUTANT_WALL=seconds] [EQ_MUTANT_BOXES=lane]
#                                [EQ_MUTANT_UNSET=coupled|chosen_after_reset]
#                                [EQ_MUTANT_SETTLE=each_clock]
# Mutant 0 is seen by the testbench, so make eq-mutant-0 has to fail.

EQ_MUTANTS       ?= 1 2 16 24
EQ_MUTANT_WALL   ?= 1200
EQ_MUTANT_BOXES  ?=
EQ_MUTANT_UNSET  ?= coupled
EQ_MUTANT_SETTLE ?=
EQ_MUTANT_DIR     = $(realpath $(BUILD))/eq/mutant
EQ_MUTANT_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_MUTANT_LIBS    = $(wildcard $(EQ_MUTANT_NLDM)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                    $(EQ_MUTANT_NLDM)/fakeregfile_128x64.lib
EQ_MUTANT_RESETS  = {core_rst_n: 0, 'rx_rst_n[0]': 0, 'rx_rst_n[1]': 0, 'rx_rst_n[2]': 0, \
                    'rx_rst_n[3]': 0, 'rx_rst_n[4]': 0, 'rx_rst_n[5]': 0, 'rx_rst_n[6]': 0, \
                    'rx_rst_n[7]': 0, tx_rst_n_a: 0, tx_rst_n_b: 0, hresetn: 0}
EQ_MUTANT_CLOCKS  = [core_clk, 'rx_clk[0]', 'rx_clk[1]', 'rx_clk[2]', 'rx_clk[3]', 'rx_clk[4]', \
                    'rx_clk[5]', 'rx_clk[6]', 'rx_clk[7]', tx_clk_a, tx_clk_b, hclk]

# Word cells that the reference may hold, renamed to Yosys's own cell types
EQ_WORD_CELLS = add sub mul neg eq ne lt le gt ge and or xor xnor not logic_and logic_or \
                logic_not reduce_and reduce_or reduce_xor reduce_xnor reduce_bool mux pmux bmux \
                shift shiftx shl shr sshl sshr dff adff sdff dffe adffe sdffe sdffce
EQ_WORD_TYPES = $(foreach cell,$(EQ_WORD_CELLS),chtype -map \$$$(cell) $$$(cell);)

.PHONY: eq-mutants

eq-mutants: $(addprefix eq-mutant-,$(EQ_MUTANTS))

# The golden and the mutant are both references of the flat top, lanes
# included, with the same copied hierarchy. The checker reads word cells only
# in the golden, so the mutant is lowered to gates, with its x values as 0.
# Both designs are compared from the end of a 16-cycle reset of every domain,
# with scan and test mode off. Every macro, and each module named in
# EQ_MUTANT_BOXES, is a box compared at its pins.
eq-mutant-%:
	rm -rf $(EQ_MUTANT_DIR)/$*
	mkdir -p $(EQ_MUTANT_DIR)/$*/in
	$(PYTHON) scripts/mutant_rtl.py designs/retimer.json $* $(EQ_MUTANT_DIR)/$*/golden --golden
	$(PYTHON) scripts/mutant_rtl.py designs/retimer.json $* $(EQ_MUTANT_DIR)/$*/mutant
	for design in golden mutant; do \
	  gatesyn ref --top retimer $(addprefix --lib ,$(EQ_MUTANT_LIBS)) --remove-port scan_out \
	    $(addprefix --blackbox ,$(EQ_MUTANT_BOXES)) \
	    -o $(EQ_MUTANT_DIR)/$*/$$design/ref.v -f $(EQ_MUTANT_DIR)/$*/$$design/files.f \
	    > $(EQ_MUTANT_DIR)/$*/$$design/ref.log 2>&1 \
	    || { tail -20 $(EQ_MUTANT_DIR)/$*/$$design/ref.log; exit 1; }; \
	done
	cp $(EQ_MUTANT_DIR)/$*/golden/ref.v $(EQ_MUTANT_DIR)/$*/in/golden.v
	cp $(EQ_MUTANT_DIR)/$*/golden/ref.v.boxes $(EQ_MUTANT_DIR)/$*/in/boxes.v
	yosys -q -l $(EQ_MUTANT_DIR)/$*/mutant/gates.log \
	  -p 'read_verilog $(EQ_MUTANT_DIR)/$*/mutant/ref.v; hierarchy -top retimer' \
	  -p '$(EQ_WORD_TYPES)' \
	  -p 'techmap; setundef -zero; opt_clean' \
	  -p 'write_verilog -noattr -noexpr $(EQ_MUTANT_DIR)/$*/in/mutant.v'
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes.v']"; \
	  echo "  - ['in/mutant.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: retimer"; \
	  echo "verilog_design2_top: retimer"; \
	  echo "liberty_files: [$$(echo $(EQ_MUTANT_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: reset"; \
	  echo "registers: free"; \
	  echo "reset: $(EQ_MUTANT_RESETS)"; \
	  echo "reset_cycles: 16"; \
	  echo "unset_registers: $(EQ_MUTANT_UNSET)"; \
	  $(if $(EQ_MUTANT_SETTLE),echo "settle_on: $(EQ_MUTANT_SETTLE)";) \
	  echo "clock: $(EQ_MUTANT_CLOCKS)"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "golden_x: free"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_MUTANT_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: trace.vcd"; \
	  echo "log_file: eq.log"; } > $(EQ_MUTANT_DIR)/$*/job.yaml
	cd $(EQ_MUTANT_DIR)/$* && eqcheck --config job.yaml
