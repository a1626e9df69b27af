// Both resets at their minimum lengths from an all-X state; no control output may be X or Z afterwards
`timescale 1ps / 1ps

module reset_sim_tb;

  localparam integer CORE_HALF_HIGH = 555;
  localparam integer CORE_HALF_LOW = 556;
  localparam integer CHECK_CYCLES = 64;

  reg         clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_rst_n = 1'b0;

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
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire        axil_arready;
  wire        axil_rvalid;
  wire        irq;
  wire [7:0]  control = {re_tready, res_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                         axil_rvalid, irq};

  integer     cycle;
  integer     errors = 0;
  integer     checked = 0;

  pscch_dec dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .re_tdata     (64'd0),
    .re_tuser     (7'd0),
    .re_tvalid    (1'b0),
    .re_tlast     (1'b0),
    .re_tready    (re_tready),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_payload  (),
    .res_crc_ok   (),
    .res_passes   (),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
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
      #(CORE_HALF_HIGH + CORE_HALF_LOW);
      cfg_clk = 1'b0;
      #(CORE_HALF_HIGH + CORE_HALF_LOW);
    end
  end

  task check_outputs;
    begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("cycle %0d: re_tready %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   cycle, re_tready, res_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                   axil_rvalid, irq);
        end
      end
    end
  endtask

  // Minimum lengths, both from the start: rst_n low over two clk edges, cfg_rst_n over two cfg_clk edges
  initial begin
    repeat (2) @(posedge clk);
    #100 rst_n = 1'b1;
  end

  initial begin
    repeat (2) @(posedge cfg_clk);
    #100 cfg_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n && cfg_rst_n);

    // Idle, then one register write and one read on the configuration port
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs;
      if (cycle == 8) begin
        axil_awaddr = 12'h00c;
        axil_awvalid = 1'b1;
        axil_wdata = 32'd1;
        axil_wstrb = 4'hf;
        axil_wvalid = 1'b1;
        axil_bready = 1'b1;
      end
      if (cycle == 16) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_araddr = 12'h004;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
      end
      if (cycle == 24) begin
        axil_arvalid = 1'b0;
      end
    end

    $display("%0d samples after reset, %0d with an unknown control output", checked, errors);
    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
    end
    $finish;
  end

endmodule
