#!/bin/sh
# Model check on a SPEF with lost nets
set -u
cd "$(dirname "$0")/../../.."
views="${MODEL_CHECK_VIEWS:-build/x4/views}"
work="${CASE_BUILD:-build/cases/model_check_lost_nets}"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
spef="$views/dinant_dmp_SS.spef"
lost=5
step=25000

# Check the built views
for input in "$views/dinant_dmp.v" "$spef" "$views/constraints/func.sdc"; do
    if [ ! -f "$input" ]; then
        echo "lost nets: no input $input"
        echo "lost nets: FAIL"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work/views" "$work/output"
ln -s "$(realpath "$views/dinant_dmp.v")" "$work/views/dinant_dmp.v"
ln -s "$(realpath "$views/constraints")" "$work/views/constraints"

# Drop every 25000th net section from the SS SPEF
echo "lost nets: writing $work/views/dinant_dmp_SS.spef from $spef without $lost nets"
awk -v step=$step -v lost=$lost -v source="$spef" '
    NR == 1 { print "// Written by tests/cases/model_check/lost_nets.sh from " source }
    /^\*D_NET / {
        count++
        skip = (count % step == 0 && dropped < lost)
        if (skip) {
            dropped++
            print "dropped net " $2 > "/dev/stderr"
        }
    }
    !skip { print }
    skip && /^\*END/ { skip = 0 }
    END { if (dropped != lost) exit 1 }
' "$spef" > "$work/views/dinant_dmp_SS.spef" 2> "$work/dropped.txt" || {
    echo "lost nets: could not drop $lost nets from $spef"
    echo "lost nets: FAIL"
    exit 1
}
sed 's/^/lost nets: /' "$work/dropped.txt"

# Run the netlist session on it
echo "lost nets: running the model check, see $work/netlist_SS.log"
MODEL_CHECK_VIEW=netlist MODEL_CHECK_CORNER=SS MODEL_CHECK_VIEWS="$work/views" MODEL_CHECK_OUTPUT="$work/output" \
    PLATFORM_DIR="$platform" sta -no_splash -threads 4 -exit scripts/model_check.tcl > "$work/netlist_SS.log" 2>&1
status=$?
grep '^model check' "$work/netlist_SS.log" | sed 's/^/lost nets: /'
rm -f "$work/views/dinant_dmp_SS.spef"

# Expect a failure on exactly the lost nets
if [ "$status" -ne 0 ] && grep -q "cannot run: $lost loaded drivers unannotated and 0 in part" "$work/netlist_SS.log"; then
    echo "lost nets: the check failed on the $lost lost nets as it must"
    echo "lost nets: PASS"
    exit 0
fi
echo "lost nets: the check did not fail on the $lost lost nets (sta exited $status)"
echo "lost nets: FAIL"
exit 1
