#!/usr/bin/env bash
# Top synthesis stamp, recomputed

set -euo pipefail

if [[ $# -lt 6 ]]; then
  echo "usage: handoff_synth_stamp.sh STAMP LOG_DIR ROOT VIEWS TEXT REPORT FILE..." >&2
  exit 2
fi
stamp=$1
logs=$2
root=$3
views=$4
text=$5
report=$6
shift 6
mkdir -p "$(dirname "$report")"
: >"$report"

note() {
  echo "$1" | tee -a "$report"
}

fail() {
  note "FAIL stamp: $1"
  note "result FAIL"
  exit 1
}

[[ -s $stamp ]] || fail "$stamp is missing"

# Find the folders that synthesis ran in: the stamp names the RTL and view files by their absolute
# paths there, so the same content elsewhere gives another stamp under this folder's names
built_root=$(sed -n 's|^exec cp \(/.*\)/constraints/hudson_dbc\.sdc .*|\1|p' "$logs/1_2_yosys.log" | head -1)
built_views=$(sed -n 's|.*LEF file: \(/.*\)/dbc_tile\.lef, .*|\1|p' "$logs/1_synth.log" | head -1)
[[ -n $built_root ]] || fail "no constraints path in $logs/1_2_yosys.log"
[[ -n $built_views ]] || fail "no tile LEF path in $logs/1_synth.log"
note "handoff_synth_stamp: synthesis ran in $built_root with the views in $built_views"

# List inputs under their synthesis names
listing=""
for file in "$@"; do
  [[ -f $file ]] || fail "missing input $file"
  name=$file
  case $file in
    "$views"/*) name=$built_views/${file#"$views"/} ;;
    "$root"/*) name=$built_root/${file#"$root"/} ;;
  esac
  listing+="$(sha256sum <"$file" | cut -d' ' -f1)  $name"$'\n'
  note "  $(sha256sum <"$file" | cut -d' ' -f1)  $file"
done

# Recompute the stamp with the project's tool into a file of its own. The listing goes in as the
# text, so that the tool hashes it under the names above.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
flow/common/content_stamp.sh "$scratch/synth.sha256" --text "$listing$text" >/dev/null
recomputed=$(cat "$scratch/synth.sha256")
recorded=$(cat "$stamp")
[[ $recomputed == "$recorded" ]] || fail "recomputed $recomputed, and $stamp holds $recorded"
note "stamp: $stamp holds $recorded, recomputed from the files above"
note "result PASS"
