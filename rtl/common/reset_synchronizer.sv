// Active-low reset input brought into one clock domain as a registered synchronous reset
module reset_synchronizer (
    input  logic clk,
    input  logic reset_n_raw,
    output logic reset_n
);

    logic reset_n_seen;
    logic reset_n_q;

    synchronizer #(.WIDTH(1)) u_sync (
        .clk(clk),
        .d  (reset_n_raw),
        .q  (reset_n_seen)
    );

    always_ff @(posedge clk) begin
        reset_n_q <= reset_n_seen;
    end

    assign reset_n = reset_n_q;

endmodule
