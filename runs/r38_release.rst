=========================
r38: release run of 1.1
=========================

This run built release 1.1 again, from a clean checkout of commit
``9d91a94`` with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record``,
then the sign-off command with ``--release`` at each level. Release run
r37 signed off both levels, but the project's hand-off read-back failed
on three register port inputs. Section 1 gives the cause and the fix,
with trial r38a, and Section 2 the release run, which passed every step.
Section 3 covers the work after the release: a change to the March
engines for the MEN rule under reset, run r39 on it, whose top missed
setup, trials r40a to r40f on the top's flow, run r41 of the main line,
which misses only the outline rule, and trials r42a and r42b on the
flow's parasitics.

1. Register port hold at chip level
===================================

1.1 Cause
---------

In r37 the chip-level timing of the top's test-mode model missed the
delivered hold budget of ``reg_wdata[13]``, ``reg_wdata[27]`` and
``reg_wdata[10]`` in both scan modes at the fast corner, by 0.0089,
0.0068 and 0.0017 ns. In those modes the register port's flops take
``clk_core`` through the test clock multiplexer.

The top's last hold repair works on global-route estimates at the fast
corner, in every mode, with 0.02 ns of margin. On r37's final global
route, laid out again with identical results, that session's timing of
``scan_capture`` put the hold slack of
each of the 51 register port and ``echo_ready`` inputs 0.101 to 0.154 ns
(0.140 ns on average) above the chip-level slack of r37's read-back:
``reg_wdata[13]`` had +0.1230 ns there against -0.0089 ns at chip level.
The repair therefore saw nothing to pad on these inputs. Sign-off's own
timing of r37 in ``scan_capture`` at the fast corner gave ``reg_wdata[13]``
+0.0285 ns, counting the budget from
the early clock arrival at its reference flop
(``g_slot[3].u_ingress.queue_data[1][18]``, 1.1275 ns), while the
delivered constraints, written on the routed layout, name another
reference flop (``u_echo.u_streamer.fifo_data[4][48]``). Section 1.5 of
run r37's record put the miss down to the top's own constraints counting
from the mean arrival. Sign-off's hold report shows that they count from
a reference flop's early arrival as well, so that explanation was
incomplete.

1.2 Fix
-------

The top's constraints now take an optional ``reg_hold_margin`` off the
minimum input delay of the register port's inputs where ``clk_reg`` runs
on ``clk_core`` through the multiplexer. The fast hold session on the
global routes sets it to 0.15 ns, which covers the largest difference
above with the session's own margin on top (commit ``9d91a94``).
Sign-off, flat timing and the delivered constraints set none, so the
budgets that they time are unchanged.

A first version of the change named the variable ``input_hold_margin``
in the session and in the constraints alike. The constraints are read at
global scope, so their default of 0 overwrote the session's value and the
layout came out unchanged. The names now differ.

1.3 Trial r38a
--------------

Trial r38a laid out r37's netlists with the fix and ran sign-off's
placement, parasitics, slack, clocks and electrical checks, the hand-off
read-back, flat timing and the layout figures on them. The fast hold
session on the global routes found 68 endpoints under its margin (16 in
r37) and left 1,339 hold cells in the top (1,391). Table 1 compares it
with r37.

.. table:: Table 1. Figures of r37 and trial r38a

   ============================== ================ ================
   Figure                         r37              r38a
   ============================== ================ ================
   Top setup, hold (ns)           +0.346, +0.012   +0.207, +0.047
   Flat hold, every mode (ns)     +0.030           +0.072
   Chip-level hold, fast (ns)     -0.0089          +0.0243
   Hand-off read-back items       210 of 218       212 of 212
   Top hold cells                 1,391            1,339
   Top cell area (um2)            460,589          460,614
   Whole block placed (%)         62.9             62.9
   ============================== ================ ================

The worst chip-level hold slack at the fast corner is now at ``rst_reg_n``
in ``scan_capture`` (+0.0243 ns); the register port's inputs are no longer
among the worst. Setup at the slow corner fell from +0.346 to +0.207 ns,
now on the path from ``u_reg_port.access_wdata[0]`` to
``u_reg_block.wrap_bound[2]``. The margin pads no path between flops, but
the layout after the changed hold session differs throughout.

2. Release run r38
==================

``make signoff SIGNOFF_FLAGS=--record`` printed the lines below.

