# ============================================================================
# eco.mk: late stage-2 parity change on the frozen block
# ============================================================================
ECO_WORK   := build/eco
ECO_CONFIG := signoff/ptw_top_eco.toml

.PHONY: eco-sources eco-bench

# ----------------------------------------------------------------------------
# Patched copies of the frozen RTL and bench
# ----------------------------------------------------------------------------
# Hunks must apply exactly (no fuzz), so a frozen file that moved under the
# patch stops the build instead of taking the change at a guessed place.
eco-sources:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	cp -r tb $(ECO_WORK)/tb
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_WORK)/rtl < eco/rtl.patch
	if [ -f eco/tb.patch ]; then \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_WORK)/tb < eco/tb.patch; \
	fi

# ----------------------------------------------------------------------------
# Bench on the patched RTL
# ----------------------------------------------------------------------------
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

include eco/eco_flow.mk
