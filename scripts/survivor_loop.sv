// Survivor loop of every information bit in a bench run, bound into the list decoder
module survivor_loop_monitor (
  input logic clk,
  input logic rst_n,
  input logic scl_start,
  input logic low_valid,
  input logic low_leaf,
  input logic low_info,
  input logic split
);

  // The loop opens in the cycle that reads an information leaf's LLR out of the register file and closes in
  // the cycle after its split, when the pointers, partial sums and metrics written at the split edge can be
  // read. A register-file read of the lower pipeline while the loop is open would see the old survivors.
  longint cycle = 0;
  longint read_cycle = 0;
  longint previous_info_read = 0;
  bit     open = 0;
  bit     after_info = 0;
  int     info_bits = 0;
  int     longest = 0;
  int     shortest = 0;
  int     closest_reads = 0;
  int     early_reads = 0;
  int     unmatched = 0;
  int     histogram [0:15];

  initial begin
    for (int length = 0; length < 16; length++) begin
      histogram[length] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || scl_start) begin
      open <= 0;
      after_info <= 0;
    end else begin
      if (open && low_valid) begin
        early_reads <= early_reads + 1;
      end

      if (split) begin
        if (!open) begin
          unmatched <= unmatched + 1;
        end else begin
          automatic int length = int'(cycle + 1 - read_cycle);
          info_bits <= info_bits + 1;
          longest <= (length > longest) ? length : longest;
          shortest <= (shortest == 0 || length < shortest) ? length : shortest;
          histogram[length > 15 ? 15 : length] <= histogram[length > 15 ? 15 : length] + 1;
        end
      end

      if (low_valid && low_leaf && low_info) begin
        if (after_info) begin
          automatic int interval = int'(cycle - previous_info_read);
          closest_reads <= (closest_reads == 0 || interval < closest_reads) ? interval : closest_reads;
        end
        read_cycle <= cycle;
        previous_info_read <= cycle;
        after_info <= 1;
        open <= 1;
      end else if (split) begin
        open <= 0;
      end
    end
  end

  final begin
    $display("SURVIVOR LOOP info_bits %0d longest %0d shortest %0d closest_reads %0d early_reads %0d unmatched %0d",
             info_bits, longest, shortest, closest_reads, early_reads, unmatched);
    for (int length = 0; length < 16; length++) begin
      if (histogram[length] != 0) begin
        $display("SURVIVOR LOOP length %0d: %0d bits", length, histogram[length]);
      end
    end
  end

endmodule

bind scl_decoder survivor_loop_monitor u_survivor_loop (
  .clk       (clk),
  .rst_n     (rst_n),
  .scl_start (scl_start),
  .low_valid (low_valid),
  .low_leaf  (low_leaf),
  .low_info  (low_info),
  .split     (split)
);
