# ============================================================================
# scan.mk
# Scan shift and reset simulations of the layout netlist
# ============================================================================

SCAN_DIR         := $(BUILD)/scan
SCAN_THREADS     ?= 3
SCAN_SEED        ?= 1
SCAN_LIMIT_S     ?= 900

# The last layout database, as for the equivalence check, and the log of
# the placement stage that stitched its chains
SCAN_DB          ?= $(EQ_FLOW_DB)
SCAN_STITCH_LOG  ?= $(subst /results/,/logs/,$(dir $(SCAN_DB)))3_1_place_gp_skip_io.log

SCAN_CELL_MODELS := $(SKY130_REF)/sky130_fd_sc_hd/verilog
SCAN_SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
                    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# Bad inputs: two scan inputs of chain 3 swapped, the scan enable of one
# flop of chain 5 tied low, and the reset of the bridge state cut
SCAN_BAD_SWAP    := 3 100 300
SCAN_BAD_ENABLE  := 5 200
XPROP_BAD_FLOP   := u_ahb_bridge/state[0]

.PHONY: scan-shift scan-shift-bad xprop xprop-bad

# ----------------------------------------------------------------------------
# Netlist and simulation
# ----------------------------------------------------------------------------

# The database is never a prerequisite, so that this never starts the flow
# $(1) work folder
define SCAN_NETLIST
	@test -n "$(SCAN_DB)" || { echo "No layout database: set SCAN_DB or run the flow"; exit 1; }
	@test -f "$(SCAN_DB)" || { echo "Layout database $(SCAN_DB) not found"; exit 1; }
	@echo "Layout database $(SCAN_DB)"
	rm -rf $(1)
	mkdir -p $(1)
	EQ_LAYOUT_DB=$(SCAN_DB) EQ_LAYOUT_NETLIST=$(1)/layout.v \
	  $(PNR_EXE) -exit -no_splash -threads $(SCAN_THREADS) tools/eqcheck/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
endef

# The kit's functional models delay only flops and latches, by UNIT_DELAY.
# At 0.1 ns every clock tree settles before a flop output moves, so that
# clock skew counted in delta cycles cannot race the data.
# $(1) work folder with layout.v, $(2) testbench
define SCAN_SIM_FILES
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#0.1' +incdir+$(abspath $(1)) \
	  $(SCAN_CELL_MODELS)/primitives.v $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(abspath $(SCAN_SRAM_MODELS) $(1)/layout.v $(2)) > $(1)/sim.f
endef

# The kit's models raise hundreds of port warnings, which the summary skips
# $(1) work folder, $(2) top module
define SCAN_SIM
	( cd $(1) && timeout $(SCAN_LIMIT_S) poppy sim -f sim.f --top $(2) --seed $(SCAN_SEED) \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > sim.log 2>&1 ); \
	  echo $$? > $(1)/sim.status
	grep -v ': warning: \|^poppy: warning' $(1)/sim.log | tail -n 24
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced first and the shift runs on what the trace found,
# also when the trace failed, so that one run shows every fault.
# $(1) work folder with layout.v
define SCAN_SHIFT_RUN
	tclsh tb/scan/scan_chains.tcl $(1)/layout.v "$(SCAN_STITCH_LOG)" rtl/files_sky130.f $(1) \
	  > $(1)/chains.log 2>&1; echo $$? > $(1)/chains.status
	cat $(1)/chains.log
	$(call SCAN_SIM_FILES,$(1),tb/scan/rlm_scan_tb.sv)
	$(call SCAN_SIM,$(1),rlm_scan_tb)
endef

# $(1) work folder
SCAN_SHIFT_PASSED = [ "$$(cat $(1)/chains.status)" = 0 ] && [ "$$(cat $(1)/sim.status)" = 0 ] \
                    && grep -q 'SCAN SHIFT PASS' $(1)/sim.log

# $(1) chain report, $(2) chain, $(3) position
SCAN_FLOP = $$(awk '$$1 == "flop" && $$2 == $(2) && $$3 == $(3) { print $$5 }' $(1))

scan-shift:
	$(call SCAN_NETLIST,$(SCAN_DIR)/shift)
	$(call SCAN_SHIFT_RUN,$(SCAN_DIR)/shift)
	$(call SCAN_SHIFT_PASSED,$(SCAN_DIR)/shift)

