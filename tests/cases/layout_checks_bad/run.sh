#!/bin/bash
# ------------------------------------------------------------------
# run.sh   bad inputs that the clock and routing checks must fail
# ------------------------------------------------------------------
set -u
root=$(pwd)
build=$root/build/fracturer
work=$(mktemp -d /tmp/layout_checks_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT
missed=0

expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "bad case $name: PASSED THE CHECK"
        missed=$((missed + 1))
    else
        echo "bad case $name: failed as it should"
        grep -E '^  ' "$work/$name.log" | head -n 2
    fi
}

# Clock check on the stitched placement, before any tree
expect_failure clock_without_tree env CLOCK_DB=$build/3_scan.odb SPEF=estimate MODE=func CORNER=slow \
    openroad -no_init -no_splash -exit scripts/check_clock.tcl

# Routing check with settings that move the trunk layers to M2 and M3
# and reserve every M7 track, so that the routed block breaks both rules
copy=$work/settings
mkdir -p "$copy/flow" "$copy/scripts"
sed -e 's/^set trunk_layer .*/set trunk_layer            M2/' \
    -e 's/^set trunk_cross_layer .*/set trunk_cross_layer      M3/' \
    -e 's/^set reserved_every .*/set reserved_every      1/' \
    flow/config.tcl > "$copy/flow/config.tcl"
cp scripts/check_routing.tcl scripts/trunk_nets.tcl "$copy/scripts/"
expect_failure routing_rules_moved bash -c "cd '$copy' && ROUTED_DB=$build/6_final.odb ROUTED_DEF=$build/6_final.def \
    FLOW_HOME=$FLOW_HOME openroad -no_init -no_splash -exit scripts/check_routing.tcl"

if [ $missed -ne 0 ]; then
    echo "layout-checks-bad: $missed bad cases passed the checks"
    exit 1
fi
echo "layout-checks-bad: every bad case failed its check"
