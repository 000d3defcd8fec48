=====================================
Dandenong-CORR design specification
=====================================

Dandenong-CORR is the coded-pulse correlator of a SPAD lidar receiver. The
receiver fires four emitters, each on its own pseudorandom
interleaved-period code. The block correlates the photons of each sector
with the recent emissions of that sector's emitter, counts the hits per
pixel and alignment bin, and reports the two strongest echoes of each pixel
when a frame ends. It is built on IHP SG13G2 for 150 MHz at the slow corner
(1.08 V, 125 C), as a top level ``corr_top`` with four placements of one
hardened partition ``corr_sector``.

What is seen at the ports and registers, with the outcome wherever requests
meet, is given in the Dandenong-CORR interface specification. This document
gives the units behind them, their pipelines and budgets, and the physical
plan.

The RTL is frozen at commit ``83279e1`` (RTL freeze), after the echo
column's rework, with six top scan chains and with the record write ahead
of the streamer on each echo SRAM. A change after the freeze needs a
failing test, a report or a review finding as its reason, named in its
commit, and reaches the layout as an ECO on the routed levels
(Section 12.7). The delivered block is the frozen RTL with ECO 1, which
holds each March engine's ``BIST_EN`` through a reset until the next clock
edge (Section 11.2), takes the TAP's MBIST status word from one state of
the run, sends an MBIST start from the falling edge of ``tck`` in
Update-DR, and keeps the MBIST fail bits and the start handshake through
``rst_n`` (interface specification, Sections 4.2, 4.3 and 5).

1. Structure
============

1.1 Levels
----------

The block has the two levels of Table 1. The top lies in the always-on
domain VDD and the four sectors in the switched domain VDD_COR, with VSS
common.

.. table:: Table 1. Levels

   ========== ================ ======================= ======== ===============================
   Level      Module           Instances               Domain   Estimate
   ========== ================ ======================= ======== ===============================
   Top        ``corr_top``     one                     VDD      16,000 cells and 4 SRAMs
   Partition  ``corr_sector``  ``u_sector0`` to        VDD_COR  26,000 cells and 5 SRAMs each
                               ``u_sector3``
   ========== ================ ======================= ======== ===============================

The number of coincidence lanes ``LANES`` (M) sets how many pulses in
flight can be decoded, and so the range at a given pulse rate. It may lie
between 8 and 28, with 24 as the first estimate, and is chosen from
synthesis to come nearest to 26,000 cells a sector. The package
``corr_pkg`` holds it (28 at present) together with the scan chain counts.
Both levels import the package, because the partition is instantiated
without a parameter override.

The estimates of Table 1 were made before the RTL. Synthesis of the frozen
RTL gives 16,114 cells a sector at ``LANES`` = 28, the largest lane count
accepted, and 16,488 cells in the top (run r23), and these are the design's
corrected estimates.

1.2 Sector units
----------------

Each sector contains the units of Table 2. A unit marked gated has a clock
gate of its own inside the sector.

.. table:: Table 2. Units of the sector

   ================ ======================= ============ =================================================
   Unit             Module                  Clock        Function
   ================ ======================= ============ =================================================
   Receive buffer   ``corr_rx_buffer``      sector       six-entry receive end of the event link
   Frame control    ``corr_frame_control``  sector       head decisions, drain, dump start, offset, frame
                                                         open, intake ready, MBIST entry
   Code table       ``corr_code``           sector       256x32 code SRAM, register access, rebuild of
                                                         emission times into three pending entries
   Emission window  ``corr_window``         gated        ``LANES`` most recent emission times, join
                                                         decision
   Lanes            ``corr_lanes``,         gated        per-lane compare, hit and bin
                    ``corr_lane``
   Bin sums         ``corr_bin_sum``        gated with   16 bin counts of 5 bits from the lane hits
                                            the lanes
   Accumulator      ``corr_accumulator``,   gated, SRAMs four two-port SRAMs, saturating read-modify-write
                    ``corr_acc_slice``      on sector    with forwarding
   Echo finder      ``corr_echo``           gated        post-reset clear, dump, ranking, record queue and
                                                         record sender
   MBIST engines    ``corr_mbist``,         gated        one March C- engine for each of the five SRAMs
                    ``corr_march``
   ================ ======================= ============ =================================================

1.3 Top units
-------------

The top contains the units of Table 3.

.. table:: Table 3. Units of the top

   ====================== ======================= ===============================================================
   Unit                   Module                  Function
   ====================== ======================= ===============================================================
   Event ingress (4)      ``corr_ingress``        event port, two-beat queue, marker injection, sender register
   Frame control          ``corr_frame_ctrl``     ``frame_start`` acceptance, ``frame_ready``, markers in flight
   Isolation clamps (4)   ``corr_sector_clamp``   AND clamps on the sector outputs
   Echo buffer            ``corr_echo_buffer``    record receive buffers, unread flags, arbitration, four
                                                  256x64 SRAMs and their March C- engines
   Echo streamer          ``corr_echo_streamer``  frame queue, SRAM reads, output queue, ``echo_data`` port
   Register port          ``corr_reg_port``       ``clk_reg`` side of the register port and its crossing
   Register block         ``corr_reg_block``      register map, code table and echo record access
   Power sequencer        ``corr_power_seq``      VDD_COR handshake, sector clock enable, resets and isolation
   MBIST controller       ``corr_mbist_ctrl``     start, drain, run and result of the 24 SRAM tests
   TAP                    ``corr_tap``            IEEE 1149.1 controller, IDCODE and MBIST instructions
   ====================== ======================= ===============================================================

Clock gates, clock and reset multiplexers and synchronizers are wrapper
modules around kit cells (``corr_clock_gate``, ``corr_clock_mux``,
``corr_reset_sync`` and ``corr_sync``). Each SRAM sits behind a wrapper
(``corr_sram_2p_256x32``, ``corr_sram_1p_256x32`` or
``corr_sram_1p_256x64``).

2. Photon path
==============

2.1 Event link
--------------

Each sector receives one 32-bit event a cycle from the top's ingress. The
frame marker is a flagged beat of the same link (``ph_mark``), so it cannot
overtake the events of the frame that it closes.

Each functional port of the partition is registered on both sides of its
edge. Ready is therefore registered by the receiver and again by the
sender, and the sender sends a beat at each edge at which its copy of ready
is high, without waiting for the receiver. Beats still arrive after the
receiver lowers ready, and the receive buffer therefore holds ready high
only while at most three of its six entries will be taken after the current
edge. The three beats that it holds when ready rises again cover the round
trip of ready, so the head sees no empty cycle after a stall or a dump. No
further register may be added to the ready path of a link. The buffer
passes a beat straight to its head register when it is empty, so an
unblocked event spends one edge in it. The buffer asserts in simulation
that it does not overflow. A five-entry buffer with ready at three free,
as first planned, left one empty head cycle after each restart, which cost
the workload 12 of 24,000 photon cycles (3,998 photons per 1,000 cycles).

The sector's ``ph_ready`` flop follows the buffer's occupancy with the same
rule, and the sector asserts that it is not high while the buffer's ready
is low. The record link from each sector to the echo buffer uses the same
receive buffer and rule.

2.2 Pipeline
------------

Table 4 lists the registers of the photon path, counted in ``clk_core``
edges from the edge at which the top's port accepts the event.

.. table:: Table 4. Photon pipeline

   ===== ============================================================== ==========================
   Edge  Register or event                                              Place
   ===== ============================================================== ==========================
   0     sender register of the top's ingress                           top, south strip
   1     head register of the sector's receive buffer                   sector, south band
   2     per lane hit and bin, with pixel and valid                     lanes
   3     partial bin sums in groups of eight lanes, and port A of the   lanes, SRAM strips
         four accumulator SRAMs latches the read address
   4     16 bin counts, and read data registered at the SRAM pins with  middle column, SRAM pins
         no logic in front
   5     saturating add into the write register                         beside each SRAM's pins
   6     port B latches the write                                       SRAM strips
   ===== ============================================================== ==========================

The write lands six edges after acceptance, one edge inside the limit of
seven, when the event reaches at most one pending emission and nothing
ahead of it is held. Each further pending emission that the event reaches
adds one edge.

2.3 Emission window
-------------------

The code table holds 512 intervals of 16 bits, two to a word. The rebuild
reads the words in order, adds each interval to the running emission time
and keeps up to three emission times pending ahead of the window. With each
emission time e it also keeps the aligned time e + offset, using the offset
of the frame being rebuilt. Its word reads take the table port first, and a
register access to the table takes the next cycle in which the rebuild does
not read. At each frame start the rebuild restarts at interval 0 with e(0)
= 0.

