==========================
Dandenong-CORR release 1.0
==========================

Release 1.0 of Dandenong-CORR is the partition hand-off of commit
``00c7a9d``: the coded-pulse correlator with its RTL frozen at commit
``83279e1``, both levels laid out on the outline of the specification's
63% rule, and the views that chip integration takes. Every figure in this
note comes from run r33, which built the release from a clean checkout of
``00c7a9d`` with ``build/`` empty. The data that chip integration needs is
in the Dandenong-CORR integration notes.

1. Release run
==============

Run r33 ran three steps from the clean checkout, in this order:

1. ``make signoff``, which routed both levels to GDS, ran the sign-off
   command whole on ``corr_sector`` and then on ``corr_top``, and then the
   project's own scripts on the same netlists,
2. ``signoff run signoff/corr_sector.toml --release``,
3. ``signoff run signoff/corr_top.toml --release``.

Table 1 gives the result of each step.

.. table:: Table 1. Steps of run r33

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
==========

Table 2 gives each target of the specification with its measured figure.

.. table:: Table 2. Targets and measured figures (run r33)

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
next frame's dump follows the streamer, and frame starts every 1,254
cycles are never held back (bench run echorate). The views of ``make
handoff`` passed all 158 items of their read-back.

3. Open items
=============

These items are open at release 1.0. None of them is a failed check.

3.1 Mutants without margin
--------------------------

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
---------------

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