# The trace must find the loop that the swap makes, and the shift must find
# the flop that captures its data input instead of the chain.
scan-shift-bad:
	$(call SCAN_NETLIST,$(SCAN_DIR)/shift-bad)
	tclsh tb/scan/scan_chains.tcl $(SCAN_DIR)/shift-bad/layout.v "$(SCAN_STITCH_LOG)" \
	  rtl/files_sky130.f $(SCAN_DIR)/shift-bad > $(SCAN_DIR)/shift-bad/chains.log 2>&1 \
	  || { grep '^FAIL' $(SCAN_DIR)/shift-bad/chains.log; echo "The unchanged netlist fails its trace"; exit 1; }
	mkdir -p $(SCAN_DIR)/shift-bad/swap $(SCAN_DIR)/shift-bad/enable
	tclsh tests/cases/netlist_scan_swap.tcl $(SCAN_DIR)/shift-bad/layout.v $(SCAN_DIR)/shift-bad/swap/layout.v \
	  "$(call SCAN_FLOP,$(SCAN_DIR)/shift-bad/chains.rpt,$(word 1,$(SCAN_BAD_SWAP)),$(word 2,$(SCAN_BAD_SWAP)))" \
	  "$(call SCAN_FLOP,$(SCAN_DIR)/shift-bad/chains.rpt,$(word 1,$(SCAN_BAD_SWAP)),$(word 3,$(SCAN_BAD_SWAP)))"
	$(call SCAN_SHIFT_RUN,$(SCAN_DIR)/shift-bad/swap)
	if $(call SCAN_SHIFT_PASSED,$(SCAN_DIR)/shift-bad/swap); then \
	  echo "The scan check passed two swapped scan inputs"; exit 1; fi
	grep -q '^FAIL .* scan flops are on no chain' $(SCAN_DIR)/shift-bad/swap/chains.log
	tclsh tests/cases/netlist_pin_tie.tcl $(SCAN_DIR)/shift-bad/layout.v $(SCAN_DIR)/shift-bad/enable/layout.v \
	  "$(call SCAN_FLOP,$(SCAN_DIR)/shift-bad/chains.rpt,$(word 1,$(SCAN_BAD_ENABLE)),$(word 2,$(SCAN_BAD_ENABLE)))" SCE 0
	$(call SCAN_SHIFT_RUN,$(SCAN_DIR)/shift-bad/enable)
	if $(call SCAN_SHIFT_PASSED,$(SCAN_DIR)/shift-bad/enable); then \
	  echo "The scan check passed a flop without scan enable"; exit 1; fi
	grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/shift-bad/enable/sim.log

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# $(1) work folder
XPROP_PASSED = [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q 'XPROP PASS' $(1)/sim.log

xprop:
	$(call SCAN_NETLIST,$(SCAN_DIR)/xprop)
	$(call SCAN_SIM_FILES,$(SCAN_DIR)/xprop,tb/xprop/rlm_xprop_tb.sv)
	$(call SCAN_SIM,$(SCAN_DIR)/xprop,rlm_xprop_tb)
	$(call XPROP_PASSED,$(SCAN_DIR)/xprop)

# The bridge state keeps its unknown start value, so ahb_readyout stays unknown
xprop-bad:
	$(call SCAN_NETLIST,$(SCAN_DIR)/xprop-bad/good)
	mkdir -p $(SCAN_DIR)/xprop-bad
	tclsh tests/cases/netlist_pin_tie.tcl $(SCAN_DIR)/xprop-bad/good/layout.v $(SCAN_DIR)/xprop-bad/layout.v \
	  '$(XPROP_BAD_FLOP)' RESET_B 1
	$(call SCAN_SIM_FILES,$(SCAN_DIR)/xprop-bad,tb/xprop/rlm_xprop_tb.sv)
	$(call SCAN_SIM,$(SCAN_DIR)/xprop-bad,rlm_xprop_tb)
	if $(call XPROP_PASSED,$(SCAN_DIR)/xprop-bad); then \
	  echo "The reset check passed a flop without reset"; exit 1; fi
	grep -q '^FAIL .*ahb_readyout is x' $(SCAN_DIR)/xprop-bad/sim.log
