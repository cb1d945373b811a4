# Full build and sign-off
# make signoff rebuilds both levels to GDS, runs the sign-off command on the
# partition and then the top, runs the project's own checks on the routed
# design, and writes the runs table. It takes hours, so it stays out of CI.

SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-wl_port signoff-wl_top signoff-checks signoff-table

signoff-wl_port: finish-wl_port
	signoff run signoff/wl_port.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/wl_port

signoff-wl_top: finish-wl_top
	signoff run signoff/wl_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/wl_top

signoff-checks:
	$(MAKE) --no-print-directory checks

signoff-table:
	python3 scripts/runs_table.py

# Run every part even when an earlier one misses, then fail if any did
signoff:
	@failed=""; \
	for part in signoff-wl_port signoff-wl_top signoff-checks; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	$(MAKE) --no-print-directory signoff-table || failed="$$failed signoff-table"; \
	if [ -n "$$failed" ]; then echo "signoff: missed in$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Feed points of the top's supply bumps, from its power grid
# The grid stage must have run; the target does not rebuild it.
.PHONY: bumps
bumps:
	openroad -python -no_splash -exit scripts/bump_sources.py build/wl_top/pdn.odb signoff/wl_top.power.toml
