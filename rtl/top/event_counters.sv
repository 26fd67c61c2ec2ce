// Event counters of the core and their read handshake with the register bank.
// A read arrives as a toggle of the bank's request, with the counter's index held beside it. The core samples that
// counter into a held answer and toggles its own answer back. In reset it answers at once with the error flag set.
module event_counters (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        line_accepted,
    input  logic        command_accepted,
    input  logic [7:0]  line_written,
    input  logic [7:0]  completion_sent,

    input  logic        request,
    input  logic [4:0]  select,
    output logic        answer,
    output logic [31:0] answer_data,
    output logic        answer_error,

    output logic        core_in_reset
);

    localparam int COUNTERS = 18;

    logic local_reset_n;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    // Event inputs
    logic [COUNTERS-1:0] event_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            event_q <= '0;
        end else begin
            event_q <= {command_accepted, line_accepted, line_written, completion_sent};
        end
    end

    // Counters in register order: PAGES_DONE, LINES_WRITTEN, LINES_IN, COMMANDS
    logic [COUNTERS-1:0][31:0] count_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            count_q <= '0;
        end else begin
            for (int index = 0; index < COUNTERS; index++) begin
                count_q[index] <= count_q[index] + 32'(event_q[index]);
            end
        end
    end

    // Read handshake
    logic        request_seen;
    logic        answer_q;
    logic [31:0] answer_data_q;
    logic        answer_error_q;
    logic [31:0] selected;

    synchronizer #(.WIDTH(1)) u_request_sync (
        .clk(clk),
        .d  (request),
        .q  (request_seen)
    );

    assign selected = (select < 5'(COUNTERS)) ? count_q[select] : 32'd0;

    always_ff @(posedge clk) begin
        answer_q <= request_seen;
    end

    // The answer takes the reset input, a cycle ahead of the local copy, to keep the counters' reset fanout off
    // this path.
    always_ff @(posedge clk) begin
        if (request_seen ^ answer_q) begin
            answer_data_q <= reset_n ? selected : 32'd0;
            answer_error_q <= ~reset_n;
        end
    end

    assign answer = answer_q;
    assign answer_data = answer_data_q;
    assign answer_error = answer_error_q;

    // Reset status for LANE_STATUS
    logic core_in_reset_q;

    always_ff @(posedge clk) begin
        core_in_reset_q <= ~reset_n;
    end

    assign core_in_reset = core_in_reset_q;

endmodule
