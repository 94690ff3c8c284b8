// ===========================================================================
// tdec_scan_tb.sv : scan shift test of every chain
// ===========================================================================

`timescale 1ns / 1ps

module tdec_scan_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int CHAINS     = 32;
    localparam int CORE_CLOCK = 0;
    localparam int HCLK       = 1;
    localparam int PATTERNS   = 7;
    localparam int MAX_LENGTH = 8192;

    localparam string PATTERN_NAME [PATTERNS] = '{
        "all zeros   ", "all ones    ", "alternating ", "pairs       ", "walking one ", "walking zero", "random      "
    };

    // =======================================================================
    // Design
    // =======================================================================

    logic        core_clk   = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        hclk       = 1'b0;
    logic        hresetn    = 1'b1;
    logic        scan_en    = 1'b1;
    logic        scan_mode  = 1'b1;
    logic [31:0] scan_in    = '0;
    logic [31:0] scan_out;

    logic        sym_ready;
    logic        dec_valid;
    logic [31:0] dec_data;
    logic        dec_last;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    tdec u_dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .sym_valid  (1'b0),
        .sym_ready  (sym_ready),
        .sym_data   (24'd0),
        .sym_last   (1'b0),
        .dec_valid  (dec_valid),
        .dec_ready  (1'b0),
        .dec_data   (dec_data),
        .dec_last   (dec_last),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (1'b0),
        .haddr      (12'd0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd2),
        .hwdata     (32'd0),
        .hready     (1'b1),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .irq        (irq),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // =======================================================================
    // Chain table
    // =======================================================================

    // Lengths and domains of the chain report, then the scan flip-flop
    // count of the netlist, as written by chain_table.py
    logic [31:0] table_words [0:2*CHAINS];
    int          expected_length [CHAINS];
    int          chain_domain    [CHAINS];
    int          flop_count;

    int          measured_length [CHAINS];
    int          errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 50) begin
            $display("FAIL %s", message);
        end
    endfunction

    // =======================================================================
    // Shift cycle
    // =======================================================================

    // One 40 ns cycle: scan_in changes 10 ns before the rising edge, and
    // scan_out is sampled 30 ns after it, once the flop outputs have moved.
    task automatic shift(input logic [31:0] data, input bit core_pulse, input bit hclk_pulse);
        scan_in = data;
        #10;
        core_clk = core_pulse;
        hclk     = hclk_pulse;
        #20;
        core_clk = 1'b0;
        hclk     = 1'b0;
        #10;
    endtask

    // =======================================================================
    // Patterns
    // =======================================================================

    function automatic bit pattern_bit(input int pattern, input int chain, input int position);
        case (pattern)
            0:       return 1'b0;
            1:       return 1'b1;
            2:       return position[0];
            3:       return position[1];
            4:       return position == chain;
            5:       return position != chain;
            default: return 1'($urandom());
        endcase
    endfunction

    // =======================================================================
    // Sequence
    // =======================================================================

    int longest;
    int limit;
    int found_marker [CHAINS];
    int x_seen [CHAINS];
    int total;
    int shortest [2];
    int tallest  [2];
    int segment;
    int pattern_errors [CHAINS];

    // Expected stream per chain: history[c][k] is the bit shifted in at
    // edge k of the pattern phase
    bit history [CHAINS][$];

    string table_file;

    initial begin
        if (!$value$plusargs("chain_table=%s", table_file)) begin
            $fatal(1, "FAIL no +chain_table=FILE given");
        end
        for (int word = 0; word <= 2 * CHAINS; word++) begin
            table_words[word] = 'x;
        end
        $readmemh(table_file, table_words);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(table_words[chain]) || $isunknown(table_words[CHAINS + chain])) begin
                $fatal(1, "FAIL chain table %s has no entry for chain %0d", table_file, chain);
            end
            expected_length[chain] = table_words[chain];
            chain_domain[chain]    = table_words[CHAINS + chain];
        end
        if ($isunknown(table_words[2 * CHAINS])) begin
            $fatal(1, "FAIL chain table %s has no flip-flop count", table_file);
        end
        flop_count = table_words[2 * CHAINS];

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (expected_length[chain] > longest) longest = expected_length[chain];
        end
        if (2 * longest + 16 > MAX_LENGTH) begin
            $fatal(1, "FAIL chain of %0d flip-flops exceeds the testbench limit", longest);
        end

        // -------------------------------------------------------------------
        // Flush
        // -------------------------------------------------------------------

        // Twice the longest reported chain, so that a chain longer than its
        // report is still emptied and measured
        limit = 2 * longest + 16;
        repeat (limit) shift('0, 1'b1, 1'b1);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== 1'b0) begin
                fail($sformatf("chain %0d scan_out is %b after a flush of %0d zeros", chain, scan_out[chain], limit));
            end
        end

        // -------------------------------------------------------------------
        // Lengths
        // -------------------------------------------------------------------

        // A marker is shifted with only the chain's own clock running, so a
        // flip-flop of the other domain on the chain stops it.
        for (int chain = 0; chain < CHAINS; chain++) begin
            found_marker[chain]    = 0;
            x_seen[chain]          = 0;
            measured_length[chain] = 0;
        end
        for (int domain = CORE_CLOCK; domain <= HCLK; domain++) begin
            logic [31:0] marker;
            marker = '0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (chain_domain[chain] == domain) marker[chain] = 1'b1;
            end
            for (int edge_index = 1; edge_index <= limit; edge_index++) begin
                shift(edge_index == 1 ? marker : '0, domain == CORE_CLOCK, domain == HCLK);
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (chain_domain[chain] != domain) continue;
                    if ($isunknown(scan_out[chain])) begin
                        if (!x_seen[chain]) fail($sformatf("chain %0d scan_out unknown at marker edge %0d", chain, edge_index));
                        x_seen[chain] = 1;
                    end else if (scan_out[chain]) begin
                        if (found_marker[chain]) begin
                            fail($sformatf("chain %0d shows a second marker at edge %0d", chain, edge_index));
                        end else begin
                            measured_length[chain] = edge_index;
                        end
                        found_marker[chain]++;
                    end
                end
            end
        end

        // -------------------------------------------------------------------
        // Lengths against the report
        // -------------------------------------------------------------------

        total = 0;
        shortest = '{MAX_LENGTH, MAX_LENGTH};
        tallest  = '{0, 0};
        $display("Chain  Clock      Report  Measured");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int domain;
            domain = chain_domain[chain];
            $display("%5d  %s  %7d  %8d", chain, domain == HCLK ? "hclk    " : "core_clk",
                     expected_length[chain], measured_length[chain]);
            if (!found_marker[chain]) begin
                fail($sformatf("chain %0d marker never reached scan_out[%0d] in %0d edges", chain, chain, limit));
            end else if (measured_length[chain] != expected_length[chain]) begin
                fail($sformatf("chain %0d length %0d, report %0d", chain, measured_length[chain], expected_length[chain]));
            end
            total += measured_length[chain];
            if (!found_marker[chain]) continue;
            if (measured_length[chain] < shortest[domain]) shortest[domain] = measured_length[chain];
            if (measured_length[chain] > tallest[domain])  tallest[domain]  = measured_length[chain];
        end
        for (int domain = CORE_CLOCK; domain <= HCLK; domain++) begin
            if (tallest[domain] > 0 && tallest[domain] - shortest[domain] > 1) begin
                fail($sformatf("%s chains unbalanced: %0d to %0d flip-flops",
                               domain == HCLK ? "hclk" : "core_clk", shortest[domain], tallest[domain]));
            end
        end
        if (total != flop_count) begin
            fail($sformatf("chains hold %0d flip-flops, netlist has %0d scan flip-flops", total, flop_count));
        end

        // -------------------------------------------------------------------
        // Patterns
        // -------------------------------------------------------------------

        // Every chain is empty here. Each pattern is one bit longer than the
        // longest chain, so a lone bit passes every flip-flop, and a final
        // run of zeros brings the last pattern out.
        segment = longest + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            history[chain].delete();
            pattern_errors[chain] = 0;
        end
        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            int mismatches;
            mismatches = 0;
            for (int position = 0; position < segment; position++) begin
                logic [31:0] data;
                for (int chain = 0; chain < CHAINS; chain++) begin
                    data[chain] = pattern < PATTERNS ? pattern_bit(pattern, chain, position) : 1'b0;
                    history[chain].push_back(data[chain]);
                end
                shift(data, 1'b1, 1'b1);
                for (int chain = 0; chain < CHAINS; chain++) begin
                    int source;
                    logic expected;
                    if (!found_marker[chain] || measured_length[chain] == 0) continue;
                    source   = history[chain].size() - measured_length[chain];
                    expected = source >= 0 ? history[chain][source] : 1'b0;
                    if (scan_out[chain] !== expected) begin
                        mismatches++;
                        pattern_errors[chain]++;
                        if (pattern_errors[chain] <= 2) begin
                            fail($sformatf("chain %0d scan_out %b, expected %b, %s pattern bit %0d",
                                           chain, scan_out[chain], expected,
                                           pattern < PATTERNS ? PATTERN_NAME[pattern] : "drain       ", position));
                        end
                    end
                end
            end
            $display("Pattern %s  %0d edges, %0d mismatches",
                     pattern < PATTERNS ? PATTERN_NAME[pattern] : "drain       ", segment, mismatches);
        end

        // -------------------------------------------------------------------
        // Result
        // -------------------------------------------------------------------

        if (errors == 0) begin
            $display("SCAN PASS chains %0d flip-flops %0d longest %0d", CHAINS, total, longest);
        end else begin
            $error("SCAN FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
