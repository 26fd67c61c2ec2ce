// Freed slots from the port to the free lists of their lanes.
// A skid buffer takes the port. Its head leaves when the lane named in its lane field holds a free credit, and
// passes a route, a spine and a column register on its way to the lane's free pins.
module free_router (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             port_accept,

    input  logic             free_valid,
    output logic             free_ready,
    input  logic [31:0]      free_data,

    output logic [7:0]       lane_free_valid,
    output logic [3:0][28:0] lane_free_slot,
    input  logic [7:0]       lane_free_credit,

    output logic [7:0]       free_pending
);

    localparam logic [1:0] FREE_CREDITS = 2'd2;

    logic local_reset_n;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    // Freed-slot skid buffer
    logic        head_valid;
    logic        head_ready;
    logic [2:0]  head_lane;
    logic [28:0] head_slot;
    logic        spare_valid;
    logic [2:0]  spare_lane;

    skid_buffer #(.WIDTH(29)) u_skid (
        .clk        (clk),
        .reset_n    (local_reset_n),
        .accept     (port_accept),
        .in_valid   (free_valid),
        .in_ready   (free_ready),
        .in_lane    (free_data[2:0]),
        .in_data    (free_data[31:3]),
        .out_valid  (head_valid),
        .out_ready  (head_ready),
        .out_lane   (head_lane),
        .out_data   (head_slot),
        .spare_valid(spare_valid),
        .spare_lane (spare_lane)
    );

    // Free credits of each lane
    logic [7:0] credited;
    logic [7:0] spine_credit_q;
    logic       send;

    assign send = head_valid & credited[head_lane];
    assign head_ready = credited[head_lane];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic [1:0] credit_q;
        logic       sent;

        assign sent = send & (head_lane == 3'(lane));

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                credit_q <= FREE_CREDITS;
            end else begin
                credit_q <= credit_q + 2'(spine_credit_q[lane]) - 2'(sent);
            end
        end

        assign credited[lane] = credit_q != '0;
    end

    // Route, spine and column registers
    logic [7:0]  route_valid_q;
    logic [28:0] route_slot_q;
    logic [7:0]  spine_valid_q;
    logic [28:0] spine_slot_q;
    logic [7:0]  column_valid_q;
    logic [7:0]  column_credit_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            route_valid_q <= '0;
            spine_valid_q <= '0;
            column_valid_q <= '0;
            column_credit_q <= '0;
            spine_credit_q <= '0;
        end else begin
            route_valid_q <= send ? (8'd1 << head_lane) : 8'd0;
            spine_valid_q <= route_valid_q;
            column_valid_q <= spine_valid_q;
            column_credit_q <= lane_free_credit;
            spine_credit_q <= column_credit_q;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            route_slot_q <= head_slot;
        end
        if (route_valid_q != '0) begin
            spine_slot_q <= route_slot_q;
        end
    end

    for (genvar column = 0; column < 4; column++) begin : g_column
        logic [28:0] slot_q;

        always_ff @(posedge clk) begin
            if (spine_valid_q[column] | spine_valid_q[column+4]) begin
                slot_q <= spine_slot_q;
            end
        end

        assign lane_free_slot[column] = slot_q;
    end

    assign lane_free_valid = column_valid_q;

    // Frees on their way to each lane, for its wake
    logic [7:0] pending_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            pending_q <= '0;
        end else begin
            pending_q <= (free_valid ? (8'd1 << free_data[2:0]) : 8'd0)
                       | (head_valid ? (8'd1 << head_lane) : 8'd0)
                       | (spare_valid ? (8'd1 << spare_lane) : 8'd0)
                       | route_valid_q;
        end
    end

    assign free_pending = pending_q;

endmodule
