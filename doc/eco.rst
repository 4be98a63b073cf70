=====================================
Bermuda-L1D ECO: alternating priority
=====================================

The base revision gives load port 0 every data macro that both load ports predict in one cycle,
so port 1 answers ``replay`` on every same-way conflict. The ECO revision adds one priority flop
in ``l1d_way_select`` that hands the next conflict to the port that lost the last one. It is a
functional change made on the routed base database, with the macros, pins, outline and clock
tree frozen.

Rule
====

The U stage computes, for each way ``w``, the predictions ``hit0[w]`` and ``hit1[w]`` (valid
load, valid microtag, equal hash) and the engine hold ``busy[w]``. A microtag write clears any
other valid equal microtag of the set (design review R1), so each port predicts at most one way.

* A conflict is a cycle in which both ports predict the same way and no engine holds it:
  ``conflict = |(hit0 & hit1 & ~busy)``.
* ``port1_first`` (one flop on ``clk``, reset by the core reset to 0) names the port that wins a
  conflict: 0 gives it to port 0, 1 to port 1.
* The port that has priority is granted its way when no engine holds it. The other port is
  granted its way only when no engine holds it and the priority port does not predict it. The
  losing port answers ``replay`` as in the base revision, including when the engine holds the
  way and both lose.
* ``port1_first`` toggles at the end of every conflict cycle and holds otherwise. A cycle in which
  both ports predict a way that an engine holds is not a conflict, since neither port gets the
  macro, and leaves ``port1_first`` alone.

With ``port1_first`` fixed at 0 the rule is the base revision's. Port 1 therefore wins every second
conflict and never loses two conflicts in a row.

Logic
=====

.. code-block:: systemverilog

   assign contested = hit0 & hit1 & ~busy;
   assign grant0 = hit0 & ~busy & ~(hit1 & {8{port1_first}});
   assign grant1 = hit1 & ~busy & ~(hit0 & {8{~port1_first}});
   always_ff @(posedge clk)
     if (!rst_n) port1_first <= 1'b0;
     else port1_first <= port1_first ^ |contested;

The change adds the flop, an eight-way OR, an XOR and two gates a way in the grant terms, about
30 cells. ``l1d_way_select`` gains ``clk`` and ``rst_n`` inputs, which the top connects to
``clk`` and ``core_rst_n``, the reset that every other core flop takes (it bypasses the
synchronizer in ``test_mode``).

Both ports' grants now depend on both ports' compare results, so each ``hit0`` and ``hit1`` term
drives the other port's grant too. The U stage from the microtag flops to ``ce_in`` and
``addr_in`` of the data macros and both tag macros of each way changes on both ports, while the
macro enables themselves (``hit0 | hit1`` of a way not held by an engine) keep their logic. The
base revision's routed worst setup slack of this group at SS is the budget. Each new grant term
fits one complex gate (``grant1 = ~(~hit1 | busy | (hit0 & ~port1_first))``, an AOI211 with
an inverter), so the depth grows by at most one level. The flop starts its path at a register
and is not on the compare path.

Physical change
===============

Synthesis of the whole patched RTL changes cells far from the way select (only a quarter of the
gates keep a twin in the base netlist), so the ECO is not a copy of the new netlist. It is a
local patch of the routed base, proved equal to the patched RTL's synthesized netlist:

* With ``hit0'[w] = hit0[w] & ~(hit1[w] & port1_first)`` in place of ``hit0[w]`` in the grant
  logic only, the base grants become the ECO's, and the macro enables, which see
  ``hit0' | hit1 = hit0 | hit1``, keep their logic. ``match0`` keeps the original ``hit0``.
* The nets that carry ``hit0``, ``hit1`` and ``busy`` of each way, in either polarity, are found
  in the routed base netlist by simulating it against the RTL's signals on states biased towards
  same-way predictions (``eco/eco_patch.py``), since gate names differ from one layout to the
  next. Each load of ``hit0[w]`` is traced to the registers and macro pins it reaches, and only
  those beyond ``u_load0.m_match`` move to ``hit0'[w]``.
