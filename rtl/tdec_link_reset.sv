// ===========================================================================
// tdec_link_reset.sv : crossing reset asserted in step with its clock
// ===========================================================================

module tdec_link_reset (
    input  logic clk,
    input  logic local_rst_n,
    input  logic remote_rst_n,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic catch_rst_n;
    logic catch_stage;
    logic first_stage;
    logic second_stage;

    // The other domain's reset is caught at once, even with clk stopped, but
    // reaches the output only through two stages, so that it asserts this
    // reset just after a clock edge and never inside a setup window. Only
    // local_rst_n, which also resets everything that loads from the registers
    // on this reset, asserts it at once.
    assign catch_rst_n = local_rst_n & remote_rst_n;

    always_ff @(posedge clk or negedge catch_rst_n) begin
        if (!catch_rst_n) begin
            catch_stage <= 1'b0;
        end else begin
            catch_stage <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= catch_stage;
            second_stage <= first_stage;
        end
    end

    // Scan drives the reset straight from the ports so that it stays controllable
    assign rst_n_out = scan_mode ? catch_rst_n : second_stage;

endmodule