.. code-block:: text

   PASS  corr_sector-signoff  (511 s)
   PASS  corr_top-signoff  (1493 s)
   PASS  corr_top-route-report  (6 s)
   PASS  corr_top-views  (7 s)
   PASS  test-scan-shift  (1 s)
   PASS  test-xprop  (1 s)
   PASS  test-gate-mbist  (15 s)
   PASS  test-gate-power  (21 s)
   PASS  test-gate-resets  (43 s)
   PASS  test-gate-resets-random  (2472 s)
   PASS  netlist-cases  (20 s)
   PASS  flat-timing  (22 s)
   PASS  layout-figures  (1 s)
   PASS  handoff-check  (344 s)
   PASS  case-handoff  (144 s)
   signoff: 15 passed, 0 failed

The two release runs, started after ``make signoff`` had ended, gave:

.. code-block:: text

   SIGNOFF PASS corr_sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

The sector's layout is that of r35 and r37, so its figures are theirs.
The top's figures repeat those of trial r38a, which laid out the same
netlists with the same flow. ``--record`` wrote the top's moved figures
into ``runs/signoff.csv``. The whole run took 85 minutes, and the two
release runs 18.

.. table:: Table 2. Main figures of r37 and r38

   ============================== ================ ================
   Figure                         r37              r38
   ============================== ================ ================
   Top setup, hold (ns)           +0.346, +0.012   +0.207, +0.047
   Top scan_capture setup, hold   +3.208, +0.012   +3.196, +0.047
   (ns)
   Flat setup, hold, every mode   +0.346, +0.030   +0.206, +0.072
   (ns)
   Sector setup, hold (ns)        +0.958, +0.039   +0.958, +0.039
   Top IR drop VDD, VDD_COR, VSS  0.417, 0.230,    0.416, 0.230,
   (%)                            0.544            0.543
   Top hold cells (delay cells)   1,391 (535)      1,339 (578)
   Top cell area (um2)            460,589          460,614
   Whole block placed (%)         62.9             62.9
   Top global-route overflow      393              431
   Top mutants, control (%)       96.7, 80.0       96.7, 80.0
   Sector mutants, control (%)    100, 85.0        100, 85.0
   Chip-level hold, fast (ns)     -0.0089          +0.0243
   Hand-off read-back items       210 of 218       212 of 212
   ============================== ================ ================

Flat timing met setup and hold in every mode at the slow and fast
corners, with +0.176 ns of hold on the paths across the sector edges. In
the scan modes the ``clk_reg`` flops behind the test clock multiplexer
arrive at 2.492 ns at the slow corner, 0.005 ns before the block's mean
(2.497 ns), and at 1.086 ns at the fast corner, 0.027 ns before it
(1.113 ns). The static drop, summed over the levels at 1.25 times the
workload's power, is 0.520% on VDD, 0.336% on VDD_COR and 0.727% on VSS.

The hand-off read-back passed all 212 items. The chip-level timing of the
top's models met every delivered budget in every mode and corner; the
worst hold slack at the fast corner is +0.0243 ns at ``rst_reg_n`` in
``scan_capture``, then +0.0364 ns at ``scan_in[20]`` in ``scan_shift``.
Every optimistic model value lies within its tolerance, the largest
being 0.0090 ns (the test model's earliest fall of ``scan_out[9]`` at the
slow corner, against 0.0110 ns allowed). On the pessimistic side, which is
not held, the largest differences are 0.0335 ns at the sector's
``cfg_req`` hold, as in r37, and 0.0291 ns at the top's ``reg_req`` hold,
whose path now carries the added padding (0.0083 ns at most in r37).

``make readme-picture congestion-pictures`` redrew the top's layout
picture and congestion map from r38's layout; the sector's are unchanged.
The excerpts of the sign-off, flat-timing, figures and hand-off reports
are in ``excerpts/r38_*.txt``. A CI run of commit ``9d91a94`` from a clean
clone with an empty HOME passed 27 of 27 steps in 27 minutes, beside the
release run.

3. After the release
====================

3.1 BIST_EN under reset
-----------------------

``make test-sram-men-resets`` fails on the RTL of release 1.0: a reset
that aborts an MBIST run clears each March engine's ``BIST_EN`` together
with MEN between clock edges, against the Operation Tables of the SRAM
datasheet. The synchronous clear of commit ``a92c221`` passed that test
but failed sign-off's gate-level simulation of the sector from random
start state 2 in release attempt r36, and was taken back (run r37's
record, Section 2).

