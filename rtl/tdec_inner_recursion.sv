// ===========================================================================
// tdec_inner_recursion.sv : one step of the inner state metric recursion
// ===========================================================================

module tdec_inner_recursion
    import tdec_pkg::*;
#(
    parameter bit BACKWARD = 1'b0
) (
    input  logic [INNER_STATES-1:0][STATE_METRIC_BITS-1:0] metric,
    input  logic [INNER_STATES-1:0][BRANCH_BITS-1:0]       branch,
    output logic [INNER_STATES-1:0][STATE_METRIC_BITS-1:0] next_metric
);

    // Trellis connections
    function automatic int predecessor(int state, int v);
        return 4 * (((state >> 1) & 1) ^ ((v >> 1) & 1)) + 2 * ((state & 1) ^ (v & 1)) + ((state >> 2) & 1);
    endfunction

    function automatic int successor(int state, int v);
        return 4 * (state & 1) + 2 * (((state >> 2) & 1) ^ ((v >> 1) & 1)) + (((state >> 1) & 1) ^ (v & 1));
    endfunction

    // Branch sums
    logic [INNER_STATES-1:0][3:0][STATE_METRIC_BITS-1:0] path_sum;

    always_comb begin
        for (int s = 0; s < INNER_STATES; s++) begin
            for (int v = 0; v < 4; v++) begin
                if (BACKWARD) begin
                    path_sum[s][v] = metric[successor(s, v)] + STATE_METRIC_BITS'(branch[2*v + (s & 1)]);
                end else begin
                    path_sum[s][v] = metric[predecessor(s, v)] + STATE_METRIC_BITS'(branch[2*v + ((s >> 2) & 1)]);
                end
            end
        end
    end

    // Compare and select
    for (genvar s = 0; s < INNER_STATES; s++) begin : g_state
        tdec_inner_minimum u_minimum (
            .values  (path_sum[s]),
            .minimum (next_metric[s])
        );
    end

endmodule
