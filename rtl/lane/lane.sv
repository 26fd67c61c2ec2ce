// Lane of the page compression engine: codes, packs, allocates and drains the
// pages of one subchannel. Every pin is registered inside the lane, and the
// whole lane but its always-on stage runs below one root clock gate.
module lane #(
    parameter int DICTIONARY_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         wake,

    input  logic         line_valid,
    input  logic [511:0] line_data,
    output logic         line_credit,

    input  logic         cmd_valid,
    input  logic [7:0]   cmd_tag,
    output logic         cmd_credit,

    input  logic         free_valid,
    input  logic [2:0]   free_class,
    input  logic [25:0]  free_index,
    output logic         free_credit,

    output logic         wr_valid,
    output logic         wr_last,
    output logic [39:0]  wr_addr,
    output logic [511:0] wr_data,
    input  logic         wr_credit,

    output logic         cpl_valid,
    output logic [60:0]  cpl_data,
    input  logic         cpl_credit,

    input  logic [30:0]  base,
    input  logic         enable,
    output logic         enabled,
    output logic         busy,
    output logic         ev_free_overflow,
    output logic         ev_free_disabled,

    input  logic         scan_en,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out
);

    localparam int INDEX_BITS = $clog2(DICTIONARY_DEPTH);

    // Chains are stitched after placement
    assign scan_out = 6'b000000;

    // Clock and reset
    logic gated_clk;
    logic lane_rst_n;
    logic enable_q;
    logic active;

    lane_clock_control u_clock_control (
        .clk       (clk),
        .rst_n     (rst_n),
        .wake      (wake),
        .enable    (enable),
        .enabled   (enabled),
        .active    (active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk),
        .lane_rst_n(lane_rst_n),
        .enable_q  (enable_q)
    );

    // Line buffer
    logic         start_request;
    logic         start_go;
    logic         start_normal;
    logic         start_parity;
    logic [1:0]   start_buffer;
    logic         page_end;
    logic         page_end_normal;
    logic         beat_valid;
    logic         beat_normal;
    logic [127:0] beat_data;
    logic [1:0]   beat_index;
    logic [5:0]   beat_line;
    logic         beat_first_line;
    logic         beat_last_line;
    logic         beat_parity;
    logic [1:0]   beat_buffer;
    logic         lines_held;

    line_buffer u_line_buffer (
        .clk            (gated_clk),
        .rst_n          (lane_rst_n),
        .line_valid     (line_valid),
        .line_data      (line_data),
        .line_credit    (line_credit),
        .start_request  (start_request),
        .start_go       (start_go),
        .start_normal   (start_normal),
        .start_parity   (start_parity),
        .start_buffer   (start_buffer),
        .page_end       (page_end),
        .page_end_normal(page_end_normal),
        .beat_valid     (beat_valid),
        .beat_normal    (beat_normal),
        .beat_data      (beat_data),
        .beat_index     (beat_index),
        .beat_line      (beat_line),
        .beat_first_line(beat_first_line),
        .beat_last_line (beat_last_line),
        .beat_parity    (beat_parity),
        .beat_buffer    (beat_buffer),
        .holding        (lines_held)
    );

    // Word coder
    logic                    coded_valid;
    logic [127:0]            coded_words;
    logic [11:0]             coded_types;
    logic [4*INDEX_BITS-1:0] coded_entries;
    logic [7:0]              coded_bits;
    logic [1:0]              coded_beat;
    logic                    coded_first_line;
    logic                    coded_last_line;
    logic                    coded_parity;
    logic                    line_done;
    logic [1:0]              line_mode;
    logic [9:0]              line_size;
    logic                    line_first;
    logic                    line_last;

    word_coder #(
        .DICTIONARY_DEPTH(DICTIONARY_DEPTH)
    ) u_word_coder (
        .clk             (gated_clk),
        .rst_n           (lane_rst_n),
        .beat_valid      (beat_normal),
        .beat_data       (beat_data),
        .beat_index      (beat_index),
        .beat_first_line (beat_first_line),
        .beat_last_line  (beat_last_line),
        .beat_parity     (beat_parity),
        .coded_valid     (coded_valid),
        .coded_words     (coded_words),
        .coded_types     (coded_types),
        .coded_entries   (coded_entries),
        .coded_bits      (coded_bits),
        .coded_beat      (coded_beat),
        .coded_first_line(coded_first_line),
        .coded_last_line (coded_last_line),
        .coded_parity    (coded_parity),
        .line_valid      (line_done),
        .line_mode       (line_mode),
        .line_size       (line_size),
        .line_first      (line_first),
        .line_last       (line_last)
    );

    // Offset table
    logic [15:0]  page_bits;
    logic         total_valid;
    logic [15:0]  total;
    logic         table_start;
    logic         table_write_valid;
    logic [1:0]   table_write_buffer;
    logic [7:0]   table_write_address;
    logic [127:0] table_write_data;
    logic [1:0]   ending_raw;
    logic [1:0]   ending_packed;

    offset_table u_offset_table (
        .clk          (gated_clk),
        .rst_n        (lane_rst_n),
        .line_valid   (line_done),
        .line_size    (line_size),
        .line_first   (line_first),
        .line_last    (line_last),
        .page_bits    (page_bits),
        .total_valid  (total_valid),
        .total        (total),
        .table_start  (table_start),
        .table_buffer (ending_packed),
        .write_valid  (table_write_valid),
        .write_buffer (table_write_buffer),
        .write_address(table_write_address),
        .write_data   (table_write_data)
    );

    // Bit packer
    logic         suppress_valid;
    logic         suppress_parity;
    logic         grant_ready;
    logic [1:0]   grant_buffer;
    logic         grant_take;
    logic         lower_write_valid;
    logic [1:0]   lower_write_buffer;
    logic [7:0]   lower_write_address;
    logic [127:0] lower_write_data;
    logic         upper_write_valid;
    logic [1:0]   upper_write_buffer;
    logic [7:0]   upper_write_address;
    logic [127:0] upper_write_data;
    logic         packer_done;
    logic         packer_done_parity;

    bit_packer #(
        .DICTIONARY_DEPTH(DICTIONARY_DEPTH)
    ) u_bit_packer (
        .clk                (gated_clk),
        .rst_n              (lane_rst_n),
        .coded_valid        (coded_valid),
        .coded_words        (coded_words),
        .coded_types        (coded_types),
        .coded_entries      (coded_entries),
        .coded_bits         (coded_bits),
        .coded_beat         (coded_beat),
        .coded_first_line   (coded_first_line),
        .coded_last_line    (coded_last_line),
        .coded_parity       (coded_parity),
        .line_mode          (line_mode),
        .page_bits          (page_bits),
        .suppress_valid     (suppress_valid),
        .suppress_parity    (suppress_parity),
        .grant_ready        (grant_ready),
        .grant_buffer       (grant_buffer),
        .grant_take         (grant_take),
        .lower_write_valid  (lower_write_valid),
        .lower_write_buffer (lower_write_buffer),
        .lower_write_address(lower_write_address),
        .lower_write_data   (lower_write_data),
        .upper_write_valid  (upper_write_valid),
        .upper_write_buffer (upper_write_buffer),
        .upper_write_address(upper_write_address),
        .upper_write_data   (upper_write_data),
        .page_done          (packer_done),
        .page_done_parity   (packer_done_parity)
    );

    // Page control
    logic        flush;
    logic        cmd_credit_q;
    logic        pool_start_ready;
    logic        pool_start_take;
    logic        coding_end;
    logic        size_known;
    logic        release_raw;
    logic        release_packed;
    logic        request_valid;
    logic [5:0]  request_lines;
    logic        request_raw;
    logic        result_valid;
    logic        result_found;
    logic [2:0]  result_class;
    logic [25:0] result_index;
    logic        push_valid;
    logic [7:0]  push_tag;
    logic [1:0]  push_outcome;
    logic [2:0]  push_class;
    logic [30:0] push_slot;
    logic [6:0]  push_lines;
    logic [1:0]  push_buffer;
    logic [8:0]  push_words;
    logic        completion_sent;
    logic        completion_normal;
    logic        pages_active;
    logic        commands_waiting;

    page_control u_page_control (
        .clk               (gated_clk),
        .rst_n             (lane_rst_n),
        .enable            (enable_q),
        .base              (base),
        .enabled           (enabled),
        .flush             (flush),
        .cmd_valid         (cmd_valid),
        .cmd_tag           (cmd_tag),
        .cmd_credit        (cmd_credit_q),
        .start_request     (start_request),
        .start_go          (start_go),
        .start_normal      (start_normal),
        .start_parity      (start_parity),
        .page_end          (page_end),
        .page_end_normal   (page_end_normal),
        .pool_start_ready  (pool_start_ready),
        .pool_start_take   (pool_start_take),
        .coding_end        (coding_end),
        .size_known        (size_known),
        .release_raw       (release_raw),
        .release_packed    (release_packed),
        .ending_raw        (ending_raw),
        .ending_packed     (ending_packed),
        .total_valid       (total_valid),
        .total             (total),
        .request_valid     (request_valid),
        .request_lines     (request_lines),
        .request_raw       (request_raw),
        .result_valid      (result_valid),
        .result_found      (result_found),
        .result_class      (result_class),
        .result_index      (result_index),
        .suppress_valid    (suppress_valid),
        .suppress_parity   (suppress_parity),
        .packer_done       (packer_done),
        .packer_done_parity(packer_done_parity),
        .table_start       (table_start),
        .push_valid        (push_valid),
        .push_tag          (push_tag),
        .push_outcome      (push_outcome),
        .push_class        (push_class),
        .push_slot         (push_slot),
        .push_lines        (push_lines),
        .push_buffer       (push_buffer),
        .push_words        (push_words),
        .completion_sent   (completion_sent),
        .completion_normal (completion_normal),
        .pages_active      (pages_active),
        .commands_waiting  (commands_waiting)
    );

    assign cmd_credit = cmd_credit_q;

    // Slot allocator
    logic free_busy;

    slot_allocator u_slot_allocator (
        .clk             (gated_clk),
        .rst_n           (lane_rst_n),
        .enabled         (enabled),
        .flush           (flush),
        .free_valid      (free_valid),
        .free_class      (free_class),
        .free_index      (free_index),
        .free_credit     (free_credit),
        .ev_free_overflow(ev_free_overflow),
        .ev_free_disabled(ev_free_disabled),
        .free_busy       (free_busy),
        .request_valid   (request_valid),
        .request_lines   (request_lines),
        .request_raw     (request_raw),
        .result_valid    (result_valid),
        .result_found    (result_found),
        .result_class    (result_class),
        .result_index    (result_index)
    );

    // Drain sequencer
    logic         read_valid;
    logic [1:0]   read_buffer;
    logic [7:0]   read_address;
    logic [127:0] read_data;
    logic         drain_release;
    logic [1:0]   drain_release_buffer;
    logic         drain_busy;

    drain_sequencer u_drain_sequencer (
        .clk              (gated_clk),
        .rst_n            (lane_rst_n),
        .push_valid       (push_valid),
        .push_tag         (push_tag),
        .push_outcome     (push_outcome),
        .push_class       (push_class),
        .push_slot        (push_slot),
        .push_lines       (push_lines),
        .push_buffer      (push_buffer),
        .push_words       (push_words),
        .read_valid       (read_valid),
        .read_buffer      (read_buffer),
        .read_address     (read_address),
        .read_data        (read_data),
        .release_valid    (drain_release),
        .release_buffer   (drain_release_buffer),
        .wr_valid         (wr_valid),
        .wr_last          (wr_last),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .wr_credit        (wr_credit),
        .cpl_valid        (cpl_valid),
        .cpl_data         (cpl_data),
        .cpl_credit       (cpl_credit),
        .completion_sent  (completion_sent),
        .completion_normal(completion_normal),
        .busy             (drain_busy)
    );

    // Buffer pool
    logic pool_idle;

    buffer_pool u_buffer_pool (
        .clk                 (gated_clk),
        .rst_n               (lane_rst_n),
        .start_ready         (pool_start_ready),
        .start_buffer        (start_buffer),
        .start_take          (pool_start_take),
        .coding_end          (coding_end),
        .grant_ready         (grant_ready),
        .grant_buffer        (grant_buffer),
        .grant_take          (grant_take),
        .size_known          (size_known),
        .release_raw         (release_raw),
        .release_packed      (release_packed),
        .ending_raw          (ending_raw),
        .ending_packed       (ending_packed),
        .drain_release       (drain_release),
        .drain_release_buffer(drain_release_buffer),
        .raw_write_valid     (beat_normal),
        .raw_write_buffer    (beat_buffer),
        .raw_write_address   ({beat_line, beat_index}),
        .raw_write_data      (beat_data),
        .lower_write_valid   (lower_write_valid),
        .lower_write_buffer  (lower_write_buffer),
        .lower_write_address (lower_write_address),
        .lower_write_data    (lower_write_data),
        .upper_write_valid   (upper_write_valid),
        .upper_write_buffer  (upper_write_buffer),
        .upper_write_address (upper_write_address),
        .upper_write_data    (upper_write_data),
        .table_write_valid   (table_write_valid),
        .table_write_buffer  (table_write_buffer),
        .table_write_address (table_write_address),
        .table_write_data    (table_write_data),
        .read_valid          (read_valid),
        .read_buffer         (read_buffer),
        .read_address        (read_address),
        .read_data           (read_data),
        .idle                (pool_idle)
    );

    // Status and the gate's work term
    logic busy_next;

    assign busy_next = pages_active || commands_waiting || lines_held || drain_busy;

    always_ff @(posedge gated_clk) begin
        if (!lane_rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= busy_next;
        end
    end

    assign active = busy_next || busy || free_busy || !pool_idle || beat_valid || line_credit || cmd_credit_q
                    || free_credit || ev_free_overflow || ev_free_disabled;

endmodule
