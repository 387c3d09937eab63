#!/usr/bin/env bash
# Verilator lint of the RTL and macro models: scripts/lint.sh [top module]
set -euo pipefail

cd "$(dirname "$0")/.."
top=${1:-rhinestone_dpe}

if ! command -v verilator >/dev/null; then
    echo "lint: verilator not found" >&2
    exit 1
fi

shopt -s nullglob
sources=(rtl/*.v models/*.v)
if [ ${#sources[@]} -eq 0 ]; then
    echo "lint: no sources under rtl/ or models/" >&2
    exit 1
fi

verilator --lint-only -Wall scripts/lint.vlt "${sources[@]}" --top-module "$top"
echo "lint: $top clean"
