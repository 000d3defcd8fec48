=================================
Dandenong-CORR integration notes
=================================

Dandenong-CORR is delivered to chip integration as one hard block,
``corr_top``, whose GDS contains the four sector partitions, the 24 SRAMs
and the power grid. The behaviour behind the ports is given in the
Dandenong-CORR interface specification and the physical plan in the
Dandenong-CORR design specification. The block is delivered as ECO 1 on
release 1.1, built in run r45 from a clean checkout of commit
``555d2de``: release 1.1's layout of both levels with one ECO, which holds
the March engines' BIST_EN through a reset, repairs the MBIST status word
and start request between the TAP and the controller, and keeps the top's
TopMetal2 straps to the kit's wide-line space. Figures that name r45 come
from that run,
and figures that name r38 come from release 1.1's run, whose layout the
ECO keeps outside the cells it changes. The pins, outline, keep-out,
supply taps, scan chain order and port budgets are those of release 1.0,
and figures read from the reports of runs r32 and r33 name their run.

1. Block
========

Dandenong-CORR is the coded-pulse correlator of a SPAD lidar receiver. It
takes one photon event a cycle from each of four emitter sectors,
correlates each photon with the recent emissions of its sector's code,
accumulates 8-bit counts for 256 pixels and 16 bins per sector, and sends
the two strongest echoes of each pixel as records after each frame. It is
built on IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C) in two
levels. The top level ``corr_top`` lies in the always-on domain VDD and
holds the ports, the event ingress, the register port, the TAP, the power
sequencer, the isolation clamps and the echo buffer with its four SRAMs.
The hardened partition ``corr_sector`` is placed four times (``u_sector0``
to ``u_sector3``) in the switched domain VDD_COR and holds the correlation
pipeline and five SRAMs. VSS is common to both domains, and VDD_COR is
switched by the SoC's power controller outside the block.

2. Outline
==========

The block is a rectangle of 2,926.56 x 2,196.18 um (6.427 mm2) with its
origin at the south-west corner. Its area was fixed at RTL freeze as the
placed area of all levels divided by 0.63 plus the keep-out, 3.989 / 0.63 +
0.09 = 6.422 mm2. At 4:3 on the placement grid (0.48 um sites, 3.78 um
rows) this gives 6,097 sites by 581 rows, an aspect ratio of 1.3326.

In width, the 20.16 um west margin, four sectors of 610.56 um, three
channels of 30.24 um, the 73.44 um clearance to the keep-out and the 300 um
keep-out add up to 2,926.56 um. In height, the 60.48 um south strip, the
1,924.02 um sectors and the 211.68 um north strip add up to 2,196.18 um.

The sectors stand in a row along the south edge at x = 20.16 + 640.80 s um
(sector s) and y = 60.48 um. The four echo SRAMs stand in a column above
the keep-out, between x = 2,573.28 um and the east edge.

3. Pins
=======

The 344 signal pins lie on the north and south edges, none on the east or
west edge. Each is a Metal4 rectangle 0.20 um wide and 0.72 um deep at the
die edge, and pin centres are at least 0.96 um apart. The supply pins are
the TopMetal2 taps of Section 5.

Table 1 groups the pins by interface, with the span of their centres along
the edge measured from the origin. The table was read from the PINS
section of the routed layout of run r32 and agrees with the LEF abstract.
The bits of a bus are not placed in index order, so the abstract must be
used for the position of a single bit.

.. table:: Table 1. Pins (r32)

   ================ ========================================== ===== ====== ========= ========================
   Interface        Pins                                       Count Side   Layer     Span along the edge (um)
   ================ ========================================== ===== ====== ========= ========================
   Events, sector 0 ``ph0_data[31:0]``, ``ph0_valid``,         34    south  Metal4    531.36 to 630.24
                    ``ph0_ready``
   Events, sector 1 ``ph1_data[31:0]``, ``ph1_valid``,         34    south  Metal4    940.32 to 1,261.92
                    ``ph1_ready``
   Frame control    ``frame_start``, ``frame_ready``           2     south  Metal4    1,257.12 to 1,272.48
   Events, sector 2 ``ph2_data[31:0]``, ``ph2_valid``,         34    south  Metal4    1,323.36 to 1,525.92
                    ``ph2_ready``
   Events, sector 3 ``ph3_data[31:0]``, ``ph3_valid``,         34    south  Metal4    1,942.56 to 2,001.12
                    ``ph3_ready``
   Supply           ``VDD_COR``, ``VSS``                       10    south  TopMetal2 263.76 to 2,337.36
   Scan             ``scan_in[21:0]``                          22    north  Metal4    20.64 to 2,544.48
   Scan             ``scan_en``                                1     north  Metal4    372.96
   Scan             ``scan_out[21:0]``                         22    north  Metal4    398.88 to 2,553.12
   Core clock       ``clk_core``                               1     north  Metal4    588.00
   Register port    ``clk_reg``                                1     north  Metal4    1,004.64
   Register port    ``reg_wdata[31:0]``                        32    north  Metal4    1,008.48 to 1,065.12
   Register port    ``reg_addr[15:0]``                         16    north  Metal4    1,025.76 to 1,093.92
   Register port    ``reg_req``, ``reg_ack``, ``reg_we``       3     north  Metal4    1,078.56 to 1,094.88
   Register port    ``reg_rdata[31:0]``                        32    north  Metal4    1,106.40 to 1,203.36
   Register port    ``rst_reg_n``                              1     north  Metal4    1,190.88
   Power control    ``cor_pwr_ack``, ``cor_pwr_req``           2     north  Metal4    1,260.96 to 1,294.56
   TAP              ``tms``, ``tdi``, ``tdo``, ``trst_n``,     5     north  Metal4    1,309.92 to 1,337.76
                    ``tck``
   Core reset       ``rst_n``                                  1     north  Metal4    1,400.16
   Test             ``test_mode``                              1     north  Metal4    1,478.88
   Echo records     ``echo_data[63:0]``, ``echo_valid``,       66    north  Metal4    2,574.24 to 2,759.52
                    ``echo_ready``
   Supply           ``VDD``                                    5     north  TopMetal2 5.79 to 2,558.91
   ================ ========================================== ===== ====== ========= ========================

