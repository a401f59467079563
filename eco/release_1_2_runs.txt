# Runs of the patched benches: the new tests join a run of each level's list,
# which holds the most runs that sign-off takes.
pib_slice  +test=stash +seed=7      +test=stash+flags +seed=7
kokum_pib  +test=ring_regs +seed=6  +test=ring_regs+revision +seed=6
