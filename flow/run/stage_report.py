#!/usr/bin/env python3
"""Table of the steps of a run: start, length, own peak memory and the machine's peak meanwhile."""
import sys

times, memory = sys.argv[1], sys.argv[2]
steps = []
for line in open(times):
    name, start, end, seconds, peak_kb, status = line.split()
    steps.append((int(start), int(end), name, int(peak_kb), int(status)))
samples = []
for line in open(memory):
    stamp, used = line.split()
    samples.append((int(stamp), int(used)))
if not steps or not samples:
    sys.exit("stage report: no steps or no memory samples")
steps.sort()
origin = min(steps[0][0], samples[0][0])
print("%-34s %8s %8s %9s %11s %6s" % ("step", "start", "minutes", "own GB", "machine GB", "exit"))
for start, end, name, peak_kb, status in steps:
    inside = [used for stamp, used in samples if start <= stamp <= end + 20]
    machine = "%.1f" % (max(inside) / 1024.0) if inside else "none"
    print("%-34s %5d:%02d %8.1f %9.1f %11s %6d" % (name, (start - origin) // 3600,
          (start - origin) % 3600 // 60, (end - start) / 60.0, peak_kb / 1048576.0, machine, status))
last = max(end for _, end, _, _, _ in steps)
print("run: %.2f hours from the first step to the last; machine peak %.1f GB"
      % ((last - origin) / 3600.0, max(used for _, used in samples) / 1024.0))
