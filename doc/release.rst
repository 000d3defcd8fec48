=======================
Dandenong-CORR releases
=======================

Each release of Dandenong-CORR is a partition hand-off built from one
commit in a run from a clean checkout, newest first. The data that chip
integration needs is in the Dandenong-CORR integration notes.

ECO 1
=====

ECO 1 is the hand-off of commit ``555d2de``, built in run r45 from a clean
checkout with ``build/`` empty. It is release 1.1 with one ECO on both
routed levels. The RTL stays that of the freeze, and the change stands as
a patch in ``eco/eco1``. It replaces the ECO 1 hand-off of commit
``143586c`` (run r44), whose sector it keeps unchanged. The top's ECO
netlist is that of the ECO without the new stage (same checksum), and its
DEF differs only in VDD's TopMetal2 straps, pin patches and vias.

* The top's VDD straps on TopMetal2 keep 5 um from the VSS straps beside
  them in all five channels, the kit's recommended rule TM2.bR for lines
  wider than 5 um over runs of more than 50 um. Release 1.1 and the
  hand-offs of ``f226b4d`` and ``143586c`` keep 2 um there, five TM2.bR
  markers over the die height, which sign-off's DRC does not run. The
  channels' VDD straps are 3.0 um narrower (11.24 um between sectors,
  3.58 um in the west margin and beside the keep-out), and the supply pins
  are unchanged.
* Each March engine holds BIST_EN through a reset to the next clock
  edge, so that an MBIST run stopped by ``rst_n`` keeps the macros' MEN
  rule (datasheet, Operation Tables).
* MBIST_STAT is captured from one state of the run. DONE and the run's
  FAIL bits are taken at the same ``tck`` edge, FAIL reads 0 while DONE
  is 0, and RUNNING and DONE are never shown both set. Release 1.1 could
  show DONE with the FAIL bits of the run before, a pass of a part with a
  faulty SRAM, when the first DR scan after a pause of ``tck`` captured on
  the edge where DONE arrived.
* The controller's FAIL bits have no reset and change only at a start and
  at a run's end, so a capture that still shows DONE after ``rst_n``
  carries that run's FAIL bits. The hand-off of ``f226b4d`` read DONE
  with FAIL 0 there.
* The MBIST_START update is taken on the falling edge of ``tck`` in
  Update-DR, as IEEE 1149.1 has it, and the run starts with ``tck``
  stopped after it. Release 1.1 waited for two more rising edges.
* The controller's start synchronizer and acknowledge have no reset and
  follow the TAP's request level while ``rst_n`` is low. A start held by
  a stopped ``tck`` is not taken again after the reset, and a start that
  the reset meets before the core takes it is dropped. The hand-off of
  ``f226b4d`` took the held start again and refused it. ``clk_core`` must
  run while ``rst_n`` is low.

The interface specification (Sections 4.2, 4.3 and 5) gives the timing and
the outcomes, and its other corrections describe the block as it was
already built. The shortest frame period never held back is 1,279 cycles
(interface specification, Section 3.6); release 1.1's documents gave
1,254 from too few frames. The design specification (Section 12.7)
describes the ECO stages.

ECO run
-------

Run r45 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``555d2de``, then the sign-off command with ``--release`` at both ECO
levels. ``make signoff`` rebuilt release 1.1's layouts, signed off the
frozen levels, applied ECO 1, signed off both ECO levels and ran the
project's own steps on the ECO netlists and the ECO top's GDS. Table 1
gives the result of each step.

.. table:: Table 1. Steps of run r45

   ================================ ================================================
   Step                             Result
   ================================ ================================================
   ``make signoff``                 20 of 20 steps passed: SIGNOFF PASS at
                                    ``corr_sector`` (28 checks), ``corr_top`` (30),
                                    ``corr_sector_eco1`` (29) and ``corr_top_eco1``
                                    (31), the scan shift and four-state runs, the
                                    final-netlist MBIST, power, resets and
                                    random-start resets runs, the netlist cases,
                                    flat timing, the layout figures, the hand-off
                                    read-back (212 of 212 items) and the hand-off
                                    cases, the TopMetal2 check on the ECO top (0
                                    markers) and its cases, the frozen top's with
                                    its 5 markers
   ``corr_sector_eco1``             SIGNOFF PASS, 30 checks
   ``--release``
   ``corr_top_eco1`` ``--release``  SIGNOFF PASS, 32 checks
   ================================ ================================================