The head event reaches a pending emission e when (ts - e) mod 2^16 is below
2^15. A reached emission joins the window, which holds the aligned times of
the ``LANES`` most recent emissions in flops, and at most one emission
joins per cycle. An event that reaches n pending emissions is therefore
held at the head for n - 1 extra cycles (the join stall), and the events
behind it wait. An event is also held while the rebuild has not yet
produced the second pending emission, which only happens just after a
restart. The joining emission is compared beside the window in the same
cycle, so an event and its join are correlated together.

Emission times advance only through events. The front end must therefore
send a timing-only event (flag bit 0 set) whenever a sector has had no
event for the shortest interval of its code. Consecutive events of a sector
are then at most one interval apart, each event reaches at most one pending
emission, the join stall does not occur in normal operation, and the
modulo-2^16 distances stay within half the range. A timing-only event
advances the window and adds no count.

2.4 Correlation and bin sums
----------------------------

Lane i holds the aligned time a(i) = e(i) + offset and reports a hit when d
= (ts - a(i)) mod 2^16 is below 16. The low four bits of d are the bin.
Keeping the offset in the aligned times leaves one subtraction in front of
each lane compare. The lane hits are turned into one-hot bins and summed in
groups of eight lanes at edge 3, and the groups are added at edge 4 into 16
counts of 5 bits, which hold the largest sum of 28 lanes.

2.5 Accumulation
----------------

The accumulator holds 8-bit saturating counts for 256 pixels and 16 bins in
four two-port 256x32 SRAMs. SRAM k holds bins 4k to 4k+3 at address pixel.
Each photon reads its pixel's row on port A at edge 3 and writes it on port
B at edge 6, so a photon of the same pixel up to three cycles younger would
read a stale row. The add stage takes its operand from the write register
(one cycle older), from the first hold register (two cycles older) or from
the second hold register (three cycles older), newest first where the pixel
matches, and from the SRAM otherwise. The three-cycle case covers a read
and a write of one address at the same edge, which the macro does not
resolve. The pixel compares for these selects are made one stage ahead and
registered, so the loop from the write register through the adder and back
is one cycle long. Each bin's loop stays beside its own SRAM pins.

The write, hold and select stages carry valid bits that advance at each
cycle, not with each photon. The forwarding sources are therefore empty
three cycles after the last photon, and no count is carried across a dump.
The accumulator asserts in simulation that no photon stage is valid while
the dump or the clear uses the SRAMs.

3. Frames
=========

3.1 Frame start
---------------

The top accepts ``frame_start`` only at an edge at which ``frame_ready`` is
high. ``frame_ready`` is low from the edge after an accepted frame start
until each powered sector has finished the dump that it caused. It is also
low while the streamer holds two frames, while the sequencer is not in its
on state and during MBIST. A pulse that comes while ``frame_ready`` is low
is ignored and sets ERRORS.FRAME_OVERRUN. A frame start is therefore either
taken by all powered sectors or by none.

The accepted frame start enters each powered sector's event link as a
marker beat, behind the events accepted at the same edge or earlier. The
marker's data field carries the window offset of the frame that it opens
(``ph_data[23:8]``). The sector takes it when the marker leaves the head of
its receive buffer, rebuilds the new frame's aligned times with it during
the dump, and reports it in the records that close that frame. Because the
offset travels in the marker rather than on a path of its own, it cannot be
applied to the wrong frame, however long the marker waits behind a stall.
The top steps WIN_OFFSET by WIN_STEP at each accepted frame start and wraps
it to 0 at WIN_LIMIT.

3.2 Drain and dump
------------------

When the marker leaves the head, the sector samples whether the next frame
is open (SECTOR_EN set and the post-reset clear done), restarts the code
rebuild and waits until its photon pipeline is empty. The echo finder then
reads each of the 256 rows on port A, ranks the 16 counts into the two
strongest bins at or above THRESHOLD (a tie goes to the lower bin), and
writes the row to zero on port B one cycle after its read. At the edge that
ends the dump, the sector takes on the new frame's open state and record
offset, empties the window and resumes work on the head of its receive
buffer. The rebuild refills its pending emissions during the dump. The
sector's intake stays open through the drain and the dump, so events of
the new frame fill the receive buffer and ``ph_ready`` falls a few cycles
after the marker. Each powered sector dumps at each
frame start, open or not, and a sector whose frame was not open reports no
echo for any pixel.

Table 5 gives the length of the dump when the record link is not held back.

.. table:: Table 5. Cycles from the marker leaving the head to the next event

   ================================================== ===========
   Step                                               Cycles
   ================================================== ===========
   drain of the photon pipeline                       0 to 5
   dump start and echo finder start                   2
   row reads, one a cycle                             256
   last row through the SRAM, ranking and queue       6
   end of dump and window clear                       2
   Total                                              266 to 271
   ================================================== ===========

The marker enters the ingress one edge after the frame start, at which
edge the event ports are already closed. With nothing queued ahead of it,
it leaves the head three edges after the frame start, so such a sector
takes the first event of the new frame from its head at most 274 cycles
after the frame start. A row is read only while its record is sure
of a place in the echo finder's eight-entry record queue, which covers the
loop from a row read to the record's send. A stalled record link therefore
pauses the dump without losing a row.

3.3 Post-reset clear
--------------------

The accumulator SRAMs hold arbitrary data after power-up and after MBIST.
After each sector reset the echo finder writes zero to all 256 rows, one a
cycle, without sending records. It raises ``clear_done`` 257 cycles after
the reset is released, and STATUS.CLEAR_DONE follows one cycle later. The
sector's ready stays low until the clear is done. The top's event port
opens before that and can take one event, which waits in the top with any
marker accepted during the clear. The event belongs to a frame that is not
open and is discarded after the clear.

3.4 Closed sectors
------------------

While a sector is powered, out of reset and its frame is not open, it
accepts its events and discards them, and it still honours markers. An
event left at the port across a park and a frame start is then discarded
instead of being taken as the first event of the new frame. For the same
reason the front end must offer all events of a frame before it pulses
``frame_start``.

4. Records and echo buffer
==========================

4.1 Record link
---------------

During a dump the echo finder ranks each row in three registered stages
(four groups of four bins, two halves, then the final merge into the
queue). The sector sends records on ``rec_valid`` and ``rec_data`` from an
output register, with the sector field 0. The records of each sector end in
a six-entry receive buffer in the top, built as in Section 2.1.

Of the 64 bits of a record, 42 carry information: the two valid flags, the
bins, the counts and the offset. The pixel is the SRAM address, the sector
is the SRAM, and bits 15:10 and 23:18 are 0 (interface specification,
Table 2). The receive buffers keep the 42 bits and the pixel, the echo
SRAMs store the 42 bits and write 0 into the others, and the read side
builds the pixel, sector and zero fields again from the address that it
read. Only 42 bits a record therefore travel in each direction along the
echo column.

4.2 Echo buffer
---------------

The echo buffer keeps one record for each of the 1,024 pixels in four
single-port 256x64 SRAMs, one per sector at address pixel, and keeps them
while the sectors are off. A sector writes its records in pixel order, 0
to 255, once a dump, and the streamer reads them in the same order, so
each sector's unread records form one run of pixels and need no flag of
their own. Per sector the buffer keeps a written place (the pixel after
the last record written, eight bits) and a pending bit, set by the write
of pixel 255 and cleared when the streamer is granted pixel 255. For the
write, pixel p holds an unread record while the pending bit is set and p
is at or past the streamer's place in that sector (pixel 0 while the
streamer is elsewhere). For the streamer, p holds one while the pending
bit is set, or while it is clear and p is below the written place. A
sector's record for pixel p
is written only while p holds no unread record, and the streamer reads p
only while it does. A slow SoC therefore holds back the dumps without
losing a record, and the streamer cannot send a record before it is
written. Assertions in the RTL hold the writes to pixel order and the
places to their bounds. MBIST's clear resets the pending bits and places.

Each echo SRAM serves one access a cycle in the order of Table 6. A request
that loses waits for the next free cycle and is not dropped. The record
write goes before the streamer, so that a sector's dump, and with it the
photons that wait behind the dump in the accumulator, is not held back by
the port: with the streamer first, a dump waited for the streamer to pass
the whole SRAM, and photons of the next frame took up to 109 edges to
their accumulator write against the bound of 7 (latency check). The cost
is the port's rate while a dump follows the streamer through one SRAM:
there the streamer gets every other cycle (Section 4.3). The four SRAMs
share one read path, so at most one of them is read in a cycle: a register
read also holds back the streamer for that cycle in the other three. The
winner is registered where it is decided, in the north of the column (the
launch register), and again beside the macro (the SRAM input register).
The lower SRAM pair stands about 1.5 mm from the arbiter, and the launch
register gives that wire a cycle of its own. Every access passes both
registers, so the order of the outcomes is unchanged.

