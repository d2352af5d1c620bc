#!/usr/bin/env bash
# Detailed routing of the full block peaked at 47.7 GB on fourteen threads. On a machine with less
# memory and swap than ROUTE_MEMORY_GB, a swap file is added under build/ before routing.
set -euo pipefail

need_gb=${ROUTE_MEMORY_GB:-80}
swap_file=${ROUTE_SWAP_FILE:-build/route.swap}

total_kb=$(awk '/^(MemTotal|SwapTotal):/ { sum += $2 } END { print sum + 0 }' /proc/meminfo)
have_gb=$(( total_kb / 1048576 ))
if (( have_gb >= need_gb )); then
  echo "route memory: $have_gb GB of memory and swap, $need_gb GB needed"
  exit 0
fi

if swapon --show=NAME --noheadings 2>/dev/null | grep -qx "$(readlink -f "$swap_file" 2>/dev/null || echo none)"; then
  echo "route memory: FAIL, $swap_file is already in use and only $have_gb GB of $need_gb GB are there"
  exit 1
fi

extra_gb=$(( need_gb - have_gb + 1 ))
if [[ $(id -u) -ne 0 ]]; then
  echo "route memory: FAIL, $have_gb GB of memory and swap, $need_gb GB needed, and adding $extra_gb GB of swap needs root"
  exit 1
fi

mkdir -p "$(dirname "$swap_file")"
rm -f "$swap_file"
fallocate -l "${extra_gb}G" "$swap_file"
chmod 600 "$swap_file"
mkswap "$swap_file" >/dev/null
swapon "$swap_file"
echo "route memory: added $extra_gb GB of swap in $swap_file, $(( have_gb + extra_gb )) GB in all"
