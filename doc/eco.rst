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

* The patched RTL is synthesized as the base is. The new flop and the changed grant cones are
  copied into the routed base database, and the replaced cells are removed.
* Each way's new grant gates are placed at or next to the cells they replace, so that the
  wires to that way's macros stay short. The flop, the eight-way OR and the XOR are placed
  beside the way select, using the spare cells of the nearest cluster where their function fits.
* The new flop is clocked from an existing leaf buffer of the ungated ``clk`` tree that drives
  flops next to it, and is inserted into an existing scan chain between two neighbours.
* Cells are legalized with every cell locked except the new and resized ones and their
  neighbours within a few rows, timing is repaired on the touched paths, the touched nets are
  routed again, and fill, the final database, DEF, netlist, SPEF and GDS are written again.
* At most 300 existing instances may move. Everything else the base revision fixed stays.

Sign-off
========

``signoff/bermuda_l1d_eco.toml`` includes the same locked limits as the base. Its ``[frozen]``
table starts from the base routed database and keeps pins, pin order, outline and the clock
tree, with the new flop's clock pin listed under ``except``. Its own goals are ``cells_moved``
at most 300 and the workload's ``FIGURE conflict_share``, port 1's share of the conflicts whose
winner the workload saw, between 0.45 and 0.55. The macros are not in ``[frozen]``, since
placement there would forbid every move; the floorplan check run on the ECO layout holds each
macro to its base place and orientation.
