======================================
Dandenong-CORR interface specification
======================================

Dandenong-CORR correlates the photon events of four emitter sectors with
the pulse codes of their emitters and reports the two strongest echoes of
every pixel at the end of each frame. This document gives everything that
is seen at the ports and registers of ``corr_top`` and of the sector
partition ``corr_sector``. The plan of the units behind them is in the
Dandenong-CORR design specification.

Times are counted in ``clk_core`` edges unless a clock is named. Edge 0 is
the edge at which a port accepts a transfer.

1. Ports of corr_top
====================

1.1 Clocks, resets and power control
------------------------------------

The block has three clocks, asynchronous to each other.

=============== ===== ===========================================================
Port            Dir   Function
=============== ===== ===========================================================
``clk_core``    in    core clock, 150 MHz (6.666 ns); 25 MHz in scan shift
``rst_n``       in    core reset, asserted low asynchronously, released on
                      ``clk_core``; also holds every sector in reset
``clk_reg``     in    register port clock, 25 MHz
``rst_reg_n``   in    register port reset, asserted low asynchronously,
                      released on ``clk_reg``
``tck``         in    test clock, 25 MHz
``trst_n``      in    TAP reset, asynchronous, active low
``cor_pwr_req`` out   request to the SoC power controller to supply VDD_COR
``cor_pwr_ack`` in    VDD_COR is on; asynchronous, synchronized in the top
=============== ===== ===========================================================

1.2 Photon ingress and frame control
------------------------------------

Each sector ``s`` (0 to 3) has its own event port. Every port uses
valid/ready: a transfer takes place at an edge where valid and ready are
both high. Valid, once high, must stay high with the data unchanged until
the transfer.

==================== ===== =======================================================
Port                 Dir   Function
==================== ===== =======================================================
``ph<s>_data[31:0]`` in    event word, Table 1
``ph<s>_valid``      in    event offered
``ph<s>_ready``      out   event accepted at this edge if valid is high
``frame_start``      in    one-cycle pulse that ends the current frame and
                           starts the next one
``frame_ready``      out   high while a frame start will be accepted
==================== ===== =======================================================

The event word is laid out as in Table 1.

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
31:24   pixel        pixel of the sector, 0 to 255
23:8    timestamp    TDC bins since the frame start, modulo 2^16
7:1     reserved     ignored
0       timing_only  1: the event advances the emission window and adds no
                     count
======= ============ ==========================================================

1.3 Echo records
----------------

============== ===== ============================================================
Port           Dir   Function
============== ===== ============================================================
``echo_data``  out   64-bit echo record, Table 2
``echo_valid`` out   a record is offered
``echo_ready`` in    the SoC takes the record at this edge if valid is high
============== ===== ============================================================

The record of one pixel is laid out as in Table 2.

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
7:0     pixel        pixel within the sector
9:8     sector       sector number
15:10   zero
16      echo0_valid  the strongest bin is at or above the threshold
17      echo1_valid  the second strongest bin is at or above the threshold
23:18   zero
27:24   echo0_bin    bin of the strongest count (0 when echo0_valid is 0)
31:28   echo1_bin    bin of the second strongest count (0 when not valid)
39:32   echo0_count  its count (0 when not valid)
47:40   echo1_count  its count (0 when not valid)
63:48   offset       window offset of the frame that the record closes (0
                     in the records that close the first frame after a
                     sector reset)
======= ============ ==========================================================

1.4 Register port
-----------------

The register port is a four-phase request/acknowledge port on ``clk_reg``.
``reg_addr`` is a word address.

=================== ===== ==========================================================
Port                Dir   Function
=================== ===== ==========================================================
``reg_req``         in    request; held high until ``reg_ack`` is high
``reg_we``          in    1 write, 0 read; stable while ``reg_req`` is high
``reg_addr[15:0]``  in    word address; stable while ``reg_req`` is high
``reg_wdata[31:0]`` in    write data; stable while ``reg_req`` is high
``reg_ack``         out   the access is done; stays high until ``reg_req`` falls
``reg_rdata[31:0]`` out   read data, valid while ``reg_ack`` is high (0 after a
                          write)
