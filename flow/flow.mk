# Physical flow of both levels, included by the root Makefile
#
# A level L plugs in with its settings file flow/L.mk, which sets
#   L.STAGES        stage names in run order, the last one the final checkpoint
#   L.SCRIPTS       its own script folder under flow/scripts (tile, top)
#   L.NAME          a setting that every stage of L reads
#   L.STAGE.NAME    a setting that only that stage reads (STAGE may also be views or check)
# Each setting reaches the stage's tool as the environment variable NAME.
# A setting whose name ends in _FILES lists inputs that make builds first and whose content joins the stage's hash.
# Stage STAGE runs flow/scripts/L.SCRIPTS/STAGE.tcl when that exists, else flow/scripts/STAGE.tcl.
# synth runs Yosys and writes build/L/1_synth.v, every other stage runs OpenROAD and writes build/L/N_STAGE.odb.
# L.views.CORNERS names the corners of the timing views that L-views writes, one OpenROAD session each.
# L.STAGE.NUM_THREADS gives one stage its own pinned thread count, which joins that stage's hash.

NUM_THREADS ?= 4
FLOW_BUILD ?= build
FLOW_SCRIPTS := flow/scripts
FLOW_LEVELS := $(patsubst flow/%.mk,%,$(filter-out flow/flow.mk,$(wildcard flow/*.mk)))

# Platform, read in place from the machine image's flow installation unless FLOW_HOME names another
export FLOW_HOME ?= /opt/orfs/flow
platform.PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
platform.TECH_LEF := $(platform.PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
platform.VT_TAGS := L R SL
platform.SC_LEFS := $(foreach vt,$(platform.VT_TAGS),$(platform.PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
platform.SET_RC := $(platform.PLATFORM_DIR)/setRC.tcl
platform.MAKE_TRACKS := $(platform.PLATFORM_DIR)/openRoad/make_tracks.tcl
platform.TAP_CELL := TAPCELL_ASAP7_75t_R
platform.TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
platform.TIELO_CELL := TIELOx1_ASAP7_75t_L L
platform.DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_lib_dir := $(platform.PLATFORM_DIR)/lib/NLDM
flow_vts := LVT RVT SLVT
flow_libs = $(foreach vt,$(flow_vts),\
  $(flow_lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(flow_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(flow_lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(flow_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(flow_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
platform.LIBS_SS := $(call flow_libs,SS)
platform.LIBS_FF := $(call flow_libs,FF)
platform.LIBS_TT := $(call flow_libs,TT)

include $(FLOW_LEVELS:%=flow/%.mk)

.PHONY: flow-force
flow-force:

# Settings of level $(1) and stage $(2), as NAME='value' words
flow_stage_vars = $(filter platform.% $(1).$(2).%,$(.VARIABLES)) \
  $(filter-out $(1).STAGES $(1).SCRIPTS $(foreach s,$($(1).STAGES) views check,$(1).$(s).%),$(filter $(1).%,$(.VARIABLES)))
flow_env = $(foreach v,$(sort $(call flow_stage_vars,$(1),$(2))),$(lastword $(subst ., ,$(v)))='$(strip $($(v)))')
flow_files = $(foreach v,$(call flow_stage_vars,$(1),$(2)),$(if $(filter %_FILES,$(v)),$(filter-out /%,$($(v)))))
flow_script = $(firstword $(wildcard $(FLOW_SCRIPTS)/$($(1).SCRIPTS)/$(2).tcl) $(FLOW_SCRIPTS)/$(2).tcl)

# Shared files that a stage's script reads besides common.tcl, hashed with it
flow_helpers.synth := $(FLOW_SCRIPTS)/abc_delay.script
flow_helpers.pins := $(FLOW_SCRIPTS)/pin_lists.tcl
flow_helpers.stitch := $(FLOW_SCRIPTS)/pin_lists.tcl
flow_helpers.place := $(FLOW_SCRIPTS)/reports.tcl
flow_helpers.cts := $(FLOW_SCRIPTS)/timing_reports.tcl
flow_helpers.grt := $(FLOW_SCRIPTS)/timing_reports.tcl $(FLOW_SCRIPTS)/corners.tcl
flow_helpers.eco := $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/eco_edits.tcl
flow_helpers.hold := $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/eco_edits.tcl $(FLOW_SCRIPTS)/extract_report.tcl \
  $(FLOW_SCRIPTS)/clock_eco.tcl $(FLOW_SCRIPTS)/top/clock_trunk.tcl
flow_helpers.slew := $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract_report.tcl
flow_helpers.final := $(FLOW_SCRIPTS)/timing_reports.tcl

# One stage: level $(1), stage $(2), script $(3), input checkpoint $(4), output $(5), tool command $(6)
# A checkpoint that is newer than its stage's time record was left by a run that did not end (a stage may
# write its checkpoint before its last step, as the ECO stage does), so the stamp is touched and the stage
# runs again.
define flow_stage
$(FLOW_BUILD)/$(1)/stamps/$(notdir $(5)).hash: $(3) $(4) $(flow_helpers.$(2)) $(call flow_files,$(1),$(2)) flow-force
	@mkdir -p $$(@D) $(dir $(5)) $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@new=$$@.$$$$$$$$.new; \
	{ printf '%s\n' $(call flow_env,$(1),$(2)) NUM_THREADS=$(NUM_THREADS); \
	   sha256sum $(3) $(FLOW_SCRIPTS)/common.tcl $(flow_helpers.$(2)) $(4) $(call flow_files,$(1),$(2)); } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi; \
	if [ -e $(5) ] && ! [ $(FLOW_BUILD)/$(1)/logs/$(basename $(notdir $(5))).time -nt $(5) ]; then \
	  echo "[$(1)] $(notdir $(5)) is newer than its run's end record, so that run did not end: it is made again"; \
	  touch $$@; fi

$(5): $(FLOW_BUILD)/$(1)/stamps/$(notdir $(5)).hash
	@echo "[$(1)] $(notdir $(5))"
	@start=$$$$(date +%s); \
	env $(call flow_env,$(1),$(2)) NUM_THREADS=$(or $($(1).$(2).NUM_THREADS),$(NUM_THREADS)) LEVEL=$(1) STAGE=$(2) \
	  INPUT=$(4) OUTPUT=$(5) BUILD_DIR=$(FLOW_BUILD)/$(1) REPORTS=$(FLOW_BUILD)/$(1)/reports \
	  $(6) $(3) > $(FLOW_BUILD)/$(1)/logs/$(basename $(notdir $(5))).log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$(1)/logs/$(basename $(notdir $(5))).log; exit 1; }; \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1)/logs/$(basename $(notdir $(5))).time
endef

# The check reads CHECK_DB in place of the last checkpoint when it is given, or the checkpoint of CHECK_STAGE.
# The views are written from VIEWS_FROM's checkpoint when it is set, so CI can stop a level early.
CHECK_DB ?=
CHECK_STAGE ?=
VIEWS_FROM ?=

flow_yosys = yosys -c
flow_openroad = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
flow_openroad_gui = openroad -no_init -no_splash -gui -threads $(NUM_THREADS)

# Checkpoint of stage $(2) of level $(1)
flow_checkpoint = $(FLOW_BUILD)/$(1)/$(call flow_find,$(2),$($(1).STAGES))_$(2)$(if $(filter synth,$(2)),.v,.odb)

# Position of word $(1) in list $(2), counting from 1
flow_find = $(strip $(foreach i,$(shell seq $(words $(2))),$(if $(filter $(1),$(word $(i),$(2))),$(i))))

define flow_level
flow_last.$(1) := $$(call flow_checkpoint,$(1),$$(lastword $$($(1).STAGES)))

$$(foreach s,$$($(1).STAGES),$$(eval $$(call flow_stage,$(1),$$(s),$$(call flow_script,$(1),$$(s)),$$(if $$(filter synth,$$(s)),,$$(call flow_checkpoint,$(1),$$(word $$(call flow_find,$$(s),$$($(1).STAGES)),x $$($(1).STAGES)))),$$(call flow_checkpoint,$(1),$$(s)),$$(if $$(filter synth,$$(s)),$$(flow_yosys),$$(flow_openroad)))))

$$(foreach s,$$($(1).STAGES),$$(eval .PHONY: $(1)-$$(s))$$(eval $(1)-$$(s): $$(call flow_checkpoint,$(1),$$(s))))

$(1)-$$(lastword $$($(1).STAGES)): $(FLOW_BUILD)/$(1)/reports/$(1)_placed.png
$(FLOW_BUILD)/$(1)/reports/$(1)_placed.png: $$(flow_last.$(1)) $(FLOW_SCRIPTS)/picture.tcl
	@env INPUT=$$< OUTPUT=$$@ xvfb-run -a $(flow_openroad_gui) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1

flow_views_source.$(1) := $$(if $$(VIEWS_FROM),$$(call flow_checkpoint,$(1),$$(VIEWS_FROM)),$$(flow_last.$(1)))
flow_check_source.$(1) := $$(if $$(CHECK_STAGE),$$(call flow_checkpoint,$(1),$$(CHECK_STAGE)),$$(flow_last.$(1)))
flow_views.$(1) := $$(foreach c,$$($(1).views.CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$$(c).lib) $$(if $$($(1).views.CORNERS),$(FLOW_BUILD)/$(1)/views/$(1).lef)
$$(foreach c,$$($(1).views.CORNERS),$$(eval $$(call flow_stage,$(1),views,$$(call flow_script,$(1),views),$$(flow_views_source.$(1)),$(FLOW_BUILD)/$(1)/views/$(1)_$$(c).lib,env CORNER=$$(c) $$(flow_openroad))))
$$(if $$($(1).views.CORNERS),$$(eval $$(call flow_stage,$(1),views,$$(call flow_script,$(1),views),$$(flow_views_source.$(1)),$(FLOW_BUILD)/$(1)/views/$(1).lef,env CORNER=LEF $$(flow_openroad))))

.PHONY: $(1)-views $(1)-check
$(1)-views: $$(flow_views.$(1))

$(1)-check: $$(if $$(CHECK_DB),,$$(flow_check_source.$(1)))
	@env $$(call flow_env,$(1),check) NUM_THREADS=$(NUM_THREADS) LEVEL=$(1) STAGE=check \
	  INPUT=$$(or $$(CHECK_DB),$$(flow_check_source.$(1))) REPORTS=$(FLOW_BUILD)/$(1)/reports \
	  $$(flow_openroad) $$(call flow_script,$(1),check)
endef

$(foreach l,$(FLOW_LEVELS),$(eval $(call flow_level,$(l))))
