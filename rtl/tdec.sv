// ===========================================================================
// tdec.sv : Mendota-TDEC turbo TCM decoder top
// ===========================================================================

module tdec
    import tdec_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    // Core clock and reset
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Symbol stream
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [23:0] sym_data,
    input  logic        sym_last,

    // Decoded-bit stream
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [31:0] dec_data,
    output logic        dec_last,

    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    // Scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [31:0] scan_in,
    output logic [31:0] scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------

    logic core_reset_n;

    tdec_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    // The frame and error counts follow the register block's reset, taken
    // on a core_clk edge because the status crossing loads from them
    logic count_reset_n;

    tdec_link_reset u_count_reset_sync (
        .clk          (core_clk),
        .local_rst_n  (1'b1),
        .remote_rst_n (hresetn),
        .scan_mode    (scan_mode),
        .rst_n_out    (count_reset_n)
    );

    // -----------------------------------------------------------------------
    // Register block
    // -----------------------------------------------------------------------

    logic        cfg_enable_next;
    logic [2:0]  cfg_iterations;
    logic [2:0]  cfg_metric_shift;
    logic [15:0] stat_frame_count;
    logic [15:0] stat_error_count;
    logic        stat_busy;

    tdec_register_block u_register_block (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .irq              (irq),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .core_reset_n     (core_reset_n),
        .scan_mode        (scan_mode),
        .cfg_enable_next  (cfg_enable_next),
        .cfg_iterations   (cfg_iterations),
        .cfg_metric_shift (cfg_metric_shift),
        .stat_frame_count (stat_frame_count),
        .stat_error_count (stat_error_count),
        .stat_busy        (stat_busy)
    );

    // -----------------------------------------------------------------------
    // Front end
    // -----------------------------------------------------------------------

    logic        frame_received;
    logic        frame_buffer;
    logic [2:0]  frame_iterations;
    logic        framing_error;
    logic        receiving;
    logic [1:0]  buffer_free;
    logic [3:0]  symbol_write_enable;
    logic [8:0]  symbol_write_address;
    logic [31:0] symbol_write_data_0;
    logic [31:0] symbol_write_data_1;

    tdec_front_end u_front_end (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .sym_valid        (sym_valid),
        .sym_ready        (sym_ready),
        .sym_data         (sym_data),
        .sym_last         (sym_last),
        .cfg_enable_next  (cfg_enable_next),
        .cfg_iterations   (cfg_iterations),
        .cfg_metric_shift (cfg_metric_shift),
        .buffer_free      (buffer_free),
        .frame_received   (frame_received),
        .frame_buffer     (frame_buffer),
        .frame_iterations (frame_iterations),
        .framing_error    (framing_error),
        .receiving        (receiving),
        .write_enable     (symbol_write_enable),
        .write_address    (symbol_write_address),
        .write_data_0     (symbol_write_data_0),
        .write_data_1     (symbol_write_data_1)
    );

    // -----------------------------------------------------------------------
    // Frame control
    // -----------------------------------------------------------------------

    logic                                          pass_start;
    logic                                          pass_outer;
    logic                                          pass_first;
    logic                                          pass_last;
    logic [NUM_ENGINES-1:0][1:0]                   pass_sub_block;
    logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] previous_alpha_end;
    logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] next_beta_start;
    logic                                          in_valid;
    logic                                          extrinsic_read;
    logic [7:0]                                    read_step;
    logic [3:0]                                    symbol_read_enable;
    logic [8:0]                                    symbol_read_address;
    logic                                          decoded_half;
    logic                                          packer_busy;
    logic [1:0]                                    half_complete;
    logic                                          frame_delivered;
    logic                                          delivered_half;

    logic [NUM_ENGINES-1:0]                        engine_pass_done;
    logic [NUM_ENGINES-1:0]                        engine_alpha_end_valid;
    logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] engine_alpha_end;
    logic [NUM_ENGINES-1:0]                        engine_beta_start_valid;
    logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] engine_beta_start;
    logic [NUM_ENGINES-1:0]                        engine_out_valid;
    logic [NUM_ENGINES-1:0][7:0]                   engine_out_step;
    logic [NUM_ENGINES-1:0][31:0]                  engine_out_extrinsic;
    logic [NUM_ENGINES-1:0][2:0]                   engine_out_decision;

    tdec_frame_control #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_frame_control (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .count_rst_n         (count_reset_n),
        .frame_received      (frame_received),
        .frame_buffer        (frame_buffer),
        .frame_iterations    (frame_iterations),
        .framing_error       (framing_error),
        .receiving           (receiving),
        .buffer_free         (buffer_free),
        .pass_start          (pass_start),
        .pass_outer          (pass_outer),
        .pass_first          (pass_first),
        .pass_last           (pass_last),
        .pass_sub_block      (pass_sub_block),
        .previous_alpha_end  (previous_alpha_end),
        .next_beta_start     (next_beta_start),
        .in_valid            (in_valid),
        .pass_done           (engine_pass_done[0]),
        .alpha_end_valid     (engine_alpha_end_valid[0]),
        .alpha_end           (engine_alpha_end),
        .beta_start_valid    (engine_beta_start_valid[0]),
        .beta_start          (engine_beta_start),
        .extrinsic_read      (extrinsic_read),
        .read_step           (read_step),
        .symbol_read_enable  (symbol_read_enable),
        .symbol_read_address (symbol_read_address),
        .decoded_half        (decoded_half),
        .packer_busy         (packer_busy),
        .half_complete       (half_complete),
        .frame_delivered     (frame_delivered),
        .delivered_half      (delivered_half),
        .stat_frame_count    (stat_frame_count),
        .stat_error_count    (stat_error_count),
        .stat_busy           (stat_busy)
    );

    // -----------------------------------------------------------------------
    // Lanes: symbol memories, extrinsic bank and capture registers
    // -----------------------------------------------------------------------

    logic [3:0][31:0] symbol_capture_0;
    logic [3:0][31:0] symbol_capture_1;
    logic [3:0][31:0] extrinsic_capture;
    logic [3:0]       bank_read_enable;
    logic [3:0][7:0]  bank_read_address;
    logic [3:0]       bank_write_enable;
    logic [3:0][7:0]  bank_write_address;
    logic [3:0][31:0] bank_write_data;

    for (genvar q = 0; q < SUB_BLOCKS; q++) begin : g_lane

        logic [31:0] symbol_read_data_0;
        logic [31:0] symbol_read_data_1;
        logic [31:0] extrinsic_read_data;

        tdec_sram_512x32 u_sym_mem_0 (
            .clk           (core_clk),
            .write_enable  (symbol_write_enable[q]),
            .write_address (symbol_write_address),
            .write_data    (symbol_write_data_0),
            .read_enable   (symbol_read_enable[q]),
            .read_address  (symbol_read_address),
            .read_data     (symbol_read_data_0)
        );

        tdec_sram_512x32 u_sym_mem_1 (
            .clk           (core_clk),
            .write_enable  (symbol_write_enable[q]),
            .write_address (symbol_write_address),
            .write_data    (symbol_write_data_1),
            .read_enable   (symbol_read_enable[q]),
            .read_address  (symbol_read_address),
            .read_data     (symbol_read_data_1)
        );

        tdec_sram_256x32 u_ext_mem (
            .clk           (core_clk),
            .write_enable  (bank_write_enable[q]),
            .write_address (bank_write_address[q]),
            .write_data    (bank_write_data[q]),
            .read_enable   (bank_read_enable[q]),
            .read_address  (bank_read_address[q]),
            .read_data     (extrinsic_read_data)
        );

        // Read data leaves the macros half a cycle late and is captured here
        always_ff @(posedge core_clk) begin
            symbol_capture_0[q]  <= symbol_read_data_0;
            symbol_capture_1[q]  <= symbol_read_data_1;
            extrinsic_capture[q] <= extrinsic_read_data;
        end

    end

    // -----------------------------------------------------------------------
    // Crossbar
    // -----------------------------------------------------------------------

    logic [NUM_ENGINES-1:0][31:0] engine_apriori;

    tdec_crossbar #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_crossbar (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .pass_outer         (pass_outer),
        .sub_block          (pass_sub_block),
        .read_request       (extrinsic_read),
        .read_step          (read_step),
        .bank_read_enable   (bank_read_enable),
        .bank_read_address  (bank_read_address),
        .bank_read_data     (extrinsic_capture),
        .engine_apriori     (engine_apriori),
        .engine_valid       (engine_out_valid[0]),
        .engine_step        (engine_out_step[0]),
        .engine_extrinsic   (engine_out_extrinsic),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data)
    );

    // -----------------------------------------------------------------------
    // Engines
    // -----------------------------------------------------------------------

    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine

        tdec_engine #(
            .NUM_ENGINES (NUM_ENGINES)
        ) u_engine (
            .clk                (core_clk),
            .rst_n              (core_reset_n),
            .scan_en            (scan_en),
            .scan_mode          (scan_mode),
            .pass_start         (pass_start),
            .pass_outer         (pass_outer),
            .pass_first         (pass_first),
            .pass_last          (pass_last),
            .pass_sub_block     (pass_sub_block[e]),
            .previous_alpha_end (previous_alpha_end[e]),
            .next_beta_start    (next_beta_start[e]),
            .in_valid           (in_valid),
            .in_sym0            (symbol_capture_0[pass_sub_block[e]]),
            .in_sym1            (symbol_capture_1[pass_sub_block[e]]),
            .in_apriori         (engine_apriori[e]),
            .out_valid          (engine_out_valid[e]),
            .out_step           (engine_out_step[e]),
            .out_extrinsic      (engine_out_extrinsic[e]),
            .out_decision       (engine_out_decision[e]),
            .alpha_end_valid    (engine_alpha_end_valid[e]),
            .alpha_end          (engine_alpha_end[e]),
            .beta_start_valid   (engine_beta_start_valid[e]),
            .beta_start         (engine_beta_start[e]),
            .pass_done          (engine_pass_done[e])
        );

    end

    // The engines run in lockstep, so engine 0 stands for all of them
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
        (engine_out_valid == {NUM_ENGINES{engine_out_valid[0]}})
        && (engine_pass_done == {NUM_ENGINES{engine_pass_done[0]}})
        && (engine_alpha_end_valid == {NUM_ENGINES{engine_alpha_end_valid[0]}})
        && (engine_beta_start_valid == {NUM_ENGINES{engine_beta_start_valid[0]}}));

    // -----------------------------------------------------------------------
    // Decoded bits
    // -----------------------------------------------------------------------

    logic        decoded_write_enable;
    logic [7:0]  decoded_write_address;
    logic [31:0] decoded_write_data;
    logic        decoded_read_enable;
    logic [7:0]  decoded_read_address;
    logic [31:0] decoded_read_data;
    logic [31:0] decoded_capture;

    tdec_decision_packer #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_decision_packer (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .pass_last       (pass_last),
        .pass_outer      (pass_outer),
        .sub_block       (pass_sub_block),
        .decoded_half    (decoded_half),
        .engine_valid    (engine_out_valid[0]),
        .engine_step     (engine_out_step[0]),
        .engine_decision (engine_out_decision),
        .write_enable    (decoded_write_enable),
        .write_address   (decoded_write_address),
        .write_data      (decoded_write_data),
        .busy            (packer_busy)
    );

    tdec_sram_256x32 u_dec_mem (
        .clk           (core_clk),
        .write_enable  (decoded_write_enable),
        .write_address (decoded_write_address),
        .write_data    (decoded_write_data),
        .read_enable   (decoded_read_enable),
        .read_address  (decoded_read_address),
        .read_data     (decoded_read_data)
    );

    always_ff @(posedge core_clk) begin
        decoded_capture <= decoded_read_data;
    end

    tdec_output_stream u_output_stream (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .half_complete   (half_complete),
        .frame_delivered (frame_delivered),
        .delivered_half  (delivered_half),
        .read_enable     (decoded_read_enable),
        .read_address    (decoded_read_address),
        .read_data       (decoded_capture),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (dec_data),
        .dec_last        (dec_last)
    );

endmodule
