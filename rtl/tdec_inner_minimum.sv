// ===========================================================================
// tdec_inner_minimum.sv : least of four modulo state metric sums
// ===========================================================================

// All six comparisons run in parallel and a one-hot select picks the value.
// Equal values may select either of them, which leaves the minimum unchanged.

module tdec_inner_minimum
    import tdec_pkg::*;
(
    input  logic [3:0][STATE_METRIC_BITS-1:0] values,
    output logic [STATE_METRIC_BITS-1:0]      minimum
);

    function automatic logic modulo_less(input logic [STATE_METRIC_BITS-1:0] a,
                                         input logic [STATE_METRIC_BITS-1:0] b);
        logic [STATE_METRIC_BITS-1:0] difference;
        difference = a - b;
        return difference[STATE_METRIC_BITS-1];
    endfunction

    // Pairwise comparisons
    logic less_01;
    logic less_02;
    logic less_03;
    logic less_12;
    logic less_13;
    logic less_23;

    assign less_01 = modulo_less(values[0], values[1]);
    assign less_02 = modulo_less(values[0], values[2]);
    assign less_03 = modulo_less(values[0], values[3]);
    assign less_12 = modulo_less(values[1], values[2]);
    assign less_13 = modulo_less(values[1], values[3]);
    assign less_23 = modulo_less(values[2], values[3]);

    // One-hot select
    logic [3:0] select;

    assign select[0] =  less_01 &  less_02 &  less_03;
    assign select[1] = ~less_01 &  less_12 &  less_13;
    assign select[2] = ~less_02 & ~less_12 &  less_23;
    assign select[3] = ~less_03 & ~less_13 & ~less_23;

    always_comb begin
        minimum = '0;
        for (int i = 0; i < 4; i++) begin
            minimum = minimum | ({STATE_METRIC_BITS{select[i]}} & values[i]);
        end
    end

endmodule
