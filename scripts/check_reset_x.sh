#!/usr/bin/env bash
# Four-state reset check

# Run as: scripts/check_reset_x.sh [--patch FILE], where the patch is applied to a copy of the sources
set -u
root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "${CHECK_WORK:-$root/build/checks}/reset_x")
patch_file=""
if [ "${1:-}" = "--patch" ]; then
    patch_file=$(realpath "${2:?--patch needs a file}")
fi
cd "$root"

# Exit with status 2 when the check cannot run, apart from status 1 for unknown outputs
cannot_run() {
    echo "reset_x: $1"
    echo "RESET X CHECK FAIL (could not run)"
    exit 2
}

# Read the design's files
mkdir -p "$work"
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || cannot_run "design.json unreadable"
sources="$files"$'\n'"sim/fakeregfile_128x64.sv"$'\n'"sim/ICGx1_ASAP7_75t_L.sv"$'\n'"tests/reset_x_tb.sv"

# Copy the sources and apply the patch
source_root=$root
if [ -n "$patch_file" ]; then
    source_root=$work/patched
    rm -rf "$source_root"
    while read -r file; do
        mkdir -p "$source_root/$(dirname "$file")"
        cp "$file" "$source_root/$file" || cannot_run "cannot copy $file"
    done <<< "$sources"
    echo "reset_x: applying $patch_file"
    patch -s -p1 -d "$source_root" < "$patch_file" || cannot_run "the patch does not apply"
fi

# Compile with Icarus
echo "reset_x: compiling $(echo "$files" | wc -l) RTL files with $(iverilog -V 2>/dev/null | head -n 1)"
paths=()
while read -r file; do
    paths+=("$source_root/$file")
done <<< "$sources"
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "${paths[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes\|cannot be synthesized" "$work/compile.log"
[ $status -eq 0 ] || cannot_run "iverilog failed, see $work/compile.log"

# Simulate
echo "reset_x: simulating"
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || cannot_run "vvp ended with status $status"
verdict=$(grep -E "^RESET X CHECK (PASS|FAIL)$" "$work/sim.log" | tail -n 1)
case "$verdict" in
    "RESET X CHECK PASS") exit 0 ;;
    "RESET X CHECK FAIL") exit 1 ;;
    *) cannot_run "the testbench printed no verdict" ;;
esac
