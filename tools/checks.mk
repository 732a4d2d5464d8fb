# ============================================================================
# checks.mk
# Tool commands of the flat timing, power and Vt checks
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

# The checks share the machine with layout runs, so they keep to a few
# threads. They read CHECK_BUILD/LEVEL/CHECK_STAGE.v and .spef, simulate the
# RTL and bench of CHECK_DESIGN, and write to CHECK_DIR.
CHECK_THREADS   ?= 3
CHECK_STAGE     ?= final
CHECK_SELF_TEST ?= 0
CHECK_BUILD     ?= $(B)
CHECK_DIR       ?= $(B)/checks
CHECK_DESIGN    ?= $(if $(filter 1200,$(GRADE)),design_1200.json,design.json)

# The top's constraints that the flat sessions read. The derivative's equal
# the base's, and the grade has its own.
CHECK_CONSTRAINTS ?= $(if $(filter 1200,$(GRADE)),constraints/1200/dunite_fec,constraints/dunite_fec)

# Registers start at 0, as in a two-state simulation, because in four
# states the idle run reads unknown bits in the slices' STATUS registers
# and fails. The dump holds the unpacked arrays, where many registers live.
POWER_SIMULATOR := poppy sim --x-initial 0 +vcd_arrays --threads $(CHECK_THREADS) \
                   --build-threads $(CHECK_THREADS) -f {files}

# ============================================================================
# Flat sessions
# ============================================================================

# The router times the whole block, each level read from its own netlist
# and parasitics, at one corner a session.
# $(1) script, $(2) mode, $(3) corner, $(4) log name, $(5) more variables
define flat_session
	mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" BUILD_ROOT=$(CHECK_BUILD) STAGE=$(CHECK_STAGE) \
	MODE=$(2) CORNER=$(3) REPORTS=$(CHECK_DIR) SELF_TEST=$(CHECK_SELF_TEST) CONSTRAINTS=$(CHECK_CONSTRAINTS) $(5) \
	laypnr -exit -threads $(CHECK_THREADS) scripts/$(1).tcl > $(CHECK_DIR)/$(4).log 2>&1 \
	|| { grep -E '^(PASS|FAIL)' $(CHECK_DIR)/$(4).log || tail -30 $(CHECK_DIR)/$(4).log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CHECK_DIR)/$(4).log
endef

# $(1) mode, $(2) corner
define flat_timing
	$(call flat_session,flat_timing,$(1),$(2),flat_$(1)_$(2))
endef

# $(1) corner
define insertion_delay
	$(call flat_session,insertion_delay,func,$(1),insertion_delay_$(1))
endef

# ============================================================================
# Power
# ============================================================================

# $(1) bench run, workload or idle
define power_activity
	mkdir -p $(CHECK_DIR)/power
	$(PYTHON) scripts/idle_power.py $(1) --simulator '$(POWER_SIMULATOR)' --work $(CHECK_DIR)/power \
	    --build $(CHECK_BUILD) --stage $(CHECK_STAGE) --design $(CHECK_DESIGN) $(if $(filter 1_idle,$(CHECK_SELF_TEST)_$(1)),--open-gates) \
	    > $(CHECK_DIR)/power_$(1).log 2>&1 || { tail -5 $(CHECK_DIR)/power_$(1).log; exit 1; }
	cat $(CHECK_DIR)/power_$(1).log
endef

# Power is judged at the typical corner, the sign-off command's own. The
# session also writes the workload's power of every instance.
POWER_ACTIVITY_DIR ?= $(CHECK_DIR)/power
power_activities = WORKLOAD_ACTIVITY=$(POWER_ACTIVITY_DIR)/workload.saif IDLE_ACTIVITY=$(POWER_ACTIVITY_DIR)/idle.saif \
                   POWER_TABLE=$(CHECK_DIR)/workload_instances.tsv \
                   $(if $(filter 1,$(CHECK_SELF_TEST)),OPEN_GATES_ACTIVITY=$(POWER_ACTIVITY_DIR)/idle_open_gates.saif)

define idle_power
	$(call flat_session,idle_power,func,typical,idle_power,$(power_activities))
endef
