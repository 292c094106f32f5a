#!/usr/bin/env bash
# usage: flow/stamp.sh STAMP SETTINGS [PREVIOUS...], with STAMP_INPUTS and
# STAMP_SETTINGS set as flow/stages.mk does
set -euo pipefail

stamp=$1
settings=$2
shift 2
manifest=${stamp%.sha}.inputs
marker=${stamp%.sha}.done
trap 'rm -f "$manifest.new" "$stamp.new"' EXIT

# previous stamps, input files, settings
{
  for previous in "$@"; do
    echo "$(cat "$previous")  $(basename "$previous")"
  done
  if [ -n "$STAMP_INPUTS" ]; then
    sha256sum $STAMP_INPUTS
  fi
  awk -F: -v names=" $STAMP_SETTINGS " 'index(names, " " $1 " ")' "$settings"
} > "$manifest.new"

hash=$(sha256sum < "$manifest.new" | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi

# name the entries that differ from the last manifest
changed=new
if [ -f "$manifest" ]; then
  changed=$( (diff "$manifest" "$manifest.new" || true) \
    | sed -n 's/^[<>] //p' \
    | awk '{ if (!sub(/^[0-9a-f]+  /, "")) sub(/:.*/, ""); print }' \
    | sort -u | paste -sd ' ')
fi
mv "$manifest.new" "$manifest"

# An edit that is undone after a dry run brings back the hash that the stage
# was built from. The stamp of that build is then put back with its date, so
# that the stage does not run again.
if [ -f "$stamp.last" ] && [ "$(cat "$stamp.last")" = "$hash" ] \
  && [ -f "$marker" ] && [ "$(cat "$marker")" = "$hash" ]; then
  echo "stamp $(basename "$stamp" .sha): $changed, as built"
  mv "$stamp.last" "$stamp"
  exit 0
fi

echo "stamp $(basename "$stamp" .sha): $changed"
echo "$hash" > "$stamp.new"
if [ -f "$stamp" ]; then
  mv "$stamp" "$stamp.last"
fi
mv "$stamp.new" "$stamp"
