// Four-state reset test: from an all-X start, no control output may be X once both resets have been applied
`timescale 1ps / 1ps

module reset_sim_tb;

  localparam integer CORE_HALF_HIGH = 555;
  localparam integer CORE_HALF_LOW = 556;
  localparam integer CORE_PERIOD = CORE_HALF_HIGH + CORE_HALF_LOW;
  localparam integer RESULT_CYCLES = 4000;

  reg         clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_rst_n = 1'b0;

  reg  [63:0] re_tdata = 64'd0;
  reg  [6:0]  re_tuser = 7'd0;
  reg         re_tvalid = 1'b0;
  reg         re_tlast = 1'b0;
  reg         res_ready = 1'b0;
  reg  [11:0] axil_awaddr = 12'd0;
  reg         axil_awvalid = 1'b0;
  reg  [31:0] axil_wdata = 32'd0;
  reg  [3:0]  axil_wstrb = 4'd0;
  reg         axil_wvalid = 1'b0;
  reg         axil_bready = 1'b0;
  reg  [11:0] axil_araddr = 12'd0;
  reg         axil_arvalid = 1'b0;
  reg         axil_rready = 1'b0;

  wire        re_tready;
  wire        res_valid;
  wire [63:0] res_payload;
  wire        res_crc_ok;
  wire [1:0]  res_passes;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;
  wire        irq;
  wire [7:0]  scan_out;

  wire [11:0] control = {re_tready, res_valid, axil_awready, axil_wready, axil_bresp, axil_bvalid, axil_arready,
                         axil_rresp, axil_rvalid, irq};

  integer     cycle = 0;
  integer     errors = 0;
  integer     checked = 0;
  integer     beat;
  integer     results = 0;
  integer     results_expected = 0;
  integer     seed = 7;
  reg         checking = 1'b0;

  pscch_dec dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .re_tdata     (re_tdata),
    .re_tuser     (re_tuser),
    .re_tvalid    (re_tvalid),
    .re_tlast     (re_tlast),
    .re_tready    (re_tready),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_payload  (res_payload),
    .res_crc_ok   (res_crc_ok),
    .res_passes   (res_passes),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // clk at 900 MHz and cfg_clk at half of it, rising together; first rising edges at 1 ns
  initial begin
    #1000;
    forever begin
      clk = 1'b1;
      #CORE_HALF_HIGH;
      clk = 1'b0;
      #CORE_HALF_LOW;
    end
  end

  initial begin
    #1000;
    forever begin
      cfg_clk = 1'b1;
      #CORE_PERIOD;
      cfg_clk = 1'b0;
      #CORE_PERIOD;
    end
  end

  // Outputs just before each rising clk edge: control always known, data known while its valid is high
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always begin
    @(posedge clk);
    #(CORE_PERIOD - 50);
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx || (res_valid && ^{res_payload, res_crc_ok, res_passes} === 1'bx)
          || (axil_rvalid && ^axil_rdata === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("cycle %0d: re_tready %b res_valid %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b irq %b",
                   cycle, re_tready, res_valid, axil_awready, axil_wready, axil_bresp, axil_bvalid, axil_arready,
                   axil_rresp, axil_rvalid, irq);
          $display("cycle %0d: res_passes %b res_crc_ok %b res_payload %h rdata %h", cycle, res_passes, res_crc_ok,
                   res_payload, axil_rdata);
        end
      end
    end
  end

  // Handshakes on cfg_clk, inputs changed on the falling clk edge; an X ready or valid never completes one
  task axil_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge clk);
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hf;
      axil_wvalid = 1'b1;
      axil_bready = 1'b1;
      @(posedge cfg_clk);
      while ((axil_awready & axil_wready) !== 1'b1) begin
        @(posedge cfg_clk);
      end
      @(negedge clk);
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      @(posedge cfg_clk);
      while (axil_bvalid !== 1'b1) begin
        @(posedge cfg_clk);
      end
      if (axil_bresp !== 2'd0) begin
        errors = errors + 1;
        $display("write of %h to %h answered %b", data, address, axil_bresp);
      end
      @(negedge clk);
      axil_bready = 1'b0;
    end
  endtask

  task axil_read(input [11:0] address);
    begin
      @(negedge clk);
      axil_araddr = address;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;
      @(posedge cfg_clk);
      while (axil_arready !== 1'b1) begin
        @(posedge cfg_clk);
      end
      @(negedge clk);
      axil_arvalid = 1'b0;
      @(posedge cfg_clk);
      while (axil_rvalid !== 1'b1) begin
        @(posedge cfg_clk);
      end
      $display("read %h: %h, %b", address, axil_rdata, axil_rresp);
      @(negedge clk);
      axil_rready = 1'b0;
    end
  endtask

  // Minimum lengths, both from the start: rst_n low over two clk edges, cfg_rst_n over two cfg_clk edges
  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (2) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
  end

  initial begin
    #(1000 + (RESULT_CYCLES + 400) * CORE_PERIOD);
    errors = errors + 1;
    $display("time-out in cycle %0d", cycle);
    finish;
  end

  task finish;
    begin
      $display("%0d samples after reset, %0d with an unknown control output or a failed transfer, %0d of %0d results",
               checked, errors, results, results_expected);
      if (errors == 0 && results == results_expected) begin
        $display("RESET SIM PASS");
      end else begin
        $display("RESET SIM FAIL");
      end
      $finish;
    end
  endtask

  // Settings of one PRB and one symbol, N = 128, one pass, 32 information bits, then ENABLE
  initial begin
    wait (rst_n && cfg_rst_n);
    checking = 1'b1;
    repeat (8) @(posedge clk);
    axil_read(12'h01c);
    axil_write(12'h010, 32'h0001_0101);
    axil_write(12'h014, 32'h0000_0001);
    axil_write(12'h10c, 32'hffff_ffff);
    axil_write(12'h00c, 32'h0000_0001);
    axil_write(12'h000, 32'h0000_0001);
    axil_read(12'h004);

    if ($test$plusargs("candidate")) begin
      results_expected = 1;
      for (beat = 0; beat < 12; beat = beat + 1) begin
        @(negedge clk);
        re_tdata = {$random(seed), $random(seed)};
        re_tuser = 7'd3;
        re_tvalid = 1'b1;
        re_tlast = beat == 11;
        @(posedge clk);
        while (re_tready !== 1'b1) begin
          @(posedge clk);
        end
      end
      @(negedge clk);
      re_tvalid = 1'b0;
      re_tlast = 1'b0;
      res_ready = 1'b1;

      @(posedge clk);
      while (res_valid !== 1'b1) begin
        @(posedge clk);
      end
      results = results + 1;
      $display("result in cycle %0d: passes %0d, crc_ok %b, payload %h", cycle, res_passes, res_crc_ok, res_payload);
      axil_read(12'h004);
    end
    repeat (64) @(posedge clk);
    finish;
  end

endmodule
