// ===========================================================================
// tdec_value_crossing.sv : handshake crossing of one value
// ===========================================================================

module tdec_value_crossing #(
    parameter int                WIDTH       = 1,
    parameter logic [WIDTH-1:0]  RESET_VALUE = '0
) (
    input  logic             send_clk,
    input  logic             send_link_rst_n,
    input  logic [WIDTH-1:0] send_value,

    input  logic             receive_clk,
    input  logic             receive_link_rst_n,
    input  logic             receive_value_rst_n,
    output logic [WIDTH-1:0] receive_value,
    output logic [WIDTH-1:0] receive_next_value,
    output logic [WIDTH-1:0] receive_staged,
    output logic             receive_commit
);

    // =======================================================================
    // Sending side
    // =======================================================================

    logic             request;
    logic [WIDTH-1:0] send_data;
    logic             acknowledge;
    logic             acknowledge_synced;

    tdec_sync u_acknowledge_sync (
        .clk   (send_clk),
        .rst_n (send_link_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    // Next value once the last one is acknowledged
    // send_data changes only while request equals the acknowledge, so it is
    // stable from each request toggle until the receiver has captured it.
    always_ff @(posedge send_clk or negedge send_link_rst_n) begin
        if (!send_link_rst_n) begin
            request   <= 1'b0;
            send_data <= '0;
        end else if (request == acknowledge_synced) begin
            request   <= ~request;
            send_data <= send_value;
        end
    end

    // =======================================================================
    // Receiving side
    // =======================================================================

    logic request_synced;
    logic capture;

    tdec_sync u_request_sync (
        .clk   (receive_clk),
        .rst_n (receive_link_rst_n),
        .d     (request),
        .q     (request_synced)
    );

    assign capture = request_synced != acknowledge;

    // Staging capture
    // A reset of the sender can corrupt send_data at a capture. It asserts
    // the receiving link reset just after the second receive_clk edge that
    // follows such a capture at the latest, so the staged value is committed
    // at the third edge, and a corrupted one is dropped before it is used.
    logic [2:0] commit_delay;

    always_ff @(posedge receive_clk or negedge receive_link_rst_n) begin
        if (!receive_link_rst_n) begin
            acknowledge    <= 1'b0;
            receive_staged <= '0;
            commit_delay   <= '0;
        end else begin
            commit_delay <= {commit_delay[1:0], capture};
            if (capture) begin
                acknowledge    <= ~acknowledge;
                receive_staged <= send_data;
            end
        end
    end

    // The link reset also gates the commit as data, so that the drop is a
    // timed path and does not rest on the clear arc of commit_delay
    assign receive_commit = commit_delay[2] & receive_link_rst_n;

    // Committed value
    always_ff @(posedge receive_clk or negedge receive_value_rst_n) begin
        if (!receive_value_rst_n) begin
            receive_value <= RESET_VALUE;
        end else if (receive_commit) begin
            receive_value <= receive_staged;
        end
    end

    // Value held after the next edge
    assign receive_next_value = receive_commit ? receive_staged : receive_value;

endmodule
