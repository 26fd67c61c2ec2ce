// Sticky error events of the core, sent to the register bank as one toggle a bit.
// Events are collected and flip their toggles together once every 32 cycles, so each level lasts more than three
// periods of the 100 MHz bank clock and two events on one bit never cancel. The toggles are cleared by the bank's
// own reset, not by the core's, so a core reset alone sends no false event.
module error_toggles (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        bank_reset_n,

    input  logic [23:0] events,
    output logic [23:0] toggles
);

    logic local_reset_n;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    logic bank_reset_seen_n;

    synchronizer #(.WIDTH(1)) u_bank_reset_sync (
        .clk(clk),
        .d  (bank_reset_n),
        .q  (bank_reset_seen_n)
    );

    // Collect events between slots
    logic [23:0] event_q;
    logic [23:0] pending_q;
    logic [4:0]  slot_q;
    logic [23:0] flip;

    assign flip = (slot_q == '0) ? pending_q : 24'd0;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            event_q <= '0;
            pending_q <= '0;
            slot_q <= '0;
        end else begin
            event_q <= events;
            pending_q <= (pending_q & ~flip) | event_q;
            slot_q <= slot_q + 5'd1;
        end
    end

    // Toggles
    logic [23:0] toggle_q;

    always_ff @(posedge clk) begin
        if (!bank_reset_seen_n) begin
            toggle_q <= '0;
        end else begin
            toggle_q <= toggle_q ^ flip;
        end
    end

    assign toggles = toggle_q;

endmodule
