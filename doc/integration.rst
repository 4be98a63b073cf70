=============================
Bermuda-L1D integration notes
=============================

Bermuda-L1D is delivered as one hard block, closed flat on ASAP7 with signals on M2 to M7 and its
supply on M8 and M9. The top places it as a macro, connects its ports on three edges and feeds
its M9 supply pins. What the ports do is in doc/interface.rst, and the floorplan and clocking
behind the figures here are in doc/plan.rst.

Outline, pins and routing
=========================

The outline is layout G's, the same as layouts D to F. The LEF in the views of layout G (commit
df7fdf2) reads ``SIZE 161.778 BY 242.667``, the die of ``build/flow/final.def`` (1000 units per
um), and the core is the span of that file's 882 rows.

=========== ==============================================================
item        value
=========== ==============================================================
die         161.78 x 242.67 um, 1.5:1, long edges west and east
core        157.41 x 238.14 um, from (2.16, 2.16) to (159.57, 240.30) um
signal pins 1,357, none on the south edge
=========== ==============================================================

===== ==== ====== =====================================================================
edge  pins layers port groups
===== ==== ====== =====================================================================
west  600  M4, M6 ``ld0_*``, ``ld1_*``, ``ld_wake_*``, ``st_*``
east  534  M4, M6 ``l2_*``
north 223  M5, M7 ``clk``, ``rp_clk``, ``rst_n``, ``rp_*``, ``tlb_*``, ``scan_*``, ``test_mode``
===== ==== ====== =====================================================================

The edges and layers come from ``pin_sides`` and ``pin_layers_*`` in ``flow/settings.tcl``, and
the counts per edge and layer from the LEF. Pins keep 4 um clear of the corners. Only ``clk`` and
the scan pins of chains 0 to 14 are placed by rule, ``clk`` at the middle of the north edge
(x = 80.84 um in ``build/flow/3_pins.def``) and each chain's pair at the head of one of 15 equal
columns. The others go where their cells are, with ``rp_*`` kept beside chain 15, so the top reads
pin positions from the LEF of the revision it integrates.

The LEF obstructs M1 to M9 over the whole outline, so the top must not route over the block on
any layer. Its only connections on M8 and M9 are the supply pins below.

Supplies
========

``VDD`` and ``VSS`` are the block's M9 straps. They run north to south over the core height
(2.151 to 240.309 um in ``build/flow/5_grid.def``) and alternate along the block's width.

============== ============ ======================================================================
layer          width, pitch role
============== ============ ======================================================================
M9, vertical   1.6, 10.8 um ``VDD`` and ``VSS`` pins, ``VSS`` at x = 6.48 + 10.8k um and ``VDD``
                            2.6 um east of each (14 ``VDD`` and 15 ``VSS`` in ``final.def``)
M8, horizontal 1.6, 10.8 um the block's own, joins M9 to the straps below
M5 to M7       ``straps``   inside the block (``flow/settings.tcl``), M7 at 10.8 um; M6 at 4.32
                            um, and at 8.64 um over the data macros
============== ============ ======================================================================

The top feeds the pins with its own M9 straps laid on the pin shapes, at the same x positions and
width, and carried past the north and south edges to its M8 mesh outside the outline. Nothing
else of the top's may cross the block on M8 or M9.

The limits (``ir_drop_pct`` in ``signoff/bermuda_l1d.limits.toml``) allow 3% static drop per rail,
18.9 mV at 0.63 V, measured from the block's M9 pins. The drop from the supply to those pins is
the top's share and comes on top. We size the grid for half the block's limit, because the
macro currents are estimates (doc/plan.rst, Power grid). The workload of layout C drew 129.7 mW
(estimate, ``runs/signoff_c.rst``).

Clocks
======

=========== ================== =========================================================
clock       period             clocks
=========== ================== =========================================================
``clk``     1176 ps (850 MHz)  every ``ld*``, ``st_*``, ``l2_*`` and ``tlb_*`` port, chains 0 to 14
``rp_clk``  5.0 ns             ``rp_*`` ports and chain 15, asynchronous to ``clk``
both        10 ns in ``shift`` scan shift, with ``scan_en`` and ``test_mode`` at 1
=========== ================== =========================================================

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V, 0 C) for hold, with
35 ps setup and 8 ps hold uncertainty and 5% derates (``constraints/func.sdc``). Each clock has
its own tree, and the macro clock pins aim at 60 ps ahead of their driving flops (37.1 to 66.0 ps
at SS and 19.0 to 47.4 ps at FF on layout J, ``make clock-report``).

The insertion delay from the clock port is in each Liberty model as the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of ``clk`` and ``rp_clk``, and the top takes it from there. The
figures below are from the views of layout J, committed with release 1.6. The Liberty figures
are rising, at 0 ps transition on the clock pin. The reference is the register that the view
constraints count from, early and late with derates. The plain SDC files count their port delays
from it, and the logs of ``make views`` print it.