Each sector's four scan inputs lie together above the west end of that
sector. The top's inputs lie above the west end of sector 0
(``scan_in[21]``) and the east end of sector 3 (``scan_in[20:16]``).

4. Keep-out
===========

A square of 300 x 300 um in the south-east corner (x = 2,626.56 to
2,926.56 um, y = 0 to 300 um) is kept free for the chip's fuse bank. It
contains no cells and no metal on any layer. The floorplan places a hard
placement blockage and a routing obstruction on each routing layer, Metal1
to TopMetal2, over the square and removes the rows inside it, and the
floorplan check tests all three. The sector row ends 73.44 um west of it
and the lower echo SRAMs start 21.30 um above it. A check of the routed
layout of run r32, read from its DEF, found no cell, wire or via inside
the square.

The LEF abstract leaves the corner open for the fuse bank. Its obstructions
cover the rest of the outline on Metal1 to TopMetal2 and stop at the
square, no obstruction on any routing or cut layer reaches into it, and the
block's shape is given on the OVERLAP layer as the outline without the
square, in two rectangles. The chip's placer can therefore put the fuse bank
in the corner and its router can connect it there. The cut layers carry no
obstruction anywhere, as the abstract writer leaves them. The hand-off
read-back of run r33 checks the abstract for all of this and checks again
that the routed DEF has no cell, pin, wire, via or special wire inside the
square.

5. Supply
=========

The supply enters only through TopMetal2 taps, five a rail, which are the
block's supply pins. VDD enters on the north edge, and VDD_COR and VSS on
the south edge west of the keep-out. Each tap is a 4 x 8 um rectangle at
the die edge. Inside the block, TopMetal2 straps run north-south over the
height of the die and carry each rail between the edges. Straps of
different nets keep at least 5 um of space where either is wider than 5 um
over a run of more than 50 um, the kit's recommended rule TM2.bR; the
layout of release 1.1 keeps 2 um in the five channels. Both domains run at
1.2 V and the block contains no power switch.

Table 2 gives the tap centres and the current that sign-off's static IR
analysis drew through each tap at the power of the full-flood workload.
The currents are estimates, because they rest on the typical corner
(1.20 V, 25 C) and on switching activity from a simulation without cell
delays, which leaves out glitch power. The current of each tap was summed from
the branch currents of the analysis around its source point, and the five
taps of each rail add up to the rail's total. They come from run r32's
layout; the split among the VDD taps with ECO 1's narrower VDD straps was
not analysed.

.. table:: Table 2. Supply taps and currents at full flood (r32, estimates)

   ======= ========== ========= ========= ============
   Rail    Tap        x (um)    y (um)    Current (mA)
   ======= ========== ========= ========= ============
   VDD     1          5.79      2,192.18  0.64
   VDD     2          637.72    2,192.18  3.27
   VDD     3          1,278.52  2,192.18  6.29
   VDD     4          1,919.32  2,192.18  10.05
   VDD     5          2,558.91  2,192.18  8.54
   VDD     all                            28.8
   VDD_COR 1          263.76    4.00      9.29
   VDD_COR 2          753.36    4.00      9.22
   VDD_COR 3          1,318.56  4.00      8.56
   VDD_COR 4          1,772.16  4.00      8.57
   VDD_COR 5          2,337.36  4.00      8.71
   VDD_COR all                            44.4
   VSS     1          301.56    4.00      10.84
   VSS     2          791.16    4.00      11.82
   VSS     3          1,244.76  4.00      13.95
   VSS     4          1,809.96  4.00      16.26
   VSS     5          2,299.56  4.00      20.27
   VSS     all                            73.1
   ======= ========== ========= ========= ============

The rail totals follow from the workload's power of 87.77 mW in run r32,
of which each sector draws 13.31 mW on VDD_COR. In run r38 (85.78 mW)
sign-off took each tap as an ideal source and measured a static drop of
0.416% on VDD, 0.230% on VDD_COR and 0.543% on VSS in the top, with
0.039% on VDD_COR and VSS inside a sector. Scaled by 1.25 and summed over
the levels, this gives 0.520%, 0.336% and 0.727% against the limit of 2%. Any drop in the chip's grid up to the taps comes
on top of these figures.

6. Clocks and resets
====================

6.1 Clocks
----------

The block has the three mutually asynchronous clocks of Table 3.

.. table:: Table 3. Clocks

   ============ ======================= =========================================================
   Clock        Frequency               Use
   ============ ======================= =========================================================
   ``clk_core`` 150 MHz (6.666 ns),     functional logic of both levels, MBIST, scan shift
                25 MHz in scan shift    and capture
                and capture
   ``clk_reg``  25 MHz (40 ns)          register port, replaced by ``clk_core`` in ``test_mode``
   ``tck``      25 MHz (40 ns)          TAP and its status synchronizers
   ============ ======================= =========================================================