Both ECO levels are signed off at the release bars, the project's own
checks pass on the same netlists, and ``signoff/pending`` is empty. The
ECO netlist, DEF and GDS of the top equal those of the trial in the
working tree (same checksums).

Table 2 gives the targets that the ECO moved.

.. table:: Table 2. Targets of ECO 1 against release 1.1

   ========================== ============================ ============================
   Figure                     Release 1.1 (r38)            ECO 1 (r45)
   ========================== ============================ ============================
   Top setup, hold (ns)       +0.207, +0.047               +0.185, +0.048
   Sector setup, hold (ns)    +0.958, +0.039               +0.439, +0.041
   Cell area, top (um2)       460,614                      461,910
   Cell area, sector (um2)    352,914                      354,880
   Whole block placed         62.9%                        63.0% (about 87 um2 left)
   Scan chains (flops)        752 to 792 (1.053)           752 to 795 (1.057)
   Top mutants, all and       96.7%, 80.0%                 96.7%, 80.0%
   control
   Power, workload (mW)       85.78                        85.94
   Top IR drop, VDD           0.416%                       0.523%
   TM2.bR markers, top        5                            0
   ========================== ============================ ============================

Open items
----------

These items are open with ECO 1. The items of release 1.1 stand, except
the MEN rule under ``rst_n`` and the TopMetal2 space, which ECO 1 closes.
The mutants drawn from the patched RTL leave the top's survivors 19, 99,
101, 103 and 106 and the sector's 93, 97 and 100, of the same kinds as
release 1.1's.

* Known issue ``corr_top:drc:rule/TM2.bR``: the frozen level keeps release
  1.1's grid, 2.00 um between the VDD and VSS straps on TopMetal2 over the
  die height in each of the five channels, 5 markers at (10.58, 1098.09),
  (648.96, 1098.09), (1289.76, 1098.09), (1930.56, 1098.09) and
  (2563.70, 1098.09) um. The frozen flow stays as it is, so that ``make``
  rebuilds release 1.1's database; ECO 1's first top stage repairs it.
* The TopMetal2 rule is the project's own measure: sign-off's DRC leaves
  the kit's recommended rules out, and the kit's deck, asked for them,
  finds no marker between two lines that are both wider than 5 um. The
  check leaves out the rule's exception inside inductor regions, which
  the design does not draw.
* The narrower VDD straps raise the top's VDD drop from 0.418% (r44) to
  0.523% of its 0.8% share.
* The TAP's runs cannot show a synchronizer's first stage resolving late,
  which neither simulator models. The held RUNNING and the fifth edge of
  the start bound rest on reading the RTL. The poll run covers every
  ``tck`` phase of a run's end for one phase of ``tck`` against
  ``clk_core``.
* A capture at the edge where DONE is first seen takes the FAIL bits
  straight from ``clk_core``. They are written at least 16 cycles before
  DONE rises, and the path is bounded by the 6.666 ns limit between
  clocks, so this crossing is held by its timing and by sign-off's
  qualified-crossing check, not by a synchronizer.
* The runs across ``rst_n`` give one SRAM a fault per run and never saw a
  capture across the reset show DONE 0, which the specification also
  allows. A reset within a cycle of the core's edge that takes a start can
  stop the run or drop the start, and MBIST_STAT reads 0 either way, so
  the run cannot tell the two apart.
* The start synchronizer and acknowledge start unknown if ``clk_core`` is
  stopped through a power-up reset, which no run covers.
* The ECO rebuilt 200 cells in the sector and 160 in the top where the
  patched synthesis laid out a changed function differently, among them
  the code table's address and enable logic and the sector's
  ``ph_ready``. Equivalence to the patched RTL is proved, and the rebuilt
  paths are timed by sign-off.

Release 1.1
===========

