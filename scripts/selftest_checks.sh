#!/usr/bin/env bash
# Checks on bad inputs

# Run as: scripts/selftest_checks.sh [DATABASE.odb [STAGE]]
# Each check must fail on its bad input, for the reason that the input carries.
set -u
root=$(realpath "$(dirname "$0")/..")
odb=$(realpath -m "${1:-$root/build/flow/results/asap7/earwig_vpf/base/6_final.odb}")
stage=${2:-final}
results=$(dirname "$odb")
work=$(realpath -m "${CHECK_WORK:-$root/build/checks}/selftest")
cd "$root"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Count a check that failed as expected, with every reason found in its log
expect_failure() {
    local name=$1 status=$2 log=$3
    shift 3
    local missing=""
    for reason in "$@"; do
        grep -q -- "$reason" "$log" || missing="$missing '$reason'"
    done
    if [ "$status" -eq 1 ] && [ -z "$missing" ]; then
        echo "selftest: $name rejected its bad input as expected"
        passed=$((passed + 1))
    else
        echo "selftest: FAIL $name ended with status $status, missing:${missing:- nothing} (see $log)"
        failed=$((failed + 1))
    fi
}

# Reset check on RTL without the reset of m_axi_arvalid
echo "selftest: reset check on RTL without the reset of m_axi_arvalid"
CHECK_WORK=$work scripts/check_reset_x.sh --patch tests/cases/reset_x_arvalid_no_reset.patch > "$work/reset_x.log" 2>&1
expect_failure reset_x $? "$work/reset_x.log" "FAIL m_axi_arvalid unknown" "^RESET X CHECK FAIL$"

# Scan check on a chain with one link broken
echo "selftest: scan shift check on $odb with a broken link in chain 3"
SCAN_ODB=$odb SCAN_RECORD=$results/scan_chains.txt SCAN_BAD_ODB=$work/broken_link.odb \
    openroad -exit -no_init -no_splash -threads 2 tests/cases/scan_shift_broken_link.tcl > "$work/broken_link.log" 2>&1
if [ -s "$work/broken_link.odb" ]; then
    CHECK_WORK=$work scripts/check_scan_shift.sh "$work/broken_link.odb" "$results/scan_chains.txt" > "$work/scan_shift.log" 2>&1
    expect_failure scan_shift $? "$work/scan_shift.log" "scan_trace: FAIL chain 3" "scan_shift: FAIL chain 3" "^SCAN SHIFT CHECK FAIL$"
else
    echo "selftest: FAIL the broken chain could not be made (see $work/broken_link.log)"
    failed=$((failed + 1))
fi

# Physical check on a shrunk core, SLVT cells, delayed clock leaves and shifted slice sites
echo "selftest: physical check on a damaged copy of $odb at stage $stage"
PHYSICAL_ODB=$odb PHYSICAL_SITES=$results/slice_sites.txt \
    PHYSICAL_BAD_ODB=$work/physical_bad.odb PHYSICAL_BAD_SITES=$work/physical_bad_sites.txt \
    openroad -exit -no_init -no_splash -threads 2 tests/cases/physical_bad_database.tcl > "$work/physical_bad.log" 2>&1
if [ -s "$work/physical_bad.odb" ] && [ -s "$work/physical_bad_sites.txt" ]; then
    PHYSICAL_ODB=$work/physical_bad.odb PHYSICAL_SITES=$work/physical_bad_sites.txt PHYSICAL_STAGE=$stage PHYSICAL_SPEF=$results/6_final.spef \
        openroad -exit -no_init -no_splash -threads 2 scripts/check_physical.tcl > "$work/physical.log" 2>&1
    status=$?
    expect_failure utilization $status "$work/physical.log" "^FAIL utilization" "^PHYSICAL CHECK FAIL$"
    expect_failure slvt_share $status "$work/physical.log" "^FAIL slvt_share" "^PHYSICAL CHECK FAIL$"
    expect_failure slice $status "$work/physical.log" "^FAIL slice" "^PHYSICAL CHECK FAIL$"
    if [ "$stage" = "place" ]; then
        echo "selftest: FAIL clock skew cannot be shown to fail before the clock tree is built"
        failed=$((failed + 1))
    else
        expect_failure clock_skew $status "$work/physical.log" "^FAIL clk_slow_skew" "^FAIL hclk_slow_skew" "^PHYSICAL CHECK FAIL$"
    fi
else
    echo "selftest: FAIL the damaged database could not be made (see $work/physical_bad.log)"
    failed=$((failed + 1))
fi

# Physical check at the final stage without extracted parasitics
if [ "$stage" = "final" ]; then
    echo "selftest: physical check on $odb with no extracted parasitics"
    PHYSICAL_ODB=$odb PHYSICAL_SITES=$results/slice_sites.txt PHYSICAL_STAGE=final PHYSICAL_SPEF=$work/missing.spef \
        openroad -exit -no_init -no_splash -threads 2 scripts/check_physical.tcl > "$work/physical_no_spef.log" 2>&1
    expect_failure parasitics $? "$work/physical_no_spef.log" "^FAIL parasitics: no extracted parasitics" "^PHYSICAL CHECK FAIL$"
fi

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
