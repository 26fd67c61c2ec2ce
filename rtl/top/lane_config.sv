// Reset, enable, base and status registers of one lane, placed by its pins.
// The lane's enable bit arrives through a synchronizer. Its base is held data and is captured only on the rising
// edge of the synchronized enable while the lane reports itself disabled, so the copy that the lane uses stays
// fixed until the lane has been disabled and enabled again.
module lane_config (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        enable_request,
    input  logic [30:0] base_request,

    input  logic        lane_enabled,
    input  logic        lane_busy,
    input  logic        pages_outstanding,
    input  logic        lane_free_overflow,
    input  logic        lane_free_disabled,

    output logic        lane_rst_n,
    output logic        lane_enable,
    output logic [30:0] lane_base,

    output logic        enabled_status,
    output logic        busy_status,
    output logic        free_overflow,
    output logic        free_disabled
);

    // The lane's own reset register, which also resets this module
    logic lane_reset_n_q;

    always_ff @(posedge clk) begin
        lane_reset_n_q <= reset_n;
    end

    assign lane_rst_n = lane_reset_n_q;

    // Enable and base capture
    logic        enable_seen;
    logic        enable_q;
    logic [30:0] base_q;
    logic        capture;

    synchronizer #(.WIDTH(1)) u_enable_sync (
        .clk(clk),
        .d  (enable_request),
        .q  (enable_seen)
    );

    assign capture = enable_seen & ~enable_q & ~lane_enabled;

    always_ff @(posedge clk) begin
        if (!lane_reset_n_q) begin
            enable_q <= 1'b0;
            base_q <= '0;
        end else begin
            enable_q <= enable_seen;
            if (capture) begin
                base_q <= base_request;
            end
        end
    end

    assign lane_enable = enable_q;
    assign lane_base = base_q;

    // Status and events toward the register bank
    logic enabled_q;
    logic busy_q;
    logic free_overflow_q;
    logic free_disabled_q;

    always_ff @(posedge clk) begin
        if (!lane_reset_n_q) begin
            enabled_q <= 1'b0;
            busy_q <= 1'b0;
            free_overflow_q <= 1'b0;
            free_disabled_q <= 1'b0;
        end else begin
            enabled_q <= lane_enabled;
            busy_q <= lane_busy | pages_outstanding;
            free_overflow_q <= lane_free_overflow;
            free_disabled_q <= lane_free_disabled;
        end
    end

    assign enabled_status = enabled_q;
    assign busy_status = busy_q;
    assign free_overflow = free_overflow_q;
    assign free_disabled = free_disabled_q;

endmodule
