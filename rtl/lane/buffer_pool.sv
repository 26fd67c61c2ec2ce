// Buffer pool. Four 4 KB buffers, each two 256x64 memories at one address,
// are handed to pages as raw windows and packed images. A normal page takes
// its raw window when it starts and its packed image at the packer's first
// write; when its size is known one of the two comes back at once, and the
// drained one comes back when its drain ends. Each buffer's port is driven
// by whichever unit owns the buffer at the time.
module buffer_pool (
    input  logic         clk,
    input  logic         rst_n,

    output logic         start_ready,
    output logic [1:0]   start_buffer,
    input  logic         start_take,
    input  logic         coding_end,

    output logic         grant_ready,
    output logic [1:0]   grant_buffer,
    input  logic         grant_take,

    input  logic         size_known,
    input  logic         release_raw,
    input  logic         release_packed,
    output logic [1:0]   ending_raw,
    output logic [1:0]   ending_packed,

    input  logic         drain_release,
    input  logic [1:0]   drain_release_buffer,

    input  logic         raw_write_valid,
    input  logic [1:0]   raw_write_buffer,
    input  logic [7:0]   raw_write_address,
    input  logic [127:0] raw_write_data,
    input  logic         lower_write_valid,
    input  logic [1:0]   lower_write_buffer,
    input  logic [7:0]   lower_write_address,
    input  logic [127:0] lower_write_data,
    input  logic         upper_write_valid,
    input  logic [1:0]   upper_write_buffer,
    input  logic [7:0]   upper_write_address,
    input  logic [127:0] upper_write_data,
    input  logic         table_write_valid,
    input  logic [1:0]   table_write_buffer,
    input  logic [7:0]   table_write_address,
    input  logic [127:0] table_write_data,
    input  logic         read_valid,
    input  logic [1:0]   read_buffer,
    input  logic [7:0]   read_address,
    output logic [127:0] read_data,

    output logic         idle
);

    // Checks wait for a first reset, because gate-level runs start from a
    // random state. The register drives nothing but the checks.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // Ownership
    logic [3:0] held;
    logic       reserved;
    logic       coding_packed_valid;
    logic [1:0] coding_raw;
    logic [1:0] coding_packed;
    logic       ending_pending;
    logic [2:0] free_count;
    logic [2:0] available;
    logic [1:0] lowest_free;
    logic       any_free;

    always_comb begin
        free_count = 3'(!held[0]) + 3'(!held[1]) + 3'(!held[2]) + 3'(!held[3]);
        available = free_count - 3'(reserved);
        any_free = held != 4'b1111;
        lowest_free = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (!held[b]) begin
                lowest_free = 2'(b);
            end
        end
    end

    // A new page may start on one free buffer when the page before it is
    // about to return one of its two
    assign start_ready = available >= 3'd2 || (available == 3'd1 && (ending_pending || coding_end));
    assign start_buffer = lowest_free;
    assign grant_ready = any_free;
    assign grant_buffer = lowest_free;
    assign idle = held == 4'b0000;

    logic [3:0] take_mask;
    logic [3:0] release_mask;

    always_comb begin
        take_mask = '0;
        release_mask = '0;
        if (start_take || grant_take) begin
            take_mask[lowest_free] = 1'b1;
        end
        if (release_raw) begin
            release_mask[ending_raw] = 1'b1;
        end
        if (release_packed) begin
            release_mask[ending_packed] = 1'b1;
        end
        if (drain_release) begin
            release_mask[drain_release_buffer] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= 4'b0000;
            reserved <= 1'b0;
            coding_packed_valid <= 1'b0;
            ending_pending <= 1'b0;
        end else begin
            held <= (held | take_mask) & ~release_mask;
            if (start_take) begin
                reserved <= 1'b1;
                coding_packed_valid <= 1'b0;
            end else if (grant_take) begin
                reserved <= 1'b0;
                coding_packed_valid <= 1'b1;
            end
            if (coding_end) begin
                ending_pending <= 1'b1;
            end else if (size_known) begin
                ending_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_take) begin
            coding_raw <= lowest_free;
        end
        if (grant_take) begin
            coding_packed <= lowest_free;
        end
        if (coding_end) begin
            ending_raw <= coding_raw;
            ending_packed <= coding_packed;
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(start_take && grant_take));
            assert (!((start_take || grant_take) && !any_free));
            assert (!(coding_end && !coding_packed_valid));
            assert ((held & release_mask) == release_mask);
        end
    end

    // Memory ports
    logic [127:0] memory_read [4];
    logic [1:0]   read_buffer_q;

    for (genvar b = 0; b < 4; b++) begin : g_buffer
        logic         raw_hit;
        logic         lower_hit;
        logic         upper_hit;
        logic         table_hit;
        logic         read_hit;
        logic         enable;
        logic         write;
        logic [7:0]   address;
        logic [127:0] data;

        assign raw_hit = raw_write_valid && raw_write_buffer == 2'(b);
        assign lower_hit = lower_write_valid && lower_write_buffer == 2'(b);
        assign upper_hit = upper_write_valid && upper_write_buffer == 2'(b);
        assign table_hit = table_write_valid && table_write_buffer == 2'(b);
        assign read_hit = read_valid && read_buffer == 2'(b);

        assign enable = raw_hit || lower_hit || upper_hit || table_hit || read_hit;
        assign write = raw_hit || lower_hit || upper_hit || table_hit;
        assign address = ({8{raw_hit}} & raw_write_address) | ({8{lower_hit}} & lower_write_address)
                         | ({8{upper_hit}} & upper_write_address) | ({8{table_hit}} & table_write_address)
                         | ({8{read_hit}} & read_address);
        assign data = ({128{raw_hit}} & raw_write_data) | ({128{lower_hit}} & lower_write_data)
                      | ({128{upper_hit}} & upper_write_data) | ({128{table_hit}} & table_write_data);

        always_ff @(posedge clk) begin
            if (checking && rst_n) begin
                assert (3'(raw_hit) + 3'(lower_hit) + 3'(upper_hit) + 3'(table_hit) + 3'(read_hit) <= 3'd1);
            end
        end

        sram_256x64 u_low (
            .clk         (clk),
            .chip_enable (enable),
            .write_enable(write),
            .address     (address),
            .write_data  (data[63:0]),
            .read_data   (memory_read[b][63:0])
        );

        sram_256x64 u_high (
            .clk         (clk),
            .chip_enable (enable),
            .write_enable(write),
            .address     (address),
            .write_data  (data[127:64]),
            .read_data   (memory_read[b][127:64])
        );
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_buffer_q <= read_buffer;
        end
    end

    assign read_data = memory_read[read_buffer_q];

endmodule
