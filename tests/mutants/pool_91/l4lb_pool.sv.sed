# The reset write of tail_valid[3] enabled by reset_n instead of its
# inverse: the row keeps its value through reset, and the write while
# running is overridden by the shift
/^        tail_flags\[stage\]   <= '0;$/{n;a\
      tail_valid[3] <= tail_valid[3];
}
