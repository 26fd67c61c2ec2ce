// The root clock gate of an idle lane stands still, checked from every instance of the kit's clock gate
package lane_clock_check_pkg;
  int gates_found = 0;
endpackage

module root_gate_idle_check (
  input logic CLK,
  input logic GCLK
);

  // A transfer crosses the spine to its lane in a few cycles (three for a line), the lane
  // returns its credit, and the always-on stage adds its input register and the gate's
  // latch, two cycles. A freed slot takes longest, 15 cycles from its port to the lane's
  // last gated edge in these runs, so 32 cycles leave room.
  localparam int SETTLE_CYCLES = 32;

  // Sign-off starts the bench's own variables from random values and all ones too
  int     lane = -1;
  int     outstanding = 0;
  int     quiet = 0;
  longint gated_edges = 0;
  longint judged_edges = 0;
  longint idle_cycles = 0;
  bit     reported = 0;

  function automatic int lane_of(string path);
    int at = -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "7")
        at = path[i + 6] - "0";
    for (int i = 0; i + 11 <= path.len(); i++)
      if (path.substr(i, i + 10) == "u_root_gate")
        return at;
    return -1;
  endfunction

  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane >= 0)
      lane_clock_check_pkg::gates_found++;
  end

  always @(posedge GCLK)
    gated_edges++;

  // Reasons for the lane's gate to open, as the ports show them
  always @(posedge CLK) begin
    logic reason;
    if (lane >= 0) begin
      if (!engine_tb.rst_n)
        outstanding = 0;
      else
        outstanding += int'(engine_tb.cmd_valid && engine_tb.cmd_ready && engine_tb.cmd_lane == lane)
                     - int'(engine_tb.cpl_valid && engine_tb.cpl_ready && engine_tb.cpl_data[10:8] == lane);
      reason = !engine_tb.rst_n || !engine_tb.presetn || engine_tb.scan_en || engine_tb.apb_psel
               || outstanding != 0
               || engine_tb.in_valid && engine_tb.in_lane == lane
               || engine_tb.cmd_valid && engine_tb.cmd_lane == lane
               || engine_tb.free_valid && engine_tb.free_data[2:0] == lane
               || engine_tb.cpl_valid && engine_tb.cpl_data[10:8] == lane;
      quiet = reason ? 0 : quiet + 1;
      if (quiet > SETTLE_CYCLES)
        idle_cycles++;
    end
  end

  // Judged on the falling edge, once the rising edge's gated pulse has been counted
  always @(negedge CLK) begin
    if (lane >= 0 && gated_edges != judged_edges) begin
      if (quiet > SETTLE_CYCLES && !reported) begin
        $error("lane %0d: root clock gate pulsed %0d cycles after the lane's last transfer, completion or register access",
               lane, quiet);
        reported = 1;
      end
      judged_edges = gated_edges;
    end
  end

  final begin
    if (lane >= 0 && idle_cycles == 0)
      $error("lane %0d: no idle window of over %0d cycles, so its clock gate went unchecked", lane, SETTLE_CYCLES);
  end

endmodule

module root_gate_census;
  final
    if (lane_clock_check_pkg::gates_found != 8)
      $error("found %0d lane root clock gates, not 8", lane_clock_check_pkg::gates_found);
endmodule

bind ICGx4_ASAP7_75t_L root_gate_idle_check idle_check (.CLK(CLK), .GCLK(GCLK));
bind engine_tb root_gate_census root_gate_census ();
