#!/usr/bin/env bash
# ============================================================================
# power_parts.sh: workload energy by part, and idle power, at TT
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

database=${POWER_DB:-build/flow/7_eco.odb}
spef=${POWER_SPEF:-${database%.odb}.spef}
out=${POWER_OUT:-build/power_parts}
idle_cases=${POWER_IDLE_CASES:-tests/cases/power}
scope=${POWER_SCOPE:-power_tb/bench/dut}
period=${POWER_PERIOD:-0.833}
threads=${THREADS:-3}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_BUILD=${FLOW_BUILD:-$(dirname "$database")}
export SDC=${SDC:-constraints/hge_func.sdc}
export THREADS=$threads

fail() {
    echo "power_parts: FAIL $*" >&2
    exit 1
}

step_start=$SECONDS
step_done() {
    echo "power_parts: $1 took $((SECONDS - step_start)) s" | tee -a "$out/runtime.txt"
    step_start=$SECONDS
}

for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null 2>&1 || fail "$tool is not installed"
done
for file in "$database" "$spef" "$SDC" tb/hge_tb.sv tb/hge_tb_protocol.sv tests/power/power_tb.sv \
        tests/cases/workload.stim tests/cases/workload.exp "$idle_cases/idle.stim" "$idle_cases/idle.exp" \
        signoff/hge_1g2.limits.toml; do
    [[ -f $file ]] || fail "no file $file"
done

rm -rf "$out/sim" "$out/windows" "$out/hge.v" "$out/cells.v" "$out/power_parts.txt" "$out/runtime.txt"
mkdir -p "$out/sim" "$out/windows/reports"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and other cells without signal pins have no model, so they are
# left out of the netlist.
cat > "$out/write_netlist.tcl" <<EOF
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
write_verilog -remove_cells \$physical $out/hge.v
EOF
openroad -exit -no_splash -threads "$threads" "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "could not write the netlist (see $out/write_netlist.log)"
[[ -s $out/hge.v ]] || fail "no netlist written from $database"
step_done netlist

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The macro and the clock gate have the project's own models. Every other
# cell is built from the functions in the kit's typical Liberty.
own_models=(tb/models/*.sv)
masters=$(awk '/^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { print $1 }' "$out/hge.v" | sort -u \
    | grep -vxE 'fakeram_256x64|ICGx1_ASAP7_75t_R' || true)
[[ -n $masters ]] || fail "no cells found in $out/hge.v"

{
    for flavor in LVT RVT SLVT; do
        for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}_TT_nldm_*.lib*; do
            echo "read_liberty -ignore_miss_func $file"
        done
    done
    echo "select -none"
    for master in $masters; do
        echo "select -add =$master"
    done
    echo "write_verilog -noattr -selected $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null 2>&1 \
    || fail "could not build the cell models (see $out/cells.log)"

missing=()
for master in $masters; do
    grep -q "^module $master(" "$out/cells.v" || missing+=("$master")
done
((${#missing[@]} == 0)) || fail "no model for ${missing[*]}"
step_done "cell models"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Cell instances carry the synthesis tool's names, which begin with an
# underscore, so those are dumped too. The runs are short, so the C++ is
# compiled without optimization.
verilator --binary --timing --trace --trace-underscore -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module power_tb -Mdir "$out/sim/obj" \
    "$out/hge.v" "$out/cells.v" "${own_models[@]}" tb/hge_tb_protocol.sv tb/hge_tb.sv tests/power/power_tb.sv \
    > "$out/sim/build.log" 2>&1 || fail "could not build the simulation (see $out/sim/build.log)"
step_done "simulation build"

# name, then the bench's arguments
run_bench() {
    local name=$1
    shift
    local status=0
    "$out/sim/obj/Vpower_tb" "$@" +period_ns="$period" +dump="$out/sim/$name.vcd" \
        > "$out/sim/$name.log" 2>&1 || status=$?
    if ((status != 0)) || grep -q 'BENCH FAIL' "$out/sim/$name.log" \
            || [[ $(grep -v '^- ' "$out/sim/$name.log" | tail -1) != "BENCH PASS" ]]; then
        grep -v '^- ' "$out/sim/$name.log" | tail -5 >&2 || true
        fail "the $name run gave no BENCH PASS on the netlist (see $out/sim/$name.log)"
    fi
    [[ -s $out/sim/$name.vcd ]] || fail "the $name run wrote no dump"
}

run_bench workload +test=workload
run_bench idle +test=idle +cases="$idle_cases"
step_done "bench runs"

# ----------------------------------------------------------------------------
# Windows and power
# ----------------------------------------------------------------------------

python3 flow/power_windows.py "$scope" "$out/sim/workload.vcd" "$out/sim/idle.vcd" "$out/windows" \
    || fail "could not cut the windows"
step_done windows

POWER_DB=$database POWER_SPEF=$spef POWER_SCOPE=$scope POWER_WINDOWS=$out/windows/windows.tsv \
    POWER_REPORTS=$out/windows/reports \
    openroad -no_init -no_splash -exit -threads "$threads" flow/power_parts.tcl > "$out/power.log" 2>&1 \
    || fail "the power run stopped (see $out/power.log)"
step_done power

python3 flow/power_table.py "$out/windows" "$out/hge.v" "$out/sim/workload.log" "$out/power_parts.txt" \
    "$database" "$spef" || fail "no table of power"
step_done table
echo "power_parts: table in $out/power_parts.txt"
