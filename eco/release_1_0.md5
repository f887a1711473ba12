38a97f3743c1b99dc6685ccfbd6be186  pf_bank/results/6_final.v
abe9fd67b7d459ede4bf8ce826316fde  pf_builder/results/6_final.v
f7a64c3d9e5659b81d8b089aaa0cf382  samfya_pf/results/6_final.v
