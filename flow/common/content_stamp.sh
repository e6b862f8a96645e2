#!/usr/bin/env bash
# Content stamp

set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: content_stamp.sh STAMP [--text TEXT] FILE..." >&2
  exit 2
fi
stamp=$1
shift
text=""
if [[ ${1:-} == --text ]]; then
  text=$2
  shift 2
fi

# Hash the names and contents of the inputs, then the text
listing=""
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "content_stamp: missing input $file" >&2
    exit 1
  fi
  listing+="$(sha256sum <"$file" | cut -d' ' -f1)  $file"$'\n'
done
digest=$(printf '%s%s\n' "$listing" "$text" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on a change, so make sees a new date only after a change of content
mkdir -p "$(dirname "$stamp")"
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "content_stamp: $(basename "$stamp") unchanged"
else
  echo "$digest" >"$stamp"
  echo "content_stamp: $(basename "$stamp") renewed"
fi
