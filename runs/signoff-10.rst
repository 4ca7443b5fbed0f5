Tile whole run on the final database of the current RTL
=======================================================

``make signoff-tile SIGNOFF_RUN_JOBS=11`` (``signoff run signoff/tile.toml
-j 11 --record``, signoff 1.6d, on CPUs 0 to 7 and 12 to 14) judged the
tile's final database as ``make tile-views`` built it at commit ``407bb01``
(``runs/tile-route-7.rst``, ``runs/tile-eco-3.rst``). It started at 23:22,
beside the cluster's stages to global route on CPUs 8 to 11
(``runs/cluster-grt-4.rst``).

The run was stopped at 00:52, at landing, while an audit of ``shift`` at SS
was still running. The checks that had ended by then:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, mutants, rtl,
         gatesim (20 of 20), drc, lvs, crossings, grid, placement,
         parasitics, slack (36 of 36), corners, macros
   FAIL  electrical   11 of 13 items passed, 3866 s
           fail slew/func/SS: 2 pins over; worst u_drain/_5739_/B 0.3398 ns (at most 0.32), u_accumulator/_6240_/B 0.3389 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; the same two pins
   N/A   frozen, rebuilt, antenna

The checks power, ir, clocks, sdc, exceptions, constrained, routing, goals,
levels, faults and record had not ended, so the run has no verdict and wrote no
record; the tile's power over the new window has not been measured.

Timing, from the run's own reports (``build/signoff/tile/timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func``, SS
     - +10.0 ps (``rb_req`` to ``u_regs/mem_wdata[29]``)
     - +16.8 ps
   * - ``func``, TT
     - +121.4 ps
     - +14.5 ps
   * - ``func``, FF
     - +167.5 ps
     - +4.0 ps (``u_engine/stored_word[9]`` to
       ``u_engine/u_recompute/p_word[9]``)
   * - ``shift``, SS, TT, FF
     - +3,282.3, +3,456.5, +3,545.5 ps
     - the same as ``func``

The two slew misses lie on one net, ``drain_row_data[64]``: a
``BUFx2_ASAP7_75t_SL`` in the accumulator (``u_accumulator/_3460_``)
drives it to four loads, two of them in the drain. The swap stage had
already given the driver the fastest flavour, and its own session read the
same two pins at 339.8 and 339.0 ps after the swaps; the ECO's slew repair
had read the net under its margin on the route's extraction. The miss is
in ``signoff/pending`` (``tile:electrical``). An ECO that upsizes or splits
that driver on the routed database and routes its net again has not run.

On the previous RTL the same run said SIGNOFF PASS with setup +4.2 ps and
hold +3.1 ps (``runs/signoff-6.rst``).
