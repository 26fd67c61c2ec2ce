// Round-robin arbiter that moves its priority past each granted request
module round_robin #(
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] priority_q;
    logic [WIDTH-1:0] preferred;
    logic [WIDTH-1:0] preferred_first;
    logic [WIDTH-1:0] request_first;

    // Lowest request at or above the priority position, else the lowest of all
    assign preferred = request & priority_q;
    assign preferred_first = preferred & (~preferred + WIDTH'(1));
    assign request_first = request & (~request + WIDTH'(1));
    assign grant = (preferred != '0) ? preferred_first : request_first;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            priority_q <= '1;
        end else if (advance) begin
            priority_q <= ~((grant << 1) - WIDTH'(1));
        end
    end

endmodule