The constraints apply 0.20 ns of setup and 0.05 ns of hold uncertainty and
a derate of 5% early and late on cells and wires. Timed flat in run r38,
``clk_core`` reaches the flops 2.497 ns after its pin at the slow corner
with 0.311 ns of skew, and 1.113 ns after it at the fast corner with 0.165
ns of skew. ``clk_reg`` arrives after 0.557 and 0.250 ns, ``tck`` after
0.702 and 0.292 ns. In the scan modes the ``clk_reg`` flops take
``clk_core`` through the test clock multiplexer and arrive 2.492 and
1.086 ns after its pin.

6.2 Resets
----------

``rst_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-stage synchronizer on their clock. ``trst_n`` acts
directly on the TAP and must be released while ``tck`` is stopped. The
sector reset is internal and is driven by the power sequencer. Table 4
gives the minimum lengths of the interface specification (Section 4.3,
Table 7).

.. table:: Table 4. Resets

   =============== ======================= ===============================================================
   Reset           Minimum length          Effect
   =============== ======================= ===============================================================
   ``rst_n``       8 ``clk_reg`` cycles    clears the core domain, parks and isolates the sectors and
                   (320 ns)                lowers ``cor_pwr_req``. While it is low the register port
                                           answers each request itself with read data 0, except that
                                           a read which the core had already made may return the
                                           value it read. An MBIST run stops, a start that the core
                                           has not taken is dropped, and MBIST_STAT then reads 0.
                                           ``clk_core`` must run while it is low.
   ``rst_reg_n``   4 ``clk_reg`` cycles    clears the register port, which takes a new request within 8
                   (160 ns)                ``clk_reg`` cycles of the release
   ``trst_n``      1 ``tck`` cycle         puts the TAP in Test-Logic-Reset with IDCODE selected. An
                                           MBIST run goes on and its result stays readable.
   sector reset    16 ``clk_core`` cycles  internal, at power-up, power-down and the end of MBIST
   =============== ======================= ===============================================================

An event offered in the first ``clk_core`` cycle after ``rst_n`` rises is
not accepted, because the sectors are then off. In ``test_mode`` each
asynchronous reset is taken straight from its pin (Section 11).

7. Power domains
================

7.1 Power intent
----------------

The UPF declares the two domains and their supplies. PD_TOP takes the
whole scope on VDD and VSS, and PD_COR takes ``u_sector0`` to
``u_sector3`` on VDD_COR and VSS. The supply ports VDD, VDD_COR and VSS
are connected to nets of the same names. VDD has the single state ON at
1.2 V, and VDD_COR has ON at 1.2 V and OFF. The power state table
``corr_pst`` allows two states, ACTIVE with both supplies on and PARKED
with VDD_COR off. The isolation strategy ``iso_sector_outputs`` covers the
outputs of PD_COR, clamps them to 0 on the isolation signal ``isolate``
(active high), is supplied from PD_TOP and is located in the parent. It
describes clamps that are already in the RTL, so no isolation cell is
inserted. A no-shift level shifter strategy records that both domains run
at the same voltage. There is no power switch and no retention.

7.2 Isolation
-------------

Each sector output passes through an AND clamp of ordinary gates in the
top, supplied from VDD and driven by the always-on isolation enable. The
idle value of each clamped output is 0. The clamped outputs are
``ph_ready``, ``cfg_ack``, ``cfg_rdata``, ``rec_valid``, ``rec_data``,
``dump_done``, ``clear_done``, ``mbist_done``, ``mbist_fail`` and
``scan_out``. The block's outputs are all driven by VDD logic. The
four-state run of the routed netlists (run r32) showed them known while
the sectors' outputs were unknown.

7.3 Power controller handshake
------------------------------

The sequencer talks to the SoC's power controller over ``cor_pwr_req`` and
``cor_pwr_ack`` with a four-phase handshake, in which a high
``cor_pwr_ack`` tells the block that VDD_COR is on. The controller raises
it after ``cor_pwr_req`` rises and VDD_COR is on, and lowers it after
``cor_pwr_req`` falls and VDD_COR is switched off. The sequencer starts
a transition only from a settled acknowledge, so a stale acknowledge
cannot release isolation while VDD_COR is still falling. After ``rst_n``
the sequencer waits, with STATUS.SEQ_BUSY set, until the synchronized
acknowledge is low, and then enters its off state. The handshake has no
time limit.

``cor_pwr_req`` leaves a ``clk_core`` flop and must be synchronized by the
controller. ``cor_pwr_ack`` is asynchronous and passes a two-stage
synchronizer on ``clk_core`` that resets to 1, so the sequencer sees each
change two or three edges after it reaches the pin. Both paths are bounded
by one ``clk_core`` period (6.666 ns) between the pin and the flop.

Writing CONTROL.POWER_ON = 1 in the off state powers the sectors up:

1. ``cor_pwr_req`` rises and the sequencer waits for the synchronized
   ``cor_pwr_ack``,
2. the sector clock gates open with the sector resets held,
3. the sector resets are released after 16 sector clock edges,
4. isolation is released one cycle later, which enters the on state,
5. each sector clears its accumulator, and STATUS.CLEAR_DONE follows 258
   cycles after the reset release.

