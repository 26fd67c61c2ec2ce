// Word coder. Each cycle it codes one beat of four words against the page's
// dictionary, word by word in page order, and tests the line for
// base-plus-delta. The compares of a beat are made one cycle early, against
// the entries that the dictionary will hold when the beat reaches the decision
// stage (its own entries and the words of the beat ahead). The decision stage
// then only picks registered match bits by the pushes of the beat ahead,
// resolves the four push decisions in order and shifts the dictionary, so the
// dictionary loop closes in one cycle. Entry numbers, code types and the
// line's mode and size follow in the stage behind it.
module word_coder #(
    parameter int DICTIONARY_DEPTH = 16,
    localparam int INDEX_BITS = $clog2(DICTIONARY_DEPTH)
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    beat_valid,
    input  logic [127:0]            beat_data,
    input  logic [1:0]              beat_index,
    input  logic                    beat_first_line,
    input  logic                    beat_last_line,
    input  logic                    beat_parity,

    output logic                    coded_valid,
    output logic [127:0]            coded_words,
    output logic [11:0]             coded_types,
    output logic [4*INDEX_BITS-1:0] coded_entries,
    output logic [7:0]              coded_bits,
    output logic [1:0]              coded_beat,
    output logic                    coded_first_line,
    output logic                    coded_last_line,
    output logic                    coded_parity,

    output logic                    line_valid,
    output logic [1:0]              line_mode,
    output logic [9:0]              line_size,
    output logic                    line_first,
    output logic                    line_last
);

    localparam int DEPTH = DICTIONARY_DEPTH;

    localparam logic [2:0] CODE_ZERO = 3'd0;
    localparam logic [2:0] CODE_FULL = 3'd1;
    localparam logic [2:0] CODE_UPPER24 = 3'd2;
    localparam logic [2:0] CODE_UPPER16 = 3'd3;
    localparam logic [2:0] CODE_LITERAL = 3'd4;

    localparam logic [1:0] MODE_DICTIONARY = 2'd0;
    localparam logic [1:0] MODE_DELTA = 2'd1;
    localparam logic [1:0] MODE_RAW = 2'd2;

    localparam logic [5:0] LENGTH_ZERO = 6'd2;
    localparam logic [5:0] LENGTH_FULL = 6'(2 + INDEX_BITS);
    localparam logic [5:0] LENGTH_UPPER24 = 6'(11 + INDEX_BITS);
    localparam logic [5:0] LENGTH_UPPER16 = 6'(19 + INDEX_BITS);
    localparam logic [5:0] LENGTH_LITERAL = 6'd34;

    // Stage A words
    logic [31:0] a_word [4];
    for (genvar j = 0; j < 4; j++) begin : g_a_word
        assign a_word[j] = beat_data[32*j +: 32];
    end

    // Dictionary as seen by the beat in stage C
    logic [31:0]      dict_word [DEPTH];
    logic [DEPTH-1:0] dict_valid;

    // Stage B registers
    logic             b_valid;
    logic [31:0]      b_word [4];
    logic [1:0]       b_beat;
    logic             b_first_line;
    logic             b_last_line;
    logic             b_parity;
    logic [3:0]       b_nonzero;
    logic [DEPTH-1:0] b_dict_full [4];
    logic [7:0]       b_hit_full [4];
    logic [DEPTH-1:0] b_dict_upper24 [4];
    logic [DEPTH-1:0] b_dict_upper16 [4];
    logic [3:0]       b_ahead_full [4];
    logic [3:0]       b_ahead_upper24 [4];
    logic [3:0]       b_ahead_upper16 [4];
    logic [3:0]       b_own_full [4];
    logic [3:0]       b_own_upper24 [4];
    logic [3:0]       b_own_upper16 [4];

    // Stage C registers
    logic             c_valid;
    logic [31:0]      c_word [4];
    logic [1:0]       c_beat;
    logic             c_first_line;
    logic             c_last_line;
    logic             c_parity;
    logic [3:0]       c_nonzero;
    logic [3:0]       c_push;
    logic             c_delta_ok;
    logic [DEPTH-1:0] c_seen_full [4];
    logic [DEPTH-1:0] c_seen_upper24 [4];
    logic [DEPTH-1:0] c_seen_upper16 [4];
    logic [3:0]       c_own_full [4];
    logic [3:0]       c_own_upper24 [4];
    logic [3:0]       c_own_upper16 [4];

    // Shift selects, decoded from the pushes of the beat in stage C and
    // registered with them to keep the decode out of the dictionary loop
    logic [4:0] c_shift_by;
    logic [3:0] c_word_to_entry [4];
    logic [4:0] shift_by;
    logic [3:0] word_to_entry [DEPTH];

    assign shift_by = c_shift_by;

    for (genvar m = 0; m < DEPTH; m++) begin : g_word_to_entry
        if (m < 4) begin : g_head
            assign word_to_entry[m] = c_word_to_entry[m];
        end else begin : g_rest
            assign word_to_entry[m] = 4'b0000;
        end
    end

    // Dictionary seen by the beat in stage B
    logic             b_page_start;
    logic [31:0]      shifted_word [DEPTH];
    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] seen_valid;

    for (genvar m = 0; m < DEPTH; m++) begin : g_shift
        always_comb begin
            shifted_word[m] = '0;
            shifted_valid[m] = 1'b0;
            for (int k = 0; k < 5; k++) begin
                if (m >= k) begin
                    shifted_word[m] = shifted_word[m] | ({32{shift_by[k]}} & dict_word[m-k]);
                    shifted_valid[m] = shifted_valid[m] | (shift_by[k] & dict_valid[m-k]);
                end
            end
            for (int i = 0; i < 4; i++) begin
                shifted_word[m] = shifted_word[m] | ({32{word_to_entry[m][i]}} & c_word[i]);
                shifted_valid[m] = shifted_valid[m] | word_to_entry[m][i];
            end
        end
    end

    // The first beat of a page sees an empty dictionary
    assign b_page_start = b_valid && b_first_line && b_beat == 2'd0;
    assign seen_valid = b_page_start ? '0 : shifted_valid;

    always_ff @(posedge clk) begin
        if (c_push != 4'b0000) begin
            for (int m = 0; m < DEPTH; m++) begin
                dict_word[m] <= shifted_word[m];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dict_valid <= '0;
        end else begin
            dict_valid <= seen_valid;
        end
    end

    // Stage A compares
    function automatic logic [2:0] compare_word(input logic [31:0] x, input logic [31:0] y);
        logic [31:0] same;
        logic        upper16;
        logic        upper24;
        logic        full;
        same = x ~^ y;
        upper16 = &same[31:16];
        upper24 = upper16 & (&same[15:8]);
        full = upper24 & (&same[7:0]);
        return {upper16, upper24, full};
    endfunction

    logic [DEPTH-1:0] a_dict_full [4];
    logic [DEPTH-1:0] a_dict_upper24 [4];
    logic [DEPTH-1:0] a_dict_upper16 [4];
    logic [3:0]       a_ahead_full [4];
    logic [3:0]       a_ahead_upper24 [4];
    logic [3:0]       a_ahead_upper16 [4];
    logic [3:0]       a_own_full [4];
    logic [3:0]       a_own_upper24 [4];
    logic [3:0]       a_own_upper16 [4];
    logic [3:0]       a_nonzero;
    logic [7:0]       a_hit_full [4];

    always_comb begin
        logic [2:0] result;
        for (int j = 0; j < 4; j++) begin
            a_nonzero[j] = |a_word[j];
            for (int m = 0; m < DEPTH; m++) begin
                result = compare_word(a_word[j], shifted_word[m]);
                a_dict_full[j][m] = result[0];
                a_dict_upper24[j][m] = result[1];
                a_dict_upper16[j][m] = result[2];
            end
            for (int i = 0; i < 4; i++) begin
                result = compare_word(a_word[j], b_word[i]);
                a_ahead_full[j][i] = result[0];
                a_ahead_upper24[j][i] = result[1];
                a_ahead_upper16[j][i] = result[2];
                if (i < j) begin
                    result = compare_word(a_word[j], a_word[i]);
                end else begin
                    result = 3'b000;
                end
                a_own_full[j][i] = result[0];
                a_own_upper24[j][i] = result[1];
                a_own_upper16[j][i] = result[2];
            end
        end
    end

    // Full matches with the entries that survive q later pushes, for every q
    // that the beat ahead and the earlier words of this beat can add up to
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int q = 0; q < 8; q++) begin
                a_hit_full[j][q] = |(a_dict_full[j] & seen_valid & (DEPTH'({DEPTH{1'b1}}) >> q));
            end
        end
    end

    // Stage B registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            b_word <= a_word;
            b_beat <= beat_index;
            b_first_line <= beat_first_line;
            b_last_line <= beat_last_line;
            b_parity <= beat_parity;
            b_nonzero <= a_nonzero;
            b_dict_full <= a_dict_full;
            b_hit_full <= a_hit_full;
            b_dict_upper24 <= a_dict_upper24;
            b_dict_upper16 <= a_dict_upper16;
            b_ahead_full <= a_ahead_full;
            b_ahead_upper24 <= a_ahead_upper24;
            b_ahead_upper16 <= a_ahead_upper16;
            b_own_full <= a_own_full;
            b_own_upper24 <= a_own_upper24;
            b_own_upper16 <= a_own_upper16;
        end
    end

    // Base-plus-delta test: every difference to word 0 of the line fits in 8 signed bits
    logic [31:0] line_base;
    logic [31:0] b_base;
    logic        b_delta_ok;

    assign b_base = (b_beat == 2'd0) ? b_word[0] : line_base;

    always_comb begin
        logic [31:0] difference;
        b_delta_ok = 1'b1;
        for (int j = 0; j < 4; j++) begin
            difference = b_word[j] - b_base;
            if (!((&difference[31:7]) || !(|difference[31:7]))) begin
                b_delta_ok = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b_valid && b_beat == 2'd0) begin
            line_base <= b_word[0];
        end
    end

    // Stage B: match bits against the dictionary that this beat sees
    logic [DEPTH-1:0] seen_full [4];
    logic [DEPTH-1:0] seen_upper24 [4];
    logic [DEPTH-1:0] seen_upper16 [4];

    for (genvar m = 0; m < DEPTH; m++) begin : g_seen
        always_comb begin
            for (int j = 0; j < 4; j++) begin
                seen_full[j][m] = 1'b0;
                seen_upper24[j][m] = 1'b0;
                seen_upper16[j][m] = 1'b0;
                for (int k = 0; k < 5; k++) begin
                    if (m >= k) begin
                        seen_full[j][m] = seen_full[j][m] | (shift_by[k] & b_dict_full[j][m-k]);
                        seen_upper24[j][m] = seen_upper24[j][m] | (shift_by[k] & b_dict_upper24[j][m-k]);
                        seen_upper16[j][m] = seen_upper16[j][m] | (shift_by[k] & b_dict_upper16[j][m-k]);
                    end
                end
                for (int i = 0; i < 4; i++) begin
                    seen_full[j][m] = seen_full[j][m] | (word_to_entry[m][i] & b_ahead_full[j][i]);
                    seen_upper24[j][m] = seen_upper24[j][m] | (word_to_entry[m][i] & b_ahead_upper24[j][i]);
                    seen_upper16[j][m] = seen_upper16[j][m] | (word_to_entry[m][i] & b_ahead_upper16[j][i]);
                end
                seen_full[j][m] = seen_full[j][m] & seen_valid[m];
                seen_upper24[j][m] = seen_upper24[j][m] & seen_valid[m];
                seen_upper16[j][m] = seen_upper16[j][m] & seen_valid[m];
            end
        end
    end

    // Full-match hits that survive p earlier pushes of the same beat: entries
    // from the dictionary that the beat ahead saw, moved by its pushes, and
    // the words that the beat ahead pushed
    logic [3:0] hit [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int p = 0; p < 4; p++) begin
                hit[j][p] = 1'b0;
                for (int k = 0; k < 5; k++) begin
                    hit[j][p] = hit[j][p] | (shift_by[k] & b_hit_full[j][k+p]);
                end
                hit[j][p] = !b_page_start && (hit[j][p] || |(c_push & b_ahead_full[j]));
            end
        end
    end

    // Push decisions in word order
    logic [3:0] b_push;
    logic       matched1;
    logic       matched2;
    logic       matched3;
    logic       intra2;
    logic       intra3;

    always_comb begin
        b_push[0] = b_nonzero[0] && !hit[0][0];

        matched1 = b_push[0] ? (hit[1][1] || b_own_full[1][0]) : hit[1][0];
        b_push[1] = b_nonzero[1] && !matched1;

        intra2 = (b_own_full[2][0] && b_push[0]) || (b_own_full[2][1] && b_push[1]);
        case ({b_push[1], b_push[0]})
            2'b00: matched2 = hit[2][0];
            2'b11: matched2 = hit[2][2] || intra2;
            default: matched2 = hit[2][1] || intra2;
        endcase
        b_push[2] = b_nonzero[2] && !matched2;

        intra3 = (b_own_full[3][0] && b_push[0]) || (b_own_full[3][1] && b_push[1]) || (b_own_full[3][2] && b_push[2]);
        case ({b_push[2], b_push[1], b_push[0]})
            3'b000: matched3 = hit[3][0];
            3'b001, 3'b010, 3'b100: matched3 = hit[3][1] || intra3;
            3'b111: matched3 = hit[3][3] || intra3;
            default: matched3 = hit[3][2] || intra3;
        endcase
        b_push[3] = b_nonzero[3] && !matched3;
    end

    // Stage C registers
    function automatic logic [2:0] count_pushes(input logic [3:0] pushes);
        return 3'(pushes[0]) + 3'(pushes[1]) + 3'(pushes[2]) + 3'(pushes[3]);
    endfunction

    logic [3:0] b_push_valid;

    assign b_push_valid = b_valid ? b_push : 4'b0000;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_push <= 4'b0000;
            c_shift_by <= 5'b00001;
            for (int m = 0; m < 4; m++) begin
                c_word_to_entry[m] <= 4'b0000;
            end
        end else begin
            c_valid <= b_valid;
            c_push <= b_push_valid;
            for (int k = 0; k < 5; k++) begin
                c_shift_by[k] <= (count_pushes(b_push_valid) == 3'(k));
            end
            for (int m = 0; m < 4; m++) begin
                for (int i = 0; i < 4; i++) begin
                    c_word_to_entry[m][i] <= b_push_valid[i] && (count_pushes(b_push_valid >> (i + 1)) == 3'(m));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b_valid) begin
            c_word <= b_word;
            c_beat <= b_beat;
            c_first_line <= b_first_line;
            c_last_line <= b_last_line;
            c_parity <= b_parity;
            c_nonzero <= b_nonzero;
            c_delta_ok <= b_delta_ok;
            c_seen_full <= seen_full;
            c_seen_upper24 <= seen_upper24;
            c_seen_upper16 <= seen_upper16;
            c_own_full <= b_own_full;
            c_own_upper24 <= b_own_upper24;
            c_own_upper16 <= b_own_upper16;
        end
    end

    // Stage C: code type and entry number of each word
    logic [2:0]            code_type [4];
    logic [INDEX_BITS-1:0] code_entry [4];
    logic [5:0]            code_length [4];
    logic [7:0]            beat_bits;

    always_comb begin
        logic [1:0]            earlier_pushes;
        logic [DEPTH-1:0]      in_range;
        logic                  full;
        logic                  any_upper24;
        logic                  any_upper16;
        logic [DEPTH-1:0]      candidates;
        logic [3:0]            own;
        logic                  own_found;
        logic [1:0]            own_position;
        logic [INDEX_BITS-1:0] lowest;
        logic [INDEX_BITS-1:0] dict_position;

        for (int j = 0; j < 4; j++) begin
            earlier_pushes = '0;
            for (int i = 0; i < j; i++) begin
                earlier_pushes = earlier_pushes + 2'(c_push[i]);
            end
            in_range = DEPTH'({DEPTH{1'b1}}) >> earlier_pushes;

            full = c_nonzero[j] && !c_push[j];
            any_upper24 = |(c_seen_upper24[j] & in_range) || |(c_own_upper24[j] & c_push);
            any_upper16 = |(c_seen_upper16[j] & in_range) || |(c_own_upper16[j] & c_push);

            if (!c_nonzero[j]) begin
                code_type[j] = CODE_ZERO;
                code_length[j] = LENGTH_ZERO;
            end else if (full) begin
                code_type[j] = CODE_FULL;
                code_length[j] = LENGTH_FULL;
            end else if (any_upper24) begin
                code_type[j] = CODE_UPPER24;
                code_length[j] = LENGTH_UPPER24;
            end else if (any_upper16) begin
                code_type[j] = CODE_UPPER16;
                code_length[j] = LENGTH_UPPER16;
            end else begin
                code_type[j] = CODE_LITERAL;
                code_length[j] = LENGTH_LITERAL;
            end

            if (full) begin
                candidates = c_seen_full[j];
                own = c_own_full[j] & c_push;
            end else if (any_upper24) begin
                candidates = c_seen_upper24[j];
                own = c_own_upper24[j] & c_push;
            end else begin
                candidates = c_seen_upper16[j];
                own = c_own_upper16[j] & c_push;
            end

            // The latest pushed word of the beat is the newest entry
            own_found = 1'b0;
            own_position = '0;
            for (int i = 0; i < j; i++) begin
                if (own[i]) begin
                    own_found = 1'b1;
                    own_position = '0;
                    for (int k = i + 1; k < j; k++) begin
                        own_position = own_position + 2'(c_push[k]);
                    end
                end
            end

            lowest = '0;
            for (int m = DEPTH - 1; m >= 0; m--) begin
                if (candidates[m]) begin
                    lowest = INDEX_BITS'(m);
                end
            end
            dict_position = lowest + INDEX_BITS'(earlier_pushes);

            code_entry[j] = own_found ? INDEX_BITS'(own_position) : dict_position;
        end

        beat_bits = 8'(code_length[0]) + 8'(code_length[1]) + 8'(code_length[2]) + 8'(code_length[3]);
    end

    // Stage C: line size in each mode and the choice, made with the last beat
    logic [9:0] partial_bits;
    logic       partial_delta_ok;
    logic [9:0] dictionary_bits;
    logic       delta_ok;

    assign dictionary_bits = ((c_beat == 2'd0) ? 10'd2 : partial_bits) + 10'(beat_bits);
    assign delta_ok = ((c_beat == 2'd0) ? 1'b1 : partial_delta_ok) && c_delta_ok;

    always_ff @(posedge clk) begin
        if (c_valid) begin
            partial_bits <= dictionary_bits;
            partial_delta_ok <= delta_ok;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= c_valid && c_beat == 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (c_valid && c_beat == 2'd3) begin
            line_first <= c_first_line;
            line_last <= c_last_line;
            if (dictionary_bits <= 10'd162) begin
                line_mode <= MODE_DICTIONARY;
                line_size <= dictionary_bits;
            end else if (delta_ok) begin
                line_mode <= MODE_DELTA;
                line_size <= 10'd162;
            end else if (dictionary_bits <= 10'd514) begin
                line_mode <= MODE_DICTIONARY;
                line_size <= dictionary_bits;
            end else begin
                line_mode <= MODE_RAW;
                line_size <= 10'd514;
            end
        end
    end

    // Stage D registers, the coded beat handed to the packer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coded_valid <= 1'b0;
        end else begin
            coded_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (c_valid) begin
            for (int j = 0; j < 4; j++) begin
                coded_words[32*j +: 32] <= c_word[j];
                coded_types[3*j +: 3] <= code_type[j];
                coded_entries[INDEX_BITS*j +: INDEX_BITS] <= code_entry[j];
            end
            coded_bits <= beat_bits;
            coded_beat <= c_beat;
            coded_first_line <= c_first_line;
            coded_last_line <= c_last_line;
            coded_parity <= c_parity;
        end
    end

endmodule
