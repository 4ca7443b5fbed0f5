Verification
============

The cluster is verified at its ports by one self-checking testbench,
``abt_tb`` in ``tb/abt_tb.sv``, which instantiates ``abt_cluster`` as ``dut``
and reaches nothing inside it. Its scoreboard is the reference model
``abt_ref_pkg`` in ``tb/abt_ref_pkg.sv``, an untimed package that computes
every block pair bit for bit as *Number formats and arithmetic* and
*Accumulation* in the plan define them. Both were written from the plan and
the interface specification alone.

Bench and scoreboard
--------------------

Each run builds its stimulus from its seed: key blocks, query blocks, mask
lists with repeated indices, and LSE and D derived from the scores so that P
spans a useful range. The bench hands every pass to the model as it queues
the beats, so the expected drain is known before the cluster starts. The
mask and operand senders and the drain receiver model the link partners.
They are reset with the core, insert random gaps and hold ``drain_ready``
low when a run asks for back-pressure.

These checks run in every run:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - drained words
     - all 4,096 beats of every pass against the model, ``drain_last`` on
       beat 4,095 alone, zeros for key blocks that no pair touched
   * - drain handshake
     - a beat stays valid and stable until it is taken
   * - core reset
     - ``mask_ready``, ``opnd_ready`` and ``drain_valid`` low in reset, both
       readies seen high within 16 cycles after ``rst_n`` rises
   * - register-port reset
     - ``reg_ack`` low in reset, ``reg_rdata`` stable while ``reg_ack`` is
       high
   * - idle registers
     - ``ID``, ``STATUS``, ``PASSES``, ``POOL_FREE``, and each tile's
       ``CONFIG``, ``STATUS``, ``PAIRS``, ``BUSY_CYCLES``, ``CYCLES``,
       ``FIRST_RETIRE`` and ``LAST_RETIRE`` after each drain
   * - end of run
     - no beat left unsent, no pass left undrained, and a watchdog

A ``MEM_DATA`` read during a pass is checked against the prefix rule of
*Accumulator access*. The bench reads ``PAIRS`` before and after the access,
and the value must equal the word after some prefix of the key block's pairs
between those counts, plus one pair that may be in progress. A ``MEM_DATA``
write during a pass widens the expected drained word to the values that the
later pairs would add onto it. Writes are issued only while the tile still
has two pairs to retire, so that no drain can start before the bench has
recorded them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - content
   * - ``+test=workload +seed=1``
     - 19,000
     - power virus: dense mask over all 16 key blocks, sign-alternating
       operands over the full FP8 range, all eight tiles busy. Prints
       ``FIGURE pair_cycles``, ``FIGURE lanes`` and ``FIGURE cycles``, and
       the window in which all eight tiles compute as ``FIGURE
       all_busy_from_ns`` and ``FIGURE all_busy_to_ns`` (see *Power
       window*)
   * - ``+test=sparse +seed=2``
     - 26,000
     - diagonal mask with one pair a packet, tile 0's rate printed against
       the bus bound of 2,176 cycles a pair and failed above 110% of it,
       ``DISPATCH`` after the first packet (``DISPATCH + 1 <= 6``), then
       random sparse lists
   * - ``+test=stalls +seed=3``
     - 27,000
     - 30% gaps on both input streams, ``drain_ready`` low in 30% of cycles,
       and one list held before its last beat while its query header waits
       at the broadcaster (R3)
   * - ``+test=reset_traffic +seed=4``
     - 25,000
     - core reset in the middle of a query packet after a pair has
       retired, with the next pass offered and a register access started in
       the first cycle after it. A register-port reset in the middle of a
       ``SCRATCH`` write during traffic, then an access in the first cycle
       after it. The pass after the core reset must overwrite the banks
       (R2, R11)
   * - ``+test=reset_min +seed=5``
     - 28,000
     - resets at their minimum length from a random traffic state, alone and
       together, then each reset asserted at every step of a register write
       and a tile read (every ``clk`` cycle for ``rst_n``, every ``reg_clk``
       cycle for ``reg_rst_n`` and both), a ``SCRATCH`` read after each, and
       a short pass at the end whose list (tile 0, both key blocks) and end
       of pass are taken before tile 0's key load is sent
   * - ``+test=registers +seed=6``
     - 41,000
     - memory test of a closed tile with its key load waiting behind it,
       ``MEM_DATA`` refused during the test, start refused in an open pass
       and cleared, ``MEM_DATA`` reads and writes aimed at the rows that the
       lanes are about to update (R12), idle ``MEM_DATA`` reads and writes
       of drained rows, and a tile read at an unaligned address, which must
       return zero. Tiles 2, 3, 4, 6 and 7, which the pass leaves out, run
       the memory test at the same time. After a final core reset,
       ``STATUS`` of every tile must read 0 (the done flag included) and
       ``CONFIG`` must read 32. A last pass stops tile 0's engine from the
       register port (see *Engine stop*)
   * - ``+test=two_pass +seed=7``
     - 34,000
     - two passes with different keys and masks, the second pass's key loads
       and first query packet queued behind the first pass, its lists sent
       only after the first drain, and key block 5 active in the first pass
       only (drained as zeros, its banks read back afterwards, R2). The first
       pass has distinct K, V, Q and dO scales in tiles 0 to 3, distinct LSE
       and D in every row, and two query blocks with zeros, NaN codes,
       subnormal codes, an infinite LSE, subnormal LSE and D, ``-0``, and a
       row whose dO and D are zero, so that dP - D is exactly zero under a
       finite P (R1). One of them goes to tiles 0 to 3 and the other to
       tiles 4 to 7, and ``PAIRS`` of every tile is checked at the end
   * - ``+test=errors +seed=10``
     - 28,000
     - ``opnd_last`` early and late, a bad signature on a key load and on a
       list, ``mask_last`` early, an unmatched query packet, a list whose
       index does not rise, a lost query packet (its index above a queue
       head) and an end of pass with no list: the sticky ``STATUS`` bits,
       the beats taken up to the last one, both streams stopped with no
       drain, then a core reset. A complete checked pass follows the cases.
       It sends list 0 (tiles 0 and 1), list 1 (tile 1 only) and the end of
       pass before any operand beat, and holds query 1's packet until tile 1
       has retired query 0. No drain may start while it is held,
       ``POOL_FREE`` must read 63, and tile 1's drain must hold both pairs
   * - ``+test=error_stop +seed=11``
     - 38,000
     - eight error stops with a packet in flight, each after its own core
       reset: a list error while query 10's packet is being sent to all
       eight tiles or to one, and ``opnd_last`` early and late on a packet
       for tile 7. The packet must reach its tiles whole or be dropped by
       them, every tile must end idle, and both streams must stay stopped
       (see *Error stops*)
   * - ``+test=reset_access +seed=12``
     - 11,000
     - 11 ``MEM_DATA`` writes and 11 reads, each met by a core reset of
       minimum length 10 to 30 ns after ``reg_req`` rises, in steps of 2 ns.
       ``MEM_ADDR`` must keep its value, and the access must act on the
       addressed word and on no other (see *Register access across a core
       reset*)

