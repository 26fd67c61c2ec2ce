// Line buffer. Lines from the spine wait in four entries and leave for the
// coder a beat a cycle, the four beats of a line back to back. The first line
// of a page waits until page control lets the page start. Each beat is also
// the raw window write of a normal page.
module line_buffer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         line_valid,
    input  logic [511:0] line_data,
    output logic         line_credit,

    output logic         start_request,
    input  logic         start_go,
    input  logic         start_normal,
    input  logic         start_parity,
    input  logic [1:0]   start_buffer,
    output logic         page_end,
    output logic         page_end_normal,

    output logic         beat_valid,
    output logic         beat_normal,
    output logic [127:0] beat_data,
    output logic [1:0]   beat_index,
    output logic [5:0]   beat_line,
    output logic         beat_first_line,
    output logic         beat_last_line,
    output logic         beat_parity,
    output logic [1:0]   beat_buffer,

    output logic         holding
);

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // Line pins
    logic         line_valid_q;
    logic [511:0] line_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid_q <= 1'b0;
        end else begin
            line_valid_q <= line_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (line_valid) begin
            line_data_q <= line_data;
        end
    end

    // Entries
    logic [511:0] entry [4];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   count;

    always_ff @(posedge clk) begin
        if (line_valid_q) begin
            entry[write_pointer] <= line_data_q;
        end
    end

    // Beat issue
    logic       in_line;
    logic [1:0] beat;
    logic [5:0] line;
    logic       page_normal;
    logic       page_parity;
    logic [1:0] page_buffer;
    logic       line_start;
    logic       page_start;
    logic       issue;
    logic       line_done;
    logic       normal;
    logic       parity;
    logic [1:0] buffer;

    assign start_request = !in_line && count != 3'd0 && line == 6'd0;
    assign line_start = !in_line && count != 3'd0 && (line != 6'd0 || start_go);
    assign issue = in_line || line_start;
    assign line_done = issue && beat == 2'd3;
    assign page_start = line_start && line == 6'd0;
    assign normal = page_start ? start_normal : page_normal;
    assign parity = page_start ? start_parity : page_parity;
    assign buffer = page_start ? start_buffer : page_buffer;
    assign holding = line_valid_q || count != 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_line <= 1'b0;
            beat <= 2'd0;
            line <= 6'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            line_credit <= 1'b0;
            page_end <= 1'b0;
        end else begin
            if (issue) begin
                in_line <= !line_done;
                beat <= beat + 2'd1;
            end
            if (line_done) begin
                line <= line + 6'd1;
                read_pointer <= read_pointer + 2'd1;
            end
            if (line_valid_q) begin
                write_pointer <= write_pointer + 2'd1;
            end
            count <= count + 3'(line_valid_q) - 3'(line_done);
            line_credit <= line_done;
            page_end <= line_done && line == 6'd63;
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(line_valid_q && count == 3'd4 && !line_done));
        end
    end

    always_ff @(posedge clk) begin
        if (page_start) begin
            page_normal <= start_normal;
            page_parity <= start_parity;
            page_buffer <= start_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (line_done && line == 6'd63) begin
            page_end_normal <= page_normal;
        end
    end

    // Beat register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_normal <= 1'b0;
        end else begin
            beat_valid <= issue;
            beat_normal <= issue && normal;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            beat_data <= entry[read_pointer][128*beat +: 128];
            beat_index <= beat;
            beat_line <= line;
            beat_first_line <= line == 6'd0;
            beat_last_line <= line == 6'd63;
            beat_parity <= parity;
            beat_buffer <= buffer;
        end
    end

endmodule
