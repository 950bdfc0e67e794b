# Bank 0 runs a copy of the bank, which the mutation edits
s/^module l4lb_bank$/module l4lb_bank_mutant/
