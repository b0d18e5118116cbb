# Gate-level netlist of lumihist for the reset skew bench, after read_slang --keep-hierarchy
hierarchy -check -top lumihist

# Every reset_sync stays a module of its own, so its flops can take the delay of their tree
setattr -mod -set keep_hierarchy 1 reset_sync*
synth -top lumihist -flatten
chformal -remove
delete t:$print
opt_clean

# Flops named after their registers, in three types
rename -wire t:$_*DFF*
dfflegalize -cell $_DFF_PN0_ 01 -cell $_DFF_PN1_ 01 -cell $_DFF_P_ 01
opt_clean

# Bench models in place of the flops
chtype -map $_DFF_PN0_ reset_skew_sync_dff_pn0 reset_sync*
chtype -map $_DFF_PN0_ reset_skew_dff_pn0 -map $_DFF_PN1_ reset_skew_dff_pn1 -map $_DFF_P_ reset_skew_dff_p
select -assert-none t:$_*DFF* t:$_*LATCH* t:$_SR_*