Writing CONTROL.POWER_ON = 0 in the on state, with no MBIST run, powers
them down:

1. ``frame_ready`` and each ``ph<s>_ready`` fall,
2. the sequencer waits until the ingress queues, the markers in flight and
   the record buffers have been empty for 32 cycles,
3. the sector clock gates close,
4. isolation and the sector resets are asserted, which clears SECTOR_EN,
5. ``cor_pwr_req`` falls and the sequencer waits for the synchronized
   ``cor_pwr_ack`` to fall, which enters the off state.

The sequencer follows the level of CONTROL.POWER_ON. A value written
during a power-up, a power-down, an MBIST run or the wait after ``rst_n``
takes effect when that ends. The code tables lie in VDD_COR and must be
reloaded after each power-up. The other registers lie in the top and keep
their values.

8. Front end
============

The four event ports and ``frame_start`` come from the adjacent front end,
which must keep to the following rules.

* Each port uses valid/ready. An event is taken at an edge at which
  ``ph<s>_valid`` and ``ph<s>_ready`` are both high, and once valid is
  high it must stay high with the data unchanged until the event is taken.
  A sector takes at most one event a cycle.
* The events of a sector must come in timestamp order within a frame. The
  timestamp (``ph<s>_data[23:8]``) counts TDC bins from the frame start,
  modulo 2^16.
* Two consecutive events of a sector must be at most the shortest
  interval of that sector's code apart in timestamp, and the first event
  of a frame at most that interval after the frame start (timestamp 0).
  The front end keeps to this by sending a timing-only event (bit 0 set)
  whenever a sector has had no event for that interval, counting from the
  frame start. A timing-only event advances the emission window and adds
  no count.
* ``frame_start`` is a one-cycle pulse and may be raised only while
  ``frame_ready`` is high. A pulse at an edge at which ``frame_ready`` is
  low is ignored and sets ERRORS.FRAME_OVERRUN.
* All events of a frame must be offered before the frame start that ends
  the frame. An event belongs to the closing frame only if it is taken at
  the edge of the accepted frame start or earlier.

The timing-only rule exists because emission times advance only through
events. With the first event of a frame at most one interval after the
frame start and consecutive events at most one interval apart, each event
reaches at most one pending emission, and the modulo-2^16 comparisons stay
within half the range. An event that reaches n pending emissions is held
at the head of its sector's receive buffer for n - 1 extra cycles, with
the events behind it waiting. With one extra pending emission a photon's
accumulator write lands 7 edges after acceptance, at the latency limit,
and with more it misses the limit. A gap of 2^15 TDC bins or more breaks
the reach test (ts - e) mod 2^16 < 2^15, which then takes past emissions
for future ones.

The frame start rule exists because the accepted frame start travels to
each sector as a marker behind the events taken up to its edge. An event
taken later is counted in the next frame, and a sector whose frame is not
open discards the events that it takes. ``frame_ready`` falls at the edge
after an accepted frame start and stays low until each powered sector has
dumped. It is also low while the echo streamer holds two frames, while the
sectors are not on and during MBIST. ``ph<s>_ready`` is low for the edge
after an accepted frame start, while the marker enters the link, and falls
again a few cycles after the marker reaches the sector, staying low until
the sector's dump ends. A dump takes at most 280 cycles from the marker
while the records are not held back (interface specification, Section 3.4),
and in the workload of run r32 each ``ph<s>_ready`` was low for at most 271
cycles after a frame start.

In the workload of run r32 the block took 4,000 photons per 1,000 cycles
of open frames over the four sectors, and 3,625.4 over whole frames with
the dumps.

9. Echo records
===============

The block sends the records on ``echo_data[63:0]`` with ``echo_valid`` and
``echo_ready``. A record is taken at an edge at which both are high, and
an offered record is not withdrawn. Each record has the layout of Table 5.

.. table:: Table 5. Echo record

   ======= ============== ==============================================================
   Bits    Field          Content
   ======= ============== ==============================================================
   7:0     pixel          pixel within the sector
   9:8     sector         sector number
   15:10   zero           tied to 0
   16      echo0_valid    the strongest bin is at or above THRESHOLD
   17      echo1_valid    the second strongest bin is at or above THRESHOLD
   23:18   zero           tied to 0
   27:24   echo0_bin      bin of the strongest count, 0 when not valid
   31:28   echo1_bin      bin of the second strongest count, 0 when not valid
   39:32   echo0_count    count of the strongest bin, 0 when not valid
   47:40   echo1_count    count of the second strongest bin, 0 when not valid
   63:48   offset         window offset of the frame that the record closes (0 in
                          the records that close the first frame after a sector
                          reset)
   ======= ============== ==============================================================

Each frame is sent in the order sector 0 pixel 0 to sector 3 pixel 255,
with the sectors that did not dump that frame left out, so a frame brings
256 records for each powered sector. All records of one frame are sent
before any record of the next.

The streamer offers one record a cycle while ``echo_ready`` is high, and
every other cycle while a dump follows the streamer through one SRAM. The
testbench's echorate run measured 1,000.0 and 500.7 records a 1,000
cycles in these two cases, with an SoC that never stalls. The shortest
frame period that the block allows, and the longer one that a front end
gets by giving each frame start as soon as ``frame_ready`` rises, are given
in the interface specification, Section 3.6. A
register read of an echo record also holds the streamer back for one
cycle. A slow SoC holds back the dumps, and with them ``frame_ready`` and
the sectors' ``ph<s>_ready``, but no record is lost.

