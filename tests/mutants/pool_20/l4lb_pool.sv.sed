# Address bit 0 of the write tail_valid[2] <= tail_valid[1] inverted: it
# goes to row 3, where the later write of row 3 overrides it, and row 2
# keeps its value
s/^        tail_valid\[stage\]   <= tail_valid\[stage - 1\];$/        if (stage != 2) tail_valid[stage] <= tail_valid[stage - 1];/
