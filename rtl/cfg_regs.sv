// AXI4-Lite slave with the register map, the pool settings and the frame error interrupt. A write or read is
// taken one edge after its valids are seen and carried out at the edge after it is taken, so a write and a
// read taken together are carried out at one edge and the read returns the value from before the write.
// Pool settings change only while ENABLE is 0 and the core is idle. The frozen mask and the scrambling
// identity are stored a byte at a time behind clock gates, with no select in front of their flip-flops.
module cfg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         irq,

  input  logic         core_idle,
  input  logic         core_result,
  input  logic         frame_error_pulse,

  output logic         cfg_enable,
  output logic [3:0]   cfg_prb_count,
  output logic [1:0]   cfg_symbol_count,
  output logic [3:0]   cfg_first_symbol,
  output logic [1:0]   cfg_n_select,
  output logic [1:0]   cfg_max_passes,
  output logic [3:0]   cfg_llr_offset,
  output logic [15:0]  cfg_scramble_id,
  output logic [511:0] cfg_frozen_mask
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_STATUS = 10'h002;
  localparam logic [9:0] IRQ_ENABLE = 10'h003;
  localparam logic [9:0] GEOMETRY = 10'h004;
  localparam logic [9:0] DECODE = 10'h005;
  localparam logic [9:0] SCRAMBLE_ID = 10'h006;
  localparam logic [9:0] CODED_BITS = 10'h007;
  localparam logic [5:0] FROZEN_MASK = 6'h04;

  logic        write_ready;
  logic        write_take;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic        write_commit;
  logic        write_response;
  logic        write_response_error;

  logic        read_ready;
  logic        read_take;
  logic        read_pending;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_response;
  logic        read_response_error;
  logic        read_clk;

  logic        frame_error_status;
  logic        frame_error_enable;

  // handshakes
  assign axil_awready = write_ready && rst_n;
  assign axil_wready = write_ready && rst_n;
  assign axil_bvalid = write_response && rst_n;
  assign axil_bresp = {write_response_error, 1'b0};
  assign axil_arready = read_ready && rst_n;
  assign axil_rvalid = read_response && rst_n;
  assign axil_rresp = {read_response_error, 1'b0};

  assign write_take = axil_awready && axil_awvalid && axil_wvalid;
  assign read_take = axil_arready && axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      write_response <= 1'b0;
      write_response_error <= 1'b0;
    end else begin
      write_ready <= !write_ready && axil_awvalid && axil_wvalid && !write_pending
                     && (!write_response || axil_bready);
      write_pending <= write_take;
      if (write_pending) begin
        write_response <= 1'b1;
        write_response_error <= write_error;
      end else if (axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_response <= 1'b0;
      read_response_error <= 1'b0;
    end else begin
      read_ready <= !read_ready && axil_arvalid && !read_pending && (!read_response || axil_rready);
      read_pending <= read_take;
      if (read_pending) begin
        read_response <= 1'b1;
        read_response_error <= !read_mapped;
      end else if (axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // request capture
  // The request registers load on every edge and are used only in the cycle after a take, so they need
  // neither an enable nor a reset.
  always_ff @(posedge clk) begin
    write_word <= axil_awaddr[11:2];
    write_data <= axil_wdata;
    write_strobe <= axil_wstrb;
    read_word <= axil_araddr[11:2];
  end

  // write decode and checks
  logic [31:0] write_bits;
  logic        write_low_word;
  logic        write_mask_word;
  logic        write_pool;
  logic        pool_open;
  logic [31:0] geometry_value;
  logic [31:0] geometry_merged;
  logic [31:0] decode_value;
  logic [31:0] decode_merged;
  logic [4:0]  symbol_end;
  logic        geometry_valid;
  logic        decode_valid;
  logic        range_error;

  assign write_bits = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_low_word = write_word[9:3] == 7'd0;
  assign write_mask_word = write_word[9:4] == FROZEN_MASK;
  assign write_pool = write_mask_word || write_word == GEOMETRY || write_word == DECODE
                      || write_word == SCRAMBLE_ID;
  assign pool_open = !cfg_enable && core_idle;

  assign geometry_value = {6'd0, cfg_n_select, 4'd0, cfg_first_symbol, 6'd0, cfg_symbol_count, 4'd0, cfg_prb_count};
  assign geometry_merged = (geometry_value & ~write_bits) | (write_data & write_bits);
  assign symbol_end = {1'b0, geometry_merged[19:16]} + {3'd0, geometry_merged[9:8]};
  assign geometry_valid = geometry_merged[3:0] != 4'd0 && geometry_merged[3:0] <= 4'd12
                          && geometry_merged[9:8] != 2'd0 && symbol_end <= 5'd14
                          && geometry_merged[25:24] != 2'd3;

  assign decode_value = {24'd0, cfg_llr_offset, 2'd0, cfg_max_passes};
  assign decode_merged = (decode_value & ~write_bits) | (write_data & write_bits);
  assign decode_valid = decode_merged[1:0] != 2'd0;

  assign range_error = (write_word == GEOMETRY && !geometry_valid) || (write_word == DECODE && !decode_valid);
  assign write_error = !(write_low_word || write_mask_word) || (write_pool && !pool_open) || range_error;
  assign write_commit = write_pending && !write_error;

  // control and interrupt registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      frame_error_enable <= 1'b0;
    end else if (write_commit && write_strobe[0]) begin
      if (write_word == CTRL) begin
        cfg_enable <= write_data[0];
      end
      if (write_word == IRQ_ENABLE) begin
        frame_error_enable <= write_data[0];
      end
    end
  end

  // an event in the cycle of a clearing write wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error_status <= 1'b0;
    end else if (frame_error_pulse) begin
      frame_error_status <= 1'b1;
    end else if (write_commit && write_word == IRQ_STATUS && write_strobe[0] && write_data[0]) begin
      frame_error_status <= 1'b0;
    end
  end

  assign irq = frame_error_status && frame_error_enable && rst_n;

  // narrow pool settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_prb_count <= 4'd12;
      cfg_symbol_count <= 2'd3;
      cfg_first_symbol <= 4'd1;
      cfg_n_select <= 2'd2;
    end else if (write_commit && write_word == GEOMETRY) begin
      cfg_prb_count <= geometry_merged[3:0];
      cfg_symbol_count <= geometry_merged[9:8];
      cfg_first_symbol <= geometry_merged[19:16];
      cfg_n_select <= geometry_merged[25:24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_max_passes <= 2'd3;
      cfg_llr_offset <= 4'd0;
    end else if (write_commit && write_word == DECODE) begin
      cfg_max_passes <= decode_merged[1:0];
      cfg_llr_offset <= decode_merged[7:4];
    end
  end

  // scrambling identity, gated bytes
  for (genvar lane = 0; lane < 2; lane++) begin : g_scramble_lane
    logic       lane_clk;
    logic [7:0] lane_value;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_commit && write_word == SCRAMBLE_ID && write_strobe[lane])),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_value <= '0;
      end else begin
        lane_value <= write_data[8*lane +: 8];
      end
    end

    assign cfg_scramble_id[8*lane +: 8] = lane_value;
  end

  // frozen mask, gated bytes
  for (genvar word = 0; word < 16; word++) begin : g_mask_word
    logic word_select;

    assign word_select = write_commit && write_mask_word && write_word[3:0] == word;

    for (genvar lane = 0; lane < 4; lane++) begin : g_mask_lane
      logic       lane_clk;
      logic [7:0] lane_value;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (!rst_n || (word_select && write_strobe[lane])),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          lane_value <= '0;
        end else begin
          lane_value <= write_data[8*lane +: 8];
        end
      end

      assign cfg_frozen_mask[32*word + 8*lane +: 8] = lane_value;
    end
  end

  // read data
  logic [5:0] symbol_product;
  logic [9:0] coded_bits;

  assign symbol_product = cfg_prb_count * cfg_symbol_count;
  assign coded_bits = {symbol_product, 4'd0} + {3'd0, symbol_product, 1'd0};

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word[9:4] == FROZEN_MASK) begin
      read_value = cfg_frozen_mask[32*read_word[3:0] +: 32];
    end else begin
      case (read_word)
        CTRL:        read_value = {31'd0, cfg_enable};
        STATUS:      read_value = {30'd0, core_result, !core_idle};
        IRQ_STATUS:  read_value = {31'd0, frame_error_status};
        IRQ_ENABLE:  read_value = {31'd0, frame_error_enable};
        GEOMETRY:    read_value = geometry_value;
        DECODE:      read_value = decode_value;
        SCRAMBLE_ID: read_value = {16'd0, cfg_scramble_id};
        CODED_BITS:  read_value = {22'd0, coded_bits};
        default:     read_mapped = 1'b0;
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      axil_rdata <= '0;
    end else begin
      axil_rdata <= read_value;
    end
  end

endmodule
