# ==============================================================================
# flow.mk
# Floorplan, placement and layout check targets
# ==============================================================================

LAYOUT_DIR   := $(abspath $(BUILD))/flow
OPENROAD     ?= openroad
PDK_ROOT     ?= /opt/pdk

PLATFORM_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef
SRAM_LEF      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
LAYOUT_LEFS   = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
                $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
                $(SRAM_LEF)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                $(SRAM_LEF)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# ------------------------------------------------------------------------------
# SRAM abstracts
# ------------------------------------------------------------------------------

SRAM_NAMES_LAYOUT = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_COPIES   = $(SRAM_NAMES_LAYOUT:%=$(LAYOUT_DIR)/lef/%.lef)

$(LAYOUT_DIR)/lef/%.lef: $(SRAM_LEF)/%.lef flow/sram_lef.tcl
	mkdir -p $(dir $@)
	tclsh flow/sram_lef.tcl $< $@

# The database keeps the abstracts that it was first read with
$(PNR_RESULTS)/1_2_yosys.v: $(SRAM_LEF_COPIES)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The hook scripts are no prerequisites inside the flow, so a stage whose
# scripts changed is cleaned and run again from its start.
FLOORPLAN_SCRIPTS = flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/pins.tcl flow/reset_region.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/config.mk flow/scan_stitch.tcl flow/signal_trees.tcl flow/fifo_zones.tcl \
                    flow/read_registers.tcl flow/pixel_stages.tcl flow/detail_place.tcl
PLACE_STAGES      = 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place
CTS_SCRIPTS       = flow/config.mk flow/cts_prepare.tcl flow/cts_finish.tcl
ROUTE_SCRIPTS     = flow/config.mk flow/global_route.tcl flow/port_gates.tcl flow/fifo_zones.tcl \
                    flow/antenna.tcl flow/port_buffers.tcl flow/far_cells.tcl

.PHONY: floorplan place congestion cts cts-congestion grt route final

floorplan: $(PNR_RESULTS)/2_floorplan.def

place: $(PLACE_STAGES:%=$(PNR_RESULTS)/%.def)

cts: $(PNR_RESULTS)/4_cts.def

grt: $(PNR_RESULTS)/5_1_grt.odb

route: $(PNR_RESULTS)/5_route.def

final: $(PNR_RESULTS)/6_final.gds

# Global route of the placement, to judge the floorplan by its overflow
congestion: $(PNR_RESULTS)/3_place.congestion.log
	sed -n '/Final congestion report/,/Total wirelength/p' $<

# The same after the clock tree and its repair
cts-congestion: $(PNR_RESULTS)/4_cts.congestion.log
	sed -n '/Final congestion report/,/Total wirelength/p' $<

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_INPUTS) $(FLOORPLAN_SCRIPTS)
	$(PNR_FLOW) clean_floorplan
	$(PNR_FLOW) floorplan