====== ============= ================= ================= ================ ================
corner supply, temp. ``clk`` tree      ``clk`` reference ``rp_clk`` tree  ``rp_clk`` ref.
====== ============= ================= ================= ================ ================
SS     0.63 V, 100 C 212.2 / 330.1 ps  273.9 / 325.7 ps  46.0 / 49.6 ps   54.1 / 64.3 ps
TT     0.70 V, 25 C  155.0 / 249.4 ps  203.5 / 239.9 ps  34.5 / 37.4 ps   39.4 / 46.5 ps
FF     0.77 V, 0 C   122.4 / 203.8 ps  170.4 / 199.1 ps  27.9 / 30.5 ps   31.6 / 37.0 ps
====== ============= ================= ================= ================ ================

Port budgets
============

Every output leaves a register and every input enters one, except the ready inputs, which drive
their output register's enable. The budgets are the top's share of the period. They count from
the mean clock arrival at the block's registers, not from the clock port (``at_mean_arrival`` in
``constraints/func.sdc``), so the top must clock its own flops on these paths at about the
block's insertion delay. In ``func`` the limits give absolute times, and every minimum is 0.

=================================== ================= ================= =================
ports                               clock             input delay, max  output delay, max
=================================== ================= ================= =================
``ld0_*``, ``ld1_*``, ``ld_wake_*`` ``clk``           530 ps            590 ps
``st_*``, ``l2_*``                  ``clk``           470 ps            470 ps
``tlb_*``                           ``clk``           420 ps            420 ps
``rp_*``                            ``rp_clk``        2.0 ns            2.0 ns
``scan_in``, ``scan_out``           the chain's clock 30% of the period 30% of the period
every port, in ``shift``            both              30% (3.0 ns)      30% (3.0 ns)
=================================== ================= ================= =================

The constraints in ``build/views`` turn each budget into a plain figure from the clock edge at
the port. At SS in the views of layout G (commit df7fdf2) the 530 ps load input budget reads
866.5 ps and the 590 ps output budget 309.1 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs see 10 fF in the block's timing (``driver`` and ``load_ff`` in the limits). The Liberty
models are written without the driving cell, so their arcs take the top's real transition.

Resets
======

``rst_n`` and ``rp_rst_n`` are active low and may be asserted and released at any time. Each
passes through ``l1d_reset_sync``, two flops in its own domain, and reaches the registers two or
three cycles later as a synchronous reset, so its clock must run during reset. A reset stays low
for at least four cycles of its clock. In ``test_mode`` the synchronizer is bypassed and the
tester drives the reset directly.

The block bounds each reset by one cycle of its clock into the first synchronizer stage (1176 ps
and 5000 ps, 10 ns in ``shift``), with no hold check. The Liberty models cannot carry that
exception and show both resets as setup and hold arcs against their clocks (``rst_n`` asks for
267 ps of hold against ``clk`` in the SS model of the views of layout G, commit df7fdf2). The
top must constrain ``rst_n`` and ``rp_rst_n`` as asynchronous, with a maximum delay and no hold
check, and must not repair hold on them.

Scan and test
=============

The block has 16 chains, inserted in layout. Chains 0 to 14 hold the ``clk`` flops in 15
columns and chain 15 the 80 ``rp_clk`` flops of the register port. They are stitched by location
after global placement, and the ``clk`` chains are cut again after the clock tree so that a link
stays on one leaf of the tree wherever it can. The macros are not in the chains. The scan flops
(``SDFH*``) have only a QN output, so a chain with an odd number of flops inverts. The table
gives the chains of layout J, which are those of layouts G to I, from the ``scan chain`` lines
of ``build/flow/logs/12_cts.log`` (chain 15 from ``10_scan_stitch.log``). Traced through the
netlist from ``scan_in`` to ``scan_out``, the chains have the same lengths and sense. Their links
hold buffers, and a few also pass through inverter pairs that timing repair put on a flop's output,
so no link inverts. The test program takes lengths and sense from the netlist of the revision.

========= ===== =======
chains    flops inverts
========= ===== =======
0 to 11   1,037 yes
12 to 14  1,036 no
15        80    no
========= ===== =======

Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds
every clock gate open and bypasses both reset synchronizers. In functional mode the top must hold
``scan_en`` and ``test_mode`` at 0. The block is timed with both at 0 by case analysis, and the
Liberty models have no arcs on them.

Revisions
=========

Both revisions share the outline, pins, macros and clock tree, so the LEF pins and the top's
floorplan hold for either. They differ in the priority of two loads that predict the same way
(doc/interface.rst, Verdicts, and doc/eco.rst).

The base revision gives load port 0 every conflict. ``make finish`` builds it and writes
``final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef`` to ``build/flow``. ``make views`` then
writes the hand-off set, and ``make views-commit`` copies the LEF and Liberty into ``views/``.

The ECO revision alternates the winner after each conflict. It is built by the ECO stage on the
routed base database into ``build/eco/flow``, and its views by ``make views
VIEW_FLOW_DIR=build/eco/flow VIEW_NAME=bermuda_l1d_eco``. The ECO adds one flop in
``l1d_way_select`` and moves at most 300 instances. The flop joins one of chains 0 to 14, so that
chain's length and sense must be read from the ECO netlist.

