#!/usr/bin/env bash
# Scan shift check

# Run as: scripts/check_scan_shift.sh [DATABASE.odb [CHAIN_RECORD]]
set -u
root=$(realpath "$(dirname "$0")/..")
odb=$(realpath -m "${1:-$root/build/flow/results/asap7/earwig_vpf/base/6_final.odb}")
record=$(realpath -m "${2:-$(dirname "$odb")/scan_chains.txt}")
work=$(realpath -m "${CHECK_WORK:-$root/build/checks}/scan_shift")
cd "$root"
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

cannot_run() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT CHECK FAIL (could not run)"
    exit 2
}

[ -f "$odb" ] || cannot_run "no database $odb"
[ -f "$record" ] || cannot_run "no chain record $record"
rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the netlist
echo "scan_shift: tracing the chains of $odb against $record"
SCAN_ODB=$odb SCAN_RECORD=$record SCAN_WORK=$work \
    timeout 900 openroad -exit -no_init -no_splash -threads 2 scripts/check_scan_shift.tcl > "$work/trace.log" 2>&1
grep "^scan_trace:\|^SCAN TRACE\|ERROR" "$work/trace.log"
trace=$(grep -E "^SCAN TRACE (PASS|FAIL)$" "$work/trace.log" | tail -n 1)
[ -n "$trace" ] && [ -s "$work/netlist.v" ] || cannot_run "the trace did not finish, see $work/trace.log"

# Model the netlist's cells from Liberty
python3 scripts/scan_cell_models.py "$work/netlist.v" "$work/cells.v" --provided fakeregfile_128x64 \
    --liberty "$libraries"/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib* \
    || cannot_run "cell models could not be made"

# Compile and shift
echo "scan_shift: compiling the netlist with $(iverilog -V 2>/dev/null | head -n 1)"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$work/netlist.v" "$work/cells.v" sim/fakeregfile_128x64.sv tests/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log"; cannot_run "iverilog failed"; }
echo "scan_shift: simulating"
read -r -a plusargs < <(tr '\n' ' ' < "$work/plusargs.txt")
timeout 900 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || cannot_run "vvp ended with status $status"
verdict=$(grep -E "^SCAN SHIFT CHECK (PASS|FAIL)$" "$work/sim.log" | tail -n 1)
[ -n "$verdict" ] || cannot_run "the testbench printed no verdict"

# Pass only when both the trace and the simulation pass
if [ "$trace" = "SCAN TRACE PASS" ] && [ "$verdict" = "SCAN SHIFT CHECK PASS" ]; then
    exit 0
fi
echo "scan_shift: $trace, simulation ${verdict#SCAN SHIFT CHECK }"
[ "$verdict" = "SCAN SHIFT CHECK FAIL" ] || echo "SCAN SHIFT CHECK FAIL"
exit 1
