# Scan shift and four-state reset checks, which the sign-off command leaves to the project

PYTHON ?= python3
NUM_THREADS ?= 4
CHECKS_BUILD ?= build/checks
SCAN_TILE_DB ?= build/fdtd_tile/8_place.odb
SCAN_TOP_DB ?= build/fdtd_top/9_place.odb
SCAN_SEED ?= 1
RESET_X_RTL ?= rtl
RESET_X_MODELS ?= models

.PHONY: scan-check-tile scan-check-top reset-x-check

scan-check-tile:
	$(PYTHON) -B signoff/checks/scan_check.py --level tile --db $(SCAN_TILE_DB) \
	  --out $(CHECKS_BUILD)/scan_tile --jobs $(NUM_THREADS) --seed $(SCAN_SEED)

# The top's chains run through the tiles, so the tile's database comes too
scan-check-top:
	$(PYTHON) -B signoff/checks/scan_check.py --level top --db $(SCAN_TOP_DB) --tile-db $(SCAN_TILE_DB) \
	  --out $(CHECKS_BUILD)/scan_top --jobs $(NUM_THREADS) --seed $(SCAN_SEED)

reset-x-check:
	signoff/checks/reset_x_check.sh $(CHECKS_BUILD)/reset_x $(RESET_X_RTL) $(RESET_X_MODELS)
