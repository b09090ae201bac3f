#!/usr/bin/env bash
# ----------------------------------------------------------------------
# install_deps.sh   Debian and Python packages the project uses
# ----------------------------------------------------------------------
set -euo pipefail

packages=(rumur python3-docutils)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# Installed tools the flow calls
for tool in signoff openroad klayout verilator yosys; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
