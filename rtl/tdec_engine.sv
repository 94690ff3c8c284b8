// ===========================================================================
// tdec_engine.sv : one engine with its inner and outer SISO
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
        .clk              (inner_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .pass_start       (inner_start),
        .pass_first       (pass_first),
        .pass_set         (pass_sub_block[0]),
        .init_alpha       (init_alpha),
        .init_beta_end    (init_beta_end),
        .in_valid         (in_valid & ~pass_outer),
        .in_sym0          (in_sym0),
        .in_sym1          (in_sym1),
        .in_apriori       (in_apriori),
        .out_valid        (inner_out_valid),
        .out_step         (inner_out_step),
        .out_extrinsic    (inner_out_extrinsic),
        .out_decision     (inner_out_decision),
        .alpha_end_valid  (inner_alpha_end_valid),
        .alpha_end        (inner_alpha_end),
        .beta_start_valid (inner_beta_start_valid),
        .beta_start       (inner_beta_start),
        .pass_done        (inner_done)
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
        .clk              (outer_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .pass_start       (outer_start),
        .pass_first       (pass_first),
        .pass_last        (pass_last),
        .pass_sub_block   (pass_sub_block),
        .init_alpha       (init_alpha[OUTER_VECTOR_BITS-1:0]),
        .init_beta_end    (init_beta_end[OUTER_VECTOR_BITS-1:0]),
        .in_valid         (in_valid & pass_outer),
        .in_apriori       (in_apriori),
        .out_valid        (outer_out_valid),
        .out_step         (outer_out_step),
        .out_extrinsic    (outer_out_extrinsic),
        .out_decision     (outer_out_decision),
        .alpha_end_valid  (outer_alpha_end_valid),
        .alpha_end        (outer_alpha_end),
        .beta_start_valid (outer_beta_start_valid),
        .beta_start       (outer_beta_start),
        .pass_done        (outer_done)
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

endmodule
