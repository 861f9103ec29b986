#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Check release 1.6's patched copy: lock, design and bench with coverage and mutants, its unit benches,
# the loop latency, the long read at 11 taps, and the SPI crossings in every run; see release 1.5's RTL
# fail the new case and the host's unit bench, and the crossing checks fail on their bad inputs
step settle-function make settle-function
step settle-unit make settle-unit
step settle-unit-release-bad make settle-unit-release-fails
step settle-mutant-survivors make settle-mutant-survivors
step fix-mutant-survivors-bad make fix-mutant-survivors-fails
step settle-loop-latency make settle-loop-latency
step settle-core-longread make settle-core-longread
step settle-bench-release-bad make settle-bench-release-fails
step settle-crossings make settle-crossings
step settle-crossings-bad make settle-crossings-fails

# Read the envelope with the reference model, and see it fail on old presets
step envelope make check-envelope
step envelope-bad make check-envelope-fails

# Run the flow through global placement
step place make place

# Prove the placed netlist equal to the RTL
step equivalence make equivalence

# Hold the placed design's constraints and taps to the limits
step early make early

# Hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

# See the floorplan check fail on a bad input
step floorplan-bad make check-floorplan-fails

# Build the documents, and see a broken page and a bare sign-off folder fail
step docs make doc-check
step docs-bad make doc-check-fails
step doc-figures-bad make doc-figures-fails

# See the supply check fail on a narrow pin
step em-bad make check-em-fails
# See the seal ring clearance check fail on a bad layout
step seal-clearance-bad make check-seal-clearance-fails
step strict-antenna-bad make strict-antenna-fails
# See release 1.4's output slack check, which the timing of releases 1.5 and 1.6 uses, fail on a short hold
step pads-timing-bad make pads-timing-fails

if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