10. Port budgets
================

The port budgets of Table 6 count from the mean clock arrival at the
block's flops, not from the clock pin. They assume that the SoC's flops on
these ports are clocked in step with the block's flops, which means that
the SoC's clock tree must be balanced against the insertion delays of
Section 6.1. The modes ``func``, ``mbist`` and ``sectors_off`` share one
set of maximum delays, and the scan modes ``scan_shift`` and
``scan_capture`` have a second. The constraints
drive each input with ``sg13g2_buf_2`` in all modes, and the hold budget
of an input on ``clk_core`` depends on the corner.

.. table:: Table 6. Port budgets of corr_top by mode

   ============================================== ================== ============ ============ ======================== =========
   Ports                                          Clock              Max (ns)     Max in scan  Min (ns)                 Load (fF)
                                                                                  modes (ns)
   ============================================== ================== ============ ============ ======================== =========
   ``ph<s>_data``, ``ph<s>_valid``,               ``clk_core``       3.0          16.0         -0.10, -0.15 at fast     --
   ``frame_start`` (in)
   ``ph<s>_ready``, ``frame_ready`` (out)         ``clk_core``       3.0          16.0         0.0                      20
   ``echo_ready`` (in)                            ``clk_core``       3.3          16.0         -0.10, -0.15 at fast     --
   ``echo_data``, ``echo_valid`` (out)            ``clk_core``       3.3          16.0         0.0                      50
   ``reg_req``, ``reg_we``, ``reg_addr``,         ``clk_reg``,       16.0         16.0         0.0, in scan modes -0.10 --
   ``reg_wdata`` (in)                             ``clk_core`` in                              and -0.15 at fast
                                                  scan modes
   ``reg_ack``, ``reg_rdata`` (out)               as above           16.0         16.0         0.0                      20
   ``tms``, ``tdi`` (in)                          ``tck``            16.0         16.0         0.0                      --
   ``tdo`` (out)                                  ``tck``            16.0         16.0         0.0                      20
   ``scan_en``, ``test_mode``, ``scan_in`` (in)   ``clk_core``       3.0          16.0         -0.10, -0.15 at fast     --
   ``scan_out`` (out)                             ``clk_core``       3.0          16.0         0.0                      20
   ``rst_n``, ``rst_reg_n`` (in)                  none, ``clk_core`` 6.666 max    6.666 max    not checked, 0.0 in      --
                                                  in capture         delay        delay in     capture
                                                                                  shift, 16.0
                                                                                  in capture
   ``trst_n``, ``cor_pwr_ack`` (in)               none               6.666 max    6.666 max    not checked              --
                                                                     delay        delay
   ``cor_pwr_req`` (out)                          none               6.666 max    6.666 max    not checked              20
                                                                     delay        delay
   ============================================== ================== ============ ============ ======================== =========

An input's minimum delay is the earliest time at which it may change,
relative to the mean clock arrival. The negative hold budgets allow for
the timing run of the top alone, which counts from the mean arrival of
the top's flops. That mean stood 0.055 ns after the whole block's at the
fast corner and 0.024 ns after it at the slow one (run r28). ``tdo``
changes on the falling edge of ``tck`` and is taken on the next rising
edge. ``scan_en`` and ``test_mode`` are held constant in each
mode, 0 outside the scan modes, ``test_mode`` 1 in both scan modes, and
``scan_en`` 1 in ``scan_shift`` and 0 in ``scan_capture``.

The sector views carry separate budgets at the partition edge, which
matter only where a sector is timed apart from the block. Setup takes
2.5 ns on each side. The hold budgets are -0.15 ns on inputs and -0.35 ns
on outputs at the slow and typical corners, and -0.10 and -0.15 ns at the
fast corner. The scan pins have 18.0 ns in ``scan_shift``.

11. Scan
========

The block has 22 scan chains, four in each sector and six in the top. All
flops are on chains except the 81 of the TAP, which must keep its state
while the chains shift. No chain crosses a power domain. Table 7 gives the
chains as stitched in run r32, with the flops that ECO 1 joins behind a
kept flop of their module.

.. table:: Table 7. Scan chains (r32, with ECO 1)

   ==================== ==================== ==================================
   Chains               Ports                Length (flops)
   ==================== ==================== ==================================
   sector s, chain k    ``scan_in[4s+k]``,   791, 793, 791, 795 for k = 0 to 3
                        ``scan_out[4s+k]``
   top, chains 0 to 5   ``scan_in[21:16]``,  752, 752, 753, 752, 754, 755
                        ``scan_out[21:16]``
   ==================== ==================== ==================================

The 17,198 flops give a longest chain 1.057 times the shortest, against the
limit of 1.10. One top chain reaches the ``clk_reg`` flops through a lockup
latch. The chains exist only in the layout, so each ``scan_out`` bit reads
0 in the RTL.

Scan runs with ``test_mode`` at 1 throughout and ``scan_en`` at 1 while
shifting. The chains shift at 25 MHz on ``clk_core`` with a budget of 16 ns
at each port (Table 6). In ``test_mode`` the block holds the following:

* the isolation enable is forced off,
* ``cor_pwr_req`` is forced high by an always-on gate after its flop, so
  VDD_COR must stay on for the whole test,
* the ``clk_reg`` flops are clocked by ``clk_core`` through the test clock
  multiplexer,
