#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses paths through links and inputs beside its job, so it runs in the real
# folder with every input one level down.
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

# The RTL ties the scan outputs to 0 and the chains drive them after layout, so they leave both sides.
gatesyn ref --top splitter "${lib_words[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"

# NETLIST
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(';', text.index('module splitter'))
text = re.sub(r',\s*scan_out\b', '', text[:head]) + text[head:]
text = re.sub(r'\boutput\s+\[7:0\]\s+scan_out\s*;', 'wire [7:0] scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

# PROOF
sed -e "s|@KIT@|$kit|" -e "s|@THREADS@|$THREADS|" "$here/eqcheck.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
