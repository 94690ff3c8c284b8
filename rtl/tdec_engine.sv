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
    input  logic                         pass_start,
    input  logic                         pass_outer,
    input  logic                         pass_first,
    input  logic                         pass_last,
    input  logic [1:0]                   pass_sub_block,
    input  logic [STATE_VECTOR_BITS-1:0] init_alpha,
    input  logic [STATE_VECTOR_BITS-1:0] init_beta_end,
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
    // Pass steering
    // -----------------------------------------------------------------------

    logic inner_start;
    logic outer_start;
    logic inner_active;
    logic outer_active;
    logic inner_done;
    logic outer_done;

    assign inner_start = pass_start & ~pass_outer;
    assign outer_start = pass_start & pass_outer;

    // The outer half's next state also selects the buffer index register
    logic outer_active_next;

    always_comb begin
        if (outer_start) begin
            outer_active_next = 1'b1;
        end else if (outer_done) begin
            outer_active_next = 1'b0;
        end else begin
            outer_active_next = outer_active;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inner_active <= 1'b0;
            outer_active <= 1'b0;
        end else begin
            if (inner_start) begin
                inner_active <= 1'b1;
            end else if (inner_done) begin
                inner_active <= 1'b0;
            end
            outer_active <= outer_active_next;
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
    // on the engine clock, so a write goes in whenever the selected half
    // asks for it.
    logic                         inner_buffer_write;
    logic                         inner_buffer_read;
    logic [3:0]                   inner_buffer_index;
    logic [3:0]                   inner_buffer_index_next;
    logic [INNER_ENTRY_BITS-1:0]  inner_buffer_write_data;
    logic                         outer_buffer_write;
    logic                         outer_buffer_read;
    logic [3:0]                   outer_buffer_index;
    logic [3:0]                   outer_buffer_index_next;
    logic [OUTER_ENTRY_BITS-1:0]  outer_buffer_write_data;
    logic                         buffer_write;
    logic [3:0]                   buffer_index;
    logic [WINDOW_ENTRY_BITS-1:0] buffer_write_data;
    logic [WINDOW_ENTRY_BITS-1:0] buffer_read_data;

    // The bits above the outer entry take the inner data in an outer pass
    // too, which saves their select. The outer SISO never reads them.
    always_comb begin
        buffer_write_data = WINDOW_ENTRY_BITS'(inner_buffer_write_data);
        if (outer_active) begin
            buffer_write                            = outer_buffer_write;
            buffer_write_data[OUTER_ENTRY_BITS-1:0] = outer_buffer_write_data;
        end else begin
            buffer_write = inner_buffer_write;
        end
    end

    // The index is registered here a cycle ahead, so that the read mux
    // starts at a flop and not at the select between the halves. An outer
    // half selected for the next cycle always has its clock running in this
    // one, and a stopped inner half has a next index equal to its index, so
    // the register always holds the selected half's index.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_index <= '0;
        end else if (outer_active_next) begin
            buffer_index <= outer_buffer_index_next;
        end else begin
            buffer_index <= inner_buffer_index_next;
        end
    end

    tdec_window_buffer #(
        .WIDTH (WINDOW_ENTRY_BITS)
    ) u_window_buffer (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (buffer_write),
        .write_index  (buffer_index),
        .write_data   (buffer_write_data),
        .read_index   (buffer_index),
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
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pass_start        (inner_start),
        .pass_first        (pass_first),
        .pass_set          (pass_sub_block[0]),
        .init_alpha        (init_alpha),
        .init_beta_end     (init_beta_end),
        .in_valid          (in_valid & ~pass_outer),
        .in_sym0           (in_sym0),
        .in_sym1           (in_sym1),
        .in_apriori        (in_apriori),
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
        .buffer_index_next (inner_buffer_index_next),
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
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pass_start        (outer_start),
        .pass_first        (pass_first),
        .pass_last         (pass_last),
        .pass_sub_block    (pass_sub_block),
        .init_alpha        (init_alpha[OUTER_VECTOR_BITS-1:0]),
        .init_beta_end     (init_beta_end[OUTER_VECTOR_BITS-1:0]),
        .in_valid          (in_valid & pass_outer),
        .in_apriori        (in_apriori),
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
        .buffer_index_next (outer_buffer_index_next),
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
        if (rst_n) begin
            assert (!(inner_buffer_access && outer_buffer_access))
                else $error("window buffer used by both SISOs in one cycle");
            assert (outer_active ? !inner_buffer_access : !outer_buffer_access)
                else $error("window buffer used by the SISO that is not selected");
        end
    end

    // Registered index against the selected half's own, in every cycle out
    // of reset, so that the first access of a pass and the gaps between
    // passes are covered as well as the accesses
    logic [3:0] selected_buffer_index;

    assign selected_buffer_index = outer_active ? outer_buffer_index : inner_buffer_index;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (buffer_index == selected_buffer_index)
                else $error("window buffer index %0d, selected SISO expects %0d",
                            buffer_index, selected_buffer_index);
        end
    end

endmodule
