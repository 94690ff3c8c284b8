// ===========================================================================
// tdec_inner_siso.sv : inner max-log SISO over one sub-block
// ===========================================================================

module tdec_inner_siso
    import tdec_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         pass_start,
    input  logic                         pass_first,
    input  logic                         pass_set,
    input  logic [STATE_VECTOR_BITS-1:0] init_alpha,
    input  logic [STATE_VECTOR_BITS-1:0] init_beta_end,
    input  logic                         in_valid,
    input  logic [31:0]                  in_sym0,
    input  logic [31:0]                  in_sym1,
    input  logic [31:0]                  in_apriori,
    output logic                         out_valid,
    output logic [7:0]                   out_step,
    output logic [31:0]                  out_extrinsic,
    output logic [INDEX_BITS-1:0]        out_decision,
    output logic                         alpha_end_valid,
    output logic [STATE_VECTOR_BITS-1:0] alpha_end,
    output logic                         beta_start_valid,
    output logic [STATE_VECTOR_BITS-1:0] beta_start,
    output logic                         pass_done,
    output logic                         buffer_write,
    output logic                         buffer_read,
    output logic [3:0]                   buffer_index,
    output logic [INNER_ENTRY_BITS-1:0]  buffer_write_data,
    input  logic [INNER_ENTRY_BITS-1:0]  buffer_read_data
);

    localparam int SETS = SUB_BLOCKS / NUM_ENGINES;

    typedef logic [INNER_STATES-1:0][STATE_METRIC_BITS-1:0]  state_vector_t;
    typedef logic [INNER_STATES-1:0][SUBSET_METRIC_BITS-1:0] subset_vector_t;
    typedef logic [INNER_STATES-1:0][INDEX_BITS-1:0]         index_vector_t;
    typedef logic [3:0][EXTRINSIC_BITS-1:0]                  apriori_vector_t;
    typedef logic [INNER_STATES-1:0][BRANCH_BITS-1:0]        branch_vector_t;

    // alpha relative to state 0, two's complement
    localparam int RELATIVE_BITS = STATE_METRIC_BITS - 1;

    typedef logic [INNER_STATES-1:1][RELATIVE_BITS-1:0] relative_vector_t;

    // -----------------------------------------------------------------------
    // Pass sequencing
    // -----------------------------------------------------------------------

    // Window buffer slot j runs from 0 to 271 in consecutive cycles. Step t
    // enters three cycles before slot t, the forward recursion writes it in
    // slot t, and the backward recursion reads window w in slots 16 w + 16
    // to 16 w + 31. The count starts at -3 in the cycle after pass_start.
    localparam logic [8:0] FIRST_SLOT      = 9'h1fd;
    localparam logic [8:0] ALPHA_LOAD_SLOT = 9'h1ff;
    localparam logic [8:0] LAST_STEP_SLOT  = 9'd255;
    localparam logic [8:0] FIRST_READ_SLOT = 9'd16;
    localparam logic [8:0] LAST_READ_SLOT  = 9'd271;

    // Read data of slot j leaves the buffer's read register in slot j + 2,
    // and reaches the output register seven slots after the read
    localparam logic [3:0] READ_LATENCY   = 4'd2;
    localparam logic [8:0] OUTPUT_LATENCY = 9'd5 + 9'(READ_LATENCY);

    logic       running;
    logic [8:0] slot;
    logic [8:0] slot_next;
    logic       first_half;
    logic       store_set;

    // Write address runs up in even windows and down in odd ones
    function automatic logic [3:0] entry_of(input logic [4:0] position);
        return position[3:0] ^ {4{position[4]}};
    endfunction

    always_comb begin
        if (pass_start) begin
            slot_next = FIRST_SLOT;
        end else if (running && !pass_done) begin
            slot_next = slot + 9'd1;
        end else begin
            slot_next = slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= '0;
        end else begin
            slot <= slot_next;
            if (pass_start) begin
                running <= 1'b1;
            end else if (pass_done) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            first_half <= pass_first;
        end
    end

    // Boundary set of the pass, present only when the engine owns two sub-blocks
    if (SETS > 1) begin : g_store_set
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store_set <= 1'b0;
            end else if (pass_start) begin
                store_set <= pass_set;
            end
        end
    end else begin : g_single_set
        assign store_set = 1'b0;
    end

    // Slot decodes. The backward recursion of window w starts with the
    // data read in slot 16 w + 16, READ_LATENCY slots after that read.
    logic       alpha_load;
    logic       forward_slot;
    logic       window_load;
    logic       beta_load;
    logic       last_window_load;
    logic       beta_capture;
    logic       store_write;

    assign alpha_load       = running && (slot == ALPHA_LOAD_SLOT);
    assign forward_slot     = running && !slot[8];
    assign window_load      = (slot[3:0] == READ_LATENCY);
    assign beta_load        = running && window_load && (slot[8:4] >= 5'd1) && (slot[8:4] <= 5'd16);
    assign last_window_load = slot[8];
    assign beta_capture     = running && window_load && (slot[8:4] >= 5'd2) && (slot[8:4] <= 5'd17);
    assign store_write      = running && (slot[3:0] == READ_LATENCY + 4'd1) && (slot[8:4] >= 5'd3) && (slot[8:4] <= 5'd17);

    // Output flags, each set one slot ahead of its register
    logic [8:0] output_slot;
    logic [7:0] output_number;

    assign output_slot   = slot + 9'd1 - OUTPUT_LATENCY;
    assign output_number = 8'(output_slot - FIRST_READ_SLOT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid        <= 1'b0;
            alpha_end_valid  <= 1'b0;
            beta_start_valid <= 1'b0;
            pass_done        <= 1'b0;
        end else begin
            out_valid        <= running && (output_slot >= FIRST_READ_SLOT) && (output_slot <= LAST_READ_SLOT);
            alpha_end_valid  <= running && (slot == LAST_STEP_SLOT);
            beta_start_valid <= running && (slot == FIRST_READ_SLOT + 9'd16 + 9'(READ_LATENCY));
            pass_done        <= running && (output_slot == LAST_READ_SLOT + 9'd1);
        end
    end

    // The step is taken only along with out_valid
    always_ff @(posedge clk) begin
        out_step <= {output_number[7:4], ~output_number[3:0]};
    end

    // -----------------------------------------------------------------------
    // Step quantities
    // -----------------------------------------------------------------------

    subset_vector_t  subset_metric;
    index_vector_t   best_index;
    apriori_vector_t apriori_in;
    apriori_vector_t apriori_stage_1;
    apriori_vector_t apriori_stage_2;

    tdec_subset_tree u_subset_tree (
        .clk           (clk),
        .symbol_0      (in_sym0),
        .symbol_1      (in_sym1),
        .subset_metric (subset_metric),
        .best_index    (best_index)
    );

    // The first inner half has no a-priori information
    always_comb begin
        for (int v = 0; v < 4; v++) begin
            apriori_in[v] = first_half ? '0 : in_apriori[8*v +: EXTRINSIC_BITS];
        end
    end

    always_ff @(posedge clk) begin
        apriori_stage_1 <= apriori_in;
        apriori_stage_2 <= apriori_stage_1;
    end

    function automatic branch_vector_t branch_sums(input subset_vector_t metric,
                                                   input apriori_vector_t apriori);
        branch_vector_t sums;
        for (int c = 0; c < INNER_STATES; c++) begin
            sums[c] = BRANCH_BITS'(metric[c]) + BRANCH_BITS'(apriori[c >> 1]);
        end
        return sums;
    endfunction

    // -----------------------------------------------------------------------
    // Forward recursion
    // -----------------------------------------------------------------------

    branch_vector_t  forward_branch;
    subset_vector_t  forward_subset_metric;
    index_vector_t   forward_best_index;
    apriori_vector_t forward_apriori;
    state_vector_t   alpha;
    state_vector_t   alpha_next;

    always_ff @(posedge clk) begin
        forward_branch        <= branch_sums(subset_metric, apriori_stage_2);
        forward_subset_metric <= subset_metric;
        forward_best_index    <= best_index;
        forward_apriori       <= apriori_stage_2;
    end

    tdec_inner_recursion #(
        .BACKWARD (1'b0)
    ) u_forward (
        .metric      (alpha),
        .branch      (forward_branch),
        .next_metric (alpha_next)
    );

    always_ff @(posedge clk) begin
        if (alpha_load) begin
            alpha <= init_alpha;
        end else begin
            alpha <= alpha_next;
        end
    end

    assign alpha_end = alpha;

    // -----------------------------------------------------------------------
    // Window buffer
    // -----------------------------------------------------------------------

    // The outputs depend only on differences of path costs, so alpha is kept
    // relative to state 0. Its spread stays within 221, the bound derived in
    // the specification's Outer SISO section, so nine bits hold it exactly.
    relative_vector_t write_alpha;

    always_comb begin
        for (int s = 1; s < INNER_STATES; s++) begin
            write_alpha[s] = RELATIVE_BITS'(alpha[s] - alpha[0]);
        end
    end

    // The buffer sits in the engine, shared with the outer SISO
    assign buffer_write      = forward_slot;
    assign buffer_read       = running && (slot >= FIRST_READ_SLOT) && (slot <= LAST_READ_SLOT);
    assign buffer_index      = entry_of(slot[4:0]);
    assign buffer_write_data = {write_alpha, forward_subset_metric, forward_best_index, forward_apriori};

    // -----------------------------------------------------------------------
    // Backward recursion
    // -----------------------------------------------------------------------

    relative_vector_t read_alpha;
    subset_vector_t   read_subset_metric;
    index_vector_t    read_best_index;
    apriori_vector_t  read_apriori;

    assign {read_alpha, read_subset_metric, read_best_index, read_apriori} = buffer_read_data;

    branch_vector_t   backward_branch;
    relative_vector_t output_relative_alpha;
    state_vector_t    output_alpha;
    subset_vector_t   output_subset_metric;
    index_vector_t    output_best_index;
    apriori_vector_t  output_apriori;

    always_ff @(posedge clk) begin
        backward_branch       <= branch_sums(read_subset_metric, read_apriori);
        output_relative_alpha <= read_alpha;
        output_subset_metric  <= read_subset_metric;
        output_best_index     <= read_best_index;
        output_apriori        <= read_apriori;
    end

    always_comb begin
        output_alpha[0] = '0;
        for (int s = 1; s < INNER_STATES; s++) begin
            output_alpha[s] = STATE_METRIC_BITS'(signed'(output_relative_alpha[s]));
        end
    end

    state_vector_t beta;
    state_vector_t beta_next;
    state_vector_t window_boundary;
    state_vector_t stored_boundary;
    state_vector_t window_end;

    tdec_inner_recursion #(
        .BACKWARD (1'b1)
    ) u_backward (
        .metric      (beta),
        .branch      (backward_branch),
        .next_metric (beta_next)
    );

    // Window w starts from B[w + 1] of the last half, or from init_beta_end in window 15
    always_comb begin
        if (last_window_load) begin
            window_boundary = init_beta_end;
        end else if (first_half) begin
            window_boundary = '0;
        end else begin
            window_boundary = stored_boundary;
        end
    end

    always_ff @(posedge clk) begin
        if (beta_load) begin
            beta <= window_boundary;
        end else begin
            beta <= beta_next;
        end
    end

    // beta at the first step of each window, which is B[w] for the next half
    always_ff @(posedge clk) begin
        if (beta_capture) begin
            window_end <= beta_next;
        end
    end

    assign beta_start = window_end;

    // -----------------------------------------------------------------------
    // Boundary store
    // -----------------------------------------------------------------------

    logic [3:0] store_write_window;

    assign store_write_window = slot[7:4] - 4'd2;

    tdec_boundary_store #(
        .WIDTH (STATE_VECTOR_BITS),
        .SETS  (SETS)
    ) u_boundary_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (store_write),
        .write_set    (store_set),
        .write_window (store_write_window),
        .write_data   (window_end),
        .read_set     (store_set),
        .read_window  (slot[7:4]),
        .read_data    (stored_boundary)
    );

    // -----------------------------------------------------------------------
    // Extrinsic and decisions
    // -----------------------------------------------------------------------

    tdec_inner_output u_output (
        .clk           (clk),
        .alpha         (output_alpha),
        .beta          (beta),
        .subset_metric (output_subset_metric),
        .apriori       (output_apriori),
        .best_index    (output_best_index),
        .extrinsic     (out_extrinsic),
        .decision      (out_decision)
    );

    // -----------------------------------------------------------------------
    // Interface checks
    // -----------------------------------------------------------------------

    // Step data arrives in the 256 cycles after pass_start and nowhere else
    assert property (@(posedge clk) disable iff (!rst_n)
        in_valid == (running && ((slot >= FIRST_SLOT) || (slot < 9'd253))));

    // A pass starts only after the last one is done
    assert property (@(posedge clk) disable iff (!rst_n)
        !(pass_start && running));

endmodule