$(PLACE_STAGES:%=$(PNR_RESULTS)/%.odb) &: $(PNR_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(PNR_FLOW) clean_place
	$(PNR_FLOW) place

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(PNR_FLOW) clean_cts
	$(PNR_FLOW) cts

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(PNR_FLOW) clean_route
	$(PNR_FLOW) grt

# The repair after detailed routing runs inside the routing stage
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(ROUTE_HOOKS) flow/detail_route.tcl
	rm -f $(PNR_RESULTS)/5_2_route.odb
	$(PNR_FLOW) route

$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/5_route.odb $(SRAM_LEF_COPIES)
	$(PNR_FLOW) clean_finish
	$(PNR_FLOW) finish

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

LAYOUT_TOOL = LAYOUT_LEFS="$(LAYOUT_LEFS)" $(OPENROAD) -exit -no_splash
PLACED_DEF  = $(PNR_RESULTS)/3_place.def

# These read the last placement as it is and never start the flow
.PHONY: check-layout check-layout-bad layout-picture routed-picture congestion-picture

check-layout:
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PENDING=signoff/pending $(LAYOUT_TOOL) scripts/check_layout.tcl

# The check must fail on a pixel input moved to the west edge, on a
# placement with B8 turned and a register in a routing channel, on the placed
# layout against an open-item list that gives a utilization nearer the
# target, and on a placement with the field packed beyond the density that
# the list gives
check-layout-bad:
	mkdir -p $(LAYOUT_DIR)
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_BAD_DEF=$(LAYOUT_DIR)/pin_west.def \
	  $(LAYOUT_TOOL) tests/cases/layout_pin_west.tcl
	if LAYOUT_DEF=$(LAYOUT_DIR)/pin_west.def $(LAYOUT_TOOL) scripts/check_layout.tcl \
	  > $(LAYOUT_DIR)/check_layout_bad.log 2>&1; then \
	  echo "The layout check passed a pin on the wrong edge"; exit 1; fi
	grep '^FAIL' $(LAYOUT_DIR)/check_layout_bad.log
	grep -q '^FAIL pin side pix_in' $(LAYOUT_DIR)/check_layout_bad.log
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_BAD_DEF=$(LAYOUT_DIR)/macro_turned.def \
	  $(LAYOUT_TOOL) tests/cases/layout_macro_turned.tcl
	if LAYOUT_DEF=$(LAYOUT_DIR)/macro_turned.def $(LAYOUT_TOOL) scripts/check_layout.tcl \
	  > $(LAYOUT_DIR)/check_layout_macro.log 2>&1; then \
	  echo "The layout check passed a turned macro and a cell in a channel"; exit 1; fi
	grep '^FAIL' $(LAYOUT_DIR)/check_layout_macro.log
	grep -q '^FAIL orientation' $(LAYOUT_DIR)/check_layout_macro.log
	grep -q '^FAIL keep-outs' $(LAYOUT_DIR)/check_layout_macro.log
	printf '%s\n' 'layout-utilization  55.9 % closer to the target than the layout' \
	  'layout-density-band  76.0 % below the packed field' > $(LAYOUT_DIR)/pending_bad
	if LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PENDING=$(LAYOUT_DIR)/pending_bad $(LAYOUT_TOOL) \
	  scripts/check_layout.tcl > $(LAYOUT_DIR)/check_layout_listed.log 2>&1; then \
	  echo "The layout check passed a utilization beyond the listed figure"; exit 1; fi
	grep '^FAIL' $(LAYOUT_DIR)/check_layout_listed.log
	grep -q '^FAIL utilization' $(LAYOUT_DIR)/check_layout_listed.log
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_BAD_DEF=$(LAYOUT_DIR)/dense_field.def \
	  $(LAYOUT_TOOL) tests/cases/layout_dense_field.tcl
	if LAYOUT_DEF=$(LAYOUT_DIR)/dense_field.def LAYOUT_PENDING=$(LAYOUT_DIR)/pending_bad $(LAYOUT_TOOL) \
	  scripts/check_layout.tcl > $(LAYOUT_DIR)/check_layout_dense.log 2>&1; then \
	  echo "The layout check passed a field density beyond the listed figure"; exit 1; fi
	grep '^FAIL' $(LAYOUT_DIR)/check_layout_dense.log
	grep -q '^FAIL density .* in the field' $(LAYOUT_DIR)/check_layout_dense.log

layout-picture:
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PICTURE=$(LAYOUT_DIR)/rlm_placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_TOOL) flow/picture.tcl

routed-picture:
	LAYOUT_DEF=$(PNR_RESULTS)/6_final.def LAYOUT_PICTURE=$(LAYOUT_DIR)/rlm_routed.png \
	  LAYOUT_ROUTED=1 QT_QPA_PLATFORM=offscreen $(LAYOUT_TOOL) flow/picture.tcl

# Overflow of the last global route over the macros of the clock tree stage
congestion-picture:
	tclsh scripts/congestion_map.tcl $(PNR_WORK)/reports/sky130hd/rlm/$(PNR_VARIANT)/congestion.rpt \
	  $(PNR_RESULTS)/4_cts.def doc/rlm_congestion.png