=================== ===== ==========================================================

A transfer is: the master raises ``reg_req``, the block raises ``reg_ack``,
the master lowers ``reg_req``, the block lowers ``reg_ack``. A new request
may be raised once ``reg_ack`` is low. Every request is answered; none is
dropped silently.

1.5 TAP and test
----------------

=================================== ===== ==================================================
Port                                Dir   Function
=================================== ===== ==================================================
``tms``, ``tdi``                    in    IEEE 1149.1 test mode select and data in
``tdo``                             out   IEEE 1149.1 data out, changes on the falling
                                          edge of ``tck``
``scan_en``                         in    scan shift enable
``test_mode``                       in    1 during scan test only
``scan_in[SCAN_CHAINS-1:0]``        in    scan chain inputs
``scan_out[SCAN_CHAINS-1:0]``       out   scan chain outputs
=================================== ===== ==================================================

``SCAN_CHAINS`` is ``4 * SECTOR_CHAINS + TOP_CHAINS`` from the package
``corr_pkg``. Chain ``s * SECTOR_CHAINS + k`` is chain ``k`` of sector ``s``;
the top's own chains follow. In the RTL the chains are not yet stitched
and every ``scan_out`` bit reads 0.

2. Registers
============

2.1 Register map
----------------

Addresses are word addresses on ``reg_addr``. An address that the map does
not list reads 0 and ignores writes; its access is answered normally.

=============== ============== ====== ============================================
Address         Name           Access Function
=============== ============== ====== ============================================
0x0000          ID             RO     0x434F5252
0x0001          CONTROL        RW     Table 3
0x0002          STATUS         RO     Table 4
0x0003          ERRORS         W1C    Table 5
0x0004          WIN_OFFSET     RW     [15:0] offset of the frame that the next
                                      frame start opens
0x0005          WIN_STEP       RW     [15:0] added to WIN_OFFSET at each frame
                                      start
0x0006          WIN_LIMIT      RW     [15:0] a stepped offset at or above this
                                      value becomes 0
0x0007          THRESHOLD      RW     [7:0] least count that reports an echo
0x0008          FRAME_COUNT    RO     frame starts accepted since ``rst_n``
0x1000 + 0x100s CODE(s, w)     RW     code table word ``w`` (0 to 255) of
+ w                                   sector ``s``: interval 2w in [15:0],
                                      interval 2w+1 in [31:16]
0x2000 + 2g + h ECHO(g, h)     RO     record of global pixel g = 256s + p;
                                      h = 0 bits 31:0, h = 1 bits 63:32;
                                      before the pixel's first record
                                      after power-up or MBIST, only the
                                      pixel, sector and zero fields are
                                      defined
=============== ============== ====== ============================================

All RW registers reset to 0 on ``rst_n``. Unused bits read 0.

2.2 CONTROL
-----------

The CONTROL register holds the power request and the sector enables.

====== ============ =================================================================
Bit    Name         Function
====== ============ =================================================================
3:0    SECTOR_EN    1: sector s may open a frame at the next frame start. Every
                    bit is held at 0, with writes dropped, while the sector
                    resets are asserted (from a power-down through the off
                    state until their release in the power-up, and at the end
                    of MBIST), so software sets it after loading the sector's
                    code table.
4      POWER_ON     1: the sectors are to be powered; 0: parked. The sequencer
                    follows the bit's level. A value written during a
                    power-up, a power-down, an MBIST run or the wait after
                    ``rst_n`` takes effect when that ends.
====== ============ =================================================================

2.3 STATUS
----------

====== =============== ==============================================================
Bit    Name            Function
====== =============== ==============================================================
0      FRAME_READY     the value of the ``frame_ready`` port
1      SECTORS_ON      the sequencer is in its on state
2      SEQ_BUSY        the sequencer is powering up or down or, after ``rst_n``,
                       waits for ``cor_pwr_ack`` to fall
