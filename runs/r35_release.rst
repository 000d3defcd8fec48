=========================
r35: release run of 1.1
=========================

This run built release 1.1 from a clean checkout of commit ``0c5d5d3``
with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record``, then the
sign-off command with ``--release`` at each level. The RTL is that of
release 1.0 (frozen at ``83279e1``). Section 1 gives the cause and fix of
each change since release 1.0, with the trial runs that led to it, and
Section 2 the release run itself.

1. Changes since release 1.0
============================

1.1 Stuck-at capture timed
--------------------------

The top gained the mode ``scan_capture`` (``test_mode`` 1, ``scan_en`` 0,
``clk_core`` at 40 ns). In it the ``clk_reg`` domain runs on ``clk_core``
through the test clock multiplexer, so the register port's handshake and
held words are paths of one clock, and ``rst_n`` and ``rst_reg_n``, which
act straight on the flops, are timed as data with recovery and removal
checks on the scan pins' 16 ns budget. The mode is timed in sign-off, in
the flow's hold repair at both corners, in flat timing and in the clock
figures. Its crossing search lists the two reset pins as test-mode
inputs.

Timed on the release 1.0 layout, the mode passed at once, with the
removal of ``rst_reg_n`` at ``u_reg_reset`` as its worst hold path
(+0.003 ns at the fast corner). The first reading of that report took the
capturing flop's late clock arrival (2.825 ns at the slow corner) against
the early mean that the input delay counts from (2.504 ns) for a branch
0.31 ns late, and a trial moved the multiplexer's ``clk_core`` input up
the tree by that much. Measured with mid arrivals, as sign-off's clock
check measures them, the branch had been 0.045 ns after the top's mean, and
the trial left the register port's flops 0.24 ns ahead of it and added 270
hold cells, so it was taken back. The branches meet as the tree builder
leaves them, and the flow's hold repair pads the reset pins' removal
paths.

1.2 Isolation enable kept as one net
------------------------------------

The netlist UPF of release 1.0 named the isolation register's output, and
not the enable that the clamps see, which the RTL gates with
``test_mode``. Read back against the netlist, no single net drove every
clamp: synthesis had merged the gate into a cell of sector 1's receive
buffer, so 51 of the 388 clamped outputs (that sector's ``rec_valid`` and
``rec_data``) had no enabling net of their own. Synthesis now keeps the
net ``isolate`` as one net from one gate (``sg13g2_nor2_1``), the netlist
UPF names it, and the read-back finds it by structure and holds all 388
clamps to it.

The new netlist moved the top's tree: its flops' mean arrival fell from
2.52 to 2.33 ns at the slow corner, and the sectors, balanced at the slow
corner, were clocked 0.10 to 0.14 ns ahead of the top's flops at the fast
one, where a sector's own insertion delay (0.67 against 1.52 ns) shrinks
more than the top's tree. Hold repair padded the paths out of the sectors:
3,472 hold cells, against 1,371 before. A trial put two or three clock
buffers in front of each sector pin at the fast corner: 2,293 hold cells,
and sign-off passed, but the sectors then stood up to 0.1 ns later, and
the chip-level timing of the hand-off model missed the scan inputs' hold
budget into the sectors by up to 0.044 ns; with one buffer a pin the
register port's inputs missed theirs in the scan modes by 0.022 ns. The
trial was taken back, and the release keeps the tree builder's balance
with the hold cells behind it.

1.3 Hand-off views
------------------

