# Mutant for tests/unit/solver/run_reciprocal.sh: bit 8 of the sum row of the multiplier's last carry-save level stuck at 1
s/^    assign sum   = node\[NODES - 2\];$/    assign sum   = node[NODES - 2] | (P_BITS'(1) << 8);/
