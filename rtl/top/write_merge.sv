// Merge of the lanes' writes onto the 512-bit write stream.
// Each column station buffers the lines of its two lanes and reports every line it takes. The centre keeps a count
// of each column's lines and grants one column a cycle, round-robin, while the two-entry output queue can take the
// line, so a line on its way is always taken. The port stage marks, for each
// lane, the lines and the last lines of pages that leave on the write-stream handshake.
module write_merge (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              test_enable,
    input  logic              port_accept,

    input  logic [7:0]        lane_wr_valid,
    input  logic [7:0]        lane_wr_last,
    input  logic [7:0][39:0]  lane_wr_addr,
    input  logic [7:0][511:0] lane_wr_data,
    output logic [7:0]        lane_wr_credit,

    output logic              wr_valid,
    input  logic              wr_ready,
    output logic [511:0]      wr_data,
    output logic [39:0]       wr_addr,

    output logic [7:0]        line_written,
    output logic [7:0]        last_written
);

    localparam int ENTRY_WIDTH = 556;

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

    // Column stations
    logic [3:0]                   grant_q;
    logic [3:0][1:0]              column_pushed;
    logic [3:0][ENTRY_WIDTH-1:0]  column_line;

    for (genvar column = 0; column < 4; column++) begin : g_column
        logic         out_lane;
        logic         out_last;
        logic [39:0]  out_addr;
        logic [511:0] out_data;
        logic [1:0]   credit;

        write_column u_station (
            .clk        (clk),
            .reset_n    (local_reset_n),
            .test_enable(test_enable),
            .lane_valid ({lane_wr_valid[column+4], lane_wr_valid[column]}),
            .lane_last  ({lane_wr_last[column+4], lane_wr_last[column]}),
            .lane_addr  ({lane_wr_addr[column+4], lane_wr_addr[column]}),
            .lane_data  ({lane_wr_data[column+4], lane_wr_data[column]}),
            .lane_credit(credit),
            .pushed     (column_pushed[column]),
            .grant      (grant_q[column]),
            .out_lane   (out_lane),
            .out_last   (out_last),
            .out_addr   (out_addr),
            .out_data   (out_data)
        );

        assign lane_wr_credit[column] = credit[0];
        assign lane_wr_credit[column+4] = credit[1];
        assign column_line[column] = {out_lane, 2'(column), out_last, out_addr, out_data};
    end

    // Centre grant
    logic [3:0] available;
    logic [3:0] grant;
    logic [3:0] grant_now;
    logic [1:0] occupancy_q;
    logic       room;
    logic       port_pop;

    // Granted lines that have not left hold at most two places, the output queue's entries. A grant is
    // made against this cycle's handshake, so the merge keeps one line a cycle with a single spare place.
    assign room = (occupancy_q != 2'd2) | port_pop;
    assign grant_now = grant & {4{room}};

    for (genvar column = 0; column < 4; column++) begin : g_count
        logic [2:0] count_q;

        assign available[column] = (count_q != '0) | (column_pushed[column] != '0);

        always_ff @(posedge clk) begin
            if (!local_reset_n) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 3'(column_pushed[column][0]) + 3'(column_pushed[column][1]) - 3'(grant_now[column]);
            end
        end
    end

    round_robin #(.WIDTH(4)) u_arbiter (
        .clk    (clk),
        .reset_n(local_reset_n),
        .request(available),
        .advance(room & (available != '0)),
        .grant  (grant)
    );

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            grant_q <= '0;
            occupancy_q <= '0;
        end else begin
            grant_q <= grant_now;
            occupancy_q <= occupancy_q + 2'(grant_now != '0) - 2'(port_pop);
        end
    end

    // Line arriving from the granted column
    logic                   arrival_valid;
    logic [ENTRY_WIDTH-1:0] arrival;

    assign arrival_valid = grant_q != '0;

    always_comb begin
        arrival = '0;
        for (int column = 0; column < 4; column++) begin
            arrival = arrival | ({ENTRY_WIDTH{grant_q[column]}} & column_line[column]);
        end
    end

    // Output queue
    // Two entries, written in turn and read in turn. The write stream's ready
    // moves only the pointers, the count and the valid register, because it
    // arrives late and a 553-bit enable behind it missed setup (top run L).
    // The grant's accounting above never lets a line arrive at a full queue.
    logic [1:0][ENTRY_WIDTH-1:0] queue_q;
    logic                        write_pointer_q;
    logic                        read_pointer_q;
    logic [1:0]                  queue_count_q;
    logic [1:0]                  queue_count_next;
    logic                        wr_valid_q;
    logic [ENTRY_WIDTH-1:0]      head;

    assign port_pop = wr_valid_q & wr_ready;
    assign queue_count_next = queue_count_q + 2'(arrival_valid) - 2'(port_pop);

    always_ff @(posedge clk) begin
        if (arrival_valid && !write_pointer_q) begin
            queue_q[0] <= arrival;
        end
        if (arrival_valid && write_pointer_q) begin
            queue_q[1] <= arrival;
        end
    end

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            write_pointer_q <= 1'b0;
            read_pointer_q <= 1'b0;
            queue_count_q <= '0;
        end else begin
            write_pointer_q <= write_pointer_q ^ arrival_valid;
            read_pointer_q <= read_pointer_q ^ port_pop;
            queue_count_q <= queue_count_next;
        end
    end

    // Port valid, cleared by the synchronized reset
    always_ff @(posedge clk) begin
        wr_valid_q <= port_accept & (queue_count_next != '0);
    end

    always_ff @(posedge clk) begin
        if (checking && local_reset_n) begin
            assert (!(arrival_valid && queue_count_q == 2'd2 && !port_pop));
        end
    end

    assign head = queue_q[read_pointer_q];
    assign wr_valid = wr_valid_q;
    assign wr_data = head[511:0];
    assign wr_addr = head[551:512];

    // Lines and last lines taken by the write stream
    logic [7:0] line_written_q;
    logic [7:0] last_written_q;
    logic [7:0] port_lane;

    assign port_lane = 8'd1 << head[555:553];

    always_ff @(posedge clk) begin
        if (!local_reset_n) begin
            line_written_q <= '0;
            last_written_q <= '0;
        end else begin
            line_written_q <= port_pop ? port_lane : 8'd0;
            last_written_q <= (port_pop & head[552]) ? port_lane : 8'd0;
        end
    end

    assign line_written = line_written_q;
    assign last_written = last_written_q;

endmodule
