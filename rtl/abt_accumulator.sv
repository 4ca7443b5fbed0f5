// Accumulator unit

module abt_accumulator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               upd_valid,
    output logic               upd_ready,
    input  logic [1:0]         upd_bank,
    input  logic [7:0]         upd_row,
    input  logic [127:0]       upd_data,
    input  logic               upd_first,

    input  logic               drain_valid,
    output logic               drain_ready,
    input  logic [1:0]         drain_bank,
    input  logic [7:0]         drain_row,
    output logic               drain_rvalid,
    output logic [127:0]       drain_rdata,

    input  logic               reg_valid,
    output logic               reg_granted,
    input  logic               reg_write,
    input  logic [1:0]         reg_bank,
    input  logic [7:0]         reg_row,
    input  logic [1:0]         reg_word,
    input  logic [31:0]        reg_wdata,
    output logic               reg_done,
    output logic [31:0]        reg_rdata,

    output logic [3:0]         bank_enable,
    output logic [3:0]         bank_write,
    output logic [3:0][7:0]    bank_addr,
    output logic [127:0]       bank_wdata,
    input  logic [3:0][127:0]  bank_rdata
);

    localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // Stage k holds the access granted k cycles ago. Stage 1 reads the
    // bank, stage 3 has the row, stage 6 writes the bank.
    logic [6:1]       stage_valid;
    logic [6:1][1:0]  stage_bank;
    logic [6:1][7:0]  stage_row;
    logic [6:1]       stage_write;
    logic [3:0]       port_busy;
    logic [6:1]       stage_register;
    logic [2:1]       stage_read;
    logic [3:1]       stage_first;
    logic [3:1]       stage_drain;
    logic [3:1]       stage_forward;

    logic             gated_clk;
    logic             pipeline_active;

    // compare one request against the writes in flight
    function automatic logic [5:1] row_hits(input logic [1:0] bank, input logic [7:0] row,
                                            input logic [6:1] write,
                                            input logic [6:1][1:0] banks, input logic [6:1][7:0] rows);
        logic [5:1] hits;
        for (int k = 1; k <= 5; k++) begin
            hits[k] = write[k] & (banks[k] == bank) & (rows[k] == row);
        end
        return hits;
    endfunction

    logic [5:1] lane_hits;
    logic [5:1] drain_hits;
    logic       lane_blocked;
    logic       register_blocked;
    logic       register_forward;
    logic       drain_blocked;
    logic       lane_grant;
    logic       register_grant;
    logic       drain_grant;
    logic       any_grant;

    assign lane_hits  = row_hits(upd_bank, upd_row, stage_write, stage_bank, stage_row);
    assign drain_hits = row_hits(drain_bank, drain_row, stage_write, stage_bank, stage_row);

    // A same-row hit two stages ahead is stalled, because the older sum is
    // not out of the adder when the newer access needs its row. A hit three
    // stages ahead takes the older sum from the write stage instead of the
    // stale bank row. Other hits wait until the older write is in the bank.
    assign lane_blocked  = lane_hits[1] | lane_hits[2] | lane_hits[4] | lane_hits[5]
                         | (port_busy[upd_bank] & !upd_first);
    assign drain_blocked = drain_hits[1] | drain_hits[2] | drain_hits[4] | drain_hits[5]
                         | port_busy[drain_bank];

    // The register address is held from the cycle before reg_valid rises
    // until reg_done, so its hits are found a cycle early against the
    // accesses that will sit in each stage. This keeps the register grant
    // off the lane compare.
    logic [5:1] register_next_hits;
    logic       register_next_busy;
    logic [1:0] register_hit_request;

    assign register_hit_request[0] = lane_grant & (upd_bank == reg_bank) & (upd_row == reg_row);
    assign register_hit_request[1] = register_grant & reg_write;

    always_comb begin
        register_next_hits[1] = |register_hit_request;
        for (int k = 2; k <= 5; k++) begin
            register_next_hits[k] = stage_write[k-1] & (stage_bank[k-1] == reg_bank) & (stage_row[k-1] == reg_row);
        end
    end

    assign register_next_busy = stage_write[4] & (stage_bank[4] == reg_bank);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            register_blocked <= 1'b0;
            register_forward <= 1'b0;
        end else begin
            register_blocked <= register_next_hits[1] | register_next_hits[2] | register_next_hits[4]
                              | register_next_hits[5] | register_next_busy;
            register_forward <= register_next_hits[3];
        end
    end

    // The register block sees its grant a cycle late, from a register, and
    // leaves reg_valid up in that cycle. The request is masked then so that
    // it is not granted twice.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_granted <= 1'b0;
        end else begin
            reg_granted <= register_grant;
        end
    end

    // grant lanes first, then registers, then the drain
    assign upd_ready      = !lane_blocked;
    assign lane_grant     = upd_valid & upd_ready;
    assign register_grant = reg_valid & !reg_granted & !register_blocked & !lane_grant;
    assign drain_ready    = !drain_blocked & !lane_grant & !register_grant;
    assign drain_grant    = drain_valid & drain_ready;
    assign any_grant      = lane_grant | register_grant | drain_grant;

    // select the granted access
    logic [1:0] grant_bank;
    logic [7:0] grant_row;
    logic       grant_read;
    logic       grant_write;
    logic       grant_forward;

    always_comb begin
        if (lane_grant) begin
            grant_bank    = upd_bank;
            grant_row     = upd_row;
            grant_read    = !upd_first;
            grant_write   = 1'b1;
            grant_forward = lane_hits[3];
        end else if (register_grant) begin
            grant_bank    = reg_bank;
            grant_row     = reg_row;
            grant_read    = 1'b1;
            grant_write   = reg_write;
            grant_forward = register_forward;
        end else begin
            grant_bank    = drain_bank;
            grant_row     = drain_row;
            grant_read    = 1'b1;
            grant_write   = 1'b0;
            grant_forward = drain_hits[3];
        end
    end

    // advance the access stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_write <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], any_grant};
            stage_write <= {stage_write[5:1], any_grant & grant_write};
        end
    end

    always_ff @(posedge gated_clk) begin
        stage_bank     <= {stage_bank[5:1], grant_bank};
        stage_row      <= {stage_row[5:1], grant_row};
        stage_register <= {stage_register[5:1], register_grant};
        stage_read     <= {stage_read[1], grant_read};
        stage_first    <= {stage_first[2:1], lane_grant & upd_first};
        stage_drain    <= {stage_drain[2:1], drain_grant};
        stage_forward  <= {stage_forward[2:1], grant_forward};
    end

    // Mark a bank whose port is taken by a write in the next cycle. It is
    // found from stage 4 a cycle ahead, so a request only selects a bit.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_busy <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                port_busy[b] <= stage_write[4] & (stage_bank[4] == 2'(b));
            end
        end
    end

    // drive the bank ports for the next cycle
    logic [3:0]      port_enable;
    logic [3:0]      port_write;
    logic [3:0][7:0] port_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_enable <= '0;
            port_write  <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                port_enable[b] <= port_busy[b] | (any_grant & grant_read & (grant_bank == 2'(b)));
                port_write[b]  <= port_busy[b];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int b = 0; b < 4; b++) begin
            port_addr[b] <= port_busy[b] ? stage_row[5] : grant_row;
        end
    end

    assign bank_enable = port_enable;
    assign bank_write  = port_write;
    assign bank_addr   = port_addr;

    // register the row read in stage 1
    logic [127:0] read_row;
    logic         read_clk;

    abt_clock_gate u_read_gate (
        .clk          (clk),
        .enable       (stage_valid[2] & stage_read[2]),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gclk         (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_row <= bank_rdata[stage_bank[2]];
    end

    // carry the lane data to the adders
    logic [3:1][127:0] lane_data;

    always_ff @(posedge gated_clk) begin
        lane_data <= {lane_data[2:1], upd_data};
    end

    // take the row, or the sum that the write stage holds for it
    logic [127:0] write_data;
    logic [127:0] row_value;

    assign row_value = stage_forward[3] ? write_data : read_row;

    // add four columns
    logic [127:0] sum;
    logic [127:0] addend;
    logic         adder_enable;

    assign adder_enable = |(stage_write[5:3] & ~stage_register[5:3]);

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            addend[32*i +: 32] = stage_first[3] ? NEGATIVE_ZERO : row_value[32*i +: 32];
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_adder
        abt_fp32_add #(.STAGES(3)) u_add (
            .clk    (clk),
            .enable (adder_enable),
            .a      (addend[32*i +: 32]),
            .b      (lane_data[3][32*i +: 32]),
            .sum    (sum[32*i +: 32])
        );
    end

    // merge a register write into its row
    logic [127:0] register_row;
    logic         register_clk;

    abt_clock_gate u_register_gate (
        .clk          (clk),
        .enable       (stage_valid[3] & stage_register[3]),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gclk         (register_clk)
    );

    always_ff @(posedge register_clk) begin
        for (int i = 0; i < 4; i++) begin
            register_row[32*i +: 32] <= (reg_word == 2'(i)) ? reg_wdata : row_value[32*i +: 32];
        end
    end

    assign write_data = stage_register[6] ? register_row : sum;
    assign bank_wdata = write_data;

    // answer register accesses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_done  <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_done <= stage_valid[3] & stage_register[3];
            if (stage_valid[3] & stage_register[3]) begin
                reg_rdata <= row_value[32*reg_word +: 32];
            end
        end
    end

    // return drain rows in stage 3
    assign drain_rvalid = stage_valid[3] & stage_drain[3];
    assign drain_rdata  = row_value;

    assign pipeline_active = upd_valid | reg_valid | drain_valid | (|stage_valid);

    // stop the stage registers while nothing is in flight
    abt_clock_gate u_clock_gate (
        .clk          (clk),
        .enable       (pipeline_active),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gclk         (gated_clk)
    );

    // Assertions are judged once the reset has been low here. The reset
    // comes through register stages of the top, which start at any value.
    // The flag drives no logic, and synthesis removes it.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // one access a bank port a cycle
    bank_port_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(any_grant & grant_read & port_busy[grant_bank]));

endmodule