Engine stop
-----------

A lane update waits while a register write holds its bank port or its row
(*Accumulator unit* in the plan). The shadow buffer drains the 32 rows of a
dV and dK tile in the 64 cycles of the next tile, so a lost cycle is never
made up, and once the lost cycles pass the buffer's slack of three the
engine stops until a slot is free (*Shadow buffer and updates*). Results
must not depend on the stop.

The last pass of ``registers`` makes the engine stop. Three query blocks
name only key block 0 of tile 0, so the second pair reads the banks and
follows the first directly. The bench places the first retirement on its
own cycle count from ``LAST_RETIRE`` and ``CYCLES``, then writes one
``MEM_DATA`` word of key block 0's dV bank back to back from 960 to 2,080
cycles after it, which is about 22 writes over the second pair's dV and dK
phase. The written word is checked against each write followed by the pairs
that may come after it, and every other drained word exactly. The second
pair's ``LAST_RETIRE``, less the first pair's and 2,048, is the number of
cycles by which its updates were held back, and the run fails unless it is
more than three. In the run of seed 6 it is 40. If the engine does not stop,
a shadow slot is overwritten before it has drained, and the drain of key
block 0 is wrong.

Error stops
-----------

After an error the cluster stops, but a query packet or key load that the
broadcaster has begun to send still goes to its last beat, so its tiles take
it whole. ``error_stop`` runs eight cases, each after its own core reset, and
prints one line for each case as it ends.

In the cases of kind A, all eight tiles are loaded, and list 10 names all 16
key blocks, or key block ``2t`` of one tile alone. The bench offers query
10's packet at full rate and, once ``k`` of its beats have been taken, a
list header with one bit of ``[55:25]`` set, which stops the cluster on a
list error. In the cases of kind B, tile 7 is loaded, lists 10 (key block
14) and 20 (key block 15) and the end of pass are sent, and query 10's
packet carries ``opnd_last`` on a data beat or only on the last beat of
query 20's packet, which follows it. The header error stops the cluster, and
tile 7 must drop the packet.

.. list-table::
   :header-rows: 1

   * - case
     - operand beats taken
     - top ``STATUS``
     - tiles
   * - A, all 16 key blocks, ``k`` of 3, 13, 66 and 69
     - 69
     - bits 3 and 0, no tile busy or in error
     - ``PAIRS`` 2, ``STATUS[0]`` and ``STATUS[6]`` clear
   * - A, key block 0 alone, ``k`` of 49
     - 69
     - as above
     - ``PAIRS`` 1 in tile 0 and 0 elsewhere
   * - B, ``opnd_last`` on data beat 64 or 66
     - 65 or 67
     - bits 1 and 0, bit 23, no tile busy
     - tile 7 with ``STATUS[6]`` set and ``PAIRS`` 0, every tile idle
   * - B, ``opnd_last`` late
     - 138
     - as above
     - as above

Once the faulty list or packet has been taken, the bench waits 64 cycles and
then requires both stream readies to stay low. Case A also offers another
packet then, which must not be taken. The bench polls the top ``STATUS``
until bits 15 to 8 read 0. A target tile holds at most two pairs of 2,048
cycles when the packet's last beat is taken, and its engine adds a fill of
about 150 cycles. The bench therefore fails a case whose tiles are still
busy 5,000 cycles after that beat, which leaves 750 cycles of margin. A run
in which every case passes takes about 38,000 cycles. A case whose tiles
stay busy waits out the bound, and the run then takes up to about 59,000
cycles, within its watchdog of 90,000.

Register access across a core reset
-----------------------------------

The sweeps of ``reset_min`` judge the ``SCRATCH`` value read after each
reset by *Resets* in the interface specification. The bench times each core
reset from the rise of ``reg_req`` and prints how many writes it met in their
first two ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - reset during a ``SCRATCH`` write
     - value read afterwards
   * - ``rst_n`` alone, in the first two ``reg_clk`` cycles of ``reg_req``
     - the written value, since the access is always delayed
   * - ``rst_n`` alone, later, before the access has ended
     - the written value or ``0``
   * - ``rst_n`` with ``reg_rst_n``, before the access has ended
     - the written value or ``0``
   * - ``rst_n`` after the access has ended
     - ``0``
   * - ``reg_rst_n`` alone
     - the old or the written value, and the written value if the access
       had ended

A core reset alone must never cut an access, so ``reg_ack`` must rise for
it. A tile ``CONFIG`` read that completes must return 32, and ``SCRATCH``
reads ``0`` after a core reset during that read.

The core reset keeps memory contents and ``MEM_ADDR``, so a ``MEM_DATA``
access that it meets acts on the addressed word whether it is performed
before or after the reset. ``reset_access`` asserts ``rst_n`` at its minimum
length 10 to 30 ns after ``reg_req`` rises for such an access, at a random
tile and a nonzero random address. Before each access, the bench writes a
guard value into word 0 of bank 0 and a known value into the word under
test, and it prints one line for each access.

.. list-table::
   :header-rows: 1

   * - access met by ``rst_n``
     - checked afterwards
   * - ``MEM_DATA`` write
     - ``MEM_ADDR`` unchanged, the word holds the written or the old value,
       word 0 holds its guard
   * - ``MEM_DATA`` read
     - the read returns the word's value, ``MEM_ADDR`` unchanged, word 0
       holds its guard

Power window
------------

Power is averaged over the span in which all eight tiles compute. During the
drain of ``workload`` the bench reads ``FIRST_RETIRE``, ``LAST_RETIRE`` and
``CYCLES`` of every tile, so the run keeps its length. A tile samples
``CYCLES`` at some edge between the rise of ``reg_req`` and the rise of
``reg_ack``. The bench therefore places a first retirement from the rise of
``reg_ack`` and a last retirement from the rise of ``reg_req``, which can
only narrow the window. The window runs from the latest first retirement to
the earliest last retirement, in simulation nanoseconds.

.. list-table::
   :header-rows: 1

   * - line
     - run of seed 1
   * - ``FIGURE all_busy_from_ns``
     - 4843.8 (first retirement of tile 4)
   * - ``FIGURE all_busy_to_ns``
     - 11373.1 (last retirement of tile 7)

