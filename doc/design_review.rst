=========================
Bermuda-L1D design review
=========================

The plan was reviewed before design work from the requirements and the plan alone. The review
worked concrete cases through it (area and pin counts against the floorplan, timing budgets,
clock and power plans, and the design's own hazards) and reported only faults it could show. Rows R1 to R10 are that review. Rows C1 to C6 come from a second review of
the revised plan. Every fault is fixed in the specification (doc/plan.rst, doc/interface.rst).
Later work that changes the architecture gets the same review.

The results below come from these runs of this revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - testbench on the RTL (the sign-off command's design and bench checks)
     - every case named in the table passes. The workload gives ``FIGURE load_rate`` 2.0000,
       ``FIGURE store_rate`` 0.5000 and ``FIGURE fill_rate`` 0.2487 (goal 0.2475).
   * - ``make model``
     - both models pass, ``l2_messages`` with 207,379 states in 4 s and ``pipeline`` with
       2,973,298 states in about 160 s. Each design rule switched off makes a model fail.
   * - flow through placement and global route
     - the floorplan check passes on the placed DEF. Placement starts at 56% and ends at 61%, and
       global route has zero overflow with the tightest global-route cell at 120%.
   * - clock tree and routed runs (layout C, runs/runs.rst)
     - the SRAMs are clocked 64 ps ahead of their driving flops on average at SS (49 to 93 ps)
       and 40 ps at FF (21 to 62 ps), with no hold buffer on a macro input and 6,951 hold
       buffers in all, mostly on scan-in pins. Every one of the 2,952 macro signal pins is
       routed, and detailed routing ends with no violation. The final global route has 4 tracks
       of overflow (0 on layout A).

The result column says "shown" only where every run that covers the fix has passed, and names
what is still pending otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 26 17 16

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - high
     - Way 2 holds line P under microtag 0x11 and way 6 holds Q under 0x22. A load reaches P
       through an alias that hashes to 0x22 and misses, and the fill rewrites way 2 to 0x22
       while way 6 keeps 0x22. The next 0x22 load matches two ways, enables two macros for one
       port and gathers a mix of two lines. A later fill can then duplicate a physical line.
     - A microtag write clears the valid bit of any other way of the set with the same
       microtag. That line keeps its tag and state, so stores, probes and fills still find it.
     - r1_alias, r1_two_lines_one_utag; the assertion in ``l1d_utag`` that a set never holds two
       valid equal microtags; pipeline model (``make model``)
     - shown. Both r1 cases pass, and the pipeline model passes.
   * - R2
     - high
     - A store to a line in S waits for its upgrade, or a store hit is still in its
       read-merge-write, while a load to the same chunk reads the old bytes as a hit. The store
       port had no completion, so the LSU could not tell how long to forward the store.
     - ``st_done`` pulses, in order, when a store's bytes are in the data macro. Loads see the
       store from then on, and the LSU forwards it until then.
     - r2_store_on_s, r2_store_on_m, r2_store_on_missing, with the LSU model forwarding until
       ``st_done``
     - shown. The three r2 cases pass.
   * - R3
     - high
     - A store hits way 3 of set 5. Before its write, a fill takes way 3 as victim, evicts the line
       without the store's bytes and writes a new line, which the store then corrupts. A probe
       that invalidates the line in that window fails the same way.
     - A store holds its set from its first tag read until its write is granted, about six
       cycles. Victim lookups and probes of that set wait for it, and a lookup or probe that runs
       or waits on a set keeps new store lookups off it.
     - r3_store_fill_race, r3_store_probe_race; pipeline model
     - shown. Both r3 cases pass, and the pipeline model passes.
   * - R4
     - high
     - A load merges into fill buffer entry 1 as that fill completes. The wake for entry 1
       leaves in cycle N+3 and the miss response naming it at N+4 or later, so the LSU waits for a
       wake that has already gone and the core hangs.
     - When an entry completes, every miss response naming it, in the pipeline or a response
       queue, leaves as replay. A load that meets an entry already writing its line answers replay.
     - r4_merge_at_completion with ``ldK_rsp_ready`` held low, and the watchdog; pipeline model
     - shown. The case passes, and the pipeline model passes.
   * - R5
     - high
     - A copy loop leaves every victim dirty and every set's pseudo-LRU on the same way. Each fill
       reads four dirty chunks and then writes four on one single-ported macro, so fills complete
       every 8 cycles (0.125 against 0.25).
     - The victim is chosen and reserved at allocation, pseudo-LRU picks among ways whose macro
       has no fill or eviction pending, and a dirty victim is evicted during the L2 round trip,
       so the fill only writes. The eviction buffer has 4 entries.
     - ``test=workload``: dirty-victim phase, ``FIGURE fill_rate`` as the lower of the clean and
       dirty phases
     - shown. ``fill_rate`` 0.2487 against 0.2475, a thin margin, with L2 answering in the next
       cycle.
   * - R6
     - high
     - After ``rst_n`` alone in mid-traffic, the microtag bits clear but the tag macros still hold
       line A in M. The first store after reset hits A without asking L2, and a probe answers with
       stale data. At power-up the macros read X, so control outputs are unknown in a four-state
       simulation.
     - A 64-cycle sweep after the core reset writes state I with good parity into every tag row,
       and the ports stay closed until it is done. Clock gates are held open during reset.
     - ``test=reset_core`` (reset in mid-traffic, access in the first cycle after the sweep);
       four-state reset simulation
     - ``reset_core`` passes. The four-state reset simulation is pending.
   * - R7
     - high
     - L2 accepts a miss with ID 2, then ``rst_n`` alone is asserted. After reset the first new
       miss gets ID 2, and the old fill's beats arrive with ID 2 and are written as the new line.
       L2's credit count no longer matches the fill buffer.
     - ``rst_n`` is the reset of the whole core domain, shared with the LSU and the L2 link. Both
       sides drop what is outstanding, and fill credits restart at 4.
     - ``test=reset_core``, which resets the LSU and L2 models with the block; message model
     - shown. ``reset_core`` passes, and the message model passes.
   * - R8
     - high
     - With every input registered, ``ldK_rsp_ready`` included, a port sends at most every other
       cycle, and a 4-entry queue with a registered request ready gives 0.8 loads per port per
       cycle. The load rate is then 1.0 to 1.6 against 2.0. The L2 ready inputs behave the same.
     - Each response queue has 5 entries, counting its output register. The ready inputs drive
       their output register's enable and credit count directly, which fits the 610 ps left
       inside.
     - ``test=workload``: ``FIGURE load_rate``; sign-off slack on the ready input paths
     - ``load_rate`` 2.0000 shown. The slack of the ready input paths is pending.
   * - R9
     - high
     - All 269 pins of the 256x128 macro lie on its west edge in R0 and in MX. With R0 and MX
       only, two macros of each row face another macro's pinless edge with no channel, and 538
       pins cannot be reached.
     - The south row uses MY and R0 and the north row R180 and MX, so that each pair faces its
       shared channel. The floorplan check holds these four orientations.
     - floorplan check in CI; placement run (global-route overflow zero); routed run (every
       macro pin reached)
     - shown. The floorplan check passes on the placed and the routed DEF, global route after
       placement has zero overflow, and all 2,952 macro signal pins are routed (layout C).
   * - R10
     - high
     - The core is about 153 x 230 um. Two macro rows of 84 um leave a band of 62 um (about
       8,500 um2 after the tag macros) for 7,500 um2 of logic, about 7,800 hold buffers on macro
       inputs and the scan hold buffers. The band is 105 to 119% full while the strips beside the
       rows hold nothing.
     - The rows are centred. The west and east strips take the port registers, response queues,
       store pipe and the fill, eviction and probe buffers. The macros are clocked about 60 ps
       ahead of their driving flops instead of buffering hold.
     - placement run (density map, global-route overflow); routed run (hold buffer count)
     - Placement starts at 56% and ends at 61%, with global-route overflow 0 and the tightest
       global-route cell at 120%. After routing, 6,951 hold buffers, none on a macro input, and
       63.5% utilization (layout C). On layout F, 3,257 hold buffers (656 on scan links), none
       on a macro input, and its first global route ended 1 track over the adjusted capacity at
       the pin edge of way 5 (``runs/closure_f.rst``). On layout G, with M6 straps at twice the
       pitch over the data macros, 3,466 hold buffers (681 on scan links), none on a macro
       input, and no global route of either revision over the adjusted capacity
       (``runs/closure_g.rst``).
   * - C1
     - high
     - The way reserved for the fill of line B holds clean line A. A store to A hits, makes it M
       and pulses ``st_done``. B's fill then overwrites the way and A's new data is lost.
     - Every victim, clean or dirty, is invalidated when its way is reserved, before its data is
       read and after any store that already holds the set. Reserved ways are excluded from later
       victim choices.
     - c1_store_to_reserved_victim; pipeline model
     - shown. Fixed by invalidating the victim at reservation. The case passes, and the pipeline
       model passes.
   * - C2
     - high
     - A miss on a line that is still in the eviction buffer fetches stale data from L2.
     - The miss request is held until the eviction's last beat has been accepted, and L2 handles
       that eviction before any request it accepts later.
     - c2_miss_against_eviction; message model
     - shown. Fixed by holding the request until the eviction's last beat. The case passes, and
       the message model passes.
   * - C3
     - high
     - A store miss on a line whose load fill is pending installs a second copy of the line or
       writes it without ownership.
     - The store miss waits for that fill buffer entry to complete, then repeats its tag lookup
       before it asks for ownership.
     - c3_store_miss_on_pending_fill; store_at_fill_completion; message and pipeline models
     - shown. Fixed by letting the store miss wait and look up again. A store that finds the
       entry in the cycle of its completion looks up again at once, because that completion
       will not pulse again. Both cases pass, and both models pass.
   * - C4
     - high
     - Micro-DTLB entries cannot be invalidated, so loads keep using old translations after the
       page tables change.
     - ``tlb_inv_valid`` and ``tlb_inv_ready``: the block clears every entry, discards a refill
       requested earlier, and acknowledges once no load in the pipeline can use an old
       translation.
     - c4_tlb_invalidate
     - shown. Fixed by adding ``tlb_inv_valid`` and ``tlb_inv_ready``. The case passes.
   * - C5
     - medium
     - A tag parity error has no defined outcome, and a bad tag can send dirty data to the wrong
       address.
     - One rule for every tag reader: a way with bad parity never matches and is never evicted. It
       is logged (uncorrectable when it may have been dirty) and invalidated, and the access is
       treated as a miss.
     - c5_tag_parity
     - shown. Fixed by one parity rule. ``c5_tag_parity`` passes.
   * - C6
     - high
     - The end of store forwarding is undefined for loads already in flight when ``st_done``
       pulses, so such a load can return old bytes that nothing forwards.
     - The boundary is set by load acceptance. The LSU forwards to every younger load accepted
       before the ``st_done`` cycle, however late its response, and loads accepted in that cycle
       or later read the new bytes.
     - c6_forward_boundary
     - shown. Fixed by setting the boundary by acceptance. ``c6_forward_boundary`` passes.

ECO review
----------

The alternating port priority of the ECO (``doc/eco.rst``) changes the architecture, so it was
reviewed the same way, from the requirements, the interface specification and the ECO plan
alone. The review worked these cases through the rule: a conflict while one port's response is
stalled, a conflict on a way that an engine holds, a conflict in the first cycle after
``rst_n``, the flop's value after each reset and in scan shift, and back-to-back conflicts on
different macros. Those cases hold under the rule as specified. The faults below were found
and fixed in the specification or the plan. The ECO bench is ``eco/bench.patch`` on the patched
copy (``make eco-source``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 26 17 16

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - E1
     - high
     - The plan said only the port without priority gains a gate level and named only the
       data macros. Each port's grant depends on the other port's compare in the ECO, so both
       ports' paths into ``addr_in`` of the data and tag macros change, and the plan gave no
       slack budget for them.
     - The plan states that both ports' paths change, keeps the macro enables' logic, takes
       the base routed slack of the U stage at SS as the budget, and builds each grant as one
       complex gate.
     - routed timing of the ECO layout by path group (``scripts/worst_paths.tcl``)
     - pending: the ECO layout is not yet routed.
   * - E2
     - medium
     - New cells beside the way select would lengthen each way's path to its own macros.
     - Each way's gates go at or next to the cells they replace; only the flop, the OR and
       the XOR sit beside the way select.
     - ``make eco-flow`` (``eco/eco_patch.tcl``)
     - shown: each way's gates sit at the centroid of the loads they take over. On layout J,
       24 cells added, none moved, 5 spare cells used.
   * - E3
     - medium
     - If ``busy`` covered only the data macros, a store's tag lookup meeting a same-way load
       pair would toggle the flop where the specification holds it.
     - ``busy`` is every engine's use of a way's data or tag macros (probe, fill, eviction,
       store in its second lookup cycle and write, tag sweep). A store's first lookup takes
       only tag macros that no load uses. The interface says so.
     - ``eco_engine_hold`` (store hit, probe, eviction and refill, fill into the contested way)
     - shown on the ECO RTL: both loads replay and the priority holds.
   * - E4
     - medium
     - When the winner of a conflict also replays (micro-DTLB miss, rule 4a or 4c), the ports
       show two replays, as for an engine hold, so the next winner cannot be predicted.
     - The interface states that the winner is then unknown at the ports until a conflict in
       which one load answers hit or miss.
     - the bench's priority model with an unknown state, and its monitor in every run
     - shown: the monitor runs in all seven runs on the ECO RTL.
   * - E5
     - medium
     - ``[frozen]`` kept no macro, so a moved macro would pass the ECO's own sign-off.
     - ``[frozen]`` cannot hold placement while 300 cells may move, so the floorplan check on
       the ECO layout compares every macro's origin and orientation with the base routed DEF.
     - the floorplan check on the ECO layout (``make eco-floorplan``) and on a copy with three
       macros turned or moved (``make eco-floorplan-fault``)
     - shown: the check passes on the ECO layout and fails on the copy.
   * - E6
     - low
     - The flop on a reset other than the core flops' would clear late in ``test_mode``.
     - The flop takes ``core_rst_n``, the reset of every other core flop, which bypasses its
       synchronizer in ``test_mode``.
     - ``eco_reset_core``; the four-state reset simulation on the ECO netlist
     - shown on the ECO RTL for ``eco_reset_core``; the netlist run is pending.
   * - E7
     - low
     - A chain neighbour of the new flop on a gated leaf would need hold margin in shift.
     - The flop joins a chain between two flops on its own leaf of the free ``clk`` tree.
     - scan flush of the ECO netlist (``make eco-scan-flush``); shift hold at FF
     - shown for the flush: all 16 chains return their patterns, chain 7 with 1,038 flops. Shift
       hold rests on the ECO's sign-off.
   * - E8
     - low
     - "Near one half" gave verification no bound for the conflict share.
     - ``bench_conflict_share`` between 0.45 and 0.55, a goal of the ECO configuration.
     - ``test=workload`` (``FIGURE conflict_share``)
     - shown on the ECO RTL: 0.4875 over 320 decided conflicts.
   * - E9
     - low
     - Alternation is per port, so one reissued load can meet the same priority again.
     - The interface says so. No design change.
     - ``eco_alternate``
     - shown on the ECO RTL.
   * - E10
     - low
     - "The same way" could be read as the same set.
     - The interface says the same way number, in any two sets.
     - ``eco_back_to_back_macros`` and the workload's conflict phase (different sets)
     - shown on the ECO RTL.
   * - E11
     - low
     - With every other cell locked, an upsized cell in a full channel cannot be legalized.
     - The ECO unlocks the neighbours within a few rows of each new cell and counts them in
       ``cells_moved`` (at most 300).
     - ``make eco-flow`` and the goal ``cells_moved`` of the ECO's sign-off
     - shown in the flow: no cell moved on layout J.

The stalled-response case (``eco_stalled_response``), the priority after ``rp_rst_n`` alone
(``eco_reset_rp``) and the first accepted loads after the core reset (``eco_reset_core``) pass
on the ECO RTL. The ECO bench fails on the base RTL in ``workload``, ``reset_rp`` and
``directed``, as it should.

Metal-only stepping
-------------------

The metal-only stepping (``doc/eco.rst``, Metal-only stepping) changes no logic beyond the ECO's,
but it changes how the change is built. Its hazards, and the test or run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 26 17 16

   * - #
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - M1
     - high
     - The grant gates enter the U stage, which keeps about 50 ps at SS, from spares 10 to 28 um
       away, and metal alone cannot resize or add a buffer.
     - Spare groups by logic density (``doc/plan.rst``), grant gates mapped first, the next state
       folded so that a contest passes two gates after the tree.
     - the stepping's routed timing (``make metal-flow``, ``runs/metal_a.rst``)
     - open: setup at SS on the grants into the macros' enables and addresses (README).
   * - M2
     - medium
     - A spare scan flop has no reset, so ``port1_first`` must clear through its D.
     - ``D = reset_n & (p ^ contested)``, with the core reset taken from the base's nets.
     - ``make metal-check`` (the stepping against the ECO netlist on random states, the reset
       among them) and the four-state reset simulation on the stepping's netlist
     - shown by ``metal-check``: 0 differing points in 4 rounds of 4,096 states.
   * - M3
     - medium
     - The flop has only QN, so its chain gains a flop and may change its sense.
     - The chain's length and sense are read from the stepping's netlist, and the flush must find
       the priority flop in a chain.
     - ``make metal-scan-flush`` (``--in-chain``)
     - shown: ``spare_76_flop0`` joins chain 6 (1,038 flops, no longer inverting), and all 16
       chains flush on layout J (``make signoff``, 10:07 UTC run).
   * - M4
     - low
     - An input of a taken spare left off its tie would float.
     - Only the pins that the change uses leave the tie; every gate of this change uses all its
       inputs.
     - the sign-off's structure check on the stepping, in ``make signoff``
     - shown: the structure check passes on the stepping (7 of 7 items) on layout J.
   * - M5
     - low
     - Hold on the new scan link cannot take a new buffer.
     - Spare buffers go into the link until hold at FF keeps 15 ps.
     - the stage's link check
     - shown: +65.7 ps at FF with no buffer on layout J (+67.3 ps on the extracted wires).
   * - M6
     - low
     - One tie cell holds a whole group's inputs low.
     - 45 pins a tie cell, each within a few microns.
     - the sign-off's electrical check
     - shown on layout J's base sign-off (electrical, 13 of 13 items).
   * - M7
     - medium
     - A cell moved, resized or added would need new base layers.
     - The stage compares every cell's master, place and orientation with the base's and stops
       on any change, and fill is not touched.
     - the stage itself, and ``[frozen] base_layers`` in the stepping's sign-off
     - shown by the stage: 163,681 cells unchanged on layout J.
   * - M8
     - low
     - The register that holds ``port1_first`` is a spare flop with another name.
     - The equivalence check follows renamed registers; the project's own check compares it
       under the RTL's name (``--rename``).
     - ``make metal-check``
     - shown: 0 differing points.