.. table:: Table 6. Echo SRAM arbitration

   ======== ============================== ===========================================
   Priority Requester                      Note
   ======== ============================== ===========================================
   1        MBIST                          excludes the other three for the whole run
   2        register read of ECHO(g, h)    in every SRAM, the streamer waits
   3        record write of the sector     only while the pixel holds no unread
                                           record
   4        streamer read                  only while the pixel holds an unread
                                           record and no register read is granted
   ======== ============================== ===========================================

DOUT of each macro is registered at its pins, the register clocked only at
the edge after a read. A select register beside each pin register marks the
SRAM that was read, and each pair merges its two words by AND and OR beside
it, so that one word of 42 bits climbs the column past the upper pair.
The merged word is registered at the top of the column (the word
register), its clock also running only at the edge after a pin register
load, so that the climb from the lower pair has a cycle of its own. The
word reaches the streamer and the register block from that register, five
edges after the grant. A register read is answered one edge later, from
the read data register, and the register block waits for it (Section
5.2).

4.3 Streamer
------------

Each accepted frame start pushes a frame, with the mask of the powered
sectors, into the streamer's frame queue of two. The streamer sends each
frame on ``echo_data`` in the order sector 0 pixel 0 to sector 3 pixel 255,
skipping sectors outside the mask, and sends all records of one frame
before any record of the next. A streamer read reaches the pin register
four edges after its grant (the launch register, the SRAM input register,
the macro, then the pin register), the word register one edge later and
the output queue one edge after that. The output queue has seven entries,
which cover the six cycles from a grant to the port. An entry holds the
42 stored bits and the record's sector and pixel, and its entry 0 drives
``echo_data`` and ``echo_valid`` from flops.
The streamer therefore sends one record a cycle while ``echo_ready`` is
high, the records are written, no register read of a record is granted and
no dump writes the SRAM it reads. While the next frame's dump follows it
through one SRAM, it sends a record every other cycle. The rates measured
by the testbench, and the shortest frame period that they allow, are given
in the interface specification (Echo port rate).
While the frame queue is full, ``frame_ready`` is held low.

5. Register port
================

5.1 Crossing
------------

The register port runs on ``clk_reg``. When it takes a request it loads the
address, write flag and write data into held registers and raises a request
level, which reaches ``clk_core`` through a two-stage synchronizer. The
core side copies the held words, performs the access in the register block,
stores the read data in a held register and raises an acknowledge level,
which returns through a two-stage synchronizer. The port then raises
``reg_ack`` with the held read data and lowers its request level. The core
lowers its acknowledge when it sees the request fall, and the port takes a
new request only while the synchronized acknowledge is low. An access
therefore takes one synchronizer delay in each clock domain plus the access
itself in the core. The held words have no reset, so that a reset of one
side cannot change a word that the other side may be sampling.

A core-alive level, cleared by ``rst_n``, is synchronized into ``clk_reg``.
While it is low the port answers each request itself with read data 0,
including a request that it had already passed to the core, except that a
read which the core had already made may return the value it read. The
acknowledge and the core-alive level pass separate synchronizers, so the
port can see the acknowledge before the core-alive level falls, and it
then answers with the held read data.

5.2 Accesses
------------

The register block answers a plain register itself, two ``clk_core`` edges
after the access starts. A code table access is passed to the sector's
``cfg`` port, registered on both sides of the partition edge and again
where the answer enters the top, and waits in the sector for a cycle in
which the rebuild does not read. An echo record read is served by the echo
buffer at priority 2 of Table 6. A code table access while the sectors are
not on, and a code table or echo record access while STATUS.MBIST_RUNNING
is set, is answered by the register block with read data 0, without
reaching the sector or the echo buffer. It drops a write and sets its bit
in ERRORS.

6. Memories
===========

6.1 Macros
----------

The block uses the 24 SRAMs of Table 7. Each wrapper ties ``A_DLY`` (and
``B_DLY``) to 1, ties the bit masks to all ones and brings the BIST port to
its March C- engine. The wrapper also ties each functional clock pin and
its BIST clock pin to one net, because the macro switches between them
inside on ``BIST_EN`` while the Liberty times ``DOUT`` from the functional
clock pin only.

.. table:: Table 7. SRAMs

   ============= ===================================== ====== ================= ==============================
   Use           Macro                                 Count  Size (um)         Orientation
   ============= ===================================== ====== ================= ==============================
   Accumulator   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   16     702.83 x 136.97   turned a quarter, pins facing
                                                                                the sector's middle column
   Code table    ``RM_IHPSG13_1P_256x32_c2_bm_bist``   4      416.64 x 118.78   unturned, pins facing north
                                                                                into the window logic
   Echo buffer   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   4      784.48 x 118.78   turned a quarter (R90 west
                                                                                pair, R270 east pair), pins
                                                                                facing the shared channel
   ============= ===================================== ====== ================= ==============================

6.2 Timing budget
-----------------

The macros are slow against the 6.666 ns period. Table 8 gives the figures
from the kit's slow-corner Liberty at the slews of a placed design. The
budget below applies 5% derate to the data paths and 0.2 ns of setup
uncertainty.

.. table:: Table 8. SRAM figures at the slow corner

   ======================================================= ======================
   Item                                                    Value
   ======================================================= ======================
   clock-to-output of ``DOUT``, all three macros           5.15 to 5.40 ns
   the same with 5% derate                                 5.41 to 5.67 ns
   input hold, worst pin (``B_DIN``)                       up to 1.05 ns
   input setup, rising ``A_MEN`` or ``A_WEN``              at most 0.37 ns
   input setup, falling ``A_MEN`` or ``A_WEN``             about 0.49 ns
   flip-flop clock-to-output                               about 0.34 to 0.45 ns
   ======================================================= ======================

A read leaves 6.666 - 0.2 - 5.67 = 0.80 ns of the period, which has no room
for logic, so read data is registered at the pins with nothing in between.
If the SRAM clock pins were clocked together with their registers, each
input would need 1.05 + 0.05 = 1.10 ns of data delay to meet hold, on about
200 pins a macro. The clock tree therefore gives the SRAM clock pins a lead
of about 1.0 ns over the registers around them. Hold at the macro inputs
then needs only 0.10 ns, which the driving flop's own clock-to-output
covers with about 0.24 ns to spare. The lead adds 1.0 ns to the read path,
leaving 1.80 ns for the wire and the capturing flop's setup, and takes 1.0
ns from the write side. A register driving an SRAM input has 6.666 - 1.0 -
0.2 - 0.49 = 4.98 ns from its clock edge to the macro pin. After its
clock-to-output, about 4.6 ns of derated delay is left for logic and wire
(about 4.7 ns where only rising control edges, address or data are
involved). The paths into an SRAM may therefore carry a few levels of logic
(the address and write data multiplexers), while the paths out of it carry
none.

In the sector the accumulator SRAMs are clocked by the sector clock itself
and their registers by the accumulator's gated clock, which places the
gate's delay on the register side of the lead. The turned macros have their
supply pins on Metal4 running east-west, and they are reached from
TopMetal1 by stacked vias through Metal5. The first floorplan must show
that this grid connection and the pin access of a turned macro are clean.

7. Clocks
=========

7.1 Clock domains
-----------------

The block has the three mutually asynchronous clocks of Table 9.

.. table:: Table 9. Clocks

   ============ ================================ ===================================================
   Clock        Period                           Logic
   ============ ================================ ===================================================
   ``clk_core`` 6.666 ns, 40 ns in scan shift    the functional units of both levels
   ``clk_reg``  40 ns                            ``clk_reg`` side of the register port
   ``tck``      40 ns                            TAP, its status synchronizers, and the
                                                 falling-edge registers of ``tdo`` and the
                                                 start request
   ============ ================================ ===================================================

7.2 Clock gating
----------------

In the top, one gate per sector drives that sector's ``clk_core`` pin. The
sequencer opens the four gates together at power-up and closes them before
isolation at power-down. Inside the sector, the window, the lanes with the
bin sums, the accumulator registers, the echo finder and the MBIST engines
each have a gate, enabled in each cycle in which a register of the unit can
change and in every cycle of the sector reset, so that each unit's flops
see clock edges while the reset is held. The code table, receive buffer and frame control run on the sector
clock, and so do the accumulator and code table SRAMs. In the top, the
register block, the streamer and the echo SRAMs' pin registers have their
own gates. Each gate is the kit's ``sg13g2_slgcp_1`` behind
``corr_clock_gate``, with ``scan_en`` on its test enable, so the gates are
open during scan shift.