Release 1.1 is the hand-off of commit ``9d91a94``, built in run r38 from a
clean checkout with ``build/`` empty. The RTL is that of release 1.0,
frozen at ``83279e1``. Against release 1.0 it adds the stuck-at capture
mode ``scan_capture`` to the top's timing, keeps the isolation enable as
one net so that the netlist UPF names what the clamps see, holds every arc
of both levels' timing models to the routed layout, hands off a test-mode
model of the top for chip-level timing of the scan modes, and draws the
congestion maps without the graphical interface. SRAM models of the
project's own, with a read fault and a check of the macros' MEN rule, and
sharper bench checks raise the mutant scores at both levels. The top's
hold repair uses delay cells, which brings the whole block back within the
outline rule. The release runs r35 (commit ``0c5d5d3``) and r37 (commit
``52b3e3d``) signed off both levels but failed some of the project's own
steps, and an attempt between them, r36, failed the sector's sign-off.
The records of runs r35, r37 and r38 give the cause and fix of each change
since release 1.0 and the trials behind them.

Release run
-----------

Run r38 ran three steps from a clean checkout of ``9d91a94``, in this
order: ``make signoff SIGNOFF_FLAGS=--record``, which routed both levels
to GDS, ran the sign-off command whole on ``corr_sector`` and then on
``corr_top`` and then the project's own scripts on the same netlists, and
recorded the moved figures in ``runs/signoff.csv``, and then the sign-off
command with ``--release`` at each level. Table 1 gives the result of each
step.

.. table:: Table 1. Steps of run r38

   ================================ ================================================
   Step                             Result
   ================================ ================================================
   ``make signoff``                 15 of 15 steps passed: SIGNOFF PASS at
                                    ``corr_sector`` (28 checks) and ``corr_top``
                                    (30 checks), the scan shift, four-state,
                                    final-netlist MBIST, power and resets runs,
                                    the netlist cases, flat timing, the layout
                                    figures, the hand-off read-back (212 of 212
                                    items) and the hand-off cases
   ``corr_sector`` ``--release``    SIGNOFF PASS, 29 checks
   ``corr_top`` ``--release``       SIGNOFF PASS, 31 checks
   ================================ ================================================

Both levels are signed off at the release bars, the project's own checks
pass on the same netlists, and ``signoff/pending`` is empty.

Changes
-------

Since release 1.0 the following has changed. The records of runs r35, r37
and r38 give the cause and fix of each, with the trials that led to it.

* The top is timed in ``scan_capture`` (stuck-at capture at 25 MHz,
  ``test_mode`` 1, ``scan_en`` 0): in sign-off at three corners, in the
  flow's hold repair at the slow and fast corners, in flat timing and in
  the clock figures. The register port's paths are paths of one clock
  there, and ``rst_n`` and ``rst_reg_n`` get recovery and removal checks
  on the scan pins' budget, with the hold budget of the other inputs on
  ``clk_core``. The specification derives the capture period and why the
  sector needs no capture mode, and the integration notes give the
  capture timing a tester may use.
* Synthesis keeps the isolation enable as one net, which the netlist UPF
  names and the read-back holds to all 388 clamps.
* The hand-off read-back holds every arc of both levels' timing models at
  three corners against the tolerance of the specification, optimistic
  values to the tolerance and pessimistic values to the chip-level budgets,
  and times the top's models at chip level in every mode, with a test-mode
  model for the scan modes.
* SRAM models of the project's own, named in both sign-off
  configurations, inject a read fault chosen by the new bench run
  mbistfault and check the macros' MEN rule. The resets run checks the
  resets in ``test_mode`` and sweeps them over the tck cycles of MBIST's
  DONE transfer, and the mbist and echorate runs check the documents'
  counts to the cycle. The top's mutants rose from 90.0% and 70.0% to
  96.7% and 80.0%, the sector's from 96.7% and 75.0% to 100% and 85.0%.
* The top's hold repair may use the kit's delay cells: 1,339 hold cells
  against 1,392 in release 1.0 and 3,472 in r35.
* The top's last hold repair pads the register port's inputs in the scan
  modes by a further 0.15 ns, which the delivered constraints and
  sign-off do not see. Its global-route estimate had put those paths 0.10
  to 0.15 ns later than chip-level timing, and three of them missed the
  delivered hold budget by up to 0.0089 ns in r37.
* The congestion maps are drawn from the saved global route, without the
  graphical interface, and checked against the stage log's overflow.

Targets
-------

