// ===========================================================================
// tdec_window_buffer.sv : one window of step data in gated flops
// ===========================================================================

module tdec_window_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             write_enable,
    input  logic [3:0]       write_index,
    input  logic [WIDTH-1:0] write_data,
    input  logic [3:0]       read_index,
    output logic [WIDTH-1:0] read_data
);

    localparam int ENTRIES = 16;

    logic [ENTRIES-1:0][WIDTH-1:0] entries;

    // Entries
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic             entry_enable;
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        assign entry_enable = write_enable && (write_index == 4'(index));

        tdec_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (entry_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_data;
        end

        assign entries[index] = entry;
    end

    // Read port
    assign read_data = entries[read_index];

endmodule
