#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stage stamp when its inputs change
# ============================================================================
# Usage: stamp.sh STAMP [FILE | -v TEXT]...
# The stamp holds one hash over the contents of every FILE and every TEXT,
# and the tool identity that make passes in TOOL_ID.
# It is rewritten only when that hash changes, so make sees a new date on it
# exactly when the content of an input changed.

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  if [ -n "$TOOL_ID" ]; then
    printf 'tools %s\n' "$TOOL_ID"
  fi
  while [ $# -gt 0 ]; do
    if [ "$1" = "-v" ]; then
      printf 'value %s\n' "$2"
      shift 2
    else
      if [ ! -f "$1" ]; then
        echo "stamp.sh: missing input $1" >&2
        exit 1
      fi
      printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
      shift
    fi
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
