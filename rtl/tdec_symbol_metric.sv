// ===========================================================================
// tdec_symbol_metric.sv : eight point metrics of one 8PSK symbol
// ===========================================================================

module tdec_symbol_metric (
    input  logic        clk,
    input  logic [5:0]  sample_i,
    input  logic [5:0]  sample_q,
    input  logic [2:0]  shift,
    output logic [31:0] metric_word
);

    // The correlations of points 0 to 3 are 16 I, 11 (I + Q), 16 Q and
    // 11 (Q - I), and points 4 to 7 are their negatives. The two multiples
    // of 16 are carried as the samples themselves, so that no register holds
    // a constant bit.
    typedef struct packed {
        logic signed [5:0]  i;
        logic signed [5:0]  q;
        logic signed [10:0] sum;
        logic signed [10:0] difference;
    } correlations_t;

    function automatic logic signed [10:0] correlation(input correlations_t set, input int point);
        case (point)
            0:       return 11'sd16 * 11'(set.i);
            1:       return set.sum;
            2:       return 11'sd16 * 11'(set.q);
            default: return set.difference;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Stage 1: correlations
    // -----------------------------------------------------------------------

    logic signed [10:0] sample_i_wide;
    logic signed [10:0] sample_q_wide;
    correlations_t      set_1;
    logic [2:0]         shift_1;

    assign sample_i_wide = 11'($signed(sample_i));
    assign sample_q_wide = 11'($signed(sample_q));

    always_ff @(posedge clk) begin
        set_1.i          <= $signed(sample_i);
        set_1.q          <= $signed(sample_q);
        set_1.sum        <= 11'sd11 * (sample_i_wide + sample_q_wide);
        set_1.difference <= 11'sd11 * (sample_q_wide - sample_i_wide);
        shift_1          <= shift;
    end

    // -----------------------------------------------------------------------
    // Stage 2: magnitudes
    // -----------------------------------------------------------------------

    // The best of a correlation and its negative is its magnitude
    function automatic logic [9:0] magnitude(input logic signed [10:0] value);
        return value[10] ? 10'(-value) : value[9:0];
    endfunction

    logic [5:0]    magnitude_i_2;
    logic [5:0]    magnitude_q_2;
    logic [9:0]    magnitude_sum_2;
    logic [9:0]    magnitude_difference_2;
    correlations_t set_2;
    logic [2:0]    shift_2;

    always_ff @(posedge clk) begin
        magnitude_i_2          <= 6'(magnitude(11'(set_1.i)));
        magnitude_q_2          <= 6'(magnitude(11'(set_1.q)));
        magnitude_sum_2        <= magnitude(set_1.sum);
        magnitude_difference_2 <= magnitude(set_1.difference);
        set_2                  <= set_1;
        shift_2                <= shift_1;
    end

    // -----------------------------------------------------------------------
    // Stage 3: best correlation
    // -----------------------------------------------------------------------

    logic [9:0]    best_low;
    logic [9:0]    best_high;
    logic [9:0]    best_3;
    correlations_t set_3;
    logic [2:0]    shift_3;

    assign best_low  = ({magnitude_i_2, 4'd0} > magnitude_sum_2) ? {magnitude_i_2, 4'd0} : magnitude_sum_2;
    assign best_high = ({magnitude_q_2, 4'd0} > magnitude_difference_2) ? {magnitude_q_2, 4'd0} : magnitude_difference_2;

    always_ff @(posedge clk) begin
        best_3  <= (best_low > best_high) ? best_low : best_high;
        set_3   <= set_2;
        shift_3 <= shift_2;
    end

    // -----------------------------------------------------------------------
    // Stage 4: distance, shift and saturation
    // -----------------------------------------------------------------------

    logic signed [10:0] correlation_4 [4];
    logic [10:0]        distance      [8];
    logic [10:0]        scaled        [8];
    logic [31:0]        metric_next;

    always_comb begin
        for (int point = 0; point < 4; point++) begin
            correlation_4[point] = correlation(set_3, point);
            distance[point]      = 11'({1'b0, best_3} - correlation_4[point]);
            distance[point + 4]  = 11'({1'b0, best_3} + correlation_4[point]);
        end
        for (int point = 0; point < 8; point++) begin
            scaled[point]             = distance[point] >> shift_3;
            metric_next[4*point +: 4] = (scaled[point] > 11'd15) ? 4'd15 : scaled[point][3:0];
        end
    end

    always_ff @(posedge clk) begin
        metric_word <= metric_next;
    end

endmodule
