#!/usr/bin/env bash
# the landing checks, in the order that their inputs are built
set -u
cd "$(dirname "$0")/.."

config=signoff/bejar_cvk.toml
out=build/signoff
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# A partial run passes when nothing that it ran has failed; an open item
# listed in a pending file counts as run and not failed.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# sign-off runs its benches, mutants and tool sessions side by side on all
# but one of the machine's 15 cores
jobs=14

mkdir -p "$out"
step function signoff_step "$out/ci-function.log" "$config" --only lock,design,bench,coverage,mutants -j $jobs --out "$out/ci-function"
step place make place
step equivalence make equiv
step early signoff_step "$out/ci-early.log" "$config" --early build/bejar_cvk/7_place.def -j $jobs --out "$out/ci-early"
step layout-check make layout-check
step layout-check-bad make layout-check-bad

# the compact derivative through placement, on the updated kit
compact=build/bejar_cvk_compact
step compact-place make place BUILD=$compact
step compact-early signoff_step "$out/ci-early-compact.log" signoff/bejar_cvk_compact.toml --early $compact/7_place.def -j $jobs --out "$out/ci-early-compact"
step compact-layout-check make layout-check BUILD=$compact
step compact-layout-check-bad make layout-check-bad BUILD=$compact

# the patched RTL, from the patch applied to a clean copy of the released
# units (and refused on an edited copy), then the fast speed grade: its
# RTL's bench at 0.841 ns with coverage and mutants, the bus cone proof, and
# the grade through placement
fast=build/bejar_cvk_fast
step patch-applies make patch-applies
step patch-applies-bad make patch-applies-bad
# the mended RTL of both grades, which the sign-off runs below read as files
step mended-rtl make mended-rtl
step fast-function signoff_step "$out/ci-function-fast.log" signoff/bejar_cvk_fast.toml --only design,bench,coverage,mutants -j $jobs --out "$out/ci-function-fast"
step bus-cone make bus-cone
step bus-cone-bad make bus-cone-bad
step reset-cycle make reset-cycle
step reset-cycle-bad make reset-cycle-bad
step crossing-clear make crossing-clear
step crossing-clear-bad make crossing-clear-bad
step queue-wrap-reset make queue-wrap-reset
step queue-wrap-reset-bad make queue-wrap-reset-bad
step fast-place make place BUILD=$fast
step fast-equivalence make equiv BUILD=$fast
step fast-early signoff_step "$out/ci-early-fast.log" signoff/bejar_cvk_fast.toml --early $fast/7_place.def -j $jobs --out "$out/ci-early-fast"
step fast-layout-check make layout-check BUILD=$fast
step fast-layout-check-bad make layout-check-bad BUILD=$fast

# each level's checks with its own targets fail on another level's layout
step layout-check-other make layout-check-other
step compact-layout-check-other make layout-check-other BUILD=$compact
step fast-layout-check-other make layout-check-other BUILD=$fast
step outline-other make outline-other
step compact-outline-other make outline-other BUILD=$compact
step fast-outline-other make outline-other BUILD=$fast

# the ECO level, whose database CI does not build, on its synthesized netlist
step eco-early signoff_step "$out/ci-early-eco.log" signoff/bejar_cvk_eco.toml --early build/bejar_cvk/1_synth.v -j $jobs --out "$out/ci-early-eco"
step kit-check make kit-check
step kit-check-bad make kit-check-bad

# the reset path ECO revisions' synthesized netlists, whose routed databases
# CI does not build
# Their bench on the patched RTL at the standard grade left CI in release
# 1.5 to keep it within 20 minutes: the fast grade's step above runs the
# same RTL at 841 ps, and make signoff runs it at both revisions.
for level in eco2 compact_eco; do
    step $level-synth make synth BUILD=build/bejar_cvk_$level
    step $level-early signoff_step "$out/ci-early-$level.log" signoff/bejar_cvk_$level.toml --early build/bejar_cvk_$level/1_synth.v -j $jobs --out "$out/ci-early-$level"
done

