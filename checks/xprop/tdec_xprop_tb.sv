// ===========================================================================
// tdec_xprop_tb.sv : outputs known from reset onward
// ===========================================================================

`timescale 1ns / 1ps

module tdec_xprop_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam real CORE_HALF_PERIOD = 4.6295;
    localparam real HCLK_HALF_PERIOD = 10.0;

    localparam int RESET_CYCLES = 10;
    localparam int IDLE_CYCLES  = 400;

    localparam logic [11:0] ID_OFFSET     = 12'h000;
    localparam logic [11:0] STATUS_OFFSET = 12'h008;
    localparam logic [31:0] ID_VALUE      = 32'h7DEC_0001;

    // Output groups, and one rule that is a value rather than a known state
    localparam int SYM_READY  = 0;
    localparam int DEC_VALID  = 1;
    localparam int DEC_LAST   = 2;
    localparam int DEC_DATA   = 3;
    localparam int HREADYOUT  = 4;
    localparam int HRESP      = 5;
    localparam int IRQ        = 6;
    localparam int HRDATA     = 7;
    localparam int SCAN_OUT   = 8;
    localparam int SCAN_LOW   = 9;
    localparam int IN_RESET   = 10;
    localparam int AHB_READ   = 11;
    localparam int RULES      = 12;

    localparam string RULE_NAME [RULES] = '{
        "sym_ready unknown", "dec_valid unknown", "dec_last unknown", "dec_data unknown",
        "hreadyout unknown", "hresp unknown", "irq unknown", "hrdata unknown",
        "scan_out unknown", "scan_out not low", "reset value", "ID read"
    };

    // =======================================================================
    // Design
    // =======================================================================

    logic        core_clk   = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        hclk       = 1'b0;
    logic        hresetn    = 1'b1;

    logic        sym_valid  = 1'b0;
    logic [23:0] sym_data   = '0;
    logic        sym_last   = 1'b0;
    logic        dec_ready  = 1'b0;
    logic        hsel       = 1'b0;
    logic [11:0] haddr      = '0;
    logic [1:0]  htrans     = 2'b00;
    logic        hwrite     = 1'b0;
    logic [2:0]  hsize      = 3'd2;
    logic [31:0] hwdata     = '0;
    logic        hready     = 1'b1;
    logic        scan_en    = 1'b0;
    logic        scan_mode  = 1'b0;
    logic [31:0] scan_in    = '0;

    logic        sym_ready;
    logic        dec_valid;
    logic [31:0] dec_data;
    logic        dec_last;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic [31:0] scan_out;

    tdec u_dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .sym_valid  (sym_valid),
        .sym_ready  (sym_ready),
        .sym_data   (sym_data),
        .sym_last   (sym_last),
        .dec_valid  (dec_valid),
        .dec_ready  (dec_ready),
        .dec_data   (dec_data),
        .dec_last   (dec_last),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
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
    // Clocks
    // =======================================================================

    always #(CORE_HALF_PERIOD) core_clk = !core_clk;
    always #(HCLK_HALF_PERIOD) hclk = !hclk;

    // =======================================================================
    // Checks
    // =======================================================================

    int    checks   [RULES];
    int    failures [RULES];
    realtime first_failure [RULES];
    int    errors = 0;

    function automatic void record(input int rule, input bit failed, input string detail);
        checks[rule]++;
        if (failed) begin
            failures[rule]++;
            errors++;
            if (failures[rule] == 1) first_failure[rule] = $realtime;
            if (failures[rule] <= 3) begin
                $display("FAIL %s at %0.3f ns: %s", RULE_NAME[rule], $realtime, detail);
            end
        end
    endfunction

    // Each domain's outputs are checked mid-cycle, from the first edge of
    // its clock after its reset is asserted to the end of the run.
    bit core_armed = 1'b0;
    bit hclk_armed = 1'b0;

    always @(negedge core_clk) begin
        if (core_armed) begin
            record(SYM_READY, $isunknown(sym_ready), $sformatf("%b", sym_ready));
            record(DEC_VALID, $isunknown(dec_valid), $sformatf("%b", dec_valid));
            record(DEC_LAST,  $isunknown(dec_last),  $sformatf("%b", dec_last));
            record(DEC_DATA,  $isunknown(dec_data),  $sformatf("%h", dec_data));
            record(SCAN_OUT,  $isunknown(scan_out),  $sformatf("%h", scan_out));
            record(SCAN_LOW,  scan_out !== '0,       $sformatf("%h", scan_out));
            if (!core_rst_n) begin
                record(IN_RESET, sym_ready !== 1'b0 || dec_valid !== 1'b0,
                       $sformatf("sym_ready %b dec_valid %b in core reset", sym_ready, dec_valid));
            end
        end
    end

    always @(negedge hclk) begin
        if (hclk_armed) begin
            record(HREADYOUT, $isunknown(hreadyout), $sformatf("%b", hreadyout));
            record(HRESP,     $isunknown(hresp),     $sformatf("%b", hresp));
            record(IRQ,       $isunknown(irq),       $sformatf("%b", irq));
            record(HRDATA,    $isunknown(hrdata),    $sformatf("%h", hrdata));
            record(SCAN_OUT,  $isunknown(scan_out),  $sformatf("%h", scan_out));
            record(SCAN_LOW,  scan_out !== '0,       $sformatf("%h", scan_out));
            if (!hresetn) begin
                record(IN_RESET, hreadyout !== 1'b1 || hresp !== 1'b0,
                       $sformatf("hreadyout %b hresp %b in hresetn", hreadyout, hresp));
            end
        end
    end

    // =======================================================================
    // AHB-Lite read
    // =======================================================================

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge hclk);
        #1;
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize  = 3'd2;
        @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = '0;
        while (hreadyout !== 1'b1) begin
            @(posedge hclk);
            #1;
        end
        @(negedge hclk);
        data = hrdata;
        record(AHB_READ, hresp !== 1'b0, $sformatf("hresp %b reading 0x%h", hresp, address));
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    logic [31:0] read_data;

    initial begin
        for (int rule = 0; rule < RULES; rule++) begin
            checks[rule]   = 0;
            failures[rule] = 0;
        end

        // Clocks run with the resets high, so every register is unknown. The
        // design's own assertions are held off until the resets are asserted,
        // because before that they only see unknown state.
        $assertoff;
        repeat (3) @(posedge hclk);
        #3;

        // Both resets asserted between clock edges
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        fork
            begin
                @(posedge core_clk);
                core_armed = 1'b1;
            end
            begin
                @(posedge hclk);
                hclk_armed = 1'b1;
            end
        join
        $asserton;
        repeat (RESET_CYCLES) @(posedge hclk);

        // The core reset is released at any time, hresetn after an hclk edge
        #7;
        core_rst_n = 1'b1;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;

        // The sink is not ready for the first half, so that a flag which
        // holds its own value while stalled keeps any unknown it started with
        repeat (IDLE_CYCLES / 2) @(posedge hclk);
        dec_ready = 1'b1;
        repeat (IDLE_CYCLES / 2) @(posedge hclk);

        ahb_read(ID_OFFSET, read_data);
        record(AHB_READ, read_data !== ID_VALUE, $sformatf("ID reads 0x%h", read_data));
        ahb_read(STATUS_OFFSET, read_data);
        record(AHB_READ, $isunknown(read_data), $sformatf("STATUS reads 0x%h", read_data));

        repeat (50) @(posedge hclk);
        $display("scan_out at the end %b", scan_out);

        // -------------------------------------------------------------------
        // Result
        // -------------------------------------------------------------------

        $display(" Checks  Failures  First (ns)  Rule");
        for (int rule = 0; rule < RULES; rule++) begin
            if (failures[rule] > 0) begin
                $display("%7d  %8d  %10.3f  %s", checks[rule], failures[rule], first_failure[rule], RULE_NAME[rule]);
            end else begin
                $display("%7d  %8d  %10s  %s", checks[rule], failures[rule], "", RULE_NAME[rule]);
            end
            if (checks[rule] == 0) begin
                $display("FAIL %s was never checked", RULE_NAME[rule]);
                errors++;
            end
        end
        if (errors == 0) begin
            $display("XPROP PASS");
        end else begin
            $error("XPROP FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
