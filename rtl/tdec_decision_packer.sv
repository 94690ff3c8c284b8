// ===========================================================================
// tdec_decision_packer.sv : decisions to decoded-bit memory words
// ===========================================================================

module tdec_decision_packer
    import tdec_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // Pass
    input  logic                         pass_last,
    input  logic                         pass_outer,
    input  logic [NUM_ENGINES-1:0][1:0]  sub_block,
    input  logic                         decoded_half,

    // Decisions from the engines, which run in lockstep
    input  logic                         engine_valid,
    input  logic [7:0]                   engine_step,
    input  logic [NUM_ENGINES-1:0][2:0]  engine_decision,

    // Decoded-bit memory writes
    output logic                         write_enable,
    output logic [7:0]                   write_address,
    output logic [31:0]                  write_data,
    output logic                         busy
);

    // Steps leave window by window, each window in descending order, so a
    // window ends on a step with t mod 16 = 0. Two windows (32 steps) fill
    // exactly three words of uncoded bits or one word of information bits.
    //
    // Uncoded words of a window pair: word 0 is complete after the even
    // window and word 2 after the odd one, and each stays untouched for the
    // next 16 steps, so both are written from the gathering register. Word 1
    // spans both windows, and the next even window starts to overwrite its
    // lower part at once, so it is copied to the hold register as the odd
    // window ends. The information word is held the same way.

    // -----------------------------------------------------------------------
    // Gathering
    // -----------------------------------------------------------------------

    logic       accept;
    logic [4:0] pair_step;
    logic       window_end;
    logic       even_end;
    logic       odd_end;

    assign accept     = engine_valid && pass_last;
    assign pair_step  = engine_step[4:0];
    assign window_end = accept && (engine_step[3:0] == 4'd0);
    assign even_end   = window_end && !engine_step[4];
    assign odd_end    = window_end && engine_step[4];

    logic [NUM_ENGINES-1:0][95:0] gathered;
    logic [NUM_ENGINES-1:0][95:0] gathered_next;
    logic [NUM_ENGINES-1:0][31:0] hold;

    // Constant part-selects only: a part-select at a computed base was read
    // differently by the netlist reader that the mutant runs use.
    always_comb begin
        gathered_next = gathered;
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            for (int step = 0; step < 32; step++) begin
                if (pair_step == 5'(step)) begin
                    if (pass_outer) begin
                        gathered_next[engine][step] = engine_decision[engine][0];
                    end else begin
                        gathered_next[engine][3*step +: 3] = engine_decision[engine];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            gathered <= gathered_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            if (odd_end) begin
                hold[engine] <= pass_outer ? gathered_next[engine][31:0] : gathered_next[engine][63:32];
            end
        end
    end

    // Word position of the pair, taken at each window end, because the next
    // pass may begin while the last words of this one are being written
    logic                        word_outer;
    logic [2:0]                  word_pair;
    logic                        word_half;
    logic [NUM_ENGINES-1:0][1:0] word_sub_block;

    always_ff @(posedge clk) begin
        if (window_end) begin
            word_outer <= pass_outer;
            word_pair  <= engine_step[7:5];
            word_half  <= decoded_half;
        end
    end

    // With two engines, engine e decodes sub-block 2 e + pass, so only the
    // pass is taken
    if (NUM_ENGINES == SUB_BLOCKS) begin : g_fixed_blocks
        assign word_sub_block = sub_block;
    end else begin : g_passed_blocks
        logic word_pass;

        always_ff @(posedge clk) begin
            if (window_end) begin
                word_pass <= sub_block[0][0];
            end
        end

        for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_block
            assign word_sub_block[engine] = 2'(2 * engine) | {1'b0, word_pass};
        end
    end

    // -----------------------------------------------------------------------
    // Pending words
    // -----------------------------------------------------------------------

    // pending[e][0]: gathered bits 31:0, [1]: hold, [2]: gathered bits 95:64
    logic [NUM_ENGINES-1:0][2:0]    pending;
    logic [NUM_ENGINES-1:0][2:0]    pending_set;
    logic [NUM_ENGINES-1:0][2:0]    pending_clear;
    logic                           chosen_found;
    logic [$clog2(NUM_ENGINES)-1:0] chosen_engine;
    logic [1:0]                     chosen_slot;

    always_comb begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            pending_set[engine][0] = even_end && !pass_outer;
            pending_set[engine][1] = odd_end;
            pending_set[engine][2] = odd_end && !pass_outer;
        end
    end

    // Lowest pending word first
    always_comb begin
        chosen_found  = 1'b0;
        chosen_engine = '0;
        chosen_slot   = 2'd0;
        pending_clear = '0;
        for (int engine = NUM_ENGINES - 1; engine >= 0; engine--) begin
            for (int slot = 2; slot >= 0; slot--) begin
                if (pending[engine][slot]) begin
                    chosen_found  = 1'b1;
                    chosen_engine = $clog2(NUM_ENGINES)'(engine);
                    chosen_slot   = 2'(slot);
                end
            end
        end
        if (chosen_found) begin
            pending_clear[chosen_engine][chosen_slot] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            pending <= (pending & ~pending_clear) | pending_set;
        end
    end

    assign busy = |pending;

    // -----------------------------------------------------------------------
    // Memory write
    // -----------------------------------------------------------------------

    // Information word 8 q + pair, uncoded words 32 + 24 q + 3 pair + slot
    logic [1:0]  chosen_block;
    logic [6:0]  chosen_word;
    logic [31:0] chosen_data;

    assign chosen_block = word_sub_block[chosen_engine];

    always_comb begin
        if (word_outer) begin
            chosen_word = 7'({chosen_block, word_pair});
        end else begin
            chosen_word = 7'(32 + 24 * chosen_block + 3 * word_pair + chosen_slot);
        end
        case (chosen_slot)
            2'd0:    chosen_data = gathered[chosen_engine][31:0];
            2'd1:    chosen_data = hold[chosen_engine];
            default: chosen_data = gathered[chosen_engine][95:64];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= chosen_found;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= {word_half, chosen_word};
        write_data    <= chosen_data;
    end

    // Every word is written before the next window ends
    assert property (@(posedge clk) disable iff (!rst_n) !window_end || !busy);

endmodule
