// ===========================================================================
// tdec_reset_sync.sv : reset synchronizer with scan bypass
// ===========================================================================

module tdec_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic second_stage;

    // Asserted at once, released STAGES clock edges after rst_n_in rises
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
        end
    end

    // One stage serves a reset that is already released on this clock, to
    // retime it beside the logic that it drives
    if (STAGES > 1) begin : g_second_stage
        always_ff @(posedge clk or negedge rst_n_in) begin
            if (!rst_n_in) begin
                second_stage <= 1'b0;
            end else begin
                second_stage <= first_stage;
            end
        end
    end else begin : g_one_stage
        assign second_stage = first_stage;
    end

    // Scan drives the reset straight from the port so that it stays controllable
    assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
