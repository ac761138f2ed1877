#!/usr/bin/env bash
# ============================================================================
# install.sh : install and check the tools the project uses
# ============================================================================
set -euo pipefail

# Debian packages
packages=(make python3 python3-docutils git)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Tools of the machine image
# These come with the chip machine image and have no package to install, so a
# missing one stops the run here instead of passing a check that did not run.
status=0
for tool in signoff openroad yosys verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install: $tool not found on PATH" >&2
    status=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "install: FLOW_HOME does not hold the asap7 platform" >&2
  status=1
fi
exit $status
