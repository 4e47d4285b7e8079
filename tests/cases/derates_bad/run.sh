#!/bin/bash
# ------------------------------------------------------------------
# run.sh   every bad derate set must fail the check
# ------------------------------------------------------------------
set -u
database=$(realpath "$1")
root=$(pwd)
work=$(mktemp -d /tmp/derates_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Case name and the sed edit that breaks derates.sdc
cases=(
    "late_cell_without_aging|s/-late  1.11 -cell_delay/-late  1.05 -cell_delay/"
    "sram_late_missing|/-late  1.16 -cell_delay/d"
    "net_early_off|s/-early 0.95 -net_delay/-early 1.00 -net_delay/"
)

missed=0
for case in "${cases[@]}"; do
    name=${case%%|*}
    edit=${case#*|}
    copy=$work/$name
    mkdir -p "$copy/flow" "$copy/scripts"
    cp -r "$root/constraints" "$copy/"
    cp "$root/flow/config.tcl" "$copy/flow/"
    cp "$root/scripts/check_derates.tcl" "$copy/scripts/"
    sed -i "$edit" "$copy/constraints/derates.sdc"
    if cmp -s "$root/constraints/derates.sdc" "$copy/constraints/derates.sdc"; then
        echo "bad case $name: the edit changed nothing"
        missed=$((missed + 1))
        continue
    fi
    if (cd "$copy" && DERATE_DB=$database MODE=func WRITTEN_SDC=$copy/written.sdc \
            openroad -no_init -no_splash -exit scripts/check_derates.tcl > "$copy/log" 2>&1); then
        echo "bad case $name: PASSED THE CHECK"
        missed=$((missed + 1))
    else
        echo "bad case $name: failed as it should"
        grep -E '^  ' "$copy/log" | head -n 3
    fi
done

if [ $missed -ne 0 ]; then
    echo "check-derates-bad: $missed bad cases passed the check"
    exit 1
fi
echo "check-derates-bad: every bad case failed the check"
