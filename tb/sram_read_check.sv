module sram_read_check #(
  parameter int WIDTH = 64
) (
  input logic [WIDTH-1:0] read_data
);

  realtime rise_time = -1.0;                  // no rising edge yet
  longint changes = 0;
  longint late_changes = 0;

  // BENCH CLOCK
  // Timed against the bench clock rather than A_CLK, because an inverted A_CLK is the fault to catch. The SRAM
  // model updates A_DOUT with a nonblocking assignment, so rise_time is already current when A_DOUT moves.
  always @(posedge sultana_mdu_tb.clk) begin
    rise_time = $realtime;
  end

  // EDGE CHECK
  always @(read_data) begin
    if (rise_time >= 0.0) begin
      changes++;
      if ($realtime != rise_time) begin
        late_changes++;
        sultana_mdu_tb.fail($sformatf("%m: A_DOUT changed %0.3f ns after the last rising edge of clk",
                                      $realtime - rise_time));
      end
    end
  end

  // SUMMARY
  final begin
    $display("SRAM READ %m: %0d changes of A_DOUT, %0d away from a rising edge", changes, late_changes);
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_read_check #(.WIDTH(64)) read_check (.read_data(A_DOUT));
bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_read_check #(.WIDTH(16)) read_check (.read_data(A_DOUT));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_read_check #(.WIDTH(64)) read_check (.read_data(A_DOUT));
