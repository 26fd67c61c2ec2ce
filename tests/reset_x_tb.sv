`timescale 1ns/1ps

// Four-state check that no control output of the engine is unknown once a reset has acted
module engine_reset_x_tb;

  // Ports reach a known level at most four cycles after the first edge that samples a reset low
  localparam int RESET_ENTRY_CYCLES = 4;
  localparam int RESET_HOLD_CYCLES = 16;
  localparam int APB_RESET_HOLD_CYCLES = 10;
  localparam int PAGES = 4;
  localparam longint WATCHDOG_NS = 60000;

  localparam logic [11:0] LANE_ENABLE = 12'h000;
  localparam logic [11:0] LANE_STATUS = 12'h004;
  localparam logic [11:0] PAGES_DONE = 12'h100;
  localparam logic [11:0] LANE_BASE = 12'h200;

  // Clocks and resets, low from time 0
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  always #0.5 clk = ~clk;

  initial begin
    #2.35;
    forever #5.0 pclk = ~pclk;
  end

  // Data inputs stay unknown until the host uses them, so that only the valids and
  // the resets can bring the control outputs to a known level
  logic         in_valid = 0;
  logic         in_ready;
  logic [511:0] in_data;
  logic [2:0]   in_lane;
  logic         wr_valid;
  logic         wr_ready = 1;
  logic [511:0] wr_data;
  logic [39:0]  wr_addr;
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [7:0]   cmd_tag;
  logic [2:0]   cmd_lane;
  logic         cpl_valid;
  logic         cpl_ready = 1;
  logic [63:0]  cpl_data;
  logic         free_valid = 0;
  logic         free_ready;
  logic [31:0]  free_data;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic [48:0]  scan_in;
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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("RESET X FAIL: %t: %s", $realtime, message);
  endtask

  // Reset windows, in cycles of each clock
  longint cycle = 0;
  longint pclk_cycle = 0;
  longint core_acted = -1;
  longint bank_acted = -1;
  longint core_checked = 0;
  longint bank_checked = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && core_acted < 0)
      core_acted = cycle + RESET_ENTRY_CYCLES;
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    if (!presetn && bank_acted < 0)
      bank_acted = pclk_cycle + RESET_ENTRY_CYCLES;
  end

  // Outputs are judged mid-cycle, away from the edges that move them
  always @(negedge clk)
    if (core_acted >= 0 && cycle >= core_acted) begin
      core_checked++;
      if ($isunknown({in_ready, cmd_ready, free_ready, wr_valid, cpl_valid}))
        fail($sformatf("core cycle %0d: in_ready %b cmd_ready %b free_ready %b wr_valid %b cpl_valid %b",
                       cycle, in_ready, cmd_ready, free_ready, wr_valid, cpl_valid));
    end

  always @(negedge pclk)
    if (bank_acted >= 0 && pclk_cycle >= bank_acted) begin
      bank_checked++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("pclk cycle %0d: apb_pready %b apb_pslverr %b", pclk_cycle, apb_pready, apb_pslverr));
    end

  // Write stream and completions
  int completions = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (wr_valid === 1 && wr_ready)
      writes++;
    if (cpl_valid === 1 && cpl_ready)
      completions++;
  end

  // Host
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1 && waited < 40);
    if (apb_pready !== 1)
      fail($sformatf("APB access to %h never completed", address));
    read_data = apb_prdata;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic send_command(input logic [7:0] tag, input logic [2:0] lane);
    @(negedge clk);
    cmd_valid = 1;
    cmd_tag = tag;
    cmd_lane = lane;
    do @(posedge clk); while (cmd_ready !== 1);
    @(negedge clk);
    cmd_valid = 0;
    cmd_tag = 'x;
    cmd_lane = 'x;
  endtask

  task automatic send_free(input logic [2:0] lane, input logic [2:0] slot_class, input logic [25:0] index);
    @(negedge clk);
    free_valid = 1;
    free_data = {index, slot_class, lane};
    do @(posedge clk); while (free_ready !== 1);
    @(negedge clk);
    free_valid = 0;
    free_data = 'x;
  endtask

  // A zero page, or a page of words that no code shortens
  task automatic send_page(input logic [2:0] lane, input bit random);
    for (int line = 0; line < 64; line++) begin
      @(negedge clk);
      in_valid = 1;
      in_lane = lane;
      for (int word = 0; word < 16; word++)
        in_data[32 * word +: 32] = random ? $urandom : 32'd0;
      do @(posedge clk); while (in_ready !== 1);
    end
    @(negedge clk);
    in_valid = 0;
    in_data = 'x;
    in_lane = 'x;
  endtask

  task automatic wait_enabled(input logic [7:0] lanes);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      apb_access(0, LANE_STATUS, 'x, status);
      if ((status[7:0] & lanes) === lanes)
        return;
    end
    fail($sformatf("lanes %h never reported ENABLED", lanes));
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the traffic did not finish");
    finish_check();
  end

  task automatic finish_check();
    $display("RESET X: %0d core cycles and %0d pclk cycles checked, %0d writes, %0d completions",
             core_checked, bank_checked, writes, completions);
    if (core_checked < 1000 || bank_checked < 100)
      fail("too few cycles checked");
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown or missing results", errors);
      $error("reset check failed");
    end
    $finish;
  endtask

  // Sequence
  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Both resets from power-up, each held beyond its eight-cycle minimum
    repeat (RESET_HOLD_CYCLES) @(posedge clk);
    repeat (APB_RESET_HOLD_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    repeat (12) @(posedge pclk);

    // Lanes 0 and 5 enabled with slots, a packed, a raw and a disabled page
    apb_write(LANE_BASE + 12'h000, 32'h0000_1000);
    apb_write(LANE_BASE + 12'h014, 32'h0000_2000);
    apb_write(LANE_ENABLE, 32'h0000_0021);
    wait_enabled(8'h21);
    send_free(0, 0, 26'h10);
    send_free(0, 7, 26'h20);
    send_free(5, 7, 26'h40);
    send_command(8'h01, 0);
    send_command(8'h02, 0);
    send_command(8'h03, 5);
    send_command(8'h04, 2);
    send_page(0, 0);
    send_page(5, 1);
    send_page(0, 1);
    send_page(2, 1);
    for (int waited = 0; waited < 5000 && completions < PAGES; waited++)
      @(negedge clk);
    if (completions != PAGES)
      fail($sformatf("%0d of %0d completions", completions, PAGES));
    apb_access(0, PAGES_DONE, 'x, value);

    // Each domain's reset alone, then traffic again
    @(negedge clk);
    rst_n = 0;
    repeat (RESET_HOLD_CYCLES) @(negedge clk);
    rst_n = 1;
    repeat (20) @(negedge clk);
    @(negedge pclk);
    presetn = 0;
    repeat (APB_RESET_HOLD_CYCLES) @(negedge pclk);
    presetn = 1;
    repeat (12) @(posedge pclk);
    apb_write(LANE_ENABLE, 32'h0000_0001);
    wait_enabled(8'h01);
    send_free(0, 0, 26'h10);
    send_command(8'h05, 0);
    send_page(0, 0);
    for (int waited = 0; waited < 5000 && completions < PAGES + 1; waited++)
      @(negedge clk);
    if (completions != PAGES + 1)
      fail($sformatf("%0d of %0d completions after the single-domain resets", completions, PAGES + 1));
    apb_access(0, PAGES_DONE, 'x, value);
    repeat (50) @(negedge clk);
    finish_check();
  end

endmodule
