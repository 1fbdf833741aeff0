#!/bin/sh
# Tile equivalence, synthesized netlist against the RTL
set -eu

netlist=${1:-build/synth/wiq_tile/synth.v}
stages=${2:-build/synth/wiq_tile/stages}
rtl=${3:-rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Work in the real folder, since eqcheck refuses paths through a link and
# inputs that lie in its own working folder.
work=$(realpath -m "${4:-build/synth/eqcheck/wiq_tile}")
rm -rf "$work"
mkdir -p "$work/in/lib"
echo "eqcheck: preparing $work"

# Unpack the slow corner
for group in SEQ_LVT_SS_nldm_220123.lib:seq INVBUF_LVT_SS_nldm_220122.lib.gz:invbuf \
             SIMPLE_LVT_SS_nldm_211120.lib.gz:simple AO_LVT_SS_nldm_211120.lib.gz:ao OA_LVT_SS_nldm_211120.lib.gz:oa \
             SEQ_SLVT_SS_nldm_220123.lib:seq_slvt INVBUF_SLVT_SS_nldm_220122.lib.gz:invbuf_slvt \
             SIMPLE_SLVT_SS_nldm_211120.lib.gz:simple_slvt AO_SLVT_SS_nldm_211120.lib.gz:ao_slvt \
             OA_SLVT_SS_nldm_211120.lib.gz:oa_slvt; do
    file=${group%%:*}
    gzip -dcf "$kit/asap7sc7p5t_$file" > "$work/in/lib/${group##*:}.lib"
done

# Write the reference without the scan outputs
gatesyn ref --top wiq_tile --threads 4 \
    --lib "$work/in/lib/seq.lib" --lib "$work/in/lib/invbuf.lib" --lib "$work/in/lib/simple.lib" \
    --lib "$work/in/lib/ao.lib" --lib "$work/in/lib/oa.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    "$rtl/wiq_pkg.sv" "$rtl/wiq_clock_gate.sv" "$rtl/wiq_sync.sv" "$rtl/wiq_scan_mux.sv" "$rtl/wiq_entry.sv" \
    "$rtl/wiq_alloc.sv" "$rtl/wiq_select.sv" "$rtl/wiq_readout.sv" "$rtl/wiq_tile.sv"
echo "eqcheck: reference written, findings:"
awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c

# Copy the netlist with scan_out turned into an inner wire and the taps left out
# Synthesis writes the kept wrapper modules ahead of wiq_tile, so the header is
# looked up by name rather than taken as the first in the file.
python3 - "$netlist" "$work/in/synth.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
tile = re.search(r"^module\s+wiq_tile\b", text, flags=re.M)
if tile is None:
    sys.exit("eqcheck: module wiq_tile not found in the netlist")
header_end = text.index(");", tile.start())
header = re.sub(r"\s*\bscan_out\s*,", "", text[:header_end])
body = text[header_end:]
body, outputs = re.subn(r"^\s*output\s*\[3:0\]\s*scan_out\s*;", " wire [3:0] scan_out;", body, flags=re.M)
body, taps = re.subn(r"^\s*TAPCELL_ASAP7_75t_R\s+\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)
if outputs != 1:
    sys.exit("eqcheck: scan_out declaration not found in the netlist")
open(sys.argv[2], "w").write(header + body)
print(f"eqcheck: netlist prepared, {taps} taps left out")
PYTHON
cp -r "$stages" "$work/in/stages"
cp tools/eqcheck/wiq_tile.yaml "$work/job.yaml"

# Prove
echo "eqcheck: running"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
