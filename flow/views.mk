# ==============================================================================
# views.mk
# Checks of the hand-off views
# ==============================================================================

HANDOFF_DIR ?= $(abspath $(BUILD))/handoff
VIEWS_DIR   := $(abspath $(BUILD))/views

.PHONY: check-views check-views-bad

# Every check runs, and the target fails at the end if one of them failed
VIEW_CHECKS = status=0; \
  for check in $(1); do $(MAKE) --no-print-directory $$check || status=1; done; \
  exit $$status

check-views:
	$(call VIEW_CHECKS,check-view-lef check-view-timing check-view-netlist)

check-views-bad:
	$(call VIEW_CHECKS,check-view-lef-bad check-view-timing-bad check-view-netlist-bad)

# A missing view stops the check here, since nothing in this file builds one
$(HANDOFF_DIR)/%:
	@echo "FAIL hand-off view $@ is missing: run make handoff first"
	@exit 1

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

PYTHON_EXE    ?= python3
VIEW_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
VIEW_NOTES    := doc/integration.rst

.PHONY: check-view-lef check-view-lef-bad

VIEW_LEF_CHECK = VIEW_TECH_LEF=$(VIEW_TECH_LEF) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) \
                 scripts/check_view_lef.sh

check-view-lef: $(HANDOFF_DIR)/rlm_top.lef $(HANDOFF_DIR)/rlm_top.gds
	$(VIEW_LEF_CHECK) $(HANDOFF_DIR)/rlm_top.lef $(HANDOFF_DIR)/rlm_top.gds $(VIEW_NOTES) $(VIEWS_DIR)/lef

# A pixel input moved to met3 and the met4 obstruction left out must both be seen
check-view-lef-bad: $(HANDOFF_DIR)/rlm_top.lef $(HANDOFF_DIR)/rlm_top.gds
	mkdir -p $(VIEWS_DIR)/lef-bad
	tclsh tests/cases/view_lef_bad.tcl $(HANDOFF_DIR)/rlm_top.lef $(VIEWS_DIR)/lef-bad/rlm_top.lef
	if $(VIEW_LEF_CHECK) $(VIEWS_DIR)/lef-bad/rlm_top.lef $(HANDOFF_DIR)/rlm_top.gds $(VIEW_NOTES) \
	  $(VIEWS_DIR)/lef-bad > $(VIEWS_DIR)/lef-bad/check.log 2>&1; then \
	  echo "The abstract check passed a damaged abstract"; exit 1; fi
	grep '^FAIL' $(VIEWS_DIR)/lef-bad/check.log
	grep -q '^FAIL no obstruction on met4' $(VIEWS_DIR)/lef-bad/check.log
	grep -q '^FAIL pin pix_in\[37\] on met3 in the abstract, on met2 in the GDS' $(VIEWS_DIR)/lef-bad/check.log
	grep -q '^FAIL pin pix_in\[37\] is on met3, the notes give met2' $(VIEWS_DIR)/lef-bad/check.log

# ------------------------------------------------------------------------------
# Liberty views against flat timing
# ------------------------------------------------------------------------------

STA            ?= sta
VIEW_CORNERS   := $(HANDOFF_CORNERS)
VIEW_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_SRAM_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Liberty view against flat timing, in ps. A view lumps each input port net
# at its pin, which moves the arrival by up to half the net's R.C (21 ps on
# ahb_wdata[31], 453 ohm and 95 fF), and its tables hold three slews and four
# loads, whose interpolation was seen to differ by up to 10 ps.
VIEW_TOLERANCE_PS := 30

# The views' writer speeds up a gate on min paths, and slows it on max paths,
# where it takes several of its inputs to switch together, which flat timing
# does not. The path from ahb_write passes such a gate (u_ahb_bridge/_341_,
# a222oi_1, 0.15 ns faster at ss), so the view is pessimistic there by up to
# 172 ps at ss, 99 ps at tt and 43 ps at ff (run p8i). The min path from
# rout_ready passes such gates of the output buffer (nor2b_1, a22o_1), and
# the view was pessimistic there by 32 ps at ss in run p6o's layout and is
# within the tolerance in run p8i's. A pessimistic figure of these ports
# beyond the tolerance is reported, and an optimistic one still fails.
VIEW_PESSIMISTIC_PORTS := ahb_write rout_ready

.PHONY: check-view-timing check-view-timing-bad

