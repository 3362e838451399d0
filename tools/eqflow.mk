# ============================================================================
# eqflow.mk
# Equivalence of the last layout netlist with the RTL
# ============================================================================

EQ_FLOW_DIR     := $(EQ_DIR)/flow
EQ_FLOW_BAD_DIR := $(EQ_DIR)/flow-bad
EQ_FLOW_BUDGET  ?= 900

# The last stage that the flow reached. A later stage's database that is
# older than the one before it is left over from an earlier run and ends the
# search, since the flow cleans only the stages that it runs again.
EQ_FLOW_STAGES  := 3_place 4_cts 5_route 6_final
EQ_FLOW_DB       = $(shell for stage in $(EQ_FLOW_STAGES); do \
                     file=$(PNR_RESULTS)/$$stage.odb; \
                     [ -f $$file ] || break; \
                     [ -z "$$last" ] || [ ! $$file -ot $$last ] || break; \
                     last=$$file; \
                   done; echo $$last)

EQ_FLOW_LIBS    := $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                   $(foreach name,$(SRAM_NAMES),$(SKY130_REF)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
EQ_FLOW_PORTS   := scan_out

# Flops whose data inputs the bad copy swaps
EQ_FLOW_SWAP    := u_pixel_pipe/stage1[0] u_pixel_pipe/stage1[1]

.PHONY: eq-flow eq-flow-bad

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# The layout is flat, so the wrappers are no longer modules. The reference
# keeps their RTL and meets the same SRAM macros, clock gates and clock mux
# cells as the layout. The macros have no function in their Liberty and are
# compared at their pins, the gate and mux cells by their function.
# The database is never a prerequisite, so that this never starts the flow.
# $(1) work folder
define EQ_FLOW_PREPARE
	@test -n "$(EQ_FLOW_DB)" || { echo "No layout database of $(EQ_FLOW_STAGES) in $(PNR_RESULTS)"; exit 1; }
	@echo "Layout database $(EQ_FLOW_DB)"
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top rlm_top $(EQ_FLOW_LIBS:%=--lib %) --all-boxes \
	  $(EQ_FLOW_PORTS:%=--remove-port %) -f rtl/files_sky130.f \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	EQ_LAYOUT_DB=$(EQ_FLOW_DB) EQ_LAYOUT_NETLIST=$(1)/layout.v \
	  $(PNR_EXE) -exit -no_splash -threads $(EQ_THREADS) tools/eqcheck/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
	grep 'left out' $(1)/netlist.log || true
	tclsh tools/eqcheck/prepare_flow.tcl $(1) $(1)/layout.v "$(EQ_FLOW_PORTS)" \
	  $(EQ_FLOW_BUDGET) $(EQ_THREADS) $(EQ_FLOW_LIBS)
endef

# $(1) work folder
define EQ_FLOW_CHECK
	cd "$$(readlink -f $(1))" && \
	  timeout $$(( $(EQ_FLOW_BUDGET) + 300 )) eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -v 'search is at work' run.log | tail -n 5; echo "eqcheck exit $$status"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Only exit code 0 passes
eq-flow:
	$(call EQ_FLOW_PREPARE,$(EQ_FLOW_DIR))
	$(call EQ_FLOW_CHECK,$(EQ_FLOW_DIR)); exit $$status

# The check must find the swapped flop inputs. Code 1 is a difference, and
# any other code, a pass or no answer included, fails this target.
eq-flow-bad:
	$(call EQ_FLOW_PREPARE,$(EQ_FLOW_BAD_DIR))
	tclsh tests/cases/netlist_flop_swap.tcl $(EQ_FLOW_BAD_DIR)/in/net.v \
	  $(EQ_FLOW_BAD_DIR)/in/net.v '$(word 1,$(EQ_FLOW_SWAP))' '$(word 2,$(EQ_FLOW_SWAP))'
	$(call EQ_FLOW_CHECK,$(EQ_FLOW_BAD_DIR)); \
	  if [ $$status -ne 1 ]; then echo "The check did not find the swapped flop inputs"; exit 1; fi
