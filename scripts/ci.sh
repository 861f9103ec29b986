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

# Check the lock, the design description and the bench, with mutants
step function make function

# Check release 1.2's patched copy: lock, design and bench, then its unit benches, loop latency,
# half-bit moves and hand-made mutants of its new logic, and the loop filter bench that catches
# survivor 10. Its coverage and sign-off mutants give way to release 1.3's below, to keep CI near
# 20 minutes.
step eco-bench make eco-bench
step eco-unit make eco-unit
step eco-loop-latency make eco-loop-latency
step eco-half-moves make eco-half-moves
step eco-mutants make eco-mutants
step eco-mutants-bad make eco-mutants-fails
step eco-mutant-survivors make eco-mutant-survivors
step eco-mutant-survivors-bad make eco-mutant-survivors-fails

# Check the metal-only change's copy with the sign-off's function checks and the hand-made mutants of its
# new logic, and see release 1.2's RTL fail its bench
step metal-function make metal-function
step metal-mutants make metal-mutants
step metal-mutants-bad make metal-mutants-fails
step metal-bench-release-bad make metal-bench-release-fails

# Read the envelope with the reference model, and see it fail on old presets
step envelope make check-envelope
step envelope-bad make check-envelope-fails

# Run the unit benches and hold the timing loop to its latency limit
step unit make unit-tests
step loop-latency make check-loop-latency
step loop-latency-bad make check-loop-latency-fails

# Catch the two survivors of the release mutant check, and see the closing benches fail on observable mutations
step mutant-survivors make mutant-survivors
step mutant-survivors-bad make mutant-survivors-fails

# Check the SPI crossings in every bench run, and see them fail on a stray edge and a fast read
step crossings make bench-crossings
step crossings-bad make bench-crossings-fails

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

# See the supply checks fail on a narrow pin, a cell that the kit lacks and a leakage bound that lifts idle power
step em-bad make check-em-fails
step hot-leakage-bad make hot-leakage-fails
step hot-idle-bad make worst-hot-idle-fails
# See the seal ring clearance check fail on a bad layout
step seal-clearance-bad make check-seal-clearance-fails
step strict-antenna-bad make strict-antenna-fails
# See the pad arrival table fail on a cut report, and the ring noise check on a package twice the board's
step pad-arrivals-bad make pad-arrivals-fails
step io-victims-bad make check-io-victims-fails
step io-clock-bad make check-io-clock-fails
# See the I/O supply check stop on an output pad that it has no driver model for
step io-supply-driver-bad make check-io-supply-driver-fails
# Run release 1.4's patched bench, and see its output slack check fail on a short hold
step pads-bench make pads-bench
step pads-timing-bad make pads-timing-fails

if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
