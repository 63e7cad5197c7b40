#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: shift simulation through every scan chain of hge
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/flow/5_place.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
netlist=${SCAN_NETLIST:-}
work=${SCAN_WORK:-build/scan/shift}
seed=${SCAN_SEED:-1}
threads=${THREADS:-4}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
chain_count=16

fail() {
    echo "scan_shift: FAIL $*" >&2
    exit 1
}

mkdir -p "$work"
rm -rf "$work/obj" "$work/cells.v" "$work/lengths.hex" "$work/shift.log"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and other cells without signal pins have no model, so they are left
# out of the netlist.
if [[ -z $netlist ]]; then
    [[ -f $database ]] || fail "no database at $database"
    netlist=$work/hge.v
    rm -f "$netlist"
    cat > "$work/write_netlist.tcl" <<EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signal 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!\$signal} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $netlist
EOF
    openroad -exit -no_splash -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "could not write the netlist (see $work/write_netlist.log)"
fi
[[ -s $netlist ]] || fail "no netlist at $netlist"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

[[ -f $chains ]] || fail "no chain table at $chains"
awk -v count=$chain_count '
    $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {
        if ($1 in length_of) { print "chain " $1 " is listed twice" > "/dev/stderr"; bad = 1 }
        length_of[$1] = $3
    }
    END {
        for (chain = 0; chain < count; chain++) {
            if (!(chain in length_of)) { print "chain " chain " is missing" > "/dev/stderr"; bad = 1 }
            else printf "%x\n", length_of[chain]
        }
        exit bad
    }' "$chains" > "$work/lengths.hex" || fail "bad chain table $chains"

# Every scan flop of the netlist but the free spares, whose clock and scan
# pins are tied, must sit on a listed chain. A spare flop that a metal-only
# fix took has its clock on a leaf and counts.
listed=0
while read -r length; do
    listed=$((listed + 16#$length))
done < "$work/lengths.hex"
flops=$(tr -d '\n' < "$netlist" | tr ';' '\n' | grep -E '^\s*SDFH\w+\s' \
    | grep -cvE '^\s*SDFH\w+\s+spare_.*\.CLK\(spare_[0-9]+_tie_' || true)
[[ $listed -eq $flops ]] || fail "the chains list $listed flops, the netlist holds $flops scan flops"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The macro and the clock gate have the project's own models. Every other
# cell is built from the functions in the kit's Liberty, which leave out the
# clock gate.
own_models=(tb/models/*.sv)
masters=$(awk '/^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { print $1 }' "$netlist" | sort -u \
    | grep -vxE 'fakeram_256x64|ICGx1_ASAP7_75t_R' || true)
[[ -n $masters ]] || fail "no cells found in $netlist"

{
    for flavor in LVT RVT SLVT; do
        for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}_SS_nldm_*.lib*; do
            echo "read_liberty -ignore_miss_func $file"
        done
    done
    echo "select -none"
    for master in $masters; do
        echo "select -add =$master"
    done
    echo "write_verilog -noattr -selected $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null 2>&1 \
    || fail "could not build the cell models (see $work/cells.log)"

missing=()
for master in $masters; do
    grep -q "^module $master(" "$work/cells.v" || missing+=("$master")
done
((${#missing[@]} == 0)) || fail "no model for ${missing[*]}"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The run is short, so the C++ is compiled without optimization, which
# halves the build.
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -Mdir "$work/obj" \
    "$netlist" "$work/cells.v" "${own_models[@]}" tests/scan/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 || fail "could not build the simulation (see $work/build.log)"

"$work/obj/Vscan_shift_tb" +chains="$work/lengths.hex" +seed="$seed" > "$work/shift.log" 2>&1 || true
grep '^SCAN' "$work/shift.log" || true

if grep -q '^SCAN FAIL' "$work/shift.log" || ! grep -qx "SCAN PASS $chain_count chains" "$work/shift.log"; then
    fail "see $work/shift.log"
fi
echo "scan_shift: $chain_count chains of $flops flops shift in $netlist"
