// Offset table. Line sizes are added into 64 registered prefix sums, which are
// written as the first eight words of the packed image once the page's packed
// words are all written. The next page's first sums overwrite entries 0 to 7
// within a few cycles of the page end, so those eight are copied aside when
// the page's total is known.
module offset_table (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         line_valid,
    input  logic [9:0]   line_size,
    input  logic         line_first,
    input  logic         line_last,
    output logic [15:0]  page_bits,

    output logic         total_valid,
    output logic [15:0]  total,

    input  logic         table_start,
    input  logic [1:0]   table_buffer,
    output logic         write_valid,
    output logic [1:0]   write_buffer,
    output logic [7:0]   write_address,
    output logic [127:0] write_data
);

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    logic [63:0][15:0] entry;
    logic [5:0]   line_index;
    logic [15:0]  sum;
    logic [5:0]   index;
    logic [127:0] first_word;

    assign sum = (line_first ? 16'd0 : page_bits) + 16'(line_size);
    assign index = line_first ? 6'd0 : line_index;

    // Prefix sums
    for (genvar e = 0; e < 64; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (line_valid && index == 6'(e)) begin
                entry[e] <= sum;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (line_valid) begin
            page_bits <= sum;
            line_index <= index + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (line_valid && line_last) begin
            total <= sum;
            for (int e = 0; e < 8; e++) begin
                first_word[16*e +: 16] <= entry[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= line_valid && line_last;
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n && line_valid && line_last) begin
            assert (index == 6'd63);
        end
    end

    // Table write, one word a cycle
    logic       writing;
    logic [2:0] word;
    logic [1:0] buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            word <= 3'd0;
        end else if (table_start) begin
            writing <= 1'b1;
            word <= 3'd0;
        end else if (writing) begin
            writing <= (word != 3'd7);
            word <= word + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (table_start) begin
            buffer <= table_buffer;
        end
    end

    // The write data come straight from the entries. The next page reaches
    // entry 8 only well after the eight words are out.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= writing;
        end
    end

    always_ff @(posedge clk) begin
        if (writing) begin
            write_buffer <= buffer;
            write_address <= 8'(word);
        end
    end

    always_comb begin
        if (write_address[2:0] == 3'd0) begin
            write_data = first_word;
        end else begin
            for (int e = 0; e < 8; e++) begin
                write_data[16*e +: 16] = entry[{write_address[2:0], 3'(e)}];
            end
        end
    end

endmodule
