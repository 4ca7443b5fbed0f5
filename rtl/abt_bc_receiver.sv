// Broadcast receiver

module abt_bc_receiver (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    input  logic           bc_valid,
    input  logic           bc_last,
    input  logic [255:0]   bc_data,
    output logic           bc_ready,

    input  logic           hold,
    output logic           idle,
    output logic           error,
    output logic           pass_open,
    output logic           busy,

    output logic           kv_write,
    output logic [7:0]     kv_write_addr,
    output logic [127:0]   kv_wdata,

    output logic           ob_write,
    output logic           ob_write_buffer,
    output logic [7:0]     ob_write_addr,
    output logic [63:0]    ob_wdata,

    output logic           pair_valid,
    input  logic           pair_ready,
    output logic           pair_buffer,
    output logic           pair_key,
    output logic           pair_first,
    output logic           pair_last,
    output logic [7:0]     scale_q,
    output logic [7:0]     scale_do,
    output logic [7:0]     scale_k,
    output logic [7:0]     scale_v,
    output logic [511:0]   lse_0,
    output logic [511:0]   lse_1,
    output logic [511:0]   dsum_0,
    output logic [511:0]   dsum_1,

    input  logic           pair_retired,
    input  logic           pair_retired_buffer,
    input  logic           pair_retired_last,

    output logic           drain_start,
    output logic [1:0]     key_touched,
    input  logic           drain_done
);

    localparam logic [3:0] KIND_KEY   = 4'd1;
    localparam logic [3:0] KIND_QUERY = 4'd2;
    localparam logic [3:0] KIND_DRAIN = 4'd3;

    typedef enum logic [2:0] {
        HEADER,
        KEY_DATA,
        QUERY_DATA,
        DRAIN,
        DROP
    } state_t;

    state_t state;

    // register the broadcast port
    logic         in_valid;
    logic         in_last;
    logic [255:0] in_data;
    logic         accept;
    logic         beat_clk;

    assign accept = bc_valid & bc_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    // Hold the beat while ready is low, so that the later words of a data
    // beat are written from the same register.
    always_ff @(posedge beat_clk) begin
        in_last <= bc_last;
        in_data <= bc_data;
    end

    abt_clock_gate u_beat_gate (
        .clk          (clk),
        .enable       (bc_ready),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gclk         (beat_clk)
    );

    // decode the header
    logic [3:0] kind;
    logic       header;
    logic       header_key;
    logic       header_query;
    logic       header_drain;
    logic       header_bad;

    assign kind         = in_data[3:0];
    assign header       = in_valid & (state == HEADER);
    assign header_key   = header & (kind == KIND_KEY) & !in_last;
    assign header_query = header & (kind == KIND_QUERY) & !in_last;
    assign header_drain = header & (kind == KIND_DRAIN) & in_last;
    assign header_bad   = header & !header_key & !header_query & !header_drain;

    // count beats and words
    logic [6:0] beat;
    logic [1:0] word;
    logic       writing;
    logic       key_beat;
    logic       query_beat;
    logic       query_word;
    logic       last_word;
    logic       last_beat;
    logic       beat_done;
    logic       packet_end;
    logic       misframe;

    assign key_beat   = in_valid & (state == KEY_DATA);
    assign query_beat = in_valid & (state == QUERY_DATA);
    assign query_word = (state == QUERY_DATA) & !beat[6];
    assign writing    = word != 2'd0;

    // A key beat is written as two K/V words, a Q or dO beat as four
    // operand words, and an LSE or D beat in one cycle.
    assign last_word  = (state == KEY_DATA) ? (word == 2'd1) : (word == 2'd3);
    assign last_beat  = (state == KEY_DATA) ? (beat == 7'd127) : (beat == 7'd67);
    assign beat_done  = (writing & last_word) | (query_beat & !query_word);
    assign packet_end = beat_done & last_beat & !misframe;
    assign misframe   = (key_beat | query_beat) & (in_last != last_beat);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= HEADER;
            beat  <= '0;
            word  <= '0;
        end else begin
            case (state)
                HEADER: begin
                    beat <= '0;
                    word <= '0;
                    if (header_key) begin
                        state <= KEY_DATA;
                    end else if (header_query) begin
                        state <= QUERY_DATA;
                    end else if (header_drain) begin
                        state <= DRAIN;
                    end else if (header_bad & !in_last) begin
                        state <= DROP;
                    end
                end
                KEY_DATA, QUERY_DATA: begin
                    if (misframe) begin
                        state <= in_last ? HEADER : DROP;
                        word  <= '0;
                    end else if (packet_end) begin
                        state <= HEADER;
                        word  <= '0;
                    end else if (beat_done) begin
                        beat <= beat + 7'd1;
                        word <= '0;
                    end else if (writing | key_beat | query_beat) begin
                        word <= word + 2'd1;
                    end
                end
                DRAIN: begin
                    if (drain_done) begin
                        state <= HEADER;
                    end
                end
                default: begin
                    if (in_valid & in_last) begin
                        state <= HEADER;
                    end
                end
            endcase
        end
    end

    // pace the ready to the store write rate
    logic ready_next;
    logic buffer_free;
    logic fill_buffer;

    always_comb begin
        case (state)
            HEADER:
                ready_next = in_valid ? (header_key | header_query | (header_bad & !in_last)) : buffer_free;
            KEY_DATA:
                ready_next = (key_beat | writing) ? !last_beat : 1'b1;
            QUERY_DATA:
                if (query_beat) begin
                    ready_next = !query_word & !last_beat;
                end else if (writing) begin
                    ready_next = word != 2'd1;
                end else begin
                    ready_next = 1'b1;
                end
            DROP:
                ready_next = !(in_valid & in_last);
            default:
                ready_next = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bc_ready <= 1'b0;
        end else begin
            bc_ready <= ready_next & !accept & !hold & !misframe;
        end
    end

    assign idle = (state == HEADER) & !in_valid;

    // write the K/V store, two words a beat
    assign kv_write      = key_beat | ((state == KEY_DATA) & writing);
    assign kv_write_addr = {beat, word[0]};
    assign kv_wdata      = word[0] ? in_data[255:128] : in_data[127:0];

    // write the operand buffer, four words a beat
    assign ob_write        = query_word & (query_beat | writing);
    assign ob_write_buffer = fill_buffer;
    assign ob_write_addr   = {beat[5:0], word};
    assign ob_wdata        = in_data[64*word +: 64];

    // keep the K and V scales
    logic [1:0][7:0] key_scale_k;
    logic [1:0][7:0] key_scale_v;

    always_ff @(posedge clk) begin
        if (header_key) begin
            key_scale_k[0] <= in_data[31:24];
            key_scale_v[0] <= in_data[39:32];
            key_scale_k[1] <= in_data[47:40];
            key_scale_v[1] <= in_data[55:48];
        end
    end

    // track the two operand buffers
    logic [1:0]      buffer_owned;
    logic [1:0]      buffer_filled;
    logic [1:0][1:0] buffer_pending;
    logic [1:0][7:0] buffer_scale_q;
    logic [1:0][7:0] buffer_scale_do;
    logic            issue_buffer;
    logic [1:0]      key_started;
    logic            pair_handshake;
    logic [1:0]      pending;
    logic            query_abandoned;

    // A misframed query packet leaves nothing to compute, so its buffer is
    // freed at once.
    assign query_abandoned = (state == QUERY_DATA) & misframe;

    assign buffer_free = !buffer_owned[fill_buffer];
    assign pending     = buffer_pending[issue_buffer];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_owned   <= '0;
            buffer_filled  <= '0;
            buffer_pending <= '0;
            fill_buffer    <= 1'b0;
            issue_buffer   <= 1'b0;
        end else begin
            if (header_query) begin
                buffer_owned[fill_buffer]   <= 1'b1;
                buffer_pending[fill_buffer] <= in_data[49:48];
            end
            if ((state == QUERY_DATA) & packet_end) begin
                buffer_filled[fill_buffer] <= 1'b1;
                fill_buffer                <= !fill_buffer;
                if (buffer_pending[fill_buffer] == 2'b00) begin
                    buffer_owned[fill_buffer]  <= 1'b0;
                    buffer_filled[fill_buffer] <= 1'b0;
                end
            end
            if (pair_handshake) begin
                buffer_pending[issue_buffer][pair_key] <= 1'b0;
                if (pair_last) begin
                    issue_buffer <= !issue_buffer;
                end
            end
            if (pair_retired & pair_retired_last) begin
                buffer_owned[pair_retired_buffer]  <= 1'b0;
                buffer_filled[pair_retired_buffer] <= 1'b0;
            end
            if (query_abandoned) begin
                buffer_owned[fill_buffer]   <= 1'b0;
                buffer_pending[fill_buffer] <= 2'b00;
            end
        end
    end

    // keep the Q and dO scales beside each buffer
    always_ff @(posedge clk) begin
        if (header_query) begin
            buffer_scale_q[fill_buffer]  <= in_data[39:32];
            buffer_scale_do[fill_buffer] <= in_data[47:40];
        end
    end

    // keep LSE and D beside each buffer
    logic [1:0][511:0] lse;
    logic [1:0][511:0] dsum;

    // Each quarter has its own clock gate, so the 2,048 table flops need
    // no load multiplexers.
    for (genvar b = 0; b < 2; b++) begin : g_table
        logic [3:0]        quarter_clk;
        logic [3:0]        quarter_load;
        logic [3:0][255:0] quarter_data;

        for (genvar q = 0; q < 4; q++) begin : g_quarter
            assign quarter_load[q] = query_beat & beat[6] & (beat[1:0] == 2'(q)) & (fill_buffer == 1'(b));

            abt_clock_gate u_table_gate (
                .clk          (clk),
                .enable       (quarter_load[q]),
                .reset_active (!rst_n),
                .scan_en      (scan_en),
                .gclk         (quarter_clk[q])
            );

            logic [255:0] rows;

            always_ff @(posedge quarter_clk[q]) begin
                rows <= in_data;
            end

            assign quarter_data[q] = rows;
        end

        assign lse[b]  = {quarter_data[1], quarter_data[0]};
        assign dsum[b] = {quarter_data[3], quarter_data[2]};
    end

    assign lse_0  = lse[0];
    assign lse_1  = lse[1];
    assign dsum_0 = dsum[0];
    assign dsum_1 = dsum[1];

    // offer one pair for each key block of the packet, key block 0 first
    assign pair_valid     = buffer_filled[issue_buffer] & (pending != 2'b00);
    assign pair_buffer    = issue_buffer;
    assign pair_key       = !pending[0];
    assign pair_last      = pending != 2'b11;
    assign pair_first     = !key_started[pair_key];
    assign pair_handshake = pair_valid & pair_ready;
    assign scale_q        = buffer_scale_q[issue_buffer];
    assign scale_do       = buffer_scale_do[issue_buffer];
    assign scale_k        = key_scale_k[pair_key];
    assign scale_v        = key_scale_v[pair_key];

    // mark key blocks touched in this pass
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            key_started <= '0;
        end else if (drain_done) begin
            key_started <= '0;
        end else if (pair_handshake) begin
            key_started[pair_key] <= 1'b1;
        end
    end

    assign key_touched = key_started;

    // open the pass at its first packet, close it at the drain end
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_open <= 1'b0;
        end else if (drain_done) begin
            pass_open <= 1'b0;
        end else if (header_key | header_query) begin
            pass_open <= 1'b1;
        end
    end

    assign drain_start = header_drain;
    assign busy        = |buffer_owned;

    // flag a bad kind or a misframed packet until reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error <= 1'b0;
        end else if (header_bad | misframe) begin
            error <= 1'b1;
        end
    end

    // Assertions are judged once the reset has been low here. The reset
    // comes through register stages of the top, which start at any value.
    // The flag drives no logic, and synthesis removes it.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // a data beat is written in the cycle after its acceptance
    data_beat_written: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(key_beat | query_beat) | kv_write | ob_write | (query_beat & beat[6]) | misframe);

    // never offer a buffer that is still filling
    pair_from_filled_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(pair_valid & (state == QUERY_DATA) & (fill_buffer == issue_buffer)));

endmodule
