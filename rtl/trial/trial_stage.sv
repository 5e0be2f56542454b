// Two-entry register slice that passes one beat a cycle with every output registered.
module trial_stage #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic out_valid,
  input  logic out_ready
);

  logic [WIDTH-1:0] skid_data_q;
  logic skid_valid_q;
  logic in_ready_q;
  logic accept;
  logic main_free;
  logic skid_next;

  assign accept = in_valid && in_ready_q;
  assign main_free = !out_valid || out_ready;
  assign skid_next = skid_valid_q ? !main_free : accept && !main_free;
  assign in_ready = in_ready_q;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_next;
      in_ready_q <= !skid_next;
    end
  end

  // DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_data_q <= '0;
    end else begin
      if (main_free) begin
        out_data <= skid_valid_q ? skid_data_q : in_data;
      end
      if (accept && !main_free) begin
        skid_data_q <= in_data;
      end
    end
  end

endmodule