6:3    CLEAR_DONE      sector s has finished its post-reset clear
7      MBIST_RUNNING   an MBIST run is in progress
====== =============== ==============================================================

2.4 ERRORS
----------

Each bit is set by the event it names and cleared by writing 1 to it.

====== =============== ==============================================================
Bit    Name            Set when
====== =============== ==============================================================
0      FRAME_OVERRUN   a ``frame_start`` pulse came while ``frame_ready`` was low;
                       the pulse was ignored
1      OFF_ACCESS      a code table access came while the sectors were not on;
                       a read returned 0 and a write was dropped
2      BUSY_ACCESS     a code table or echo record access came while
                       STATUS.MBIST_RUNNING was set, which includes the sector
                       reset at the end of the run; a read returned 0 and a
                       write was dropped
====== =============== ==============================================================

3. Normal operation
===================

3.1 Power-up and configuration
------------------------------

After ``rst_n`` the sectors are off and isolated and ``cor_pwr_req`` is 0.
The sequencer waits, with STATUS.SEQ_BUSY set, until the synchronized
``cor_pwr_ack`` is 0, and then enters its off state. Software then:

1. writes CONTROL.POWER_ON = 1. The block raises ``cor_pwr_req`` and waits
   for ``cor_pwr_ack``. It then runs the sector clocks with the sector
   resets held for 16 cycles, releases the resets, and releases the
   isolation one cycle later. Each sector clears its 256 accumulator rows
   (about 260 cycles) and sets STATUS.CLEAR_DONE.
2. loads the 256 code words of each sector.
3. writes WIN_OFFSET, WIN_STEP, WIN_LIMIT and THRESHOLD.
4. sets CONTROL.SECTOR_EN.

The first frame start after both CLEAR_DONE and SECTOR_EN are set opens the
sector's first frame.

3.2 Code and emission window
----------------------------

A sector's code is 512 intervals of 16 bits, each 1 to 32767 TDC bins.
Emission k of a frame has the time e(0) = 0 and e(k+1) = e(k) +
interval(k mod 512), modulo 2^16. Emission times are rebuilt from the code
table in order, and the code restarts at interval 0 at every frame start.

An emission is reached by an event whose timestamp ts satisfies
(ts - e) mod 2^16 < 2^15. The window holds the ``LANES`` most recent
reached emissions. Before an event is correlated, every emission that it
reaches joins the window, one a cycle: an event that reaches n pending
emissions is held at the head of the sector's receive buffer for n - 1
extra cycles, and the events behind it wait. The frame start empties the
window.

The front end must send a timing-only event whenever a sector has had no
event for the shortest interval of its code, counting from the frame start
(timestamp 0). The first event of a frame then comes at most that interval
after the frame start, and consecutive events of a sector are never more
than one interval apart. Each event therefore reaches at most one pending
emission, and the modulo-2^16 comparisons stay within half the range.
Events must come in timestamp order within a frame.

3.3 Correlation and accumulation
--------------------------------

A photon (an event with timing_only = 0) hits lane i, holding emission e(i),
when d = (ts - e(i) - offset) mod 2^16 is below 16; bin = d. For each bin the
hits of all lanes are added, and the sum is added to the pixel's count of
that bin. Counts are 8 bits and saturate at 255. A timing-only event adds
nothing.

Every photon does a read-modify-write of its pixel's row. Photons of one
pixel in consecutive cycles, or two or three cycles apart, all count in
full: the order of arrival has no effect on the counts.

The accepted photon's write reaches the accumulator SRAM's write port six
edges after the top accepts it, when it reaches at most one pending
emission and nothing stalls it. Each extra pending emission adds one edge.

3.4 Frames and echo records
---------------------------

