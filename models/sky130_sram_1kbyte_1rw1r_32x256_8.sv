// ===========================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv : simulation model of the macro
// ===========================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] mem [0:255];
    logic [7:0]  read_address_0;
    logic [7:0]  read_address_1;
    logic        read_0;
    logic        read_1;

    // Inputs are taken at the rising edge
    always_ff @(posedge clk0) begin
        read_0 <= !csb0 && web0;
        read_address_0 <= addr0;
        if (!csb0 && !web0) begin
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
                if (wmask0[byte_index]) begin
                    mem[addr0][8*byte_index +: 8] <= din0[8*byte_index +: 8];
                end
            end
        end
    end

    always_ff @(posedge clk1) begin
        read_1 <= !csb1;
        read_address_1 <= addr1;
    end

    // Read data leaves after the falling edge, as the macro's does
    always_ff @(negedge clk0) begin
        if (read_0) begin
            dout0 <= mem[read_address_0];
        end
    end

    always_ff @(negedge clk1) begin
        if (read_1) begin
            dout1 <= mem[read_address_1];
        end
    end

endmodule
