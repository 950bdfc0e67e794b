# version_valid stuck at 1
s/(version_discard || !version_valid)/(version_discard || !1'b1)/
