// Bit packer. A one-line holding stage keeps the coded beats until the line's
// mode is known, then each beat is turned into a chunk of the chosen form and
// merged at the running bit offset of a 384-bit accumulator. The word that a
// merge completes leaves at once into a write register, one a cycle. At the
// end of a page the fill is rounded up to a word, so the next page starts on
// its own word 8; the last word of the ending page may leave together with
// the first word of the next, because the two go to different buffers. Lines
// that start after the page has passed the raw threshold are not appended,
// which bounds the backlog.
module bit_packer #(
    parameter int DICTIONARY_DEPTH = 16,
    localparam int INDEX_BITS = $clog2(DICTIONARY_DEPTH)
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    coded_valid,
    input  logic [127:0]            coded_words,
    input  logic [11:0]             coded_types,
    input  logic [4*INDEX_BITS-1:0] coded_entries,
    input  logic [7:0]              coded_bits,
    input  logic [1:0]              coded_beat,
    input  logic                    coded_first_line,
    input  logic                    coded_last_line,
    input  logic                    coded_parity,
    input  logic [1:0]              line_mode,
    input  logic [15:0]             page_bits,

    input  logic                    suppress_valid,
    input  logic                    suppress_parity,

    input  logic                    grant_ready,
    input  logic [1:0]              grant_buffer,
    output logic                    grant_take,

    output logic                    lower_write_valid,
    output logic [1:0]              lower_write_buffer,
    output logic [7:0]              lower_write_address,
    output logic [127:0]            lower_write_data,
    output logic                    upper_write_valid,
    output logic [1:0]              upper_write_buffer,
    output logic [7:0]              upper_write_address,
    output logic [127:0]            upper_write_data,

    output logic                    page_done,
    output logic                    page_done_parity
);

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    localparam int HOLD_BITS = 128 + 12 + 4 * INDEX_BITS + 8 + 2 + 3;

    localparam logic [2:0] CODE_FULL = 3'd1;
    localparam logic [2:0] CODE_UPPER24 = 3'd2;
    localparam logic [2:0] CODE_UPPER16 = 3'd3;
    localparam logic [2:0] CODE_LITERAL = 3'd4;

    localparam logic [1:0] MODE_DICTIONARY = 2'd0;
    localparam logic [1:0] MODE_DELTA = 2'd1;

    localparam logic [5:0] LENGTH_ZERO = 6'd2;
    localparam logic [5:0] LENGTH_FULL = 6'(2 + INDEX_BITS);
    localparam logic [5:0] LENGTH_UPPER24 = 6'(11 + INDEX_BITS);
    localparam logic [5:0] LENGTH_UPPER16 = 6'(19 + INDEX_BITS);
    localparam logic [5:0] LENGTH_LITERAL = 6'd34;

    // A page whose lines so far exceed 3,456 bytes of stream is stored raw
    localparam logic [15:0] RAW_THRESHOLD = 16'd27648;

    // Holding stage: with the coder's output register, one line deep
    logic [2:0]           hold_valid;
    logic [HOLD_BITS-1:0] hold [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 3'b000;
        end else begin
            hold_valid <= {hold_valid[1:0], coded_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (coded_valid) begin
            hold[0] <= {coded_parity, coded_last_line, coded_first_line, coded_beat, coded_bits,
                        coded_entries, coded_types, coded_words};
        end
        for (int s = 1; s < 3; s++) begin
            if (hold_valid[s-1]) begin
                hold[s] <= hold[s-1];
            end
        end
    end

    logic                    beat_valid;
    logic [31:0]             word [4];
    logic [2:0]              code_type [4];
    logic [INDEX_BITS-1:0]   code_entry [4];
    logic [7:0]              dictionary_bits;
    logic [1:0]              beat;
    logic                    first_line;
    logic                    last_line;
    logic                    parity;

    assign beat_valid = hold_valid[2];
    assign {parity, last_line, first_line, beat, dictionary_bits} = hold[2][HOLD_BITS-1 -: 13];

    for (genvar j = 0; j < 4; j++) begin : g_fields
        assign word[j] = hold[2][32*j +: 32];
        assign code_type[j] = hold[2][128 + 3*j +: 3];
        assign code_entry[j] = hold[2][140 + INDEX_BITS*j +: INDEX_BITS];
    end

    logic beat_first;
    logic page_start;
    logic page_end;

    assign beat_first = (beat == 2'd0);
    assign page_start = beat_valid && first_line && beat_first;
    assign page_end = beat_valid && last_line && beat == 2'd3;

    // Line drop decided at the line's first beat
    logic line_dropped;
    logic dropped;

    assign dropped = beat_first ? (!first_line && page_bits > RAW_THRESHOLD) : line_dropped;

    always_ff @(posedge clk) begin
        if (beat_valid && beat_first) begin
            line_dropped <= dropped;
        end
    end

    // Dictionary codes
    logic [33:0] code [4];
    logic [5:0]  code_length [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            case (code_type[j])
                CODE_FULL: begin
                    code[j] = 34'({code_entry[j], 2'b01});
                    code_length[j] = LENGTH_FULL;
                end
                CODE_UPPER24: begin
                    code[j] = 34'({word[j][7:0], code_entry[j], 3'b011});
                    code_length[j] = LENGTH_UPPER24;
                end
                CODE_UPPER16: begin
                    code[j] = 34'({word[j][15:0], code_entry[j], 3'b111});
                    code_length[j] = LENGTH_UPPER16;
                end
                CODE_LITERAL: begin
                    code[j] = {word[j], 2'b10};
                    code_length[j] = LENGTH_LITERAL;
                end
                default: begin
                    code[j] = '0;
                    code_length[j] = LENGTH_ZERO;
                end
            endcase
        end
    end

    // Pairs of codes, then the beat
    function automatic logic [67:0] join_pair(input logic [33:0] first, input logic [33:0] second,
                                              input logic [5:0] first_length);
        logic [67:0] joined;
        joined = 68'(first);
        case (first_length)
            LENGTH_FULL: joined = joined | (68'(second) << LENGTH_FULL);
            LENGTH_UPPER24: joined = joined | (68'(second) << LENGTH_UPPER24);
            LENGTH_UPPER16: joined = joined | (68'(second) << LENGTH_UPPER16);
            LENGTH_LITERAL: joined = joined | (68'(second) << LENGTH_LITERAL);
            default: joined = joined | (68'(second) << LENGTH_ZERO);
        endcase
        return joined;
    endfunction

    logic [67:0]  pair_low;
    logic [67:0]  pair_high;
    logic [6:0]   pair_low_length;
    logic [135:0] dictionary_chunk;

    assign pair_low = join_pair(code[0], code[1], code_length[0]);
    assign pair_high = join_pair(code[2], code[3], code_length[2]);
    assign pair_low_length = 7'(code_length[0]) + 7'(code_length[1]);
    assign dictionary_chunk = 136'(pair_low) | (136'(pair_high) << pair_low_length);

    // Base-plus-delta fields
    // The deltas' low bytes need only the low byte of the base
    logic [7:0]  delta_base;
    logic [7:0]  base;
    logic [31:0] deltas;

    assign base = beat_first ? word[0][7:0] : delta_base;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            deltas[8*j +: 8] = word[j][7:0] - base;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid && beat_first) begin
            delta_base <= word[0][7:0];
        end
    end

    // Chunk of the chosen form
    logic [139:0] chunk;
    logic [7:0]   chunk_length;

    always_comb begin
        if (!beat_valid || dropped) begin
            chunk = '0;
            chunk_length = 8'd0;
        end else if (line_mode == MODE_DICTIONARY) begin
            if (beat_first) begin
                chunk = {2'b00, dictionary_chunk, 2'b00};
                chunk_length = dictionary_bits + 8'd2;
            end else begin
                chunk = {4'b0000, dictionary_chunk};
                chunk_length = dictionary_bits;
            end
        end else if (line_mode == MODE_DELTA) begin
            if (beat_first) begin
                chunk = 140'({deltas, word[0], 2'b01});
                chunk_length = 8'd66;
            end else begin
                chunk = 140'(deltas);
                chunk_length = 8'd32;
            end
        end else begin
            if (beat_first) begin
                chunk = {10'b0, word[3], word[2], word[1], word[0], 2'b10};
                chunk_length = 8'd130;
            end else begin
                chunk = {12'b0, word[3], word[2], word[1], word[0]};
                chunk_length = 8'd128;
            end
        end
    end

    // Running offset. The fill counts the bits held in the accumulator once
    // the chunks before this one are merged and the finished words have left.
    // A word is finished by the chunk that completes it and leaves in the same
    // merge, so the accumulator only holds the backlog.
    logic [8:0] fill;
    logic [1:0] tail_words;
    logic [9:0] merged_fill;
    logic [9:0] rounded_fill;
    logic [1:0] pop_count;
    logic [9:0] fill_after;
    logic [1:0] tail_next;

    always_comb begin
        merged_fill = 10'(fill) + 10'(chunk_length);
        rounded_fill = (merged_fill[6:0] == 7'd0) ? merged_fill : {merged_fill[9:7] + 3'd1, 7'd0};
        pop_count = 2'd0;
        if (merged_fill >= 10'd128) begin
            pop_count = 2'd1;
        end
        if (merged_fill >= 10'd256 && tail_words == 2'd1) begin
            pop_count = 2'd2;
        end
        fill_after = (page_end ? rounded_fill : merged_fill) - {1'b0, pop_count, 7'b0};
        if (page_end) begin
            tail_next = fill_after[8:7];
        end else begin
            tail_next = tail_words - 2'((pop_count != 2'd0) && (tail_words != 2'd0));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill <= '0;
            tail_words <= '0;
        end else begin
            fill <= fill_after[8:0];
            tail_words <= tail_next;
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (fill_after < 10'd384);
            assert (merged_fill <= 10'd512);
            assert (!(page_end && tail_words != 2'd0));
        end
    end

    // Merge stage registers
    logic         merge_valid;
    logic [139:0] merge_chunk;
    logic [8:0]   merge_position;
    logic [1:0]   merge_pops;
    logic         merge_lower_tail;
    logic         merge_lower_last;
    logic         merge_empty_done;
    logic         merge_end;
    logic         merge_start;
    logic         merge_parity;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_pops <= 2'd0;
            merge_empty_done <= 1'b0;
            merge_end <= 1'b0;
            merge_start <= 1'b0;
        end else begin
            merge_valid <= beat_valid && !dropped;
            merge_pops <= pop_count;
            merge_empty_done <= page_end && fill_after == 10'd0 && pop_count == 2'd0;
            merge_end <= page_end;
            merge_start <= page_start;
        end
    end

    always_ff @(posedge clk) begin
        merge_lower_tail <= tail_words != 2'd0;
        merge_lower_last <= (tail_words == 2'd1) || (page_end && fill_after == 10'd0);
        merge_parity <= parity;
        if (beat_valid) begin
            merge_chunk <= chunk;
            merge_position <= fill;
        end
    end

    // Accumulator
    logic [383:0] accumulator;
    logic [511:0] merged;

    assign merged = {128'b0, accumulator} | (merge_valid ? (512'(merge_chunk) << merge_position) : 512'b0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else if (merge_valid || merge_pops != 2'd0) begin
            case (merge_pops)
                2'd1: accumulator <= merged[511:128];
                2'd2: accumulator <= {128'b0, merged[511:256]};
                default: accumulator <= merged[383:0];
            endcase
        end
    end

    // Pages being written: the current one, and the tail of the one before
    logic       current_buffer_valid;
    logic [1:0] current_buffer;
    logic [8:0] current_address;
    logic       current_parity;
    logic       current_suppress;
    logic [1:0] tail_buffer;
    logic [8:0] tail_address;
    logic       tail_parity;
    logic       tail_suppress;

    logic       current_stopped;
    logic       tail_stopped;
    logic       lower_pop;
    logic       lower_current;
    logic       upper_pop;
    logic       current_writes;
    logic [1:0] current_target;
    logic [8:0] current_after;

    // A page's writes stop as soon as its buffer is released
    assign current_stopped = current_suppress || (suppress_valid && suppress_parity == current_parity);
    assign tail_stopped = tail_suppress || (suppress_valid && suppress_parity == tail_parity);
    assign lower_pop = merge_pops != 2'd0;
    assign lower_current = lower_pop && !merge_lower_tail;
    assign upper_pop = merge_pops == 2'd2;
    assign current_writes = (lower_current || upper_pop) && !current_stopped;
    assign grant_take = current_writes && !current_buffer_valid;
    assign current_target = current_buffer_valid ? current_buffer : grant_buffer;
    assign current_after = current_address + 9'(lower_current) + 9'(upper_pop);

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(grant_take && !grant_ready));
        end
    end

    // Write registers; writes also stop at the end of the buffer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lower_write_valid <= 1'b0;
            upper_write_valid <= 1'b0;
        end else begin
            if (merge_lower_tail) begin
                lower_write_valid <= lower_pop && !tail_stopped && !tail_address[8];
            end else begin
                lower_write_valid <= lower_pop && !current_stopped && !current_address[8];
            end
            upper_write_valid <= upper_pop && !current_stopped && !current_address[8];
        end
    end

    always_ff @(posedge clk) begin
        if (lower_pop) begin
            lower_write_data <= merged[127:0];
            lower_write_buffer <= merge_lower_tail ? tail_buffer : current_target;
            lower_write_address <= merge_lower_tail ? tail_address[7:0] : current_address[7:0];
        end
        if (upper_pop) begin
            upper_write_data <= merged[255:128];
            upper_write_buffer <= current_target;
            upper_write_address <= current_address[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_buffer_valid <= 1'b0;
            current_address <= 9'd8;
            current_parity <= 1'b0;
            current_suppress <= 1'b0;
            tail_address <= 9'd8;
            tail_parity <= 1'b1;
            tail_suppress <= 1'b0;
        end else begin
            if (merge_end) begin
                current_buffer_valid <= 1'b0;
                current_address <= 9'd8;
                current_parity <= !current_parity;
                current_suppress <= suppress_valid && suppress_parity != current_parity;
                tail_address <= current_after;
                tail_parity <= current_parity;
                tail_suppress <= current_stopped;
            end else begin
                if (grant_take) begin
                    current_buffer_valid <= 1'b1;
                end
                current_address <= current_after;
                current_suppress <= current_stopped;
                if (lower_pop && merge_lower_tail) begin
                    tail_address <= tail_address + 9'd1;
                end
                tail_suppress <= tail_stopped;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (grant_take) begin
            current_buffer <= grant_buffer;
        end
        if (merge_end) begin
            tail_buffer <= current_target;
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n && merge_start) begin
            assert (merge_parity == current_parity);
        end
    end

    // The page's last word is being written, or it had none left to write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            page_done <= 1'b0;
        end else begin
            page_done <= (lower_pop && merge_lower_last) || merge_empty_done;
        end
    end

    always_ff @(posedge clk) begin
        page_done_parity <= merge_lower_tail ? tail_parity : current_parity;
    end

endmodule
