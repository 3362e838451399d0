# ==============================================================================
# pnr.mk
# Place and route with laypnr in OpenROAD-flow-scripts
# ==============================================================================

PNR_EXE      ?= /usr/local/bin/laypnr
FLOW_HOME    ?= /opt/orfs/flow
PNR_THREADS  ?= 4

PNR_CONFIG   := $(abspath flow/config.mk)
PNR_WORK     := $(abspath $(BUILD))/flow
PNR_VARIANT  ?= base
PNR_RESULTS  := $(PNR_WORK)/results/sky130hd/rlm/$(PNR_VARIANT)
PNR_LOGS     := $(PNR_WORK)/logs/sky130hd/rlm/$(PNR_VARIANT)

SYNTH_NETLIST ?= $(BUILD)/synth/rlm_top.v
SYNTH_SDC     ?= $(BUILD)/synth/rlm_top.sdc

# Seed of global placement for repeated trials, the tool's own when empty
PLACE_SEED    ?=

# Repair rounds on the extracted routed layout, and the hold margin in ns
# that they keep at the fast corner, whose wires they read at the slow
# corner's extraction
ROUTE_ECO_ROUNDS      ?= 3
ROUTE_ECO_HOLD_MARGIN ?= 0.1
ROUTE_HOOKS            = tools/route_eco.tcl flow/sram_pin_reroute.tcl

# ------------------------------------------------------------------------------
# Flow call
# ------------------------------------------------------------------------------

# The netlist and constraints are copied in by the rule below, and -o keeps
# the flow from running its own synthesis on every call.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(PNR_VARIANT) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(SYNTH_SDC)) \
  $(if $(PLACE_SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(PLACE_SEED)") \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_eco.tcl) \
  ROUTE_ECO_ROUNDS=$(ROUTE_ECO_ROUNDS) ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# With -o the flow no longer sees a new netlist, so its database goes too
$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(PNR_RESULTS)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb $(PNR_RESULTS)/1_synth.sdc

$(PNR_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(PNR_RESULTS)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb $(PNR_RESULTS)/1_synth.sdc

PNR_INPUTS = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Database to DEF
# ------------------------------------------------------------------------------

# The open tools cannot read this database, so each stage is also written as DEF
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	echo 'read_db $<' > $@.tcl
	echo 'write_def $@' >> $@.tcl
	$(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $@.tcl > $(PNR_LOGS)/$*.def.log 2>&1
	rm -f $@.tcl

# ------------------------------------------------------------------------------
# Global route estimate
# ------------------------------------------------------------------------------

$(PNR_RESULTS)/%.congestion.log: $(PNR_RESULTS)/%.odb flow/congestion.tcl flow/global_route.tcl
	LAYOUT_ODB=$< LAYOUT_CONGESTION=$(PNR_RESULTS)/$*.congestion.rpt \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) flow/congestion.tcl > $@.tmp 2>&1
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Wire parasitics of the estimates
# ------------------------------------------------------------------------------

RC_RUN   ?= $(PNR_VARIANT)
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane

.PHONY: correlate-rc

# Fits the wire parasitics of the estimates to the kit's extraction of run
# RC_RUN's routed layout, by layer and per um of Steiner length, and writes
# them as set_layer_rc and set_wire_rc commands. The slow corner's signal
# wire is the estimate that synthesis takes (SKY130_WIRE_RC). The database is
# no prerequisite, so that this never starts the flow.
correlate-rc:
	RC_DB=$(PNR_WORK)/results/sky130hd/rlm/$(RC_RUN)/6_final.odb \
	  RC_SDC=$(PNR_WORK)/results/sky130hd/rlm/$(RC_RUN)/6_final.sdc \
	  RC_LIBERTY="$(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	  RC_CORNERS="slow $(RC_RULES)/rules.openrcx.sky130A.max.calibre fast $(RC_RULES)/rules.openrcx.sky130A.min.calibre" \
	  RC_OUTPUT=$(PNR_WORK)/rc/layer_rc.tcl RC_RUN=$(RC_RUN) RC_WORK=$(PNR_WORK)/rc \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) scripts/correlate_rc.tcl

# ------------------------------------------------------------------------------
# Wiring of the routed layout
# ------------------------------------------------------------------------------

.PHONY: route-wiring route-wiring-bad

# The database is no prerequisite, so that the check never starts the flow
route-wiring:
	LAYOUT_ODB=$(PNR_RESULTS)/5_route.odb \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) scripts/check_wiring.tcl

# The check must fail once the wire of one input net is taken away
route-wiring-bad:
	if LAYOUT_ODB=$(PNR_RESULTS)/5_route.odb LAYOUT_CUT_NET=rin_valid \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) scripts/check_wiring.tcl \
	  > $(PNR_WORK)/route_wiring_bad.log 2>&1; then \
	  echo "The wiring check passed a net without wire"; exit 1; fi
	grep -q '^unrouted rin_valid$$' $(PNR_WORK)/route_wiring_bad.log
	tail -n 2 $(PNR_WORK)/route_wiring_bad.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_DIR     := $(abspath $(BUILD))/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SRAMS   := $(abspath $(BUILD))/synth/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                   $(abspath $(BUILD))/synth/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: handoff

# The views are written from the constraints after the tree without the
# driving cells, which name the slow library. The routed database is no
# prerequisite, so that this never starts the flow: run make final first.
handoff:
	test -f $(PNR_RESULTS)/6_final.gds || { echo "No routed layout in $(PNR_RESULTS)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_RESULTS)/6_final.gds $(HANDOFF_DIR)/rlm_top.gds
	cp $(PNR_RESULTS)/6_final.spef $(HANDOFF_DIR)/rlm_top.spef
	grep -v '^set_driving_cell' $(PNR_RESULTS)/6_final.sdc > $(HANDOFF_DIR)/rlm_top_views.sdc
	mkdir -p $(HANDOFF_DIR)/constraints
	cp constraints/rlm_common.sdc constraints/rlm_func.sdc constraints/rlm_shift.sdc $(HANDOFF_DIR)/constraints/
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  extra=""; \
	  if [ $$corner = ss_100C_1v60 ]; then \
	    extra="HANDOFF_LEF=$(HANDOFF_DIR)/rlm_top.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/rlm_top.v"; \
	  fi; \
	  env $$extra HANDOFF_CORNER=$$corner \
	    HANDOFF_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(HANDOFF_SRAMS)" \
	    HANDOFF_ODB=$(PNR_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_DIR)/rlm_top_views.sdc \
	    HANDOFF_SPEF=$(PNR_RESULTS)/6_final.spef HANDOFF_LIBERTY=$(HANDOFF_DIR)/rlm_top_$$corner.lib \
	    $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
