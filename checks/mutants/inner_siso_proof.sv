// ===========================================================================
// inner_siso_proof.sv : inner SISO against its mutant
// ===========================================================================

module inner_siso_proof
    import tdec_pkg::*;
(
    input logic                         clk,
    input logic                         rst_n,
    input logic                         scan_en,
    input logic                         pass_start,
    input logic                         pass_first,
    input logic                         pass_set,
    input logic [STATE_VECTOR_BITS-1:0] init_alpha,
    input logic [STATE_VECTOR_BITS-1:0] init_beta_end,
    input logic                         in_valid,
    input logic [31:0]                  in_sym0,
    input logic [31:0]                  in_sym1,
    input logic [31:0]                  in_apriori
);

    // -----------------------------------------------------------------------
    // Both copies on the same inputs
    // -----------------------------------------------------------------------

    // Each copy is the inner SISO with the engine's window buffer. Only the
    // inner half runs here, so the engine's select is fixed to the inner
    // half, and both share one free clock. In the engine the buffer runs on
    // the ungated clock, but an edge that the inner clock gate holds back
    // finds the inner half idle, so both copies ask the buffer for no access
    // and load its access registers alike.
    logic                         original_out_valid;
    logic [7:0]                   original_out_step;
    logic [31:0]                  original_out_extrinsic;
    logic [INDEX_BITS-1:0]        original_out_decision;
    logic                         original_alpha_end_valid;
    logic [STATE_VECTOR_BITS-1:0] original_alpha_end;
    logic                         original_beta_start_valid;
    logic [STATE_VECTOR_BITS-1:0] original_beta_start;
    logic                         original_pass_done;
    logic                         original_buffer_write;
    logic                         original_buffer_read;
    logic [3:0]                   original_buffer_index;
    logic [INNER_ENTRY_BITS-1:0]  original_buffer_write_data;
    logic [WINDOW_ENTRY_BITS-1:0] original_buffer_read_data;

    logic                         mutant_out_valid;
    logic [7:0]                   mutant_out_step;
    logic [31:0]                  mutant_out_extrinsic;
    logic [INDEX_BITS-1:0]        mutant_out_decision;
    logic                         mutant_alpha_end_valid;
    logic [STATE_VECTOR_BITS-1:0] mutant_alpha_end;
    logic                         mutant_beta_start_valid;
    logic [STATE_VECTOR_BITS-1:0] mutant_beta_start;
    logic                         mutant_pass_done;
    logic                         mutant_buffer_write;
    logic                         mutant_buffer_read;
    logic [3:0]                   mutant_buffer_index;
    logic [INNER_ENTRY_BITS-1:0]  mutant_buffer_write_data;
    logic [WINDOW_ENTRY_BITS-1:0] mutant_buffer_read_data;

    // Original
    tdec_inner_siso #(
        .NUM_ENGINES (4)
    ) original (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pass_start        (pass_start),
        .pass_first        (pass_first),
        .pass_set          (pass_set),
        .init_alpha        (init_alpha),
        .init_beta_end     (init_beta_end),
        .in_valid          (in_valid),
        .in_sym0           (in_sym0),
        .in_sym1           (in_sym1),
        .in_apriori        (in_apriori),
        .out_valid         (original_out_valid),
        .out_step          (original_out_step),
        .out_extrinsic     (original_out_extrinsic),
        .out_decision      (original_out_decision),
        .alpha_end_valid   (original_alpha_end_valid),
        .alpha_end         (original_alpha_end),
        .beta_start_valid  (original_beta_start_valid),
        .beta_start        (original_beta_start),
        .pass_done         (original_pass_done),
        .buffer_write      (original_buffer_write),
        .buffer_read       (original_buffer_read),
        .buffer_index      (original_buffer_index),
        .buffer_write_data (original_buffer_write_data),
        .buffer_read_data  (original_buffer_read_data[INNER_ENTRY_BITS-1:0])
    );

    tdec_window_buffer #(
        .WIDTH (WINDOW_ENTRY_BITS)
    ) original_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (original_buffer_write),
        .read_enable  (original_buffer_read),
        .index        (original_buffer_index),
        .write_data   (WINDOW_ENTRY_BITS'(original_buffer_write_data)),
        .read_data    (original_buffer_read_data)
    );

    // Mutant
    tdec_inner_siso_mutant #(
        .NUM_ENGINES (4)
    ) mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pass_start        (pass_start),
        .pass_first        (pass_first),
        .pass_set          (pass_set),
        .init_alpha        (init_alpha),
        .init_beta_end     (init_beta_end),
        .in_valid          (in_valid),
        .in_sym0           (in_sym0),
        .in_sym1           (in_sym1),
        .in_apriori        (in_apriori),
        .out_valid         (mutant_out_valid),
        .out_step          (mutant_out_step),
        .out_extrinsic     (mutant_out_extrinsic),
        .out_decision      (mutant_out_decision),
        .alpha_end_valid   (mutant_alpha_end_valid),
        .alpha_end         (mutant_alpha_end),
        .beta_start_valid  (mutant_beta_start_valid),
        .beta_start        (mutant_beta_start),
        .pass_done         (mutant_pass_done),
        .buffer_write      (mutant_buffer_write),
        .buffer_read       (mutant_buffer_read),
        .buffer_index      (mutant_buffer_index),
        .buffer_write_data (mutant_buffer_write_data),
        .buffer_read_data  (mutant_buffer_read_data[INNER_ENTRY_BITS-1:0])
    );

    tdec_window_buffer #(
        .WIDTH (WINDOW_ENTRY_BITS)
    ) mutant_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (mutant_buffer_write),
        .read_enable  (mutant_buffer_read),
        .index        (mutant_buffer_index),
        .write_data   (WINDOW_ENTRY_BITS'(mutant_buffer_write_data)),
        .read_data    (mutant_buffer_read_data)
    );

    // -----------------------------------------------------------------------
    // Register groups
    // -----------------------------------------------------------------------

    `define SAME(path) (mutant.path == original.path)
    `define SAME_BUFFER(path) (mutant_buffer.path == original_buffer.path)

    logic control_same;
    logic flags_same;
    logic forward_same;
    logic access_same;
    logic stage_write_same;
    logic read_data_same;
    logic read_same;
    logic beta_same;
    logic stage_1_same;
    logic stage_2_same;
    logic stage_3_same;
    logic result_same;

    assign control_same = `SAME(running) && `SAME(slot) && `SAME(first_half);

    assign flags_same = `SAME(out_valid) && `SAME(out_step) && `SAME(alpha_end_valid)
                     && `SAME(beta_start_valid) && `SAME(pass_done);

    assign forward_same = `SAME(u_subset_tree.stage_1_metric) && `SAME(u_subset_tree.stage_1_upper)
                       && `SAME(u_subset_tree.subset_metric) && `SAME(u_subset_tree.best_index)
                       && `SAME(apriori_stage_1) && `SAME(apriori_stage_2)
                       && `SAME(forward_branch) && `SAME(forward_subset_metric)
                       && `SAME(forward_best_index) && `SAME(forward_apriori) && `SAME(alpha);

    assign access_same = `SAME_BUFFER(entry_read) && `SAME_BUFFER(read_pending);

    assign stage_write_same = `SAME_BUFFER(entry_write) && `SAME_BUFFER(staged_data);

    assign read_data_same = `SAME_BUFFER(read_data);

    assign read_same = `SAME(backward_branch) && `SAME(output_relative_alpha) && `SAME(output_subset_metric)
                    && `SAME(output_best_index) && `SAME(output_apriori);

    assign beta_same = `SAME(beta);

    assign stage_1_same = `SAME(u_output.stage_1_minimum) && `SAME(u_output.stage_1_subset_metric)
                       && `SAME(u_output.stage_1_apriori) && `SAME(u_output.stage_1_best_index);

    assign stage_2_same = `SAME(u_output.stage_2_cost) && `SAME(u_output.stage_2_index)
                       && `SAME(u_output.stage_2_apriori);

    assign stage_3_same = `SAME(u_output.stage_3_difference) && `SAME(u_output.stage_3_index)
                       && `SAME(u_output.stage_3_apriori);

    assign result_same = `SAME(u_output.extrinsic_value) && `SAME(u_output.decision);

    logic [15:0] entry_same;
    logic [15:1] boundary_same;

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        assign entry_same[entry] = `SAME_BUFFER(g_entry[entry].entry);
    end

    for (genvar window = 1; window < 16; window++) begin : g_window
        assign boundary_same[window] = `SAME(u_boundary_store.g_set[0].g_window[window].entry);
    end

    logic window_end_same;

    assign window_end_same = `SAME(window_end);

    `undef SAME
    `undef SAME_BUFFER

    // -----------------------------------------------------------------------
    // Equal start
    // -----------------------------------------------------------------------

    // Both copies start in reset, with equal but arbitrary values in the
    // registers that have no reset. A power-up state without a reset is not
    // covered, because write selects that disagree with the slot let the
    // mutant's extra writes reach a read.
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
            assume (control_same && flags_same && forward_same && read_same && beta_same);
            assume (access_same && stage_write_same && read_data_same);
            assume (stage_1_same && stage_2_same && stage_3_same && result_same);
            assume ((&entry_same) && (&boundary_same) && window_end_same);
        end
    end

    // scan_en stays low, as in the functional mode that sign-off holds. A
    // high scan_en opens every entry's clock gate, and the entries would
    // then load staged data that the mutant's extra writes have changed.
    always_comb begin
        assume (!scan_en);
    end

    // -----------------------------------------------------------------------
    // Pass position
    // -----------------------------------------------------------------------

    // Slots of the original, which the invariant below proves equal to the
    // mutant's
    logic       running;
    logic [8:0] slot;
    logic [8:0] last_slot;

    assign running   = original.running;
    assign slot      = original.slot;
    assign last_slot = slot - 9'd1;

    function automatic logic [15:0] entry_select(input logic [8:0] position);
        return 16'(1) << (position[3:0] ^ {4{position[4]}});
    endfunction

    // An access asked for in slot j reaches the entries in slot j + 1, and
    // its read data leaves the read register in slot j + 2. The mutant also
    // asks for a write in slots 256 to 279 and 509 to 511. Each of its
    // writes of slots 256 to 271 hits the entry that the read of window 15
    // asked for in the same slot, and lands after that read. An entry
    // therefore matches from its write in slots 0 to 15 until its read in
    // window 15.
    logic [15:0] entry_live;

    for (genvar entry = 0; entry < 16; entry++) begin : g_live
        assign entry_live[entry] = running && (((slot <= 9'd17) && (9'(entry) + 9'd2 <= slot))
                                            || ((slot >= 9'd18) && (slot <= 9'd255))
                                            || ((slot >= 9'd256) && (slot <= 9'd272) && (9'(entry) + 9'd257 >= slot)));
    end

    // The write selects and staged data match while they carry a write of
    // slots 0 to 255, and then only the mutant's select is set, on the
    // entry of its extra write. Each select holds the entry of the slot
    // before.
    logic write_common;
    logic write_extra;
    logic read_slot;

    assign write_common = running && (slot >= 9'd1) && (slot <= 9'd256);
    assign write_extra  = running && (slot >= 9'd257) && (slot <= 9'd279);
    assign read_slot    = running && (slot >= 9'd17) && (slot <= 9'd272);

    // Each pipeline register matches for as long as it holds data of a read
    // in slots 16 to 271, and beta up to the capture of window 15
    logic read_data_live;
    logic read_live;
    logic beta_live;
    logic stage_1_live;
    logic stage_2_live;
    logic stage_3_live;

    assign read_data_live = running && (slot >= 9'd18) && (slot <= 9'd273);
    assign read_live      = running && (slot >= 9'd19) && (slot <= 9'd274);
    assign beta_live      = running && (slot >= 9'd19) && (slot <= 9'd275);
    assign stage_1_live   = running && (slot >= 9'd20) && (slot <= 9'd275);
    assign stage_2_live   = running && (slot >= 9'd21) && (slot <= 9'd276);
    assign stage_3_live   = running && (slot >= 9'd22) && (slot <= 9'd277);

    // -----------------------------------------------------------------------
    // Invariant
    // -----------------------------------------------------------------------

    always_comb begin
        assert (control_same);
        assert (flags_same);
        assert (forward_same);
        assert (access_same);
        assert (&boundary_same);
        assert (window_end_same);
        assert ((entry_same | ~entry_live) == 16'hffff);
        if (write_common) begin
            assert (stage_write_same);
            assert (original_buffer.entry_write == entry_select(last_slot));
        end
        if (write_extra) begin
            assert (original_buffer.entry_write == '0);
            assert (mutant_buffer.entry_write == entry_select(last_slot));
        end
        if (read_slot) begin
            assert (original_buffer.read_pending);
            assert (original_buffer.entry_read == entry_select(last_slot));
        end
        if (read_data_live) begin
            assert (read_data_same);
        end
        if (read_live) begin
            assert (read_same);
        end
        if (beta_live) begin
            assert (beta_same);
        end
        if (stage_1_live) begin
            assert (stage_1_same);
        end
        if (stage_2_live) begin
            assert (stage_2_same);
        end
        if (stage_3_live) begin
            assert (stage_3_same);
        end
        if (original.out_valid) begin
            assert (result_same);
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    // Extrinsic values and decisions are compared only while out_valid is
    // high, because the engine's users take them only then
    always_comb begin
        assert (mutant_out_valid        == original_out_valid);
        assert (mutant_out_step         == original_out_step);
        assert (mutant_alpha_end_valid  == original_alpha_end_valid);
        assert (mutant_alpha_end        == original_alpha_end);
        assert (mutant_beta_start_valid == original_beta_start_valid);
        assert (mutant_beta_start       == original_beta_start);
        assert (mutant_pass_done        == original_pass_done);
        if (original_out_valid) begin
            assert (mutant_out_extrinsic == original_out_extrinsic);
            assert (mutant_out_decision  == original_out_decision);
        end
    end

endmodule