Table 2 gives each target of the specification with its figure in run
r38.

.. table:: Table 2. Targets and measured figures (run r38)

   ========================== ============================ ==========================================
   Target                     Specification                Measured
   ========================== ============================ ==========================================
   Throughput                 4,000 photons a 1,000        4,000.0, and 3,625.4 over whole frames
                              cycles, four sectors         with the dumps (bench run workload)
   Latency, photon to         at most 7 cycles             6 edges, 7 with one extra pending emission
   accumulator write                                       (latency check)
   Timing, every mode, slow   met with 5% derate and       met at both levels in every mode, scan_capture
   and fast                   0.2 ns / 0.05 ns             included: worst setup +0.207 ns (top) and
                              uncertainty                  +0.958 ns (sector), hold +0.047 and
                                                           +0.039 ns; flat timing met, hold +0.072 ns
   Static IR drop             2% at 1.25 x full flood,     VDD 0.520%, VDD_COR 0.336%, VSS 0.727%,
                              0.8% a level at 1.0 x        summed over the levels at 1.25 x; top
                                                           0.416%, 0.230%, 0.543%, sector 0.039%
   Scan chains                one domain each, lengths     22 chains of 752 to 792 flops (1.053),
                              within 10%                   each flushed in the scan shift run
   Final-netlist simulations  MBIST on every SRAM through  pass: MBIST on all 24 SRAMs, power cycles
                              the TAP; outputs known with  with the sectors unknown, resets in four
                              sectors unknown; a frame     states and from two random starts
                              after power returns
   Die area                   at most 7 mm2; 63% placed    6.427 mm2; 62.9% of the area outside the
                              at RTL freeze                keep-out placed
   Router DRC, sign-off DRC   none, clean                  0 markers; DRC and LVS clean at both levels
   and LVS
   Mutants                    85% of 30, 70% of 20         top 96.7% and 80.0%, sector 100% and
                              control                      85.0%
   Coverage                   90% of lines and branches    top 98.6% and 94.6%, sector 99.6% and 97.5%
   Hand-off views             built and read back          212 of 212 items; largest optimistic
                                                           model difference 0.0090 ns (top's test
                                                           model, slow); chip-level hold +0.0243 ns
                                                           at ``rst_reg_n`` in ``scan_capture`` (fast)
   ========================== ============================ ==========================================

Open items
----------

These items are open at release 1.1, each with its figure and cause.

* Known issue ``corr_top:drc:rule/TM2.bR``, found after the release: the
  top's VDD and VSS straps on TopMetal2 lie 2.00 um apart over the die
  height in each of the five channels, where the kit's recommended rule
  TM2.bR asks for 5.0 um beside lines wider than 5 um, 5 markers.
  Sign-off's DRC does not run the recommended rules. ECO 1 repairs it
  from commit ``555d2de`` on.

* ``rst_n`` stops an MBIST run at once, so every macro's BIST_EN falls
  within one cycle of an access, against the rule of the macros'
  datasheet (Operation Tables). ``make test-sram-men-resets``, which
  judges it, fails on the RTL of this release. The main line after the
  release holds the change that fixes it (commit ``dca70a3``) with a top
  flow that allows for sign-off's extraction; it is signed off at both
  levels in run r41, but places 63.1% of the die outside the keep-out,
  over the 63% rule (run r38's record, Section 3).
* The global-route estimate of the last hold repair put the register
  port's inputs in the scan modes 0.10 to 0.15 ns later than chip-level
  timing of the delivered constraints; the added margin covers the
  difference, whose cause is not shown.
* Mutants: the top's survivors are 19, 99, 102, 103 and 106, and the
  sector's 93, 97 and 100, with no port-level test found (reasons in the
  Release 1.0 part below).
* The tree clocks the sectors 0.10 to 0.14 ns ahead of the top's flops at
  the fast corner, where a sector's own insertion delay shrinks more than
  the top's tree; hold repair pads the paths out of the sectors, with
  delay cells since r37 (1,339 hold cells in r38). Clock buffers in front
  of the sector pins cut the hold cells in a trial before r35 but moved
  the scan inputs' hold at chip level 0.044 ns over its budget.
