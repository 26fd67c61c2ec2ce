// Always-on stage on the ungated clock and the lane's root clock gate. The
// gate opens a cycle after its enable register sees a reason: reset, wake,
// a change of enable, or work in the lane.
module lane_clock_control (
    input  logic clk,
    input  logic rst_n,
    input  logic wake,
    input  logic enable,
    input  logic enabled,
    input  logic active,
    input  logic scan_en,
    output logic gated_clk,
    output logic lane_rst_n,
    output logic enable_q
);

    logic reset_hold;
    logic wake_q;
    logic gate_open;

    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
        reset_hold <= lane_rst_n;
        wake_q <= wake;
        enable_q <= enable;
    end

    // The reset terms keep the gate open through a reset and one cycle
    // after, so that the gated flops see the reset even in an idle lane.
    always_ff @(posedge clk) begin
        gate_open <= !lane_rst_n || !reset_hold || wake_q || (enable_q != enabled) || active;
    end

    clock_gate u_root_gate (
        .clk        (clk),
        .enable     (gate_open),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

endmodule
