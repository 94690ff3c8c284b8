// ===========================================================================
// tdec_interleaver.sv : quadratic pair interleaver address
// ===========================================================================

module tdec_interleaver (
    input  logic [7:0] step,
    output logic [9:0] position
);

    logic [9:0] step_wide;
    logic [9:0] linear_term;
    logic [9:0] square_term;

    assign step_wide = {2'b00, step};

    // pi(t) = (31 t + 64 t^2) mod 1024, kept to ten bits throughout
    assign linear_term = 10'(31 * step_wide);
    assign square_term = 10'(64 * step_wide * step_wide);
    assign position    = linear_term + square_term;

endmodule
