#!/usr/bin/env bash
# prints the netlist of level $1 at stage $2, and sends every other line to stderr
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=stage_netlist
source scripts/check_common.sh

exec 3>&1 1>&2
netlist "$1" "$2" build/checks/netlists
echo "$NETLIST" >&3
