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
scan links between two clock leaves          about 12,300      850
hold buffers after the tree                  5,574 (layout B)  1,392
hold buffers in all, final                   6,951 + 2,625     2,540
of which on scan links (clock report)        most              256
hold WNS at sign-off, FF / TT                -20.7 / -7.7      +12.0 / +25.3
setup WNS at sign-off, func SS               +32.5             +24.7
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
7   run 5 again, chains cut at equal counts                    2           4
=== ========================================================= =========== ===========

The overflow left lies at a few gcells 20 um from the west edge in the band (x 20 to 25,
y 131 to 134 um) and at way 0's east edge in its channel (x 43.3 um), where a macro leaves a
gcell only part of its tracks. Run 6 made both routes of the stage non-timing-driven so that
repair would see the final kind of route. It left 5 tracks at the final route and setup at
-4 ps after the hold ECO, so it was reverted, and run 5 was built again and repeated exactly at
8 threads. The equal chains of run 7, which changed only the scan links, moved the figures from
3 and 0 to 2 and 4 tracks, so the figure is at the level of the router's noise here. Layout D is
run 7. Detailed routing ends with no violation. The overflow stays open.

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
SS, min / mean / max     48.5 / 63.7 / 92.7   41.6 / 53.0 / 67.4
FF, min / max            20.9 / 47.4          27.0 / 50.4
======================== ==================== ====================

The lead of every macro at SS and FF, with the mean arrival of its driving flops, is listed in
``build/flow/reports/clock_final.rpt`` (``make clock-report``). 81.9% of the ``clk`` flops are
behind a clock gate, at a mean arrival of 307.6 ps against 299.0 ps for the free ones at SS.

Worst paths of layout D
-----------------------

From ``make worst-paths`` (func constraints, flow extraction): the five worst setup paths at SS
and hold paths at FF by group, first of each shown here.

============================== ======== ===========================================================
Group                          Slack ps Path
============================== ======== ===========================================================
setup, U stage into the macros +59.6    u_load1.u_set_select[35] to g_way[6].u_tag.u_high/addr_in[3]
setup, M stage out of macros   +23.5    g_way[3].u_tag.u_high/rd_out[10] to u_probe.log_syndrome[0]
setup, input ports             +26.2    ld0_rsp_ready to u_load0.g_queue[0].u_gate.u_icg/ENA
setup, output ports            +226.0   u_load0.req_ready to ld0_req_ready
setup, crossings               +936.0   u_regs.request_wdata[9] to u_regs.command_wdata[9]
hold, U stage into the macros  +15.0    u_arb.tag_we[0] to g_way[0].u_tag.u_low/we_in
hold, M stage out of macros    +159.4   g_way[3].u_tag.u_high/rd_out[17] to u_store.found_exclusive[3]
hold, input ports              +12.4    ld1_req_addr[21] to u_load1.u_addr[21]
hold, output ports             +39.7    u_load0.rsp_id[4] to ld0_rsp_id[4]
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
3. With the slew repair: SIGNOFF PASS in 54 minutes, recorded in ``runs/signoff.csv``::

       SIGNOFF PASS bermuda_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record

   ======================================== ================
   Figure                                   layout D
   ======================================== ================
   setup slack, func SS / shift SS          +24.7 / +941.8 ps
   hold slack, FF / TT / SS (both modes)    +12.0 / +25.3 / +28.7 ps
   static drop, worst rail (estimate)       1.61% (11.3 mV, VSS, at g_way[1].u_tag.u_low)
   power (estimate)                         129.7 mW, 119.2 mW of it in the macros
   clock skew / latency at SS               64.5 / 312.5 ps
   port skew, clock slew at TT              36.4 ps, 48.5 ps
   utilization                              62.8%
   router violations, DRC markers           0, 0 (103,000 stock markers not judged)
   mutants, all / control                   28 of 30, 19 of 20
   coverage, lines / branches               99.8% / 99.2%
   ======================================== ================

   The project's own checks on the same layout: the floorplan check, SLVT share (0%), scan
   flush of all 16 chains, macro pins (2,952 of 2,952), the four-state reset on RTL and netlist,
   the clock report and the worst paths pass; the global-route overflow check fails (4 tracks).
   The three mutants that survive (8 and 23 in ``l1d_plru``, control mutant 96 in
   ``l1d_macro_arb``) have no better test yet.