The metal-only stepping (``bermuda_l1d_eco_metal``) has the ECO revision's function on the base's
own cells: the same LEF (``views/bermuda_l1d_eco_metal.lef`` equals ``views/bermuda_l1d.lef`` but
for its first line), the same outline, pins, macros, clock tree and base layers, with spare gates
and a spare flop rewired in metal and their wires on M2 to M7. The top sees the ECO revision's
function and port behaviour, and its own timing models
(``views/bermuda_l1d_eco_metal_{SS,TT,FF}.lib``). The spare flop that becomes ``port1_first``
joins one of chains 0 to 14 (chain 6 on layout J, then 1,038 flops and not inverting), whose
length and sense must be read from the stepping's netlist. The stepping misses setup at SS, so it
is not signed off and its timing models must not be used for the top's closure (README).

The 900 MHz grade
=================

``bermuda_l1d_900`` is the base revision closed at 1111 ps (900 MHz) on the same RTL and
macros. Its die, core, pins, pin layers and pin order are those of the 850 MHz grade's routed
DEF, and its LEF (``views/bermuda_l1d_900.lef``) equals ``views/bermuda_l1d.lef`` but for its
first line, so the top can place either grade in the same place with the same wires and supply
straps. Its timing models are ``views/bermuda_l1d_900_{SS,TT,FF}.lib``.

What differs for the top:

- ``clk`` at 1111 ps. The core port budgets keep their share of the period: load 501 ps in and
  558 ps out, store and L2 445 ps, TLB 397 ps, scan chains 0 to 14 334 ps; ``rp_clk``, the
  register port's 2.0 ns and shift are unchanged (``doc/plan.rst``, The 900 MHz grade).
- The clock insertion delay. From the views of layout J's grade, committed with release 1.6
  (rising, 0 ps transition). Its layout repeats layout I's grade, since its stitch did not change,
  and so do these figures:

  ====== ================= ================= ================ ================
  corner ``clk`` tree      ``clk`` reference ``rp_clk`` tree  ``rp_clk`` ref.
  ====== ================= ================= ================ ================
  SS     200.9 / 331.2 ps  282.9 / 339.5 ps  45.7 / 49.1 ps   53.0 / 63.0 ps
  TT     150.7 / 250.5 ps  202.7 / 241.1 ps  34.4 / 37.0 ps   38.8 / 45.8 ps
  FF     119.1 / 205.4 ps  167.1 / 197.4 ps  27.9 / 30.2 ps   31.2 / 36.5 ps
  ====== ================= ================= ================ ================

- The macros are clocked 88 ps ahead of their driving flops, and the static drop allows for 6.36
  and 0.85 mW a macro.

``make g900-finish`` builds it in ``build/g900`` from the 850 MHz grade's ``build/flow/final.def``,
and ``make views`` with the grade's variables (``G900_VARS`` in the Makefile) writes its views;
``make signoff-g900`` does both and signs it off. Its state is in the README.

Hand-off views
==============

Every view is written from the routed database by ``flow/views.mk``. The LEF, each timing model
and each constraint file get a session of their own, and the rest are copies of the flow's final
files. The committed LEF and Liberty begin with a line naming their source, and sign-off compares
them with the rebuilt ones (``[[rebuilt]]`` in ``signoff/bermuda_l1d.toml``).

============= ================================================== ===============================
view          file                                               contents
============= ================================================== ===============================
abstract      ``views/bermuda_l1d.lef``                          pins, M9 supply pins, M1 to M9
                                                                 obstructed
timing models ``views/bermuda_l1d_{SS,TT,FF}.lib``               ``func`` mode, a corner each
netlist       ``build/views/bermuda_l1d/bermuda_l1d.v``          ``final.v``, with scan
layout        ``build/views/bermuda_l1d/bermuda_l1d.gds``        ``final.gds``
parasitics    ``build/views/bermuda_l1d/bermuda_l1d_*.spef``     ``final.spef`` for each corner
constraints   ``build/views/bermuda_l1d/bermuda_l1d_*_*.sdc``    each mode at each corner
============= ================================================== ===============================

ASAP7 has one set of extraction rules, so the three SPEF files are one extraction under three
names. The SDC files hold plain numbers because the block's own constraints count from a
register's clock pin, whose latency differs by corner. They keep the block's crossing and reset
exceptions by internal pin name, for timing the block flat inside the top. Shift timing at the
top needs the netlist, SPEF and shift SDC, since the Liberty models are ``func`` only.

The views committed with release 1.6 are the views of layout J, written from
``build/flow/final.odb`` on the outline above. Layout J has the pins and LEF of layouts D to I,
and only the timing models differ.

Estimates
=========

The SRAM macros (``fakeram_256x128`` and ``fakeram7_64x21``) have typical-only timing and power
views and a LEF abstract without layout. The block derates their cells by 10% on each side.
The GDS holds them as empty cells, and DRC and LVS take them as their LEF pins, so a chip merge
must put memory layout in their place. Timing into and out of the macros, the models' minimum
period, the power (the configured 6 mW per data macro and 0.8 mW per tag macro plus their Liberty
power) and the static drop are therefore estimates.
