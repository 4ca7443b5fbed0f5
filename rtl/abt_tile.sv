// Attention backward tile

module abt_tile (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         bc_valid,
    input  logic         bc_last,
    input  logic [255:0] bc_data,
    output logic         bc_ready,

    output logic         dr_valid,
    output logic         dr_last,
    output logic [255:0] dr_data,
    input  logic         dr_ready,

    input  logic         rb_req,
    input  logic         rb_we,
    input  logic [7:0]   rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,

    output logic         busy,
    output logic         error,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Scan chains are stitched after placement, which replaces these ties.
    assign scan_out = '0;

    // register the reset
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // broadcast receiver
    logic           hold;
    logic           receiver_idle;
    logic           receiver_busy;
    logic           broadcast_error;
    logic           pass_open;
    logic           rx_kv_write;
    logic [7:0]     rx_kv_addr;
    logic [127:0]   rx_kv_wdata;
    logic           rx_ob_write;
    logic           rx_ob_buffer;
    logic [7:0]     rx_ob_addr;
    logic [63:0]    rx_ob_wdata;
    logic           pair_valid;
    logic           pair_ready;
    logic           pair_buffer;
    logic           pair_key;
    logic           pair_first;
    logic           pair_last;
    logic [7:0]     scale_q;
    logic [7:0]     scale_do;
    logic [7:0]     scale_k;
    logic [7:0]     scale_v;
    logic [511:0]   lse_0;
    logic [511:0]   lse_1;
    logic [511:0]   dsum_0;
    logic [511:0]   dsum_1;
    logic           pair_retired;
    logic           pair_retired_buffer;
    logic           pair_retired_last;
    logic           drain_start;
    logic [1:0]     key_touched;
    logic           drain_done;

    abt_bc_receiver u_receiver (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .bc_valid            (bc_valid),
        .bc_last             (bc_last),
        .bc_data             (bc_data),
        .bc_ready            (bc_ready),
        .hold                (hold),
        .idle                (receiver_idle),
        .error               (broadcast_error),
        .pass_open           (pass_open),
        .busy                (receiver_busy),
        .kv_write            (rx_kv_write),
        .kv_write_addr       (rx_kv_addr),
        .kv_wdata            (rx_kv_wdata),
        .ob_write            (rx_ob_write),
        .ob_write_buffer     (rx_ob_buffer),
        .ob_write_addr       (rx_ob_addr),
        .ob_wdata            (rx_ob_wdata),
        .pair_valid          (pair_valid),
        .pair_ready          (pair_ready),
        .pair_buffer         (pair_buffer),
        .pair_key            (pair_key),
        .pair_first          (pair_first),
        .pair_last           (pair_last),
        .scale_q             (scale_q),
        .scale_do            (scale_do),
        .scale_k             (scale_k),
        .scale_v             (scale_v),
        .lse_0               (lse_0),
        .lse_1               (lse_1),
        .dsum_0              (dsum_0),
        .dsum_1              (dsum_1),
        .pair_retired        (pair_retired),
        .pair_retired_buffer (pair_retired_buffer),
        .pair_retired_last   (pair_retired_last),
        .drain_start         (drain_start),
        .key_touched         (key_touched),
        .drain_done          (drain_done)
    );

    // pair engine
    logic           ob_read;
    logic           ob_buffer;
    logic [7:0]     ob_addr;
    logic [63:0]    ob_rdata;
    logic           kv_read;
    logic [7:0]     kv_addr;
    logic [127:0]   kv_rdata;
    logic           pds_enable;
    logic           pds_write;
    logic [7:0]     pds_addr;
    logic [31:0]    pds_wdata;
    logic [31:0]    pds_rdata;
    logic           upd_valid;
    logic           upd_ready;
    logic [1:0]     upd_bank;
    logic [7:0]     upd_row;
    logic [127:0]   upd_data;
    logic           upd_first;
    logic           engine_busy;

    abt_pair_engine u_engine (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .pair_valid          (pair_valid),
        .pair_ready          (pair_ready),
        .pair_buffer         (pair_buffer),
        .pair_key            (pair_key),
        .pair_first          (pair_first),
        .pair_last           (pair_last),
        .scale_q             (scale_q),
        .scale_do            (scale_do),
        .scale_k             (scale_k),
        .scale_v             (scale_v),
        .lse_0               (lse_0),
        .lse_1               (lse_1),
        .dsum_0              (dsum_0),
        .dsum_1              (dsum_1),
        .pair_retired        (pair_retired),
        .pair_retired_buffer (pair_retired_buffer),
        .pair_retired_last   (pair_retired_last),
        .ob_read             (ob_read),
        .ob_buffer           (ob_buffer),
        .ob_addr             (ob_addr),
        .ob_rdata            (ob_rdata),
        .kv_read             (kv_read),
        .kv_addr             (kv_addr),
        .kv_rdata            (kv_rdata),
        .pds_enable          (pds_enable),
        .pds_write           (pds_write),
        .pds_addr            (pds_addr),
        .pds_wdata           (pds_wdata),
        .pds_rdata           (pds_rdata),
        .upd_valid           (upd_valid),
        .upd_ready           (upd_ready),
        .upd_bank            (upd_bank),
        .upd_row             (upd_row),
        .upd_data            (upd_data),
        .upd_first           (upd_first),
        .busy                (engine_busy)
    );

    // accumulator unit
    logic              drain_read_valid;
    logic              drain_read_ready;
    logic [1:0]        drain_read_bank;
    logic [7:0]        drain_read_row;
    logic              drain_row_valid;
    logic [127:0]      drain_row_data;
    logic              mem_valid;
    logic              mem_granted;
    logic              mem_write;
    logic [1:0]        mem_bank;
    logic [7:0]        mem_row;
    logic [1:0]        mem_word;
    logic [31:0]       mem_wdata;
    logic              mem_done;
    logic [31:0]       mem_rdata;
    logic [3:0]        bank_enable;
    logic [3:0]        bank_write;
    logic [3:0][7:0]   bank_addr;
    logic [127:0]      bank_wdata;
    logic [3:0][127:0] bank_rdata;

    abt_accumulator u_accumulator (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .upd_valid    (upd_valid),
        .upd_ready    (upd_ready),
        .upd_bank     (upd_bank),
        .upd_row      (upd_row),
        .upd_data     (upd_data),
        .upd_first    (upd_first),
        .drain_valid  (drain_read_valid),
        .drain_ready  (drain_read_ready),
        .drain_bank   (drain_read_bank),
        .drain_row    (drain_read_row),
        .drain_rvalid (drain_row_valid),
        .drain_rdata  (drain_row_data),
        .reg_valid    (mem_valid),
        .reg_granted  (mem_granted),
        .reg_write    (mem_write),
        .reg_bank     (mem_bank),
        .reg_row      (mem_row),
        .reg_word     (mem_word),
        .reg_wdata    (mem_wdata),
        .reg_done     (mem_done),
        .reg_rdata    (mem_rdata),
        .bank_enable  (bank_enable),
        .bank_write   (bank_write),
        .bank_addr    (bank_addr),
        .bank_wdata   (bank_wdata),
        .bank_rdata   (bank_rdata)
    );

    // drain
    abt_tile_drain u_drain (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .start       (drain_start),
        .key_touched (key_touched),
        .done        (drain_done),
        .read_valid  (drain_read_valid),
        .read_ready  (drain_read_ready),
        .read_bank   (drain_read_bank),
        .read_row    (drain_read_row),
        .row_valid   (drain_row_valid),
        .row_data    (drain_row_data),
        .dr_valid    (dr_valid),
        .dr_last     (dr_last),
        .dr_data     (dr_data),
        .dr_ready    (dr_ready)
    );

    // registers
    logic         test_start;
    logic         test_clear;
    logic         test_running;
    logic         test_done;
    logic         test_failed;
    logic [10:0]  test_fail_record;

    abt_tile_regs u_regs (
        .clk              (clk),
        .rst_n            (reset_n),
        .rb_req           (rb_req),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack),
        .rb_rdata         (rb_rdata),
        .busy             (receiver_busy),
        .pass_open        (pass_open),
        .receiver_idle    (receiver_idle),
        .broadcast_error  (broadcast_error),
        .engine_busy      (engine_busy),
        .pair_retired     (pair_retired),
        .hold             (hold),
        .test_start       (test_start),
        .test_clear       (test_clear),
        .test_running     (test_running),
        .test_done        (test_done),
        .test_failed      (test_failed),
        .test_fail_record (test_fail_record),
        .mem_valid        (mem_valid),
        .mem_granted      (mem_granted),
        .mem_write        (mem_write),
        .mem_bank         (mem_bank),
        .mem_row          (mem_row),
        .mem_word         (mem_word),
        .mem_wdata        (mem_wdata),
        .mem_done         (mem_done),
        .mem_rdata        (mem_rdata)
    );

    // memory test
    logic         test_enable;
    logic         test_write;
    logic [7:0]   test_addr;
    logic         test_value;
    logic [127:0] kv_store_rdata;
    logic [63:0]  ob0_rdata;
    logic [63:0]  ob1_rdata;

    abt_mbist u_mbist (
        .clk         (clk),
        .rst_n       (reset_n),
        .start       (test_start),
        .clear       (test_clear),
        .running     (test_running),
        .done        (test_done),
        .failed      (test_failed),
        .fail_record (test_fail_record),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_value  (test_value),
        .bank_rdata  (bank_rdata),
        .kv_rdata    (kv_store_rdata),
        .ob0_rdata   (ob0_rdata),
        .ob1_rdata   (ob1_rdata),
        .pds_rdata   (pds_rdata)
    );

    // accumulator banks
    abt_sram_256x128 u_bank_dv0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (bank_enable[0]),
        .write       (bank_write[0]),
        .addr        (bank_addr[0]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[0]),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({128{test_value}})
    );

    abt_sram_256x128 u_bank_dk0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (bank_enable[1]),
        .write       (bank_write[1]),
        .addr        (bank_addr[1]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[1]),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({128{test_value}})
    );

    abt_sram_256x128 u_bank_dv1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (bank_enable[2]),
        .write       (bank_write[2]),
        .addr        (bank_addr[2]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[2]),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({128{test_value}})
    );

    abt_sram_256x128 u_bank_dk1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (bank_enable[3]),
        .write       (bank_write[3]),
        .addr        (bank_addr[3]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[3]),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({128{test_value}})
    );

    // K/V store, written by key loads and read by the engine
    abt_sram_256x128 u_kv_store (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (rx_kv_write | kv_read),
        .write       (rx_kv_write),
        .addr        (rx_kv_write ? rx_kv_addr : kv_addr),
        .wdata       (rx_kv_wdata),
        .rdata       (kv_store_rdata),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({128{test_value}})
    );

    assign kv_rdata = kv_store_rdata;

    // operand buffers, one filled while the engine reads the other
    logic [1:0] ob_fill;
    logic [1:0] ob_engine;
    logic       ob_read_buffer;

    assign ob_fill[0]   = rx_ob_write & !rx_ob_buffer;
    assign ob_fill[1]   = rx_ob_write & rx_ob_buffer;
    assign ob_engine[0] = ob_read & !ob_buffer;
    assign ob_engine[1] = ob_read & ob_buffer;

    abt_sram_256x64 u_operand_buffer0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (ob_fill[0] | ob_engine[0]),
        .write       (ob_fill[0]),
        .addr        (ob_fill[0] ? rx_ob_addr : ob_addr),
        .wdata       (rx_ob_wdata),
        .rdata       (ob0_rdata),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({64{test_value}})
    );

    abt_sram_256x64 u_operand_buffer1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (ob_fill[1] | ob_engine[1]),
        .write       (ob_fill[1]),
        .addr        (ob_fill[1] ? rx_ob_addr : ob_addr),
        .wdata       (rx_ob_wdata),
        .rdata       (ob1_rdata),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({64{test_value}})
    );

    // return the data of the buffer read last cycle
    always_ff @(posedge clk) begin
        if (ob_read) begin
            ob_read_buffer <= ob_buffer;
        end
    end

    assign ob_rdata = ob_read_buffer ? ob1_rdata : ob0_rdata;

    // P/dS store
    abt_sram_256x32 u_pds_store (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (pds_enable),
        .write       (pds_write),
        .addr        (pds_addr),
        .wdata       (pds_wdata),
        .rdata       (pds_rdata),
        .test_active (test_running),
        .test_enable (test_enable),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  ({32{test_value}})
    );

    // register the status outputs
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy  <= 1'b0;
            error <= 1'b0;
        end else begin
            busy  <= receiver_busy;
            error <= broadcast_error;
        end
    end

    // Assertions are judged once the reset has been low here. The reset
    // comes through register stages of the top, which start at any value.
    // The flag drives no logic, and synthesis removes it.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // stores have one port each
    kv_port_single: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
        !(rx_kv_write & kv_read));

    ob_port_single: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
        !(ob_fill[0] & ob_engine[0]) & !(ob_fill[1] & ob_engine[1]));

    // verilator lint_off UNUSEDSIGNAL
    logic unused_scan;
    assign unused_scan = scan_mode ^ (^scan_in);
    // verilator lint_on UNUSEDSIGNAL

endmodule
