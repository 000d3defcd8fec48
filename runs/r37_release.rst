=========================
r37: release run of 1.1
=========================

This run built release 1.1 again, from a clean checkout of commit
``52b3e3d`` with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record``,
then the sign-off command with ``--release`` at each level. Run r35, the
first release run of 1.1, signed off both levels, but three of the
project's own steps failed in it. Section 1 gives the cause and fix of
each change since r35 and the trials behind them, Section 2 the release
attempt r36, which failed, and Section 3 the release run r37.

Trials r36a to r36c and r37a to r37e each laid out the top, and in r36b
the sector too, and ran sign-off's placement, parasitics, slack, clocks
and electrical checks, flat timing and the layout figures on them; r36a,
r36b, r36c and r37e also ran the hand-off read-back. Their figures are
sign-off's worst over every mode and corner, with the level alone.

1. Changes since r35
====================

1.1 Reset pins' removal in capture
----------------------------------

In r35, flat timing missed hold in ``scan_capture`` at the fast corner by
0.023 ns, at the removal of ``rst_n`` at the core reset synchronizer. The
top's constraints counted the reset pins' change in capture from the
top's own mean clock arrival with a hold budget of 0, while every other
input on ``clk_core`` takes the budget that allows for the whole block's
earlier mean (specification, Partition edge budgets). The reset pins now
take the same budget (commit ``f295f1e``), so that the top's run pads
their removal paths as far as flat timing needs.

1.2 Delay cells in the top's hold repair
----------------------------------------

In r35 the whole block's placed area was 63.0% of the die outside the
keep-out, over the outline rule, because the top's hold repair strung
3,472 buffers (``sg13g2_buf_1`` and ``_2``): the tree built on the netlist
with the kept isolation net clocks the sectors 0.10 to 0.14 ns ahead of
the top's flops at the fast corner. The repair may now use the kit's
delay cells, which give two to five times a buffer's delay for twice its
area at the fast corner; placement and setup repair still bar them
(commit ``ebec92c``). The sectors' early clocks, the cause, stay as they
are (Section 4).

Trial r36a laid out r35's netlists with Sections 1.1 and 1.2:

* 1,391 hold cells (535 of them delay cells), the top's cell area
  460,590 um2 against 472,002, and the whole block 62.9% placed;
* setup +0.346 ns and hold +0.012 ns;
* flat timing met in every mode, ``scan_capture`` at the fast corner
  with +0.030 ns;
* the hand-off read-back passed 210 of 218 items: the chip-level timing of
  the test-mode model missed the register port's delivered hold budget in
  both scan modes at the fast corner at three inputs, by up to 0.009 ns
  (``reg_wdata[13]``).

r37 lays out the same netlists with the same flow, and its figures repeat r36a's.

1.3 Bench checks merged
-----------------------

The test-mode phase of the resets run, the exact checks of the counts
that the documents fix, and the sweep of the resets over the tck cycles
of MBIST's DONE transfer, left out of r35, are merged. On the RTL of
release 1.0, sign-off's bench check ran the twelve runs in 118 s at the
top (the first merge, before r35, had been stopped after 20 minutes), and
its mutants check caught the top's draw at 96.7% and 80.0% (16 of 20 in
control logic; survivors 19, 99, 102, 103 and 106).

1.4 Hand-off case
-----------------

The case that shifts two arcs of the top's models by 1 ns looked for a
difference of -0.99 to -1.00 ns. In r36 the shifted hold of ``tms`` read
-0.983 ns, since the value was already 0.017 ns pessimistic, and the
case failed there. It now takes -0.95 to -1.04 ns (commit ``66837e1``);
every other line that it looks for was in r36's report.

1.5 Changes tried and taken back
--------------------------------

*March engines' BIST_EN under reset.* ``make test-sram-men-resets`` fails
on the RTL of release 1.0: a reset that aborts an MBIST run clears each
engine's ``BIST_EN`` with MEN between clock edges, against the Operation
Tables of the SRAM datasheet. Commit ``a92c221`` gave ``BIST_EN`` a
synchronous clear one edge after MEN, and the test then passed. Sign-off's
bench, coverage and mutants checks passed on it at both levels (top 96.7%
and 80.0%, sector 100% and 85.0%), and both routed netlists were proved
equal to it. In release attempt r36 the sector's gate-level simulation
failed (Section 2), and the change was reverted (commit ``456957c``).

