// Page control. It queues the lane's commands, lets a page start when its
// command, a queue place and its buffers are there, and follows each page from
// its end to the drain queue: final size, slot allocation, return of the
// buffer that is not drained, the offset table write and the descriptor. It
// also keeps the lane's enabled state: after the enable falls, pages already
// started finish, the free lists are emptied and ENABLED drops.
module page_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic [30:0] base,
    output logic        enabled,
    output logic        flush,

    input  logic        cmd_valid,
    input  logic [7:0]  cmd_tag,
    output logic        cmd_credit,

    input  logic        start_request,
    output logic        start_go,
    output logic        start_normal,
    output logic        start_parity,
    input  logic        page_end,
    input  logic        page_end_normal,

    input  logic        pool_start_ready,
    output logic        pool_start_take,
    output logic        coding_end,
    output logic        size_known,
    output logic        release_raw,
    output logic        release_packed,
    input  logic [1:0]  ending_raw,
    input  logic [1:0]  ending_packed,

    input  logic        total_valid,
    input  logic [15:0] total,

    output logic        request_valid,
    output logic [5:0]  request_lines,
    output logic        request_raw,
    input  logic        result_valid,
    input  logic        result_found,
    input  logic [2:0]  result_class,
    input  logic [25:0] result_index,

    output logic        suppress_valid,
    output logic        suppress_parity,
    input  logic        packer_done,
    input  logic        packer_done_parity,
    output logic        table_start,

    output logic        push_valid,
    output logic [7:0]  push_tag,
    output logic [1:0]  push_outcome,
    output logic [2:0]  push_class,
    output logic [30:0] push_slot,
    output logic [6:0]  push_lines,
    output logic [1:0]  push_buffer,
    output logic [8:0]  push_words,

    input  logic        completion_sent,
    input  logic        completion_normal,
    output logic        pages_active,
    output logic        commands_waiting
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
    localparam logic [1:0] OUTCOME_NO_SLOT = 2'd2;
    localparam logic [1:0] OUTCOME_DISABLED = 2'd3;

    // Command and base pins
    logic        cmd_valid_q;
    logic [7:0]  cmd_tag_q;
    logic [30:0] base_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= cmd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_valid) begin
            cmd_tag_q <= cmd_tag;
        end
        base_q <= base;
    end

    // Command queue, two entries
    logic [7:0] command [2];
    logic       command_write;
    logic       command_read;
    logic [1:0] command_count;
    logic       start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_read <= 1'b0;
            command_count <= 2'd0;
        end else begin
            if (cmd_valid_q) begin
                command_write <= !command_write;
            end
            if (start) begin
                command_read <= !command_read;
            end
            command_count <= command_count + 2'(cmd_valid_q) - 2'(start);
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_valid_q) begin
            command[command_write] <= cmd_tag_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_credit <= 1'b0;
        end else begin
            cmd_credit <= start;
        end
    end

    assign commands_waiting = command_count != 2'd0;

    // Page start
    logic [2:0] pages;
    logic [2:0] normal_pages;
    logic       parity;

    assign start_normal = enable && enabled;
    assign start_go = command_count != 2'd0 && pages != 3'd4 && (!start_normal || pool_start_ready);
    assign start = start_request && start_go;
    assign start_parity = parity;
    assign pool_start_take = start && start_normal;
    assign pages_active = pages != 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pages <= 3'd0;
            normal_pages <= 3'd0;
            parity <= 1'b0;
        end else begin
            pages <= pages + 3'(start) - 3'(completion_sent);
            normal_pages <= normal_pages + 3'(pool_start_take) - 3'(completion_sent && completion_normal);
            if (pool_start_take) begin
                parity <= !parity;
            end
        end
    end

    logic [7:0] coding_tag;
    logic       coding_parity;

    always_ff @(posedge clk) begin
        if (start) begin
            coding_tag <= command[command_read];
            coding_parity <= parity;
        end
    end

    // Enabled state
    assign flush = enabled && !enable && normal_pages == 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else if (!enabled && enable) begin
            enabled <= 1'b1;
        end else if (flush) begin
            enabled <= 1'b0;
        end
    end

    // Page end of a normal page
    logic [7:0] ending_tag;
    logic       ending_parity;

    assign coding_end = page_end && page_end_normal;

    always_ff @(posedge clk) begin
        if (coding_end) begin
            ending_tag <= coding_tag;
            ending_parity <= coding_parity;
        end
    end

    // Final size, cycle 0 of the allocation
    logic [6:0]  lines;
    logic [6:0]  ending_lines;
    logic        ending_raw_page;
    logic [8:0]  ending_words;

    assign lines = 7'((total + 16'd1535) >> 9);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= total_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (total_valid) begin
            request_lines <= 6'(lines);
            request_raw <= lines > 7'd56;
            ending_lines <= (lines > 7'd56) ? 7'd64 : lines;
            ending_raw_page <= lines > 7'd56;
            ending_words <= 9'd8 + 9'((total + 16'd127) >> 7);
        end
    end

    // The buffer that won't be drained comes back at once; the packer stops
    // writing an image that won't be drained, because its buffer may be taken
    // again before the packer reaches the page's last word.
    logic result_no_slot;

    assign size_known = request_valid;
    assign result_no_slot = result_valid && !result_found;
    assign release_raw = (request_valid && !request_raw) || (result_no_slot && ending_raw_page);
    assign release_packed = (request_valid && request_raw) || (result_no_slot && !ending_raw_page);

    assign suppress_valid = release_packed;
    assign suppress_parity = ending_parity;

    // Page end schedule. The table is written and the page handed to the
    // drain at fixed times after its last beat, which the packer's tail and
    // the allocation always meet, so the lane's latency does not depend on
    // the data.
    localparam logic [4:0] TABLE_TIME = 5'd12;
    localparam logic [4:0] DRAIN_TIME = 5'd19;

    logic [4:0] end_time;
    logic       end_running;
    logic       table_wanted;
    logic       table_packer_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_running <= 1'b0;
            end_time <= 5'd0;
        end else if (coding_end) begin
            end_running <= 1'b1;
            end_time <= 5'd1;
        end else if (end_running) begin
            end_running <= end_time != DRAIN_TIME;
            end_time <= end_time + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_wanted <= 1'b0;
            table_packer_done <= 1'b0;
        end else begin
            if (coding_end) begin
                table_wanted <= 1'b0;
            end else if (result_valid && result_found && !ending_raw_page) begin
                table_wanted <= 1'b1;
            end
            if (coding_end) begin
                table_packer_done <= 1'b0;
            end else if (packer_done && packer_done_parity == ending_parity) begin
                table_packer_done <= 1'b1;
            end
        end
    end

    assign table_start = end_running && end_time == TABLE_TIME && table_wanted;

    always_ff @(posedge clk) begin
        if (checking && rst_n && end_running && end_time == TABLE_TIME) begin
            assert (table_packer_done || ending_raw_page);
            assert (!request_valid && !result_valid);
        end
    end

    // Descriptor to the drain queue
    logic disabled_end;

    assign disabled_end = page_end && !page_end_normal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= (end_running && end_time == DRAIN_TIME) || disabled_end;
        end
    end

    always_ff @(posedge clk) begin
        if (disabled_end) begin
            push_tag <= coding_tag;
            push_outcome <= OUTCOME_DISABLED;
            push_class <= 3'd0;
            push_lines <= 7'd0;
        end else if (result_valid) begin
            push_tag <= ending_tag;
            push_class <= result_class;
            push_slot <= base_q + 31'(result_index);
            push_buffer <= ending_raw_page ? ending_raw : ending_packed;
            push_words <= ending_raw_page ? 9'd256 : ending_words;
            if (!result_found) begin
                push_outcome <= OUTCOME_NO_SLOT;
                push_lines <= 7'd0;
            end else if (ending_raw_page) begin
                push_outcome <= OUTCOME_RAW;
                push_lines <= ending_lines;
            end else begin
                push_outcome <= OUTCOME_PACKED;
                push_lines <= ending_lines;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(end_running && end_time == DRAIN_TIME && disabled_end));
        end
    end

endmodule
