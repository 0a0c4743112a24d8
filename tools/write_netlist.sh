#!/bin/sh
# Usage: write_netlist.sh DATABASE NETLIST
set -eu

here=$(cd "$(dirname "$0")" && pwd)

NETLIST_DATABASE=$1 NETLIST_OUT=$2 exec "${PNR_EXE:-/usr/local/bin/laypnr}" -threads 1 -exit "$here/write_netlist.tcl"