A frame start is accepted at an edge where ``frame_start`` and
``frame_ready`` are both high. The accepted frame start is sent to every
powered sector as a marker in order with its events: an event accepted at
the same edge as the frame start, or earlier, belongs to the frame that
closes; ``ph<s>_ready`` is low for the edge after the accepted frame start.
The front end must offer every event of the closing frame before it pulses
``frame_start``.

WIN_OFFSET is the offset of the frame that the frame start opens; the
marker carries it to the sectors, and WIN_OFFSET then becomes
WIN_OFFSET + WIN_STEP, or 0 where that sum (17 bits) is at or above
WIN_LIMIT.

When the marker reaches the head of a sector's receive buffer, the sector
finishes the photons ahead of it, then dumps: for each pixel 0 to 255 it
reads the row, reports the two strongest bins at or above THRESHOLD, and
writes the row to zero. Ties go to the lower bin; the second echo is the
strongest of the other 15 bins. The dump takes at most 280 cycles from the
marker when the records are not held back. The sector keeps taking events
of the new frame into its receive buffer until it is full, so
``ph<s>_ready`` falls a few cycles after the marker and stays low until
the dump ends. Every powered sector dumps at every frame start, open or not;
a sector whose frame was not open reports no echo for any pixel. After the
dump the sector applies the new offset and empties its window. The code
restarts at interval 0 for the new frame; the rebuild starts reading it
when the marker leaves the head, so that the window is primed when the
dump ends. The frame is open if SECTOR_EN and CLEAR_DONE are set when the
marker leaves the head.

``frame_ready`` is high when no marker is waiting or travelling to a
powered sector, no powered sector is dumping, the streamer holds fewer
than two frames (a frame leaves the streamer when its last record is read
from the echo buffer, up to seven records before that record leaves on
``echo_data``), the sequencer is in its on state, and no MBIST run is in
progress. It falls at the edge after an accepted frame start.

The echo buffer in the top keeps one record for each of the 1,024 pixels.
The streamer sends the records of each frame on ``echo_data`` in the order
sector 0 pixel 0 to sector 3 pixel 255, leaving out the sectors that did
not dump that frame. A sector's record for pixel p is written only after
the streamer has read p's record of the previous frame from the echo
buffer, so a slow SoC holds back the dumps and no record is lost. That
read can come before the record leaves on ``echo_data``: with
``echo_ready`` low, a register read of ECHO(g, h) can already return the
new frame's record while the port still offers the old one. The records of
one frame are all sent before any record of the next.

3.5 Events while a sector is closed
-----------------------------------

While a sector is powered, out of reset and its frame is not open, the
sector accepts its events and discards them; markers are still honoured.
While the sectors are off or in reset, ``ph<s>_ready`` is 0. During a
sector's post-reset clear its port takes at most one event, which waits in
the top and is discarded after the clear.

3.6 Echo port rate
------------------

Table 6 gives the rate of the echo port with an SoC that holds
``echo_ready`` high, as the testbench's echorate run measures it on frames
without events. The streamer sends one record a cycle while no dump writes
the SRAM that it reads. Where the next frame's dump follows the streamer
through one SRAM, the port offers a record every other cycle.

.. table:: Table 6. Echo port rate with ``echo_ready`` always high (echorate run)

   ============================================= ===================
   Case                                          Measured
   ============================================= ===================
   Records a 1,000 cycles, no dump behind        1,000.0
   Records a 1,000 cycles, dump behind           500.7
   First to last record of a frame, no dump      1,023 cycles
   First to last record of a frame, dump behind  2,043 cycles
   Shortest frame period never held back         1,279 cycles
   Period with each start at once on frame_ready 2,044 cycles
   ============================================= ===================

A lone frame's records leave 276 to 1,299 cycles after its frame start.
Any number of frame starts 1,279 cycles (8.53 us) apart or more find
``frame_ready`` high, so this is the shortest frame period that the block
allows with an SoC that never stalls. At a shorter period each frame's last
record leaves later than the one before, by the difference to 1,279
cycles, until a dump follows the streamer, halves the port's rate and a
start is held back. A front end that gives each frame start as soon as
``frame_ready`` rises gets a longer period, one frame every 2,044 cycles,
because each dump then follows the streamer through the frame before it.