In ``test_mode`` a test clock multiplexer replaces ``clk_reg`` by
``clk_core``, so that the ``clk_reg`` flops can sit on the top's scan
chains.

7.3 Crossings
-------------

Each crossing uses one of the schemes of Table 10, and each crossing path
is bounded by one ``clk_core`` period.

.. table:: Table 10. Clock-domain crossings

   ============================= ================== ================== ===========================================
   Signal                        From               To                 Scheme
   ============================= ================== ================== ===========================================
   register request              ``clk_reg``        ``clk_core``       four-phase level, two-stage synchronizer,
                                                                       held address and data
   register acknowledge          ``clk_core``       ``clk_reg``        four-phase level, two-stage synchronizer,
                                                                       held read data
   core alive                    ``clk_core``       ``clk_reg``        level, two-stage synchronizer, reset to 1
   MBIST start request           ``tck``            ``clk_core``       four-phase level from a falling-edge
                                                                       register, two-stage synchronizer and
                                                                       acknowledge without reset
   MBIST start acknowledge       ``clk_core``       ``tck``            four-phase level, two-stage synchronizer,
                                                                       reset to 1
   MBIST RUNNING, REFUSED, DONE  ``clk_core``       ``tck``            level, two-stage synchronizer
   MBIST FAIL                    ``clk_core``       ``tck``            word without reset, held in ``tck`` from
                                                                       the first synchronized edge of DONE, and
                                                                       at that edge also taken straight into the
                                                                       captured word
   ``cor_pwr_ack``               asynchronous       ``clk_core``       level, two-stage synchronizer, reset to 1
   ============================= ================== ================== ===========================================

7.4 Partition edge budgets
--------------------------

Every functional port of the sector is registered on both sides of the
edge, and each level is timed alone against budgets that count from the
mean clock arrival of its own flops. The setup budget is 2.5 ns on each
side. The hold budgets follow from where the top clocks its flops against
the sectors. A sector input can change as early as the top's earliest flop
is clocked, and a sector output must hold until the top's latest flop is
clocked. With A the clock arrival of a flop timed flat, the sector's input
and output hold budgets (``-min``) are

    input  = min(0, A(top earliest) - A(sector mean)) - m
    output = -(A(top latest) - A(sector mean)) - m

rounded outwards to 0.05 ns, with a margin m of 0.05 ns for the next build.
Clock-to-output and wire delays are left out, which only adds margin. The
top's own run times its flops at the edge against the sector's timing
views, whose clock tree paths carry the sector's extracted insertion delay,
so both runs together cover every path across the edge. The project's flat
timing of the routed levels confirms it.

Table 11 gives the offsets measured flat on the routed layouts of runs r25
and r26 and the budgets taken from their worst values. The typical corner
takes the slow budgets.

.. table:: Table 11. Sector hold budgets

   ====== ======================= ======================= ========== ===========
   Corner Top earliest (ns)       Top latest (ns)         Input (ns) Output (ns)
   ====== ======================= ======================= ========== ===========
   slow   +0.095, -0.083          +0.254, +0.091          -0.15      -0.35
   fast   -0.008, -0.044          +0.100, +0.014          -0.10      -0.15
   ====== ======================= ======================= ========== ===========

The offsets moved by up to 0.18 ns between the two runs because the top's
tree is built against views of the sector, which the new budgets changed.

The block's own ports count from the mean arrival of all its flops, the
sectors' included, but the top's run sees only the top's flops. Timed flat
with sign-off's parasitics (run r28), the top's mean stood 0.055 ns after
the whole block's at the fast corner and 0.024 ns at the slow one, and
scan inputs met hold in the top's run by 0.006 ns and missed it flat by
0.048 ns. The top's hold budget of every input timed on ``clk_core`` (the
events, ``frame_start``, ``echo_ready``, the scan inputs, and the register
port's inputs in ``scan_shift``) is therefore the offset, rounded outwards
to 0.05 ns with the same margin: -0.15 ns at the fast corner and -0.10 ns
at the others. Flat timing takes no offset.

Hold at both levels is repaired in every mode at the slow and the fast
corner.

7.5 Timing model accuracy
-------------------------

Each level is handed off with a Liberty model at each corner, and the
read-back holds every value of every table of these models to the routed
netlist timed with its SPEF by the open timer. A value may differ from the
layout's by

    tolerance = A + E

where E bounds the error of the model's interpolation at the point read,
and A is the agreement that two timers reach on the same wires.

The layout is read at the slews that the driver of the delivered
constraints (``sg13g2_buf_2``) gives at each input, 0.03 to 0.10 ns at the
slow corner, and at the loads of those constraints plus the model pin's
own capacitance. These points fall between the index points of the
tables, which step from 0 through 0.0186, 0.039 and 0.0966 ns of slew and
from the pin capacitance through 0.0234 or 0.039, then 0.18 and 0.3 pF of
load. The timer interpolates linearly, which errs by at most

    E = f'' s (1 - s) h^2 / 2

at the fraction s of an interval of width h, where f'' is the largest
second divided difference of any row or column of the table beside that
interval. On the release 1.0 layouts E reached 0.0125 ns on the
clock-to-output delays of the echo port, whose 50 fF load lies between the
load points 0.0234 and 0.18 pF, and at most 0.002 ns on every setup and
hold value.

A covers the delay calculation of the two timers, the one that wrote the
model and the open one, on the same SPEF. In the release read-back (run
r33) the six setup and hold values of the top read at zero slew, where a
model value is a table entry and E is 0, agreed within 0.0091 ns at the
slow corner. A is therefore 0.010 ns, and the tolerance of a value lies
between 0.010 and 0.023 ns.

The tolerance is held on the side on which a model value promises the
integrator more than the routed block delivers. Such a value is
optimistic, and the following are optimistic:

* a setup, hold, recovery or removal constraint below the layout's,
* a late (maximum) delay of a clock-to-output or combinational arc below
  the layout's,
* an early (minimum) delay of such an arc above the layout's.

An optimistic error can hide a violation at the chip, so it must lie
within the tolerance. A pessimistic error only costs the chip margin, and
that margin is bounded by the timing of the model under a chip wrapper
against the port budgets, which the read-back runs for every mode and
corner. A pessimistic difference beyond the tolerance therefore does not
fail its arc. It is counted, and the largest is reported. Output slews
(``rise_transition``, ``fall_transition``) and clock tree paths are held
on both sides, because an error in either direction moves the chip's own
timing. A slew sets the delay of the chip's next stage, and a clock tree
path sets the skew between the chip's registers and the block's.

The models also state a minimum period and a minimum pulse width at each
clock pin. Both are checks of the block's own registers, which sign-off's
slack check holds on the routed layout at every corner, so the read-back
does not hold them. It reports each model value beside the open timer's
where that timer measures one. The open timer finds no pulse width check
at the block's clock pins. Both timers take the minimum period of ``tck``
from the half-cycle path between the TAP's state register
(``u_tap.state[1]``) and the falling-edge register that drives ``tdo``.
The model's period is the longer one, 3.079 against 2.917 ns at the slow
corner, 2.081 against 1.900 ns at the typical and 1.555 against 1.321 ns
at the fast. The other clock pins agree within 0.002 ns.

The read-back gives every input pin that the model's constraints hold
constant a slew of zero. Such a pin never switches, but the open timer
still takes the slew of its arc into the cell's output slew, where the
model writer does not. In the test model the sector outputs' clamps have
the isolation enable (slew 1.07 ns at the slow corner) on one input, and
without this the scan outputs were read 0.02 to 0.075 ns later than the
model gives.

The arcs are timed as the model states them: the constraints of the mode
the model was written in, without drivers or clock uncertainty, the 5%
derates on checks and none on delays, and without the exceptions that the
model writer leaves out (those with ``-to`` or ``-through`` and every
maximum delay on ports). A hardened block's clock tree path is its pin's
latency plus the insertion delay of its own model.

8. Resets
=========

``rst_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-stage reset synchronizer in their own domain. ``trst_n`` acts
directly on the TAP. The sector reset is a ``clk_core`` flop of the
sequencer that drives the reset pins of the sector flops, so it is both
asserted and released on a ``clk_core`` edge. No port accepts a transfer
while the logic behind it is in reset. Table 12 takes the minimum lengths
of the interface specification (Section 4.3) and gives the reason that each
suffices.

