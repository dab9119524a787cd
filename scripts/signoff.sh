#!/usr/bin/env bash
# Rawlins-CW sign-off of every revision
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
cores=${SIGNOFF_CORES:-6}
extra=${SIGNOFF_ARGS:-}
failed=()
running=""
running_pid=""
mkdir -p "$out"

# Run one step and note it if it fails
# Every step runs whatever failed before it, as far as its inputs exist, and
# the list of failed steps comes at the end.
step() {
  local name=$1
  shift
  echo "signoff: step $name started $(date +%H:%M:%S)"
  if "$@"; then
    echo "signoff: step $name passed $(date +%H:%M:%S)"
    return 0
  fi
  echo "signoff: step $name failed $(date +%H:%M:%S)"
  failed+=("$name")
  return 1
}

# Wait for the sign-off run in the background, if any
finish_run() {
  [ -n "$running_pid" ] || return 0
  echo "signoff: waiting for the sign-off run of $running"
  if ! wait "$running_pid"; then
    failed+=("$running-signoff")
  fi
  tail -3 "$out/$running.log"
  running=""
  running_pid=""
}

# Start a revision's sign-off run once the one before it has ended
# Builds and own checks go beside a sign-off run, but two sign-off runs side
# by side took more than the machine's 47 GB, and one of them was stopped.
start_run() {
  local name=$1
  local config=$2
  finish_run
  echo "signoff: sign-off run of $name started $(date +%H:%M:%S)"
  # shellcheck disable=SC2086
  signoff run "$config" -j "$cores" --out "$out/$name" $extra > "$out/$name.log" 2>&1 &
  running=$name
  running_pid=$!
}

# Build a revision's layout and views
declare -A built
build() {
  local name=$1
  local targets=$2
  if step "$name-build" make $targets; then
    built[$name]=1
  fi
}

# Start a built revision's sign-off run, then check its final layout
sign() {
  local name=$1
  local config=$2
  local checks=$3
  if [ -z "${built[$name]:-}" ]; then
    failed+=("$name-signoff")
    return
  fi
  start_run "$name" "$config"
  step "$name-checks" make -k $checks || :
}

# Base revision at 900 MHz
build cell_writer "final handoff"
sign cell_writer signoff/cell_writer.toml final-checks

# Timing ECO at 935 MHz, the 1 GHz grade and the configuration stepping, built while the base is signed off
build cell_writer_eco "eco eco-handoff"
build cell_writer_1ghz "1ghz-final 1ghz-handoff"
build cell_writer_config_eco "config-eco config-eco-handoff"

# Released layouts rebuilt unchanged
# The GDS is left out, because it carries the date it was written.
step released-1.2 md5sum -c runs/release-1.2.md5 || :

# Sign-off runs of the other revisions
sign cell_writer_eco signoff/cell_writer_eco.toml eco-checks
sign cell_writer_1ghz signoff/cell_writer_1ghz.toml 1ghz-final-checks
sign cell_writer_config_eco signoff/cell_writer_config_eco.toml config-eco-checks

# Power by class of each revision that was signed off
finish_run
for name in cell_writer cell_writer_eco cell_writer_1ghz cell_writer_config_eco; do
  if [ -f "$out/$name/report.json" ]; then
    step "$name-power" python3 scripts/power_classes.py "$out/$name" || :
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "signoff: all revisions built, checked and signed off"