* Each way gets one or two gates (AO21, or NAND2 and AND2, by the polarity found) at the
  centroid of the loads it takes over. Four AO33 gates form ``contested`` a pair of ways each.
  Spare cells of the group nearest the way select (an inverter, two NOR2, a NAND2 and the XOR2)
  join them and form the flop's next state, with a new AND2 for the reset.
* The new flop (``u_way_select.port1_first``, SDFHx1) is clocked from the free-tree leaf net with
  the nearest scan link whose two flops both hang on that net, and is inserted into that link.
* Cells are legalized with every cell locked except the new ones and logic cells within three
  rows of them, and timing is repaired with the base's cells held, so that the repair sizes and
  buffers the new cells alone. The touched nets are routed again. On extracted wires, a miss that
  is left is repaired by swapping cells to another threshold voltage before any route session
  opens, so that none of their wires is routed again, and then as before. Fill, the final
  database, DEF, netlist, SPEF and GDS are written again (``make eco-flow``).
* At most 300 existing instances may move. Everything else the base revision fixed stays.

Sign-off
========

``signoff/bermuda_l1d_eco.toml`` includes the same locked limits as the base. Its ``[frozen]``
table starts from the base routed database and keeps pins, pin order, outline and the clock
tree, with the new flop's clock pin listed under ``except``. Its own goals are ``cells_moved``
at most 300 and the workload's ``FIGURE conflict_share``, port 1's share of the conflicts whose
winner the workload saw, between 0.45 and 0.55. The macros are not in ``[frozen]``, since
placement there would forbid every move. Instead the floorplan check on the ECO layout compares
the origin and orientation of every macro with the base routed DEF that ``[frozen]`` starts from,
and fails on a copy with three macros turned or moved (``make eco-floorplan-fault``).

Metal-only stepping
===================

The stepping ``bermuda_l1d_eco_metal`` makes the same function on the routed base without new
base layers: every cell keeps its master and place, fill included, and only spare cells and wires
change (``eco/metal_patch.tcl``, ``make metal-flow`` into ``build/eco_metal``).

* The nets are found as for the ECO revision (``eco/eco_patch.py``), with each way's ``hit0`` and
  ``hit1`` in both polarities and the core reset in both, where the base has them.
* Each gate of the change is mapped onto the nearest free spare of its kind within 30 um of the
  loads it serves, grant gates first: ``AOI21(hit1, p, ~hit0)`` for loads that take ``hit0'`` and
  ``OAI21(~hit1, ~p, hit0)`` for loads that take its complement, an inverter where a polarity is
  missing, a NOR2 a way for ``hit0 & hit1``, an AOI22 a pair of ways with ``~busy``, two NAND2,
  and for the next state ``XOR2(OAI21(half0, half1, reset_n), NAND2(p, reset_n))``. A spare is
  taken off its tie only on the pins that it uses. A gate with no spare in reach is listed and the
  stage stops.
* The priority flop is the spare flop nearest the way select, already a sink of the tree. Its D,
  SI and SE leave the tie; it joins the ``clk`` chain whose link passes nearest it, and its QN,
  which is ``~port1_first``, drives both the grant gates and the next flop's SI. Hold on that link
  is met with spare buffers if needed; on layout J none was (+67.3 ps at FF on the extracted
  wires).
* The touched nets lose their wires and are routed again as an update of the global routes, then
  by detailed routing. No cell is placed, and the stage fails if any cell was added, removed,
  moved or resized.

On layout J the change takes 40 spare gates of five groups and one spare flop, routes 78 nets
again, and changes the wires of M2 to M7 and the vias V1 to V6 (``make metal-layers``). M1 keeps
its shapes but takes new vias on the spares' pins, so the masks of M1 to M7 and V1 to V6 change,
and those of V7, M8, V8 and M9 do not. The stepping misses setup at SS, worst on way 5's grant
paths into its tag macros' addresses and its data macro's enable, so it is not signed off
(``runs/metal_a.rst``, README).

``signoff/bermuda_l1d_eco_metal.toml`` includes the base's locked limits, takes the ECO revision's
patched netlist for equivalence, and freezes ``base_layers``, pins, pin order, outline, clock tree
and the unchanged layers against the base's final DEF. Its goals are ``cells_moved`` at most 0 and
the same conflict share as the ECO revision's.
