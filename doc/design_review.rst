=============================
Dandenong-CORR design review
=============================

The plan of Dandenong-CORR was reviewed before design work began, from the
requirements and the plan alone. Concrete cases were worked through it step
by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept, and
each was fixed in the plan. A second review of the corrected plan added
DR-15 to DR-19. The change of the echo column (stored record bits, shared
read path, launch register; specification, Section 4) was reviewed from the
requirements, the plan and the change's description, and added DR-20 to
DR-26 (Table 2). That review worked its figures by hand and did not read
the RTL. A second review of the echo buffer's RTL (the per-sector places
that replaced the unread flags, and the word register) worked its cases
cycle by cycle, partly in a module-level simulation with a record
scoreboard, and added DR-27 and DR-28. It found no lost or reordered
record.

1. Findings
===========

Table 1 gives each finding with its failing case, its severity, the fix and
the test or run that covers it. A status of in place means that the
covering test or check exists and passes. Open means that it runs and
still fails, as the named run records.

.. table:: Table 1. Findings of the plan review

   ====== ======== ============================================== ============================================ ========================================== ===============
   ID     Severity Failing case                                   Fix                                          Covered by                                 Status
   ====== ======== ============================================== ============================================ ========================================== ===============
   DR-1   high     Registering ``scan_en``, ``test_mode``,        Clock, scan enable, test mode and scan data  Scan shift simulation through each chain   in place
                   ``scan_in`` and ``scan_out`` on both sides of  cross the edge unregistered and are timed in of the routed netlists: 23 chains within
                   the partition edge made the sector's           ``scan_shift``.                              1.005 of each other, each one inside one
                   ``scan_en`` register a scan flop, so shift                                                  domain, unload what they loaded.
                   edges became captures. The top's ``scan_in``
                   register put a VDD flop at the head of a
                   VDD_COR chain.

   DR-2   high     Power-down dropped ``cor_pwr_req`` without     Four-phase handshake. After lowering the     power,       with a power controller model in place
                   waiting for ``cor_pwr_ack`` to fall. On a park request the sequencer waits for the          whose acknowledge lags the request,
                   followed at once by an unpark, or ``rst_n``    acknowledge to fall, and after ``rst_n`` it  covering park then immediate unpark and
                   while on, the stale acknowledge released       starts in its off state and waits for the    ``rst_n`` while on. Four-state run of the
                   isolation while VDD_COR was still falling, and acknowledge to be low.                       routed netlists with the sector outputs
                   ``echo_valid`` and ``ph<s>_ready`` went                                                     unknown while off, passing.
                   unknown.

   DR-3   high     With ready registered in the sector and again  Each link across the partition edge ends in  workload, frames      and                  in place
                   in the top and a one-register sector ingress,  a receive buffer that is passed through when backpressure,      with each count checked
                   a stall left two beats in flight with no       empty. Its depth and ready rule were then    by the model. The receive-buffer overflow
                   storage. The same happened at each frame start set by DR-10.                                assertion. The latency test
                   and on the record link under SoC backpressure.                                              (tests/latency) for the six-edge latency.

   DR-4   high     In scan shift the sequencer's flops and the    In ``test_mode`` the asynchronous resets and Scan shift simulation with all-zero,       in place
                   reset synchronizers sat on chains.             the sector reset come from their pins        all-one and random patterns, checking that
                   ``cor_pwr_req`` followed the shifted bits and  through a test multiplexer, and              ``cor_pwr_req`` stays high and each chain
                   could make the SoC cut VDD_COR in mid-test,    ``cor_pwr_req`` is held high by an always-on unloads what it loaded, passing on the
                   and a 0 shifting past a synchronizer's last    gate after its flop. Scan runs with VDD_COR  routed netlists. Sign-off crossings and
                   stage cleared its domain.                      on.                                          timing in ``scan_shift``.

   DR-5   medium   MBIST started through the TAP with a sector    A start is refused, with a status bit that   mbist, with a start while the sectors are  in place
                   off waited forever or reported untested SRAMs. the TAP reads, unless the sectors are on.    off (refused) and a start under traffic
                   Started under traffic, it broke the macro's    Otherwise ingress is closed and drained, MEN (drained, then passes). The project's
                   rule of no access in the cycle before and      is held low around each ``BIST_EN`` change,  MBIST run on the routed netlists passes,
                   after a ``BIST_EN`` change. The ``mbist`` mode and ``mbist`` times ``clk_reg`` at 40 ns.    as do sign-off's gate-level mbist runs
                   had no ``clk_reg``, which left the register                                                 from every start state (r17). Sign-off
                   port untimed.                                                                               timing in ``mbist``.

   DR-6   high     Nothing cleared the accumulators after reset   After each sector reset the echo finder      Sign-off gate-level simulation of the      in place
                   or power-up. From the gate simulation's        zeroes the 256 rows without sending records. bench from all ones, whose first frame is
                   all-ones start each count was 255, so the      Ingress opens only after that clear and      checked. power,       which decodes the
                   first frame reported bins 0 and 1 of all 1,024 after software sets SECTOR_EN.               first frame after power returns.
                   pixels and overwrote the kept records. Ingress
                   also opened before the code table was
                   reloaded.

   DR-7   medium   The grid needs north-south TopMetal2 straps    The grid script draws these straps as        ``check_power_grid`` at the floorplan and  in place
                   and east-west TopMetal1 collectors, both       special wires with their own via arrays. The the top IR estimate. Sign-off IR drop at
                   against their layers' preferred directions,    first floorplan reports ``check_power_grid`` both levels.
                   which the grid generator does not build. A     and an IR estimate of the top.
                   stock grid gives about 3% drop against the
                   top's 0.8%.

   DR-8   medium   A 0.5 ns SRAM clock lead, sized from setup,    The SRAM clock pins lead their registers by  Sign-off timing after the clock tree at    in place
                   left the macros' input hold (up to 1.05 ns at  about 1.0 ns at the slow corner.             the slow and fast corners, with the hold
                   the slow corner) failing by 0.26 ns at slow                                                 into the SRAM pins and the pins' clock
                   and 0.08 ns at fast, on about 200 pins a                                                    lead reported in the run records. Both
                   macro.                                                                                      levels meet hold alone, and flat timing
                                                                                                               meets it in every mode and corner (r30).



   DR-9   medium   Sectors of 642 x 1,860 um were 75% dense (0.9  63% sets the die area only. The echo buffer  The floorplan check script reports each    in place
                   mm2 placed) and the top 32%. Holding 63% in    moves to the column above the keep-out, and  level's density. Global-route overflow of
                   each level would have needed 7.85 mm2.         the sectors grow to about 642 x 2,020 um     the sector at the first placement. On
                                                                  (about 69%). On the outline of the rule at   the final outline the sector is 67.0%
                                                                  RTL freeze they are 610.56 x 1,924.02 um.    placed and routes with no overflow (r28).

   DR-10  high     A three-entry receive buffer, with ready       Six entries, with ready high while at most   workload, with ``FIGURE                    in place
                   falling while fewer than three entries were    three will be taken after the current edge.  photons_per_kcycle`` at 4,000 or more.
                   free, passed 3 photons in 6 cycles at full     Five entries, as first planned, left one     frames,      which checks for one event a
                   flood (2,000 a 1,000 cycles against 4,000),    empty head cycle after each restart.         cycle again after each stall.
                   and each refill after a stall or dump left
                   gaps.

   DR-11  high     SECTOR_EN, kept in the top, survived           The sequencer clears all four enable bits    power,       in which frame starts during  in place
                   power-down. After an unpark the next frame     whenever it asserts the sector resets.       the reload open no frame and the first
                   start opened a frame on the code table's                                                    opened frame decodes correctly, also on
                   power-up contents, at least 41 us before                                                    the final netlist.
                   software could reload it.

   DR-12  medium   Forwarding registers that advanced only with   Forwarding counts cycles. Each stage carries frames,      with the last photons of a    in place
                   photons kept frame F's last counts across the  a valid bit that advances at each cycle, so  frame and the first of the next on one
                   dump, so a first photon of F+1 on the same     the sources are empty three cycles after the pixel and bin. The accumulator's assertion
                   pixel started from 37 instead of 0.            drain.                                       that no photon stage is valid during the
                                                                                                               dump.

   DR-13  medium   Sectors enabled at different frame starts left Each powered sector dumps at each frame      stagger,        enabling the sectors one   in place
                   the echo buffer without one complete frame,    start, open or not, and a closed sector      frame apart and checking each streamed
                   and the streamer either sent stale rows or     reports no echo.                             record against the model.
                   blocked an open sector's dump.

   DR-14  medium   The stepped offset travelled on its own path   The marker is a flagged beat of the event    frames,      with a multi-emission stall   in place
                   beside the marker link. A photon of frame F    link and carries the new offset in its data  in the last cycles before a frame start
                   held at the head by a multi-emission stall was field. The sector applies it when the marker and the counts checked by the model.
                   correlated with the offset of F+1, and queued  leaves the head.
                   photons could follow the marker.

   DR-15  high     The emission window advanced only on photons.  The front end sends a timing-only event      darkgap.                                   in place
                   A dark gap lost the code position, and a       whenever a sector has had no event for the
                   photon that passed several pending emissions   shortest interval of its code, so each event
                   waited one cycle for each, beyond the latency  reaches at most one pending emission.
                   limit.

   DR-16  high     An event held at the port across a park and a  A powered sector whose frame is not open     power,       which parks in mid-frame with in place
                   frame start was taken as the first event of    accepts its events and discards them. The    an event left offered at each port.
                   the new frame and put the window one wrap      front end must offer all events of a frame
                   ahead.                                         before ``frame_start``.

   DR-17  high     Frame starts during a stalled dump were lost   ``frame_start`` is taken only while the      backpressure      (``frame_ready`` low     in place
                   in some sectors and used the wrong offset in   added ``frame_ready`` output is high, and an while the streamer is blocked, overrun
                   others.                                        ignored pulse sets ERRORS.FRAME_OVERRUN. The flagged) and frames.
                                                                  offset travels in the marker.

   DR-18  high     After MBIST, enabled sectors resumed with an   Each MBIST run ends with a 16-cycle sector   mbist, which checks the enables and        in place
                   erased code table and could hang or report     reset, which clears the enables, windows and accumulators cleared after the run,
                   false echoes.                                  accumulators, and the echo buffer is marked  nothing streamed, and decoding after the
                                                                  empty.                                       reload.

   DR-19  medium   MBIST could not start after a reset in         MBIST runs with ``test_mode`` at 0 after a   mbist, started with ``test_mode`` at 0     in place
                   ``test_mode``, because the forced power        normal power-up. The forced request serves   after power-up.
                   request kept the acknowledge high and the      scan only.
                   sequencer never reached its on state.
   ====== ======== ============================================== ============================================ ========================================== ===============

