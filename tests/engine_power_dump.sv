// Net activity of the engine in one window of a bench run, for the power
// analysis; bound into the engine, and idle unless +dump_file is given
module engine_power_dump;
  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $error("engine_power_dump: +dump_from_ns and +dump_to_ns are needed with +dump_file");
      end
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(1, engine_tb.dut);
      $dumpvars(1, engine_tb.dut.u_lane0);
      $dumpvars(1, engine_tb.dut.u_lane1);
      $dumpvars(1, engine_tb.dut.u_lane2);
      $dumpvars(1, engine_tb.dut.u_lane3);
      $dumpvars(1, engine_tb.dut.u_lane4);
      $dumpvars(1, engine_tb.dut.u_lane5);
      $dumpvars(1, engine_tb.dut.u_lane6);
      $dumpvars(1, engine_tb.dut.u_lane7);
      #((to_ns - from_ns) * 1ns);
      $dumpoff;
    end
  end
endmodule

bind engine engine_power_dump power_dump ();
