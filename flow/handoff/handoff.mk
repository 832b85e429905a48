# Hand-off views of both levels, written from each level's final database into one folder with its manifest
# HANDOFF_FROM.L and HANDOFF_DIR.L point a run at other folders.

HANDOFF_LEVELS := fdtd_tile fdtd_top
HANDOFF_MODES := func shift
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
handoff_openroad = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
handoff_common := $(FLOW_SCRIPTS)/common.tcl
handoff_sdc_helper := /opt/signoff/sdc.tcl

HANDOFF_FROM.fdtd_tile ?= $(FLOW_BUILD)/fdtd_tile
HANDOFF_FROM.fdtd_top ?= $(FLOW_BUILD)/fdtd_top
HANDOFF_DIR.fdtd_tile ?= $(HANDOFF_DIR)
HANDOFF_DIR.fdtd_top ?= $(HANDOFF_DIR)

# The flat checks read the handed-off netlists, parasitics and SDC
FLAT_TILE := $(HANDOFF_DIR.fdtd_tile)
FLAT_TOP := $(HANDOFF_DIR.fdtd_top)

# Set to 1 to hand off a placed level with estimated parasitics, for trials only
HANDOFF_ALLOW_PLACED ?= 0

# The thread count stays out of the stamps, since it changes no view
handoff_settings = PLATFORM_DIR=$(platform.PLATFORM_DIR) SET_RC=$(platform.SET_RC) \
  LIBS_SS='$(strip $(platform.LIBS_SS))' LIBS_TT='$(strip $(platform.LIBS_TT))' LIBS_FF='$(strip $(platform.LIBS_FF))' \
  ALLOW_PLACED=$(HANDOFF_ALLOW_PLACED)
handoff_env = $(handoff_settings) NUM_THREADS=$(NUM_THREADS)

# The top's own views, written here from the hand-off parasitics rather than by a stage of its flow
fdtd_top.views.CORNERS := SS TT FF
fdtd_top.views.VIEW_SDC_FILES := constraints/fdtd_top_views.sdc

# The top reads its tiles by their handed-off Liberty and the memories by their one typical view
handoff_libs.fdtd_tile.SS :=
handoff_libs.fdtd_tile.FF :=
$(foreach corner,$(fdtd_top.views.CORNERS),\
  $(eval handoff_libs.fdtd_top.$(corner) := $(fdtd_top_ram_libs) $(HANDOFF_DIR.fdtd_tile)/fdtd_tile_$(corner).lib))

handoff_tile_views := fdtd_tile.lef $(foreach corner,SS TT FF,fdtd_tile_$(corner).lib)

.PHONY: handoff handoff-force handoff-check
handoff-force:

# Stamp $@ holds the hash of the settings $(1) and of the files $(2), and changes only when they do.
# Each make writes through a file of its own, as the flow's stamps do, so two makes can check one stamp.
define handoff_stamp
	@mkdir -p $(@D)
	@set -o pipefail; new=$@.$$$$.new; { printf '%s\n' $(1); sha256sum $(2); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Step $(1) in folder $(2): the command $(3), with its log and time in $(2)/logs
define handoff_run
	@mkdir -p $(2)/logs
	@echo "[handoff] $(1)"
	@start=$$(date +%s); $(3) > $(2)/logs/$(1).log 2>&1 || { tail -n 30 $(2)/logs/$(1).log; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" > $(2)/logs/$(1).time
endef

# Where view $(1) of level $(2) at corner or mode $(3) came from, with the scripts and constraints $(4)
handoff_record = $(PYTHON) flow/handoff/manifest.py record --file $(1) --level $(2) --condition $(3) \
  --database-stamp $(handoff_db_stamp.$(2)) --out $(dir $(1))stamps/$(notdir $(1)).json $(4)

# Level $(1): its database, netlist, parasitics, mode SDC and GDS
define handoff_level
handoff_db.$(1) := $$(HANDOFF_FROM.$(1))/final.odb
handoff_db_stamp.$(1) := $$(HANDOFF_DIR.$(1))/stamps/$(1).odb.sha256
handoff_extract_stamp.$(1) := $$(HANDOFF_DIR.$(1))/stamps/$(1).extract.hash
handoff_files.$(1) := $$(addprefix $$(HANDOFF_DIR.$(1))/$(1),.v .spef .gds $$(HANDOFF_MODES:%=_%.sdc))

.PHONY: $(1)-handoff
$(1)-handoff: $$(handoff_files.$(1))

# The database's content, so that a new date alone rebuilds nothing
$$(handoff_db_stamp.$(1)): $$(handoff_db.$(1)) handoff-force
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $$< > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$$(handoff_extract_stamp.$(1)): $$(handoff_db_stamp.$(1)) $$(handoff_libs.$(1).SS) flow/handoff/extract.tcl handoff-force
	$$(call handoff_stamp,$$(handoff_settings),$$(filter-out handoff-force,$$^) $$(handoff_common))

$$(HANDOFF_DIR.$(1))/$(1).v $$(HANDOFF_DIR.$(1))/$(1).spef &: $$(handoff_extract_stamp.$(1))
	$$(call handoff_run,$(1)_extract,$$(HANDOFF_DIR.$(1)),env $$(handoff_env) EXTRA_LIB_FILES='$$(handoff_libs.$(1).SS)' \
	  INPUT=$$(handoff_db.$(1)) NETLIST=$$(HANDOFF_DIR.$(1))/$(1).v SPEF=$$(HANDOFF_DIR.$(1))/$(1).spef \
	  $$(handoff_openroad) flow/handoff/extract.tcl)
	@$$(call handoff_record,$$(HANDOFF_DIR.$(1))/$(1).v,$(1),-,flow/handoff/extract.tcl $$(handoff_common))
	@$$(call handoff_record,$$(HANDOFF_DIR.$(1))/$(1).spef,$(1),-,flow/handoff/extract.tcl $$(handoff_common))

$$(foreach mode,$$(HANDOFF_MODES),$$(eval $$(call handoff_mode_sdc,$(1),$$(mode))))

# The GDS is taken only when its top cell places exactly the database's instances
$$(HANDOFF_DIR.$(1))/stamps/$(1).gds.hash: $$(handoff_db_stamp.$(1)) $$(HANDOFF_FROM.$(1))/final.gds \
  flow/handoff/cells_db.tcl flow/handoff/cells_gds.py handoff-force
	$$(call handoff_stamp,,$$(filter-out handoff-force,$$^))

$$(HANDOFF_DIR.$(1))/$(1).gds: $$(HANDOFF_DIR.$(1))/stamps/$(1).gds.hash
	$$(call handoff_run,$(1)_cells_db,$$(HANDOFF_DIR.$(1)),env INPUT=$$(handoff_db.$(1)) \
	  OUTPUT=$$(HANDOFF_DIR.$(1))/logs/$(1)_db.cells $$(handoff_openroad) flow/handoff/cells_db.tcl)
	$$(call handoff_run,$(1)_cells_gds,$$(HANDOFF_DIR.$(1)),klayout -zz -rd gds=$$(HANDOFF_FROM.$(1))/final.gds \
	  -rd out=$$(HANDOFF_DIR.$(1))/logs/$(1)_gds.cells -r flow/handoff/cells_gds.py)
	@cmp -s $$(HANDOFF_DIR.$(1))/logs/$(1)_db.cells $$(HANDOFF_DIR.$(1))/logs/$(1)_gds.cells || { \
	  diff $$(HANDOFF_DIR.$(1))/logs/$(1)_db.cells $$(HANDOFF_DIR.$(1))/logs/$(1)_gds.cells | head -n 20; \
	  echo "FAIL $$(HANDOFF_FROM.$(1))/final.gds does not place the instances of $$(handoff_db.$(1))"; exit 1; }
	cp $$(HANDOFF_FROM.$(1))/final.gds $$@
	@$$(call handoff_record,$$@,$(1),-,flow/handoff/cells_db.tcl flow/handoff/cells_gds.py)

# The final database and GDS come from the level's own flow, which the hand-off never starts
$$(handoff_db.$(1)) $$(HANDOFF_FROM.$(1))/final.gds:
	@echo "FAIL $$@ is missing; run make $(1)-final first"
	@exit 1
endef

# Mode $(2) of level $(1), with the reference pins that the finished clock tree gives
define handoff_mode_sdc
$$(HANDOFF_DIR.$(1))/stamps/$(1)_$(2).sdc.hash: constraints/$(1)_$(2).sdc $$(handoff_db_stamp.$(1)) \
  $$(handoff_extract_stamp.$(1)) $$(HANDOFF_DIR.$(1))/$(1).spef $$(handoff_libs.$(1).SS) $$(handoff_libs.$(1).FF) \
  flow/handoff/constraints.tcl handoff-force
	$$(call handoff_stamp,$$(handoff_settings),$$(filter-out handoff-force %.spef,$$^) $$(handoff_common) $$(handoff_sdc_helper))

$$(HANDOFF_DIR.$(1))/$(1)_$(2).sdc: $$(HANDOFF_DIR.$(1))/stamps/$(1)_$(2).sdc.hash
	$$(call handoff_run,$(1)_$(2)_sdc,$$(HANDOFF_DIR.$(1)),env $$(handoff_env) \
	  EXTRA_LIB_FILES_SS='$$(handoff_libs.$(1).SS)' EXTRA_LIB_FILES_FF='$$(handoff_libs.$(1).FF)' \
	  INPUT=$$(handoff_db.$(1)) SPEF=$$(HANDOFF_DIR.$(1))/$(1).spef MODE_SDC=constraints/$(1)_$(2).sdc OUTPUT=$$@ \
	  $$(handoff_openroad) flow/handoff/constraints.tcl)
	@$$(call handoff_record,$$@,$(1),$(2),constraints/$(1)_$(2).sdc flow/handoff/constraints.tcl $$(handoff_common))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The tile's abstract and timing views come from its views stage, one session a corner. A view is copied
# only when the stamp that stage left equals the stamp recomputed with the final database's content, so a
# view from another checkpoint (VIEWS_FROM) or from other inputs is refused. A view older than its stamp
# is refused as well, since make would write it again.
handoff_tile_source := $(HANDOFF_FROM.fdtd_tile)
handoff_views_stamp = set -o pipefail; { printf '%s\n' $(call flow_env,fdtd_tile,views) NUM_THREADS=$(NUM_THREADS); \
  sha256sum $(call flow_script,fdtd_tile,views) $(FLOW_SCRIPTS)/common.tcl $(flow_helpers.views); \
  echo "$$(cut -d' ' -f1 $(handoff_db_stamp.fdtd_tile))  $(flow_last.fdtd_tile)"; \
  sha256sum $(call flow_files,fdtd_tile,views); } | sha256sum

define handoff_tile_view
$(HANDOFF_DIR.fdtd_tile)/stamps/$(1).hash: $(handoff_db_stamp.fdtd_tile) handoff-force
	$$(call handoff_stamp,,$(handoff_db_stamp.fdtd_tile) $(handoff_tile_source)/views/$(1) $(handoff_tile_source)/stamps/$(1).hash)

$(HANDOFF_DIR.fdtd_tile)/$(1): $(HANDOFF_DIR.fdtd_tile)/stamps/$(1).hash
	@$$(handoff_views_stamp) | cmp -s - $(handoff_tile_source)/stamps/$(1).hash || { \
	  echo "FAIL $(handoff_tile_source)/views/$(1) was not written from $(handoff_db.fdtd_tile) by the views stage as it stands (NUM_THREADS=$(NUM_THREADS)); run make fdtd_tile-views"; exit 1; }
	@test ! $(handoff_tile_source)/stamps/$(1).hash -nt $(handoff_tile_source)/views/$(1) || { \
	  echo "FAIL $(handoff_tile_source)/views/$(1) is older than its stamp; run make fdtd_tile-views"; exit 1; }
	cp $(handoff_tile_source)/views/$(1) $$@
	@$$(call handoff_record,$$@,fdtd_tile,$(2),$(call flow_script,fdtd_tile,views) $(FLOW_SCRIPTS)/common.tcl $(call flow_files,fdtd_tile,views))
endef

$(eval $(call handoff_tile_view,fdtd_tile.lef,-))
$(foreach corner,SS TT FF,$(eval $(call handoff_tile_view,fdtd_tile_$(corner).lib,$(corner))))
handoff_files.fdtd_tile += $(addprefix $(HANDOFF_DIR.fdtd_tile)/,$(handoff_tile_views))
fdtd_tile-handoff: $(addprefix $(HANDOFF_DIR.fdtd_tile)/,$(handoff_tile_views))

# The top's abstract. Only a layer above its signal layers that holds nothing but supply pins loses its cover.
handoff_top_dir := $(HANDOFF_DIR.fdtd_top)

$(handoff_top_dir)/stamps/fdtd_top.lef.hash: $(handoff_db_stamp.fdtd_top) flow/handoff/abstract.tcl handoff-force
	$(call handoff_stamp,MAX_ROUTING_LAYER=$(fdtd_top.MAX_ROUTING_LAYER),$(filter-out handoff-force,$^) $(handoff_common))

$(handoff_top_dir)/fdtd_top.lef: $(handoff_top_dir)/stamps/fdtd_top.lef.hash
	$(call handoff_run,fdtd_top_lef,$(handoff_top_dir),env $(handoff_env) INPUT=$(handoff_db.fdtd_top) \
	  MAX_ROUTING_LAYER=$(fdtd_top.MAX_ROUTING_LAYER) OUTPUT=$@ $(handoff_openroad) flow/handoff/abstract.tcl)
	@$(call handoff_record,$@,fdtd_top,-,flow/handoff/abstract.tcl $(handoff_common))

# The top's timing model of corner $(1), in a session of its own like the tile's
define handoff_top_model
$(handoff_top_dir)/stamps/fdtd_top_$(1).lib.hash: $(handoff_db_stamp.fdtd_top) $(handoff_extract_stamp.fdtd_top) \
  $(handoff_top_dir)/fdtd_top.spef $(handoff_libs.fdtd_top.$(1)) $(fdtd_top.views.VIEW_SDC_FILES) \
  flow/handoff/model.tcl handoff-force
	$$(call handoff_stamp,$(handoff_settings) CORNER=$(1),$$(filter-out handoff-force %.spef,$$^) $(handoff_common) $(handoff_sdc_helper))

$(handoff_top_dir)/fdtd_top_$(1).lib: $(handoff_top_dir)/stamps/fdtd_top_$(1).lib.hash
	$$(call handoff_run,fdtd_top_$(1)_lib,$(handoff_top_dir),env $(handoff_env) CORNER=$(1) TOP=fdtd_top \
	  EXTRA_LIB_FILES='$(handoff_libs.fdtd_top.$(1))' INPUT=$(handoff_db.fdtd_top) SPEF=$(handoff_top_dir)/fdtd_top.spef \
	  VIEW_SDC=$(fdtd_top.views.VIEW_SDC_FILES) OUTPUT=$$@ $(handoff_openroad) flow/handoff/model.tcl)
	@$$(call handoff_record,$$@,fdtd_top,$(1),$(fdtd_top.views.VIEW_SDC_FILES) flow/handoff/model.tcl $(handoff_common))
endef

$(foreach corner,$(fdtd_top.views.CORNERS),$(eval $(call handoff_top_model,$(corner))))
handoff_top_views := $(handoff_top_dir)/fdtd_top.lef $(fdtd_top.views.CORNERS:%=$(handoff_top_dir)/fdtd_top_%.lib)
handoff_files.fdtd_top += $(handoff_top_views)

# The top's netlist has the tiles as instances, so the tile's netlist goes with it
fdtd_top-handoff: $(handoff_top_views) $(HANDOFF_DIR.fdtd_tile)/fdtd_tile.v

# Manifest of every view, from the records that each step leaves
handoff_files := $(foreach level,$(HANDOFF_LEVELS),$(handoff_files.$(level)))
handoff_manifest := $(HANDOFF_DIR)/manifest.tsv

$(handoff_manifest): $(handoff_files) flow/handoff/manifest.py
	$(PYTHON) flow/handoff/manifest.py write --out $@ $(foreach file,$(handoff_files),$(dir $(file))stamps/$(notdir $(file)).json)

handoff: $(handoff_files) $(handoff_manifest)
	@for file in $(sort $(foreach dir,$(dir $(handoff_files)),$(wildcard $(dir)logs/*.time))); do \
	  printf '%-28s %s\n' "$$(basename $$file .time)" "$$(cat $$file)"; done

# The top's Liberty against its routed database at SS and FF, both timed in the func mode without
# driving cells or derates, as write_timing_model takes them. The load is the func SDC's own.
HANDOFF_PORT_TOLERANCE_PS ?= 10
handoff_check_corners := SS FF
handoff_check_dir := $(HANDOFF_DIR)/check
handoff_port_groups := --group "stream inputs=in_valid,in_data,in_tag,out_ready,trc_ready,rst_n" \
  --group "scan inputs=scan_en,scan_in" --group "stream outputs=out_valid,out_data,in_ready" \
  --group "trace outputs=trc_valid,trc_data" --group "scan outputs=scan_out"

define handoff_port_timing
$(handoff_check_dir)/fdtd_top_ports_$(1).tsv: $(handoff_top_dir)/fdtd_top_$(1).lib $(handoff_top_dir)/fdtd_top.spef \
  $(handoff_libs.fdtd_top.$(1)) constraints/fdtd_top_func.sdc flow/handoff/port_timing.tcl
	$$(call handoff_run,fdtd_top_$(1)_ports,$(handoff_check_dir),env $(handoff_env) CORNER=$(1) \
	  EXTRA_LIB_FILES='$(handoff_libs.fdtd_top.$(1))' INPUT=$(handoff_db.fdtd_top) SPEF=$(handoff_top_dir)/fdtd_top.spef \
	  MODE_SDC=constraints/fdtd_top_func.sdc OUTPUT=$$@ $(handoff_openroad) flow/handoff/port_timing.tcl)
endef

$(foreach corner,$(handoff_check_corners),$(eval $(call handoff_port_timing,$(corner))))

handoff-check: $(handoff_check_corners:%=$(handoff_check_dir)/fdtd_top_ports_%.tsv) flow/handoff/compare_ports.py
	$(PYTHON) flow/handoff/compare_ports.py --cell fdtd_top --load 4 --tolerance $(HANDOFF_PORT_TOLERANCE_PS) \
	  --untimed scan_en $(handoff_port_groups) --details $(handoff_check_dir)/fdtd_top_ports.tsv \
	  $(foreach corner,$(handoff_check_corners),--corner $(corner) $(handoff_top_dir)/fdtd_top_$(corner).lib \
	  $(handoff_check_dir)/fdtd_top_ports_$(corner).tsv) | tee $(handoff_check_dir)/fdtd_top_ports.txt; \
	  exit $${PIPESTATUS[0]}

# The top's pin table for the integration notes, west to east
.PHONY: fdtd_top-pins
fdtd_top-pins: $(handoff_db.fdtd_top)
	env INPUT=$< OUTPUT=doc/fdtd_top_pins.csv $(handoff_openroad) flow/handoff/pin_table.tcl > /dev/null
