Cluster of the mended RTL: route and ECO, lost before extraction
================================================================

On the global route of ``runs/cluster-grt-4.rst`` (the tile views of
``runs/tile-eco-3.rst``, before the tile's slew ECO), ``make cluster-route``
and then the ECO stage's own command ran at 14 threads on CPUs 0 to 14. The
figures below were read from their logs while they ran; the logs and
databases were lost with the machine, so nothing here can be read again,
and the cluster has to be built again on the tile's new views in any case,
since the tile's timing views changed with its slew ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time, memory
   * - detailed route, stopped after iteration 2 by the stage
     - 3,389 violations left; broadcast setup -61.7 ps on the route's
       extraction
     - 68 min (02:35 to 03:43), 21.1 GB peak
   * - ECO: repair on the route's extraction, then the route to the end
     - setup +10.0 ps and hold +10.0 ps on estimates after the repair; 0
       router violations after iteration 9
     - about 110 min; 26.6 GB peak
   * - ECO: extraction of its routed database
     - killed by the kernel for memory, while the tile's whole run (up to
       20 GB, with its gate simulation's compile) ran beside it
     - -

The ECO's routed database was written (``8_eco.odb``), but without its
extraction the stage wrote no hash, and the swap and GDS stages did not run.

What follows for the next build: the cluster's route and ECO stages must not
run beside a whole sign-off run of the tile, since the two peaks together
(26.6 and about 20 GB) pass the machine's 47 GB.
