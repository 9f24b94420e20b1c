#!/bin/sh
# Runs one step of the flow and, when STAGE_TIMES names a file, appends a line to it: the step's
# name, its start and end in seconds since the epoch, its length in seconds, the peak resident
# memory of its largest process in kB, and its exit status. The name is STAGE_NAME, else the
# log that the command writes (-log or -l), else the configuration that it reads.
set -u
if [ -z "${STAGE_TIMES:-}" ]; then
  exec "$@"
fi
name=${STAGE_NAME:-}
previous=
for arg in "$@"; do
  if [ -z "$name" ] && { [ "$previous" = -log ] || [ "$previous" = -l ]; }; then
    name=$(basename "$(dirname "$arg")")/$(basename "$arg" .log)
  fi
  previous=$arg
done
if [ -z "$name" ]; then
  for arg in "$@"; do
    case $arg in
      *.toml) name=$(basename "$1")_$(basename "$arg" .toml) ;;
    esac
  done
fi
name=${name:-$(basename "$1")}
mkdir -p "$(dirname "$STAGE_TIMES")"
peak=$STAGE_TIMES.$$
start=$(date +%s)
/usr/bin/time -f '%M' -o "$peak" "$@"
status=$?
end=$(date +%s)
echo "$name $start $end $((end - start)) $(tail -n 1 "$peak") $status" >> "$STAGE_TIMES"
rm -f "$peak"
exit $status
