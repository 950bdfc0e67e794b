# 'state != STATE_IDLE' stuck at 1 in the hit mask's update
s/end else if ((state != STATE_IDLE) \&\& same_set_compare) begin/end else if (1'b1 \&\& same_set_compare) begin/
