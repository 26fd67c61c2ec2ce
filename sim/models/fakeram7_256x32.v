// Simulation model of the 256x32 memory macro. A write replaces the word.
// Read data are valid for the one cycle after a read and unknown otherwise,
// so that a use at the wrong time shows up as X. An unknown enable, write
// enable or address on an access makes the whole array unknown.
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [31:0] mem [0:255];
    integer i;

    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {32{1'bx}};
        end else if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
            for (i = 0; i < 256; i = i + 1) begin
                mem[i] <= {32{1'bx}};
            end
            rd_out <= {32{1'bx}};
        end else if (we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {32{1'bx}};
        end else begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
