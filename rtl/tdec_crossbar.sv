// ===========================================================================
// tdec_crossbar.sv : extrinsic crossbar between engines and banks
// ===========================================================================

module tdec_crossbar #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                              clk,
    input  logic                              rst_n,

    // Pass
    input  logic                              pass_outer,
    input  logic [NUM_ENGINES-1:0][1:0]       sub_block,

    // Read requests, one step for every engine
    input  logic                              read_request,
    input  logic [7:0]                        read_step,
    output logic [3:0]                        bank_read_enable,
    output logic [3:0][7:0]                   bank_read_address,
    input  logic [3:0][31:0]                  bank_read_data,
    output logic [NUM_ENGINES-1:0][31:0]      engine_apriori,

    // Write-back from the engines, which run in lockstep
    input  logic                              engine_valid,
    input  logic [7:0]                        engine_step,
    input  logic [NUM_ENGINES-1:0][31:0]      engine_extrinsic,
    output logic [3:0]                        bank_write_enable,
    output logic [3:0][7:0]                   bank_write_address,
    output logic [3:0][31:0]                  bank_write_data
);

    // Only the four 6-bit values of an extrinsic word are carried. The other
    // bits of the word are zero by definition and are restored at each end.
    function automatic logic [23:0] compress(input logic [31:0] word);
        return {word[29:24], word[21:16], word[13:8], word[5:0]};
    endfunction

    function automatic logic [31:0] expand(input logic [23:0] values);
        return {2'b00, values[23:18], 2'b00, values[17:12], 2'b00, values[11:6], 2'b00, values[5:0]};
    endfunction

    // Inner steps of sub-block q reach bank ((pi(t) >> 8) + 3 q) mod 4,
    // outer steps reach bank q
    function automatic logic [1:0] bank_of(input logic outer, input logic [1:0] rotation, input logic [1:0] block);
        return outer ? block : 2'(rotation + 2'(3 * block));
    endfunction

    // -----------------------------------------------------------------------
    // Read requests
    // -----------------------------------------------------------------------

    logic [9:0] read_position;

    tdec_interleaver u_read_interleaver (
        .step     (read_step),
        .position (read_position)
    );

    logic                        request_valid;
    logic [7:0]                  request_address;
    logic [NUM_ENGINES-1:0][1:0] request_bank;
    logic [3:0]                  request_bank_used;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= read_request;
        end
    end

    always_ff @(posedge clk) begin
        request_address <= pass_outer ? read_step : read_position[7:0];
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            request_bank[engine] <= bank_of(pass_outer, read_position[9:8], sub_block[engine]);
        end
    end

    always_comb begin
        request_bank_used = '0;
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            request_bank_used[request_bank[engine]] = 1'b1;
        end
    end

    // Bank-side address registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_enable <= '0;
        end else begin
            bank_read_enable <= request_valid ? request_bank_used : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_read_address[bank] <= request_address;
        end
    end

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------

    // The bank choice of each engine waits for the data: address register,
    // macro and lane capture register
    localparam int RETURN_DELAY = 3;

    logic [NUM_ENGINES-1:0][1:0]  return_bank [RETURN_DELAY];
    logic [NUM_ENGINES-1:0][23:0] return_data;

    always_ff @(posedge clk) begin
        return_bank[0] <= request_bank;
        for (int stage = 1; stage < RETURN_DELAY; stage++) begin
            return_bank[stage] <= return_bank[stage-1];
        end
    end

    // The second register of the return is the engine's own input register
    always_ff @(posedge clk) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            return_data[engine] <= compress(bank_read_data[return_bank[RETURN_DELAY-1][engine]]);
        end
    end

    always_comb begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            engine_apriori[engine] = expand(return_data[engine]);
        end
    end

    // -----------------------------------------------------------------------
    // Write-back
    // -----------------------------------------------------------------------

    // The engine-side registers take the step and the words as they leave
    // the engines. The address and the banks are formed behind them, on the
    // way to the bank-side registers.
    logic                         result_valid;
    logic [7:0]                   result_step;
    logic [NUM_ENGINES-1:0][23:0] result_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= engine_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_step <= engine_step;
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            result_data[engine] <= compress(engine_extrinsic[engine]);
        end
    end

    logic [9:0]                  write_position;
    logic [7:0]                  result_address;
    logic [NUM_ENGINES-1:0][1:0] result_bank;

    tdec_interleaver u_write_interleaver (
        .step     (result_step),
        .position (write_position)
    );

    // pass_outer and sub_block still hold the pass here, because frame
    // control moves them only after the pass_done that follows the last
    // out_valid
    always_comb begin
        result_address = pass_outer ? result_step : write_position[7:0];
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
            result_bank[engine] = bank_of(pass_outer, write_position[9:8], sub_block[engine]);
        end
    end

    // Bank-side write registers. No two engines meet one bank, so the
    // selection is an OR of the engines that address it.
    logic [3:0]       route_enable;
    logic [3:0][23:0] route_data;

    always_comb begin
        route_enable = '0;
        route_data   = '0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int engine = 0; engine < NUM_ENGINES; engine++) begin
                if (result_bank[engine] == 2'(bank)) begin
                    route_enable[bank] = 1'b1;
                    route_data[bank]   = route_data[bank] | result_data[engine];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable <= '0;
        end else begin
            bank_write_enable <= result_valid ? route_enable : 4'b0000;
        end
    end

    logic [3:0][23:0] write_values;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write_address[bank] <= result_address;
            write_values[bank]       <= route_data[bank];
        end
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write_data[bank] = expand(write_values[bank]);
        end
    end

    // The interleaver is contention-free, so the banks of a step differ
    function automatic logic banks_distinct(input logic [NUM_ENGINES-1:0][1:0] banks);
        logic distinct;
        distinct = 1'b1;
        for (int first = 0; first < NUM_ENGINES; first++) begin
            for (int second = first + 1; second < NUM_ENGINES; second++) begin
                if (banks[first] == banks[second]) begin
                    distinct = 1'b0;
                end
            end
        end
        return distinct;
    endfunction

    assert property (@(posedge clk) disable iff (!rst_n) !request_valid || banks_distinct(request_bank));
    assert property (@(posedge clk) disable iff (!rst_n) !result_valid || banks_distinct(result_bank));

endmodule
