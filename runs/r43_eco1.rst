=============================================
r43: ECO 1 on release 1.1's routed levels
=============================================

ECO 1 carries two repairs of the TAP (the MBIST status word and the start
request) and the March engines' held ``BIST_EN`` into release 1.1's
routed databases of both levels, which ``make`` rebuilds from the frozen
RTL and flow. The RTL stays as the lock holds it, and the change stands
as patches in ``eco/eco1``. This record gives the trials that shaped the
ECO stage and the release run r43.

1. Frozen levels rebuilt
========================

The frozen flow rebuilt both levels in 3.5 minutes from ``build/``
empty. Sign-off gave the figures of run r38 to the last digit (top setup
+0.20668 ns, hold +0.047327 ns; sector +0.958442 and +0.038677 ns, 352,914
um2). The record check failed at the top, where ``runs/signoff.csv`` held
an older top figure (+0.34647 ns); the record of r38 replaced it.

2. Trials
=========

r43a
   A first ECO compared the two syntheses net by net and rebuilt every
   register input whose structure differed. Synthesis of the patched RTL
   is not stable outside the changed modules (every module's cell counts
   moved), so 10,386 cells would have been rebuilt. The edits are now
   restricted to pins in or behind the changed modules, and a pin whose
   cone differs only in structure is proved unchanged by the solver
   (random words alone missed the start request's pending flop, where the
   change needs 11 inputs to agree). That left 190 cells in the sector
   and 130 in the top.

r43b
   The sector's ECO netlist was not equivalent to the patched RTL at
   ``ph_ready``. The routed layout's repair had removed an inverter pair
   and moved the second inverter's input, so a routed cell with an old
   name computed the complement of its old net. Routed nets are now
   matched by their own structure. Both ECO netlists were then proved
   equal to the patched RTL. Tie cells had also shared one key for both
   values, which tied the new flops' resets low; they are keyed by value.

r43c
   The sector's timing after the ECO missed by 11.1 ns at setup and 1.0 ns
   at hold, and 525 registers' clocks came 1.15 ns late. The new flops had
   been hung on the clock gate's output, because the tree's inverters
   leave no structural match for its leaves, and the new cones carried
   synthesis's drive strengths. Clock pins now take the leaf of a kept
   register on the same clock, and the stage repairs design rules and
   setup (0.3 ns margin) on the placed estimate. The sector then passed
   slack, electrical and clocks (setup +0.688 ns, hold +0.039 ns).

r43d
   At the top, hold missed by 0.36 ns on the new flops' scan inputs and
   the clock slew at 13 pins was 456 ps. The neighbour's leaf was full (8
   loads), so the nearest free leaf, far away, took the new flop. The new
   names also lacked the database's escaped brackets, so the extracted
   wires of the new flops were not read (hold then read -0.64 ns). A full
   leaf now gets a twin of its driver on the same input, beside the new
   flop, and new names are escaped. Both levels then passed slack,
   electrical, clocks, parasitics and frozen (sector +0.529/+0.041 ns, top
   +0.191/+0.048 ns). The project's GDS check counted two three-point
   Metal2 wires as one shape each, which stream as two; it now counts n -
   1 segments for a path of n points.

r43e
   A whole sign-off of the sector's ECO passed 24 checks and failed
   bench, gatesim, coverage and mutants on the mbist run, rtl on five
   resets, and record (no row yet). The mbist run's trst_n race cut the
   start 0.1 ns after the rising edge that raised the request in the
   frozen TAP; the repaired TAP raises it on the falling edge in
   Update-DR, so the core had taken the start, which the interface
   specification allows. The patched bench now cuts it after that falling
   edge. The rtl check paired the kept ``bist_en`` flop with the wrong
   register; a kept register that the patch renames now takes its new
   name.

r43f
   The ECO added 2,683 um2 of cells to each sector and 1,132 um2 to the
   top, which puts the whole block at 63.04% of the die outside the
   keep-out, over the 63% rule. A setup margin of 0.1 ns gave 1,969 and
   1,167 um2 (9,043 um2 in all, where 9,258 um2 were left), with setup
   +0.439 ns at the sector and +0.189 ns at the top in sign-off's slack
   check.

Table 1 gives the edits of the final ECO stage.

.. table:: Table 1. ECO 1 at each level

   ============================ ============ ============
   Figure                       Sector       Top
   ============================ ============ ============
   Registers added              5            5
   Pins rewired                 38           33
   Cells of the edits           200          140
   Cells added, repair included 278          181
   Cell area added (um2)        1,969        1,167
   Cells removed                103          94
   Start cells moved            0            0
   Nets routed again            838          503
   Router markers               0            0
   Chain lengths (flops)        791 to 795   752 to 755
   ============================ ============ ============

3. Release run r43
==================

Run r43 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``f226b4d`` with ``build/`` empty, and the sign-off command with
``--release`` at both ECO levels. The rebuilt ECO netlists, DEFs and GDS
had the same checksums as those of the trials.

.. code-block:: text

   SIGNOFF PASS corr_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr_sector_eco1: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS corr_sector_eco1: 30 passed; not applicable: rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS corr_top_eco1: 32 passed; not applicable: rebuilt, faults                    (--release)

``make signoff`` passed 16 of its 17 steps in 160 minutes, beside a CI
run of 43 minutes (37 of 37 steps). The failed step was the final-netlist
MBIST run, on the frozen testbench:

.. code-block:: text

   [27751.7 ns] cycle 4163: ERROR MBIST started from a request cut by trst_n (status 0x04000000)

It is the fault of trial r43e, which the patched testbench mends, but the
final-netlist runs still read the frozen testbench. They now read the
patched one (commit ``b2781d6``). On r43's netlists, whose checksums the
working tree's rebuild reproduced, the MBIST run passed in 20 s, and the
power, resets and random-start resets runs (4,598 s) and the netlist
cases passed again.

Table 2 gives the figures that the ECO moved.

.. table:: Table 2. Release 1.1 and ECO 1

   ========================== ============================ ============================
   Figure                     Release 1.1 (r38)            ECO 1 (r43)
   ========================== ============================ ============================
   Top setup, hold (ns)       +0.207, +0.047               +0.189, +0.048
   Sector setup, hold (ns)    +0.958, +0.039               +0.439, +0.041
   Flat setup, hold (ns)      +0.206, +0.072               +0.188, +0.072
   Cell area, top (um2)       460,614                      461,780
   Cell area, sector (um2)    352,914                      354,880
   Whole block placed         3.983 mm2 (62.9%)            3.992 mm2 (63.0%)
   Chip-level hold (ns)       +0.0243                      +0.0249
   IR drop x 1.25, VSS        0.727%                       0.728%
   Power, workload (mW)       85.78                        85.94
   ========================== ============================ ============================

4. Not checked
==============

- No simulator models a synchronizer resolving late, so the TAP's held
  RUNNING and the fifth edge of the start bound rest on reading the RTL.
- The poll run covers every ``tck`` phase of a run's end for one phase of
  ``tck`` against ``clk_core``.
- A core reset while ``tck`` stands still after an MBIST start is not
  tested.
- The minimum periods of the timing models were not compared with the
  open timer's in this run.