The window is 2.99 pair times long. The run fails when it is shorter than
one pair time (2,048 cycles), and when the start of a tile's ``CYCLES``
count found this way lies before ``rst_n`` rises or more than 32 cycles
after it.

Protocol model counterexamples
------------------------------

These configurations of ``make model-counterexamples`` are cases in the
cluster runs:

.. list-table::
   :header-rows: 1

   * - configuration
     - run and case
   * - ``dispatch_key_load_waits_for_queue``
     - ``reset_min``, the pass after the sweeps
   * - ``dispatch_drain_ignores_broadcaster``
     - ``errors``, the pass after the error cases
   * - ``dispatch_empty_pass``
     - ``errors``, end of pass with no list
   * - ``dispatch_no_lost_packet_check``
     - ``errors``, lost query packet

The cluster bench does not run ``dispatch_lost_last_packet``, whose
outcome is a hang with no status bit that only a time-out finds. The
accumulator counterexamples cannot be seen at the cluster ports.

Running the bench
-----------------

``make bench`` builds the cluster and the bench with Verilator into
``build/bench/``, runs the model self-test and every run (three at a time),
and closes with a line ``N passed, N failed``. Each run's output is in
``build/bench/logs/``. A run passes when its last line is ``BENCH PASS``.

To repeat one run, give its plusargs and the clock period::

    build/bench/abt_tb +test=stalls +seed=3 +period_ns=1.066666

Mismatches are printed as ``MISMATCH`` lines, at most 40 unless you add
``+mismatches=N``. Every run uses ``clk`` at its stated period and
``reg_clk`` at 4.0 ns, with a phase taken from the seed.

Reference model self-test
-------------------------

``make bench-model`` checks the model against ``tests/ref_golden.py``, which
computes the same operations with exact rational arithmetic and finds each
exp2 table entry by integer comparison. The golden holds about 17,000
vectors of additions, exp2, dS products, lane products and dot products, and
five whole pairs: moderate operands, operands over the full range with
special codes and rows, and extreme scales that overflow. The self-test also
checks about forty values worked out by hand.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the model and bench take
these readings:

* ``Q[q][d]``, ``dO[q][d]`` and the other operands in *Block pair* are the
  integers ``x``, so ``pq`` is ``P * x * 2^(Edo - 9)``, as in ``S``.
* An FP8 NaN code keeps its sign bit as the sign of its zero.
* A dot product whose exact sum is zero is ``+0``.
* A packet has begun once three of its beats have been taken, because the
  broadcaster's input register and its own register hold one beat each.
  ``error_stop`` therefore expects the pairs of query 10 from ``k`` = 3 on.
* An error stop is in force 64 cycles after the last beat of the faulty list
  or packet has been taken.
* With ``opnd_last`` early, ``error_stop`` accepts query 20's packet as the
  one whose header the cluster holds at the stop (interface specification,
  Errors), and prints a line when it is taken.

Not covered
-----------

The bench does not exercise scan, which has its own shift simulation. After
each reset in the sweeps of ``reset_min`` it checks ``SCRATCH``, and it runs
one short pass at the end of the sweeps rather than after every reset,
because a drain costs 8,192 cycles. The ten runs take about 277,000 cycles
when they pass. On the RTL of commit ``d538460``, where ``error_stop`` waits
out its bound in every case, they took 31.2 seconds together when run one at
a time (``tests/run_bench.sh`` with one job) on the project machine, with
other jobs holding the load average near seven. That leaves room under the 40
seconds that sign-off allows. Same-row collisions in the accumulator unit
are aimed at from the port, using the lane schedule and the retirement
stamps, but cannot be observed from outside the tile.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. The figures below come
from ``signoff run signoff/cluster.toml --only mutants -j 3`` on commit
``97c2429``.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - needed
   * - all modules
     - 25 of 30
     - 26
   * - control logic
     - 16 of 20
     - 14

The engine stop of ``registers`` catches the mutant in which the pair
sequencer never stops the engine (``capture_due`` in
``abt_pair_sequencer``).

The five survivors of the main draw change no cluster output under any
input sequence that begins with a reset, so no bench run can catch them, and
the main draw stays one short of 26. The command did not try them for
equivalence, because the design is too large. Each was therefore checked by
k-induction (SymbiYosys) on a copy of the module that holds it, or of the
module that drives the mutated logic, with every input free after a reset.
The proofs model a clock gate as a clock enable. Three of the mutants are
proved equivalent this way, and for the other two the proof leaves one step
that is taken from the RTL. The proofs were run once by hand and are not
part of ``make test``.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - why no output changes
     - what was proved
   * - ``abt_broadcaster.sv:435``
     - ``launch_valid_q`` stuck at 1 in the load of a spine stage
     - every send that sets a bit of ``send_target`` also sets ``send``,
       so ``launch_target_q`` is zero whenever ``launch_valid_q`` is low.
       ``launch_valid_q`` has no other load
     - on ``abt_broadcaster``, that ``launch_target_q`` is nonzero only with
       ``launch_valid_q`` high, in every state after a reset. The mutant is
       therefore proved equivalent
   * - ``abt_recompute.sv:132``
     - ``column_14 == 3'd4`` stuck at 1, so every column of a dP step
       outside the tail rows reads the P/dS store
     - a read at column 1 or 3 loses the port to the P or dS write at stage
       22, which is at the same column. The word of a read at column 0, 5, 6
       or 7 reaches ``stored_word`` while stage 14 is at a column that takes
       no P word and stage 2 holds no dV or dK step. The engine never stops
       in the cycle after a dP read, so the skid register never holds such a
       word
     - on ``abt_pair_sequencer`` with the P/dS port of ``abt_pair_engine``
       added, that no word of an extra read is taken into ``p_word`` or the
       lane weights, and that the two original reads never meet a write or a
       lane read. That an extra read leaves the macro's contents alone, and
       that the memory test judges only the word of its own read, is taken
       from the RTL
   * - ``abt_lane_array.sv:78``
     - the stage 6 term of ``adding`` stuck at 0, in tile 5
     - the steps of a pair follow one another through the control pipeline
       with no gap, so a dV or dK step at stage 6 has its successor at stage
       5 or, for step 2,047, its predecessor at stage 7. A stop holds every
       stage. ``adding`` only enables the adder clocks
     - on ``abt_pair_sequencer``, that the pipeline holds no gap within a
       pair and that stage 6 is never the only dV or dK stage among stages 5
       to 7. The mutant is therefore proved equivalent
   * - ``abt_tile_regs.sv:70``
     - ``rb_req`` stuck at 1 as the load condition of ``request_write``,
       ``request_index`` and ``request_data``, in tile 7
     - the bridge changes ``rb_we``, ``rb_addr`` and ``rb_wdata`` only when
       it starts an access, and it starts one only after the tile has
       acknowledged the last, or after a core reset that reaches every tile
       before ``run`` rises again. The accumulator takes ``mem_write`` and
       ``mem_wdata`` only while the register block is in ``MEM_REQUEST`` or
       ``MEM_WAIT``
     - on ``abt_reg_bridge``, ``abt_top_regs``, ``abt_test_control`` and
       eight ``abt_tile_regs``, with ``request_seen``, the payload and the
       accumulator handshake free and core resets at any time, that
       ``rb_we``, ``rb_addr`` and ``rb_wdata`` equal a tile's request fields
       in every cycle in which the tile holds or serves a request. The
       accumulator's part is taken from the RTL
   * - ``abt_test_control.sv:80``
     - bit 2 of ``run_count_q`` inverted at its output
     - the count runs 4, 1, 6, 3, 0, 5, 2, 7, 12, 9 and reaches 9 in the same
       cycle as the true count, so ``run`` rises at the same time. The count
       depends on no input but the reset and stops once ``run`` is high
     - on ``abt_test_control``, that every output equals the original's
       after a reset of three cycles. The mutant is therefore proved
       equivalent

