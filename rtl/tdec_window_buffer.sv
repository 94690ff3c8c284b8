// ===========================================================================
// tdec_window_buffer.sv : one window of step data in gated flops
// ===========================================================================

// The entries spread over much of an engine, so both ports are registered
// at the entries' side. An access asked for in cycle j reaches the entries
// in cycle j + 1, where a read and a write of one index still see the old
// value, and the read data leaves the read register in cycle j + 2.

module tdec_window_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write_enable,
    input  logic             read_enable,
    input  logic [3:0]       index,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data
);

    localparam int ENTRIES = 16;

    // -----------------------------------------------------------------------
    // Access stage
    // -----------------------------------------------------------------------

    // Each entry has its own write and read select flop, so that no index
    // bit fans out across the buffer
    logic [ENTRIES-1:0] entry_write;
    logic [ENTRIES-1:0] entry_read;
    logic               read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write  <= '0;
            read_pending <= 1'b0;
        end else begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                entry_write[entry] <= write_enable && (index == 4'(entry));
            end
            read_pending <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_read[entry] <= (index == 4'(entry));
        end
    end

    logic             stage_clk;
    logic [WIDTH-1:0] staged_data;

    tdec_clock_gate u_stage_clock_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        staged_data <= write_data;
    end

    // -----------------------------------------------------------------------
    // Entries
    // -----------------------------------------------------------------------

    logic [ENTRIES-1:0][WIDTH-1:0] entries;

    for (genvar index_value = 0; index_value < ENTRIES; index_value++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        tdec_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (entry_write[index_value]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= staged_data;
        end

        assign entries[index_value] = entry;
    end

    // -----------------------------------------------------------------------
    // Read register
    // -----------------------------------------------------------------------

    logic [WIDTH-1:0] selected;

    always_comb begin
        selected = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            selected = selected | ({WIDTH{entry_read[entry]}} & entries[entry]);
        end
    end

    logic read_clk;

    tdec_clock_gate u_read_clock_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= selected;
    end

endmodule
