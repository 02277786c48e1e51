#!/bin/bash
# Are the tools that tools/README.rst lists installed? Names each one that is not.
set -u
missing=0
for tool in gatesyn laypnr eqcheck poppy openroad verilator klayout signoff; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed"
    missing=1
  fi
done
exit $missing