Only a bench of ``abt_tile`` alone, in which ``rb_we`` and ``rb_addr`` are
free inputs, could show the ``abt_tile_regs`` mutant, and an extra bench
must have the same top as the design. The cluster's mutant check therefore
stays open at 25 of 30, as ``signoff/pending`` lists it.

Among the survivors of the control draw, a fault in bit 28 of ``CYCLES``
needs 2^28 cycles to show. To repeat the run of any mutant, use the
``.cmd`` file beside its log in ``mutants/runs`` of the output folder.

Coverage
--------

The coverage check counts the lines and branches of the RTL that the bench
runs reach, and needs 90% of each. ``signoff run signoff/cluster.toml --only
coverage -j 4`` on a clean clone of commit ``fbf4da1`` gave these figures,
with no code excluded:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - figure
   * - lines
     - 1,658 of 1,698
     - 97.6%
   * - branches
     - 913 of 940
     - 97.1%

What ``coverage/uncovered.txt`` still lists falls into these groups:

* the broadcast receiver's header and framing checks, which the error
  cases do not reach, because the broadcaster drops every header and beat
  that fails its own checks before a tile sees it,
* halts of the mask decoder and the broadcaster in the middle of a decision,
  a list of the next pass waiting at the mask decoder, and a header or a
  drain command at the broadcaster waiting for spine credits,
* a mismatch in the memory test, which needs a faulty store,
* NaN into ``exp2`` and overflow to infinity in the FP32 adder and the
  integer converter, which the bench's operands avoid so that the drained
  sums stay finite,
* the saturation of the ``DISPATCH`` count at 65,535 cycles,
* the scan-mode bypass of the reset synchronisers, because the bench holds
  ``scan_mode`` low.

``make test`` runs the coverage check in the cluster's function check,
together with the mutants.

Own sign-off scripts
--------------------

