#!/usr/bin/env bash
# Fails when a command that the build and checks run is not installed
missing=0
for tool in make python3 patch verilator openroad yosys signoff gatesyn laypnr eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    missing=1
  fi
done

# The late changes' sources need GNU patch options
if command -v patch > /dev/null && ! patch --version 2> /dev/null | grep -q '^GNU patch'; then
  echo "tools: patch is not GNU patch"
  missing=1
fi
exit "$missing"
