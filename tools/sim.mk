# ============================================================================
# sim.mk
# Simulator commands of the scan shift and four-state checks
# ============================================================================

# ============================================================================
# Simulator
# ============================================================================

# The scripts take the command with {files} for their source list and {top}
# for the bench. Netlists run in four states from unknown, with the kit's
# cell models and without their specify blocks.
SIM_THREADS ?= 2
SIM_COMMAND := poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top}

# A level's netlist of one stage and its partitions' netlists of the same
# stage. $(1) level, $(2) stage
sim_netlists = --netlist $(B)/$(1)/$(2).v $(foreach block,$(BOXES_$(1)),--block $(block)=$(B)/$(block)/$(2).v)

# ============================================================================
# Checks
# ============================================================================

# $(1) level, $(2) stage of the netlist, $(3) options, $(4) run name
define scan_shift
	mkdir -p $(B)/$(1)/logs
	$(PYTHON) scripts/scan_shift.py $(1) --build $(B) --simulator '$(SIM_COMMAND)' $(call sim_netlists,$(1),$(2)) \
	    --work $(B)/$(1)/checks/$(4) $(3) > $(B)/$(1)/logs/$(4).log 2>&1 \
	    || { tail -20 $(B)/$(1)/logs/$(4).log; exit 1; }
	tail -1 $(B)/$(1)/logs/$(4).log
endef

# $(1) level, $(2) stage of the netlist, or rtl, $(3) options, $(4) run name
define four_state
	mkdir -p $(B)/$(1)/logs
	$(PYTHON) scripts/four_state.py $(1) --build $(B) --simulator '$(SIM_COMMAND)' \
	    $(if $(filter rtl,$(2)),--rtl,$(call sim_netlists,$(1),$(2))) \
	    --work $(B)/$(1)/checks/$(4) $(3) > $(B)/$(1)/logs/$(4).log 2>&1 \
	    || { tail -20 $(B)/$(1)/logs/$(4).log; exit 1; }
	tail -1 $(B)/$(1)/logs/$(4).log
endef

# ============================================================================
# Port activity
# ============================================================================

# The RTL workload run dumps one level's ports over the nominal-rate window,
# and synthesis reads the dump to choose its clock gates.
ACTIVITY_SIMULATOR := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files}
ACTIVITY_SCOPE_fec_slice  := /u_slice0
ACTIVITY_SCOPE_fec_stats  := /u_stats
ACTIVITY_SCOPE_dunite_fec :=

build/activity/%.key: FORCE
	@mkdir -p $(@D)
	@scripts/stage_key $@ $(call sources,dunite_fec) $(wildcard tb/*.sv) design.json scripts/port_activity.py \
	    scripts/idle_power.py "simulator=$(ACTIVITY_SIMULATOR)" "sim_version=$(SIM_VERSION)"

build/activity/%.vcd: build/activity/%.key
	$(PYTHON) scripts/port_activity.py $* --simulator '$(ACTIVITY_SIMULATOR)' --work build/activity/$* \
	    --out $@ > build/activity/$*.log 2>&1 || { tail -20 build/activity/$*.log; exit 1; }
	tail -1 build/activity/$*.log
