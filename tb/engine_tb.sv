`timescale 1ns/1ps

// Self-checking bench of the engine; +test=NAME picks the run
module engine_tb;

  localparam int MAX_PAGES = 1024;
  localparam int MAX_ROWS = 32768;
  localparam int MAX_FREES = 1024;
  localparam int MAX_BASES = 64;

  localparam logic [11:0] LANE_ENABLE = 12'h000;
  localparam logic [11:0] LANE_STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] PAGES_DONE = 12'h100;
  localparam logic [11:0] LINES_WRITTEN = 12'h120;
  localparam logic [11:0] LINES_IN = 12'h140;
  localparam logic [11:0] COMMANDS = 12'h144;
  localparam logic [11:0] LANE_BASE = 12'h200;
  localparam logic [11:0] UNMAPPED = 12'h080;

  // The ports may still take transfers for four cycles after the first edge that samples
  // a reset low, stay low while the logic behind them is in reset, and are back within
  // eight cycles of the first edge that samples it high.
  localparam int RESET_ENTRY_CYCLES = 4;
  localparam int RESET_EXIT_CYCLES = 3;
  localparam int RESET_RETURN_CYCLES = 8;
  localparam int COUNTER_READ_CYCLES = 8;
  localparam longint WATCHDOG_NS = 400000;

  // Clocks and resets
  real  period_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // Ports
  logic         in_valid = 0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic [2:0]   in_lane = '0;
  logic         wr_valid;
  logic         wr_ready = 1;
  logic [511:0] wr_data;
  logic [39:0]  wr_addr;
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [7:0]   cmd_tag = '0;
  logic [2:0]   cmd_lane = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1;
  logic [63:0]  cpl_data;
  logic         free_valid = 0;
  logic         free_ready;
  logic [31:0]  free_data = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic [48:0]  scan_in = '0;
  logic [48:0]  scan_out;

  engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_lane     (in_lane),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_addr     (wr_addr),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_tag     (cmd_tag),
    .cmd_lane    (cmd_lane),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .free_valid  (free_valid),
    .free_ready  (free_ready),
    .free_data   (free_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Scoreboard
  logic            checking = 0;
  logic            drop_pages = 0;
  logic [7:0]      drop_epoch = '0;
  logic            allow_disable = 0;
  logic [MAX_PAGES-1:0] allow_disable_pages = '0;
  int              scoreboard_errors;
  int              resolved;
  logic [7:0][31:0] lane_writes;
  logic [7:0][31:0] lane_completions;

  engine_scoreboard #(.MAX_PAGES(MAX_PAGES), .MAX_ROWS(MAX_ROWS)) scoreboard (
    .clk                 (clk),
    .checking            (checking),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_data             (wr_data),
    .wr_addr             (wr_addr),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .drop_pages          (drop_pages),
    .drop_epoch          (drop_epoch),
    .allow_disable       (allow_disable),
    .allow_disable_pages (allow_disable_pages),
    .errors              (scoreboard_errors),
    .resolved            (resolved),
    .lane_writes         (lane_writes),
    .lane_completions    (lane_completions)
  );

  // Cases
  string test;
  string cases;
  logic [127:0] page_rows [MAX_PAGES];
  logic [511:0] page_lines [MAX_ROWS];
  logic [63:0]  free_rows [MAX_FREES];
  logic [63:0]  base_rows [MAX_BASES];
  logic [71:0]  model_rows [1];
  int page_count;
  int free_count;
  int base_count;
  int model_line_to_drain;
  int model_allocation;

  function automatic int step_of(int page);
    return int'(page_rows[page][87:80]);
  endfunction

  function automatic int lane_of(int page);
    return int'(page_rows[page][10:8]);
  endfunction

  function automatic logic [39:0] slot_of(int page);
    return page_rows[page][55:16];
  endfunction

  function automatic int free_step(int row);
    return int'(free_rows[row][39:32]);
  endfunction

  function automatic int free_after(int row);
    return int'(free_rows[row][63:52]) - 1;
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %0t: %s", $realtime, message);
  endtask

  // Cycle count and reset windows
  longint cycle = 0;
  longint pclk_cycle = 0;
  logic   rst_n_sampled = 1;
  logic   presetn_sampled = 1;
  longint core_reset_start = -1;
  longint core_reset_end = -1;
  longint apb_reset_start = -1;
  longint apb_reset_end = -1;
  int     core_reset_entry = 8;
  int     apb_reset_entry = 8;
  int     apb_reset_exit = 0;

  // Host models: commands
  int     command_queue [$];
  int     command_current = -1;
  int     command_replace = -1;
  bit     command_pause = 0;
  bit     command_accepted [MAX_PAGES];
  longint command_cycle [MAX_PAGES];
  longint commands_count = 0;

  // Intake
  int     lane_queue [8][$];
  int     lane_line [8];
  int     offered_page = -1;
  int     last_offered_page = 0;
  int     offered_line = 0;
  bit     offered_stray = 0;
  bit     stray_request = 0;
  int     stray_lane = -1;
  longint stray_cycle = -1;
  int     last_lane = 7;
  bit     intake_pause = 0;
  longint first_line_cycle [MAX_PAGES];
  longint last_line_cycle [MAX_PAGES];
  longint lines_in_count = 0;
  longint gap_from = -1;
  longint gap_to = -1;
  longint window_from = -1;
  longint window_to = -1;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  real    window_start_ns = 0;
  real    window_end_ns = 0;

  // Freed slots
  int     free_queue [$];
  int     free_current = -1;
  int     free_replace = -1;
  bit     free_pause = 0;
  bit     free_sent [MAX_FREES];
  bit     free_scheduled [MAX_FREES];
  longint free_cycle [MAX_FREES];
  bit     during_frees_armed = 0;
  int     during_step = 0;

  // Write stream and completion back-pressure
  int     write_mode = 0;
  int     completion_mode = 0;
  int     burst_left = 0;
  logic [31:0] random_state = 32'h2545F491;

  // Expected register state
  logic [31:0] expected_error = '0;
  logic [7:0]  lane_enables = '0;

  // Latency probe
  int     probe_page = -1;
  longint probe_write_cycle = -1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock is offset so that its edges never meet the core clock's
  initial begin
    #2.35;
    forever #5.0 pclk = ~pclk;
  end

  // Cycles count on the falling edge, so that every process sees one number at a rising edge
  always @(negedge clk)
    cycle++;

  always @(negedge pclk)
    pclk_cycle++;

  // Core-side monitors
  always @(posedge clk) begin
    if (rst_n !== rst_n_sampled) begin
      if (!rst_n)
        core_reset_start = cycle;
      else
        core_reset_end = cycle;
    end
    rst_n_sampled = rst_n;

    if (core_reset_start >= 0 && cycle > core_reset_start + core_reset_entry
        && (core_reset_end < core_reset_start || cycle <= core_reset_end + RESET_EXIT_CYCLES)) begin
      if ({in_ready, cmd_ready, free_ready, wr_valid, cpl_valid} !== 5'b0)
        fail($sformatf("core reset: in_ready %b cmd_ready %b free_ready %b wr_valid %b cpl_valid %b, all must be 0",
                       in_ready, cmd_ready, free_ready, wr_valid, cpl_valid));
    end else if (checking) begin
      if ($isunknown({in_ready, cmd_ready, free_ready, wr_valid, cpl_valid}))
        fail("unknown ready or valid output");
      if (wr_valid && $isunknown({wr_addr, wr_data}))
        fail("unknown write-stream payload");
      if (cpl_valid && $isunknown(cpl_data))
        fail("unknown completion payload");
    end

    if (probe_page >= 0 && probe_write_cycle < 0 && wr_valid && wr_addr == slot_of(probe_page))
      probe_write_cycle = cycle;
  end

  // Command driver
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_accepted[command_current] = 1;
      command_cycle[command_current] = cycle;
      commands_count++;
      command_current = -1;
      cmd_valid <= 0;
    end
    if (command_replace >= 0) begin
      command_queue.delete();
      command_current = command_replace;
      command_replace = -1;
      cmd_valid <= 1;
      cmd_tag <= page_rows[command_current][7:0];
      cmd_lane <= page_rows[command_current][10:8];
    end else if (command_current < 0 && !command_pause && command_queue.size() > 0) begin
      command_current = command_queue.pop_front();
      cmd_valid <= 1;
      cmd_tag <= page_rows[command_current][7:0];
      cmd_lane <= page_rows[command_current][10:8];
    end
  end

  // Intake driver: lines rotate over the lanes whose page command has been taken
  always @(posedge clk) begin
    if (lines_in_count >= gap_from && lines_in_count < gap_to && !(in_valid && in_ready))
      fail($sformatf("intake gap at line %0d: in_valid %b in_ready %b", lines_in_count, in_valid, in_ready));

    if (in_valid && in_ready) begin
      lines_in_count++;
      if (offered_stray) begin
        stray_cycle = cycle;
        offered_stray = 0;
      end else begin
        if (offered_line == 0)
          first_line_cycle[offered_page] = cycle;
        if (offered_line == 63)
          last_line_cycle[offered_page] = cycle;
      end
      if (lines_in_count == window_from) begin
        window_start_cycle = cycle;
        window_start_ns = $realtime;
      end
      if (lines_in_count == window_to) begin
        window_end_cycle = cycle;
        window_end_ns = $realtime;
      end
      offered_page = -1;
      in_valid <= 0;
    end

    if (stray_request) begin
      stray_request = 0;
      if (offered_page >= 0) begin
        stray_lane = lane_of(offered_page);
      end else begin
        stray_lane = lane_of(last_offered_page);
        for (int lane = 0; lane < 8; lane++)
          if (lane_line[lane] > 0 && lane_queue[lane].size() > 0)
            stray_lane = lane;
        in_valid <= 1;
        in_data <= lane_queue[stray_lane].size() > 0
                   ? page_lines[int'(page_rows[lane_queue[stray_lane][0]][79:64]) * 64 + lane_line[stray_lane]]
                   : page_lines[0];
        in_lane <= 3'(stray_lane);
      end
      offered_page = -1;
      offered_stray = 1;
      for (int lane = 0; lane < 8; lane++) begin
        lane_queue[lane].delete();
        lane_line[lane] = 0;
      end
    end

    if (offered_page < 0 && !offered_stray && !intake_pause) begin
      for (int offset = 1; offset <= 8; offset++) begin
        int lane;
        int page;
        lane = (last_lane + offset) % 8;
        // A command taken at this same edge counts from the next one
        if (lane_queue[lane].size() == 0 || !command_accepted[lane_queue[lane][0]]
            || command_cycle[lane_queue[lane][0]] >= cycle)
          continue;
        page = lane_queue[lane][0];
        offered_page = page;
        last_offered_page = page;
        offered_line = lane_line[lane];
        last_lane = lane;
        in_valid <= 1;
        in_data <= page_lines[int'(page_rows[page][79:64]) * 64 + lane_line[lane]];
        in_lane <= 3'(lane);
        lane_line[lane]++;
        if (lane_line[lane] == 64) begin
          lane_line[lane] = 0;
          void'(lane_queue[lane].pop_front());
        end
        break;
      end
    end
  end

  // Freed-slot driver
  task automatic note_free_status(int row);
    int lane;
    lane = int'(free_rows[row][2:0]);
    case (free_rows[row][49:48])
      2'd1: expected_error[lane] = 1;
      2'd2: expected_error[8 + lane] = 1;
      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    if (free_valid && free_ready) begin
      free_sent[free_current] = 1;
      free_cycle[free_current] = cycle;
      note_free_status(free_current);
      free_current = -1;
      free_valid <= 0;
    end
    if (free_replace >= 0) begin
      free_queue.delete();
      free_current = free_replace;
      free_replace = -1;
      free_valid <= 1;
      free_data <= free_rows[free_current][31:0];
    end else if (free_current < 0 && !free_pause && free_queue.size() > 0) begin
      free_current = free_queue.pop_front();
      free_valid <= 1;
      free_data <= free_rows[free_current][31:0];
    end

    // Frees that follow a page are spread over the 32 cycles after its last line, one offset
    // each, so that some of them meet that page's allocation
    if (during_frees_armed) begin
      int ordinal;
      ordinal = 0;
      for (int row = 0; row < free_count; row++) begin
        int after;
        after = free_after(row);
        if (after < 0 || free_step(row) != during_step)
          continue;
        if (!free_scheduled[row] && last_line_cycle[after] >= 0
            && cycle > last_line_cycle[after] + longint'(ordinal % 32)) begin
          free_scheduled[row] = 1;
          free_queue.push_back(row);
        end
        ordinal++;
      end
    end
  end

  // Write-stream and completion readiness
  always @(posedge clk) begin
    case (write_mode)
      0: wr_ready <= 1;
      1: wr_ready <= next_random() % 4 != 0;
      2: begin
        // Long stalls with short openings
        if (burst_left == 0) begin
          wr_ready <= !wr_ready;
          burst_left = wr_ready ? 100 + int'(next_random() % 500) : 8 + int'(next_random() % 48);
        end else
          burst_left--;
      end
      default: wr_ready <= 0;
    endcase
    case (completion_mode)
      0: cpl_ready <= 1;
      1: cpl_ready <= next_random() % 2 != 0;
      default: cpl_ready <= 0;
    endcase
  end

  // APB monitor
  always @(posedge pclk) begin
    if (presetn !== presetn_sampled) begin
      if (!presetn)
        apb_reset_start = pclk_cycle;
      else
        apb_reset_end = pclk_cycle;
    end
    presetn_sampled = presetn;
    if (apb_reset_start >= 0 && pclk_cycle > apb_reset_start + apb_reset_entry
        && (apb_reset_end < apb_reset_start || pclk_cycle <= apb_reset_end + apb_reset_exit)) begin
      if (apb_pready !== 0)
        fail("APB reset: apb_pready must be 0");
    end
    if (checking && apb_pready === 0 && apb_prdata !== '0)
      fail($sformatf("apb_prdata %h while apb_pready is low", apb_prdata));
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    bit counter;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1 && waited < 100);
    counter = !write && address >= PAGES_DONE && address <= COMMANDS;
    if (apb_pready !== 1)
      fail($sformatf("APB access to %h never completed", address));
    else if (counter && waited > COUNTER_READ_CYCLES)
      fail($sformatf("counter read of %h took %0d cycles after its setup cycle", address, waited));
    else if (!counter && waited > 1)
      fail($sformatf("APB access to %h took %0d wait states", address, waited - 1));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, value, unused, error);
    if (error !== 0)
      fail($sformatf("APB write %h to %h: apb_pslverr", value, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(0, address, '0, value, error);
    if (error !== 0)
      fail($sformatf("APB read of %h: apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== want)
      fail($sformatf("%s: read %h from %h, want %h", what, value, address, want));
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] value,
                             input string what);
    logic [31:0] read_data;
    logic error;
    apb_access(write, address, value, read_data, error);
    if (error !== 1)
      fail($sformatf("%s: completed without apb_pslverr", what));
    if (!write && read_data !== 0)
      fail($sformatf("%s: read %h, want 0", what, read_data));
  endtask

  task automatic wait_enabled(input logic [7:0] lanes, input logic [7:0] want);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(LANE_STATUS, status);
      if ((status[7:0] & lanes) == want)
        return;
    end
    fail($sformatf("ENABLED %h for lanes %h never reached %h", status[7:0], lanes, want));
  endtask

  // Core-side waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lines(longint count);
    while (lines_in_count < count)
      @(negedge clk);
  endtask

  function automatic int pages_through(int step);
    int count;
    count = 0;
    for (int page = 0; page < page_count; page++)
      if (step_of(page) <= step)
        count++;
    return count;
  endfunction

  task automatic wait_resolved(int step, int limit);
    int target;
    target = pages_through(step);
    for (int waited = 0; waited < limit && resolved < target; waited++)
      @(negedge clk);
    if (resolved < target)
      fail($sformatf("step %0d: %0d of %0d pages resolved after %0d cycles", step, resolved, target, limit));
  endtask

  // Stimulus
  task automatic push_page(int page);
    command_queue.push_back(page);
    lane_queue[lane_of(page)].push_back(page);
  endtask

  task automatic push_pages(int step, int skip = -1);
    @(negedge clk);
    for (int page = 0; page < page_count; page++)
      if (step_of(page) == step && page != skip)
        push_page(page);
  endtask

  task automatic send_frees(int step, int skip = -1);
    @(negedge clk);
    for (int row = 0; row < free_count; row++)
      if (free_step(row) == step && free_after(row) < 0 && row != skip) begin
        free_scheduled[row] = 1;
        free_queue.push_back(row);
      end
    for (int row = 0; row < free_count; row++)
      if (free_step(row) == step && free_after(row) < 0 && row != skip)
        while (!free_sent[row])
          @(negedge clk);
    wait_cycles(32);
  endtask

  // A lane takes a new base and its enable only once ENABLED and BUSY read 0
  task automatic wait_idle(input logic [7:0] lanes);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(LANE_STATUS, status);
      if (((status[7:0] | status[15:8]) & lanes) == 0)
        return;
    end
    fail($sformatf("ENABLED %h BUSY %h for lanes %h never fell", status[7:0], status[15:8], lanes));
  endtask

  task automatic program_step(int step);
    logic [7:0] lanes;
    logic [7:0] moved;
    lanes = '0;
    moved = '0;
    for (int row = 0; row < base_count; row++)
      if (int'(base_rows[row][47:40]) == step)
        moved[base_rows[row][34:32]] = 1;
    wait_idle(moved & ~lane_enables);
    for (int row = 0; row < base_count; row++)
      if (int'(base_rows[row][47:40]) == step) begin
        apb_write(LANE_BASE + 12'(4 * base_rows[row][34:32]), {1'b0, base_rows[row][30:0]});
        if (base_rows[row][48])
          lanes[base_rows[row][34:32]] = 1;
      end
    lane_enables |= lanes;
    apb_write(LANE_ENABLE, {24'd0, lane_enables});
    wait_enabled(lanes, lanes);
  endtask

  function automatic logic [31:0] base_of(int step, int lane);
    for (int row = 0; row < base_count; row++)
      if (int'(base_rows[row][47:40]) == step && int'(base_rows[row][34:32]) == lane)
        return {1'b0, base_rows[row][30:0]};
    return '0;
  endfunction

  function automatic int first_page(int step, int lane);
    for (int page = 0; page < page_count; page++)
      if (step_of(page) == step && (lane < 0 || lane_of(page) == lane))
        return page;
    return -1;
  endfunction

  function automatic int first_free(int step);
    for (int row = 0; row < free_count; row++)
      if (free_step(row) == step)
        return row;
    return -1;
  endfunction

  // A page whose last line the intake has taken has had its first line coded, because the
  // lane holds at most four lines, so it must finish; any later page may end disabled
  task automatic mark_may_disable(logic [7:0] lanes, int epoch);
    @(negedge clk);
    for (int page = 0; page < page_count; page++)
      allow_disable_pages[page] = lanes[lane_of(page)] && int'(page_rows[page][95:88]) <= epoch
                                  && last_line_cycle[page] < 0;
    allow_disable = 1;
    @(negedge clk);
    allow_disable = 0;
  endtask

  // Line-to-drain latency of one page on an otherwise idle engine. The command goes
  // well ahead of the lines, so that the figure does not depend on the command path.
  task automatic probe_latency(int page, output longint line_to_drain);
    int earlier;
    wait_cycles(64);
    earlier = resolved;
    @(negedge clk);
    probe_page = page;
    probe_write_cycle = -1;
    command_queue.push_back(page);
    while (!command_accepted[page])
      @(negedge clk);
    wait_cycles(32);
    lane_queue[lane_of(page)].push_back(page);
    for (int waited = 0; waited < 4000 && resolved == earlier; waited++)
      @(negedge clk);
    if (resolved == earlier || probe_write_cycle < 0 || first_line_cycle[page] < 0) begin
      fail($sformatf("latency probe: page %0d gave no write", page));
      line_to_drain = -1;
    end else
      line_to_drain = probe_write_cycle - first_line_cycle[page];
    probe_page = -1;
  endtask

  // The allocation latency has no port of its own. We take the measured line-to-drain
  // latency less the model's stages outside the allocator (its line-to-drain latency
  // minus its allocation latency), so a slip in any stage fails one of the two figures.
  function automatic longint allocation_from(longint line_to_drain);
    return line_to_drain - (longint'(model_line_to_drain) - longint'(model_allocation));
  endfunction

  function automatic bit model_has_latency();
    return model_rows[0][31:0] != 32'hFFFFFFFF;
  endfunction

  // One line for each lane while no lane is owed any: each must be dropped and flagged
  task automatic send_stray_lines();
    @(negedge clk);
    intake_pause = 1;
    while (in_valid)
      @(negedge clk);
    for (int lane = 0; lane < 8; lane++) begin
      offered_stray = 1;
      in_valid <= 1;
      in_data <= page_lines[lane];
      in_lane <= 3'(lane);
      while (offered_stray)
        @(negedge clk);
      expected_error[16 + lane] = 1;
    end
    intake_pause = 0;
  endtask

  // Exact counter read with the intake held still
  task automatic read_lines_in(string what);
    @(negedge clk);
    intake_pause = 1;
    while (in_valid)
      @(negedge clk);
    wait_cycles(8);
    apb_expect(LINES_IN, 32'(lines_in_count), what);
    @(negedge clk);
    intake_pause = 0;
  endtask

  // Every counter, with no page finished since the core's last reset
  task automatic expect_fresh_counters(string when, longint lines_in, longint commands);
    for (int lane = 0; lane < 8; lane++) begin
      apb_expect(PAGES_DONE + 12'(4 * lane), '0, $sformatf("PAGES_DONE lane %0d %s", lane, when));
      apb_expect(LINES_WRITTEN + 12'(4 * lane), '0, $sformatf("LINES_WRITTEN lane %0d %s", lane, when));
    end
    apb_expect(LINES_IN, 32'(lines_in), {"LINES_IN ", when});
    apb_expect(COMMANDS, 32'(commands), {"COMMANDS ", when});
  endtask

  task automatic expect_bank_reset_values(string when);
    apb_expect(LANE_ENABLE, '0, {"LANE_ENABLE ", when});
    apb_expect(ERROR, '0, {"ERROR ", when});
    for (int lane = 0; lane < 8; lane++)
      apb_expect(LANE_BASE + 12'(4 * lane), '0, $sformatf("LANE_BASE %0d %s", lane, when));
  endtask

  // Each bit of ERROR clears alone, and a write of zeros clears none
  task automatic clear_errors_one_by_one(logic [31:0] bits);
    apb_expect(ERROR, expected_error, "ERROR before the clears");
    apb_write(ERROR, '0);
    apb_expect(ERROR, expected_error, "ERROR after writing zeros");
    for (int bit_index = 0; bit_index < 24; bit_index++)
      if (bits[bit_index]) begin
        apb_write(ERROR, 32'd1 << bit_index);
        expected_error[bit_index] = 0;
        apb_expect(ERROR, expected_error, $sformatf("ERROR after clearing bit %0d", bit_index));
      end
  endtask

  // End of a run
  task automatic check_registers();
    logic [31:0] value;
    wait_cycles(200);
    for (int lane = 0; lane < 8; lane++) begin
      apb_expect(PAGES_DONE + 12'(4 * lane), lane_completions[lane], $sformatf("PAGES_DONE lane %0d", lane));
      apb_expect(LINES_WRITTEN + 12'(4 * lane), lane_writes[lane], $sformatf("LINES_WRITTEN lane %0d", lane));
    end
    apb_expect(LINES_IN, 32'(lines_in_count), "LINES_IN");
    apb_expect(COMMANDS, 32'(commands_count), "COMMANDS");
    apb_expect(ERROR, expected_error, "ERROR");
    apb_read(LANE_STATUS, value);
    if (value[16:0] !== {1'b0, 8'h00, lane_enables})
      fail($sformatf("LANE_STATUS %h at rest, want ENABLED %h, BUSY 0, CORE_RESET 0", value, lane_enables));
  endtask

  task automatic finish_bench();
    errors += scoreboard_errors;
    if (resolved != page_count && errors == 0)
      fail($sformatf("%0d of %0d pages resolved", resolved, page_count));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
      $error("run %s failed", test);
    end
    $finish;
  endtask

  // Common start: both resets, then the run's first bases and enables
  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    repeat (16) @(posedge clk);
    repeat (10) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    repeat (8) @(posedge pclk);
    wait_cycles(8);
    checking = 1;
    core_reset_entry = RESET_ENTRY_CYCLES;
    apb_reset_entry = RESET_ENTRY_CYCLES;
    check_power_up_values();
  endtask

  task automatic check_power_up_values();
    logic [31:0] value;
    expect_bank_reset_values("after power-up");
    apb_read(LANE_STATUS, value);
    if (value[16:0] !== '0)
      fail($sformatf("LANE_STATUS %h after power-up, want ENABLED 0, BUSY 0, CORE_RESET 0", value));
    expect_fresh_counters("after power-up", 0, 0);
  endtask

  task automatic begin_run();
    power_up();
    program_step(0);
    send_frees(0);
  endtask

  // Runs
  task automatic run_workload();
    longint total;
    longint rate;
    real idle_start_ns;

    begin_run();
    total = 64 * pages_through(0);
    window_from = 1024;
    window_to = total - 1024;
    push_pages(0);
    wait_resolved(0, 200000);
    if (window_end_cycle <= window_start_cycle) begin
      fail("workload: no steady window");
      return;
    end
    rate = (window_to - window_from) * 1000 / (window_end_cycle - window_start_cycle);
    $display("FIGURE intake_lines_per_kcycle %0d", rate);
    $display("FIGURE busy_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE busy_end_ns %0d", longint'(window_end_ns));

    wait_cycles(300);
    idle_start_ns = $realtime;
    wait_cycles(3000);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_registers();
  endtask

  task automatic run_raw_lanes();
    longint total;
    begin_run();
    total = 64 * pages_through(0);
    gap_from = 512;
    gap_to = total - 256;
    window_from = gap_from;
    window_to = gap_to;
    push_pages(0);
    wait_resolved(0, 100000);
    if (window_end_cycle > window_start_cycle)
      $display("FIGURE raw_intake_lines_per_kcycle %0d",
               (window_to - window_from) * 1000 / (window_end_cycle - window_start_cycle));
    check_registers();
  endtask

  task automatic run_mixed();
    write_mode = 1;
    begin_run();
    push_pages(0);
    wait_resolved(0, 100000);
    write_mode = 0;

    // Every lane codes the page of matches against each word of the beat ahead
    program_step(1);
    send_frees(1);
    push_pages(1);
    wait_resolved(1, 100000);
    check_registers();
  endtask

  task automatic run_allocation();
    longint line_to_drain;
    longint worst;

    begin_run();
    wait_cycles(64);
    apb_expect(ERROR, expected_error, "ERROR after frees");
    if (expected_error != 32'h0000_8008)
      fail($sformatf("allocation: the cases should overflow lane 3 and free into lane 7, got %h", expected_error));
    apb_write(ERROR, 32'h0000_0008);
    apb_expect(ERROR, 32'h0000_8000, "ERROR after clearing FREE_OVERFLOW");
    apb_write(ERROR, 32'h0000_8000);
    apb_expect(ERROR, 32'h0, "ERROR after clearing FREE_DISABLED");
    expected_error = '0;

    @(negedge clk);
    during_step = 0;
    during_frees_armed = 1;
    push_pages(0);
    wait_resolved(0, 150000);
    for (int row = 0; row < free_count; row++)
      if (free_step(row) == 0 && !free_sent[row])
        fail($sformatf("free row %0d was never sent", row));

    send_frees(1);
    worst = -1;
    for (int page = 0; page < page_count; page++)
      if (step_of(page) == 1) begin
        probe_latency(page, line_to_drain);
        $display("allocation probe: tag %0d class %0d line-to-drain %0d cycles", page_rows[page][7:0],
                 page_rows[page][15:13], line_to_drain);
        if (line_to_drain > worst)
          worst = line_to_drain;
      end
    if (!model_has_latency())
      fail("the Specification's Latencies table gives no line-to-drain value, so the allocation latency cannot be derived");
    else begin
      $display("FIGURE alloc_latency_cycles %0d", allocation_from(worst));
      if (allocation_from(worst) > model_allocation)
        fail($sformatf("allocation latency %0d cycles, the model's is %0d", allocation_from(worst), model_allocation));
    end

    // No slot on every enabled lane, then slots and more pages on each
    push_pages(2);
    wait_resolved(2, 20000);
    send_frees(3);
    push_pages(3);
    wait_resolved(3, 100000);

    send_stray_lines();
    wait_cycles(200);
    clear_errors_one_by_one(32'h00FF_0000);
    check_registers();
  endtask

  task automatic run_backpressure();
    write_mode = 2;
    begin_run();
    push_pages(0);
    wait_resolved(0, 200000);

    // Random readiness on both outputs
    write_mode = 1;
    completion_mode = 1;
    push_pages(1);
    wait_resolved(1, 100000);
    write_mode = 0;
    completion_mode = 0;

    // Raw pages behind a stopped write stream, until the intake has stood still for a
    // while because the lanes hold all their buffers; the drains then free them one by one
    // while the queued pages take them again
    send_frees(2);
    @(negedge clk);
    write_mode = 3;
    push_pages(2);
    wait_intake_stopped(300, 20000);
    write_mode = 0;
    wait_resolved(2, 100000);
    check_registers();
  endtask

  task automatic wait_intake_stopped(int quiet, int limit);
    longint seen;
    int still;
    seen = lines_in_count;
    still = 0;
    for (int waited = 0; waited < limit && still < quiet; waited++) begin
      @(negedge clk);
      still = lines_in_count == seen ? still + 1 : 0;
      seen = lines_in_count;
    end
    $display("intake stood still at %0d lines", lines_in_count);
  endtask

  task automatic check_first_transfer(string what, longint taken);
    if (taken <= core_reset_end + RESET_EXIT_CYCLES || taken > core_reset_end + RESET_RETURN_CYCLES + 1)
      fail($sformatf("%s taken at cycle %0d, reset released at cycle %0d", what, taken, core_reset_end));
    else
      $display("%s taken %0d cycles after the reset was released", what, taken - core_reset_end);
  endtask

  task automatic run_core_reset();
    int held_page;
    int held_free;
    logic [31:0] value;
    logic error;

    begin_run();
    push_pages(0);
    wait_lines(600);

    // Reset in mid-traffic. Offers stand still until the logic is in reset, because
    // anything taken before then is dropped with the rest.
    held_page = first_page(1, -1);
    held_free = first_free(1);
    @(negedge clk);
    rst_n = 0;
    fork
      // A counter read set up as the reset arrives: its request reaches a core already in reset
      begin
        apb_access(0, COMMANDS, '0, value, error);
        if (error !== 1 || value !== 0)
          fail($sformatf("counter read as the core enters reset: apb_pslverr %b data %h, want 1 and 0",
                         error, value));
      end
      begin
        @(negedge clk);
        intake_pause = 1;
        command_pause = 1;
        free_pause = 1;
        wait_cycles(RESET_ENTRY_CYCLES);
        drop_pages = 1;
        drop_epoch = 8'd1;
        stray_request = 1;
        command_replace = held_page;
        free_replace = held_free;
        lines_in_count = 0;
        commands_count = 0;
        @(negedge clk);
        drop_pages = 0;
      end
    join

    // Status and a counter read while the core is held
    repeat (3) @(posedge pclk);
    apb_read(LANE_STATUS, value);
    if (!value[16])
      fail($sformatf("LANE_STATUS %h during core reset: CORE_RESET is 0", value));
    apb_access(0, PAGES_DONE, '0, value, error);
    if (error !== 1 || value !== 0)
      fail($sformatf("counter read during core reset: apb_pslverr %b data %h, want 1 and 0", error, value));
    wait_cycles(20);
    rst_n = 1;

    // A stray line of a dropped page, a command and a free wait across the reset
    wait_cycles(RESET_RETURN_CYCLES + 8);
    check_first_transfer("stray intake line", stray_cycle);
    check_first_transfer("held command", command_cycle[held_page]);
    check_first_transfer("held free", free_cycle[held_free]);
    if (stray_lane >= 0)
      expected_error[16 + stray_lane] = 1;

    // The reset left no page behind: counters restart, and only the held command's lane is busy
    expect_fresh_counters("after core reset", lines_in_count, commands_count);
    apb_read(LANE_STATUS, value);
    if (value[16:8] !== {1'b0, 8'(1 << lane_of(held_page))})
      fail($sformatf("LANE_STATUS %h after core reset, want BUSY %h (the held command's lane) and CORE_RESET 0",
                     value, 8'(1 << lane_of(held_page))));
    command_pause = 0;
    free_pause = 0;

    @(negedge clk);
    lane_queue[lane_of(held_page)].push_back(held_page);
    intake_pause = 0;
    wait_enabled(8'h7F, 8'h7F);
    send_frees(1, held_free);
    push_pages(1, held_page);
    wait_resolved(1, 100000);
    check_registers();
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic error;
    int waited;
    int lane4_page;
    int held_page;
    int lane4_done;

    begin_run();
    push_pages(0);
    wait_lines(700);

    // One counter read before the bank's reset leaves the core's answer toggle opposite to
    // the request toggle that the reset clears
    read_lines_in("LINES_IN before APB reset");

    // Register bank reset in mid-traffic
    @(posedge pclk);
    presetn <= 0;
    lane_enables = '0;
    mark_may_disable(8'hFF, 0);
    repeat (10) @(posedge pclk);

    // An access set up in the first cycle after presetn rises waits for the bank and completes
    @(posedge pclk);
    presetn <= 1;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= LANE_ENABLE;
    expected_error = '0;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 1;
    @(posedge pclk);
    while (apb_pready !== 1 && waited < 40) begin
      @(posedge pclk);
      waited++;
    end
    if (apb_pready !== 1 || waited > RESET_RETURN_CYCLES || apb_pslverr !== 0 || apb_prdata !== 0)
      fail($sformatf("access set up in the first cycle after presetn rose: pready %b %0d cycles later, pslverr %b, prdata %h",
                     apb_pready, waited + 1, apb_pslverr, apb_prdata));
    else
      $display("access set up in the first cycle after presetn rose completed %0d cycles later", waited + 1);
    apb_psel <= 0;
    apb_penable <= 0;
    expect_bank_reset_values("after APB reset");
    read_lines_in("LINES_IN after APB reset");

    wait_enabled(8'hFF, 8'h00);
    wait_resolved(0, 100000);

    // New bases; the bank refuses a base write to an enabled lane and bad addresses
    program_step(1);
    apb_refused(1, LANE_BASE + 12'd8, 32'h0012_3400, "base write to enabled lane 2");
    apb_expect(LANE_BASE + 12'd8, base_of(1, 2), "LANE_BASE 2 after refused write");
    apb_refused(0, UNMAPPED, '0, "read of an unmapped address");
    apb_refused(1, LANE_STATUS, 32'hFFFF_FFFF, "write to LANE_STATUS");
    send_frees(1);
    push_pages(1);

    // One more page for lane 4 is commanded now, but its lines are held until the lane has
    // dropped ENABLED, so it is still queued when the enable falls
    held_page = first_page(2, 4);
    @(negedge clk);
    command_queue.push_back(held_page);

    // Disable lane 4 once every step 1 page of it has started, so that each of them
    // must finish with the old base
    lane4_page = -1;
    for (int page = 0; page < page_count; page++)
      if (step_of(page) == 1 && lane_of(page) == 4)
        lane4_page = page;
    while (last_line_cycle[lane4_page] < 0)
      @(negedge clk);
    for (waited = 0; waited < 2000 && !command_accepted[held_page]; waited++)
      @(negedge clk);
    if (!command_accepted[held_page])
      fail("the held lane 4 page was not commanded before the disable");

    // Completions are held, so that ENABLED cannot fall before the refused writes
    completion_mode = 2;
    lane_enables[4] = 0;
    apb_write(LANE_ENABLE, {24'd0, lane_enables});
    apb_refused(1, LANE_BASE + 12'd16, base_of(3, 4), "base write while lane 4 is ENABLED");
    apb_expect(LANE_BASE + 12'd16, base_of(1, 4), "LANE_BASE 4 after refused write");
    apb_refused(1, LANE_ENABLE, {24'd0, lane_enables | 8'h10}, "enable of lane 4 while ENABLED is 1");
    apb_expect(LANE_ENABLE, {24'd0, lane_enables}, "LANE_ENABLE after refused write");
    completion_mode = 0;

    // ENABLED falls with the held page still queued, and BUSY must stay up for it
    value = '1;
    for (int poll = 0; poll < 400 && value[4]; poll++)
      apb_read(LANE_STATUS, value);
    if (value[4])
      fail("lane 4 ENABLED never fell after its disable");
    if (!value[12])
      fail($sformatf("LANE_STATUS %h: lane 4 BUSY is 0 while a page commanded for it has not completed", value));

    // Setting bit 4 is refused while BUSY is 1, and the clear of bit 0 in the same write is dropped too
    apb_refused(1, LANE_ENABLE, {24'd0, (lane_enables | 8'h10) & ~8'h01}, "enable of lane 4 while BUSY is 1");
    apb_expect(LANE_ENABLE, {24'd0, lane_enables}, "LANE_ENABLE after the write refused for BUSY");
    wait_cycles(40);
    apb_read(LANE_STATUS, value);
    if (value[4] || !value[12])
      fail($sformatf("LANE_STATUS %h after the refused enable: lane 4 must stay disabled and busy", value));

    // The held page's lines now reach a disabled lane: it ends disabled and writes nothing
    @(negedge clk);
    lane_queue[4].push_back(held_page);
    lane4_done = 0;
    for (int page = 0; page < page_count; page++)
      if (step_of(page) <= 2 && lane_of(page) == 4)
        lane4_done++;

    // Software sequence: ENABLED and BUSY low, base, enable, then the free slots again
    value = '1;
    for (int poll = 0; poll < 400 && (value[4] || value[12]); poll++)
      apb_read(LANE_STATUS, value);
    if (value[4] || value[12])
      fail($sformatf("LANE_STATUS %h: lane 4 never became idle", value));
    else if (lane_completions[4] != lane4_done)
      fail($sformatf("lane 4 BUSY fell after %0d of its %0d completions", lane_completions[4], lane4_done));
    wait_resolved(2, 100000);
    program_step(3);
    apb_expect(LANE_BASE + 12'd16, base_of(3, 4), "LANE_BASE 4 after the disable");
    send_frees(3);
    push_pages(3);
    wait_resolved(3, 100000);
    check_registers();
  endtask

  task automatic run_disable();
    longint total;
    int earlier [8];

    begin_run();
    total = 64 * pages_through(0);
    gap_from = 256;
    gap_to = total - 384;
    push_pages(0);

    // Lane 3 is disabled with pages queued; the intake must not stall
    wait_lines(600);
    lane_enables[3] = 0;
    mark_may_disable(8'h08, 0);
    apb_write(LANE_ENABLE, {24'd0, lane_enables});
    wait_resolved(0, 100000);
    wait_enabled(8'h08, 8'h00);
    gap_from = -1;

    // With the write stream stopped, no-slot and disabled completions still leave
    @(negedge clk);
    write_mode = 3;
    send_frees(2);
    for (int lane = 0; lane < 8; lane++)
      earlier[lane] = lane_completions[lane];
    push_pages(2);
    for (int waited = 0; waited < 4000; waited++) begin
      if (lane_completions[2] > earlier[2] && lane_completions[5] > earlier[5] && lane_completions[7] > earlier[7])
        break;
      @(negedge clk);
    end
    if (!(lane_completions[2] > earlier[2] && lane_completions[5] > earlier[5] && lane_completions[7] > earlier[7]))
      fail("no-slot and disabled completions waited for the stopped write stream");
    if (lane_completions[0] != earlier[0])
      fail("lane 0 completed while its writes were held");
    write_mode = 0;
    wait_resolved(2, 100000);

    // Lane 3 comes back with a new base and new slots
    program_step(3);
    send_frees(3);
    push_pages(3);
    wait_resolved(3, 100000);
    check_registers();
  endtask

  task automatic run_latency();
    longint line_to_drain;
    longint worst;

    begin_run();
    worst = -1;
    for (int page = 0; page < page_count; page++) begin
      probe_latency(page, line_to_drain);
      $display("latency probe: tag %0d lane %0d outcome %0d line-to-drain %0d cycles", page_rows[page][7:0],
               lane_of(page), page_rows[page][12:11], line_to_drain);
      if (line_to_drain > worst)
        worst = line_to_drain;
      if (model_has_latency() && line_to_drain != model_line_to_drain)
        fail($sformatf("line-to-drain %0d cycles, the model's is %0d", line_to_drain, model_line_to_drain));
    end
    $display("FIGURE line_to_drain_cycles %0d", worst);
    if (!model_has_latency())
      fail("the Specification's Latencies table gives no line-to-drain value to compare with");
    else begin
      $display("FIGURE alloc_latency_cycles %0d", allocation_from(worst));
      if (allocation_from(worst) != model_allocation)
        fail($sformatf("allocation latency %0d cycles, the model's is %0d", allocation_from(worst), model_allocation));
    end
    check_registers();
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    for (int row = 0; row < MAX_PAGES; row++)
      page_rows[row] = '1;
    for (int row = 0; row < MAX_FREES; row++)
      free_rows[row] = '1;
    for (int row = 0; row < MAX_BASES; row++)
      base_rows[row] = '1;
    model_rows[0] = '1;
    $readmemh({cases, "/", test, "_pages.hex"}, page_rows);
    $readmemh({cases, "/", test, "_frees.hex"}, free_rows);
    $readmemh({cases, "/", test, "_bases.hex"}, base_rows);
    $readmemh({cases, "/pages.hex"}, page_lines);
    $readmemh({cases, "/model.hex"}, model_rows);
    page_count = 0;
    while (page_count < MAX_PAGES && page_rows[page_count] != '1)
      page_count++;
    free_count = 0;
    while (free_count < MAX_FREES && free_rows[free_count] != '1)
      free_count++;
    base_count = 0;
    while (base_count < MAX_BASES && base_rows[base_count] != '1)
      base_count++;
    model_line_to_drain = int'(model_rows[0][31:0]);
    model_allocation = int'(model_rows[0][63:32]);
    for (int page = 0; page < MAX_PAGES; page++) begin
      command_accepted[page] = 0;
      command_cycle[page] = -1;
      first_line_cycle[page] = -1;
      last_line_cycle[page] = -1;
    end
    for (int row = 0; row < MAX_FREES; row++) begin
      free_sent[row] = 0;
      free_scheduled[row] = 0;
      free_cycle[row] = -1;
    end
    for (int lane = 0; lane < 8; lane++)
      lane_line[lane] = 0;

    if (page_count == 0 || base_count == 0 || model_rows[0] === '1) begin
      fail({"cases for run ", test, " not found under ", cases});
      finish_bench();
    end

    case (test)
      "workload":     run_workload();
      "raw4":         run_raw_lanes();
      "mixed":        run_mixed();
      "alloc":        run_allocation();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "disable":      run_disable();
      "latency":      run_latency();
      default:        fail({"unknown run ", test});
    endcase
    finish_bench();
  end

endmodule
