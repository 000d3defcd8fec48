==============================================
r18: the echo column reworked, the top routed
==============================================

The top of r17 did not route: global routing overflowed by 76,407 tracks,
worst in the echo column, and detailed routing left 106,079 markers. This
run reworked the echo column in the RTL, then took the top's flow through
several global routes, each judged on its overflow, its worst paths and its
congestion map before the next, and routed and signed off the last one.
Every figure here is from the top alone, on the sector views of r16.

1. RTL
======

Three changes to the echo buffer (commit ``bfebca9``):

- The receive buffers, the SRAM writes and the read path keep only the 42
  information bits of a record. The pixel, sector and zero fields are built
  again from the address that was read.
- The 1,024 unread flags became per-sector written places and pending bits
  (specification, Echo buffer), with assertions on pixel order and on the
  places, seen to fire on a count mutated by two.
- One read path is shared by the four SRAMs: a launch register where the
  grant is decided, an SRAM input register beside each macro, a pin
  register at DOUT, a pair merge beside each pair and a word register at
  the top of the column. The streamer's output queue grew from six to
  seven entries, and a register read answers one edge later.

The top's synthesis fell from 23,984 to 16,454 cells. The ten bench runs
pass, and sign-off's function, coverage and mutants checks pass on the new
RTL (coverage and mutants figures below).

2. Global routes
================

Each row is one global route of the top at the slow corner (setup) and the
fast corner (hold), before detailed routing.

===== ======================================== ======== ======== ======== ============
Step  Change                                   Overflow Setup    Hold     Hold cells
                                                        (ns)     (ns)
===== ======================================== ======== ======== ======== ============
a     RTL above, pin regions as fences           5,432   -0.606   -0.140  --
b     regions lifted after global placement,       631   +0.531   +0.024  1,986
      setup repaired on a first global route,
      hold at the fast corner on the routes
c     lowest row dropped, south pins clear of      860   -2.185   -0.033  4,748
      the Metal4 stripes, wider channel VDD
      straps
d     clock trunks on Metal4 to TopMetal1          449   +0.408   +0.066  488
e     core one row above the die edge              497   +0.316   +0.058  1,969
===== ======================================== ======== ======== ======== ============

a. Overflow sat in the column: 2,017 in the upper pair's vertical capacity,
   1,214 horizontal over the lower pair. Cells in the 20 um strip west of
   the column (99 tree leaf buffers, 177 fanout and 138 slew buffers, 112
   hold cells) and in the 17 um gap between the SRAM pairs served
   registers in the channel, so their nets crossed the macros on Metal5,
   the only horizontal layer over them. The fence regions kept them out of
   the channel. The worst path ran from the pair merge to the word register
   through unbuffered wires of 0.26 pF.

b. The regions now shape only the global placement. The column's
   congestion map went dark; what is left lies at the north ends of the
   channels between the sectors. Setup repair on a first global route
   buffered the long wires.

c. Hold before repair fell to -0.279 ns, and the repair padded 297 ends
   with 4,518 buffers, which broke setup. The receive buffers' clocks, timed
   on the global routes, came 0.35 ns later than on the placement: the
   trunk stages of the tree doubled their delay (for example 0.139 to
   0.271 ns through one buf_16 stage) on the lower layers.

d. With the trunks held to the upper layers, hold before repair was +0.038
   ns and 488 hold cells sufficed.

e. Dropping the lowest row had left 219 Metal4 stripe ends outside the die;
   the core now starts one row up. Detailed routing then left 2 markers
   (below).

3. Sign-off of step e
=====================

The whole sign-off run on step e (commit ``7f0c7e4`` with the core change
of step e, uncommitted when it ran) ended FAIL with 20 checks passed. Its
lines are kept in ``excerpts/r18_corr_top_signoff.txt``.

- Passed: slack (setup +0.273 ns, hold +0.049 ns over every mode and
  corner), antenna, LVS and the gate-level runs; the pending rows of
  antenna, slack and LVS were therefore stale and failed as such.
- Routing and DRC: 2 Metal2 spacing markers at (2819.04, 780.14) and
  (2819.04, 1392.10) um, where the stubs into a bit's mask pin (tied high)
  and its DOUT pin, 0.25 um apart on the echo SRAMs' edge, came too close.
  The router cycled over them without end.
- Structure: the twelve zero bits of ``echo_data`` are now constant
  outputs and were not yet listed.
- Electrical: the sectors' 16 scan outputs, tied off in func through the
  clamp, had no port buffer.
- IR: VDD 1.27 %, worse than r17. The channel straps carried VDD to the
  south strip's edge within 2 mV, but the whole south strip sat 12 to 15
  mV down: with the core moved up a row, the Metal5 rails' offset, counted
  from the core, had moved the south rail off the VDD bar.
- Scan: the top's seven chains held 644 or 645 flops against the sectors'
  791 or 792 (ratio 1.23, over the 1.10 limit), found by the whole-block
  figures script.

Run r19 and later take these up (record r21).