VIEW_FLAT_TABLES := $(VIEW_CORNERS:%=$(VIEWS_DIR)/timing/flat_%.txt)
VIEW_SDC         := $(HANDOFF_DIR)/constraints/rlm_func.sdc

# The sign-off role picks the SRAM derate of the corner in the constraints
view_role = $(if $(findstring ss_,$(1)),slow,$(if $(findstring ff_,$(1)),fast,typical))

# One session a corner, all three at once on one thread each
$(VIEW_FLAT_TABLES) &: $(HANDOFF_DIR)/rlm_top.v $(HANDOFF_DIR)/rlm_top.spef $(VIEW_SDC) \
                       $(HANDOFF_DIR)/constraints/rlm_common.sdc scripts/check_view_timing.tcl
	test -n "$(VIEW_CORNERS)" || { echo "FAIL no hand-off corners"; exit 1; }
	mkdir -p $(VIEWS_DIR)/timing
	rm -f $(VIEW_FLAT_TABLES)
	pids=""; \
	$(foreach corner,$(VIEW_CORNERS), \
	  SIGNOFF_ROLE=$(call view_role,$(corner)) VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(VIEW_CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib $(VIEW_SRAM_LIBS)" \
	  VIEW_NETLIST=$(HANDOFF_DIR)/rlm_top.v VIEW_SPEF=$(HANDOFF_DIR)/rlm_top.spef VIEW_SDC=$(VIEW_SDC) \
	  VIEW_TABLE=$(VIEWS_DIR)/timing/flat_$(corner).txt \
	  $(STA) -no_splash -exit -threads 1 scripts/check_view_timing.tcl \
	  > $(VIEWS_DIR)/timing/flat_$(corner).log 2>&1 & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(VIEWS_DIR)/timing/flat_*.log; exit 1; fi

# view_model_check(corner, view, log)
define view_model_check
VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(2)" \
  VIEW_TOP=scripts/view_top.v VIEW_SDC=$(VIEW_SDC) \
  VIEW_TABLE=$(3:.log=.txt) VIEW_FLAT_TABLE=$(VIEWS_DIR)/timing/flat_$(1).txt \
  VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) VIEW_PESSIMISTIC_PORTS="$(VIEW_PESSIMISTIC_PORTS)" \
  $(STA) -no_splash -exit scripts/check_view_timing.tcl > $(3) 2>&1
endef

check-view-timing: $(VIEW_FLAT_TABLES) $(VIEW_CORNERS:%=$(HANDOFF_DIR)/rlm_top_%.lib)
	status=0; \
	$(foreach corner,$(VIEW_CORNERS), \
	  $(call view_model_check,$(corner),$(HANDOFF_DIR)/rlm_top_$(corner).lib,$(VIEWS_DIR)/timing/view_$(corner).log) \
	  || status=1; \
	  sed -n '/^Liberty view/,$$p' $(VIEWS_DIR)/timing/view_$(corner).log;) \
	exit $$status

# The fast corner's check must fail on the slow view under the fast name and
# on the fast view without the setup arc of rin_valid
VIEW_FAST := $(lastword $(VIEW_CORNERS))
VIEW_SLOW := $(firstword $(VIEW_CORNERS))

check-view-timing-bad: $(VIEWS_DIR)/timing/flat_$(VIEW_FAST).txt \
                       $(HANDOFF_DIR)/rlm_top_$(VIEW_FAST).lib $(HANDOFF_DIR)/rlm_top_$(VIEW_SLOW).lib
	mkdir -p $(VIEWS_DIR)/timing-bad
	tclsh tests/cases/view_liberty_bad.tcl slow $(HANDOFF_DIR)/rlm_top_$(VIEW_SLOW).lib \
	  $(VIEWS_DIR)/timing-bad/slow.lib rlm_top_$(VIEW_FAST)
	tclsh tests/cases/view_liberty_bad.tcl arc $(HANDOFF_DIR)/rlm_top_$(VIEW_FAST).lib \
	  $(VIEWS_DIR)/timing-bad/arc.lib
	if $(call view_model_check,$(VIEW_FAST),$(VIEWS_DIR)/timing-bad/slow.lib,$(VIEWS_DIR)/timing-bad/slow.log); then \
	  echo "The timing view check passed a slow view at the fast corner"; exit 1; fi
	if $(call view_model_check,$(VIEW_FAST),$(VIEWS_DIR)/timing-bad/arc.lib,$(VIEWS_DIR)/timing-bad/arc.log); then \
	  echo "The timing view check passed a view without an arc"; exit 1; fi
	tail -n 1 $(VIEWS_DIR)/timing-bad/slow.log $(VIEWS_DIR)/timing-bad/arc.log
	grep -q '^FAIL rout_valid slack_min_rise: view' $(VIEWS_DIR)/timing-bad/slow.log
	grep -q '^FAIL rin_valid slack_max_rise: view INF, flat .* (arc missing on one side)' $(VIEWS_DIR)/timing-bad/arc.log

# ------------------------------------------------------------------------------
# Netlist with parasitics and constraints
# ------------------------------------------------------------------------------

.PHONY: check-view-netlist check-view-netlist-bad

VIEW_NETLIST_CHECK = VIEW_LIBS="$(VIEW_CELL_LIBS)/sky130_fd_sc_hd__$(VIEW_SLOW).lib $(VIEW_SRAM_LIBS)" \
                     VIEW_NETLIST=$(HANDOFF_DIR)/rlm_top.v $(STA) -no_splash -exit -threads 1 \
                     scripts/check_view_netlist.tcl

# The parasitics and both modes at once, each in a session of its own
define view_netlist_runs
mkdir -p $(1); \
pids=""; \
VIEW_SPEF=$(2) $(VIEW_NETLIST_CHECK) > $(1)/spef.log 2>&1 & pids="$$pids $$!"; \
$(foreach mode,func shift, \
  VIEW_SDC=$(3)/rlm_$(mode).sdc $(VIEW_NETLIST_CHECK) > $(1)/sdc_$(mode).log 2>&1 & pids="$$pids $$!";) \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
grep -h -v '^Warning 198' $(1)/spef.log $(1)/sdc_func.log $(1)/sdc_shift.log | grep -v '^$$'; \
exit $$status
endef

check-view-netlist: $(HANDOFF_DIR)/rlm_top.v $(HANDOFF_DIR)/rlm_top.spef \
                    $(HANDOFF_DIR)/constraints/rlm_common.sdc $(HANDOFF_DIR)/constraints/rlm_func.sdc \
                    $(HANDOFF_DIR)/constraints/rlm_shift.sdc
	$(call view_netlist_runs,$(VIEWS_DIR)/netlist,$(HANDOFF_DIR)/rlm_top.spef,$(HANDOFF_DIR)/constraints)

# The parasitics of rin_valid left out, and a port name that the netlist
# lacks in the shared constraints, must both be seen
check-view-netlist-bad: $(HANDOFF_DIR)/rlm_top.v $(HANDOFF_DIR)/rlm_top.spef \
                        $(HANDOFF_DIR)/constraints/rlm_common.sdc $(HANDOFF_DIR)/constraints/rlm_func.sdc \
                        $(HANDOFF_DIR)/constraints/rlm_shift.sdc
	mkdir -p $(VIEWS_DIR)/netlist-bad/constraints
	awk -f tests/cases/view_spef_bad.awk -v net=rin_valid $(HANDOFF_DIR)/rlm_top.spef \
	  > $(VIEWS_DIR)/netlist-bad/rlm_top.spef
	cp $(HANDOFF_DIR)/constraints/rlm_func.sdc $(HANDOFF_DIR)/constraints/rlm_shift.sdc \
	  $(VIEWS_DIR)/netlist-bad/constraints/
	sed 's/get_ports rout_ready/get_ports rout_accept/' $(HANDOFF_DIR)/constraints/rlm_common.sdc \
	  > $(VIEWS_DIR)/netlist-bad/constraints/rlm_common.sdc
	if ( $(call view_netlist_runs,$(VIEWS_DIR)/netlist-bad,$(VIEWS_DIR)/netlist-bad/rlm_top.spef,$(VIEWS_DIR)/netlist-bad/constraints) ) \
	  > $(VIEWS_DIR)/netlist-bad/check.log 2>&1; then \
	  echo "The netlist check passed damaged parasitics and constraints"; exit 1; fi
	grep '^FAIL' $(VIEWS_DIR)/netlist-bad/check.log
	grep -q '^unannotated rin_valid$$' $(VIEWS_DIR)/netlist-bad/spef.log
	grep -q "port 'rout_accept' not found" $(VIEWS_DIR)/netlist-bad/sdc_func.log
	grep -q "port 'rout_accept' not found" $(VIEWS_DIR)/netlist-bad/sdc_shift.log
