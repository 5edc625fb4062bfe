# Project checks, included by the root Makefile

# Checks run on every landing (the README's test command)
.PHONY: ci
ci:
	bash $(PROJECT_ROOT)/scripts/ci.sh
