================================================
r24 to r30: the outline of the 63% rule, closure
================================================

These runs lay both levels out on the die that the specification's
placed-area rule gives at RTL freeze, 2,926.56 x 2,196.18 um (6.427 mm2),
and take up the misses that run r23 left open.

1. Runs
=======

r24
   The sector is narrowed to 1,272 sites (610.56 um) and shortened to 509
   rows, with a south band of 58 rows and a north band of 71. The top's
   outline follows the rule; the echo column's channel stays 115.5 um wide
   and the north strip 211.7 um. Placed, the sector's worst setup fell
   from +0.364 to +0.015 ns (a weak NAND4 driving 71 fF in the receive
   buffer, which the repair behind the tree fixes) and routed at +0.92
   ns. The top routed with no marker (global-route overflow 1,295).
   Sign-off's slack and electrical checks passed at the sector. At the
   top, scan_in[17] and [18] still met their chains' first flops with no
   buffer, and setup was +0.096 ns on a path padded by seven hold buffers.

r25
   Three causes found in r24 were fixed together.

   - Port buffers. The scan inputs have no load when the ports are
     buffered, so the stitch joined the chains' first flops straight to
     the ports, and later repair rebuilt some port buffers as inverters.
     A step after the stitch now adds the missing buffers and holds every
     port buffer and port net. The floorplan check's new port_buffers
     item failed on the r24 layouts (6 top ports at placement, 5 routed, 4
     sector ports at placement) and passes from r25 on.
   - Timing views. The sector's routed views were written without reading
     the extracted wires back, so their clock tree paths left out the
     tree's wire load (1.21 to 1.46 ns at slow against 1.58 to 1.98 ns).
     The top's tree, balanced against them, clocked the sectors' flops
     0.37 ns after its own at slow (flat skew 0.579 ns); with the SPEF
     read back the skew fell to 0.375 ns.
   - Hold in other modes. The hold sessions were meant to load every mode
     the level's sign-off times. (As r29 found, they timed only the last
     mode read.)

r26, r27
   The sector's hold budgets were taken from the clock arrivals measured
   flat (specification, Partition edge budgets). r27 took the worst of
   r25 and r26. The sector's new hold session behind the tree, at 0.05 ns
   of margin, left a scan input at -0.000 ns at fast once routed.

r28
   The sector's fast hold margin is 0.10 ns. Both levels passed every
   sign-off check on their own apart from the record and the stale
   pending rows. The top's DRC was clean: the M1.e fault of r23 did not
   recur. Flat timing, with sign-off's parasitics, missed hold by 0.048
   ns at fast on scan inputs into top flops: the top's own run counts
   port budgets from the mean of the top's flops, which stood 0.055 ns
   after the whole block's.

r29
   The top's inputs on clk_core take hold budgets for that offset. Its
   slack check then failed hold in scan_shift by 0.132 ns at fast, from
   reg_wdata into the register port's held words. The flow reported these
   paths met because its hold sessions had timed only sectors_off: a mode
   set with set_mode is timed only in a scene of its own. Each mode now
   gets one. The M1.e fault of r23 was traced on a rebuild of that layout:
   the router ran a 2.3 um Metal1 jog 0.18 um from an echo SRAM's pin edge,
   the LEF spacing, against the macro's own Metal1 along that edge, where
   the kit wants 0.22 um for lines over 0.15 um wide and 1 um long. A 0.5
   um Metal1 obstruction now runs along each turned SRAM's pin edge at
   both levels.

r30
   Both levels rebuilt with the scenes and the Metal1 keep-off. Sign-off's
   slack and electrical checks pass at both levels, and flat timing passes
   in every mode and corner. The top's global-route hold session saw the
   register port's inputs at -0.126 ns in scan_shift and repaired them.

r31
   ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
   ``c75b2e0``: SIGNOFF PASS at both levels (sector 28 checks, top 30),
   and all ten steps of the sign-off target passed, the project's own
   scripts included.

r32
   The same from a clean checkout of ``51b9bcd``, whose bench adds an
   MBIST run behind join stalls in two sectors (section 3). SIGNOFF PASS
   at both levels, all ten steps passed, and the layout, timing and
   whole-block figures equal r31's. Sector mutants rose to 96.7% (29 of
   30) with control at 75.0%; the top's stayed at 90.0% and 70.0%. Its
   record wrote both levels' rows of ``signoff.csv`` (excerpts
   ``r32_corr_sector_signoff.txt``, ``r32_corr_top_signoff.txt`` and
   ``r32_make_signoff.txt``). A CI trial of a clean checkout of the same
   commit passed all 24 steps.

2. Figures
==========

Table 1 gives the main figures before and after, at sign-off.

.. table:: Table 1. Sign-off figures, r23 against r31

   ================================== ================= =================
   Figure                             r23               r31
   ================================== ================= =================
   Die (um)                           3,053.76 x        2,926.56 x
                                      2,290.32          2,196.18
   Die area (mm2)                     6.994             6.427
   Sector (um)                        642.24 x 2,018.52 610.56 x 1,924.02
   Whole block placed                 57.8%             62.9%
   Sector setup, hold (ns)            +1.067, +0.024    +0.958, +0.039
   Top setup, hold (ns)               +0.442, -0.048    +0.260, +0.048
   Flat setup, hold (ns)              +0.436, -0.020    +0.260, +0.068
   Flat clk_core skew, slow (ns)      --                0.224
   Top DRC                            1 (M1.e)          0
   Unbuffered ports                   1                 0
   Top global-route overflow          350               1,075
   IR x 1.25: VDD, VDD_COR, VSS (%)   0.474, 0.332,     0.669, 0.336,
                                      0.925             0.761
   ================================== ================= =================

The top's overflow rose with the smaller die; the flow's report puts 0.2%
of the die above the router's capacity, the worst gcell in the channel
between sectors 2 and 3 at its north end, and detailed routing left no
marker in every run from r24 on. The top's setup margin fell to +0.260 ns
(func, slow), on the path from ``echo_ready``, whose 3.3 ns budget leaves
3.4 ns for the streamer's queue select, and which now carries a 0.15 ns
hold buffer for its hold budget.

Sign-off's excerpts of r31 are ``excerpts/r31_corr_sector_signoff.txt``,
``excerpts/r31_corr_top_signoff.txt``, ``excerpts/r31_flat_timing.txt``
and ``excerpts/r31_layout_figures.txt``.

3. Mutants
==========

Sign-off's draw at the sector changed with the rebuilt netlists. The
sector's survivors in r28 were 2, 27, 92, 93, 97, 100 and 106. The bench's
MBIST run now also starts MBIST while two sectors still hold join stalls,
so that the sectors' engines finish at different cycles; with survivor 2
(a March engine's done toggling while ``mbist_run`` is held) the top's
controller then never sees all four done, and the run fails with "MBIST
never finished". The others are judged unobservable at the ports, for the
reasons listed in the README.

4. Not done or not checked
==========================

- The congestion heat map of the top's global route (``make
  corr_top-groute-picture``) runs a global route in the open tools' GUI,
  which had not finished after 30 minutes and was stopped; the overflow
  figures come from the router's own report.
- The strict antenna deck of the kit was not run on the new top GDS.
- No three-attempt fallback was needed: the first outline tried at the
  rule's die closed.
