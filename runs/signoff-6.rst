Tile whole run on the second ECO's database: SIGNOFF PASS
=========================================================

``make signoff-tile SIGNOFF_RUN_JOBS=8`` (``signoff run signoff/tile.toml
-j 8 --record``, signoff 1.6d, on CPUs 0 to 7) judged the tile's final
database as ``make tile-views`` built it at commit ``dfb9823``. The chain
ran the route of ``runs/tile-route-6.rst``, the second ECO with its full
reroute and the swap stage (``runs/tile-eco-2.rst``), then the final stage,
the GDS and the three timing views. The top's chain ran beside it on CPUs 8
to 14.

Two runs were made on the same database:

- **First run**, started 07:17 at commit ``dfb9823``. It was stopped at
  08:06, after 18 checks. ``slack`` and ``electrical`` had then failed only
  on their pending rows: "nothing fails under the pending row tile:slack:
  remove the row", and the same for ``tile:electrical``. All 16 other
  checks that had ended passed. The two rows were removed (commit
  ``1044f4f``). The run was stopped, not left to end, so that the whole
  run without the rows could start 50 minutes earlier.
- **Whole run**, 08:09 to 09:25 (4,593 s), at commit ``1044f4f``, on the
  same build. Its logs are in ``build/signoff/tile``.

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, equiv, grid, rtl,
         mutants, gatesim (16 of 16), lvs, drc, power, parasitics, electrical,
         slack, corners, macros, crossings, exceptions, constrained,
         clocks, sdc, ir, routing, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=86.511 setup_slack_ns=0.004221 hold_slack_ns=0.003131 timed_endpoints=96150
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first ECO (``runs/signoff-5.rst``)
     - this run
   * - verdict
     - SIGNOFF FAIL (stale row), OPEN on slack and electrical
     - **SIGNOFF PASS**
   * - setup, ``func``
     - +2.7 ps at SS
     - +4.2 ps at SS (``rb_req`` to ``u_regs/request_index[4]``), +113.9 ps at TT,
       +158.8 ps at FF
   * - hold, ``func``
     - -9.6 ps at FF (``rst_n`` to ``reset_n``)
     - +3.1 ps at FF, +10.4 ps at TT, +21.0 ps at SS
   * - output setup and hold, ``func``
     - -
     - setup +50.4 ps at SS (``scan_out[11]``), hold +55.8 ps at FF
   * - pins over the 320 ps slew limit
     - 20, worst 360.3 ps
     - 0, worst 317.1 ps at SS (``u_drain/_5688_/B``)
   * - clock-pin slew, TT
     - 47.9 ps
     - 48.0 ps (0 of 23,384 pins over 60 ps)
   * - port skew
     - 35.7 ps at SS
     - 35.4 ps at SS (limit 53.3), 29.2 ps at TT, 27.6 ps at FF
   * - IR drop, static, the check's load
     - 4.08 mV (0.647%)
     - 4.06 mV (0.644%) on VDD at ``u_engine/u_recompute/delaybuf_65_clk``;
       3.17 mV (0.503%) on VSS
   * - power, SS, bench ``workload`` run
     - 86.5 mW
     - 86.5 mW
   * - DRC, LVS trace, routing
     - pass
     - pass (the deck on 119 of the die's 594 windows, as the check draws)
   * - cell area
     - 24,552 um2
     - 24,555 um2

Both modes pass at every corner; ``shift`` has the same hold figures and at
least 3.58 ns of setup. The sign-off figures follow the flow's own timing
on the ECO's extraction (``runs/tile-eco-2.rst``): setup +8.8 against
+4.2 ps, hold +3.1 against +3.1 ps. Sign-off read setup 4.6 ps worse than
the flow, and the swap stage's 8 ps target on the flow's timing allowed for
6.0 ps.

The power and IR figures rest on the SRAMs' typical-only views: the check's
own notes say that their power is only what Liberty states, so the IR
figures are estimates. The IR maps of this run's voltage files, drawn by
``tools/ir_map.py`` as ``make ir-maps`` draws them (2 um bins, scale to the
worst node), are ``tile-ir-vdd-after.png`` and ``tile-ir-vss-after.png``.
The worst VDD node is a balancing delay buffer of the recompute unit's
clock, and the worst VSS node a leaf clock buffer. The other raised spots
on the maps lie at the SRAM macros.
