#!/bin/sh
# Memory in use on the machine, in MB, every 20 seconds with the time in seconds since the
# epoch, for as long as the process given (the make that started it) runs.
set -u
out=$1
parent=$2
mkdir -p "$(dirname "$out")"
while kill -0 "$parent" 2>/dev/null; do
  echo "$(date +%s) $(free -m | awk '/^Mem:/ {print $3}')" >> "$out"
  sleep 20
done
