#!/bin/sh
# atu_part model pair whose early model is the max model under the early
# model's library name, so that output hold comes from the slowest paths.
# Prints the bad model for the model given.
case "$1" in
  *_early.lib)
    late="${1%_early.lib}.lib"
    name=$(sed -n '1s/^library (\(.*\)) {$/\1/p' "$1")
    [ -n "$name" ] || { echo "bad_handoff_early.sh: no library line in $1" >&2; exit 1; }
    sed "1s/^library (.*) {\$/library ($name) {/" "$late" ;;
  *)
    cat "$1" ;;
esac
