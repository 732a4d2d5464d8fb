# ============================================================================
# Makefile
# Build, check and sign off every level of dunite_fec
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

LEVELS     := fec_slice fec_stats dunite_fec
PARTITIONS := fec_slice fec_stats
STAGES     := floorplan place cts route final
CORNERS    := slow typical fast

DESIGN_JSON_fec_slice  := designs/fec_slice.json
DESIGN_JSON_fec_stats  := designs/fec_stats.json
DESIGN_JSON_dunite_fec := design.json

MACROS_fec_slice  := fakeram7_128x64
MACROS_fec_stats  := fakeram_256x64
MACROS_dunite_fec :=

BOXES_fec_slice  :=
BOXES_fec_stats  :=
BOXES_dunite_fec := $(PARTITIONS)

# The base outline builds in build/, and the compact derivative in
# build/compact/ with its own settings, constraints and sign-off
# configurations, from the same RTL, scripts and flow. The 1.2 GHz speed
# grade of the base outline builds in build/1200/ with its own synthesis,
# constraints and settings.
OUTLINE := $(or $(OUTLINE),base)
ifeq ($(filter base compact,$(OUTLINE)),)
$(error OUTLINE is base or compact, not $(OUTLINE))
endif
GRADE := $(or $(GRADE),1000)
ifeq ($(filter 1000 1200,$(GRADE)),)
$(error GRADE is 1000 or 1200, not $(GRADE))
endif
ifeq ($(GRADE)-$(OUTLINE),1200-compact)
$(error the 1200 grade is built on the base outline only)
endif
export GRADE

PRODUCT        := $(if $(filter 1200,$(GRADE)),1200,$(OUTLINE))
B              := build$(if $(filter base,$(PRODUCT)),,/$(PRODUCT))
SIGNOFF_SUFFIX := $(if $(filter base,$(PRODUCT)),,_$(PRODUCT))

# A level's constraints: the derivative's sources the base's and changes
# its port budgets, and the grade has its own.
constraint_dir = constraints/$(if $(filter base,$(PRODUCT)),,$(PRODUCT)/)$(notdir $(1))

RESETS             := rst_n ring_rst_n
THREADS            ?= 4
SYNTH_VT           ?= $(if $(filter 1200,$(GRADE)),$(GRADE_SYNTH_VT),RVT)
LAYOUT_VT          ?= $(if $(filter 1200,$(GRADE)),$(GRADE_LAYOUT_VT),RVT LVT)
GRADE_SYNTH_VT     ?= RVT LVT
GRADE_LAYOUT_VT    ?= RVT LVT
EQUIV_BUDGET_S     ?= 1800
EQUIV_RESET_CYCLES ?= 8
PYTHON             ?= python3
PYTHON_EXE         ?= python3

.SECONDEXPANSION:

comma := ,
space := $(empty) $(empty)
define newline


endef

sources = $(or $(shell scripts/design_files $(DESIGN_JSON_$(1))),$(error the RTL files of $(1) are not found, see scripts/design_files $(DESIGN_JSON_$(1))))

# The text of a recipe of tools.mk, kept in a file so that a stage's key
# changes with the commands that build it.
recipe = $(shell mkdir -p $(B)/$(2))$(file >$(B)/$(2)/$(1).recipe,$(value $(1)))$(B)/$(2)/$(1).recipe

level_settings = "macros=$(MACROS_$(1))" "boxes=$(BOXES_$(1))" "resets=$(RESETS)"

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth place equiv early test check-model signoff signoff-outline views handoff handoff-outline FORCE
# Every product: both outlines and the 1.2 GHz grade
all:
	$(MAKE) OUTLINE=base GRADE=1000 views
	$(MAKE) OUTLINE=compact GRADE=1000 views
	$(MAKE) OUTLINE=base GRADE=1200 views

# ============================================================================
# Synthesis
# ============================================================================

synth: $(LEVELS:%=synth-%)

synth-%: $(B)/%/synth.v ;

# The base gates register banks in synthesis from the workload's activity
# at each level's ports. The compact derivative lays out the netlists of
# release 1.3 (the base's constraints, no gating), with the synthesis folder
# that the equivalence checker takes its hints from, and the grade keeps
# its own.
BASE_CLOCK_GATING  ?= -cells ICGx4_ASAP7_75t_R -min_bits 4 -max_bits 24
BASE_POWER_WEIGHT  ?= 2
synth_gating        = $(if $(filter base,$(PRODUCT)),$(BASE_CLOCK_GATING))
synth_power_weight  = $(if $(filter base,$(PRODUCT)),$(BASE_POWER_WEIGHT))
synth_constraint_dir = constraints/$(if $(filter 1200,$(PRODUCT)),1200/)$(notdir $(1))
synth_activity      = $(if $(call synth_power_weight),build/activity/$(notdir $(1)).vcd)

$(B)/%/synth.key: FORCE $$(call synth_activity,$$*)
	@scripts/stage_key $@ $(call sources,$*) $(call synth_constraint_dir,$*)/func.sdc tools/synth.tcl \
	    $(call recipe,synthesize,$*) $(call level_settings,$*) "vt=$(SYNTH_VT)" "synth_version=$(SYNTH_VERSION)" \
	    "gating=$(call synth_gating)" "power_weight=$(call synth_power_weight)" $(call synth_activity,$*)

$(B)/%/synth.v: $(B)/%/synth.key
	$(call synthesize,$*)

# ============================================================================
# Layout
# ============================================================================

# Placement runs its step scripts in turn, each reading the step before it
# from build/LEVEL/place, and ends with place.odb, place.def and place.v.
# Each stage's key holds the key of the stage before it, so a change reruns
# every stage after it, and the scripts of later stages are not in it.
# Placement's key holds the netlist itself, so that an RTL change which
# synthesis maps to the same netlist reruns no layout.
PLACE_STEPS := floorplan pdn scan_swap spares place scan_stitch detail_place

