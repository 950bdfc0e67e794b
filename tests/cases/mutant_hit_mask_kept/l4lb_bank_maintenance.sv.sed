# The hit mask is not cleared when an operation reads its set
s/^    end else if (read_grant) begin$/    end else if (1'b0) begin/
