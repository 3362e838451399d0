# ==============================================================================
# config.mk
# Layout flow settings of the RLM engine
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = rlm_top
export DESIGN_NICKNAME = rlm
export PLATFORM        = sky130hd

# ------------------------------------------------------------------------------
# Netlist, constraints and macros
# ------------------------------------------------------------------------------

# The SRAM timing views are synthesis's copies without the address slew limit
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_DIR ?= $(PROJECT_ROOT)/build/synth/lib

export SDC_FILE        ?= $(PROJECT_ROOT)/build/synth/rlm_top.sdc
# The abstracts are run-time copies with gate areas on the inputs (sram_lef.tcl)
SRAM_LEF_DIR           ?= $(PROJECT_ROOT)/build/flow/lef
export ADDITIONAL_LEFS  = $(SRAM_LEF_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                          $(SRAM_LEF_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_GDS   = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                          $(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
export ADDITIONAL_LIBS  = $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                          $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Slow corner for setup and electrical repair, fast corner for hold
LIB_DIR               = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Placed cell area in um2 that sizes the outline, fixed at the RTL freeze
# from the placement of run arr3. Empty takes the netlist and scan flop
# area times the growth through placement and repair that the trial
# placement measured.
export FLOORPLAN_CELL_AREA     ?= 976000
export FLOORPLAN_PLACED_GROWTH  = 1.36
export FLOORPLAN_UTILIZATION    = 0.56
export FLOORPLAN_ASPECT         = 1.5

# Macro arrangement, judged at global route in runs p4a and p5a
#   4  rows flush with both core edges, B8 over the element store at the west
#      edge with their port-0 edges facing two strips, FIFO east of the gap
#   5  as 4, with B8 and the element store side by side in the band middle
export MACRO_ARRANGEMENT ?= 4

# Arrangement in um. The pixel gap takes what the rows leave, and
# PIXEL_GAP is its least width, which the outline must allow.
export CORE_MARGIN_MIN   = 15
export PIXEL_GAP         = 80
export PAIR_CHANNEL      = 20
export SIDE_CHANNEL      = 10
export WIDE_CHANNEL      = 30
export FIFO_CHANNEL      = 50
export FIFO_EAST_CHANNEL = 20
export SRAM_TOP_PITCH    = 6.9
export SRAM_TOP_OFFSET   = 0.8

# Rows kept clear of each macro, side and top. The halos are made by cutting
# rows, so the macro placer, which only meets fixed macros, adds no blockages.
export MACRO_ROW_HALO   = 10 5.44
export MACRO_PLACE_HALO = 0 0

# Placement density in percent asked for in the pixel gaps, the FIFO strips,
# the FIFO middle channel and the strips beside B8 and the element store
# (plan, section 9.5)
export PIXEL_GAP_DENSITY   ?= 8
export FIFO_STRIP_DENSITY  ?= 6
export FIFO_MIDDLE_DENSITY ?= 20
export WEST_STRIP_DENSITY  ?= 40

# Share of the height beside the west stack that the strip of B8 takes
export B8_STRIP_SHARE ?= 0.56

# Spacing of the west ports in met3 tracks
export WEST_PIN_TRACKS = 2


export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/read_registers.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/detail_place.tcl

export PLACE_DENSITY          = 0.64

# Span in um of the lowest nets of the scan enable and core reset trees,
# doubled at each level, and the buffers that the core reset tree leaves on
# its root net
export SIGNAL_TREE_SPAN      = 100
export SCAN_ENABLE_TREE_SPAN = 200
export SIGNAL_TREE_FANOUT    = 24
export CORE_RESET_TOP_LOADS  = 1

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clock pins are held off the tree and joined to their read
# registers after it. Timing is repaired in the same hook, once the
# constraints have been read again with the arrivals of the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE        = $(SDC_FILE)
export SHIFT_SDC_FILE         = $(PROJECT_ROOT)/constraints/rlm_shift.sdc

# Buffer beside each SRAM clock pin
export SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_4

# Leaf clusters of up to 32 registers within 100 um. The root at the west
# edge must reach the east end 2.9 mm away, so the insertion is set by that
# wire: the stock settings gave 12 to 16 levels and 2.9 to 3.0 ns at the
# slow corner, stronger cells or longer buffer distances gave more, and
# these clusters gave 11 to 13 levels, 2.7 to 2.9 ns and 5 % less clock wire
# (trials on the placement of run p4a).
export CTS_ARGS = -sink_clustering_size 32 -sink_clustering_max_diameter 100

# Hold is repaired at the fast corner with this much to spare
export HOLD_SLACK_MARGIN = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Electrical repair keeps this many percent below the slew and capacitance
# limits, since detailed routing and the antenna diodes lengthen some nets
# after the last repair (700 pins over in run s3e)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl

# Cells further than this in um from the box of their nets' other pins are
# moved back after the repairs on the global routes (far_cells.tcl). Placed
# for wire length, a cell lies inside that box, so only cells that
# legalization sent away are caught.
export FAR_CELL_DISTANCE = 100

# Spacing in um of the buffers that carry the core reset to the gates of
# output ports (port_gates.tcl)
export PORT_CHAIN_STEP = 450

export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Global routing goes on with overflow, and the detailed router is judged by
# its own violations. The route gate lists the overflow of the full route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
                           -allow_congestion
