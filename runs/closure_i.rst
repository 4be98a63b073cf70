Layout I: the mended store pipe
===============================

A store miss that checked the fill buffer in the cycle in which the load fill of its line
completed never completed. An entry is still valid in the cycle of its completion pulse, so the
store matched it in ``MISS_CHECK``, moved to ``MISS_WAIT_ENTRY`` and waited for a pulse that had
already passed. The store port then stayed blocked until unrelated traffic allocated that entry
again and it completed. The directed case ``store_at_fill_completion`` of the locked testbench
offers the store at every cycle after the fill is let go. On the previous RTL the directed run
failed:

::

   fail run/test=directed: BENCH FAIL stores did not complete (cycle 5340), after:
   CASE c3_store_miss_on_pending_fill PASS

The store pipe now looks up again at once when the entry it matches completes in that cycle,
which is the cycle in which ``MISS_WAIT_ENTRY`` would have seen the pulse. No other logic waits
for a fill buffer completion after sampling the entry: loads that meet a completing entry answer
replay (the entry is closing), and the probe waits on the level of ``entry_filling``, which
excludes a completing entry. With the mend the bench passes on the base (11 of 11) and on the ECO
revision's patched copy, whose bench patch still applies (two hunks with offsets of 39 and 40
lines). Both protocol models pass (``make model``: 207,379 and 2,973,298 states).

The RTL is shared, so every level was laid out again from the new netlists at 8 threads (``make
finish``, ``make eco-flow``, ``make g900-finish``, ``make metal-flow`` and ``make views`` for
each). Synthesis gives 52,447 logic cells for the base (52,640 before).

Runs
----

=== ================================== ============ ========= ============= =========== ==========
#   Level and change                   setup, ps    hold, ps  overflow      hold buf.   result
=== ================================== ============ ========= ============= =========== ==========
35  layout H, base                     +24.1        +15.1     0/0/0 - 0/0   4,182
46  base on layout H's flow            +17.3        +15.1     1/0/0 - 0/0   3,093       layout I
47  ECO on layout I                    +5.8         +15.1     0/0           n/a         kept
48  900 MHz grade (1111 ps)            +36.9        +15.1     0/0/0 - 0/0   2,516       kept
49  stepping on layout I               -54.5        +15.2     0/0           3,093       open
50  run 46, data macro M5 from 1.62 um +34.0        +15.2     0/0/0 - 0/0   2,653       not taken
51  ECO on run 50                      +3.9         +15.2     0/0           n/a         194 points
=== ================================== ============ ========= ============= =========== ==========

Setup and hold are the flow's extracted figures at SS and FF after the routed hold repair, or
after the last stage of the ECO and the stepping. Overflow counts the global-route stage's three
routes and the routed hold repair's two updates, or the two updates of the ECO and of the
stepping. Hold buffers are those on functional paths in the clock report. The sign-off figures
are below. The stepping's figure on layout H was -104.4 ps (``metal_a.rst``, m4); on layout I its
worst path is still a grant into a data macro's enable (``u_load1.u_set_select[44]`` to
``g_way[5].u_data.u_ram/ce_in``, -54.7 ps).

Run 46: one track at the pin edge of way 5
------------------------------------------

On layout H's flow the mended netlist routes with no router violation, but its first global route
ends 1 track over the adjusted capacity on M6 at one gcell edge on the pin edge of way 5 (x 63.84
to 64.41, y 72.39 to 72.96 um, capacity 5 and usage 6, with free tracks). The router's log shows
the extra rounds falling to 1 track by round 9 and stopping after round 12 of 50 with that track
left. The update after repair, the update after the macro clock cells and the routed hold repair's two
updates have none. Giving the router its 50 rounds explicitly (``-congestion_iterations 50``,
which turns its early end off) left the routed database byte for byte the same, so the flow was
not changed. The gcell row holds the data macros' M6 supply strap pair at y 72.36 and 72.74 um.
Over the channel the pair ends at x 61.81 and 63.78 um and over way 5 it begins at 64.63 and 64.82
um, so the gcell at the pin edge keeps few M6 tracks for the nets that cross into the row. This is
the gcell column where layouts E to G had their last tracks (``closure_f.rst``), and
``grade_900.rst`` (run g6) left the lead: start the data macros' M5 straps further from the pin
edge, so that the M6 straps, which end at the first M5 strap, stop short of that column. Layout I
is run 46, signed off below with the overflow check's miss listed in ``signoff/pending``.

Run 50: M5 straps from 1.62 um, not taken
-----------------------------------------

In a scratch build, the data macros' first M5 strap 1.62 um from the macro's edge in place of
0.54 um, for the 850 MHz grade alone, cleared the overflow: every global route of the stage and
both updates of the routed hold repair ended with none. The flow's setup rose from +17.3 to +34.0
ps and the functional hold buffers fell from 3,093 to 2,653. The worst paths by group:

::

   setup slow, U stage into the macros
         56.9 ps  u_load0.u_set_select[38]$_DFF_P_/QN -> g_way[0].u_tag.u_high/addr_in[4]
   setup slow, M stage out of the macros
         52.1 ps  g_way[1].u_tag.u_high/rd_out[16] -> u_fill.l2_req_addr[13]$_DFFE_PP_/D
   setup slow, register to register inside the block
         38.4 ps  u_fill.beats[6]$_DFFE_PP_/QN -> u_fill.complete_id[0]$_DFF_P_/D

The ECO on that base (run 51) is not the ECO revision, and its own check stopped it:

::

   DIFFERS g_way[2].u_data.u_ram/addr_in[0]
   ...
   194 differing points in 4 rounds of 4096 states

The 20 points that the check lists are addresses and the enable of way 2's data and tag macros.
The patch's search of the base netlist found one grant load on way 2's hit0, where layout I's
netlist gives two, which fits a grant path of way 2 left on the base's logic. Why the search
missed a load on this netlist was not read, and the patch stage itself did not fail. The stepping
on run 50 takes the same search and failed the same check. Run 50 was therefore not taken, since
the ECO's patch must first find every grant load on any base netlist. On the 900 MHz grade the
same strap change took the flow's setup from +30.5 to +4.6 ps (run g6), so it would be the 850 MHz
grade's alone.

Frozen macros of the ECO
------------------------

The ECO's floorplan check now compares the origin and orientation of each of the 24 macros with
the base routed DEF that ``[frozen]`` starts from. On the ECO layout it passes; on a copy with way
1's data macro turned, way 5's data macro 5 um east and way 4's high tag macro 0.54 um south
(``make eco-floorplan-fault``) it fails:

::

   FAIL macros against the base: g_way\[1\].u_data.u_ram is MY, the base has MX;
   g_way\[4\].u_tag.u_high is at (64445, 109332), the base has (64445, 109872);
   g_way\[5\].u_data.u_ram is at (69145, 2160), the base has (64145, 2160)

Sign-off
--------

Each whole sign-off ran with ``--record`` in the project's folder, one level after the other,
and the project's own checks of each level (the lists that ``make signoff`` runs) beside it.

=================== ================ ============== ============================================
Level               Result           Time (UTC)     Figures
=================== ================ ============== ============================================
``bermuda_l1d``     SIGNOFF PASS, 29 00:44 to 01:42 setup +24.9 ps, hold +14.9 ps, 130.0 mW
``bermuda_l1d_eco`` SIGNOFF PASS, 30 01:42 to 02:33 setup +24.2 ps, hold +14.9 ps, share 0.494
``bermuda_l1d_900`` SIGNOFF PASS, 30 02:33 to 03:27 setup +47.4 ps, hold +13.4 ps, 137.3 mW
stepping            SIGNOFF OPEN, 29 03:28 to 04:27 setup -32.8 ps (7 endpoints), hold +14.9 ps
=================== ================ ============== ============================================

The base's worst setup path is a register block counter (``u_regs.mispredict1_count[0]`` to
``[30]``), and its drop is 1.61% (11.3 mV, an estimate). Power and drop rest on the SRAMs'
typical-only views and are estimates. Every own check passes on the ECO revision, the grade and
the stepping, and on the base all but the overflow check (run 46 above). The stepping on layout H
missed by 75.1 ps over 132 endpoints. ``signoff run --release`` was not run on this build.

The placed chain end
--------------------

CI runs the floorplan check on the placed design, and on layout I it fails one item:

::

   FAIL scan chains: chain 9 ends on the synchronizer stage u_regs.u_req_sync.stage\[0\]$_DFF_P_

The stitcher keeps a synchronizer's first stage off the end of a chain, but its test
(``first_stage`` in ``scripts/scan_lib.tcl``) looks only at the flop's direct D driver, while the
check looks through buffers and inverters. On layout I an inverter stands between
``u_req_sync.stage[0]`` and the ``rp_clk`` register it samples, so the stitch left it at the end of
chain 9. The chains are cut again after the clock tree, and the routed design of every level
passes the check. In a scratch build, a test that steps back through buffers and inverters moved
the flop off the chain end and the placed check passed, but the placed design, the clock tree and
everything after them differed from layout I, which was signed off by then. That build's
global-route stage ended with no overflow, and it was stopped there. The fix therefore
waits for the next layout, and the placed check's miss is listed in ``signoff/pending``
(``check_floorplan_placed``), which CI reads.