* ``rst_n`` and ``rst_reg_n`` act straight from their pins through test
  multiplexers and the sector reset follows the ``rst_n`` pin, so the
  tester holds both pins high while shifting,
* the clock gates are opened by ``scan_en`` on their test enable.

Outside ``test_mode`` each ``scan_out`` bit is held at 0. The scan shift
simulation of the routed netlists passed in run r32 with all-zero, all-one
and random loads, and ``cor_pwr_req`` stayed high at each of the 6,345
clock edges checked.

Capture is timed in ``scan_capture``, at the shift rate. A tester may use
the following capture timing, which the block meets at every corner:

* ``clk_core`` at 40 ns (25 MHz), with ``test_mode`` at 1 and ``scan_en``
  at 0 for the capture edge,
* every input of Table 6, ``rst_n`` and ``rst_reg_n`` change from 0 to
  16 ns after a ``clk_core`` edge and are stable until the next,
* every output is valid from 24 ns after the edge until the next edge,
* ``trst_n`` and ``cor_pwr_ack`` are held constant, and ``tck`` may run
  at 40 ns or stand still.

A capture may pulse ``rst_n`` or ``rst_reg_n`` low, which clears the
flops of that domain at once. The times count from the mean clock arrival
at the block's flops, as in Table 6. Both scan modes hold ``scan_en``
constant, so its change between shift and capture is timed by neither,
and the tester should leave it a whole period before the next edge.

12. MBIST
=========

12.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose
Capture-IR value is 0b0001. Table 8 lists its instructions.

.. table:: Table 8. TAP instructions

   =========== ======= ==============================================================
   Instruction Code    Data register
   =========== ======= ==============================================================
   IDCODE      0b0001  32 bits, version 0x1, part 0xC042, manufacturer from the
                       parameter ``IDCODE_MANUFACTURER`` (default 0)
   MBIST_START 0b1000  1 bit, Update-DR with 1 requests a run on the falling edge of
                       ``tck``
   MBIST_STAT  0b1001  32 bits captured at Capture-DR (Table 9)
   BYPASS      0b1111  1 bit, also selected by every code not listed
   =========== ======= ==============================================================

The status word has the layout of Table 9.

.. table:: Table 9. MBIST_STAT

   ====== =========== ===================================================================
   Bits   Name        Meaning
   ====== =========== ===================================================================
   23:0   FAIL        1 where an SRAM failed. Bit 5s + k is accumulator SRAM k of sector
                      s (k = 0 to 3), bit 5s + 4 is the code table of sector s and bit
                      20 + s is echo buffer SRAM s. FAIL reads 0 while DONE reads 0.
   24     DONE        the last run has finished
   25     REFUSED     the last start was refused
   26     RUNNING     a run is in progress
   31:27  zero
   ====== =========== ===================================================================

12.2 Procedure
--------------

A run tests all 24 SRAMs with March C- at ``clk_core``. It is started as
follows:

1. Power the sectors up (Section 7.3) and wait until STATUS.SECTORS_ON is
   set. ``test_mode`` stays at 0 and ``clk_reg`` must run.
2. Select MBIST_START and shift a 1 into its register. The falling edge of
   ``tck`` in Update-DR requests the run, which reaches ``clk_core``
   through a two-stage synchronizer, and ``tck`` may stop at 0 after that
   edge. A start with the sectors not on or CONTROL.POWER_ON at 0 is
   refused and sets REFUSED. A start during a run is ignored.
3. The block lowers ``frame_ready`` and each ``ph<s>_ready``, the sectors
   finish their pipelines, any dump and their post-reset clear, and the
   streamer sends the records of the frames already accepted. The SoC must
   take these records (interface specification, Section 4.2). While it
   holds ``echo_ready`` low the run waits with RUNNING set, no SRAM is
   tested and DONE stays 0.
4. The test starts 32 cycles after the last of these records has left,
   and in a sector not before its clear has finished. It makes 2 x 10 x
   256 = 5,120 accesses to each SRAM, one a cycle, which takes 34.1 us at
   150 MHz.
5. Select MBIST_STAT and read it until DONE is set. The first capture that
   shows DONE carries the run's FAIL bits, and a pass reads FAIL at 0 with
   REFUSED and RUNNING clear. ``tck`` may stop at 0 between reads, and the
   first DR scan after a pause shows a start, refusal or end of a run made
   during it (interface specification, Section 5).
6. The block then asserts the sector resets for 16 cycles, and each sector
   clears its accumulator again. Wait until STATUS.MBIST_RUNNING is clear
   and STATUS.CLEAR_DONE reads 0xF, then reload the code tables and set
   SECTOR_EN.

A run destroys the contents of all 24 SRAMs: the accumulators, the code
tables and the records in the echo buffer. At its end the echo buffer is
marked empty, so the streamer sends nothing until the next dump, and
SECTOR_EN is cleared. During the run a code table or echo record access is
answered with read data 0 and sets ERRORS.BUSY_ACCESS, and a ``frame_start``
pulse is ignored. The testbench's MBIST run and the MBIST run on the
routed netlists passed in run r32. The testbench's MBIST run also starts
a run while the SoC owes two frames of records with ``echo_ready`` low:
it waited in RUNNING for the 6,155 cycles of the test, and once
``echo_ready`` returned every owed record arrived before the March test
began.

13. Hand-off views
==================

``make handoff`` writes the views of Table 10 under ``build/handoff/``, in
one folder for each level, from the routed layouts. The corners
are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
``make signoff`` built them and ran their read-back in the release run
r33.

