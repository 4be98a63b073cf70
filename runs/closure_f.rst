Layout F: the routing demand of the clock trunks, and every global route counted
================================================================================

Layout E passed sign-off with 1 track of overflow at the first global route and none at the
final route. This record reads where E's routing demand lies, finds that the overflow check did
not count every global route, judges five changes at global route (runs 21 to 25), and takes
one of them as layout F. Figures marked (scratch) come from one-off sessions or scripts on the
named database or DEF, which are not kept in the repository.

What the congestion map of layout E shows
-----------------------------------------

``make route-probe`` repeats the first route on the database behind the tree, writes its guides,
and counts the nets whose guide crosses a line on a layer (``scripts/guide_crossings.py``). On
layout E, on M6 (``build/flow/reports/route_probe.rpt``):

=================================== ===== ======== ========= ========== ====== =====
Line                                nets  tag read data read write data clock  other
=================================== ===== ======== ========= ========== ====== =====
middle of the east tag group        419   223      4         15         4      173
middle of the west tag group        240   75       4         0          8      153
pin edge of way 5, south row        658   0        307       128        0      223
=================================== ===== ======== ========= ========== ====== =====

- The macros block M1 to M4, so a net that crosses a tag group within its 45 um of rows can only
  use M6. The cells on the read outputs of all sixteen tag macros stand east of the east group
  (median x 104 to 112 um, against the group's 86 to 97 um), so the read outputs of twelve
  macros cross it. The router gave the east group's rows its tightest area (121% of what detailed
  routing can fill, at x 94.6, y 104.9 um).
- The cells on the read outputs of every data macro, north row too, stand in the band's west
  part and in the south-west channel (median x 61 to 69 um, y 68 to 93 um), near the load
  response ports. The read data of ways 6 and 7 and the 128 write data nets therefore cross the
  south row over ways 5 and 6 on M6.
- The nets over the overflowing gcell of the first route (x 17.7, y 174.4 um, in the microtag
  array of the west strip) are the array's own nets and four leaf nets of its row clock gates.

The clock tree gave every net that drives other tree buffers double width and spacing. 150 of those
186 nets lie behind a clock gate. The microtag array is placed by bit, so each of its 64 row gates
drives a trunk across the array (half-perimeter 150 to 215 um for the longest; scratch). In a
session on layout E's database behind the tree (scratch), the first route with the rule taken off
the trunks just below a gate (127 nets) needed 1,383,917 units of the router's demand against
1,448,856, and ended with no overflow. With a rule of double spacing alone the demand stayed at
1,448,856, so it is the spacing that the router pays for. The same route with the router's early end
switched off still stopped on its own at round 22 with 1 track (scratch).

Every global route, counted
---------------------------

The overflow check read only the congestion tables in the logs. An incremental update prints no
table, only the router's line when it ends over the adjusted capacity, so two of layout E's four
global routes went uncounted. The check now cuts each log into global-route calls and takes an
update's overflow from that line (``scripts/grt_overflow.py``, patterns in ``tools/checks.mk``;
it fails on both bad logs in ``tools/cases`` and passes the clean one, ``make
grt-overflow-fault``). It reads the global-route stage and the routed hold repair, and the ECO
gets ``make eco-grt-overflow``. A session on layout E's routed database with an empty update
reported nothing (scratch), so an update's overflow comes from the nets that it routes, not from the
detailed wires around them. Layout E, counted again:

===================================== ==================== ====================
Global route                          layout E             layout F
===================================== ==================== ====================
first route of the global-route stage 1 track (M6)         1 track (M6)
update after the repair               1 track              0
final route                           0                    0
update of the routed hold repair      20 tracks, 16 edges  0
ECO: update after the patch           1 track              0
ECO: update after its repair          0                    0
===================================== ==================== ====================

On layout E the hold repair's update reroutes the 226 nets of 117 added or resized cells in 3
passes; a limit of 50 rounds on either call of the session changed nothing (scratch).

Changes judged at global route
------------------------------

Each run is the whole flow to the global-route stage at 8 threads from the frozen netlist, with
one change. Overflow is first route / update after repair / final route, in tracks.

=== ============================================ =========== ======== ============ ============ =========
#   Change                                       overflow    usage    wire, um     setup, ps    result
=== ============================================ =========== ======== ============ ============ =========
E   layout E                                     1 / 1 / 0   30.35%   965,551      +16.0        
21  microtag flops padded by a site each side    2 / 3 / 2   31.47%   997,020      -3.2         rejected
22  placement density 0.60 in place of 0.64      3 / 10 / 0  31.19%   984,603      +22.4        rejected
23  tag groups 21.6 um apart in place of 10.8    3 / 1 / 2   32.21%   1,014,525    -36.0        rejected
24  trunks behind a clock gate on the default    1 / 0 / 0   28.77%   957,079      +11.3        layout F
    rule
