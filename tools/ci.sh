#!/bin/bash
# Tool check for continuous integration
set -euo pipefail

# Find every tool the tests run
for tool in gatesyn laypnr poppy eqcheck signoff verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not installed" >&2
    exit 1
  fi
done

# Print their versions for the log
gatesyn --version
laypnr --version
poppy --version
eqcheck --version
signoff --version
