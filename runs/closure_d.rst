Closure of the base revision: layout D
======================================

Layout C left hold missed on scan-in pins, one port without a buffer and 4 tracks of final
global-route overflow, on a die of 1.487:1. Layout D is the same frozen netlist rebuilt with a
fix for each class. The runs below were judged at global route before detailed routing.

Outline
-------

The floorplan script now solves the die width ``w`` from the netlist's area at 56%
utilization and the 2.16 um margin, (w - 2m)(1.5w - 2m) = A, and passes die and core boxes to
the floorplan. The floorplan check holds the die, not the core, to 1.5:1 and failed on layout
C's DEF (``FAIL outline: die height over width is 1.4867, not 1.50``).

=============== ======================= =======================
Figure          layout C                layout D
=============== ======================= =======================
die             162.50 x 241.58 um      161.78 x 242.67 um
die ratio       1.487                   1.500
die area        39,256 um2              39,258 um2
core            158.17 x 237.06 um      157.41 x 238.14 um
=============== ======================= =======================

Hold and scan order
-------------------

Most hold buffers of layout C sat on scan-in pins where a chain linked a flop on the free tree
to one behind a clock gate, because the chains were stitched by location before the tree. The
chains are now cut again after the tree (``scripts/scan_reorder.tcl``): flops are grouped by the
leaf net that clocks them, groups are dealt west to east into 15 columns of about equal count,
and each column is walked down and up by group. 81% of the ``clk`` flops are behind a clock
gate. The hold repair on the routed database is now the stage ``15_hold_eco`` of the chain.

============================================ ================= =================
Figure                                       layout C          layout D
============================================ ================= =================
scan links between two clock leaves          about 12,300      836
hold buffers after the tree                  5,574 (layout B)  1,387
hold buffers in all, final                   6,951 + 2,625     2,535
of which on scan links (clock report)        most              261
hold WNS in the flow, FF, final              -20.7 (sign-off)  +10.9
hold WNS in the flow, TT, final              -7.7 (sign-off)   +14.1
setup WNS in the flow, SS, final             +25.9 (layout B)  +12.7
============================================ ================= =================

Port buffers
------------

``ld1_req_addr[7]`` had no port buffer on layout C. Timing-driven placement had already left a
buffer of its own on the port, so ``buffer_ports`` took the port as buffered, and setup repair
then hung a gate on the port net beside that buffer. On the next build the same happened to
``test_mode``, which placement had left on two buffers. The placement stage now gives such an
input a buffer of its own, marks every port net so that repair leaves it alone, and stops when
a signal port meets anything but one buffer (``port buffers: every signal port meets one
buffer`` at placement and at the final stage).

Routing overflow
----------------

M7's straps at a 5.4 um pitch took 30% of its tracks. They are back at 10.8 um, where the drop
budget allows them (``doc/plan.rst``, Power grid). The first rebuild then overflowed at the
mouth of the west strip below way 0, horizontally on M2, M4 and M6, where the load and store
wires from the west pins turn into the band. Placement had judged congestion without the
routing stage's layer reserves. Each fix below went into the next run.

=== ========================================================= =========== ===========
#   Change                                                    first route final route
=== ========================================================= =========== ===========
1   die 1.5:1, M7 at 10.8 um, scan order after the tree        56          27
2   placement routability-driven with the routing reserves     23          18
3   soft blockages at the west strip mouths (12 um)            7           2
4   routability aim at 90% of capacity                         4           2
5   scan tail fix (below), same placement                      3           0
6   both routes without timing                                 3           5
=== ========================================================= =========== ===========

Layout D is run 5. Its final route, which gives the detailed router its guides, has no
overflow. The first route of the stage is timing-driven and serves only the repair after it; it
leaves 3 tracks (M5 1, M6 2) at gcells 20 um from the west edge in the band (x 24.5, y 131.7 um)
and in way 0's channel, where a macro leaves a gcell only part of its tracks. Run 6 made both
routes non-timing-driven so that repair would see the final kind of route. It left 5 tracks at
the final route and setup at -4 ps after the hold ECO, so it was reverted and run 5 was built
again; it repeated exactly at 8 threads. Detailed routing ends with no violation. The first
route's 3 tracks stay open.

Macro clock lead
----------------

Each macro's tap and buffer were chosen against the mean of all flops on estimated wires, which
spread the lead over 49 to 93 ps at SS on layout C. Now each macro aims at the mean of its own
driving flops, its buffer cell is chosen from six low- and regular-threshold buffers, and the
hold ECO chooses the cell again on extracted wires. Moving a buffer to another tap on extracted
wires was tried on a build of the same scripts and missed its estimate by up to 58 ps once
rerouted (setup fell to -19 ps), so the routed pass only changes cells. The delay cells
(HB1xp67 and up) add 150 ps or more at SS and are too coarse.

