#!/bin/sh
# ==============================================================================
# apply_patches.sh
# Applies stepping A1 patches to a copy of rtl/
# ==============================================================================

# Usage: apply_patches.sh FOLDER PATCH... (FOLDER holds the copy as FOLDER/rtl)
folder=$1
shift

# A hunk that needs fuzz or lands at an offset fails too, because the patches
# must match the frozen files line for line.
for patch in "$@"; do
  log=$folder/$(basename "$patch" .patch).log
  if ! patch -d "$folder" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
       -i "$(realpath "$patch")" > "$log" 2>&1; then
    cat "$log"
    echo "$patch: does not apply"
    exit 1
  fi
  if grep -q -i 'offset\|fuzz' "$log"; then
    cat "$log"
    echo "$patch: applies only with an offset or fuzz"
    exit 1
  fi
  echo "$patch: applied"
done
