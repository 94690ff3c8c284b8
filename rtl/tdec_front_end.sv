// ===========================================================================
// tdec_front_end.sv : symbol input, framing check and metric writes
// ===========================================================================

module tdec_front_end (
    input  logic        clk,
    input  logic        rst_n,

    // Symbol stream
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [23:0] sym_data,
    input  logic        sym_last,

    // Settings
    input  logic        cfg_enable_next,
    input  logic [2:0]  cfg_iterations,
    input  logic [2:0]  cfg_metric_shift,

    // Frame buffers
    input  logic [1:0]  buffer_free,
    output logic        frame_received,
    output logic        frame_buffer,
    output logic [2:0]  frame_iterations,
    output logic        framing_error,
    output logic        receiving,

    // Symbol memory writes, lane q at {buffer, t}
    output logic [3:0]  write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data_0,
    output logic [31:0] write_data_1
);

    // -----------------------------------------------------------------------
    // Beat acceptance and framing
    // -----------------------------------------------------------------------

    logic       accept;
    logic [9:0] beat_count;
    logic       count_is_zero;
    logic       count_is_last;
    logic       frame_end;
    logic       beat_error;
    logic       write_buffer;
    logic [2:0] metric_shift;

    assign accept        = sym_valid && sym_ready;
    assign count_is_zero = (beat_count == 10'd0);
    assign count_is_last = (beat_count == 10'd1023);
    assign frame_end     = accept && count_is_last && sym_last;
    assign beat_error    = accept && (sym_last != count_is_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 10'd0;
        end else if (beat_error || frame_end) begin
            beat_count <= 10'd0;
        end else if (accept) begin
            beat_count <= beat_count + 10'd1;
        end
    end

    // Settings stay with the frame from its beat 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_iterations <= 3'd5;
            metric_shift     <= 3'd4;
        end else if (accept && count_is_zero) begin
            frame_iterations <= cfg_iterations;
            metric_shift     <= cfg_metric_shift;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer   <= 1'b0;
            frame_received <= 1'b0;
            frame_buffer   <= 1'b0;
        end else begin
            if (frame_end) begin
                write_buffer <= !write_buffer;
            end
            frame_received <= frame_end;
            frame_buffer   <= write_buffer;
        end
    end

    // Errors are counted at the transfer itself, so that a core reset in the
    // next cycle cannot lose one
    assign framing_error = beat_error;
    assign receiving     = !count_is_zero;

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------

    // sym_ready is registered, so it is formed from the state that the next
    // cycle will hold, ENABLE included. Beat 0 then needs the ENABLE of the
    // same CTRL value whose settings it samples, and no later beat of a frame
    // is ever refused.
    logic next_count_zero;
    logic next_buffer;
    logic ready_next;

    assign next_count_zero = accept ? (sym_last || count_is_last) : count_is_zero;
    assign next_buffer     = write_buffer ^ frame_end;
    assign ready_next      = !next_count_zero || (cfg_enable_next && buffer_free[next_buffer]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
        end else begin
            sym_ready <= ready_next;
        end
    end

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    logic        beat_valid;
    logic [23:0] beat_data;
    logic [9:0]  beat_step;
    logic        beat_buffer;
    logic [2:0]  beat_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_data   <= sym_data;
            beat_step   <= beat_count;
            beat_buffer <= write_buffer;
            beat_shift  <= count_is_zero ? cfg_metric_shift : metric_shift;
        end
    end

    // -----------------------------------------------------------------------
    // Metrics
    // -----------------------------------------------------------------------

    tdec_symbol_metric u_metric_0 (
        .clk         (clk),
        .sample_i    (beat_data[5:0]),
        .sample_q    (beat_data[11:6]),
        .shift       (beat_shift),
        .metric_word (write_data_0)
    );

    tdec_symbol_metric u_metric_1 (
        .clk         (clk),
        .sample_i    (beat_data[17:12]),
        .sample_q    (beat_data[23:18]),
        .shift       (beat_shift),
        .metric_word (write_data_1)
    );

    // Address and lane follow the four metric stages
    localparam int METRIC_STAGES = 4;

    logic [METRIC_STAGES-1:0] stage_valid;
    logic [9:0]               stage_step   [METRIC_STAGES];
    logic                     stage_buffer [METRIC_STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[METRIC_STAGES-2:0], beat_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_step[0]   <= beat_step;
        stage_buffer[0] <= beat_buffer;
        for (int stage = 1; stage < METRIC_STAGES; stage++) begin
            stage_step[stage]   <= stage_step[stage-1];
            stage_buffer[stage] <= stage_buffer[stage-1];
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            write_enable[lane] = stage_valid[METRIC_STAGES-1] && (stage_step[METRIC_STAGES-1][9:8] == 2'(lane));
        end
    end

    assign write_address = {stage_buffer[METRIC_STAGES-1], stage_step[METRIC_STAGES-1][7:0]};

endmodule
