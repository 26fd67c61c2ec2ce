// Intake of 512-bit lines and their registered broadcast to the lanes.
// The port feeds a two-entry skid buffer. Its head leaves for its lane when the lane is owed lines and holds a
// line credit, and is dropped at once when the lane is owed none. A line then passes the centre register and the
// register of its lane's column, which drives the line pins of both lanes in that column (lanes c and c + 4).
module line_fanout (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              port_accept,

    input  logic              in_valid,
    output logic              in_ready,
    input  logic [511:0]      in_data,
    input  logic [2:0]        in_lane,

    input  logic              command_accepted,
    input  logic [2:0]        command_lane,

    output logic [7:0]        line_valid,
    output logic [3:0][511:0] line_data,
    input  logic [7:0]        line_credit,

    output logic              line_accepted,
    output logic [7:0]        line_dropped,
    output logic [7:0]        line_pending
);

    localparam int OWED_WIDTH = 12;
    localparam logic [OWED_WIDTH-1:0] PAGE_LINES = OWED_WIDTH'(64);
    localparam logic [2:0] LINE_CREDITS = 3'd4;

    logic local_reset_n;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    // Intake skid buffer
    logic         head_valid;
    logic         head_ready;
    logic [2:0]   head_lane;
    logic [511:0] head_data;
    logic         spare_valid;
    logic [2:0]   spare_lane;

    skid_buffer #(.WIDTH(512)) u_skid (
        .clk        (clk),
        .reset_n    (local_reset_n),
        .accept     (port_accept),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_lane    (in_lane),
        .in_data    (in_data),
        .out_valid  (head_valid),
        .out_ready  (head_ready),
        .out_lane   (head_lane),
        .out_data   (head_data),
        .spare_valid(spare_valid),
        .spare_lane (spare_lane)
    );

    // Send or drop the head line
    logic [7:0] owed;
    logic [7:0] credited;
    logic       head_owed;
    logic       head_credited;
    logic       send;
    logic       drop;

    assign head_owed = owed[head_lane];
    assign head_credited = credited[head_lane];
    assign send = head_valid & head_owed & head_credited;
    assign drop = head_valid & ~head_owed;
    assign head_ready = ~head_owed | head_credited;

    // Owed lines and line credits of each lane
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic [OWED_WIDTH-1:0] owed_q;
        logic                  owed_nonzero_q;
        logic [2:0]            credit_q;
        logic                  credit_nonzero_q;
        logic                  credit_return_q;
        logic                  sent;
        logic                  commanded;
        logic [OWED_WIDTH-1:0] owed_kept;
        logic [OWED_WIDTH-1:0] owed_taken;
        logic [2:0]            credit_kept;
        logic [2:0]            credit_taken;

        // Both outcomes are summed ahead of the late send decision, which only selects one.
        assign sent = send & (head_lane == 3'(lane));
        assign commanded = command_accepted & (command_lane == 3'(lane));
        assign owed_kept = owed_q + (commanded ? PAGE_LINES : '0);
        assign owed_taken = owed_kept - OWED_WIDTH'(1);
        assign credit_kept = credit_q + 3'(credit_return_q);
        assign credit_taken = credit_kept - 3'd1;

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                credit_return_q <= 1'b0;
            end else begin
                credit_return_q <= line_credit[lane];
            end
        end

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                owed_q <= '0;
                owed_nonzero_q <= 1'b0;
                credit_q <= LINE_CREDITS;
                credit_nonzero_q <= 1'b1;
            end else begin
                owed_q <= sent ? owed_taken : owed_kept;
                owed_nonzero_q <= sent ? (owed_taken != '0) : (owed_kept != '0);
                credit_q <= sent ? credit_taken : credit_kept;
                credit_nonzero_q <= sent ? (credit_taken != '0) : (credit_kept != '0);
            end
        end

        assign owed[lane] = owed_nonzero_q;
        assign credited[lane] = credit_nonzero_q;
    end

    // Centre register
    logic         centre_valid_q;
    logic [2:0]   centre_lane_q;
    logic [511:0] centre_data_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            centre_valid_q <= 1'b0;
        end else begin
            centre_valid_q <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            centre_lane_q <= head_lane;
            centre_data_q <= head_data;
        end
    end

    // Column registers
    logic [7:0] line_valid_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            line_valid_q <= '0;
        end else begin
            line_valid_q <= centre_valid_q ? (8'd1 << centre_lane_q) : 8'd0;
        end
    end

    for (genvar column = 0; column < 4; column++) begin : g_column
        logic [511:0] data_q;

        always_ff @(posedge clk) begin
            if (centre_valid_q & (centre_lane_q[1:0] == 2'(column))) begin
                data_q <= centre_data_q;
            end
        end

        assign line_data[column] = data_q;
    end

    assign line_valid = line_valid_q;

    // Events
    logic       line_accepted_q;
    logic [7:0] line_dropped_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            line_accepted_q <= 1'b0;
            line_dropped_q <= '0;
        end else begin
            line_accepted_q <= in_valid & in_ready;
            line_dropped_q <= drop ? (8'd1 << head_lane) : 8'd0;
        end
    end

    assign line_accepted = line_accepted_q;
    assign line_dropped = line_dropped_q;

    // Lines on their way to each lane, for its wake
    always_comb begin
        line_pending = '0;
        if (in_valid) begin
            line_pending[in_lane] = 1'b1;
        end
        if (head_valid) begin
            line_pending[head_lane] = 1'b1;
        end
        if (spare_valid) begin
            line_pending[spare_lane] = 1'b1;
        end
        if (centre_valid_q) begin
            line_pending[centre_lane_q] = 1'b1;
        end
    end

endmodule
