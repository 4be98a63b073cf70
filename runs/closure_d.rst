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
hold buffers after the tree                  5,574 (layout B)  1,391
hold buffers in all, final                   6,951 + 2,625     2,528
of which on scan links (clock report)        most              262
hold WNS in the flow, FF, final              -20.7 (sign-off)  +10.8
setup WNS in the flow, SS, final             +25.9 (layout B)  +20.2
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
=== ========================================================= =========== ===========

The two gcells left (``capacity:2 usage:3`` at x 26.8, y 189.2 um on way 0's west edge, and
``capacity:8 usage:9`` at x 43.3, y 183.5 um in way 0's channel) lie where the macro leaves a
gcell only part of its tracks. Detailed routing ends with no violation. The overflow stays open
with 2 tracks after three attempts.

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
SS, min / mean / max     48.5 / 63.7 / 92.7   45.0 / 53.0 / 63.1
FF, min / max            20.9 / 47.4          31.7 / 52.6
======================== ==================== ====================

Worst paths of layout D
-----------------------

From ``make worst-paths`` (func constraints, flow extraction): the five worst setup paths at SS
and hold paths at FF by group, first of each shown here.

============================== ======== ===========================================================
Group                          Slack ps Path
============================== ======== ===========================================================
setup, U stage into the macros +36.9    u_load1.u_set_select[18] to g_way[6].u_data.u_ram/ce_in
setup, M stage out of macros   +21.0    g_way[3].u_tag.u_high/rd_out[17] to u_fill.l2_req_type[0]
setup, input ports             +34.5    ld1_rsp_ready to u_load1.g_queue[3].u_gate.u_icg/ENA
setup, output ports            +225.6   u_load0.req_ready to ld0_req_ready
setup, crossings               +938.6   u_regs.request_wdata[9] to u_regs.command_wdata[9]
hold, U stage into the macros  +21.6    u_arb.tag_we[0] to g_way[0].u_tag.u_low/we_in
hold, M stage out of macros    +157.3   g_way[3].u_tag.u_high/rd_out[17] to u_store.found_exclusive[3]
hold, input ports              +12.2    st_addr[26] to u_store.g_entry[1].entry_addr[22]
============================== ======== ===========================================================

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
