#!/usr/bin/env bash
set -u -o pipefail

folder=$1
shift

missing=0
for pair in "$@"; do
  source=${pair%%:*}
  if [ ! -s "$source" ]; then
    echo "handoff: $source is missing or empty"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

mkdir -p "$folder"
for pair in "$@"; do
  cp "${pair%%:*}" "$folder/${pair#*:}" || exit 1
done
echo "handoff: $folder holds $# files"