# A level's settings are flow/LEVEL/settings.tcl and its other scripts there,
# and the derivative's flow/LEVEL/compact.tcl after them.
outline_settings = $(foreach outline,compact grade_1200 power,flow/$(1)/$(outline).tcl)
layout_common    = flow/setup.tcl flow/port_reference.tcl $(sort $(filter-out $(call outline_settings,$(1)),$(wildcard flow/$(1)/*))) \
                   $(if $(filter base,$(PRODUCT)),flow/$(1)/power.tcl) \
                   constraints/$(1)/func.sdc constraints/$(1)/shift.sdc \
                   $(if $(filter base,$(OUTLINE)),,flow/$(1)/$(OUTLINE).tcl $(call constraint_dir,$(1))/func.sdc \
                   $(call constraint_dir,$(1))/shift.sdc "outline=$(OUTLINE)") \
                   $(if $(filter 1200,$(GRADE)),flow/$(1)/grade_1200.tcl $(call constraint_dir,$(1))/func.sdc \
                   $(call constraint_dir,$(1))/shift.sdc "grade=$(GRADE)")
stage_inputs   = $(call layout_common,$(1)) $(foreach step,$(2),flow/$(step).tcl) $(call recipe,layout_stage,$(1))

# Runs repeat exactly only at a fixed thread count. Placement is timed at
# the slow corner alone, and from the clock tree on hold is repaired at the
# fast corner too.
stage_threads     = $(if $(filter route eco final stats_eco top_revision,$(1)),8,4)
stage_corners     = $(if $(filter cts route eco final stats_eco top_revision,$(1)),slow fast)
stage_block_views = $(if $(filter $(PLACE_STEPS),$(1)),place_views,views)

# Until the partitions are routed, the top is placed against slow-corner
# views of the placed partitions, and from its clock tree on it reads the
# views of the routed ones.
block_place_views = $(foreach block,$(BOXES_$(1)),$(B)/$(block)/place_views.done)
block_place_keys  = $(foreach block,$(BOXES_$(1)),$(B)/$(block)/place_views.key)
block_views       = $(foreach block,$(BOXES_$(1)),$(B)/$(block)/views.done)
block_view_keys   = $(foreach block,$(BOXES_$(1)),$(B)/$(block)/views.key)

$(LEVELS:%=$(B)/%/place.key): $(B)/%/place.key: FORCE $(B)/%/synth.v $$(call block_place_views,$$*)
	@scripts/stage_key $@ $(B)/$*/synth.v $(call block_place_keys,$*) $(call stage_inputs,$*,$(PLACE_STEPS)) \
	    $(call level_settings,$*) "vt=$(LAYOUT_VT)" "layout_version=$(LAYOUT_VERSION)"

$(LEVELS:%=$(B)/%/place.odb): $(B)/%/place.odb: $(B)/%/place.key
	$(call layout_stage,floorplan,$*)
	$(call layout_stage,pdn,$*)
	$(call layout_stage,scan_swap,$*)
	$(call layout_stage,spares,$*)
	$(call layout_stage,place,$*)
	$(call layout_stage,scan_stitch,$*)
	$(call layout_stage,detail_place,$*)

$(LEVELS:%=$(B)/%/cts.key): $(B)/%/cts.key: FORCE $(B)/%/place.odb $$(call block_views,$$*)
	@scripts/stage_key $@ $(B)/$*/place.key $(call block_view_keys,$*) $(call stage_inputs,$*,cts)

$(LEVELS:%=$(B)/%/route.key): $(B)/%/route.key: FORCE $(B)/%/cts.odb
	@scripts/stage_key $@ $(B)/$*/cts.key $(call stage_inputs,$*,route)

$(LEVELS:%=$(B)/%/eco.key): $(B)/%/eco.key: FORCE $(B)/%/route.odb
	@scripts/stage_key $@ $(B)/$*/route.key $(call stage_inputs,$*,eco eco_leaf)

$(LEVELS:%=$(B)/%/final.key): $(B)/%/final.key: FORCE $(B)/%/eco.done
	@scripts/stage_key $@ $(B)/$*/eco.key $(call stage_inputs,$*,final)

$(LEVELS:%=$(B)/%/cts.odb): $(B)/%/cts.odb: $(B)/%/cts.key
	$(call layout_stage,cts,$*)

$(LEVELS:%=$(B)/%/route.odb): $(B)/%/route.odb: $(B)/%/route.key
	$(call layout_stage,route,$*)

$(LEVELS:%=$(B)/%/eco.done): $(B)/%/eco.done: $(B)/%/eco.key
	$(call layout_stage,eco,$*)
	touch $@

$(LEVELS:%=$(B)/%/final.odb): $(B)/%/final.odb: $(B)/%/final.key
	$(call layout_stage,final,$*)

# Written by the same step as the database
$(B)/%/place.def $(B)/%/place.v $(B)/%/place/scan_chains.txt: $(B)/%/place.odb ;
$(B)/%/final.def $(B)/%/final.v $(B)/%/final.spef: $(B)/%/final.odb ;

# Figures of the global route, for judging an outline before detailed
# routing is trusted
route-judge-%: $(B)/%/route.odb
	$(call layout_stage,route_judge,$*)
	cat $(B)/$*/place/route_judge.txt

place-%: $(B)/%/place.odb ;
cts-%:   $(B)/%/cts.odb ;
route-%: $(B)/%/route.odb ;
eco-%:   $(B)/%/eco.done ;
final-%: $(B)/%/final.odb ;

place: $(LEVELS:%=place-%)

# The picture is drawn by OpenROAD's viewer, which the router lacks.
picture-%: $(B)/%/place.def
	DESIGN=$* BUILD_DIR=$(B)/$* NETLIST=$(B)/$*/synth.v SDC=$(call constraint_dir,$*)/func.sdc PICTURE_STAGE=place \
	OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/picture.tcl > $(B)/$*/logs/picture.log 2>&1 || { tail -20 $(B)/$*/logs/picture.log; exit 1; }

picture-final-%: $(B)/%/final.def
	DESIGN=$* BUILD_DIR=$(B)/$* NETLIST=$(B)/$*/synth.v SDC=$(call constraint_dir,$*)/func.sdc PICTURE_STAGE=final \
	OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/picture.tcl > $(B)/$*/logs/picture_final.log 2>&1 || { tail -20 $(B)/$*/logs/picture_final.log; exit 1; }

# ============================================================================
# Views and GDS
# ============================================================================

# One session a corner, because a session with several corners loaded writes
# the slow clock-to-output into every view.
$(LEVELS:%=$(B)/%/place_views.key): $(B)/%/place_views.key: FORCE $(B)/%/place.odb
	@scripts/stage_key $@ $(B)/$*/place.key $(call stage_inputs,$*,views)

$(LEVELS:%=$(B)/%/place_views.done): VIEWS_FROM = place
$(LEVELS:%=$(B)/%/place_views.done): $(B)/%/place_views.done: $(B)/%/place_views.key
	$(call layout_stage,views,$*,slow)
	touch $@

$(LEVELS:%=$(B)/%/views.key): $(B)/%/views.key: FORCE $(B)/%/final.odb
	@scripts/stage_key $@ $(B)/$*/final.key $(call stage_inputs,$*,views)

$(LEVELS:%=$(B)/%/views.done): VIEWS_FROM = final
$(LEVELS:%=$(B)/%/views.done): $(B)/%/views.done: $(B)/%/views.key
	$(call layout_stage,views,$*,slow)
	$(call layout_stage,views,$*,typical)
	$(call layout_stage,views,$*,fast)
	touch $@

$(LEVELS:%=$(B)/%/gds.key): $(B)/%/gds.key: FORCE $(B)/%/final.odb $$(foreach block,$$(BOXES_$$*),$(B)/$$(block)/final.gds)
	@scripts/stage_key $@ $(B)/$*/final.key flow/gds.py $(foreach block,$(BOXES_$*),$(B)/$(block)/gds.key)

$(LEVELS:%=$(B)/%/final.gds): $(B)/%/final.gds: $(B)/%/gds.key
	$(PYTHON_EXE) flow/gds.py $* --build $(B) > $(B)/$*/logs/gds.log 2>&1 || { tail -20 $(B)/$*/logs/gds.log; exit 1; }

views-%: $(B)/%/views.done $(B)/%/final.gds ;

views: $(LEVELS:%=views-%)

# ============================================================================
# Second stepping
# ============================================================================

# The second stepping lives in build/eco, level by level as the base does.
# Its sources are copies of rtl/ and tb/ with the patches of eco/ applied, so
# the base sources, scripts and databases stay as they are. Its fec_stats is
# the routed base database changed by flow/stats_eco.tcl, its top is the base
# top's routed database changed by flow/top_revision.tcl, and its slices are
# the base's.
ECO_SOURCE      := build/eco/src
ECO_RTL_PATCH   := eco/rtl.patch
ECO_BENCH_PATCH := eco/tb.patch
ECO_LEVELS      := eco/fec_stats eco/dunite_fec

DESIGN_JSON_eco/fec_stats  := designs/fec_stats_eco.json
DESIGN_JSON_eco/dunite_fec := design_eco.json

MACROS_eco/fec_stats  := $(MACROS_fec_stats)
MACROS_eco/dunite_fec :=

BOXES_eco/fec_stats  :=
BOXES_eco/dunite_fec := eco/fec_slice eco/fec_stats

.PHONY: eco eco-source eco-bench-patch equiv-eco picture-eco signoff-fec_stats_eco signoff-dunite_fec_eco handoff-eco

eco: $(B)/eco/fec_stats/views.done $(B)/eco/fec_stats/final.gds $(B)/eco/dunite_fec/synth.v \
     $(B)/eco/dunite_fec/views.done $(B)/eco/dunite_fec/final.gds ;

# ============================================================================
# Second stepping: sources
# ============================================================================

build/eco/src.key: FORCE
	@scripts/stage_key $@ $(sort $(shell find rtl tb -type f)) $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH))

# The testbench patch of the second stepping may not be there yet. Until it
# is, the copy keeps the base testbench and says so, and sign-off of the
# second stepping refuses to run (eco-bench-patch).
build/eco/src.done: build/eco/src.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$(ECO_RTL_PATCH)
	if [[ -f $(ECO_BENCH_PATCH) ]]; then \
	    patch -d $(ECO_SOURCE) -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$(ECO_BENCH_PATCH); \
	else \
	    echo "$(ECO_BENCH_PATCH) is not there yet: the second stepping has the base testbench"; \
	fi
	touch $@

eco-source: build/eco/src.done ;

eco-bench-patch:
	@[[ -f $(ECO_BENCH_PATCH) ]] || { echo "$(ECO_BENCH_PATCH) is missing: the second stepping is never signed off on the base testbench"; exit 1; }

# The patched fec_stats is synthesized by the same script and settings as the
# base. Its netlist is the reference that the changed layout is proved
# against.
$(B)/eco/fec_stats/synth.key: build/eco/src.done

# ============================================================================
# Second stepping: fec_stats layout
# ============================================================================

# The base layout records the scan chain and clock leaf that the flags will
# join. The step only reads the final database.
$(B)/fec_stats/provision.key: FORCE $(B)/fec_stats/final.odb
	@scripts/stage_key $@ $(B)/fec_stats/final.key $(call stage_inputs,fec_stats,eco_provision eco_leaf)

$(B)/fec_stats/place/eco_provision.txt: $(B)/fec_stats/provision.key
	$(call layout_stage,eco_provision,fec_stats)

views-fec_stats: $(B)/fec_stats/place/eco_provision.txt

# The change itself, then the base flow's routed repair, final step, views
# and GDS, each in build/eco/fec_stats. The change is metal only, so the
# routed repair there mends nothing and the final step places no fill.
revision_inputs = $(call layout_common,fec_stats) flow/$(1).tcl $(call recipe,revision_stage,eco/fec_stats)

$(B)/eco/fec_stats/eco.done $(B)/eco/fec_stats/final.odb: private export METAL_ONLY := 1

$(B)/eco/fec_stats/route.key: FORCE $(B)/fec_stats/final.odb $(B)/fec_stats/place/eco_provision.txt $(B)/eco/fec_stats/synth.v
	@scripts/stage_key $@ $(B)/fec_stats/final.key $(B)/fec_stats/place/eco_provision.txt \
	    $(B)/fec_stats/place/scan_chains.txt $(B)/eco/fec_stats/synth.v $(call revision_inputs,stats_eco)

$(B)/eco/fec_stats/route.odb: $(B)/eco/fec_stats/route.key
	$(call revision_stage,stats_eco,eco/fec_stats)

$(B)/eco/fec_stats/eco.key: FORCE $(B)/eco/fec_stats/route.odb
	@scripts/stage_key $@ $(B)/eco/fec_stats/route.key $(call revision_inputs,eco) "metal_only=1"

$(B)/eco/fec_stats/eco.done: $(B)/eco/fec_stats/eco.key
	$(call revision_stage,eco,eco/fec_stats)
	touch $@

$(B)/eco/fec_stats/final.key: FORCE $(B)/eco/fec_stats/eco.done
	@scripts/stage_key $@ $(B)/eco/fec_stats/eco.key $(call revision_inputs,final) "metal_only=1"

$(B)/eco/fec_stats/final.odb: $(B)/eco/fec_stats/final.key
	$(call revision_stage,final,eco/fec_stats)

$(B)/eco/fec_stats/views.key: FORCE $(B)/eco/fec_stats/final.odb
	@scripts/stage_key $@ $(B)/eco/fec_stats/final.key $(call revision_inputs,views)

$(B)/eco/fec_stats/views.done: VIEWS_FROM = final
$(B)/eco/fec_stats/views.done: $(B)/eco/fec_stats/views.key
	$(call revision_stage,views,eco/fec_stats,slow)
	$(call revision_stage,views,eco/fec_stats,typical)
	$(call revision_stage,views,eco/fec_stats,fast)
	touch $@

$(B)/eco/fec_stats/gds.key: FORCE $(B)/eco/fec_stats/final.odb
	@scripts/stage_key $@ $(B)/eco/fec_stats/final.key flow/gds.py

$(B)/eco/fec_stats/final.gds: $(B)/eco/fec_stats/gds.key
	$(PYTHON_EXE) flow/gds.py fec_stats --build $(B) --def $(B)/eco/fec_stats/final.def --out $@ \
	    > $(B)/eco/fec_stats/logs/gds.log 2>&1 || { tail -20 $(B)/eco/fec_stats/logs/gds.log; exit 1; }

# The equivalence checker pairs registers by name, and the flags keep the
# names of the spare flip-flops that they are in the layout. The final
# netlist is therefore proved in a copy that gives the flags the names of
# the patched RTL's registers, after the ECO's record of the spares used.
$(B)/eco/fec_stats/final_named.v: $(B)/eco/fec_stats/final.odb scripts/name_flags
	scripts/name_flags $(B)/eco/fec_stats/final.v $(B)/eco/fec_stats/place/stats_eco_spares.txt \
	    $(B)/eco/fec_stats/synth.v > $@

$(B)/eco/fec_stats/equiv-final.key: $(B)/%/equiv-final.key: FORCE $(B)/%/final_named.v
	@scripts/stage_key $@ $(B)/$*/final_named.v $(B)/$*/synth.key $(call sources,$*) $(equivalence_settings)

$(B)/eco/fec_stats/equiv-final.pass: $(B)/%/equiv-final.pass: $(B)/%/equiv-final.key
	$(call check_equivalence,$*,$(B)/$*/final_named.v,$(B)/$*/equiv-final)
	touch $@

# ============================================================================
# Second stepping: top
# ============================================================================

# The slices of the second stepping are the base's. Its top is the base top's
# final database with the revision field changed in metal, timed against the
# changed fec_stats. Its netlist for the proofs is the patched RTL
# synthesized by the base's script and settings.
$(B)/eco/fec_slice:
	mkdir -p $(B)/eco
	ln -sfn ../fec_slice $@

$(B)/eco/fec_slice/%: $(B)/fec_slice/% | $(B)/eco/fec_slice ;

$(B)/eco/dunite_fec/synth.key: build/eco/src.done

$(B)/eco/dunite_fec/place/scan_chains.txt: $(B)/dunite_fec/place/scan_chains.txt
	mkdir -p $(@D)
	ln -sfnr $< $@

$(B)/eco/dunite_fec/final.key: FORCE $(B)/dunite_fec/final.odb $(B)/eco/fec_stats/views.done $(B)/eco/fec_slice/views.done
	@scripts/stage_key $@ $(B)/dunite_fec/final.key $(B)/eco/fec_stats/views.key $(B)/fec_slice/views.key \
	    $(call layout_common,dunite_fec) flow/top_revision.tcl $(call recipe,revision_stage,eco/dunite_fec)

$(B)/eco/dunite_fec/final.odb: $(B)/eco/dunite_fec/final.key
	$(call revision_stage,top_revision,eco/dunite_fec)

$(B)/eco/dunite_fec/final.def $(B)/eco/dunite_fec/final.v $(B)/eco/dunite_fec/final.spef: $(B)/eco/dunite_fec/final.odb ;

$(B)/eco/dunite_fec/views.key: FORCE $(B)/eco/dunite_fec/final.odb $(B)/eco/dunite_fec/place/scan_chains.txt
	@scripts/stage_key $@ $(B)/eco/dunite_fec/final.key $(call layout_common,dunite_fec) flow/views.tcl \
	    $(call recipe,revision_stage,eco/dunite_fec)

$(B)/eco/dunite_fec/views.done: VIEWS_FROM = final
$(B)/eco/dunite_fec/views.done: $(B)/eco/dunite_fec/views.key
	$(call revision_stage,views,eco/dunite_fec,slow)
	$(call revision_stage,views,eco/dunite_fec,typical)
	$(call revision_stage,views,eco/dunite_fec,fast)
	touch $@

$(B)/eco/dunite_fec/gds.key: FORCE $(B)/eco/dunite_fec/final.odb $(B)/eco/fec_stats/final.gds $(B)/fec_slice/final.gds
	@scripts/stage_key $@ $(B)/eco/dunite_fec/final.key $(B)/eco/fec_stats/gds.key $(B)/fec_slice/gds.key flow/gds.py

$(B)/eco/dunite_fec/final.gds: $(B)/eco/dunite_fec/gds.key
	mkdir -p $(B)/eco/dunite_fec/logs
	$(PYTHON_EXE) flow/gds.py dunite_fec --build $(B) --def $(B)/eco/dunite_fec/final.def --block fec_stats=$(B)/eco/fec_stats/final.gds \
	    --out $@ > $(B)/eco/dunite_fec/logs/gds.log 2>&1 || { tail -20 $(B)/eco/dunite_fec/logs/gds.log; exit 1; }

# The picture of the changed region is drawn by OpenROAD's viewer.
picture-eco: $(B)/eco/fec_stats/final.def
	DESIGN=fec_stats BUILD_DIR=$(B)/eco/fec_stats NETLIST=$(B)/eco/fec_stats/synth.v SDC=$(call constraint_dir,fec_stats)/func.sdc \
	OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/eco_picture.tcl > $(B)/eco/fec_stats/logs/picture.log 2>&1 \
	|| { tail -20 $(B)/eco/fec_stats/logs/picture.log; exit 1; }

# The changed layouts are proved against the patched RTL, and their
# reference netlists against the same RTL.
equiv-eco: $(foreach level,$(ECO_LEVELS),$(B)/$(level)/equiv-synth.pass $(B)/$(level)/equiv-final.pass) ;

# ============================================================================
# Hand-off
# ============================================================================

# The views that chip integration receives for each level: GDS, abstract,
# timing models at each corner, final netlist, parasitics and constraints.
# $(1) level or eco/LEVEL, $(2) folder
define handoff_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(B)/$(1)/final.gds $(2)/$(notdir $(1)).gds
	cp $(B)/$(1)/views/$(notdir $(1)).lef $(2)/
	cp $(foreach corner,$(CORNERS),$(B)/$(1)/views/$(notdir $(1))_$(corner).lib) $(2)/
	cp $(B)/$(1)/final.v $(2)/$(notdir $(1)).v
	cp $(B)/$(1)/final.spef $(2)/$(notdir $(1)).spef
	$(call handoff_sdc,$(1),$(2))
	$(call check_handoff_sdc,$(1),$(2))
	cd $(2) && sha256sum * > SHA256SUMS
endef

# A level's sign-off run, whose parasitics the hand-off constraints read
signoff_run = build/signoff/$(notdir $(1))$(SIGNOFF_SUFFIX)$(if $(filter eco/%,$(1)),_eco)

# The hand-off constraints are standard SDC, one file a mode and corner,
# each written from the level's constraints on its final layout. A port
# budget's reference register is the one that sign-off takes at that corner
# on its own parasitics, so the level's sign-off run on the same layout must
# come first, and every final layout writes them anew.
# $(1) level or eco/LEVEL, $(2) folder
define handoff_sdc
	mkdir -p $(B)/$(1)/logs
	for mode in func shift; do for corner in $(CORNERS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" LEVEL=$(notdir $(1)) DEF=$(B)/$(1)/final.def \
	    SIGNOFF_RUN=$(call signoff_run,$(1)) SDC=$(call constraint_dir,$(1))/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    MACROS="$(MACROS_$(1))" BLOCK_VIEWS="$(foreach block,$(BOXES_$(1)),$(B)/$(block)/views)" \
	    OUT=$(2)/$(notdir $(1))_$${mode}_$$corner.sdc \
	    openroad -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(B)/$(1)/logs/handoff_sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(B)/$(1)/logs/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

# A plain timing session reads a hand-off SDC with the final netlist and the
# Liberty views alone, and times the port paths.
# $(1) level or eco/LEVEL, $(2) netlist, $(3) SDC, $(4) corner, $(5) report
define handoff_sdc_session
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(LAYOUT_VT)" LEVEL=$(notdir $(1)) NETLIST=$(2) SDC=$(3) CORNER=$(4) \
	MACROS="$(MACROS_$(1))" BLOCK_LIBS="$(foreach block,$(BOXES_$(1)),$(B)/$(block)/views/$(notdir $(block))_$(4).lib)" \
	REPORT=$(5) sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
endef

# $(1) level or eco/LEVEL, $(2) folder
define check_handoff_sdc
	mkdir -p $(B)/$(1)/handoff_check
	for mode in func shift; do for corner in $(CORNERS); do \
	    $(call handoff_sdc_session,$(1),$(2)/$(notdir $(1)).v,$(2)/$(notdir $(1))_$${mode}_$$corner.sdc,$$corner,$(B)/$(1)/handoff_check/$${mode}_$$corner.rpt) \
	        > $(B)/$(1)/handoff_check/$${mode}_$$corner.log 2>&1 \
	        || { grep -A30 '^FAIL' $(B)/$(1)/handoff_check/$${mode}_$$corner.log || tail -20 $(B)/$(1)/handoff_check/$${mode}_$$corner.log; exit 1; }; \
	    grep '^PASS' $(B)/$(1)/handoff_check/$${mode}_$$corner.log; \
	done; done
endef

.PHONY: check-handoff-sdc check-handoff-sdc-self-test

# The check is seen to fail first on the form that sources sign-off's
# helper, the top's constraints as committed, on a file whose reference
# register the top lacks, and on a shift-mode file with a reference register
# behind a clock gate held open, each at the slow corner.
# $(1) SDC, $(2) log name, $(3) the failure expected
define handoff_sdc_self_test
	! $(call handoff_sdc_session,dunite_fec,$(B)/dunite_fec/final.v,$(1),slow,$(B)/dunite_fec/handoff_check/$(2).rpt) \
	    > $(B)/dunite_fec/handoff_check/$(2).log 2>&1 \
	    || { echo "hand-off SDC self-test: the check passed $(1)"; exit 1; }
	grep -q "$(3)" $(B)/dunite_fec/handoff_check/$(2).log \
	    || { echo "hand-off SDC self-test: the check failed $(1) for another reason"; tail -20 $(B)/dunite_fec/handoff_check/$(2).log; exit 1; }
	grep -A3 '^FAIL' $(B)/dunite_fec/handoff_check/$(2).log
endef

check-handoff-sdc-self-test:
	mkdir -p $(B)/dunite_fec/handoff_check
	$(call handoff_sdc_self_test,$(call constraint_dir,dunite_fec)/func.sdc,self_test_helper,the constraints source)
	$(call handoff_sdc_self_test,tests/cases/handoff_unknown_register.sdc,self_test_register,u_no_such_register/CLK' not found)
	$(call handoff_sdc_self_test,tests/cases/handoff_gated_reference.sdc,self_test_gated,reference registers are not clocked)

# Reads the hand-off SDC that make handoff wrote, for every level of the
# product, without writing it again
check-handoff-sdc: check-handoff-sdc-self-test
	$(foreach level,$(LEVELS) $(ECO_LEVELS),$(call check_handoff_sdc,$(level),$(B)/handoff/$(level))$(newline))

handoff-%: views-% check-handoff-sdc-self-test
	$(call handoff_views,$*,$(B)/handoff/$*)

# The second stepping's hand-off holds its changed fec_stats and its top,
# with the ECO's scripts and patches. Its slices are the base's.
handoff-eco: eco check-handoff-sdc-self-test
	$(call handoff_views,eco/fec_stats,$(B)/handoff/eco/fec_stats)
	$(call handoff_views,eco/dunite_fec,$(B)/handoff/eco/dunite_fec)
	rm -rf $(B)/handoff/eco/scripts
	mkdir -p $(B)/handoff/eco/scripts
	cp flow/stats_eco.tcl flow/fec_stats/eco_patch.tcl flow/eco_provision.tcl flow/top_revision.tcl $(B)/fec_stats/place/eco_provision.txt \
	    $(if $(filter 1200,$(GRADE)),flow/fec_stats/grade_1200.tcl) \
	    $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(B)/handoff/eco/scripts/
	cd $(B)/handoff/eco/scripts && sha256sum * > SHA256SUMS

handoff-outline: $(LEVELS:%=handoff-%) handoff-eco

# Every product: the base's views in build/handoff, the derivative's in
# build/compact/handoff and the grade's in build/1200/handoff
handoff:
	$(MAKE) OUTLINE=base GRADE=1000 handoff-outline
	$(MAKE) OUTLINE=compact GRADE=1000 handoff-outline
	$(MAKE) OUTLINE=base GRADE=1200 handoff-outline

# ============================================================================
# Equivalence
# ============================================================================

# equiv-LEVEL proves the synthesized netlist, equiv-place-LEVEL the placed
# one, scan stitched, and equiv-final-LEVEL the final one against the RTL.
equivalence_settings = $(call recipe,check_equivalence,$*) $(call level_settings,$*) "vt=$(SYNTH_VT) $(LAYOUT_VT)" \
                       "budget=$(EQUIV_BUDGET_S)" "reset_cycles=$(EQUIV_RESET_CYCLES)" "equiv_version=$(EQUIV_VERSION)"

$(B)/%/equiv-synth.key: FORCE $(B)/%/synth.v
	@scripts/stage_key $@ $(B)/$*/synth.v $(call sources,$*) $(equivalence_settings)

$(B)/%/equiv-place.key: FORCE $(B)/%/place.odb
	@scripts/stage_key $@ $(B)/$*/place.v $(B)/$*/synth.key $(call sources,$*) $(equivalence_settings)

$(B)/%/equiv-synth.pass: $(B)/%/equiv-synth.key
	$(call check_equivalence,$*,$(B)/$*/synth.v,$(B)/$*/equiv-synth)
	touch $@

$(B)/%/equiv-final.key: FORCE $(B)/%/final.odb
	@scripts/stage_key $@ $(B)/$*/final.v $(B)/$*/synth.key $(call sources,$*) $(equivalence_settings)

$(B)/%/equiv-place.pass: $(B)/%/equiv-place.key
	$(call check_equivalence,$*,$(B)/$*/place.v,$(B)/$*/equiv-place)
	touch $@

$(B)/%/equiv-final.pass: $(B)/%/equiv-final.key
	$(call check_equivalence,$*,$(B)/$*/final.v,$(B)/$*/equiv-final)
	touch $@

equiv-place-%: $(B)/%/equiv-place.pass ;
equiv-final-%: $(B)/%/equiv-final.pass ;

equiv-%: $(B)/%/equiv-synth.pass ;

equiv: $(LEVELS:%=equiv-%)

# ============================================================================
# Early sign-off
# ============================================================================

# Runs on the placed DEF with EARLY_FROM=place, else on the synthesized
# netlist. A level that CI does not place has no taps to judge.
EARLY_FROM ?= synth

early_input = $(if $(filter place,$(EARLY_FROM)),$(B)/$(1)/place.def,$(B)/$(1)/synth.v)

early-%: $$(call early_input,$$*)
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml --early $(call early_input,$*)

early: $(LEVELS:%=early-%)

# ============================================================================
# Scan shift and four-state simulation
# ============================================================================

include tools/sim.mk

.PHONY: sim-checks eco-sim-checks

# scan-shift-LEVEL and four-state-LEVEL run on the final netlists, and
# scan-shift-place-LEVEL and four-state-place-LEVEL on the placed ones, scan
# stitched. A top's runs take its partitions' netlists of the same stage.
# Each self-test runs first, so that its check is seen to fail on a bad
# input before it is trusted.
sim_check_inputs = scripts/scan_shift.py scripts/four_state.py $(wildcard tb/checks/*.sv rtl/models/*.sv) \
                   $(call sources,$(1)) $(call recipe,scan_shift,$(1)) $(call recipe,four_state,$(1)) \
                   "sim_version=$(SIM_VERSION)"

$(B)/%/sim_checks_place.key: FORCE $(B)/%/place.odb $$(foreach block,$$(BOXES_$$*),$(B)/$$(block)/place.odb)
	@scripts/stage_key $@ $(B)/$*/place.key $(foreach block,$(BOXES_$*),$(B)/$(block)/place.key) \
	    $(call sim_check_inputs,$*)

$(B)/%/sim_checks_final.key: FORCE $(B)/%/final.odb $$(foreach block,$$(BOXES_$$*),$(B)/$$(block)/final.odb)
	@scripts/stage_key $@ $(B)/$*/final.key $(foreach block,$(BOXES_$*),$(B)/$(block)/final.key) \
	    $(call sim_check_inputs,$*)

$(B)/%/scan_shift_place.pass: $(B)/%/sim_checks_place.key
	$(call scan_shift,$*,place,--self-test,scan_shift_self_test_place)
	$(call scan_shift,$*,place,,scan_shift_place)
	touch $@

$(B)/%/scan_shift_final.pass: $(B)/%/sim_checks_final.key
	$(call scan_shift,$*,final,--self-test,scan_shift_self_test_final)
	$(call scan_shift,$*,final,,scan_shift_final)
	touch $@

$(B)/%/four_state_place.pass: $(B)/%/sim_checks_place.key
	$(call four_state,$*,place,--self-test,four_state_self_test_place)
	$(call four_state,$*,rtl,,four_state_rtl_place)
	$(call four_state,$*,place,,four_state_place)
	touch $@

$(B)/%/four_state_final.pass: $(B)/%/sim_checks_final.key
	$(call four_state,$*,final,--self-test,four_state_self_test_final)
	$(call four_state,$*,rtl,,four_state_rtl_final)
	$(call four_state,$*,final,,four_state_final)
	touch $@

scan-shift-place-%: $(B)/%/scan_shift_place.pass ;
four-state-place-%: $(B)/%/four_state_place.pass ;
scan-shift-%:       $(B)/%/scan_shift_final.pass ;
four-state-%:       $(B)/%/four_state_final.pass ;

sim-checks: $(LEVELS:%=scan-shift-%) $(LEVELS:%=four-state-%)

# The second stepping's levels are named eco/LEVEL, as their folders.
ECO_CHECKS := CHECK_BUILD=$(B)/eco CHECK_DIR=$(B)/eco/checks \
              CHECK_DESIGN=$(if $(filter 1200,$(GRADE)),design_eco_1200.json,design_eco.json)

eco-sim-checks: $(foreach level,$(ECO_LEVELS),$(B)/$(level)/scan_shift_final.pass $(B)/$(level)/four_state_final.pass) ;

# ============================================================================
# Timing, power, Vt and floorplan checks
# ============================================================================

# Flat timing across the hierarchy, insertion delay, idle power, SLVT share
# and the final floorplan, each on the final layout of every level.
.PHONY: checks check-flat check-insertion check-power check-power-table check-vt check-floorplan-final check-self-test

FLAT_RUNS := func-slow func-fast shift-slow shift-fast

checks: check-flat check-insertion check-power check-vt check-floorplan-final

check-flat: $(FLAT_RUNS:%=check-flat-%)

check-flat-%: $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).v $(CHECK_BUILD)/$(level)/$(CHECK_STAGE).spef)
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

check-insertion: $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).v $(CHECK_BUILD)/$(level)/$(CHECK_STAGE).spef)
	$(call insertion_delay,slow)
	$(call insertion_delay,fast)

