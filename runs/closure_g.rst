Layout G: no global-route overflow on the base and its ECO
==========================================================

Layout F ended its first global route 1 track over the adjusted capacity, at the pin edge of way
5 on M6 (``closure_f.rst``). This record judges three changes aimed at the causes that the review
of layout F named (demand over the south row, and the capacity that the M6 straps leave there),
and two more that the counted updates then called for: the routed hold repair's and the ECO's.
Each run is the whole flow at 8 threads from the frozen netlist of the 850 MHz grade, unless noted;
the runs were made in scratch worktrees of commit 6793786 with the one change each, and their
logs are not kept in the repository. Overflow is counted by ``scripts/grt_overflow.py`` on the
stage logs: first route / update after repair / final route of the global-route stage, then the
routed hold repair's update.

=== ============================================== ============ ======= ============ =========
#   Change                                         overflow     usage   setup, ps    result
=== ============================================== ============ ======= ============ =========
F   layout F                                       1 / 0 / 0    28.77%  +11.3
28  M6 straps at 8.64 um over the data macros      0 / 0 / 0    28.71%  +21.8        kept
    (capacity)                                     hold: 4
29  gather fence in the band (demand) [a]          4 / 4 / 93   29.42%  -3.2         rejected
30  run 28, hold margin 15 ps at global route      0 / 0 / 0    28.71%  +20.9        kept
                                                   hold: 5
31  run 30, macro clock cells chosen on the        0 / 0 / 0    28.71%  +20.9        layout G
    global routes, not in the hold repair          hold: 0
=== ============================================== ============ ======= ============ =========

Usage is the first route's; setup is the flow's figure at SS after the global-route stage's
repair. [a] At 4 threads.

Run 28: capacity over the rows
------------------------------

Over a macro row M1 to M4 are blocked and M8 and M9 carry power, so M6 is the only horizontal
signal layer that crosses a row. The core's M6 straps (0.288 um a rail, 4.32 um pitch) take about
a sixth of M6, and in a strap's gcell row they leave two tracks that the 10% reserve counts as
one. The data macros' own grid now lays M6 at 8.64 um over each data macro, joined to the core's
M7, and the core's M6 straps stop at the macros' halo (``flow/grid.tcl``, ``flow/settings.tcl``).
The pitch is derived from the drop budget in ``doc/plan.rst`` (Power grid): the drop over a data
macro is expected to rise by about 1.4 mV, to 8.7 mV, under the 9.5 mV aim and under the tag
groups' 11.3 mV. The router's layer reserves are unchanged.

The first route, the update after repair and the final route had no overflow; the first route's
wire was 962,909 um (957,079 on layout F), and the flow's setup at global route rose from +11.3 to
+21.8 ps. The pins are equal to layout F's: the quick placement that places them does not see the
grid. The routed hold repair's update, counted too, ended 4 tracks over on 2 gcell edges: it added
45 hold buffers beside the register port's pins, on ``rp_*`` inputs at 11 to 12 ps of hold slack
at FF against its 15 ps margin.

Run 29: demand, the gather in the band
--------------------------------------

The load result registers of the gather and every cell that feeds only them (found by query:
256 registers and 1,024 gates of the per-port way select, 228 um2) were fenced into the band above
ways 5 and 6, below the tag groups (x 64.8 to 97.2, y 87.5 to 97.2 um, 72% filled by them), after
the pins had been placed, so that the pins stayed. The read data of every way then met in that
strip, which overflowed on M2, M4 and M6 (4 / 4 / 93 tracks) and missed setup by 3.2 ps at global
route. Rejected.

Run 30: the hold margin at global route
---------------------------------------

With the global-route stage's hold margin raised from 10 to 15 ps, the margin of the routed hold
repair, that repair added 11 buffers in place of 45, and none at the register port. Its update
still ended 5 tracks over, on 4 gcell edges. The router's congestion report of that update, now
written (``15_hold_eco_congestion.rpt``), named the core-tree trunk ``clknet_2_0__f_clk`` at the
pin edge of way 5 (x 64.4, y 82.7 um) and a trunk at the east tag group's edge: the routed hold
repair chose the macros' clock cells again on extracted wires, and the update rerouted the trunks
that feed those cells, whose double width and spacing no longer fitted beside the detailed wires.
Keeping the wires of cells swapped within one outline did not help: the router reroutes every net
of a changed cell in the session.

Run 31: the macro clock cells on global routes
----------------------------------------------

The macros' clock cells are now chosen in the global-route stage, on the global routes, before the
final route lays every net whole (``flow/route.tcl``). The routed hold repair only reports the lead.
On global routes the data macros' lead was 78 to 89 ps before the choice and 57 to 63 after it; on
extracted wires after routing, 45 to 58 ps for all 24 macros (47 to 71 on layout F). The routed
hold repair then added 22 buffers, and every global route of the base had no overflow. The flow's
setup at SS after the hold repair was +39.6 ps (+19.6 on layout F). This is layout G.

The ECO on layout G
-------------------