.. table:: Table 10. Hand-off views

   ============================= ================================ ================================
   View                          ``corr_top``                     ``corr_sector``
   ============================= ================================ ================================
   GDS                           ``corr_top.gds``, sectors        ``corr_sector.gds``
                                 merged
   LEF abstract                  ``corr_top.lef``, open over      ``corr_sector.lef``
                                 the keep-out
   Netlist                       ``corr_top.v``                   ``corr_sector.v``
   Liberty, slow, typical, fast  ``corr_top_CORNER.lib``          ``corr_sector_CORNER.lib``
   Liberty for the scan modes    ``corr_top_test_CORNER.lib``     --
   SPEF, slow, typical, fast     ``corr_top_CORNER.spef``         ``corr_sector_CORNER.spef``
   SDC, each mode and corner     ``corr_top_MODE_CORNER.sdc``,    ``corr_sector_MODE_CORNER.sdc``,
                                 modes ``func``, ``scan_shift``,  modes ``func``, ``scan_shift``,
                                 ``scan_capture``, ``mbist``,     ``mbist``
                                 ``sectors_off``
   UPF for the netlist           ``corr_top.upf``                 --
   UPF of the RTL                ``corr_top_rtl.upf``             --
   ============================= ================================ ================================

CORNER is ``slow``, ``typ`` or ``fast``. The Liberty models and SPEF come
from the routed layouts with extracted wires, and each SPEF holds the wires
that the model of its corner was timed with. The three SPEF files of a level
hold the same wires, since the kit's extraction rules have one process
corner. Each SDC file is written by the timer on the routed layout for one
mode and one corner and stands alone: it sources no other file, its hold
budgets are those of its corner, and its port budgets take their reference
pins from that corner's extracted clock arrivals.

The top has a second Liberty model for test mode, ``corr_top_test_CORNER.lib``
(library ``corr_top_test_CORNER``, cell ``corr_top``). It is written from
the same routed database and SPEF as the main model, with the constraints
of ``scan_capture`` and ``scan_en`` free. ``test_mode`` is then 1, so the
``clk_reg`` domain runs on ``clk_core`` and the register port's arcs are
related to ``clk_core``, and the model holds the shift paths as well as
the capture paths, the scan outputs included. The chip's timing of
``scan_shift`` and ``scan_capture`` must use the test model, and that of
``func``, ``mbist`` and ``sectors_off`` the main model, which is written
in ``func`` with ``test_mode`` at 0.

The netlist UPF is the RTL UPF with the isolation strategy written once
for each net that enables clamps, since the netlist has no net
``isolate``. Each strategy names the output of a cell that gates the
isolation register ``u_power_seq.isolate$_DFFE_PN1P_`` with ``test_mode``,
with the sense at which ``test_mode`` holds isolation off, and lists as its
elements the loaded sector output bits whose clamps that net enables. The
nets and their bits are found by query on the routed netlist, so that the
file follows the next layout. Synthesis keeps the gating's output as one
net, ``isolate`` on ``_1466_`` (``sg13g2_nor2_1``), which is active high
and enables all 388 clamps, so the netlist UPF holds one strategy. Release
1.0 delivered the register's own output as an active-high signal, which
reads isolation on in ``test_mode``. The RTL UPF is delivered beside it
unchanged, for tools that read the RTL. The Liberty models carry no input
driver, so the chip's constraints must set one. Their setup and hold checks
include the 5% derate of sign-off, and their delays do not, so the chip's
timing run must apply the derate to the block's arcs itself. The minimum
period and minimum pulse width that the models state at each clock pin are
not held to the layout. They are checks of the block's own registers,
which sign-off's slack check holds on the routed layout at every corner.

13.1 Read-back
--------------

``make handoff-check`` reads every view back with the open tools. Beside
the files, abstracts, netlists, SPEF, SDC and UPF it makes three checks
that bear on integration:

