# Row 2 of tail_version is never loaded, as row 2 of tail_valid in pool
# mutant 20
s/^        tail_version\[stage\] <= tail_version\[stage - 1\];$/        if (stage != 2) tail_version[stage] <= tail_version[stage - 1];/
