#!/bin/sh
# Kit-update ECO check: flow/checks/eco_kit.sh BASE SUCCESSOR, from the repository root by make
set -eu

if [ $# -ne 2 ]; then
  echo "usage: flow/checks/eco_kit.sh BASE.odb SUCCESSOR.odb" >&2
  exit 2
fi
base=$1
successor=$2
work=${KIT_CHECK_DIR:-build/thornback_eco/check}
if [ -z "${KIT_DIR:-}" ]; then
  echo "eco_kit: KIT_DIR is not set; run this through make kit-eco-check" >&2
  exit 2
fi
for database in "$base" "$successor"; do
  if [ ! -r "$database" ]; then
    echo "eco_kit: no database $database" >&2
    exit 2
  fi
done

# One listing a database, each in a fresh session
mkdir -p "$work"
for side in base successor; do
  eval database=\$$side
  KIT_CHECK_IN=$database KIT_CHECK_OUT=$work/$side.txt \
    openroad -no_init -no_splash -threads 1 -exit -log "$work/$side.log" flow/checks/eco_kit.tcl
  if [ ! -s "$work/$side.txt" ] || ! grep -q '^outline die' "$work/$side.txt"; then
    echo "eco_kit: no listing of $database (see $work/$side.log)" >&2
    exit 2
  fi
done

failed=0
verdict() {
  if [ "$3" -eq 0 ]; then word=PASS; else word=FAIL; failed=1; fi
  printf '%-10s %-46s %s\n' "$1" "$2" "$word"
}

# No barred instance
barred=$(grep -c '^barred ' "$work/successor.txt" || true)
verdict barred "$barred barred instances" "$barred"
grep '^barred ' "$work/successor.txt" | head -5

# Outline, macros, pins and supply wires as in the base
for kind in outline macro pin supply; do
  grep "^$kind " "$work/base.txt" | sort > "$work/$kind.base"
  grep "^$kind " "$work/successor.txt" | sort > "$work/$kind.successor"
  kept=$(wc -l < "$work/$kind.base")
  if [ "$kept" -eq 0 ]; then
    verdict "$kind" "none in the base" 1
    continue
  fi
  differ=$(diff "$work/$kind.base" "$work/$kind.successor" | grep -c '^[<>]' || true)
  verdict "$kind" "$kept in the base, $differ lines differ" "$differ"
  diff "$work/$kind.base" "$work/$kind.successor" | grep '^[<>]' | head -5 || true
done

exit $failed