The netlist UPF names ``isolate`` (Section 1.2). Every value of every
table of both levels' timing models is now held to the routed netlist
timed with its SPEF at each corner (1,612 values of the top's model,
1,238 of the sector's, and those of a new test-mode model of the top).
A value may be optimistic by no more than the tolerance of the
specification's section on timing model accuracy (the timers' 0.010 ns plus
the model's interpolation error at the point read); a pessimistic value
costs the integrator only margin, which the chip-level timing of the
model against the integration notes' budgets bounds, so it is counted and
reported. Minimum periods and pulse widths are reported beside the open
timer's values and not held. The top's test-mode model (``scan_capture``
with ``scan_en`` free) serves the chip-level timing of the scan modes,
which before left the register port's 83 bits and the 22 scan outputs
untimed there.

1.4 SRAM models and mutants
---------------------------

Each SRAM macro kind has a simulation model of the project's own, named
in both sign-off configurations, that instantiates the kit's behavioral
core where the kit keeps it, adds a read fault that a run selects with
``+sram_fault``, and stops a run when MEN or BIST_MEN is high at the
clock edge next to a BIST_EN change. Sign-off's design and bench checks
accept it. The new bench run mbistfault gives four SRAMs, one of each
kind among them, a read fault and expects exactly their FAIL bits
(0x222200). The fault run catches the top's mutant 105 and the sector's
27, and the MEN check the sector's 92 and 106. The first release attempt
failed the mbistfault run in sign-off's gate-level simulation of the
sector, whose flattened netlist names the SRAMs with a prefix
(``u_u_code``), so only the echo SRAM's fault was injected. The model now
matches a name behind such a prefix (commit ``0c5d5d3``), and the release
run was started again from an empty ``build/``.

The MEN check found that ``rst_n`` stops an MBIST run at once, so every
macro's BIST_EN falls within one cycle of an access, against the rule of
the macros' datasheet (Operation Tables). The models report such a change
and do not judge it in the bench, and ``make test-sram-men-resets`` judges
it and fails on the frozen RTL. It is open.

1.5 Congestion map
------------------

The congestion maps are drawn from each level's saved global route
without the graphical interface: a router session exports the guides and
the gcell grid, and a script counts the wires on each gcell edge against
the free tracks and draws the map. The overflow it counts equals the
stage log's, layer by layer. The top's map takes about 3 seconds.

1.6 Bench checks left out
-------------------------

A test-mode phase of the resets run (for the top's mutant 25), exact
checks of the counts that the documents fix (the MBIST start 32 cycles
after the last record has left among them) and a sweep of the resets over
the tck cycles in which MBIST's DONE reaches the TAP were written on a
branch of their own. Merged, they made sign-off's bench build compile the
testbench's C++ for over 20 minutes, where it had taken about two, and the
bench check was stopped there, so they were taken out. The branch later
replaced the forked watchers that caused it with one module-level watcher
and reports the top's mutants 5, 25 and 100 caught, but that came after
the release run had started, and none of it is in release 1.1.

1.7 Release attempts
--------------------

Two earlier starts of the release run were stopped. The first failed the
mbistfault run in the sector's gate-level simulation (Section 1.4). The
second was spoiled by a second ``make`` of the top's layout started beside
it in the same ``build/``, so that two runs wrote the same stage files:
sign-off then read a netlist and a layout of different runs and failed
hold (-0.137 ns) and LVS. Neither result stands. The run recorded here
started from an empty ``build/`` with nothing else writing to it.

2. Release run
==============

``make signoff SIGNOFF_FLAGS=--record`` printed the lines below.

.. code-block:: text

   PASS  corr_sector-signoff  (662 s)
   PASS  corr_top-signoff  (1405 s)
   PASS  corr_top-route-report  (5 s)
   PASS  corr_top-views  (8 s)
   FAIL  test-scan-shift  (1 s)
   PASS  test-xprop  (1 s)
   PASS  test-gate-mbist  (14 s)
   PASS  test-gate-power  (24 s)
   PASS  test-gate-resets  (33 s)
   PASS  test-gate-resets-random  (1303 s)
   PASS  netlist-cases  (21 s)
   FAIL  flat-timing  (0 s)
   FAIL  layout-figures  (1 s)
   PASS  handoff-check  (343 s)
   PASS  case-handoff  (149 s)
   signoff: 12 passed, 3 failed

The scan shift run stopped at once: the SRAM models' MEN check found MEN
high next to a BIST_EN change at echo SRAM 3, because the chains drive
the macro pins with shifted data, where the rule has no meaning. Commit
``5c0b214`` switches the check off in the scan runs, and the scan shift
run then passed on r35's netlists and chain tables (22 chains, ratio
1.053, ``cor_pwr_req`` high at all 6,345 edges). Flat timing and the
layout figures failed on two real findings, which stay open (Section 3).
The flat sessions had been run once by hand in the same clone after both
levels' sign-off had finished and before ``make signoff`` reached them,
so its flat-timing step read their results (0 s); nothing else wrote to
``build/`` beside ``make signoff``.

The two release runs ended as follows. Each took about ten minutes,
because a release run leaves the kit's extra DRC rules out above 10,000
cells; the whole runs of ``make signoff`` ran them.

.. code-block:: text

   SIGNOFF PASS corr_sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

The sector's layout is that of release 1.0 (its routed DEF has the same
checksum), so its figures equal r33's but for the mutants and coverage,
which the new bench run raised. The top's layout changed with its
netlist. ``--record`` wrote the top's moved figures into
``runs/signoff.csv``: setup and hold slack, cell area, synthesized cells,
power, wire length, and the timed and excepted endpoints, which
``scan_capture`` added.

