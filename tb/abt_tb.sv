// Cluster testbench

module abt_tb;

  import abt_ref_pkg::*;
  import abt_tb_pkg::*;

  // Top registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_PASSES = 12'h008;
  localparam bit [11:0] REG_POOL_FREE = 12'h00C;
  localparam bit [11:0] REG_SCRATCH = 12'h010;
  localparam bit [11:0] REG_DISPATCH = 12'h014;

  // Tile register offsets
  localparam bit [7:0] TILE_CONFIG = 8'h00;
  localparam bit [7:0] TILE_STATUS = 8'h04;
  localparam bit [7:0] TILE_CONTROL = 8'h08;
  localparam bit [7:0] TILE_PAIRS = 8'h0C;
  localparam bit [7:0] TILE_BUSY_CYCLES = 8'h10;
  localparam bit [7:0] TILE_MEM_ADDR = 8'h14;
  localparam bit [7:0] TILE_MEM_DATA = 8'h18;
  localparam bit [7:0] TILE_TEST_FAIL = 8'h1C;
  localparam bit [7:0] TILE_CYCLES = 8'h20;
  localparam bit [7:0] TILE_FIRST_RETIRE = 8'h24;
  localparam bit [7:0] TILE_LAST_RETIRE = 8'h28;

  localparam bit [31:0] ID_VALUE = 32'h4142_5401;
  localparam int LANES = 32;
  localparam int PAIR_LANE_CYCLES = 65536;
  localparam int POOL_ENTRIES = 64;
  localparam int STREAM_OPEN_CYCLES = 16;
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_REG = 8;
  localparam int PORT_RESET_CLK = 32;
  localparam int PORT_RESET_REG = 8;
  localparam int DISPATCH_LIMIT = 6;
  localparam int DIAGONAL_BOUND = 2176;
  localparam int SHADOW_SLACK = 3;
  localparam int QUIET_TILES[5] = '{2, 3, 4, 6, 7};
  localparam int QUERY_BEATS = 69;
  localparam int STOP_SETTLE = 64;
  localparam int IDLE_LIMIT = 5000;

  // ---------------------------------------------------------------------
  // Ports and clocks

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mask_valid = 1'b0;
  logic         mask_ready;
  logic [63:0]  mask_data = '0;
  logic         mask_last = 1'b0;
  logic         opnd_valid = 1'b0;
  logic         opnd_ready;
  logic [255:0] opnd_data = '0;
  logic         opnd_last = 1'b0;
  logic         drain_valid;
  logic         drain_ready = 1'b0;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [135:0] scan_in = '0;
  logic [135:0] scan_out;

  abt_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mask_valid  (mask_valid),
    .mask_ready  (mask_ready),
    .mask_data   (mask_data),
    .mask_last   (mask_last),
    .opnd_valid  (opnd_valid),
    .opnd_ready  (opnd_ready),
    .opnd_data   (opnd_data),
    .opnd_last   (opnd_last),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.066666;
  real reg_period = 4.0;
  longint cycle = 0;
  longint reset_release_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts at a phase taken from the seed, so runs see different alignments.
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(real'((phase_seed * 1237) % 4000) / 1000.0 + 0.013);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  realtime clk_edge_time = 0.0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(clk) clk_edge_time = $realtime;
  always @(posedge rst_n) reset_release_cycle = cycle;

  // ---------------------------------------------------------------------
  // Reporting

  int errors = 0;
  int show_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= show_limit) $display("[%0.1f ns] MISMATCH %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (mask_queue.size() != 0 || opnd_queue.size() != 0) fail("stimulus left unsent at the end of the run");
    if (drain_passes.size() != 0) fail($sformatf("%0d passes left undrained at the end of the run", drain_passes.size()));
    note($sformatf("%0d cycles, %0d mismatches", cycle, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask


  // ---------------------------------------------------------------------
  // Mask and operand senders

  mask_beat_t mask_queue[$];
  opnd_beat_t opnd_queue[$];
  int mask_stall_percent = 0;
  int opnd_stall_percent = 0;
  longint mask_taken = 0;
  longint opnd_taken = 0;

  // The senders are reset with the core and drop what they held.
  always @(negedge rst_n) begin
    mask_queue.delete();
    opnd_queue.delete();
    mask_valid <= 1'b0;
    opnd_valid <= 1'b0;
  end

  always @(posedge clk) begin
    bit holding;
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      holding = mask_valid;
      if (mask_valid && mask_ready) begin
        mask_taken++;
        mask_valid <= 1'b0;
        holding = 0;
      end
      if (!holding && mask_queue.size() != 0) begin
        if (mask_queue[0].gap > 0) mask_queue[0].gap--;
        else if (mask_queue[0].gap < 0) begin
        end else if ($urandom_range(99) >= mask_stall_percent) begin
          mask_data <= mask_queue[0].data;
          mask_last <= mask_queue[0].last;
          mask_valid <= 1'b1;
          void'(mask_queue.pop_front());
        end
      end
    end
  end

  always @(posedge clk) begin
    bit holding;
    if (!rst_n) begin
      opnd_valid <= 1'b0;
    end else begin
      holding = opnd_valid;
      if (opnd_valid && opnd_ready) begin
        opnd_taken++;
        opnd_valid <= 1'b0;
        holding = 0;
      end
      if (!holding && opnd_queue.size() != 0) begin
        if (opnd_queue[0].gap > 0) opnd_queue[0].gap--;
        else if (opnd_queue[0].gap < 0) begin
        end else if ($urandom_range(99) >= opnd_stall_percent) begin
          opnd_data <= opnd_queue[0].data;
          opnd_last <= opnd_queue[0].last;
          opnd_valid <= 1'b1;
          void'(opnd_queue.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Drain receiver and scoreboard

  cluster_model model = new();
  pass_record open_passes[$];
  pass_record drain_passes[$];
  int drain_ready_percent = 100;
  int drain_beat = 0;
  int passes_sent = 0;
  int passes_drained = 0;
  longint drain_start_cycle = 0;
  longint drain_end_cycle = 0;

  always @(negedge rst_n) begin
    drain_ready <= 1'b0;
    drain_beat = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (drain_valid && drain_ready) check_drain_beat();
      drain_ready <= ($urandom_range(99) < drain_ready_percent);
    end
  end

  function automatic void check_drain_beat();
    pass_record pass;
    int shown = 0;

    if (drain_passes.size() == 0) begin
      fail("drain beat with no pass ended");
      return;
    end
    pass = drain_passes[0];
    if (drain_beat == 0) begin
      model.finish_pass(pass);
      drain_start_cycle = cycle;
    end

    // compare the eight words, allowing for register writes during the pass
    for (int word = 0; word < 8; word++) begin
      int index = drain_word_index(drain_beat, word);
      bit [31:0] got = drain_data[32 * word +: 32];
      if (got !== pass.drain[index]) begin
        bit [31:0] choices[$];
        bit found = 0;
        model.drain_choices(pass, index, choices);
        foreach (choices[i]) if (choices[i] == got) found = 1;
        if (!found && shown < 2) begin
          shown++;
          fail($sformatf("drain pass %0d beat %0d word %0d (key block %0d %s row %0d column %0d): got %08h, expected %08h",
                         passes_drained, drain_beat, word, index / (2 * ROWS * COLUMNS),
                         ((index / (ROWS * COLUMNS)) % 2) ? "dK" : "dV", (index / COLUMNS) % ROWS,
                         index % COLUMNS, got, pass.drain[index]));
        end else if (!found) begin
          errors++;
        end
      end
    end

    if (drain_last !== (drain_beat == DRAIN_BEATS - 1))
      fail($sformatf("drain_last is %b on beat %0d", drain_last, drain_beat));
    drain_beat++;
    if (drain_beat == DRAIN_BEATS) begin
      drain_beat = 0;
      drain_end_cycle = cycle;
      void'(drain_passes.pop_front());
      foreach (open_passes[i]) begin
        if (open_passes[i] == pass) begin
          open_passes.delete(i);
          break;
        end
      end
      passes_drained++;
      note($sformatf("drain of pass %0d checked, 4096 beats in %0d cycles", passes_drained, cycle - drain_start_cycle));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Port monitors

  bit drain_holding = 0;
  logic [255:0] drain_held_data;
  logic drain_held_last;
  int open_wait = -1;
  bit mask_opened = 0;
  bit opnd_opened = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      // judge nothing before the first reset has reached the ports
      if (cycle > 4 && (mask_ready || opnd_ready)) fail("a stream ready is high in a core reset");
      if (cycle > 4 && drain_valid) fail("drain_valid is high in a core reset");
      drain_holding = 0;
      open_wait = 0;
      mask_opened = 0;
      opnd_opened = 0;
    end else begin
      // a drain beat stays until it is taken
      if (drain_holding && (!drain_valid || drain_data !== drain_held_data || drain_last !== drain_held_last))
        fail("drain beat changed before it was taken");
      drain_holding = drain_valid && !drain_ready;
      drain_held_data = drain_data;
      drain_held_last = drain_last;

      // both streams open within 16 cycles of the reset
      if (open_wait >= 0) begin
        open_wait++;
        mask_opened |= mask_ready;
        opnd_opened |= opnd_ready;
        if (mask_opened && opnd_opened) open_wait = -1;
        else if (open_wait > STREAM_OPEN_CYCLES + 1) begin
          fail($sformatf("streams still closed %0d cycles after rst_n rose (mask %b, operand %b)",
                         STREAM_OPEN_CYCLES, mask_opened, opnd_opened));
          open_wait = -1;
        end
      end
    end
  end

  bit ack_holding = 0;
  logic [31:0] ack_data;
  int ack_rises = 0;

  int ack_rises_in_reset = 0;
  int cases_run = 0;
  int cases_passed = 0;
  int writes_performed = 0;
  int guards_changed = 0;
  int addresses_lost = 0;
  int reads_right = 0;
  int strict_reads = 0;
  int early_reads = 0;
  int update_writes = 0;
  int early_writes = 0;

  realtime core_reset_time = 0.0;

  realtime request_rise_time = 0.0;
  realtime ack_rise_time = 0.0;
  realtime core_release_time = 0.0;

  always @(posedge reg_req) request_rise_time = $realtime;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
    if (!rst_n) ack_rises_in_reset++;
  end

  always @(negedge rst_n) core_reset_time = $realtime;
  always @(posedge rst_n) core_release_time = $realtime;

  // streams of a stopped cluster
  bit watch_stop = 0;
  int stop_ready_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) watch_stop = 0;
    else if (watch_stop && (mask_ready || opnd_ready)) stop_ready_cycles++;
  end

  // A reset that is low from time zero acts on the register port only at
  // the first reg_clk edge, so reg_ack is judged from the edge after it.
  bit reg_reset_acted = 0;

  always @(negedge reg_rst_n) reg_reset_acted = 1;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_acted && cycle > 4 && reg_ack) fail("reg_ack is high in a register-port reset");
      reg_reset_acted = 1;
      ack_holding = 0;
    end else begin
      if (ack_holding && reg_ack && reg_rdata !== ack_data) fail("reg_rdata changed while reg_ack was high");
      ack_holding = reg_ack;
      ack_data = reg_rdata;
    end
  end

  // ---------------------------------------------------------------------
  // Register port

  int register_timeout = 3000;

  always @(negedge reg_rst_n) reg_req <= 1'b0;

  // ---------------------------------------------------------------------
  // Bench procedures

  // The procedures live in a class because Verilator copies a module task into every caller,
  // which made the bench take half an hour to compile.
  class bench;

    // Stop a run that waits for something that never comes
    task automatic give_up(string what);
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    endtask

    function automatic void send_mask(mask_beats_t beats);
      foreach (beats[i]) mask_queue.push_back(beats[i]);
    endfunction

    function automatic void send_opnd(opnd_beats_t beats);
      foreach (beats[i]) opnd_queue.push_back(beats[i]);
    endfunction

    // Beats of the operand stream queued so far, taken or not
    function automatic longint opnd_position();
      return opnd_taken + opnd_queue.size() + (opnd_valid ? 1 : 0);
    endfunction

    // Place in the operand queue of a beat counted from the start of the stream
    function automatic int opnd_index(longint position);
      return int'(position - opnd_taken - (opnd_valid ? 1 : 0));
    endfunction

    // Hold the operand stream at a queued beat until release_opnd
    function automatic void hold_opnd(longint position);
      opnd_queue[opnd_index(position)].gap = -1;
    endfunction

    function automatic void release_opnd(string what);
      if (opnd_queue.size() == 0 || opnd_queue[0].gap >= 0) fail($sformatf("bench error: %s is not held at the front", what));
      else opnd_queue[0].gap = 0;
    endfunction

    // Wait until the cluster has taken every queued mask beat
    task automatic wait_mask_taken(string what, int limit_cycles);
      longint start = cycle;
      while (mask_queue.size() != 0 || mask_valid) begin
        @(posedge clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%0d mask beats of %s still not taken after %0d cycles", mask_queue.size() + mask_valid, what,
                         limit_cycles));
          return;
        end
      end
    endtask

    // One four-phase access; returns 0 when a register-port reset cut it
    task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] result, output bit completed);
      int waited = 0;
      completed = 0;
      result = '0;

      // wait for an idle bridge
      @(posedge reg_clk);
      while (!reg_rst_n || reg_ack) begin
        @(posedge reg_clk);
        if (++waited > register_timeout) give_up("reg_ack to fall before an access");
      end

      reg_we <= write;
      reg_addr <= address;
      reg_wdata <= data;
      reg_req <= 1'b1;
      waited = 0;
      do begin
        @(posedge reg_clk);
        if (!reg_rst_n) return;
        if (++waited > register_timeout) give_up($sformatf("reg_ack of an access to %03h", address));
      end while (!reg_ack);
      result = reg_rdata;

      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        if (!reg_rst_n) return;
        if (++waited > register_timeout) give_up($sformatf("reg_ack to fall after an access to %03h", address));
      end while (reg_ack);
      completed = 1;
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
      bit completed;
      reg_access(1'b0, address, 32'd0, value, completed);
      if (!completed) fail($sformatf("read of %03h cut by a register-port reset", address));
    endtask

    task automatic reg_write(bit [11:0] address, bit [31:0] value);
      bit [31:0] ignored;
      bit completed;
      reg_access(1'b1, address, value, ignored, completed);
      if (!completed) fail($sformatf("write of %03h cut by a register-port reset", address));
    endtask

    task automatic read_expect(string name, bit [11:0] address, bit [31:0] want, bit [31:0] mask = '1);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (want & mask))
        fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, value, want, mask));
    endtask

    function automatic bit [11:0] tile_reg(int tile, bit [7:0] offset);
      return 12'h800 + 12'(tile) * 12'h100 + 12'(offset);
    endfunction

    task automatic tile_read(int tile, bit [7:0] offset, output bit [31:0] value);
      reg_read(tile_reg(tile, offset), value);
    endtask

    // Top STATUS when no pass is in progress and no error happened
    function automatic bit [31:0] idle_status();
      return {27'd0, passes_drained[0], 4'd0};
    endfunction

    // Registers of a quiet cluster, and the counters of some tiles
    task automatic check_idle(int tiles[$]);
      read_expect("ID", REG_ID, ID_VALUE);
      read_expect("STATUS", REG_STATUS, idle_status());
      read_expect("PASSES", REG_PASSES, passes_drained);
      read_expect("POOL_FREE", REG_POOL_FREE, POOL_ENTRIES);
      foreach (tiles[i]) check_tile(tiles[i], 1);
    endtask

    // Tile counters against the pairs that the model has seen drained
    task automatic check_tile(int tile, bit idle);
      bit [31:0] config_value;
      bit [31:0] status;
      bit [31:0] pairs;
      bit [31:0] busy_cycles;
      bit [31:0] first_retire;
      bit [31:0] last_retire;
      bit [31:0] cycles;
      longint pair_cycles;
      string name = $sformatf("tile %0d", tile);

      tile_read(tile, TILE_CONFIG, config_value);
      if (config_value[10:0] !== 11'(LANES)) fail($sformatf("%s CONFIG reads %08h, expected %0d lanes", name, config_value, LANES));
      pair_cycles = PAIR_LANE_CYCLES / LANES;

      tile_read(tile, TILE_STATUS, status);
      if (idle && status[6:0] !== 7'b0001000 && status[6:0] !== 7'b0000000)
        fail($sformatf("%s STATUS reads %08h when idle", name, status));
      if (status[6]) fail($sformatf("%s STATUS shows a broadcast error", name));

      tile_read(tile, TILE_PAIRS, pairs);
      if (idle && pairs != model.tile_pairs[tile])
        fail($sformatf("%s PAIRS reads %0d, expected %0d", name, pairs, model.tile_pairs[tile]));

      tile_read(tile, TILE_BUSY_CYCLES, busy_cycles);
      tile_read(tile, TILE_FIRST_RETIRE, first_retire);
      tile_read(tile, TILE_LAST_RETIRE, last_retire);
      tile_read(tile, TILE_CYCLES, cycles);
      if (busy_cycles < pairs * pair_cycles)
        fail($sformatf("%s BUSY_CYCLES %0d is below %0d pairs of %0d cycles", name, busy_cycles, pairs, pair_cycles));
      if (cycles < busy_cycles || cycles > cycle - reset_release_cycle || cycles + 400 < cycle - reset_release_cycle)
        fail($sformatf("%s CYCLES %0d against %0d cycles since the reset and BUSY_CYCLES %0d", name, cycles,
                       cycle - reset_release_cycle, busy_cycles));
      if (pairs >= 1 && (last_retire < first_retire || last_retire > cycles))
        fail($sformatf("%s FIRST_RETIRE %0d, LAST_RETIRE %0d, CYCLES %0d", name, first_retire, last_retire, cycles));
      if (pairs >= 2 && last_retire - first_retire < (pairs - 1) * pair_cycles)
        fail($sformatf("%s retired %0d pairs in %0d cycles", name, pairs, last_retire - first_retire));
    endtask

    // Write and read back SCRATCH
    task automatic scratch_check();
      bit [31:0] value = $urandom();
      reg_write(REG_SCRATCH, value);
      read_expect("SCRATCH", REG_SCRATCH, value);
    endtask

    // ---------------------------------------------------------------------
    // Passes

    function automatic pass_record begin_pass();
      pass_record pass = model.new_pass(passes_sent[0]);
      passes_sent++;
      open_passes.push_back(pass);
      return pass;
    endfunction

    function automatic void load_keys(pass_record pass, int tiles[$], value_style_t style);
      foreach (tiles[i]) begin
        key_block_t even = stimulus::random_key(style);
        key_block_t odd = stimulus::random_key(style);
        model.load_keys(tiles[i], even, odd);
        send_opnd(stimulus::key_load(tiles[i], pass.pass_bit, even, odd));
      end
    endfunction

    function automatic bit [15:0] known_keys();
      bit [15:0] known;
      foreach (known[j]) known[j] = model.key_known[j];
      return known;
    endfunction

    // Build one query block, its list and its packet; returns the block for directed changes
    function automatic query_block_t make_query(pass_record pass, int index, index_list_t indices, value_style_t style);
      query_block_t query = stimulus::random_query(index, stimulus::active_set(indices), style, model.keys, known_keys());
      if (!model.add_query(pass, query)) fail($sformatf("bench error: query %0d names a key block that is not loaded", index));
      return query;
    endfunction

    function automatic void send_query(pass_record pass, int index, index_list_t indices, value_style_t style,
                                       int list_gap = 0, int last_beat_gap = 0);
      query_block_t query = make_query(pass, index, indices, style);
      mask_beats_t list = stimulus::mask_list(index, pass.pass_bit, indices);
      list[0].gap = list_gap;
      if (last_beat_gap != 0) list[list.size() - 1].gap = last_beat_gap;
      send_mask(list);
      send_opnd(stimulus::query_packet(query, pass.pass_bit));
    endfunction

    function automatic void end_pass(pass_record pass, int gap = 0);
      mask_beats_t beats = stimulus::end_of_pass(pass.pass_bit);
      beats[0].gap = gap;
      send_mask(beats);
      drain_passes.push_back(pass);
    endfunction

    task automatic wait_drained(int count, int limit_cycles);
      longint start = cycle;
      while (passes_drained < count) begin
        @(posedge clk);
        if (cycle - start > limit_cycles) give_up($sformatf("the drain of pass %0d", count));
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Wait until a tile has retired a number of pairs since the core reset
    task automatic wait_pairs(int tile, int count, int limit_cycles);
      bit [31:0] pairs;
      longint start = cycle;
      do begin
        tile_read(tile, TILE_PAIRS, pairs);
        if (cycle - start > limit_cycles) give_up($sformatf("tile %0d to retire %0d pairs", tile, count));
      end while (pairs < count);
    endtask

    // Indices 0 to 15 in random order
    function automatic index_list_t all_key_blocks();
      index_list_t indices;
      for (int j = 0; j < KEY_BLOCKS; j++) indices.push_back(j);
      indices.shuffle();
      return indices;
    endfunction

    function automatic index_list_t tile_list(int first, int count);
      index_list_t tiles;
      for (int t = first; t < first + count; t++) tiles.push_back(t);
      return tiles;
    endfunction

    // ---------------------------------------------------------------------
    // Resets

    // A core reset ends every pass in flight: their banks and all scales are unknown after it.
    function automatic void forget_open_passes();
      foreach (open_passes[i]) begin
        for (int j = 0; j < KEY_BLOCKS; j++)
          if (open_passes[i].touched[j] && !open_passes[i].finished) model.forget_tile(j / 2, 0);
      end
      open_passes.delete();
      drain_passes.delete();
      model.core_reset();
      passes_sent = 0;
      passes_drained = 0;
    endfunction

    // Assert resets at a point between clock edges, hold them for the given cycles of both clocks
    task automatic pulse_resets(bit core, bit port, int clk_cycles, int reg_cycles, bit jitter = 1);
      real low_time = clk_cycles * clk_period;
      if (reg_cycles * reg_period > low_time) low_time = reg_cycles * reg_period;
      if (jitter) #(real'($urandom_range(300, 100)) / 1000.0);

      // An assertion on a clock edge would race the monitors, so move it off the edge.
      if ($realtime - clk_edge_time < 0.05 || $realtime - clk_edge_time > clk_period / 2.0 - 0.05) #0.1;
      if (core) begin
        rst_n = 1'b0;
        forget_open_passes();
      end
      if (port) reg_rst_n = 1'b0;
      #(low_time + 0.002);
      if (core) rst_n = 1'b1;
      if (port) reg_rst_n = 1'b1;
    endtask

    // ---------------------------------------------------------------------
    // Runs

    // Power virus: dense mask, sign-alternating operands, every tile busy
    task automatic run_workload();
      pass_record pass;
      bit [31:0] config_value;
      bit [31:0] pairs;
      bit [31:0] first_retire;
      bit [31:0] last_retire;
      longint span;

      pass = begin_pass();
      load_keys(pass, tile_list(0, TILES), VALUES_VIRUS);
      for (int q = 0; q < 2; q++) send_query(pass, 5 + 7 * q, all_key_blocks(), VALUES_VIRUS);
      end_pass(pass);
      note("dense pass sent: 8 key loads, 2 query blocks on all 16 key blocks");

      // read the rate while the drain runs, so the run stays short
      wait (drain_beat > 0 || passes_drained > 0);
      tile_read(0, TILE_CONFIG, config_value);
      tile_read(0, TILE_PAIRS, pairs);
      tile_read(0, TILE_FIRST_RETIRE, first_retire);
      tile_read(0, TILE_LAST_RETIRE, last_retire);
      if (pairs != 4) fail($sformatf("tile 0 PAIRS reads %0d, expected 4", pairs));
      if (config_value[7:0] != LANES) fail($sformatf("tile 0 CONFIG reads %08h", config_value));
      span = last_retire - first_retire;
      if (pairs > 1 && span % (pairs - 1) == 0) $display("FIGURE pair_cycles %0d", span / (pairs - 1));
      else if (pairs > 1) $display("FIGURE pair_cycles %0.2f", real'(span) / real'(pairs - 1));
      $display("FIGURE lanes %0d", config_value[7:0]);
      note($sformatf("tile 0 retired %0d pairs, %0d cycles from the first to the last", pairs, span));
      report_all_busy();

      wait_drained(1, 20000);
      read_expect("PASSES", REG_PASSES, 1);
      read_expect("STATUS", REG_STATUS, idle_status());
      $display("FIGURE cycles %0d", cycle);
    endtask

    // Span in which all eight tiles compute, for the power window
    task automatic report_all_busy();
      realtime from_ns = 0.0;
      realtime to_ns = 1.0e30;
      realtime pair_ns = real'(PAIR_LANE_CYCLES / LANES) * clk_period;
      int latest_tile = 0;
      int earliest_tile = 0;

      // A tile samples CYCLES at some edge between the rise of reg_req and of reg_ack. Each retirement is
      // placed at the far end of that span, so the window only ever narrows.
      for (int t = 0; t < TILES; t++) begin
        bit [31:0] first_retire;
        bit [31:0] last_retire;
        bit [31:0] now;
        realtime first_ns;
        realtime last_ns;
        realtime zero_early;
        realtime zero_late;

        tile_read(t, TILE_FIRST_RETIRE, first_retire);
        tile_read(t, TILE_LAST_RETIRE, last_retire);
        tile_read(t, TILE_CYCLES, now);
        first_ns = ack_rise_time + (real'(first_retire) - real'(now)) * clk_period;
        last_ns = request_rise_time + (real'(last_retire) - real'(now)) * clk_period;
        if (first_ns > from_ns) begin
          from_ns = first_ns;
          latest_tile = t;
        end
        if (last_ns < to_ns) begin
          to_ns = last_ns;
          earliest_tile = t;
        end

        // CYCLES starts counting after rst_n rises, well within 32 cycles of it
        zero_early = request_rise_time - real'(now) * clk_period;
        zero_late = ack_rise_time - real'(now) * clk_period;
        if (zero_late < core_release_time || zero_early > core_release_time + CORE_RESET_CLK * clk_period)
          fail($sformatf("tile %0d CYCLES counts from %0.1f to %0.1f ns, but rst_n rose at %0.1f ns", t, zero_early,
                         zero_late, core_release_time));
      end

      note($sformatf("all eight tiles compute from %0.1f ns (first retirement of tile %0d) to %0.1f ns (last retirement of tile %0d), %0.2f pair times",
                     from_ns, latest_tile, to_ns, earliest_tile, (to_ns - from_ns) / pair_ns));
      $display("FIGURE all_busy_from_ns %0.1f", from_ns);
      $display("FIGURE all_busy_to_ns %0.1f", to_ns);
      if (to_ns - from_ns < pair_ns)
        fail($sformatf("the window in which all eight tiles compute is %0.1f ns, less than one pair time of %0.1f ns",
                       to_ns - from_ns, pair_ns));
    endtask

    // Diagonal mask against the bus bound, dispatch latency, then random sparse lists
    task automatic run_sparse();
      pass_record pass;
      bit [31:0] dispatch;
      bit [31:0] pairs;
      bit [31:0] pairs_after;
      bit [31:0] first_retire;
      bit [31:0] last_retire;
      longint first_data;
      real rate;

      pass = begin_pass();
      load_keys(pass, tile_list(0, TILES), VALUES_NORMAL);
      first_data = opnd_position() + 2;
      for (int q = 0; q < 18; q++) begin
        index_list_t diagonal;
        diagonal.push_back(q % KEY_BLOCKS);
        send_query(pass, q, diagonal, VALUES_NORMAL);
      end
      for (int q = 18; q < 21; q++) begin
        index_list_t indices;
        int count = $urandom_range(4, 1);
        for (int i = 0; i < count; i++) indices.push_back($urandom_range(KEY_BLOCKS - 1, 2));
        send_query(pass, q, indices, VALUES_NORMAL);
      end
      end_pass(pass);
      note("sparse pass sent: 18 query blocks on a diagonal mask, 3 on random lists without tile 0");

      // dispatch of the first query packet, which no other packet contends with
      wait (opnd_taken >= first_data);
      reg_read(REG_DISPATCH, dispatch);
      note($sformatf("DISPATCH %0d after the first query packet, dispatch latency %0d cycles", dispatch, dispatch + 1));
      if (dispatch + 1 > DISPATCH_LIMIT || dispatch == 0)
        fail($sformatf("DISPATCH reads %0d, so the dispatch latency is over %0d", dispatch, DISPATCH_LIMIT));

      // tile 0 takes queries 0, 1, 16 and 17 of the diagonal
      wait_pairs(0, 4, 15000);
      tile_read(0, TILE_FIRST_RETIRE, first_retire);
      tile_read(0, TILE_LAST_RETIRE, last_retire);
      tile_read(0, TILE_PAIRS, pairs_after);
      if (pairs_after != 4) begin
        fail($sformatf("tile 0 retired a fifth pair before its diagonal rate could be read (%0d)", pairs_after));
      end else begin
        rate = real'(last_retire - first_retire) / 3.0;
        note($sformatf("diagonal mask: tile 0 retires a pair every %0.1f cycles, bus bound about %0d", rate, DIAGONAL_BOUND));
        if (rate > 1.1 * DIAGONAL_BOUND) fail($sformatf("diagonal rate %0.1f cycles a pair is over the bound", rate));
      end

      wait_drained(1, 30000);
      check_idle(tile_list(0, TILES));
    endtask

    // Back-pressure on every stream, with a mask list stalled behind its waiting header
    task automatic run_stalls();
      pass_record pass;
      longint header_position;
      longint taken_before;
      int held = -1;

      mask_stall_percent = 30;
      opnd_stall_percent = 30;
      drain_ready_percent = 70;
      pass = begin_pass();
      load_keys(pass, tile_list(0, 4), VALUES_NORMAL);
      for (int q = 0; q < 4; q++) begin
        index_list_t indices;
        int count = $urandom_range(9, 2);
        for (int i = 0; i < count; i++) indices.push_back($urandom_range(7));
        if (q == 3) begin
          // hold the last beat of this list until its header waits at the broadcaster
          header_position = opnd_position() + 1;
          for (int i = indices.size(); i < 10; i++) indices.push_back($urandom_range(7));
          send_query(pass, 2 * q + 1, indices, VALUES_NORMAL, 0, -1);
          held = mask_queue.size() - 1;
        end else begin
          send_query(pass, 2 * q + 1, indices, VALUES_NORMAL);
        end
      end
      end_pass(pass);
      note("pass sent with 30% gaps on both streams and drain_ready low 30% of cycles");

      // the header of query 7 is taken and waits for its list
      wait (opnd_taken >= header_position);
      taken_before = opnd_taken;
      wait_cycles(600);
      if (opnd_taken > taken_before + 2)
        fail($sformatf("%0d operand beats passed the header of an unpublished list", opnd_taken - taken_before));
      else note("query 7 header waited 600 cycles while its list was stalled before its last beat");
      if (mask_queue.size() == 0 || mask_queue[0].gap >= 0) fail("bench error: the held mask beat is not at the front");
      else mask_queue[0].gap = 0;

      wait_drained(1, 40000);
      mask_stall_percent = 0;
      opnd_stall_percent = 0;
      drain_ready_percent = 100;
      check_idle(tile_list(0, 4));
    endtask

    // Each reset alone in mid-traffic, with an access in the first cycle after it
    task automatic run_reset_traffic();
      pass_record pass;
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] result;
      bit completed;
      longint packet_start;

      scratch_check();

      // pass cut by a core reset in the middle of a packet, after a pair has retired
      pass = begin_pass();
      load_keys(pass, tile_list(0, 4), VALUES_NORMAL);
      send_query(pass, 2, '{0, 1, 3}, VALUES_NORMAL);
      send_query(pass, 4, '{0, 2, 5, 6}, VALUES_NORMAL);
      packet_start = opnd_position();
      send_query(pass, 9, '{1, 4, 7}, VALUES_NORMAL);
      opnd_queue[opnd_index(packet_start + 30)].gap = -1;
      end_pass(pass);
      wait_pairs(0, 1, 10000);
      wait (opnd_taken == packet_start + 30);
      note("core reset in the middle of a query packet, after tile 0 retired a pair");

      // Queue the next pass while the reset is low, so the senders offer it in the first cycle after.
      fork
        pulse_resets(1, 0, 40, 10);
        begin
          wait (!rst_n);
          #1;
          pass = begin_pass();
          load_keys(pass, tile_list(0, 4), VALUES_NORMAL);
        end
      join
      reg_access(1'b0, REG_SCRATCH, 32'd0, value, completed);
      if (value !== 32'd0) fail($sformatf("SCRATCH reads %08h in the first access after a core reset", value));
      read_expect("PASSES", REG_PASSES, 0);
      read_expect("STATUS", REG_STATUS, 32'd0);

      // key blocks touched before the reset must be overwritten, not added to
      send_query(pass, 1, '{0, 1, 2}, VALUES_NORMAL);
      send_query(pass, 3, '{0, 4, 6, 7}, VALUES_NORMAL);
      send_query(pass, 8, '{1, 5}, VALUES_NORMAL);
      end_pass(pass);

      // register-port reset in the middle of a write, then an access in the first cycle after it
      wait_pairs(0, 1, 10000);
      old_value = $urandom();
      new_value = ~old_value;
      reg_write(REG_SCRATCH, old_value);
      fork
        reg_access(1'b1, REG_SCRATCH, new_value, result, completed);
        begin
          wait (reg_req);
          repeat ($urandom_range(3, 1)) @(posedge reg_clk);
          note("register-port reset in the middle of a SCRATCH write");
          pulse_resets(0, 1, 8, 10);
        end
      join
      reg_access(1'b0, REG_SCRATCH, 32'd0, value, completed);
      if (!completed) fail("access in the first cycle after the register-port reset did not complete");
      if (value !== old_value && value !== new_value)
        fail($sformatf("SCRATCH reads %08h after a cut write of %08h over %08h", value, new_value, old_value));
      scratch_check();

      wait_drained(1, 30000);
      check_idle(tile_list(0, 4));
    endtask

    // Resets at their minimum length, alone, together, and at each cycle of a register access
    task automatic run_reset_min();
      pass_record pass;
      int steps;
      longint start_time;
      longint access_time;
      longint key_load;
      bit [31:0] value;

      // random traffic gives a random start state
      pass = begin_pass();
      load_keys(pass, tile_list(0, 3), VALUES_NORMAL);
      for (int q = 0; q < 3; q++) begin
      index_list_t indices;
      int count = $urandom_range(4, 1);
      for (int i = 0; i < count; i++) indices.push_back($urandom_range(5));
      send_query(pass, q, indices, VALUES_NORMAL);
    end
      wait_cycles(1500);
      note("minimum core reset in mid-traffic");
      pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG);
      scratch_check();
      read_expect("STATUS", REG_STATUS, 32'd0);

      pass = begin_pass();
      load_keys(pass, tile_list(4, 2), VALUES_NORMAL);
      send_query(pass, 0, '{8, 9, 10}, VALUES_NORMAL);
      wait_cycles(400);
      note("minimum register-port reset in mid-traffic");
      pulse_resets(0, 1, PORT_RESET_CLK, PORT_RESET_REG);
      scratch_check();
      wait_cycles(300);
      note("both resets at their minimum length together");
      pulse_resets(1, 1, CORE_RESET_CLK, CORE_RESET_REG);
      scratch_check();
      read_expect("POOL_FREE", REG_POOL_FREE, POOL_ENTRIES);

      // length of one SCRATCH write, to sweep the reset over it
      start_time = $time;
      reg_write(REG_SCRATCH, 32'h1234_5678);
      access_time = $time - start_time;
      steps = int'(real'(access_time) / clk_period) + 2;
      note($sformatf("sweeping the resets over the %0d clk cycles of a register write and a tile read", steps));

      // The core reset steps through clk cycles, the others through reg_clk cycles.
      for (int kind = 0; kind < 3; kind++) begin
        int stride = (kind == 0) ? 1 : int'(reg_period / clk_period);
        int points = 0;
        for (int step = 0; step < steps; step += stride) begin
          reset_sweep_point(kind, step, (step / stride) % 2);
          points++;
        end
        note($sformatf("%s reset swept over %0d points, %0d writes so far with the core reset in their first two reg_clk cycles",
                       (kind == 0) ? "core" : (kind == 1) ? "register-port" : "combined", points, early_writes));
      end

      // Send the list and the end of pass before the key load, which must not wait for the queue.
      pass = begin_pass();
      key_load = opnd_position();
      load_keys(pass, '{0}, VALUES_NORMAL);
      hold_opnd(key_load);
      send_query(pass, 0, '{0, 1}, VALUES_NORMAL);
      end_pass(pass);
      wait_mask_taken("list 0 and the end of pass", 400);
      note("list 0 on both key blocks of tile 0 and the end of pass taken before tile 0's key load");
      release_opnd("tile 0's key load");
      wait_drained(1, 30000);
      check_idle('{0, 1});
    endtask

    // One reset at a given point of an access: a SCRATCH write or a read of a tile's CONFIG
    task automatic reset_sweep_point(int kind, int step, bit tile_access);
      bit [31:0] old_value = $urandom();
      bit [31:0] new_value = ~old_value;
      bit [31:0] result;
      bit completed;
      bit acked = 0;
      bit finished = 0;
      bit done_before = 0;
      bit early;
      realtime request_time;
      int rises_in_reset = ack_rises_in_reset;
      bit core = (kind != 1);
      bit port = (kind != 0);
      int tile = $urandom_range(TILES - 1);

      reg_write(REG_SCRATCH, old_value);
      fork
        begin
          if (tile_access) reg_access(1'b0, tile_reg(tile, TILE_CONFIG), 32'd0, result, completed);
          else reg_access(1'b1, REG_SCRATCH, new_value, result, completed);
          finished = 1;
        end
        begin
          int rises_before;
          wait (reg_req);
          request_time = $realtime;
          rises_before = ack_rises;
          #(step * clk_period + real'($urandom_range(300, 100)) / 1000.0);
          acked = (ack_rises != rises_before);
          done_before = finished;
          if (core && port) pulse_resets(1, 1, CORE_RESET_CLK, CORE_RESET_REG, 0);
          else if (core) pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG, 0);
          else pulse_resets(0, 1, PORT_RESET_CLK, PORT_RESET_REG, 0);
        end
      join

      // A core reset in the first two reg_clk cycles of reg_req comes before the request has crossed.
      early = core && (core_reset_time - request_time < 2.0 * reg_period);
      if (early && !tile_access) early_writes++;

      // a core reset delays an access, a register-port reset may cut it
      if (!port && !completed) fail($sformatf("access cut by a core reset at step %0d", step));
      if (completed && tile_access && result !== 32'(LANES))
        fail($sformatf("tile %0d CONFIG reads %08h across a reset at step %0d", tile, result, step));
      // The read of SCRATCH checks the register path after every reset.
      begin
        bit [31:0] value;
        reg_read(REG_SCRATCH, value);
        if (tile_access && value !== (core ? 32'd0 : old_value))
          fail($sformatf("SCRATCH reads %08h after a reset at step %0d of a tile read, expected %08h", value, step,
                         core ? 32'd0 : old_value));
        if (tile_access) return;
        if (core && done_before && value !== 32'd0)
          fail($sformatf("SCRATCH reads %08h after a core reset that followed a write at step %0d", value, step));
        if (early && !port && !done_before && value !== new_value)
          fail($sformatf("SCRATCH reads %08h after a core reset %0.1f ns into a write of %08h, expected the write%s",
                         value, core_reset_time - request_time, new_value,
                         (ack_rises_in_reset != rises_in_reset) ? " (reg_ack rose in the reset)" : ""));
        if (core && !done_before && (!early || port) && value !== new_value && value !== 32'd0)
          fail($sformatf("SCRATCH reads %08h after resets at step %0d of a write of %08h%s", value, step, new_value,
                         acked ? ", after reg_ack rose" : ""));
        if (!core && done_before && value !== new_value)
          fail($sformatf("SCRATCH reads %08h after a register-port reset that followed a write at step %0d", value, step));
        if (!core && value !== new_value && value !== old_value)
          fail($sformatf("SCRATCH reads %08h after a register-port reset at step %0d of a write of %08h over %08h",
                         value, step, new_value, old_value));
      end
    endtask

    // Register and memory-test access during traffic
    task automatic run_registers();
      pass_record pass;
      bit [31:0] status;
      bit [31:0] value;

      // memory test of a tile whose pass is closed, with its key load waiting behind it
      reg_write(tile_reg(5, TILE_CONTROL), 32'h1);
      tile_read(5, TILE_STATUS, status);
      if (!status[2] && !status[3]) fail($sformatf("tile 5 STATUS %08h: memory test neither running nor done", status));
      model.forget_tile(5, 1);
      note("memory test started on tile 5");

      // memory test of the tiles that the pass leaves out, for the done flag across the final reset
      foreach (QUIET_TILES[i]) begin
        reg_write(tile_reg(QUIET_TILES[i], TILE_CONTROL), 32'h1);
        model.forget_tile(QUIET_TILES[i], 1);
      end
      note("memory test started on tiles 2, 3, 4, 6 and 7");

      pass = begin_pass();
      load_keys(pass, '{0, 1, 5}, VALUES_NORMAL);
      send_query(pass, 0, '{0, 2, 10}, VALUES_NORMAL);
      send_query(pass, 1, '{0, 1, 3, 11}, VALUES_NORMAL);
      send_query(pass, 2, '{1, 2, 10}, VALUES_NORMAL);
      send_query(pass, 3, '{0, 3}, VALUES_NORMAL);
      end_pass(pass);

      // accumulator access refused while the test runs
      tile_read(5, TILE_MEM_DATA, value);
      tile_read(5, TILE_STATUS, status);
      if (status[2] && value !== 32'd0) fail($sformatf("MEM_DATA reads %08h while the memory test runs", value));

      // memory test refused while tile 0's pass is open
      wait_pairs(0, 1, 10000);
      reg_write(tile_reg(0, TILE_CONTROL), 32'h1);
      tile_read(0, TILE_STATUS, status);
      if (!status[5] || status[2]) fail($sformatf("tile 0 STATUS %08h after a test start in an open pass", status));
      reg_write(tile_reg(0, TILE_CONTROL), 32'h2);
      tile_read(0, TILE_STATUS, status);
      if (status[5:3] != 0) fail($sformatf("tile 0 STATUS %08h after clearing bits 5 to 3", status));
      note("memory test refused in an open pass and cleared");

      // accumulator rows under update, SCRATCH and counters, until tiles 0 and 1 have retired every pair
      calibrate_aim(0);
      for (int i = 0; i < 80; i++) begin
        bit active;
        int tile = $urandom_range(1);
        accumulator_access(pass, tile, (i % 3) == 2, active);
        if (!active) accumulator_access(pass, 1 - tile, (i % 3) == 2, active);
        if (!active) break;
        if (i % 8 == 0) scratch_check();
      end
      note($sformatf("accumulator accesses aimed at rows under update: %0d reads checked, %0d of them saw a pair before it retired, %0d writes",
                     strict_reads, early_reads, update_writes));

      tile_read(5, TILE_STATUS, status);
      if (!status[3] || status[4]) fail($sformatf("tile 5 STATUS %08h at the end of its memory test", status));
      read_expect("tile 5 TEST_FAIL", tile_reg(5, TILE_TEST_FAIL), 32'd0, 32'h7FF);

      wait_drained(1, 40000);
      check_idle('{0, 1, 5});

      // idle reads return what the drain sent, idle writes stick
      for (int i = 0; i < 6; i++) begin
        int tile = (i < 3) ? 0 : 5;
        bit [11:0] mem_addr = 12'($urandom());
        int index = mem_word_index(tile, mem_addr);
        bit [31:0] data = {1'b0, 8'($urandom_range(140, 110)), 23'($urandom())};
        reg_write(tile_reg(tile, TILE_MEM_ADDR), {20'd0, mem_addr});
        read_expect("MEM_ADDR", tile_reg(tile, TILE_MEM_ADDR), {20'd0, mem_addr}, 32'hFFF);
        tile_read(tile, TILE_MEM_DATA, value);
        if (model.bank_known[index] && value !== model.bank[index])
          fail($sformatf("idle MEM_DATA of tile %0d at %03h reads %08h, expected %08h", tile, mem_addr, value, model.bank[index]));
        reg_write(tile_reg(tile, TILE_MEM_DATA), data);
        model.write_idle(index, data);
        read_expect("MEM_DATA after a write", tile_reg(tile, TILE_MEM_DATA), data);
      end

      // a tile address with bits 1 and 0 not zero reads as unmapped
      read_expect("tile 0 PAIRS at an unaligned address", tile_reg(0, TILE_PAIRS | 8'h2), 32'd0);

      // every test done, then a core reset clears STATUS of every tile
      foreach (QUIET_TILES[i]) begin
        tile_read(QUIET_TILES[i], TILE_STATUS, status);
        if (status[4:2] != 3'b010) fail($sformatf("tile %0d STATUS %08h at the end of its memory test", QUIET_TILES[i], status));
      end
      pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG);
      for (int t = 0; t < TILES; t++) begin
        read_expect($sformatf("tile %0d STATUS after a core reset", t), tile_reg(t, TILE_STATUS), 32'd0);
        read_expect($sformatf("tile %0d CONFIG after a core reset", t), tile_reg(t, TILE_CONFIG), 32'(LANES));
      end
      note("STATUS of every tile reads zero after the core reset that followed the memory tests");

      update_hold();
    endtask

    // Three pairs on key block 0 of tile 0, with MEM_DATA writes into its dV bank through the second pair's
    // dV and dK phase. A write can take the bank port from a lane update, and the lost cycles pass the shadow
    // buffer's slack, so the engine stops. No result may change.
    task automatic update_hold();
      pass_record pass;
      bit [31:0] value;
      bit [31:0] now;
      bit [31:0] pairs;
      bit [31:0] first_retire;
      bit [31:0] second_retire;
      bit [31:0] written[$];
      bit [11:0] mem_addr = {2'b00, 8'($urandom()), 2'($urandom_range(3))};
      int index = mem_word_index(0, mem_addr);
      int held;
      longint retire_cycle;

      pass = begin_pass();
      load_keys(pass, '{0}, VALUES_NORMAL);
      for (int q = 0; q < 3; q++) send_query(pass, 2 * q + 1, '{0}, VALUES_NORMAL);
      end_pass(pass);
      reg_write(tile_reg(0, TILE_MEM_ADDR), {20'd0, mem_addr});
      note("pass of three pairs on key block 0 sent, MEM_DATA writes follow in the second pair");

      // place the first retirement on the bench's own cycle count
      wait_pairs(0, 1, 10000);
      tile_read(0, TILE_LAST_RETIRE, first_retire);
      tile_read(0, TILE_CYCLES, now);
      retire_cycle = cycle - longint'(now - first_retire);

      // write from just before the second pair's first update until its last
      while (cycle < retire_cycle + 960) @(posedge clk);
      while (cycle < retire_cycle + 2080) begin
        value = {1'b0, 8'($urandom_range(135, 115)), 23'($urandom())};
        reg_write(tile_reg(0, TILE_MEM_DATA), value);
        written.push_back(value);
      end
      tile_read(0, TILE_PAIRS, pairs);
      foreach (written[i]) model.write_during(pass, index, written[i], 1, int'(pairs) + 1);
      if (pairs > 2) fail($sformatf("tile 0 retired its third pair during the MEM_DATA writes (PAIRS %0d)", pairs));

      // The second pair follows the first directly, so any delay past 2,048 cycles was taken from its updates.
      wait_pairs(0, 2, 10000);
      tile_read(0, TILE_LAST_RETIRE, second_retire);
      held = int'(second_retire - first_retire) - PAIR_LANE_CYCLES / LANES;
      note($sformatf("%0d MEM_DATA writes into a bank under update held the second pair's updates back by %0d cycles",
                     written.size(), held));
      if (held <= SHADOW_SLACK)
        fail($sformatf("updates held back by %0d cycles, within the shadow buffer's slack, so the engine never stopped", held));

      wait_drained(1, 30000);
      check_idle('{0});
    endtask

    // Cycles from the sample of a tile register read to the grant of the access two accesses later
    int aim_offset = 80;

    task automatic calibrate_aim(int tile);
      bit [31:0] first_sample;
      bit [31:0] second_sample;
      tile_read(tile, TILE_CYCLES, first_sample);
      reg_write(tile_reg(tile, TILE_MEM_ADDR), 32'd0);
      tile_read(tile, TILE_CYCLES, second_sample);
      aim_offset = int'(second_sample - first_sample) + 2;
      note($sformatf("a register access reaches a tile %0d cycles after the one two accesses before it", aim_offset));
    endtask

    // One MEM_DATA read or write of a row that the tile's lanes are about to update
    task automatic accumulator_access(input pass_record pass, input int tile, input bit write, output bit active);
      bit [31:0] pairs_before;
      bit [31:0] pairs_after;
      bit [31:0] now;
      bit [31:0] last_retire;
      bit [31:0] value;
      bit [31:0] choices[$];
      bit [11:0] mem_addr;
      bit any;
      bit found = 0;
      int base = model.tile_pairs[tile];
      int retired;
      int key_block;
      int offset;
      int group;
      int step;
      int bank_row;
      int index;

      tile_read(tile, TILE_PAIRS, pairs_before);
      retired = int'(pairs_before) - base;
      active = !pass.finished && retired < pass.tile_pairs[tile];
      if (!active) return;
      tile_read(tile, TILE_LAST_RETIRE, last_retire);
      tile_read(tile, TILE_CYCLES, now);
      key_block = (retired < pass.tile_order[tile].size()) ? pass.pairs[pass.tile_order[tile][retired]].key_block
                                                            : 2 * tile + $urandom_range(1);

      // Pairs follow each other every 2,048 cycles, and the running pair updates group n, step i of
      // its dV and dK phase about 1,025 + 64n + 2i cycles after the previous pair retired.
      offset = int'(now) + aim_offset - int'(last_retire) - 1027 + $urandom_range(12);
      if (last_retire != 0 && offset < 0 && offset > -1100) begin
        int pause = -offset + $urandom_range(160);
        wait_cycles(pause);
        offset += pause;
      end
      if (last_retire == 0 || offset < 0 || offset >= 1024) offset = $urandom_range(1023);
      group = offset / 64;
      step = (offset % 64) / 2;
      bank_row = {group[3:2], step[3:2], group[1:0], step[4], step[1]};
      mem_addr = {1'(key_block % 2), step[0], 8'(bank_row), 2'($urandom_range(3))};
      index = mem_word_index(tile, mem_addr);

      // A write needs a later pair to add into it before the drain can start.
      if (retired + 2 > pass.tile_pairs[tile]) write = 0;

      reg_write(tile_reg(tile, TILE_MEM_ADDR), {20'd0, mem_addr});
      if (write) begin
        value = {1'b0, 8'($urandom_range(135, 115)), 23'($urandom())};
        reg_write(tile_reg(tile, TILE_MEM_DATA), value);
      end else begin
        tile_read(tile, TILE_MEM_DATA, value);
      end
      tile_read(tile, TILE_PAIRS, pairs_after);
      if (pairs_after < pairs_before) fail($sformatf("tile %0d PAIRS went from %0d to %0d", tile, pairs_before, pairs_after));

      if (write) begin
        update_writes++;
        model.write_during(pass, index, value, retired, int'(pairs_after) - base + 1);
        return;
      end
      model.read_choices(pass, index, retired, int'(pairs_after) - base + 1, choices, any);
      foreach (choices[i]) if (choices[i] == value) found = 1;
      if (!any) strict_reads++;

      // count reads that saw the update of a pair before it retired
      begin
        int done = pass.prefix_of(key_block, int'(pairs_after) - base);
        int running = pass.prefix_of(key_block, int'(pairs_after) - base + 1);
        if (running > done && value == pass.prefix_value(index, running)
            && (done == 0 || value != pass.prefix_value(index, done)))
          early_reads++;
      end
      if (!found && !any)
        fail($sformatf("MEM_DATA of tile %0d at %03h reads %08h, no prefix of its %0d to %0d retired pairs gives it",
                       tile, mem_addr, value, pairs_before, pairs_after));
    endtask

    // Two passes back to back; the second's keys and a query packet arrive before the first drains.
    // The first pass also carries distinct scales, LSE and D, and special values.
    task automatic run_two_pass();
      pass_record first;
      pass_record second;
      query_block_t early;
      bit [31:0] value;

      first = begin_pass();
      send_distinct_pass(first);
      note("first pass: distinct scales in every block, distinct LSE and D in every row, special values in queries 12 and 13");

      // key block 5 takes part in the first pass only
      second = begin_pass();
      load_keys(second, tile_list(0, 4), VALUES_NORMAL);
      early = make_query(second, 1, '{0, 4, 7}, VALUES_NORMAL);
      send_opnd(stimulus::query_packet(early, second.pass_bit));
      note("second pass keys and its first query packet queued behind the first pass");

      wait_drained(1, 30000);
      wait_cycles(300);
      send_mask(stimulus::mask_list(1, second.pass_bit, '{0, 4, 7}));
      send_query(second, 9, '{1, 2, 6}, VALUES_NORMAL);
      end_pass(second);
      note("second pass lists sent 300 cycles after the first drain");
      wait_drained(2, 30000);
      check_idle(tile_list(0, TILES));

      // the drain sent zeros for key block 5, but its banks still hold the first pass
      for (int i = 0; i < 4; i++) begin
        bit [11:0] mem_addr = {1'b1, 1'($urandom_range(1)), 10'($urandom())};
        int index = mem_word_index(2, mem_addr);
        reg_write(tile_reg(2, TILE_MEM_ADDR), {20'd0, mem_addr});
        tile_read(2, TILE_MEM_DATA, value);
        if (value !== first.drain[index])
          fail($sformatf("key block 5 word %03h reads %08h after a pass without it, expected %08h",
                         mem_addr, value, first.drain[index]));
      end
    endtask

    // Pass with distinct scales in tiles 0 to 3 and distinct LSE and D in every row, special values in queries 12 and 13
    task automatic send_distinct_pass(pass_record pass);
      byte key_scales[$];
      byte value_scales[$];

      for (int s = -4; s < 4; s++) begin
        key_scales.push_back(byte'(s));
        value_scales.push_back(byte'(s));
      end
      key_scales.shuffle();
      value_scales.shuffle();
      for (int t = 0; t < 4; t++) begin
        key_block_t even = stimulus::random_key(VALUES_NORMAL);
        key_block_t odd = stimulus::random_key(VALUES_NORMAL);
        even.key_scale = key_scales[2 * t];
        odd.key_scale = key_scales[2 * t + 1];
        even.value_scale = value_scales[2 * t];
        odd.value_scale = value_scales[2 * t + 1];
        model.load_keys(t, even, odd);
        send_opnd(stimulus::key_load(t, pass.pass_bit, even, odd));
      end

      load_keys(pass, tile_list(4, 4), VALUES_NORMAL);

      // key blocks {0, 3, 4, 7}, {1, 2, 5, 6}, {0, 2, 4, 6} and {8, 11, 12, 15}
      for (int q = 0; q < 4; q++) begin
        index_list_t indices;
        query_block_t query;
        for (int i = 0; i < 4; i++) indices.push_back((q == 0) ? 4 * (i % 2) + 3 * (i / 2) : (q == 1) ? 1 + i + 2 * (i / 2)
                                                     : (q == 2) ? 2 * i : 8 + 4 * (i / 2) + 3 * (i % 2));
        query = stimulus::random_query(10 + q, stimulus::active_set(indices),
                                       (q >= 2) ? VALUES_SPECIAL : VALUES_NORMAL, model.keys, known_keys());
        query.query_scale = byte'(q) - 8'sd2;
        query.dout_scale = 8'sd1 - byte'(q);
        if (!model.add_query(pass, query)) fail("bench error: distinct pass names an unloaded key block");
        send_mask(stimulus::mask_list(10 + q, pass.pass_bit, indices));
        send_opnd(stimulus::query_packet(query, pass.pass_bit));
      end
      end_pass(pass);
    endtask

    // Framing and matching errors: sticky bit, drop to the last beat, streams stopped, recovery
    task automatic run_errors();
      for (int fault = 0; fault < 9; fault++) error_case(fault);
      early_drain_pass();
    endtask

    // Every list and the end of pass ahead of the operands, and query 1's packet held until tile 1
    // has retired query 0, so that tile 1 is idle with an entry still queued for it.
    task automatic early_drain_pass();
      pass_record pass = begin_pass();
      longint first_beat = opnd_position();
      longint second_packet;

      load_keys(pass, '{0, 1}, VALUES_NORMAL);
      hold_opnd(first_beat);
      send_query(pass, 0, '{0, 3}, VALUES_NORMAL);
      second_packet = opnd_position();
      send_query(pass, 1, '{2}, VALUES_NORMAL);
      hold_opnd(second_packet);
      end_pass(pass);
      wait_mask_taken("lists 0 and 1 and the end of pass", 400);
      note("lists 0 and 1 and the end of pass taken before any operand beat");
      release_opnd("the first key load");

      // release query 1 only once tile 1 is idle
      wait_pairs(1, 1, 10000);
      wait_cycles(100);
      if (drain_valid || drain_beat != 0 || passes_drained != 0) fail("the drain started before query 1's packet was sent");
      read_expect("POOL_FREE with query 1 queued for tile 1", REG_POOL_FREE, POOL_ENTRIES - 1);
      note("tile 1 retired query 0, query 1's packet released");
      release_opnd("query 1's packet");

      wait_drained(1, 30000);
      check_idle('{0, 1});
    endtask

    task automatic error_case(int fault);
      pass_record pass = begin_pass();
      query_block_t query;
      opnd_beats_t packet;
      mask_beats_t list;
      longint start;
      longint mask_start;
      longint expected;
      longint expected_mask = -1;
      bit [31:0] status;
      bit [3:0] want;
      string name;

      load_keys(pass, '{0}, VALUES_NORMAL);
      wait (opnd_queue.size() == 0 && !opnd_valid);
      start = opnd_taken;
      mask_start = mask_taken;
      case (fault)
        0, 1: begin
          name = (fault == 0) ? "opnd_last early" : "opnd_last late";
          query = make_query(pass, 3, '{0}, VALUES_NORMAL);
          send_mask(stimulus::mask_list(3, pass.pass_bit, '{0}));
          packet = stimulus::query_packet(query, pass.pass_bit);
          if (fault == 0) begin
            packet[30].last = 1;
            while (packet.size() > 31) void'(packet.pop_back());
          end else begin
            packet[68].last = 0;
            packet.push_back(packet[68]);
            packet[69].last = 1;
          end
          expected = packet.size();
          want = 4'b0011;
        end
        2: begin
          name = "bad signature on a key load";
          packet = stimulus::key_load(1, pass.pass_bit, stimulus::random_key(VALUES_NORMAL), stimulus::random_key(VALUES_NORMAL));
          packet[0].data[63:56] = 8'hA4;
          expected = packet.size();
          want = 4'b0011;
        end
        3: begin
          name = "unmatched query packet";
          send_query(pass, 3, '{0, 1}, VALUES_NORMAL);
          send_mask(stimulus::mask_list(5, pass.pass_bit, '{1}));
          query = stimulus::random_query(4, 16'h0001, VALUES_NORMAL, model.keys, known_keys());
          packet = stimulus::query_packet(query, pass.pass_bit);
          expected = 69 + packet.size();
          want = 4'b0101;
        end
        5: begin
          name = "lost query packet";
          send_mask(stimulus::mask_list(2, pass.pass_bit, '{0}));
          send_mask(stimulus::mask_list(4, pass.pass_bit, '{1}));
          query = make_query(pass, 4, '{1}, VALUES_NORMAL);
          packet = stimulus::query_packet(query, pass.pass_bit);
          expected = packet.size();
          want = 4'b0101;
        end
        6: begin
          name = "end of pass with no list";
          send_mask(stimulus::end_of_pass(pass.pass_bit));
          expected = 0;
          expected_mask = 1;
          want = 4'b1001;
        end
        4: begin
          name = "list index not above the previous";
          send_mask(stimulus::mask_list(6, pass.pass_bit, '{0}));
          send_mask(stimulus::mask_list(6, pass.pass_bit, '{1, 0}));
          expected = 0;
          expected_mask = 4;
          want = 4'b1001;
        end
        7: begin
          name = "bad signature on a list";
          list = stimulus::mask_list(3, pass.pass_bit, '{0});
          list[0].data[63:56] = 8'hA4;
          send_mask(list);
          expected = 0;
          expected_mask = 2;
          want = 4'b1001;
        end
        default: begin
          name = "mask_last early";
          list = stimulus::mask_list(3, pass.pass_bit, '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1});
          list[1].last = 1;
          send_mask(list);
          expected = 0;
          expected_mask = 2;
          want = 4'b1001;
        end
      endcase
      send_opnd(packet);
      note($sformatf("error case: %s", name));

      // the faulty beats are taken up to the last one, then both streams stay stopped
      wait_cycles(800);
      send_mask(stimulus::mask_list(12, pass.pass_bit, '{0}));
      send_opnd(stimulus::query_packet(stimulus::random_query(12, 16'h0001, VALUES_NORMAL, model.keys, known_keys()),
                                       pass.pass_bit));
      begin
        longint mask_before = mask_taken;
        longint opnd_before = opnd_taken;
        wait_cycles(300);
        if (opnd_before - start != expected)
          fail($sformatf("%s: %0d operand beats taken, expected %0d", name, opnd_before - start, expected));
        if (expected_mask >= 0 && mask_before - mask_start != expected_mask)
          fail($sformatf("%s: %0d mask beats taken, expected %0d", name, mask_before - mask_start, expected_mask));
        if (mask_taken != mask_before || opnd_taken != opnd_before || mask_ready || opnd_ready)
          fail($sformatf("%s: the streams did not stop", name));
        if (drain_valid) fail($sformatf("%s: a drain started after an error", name));
      end
      reg_read(REG_STATUS, status);
      if (status[3:0] !== want) fail($sformatf("%s: STATUS reads %08h, expected bits 3 to 0 at %b", name, status, want));
      if (fault >= 2 && status[23:16] != 0) fail($sformatf("%s: STATUS shows a tile error, %08h", name, status));

      // recover with a core reset
      pulse_resets(1, 0, CORE_RESET_CLK + 8, CORE_RESET_REG);
      read_expect("STATUS after the reset", REG_STATUS, 32'd0);
    endtask

    // ---------------------------------------------------------------------
    // Error stops

    task automatic wait_opnd_taken(input longint position, input int limit_cycles, output bit reached);
      longint deadline = cycle + limit_cycles;
      wait (opnd_taken >= position || cycle >= deadline);
      reached = (opnd_taken >= position);
    endtask

    // Poll the top STATUS until no tile is busy
    task automatic wait_tiles_idle(input longint since, output bit [31:0] status, output longint took);
      do reg_read(REG_STATUS, status);
      while (status[15:8] != 0 && cycle - since <= IDLE_LIMIT);
      took = (status[15:8] == 0) ? cycle - since : -1;
    endtask

    function automatic void close_case(string name, int errors_before, string result);
      cases_run++;
      if (errors == errors_before) begin
        cases_passed++;
        note($sformatf("%s: pass, %s", name, result));
      end else begin
        note($sformatf("%s: FAIL, %0d mismatches", name, errors - errors_before));
      end
    endfunction

    // Draw every case first, so that the cases do not depend on how long the earlier ones took
    task automatic run_error_stop();
      int counts[$] = '{3, $urandom_range(65, 4), 66, QUERY_BEATS};
      int single_count = $urandom_range(66, 3);
      int single_tile = $urandom_range(TILES - 1);
      int early_beat = $urandom_range(65, 1);

      foreach (counts[i]) stop_during_packet(counts[i], -1);
      stop_during_packet(single_count, single_tile);
      misframed_packet(early_beat);
      misframed_packet(66);
      misframed_packet(0);

      pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG);
      read_expect("STATUS after the last case", REG_STATUS, 32'd0);
      note($sformatf("%0d of %0d error stop cases passed", cases_passed, cases_run));
    endtask

    // A mask error that stops the cluster while a query packet is being sent. The packet must still reach
    // every target tile whole, and its pairs must retire.
    task automatic stop_during_packet(int count, int tile);
      pass_record pass;
      index_list_t indices;
      mask_beats_t list;
      bit [31:0] status;
      bit [31:0] value;
      bit reached;
      longint header;
      longint settled;
      longint last_beat_cycle;
      longint took;
      int ready_before;
      string pairs_seen = "";
      int errors_before = errors;
      string name = (tile < 0) ? $sformatf("case A, all 16 key blocks, list error after %0d beats", count)
                               : $sformatf("case A, tile %0d alone, list error after %0d beats", tile, count);

      pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG);
      pass = begin_pass();
      load_keys(pass, tile_list(0, TILES), VALUES_NORMAL);
      if (tile < 0) indices = all_key_blocks();
      else indices.push_back(2 * tile);
      header = opnd_position();
      send_query(pass, 10, indices, VALUES_NORMAL);

      // format error in the next list header once the packet has begun
      wait_opnd_taken(header + count, 5000, reached);
      if (!reached) fail($sformatf("%s: %0d beats of query 10 taken, waiting for %0d", name, opnd_taken - header, count));
      list = stimulus::mask_list(20, pass.pass_bit, '{0});
      list[0].data[$urandom_range(55, 25)] = 1'b1;
      send_mask(list);

      // the rest of the packet goes on, then nothing more
      wait_opnd_taken(header + QUERY_BEATS, 1000, reached);
      if (!reached) fail($sformatf("%s: %0d of the %0d beats of query 10 taken", name, opnd_taken - header, QUERY_BEATS));
      last_beat_cycle = cycle;
      wait_mask_taken("the faulty list", 400);
      wait_cycles(STOP_SETTLE);
      settled = opnd_taken;
      send_opnd(stimulus::query_packet(stimulus::random_query(30, 16'h0001, VALUES_NORMAL, model.keys, known_keys()),
                                       pass.pass_bit));
      ready_before = stop_ready_cycles;
      watch_stop = 1;

      // every tile idle, the targets with the pairs of query 10
      wait_tiles_idle(last_beat_cycle, status, took);
      if (took < 0) fail($sformatf("%s: STATUS reads %08h, tiles still busy %0d cycles after the last beat", name, status,
                                   IDLE_LIMIT));
      if (status[3:0] !== 4'b1001 || status[23:16] !== 8'd0)
        fail($sformatf("%s: STATUS reads %08h, expected stopped on a list error with no tile error", name, status));
      for (int t = 0; t < TILES; t++) begin
        int expected = 0;
        foreach (indices[i]) if (indices[i] / 2 == t) expected++;
        tile_read(t, TILE_STATUS, value);
        if (value[0] || value[6]) fail($sformatf("%s: tile %0d STATUS reads %08h", name, t, value));
        tile_read(t, TILE_PAIRS, value);
        if (value != expected) fail($sformatf("%s: tile %0d PAIRS reads %0d, expected %0d", name, t, value, expected));
        pairs_seen = {pairs_seen, $sformatf(" %0d", value)};
      end
      watch_stop = 0;
      if (stop_ready_cycles != ready_before)
        fail($sformatf("%s: a stream ready was high in %0d cycles after the stop", name, stop_ready_cycles - ready_before));
      if (opnd_taken != settled) fail($sformatf("%s: %0d beats of a packet taken after the stop", name, opnd_taken - settled));
      close_case(name, errors_before, $sformatf("tiles idle %0d cycles after the last beat, PAIRS of tiles 0 to 7:%s", took,
                                                pairs_seen));
    endtask

    // A query packet for tile 7 with opnd_last early (on data beat last_beat) or late (last_beat 0). The
    // tile takes it up to opnd_last, drops it and goes idle.
    task automatic misframed_packet(int last_beat);
      pass_record pass;
      query_block_t query;
      opnd_beats_t packet;
      bit [31:0] status;
      bit [31:0] value;
      bit reached;
      longint header;
      longint expected;
      longint taken;
      longint last_beat_cycle;
      longint took;
      int ready_before;
      int errors_before = errors;
      string name = (last_beat > 0) ? $sformatf("case B, opnd_last early on data beat %0d", last_beat)
                                    : "case B, opnd_last late, on the last beat of the next packet";

      pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG);
      pass = begin_pass();
      send_mask(stimulus::mask_list(10, pass.pass_bit, '{14}));
      send_mask(stimulus::mask_list(20, pass.pass_bit, '{15}));
      send_mask(stimulus::end_of_pass(pass.pass_bit));
      load_keys(pass, '{7}, VALUES_NORMAL);
      header = opnd_position();
      query = make_query(pass, 10, '{14}, VALUES_NORMAL);
      packet = stimulus::query_packet(query, pass.pass_bit);
      if (last_beat > 0) begin
        packet[last_beat].last = 1;
        while (packet.size() > last_beat + 1) void'(packet.pop_back());
        expected = last_beat + 1;
      end else begin
        packet[QUERY_BEATS - 1].last = 0;
        expected = 2 * QUERY_BEATS;
      end
      send_opnd(packet);
      query = make_query(pass, 20, '{15}, VALUES_NORMAL);
      send_opnd(stimulus::query_packet(query, pass.pass_bit));

      // beats up to opnd_last, then at most the packet whose header the cluster already held
      wait_opnd_taken(header + expected, 2000, reached);
      if (!reached) fail($sformatf("%s: %0d beats taken, expected %0d", name, opnd_taken - header, expected));
      last_beat_cycle = cycle;
      wait_cycles(STOP_SETTLE);
      if (last_beat > 0 && opnd_taken > header + expected) begin
        wait_opnd_taken(header + expected + QUERY_BEATS, 1000, reached);
        wait_cycles(STOP_SETTLE);
        note($sformatf("%s: the header of query 20 was held at the stop, and its packet was taken", name));
      end
      taken = opnd_taken - header;
      if (taken != expected && !(last_beat > 0 && taken == expected + QUERY_BEATS))
        fail($sformatf("%s: %0d operand beats taken, expected %0d", name, taken, expected));
      ready_before = stop_ready_cycles;
      watch_stop = 1;

      // tile 7 drops the packet, flags it and goes idle
      wait_tiles_idle(last_beat_cycle, status, took);
      if (took < 0) fail($sformatf("%s: STATUS reads %08h, tiles still busy %0d cycles after the last beat", name, status,
                                   IDLE_LIMIT));
      if (status[3:0] !== 4'b0011 || status[23:16] !== 8'h80)
        fail($sformatf("%s: STATUS reads %08h, expected stopped on a header error with tile 7 in error", name, status));
      for (int t = 0; t < TILES; t++) begin
        tile_read(t, TILE_STATUS, value);
        if (value[0] || value[6] != (t == 7))
          fail($sformatf("%s: tile %0d STATUS reads %08h, expected idle%s", name, t, value,
                         (t == 7) ? $sformatf(" with a broadcast error") : $sformatf("")));
      end
      tile_read(7, TILE_PAIRS, value);
      if (value != 0) fail($sformatf("%s: tile 7 PAIRS reads %0d after its only packet was dropped", name, value));
      watch_stop = 0;
      if (stop_ready_cycles != ready_before)
        fail($sformatf("%s: a stream ready was high in %0d cycles after the stop", name, stop_ready_cycles - ready_before));
      if (opnd_taken - header != taken)
        fail($sformatf("%s: %0d operand beats taken after the stop", name, opnd_taken - header - taken));
      close_case(name, errors_before, $sformatf("%0d beats taken, tile 7 idle %0d cycles after the last beat", taken, took));
    endtask

    // ---------------------------------------------------------------------
    // Accumulator access across a core reset

    task automatic run_reset_access();
      int tries = 0;
      int changed_before;
      int lost_before;

      for (int step = 0; step <= 20; step += 2) begin
        access_across_reset(1'b1, 10.0 + step);
        tries++;
      end
      note($sformatf("%0d MEM_DATA writes met a core reset: %0d performed, word 0 changed in %0d, MEM_ADDR lost in %0d",
                     tries, writes_performed, guards_changed, addresses_lost));

      // Counters run on across both sweeps, because Verilator folds a reset of them into the reads after the loop.
      changed_before = guards_changed;
      lost_before = addresses_lost;
      for (int step = 0; step <= 20; step += 2) access_across_reset(1'b0, 10.0 + step);
      note($sformatf("%0d MEM_DATA reads met a core reset: %0d returned the addressed word, word 0 changed in %0d, MEM_ADDR lost in %0d",
                     tries, reads_right, guards_changed - changed_before, addresses_lost - lost_before));
    endtask

    // One MEM_DATA write or read with rst_n asserted a given time after reg_req rises. Word 0 of bank 0
    // holds a guard value that the access must leave alone.
    task automatic access_across_reset(bit write, real delay);
      int tile = $urandom_range(TILES - 1);
      bit [11:0] mem_addr = 12'($urandom_range(12'hFFF, 1));
      bit [31:0] guard = $urandom();
      bit [31:0] old_value = $urandom();
      bit [31:0] new_value = ~old_value;
      bit [31:0] result;
      bit [31:0] value;
      bit completed;
      realtime request_time;
      string kind;
      string name;
      string access_outcome;
      string address_outcome;
      string word_outcome;
      string guard_outcome;

      if (write) kind = "write";
      else kind = "read";
      if (guard == old_value || guard == new_value) guard = old_value ^ 32'h0000_FFFF;
      name = $sformatf("tile %0d MEM_DATA %s at %03h", tile, kind, mem_addr);

      // guard in word 0, a known value in the word under test
      reg_write(tile_reg(tile, TILE_MEM_ADDR), 32'd0);
      reg_write(tile_reg(tile, TILE_MEM_DATA), guard);
      reg_write(tile_reg(tile, TILE_MEM_ADDR), {20'd0, mem_addr});
      reg_write(tile_reg(tile, TILE_MEM_DATA), old_value);

      fork
        reg_access(write, tile_reg(tile, TILE_MEM_DATA), new_value, result, completed);
        begin
          wait (reg_req);
          request_time = $realtime;
          #(delay);
          pulse_resets(1, 0, CORE_RESET_CLK, CORE_RESET_REG, 0);
        end
      join
      if (!completed) fail($sformatf("%s: the access was cut by a core reset", name));
      access_outcome = "";
      if (!write) begin
        if (result === old_value) begin
          access_outcome = ", returns the word";
          reads_right++;
        end else begin
          if (result === guard) access_outcome = ", returns word 0";
          else access_outcome = $sformatf(", returns %08h", result);
          fail($sformatf("%s: read across a core reset returns %08h, expected %08h, word 0 holds %08h", name, result,
                         old_value, guard));
        end
      end

      // MEM_ADDR kept
      tile_read(tile, TILE_MEM_ADDR, value);
      address_outcome = "kept";
      if (value[11:0] !== mem_addr) begin
        address_outcome = $sformatf("reads %03h", value[11:0]);
        addresses_lost++;
        fail($sformatf("%s: MEM_ADDR reads %03h after the reset", name, value[11:0]));
        reg_write(tile_reg(tile, TILE_MEM_ADDR), {20'd0, mem_addr});
      end

      // the word under test written or not
      tile_read(tile, TILE_MEM_DATA, value);
      if (write && value === new_value) begin
        word_outcome = "written";
        writes_performed++;
      end else if (value === old_value) begin
        word_outcome = "unchanged";
      end else begin
        word_outcome = $sformatf("%08h", value);
        fail($sformatf("%s: the word reads %08h after the reset, expected %s%08h", name, value,
                       write ? $sformatf("%08h or ", new_value) : $sformatf(""), old_value));
      end

      // word 0 untouched
      reg_write(tile_reg(tile, TILE_MEM_ADDR), 32'd0);
      tile_read(tile, TILE_MEM_DATA, value);
      guard_outcome = "kept";
      if (value !== guard) begin
        if (value === new_value) guard_outcome = "overwritten with the written data";
        else guard_outcome = $sformatf("reads %08h", value);
        guards_changed++;
        if (write) fail($sformatf("%s: word 0 reads %08h after the reset, expected %08h, the write carried %08h", name, value,
                                  guard, new_value));
        else fail($sformatf("%s: word 0 reads %08h after the reset, expected %08h", name, value, guard));
      end
      note($sformatf("%s, rst_n %0.1f ns after reg_req%s: MEM_ADDR %s, word %s, word 0 %s", name,
                     core_reset_time - request_time, access_outcome, address_outcome, word_outcome, guard_outcome));
    endtask

  endclass

  bench procedures = new();

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    int limit_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatches=%d", show_limit));
    void'($urandom(seed));
    limit_cycles = (test_name == "workload") ? 25000 : (test_name == "error_stop") ? 90000 : 60000;
    note($sformatf("seed %0d, clk %0.6f ns, reg_clk %0.1f ns", seed, clk_period, reg_period));

    fork
      begin
        #(limit_cycles * clk_period);
        fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
        note($sformatf("mask %0d beats taken, %0d queued; operand %0d taken, %0d queued; drain beat %0d of pass %0d",
                       mask_taken, mask_queue.size(), opnd_taken, opnd_queue.size(), drain_beat, passes_drained + 1));
        finish_run();
      end
    join_none

    // both resets from time zero
    #(real'(CORE_RESET_CLK + 2) * clk_period);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_release_cycle = cycle;

    case (test_name)
      "workload": procedures.run_workload();
      "sparse": procedures.run_sparse();
      "stalls": procedures.run_stalls();
      "reset_traffic": procedures.run_reset_traffic();
      "reset_min": procedures.run_reset_min();
      "registers": procedures.run_registers();
      "two_pass": procedures.run_two_pass();
      "errors": procedures.run_errors();
      "error_stop": procedures.run_error_stop();
      "reset_access": procedures.run_reset_access();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
