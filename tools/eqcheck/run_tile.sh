#!/bin/sh
# Tile equivalence, synthesized netlist against the RTL
set -eu

netlist=${1:-build/synth/wiq_tile/synth.v}
stages=${2:-build/synth/wiq_tile/stages}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Work in the real folder, since eqcheck refuses paths through a link and
# inputs that lie in its own working folder.
work=$(realpath -m build/synth/eqcheck/wiq_tile)
rm -rf "$work"
mkdir -p "$work/in/lib"
echo "eqcheck: preparing $work"

# Unpack the slow corner
for group in SEQ_LVT_SS_nldm_220123.lib:seq INVBUF_LVT_SS_nldm_220122.lib.gz:invbuf \
             SIMPLE_LVT_SS_nldm_211120.lib.gz:simple AO_LVT_SS_nldm_211120.lib.gz:ao OA_LVT_SS_nldm_211120.lib.gz:oa; do
    file=${group%%:*}
    gzip -dcf "$kit/asap7sc7p5t_$file" > "$work/in/lib/${group##*:}.lib"
done

# Write the reference without the scan outputs
gatesyn ref --top wiq_tile --threads 4 \
    --lib "$work/in/lib/seq.lib" --lib "$work/in/lib/invbuf.lib" --lib "$work/in/lib/simple.lib" \
    --lib "$work/in/lib/ao.lib" --lib "$work/in/lib/oa.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    rtl/wiq_pkg.sv rtl/wiq_clock_gate.sv rtl/wiq_sync.sv rtl/wiq_entry.sv rtl/wiq_alloc.sv \
    rtl/wiq_select.sv rtl/wiq_readout.sv rtl/wiq_tile.sv
echo "eqcheck: reference written, findings:"
awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c

# Copy the netlist with scan_out turned into an inner wire
sed -e '/^module wiq_tile(/,/);/s/ scan_out,//' -e 's/^  output \[3:0\] scan_out;/  wire [3:0] scan_out;/' \
    "$netlist" > "$work/in/synth.v"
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