.. table:: Table 1. Main figures of r33 and r35

   ============================== ================ ================
   Figure                         r33              r35
   ============================== ================ ================
   Top setup, hold (ns)           +0.260, +0.048   +0.240, +0.024
   Top scan_capture setup, hold   not timed        +3.192, +0.024
   (ns)
   Worst removal of a reset pin   +0.003 (timed    +0.042
   in scan_capture, fast (ns)     on r33's layout)
   Sector setup, hold (ns)        +0.958, +0.039   +0.958, +0.039
   Top IR drop VDD, VDD_COR, VSS  0.535, 0.230,    0.420, 0.230,
   (%)                            0.570            0.545
   Top cells, synthesized and     16,488, 24,312   16,435, 26,208
   placed
   Top hold cells                 1,392            3,472
   Top global-route overflow      1,075            477
   Top mutants, control (%)       90.0, 70.0       90.0, 75.0
   Sector mutants, control (%)    96.7, 75.0       100, 85.0
   Top coverage, lines, branches  98.4, 94.5       98.6, 94.6
   (%)
   Sector coverage, lines,        99.3, 97.0       99.6, 97.5
   branches (%)
   Hand-off read-back items       158              212
   ============================== ================ ================

Flat timing of both routed levels met setup and hold in every mode at
the slow and fast corners but one: in ``scan_capture`` at the fast corner
the removal of ``rst_n`` at the core reset synchronizer misses by 0.023 ns
(two endpoints, -0.045 ns in all). The flat run counts the pin's change
from the whole block's mean clock arrival, which stood 0.069 ns before
the top's own mean at the fast corner. The top's constraints give the
other inputs on ``clk_core`` that offset in their hold budget, but give
the reset pins in capture a budget of 0 against the top's own mean, so
the top's run passed them at +0.042 ns and the flow did not pad them.
Taking the reset pins' budget like the other inputs' changes the layout
and is left to the next build.

.. code-block:: text

   scan_capture  fast    3.547      0.000      -0.023    -0.045    21.693       0.166       3.562      0.024
   FAIL  flat_hold/scan_capture/fast        WNS -0.023 ns, TNS -0.045 ns, at least 0

The layout figures put the whole block's placed area at 63.0% of the die
outside the keep-out (3.995 of 6.337 mm2), over the 63% that the
specification's outline rule gives and the figures script holds. Release
1.0 stood at 62.9%; the 2,080 hold cells added since (Section 1.2) take
it over.

.. code-block:: text

   Whole block  3.995         6.337       63.0         --
   FAIL  die_utilization                    63.0 % of the die outside the keep-out, at most 63 %

In the scan modes the ``clk_reg`` flops behind the test clock
multiplexer arrive at 2.553 ns at the slow corner, the block's mean, and
at 1.122 ns at the fast corner, 0.026 ns before it. The hand-off
read-back passed all 212 items: the largest optimistic difference of a
model value is 0.0089 ns (the top's test model, a scan output's early
delay at the slow corner, against 0.0109 ns allowed), the largest
pessimistic one 0.0335 ns (the sector's ``cfg_req`` hold, slow), and the
chip-level timing of the top's models leaves +0.020 ns of hold and
+0.564 ns of setup in the worst mode and corner. The excerpts of the
sign-off, flat-timing, figures and hand-off reports are in
``excerpts/``.

3. Open after this run
======================

The flat hold miss in ``scan_capture`` and the placed area over the
outline rule are open. So are the MEN rule broken when ``rst_n`` stops an
MBIST run, and the bench checks of Section 1.6.

4. Not checked
==============

The change of ``scan_en`` between shift and capture is timed in neither
scan mode. The timing models' minimum periods and pulse widths are
reported beside the open timer's and not held. The SRAM models judge the
MEN rule only at clock edges in zero-delay simulation; a BIST_EN change
between edges, which only a reset makes, is reported and not judged, except
in ``make test-sram-men-resets``, which fails on the frozen RTL. The
strict antenna deck of release 1.0 was not run on this layout.
