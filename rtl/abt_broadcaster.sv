// Broadcaster

module abt_broadcaster (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [3:0]    column_rst_n,
    input  logic          run,
    input  logic          port_enable,
    input  logic          halt,
    input  logic          current_pass,
    input  logic          end_seen,

    input  logic          opnd_valid,
    output logic          opnd_ready,
    input  logic [255:0]  opnd_data,
    input  logic          opnd_last,

    input  logic          publish_valid,
    input  logic          publish_pass,
    input  logic [11:0]   publish_index,
    input  logic [7:0]    head_valid,
    input  logic [95:0]   head_index,
    input  logic [15:0]   head_key,
    input  logic          pops_idle,
    output logic          pop_valid,
    output logic [7:0]    pop_mask,

    input  logic [7:0]    tile_busy,
    output logic [7:0]    tile_quiet,
    output logic          idle,

    input  logic          drain_request,
    output logic          drain_sent,

    output logic [7:0]    bc_valid,
    output logic [2047:0] bc_data,
    output logic [7:0]    bc_last,
    input  logic [7:0]    bc_ready,

    output logic          header_error,
    output logic          unmatched_error,
    output logic [15:0]   dispatch_cycles
);

    localparam int KEY_BEATS = 128;
    localparam int QUERY_BEATS = 68;

    typedef enum logic [2:0] {
        HEAD,
        SEND,
        FORWARD,
        DROP,
        STOP
    } state_t;

    // input register
    logic         in_valid_q;
    logic [255:0] in_data_q;
    logic         in_last_q;
    logic         in_ready_q;
    logic         in_hold_q;
    logic         in_done_q;
    logic         in_accept;
    logic         in_take;
    logic         in_valid_next;
    logic         in_hold_next;

    // beat at the broadcaster
    state_t       state_q;
    state_t       state_next;
    logic         beat_valid_q;
    logic [255:0] beat_data_q;
    logic         beat_last_q;
    logic         beat_key_ok_q;
    logic         beat_query_ok_q;
    logic [7:0]   target_q;
    logic [7:0]   remaining_q;
    logic         first_data_q;
    logic         decided_q;
    logic         consume;

    // spine stages
    logic [7:0]   quiet_flags;
    logic [7:0]   stage_taken;
    logic [7:0]   stage_first_taken;
    logic [7:0]   stage_load;
    logic         send;
    logic [7:0]   send_target;
    logic         send_fill;
    logic         send_first;
    logic [255:0] send_data;
    logic         send_last;
    logic         drain_send;

    // check header format at the input register
    logic common_ok;
    logic in_key_ok;
    logic in_query_ok;

    assign common_ok = (in_data_q[7:5] == 3'd0) & (in_data_q[63:56] == 8'hA5) & (in_data_q[255:64] == 192'd0) & !in_last_q;
    assign in_key_ok = common_ok & (in_data_q[3:0] == 4'd1) & (in_data_q[23:11] == 13'd0);
    assign in_query_ok = common_ok & (in_data_q[3:0] == 4'd2) & (in_data_q[31:20] == 12'd0) & (in_data_q[55:48] == 8'd0);

    // header fields
    logic        beat_pass;
    logic [2:0]  key_tile;
    logic [11:0] query_index;
    logic        pass_ok;
    logic        published_ok;
    logic [7:0]  key_target;
    logic [7:0]  match;
    logic        key_clear;
    logic        match_clear;
    logic        data_clear;

    assign beat_pass = beat_data_q[4];
    assign key_tile = beat_data_q[10:8];
    assign query_index = beat_data_q[19:8];
    assign pass_ok = beat_pass == current_pass;
    assign published_ok = publish_valid & (publish_pass == current_pass) & (query_index <= publish_index);
    assign key_target = 8'd1 << key_tile;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            match[t] = head_valid[t] & (head_index[12*t +: 12] == query_index);
        end
    end

    // find a head that the header has passed
    logic [7:0] behind;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            behind[t] = head_valid[t] & (head_index[12*t +: 12] < query_index);
        end
    end

    // Register the queue compare, so that the send enable, which fans out
    // to every spine stage, starts from registers. The compare is fresh
    // when the same header was at the broadcaster in the cycle before and
    // no pop was in progress. Heads change only by pops and by appends of
    // lists that are not yet published, so a registered result stays true.
    logic [7:0] match_q;
    logic       published_ok_q;
    logic       behind_q;
    logic       queued_q;
    logic       fresh_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh_q <= 1'b0;
        end else begin
            fresh_q <= beat_valid_q & !consume & pops_idle;
        end
    end

    always_ff @(posedge clk) begin
        match_q <= match;
        published_ok_q <= published_ok;
        behind_q <= |behind;
        queued_q <= |head_valid;
    end

    // Keep a credit for each entry of every spine stage, so that the send
    // decision starts only from registers at the broadcaster. The stage
    // flags and the tile busy flags are registered here for the same reason.
    logic [1:0] credit_q [8];
    logic [7:0] credit_some;
    logic [7:0] credit_home;
    logic [7:0] quiet_q;
    logic [7:0] busy_q;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            credit_some[t] = credit_q[t] != 2'd0;
            credit_home[t] = credit_q[t] == 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_q <= '0;
            busy_q <= '1;
        end else begin
            quiet_q <= quiet_flags;
            busy_q <= tile_busy;
        end
    end

    assign tile_quiet = quiet_q & credit_home;
    assign key_clear = |(key_target & tile_quiet & ~busy_q);
    assign match_clear = (credit_some & match_q) == match_q;
    assign data_clear = (credit_some & target_q) == target_q;

    // after an error, drop to the last beat or stop at once
    state_t drop_state;

    always_comb begin
        if (beat_last_q) begin
            drop_state = STOP;
        end else begin
            drop_state = DROP;
        end
    end

    // decide on each beat
    logic decision;
    logic header_error_now;
    logic unmatched_now;

    always_comb begin
        state_next = state_q;
        consume = 1'b0;
        send = 1'b0;
        send_target = '0;
        send_fill = 1'b0;
        send_first = 1'b0;
        drain_send = 1'b0;
        decision = 1'b0;
        header_error_now = 1'b0;
        unmatched_now = 1'b0;
        case (state_q)
            HEAD: begin
                if (drain_request & !halt) begin
                    if (credit_home == 8'hFF) begin
                        send = 1'b1;
                        send_target = 8'hFF;
                        drain_send = 1'b1;
                    end
                end else if (beat_valid_q) begin
                    if (halt) begin
                        consume = 1'b1;
                        state_next = drop_state;
                    end else if (!beat_key_ok_q & !beat_query_ok_q) begin
                        consume = 1'b1;
                        header_error_now = 1'b1;
                        state_next = drop_state;
                    end else if (!pass_ok) begin
                        // A header of the next pass follows every packet of
                        // this one, so a queued entry means a lost packet.
                        if (fresh_q & pops_idle & queued_q) begin
                            consume = 1'b1;
                            unmatched_now = 1'b1;
                            state_next = DROP;
                        end
                    end else if (beat_key_ok_q) begin
                        if (key_clear) begin
                            consume = 1'b1;
                            send = 1'b1;
                            send_target = key_target;
                            state_next = SEND;
                        end
                    end else if (fresh_q & pops_idle) begin
                        if (behind_q) begin
                            consume = 1'b1;
                            unmatched_now = 1'b1;
                            state_next = DROP;
                        end else if (published_ok_q & (match_q != 8'd0)) begin
                            decision = 1'b1;
                            if (match_clear) begin
                                consume = 1'b1;
                                send = 1'b1;
                                send_target = match_q;
                                send_fill = 1'b1;
                                state_next = SEND;
                            end
                        end else if (published_ok_q | end_seen) begin
                            consume = 1'b1;
                            unmatched_now = 1'b1;
                            state_next = DROP;
                        end
                    end
                end else if (halt & !in_valid_q & !in_ready_q) begin
                    state_next = STOP;
                end
            end
            // Send a begun packet to its end, also after a stop, because
            // its tiles have taken the header. A packet whose last beat is
            // misplaced goes on up to opnd_last, and the tiles drop it.
            SEND: begin
                if (beat_valid_q & data_clear) begin
                    consume = 1'b1;
                    send = 1'b1;
                    send_target = target_q;
                    send_first = first_data_q;
                    if (beat_last_q != (remaining_q == 8'd1)) begin
                        header_error_now = 1'b1;
                        state_next = beat_last_q ? STOP : FORWARD;
                    end else if (beat_last_q) begin
                        state_next = halt ? STOP : HEAD;
                    end
                end
            end
            FORWARD: begin
                if (beat_valid_q & data_clear) begin
                    consume = 1'b1;
                    send = 1'b1;
                    send_target = target_q;
                    if (beat_last_q) begin
                        state_next = STOP;
                    end
                end
            end
            DROP: begin
                if (beat_valid_q) begin
                    consume = 1'b1;
                    if (beat_last_q) begin
                        state_next = STOP;
                    end
                end
            end
            default: begin
                state_next = STOP;
            end
        endcase
    end

    // input register
    assign in_accept = opnd_valid & in_ready_q & port_enable;
    assign in_take = in_valid_q & (!beat_valid_q | consume) & (state_q != STOP);
    assign in_valid_next = in_accept | (in_valid_q & !in_take);
    assign in_hold_next = (in_hold_q & !in_done_q) | (in_accept & opnd_last);

    // Hold ready low after a last beat until the beat has been decided, so
    // that no beat is taken after the end of a faulty packet.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_ready_q <= 1'b0;
            in_hold_q <= 1'b0;
            in_done_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid_next;
            in_hold_q <= in_hold_next;
            in_done_q <= consume & beat_last_q;
            in_ready_q <= run & !in_valid_next & !in_hold_next
                        & ((state_next == SEND) | (state_next == FORWARD) | (state_next == DROP)
                           | (!halt & (state_next != STOP)));
        end
    end

    always_ff @(posedge clk) begin
        if (in_accept) begin
            in_data_q <= opnd_data;
            in_last_q <= opnd_last;
        end
    end

    assign opnd_ready = in_ready_q & port_enable;

    // broadcaster register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            state_q <= HEAD;
            target_q <= '0;
            remaining_q <= '0;
            first_data_q <= 1'b0;
        end else begin
            beat_valid_q <= in_take | (beat_valid_q & !consume);
            state_q <= state_next;
            if ((state_q == HEAD) & send & !drain_send) begin
                target_q <= send_target;
                remaining_q <= beat_key_ok_q ? 8'(KEY_BEATS) : 8'(QUERY_BEATS);
                first_data_q <= beat_query_ok_q;
            end else if ((state_q == SEND) & send) begin
                remaining_q <= remaining_q - 8'd1;
                first_data_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_take) begin
            beat_data_q <= in_data_q;
            beat_last_q <= in_last_q;
            beat_key_ok_q <= in_key_ok;
            beat_query_ok_q <= in_query_ok;
        end
    end

    // pop the heads of the targets
    assign pop_valid = send & send_fill;
    assign pop_mask = send_target;

    // drain command
    localparam logic [255:0] DRAIN_COMMAND = {192'd0, 8'hA5, 51'd0, 1'b0, 4'd3};

    assign send_data = drain_send ? (DRAIN_COMMAND | (256'(current_pass) << 4)) : beat_data_q;
    assign send_last = drain_send | beat_last_q;
    assign drain_sent = drain_send;

    // count credits, taken back one cycle after each stage hands a beat on
    for (genvar t = 0; t < 8; t++) begin : g_credit
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit_q[t] <= 2'd2;
            end else begin
                credit_q[t] <= credit_q[t] - {1'b0, send & send_target[t]} + {1'b0, stage_taken[t]};
            end
        end
    end

    // Register the send before it travels along the spine, because the
    // decision and the far stage are a full spine length apart.
    logic         launch_valid_q;
    logic [7:0]   launch_target_q;
    logic [255:0] launch_data_q;
    logic         launch_last_q;
    logic         launch_first_q;
    logic         launch_fill_q;
    logic [15:0]  launch_key_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            launch_valid_q <= 1'b0;
            launch_target_q <= '0;
        end else begin
            launch_valid_q <= send;
            launch_target_q <= send_target;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            launch_data_q <= send_data;
            launch_last_q <= send_last;
            launch_first_q <= send_first;
            launch_fill_q <= send_fill;
            launch_key_q <= head_key;
        end
    end

    // Spine stages, one for each tile. Each takes the reset stage of its
    // tile column, one cycle behind the rest of the broadcaster.
    for (genvar t = 0; t < 8; t++) begin : g_stage
        logic [255:0] tile_data;

        // fill in the key select of this tile
        assign tile_data[255:50] = launch_data_q[255:50];
        assign tile_data[49:48] = launch_fill_q ? launch_key_q[2*t +: 2] : launch_data_q[49:48];
        assign tile_data[47:0] = launch_data_q[47:0];

        assign stage_load[t] = launch_valid_q & launch_target_q[t];

        abt_bc_stage u_stage (
            .clk         (clk),
            .rst_n       (column_rst_n[t%4]),
            .load        (stage_load[t]),
            .load_data   (tile_data),
            .load_last   (launch_last_q),
            .load_first  (launch_first_q),
            .quiet       (quiet_flags[t]),
            .taken       (stage_taken[t]),
            .first_taken (stage_first_taken[t]),
            .bc_valid    (bc_valid[t]),
            .bc_data     (bc_data[256*t +: 256]),
            .bc_last     (bc_last[t]),
            .bc_ready    (bc_ready[t])
        );
    end

    // The broadcaster holds no packet of the current pass, so a drain may
    // start without stranding a late key load.
    logic current_at_beat;
    logic current_at_input;

    assign current_at_beat = beat_valid_q & (beat_key_ok_q | beat_query_ok_q) & pass_ok;
    assign current_at_input = !beat_valid_q & in_valid_q & (in_key_ok | in_query_ok) & (in_data_q[4] == current_pass);
    assign idle = (state_q == HEAD) & !current_at_beat & !current_at_input;

    // dispatch latency and errors
    logic        measuring_q;
    logic [15:0] count_q;
    logic [15:0] dispatch_q;
    logic        header_error_q;
    logic        unmatched_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decided_q <= 1'b0;
            measuring_q <= 1'b0;
            count_q <= '0;
            dispatch_q <= '0;
            header_error_q <= 1'b0;
            unmatched_q <= 1'b0;
        end else begin
            header_error_q <= header_error_now;
            unmatched_q <= unmatched_now;
            decided_q <= decision & !consume;

            // Start at the compare, a cycle before the decision, and stop at
            // the first data beat taken. The stage reports the take a cycle
            // late, so that cycle is left out of the count.
            if (decision & !decided_q) begin
                measuring_q <= 1'b1;
                count_q <= 16'd2;
            end else if (measuring_q) begin
                if (stage_first_taken != 8'd0) begin
                    measuring_q <= 1'b0;
                    dispatch_q <= count_q - 16'd1;
                end else if (count_q != 16'hFFFF) begin
                    count_q <= count_q + 16'd1;
                end
            end
        end
    end

    assign header_error = header_error_q;
    assign unmatched_error = unmatched_q;
    assign dispatch_cycles = dispatch_q;

endmodule
