// Demotion commands from the port to the lanes.
// A skid buffer takes the port and moves each command into a four-entry queue of its lane. A queue sends its head
// whenever its lane holds a command credit, through a dispatch, a spine and a column register. The module also
// counts each lane's pages from command to completion, which keeps the lane's BUSY status up.
module command_queue (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            port_accept,

    input  logic            cmd_valid,
    output logic            cmd_ready,
    input  logic [7:0]      cmd_tag,
    input  logic [2:0]      cmd_lane,

    output logic [7:0]      lane_cmd_valid,
    output logic [7:0][7:0] lane_cmd_tag,
    input  logic [7:0]      lane_cmd_credit,

    input  logic [7:0]      completion_sent,

    output logic            command_accepted,
    output logic [2:0]      command_lane,
    output logic [7:0]      pages_outstanding,
    output logic [7:0]      command_pending
);

    localparam logic [1:0] COMMAND_CREDITS = 2'd2;

    logic local_reset_n;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    // Command skid buffer
    logic       head_valid;
    logic       head_ready;
    logic [2:0] head_lane;
    logic [7:0] head_tag;
    logic       spare_valid;
    logic [2:0] spare_lane;

    skid_buffer #(.WIDTH(8)) u_skid (
        .clk        (clk),
        .reset_n    (local_reset_n),
        .accept     (port_accept),
        .in_valid   (cmd_valid),
        .in_ready   (cmd_ready),
        .in_lane    (cmd_lane),
        .in_data    (cmd_tag),
        .out_valid  (head_valid),
        .out_ready  (head_ready),
        .out_lane   (head_lane),
        .out_data   (head_tag),
        .spare_valid(spare_valid),
        .spare_lane (spare_lane)
    );

    // Accepted commands
    logic       command_accepted_q;
    logic [2:0] command_lane_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            command_accepted_q <= 1'b0;
        end else begin
            command_accepted_q <= cmd_valid & cmd_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_valid & cmd_ready) begin
            command_lane_q <= cmd_lane;
        end
    end

    assign command_accepted = command_accepted_q;
    assign command_lane = command_lane_q;

    // Queue, credits and pipeline of each lane
    logic [7:0] queue_full;

    assign head_ready = ~queue_full[head_lane];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic [3:0][7:0] entry_q;
        logic [1:0]      write_pointer_q;
        logic [1:0]      read_pointer_q;
        logic [2:0]      count_q;
        logic [1:0]      credit_q;
        logic            push;
        logic            dispatch;

        assign queue_full[lane] = count_q[2];
        assign push = head_valid & (head_lane == 3'(lane)) & ~count_q[2];
        assign dispatch = (count_q != '0) & (credit_q != '0);

        always_ff @(posedge clk) begin
            if (push) begin
                entry_q[write_pointer_q] <= head_tag;
            end
        end

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                write_pointer_q <= '0;
                read_pointer_q <= '0;
                count_q <= '0;
            end else begin
                write_pointer_q <= write_pointer_q + 2'(push);
                read_pointer_q <= read_pointer_q + 2'(dispatch);
                count_q <= count_q + 3'(push) - 3'(dispatch);
            end
        end

        // Dispatch, spine and column registers
        logic       dispatch_valid_q;
        logic [7:0] dispatch_tag_q;
        logic       spine_valid_q;
        logic [7:0] spine_tag_q;
        logic       column_valid_q;
        logic [7:0] column_tag_q;
        logic       column_credit_q;
        logic       spine_credit_q;

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                dispatch_valid_q <= 1'b0;
                spine_valid_q <= 1'b0;
                column_valid_q <= 1'b0;
                column_credit_q <= 1'b0;
                spine_credit_q <= 1'b0;
            end else begin
                dispatch_valid_q <= dispatch;
                spine_valid_q <= dispatch_valid_q;
                column_valid_q <= spine_valid_q;
                column_credit_q <= lane_cmd_credit[lane];
                spine_credit_q <= column_credit_q;
            end
        end

        always_ff @(posedge clk) begin
            if (dispatch) begin
                dispatch_tag_q <= entry_q[read_pointer_q];
            end
            if (dispatch_valid_q) begin
                spine_tag_q <= dispatch_tag_q;
            end
            if (spine_valid_q) begin
                column_tag_q <= spine_tag_q;
            end
        end

        assign lane_cmd_valid[lane] = column_valid_q;
        assign lane_cmd_tag[lane] = column_tag_q;

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                credit_q <= COMMAND_CREDITS;
            end else begin
                credit_q <= credit_q + 2'(spine_credit_q) - 2'(dispatch);
            end
        end

        // Pages from command to completion
        logic [5:0] outstanding_q;
        logic [5:0] outstanding_next;
        logic       outstanding_nonzero_q;
        logic       accepted;

        assign accepted = command_accepted_q & (command_lane_q == 3'(lane));
        assign outstanding_next = outstanding_q + 6'(accepted) - 6'(completion_sent[lane]);

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                outstanding_q <= '0;
                outstanding_nonzero_q <= 1'b0;
            end else begin
                outstanding_q <= outstanding_next;
                outstanding_nonzero_q <= outstanding_next != '0;
            end
        end

        assign pages_outstanding[lane] = outstanding_nonzero_q;

        // Commands on their way to the lane, for its wake
        logic pending_q;

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                pending_q <= 1'b0;
            end else begin
                pending_q <= (cmd_valid & (cmd_lane == 3'(lane)))
                           | (head_valid & (head_lane == 3'(lane)))
                           | (spare_valid & (spare_lane == 3'(lane)))
                           | (count_q != '0)
                           | dispatch_valid_q;
            end
        end

        assign command_pending[lane] = pending_q;
    end

endmodule
