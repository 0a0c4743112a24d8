#!/bin/bash
# Usage: tools/reference_findings.sh LEVEL LANES [REVISION]
# Writes the reference of a level at another lane count, from the RTL of the
# working tree or of a git revision, and prints its X findings. Exits 1 when
# there is any.
set -euo pipefail
level=$1
lanes=$2
revision=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/reference_findings/$level-$lanes${revision:+-$revision}
rm -rf "$work"
mkdir -p "$work/rtl"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/$level.json")
sources=()
for file in $files; do
  if [ -n "$revision" ]; then
    git -C "$root" show "$revision:$file" > "$work/rtl/$(basename "$file")"
  else
    cp "$root/$file" "$work/rtl/"
  fi
  sources+=("rtl/$(basename "$file")")
done
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$work/rtl/mve_pkg.sv"

lib=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
options=()
for name in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
    SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz; do
  options+=(--lib "$lib/asap7sc7p5t_$name")
done
options+=(--lib "$lib/fakeregfile_64x64.lib" --lib "$lib/fakeram7_256x32.lib")
if [ "$level" = mve_engine ]; then
  options+=(--blackbox mve_tile)
fi

cd "$work"
gatesyn ref --top "$level" --threads 2 -o reference.v --findings findings.txt "${options[@]}" "${sources[@]}" > reference.log 2>&1
count=$(grep -c '^x ' findings.txt || true)
echo "$level at $lanes lanes${revision:+, RTL of $revision}: $count X findings"
grep '^x \|^warning' findings.txt | grep -v 'scan_out is left out' || true
[ "$count" -eq 0 ]
