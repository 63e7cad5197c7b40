#!/usr/bin/env bash
# ============================================================================
# drc_seeds.sh: sign-off DRC on further draws of windows
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

# Draws run side by side in batches until the windows covered, with the
# default draw of the full sign-off run, reach the goal or the seeds run out.
# The seed "default" draws the full run's windows again, for a build that
# has no full run yet.
goal=${DRC_GOAL:-300}
batch=${DRC_BATCH:-3}
cores=${DRC_CORES:-4}
seeds=${DRC_SEEDS:-$(seq 1 20)}
default=${DRC_DEFAULT:-build/signoff/hge_1g2}
python=${PYTHON_EXE:-python3}

folders=()
if [[ $default != none ]]; then
    [[ -f $default/report.json ]] || { echo "drc_seeds: no full sign-off run in $default" >&2; exit 1; }
    folders+=("$default")
fi
summary=${DRC_SUMMARY:-build/drc_seeds.txt}
: > "$summary"

covered() {
    if (( ${#folders[@]} == 0 )); then
        echo 0
        return
    fi
    "$python" flow/drc_windows.py "${folders[@]}" | tail -n 1 | awk '{print $2}'
}

queue=($seeds)
while (( ${#queue[@]} > 0 )) && (( $(covered) < goal )); do
    running=("${queue[@]:0:batch}")
    queue=("${queue[@]:batch}")
    for seed in "${running[@]}"; do
        draw=(--seed "$seed")
        [[ $seed != default ]] || draw=()
        signoff run signoff/hge_1g2.toml --only drc "${draw[@]}" -j "$cores" \
            --out "build/drc_seed_$seed" > "build/drc_seed_$seed.log" 2>&1 &
    done
    wait || true
    for seed in "${running[@]}"; do
        folder=build/drc_seed_$seed
        "$python" - "$folder" "$seed" >> "$summary" <<'PYTHON'
import json
import sys

folder, seed = sys.argv[1:3]
report = json.load(open(f"{folder}/report.json"))
check = report["checks"]["drc"]
figures = check.get("figures", {})
markers = figures.get("drc_violations", {}).get("value")
stock = figures.get("drc_stock_markers", {}).get("value")
if markers is None or stock is None:
    raise SystemExit(f"{folder}: no DRC figures")
print(f"seed {seed:>3}  {check['status']:5s}  markers beyond stock {markers}  stock markers {stock}")
PYTHON
        folders+=("$folder")
    done
done

"$python" flow/drc_windows.py "${folders[@]}" | tee -a "$summary"
cat "$summary"
grep -q ' fail ' "$summary" && exit 1
exit 0
