====================================================
r44: ECO 1 with the MBIST controller's reset repairs
====================================================

Two faults of the MBIST crossing between the TAP and the controller
showed across a core reset. A capture that showed DONE could carry FAIL
0 when ``rst_n`` fell during the read, because DONE reaches ``tck``
through a two-stage synchronizer while the FAIL bits are read directly,
and the reset cleared them at once. A start held by a stopped ``tck`` was
taken again after ``rst_n`` and refused, because the reset cleared the
controller's request synchronizer and acknowledge. Both repairs join ECO 1
in ``eco/eco1/rtl.patch``, so that the block is laid out once on release
1.1's routed databases. This record gives the trials and run r44.

1. Tests
========

Two runs of the patched testbench were written from the interface
specification. Each fails on ECO 1 without the repairs and passes with
them (``case-eco-tap-premend`` in CI):

.. code-block:: text

   ERROR MBIST_STAT 0x01000000 at the capture across rst_n, expected DONE with FAIL 0x000080 (0x01000080) or 0x00000000, 21 clk_core cycles after the end of the run
   ERROR MBIST_STAT 0x02000000 and 0x02000000 at the two reads after rst_n stopped a start held by a stopped tck, expected 0x00000000 with REFUSED, RUNNING and DONE clear (0 Run-Test/Idle cycles)

``tapresetstart`` was then extended by 16 resets that meet the start
before the core takes it (0 to 3 ``clk_core`` edges after the falling
``tck`` edge in Update-DR); without the repairs each reads REFUSED set.

2. Trials
=========

r44a
   The first repair reset the request synchronizer and the acknowledge
   to 1 and took the reset off the fail bits. The ECO's edits then left
   out the controller: the module list did not name it, and the edits
   followed file dates, so adding it did not derive them again. The
   edits now follow a content stamp of the netlists, the layout, the
   script and the module list.

r44b
   With the controller listed, 261 pins were rewired, 168 of them in the
   register block and the sequencer, whose cones read the controller's
   RUNNING flop. Synthesis had rebuilt those cones with unreachable
   states differing, so the solver found them unequal. A register of a
   changed module that both syntheses map alike now counts as unchanged,
   and the edits fell to 93 pins. The sector's edits stayed the same to
   the byte.

r44c
   Synthesis keeps a flop that resets to 1 inverted, so the start term
   changed and the controller's state machine was built anew: the top's
   ECO added 1,636 um2 against 1,167 um2 in r43, about 250 um2 over the
   63% rule for the whole block. A repair margin of 0 and 0.05 ns saved 65
   and 55 um2 at the top; at the sector 0 and 0.05 ns gave 2,014 and
   2,021 um2 against 1,969, so the margin was not the cause.

r44d
   The synchronizer and the acknowledge now have no reset and follow the
   request level while ``rst_n`` is low. A start that was taken is not
   taken again, one that the reset meets first is dropped, and no
   acknowledge pulse follows the reset. The edits rewire the reset pins
   of the 24 fail bits, the synchronizer and the acknowledge, with the
   TAP's edits of r43: 60 pins and 1,294 um2. The ECO netlist was proved
   equal to the patched RTL.

r44e
   Sign-off of ``corr_sector_eco1`` passed 30 checks. At
   ``corr_top_eco1`` coverage and mutants failed on ``tapresetread``
   under sign-off's simulator, which ordered the monitor's sample after
   an ``rst_n`` fall driven in the same time step as the ``clk_core``
   edge (``ph0_ready high while rst_n is low``). The run now drives
   ``rst_n`` 0.3 ns after the edge, and coverage passed. The lvs check
   failed only because that trial's sector report was in another folder.

r44f
   The echorate run searched the shortest frame period over 12 starts.
   At 1,254 cycles the 13th is held back: below 1,279 cycles each frame's
   last record leaves later than the one before by the difference, until
   a dump follows the streamer. A period now counts as clean only when no
   start is held back and the last two frames followed by a dump send
   every record at the same cycles after their starts, over 16 starts.
   The search gave 1,279 cycles (1,278 grows by one cycle a frame), and
   the first trial, which still expected 1,254, failed its figure check.

Table 1 gives the edits of the final ECO stage, with the removed cells
and rerouted nets as sign-off's frozen check counts them. The sector's
are those of r43.

.. table:: Table 1. ECO 1 at each level

   ============================ ============ ============
   Figure                       Sector       Top
   ============================ ============ ============
   Registers added              5            5
   Pins rewired                 38           60
   Cells of the edits           200          160
   Cells added, repair included 278          203
   Cell area added (um2)        1,969        1,294
   Cells removed                103          94
   Nets routed again            838          564
   Router markers               0            0
   Chain lengths (flops)        791 to 795   752 to 755
   ============================ ============ ============

3. Release run r44
==================

Run r44 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``143586c`` with ``build/`` empty, and the sign-off command with
``--release`` at both ECO levels. The top's ECO netlist, DEF and GDS had
the checksums of the trials, and the sector's ECO is that of r43.

.. code-block:: text

   SIGNOFF PASS corr_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr_sector_eco1: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   signoff: 17 passed, 0 failed
   SIGNOFF PASS corr_sector_eco1: 30 passed; not applicable: rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS corr_top_eco1: 32 passed; not applicable: rebuilt, faults                    (--release)

``make signoff`` passed all 17 steps in 159 minutes, beside a CI run of a
clean clone of the same commit with an empty ``HOME`` (38 of 38 steps in
47 minutes). ``excerpts/`` keeps the lines of each step.

Table 2 gives the figures that the repairs moved.

.. table:: Table 2. ECO 1 of r43 and of r44

   ========================== ============================ ============================
   Figure                     r43                          r44
   ========================== ============================ ============================
   Top setup, hold (ns)       +0.189, +0.048               +0.185, +0.048
   Flat setup, hold (ns)      +0.188, +0.072               +0.184, +0.072
   Cell area, top (um2)       461,780                      461,910
   Whole block placed         63.0%, 217 um2 left          63.0%, about 87 um2 left
   Chip-level hold (ns)       +0.0249                      +0.0250
   Top synthesis of the       16,474                       16,841
   patched RTL (cells)
   Shortest frame period      1,254 (12 starts)            1,279 (settled)
   Power, workload (mW)       85.94                        85.94
   ========================== ============================ ============================

4. Not checked
==============

- No run captures across ``rst_n`` with DONE 0, which the specification
  allows, and each run gives one SRAM a fault, so the echo buffer's and
  code tables' FAIL bits are not read across a reset.
- The reset's offsets from the ``tck`` edge in ``tapresetread`` follow
  from the clocks' drift (1.4 to 6.2 ns), not a sweep.
- A reset within a cycle of the core's edge that takes a start can stop
  the run or drop the start, and MBIST_STAT reads 0 either way.
- The start synchronizer and acknowledge are not simulated with
  ``clk_core`` stopped through a power-up reset.
- No simulator models a synchronizer resolving late.
