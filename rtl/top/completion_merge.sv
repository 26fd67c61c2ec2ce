// Completions from the lanes to the completion port.
// Each lane's completions pass a column and a spine register into a two-entry queue of that lane at the west end.
// A queue head with outcome "packed" or "raw" may leave only while its lane's count of last lines taken by the
// write stream is above zero, and takes one from it; "no slot" and "disabled" wait for nothing but the earlier
// completions of their lane. One eligible head is chosen round-robin a cycle ahead and then moved into the port
// register, which adds the lane.
module completion_merge (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             port_accept,

    input  logic [7:0]       lane_cpl_valid,
    input  logic [7:0][60:0] lane_cpl_data,
    output logic [7:0]       lane_cpl_credit,

    input  logic [7:0]       last_written,

    output logic             cpl_valid,
    input  logic             cpl_ready,
    output logic [63:0]      cpl_data,

    output logic [7:0]       completion_sent
);

    logic local_reset_n;

    always_ff @(posedge clk) begin
        local_reset_n <= reset_n;
    end

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            checking <= 1'b1;
        end
    end

    logic             port_valid_q;
    logic             cpl_valid_q;
    logic [63:0]      port_q;
    logic             port_load;
    logic             port_pop;
    logic [7:0]       eligible;
    logic [7:0]       grant;
    logic [7:0]       chosen_q;
    logic             chosen_valid_q;
    logic [7:0][60:0] head;

    assign port_pop = cpl_valid_q & cpl_ready;
    assign port_load = ~port_valid_q & chosen_valid_q;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        // Column and spine registers
        logic        column_valid_q;
        logic [60:0] column_data_q;
        logic        spine_valid_q;
        logic [60:0] spine_data_q;

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                column_valid_q <= 1'b0;
                spine_valid_q <= 1'b0;
            end else begin
                column_valid_q <= lane_cpl_valid[lane];
                spine_valid_q <= column_valid_q;
            end
        end

        always_ff @(posedge clk) begin
            if (lane_cpl_valid[lane]) begin
                column_data_q <= lane_cpl_data[lane];
            end
            if (column_valid_q) begin
                spine_data_q <= column_data_q;
            end
        end

        // Queue at the west end
        logic [1:0][60:0] entry_q;
        logic             write_pointer_q;
        logic             read_pointer_q;
        logic [1:0]       count_q;
        logic             pop;

        assign pop = port_load & chosen_q[lane];
        assign head[lane] = entry_q[read_pointer_q];

        always_ff @(posedge clk) begin
            if (spine_valid_q) begin
                entry_q[write_pointer_q] <= spine_data_q;
            end
        end

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                write_pointer_q <= 1'b0;
                read_pointer_q <= 1'b0;
                count_q <= '0;
            end else begin
                write_pointer_q <= write_pointer_q ^ spine_valid_q;
                read_pointer_q <= read_pointer_q ^ pop;
                count_q <= count_q + 2'(spine_valid_q) - 2'(pop);
            end
        end

        always_ff @(posedge clk) begin
            if (checking && local_reset_n) begin
                assert (!(spine_valid_q && count_q == 2'd2));
            end
        end

        // Credit back to the lane through the spine and column
        logic credit_q;
        logic spine_credit_q;
        logic column_credit_q;

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                credit_q <= 1'b0;
                spine_credit_q <= 1'b0;
                column_credit_q <= 1'b0;
            end else begin
                credit_q <= pop;
                spine_credit_q <= credit_q;
                column_credit_q <= spine_credit_q;
            end
        end

        assign lane_cpl_credit[lane] = column_credit_q;

        // Last lines taken by the write stream and not yet matched by a completion
        logic       last_written_q;
        logic [3:0] last_count_q;
        logic       counted;

        // Bit 9 of the lane's completion is the high bit of the outcome: "no slot" and "disabled" take no count.
        assign counted = ~head[lane][9];
        assign eligible[lane] = (count_q != '0) & (~counted | (last_count_q != '0));

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                last_written_q <= 1'b0;
                last_count_q <= '0;
            end else begin
                last_written_q <= last_written[lane];
                last_count_q <= last_count_q + 4'(last_written_q) - 4'(pop & counted);
            end
        end

        always_ff @(posedge clk) begin
            if (checking && local_reset_n) begin
                assert (!(last_written_q && last_count_q == 4'hf));
            end
        end
    end

    // Choice of the next completion, held until it moves to the port. A chosen head stays eligible, because only
    // its own move pops its queue and the count of last lines only grows meanwhile.
    logic choose;

    assign choose = ~chosen_valid_q & (eligible != '0);

    round_robin #(.WIDTH(8)) u_arbiter (
        .clk    (clk),
        .reset_n(local_reset_n),
        .request(eligible),
        .advance(choose),
        .grant  (grant)
    );

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            chosen_valid_q <= 1'b0;
            chosen_q <= '0;
        end else if (choose) begin
            chosen_valid_q <= 1'b1;
            chosen_q <= grant;
        end else if (port_load) begin
            chosen_valid_q <= 1'b0;
        end
    end

    // Port register
    logic [60:0] chosen;
    logic [2:0]  chosen_lane;

    always_comb begin
        chosen = '0;
        chosen_lane = '0;
        for (int lane = 0; lane < 8; lane++) begin
            chosen = chosen | ({61{chosen_q[lane]}} & head[lane]);
            chosen_lane = chosen_lane | ({3{chosen_q[lane]}} & 3'(lane));
        end
    end

    logic port_valid_next;

    assign port_valid_next = port_load | (port_valid_q & ~port_pop);

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= port_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (port_load) begin
            port_q <= {chosen[60:8], chosen_lane, chosen[7:0]};
        end
    end

    // Port valid, cleared by the synchronized reset
    always_ff @(posedge clk) begin
        cpl_valid_q <= port_accept & port_valid_next;
    end

    assign cpl_valid = cpl_valid_q;
    assign cpl_data = port_q;

    // Completions sent, for the counters and BUSY
    logic [7:0] completion_sent_q;

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            completion_sent_q <= '0;
        end else begin
            completion_sent_q <= port_pop ? (8'd1 << port_q[10:8]) : 8'd0;
        end
    end

    assign completion_sent = completion_sent_q;

endmodule
