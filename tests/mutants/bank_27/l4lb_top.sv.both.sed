# Bank 0 runs a copy of the bank, which the mutation edits
s/^  l4lb_bank u_bank0 (/  l4lb_bank_mutant u_bank0 (/
