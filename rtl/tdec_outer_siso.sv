// ===========================================================================
// tdec_outer_siso.sv : outer 4-state max-log SISO of one sub-block
// ===========================================================================

module tdec_outer_siso #(
    parameter int NUM_ENGINES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pass_start,
    input  logic        pass_first,
    input  logic        pass_last,
    input  logic [1:0]  pass_sub_block,
    input  logic [39:0] init_alpha,
    input  logic [39:0] init_beta_end,

    input  logic        in_valid,
    input  logic [31:0] in_apriori,

    output logic        out_valid,
    output logic [7:0]  out_step,
    output logic [31:0] out_extrinsic,
    output logic        out_decision,

    output logic        alpha_end_valid,
    output logic [39:0] alpha_end,
    output logic        beta_start_valid,
    output logic [39:0] beta_start,
    output logic        pass_done,

    output logic                                  buffer_write,
    output logic                                  buffer_read,
    output logic [3:0]                            buffer_index,
    output logic [tdec_pkg::OUTER_ENTRY_BITS-1:0] buffer_write_data,
    input  logic [tdec_pkg::OUTER_ENTRY_BITS-1:0] buffer_read_data
);

    // =======================================================================
    // Trellis and arithmetic
    // =======================================================================

    localparam int STATES       = tdec_pkg::OUTER_STATES;
    localparam int METRIC_BITS  = tdec_pkg::STATE_METRIC_BITS;
    localparam int APRIORI_BITS = tdec_pkg::EXTRINSIC_BITS;
    localparam int VECTOR_BITS  = STATES * METRIC_BITS;
    localparam int STEP_BITS    = STATES * APRIORI_BITS;
    localparam int SETS         = tdec_pkg::SUB_BLOCKS / NUM_ENGINES;

    // Last position of the step counter, at the backward read of step 240
    localparam logic [8:0] LAST_POSITION = 9'(tdec_pkg::SUB_BLOCK_STEPS + tdec_pkg::WINDOW_STEPS - 1);

    typedef logic [METRIC_BITS-1:0] metric_t;

    // Pair value x = 2a + p of the branch with input b from state sigma
    function automatic int pair_value(input int sigma, input int b);
        int a;
        int p;
        a = b ^ (sigma >> 1) ^ (sigma & 1);
        p = b ^ (sigma & 1);
        return 2 * a + p;
    endfunction

    function automatic int next_state(input int sigma, input int b);
        return 2 * b + (sigma >> 1);
    endfunction

    // Branch 2 sigma + b that is the given occurrence (0 or 1) of pair value x
    function automatic int pair_branch(input int x, input int occurrence);
        int found;
        int result;
        found  = 0;
        result = 0;
        for (int branch = 0; branch < 2 * STATES; branch++) begin
            if (pair_value(branch >> 1, branch & 1) == x) begin
                if (found == occurrence) begin
                    result = branch;
                end
                found = found + 1;
            end
        end
        return result;
    endfunction

    // Modulo-1024 order: a is less than b when (a - b) mod 1024 >= 512
    function automatic logic less(input metric_t a, input metric_t b);
        metric_t difference;
        difference = a - b;
        return difference[METRIC_BITS-1];
    endfunction

    function automatic metric_t min2(input metric_t a, input metric_t b);
        return less(b, a) ? b : a;
    endfunction

    // All six comparisons in parallel, the lowest index winning a tie
    function automatic metric_t min4(input metric_t v0, input metric_t v1,
                                     input metric_t v2, input metric_t v3);
        metric_t value [4];
        metric_t result;
        logic    wins;
        value[0] = v0;
        value[1] = v1;
        value[2] = v2;
        value[3] = v3;
        result   = '0;
        for (int i = 0; i < 4; i++) begin
            wins = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j < i && !less(value[i], value[j])) begin
                    wins = 1'b0;
                end
                if (j > i && less(value[j], value[i])) begin
                    wins = 1'b0;
                end
            end
            if (wins) begin
                result = value[i];
            end
        end
        return result;
    endfunction

    // The two branches into a state, and the two out of it, carry pair
    // values x and x xor 3. Their a-priori difference is kept for x = 0 and 1.
    localparam int DIFFERENCE_BITS = APRIORI_BITS + 1;

    typedef logic [DIFFERENCE_BITS-1:0] difference_t;

    function automatic difference_t apriori_difference(input logic [STEP_BITS-1:0] step, input int x);
        return difference_t'(step[APRIORI_BITS*x +: APRIORI_BITS])
             - difference_t'(step[APRIORI_BITS*(x^3) +: APRIORI_BITS]);
    endfunction

    // (a1 + A(x1)) - (a0 + A(x0)) from the kept differences, for x1 = x0 xor 3
    function automatic metric_t branch_order(input metric_t metric0, input metric_t metric1,
                                             input difference_t difference0, input difference_t difference1,
                                             input int x0);
        metric_t difference;
        if (x0 == 0) begin
            difference = metric_t'(signed'(difference0));
            return metric1 - metric0 - difference;
        end else if (x0 == 1) begin
            difference = metric_t'(signed'(difference1));
            return metric1 - metric0 - difference;
        end else if (x0 == 2) begin
            difference = metric_t'(signed'(difference1));
            return metric1 - metric0 + difference;
        end else begin
            difference = metric_t'(signed'(difference0));
            return metric1 - metric0 + difference;
        end
    endfunction

    function automatic metric_t saturate_extrinsic(input metric_t value);
        return (value > metric_t'(63)) ? metric_t'(63) : value;
    endfunction

    // =======================================================================
    // Input stage
    // =======================================================================

    logic                 step_valid;
    logic [STEP_BITS-1:0] step_apriori;
    logic [STEP_BITS-1:0] input_apriori;
    difference_t          step_difference [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= in_valid;
        end
    end

    // A-priori value of pair value x in bits 8x+5 to 8x
    for (genvar x = 0; x < STATES; x++) begin : g_input_apriori
        assign input_apriori[APRIORI_BITS*x +: APRIORI_BITS] = in_apriori[8*x +: APRIORI_BITS];
    end

    always_ff @(posedge clk) begin
        step_apriori       <= input_apriori;
        step_difference[0] <= apriori_difference(input_apriori, 0);
        step_difference[1] <= apriori_difference(input_apriori, 1);
    end

    // =======================================================================
    // Pass sequencing
    // =======================================================================

    // Position p counts cycles from the first registered step. Step p is
    // written for p below 256, and step 16w+15-j of window w is read at
    // p = 16w+16+j.
    logic       running;
    logic [8:0] position;
    logic [8:0] position_next;
    logic       read_active;

    always_comb begin
        if (in_valid && !running) begin
            position_next = '0;
        end else if (running) begin
            position_next = position + 9'd1;
        end else begin
            position_next = position;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            position <= '0;
        end else begin
            position <= position_next;
            if (in_valid && !running) begin
                running <= 1'b1;
            end else if (running && (position == LAST_POSITION)) begin
                running <= 1'b0;
            end
        end
    end

    // Odd windows are written downwards, so a write and the backward read
    // of the window before it use one index in every cycle
    assign buffer_index = position[3:0] ^ {4{position[4]}};
    assign read_active  = running && (position[8:4] != 5'd0);

    // =======================================================================
    // Forward recursion
    // =======================================================================

    logic [VECTOR_BITS-1:0] alpha;
    logic [VECTOR_BITS-1:0] alpha_next;

    for (genvar target = 0; target < STATES; target++) begin : g_alpha
        localparam int B      = target >> 1;
        localparam int SIGMA0 = 2 * (target & 1);
        localparam int SIGMA1 = SIGMA0 + 1;
        localparam int X0     = pair_value(SIGMA0, B);
        localparam int X1     = pair_value(SIGMA1, B);

        metric_t sum0;
        metric_t sum1;
        metric_t order;

        assign sum0 = alpha[METRIC_BITS*SIGMA0 +: METRIC_BITS]
                    + metric_t'(step_apriori[APRIORI_BITS*X0 +: APRIORI_BITS]);
        assign sum1 = alpha[METRIC_BITS*SIGMA1 +: METRIC_BITS]
                    + metric_t'(step_apriori[APRIORI_BITS*X1 +: APRIORI_BITS]);

        // The comparison runs beside the two sums, not after them
        assign order = branch_order(alpha[METRIC_BITS*SIGMA0 +: METRIC_BITS],
                                    alpha[METRIC_BITS*SIGMA1 +: METRIC_BITS],
                                    step_difference[0], step_difference[1], X0);

        assign alpha_next[METRIC_BITS*target +: METRIC_BITS] = order[METRIC_BITS-1] ? sum1 : sum0;
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            alpha <= init_alpha;
        end else if (step_valid) begin
            alpha <= alpha_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_end_valid <= 1'b0;
        end else begin
            alpha_end_valid <= step_valid && (position[7:0] == 8'd255);
        end
    end

    assign alpha_end = alpha;

    // =======================================================================
    // Window buffer
    // =======================================================================

    // The buffer sits in the engine, shared with the inner SISO
    assign buffer_write      = step_valid;
    assign buffer_read       = read_active;
    assign buffer_write_data = {step_apriori, alpha};

    // =======================================================================
    // Backward recursion
    // =======================================================================

    // The read of position p leaves the buffer's read register at p + 2.
    // Its flag and step follow it, and the window that it starts is still
    // the one of position, so the boundary select needs no delay.
    localparam int READ_LATENCY = 2;

    logic [READ_LATENCY-1:0] fetch_valid;
    logic [7:0]              fetch_step [READ_LATENCY];
    logic                    window_first_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= '0;
        end else begin
            fetch_valid <= {fetch_valid[READ_LATENCY-2:0], read_active};
        end
    end

    always_ff @(posedge clk) begin
        fetch_step[0] <= {position[7:4] - 4'd1, ~position[3:0]};
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
            fetch_step[stage] <= fetch_step[stage-1];
        end
    end

    assign window_first_read = fetch_valid[READ_LATENCY-1] && (fetch_step[READ_LATENCY-1][3:0] == 4'd15);

    logic                   back_valid;
    logic [7:0]             back_step;
    logic [STEP_BITS-1:0]   back_apriori;
    logic [VECTOR_BITS-1:0] back_alpha;
    difference_t            back_difference [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_valid <= 1'b0;
        end else begin
            back_valid <= fetch_valid[READ_LATENCY-1];
        end
    end

    always_ff @(posedge clk) begin
        back_step                  <= fetch_step[READ_LATENCY-1];
        {back_apriori, back_alpha} <= buffer_read_data;
        back_difference[0]         <= apriori_difference(buffer_read_data[VECTOR_BITS +: STEP_BITS], 0);
        back_difference[1]         <= apriori_difference(buffer_read_data[VECTOR_BITS +: STEP_BITS], 1);
    end

    // Boundary values
    logic                   boundary_write;
    logic [3:0]             boundary_window;
    logic [VECTOR_BITS-1:0] boundary_beta;
    logic [VECTOR_BITS-1:0] stored_beta;
    logic [VECTOR_BITS-1:0] window_beta;
    logic                   set_select;

    if (SETS > 1) begin : g_two_sets
        assign set_select = pass_sub_block[0];
    end else begin : g_one_set
        assign set_select = 1'b0;
    end

    tdec_boundary_store #(
        .WIDTH (VECTOR_BITS),
        .SETS  (SETS)
    ) u_boundary_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (boundary_write),
        .write_set    (set_select),
        .write_window (boundary_window),
        .write_data   (boundary_beta),
        .read_set     (set_select),
        .read_window  (position[7:4]),
        .read_data    (stored_beta)
    );

    // Window 15 starts from beta_256, the others from the last half's values
    always_comb begin
        if (position[8]) begin
            window_beta = init_beta_end;
        end else if (pass_first) begin
            window_beta = '0;
        end else begin
            window_beta = stored_beta;
        end
    end

    // Recursion
    logic [VECTOR_BITS-1:0] beta;
    logic [VECTOR_BITS-1:0] beta_next;

    for (genvar sigma = 0; sigma < STATES; sigma++) begin : g_beta
        localparam int NEXT0 = next_state(sigma, 0);
        localparam int NEXT1 = next_state(sigma, 1);
        localparam int X0    = pair_value(sigma, 0);
        localparam int X1    = pair_value(sigma, 1);

        metric_t sum0;
        metric_t sum1;
        metric_t order;

        assign sum0 = beta[METRIC_BITS*NEXT0 +: METRIC_BITS]
                    + metric_t'(back_apriori[APRIORI_BITS*X0 +: APRIORI_BITS]);
        assign sum1 = beta[METRIC_BITS*NEXT1 +: METRIC_BITS]
                    + metric_t'(back_apriori[APRIORI_BITS*X1 +: APRIORI_BITS]);

        assign order = branch_order(beta[METRIC_BITS*NEXT0 +: METRIC_BITS],
                                    beta[METRIC_BITS*NEXT1 +: METRIC_BITS],
                                    back_difference[0], back_difference[1], X0);

        assign beta_next[METRIC_BITS*sigma +: METRIC_BITS] = order[METRIC_BITS-1] ? sum1 : sum0;
    end

    always_ff @(posedge clk) begin
        if (window_first_read) begin
            beta <= window_beta;
        end else if (back_valid) begin
            beta <= beta_next;
        end
    end

    // Window end: beta_16w is stored one cycle later, and beta_0 leaves as beta_start
    always_ff @(posedge clk) begin
        if (back_valid && (back_step[3:0] == 4'd0)) begin
            boundary_beta <= beta_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_write   <= 1'b0;
            beta_start_valid <= 1'b0;
        end else begin
            boundary_write   <= back_valid && (back_step[3:0] == 4'd0) && (back_step[7:4] != 4'd0);
            beta_start_valid <= back_valid && (back_step == 8'd0);
        end
    end

    always_ff @(posedge clk) begin
        boundary_window <= back_step[7:4];
    end

    assign beta_start = boundary_beta;

    // =======================================================================
    // Output stage 1: branch path sums
    // =======================================================================

    // alpha_t[sigma] + beta_{t+1}[sigma'] of branch 2 sigma + b
    logic                   path_valid;
    logic [7:0]             path_step;
    logic [STEP_BITS-1:0]   path_apriori;
    metric_t                path_sum [2*STATES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_valid <= 1'b0;
        end else begin
            path_valid <= back_valid;
        end
    end

    for (genvar branch = 0; branch < 2 * STATES; branch++) begin : g_path
        localparam int SIGMA = branch >> 1;
        localparam int NEXT  = next_state(SIGMA, branch & 1);

        always_ff @(posedge clk) begin
            path_sum[branch] <= back_alpha[METRIC_BITS*SIGMA +: METRIC_BITS]
                              + beta[METRIC_BITS*NEXT +: METRIC_BITS];
        end
    end

    always_ff @(posedge clk) begin
        path_step    <= back_step;
        path_apriori <= back_apriori;
    end

    // =======================================================================
    // Output stage 2: pair and bit path costs
    // =======================================================================

    logic       cost_valid;
    logic [7:0] cost_step;
    metric_t    pair_cost [STATES];
    metric_t    bit_cost [2];
    metric_t    branch_cost [2*STATES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_valid <= 1'b0;
        end else begin
            cost_valid <= path_valid;
        end
    end

    always_ff @(posedge clk) begin
        cost_step <= path_step;
    end

    // Lo(x) over the two branches of pair value x
    for (genvar x = 0; x < STATES; x++) begin : g_pair_cost
        localparam int BRANCH0 = pair_branch(x, 0);
        localparam int BRANCH1 = pair_branch(x, 1);

        always_ff @(posedge clk) begin
            pair_cost[x] <= min2(path_sum[BRANCH0], path_sum[BRANCH1]);
        end
    end

    // Lb(b) over the four branches of input b
    for (genvar branch = 0; branch < 2 * STATES; branch++) begin : g_branch_cost
        localparam int X = pair_value(branch >> 1, branch & 1);

        assign branch_cost[branch] = path_sum[branch]
                                   + metric_t'(path_apriori[APRIORI_BITS*X +: APRIORI_BITS]);
    end

    for (genvar b = 0; b < 2; b++) begin : g_bit_cost
        always_ff @(posedge clk) begin
            bit_cost[b] <= min4(branch_cost[b], branch_cost[2+b],
                                branch_cost[4+b], branch_cost[6+b]);
        end
    end

    // =======================================================================
    // Output stage 3: extrinsic word and decision
    // =======================================================================

    metric_t                pair_cost_min;
    metric_t                pair_extrinsic [STATES];
    logic [STEP_BITS-1:0]   extrinsic_fields;

    assign pair_cost_min = min4(pair_cost[0], pair_cost[1], pair_cost[2], pair_cost[3]);

    for (genvar x = 0; x < STATES; x++) begin : g_extrinsic
        assign pair_extrinsic[x] = saturate_extrinsic(pair_cost[x] - pair_cost_min);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= cost_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_step <= cost_step;
        for (int x = 0; x < STATES; x++) begin
            extrinsic_fields[APRIORI_BITS*x +: APRIORI_BITS] <= pair_extrinsic[x][APRIORI_BITS-1:0];
        end
        out_decision <= less(bit_cost[1], bit_cost[0]);
    end

    // Eo(x) in bits 8x+5 to 8x, the other bits zero
    for (genvar x = 0; x < STATES; x++) begin : g_out_extrinsic
        assign out_extrinsic[8*x +: 8] = {2'b00, extrinsic_fields[APRIORI_BITS*x +: APRIORI_BITS]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= out_valid && (out_step == 8'd240);
        end
    end

endmodule
