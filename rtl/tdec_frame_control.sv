// ===========================================================================
// tdec_frame_control.sv : frame buffers and half-iteration sequencer
// ===========================================================================

module tdec_frame_control
    import tdec_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    input  logic                                          clk,
    input  logic                                          rst_n,
    input  logic                                          count_rst_n,

    // Front end
    input  logic                                          frame_received,
    input  logic                                          frame_buffer,
    input  logic [2:0]                                    frame_iterations,
    input  logic                                          framing_error,
    input  logic                                          receiving,
    output logic [1:0]                                    buffer_free,

    // Pass control to the engines
    output logic                                          pass_start,
    output logic                                          pass_outer,
    output logic                                          pass_first,
    output logic                                          pass_last,
    output logic [NUM_ENGINES-1:0][1:0]                   pass_sub_block,
    output logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] previous_alpha_end,
    output logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] next_beta_start,
    output logic                                          in_valid,
    input  logic                                          pass_done,
    input  logic                                          alpha_end_valid,
    input  logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] alpha_end,
    input  logic                                          beta_start_valid,
    input  logic [NUM_ENGINES-1:0][STATE_VECTOR_BITS-1:0] beta_start,

    // Memory reads
    output logic                                          extrinsic_read,
    output logic [7:0]                                    read_step,
    output logic [3:0]                                    symbol_read_enable,
    output logic [8:0]                                    symbol_read_address,

    // Decoded-bit memory
    output logic                                          decoded_half,
    input  logic                                          packer_busy,
    output logic [1:0]                                    half_complete,
    input  logic                                          frame_delivered,
    input  logic                                          delivered_half,

    // Status
    output logic [15:0]                                   stat_frame_count,
    output logic [15:0]                                   stat_error_count,
    output logic                                          stat_busy
);

    localparam int PASSES            = SUB_BLOCKS / NUM_ENGINES;
    localparam int OUTER_VECTOR_BITS = OUTER_STATES * STATE_METRIC_BITS;

    // -----------------------------------------------------------------------
    // Frame buffers and decoded-bit halves
    // -----------------------------------------------------------------------

    logic [1:0] buffer_full;
    logic [2:0] buffer_iterations [2];
    logic       decode_buffer;
    logic [1:0] half_busy;
    logic [1:0] half_finishing;
    logic       write_half;
    logic       frame_start;
    logic       symbols_done;
    logic       decoding_done;
    logic       packer_idle;

    assign buffer_free = ~buffer_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full   <= 2'b00;
            decode_buffer <= 1'b0;
        end else begin
            if (frame_received) begin
                buffer_full[frame_buffer] <= 1'b1;
            end
            if (symbols_done) begin
                buffer_full[decode_buffer] <= 1'b0;
                decode_buffer              <= !decode_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_received) begin
            buffer_iterations[frame_buffer] <= frame_iterations;
        end
    end

    // A half is complete once the packer has written its last word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packer_idle <= 1'b0;
        end else begin
            packer_idle <= !packer_busy;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_half     <= 1'b0;
            half_busy      <= 2'b00;
            half_finishing <= 2'b00;
            half_complete  <= 2'b00;
        end else begin
            if (frame_start) begin
                write_half            <= !write_half;
                half_busy[write_half] <= 1'b1;
            end
            if (decoding_done) begin
                half_finishing[decoded_half] <= 1'b1;
            end
            for (int half = 0; half < 2; half++) begin
                if (half_finishing[half] && packer_idle && !packer_busy) begin
                    half_finishing[half] <= 1'b0;
                    half_complete[half]  <= 1'b1;
                end
            end
            if (frame_delivered) begin
                half_busy[delivered_half]     <= 1'b0;
                half_complete[delivered_half] <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Half-iteration sequencer
    // -----------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        WAIT
    } sequencer_state_t;

    sequencer_state_t state;
    logic [2:0]       iteration;
    logic [2:0]       last_iteration;
    logic             pass_index;
    logic [7:0]       issue_step;
    logic             last_pass;
    logic             half_done;
    logic             commit;
    logic             commit_outer;

    assign frame_start   = (state == IDLE) && buffer_full[decode_buffer] && !half_busy[write_half];
    assign last_pass     = (PASSES == 1) || pass_index;
    assign half_done     = (state == WAIT) && pass_done && last_pass;
    assign symbols_done  = half_done && !pass_outer && pass_last;
    assign decoding_done = half_done && pass_outer && pass_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            iteration      <= 3'd0;
            last_iteration <= 3'd0;
            pass_outer     <= 1'b0;
            issue_step     <= 8'd0;
            decoded_half   <= 1'b0;
            commit         <= 1'b0;
            commit_outer   <= 1'b0;
        end else begin
            commit       <= half_done;
            commit_outer <= pass_outer;
            case (state)
                IDLE: begin
                    if (frame_start) begin
                        state          <= ISSUE;
                        iteration      <= 3'd0;
                        last_iteration <= buffer_iterations[decode_buffer];
                        pass_outer     <= 1'b0;
                        decoded_half   <= write_half;
                    end
                end
                ISSUE: begin
                    issue_step <= issue_step + 8'd1;
                    if (issue_step == 8'd255) begin
                        state <= WAIT;
                    end
                end
                default: begin
                    if (pass_done) begin
                        state <= ISSUE;
                        if (last_pass) begin
                            pass_outer <= !pass_outer;
                            if (pass_outer) begin
                                iteration <= iteration + 3'd1;
                                if (pass_last) begin
                                    state <= IDLE;
                                end
                            end
                        end
                    end
                end
            endcase
        end
    end

    // With two engines the passes of a half alternate, so the pass index
    // toggles at every pass end and is back at 0 when a frame starts
    if (PASSES == 1) begin : g_single_pass
        assign pass_index = 1'b0;
    end else begin : g_two_passes
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pass_index <= 1'b0;
            end else if ((state == WAIT) && pass_done) begin
                pass_index <= !pass_index;
            end
        end
    end

    assign pass_first = (iteration == 3'd0);
    assign pass_last  = (iteration == last_iteration);

    always_comb begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            if (PASSES == 1) begin
                pass_sub_block[engine] = 2'(engine);
            end else begin
                pass_sub_block[engine] = 2'(PASSES * engine) | {1'b0, pass_index};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read issue
    // -----------------------------------------------------------------------

    // Extrinsic reads leave at once and return through the crossbar five
    // cycles later. Symbol reads leave three cycles later and return straight
    // from the lane capture registers, so both meet at in_valid. The engines
    // register all of these once more, so pass_start and in_valid leave here
    // one cycle before the engines act on them.
    localparam int SYMBOL_DELAY   = 3;
    localparam int IN_VALID_DELAY = 5;

    logic                      issuing;
    logic [3:0]                lane_used;
    logic [IN_VALID_DELAY:1]   issue_delay;
    logic [IN_VALID_DELAY-1:1] first_delay;
    logic [7:0]                step_delay [SYMBOL_DELAY-1];

    assign issuing        = (state == ISSUE);
    assign extrinsic_read = issuing && !(pass_first && !pass_outer);
    assign read_step      = issue_step;

    always_comb begin
        lane_used = 4'b0000;
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            lane_used[pass_sub_block[engine]] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_delay <= '0;
            first_delay <= '0;
        end else begin
            issue_delay <= {issue_delay[IN_VALID_DELAY-1:1], issuing};
            first_delay <= {first_delay[IN_VALID_DELAY-2:1], issuing && (issue_step == 8'd0)};
        end
    end

    always_ff @(posedge clk) begin
        step_delay[0] <= issue_step;
        for (int stage = 1; stage < SYMBOL_DELAY - 1; stage++) begin
            step_delay[stage] <= step_delay[stage-1];
        end
    end

    // Symbol reads of the inner half only; an outer half needs none
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_read_enable <= 4'b0000;
        end else begin
            symbol_read_enable <= (issue_delay[SYMBOL_DELAY-1] && !pass_outer) ? lane_used : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        symbol_read_address <= {decode_buffer, step_delay[SYMBOL_DELAY-2]};
    end

    assign pass_start = first_delay[IN_VALID_DELAY-1];
    assign in_valid   = issue_delay[IN_VALID_DELAY];

    // -----------------------------------------------------------------------
    // Boundary exchange
    // -----------------------------------------------------------------------

    // Pending values are caught during a half and committed when its last
    // pass is done, so every sub-block starts from the values of the
    // previous half of its code. F[3] and B[0][0] are never used.
    logic [STATE_VECTOR_BITS-1:0] pending_alpha [3];
    logic [STATE_VECTOR_BITS-1:0] pending_beta  [3];
    logic [STATE_VECTOR_BITS-1:0] inner_alpha   [3];
    logic [STATE_VECTOR_BITS-1:0] inner_beta    [3];
    logic [OUTER_VECTOR_BITS-1:0] outer_alpha   [3];
    logic [OUTER_VECTOR_BITS-1:0] outer_beta    [3];

    always_ff @(posedge clk) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            if (alpha_end_valid && (pass_sub_block[engine] != 2'd3)) begin
                pending_alpha[pass_sub_block[engine]] <= alpha_end[engine];
            end
            if (beta_start_valid && (pass_sub_block[engine] != 2'd0)) begin
                pending_beta[pass_sub_block[engine] - 2'd1] <= beta_start[engine];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            for (int block = 0; block < 3; block++) begin
                if (commit_outer) begin
                    outer_alpha[block] <= pending_alpha[block][OUTER_VECTOR_BITS-1:0];
                    outer_beta[block]  <= pending_beta[block][OUTER_VECTOR_BITS-1:0];
                end else begin
                    inner_alpha[block] <= pending_alpha[block];
                    inner_beta[block]  <= pending_beta[block];
                end
            end
        end
    end

    // F[q-1] and B[q+1][0] of the last half of the code, zero where the
    // sub-block has no such neighbour. Each engine forms its start values
    // behind its input registers, so the iteration count stays out of these
    // wide paths.
    always_comb begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            previous_alpha_end[engine] = '0;
            next_beta_start[engine]    = '0;
            if (pass_sub_block[engine] != 2'd0) begin
                if (pass_outer) begin
                    previous_alpha_end[engine] = STATE_VECTOR_BITS'(outer_alpha[pass_sub_block[engine] - 2'd1]);
                end else begin
                    previous_alpha_end[engine] = inner_alpha[pass_sub_block[engine] - 2'd1];
                end
            end
            if (pass_sub_block[engine] != 2'd3) begin
                if (pass_outer) begin
                    next_beta_start[engine] = STATE_VECTOR_BITS'(outer_beta[pass_sub_block[engine]]);
                end else begin
                    next_beta_start[engine] = inner_beta[pass_sub_block[engine]];
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------

    // The counts belong to the register block's reset and survive a core
    // reset, so that an event counted just before it still crosses. Each
    // event passes two stages on the count reset first, because a core reset
    // clears its sources at any time, and it then reaches the counts whole
    // or not at all.
    logic frame_counted;
    logic error_counted;

    tdec_sync u_frame_event (
        .clk   (clk),
        .rst_n (count_rst_n),
        .d     (frame_delivered),
        .q     (frame_counted)
    );

    tdec_sync u_error_event (
        .clk   (clk),
        .rst_n (count_rst_n),
        .d     (framing_error),
        .q     (error_counted)
    );

    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            stat_frame_count <= 16'd0;
            stat_error_count <= 16'd0;
        end else begin
            if (frame_counted) begin
                stat_frame_count <= stat_frame_count + 16'd1;
            end
            if (error_counted && (stat_error_count != 16'hffff)) begin
                stat_error_count <= stat_error_count + 16'd1;
            end
        end
    end

    // A frame is held from its beat 0 to its last decoded word. receiving
    // covers the beats, frame_received the cycle in which the last beat is
    // handed to its buffer, buffer_full the buffer until the last inner pass
    // has read it, state and half_busy the decoding and the decoded-bit half
    // until its last word has left. Each term is set no later than the edge
    // that clears the one before, so that no cycle between beat 0 and the
    // last word reads as idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_busy <= 1'b0;
        end else begin
            stat_busy <= receiving || frame_received || (|buffer_full) || (|half_busy) || (state != IDLE);
        end
    end

endmodule
