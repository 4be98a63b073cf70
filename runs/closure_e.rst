Layout E and the clean sign-off
===============================

Layout D passed sign-off with 2 tracks of overflow at the first global route and 4 at the final
one. Layout E is the same frozen netlist with two changes from the clock tree on, judged at
global route first and then built to GDS.

Cause
-----

The nets over the overflowing gcells of layout D were mostly scan links. A net such as
``_009664_`` ran from ``u_utag.g_row[0].row_q[28]`` at x = 6.7 um to the scan input of
``u_utag.g_row[0].row_q[20]`` at x = 26.2 um, across the band's west mouth, and links such as
``_014049_`` crossed way 0 from the west strip to its east channel on M6. The scan order after
the tree put each clock leaf's flops in order of height alone. A leaf of a row clock gate spans
the microtag array (42 um half-perimeter at the median), so its links zigzagged across the whole
width of the leaf.

Fixes
-----

- Inside each leaf, each flop is now followed by the nearest one left, starting from the end of
  the group before (``scripts/scan_reorder.tcl``). The leaf groups, the columns and the links
  between leaves are unchanged.
- The first route of the global-route stage is now untimed like the final one
  (``flow/route.tcl``), so that repair works on the kind of route that detailed routing follows.
  With the new order alone the first route kept 4 tracks over way 0, where the timing-driven
  route took critical nets straight over the macro.

One more idea was judged at global route and rejected. Leaf clusters of at most 20 um
(``-sink_clustering_max_diameter 20``) split the tree into 2,385 leaves of 4 flops at the median,
raised the links between leaves from 850 to 2,360 and left 3 tracks of overflow.

============================================ ================= =================
Figure                                       layout D          layout E
============================================ ================= =================
scan link length                             120,100 um        68,600 um
scan links between clock leaves              850               850
buffers of the setup repair after the tree   961               577
overflow, first / final global route         2 / 4 tracks      1 / 0 tracks
global-route usage, final route              32.2%             30.5%
setup / hold, flow's extraction              +18.2 / +12.4 ps  +27.3 / +13.2 ps
hold buffers, scan links / functional paths  256 / 2,284       687 / 2,421
macro lead at SS, min to max                 41.6 to 67.4 ps   38.5 to 64.3 ps
macro lead at FF, min to max                 27.0 to 50.4 ps   32.5 to 48.2 ps
============================================ ================= =================

Shorter links carry less wire delay, so more of them need a hold buffer: 431 more on scan links.
The scan wire saved is about 5% of the block's wire.

The overflow left
-----------------

The first route ends with 1 track over its reserve on M6 at one gcell (x 17.7, y 174.4 um), and
the router's log says that the edge over its adjusted capacity still has free tracks.

The gcell lies in the microtag array of the west strip. Its 16 nets are the array's bit cells
and read wires, four leaf nets of row clock gates and four repair buffer nets. The router held
1 track for its last five rounds and stopped there. The final route of the same stage has none,
and detailed routing ends with no violation. The target is zero at every global route, so the
item stays open in ``signoff/pending``. The ECO's incremental route on layout E also ends with
1 track over its reserve, by the router's log, after rerouting around the patch.

Tests
-----

- Two directed cases were added to the bench (``test=directed``). ``plru_every_set`` points
  every set at a chosen victim from each port into each half of the tree. It catches mutant 8 of
  ``l1d_plru``. ``install_utag_with_tag`` has two fills finish together while a probe holds the
  first one's last writes back. It catches control mutant 96 of ``l1d_macro_arb``, but in only
  one of its 18 trials, so a change of the bench's or the RTL's timing can lose it.
- Mutant 23 of ``l1d_plru`` stays a survivor. It resets node 0 of set 28's tree to 1. Every touch
  writes that node without reading it, and a victim is read from the tree only once no way of
  the set is free, which takes at least five installs into the set after a core reset. This was
  reasoned from the RTL and the replacement rules, not proved, and the sign-off's own analysis did
  not finish on it.
- The four-state reset simulation now also runs on the routed netlist of each revision
  (``make reset-xsim-final``, ``make eco-reset-xsim-netlist``) and on the patched RTL
  (``make eco-reset-xsim``). Its loads miss a cold cache, so the ECO's priority flop does not
  reach an output there.

Clean sign-off of both revisions
--------------------------------

The build folder was emptied and ``make signoff RECORD=--record`` was run on commit 3d61ced at
8 threads. The layout came out the same as the incremental build of layout E, byte for byte in
``final.def``. The base's sign-off took 39 minutes::

    SIGNOFF PASS bermuda_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================================== ====================== ======================