The ``signoff`` command judges each level on its own. Seven scripts of the
project measure what it leaves out: timing and clock insertion across the
hierarchy, the SLVT share, the tile utilisation and the cluster channels, the
scan chains, the cone of each scan input and unknown values after reset. Each prints progress lines that
begin with its name and ends with one line that holds ``PASS`` or ``FAIL`` and
its figure. It exits non-zero on a miss, and also when an input, a tool or a
report section is missing, a line cannot be read, or it stops or times out.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - reads
     - passes when
   * - ``tools/flat_timing.tcl``
     - setup and hold of ``abt_cluster`` linked flat with ``u_tile0`` to
       ``u_tile7`` in OpenSTA, one session for each of ``func`` and
       ``shift`` at SS and FF
     - ``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` of
       ``build/signoff/tile`` and ``build/signoff/cluster``,
       ``flow/constraints/cluster.sdc``
     - no negative slack, and every driver with a load has parasitics
   * - ``tools/clock_insertion.tcl``
     - clock arrival from ``clk`` at every flop and SRAM clock pin, flat, in
       ``func`` at SS
     - as above
     - latest arrival at most 595 ps, spread at most 100 ps
   * - ``tools/slvt_share.py``
     - SLVT cells over all standard cells of each level's own netlist
     - ``layout/final.v`` of both levels
     - at most 35% at each level
   * - ``tools/floorplan_measure.tcl``
     - tile utilisation, channels between neighbouring tiles, spine height,
       tile orientation
     - ``build/tile/6_final.odb``, ``build/cluster/6_final.odb``,
       ``build/tile/synth_stat.txt``
     - starting utilisation within a point of 54%, every channel at most
       12 um, spine within a row (0.27 um) of 40.5 um, north row R0 and
       south row MX
   * - ``tools/scan_shift.py``, ``tests/scan/scan_tb.sv``
     - a random pattern shifted through every chain of the tile (16) or of
       the cluster (136)
     - ``layout/final.v`` of the tile, and of the cluster for the cluster
       run
     - every chain repeats its input, inverted when its length is odd, the
       lengths of each group add up to its scan flops and differ by one at
       most
   * - ``tools/scan_input_cone.py``
     - the cells that each ``scan_in`` port of the tile (16) and of the
       cluster (136) reaches
     - ``layout/final.v`` of both levels
     - every port reaches exactly one pin through buffers and inverters of
       one load, a scan flop's ``SI`` or a tile's ``scan_in``; the ``func``
       mode's setup exception on ``scan_in`` rests on it
   * - ``tools/fourstate.py``, ``tests/fourstate/fourstate_tb.sv``
     - ``mask_ready``, ``opnd_ready``, ``drain_valid``, ``drain_last``,
       ``reg_ack``, and ``drain_data`` and ``reg_rdata`` while they are
       valid, from the end of both resets on
     - the RTL that ``design.json`` lists
     - no X or Z

``make signoff`` builds both levels to GDS (``tile-final``,
``cluster-final``), runs ``signoff run`` on ``signoff/tile.toml`` and then
``signoff/cluster.toml``, each into ``build/signoff/NAME``, and then every
script. It goes on after a failure, so that one run lists every miss, and
fails if any step failed. ``make own-checks`` runs the scripts alone, and
``make check-flat-timing``, ``check-clock-insertion``, ``check-slvt-share``,
``check-floorplan-measure``, ``check-scan-tile``, ``check-scan-cluster`` and
``check-fourstate`` run one each. Logs go to ``build/checks``. A miss of a
script is listed in ``signoff/pending`` under the script's name.

Flat timing and clock insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both scripts share ``tools/flat_session.tcl``. It reads the kit's Liberty
of one corner and the three SRAM views, links ``abt_cluster`` with the
tile's netlist under each of the eight instances, reads the top's SPEF and
the tile's SPEF once for each instance with ``read_spef -path``, and fails
unless ``report_parasitic_annotation`` finds every driver annotated. The
cluster SDC is read with ``SIGNOFF_MODE`` set and ``::clock_tree_built`` at 1.
Its two port references (``at_mean_arrival clk`` and ``reg_clk``) are
taken over the top's registers only: the session reads the SDC's text, puts
its own ``flat_reference`` in place of each call, and fails unless it finds
exactly two. The port budgets count from the mean clock arrival at the
cluster level's own registers, which the cluster's sign-off and hand-off
SDC see with the tiles as timing views. Linked flat, the tiles' 187,072
registers (23,384 in each) would pull that mean about 100 ps earlier (695.0 ps against
795.2 ps at SS on the netlists of *Cluster whole run on the route with the
regions padded on extraction*), and with it every input's hold and every
output's setup. The session prints each reference, the top registers' mean
and the mean over every register.
Because the SRAMs sit inside the tiles, the session adds the 10% cell derate
on the three SRAM views that only the tile's SDC sets. Clocks are propagated.
You choose the mode and corner with ``FLAT_MODE`` and ``FLAT_CORNER``, and
other inputs with ``TILE_NETLIST``, ``CLUSTER_NETLIST``, ``TILE_SPEF``,
``CLUSTER_SPEF`` and ``FLAT_SDC``. ``FLAT_STAGE=placed`` reads netlists
without parasitics and keeps clocks ideal, for trials on placed databases,
and its verdict line says ``placed``.

Insertion is the late rising arrival at each sink, with the SDC's derates
and the driving cell on ``clk``. The skew is the spread of those arrivals,
so it carries no early-late derate of its own. Sinks are the edge-triggered
registers on ``clk`` and the ``clk`` pins of the 64 SRAMs. The script also
prints, for each tile, the arrival at the first cells on its clock net
against the top's 310 ps share, and the rest to its sinks against the tile's
260 ps share. A sink that no clock reaches fails the run.

Scan shift
~~~~~~~~~~

The scan run builds the level's netlist with Verilator. Cell models are
written by Yosys ``read_liberty`` from the kit's SS Liberty at every run. That
leaves out the ``ICG`` cells, whose state table it does not read, so the
script writes their model: a latch open while ``CLK`` is low on ``ENA | SE``,
ANDed with ``CLK``. Cells without pins get empty modules, and the SRAMs take
the models in ``tb/cells``. Verilator refuses an instance that has the name
of a net, as the flow's buffer trees make, so the bench reads copies of the
netlists in which every cell instance name ends in ``_cell``.

The bench holds ``scan_en`` and ``scan_mode`` at 1 and both resets released,
drives ``clk`` and ``reg_clk`` in phase at 10 ns, puts a random bit on every
``scan_in`` while the clock is low, and records ``scan_out`` before each
rising edge for twice the longest expected chain and 64 cycles more. The
script takes as a chain's length the one delay at which ``scan_out`` repeats
``scan_in`` over every later cycle. ``SDFH`` has only QN, so a chain of an
odd number of flops must come out inverted and an even one straight. A
lockup latch adds no cycle. The chains of a tile must hold exactly the
``SDFH`` flops of ``abt_tile``, and bits 128 to 135 those of the top.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus 13 cannot compile the RTL as written. It asks for a cast where the
broadcast receiver assigns its state from a conditional, takes two variable
indices (in the broadcast receiver and the key staging) for constant ones,
and refuses the pair sequencer's procedural assignment to part of a vector
that is also assigned continuously. The script therefore elaborates the RTL with
the synthesis front end (``read_slang``, ``proc``) and writes it back as
Verilog, which Icarus runs with the cell and SRAM models of ``tb/cells``.
Multiplexers come out as conditional operators, so an unknown select gives
an unknown result where an ``if`` in the RTL would take its ``else`` branch.
The check is therefore, if anything, stricter than the RTL.

Both resets are held low for 64 cycles of ``clk``, more than the minimum of
32 cycles of ``clk`` and 8 of ``reg_clk``, with every input at a known idle
value (no traffic, ``drain_ready`` high, scan off). The bench checks the
core-side outputs on every falling edge of ``clk`` and the register port on
every falling edge of ``reg_clk``, from the end of the minimum reset length
until the end of the run. After 200 idle cycles it reads ``ID``, ``STATUS``,
``PASSES`` and ``POOL_FREE`` of the top and ``STATUS`` of every tile, and
fails if ``reg_ack`` does not rise within 200 cycles of ``reg_clk``.

Runs of the scripts
~~~~~~~~~~~~~~~~~~~

No level has been routed yet, so no final netlist, SPEF or final database
exists, and every script but the four-state run fails on its missing input
in ``make signoff``. Each script was run on what exists: netlists written by
``write_verilog`` from ``build/tile/3_place.odb`` (chains stitched) and
``build/cluster/4_place.odb`` (the top's chains not yet stitched), the two
databases themselves, and the RTL of commits ``eece723`` and ``f356481``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``flat_timing``
     - placed netlists, ``func`` at SS, ``FLAT_STAGE=placed``
     - PASS, setup WNS 166.3 ps, hold WNS 8.3 ps, TNS 0 for both; no
       parasitics and ideal clocks, so not a sign-off figure (1,484,844
       instances, 2 min 39 s, 5.9 GB)
   * - ``flat_timing``
     - placed netlists, ``shift`` at SS, ``FLAT_STAGE=placed``
     - FAIL, setup WNS 826.2 ps, hold WNS -2.9 ps (TNS -10.9 ps), on
       ``RESETN`` of the two reset synchronisers in ``u_test_control``,
       whose resets are timed as scan inputs in shift
   * - ``flat_timing``
     - placed netlists, ``func`` at FF, ``FLAT_STAGE=placed``
     - FAIL, setup WNS 326.5 ps, hold WNS -8.4 ps (TNS -6,240.9 ps), first
       on ``addr_in`` of ``u_tile0/u_bank_dk0``, 3 min 31 s
   * - ``clock_insertion``
     - placed netlists, SS, ``FLAT_STAGE=placed``
     - FAIL, insertion 17,302.8 to 32,448.9 ps over 195,656 sinks: with no
       tree and no wires, ``clk`` drives every sink as one net
   * - ``slvt_share``
     - placed netlists
     - PASS, tile 28.2% of 169,795 cells, top 28.3% of 45,797 cells,
       whole cluster 28.2%
   * - ``floorplan_measure``
     - ``3_place.odb`` and ``4_place.odb``
     - PASS, starting utilisation 53.7% (58.7% placed), six channels of
       10.800 um, spine 40.500 um; the cluster was placed with the
       provisional tile abstract
   * - ``scan_shift tile``
     - placed tile netlist
     - PASS, 16 chains of 1,461 to 1,462 flops (23,384 in all), the eight
       odd chains inverted, 3 min 53 s
   * - ``scan_shift cluster``
     - placed netlists
     - FAIL, as it must until the top's chains are stitched: the 128 tile
       chains flush through the cluster ports at 1,461 to 1,462 flops, and
       ``scan_out[135:128]`` never repeats its input (0 scan flops in the
       top); 18 min, of which 17 to build, and 14.5 GB in Verilator
   * - ``fourstate``
     - RTL of ``eece723`` and of ``f356481``
     - PASS, no unknown control output in 968 and 966 checks; ``ID`` reads
       ``41425401``, ``POOL_FREE`` 64, every ``STATUS`` 0, about a minute

Each script was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - last line
   * - ``flat_timing``
     - placed netlists with the final stage, which needs SPEF
     - ``flat_timing: FAIL missing build/signoff/tile/parasitics/SS.spef``
   * - ``flat_timing``
     - placed netlists with the final stage and two SPEF files that
       annotate only the ``clk`` net of each level
     - ``flat_timing: FAIL 1411069 drivers have no parasitics and 1 have
       only some``
   * - ``scan_input_cone``
     - the tile's final netlist with one flop's ``D`` moved to
       ``scan_in[3]``
     - ``scan_input_cone: FAIL tile: scan_in[3] reaches 2 pins on net
       scan_in[3]``
   * - ``flat_timing``, counting only loaded drivers
     - second-pass netlists, the cluster's SPEF and a tile SPEF that holds
       one net
     - ``flat_timing: FAIL 1398592 loaded drivers lack parasitics, such as
       u_tile0/_147_/Y ...``
   * - ``clock_insertion``
     - placed netlists, which have no clock tree
     - ``clock_insertion: FAIL SS placed: insertion 17302.8 to 32448.9 ps
       (limit 595), skew 15146.1 ps (limit 100) over 195656 sinks``
   * - ``slvt_share``
     - the placed tile netlist with every RVT cell renamed to SLVT
     - ``slvt_share: FAIL SLVT share tile 79.4%, cluster 28.3%, limit 35% at
       each level``
   * - ``floorplan_measure``
     - ``4_place.odb`` with ``u_tile1`` moved 3 um east
     - ``floorplan_measure: FAIL tile starting utilisation 53.7% (final
       58.7%), channels 7.800 to 13.800 um (limit 12), spine 40.500 um
       (plan 40.5)``
   * - ``scan_shift``
     - the placed cluster, whose top chains are not stitched
     - ``scan_shift: FAIL cluster: 128 of 136 chains flushed (u_tile0 16
       chains of 1461 to 1462; ...; top 0 of 8 chains)``, after one line
       ``scan_out[128] (top) never repeats scan_in`` for each top chain
   * - tile view stage's parasitics guard (``flow/tile/views.tcl``)
     - the final tile with the extraction not read back (``read_spef`` left
       out of a scratch copy of the script)
     - ``views: 176199 drivers carry no parasitics``, exit status 1; with
       the SPEF read back the stage reads 1,054 and writes the views
   * - cluster grid stage's landing check (``flow/cluster/tile_vias.tcl``)
     - the grid with 12 of ``u_tile2``'s M6 to M7 via arrays removed
     - the stage stops on the crossings without a via array; on the whole
       grid every tile passes, 3,840 of 3,840 on VDD and 3,800 of 3,800 on
       VSS
   * - hand-off view scripts (``flow/views/manifest.py``, ``modes.py``,
       ``sdc.tcl``)
     - a wrong LEF macro, a missing source, a missing stage stamp, a bad
       GDS header, a malformed entry, an unknown mode, a mode without SDC
       files
     - each stops with its own error line and exit status 1
   * - tile abstract step (``flow/tile/abstract.tcl``)
     - the cluster's database, which has no M6 supply pin
     - ``abstract: VDD has no M6 pin``, exit status 1
   * - ``fourstate``
     - the RTL with the reset of ``run_q`` in ``abt_test_control`` taken out
     - ``fourstate: FAIL no reg_ack for address 0x000 within 200 cycles``,
       after ``mask_ready`` and ``opnd_ready`` read X from the release of
       the resets on

On the second pass's final netlists and sign-off SPEF files (the
``tile-layout`` and ``cluster-layout`` runs of ``runs/signoff-2.rst``,
given by ``TILE_NETLIST``, ``CLUSTER_NETLIST``, ``TILE_SPEF`` and
``CLUSTER_SPEF``), ``flat_timing`` in ``func`` at SS first stopped on
17,951 drivers without parasitics. They drive nothing: the clock trees'
dummy loads (``clkload*``, 1,050 in each tile), a few gates whose outputs
are left open and the unread ``scan_mode`` input. The session now counts
only drivers with loads, lets a net across a tile's edge carry only the
driver's side (none did), and fails on any other. The run then read 9,113
drivers without load, every loaded net annotated, and FAIL at setup
-305.9 ps (from the cluster's scan inputs to the tiles' chain heads, a
path that ``func`` never uses) and hold -69.2 ps (drain collector), in 18
minutes on one thread. ``func`` at FF and ``shift`` at SS and FF were not
run on the second pass.

The placed figures have no wires and, for timing, ideal clocks, so they only
show that the scripts run and where to look first. Not yet run: any script
on final netlists, SPEF or databases, ``shift`` at FF, and the flat timing
and insertion with extracted parasitics and a built clock tree.

Input cases of the scripts
--------------------------

``make check-tool-cases`` runs the Python scripts of ``tools/`` and the
flat timing script on small inputs in ``tests/cases/``, one folder for
each script. It is part of ``make test``, takes about a minute on one CPU
and reads nothing from ``build/``. Each case gives one script its input files and must end with
the expected exit status and print the expected part of a message. A bad
input must end with a non-zero status, and a good input, where a script has
one, with status 0, so that you see the script both pass and fail. A Python
traceback is a failure like any other, and such a case matches the name of
the exception. Every input was written for this project, so there is no
``tests/fixtures/`` folder.

``tests/run_cases.sh`` prints one line for each case and ends with
``run_cases: PASS``. Outputs go to a scratch folder that is removed at the
end, and KLayout runs with its ``HOME`` there. The runner itself fails
when ``python3``, ``klayout``, ``yosys``, ``iverilog``, ``vvp``,
``verilator`` or ``sta`` is not installed, when ``FLOW_HOME`` is not set, when a script or a case folder is missing,
when a case folder is empty or belongs to no script, when a file in
``tests/cases/`` is read by no case, and when a case runs for more than 60
seconds.

The cases of ``fourstate`` and ``scan_shift`` stop before the simulation.
``no_tools`` runs them with an empty ``PATH``, and ``timeout`` gives
``--timeout 0``, which stops their first ``yosys`` call. The scan cases set
``FLOW_HOME`` to a scratch kit of 15 empty Liberty files, so they do not
need the ASAP7 kit.

The ``flat_timing`` cases link a small ``abt_cluster`` of eight
one-register tiles and one register of the top, with the kit's SS Liberty
from ``FLOW_HOME`` and hand-written SPEF of both levels. The tiles'
registers sit behind two clock buffers, so their clock arrives later than
the top register's, and the mean over all nine registers (137.4 ps) lies
far from the top's (53.3 ps).

.. list-table::
   :header-rows: 1

   * - script
     - case
     - input
     - expected outcome
   * - ``clock_regions``
     - ``layout``
     - three registers under two taps, one of them behind a
       clock gate, and their arrivals
     - exit 0, ``clk_top_tap_0 2 registers``
   * - ``clock_regions``
     - ``no_nets``
     - a DEF without its ``NETS`` section
     - exit 1, ``no nets in``
   * - ``clock_regions``
     - ``truncated``
     - a DEF cut inside ``NETS``, which loses one tap
     - exit 1, ``ends inside its NETS section``
   * - ``clock_regions``
     - ``no_end_nets``
     - a DEF that ends after its last net, without ``END NETS`` and
       ``END DESIGN``
     - exit 1, ``ends inside its NETS section``
   * - ``clock_regions``
     - ``cut_table``
     - a timing table cut after its first ``sink`` row
     - exit 1, ``registers under the taps have no arrival``
   * - ``clock_regions``
     - ``no_tap``
     - a register whose clock net has no driver
     - exit 1, ``registers reach no tap``
   * - ``clock_regions``
     - ``no_sinks``
     - a timing table without ``sink`` rows
     - exit 1, ``no sink of clk``
   * - ``clock_regions``
     - ``bad_arrival``
     - an arrival that reads ``late``
     - traceback, ``ValueError``
   * - ``clock_regions``
     - ``short_row``
     - a ``sink`` row without its arrival
     - traceback, ``IndexError``
   * - ``clock_regions``
     - ``missing``
     - a timing table that does not exist
     - traceback, ``FileNotFoundError``
   * - ``ir_map``
     - ``voltage``
     - instance voltages of 15 M1 nodes and one M2 node, with
       ``--supply 0.63 --layer M1``
     - exit 0, ``ir_map: wrote``
   * - ``ir_map``
     - ``no_supply``
     - the same voltages without ``--supply``
     - exit 1, ``so --supply is needed``
   * - ``ir_map``
     - ``no_layer``
     - the same voltages with ``--layer M9``
     - exit 1, ``no points on M9``
   * - ``ir_map``
     - ``no_xy``
     - a file without the location columns
     - exit 1, ``has no x, y and drop or voltage columns``
   * - ``ir_map``
     - ``header_only``
     - the header line alone
     - exit 1, ``no points on any layer``
   * - ``ir_map``
     - ``truncated``
     - a last line cut after its X location
     - traceback, ``TypeError``
   * - ``ir_map``
     - ``bad_value``
     - a voltage that reads ``-``
     - traceback, ``ValueError``
   * - ``ir_map``
     - ``nan_voltage``
     - a voltage that reads ``nan``
     - traceback, ``ValueError`` on NaN
   * - ``ir_map``
     - ``missing``
     - a voltage file that does not exist
     - traceback, ``FileNotFoundError``
   * - ``bumps``
     - ``straps``
     - a 100 um die with two groups of four M9 straps, which
       gives 2 x 2 bumps
     - exit 0, ``bumps: wrote``
   * - ``bumps``
     - ``no_die``
     - no ``die`` line
     - exit 1, ``has no die line``
   * - ``bumps``
     - ``no_vss``
     - no VSS strap
     - exit 1, ``has no VSS straps``
   * - ``bumps``
     - ``one_strap``
     - a VDD pad over a single whole VDD strap
     - exit 1, ``covers 1 whole VDD straps``
   * - ``bumps``
     - ``truncated``
     - a last line cut after ``y_min``
     - traceback, ``TypeError``
   * - ``bumps``
     - ``missing``
     - a strap file that does not exist
     - traceback, ``FileNotFoundError``
   * - ``slvt_share``
     - ``tile``
     - a tile of ten standard cells (three SLVT), a macro and
       three physical cells, and a top of four cells and eight tiles
     - exit 0, ``PASS SLVT share tile 30.0%, cluster 25.0%``
   * - ``slvt_share``
     - ``over_limit``
     - four SLVT cells of ten in the tile
     - exit 1, ``FAIL SLVT share tile 40.0%``
   * - ``slvt_share``
     - ``unknown_cell``
     - a cell that is not in the kit
     - exit 1, ``is neither an ASAP7 standard cell nor a known macro``
   * - ``slvt_share``
     - ``unparsed``
     - an ``always`` statement in the tile
     - exit 1, ``is not understood``
   * - ``slvt_share``
     - ``truncated``
     - a tile netlist cut before ``endmodule``
     - exit 1, ``has no module abt_tile``
   * - ``slvt_share``
     - ``seven_tiles``
     - a top with seven tiles
     - exit 1, ``holds 7 abt_tile instances, not 8``
   * - ``slvt_share``
     - ``missing``
     - a top netlist that does not exist
     - exit 1, ``cannot read``
   * - ``scan_input_cone``
     - ``tile``
     - a tile with 16 chain heads, four of them behind a buffer,
       and a top with eight tiles and eight chain heads
     - exit 0, ``scan_input_cone: PASS``
   * - ``scan_input_cone``
     - ``second_load``
     - ``scan_in[3]`` also drives a flop's ``D``
     - exit 1, ``scan_in[3] reaches 2 pins``
   * - ``scan_input_cone``
     - ``wrong_end``
     - ``scan_in[5]`` ends on the ``D`` of a flop without
       scan
     - exit 1, ``scan_in[5] ends on DFFHQNx1``
   * - ``scan_input_cone``
     - ``open_input``
     - ``scan_in[15]`` left unconnected
     - exit 1, ``tile: found scan_in bits``
   * - ``scan_input_cone``
     - ``truncated``
     - a tile netlist cut before ``endmodule``
     - exit 1, ``no module abt_tile``
   * - ``scan_input_cone``
     - ``seven_tiles``
     - a top with seven tiles
     - exit 1, ``cluster: found scan_in bits``
   * - ``scan_input_cone``
     - ``missing``
     - a top netlist that does not exist
     - exit 1, ``cannot read``
   * - ``scan_input_cone``
     - ``assign_load``
     - an ``assign`` that joins ``scan_in[3]`` to the ``D`` pin of the
       chain 2 head
     - exit 1, ``among them assign scan_tap = scan_in[3]``
   * - ``fourstate``
     - ``no_tools``
     - an empty ``PATH``
     - exit 1, ``yosys is not installed``
   * - ``fourstate``
     - ``no_top``
     - an RTL list without ``top``
     - exit 1, ``cannot read the RTL list``
   * - ``fourstate``
     - ``truncated``
     - an RTL list cut inside its file list
     - exit 1, ``cannot read the RTL list``
   * - ``fourstate``
     - ``missing_source``
     - an RTL list that names a file that does not
       exist
     - exit 1, ``missing rtl/abt_reset_filter.sv``
   * - ``fourstate``
     - ``two_modules``
     - a cell model file that holds two modules
     - exit 1, ``holds 2 modules, expected one``
   * - ``fourstate``
     - ``no_models``
     - a model pattern that matches no file
     - exit 1, ``no cell models match``
   * - ``fourstate``
     - ``timeout``
     - the project's RTL with ``--timeout 0``
     - exit 1, ``yosys did not finish in 0 s``
   * - ``scan_shift``
     - ``no_tools``
     - an empty ``PATH``
     - exit 1, ``yosys is not installed``
   * - ``scan_shift``
     - ``no_flow_home``
     - ``FLOW_HOME`` not set
     - exit 1, ``FLOW_HOME is not set``
   * - ``scan_shift``
     - ``missing``
     - a tile netlist that does not exist
     - exit 1, ``missing``
   * - ``scan_shift``
     - ``missing_cluster``
     - the cluster level with a top netlist that does
       not exist
     - exit 1, ``missing``
   * - ``scan_shift``
     - ``no_sram_models``
     - an SRAM model pattern that matches no file
     - exit 1, ``no SRAM models match``
   * - ``scan_shift``
     - ``truncated``
     - a tile netlist cut before ``endmodule``
     - exit 1, ``has no module abt_tile``
   * - ``scan_shift``
     - ``no_liberty``
     - a ``FLOW_HOME`` without Liberty files
     - exit 1, ``found 0 Liberty files of AO LVT at SS``
   * - ``scan_shift``
     - ``timeout``
     - a three-flop tile with ``--timeout 0``
     - exit 1, ``yosys did not finish in 0 s``
   * - ``gds_image``
     - ``metal``
     - a GDS in KLayout's text form with the boundary, M1, M2
       and M6
     - exit 0, ``gds_image: wrote``
   * - ``gds_image``
     - ``no_metal``
     - shapes on layers 1 and 2 only
     - exit 1, ``no metal layer of the ASAP7 map``
   * - ``gds_image``
     - ``truncated``
     - a GDS cut inside a shape
     - exit 1, ``Unexpected end of file``
   * - ``gds_image``
     - ``unknown_layer``
     - ``layers=M10``
     - exit 1, ``no layer named M10``
   * - ``gds_image``
     - ``absent_layer``
     - ``layers=M9`` on a GDS without M9
     - exit 1, ``no metal layer of the ASAP7 map``
   * - ``gds_image``
     - ``boundary_only``
     - a GDS with the boundary and no metal layer
     - exit 1, ``no shape on any metal layer drawn``
   * - ``flat_timing``
     - ``references``
     - the small cluster in ``shift`` at SS with its SPEF, and an SDC with
       two ``at_mean_arrival`` references and 60 ps of input hold budget
     - exit 0, both references on ``t/CLK`` at 53.3 ps, the top's mean,
       against 137.4 ps over all nine registers
   * - ``flat_timing``
     - ``hold_miss``
     - the same with no input hold budget
     - exit 1, ``FAIL shift SS final: ... hold WNS -38.6 ps``
   * - ``flat_timing``
     - ``one_reference``
     - an SDC with one ``at_mean_arrival`` call
     - exit 1, ``expected two at_mean_arrival references``
   * - ``flat_timing``
     - ``no_top_register``
     - a cluster whose only registers are inside the tiles
     - exit 1, ``no register of the top has an arrival of clk``
   * - ``flat_timing``
     - ``missing``
     - a tile SPEF that does not exist
     - exit 1, ``missing``
   * - ``flat_timing``
     - ``no_flow_home``
     - ``FLOW_HOME`` unset
     - exit 1, ``FLOW_HOME is not set``
   * - ``flat_timing``
     - ``placed``
     - the small cluster with ``FLAT_STAGE=placed``, ideal clocks and no
       SPEF
     - exit 0, ``flat_timing: PASS shift SS placed``

Known misses
~~~~~~~~~~~~

No known miss remains. ``clock_regions``, ``scan_input_cone`` and
``gds_image`` each passed bad inputs before and now fail on them:
``clock_regions`` on a DEF without ``END NETS`` and on a timing table cut
short, ``scan_input_cone`` on ``assign_load`` and ``gds_image`` on
``boundary_only``. A bad input that a script is found to pass can be added
with the outcome ``miss``. The runner prints it as ``MISS`` and does not
fail on it, and once the script fails on that input, the runner fails until
you move the case to the failing cases.

Scripts without cases
~~~~~~~~~~~~~~~~~~~~~

These scripts, and these parts of the covered ones, have no case in
``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - script
     - reason
   * - ``tools/clock_insertion.tcl``, and the parasitic annotation check
       of ``tools/flat_session.tcl`` on nets across a tile's edge
     - They need the final netlists and SPEF of both levels. Their runs on
       bad inputs are listed under *Runs of the scripts*.
   * - ``tools/floorplan_measure.tcl``
     - It needs OpenROAD and the final databases of both levels. Its run on
       a bad input is listed under *Runs of the scripts*.
   * - ``tools/check_floorplan.tcl``
     - It needs OpenROAD and the placed tile database, and runs in
       ``ci-flow``.
   * - ``tools/ir_solve.tcl``
     - It is a solve step in OpenROAD on a grid database rather than a
       check.
   * - ``tools/exp2_table.py``
     - It reads no input and writes ``rtl/abt_exp2_table.sv``. Its one
       stop, an entry within 0.004 of a rounding tie, cannot be reached
       without changing the table's formula.
   * - ``tools/fourstate.py``, passing run
     - The simulation of the whole RTL takes about a minute. You run it
       with ``make check-fourstate``.
   * - ``tools/scan_shift.py``, build and shift
     - A passing run needs the kit's Liberty and a Verilator build of a
       netlist, which takes minutes. No case reaches the reading of the
       trace or the judgement of the chains.
   * - ``tools/bumps.py --toml``
     - No case rewrites a sign-off configuration.
