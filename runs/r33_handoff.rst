=======================================
r33: hand-off views and their read-back
=======================================

This record covers the views that chip integration takes and their
read-back with OpenROAD, as an integrator would read them. The scripts were
written on the routed layouts of run r32. In the release run r33 (a clean
checkout of ``00c7a9d``, whose layouts equal r32's) ``make signoff`` built
the views again and ran the read-back and its case that must fail, with
the results below.

1. Views
========

``make handoff`` writes the views of Table 1 into ``build/handoff/LEVEL/``.
The top's abstract and models were written first by ``make corr_top-views``
(three sessions of the router, 17 s), since ``build/corr_top/views`` did
not exist yet. The rest of the target took 14 s.

.. table:: Table 1. Hand-off views of each level

   ================== =========================================== ========================================
   View               Source                                      Note
   ================== =========================================== ========================================
   GDS                routed GDS of the level                     the top's holds the four sectors
   LEF abstract       level's views folder                        the top's is opened over the keep-out
   Liberty            level's views, slow, typ and fast           one session a corner
   Verilog            routed netlist (``7_route.v``)
   SPEF               level's views, slow, typ and fast           the wires each model was timed with
   SDC                timer, one session a mode and corner        4 top modes, 3 sector modes
   UPF, netlist       ``upf/corr_top.upf``, netlist's names       top only, ``corr_top.upf``
   UPF, RTL           ``upf/corr_top.upf``                        top only, ``corr_top_rtl.upf``
   ================== =========================================== ========================================

The SDC files are written by the router's timer on the routed database
with the corner's SPEF read before the constraints, after the flag of a
built tree, so that every port budget takes the reference pin that the
extracted clock arrivals give. They source nothing. They are written per
corner because the hold budgets of both levels change at the fast corner
and because the reference pins differ from corner to corner, at the typical
corner too.

The netlist UPF is written by ``scripts/handoff/netlist_upf.tcl`` in one
session of the router on the routed netlist. It finds the one register whose
name starts with ``u_power_seq.isolate`` and writes the net on its Q,
``_0511_``, as the isolation signal in a copy of the RTL UPF, with a comment
line above the strategy that names net and register::

   isolation signal isolate replaced by net _0511_ of u_power_seq.isolate$_DFFE_PN1P_

2. Keep-out in the abstract
===========================

The abstract writer obstructs Metal1 to TopMetal2 with one rectangle over
the whole die and leaves the six cut layers open, so the keep-out was closed
on every metal layer and a chip tool could not place or connect the fuse
bank there. ``scripts/handoff/keepout.py`` now opens it. It takes the
keep-out from the routed DEF's placement blockage in the south-east corner,
cuts every obstruction of the writer around it into the pieces outside it,
and gives the block's shape on the technology's OVERLAP layer as the die
without the keep-out::

   keep-out (2626.56 0) (2926.56 300) um: 7 obstructions on 7 layers cut into 14,
   OVERLAP as 2 rectangles

Each metal layer and the OVERLAP layer now hold the rectangles (0 0)
(2626.56 2196.18) and (2626.56 300) (2926.56 2196.18) um. The cut layers
stay as the writer left them, without obstructions.

.. table:: Table 2. Obstructions of the top's abstract over the keep-out

   ================================ ========== ==========
   Layers                           Before     After
   ================================ ========== ==========
   Metal1 to TopMetal2 closed       7          0
   Via1 to TopVia2 closed           6          0
   Rectangles on OVERLAP            0          2
   Obstructed area in the keep-out  90,000 um2 0
   ================================ ========== ==========

3. Read-back
============

``make handoff-check`` reads the views back in 15 OpenROAD sessions at 4
threads and took 71 and 80 s in two runs on r32's layouts, and 80 s in
``make signoff`` of the release run. Each ended with ``handoff check: 158
passed, 0 failed``, and in the release run ``case-handoff`` failed its
damaged copy on the eight items it must. Table 3 lists the items.

.. table:: Table 3. Read-back items

   ============================== ======= ===================================================
   Item                           Count   Result
   ============================== ======= ===================================================
   Views present                  2       41 of 41 files
   LEF loads, SIZE against DEF    4       2926.56 x 2196.18 um, 610.56 x 1924.02 um
   Signal pins against DEF        2       344 of 344 (top), 206 of 206 (sector)
   Supply pins against DEF        7       VDD, VDD_COR, VSS (top), VDD_COR, VSS (sector)
   Keep-out in the abstract       16      300 um square, no obstruction in it on any layer
   Rest of the die obstructed     7       0 um2 open on each metal layer
   Block shape on OVERLAP         1       2 rectangles, the die without the keep-out
   Keep-out in the routed DEF     4       no cell, pin, wire, via or special wire in it
   Netlist links, each corner     6       24,320 and 19,509 instances, all with Liberty
   SPEF, each corner              6       unannotated drivers only where a pin drives nothing
   SDC, each mode and corner      21      read with no warning, no source line
   Top Liberty, chip wrapper      6       u_block bound to the LEF and Liberty, 344 pins
   Model arcs, each corner        27      within 0.020 ns of the routed layout
   UPF                            7       domains, supplies, isolation signal and clamps
   Message checks                 42      no warning or error in any read
   ============================== ======= ===================================================

The rest of the die is held to the obstructions on the seven metal
layers, with pin shapes counted as covered in case a writer cuts the
obstruction around them; this writer's obstructions cover the pins too. The
cut layers are held only to the keep-out. The routed DEF is read in the
abstract's session: 82,656 components, 359 pin shapes, 448,612 wire and via
shapes of 23,902 routed nets and 45,449 special wire and via shapes, none of
them reaching into the keep-out. An empty list fails.

The drivers without parasitics are the 14 unused ``rec_data`` bits of each
sector at the top (56) and the B-port outputs of the sector's four
accumulator SRAMs (128), none of which has a load.

3.1 Models against the layout
-----------------------------

Each arc of Table 4 is timed twice at each corner: on the routed top from
its DEF with the views' SPEF, the func constraints and propagated clocks,
and on the model under a chip wrapper (``scripts/handoff/chip.v``) at the
same port slews and loads. Both take the port delay at 0 and no clock
uncertainty, so the clock period drops out.

The first comparison, made under the top's constraints as they stand,
showed setup margins 0.20 to 0.27 ns apart and output delays 0.02 to 0.05
ns apart. The model carries no port driver, although the top's constraints
set sg13g2_buf_2 on every input, and its checks carry the 5% derates while
its delays do not. With the drivers left off the layout's ports and the
same derates applied to the model's delays, every arc agrees within 10 ps.

.. table:: Table 4. Model minus layout (ns)

   =================== ========== ========== ========== ==========
   Arc                 Slow value Slow       Typ        Fast
   =================== ========== ========== ========== ==========
   echo_ready setup     0.3228    -0.0003     0.0000    +0.0001
   echo_ready hold      1.3963    +0.0004    -0.0001    -0.0001
   ph0_valid setup     -0.3514    -0.0001    +0.0001    -0.0002
   ph0_valid hold       1.4881    +0.0001    -0.0001    +0.0002
   echo_valid output    3.3314    +0.0025    +0.0015    +0.0010
   ph0_ready output     4.2616    +0.0003    +0.0002    +0.0002
   reg_req setup        3.4825    +0.0038    +0.0035    +0.0027
   reg_req hold        -0.4689    -0.0091    -0.0048    -0.0021
   reg_ack output       1.7247    -0.0086    -0.0044    -0.0018
   =================== ========== ========== ========== ==========

The slow value is the layout's. The tolerance is 0.020 ns.

3.2 UPF
-------

OpenROAD's UPF reader holds domains, isolation and level shifting but has
no supply network. ``upf_version``, the supply, port-state and PST
commands, ``-include_scope`` and ``-isolation_supply_set`` are recorded by
the read-back and checked against the netlist and the abstract instead: the
supply ports are the abstract's supply pins and every domain supply and
PST supply resolves.

The netlist UPF must equal the RTL UPF in every command line but the
isolation signal. The signal that the reader took must be a net of the
netlist driven by the one register named ``u_power_seq.isolate*``, here
``_0511_`` on the Q of ``u_power_seq.isolate$_DFFE_PN1P_``.

The clamps ``g_slot[*].u_clamp`` of the RTL do not survive synthesis as
gates of their own: the AND with the isolation term is merged into the
logic that each sector output feeds, mostly ``sg13g2_a22oi_1`` multiplexers.
The read-back therefore traces every loaded output bit of the four sectors
forward through combinational cells and requires each path to meet a cell
of the isolation net's combinational fan-out before it reaches a register,
a macro or a port. The scan outputs are held to the fan-out of the
``test_mode`` port instead, since their clamp, isolation off and test mode
on, reduces to ``test_mode`` alone, and synthesis built it so::

   388 of 388 loaded sector output bits clamped: 93, 93, 93, 93 meet the
   isolation fan-out (3414 cells) at 1376 gates, 16 scan outputs meet the
   test_mode fan-out at 16 gates; 56 bits without load

The 56 bits without load are the unused ``rec_data`` bits. With the Q net
of ``u_power_seq.pwr_req$_DFFE_PN0P_`` named in the UPF and taken as the
register, in a copy of the session outside the repository, the trace failed
as it should, with 16 of 388 bits clamped, the first open path from
``u_sector0/cfg_ack`` to the D pin of ``entry_cfg_ack[0]``.

4. Failure case
===============

``make case-handoff`` runs the check on a copy of the views whose top
abstract has ``echo_ready`` moved to x = 100 um and Via3 obstructed over
the whole keep-out (``tests/cases/handoff_bad_abstract.sed``), whose routed
DEF has the isolation register placed in the keep-out and a Metal2 segment
of ``echo_ready`` and a Metal5 stripe of VDD running through it
(``tests/cases/handoff_bad_layout.sed``), and whose netlist UPF is the RTL
one. It passes only when the check fails on exactly these items::

   FAIL  signal/corr_top/echo_ready           LEF Metal4 (100.000 2195.460) (100.200 2196.180); DEF Metal4 (2601.020 2195.460) (2601.220 2196.180)
   FAIL  signal/corr_top                      343 of 344 DEF pins at the same place, layer and direction in the LEF, 0 LEF pins beyond them
   FAIL  keepout/corr_top/Via3                1 obstructions on the layer, 90000.00 um2 of the keep-out obstructed
   FAIL  keepout_def/corr_top/components      1 of 82656 components in the keep-out: u_power_seq.isolate$_DFFE_PN1P_
   FAIL  keepout_def/corr_top/wires           448613 wire and via shapes of 23902 routed nets read, 1 nets in the keep-out: echo_ready
   FAIL  keepout_def/corr_top/special         45450 special wire and via shapes read, 1 special nets in the keep-out: VDD
   FAIL  upf/isolation_signal                 isolate is not a net of the netlist; registers u_power_seq.isolate*: u_power_seq.isolate$_DFFE_PN1P_
   FAIL  upf/isolation_clamps                 not traced, since the isolation signal is not the register's net
   handoff check: 46 passed, 8 failed

An abstract with the second rectangle of Metal2 and of OVERLAP removed and
an obstruction on GatPoly in the keep-out, read by hand, failed on
``keepout/corr_top/other``, ``cover/corr_top/Metal2`` and
``shape/corr_top``, each with 568,854 um2 or the GatPoly rectangle named.

A copy with one sector SDC given an unknown pin and a sector SPEF removed
also failed as it should, on ``messages/sdc/corr_sector/func/fast``
(``pin 'u_nothere/Q' not found``), ``files/corr_sector`` and the session
that could not read the SPEF. That copy is not kept as a target.

5. Open points
==============

- The netlist UPF names the isolation register's output, ``isolate_q`` in
  the RTL. The RTL UPF's ``isolate`` is that net with test mode masked, and
  synthesis merged it into the clamp logic. A tool that takes the netlist
  UPF literally therefore sees isolation active in test mode, where the
  clamps pass.
- The clamp trace proves structure, not function: it shows that every path
  from a sector output meets the isolation fan-out, not that the gate there
  holds the output at 0 while isolation is on.
- The three SPEF files of a level hold the same wires, since the kit's
  extraction rules have one process corner.
- The GDS files are copies of the routed GDS that sign-off judges. The
  read-back checks only that they are present.
- Only the nine arcs of Table 4 are held to the layout, and only at the
  top. The sector's models are read and linked but not compared.
- The top's views were written at the flow's eight threads, limited to four
  processors. The SDC sessions and the read-back ran at four threads.
