# ============================================================================
# Makefile
# Build, test and hand-off targets of the RLM engine
# ============================================================================

BUILD ?= build

.PHONY: all
all: synth

# Tool-specific rules
include tools/tools.mk

# Layout rules
include flow/flow.mk
include flow/clock.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/rlm.toml
SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_CORES  ?= 8

.PHONY: lock bench-signoff early-signoff signoff

lock:
	signoff validate signoff/rlm.limits.toml
	signoff validate $(SIGNOFF_CONFIG)

# Lock, design description and testbench runs on the RTL
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/bench

# The testbench with coverage and mutants, from the RTL freeze on
.PHONY: verify-signoff
verify-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/verify

# The whole command on the routed layout. SIGNOFF_RECORD=1 writes the run's
# figures to runs/signoff.csv, which is then committed with the layout change.
# At -j 8 its RTL check ran the machine out of memory; at -j 4 the whole run
# completed in about an hour.
SIGNOFF_RECORD    ?=
SIGNOFF_RUN_CORES ?= 4

.PHONY: signoff-run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(PNR_VARIANT) -j $(SIGNOFF_RUN_CORES) \
	  $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT)/rlm

# From the checkout to GDS, then the command and the project's own checks
SIGNOFF_STEPS := synth place check-layout cts route-gate route-check final \
                 signoff-run scan-shift xprop port-sim handoff check-views clock-report

signoff:
	CI_LOG_FOLDER=$(SIGNOFF_OUT)/steps scripts/ci.sh $(SIGNOFF_STEPS)

# Constraints and taps on the placed layout
early-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_RESULTS)/3_place.def \
	  --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

# The committed pictures are reduced copies of the flow's pictures
.PHONY: doc-picture
doc-picture:
	convert $(BUILD)/flow/rlm_routed.png -resize 640x -colors 48 doc/rlm_routed.png

# ----------------------------------------------------------------------------
# Flow gates
# ----------------------------------------------------------------------------

FLOW_REPORTS := $(BUILD)/flow/reports/sky130hd/rlm/$(PNR_VARIANT)

# Negative setup or hold slack of the flow passes only while a row of
# signoff/pending lists that check of that stage at the same or a worse
# figure. The stages have rows of their own, because the placed design is
# timed before the clock tree and the repairs on the global routes.
.PHONY: flow-slack flow-slack-final flow-slack-bad
flow-slack:
	scripts/check_flow_slack.sh $(PNR_LOGS)/3_5_place_dp.json detailedplace \
	  $(FLOW_REPORTS)/3_detailed_place.rpt signoff/pending flow-place

flow-slack-final:
	scripts/check_flow_slack.sh $(PNR_LOGS)/6_report.json finish \
	  $(FLOW_REPORTS)/6_finish.rpt signoff/pending flow-final

# The gate must pass the good case, and fail on a hold miss that the case's
# list leaves out and on setup slack worse than the figure it lists
FLOW_SLACK_CASE = scripts/check_flow_slack.sh tests/cases/flow_slack_$(1).json detailedplace \
                  tests/cases/flow_slack_$(1).rpt tests/cases/flow_slack_pending flow-place

flow-slack-bad:
	mkdir -p $(LAYOUT_DIR)
	$(call FLOW_SLACK_CASE,good)
	if $(call FLOW_SLACK_CASE,hold) > $(LAYOUT_DIR)/flow_slack_hold.log 2>&1; then \
	  cat $(LAYOUT_DIR)/flow_slack_hold.log; echo "The slack gate passed a hold miss"; exit 1; fi
	cat $(LAYOUT_DIR)/flow_slack_hold.log
	grep -q '^FAIL hold slack -0.112518 ns is negative' $(LAYOUT_DIR)/flow_slack_hold.log
	test "$$(grep -c '^FAIL' $(LAYOUT_DIR)/flow_slack_hold.log)" = 1
	if $(call FLOW_SLACK_CASE,setup) > $(LAYOUT_DIR)/flow_slack_setup.log 2>&1; then \
	  cat $(LAYOUT_DIR)/flow_slack_setup.log; echo "The slack gate passed setup worse than listed"; exit 1; fi
	cat $(LAYOUT_DIR)/flow_slack_setup.log
	grep -q '^FAIL setup slack -3.10427 ns is worse than the -0.298 ns' $(LAYOUT_DIR)/flow_slack_setup.log
	test "$$(grep -c '^FAIL' $(LAYOUT_DIR)/flow_slack_setup.log)" = 1

# Global routing, which passes on overflow only while signoff/pending lists it
.PHONY: route-gate
route-gate:
	mkdir -p $(BUILD)/flow
	scripts/check_route.sh $(BUILD)/flow/route_gate.log signoff/pending $(MAKE) --no-print-directory grt

# Detailed routing, which passes on router violations only while
# signoff/pending lists them, and no signal net may be left without wire
.PHONY: route-check
route-check:
	$(MAKE) --no-print-directory route
	scripts/check_drc.sh $(PNR_LOGS)/5_2_route.log $(FLOW_REPORTS)/5_route_drc.rpt signoff/pending
	$(MAKE) --no-print-directory route-wiring

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the closing line counts the steps that passed
CI_STEPS := lock verify-signoff bench-leaves16 bench-leaves16-bad \
            synth eq-synth synth-ihp eq-ihp port-sim port-sim-bad \
            place check-layout check-layout-bad flow-slack flow-slack-bad \
            early-signoff cts route-gate route-check route-wiring-bad final \
            flow-slack-final eq-flow eq-flow-bad scan-shift scan-shift-bad \
            xprop xprop-bad handoff check-views check-views-bad \
            clock-report clock-report-bad

.PHONY: ci
ci:
	scripts/ci.sh $(CI_STEPS)
