#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# tools/equivalence.sh synth|layout NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

kind=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
file_list=${FILE_LIST:-rtl/files.f}

# Take the libraries from the kit's list
liberty=$(FLOW_HOME=$FLOW_HOME tclsh <<'EOF'
source flow/kit.tcl
puts [join [concat $slow_libs $macro_libs] "\n"]
EOF
)
lib_flags=()
while read -r lib; do
    lib_flags+=(--lib "$lib")
done <<< "$liberty"
liberty_list="[$(sed "s/.*/'&'/" <<< "$liberty" | paste -sd, -)]"

# Lay out the inputs one folder below the working folder, which the checker wants
# as real paths and not links.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Write the reference
# A layout netlist carries the scan chains, so the scan outputs leave both designs and
# scan_en is held low by the job.
ref_flags=()
if [ "$kind" = layout ]; then
    ref_flags=(--remove-port scan_out)
    sed -i -E 's/^(\s*)output\s+(\[7:0\]\s+)?scan_out\s*;/\1wire \2scan_out;/' "$work/in/netlist.v"
    sed -i -E '/^module dbf_stitcher/,/\);/ s/\bscan_out\s*,//; /^module dbf_stitcher/,/\);/ s/,\s*scan_out\s*\)/)/' "$work/in/netlist.v"
    if grep -qE '^\s*output\s.*\bscan_out\b' "$work/in/netlist.v"; then
        echo "equivalence: could not take scan_out off the netlist" >&2
        exit 1
    fi
fi
echo "equivalence: reference from $file_list"
gatesyn ref --top dbf_stitcher "${lib_flags[@]}" "${ref_flags[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$file_list"

# Write the job and prove
# Where the RTL leaves a value open (x, undriven, full_case or parallel_case), the netlist may
# take any value there, so the job then lets an x of the reference match either value.
sed "s|@LIBERTY@|$liberty_list|" "tools/eqcheck/$kind.yaml" > "$work/job.yaml"
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    echo "equivalence: the RTL leaves values open:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
    sed -i 's/^golden_x: free$/golden_x: dont_care/' "$work/job.yaml"
fi
echo "equivalence: $netlist against the RTL in $work"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL, the designs differ (see $work/eqcheck.log)" ;;
    *) echo "equivalence: FAIL, no answer (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
