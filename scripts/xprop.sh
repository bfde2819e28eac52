#!/usr/bin/env bash
# Four-state reset simulation of htp_core, on the RTL or on a netlist with the kit's cell models
set -euo pipefail

usage() {
    echo "usage: $0 --work DIR [--netlist NETLIST.v [--stitched]] [--edit SOURCE:SED_SCRIPT]" >&2
    exit 2
}

netlist=""
work=""
edit=""
stitched=""
while [[ $# -gt 0 ]]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --edit) edit="$2"; shift 2 ;;
        --stitched) stitched="+stitched"; shift ;;
        *) usage ;;
    esac
done
[[ -n "$work" ]] || usage

fail() {
    echo "FAIL xprop: $*"
    exit 1
}

# Simulator command comes from the make include
[[ -n "${SIM:-}" ]] || fail "SIM is not set (run through make)"
root="$(cd "$(dirname "$0")/.." && pwd)"
mkdir -p "$work"
work="$(cd "$work" && pwd)"

# Sources: the RTL with the bench's cell and SRAM models, or a netlist with the kit's cells
defines=()
sources=()
if [[ -z "$netlist" ]]; then
    [[ -f "$root/rtl/files.f" ]] || fail "missing rtl/files.f"
    while read -r source; do
        sources+=("$root/$source")
    done < <(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' "$root/rtl/files.f")
    sources+=("$root/tb/sram_model.v" "$root/tb/cells.v")
else
    cells="${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources+=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tb/sram_model.v" "$(realpath "$netlist")")
    defines+=(-DFUNCTIONAL -DUNIT_DELAY=)
fi
sources+=("$root/tests/xprop_tb.sv")
for source in "${sources[@]}"; do
    [[ -f "$source" ]] || fail "missing $source"
done

# A bad case: one source replaced by an edited copy
if [[ -n "$edit" ]]; then
    target="$(realpath "${edit%%:*}")"
    script="${edit#*:}"
    [[ -f "$script" ]] || fail "missing $script"
    mkdir -p "$work/edited"
    copy="$work/edited/$(basename "$target")"
    found=0
    for index in "${!sources[@]}"; do
        if [[ "${sources[$index]}" == "$target" ]]; then
            sed -f "$script" "$target" > "$copy"
            cmp -s "$target" "$copy" && fail "$script changed nothing in $target"
            sources[$index]="$copy"
            found=1
        fi
    done
    [[ $found -eq 1 ]] || fail "$target is not one of the sources"
fi
printf '%s\n' "${sources[@]}" > "$work/files.f"

# Simulation
start=$(date +%s)
status=0
$SIM "+incdir+$root/rtl" "${defines[@]}" -f "$work/files.f" --top xprop_tb $stitched > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(PASS|FAIL)' "$work/sim.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^PASS xprop' "$work/sim.log"; then
    grep -v -i warning "$work/sim.log" | grep -v -E '^(PASS|FAIL)' | tail -n 20
    fail "simulation ended with status $status after $seconds s; log in $work/sim.log"
fi
echo "PASS xprop of ${netlist:-the RTL} in $seconds s"