.. table:: Table 12. Reset lengths

   =============== ================= ======================================================================
   Reset           Minimum length    Why it suffices
   =============== ================= ======================================================================
   ``rst_n``       8 ``clk_reg``     The core flops are cleared at assertion without a clock. The
                   cycles (320 ns)   register port must also see the core reset, through the core-alive
                                     synchronizer, to answer a request that it had passed to the core.
                                     The synchronizer takes up to three ``clk_reg`` edges and the port
                                     one more, so eight cycles leave a margin of four. The 48
                                     ``clk_core`` cycles of the pulse cover the core's own two-edge
                                     release many times over, and the three edges in which the MBIST
                                     start synchronizer and acknowledge, which have no reset, take up
                                     the TAP's request level.
   ``rst_reg_n``   4 ``clk_reg``     The ``clk_reg`` side is cleared at assertion and drops its request
                   cycles (160 ns)   level. In the 24 ``clk_core`` cycles of the pulse the core side,
                                     which this reset does not touch, sees the request fall within three
                                     edges and finishes the access that it had taken without answering
                                     it. A slower core access is still safe, because the acknowledge
                                     synchronizer resets to 1 and the port takes no request until it
                                     reads the acknowledge low.
   ``trst_n``      1 ``tck`` cycle   The TAP flops and its synchronizers are cleared at assertion. The
                                     start request to the core is a level that the reset can only lower,
                                     so it cannot start a run, and a run already taken goes on. The
                                     start acknowledge synchronizer resets to 1, so the next start waits
                                     until the previous handshake is seen closed. The held FAIL word is
                                     cleared too, and the next capture that sees DONE takes the result
                                     from the controller again.
   sector reset    16 ``clk_core``   The sector flops take the reset at their pins without a clock. The
                   cycles            edges serve the cells without a reset: the clock gate latches,
                                     which take their enables in the first low phase of the running
                                     clock, and the SRAMs, which then see MEN low at several edges. The
                                     sector outputs are registered and cleared, so they hold their idle
                                     values long before isolation is released one cycle after the reset.
                                     The sequencer opens the sector clock one edge before it counts, so
                                     the sectors see 16 edges with the reset asserted.
   =============== ================= ======================================================================

A reset of one domain alone has these effects:

* ``rst_n`` clears the core domain, including the sequencer, so the sectors
  are held in reset, isolated and parked, and ``cor_pwr_req`` falls. While
  it is low the register port answers for the core, with read data 0 and
  writes dropped, apart from a read that the core had already made
  (Section 5.1).
* ``rst_reg_n`` clears only the port. After its release the port takes a
  new request as soon as it sees the crossing idle.
* ``trst_n`` returns the TAP to Test-Logic-Reset with IDCODE selected. An
  MBIST run in progress goes on, and its result stays readable.
* The sector reset is driven only by the sequencer, at power-up,
  power-down and the end of MBIST. It clears the sector and SECTOR_EN and
  starts the post-reset clear.

9. Modes
========

Timing is signed off in the five modes of Table 13 for the top and in
``func``, ``scan_shift`` and ``mbist`` for the sector. A powered-down
sector has no timing.

.. table:: Table 13. Sign-off modes

   ================ ============================================= ==============================================
   Mode             Clocks                                        Case analysis
   ================ ============================================= ==============================================
   ``func``         ``clk_core`` 6.666 ns, ``clk_reg`` and        ``scan_en`` 0, ``test_mode`` 0, none on
                    ``tck`` 40 ns                                 ``BIST_EN`` (BIST and functional paths
                                                                  both timed)
   ``scan_shift``   ``clk_core`` 40 ns, ``clk_reg`` flops on      ``scan_en`` 1, ``test_mode`` 1
                    ``clk_core`` through the test clock
                    multiplexer, ``tck`` 40 ns
   ``scan_capture`` as ``scan_shift``                             ``scan_en`` 0, ``test_mode`` 1
   ``mbist``        as ``func``                                   ``scan_en`` 0, ``test_mode`` 0, none on
                                                                  ``BIST_EN`` (BIST and functional paths
                                                                  both timed)
   ``sectors_off``  as ``func``, top only                         isolation enable 1, sector clock gates off
   ================ ============================================= ==============================================

In ``scan_capture`` the register port's handshake and held words, which
cross between unrelated clocks in ``func``, are paths of one clock between
the ``clk_core`` tree and the ``clk_reg`` tree behind the test clock
multiplexer, and are checked for setup and hold like any other path. The
reset pins act straight on the flops in ``test_mode``, so ``rst_n`` and
``rst_reg_n`` are timed as data inputs in capture, with recovery and
removal checks (Section 11.1).

The sector needs no capture mode of its own. ``test_mode`` reaches none of
its logic (the port has no load in the routed netlist), ``scan_en`` is 0 in
capture as in ``func``, and its one clock runs at 40 ns in capture against
6.666 ns in ``func``. Its ``func`` mode therefore checks every path inside
the sector with 33.3 ns less time for setup and with the same hold checks,
which do not depend on the period. Only the sector reset differs at the
partition edge, because in ``test_mode`` it comes from the ``rst_n`` pin.
The top's flat timing in ``scan_capture`` times that path with the
sectors' own netlists.

10. Power sequencing
====================

10.1 Handshake
--------------

The SoC's power controller switches VDD_COR from outside the block. The
sequencer talks to it over ``cor_pwr_req`` and ``cor_pwr_ack`` with a
four-phase handshake, and it starts a transition only from a settled
acknowledge. A stale acknowledge can then never release isolation while
VDD_COR is still falling. After ``rst_n`` the sequencer waits, with
STATUS.SEQ_BUSY set, until the synchronized acknowledge is low, and then
enters its off state.

10.2 Power-up
-------------

Writing CONTROL.POWER_ON = 1 in the off state powers the sectors up in this
order:

1. raise ``cor_pwr_req`` and wait for the synchronized ``cor_pwr_ack``,
2. open the sector clock gates with the sector resets held,
3. release the sector resets after 16 sector clock edges,
4. release isolation one cycle later, which enters the on state,
5. let each sector run its post-reset clear (Section 3.3).

Software then loads the code tables, which lie in VDD_COR, writes the
window and threshold registers, which lie in the top and survive, and sets
SECTOR_EN. The first frame start after both CLEAR_DONE and SECTOR_EN opens
the sector's first frame.

10.3 Power-down
---------------

Writing CONTROL.POWER_ON = 0 in the on state, with no MBIST run, powers the
sectors down in this order:

1. close ingress (``frame_ready`` and each ``ph<s>_ready`` low),
2. wait until the ingress queues, markers in flight and record buffers have
   been empty for 32 cycles,
3. close the sector clock gates,
4. assert isolation and the sector resets, which clears SECTOR_EN,
5. lower ``cor_pwr_req`` and wait for the synchronized ``cor_pwr_ack`` to
   fall, which enters the off state.

The sequencer follows the level of POWER_ON, so a power-up requested
during a power-down starts once the off state is reached, and a power-down
requested during a power-up or an MBIST run starts once that ends.

10.4 Isolation
--------------

Each sector output passes through an AND clamp of ordinary gates in the
top, driven by the always-on isolation enable. The idle value of each
clamped output is 0. The clamped outputs are ``ph_ready``, ``cfg_ack``,
``cfg_rdata``, ``rec_valid``, ``rec_data``, ``dump_done``, ``clear_done``,
``mbist_done``, ``mbist_fail`` and ``scan_out``. Each clamped functional
output is registered in the top behind its clamp, and ``scan_out`` goes
straight to the top's scan outputs.

The isolation enable is the sequencer's isolation register gated with
``test_mode``. Synthesis keeps it as one net from one gate, because the
netlist UPF names that net as the isolation signal of every clamp. Left
free, synthesis merged the gate into a cell of sector 1's receive buffer,
and the 51 clamps of that sector's record outputs had no net of their own
that the UPF could name.

10.5 Test mode
--------------

In ``test_mode`` the isolation enable is forced off, and ``cor_pwr_req`` is
forced high by an always-on gate after its flop. Scan therefore runs with
VDD_COR on, and no shifted bit can ask the SoC to cut it. MBIST does not
use ``test_mode``. It runs with ``test_mode`` at 0 after a normal power-up,
because a start is taken only in the sequencer's on state, which the forced
request would keep the sequencer from reaching after a reset.

11. Test
========

11.1 Scan
---------

All flops except those of the TAP are on scan chains. The TAP controls the
test and must keep its state while the chains shift, so it is left off the
chains and the exclusion is listed. A chain does not cross a power domain.
Each sector has ``SECTOR_CHAINS`` chains and the top ``TOP_CHAINS``, both
taken from ``corr_pkg`` (4 and 6, which gives 22 chains). Sector ``s``
chain ``k`` runs from ``scan_in[4s+k]`` to ``scan_out[4s+k]``, and the top's
own chains use ``scan_in[21:16]`` and ``scan_out[21:16]``. The chain length
is the number of flops of a domain divided by its chain count, which gives
791 or 792 flops in a sector chain and about 750 in a top chain. The top
had seven chains until the echo column's rework took a fifth of its flops
away, which left its chains at 645 flops, 1.23 times shorter than a
sector's. The longest of the 22 chains must be at most 1.10 times the
shortest.

