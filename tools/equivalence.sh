#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# tools/equivalence.sh synth NETLIST STAGES_DIR WORK_DIR
# tools/equivalence.sh layout NETLIST SYNTH_NETLIST WORK_DIR
set -euo pipefail

kind=$1
netlist=$2
reference=$3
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

# Take the scan outputs off a netlist, which the RTL drives low and the chains drive
remove_scan_outputs() {
    sed -i -E 's/^(\s*)output\s+(\[7:0\]\s+)?scan_out\s*;/\1wire \2scan_out;/' "$1"
    sed -i -E '/^module dbf_stitcher/,/\);/ s/\bscan_out\s*,//; /^module dbf_stitcher/,/\);/ s/,\s*scan_out\s*\)/)/' "$1"
    if grep -qE '^\s*output\s.*\bscan_out\b' "$1"; then
        echo "equivalence: could not take scan_out off $1" >&2
        exit 1
    fi
}

# Prove a layout netlist against the synthesized one, register by register
# The synthesized netlist is proved against the RTL by the synth job, so the two proofs together
# cover the layout. The layout's scan flops are compared with scan_en held low. The job turns the
# checker's pulse rule off, which otherwise stops at the scan flops' data pins; the block has one
# clock, and static timing covers what the rule would look for.
if [ "$kind" = layout ]; then
    cp "$reference" "$work/in/golden.v"
    remove_scan_outputs "$work/in/golden.v"
    remove_scan_outputs "$work/in/netlist.v"
    sed "s|@LIBERTY@|$liberty_list|" tools/eqcheck/layout.yaml > "$work/job.yaml"
else
    cp -r "$reference" "$work/in/stages"
    echo "equivalence: reference from $file_list"
    gatesyn ref --top dbf_stitcher "${lib_flags[@]}" \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$file_list"

    # Where the RTL leaves a value open (x, undriven, full_case or parallel_case), the netlist may
    # take any value there, so the job then lets an x of the reference match either value.
    sed "s|@LIBERTY@|$liberty_list|" tools/eqcheck/synth.yaml > "$work/job.yaml"
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
        echo "equivalence: the RTL leaves values open:"
        grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
        sed -i 's/^golden_x: free$/golden_x: dont_care/' "$work/job.yaml"
    fi
fi

# Prove
echo "equivalence: $kind job on $netlist in $work"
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