.. table:: Table 2. Findings of the review of the echo column change

   ====== ======== ============================================== ============================================ ========================================== ===============
   ID     Severity Failing case                                   Fix                                          Covered by                                 Status
   ====== ======== ============================================== ============================================ ========================================== ===============
   DR-20  high     With 42-bit words alone, about 330 to 360 nets Per-sector written places and pending bits   Global routes of runs r18 to r22 (the      in place
                   still crossed the middle of the upper SRAM     replace the 1,024 unread flags, and every    column's overflow gone); sign-off's
                   pair against about 320 tracks, and the         instance on an SRAM's nets and its March     routing check of r23: no marker.
                   column's global route overflowed.              engine is placed first in a region beside
                                                                  the macro, lifted after global placement.

   DR-21  high     The arbiter's cycle could still miss by 0.4 to The launch register takes the grant's        Sign-off's setup check of run r23: met in  in place
                   1.1 ns, since the launch register removes only outcome, the SRAM input register the climb,  every mode and corner.
                   the wire, and the merged read word had no      and the word register at the top of the
                   cycle of its own for the climb.                column the read word's climb.

   DR-22  high     The order of the MBIST start was unstated: an  The controller closes ingress, answers code  mbist: start under traffic, run passes     in place
                   exclusion from the start could hang on a       table and echo accesses itself, and starts   and decoding after reload, and a start
                   dump, one from the engine start could lose a   the engines only after 32 idle cycles of     while the SoC owes two frames with
                   granted record.                                the top, the echo buffer and streamer        ``echo_ready`` low: held in RUNNING for
                                                                  included (specification, MBIST).             6,155 cycles, every owed record then
                                                                                                               delivered as the model has it.

   DR-23  medium   The clear at the end of MBIST could withdraw   The output queue is empty when the engines   mbist: frames stream and decode after the  in place
                   an offered record, and leave the streamer's    start, so the clear withdraws nothing; the   run.
                   credits and pixel pointer stale.               clear resets the frame queue and the read
                                                                  index, and credits count the queue and the
                                                                  reads in flight.

   DR-24  medium   March engines comparing from the pin register  The engines compare beside the macro from    mbist at RTL and sign-off's gate-level     in place
                   would see stale words or test 42 of the 64     the full 64-bit DOUT; only start, done and   MBIST runs: every SRAM passes.
                   columns.                                       pass or fail leave the column.

   DR-25  low      A register read of a pixel with no record      Stated in the register table: before a       Interface specification, register map.     in place
                   since power-up or MBIST has correct pixel and  pixel's first record only the pixel, sector
                   sector fields and arbitrary others.            and zero fields are defined.

   DR-26  low      A register read held high for several cycles   The register block raises the read for one   An assertion in the echo buffer, seen to   in place
                   would stop the streamer for all of them.       cycle and the next only after the answer.    fire on a register block that holds the
                                                                                                               request (backpressure test).

   DR-27  medium   With the record write before the streamer on   Stated, not changed: the streamer sends a    echorate: 1,000.0 records a 1,000 cycles   in place;
                   one SRAM, a dump that followed the streamer    record every other cycle while a dump        steady, 500.7 behind a dump; frame         half rate
                   took every other cycle: six back-to-back       follows it through one SRAM (specification,  starts 1,279 cycles apart never held back  stated
                   frames left ``echo_ready`` high with nothing   Streamer; interface, Table 9). Putting the   (interface specification, echo port
                   offered for 5,100 cycles.                      streamer first held the dump, and the        rates). Latency check: with the streamer
                                                                  photons behind it, for a whole SRAM.         first, photons of the next frame waited
                                                                                                               up to 109 edges (bound 7), so the change
                                                                                                               was taken back.

   DR-28  low      The interface specification said a record is   The text now says the previous record must   Interface specification, frames and echo   in place
                   written only after the previous frame's        have been read from the echo buffer, and     records.
                   record of the pixel was sent; the RTL writes   that a register read can see the new record
                   it once that record was read into the          while the port offers the old one.
                   streamer's queue.
   ====== ======== ============================================== ============================================ ========================================== ===============