25  on layout F, soft blockages over the whole   9 / 8 / 7   30.10%   1,005,640    -56.4        rejected
    length of the four pin channels [a]
=== ============================================ =========== ======== ============ ============ =========

Usage and wire are the first route's; setup is the flow's figure at SS after the repair of the
global-route stage. [a] At 4 threads, beside the clean sign-off run; the others at 8.

- Run 21 (``set_placement_padding`` on the 4,608 microtag flops in global placement) spread the
  array but lengthened its wires, and the overflow moved to the west edge of the east tag group
  (x 86.1 um) and to the pin edge of way 5 (x 63.8 um).
- Run 22 spread every cell and overflowed in the south-west and north-west channels.
- Run 23 (``tag_offset`` 10.8 um) was meant to let the tag read logic sit between the groups. The
  cells on the high macros' read outputs moved there (median x 82 to 88 um), those on the low
  macros' stayed east (106 to 113 um; scratch), so the west group's low outputs still crossed the
  east group. The wires grew by 5% and setup failed at global route.
- Run 24 keeps the double rule on the 36 trunks of the core tree, above the gates. The router's
  demand fell by 5.2% against layout E (1,373,347 against 1,448,856), and the share of the die
  over 100% of what detailed routing can fill from 2.8% to 1.7%. The update of the routed hold
  repair had no overflow. It became layout F (``flow/cts.tcl``).