The ECO script, unchanged, resized 28 cells of the base in its patch stage's repair, and its first
update ended 1 track over (2 with ``-skip_size_down`` in that repair), on long nets of those cells
across the microtag array in the west of the band (x 26 to 33, y 102.6 um). The ECO now holds the
base's cells during the patch stage's repair, so that it buffers and sizes the new cells alone,
and a miss that is left would be repaired in the repair stage by threshold swaps in place, outside
any global-route session (``eco/eco_patch.tcl``). On layout G the patch stage added 49 cells (20
of the patch, with 6 spares taken, and 29 repair buffers on its own nets), resized none of the
base and moved none, and met setup in the flow (+0.3 ps at SS on extracted wires); the swaps in
place found nothing to repair, and both updates of the ECO had no overflow.

Clean sign-off of both revisions
--------------------------------

The build folder was emptied and ``make signoff RECORD=--record`` was run on commit df7fdf2 at
8 threads, from 21:16 to 22:41. It exited 0: both sign-offs passed and every own check of both
revisions passed. The base's final DEF is byte for byte the one of run 31::

    SIGNOFF PASS bermuda_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bermuda_l1d_eco: 30 passed; not applicable: antenna, levels, faults, record

======================================== ====================== ======================
Figure                                   layout F               layout G
======================================== ====================== ======================
setup, func SS                           +26.4 ps               +51.8 ps
hold, FF / TT (both modes)               +14.1 / +25.3 ps       +14.2 / +26.4 ps
shift setup at SS                        +943 ps                +941 ps
static drop, worst rail (estimate)       1.61% (11.3 mV)        1.61% (11.3 mV)
drop at the data macros, VDD / VSS       not read               5.3 / 4.7 mV (0.76% / 0.67%)
power (estimate)                         129.7 mW               129.8 mW
clock skew / latency at SS               52.4 / 303.8 ps        51.1 / 315.3 ps
port skew, clock slew                    20.4 ps, 49.6 ps       27.3 ps, 46.2 ps
wire length                              796,000 um             799,000 um
cell area, utilization                   11,174 um2, 62.9%      11,246 um2, 63.1%
hold buffers, scan links / other         656 / 2,601            681 / 2,785
macro lead at SS / FF                    47.1-71.0 / 26.7-51.9  45.3-57.9 / 22.7-44.9 ps
router violations, DRC markers           0, 0                   0, 0
mutants, all / control                   29 of 30, 20 of 20     29 of 30, 20 of 20
coverage, lines / branches               99.8% / 99.2%          99.8% / 99.2%
global-route overflow, every route       1 / 0 / 0 / 0          0 / 0 / 0 / 0
======================================== ====================== ======================

The drop at the data macros is read from the sign-off's voltage files of each rail
(``build/signoff/bermuda_l1d/ir/*.voltage.csv``, the macros' own supply terminals); both rails
stay within the 3% limit everywhere, and the worst point is still at the tag groups. The worst
setup path is now ``u_store.head[1]`` to ``u_arb.busy[3]`` (+51.8 ps); the parity counter's
increment in ``u_regs``, layout F's worst, is no longer among the first paths. The worst paths by
group (``make worst-paths``, flow's extraction): U stage +52.7 ps, M stage +51.4, register to
register +39.5, inputs +56.1; hold U stage +24.6, M stage +159.5, inputs +15.5 ps.

The ECO revision was rebuilt on layout G by the same run (49 cells added, none resized or moved,
the priority flop on ``clknet_leaf_55_clk`` between two flops of ``u_arb``, in chain 7 with
1,038 flops):

============================================ =============================== ===============================
Figure                                       ECO on layout F                 ECO on layout G
============================================ =============================== ===============================
setup, func SS                               +18.8 ps                        +16.5 ps
hold, FF / TT (both modes)                   +13.9 / +24.4 ps                +14.1 / +25.3 ps
cells added / resized / moved (``frozen``)   23 / 15 / 2                     49 / 0 / 0 (at most 300 moved)
conflict share of port 1                     0.494                           0.494 (0.45 to 0.55)
fill rate, load rate, store rate             0.2500, 2.00, 0.50              0.2500, 2.00, 0.50
static drop (estimate), power (estimate)     1.61%, 129.8 mW                 1.61%, 129.9 mW
mutants, all / control                       29 of 30, 20 of 20              29 of 30, 20 of 20
coverage, lines / branches                   99.5% / 98.8%                   99.5% / 98.8%
overflow of its two global-route updates     0 / 0                           0 / 0
============================================ =============================== ===============================

The ECO's setup fell by 2.3 ps against layout F, since its repair no longer resizes the base's
cells on the new paths; it is met. The ECO's own checks pass: the floorplan check, SLVT share 0%,
scan flush of all 16 chains with the new flop, macro pins, the simulation check (0 differing
points in 4 rounds of 4,096 states), the four-state reset on the patched RTL and the routed ECO
netlist, and the overflow check of its two updates.

``signoff run --release`` was not run on layout G.
