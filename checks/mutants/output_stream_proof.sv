// ===========================================================================
// output_stream_proof.sv : output stream against its mutant
// ===========================================================================

module output_stream_proof (
    input logic        clk,
    input logic        rst_n,
    input logic [1:0]  half_complete,
    input logic [31:0] read_data,
    input logic        dec_ready
);

    // -----------------------------------------------------------------------
    // Both designs on the same inputs
    // -----------------------------------------------------------------------

    logic        original_frame_delivered;
    logic        original_delivered_half;
    logic        original_read_enable;
    logic [7:0]  original_read_address;
    logic        original_dec_valid;
    logic [31:0] original_dec_data;
    logic        original_dec_last;

    logic        mutant_frame_delivered;
    logic        mutant_delivered_half;
    logic        mutant_read_enable;
    logic [7:0]  mutant_read_address;
    logic        mutant_dec_valid;
    logic [31:0] mutant_dec_data;
    logic        mutant_dec_last;

    tdec_output_stream original (
        .clk             (clk),
        .rst_n           (rst_n),
        .half_complete   (half_complete),
        .frame_delivered (original_frame_delivered),
        .delivered_half  (original_delivered_half),
        .read_enable     (original_read_enable),
        .read_address    (original_read_address),
        .read_data       (read_data),
        .dec_valid       (original_dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (original_dec_data),
        .dec_last        (original_dec_last)
    );

    tdec_output_stream_mutant mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .half_complete   (half_complete),
        .frame_delivered (mutant_frame_delivered),
        .delivered_half  (mutant_delivered_half),
        .read_enable     (mutant_read_enable),
        .read_address    (mutant_read_address),
        .read_data       (read_data),
        .dec_valid       (mutant_dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (mutant_dec_data),
        .dec_last        (mutant_dec_last)
    );

    // -----------------------------------------------------------------------
    // Equal start
    // -----------------------------------------------------------------------

    // Both copies start from one arbitrary state, which covers a start from
    // reset and every power-up state
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (mutant.issue_half     == original.issue_half);
            assume (mutant.issue_word     == original.issue_word);
            assume (mutant.outstanding    == original.outstanding);
            assume (mutant.read_enable    == original.read_enable);
            assume (mutant.read_address   == original.read_address);
            assume (mutant.read_last      == original.read_last);
            assume (mutant.flight_valid   == original.flight_valid);
            assume (mutant.flight_last    == original.flight_last);
            assume (mutant.capture_valid  == original.capture_valid);
            assume (mutant.capture_last   == original.capture_last);
            assume (mutant.slot_valid     == original.slot_valid);
            assume (mutant.slot_last      == original.slot_last);
            assume (mutant.slot_data[0]   == original.slot_data[0]);
            assume (mutant.slot_data[1]   == original.slot_data[1]);
            assume (mutant.slot_data[2]   == original.slot_data[2]);
            assume (mutant.slot_data[3]   == original.slot_data[3]);
            assume (mutant.delivered_half == original.delivered_half);
        end
    end

    // -----------------------------------------------------------------------
    // Invariant
    // -----------------------------------------------------------------------

    // read_last and its two copies may differ only while no read is in
    // flight at their stage, because a word takes its last flag only from a
    // captured read
    always_comb begin
        assert (mutant.issue_half     == original.issue_half);
        assert (mutant.issue_word     == original.issue_word);
        assert (mutant.outstanding    == original.outstanding);
        assert (mutant.flight_valid   == original.flight_valid);
        assert (mutant.capture_valid  == original.capture_valid);
        assert (mutant.slot_valid     == original.slot_valid);
        assert (mutant.slot_last      == original.slot_last);
        assert (mutant.slot_data[0]   == original.slot_data[0]);
        assert (mutant.slot_data[1]   == original.slot_data[1]);
        assert (mutant.slot_data[2]   == original.slot_data[2]);
        assert (mutant.slot_data[3]   == original.slot_data[3]);
        if (original.read_enable) begin
            assert (mutant.read_last == original.read_last);
        end
        if (original.flight_valid) begin
            assert (mutant.flight_last == original.flight_last);
        end
        if (original.capture_valid) begin
            assert (mutant.capture_last == original.capture_last);
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    always_comb begin
        assert (mutant_frame_delivered == original_frame_delivered);
        assert (mutant_delivered_half  == original_delivered_half);
        assert (mutant_read_enable     == original_read_enable);
        assert (mutant_read_address    == original_read_address);
        assert (mutant_dec_valid       == original_dec_valid);
        assert (mutant_dec_data        == original_dec_data);
        assert (mutant_dec_last        == original_dec_last);
    end

endmodule