4. Power-down, MBIST and resets
===============================

4.1 Power-down
--------------

Writing CONTROL.POWER_ON = 0 parks the sectors. The block holds every
``ph<s>_ready`` low, waits until every sector has finished its pipeline and
any dump, gates the sector clocks, asserts the isolation and the sector
resets, clears SECTOR_EN, lowers ``cor_pwr_req`` and waits until the
synchronized ``cor_pwr_ack`` is 0. The sectors are then off. A power-up
requested (POWER_ON = 1) during the power-down starts once the sectors are
off (Table 3). The code tables must be reloaded after power returns; every
register of Section 2 survives.

While isolation is asserted, every sector output is held at its idle value
in the top: ``ph<s>_ready`` 0, record valid 0, MBIST done 0, scan outputs 0
and every data output 0.

4.2 MBIST
---------

MBIST is started through the TAP with ``test_mode`` at 0 and ``clk_reg``
running. The start is requested on the falling edge of ``tck`` in
Update-DR, and ``tck`` may stop at 0 after that edge. A start is refused,
with the status bit REFUSED, when the sequencer is not in its on state or
CONTROL.POWER_ON is 0. A start during a run is ignored. Otherwise
``frame_ready`` and every ``ph<s>_ready`` are low at most 5 ``clk_core``
cycles after the falling edge of ``tck`` that requested the run. They fall
at the fourth rising edge of ``clk_core`` after it, or at the fifth where
the first stage of the request's synchronizer resolves late. An update
made while the previous start's handshake is still closing waits in the
TAP and is sent at the first falling edge of ``tck`` after that handshake
is seen closed, so ``tck`` must run until then, and the bound counts from
that edge. The run then waits for the sectors to finish their pipelines
and any dump, and for each sector's post-reset clear to finish. Every
record of the frames already accepted must also be taken on ``echo_data``.
While ``echo_ready`` is held low the run waits with MBIST_STAT.RUNNING set,
no SRAM is tested and DONE stays 0. The test starts 32 cycles after the
last of these records leaves, and in a sector not before its clear has
finished. A March C- test runs on all 24 SRAMs at
``clk_core``: the 20 in the sectors and the four of the echo buffer. Each
macro's MEN is held low for one cycle on each side of every change of its
BIST_EN. The run destroys every SRAM's
contents. At its end the block asserts the sector resets for 16 cycles,
which clears SECTOR_EN, the windows and the accumulators (each sector runs
its post-reset clear again), and marks the echo buffer empty so that the
streamer sends nothing until the next dump. The code tables must be
reloaded.

4.3 Resets
----------

Each reset's minimum length and its effect alone are given in Table 7.

=============== ================ ==============================================================
Reset           Minimum length   Effect of this reset alone
=============== ================ ==============================================================
``rst_n``       8 ``clk_reg``    Clears the core domain: registers of Section 2, sequencer
                cycles (320 ns)  (sectors off and isolated, ``cor_pwr_req`` 0), event
                                 pipelines, echo buffer state, MBIST controller. While it is
                                 low, ``ph<s>_ready``, ``frame_ready`` and ``echo_valid`` are
                                 0, and the register port answers every request itself with
                                 read data 0, dropping writes. A transfer in progress at the
                                 crossing is answered the same way, except that a read which
                                 the core had already made may return the value it read. An
                                 MBIST run in progress stops. A start request that ``rst_n``
                                 meets before the core has taken it is dropped, also where
                                 ``tck`` stopped after Update-DR. MBIST_STAT then reads 0.
                                 ``clk_core`` must run while ``rst_n`` is low.
``rst_reg_n``   4 ``clk_reg``    Clears the register port. ``reg_ack`` is 0 while it is low.
                cycles (160 ns)  A request that the core had taken completes in the core, and
                                 its answer is discarded. After release the port takes a new
                                 request once the crossing is idle, within 8 ``clk_reg``
                                 cycles.