* Every table of the three models at each corner (the top's main and
  test models and the sector's model) is held to the routed netlist with
  its SPEF, in the constraints that the model was written in, within the
  tolerance of the design specification (Section 7.5, Timing model
  accuracy). The layout is read at the slews that the delivered
  constraints' drivers give and at their loads. Only the optimistic side
  of a setup, hold or delay value is held. Pessimistic differences are
  counted and the largest is reported, and slews and clock tree paths are
  held on both sides. The minimum periods and pulse widths are reported
  beside the open timer's as information.
* The top's models are linked under a chip wrapper with its abstract and
  timed with the delivered SDC of each mode and corner against the
  budgets of Section 10 and Section 11, the scan modes on the test model
  and the others on the main model. The budgets count from a register
  inside the block, so that register's clock arrival in the routed block,
  timed in the model's own constraints, is added to each input delay and
  taken from each output delay. A port fails when a path misses its
  budget, and when it has no timed path while the mode does not hold it
  constant.
* Each strategy's isolation signal must be the output of a cell that
  gates the isolation register with ``test_mode``. Every loaded sector
  output must be listed in exactly one strategy, and with that strategy's
  signal at its active level and ``test_mode`` at 0 the timer's logic
  values must cut every path from the output at a cell of the signal's
  fan-out.

``make case-handoff`` runs the same checks on damaged copies of the views
and passes only when each check fails on its fault.

The chip-level run of run r45 gave the worst port slacks of Table 11.
The ``mbist`` and ``sectors_off`` modes give the slacks of ``func``. Every
port that a mode does not hold constant is timed, 305 in ``func``,
``mbist`` and ``sectors_off`` and 326 in the scan modes.

.. table:: Table 11. Worst port slack of the top's models at chip level (ns, r45)

   ================ ============ ======== ======== ======== ==============
   Mode             Model        Corner   Setup    Hold     Untimed ports
   ================ ============ ======== ======== ======== ==============
   ``func``         main         slow     +0.672   +0.405   0
   ``func``         main         typ      +1.590   +0.227   0
   ``func``         main         fast     +2.129   +0.037   0
   ``scan_shift``   test         slow     +3.090   +0.405   0
   ``scan_shift``   test         typ      +3.351   +0.219   0
   ``scan_shift``   test         fast     +3.509   +0.037   0
   ``scan_capture`` test         slow     +3.090   +0.335   0
   ``scan_capture`` test         typ      +3.351   +0.170   0
   ``scan_capture`` test         fast     +3.509   +0.024   0
   ================ ============ ======== ======== ======== ==============

Every port meets its budget in every mode and corner. The smallest hold
slack is that of ``rst_reg_n`` in ``scan_capture`` at the fast corner. The
models' largest differences from the layout
are given in Table 12, as model minus layout, on the held side
(optimistic) and on the side that is not held (pessimistic).

.. table:: Table 12. Largest differences of the models from the layout (ns, r45)

   ================ ======== ============ ============ ==============
   Model            Corner   Optimistic   Pessimistic  Slews, trees
   ================ ======== ============ ============ ==============
   ``corr_top``     slow     -0.0009      +0.0291      +0.0033
   ``corr_top``     typ      -0.0014      +0.0178      -0.0023
   ``corr_top``     fast     -0.0006      +0.0135      -0.0017
   test model       slow     +0.0090      +0.0287      -0.0025
   test model       typ      +0.0071      +0.0182      -0.0023
   test model       fast     +0.0045      +0.0136      -0.0017
   ``corr_sector``  slow     -0.0007      +0.0090      -0.0031
   ``corr_sector``  typ      -0.0005      +0.0052      -0.0025
   ``corr_sector``  fast     -0.0006      +0.0028      -0.0016
   ================ ======== ============ ============ ==============

Every optimistic value lies within its tolerance, the closest being the
early clock-to-output delays of the scan outputs in the test model (0.0090
against 0.0110 ns at the slow corner). The only values beyond the
tolerance lie on the pessimistic side, which is not held: the hold of
``reg_req`` in both top models, up to 0.029 ns. ``reg_req``'s path carries
the hold padding of the register port's inputs, and its difference was
not analysed further. At the sector every value now lies within the
tolerance (the largest pessimistic one is 0.0090 ns, on ``cfg_wdata``).
In run r38 the minimum period of ``tck`` at the top was 0.17 to 0.24 ns
longer in the models than the open timer's, and the other minimum periods
agreed within 0.001 ns; run r45's were not compared. The open timer finds no pulse
width check, so the models' pulse widths are reported alone.

The UPF check finds the one strategy's signal ``isolate`` on the gating
cell and all 388 loaded sector output bits clamped with ``test_mode`` at 0.

14. Open items
==============

These items are open with ECO 1 (run r45). The release note gives each
with its cause.

* Mutants: the top's survivors are 19, 99, 101, 103 and 106, and the
  sector's 93, 97 and 100, with no port-level test found (reasons in the
  release note).
* The tree clocks the sectors 0.10 to 0.14 ns ahead of the top's flops at
  the fast corner, where a sector's own insertion delay shrinks more than
  the top's tree; hold repair pads the paths out of the sectors, with
  delay cells since r37. Clock buffers in front of the sector pins cut the
  hold cells in a trial before r35 but moved the scan inputs' hold at chip
  level 0.044 ns over its budget.
* The test-mode model puts the scan outputs' earliest falls up to
  0.0090 ns after the routed timing at the slow corner, within the
  tolerance of 0.0110 ns; on a changed sector (trials r36b and r40b) they
  were up to 0.0156 ns, over it. The cause is not shown.
* The timing models' minimum periods and pulse widths are reported and
  not held. The sector model's ``cfg_req`` hold is pessimistic by up to
  0.034 ns, and the top models' ``reg_req`` hold by up to 0.029 ns. The timers' allowance of 0.010 ns comes from six values of
  release 1.0.
* The change of ``scan_en`` between shift and capture is timed in neither
  scan mode.
* The random-start runs are two-state, so their output check cannot see
  an unknown, and both use the same traffic seed. The resets case and the
  start-state probe name instances of the present netlists.
* The top's global route keeps an overflow of 431 (against 1,075 in
  release 1.0), and detailed routing leaves no marker. The router counts
  17.4 Metal4 tracks a gcell where the layer's grid has 15.0.
* Known issue ``corr_top:drc:rule/TM2.bR``: the layout of release 1.1, and
  the ECO 1 hand-offs of ``f226b4d`` and ``143586c``, keep 2.00 um between
  the VDD and VSS straps on TopMetal2 in each of the five channels over
  the die height, 5 markers of the kit's recommended rule TM2.bR. The
  delivered block keeps the rule (0 markers, r45).
* The top's TopMetal2 rule is measured by the project's own check, since
  sign-off's DRC does not run the kit's recommended rules and the kit's
  deck misses pairs of lines that are both wider than 5 um.