Figure                                   layout D               layout E
======================================== ====================== ======================
setup, func SS                           +24.7 ps               +35.8 ps
hold, FF / TT (both modes)               +12.0 / +25.3 ps       +13.3 / +25.0 ps
static drop, worst rail (estimate)       1.61%                  1.61% (11.3 mV, VSS)
power (estimate)                         129.7 mW               129.7 mW
clock skew / latency at SS               64.5 / 312.5 ps        48.7 / 311.5 ps
port skew, clock slew at TT              36.4 ps, 48.5 ps       25.7 ps, 47.9 ps
wire length                              852,400 um             800,500 um
cell area, utilization                   11,136 um2, 62.8%      11,170 um2, 62.9%
router violations, DRC markers           0, 0                   0, 0
mutants, all / control                   28 of 30, 19 of 20     29 of 30, 20 of 20
coverage, lines / branches               99.8% / 99.2%          99.8% / 99.2%
======================================== ====================== ======================

The worst hold path at FF is a scan link in both modes
(``u_store.g_entry[1].entry_data[86]`` to the scan input of ``g_entry[3].entry_data[86]``). The
worst paths by group, from ``make worst-paths`` on the flow's extraction, first of each group:

============================== ======== ===========================================================
Group                          Slack ps Path
============================== ======== ===========================================================
setup, U stage into the macros +76.5    u_load1.u_set_select[34] to g_way[1].u_data.u_ram/addr_in[5]
setup, M stage out of macros   +27.3    g_way[3].u_tag.u_high/rd_out[7] to u_fill.l2_req_type[0]
setup, input ports             +46.7    ld1_rsp_ready to u_load1.g_queue[2].u_gate.u_icg/ENA
setup, output ports            +260.7   u_load1.rsp_data[93] to ld1_rsp_data[93]
setup, crossings               +931.1   u_regs.request_wdata[7] to u_regs.command_wdata[7]
hold, U stage into the macros  +15.8    u_arb.tag_we[0] to g_way[0].u_tag.u_low/we_in
hold, M stage out of macros    +154.6   g_way[7].u_tag.u_high/rd_out[17] to u_store.found_exclusive[7]
hold, input ports              +13.6    st_addr[26] to u_store.g_entry[3].entry_addr[22]
hold, output ports             +37.0    u_probe.l2_prsp_data[108] to l2_prsp_data[108]
============================== ======== ===========================================================

The project's own checks on layout E: the floorplan check, SLVT share (0%), scan flush of all
16 chains, macro pins (2,952 of 2,952), the four-state reset on RTL, synthesized and routed
netlist, the clock report and the worst paths pass. The global-route overflow check fails on
the first route's 1 track.

The ECO revision was then built on layout E by the same run (``make eco-flow``: 21 cells added,
18 resized, 2 moved, 6 spares used, 128 nets routed again; the priority flop on
``clknet_leaf_99_clk`` between two flops of ``u_arb``, in chain 7) and signed off in 30
minutes::

    SIGNOFF PASS bermuda_l1d_eco: 30 passed; not applicable: antenna, levels, faults, record

============================================ =============================== ===============================
Figure                                       ECO on layout D                 ECO on layout E
============================================ =============================== ===============================
setup, func SS                               +18.7 ps                        +28.0 ps
hold, FF / TT (both modes)                   +11.3 / +22.2 ps                +13.3 / +24.0 ps
cells moved, as ``frozen`` counts them       2                               3 (at most 300)
conflict share of port 1                     0.494                           0.494 (0.45 to 0.55)
fill rate, load rate, store rate             0.2500, 2.00, 0.50              0.2500, 2.00, 0.50
static drop (estimate), power (estimate)     1.61%                           1.61%, 129.8 mW
mutants, all / control                       28 of 30, 19 of 20              29 of 30, 20 of 20
coverage, lines / branches                   99.5% / 98.8%                   99.5% / 98.8%
============================================ =============================== ===============================

The ECO script counts 2 moved cells, and the sign-off's ``cells_moved`` counts 3. A comparison of
the two final DEF files shows the third: ``_054507_`` was resized from AND5x1 to AND5x2 and
legalized one row up, and the script counts it only as resized. The frozen
pins, pin order, outline and clock tree show 0 changes. The flow's own setup figure after the
patch was +6.9 ps against the sign-off's +28.0 ps. The ECO's own checks pass: the floorplan
check (chain 7 with 1,038 flops), SLVT share 0%, scan flush of all 16 chains with the new flop,
macro pins, the simulation check (0 differing points in 4 rounds of 4,096 states) and the
four-state reset on the patched RTL and the routed ECO netlist.

``make signoff`` ended with exit 2 because the base's overflow check failed; every other check
of both revisions passed. Two commits that changed only documents (``doc/integration.rst`` and
the layout picture) landed while the run went on, so the ECO's own checks copied the patched
sources again; every later stage kept its result.

Release runs
------------

``signoff run --release`` was then run on each revision on the same build, one after the other,
with the figures of ``runs/signoff.csv`` compared by ``record``::

    SIGNOFF PASS bermuda_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bermuda_l1d_eco: 31 passed; not applicable: antenna, levels, faults

The release is marked 1.0 in the README, which says that it is not signed off on the
global-route overflow. The CI command passed in a clean clone of commit 2628701 with an empty
home folder (``ci: 7 passed, 0 failed`` in 7.5 minutes).