``trst_n``      1 ``tck`` cycle  Puts the TAP in Test-Logic-Reset with IDCODE selected. An
                                 MBIST run in progress goes on; its result stays readable.
                                 A start whose handshake it meets has either been taken by
                                 the core, and then runs, or is dropped. A start requested
                                 after the release is taken once the previous handshake is
                                 seen closed.
sector reset    16 ``clk_core``  Driven by the sequencer only. Clears the sector's window,
                cycles           pipeline and MBIST engine; the sector then clears its
                                 accumulator.
=============== ================ ==============================================================

A request raised on ``reg_req`` in the first ``clk_reg`` cycle after
``rst_reg_n`` or ``rst_n`` rises is answered normally. A request raised
while ``rst_n`` is low and answered after it rises returns either 0 or the
register's value, so the order of the two is free. An event offered in the first
``clk_core`` cycle after ``rst_n`` rises is not accepted, since the sectors
are then off.

5. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001.

=========== ======= ========================================================
Instruction Code    Data register
=========== ======= ========================================================
IDCODE      0b0001  32 bits: version 0x1 [31:28], part 0xC042 [27:12],
                    manufacturer [11:1] (parameter ``IDCODE_MANUFACTURER``
                    of ``corr_top``, default 0), 1 [0]
MBIST_START 0b1000  1 bit, captures 0; Update-DR with 1 requests an MBIST
                    run on the falling edge of ``tck`` (Section 4.2)
MBIST_STAT  0b1001  32 bits, captured at Capture-DR, Table 8
BYPASS      0b1111  1 bit; every code not listed also selects BYPASS
=========== ======= ========================================================

The MBIST status word is laid out as in Table 8.

====== =========== ==================================================================
Bits   Name        Meaning
====== =========== ==================================================================
23:0   FAIL        1: that SRAM failed. Bit 5s + k is accumulator SRAM k of sector s
                   (k = 0 to 3) and bit 5s + 4 its code table; bit 20 + s is echo
                   buffer SRAM s. Reads 0 while DONE reads 0, which is the case
                   after ``rst_n``, during a run, and after ``trst_n`` until DONE
                   is seen again
24     DONE        the last run has finished
25     REFUSED     the last start was refused
26     RUNNING     a run is in progress
31:27  zero
====== =========== ==================================================================

RUNNING, REFUSED and DONE reach ``tck`` through two-stage synchronizers. A
change of the run's status at a ``clk_core`` edge is shown in a word
captured at the third rising edge of ``tck`` after that change, or at the
fourth where the first stage of a synchronizer resolves late. ``tck`` may
stop at 0 between accesses, as IEEE 1149.1 allows, and the edges count
whenever they come. A change made while ``tck`` is stopped is therefore
shown by the first DR scan from Run-Test/Idle, whose capture is the third
edge (Select-DR-Scan, Capture-DR).

DONE takes precedence over RUNNING, and the fall of RUNNING is shown one
``tck`` edge later than the rule above gives. No capture shows RUNNING and
DONE both set, and at the end of a run, where RUNNING falls and DONE rises
at one ``clk_core`` edge, each capture shows one of the two. A fall of
RUNNING without DONE, when ``rst_n`` stops a run, is shown at the fourth
or fifth edge. A DR scan straight from Run-Test/Idle after a pause of
``tck`` then still shows RUNNING set, and the next scan shows it clear.
The first capture that shows DONE carries the FAIL bits of that run, also
where ``rst_n`` falls between that run's end and the capture.

6. Where requests meet
======================

Table 9 gives the outcome wherever two requests can meet on one address or
resource.

=========================================== =======================================================
Case                                        Outcome
=========================================== =======================================================
A photon and the dump on one accumulator    Cannot meet: the dump starts only after every photon
row                                         ahead of the marker has written, and photons behind it
                                            wait until the dump ends. The dump reports every count
                                            of the closing frame; the new frame starts from zero.
