// Two-entry skid buffer for a port, with its ready taken from a register
module skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             accept,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [2:0]       in_lane,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [2:0]       out_lane,
    output logic [WIDTH-1:0] out_data,

    output logic             spare_valid,
    output logic [2:0]       spare_lane
);

    logic             main_valid_q;
    logic [2:0]       main_lane_q;
    logic [WIDTH-1:0] main_data_q;
    logic             spare_valid_q;
    logic [2:0]       spare_lane_q;
    logic [WIDTH-1:0] spare_data_q;
    logic             ready_q;

    logic in_fire;
    logic main_free;
    logic spare_fill;
    logic spare_valid_next;

    assign in_fire = in_valid & ready_q;
    assign main_free = ~main_valid_q | out_ready;
    assign spare_fill = in_fire & ~main_free;
    assign spare_valid_next = spare_valid_q ? ~main_free : spare_fill;

    // Head entry
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            main_valid_q <= 1'b0;
        end else if (main_free) begin
            main_valid_q <= spare_valid_q | in_fire;
        end
    end

    always_ff @(posedge clk) begin
        if (main_free & spare_valid_q) begin
            main_lane_q <= spare_lane_q;
            main_data_q <= spare_data_q;
        end else if (main_free & in_fire) begin
            main_lane_q <= in_lane;
            main_data_q <= in_data;
        end
    end

    // Spare entry
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            spare_valid_q <= 1'b0;
        end else begin
            spare_valid_q <= spare_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (spare_fill) begin
            spare_lane_q <= in_lane;
            spare_data_q <= in_data;
        end
    end

    // The ready flop has no reset of its own: accept holds it low through reset.
    always_ff @(posedge clk) begin
        ready_q <= accept & ~spare_valid_next;
    end

    assign in_ready = ready_q;
    assign out_valid = main_valid_q;
    assign out_lane = main_lane_q;
    assign out_data = main_data_q;
    assign spare_valid = spare_valid_q;
    assign spare_lane = spare_lane_q;

endmodule
