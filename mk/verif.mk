# Four-state reset simulation of the top, both revisions (Icarus)

.PHONY: four-state
four-state:
	python3 scripts/four_state_sim.py --revision both --build build/verif/four_state

# clk_axi gate enables of the top and the banks, one revision (Icarus)
# AXI_PHASE_RTL names the tree whose rtl/ is simulated, so that a modified copy can be run.
AXI_PHASE_RTL ?= .
AXI_PHASE_SEED ?= 1
AXI_PHASE_BUILD = build/verif/axi_phase/$(VARIANT)
AXI_PHASE_FILES = rtl/macros/fakeram_256x64.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eresma_btb_$(VARIANT).json"))["files"]))')

# Icarus 13 cannot read the bank queue, so Yosys writes the RTL out as plain Verilog first, with
# the kit's clock gate as a black box that the four-state model replaces.
.PHONY: axi-phase-check
axi-phase-check:
	rm -rf $(AXI_PHASE_BUILD)
	mkdir -p $(AXI_PHASE_BUILD)
	yosys -q -l $(AXI_PHASE_BUILD)/yosys.log -p "read_verilog -lib tb/four_state/icgx1_model.v; \
		read_slang --keep-hierarchy $(addprefix $(AXI_PHASE_RTL)/,$(AXI_PHASE_FILES)) --top eresma_btb; \
		hierarchy -top eresma_btb; proc; memory_collect; write_verilog -noattr $(AXI_PHASE_BUILD)/eresma_btb.v"
	iverilog -g2012 -o $(AXI_PHASE_BUILD)/axi_phase.vvp -s axi_phase_tb $(AXI_PHASE_BUILD)/eresma_btb.v \
		tb/four_state/icgx1_model.v scripts/axi_phase_tb.sv
	for start in unknown random; do \
		vvp -n $(AXI_PHASE_BUILD)/axi_phase.vvp +seed=$(AXI_PHASE_SEED) $$(test $$start = random && echo +random_start) \
			> $(AXI_PHASE_BUILD)/$$start.log 2>&1; \
		status=$$?; \
		cat $(AXI_PHASE_BUILD)/$$start.log; \
		test $$status -eq 0 && grep -q '^AXI-PHASE PASS' $(AXI_PHASE_BUILD)/$$start.log || exit 1; \
	done
