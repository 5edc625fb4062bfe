#!/usr/bin/env bash
# Tool installation and presence check
set -euo pipefail

# install Debian packages that the checks use and the image may lack
packages=(make python3 gzip)
missing=()
for package in "${packages[@]}"; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing+=("$package")
  fi
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "installing: ${missing[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi

# fail early when a tool of the flow or sign-off is absent
status=0
for tool in signoff yosys openroad verilator iverilog klayout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "missing: FLOW_HOME with the asap7 platform"
  status=1
fi
exit "$status"
