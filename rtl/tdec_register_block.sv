// ===========================================================================
// tdec_register_block.sv : AHB-Lite registers and clock-domain crossings
// ===========================================================================

module tdec_register_block (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_reset_n,
    input  logic        scan_mode,

    output logic        cfg_enable_next,
    output logic [2:0]  cfg_iterations,
    output logic [2:0]  cfg_metric_shift,
    input  logic [15:0] stat_frame_count,
    input  logic [15:0] stat_error_count,
    input  logic        stat_busy
);

    // =======================================================================
    // Register map
    // =======================================================================

    localparam logic [2:0]  ADDRESS_ID          = 3'd0;
    localparam logic [2:0]  ADDRESS_CTRL        = 3'd1;
    localparam logic [2:0]  ADDRESS_STATUS      = 3'd2;
    localparam logic [2:0]  ADDRESS_FRAME_COUNT = 3'd3;
    localparam logic [2:0]  ADDRESS_ERROR_COUNT = 3'd4;
    localparam logic [2:0]  ADDRESS_IRQ_STATUS  = 3'd5;
    localparam logic [2:0]  ADDRESS_IRQ_ENABLE  = 3'd6;

    localparam logic [31:0] BLOCK_ID            = 32'h7DEC_0001;
    localparam logic [2:0]  ITERATIONS_RESET    = 3'd5;
    localparam logic [2:0]  METRIC_SHIFT_RESET  = 3'd4;

    // =======================================================================
    // Reset copies and link resets
    // =======================================================================

    logic core_held_n;
    logic send_link_rst_n;
    logic receive_link_rst_n;
    logic link_core_rst_n;

    tdec_reset_sync u_core_reset_hclk (
        .clk       (hclk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_held_n)
    );

    // Both ends of a crossing are held idle while either domain is in reset.
    // A link reset asserts at once only for the reset of the registers that
    // load from it, and on a clock edge for the other one.
    tdec_link_reset u_send_link_hclk (
        .clk          (hclk),
        .local_rst_n  (hresetn),
        .remote_rst_n (core_rst_n),
        .scan_mode    (scan_mode),
        .rst_n_out    (send_link_rst_n)
    );

    // The status copy belongs to hresetn and CORE_RESET to core_rst_n, so
    // this link asserts on a clock edge for both
    tdec_link_reset u_receive_link_hclk (
        .clk          (hclk),
        .local_rst_n  (1'b1),
        .remote_rst_n (hresetn & core_rst_n),
        .scan_mode    (scan_mode),
        .rst_n_out    (receive_link_rst_n)
    );

    tdec_link_reset u_link_core (
        .clk          (core_clk),
        .local_rst_n  (core_rst_n),
        .remote_rst_n (hresetn),
        .scan_mode    (scan_mode),
        .rst_n_out    (link_core_rst_n)
    );

    // =======================================================================
    // AHB-Lite address phase
    // =======================================================================

    logic       transfer;
    logic       mapped;
    logic       legal;
    logic       read_active;
    logic       write_active;
    logic [2:0] data_address;
    logic       error_first;
    logic       error_second;

    assign transfer = hsel & hready & htrans[1];
    assign mapped   = (haddr[11:5] == 7'd0) & (haddr[4:2] != 3'd7);
    assign legal    = mapped & (haddr[1:0] == 2'd0) & (hsize == 3'b010);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            read_active  <= 1'b0;
            write_active <= 1'b0;
            data_address <= 3'd0;
        end else if (hready) begin
            read_active  <= transfer & legal & ~hwrite;
            write_active <= transfer & legal & hwrite;
            data_address <= haddr[4:2];
        end
    end

    // Two-cycle ERROR response
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            error_first  <= 1'b0;
            error_second <= 1'b0;
        end else begin
            error_first  <= transfer & ~legal;
            error_second <= error_first;
        end
    end

    assign hreadyout = ~error_first;
    assign hresp     = error_first | error_second;

    // =======================================================================
    // Writable registers
    // =======================================================================

    logic       ctrl_enable;
    logic [2:0] ctrl_iterations;
    logic [2:0] ctrl_metric_shift;
    logic [1:0] irq_enable;
    logic       write_ctrl;
    logic       write_irq_status;
    logic       write_irq_enable;

    assign write_ctrl       = write_active & (data_address == ADDRESS_CTRL);
    assign write_irq_status = write_active & (data_address == ADDRESS_IRQ_STATUS);
    assign write_irq_enable = write_active & (data_address == ADDRESS_IRQ_ENABLE);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ctrl_enable       <= 1'b0;
            ctrl_iterations   <= ITERATIONS_RESET;
            ctrl_metric_shift <= METRIC_SHIFT_RESET;
        end else if (write_ctrl) begin
            ctrl_enable       <= hwdata[0];
            ctrl_iterations   <= hwdata[10:8];
            ctrl_metric_shift <= hwdata[18:16];
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_enable <= 2'b00;
        end else if (write_irq_enable) begin
            irq_enable <= hwdata[1:0];
        end
    end

    // =======================================================================
    // Control into the core
    // =======================================================================

    logic [6:0] ctrl_value;
    logic [6:0] cfg_value;
    logic [6:0] cfg_next_value;

    assign ctrl_value = {ctrl_metric_shift, ctrl_iterations, ctrl_enable};

    tdec_value_crossing #(
        .WIDTH       (7),
        .RESET_VALUE ({METRIC_SHIFT_RESET, ITERATIONS_RESET, 1'b0})
    ) u_control_crossing (
        .send_clk            (hclk),
        .send_link_rst_n     (send_link_rst_n),
        .send_value          (ctrl_value),
        .receive_clk         (core_clk),
        .receive_link_rst_n  (link_core_rst_n),
        .receive_value_rst_n (core_reset_n),
        .receive_value       (cfg_value),
        .receive_next_value  (cfg_next_value),
        .receive_staged      (),
        .receive_commit      ()
    );

    assign cfg_enable_next  = cfg_next_value[0];
    assign cfg_iterations   = cfg_value[3:1];
    assign cfg_metric_shift = cfg_value[6:4];

    // =======================================================================
    // Counts and busy from the core
    // =======================================================================

    logic [32:0] status_value;
    logic [32:0] status_staged;
    logic        status_commit;
    logic [15:0] frame_count;
    logic [15:0] error_count;
    logic        busy;
    logic        core_reset_seen;

    // The counters in the core belong to hresetn, so the received copy is
    // cleared with the register block and keeps its value through a core
    // reset. A count raised just before a core reset still crosses.
    tdec_value_crossing #(
        .WIDTH (33)
    ) u_status_crossing (
        .send_clk            (core_clk),
        .send_link_rst_n     (link_core_rst_n),
        .send_value          ({stat_busy, stat_error_count, stat_frame_count}),
        .receive_clk         (hclk),
        .receive_link_rst_n  (receive_link_rst_n),
        .receive_value_rst_n (hresetn),
        .receive_value       (status_value),
        .receive_next_value  (),
        .receive_staged      (status_staged),
        .receive_commit      (status_commit)
    );

    assign frame_count = status_value[15:0];
    assign error_count = status_value[31:16];
    assign busy        = status_value[32] & ~core_reset_seen;

    // Core reset flag, cleared by the first counts after the release
    always_ff @(posedge hclk or negedge core_held_n) begin
        if (!core_held_n) begin
            core_reset_seen <= 1'b1;
        end else if (status_commit) begin
            core_reset_seen <= 1'b0;
        end
    end

    // =======================================================================
    // Interrupt causes
    // =======================================================================

    logic [1:0] irq_status;
    logic [1:0] irq_set;
    logic [1:0] irq_clear;

    // A resent value equal to the one held sets nothing
    assign irq_set[0]   = status_commit & (status_staged[15:0] != frame_count);
    assign irq_set[1]   = status_commit & (status_staged[31:16] != error_count);
    assign irq_clear    = write_irq_status ? hwdata[1:0] : 2'b00;

    // A set in the same cycle as a clear wins
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status <= 2'b00;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    // =======================================================================
    // Read data
    // =======================================================================

    logic [31:0] read_word;

    always_comb begin
        case (data_address)
            ADDRESS_ID:          read_word = BLOCK_ID;
            ADDRESS_CTRL:        read_word = {13'd0, ctrl_metric_shift, 5'd0, ctrl_iterations, 7'd0, ctrl_enable};
            ADDRESS_STATUS:      read_word = {30'd0, busy, core_reset_seen};
            ADDRESS_FRAME_COUNT: read_word = {16'd0, frame_count};
            ADDRESS_ERROR_COUNT: read_word = {16'd0, error_count};
            ADDRESS_IRQ_STATUS:  read_word = {30'd0, irq_status};
            ADDRESS_IRQ_ENABLE:  read_word = {30'd0, irq_enable};
            default:             read_word = 32'd0;
        endcase
    end

    assign hrdata = read_active ? read_word : 32'd0;

endmodule