* The test-mode model puts the scan outputs' earliest falls up to
  0.0090 ns after the routed timing at the slow corner, within the
  tolerance of 0.0110 ns; on a changed sector (trials r36b and r40b) they
  were up to 0.0156 ns, over it. The cause is not shown.
* The timing models' minimum periods and pulse widths are reported and
  not held. The sector model's ``cfg_req`` hold is pessimistic by up to
  0.034 ns. The timers' allowance of 0.010 ns comes from six values of
  release 1.0.
* The change of ``scan_en`` between shift and capture is timed in neither
  scan mode.
* The random-start runs are two-state, so their output check cannot see
  an unknown, and both use the same traffic seed. The resets case and the
  start-state probe name instances of the present netlists.
* The top's global route keeps an overflow of 431 (against 1,075 in
  release 1.0), and detailed routing leaves no marker. The router counts
  17.4 Metal4 tracks a gcell where the layer's grid has 15.0.

Release 1.0
===========

Release 1.0 of Dandenong-CORR is the partition hand-off of commit
``00c7a9d``: the coded-pulse correlator with its RTL frozen at commit
``83279e1``, both levels laid out on the outline of the specification's
63% rule, and the views that chip integration takes. Every figure in this
note comes from run r33, which built the release from a clean checkout of
``00c7a9d`` with ``build/`` empty. The data that chip integration needs is
in the Dandenong-CORR integration notes.

1. Release run
--------------

Run r33 ran three steps from the clean checkout, in this order:

1. ``make signoff``, which routed both levels to GDS, ran the sign-off
   command whole on ``corr_sector`` and then on ``corr_top``, and then the
   project's own scripts on the same netlists,
2. ``signoff run signoff/corr_sector.toml --release``,
3. ``signoff run signoff/corr_top.toml --release``.

Table 3 gives the result of each step.

.. table:: Table 3. Steps of run r33

   ================================ ================================================
   Step                             Result
   ================================ ================================================
   ``make signoff``                 14 of 15 steps passed: SIGNOFF PASS at
                                    ``corr_sector`` (29 checks) and ``corr_top``
                                    (31 checks), every final-netlist run, flat
                                    timing, figures and the hand-off read-back
                                    passed; the netlist cases failed (below)
   ``corr_sector`` ``--release``    SIGNOFF PASS, 29 checks
   ``corr_top`` ``--release``       SIGNOFF PASS, 31 checks
   ================================ ================================================

The release run holds both levels to the release bars, with nothing open:
``signoff/pending`` is empty. Both levels are signed off. The release
run left the kit's extra DRC rules out, as it does above 10,000 cells,
while the whole runs of ``make signoff`` ran them and were clean.

The netlist cases, which show that each final-netlist check fails on a
bad input, ran in ``make signoff`` for the first time. The case with the
isolation clamps held open failed the power run, as it must, but with the
output check's message for the supply on, where it expected the one for
the supply off. Commit ``a72f093`` accepts either message, and all six
cases then passed on the netlists of r33. Between ``00c7a9d`` and the
commit that records the release only documents and this case changed.
Run r34, ``make signoff`` from a clean checkout of ``a72f093``, passed all
15 steps with the figures of r33.

2. Targets
----------

Table 4 gives each target of the specification with its measured figure.

.. table:: Table 4. Targets and measured figures (run r33)

   ========================== ============================ ==========================================
   Target                     Specification                Measured
   ========================== ============================ ==========================================
   Throughput                 4,000 photons a 1,000        4,000.0, and 3,625.4 over whole frames
                              cycles, four sectors         with the dumps (bench run workload)
   Latency, photon to         at most 7 cycles             6 edges, 7 with one extra pending emission
   accumulator write                                       (latency check)
   Timing, every mode, slow   met with 5% derate and       met at both levels and flat: worst setup
   and fast                   0.2 ns / 0.05 ns             +0.260 ns (top) and +0.958 ns (sector),
                              uncertainty                  hold +0.048 and +0.039 ns, flat hold
                                                           +0.068 ns
   Static IR drop             2% at 1.25 x full flood,     VDD 0.669%, VDD_COR 0.336%, VSS 0.761%,
                              0.8% a level at 1.0 x        summed over the levels at 1.25 x; top
                                                           0.535%, 0.230%, 0.570%, sector 0.039%
   Scan chains                one domain each, lengths     22 chains of 752 to 792 flops (1.053),
                              within 10%                   each flushed in the scan shift run
   Final-netlist simulations  MBIST on every SRAM through  pass: MBIST on all 24 SRAMs, power cycles
                              the TAP; outputs known with  with the sectors unknown, resets in four
                              sectors unknown; a frame     states and from two random starts
                              after power returns
   Die area                   at most 7 mm2; 63% placed    6.427 mm2, 62.9% of the area outside the
                              at RTL freeze                keep-out placed
   Router DRC, sign-off DRC   none, clean                  0 markers; DRC and LVS clean at both levels
   and LVS
   Mutants                    85% of 30, 70% of 20         top 90.0% and 70.0%, sector 96.7% and
                              control                      75.0%
   Coverage                   90% of lines and branches    top 98.4% and 94.5%, sector 99.3% and 97.0%
   ========================== ============================ ==========================================