Flops are swapped for scan flops after the floorplan, and the chains are
stitched after the first global placement. The flops of a level are put in
one order that snakes through 30 um bands from north to south, and that
order is cut into equal chains, so each chain covers one compact area. The
top's ``clk_reg`` flops are clocked through the test clock mux, which is a
second clock tree, so they come last in the order and the one chain that
reaches them does so through a lockup latch (``sg13g2_dllrq_1``, open while
the launching clock is low). No chain ends on the first stage of a
synchronizer. The stitch writes the chains of each level to a table, from
which the scan shift simulation takes the lengths.

Every scan output is held low outside ``test_mode``: the sector clamps AND
the sectors' chains with ``test_mode``, and the top's own chains leave
through an AND gate with ``test_mode``. In functional mode the pins then
carry neither chain data nor the unknown values of a sector that is off.

``clk_core``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
cross the partition edge unregistered. A register on ``scan_en`` would
itself be a scan flop and turn shift edges into captures, and a register on
a chain would put an always-on flop into a sector chain. These ports are
timed in ``scan_shift`` at 40 ns.

Stuck-at capture runs at the tester's shift rate of 25 MHz (40 ns) and is
timed in ``scan_capture``. Stuck-at faults need no at-speed edge, so one
period serves shift and capture and the tester keeps one timing set. The
pins keep the shift budget of 16 ns, 40% of the period, and so do
``rst_n`` and ``rst_reg_n``, which the tester may pulse between captures.
The tree builder ends the ``clk_core`` tree at the test clock
multiplexer's ``clk_core`` input as if it were a flop, and balances that
input against the flops. The multiplexer and the ``clk_reg`` tree below
it then put the register port's flops 0.045 ns after the top's mean
arrival at the slow corner on the layout of release 1.0, measured with
mid arrivals as sign-off's clock check measures them, so the two
branches already meet in capture. On the layout of release 1.1 (run
r38) they arrive 0.005 ns before the block's mean at the slow corner and
0.027 ns before it at the fast one. The flow's hold repair times
``scan_capture`` at both corners and pads the paths that the early and
late derates leave short.

In ``test_mode`` each asynchronous reset is taken straight from its pin
through a test multiplexer (inside ``corr_reset_sync``), because a 0
shifting past a synchronizer's last stage would otherwise clear its domain.
For the same reason the sector reset is taken from ``rst_n`` in
``test_mode``, and not from the sequencer's flop, which is on a chain. The
sector test multiplexers take the pin itself, not the core reset, so that
the path from the pin to the sector flops does not pass the core reset's
buffer tree and stays within one ``clk_core`` period.

11.2 MBIST
----------

MBIST is started through the TAP (MBIST_START) with ``test_mode`` at 0 and
``clk_reg`` running. A start is refused, with MBIST_STAT.REFUSED, unless
the sequencer is in its on state with CONTROL.POWER_ON set. Otherwise the
controller closes ingress, answers every code table and echo record
access itself from then on, and waits until the top has been idle for 32
cycles, and each sector closes its intake and waits until its receive
buffer, pipeline and echo finder are empty and its post-reset clear has
finished. The top is idle when no record waits in a receive buffer, no
SRAM access or register read is in flight, the frame queue is empty and
the streamer's output queue is empty. The
SoC must therefore take the records already queued on ``echo_data``
before the engines start; while it holds ``echo_ready`` low the run waits
in MBIST_STAT.RUNNING. The engines start only after these 32 cycles, so no
functional access is at the macros when ``BIST_EN`` rises, and the output
queue is empty when the run ends: the clear at the end withdraws no
offered record, and the streamer's credits, counted from the queue and
the reads in flight, are all free. The 24 engines then run March
C- at ``clk_core``, twice, with an all-zero and then an all-one background.
A run therefore takes 2 x 10 x 256 = 5,120 operations on each SRAM, one a
cycle. On the two-port macros the writes use port B and the reads port A.

Each engine raises ``BIST_EN`` one cycle before its first access and lowers
it one cycle after its last, so MEN is low for one cycle on each side of
each change of ``BIST_EN``, as the macro's datasheet requires. The
functional MEN is low around the change because the units are drained.
A reset stops a run and clears the engine's MEN, WEN and REN at once.
Once the first access may have been made, a second register holds
``BIST_EN`` high until the first clock edge in reset, so that the macro
sees MEN low at an edge on each side of the fall. In the cycle after
``BIST_EN`` rises no access has been made, and a reset there clears it at
once. The hold is not taken in that cycle because a sector clock stops
while its reset is held, at power-up and after ``rst_n``, and a
``BIST_EN`` raised at the last edge before such a reset would stay high
until the clock runs again. In a two-state simulation from a random start
state the sector resets can arrive as late as the first ``clk_core`` edge,
and in release attempt r36 that edge raised ``BIST_EN`` with BIST_MEN
high. The contents are lost to the run in any case.

Every simulation takes the project's own model of each macro, which wraps
the kit's behavioral core with the macro's pins. The model stops a run
with an error when MEN or BIST_MEN is high at the last clock edge before
or the first edge after a change of ``BIST_EN``. A change between clock
edges, which only a reset makes, is reported and judged only on request.
The plusarg ``+sram_fault=SCOPE:BIT`` (a comma-separated list) makes the
named SRAMs return that data bit inverted on every read. Write-through
data is not changed, so that an engine comparing a write with itself
passes the fault.

A run destroys the contents of all 24 SRAMs. When all engines have
finished, the controller latches the 24 results, asserts the sector resets
for 16 cycles through the sequencer and marks the echo buffer empty by
clearing the pending bits, the written places, the streamer's frame queue
and its read index. The sector reset
clears SECTOR_EN, the windows and the accumulator pipelines, and each
sector runs its post-reset clear again. The streamer sends nothing until
the next dump, and the code tables must be reloaded.

The TAP takes an update of MBIST_START on the falling edge of ``tck`` in
Update-DR, where IEEE 1149.1 places it, in the register that drives the
start request, so the request leaves without a further ``tck`` edge and
``tck`` may stop after it. An update made while the previous handshake is
still closing is kept in a second falling-edge register and sent once the
synchronized acknowledge is low. The paths from the state register to
both are half-cycle paths, like the one to the register that drives
``tdo`` (Section 7.5). With ``tck`` stopped the TAP cannot lower the
request, so the controller's synchronizer and acknowledge have no reset
and follow the request level while ``rst_n`` is low. A held request that
the core had taken is then not taken again after the reset, and one that
the reset met before the core took it is dropped. In ``clk_core`` the request passes the
controller's two-stage synchronizer, and the next edge sets RUNNING, which
closes the sequencer's ``open`` term at once, so the registered
``frame_ready`` and ``ph<s>_ready`` fall at the edge after. The interface
specification (Section 4.2) gives the resulting bound.

MBIST_STAT is captured from a status word formed in ``tck``. RUNNING,
REFUSED and DONE each cross in a two-stage synchronizer of their own.
RUNNING falls and DONE rises at one ``clk_core`` edge, but the two
synchronizers can resolve a ``tck`` edge apart, so RUNNING is held for
one more ``tck`` edge and is masked while DONE is set. A capture at the
end of a run therefore shows RUNNING or DONE, never both and never
neither. The controller latches the FAIL bits before DONE rises and keeps
them until the next start. They have no reset, because DONE reaches the
TAP up to two ``tck`` edges after ``rst_n`` has cleared it in the
controller, and a capture that still shows DONE must carry the FAIL bits
of the same run. At the first ``tck`` edge that sees the
synchronized DONE they are loaded into a held word, and a capture at that
same edge takes them straight from the controller, so the first capture
that shows DONE carries the run's result. While the synchronized DONE is
0 the captured FAIL bits are 0.

11.3 Test plan
--------------

Table 14 names the run that covers each test of the block. Runs at RTL
take the testbench's runs (``+test=NAME``), which sign-off's bench check
also runs, and the final-netlist runs take the ECO netlists of both levels
with the kit's cell models, the project's SRAM models and no timing. The
runs marked ECO 1 belong to the testbench patched with ECO 1, and
sign-off runs them as an extra bench of ``corr_top_eco1``. CI runs the
first group on every change, and ``make signoff`` runs the second on the
netlists that it has just routed, after sign-off of both levels.

