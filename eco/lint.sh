#!/bin/sh
# ==============================================================================
# lint.sh
# Lints and elaborates the stepping A1 lane and top
# ==============================================================================

# Usage: lint.sh A0_RTL A1_RTL OUT
a0=$1
a1=$2
out=$3
mkdir -p "$out"
models="tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
status=0

for top in wde_lane wde_top; do
  names=$(python3 flow/scripts/design_files.py designs/$top.json)
  files_a0=$(for name in $names; do printf '%s/%s ' "$a0" "$(basename "$name")"; done)
  files_a1=$(for name in $names; do printf '%s/%s ' "$a1" "$(basename "$name")"; done)

  # Default warnings stop the lint
  if ! verilator --lint-only --top-module $top $files_a1 $models > "$out/${top}_lint.log" 2>&1; then
    cat "$out/${top}_lint.log"
    echo "$top: verilator lint fails"
    status=1
  fi

  # All warnings, without places, against those of the frozen RTL
  for step in a0 a1; do
    eval files=\$files_$step
    verilator --lint-only -Wall -Wno-fatal --top-module $top $files $models 2>&1 \
      | grep '^%Warning' | sed -e 's/^\(%Warning-[A-Z]*\): [^ ]*\/\([^/: ]*\):[0-9:]*/\1: \2/' \
      | sort -u > "$out/${top}_warnings_$step.txt"
  done
  added=$(comm -13 "$out/${top}_warnings_a0.txt" "$out/${top}_warnings_a1.txt")
  if [ -n "$added" ]; then
    echo "$added"
    echo "$top: warnings beyond those of the frozen RTL"
    status=1
  fi

  # Elaboration in yosys
  if ! yosys -q -l "$out/${top}_yosys.log" -p "read_slang --threads 2 --top $top $files_a1 $models; hierarchy -check -top $top" \
       > /dev/null 2>&1; then
    tail -n 20 "$out/${top}_yosys.log"
    echo "$top: yosys elaboration fails"
    status=1
  fi

  [ $status -eq 0 ] && echo "$top: lint and elaboration pass, $(wc -l < "$out/${top}_warnings_a1.txt") warnings as in A0"
done
exit $status
