// ===========================================================================
// tdec_inner_output.sv : inner extrinsic and decision pipeline
// ===========================================================================

module tdec_inner_output
    import tdec_pkg::*;
(
    input  logic                                            clk,
    input  logic [INNER_STATES-1:0][STATE_METRIC_BITS-1:0]  alpha,
    input  logic [INNER_STATES-1:0][STATE_METRIC_BITS-1:0]  beta,
    input  logic [INNER_STATES-1:0][SUBSET_METRIC_BITS-1:0] subset_metric,
    input  logic [3:0][EXTRINSIC_BITS-1:0]                  apriori,
    input  logic [INNER_STATES-1:0][INDEX_BITS-1:0]         best_index,
    output logic [31:0]                                     extrinsic,
    output logic [INDEX_BITS-1:0]                           decision
);

    localparam int DIFFERENCE_BITS  = 7;
    localparam int DIFFERENCE_LIMIT = 64;

    function automatic logic modulo_less(input logic [STATE_METRIC_BITS-1:0] a,
                                         input logic [STATE_METRIC_BITS-1:0] b);
        logic [STATE_METRIC_BITS-1:0] difference;
        difference = a - b;
        return difference[STATE_METRIC_BITS-1];
    endfunction

    // -----------------------------------------------------------------------
    // Stage 1: alpha plus beta over the states of each (e, v)
    // -----------------------------------------------------------------------

    // Index e + 2v of the sums whose branch leaves a state with s0 = e under input v
    logic [7:0][3:0][STATE_METRIC_BITS-1:0] state_sum;
    logic [7:0][STATE_METRIC_BITS-1:0]      state_minimum;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            for (int v = 0; v < 4; v++) begin
                for (int s = 0; s < 4; s++) begin
                    state_sum[e + 2*v][s] = alpha[2*s + e]
                                          + beta[4*e + 2*(((s >> 1) & 1) ^ ((v >> 1) & 1)) + ((s & 1) ^ (v & 1))];
                end
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_state_minimum
        tdec_inner_minimum u_minimum (
            .values  (state_sum[i]),
            .minimum (state_minimum[i])
        );
    end

    logic [7:0][STATE_METRIC_BITS-1:0]               stage_1_minimum;
    logic [INNER_STATES-1:0][SUBSET_METRIC_BITS-1:0] stage_1_subset_metric;
    logic [3:0][EXTRINSIC_BITS-1:0]                  stage_1_apriori;
    logic [INNER_STATES-1:0][INDEX_BITS-1:0]         stage_1_best_index;

    always_ff @(posedge clk) begin
        stage_1_minimum       <= state_minimum;
        stage_1_subset_metric <= subset_metric;
        stage_1_apriori       <= apriori;
        stage_1_best_index    <= best_index;
    end

    // -----------------------------------------------------------------------
    // Stage 2: path costs L(v) and subset choice
    // -----------------------------------------------------------------------

    logic [3:0][STATE_METRIC_BITS-1:0] cost_0;
    logic [3:0][STATE_METRIC_BITS-1:0] cost_1;
    logic [3:0]                        odd_subset;
    logic [3:0][STATE_METRIC_BITS-1:0] pair_cost;
    logic [3:0][INDEX_BITS-1:0]        pair_index;

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            cost_0[v]     = stage_1_minimum[2*v] + STATE_METRIC_BITS'(stage_1_subset_metric[2*v]);
            cost_1[v]     = stage_1_minimum[2*v + 1] + STATE_METRIC_BITS'(stage_1_subset_metric[2*v + 1]);
            odd_subset[v] = modulo_less(cost_1[v], cost_0[v]);
            pair_cost[v]  = odd_subset[v] ? cost_1[v] : cost_0[v];
            pair_index[v] = odd_subset[v] ? stage_1_best_index[2*v + 1] : stage_1_best_index[2*v];
        end
    end

    logic [3:0][STATE_METRIC_BITS-1:0] stage_2_cost;
    logic [3:0][INDEX_BITS-1:0]        stage_2_index;
    logic [3:0][EXTRINSIC_BITS-1:0]    stage_2_apriori;

    always_ff @(posedge clk) begin
        stage_2_cost    <= pair_cost;
        stage_2_index   <= pair_index;
        stage_2_apriori <= stage_1_apriori;
    end

    // -----------------------------------------------------------------------
    // Stage 3: differences to the least cost
    // -----------------------------------------------------------------------

    // Differences of 64 and more are held at 64. Such a pair value can never
    // win the decision against the best one, whose sum is at most 63, and its
    // extrinsic value saturates at 63 anyway.
    logic [STATE_METRIC_BITS-1:0]      least_cost;
    logic [3:0][STATE_METRIC_BITS-1:0] difference;
    logic [3:0][DIFFERENCE_BITS-1:0]   held_difference;

    tdec_inner_minimum u_least_cost (
        .values  (stage_2_cost),
        .minimum (least_cost)
    );

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            difference[v] = stage_2_cost[v] - least_cost;
            if (difference[v] >= STATE_METRIC_BITS'(DIFFERENCE_LIMIT)) begin
                held_difference[v] = DIFFERENCE_BITS'(DIFFERENCE_LIMIT);
            end else begin
                held_difference[v] = DIFFERENCE_BITS'(difference[v]);
            end
        end
    end

    logic [3:0][DIFFERENCE_BITS-1:0] stage_3_difference;
    logic [3:0][INDEX_BITS-1:0]      stage_3_index;
    logic [3:0][EXTRINSIC_BITS-1:0]  stage_3_apriori;

    always_ff @(posedge clk) begin
        stage_3_difference <= held_difference;
        stage_3_index      <= stage_2_index;
        stage_3_apriori    <= stage_2_apriori;
    end

    // -----------------------------------------------------------------------
    // Stage 4: extrinsic saturation and pair decision
    // -----------------------------------------------------------------------

    logic [3:0][DIFFERENCE_BITS-1:0] decision_sum;
    logic [3:0][EXTRINSIC_BITS-1:0]  saturated;

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            decision_sum[v] = stage_3_difference[v] + DIFFERENCE_BITS'(stage_3_apriori[v]);
            saturated[v]    = stage_3_difference[v][DIFFERENCE_BITS-1] ? {EXTRINSIC_BITS{1'b1}}
                                                                       : stage_3_difference[v][EXTRINSIC_BITS-1:0];
        end
    end

    // Lowest v wins a tie
    logic       not_above_01;
    logic       not_above_02;
    logic       not_above_03;
    logic       not_above_12;
    logic       not_above_13;
    logic       not_above_23;
    logic [3:0] best_pair;

    assign not_above_01 = decision_sum[0] <= decision_sum[1];
    assign not_above_02 = decision_sum[0] <= decision_sum[2];
    assign not_above_03 = decision_sum[0] <= decision_sum[3];
    assign not_above_12 = decision_sum[1] <= decision_sum[2];
    assign not_above_13 = decision_sum[1] <= decision_sum[3];
    assign not_above_23 = decision_sum[2] <= decision_sum[3];

    assign best_pair[0] =  not_above_01 &  not_above_02 &  not_above_03;
    assign best_pair[1] = ~not_above_01 &  not_above_12 &  not_above_13;
    assign best_pair[2] = ~not_above_02 & ~not_above_12 &  not_above_23;
    assign best_pair[3] = ~not_above_03 & ~not_above_13 & ~not_above_23;

    logic [INDEX_BITS-1:0] chosen_index;

    always_comb begin
        chosen_index = '0;
        for (int v = 0; v < 4; v++) begin
            chosen_index = chosen_index | ({INDEX_BITS{best_pair[v]}} & stage_3_index[v]);
        end
    end

    logic [3:0][EXTRINSIC_BITS-1:0] extrinsic_value;

    always_ff @(posedge clk) begin
        extrinsic_value <= saturated;
        decision        <= chosen_index;
    end

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            extrinsic[8*v +: 8] = {2'b00, extrinsic_value[v]};
        end
    end

endmodule