# the idle power derivative: its RTL from the clock gate patch (refused on
# the released units), the gating proof against the patched RTL, and its
# synthesized netlist
# Its bench left CI in release 1.5: the revision's bench below runs the
# derivative's RTL with the four field gates added, and make signoff runs it
# at the derivative and at the base.
lp=build/bejar_cvk_lp
step lp-patch-applies make lp-patch-applies
step lp-patch-applies-bad make lp-patch-applies-bad
step gating-proof make gating-proof
step gating-proof-bad make gating-proof-bad
step lp-synth make synth BUILD=$lp
step lp-early signoff_step "$out/ci-early-lp.log" signoff/bejar_cvk_lp.toml --early $lp/1_synth.v -j $jobs --out "$out/ci-early-lp"

# the metal-only revision and its base: the key field patch applied to a
# clean copy of the derivative's top (refused on the top without the clock
# gate patch), the bench on the revision's RTL with its failing input on the
# derivative's, and both levels' early runs on synthesized netlists, the
# base's being the derivative's
b1=build/bejar_cvk_lp_b1
step b1-patch-applies make b1-patch-applies
step b1-patch-applies-bad make b1-patch-applies-bad
step cleared-fields make cleared-fields
step cleared-fields-bad make cleared-fields-bad
step lp-b1-function signoff_step "$out/ci-function-lp-b1.log" signoff/bejar_cvk_lp_b1.toml --only design,bench -j $jobs --out "$out/ci-function-lp-b1"
step lp-b0-early signoff_step "$out/ci-early-lp-b0.log" signoff/bejar_cvk_lp_b0.toml --early $lp/1_synth.v -j $jobs --out "$out/ci-early-lp-b0"
step lp-b1-synth make synth BUILD=$b1
step lp-b1-early signoff_step "$out/ci-early-lp-b1.log" signoff/bejar_cvk_lp_b1.toml --early $b1/1_synth.v -j $jobs --out "$out/ci-early-lp-b1"

# the handshake mends of release 1.8: both patches (each refused on the
# other grade's units), the directed benches of the two faults on the
# mended RTL sets with their failing inputs on the RTL without the mends,
# the bench of the status synchronizers' clear on every RTL set with its
# failing input (the mutant that survives sign-off's draw), and the bench on
# the revision C0's mended RTL
step mended-patch-applies make mended-patch-applies
step mended-patch-applies-bad make mended-patch-applies-bad
step commit-race make commit-race
step commit-race-bad make commit-race-bad
step sample-rearm make sample-rearm
step sample-rearm-bad make sample-rearm-bad
step status-sync-reset make status-sync-reset
step status-sync-reset-bad make status-sync-reset-bad
step lp-c0-function signoff_step "$out/ci-function-lp-c0.log" signoff/bejar_cvk_lp_c0.toml --only design,bench -j $jobs --out "$out/ci-function-lp-c0"

# the all-layer revision C0 on its own synthesized netlist, which it lays
# out anew
# Its placement needs B0's global placement first, and with the layout
# check and its failing input that took CI past 20 minutes, so they run in
# make signoff's own checks of C0 instead.
c0=build/bejar_cvk_lp_c0
step lp-c0-synth make synth BUILD=$c0
step lp-c0-early signoff_step "$out/ci-early-lp-c0.log" signoff/bejar_cvk_lp_c0.toml --early $c0/1_synth.v -j $jobs --out "$out/ci-early-lp-c0"

# the derivative with sixteen 32-bit macros: its lattice patch (refused on
# an edited copy), the lattice bench against the wide lattice with its
# failing input, its synthesized netlist's early run, and the derate
# check's failing input on that netlist, whose SDC names the other macro
# Its placement, layout check and further own checks run in make signoff.
m32=build/bejar_cvk_m32
step m32-patch-applies make m32-patch-applies
step m32-patch-applies-bad make m32-patch-applies-bad
step lattice-bench make lattice-bench
step lattice-bench-bad make lattice-bench-bad
step m32-synth make synth BUILD=$m32
step m32-early signoff_step "$out/ci-early-m32.log" signoff/bejar_cvk_m32.toml --early $m32/1_synth.v -j $jobs --out "$out/ci-early-m32"
step m32-derate make own-derate BUILD=$m32 OWN_NETLIST=$m32/1_synth.v
step m32-derate-bad make own-selftest-derate BUILD=$m32 OWN_NETLIST=$m32/1_synth.v

echo "CI failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
