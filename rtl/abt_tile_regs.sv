// Tile registers

module abt_tile_regs #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         rb_req,
    input  logic         rb_we,
    input  logic [7:0]   rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,

    input  logic         busy,
    input  logic         pass_open,
    input  logic         receiver_idle,
    input  logic         broadcast_error,
    input  logic         engine_busy,
    input  logic         pair_retired,
    output logic         hold,

    output logic         test_start,
    output logic         test_clear,
    input  logic         test_running,
    input  logic         test_done,
    input  logic         test_failed,
    input  logic [10:0]  test_fail_record,

    output logic         mem_valid,
    input  logic         mem_granted,
    output logic         mem_write,
    output logic [1:0]   mem_bank,
    output logic [7:0]   mem_row,
    output logic [1:0]   mem_word,
    output logic [31:0]  mem_wdata,
    input  logic         mem_done,
    input  logic [31:0]  mem_rdata
);

    localparam logic [5:0] CONFIG       = 6'h00;
    localparam logic [5:0] STATUS       = 6'h01;
    localparam logic [5:0] CONTROL      = 6'h02;
    localparam logic [5:0] PAIRS        = 6'h03;
    localparam logic [5:0] BUSY_CYCLES  = 6'h04;
    localparam logic [5:0] MEM_ADDR     = 6'h05;
    localparam logic [5:0] MEM_DATA     = 6'h06;
    localparam logic [5:0] TEST_FAIL    = 6'h07;
    localparam logic [5:0] CYCLES       = 6'h08;
    localparam logic [5:0] FIRST_RETIRE = 6'h09;
    localparam logic [5:0] LAST_RETIRE  = 6'h0A;
    localparam logic [5:0] UNMAPPED     = 6'h3F;

    // register the request
    logic        request;
    logic        request_write;
    logic [5:0]  request_index;
    logic [31:0] request_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= rb_req;
        end
    end

    always_ff @(posedge clk) begin
        if (rb_req) begin
            request_write <= rb_we;
            request_index <= (rb_addr[1:0] == 2'd0) ? rb_addr[7:2] : UNMAPPED;
            request_data  <= rb_wdata;
        end
    end

    // count cycles, pairs and busy cycles
    logic [31:0] cycles;
    logic [31:0] pairs;
    logic [31:0] busy_cycles;
    logic [31:0] first_retire;
    logic [31:0] last_retire;
    logic        retired_any;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycles       <= '0;
            pairs        <= '0;
            busy_cycles  <= '0;
            first_retire <= '0;
            last_retire  <= '0;
            retired_any  <= 1'b0;
        end else begin
            cycles <= cycles + 32'd1;
            if (engine_busy) begin
                busy_cycles <= busy_cycles + 32'd1;
            end
            if (pair_retired) begin
                pairs       <= pairs + 32'd1;
                last_retire <= cycles;
                retired_any <= 1'b1;
                if (!retired_any) begin
                    first_retire <= cycles;
                end
            end
        end
    end

    // sequence accesses that take more than a cycle
    typedef enum logic [2:0] {
        IDLE,
        MEM_REQUEST,
        MEM_WAIT,
        START_WAIT,
        START_DECIDE
    } state_t;

    state_t state;

    logic        mem_access;
    logic        start_access;
    logic        simple_access;
    logic        start_refused;
    logic        refused;
    logic [11:0] mem_address;

    assign mem_access    = request & (request_index == MEM_DATA) & !test_running;
    assign start_access  = request & request_write & (request_index == CONTROL) & request_data[0];
    assign simple_access = request & !mem_access & !start_access;

    // Refuse a start while a packet may still arrive or the pass is open.
    // The broadcast input is held for two cycles first, so that a beat
    // taken just before shows up as a busy receiver.
    assign start_refused = pass_open | !receiver_idle | test_running;
    assign test_start    = (state == START_DECIDE) & !start_refused;
    assign test_clear    = request & request_write & (request_index == CONTROL) & request_data[1];
    assign hold          = (state == START_WAIT) | (state == START_DECIDE) | test_running;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (mem_access) begin
                        state <= MEM_REQUEST;
                    end else if (start_access) begin
                        state <= START_WAIT;
                    end
                end
                MEM_REQUEST: begin
                    if (mem_granted) begin
                        state <= MEM_WAIT;
                    end
                end
                MEM_WAIT: begin
                    if (mem_done) begin
                        state <= IDLE;
                    end
                end
                START_WAIT: begin
                    state <= START_DECIDE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // keep the memory test refusal until cleared
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if ((state == START_DECIDE) & start_refused) begin
            refused <= 1'b1;
        end else if (test_clear) begin
            refused <= 1'b0;
        end
    end

    // Keep the accumulator address through a core reset, because the bridge
    // repeats or delays an access that the reset meets, and that access must
    // reach the same word.
    always_ff @(posedge clk) begin
        if (simple_access & request_write & (request_index == MEM_ADDR)) begin
            mem_address <= request_data[11:0];
        end
    end

    assign mem_valid = state == MEM_REQUEST;
    assign mem_write = request_write;
    assign mem_bank  = mem_address[11:10];
    assign mem_row   = mem_address[9:2];
    assign mem_word  = mem_address[1:0];
    assign mem_wdata = request_data;

    // select the read data
    logic [31:0] status;
    logic [31:0] read_data;

    assign status = {25'd0, broadcast_error, refused, test_failed, test_done, test_running, pass_open, busy};

    always_comb begin
        case (request_index)
            CONFIG:       read_data = 32'(LANES);
            STATUS:       read_data = status;
            PAIRS:        read_data = pairs;
            BUSY_CYCLES:  read_data = busy_cycles;
            MEM_ADDR:     read_data = {20'd0, mem_address};
            TEST_FAIL:    read_data = {21'd0, test_fail_record};
            CYCLES:       read_data = cycles;
            FIRST_RETIRE: read_data = first_retire;
            LAST_RETIRE:  read_data = last_retire;
            default:      read_data = '0;
        endcase
    end

    // acknowledge with the data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rb_ack   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack <= simple_access | (state == START_DECIDE) | ((state == MEM_WAIT) & mem_done);
            if (simple_access) begin
                rb_rdata <= request_write ? '0 : read_data;
            end else if ((state == MEM_WAIT) & mem_done) begin
                rb_rdata <= request_write ? '0 : mem_rdata;
            end else if (state == START_DECIDE) begin
                rb_rdata <= '0;
            end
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

    // the bus holds one request at a time
    one_request: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !request | (state == IDLE));

endmodule
