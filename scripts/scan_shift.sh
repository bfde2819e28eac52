#!/usr/bin/env bash
# Shift simulation of every scan chain of a stitched netlist, against the stitch report
set -euo pipefail

usage() {
    echo "usage: $0 --netlist NETLIST.v --report SCAN_CHAINS.rpt --work DIR [--edit SED_SCRIPT] [--seed N]" >&2
    exit 2
}

netlist=""
report=""
work=""
edit=""
seed=1
while [[ $# -gt 0 ]]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --report) report="$2"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --edit) edit="$2"; shift 2 ;;
        --seed) seed="$2"; shift 2 ;;
        *) usage ;;
    esac
done
[[ -n "$netlist" && -n "$report" && -n "$work" ]] || usage

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

# Simulator command comes from the make include
[[ -n "${SIM:-}" ]] || fail "SIM is not set (run through make)"
cells="${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
root="$(cd "$(dirname "$0")/.." && pwd)"
for input in "$netlist" "$report" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
             "$root/tb/sram_model.v" "$root/tests/scan_shift_tb.sv" ${edit:+"$edit"}; do
    [[ -f "$input" ]] || fail "missing $input"
done
mkdir -p "$work"
work="$(cd "$work" && pwd)"

# Chain table of the stitch report
# Every row between the table's heading and the order section must parse, and the rows must
# name chains 0 to 7 once each with the flop count of the summary line.
awk -v out="$work/chains.txt" '
    /^flops / { total = $2 }
    /^chains / { count = $2 }
    /^chain +flops +wire_um/ { table = 1; next }
    /^Order of each chain/ { table = 0 }
    table && NF > 0 {
        if ($1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || NF < 5) { print "unparsed row: " $0; bad = 1; next }
        crossing = ""
        for (field = 6; field <= NF; field++) crossing = crossing (crossing == "" ? "" : " ") $field
        print $1, $2, $4, $5, crossing > out
        rows++
        sum += $2
        seen[$1]++
    }
    END {
        if (count != 8) { print "report gives " count " chains, not 8"; bad = 1 }
        if (rows != 8) { print "report has " rows " chain rows, not 8"; bad = 1 }
        for (chain = 0; chain < 8; chain++) if (seen[chain] != 1) { print "chain " chain " listed " seen[chain] + 0 " times"; bad = 1 }
        if (sum != total) { print "chain lengths add up to " sum ", the summary says " total; bad = 1 }
        exit bad
    }' "$report" > "$work/report_check.txt" || fail "$report: $(paste -sd ';' "$work/report_check.txt")"

# Each chain's ends must be instances of this netlist, so that report and netlist belong together;
# synthesis writes escaped names, the spare cells have plain ones
plusargs=()
while read -r chain length first last crossing; do
    for flop in "$first" "$last"; do
        grep -q -F -e " \\$flop " -e " $flop " "$netlist" || fail "chain $chain: $flop of the report is not in $netlist"
    done
    plusargs+=("+length$chain=$length")

    # A crossing reads "core_clk to link_clk at LATCH", comma-separated
    for lockup in $(echo "$crossing" | grep -o -E '(^|[ ,])at [A-Za-z0-9_]+' | awk '{print $NF}'); do
        grep -q -E "sky130_fd_sc_hd__dlxtn_[0-9]+ \\\\?$lockup " "$netlist" || fail "chain $chain: lockup latch $lockup is not in $netlist"
    done
done < "$work/chains.txt"

# Run-time copy without the physical-only cells, which have no function; an edit makes a bad case
grep -v -E '^ sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_[0-9]+ [A-Za-z0-9_]+ \(\);$' "$netlist" > "$work/netlist.v"
if [[ -n "$edit" ]]; then
    cp "$work/netlist.v" "$work/netlist_before_edit.v"
    sed -i -f "$edit" "$work/netlist.v"
    if cmp -s "$work/netlist.v" "$work/netlist_before_edit.v"; then
        fail "$edit changed nothing in the netlist"
    fi
    rm "$work/netlist_before_edit.v"
fi

cat > "$work/files.f" <<EOF
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/tb/sram_model.v
$work/netlist.v
$root/tests/scan_shift_tb.sv
EOF

# Simulation, with the clocks in phase and with link_clk 10 ns late, a skew that only the lockup
# latch lets the crossing chain absorb
start=$(date +%s)
for delay in 0 10; do
    log="$work/sim_link_delay_$delay.log"
    status=0
    $SIM -DFUNCTIONAL -DUNIT_DELAY= -f "$work/files.f" --top scan_shift_tb \
        "${plusargs[@]}" "+pattern_seed=$seed" "+link_delay=$delay" > "$log" 2>&1 || status=$?
    echo "link_clk $delay ns late:"
    grep -E '^(PASS|FAIL)' "$log" || true
    if [[ $status -ne 0 ]] || ! grep -q '^PASS scan shift' "$log"; then
        grep -v -i warning "$log" | grep -v -E '^(PASS|FAIL)' | tail -n 20
        fail "simulation with link_clk $delay ns late ended with status $status; log in $log"
    fi
done
seconds=$(( $(date +%s) - start ))

while read -r chain length first last crossing; do
    [[ -n "$crossing" ]] && echo "note chain $chain passes $crossing"
done < "$work/chains.txt"
echo "PASS scan shift of $netlist in $seconds s (pattern seed $seed)"
