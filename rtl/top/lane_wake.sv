// Wake of each lane, raised while a line, command or free is on its way to it
module lane_wake (
    input  logic       clk,
    input  logic       reset_n,
    input  logic [7:0] line_pending,
    input  logic [7:0] command_pending,
    input  logic [7:0] free_pending,
    output logic [7:0] wake
);

    logic local_reset_n;
    logic [7:0] wake_q;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            wake_q <= '0;
        end else begin
            wake_q <= line_pending | command_pending | free_pending;
        end
    end

    assign wake = wake_q;

endmodule
