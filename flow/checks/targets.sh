#!/bin/sh
# Targets check on one database: flow/checks/targets.sh [DATABASE], from the repository root by make
set -eu

database=${1:-${BUILD_DIR:-build/thornback}/7_final.odb}
work=${TARGETS_DIR:-${BUILD_DIR:-build/thornback}/targets}

for setting in PLATFORM_DIR VT_LIST MACROS SDC_FUNC CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER; do
  if ! printenv "$setting" > /dev/null; then
    echo "targets: $setting is not set; run this through make targets" >&2
    exit 2
  fi
done
if [ ! -r "$database" ]; then
  echo "targets: no database $database" >&2
  exit 2
fi

# Sign-off's extracted parasitics, when they are newer than the database
# signoff writes one file a corner (parasitics/SS.spef and so on); the slow and fast ones are
# taken. A single file serves both corners. TARGETS_SIGNOFF_DIR names the sign-off folder of a
# configuration other than the base's.
signoff_dir=${TARGETS_SIGNOFF_DIR:-build/signoff/${DESIGN:-thornback}}
if [ -z "${TARGETS_SPEF:-}" ] && [ -d "$signoff_dir" ]; then
  extracted=$(find "$signoff_dir" -name '*.spef' -newer "$database" | sort)
  slow=$(echo "$extracted" | grep '/SS[./]' | head -n 1)
  fast=$(echo "$extracted" | grep '/FF[./]' | head -n 1)
  if [ -n "$extracted" ] && [ "$(echo "$extracted" | wc -l)" -eq 1 ]; then
    TARGETS_SPEF=$extracted
  elif [ -n "$slow" ] && [ -n "$fast" ]; then
    TARGETS_SPEF="slow=$slow fast=$fast"
  fi
  export TARGETS_SPEF
fi

# The session keeps its fast-corner Liberty copies beside STAGE_OUT and writes no database.
mkdir -p "$work"
STAGE_IN=$database STAGE_OUT=$work/targets.odb \
  openroad -no_init -no_splash -threads 4 -exit -log "$work/targets.log" flow/checks/targets.tcl