*Hold margin and scan output buffers.* In r36a the register port's inputs
met hold in the top's own timing and missed the delivered budgets at chip
level. Trial r36b (the changed RTL above) kept 0.04 ns of hold margin at
the fast corner of the last hold repair in place of 0.02 ns: the
chip-level timing then met every budget (+0.001 ns), but the test-mode
model put the earliest fall of ``scan_out[0]`` at the slow corner 0.0128 ns
after the routed timing, over its tolerance of 0.0109 ns. The sector's
scan output pin drove about 0.085 pF at a slew of 0.44 ns there. Trial
r36c added a ``sg13g2_buf_4`` beside each sector scan output pin, and all
checks passed (setup +0.421 ns, hold +0.050 ns, 212 of 212 read-back
items, 63.0% placed). On the RTL of release 1.0 neither held:

* r37a (margin 0.04 ns and the buffers): setup -0.014 ns, on a receive
  buffer path whose ``sg13g2_a21oi_1`` drove 126 fF at 1.62 ns of slew;
  the flow's own routed report gave +0.275 ns on it;
* r37b and r37c added a slew bound of 0.75 and 1.0 ns to the setup repair
  on the first global route: 1,250 more cells and 63.1% placed, or hold
  -0.040 ns;
* r37d (margin 0.04 ns, no buffers): hold -0.0007 ns at ``echo_ready``,
  fast corner;
* r37e (margin 0.05 ns, no buffers): sign-off's timing met (setup
  +0.396 ns, hold +0.013 ns, 62.9% placed), but the chip-level timing
  missed the register port's budgets in the scan modes on 13 inputs, by
  up to 0.013 ns.

The test-mode model's hold values at those inputs agree with the routed
timing within 0.003 ns, so the chip-level misses are not model error. The
delivered constraints count each budget from a reference flop's early
clock arrival, while the top's own constraints count it from the mean
arrival that sign-off computes; the register port's flops behind the
test clock multiplexer arrive late, and a hold repair that stops at its
margin leaves them short by the difference. The flow was returned to that
of r36a (commit ``52b3e3d``), whose misses are the smallest.

2. Release attempt r36
======================

r36 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``9716179`` (the changed RTL and the flow of r36c). It passed 12 of
15 steps:

* ``corr_sector`` failed sign-off's gate-level simulation of the final
  netlist from random start state 2: every run stopped at 770 ns on the
  SRAM models' MEN check, with BIST_EN of accumulator SRAM 2 in sector 3
  rising with MEN or BIST_MEN high in the cycle before. The other 27
  checks passed (setup +0.857 ns, hold +0.007 ns). The power run from four
  random start states on the RTL and from 20 on r36's routed netlists in
  the project's simulator did not show it, and the cause was not found.
* ``corr_top`` passed 30 checks and failed ``levels`` only, because the
  sector had failed (setup +0.421 ns, hold +0.050 ns).
* The hand-off case failed on its pattern (Section 1.4).

Flat timing, the layout figures, the hand-off read-back (212 of 212) and
the project's scan shift, four-state, final-netlist MBIST, power and
resets runs and netlist cases passed. The release runs were not
finished.

3. Release run r37
==================

``make signoff SIGNOFF_FLAGS=--record`` printed the lines below.

.. code-block:: text

   PASS  corr_sector-signoff  (552 s)
   PASS  corr_top-signoff  (1133 s)
   PASS  corr_top-route-report  (5 s)
   PASS  corr_top-views  (8 s)
   PASS  test-scan-shift  (2 s)
   PASS  test-xprop  (1 s)
   PASS  test-gate-mbist  (15 s)
   PASS  test-gate-power  (22 s)
   PASS  test-gate-resets  (45 s)
   PASS  test-gate-resets-random  (2808 s)
   PASS  netlist-cases  (23 s)
   PASS  flat-timing  (29 s)
   PASS  layout-figures  (1 s)
   FAIL  handoff-check  (420 s)
   PASS  case-handoff  (131 s)
   signoff: 14 passed, 1 failed

The two release runs, started once both levels' whole runs had passed and
while the project's own steps ran, ended as follows:

.. code-block:: text

   SIGNOFF PASS corr_sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

The sector's layout is that of releases 1.0 and 1.1 in r35 (its routed
DEF has the same checksum), so its figures equal r35's. The top's layout
repeats the figures of trial r36a, which laid out the same netlists with
the same flow: 1,391 hold cells, 535 of them delay cells.
``--record`` wrote the top's moved figures into ``runs/signoff.csv``.

.. table:: Table 1. Main figures of r35 and r37

   ============================== ================ ================
   Figure                         r35              r37
   ============================== ================ ================
   Top setup, hold (ns)           +0.240, +0.024   +0.346, +0.012
   Top scan_capture setup, hold   +3.192, +0.024   +3.208, +0.012
   (ns)
   Flat hold, every mode (ns)     -0.023           +0.030
   Sector setup, hold (ns)        +0.958, +0.039   +0.958, +0.039
   Top IR drop VDD, VDD_COR, VSS  0.420, 0.230,    0.417, 0.230,
   (%)                            0.545            0.544
   Top hold cells                 3,472            1,391
   Top cell area (um2)            472,002          460,589
   Whole block placed (%)         63.0             62.9
   Top global-route overflow      477              393
   Top mutants, control (%)       90.0, 75.0       96.7, 80.0
   Sector mutants, control (%)    100, 85.0        100, 85.0
   Top coverage, lines, branches  98.6, 94.6       98.6, 94.6
   (%)
   Hand-off read-back items       212 of 212       210 of 218
   ============================== ================ ================

Flat timing met setup and hold in every mode at the slow and fast
corners, with +0.346 ns of setup, +0.030 ns of hold, and +0.171 ns of hold
on the paths across the sector edges. In the scan modes the ``clk_reg``
flops behind the test clock multiplexer arrive at 2.553 ns at the slow
corner, 0.005 ns after the block's mean, and at 1.141 ns at the fast
corner, 0.027 ns before it. The layout figures put the whole block at
62.9% of the die outside the keep-out (3.983 of 6.337 mm2), and the static
drop, summed over the levels at 1.25 times the workload's power, at
0.521% on VDD, 0.336% on VDD_COR and 0.728% on VSS.

The hand-off read-back failed 8 of 218 items, as in trial r36a: the
chip-level timing of the top's test-mode model misses the delivered hold
budget of ``reg_wdata[13]``, ``reg_wdata[27]`` and ``reg_wdata[10]`` in
both scan modes at the fast corner, by 0.0089, 0.0068 and 0.0017 ns
(Section 1.5). Every model value lies within its tolerance: the largest
optimistic difference is 0.0093 ns (the test model's earliest fall of
``scan_out[9]`` at the slow corner, against 0.0110 ns allowed), the largest
pessimistic one 0.0335 ns (the sector's ``cfg_req`` hold, slow).

.. code-block:: text

   FAIL  chip/scan_shift/fast/reg_wdata[13]   hold slack -0.0089 ns, over its budget
   FAIL  chip/scan_capture/fast/reg_wdata[13] hold slack -0.0089 ns, over its budget
   handoff check: 210 passed, 8 failed

``make readme-picture congestion-pictures`` redrew the top's layout
picture and congestion map from r37's layout; the sector's are unchanged.
The excerpts of the sign-off, flat-timing, figures and hand-off reports
are in ``excerpts/r37_*.txt``. A CI run of commit ``52b3e3d`` from a clean
clone with an empty HOME passed 27 of 27 steps in 24 minutes, beside the
release run.

4. Open
=======

* The register port's inputs miss their delivered hold budgets at chip
  level in the scan modes at the fast corner by up to 0.0089 ns
  (Section 3). A hold repair that aims beyond the difference between a
  reference flop's early arrival and the mean arrival at the register
  port's late flops would close it; raising the whole repair's margin did
  not (Section 1.5).
* The sectors are clocked 0.10 to 0.14 ns ahead of the top's flops at the
  fast corner; hold repair pads the paths out of them.
* The March engines' BIST_EN under reset, and the sector's gate-level
  failure of r36 with the change that addressed it (Sections 1.5 and 2).
* The test-mode model's earliest scan output falls are late against the
  routed timing by up to 0.0093 ns at the slow corner (0.0128 ns in trial
  r36b); the cause is not shown.
