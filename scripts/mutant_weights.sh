#!/bin/bash
# ============================================================================
# mutant_weights.sh    Exhaustive check of a W0 numerator mutant of pimc_weights
# ============================================================================
# Usage: mutant_weights.sh BIT WORK
# Writes a copy of rtl/pimc_weights.sv named pimc_weights_mutant in which bit
# BIT of '24'd2097152 - 24'd49152 * fraction_wide' is inverted inside the W0
# numerator, as the sign-off mutant draw states its survivor, then simulates
# both modules over every envelope (tb/mutants/weights_mutant_tb.sv) and
# prints the bench's MUTANT line. Exit 0 only on MUTANT EQUAL.

set -euo pipefail

bit=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

original='assign numerator\[0\] = 24'"'"'d2097152 - 24'"'"'d49152 \* fraction_wide + '
mutated="assign numerator[0] = ((24'd2097152 - 24'd49152 * fraction_wide) ^ (24'd1 << $bit)) + "

sed -e 's/^module pimc_weights /module pimc_weights_mutant /' \
    -e "s/$original/$mutated/" rtl/pimc_weights.sv > "$work/pimc_weights_mutant.sv"

# The mutant must differ from the original in exactly the two edited lines
changed=$(diff rtl/pimc_weights.sv "$work/pimc_weights_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 2 ] || ! grep -q "^ *assign numerator\[0\] = ((" "$work/pimc_weights_mutant.sv"; then
    echo "MUTANT ERROR: the mutation was not applied ($changed lines changed)"
    exit 1
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module weights_mutant_tb \
    --Mdir "$work/obj" -o sim tb/mutants/weights_mutant_tb.sv rtl/pimc_weights.sv \
    "$work/pimc_weights_mutant.sv" > "$work/build.log" 2>&1
"$work/obj/sim" | tee "$work/sim.log"
grep -q '^MUTANT EQUAL' "$work/sim.log"
