# Static drop estimate of the top on any of its checkpoints, fed at the bump points like the sign-off check.
# Instance power comes from the workload power table of the top's last sign-off run, and each tile draws
# its own sign-off power from runs/signoff.csv.

DROP_DB ?= $(call flow_checkpoint,fdtd_top,cts)
DROP_POWER ?= build/signoff/fdtd_top/power/instances.tsv
DROP_OUT ?= build/drop/estimate
DROP_LIMIT_PCT ?= 2.0
DROP_BUMPS ?= signoff/fdtd_top.bumps.toml
DROP_NETS := VDD VSS
drop_tile_w = $(shell awk -F, '$$1 == "fdtd_tile" && $$2 == "power_mw" { print $$3 / 1000 }' runs/signoff.csv)

.PHONY: fdtd_top-drop
fdtd_top-drop:
	@test -f $(DROP_DB) || { echo "FAIL no database $(DROP_DB)"; exit 1; }
	@test -f $(DROP_POWER) || { echo "FAIL no power table $(DROP_POWER); run the top's power check first"; exit 1; }
	@test -n "$(drop_tile_w)" || { echo "FAIL no tile power in runs/signoff.csv"; exit 1; }
	@mkdir -p $(DROP_OUT)
	@for net in $(DROP_NETS); do \
	  env INPUT=$(DROP_DB) POWER_TABLE=$(DROP_POWER) NET=$$net OUTPUT=$(DROP_OUT) NUM_THREADS=2 \
	    MACRO_EXTRA_W="fakeram7_256x256 0.003 fakeram_256x128 0.002 fakeregfile_64x64 0.0008" \
	    TILE_MASTER=fdtd_tile TILE_POWER_W=$(drop_tile_w) BUMPS=$(DROP_BUMPS) \
	    BUMP_POINT_UM=1.6 SUPPLY_V=0.7 DROP_MAP_LAYERS="M1 M2 M4 M5 M6 M7 M8 M9" \
	    xvfb-run -a openroad -no_init -no_splash -gui -exit flow/drop/drop_estimate.tcl \
	    > $(DROP_OUT)/$$net.log 2>&1 & \
	done; wait
	@$(PYTHON) -B flow/drop/drop_report.py --out $(DROP_OUT) --limit $(DROP_LIMIT_PCT) --supply 0.7 $(DROP_NETS)
