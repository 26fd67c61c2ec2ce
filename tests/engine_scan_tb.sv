// Scan shift through every chain of the finished engine, lanes included
`timescale 1ns / 1ps

module engine_scan_tb;
  import engine_scan_chains::*;

  // Both clocks shift at 100 MHz; every chain is flushed, then compared for
  // this many more cycles
  localparam int COMPARED = 128;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  engine dut (
    .clk(clk), .rst_n(1'b1), .pclk(clk), .presetn(1'b1),
    .in_valid(1'b0), .in_ready(), .in_data(512'b0), .in_lane(3'b0),
    .wr_valid(), .wr_ready(1'b0), .wr_data(), .wr_addr(),
    .cmd_valid(1'b0), .cmd_ready(), .cmd_tag(8'b0), .cmd_lane(3'b0),
    .cpl_valid(), .cpl_ready(1'b0), .cpl_data(),
    .free_valid(1'b0), .free_ready(), .free_data(32'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0), .apb_pwdata(32'b0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Each chain gets its own stream, so that two chains swapped or joined
  // also fail
  bit sent [CHAINS][$];
  int unsigned state [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 + 32'(chain) * 32'h85eb_ca6b;
    end

    // Inputs change and outputs are sampled at the falling edge. The bit put
    // in LENGTH cycles ago is at the output then, inverted where the chain
    // holds an odd number of inverting stages.
    for (int cycle = 0; cycle < LONGEST + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d gave %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < COMPARED) begin
        $display("scan shift: chain %0d of %0d flops FAILS, %0d of %0d bits wrong", chain, LENGTH[chain],
                 errors[chain], checked[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass, %0d flops in the longest, %0d bits compared on each",
               CHAINS, LONGEST, COMPARED);
    end
    $finish;
  end
endmodule
