# =============================================================================
# eco.mk   Release 1.2 metal-only change on the release 1.1 base
# =============================================================================

ECO_DIR    := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCH  := eco/demod_eco.patch

# Files that the patch may touch are copied whole, so that the copy builds
# and tests like the tree itself.
ECO_COPIED := rtl tb tests model design.json

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(STAMPS)/eco_source.hash: FORCE
	$(call write_stamp,$(ECO_PATCH) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)

$(ECO_DESIGN): $(STAMPS)/eco_source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py --design $(ECO_SOURCE)/design.json --prefix $(ECO_SOURCE) --out $@
