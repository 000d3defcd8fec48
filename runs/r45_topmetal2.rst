==========================================================
r45: ECO 1 keeps the top's TopMetal2 straps 5 um apart
==========================================================

The kit's recommended rule TM2.bR (layout rules, Section 5.25) asks for
5 um of space beside a TopMetal2 line wider than 5 um over a parallel run
of more than 50 um. The top's frozen grid keeps the main rule's 2 um
between the VDD and VSS straps of each of the five channels, both wider
than 5 um, over the whole die height: five breaches at the frozen level
``corr_top`` and, since the ECO kept the grid, at ``corr_top_eco1``.
Sign-off's DRC does not show them, since it runs the kit's main and extra
rules and not the recommended ones. This record gives the trials, the
repair in ECO 1 and run r45.

1. Trials
=========

r45a
   The kit's own KLayout deck, run with its TopMetal2 table alone and the
   recommended rules on (its default), gave no TM2.bR marker on the
   frozen top's GDS. On small layouts it marked a 6 um and a 2 um line
   2 um apart over 100 um, but not two 6 um lines, nor lines of 6.58 and
   5.58 um, 2 um apart: its check of TM2.bR misses pairs in which both
   lines are wider than 5 um, which is the case of the channel straps.
   The project's TopMetal2 check (``scripts/topmetal2_rules.py``)
   therefore measures the rule itself, with the kit's values: the space
   from the edges of the parts that an opening by 2.5 um leaves to every
   TopMetal2 edge, over projections of more than 50 um. On the frozen top
   it gave these markers, 2.00 um over 2,196.18 um each:

   .. code-block:: text

      TM2.bR marker at (10.58, 1098.09) um, space 2.00 um over 2196.18 um
      TM2.bR marker at (648.96, 1098.09) um, space 2.00 um over 2196.18 um
      TM2.bR marker at (1289.76, 1098.09) um, space 2.00 um over 2196.18 um
      TM2.bR marker at (1930.56, 1098.09) um, space 2.00 um over 2196.18 um
      TM2.bR marker at (2563.70, 1098.09) um, space 2.00 um over 2196.18 um
      FAIL  corr_top:topmetal2/TM2.bR  5 markers in corr_top.gds

   The ECO top built in the working tree before the repair gave the same
   five.

r45b
   A change of the frozen grid script, with VDD's channel straps ending
   5 um short of VSS, was taken to the grid stage and withdrawn there:
   the frozen flow stays as it is, so that ``make`` rebuilds release
   1.1's database, and the repair belongs to the ECO. At the floorplan's
   assumed currents the top's IR estimate of VDD rose from 2.18% to
   2.48% with the narrower straps.

r45c
   A first top stage of ECO 1 (``flow/corr_top/eco_grid.tcl``) on the
   routed database narrows each channel's VDD strap on TopMetal2 to 5 um
   from its VSS strap and makes the 12 VDD via arrays between TopMetal1
   and TopMetal2 that reached into the given-up strip again with the
   columns that fit. The functional ECO's router then reported two
   markers: it took the VDD pins at (3.79, 2188.18) and (2556.91, 2188.18)
   um as not drawn, since the 3.58 um straps of the west margin and of the
   gap beside the keep-out leave them 1.21 um bare.

r45d
   The stage now gives each pin that a narrowed strap leaves bare a
   TopMetal2 patch of its own shape, 4 x 8 um, whose run of 8 um is under
   the rule's. The router left no marker, the TopMetal2 check found none
   on the ECO top's GDS, and sign-off passed ``corr_sector_eco1`` (30
   checks) and ``corr_top_eco1`` (32 checks) in the working tree, with
   the slacks of r44. The top's VDD drop rose from 0.418% to 0.523% of its
   0.8% share.

Table 1 gives the TopMetal2 straps that the stage narrowed, from its
report.

.. table:: Table 1. VDD straps on TopMetal2 (um)

   ====================== ============= ============= ==========
   Channel                Frozen        ECO 1         Width
   ====================== ============= ============= ==========
   West margin            3.00-9.58     3.00-6.58     3.58
   Sectors 0 and 1        633.72-647.96 633.72-644.96 11.24
   Sectors 1 and 2        1274.52-      1274.52-      11.24
                          1288.76       1285.76
   Sectors 2 and 3        1915.32-      1915.32-      11.24
                          1929.56       1926.56
   Beside the keep-out    2556.12-      2556.12-      3.58
                          2562.70       2559.70
   ====================== ============= ============= ==========

2. Release run r45
==================

Run r45 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``555d2de`` with ``build/`` empty, and the sign-off command with
``--release`` at both ECO levels. The two ``--release`` runs started
while the last steps of ``make signoff`` (the random-start resets runs
and the hand-off read-back) were still running.

.. code-block:: text

   SIGNOFF PASS corr_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr_sector_eco1: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   PASS  corr_top_eco1-topmetal2  (2 s)
   PASS  case-topmetal2-frozen  (3 s)
   PASS  case-topmetal2-rules  (1 s)
   signoff: 20 passed, 0 failed
   SIGNOFF PASS corr_sector_eco1: 30 passed; not applicable: rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS corr_top_eco1: 32 passed; not applicable: rebuilt, faults                    (--release)

``make signoff`` passed all 20 steps in 150 minutes (the sum of its
steps' times), beside a CI run of a clean clone of the same commit with
an empty ``HOME`` (40 of 40 steps in 41 minutes). ``excerpts/`` keeps the
lines of each step and the TopMetal2 check's report of both tops. The
top's ECO netlist, DEF and GDS, and the frozen top's DEF and GDS, have the
checksums of the working tree's trial r45d; the sector's ECO DEF is the
trial's too, and its picture is unchanged. The top's ECO netlist also has
the checksum of an ECO run without the new stage, whose DEF differs only
in VDD's TopMetal2 straps, the two pin patches and the 12 vias.

Table 2 gives the figures that the stage moved. Sign-off's frozen check
counts VDD among the nets routed again, 565 against 564.

.. table:: Table 2. ECO 1 of r44 and of r45

   ========================== ============================ ============================
   Figure                     r44                          r45
   ========================== ============================ ============================
   TM2.bR markers, ECO top    5                            0
   Top VDD drop (%)           0.418                        0.523
   Sum of VDD drops x 1.25    0.522                        0.654
   (%)
   Top setup, hold (ns)       +0.185 (0.184933), +0.048    +0.185 (0.184969), +0.048
                              (0.047972)                   (0.047961)
   Top fast hold in func (ns) +0.048                       +0.049
   Chip-level hold (ns)       +0.0250                      +0.0245
   Flat setup, hold (ns)      +0.184, +0.072               +0.184, +0.072
   Power, workload (mW)       85.9429                      85.9428
   ========================== ============================ ============================

The slacks moved by less than 0.001 ns at the top and the chip-level hold
by 0.0005 ns. The netlist and the signal wires are unchanged, so the
likely cause is the extraction of the TopMetal1 wires beneath the
narrower straps; this was not traced. The sector's figures are those of
r44.

3. Not done
===========

- The stage makes a via definition for each via array that it rebuilds,
  12 definitions for 5 distinct arrays.
- The split of VDD's current among its five taps was not analysed again
  (the integration notes give run r32's).
- The kit's deck's miss of pairs of wide lines was seen on small layouts
  and on the frozen top, and was not reported further.
