// Top level of the page compression engine: the spine logic and its eight lanes.
// Lines, commands and frees fan out from the ports to the lanes through a centre and a column stage, and the
// lanes' writes and completions merge back through the same stations. Column c serves lanes c and c + 4. The
// register bank runs on pclk and reaches the core only through synchronizers and held data.
module engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [511:0] in_data,
    input  logic [2:0]   in_lane,

    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [511:0] wr_data,
    output logic [39:0]  wr_addr,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [7:0]   cmd_tag,
    input  logic [2:0]   cmd_lane,

    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [63:0]  cpl_data,

    input  logic         free_valid,
    output logic         free_ready,
    input  logic [31:0]  free_data,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic [48:0]  scan_in,
    output logic [48:0]  scan_out
);

    // Resets
    logic core_reset_n;
    logic bank_reset_n;
    logic core_port_accept;
    logic bank_port_accept;

    reset_synchronizer u_core_reset (
        .clk        (clk),
        .reset_n_raw(rst_n),
        .reset_n    (core_reset_n)
    );

    reset_synchronizer u_bank_reset (
        .clk        (pclk),
        .reset_n_raw(presetn),
        .reset_n    (bank_reset_n)
    );

    // Port readies and valids
    assign core_port_accept = core_reset_n;
    assign bank_port_accept = bank_reset_n;

    // Lane pins
    logic [7:0]        lane_rst_n;
    logic [7:0]        lane_wake_pin;
    logic [7:0]        lane_line_valid;
    logic [3:0][511:0] column_line_data;
    logic [7:0]        lane_line_credit;
    logic [7:0]        lane_cmd_valid;
    logic [7:0][7:0]   lane_cmd_tag;
    logic [7:0]        lane_cmd_credit;
    logic [7:0]        lane_free_valid;
    logic [3:0][28:0]  column_free_slot;
    logic [7:0]        lane_free_credit;
    logic [7:0]        lane_wr_valid;
    logic [7:0]        lane_wr_last;
    logic [7:0][39:0]  lane_wr_addr;
    logic [7:0][511:0] lane_wr_data;
    logic [7:0]        lane_wr_credit;
    logic [7:0]        lane_cpl_valid;
    logic [7:0][60:0]  lane_cpl_data;
    logic [7:0]        lane_cpl_credit;
    logic [7:0][30:0]  lane_base;
    logic [7:0]        lane_enable;
    logic [7:0]        lane_enabled;
    logic [7:0]        lane_busy;
    logic [7:0]        lane_free_overflow;
    logic [7:0]        lane_free_disabled;

    // Spine signals
    logic              command_accepted;
    logic [2:0]        command_lane;
    logic              line_accepted;
    logic [7:0]        line_dropped;
    logic [7:0]        line_pending;
    logic [7:0]        command_pending;
    logic [7:0]        free_pending;
    logic [7:0]        pages_outstanding;
    logic [7:0]        completion_sent;
    logic [7:0]        line_written;
    logic [7:0]        last_written;

    // Bank and crossings
    logic [7:0]        bank_enable;
    logic [7:0][30:0]  bank_base;
    logic [7:0]        enabled_status;
    logic [7:0]        busy_status;
    logic [7:0]        free_overflow;
    logic [7:0]        free_disabled;
    logic              core_in_reset;
    logic [23:0]       error_toggle;
    logic              counter_request;
    logic [4:0]        counter_select;
    logic              counter_answer;
    logic [31:0]       counter_data;
    logic              counter_error;

    // Intake
    line_fanout u_line_fanout (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .port_accept     (core_port_accept),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_lane         (in_lane),
        .command_accepted(command_accepted),
        .command_lane    (command_lane),
        .line_valid      (lane_line_valid),
        .line_data       (column_line_data),
        .line_credit     (lane_line_credit),
        .line_accepted   (line_accepted),
        .line_dropped    (line_dropped),
        .line_pending    (line_pending)
    );

    // Commands
    command_queue u_command_queue (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .port_accept      (core_port_accept),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_tag          (cmd_tag),
        .cmd_lane         (cmd_lane),
        .lane_cmd_valid   (lane_cmd_valid),
        .lane_cmd_tag     (lane_cmd_tag),
        .lane_cmd_credit  (lane_cmd_credit),
        .completion_sent  (completion_sent),
        .command_accepted (command_accepted),
        .command_lane     (command_lane),
        .pages_outstanding(pages_outstanding),
        .command_pending  (command_pending)
    );

    // Freed slots
    free_router u_free_router (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .port_accept     (core_port_accept),
        .free_valid      (free_valid),
        .free_ready      (free_ready),
        .free_data       (free_data),
        .lane_free_valid (lane_free_valid),
        .lane_free_slot  (column_free_slot),
        .lane_free_credit(lane_free_credit),
        .free_pending    (free_pending)
    );

    // Wake
    lane_wake u_lane_wake (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .line_pending   (line_pending),
        .command_pending(command_pending),
        .free_pending   (free_pending),
        .wake           (lane_wake_pin)
    );

    // Write stream
    write_merge u_write_merge (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_enable   (scan_en),
        .port_accept   (core_port_accept),
        .lane_wr_valid (lane_wr_valid),
        .lane_wr_last  (lane_wr_last),
        .lane_wr_addr  (lane_wr_addr),
        .lane_wr_data  (lane_wr_data),
        .lane_wr_credit(lane_wr_credit),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_data       (wr_data),
        .wr_addr       (wr_addr),
        .line_written  (line_written),
        .last_written  (last_written)
    );

    // Completions
    completion_merge u_completion_merge (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .port_accept    (core_port_accept),
        .lane_cpl_valid (lane_cpl_valid),
        .lane_cpl_data  (lane_cpl_data),
        .lane_cpl_credit(lane_cpl_credit),
        .last_written   (last_written),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .completion_sent(completion_sent)
    );

    // Counters and errors in the core
    event_counters u_event_counters (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .line_accepted   (line_accepted),
        .command_accepted(command_accepted),
        .line_written    (line_written),
        .completion_sent (completion_sent),
        .request         (counter_request),
        .select          (counter_select),
        .answer          (counter_answer),
        .answer_data     (counter_data),
        .answer_error    (counter_error),
        .core_in_reset   (core_in_reset)
    );

    error_toggles u_error_toggles (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .bank_reset_n(bank_reset_n),
        .events      ({line_dropped, free_disabled, free_overflow}),
        .toggles     (error_toggle)
    );

    // Register bank
    apb_registers u_apb_registers (
        .pclk           (pclk),
        .reset_n        (bank_reset_n),
        .port_accept    (bank_port_accept),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .lane_enable    (bank_enable),
        .lane_base      (bank_base),
        .enabled_status (enabled_status),
        .busy_status    (busy_status),
        .core_in_reset  (core_in_reset),
        .error_toggles  (error_toggle),
        .counter_request(counter_request),
        .counter_select (counter_select),
        .counter_answer (counter_answer),
        .counter_data   (counter_data),
        .counter_error  (counter_error)
    );

    // Lane configuration
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_config
        lane_config u_config (
            .clk               (clk),
            .reset_n           (core_reset_n),
            .enable_request    (bank_enable[lane]),
            .base_request      (bank_base[lane]),
            .lane_enabled      (lane_enabled[lane]),
            .lane_busy         (lane_busy[lane]),
            .pages_outstanding (pages_outstanding[lane]),
            .lane_free_overflow(lane_free_overflow[lane]),
            .lane_free_disabled(lane_free_disabled[lane]),
            .lane_rst_n        (lane_rst_n[lane]),
            .lane_enable       (lane_enable[lane]),
            .lane_base         (lane_base[lane]),
            .enabled_status    (enabled_status[lane]),
            .busy_status       (busy_status[lane]),
            .free_overflow     (free_overflow[lane]),
            .free_disabled     (free_disabled[lane])
        );
    end

    // Lanes
    lane u_lane0 (
        .clk             (clk),
        .rst_n           (lane_rst_n[0]),
        .wake            (lane_wake_pin[0]),
        .line_valid      (lane_line_valid[0]),
        .line_data       (column_line_data[0]),
        .line_credit     (lane_line_credit[0]),
        .cmd_valid       (lane_cmd_valid[0]),
        .cmd_tag         (lane_cmd_tag[0]),
        .cmd_credit      (lane_cmd_credit[0]),
        .free_valid      (lane_free_valid[0]),
        .free_class      (column_free_slot[0][2:0]),
        .free_index      (column_free_slot[0][28:3]),
        .free_credit     (lane_free_credit[0]),
        .wr_valid        (lane_wr_valid[0]),
        .wr_last         (lane_wr_last[0]),
        .wr_addr         (lane_wr_addr[0]),
        .wr_data         (lane_wr_data[0]),
        .wr_credit       (lane_wr_credit[0]),
        .cpl_valid       (lane_cpl_valid[0]),
        .cpl_data        (lane_cpl_data[0]),
        .cpl_credit      (lane_cpl_credit[0]),
        .base            (lane_base[0]),
        .enable          (lane_enable[0]),
        .enabled         (lane_enabled[0]),
        .busy            (lane_busy[0]),
        .ev_free_overflow(lane_free_overflow[0]),
        .ev_free_disabled(lane_free_disabled[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:0]),
        .scan_out        (scan_out[5:0])
    );

    lane u_lane1 (
        .clk             (clk),
        .rst_n           (lane_rst_n[1]),
        .wake            (lane_wake_pin[1]),
        .line_valid      (lane_line_valid[1]),
        .line_data       (column_line_data[1]),
        .line_credit     (lane_line_credit[1]),
        .cmd_valid       (lane_cmd_valid[1]),
        .cmd_tag         (lane_cmd_tag[1]),
        .cmd_credit      (lane_cmd_credit[1]),
        .free_valid      (lane_free_valid[1]),
        .free_class      (column_free_slot[1][2:0]),
        .free_index      (column_free_slot[1][28:3]),
        .free_credit     (lane_free_credit[1]),
        .wr_valid        (lane_wr_valid[1]),
        .wr_last         (lane_wr_last[1]),
        .wr_addr         (lane_wr_addr[1]),
        .wr_data         (lane_wr_data[1]),
        .wr_credit       (lane_wr_credit[1]),
        .cpl_valid       (lane_cpl_valid[1]),
        .cpl_data        (lane_cpl_data[1]),
        .cpl_credit      (lane_cpl_credit[1]),
        .base            (lane_base[1]),
        .enable          (lane_enable[1]),
        .enabled         (lane_enabled[1]),
        .busy            (lane_busy[1]),
        .ev_free_overflow(lane_free_overflow[1]),
        .ev_free_disabled(lane_free_disabled[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:6]),
        .scan_out        (scan_out[11:6])
    );

    lane u_lane2 (
        .clk             (clk),
        .rst_n           (lane_rst_n[2]),
        .wake            (lane_wake_pin[2]),
        .line_valid      (lane_line_valid[2]),
        .line_data       (column_line_data[2]),
        .line_credit     (lane_line_credit[2]),
        .cmd_valid       (lane_cmd_valid[2]),
        .cmd_tag         (lane_cmd_tag[2]),
        .cmd_credit      (lane_cmd_credit[2]),
        .free_valid      (lane_free_valid[2]),
        .free_class      (column_free_slot[2][2:0]),
        .free_index      (column_free_slot[2][28:3]),
        .free_credit     (lane_free_credit[2]),
        .wr_valid        (lane_wr_valid[2]),
        .wr_last         (lane_wr_last[2]),
        .wr_addr         (lane_wr_addr[2]),
        .wr_data         (lane_wr_data[2]),
        .wr_credit       (lane_wr_credit[2]),
        .cpl_valid       (lane_cpl_valid[2]),
        .cpl_data        (lane_cpl_data[2]),
        .cpl_credit      (lane_cpl_credit[2]),
        .base            (lane_base[2]),
        .enable          (lane_enable[2]),
        .enabled         (lane_enabled[2]),
        .busy            (lane_busy[2]),
        .ev_free_overflow(lane_free_overflow[2]),
        .ev_free_disabled(lane_free_disabled[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[17:12]),
        .scan_out        (scan_out[17:12])
    );

    lane u_lane3 (
        .clk             (clk),
        .rst_n           (lane_rst_n[3]),
        .wake            (lane_wake_pin[3]),
        .line_valid      (lane_line_valid[3]),
        .line_data       (column_line_data[3]),
        .line_credit     (lane_line_credit[3]),
        .cmd_valid       (lane_cmd_valid[3]),
        .cmd_tag         (lane_cmd_tag[3]),
        .cmd_credit      (lane_cmd_credit[3]),
        .free_valid      (lane_free_valid[3]),
        .free_class      (column_free_slot[3][2:0]),
        .free_index      (column_free_slot[3][28:3]),
        .free_credit     (lane_free_credit[3]),
        .wr_valid        (lane_wr_valid[3]),
        .wr_last         (lane_wr_last[3]),
        .wr_addr         (lane_wr_addr[3]),
        .wr_data         (lane_wr_data[3]),
        .wr_credit       (lane_wr_credit[3]),
        .cpl_valid       (lane_cpl_valid[3]),
        .cpl_data        (lane_cpl_data[3]),
        .cpl_credit      (lane_cpl_credit[3]),
        .base            (lane_base[3]),
        .enable          (lane_enable[3]),
        .enabled         (lane_enabled[3]),
        .busy            (lane_busy[3]),
        .ev_free_overflow(lane_free_overflow[3]),
        .ev_free_disabled(lane_free_disabled[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:18]),
        .scan_out        (scan_out[23:18])
    );

    lane u_lane4 (
        .clk             (clk),
        .rst_n           (lane_rst_n[4]),
        .wake            (lane_wake_pin[4]),
        .line_valid      (lane_line_valid[4]),
        .line_data       (column_line_data[0]),
        .line_credit     (lane_line_credit[4]),
        .cmd_valid       (lane_cmd_valid[4]),
        .cmd_tag         (lane_cmd_tag[4]),
        .cmd_credit      (lane_cmd_credit[4]),
        .free_valid      (lane_free_valid[4]),
        .free_class      (column_free_slot[0][2:0]),
        .free_index      (column_free_slot[0][28:3]),
        .free_credit     (lane_free_credit[4]),
        .wr_valid        (lane_wr_valid[4]),
        .wr_last         (lane_wr_last[4]),
        .wr_addr         (lane_wr_addr[4]),
        .wr_data         (lane_wr_data[4]),
        .wr_credit       (lane_wr_credit[4]),
        .cpl_valid       (lane_cpl_valid[4]),
        .cpl_data        (lane_cpl_data[4]),
        .cpl_credit      (lane_cpl_credit[4]),
        .base            (lane_base[4]),
        .enable          (lane_enable[4]),
        .enabled         (lane_enabled[4]),
        .busy            (lane_busy[4]),
        .ev_free_overflow(lane_free_overflow[4]),
        .ev_free_disabled(lane_free_disabled[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[29:24]),
        .scan_out        (scan_out[29:24])
    );

    lane u_lane5 (
        .clk             (clk),
        .rst_n           (lane_rst_n[5]),
        .wake            (lane_wake_pin[5]),
        .line_valid      (lane_line_valid[5]),
        .line_data       (column_line_data[1]),
        .line_credit     (lane_line_credit[5]),
        .cmd_valid       (lane_cmd_valid[5]),
        .cmd_tag         (lane_cmd_tag[5]),
        .cmd_credit      (lane_cmd_credit[5]),
        .free_valid      (lane_free_valid[5]),
        .free_class      (column_free_slot[1][2:0]),
        .free_index      (column_free_slot[1][28:3]),
        .free_credit     (lane_free_credit[5]),
        .wr_valid        (lane_wr_valid[5]),
        .wr_last         (lane_wr_last[5]),
        .wr_addr         (lane_wr_addr[5]),
        .wr_data         (lane_wr_data[5]),
        .wr_credit       (lane_wr_credit[5]),
        .cpl_valid       (lane_cpl_valid[5]),
        .cpl_data        (lane_cpl_data[5]),
        .cpl_credit      (lane_cpl_credit[5]),
        .base            (lane_base[5]),
        .enable          (lane_enable[5]),
        .enabled         (lane_enabled[5]),
        .busy            (lane_busy[5]),
        .ev_free_overflow(lane_free_overflow[5]),
        .ev_free_disabled(lane_free_disabled[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[35:30]),
        .scan_out        (scan_out[35:30])
    );

    lane u_lane6 (
        .clk             (clk),
        .rst_n           (lane_rst_n[6]),
        .wake            (lane_wake_pin[6]),
        .line_valid      (lane_line_valid[6]),
        .line_data       (column_line_data[2]),
        .line_credit     (lane_line_credit[6]),
        .cmd_valid       (lane_cmd_valid[6]),
        .cmd_tag         (lane_cmd_tag[6]),
        .cmd_credit      (lane_cmd_credit[6]),
        .free_valid      (lane_free_valid[6]),
        .free_class      (column_free_slot[2][2:0]),
        .free_index      (column_free_slot[2][28:3]),
        .free_credit     (lane_free_credit[6]),
        .wr_valid        (lane_wr_valid[6]),
        .wr_last         (lane_wr_last[6]),
        .wr_addr         (lane_wr_addr[6]),
        .wr_data         (lane_wr_data[6]),
        .wr_credit       (lane_wr_credit[6]),
        .cpl_valid       (lane_cpl_valid[6]),
        .cpl_data        (lane_cpl_data[6]),
        .cpl_credit      (lane_cpl_credit[6]),
        .base            (lane_base[6]),
        .enable          (lane_enable[6]),
        .enabled         (lane_enabled[6]),
        .busy            (lane_busy[6]),
        .ev_free_overflow(lane_free_overflow[6]),
        .ev_free_disabled(lane_free_disabled[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[41:36]),
        .scan_out        (scan_out[41:36])
    );

    lane u_lane7 (
        .clk             (clk),
        .rst_n           (lane_rst_n[7]),
        .wake            (lane_wake_pin[7]),
        .line_valid      (lane_line_valid[7]),
        .line_data       (column_line_data[3]),
        .line_credit     (lane_line_credit[7]),
        .cmd_valid       (lane_cmd_valid[7]),
        .cmd_tag         (lane_cmd_tag[7]),
        .cmd_credit      (lane_cmd_credit[7]),
        .free_valid      (lane_free_valid[7]),
        .free_class      (column_free_slot[3][2:0]),
        .free_index      (column_free_slot[3][28:3]),
        .free_credit     (lane_free_credit[7]),
        .wr_valid        (lane_wr_valid[7]),
        .wr_last         (lane_wr_last[7]),
        .wr_addr         (lane_wr_addr[7]),
        .wr_data         (lane_wr_data[7]),
        .wr_credit       (lane_wr_credit[7]),
        .cpl_valid       (lane_cpl_valid[7]),
        .cpl_data        (lane_cpl_data[7]),
        .cpl_credit      (lane_cpl_credit[7]),
        .base            (lane_base[7]),
        .enable          (lane_enable[7]),
        .enabled         (lane_enabled[7]),
        .busy            (lane_busy[7]),
        .ev_free_overflow(lane_free_overflow[7]),
        .ev_free_disabled(lane_free_disabled[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[47:42]),
        .scan_out        (scan_out[47:42])
    );

    // Chain 32 runs on pclk and is stitched after placement.
    assign scan_out[48] = 1'b0;

endmodule
