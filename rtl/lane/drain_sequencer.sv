// Drain sequencer. Finished pages queue here in page order. For a packed or
// raw page it reads the image or the raw window one word a cycle, builds each
// 64-byte line from four words and sends it with its address, the last line
// marked; a line is only started on its fourth read once a write credit is in
// hand. The completion of the oldest page leaves after its last line, or at
// once for "no slot" and "disabled", and reads of the next page run on
// without a gap.
module drain_sequencer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         push_valid,
    input  logic [7:0]   push_tag,
    input  logic [1:0]   push_outcome,
    input  logic [2:0]   push_class,
    input  logic [30:0]  push_slot,
    input  logic [6:0]   push_lines,
    input  logic [1:0]   push_buffer,
    input  logic [8:0]   push_words,

    output logic         read_valid,
    output logic [1:0]   read_buffer,
    output logic [7:0]   read_address,
    input  logic [127:0] read_data,
    output logic         release_valid,
    output logic [1:0]   release_buffer,

    output logic         wr_valid,
    output logic         wr_last,
    output logic [39:0]  wr_addr,
    output logic [511:0] wr_data,
    input  logic         wr_credit,
    output logic         cpl_valid,
    output logic [60:0]  cpl_data,
    input  logic         cpl_credit,

    output logic         completion_sent,
    output logic         completion_normal,
    output logic         busy
);

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    localparam logic [1:0] OUTCOME_PACKED = 2'd0;
    localparam logic [1:0] OUTCOME_RAW = 2'd1;
    localparam logic [1:0] OUTCOME_DISABLED = 2'd3;

    // Credit pins
    logic wr_credit_q;
    logic cpl_credit_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_credit_q <= 1'b0;
            cpl_credit_q <= 1'b0;
        end else begin
            wr_credit_q <= wr_credit;
            cpl_credit_q <= cpl_credit;
        end
    end

    // Page queue
    logic [7:0]  queue_tag [4];
    logic [1:0]  queue_outcome [4];
    logic [2:0]  queue_class [4];
    logic [30:0] queue_slot [4];
    logic [6:0]  queue_lines [4];
    logic [1:0]  queue_buffer [4];
    logic [8:0]  queue_words [4];
    logic [1:0]  queue_tail;
    logic [1:0]  queue_head;
    logic [1:0]  queue_next;
    logic [2:0]  queue_count;
    logic [2:0]  queue_unread;

    always_ff @(posedge clk) begin
        if (push_valid) begin
            queue_tag[queue_tail] <= push_tag;
            queue_outcome[queue_tail] <= push_outcome;
            queue_class[queue_tail] <= push_class;
            queue_slot[queue_tail] <= push_slot;
            queue_lines[queue_tail] <= push_lines;
            queue_buffer[queue_tail] <= push_buffer;
            queue_words[queue_tail] <= push_words;
        end
    end

    // Read side
    logic        reading;
    logic [7:0]  word;
    logic [7:0]  last_word;
    logic [8:0]  image_words;
    logic [1:0]  buffer;
    logic [33:0] line_unit;
    logic [1:0]  credits;
    logic        credit_ready;
    logic        start;
    logic        issue;
    logic [7:0]  issue_word;
    logic        issue_last;
    logic        reserve;
    logic        next_drains;

    assign next_drains = queue_outcome[queue_next] == OUTCOME_PACKED || queue_outcome[queue_next] == OUTCOME_RAW;
    assign start = !reading && queue_unread != 3'd0 && next_drains;
    assign issue_word = reading ? word : 8'd0;
    assign credit_ready = credits != 2'd0 || wr_credit_q;
    assign issue = (reading || start) && (issue_word[1:0] != 2'd3 || credit_ready);
    assign reserve = issue && issue_word[1:0] == 2'd3;
    assign issue_last = issue && reading && word == last_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            word <= 8'd0;
        end else if (start) begin
            reading <= 1'b1;
            word <= 8'(issue);
        end else if (issue) begin
            reading <= !issue_last;
            word <= word + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            last_word <= 8'({queue_lines[queue_next] - 7'd1, 2'b11});
            image_words <= queue_words[queue_next];
            buffer <= queue_buffer[queue_next];
            line_unit <= {queue_slot[queue_next], 3'b000};
        end else if (reserve) begin
            line_unit <= line_unit + 34'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 2'd2;
        end else begin
            credits <= credits + 2'(wr_credit_q) - 2'(reserve);
        end
    end

    // Read request, then the word's place on the next cycle
    logic        read_last;
    logic        read_zero;
    logic        read_line_last;
    logic [33:0] read_line_unit;
    logic        data_valid;
    logic [1:0]  data_beat;
    logic        data_zero;
    logic        data_line_last;
    logic [33:0] data_line_unit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_last <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= issue;
            read_last <= issue_last;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_buffer <= start ? queue_buffer[queue_next] : buffer;
            read_address <= issue_word;
            read_zero <= start ? 1'b0 : (9'(word) >= image_words);
            read_line_last <= reading && word == last_word;
            read_line_unit <= line_unit;
        end
        if (read_valid) begin
            data_beat <= read_address[1:0];
            data_zero <= read_zero;
            data_line_last <= read_line_last;
            data_line_unit <= read_line_unit;
        end
    end

    assign release_valid = read_valid && read_last;
    assign release_buffer = read_buffer;

    // Line assembly in the output register itself. The spine samples
    // wr_data only with wr_valid, and the next line's first word lands a
    // cycle after that.
    logic [127:0] data_word;

    assign data_word = data_zero ? 128'd0 : read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_last <= 1'b0;
        end else begin
            wr_valid <= data_valid && data_beat == 2'd3;
            wr_last <= data_valid && data_beat == 2'd3 && data_line_last;
        end
    end

    // Line assembly, one register a beat
    logic [3:0][127:0] line_words;

    for (genvar b = 0; b < 4; b++) begin : g_beat
        always_ff @(posedge clk) begin
            if (data_valid && data_beat == 2'(b)) begin
                line_words[b] <= data_word;
            end
        end
    end

    assign wr_data = line_words;

    always_ff @(posedge clk) begin
        if (data_valid && data_beat == 2'd3) begin
            wr_addr <= {data_line_unit, 6'd0};
        end
    end

    // Completions in page order
    logic [2:0] pages_written;
    logic [1:0] cpl_credits;
    logic       head_drains;
    logic       head_done;
    logic       complete;

    assign head_drains = queue_outcome[queue_head] == OUTCOME_PACKED || queue_outcome[queue_head] == OUTCOME_RAW;
    assign head_done = head_drains ? (pages_written != 3'd0)
                                   : (queue_next == queue_head && queue_unread != 3'd0 && !reading);
    assign complete = queue_count != 3'd0 && head_done && (cpl_credits != 2'd0 || cpl_credit_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pages_written <= 3'd0;
            cpl_credits <= 2'd2;
        end else begin
            pages_written <= pages_written + 3'(wr_last) - 3'(complete && head_drains);
            cpl_credits <= cpl_credits + 2'(cpl_credit_q) - 2'(complete);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
            completion_sent <= 1'b0;
        end else begin
            cpl_valid <= complete;
            completion_sent <= complete;
        end
    end

    always_ff @(posedge clk) begin
        if (complete) begin
            completion_normal <= queue_outcome[queue_head] != OUTCOME_DISABLED;
            cpl_data[7:0] <= queue_tag[queue_head];
            cpl_data[9:8] <= queue_outcome[queue_head];
            cpl_data[12:10] <= queue_class[queue_head];
            cpl_data[52:13] <= head_drains ? {queue_slot[queue_head], 9'd0} : 40'd0;
            cpl_data[60:53] <= head_drains ? 8'(queue_lines[queue_head]) : 8'd0;
        end
    end

    // Queue pointers
    logic page_read;

    assign page_read = issue_last || (complete && !head_drains);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_tail <= 2'd0;
            queue_head <= 2'd0;
            queue_next <= 2'd0;
            queue_count <= 3'd0;
            queue_unread <= 3'd0;
        end else begin
            queue_tail <= queue_tail + 2'(push_valid);
            queue_head <= queue_head + 2'(complete);
            queue_next <= queue_next + 2'(page_read);
            queue_count <= queue_count + 3'(push_valid) - 3'(complete);
            queue_unread <= queue_unread + 3'(push_valid) - 3'(page_read);
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(push_valid && queue_count == 3'd4 && !complete));
        end
    end

    assign busy = queue_count != 3'd0 || reading || read_valid || data_valid || wr_valid
                  || credits != 2'd2 || cpl_credits != 2'd2 || cpl_valid;

endmodule
