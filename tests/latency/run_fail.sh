#!/usr/bin/env bash
# ============================================================================
# run_fail.sh: the latency checks must reject an added stage
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

work=build/latency/fail

fail() {
    echo "latency_fail: $*" >&2
    exit 1
}

# A copy of rtl/ with one source patched. The patch must match exactly
# once, so that a change of the RTL cannot leave the copy unpatched.
# folder file, then pairs of old and new text on standard input
patched_copy() {
    local folder=$1
    local file=$2
    rm -rf "$folder"
    mkdir -p "$folder"
    cp rtl/*.sv "$folder/"
    python3 -c '
import sys
path = sys.argv[1]
text = open(path).read()
pairs = sys.stdin.read()[:-1].split("\n====\n")
if len(pairs) < 2 or len(pairs) % 2:
    sys.exit("patch of %s is not in pairs of old and new text" % path)
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit("patch text found %d times in %s:\n%s" % (text.count(old), path, old))
    text = text.replace(old, new)
open(path, "w").write(text)
' "$folder/$file" || fail "could not patch $file"
}

# rtl folder, build folder, log, then the line that names the violation
expect_failure() {
    local rtl=$1
    local build=$2
    local log=$3
    local pattern=$4
    if LATENCY_BUILD=$build tests/latency/run.sh "$rtl" > "$log" 2>&1; then
        fail "the check passed on $rtl (see $log)"
    fi
    grep -q "$pattern" "$log" \
        || fail "the check failed on $rtl, but not on its latency (see $log)"
    echo "latency_fail: $rtl rejected"
    grep "LATENCY FAIL" "$log" | head -3
}

# ----------------------------------------------------------------------------
# Return path with added registers
# ----------------------------------------------------------------------------

# The bank output register feeds a chain of added registers, and the return
# crossbar and the slot write take its last one. Two added stages use the
# two spare cycles and must pass, three must fail.
# folder, number of added stages
return_stages() {
    patched_copy "$1" hge_gather.sv <<EOF
    hge_butterfly #(
        .WIDTH (16)
    ) return_crossbar (
        .select   (output_select),
        .data_in  (bank_entry),
====
    localparam int LATE = $2;

    logic [LATE-1:0]        late_valid;
    logic [LATE-1:0][127:0] late_entry;
    logic [LATE-1:0][2:0]   late_select;

    always_ff @(posedge clock) begin
        late_entry[0] <= bank_entry;
        late_select[0] <= output_select;
        late_valid[0] <= reset ? 1'b0 : output_valid;
        for (int stage = 1; stage < LATE; stage++) begin
            late_entry[stage] <= late_entry[stage-1];
            late_select[stage] <= late_select[stage-1];
            late_valid[stage] <= reset ? 1'b0 : late_valid[stage-1];
        end
    end

    hge_butterfly #(
        .WIDTH (16)
    ) return_crossbar (
        .select   (late_select[LATE-1]),
        .data_in  (late_entry[LATE-1]),
====
            .enable      (output_valid & (slot_return_pointer == SLOT_BITS'(slot_index))),
====
            .enable      (late_valid[LATE-1] & (slot_return_pointer == SLOT_BITS'(slot_index))),
====
            end else if (output_valid & (slot_return_pointer == SLOT_BITS'(slot_index))) begin
====
            end else if (late_valid[LATE-1] & (slot_return_pointer == SLOT_BITS'(slot_index))) begin
====
            if (output_valid) begin
                slot_return_pointer
====
            if (late_valid[LATE-1]) begin
                slot_return_pointer
EOF
}

return_stages "$work/return_two" 2
LATENCY_BUILD=$work/return_two/build tests/latency/run.sh "$work/return_two" > "$work/return_two.log" 2>&1 \
    || fail "the check failed with two added return stages (see $work/return_two.log)"
grep -q "gather: round trip at most 5 cycles" "$work/return_two.log" \
    || fail "two added return stages did not measure 5 cycles (see $work/return_two.log)"
echo "latency_fail: $work/return_two accepted"
grep "gather: round trip at most" "$work/return_two.log"

return_stages "$work/return_three" 3
expect_failure "$work/return_three" "$work/return_three/build" "$work/return_three.log" \
    "gather: group .*round trip of 6 cycles exceeds the limit of 5"

# ----------------------------------------------------------------------------
# Merge with an added register
# ----------------------------------------------------------------------------

# The survivors are registered once more inside the compact unit before
# the merge.
patched_copy "$work/merge_stage" hge_compact.sv <<'EOF'
    assign survivor = survivor_data;
====
    logic         late_valid;
    logic [3:0]   late_mask;
    logic [247:0] late_data;

    always_ff @(posedge clock) begin
        late_valid <= reset ? 1'b0 : survivor_valid;
        late_mask <= survivor_mask;
        late_data <= survivor_data;
    end

    assign survivor = late_data;
====
    assign arriving = survivor_valid ? survivor_mask : 4'd0;
====
    assign arriving = late_valid ? late_mask : 4'd0;
EOF
expect_failure "$work/merge_stage" "$work/merge_stage/build" "$work/merge_stage.log" \
    "merge: batch .*merge of 2 cycles exceeds the limit of 1"

echo "latency_fail: the checks rejected the added stages"