check-power: $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).v $(CHECK_BUILD)/$(level)/$(CHECK_STAGE).spef)
	$(call power_activity,workload)
	$(call power_activity,idle)
	$(call idle_power)

# The power session alone, from the activity files in POWER_ACTIVITY_DIR
check-power-table: $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).v $(CHECK_BUILD)/$(level)/$(CHECK_STAGE).spef)
	$(call idle_power)

check-vt: $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).def)
	$(PYTHON) scripts/vt_share.py --build $(CHECK_BUILD) --stage $(CHECK_STAGE) $(if $(filter 1,$(CHECK_SELF_TEST)),--self-test)

check-floorplan-final: $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/final.def)
	$(PYTHON) scripts/check_floorplan.py --build $(CHECK_BUILD) --outline $(OUTLINE) --stage final $(if $(filter 1,$(CHECK_SELF_TEST)),--self-test)

check-self-test: CHECK_SELF_TEST = 1
check-self-test: check-flat-func-slow check-flat-func-fast check-insertion check-power check-vt check-floorplan-final \
                 check-handoff-sdc-self-test

# ============================================================================
# Tests
# ============================================================================

SIGNOFF_CORES ?= 8

# The top's testbench reaches every module, so its coverage stands for the
# RTL of all levels.
test: check-model
	signoff run signoff/dunite_fec.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES)