Where the interface specification fixes a count that the ports show, the
runs check it exactly: ``frame_ready`` and ``ph<s>_ready`` low at the edge
after an accepted frame start, the figures of the echo port rate, and the
first register access after ``rst_reg_n`` in test mode, two edges later
than on an idle port. The start of an MBIST test 32 cycles after the last
owed record is seen only through the end of the run at ``frame_ready``, so
the mbist run holds that end to the same distance from the last record in
each run, and later by a register read made within the 32 cycles. The
sector resets, the release of isolation and CLEAR_DONE are seen only
through the register port, whose crossing blurs them by several cycles,
and are not checked to the cycle.

.. table:: Table 14. Test plan

   ================================================= ======================================== ============
   Test                                              Run or target                            Where
   ================================================= ======================================== ============
   Workload at full flood, throughput figure         bench run ``workload``                   CI
   Random traffic with backpressure                  bench runs ``random1``, ``random2``      CI
   Frame starts, dumps, closed sectors               bench runs ``frames``, ``stagger``,      CI
                                                     ``darkgap``
   Record backpressure from the SoC                  bench run ``backpressure``               CI
   Echo port rate, steady and behind a dump, and     bench run ``echorate``                   CI
   the shortest frame period, each to the cycle
   Each reset alone, in mid-traffic, at its minimum  bench run ``resets``                     CI
   length, in pairs, staggered and all together, in
   each cycle of a register transfer, of an MBIST
   start handshake and of DONE's transfer to the
   TAP, in test mode, and an access in the first
   cycle after each
   The same from a random start state                ``test-resets-random`` (seeds 1 to 4)    CI
   Power cycles, reload and a decoded first frame    bench run ``power``                      CI
   MBIST through the TAP, refused, under traffic,    bench run ``mbist``                      CI
   behind join stalls and with ``echo_ready`` low,
   and its end timed from the last owed record
   MBIST with a read fault in four SRAMs, each       bench run ``mbistfault``                 CI
   macro kind among them, reporting exactly their
   FAIL bits (0x222200)
   MEN check and fault run failing on a bad input    ``sram-cases``                           CI
   MEN rule judged also under the resets, passing    ``test-eco-men-resets``,                 CI
   with ECO 1 and stopping on the frozen RTL         ``case-sram-men-resets-frozen``
   MBIST_STAT read once after ``tck`` stood still    bench run ``tappark`` (ECO 1)            CI
   through the end of a run
   MBIST_STAT polled over every ``tck`` phase of     bench run ``tappoll`` (ECO 1)            CI
   the end of a run
   MBIST start with ``tck`` stopped after Update-DR  bench run ``tapstart`` (ECO 1)           CI
   The three TAP runs failing on the frozen RTL      ``case-eco-tap-frozen``                  CI
   MBIST_STAT captured while ``rst_n`` falls after   bench run ``tapresetread`` (ECO 1)       CI
   a failing run, with ``tck`` stopped through the
   run
   MBIST start with ``tck`` stopped after Update-DR  bench run ``tapresetstart`` (ECO 1)      CI
   and met by ``rst_n`` before and after the core
   took it, then MBIST_STAT read
   The two runs across ``rst_n`` failing on ECO 1    ``case-eco-tap-premend``                 CI
   without the controller's repairs
   Photon to accumulator write within 7 cycles       ``test-latency``                         CI
   Reference model                                   ``test-model``                           CI
   Coverage and mutants                              sign-off's coverage and mutants checks   CI
   Routed netlists equal to the RTL, and the ECO     ``eq-corr_sector``, ``eq-corr_top``,     CI
   netlists equal to the patched RTL                 ``eq-corr_sector_eco1``,
                                                     ``eq-corr_top_eco1``
   MBIST on all 24 SRAMs through the TAP, final      ``test-gate-mbist``                      make signoff
   netlists
   Every top output known while the sector outputs   ``test-gate-power``                      make signoff
   are unknown, and a frame that decodes against
   the model after power returns, final netlists
   The resets run on the final netlists              ``test-gate-resets``                     make signoff
   The same from a random start state                ``test-gate-resets-random`` (seeds 1, 2) make signoff
   No control output unknown after reset             ``test-xprop``                           make signoff
   Scan shift through every chain                    ``test-scan-shift``                      make signoff
   Each final-netlist check failing on a bad input   ``netlist-cases``                        make signoff
   Timing across the partition edges                 ``flat-timing``                          make signoff
   Hand-off views read back and held to the layout   ``handoff-check``, ``case-handoff``      make signoff
   The kit's recommended TopMetal2 space (TM2.bR)    ``corr_top_eco1-topmetal2``,             CI and make
   on the ECO top's GDS, and the check failing on    ``case-topmetal2-rules``                 signoff
   bad layouts
   The same check failing on the frozen top with     ``case-topmetal2-frozen``                make signoff
   its five markers
   ================================================= ======================================== ============

12. Floorplan
=============

12.1 Die
--------

The outline is 4:3. Its area is fixed at RTL freeze as the placed area of
all levels (standard cells and macros) divided by 0.63, plus the 300 x 300
um keep-out, and must stay within the 7 mm2 that the chip allows. The first
estimate was 0.9 mm2 of placed area a sector and 0.6 mm2 in the top, which
gave a first floorplan of 3,000 x 2,250 um (6.75 mm2).

At RTL freeze the placed area is 3.989 mm2 (Section 12.5), and the rule
gives 3.989 / 0.63 + 0.09 = 6.422 mm2. On the placement grid (0.48 um
sites, 3.78 um rows) the die is 6,097 sites by 581 rows, 2,926.56 x
2,196.18 um (6.427 mm2). The core leaves one row free along the south and
north edges.

12.2 Sector
-----------

The sectors form one row along the south edge, west of the keep-out in the
southeast corner. A sector is at most (W - 430)/4 wide, where the 430 um
are the 20 um west margin, three channels of 30 um, the 20 um clearance to
the keep-out and the 300 um keep-out. At W = 2,926.56 um this gives 624 um,
narrower than the 703 um accumulator macro. The accumulator SRAMs are
therefore turned a quarter and stand as two strips of two macros along the
west and east edges of the sector, pins facing the middle column. The
strips are 2 x 702.83 = 1,406 um long.

The sector is 1,272 sites wide (610.56 um), which leaves the echo column's
streamer channel at the top 116 um wide (Section 12.3). The column between
the strips is 610.56 - 2 x 136.97 = 336.6 um wide. It holds the lanes and
bin sums in its centre and each bin's read-modify-write logic beside its
SRAM's pins. The sector is 509 rows high (1,924.02 um): a free row at each
edge, a south band of 58 rows that holds the receive buffer, the emission
window and the code table (119 um tall, 37.8 um above the south edge), the
accumulator strips (2 x 189 rows) and a north band of 71 rows with the echo
finder, the MBIST engines and the pins to the top. On the first outline
(642.24 x 2,018.52 um, bands of 70 and 84 rows) the west and east ends of
both bands held almost no cells.

12.3 Top
--------

The top owns a 60 um south strip under the sectors (ingress, ready clamps,
marker injection), the channels between the sectors, a north strip above
them (sector clock gates, output clamps and record buffers above each
sector, register port, TAP, sequencer and MBIST controller), and the column
above the keep-out. In height, 60.48 + 1,924.02 + 211.68 = 2,196.18 um. The
south strip was first planned at 40 um. It was widened to 60 um because the
VDD_COR and VSS collectors along the south edge, which carry every tap's
current to the sector straps, need the width to keep the top's share of the
IR drop in reach.

The sector row ends at 20.16 + 4 x 610.56 + 3 x 30.24 = 2,553.12 um, 73 um
west of the keep-out. The column is 353 um wide and holds the four echo
SRAMs turned a quarter, two side by side and two high (2 x 784.48 = 1,569
um), facing a 115.5 um channel with the echo buffer logic and the streamer.
On a 3,000 um die a 62 um channel left a quarter more global-route overflow
at its mouth. Without the column the echo buffer would need a north strip
of about 320 um. Channels between the partitions are at most 40 um wide.

The keep-out holds no cells and no metal on any layer. The floorplan
enforces it with a placement blockage, an obstruction on each routing layer
and the removal of the rows inside it.

12.4 Pins and layers
--------------------

The pins are placed as in Table 15.

.. table:: Table 15. Pin sides

   ====================================================== ======================================
   Pins                                                   Side
   ====================================================== ======================================
   ``ph<s>_data``, ``ph<s>_valid``, ``ph<s>_ready``       top south edge, under sector s
   ``frame_start``, ``frame_ready``                       top south edge, middle of the row
   ``echo_data``, ``echo_valid``, ``echo_ready``          top north edge, above the echo column
   other top ports                                        top north edge, above the sectors
   sector events (``ph_*``)                               sector south edge
   other sector ports                                     sector north edge
   ====================================================== ======================================

Partitions route signals on Metal1 to Metal5, and their grid is on Metal5
and TopMetal1. The top routes signals on Metal1 to TopMetal1, and TopMetal2
carries only power.

