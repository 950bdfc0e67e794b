# Row 1 of tail_lookup loads row 4 instead of row 0 (the release's pool
# mutant 17, which the testbench catches)
s/^        tail_lookup\[stage\]  <= tail_lookup\[stage - 1\];$/        tail_lookup[stage]  <= tail_lookup[stage == 1 ? 4 : stage - 1];/
