The 900 MHz grade: measurement and first closure
================================================

The grade ``bermuda_l1d_900`` is the base revision closed at 1.111 ns with the same RTL, macros,
die, core and pins as the 850 MHz grade (issue of the speed grade; limits in
``signoff/bermuda_l1d_900.limits.toml``). This record gives the worst paths by group at 1111 ps,
the changes judged, and the state the grade is left in. Every run is the whole flow at 8 threads,
in a scratch worktree with its own build folder, from the grade's netlist; the logs are not kept in
the repository. Slack is the flow's figure at SS (func, 5% derates, 35 ps setup uncertainty), on
the placement's estimates where so marked and on extracted wires after the routed hold repair
otherwise.

One flow
--------

The grade is the base flow with parameters, set by the Makefile's ``g900-*`` targets
(``G900_VARS``) and read by the same scripts:

=================== ========================================================================
parameter           use
=================== ========================================================================
``CORE_PERIOD_PS``  1111; ``constraints/func.sdc`` derives the period, the crossings' bound
                    and every core port budget from it, each budget the 850 MHz grade's in ps
                    scaled to the period and rounded up (load 501 in and 558 out, store and L2
                    445, TLB 397, scan 334 ps). The sign-off configuration sets it in
                    ``[[mode]] vars``. Synthesis at 1176 ps gives the same netlist byte for byte
                    as before the change.
``PIN_DEF``         the 850 MHz grade's routed DEF: the floorplan takes its die, and the pin
                    stage copies every signal pin's layer, shape and place (``copy_pins`` in
                    ``flow/load.tcl``); the quick placement that places the base's pins is
                    skipped.
``MACRO_LEAD_PS``   88 in place of 60 (below).
``DATA_M6_PITCH``   17.28 um in place of 8.64 um over the data macros (below).
``GRT_SWAP_FIRST``  the global-route stage's threshold swaps before its route session (below).
=================== ========================================================================

The macros' power for the drop (6.36 and 0.85 mW) is in the grade's locked limits. Each grade has
its own build folder (``build/g900``), so stage stamps do not mix.

Measurement at 1111 ps
----------------------

Synthesis at 1111 ps: 53,354 cells with the 24 macros (53,330 logic cells), 15,632 registers,
20,764 um2, met by the synthesis tool's own estimate with 12 ps to spare (53,354 and 20,704 um2
at 1176 ps, 4 ps to spare).

After placement and repair (``make worst-paths`` with ``PATHS_STAGE=11_placed
PATHS_ESTIMATE=placement``, ideal clocks, the 850 MHz grade's die), worst setup slack by group:
U stage into the macros +92.2 ps, M stage out of them +49.8, register to register +72.0, input
ports +142.3. Placement repair swapped 13,072 cells to LVT (no SLVT: the flow keeps SLVT out of
repair). After the clock tree, with the macros 60 ps ahead of their flops as at 850 MHz, the
flow's setup was -42.9 ps before repair and +38.2 ps after.

The first whole run on the right die (run g1 below) missed setup after routing by 17.3 ps on 46
endpoints, all in the M stage: the read data of the tag macros into the macro arbiter's tag
address and the fill buffer's request (``g_way[6].u_tag.u_high/rd_out[13]`` to
``u_arb.tag_addr[34]``), while the U stage had +40.8 ps, register to register +7.9 ps (the
mispredict counter's increment in ``u_regs``) and the inputs +33.1 ps. At 1176 ps on layout F the
groups had +48.9, +42.2, +48.7 and +26.4 ps at sign-off.

Changes judged
--------------

Overflow is first route / update after repair / final route of the global-route stage, then the
routed hold repair's update, in tracks; setup is the flow's after the routed hold repair.

=== ================================================= ============= ========= =========
#   Change                                            overflow      setup, ps result
=== ================================================= ============= ========= =========
g1  the base's settings (lead 60), swaps first        3 / 3 / 4; 0  -17.3     rejected
g2  macro lead 88 ps, swaps first                     4 / 4 / 2; 0  +22.2
g4  macro lead 88 ps                                  4 / 4 / 4; 0  +28.4
g5  macro lead 88 ps, M6 at 17.28 um over data macros 2 / 2 / 2; 0  +29.9
g3  macro lead 88 ps, M6 at 17.28 um, swaps first     2 / 1 / 2; 0  +30.5     the grade
g6  g3, M5 straps over the data macros from 1.62 um   1 / 1 / 0; 0  +4.6      not taken
=== ================================================= ============= ========= =========

- Macro clock lead. The lead trades the U stage against the M stage. With U at +40.8 and M at
  -17.3 ps in run g1, moving 29 ps from one to the other balances them, so the grade aims at 88 ps.
  In run g2 the leads on extracted wires were 69 to 90 ps, and setup was met everywhere.
- Threshold swaps before the session. A global-route session reroutes every net of a cell that
  changes in it, also one that only takes another threshold voltage. At 1111 ps the stage's
  repair resized 14,214 cells, 8,804 by threshold alone (run g4). Made before the session opens,
  the swaps reroute nothing: the final route improved by 2 tracks at 8.64 um (g4 to g2) and the
  update by 1 track at 17.28 um (g5 to g3).
- M6 over the data macros. The tracks that remain over lie in the gcell column across the pin
  edge of way 5 (x 63.84 to 64.41 um), in the gcell rows of the data macros' M6 straps (y 55.9,
  64.4 and 73.0 um), where a strap pair leaves one to three tracks. At 17.28 um, half the strap
  rows remain over the data macros. By ``doc/plan.rst``, Power grid, the M6 drop over a data macro
  doubles again and the M5 straps' grows fourfold, about 4 mV more than at 8.64 um; on layout G
  the data macros measured 5.3 mV (VDD) and 4.7 mV (VSS) at sign-off, so the grade stays within
  the 3% limit by that estimate. The sign-off's drop of the grade decides it.
- M6 clear of the pin edges (run g6). Over a data macro the M6 straps end at the macro's first M5
  straps, 0.48 um inside its pin edge, so the pin-edge gcell column loses its M6 tracks in each
  strap row. With the macro grid's M5 straps starting 1.62 um from the macro's edge in place of
  0.54 um, the M6 straps stop 1.56 um inside, no gcell at a pin edge overflowed any more, and the
  one track left lay at the east edge of the east tag group (x 96.9, y 132.2 um). Setup in the flow
  fell to +4.6 ps, against +30.5 in run g3, with the same netlist and settings otherwise; the
  cause was not read. The same figures came at 4 and at 8 threads. Not taken, since it leaves the
  overflow open and takes most of the setup margin; it is the next lead for the overflow.
- SLVT was not needed: every group met with LVT alone, so the grade keeps SLVT out of repair and
  its share is 0% (own check).

Runs on a wrong die, not counted
--------------------------------

The first runs of the grade sized the die from the 1111 ps netlist at the floorplan's 56%, 162.00
x 243.01 um, while the pins were the base's: the floorplan did not yet take the 850 MHz grade's
die. Their figures (setup +40 to +52 ps, overflow 0 to 3 tracks) are not comparable and are not
used; the floorplan now takes the die from ``PIN_DEF``, and the grade's own checks compare it.

Sign-off of the grade
---------------------

``make g900-finish`` built run g3 again in ``build/g900`` at commit 031ceb5, with the same figures
(2 / 1 / 2 tracks, setup +30.5 ps in the flow). After that change the 850 MHz grade rebuilt to a
final DEF byte for byte equal to layout G's, signed off at df7fdf2. The grade's views were written
and committed (71cdd48); its LEF equals the 850 MHz grade's but for the name.

The first ``make signoff-g900`` failed power and drop only: the workload ran ``clk`` at 1.176 ns.
The bench takes the period as a plusarg, so the configuration's workload is now ``+test=workload
+period_ns=1.111``. ``make signoff-g900 RECORD=--record`` on commit 1204317 then gave::

    SIGNOFF PASS bermuda_l1d_900: 30 passed; not applicable: antenna, levels, faults, record

======================================== ======================================
Figure                                   900 MHz grade
======================================== ======================================
setup, func SS                           +51.1 ps
hold, FF / TT (both modes)               +1.8 / +12.9 ps
shift setup at SS                        +945 ps
static drop, worst rail (estimate)       1.70% (11.9 mV, VSS, at the tag groups)
drop at the data macros, VDD / VSS       10.4 / 9.3 mV (1.48% / 1.32%)
power (estimate)                         137.2 mW, 126.1 mW in the macros
clock skew / latency at SS               64.2 / 312.8 ps
port skew, clock slew                    26.4 ps, 38.8 ps
cell area, utilization                   11,152 um2, 62.9%
macro lead at SS / FF                    66.2 to 90.5 / 39.4 to 58.2 ps
hold buffers, scan links / other         679 / 2,543
frozen pins, pin order, outline          equal to the 850 MHz grade's
router violations, DRC markers           0, 0
global-route overflow                    2 / 1 / 2 tracks; hold repair's update 0
======================================== ======================================

The worst paths by group on the flow's extraction (``make worst-paths``): setup U stage +54.1 ps,
M stage +53.2, register to register +30.5 (``u_store.g_entry[3].entry_addr[2]`` to
``u_fill.l2_req_type[0]``), inputs +75.2; hold U stage +38.1, M stage +121.4, inputs +15.4 ps.
The sign-off's worst hold, +1.8 ps at FF, is on store-port inputs (``st_addr[18]`` into the store
queue), 13.6 ps below the flow's figure for the same group; the cause was not read. Every own
check passes on the grade except the overflow check: the floorplan check, SLVT share 0%, scan
flush of all 16 chains, macro pins (2,952), the clock report, the worst paths and the four-state
reset on its RTL, synthesized and routed netlists.

State
-----

The grade passes the sign-off command at 1.111 ns with the 850 MHz grade's die and pins. Its
global routes end 2 / 1 / 2 tracks over the adjusted capacity, so its overflow target is not met
and the grade is not signed off; what limits it is the M6 capacity at the pin edge of way 5 in
the data macros' strap rows, with the grade's larger netlist (53,330 logic cells against 52,640)
on the same die. The next lead is run g6's, with its setup loss read and mended. One ``make
signoff`` from a clean checkout with all three levels has not been run.
