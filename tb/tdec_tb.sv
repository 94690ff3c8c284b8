// ===========================================================================
// tdec_tb.sv : self-checking top-level testbench of tdec
// ===========================================================================

`timescale 1ns / 1ps

module tdec_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int BEATS       = 1024;
    localparam int WORDS       = 128;
    localparam int MAX_FRAMES  = 32;
    localparam int CASE_FRAMES = 8;
    localparam int HISTORY     = 256;

    localparam logic [11:0] ID_OFFSET          = 12'h000;
    localparam logic [11:0] CTRL_OFFSET        = 12'h004;
    localparam logic [11:0] STATUS_OFFSET      = 12'h008;
    localparam logic [11:0] FRAME_COUNT_OFFSET = 12'h00C;
    localparam logic [11:0] ERROR_COUNT_OFFSET = 12'h010;
    localparam logic [11:0] IRQ_STATUS_OFFSET  = 12'h014;
    localparam logic [11:0] IRQ_ENABLE_OFFSET  = 12'h018;

    localparam logic [31:0] ID_VALUE   = 32'h7DEC_0001;
    localparam logic [31:0] CTRL_RESET = 32'h0004_0500;
    localparam logic [31:0] CTRL_BITS  = 32'h0007_0701;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam int FRAME_DONE    = 0;
    localparam int FRAMING_ERROR = 1;

    localparam int BUSY_NONE    = 0;
    localparam int BUSY_PARTIAL = 1;
    localparam int BUSY_FULL    = 2;

    localparam logic [15:0] JUNK = 16'hFFFF;

    localparam real HCLK_PERIOD = 20.0;
    localparam real NEVER       = 1.0e15;

    // =======================================================================
    // Clocks
    // =======================================================================

    // The interface bounds a CTRL write to the first beat 0 that uses it at
    // 4 hclk plus 12 core_clk cycles, and a count change to the first read
    // that returns it at 11 hclk plus 6 core_clk cycles. The allowances add
    // two cycles of each clock for sampling and the read path. A reset
    // restarts every crossing, for which the bench allows four of the longer
    // allowance.
    real core_period         = 9.259;
    real control_bound_ns    = 4.0 * HCLK_PERIOD + 12.0 * 9.259;
    real control_crossing_ns = 6.0 * HCLK_PERIOD + 14.0 * 9.259;
    real status_crossing_ns  = 13.0 * HCLK_PERIOD + 8.0 * 9.259;
    real settle_ns           = 4.0 * (13.0 * HCLK_PERIOD + 8.0 * 9.259);

    logic   core_clk   = 1'b0;
    logic   hclk       = 1'b0;
    longint core_cycle = 0;
    longint hclk_cycle = 0;

    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) begin
            core_period = text.atoreal();
        end
        control_bound_ns    = 4.0 * HCLK_PERIOD + 12.0 * core_period;
        control_crossing_ns = control_bound_ns + 2.0 * HCLK_PERIOD + 2.0 * core_period;
        status_crossing_ns  = 13.0 * HCLK_PERIOD + 8.0 * core_period;
        settle_ns           = 4.0 * later(control_crossing_ns, status_crossing_ns);
    end

    // Unrelated start phases. The simulator rounds each half period to the
    // 1 ps precision, so core_clk may run slightly off +period_ns (9.260 ns
    // for 9.259 ns in Verilator, where an hclk edge then meets a core_clk
    // edge exactly once in 1,000 cycles). Phase arithmetic therefore uses
    // the period measured between edges.
    initial begin
        #1.3;
        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #7.9;
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2.0);
        end
    end

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge hclk)     hclk_cycle <= hclk_cycle + 1;

    real core_edge_ns     = 0.0;
    real core_edge_period = 0.0;

    always @(posedge core_clk) begin
        if (core_edge_ns > 0.0) core_edge_period = $realtime - core_edge_ns;
        core_edge_ns = $realtime;
    end

    // =======================================================================
    // Design under test
    // =======================================================================

    logic        core_rst_n;
    logic        sym_valid;
    logic        sym_ready;
    logic [23:0] sym_data;
    logic        sym_last;
    logic        dec_valid;
    logic        dec_ready;
    logic [31:0] dec_data;
    logic        dec_last;
    logic        hresetn;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic        scan_en;
    logic        scan_mode;
    logic [31:0] scan_in;
    logic [31:0] scan_out;

    tdec dut (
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
    // Failures and random numbers
    // =======================================================================

    string test_name = "workload";
    int    failures  = 0;

    task automatic fail(input string message);
        $display("BENCH FAIL test=%s t=%0.3f ns core cycle %0d: %s",
                 test_name, $realtime, core_cycle, message);
        failures++;
        if (failures >= 10) begin
            $display("BENCH FAIL test=%s stopped after %0d failures", test_name, failures);
            $finish;
        end
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    logic [31:0] source_random = 32'h1234_5678;
    logic [31:0] sink_random   = 32'h9E37_79B9;
    logic [31:0] bus_random    = 32'h2545_F491;
    logic [31:0] test_random   = 32'h6A09_E667;

    function automatic real earlier(input real a, input real b);
        return (a < b) ? a : b;
    endfunction

    function automatic real later(input real a, input real b);
        return (a > b) ? a : b;
    endfunction

    // =======================================================================
    // Test cases from the reference model
    // =======================================================================

    logic [24:0] beat_memory  [MAX_FRAMES * BEATS];
    logic [31:0] word_memory  [MAX_FRAMES * WORDS];
    logic [6:0]  frame_config [MAX_FRAMES];
    string       frame_name   [MAX_FRAMES];
    int          frame_twin   [MAX_FRAMES];
    int          frames_loaded = 0;

    logic [32:0] file_beats  [CASE_FRAMES * BEATS + 1];
    logic [32:0] file_words  [CASE_FRAMES * WORDS + 1];
    logic [32:0] file_sent   [CASE_FRAMES * WORDS + 1];
    logic [32:0] file_config [CASE_FRAMES + 1];

    localparam logic [32:0] EMPTY = 33'h1_0000_0000;

    // A missing file leaves its array empty, which the size checks catch
    task automatic read_hex(input string path, input int kind);
        case (kind)
            0: $readmemh(path, file_beats);
            1: $readmemh(path, file_words);
            2: $readmemh(path, file_sent);
            default: $readmemh(path, file_config);
        endcase
    endtask

    task automatic load_case(input string name, output int first, output int count);
        string base;
        int    frames;
        int    bit_errors;
        logic [31:0] difference;

        first = 0;
        count = 0;
        base = {"tests/cases/", name};
        foreach (file_beats[i])  file_beats[i]  = EMPTY;
        foreach (file_words[i])  file_words[i]  = EMPTY;
        foreach (file_sent[i])   file_sent[i]   = EMPTY;
        foreach (file_config[i]) file_config[i] = EMPTY;
        read_hex({base, ".sym.hex"},  0);
        read_hex({base, ".dec.hex"},  1);
        read_hex({base, ".sent.hex"}, 2);
        read_hex({base, ".cfg.hex"},  3);

        // File sizes against the frame count
        frames = 0;
        while (frames < CASE_FRAMES && file_config[frames] != EMPTY) frames++;
        if (frames == 0 || file_config[frames] != EMPTY) begin
            fail($sformatf("case %s: %0d frames in %s.cfg.hex, expected 1 to %0d (is the file missing?)",
                           name, frames, base, CASE_FRAMES));
            finish_run();
            return;
        end
        if (file_beats[frames * BEATS - 1] == EMPTY || file_beats[frames * BEATS] != EMPTY ||
            file_words[frames * WORDS - 1] == EMPTY || file_words[frames * WORDS] != EMPTY ||
            file_sent[frames * WORDS - 1] == EMPTY  || file_sent[frames * WORDS] != EMPTY) begin
            fail($sformatf("case %s: %s.sym.hex, .dec.hex or .sent.hex missing or not exactly %0d frames",
                           name, base, frames));
            finish_run();
            return;
        end
        if (frames_loaded + frames > MAX_FRAMES) begin
            fail("too many frames loaded");
            finish_run();
            return;
        end

        // Framing and settings fields
        for (int beat = 0; beat < frames * BEATS; beat++) begin
            if (file_beats[beat][32:25] != 0 || file_beats[beat][24] != (beat % BEATS == BEATS - 1)) begin
                fail($sformatf("case %s: beat %0d has a bad sym_last or width", name, beat));
                finish_run();
            return;
            end
        end
        for (int frame = 0; frame < frames; frame++) begin
            if (file_config[frame][32:7] != 0 || file_config[frame][3] != 0) begin
                fail($sformatf("case %s: settings line %0d is malformed", name, frame));
                finish_run();
            return;
            end
        end

        first = frames_loaded;
        count = frames;
        bit_errors = 0;
        for (int frame = 0; frame < frames; frame++) begin
            frame_config[first + frame] = file_config[frame][6:0];
            frame_name[first + frame]   = $sformatf("%s frame %0d", name, frame);
            frame_twin[first + frame]   = -1;
            for (int beat = 0; beat < BEATS; beat++) begin
                beat_memory[(first + frame) * BEATS + beat] = file_beats[frame * BEATS + beat][24:0];
            end
            for (int word = 0; word < WORDS; word++) begin
                word_memory[(first + frame) * WORDS + word] = file_words[frame * WORDS + word][31:0];
                difference = file_words[frame * WORDS + word][31:0] ^ file_sent[frame * WORDS + word][31:0];
                bit_errors += $countones(difference);
            end
        end
        frames_loaded += frames;
        $display("case %s: %0d frames, %0d decoded bits differ from the transmitted bits",
                 name, frames, bit_errors);
    endtask

    function automatic logic [31:0] ctrl_value(input logic [6:0] settings, input logic enable);
        return {13'b0, settings[2:0], 5'b0, settings[6:4], 7'b0, enable};
    endfunction

    // =======================================================================
    // Event times and the register model
    // =======================================================================

    real last_core_assert_ns  = 0.0;
    real last_core_release_ns = 0.0;
    real last_bus_assert_ns   = 0.0;
    real last_bus_release_ns  = 0.0;

    logic [31:0] ctrl_model      = CTRL_RESET;
    real         ctrl_written_at = 0.0;
    real         ctrl_settled_at = NEVER;
    real         enable_off_at   = NEVER;
    bit          ctrl_update_pending = '0;
    logic [1:0]  irq_enable_model = '0;

    // IRQ_STATUS is known only within the crossing bound, so each bit is
    // tracked as "must be set" and "may be set".
    logic [1:0] status_must = '0;
    logic [1:0] status_may = '0;
    real        pending_first  [2];
    real        pending_last   [2];
    bit         irq_must_next = '0;
    bit         irq_may_next = '0;
    bit         irq_must_now = '0;
    bit         irq_may_now = '0;
    int         irq_quiet = '0;

    // Core values as the register block may see them
    real        count_time  [2][HISTORY];
    logic [15:0] count_value [2][HISTORY];
    int         count_newest [2];
    int         count_floor  [2];
    real        busy_time    [HISTORY];
    int         busy_value   [HISTORY];
    int         busy_newest = '0;
    int         status_reads = '0;
    real        beat_zero_ns = -NEVER;
    real        last_frame_end_ns = -NEVER;

    // A crossing that a reset interrupts delivers after its restart
    function automatic real arrival_limit(input real event_time);
        real limit;
        if (!core_rst_n) return NEVER;
        limit = event_time + status_crossing_ns;
        if (event_time < last_core_release_ns + settle_ns && limit < last_core_release_ns + settle_ns) begin
            limit = last_core_release_ns + settle_ns;
        end
        if (event_time < last_bus_release_ns + settle_ns && limit < last_bus_release_ns + settle_ns) begin
            limit = last_bus_release_ns + settle_ns;
        end
        return limit;
    endfunction

    function automatic bit set_may_arrive(input int cause, input real now);
        return pending_last[cause] > -NEVER && now < arrival_limit(pending_last[cause]) + 2.0 * HCLK_PERIOD;
    endfunction

    function automatic real window_start(input real now);
        real start;
        start = now - status_crossing_ns;
        if (!core_rst_n || now < last_core_release_ns + settle_ns) begin
            start = earlier(start, last_core_assert_ns - status_crossing_ns);
        end
        if (!hresetn || now < last_bus_release_ns + settle_ns) begin
            start = earlier(start, last_bus_assert_ns - status_crossing_ns);
        end
        return start;
    endfunction

    task automatic count_push(input int which, input logic [15:0] value);
        if (count_value[which][count_newest[which] % HISTORY] == value) return;
        count_newest[which]++;
        count_time[which][count_newest[which] % HISTORY]  = $realtime;
        count_value[which][count_newest[which] % HISTORY] = value;
    endtask

    task automatic busy_push(input int value);
        if (busy_value[busy_newest % HISTORY] == value) return;
        busy_newest++;
        busy_time[busy_newest % HISTORY]  = $realtime;
        busy_value[busy_newest % HISTORY] = value;
    endtask

    // A counted event in the core, which must reach IRQ_STATUS
    task automatic core_event(input int cause);
        if (pending_first[cause] == NEVER) pending_first[cause] = $realtime;
        pending_last[cause] = $realtime;
    endtask

    task automatic check_count(input int which, input logic [31:0] value, input string name);
        real now;
        real start;
        real valid_until;
        int  sequence_number;
        now = $realtime;
        if (value[31:16] != 0) begin
            fail($sformatf("%s read %08x, bits 31:16 must be 0", name, value));
            return;
        end
        start = window_start(now);
        for (sequence_number = count_newest[which];
             sequence_number >= 0 && sequence_number > count_newest[which] - HISTORY &&
             sequence_number >= count_floor[which];
             sequence_number--) begin
            valid_until = (sequence_number == count_newest[which]) ? NEVER :
                    count_time[which][(sequence_number + 1) % HISTORY];
            if (valid_until <= start) break;
            if (count_value[which][sequence_number % HISTORY] == value[15:0]) begin
                count_floor[which] = sequence_number;
                return;
            end
        end
        fail($sformatf("%s read %0d, expected %0d or a value it held within the last %0.1f ns",
                       name, value, count_value[which][count_newest[which] % HISTORY], now - start));
    endtask

    task automatic check_status(input logic [31:0] value);
        real now;
        real start;
        real valid_until;
        bit  all_held;
        bit  all_none;
        bit  reset_must;
        bit  reset_must_not;
        now = $realtime;
        if (value[31:2] != 0) fail($sformatf("STATUS read %08x, bits 31:2 must be 0", value));

        // CORE_RESET
        reset_must = !core_rst_n && now - last_core_assert_ns >= 3.0 * HCLK_PERIOD + 2.0 * core_period &&
                     now - last_bus_release_ns >= settle_ns;
        reset_must_not = core_rst_n && now - last_core_release_ns >= settle_ns &&
                         now - last_bus_release_ns >= settle_ns;
        if (reset_must && !value[0]) fail("STATUS.CORE_RESET read 0 while the core is in reset");
        if (reset_must_not && value[0]) fail("STATUS.CORE_RESET read 1 long after the core left reset");

        // BUSY against every state the core held within the window
        start = window_start(now);
        all_held = 1;
        all_none = 1;
        for (int number = busy_newest; number >= 0 && number > busy_newest - HISTORY; number--) begin
            valid_until = (number == busy_newest) ? NEVER : busy_time[(number + 1) % HISTORY];
            if (valid_until <= start) break;
            if (busy_value[number % HISTORY] == BUSY_NONE) all_held = 0;
            if (busy_value[number % HISTORY] != BUSY_NONE) all_none = 0;
        end

        // After hresetn the copy reads 0 until the busy flag has crossed again
        if (now < last_bus_release_ns + status_crossing_ns) all_held = 0;

        status_reads++;
        if (all_held && !value[1]) begin
            if (last_frame_end_ns > beat_zero_ns) begin
                fail($sformatf("STATUS.BUSY read 0 while a frame is held, %0.1f ns after the transfer of beat 1023",
                               now - last_frame_end_ns));
            end else begin
                fail($sformatf("STATUS.BUSY read 0 while a frame is received or held, %0.1f ns after the transfer of beat 0",
                               now - beat_zero_ns));
            end
        end
        if (all_none && value[1]) fail("STATUS.BUSY read 1 while no frame is held");
    endtask

    task automatic check_irq_status(input logic [31:0] value);
        real now;
        now = $realtime;
        if (value[31:2] != 0) fail($sformatf("IRQ_STATUS read %08x, bits 31:2 must be 0", value));
        for (int cause = 0; cause < 2; cause++) begin
            if (value[cause]) begin
                if (!status_may[cause]) begin
                    fail($sformatf("IRQ_STATUS bit %0d read 1 with no count change to set it", cause));
                end
                status_must[cause] = 1;
            end else begin
                if (status_must[cause]) begin
                    fail($sformatf("IRQ_STATUS bit %0d read 0 after its count changed", cause));
                end else if (!set_may_arrive(cause, now) && pending_first[cause] == NEVER) begin
                    status_may[cause] = 0;
                end
            end
        end
    endtask

    task automatic check_read(input logic [11:0] address, input logic [31:0] value);
        case (address)
            ID_OFFSET: begin
                if (value != ID_VALUE) fail($sformatf("ID read %08x, expected %08x", value, ID_VALUE));
            end
            CTRL_OFFSET: begin
                if (value != ctrl_model) fail($sformatf("CTRL read %08x, expected %08x", value, ctrl_model));
            end
            STATUS_OFFSET:      check_status(value);
            FRAME_COUNT_OFFSET: check_count(0, value, "FRAME_COUNT");
            ERROR_COUNT_OFFSET: check_count(1, value, "ERROR_COUNT");
            IRQ_STATUS_OFFSET:  check_irq_status(value);
            IRQ_ENABLE_OFFSET: begin
                if (value != {30'b0, irq_enable_model}) begin
                    fail($sformatf("IRQ_ENABLE read %08x, expected %08x", value, irq_enable_model));
                end
            end
            default: fail($sformatf("bench decoded a read of unmapped offset %03x", address));
        endcase
    endtask

    task automatic apply_write(input logic [11:0] address, input logic [31:0] value);
        real now;
        logic [31:0] previous;
        now = $realtime;
        case (address)
            CTRL_OFFSET: begin
                previous   = ctrl_model;
                ctrl_model = value & CTRL_BITS;
                if (ctrl_model[0]) enable_off_at = NEVER;
                else if (previous[0]) enable_off_at = now;
                ctrl_written_at     = now;
                ctrl_settled_at     = now + control_crossing_ns;
                ctrl_update_pending = 0;
            end
            IRQ_ENABLE_OFFSET: begin
                irq_enable_model = value[1:0];
                irq_quiet = 0;
            end
            IRQ_STATUS_OFFSET: begin
                for (int cause = 0; cause < 2; cause++) begin
                    if (value[cause]) begin
                        status_must[cause]   = 0;
                        pending_first[cause] = NEVER;
                        status_may[cause]    = set_may_arrive(cause, now);
                    end
                end
                irq_quiet = 0;
            end
            default: ;
        endcase
    endtask

    task automatic bus_model_reset();
        ctrl_model          = CTRL_RESET;
        ctrl_update_pending = 0;
        enable_off_at       = NEVER;
        irq_enable_model    = 0;
        status_must         = 0;
        status_may          = 0;
        irq_must_next       = 0;
        irq_may_next        = 0;
        irq_must_now        = 0;
        irq_may_now         = 0;
        irq_quiet           = 0;
        for (int cause = 0; cause < 2; cause++) begin
            pending_first[cause] = NEVER;
            pending_last[cause]  = -NEVER;
        end
    endtask

    // =======================================================================
    // AHB-Lite master and interconnect
    // =======================================================================

    typedef struct packed {
        logic        select;
        logic [1:0]  kind;
        logic [11:0] address;
        logic        write;
        logic [2:0]  size;
        logic [31:0] data;
        logic [7:0]  wait_states;
        logic [31:0] id;
    } ahb_op_t;

    ahb_op_t     ahb_queue [$];
    ahb_op_t     address_op = '0;
    ahb_op_t     data_op = '0;
    bit          address_busy = '0;
    bit          data_busy = '0;
    logic        data_owner  = 1'b0;
    logic        other_ready = 1'b1;
    int          other_wait = '0;
    int          ahb_issued    = 0;
    int          ahb_completed = 0;
    logic [31:0] ahb_read_data [256];
    logic        ahb_error     [256];
    bit          bus_release = '0;
    bit          bus_noise = 1;

    // The interconnect returns the hreadyout of the slave that owns the data phase
    assign hready = data_owner ? hreadyout : other_ready;

    always @(posedge hclk) begin : ahb_master
        bus_random = xorshift(bus_random);
        if (!hresetn && !bus_release) begin
            hsel        <= 1'b0;
            htrans      <= TRANS_IDLE;
            haddr       <= bus_random[11:0];
            hwrite      <= bus_random[12];
            hsize       <= bus_random[15:13];
            hwdata      <= xorshift(bus_random);
            data_owner  <= 1'b0;
            other_ready <= 1'b1;
            other_wait   = 0;
            if (data_busy) begin
                ahb_error[data_op.id % 256] = 1'b1;
                ahb_completed++;
            end
            if (address_busy) begin
                ahb_error[address_op.id % 256] = 1'b1;
                ahb_completed++;
            end
            data_busy    = 0;
            address_busy = 0;
        end else begin
            if (bus_release) begin
                hresetn <= 1'b1;
                bus_release = 0;
                last_bus_release_ns = $realtime;
                enable_off_at   = $realtime + settle_ns - control_crossing_ns;
                ctrl_settled_at = $realtime + settle_ns;
            end
            if (hready) begin
                if (data_busy) begin
                    ahb_read_data[data_op.id % 256] = hrdata;
                    ahb_error[data_op.id % 256]     = hresp;
                    ahb_completed++;
                end
                data_op   = address_op;
                data_busy = address_busy;
                data_owner <= hsel;
                other_wait  = (!hsel && address_busy) ? int'(address_op.wait_states) : 0;
                other_ready <= (other_wait == 0);
                hwdata <= (address_busy && address_op.write) ? address_op.data : xorshift(bus_random);
                if (ahb_queue.size() > 0) begin
                    address_op   = ahb_queue.pop_front();
                    address_busy = 1;
                    hsel   <= address_op.select;
                    htrans <= address_op.kind;
                    haddr  <= address_op.address;
                    hwrite <= address_op.write;
                    hsize  <= address_op.size;
                end else begin
                    // Idle cycles carry IDLE or BUSY with random address fields
                    address_busy = 0;
                    hsel   <= bus_noise & bus_random[0];
                    htrans <= bus_noise ? {1'b0, bus_random[1]} : TRANS_IDLE;
                    haddr  <= bus_random[13:2];
                    hwrite <= bus_random[14];
                    hsize  <= bus_random[17:15];
                end
            end else if (!data_owner) begin
                if (other_wait > 0) other_wait--;
                other_ready <= (other_wait == 0);
            end
        end
    end

    // =======================================================================
    // AHB-Lite response and register checker
    // =======================================================================

    typedef enum int {
        RESPONSE_NONE,
        RESPONSE_WRITE,
        RESPONSE_READ,
        RESPONSE_ERROR_FIRST,
        RESPONSE_ERROR_SECOND
    } response_t;

    response_t   response = RESPONSE_NONE;
    logic [11:0] response_address = '0;
    bit          bus_reset_before = 1;

    function automatic bit mapped(input logic [11:0] address);
        return address <= IRQ_ENABLE_OFFSET && address[1:0] == 2'b00;
    endfunction

    always @(posedge hclk) begin : ahb_checker
        real now;
        now = $realtime;
        if (hclk_cycle < 2) disable ahb_checker;
        if (!scan_mode && scan_out != 0) fail($sformatf("scan_out is %08x in the functional mode", scan_out));

        if (!hresetn) begin
            if (!hreadyout || hresp) fail("hreadyout low or hresp high while hresetn is low");
            if (bus_reset_before && hrdata != 0) fail($sformatf("hrdata is %08x while hresetn is low", hrdata));
            if (bus_reset_before && irq) fail("irq high while hresetn is low");
            response = RESPONSE_NONE;
        end else begin

            // Response of the data phase that ends here
            case (response)
                RESPONSE_READ: begin
                    if (!hreadyout || hresp) fail($sformatf("read of %03x: expected a zero-wait OKAY", response_address));
                    check_read(response_address, hrdata);
                end
                RESPONSE_ERROR_FIRST: begin
                    if (hreadyout || !hresp) fail("first ERROR cycle: expected hreadyout low and hresp high");
                    if (hrdata != 0) fail($sformatf("hrdata is %08x in an ERROR response", hrdata));
                end
                RESPONSE_ERROR_SECOND: begin
                    if (!hreadyout || !hresp) fail("second ERROR cycle: expected hreadyout and hresp high");
                    if (hrdata != 0) fail($sformatf("hrdata is %08x in an ERROR response", hrdata));
                end
                default: begin
                    if (!hreadyout || hresp) begin
                        fail($sformatf("expected hreadyout high and hresp low, got %b and %b", hreadyout, hresp));
                    end
                    if (hrdata != 0) fail($sformatf("hrdata is %08x outside a read data phase", hrdata));
                end
            endcase

            // irq follows IRQ_STATUS and IRQ_ENABLE by one cycle
            if (!bus_reset_before) begin
                if (irq_must_now && !irq) fail("irq low while an enabled IRQ_STATUS bit is set");
                if (!irq_may_now && irq)  fail("irq high while no enabled IRQ_STATUS bit can be set");
            end
            if (irq_quiet >= 3) begin
                logic [1:0] candidates;
                candidates = status_may & ~status_must & irq_enable_model;
                if (irq && (status_must & irq_enable_model) == 0 && $countones(candidates) == 1) begin
                    status_must = status_must | candidates;
                end
                for (int cause = 0; cause < 2; cause++) begin
                    if (!irq && irq_enable_model[cause] && pending_first[cause] == NEVER &&
                        !set_may_arrive(cause, now - 2.0 * HCLK_PERIOD)) begin
                        status_may[cause] = 0;
                    end
                end
            end

            // Count changes that must have arrived by now
            for (int cause = 0; cause < 2; cause++) begin
                if (pending_first[cause] != NEVER && now >= arrival_limit(pending_first[cause])) begin
                    status_must[cause]   = 1;
                    status_may[cause]    = 1;
                    pending_first[cause] = NEVER;
                end
                if (set_may_arrive(cause, now)) status_may[cause] = 1;
            end

            if (response == RESPONSE_WRITE) apply_write(response_address, hwdata);

            // Address phase sampled here
            if (response == RESPONSE_ERROR_FIRST) begin
                response = RESPONSE_ERROR_SECOND;
            end else if (hready && hsel && htrans[1]) begin
                response_address = haddr;
                if (hsize != 3'd2 || !mapped(haddr)) response = RESPONSE_ERROR_FIRST;
                else if (hwrite) response = RESPONSE_WRITE;
                else response = RESPONSE_READ;
            end else begin
                response = RESPONSE_NONE;
            end
            if (irq_quiet < 1000) irq_quiet++;
        end

        irq_must_now  = irq_must_next;
        irq_may_now   = irq_may_next;
        irq_must_next = |(status_must & irq_enable_model);
        irq_may_next  = |(status_may & irq_enable_model);
        bus_reset_before = !hresetn;
    end

    // =======================================================================
    // Register access tasks
    // =======================================================================

    function automatic ahb_op_t make_op(input logic select, input logic [1:0] kind,
                                        input logic [11:0] address, input logic write,
                                        input logic [2:0] size, input logic [31:0] data,
                                        input int wait_states);
        ahb_op_t op;
        op.select      = select;
        op.kind        = kind;
        op.address     = address;
        op.write       = write;
        op.size        = size;
        op.data        = data;
        op.wait_states = wait_states[7:0];
        op.id          = 0;
        return op;
    endfunction

    task automatic ahb_post(input ahb_op_t op, output int id);
        id    = ahb_issued;
        op.id = id;
        ahb_issued++;
        ahb_queue.push_back(op);
    endtask

    task automatic ahb_wait(input int id);
        while (ahb_completed <= id) @(posedge hclk);
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
        int id;
        ahb_post(make_op(1, TRANS_NONSEQ, address, 1, 3'd2, value, 0), id);
        ahb_wait(id);
        if (ahb_error[id % 256]) fail($sformatf("write of %03x got an ERROR response", address));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        int id;
        ahb_post(make_op(1, TRANS_NONSEQ, address, 0, 3'd2, 0, 0), id);
        ahb_wait(id);
        if (ahb_error[id % 256]) fail($sformatf("read of %03x got an ERROR response", address));
        value = ahb_read_data[id % 256];
    endtask

    task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value != expected) begin
            fail($sformatf("%s: register %03x read %08x, expected %08x", what, address, value, expected));
        end
    endtask

    task automatic expect_bits(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) != expected) begin
            fail($sformatf("%s: register %03x read %08x, expected %08x under mask %08x",
                           what, address, value, expected, mask));
        end
    endtask

    task automatic wait_ns(input real duration);
        real valid_until;
        valid_until = $realtime + duration;
        while ($realtime < valid_until) @(posedge hclk);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // =======================================================================
    // Register polling
    // =======================================================================

    // Software-like reads during traffic, each judged by the response checker
    bit poll_registers = 0;

    always @(posedge hclk) begin : register_poller
        int          id;
        logic [11:0] address;
        if (poll_registers && hresetn && !bus_release && ahb_queue.size() == 0 && hclk_cycle % 23 == 0) begin
            case ((hclk_cycle / 23) % 4)
                0:       address = STATUS_OFFSET;
                1:       address = FRAME_COUNT_OFFSET;
                2:       address = ERROR_COUNT_OFFSET;
                default: address = IRQ_STATUS_OFFSET;
            endcase
            ahb_post(make_op(1, TRANS_NONSEQ, address, 0, 3'd2, 0, 0), id);
        end
    end

    // =======================================================================
    // Symbol source
    // =======================================================================

    typedef struct packed {
        logic [23:0] data;
        logic        last;
        logic        gate;
        logic [6:0]  settings;
        logic [15:0] frame;
        logic [15:0] beat;
    } beat_t;

    beat_t       source_queue [$];
    beat_t       source_beat = '0;
    bit          source_busy = '0;
    bit          source_flush = '0;
    int          source_gap_percent = 0;
    int          source_pause = '0;
    logic [15:0] sym_frame_tag = '0;
    logic [15:0] sym_beat_tag = '0;

    task automatic request_settings(input logic [6:0] settings);
        int id;
        if (ctrl_update_pending || !hresetn) return;
        if (ctrl_model[10:8] == settings[6:4] && ctrl_model[18:16] == settings[2:0]) return;
        ctrl_update_pending = 1;
        ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 1, 3'd2, ctrl_value(settings, ctrl_model[0]), 0), id);
    endtask

    // A gated beat 0 waits until the frame's settings are in the core
    function automatic bit settings_ready(input beat_t beat);
        if (!beat.gate) return 1;
        return ctrl_model[0] && ctrl_model[10:8] == beat.settings[6:4] &&
               ctrl_model[18:16] == beat.settings[2:0] && $realtime >= ctrl_settled_at;
    endfunction

    always @(posedge core_clk) begin : symbol_source
        bit taken;
        source_random = xorshift(source_random);
        taken = source_busy && sym_ready;
        if (taken || source_flush) source_busy = 0;
        source_flush = 0;

        // Settings of the next frame go out halfway through this one
        if (taken && sym_beat_tag == 16'd512 && sym_frame_tag != JUNK) begin
            foreach (source_queue[index]) begin
                if (source_queue[index].gate) begin
                    request_settings(source_queue[index].settings);
                    break;
                end
            end
        end

        if (source_pause > 0) begin
            source_pause--;
        end else if (source_gap_percent > 0 && source_random[15:0] % 1000 == 0) begin
            source_pause = 20 + int'(source_random[23:16]);
        end
        if (!source_busy && source_queue.size() > 0 && source_pause == 0 &&
            (source_gap_percent == 0 || int'(source_random[31:24]) % 100 >= source_gap_percent)) begin
            if (settings_ready(source_queue[0])) begin
                source_beat = source_queue.pop_front();
                source_busy = 1;
            end else if (source_queue[0].gate) begin
                request_settings(source_queue[0].settings);
            end
        end

        sym_valid     <= source_busy;
        sym_data      <= source_busy ? source_beat.data : source_random[27:4];
        sym_last      <= source_busy ? source_beat.last : source_random[3];
        sym_frame_tag <= source_busy ? source_beat.frame : JUNK;
        sym_beat_tag  <= source_busy ? source_beat.beat : 16'd0;
    end

    task automatic push_beats(input int frame, input int first, input int count,
                              input int last_override, input bit gate);
        beat_t beat;
        for (int index = first; index < first + count; index++) begin
            beat.data     = beat_memory[frame * BEATS + index][23:0];
            beat.last     = beat_memory[frame * BEATS + index][24];
            beat.gate     = gate && index == 0;
            beat.settings = frame_config[frame];
            beat.frame    = 16'(frame);
            beat.beat     = 16'(index);
            if (index == first + count - 1 && last_override >= 0) beat.last = last_override[0];
            source_queue.push_back(beat);
        end
    endtask

    task automatic push_frame(input int frame);
        push_beats(frame, 0, BEATS, -1, 1);
    endtask

    task automatic push_junk(input int count, input bit last);
        beat_t beat;
        for (int index = 0; index < count; index++) begin
            test_random   = xorshift(test_random);
            beat.data     = test_random[23:0];
            beat.last     = last;
            beat.gate     = 0;
            beat.settings = 0;
            beat.frame    = JUNK;
            beat.beat     = 16'(index);
            source_queue.push_back(beat);
        end
    endtask

    // =======================================================================
    // Decoded-bit sink
    // =======================================================================

    int sink_low_percent = 0;
    bit sink_hold = '0;

    always @(posedge core_clk) begin : decoded_sink
        sink_random = xorshift(sink_random);
        dec_ready <= !sink_hold && (sink_low_percent == 0 || int'(sink_random[15:0]) % 100 >= sink_low_percent);
        scan_in   <= xorshift(sink_random);
    end

    // =======================================================================
    // Stream scoreboard
    // =======================================================================

    int          next_beat = '0;
    bit          run_ok = '0;
    logic [15:0] run_frame = '0;
    int          expected_frames [$];
    int          word_index = '0;
    int          frames_received = '0;
    int          frames_delivered = '0;
    int          framing_errors = '0;
    longint      beats_accepted = '0;
    logic [15:0] frame_count_core = '0;
    logic [15:0] error_count_core = '0;
    int          core_edges_after_release = '0;
    int          core_edges_after_bus_release = '0;
    bit          previous_valid = '0;
    bit          previous_ready = '0;
    logic [31:0] previous_data = '0;
    bit          previous_last = '0;
    longint      last_completion_cycle = -1;
    longint      longest_frame_cycles = '0;
    int          frame_intervals = '0;
    longint      last_progress_cycle = '0;
    int          word_mismatches = '0;
    int          beat_zero_count = '0;
    real         beat_zero_ready_ns = -NEVER;
    real         run_start_ns = 0.0;
    real         frame_start_ns [$];
    longint      last_beat_cycle = '0;
    longint      first_word_cycle = '0;
    int          expected_differ = '0;
    int          twin_differ = '0;
    real         sweep_event_ns = 0.0;
    string       sweep_event = "";

    function automatic int busy_class();
        if (expected_frames.size() > 0) return BUSY_FULL;
        if (next_beat > 0) return BUSY_PARTIAL;
        return BUSY_NONE;
    endfunction

    // The counters belong to the register block's reset and count every
    // event from the fifth core_clk edge after hresetn rises. One at the
    // first four edges may or may not be counted, which the bench cannot
    // follow, so a run that meets one there cannot be judged and fails.
    function automatic bit counting();
        return hresetn && core_edges_after_bus_release >= 5;
    endfunction

    task automatic count_event_check();
        if (hresetn && core_edges_after_bus_release inside {[1:4]}) begin
            fail($sformatf("a count event at core_clk edge %0d after hresetn rose, where the count is left free: the run cannot be judged",
                           core_edges_after_bus_release));
        end
    endtask

    task automatic framing_error();
        framing_errors++;
        count_event_check();
        if (counting() && error_count_core != 16'hFFFF) begin
            error_count_core++;
            count_push(1, error_count_core);
            core_event(FRAMING_ERROR);
        end
    endtask

    task automatic accept_beat();
        int beat;
        beat = next_beat;
        beats_accepted++;
        if (expected_frames.size() > 3) begin
            fail($sformatf("beat accepted while %0d received frames are undelivered", expected_frames.size()));
        end
        if (beat == 0) begin
            run_frame    = sym_frame_tag;
            run_ok       = sym_frame_tag != JUNK && sym_beat_tag == 0;
            run_start_ns = $realtime;
            beat_zero_ns = $realtime;
            beat_zero_count++;
        end else begin
            run_ok = run_ok && sym_frame_tag == run_frame && sym_beat_tag == 16'(beat);
        end
        if (sym_last && beat < BEATS - 1) begin
            framing_error();
            next_beat = 0;
        end else if (beat == BEATS - 1 && !sym_last) begin
            framing_error();
            next_beat = 0;
        end else if (beat == BEATS - 1) begin
            if (!run_ok) fail("bench sequence error: a frame completed from beats of different frames");
            expected_frames.push_back(int'(run_frame));
            frame_start_ns.push_back(run_start_ns);
            last_beat_cycle   = core_cycle;
            last_frame_end_ns = $realtime;
            frames_received++;
            next_beat = 0;
        end else begin
            next_beat = beat + 1;
        end
        busy_push(busy_class());
    endtask

    // A frame with a twin is judged whole, by the settings that its words
    // show. The twin holds the same symbols decoded with the settings of a
    // CTRL value whose ENABLE is 0.
    task automatic judge_settings(input int frame, input real start_ns);
        int    twin;
        string settings;
        twin = frame_twin[frame];
        if (expected_differ == 0) return;
        word_mismatches += expected_differ;
        if (twin_differ == 0) begin
            settings = $sformatf("%s decoded with ITERATIONS %0d and METRIC_SHIFT %0d", frame_name[frame],
                                 frame_config[twin][6:4], frame_config[twin][2:0]);
            fail($sformatf("%s, the settings of a CTRL value whose ENABLE is 0: beat 0 was accepted under it, %0.1f ns after %s",
                           settings, start_ns - sweep_event_ns, sweep_event));
        end else begin
            fail($sformatf("%s: %0d words differ from the expected ones and %0d from those of %s",
                           frame_name[frame], expected_differ, twin_differ, frame_name[twin]));
        end
    endtask

    task automatic accept_word();
        int          frame;
        logic [31:0] expected;
        if (expected_frames.size() == 0) begin
            fail($sformatf("decoded word %08x delivered with no frame received", dec_data));
            return;
        end
        frame    = expected_frames[0];
        expected = word_memory[frame * WORDS + word_index];
        if (word_index == 0) begin
            first_word_cycle = core_cycle;
            expected_differ  = 0;
            twin_differ      = 0;
        end
        if (frame_twin[frame] >= 0) begin
            if (dec_data != expected) expected_differ++;
            if (dec_data != word_memory[frame_twin[frame] * WORDS + word_index]) twin_differ++;
        end else if (dec_data != expected) begin
            word_mismatches++;
            fail($sformatf("%s word %0d: expected %08x, got %08x", frame_name[frame], word_index, expected, dec_data));
        end
        if (dec_last != (word_index == WORDS - 1)) begin
            fail($sformatf("%s word %0d: dec_last is %b", frame_name[frame], word_index, dec_last));
        end
        word_index++;
        if (word_index == WORDS) begin
            if (frame_twin[frame] >= 0) judge_settings(frame, frame_start_ns[0]);
            void'(expected_frames.pop_front());
            void'(frame_start_ns.pop_front());
            word_index = 0;
            frames_delivered++;
            count_event_check();
            if (counting()) begin
                frame_count_core++;
                count_push(0, frame_count_core);
                core_event(FRAME_DONE);
            end
            if (last_completion_cycle >= 0) begin
                frame_intervals++;
                if (core_cycle - last_completion_cycle > longest_frame_cycles) begin
                    longest_frame_cycles = core_cycle - last_completion_cycle;
                end
            end
            last_completion_cycle = core_cycle;
            busy_push(busy_class());
        end
    endtask

    function automatic bit enable_off_in_core();
        return !ctrl_model[0] && $realtime >= enable_off_at + control_crossing_ns;
    endfunction

    always @(posedge core_clk) begin : stream_checker
        if (!core_rst_n) core_edges_after_release = 0;
        else if (core_edges_after_release < 1000) core_edges_after_release++;
        if (!hresetn) core_edges_after_bus_release = 0;
        else if (core_edges_after_bus_release < 1000) core_edges_after_bus_release++;
        if (core_cycle < 2) disable stream_checker;

        if (!scan_mode && scan_out != 0) fail($sformatf("scan_out is %08x in the functional mode", scan_out));

        // Nothing is transferred in reset or in the synchronizer's two cycles
        if (!core_rst_n || core_edges_after_release <= 2) begin
            if (sym_ready) fail("sym_ready high while the core is in reset or within two cycles of its release");
            if (dec_valid) fail("dec_valid high while the core is in reset or within two cycles of its release");
        end

        // Decoded-bit stream
        if (!dec_valid && (dec_data != 0 || dec_last)) begin
            fail($sformatf("dec_data %08x and dec_last %b while dec_valid is low", dec_data, dec_last));
        end
        if (previous_valid && !previous_ready) begin
            if (!dec_valid || dec_data != previous_data || dec_last != previous_last) begin
                fail($sformatf("stalled word changed: valid %b data %08x last %b, held %08x last %b",
                               dec_valid, dec_data, dec_last, previous_data, previous_last));
            end
        end
        if (dec_valid && dec_ready) begin
            accept_word();
            last_progress_cycle = core_cycle;
        end
        previous_valid = dec_valid;
        previous_ready = dec_ready;
        previous_data  = dec_data;
        previous_last  = dec_last;

        // Symbol stream
        if (next_beat == 0 && enable_off_in_core() && sym_ready) begin
            fail("sym_ready high for beat 0 while CTRL.ENABLE is 0");
        end
        if (next_beat == 0 && sym_ready) beat_zero_ready_ns = $realtime;
        if (sym_valid && sym_ready) begin
            accept_beat();
            last_progress_cycle = core_cycle;
        end
    end

    // =======================================================================
    // Resets
    // =======================================================================

    task automatic core_reset_assert();
        @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b0;
        last_core_assert_ns = $realtime;
        expected_frames.delete();
        frame_start_ns.delete();
        word_index       = 0;
        next_beat        = 0;
        previous_valid   = 0;
        busy_push(BUSY_NONE);
        source_queue.delete();
        source_flush = 1;
    endtask

    task automatic core_reset_release();
        @(posedge core_clk);
        #(core_period * 0.45);
        core_rst_n = 1'b1;
        last_core_release_ns = $realtime;
    endtask

    // The counts restart from 0, so reads older than the reset are refused
    task automatic bus_reset_now();
        hresetn = 1'b0;
        last_bus_assert_ns = $realtime;
        bus_model_reset();
        frame_count_core = 0;
        error_count_core = 0;
        count_push(0, 0);
        count_push(1, 0);
        for (int which = 0; which < 2; which++) count_floor[which] = count_newest[which];
    endtask

    task automatic bus_reset_assert();
        @(posedge hclk);
        #(HCLK_PERIOD * 0.35);
        bus_reset_now();
    endtask

    // Operations queued before the call start in the first cycle after release
    task automatic bus_reset_release();
        bus_release = 1;
        while (!hresetn) @(posedge hclk);
    endtask

    // scan_mode moves only with both resets released and their synchronizers
    // full, so that no reset output changes with it
    task automatic set_scan_mode(input logic value);
        repeat (3) @(posedge core_clk);
        repeat (3) @(posedge hclk);
        #(HCLK_PERIOD * 0.25);
        scan_mode = value;
    endtask

    task automatic start_block();
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        repeat (4) @(posedge hclk);
        bus_reset_release();
        wait_core(6);
        core_reset_release();
        wait_ns(settle_ns);
    endtask

    // =======================================================================
    // Waits
    // =======================================================================

    task automatic wait_delivered(input int count);
        longint limit;
        limit = core_cycle + 60000;
        while (frames_delivered < count) begin
            @(posedge core_clk);
            if (core_cycle > limit) begin
                fail($sformatf("%0d frames delivered, expected %0d", frames_delivered, count));
                finish_run();
            end
        end
    endtask

    task automatic wait_received(input int count);
        longint limit;
        limit = core_cycle + 60000;
        while (frames_received < count) begin
            @(posedge core_clk);
            if (core_cycle > limit) begin
                fail($sformatf("%0d frames received, expected %0d", frames_received, count));
                finish_run();
            end
        end
    endtask

    task automatic wait_beat(input int frame, input int beat);
        longint limit;
        limit = core_cycle + 60000;
        while (!(run_frame == 16'(frame) && next_beat > beat)) begin
            @(posedge core_clk);
            if (core_cycle > limit) begin
                fail($sformatf("beat %0d of %s was never accepted", beat, frame_name[frame]));
                finish_run();
            end
        end
    endtask

    task automatic expect_resume(input string what);
        longint beats_before;
        real    limit;
        beats_before = beats_accepted;
        limit  = last_core_release_ns + settle_ns;
        while (beats_accepted == beats_before) begin
            @(posedge core_clk);
            if ($realtime > limit) begin
                fail($sformatf("%s: no beat accepted within %0.1f ns of the core reset release", what, settle_ns));
                return;
            end
        end
    endtask

    // Counts and interrupt causes checked exactly once the crossings are quiet
    task automatic expect_counts(input logic [1:0] status, input string what);
        wait_ns(settle_ns);
        expect_reg(FRAME_COUNT_OFFSET, {16'b0, frame_count_core}, {what, ", FRAME_COUNT"});
        expect_reg(ERROR_COUNT_OFFSET, {16'b0, error_count_core}, {what, ", ERROR_COUNT"});
        expect_reg(IRQ_STATUS_OFFSET, {30'b0, status}, {what, ", IRQ_STATUS"});
    endtask

    task automatic clear_irq_status();
        reg_write(IRQ_STATUS_OFFSET, 32'h3);
    endtask

    task automatic enable_decoding(input int frame);
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[frame], 1'b1));
    endtask

    // =======================================================================
    // Watchdogs
    // =======================================================================

    longint watchdog_cycles = 100000;

    always @(posedge core_clk) begin : watchdog
        if (core_cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_cycles));
            finish_run();
        end
        if (core_cycle - last_progress_cycle > 40000) begin
            fail("watchdog: no beat or word transferred for 40000 core cycles");
            finish_run();
        end
    end

    task automatic finish_run();
        $display("test=%s: %0d frames received, %0d delivered, %0d framing errors, %0d word mismatches",
                 test_name, frames_received, frames_delivered, framing_errors, word_mismatches);
        if (failures == 0 && expected_frames.size() == 0 && source_queue.size() == 0) begin
            $display("BENCH PASS");
        end else begin
            if (expected_frames.size() != 0) $display("BENCH FAIL %0d received frames not delivered", expected_frames.size());
            if (source_queue.size() != 0) $display("BENCH FAIL %0d beats never accepted", source_queue.size());
            $display("BENCH FAIL test=%s with %0d failures", test_name, failures);
        end
        $finish;
    endtask

    // =======================================================================
    // Tests: sustained and stalled traffic
    // =======================================================================

    task automatic test_workload();
        int first;
        int count;
        load_case("workload", first, count);
        watchdog_cycles = 12000 + count * 9000;
        start_block();
        poll_registers = 1;
        reg_write(IRQ_ENABLE_OFFSET, 32'h1);
        enable_decoding(first);
        for (int frame = 0; frame < count; frame++) push_frame(first + frame);
        wait_delivered(count);
        expect_counts(2'b01, "after the workload");
        expect_reg(STATUS_OFFSET, 0, "idle after the workload");
        clear_irq_status();
        if (frame_intervals < 2) fail("too few frames for a frame time");
        $display("FIGURE frame_cycles %0d", longest_frame_cycles);
    endtask

    task automatic test_stalls();
        string name;
        int    first;
        int    count;
        int    frames;
        int    seed;
        longint limit;
        longint blocked_since;
        if (!$value$plusargs("case=%s", name)) name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        source_random = xorshift(32'(seed) * 32'h9E37_79B9 + 1);
        sink_random   = xorshift(32'(seed) * 32'h85EB_CA6B + 7);
        load_case(name, first, count);
        frames = count;
        watchdog_cycles = 30000 + frames * 14000;
        start_block();
        poll_registers = 1;
        reg_write(IRQ_ENABLE_OFFSET, 32'h3);
        source_gap_percent = 30;
        sink_low_percent   = 40;
        sink_hold          = 1;
        enable_decoding(first);
        for (int frame = 0; frame < frames; frame++) push_frame(first + frame);

        // Hold the output until the input is blocked with four frames held
        limit = core_cycle + 40000;
        blocked_since = core_cycle;
        while (source_queue.size() > 0 && !(expected_frames.size() == 4 && core_cycle - blocked_since > 300)) begin
            @(posedge core_clk);
            if (sym_valid && sym_ready) blocked_since = core_cycle;
            if (core_cycle > limit) begin
                fail($sformatf("output stalled: %0d frames held, input not blocked", expected_frames.size()));
                break;
            end
        end
        if (frames >= 5 && expected_frames.size() != 4) begin
            fail($sformatf("with the output stalled the block held %0d frames, expected 4", expected_frames.size()));
        end
        if (frames_delivered != 0) fail("words delivered while dec_ready was held low");
        sink_hold = 0;
        wait_delivered(frames);
        expect_counts(2'b01, "after stalled traffic");
    endtask

    task automatic test_noisy();
        int first;
        int count;
        int clean_first;
        int clean_count;
        int apriori_first;
        int apriori_count;
        int short_first;
        int short_count;
        int long_first;
        int long_count;
        int frames;
        load_case("noisy", first, count);
        load_case("clean", clean_first, clean_count);
        load_case("apriori", apriori_first, apriori_count);
        load_case("iter1", short_first, short_count);
        load_case("iter8", long_first, long_count);
        frames = count + clean_count + apriori_count + short_count + long_count;
        watchdog_cycles = 12000 + (count + clean_count + apriori_count) * 9000 + short_count * 4000 +
                          long_count * 12000;
        start_block();
        poll_registers = 1;
        enable_decoding(first);
        for (int frame = 0; frame < count; frame++) push_frame(first + frame);
        for (int frame = 0; frame < clean_count; frame++) push_frame(clean_first + frame);

        // Frames whose outer decisions rest on a-priori values of 32 and more
        for (int frame = 0; frame < apriori_count; frame++) push_frame(apriori_first + frame);

        // One and eight iterations
        for (int frame = 0; frame < short_count; frame++) push_frame(short_first + frame);
        for (int frame = 0; frame < long_count; frame++) push_frame(long_first + frame);

        // Each wait allows 60,000 cycles, less than two engines need for all twelve frames
        wait_delivered(count + clean_count + apriori_count);
        wait_delivered(frames);
        expect_counts(2'b01, "after noisy, clean, large a-priori, one and eight iteration frames");
    endtask

    // =======================================================================
    // Measurements: frame time and first-word latency
    // =======================================================================

    // With the output held until four frames are in, frames 3 and 4 wait in
    // the frame buffers and are decoded back to back once it resumes, so the
    // interval between their completions is the frame time even where the
    // symbol stream is slower than the engines.
    task automatic test_frame_time();
        int     first;
        int     count;
        int     delivered;
        int     received;
        longint third_done;
        load_case("frame_time", first, count);
        if (count != 8) begin
            fail($sformatf("case frame_time has %0d frames, expected one for each ITERATIONS value", count));
            finish_run();
            return;
        end
        watchdog_cycles = 400000;
        start_block();
        for (int frame = first; frame < first + count; frame++) begin
            enable_decoding(frame);
            wait_ns(control_crossing_ns);
            delivered = frames_delivered;
            received  = frames_received;
            sink_hold = 1;
            for (int copy = 0; copy < 4; copy++) push_frame(frame);
            wait_received(received + 4);
            wait_core(100);
            sink_hold = 0;
            wait_delivered(delivered + 3);
            third_done = last_completion_cycle;
            wait_delivered(delivered + 4);
            $display("FIGURE frame_cycles_iterations_%0d %0d", frame_config[frame][6:4],
                     last_completion_cycle - third_done);
        end

        // Latency at ITERATIONS 5 with idle engines and dec_ready high
        enable_decoding(first + 5);
        wait_ns(control_crossing_ns);
        delivered = frames_delivered;
        push_frame(first + 5);
        wait_delivered(delivered + 1);
        $display("FIGURE first_word_cycles_iterations_5 %0d", first_word_cycle - last_beat_cycle);
        expect_counts(2'b01, "after the frame time measurement");
    endtask

    // =======================================================================
    // Tests: settings and ENABLE during a frame
    // =======================================================================

    task automatic test_config();
        int first;
        int count;
        int held;
        longint beats_before;
        load_case("mixed", first, count);
        watchdog_cycles = 20000 + count * 2 * 12000;
        start_block();
        poll_registers = 1;
        reg_write(IRQ_ENABLE_OFFSET, 32'h1);
        enable_decoding(first);

        // Settings of each next frame are written halfway through the one before
        for (int frame = 0; frame < count; frame++) push_frame(first + frame);
        wait_delivered(count);
        for (int frame = 1; frame < count; frame++) begin
            if (frame_config[first + frame] == frame_config[first + frame - 1]) begin
                $display("note: mixed frames %0d and %0d have equal settings", frame - 1, frame);
            end
        end

        // ENABLE cleared and settings changed at once, in the middle of a frame
        held = first + count - 1;
        push_frame(first);
        push_beats(held, 0, BEATS, -1, 0);
        wait_beat(first, 300);
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[held], 1'b0));
        wait_delivered(count + 1);
        beats_before = beats_accepted;
        wait_core(400);
        if (beats_accepted != beats_before || next_beat != 0) fail("a beat 0 was accepted while ENABLE is 0");
        if (!sym_valid) fail("bench sequence error: beat 0 not offered while ENABLE is 0");
        wait_ns(settle_ns);
        expect_reg(STATUS_OFFSET, 0, "idle with ENABLE clear");
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[held], 1'b1));
        wait_delivered(count + 2);
        expect_counts(2'b01, "after the ENABLE test");
    endtask

    // =======================================================================
    // Tests: beat 0 against a CTRL value that clears ENABLE
    // =======================================================================

    localparam logic [31:0] SWEEP_WRITE_BEFORE = 32'h0005_0001;
    localparam logic [31:0] SWEEP_WRITE_VALUE  = 32'h0004_0200;
    localparam logic [31:0] SWEEP_RESET_BEFORE = 32'h0001_0001;
    localparam int          SWEEP_RESTART_HCLK = 20;
    localparam int          SWEEP_LEAD_HCLK    = 3;
    localparam int          SWEEP_PULSE_HCLK   = 3;
    localparam int          SWEEP_EARLY_CYCLES = 12;
    localparam int          SWEEP_SPAN_HCLK    = 50;
    localparam int          SWEEP_STEPS        = 64;

    // Every step starts on an hclk edge at nearly the same lead to the next
    // core_clk edge, so that all edges of the two clocks keep their order
    // from step to step. Over SWEEP_SPAN_HCLK cycles an edge of one clock
    // meets an edge or a reset change of the other only where the lead
    // equals one of the conflicts below, so the lead is taken from the
    // middle half of the widest gap between them. With periods whose phase
    // never moves the search gives up and keeps the edge it is on, which
    // then has the same lead in every step.
    real sweep_lead_low  = 0.0;
    real sweep_lead_high = 0.0;

    function automatic longint to_ps(input real time_ns);
        return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    function automatic longint modulo(input longint value, input longint divisor);
        return ((value % divisor) + divisor) % divisor;
    endfunction

    // Leads in ps, modulo the core_clk period, at which one of the next
    // span_hclk hclk edges meets a core_clk edge or a core_rst_n change of
    // core_reset_assert or core_reset_release, or a core_clk edge meets the
    // hresetn fall of bus_reset_assert
    longint lead_conflicts [$];

    task automatic collect_lead_conflicts(input int span_hclk);
        longint period;
        longint hclk_ps;
        longint bus_delay;
        longint core_delays [3];
        period      = to_ps(core_edge_period);
        hclk_ps     = to_ps(HCLK_PERIOD);
        bus_delay   = to_ps(HCLK_PERIOD * 0.35);
        core_delays = '{0, to_ps(core_period * 0.3), to_ps(core_period * 0.45)};
        lead_conflicts.delete();
        for (int cycle = 0; cycle <= span_hclk; cycle++) begin
            foreach (core_delays[index]) begin
                lead_conflicts.push_back(modulo(cycle * hclk_ps - core_delays[index], period));
            end
            lead_conflicts.push_back(modulo(cycle * hclk_ps + bus_delay, period));
        end
        lead_conflicts.sort();
    endtask

    task automatic choose_lead();
        real offsets [$];
        real gap;
        real widest;
        collect_lead_conflicts(SWEEP_SPAN_HCLK);
        foreach (lead_conflicts[index]) offsets.push_back(lead_conflicts[index] / 1000.0);
        offsets.push_back(offsets[0] + core_edge_period);
        widest = 0.0;
        for (int index = 0; index + 1 < offsets.size(); index++) begin
            gap = offsets[index + 1] - offsets[index];
            if (gap > widest) begin
                widest          = gap;
                sweep_lead_low  = offsets[index] + 0.25 * gap;
                sweep_lead_high = offsets[index] + 0.75 * gap;
            end
        end
        if (sweep_lead_low >= core_edge_period) begin
            sweep_lead_low  -= core_edge_period;
            sweep_lead_high -= core_edge_period;
        end
        $display("enable_sweep: steps start %0.3f to %0.3f ns before a core_clk edge", sweep_lead_low, sweep_lead_high);
    endtask

    task automatic align_phase(output real first_core_ns);
        real lead;
        for (int attempt = 0; attempt < 2000; attempt++) begin
            @(posedge hclk);
            lead = core_edge_ns + core_edge_period - $realtime;
            if (lead >= sweep_lead_low && lead < sweep_lead_high) break;
        end
        first_core_ns = $realtime + lead;
    endtask

    task automatic wait_idle();
        longint limit;
        limit = core_cycle + 60000;
        while (expected_frames.size() != 0 || source_queue.size() != 0 || source_busy || next_beat != 0) begin
            @(posedge core_clk);
            if (core_cycle > limit) begin
                fail("the block did not become idle between sweep steps");
                finish_run();
            end
        end
    endtask

    task automatic wait_until(input real time_ns);
        while ($realtime < time_ns) @(posedge core_clk);
    endtask

    // How long a write takes to cross depends on the crossing's history, so
    // a core reset restarts the crossings before each write. The hresetn
    // pulse restarts them itself. Every step then meets the crossing at the
    // same core_clk edge, and the offers of beat 0 pass that edge one at a
    // time.
    task automatic enable_sweep(input bit by_reset, input int frame);
        logic [31:0] enabled_value;
        string       name;
        real         first_core_ns;
        real         offer_ns;
        real         event_ns;
        int          restart_cycles;
        int          first_offer;
        int          beats_before;
        bit          accepted [SWEEP_STEPS];
        int          ready_edge [SWEEP_STEPS];
        real         offer_after [SWEEP_STEPS];
        real         taken_after [SWEEP_STEPS];
        int          steps;
        int          last_accepted;
        int          first_refused;

        restart_cycles    = int'($floor(SWEEP_RESTART_HCLK * HCLK_PERIOD / core_period));
        enabled_value     = by_reset ? SWEEP_RESET_BEFORE : SWEEP_WRITE_BEFORE;
        name              = by_reset ? "hresetn" : "write";
        sweep_event       = by_reset ? "the release of hresetn" : "the write that cleared ENABLE";
        first_offer       = by_reset ? 1 : restart_cycles - SWEEP_EARLY_CYCLES;
        frame_twin[frame] = frame + 1;
        event_ns          = NEVER;
        steps             = 0;

        for (int step = 0; step < SWEEP_STEPS; step++) begin

            // Idle, with the value before the event in the core
            wait_idle();
            if (ctrl_model != enabled_value) reg_write(CTRL_OFFSET, enabled_value);
            wait_until(ctrl_settled_at);
            beats_before = beat_zero_count;

            // Beat 0 is sampled first at core_clk edge first_offer + step,
            // counting the first edge after the aligned hclk edge as 0
            align_phase(first_core_ns);
            offer_ns = first_core_ns + (first_offer + step) * core_edge_period;
            fork
                begin
                    if (!by_reset) begin
                        core_reset_assert();
                        wait_core(4);
                        core_reset_release();
                    end
                end
                begin
                    if (by_reset) begin
                        repeat (SWEEP_LEAD_HCLK - 1) @(posedge hclk);
                        bus_reset_assert();
                        repeat (SWEEP_PULSE_HCLK) @(posedge hclk);
                        #1;
                        bus_reset_release();
                        event_ns = last_bus_release_ns;
                    end else begin
                        repeat (SWEEP_RESTART_HCLK) @(posedge hclk);
                        #1;
                        reg_write(CTRL_OFFSET, SWEEP_WRITE_VALUE);
                        event_ns = ctrl_written_at;
                        if (beat_zero_ready_ns <= last_core_release_ns) begin
                            fail($sformatf("write sweep: no sym_ready for beat 0 in the %0.1f ns from the core reset release to the write, so the step has no enabled start",
                                           event_ns - last_core_release_ns));
                        end
                    end
                    sweep_event_ns = event_ns;
                end
                begin
                    repeat (first_offer + step - 1) @(posedge core_clk);
                    #1;
                    push_beats(frame, 0, BEATS, -1, 0);
                end
            join

            // A refused beat 0 is held for 50 cycles past the allowance
            wait_until(later(offer_ns, event_ns + control_crossing_ns) + 50.0 * core_period);
            accepted[step]    = beat_zero_count != beats_before;
            offer_after[step] = offer_ns - event_ns;
            taken_after[step] = beat_zero_ns - event_ns;
            ready_edge[step]  = int'((beat_zero_ready_ns - first_core_ns) / core_edge_period);
            if (accepted[step]) begin
                $display("enable_sweep %s step %0d: beat 0 offered at %0.1f ns from %s, transferred at %0.1f ns",
                         name, step, offer_after[step], sweep_event, taken_after[step]);
                if (beat_zero_ns >= event_ns + control_bound_ns) begin
                    fail($sformatf("%s sweep: beat 0 transferred %0.1f ns after %s, past the bound of %0.1f ns",
                                   name, taken_after[step], sweep_event, control_bound_ns));
                end
            end else begin
                $display("enable_sweep %s step %0d: beat 0 offered at %0.1f ns from %s, refused, sym_ready last high %0.1f ns",
                         name, step, offer_after[step], sweep_event, beat_zero_ready_ns - event_ns);
                reg_write(CTRL_OFFSET, enabled_value);
            end
            steps = step + 1;
            if (offer_ns > event_ns + control_bound_ns + 3.0 * core_period) break;
        end
        wait_idle();

        // Accepted offers come first, and the last of them met the last edge
        // at which the first refused step still had sym_ready high
        last_accepted = -1;
        first_refused = -1;
        for (int step = 0; step < steps; step++) begin
            if (accepted[step] && first_refused >= 0) begin
                fail($sformatf("%s sweep: step %0d accepted beat 0 after step %0d refused it", name, step, first_refused));
            end
            if (accepted[step] && first_refused < 0) last_accepted = step;
            if (!accepted[step] && first_refused < 0) first_refused = step;
        end
        if (last_accepted < 0 || first_refused < 0 || offer_after[steps - 1] <= control_bound_ns) begin
            fail($sformatf("%s sweep: %0d steps, last accepted %0d, first refused %0d, so it does not span the crossing",
                           name, steps, last_accepted, first_refused));
        end else if (ready_edge[first_refused] != first_offer + last_accepted) begin
            fail($sformatf("%s sweep: sym_ready was last high at edge %0d in step %0d, but the last offer taken was at edge %0d",
                           name, ready_edge[first_refused], first_refused, first_offer + last_accepted));
        end else begin
            $display("enable_sweep %s: %0d offers from %0.1f to %0.1f ns, the last taken at %0.1f ns from %s, bound %0.1f ns",
                     name, steps, offer_after[0], offer_after[steps - 1], taken_after[last_accepted], sweep_event,
                     control_bound_ns);
        end
        frame_twin[frame] = -1;
    endtask

    function automatic bit same_words(input int first, input int second);
        for (int word = 0; word < WORDS; word++) begin
            if (word_memory[first * WORDS + word] != word_memory[second * WORDS + word]) return 0;
        end
        return 1;
    endfunction

    task automatic test_enable_sweep();
        int write_first;
        int write_count;
        int reset_first;
        int reset_count;
        int busy_first;
        int busy_count;
        load_case("enable_write", write_first, write_count);
        load_case("enable_reset", reset_first, reset_count);
        load_case("iter1", busy_first, busy_count);

        // The two settings of each case must give different words
        if (write_count != 2 || reset_count != 2) begin
            fail("enable_write and enable_reset must hold two frames each");
            finish_run();
            return;
        end
        if (same_words(write_first, write_first + 1) || same_words(reset_first, reset_first + 1)) begin
            fail("the words of enable_write or enable_reset are the same at both settings, so no setting can be told apart");
            finish_run();
            return;
        end
        if (frame_config[write_first] != {SWEEP_WRITE_BEFORE[10:8], 1'b0, SWEEP_WRITE_BEFORE[18:16]} ||
            frame_config[write_first + 1] != {SWEEP_WRITE_VALUE[10:8], 1'b0, SWEEP_WRITE_VALUE[18:16]} ||
            frame_config[reset_first] != {SWEEP_RESET_BEFORE[10:8], 1'b0, SWEEP_RESET_BEFORE[18:16]} ||
            frame_config[reset_first + 1] != {CTRL_RESET[10:8], 1'b0, CTRL_RESET[18:16]}) begin
            fail("the settings of the enable_write or enable_reset frames are not those of the sweeps");
            finish_run();
            return;
        end
        watchdog_cycles = 400000;
        start_block();
        choose_lead();
        enable_sweep(0, write_first);
        expect_counts({1'b0, frame_count_core != 0}, "after the sweep against a write");
        enable_sweep(1, reset_first);
        expect_counts({1'b0, frame_count_core != 0}, "after the sweep against hresetn");
        busy_handoff(busy_first);
    endtask

    // =======================================================================
    // Tests: STATUS.BUSY over the last beat of a frame
    // =======================================================================

    // The status crossing takes the busy flag at edges of its own handshake,
    // so a flag that falls for one core_clk cycle reads 0 in some frames
    // only. Each step restarts the crossings with a core reset from an hclk
    // edge whose lead keeps every edge of the step in the order of the first
    // step, so the crossing takes the flag at the same edges in every step,
    // while beat 1023 moves one edge later. The count bound makes the
    // crossing take up a change within 6 core_clk plus 11 hclk cycles, so
    // that many edges are swept.
    bit status_stream = 0;
    int status_stream_last = -1;

    // NONSEQ reads of STATUS in every hclk cycle
    always @(posedge hclk) begin : status_streamer
        int id;
        if (status_stream && hresetn && !bus_release) begin
            while (ahb_queue.size() < 2) begin
                ahb_post(make_op(1, TRANS_NONSEQ, STATUS_OFFSET, 0, 3'd2, 0, 0), id);
                status_stream_last = id;
            end
        end
    end

    function automatic bit keeps_order(input longint lead, input longint reference);
        longint low;
        longint high;
        if (lead == reference) return 1;
        low  = (lead < reference) ? lead : reference;
        high = (lead < reference) ? reference : lead;
        foreach (lead_conflicts[index]) begin
            if (lead_conflicts[index] >= low && lead_conflicts[index] <= high) return 0;
        end
        return 1;
    endfunction

    task automatic busy_handoff(input int frame);
        logic [31:0] value;
        longint      period;
        longint      reference;
        longint      lead;
        longint      limit;
        real         first_core_ns;
        real         last_beat_ns;
        int          steps;
        int          span_cycles;
        int          attempts;
        int          received;
        int          delivered;
        int          reads_before;
        int          reads_after;
        int          reads_expected;
        int          first_edge;
        int          last_edge;
        int          first_edge_step0;
        int          last_edge_step0;

        steps       = int'($ceil((6.0 * core_edge_period + 11.0 * HCLK_PERIOD) / core_edge_period));
        span_cycles = 8 + int'($ceil(settle_ns / core_edge_period)) + 2 + BEATS + steps + 4;
        collect_lead_conflicts(int'($ceil(span_cycles * core_edge_period / HCLK_PERIOD)) + 1);
        period          = to_ps(core_edge_period);
        reference       = -1;
        reads_expected  = int'($floor(status_crossing_ns / HCLK_PERIOD)) - 2;
        watchdog_cycles = core_cycle + longint'(steps) * 8000;

        value = ctrl_value(frame_config[frame], 1'b1);
        if (ctrl_model != value) reg_write(CTRL_OFFSET, value);
        wait_until(ctrl_settled_at);

        for (int step = 0; step < steps; step++) begin
            wait_idle();
            received  = frames_received;
            delivered = frames_delivered;

            // Start edge, at the lead of the first step or in the same order
            attempts = 0;
            forever begin
                @(posedge hclk);
                lead = modulo(to_ps(core_edge_ns) - to_ps($realtime), period);
                if (reference < 0 && lead != 0) reference = lead;
                if (reference >= 0 && keeps_order(lead, reference)) break;
                attempts++;
                if (attempts > 20000) begin
                    fail($sformatf("busy_handoff: no hclk edge in 20000 cycles keeps the edge order of a lead of %0d ps", reference));
                    finish_run();
                end
            end
            first_core_ns = $realtime + lead / 1000.0;
            status_stream = 1;

            // Crossings restarted, and the frame sent after the restart bound
            core_reset_assert();
            wait_core(4);
            core_reset_release();
            wait_ns(settle_ns);
            @(posedge core_clk);
            #1;
            push_beats(frame, 0, BEATS - 1, -1, 0);

            // Beat 1023 offered step cycles after the transfer of beat 1022
            limit = core_cycle + 4 * BEATS;
            do begin
                @(posedge core_clk);
                #1;
                if (core_cycle > limit) begin
                    fail("busy_handoff: beat 1022 was never accepted");
                    finish_run();
                end
            end while (next_beat != BEATS - 1);
            repeat (step) @(posedge core_clk);
            #1;
            push_beats(frame, BEATS - 1, 1, -1, 0);
            wait_received(received + 1);
            last_beat_ns = last_frame_end_ns;

            // STATUS read in every hclk cycle of the allowance
            reads_before = status_reads;
            wait_ns(status_crossing_ns);
            reads_after = status_reads - reads_before;
            if (reads_after < reads_expected) begin
                fail($sformatf("bench sequence error: %0d reads of STATUS in the %0.1f ns after beat 1023, expected %0d or more",
                               reads_after, status_crossing_ns, reads_expected));
            end

            // Every step starts alike and moves beat 1023 by one edge
            first_edge = int'((beat_zero_ns - first_core_ns) / core_edge_period);
            last_edge  = int'((last_beat_ns - first_core_ns) / core_edge_period);
            if (step == 0) begin
                first_edge_step0 = first_edge;
                last_edge_step0  = last_edge;
            end else if (first_edge != first_edge_step0 || last_edge != last_edge_step0 + step) begin
                fail($sformatf("bench sequence error: step %0d has beat 0 at edge %0d and beat 1023 at edge %0d, expected %0d and %0d",
                               step, first_edge, last_edge, first_edge_step0, last_edge_step0 + step));
            end

            wait_delivered(delivered + 1);
            wait_ns(status_crossing_ns + 2.0 * HCLK_PERIOD);
            status_stream = 0;
            ahb_wait(status_stream_last);
            $display("busy_handoff step %0d: lead %0.3f ns, beat 0 at core_clk edge %0d, beat 1023 at edge %0d, %0d reads of STATUS in the %0.1f ns after it",
                     step, lead / 1000.0, first_edge, last_edge, reads_after, status_crossing_ns);
        end
        expect_counts(2'b01, "after the BUSY sweep");
    endtask

    task automatic test_busy_handoff();
        int first;
        int count;
        load_case("iter1", first, count);
        start_block();
        busy_handoff(first);
    endtask

    // =======================================================================
    // Tests: register map
    // =======================================================================

    task automatic test_registers();
        int first;
        int count;
        logic [31:0] value;
        load_case("iter1", first, count);
        watchdog_cycles = 60000;

        // Reset values, read with the core still in reset
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        repeat (4) @(posedge hclk);
        bus_reset_release();
        wait_ns(settle_ns);
        expect_reg(ID_OFFSET,          ID_VALUE,   "reset value of ID");
        expect_reg(CTRL_OFFSET,        CTRL_RESET, "reset value of CTRL");
        expect_reg(STATUS_OFFSET,      32'h1,      "STATUS with the core in reset");
        expect_reg(FRAME_COUNT_OFFSET, 0,          "reset value of FRAME_COUNT");
        expect_reg(ERROR_COUNT_OFFSET, 0,          "reset value of ERROR_COUNT");
        expect_reg(IRQ_STATUS_OFFSET,  0,          "reset value of IRQ_STATUS");
        expect_reg(IRQ_ENABLE_OFFSET,  0,          "reset value of IRQ_ENABLE");
        core_reset_release();
        wait_ns(settle_ns);
        expect_reg(STATUS_OFFSET, 0, "STATUS after the core reset");

        // Read-only registers ignore writes
        reg_write(ID_OFFSET, 32'hFFFF_FFFF);
        reg_write(STATUS_OFFSET, 32'hFFFF_FFFF);
        reg_write(FRAME_COUNT_OFFSET, 32'hFFFF_FFFF);
        reg_write(ERROR_COUNT_OFFSET, 32'h0000_FFFF);
        reg_write(IRQ_STATUS_OFFSET, 32'hFFFF_FFFF);
        expect_reg(ID_OFFSET,          ID_VALUE, "ID after a write");
        expect_reg(STATUS_OFFSET,      0,        "STATUS after a write");
        expect_reg(FRAME_COUNT_OFFSET, 0,        "FRAME_COUNT after a write");
        expect_reg(ERROR_COUNT_OFFSET, 0,        "ERROR_COUNT after a write");
        expect_reg(IRQ_STATUS_OFFSET,  0,        "IRQ_STATUS after a write of ones");

        // Every bit of the writable registers
        for (int position = 0; position < 32; position++) begin
            reg_write(CTRL_OFFSET, 32'h1 << position);
            expect_reg(CTRL_OFFSET, (32'h1 << position) & CTRL_BITS, "CTRL single bit");
            reg_write(IRQ_ENABLE_OFFSET, 32'h1 << position);
            expect_reg(IRQ_ENABLE_OFFSET, (32'h1 << position) & 32'h3, "IRQ_ENABLE single bit");
        end
        reg_write(CTRL_OFFSET, 32'hFFFF_FFFF);
        expect_reg(CTRL_OFFSET, CTRL_BITS, "CTRL all ones");
        reg_write(IRQ_ENABLE_OFFSET, 32'hFFFF_FFFF);
        expect_reg(IRQ_ENABLE_OFFSET, 32'h3, "IRQ_ENABLE all ones");
        reg_write(CTRL_OFFSET, 32'h0);
        expect_reg(CTRL_OFFSET, 32'h0, "CTRL zero");
        reg_write(IRQ_ENABLE_OFFSET, 32'h0);
        expect_reg(IRQ_ENABLE_OFFSET, 32'h0, "IRQ_ENABLE zero");

        // A framing error against each IRQ_ENABLE setting
        enable_decoding(first);
        wait_ns(control_crossing_ns);
        push_junk(1, 1'b1);
        expect_counts(2'b10, "one framing error, interrupts disabled");
        if (irq) fail("irq high with IRQ_ENABLE clear");
        reg_write(IRQ_ENABLE_OFFSET, 32'h1);
        wait_ns(3.0 * HCLK_PERIOD);
        reg_write(IRQ_ENABLE_OFFSET, 32'h2);
        wait_ns(3.0 * HCLK_PERIOD);
        if (!irq) fail("irq low with FRAMING_ERROR set and enabled");
        reg_write(IRQ_STATUS_OFFSET, 32'h1);
        expect_reg(IRQ_STATUS_OFFSET, 32'h2, "FRAMING_ERROR after clearing FRAME_DONE only");
        reg_write(IRQ_STATUS_OFFSET, 32'h2);
        expect_reg(IRQ_STATUS_OFFSET, 32'h0, "IRQ_STATUS after clearing FRAMING_ERROR");

        // A decoded frame
        push_frame(first);
        wait_delivered(1);
        expect_counts(2'b01, "one frame delivered");
        reg_write(IRQ_ENABLE_OFFSET, 32'h3);
        wait_ns(3.0 * HCLK_PERIOD);
        if (!irq) fail("irq low with FRAME_DONE set and enabled");

        // Both causes together, cleared one at a time
        push_junk(2, 1'b1);
        push_frame(first + count - 1);
        wait_delivered(2);
        expect_counts(2'b11, "a frame and two framing errors");
        reg_write(IRQ_STATUS_OFFSET, 32'h1);
        expect_reg(IRQ_STATUS_OFFSET, 32'h2, "after clearing FRAME_DONE");
        reg_write(IRQ_ENABLE_OFFSET, 32'h1);
        wait_ns(3.0 * HCLK_PERIOD);
        if (irq) fail("irq high with only a disabled cause set");
        reg_write(IRQ_STATUS_OFFSET, 32'h2);
        expect_reg(IRQ_STATUS_OFFSET, 32'h0, "after clearing FRAMING_ERROR");

        // Back-to-back write and read of each writable register
        begin
            int ids [4];
            ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 1, 3'd2, 32'h0005_0301, 0), ids[0]);
            ahb_post(make_op(1, TRANS_SEQ, CTRL_OFFSET, 0, 3'd2, 0, 0), ids[1]);
            ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 1, 3'd2, 32'h2, 0), ids[2]);
            ahb_post(make_op(1, TRANS_SEQ, IRQ_ENABLE_OFFSET, 0, 3'd2, 0, 0), ids[3]);
            ahb_wait(ids[3]);
            if (ahb_read_data[ids[1] % 256] != 32'h0005_0301) fail("CTRL read right after its write");
            if (ahb_read_data[ids[3] % 256] != 32'h2) fail("IRQ_ENABLE read right after its write");
        end
        reg_read(STATUS_OFFSET, value);
    endtask

    // =======================================================================
    // Tests: AHB-Lite transfer rules
    // =======================================================================

    task automatic test_ahb();
        int id;
        int last_id;
        logic [11:0] address;
        logic [2:0]  size;
        watchdog_cycles = 60000;
        start_block();

        // IDLE and BUSY with hsel high change nothing
        bus_noise = 0;
        ahb_post(make_op(1, TRANS_IDLE, CTRL_OFFSET, 1, 3'd2, 32'hFFFF_FFFF, 0), id);
        ahb_post(make_op(1, TRANS_BUSY, IRQ_ENABLE_OFFSET, 1, 3'd2, 32'hFFFF_FFFF, 0), id);
        ahb_post(make_op(1, TRANS_IDLE, 12'h7FE, 1, 3'd1, 32'hFFFF_FFFF, 0), id);
        ahb_post(make_op(1, TRANS_BUSY, 12'h023, 0, 3'd0, 0, 0), id);
        ahb_wait(id);
        expect_reg(CTRL_OFFSET, CTRL_RESET, "CTRL after IDLE and BUSY writes");
        expect_reg(IRQ_ENABLE_OFFSET, 0, "IRQ_ENABLE after a BUSY write");

        // Sizes other than a word
        for (int kind = 0; kind < 8; kind++) begin
            if (kind == 2) continue;
            ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 1, 3'(kind), 32'h0000_0001, 0), id);
            ahb_wait(id);
            if (!ahb_error[id % 256]) fail($sformatf("write with hsize %0d was not answered with ERROR", kind));
            ahb_post(make_op(1, TRANS_NONSEQ, ID_OFFSET, 0, 3'(kind), 0, 0), id);
            ahb_wait(id);
            if (!ahb_error[id % 256]) fail($sformatf("read with hsize %0d was not answered with ERROR", kind));
        end
        expect_reg(CTRL_OFFSET, CTRL_RESET, "CTRL after non-word writes");

        // Unaligned and unmapped offsets
        for (int index = 0; index < 16; index++) begin
            case (index)
                0:  address = 12'h001;
                1:  address = 12'h002;
                2:  address = 12'h003;
                3:  address = 12'h005;
                4:  address = 12'h006;
                5:  address = 12'h007;
                6:  address = 12'h01A;
                7:  address = 12'h01C;
                8:  address = 12'h020;
                9:  address = 12'h024;
                10: address = 12'h040;
                11: address = 12'h100;
                12: address = 12'h400;
                13: address = 12'h804;
                14: address = 12'hFFC;
                default: address = 12'hFF8;
            endcase
            ahb_post(make_op(1, TRANS_NONSEQ, address, 1, 3'd2, 32'h0000_0003, 0), id);
            ahb_wait(id);
            if (!ahb_error[id % 256]) fail($sformatf("write of %03x was not answered with ERROR", address));
            ahb_post(make_op(1, TRANS_SEQ, address, 0, 3'd2, 0, 0), id);
            ahb_wait(id);
            if (!ahb_error[id % 256]) fail($sformatf("read of %03x was not answered with ERROR", address));
        end
        expect_reg(CTRL_OFFSET, CTRL_RESET, "CTRL after unmapped writes");
        expect_reg(IRQ_ENABLE_OFFSET, 0, "IRQ_ENABLE after unmapped writes");

        // hready low from another slave while this one is selected
        ahb_post(make_op(0, TRANS_NONSEQ, CTRL_OFFSET, 1, 3'd2, 32'hFFFF_FFFF, 4), id);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 1, 3'd2, 32'h1, 0), id);
        ahb_post(make_op(0, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 1, 3'd2, 32'h3, 3), id);
        ahb_post(make_op(1, TRANS_NONSEQ, 12'h030, 1, 3'd2, 32'h3, 0), id);
        ahb_post(make_op(0, TRANS_NONSEQ, 12'h030, 0, 3'd2, 0, 2), id);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 0, 3'd2, 0, 0), id);
        ahb_wait(id);
        if (ahb_read_data[id % 256] != 32'h1) fail("IRQ_ENABLE after transfers held by another slave");
        expect_reg(CTRL_OFFSET, CTRL_RESET, "CTRL after a write to another slave");

        // An ERROR followed at once by a transfer
        ahb_post(make_op(1, TRANS_NONSEQ, 12'h0F0, 0, 3'd2, 0, 0), id);
        ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 1, 3'd2, 32'h0002_0601, 0), id);
        ahb_post(make_op(1, TRANS_NONSEQ, 12'h002, 1, 3'd2, 32'h0, 0), id);
        ahb_post(make_op(1, TRANS_SEQ, CTRL_OFFSET, 0, 3'd2, 0, 0), id);
        ahb_wait(id);
        if (ahb_read_data[id % 256] != 32'h0002_0601) fail("CTRL after writes around ERROR responses");

        // Random transfers, every response predicted by the checker
        bus_noise = 1;
        for (int index = 0; index < 400; index++) begin
            test_random = xorshift(test_random);
            case (test_random[2:0])
                0, 1, 2: address = {7'b0, test_random[7:5], 2'b00};
                3:       address = {7'b0, test_random[7:3]};
                default: address = test_random[19:8];
            endcase
            size = (test_random[22:20] == 0) ? test_random[25:23] : 3'd2;
            // Random writes stay off ENABLE so that no frame can start
            ahb_post(make_op(test_random[26] | test_random[27], {test_random[28] | test_random[29], test_random[30]},
                             address, test_random[31], size, xorshift(test_random) & 32'hFFFF_FFFE,
                             (test_random[26] | test_random[27]) ? 0 : int'(test_random[4:3])), last_id);
            if (test_random[9:8] == 0) ahb_wait(last_id);
        end
        ahb_wait(last_id);
        if (failures == 0) $display("test=ahb: %0d transfers checked", ahb_completed);
    endtask

    // =======================================================================
    // Tests: resets
    // =======================================================================

    task automatic test_core_reset();
        int first;
        int count;
        int mixed_first;
        int mixed_count;
        int other;
        int enabled;
        int delivered;
        int errors;
        int received;
        load_case("iter1", first, count);
        load_case("mixed", mixed_first, mixed_count);
        watchdog_cycles = 60000;
        start_block();
        poll_registers = 1;
        reg_write(IRQ_ENABLE_OFFSET, 32'h3);

        // Counts away from zero before the first reset
        enable_decoding(first);
        wait_ns(control_crossing_ns);
        push_junk(1, 1'b1);
        push_frame(first);
        wait_delivered(1);
        expect_counts(2'b11, "before the core resets");
        clear_irq_status();

        // Core reset while a frame is decoded, with beat 0 offered at release
        push_frame(first + count - 1);
        wait_received(2);
        wait_core(100);
        core_reset_assert();
        push_frame(first);
        wait_core(40);
        expect_bits(STATUS_OFFSET, 32'h1, 32'h1, "STATUS.CORE_RESET during a core reset");
        core_reset_release();
        expect_resume("reset during decoding");
        expect_counts(2'b00, "counts kept through a core reset");
        delivered = frames_delivered;
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after the reset during decoding");
        clear_irq_status();

        // Core reset during reception, with a CTRL write still crossing
        other = mixed_first;
        for (int frame = mixed_first; frame < mixed_first + mixed_count; frame++) begin
            if (frame_config[frame] != frame_config[first]) other = frame;
        end
        push_frame(first + count - 1);
        wait_beat(first + count - 1, 500);
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[other], 1'b1));
        core_reset_assert();
        push_frame(other);
        wait_core(48);
        core_reset_release();
        expect_resume("reset during reception");
        delivered = frames_delivered;
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after the reset during reception");
        clear_irq_status();

        // Core reset with a word stalled on the output
        sink_hold = 1;
        push_frame(first);
        while (!dec_valid) @(posedge core_clk);
        wait_ns(settle_ns);
        expect_bits(STATUS_OFFSET, 32'h2, 32'h2, "STATUS.BUSY with a frame waiting on the output");
        core_reset_assert();
        sink_hold = 0;
        push_frame(first + count - 1);
        wait_core(30);
        core_reset_release();
        expect_resume("reset with the output stalled");
        delivered = frames_delivered;
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after the reset with the output stalled");
        clear_irq_status();

        // Events one cycle before a core reset still reach the register block
        delivered = frames_delivered;
        push_frame(first);
        wait_delivered(delivered + 1);
        core_reset_assert();
        wait_core(30);
        core_reset_release();
        expect_counts(2'b01, "a frame delivered just before a core reset");
        clear_irq_status();
        errors = framing_errors;
        push_junk(1, 1'b1);
        while (framing_errors == errors) @(posedge core_clk);
        core_reset_assert();
        wait_core(30);
        core_reset_release();
        expect_counts(2'b10, "a framing error just before a core reset");
        clear_irq_status();

        // Core resets in the inner and in the outer pass of a one-iteration
        // frame (about 40 to 330 and 330 to 610 cycles after its last beat),
        // so that a register that the reset misses is left mid-pass
        delivered = frames_delivered;
        push_frame(first + count - 1);
        for (int point = 0; point < 2; point++) begin
            received = frames_received;
            wait_received(received + 1);
            wait_core(point == 0 ? 150 : 450);
            if (frames_delivered != delivered || word_index != 0) begin
                fail("bench sequence error: a word was delivered before the reset in the pass");
            end
            core_reset_assert();
            push_frame(point == 0 ? first : first + count - 1);
            wait_core(30);
            core_reset_release();
            expect_resume(point == 0 ? "reset in an inner pass" : "reset in an outer pass");
        end
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after the resets in a pass");
        clear_irq_status();

        // Decoding enabled while the core is in reset, as at boot
        enabled = -1;
        for (int frame = mixed_first; frame < mixed_first + mixed_count; frame++) begin
            if (enabled < 0 && frame_config[frame][6:4] != frame_config[first][6:4] &&
                frame_config[frame][2:0] != frame_config[first][2:0] &&
                frame_config[frame][6:4] != CTRL_RESET[10:8] && frame_config[frame][2:0] != CTRL_RESET[18:16]) begin
                enabled = frame;
            end
        end
        if (enabled < 0) begin
            fail("bench sequence error: no mixed frame whose settings differ in both fields");
            finish_run();
        end
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[first], 1'b0));
        wait_ns(settle_ns);
        expect_reg(STATUS_OFFSET, 0, "idle with ENABLE clear before the core reset");
        core_reset_assert();
        wait_core(40);
        expect_bits(STATUS_OFFSET, 32'h1, 32'h1, "STATUS.CORE_RESET before the enabling write");
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[enabled], 1'b1));
        expect_reg(CTRL_OFFSET, ctrl_value(frame_config[enabled], 1'b1), "CTRL written during a core reset");
        push_frame(enabled);

        // The request stays pending for two restart bounds before the release
        wait_ns(2.0 * settle_ns);
        expect_bits(STATUS_OFFSET, 32'h1, 32'h1, "STATUS.CORE_RESET with the CTRL request pending");
        if (!sym_valid || sym_frame_tag != 16'(enabled) || sym_beat_tag != 0) begin
            fail("bench sequence error: beat 0 not offered at the release");
        end
        core_reset_release();
        expect_resume("decoding enabled during a core reset");
        delivered = frames_delivered;
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after decoding was enabled during a core reset");
        if (!irq) fail("irq low after a frame enabled during a core reset");
        clear_irq_status();
        expect_reg(STATUS_OFFSET, 0, "STATUS at the end");
    endtask

    task automatic test_ahb_reset();
        int first;
        int count;
        int ids [6];
        longint beats_before;
        load_case("iter1", first, count);
        watchdog_cycles = 60000;
        start_block();
        poll_registers = 1;
        reg_write(IRQ_ENABLE_OFFSET, 32'h3);
        enable_decoding(first);
        wait_ns(control_crossing_ns);
        push_junk(1, 1'b1);
        push_frame(first);
        push_frame(first + count - 1);
        push_frame(first);
        push_beats(first + count - 1, 0, BEATS, -1, 0);
        wait_delivered(1);
        expect_counts(2'b11, "before the register-block reset");
        clear_irq_status();

        // Register-block reset while one frame decodes and the next arrives
        wait_beat(first, 300);
        if (frames_received != 2) fail("bench sequence error: expected two frames received");
        poll_registers = 0;
        bus_reset_assert();
        repeat (4) @(posedge hclk);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 1, 3'd2, 32'h3, 0), ids[0]);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 0, 3'd2, 0, 0), ids[1]);
        ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 0, 3'd2, 0, 0), ids[2]);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_STATUS_OFFSET, 0, 3'd2, 0, 0), ids[3]);
        ahb_post(make_op(1, TRANS_NONSEQ, ID_OFFSET, 0, 3'd2, 0, 0), ids[4]);
        ahb_post(make_op(1, TRANS_NONSEQ, ERROR_COUNT_OFFSET, 0, 3'd2, 0, 0), ids[5]);
        bus_reset_release();
        ahb_wait(ids[5]);
        if (ahb_error[ids[0] % 256] || ahb_read_data[ids[1] % 256] != 32'h3) begin
            fail($sformatf("write in the first cycle after hresetn: IRQ_ENABLE read %08x, expected 3",
                           ahb_read_data[ids[1] % 256]));
        end
        if (ahb_read_data[ids[2] % 256] != CTRL_RESET) fail("CTRL not at its reset value after hresetn");
        if (ahb_read_data[ids[3] % 256] != 0) fail("IRQ_STATUS not 0 after hresetn");
        if (ahb_read_data[ids[4] % 256] != ID_VALUE) fail("ID after hresetn");
        if (ahb_read_data[ids[5] % 256] != 0) fail("ERROR_COUNT not 0 after hresetn");
        poll_registers = 1;

        // Begun frames are delivered and no new frame starts
        wait_delivered(3);
        beats_before = beats_accepted;
        wait_core(400);
        if (beats_accepted != beats_before || next_beat != 0) fail("a beat 0 was accepted after hresetn cleared ENABLE");
        expect_counts(2'b01, "after the register-block reset");
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[first + count - 1], 1'b1));

        // A frame delivered while hresetn is low is not counted
        wait_received(4);
        poll_registers = 0;
        bus_reset_assert();
        wait_delivered(4);
        repeat (3) @(posedge hclk);
        ahb_post(make_op(1, TRANS_NONSEQ, FRAME_COUNT_OFFSET, 0, 3'd2, 0, 0), ids[0]);
        bus_reset_release();
        ahb_wait(ids[0]);
        if (ahb_read_data[ids[0] % 256] != 0) fail("FRAME_COUNT not 0 after a delivery during hresetn");
        poll_registers = 1;
        expect_counts(2'b00, "a frame delivered during hresetn");
    endtask

    task automatic test_both_resets();
        int first;
        int count;
        int ids [6];
        longint beats_before;
        longint received_at;
        int decode_cycles;
        int delivered;
        load_case("iter1", first, count);
        watchdog_cycles = 60000;
        start_block();
        reg_write(IRQ_ENABLE_OFFSET, 32'h3);
        enable_decoding(first);
        wait_ns(control_crossing_ns);
        push_junk(1, 1'b1);
        push_frame(first);
        push_frame(first + count - 1);

        // Decoding time of the first frame
        wait_received(1);
        received_at = core_cycle;
        while (frames_delivered == 0 && word_index == 0) @(posedge core_clk);
        decode_cycles = int'(core_cycle - received_at);
        wait_delivered(1);

        // The resets fall halfway through this time into the next frame, so
        // that one frame decodes and another arrives with any engine count.
        push_frame(first);
        wait_beat(first, decode_cycles < BEATS ? decode_cycles / 2 : BEATS / 2);
        if (frames_received != 2 || frames_delivered != 1 || word_index != 0 || next_beat == 0) begin
            fail($sformatf("bench sequence error: %0d frames received, %0d delivered, word %0d, beat %0d at the resets",
                           frames_received, frames_delivered, word_index, next_beat));
        end

        // Core first, register block second, core released first
        core_reset_assert();
        #3.0;
        bus_reset_now();
        push_beats(first, 0, BEATS, -1, 0);
        repeat (10) @(posedge hclk);
        core_reset_release();
        beats_before = beats_accepted;
        wait_core(20);
        ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 1, 3'd2, ctrl_value(frame_config[first], 1'b1), 0), ids[0]);
        ahb_post(make_op(1, TRANS_NONSEQ, CTRL_OFFSET, 0, 3'd2, 0, 0), ids[1]);
        ahb_post(make_op(1, TRANS_NONSEQ, FRAME_COUNT_OFFSET, 0, 3'd2, 0, 0), ids[2]);
        ahb_post(make_op(1, TRANS_NONSEQ, ERROR_COUNT_OFFSET, 0, 3'd2, 0, 0), ids[3]);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_STATUS_OFFSET, 0, 3'd2, 0, 0), ids[4]);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 0, 3'd2, 0, 0), ids[5]);
        if (beats_accepted != beats_before) fail("a beat was accepted before CTRL could reach the core");
        bus_reset_release();
        if (beats_accepted != beats_before) fail("a beat was accepted before CTRL could reach the core");
        ahb_wait(ids[5]);
        if (ahb_read_data[ids[1] % 256] != ctrl_value(frame_config[first], 1'b1)) begin
            fail("CTRL write in the first cycle after both resets was lost");
        end
        if (ahb_read_data[ids[4] % 256] != 0 || ahb_read_data[ids[5] % 256] != 0) begin
            fail("IRQ_STATUS or IRQ_ENABLE not 0 after both resets");
        end
        wait_delivered(2);
        expect_counts(2'b01, "after both resets");
        clear_irq_status();
        reg_write(IRQ_ENABLE_OFFSET, 32'h3);

        // Register block first, core second, register block released first
        push_frame(first + count - 1);
        wait_beat(first + count - 1, 600);
        bus_reset_assert();
        wait_core(5);
        core_reset_assert();
        beats_before = beats_accepted;
        push_beats(first, 0, BEATS, -1, 0);
        repeat (6) @(posedge hclk);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 1, 3'd2, 32'h3, 0), ids[0]);
        ahb_post(make_op(1, TRANS_NONSEQ, IRQ_ENABLE_OFFSET, 0, 3'd2, 0, 0), ids[1]);
        bus_reset_release();
        ahb_wait(ids[1]);
        if (ahb_read_data[ids[1] % 256] != 32'h3) fail("IRQ_ENABLE write in the first cycle after hresetn was lost");
        wait_core(30);
        core_reset_release();
        wait_ns(settle_ns);
        if (beats_accepted != beats_before) fail("a beat 0 was accepted with ENABLE at its reset value");
        expect_counts(2'b00, "after both resets in the other order");
        reg_write(CTRL_OFFSET, ctrl_value(frame_config[first], 1'b1));
        wait_delivered(3);
        expect_counts(2'b01, "after the last frame");
        clear_irq_status();

        // Resets with the synchronizers bypassed (scan_mode high, scan_en
        // low). Traffic runs in the functional mode before each reset, and
        // the registers are read there after it. The wait before each
        // hresetn differs, so that it meets the status handshake in
        // different phases.
        for (int pulse = 0; pulse < 8; pulse++) begin
            delivered = frames_delivered;
            enable_decoding(first);
            wait_ns(control_crossing_ns);
            push_junk(1, 1'b1);
            push_frame(first);
            wait_delivered(delivered + 1);
            expect_counts(2'b11, "before hresetn in scan mode");
            set_scan_mode(1'b1);
            wait_ns(pulse * 11.0);
            bus_reset_assert();
            repeat (2 + pulse) @(posedge hclk);
            bus_reset_release();
            wait_ns(settle_ns);
            set_scan_mode(1'b0);
            expect_reg(CTRL_OFFSET, CTRL_RESET, "CTRL after hresetn in scan mode");
            expect_reg(IRQ_ENABLE_OFFSET, 0, "IRQ_ENABLE after hresetn in scan mode");
            expect_reg(STATUS_OFFSET, 0, "STATUS after hresetn in scan mode");
            expect_counts(2'b00, "after hresetn in scan mode");
        end

        // core_rst_n in scan mode while a frame is decoded
        delivered = frames_delivered;
        enable_decoding(first);
        push_frame(first + count - 1);
        wait_received(frames_received + 1);
        set_scan_mode(1'b1);
        core_reset_assert();
        push_frame(first);
        wait_core(30);
        expect_bits(STATUS_OFFSET, 32'h1, 32'h1, "STATUS.CORE_RESET during a core reset in scan mode");
        core_reset_release();
        set_scan_mode(1'b0);
        expect_resume("core reset in scan mode");
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after a core reset in scan mode");
        clear_irq_status();

        // Both resets in scan mode, which start the block as from power-up
        set_scan_mode(1'b1);
        core_reset_assert();
        bus_reset_assert();
        repeat (3) @(posedge hclk);
        bus_reset_release();
        wait_core(4);
        core_reset_release();
        set_scan_mode(1'b0);
        wait_ns(settle_ns);
        expect_reg(CTRL_OFFSET, CTRL_RESET, "CTRL after both resets in scan mode");
        expect_reg(STATUS_OFFSET, 0, "STATUS after both resets in scan mode");
        expect_counts(2'b00, "after both resets in scan mode");
        delivered = frames_delivered;
        enable_decoding(first);
        push_frame(first);
        wait_delivered(delivered + 1);
        expect_counts(2'b01, "after a frame that followed both resets in scan mode");
    endtask

    // =======================================================================
    // Tests: framing errors
    // =======================================================================

    task automatic test_framing();
        int first;
        int count;
        int errors;
        load_case("iter1", first, count);
        watchdog_cycles = 150000;
        start_block();
        poll_registers = 1;
        reg_write(IRQ_ENABLE_OFFSET, 32'h2);
        enable_decoding(first);
        wait_ns(control_crossing_ns);

        // sym_last early, then a good frame
        push_beats(first, 0, 500, 1, 1);
        push_frame(first + count - 1);
        wait_delivered(1);
        expect_counts(2'b11, "sym_last on beat 499");
        if (!irq) fail("irq low after a framing error");
        clear_irq_status();

        // sym_last late: beat 1023 low, then a beat with sym_last high
        push_beats(first, 0, BEATS, 0, 1);
        push_junk(1, 1'b1);
        push_frame(first + count - 1);
        wait_delivered(2);
        expect_counts(2'b11, "sym_last one beat late");
        if (error_count_core != 3) fail("bench sequence error: expected three framing errors so far");
        clear_irq_status();

        // sym_last low on beat 1023, next frame straight after
        push_beats(first, 0, BEATS, 0, 1);
        push_frame(first);
        wait_delivered(3);
        expect_counts(2'b11, "sym_last missing on beat 1023");
        clear_irq_status();

        // sym_last high on four consecutive beats, in the middle and at beat 0
        push_beats(first, 0, 10, -1, 1);
        push_junk(4, 1'b1);
        push_junk(3, 1'b1);
        push_frame(first + count - 1);
        wait_delivered(4);
        expect_counts(2'b11, "consecutive framing errors");
        if (error_count_core != 11) fail($sformatf("bench sequence error: %0d framing errors, expected 11", error_count_core));
        clear_irq_status();

        // ERROR_COUNT stops at 0xFFFF, with a clear in the middle of the burst
        errors = 65535 - int'(error_count_core);
        push_junk(errors - 2000, 1'b1);
        while (source_queue.size() > 0) @(posedge core_clk);
        clear_irq_status();
        push_junk(2004, 1'b1);
        while (source_queue.size() > 0) @(posedge core_clk);
        wait_core(2);
        if (error_count_core != 16'hFFFF) fail("bench sequence error: ERROR_COUNT model not saturated");
        expect_counts(2'b10, "ERROR_COUNT saturated");
        clear_irq_status();
        push_junk(3, 1'b1);
        push_frame(first);
        wait_delivered(5);
        wait_ns(settle_ns);
        expect_reg(ERROR_COUNT_OFFSET, 32'hFFFF, "ERROR_COUNT after errors at 0xFFFF");
        expect_reg(IRQ_STATUS_OFFSET, 32'h1, "errors at 0xFFFF set no FRAMING_ERROR");
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    // Both resets fall after time zero, so that asynchronous resets see an edge
    initial begin
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        sym_valid  = 1'b0;
        sym_data   = 24'b0;
        sym_last   = 1'b0;
        dec_ready  = 1'b1;
        hsel       = 1'b0;
        haddr      = 12'b0;
        htrans     = TRANS_IDLE;
        hwrite     = 1'b0;
        hsize      = 3'd2;
        hwdata     = 32'b0;
        scan_en    = 1'b0;
        scan_mode  = 1'b1;
        scan_in    = 32'b0;
        count_value[0][0] = 0;
        count_value[1][0] = 0;
        count_time[0][0]  = 0.0;
        count_time[1][0]  = 0.0;
        busy_value[0]     = BUSY_NONE;
        busy_time[0]      = 0.0;
        for (int which = 0; which < 2; which++) begin
            count_newest[which] = 0;
            count_floor[which]  = 0;
        end
        bus_model_reset();
        void'($value$plusargs("test=%s", test_name));
        #0.5;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        last_core_assert_ns = $realtime;
        last_bus_assert_ns  = $realtime;
        #0.2;

        // Power-up: scan_mode is high while both resets fall, so that every
        // reset stage passes the fall straight on. A simulator applies an
        // asynchronous reset only on a falling edge, and a stage that starts
        // low from a random state would give none to the registers behind
        // it, some of which sit behind closed clock gates. scan_mode then
        // falls with the resets still low, and every stage holds its reset.
        scan_mode = 1'b0;
        #0.3;
        $display("test=%s: core_clk period %0.3f ns, hclk period %0.3f ns", test_name, core_period, HCLK_PERIOD);
        case (test_name)
            "workload":     test_workload();
            "stalls":       test_stalls();
            "noisy":        test_noisy();
            "frame_time":   test_frame_time();
            "config":       test_config();
            "enable_sweep": test_enable_sweep();
            "busy_handoff": test_busy_handoff();
            "registers":    test_registers();
            "ahb":          test_ahb();
            "core_reset":   test_core_reset();
            "ahb_reset":    test_ahb_reset();
            "both_resets":  test_both_resets();
            "framing":      test_framing();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