Photons of one pixel 1, 2 or 3 cycles apart Each adds to the count left by the one before it.
A register write to the code table while    The rebuild's read goes first; the register access
the rebuild reads it                        takes the next free cycle. The rebuild uses the new
                                            word from its next read of that word on.
Sector record write, streamer read,         MBIST excludes the other three. Otherwise, in one
register read and MBIST on one echo SRAM    cycle: register read first, then the sector's write,
                                            then the streamer. A waiting request is served in the
                                            next free cycle; none is lost. While a dump follows the
                                            streamer through one SRAM, ``echo_data`` offers a
                                            record every other cycle.
A register read of a record and a streamer  The register read goes first, and the streamer waits
read on different echo SRAMs                one cycle. The records and their order are unchanged.
A register access to a sector that is off   Answered; a read gives 0, a write is dropped, and
                                            ERRORS.OFF_ACCESS is set.
Frame start during a dump or while the      ``frame_ready`` is low, the pulse is ignored and
streamer is blocked                         ERRORS.FRAME_OVERRUN is set.
A timestamp that reaches two pending        The event waits one extra cycle at the head while the
emissions                                   second emission joins; it is then correlated with
                                            both.
An access in the first cycle after each     Table 7.
reset ends
A frame start while a sector is closed      The sector dumps and reports no echo.
=========================================== =======================================================

7. Sector partition ports
=========================

``corr_sector`` is placed four times. Every functional port is registered
inside the sector and on the top's side, so no combinational path crosses
its edge. ``clk_core``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` cross unregistered.

================================ ===== ===== ========================================================
Port                             Dir   Edge  Function
================================ ===== ===== ========================================================
``clk_core``                     in    north gated core clock of this sector
``rst_n``                        in    north sector reset, active low, driven by a ``clk_core``
                                             register in the top and applied to the flops' reset
                                             pins
``ph_valid``                     in    south beat offered
``ph_mark``                      in    south the beat is a frame marker; ``ph_data[23:8]`` holds
                                             the offset of the frame that it opens
``ph_data[31:0]``                in    south event word (Table 1) when ``ph_mark`` is 0
``ph_ready``                     out   south at most three receive buffer entries will be taken
``cfg_req``                      in    north one-cycle code table access request
``cfg_we``                       in    north 1 write
``cfg_addr[7:0]``                in    north code table word
``cfg_wdata[31:0]``              in    north write data
``cfg_ack``                      out   north one-cycle answer; ``cfg_rdata`` valid with it
``cfg_rdata[31:0]``              out   north read data
``sector_en``                    in    north CONTROL.SECTOR_EN of this sector
``threshold[7:0]``               in    north THRESHOLD
``rec_valid``                    out   north record offered
``rec_data[63:0]``               out   north record, Table 2, with the sector field 0
``rec_ready``                    in    north at most three top receive buffer entries will be
                                             taken
``dump_done``                    out   north one-cycle pulse at the end of each dump
``clear_done``                   out   north the post-reset clear has finished
``mbist_run``                    in    north hold high to run MBIST; low ends it
``mbist_done``                   out   north the run has finished
``mbist_fail[4:0]``              out   north bit k: accumulator SRAM k (k = 0 to 3), bit 4: code
                                             table
``scan_en``                      in    north scan shift enable
``test_mode``                    in    north test mode
``scan_in[SECTOR_CHAINS-1:0]``   in    north scan chain inputs
``scan_out[SECTOR_CHAINS-1:0]``  out   north scan chain outputs
================================ ===== ===== ========================================================

The event and record links each end in a receive buffer of six entries,
passed straight through when empty, whose ready is high while at most
three entries will be taken after this edge. Up to three beats can still
arrive after ready falls, and the three beats held when ready rises again
cover the ready loop, so a link never overflows and restarts without a
gap. A receive buffer asserts in simulation that it never overflows.
