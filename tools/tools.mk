# ============================================================================
# tools.mk
# Tool commands behind the Makefile's stages
# ============================================================================

# ============================================================================
# Versions
# ============================================================================

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null | head -1)
SIM_VERSION    := $(shell poppy --version 2>/dev/null | head -1)

.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"; echo "$(LAYOUT_VERSION)"; echo "$(EQUIV_VERSION)"; echo "$(SIM_VERSION)"

# ============================================================================
# Libraries
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

cell_libraries = $(foreach vt,$(sort $(SYNTH_VT) $(LAYOUT_VT)),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword \
                 $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# ============================================================================
# Synthesis
# ============================================================================

# $(1) level, eco/LEVEL for the second stepping's
define synthesize
	rm -rf $(B)/$(1)/synth
	mkdir -p $(B)/$(1)/synth
	DESIGN=$(notdir $(1)) OUT=$(B)/$(1)/synth SDC=$(call synth_constraint_dir,$(1))/func.sdc \
	SOURCES="$(call sources,$(1))" MACROS="$(MACROS_$(1))" BOXES="$(notdir $(BOXES_$(1)))" \
	RESETS="$(RESETS)" VT="$(SYNTH_VT)" THREADS=$(THREADS) CLOCK_GATING="$(call synth_gating)" \
	POWER_WEIGHT="$(call synth_power_weight)" ACTIVITY="$(call synth_activity,$(1))" \
	ACTIVITY_SCOPE=dunite_fec_tb/dut$(ACTIVITY_SCOPE_$(notdir $(1))) \
	gatesyn tools/synth.tcl > $(B)/$(1)/synth/synth.log 2>&1 || { tail -20 $(B)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(B)/$(1)/synth/synth.log
	cp $(B)/$(1)/synth/$(notdir $(1)).v $(B)/$(1)/synth.v
endef

# ============================================================================
# Layout
# ============================================================================

# The router takes OpenROAD's command line. The Makefile gives each stage
# its thread count, corners and the views of the partitions it reads.
# $(1) stage, $(2) level, $(3) corner of a view
define layout_stage
	mkdir -p $(B)/$(2)/logs
	DESIGN=$(2) BUILD_DIR=$(B)/$(2) NETLIST=$(B)/$(2)/synth.v \
	SDC=$(call constraint_dir,$(2))/func.sdc SHIFT_SDC=$(call constraint_dir,$(2))/shift.sdc OUTLINE=$(OUTLINE) \
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" \
	THREADS=$(call stage_threads,$(1)) CORNER=$(3) CORNERS="$(call stage_corners,$(1))" \
	BLOCK_VIEWS=$(call stage_block_views,$(1)) VIEWS_FROM=$(VIEWS_FROM) $(if $(filter views,$(1)),TIMING_VIEWS=1) \
	laypnr -exit -threads $(call stage_threads,$(1)) flow/$(1).tcl > $(B)/$(2)/logs/$(1)$(if $(3),_$(3)).log 2>&1 \
	|| { tail -30 $(B)/$(2)/logs/$(1)$(if $(3),_$(3)).log; exit 1; }
endef

# A stage of a second-stepping level runs in build/eco/LEVEL with the base
# level's settings and constraints, and reads the base level's database
# from BASE_DIR. $(1) stage, $(2) eco/LEVEL, $(3) corner of a view
define revision_stage
	mkdir -p $(B)/$(2)/logs
	DESIGN=$(notdir $(2)) BUILD_DIR=$(B)/$(2) BASE_DIR=$(B)/$(notdir $(2)) NETLIST=$(B)/$(2)/synth.v \
	SDC=$(call constraint_dir,$(2))/func.sdc SHIFT_SDC=$(call constraint_dir,$(2))/shift.sdc OUTLINE=$(OUTLINE) \
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" \
	THREADS=$(call stage_threads,$(1)) CORNER=$(3) CORNERS="$(call stage_corners,$(1))" \
	BLOCK_VIEWS=views VIEWS_FROM=$(VIEWS_FROM) $(if $(filter views,$(1)),TIMING_VIEWS=1) \
	laypnr -exit -threads $(call stage_threads,$(1)) flow/$(1).tcl > $(B)/$(2)/logs/$(1)$(if $(3),_$(3)).log 2>&1 \
	|| { tail -30 $(B)/$(2)/logs/$(1)$(if $(3),_$(3)).log; exit 1; }
endef

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below. Scan outputs
# are taken off both sides, because the chains are stitched after synthesis.
# Both resets are held for a few cycles of each clock, as the reset
# synchronizers and distribution stages need. Where the reference has x
# values (an index past the end of an array, say), the netlist may take any
# value there.
# $(1) level or eco/LEVEL, $(2) netlist, $(3) folder
define check_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	gatesyn ref --top $(notdir $(1)) $(foreach library,$(call cell_libraries) $(MACROS_$(1):%=$(LIB_DIR)/%.lib),--lib $(library)) \
	    $(foreach box,$(notdir $(BOXES_$(1))),--blackbox $(box)) --remove-port scan_out \
	    --findings $(3)/in/findings.txt -o $(3)/in/reference.v $(call sources,$(1)) > $(3)/reference.log 2>&1 \
	    || { tail -20 $(3)/reference.log; exit 1; }
	scripts/remove_ports $(2) $(notdir $(1)) scan_out > $(3)/in/netlist.v
	if [[ -d $(B)/$(1)/synth/hints ]]; then cp -r $(B)/$(1)/synth/hints $(3)/in/stages; \
	else cp -r $(B)/$(1)/synth/stages $(3)/in/stages; fi
	@golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(notdir $(1))"; \
	  echo "verilog_design2_top: $(notdir $(1))"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(call cell_libraries) $(MACROS_$(1):%=$(LIB_DIR)/%.lib),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "hints: [in/stages]"; \
	  sed -n 's/^# the job needs //p' $(3)/in/stages/hints.lec; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -5 eqcheck.out; exit 1; }
	grep -h 'Verdict' $$(realpath $(3))/eqcheck.out
endef