- Run 25 (``mouth_depth`` 84 um, the macros' height) kept global placement out of the channels,
  which the plan keeps mostly for routing and which held 2,258 um2 of cells on layout F (370 in the
  south-west channel, 77 of them the gather's registers; scratch). The band took them, overflowed on
  M2 to M6 and missed setup by 56 ps at global route.

The track left on layout F
--------------------------

The first route of layout F ends 1 track over the adjusted capacity at one gcell edge, at x 63.84
to 64.41, y 54.72 to 55.29 um, on the pin edge of way 5. An M6 strap (y 54.94 to 55.22 um) lies in
that gcell row and leaves two tracks, which the 10% reserve rounds to one; two nets use them,
the read data bit 56 of way 6 on its way west to the gather and a 38 um net across ways 5 and 6.
Both tracks are free for detailed routing, and detailed routing ends with no violation. On M6
663 nets cross that pin edge in the south row: 307 data macro read outputs, the 128 write data
nets and 228 others. What limits the figure is where the gather stands (south-west, near the
load response ports), which sends the read data of the east ways west over the south row, with
the M6 straps that cut each 4.32 um of M6 to two tracks in one gcell row. Moving the gather or
the response ports changes the pins, which the views of release 1.0 already give; neither was
tried.

Clock tree of layout F
----------------------

From ``make clock-report`` on the flow's extraction:

=================================== ==================== ====================
Figure                              layout E             layout F
=================================== ==================== ====================
hold buffers, scan links / other    687 / 2,421          656 / 2,601
clk insertion at SS, mean           304.9 ps             296.9 ps
clk spread at SS / FF               51.5 / 40.8 ps       53.2 / 34.6 ps
macro lead at SS, min to max        38.5 to 64.3 ps      47.1 to 71.0 ps
macro lead at FF, min to max        32.5 to 48.2 ps      26.7 to 51.9 ps
=================================== ==================== ====================

The mean insertion fell by 8 ps and the macros' own buffers were chosen again on the new wires,
so the lead moved; its largest value at SS, 71.0 ps on way 4's data macro, is 11 ps over the
60 ps aim. With the macros clocked earlier, the M stage out of them gained (+27.3 to +42.2 ps in
``make worst-paths``) and the U stage into them lost (+76.5 to +48.9 ps). The flow's worst setup
at SS after the routed hold repair fell from +27.3 to +19.6 ps, on a path outside these groups
(register to register inside the block).

Clean sign-off of both revisions
--------------------------------

The build folder was emptied and ``make signoff RECORD=--record`` was run on commit 27ba760 at
8 threads, from 15:54 to 17:29. The base's sign-off took 39 minutes::

    SIGNOFF PASS bermuda_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================================== ====================== ======================
Figure                                   layout E               layout F
======================================== ====================== ======================
setup, func SS                           +35.8 ps               +26.4 ps
hold, FF / TT (both modes)               +13.3 / +25.0 ps       +14.1 / +25.3 ps
shift setup at SS                        +939 ps                +943 ps
static drop, worst rail (estimate)       1.61%                  1.61% (11.3 mV)
power (estimate)                         129.7 mW               129.7 mW
clock skew / latency at SS               48.7 / 311.5 ps        52.4 / 303.8 ps
port skew, clock slew                    25.7 ps, 47.9 ps       20.4 ps, 49.6 ps
wire length                              800,500 um             796,000 um
cell area, utilization                   11,170 um2, 62.9%      11,174 um2, 62.9%
router violations, DRC markers           0, 0                   0, 0
mutants, all / control                   29 of 30, 20 of 20     29 of 30, 20 of 20
coverage, lines / branches               99.8% / 99.2%          99.8% / 99.2%
======================================== ====================== ======================

The worst hold path at FF is a scan link in both modes (``u_probe.l2_prsp_data[93]`` to the
scan input of ``u_evict.l2_evict_data[33]``). The worst paths by group, from ``make
worst-paths`` on the flow's extraction, first of each group:

============================== ======== ===========================================================
Group                          Slack ps Path
============================== ======== ===========================================================
setup, U stage into the macros +48.9    u_load0.u_set_select[41] to g_way[3].u_tag.u_high/addr_in[2]
setup, M stage out of macros   +42.2    g_way[0].u_tag.u_low/rd_out[1] to u_fill.evict_wait[0]
setup, input ports             +48.7    ld0_rsp_ready to u_load0.g_queue[0].u_gate.u_icg/ENA
setup, output ports            +258.0   u_load0.req_ready to ld0_req_ready
setup, crossings               +935.6   u_regs.request_wdata[7] to u_regs.command_wdata[7]
hold, U stage into the macros  +26.4    u_arb.tag_we[0] to g_way[0].u_tag.u_low/we_in
hold, M stage out of macros    +152.8   g_way[4].u_data.u_ram/rd_out[48] to u_gather.load0_data[48]
hold, input ports              +15.0    ld0_req_addr[38] to u_load0.u_addr[38]
============================== ======== ===========================================================

The project's own checks on layout F: the floorplan check, SLVT share (0%), scan flush of all
16 chains, macro pins (2,952 of 2,952), the four-state reset on RTL, synthesized and routed
netlist, the clock report and the worst paths pass. The global-route overflow check fails on the
first route's 1 track, and passes the other three routes.

The ECO revision was then built on layout F by the same run (``make eco-flow``: 23 cells added,
15 resized, 1 moved, 6 spares used, 124 nets routed again; the priority flop on
``clknet_leaf_99_clk`` between two flops of ``u_arb``, in chain 7) and signed off::

    SIGNOFF PASS bermuda_l1d_eco: 30 passed; not applicable: antenna, levels, faults, record

============================================ =============================== ===============================
Figure                                       ECO on layout E                 ECO on layout F
============================================ =============================== ===============================
setup, func SS                               +28.0 ps                        +18.8 ps
hold, FF / TT (both modes)                   +13.3 / +24.0 ps                +13.9 / +24.4 ps
cells moved, as ``frozen`` counts them       3                               2 (at most 300)
conflict share of port 1                     0.494                           0.494 (0.45 to 0.55)
fill rate, load rate, store rate             0.2500, 2.00, 0.50              0.2500, 2.00, 0.50
static drop (estimate), power (estimate)     1.61%, 129.8 mW                 1.61%, 129.8 mW
mutants, all / control                       29 of 30, 20 of 20              29 of 30, 20 of 20
coverage, lines / branches                   99.5% / 98.8%                   99.5% / 98.8%
overflow of its two global-route updates     1 / 0                           0 / 0
============================================ =============================== ===============================

The ECO script counts 1 moved cell and the sign-off's ``cells_moved`` 2: ``_054669_`` was
resized from NOR2x1 to NOR2x2 and legalized 0.216 um west, and the script counts it only as
resized (a comparison of the two final DEF files). The frozen pins, pin order, outline and
clock tree show 0 changes. The ECO's own checks pass: the floorplan check, SLVT share 0%, scan
flush of all 16 chains with the new flop (chain 7 with 1,038 flops, not inverting), macro pins,
the simulation check (0 differing points in 4 rounds of 4,096 states), the four-state reset on
the patched RTL and the routed ECO netlist, and the new overflow check of its two updates.

``make signoff`` ended with exit 2 because the base's overflow check failed; every other check
of both revisions passed. While it ran, two commits that changed only the route probe's report
and the tools notes landed, and the work tree held edits of documents (``doc/``, ``runs/``,
README). The ECO's copy of the sources, which includes ``doc/``, took those edits; no stage reads
them.

Release runs
------------

``signoff run --release`` was then run on each revision on the same build, one after the other
(17:30 to 18:46), with the figures of ``runs/signoff.csv`` compared by ``record``::

    SIGNOFF PASS bermuda_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bermuda_l1d_eco: 31 passed; not applicable: antenna, levels, faults

The README marks release 1.1, and says that it is not signed off on the global-route overflow.

The CI command passed in a clean clone of commit 7da5bc7 with an empty home folder and a bare
environment (``ci: 8 passed, 0 failed`` in 8.6 minutes). A first try in that bare environment
failed at synthesis, which read the flow's folder from ``FLOW_HOME`` only; the Makefile now gives
it a default.
