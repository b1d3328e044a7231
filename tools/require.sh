#!/usr/bin/env bash
# Fails when a command that the build and checks run is not installed
missing=0
for tool in make python3 verilator openroad yosys signoff gatesyn laypnr eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit "$missing"