check-model:
	cd model && $(PYTHON) -m unittest -q test_model

# ============================================================================
# Sign-off
# ============================================================================

# Within an outline the layouts of every level and of the second stepping
# come first. The partitions' sign-off runs then go side by side, with the
# second stepping's fec_stats and the project's own checks, which read the
# layouts alone. The two tops follow, since each top's levels check reads
# its partitions' runs. Every group runs even where an earlier one failed,
# and the run fails at the end.
SIGNOFF_RUNS := fec_slice fec_stats fec_stats_eco dunite_fec dunite_fec_eco

.PHONY: signoff-outline project-checks $(SIGNOFF_RUNS:%=signoff-run-%)

signoff-outline: $(LEVELS:%=views-%) eco eco-bench-patch
	failed=0; \
	$(MAKE) -j 4 -k signoff-run-fec_slice signoff-run-fec_stats signoff-run-fec_stats_eco project-checks || failed=1; \
	$(MAKE) -j 2 -k signoff-run-dunite_fec signoff-run-dunite_fec_eco || failed=1; \
	exit $$failed

project-checks:
	failed=0; \
	$(MAKE) -k sim-checks checks || failed=1; \
	$(MAKE) -k check-self-test || failed=1; \
	$(MAKE) -k eco-sim-checks || failed=1; \
	$(MAKE) -k checks $(ECO_CHECKS) || failed=1; \
	exit $$failed

