# The reset writes 1 into tail_lookup[0], the first of the unrolled loop
/^        tail_flags\[stage\]   <= '0;$/{n;a\
      tail_lookup[0] <= 1'b1;
}
