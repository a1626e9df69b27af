// Random bits through every scan chain, checked at each flop and at each scan_out
`timescale 1ns / 1ps

module scan_shift_sim_tb;

  `include "chains.svh"

  localparam integer CYCLES = 2 * LONGEST + 8;

  reg        clk = 1'b0;
  reg        cfg_clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  reg        history [0:7][0:CYCLES - 1];
  integer    cycle;
  integer    errors = 0;
  integer    chain_errors [0:7];
  integer    checked = 0;
  integer    chain;
  integer    seed = 1;

  pscch_dec dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (1'b1),
    .cfg_rst_n    (1'b1),
    .re_tdata     (64'd0),
    .re_tuser     (7'd0),
    .re_tvalid    (1'b0),
    .re_tlast     (1'b0),
    .re_tready    (),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_payload  (),
    .res_crc_ok   (),
    .res_passes   (),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .irq          (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks at 100 MHz with common rising edges, as in the shift mode
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // SDFH has only QN, so a bit is inverted at every flop: after the edge that shifts in bit t, flop p of a
  // chain holds bit t - p, inverted p + 1 times
  task check_flop(input integer chain_index, input integer position, input value);
    reg expected;
    begin
      expected = history[chain_index][cycle - position] ^ (position % 2 == 0);
      checked = checked + 1;
      if (value !== expected) begin
        errors = errors + 1;
        chain_errors[chain_index] = chain_errors[chain_index] + 1;
        if (errors <= 20) begin
          $display("chain %0d flop %0d holds %b, expected %b", chain_index, position, value, expected);
        end
      end
    end
  endtask

  initial begin
    for (chain = 0; chain < 8; chain = chain + 1) begin
      chain_errors[chain] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        history[chain][cycle] = $random(seed);
        scan_in[chain] = history[chain][cycle];
      end
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length(chain) - 1) begin
          checked = checked + 1;
          if (scan_out[chain] !== (history[chain][cycle - chain_length(chain) + 1] ^ chain_length(chain) % 2)) begin
            errors = errors + 1;
            chain_errors[chain] = chain_errors[chain] + 1;
            if (errors <= 20) begin
              $display("scan_out[%0d] is %b in cycle %0d", chain, scan_out[chain], cycle);
            end
          end
        end
      end
      if (cycle >= LONGEST && cycle < LONGEST + 8) begin
        check_flops;
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d errors", chain, chain_length(chain), chain_errors[chain]);
    end
    $display("%0d cycles, %0d checks, %0d errors", CYCLES, checked, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