signoff-run-fec_slice signoff-run-fec_stats signoff-run-dunite_fec: signoff-run-%:
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml $(SIGNOFF_FLAGS)

signoff-run-fec_stats_eco signoff-run-dunite_fec_eco: signoff-run-%:
	signoff run signoff/$(subst _eco,,$*)$(SIGNOFF_SUFFIX)_eco.toml $(SIGNOFF_FLAGS)

# Every product. The derivative lays out the base's netlists and every
# second stepping reads the same patched sources, so both are made first,
# and the three products are then laid out side by side. Of the sign-off
# runs at most SIGNOFF_JOBS go at once, the partitions', the second
# steppings' fec_stats and each product's project checks first and the
# tops after them, since a top's levels check reads its partitions' runs.
# A run takes up to about 11 GB while it builds its benches, and eight runs
# side by side were ended by the kernel for lack of memory on a 47 GB
# machine. SIGNOFF_FLAGS sets each run's cores (-j).
SIGNOFF_JOBS ?= 4
PRODUCT_OPTIONS := "OUTLINE=base GRADE=1000" "OUTLINE=compact GRADE=1000" "OUTLINE=base GRADE=1200"

.PHONY: signoff-base signoff-compact signoff-1200 signoff-layouts
signoff: signoff-layouts
	failed=0; \
	for options in $(PRODUCT_OPTIONS); do \
	    for target in signoff-run-fec_slice signoff-run-fec_stats signoff-run-fec_stats_eco project-checks; do \
	        echo "$$options $$target"; \
	    done; \
	done | xargs -P $(SIGNOFF_JOBS) -L 1 sh -c '$(MAKE) -k $$0 $$1 $$2 > build/$$(echo $$0_$$1_$$2 | tr = _).log 2>&1' \
	    || failed=1; \
	for options in $(PRODUCT_OPTIONS); do \
	    for target in signoff-run-dunite_fec signoff-run-dunite_fec_eco; do \
	        echo "$$options $$target"; \
	    done; \
	done | xargs -P $(SIGNOFF_JOBS) -L 1 sh -c '$(MAKE) -k $$0 $$1 $$2 > build/$$(echo $$0_$$1_$$2 | tr = _).log 2>&1' \
	    || failed=1; \
	grep -h -E '^SIGNOFF|^(PASS|FAIL)' build/OUTLINE_*.log; \
	exit $$failed

