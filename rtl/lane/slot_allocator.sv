// Slot allocator. Eight first-in first-out free lists of 32 slot indexes share
// one 256x32 memory, one list per slot class, with counts and pointers in
// flops. An allocation picks the needed class or the next larger one with a
// free slot, reads the list head from the memory and registers the slot four
// cycles after the page size. A free waits while an allocation holds the
// memory, so the allocation always goes first.
module slot_allocator (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enabled,
    input  logic        flush,

    input  logic        free_valid,
    input  logic [2:0]  free_class,
    input  logic [25:0] free_index,
    output logic        free_credit,
    output logic        ev_free_overflow,
    output logic        ev_free_disabled,
    output logic        free_busy,

    input  logic        request_valid,
    input  logic [5:0]  request_lines,
    input  logic        request_raw,

    output logic        result_valid,
    output logic        result_found,
    output logic [2:0]  result_class,
    output logic [25:0] result_index
);

    // Freed-slot pins
    logic        free_valid_q;
    logic [2:0]  free_class_q;
    logic [25:0] free_index_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_valid_q <= 1'b0;
        end else begin
            free_valid_q <= free_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (free_valid) begin
            free_class_q <= free_class;
            free_index_q <= free_index;
        end
    end

    logic free_take;
    logic free_full;
    logic free_store;

    // Free queue, two entries
    logic [28:0] queue [2];
    logic        queue_write;
    logic        queue_read;
    logic [1:0]  queue_count;

    assign free_busy = free_valid_q || queue_count != 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (free_valid_q) begin
                queue_write <= !queue_write;
            end
            if (free_take) begin
                queue_read <= !queue_read;
            end
            queue_count <= queue_count + 2'(free_valid_q) - 2'(free_take);
        end
    end

    always_ff @(posedge clk) begin
        if (free_valid_q) begin
            queue[queue_write] <= {free_class_q, free_index_q};
        end
    end

    // The check waits for a first reset, because gate-level runs start from
    // a random state. The register drives nothing but the check.
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(free_valid_q && queue_count == 2'd2 && !free_take));
        end
    end

    logic [2:0]  head_class;
    logic [25:0] head_index;

    assign {head_class, head_index} = queue[queue_read];

    // List state
    logic [5:0] count [8];
    logic [4:0] head [8];
    logic [4:0] tail [8];

    // Cycle 0: class needed and the list chosen
    logic [2:0] needed;
    logic [7:0] candidates;
    logic       found;
    logic [2:0] chosen;

    assign needed = request_raw ? 3'd7 : 3'(6'(request_lines - 6'd1) >> 3);

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            candidates[c] = (count[c] != 6'd0) && (3'(c) >= needed);
        end
        found = |candidates;
        chosen = needed;
        for (int c = 7; c >= 0; c--) begin
            if (candidates[c]) begin
                chosen = 3'(c);
            end
        end
    end

    logic       stage1_valid;
    logic       stage1_found;
    logic [2:0] stage1_class;
    logic       stage2_valid;
    logic       stage2_found;
    logic [2:0] stage2_class;
    logic       stage3_valid;
    logic       stage3_found;
    logic [2:0] stage3_class;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            stage1_valid <= request_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            result_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid) begin
            stage1_found <= found;
            stage1_class <= chosen;
        end
        if (stage1_valid) begin
            stage2_found <= stage1_found;
            stage2_class <= stage1_class;
        end
        if (stage2_valid) begin
            stage3_found <= stage2_found;
            stage3_class <= stage2_class;
        end
        if (stage3_valid) begin
            result_found <= stage3_found;
            result_class <= stage3_class;
        end
    end

    // Free decision, held off while an allocation is in cycle 0 or 1
    assign free_take = queue_count != 2'd0 && !request_valid && !stage1_valid && !flush;
    assign free_full = count[head_class] == 6'd32;
    assign free_store = free_take && enabled && !free_full;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_credit <= 1'b0;
            ev_free_overflow <= 1'b0;
            ev_free_disabled <= 1'b0;
        end else begin
            free_credit <= free_take;
            ev_free_overflow <= free_take && enabled && free_full;
            ev_free_disabled <= free_take && !enabled;
        end
    end

    // Counts and pointers
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            for (int c = 0; c < 8; c++) begin
                count[c] <= 6'd0;
                head[c] <= 5'd0;
                tail[c] <= 5'd0;
            end
        end else begin
            if (request_valid && found) begin
                count[chosen] <= count[chosen] - 6'd1;
            end
            if (stage1_valid && stage1_found) begin
                head[stage1_class] <= head[stage1_class] + 5'd1;
            end
            if (free_store) begin
                count[head_class] <= count[head_class] + 6'd1;
                tail[head_class] <= tail[head_class] + 5'd1;
            end
        end
    end

    // Memory port, driven from registers
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [31:0] memory_write_data;
    logic [31:0] memory_read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            memory_enable <= (stage1_valid && stage1_found) || free_store;
            memory_write <= free_store;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid && stage1_found) begin
            memory_address <= {stage1_class, head[stage1_class]};
        end else if (free_store) begin
            memory_address <= {head_class, tail[head_class]};
            memory_write_data <= {6'd0, head_index};
        end
    end

    sram_256x32 u_free_lists (
        .clk         (clk),
        .chip_enable (memory_enable),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (memory_write_data),
        .read_data   (memory_read_data)
    );

    // Cycle 3: read data registered as the slot index of cycle 4
    always_ff @(posedge clk) begin
        if (stage3_valid && stage3_found) begin
            result_index <= memory_read_data[25:0];
        end
    end

endmodule
