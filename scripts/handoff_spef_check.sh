#!/usr/bin/env bash
# Hand-off parasitics against sign-off

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: handoff_spef_check.sh SPEF SIGNOFF_PARASITICS_DIR REPORT" >&2
  exit 2
fi
spef=$1
signoff=$2
report=$3
mkdir -p "$(dirname "$report")"
: >"$report"

note() {
  echo "$1" | tee -a "$report"
}

fail() {
  note "FAIL parasitics: $1"
  exit 1
}

[[ -s $spef ]] || fail "$spef is missing or empty"

# Compare with each corner file of sign-off, leaving out the date line that every write renews
served=()
for corner in SS TT FF; do
  file=$signoff/$corner.spef
  [[ -s $file ]] || fail "sign-off wrote no $file"
  first=$(cmp <(grep -v '^\*DATE ' "$spef") <(grep -v '^\*DATE ' "$file") 2>&1 | head -1) || true
  if [[ -n $first ]]; then
    fail "$(basename "$spef") differs from sign-off's $corner.spef: $first"
  fi
  note "handoff_spef_check: $(basename "$spef") matches sign-off's $file"
  served+=("$corner")
done
note "corners: ${served[*]}"
