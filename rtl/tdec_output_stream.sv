// ===========================================================================
// tdec_output_stream.sv : decoded-bit words to the output stream
// ===========================================================================

module tdec_output_stream (
    input  logic        clk,
    input  logic        rst_n,

    // Decoded-bit memory halves
    input  logic [1:0]  half_complete,
    output logic        frame_delivered,
    output logic        delivered_half,

    // Decoded-bit memory reads, data from the capture register
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data,

    // Decoded-bit stream
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [31:0] dec_data,
    output logic        dec_last
);

    // Four words cover the read loop from issue to acceptance, so a word is
    // accepted every cycle while dec_ready stays high.
    localparam int DEPTH = 4;

    // -----------------------------------------------------------------------
    // Read issue
    // -----------------------------------------------------------------------

    logic       issue_half;
    logic [6:0] issue_word;
    logic [2:0] outstanding;
    logic       issue;
    logic       pop;

    assign issue = half_complete[issue_half] && (outstanding < 3'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_half  <= 1'b0;
            issue_word  <= 7'd0;
            outstanding <= 3'd0;
        end else begin
            if (issue) begin
                issue_word <= issue_word + 7'd1;
                if (issue_word == 7'd127) begin
                    issue_half <= !issue_half;
                end
            end
            outstanding <= outstanding + 3'(issue) - 3'(pop);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_address <= {issue_half, issue_word};
        end
    end

    // Word 127 is marked while its read is in flight
    logic read_last;
    logic flight_valid;
    logic flight_last;
    logic capture_valid;
    logic capture_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last     <= 1'b0;
            flight_valid  <= 1'b0;
            flight_last   <= 1'b0;
            capture_valid <= 1'b0;
            capture_last  <= 1'b0;
        end else begin
            if (issue) begin
                read_last <= (issue_word == 7'd127);
            end
            flight_valid  <= read_enable;
            flight_last   <= read_last;
            capture_valid <= flight_valid;
            capture_last  <= flight_last;
        end
    end

    // -----------------------------------------------------------------------
    // Output queue
    // -----------------------------------------------------------------------

    // Slot 0 is the head and drives the port. A pop moves every slot down by
    // one, and a captured word goes to the first slot left empty.
    logic [DEPTH-1:0] slot_valid;
    logic [DEPTH-1:0] slot_last;
    logic [31:0]      slot_data [DEPTH];
    logic [DEPTH-1:0] above_valid;
    logic [DEPTH-1:0] above_last;
    logic [31:0]      above_data [DEPTH];
    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] slot_load;

    assign pop = slot_valid[0] && dec_ready;

    always_comb begin
        for (int slot = 0; slot < DEPTH - 1; slot++) begin
            above_valid[slot] = slot_valid[slot+1];
            above_last[slot]  = slot_last[slot+1];
            above_data[slot]  = slot_data[slot+1];
        end
        above_valid[DEPTH-1] = 1'b0;
        above_last[DEPTH-1]  = 1'b0;
        above_data[DEPTH-1]  = slot_data[DEPTH-1];
    end

    always_comb begin
        shifted_valid = pop ? above_valid : slot_valid;
        slot_load[0]  = capture_valid && !shifted_valid[0];
        for (int slot = 1; slot < DEPTH; slot++) begin
            slot_load[slot] = capture_valid && !shifted_valid[slot] && shifted_valid[slot-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_last  <= '0;
        end else begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                slot_valid[slot] <= shifted_valid[slot] || slot_load[slot];
                if (slot_load[slot]) begin
                    slot_last[slot] <= capture_last;
                end else if (pop) begin
                    slot_last[slot] <= above_last[slot];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (slot_load[slot]) begin
                slot_data[slot] <= read_data;
            end else if (pop) begin
                slot_data[slot] <= above_data[slot];
            end
        end
    end

    // Data and last read zero while no word is offered
    assign dec_valid = slot_valid[0];
    assign dec_data  = slot_valid[0] ? slot_data[0] : 32'd0;
    assign dec_last  = slot_valid[0] && slot_last[0];

    // -----------------------------------------------------------------------
    // Frame delivery
    // -----------------------------------------------------------------------

    // Delivery is reported at the transfer of word 127 itself, so that a core
    // reset in the next cycle cannot lose it from the frame count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered_half <= 1'b0;
        end else if (frame_delivered) begin
            delivered_half <= !delivered_half;
        end
    end

    assign frame_delivered = pop && slot_last[0];

endmodule
