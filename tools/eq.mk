# ----------------------------------------------------------------------------
# eq.mk  eqcheck proof of the lane netlist against its RTL
# ----------------------------------------------------------------------------
# make eq-lane [EQ_LANE_NETLIST=placed netlist]

EQ_LANE_NETLIST ?= $(BUILD)/synth/lane/lane.v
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
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(EQ_LANE_DIR)/job.yaml
	cd $(EQ_LANE_DIR) && eqcheck --config job.yaml
