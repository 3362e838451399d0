# ============================================================================
# leaves.mk
# Latency and rate runs at a chosen leaf count
# ============================================================================

LEAVES_DIR          := $(BUILD)/leaves
LEAVES_CELL_MODELS  := $(SKY130_REF)/sky130_fd_sc_hd/verilog
LEAVES_THREADS      ?= 4
LEAVES_LIMIT_S      ?= 600
LEAVES_PERIOD_NS    ?= 10

# Runs and seeds as in the sign-off bench list. The clipped frames have no
# entry of their own there and run at the end of the rate3 run, so they take
# its seed.
LEAVES_LATENCY_SEED  ?= 2
LEAVES_WORKLOAD_SEED ?= 1
LEAVES_CLIPPED_SEED  ?= 7
LEAVES_LATENCY_RUN   ?= +test=latency +seed=$(LEAVES_LATENCY_SEED)
LEAVES_WORKLOAD_RUN  ?= +test=workload +seed=$(LEAVES_WORKLOAD_SEED)
LEAVES_CLIPPED_RUN   ?= +test=clipped +seed=$(LEAVES_CLIPPED_SEED)

# Limits of the specification
LEAVES_LATENCY_MAX  ?= 10
LEAVES_RATE_MIN     ?= 3600

# Worst cycles of a clipped frame, in percent of the stated rate's
LEAVES_CLIPPED_MAX  ?= 115

