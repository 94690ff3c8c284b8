// ===========================================================================
// tdec_boundary_store.sv : window boundary metrics per sub-block set
// ===========================================================================

module tdec_boundary_store #(
    parameter int WIDTH = 40,
    parameter int SETS  = 1
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             write_enable,
    input  logic             write_set,
    input  logic [3:0]       write_window,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_set,
    input  logic [3:0]       read_window,
    output logic [WIDTH-1:0] read_data
);

    // Window 0 has no entry, because its boundary value is kept by frame control
    localparam int WINDOWS = 15;

    logic             write_set_used;
    logic             read_set_used;
    logic [WIDTH-1:0] set_data [SETS];

    if (SETS > 1) begin : g_set_select
        assign write_set_used = write_set;
        assign read_set_used  = read_set;
    end else begin : g_single_set
        assign write_set_used = 1'b0;
        assign read_set_used  = 1'b0;
    end

    for (genvar set = 0; set < SETS; set++) begin : g_set
        logic [WINDOWS:1][WIDTH-1:0] entries;

        // Entries
        for (genvar window = 1; window <= WINDOWS; window++) begin : g_window
            logic             entry_enable;
            logic             entry_clk;
            logic [WIDTH-1:0] entry;

            assign entry_enable = write_enable
                               && (write_set_used == 1'(set))
                               && (write_window == 4'(window));

            tdec_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (entry_enable),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry <= write_data;
            end

            assign entries[window] = entry;
        end

        // Window select, with window 0 reading as zero
        always_comb begin
            set_data[set] = '0;
            for (int window = 1; window <= WINDOWS; window++) begin
                if (read_window == 4'(window)) begin
                    set_data[set] = entries[window];
                end
            end
        end
    end

    // Set select
    assign read_data = set_data[read_set_used];

endmodule
