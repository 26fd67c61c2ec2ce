`timescale 1ns/1ps

// Checks every write-stream line and completion against the reference model's cases
module engine_scoreboard #(
  parameter int MAX_PAGES = 1024,
  parameter int MAX_ROWS = 32768
) (
  input  logic         clk,
  input  logic         checking,
  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic [39:0]  wr_addr,
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [63:0]  cpl_data,
  input  logic         drop_pages,
  input  logic [7:0]   drop_epoch,
  input  logic         allow_disable,
  input  logic [MAX_PAGES-1:0] allow_disable_pages,
  output int           errors,
  output int           resolved,
  output logic [7:0][31:0] lane_writes,
  output logic [7:0][31:0] lane_completions
);

  localparam int OUTCOME_PACKED = 0;
  localparam int OUTCOME_RAW = 1;
  localparam int OUTCOME_DISABLED = 3;

  // Cases
  logic [127:0] page_rows [MAX_PAGES];
  logic [511:0] page_lines [MAX_ROWS];
  logic [511:0] image_lines [MAX_ROWS];
  int page_count;

  // Per page
  int   written [MAX_PAGES];
  longint last_write_cycle [MAX_PAGES];
  bit   done [MAX_PAGES];
  bit   dropped [MAX_PAGES];
  bit   may_disable [MAX_PAGES];
  bit   must_disable [MAX_PAGES];

  // Per lane, in command order
  int lane_pages [8][$];
  int write_position [8];
  int completion_position [8];
  int disabled_epoch [8];

  longint cycle;
  logic         held_wr_valid;
  logic [551:0] held_wr;
  logic         held_cpl_valid;
  logic [63:0]  held_cpl;

  function automatic logic [63:0] expected_completion(int page);
    return page_rows[page][63:0];
  endfunction

  function automatic int outcome_of(int page);
    return int'(page_rows[page][12:11]);
  endfunction

  function automatic int lines_of(int page);
    return int'(page_rows[page][63:56]);
  endfunction

  function automatic logic [39:0] slot_of(int page);
    return page_rows[page][55:16];
  endfunction

  function automatic int epoch_of(int page);
    return int'(page_rows[page][95:88]);
  endfunction

  function automatic bit writes_expected(int page);
    return outcome_of(page) == OUTCOME_PACKED || outcome_of(page) == OUTCOME_RAW;
  endfunction

  function automatic logic [511:0] expected_line(int page, int line);
    if (outcome_of(page) == OUTCOME_RAW)
      return page_lines[int'(page_rows[page][79:64]) * 64 + line];
    return image_lines[int'(page_rows[page][127:96]) + line];
  endfunction

  // A page the write pointer may pass: nothing more to write, or allowed to end disabled
  function automatic bit passable(int page);
    return done[page] || dropped[page] || must_disable[page] || !writes_expected(page)
           || written[page] == lines_of(page);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %0t: %s", $realtime, message);
  endtask

  // Load
  string cases;
  string test;
  initial begin
    errors = 0;
    resolved = 0;
    cycle = 0;
    held_wr_valid = 0;
    held_cpl_valid = 0;
    for (int lane = 0; lane < 8; lane++) begin
      write_position[lane] = 0;
      completion_position[lane] = 0;
      disabled_epoch[lane] = -1;
      lane_writes[lane] = 0;
      lane_completions[lane] = 0;
    end
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("test=%s", test)) test = "workload";
    for (int row = 0; row < MAX_PAGES; row++)
      page_rows[row] = '1;
    $readmemh({cases, "/", test, "_pages.hex"}, page_rows);
    $readmemh({cases, "/pages.hex"}, page_lines);
    $readmemh({cases, "/images.hex"}, image_lines);
    page_count = 0;
    while (page_count < MAX_PAGES && page_rows[page_count] != '1) begin
      lane_pages[int'(page_rows[page_count][10:8])].push_back(page_count);
      written[page_count] = 0;
      last_write_cycle[page_count] = -1;
      done[page_count] = 0;
      dropped[page_count] = 0;
      may_disable[page_count] = outcome_of(page_count) == OUTCOME_DISABLED;
      must_disable[page_count] = 0;
      page_count++;
    end
    if (page_count == 0)
      fail({"no cases read from ", cases, "/", test, "_pages.hex"});
  end

  task automatic advance_pointers(int lane);
    while (completion_position[lane] < lane_pages[lane].size()
           && (done[lane_pages[lane][completion_position[lane]]]
               || dropped[lane_pages[lane][completion_position[lane]]]))
      completion_position[lane]++;
    while (write_position[lane] < lane_pages[lane].size()
           && passable(lane_pages[lane][write_position[lane]])
           && !may_disable[lane_pages[lane][write_position[lane]]])
      write_position[lane]++;
  endtask

  // Write stream
  task automatic check_write();
    int matched_lane;
    int matched_position;
    int page;
    int line;

    matched_lane = -1;
    for (int lane = 0; lane < 8 && matched_lane < 0; lane++) begin
      for (int position = write_position[lane]; position < lane_pages[lane].size(); position++) begin
        page = lane_pages[lane][position];
        if (writes_expected(page) && !done[page] && !dropped[page] && !must_disable[page]
            && written[page] < lines_of(page)
            && wr_addr == slot_of(page) + 40'(64 * written[page])) begin
          matched_lane = lane;
          matched_position = position;
          break;
        end
        // Only a page that has not begun writing and may still end disabled can be passed
        if (!(passable(page) || (may_disable[page] && written[page] == 0)))
          break;
      end
    end

    if (matched_lane < 0) begin
      string expected;
      expected = "";
      for (int lane = 0; lane < 8; lane++)
        if (write_position[lane] < lane_pages[lane].size()) begin
          page = lane_pages[lane][write_position[lane]];
          expected = {expected, $sformatf(" lane%0d:%h", lane, slot_of(page) + 40'(64 * written[page]))};
        end
      fail($sformatf("write to %h matches no lane's next write; expected%s", wr_addr, expected));
      return;
    end

    for (int position = write_position[matched_lane]; position < matched_position; position++) begin
      page = lane_pages[matched_lane][position];
      if (!passable(page))
        must_disable[page] = 1;
    end
    page = lane_pages[matched_lane][matched_position];
    line = written[page];
    if (wr_data !== expected_line(page, line))
      fail($sformatf("lane %0d tag %0d line %0d at %h: data differs\n  got  %h\n  want %h",
                     matched_lane, page_rows[page][7:0], line, wr_addr, wr_data,
                     expected_line(page, line)));
    written[page]++;
    if (written[page] == lines_of(page))
      last_write_cycle[page] = cycle;
    lane_writes[matched_lane]++;
    write_position[matched_lane] = matched_position;
    advance_pointers(matched_lane);
  endtask

  // Completion port
  function automatic int head_page(int lane);
    if (completion_position[lane] >= lane_pages[lane].size())
      return -1;
    return lane_pages[lane][completion_position[lane]];
  endfunction

  task automatic check_completion_order();
    int lane;
    int page;
    int outcome;

    lane = int'(cpl_data[10:8]);
    page = head_page(lane);
    if (page < 0)
      return;
    outcome = int'(cpl_data[12:11]);
    if (outcome == OUTCOME_PACKED || outcome == OUTCOME_RAW) begin
      if (written[page] != lines_of(page) || last_write_cycle[page] >= cycle)
        fail($sformatf("lane %0d tag %0d: completion valid after %0d of %0d writes",
                       lane, page_rows[page][7:0], written[page], lines_of(page)));
    end else if (written[page] != 0)
      fail($sformatf("lane %0d tag %0d: %0d lines written for a completion without a slot",
                     lane, page_rows[page][7:0], written[page]));
  endtask

  task automatic check_completion();
    int lane;
    int page;
    logic [63:0] expected;
    logic [63:0] disabled;
    bit disabled_allowed;

    lane = int'(cpl_data[10:8]);
    page = head_page(lane);
    lane_completions[lane]++;
    if (page < 0) begin
      fail($sformatf("unexpected completion %h for lane %0d", cpl_data, lane));
      return;
    end

    expected = expected_completion(page);
    disabled = {51'd0, 2'(OUTCOME_DISABLED), expected[10:0]};
    disabled_allowed = may_disable[page] || must_disable[page];
    if (disabled_epoch[lane] == epoch_of(page) && cpl_data != disabled)
      fail($sformatf("lane %0d tag %0d: completion %h after an earlier page of its epoch was disabled",
                     lane, page_rows[page][7:0], cpl_data));
    else if (cpl_data == disabled && disabled_allowed)
      disabled_epoch[lane] = epoch_of(page);
    else if (cpl_data != expected || must_disable[page])
      fail($sformatf("lane %0d tag %0d: completion %h, want %h%s", lane, page_rows[page][7:0],
                     cpl_data, expected, must_disable[page] ? " (disabled: later pages were written)" : ""));

    done[page] = 1;
    resolved++;
    advance_pointers(lane);
  endtask

  // Drops and disables from the stimulus
  task automatic apply_controls();
    for (int lane = 0; lane < 8; lane++) begin
      for (int position = 0; position < lane_pages[lane].size(); position++) begin
        int page;
        page = lane_pages[lane][position];
        if (done[page] || dropped[page])
          continue;
        if (drop_pages && epoch_of(page) < int'(drop_epoch)) begin
          dropped[page] = 1;
          resolved++;
        end else if (allow_disable && allow_disable_pages[page])
          may_disable[page] = 1;
      end
      if (drop_pages) begin
        lane_writes[lane] = 0;
        lane_completions[lane] = 0;
      end
      advance_pointers(lane);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (held_wr_valid && {wr_valid, wr_addr, wr_data} != {1'b1, held_wr})
        fail($sformatf("write stream changed before its transfer (addr %h to %h)", held_wr[551:512], wr_addr));
      if (held_cpl_valid && {cpl_valid, cpl_data} != {1'b1, held_cpl})
        fail($sformatf("completion %h changed to %h before its transfer", held_cpl, cpl_data));
      if (cpl_valid)
        check_completion_order();
      if (wr_valid && wr_ready)
        check_write();
      if (cpl_valid && cpl_ready)
        check_completion();
    end
    held_wr_valid = checking && wr_valid && !wr_ready;
    held_wr = {wr_addr, wr_data};
    held_cpl_valid = checking && cpl_valid && !cpl_ready;
    held_cpl = cpl_data;
    if (drop_pages || allow_disable)
      apply_controls();
  end

endmodule