Sign-off's simulation sources of r36 were built again outside sign-off,
with a monitor of the power sequencer and sector 3 bound in, and run from
start state 2:

.. code-block:: text

   [0.000]   u_power_seq core_rst_n=0 clock_enable=1 sector_rst_n=1101
   [3.333]   u_sector3 clk=1 rst_n=1 bist_en=00011 go=1 bist_men=1 phase=0
   [3.333]   u_power_seq core_rst_n=0 clock_enable=0 sector_rst_n=0000
   [769.923] u_sector3 rst_n=0 bist_en=01100 go=0 bist_men=0
   [770000]  %Error: corr_sram_port.sv:222 ... u_sram2 port A: MEN or BIST_MEN high in the cycle before BIST_EN went to 1

From that start state ``core_rst_n`` starts at 0, so the fall of ``rst_n``
at 1 ns gives it no edge, and the sequencer's clock enable and sector 3's
reset keep their random 1 until the first ``clk_core`` edge at 3.333 ns.
Sector 3 takes that one edge out of reset, with its MBIST go and an
engine's BIST_MEN at a random 1, and its clock then stops with the reset
held until power-up at 769.9 ns. With the asynchronous clear of release
1.0 the reset undid the rise of ``BIST_EN`` at once, so the model saw no
change at an edge. With the synchronous clear, ``BIST_EN`` stayed high
while the clock stood, and the model judged its rise at the next edge
against the edge at 3.333 ns. The comment of ``a92c221``, that every clock
reaching the engine runs while its reset is held, was wrong: the
sequencer stops the sector clocks while their reset is held.

Commit ``dca70a3`` keeps the sequencer's register (now ``bist_on``) with
its asynchronous clear and adds a second one, ``bist_held``, which follows
it one edge later, falls with it in CLOSE and is cleared only at a clock
edge in reset. ``BIST_EN`` is their OR. In a run without a reset it is
the signal of release 1.0. A reset after OPEN holds ``BIST_EN`` to the
first edge in reset, and a reset in OPEN, before any access, clears it at
once. Each engine gains one flop. The case that the MEN check must fail
keyed on the renamed line and now keys on the step into OPEN (commit
``3dad80c``), and ``test-sram-men-resets`` is a CI step again.

On a sector laid out from the changed RTL, sign-off's design, rtl, bench
and gatesim checks passed at ``corr_sector`` (gate-level 24 of 24), the
final netlist's workload run passed from start states 1 to 26
(``a92c221`` failed 2 and 11), and ``make ci`` passed 28 of 28 steps. The
change adds a mutant at the new OR, which is caught, so the top's
survivors 103 and 106 are numbered 104 and 107 on the changed RTL.

The same probe found that from two-state random starts the RTL's own
immediate assertions fail at 3.333 ns in 9 of 39 workload seeds (in
``corr_accumulator.sv``, ``corr_sector.sv`` and ``corr_code.sv``), at the
edge that a sector takes before its reset. ``test-resets-random`` runs
seeds 1 to 4, which miss it, and sign-off's gate-level build compiles no
assertions.

3.2 Run r39
-----------

