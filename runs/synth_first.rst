First synthesis
===============

We synthesized the whole block at full size as soon as the top level elaborated, at the
slow corner (SS) with RVT and LVT cells and the functional constraints. The flip-flops are
limited to the kinds that have a scan twin, registers keep their names and polarity, and the
135 to 136 instantiated clock gates are kept. The synthesis timing is an estimate of the layout
(wires, clock tree and port buffers), not a sign-off figure.

Runs
----

=== ========================================== ======== =========== ====== ========= ===== ==================
Run RTL and constraints                        Cells    Logic cells Flops  Area um2  SLVT  Estimate at 1176 ps
=== ========================================== ======== =========== ====== ========= ===== ==================
1   first top, loops in store pipe and arbiter 58,183   58,046      16,432 21,515    0%    missed by 1,414 ps
2   loops removed, port crossing timed as sync 56,975   56,631      16,432 21,304    0%    missed by 134 ps
3   crossing bounds in the constraints         55,722   55,568      16,432 21,192    0%    met, 5 ps spare
3s  as 3, SLVT cells also offered (trial)      55,562   55,494      16,432 21,172    4.6%  met, 1 ps spare
4   later RTL (fill buffer and probe changes)  56,869   56,621      16,417 21,335    0%    missed by 37 ps
4s  as 4, SLVT cells also offered (trial)      56,652   56,463      16,417 21,266    8.6%  met, 1 ps spare
5   later RTL (store pipe and arbiter changes) 56,691   56,587      16,453 21,269    0%    met, 3 ps spare
=== ========================================== ======== =========== ====== ========= ===== ==================

Cells include the 24 SRAM macros and the clock gates. Logic cells are cells less
buffers and tie cells. Area includes 11,910 um2 of SRAM.

Run 1
-----

The latest path ran about 2.0 ns, from ``u_store.issue_index[0]`` through the store pipe and
the macro arbiter. Synthesis reported combinational loops through ``u_store.read_index[0]``,
``u_store.merge_ok`` and ``u_arb.store_data_way_hot[0]``. The loops were removed in the RTL,
which brought the miss down to the next run's.

Run 2
-----

The latest path went from ``u_regs.request`` (``rp_clk``) to the first stage of
``u_regs.u_req_sync`` (``clk``). The constraints still timed the register port crossing as a
synchronous path between the 5.0 ns and 1.176 ns clocks. The constraints now bound each
crossing of the register port to one core cycle and cut its hold check, and the estimate
then met the clock.

Run 3
-----

The clock is met by the estimate. The latest paths end on clock gate enables, for example::

    u_store.g_entry[3].entry_addr[3] -> u_arb.u_write_data_gate.u_icg/ENA
    starts at 28.5 ps, arrives at 958.8 ps, is needed at 963.4 ps, slack 4.5 ps

The flip-flops and macros of the cell report::

       67   DFFHQNx1_ASAP7_75t_L
    16219   DFFHQNx1_ASAP7_75t_R
       97   DFFHQNx2_ASAP7_75t_L
       45   DFFHQNx2_ASAP7_75t_R
        4   DFFHQNx3 (L and R)
      136   ICGx1_ASAP7_75t_R
       16   fakeram7_64x21
        8   fakeram_256x128

- Standard cells take 9,282 um2, against the 7,500 um2 assumed in the floorplan estimate of
  the specification (24% more). There are 16,432 flip-flops against about 14,000 planned.
- 90% of the cells are RVT and 10% LVT. Offering SLVT as well (run 3s) gave 4.6% SLVT for
  0.2% less area, so we leave SLVT out of synthesis and keep the 25% allowance for the
  layout's repair.
- A timing of the netlist with ideal clocks and unbuffered nets shows a worst slack of
  -227 ps. It ends on the microtag rows (``u_utag.g_row[*].row_q``), whose write data nets
  have 64 loads each and are left to layout for buffering.

The equivalence check proved the netlists of runs 2 and 3 equal to the RTL (both clocks
listed, ``scan_en`` held at 0, the 24 macros compared at their pins), in about one minute
each.

Run 4
-----

The RTL changed after run 3, and the estimate missed by 37 ps on the path from
``u_fill.lookup_entry[0]`` to ``u_arb.u_write_data_gate.u_icg/ENA``. About 960 ps of logic
lies ahead of that clock gate enable, which must also meet the gate's own setup. With SLVT
offered (run 4s) the clock was met with 8.6% SLVT. We keep SLVT out of synthesis, and ask
for that enable path to be shortened in the RTL. If it stays, offering SLVT is the fallback,
within the specification's 25% limit.

The equivalence check proved run 4's netlist equal to the RTL as well.

In run 5 that enable path no longer limits, and the clock is met again without SLVT. The
latest path now starts at a tag macro output (``g_way[3].u_tag.u_low/rd_out[0]``) and ends
at ``u_fill.l2_req_addr[31]``, so it rests on the typical-only SRAM view. Its netlist was
also proved equal to the RTL.

Not checked
-----------

- Hold and the fast corner (synthesis times setup at the slow corner only).
- The SRAM timing views are typical only, so every path into or out of a macro is an
  estimate.
- Run 3s used a local copy of the constraints with the same crossing bounds written per
  clock, not the file in ``constraints/``.
- The equivalence rule was seen to fail on a bad input: with one AND2 cell of the netlist
  changed to an OR2, the check gave no answer after five minutes (its exit code 2), which the
  rule counts as a failure.