LEAVES_SOURCES := $(wildcard rtl/common/*.sv rtl/sky130/*.sv tb/models/*.sv tb/rlm_tb_*.svh) \
                  rtl/files_sky130.f model/rlm_model.sv tb/rlm_tb.sv

.PHONY: bench-leaves11 bench-leaves16 bench-leaves16-bad
.PRECIOUS: $(LEAVES_DIR)/%/rlm_pkg.sv

# ----------------------------------------------------------------------------
# Package copy and file list
# ----------------------------------------------------------------------------

# The committed package keeps the built size. Only this copy carries the leaf
# count of the folder name, and the check after sed stops a run that would
# silently keep the built size.
$(LEAVES_DIR)/%/rlm_pkg.sv: rtl/common/rlm_pkg.sv
	mkdir -p $(@D)
	sed -E 's/^(  localparam int LEAVES +=) [0-9]+;/\1 $*;/' $< > $@
	grep -Eq '^  localparam int LEAVES +=  *$*;' $@ \
	  || { echo "LEAVES was not set to $* in $@"; rm -f $@; exit 1; }

$(LEAVES_DIR)/%/sim.f: $(LEAVES_DIR)/%/rlm_pkg.sv rtl/files_sky130.f tools/leaves.mk
	grep -E '^[a-z]' rtl/files_sky130.f | sed 's#^rtl/common/rlm_pkg.sv$$#$(@D)/rlm_pkg.sv#' > $(@D)/rtl.f
	grep -qx '$(@D)/rlm_pkg.sv' $(@D)/rtl.f || { echo "rlm_pkg.sv is not in rtl/files_sky130.f"; exit 1; }
	printf '%s\n' -nospecify -DFUNCTIONAL -DUNIT_DELAY= '--timescale 1ns/1ps' '-I tb' \
	  '-v $(LEAVES_CELL_MODELS)/primitives.v' '-v $(LEAVES_CELL_MODELS)/sky130_fd_sc_hd.v' \
	  '-f $(@D)/rtl.f' $(wildcard tb/models/*.sv) model/rlm_model.sv tb/rlm_tb.sv > $@

# ----------------------------------------------------------------------------
# Runs and figures
# ----------------------------------------------------------------------------

# $(1) leaf count, $(2) log name, $(3) seed, $(4) plus arguments
define LEAVES_SIM
	start=$$(date +%s); \
	timeout $(LEAVES_LIMIT_S) poppy sim -f $(LEAVES_DIR)/$(1)/sim.f --top rlm_tb --seed $(3) \
	  --threads $(LEAVES_THREADS) --build-threads $(LEAVES_THREADS) --cache $(LEAVES_DIR)/$(1)/cache \
	  $(4) +period_ns=$(LEAVES_PERIOD_NS) > $(LEAVES_DIR)/$(1)/$(2).log 2>&1; \
	echo "$$?" > $(LEAVES_DIR)/$(1)/$(2).status; \
	echo "$(2) at $(1) leaves: exit $$(cat $(LEAVES_DIR)/$(1)/$(2).status) after $$(( $$(date +%s) - start )) s"
endef

# A run counts only with exit 0, a closing BENCH PASS, the leaf count printed
# by the testbench and exactly one line of its figure. The simulator's warning
# summary follows the testbench output, so it is skipped when the last line
# is read.
# $(1) leaf count, $(2) log name, $(3) figure, $(4) -le or -ge, $(5) limit,
# $(6) word for a miss
define LEAVES_CHECK
	log=$(LEAVES_DIR)/$(1)/$(2).log; \
	if [ "$$(cat $(LEAVES_DIR)/$(1)/$(2).status)" != 0 ]; then \
	  grep -E 'mismatch|error|watchdog' $$log | head -n 5; \
	  echo "FAIL $(2): the simulation did not end cleanly"; failed=1; \
	elif [ "$$(grep -v '^poppy: \|: warning: ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "FAIL $(2): the run does not end with BENCH PASS"; failed=1; \
	elif ! grep -q ', $(1) leaves$$' $$log; then \
	  echo "FAIL $(2): the testbench did not report $(1) leaves"; failed=1; \
	fi; \
	lines=$$(grep -c '^FIGURE $(3) ' $$log); \
	value=$$(awk '$$1 == "FIGURE" && $$2 == "$(3)" { print $$3 }' $$log); \
	if [ "$$lines" != 1 ]; then \
	  echo "FAIL $(3): $$lines figure lines in $$log"; failed=1; \
	elif ! echo "$$value" | grep -Eqx '[0-9]+'; then \
	  echo "FAIL $(3): unparsed value '$$value'"; failed=1; \
	else \
	  grep '^FIGURE $(3) ' $$log; \
	  [ "$$value" $(4) $(5) ] || { echo "FAIL $(3) $$value is $(6) $(5)"; failed=1; }; \
	fi
endef

# $(1) leaf count
define LEAVES_BENCH
	@test -f $(LEAVES_CELL_MODELS)/sky130_fd_sc_hd.v || { echo "Cell models not found in $(LEAVES_CELL_MODELS)"; exit 1; }
	@$(call LEAVES_SIM,$(1),latency,$(LEAVES_LATENCY_SEED),$(LEAVES_LATENCY_RUN))
	@$(call LEAVES_SIM,$(1),workload,$(LEAVES_WORKLOAD_SEED),$(LEAVES_WORKLOAD_RUN))
	@$(call LEAVES_SIM,$(1),clipped,$(LEAVES_CLIPPED_SEED),$(LEAVES_CLIPPED_RUN))
	@failed=0; \
	$(call LEAVES_CHECK,$(1),latency,first_run_latency_cycles,-le,$(LEAVES_LATENCY_MAX),over); \
	$(call LEAVES_CHECK,$(1),workload,candidates_per_kcycle,-ge,$(LEAVES_RATE_MIN),under); \
	$(call LEAVES_CHECK,$(1),clipped,clipped_bound_percent,-le,$(LEAVES_CLIPPED_MAX),over); \
	[ $$failed -eq 0 ] && echo "BENCH LEAVES $(1) PASS" || { echo "BENCH LEAVES $(1) FAIL"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

bench-leaves16: $(LEAVES_DIR)/16/sim.f $(LEAVES_SOURCES)
	$(call LEAVES_BENCH,16)

# The built size, run the same way for comparison
bench-leaves11: $(LEAVES_DIR)/11/sim.f $(LEAVES_SOURCES)
	$(call LEAVES_BENCH,11)

# A latency limit of 9 must fail on the latency figure alone
bench-leaves16-bad:
	mkdir -p $(LEAVES_DIR)
	if $(MAKE) --no-print-directory bench-leaves16 LEAVES_LATENCY_MAX=9 > $(LEAVES_DIR)/bad.log 2>&1; then \
	  cat $(LEAVES_DIR)/bad.log; echo "A latency limit of 9 passed"; exit 1; fi
	cat $(LEAVES_DIR)/bad.log
	grep -q '^FAIL first_run_latency_cycles [0-9]* is over 9$$' $(LEAVES_DIR)/bad.log
	grep -q '^FIGURE candidates_per_kcycle ' $(LEAVES_DIR)/bad.log
	grep -q '^FIGURE clipped_bound_percent ' $(LEAVES_DIR)/bad.log
	test "$$(grep -c '^FAIL' $(LEAVES_DIR)/bad.log)" = 1