r39 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``383a7b2`` (r38's flow and the change above). The sector passed
all 28 checks (setup +0.971 ns, hold +0.032 ns, 19,715 cells placed,
mutants 100% and 85.0%, gate-level 24 of 24). The top failed ``slack``
alone, on two receive buffer endpoints at the slow corner:

.. code-block:: text

   FAIL  slack        111 of 114 items passed, 145 s
         fail setup/func/slow_1p08V_125C: -0.17549 ns (at least 0), u_reg_block.echo_read$_DFF_PN0_/Q to u_echo.g_rx[0].u_rx.out_data[5]$_DFFE_PN0P_/D; 2 of 9980 endpoints miss, by 0.2656 ns in all

On that path an ``sg13g2_a21oi_2`` drives 670 um of wire to the next gate
(142 fF, 0.98 ns of slew). The flow's own routed timing gave the path
+0.098 ns: its extraction put 130 fF on that net, and sign-off's put 6.5
to 10% more on every net of the path. r37a had shown the same path
kind, 0.29 ns apart between the two.

The project's scan shift, four-state, final-netlist MBIST, power and
resets runs, the resets run from two random starts and the netlist cases
passed on r39's netlists. Flat timing failed with the same setup miss
(-0.177 ns), the layout figures put the whole block at 63.1% placed, over
the 63% rule, with the sector's cell area 355,123 um2 against 352,914,
and the hand-off read-back failed on the test model's earliest
``scan_out[0..3]`` falls (up to 0.0148 ns late against 0.0110 ns allowed)
and on chip-level hold at ``scan_in[18]`` and ``scan_in[6]`` in ``func`` at
the fast corner (-0.0496 and -0.0062 ns).

3.3 Trials r40a to r40f
-----------------------

Each trial laid out the top on r39's netlists and sector with one more
flow change and ran sign-off's placement, parasitics, slack, clocks and
electrical checks and the hand-off read-back on it; r40e and r40f also
ran flat timing and the layout figures. Table 3 gives the results.

.. table:: Table 3. Trials on the top of r39

   ====== =============================================== ================ =================================================
   Trial  Change added                                    Setup, hold (ns) Result
   ====== =============================================== ================ =================================================
   r40a   0.3 ns of setup margin in the repair on the     +0.249, -0.008   removal miss at ``rst_reg_n`` in capture; a
          first global route                                               sector output pin at 303.6 fF (limit 300); hand-
                                                                           off: test model's early ``scan_out[0..3]`` falls
                                                                           up to 0.0147 ns late (0.0109 allowed), chip-
                                                                           level hold -0.044 ns at ``scan_in[18]``
   r40b   15% of capacitance and slew margin in that      +0.019, +0.008   sign-off's checks pass; hand-off: early
          repair; ``rst_reg_n`` in capture padded with                     ``scan_out[0..3]`` falls up to 0.0156 ns late
          the register port
   r40c   a buffer beside each sector scan output pin     +0.514, +0.015   a top chain's output gate at 318.7 fF (limit
          (from ``9716179``)                                               300) in the scan modes; the read-back was
                                                                           stopped before its end
   r40d   nets over 1,000 um buffered in that repair      +0.518, +0.039   sign-off's checks pass; hand-off: chip-level
                                                                           hold -0.023 ns at ``scan_in[1]`` and ``[2]``
   r40e   scan data inputs padded by 0.10 ns in the       +0.295, +0.048   sign-off's checks and the hand-off read-back
          fast hold session                                                pass (212 of 212); flat hold +0.040 ns; 63.1%
                                                                           of the die placed, over the 63% rule
   r40f   r40e with an ``sg13g2_and2_2`` as the top       +0.249, +0.015   sign-off's checks and the hand-off read-back
          chains' output gate in place of the buffering                    pass; top cell area 468,800 um2, 63.1% of the
          of nets over 1,000 um                                            die placed
   ====== =============================================== ================ =================================================

A first version of r40a buffered every net over 400 um instead. The
repair found 1,215 such nets and added 2,528 buffers, and buffers that
close together lengthen the wire delay, so it was dropped. The
output gate of r40c drove 1,227 um of wire, which the flow's extraction
put at 186 fF and sign-off's at 319 fF. In r40e the top's cell area is
464,530 um2 against r38's 460,614 and r39's 464,448, and each sector's
355,123 um2 against 352,914, so the whole block is 63.1% placed, as in
r39. r40f met the scan output gate's limit with a stronger gate instead
and placed 63.1% as well, with more top cell area. The flow of r40e is on
the main line (commit ``5d82cca``); the area that it needs is open.

3.4 Run r41 of the main line
----------------------------

r41 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``194c170`` (the BIST_EN change and the flow of r40e) and then the
release runs. It passed 14 of 15 steps:

.. code-block:: text

   PASS  corr_sector-signoff  (464 s)
   PASS  corr_top-signoff  (1139 s)
   PASS  corr_top-route-report  (5 s)
   PASS  corr_top-views  (7 s)
   PASS  test-scan-shift  (1 s)
   PASS  test-xprop  (1 s)
   PASS  test-gate-mbist  (14 s)
   PASS  test-gate-power  (20 s)
   PASS  test-gate-resets  (44 s)
   PASS  test-gate-resets-random  (1814 s)
   PASS  netlist-cases  (19 s)
   PASS  flat-timing  (18 s)
   FAIL  layout-figures  (1 s)
   PASS  handoff-check  (321 s)
   PASS  case-handoff  (113 s)

Both levels end in SIGNOFF PASS in the whole run (sector setup +0.971 ns,
hold +0.032 ns; top +0.295 ns and +0.048 ns, 464,526 um2, overflow 378),
with mutants at 100% and 85.0% in the sector and 96.7% and 80.0% at the
top, whose survivors are now 19, 99, 102, 104 and 107. Flat timing met
every mode (setup +0.298 ns, hold +0.040 ns), and the hand-off read-back
passed 212 of 212 (chip-level hold +0.0269 ns at ``tms``, the test
model's earliest scan output fall 0.0092 ns late against 0.0121 ns
allowed). The layout figures failed the outline rule alone:

.. code-block:: text

   FAIL  die_utilization                    63.1 % of the die outside the keep-out, at most 63 %
   PASS  ir_drop/VDD                        0.620 % at 1.25 times the workload's power, at most 2.0 %

The release runs that followed gave SIGNOFF PASS at both levels (29 and
31 checks). The main line is therefore signed off at both levels with the
BIST_EN change, and only the outline rule keeps it from a release: the
whole block needs 3.996 mm2 where the rule allows 3.992 mm2 (63% of
6.337 mm2), each sector 0.790 mm2 against r38's 0.787 and the top 0.837
against 0.833.

3.5 The flow's parasitics against sign-off's
--------------------------------------------

Sign-off's parasitics script for r38 extracts the top with the kit's
pattern rules, sets 20 ohm a cut on Via1 to Via4, 4.0 ohm on TopVia1 and
2.2 ohm on TopVia2, and writes each corner's SPEF with a capacitance unit
of 1.12 pF at the slow corner, 1 pF at the typical one and 0.88 pF at the
fast one. The flow estimates with the platform's layer values, whose vias
have a tenth of that resistance, and extracts with the platform's rules
at one scale for every corner. This accounts for the flow's optimism at
the slow corner in Sections 3.2 and 3.3.

Trials r42a and r42b took sign-off's via resistances and corner scale
into the flow's estimates (in the session's layer and wire values) and
dropped the setup, capacitance and slew margins and the buffering of long
nets of r40a to r40d, with the top chains' output gate of r40f. Both
levels were laid out again.

.. table:: Table 4. Trials with sign-off's via resistance and corner scale

   ====== ============================== ================ ===========================================
   Trial  Register port and scan          Top setup, hold  Result
          input padding (ns)              (ns)
   ====== ============================== ================ ===========================================
   r42a   0.15 and 0.10                  +0.546, +0.064   sign-off's checks and the hand-off read-back
                                                          pass (chip-level hold +0.044 ns); 1,767 hold
                                                          cells, top cell area 473,040 um2, 63.2% of
                                                          the die placed
   r42b   0.05 and 0.03                  +0.542, +0.016   as r42a, 1,798 hold cells, 63.2% placed
   ====== ============================== ================ ===========================================

The sector met setup by 0.874 ns and hold by 0.024 ns with 355,570 um2.
With the fast corner's smaller capacitance the top's hold repair pads more
paths, and the hold margins, set against the old estimates, now leave
slack over. The change is not on the main line; it is the start of the
area work that the outline rule needs.

4. Open
=======

* Release 1.1 is r38 and holds the RTL of release 1.0, so its March
  engines still drop ``BIST_EN`` within a cycle of an access when a reset
  aborts an MBIST run. The change of Section 3.1 is on the main line after
  the release. The main line with it is signed off at both levels in run
  r41, but places 63.1% of the die outside the keep-out, over the 63%
  rule; the sector's cell area grew by 2,209 um2 in r39 for five more
  flops, and the top's by 3,900 um2 with the margins of r40.
* The flow's estimates and extraction take a tenth of sign-off's via
  resistance and no corner scale of capacitance (Section 3.5), so at the
  slow corner they put 6.5 to 10% less capacitance on the top's nets and
  up to 40% less on a long net. The main line's margins of r40b and r40d
  allow for it at an area cost; taking sign-off's values into the
  estimates (r42a, r42b) met timing with more hold cells.
* The global-route estimate of the fast hold session put the register
  port's inputs 0.10 to 0.15 ns later than chip-level timing did
  (Section 1.1); the margin covers the difference, whose cause is not
  shown.
* From two-state random starts the RTL's own assertions fail in 9 of 39
  workload seeds at the edge that a sector takes before its reset
  (Section 3.1); the project's random-start runs use seeds that miss it.
* The sectors are clocked 0.10 to 0.14 ns ahead of the top's flops at the
  fast corner; hold repair pads the paths out of them.
* The test-mode model's earliest scan output falls are late against the
  routed timing by up to 0.0090 ns at the slow corner in r38, within the
  tolerance, and by up to 0.0156 ns on the changed sector without the
  scan output buffers (r40b).
