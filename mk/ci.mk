# Landing checks

.PHONY: ci
ci:
	bash scripts/ci.sh
