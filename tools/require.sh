#!/usr/bin/env bash
# The design tools that the checks call; they come with the machine, so CI stops plainly if one is gone
set -euo pipefail
for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad klayout; do
  command -v "$tool" >/dev/null || { echo "$tool is not installed"; exit 1; }
done
