#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
formal=$root/formal

if [ $# -gt 1 ] || [ "${1:-}" = "-h" ]; then
  echo "usage: formal/run_fsm.sh [rtl_folder]"
  echo "Files of the RTL folder replace the design's files of the same name."
  exit 2
fi

abandon() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || abandon "No RTL folder ${1:-}"

work=${FSM_WORK:-$root/build/formal}/$(basename "$rtl")
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

# SOURCES
sources=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  if [ -f "$rtl/$(basename "$file")" ]; then
    sources+=("$rtl/$(basename "$file")")
  else
    sources+=("$root/$file")
  fi
done
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    abandon "$source is missing"
  fi
done
export FSM_SOURCES="${sources[*]}"

# SYNTHESIS SETTINGS
# The flow's own settings, read from its configuration. The cells map to the
# kit's slow library, and the macros stay black boxes.
settings=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$work/orfs" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" \
  print-DONT_USE_CELLS print-LATCH_MAP_FILE print-SCRIPTS_DIR print-ABC_DRIVER_CELL \
  print-ABC_LOAD_IN_FF print-ABC_CLOCK_PERIOD_IN_PS print-ABC_AREA print-TIEHI_CELL_AND_PORT \
  print-TIELO_CELL_AND_PORT print-MIN_BUF_CELL_AND_PORTS print-ADDITIONAL_SLOW_LIBS 2>/dev/null)

setting() {
  sed -n "s/^$1: //p" <<< "$settings"
}

for name in DONT_USE_CELLS LATCH_MAP_FILE SCRIPTS_DIR ABC_DRIVER_CELL ABC_LOAD_IN_FF \
            ABC_CLOCK_PERIOD_IN_PS ABC_AREA TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS; do
  value=$(setting $name)
  if [ -z "$value" ]; then
    abandon "The flow configuration gives no $name"
  fi
  export "$name=$value"
done
export LIB_FILES="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(setting ADDITIONAL_SLOW_LIBS)"

# UNITS
# Every unit with a marked state register, and every unit with properties here.
units=()
for source in "${sources[@]}"; do
  if grep -q 'fsm_encoding *= *"none"' "$source"; then
    units+=("$(basename "$source" .sv)")
  fi
done
for file in "$formal"/*.sby; do
  if [ -f "$file" ]; then
    units+=("$(basename "$file" .sby)")
  fi
done
mapfile -t units < <(printf '%s\n' "${units[@]}" | sort -u)

passed=0
failed=0

report() {
  printf '%-14s %-24s %-8s %-10s %4d s\n' "$1" "$2" "$3" "$4" "$5"
  if [ "$4" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# PROOFS
for unit in "${units[@]}"; do
  folder=$work/$unit
  rm -rf "$folder"
  mkdir -p "$folder/synth"

  if [ ! -f "$formal/$unit.sby" ]; then
    report "$unit" "(no properties)" rtl MISSING 0
    report "$unit" "(no properties)" netlist MISSING 0
    continue
  fi

  # Netlist of the unit alone, by the flow's synthesis script
  start=$SECONDS
  synthesized=1
  DESIGN_NAME=$unit VERILOG_FILES="$FSM_SOURCES" \
  RESULTS_DIR=$folder/synth REPORTS_DIR=$folder/synth OBJECTS_DIR=$folder/synth \
    yosys -c "$root/flow/synth.tcl" > "$folder/synth.log" 2>&1 || synthesized=0
  export FSM_NETLIST=$folder/synth/1_2_yosys.v
  synthesis_time=$((SECONDS - start))

  # A machine that one level names and the other doesn't fails there.
  machines=""
  for level in rtl netlist; do
    start=$SECONDS
    if [ $level = rtl ] || [ $synthesized = 1 ]; then
      (cd "$formal" && sby -f -d "$folder/$level" "$unit.sby" $level) > "$folder/$level.log" 2>&1
    fi
    time=$((SECONDS - start))
    if [ $level = netlist ]; then
      time=$((time + synthesis_time))
    fi

    named=$(sed -n "s/.*State register \([^ ]*\) is exposed at level $level$/\1/p" "$folder/$level.log" 2>/dev/null)
    machines=$(printf '%s\n' $machines $named | sort -u)
    statuses=$(sby --status --statusfmt csv "$folder/$level" 2>/dev/null | awk -F, -v level=$level '$2 == level {print $5, $8}')

    for machine in ${machines:-"(none)"}; do
      results=$(awk -v prefix="${unit}_fsm.$machine." 'index($1, prefix) == 1 {status[$1] = $2} END {for (name in status) print status[name]}' <<< "$statuses" | sort -u)
      if [ $synthesized = 0 ] && [ $level = netlist ]; then
        result=NO-NETLIST
      elif [ -z "$results" ]; then
        result=ERROR
      elif [ "$results" = PASS ]; then
        result=PASS
      elif grep -q FAIL <<< "$results"; then
        result=FAIL
      else
        result=UNDECIDED
      fi
      report "$unit" "$machine" $level $result $time
    done
  done
done

echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
