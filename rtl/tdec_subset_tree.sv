// ===========================================================================
// tdec_subset_tree.sv : pair sums to subset metrics and indices
// ===========================================================================

// The minimum over the eight pair sums of a subset is a three-level tree.
// The pair sums and level 1 form the first stage, levels 2 and 3 the second,
// so each stage carries two levels of logic. A third register between
// levels 2 and 3 leaves every stage with one level of a longer operator.

module tdec_subset_tree
    import tdec_pkg::*;
(
    input  logic                            clk,
    input  logic [31:0]                     symbol_0,
    input  logic [31:0]                     symbol_1,
    output logic [8*SUBSET_METRIC_BITS-1:0] subset_metric,
    output logic [8*INDEX_BITS-1:0]         best_index
);

    // -----------------------------------------------------------------------
    // Pair sums and level 1
    // -----------------------------------------------------------------------

    logic [7:0][7:0][PAIR_SUM_BITS-1:0] pair_sum;
    logic [7:0][3:0][PAIR_SUM_BITS-1:0] level_1_metric;
    logic [7:0][3:0]                    level_1_upper;

    // Point indices of subset c and uncoded bits u
    function automatic int first_point(int c, int u);
        return 4 * ((u >> 1) & 1) + 2 * (u & 1) + ((c >> 1) & 1);
    endfunction

    function automatic int second_point(int c, int u);
        return 4 * ((u >> 2) & 1) + 2 * ((u & 1) ^ ((c >> 2) & 1)) + ((c & 1) ^ ((c >> 1) & 1));
    endfunction

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            for (int u = 0; u < 8; u++) begin
                pair_sum[c][u] = PAIR_SUM_BITS'(symbol_0[SYMBOL_METRIC_BITS*first_point(c, u) +: SYMBOL_METRIC_BITS])
                               + PAIR_SUM_BITS'(symbol_1[SYMBOL_METRIC_BITS*second_point(c, u) +: SYMBOL_METRIC_BITS]);
            end
        end
    end

    // The upper candidate wins only when strictly smaller, so the lowest u is kept on a tie
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            for (int p = 0; p < 4; p++) begin
                level_1_upper[c][p]  = pair_sum[c][2*p+1] < pair_sum[c][2*p];
                level_1_metric[c][p] = level_1_upper[c][p] ? pair_sum[c][2*p+1] : pair_sum[c][2*p];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1 register
    // -----------------------------------------------------------------------

    logic [7:0][3:0][PAIR_SUM_BITS-1:0] stage_1_metric;
    logic [7:0][3:0]                    stage_1_upper;

    always_ff @(posedge clk) begin
        stage_1_metric <= level_1_metric;
        stage_1_upper  <= level_1_upper;
    end

    // -----------------------------------------------------------------------
    // Levels 2 and 3
    // -----------------------------------------------------------------------

    logic [7:0][1:0][PAIR_SUM_BITS-1:0] level_2_metric;
    logic [7:0][1:0][1:0]               level_2_index;
    logic [7:0][1:0]                    level_2_upper;
    logic [7:0][SUBSET_METRIC_BITS-1:0] level_3_metric;
    logic [7:0][INDEX_BITS-1:0]         level_3_index;
    logic [7:0]                         level_3_upper;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            for (int h = 0; h < 2; h++) begin
                level_2_upper[c][h]  = stage_1_metric[c][2*h+1] < stage_1_metric[c][2*h];
                level_2_metric[c][h] = level_2_upper[c][h] ? stage_1_metric[c][2*h+1] : stage_1_metric[c][2*h];
                level_2_index[c][h]  = level_2_upper[c][h] ? {1'b1, stage_1_upper[c][2*h+1]}
                                                           : {1'b0, stage_1_upper[c][2*h]};
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            level_3_upper[c]  = level_2_metric[c][1] < level_2_metric[c][0];
            level_3_metric[c] = level_3_upper[c] ? level_2_metric[c][1] : level_2_metric[c][0];
            level_3_index[c]  = level_3_upper[c] ? {1'b1, level_2_index[c][1]} : {1'b0, level_2_index[c][0]};
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2 register
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        subset_metric <= level_3_metric;
        best_index    <= level_3_index;
    end

endmodule
