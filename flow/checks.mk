# Project checks, included by the root Makefile

# Checks run on every landing (the README's test command)
.PHONY: ci
ci:
	bash $(PROJECT_ROOT)/scripts/ci.sh

# Murphi protocol models, outside CI; installs Debian's rumur when it is missing
.PHONY: model
model:
	command -v rumur >/dev/null 2>&1 || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }
	$(MAKE) -C $(PROJECT_ROOT)/model
