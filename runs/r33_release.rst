=========================
r33: release run of 1.0
=========================

This run built release 1.0 from a clean checkout of commit ``00c7a9d``
with ``build/`` empty: ``make signoff``, then the sign-off command with
``--release`` at each level. Against run r32 the commit adds the
testbench's echorate run, the MBIST start with ``echo_ready`` held low and
the wider resets run, the resets runs on the final netlists and from
random starts, and the hand-off views with their read-back. The RTL, the
constraints and the flow are those of r32.

1. Steps
========

``make signoff`` printed the lines below. Fourteen of its fifteen steps
passed.

.. code-block:: text

   PASS  corr_sector-signoff  (763 s)
   PASS  corr_top-signoff  (1682 s)
   PASS  corr_top-route-report  (8 s)
   PASS  corr_top-views  (10 s)
   PASS  test-scan-shift  (2 s)
   PASS  test-xprop  (2 s)
   PASS  test-gate-mbist  (22 s)
   PASS  test-gate-power  (45 s)
   PASS  test-gate-resets  (61 s)
   PASS  test-gate-resets-random  (1775 s)
   FAIL  netlist-cases  (19 s)
       (case-gate-power: the expected message 'ERROR output check: unknown
       with the sector supply off' was not in its log)
   PASS  flat-timing  (25 s)
   PASS  layout-figures  (1 s)
   PASS  handoff-check  (80 s)
   PASS  case-handoff  (8 s)
   signoff: 14 passed, 1 failed

The netlist cases ran in ``make signoff`` for the first time in this run.
The case with the isolation clamps held open still failed the power run,
as it must, but its first message was the output check's unknown with the
supply on: on the layouts of the 63% outline an unknown from the open
clamps reaches ``reg_ack`` before the first power cycle, while the supply
model reports the supply on. The case expected the supply-off message
only. Commit ``a72f093`` accepts either message, and all six netlist cases
then passed on r33's netlists (49 s).

The two release runs ended as follows.

.. code-block:: text

   SIGNOFF PASS corr_sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both took about ten minutes, because a release run leaves the kit's extra
DRC rules out above 10,000 cells; the whole runs of ``make signoff`` ran
them. The excerpts of all four sign-off runs are in ``excerpts/``.

The layouts repeat run r32 exactly: both levels' GDS have the checksums
of r32's layouts (top ``25010b16``, sector ``e8c2c042``), and every
sign-off figure of Table 1 is r32's. The bench figures of the echorate
run were written to ``runs/signoff.csv`` before the run, from sign-off's
bench check alone, so the record check compared them too (26 items at the
top, 25 at the sector).

.. table:: Table 1. Main figures of r32 and r33

   ============================== ================ ================
   Figure                         r32              r33
   ============================== ================ ================
   Top setup, hold (ns)           +0.260, +0.048   +0.260, +0.048
   Sector setup, hold (ns)        +0.958, +0.039   +0.958, +0.039
   Top IR drop VDD, VDD_COR, VSS  0.535, 0.230,    0.535, 0.230,
   (%)                            0.570            0.570
   Top mutants, control (%)       90.0, 70.0       90.0, 70.0
   Sector mutants, control (%)    96.7, 75.0       96.7, 75.0
   Top coverage, lines, branches  98.4, 94.5       98.4, 94.5
   (%)
   Sign-off checks passed, top    30               31
   Sign-off checks passed,        28               29
   sector
   ============================== ================ ================

The top passes one check more than in r32 because the record check now
compares figures, and the sector because its record check also does.

2. Final-netlist runs
=====================

The resets run on the routed netlists took 61 s in four states,
and the two random starts 1,775 s side by side. Their start
states differed, as the probe printed::

   start state: held_rdata 0x799210d9, reset synchronizers 0000
   start state: held_rdata 0x708236fa, reset synchronizers 0111

3. Strict antenna deck
======================

The kit's antenna deck counts a gate as protected by any diode on its
net, also one that only a higher metal joins. A copy of the deck made at
run time without that exception (written to a scratch folder by sed, as
the kit's deck is not copied into the repository) ran on the top's GDS
of the release layout in 11 minutes and found no marker in any of its
rules. It ran on the GDS of a clean checkout of commit ``5cbeec4``,
whose checksum equals the release GDS's, so the result holds for the
release. It is not part of ``make signoff``.

4. Run r34
==========

Run r34 repeated ``make signoff`` from a clean checkout of commit
``a72f093``, which differs from the release commit in the open-clamp
case and in documents. All 15 steps passed in 66 minutes, the netlist
cases included. Both levels gave SIGNOFF PASS with the figures of r33,
and the top's GDS has r33's checksum.

.. code-block:: text

   PASS  netlist-cases  (27 s)
   PASS  handoff-check  (70 s)
   PASS  case-handoff  (7 s)
   signoff: 15 passed, 0 failed

5. Not checked
==============

The Verilator and simulator benches of the echorate run use frames without
events. The hand-off read-back compares nine arcs of the top's models with
the layout, and none of the sector's. The antenna run above has no case
that must fail.