12.5 Placed area
----------------

Table 16 gives the placed area of each level at RTL freeze, measured on the
routed sector (run r16) and the routed top (run r23), and the die that the
63% rule gives. The top's figure includes its clock tree, repair, hold and
port buffers and antenna diodes, and leaves out fill.

.. table:: Table 16. Placed area and the die at 63%

   ============================ ============== ============== ==============
   Level                        Cells (mm2)    Macros (mm2)   Placed (mm2)
   ============================ ============== ============== ==============
   Sector, each                 0.354          0.435          0.789
   Four sectors                 1.416          1.738          3.154
   Top                          0.462          0.373          0.835
   Whole block                  1.878          2.111          3.989
   ============================ ============== ============== ==============

The rule gives 3.989 / 0.63 + 0.09 = 6.422 mm2, the die of Section 12.1.
Laid out on it (run r31), the whole block places 3.983 mm2 in the 6.337
mm2 outside the keep-out (62.9%), each sector 0.787 mm2 in its 1.175 mm2
(67.0%), and the top 0.833 mm2 in the 1.638 mm2 that the sectors and the
keep-out leave (50.9%).

12.6 Global-route congestion
----------------------------

The map below gives the global-route congestion of the top in the layout
of release 1.1 (run r38), as ``make corr_top-groute-picture`` draws it
from the saved global route.

.. image:: images/corr_top_congestion.png
   :width: 700
   :alt: top global-route congestion, overflow at the north ends of the channels between sectors 1 and 2 and between sectors 2 and 3

12.7 ECO 1
----------

The delivered layouts of both levels are ECO 1 on release 1.1's routed
databases, which ``make`` rebuilds from the frozen RTL and flow. The RTL
and testbench changes stand as patches in ``eco/eco1``, applied to a copy
of ``rtl/`` and ``tb/`` that the patched synthesis reads with the frozen
settings. The edits come from three netlists: the frozen synthesis, the
patched one and the routed netlist, whose nets are matched by structure.
Ports, registers (by name), macros and cells that the RTL instantiates are
the leaves, a gate is its cell family with its inputs, and buffers pass
their input on. Each register and macro pin in or behind the changed
modules (the March engines, the TAP and the MBIST controller) whose cone
differs is proved to compute a new function before it is rewired, so logic
that synthesis only rebuilt differently stays as routed. A register of a
changed module that both syntheses map alike counts as unchanged, so a
cone that reads only such registers there is not compared. The new logic reuses every net that
the routed netlist already has. A register that the patch adds is placed
beside a kept register of its module, on that register's clock leaf or
on a copy of the leaf's driver where the leaf is full, and a scan flop
joins the chain behind it. The ECO stage sweeps the logic left without
loads, legalizes the new cells with every other cell locked, repairs
slew, capacitance, fanout and setup on the placed estimate (a 0.1 ns
setup margin for sign-off's extraction), routes the touched nets again
and counts the scan chains anew. Sign-off's frozen check holds each
level's ports, pin shapes, pin order and outline to the start.

On the top the ECO begins with a stage of its own on the routed database,
before the edits, which keeps the TopMetal2 straps to the kit's
recommended rule TM2.bR (layout rules, Section 5.25): beside a TopMetal2
line wider than 5 um, over a parallel run of more than 50 um, the space is
at least 5 um. The frozen grid keeps only the main rule's 2 um between the
VDD and VSS straps of each of the five channels, over the whole die
height. The stage narrows each channel's VDD strap on its east side to
5 um from the VSS strap, from 14.24 to 11.24 um in the three channels
between sectors and from 6.58 to 3.58 um in the west margin and beside
the keep-out. It makes the 12 VDD via arrays between TopMetal1 and
TopMetal2 that reached into the strip again with the columns of cuts that
fit, and gives the two VDD supply pins that the narrowed straps leave
partly bare a TopMetal2 patch of their own shape. TopMetal2 carries no
signal, so no signal wire changes, and the pins keep their shapes.
Sign-off's DRC runs the kit's main and extra rules but not the
recommended ones, and the kit's deck, asked for TM2.bR, finds no marker
between two lines that are both wider than 5 um. The project's TopMetal2
check therefore measures the rule on the top's GDS itself: it finds the
five pairs in the frozen top and none in the ECO top.

Table 17 gives the edits at each level, as the ECO of run r45 made them
and sign-off's frozen check counted them (removed cells include the
antenna diodes of swept nets, and rerouted nets those that the router
moved beside the touched ones, and at the top VDD, whose straps the first
stage changed).

.. table:: Table 17. ECO 1 at each level (run r45)

   ============================ ============ ============
   Figure                       Sector       Top
   ============================ ============ ============
   Registers added              5            5
   Register and macro pins      38           60
   rewired
   Cells of the edits           200          160
   Cells added, repair          278          203
   included
   Cells removed                103          94
   Start cells moved            0            0
   Nets routed again            838          565
   Cell area added (um2)        1,969        1,294
   Scan chain lengths           791 to 795   752 to 755
   ============================ ============ ============

13. Power grid
==============

13.1 Structure
--------------

Each partition has its own grid, tied only to VDD_COR and VSS, and its
supply pins are its TopMetal1 straps, which run north-south. The supply
enters the top on TopMetal2 at five evenly spaced taps per rail, with
VDD_COR and VSS along the south edge west of the keep-out and VDD along the
north edge. VSS and VDD_COR enter in the south, while most of the top's own
VDD and VSS load lies in the north strip, so the top's metal must carry
each rail across the whole die height. TopMetal2 straps therefore run
north-south over the whole die, above the partitions' TopMetal1 straps and
joined to them along their length, and TopMetal1 collectors run east-west
along the edges to join the taps. Both run against their layers' preferred
directions, which the grid generator does not do, so the grid script draws
them as special wires with their own via arrays. The fuse-bank corner
forces the VDD_COR straps of sector 3 to route around the keep-out.
Straps of different nets on TopMetal2 keep 5 um of space where either is
wider than 5 um over a run of more than 50 um, the kit's recommended rule
TM2.bR. The frozen grid keeps 2 um between each channel's VDD and VSS
straps, and ECO 1 narrows the channels' VDD straps to the 5 um (Section
12.7).

With TopMetal2 left east-west, only the channel straps would carry current
north. A hand estimate (about 0.2 A on VDD_COR over five TopMetal1 paths of
2 mm) then gives a drop near 3%, well over the top's share below. The first
floorplan therefore reports ``check_power_grid`` and an IR estimate of the
top.

13.2 IR budget
--------------

The limit is a static drop of 2% on VDD, VDD_COR and VSS at 1.25 times the
power of the full-flood workload. Sign-off measures at the workload's own
power, and the drop scales with the current, so the limit there is 2% /
1.25 = 1.6%. The drops of the two levels add, and the 1.6% is split evenly
into 0.8% in each partition and 0.8% in the top. The top's sign-off takes
the real taps as its sources.

Table 18 gives the drops that sign-off measured at both ECO levels on the
die of Section 12.1 (run r45), with ECO 1's narrower VDD straps.

.. table:: Table 18. Static IR drop at the workload's power (run r45)

   ======= ========== ============= =========== ================
   Net     Top (%)    Sector (%)    Sum (%)     Sum x 1.25 (%)
   ======= ========== ============= =========== ================
   VDD     0.523      --            0.523       0.654
   VDD_COR 0.230      0.037         0.267       0.333
   VSS     0.545      0.038         0.583       0.728
   ======= ========== ============= =========== ================

14. Targets
===========

Table 19 lists the targets and how each is measured.

.. table:: Table 19. Targets

   ============================ ================================ =========================================
   Target                       Limit                            Measured by
   ============================ ================================ =========================================
   Throughput                   one photon a cycle a sector,     the testbench's workload run, as
                                4,000 a 1,000 cycles in all      accepted photons a 1,000 cycles over the
                                (600 M photons/s)                cycles of open frames, printed as
                                                                 ``FIGURE photons_per_kcycle N``, with
                                                                 the rate over whole frames (dumps
                                                                 included) printed beside it
   Latency                      photon accepted to accumulator   the project's latency test, which sees
                                write in at most 7 cycles        the SRAM write port (the design gives 6)
   Timing                       closed in each mode              sign-off at the slow and fast corners
                                                                 with 5% OCV
   Static IR drop               0.8% a level at the workload's   sign-off at each level, with
                                power                            ``check_power_grid`` and an estimate at
                                                                 the first floorplan
   Scan chains                  inside one domain, lengths       the floorplan check script and the scan
                                within 10%                       shift simulation
   Die area                     at most 7 mm2                    the floorplan script
   ============================ ================================ =========================================
