Release build R1 and the top's mutants on signoff 1.6d
======================================================

Release build R1
----------------

Release 1.0 needs one ``make signoff`` from a clean checkout. Run R1 is that build: a fresh
``git clone`` of commit 3037f6f with an empty build folder, started with ``make signoff`` (the
Makefile's default of eight threads; the partition's routing on seven threads beside the top's tree,
routing and first ECO on eight, as ``mk/signoff.mk`` orders them).

The build is longer than one eight-hour session, and the end of a session stops every run. Every
stage writes its database and a content hash of its inputs, so ``make signoff`` started again in the
same folder resumes at the first stage that did not finish. R1 is therefore one build from an empty
folder in more than one sitting. Release 1.0 is declared only when its last step has run.

R1 at the first record (2026-12-24, 18:02 UTC, started 14:01 UTC): the partition's A0 build is complete
(synthesis to GDS and its final views at SS, TT and FF), and the top is in its first ECO's mending
round: the router stopped at its 45th iteration with 1 violation, and ``flow/drc_mend.tcl`` moved 2
cells and routes 224 nets again. Stage times so far: the partition's detailed routing 5,281 s and its
ECO 4,099 s on seven threads; the top's global routing 884 s and detailed routing 4,145 s on eight,
beside the partition's.

Later in the same sitting (19:42 UTC), R1's A0 top reached its GDS. Its first ECO ended with 1
router violation after its mending round (``eco: 1 routing violations left``); the second ECO
(3,107 s) ended with none (``eco: 0 routing violations left``). The resize stage upsized 1 driver
(16 nets routed again), the clock slew stage swapped 1 driver (worst clock pin 59.5 to 57.0 ps at
TT), and the threshold stage made 4 swaps, all in shift. The finishing report on the flow's
extraction: core_clk setup +14.0 ps and hold +19.9 ps at SS (T21: +12.5 and +20.1 ps), 98,069 cells
with fill (T21: 98,075), core_clk at the top's registers 694.5 / 717.6 / 757.9 ps at SS. R1 then
began the partition's B0 ECO, in the order of commit 3037f6f's recipe, and the end of the sitting
stops it there. R1's top is not T21's database (the first ECO's database differs by md5), so
sign-off is still to judge it.

R1's files so far equal the earlier build's byte for byte: ``5_2_route.odb`` of both levels equals
run P16's and run T19's, and the partition's ``5_3_eco.odb``, ``6_final.odb``, ``6_final.gds``,
LEF and Liberty views equal P16's (md5). P16's ECO ran before the change to one mending round; its
router left nothing to mend, so the change did not reach it. The top's first ECO followed T19's
router violation for violation to the 45th iteration (T19's log: 1 violation left after three
mending rounds); from the mending round on, R1's top can differ from T19's and T21's, so only its own
sign-off stands for it.

After R1 had started, ``mk/signoff.mk`` was changed so that the rest fits a session: the
partition's B0 ECO now runs beside the top's last A0 stages, once the partition's final views are
written, and the sign-off steps run in three groups side by side (both revisions of the partition,
then both of the top, then ``check-sim``, ``check-layout`` and ``b0-checks``), at most fifteen
threads a group. Estimated from the stage times of runs P16 to T22, the A0 top's ECOs and last
stages, the B0 top and the three groups take about six hours together, against about nine in the
order of commit 3037f6f. The change orders stages and changes no stage's inputs, so R1 resumes on it
with the stages already built kept; the commit that R1 finishes on is the one its record names.

The thread count is pinned, so the stages repeat: the partition's placement, tree and global route
end with the same reports as P16's (``Design area 12319 um^2 51% utilization``, ``13675 um^2 57%``
after the tree, ``13840 um^2 57%`` after global routing).

The top's mutants on signoff 1.6d
---------------------------------

The mutants check of the top was run again on signoff 1.6d, at both revisions, on the RTL unchanged
since T10, to see whether the command's proof now decides the survivors at the top's size
(``signoff run signoff/dispur_pcs.toml --only mutants -j 6 --out build/signoff_mutants_16d``, 773 s,
and the same for ``signoff/dispur_pcs_b0.toml``, 815 s)::

    OPEN  mutants      1 of 2 items passed, 773 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/pcs_ingress.sv:181: bit 12 of a constant inverted in 'if (reset) begin', ...
            note: survivor 7 (all): rtl/marker_insert.sv:49: u_part2.u_ingress.u_credit_issuer.g_slice[0].u_port0.reset stuck at 0 ...
            note: survivor 16 (all): rtl/ahb_slave.sv:60: u_ahb_slave.state[0] stuck at 1 in 'state != ERROR_FIRST', ...
            note: survivor 18 (all): rtl/sync_cell.sv:12: u_part6.g_slice[3].u_slice.g_lane[0].u_fifo.u_underflow_sync.stage2 inverted
            note: survivor 23 (all): rtl/credit_issuer.sv:87: u_part3.u_ingress.u_credit_issuer.g_slice[3].u_port1.outstanding_first[5] stuck at 0 ...
            note: survivor 24 (all): rtl/lane_fifo.sv:134: u_part7.g_slice[1].u_slice.g_lane[0].u_fifo.write_hold stuck at 0 in '!write_hold', ...
            note: survivor 108 (control): rtl/residue_ctrl.sv:229: u_part1.g_slice[2].u_slice.u_residue.turn inverted in '~turn', ...
    SIGNOFF PARTIAL dispur_pcs (not signed off): 0 passed; open: mutants; ...

The draw is the earlier one mutant for mutant (``mutants.csv`` differs from T22's only in which run
caught a mutant), and the command again proved none of the six equivalent: ``0 others proved
equivalent`` at both revisions. The two survivors that the project's proofs show unobservable
(survivors 16 and 18) still count against the bar, so both ``tool:`` rows stay, now naming this
check.

The hold-cell share
-------------------

No third attempt on the top's hold-cell share was made in this sitting; the machine ran R1. Two
readings were added to the pending row, both from files already built:

- The kit's hold cells, from its RVT Liberty at FF (mean of rise and fall at 10 ps input slew and
  0.72 fF): HB1xp67 15 ps for 0.058 um2, HB2xp67 23 ps for 0.073 um2, HB3xp67 32 ps for 0.087 um2,
  HB4xp67 42 ps for 0.102 um2. HB4xp67, which repair already uses, gives the most delay for its
  area, so no choice of cell brings the share down.
- Over the whole edge, the top's cells and its eight partitions' together, the share is 4.99%:
  526.5 + 8 x 553.9 um2 of hold cells in 4,238.6 + 8 x 11,896.8 um2 of cells (``check-metrics-top``
  on T21 and ``check-metrics-partition`` on P16). The specification holds each level to the bar, so
  the top's 12.42% stays open.

.. image:: img/dispur_pcs_r1_route.png
   :alt: dispur_pcs after R1's last A0 stage
