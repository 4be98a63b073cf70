Layout J: the stitcher's synchronizer test and the ECO's derived nets
=====================================================================

Layout I, the flow of layout H on the mended store pipe, missed two targets that layout H met: its
base's first global route ended 1 track over on M6 at the pin edge of way 5, and the placed design
failed the floorplan check's scan item, because chain 9 ended on ``u_regs.u_req_sync.stage[0]``.
The trial that cleared the overflow (run 50, the data macros' first M5 strap 1.62 um from the
macro's edge) was not taken, because the ECO's patch search missed a grant load of way 2 on its
netlist. This record covers the three mends and layout J, which every level was laid out on again
at 8 threads.

The stitcher's synchronizer test
--------------------------------

``first_stage`` in ``scripts/scan_lib.tcl`` looked only at a flop's direct D driver, while the
floorplan check looks through buffers and inverters. It now steps back through BUF, INV, HB and
CKINV cells from their pin A, as the check does. On the placed design of layout J the check passes
all seven items (``make check-floorplan``); chain 9 no longer ends on the synchronizer stage.

The ECO's search on a rebuilt compare
-------------------------------------

Run 50 was built again (run 52, the flow of layout I with the data macros' first M5 strap at 1.62
um): its flow setup of +34.0 ps and its netlist repeat. On its netlist the search of
``eco/eco_patch.py`` found one grant load on way 2's hit0 where layout I's gives two. The repair
had rebuilt way 2's compare: the load that carried port 1's grant (an AND3 of ~hit0, ~busy and
hit1 in the synthesized netlist) was gone, and port 1's grant was an AND2 of hit1 and a net equal
to ~hit0 & ~busy, made by an OA21 from the compare's partial terms, so that no net of hit0's
family lay on that path. The search moves only the loads of hit0's family, so the grant stayed
as it was, and the patched netlist differed from the ECO netlist at 194 points (the addresses and
enables of way 2's macros) while the patch stage passed.

Two changes:

- The search ends by simulating the base netlist with its edits, made of library gates of the
  same function, against the synthesized ECO netlist on four rounds of 4,096 random states, and
  stops before any cell is placed if a point differs. On run 52 the old search now stops there
  with the 194 points. ``make eco-edits-fault`` leaves one grant load of way 2 out and requires
  the check to fail; it does (29 differing points in one round).
- The search also finds nets that carry a function g of hit0, hit1 and ~busy that depends on
  hit0, by their signature, and splits their loads like the family's. Since sel = hit1 &
  port1_first forces hit0 to 0 and holds hit1 at 1, the ECO's value of such a net N is
  sel ? g(0, 1, ~busy) : N, and ``eco/eco_patch.tcl`` builds it by its kind (an AND2 with the
  yield, an AO21, or an AO32 with ~busy or busy). On run 52 the search finds such a net on way 2
  (~hit0 & ~busy, kind ~busy) and one on way 3 (of kind 0, 12 grant loads), and its check gives 0
  differing points. The ECO built on run 52 with it (run 53, at 4 threads) passes ``eco-check``
  with 0 differing points, where run 51 had 194. The metal-only stepping's mapping stops with a
  message if a base needs such a net, since its spare groups were planned for hit0's family.

The overflow
------------

=== ================================== ============ ========= ============= =========== ==========
#   Level and change                   setup, ps    hold, ps  overflow      hold buf.   result
=== ================================== ============ ========= ============= =========== ==========
52  run 50 again (M5 from 1.62 um)     +34.0        +15.2     0/0/0 - 0/0   n/a         repeats 50
53  ECO on run 52, search with derived +0.3         +15.2     1/0           n/a         0 points
54  stitcher test and M5 from 1.62 um  +23.2        +15.2     2/4/2 - 0/0   n/a         not taken
55  stitcher test alone                +6.3         +15.3     0/0/0 - 0/0   3,503       layout J
=== ================================== ============ ========= ============= =========== ==========

Setup and hold are the flow's extracted figures at SS and FF after the routed hold repair (after
the ECO's last stage for run 53). Overflow counts the global-route stage's three routes and the
routed hold repair's two updates (the ECO's two updates for run 53). Hold buffers are those on
functional paths in the clock report.

With the stitcher's test alone (run 55) the first global route ends with none after eight extra
rounds, and so does every later route; the tightest area is still the gcell at the pin edge of
way 5 (x 63.8 to 66.1, y 73.0 to 75.2 um, 122% of what detailed routing can fill). With the M5
straps moved as well (run 54) that gcell was relieved, but the first route ended 2 tracks over on
M3 and M4 in the east tag group (x 86.6 to 88.9, y 134.5 to 136.8 um), and the stage's update
after repair 4 tracks over. The strap change alone had cleared it on layout I's placement (run
52); with the new stitch the placement moved and the tag group took the excess. Run 54 was
stopped before its last stage and not taken. Run 55 is layout J: it meets the overflow target at
every global route and the placed floorplan check, at a lower setup margin in the flow than
layout I (+6.3 against +17.3 ps) and with more functional hold buffers (3,503 against 3,093).
The data macros' M5 straps stay at 0.54 um from the macro edge for both grades.

Sign-off of layout J
--------------------

Every level was built again from commit 253e55d at 8 threads into an empty build folder (base
flow 07:27 to 07:32 UTC, the ECO, the stepping and the grade by 07:50); the base flow repeated
run 55 (setup +6.29 ps at SS, hold +15.25 ps at FF after the routed hold repair). Then ``make
signoff RECORD=--record`` ran in a clean checkout of that commit whose build folder held that
build, from 08:26 to 10:07 UTC, and wrote ``runs/signoff.csv``:

======================== ============== ======== ========== ========== ======= =====================
Level                    verdict        setup SS hold FF    hold TT    drop    own checks
======================== ============== ======== ========== ========== ======= =====================
bermuda_l1d              PASS (29)      +15.4    +14.5      +24.1      1.61%   all pass
bermuda_l1d_eco          PASS (30)      +15.4    +14.5      +24.5      1.61%   all pass, 0 points
bermuda_l1d_900          PASS (30)      +47.4    +13.4      +23.6      1.70%   all pass
bermuda_l1d_eco_metal    OPEN (29)      -20.1    +14.5      +26.4      1.61%   all pass, 0 points
======================== ============== ======== ========== ========== ======= =====================

Times are in ps; the drop figures rest on the SRAMs' typical views and are estimates. The
stepping's 15 failing endpoints (111.8 ps in all) are grant paths into way 5's macros through the
spare gates ``spare_78_gate3`` and ``spare_76_gate11`` (row in ``signoff/pending``). The base then
passed ``signoff run signoff/bermuda_l1d.toml --release`` on the same build with the new record
(SIGNOFF PASS, 30 checks), and the ECO revision passed ``signoff run
signoff/bermuda_l1d_eco.toml --release`` (SIGNOFF PASS, 31 checks, 14:12 to 14:37 UTC).
The grade passed ``signoff run signoff/bermuda_l1d_900.toml --release`` (SIGNOFF PASS, 31 checks,
``record`` among them; setup +47.4 ps at SS, hold +13.4 ps, 2026-12-22 16:16 to 16:44 UTC) on a
rebuild from commit 6848922 (documents and the record changed after 253e55d) at 8 threads in an
empty build folder (``make finish``, ``make g900-finish``, ``make eco-flow``, ``make metal-flow``
and ``make views`` for each level). The LEF and Liberty views of all four levels from that
rebuild are byte for byte the committed ones.
