Top clock trial: a structured trunk, judged by the hold cells
=============================================================

The top carried 7,566 hold cells after its clock tree and 11,441 routed, under
the stages' old reading of timing. The run record "Top clock tree" traced them
to early and late derates on clock paths that share little, so we tried a
shallower, structured clock at the top's tree stage: a trunk of BUFx24 cells
along the strip, one every 60 um from the clock pin, tapped near each slice,
with each slice's clock pin and the merge landing registers that it feeds hung
on the tap, and the record port registers and their reference on common
branches. It was to be adopted only if sign-off still passed with at least 40%
fewer hold cells than a like-for-like baseline.

All runs used the stages' new reading (the one sign-off uses) and the 5 ps
hold margin, on one placement and the same slice views (trial worktree
``wt_G``, 4 threads, commit ``449048e``'s flow with the trunk in ``cts.tcl``).
Hold cells are instances with a delay-cell master or a ``hold`` name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trunk, taps as planned
     - Trunk, taps and centre group, offsets up to 8
     - Stock tree, offsets up to 8
   * - hold cells after the tree
     - 2,011
     - 2,145
     - 2,132
     - 1,625
   * - hold cells routed
     - 4,915
     - 5,791
     - 4,617
     - 3,697
   * - insertion delay at SS, tree stage
     - 347 to 640 ps
     - 415 to 711 ps
     - 432 to 724 ps
     - 347 to 640 ps
   * - mean ``clk`` arrival at SS, sign-off
     - 601 ps
     - not run
     - 694 ps
     - 604 ps
   * - skew at the port registers, sign-off (limit 50)
     - 33.4 ps
     - not run
     - 37.9 ps
     - 32.1 ps
   * - overflow after the tree
     - 3
     - 2
     - 4
     - 4
   * - setup at SS, sign-off
     - +16.7 ps
     - not run
     - +4.3 ps
     - +6.6 ps
   * - hold at FF, sign-off
     - +8.8 ps
     - not run
     - +4.0 ps
     - +7.3 ps

Sign-off here is ``--only slack,clocks,electrical`` on each layout run to GDS;
the planned-tap trunk ran through routing by hand and was not signed off.

Not adopted. The trunk is not shallower: it reaches every tap at about 230 to
270 ps at SS, no sooner than the stock tree reaches the far slices, and below
each tap the top's registers must still be delayed by the slices' own 250 ps,
so they ended about 90 ps later. Sharing did not pay either. The record ports'
input delays count from the reference register of the mean arrival, and the
timer gives that register's clock path and the port register's no
reconvergence credit (0.0 ps on ``rec_key0[5]`` at FF, with 11 buffers in
common), so common branches cannot help them. The trunk's root split slices 3
and 4 and the centre logic, and the hold cells moved to the east merge nodes.
Building below the taps with the tree builder's net list left the gated
branches unbalanced (5,463 hold cells, registers up to 962 ps).

Raising the limit of buffers in front of each slice's clock pin from 4 to 8
cut the hold cells by 19% after the tree and 25% routed, and sign-off still
passed its timing checks, but it falls short of 40% and costs 10 ps of setup,
which the kit update needs more, so it was not adopted either.

What did cut the hold cells was the stages' reading of timing (run record
"Flow timing against sign-off"): the frozen top carries 2,943 hold cells
routed, against 11,441 before. Hold repair after routing now adds about as
many cells as the tree stage, and a clock change alone moves that little.
