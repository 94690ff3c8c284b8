// ===========================================================================
// tdec_engine.sv : one engine, its two SISOs and their window buffer
// ===========================================================================

module tdec_engine
    import tdec_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         scan_mode,
    input  logic                         pass_start,
    input  logic                         pass_outer,
    input  logic                         pass_first,
    input  logic                         pass_last,
    input  logic [1:0]                   pass_sub_block,
    input  logic [STATE_VECTOR_BITS-1:0] previous_alpha_end,
    input  logic [STATE_VECTOR_BITS-1:0] next_beta_start,
    input  logic                         in_valid,
    input  logic [31:0]                  in_sym0,
    input  logic [31:0]                  in_sym1,
    input  logic [31:0]                  in_apriori,
    output logic                         out_valid,
    output logic [7:0]                   out_step,
    output logic [31:0]                  out_extrinsic,
    output logic [2:0]                   out_decision,
    output logic                         alpha_end_valid,
    output logic [STATE_VECTOR_BITS-1:0] alpha_end,
    output logic                         beta_start_valid,
    output logic [STATE_VECTOR_BITS-1:0] beta_start,
    output logic                         pass_done
);

    localparam int OUTER_VECTOR_BITS = OUTER_STATES * STATE_METRIC_BITS;

    // -----------------------------------------------------------------------
    // Local reset
    // -----------------------------------------------------------------------

    // The core reset reaches only this stage, which drives the engine's own
    // reset net. Every engine takes the same core reset, so all of them leave
    // reset on the same edge, one cycle after the rest of the core.
    logic engine_rst_n;

    tdec_reset_sync #(
        .STAGES (1)
    ) u_reset_stage (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (engine_rst_n)
    );

    // -----------------------------------------------------------------------
    // Input registers
    // -----------------------------------------------------------------------

    // Every input that comes from another lane is registered here, beside
    // the engine. Frame control and the crossbar send their part one cycle
    // ahead. The pass settings are held for a whole pass, and only the lane
    // select stays unregistered, because it also steers the symbol select
    // in front of these registers.
    logic                           start;
    logic                           step_valid;
    logic                           outer;
    logic                           first;
    logic [STATE_VECTOR_BITS-1:0]   neighbour_alpha;
    logic [STATE_VECTOR_BITS-1:0]   neighbour_beta;
    logic [31:0]                    symbol_0;
    logic [31:0]                    symbol_1;
    logic [3:0][EXTRINSIC_BITS-1:0] apriori_fields;
    logic [31:0]                    apriori_word;

    always_ff @(posedge clk or negedge engine_rst_n) begin
        if (!engine_rst_n) begin
            start      <= 1'b0;
            step_valid <= 1'b0;
            outer      <= 1'b0;
        end else begin
            start      <= pass_start;
            step_valid <= in_valid;
            outer      <= pass_outer;
        end
    end

    always_ff @(posedge clk) begin
        first           <= pass_first;
        neighbour_alpha <= previous_alpha_end;
        neighbour_beta  <= next_beta_start;
        symbol_0        <= in_sym0;
        symbol_1        <= in_sym1;
        for (int v = 0; v < 4; v++) begin
            apriori_fields[v] <= in_apriori[8*v +: EXTRINSIC_BITS];
        end
    end

    always_comb begin
        apriori_word = '0;
        for (int v = 0; v < 4; v++) begin
            apriori_word[8*v +: EXTRINSIC_BITS] = apriori_fields[v];
        end
    end

    // Start values: the known start of sub-block 0, zero in a first half
    // and at the end of the last sub-block, else the neighbour's values
    logic [STATE_VECTOR_BITS-1:0] known_start;
    logic [STATE_VECTOR_BITS-1:0] init_alpha;
    logic [STATE_VECTOR_BITS-1:0] init_beta_end;

    always_comb begin
        known_start = '0;
        for (int s = 1; s < INNER_STATES; s++) begin
            known_start[STATE_METRIC_BITS*s +: STATE_METRIC_BITS] = STATE_METRIC_BITS'(KNOWN_START_COST);
        end
    end

    always_comb begin
        if (pass_sub_block == 2'd0) begin
            init_alpha = known_start;
        end else if (first) begin
            init_alpha = '0;
        end else begin
            init_alpha = neighbour_alpha;
        end
        if ((pass_sub_block == 2'(SUB_BLOCKS - 1)) || first) begin
            init_beta_end = '0;
        end else begin
            init_beta_end = neighbour_beta;
        end
    end

    // -----------------------------------------------------------------------
    // Pass steering
    // -----------------------------------------------------------------------

    logic inner_start;
    logic outer_start;
    logic inner_active;
    logic outer_active;
    logic inner_done;
    logic outer_done;

    assign inner_start = start & ~outer;
    assign outer_start = start & outer;

    always_ff @(posedge clk or negedge engine_rst_n) begin
        if (!engine_rst_n) begin
            inner_active <= 1'b0;
            outer_active <= 1'b0;
        end else begin
            if (inner_start) begin
                inner_active <= 1'b1;
            end else if (inner_done) begin
                inner_active <= 1'b0;
            end
            if (outer_start) begin
                outer_active <= 1'b1;
            end else if (outer_done) begin
                outer_active <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Clock gates of the two halves
    // -----------------------------------------------------------------------

    // The start pulse opens the gate for its own edge, and the done pulse
    // still sees an active half, so each half gets every edge of its pass.
    logic inner_clk;
    logic outer_clk;

    tdec_clock_gate u_inner_clock_gate (
        .clk       (clk),
        .enable    (inner_active | inner_start),
        .scan_en   (scan_en),
        .gated_clk (inner_clk)
    );

    tdec_clock_gate u_outer_clock_gate (
        .clk       (clk),
        .enable    (outer_active | outer_start),
        .scan_en   (scan_en),
        .gated_clk (outer_clk)
    );

    // -----------------------------------------------------------------------
    // Window buffer
    // -----------------------------------------------------------------------

    // Both SISOs share one buffer, because an engine runs one half at a time
    // and every pass writes each entry before it reads it. The buffer runs
    // on the engine clock and registers the selected half's access.
    logic                         inner_buffer_write;
    logic                         inner_buffer_read;
    logic [3:0]                   inner_buffer_index;
    logic [INNER_ENTRY_BITS-1:0]  inner_buffer_write_data;
    logic                         outer_buffer_write;
    logic                         outer_buffer_read;
    logic [3:0]                   outer_buffer_index;
    logic [OUTER_ENTRY_BITS-1:0]  outer_buffer_write_data;
    logic                         buffer_write;
    logic                         buffer_read;
    logic [3:0]                   buffer_index;
    logic [WINDOW_ENTRY_BITS-1:0] buffer_write_data;
    logic [WINDOW_ENTRY_BITS-1:0] buffer_read_data;

    // The bits above the outer entry take the inner data in an outer pass
    // too, which saves their select. The outer SISO never reads them.
    always_comb begin
        buffer_write_data = WINDOW_ENTRY_BITS'(inner_buffer_write_data);
        if (outer_active) begin
            buffer_write                            = outer_buffer_write;
            buffer_read                             = outer_buffer_read;
            buffer_index                            = outer_buffer_index;
            buffer_write_data[OUTER_ENTRY_BITS-1:0] = outer_buffer_write_data;
        end else begin
            buffer_write = inner_buffer_write;
            buffer_read  = inner_buffer_read;
            buffer_index = inner_buffer_index;
        end
    end

    tdec_window_buffer #(
        .WIDTH (WINDOW_ENTRY_BITS)
    ) u_window_buffer (
        .clk          (clk),
        .rst_n        (engine_rst_n),
        .scan_en      (scan_en),
        .write_enable (buffer_write),
        .read_enable  (buffer_read),
        .index        (buffer_index),
        .write_data   (buffer_write_data),
        .read_data    (buffer_read_data)
    );

    // -----------------------------------------------------------------------
    // Inner SISO
    // -----------------------------------------------------------------------

    logic                         inner_out_valid;
    logic [7:0]                   inner_out_step;
    logic [31:0]                  inner_out_extrinsic;
    logic [INDEX_BITS-1:0]        inner_out_decision;
    logic                         inner_alpha_end_valid;
    logic [STATE_VECTOR_BITS-1:0] inner_alpha_end;
    logic                         inner_beta_start_valid;
    logic [STATE_VECTOR_BITS-1:0] inner_beta_start;

    tdec_inner_siso #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_inner_siso (
        .clk               (inner_clk),
        .rst_n             (engine_rst_n),
        .scan_en           (scan_en),
        .pass_start        (inner_start),
        .pass_first        (first),
        .pass_set          (pass_sub_block[0]),
        .init_alpha        (init_alpha),
        .init_beta_end     (init_beta_end),
        .in_valid          (step_valid & ~outer),
        .in_sym0           (symbol_0),
        .in_sym1           (symbol_1),
        .in_apriori        (apriori_word),
        .out_valid         (inner_out_valid),
        .out_step          (inner_out_step),
        .out_extrinsic     (inner_out_extrinsic),
        .out_decision      (inner_out_decision),
        .alpha_end_valid   (inner_alpha_end_valid),
        .alpha_end         (inner_alpha_end),
        .beta_start_valid  (inner_beta_start_valid),
        .beta_start        (inner_beta_start),
        .pass_done         (inner_done),
        .buffer_write      (inner_buffer_write),
        .buffer_read       (inner_buffer_read),
        .buffer_index      (inner_buffer_index),
        .buffer_write_data (inner_buffer_write_data),
        .buffer_read_data  (buffer_read_data[INNER_ENTRY_BITS-1:0])
    );

    // -----------------------------------------------------------------------
    // Outer SISO
    // -----------------------------------------------------------------------

    logic                         outer_out_valid;
    logic [7:0]                   outer_out_step;
    logic [31:0]                  outer_out_extrinsic;
    logic                         outer_out_decision;
    logic                         outer_alpha_end_valid;
    logic [OUTER_VECTOR_BITS-1:0] outer_alpha_end;
    logic                         outer_beta_start_valid;
    logic [OUTER_VECTOR_BITS-1:0] outer_beta_start;

    tdec_outer_siso #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_outer_siso (
        .clk               (outer_clk),
        .rst_n             (engine_rst_n),
        .scan_en           (scan_en),
        .pass_start        (outer_start),
        .pass_first        (first),
        .pass_last         (pass_last),
        .pass_sub_block    (pass_sub_block),
        .init_alpha        (init_alpha[OUTER_VECTOR_BITS-1:0]),
        .init_beta_end     (init_beta_end[OUTER_VECTOR_BITS-1:0]),
        .in_valid          (step_valid & outer),
        .in_apriori        (apriori_word),
        .out_valid         (outer_out_valid),
        .out_step          (outer_out_step),
        .out_extrinsic     (outer_out_extrinsic),
        .out_decision      (outer_out_decision),
        .alpha_end_valid   (outer_alpha_end_valid),
        .alpha_end         (outer_alpha_end),
        .beta_start_valid  (outer_beta_start_valid),
        .beta_start        (outer_beta_start),
        .pass_done         (outer_done),
        .buffer_write      (outer_buffer_write),
        .buffer_read       (outer_buffer_read),
        .buffer_index      (outer_buffer_index),
        .buffer_write_data (outer_buffer_write_data),
        .buffer_read_data  (buffer_read_data[OUTER_ENTRY_BITS-1:0])
    );

    // -----------------------------------------------------------------------
    // Output selection
    // -----------------------------------------------------------------------

    assign out_valid        = inner_out_valid | outer_out_valid;
    assign alpha_end_valid  = inner_alpha_end_valid | outer_alpha_end_valid;
    assign beta_start_valid = inner_beta_start_valid | outer_beta_start_valid;
    assign pass_done        = inner_done | outer_done;

    always_comb begin
        if (outer_active) begin
            out_step      = outer_out_step;
            out_extrinsic = outer_out_extrinsic;
            out_decision  = {2'b00, outer_out_decision};
            alpha_end     = {{(STATE_VECTOR_BITS - OUTER_VECTOR_BITS){1'b0}}, outer_alpha_end};
            beta_start    = {{(STATE_VECTOR_BITS - OUTER_VECTOR_BITS){1'b0}}, outer_beta_start};
        end else begin
            out_step      = inner_out_step;
            out_extrinsic = inner_out_extrinsic;
            out_decision  = inner_out_decision;
            alpha_end     = inner_alpha_end;
            beta_start    = inner_beta_start;
        end
    end

    // -----------------------------------------------------------------------
    // Window buffer checks
    // -----------------------------------------------------------------------

    logic inner_buffer_access;
    logic outer_buffer_access;

    assign inner_buffer_access = inner_buffer_write || inner_buffer_read;
    assign outer_buffer_access = outer_buffer_write || outer_buffer_read;

    // The select follows outer_active, so an access by the half that is not
    // selected would be lost even when the other half is idle
    always_ff @(posedge clk) begin
        if (engine_rst_n) begin
            assert (!(inner_buffer_access && outer_buffer_access))
                else $error("window buffer used by both SISOs in one cycle");
            assert (outer_active ? !inner_buffer_access : !outer_buffer_access)
                else $error("window buffer used by the SISO that is not selected");
        end
    end

endmodule
