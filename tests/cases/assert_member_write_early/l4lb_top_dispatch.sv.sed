# The next MEMBER_WRITE leaves dispatch at D+7, while the last one's data
# is still in the pool's write slot
s/^  localparam int MEMBER_GAP   = 8;$/  localparam int MEMBER_GAP   = 6;/
