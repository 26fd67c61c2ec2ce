// Register bank on pclk.
// Accesses finish in their access phase, except counter reads, which toggle a request to the core and wait for its
// answer toggle. Write rules are checked in the setup phase against the bank and the synchronized lane status, and
// a refused write completes with pslverr and changes nothing. Error bits are set by toggles from the core.
module apb_registers (
    input  logic             pclk,
    input  logic             reset_n,
    input  logic             port_accept,

    input  logic             apb_psel,
    input  logic             apb_penable,
    input  logic             apb_pwrite,
    input  logic [11:0]      apb_paddr,
    input  logic [31:0]      apb_pwdata,
    output logic [31:0]      apb_prdata,
    output logic             apb_pready,
    output logic             apb_pslverr,

    output logic [7:0]       lane_enable,
    output logic [7:0][30:0] lane_base,

    input  logic [7:0]       enabled_status,
    input  logic [7:0]       busy_status,
    input  logic             core_in_reset,
    input  logic [23:0]      error_toggles,

    output logic             counter_request,
    output logic [4:0]       counter_select,
    input  logic             counter_answer,
    input  logic [31:0]      counter_data,
    input  logic             counter_error
);

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_CLOSING,
        READ_WAITING
    } read_state_t;

    // Synchronizers from the core
    logic [7:0]  enabled_seen;
    logic [7:0]  busy_seen;
    logic        core_reset_seen;
    logic [23:0] error_toggles_seen;
    logic        answer_seen;

    synchronizer #(.WIDTH(17)) u_status_sync (
        .clk(pclk),
        .d  ({core_in_reset, busy_status, enabled_status}),
        .q  ({core_reset_seen, busy_seen, enabled_seen})
    );

    synchronizer #(.WIDTH(24)) u_error_sync (
        .clk(pclk),
        .d  (error_toggles),
        .q  (error_toggles_seen)
    );

    synchronizer #(.WIDTH(1)) u_answer_sync (
        .clk(pclk),
        .d  (counter_answer),
        .q  (answer_seen)
    );

    // Address decode
    logic [9:0] word;
    logic       setup;
    logic       is_enable;
    logic       is_status;
    logic       is_error;
    logic       is_counter;
    logic       is_base;
    logic [2:0] base_index;

    assign word = apb_paddr[11:2];
    assign is_enable = word == 10'h000;
    assign is_status = word == 10'h001;
    assign is_error = word == 10'h002;
    assign is_counter = (word[9:5] == 5'b00010) & (word[4:0] < 5'd18);
    assign is_base = word[9:3] == 7'b0010000;
    assign base_index = word[2:0];

    // Bank state
    logic [7:0]       enable_q;
    logic [7:0][30:0] base_q;
    logic [23:0]      error_q;
    logic [23:0]      error_seen_q;
    read_state_t      state_q;
    logic             request_q;
    logic [4:0]       select_q;
    logic [4:0]       pending_select_q;
    logic [31:0]      prdata_q;
    logic             pslverr_q;
    logic             pready_q;

    // An access whose setup phase fell in the last cycles of the bank's reset is
    // taken up in its access phase, which the host holds until pready.
    assign setup = apb_psel & (~apb_penable | ~pready_q);

    // Write rules
    logic enable_refused;
    logic base_refused;
    logic write_allowed;

    assign enable_refused = (apb_pwdata[7:0] & ~enable_q & (enabled_seen | busy_seen)) != '0;
    assign base_refused = enable_q[base_index] | enabled_seen[base_index];
    assign write_allowed = (is_enable & ~enable_refused) | (is_base & ~base_refused) | is_error;

    // Read data
    logic [31:0] read_data;
    logic        read_mapped;

    always_comb begin
        read_data = '0;
        if (is_enable) begin
            read_data = {24'd0, enable_q};
        end
        if (is_status) begin
            read_data = {15'd0, core_reset_seen, busy_seen, enabled_seen};
        end
        if (is_error) begin
            read_data = {8'd0, error_q};
        end
        if (is_base) begin
            read_data = {1'b0, base_q[base_index]};
        end
    end

    assign read_mapped = is_enable | is_status | is_error | is_base;

    // Access sequencing
    read_state_t state_next;
    logic        request_next;
    logic        load_select;
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_data;
    logic        answered;

    assign answered = answer_seen == request_q;

    always_comb begin
        state_next = state_q;
        request_next = request_q;
        load_select = 1'b0;
        finish = 1'b0;
        finish_error = 1'b0;
        finish_data = '0;
        case (state_q)
            READ_IDLE: begin
                if (setup & apb_pwrite) begin
                    finish = 1'b1;
                    finish_error = ~write_allowed;
                end else if (setup & is_counter & core_reset_seen) begin
                    finish = 1'b1;
                    finish_error = 1'b1;
                end else if (setup & is_counter) begin
                    state_next = answered ? READ_WAITING : READ_CLOSING;
                    request_next = answered ? ~request_q : request_q;
                    load_select = answered;
                end else if (setup) begin
                    finish = 1'b1;
                    finish_error = ~read_mapped;
                    finish_data = read_data;
                end
            end
            READ_CLOSING: begin
                if (core_reset_seen) begin
                    state_next = READ_IDLE;
                    finish = 1'b1;
                    finish_error = 1'b1;
                end else if (answered) begin
                    state_next = READ_WAITING;
                    request_next = ~request_q;
                    load_select = 1'b1;
                end
            end
            READ_WAITING: begin
                if (core_reset_seen) begin
                    state_next = READ_IDLE;
                    finish = 1'b1;
                    finish_error = 1'b1;
                end else if (answered) begin
                    state_next = READ_IDLE;
                    finish = 1'b1;
                    finish_error = counter_error;
                    finish_data = counter_error ? 32'd0 : counter_data;
                end
            end
            default: begin
                state_next = READ_IDLE;
            end
        endcase
    end

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            state_q <= READ_IDLE;
            request_q <= 1'b0;
            select_q <= '0;
            pending_select_q <= '0;
            prdata_q <= '0;
            pslverr_q <= 1'b0;
        end else begin
            state_q <= state_next;
            request_q <= request_next;
            if (setup & is_counter) begin
                pending_select_q <= word[4:0];
            end
            if (load_select) begin
                select_q <= (state_q == READ_IDLE) ? word[4:0] : pending_select_q;
            end
            prdata_q <= finish_data;
            pslverr_q <= finish_error;
        end
    end

    // Port valid, cleared by the synchronized reset
    always_ff @(posedge pclk) begin
        pready_q <= port_accept & finish;
    end

    assign apb_prdata = prdata_q;
    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;
    assign counter_request = request_q;
    assign counter_select = select_q;

    // Writes take effect at the end of their access phase
    logic commit;

    assign commit = apb_psel & apb_penable & apb_pwrite & pready_q & ~pslverr_q;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            enable_q <= '0;
            base_q <= '0;
        end else if (commit) begin
            if (is_enable) begin
                enable_q <= apb_pwdata[7:0];
            end
            if (is_base) begin
                base_q[base_index] <= apb_pwdata[30:0];
            end
        end
    end

    assign lane_enable = enable_q;
    assign lane_base = base_q;

    // Sticky error bits
    logic [23:0] error_clear;
    logic [23:0] error_event;

    assign error_clear = (commit & is_error) ? apb_pwdata[23:0] : 24'd0;
    assign error_event = error_toggles_seen ^ error_seen_q;

    always_ff @(posedge pclk) begin
        error_seen_q <= error_toggles_seen;
    end

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            error_q <= '0;
        end else begin
            error_q <= (error_q & ~error_clear) | error_event;
        end
    end

endmodule
