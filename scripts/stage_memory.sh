#!/bin/bash
# Peak resident memory of each flow process, sampled while a run goes on
#
# Usage: scripts/stage_memory.sh LOG [SECONDS]
# Every SECONDS (default 20) it reads VmHWM, the kernel's own peak resident
# set of the process, of every openroad, yosys and klayout process (openroad runs as openroad.bin), and
# appends "time pid peak_kB command" to LOG when a process's peak grew. Since
# VmHWM holds the peak since the process started, a sample taken before the
# process ends misses only growth in its last interval. It runs until it is
# killed; `scripts/stage_memory.sh --summary LOG` prints each command's
# largest peak in GB.
set -euo pipefail
if [ "${1:-}" = "--summary" ]; then
    [ -s "${2:?log}" ] || { echo "stage_memory: no samples in ${2}"; exit 1; }
    awk '{ cmd = ""; for (i = 4; i <= NF; i++) cmd = cmd (i > 4 ? " " : "") $i;
           if ($3 > peak[cmd]) peak[cmd] = $3 }
         END { for (c in peak) printf "%8.1f GB  %s\n", peak[c] / 1048576, c }' "$2" | sort -k3
    exit 0
fi
log=${1:?log file}
interval=${2:-20}
declare -A seen
while true; do
    for status in /proc/[0-9]*/status; do
        pid=${status#/proc/}; pid=${pid%/status}
        name=$(awk '/^Name:/ {print $2}' "$status" 2>/dev/null) || continue
        case $name in openroad*|yosys*|klayout*) ;; *) continue ;; esac
        peak=$(awk '/^VmHWM:/ {print $2}' "$status" 2>/dev/null) || continue
        [ -n "$peak" ] || continue
        if [ "${seen[$pid]:-0}" != "$peak" ]; then
            seen[$pid]=$peak
            command=$(tr '\0' ' ' < /proc/$pid/cmdline 2>/dev/null | cut -c1-200) || continue
            echo "$(date +%s) $pid $peak $command" >> "$log"
        fi
    done
    sleep "$interval"
done
