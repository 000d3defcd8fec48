===========================================
r19 to r23: the top routed clean, RTL freeze
===========================================

These runs took up the misses of r18's sign-off, then the two findings of
the review of the echo buffer's RTL, and ended with the RTL frozen.

1. Runs
=======

r19
   Six top scan chains instead of seven (752 or 753 flops against the
   sectors' 791 or 792, ratio 1.053), a buffer on every output port that
   the mode's constants tie off, the Metal5 rails' offset counted from the
   core, and TopVia1 cuts drawn along the south VDD bar. Global route:
   overflow 378, setup +0.514 ns, hold +0.041 ns. Detailed routing left 4
   markers of the kind seen in r18 and was stopped.

r20
   Metal3 tracks offset by half a pitch, as the sector has had since r16.
   The signal nets then routed with no marker, but the drawn single TopVia1
   cuts broke the Metal5 minimum-cut rule (MINIMUMCUT 2 on wires over 1.4
   um) at all 1,023 cuts, and the router flagged cut spacing at 980 of
   them. Two-cut arrays, tried on the routed database, were still flagged
   for cut spacing at every array (4,092 markers), so the drawn cuts were
   taken out. The rerun (r20 in the table) routed with no marker.

r21
   The streamer goes before the sector's write on one echo SRAM (review
   finding DR-27). No router marker and no antenna violation; whole
   sign-off run, recorded in ``signoff.csv`` (below).

r22
   Loads that the scan stitch joined ahead of an input port's buffer move
   behind it (scan_in[17]), and the bench's power run ends with an MBIST
   run. Whole sign-off runs of the sector and the top (below).

2. Sign-off of r21
==================

On commit ``db11a06`` (flow of ``47baa64``), the top's whole run ended FAIL
with 21 checks passed. Every failing check but two was a stale pending row:
routing, antenna, IR, DRC, LVS, slack and record all passed, so their
rows were removed. The two real misses:

- Electrical: the port ``scan_in[17]`` met the first flop of a chain ahead
  of its port buffer. Fixed in r22.
- Levels: the sector's report was older than the package change of r19
  (six top chains), so the sector is run again in r22.

Sign-off's mutants check passed, but it ran the false-failure mutant of an
echo SRAM's March engine only in the power run, which started no MBIST;
in r18 the MBIST run had caught it. The power run now ends with an MBIST
run, and a copy of the echo buffer that flips that SRAM's FAIL bit fails
it.

3. Sign-off of r22
==================

On commit ``1b7cae9`` the sector and the top were run whole through
sign-off (lines in ``excerpts/r22_corr_sector_signoff.txt`` and
``excerpts/r22_corr_top_signoff.txt``).

- Sector: 27 checks passed. It failed on its stale size row and on its
  record: the bench's flood end moved from 487,185 to 500,520 ns (2.7%,
  over the 2% of the record check), since dumps now wait for the streamer.
- Top: 28 checks passed, among them slack (setup +0.344 ns, hold +0.035
  ns), electrical, routing, antenna, IR, DRC and LVS. It failed on its
  stale size row and on its record: the power moved from 91.204 to 88.708
  mW (2.7%) between r21 and r22. Its levels check stays open on the
  sector's FAIL.
- Both levels were then run whole once more with ``--record``; the top
  passed every check but its stale size row. Those rows were not kept,
  because the next section took the arbitration change back.

The project's own scripts on the same netlists (excerpts
``r22_flat_timing.txt`` and ``r22_layout_figures.txt``): scan shift,
four-state, MBIST and power runs pass; the whole-block figures pass (22
chains of 752 to 792 flops, ratio 1.053; IR summed and scaled by 1.25:
VDD 0.467%, VDD_COR 0.334%, VSS 0.900%; 57.7% of the die outside the
keep-out placed). Flat timing misses on port budgets alone: hold -0.196 ns
at slow and -0.089 ns at fast on the ``ph<s>_ready`` outputs, and setup
-0.003 ns from ``echo_ready`` into the streamer's queue. Each port budget
counts from the mean clock arrival of all flops; timed flat, the sectors'
flops (about 2.9 ns at slow) raise that mean above the top's ingress
flops (2.2 ns), and the flat skew of ``clk_core`` is 0.634 ns against
0.289 ns at the top alone. Each level meets its own timing. Balancing the
top's tree against the sectors' flops is not done.

4. r23: the arbitration change taken back
=========================================

A CI trial of a clean checkout of ``b0e6fb9`` failed one step of 24, the
latency check: with the streamer ahead of the record write, a sector's dump
waited for the streamer to pass the whole SRAM, and photons of the next
frame took 70 to 109 edges to their accumulator write against the bound of
7 (sector 0, pixels 10 to 13). The check passed on every commit before
``db11a06`` and failed from it on, so the change was taken back
(``83279e1``), and the port's half rate while a dump follows the streamer
through one SRAM is stated in both specifications instead (DR-27 open).
The RTL is frozen at ``83279e1``. The bench's figures return to those of
r18, so the sector's recorded row of r16 stands.

The layout was rebuilt on the frozen RTL (global route: overflow 350,
setup +0.388 ns, hold +0.072 ns after repair; detailed route with no
marker) and both levels were run whole through sign-off (excerpts
``r23_corr_sector_signoff.txt`` and ``r23_corr_top_signoff.txt``; the top
with ``--record``).

- Sector: 28 checks passed, record included; only the stale size row
  fails.
- Top: 25 checks passed. Besides the stale size row and the open levels
  row, three checks fail that passed on r22's layout: hold in scan_shift
  alone (-0.048 ns at slow, -0.034 at typ, -0.022 at fast, from
  ``reg_addr[1]`` to the register port's held address, 31 to 37 ends of
  9,956), electrical (``scan_in[17]`` again meets a chain's first flop
  ahead of its port buffer, though the placement moves such loads behind
  the buffers; not analysed) and DRC (one M1.e fault at (2818.87, 1509.27)
  um, at the east edge of an upper echo SRAM). Setup is +0.442 ns. The
  mutants check caught the March engine's fail mutant in the power run
  (top 90.0% and 70.0%).
- Own scripts: scan shift, four-state, MBIST and power runs pass; the
  whole-block figures pass (IR scaled by 1.25: VDD 0.474%, VDD_COR 0.332%,
  VSS 0.925%; chains 752 to 792, ratio 1.053; 57.8% placed). Flat timing
  meets setup in every mode and misses hold by 0.018 ns at fast in func
  and mbist and by 0.020 ns in scan_shift, across the sector edges
  (excerpts ``r23_flat_timing.txt`` and ``r23_layout_figures.txt``).

These three misses stand open in ``signoff/pending``; no further layout
run was made before landing.

