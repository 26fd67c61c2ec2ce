// Write station of one column, with two lines of buffering for each of its two lanes.
// Each lane's lines wait in a two-entry queue in arrival order. The line to leave next is chosen round-robin between
// the two queues and held on the outputs by a registered select, so a grant from the centre only has to pop it.
module write_column (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              test_enable,

    input  logic [1:0]        lane_valid,
    input  logic [1:0]        lane_last,
    input  logic [1:0][39:0]  lane_addr,
    input  logic [1:0][511:0] lane_data,
    output logic [1:0]        lane_credit,

    output logic [1:0]        pushed,
    input  logic              grant,
    output logic              out_lane,
    output logic              out_last,
    output logic [39:0]       out_addr,
    output logic [511:0]      out_data
);

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            checking <= 1'b1;
        end
    end

    localparam int LINE_WIDTH = 553;
    localparam int GATED_BITS = 32;
    localparam int GATED_PARTS = (LINE_WIDTH + GATED_BITS - 1) / GATED_BITS;

    logic [1:0]                     nonempty_next;
    logic [1:0]                     read_pointer_next;
    logic [1:0][1:0][LINE_WIDTH-1:0] entry;
    logic                           chosen_q;
    logic                           last_chosen_q;
    logic [3:0]                     select_q;
    logic [1:0]                     pushed_q;
    logic [1:0]                     credit_q;

    // Two-entry queue of each lane
    for (genvar position = 0; position < 2; position++) begin : g_lane
        logic                       write_pointer_q;
        logic                       read_pointer_q;
        logic [1:0]                 count_q;
        logic [1:0]                 count_next;
        logic                       push;
        logic                       pop;

        assign push = lane_valid[position];
        assign pop = grant & (chosen_q == 1'(position));
        assign count_next = count_q + 2'(push) - 2'(pop);
        assign nonempty_next[position] = count_next != '0;
        assign read_pointer_next[position] = read_pointer_q ^ pop;

        logic [LINE_WIDTH-1:0] line_in;

        assign line_in = {lane_last[position], lane_addr[position], lane_data[position]};

        // Each entry is clocked only when a line is written into it, because
        // synthesis leaves an enable that comes from a lane pin as a multiplexer,
        // and the entries would then take a clock edge in every idle cycle. A gate
        // serves at most 32 bits. With one gate for a whole entry, the deep trees
        // behind the gates held the top's registers well after the lanes'.
        for (genvar slot = 0; slot < 2; slot++) begin : g_entry
            logic [LINE_WIDTH-1:0] line_q;

            for (genvar part = 0; part < GATED_PARTS; part++) begin : g_part
                localparam int LOW = part * GATED_BITS;
                localparam int WIDTH = (LINE_WIDTH - LOW < GATED_BITS) ? LINE_WIDTH - LOW : GATED_BITS;

                logic             part_clk;
                logic [WIDTH-1:0] bits_q;

                clock_gate u_gate (
                    .clk        (clk),
                    .enable     (push && write_pointer_q == 1'(slot)),
                    .test_enable(test_enable),
                    .gated_clk  (part_clk)
                );

                always_ff @(posedge part_clk) begin
                    bits_q <= line_in[LOW +: WIDTH];
                end

                assign line_q[LOW +: WIDTH] = bits_q;
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                write_pointer_q <= 1'b0;
                read_pointer_q <= 1'b0;
                count_q <= '0;
            end else begin
                write_pointer_q <= write_pointer_q ^ push;
                read_pointer_q <= read_pointer_next[position];
                count_q <= count_next;
            end
        end

        // The lane sends only with a write credit, so a full queue never sees a push.
        always_ff @(posedge clk) begin
            if (checking && reset_n) begin
                assert (!(push && count_q == 2'd2));
            end
        end

        assign entry[position] = {g_entry[1].line_q, g_entry[0].line_q};
    end

    // Next line to leave
    logic last_chosen_next;
    logic chosen_next;

    assign last_chosen_next = grant ? chosen_q : last_chosen_q;
    assign chosen_next = (nonempty_next == 2'b11) ? ~last_chosen_next : nonempty_next[1];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            chosen_q <= 1'b0;
            last_chosen_q <= 1'b1;
            select_q <= '0;
        end else begin
            chosen_q <= chosen_next;
            last_chosen_q <= last_chosen_next;
            select_q <= (nonempty_next == '0) ? 4'd0 : (4'd1 << {chosen_next, read_pointer_next[chosen_next]});
        end
    end

    logic [LINE_WIDTH-1:0] out_line;

    always_comb begin
        out_line = '0;
        for (int index = 0; index < 4; index++) begin
            out_line = out_line | ({LINE_WIDTH{select_q[index]}} & entry[index / 2][index % 2]);
        end
    end

    always_ff @(posedge clk) begin
        if (checking && reset_n) begin
            assert (!(grant && select_q == '0));
        end
    end

    assign out_lane = chosen_q;
    assign out_last = out_line[552];
    assign out_addr = out_line[551:512];
    assign out_data = out_line[511:0];

    // Reports to the centre and credits to the lanes
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pushed_q <= '0;
            credit_q <= '0;
        end else begin
            pushed_q <= lane_valid;
            credit_q <= grant ? (2'd1 << chosen_q) : 2'd0;
        end
    end

    assign pushed = pushed_q;
    assign lane_credit = credit_q;

endmodule
