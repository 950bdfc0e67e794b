# version_valid stuck at 0 in bank 0: every new entry is dropped
s/(version_discard || !version_valid)/(version_discard || !1'b0)/