The echo port offers 1,000.0 records a 1,000 cycles, and 500.7 while the
next frame's dump follows the streamer (bench run echorate). The
shortest frame period is corrected with ECO 1. The views of ``make
handoff`` passed all 158 items of their read-back.

3. Open items
-------------

These items are open at release 1.0. None of them is a failed check.

3.1 Mutants without margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's control draw is caught at 70.0% (14 of 20), exactly at its bar.
No test at the ports was found for any of the top's survivors, for these
reasons:

* 5, the MBIST start's quiet condition without the pipeline and register
  block terms: records in a receive buffer belong to a frame that the
  streamer still holds, so the echo buffer's term already waits for them,
  and the run only starts some cycles earlier,
* 19, the last entry of the streamer's output queue loaded while unused:
  it is written before it is read, and only ``echo_data`` changes while
  ``echo_valid`` is low,
* 25, the register port's reset multiplexer stuck on the functional
  input: it shows only in ``test_mode``,
* 99 and 103, a March engine's idle state: every run follows a sector
  reset, which clears the same registers,
* 100, a receive buffer that never passes through: one cycle more latency
  on the record link, which no port figure states,
* 102, a code table read register without its reset: it is loaded at each
  of the 16 clocked edges of the sector reset,
* 105, an engine's read enable inverted, so that it compares each write
  with itself: it passes with fault-free SRAMs,
* 106, a sector's accumulator clock enable stuck on: the extra edges load
  idle values.

Mutant 105 at the top, and 27 and 92 at the sector, need an SRAM with a
fault. A bench run that forced read faults on the macros through binds
caught a copy of the March engine with its read check stuck off in the
simulator, which the mbist run misses, but sign-off's design check refused
it, since a bench may not reach inside the design. An SRAM model of the project's own, with a fault input and a check
of the MEN rule around BIST_EN, would catch them and is not written.

3.2 Other items
~~~~~~~~~~~~~~~

* The sector's survivors (96.7% and 75.0%) are 27, 92 and 106 (MBIST, as
  above), 93 and 100 (the intake quiet count, covered by the top's 32
  idle cycles) and 97 (a valid bit loaded during the sector reset).
* The resets run does not sweep the resets over the tck cycles in which
  MBIST's DONE reaches the TAP, and the random-start runs are two-state,
  so their output check cannot see an unknown. Only the start state
  differs between the random-start runs; their traffic seed is the same.
  The case that breaks the register port's reset and the start-state probe
  of the netlists name instances and nets of the present netlists, so a
  new layout may need them renamed.
* The netlist UPF names the isolation register's output. The RTL's
  ``isolate`` also masks ``test_mode``, so a tool that reads the netlist
  UPF literally sees isolation on in ``test_mode``.
* Nine arcs of the top's Liberty models were held to the routed layout,
  within 0.010 ns at three corners; the sector's models were not compared,
  and no chip-level timing was run with the models. No mode times the scan
  capture cycle.
* The top's global route keeps an overflow of 1,075 (0.2% of the die above
  the router's capacity, worst at the north end of the channel between
  sectors 2 and 3). Detailed routing leaves no marker and sign-off's DRC
  is clean.
* The top's congestion heat map, drawn by a global route in the open
  tools' graphical interface, did not finish in 30 minutes.
