// Tile drain

module abt_tile_drain (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    input  logic           start,
    input  logic [1:0]     key_touched,
    output logic           done,

    output logic           read_valid,
    input  logic           read_ready,
    output logic [1:0]     read_bank,
    output logic [7:0]     read_row,
    input  logic           row_valid,
    input  logic [127:0]   row_data,

    output logic           dr_valid,
    output logic           dr_last,
    output logic [255:0]   dr_data,
    input  logic           dr_ready
);

    // Rows of a key block that no pair touched are not read. They enter
    // a delay line as long as the accumulator's read, so zero rows and
    // read rows arrive in issue order.
    localparam int READ_LATENCY = 3;
    localparam int SLOTS        = 4;

    logic [9:0] issue_index;
    logic       issuing;
    logic       zero_row;
    logic       issue;
    logic [3:0] reserved;
    logic       room;

    assign zero_row   = !key_touched[issue_index[9]];
    assign room       = reserved < 4'(2 * SLOTS);
    assign read_valid = issuing & room & !zero_row;
    assign read_bank  = issue_index[9:8];
    assign read_row   = issue_index[7:0];
    assign issue      = issuing & room & (zero_row | read_ready);

    // walk the banks in drain order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_index <= '0;
        end else if (start) begin
            issuing     <= 1'b1;
            issue_index <= '0;
        end else if (issue) begin
            issuing     <= issue_index != 10'd1023;
            issue_index <= issue_index + 10'd1;
        end
    end

    // delay the zero rows
    logic [READ_LATENCY-1:0] zero_delay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            zero_delay <= '0;
        end else begin
            zero_delay <= {zero_delay[READ_LATENCY-2:0], issue & zero_row};
        end
    end

    // collect rows into beats
    logic                   out_clk;
    logic [SLOTS-1:0][255:0] slot_data;
    logic [1:0]             write_slot;
    logic                   write_half;
    logic [1:0]             read_slot;
    logic [2:0]             full_slots;
    logic                   row_in;
    logic                   beat_in;
    logic                   beat_out;

    assign row_in  = row_valid | zero_delay[READ_LATENCY-1];
    assign beat_in = row_in & write_half;

    // Each half slot has its own clock gate, so the beat store needs no
    // load multiplexers.
    logic [127:0] row_word;

    assign row_word = zero_delay[READ_LATENCY-1] ? '0 : row_data;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic half_clk;
            logic half_load;

            assign half_load = row_in & (write_slot == 2'(s)) & (write_half == 1'(h));

            abt_clock_gate u_half_gate (
                .clk          (clk),
                .enable       (half_load),
                .reset_active (!rst_n),
                .scan_en      (scan_en),
                .gclk         (half_clk)
            );

            logic [127:0] half_data;

            always_ff @(posedge half_clk) begin
                half_data <= row_word;
            end

            assign slot_data[s][128*h +: 128] = half_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= '0;
            write_half <= 1'b0;
            read_slot  <= '0;
            full_slots <= '0;
        end else begin
            if (row_in) begin
                write_half <= !write_half;
                if (write_half) begin
                    write_slot <= write_slot + 2'd1;
                end
            end
            if (beat_out) begin
                read_slot <= read_slot + 2'd1;
            end
            full_slots <= full_slots + 3'(beat_in) - 3'(beat_out);
        end
    end

    // count rows issued and not yet moved to the output
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + 4'(issue) - (beat_out ? 4'd2 : 4'd0);
        end
    end

    // load the output register when it is empty or its beat is taken
    logic [8:0] out_index;
    logic       out_free;

    assign out_free = !dr_valid | dr_ready;
    assign beat_out = out_free & (full_slots != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dr_valid  <= 1'b0;
            dr_last   <= 1'b0;
            out_index <= '0;
        end else begin
            if (beat_out) begin
                dr_valid  <= 1'b1;
                dr_last   <= out_index == 9'd511;
                out_index <= out_index + 9'd1;
            end else if (dr_ready) begin
                dr_valid <= 1'b0;
                dr_last  <= 1'b0;
            end
        end
    end

    always_ff @(posedge out_clk) begin
        dr_data <= slot_data[read_slot];
    end

    abt_clock_gate u_out_gate (
        .clk          (clk),
        .enable       (beat_out),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gclk         (out_clk)
    );

    // end the drain when the last beat is taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= dr_valid & dr_ready & dr_last;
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

    // the reserve covers every row in flight
    no_slot_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(beat_in & (full_slots == 3'(SLOTS)) & !beat_out));

endmodule