signoff-layouts:
	mkdir -p build
	$(MAKE) OUTLINE=base GRADE=1000 synth
	$(MAKE) OUTLINE=base GRADE=1000 eco-source
	failed=0; \
	for options in $(PRODUCT_OPTIONS); do echo "$$options"; done \
	    | xargs -P 3 -L 1 sh -c '$(MAKE) $$0 $$1 $(LEVELS:%=views-%) eco eco-bench-patch \
	          > build/layout_$$(echo $$0_$$1 | tr = _).log 2>&1' || failed=1; \
	exit $$failed

signoff-base:
	$(MAKE) OUTLINE=base GRADE=1000 signoff-outline

signoff-compact:
	$(MAKE) OUTLINE=compact GRADE=1000 signoff-outline

signoff-1200:
	$(MAKE) OUTLINE=base GRADE=1200 signoff-outline

signoff-dunite_fec: $(PARTITIONS:%=signoff-%)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
signoff-%: views-%
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml $(SIGNOFF_FLAGS)

signoff-fec_stats_eco: eco eco-bench-patch
	signoff run signoff/fec_stats$(SIGNOFF_SUFFIX)_eco.toml $(SIGNOFF_FLAGS)

signoff-dunite_fec_eco: signoff-fec_stats_eco
	signoff run signoff/dunite_fec$(SIGNOFF_SUFFIX)_eco.toml $(SIGNOFF_FLAGS)

FORCE:
