The 900 MHz grade: measurement and first closure
================================================

The grade ``bermuda_l1d_900`` is the base revision closed at 1.111 ns with the same RTL, macros,
die, core and pins as the 850 MHz grade. Its limits are in ``signoff/bermuda_l1d_900.limits.toml``.
This record gives the worst paths by group at 1111 ps, the changes judged, and the state the grade
is left in. Every run is the whole flow at 8 threads, in a scratch worktree with its own build
folder, from the grade's netlist; the logs are not kept in the repository. Slack is the flow's
figure at SS (func, 5% derates, 35 ps setup uncertainty), on the placement's estimates where so
marked and on extracted wires after the routed hold repair otherwise.

One flow
--------

The grade is the base flow with parameters, set by the Makefile's ``g900-*`` targets
(``G900_VARS``) and read by the same scripts:

======================== ==========================================================================
parameter                use
======================== ==========================================================================
``CORE_PERIOD_PS``       1111; ``constraints/func.sdc`` derives the period, the crossings' bound
                         and every core port budget from it, each budget the 850 MHz grade's in ps
                         scaled to the period and rounded up (load 501 in and 558 out, store and L2
                         445, TLB 397, scan 334 ps). The sign-off configuration sets it in
                         ``[[mode]] vars``. Synthesis at 1176 ps gives the same netlist byte for
                         byte as before the change.
``PIN_DEF``              the 850 MHz grade's routed DEF: the floorplan takes its die, and the pin
                         stage copies every signal pin's layer, shape and place (``copy_pins`` in
                         ``flow/load.tcl``); the quick placement that places the base's pins is
                         skipped.
``MACRO_LEAD_PS``        88 in place of 60 (below).
``DATA_M6_PITCH``        17.28 um in place of 8.64 um over the data macros (below).
``GRT_SWAP_FIRST``       the global-route stage's threshold swaps before its route session (below).
``DATA_M6_ALIGN``        the data macros' M6 straps on the core's M6 strap rows (run g7).
``HOLD_PORT_REFERENCE``  port hold repaired against each corner's reference register (run g7).
``ROUTED_SETUP_SWAP``    a setup miss on the extracted wires repaired by threshold swaps, SLVT
                         included, on the routed database (run g8).
``GRT_FINAL_UPDATE``     the global-route stage's last routes as an update of the nets that the
                         macro clock buffers touch, in place of a new full route (run g10).
======================== ==========================================================================

``flow/flow.mk`` puts each parameter that is set into every stage's command, so that a stage runs
again when one changes (before, a change of a parameter alone left the stages as they were).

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
g7  g3, M6 straps on the core's rows, port hold       0 / 0 / 1; 0  -10.3     kept
g8  g7, threshold swaps on the routed database        0 / 0 / 1; 0  +11.6     kept
g9  g7, round limit given to the full routes [a]      0 / 0 / 1     n/a       no change
g10 g8, last routes as an update                      0 / 0 / 0; 0  +11.7     the grade
=== ================================================= ============= ========= =========

[a] The global-route stage alone on run g7's database behind the tree.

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
- SLVT was not needed up to run g6: every group met with LVT alone.
- M6 straps on the core's rows (run g7). The data macros' M6 strap offset counts from each
  macro's lower edge, so the straps of the south row lay at 56.16 um and so on, 1.08 um above the
  core's at 55.08 um, which stop at the macro. The gcell row of a macro strap pair then had one to
  three M6 tracks at the pin edge, while the channel beside it had its full count, and the nets
  crossing the pin edge met a second narrow row (the north row was off by 0.29 um only). Each
  macro row now gets a grid whose offset puts the straps on the core's rows (1.08 um from the
  south row's lower edge, 2.448 um from the north row's). The pin-edge overflow went: first route
  0, update after repair 0. The final route, a new full route after the macro clock buffers are
  chosen, left 1 track on M4 at the east tag group's outer pin edge (x 96.9, y 132.24 um), on the
  read outputs of the west group's tag macros that run to the victim-tag logic east of the east
  group, in the gap between two stacked tag macros.
- Port hold against each corner's reference (run g7). The constraints count port delays from the
  register whose clock arrives nearest the mean (``at_mean_arrival``), and the sign-off chooses
  that register at each corner, while a flow session with several corners keeps one. On the
  signed-off build of run g3, the flow's reference (``u_gather.load1_data[0]``) arrived 12.5 ps
  after the mean at FF, and the sign-off's FF reference (``u_load1.r_line[22]``) at the mean; that
  is most of the 13.6 ps between the flow's +15.4 ps and the sign-off's +1.8 ps on
  ``st_addr[18]``. With ``HOLD_PORT_REFERENCE`` the flow lowers the inputs' minimum delay by the
  worst corner's lateness of its reference and the outputs' by its earliness
  (``port_hold_reference`` in ``flow/corners.tcl``); on run g3's build the flow then read +3.6 ps
  on that path. Maximum delays are untouched.
- Setup on the routed database (run g8). Run g7 missed setup by 10.3 ps on 24 endpoints after
  the routed hold repair, in the M stage: ``g_way[7].u_tag.u_high/rd_out[8]`` to
  ``u_fill.l2_req_type[0]``, 25 cells of tag compare, victim choice and request logic, while the
  U stage had +54.3 ps. That macro's clock lead was 131.3 ps on the global routes, the slowest
  buffer cell took it to 81.0 ps there, and it was 65.7 ps on the extracted wires, 22 ps short of
  the aim. Its clock pin slew (146 ps behind ``BUFx2_ASAP7_75t_R``) does not bear on it, since the
  macro's clock-to-output is one figure in its view. The routed hold repair stage now makes
  threshold swaps alone, SLVT included, on a setup miss before its route session: the swaps keep
  outline and pins, so no wire changes. Run g8 (the same routes as g7, byte for byte) swapped 4
  cells and ended at +11.6 ps, hold +15.2 ps FF and +18.7 ps TT.
- Round limit (run g9). The final route of run g7 ended its rounds at 14 of 50 with the one edge
  over its adjusted capacity and free tracks left. Given the limit, the router ran the same rounds
  to the same result, so it was not taken.
- Last routes as an update (run g10). The update after repair already ends at 0; the full route
  after the macro clock buffers are chosen draws every route anew and gave the one track. With
  ``GRT_FINAL_UPDATE`` the buffer choice runs inside a route session, whose update reroutes only
  the nets it touched, as the routed hold repair does. Every global route of the grade ended at
  0: first route, update after repair, update after the buffer choice, and both updates of the
  routed hold repair; detailed routing ended with 0 violations. Setup was -7.6 ps on 16 endpoints
  before the routed swaps and +11.7 ps after 3 swaps (one cell to SLVT, 0.00% of cells); hold
  +15.1 ps FF and +25.3 ps TT. ``signoff run --only slack,electrical`` on that build gave setup
  +20.1 ps and hold +14.2 ps.

Runs on a wrong die, not counted
--------------------------------

The first runs of the grade sized the die from the 1111 ps netlist at the floorplan's 56%, 162.00
x 243.01 um, while the pins were the base's: the floorplan did not yet take the 850 MHz grade's
die. Their figures (setup +40 to +52 ps, overflow 0 to 3 tracks) are not comparable and are not
used; the floorplan now takes the die from ``PIN_DEF``, and the grade's own checks compare it.

First sign-off of the grade (run g3)
------------------------------------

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

Sign-off of the grade (run g10)
-------------------------------

One ``make signoff RECORD=--record`` on commit 623e11f, in a clean clone with an empty build
folder at 8 threads (02:10 to 04:20 UTC), rebuilt the base, the ECO and the grade and signed off
each; it exited 0. Synthesis at 1111 ps gave the same netlist byte for byte as before, the grade's
final DEF equalled run g10's byte for byte, and its views equalled the committed ones. For the
grade::

    SIGNOFF PASS bermuda_l1d_900: 29 passed; not applicable: lock, antenna, levels, faults, record

(``lock`` is not applicable in the clone; ``signoff run --only lock`` passed in the project's
folder on the same commit.) ``signoff run --release`` on the same build in the project's folder
then gave ``SIGNOFF PASS bermuda_l1d_900: 31 passed; not applicable: antenna, levels, faults``.

======================================== ======================================
Figure                                   900 MHz grade, run g10
======================================== ======================================
setup, func SS                           +20.1 ps
hold, FF / TT (both modes)               +14.2 / +22.1 ps
shift setup at SS                        +932 ps
static drop, worst rail (estimate)       1.70% (11.9 mV, VSS, at the tag groups)
drop at the data macros, VDD / VSS       10.5 / 9.3 mV
power (estimate)                         137.1 mW, 126.1 mW in the macros
clock skew / latency at SS               62.6 / 321.3 ps
port skew, clock slew                    25.6 ps, 35.7 ps
cell area, utilization                   11,230 um2, 63.1%
SLVT cells                               1 of 65,334 (0.00%)
macro lead at SS / FF                    63.1 to 91.0 / 29.4 to 67.6 ps
hold buffers, scan links / other         600 / 3,141
frozen pins, pin order, outline          equal to the 850 MHz grade's
router violations, DRC markers           0, 0
global-route overflow                    0 at every global route
======================================== ======================================

The worst setup path at sign-off is ``g_way[7].u_tag.u_low/rd_out[12]`` to
``u_fill.l2_req_type[0]``, and the worst hold path ``st_addr[43]`` into the store queue. The worst
paths by group on the flow's extraction (``make worst-paths``), before (run g7) and after:

=========================== ============ ============
group                       run g7       run g10
=========================== ============ ============
U stage into the macros     +54.3 ps     +57.2 ps
M stage out of the macros   -10.3 ps     +11.7 ps
register to register        +25.2 ps     +24.3 ps
input ports                 +31.4 ps     +29.3 ps
=========================== ============ ============

Every own check passes on the grade: the floorplan check, SLVT share, scan flush of all 16 chains,
macro pins (2,952), the overflow check at every global route, the clock report, the worst paths
and the four-state reset on its RTL, synthesized and routed netlists.

State
-----

The grade is signed off at 1.111 ns with the 850 MHz grade's die and pins, by the sign-off
command and by every own check. Its thinnest margin is the M stage from the tag macros into the
fill buffer's request, which the routed threshold swaps close: the clock lead of several tag
macros ends 20 to 25 ps short of the 88 ps aim on extracted wires, since the buffer chosen on the
global routes cannot see the extracted delay of its wire.

On layout H's flow (run g11)
----------------------------

Layout H (``closure_h.rst``) gives the base spare groups and its own pin file, and makes the
four corrections of runs g7 to g10 the flow's own for both grades; the grade keeps
``CORE_PERIOD_PS``, ``PIN_DEF`` (the base's routed DEF), ``MACRO_LEAD_PS``, ``DATA_M6_PITCH`` and
``GRT_SWAP_FIRST``. Its first placement now also places 110 spare groups (2,420 cells), by the
same rule as the base's. The grade was built again on that flow, at 8 threads:

=========================== ============ ============
figure (flow, extracted)    run g10      run g11
=========================== ============ ============
setup at SS                 +11.7 ps     +27.7 ps
hold at FF, TT              +15.1, +25.3  +15.1, +17.6 ps
U stage into the macros     +57.2 ps     +32.8 ps
M stage out of the macros   +11.7 ps     +30.4 ps
register to register        +24.3 ps     +27.6 ps
input ports                 +29.3 ps     +75.5 ps
global-route overflow       0            0 at every global route
SLVT cells                  1            0
hold buffers, functional    3,141        2,267
=========================== ============ ============

The M stage no longer needs the routed threshold swaps: the setup repair found no miss on the
extracted wires and swapped nothing. Without an SLVT cell the grade's LEF now equals the base's
but for its first line. Its sign-off is in the README.
