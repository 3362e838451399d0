# ============================================================================
# synth.mk
# Synthesis rules for sky130hd and the IHP reference
# ============================================================================

PDK_ROOT       ?= /opt/pdk
SYNTH_THREADS  ?= 4

SKY130_REF     := $(PDK_ROOT)/sky130A/libs.ref
IHP_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH_DIR      := $(BUILD)/synth
SYNTH_IHP_DIR  := $(BUILD)/synth-ihp

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RTL      := $(wildcard rtl/common/*.sv)
SYNTH_SDC_DEPS := constraints/rlm_common.sdc constraints/rlm_func.sdc

.PHONY: synth synth-ihp synth-libs eq-synth eq-ihp

# ----------------------------------------------------------------------------
# SRAM Liberty for the flow
# ----------------------------------------------------------------------------

# The macros' 0.04 ns slew limit on address and mask pins stops repair at the
# slow corner. Synthesis and layout read this copy without it, and the
# constraints set the limit that is held instead.
SRAM_NAMES     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS      := $(foreach name,$(SRAM_NAMES),$(SYNTH_DIR)/lib/$(name)_TT_1p8V_25C.lib)

synth-libs: $(SRAM_LIBS)

$(SYNTH_DIR)/lib/%.lib: $(SKY130_REF)/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# sky130hd
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/rlm_top.v $(SYNTH_DIR)/rlm_top.sdc

# Scan flops are swapped in after the floorplan, so synthesis uses none. Flops
# with an enable pin are barred too, since their scan twin costs about twice
# the set-up time of a plain scan flop behind a mux.
SKY130_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* \
                   sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# Signal wire in pF and kohm per um at the slow corner, fitted to the kit's
# extraction of the routed layout of run p4i (make correlate-rc). The
# technology LEF's figure is a third lower, and the logic built for it came
# out too deep for the wires that routing draws.
SKY130_WIRE_RC := 0.000265 0.00065

$(SYNTH_DIR)/rlm_top.v: rtl/files_sky130.f $(SYNTH_RTL) $(wildcard rtl/sky130/*.sv) \
                        $(SYNTH_SDC_DEPS) $(SYNTH_SCRIPT) $(SRAM_LIBS)
	mkdir -p $(@D)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES=rtl/files_sky130.f \
	SYNTH_SDC=constraints/rlm_func.sdc \
	SYNTH_LIBS="$(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	SYNTH_LEFS="$(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	            $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	            $(foreach name,$(SRAM_NAMES),$(SKY130_REF)/sky130_sram_macros/lef/$(name).lef)" \
	SYNTH_DONT_USE="$(SKY130_DONT_USE)" \
	SYNTH_WIRE_RC="$(SKY130_WIRE_RC)" \
	SYNTH_EFFORT=high \
	gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log || true
	tail -n 4 $(SYNTH_DIR)/units.txt

# The flow reads one self-contained file, since it copies the SDC away from
# constraints/: the functional SDC with the shared part inlined and the scan
# enable left free, so that repair also fixes hold on the shift paths.
$(SYNTH_DIR)/rlm_top.sdc: $(SYNTH_SDC_DEPS)
	mkdir -p $(@D)
	echo 'set scan_enable_free 1' > $@
	awk '/^source .*rlm_common.sdc/ { while ((getline line < "constraints/rlm_common.sdc") > 0) print line; next } { print }' \
	  constraints/rlm_func.sdc >> $@

# ----------------------------------------------------------------------------
# IHP SG13G2 reference
# ----------------------------------------------------------------------------

IHP_SRAM_NAMES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

synth-ihp: $(SYNTH_IHP_DIR)/rlm_top.v

$(SYNTH_IHP_DIR)/rlm_top.v: rtl/files_ihp.f $(SYNTH_RTL) $(wildcard rtl/ihp/*.sv) \
                            $(SYNTH_SDC_DEPS) constraints/rlm_ihp.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	rm -rf $(SYNTH_IHP_DIR)/stages
	SYNTH_OUT=$(SYNTH_IHP_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES=rtl/files_ihp.f \
	SYNTH_SDC=constraints/rlm_ihp.sdc \
	SYNTH_LIBS="$(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	            $(foreach name,$(IHP_SRAM_NAMES),$(IHP_REF)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	            $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	            $(foreach name,$(IHP_SRAM_NAMES),$(IHP_REF)/sg13g2_sram/lef/$(name).lef)" \
	SYNTH_DONT_USE="sg13g2_sighold sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2" \
	SYNTH_WIRE_RC="" \
	SYNTH_EFFORT=medium \
	gatesyn $(SYNTH_SCRIPT) > $(SYNTH_IHP_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_IHP_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(SYNTH_IHP_DIR)/synth.log || true
	tail -n 4 $(SYNTH_IHP_DIR)/units.txt

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# Each netlist is proved against the common RTL with the memory, clock-gate
# and clock-mux wrappers as black boxes. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real folder with
# its inputs one level below. Only exit code 0 passes.
EQ_DIR     := $(BUILD)/eq
EQ_BUDGET  ?= 1800
EQ_THREADS ?= 4
EQ_BOXES   := $(foreach box,rlm_sram_512x32_1p rlm_sram_512x32_2p rlm_sram_256x32_1p rlm_clock_gate rlm_clock_mux,--blackbox $(box))

# $(1) kit, $(2) file list, $(3) synthesis folder, $(4) Liberty of the cells
define EQ_RUN
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	gatesyn ref --top rlm_top $(EQ_BOXES) --all-boxes -f $(2) \
	  --findings $(EQ_DIR)/$(1)/in/ref.found -o $(EQ_DIR)/$(1)/in/ref.v > $(EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	tclsh tools/eqcheck/prepare.tcl $(EQ_DIR)/$(1) $(3)/rlm_top.v $(3)/stages $(EQ_BUDGET) $(EQ_THREADS) $(4)
	cd "$$(readlink -f $(EQ_DIR)/$(1))" && \
	  timeout $$(( $(EQ_BUDGET) + 300 )) eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; echo "eqcheck exit $$status"; exit $$status
endef

eq-synth: $(SYNTH_DIR)/rlm_top.v
	$(call EQ_RUN,sky130,rtl/files_sky130.f,$(SYNTH_DIR),$(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib)

eq-ihp: $(SYNTH_IHP_DIR)/rlm_top.v
	$(call EQ_RUN,ihp,rtl/files_ihp.f,$(SYNTH_IHP_DIR),$(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