======================== ==================== ====================
Lead (ps)                layout C             layout D
======================== ==================== ====================
SS, min / mean / max     48.5 / 63.7 / 92.7   48.8 / 56.0 / 73.2
FF, min / max            20.9 / 47.4          33.5 / 52.2
======================== ==================== ====================

The lead of every macro at SS and FF, with the mean arrival of its driving flops, is listed in
``build/flow/reports/clock_final.rpt`` (``make clock-report``). 81.9% of the ``clk`` flops are
behind a clock gate, at a mean arrival of 308.1 ps against 298.2 ps for the free ones at SS.

Worst paths of layout D
-----------------------

From ``make worst-paths`` (func constraints, flow extraction): the five worst setup paths at SS
and hold paths at FF by group, first of each shown here.

============================== ======== ===========================================================
Group                          Slack ps Path
============================== ======== ===========================================================
setup, U stage into the macros +45.2    u_load1.u_set_select[36] to g_way[0].u_tag.u_high/ce_in
setup, M stage out of macros   +15.0    g_way[2].u_tag.u_high/rd_out[2] to u_store.merged_data[0]
setup, input ports             +30.7    ld0_rsp_ready to u_load0.g_queue[0].u_gate.u_icg/ENA
setup, output ports            +232.9   u_load0.req_ready to ld0_req_ready
setup, crossings               +934.8   u_regs.request_wdata[7] to u_regs.command_wdata[7]
hold, U stage into the macros  +21.7    u_arb.tag_we[0] to g_way[0].u_tag.u_low/we_in
hold, M stage out of macros    +157.0   g_way[7].u_tag.u_high/rd_out[17] to u_store.found_exclusive[7]
hold, input ports              +10.9    st_data[85] to u_store.g_entry[3].entry_data[85]
hold, output ports             +36.0    u_core_reset.u_sync.stage[1] to scan_out[12]
============================== ======== ===========================================================

The full lists, five paths a group, are in ``build/flow/reports/worst_paths_final.rpt``.

Equivalence miss of the first layout D build
--------------------------------------------

The first whole sign-off of layout D was stopped after its equivalence check failed::

    FAIL  equiv        5 of 6 items passed, 726 s
            fail registers: 42 of 15632 registers' next states differ from the synthesised netlist:
            tlb_req_valid, tlb_req_vpn[18], u_fill.plru_way[0], u_fill.plru_way[1], u_load1.m_dtlb_hit and 37 more

The placed netlist was still proved equal to the RTL (``make equiv-placed``), so the fault came
after placement. In ``12_cts`` the net ``_000617_`` (``u_load1.u_addr[30]``, the last flop of
chain 2) had lost the buffer ``_090255_`` that fed both the chain's ``scan_out`` buffer and nine
functional loads. The new scan order moved that shared buffer's input to the new last flop of
the chain, which handed its functional loads to another flop. The chain tail is now the input of
the first buffer on the way to ``scan_out`` whose input net serves only that way, so a shared
buffer stays on its flop and the port buffer takes the new tail. The stages from the tree on were
built again, and the whole sign-off was run again.

Whole sign-off runs of layout D
-------------------------------

Three whole runs were made on layout D as it changed. Each was started by
``make signoff-base RECORD=--record``.

1. After the scan tail fix (flow run 11): SIGNOFF PASS, 29 checks passed in 50 minutes.
   Setup +23.3 ps at func SS, hold +13.1 ps at FF and +18.3 ps at TT in both modes, drop 1.61%,
   DRC and LVS clean. The floorplan check then failed on its own chain rule::

       FAIL scan chains: chains 0 to 14 hold 1017 to 1052 flops

   because the chains were cut between whole leaf groups. They are now cut at equal counts,
   with the group on a cut split (1,036 or 1,037 flops, 850 links between leaves against 836),
   and the layout was built again.
2. With equal chains: stopped after 14 minutes on a new electrical miss::

       fail slew/func/SS: 4 pins over; worst u_gather.u_load0_gate.u_icg/SE 0.3462 ns (at most 0.32)

   ``test_mode`` is 0 by case analysis, and repair takes the slew of a constant net as met.
   The routed repair stage now releases ``test_mode`` for one design repair (3 buffers), and the
   final report of the flow shows no slew over its limit.
3. With the slew repair: the run whose figures the README gives.
